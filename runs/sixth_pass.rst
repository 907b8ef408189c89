Closure by violation class, runs X1 to F7
==========================================

These runs work on the misses of runs F3 to F5 class by class. None of them is a clean-checkout run. The ECO trials
E3 to E5 start from run F5's routed database, and the placement trials P6 and P7 from its power-grid database, each
in a folder of its own with the flow files of the commit that records it.

Extraction (run X1)
-------------------

The flow timed its corners on its nominal OpenRCX extraction with resistance and capacitance both scaled by 1.12
(slow) and 0.88 (fast). Run F4's sign-off folder holds the sign-off's own extraction (parasitics/slow_1p08V_125C.spef
and its typical and fast copies) next to the flow's nominal final.spef. The sign-off extracts once, with the kit's
rules and the same via resistances as the flow: summed per net over the 54,905 nets that carry parasitics, the
resistance and the capacitance of the two files agree exactly, and the three corner files have the same values.

From that comparison alone the flow was set to time both corners on the nominal extraction, and runs E5, E6 and F6
were made so. That was wrong. The sign-off run of F6 printed how it forms its corners::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

Its corner files differ only in the capacitance unit of their header (``*C_UNIT 1.12 PF`` at the slow corner), which
the X1 comparison did not read. The flow now does the same (flow/scale_spef.py, ``rc_slow`` 1.12 and ``rc_fast``
0.88 in flow/settings.tcl): capacitance alone is scaled, resistance stays nominal. The insertion-delay check, which
had read the nominal SPEF at both corners, now reads each corner's copy (scripts/insertion_delay.sh with
``final_%.spef``).

ECO on routed parasitics (runs E3 to E5)
----------------------------------------

On F5's routed database and the nominal extraction, the ECO stage started from setup -0.607 ns at
``u_magnitude.sq_sum[18]``, hold -0.142 ns and 20 pins over the libraries' limits. The worst path ends in one net
that crosses the middle-south row: ``_62379_`` (sg13g2_xnor2_1) in the lane channel drives the register in the south
channel through 0.235 pF of wire, routed round ``u_wrk3``, at 3.0 ns slew::

     1    0.235    3.002    2.273   10.253 ^ _62379_/Y (sg13g2_xnor2_1)
                   3.012    0.148   10.401 ^ u_magnitude.sq_sum[18]$_DFF_P_/D (sg13g2_sdfrbpq_1)

Of the magnitude unit's registers, 38 of ``sq_sum`` and 30 of ``sq_carry`` lay south of the row and 24 of each north
of it. Run F5's ECO, on placement estimates alone, saw no setup miss on these nets and left them.

.. list-table::
   :header-rows: 1

   * - run
     - parasitics of the repair
     - outcome
   * - E3
     - routed SPEF, no estimate
     - The resizer warned ``EST-0027 no estimated parasitics. Using wire load models`` and sized its new nets as
       if they had no wire: ``wire22951`` (sg13g2_buf_1) was left driving 0.37 pF to four loads up to 420 um
       away. After one round setup read -0.317 ns and 547 pins were over the flow's limit. Stopped.
   * - E4
     - a fresh global route, then global-route estimates
     - The global router rebuilt its routes from the routed wires, which reach some pins by a patch that it does not
       see, and repair stopped at once: ``RSZ-0074 ... net 'net17595' ...: found route to 6 pins, expected 7``.
   * - E5
     - routed SPEF for every net that repair leaves alone, placement estimates for the nets it changes
     - see below

Run E5 repaired in rounds, each followed by the incremental router and timed again on a fresh extraction:

.. list-table::
   :header-rows: 1

   * - round
     - cells added / resized
     - nets routed again
     - setup (ns)
     - hold (ns)
     - pins over the flow's 0.5 ns limit
   * - 0 (F5 routed)
     -
     -
     - -0.607
     - -0.142
     - 20 over the libraries' limits
   * - 1
     - 467 / 704
     - 2,721
     - +0.165
     - -0.080
     - 206
   * - 2
     - 43 / 77
     - 276
     - +0.149
     - +0.020
     - 146

After round 2 only one pin was over a limit of the libraries: ``_57438_/Y`` (sg13g2_nor2_2) drove 0.33 pF against
0.30, a net from the lane channel to a load just south of ``u_wrk3`` that the router takes round the macro. The
resizer had found it (``RSZ-0036 Found 1 capacitance violations``) but estimated the net from placement as 204 um
long and left its driver. The pins over the flow's own 0.5 ns limit are of the same kind and stay within the
libraries' limits (2.5 ns). The third round changed 18 cells and was stopped: it could not see those nets either.

