Clean-checkout sign-off with the clock-slew repair stage, run F13
=================================================================

Run F13 is ``make signoff THREADS=10 SIGNOFF_JOBS=5`` in a fresh clone of commit dcd4549 with an empty build
folder and an empty HOME, one invocation of make from synthesis to the timing-model check. Against F11 it has the
clock-slew repair stage (clock_eco, commit 23430b6) between the ECO and the final stage, and runs/signoff.csv held
F11's figures (84f5f2c). It is the first run of that flow from an empty build folder: F12 ran the same stage and
sign-off, but from F11's ECO database in F11's clone (runs/ninth_pass.rst). The signoff/pending list was empty.

Stages of F13
-------------

Wall times on 10 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - result
   * - synthesis
     - 93
     -
   * - placement
     - 327
     -
   * - clock tree
     - 90
     -
   * - global route
     - 1,073
     - overflow 1 gcell; the global-route database is F11's to the cell: all 56,374 instances at the same place,
       master and orientation (compared by odb)
   * - routing
     - 3,734
     - "1161 clock nets routed again alone", 2 rounds of antenna repair, 0 router violations; WNS -2.034 ns,
       TNS -37.2 ns, hold -0.104 ns (functional mode, own extraction), as F11
   * - ECO
     - 5,202
     - three rounds, as F11: 642, 53 and 11 cells added, 960, 113 and 15 resized; setup +0.299 ns, hold
       +0.051 ns after round 3
   * - clock_eco
     - 665
     - 1 driver resized, 2 nets routed again, no antenna round, as F12
   * - final
     - 102
     - setup +0.300 ns (slow), hold +0.014 ns (``u_sequencer.pin_data[10]``, fast), functional mode, own
       extraction

The stage clock_eco logged::

    clock_slew: 4724 clock pins, worst 155.5 ps at u_reg_bridge.tab_select[1]$_DFF_PN0_/CLK, 1 above 140 ps
    clock_eco: u_reg_bridge.tab_select[1]$_DFF_PN0_/CLK 155.5 ps, driven by clkbuf_5_5__f_u_reg_bridge.gclk_tab (sg13g2_buf_8)
    clock_eco: clkbuf_5_5__f_u_reg_bridge.gclk_tab to sg13g2_buf_16
    clock_eco: 1 cells resized, 2 nets routed again
    clock_eco: 0 rounds of antenna repair
    clock_slew: 4724 clock pins, worst 99.3 ps at u_reg_bridge.u_tab_gate.u_icg/CLK, 0 above 150 ps

F13's final databases are F12's to the instance: all 186,398 instances of the base and 186,688 of the ECO revision,
fill included, at the same place, master and orientation (compared by odb with F12's build), and the layout
picture drawn from F13's base is byte for byte F12's. The flow at 10 threads repeats itself.

Own checks and sign-off
-----------------------

The own checks of the base all passed: four-state (5,273 clock edges), scan shift (9,376 bits through 8 chains),
utilization 51.68%, nothing on TopMetal2, idle power 14.2% (5.039 of 35.426 mW), and the core insertion delay at
2.782 ns slow (``u_reg_bridge.north_q[29]``) and 1.101 ns fast.

``signoff run signoff/coho_acq.toml -j 5`` (started by ``make signoff``) ended::

    PASS  clocks       22 of 22 items passed, 1392 s
    PASS  mutants      2 of 2 items passed, 3827 s
    PASS  drc          3 of 3 items passed, 4859 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS coho_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared F13 with F11's figures (runs/signoff.csv of 84f5f2c). Setup +0.300 ns slow, +2.468 ns
typical, +3.216 ns fast; hold +0.071, +0.089 and +0.045 ns (fast); the shift mode +2.427 ns and +0.045 ns.
Clock-pin slew 77.8 ps at most at the typical corner over 4,693 pins; port skew on ``clk_core`` 0.217 ns at the
slow corner (limit 0.5 ns; the report's ``port_skew_ns``, 0.371 ns, is ``clk_fe`` in the shift mode against
1.2 ns); IR drop 0.464 mV (0.04%); 0 DRC violations; coverage 99.80% of lines and 99.47% of branches; mutants 28 of
30 and 18 of 20. Every figure of report.json listed here equals F12's.

ECO revision of F13
~~~~~~~~~~~~~~~~~~~

``make eco-revision`` on F13's final database: 299 cells added, nothing resized or moved, clock tree and macros
unchanged (scripts/count_eco_cells.sh). Every report of the revision (eco/report.tcl's port reports at both corners,
the final timing and electrical reports, the cell counts) is byte for byte F12's. Own checks: four-state, scan
shift, insertion delay 2.781 ns slow, utilization 51.79%, nothing on TopMetal2 and idle power 14.2% (5.040 of
35.427 mW) passed.

``signoff run signoff/coho_acq_eco.toml -j 5`` ended::

    PASS  frozen       9 of 9 items passed, 578 s
    PASS  clocks       22 of 22 items passed, 1244 s
    PASS  drc          3 of 3 items passed, 5469 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS coho_acq_eco: 31 passed; not applicable: rebuilt, levels, faults

Setup +0.299 ns and hold +0.046 ns; clock-pin slew 77.8 ps; port skew on ``clk_core`` 0.216 ns; IR drop 0.464 mV.

``make check-timing-model``: 331 arcs in each revision, 0 failed, 8 without a path (the four ignored command bits),
largest difference 2.6 ps against 30 ps. ``make signoff`` ended with::

    signoff steps: power sources 0, base views 0, base own checks 0, base sign-off 0, ECO revision 0, timing models 0 (0 is a pass)

and printed no make error. The whole run took 5 h 22 min (05:04 to 10:26), of which the stages to GDS 3 h 9 min.

Records
-------

runs/signoff.csv was recorded again from F13's build, for both revisions, with ``signoff run signoff/NAME.toml
--record --only bench,placement,routing,power,slack,exceptions,constrained,size,goals -j 3`` on a copy of the build
folder, after F13's own record check had passed against F11's figures. ``tests/cases/check_timing_model/run.sh`` on
F13's base model (``make check-timing-model-case`` on a copy of the build) refused both bad copies: the shifted
``cmd_valid`` setup and the missing ``res_ready`` setup.

Release run
-----------

``signoff run signoff/NAME.toml --release -j 3``, both revisions side by side, on the same copy of F13's build and
with runs/signoff.csv as recorded from F13, ended::

    SIGNOFF PASS coho_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coho_acq_eco: 31 passed; not applicable: rebuilt, levels, faults

with ``release`` true in each report.json and no check left out. Release 1.1 is commit 36ec3a9, which records
this run of the design and flow of commit dcd4549.

