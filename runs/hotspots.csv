run,level,net,rank,x_um,y_um,drop_mv,drop_pct,note
fdec_lane-route-5,fdec_lane,VDD,1,528.72,430.92,0.541,0.045,FILLER_113_1091/VDD on Metal1
fdec_lane-route-5,fdec_lane,VDD,2,960.96,264.60,0.526,0.044,FILLER_69_1988/VDD on Metal1
fdec_lane-route-5,fdec_lane,VDD,3,396.24,430.92,0.510,0.043,FILLER_113_815/VDD on Metal1
fdec_lane-route-5,fdec_lane,VDD,4,859.20,264.60,0.471,0.039,FILLER_69_1778/VDD on Metal1
fdec_lane-route-5,fdec_lane,VDD,5,736.32,665.28,0.464,0.039,FILLER_175_1522/VDD on Metal1
fdec_lane-route-5,fdec_lane,VDD,6,1122.00,687.45,0.463,0.039,clkload104/VDD on Metal1
fdec_lane-route-5,fdec_lane,VDD,7,877.92,90.72,0.460,0.038,FILLER_23_1815/VDD on Metal1
fdec_lane-route-5,fdec_lane,VDD,8,1065.12,529.20,0.457,0.038,FILLER_139_2207/VDD on Metal1
fdec_lane-route-5,fdec_lane,VDD,9,1027.44,180.93,0.446,0.037,clkload19/VDD on Metal1
fdec_lane-route-5,fdec_lane,VDD,10,831.84,619.92,0.444,0.037,FILLER_162_1721/VDD on Metal1
fdec_lane-route-5,fdec_lane,VSS,1,901.20,230.58,0.587,0.049,FILLER_59_1867/VSS on Metal1
fdec_lane-route-5,fdec_lane,VSS,2,699.12,223.02,0.561,0.047,FILLER_58_1446/VSS on Metal1
fdec_lane-route-5,fdec_lane,VSS,3,1127.04,472.50,0.536,0.045,FILLER_123_2336/VSS on Metal1
fdec_lane-route-5,fdec_lane,VSS,4,966.48,525.03,0.536,0.045,clkload26/VSS on Metal1
fdec_lane-route-5,fdec_lane,VSS,5,536.40,435.09,0.534,0.044,clkload6/VSS on Metal1
fdec_lane-route-5,fdec_lane,VSS,6,888.48,653.94,0.513,0.043,FILLER_172_1837/VSS on Metal1
fdec_lane-route-5,fdec_lane,VSS,7,803.55,253.10,0.498,0.042,_32194_/VSS on Metal1
fdec_lane-route-5,fdec_lane,VSS,8,1119.30,736.80,0.476,0.040,coef1_read_data[42]_reg/VSS on Metal1
fdec_lane-route-5,fdec_lane,VSS,9,1093.44,230.58,0.475,0.040,FILLER_59_2266/VSS on Metal1
fdec_lane-route-5,fdec_lane,VSS,10,592.57,351.85,0.474,0.040,_32275_/VSS on Metal1
fdec-route-3-eco,fdec,VDD,1,2332.80,1682.10,10.580,0.882,FILLER_185_4793/VDD on Metal1
fdec-route-3-eco,fdec,VDD,2,2191.92,1682.61,10.578,0.881,clkbuf_7_121__f_clk_regs/VDD on Metal1
fdec-route-3-eco,fdec,VDD,3,2091.84,1682.10,10.565,0.880,FILLER_185_4293/VDD on Metal1
fdec-route-3-eco,fdec,VDD,4,1992.72,1719.39,10.553,0.879,clkbuf_leaf_363_clk_regs/VDD on Metal1
fdec-route-3-eco,fdec,VDD,5,2298.72,1576.26,10.458,0.871,FILLER_157_4722/VDD on Metal1
fdec-route-3-eco,fdec,VDD,6,2412.96,1614.06,10.445,0.870,FILLER_167_4962/VDD on Metal1
fdec-route-3-eco,fdec,VDD,7,2507.28,1651.86,10.366,0.864,FILLER_178_5160/VDD on Metal1
fdec-route-3-eco,fdec,VDD,8,1882.08,1704.78,10.303,0.859,FILLER_192_3857/VDD on Metal1
fdec-route-3-eco,fdec,VDD,9,2073.36,1583.82,10.206,0.850,FILLER_160_4256/VDD on Metal1
fdec-route-3-eco,fdec,VDD,10,1775.09,1719.41,10.200,0.850,u_fft_core.u_stage5.delay_im[1][58]_reg/VDD on Metal1
fdec-route-3-eco,fdec,VSS,1,1706.88,1716.12,8.436,0.703,FILLER_195_3492/VSS on Metal1
fdec-route-3-eco,fdec,VSS,2,1545.60,1716.12,8.435,0.703,FILLER_195_3153/VSS on Metal1
fdec-route-3-eco,fdec,VSS,3,1442.82,1715.82,8.307,0.692,u_fft_core.u_stage6.delay_re[0][112]_reg/VSS on Metal1
fdec-route-3-eco,fdec,VSS,4,936.00,1655.64,8.227,0.686,FILLER_179_1886/VSS on Metal1
fdec-route-3-eco,fdec,VSS,5,1815.36,1716.12,8.221,0.685,FILLER_194_3718/VSS on Metal1
fdec-route-3-eco,fdec,VSS,6,1244.88,1648.08,8.204,0.684,FILLER_177_2530/VSS on Metal1
fdec-route-3-eco,fdec,VSS,7,1602.00,1625.40,8.200,0.683,FILLER_170_3274/VSS on Metal1
fdec-route-3-eco,fdec,VSS,8,835.68,1655.64,8.193,0.683,FILLER_179_1676/VSS on Metal1
fdec-route-3-eco,fdec,VSS,9,1499.76,1625.40,8.182,0.682,FILLER_170_3061/VSS on Metal1
fdec-route-3-eco,fdec,VSS,10,1049.52,1655.64,8.156,0.680,FILLER_179_2123/VSS on Metal1
9824e2d,fdec_lane,VDD,1,528.72,430.92,0.541,0.045,FILLER_113_1091/VDD on Metal1
9824e2d,fdec_lane,VDD,2,960.96,264.60,0.526,0.044,FILLER_69_1988/VDD on Metal1
9824e2d,fdec_lane,VDD,3,396.24,430.92,0.510,0.043,FILLER_113_815/VDD on Metal1
9824e2d,fdec_lane,VDD,4,859.20,264.60,0.471,0.039,FILLER_69_1778/VDD on Metal1
9824e2d,fdec_lane,VDD,5,736.32,665.28,0.464,0.039,FILLER_175_1522/VDD on Metal1
9824e2d,fdec_lane,VDD,6,1122.00,687.45,0.463,0.039,clkload104/VDD on Metal1
9824e2d,fdec_lane,VDD,7,877.92,90.72,0.460,0.038,FILLER_23_1815/VDD on Metal1
9824e2d,fdec_lane,VDD,8,1065.12,529.20,0.457,0.038,FILLER_139_2207/VDD on Metal1
9824e2d,fdec_lane,VDD,9,1027.44,180.93,0.446,0.037,clkload19/VDD on Metal1
9824e2d,fdec_lane,VDD,10,831.84,619.92,0.444,0.037,FILLER_162_1721/VDD on Metal1
9824e2d,fdec_lane,VSS,1,901.20,230.58,0.587,0.049,FILLER_59_1867/VSS on Metal1
9824e2d,fdec_lane,VSS,2,699.12,223.02,0.561,0.047,FILLER_58_1446/VSS on Metal1
9824e2d,fdec_lane,VSS,3,1127.04,472.50,0.536,0.045,FILLER_123_2336/VSS on Metal1
9824e2d,fdec_lane,VSS,4,966.48,525.03,0.536,0.045,clkload26/VSS on Metal1
9824e2d,fdec_lane,VSS,5,536.40,435.09,0.534,0.044,clkload6/VSS on Metal1
9824e2d,fdec_lane,VSS,6,888.48,653.94,0.513,0.043,FILLER_172_1837/VSS on Metal1
9824e2d,fdec_lane,VSS,7,803.55,253.10,0.498,0.042,_32194_/VSS on Metal1
9824e2d,fdec_lane,VSS,8,1119.30,736.80,0.476,0.040,coef1_read_data[42]_reg/VSS on Metal1
9824e2d,fdec_lane,VSS,9,1093.44,230.58,0.475,0.040,FILLER_59_2266/VSS on Metal1
9824e2d,fdec_lane,VSS,10,592.57,351.85,0.474,0.040,_32275_/VSS on Metal1
9824e2d,fdec,VDD,1,2332.80,1682.10,10.580,0.882,FILLER_185_4793/VDD on Metal1
9824e2d,fdec,VDD,2,2191.92,1682.61,10.578,0.881,clkbuf_7_121__f_clk_regs/VDD on Metal1
9824e2d,fdec,VDD,3,2091.84,1682.10,10.565,0.880,FILLER_185_4293/VDD on Metal1
9824e2d,fdec,VDD,4,1992.72,1719.39,10.553,0.879,clkbuf_leaf_363_clk_regs/VDD on Metal1
9824e2d,fdec,VDD,5,2298.72,1576.26,10.458,0.871,FILLER_157_4722/VDD on Metal1
9824e2d,fdec,VDD,6,2412.96,1614.06,10.445,0.870,FILLER_167_4962/VDD on Metal1
9824e2d,fdec,VDD,7,2507.28,1651.86,10.366,0.864,FILLER_178_5160/VDD on Metal1
9824e2d,fdec,VDD,8,1882.08,1704.78,10.303,0.859,FILLER_192_3857/VDD on Metal1
9824e2d,fdec,VDD,9,2073.36,1583.82,10.206,0.850,FILLER_160_4256/VDD on Metal1
9824e2d,fdec,VDD,10,1775.09,1719.41,10.200,0.850,u_fft_core.u_stage5.delay_im[1][58]_reg/VDD on Metal1
9824e2d,fdec,VSS,1,1706.88,1716.12,8.436,0.703,FILLER_195_3492/VSS on Metal1
9824e2d,fdec,VSS,2,1545.60,1716.12,8.435,0.703,FILLER_195_3153/VSS on Metal1
9824e2d,fdec,VSS,3,1442.82,1715.82,8.307,0.692,u_fft_core.u_stage6.delay_re[0][112]_reg/VSS on Metal1
9824e2d,fdec,VSS,4,936.00,1655.64,8.227,0.686,FILLER_179_1886/VSS on Metal1
9824e2d,fdec,VSS,5,1815.36,1716.12,8.221,0.685,FILLER_194_3718/VSS on Metal1
9824e2d,fdec,VSS,6,1244.88,1648.08,8.204,0.684,FILLER_177_2530/VSS on Metal1
9824e2d,fdec,VSS,7,1602.00,1625.40,8.200,0.683,FILLER_170_3274/VSS on Metal1
9824e2d,fdec,VSS,8,835.68,1655.64,8.193,0.683,FILLER_179_1676/VSS on Metal1
9824e2d,fdec,VSS,9,1499.76,1625.40,8.182,0.682,FILLER_170_3061/VSS on Metal1
9824e2d,fdec,VSS,10,1049.52,1655.64,8.156,0.680,FILLER_179_2123/VSS on Metal1