Two changes followed in flow/eco.tcl. A round is now judged on the libraries' limits, as the sign-off judges it,
while repair still works to 0.5 ns. And after repair, each net still over a library limit on its routed wires gets a
strong buffer (sg13g2_buf_8) beside its driver, which takes the routed wire whatever its length. Run E6 is round 3
of E5 with that step, started from E5's second round.

Placement of the magnitude unit (runs P6 and P7)
------------------------------------------------

Both runs tried to keep the squaring pipeline, from its input registers to the energy register, in the lane
channel above ``u_wrk3``, so that only register outputs cross the middle-south row.

P6 put those 296 registers in a placement region over the bottom 200 um of the lane channel, bound for global
placement only. The global placer counted 153,166 um2 of fixed cells in a region of 140,566 um2 and diverged::

    [INFO GPL-0019] Utilization:                   -76.618 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length

P7 placed freely, then lifted the 115 pipeline registers that had landed south of the channel's lower edge to that
edge at the same x, held them and ran the global placer again. Every ``sq_sum``, ``sq_carry`` and ``energy``
register then lay in the lane channel, and at the clock-tree estimate setup was met with +0.27 ns at
``u_magnitude.sq_sum[12]`` and hold +0.050 ns. At global route it failed: after five iterations the overflow was
1,560 gcells against 383 for run F5's placement, all of it in the row's gaps and at the east end of ``u_wrk3``
(x 400 to 600, 1,100 to 1,300 and 1,800 to 2,000 um, y 400 to 600 um), where the pipeline's logic now stood at
79% density beside the gap. The router then began taking the tree's non-default rules off clock nets to relieve
it (``GRT-0273 Disabled NDR (to reduce congestion) for net: clk_core``), and the run was stopped after 55 minutes
in global routing. The lift was taken out of the flow.

ECO rounds of runs E5 and E6
----------------------------

Run E6 started from E5's second round. Repair found the same 112 slews over the flow's 0.5 ns and the one load over
its limit, resized 13 cells, added 4 buffers and one hold buffer, and the new step put a sg13g2_buf_8 at the driver
of ``_57438_``'s net::

    eco: round 1, 1 routed nets over their limits given a buffer at the driver
    eco: round 1, 6 cells added, 13 resized, 0 moved, 0 removed, 38 nets routed again
    eco: round 1, setup 0.148 ns, hold 0.020 ns, 124 pins over their limits

The 124 pins are those over the flow's 0.5 ns target. On the libraries' limits no pin was over, and E6 was stopped
after this round (its script still judged rounds on 0.5 ns). Over E5 and E6 the ECO added 516 cells and resized 794;
every round routed with no router violation after one or two rounds of antenna repair, each round taking 25 to 35
minutes on 6 or 7 threads.

Run F6
------

F6 is E6's database taken through the final stage and the sign-off of both revisions, in a clean clone of commit
f24dccb with F5's synthesis, floorplan and power-grid databases copied in and E6's database as the ECO stage's
output (``make -o build/flow/eco.odb final``, then the steps of ``make signoff`` side by side). It is not a
clean-checkout run. The flow's own timing at the final stage, on the nominal extraction at both corners, read setup
+0.148 ns and hold +0.018 ns.

Own checks on F6 (scripts/own_checks.sh):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset simulation
     - pass
   * - scan shift through every chain of the final netlist
     - pass
   * - core insertion delay
     - pass on the nominal extraction (2.813 ns slow, 1.322 ns fast); with each corner's capacitance as the
       sign-off scales it, 2.981 ns slow at ``u_reg_bridge.west_q[8]`` (register mean 2.402 ns) and 1.242 ns fast
   * - utilization and outline
     - 51.61%, 2,244.00 x 1,602.72 um (3,596,500 um2), aspect 1.400
   * - nothing on TopMetal2
     - pass
   * - idle power
     - 13.9% of full load (ratio 0.1392, 4.920 of 35.344 mW, typical corner)

Clock tree and idle power
-------------------------

