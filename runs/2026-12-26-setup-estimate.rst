Setup estimate before routing
=============================

Each level repairs setup before routing against an estimate of its wire parasitics, and the sign-off
times the extracted layout. In release 1.2 the top's repair stage read a setup WNS of +0.460 ns at the
slow corner where the sign-off read +0.144 ns, and the lane's read +0.385 ns where the sign-off read
+0.168 ns. The repair margins and the sizing recovery floors of both levels were chosen to absorb that
gap.

Method
------

``make report-setup-estimate`` ran with ``SETUP_BUILD`` set to the kept build of release 1.2 (commit
7aa8a12) and ``SETUP_SIGNOFF`` to its sign-off outputs. For each level it takes the three worst paths of
clk in the sign-off's setup report (func mode, slow corner) and times them in one session for each
database, with the parasitics that the stage uses: the placement estimate on the repair database, the
global route's estimate on the global route database, the flow's extraction on the route and eco
databases, and the sign-off's own parasitics on its final database. The route database is also timed
with the placement estimate, which gives estimate and extraction on one netlist. The repair and global
route sessions run twice, with the flow of release 1.2 and with the corrected estimate. The sessions are
``scripts/report/setup_paths.tcl`` and the tables come from ``scripts/report/setup_table.py``. No stage
of the flow was rerun.

Setup WNS by stage
------------------

Slow corner, func mode, in ns. The rows without a session name come from each stage's own report.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - top
     - lane
   * - placement
     - placement estimate, ideal clock
     - +0.411
     - -0.149
   * - clock tree
     - placement estimate
     - +0.268
     - -0.315
   * - repair
     - placement estimate
     - +0.460
     - +0.385
   * - repair, corrected estimate
     - placement estimate, scaled to the corner
     - +0.191
     - +0.177
   * - global route
     - global route estimate
     - +0.006
     - -0.400
   * - detailed route
     - placement estimate
     - +0.484
     - +0.385
   * - detailed route, corrected estimate
     - placement estimate, scaled to the corner
     - +0.259
     - +0.175
   * - detailed route
     - extracted
     - +0.146
     - +0.168
   * - eco
     - extracted
     - +0.144
     - +0.168
   * - sign-off
     - sign-off extraction
     - +0.144
     - +0.168

Wire capacitance of all signal nets at the slow corner was 435.4 pF in the top's repair estimate,
487.7 pF corrected, 496.6 pF at global route and 470.7 pF at sign-off. In the lane it was 150.1, 168.1,
178.2 and 155.1 pF.

Worst paths
-----------

Clock arrival at the launch and capture registers, data path delay split into cell and wire delay, the
data path's total load, setup time, clock reconvergence pessimism and slack, in ns and pF.

Top, ``u_twiddle3.g_part[0].g_level[0].g_group[5].second[6]_reg`` to ``u_twiddle3.imag_sum[10]_reg``:

.. list-table::
   :header-rows: 1

   * - session
     - launch
     - capture
     - cell
     - wire
     - load
     - setup
     - CRPR
     - slack
   * - repair
     - 2.185
     - 2.009
     - 6.116
     - 0.034
     - 0.464
     - 0.349
     - 0.082
     - +0.594
   * - repair, corrected
     - 2.321
     - 2.135
     - 6.359
     - 0.036
     - 0.489
     - 0.351
     - 0.089
     - +0.344
   * - global route
     - 2.147
     - 1.929
     - 6.608
     - 0.036
     - 0.516
     - 0.357
     - 0.080
     - +0.048
   * - detailed route, extracted
     - 2.400
     - 2.151
     - 6.480
     - 0.056
     - 0.504
     - 0.351
     - 0.096
     - +0.146
   * - sign-off
     - 2.404
     - 2.152
     - 6.480
     - 0.056
     - 0.504
     - 0.351
     - 0.096
     - +0.143

Lane, ``u_datapath.filter_third[3]_reg`` to ``u_datapath.step_re[12]_reg``:

