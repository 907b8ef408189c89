Speed grade coho_acq_125: near-critical paths of F13, the magnitude unit's region, runs P8 to P18 and G1 to G5
=============================================================================================================

The speed grade closes the base's RTL at 8.0 ns. This record lists the paths of run F13 that 8.0 ns can break, the
placement trials that led to the magnitude unit's region, and the speed grade's clean-checkout runs G1 to G5. G5 is
the first to reach GDS and sign-off.

Paths of F13 that 8.0 ns can break
----------------------------------

scripts/slack_by_unit.tcl timed F13's routed database before the ECO (route.odb, the flow's own extraction scaled
to the slow and fast corners) and its final database (final.odb), each at 8.47 ns and again at 8.0 ns
(``REVISION=125``), and grouped the setup endpoints below 0.6 ns by unit. Every slack moves by exactly 0.470 ns
between the two periods, since the port budgets stay at 3.4 ns.

.. list-table:: Setup at the slow corner, functional mode
   :header-rows: 1

   * - database, period
     - WNS / TNS (ns)
     - below 0.6 ns
     - below 0
     - groups: count, worst slack (ns)
   * - route, 8.47 ns
     - -2.034 / -37.219
     - 73
     - 50
     - u_magnitude 64, -2.034 (``sq_sum[17]`` from ``valid_b``); u_lag_product 9, +0.262 (``lag_y[110]`` from
       ``lag_one``)
   * - route, 8.0 ns
     - -2.504 / -65.690
     - 129
     - 69
     - u_magnitude 67, -2.504; u_lag_product 33, -0.208; lane 0 3, +0.545 (``pass_in[15]`` from
       ``u_fft_ctrl.cfg_sample``); u_srf 26, +0.569 (``rdata[8]`` from the macro's ``A_DOUT[8]``)
   * - final, 8.47 ns
     - +0.300 / 0
     - 10
     - 0
     - u_magnitude 7, +0.300 (``sq_sum[13]``); u_lag_product 3, +0.386 (``lag_y[95]``)
   * - final, 8.0 ns
     - -0.170 / -0.540
     - 85
     - 6
     - u_magnitude 8, -0.170; u_lag_product 25, -0.084; u_srf 52, +0.549 (``rdata[11]``)

The six failures of the final database at 8.0 ns are three ``u_magnitude.sq_sum``, one ``u_magnitude.sq_carry``
and two ``u_lag_product.lag_y`` endpoints. The ``lag_y`` bits 64 to 127 are the lag product's Booth trees behind
the ``lag_one`` operand select. Before the ECO the magnitude unit's ``energy``, ``dop_energy`` and ``dop_bin``
fail as well.

On F13's routed database timed at 8.0 ns, the three worst magnitude paths (to ``sq_sum[17]``, ``sq_sum[11]`` and
``sq_carry[12]``, -2.504 to -2.277 ns) run through 25 to 29 nets with 2,560 to 2,720 um of routed wire, and one net
on each takes 1,276 um (``_00048_``) or 1,359 um (``_13026_``) round ``u_wrk3``. 73 of the 200 worst endpoints are
the magnitude unit's.

The paths named in the plan besides these stay above 0.6 ns at 8.0 ns on both databases:

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack at 8.0 ns, route / final (ns)
   * - SRAM reads, ``u_srf`` (512x64)
     - +0.569 / +0.549
   * - SRAM reads, ``u_csp``, ``u_smp1``, ``u_smp0``
     - final +0.994, +1.108, +1.141
   * - SRAM reads, ``u_chp``, work banks, ``u_twd``
     - final +2.103, about +2.34, +2.568
   * - lane 0 Booth multiplier (``u_cmul.im_s1``, ``re_s1``)
     - +0.899 / +0.871, +1.014 / +0.960
   * - wipe unit carry-save sums (``u_wipe.re_sum_q``)
     - +1.986 / above +2.0

