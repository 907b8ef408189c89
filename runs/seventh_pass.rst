Clean-checkout sign-off of both revisions, run F9
=================================================

Run F9 is ``make signoff THREADS=10 SIGNOFF_JOBS=5`` in a fresh clone of commit 0715841 with an empty build folder
and an empty HOME. Once the base has reached GDS, ``make signoff`` now runs two branches side by side: the base's
hand-off views, own checks and sign-off, and the ECO revision's build, views, own checks and sign-off
(commit 0715841). Runs E7 and E7A, below, ran the ECO stage of the same flow on run F8A's routed database in
folders of their own, ahead of F9, as a preview.

ECO stage ahead of F9 (runs E7 and E7A)
---------------------------------------

F8A's routing is F9's: F9's global route and routing ended with the same figures (WNS -2.150 ns before repair at
global route, -0.218 ns after, -2.095 ns and hold -0.109 ns at routing), since both start from the same power
grid with the same flow on 10 threads. E7 ran flow/eco.tcl of commit 0715841 on F8A's route.odb on 4 threads.

Its first round repaired 1,509 slews over the flow's 0.5 ns and the capacitance and fanout misses (997 cells
resized, 491 buffers in 909 nets), one setup endpoint and 131 hold endpoints, and routed 3,734 nets again. On a
fresh extraction the squaring pipeline of the magnitude unit went from -2.095 ns to -0.189 ns
(``u_magnitude.sq_carry[11]``), hold from -0.109 to +0.038 ns, and two pins were over a library limit (fanout 10
and 9 on two fanout buffers)::

    eco: round 0, setup -2.095 ns, hold -0.109 ns, 32 pins over their limits
    eco: round 1, 622 cells added, 996 resized, 0 moved, 0 removed, 3734 nets routed again
    eco: round 1, 2 rounds of antenna repair
    eco: round 1, setup -0.189 ns, hold 0.038 ns, 2 pins over their limits

The round's detailed route took 26 minutes on 4 threads, and each of its two antenna rounds another 14, for one
to three nets each.

Its second round stopped the detailed router at pin access, before its first iteration::

    [INFO RSZ-0059] Removed 1 buffers.
    eco: round 2, 52 cells added, 108 resized, 0 moved, 1 removed, 378 nets routed again
    Signal 11 received
     3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool) in /usr/local/bin/openroad.bin
     8# drt::FlexPA::genInstRowPattern(std::vector<drt::frInst*, ...>&) in /usr/local/bin/openroad.bin

Setup repair had removed one buffer. Removing a buffer joins its input and output nets, and the wire of the net
that survives still runs to the removed cell's pins; the stage destroyed only the wires of nets on cells that
still exist. The first round had removed nothing. Commit 5165150 turns buffer removal off in the ECO's setup
repair (``-skip_buffer_removal``) and also destroys the wires of every net that a removed cell touched. E7A
repeated the second round with that change, from E7's first-round database and extraction, on 5 threads: repair
added 52 cells, resized 109 and removed none, and the detailed router passed pin access and routed.
The second round then read, on a fresh extraction::

    eco: round 1, 52 cells added, 109 resized, 0 moved, 0 removed, 379 nets routed again
    eco: round 1, 1 rounds of antenna repair
    eco: round 1, setup -0.315 ns, hold 0.045 ns, 0 pins over their limits

The stage times its rounds in the flow mode, in which ``scan_en`` and ``test_mode`` are free. Its worst path there is
``scan_en`` into the scan enables of the register port's address register (``u_reg_if.xaddr[1]``, -0.315 ns): the
port is timed against the core clock, with the 40% input delay, and the register lies in the ``clk_reg`` domain,
so the crossing bound of 8.0 ns applies to it. Neither sign-off mode has that path: the functional mode holds
``scan_en`` at 0, and the shift mode has no crossing bounds. Timed in the sign-off's two modes on the same
database and extraction, at both corners (an OpenSTA session a mode, run by hand):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, ``clk_core`` (ns)
     - hold, worst group (ns)
   * - func, slow
     - +0.07 (``u_capture.state_q[0]``; ``u_magnitude.sq_carry[11]`` +0.09)
     - +0.08
   * - func, fast
     - +3.83
     - +0.04
   * - shift, slow
     - +17.71 (path delay +1.56)
     - +0.08
   * - shift, fast
     - +18.90
     - +0.05

So the magnitude unit's pipeline, at -2.095 ns after routing, met setup after two rounds on the routed parasitics,
but the stage, judging on the flow mode, goes on to a third round for a path that no sign-off mode times.