.. list-table::
   :header-rows: 1

   * - session
     - launch
     - capture
     - cell
     - wire
     - load
     - setup
     - CRPR
     - slack
   * - repair
     - 1.117
     - 1.081
     - 6.256
     - 0.025
     - 0.392
     - 0.460
     - 0.017
     - +0.427
   * - repair, corrected
     - 1.166
     - 1.125
     - 6.468
     - 0.026
     - 0.415
     - 0.474
     - 0.017
     - +0.195
   * - global route
     - 1.168
     - 1.152
     - 6.970
     - 0.026
     - 0.456
     - 0.457
     - 0.017
     - -0.265
   * - detailed route, extracted
     - 1.145
     - 1.096
     - 6.488
     - 0.034
     - 0.421
     - 0.464
     - 0.016
     - +0.168
   * - sign-off
     - 1.145
     - 1.096
     - 6.488
     - 0.034
     - 0.421
     - 0.464
     - 0.016
     - +0.168

Cause
-----

Most of the gap is a setting. The flow's extraction scales its capacitance by 1.12 at the slow corner
and by 0.88 at the fast one, as the sign-off does with the same rules, but the placement estimate used
the platform's nominal wire values at every corner. The top's repair stage therefore saw 7.5% less
signal wire capacitance than the sign-off (435.4 against 470.7 pF) and 8% less load on its worst path
(0.464 against 0.504 pF). Its cell delays on that path came out 0.36 ns short, 0.24 ns of it from the
missing scale.

The other candidates were checked and are not causes:

* Derates. ``constraints/derate.sdc`` is sourced by each level's ``func.sdc``, which every stage reads
  when it loads its database, as the sign-off reads it. The route and eco sessions, with the flow's own
  extraction, give the sign-off's slack on every listed path to within 3 ps.
* Crosstalk. Neither the flow nor the sign-off times crosstalk delay. Both read coupling capacitance as
  grounded, so it is part of the extracted load in both.
* Layer choice. The placement estimate takes the platform's average signal wire values. The global
  route's estimate, made from the layer values along the routes, reads more wire capacitance than the
  extraction (178.2 against 155.1 pF in the lane), so the layer values are not low.

Fix
---

``set_rc`` in ``flow/lib/flow.tcl`` scales the placement estimate's signal and clock wire capacitance
at each corner by the factors that the extraction uses, which now live in one table
(``capacitance_scale``). With it the repair database reads +0.191 ns in the top and +0.177 ns in the
lane, against +0.144 and +0.168 ns at sign-off. The layer values are left nominal, since scaling them
as well moved the global route's estimate from +0.006 to -0.375 ns in the top and from -0.400 to
-0.646 ns in the lane, further from the extraction.

What remains
------------

The corrected repair estimate still reads the top 0.047 ns higher than the sign-off, and the lane
0.009 ns higher. On one netlist (the route database) the corrected estimate reads the top 0.113 ns and
the lane 0.007 ns higher than the extraction. On the top's worst path 0.201 ns remains. Of this, 0.141 ns
is cell and wire delay from the estimated wires, which are shorter than the routed ones (0.489 against
0.504 pF of load), and 0.066 ns is clock skew: the estimated tree puts launch and capture 0.186 ns apart,
the extracted one 0.252 ns. The extracted pessimism removal gives back 0.007 ns. On the lane's worst path
0.027 ns remains, but its second path keeps 0.152 ns (+0.342 against +0.190 ns), nearly all in cell
delay. None of these comes from a flow setting.

The global route's estimate reads the lane 0.57 ns and the top 0.14 ns lower than the extraction, and
the global route stage repairs setup against it with no margin. That was not changed.

Not run or not checked
----------------------

* No stage was built with the corrected estimate. Its effect on timing-driven placement, on the clock
  tree, which reads the clock wire values, and on the stages' own repairs is not known.
* The repair margins (0.45 and 0.3 ns at both levels) and the sizing recovery floors (0.47 ns in the
  top, 0.42 ns in the lane) were chosen against the uncorrected estimate. With the correction they
  would keep about 0.2 to 0.27 ns more slack on the extracted layout, at a cost in area and power, and
  they were not changed here.
* Every stage reads its SDC after the estimate, so the reference pin of the top's port budgets follows
  the estimate. On the release 1.2 routes, rebuilt from the ECO with the corrected estimate, the top's
  input ports took another reference pin, and the final stage's report read hold at 0.041 ns where the
  sign-off's timing read 0.062 ns. The ECO stage now reads its SDC after the extracted parasitics and
  read 0.061 ns there; the other stages were not changed.
* Only setup in func mode at the slow corner was compared. The fast corner's scale of 0.88 lowers the
  estimated hold delay before routing, and its effect on hold repair was not measured.
