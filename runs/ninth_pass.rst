Clean-checkout sign-off with the two-session route stage, runs F11 and F12
==========================================================================

Run F11 is ``make signoff THREADS=10 SIGNOFF_JOBS=5`` in a fresh clone of commit ac37d18 with an empty build
folder and an empty HOME, one invocation of make from synthesis to the timing-model check. Against F10 it has one
change, the route stage in two sessions (260bb15): the full global route, then the clock nets' own global route,
fill and the detailed route (flow/route.tcl), and the antenna rounds, extraction and reports in a fresh session
(flow/route_antennas.tcl). The signoff/pending list was empty and runs/signoff.csv held F10's figures.

Stages of F11
-------------

Wall times on 10 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - result
   * - synthesis
     - 94
     -
   * - placement
     - 291
     - the clock-tree database is F10's to the cell: all 52,986 cells at the same place, master and orientation
       (compared by hand with odb)
   * - clock tree
     - 64
     -
   * - global route
     - 1,092
     - overflow 1 gcell; WNS -0.890 ns before repair, 0.000 ns after; every cell where F10 had it
   * - routing
     - 3,356
     - "1161 clock nets routed again alone"; 14,881 router violations after the first iteration, 0 at the end;
       antennas: 123 nets, 185 diodes and 3 jumpers in round 1, 2 diodes in round 2, 0 violations after; WNS
       -2.034 ns (``u_magnitude.sq_sum[17]``), TNS -37.2 ns, hold -0.104 ns (``u_wrk1`` B_DIN[14], fast), flow
       mode, own extraction
   * - ECO
     - 4,665
     - three rounds, 1,768 cells added, resized or moved
   * - final
     - 92
     - setup +0.299 ns (``u_magnitude.sq_sum[13]``, slow), hold +0.013 ns (``u_sequencer.pin_data[10]``, fast),
       functional mode; 51.68% utilization