On the same database scripts/insertion_delay.sh read 2.944 ns at the slow corner and 1.193 ns at the fast one, each
on its corner's capacitance. A scan of every register clock pin at the typical corner (standard cells and SRAMs
typical, nominal extraction; a session run by hand, not the sign-off's check) found one pin over 150 ps:
``u_wipe.meta2_q[3]`` at 158 ps. The register hangs on ``clknet_5_3__leaf_gclk_fit``, a level-5 net of the fit
gate's tree whose driver also feeds three leaf buffers from y 378 to 1,289 um; the register lies 79 um from the
driver, so the far-load rule left it on that net, whose long wire slows the edge at every pin.

Stages of F9
------------

F9 ran every stage from synthesis to routing at commit 0715841. Its ECO stage was stopped in its first round once
E7 had shown the crash of the second round, the fix was committed (5165150) and pulled into the clone, and ``make
signoff`` was started again in it. The content stamps left every stage up to routing as it was, since none of their
inputs had changed, and ran the ECO stage and everything after it with the flow of 5165150. Wall times on 10 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - result
   * - synthesis
     - 90
     -
   * - floorplan, scan, power grid
     - 5, 2, 4
     -
   * - placement
     - 274
     -
   * - clock tree
     - 82
     - 71 split buffers, insertion 2.79 ns on the placement estimate
   * - global route
     - 1,543
     - overflow 2 gcells; WNS -2.150 ns before repair, -0.218 ns after, hold -0.104 ns
   * - routing
     - 3,616
     - no router violation; WNS -2.095 ns, hold -0.109 ns (own extraction, slow capacitance)
   * - ECO
     - 5,379
     - three rounds, 1,784 cells added, resized or moved
   * - final, GDS
     - 69, 12
     - setup +0.071 ns, hold +0.051 ns (functional mode), 51.76% utilization
   * - ECO revision: ECO, final, port report, GDS
     - 1,173, 88, 59, 19
     -

The ECO rounds of F9, in the flow mode on each round's fresh extraction::

    eco: round 0, setup -2.095 ns, hold -0.109 ns, 32 pins over their limits
    eco: round 1, 622 cells added, 996 resized, 0 moved, 0 removed, 3734 nets routed again
    eco: round 1, setup -0.189 ns, hold 0.038 ns, 2 pins over their limits
    eco: round 2, 52 cells added, 109 resized, 0 moved, 0 removed, 379 nets routed again
    eco: round 2, setup -0.340 ns, hold 0.048 ns, 0 pins over their limits
    eco: round 3, 10 cells added, 25 resized, 0 moved, 0 removed, 85 nets routed again
    eco: round 3, setup -0.163 ns, hold 0.051 ns, 0 pins over their limits
    eco: 3 rounds, 1784 cells added, resized, moved or removed in all

The first round equals E7's; the second differs from E7A's by 25 ps (E7A ran on 5 threads, F9 on 10). The flow
mode's -0.163 ns after round 3 is again ``scan_en`` into ``u_reg_if.xaddr[1]``; in the functional mode the final
stage read setup +0.071 ns (``u_magnitude.sq_carry[11]``, then ``u_capture.state_q[0]`` at +0.08 ns) and hold
+0.051 ns (``u_wrk3`` B_DIN[0]).

Violation classes, before and after
-----------------------------------

Each row gives the class's figure in the runs that first showed it and in F9, the first clean-checkout run with
every class's fix in the flow. Slack and hold are at the slow corner for setup and at the worst corner for hold,
from the sign-off where it ran and from the flow's own extraction otherwise.