Hold is the same at both periods: 15 fast-corner misses at route (11 at work banks 1 and 3, worst -0.048 ns at
``u_wrk1`` ``B_DIN[14]``), none on the final database (worst +0.045 ns). The script's read order matters for hold:
it reads the constraints after the parasitics, as flow/eco.tcl and the sign-off do. flow/final.tcl reads them
before, so its port reference pins are chosen without the extracted wires, which is why its final hold reads
+0.014 ns where the sign-off reads +0.045 ns. Given a missing slow SPEF, a SPEF with a syntax error, or the route
SPEF on the final database, the script stopped with an error each time.

Placement of the magnitude unit
-------------------------------

The region spans x 1,285.44 to 1,977.60 um and starts on the row at y 234.36 um, 20 um above ``u_srf``'s pin edge.
Its height comes from the unit's measured area. On the power-grid database the unit's cone is 3,757 cells and
52,422 um2. After the base's timing-driven global placement it is 4,070 cells and 54,740 um2, which at 18% growth
and a density of 0.60 takes 42 rows, to y 393.12 um (109,887 um2). No fixed cell stands in it. The peak tracker's
cone adds 3,216 cells and 56,363 um2, and the two together (108,806 um2 before repair) would fill 89% of the whole
channel up to y 410 um, so the peak tracker stays outside.

P8 gave the unit's cells a placement region and group before global placement, as P6 had done in the lane
channel. The global placer counted 153,166 um2 of fixed area in a region of 104,655 um2 and diverged, as P6 had,
with the same figure::

    [INFO GPL-0015] Region area:                 104654.592 um^2
    [INFO GPL-0017] Fixed instances area:        153166.205 um^2
    [INFO GPL-0019] Utilization:                  -119.351 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The figure does not depend on the region: it is the area that the core's 14 placement blockages take (ten pin
fronts at 30% density and four row gaps), which the placer counts inside every region. So the unit was placed in
passes without the placer's regions. The next runs placed the whole design as the base does, moved the unit into
the region, legalised it there with a group on the region, and then placed the unit alone in the region (every
other cell held, the core outside the region blocked) and the rest round it (the unit held, the region blocked).

- P9 left the group in place during the two passes, so the unit was neither movable nor fixed in them
  (``GPL-0123 No placeable instances``). The script was corrected.
- P10 placed both passes timing-driven. The pass of the other cells stopped in the placer's buffering::

      [ERROR RSZ-3006] Failed to insert buffer before loads for net _31901_

- P11 placed the unit's pass timing-driven and the other cells' for wire length. Both passes ended, but the scan
  stitch then found that a lockup latch it had just created was replaced by another new cell (``invalid command
  name "NULL"`` at ``connect_input $latch D``, chain 1). The cause was not found. The stitch runs unchanged in the
  base and in P12.
- P12 placed both passes for wire length. Placement ended, but the unit's pass had spread every register bus over
  the region's whole width (``sq_sum`` at x 1,285 to 1,974 um, y 234 to 382 um, likewise ``sq_carry``,
  ``energy``, ``pair_i``). After placement repair the estimate read -2.80 ns at ``u_magnitude.energy[30]``, from
  ``sq_sum[6]`` through a chain that crosses the region twice. F13's placement, timed at 8.0 ns in the same way,
  reads +0.23 ns (``u_lag_product.lag_y[78]``), with no magnitude path among its worst 25. The run was stopped.

P13 kept the placer's timing-driven places. After the base's global placement, the unit's cells were moved into
the region as one piece, shifted in x where needed and scaled in y, and legalised there. The unit spread over
x 1,165.00 to 1,890.12 um and y 241.56 to 802.50 um, and was scaled 0.955 in x and 0.283 in y::

    region: u_magnitude., 4070 cells, 54740 um2; x 1285.44 to 1977.60 um, y 234.36 to 393.12 um (42 rows), 109887 um2
    region: fixed cells 0 um2, free 109887 um2, unit at 49.8% of it, 58.8% after growth
    region: 186 cells joined unit_group, 4256 in all

Placement repair started from -1.699 ns (41 endpoints) and ended at +0.019 ns at 8.0 ns, in 378 s against 327 s
for F13's placement. The group then held 5,025 cells and 72,699 um2, 33% more than the unit's 54,740 um2 and 66% of
the region. The project's placement check on P13's database found the region's members in place but 40 of
``u_srf``'s 64 read registers 100 to 191 um from their pins: the region's first row, 20 um above the pin edge, is
one of the six rows that ``u_srf``'s cells fill once legalised (rows at 234.36 to 253.26 um in F13), so the
legaliser moved them out. P13 was stopped at the clock tree, and so was the first start of G1 (commit a420041),
which had the same placement.

