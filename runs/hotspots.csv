revision,commit,level,rail,region,rank,x_um,y_um,window_um,drop_mv,drop_pct,drop_125_pct,local_mv,current_ma,worst_pin,cells,cause
fdec_lane-route-3,9506406,fdec_lane,VDD,lane multipliers beside the SRAM strips,13,600,400,100,0.475,0.0396,0.0495,0.109,0.328,_31061_/VDD at 601.23 416.13,"clock tree 35% (10 cells, 8 sg13g2_buf_16); u_datapath.g_one.u_multiplier 30% (144 cells, 19 sg13g2_nand2_1); u_datapath 22% (138 cells, 34 sg13g2_nor2_1)","u_datapath.g_one.u_multiplier draws 30% of the window's current, 277 um from u_hist; the drop is mostly shared with the windows around, which average 0.366 mV, this one adding 0.109 mV; nearest source 2 um away on TopMetal1"
fdec_lane-route-3,9506406,fdec_lane,VDD,clock buffers massed at the SRAM banks,1,800,100,100,0.726,0.0605,0.0756,0.213,0.631,FILLER_47_1817/VDD at 877.44 181.44,"clock tree 52% (16 cells, 14 sg13g2_buf_16); fdec_lane own 37% (350 cells, 53 sg13g2_inv_1); u_datapath 11% (37 cells, 18 sg13g2_sdfrbpq_1)","clock buffers and dummy loads draw 52% of the cells' current, 11 um from u_hist; the drop is mostly local, 0.213 mV above the windows around; nearest source 16 um away on TopMetal1"
fdec_lane-route-3,9506406,fdec_lane,VDD,fdec_lane own (beside u_coef1),10,700,700,100,0.478,0.0398,0.0498,0.024,0.323,FILLER_193_1493/VDD at 721.68 733.32,"fdec_lane own 45% (133 cells, 47 sg13g2_nand2_1); clock tree 45% (8 cells, 7 sg13g2_buf_16); u_coef1.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist) 9% (1 cells, 1 RM_IHPSG13_1P_256x48_c2_bm_bist)","fdec_lane own draws 45% of the window's current, 0 um from u_coef1; the drop is mostly shared with the windows around, which average 0.454 mV, this one adding 0.024 mV; nearest source 10 um away on TopMetal1"
fdec_lane-route-3,9506406,fdec_lane,VDD,clock tree (beside u_coef0),16,400,700,100,0.467,0.0389,0.0486,0.153,0.291,FILLER_192_931/VDD at 451.92 733.32,"clock tree 50% (7 cells, 6 sg13g2_buf_16); fdec_lane own 26% (83 cells, 17 sg13g2_sdfrbpq_1); u_datapath 15% (28 cells, 13 sg13g2_sdfrbpq_1)","clock tree draws 50% of the window's current, 0 um from u_coef0; the drop is mostly local, 0.153 mV above the windows around; nearest source 12 um away on TopMetal1"
fdec_lane-route-3,9506406,fdec_lane,VDD,clock tree (east),21,900,400,100,0.445,0.0371,0.0464,0.051,0.501,FILLER_130_1934/VDD at 933.36 498.96,"clock tree 59% (17 cells, 14 sg13g2_buf_16); u_datapath 38% (278 cells, 93 sg13g2_nand2_1); fdec_lane own 2% (124 cells, 28 sg13g2_nand3_1)","clock tree draws 59% of the window's current, 148 um from u_grad; the drop is mostly shared with the windows around, which average 0.394 mV, this one adding 0.051 mV; nearest source 8 um away on TopMetal1"
fdec_lane-route-3,9506406,fdec_lane,VSS,lane multipliers beside the SRAM strips,13,400,400,100,0.508,0.0423,0.0529,0.140,0.353,clkload3/VSS at 456.24 411.63,"u_datapath.g_one.u_multiplier 46% (282 cells, 38 sg13g2_nand2_1); clock tree 41% (9 cells, 8 sg13g2_buf_16); u_datapath 9% (163 cells, 33 sg13g2_nand2_1)","u_datapath.g_one.u_multiplier draws 46% of the window's current, 277 um from u_hist; the drop is mostly local, 0.140 mV above the windows around; nearest source 4 um away on TopMetal1"
fdec_lane-route-3,9506406,fdec_lane,VSS,clock buffers massed at the SRAM banks,1,1100,200,100,0.743,0.0619,0.0774,0.304,0.160,FILLER_61_2336/VSS at 1127.04 238.14,"clock tree 52% (6 cells, 4 sg13g2_buf_16); fdec_lane own 28% (95 cells, 20 sg13g2_inv_1); u_grad.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist) 21% (1 cells, 1 RM_IHPSG13_1P_256x48_c2_bm_bist)","clock buffers and dummy loads draw 65% of the cells' current, 0 um from u_grad; the drop is mostly local, 0.304 mV above the windows around; nearest source 10 um away on TopMetal1"
fdec_lane-route-3,9506406,fdec_lane,VSS,clock tree (beside u_coef1),2,1100,700,100,0.683,0.0569,0.0711,0.176,0.125,FILLER_190_2304/VSS at 1110.96 721.98,"clock tree 36% (4 cells, 2 sg13g2_buf_16); fdec_lane own 26% (29 cells, 12 sg13g2_nand2_1); u_coef1.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist) 22% (1 cells, 1 RM_IHPSG13_1P_256x48_c2_bm_bist)","clock tree draws 36% of the window's current, 0 um from u_coef1; the drop is mostly local, 0.176 mV above the windows around; nearest source 10 um away on TopMetal1"
fdec_lane-route-3,9506406,fdec_lane,VSS,clock tree (beside u_hist),3,800,100,100,0.635,0.0529,0.0661,0.156,0.631,FILLER_48_1734/VSS at 838.08 185.22,"clock tree 52% (16 cells, 14 sg13g2_buf_16); fdec_lane own 37% (350 cells, 53 sg13g2_inv_1); u_datapath 11% (37 cells, 18 sg13g2_sdfrbpq_1)","clock tree draws 52% of the window's current, 11 um from u_hist; the drop is mostly shared with the windows around, which average 0.479 mV, this one adding 0.156 mV; nearest source 0 um away on TopMetal1"
fdec_lane-route-3,9506406,fdec_lane,VSS,clock tree (centre),11,700,400,100,0.521,0.0434,0.0543,0.136,0.391,FILLER_106_1571/VSS at 759.84 404.46,"clock tree 48% (12 cells, 8 sg13g2_buf_16); u_datapath 22% (129 cells, 22 sg13g2_nor2_1); u_datapath.g_one.u_multiplier 22% (131 cells, 23 sg13g2_nand2_1)","clock tree draws 48% of the window's current, 277 um from u_hist; the drop is mostly local, 0.136 mV above the windows around; nearest source 6 um away on TopMetal1"
fdec_lane-route-5,28b93f6,fdec_lane,VDD,lane multipliers beside the SRAM strips,1,500,400,100,0.541,0.0451,0.0564,0.168,0.539,FILLER_113_1091/VDD at 528.72 430.92,"clock tree 57% (15 cells, 12 sg13g2_buf_16); u_datapath.g_one.u_multiplier 25% (235 cells, 36 sg13g2_nand2_1); u_datapath 11% (117 cells, 30 sg13g2_nand2_1)","u_datapath.g_one.u_multiplier draws 25% of the window's current, 277 um from u_hist; the drop is mostly local, 0.168 mV above the windows around; nearest source 4 um away on TopMetal1"
fdec_lane-route-5,28b93f6,fdec_lane,VDD,clock buffers massed at the SRAM banks,8,1100,600,100,0.463,0.0386,0.0482,0.046,0.140,clkload104/VDD at 1122.00 687.45,"clock tree 46% (4 cells, 4 sg13g2_buf_16); fdec_lane own 26% (16 cells, 9 sg13g2_sdfrbpq_1); u_grad.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist) 24% (1 cells, 1 RM_IHPSG13_1P_256x48_c2_bm_bist)","clock buffers and dummy loads draw 60% of the cells' current, 0 um from u_grad; the drop is mostly shared with the windows around, which average 0.417 mV, this one adding 0.046 mV; nearest source 6 um away on TopMetal1"
fdec_lane-route-5,28b93f6,fdec_lane,VDD,clock tree (south-east),2,900,200,100,0.526,0.0438,0.0548,0.112,0.554,FILLER_69_1988/VDD at 960.96 264.60,"clock tree 52% (11 cells, 11 sg13g2_buf_16); fdec_lane own 37% (209 cells, 52 sg13g2_sdfrbpq_1); u_datapath 10% (194 cells, 57 sg13g2_nand2_1)","clock tree draws 52% of the window's current, 135 um from u_hist; the drop is mostly shared with the windows around, which average 0.414 mV, this one adding 0.112 mV; nearest source 8 um away on TopMetal1"
fdec_lane-route-5,28b93f6,fdec_lane,VDD,clock tree (north-east),13,800,600,100,0.452,0.0377,0.0471,0.078,0.719,FILLER_163_1661/VDD at 802.56 619.92,"clock tree 51% (20 cells, 16 sg13g2_buf_16); u_datapath 47% (334 cells, 74 sg13g2_nand2_1); fdec_lane own 2% (26 cells, 10 sg13g2_buf_4)","clock tree draws 51% of the window's current, 86 um from u_coef1; the drop is mostly shared with the windows around, which average 0.374 mV, this one adding 0.078 mV; nearest source 16 um away on TopMetal1"
fdec_lane-route-5,28b93f6,fdec_lane,VDD,clock tree (beside u_hist),20,600,100,100,0.436,0.0363,0.0454,0.034,0.290,FILLER_45_1436/VDD at 694.32 173.88,"clock tree 38% (6 cells, 5 sg13g2_buf_16); fdec_lane own 31% (143 cells, 37 sg13g2_o21ai_1); u_datapath 19% (73 cells, 13 sg13g2_sdfrbpq_1)","clock tree draws 38% of the window's current, 0 um from u_hist; the drop is mostly shared with the windows around, which average 0.402 mV, this one adding 0.034 mV; nearest source 2 um away on TopMetal1"
fdec_lane-route-5,28b93f6,fdec_lane,VSS,lane multipliers beside the SRAM strips,4,900,500,100,0.536,0.0447,0.0558,0.083,0.428,clkload26/VSS at 966.48 525.03,"clock tree 48% (10 cells, 8 sg13g2_buf_16); u_datapath.g_one.u_multiplier 34% (217 cells, 48 sg13g2_nand2_1); u_datapath 16% (181 cells, 26 sg13g2_nand2_1)","u_datapath.g_one.u_multiplier draws 34% of the window's current, 148 um from u_grad; the drop is mostly shared with the windows around, which average 0.453 mV, this one adding 0.083 mV; nearest source 8 um away on TopMetal1"
fdec_lane-route-5,28b93f6,fdec_lane,VSS,clock buffers massed at the SRAM banks,5,1100,400,100,0.536,0.0447,0.0558,0.155,0.117,FILLER_123_2336/VSS at 1127.04 472.50,"clock tree 38% (2 cells, 2 sg13g2_buf_16); fdec_lane own 33% (26 cells, 13 sg13g2_sdfrbpq_1); u_grad.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist) 28% (1 cells, 1 RM_IHPSG13_1P_256x48_c2_bm_bist)","clock buffers and dummy loads draw 53% of the cells' current, 0 um from u_grad; the drop is mostly local, 0.155 mV above the windows around; nearest source 10 um away on TopMetal1"
fdec_lane-route-5,28b93f6,fdec_lane,VSS,clock tree (south),2,600,200,100,0.561,0.0467,0.0584,0.153,0.390,FILLER_58_1446/VSS at 699.12 223.02,"clock tree 44% (10 cells, 8 sg13g2_buf_16); u_datapath 17% (89 cells, 19 sg13g2_buf_1); u_datapath.g_one.u_multiplier 17% (69 cells, 14 sg13g2_sdfrbpq_1)","clock tree draws 44% of the window's current, 77 um from u_hist; the drop is mostly local, 0.153 mV above the windows around; nearest source 14 um away on TopMetal1"
fdec_lane-route-5,28b93f6,fdec_lane,VSS,fdec_lane own (south-east),19,900,100,100,0.451,0.0376,0.0470,0.008,0.510,FILLER_25_1961/VSS at 948.00 102.06,"fdec_lane own 54% (280 cells, 56 sg13g2_sdfrbpq_1); clock tree 42% (10 cells, 10 sg13g2_buf_16); u_bist 4% (10 cells, 6 sg13g2_sdfrbpq_1)","fdec_lane own draws 54% of the window's current, 111 um from u_hist; the drop is mostly shared with the windows around, which average 0.443 mV, this one adding 0.008 mV; nearest source 8 um away on TopMetal1"
fdec_lane-route-5,28b93f6,fdec_lane,VSS,u_datapath (north),21,600,600,100,0.446,0.0372,0.0465,0.098,0.519,FILLER_174_1433/VSS at 693.12 661.50,"u_datapath 64% (288 cells, 67 sg13g2_nand2_1); clock tree 32% (9 cells, 8 sg13g2_buf_16); fdec_lane own 3% (63 cells, 18 sg13g2_buf_1)","u_datapath draws 64% of the window's current, 86 um from u_coef0; the drop is mostly shared with the windows around, which average 0.348 mV, this one adding 0.098 mV; nearest source 14 um away on TopMetal1"
top-route-1,2e509e2,fdec,VDD,clock buffers massed at the SRAM banks,49,1700,1000,100,9.040,0.7533,0.9417,0.404,0.391,FILLER_11_3627/VDD at 1773.12 1024.38,"clock tree 62% (11 cells, 10 sg13g2_buf_16); u_fft_core.u_stage4 18% (15 cells, 15 sg13g2_sdfrbpq_1); u_tail_buffer.g_word 12% (53 cells, 23 sg13g2_sdfrbpq_1)","clock buffers and dummy loads draw 62% of the cells' current, 20 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 8.636 mV, this one adding 0.404 mV; nearest source 528 um away on TopMetal2"
top-route-1,2e509e2,fdec,VDD,u_fft_core.u_stage6 (east),1,2200,1700,100,10.447,0.8706,1.0882,0.117,0.452,FILLER_199_4545/VDD at 2212.08 1735.02,"u_fft_core.u_stage6 46% (37 cells, 36 sg13g2_sdfrbpq_1); clock tree 32% (7 cells, 7 sg13g2_buf_16); u_lane1 (fdec_lane) 22% (1 cells, 1 fdec_lane)","u_fft_core.u_stage6 draws 46% of the window's current, 606 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 10.330 mV, this one adding 0.117 mV; nearest source 930 um away on TopMetal2"
top-route-1,2e509e2,fdec,VDD,clock tree (east),9,1900,1700,100,10.247,0.8539,1.0674,0.101,0.463,FILLER_198_4093/VDD at 1996.80 1727.46,"clock tree 32% (8 cells, 8 sg13g2_buf_16); u_fft_core.u_stage5 28% (27 cells, 25 sg13g2_sdfrbpq_1); u_lane1 (fdec_lane) 21% (1 cells, 1 fdec_lane)","clock tree draws 32% of the window's current, 606 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 10.146 mV, this one adding 0.101 mV; nearest source 734 um away on TopMetal2"
top-route-1,2e509e2,fdec,VDD,u_fft_core.u_stage6 (east),16,2500,1500,100,10.096,0.8413,1.0517,0.329,0.197,FILLER_153_5147/VDD at 2502.72 1561.14,"u_fft_core.u_stage6 63% (23 cells, 23 sg13g2_sdfrbpq_1); clock tree 37% (4 cells, 4 sg13g2_buf_16); fdec own 0% (2 cells, 2 sg13g2_tiehi)","u_fft_core.u_stage6 draws 63% of the window's current, 406 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 9.767 mV, this one adding 0.329 mV; nearest source 1230 um away on TopMetal2"
top-route-1,2e509e2,fdec,VSS,clock buffers massed at the SRAM banks,1,500,1500,100,8.646,0.7205,0.9006,0.961,0.586,clkbuf_7_34__f_clk_regs/VSS at 584.40 1594.77,"clock tree 73% (63 cells, 37 sg13g2_buf_16); u_spectrum_buffer.g_word 18% (243 cells, 100 sg13g2_sdfrbpq_1); fdec own 8% (43 cells, 20 sg13g2_tiehi)","clock buffers and dummy loads draw 73% of the cells' current, 18 um from u_ref_buf; the drop is mostly shared with the windows around, which average 7.685 mV, this one adding 0.961 mV; nearest source 788 um away on TopMetal2"
top-route-1,2e509e2,fdec,VSS,clock tree (centre),4,1100,1600,100,8.504,0.7087,0.8858,0.367,0.682,FILLER_189_2369/VSS at 1167.84 1693.44,"clock tree 64% (16 cells, 16 sg13g2_buf_16); u_ref_control 20% (243 cells, 53 sg13g2_nor2_1); u_scheduler 8% (127 cells, 25 sg13g2_nand2_1)","clock tree draws 64% of the window's current, 285 um from u_ref_buf; the drop is mostly shared with the windows around, which average 8.137 mV, this one adding 0.367 mV; nearest source 341 um away on TopMetal2"
top-route-1,2e509e2,fdec,VSS,clock tree (centre),5,1500,1700,100,8.444,0.7037,0.8796,0.045,0.568,FILLER_199_3128/VSS at 1533.60 1731.24,"clock tree 37% (10 cells, 10 sg13g2_buf_16); u_fft_core.u_stage6 24% (27 cells, 24 sg13g2_sdfrbpq_1); u_lane1 (fdec_lane) 17% (1 cells, 1 fdec_lane)","clock tree draws 37% of the window's current, 645 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 8.399 mV, this one adding 0.045 mV; nearest source 460 um away on TopMetal2"
top-route-1,2e509e2,fdec,VSS,clock tree (east),9,1800,1700,100,8.416,0.7013,0.8767,0.089,0.510,clkbuf_7_107__f_clk_regs/VSS at 1801.68 1700.61,"clock tree 42% (11 cells, 11 sg13g2_buf_16); u_fft_core.u_stage5 20% (23 cells, 20 sg13g2_sdfrbpq_1); u_fft_core.u_stage6 19% (15 cells, 14 sg13g2_sdfrbpq_1)","clock tree draws 42% of the window's current, 606 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 8.327 mV, this one adding 0.089 mV; nearest source 662 um away on TopMetal2"
fdec-route-2,efb76e2,fdec,VDD,clock buffers massed at the SRAM banks,45,1700,1000,100,9.214,0.7678,0.9598,0.298,0.395,FILLER_12_3605/VDD at 1761.12 1024.38,"clock tree 63% (11 cells, 10 sg13g2_buf_16); u_fft_core.u_stage4 18% (15 cells, 14 sg13g2_sdfrbpq_1); u_tail_buffer.g_word 11% (53 cells, 23 sg13g2_sdfrbpq_1)","clock buffers and dummy loads draw 63% of the cells' current, 20 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 8.916 mV, this one adding 0.298 mV; nearest source 528 um away on TopMetal2"
fdec-route-2,efb76e2,fdec,VDD,u_fft_core.u_stage6 (east),1,2200,1700,100,10.542,0.8785,1.0981,0.126,0.452,FILLER_199_4545/VDD at 2212.08 1735.02,"u_fft_core.u_stage6 46% (37 cells, 36 sg13g2_sdfrbpq_1); clock tree 32% (7 cells, 7 sg13g2_buf_16); u_lane1 (fdec_lane) 22% (1 cells, 1 fdec_lane)","u_fft_core.u_stage6 draws 46% of the window's current, 606 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 10.416 mV, this one adding 0.126 mV; nearest source 930 um away on TopMetal2"
fdec-route-2,efb76e2,fdec,VDD,clock tree (east),9,1900,1700,100,10.339,0.8616,1.0770,0.106,0.463,FILLER_198_4093/VDD at 1996.80 1727.46,"clock tree 32% (8 cells, 8 sg13g2_buf_16); u_fft_core.u_stage5 28% (25 cells, 25 sg13g2_sdfrbpq_1); u_lane1 (fdec_lane) 21% (1 cells, 1 fdec_lane)","clock tree draws 32% of the window's current, 606 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 10.233 mV, this one adding 0.106 mV; nearest source 734 um away on TopMetal2"
fdec-route-2,efb76e2,fdec,VDD,u_fft_core.u_stage6 (east),16,2500,1500,100,10.187,0.8489,1.0611,0.330,0.194,FILLER_153_5149/VDD at 2503.68 1561.14,"u_fft_core.u_stage6 63% (23 cells, 17 sg13g2_sdfrbpq_1); clock tree 37% (4 cells, 4 sg13g2_buf_16); fdec own 0% (2 cells, 2 sg13g2_tiehi)","u_fft_core.u_stage6 draws 63% of the window's current, 406 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 9.857 mV, this one adding 0.330 mV; nearest source 1230 um away on TopMetal2"
fdec-route-2,efb76e2,fdec,VSS,clock buffers massed at the SRAM banks,1,600,1500,100,8.824,0.7353,0.9192,0.842,0.566,FILLER_162_1366/VSS at 686.16 1595.16,"clock tree 67% (44 cells, 33 sg13g2_buf_16); u_spectrum_buffer.g_word 18% (207 cells, 91 sg13g2_sdfrbpq_1); fdec own 10% (26 cells, 10 sg13g2_sdfrbpq_2)","clock buffers and dummy loads draw 67% of the cells' current, 18 um from u_ref_buf; the drop is mostly shared with the windows around, which average 7.982 mV, this one adding 0.842 mV; nearest source 692 um away on TopMetal2"
fdec-route-2,efb76e2,fdec,VSS,u_fft_core.u_stage6 (centre),4,1600,1700,100,8.740,0.7283,0.9104,0.178,0.544,FILLER_199_3269/VSS at 1601.28 1731.24,"u_fft_core.u_stage6 29% (27 cells, 24 sg13g2_sdfrbpq_1); clock tree 29% (10 cells, 10 sg13g2_buf_16); u_lane1 (fdec_lane) 18% (1 cells, 1 fdec_lane)","u_fft_core.u_stage6 draws 29% of the window's current, 618 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 8.562 mV, this one adding 0.178 mV; nearest source 517 um away on TopMetal2"
fdec-route-2,efb76e2,fdec,VSS,clock tree (centre),7,1100,1600,100,8.635,0.7196,0.8995,0.385,0.679,FILLER_189_2369/VSS at 1167.84 1693.44,"clock tree 64% (16 cells, 16 sg13g2_buf_16); u_ref_control 20% (246 cells, 55 sg13g2_nor2_1); u_scheduler 8% (130 cells, 24 sg13g2_nand2_1)","clock tree draws 64% of the window's current, 285 um from u_ref_buf; the drop is mostly shared with the windows around, which average 8.250 mV, this one adding 0.385 mV; nearest source 341 um away on TopMetal2"
fdec-route-2,efb76e2,fdec,VSS,clock tree (east),18,1900,1700,100,8.402,0.7002,0.8752,0.046,0.463,FILLER_190_3896/VSS at 1900.56 1701.00,"clock tree 32% (8 cells, 8 sg13g2_buf_16); u_fft_core.u_stage5 28% (25 cells, 25 sg13g2_sdfrbpq_1); u_lane1 (fdec_lane) 21% (1 cells, 1 fdec_lane)","clock tree draws 32% of the window's current, 606 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 8.356 mV, this one adding 0.046 mV; nearest source 744 um away on TopMetal2"
fdec-route-3,a62ec3f,fdec,VDD,clock buffers massed at the SRAM banks,49,1900,1100,100,9.211,0.7676,0.9595,0.254,0.839,FILLER_36_4014/VDD at 1957.20 1115.10,"clock tree 52% (19 cells, 18 sg13g2_buf_16); u_error_unit 27% (163 cells, 31 sg13g2_sdfrbpq_1); fdec own 19% (101 cells, 29 sg13g2_sdfrbpq_1)","clock buffers and dummy loads draw 52% of the cells' current, 6 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 8.957 mV, this one adding 0.254 mV; nearest source 662 um away on TopMetal2"
fdec-route-3,a62ec3f,fdec,VDD,u_fft_core.u_stage6 (east),1,2300,1600,100,10.580,0.8817,1.1021,0.118,1.181,FILLER_185_4793/VDD at 2332.80 1682.10,"u_fft_core.u_stage6 67% (139 cells, 124 sg13g2_sdfrbpq_1); clock tree 33% (17 cells, 17 sg13g2_buf_16); fdec own 0% (13 cells, 13 sg13g2_tiehi)","u_fft_core.u_stage6 draws 67% of the window's current, 506 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 10.462 mV, this one adding 0.118 mV; nearest source 1065 um away on TopMetal2"
fdec-route-3,a62ec3f,fdec,VDD,u_fft_core.u_stage5 (east),4,2000,1600,100,10.566,0.8805,1.1006,0.167,1.427,FILLER_185_4297/VDD at 2093.04 1682.10,"u_fft_core.u_stage5 55% (141 cells, 124 sg13g2_sdfrbpq_1); clock tree 38% (24 cells, 24 sg13g2_buf_16); u_fft_core.u_stage6 3% (14 cells, 7 sg13g2_buf_1)","u_fft_core.u_stage5 draws 55% of the window's current, 506 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 10.399 mV, this one adding 0.167 mV; nearest source 780 um away on TopMetal2"
fdec-route-3,a62ec3f,fdec,VDD,u_fft_core.u_stage5 (east),19,1700,1700,100,10.213,0.8511,1.0639,0.074,0.625,u_fft_core.u_stage5.delay_im[0][84]_reg/VDD at 1796.69 1720.39,"u_fft_core.u_stage5 51% (60 cells, 52 sg13g2_sdfrbpq_1); clock tree 30% (11 cells, 11 sg13g2_buf_16); u_fft_core.u_stage6 11% (12 cells, 12 sg13g2_sdfrbpq_1)","u_fft_core.u_stage5 draws 51% of the window's current, 606 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 10.139 mV, this one adding 0.074 mV; nearest source 572 um away on TopMetal2"
fdec-route-3,a62ec3f,fdec,VSS,clock buffers massed at the SRAM banks,12,800,1600,100,8.211,0.6843,0.8553,0.252,0.180,FILLER_179_1809/VSS at 898.80 1655.64,"u_grad_buffer.g_word 61% (175 cells, 61 sg13g2_sdfrbpq_1); clock tree 25% (26 cells, 17 sg13g2_buf_16); u_ref_buf.u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist) 6% (1 cells, 1 RM_IHPSG13_1P_256x64_c2_bm_bist)","clock buffers and dummy loads draw 27% of the cells' current, 0 um from u_ref_buf; the drop is mostly shared with the windows around, which average 7.959 mV, this one adding 0.252 mV; nearest source 530 um away on TopMetal2"
fdec-route-3,a62ec3f,fdec,VSS,u_fft_core.u_stage5 (east),1,1700,1700,100,8.436,0.7030,0.8788,0.169,0.625,FILLER_195_3492/VSS at 1706.88 1716.12,"u_fft_core.u_stage5 51% (60 cells, 52 sg13g2_sdfrbpq_1); clock tree 30% (11 cells, 11 sg13g2_buf_16); u_fft_core.u_stage6 11% (12 cells, 12 sg13g2_sdfrbpq_1)","u_fft_core.u_stage5 draws 51% of the window's current, 606 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 8.267 mV, this one adding 0.169 mV; nearest source 559 um away on TopMetal2"
fdec-route-3,a62ec3f,fdec,VSS,clock tree (centre),4,1400,1700,100,8.323,0.6936,0.8670,0.033,0.575,FILLER_194_3047/VSS at 1493.28 1716.12,"clock tree 40% (12 cells, 12 sg13g2_buf_16); u_fft_core.u_stage6 35% (36 cells, 33 sg13g2_sdfrbpq_1); g_lane_bus 13% (39 cells, 13 sg13g2_buf_4)","clock tree draws 40% of the window's current, 585 um from u_ref_buf; the drop is mostly shared with the windows around, which average 8.290 mV, this one adding 0.033 mV; nearest source 382 um away on TopMetal2"
fdec-route-3,a62ec3f,fdec,VSS,clock tree (centre),17,1100,1600,100,8.135,0.6779,0.8474,0.131,0.437,FILLER_178_2229/VSS at 1100.64 1655.64,"clock tree 43% (9 cells, 9 sg13g2_buf_16); u_ref_control 39% (319 cells, 51 sg13g2_inv_1); fdec own 11% (113 cells, 21 sg13g2_inv_1)","clock tree draws 43% of the window's current, 285 um from u_ref_buf; the drop is mostly shared with the windows around, which average 8.004 mV, this one adding 0.131 mV; nearest source 306 um away on TopMetal2"
fdec-eco-1,e675dab,fdec,VDD,clock buffers massed at the SRAM banks,49,1900,1100,100,9.211,0.7676,0.9595,0.254,0.839,FILLER_36_4014/VDD at 1957.20 1115.10,"clock tree 52% (19 cells, 18 sg13g2_buf_16); u_error_unit 27% (163 cells, 31 sg13g2_sdfrbpq_1); fdec own 19% (101 cells, 29 sg13g2_sdfrbpq_1)","clock buffers and dummy loads draw 52% of the cells' current, 6 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 8.957 mV, this one adding 0.254 mV; nearest source 662 um away on TopMetal2"
fdec-eco-1,e675dab,fdec,VDD,u_fft_core.u_stage6 (east),1,2300,1600,100,10.580,0.8817,1.1021,0.118,1.181,FILLER_185_4793/VDD at 2332.80 1682.10,"u_fft_core.u_stage6 67% (139 cells, 124 sg13g2_sdfrbpq_1); clock tree 33% (17 cells, 17 sg13g2_buf_16); fdec own 0% (13 cells, 13 sg13g2_tiehi)","u_fft_core.u_stage6 draws 67% of the window's current, 506 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 10.462 mV, this one adding 0.118 mV; nearest source 1065 um away on TopMetal2"
fdec-eco-1,e675dab,fdec,VDD,u_fft_core.u_stage5 (east),4,2000,1600,100,10.565,0.8804,1.1005,0.166,1.427,FILLER_185_4297/VDD at 2093.04 1682.10,"u_fft_core.u_stage5 55% (141 cells, 124 sg13g2_sdfrbpq_1); clock tree 38% (24 cells, 24 sg13g2_buf_16); u_fft_core.u_stage6 3% (14 cells, 7 sg13g2_buf_1)","u_fft_core.u_stage5 draws 55% of the window's current, 506 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 10.399 mV, this one adding 0.166 mV; nearest source 780 um away on TopMetal2"
fdec-eco-1,e675dab,fdec,VDD,u_fft_core.u_stage5 (east),19,1700,1700,100,10.213,0.8511,1.0639,0.074,0.625,u_fft_core.u_stage5.delay_im[0][84]_reg/VDD at 1796.69 1720.39,"u_fft_core.u_stage5 51% (60 cells, 52 sg13g2_sdfrbpq_1); clock tree 30% (11 cells, 11 sg13g2_buf_16); u_fft_core.u_stage6 11% (12 cells, 12 sg13g2_sdfrbpq_1)","u_fft_core.u_stage5 draws 51% of the window's current, 606 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 10.139 mV, this one adding 0.074 mV; nearest source 572 um away on TopMetal2"
fdec-eco-1,e675dab,fdec,VSS,clock buffers massed at the SRAM banks,12,800,1600,100,8.211,0.6843,0.8553,0.252,0.180,FILLER_179_1809/VSS at 898.80 1655.64,"u_grad_buffer.g_word 61% (175 cells, 61 sg13g2_sdfrbpq_1); clock tree 25% (26 cells, 17 sg13g2_buf_16); u_ref_buf.u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist) 6% (1 cells, 1 RM_IHPSG13_1P_256x64_c2_bm_bist)","clock buffers and dummy loads draw 27% of the cells' current, 0 um from u_ref_buf; the drop is mostly shared with the windows around, which average 7.959 mV, this one adding 0.252 mV; nearest source 530 um away on TopMetal2"
fdec-eco-1,e675dab,fdec,VSS,u_fft_core.u_stage5 (east),1,1700,1700,100,8.436,0.7030,0.8788,0.169,0.625,FILLER_195_3492/VSS at 1706.88 1716.12,"u_fft_core.u_stage5 51% (60 cells, 52 sg13g2_sdfrbpq_1); clock tree 30% (11 cells, 11 sg13g2_buf_16); u_fft_core.u_stage6 11% (12 cells, 12 sg13g2_sdfrbpq_1)","u_fft_core.u_stage5 draws 51% of the window's current, 606 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 8.267 mV, this one adding 0.169 mV; nearest source 559 um away on TopMetal2"
fdec-eco-1,e675dab,fdec,VSS,clock tree (centre),4,1400,1700,100,8.323,0.6936,0.8670,0.033,0.575,FILLER_194_3047/VSS at 1493.28 1716.12,"clock tree 40% (12 cells, 12 sg13g2_buf_16); u_fft_core.u_stage6 35% (36 cells, 33 sg13g2_sdfrbpq_1); g_lane_bus 13% (39 cells, 13 sg13g2_buf_4)","clock tree draws 40% of the window's current, 585 um from u_ref_buf; the drop is mostly shared with the windows around, which average 8.290 mV, this one adding 0.033 mV; nearest source 382 um away on TopMetal2"
fdec-eco-1,e675dab,fdec,VSS,clock tree (centre),17,1100,1600,100,8.135,0.6779,0.8474,0.131,0.437,FILLER_178_2229/VSS at 1100.64 1655.64,"clock tree 43% (9 cells, 9 sg13g2_buf_16); u_ref_control 39% (319 cells, 51 sg13g2_inv_1); fdec own 11% (113 cells, 21 sg13g2_inv_1)","clock tree draws 43% of the window's current, 285 um from u_ref_buf; the drop is mostly shared with the windows around, which average 8.004 mV, this one adding 0.131 mV; nearest source 306 um away on TopMetal2"
clock-tree,5e92bc4,fdec_lane,VDD,lane multipliers beside the SRAM strips,1,700,400,100,0.434,0.0362,0.0452,0.207,0.330,FILLER_119_1509/VDD at 730.08 453.60,"clock tree 31% (5 cells, 2 sg13g2_buf_2); u_datapath.g_one.u_multiplier 30% (164 cells, 31 sg13g2_nand2_1); u_datapath 28% (32 cells, 21 sg13g2_sdfrbpq_1)","u_datapath.g_one.u_multiplier draws 30% of the window's current, 277 um from u_hist; the drop is mostly local, 0.207 mV above the windows around; nearest source 10 um away on TopMetal1"
clock-tree,5e92bc4,fdec_lane,VDD,clock buffers massed at the SRAM banks,19,800,700,100,0.264,0.0220,0.0275,0.024,0.296,FILLER_196_1770/VDD at 854.88 748.44,"fdec_lane own 63% (152 cells, 61 sg13g2_nand2_1); clock tree 24% (7 cells, 6 sg13g2_buf_2); u_coef1.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist) 9% (1 cells, 1 RM_IHPSG13_1P_256x48_c2_bm_bist)","clock buffers and dummy loads draw 27% of the cells' current, 0 um from u_coef1; the drop is mostly shared with the windows around, which average 0.240 mV, this one adding 0.024 mV; nearest source 16 um away on TopMetal1"
clock-tree,5e92bc4,fdec_lane,VDD,u_datapath.g_one.u_multiplier (west),5,300,400,100,0.312,0.0260,0.0325,0.120,0.288,FILLER_111_716/VDD at 348.72 423.36,"u_datapath.g_one.u_multiplier 40% (246 cells, 44 sg13g2_nand2_1); clock tree 30% (5 cells, 3 sg13g2_buf_2); u_datapath 15% (12 cells, 11 sg13g2_sdfrbpq_1)","u_datapath.g_one.u_multiplier draws 40% of the window's current, 277 um from u_hist; the drop is mostly local, 0.120 mV above the windows around; nearest source 14 um away on TopMetal1"
clock-tree,5e92bc4,fdec_lane,VDD,fdec_lane own (south-east),6,900,0,100,0.308,0.0257,0.0321,0.031,0.167,FILLER_25_1900/VDD at 917.04 98.28,"fdec_lane own 81% (68 cells, 48 sg13g2_buf_1); hold buffers 10% (19 cells, 19 sg13g2_dlygate4sd3_1); clock tree 10% (2 cells, 2 sg13g2_buf_2)","fdec_lane own draws 81% of the window's current, 111 um from u_hist; the drop is mostly shared with the windows around, which average 0.277 mV, this one adding 0.031 mV; nearest source 8 um away on TopMetal1"
clock-tree,5e92bc4,fdec_lane,VDD,fdec_lane own (beside u_coef1),17,1100,700,100,0.273,0.0227,0.0284,0.042,0.152,FILLER_193_2304/VDD at 1110.96 733.32,"fdec_lane own 61% (36 cells, 24 sg13g2_sdfrbpq_1); u_coef1.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist) 18% (1 cells, 1 RM_IHPSG13_1P_256x48_c2_bm_bist); u_grad.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist) 10% (1 cells, 1 RM_IHPSG13_1P_256x48_c2_bm_bist)","fdec_lane own draws 61% of the window's current, 0 um from u_coef1; the drop is mostly shared with the windows around, which average 0.231 mV, this one adding 0.042 mV; nearest source 6 um away on TopMetal1"
clock-tree,5e92bc4,fdec_lane,VSS,lane multipliers beside the SRAM strips,1,700,400,100,0.488,0.0407,0.0508,0.249,0.330,FILLER_120_1501/VSS at 726.24 457.38,"clock tree 31% (5 cells, 2 sg13g2_buf_2); u_datapath.g_one.u_multiplier 30% (164 cells, 31 sg13g2_nand2_1); u_datapath 28% (32 cells, 21 sg13g2_sdfrbpq_1)","u_datapath.g_one.u_multiplier draws 30% of the window's current, 277 um from u_hist; the drop is mostly local, 0.249 mV above the windows around; nearest source 6 um away on TopMetal1"
clock-tree,5e92bc4,fdec_lane,VSS,clock buffers massed at the SRAM banks,16,300,100,100,0.299,0.0249,0.0311,0.117,0.083,FILLER_37_630/VSS at 309.12 147.42,"u_hist.u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist) 40% (1 cells, 1 RM_IHPSG13_1P_256x64_c2_bm_bist); fdec_lane own 39% (22 cells, 10 sg13g2_buf_1); clock tree 15% (2 cells, 2 sg13g2_buf_2)","clock buffers and dummy loads draw 25% of the cells' current, 0 um from u_hist; the drop is mostly local, 0.117 mV above the windows around; nearest source 2 um away on TopMetal1"
clock-tree,5e92bc4,fdec_lane,VSS,fdec_lane own (beside u_coef1),2,1100,700,100,0.445,0.0371,0.0464,0.141,0.152,coef1_read_data[42]_reg/VSS at 1119.30 736.80,"fdec_lane own 61% (36 cells, 24 sg13g2_sdfrbpq_1); u_coef1.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist) 18% (1 cells, 1 RM_IHPSG13_1P_256x48_c2_bm_bist); u_grad.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist) 10% (1 cells, 1 RM_IHPSG13_1P_256x48_c2_bm_bist)","fdec_lane own draws 61% of the window's current, 0 um from u_coef1; the drop is mostly local, 0.141 mV above the windows around; nearest source 10 um away on TopMetal1"
clock-tree,5e92bc4,fdec_lane,VSS,u_datapath.g_one.u_multiplier (west),5,300,400,100,0.362,0.0302,0.0377,0.160,0.288,FILLER_112_697/VSS at 339.60 427.14,"u_datapath.g_one.u_multiplier 40% (246 cells, 44 sg13g2_nand2_1); clock tree 30% (5 cells, 3 sg13g2_buf_2); u_datapath 15% (12 cells, 11 sg13g2_sdfrbpq_1)","u_datapath.g_one.u_multiplier draws 40% of the window's current, 277 um from u_hist; the drop is mostly local, 0.160 mV above the windows around; nearest source 2 um away on TopMetal1"
clock-tree,5e92bc4,fdec_lane,VSS,fdec_lane own (beside u_hist),11,0,100,100,0.309,0.0257,0.0322,0.165,0.081,FILLER_38_189/VSS at 96.48 147.42,"fdec_lane own 48% (12 cells, 9 sg13g2_sdfrbpq_1); u_hist.u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist) 39% (1 cells, 1 RM_IHPSG13_1P_256x64_c2_bm_bist); clock tree 13% (1 cells, 1 sg13g2_buf_2)","fdec_lane own draws 48% of the window's current, 0 um from u_hist; the drop is mostly local, 0.165 mV above the windows around; nearest source 8 um away on TopMetal1"
clock-tree,5e92bc4,fdec,VDD,clock buffers massed at the SRAM banks,54,2200,1100,100,6.939,0.5783,0.7228,0.153,0.135,clkbuf_leaf_536/VDD at 2200.39 1138.06,"fdec own 56% (49 cells, 15 sg13g2_sdfrbpq_1); clock tree 26% (5 cells, 3 sg13g2_buf_2); u_error_unit 10% (13 cells, 5 sg13g2_nor2_1)","clock buffers and dummy loads draw 26% of the cells' current, 6 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 6.786 mV, this one adding 0.153 mV; nearest source 951 um away on TopMetal2"
clock-tree,5e92bc4,fdec,VDD,u_fft_core.u_stage6 (east),1,2100,1600,100,7.966,0.6638,0.8298,0.083,0.659,FILLER_185_4468/VDD at 2175.84 1682.10,"u_fft_core.u_stage6 33% (139 cells, 27 sg13g2_sdfrbpq_1); u_fft_core.u_stage5 28% (33 cells, 31 sg13g2_sdfrbpq_1); u_fft_core 18% (214 cells, 36 sg13g2_nor2_1)","u_fft_core.u_stage6 draws 33% of the window's current, 506 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 7.882 mV, this one adding 0.083 mV; nearest source 874 um away on TopMetal2"
clock-tree,5e92bc4,fdec,VDD,u_fft_core.u_stage5 (east),10,1800,1600,100,7.897,0.6581,0.8226,0.181,0.546,FILLER_190_3810/VDD at 1860.00 1697.22,"u_fft_core.u_stage5 55% (253 cells, 33 sg13g2_sdfrbpq_1); u_fft_core 26% (177 cells, 28 sg13g2_inv_1); clock tree 14% (7 cells, 6 sg13g2_buf_4)","u_fft_core.u_stage5 draws 55% of the window's current, 506 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 7.716 mV, this one adding 0.181 mV; nearest source 597 um away on TopMetal2"
clock-tree,5e92bc4,fdec,VDD,u_fft_core.u_stage6 (east),12,2400,1600,100,7.870,0.6558,0.8198,0.118,0.543,FILLER_188_4937/VDD at 2400.96 1689.66,"u_fft_core.u_stage6 85% (87 cells, 74 sg13g2_sdfrbpq_1); clock tree 15% (10 cells, 10 sg13g2_buf_2); fdec own 0% (7 cells, 7 sg13g2_tiehi)","u_fft_core.u_stage6 draws 85% of the window's current, 506 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 7.752 mV, this one adding 0.118 mV; nearest source 1132 um away on TopMetal2"
clock-tree,5e92bc4,fdec,VSS,clock buffers massed at the SRAM banks,44,300,1600,100,5.929,0.4941,0.6176,0.104,0.108,FILLER_165_582/VSS at 310.08 1602.72,"u_ref_buf.u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist) 67% (1 cells, 1 RM_IHPSG13_1P_256x64_c2_bm_bist); fdec own 21% (26 cells, 8 sg13g2_buf_2); clock tree 9% (2 cells, 2 sg13g2_buf_2)","clock buffers and dummy loads draw 27% of the cells' current, 0 um from u_ref_buf; the drop is mostly shared with the windows around, which average 5.825 mV, this one adding 0.104 mV; nearest source 997 um away on TopMetal2"
clock-tree,5e92bc4,fdec,VSS,u_fft_core.u_stage6 (centre),1,1500,1600,100,6.265,0.5221,0.6526,0.110,0.949,FILLER_178_3145/VSS at 1540.08 1655.64,"u_fft_core.u_stage6 86% (156 cells, 130 sg13g2_sdfrbpq_1); clock tree 13% (16 cells, 15 sg13g2_buf_2); g_lane_bus 1% (2 cells, 1 sg13g2_sdfrbpq_2)","u_fft_core.u_stage6 draws 86% of the window's current, 552 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 6.155 mV, this one adding 0.110 mV; nearest source 345 um away on TopMetal2"
clock-tree,5e92bc4,fdec,VSS,u_fft_core.u_stage5 (east),9,1800,1700,100,6.194,0.5162,0.6452,0.041,0.493,FILLER_199_3685/VSS at 1800.96 1731.24,"u_fft_core.u_stage5 66% (60 cells, 56 sg13g2_sdfrbpq_1); u_fft_core.u_stage6 18% (17 cells, 14 sg13g2_sdfrbpq_1); clock tree 10% (7 cells, 6 sg13g2_buf_2)","u_fft_core.u_stage5 draws 66% of the window's current, 606 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 6.153 mV, this one adding 0.041 mV; nearest source 639 um away on TopMetal2"
clock-tree,5e92bc4,fdec,VSS,u_fft_core.u_stage3 (centre),14,1100,900,100,6.112,0.5093,0.6367,0.012,0.240,FILLER_5_2377/VSS at 1171.68 997.92,"u_fft_core.u_stage3 50% (20 cells, 20 sg13g2_sdfrbpq_1); u_lane2 (fdec_lane) 39% (1 cells, 1 fdec_lane); clock tree 8% (3 cells, 3 sg13g2_buf_2)","u_fft_core.u_stage3 draws 50% of the window's current, 620 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 6.100 mV, this one adding 0.012 mV; nearest source 460 um away on TopMetal2"
fdec-eco-1.1,d004dbc,fdec,VDD,clock buffers massed at the SRAM banks,55,2200,1100,100,6.974,0.5812,0.7265,0.153,0.135,clkbuf_leaf_536/VDD at 2200.39 1138.06,"fdec own 56% (49 cells, 15 sg13g2_sdfrbpq_1); clock tree 26% (5 cells, 3 sg13g2_buf_2); u_error_unit 10% (13 cells, 5 sg13g2_nor2_1)","clock buffers and dummy loads draw 26% of the cells' current, 6 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 6.821 mV, this one adding 0.153 mV; nearest source 951 um away on TopMetal2"
fdec-eco-1.1,d004dbc,fdec,VDD,u_fft_core.u_stage6 (east),1,2100,1600,100,8.003,0.6669,0.8336,0.082,0.659,FILLER_185_4468/VDD at 2175.84 1682.10,"u_fft_core.u_stage6 33% (139 cells, 27 sg13g2_sdfrbpq_1); u_fft_core.u_stage5 28% (33 cells, 31 sg13g2_sdfrbpq_1); u_fft_core 18% (214 cells, 36 sg13g2_nor2_1)","u_fft_core.u_stage6 draws 33% of the window's current, 506 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 7.921 mV, this one adding 0.082 mV; nearest source 874 um away on TopMetal2"
fdec-eco-1.1,d004dbc,fdec,VDD,u_fft_core.u_stage5 (east),10,1800,1600,100,7.933,0.6611,0.8264,0.174,0.547,FILLER_189_3809/VDD at 1860.48 1697.22,"u_fft_core.u_stage5 55% (253 cells, 33 sg13g2_sdfrbpq_1); u_fft_core 26% (177 cells, 28 sg13g2_inv_1); clock tree 14% (7 cells, 6 sg13g2_buf_4)","u_fft_core.u_stage5 draws 55% of the window's current, 506 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 7.759 mV, this one adding 0.174 mV; nearest source 597 um away on TopMetal2"
fdec-eco-1.1,d004dbc,fdec,VDD,u_fft_core.u_stage6 (east),12,2400,1600,100,7.907,0.6589,0.8236,0.118,0.543,FILLER_188_4937/VDD at 2400.96 1689.66,"u_fft_core.u_stage6 85% (87 cells, 74 sg13g2_sdfrbpq_1); clock tree 15% (10 cells, 10 sg13g2_buf_2); fdec own 0% (7 cells, 7 sg13g2_tiehi)","u_fft_core.u_stage6 draws 85% of the window's current, 506 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 7.789 mV, this one adding 0.118 mV; nearest source 1132 um away on TopMetal2"
fdec-eco-1.1,d004dbc,fdec,VSS,clock buffers massed at the SRAM banks,45,300,1600,100,5.952,0.4960,0.6200,0.105,0.108,FILLER_165_582/VSS at 310.08 1602.72,"u_ref_buf.u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist) 67% (1 cells, 1 RM_IHPSG13_1P_256x64_c2_bm_bist); fdec own 21% (26 cells, 8 sg13g2_buf_2); clock tree 9% (2 cells, 2 sg13g2_buf_2)","clock buffers and dummy loads draw 27% of the cells' current, 0 um from u_ref_buf; the drop is mostly shared with the windows around, which average 5.847 mV, this one adding 0.105 mV; nearest source 997 um away on TopMetal2"
fdec-eco-1.1,d004dbc,fdec,VSS,u_fft_core.u_stage6 (centre),1,1500,1600,100,6.290,0.5242,0.6552,0.102,0.949,FILLER_178_3143/VSS at 1539.36 1655.64,"u_fft_core.u_stage6 86% (156 cells, 130 sg13g2_sdfrbpq_1); clock tree 13% (16 cells, 15 sg13g2_buf_2); g_lane_bus 1% (2 cells, 1 sg13g2_sdfrbpq_2)","u_fft_core.u_stage6 draws 86% of the window's current, 552 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 6.188 mV, this one adding 0.102 mV; nearest source 345 um away on TopMetal2"
fdec-eco-1.1,d004dbc,fdec,VSS,u_fft_core.u_stage5 (east),9,1800,1700,100,6.218,0.5182,0.6477,0.041,0.493,FILLER_198_3686/VSS at 1801.44 1731.24,"u_fft_core.u_stage5 66% (60 cells, 56 sg13g2_sdfrbpq_1); u_fft_core.u_stage6 18% (17 cells, 14 sg13g2_sdfrbpq_1); clock tree 10% (7 cells, 6 sg13g2_buf_2)","u_fft_core.u_stage5 draws 66% of the window's current, 606 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 6.177 mV, this one adding 0.041 mV; nearest source 639 um away on TopMetal2"
fdec-eco-1.1,d004dbc,fdec,VSS,g_lane_bus (centre),14,1200,1700,100,6.139,0.5116,0.6395,0.045,0.256,load_slew13588/VSS at 1294.52 1754.22,"g_lane_bus 28% (30 cells, 10 sg13g2_buf_8); clock tree 28% (7 cells, 5 sg13g2_buf_2); u_bin_router 26% (68 cells, 14 sg13g2_inv_1)","g_lane_bus draws 28% of the window's current, 385 um from u_ref_buf; the drop is mostly shared with the windows around, which average 6.094 mV, this one adding 0.045 mV; nearest source 365 um away on TopMetal2"
fdec-1.2,7aa8a12,fdec_lane,VDD,lane multipliers beside the SRAM strips,4,400,400,100,0.334,0.0278,0.0348,0.131,0.320,FILLER_106_938/VDD at 456.00 408.24,"u_datapath.g_one.u_multiplier 49% (181 cells, 28 sg13g2_buf_1); u_datapath.g_one 24% (255 cells, 50 sg13g2_buf_1); clock tree 22% (4 cells, 2 sg13g2_buf_2)","u_datapath.g_one.u_multiplier draws 49% of the window's current, 277 um from u_hist; the drop is mostly local, 0.131 mV above the windows around; nearest source 12 um away on TopMetal1"
fdec-1.2,7aa8a12,fdec_lane,VDD,clock buffers massed at the SRAM banks,22,700,100,100,0.246,0.0205,0.0256,-0.025,0.267,_29125_/VDD at 799.31 174.21,"fdec_lane own 49% (127 cells, 36 sg13g2_sdfrbpq_1); clock tree 25% (15 cells, 7 sg13g2_buf_2); u_hist.u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist) 11% (1 cells, 1 RM_IHPSG13_1P_256x64_c2_bm_bist)","clock buffers and dummy loads draw 28% of the cells' current, 0 um from u_hist; the drop is mostly shared with the windows around, which average 0.271 mV, this one adding -0.025 mV; nearest source 10 um away on TopMetal1"
fdec-1.2,7aa8a12,fdec_lane,VDD,clock tree (south-east),1,1000,0,100,0.500,0.0417,0.0521,0.282,0.144,hold6717/VDD at 1064.84 7.88,"clock tree 48% (2 cells, 1 sg13g2_buf_2); fdec_lane own 41% (45 cells, 36 sg13g2_buf_1); hold buffers 11% (17 cells, 17 sg13g2_dlygate4sd3_1)","clock tree draws 48% of the window's current, 70 um from u_grad; the drop is mostly local, 0.282 mV above the windows around; nearest source 0 um away on TopMetal1"
fdec-1.2,7aa8a12,fdec_lane,VDD,clock tree (east),11,1000,500,100,0.298,0.0248,0.0310,0.140,0.034,FILLER_148_2083/VDD at 1006.56 567.00,"clock tree 96% (1 cells, 1 sg13g2_buf_8); fdec_lane own 3% (6 cells, 2 sg13g2_inv_1); unattributed logic 0% (1 cells, 1 sg13g2_buf_2)","clock tree draws 96% of the window's current, 48 um from u_grad; the drop is mostly local, 0.140 mV above the windows around; nearest source 0 um away on TopMetal1"
fdec-1.2,7aa8a12,fdec_lane,VDD,u_datapath (north),16,700,600,100,0.270,0.0225,0.0281,0.065,0.448,FILLER_181_1451/VDD at 701.52 687.96,"u_datapath 59% (96 cells, 81 sg13g2_sdfrbpq_1); clock tree 22% (17 cells, 8 sg13g2_buf_4); u_datapath.g_one.u_multiplier 13% (49 cells, 12 sg13g2_sdfrbpq_1)","u_datapath draws 59% of the window's current, 86 um from u_coef1; the drop is mostly shared with the windows around, which average 0.205 mV, this one adding 0.065 mV; nearest source 10 um away on TopMetal1"
fdec-1.2,7aa8a12,fdec_lane,VSS,lane multipliers beside the SRAM strips,2,400,400,100,0.371,0.0309,0.0386,0.156,0.320,FILLER_108_951/VSS at 461.52 412.02,"u_datapath.g_one.u_multiplier 49% (181 cells, 28 sg13g2_buf_1); u_datapath.g_one 24% (255 cells, 50 sg13g2_buf_1); clock tree 22% (4 cells, 2 sg13g2_buf_2)","u_datapath.g_one.u_multiplier draws 49% of the window's current, 277 um from u_hist; the drop is mostly local, 0.156 mV above the windows around; nearest source 4 um away on TopMetal1"
fdec-1.2,7aa8a12,fdec_lane,VSS,clock buffers massed at the SRAM banks,23,700,100,100,0.238,0.0198,0.0248,-0.002,0.267,FILLER_44_1650/VSS at 798.72 170.10,"fdec_lane own 49% (127 cells, 36 sg13g2_sdfrbpq_1); clock tree 25% (15 cells, 7 sg13g2_buf_2); u_hist.u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist) 11% (1 cells, 1 RM_IHPSG13_1P_256x64_c2_bm_bist)","clock buffers and dummy loads draw 28% of the cells' current, 0 um from u_hist; the drop is mostly shared with the windows around, which average 0.240 mV, this one adding -0.002 mV; nearest source 6 um away on TopMetal1"
fdec-1.2,7aa8a12,fdec_lane,VSS,clock tree (south-east),1,1000,0,100,0.387,0.0323,0.0403,0.222,0.144,clkbuf_pin/VSS at 1070.16 4.17,"clock tree 48% (2 cells, 1 sg13g2_buf_2); fdec_lane own 41% (45 cells, 36 sg13g2_buf_1); hold buffers 11% (17 cells, 17 sg13g2_dlygate4sd3_1)","clock tree draws 48% of the window's current, 70 um from u_grad; the drop is mostly local, 0.222 mV above the windows around; nearest source 16 um away on TopMetal1"
fdec-1.2,7aa8a12,fdec_lane,VSS,clock tree (east),12,1000,500,100,0.273,0.0228,0.0284,0.108,0.034,FILLER_150_2084/VSS at 1007.04 570.78,"clock tree 96% (1 cells, 1 sg13g2_buf_8); fdec_lane own 3% (6 cells, 2 sg13g2_inv_1); unattributed logic 0% (1 cells, 1 sg13g2_buf_2)","clock tree draws 96% of the window's current, 48 um from u_grad; the drop is mostly local, 0.108 mV above the windows around; nearest source 16 um away on TopMetal1"
fdec-1.2,7aa8a12,fdec_lane,VSS,u_datapath (north),19,700,600,100,0.252,0.0210,0.0263,0.048,0.448,clkbuf_word22/VSS at 763.08 654.32,"u_datapath 59% (96 cells, 81 sg13g2_sdfrbpq_1); clock tree 22% (17 cells, 8 sg13g2_buf_4); u_datapath.g_one.u_multiplier 13% (49 cells, 12 sg13g2_sdfrbpq_1)","u_datapath draws 59% of the window's current, 86 um from u_coef1; the drop is mostly shared with the windows around, which average 0.204 mV, this one adding 0.048 mV; nearest source 6 um away on TopMetal1"
fdec-1.2,7aa8a12,fdec,VDD,clock buffers massed at the SRAM banks,32,1900,1100,100,6.684,0.5570,0.6962,0.096,0.448,u_fft_core.u_stage5.delay_im[1][97]_reg/VDD at 1993.49 1197.77,"u_fft_core.u_stage5 37% (28 cells, 26 sg13g2_sdfrbpq_1); fdec own 28% (94 cells, 38 sg13g2_sdfrbpq_1); clock tree 17% (13 cells, 7 sg13g2_buf_2)","clock buffers and dummy loads draw 17% of the cells' current, 6 um from u_rcv_buf; no window reaches 25%, so the one with the most of that current is listed; the drop is mostly shared with the windows around, which average 6.588 mV, this one adding 0.096 mV; nearest source 662 um away on TopMetal2"
fdec-1.2,7aa8a12,fdec,VDD,u_fft_core.u_stage6 (east),1,2200,1600,100,7.109,0.5924,0.7405,0.071,0.947,FILLER_166_4687/VDD at 2281.92 1606.50,"u_fft_core.u_stage6 86% (148 cells, 132 sg13g2_sdfrbpq_1); clock tree 14% (17 cells, 15 sg13g2_buf_2); fdec own 0% (14 cells, 14 sg13g2_tiehi)","u_fft_core.u_stage6 draws 86% of the window's current, 506 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 7.038 mV, this one adding 0.071 mV; nearest source 969 um away on TopMetal2"
fdec-1.2,7aa8a12,fdec,VDD,u_tail_buffer.g_word (east),18,1900,1600,100,6.860,0.5717,0.7146,0.110,0.242,FILLER_187_4092/VDD at 1994.64 1689.66,"u_tail_buffer.g_word 86% (300 cells, 91 sg13g2_sdfrbpq_1); clock tree 10% (21 cells, 21 sg13g2_buf_8); fdec own 3% (13 cells, 10 sg13g2_tiehi)","u_tail_buffer.g_word draws 86% of the window's current, 506 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 6.750 mV, this one adding 0.110 mV; nearest source 687 um away on TopMetal2"
fdec-1.2,7aa8a12,fdec,VDD,no cell current (east),21,2500,1500,100,6.749,0.5624,0.7030,0.038,0.000,FILLER_138_5143/VDD at 2500.80 1500.66,,"no cell current draws 0% of the window's current, 406 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 6.710 mV, this one adding 0.038 mV; nearest source 1241 um away on TopMetal2"
fdec-1.2,7aa8a12,fdec,VSS,clock buffers massed at the SRAM banks,36,1900,1100,100,5.242,0.4368,0.5460,0.063,0.448,FILLER_54_3895/VSS at 1900.80 1186.92,"u_fft_core.u_stage5 37% (28 cells, 26 sg13g2_sdfrbpq_1); fdec own 28% (94 cells, 38 sg13g2_sdfrbpq_1); clock tree 17% (13 cells, 7 sg13g2_buf_2)","clock buffers and dummy loads draw 17% of the cells' current, 6 um from u_rcv_buf; no window reaches 25%, so the one with the most of that current is listed; the drop is mostly shared with the windows around, which average 5.179 mV, this one adding 0.063 mV; nearest source 669 um away on TopMetal2"
fdec-1.2,7aa8a12,fdec,VSS,u_fft_core.u_stage3 (centre),1,1200,1000,100,5.560,0.4633,0.5792,0.137,0.581,FILLER_8_2617/VSS at 1288.32 1013.04,"u_fft_core.u_stage3 58% (207 cells, 45 sg13g2_sdfrbpq_1); u_fft_core 23% (184 cells, 33 sg13g2_nand2_1); clock tree 14% (10 cells, 7 sg13g2_buf_2)","u_fft_core.u_stage3 draws 58% of the window's current, 520 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 5.423 mV, this one adding 0.137 mV; nearest source 336 um away on TopMetal2"
fdec-1.2,7aa8a12,fdec,VSS,u_fft_core.u_stage4 (centre),5,1500,1000,100,5.475,0.4562,0.5703,0.155,0.537,FILLER_10_3060/VSS at 1500.00 1020.60,"u_fft_core.u_stage4 54% (120 cells, 44 sg13g2_sdfrbpq_1); u_fft_core 21% (165 cells, 40 sg13g2_xnor2_1); u_fft_core.u_twiddle3 11% (32 cells, 10 sg13g2_sdfrbpq_1)","u_fft_core.u_stage4 draws 54% of the window's current, 220 um from u_rcv_buf; the drop is mostly shared with the windows around, which average 5.320 mV, this one adding 0.155 mV; nearest source 401 um away on TopMetal2"
fdec-1.2,7aa8a12,fdec,VSS,u_fft_core.u_twiddle2 (centre),7,900,1000,100,5.453,0.4544,0.5680,0.166,0.492,u_fft_core.u_twiddle2.real_high_sum[0]_reg/VSS at 944.58 1073.22,"u_fft_core.u_twiddle2 63% (135 cells, 46 sg13g2_sdfrbpq_1); clock tree 14% (11 cells, 8 sg13g2_buf_2); u_fft_core 10% (127 cells, 30 sg13g2_nand2_1)","u_fft_core.u_twiddle2 draws 63% of the window's current, 547 um from u_ref_buf; the drop is mostly shared with the windows around, which average 5.287 mV, this one adding 0.166 mV; nearest source 490 um away on TopMetal2"