On F5's routed database a gated register of the magnitude unit is clocked through the port, the root buffer, one
level-1 buffer, one delay buffer that balances the gate's pin against the ungated sinks, one leaf buffer, the group
gate, and four levels below the gate::

     3    0.150    0.480    0.385    0.385 ^ clk_core (in)
     2    0.065    0.085    0.305    0.690 ^ clkbuf_0_clk_core/X (sg13g2_buf_8)
     2    0.087    0.088    0.180    0.869 ^ clkbuf_1_1__f_clk_core/X (sg13g2_buf_8)
     1    0.052    0.060    0.176    1.045 ^ delaybuf_13_clk_core/X (sg13g2_buf_8)
     2    0.056    0.063    0.155    1.201 ^ clkbuf_leaf_2_clk_core/X (sg13g2_buf_8)
     1    0.010    0.079    0.193    1.394 ^ u_cg_mag.u_icg/GCLK (sg13g2_slgcp_1)

The tree builder takes the gates' clock pins as sinks of the root tree and balances them against the ungated
registers, which hang four levels deep, so the gates sit three buffers below the port although they are placed at
the root. Below a gate the fanout limit of eight needs three or four levels: 3,987 of the 4,366 core registers sit
behind 16 gates. Driving the gates from the root buffer would take three buffer delays, some 0.5 ns at the slow
corner by the path above, out of every gated register, but the ungated registers would then need that much delay on
their own branches, since the builder ignores latencies set on pins. No change was made:
F6's insertion delay met its limit, with 19 ps to spare at the slow corner on the sign-off's capacitance, and its
idle power ratio was 0.1392. The far single loads now split (flow/cts.tcl) add a level to those loads, and on F5's
power grid the clock-tree estimate of the insertion delay rose from 2.741 to 2.788 ns, so the margin is the first
thing to judge on the next routed run.

ECO revision on F6
------------------

``make eco-revision`` ran eco/coho_acq_eco.tcl on a copy of F6's final database in 2,324 s on 4 threads, then the
final stage (100 s), the port report and the GDS. The result pins went to the north edge, 66 pins on Metal2 from x 1,954.08 to 2,203.68 um at
a pitch of 3.84 um, ordered by the x of their registers (build/eco/result_pins.rst, the table in
doc/integration.rst). A new port buffer under each pin takes the pin, and the base's port buffers stay where they
were as the first repeaters of the longer wires, so that no cell of the base moves::

    eco: placement, 296 cells added, 0 resized, 0 moved, 0 removed
    eco: 362 nets routed again
    eco: antennas, 7 cells added, 0 resized, 0 moved, 0 removed
    PASS eco_cells: 303 of at most 1500 standard cells added, removed, resized or moved; clock tree and macros unchanged

