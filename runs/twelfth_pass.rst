Speed grade coho_acq_125: the magnitude clock gate at its tree's root, trials CG1 to CG3, runs G5R and G6
=========================================================================================================

Run G5 (runs/eleventh_pass.rst) met 8.0 ns and passed its sign-off run, but the project's own insertion-delay
check failed at 3.257 ns at the slow corner (limit 3.0 ns). This record gives the cause, the change to the speed
grade's stage reads (flow/grade125_reads.tcl) that fixes it, the trials of that change on G5's databases, the
sign-off of G5's build carried on with it (G5R), and the clean-checkout run G6.

The cause
---------

The magnitude unit's gated clock ``gclk_mag`` comes from ``u_cg_mag``'s clock gate (``u_cg_mag.u_icg``,
``sg13g2_slgcp_1``) and clocks the unit's 324 registers, in the region south of ``u_wrk3``, and 537 registers of
the peak tracker, from y 242 to 794 um on both sides of the macro. The global placer places the gate before the
clock tree exists, pulled towards the cells of its enable and clock nets, and put it at the region's top edge (x
1,757.8 um, y 427.1 um). The tree's builder then put the tree's root ``clkbuf_0_gclk_mag`` at the centre of the
gate's sinks, above the macro (y 601.0 um): 175 um from the gate, 660 um of routed wire round the macro, which the
gate's output drove in 0.55 ns. Every other clock gate of G5 stands within 9 um of its root (the 17 gates of
G5's clock-slew database, read in a scratch session). In F13 the gate stood beside its root, both at y 601 um.

Two scratch sessions on G5's final database (runs/eleventh_pass.rst) moved the root towards the gate (3.083 ns,
still over) and the gate beside the root (2.897 ns slow, 1.212 ns fast). Timing of the second, read here with
scripts/slack_by_unit.tcl and a report of the gate's enable check: setup +0.011 ns (unchanged), the gate's enable
check +5.201 ns setup and +0.688 ns hold, no slew or load violation, and hold +0.021 ns at the fast corner in both
modes (G5: +0.051 ns), at ``u_sequencer.command[7]``'s scan input from ``u_peak_track.next_addr[8]``. The
registers on ``gclk_mag`` see their clock about 0.35 ns earlier, and the scan paths from the peak tracker to the
sequencer, whose registers are on the ungated clock, lose as much hold margin.

The change
----------

The stage reads, which runs on the clock-slew repair's database of the speed grade only, now also:

- takes each clock gate farther than 50 um from the one buffer that its output drives to a site beside that
  buffer (left of it in its row; the legaliser then moves it, with every other cell locked), so only
  ``u_cg_mag.u_icg`` moves, and its four nets are routed again with the stage's other nets;
- after its routing and antenna repair, writes the database, extracts it (flow/extract.tcl, scaled to the two
  corners) and reads its timing in a session of its own with scripts/slack_by_unit.tcl, whose summary goes to
  ``reports/reads_routed_slack.md``;
- if the worst hold slack of the two corners is below the flow's hold margin (50 ps), runs one round of hold repair
  as the ECO does (flow/eco.tcl): ``repair_timing -hold`` with the flow's setup margin, timing the nets that it
  leaves alone on their extracted wires, its new cells legalised with every other cell locked and their nets
  routed again, then antenna repair, and timing again into ``reports/reads_repaired_slack.md``. The stage fails if
  hold repair resizes, moves or removes a cell.

The timing is read in a session of its own because the stage's own session keeps, for the nets that it changed,
the estimates from placement of the global router's incremental session: trial CG2 read -0.307 ns of setup there,
where the extracted wires give +0.011 ns (CG3).

Trials on G5's databases
------------------------

Each trial ran the stage on a copy of G5's clock-slew database (``clock_eco.odb`` and ``reports/eco_drc.rpt`` of
G5's build, commit fa618ec) in a scratch folder at 6 threads, beside the clean run G6; the timing below is
scripts/slack_by_unit.tcl on the stage's database and an extraction of it, and the insertion delay is
scripts/insertion_delay.sh on the same database.

