The register bridge's access sequence at a core reset: runs F16 to F18, G9 to G11
=================================================================================

The RTL of commit ba30247 cleared the SRAM request registers only at a ``clk_core`` edge, but at the first edge
after a core reset's assertion the register bridge's table path still loaded from ``state``, ``select_q``,
``write_q`` and ``half_q``, which the reset cleared directly. A reset tree that clears ``half_q`` before that edge
and the others after it makes the table path load the old write with the low half's mask, so a rewrite of the high
half of product-code spectrum word 341 overwrites the low half too.

The change
----------

Commit 1c530e7 moves the four registers into a block of their own that the synchronous clear resets at an edge,
takes the reset off the request synchronizer (``state`` is held in ``IDLE`` by the clear, so the synchronizer can
follow ``xreq`` through a reset), and makes the clear itself a register: ``clear2_q`` takes ``clear1_q & ~stage1_q``
in place of the gate ``clear2_q & ~stage2_q``, so it still rises at the second edge after the assertion and falls at
the edge that releases the synchronized reset. The gate would have let a reset that begins within two edges of a
release raise the clear between edges.

scripts/reset_paths.py now also ends a path at the data, enable and synchronous-reset inputs of every register that
drives an SRAM input through gates alone. The engine units' request registers still load from state that the reset
clears directly. They can only do so while their command runs, and a mixed request then reads a table or writes a
memory that the ended command was rewriting, so the check lists them by unit and fails only where such a register
reaches a write input of ``u_csp``, ``u_chp`` or ``u_twd``.

.. list-table::
   :header-rows: 1

   * - check
     - RTL of commit df68f49
     - RTL of commit 1c530e7
   * - scripts/check_reset_paths.sh
     - fails: 236 paths, into the bridge's ``tab_select``, ``tab_write``, ``tab_half`` and the memory enables, and
       through ``stage2_q`` into the synchronous reset of every request register
     - passes, 0 paths; 875 request register inputs of the engine units listed for ``rst_core_n`` and 75 of the
       capture for ``rst_fe_n``
   * - reset bench run ``test=mixed_clear``
     - fails: CSP word 341 reads low 0x33333333, high 0x33333333
     - passes: low 0x11111111, high 0x33333333
   * - the rest of the reset bench, the locked bench (``signoff --only bench``, 17 of 17), scripts/four_state.sh
     - pass
     - pass

The bench run finds ``LOAD`` at a falling edge and forces ``half_q`` low 1 ns before the next rising edge, with
``rst_core_n`` asserted 1 ns after it. It applies the force only where a core reset at idle is first seen to clear
``half_q`` between edges, since on the new RTL ``half_q`` has no clear for an early branch of the tree to reach.
With the force applied unconditionally the new RTL fails the same way, which shows that the run can see the damage.