.. list-table::
   :header-rows: 1

   * - class
     - before
     - F6 (not a clean checkout)
     - F9
   * - 1. setup in the magnitude unit
     - F3, F4: -0.256 ns at ``u_magnitude.sq_sum[10]``; F5: -1.089 ns at routing, -1.982 ns after its ECO
     - met; worst path elsewhere (own extraction +0.148 ns, nominal capacitance)
     - -2.095 ns at routing; +0.071 ns after three ECO rounds (own extraction, slow capacitance); sign-off
       +0.071 ns
   * - 2. ECO on the wrong parasitics
     - F5: the ECO on placement estimates took -1.089 to -1.982 ns
     - E5/E6 on routed parasitics: -0.607 to +0.148 ns
     - -2.095 to +0.071 ns in three rounds on routed parasitics; one crash of the router after a buffer removal
       (E7), mended by turning removal off
   * - 3. extraction
     - the flow scaled R and C by 1.12 and 0.88; the sign-off scales C alone
     - corners timed at nominal C (X1's mistake): the sign-off read -0.008 ns where the flow read +0.148 ns
     - C alone scaled, as the sign-off does: flow +0.071 ns, sign-off +0.071 ns
   * - 4. hold
     - F4: -0.077 ns at ``u_srf`` A_DIN[40] (slow), -0.039 ns at capture flops' scan inputs (fast); F5: -0.209 ns
       at ``scan_out[1]``
     - +0.023 ns (fast)
     - own extraction +0.051 ns (``u_wrk3`` B_DIN[0], fast); sign-off +0.051 ns (fast corner)
   * - 5. electrical
     - F4: ``u_wrk2`` B_DIN[30] at 0.604 ns against 0.595 ns, SRAM read outputs up to 95.7 fF; F5: 0.65 ns
       SRAM input slews, magnitude cells at 3.53 ns
     - met (19 of 20 items; failed on its stale pending row)
     - met, 19 of 19 items
   * - 6. clock tree and idle power
     - F5: insertion 2.767 ns on the placement estimate; idle ratio F4 0.1498, F5 0.1395
     - insertion 2.981 ns slow; idle 0.1392; port skew 0.633 ns and clock-pin slew 267 ps (9 pins) missed
     - insertion 2.954 ns slow, 1.193 ns fast; idle 0.1405; port skew met; clock-pin slew 159.25 ps at 1 of
       4,693 pins missed

Own checks and sign-off of the base
-----------------------------------

scripts/own_checks.sh on F9's final database, each corner on its own extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset simulation
     - pass, 5,273 clock edges up to 16,327 ns, no unknown control output
   * - scan shift
     - pass, 9,376 bits through 8 chains, 1,758 shifts
   * - core insertion delay
     - pass, 2.954 ns slow at ``u_capture.even_q[11]`` (register mean 2.460 ns), 1.193 ns fast
   * - utilization and outline
     - pass, 51.76%, 2,244.00 x 1,602.72 um, aspect 1.400
   * - nothing on TopMetal2
     - pass
   * - idle power
     - pass, 14.1% of full load (ratio 0.1405, 5.043 of 35.888 mW, typical corner)

``signoff run signoff/coho_acq.toml -j 5`` (started by ``make signoff``) ended::

    FAIL  slack        39 of 40 items passed, 631 s
            fail pending/*: nothing fails under the pending row coho_acq:slack: remove the row
    OPEN  clocks       20 of 22 items passed, 1320 s
            fail slew/func/typ_1p20V_25C: 159.25 ps (at most 150), u_wipe.meta2_q[3]$_DFF_P_/CLK; 1 of 4693 pins over
            fail slew/shift/typ_1p20V_25C: 159.25 ps (at most 150), u_wipe.meta2_q[3]$_DFF_P_/CLK; 1 of 4693 pins over
    PASS  drc          3 of 3 items passed, 4210 s
    FAIL  record       22 of 23 items passed, 0 s
            fail excepted_endpoints: 3405, recorded as 3413 (within 0.02)
    SIGNOFF FAIL coho_acq (not signed off): 27 passed; failed: slack, record; open: clocks; not applicable: frozen, rebuilt, levels, faults

Every timing item passed: setup +0.071 ns at the slow corner (``u_magnitude.valid_b`` to
``u_magnitude.sq_carry[11]``), +2.333 ns typical, +3.128 ns fast; hold +0.080, +0.079 and +0.051 ns; the shift mode
+1.528 ns setup and +0.051 ns hold; recovery +3.506 ns and removal +0.966 ns. The flow's final stage had read
+0.071 ns and +0.051 ns on its own extraction, the same figures. The slack check failed only on its pending row,
which listed F6's 8 ps miss. Port skew passed in every mode and corner (clk_core 0.197 ns against 0.5 ns at the slow
corner), so the chain-end rule answered F6's skew miss. Electrical passed all 19 items, DRC, LVS, antennas, IR drop
(0.52 mV, 0.04%), equivalence, gate-level simulation, crossings, the die-area goal, bench (17 of 17), coverage
(99.80% of lines, 99.47% of branches) and mutants (28 of 30 general, 18 of 20 control) passed. The record check
compared F9 with runs/signoff.csv, which held F6's figures: the 3,405 endpoints under exceptions (F6: 3,413) failed
it. ``make signoff`` does not record, so the figures were written afterwards by
``signoff run signoff/coho_acq.toml --record --only bench,placement,routing,power,slack,exceptions,constrained,size,goals``
on F9's build; they equal the figures of F9's report.

The clock miss is the far-load case of F6 in another form. ``u_wipe.meta2_q[3]`` hangs on
``clknet_5_3__leaf_gclk_fit``, a level-5 net below the fit gate whose driver, ``clkbuf_5_3__f_gclk_fit`` at
(828, 817) um, also feeds three leaf buffers at y 378, 953 and 1,289 um. The register lies 79 um from the driver, so
neither the 120 um reach for groups nor the 250 um single reach split it off, but the trunk's long wire slows the
edge at every pin of the net. The clock-tree stage now counts a register on a trunk, a net that also drives tree
buffers or gates and spans more than 300 um, as far wherever it lies, so that it gets a buffer of its own
(flow/cts.tcl, after the release). Run CT1 tried it from F9's placement: 77 split buffers in place of 71, the
register on a buffer of its own 8 um away, insertion 2.79 ns on the placement estimate as before; its global route
read WNS -1.053 ns before repair and 0.000 ns after, hold +0.046 ns, overflow 3 gcells.

ECO revision of F9
------------------

``make eco-revision`` ran eco/coho_acq_eco.tcl on a copy of F9's final database in 1,173 s on 10 threads, beside
the base's own checks and sign-off. The 66 result pins went to the north edge in the order of their registers
(doc/integration.rst, Result pins of the ECO revision), a port buffer under each new pin::

    eco: placement, 292 cells added, 0 resized, 0 moved, 0 removed
    eco: 358 nets routed again
    eco: antennas, 8 cells added, 0 resized, 0 moved, 0 removed
    PASS eco_cells: 300 of at most 1500 standard cells added, removed, resized or moved; clock tree and macros unchanged

Port slack at the revision's 4.235 ns budgets on the flow's extraction (eco/report.tcl), slow corner: command
inputs +2.455 ns setup and +0.179 ns hold, ``res_ready`` +2.697 and +0.582 ns, result outputs +1.506 and +1.397 ns;
fast corner hold +0.059 ns on the command inputs. Its own checks passed: four-state, scan shift, insertion delay
2.953 ns slow and 1.193 ns fast, utilization 51.87%, nothing on TopMetal2, idle power 14.1% (5.045 of 35.890 mW).

``signoff run signoff/coho_acq_eco.toml -j 5`` ended::

    FAIL  slack        39 of 40 items passed, 957 s
            fail pending/*: nothing fails under the pending row coho_acq_eco:slack: remove the row
    OPEN  clocks       20 of 22 items passed, 1110 s
            fail slew/func/typ_1p20V_25C: 159.25 ps (at most 150), u_wipe.meta2_q[3]$_DFF_P_/CLK; 1 of 4693 pins over
            fail slew/shift/typ_1p20V_25C: 159.25 ps (at most 150), u_wipe.meta2_q[3]$_DFF_P_/CLK; 1 of 4693 pins over
    PASS  frozen       9 of 9 items passed, 469 s
            note: pins: frozen.except allows 66 changes
    PASS  drc          3 of 3 items passed, 4356 s
    FAIL  record       22 of 23 items passed, 0 s
            fail excepted_endpoints: 3405, recorded as 3413 (within 0.02)
    SIGNOFF FAIL coho_acq_eco (not signed off): 28 passed; failed: slack, record; open: clocks; not applicable: rebuilt, levels, faults

Setup +0.071 ns and hold +0.050 ns at the base's endpoints; the slack check failed only on its pending row, which
listed F6's miss. Equivalence with the frozen RTL, the frozen table (9 of 9: clock tree, macros, grid and the other
pins, the 66 moved pins excepted), electrical, LVS, DRC, antennas, IR drop (0.52 mV, 0.04%), gate-level simulation and the bench passed. The clock miss is the base's, on the tree
that the ECO keeps. runs/signoff.csv holds the revision's figures from
``signoff run signoff/coho_acq_eco.toml --record --only ...`` on F9's ECO build, as for the base.

``make check-timing-model``, the last step of ``make signoff``, compared each slow model with its routed block: 331
arcs each, 8 of them without a path in either, largest difference 2.5 ps (``reg_rdata[29]`` in the base,
``reg_rdata[20]`` in the ECO revision, output arcs) against the tolerance of 30 ps. ``make signoff`` ended with
``signoff steps: power sources 0, base views 0, base own checks 0, base sign-off 1, ECO revision 2, timing models 0``
and exit status 2, since both sign-offs failed. ``make check-timing-model-case``, run afterwards in the same clone,
refused both bad copies of F9's base model (the ``cmd_valid`` setup arc 100 ps later, and no ``res_ready`` setup
arc).

Wall time of ``make signoff`` from the restart: ECO stage 90 min, final and GDS 1.5 min, then about 115 min for the
two branches side by side (base: views 2 min, own checks 19 min, sign-off 70 min; ECO revision: build 23 min, views
3 min, cell count and own checks 20 min, sign-off 73 min) and 1 min for the model check; about 3 h 25 min in all,
after 1 h 34 min for the stages up to routing.