G1 (commit cc82b8f) started the region above those six rows, at y 257.04 um, with the same 42 rows. Placement
repair started from -11.409 ns (170 endpoints) and ended at -2.548 ns and -2.602 ns at ``u_magnitude.sq_sum[14]``,
and the last legalisation stopped::

    [ERROR DPL-0017] cannot place instance u_magnitude.srf_wdata\[16\]$_DFF_PN0_.

Before repair the worst path ran from ``valid_b`` through 30 cells to ``sq_sum[14]`` (18.76 ns), going back and
forth in x between 1,334 and 1,912 um on single-strength cells. P13 and G1 differ only in the region's first row,
and why G1 started so much worse was not found. The failed legalisation is a matter of room: the region was sized
for the flow's 18% growth, and the unit grows by 33% in placement repair at 8.0 ns. The region now reaches from the
strip to the macro halo under ``u_wrk3`` and to 5 um short of the east strip (x 1,285.44 to 1,997.28 um), and is
sized for the measured 33%. From G2 on, the region's settings and procedures are in flow/grade125.tcl, which only
the speed grade's stages read, so that a change to them leaves the base's stage inputs as they are.

G2 (commit 49fe2c7) had the larger region, 46 rows to y 430.92 um, and started placement repair from -12.052 ns.
It was stopped there. F13's global placement and the speed grade's, each saved before the region in a session of
its own, hold the path of G1 in one cluster: its cells lie within x 1,465 to 1,605 um, from y 797 um down to 415 um. The
region had scattered it:

- P14 replaced the linear squeeze by ranks: each cell's place in the region is its rank among the unit's cells in x
  and in y, which spreads the unit evenly. Repair still started from -8.842 ns.