scripts/count_eco_cells.sh found the 1,150 cells and 1,135 nets of the clock tree unchanged, and 35 clock nets
routed differently where the router reconnected pins beside rerouted nets. ``make test-eco-cells`` shows the count
failing on two bad databases made from a copy of the base: one with a clock buffer moved ("1 changes to the clock
tree") and one with 1,501 cells moved.

Port slack of the ECO revision at its 4.235 ns budgets, on the nominal extraction (eco/report.tcl):

.. list-table::
   :header-rows: 1

   * - ports
     - slow setup (ns)
     - slow hold (ns)
     - fast setup (ns)
     - fast hold (ns)
   * - ``cmd_data``, ``cmd_valid``
     - +2.748
     - +0.143
     - +3.457
     - +0.061
   * - ``res_ready``
     - +2.815
     - +0.494
     - +3.470
     - +0.203
   * - ``res_data``, ``res_valid``
     - +1.678
     - +1.164
     - +3.057
     - +0.418

Sign-off of F6
--------------

``signoff run signoff/coho_acq.toml --record`` on the base ended::

    FAIL  electrical   19 of 20 items passed, 296 s
            fail pending/*: nothing fails under the pending row coho_acq:electrical: remove the row
    OPEN  slack        38 of 39 items passed, 301 s
            fail setup/func/slow_1p08V_125C: -0.007895 ns (at least 0), u_sample_fifo.rptr_bin_q[1]$_DFFE_PN0P_/Q to u_capture.state_q[0]$_DFFE_PN0P_/D; 1 of 10312 endpoints miss, by 0.007895 ns in all
    FAIL  clocks       19 of 22 items passed, 463 s
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.63294 ns (at most 0.5), u_wrk2.a_rdata[0]$_DFF_P_/CLK at 1.655, mean 2.288; 1 of 122 port registers over
            fail slew/func/typ_1p20V_25C: 266.88 ps (at most 150), u_wrk2.u_read_gate.enable_q$_DFF_PN0_/CLK; 9 of 4693 pins over
    PASS  drc          3 of 3 items passed, 4970 s
    SIGNOFF FAIL coho_acq (not signed off): 26 passed; failed: clocks, electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Every electrical limit was met, so the pending row of F3 and F4 had to go, which is the electrical failure. Hold was
met in both modes at every corner (worst +0.023 ns, fast corner). DRC, LVS, antennas, IR drop (0.44 mV), the
crossings, equivalence, the gate-level simulations and the die-area goal (3,596,504 um2 against 3,600,000) passed.
The run recorded runs/signoff.csv (21 figures).

``signoff run signoff/coho_acq_eco.toml --record`` on the ECO revision ended::

    FAIL  slack        38 of 39 items passed, 293 s
            fail setup/func/slow_1p08V_125C: -0.006211 ns (at least 0), u_sample_fifo.rptr_bin_q[1]$_DFFE_PN0P_/Q to u_capture.state_q[0]$_DFFE_PN0P_/D; 1 of 10312 endpoints miss, by 0.006211 ns in all
    FAIL  clocks       19 of 22 items passed, 435 s
    PASS  frozen       9 of 9 items passed, 506 s
            note: pins: frozen.except allows 66 changes
    PASS  drc          3 of 3 items passed, 4591 s
    SIGNOFF FAIL coho_acq_eco (not signed off): 28 passed; failed: slack, clocks; not applicable: rebuilt, levels, faults, record

Its slack and clock misses are the base's (the ECO keeps the tree and touches no path of the capture unit), and
were not yet in signoff/pending when it ran, hence FAIL rather than OPEN. Equivalence with the frozen RTL, the frozen
table (clock tree, macros, grid and the other pins), electrical, DRC and LVS passed. Its own checks passed: scan
shift, four-state, insertion delay 2.982 ns slow and 1.242 ns fast on each corner's capacitance, utilization
51.72%, nothing on TopMetal2, idle power 13.9%, and the cell count (303 of 1,500).

``make handoff`` wrote the views of both revisions from F6, and ``make check-timing-model`` compared each slow model
with its routed block: 331 arcs each, largest difference 2.3 ps against a tolerance of 30 ps. On the base's model
``make check-timing-model-case`` refused both bad copies (a ``cmd_valid`` setup arc 100 ps later, and no
``res_ready`` setup arc).

The setup miss is a path of the capture unit that the ECO rounds saw with 0.148 ns to spare on the nominal
capacitance; the sign-off times the slow corner at 1.12 times that capacitance (Extraction, above). The clock
failures come from F5's clock-tree changes. The read gate of ``u_wrk2`` takes the early SRAM-branch clock, and a
scan chain ended on one of its read registers, which made that register a port register 0.63 ns ahead of the
mean. The gate's enable flop stayed on the register tree, 594 um from its driver across ``u_wrk2``, and F5's rule
that a single far load keeps its wire left it at 267 ps of slew at the typical corner. Both are answered in the flow
(commit 71ddb6c): a chain no longer ends on a memory read register, and a single load beyond 250 um gets a split
buffer. They were run only up to the clock tree (run F8, below).

The flow after F6 (runs F7, F8 and F8A)
---------------------------------------

F7 ran the flow of commit 5600034 from F5's power grid on 8 threads as a check that the committed stages run: global
routing took 1,119 s with an overflow of 2 gcells, WNS -1.664 ns before repair and 0.000 after, hold -0.060 ns. It
was stopped in routing's antenna round to give F6's sign-off the cores.

F8 ran the flow of commit 71ddb6c (far single clock loads split, no chain end on a read register) from the same
power grid. The clock tree had 71 split buffers (F5: 47), the insertion delay on the placement estimate was 2.788 ns
(F5: 2.741 ns), every chain ended on an ordinary core flop, and the tree stage ended at setup 0.000 ns and hold
+0.050 ns. Global routing (overflow 2, WNS -2.150 ns before repair) then stopped at timing repair's first move::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (146, 42) usage=65535 limit=3400

F8A repeated F8's global-route stage from its clock tree with slew repair and timing repair in incremental sessions
of their own, and completed: WNS -0.218 ns and hold -0.104 ns after repair (``RSZ-0062 Unable to repair all setup
violations``, ``RSZ-0064 Unable to repair all hold checks within margin``), 29 minutes on 6 threads. That split is
now the flow's (commit 2f1b277). Its routing, on 10 threads, ended with no router violation after two antenna rounds
and read WNS -2.095 ns and hold -0.109 ns on the flow's extraction with the sign-off's slow capacitance. The worst
paths are again the magnitude unit's squaring pipeline (``u_magnitude.sq_carry[11]``, ``sq_sum[5]``, ``energy[22]``),
whose nets cross the middle-south row; the ECO stage was not run on it.