At the routing stage the largest slow-corner clock arrival was 2.764 ns (``u_reg_bridge.north_q[29]``; a session by
hand with the stage's slow extraction), as in the by-hand session GR4, and the table tree's net
``clknet_2_1_0_u_reg_bridge.gclk_tab`` was 1,265 um long in the final database (F10: 3,427 um). The ECO rounds::

    eco: round 0, setup -2.034 ns, hold -0.104 ns, 31 pins over their limits
    eco: round 1, 642 cells added, 960 resized, 0 moved, 0 removed, 3686 nets routed again
    eco: round 1, setup 0.031 ns, hold -0.093 ns, 3 pins over their limits
    eco: round 2, 53 cells added, 113 resized, 0 moved, 0 removed, 393 nets routed again
    eco: round 2, setup 0.300 ns, hold 0.032 ns, 0 pins over their limits
    eco: round 3, 11 cells added, 15 resized, 0 moved, 0 removed, 55 nets routed again
    eco: round 3, setup 0.299 ns, hold 0.051 ns, 0 pins over their limits

Own checks and sign-off of F11
------------------------------

The own checks of the base all passed: four-state, scan shift (9,376 bits through 8 chains), utilization 51.68%,
nothing on TopMetal2, idle power 14.2% (5.038 of 35.425 mW), and the core insertion delay::

    clk_core slow: late arrival min 1.186 mean 2.390 max 2.902 ns at u_reg_bridge.west_q[0]$_DFFE_PP_/CLK
    PASS insertion_delay clk_core slow max 2.9023 ns (4380 sinks), fast max 1.1896 ns (4380 sinks) within 3.0 ns

F10 failed this check at 3.335 ns; F11 meets it with 0.098 ns to spare. The ECO revision's own checks passed too
(insertion 2.903 ns, utilization 51.79%, idle 14.2%), with 299 cells added by the ECO and the clock tree unchanged.

``signoff run signoff/coho_acq.toml -j 5`` ended::

    FAIL  clocks       20 of 22 items passed, 1068 s
            fail slew/func/typ_1p20V_25C: 155.45 ps (at most 150), u_reg_bridge.tab_select[1]$_DFF_PN0_/CLK; 1 of 4693 pins over
            fail slew/shift/typ_1p20V_25C: 155.45 ps (at most 150), u_reg_bridge.tab_select[1]$_DFF_PN0_/CLK; 1 of 4693 pins over
    PASS  drc          3 of 3 items passed, 3827 s
    FAIL  record       22 of 23 items passed, 0 s
            fail setup_slack_ns: 0.29885, recorded as 0.084581 (within 0.169)
    SIGNOFF FAIL coho_acq (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, rebuilt, levels, faults

and the ECO revision's the same: clocks (155.45 ps at the same pin) and record (setup 0.29959 against 0.084324)
failed, 29 passed, frozen 9 of 9. Setup +0.299 ns slow, hold +0.052 ns fast; the shift mode +2.427 ns and
+0.054 ns; port skew on ``clk_core`` 0.217 ns (limit 0.5 ns; F10 0.229 ns); IR drop 0.464 mV; DRC, LVS, antennas, electrical,
equivalence, gate-level simulation, crossings, bench, coverage (99.80%, 99.47%) and mutants (28 of 30, 18 of 20)
passed. ``make signoff`` ended with ``base sign-off 1, ECO revision 2`` and the timing models passing.

Two findings:

- The record check failed only because setup moved by more than 2% of the period, from F10's +0.085 ns to
  +0.299 ns. That is the route change's effect, so runs/signoff.csv was recorded again from F11's build, for both
  revisions, with ``signoff run signoff/NAME.toml --record --only
  bench,placement,routing,power,slack,exceptions,constrained,size,goals -j 3`` on a copy of F11's build folder.
- One clock net traded places with the one that the clock-only route mended. The leaf net
  ``clknet_5_5__leaf_u_reg_bridge.gclk_tab`` drives two table-select registers north of ``u_wrk2`` and a split
  buffer south of it. F10 routed it in 448 um through the narrow gap at the macro's west end; after the clock nets'
  own global route it ran west along the north face of the middle-south row to x 17.8 um, down the die's west edge
  and back east, 1,473 um (Metal5 1,036 um). ``u_reg_bridge.tab_select[1]`` taps the start of that run, and its
  clock-pin slew at the typical corner rose to 155.45 ps (a scan by hand in the sign-off's manner read the same
  figure). The split buffer's loads, ``u_reg_bridge.west_q``, carry the largest insertion delay (2.902 ns). The
  reading: in the clock-only route the signal nets' guides stay in place, so a gap that signals fill in the full
  route is closed to the clock nets that the full route had put through it.

The clock-pin slew repair stage
-------------------------------

The answer is a scripted ECO on the routed database, the stage clock_eco between the ECO and the final stage:

- flow/clock_slew.tcl, in a session with the typical libraries, extracts nothing itself: the stage extracts the ECO's
  database first (flow/extract.tcl), and the script lists every clock pin of a register, latch, clock gate or SRAM
  whose slew is above a target of 140 ps, with the cell that drives its net.
- flow/clock_eco.tcl gives each listed driver the next size of its buffer (sg13g2_buf_8 to sg13g2_buf_16), lets the
  legaliser move only those cells (it fails if any other cell moves), takes the wires off their nets, and routes them
  again with the incremental global route and the detailed router, then antennas, fill and the database.
- The stage extracts the result again and runs flow/clock_slew.tcl at 150 ps; its log lists any pin still over.

Run by hand on F11's ECO database (session CE1, 4 threads): one driver listed and resized,
``clknet_5_5__leaf_u_reg_bridge.gclk_tab`` rerouted by the incremental router from 1,473 um to 480 um through the
gap at ``u_wrk2``'s west end, 0 router violations and no antenna round, and the worst clock-pin slew 99.3 ps at
``u_reg_bridge.u_tab_gate.u_icg/CLK`` (4,724 clock pins scanned). Commit 23430b6 adds the stage.

Run F12
-------

F12 continues F11 in its own clone: commit 23430b6 pulled, then ``make final THREADS=10``, which ran the new stage,
the final stage and GDS from F11's ECO database (nothing before it ran again, the stamps being unchanged), then the
commit with the new runs/signoff.csv pulled, and ``make signoff THREADS=10 SIGNOFF_JOBS=5``. So F12's layout is
F11's up to the ECO stage, and no single make invocation has yet run F12's flow from synthesis.

Stages of F12 on 10 threads: clock_eco 812 s, final 106 s, GDS 19 s. The stage's log::

    clock_slew: 4724 clock pins, worst 155.5 ps at u_reg_bridge.tab_select[1]$_DFF_PN0_/CLK, 1 above 140 ps
    clock_eco: clkbuf_5_5__f_u_reg_bridge.gclk_tab to sg13g2_buf_16
    clock_eco: 1 cells resized, 2 nets routed again
    clock_eco: 0 rounds of antenna repair
    clock_slew: 4724 clock pins, worst 99.3 ps at u_reg_bridge.u_tab_gate.u_icg/CLK, 0 above 150 ps

as in CE1. The final stage read setup +0.300 ns (``u_magnitude.sq_sum[13]``, slow) and hold +0.014 ns
(``u_sequencer.pin_data[10]``, fast) in the functional mode on its own extraction.

The own checks of the base all passed: four-state, scan shift (9,376 bits through 8 chains), utilization 51.68%,
nothing on TopMetal2, idle power 14.2% (5.039 of 35.426 mW), and the core insertion delay at 2.782 ns slow
(``u_reg_bridge.north_q[29]``) and 1.101 ns fast. The split buffer's branch, which carried F11's largest arrival
(2.902 ns), no longer carries the largest one.

``signoff run signoff/coho_acq.toml -j 5`` (started by ``make signoff``) ended::

    PASS  clocks       22 of 22 items passed, 1317 s
    PASS  drc          3 of 3 items passed, 5448 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS coho_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.300 ns slow, +2.468 ns typical, +3.216 ns fast; hold +0.071, +0.089 and +0.045 ns (fast); the shift mode
+2.427 ns and +0.045 ns. Clock-pin slew 77.8 ps at most at the typical corner (the sign-off's figure over its 4,693
pins), port skew 0.217 ns on ``clk_core`` (limit 0.5 ns), IR drop 0.464 mV (0.04%), 0 DRC violations, coverage
99.80% of lines and 99.47% of branches, mutants 28 of 30 and 18 of 20; every figure of the record check within its
tolerance of F11's, and the excepted endpoints 3,411 as recorded.

ECO revision of F12
~~~~~~~~~~~~~~~~~~~

``make eco-revision`` on F12's final database: 299 cells added, nothing resized or moved, clock tree and macros
unchanged (scripts/count_eco_cells.sh). Port slack at the 4.235 ns budgets (eco/report.tcl), slow corner: command
inputs +2.343 ns, ``res_ready`` +2.148 ns, result outputs +1.572 ns; fast-corner hold +0.052 ns on the command
inputs. Own checks: four-state, scan shift, insertion delay 2.781 ns slow, utilization 51.79%, nothing on TopMetal2
and idle power 14.2% (5.040 of 35.427 mW) passed.

``signoff run signoff/coho_acq_eco.toml -j 5`` ended::

    PASS  frozen       9 of 9 items passed, 555 s
    PASS  clocks       22 of 22 items passed, 892 s
    PASS  drc          3 of 3 items passed, 5460 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS coho_acq_eco: 31 passed; not applicable: rebuilt, levels, faults

Setup +0.299 ns and hold +0.046 ns; clock-pin slew 77.8 ps; port skew on ``clk_core`` 0.216 ns; IR drop 0.464 mV.
``make check-timing-model``: 331 arcs, 0 failed, 8 without a path, largest difference 2.6 ps against 30 ps.
``make signoff`` ended with ``signoff steps: power sources 0, base views 0, base own checks 0, base sign-off 0, ECO
revision 0, timing models 0`` and exit status 0.

What F12 does not show: its stages up to the ECO ran in F11's invocation of make, and the rest in two later ones
in the same clone. The flow is content-stamped, so a clean ``make signoff`` of commit 84f5f2c or later should repeat
F11's stages and F12's to the bit at 10 threads (F11 repeated F10's placement and global route cell for cell), but
that run has not been made.

Correction: port skew
~~~~~~~~~~~~~~~~~~~~~

This record first gave F11's and F12's port skew as 0.371 ns on ``clk_core``. That figure is the report's
``port_skew_ns``, the largest of all the clocks' port-skew items, and it belongs to ``clk_fe`` in the shift mode
(``u_rst_fe.stage1_q`` at 1.858 ns against a mean of 1.487 ns, limit 1.2 ns). Read item by item from
build/signoff/coho_acq/report.json, ``clk_core``'s port skew at the slow corner is 0.217 ns in F11 and F12
(``u_sequencer.pin_data[0]``, limit 0.5 ns), against F10's 0.229 ns; the ECO revision of F12 reads 0.216 ns. In F10
the largest item was ``clk_fe`` in the functional mode, 0.527 ns against its limit of 1.466 ns.