- P15 also removed the 313 buffers that the timing-driven placer had put on the unit's nets for their old places
  (``place19171`` on ``valid_b``'s fanout stood at x 945 um, y 1,398 um in F13), and saved the database at each
  step. Timed in the flow mode, the unit read -4.55 ns after the move and -1.90 ns after electrical repair, and
  -12.29 ns after the next legalisation. That legalisation moved cells up to 604.5 um: repair had buffered the
  long nets from lane 0's output registers (in the lane channel) to the unit's entry registers along their way, and
  the buffers nearest the entry registers drive only the unit, so the group took them in and the legaliser pulled
  them 450 to 580 um into the region (``wire22271`` from y 775 um to y 397 um).

A cell outside the region now stays out of the group, whatever it drives. P16 (that flow, placement only) started
repair from -1.909 ns and ended at +0.006 ns with no violation.

G3 (commit 875c516) repeated P16's placement (411 s) and its clock tree met setup at +0.051 ns. The project's
placement check refused the placement: ``u_srf.rdata[26]`` stood 55.7 um from its pin, against the check's 50 um
(43.6 um at most in F13). The six rows above ``u_srf``'s pin front held 872 cells and 15,526 um2 over the bank's
width, 87% of their area, against 516 cells and 56% in F13: the cells that the placer had put in the region had
been legalised into the nearest rows. Global routing then stopped before it began, in the legalisation after the
diodes at the macro pins::

    [ERROR DPL-0036] Detailed placement failed.

P17 placed every other cell again for wire length with the unit held and the region blocked. The strip fell to
367 cells and 42%, but the check then found ``u_smp1.rdata[17]`` 52.2 um from its pin, at the west end of the die:
the second placement had moved cells everywhere. The flow now places again only the cells within 200 um of the
region, with every other cell held where the legaliser put it.

Run G4
------

G4 is ``make signoff-125 THREADS=8 SIGNOFF_JOBS=4`` in a fresh clone of commit efbef1e, P18's flow. Its placement
equals P18's (478 s), and the placement check passed on it.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - result at 8.0 ns
   * - placement
     - 478
     - repair from -1.906 ns to +0.020 ns (``u_magnitude.sq_sum[16]``); region 44 rows, y 257.04 to 423.36 um,
       4,154 members, 56,315 um2, 47.6% of it; farthest read register 41.3 um from its pin
   * - clock tree
     - 130
     - setup +0.050 ns after repair, 281 hold buffers
   * - global route
     - stopped after about 1,900
     - not converged: 50 congestion iterations, then ``GRT-0273 Disabled NDR (to reduce congestion)`` on
       ``clknet_1_0_0_clk_core_regs`` and later on ``clk_core`` itself, and 64 more iterations

F13's global route had also needed all 50 iterations, and ended with one overflowing gcell. To see where G4's
congestion lies, both clock-tree databases were routed globally again with the flow's layer adjustments and only
three congestion iterations, and the overflow of the congestion reports was summed in boxes of 200 x 100 um:

.. list-table::
   :header-rows: 1

   * - area
     - F13
     - G4
   * - whole core
     - 1,205
     - 1,734
   * - middle gap between ``u_wrk2`` and ``u_wrk3`` (x 1,199 to 1,300 um, y 400 to 600 um)
     - 12, on 53 nets
     - 163, on 185 nets
   * - over ``u_wrk3``'s west part (x 1,200 to 1,400 um, y 400 to 600 um)
     - below the ten largest boxes
     - 360

In G4, 156 of the 185 nets in the gap run between two buffers of long buffered nets, and eight more are the
magnitude unit's own. The region put the whole unit south of the middle-south row, so the buses between it and the
lane channel (lane 0's outputs into its entry registers, and its results and controls) now all cross the row, and
the nearest crossing is the 100 um gap. In F13 the unit stood on both sides of the row, which cost its internal
paths the detours round ``u_wrk3`` but shared the crossings between the gap, the macro's east end and the unit's
own cells. Detailed routing was not started: the global-route stage stops above a few overflowing gcells
(flow/grt.tcl), because detailed routing then runs for hours without converging. The region's placement is therefore fixed and checked, but it is not yet
shown to route, and 8.0 ns has not been judged at detailed routing.

Run G5
------

G5 is G4's flow with Metal2 derated by 0.45 instead of 0.65 in the speed grade's global routing (commit db5b0d3,
a fresh clone, ``make signoff-125 THREADS=8 SIGNOFF_JOBS=4``). Its placement and clock tree are G4's. Global
routing converged with no overflow:

.. list-table::
   :header-rows: 1

   * - layer
     - F13 resource / demand / overflow
     - G5 resource / demand / overflow
   * - Metal2
     - 189,217 / 78,327 / 0
     - 303,188 / 113,152 / 0
   * - Metal3
     - 400,894 / 161,387 / 1
     - 400,894 / 169,825 / 0
   * - Metal4
     - 472,342 / 91,657 / 0
     - 472,342 / 67,066 / 0
   * - Metal5
     - 600,970 / 94,552 / 0
     - 600,970 / 94,612 / 0
   * - total wire length
     - 4,024,821 um
     - 4,199,680 um

At global route, before repair, setup read -0.351 ns (TNS -3.384 ns) and hold -0.598 ns at 8.0 ns, against
F13's -0.890 ns before repair at 8.47 ns. After repair setup read -0.058 ns at one endpoint and hold +0.039 ns. The
stage took 982 s (F13: 1,073 s). Detailed routing started at 20:03. Its first pass ended with no router
violation after eight iterations (20,419, 7,721, 7,420, 244, 8, 7, 7 and 0 violations, against F13's 14,881, 4,237,
3,833, 135, 8, 6, 6 and 0), and the pass that routes the 1,168 clock nets again alone had reached 0 as well (2,379,
654, 609, 1, 0; F13 2,507, 618, 597, 0) and the database was saved (route_detailed.odb). The session ended
during the second antenna round. The next session ran flow/route_antennas.tcl alone on that database, in the same
clone and build folder (1,271 s: 107 antenna violations, then 2, then none, and no router violation), wrote the
route stage's stamp from its unchanged inputs, and let ``make signoff-125 THREADS=8`` go on from the ECO.

Routed timing before the ECO, at 8.0 ns (route.odb, the flow's extraction scaled to each corner,
scripts/slack_by_unit.tcl with ``REVISION=125``):

.. list-table::
   :header-rows: 1

   * - figure
     - F13 at 8.47 ns / at 8.0 ns
     - G5 at 8.0 ns
   * - setup WNS / TNS, slow (ns)
     - -2.034 / -37.219; -2.504 / -65.690
     - -0.424 / -2.205
   * - endpoints below 0.6 ns / below 0
     - 73 / 50; 129 / 69
     - 126 / 9
   * - hold, fast / slow (ns)
     - -0.048 / -0.104
     - -0.068 / -0.183
   * - global-route figure after repair
     - 0.000 (F13, 8.47 ns)
     - -0.058 ns

The routed WNS lies 0.366 ns below the global-route figure, where F13's lay 2.034 ns below it. The unit's groups:

.. list-table::
   :header-rows: 1

   * - unit or register
     - endpoints below 0.6 ns
     - worst slack (ns)
     - worst path
   * - ``u_magnitude.srf_wdata``
     - 16
     - -0.424
     - from ``energy[28]`` through the surface-bank write select; two hold buffers (``sg13g2_dlygate4sd3_1``) on it
       add 1.29 ns at the slow corner, where its fast-corner hold slack is +0.740 ns
   * - ``u_magnitude.sq_sum`` / ``sq_carry``
     - 22 / 21
     - -0.166 / -0.009
     - from ``valid_b``
   * - ``u_magnitude.energy``
     - 1
     - +0.259
     -
   * - ``u_lag_product.lag_y``
     - 16
     - +0.124
     - from ``u_smp1.rdata[20]``
   * - ``u_srf.rdata`` (SRAM read)
     - 47
     - +0.372
     - from the macro's ``A_DOUT[24]``
   * - ``u_fft_ctrl.count``
     - 3
     - +0.442
     -

Every other SRAM read is above 0.6 ns (``u_csp`` +0.717, ``u_smp1`` +1.125, ``u_smp0`` +1.138, ``u_chp`` +1.931,
the work banks about +2.34, ``u_twd`` +2.562). Neither lane 0's Booth multiplier nor the wipe unit's carry-save sums
has an endpoint below 0.6 ns.

The magnitude unit's nets (the nets of the worst paths to a register group as OpenSTA lists them, with their
routed wire read from the database by a query that the project does not keep): the three worst paths to ``sq_sum`` and ``sq_carry`` (from ``valid_b``, -0.166
to -0.009 ns) run through 32 or 33 nets with 2,651 to 2,740 um of wire, and the longest single net is 408 um
(``_11599_``, inside the region). F13's three worst (-2.504 to -2.277 ns at 8.0 ns) ran through 25 to 29 nets with
2,560 to 2,720 um, and one net on each took 1,276 or 1,359 um round ``u_wrk3``. The wire is about the same, but it
is now spread over buffered stages inside the region instead of one detour round the macro. The three worst paths
to ``srf_wdata`` run through 26 nets with 1,714 to 1,749 um, longest 190 um.

ECO
~~~

flow/eco.tcl ran its three rounds in 8,440 s (F13: 5,202 s):

.. list-table::
   :header-rows: 1

   * - round
     - cells added / resized / moved / removed
     - nets routed again
     - antenna rounds
     - setup / hold after the round (ns)
   * - 0 (routed)
     -
     -
     -
     - -0.424 / -0.183, 34 pins over their limits
   * - 1
     - 572 / 1,121 / 0 / 0 (F13: 642 added, 960 resized)
     - 3,850
     - 2
     - -0.222 / +0.038, 19 pins
   * - 2
     - 84 / 210 / 0 / 0 (F13: 53, 113)
     - 692
     - 1
     - -0.050 / +0.041, 3 pins
   * - 3
     - 51 / 44 / 0 / 0 (F13: 11, 15)
     - 187
     - 2
     - -0.257 / +0.040, 3 pins

2,007 cells were added, resized, moved or removed in all. The magnitude unit's paths were repaired (round 3:
``srf_wdata[59]`` +0.02 ns, ``sq_sum[21]`` +0.05 ns), but the SRAM read paths got worse round by round:

- In round 1 the routed net of ``u_srf``'s ``A_DOUT[24]`` carried 0.10 pF against the macro's 0.06 pF output limit,
  and the ECO gave it a driver buffer at the macro pin (``eco_driver_24941``): the read path went from +0.372 to
  -0.146 ns. The net was 470 um long because its diode stood 182 um from the register: flow/grt.tcl puts a diode
  beside each load of a macro output, and the legaliser found no room for it in the strip at ``u_srf``'s pins. 29
  of the 448 macro-output diodes stood more than 50 um from their loads (up to 194 um), against 4 in F13 (62 um at
  most).
- Rounds 2 and 3 buffered ``A_DOUT[22]`` and ``A_DOUT[23]`` the same way, and repair buffers went up to 337 um away
  (round 3: ``u_srf.rdata[22]`` -0.257 ns). Resized read registers of ``u_srf`` and ``u_smp1`` were legalised 84 to
  333 um from their pins, ``u_srf.rdata[23]`` at the region's top edge (107.7 fF on ``A_DOUT[23]``).
- The ECO's driver buffer on ``A_ADDR[2]``, whose driver stands above ``u_wrk3``, led the router to take the net
  from 1,043 to 2,303 um, and the pin saw 1.166 ns against its 0.595 ns limit.
- From round 1 on, ``u_peak_track.rate_1[5]``, which runs from below ``u_wrk3`` round its east end to a register
  above it, kept a short against a VSS strap on Metal5 over the macro: its guide ran along the macro's top, where
  only Metal5 is free, and every later detailed route repaired it on that guide without success (64 iterations
  each).