The run reads and forces a register inside the bridge. The sign-off's mutant build flattens the design and keeps
only cell instances, so the bench with this run did not build there (``mutants``: "Can't find definition of
'u_reg_bridge'"). The run is therefore compiled only with ``BRIDGE_PROBES``, which tests/unit/reset/run.sh defines,
and ``make test`` runs it on its own (``make test-mixed-clear``). It is not one of the extra bench's runs in the
sign-off, so it counts for neither coverage nor mutants.

The check's cases in tests/cases/check_reset_paths: ``cleared_by_reset``, ``mixed_request`` and
``table_write_by_unit`` must fail and do; ``cleared_at_edge`` and ``command_unit`` (a unit's register listed, not
counted) must pass and do.

Runs F16 and G9
---------------

Run F16 is ``make signoff-base THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a clean clone of commit 1c530e7
with an empty build folder and an empty HOME. Run G9 is ``make signoff-125 THREADS=6`` in a second clean clone of the
same commit, started beside it at a lower priority.

F16's route stage stopped twice on its own overflow guard. The full global route ended with 15 gcells over
(route.tcl allowed 10), and 13 of them were on three ``clk_fe`` clock nets. Their level-2 buffers stand under
``u_smp1`` (at y 367 to 374 um, the macro spans 384 to 575 um and starts at the core's west edge) and drive level-3
buffers above it (y 608 to 624 um), so their guides cross the macro's west end, where the global router has no
capacity. The shortest way round is the 60 um channel between ``u_smp1`` and ``u_wrk2``, about 700 um for a 330 um
span. The guard now counts only gcells that a signal net uses (2 in F16), commit e33b387. The clock nets' own
reroute, which follows the full route, kept the same 15 gcells, so the guard stopped the stage again. Since commit
4f84dfc that reroute's overflow is printed, and the stage stops instead on any violation that the detailed router
leaves. Both clones were brought to 4f84dfc and restarted; the stamps of every stage before routing matched.

F16's detailed route ended with no violation after two antenna rounds, in 3,863 s for the stage. Its routed setup
is -3.680 ns (TNS -41.6 ns), all of it in the magnitude unit's squared sums. Read on the routed database with the
slow SPEF, the worst path to ``u_magnitude.sq_sum[12]`` has two single gates on long nets, one of them across
``u_wrk3``::

     3    0.348    2.177    1.535    5.136 ^ _53452_/Y (sg13g2_inv_1)
     1    0.420    5.355    3.890   11.454 ^ _53521_/Y (sg13g2_xnor2_1)
                   5.392    0.384   11.838 ^ wire20788/A (sg13g2_buf_2)

``_53521_`` stands at (1,411, 601) um above the macro and ``wire20788`` at (1,412, 427) um below it, the case of
F14's ``_59310_`` (runs/thirteenth_pass.rst, The setup miss) on another net of the same stage. Both nets are over the
libraries' 2.5 ns slew limit here, so the ECO's electrical repair takes them; the driver stage follows for the rest.

Run G9's route stage took 6,513 s on 6 threads and ended with no router violation after two antenna rounds. Global
route: 4 gcells over, 2 of them with signal nets, and -0.015 ns after repair. Routed setup is -1.385 ns (TNS -8.30
ns) at ``u_magnitude.srf_wdata[26]``, against G7's -0.435 ns. G9 was stopped as its ECO began, since that stage took
16,974 s in G8 and could not end within this session, and its routed database is kept for the ECO.

F16's ECO stage started on the routed database on 8 threads. Round 0 read -3.680 ns, hold -0.123 ns and 65 pins
over their limits. Round 1 added 612 cells and resized 1,043 (475 of them buffers from the electrical repair,
which mends the 5.4 ns slew above), and routed 3,796 nets again. Its detailed route did not converge: 15,187
violations at the first iteration, about 1,000 (Metal4 shorts) from the 4th to the 25th, about 290 from the 35th on,
and at the 58th 288 shorts and 4 rechecks, all on Metal5, with each iteration then taking 7 to 10 minutes. The
router's last iteration (the 64th, after 1 h 56 min) left 285 violations, and the run was stopped there, in round 1,
to end the session. Every one is a Metal5 short between a signal net and ``VDD`` (125) or ``VSS`` (156 sources) over
a work bank: 101 over ``u_wrk2`` and 184 over ``u_wrk3``, at y 447 to 568 um, where the macro grid's Metal5 straps
cross the macros (build report eco_drc.rpt)::

    violation type: Short
        srcs: net:VSS net:u_reg_bridge.middle_q\[31\]
        bbox = (984.0400, 476.9700) - (984.2400, 478.1700) on Layer Metal5

The lower layers are blocked over the macros, so a rerouted net that crosses a work bank has only the tracks between
the straps. The ECO's incremental global route is run with congestion allowed and reports none, so nothing stopped
the round before detailed routing. F14's ECO round 1 added 502 cells and resized 985, and its router
converged. The ECO's timing after round 1, the driver stage, the final stage and the sign-off of either revision
were not run in this attempt.

The ECO's global route
----------------------

The incremental global route was read again on F16's routed database, in a session of its own that repeats round 1
up to the router (uncommitted, on 8 threads). Repair gives the same 612 added and 1,043 resized cells, and the
incremental router reroutes only the 1,977 nets that the resizer marked, against the guides of every other net. Its
final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          116694          7740            6.63%             0 /  1 / 444
    Metal3          281971         26025            9.23%             1 /  1 / 24
    Metal4          378512         10587            2.80%             0 /  1 / 320
    Metal5          517732         17915            3.46%             1 /  0 / 24
    Total          1294909         62267            4.81%             2 /  3 / 812

The shorted nets join cells above and below a work bank, for example ``_23821_`` from ``_67815_`` at (982, 635) um
to ``_67816_`` at (981, 412) um across ``u_wrk2`` (496 to 1,199 um by 438 to 575 um). Its incremental guides ran
straight up Metal2 from y 432 to 583 um, where the macro blocks Metal2 to Metal4, so the detailed router could only
go upright on Metal5 and cross the straps. A full ``global_route -congestion_iterations 50`` on the same database
routes the 3,797 nets that have no wires against the routed ones (306 s, 1 gcell over), and takes ``_23821_``
through the 100 um gap between ``u_wrk2`` and ``u_wrk3``. A second full route in the same session, after 20 more
wires were removed, also ran (5 min 52 s), so later rounds can use it too.

Commit d22cf69 makes that full route the ECO's global route, stops a round on more than 10 gcells of overflow
(saving ``eco_overflow.odb``), and stops it on any router violation left after its antenna rounds (saving
``eco_violations.odb``). G9's first round then ended its global route with 31 gcells over, most at the north-east
corner of ``u_wrk3`` in the speed grade's magnitude region, and the guard stopped it. Commit 7686ce7 sets the limit
to 50 gcells: the guard is for wholesale crossings like the 812 above, and any violation that the detailed router
leaves still stops the round. G9's detailed route of those guides ended with no violation at its fifth iteration
(15,268, 2,604, 2,456, 32, 0 violations).

F16 resumed from its routed database at d22cf69 on 8 threads (``make signoff-base THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record``); the stamps of every stage up to routing matched, and the ECO stage took 6,576 s.

.. list-table::
   :header-rows: 1

   * - ECO round
     - cells added / resized
     - nets routed again
     - global-route overflow
     - router
     - setup (ns)
     - hold (ns)
     - pins over their limits
   * - 0 (routed)
     -
     -
     -
     -
     - -3.680
     - -0.123
     - 65
   * - 1
     - 612 / 1,043
     - 3,796
     - 1
     - 13,093 violations at the first iteration, 0 at the fifth; 2 antenna rounds
     - -0.138
     - +0.020
     - 3
   * - 2
     - 55 / 182
     - 580
     - 1
     - 0 violations; 2 antenna rounds
     - -0.413
     - +0.047
     - 2 (fanout of ``place16475``, 21)
   * - 3
     - 10 / 13
     - 65
     - 1
     - 0 violations; no antenna round
     - +0.028
     - +0.049
     - 0

All of round 2's misses were the magnitude unit's squared sums and carries (``u_magnitude.sq_sum[18]`` at -0.41 ns).
The driver stage found one failing path and no driver above 0.50 ns, so it added nothing (96 s), the clock-slew
repair found no clock driver to resize (121 s), and the final stage took 92 s. The figures are the flow's own
extraction (build reports eco_N_setup.rpt and logs/drivers.log).


F16's sign-off
--------------

.. image:: layout_f16.png

The picture is F16's final base database, drawn by scripts/placement_picture.py. The machine running F16 was
stopped before the base's sign-off ended: its DRC had not finished, and the sign-off's summary was never written.
Of the checks whose results had been written by then, every one passed except ``crossings`` (4 of 5), and the
ECO revision's ``crossings`` failed the same way::

    FAIL  crossings    4 of 5 items passed, 1261 s
            fail reset/rst_core_n: rst_core_n to u_rst_core.stage1_q: stage 1 of 2 (u_rst_core.stage1_q) must feed
            one flip-flop of its own clock and nothing else, and feeds u_rst_core.clear2_q, u_rst_core.stage2_q

The fault is in the RTL of commit 1c530e7, not in the layout. ``clear2_q`` took ``clear1_q & ~stage1_q`` so that
the clear would fall at the same edge as the synchronized reset, but ``stage1_q`` is the synchronizer's first stage,
which the reset clears asynchronously. A reset asserted within two edges of a release, while ``clear1_q`` is still
high, then reaches ``clear2_q``'s data input between edges, and ``clear2_q`` drives the synchronous clear of every
SRAM request register.

Commit 0dd51d2 gives ``clear2_q`` ``clear1_q`` alone. The clear's two registers synchronize the assertion of
``stage2_q``, so the clear is high from the second (or third) edge after the reset's assertion and falls two edges
after ``rst_out_n`` is released. Until then the request registers and the bridge's access sequence are held at
their reset values while the rest of the core runs. Counted from the rise of ``rst_core_n``, the clear is high
before the fourth edge and low before the fifth, and ``cmd_ready`` rises at the third (interface specification,
Resets), so a command is taken at the fourth edge at the earliest and a unit's request registers can load at the
fifth at the earliest. No bench presented a command at that edge when this was written (see The first command
after a core reset, below). On the new RTL:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset bench, all six runs (``release_order``, ``memory_pins``, ``engine_pins``, ``fifo_full``,
       ``held_command``, ``mixed_clear``)
     - pass
   * - locked bench, ``signoff run signoff/coho_acq.toml --only bench``
     - 17 of 17 passed
   * - scripts/check_reset_paths.sh
     - passes, 0 paths
   * - ``signoff run signoff/coho_acq.toml --only crossings`` on the placed database of a clean clone at 0dd51d2
       (``make place THREADS=4``, with the placed database standing in for the final one)
     - 5 of 5 passed, in 20 s

The crossings run on a placed database is a check of the netlist's structure before layout, not a sign-off. Scan
is stitched at placement, so the placed netlist has the final one's registers and synchronizers. The RTL change
needs a new layout of every level, which run F17 began.

Run G9's ECO
------------

G9 was restarted from its routed database at 7686ce7 on 6 threads, beside F16, and its ECO stage took 10,161 s
(G8's took 16,974 s on 7 threads). The flow's own extraction:

.. list-table::
   :header-rows: 1

   * - ECO round
     - setup (ns)
     - hold (ns)
     - pins over their limits
   * - 0 (routed)
     - -1.385
     - -0.132
     - 18
   * - 1 (539 added, 1,134 resized, 3,826 nets, 31 gcells over)
     - -0.174
     - -0.008
     - 6
   * - 2 (82 added, 168 resized, 610 nets)
     - -0.217
     - +0.037
     - 2
   * - 3 (8 added, 36 resized, 128 nets)
     - +0.028
     - +0.052
     - 1

The driver stage found one failing path and no driver above 0.50 ns and added nothing, and the clock-slew repair found
no clock driver to resize. G9 was stopped in its read-net stage once F16's sign-off had shown the RTL fault above,
since its sign-off would have failed ``crossings`` as well. Its timing was not read by the sign-off.

Run F17
-------

Run F17 is ``make signoff-base THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a clean clone of 0dd51d2 with an
empty build folder, at a lower priority. Its first start was ended by a machine stop before routing, with every
build folder, F16's and G9's databases among them. It was started again from synthesis on a new machine, and the
clone later took commit 35eae73, which changes only the reset bench, the sign-off's extra bench and this record.
Global routing took 918 s and ended at -0.035 ns after repair. Detailed routing took 3,582 s and ended with no
router violation and no antenna violation, at -3.372 ns (``u_magnitude.sq_carry[6]``), with the same magnitude
sums as F16 behind it. The ECO stage took 3,628 s:

.. list-table::
   :header-rows: 1

   * - ECO round
     - cells added / resized
     - nets routed again
     - global-route overflow
     - router
     - setup (ns)
     - hold (ns)
     - pins over their limits
   * - 0 (routed)
     -
     -
     -
     -
     - -3.372
     - -0.031
     - 31
   * - 1
     - 481 / 1,013
     - 3,490
     - 1
     - 11,541 violations at the first iteration, 0 at the fifth; 2 antenna rounds
     - +0.416
     - 0.000
     - 2
   * - 2
     - 42 / 121
     - 423
     - 1
     - 2,004 violations at the first iteration, 0 at the fifth; 1 antenna round
     - +0.380
     - +0.050
     - 0

The figures are the flow's own extraction (build reports eco_N_setup.rpt). The driver stage found no failing path
and added nothing (71 s), the clock-slew repair found no clock pin above 150 ps (worst 130.5 ps at
``u_reg_bridge.south_q[14]``, 112 s), and the final stage (71 s) reported +0.380 ns setup, +0.047 ns hold and 52%
utilization. Every own check of the base passed (four_state, scan_shift, insertion_delay, utilization,
topmetal2, idle_power, and the abstract check).

F17's sign-off
--------------

Both sign-off runs of F17 ended in SIGNOFF PASS against the locked limits: ``coho_acq`` with 29 checks passed and
``coho_acq_eco`` with 30 (the ECO revision adds 299 cells to the base). The timing-model check passed for both
revisions, and every own check of the ECO revision passed. The figures below are the sign-off's (runs/signoff.csv,
written by this run with ``--record``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``coho_acq``
     - ``coho_acq_eco``
   * - setup slack, slow corner, ``func``
     - +0.380 ns (``u_magnitude.sq_sum[15]``)
     - +0.380 ns
   * - hold slack, fast corner
     - +0.050 ns
     - +0.050 ns
   * - ``shift`` mode, setup / hold
     - +2.475 / +0.050 ns
     - passed (figures not copied into this record)
   * - cell area
     - 789,556 um\ :sup:`2`
     - 793,379 um\ :sup:`2`
   * - wire length
     - 3,078,460 um
     - 3,131,960 um
   * - power
     - 46.49 mW
     - 46.49 mW

DRC passed the kit's KLayout deck (862 rules) with no marker, LVS matched 14 of 14 cells, the mutant check killed 29
of 30 drawn mutants in the base and 19 of 20 in the ECO revision (survivors 28 and 90, as before), line and toggle
coverage were 99.81% and 99.49%, the crossings check passed on both revisions, and the worst static IR drop was
0.41 mV.

Run G10
-------

Run G10 is ``make signoff-125 THREADS=6`` in a clean clone of 35eae73 with an empty build folder, the speed grade at
8.0 ns on the RTL of commit 0dd51d2. Global routing took 859 s and ended at -0.035 ns after repair. Detailed routing
took 4,272 s and ended with no router violation, at -0.870 ns (``u_magnitude.srf_wdata[35]``). The ECO stage took
7,362 s:

.. list-table::
   :header-rows: 1

   * - ECO round
     - cells added / resized
     - nets routed again
     - global-route overflow
     - setup (ns)
     - hold (ns)
     - pins over their limits
   * - 0 (routed)
     -
     -
     -
     - -0.870
     - -0.025
     - 25
   * - 1
     - 533 / 1,113
     - 3,885
     - 0
     - -0.192
     - +0.025
     - 5
   * - 2
     - 60 / 154
     - 574
     - 0
     - +0.068
     - +0.046
     - 2
   * - 3
     - 11 / 20
     - 86
     - 0
     - +0.064
     - +0.054
     - 2

The driver stage (88 s) found nothing to buffer, and the clock-slew repair (990 s) took the worst clock pin from
158.0 ps (``u_cg_mag.u_icg/CLK``) to 148.0 ps. The read-net stage then stopped on its own timing check:
``FAIL slack_by_unit: ... reads_routed_slow.spef leaves 132 of 55494 drivers unannotated and 2 partly annotated``.
The sign-off was not reached.

Reading the extraction and the database after the stop gave the cause. The 132 unannotated drivers drive nothing
that the extraction sees (the unused ``cmd_data[36..39]`` inputs and the unused read data of ``u_wrk0`` to
``u_wrk3``), and their count is within the check's allowance. The two partly annotated nets, ``net22705`` (from
``fanout22706``) and ``u_magnitude.energy[27]``, both end on the inputs of ``_71511_`` (sg13g2_nor2_2). In ECO round
2 the resizer swapped that gate's A and B pins (``RSZ-0043 Swapped pins on 1 instances``) without moving it.
flow/eco.tcl chose the nets to route again only from cells that were added, removed, resized or moved, so both nets
kept wires that end on the other pin. No ECO stage reads the annotation, so eco, drivers and clock_eco passed with
it. Commit d1d5e6c makes the ECO stage compare each cell's pin-to-net map before and after repair, and route again
both nets of every pin whose net changed; a load that repair moved to a new buffer's net adds nothing, since the
buffer's nets are routed again already. G10's database was not taken through the changed stage.

Run F18
-------

Run F18 is ``make signoff-base THREADS=6 SIGNOFF_ARGS=--record`` in a clean clone of d1d5e6c (the changed ECO stage)
with an empty build folder, to see whether the base and the ECO revision still close with it. Its route (1,900 s)
ended at -3.372 ns, as F17's did, and its ECO's two rounds (2,529 s) added and resized the same cells as F17's (481 /
1,013 and 42 / 121), with no pin whose net changed on a cell left in place, and ended at +0.380 / +0.050 ns. Both
sign-off runs ended SIGNOFF PASS (``coho_acq`` 29 passed, ``coho_acq_eco`` 30 passed), every own check and the
timing-model check passed, and the figures that the sign-off recorded in runs/signoff.csv are F17's, digit for
digit. The ECO revision's result pin order (build/eco/result_pins.rst) is the one in doc/integration.rst.

Run G11
-------

Run G11 is ``make signoff-125 THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of d1d5e6c with an empty build
folder and the pending row taken out. Its route (1,617 s) ended at -0.870 ns, as G10's did on 6 threads, and its
ECO's first round was G10's (533 added, 1,113 resized, 3,885 nets). In the second round the stage found G10's pin
swap on ``_71511_`` and routed ``u_magnitude.energy[27]`` and ``net22705`` again (576 nets in all); in the third it
found another on ``_71526_`` (84 nets). The ECO took 3,094 s:

.. list-table::
   :header-rows: 1

   * - ECO round
     - cells added / resized
     - nets routed again
     - setup (ns)
     - hold (ns)
     - pins over their limits
   * - 0 (routed)
     -
     -
     - -0.870
     - -0.025
     - 25
   * - 1
     - 533 / 1,113
     - 3,885
     - -0.192
     - +0.025
     - 5
   * - 2
     - 60 / 154
     - 576
     - +0.037
     - +0.046
     - 2
   * - 3
     - 11 / 20
     - 84
     - +0.038
     - +0.054
     - 2

The driver stage (61 s) found one failing path and no driver above 0.50 ns, and the clock-slew repair (427 s) took
``u_cg_mag.u_icg/CLK`` from 157.2 ps to 138.5 ps by a ``sg13g2_buf_16`` at ``clkbuf_leaf_2_clk_core``. The read-net
stage (846 s) moved 11 of ``u_srf``'s read registers and 19 diodes into the region, removed the ECO's 5 buffers at
``u_srf``'s outputs, and moved the magnitude clock gate ``u_cg_mag.u_icg`` from 176.3 um to 30.8 um from its root.
The routed result then read -0.337 ns of setup (6 endpoints below 0, all ``u_magnitude.srf_wdata`` from
``u_srf.rdata``) and -0.258 ns of hold at the slow corner. The stage's hold repair (81 cells) brought hold to +0.045
ns and left setup at -0.326 ns.

G11's sign-off (``coho_acq_125``) passed 28 checks and failed ``slack``: ``setup/func/slow_1p08V_125C: -0.32572 ns,
u_srf.rdata[23]$_DFF_P_/Q to u_magnitude.srf_wdata[6]$_SDFF_PP0_/D; 6 of 10322 endpoints miss, by 0.9972 ns in
all``. Its DRC, LVS, crossings, bench, coverage, mutants, electrical, parasitics and clocks checks passed. The path
runs from ``u_srf``'s read gate clock, arriving at 2.559 ns, to the magnitude clock, which arrives at 2.146 ns with
the gate beside its root; at ECO round 3 the same endpoint had +0.150 ns. The gate's move makes the magnitude
registers' clock earlier, which the stage had only been repairing for hold. Commit b1653ad makes the stage repair
setup as well, in at most two rounds, with resized cells legalised and the nets of changed pins routed again.

G11 was then carried on in the same clone and build folder at commit b1653ad. The stamps left every stage up to the
clock-slew repair as it was, and the read-net stage ran again (995 s): the same moves, then the repair rounds.

.. list-table::
   :header-rows: 1

   * - read-net stage
     - cells added / resized
     - nets routed again
     - setup (ns)
     - hold (ns)
   * - after the moves
     -
     - 75
     - -0.337
     - -0.258
   * - repair round 1
     - 81 / 7 (one cell with another net on a pin)
     - 178
     - -0.113
     - +0.045
   * - repair round 2
     - 3 / 2
     - 14
     - +0.032
     - +0.045

Both rounds ended with no router violation and no antenna round. The stage stops after two rounds, so it left setup
18 ps under the flow's 50 ps margin. The final stage (43 s) reported 52% utilization.

G11's sign-off then ended SIGNOFF PASS for ``coho_acq_125`` with 29 checks passed, and the power-source check, the
views, every own check and the timing-model check passed (signoff steps all 0). The figures are the sign-off's
(runs/signoff.csv, recorded by this run) and the own checks' logs:

.. list-table::
   :header-rows: 1

   * - figure
     - ``coho_acq_125``
   * - setup slack, slow corner, ``func``
     - +0.032 ns (``u_srf.rdata[18]`` to ``u_magnitude.srf_wdata[8]``)
   * - hold slack, fast corner
     - +0.045 ns (``u_wipe.twd_men_q`` to ``u_sequencer.use_xform_d``, scan input)
   * - ``shift`` mode, setup (slow) / hold (fast)
     - +1.995 / +0.045 ns
   * - clock-pin slew, most / ``port_skew_ns``
     - 92.1 ps / 0.436 ns
   * - core insertion delay, slow / fast
     - 2.825 ns (``u_sequencer.stage_data[7]``) / 1.180 ns
   * - utilization (scripts/check_utilization.tcl)
     - 52.08%
   * - idle power ratio (scripts/idle_power.sh)
     - 13.9% (5.330 of 38.364 mW)
   * - static IR drop
     - 0.65 mV, 0.05%
   * - cell area, wire length, power
     - 799,016 um\ :sup:`2`, 3,272,410 um, 49.93 mW
   * - coverage, lines / branches
     - 99.81% / 99.49%
   * - mutants killed, all / control
     - 29 of 30 / 19 of 20 (survivors 28 and 90)

DRC passed (1,900 s), LVS matched 14 of 14 cells, and ``crossings``, ``electrical``, ``parasitics`` and ``clocks``
passed. The layout picture runs/layout_125.png is drawn from G11's final database.

The first command after a core reset
------------------------------------

Reset bench run ``test=first_command`` holds a command on the command port from a core reset's assertion through
its release, so the command is taken at the first edge at which ``cmd_ready`` is high, and compares its records
with those of the same command taken from idle. It uses the fit case of tests/cases/fit (its tables, 2,048 samples,
search and fit commands and the model's fit record) and makes four trials of each command, each released at a
different point of the ``clk_core`` period. Before each fit trial a fit 512 chips away runs first, because the wipe
unit's chip registers have no reset and the case's chip table repeats every 1,024 chips, so stale chips would
otherwise equal the right ones. The run is in the extra bench of every sign-off configuration and in
tests/unit/reset/run.sh. On the RTL of commit 0dd51d2 it passes (about 5 s), with the fit record
``2213034986fb823f`` from idle, equal to the model's, and equal in every trial.

Run against copies of the RTL with the clear moved, outside the repository:

.. list-table::
   :header-rows: 1

   * - synchronous clear
     - ``test=first_command``
   * - one edge earlier (``clear_out = clear1_q``)
     - passes
   * - one edge later (three registers)
     - passes
   * - five edges later (seven registers)
     - passes
   * - six edges later (eight registers)
     - fails in every fit trial: ``record 0 is 2213034986fb823e, 2213034986fb823f when taken from idle``

The margin is wider than the one edge counted above. A command taken at the fourth edge starts at the fifth, the
sequencer waits two cycles, the wipe unit preloads at the ninth, and the first request register to load a value
other than idle is the chip fetch's enable, at the tenth. A search made no SRAM request in its first 60 edges in a
probe bench outside the repository. Between the fifth and the ninth edge every request register loads its idle
value whether the clear holds it or not, so moving the clear by up to five edges is not seen at the ports. A
register write held open across the reset, with and without the held command, also gave the same refusals,
read-backs and ``reg_ack`` times with the clear one edge later. The eight-register clear shows only in the
Doppler-energy bit 0 of the fit record.

Open
----

* The speed grade's setup slack is +0.032 ns, under the flow's 50 ps margin: its read-net stage stops after two
  repair rounds. A third round was not tried.
* The read-net stage moves the magnitude clock gate after the ECO, so the ECO repairs timing against a clock that
  the stage then makes about 0.35 ns earlier, and the stage has to buy the setup back. Moving the gate before the
  clock tree is built was not tried.
* No ECO stage reads the parasitic annotation of the nets it routed again, so a net left with wires to a pin that
  it no longer reaches shows only in the read-net stage (speed grade) or in the sign-off's parasitics check.
* The engine units' request registers still load from state that a reset clears directly. The reset-path check
  lists them (950 inputs in all) as a command's, which rests on the units' phases as the specification gives them.
  No bench forms a mixed request in those units.
* Run ``test=mixed_clear`` is outside the sign-off's extra bench, so no mutant is judged against it.
* Run ``test=first_command`` sees the synchronous clear only when it falls six or more edges late. A clear one to
  five edges late would not be seen by any bench, because no request register loads a value other than idle in
  that time. Its search trials do not reach the capture within the clear's edges, since the samples follow a pause.
* The ECO's overflow limit of 50 gcells rests on one run: G9's detailed route cleared its 31 gcells over.