.. list-table::
   :header-rows: 1

   * - trial
     - stage as tried
     - result
   * - CG1
     - the clock gate moved, no hold round
     - the gate 174.8 um from its root before, 48.2 um after legalisation; with the stage's other cells 36 cells
       moved or added, 7 buffers removed, 58 nets routed again, one antenna round, 0 router violations. Setup
       +0.011 ns, hold +0.003 ns at the fast corner (``u_sequencer.command[0]``'s scan input from
       ``u_peak_track.rate_1[2]``; 81 endpoints of ``u_sequencer`` below 0.1 ns, G5: 42) and +0.058 ns at the
       slow one; insertion delay 2.868 ns slow, 1.192 ns fast (passed)
   * - CG2
     - the hold round, timed in the stage's own session
     - read setup -0.307 ns and hold +0.003 ns after routing, and 9 hold buffers; the script file was edited while
       the trial ran, and it stopped with a Tcl error (invalid command name "destroy") at a line that the edit had
       moved. Its result is not used
   * - CG3
     - the committed stage (6fdd37c), timed on an extraction
     - as CG1 to its routing (setup +0.011 ns, hold +0.003 ns); hold repair found 9 endpoints under the margin,
       inserted 9 hold buffers and routed 18 nets again with no antenna or router violation. After it: setup
       +0.011 ns (``u_magnitude.srf_wdata[59]``), hold +0.051 ns at the fast corner and +0.058 ns at the slow
       one, 223 endpoints below 0.1 ns (G5: 194); insertion delay 2.868 ns slow and 1.192 ns fast at
       ``u_peak_track.energy_0[7]`` (passed). The stage took 2,648 s

Run G5R: G5's build carried on with the new stage reads
-------------------------------------------------------

G5's clone was brought to commit 6fdd37c. CG3's database was taken into G5's build folder as the stage reads'
result, with the stage's stamp written from its inputs (G5's clock-slew database and the files of 6fdd37c), so G5R
is not one clean invocation: its stages to the clock-slew repair are G5's (runs/eleventh_pass.rst), and its stage
reads ran in a scratch folder at 6 threads. ``make signoff-125 THREADS=6 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release``
then rebuilt the final stage (100 s), the GDS and the views, and ran the own checks beside the sign-off.

The sign-off ended::

    PASS  lock, design, size, structure, bench (17 of 17), equiv, crossings, antenna, parasitics,
          electrical (19 of 19), placement, slack (39 of 39), corners, coverage, constrained, clocks, exceptions,
          sdc, grid, gatesim, power, routing, macros, ir, lvs (14 of 14), rtl, drc (3 of 3, 2,170 s), mutants,
          goals, record (23 of 23)
    SIGNOFF PASS coho_acq_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

