Gaps, clock tree and global route, runs P1 to R3
================================================

Run P1 rebuilt the committed flow and traced every net of the global-route overflow (1,028, of which 804 lay on
gcells of zero capacity over ``u_wrk2`` and ``u_wrk3``) to its nearest named source and sink:

::

    390 u_reg_bridge.middle_q -> u_reg_bridge.xrdata
    270 u_reg_bridge.north_q -> u_reg_bridge.xrdata
    215 u_reg_bridge.tab_wdata -> u_chp, u_smp0, u_smp1
    169 u_reg_bridge.tab_wdata -> u_chp, u_csp, u_smp0, u_smp1
    152 u_reg_bridge.select_q -> u_reg_bridge.west_q

The register bridge sits in the south channel by its pins, and its write bus and read gather cross both middle
rows. About 390 cells had also been placed inside the 80 um middle gap and 40 in the west gap, on the tracks that the
buses need. Run P2 blocked placement in the gaps, which left 764: some 40 to 50 nets more than the two gaps of the
middle south row can carry. Run P3 widened the west gap to 60 um and the middle gap to 100 um, about 100 vertical
tracks more. The die grew to 2,244.00 x 1,602.72 um, expected utilization 49.6%, and the overflow fell to 1.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - utilization
     - GR overflow (M2 / M3 / M4 / M5 / total)
     - GR WNS / TNS (ns)
   * - P1
     - committed flow
     - 51%
     - 267 / 24 / 707 / 30 / 1028
     - -0.89 / -2.1
   * - P2
     - placement blocked in the gaps
     - 51%
     - 183 / 16 / 557 / 8 / 764
     - -1.94 / -6.2
   * - P3
     - gaps of 60 and 100 um
     - 49%
     - 0 / 0 / 1 / 0 / 1
     - -1.13 / -7.5

The worst path at global route in P3 was inside the wipe unit's rotation (``u_wipe.re_sum_q``). The wipe was
pipelined in the RTL after this run.

Clock tree. The six core clock gates and the flip-flops that drive their enables are moved to the root in the
middle of the lane channel. The 14 SRAM clock pins leave the tree before clock_tree_synthesis and are clocked
afterwards by a hand-built branch from the ``clk_core`` port, ahead of the registers, because a second
clock_tree_synthesis on that branch stopped with CTS-0065. Run C1 (buffer distance 100 um and a wire-length repair
of every clock net) reached 3.46 ns of insertion, over the 3.0 ns target. Run C2 (buffer distance 200 um, no
wire-length repair) gave, at the registers:

::

    clk_core slow 2.00-2.80 ns, mean 2.544; fast mean 1.254
    SRAM clock pins 1.20-1.40 ns slow
    result registers 2.25-2.42 ns slow
    clk_fe mean 1.79 ns, clk_reg 0.74 ns
    setup WNS -0.665 -> +0.058 after repair, 368 hold buffers, hold WNS +0.051

The result registers stay on the ordinary leaves, within 300 ps of the mean (see the specification, Clock gating).

Run R1 reached a global route with no overflow (4,088,188 um of wire) and repaired setup to -0.083 ns and hold to
+0.050 ns on global-route parasitics, then stopped on a script error of detailed routing
(``[ERROR DRT-0509] -bottom_routing_layer is deprecated``). Run R2, on the pipelined wipe, placed at 49.9% and built
the tree with latencies of 0.60 (SRAM) to 2.78 ns, then stopped on ``[ERROR GRT-0116] Global routing finished with
congestion`` with one gcell left beside ``u_smp1`` on Metal5. Run R3 routes with congestion allowed and hands a
total overflow of at most 10 to the detailed router. On global-route parasitics it found 353 hold violations,
the worst at the work banks' address pins:

::

    0 |       0 |       0 |            0 |    +0.0% |  -1.909 | -144.383 | u_wrk2.u_macro/B_ADDR[3]

After the tree the same pins met hold with 0.05 ns to spare. The cause is the hand-built SRAM clock branch: one
buf_16 for each middle row drives seven clock pins over up to about 1.1 mm of unbuffered wire, so its latency moves
most when routed wire replaces the estimate. The branch needs a buffer at each macro's clock pin and distance
buffers, or the tree builder once CTS-0065 is understood.

Not yet run: detailed routing to completion, extraction, GDS, DRC, LVS, IR drop, power and the full sign-off.

The layout picture (runs/layout.png) is the clock-tree database of run R2, drawn by scripts/layout_picture.py.