The clock-slew repair (101 s) found no clock pin above its target and saved the database unchanged.

Stage reads
~~~~~~~~~~~

flow/grade125_reads.tcl is a stage of the speed grade alone, after the clock-slew repair and before the final stage
(the base's stages and their stamps do not change). On G5's database it:

- removes every chain of buffers that a macro output drives alone (7 buffers on ``u_srf``'s ``A_DOUT[22]``, ``[23]``
  and ``[24]``);
- puts each read register farther than 50 um from its pin back to the smallest size of its family and into the
  region's first row above its pin, in the unit's group;
- moves each macro-output diode farther than 40 um from its load into the region's first row above the load;
- gives each macro input that an ECO driver buffer drives (``u_srf``'s ``A_ADDR[2]`` and ``A_DIN[36]``) a buffer in
  the region's first row above the pin;
- legalises only those cells, routes their nets again with no Metal5 guides over the macros, together with the
  nets of the ECO's last router report, and routes any net left with a violation once more on new guides.

It was written and tried in this order, each version on G5's clock-slew database unless named otherwise:

- A first version removed only the ECO's driver buffers and moved diodes farther than 20 um. A scratch run on a
  copy of the ECO's first-round database (4 threads) moved 36 diodes and removed one buffer, and
  ``rate_1[5]``'s short came back in the stage's detailed route and twice more on new guides.
- The second version took the ECO's last router report into the stage and gave every net that it routes no Metal5
  guides over the macros. On G5's database it found no driver buffer alone on a macro output, since the later
  rounds had put repair buffers in front of them, and it was stopped.
- Removing every chain of buffers inside the global router's incremental session stopped with GRT-0703 twice (the
  router rebuilds each net's route from its wire), so the buffers go before the session.
- That version removed 7 buffers (on ``A_DOUT[22]``, ``[23]`` and ``[24]``), moved 20 diodes, routed 24 nets again
  with no router violation (``rate_1[5]`` routed clean round the macro) in 1,008 s, and ``make signoff-125`` went
  on from it. The final stage read setup +0.018 ns and hold +0.040 ns. Its sign-off run (``--record``) passed lock,
  design, size, structure, equiv, crossings, placement, parasitics, bench, grid, slack (39 of 39), corners,
  antenna, coverage, constrained, clocks, exceptions, sdc and gatesim, and failed electrical: ``u_srf``'s
  ``A_ADDR[2]`` at 1.166 ns (limit 0.595 ns) and ``A_DOUT[23]`` at 107.7 fF (limit 64 fF), in both modes and at
  every corner. ``u_srf.rdata[23]`` stood at the region's top edge, where the ECO had put it when it resized it,
  and the ECO's driver buffer on ``A_ADDR[2]`` stood above ``u_wrk3``. The run was stopped during its DRC, before
  its record was written, and its own checks had not run.
- Putting the displaced read registers back in front of their pins found no room there (58 to 254 um), so they go
  into the region's first row instead, and SRAM inputs that an ECO driver buffer drives get a buffer beside the pin.

The last version ran on G5's clock-slew database in a scratch folder at 6 threads (1,104 s, the same script as
committed in fa618ec). It removed 7 buffers (on ``A_DOUT[22]``, ``[23]`` and ``[24]``), put five ``u_srf`` read
registers that the ECO had resized and displaced (84 to 333 um from their pins) into the region's first row, 51.5 to
77.9 um from their pins, left four of ``u_smp1``'s (96 to 108 um, its pins are not under the region), moved 28
diodes, added buffers beside ``A_ADDR[2]`` and ``A_DIN[36]``, and routed 54 nets again with no router violation and
no antenna violation; the ECO's shorted net routed clean with the others. Its database was taken into G5's build
folder with the stage's stamp written from its unchanged inputs, and ``make signoff-125 THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` went on from the final stage.

After the stage, at 8.0 ns (final.odb, scripts/slack_by_unit.tcl):

.. list-table::
   :header-rows: 1

   * - unit or register
     - endpoints below 0.6 ns
     - worst slack (ns)
   * - ``u_magnitude.srf_wdata`` / ``sq_sum`` / ``sq_carry`` / ``energy``
     - 8 / 17 / 16 / 1
     - +0.011 / +0.051 / +0.209 / +0.456
   * - ``u_lag_product.lag_y``
     - 7
     - +0.241
   * - ``u_srf.rdata``
     - 22
     - +0.578
   * - other SRAM reads
     - 0
     - ``u_csp`` +0.757, ``u_smp1`` +1.123, ``u_smp0`` +1.138, ``u_chp`` +1.936, work banks +2.339 to +2.349,
       ``u_twd`` +2.566
   * - lane 0's Booth multiplier, the wipe unit's carry-save sums
     - 0
     - above +0.6

Setup +0.011 ns (TNS 0), hold +0.051 ns at the fast corner and +0.058 ns at the slow one. The lag product's
``lag_y`` paths, which failed at 8.0 ns on F13's layout (-0.084 ns), have +0.241 ns: they were not changed at
their cause (``lag_one``'s clock skew and buffer tree), and this layout meets them.

Nine read registers stand more than 50 um from their pins on the final database (the five above, and four of
``u_smp1``'s at 96 to 108 um). scripts/check_placement.tcl holds them within 50 um at placement only; the ECO's
resizing moves them, and no check judges the routed database for it. Their nets meet the macros' load limits in
the sign-off's electrical check.

Sign-off and own checks of G5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-125 THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` in G5's clone (at fa618ec) rebuilt the final
stage (91 s), the GDS and the views from the stage reads' database, then ran the own checks beside the sign-off.

The sign-off ended::

    PASS  lock, design, size, structure, equiv, crossings, placement, parasitics, bench (17 of 17), grid,
          electrical (19 of 19), slack (39 of 39), corners, antenna, coverage, constrained, clocks, exceptions,
          sdc, gatesim, power, macros, mutants, routing, rtl, ir, lvs (14 of 14), drc (3 of 3, 4,011 s), goals
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS coho_acq_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(one line a check in the log; shortened here). Its figures: setup +0.011 ns and hold +0.051 ns in the functional
mode (slow and fast corners), shift mode setup +0.701 ns and hold +0.051 ns; clock-pin slew 83.2 ps at most;
``port_skew_ns`` 0.429 ns; IR drop 0.57 mV (0.048%); 0 DRC and 0 router violations; 39,782 logic cells, 51.99%
utilization; 3,336,641 um of wire (F13: 3,092,740); power 50.07 mW (F13: 46.36 mW at 8.47 ns). runs/signoff.csv
holds its 21 figures for ``coho_acq_125``. The timing-model check then passed on the speed grade's slow and fast
models (216 fast arcs within 10 ps, the largest difference 2.2 ps). The own checks ran beside the sign-off.

The own checks (scripts/own_checks.sh with ``REVISION=125``, at 8.0 ns) passed four-state, scan shift, utilization
(51.99%, outline 2,244.00 x 1,602.72 um), TopMetal2 and idle power (14.1% of full load: 5.429 of 38.509 mW), and
failed the insertion delay: ``clk_core`` at the slow corner arrives at 1.381 to 3.257 ns (mean 2.611 ns), over the
3.0 ns limit at ``u_peak_track.energy_0[7]``; at the fast corner 0.523 to 1.280 ns. ``clk_fe`` and ``clk_reg`` are
below 2 ns.

The late registers are on the magnitude unit's gated clock ``gclk_mag`` (``u_cg_mag``), which clocks the unit's 324
registers in the region and 537 registers of the peak tracker, from y 242 to 794 um on both sides of ``u_wrk3``. In
F13 the clock gate stood beside its tree's root (3 um of wire, both at y 601 um). In G5 the gate stands at the
region's top edge (x 1,757.8 um, y 427.1 um), the tree's root above the macro (y 601.0 um), and the 660 um of
wire between them cost the gate's weak output (``sg13g2_slgcp_1``) 0.55 ns at the slow corner, with a slew of
0.63 ns at the root's input. A scratch session moved the root to the nearest free site in the gate's row (x 1,599.8
um, 158 um from the gate) and routed the two nets again without a violation: the slow-corner insertion delay fell
to 3.083 ns, still over. A second scratch session moved the clock gate instead, to the nearest free site beside
the tree's root above the macro (x 1,753.9 um, y 646.4 um, 45 um from the root), and routed its four nets again
without a violation: the insertion delay fell to 2.897 ns at the slow corner and 1.212 ns at the fast one, within
the limit. That session's timing was not read: the gate's enable net grows, and every path into or out of the
registers on ``gclk_mag`` sees its clock about 0.3 ns earlier. The next run takes the gate to its tree's root in the
speed grade's flow and judges the timing and the sign-off again.

Base rebuild B1
---------------

The speed grade changed files that the base is built from (the constraints, flow/config.mk, flow/open.tcl,
flow/settings.tcl and the stages' scripts, where ``detailed_placement`` became ``legalize``). B1 rebuilds the base
from a clean clone of commit 49fe2c7 (``make THREADS=10 build/flow/final.gds eco-revision``, at low priority beside
the speed grade's runs); none of those files has changed for the base since. Its stages to detailed routing took
100, 279, 88, 1,090 and 3,406 s, and its routed database equals F13's instance for instance: all 186,201 instances
have the same name, master, place and orientation, and routing logged the same figures (WNS -2.034 ns, TNS
-37.219 ns, hold TNS -0.716 ns). Its ECO took 4,350 s, logged F13's three rounds line for line (642, 53 and 11
cells added; setup +0.299 ns and hold +0.051 ns after the third), and its ECO database also equals F13's instance
for instance (186,399 instances). After the clock-slew repair (1,057 s), the final stage (101 s) and the GDS
(17 s), its final database equals F13's instance for instance (186,398 instances), and its netlist is F13's byte for
byte. Its final DEF and SPEF differ from F13's only in the date lines and in the clone's path, which Yosys writes
into the names of some nets (``.../work/b1/rtl/coho_cmul.v:148...``); with that path and the dates taken out they are
the same files. The GDS differs in its header's date. B1's ECO revision (``make eco-revision`` on that base) also
equals F13's instance for instance (186,688 instances), with the same netlist, the same SPEF apart from dates and
the path, and the same result-pin order (eco/report.tcl's result_pins.rst byte for byte). Since 49fe2c7 no file
under flow/, constraints/, eco/ or rtl/ has changed except flow/grade125.tcl and flow/grade125_reads.tcl, which
only the speed grade reads, so B1 stands for the base and the ECO revision of the current commit: both released
revisions rebuild to F13's layout. The Makefile's changes since (the speed grade's stage reads, the final stage's
source named by a variable, the speed grade's sign-off target) leave the base's stage commands and the files in its
stamps as they were.