(one line a check in the log; shortened here). With ``--release`` the record check compares the figures with
runs/signoff.csv (G5's) and passed, so the file was not written again. Its figures: setup +0.011 ns at the slow
corner, hold +0.050 ns at the fast corner and +0.058 ns at the slow one; shift mode setup +0.769 ns and hold
+0.050 ns; clock-pin slew 83.2 ps at most; ``port_skew_ns`` 0.359 ns; IR drop 0.57 mV (0.048%); 0 DRC and 0 router
violations; 39,782 logic cells, 796,159 um2 of cells, 52.00% utilization; 3,336,127 um of wire; power 50.08 mW.

The own checks passed: four-state (5,498 clock edges to 16,327 ns), scan shift (9,376 bits through 8 chains),
insertion delay (``clk_core`` 2.868 ns slow and 1.192 ns fast at most, limit 3.0 ns), utilization (52.00%,
outline 2,244.00 x 1,602.72 um), TopMetal2, idle power (14.2% of full load: 5.453 of 38.516 mW). The timing-model
check passed on the slow model (331 arcs, largest difference -2.3 ps) and the fast one (216 arcs within 10 ps,
largest -2.2 ps). The make ended with every step at status 0.

Run G6: the clean-checkout run
------------------------------

G6 is a fresh clone with an empty build folder and an empty HOME, run in two invocations at 8 threads:

1. at commit b48a795, ``make REVISION=125 BUILD=build/flow125 build/flow125/clock_eco.odb THREADS=8``, from
   synthesis to the clock-slew repair (placement 361 s, tree 108 s, global routing 914 s, detailed routing 4,511 s,
   ECO 8,922 s, clock-slew repair 174 s);
2. in the same clone brought to commit 423d447, ``make signoff-125 THREADS=8 SIGNOFF_JOBS=12
   SIGNOFF_ARGS=--release``.

Between the two commits only flow/grade125_reads.tcl, a comment of the Makefile, and files under doc/ and runs/
and the README changed, so the second invocation found every stamp to the clock-slew repair equal to its inputs
and started at the stage reads; the run therefore stands for the flow of 423d447. Its placement, tree and global
routing logged G5's figures, detailed routing read G5's -0.424 ns / -2.206 ns, and the ECO logged G5's three rounds
line for line (572, 84 and 51 cells added; -0.257 ns after the third).

The stage reads (2,410 s) did as in CG3: the clock gate 174.8 um from its root, 48.2 um after legalisation; 36
cells moved or added, 7 buffers removed, 58 nets routed again, no router violation; routed setup +0.011 ns and hold
+0.003 ns; 9 hold buffers; then setup +0.011 ns, hold +0.050 ns at the fast corner and +0.058 ns at the slow one
(``reports/reads_repaired_slack.md``).

The sign-off ended (about 69 minutes for the second invocation, DRC 1,688 s)::

    PASS  lock, design, size, structure, placement, grid, antenna, bench (17 of 17), crossings, equiv,
          parasitics, electrical (19 of 19), slack (39 of 39), corners, coverage, constrained, clocks, exceptions,
          sdc, gatesim, macros, power, mutants, routing, rtl, ir, lvs (14 of 14), drc (3 of 3), goals,
          record (23 of 23)
    SIGNOFF PASS coho_acq_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``--release``, so the release bars held and the figures lie within 2% of runs/signoff.csv (written by G5's
sign-off run, not written again). Its figures: setup +0.011 ns at the slow corner, hold +0.049 ns at the fast
corner and +0.058 ns at the slow one; shift mode setup +0.769 ns and hold +0.049 ns; clock-pin slew 83.2 ps at
most; ``port_skew_ns`` 0.359 ns; IR drop 0.57 mV (0.048%); 0 DRC and 0 router violations; 39,782 logic cells,
796,159 um2 of cells, 52.00% utilization; 3,336,116 um of wire; power 50.08 mW.

The own checks passed: four-state (5,498 clock edges to 16,327 ns), scan shift (9,376 bits through 8 chains),
insertion delay (``clk_core`` 2.868 ns slow and 1.192 ns fast at most), utilization (52.00%, outline 2,244.00 x
1,602.72 um), TopMetal2, idle power (14.2%: 5.453 of 38.517 mW). The timing-model check passed on the slow model
(331 arcs, largest difference -2.3 ps) and the fast one (216 arcs within 10 ps, largest -2.2 ps). Every step
reported status 0 and make ended with status 0, and ``release`` is true in its report.json. runs/layout_125.png is
G6's final database. Release 1.2 is commit 03fb209, which records G6 of the design and flow of 423d447.

Weaknesses left
---------------

- The clock gate moves after routing, onto a tree built for its old place: the tree's builder never balanced
  ``gclk_mag`` against the rest of ``clk_core``, and its registers now run about 0.35 ns early. Placing the gate at
  its sinks' centre before the tree is built would let the builder balance it; that reruns the speed grade from
  placement and was not tried.
- The hold margin of the scan paths from the peak tracker to the sequencer is held by 9 hold buffers at the flow's
  50 ps margin; the sign-off's fast-corner hold is +0.049 ns.
- The nine read registers 51 to 108 um from their pins (runs/eleventh_pass.rst) stand as in G5.
