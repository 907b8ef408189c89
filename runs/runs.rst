Runs
====

Every run below was made with the flow in this repository on 8 threads, at the slow corner (1.08 V, 125 C) with 5%
OCV and the specification's uncertainties, with ideal clocks up to placement and the built tree from run C2 on (runs C3 to E2 and F4 on 10 threads, F3 on 12 up to routing, G7 on 6, and G8 on 6 to routing and 7 after it).
Slack at placement is from the placement report, and "GR" from global routing. Hold is timed from the clock-tree
runs on. "Own extraction" is the flow's nominal OpenRCX extraction; sign-off extracts its own corners.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and change
     - stage
     - WNS / TNS (ns)
     - hold
     - GR overflow (M2 / M4 / total)
     - GR WNS (ns)
     - DRC
     - utilization
   * - 1
     - two lanes, first flow
     - placement
     - -1.98 / -94
     - not timed
     - not finished
     -
     -
     - 51%
   * - 2
     - reset input delays, rebuffer strings removed, repair in the flow mode
     - placement
     - -0.001 / -0.001
     - not timed
     - 228 / 1787 / 2057
     -
     -
     - 51%
   * - 3
     - low-density strips in front of every macro pin edge
     - placement
     - -0.097 / -0.118
     - not timed
     - 266 / 1335 / 1654
     - -4.79
     -
     - 51%
   * - 4
     - north channel 100 um with a 20% blockage over it
     - placement
     - -0.339 / -3.26
     - not timed
     - 1371 / 3331 / 4949
     - -5.16
     -
     - 51%
   * - 5
     - blockage removed
     - placement
     - -0.484 / -1.98
     - not timed
     - 239 / 509 / 787
     - -2.73
     -
     - 51%
   * - 6
     - timing-driven global placement
     - placement
     - 0.000 / 0.000
     - not timed
     - 57 / 98 / 192
     - -1.29
     -
     - 51%
   * - 7
     - one lane; core widened to the macro rows
     - placement
     - 0.000 / 0.000
     - not timed
     - 245 / 368 / 667
     - -2.00
     -
     - 50%
   * - 8
     - flow-only 0.5 ns slew limit in repair_design
     - placement
     - 0.000 / 0.000 (worst +0.832)
     - not timed
     - 267 / 707 / 1028
     - -0.894 / -2.10
     -
     - 50%

   * - P3
     - gaps 60 and 100 um (two-stage wipe not yet in)
     - placement
     - worst slack +0.986
     - not timed
     - 0 / 0 / 1
     - -1.13 / -7.5
     -
     - 49%
   * - C2
     - clock tree on P3, repair at both corners
     - clock tree
     - -0.665 -> +0.058
     - +0.051
     -
     -
     -
     - 49%
   * - R1
     - global route and repair on C2
     - global route
     - -0.083 (GR parasitics)
     - +0.050
     - 0 / 0 / 0
     - -0.083
     - not run
     - 49%
   * - R2
     - pipelined wipe, tree, global route
     - global route (stopped, GRT-0116)
     - +0.043 after the tree
     - hold repaired, 330 buffers
     - 1 gcell
     -
     - not run
     - 49.9%
   * - C3
     - buffered SRAM clock branch (commit ca90f20)
     - clock tree
     - +0.043 after repair
     - +0.050, 220 buffers
     -
     -
     -
     - 51%
   * - G1
     - diodes at every macro pin, antenna repair on the global route
     - global route (stopped, GRT-0232)
     - 0.000 (GR parasitics)
     - -0.015
     - 0 / 0 / 0
     - 0.000
     - not run
     - 51%
   * - G2
     - congestion allowed for the antenna repair
     - global route (stopped after 17 minutes in the maze router)
     - 0.000 (GR parasitics)
     - -0.015
     - 0 / 0 / 0
     - 0.000
     - not run
     - 51%
   * - R4
     - antenna repair moved after detailed routing
     - detailed route
     - -1.366 / -2.66 (own extraction)
     - -0.145
     - 1 gcell
     - 0.000
     - 0 router violations
     - 52%
   * - E1
     - ECO with repair_timing on the routed database
     - ECO (stopped, RSZ-0074)
     - -1.366
     - -0.145
     -
     -
     -
     - 52%
   * - E2
     - ECO by repair_design, sizing and hold buffers (commit c2ff3e9)
     - GDS
     - +0.110 (own extraction); -0.332 / -0.346 at sign-off
     - +0.042 func; -1.416 in shift at sign-off
     -
     -
     - 0 (``signoff`` drc)
     - 52.13%
   * - F2
     - chains, split clock nets, corner-scaled repair, shift exceptions (commit 6109546)
     - GDS
     - +0.126 (own extraction, slow x1.11); met at sign-off
     - +0.031; met at sign-off
     - 3 gcells
     - 0.000
     - see runs/first_pass.rst
     - 52.17%

   * - F3
     - frozen RTL (4e53d87); shared SRAM branch, split held to eight loads, repair margins (commit 75c39f5)
     - GDS
     - -0.238 (own extraction, slow x1.12); -0.256 at sign-off
     - -0.046; -0.077 at sign-off
     - 4 gcells
     - -2.093 before repair, -0.220 after
     - see runs/third_pass.rst
     - 51.88%
   * - F4
     - as F3, ``make signoff`` from a clean checkout of commit f67e356 on 10 threads
     - GDS
     - -0.238 (own extraction, slow x1.12); -0.256 at sign-off
     - -0.046; -0.077 at sign-off
     - 4 gcells
     - -2.093 before repair, -0.220 after
     - see runs/fourth_pass.rst
     - 51.88%
   * - F5
     - read registers at the pins, scan-input buffers, read gates on the SRAM branch, split rules, ECO repair on
       placement estimates (commit 51a8afb); not a clean checkout, 4 to 12 threads
     - GDS
     - -1.089 at routing, -1.982 after the ECO (own extraction, slow x1.12); no sign-off
     - -0.209 (own extraction)
     - 3 gcells
     - -1.508 before repair, 0.000 after
     - see runs/fifth_pass.rst
     - 51.49%
   * - P6
     - magnitude pipeline in a placement region of the lane channel
     - global placement (stopped, GPL-0305)
     -
     -
     -
     -
     -
     -
   * - P7
     - magnitude pipeline registers lifted into the lane channel
     - global route (stopped after 55 minutes)
     - +0.27 after the tree
     - +0.050
     - 1,560 gcells after five iterations (F5's placement: 383)
     -
     - not run
     - 50%
   * - E3 to E5
     - ECO on F5's routed database: routed SPEF alone (E3), fresh global route (E4, RSZ-0074), routed SPEF with
       placement estimates for changed nets (E5)
     - ECO, two rounds
     - -0.607 -> +0.149 (nominal extraction, E5)
     - -0.142 -> +0.020
     -
     -
     - 0 router violations
     -
   * - E6
     - third ECO round with a strong buffer at the driver of each routed net over a library limit
     - ECO, one round
     - +0.148
     - +0.020
     -
     -
     - 0 router violations
     -
   * - F6
     - F5's routed database, ECO rounds E5 and E6, final stage and sign-off of both revisions (commit f24dccb)
     - GDS
     - +0.148 (own extraction, equal to the sign-off's)
     - +0.018
     - 3 gcells (F5)
     - -1.508 before repair, 0.000 after (F5)
     - see runs/sixth_pass.rst
     - 51.61%
   * - F7
     - the flow of commit 5600034 from F5's power grid, 8 threads, not a clean checkout
     - routing (stopped in its antenna round, for F6's sign-off)
     - 0.000 after repair at global route
     - -0.060
     - 2 gcells
     - -1.664 before repair, 0.000 after
     - 0 router violations before the antenna round
     -
   * - F8
     - the flow of commit 71ddb6c (far single clock loads split, chain ends) from F5's power grid
     - global route (stopped, GRT-0228 in timing repair)
     - 0.000 after the tree
     - +0.050 after the tree
     - 2 gcells
     - -2.150 before repair
     - not run
     -
   * - F8A
     - F8's clock tree, slew and timing repair in separate incremental sessions (commit 2f1b277), then routing
     - routing
     - -2.095 at routing at ``u_magnitude.sq_carry[11]`` (own extraction, slow capacitance x 1.12)
     - -0.109
     - 2 gcells
     - -2.150 before repair, -0.218 after
     - 0 router violations after two antenna rounds
     -
   * - E7
     - the ECO stage of commit 0715841 on F8A's routed database, 4 threads
     - ECO (stopped in round 2: signal 11 in the router's pin access after a buffer removal)
     - -2.095 -> -0.189 after round 1 (flow mode)
     - -0.109 -> +0.038
     -
     -
     - 0 router violations after round 1
     -
   * - E7A
     - E7's second round again with buffer removal off (commit 5165150), 5 threads
     - ECO, one round
     - -0.315 in the flow mode (``scan_en`` into ``u_reg_if.xaddr[1]``); +0.07 in the functional mode
     - +0.045
     -
     -
     - 0 router violations
     -
   * - F9
     - ``make signoff`` from a clean clone of 0715841, resumed at 5165150 from the ECO stage, 10 threads
     - GDS, both revisions, sign-off
     - +0.071 (functional mode, own extraction, slow capacitance)
     - +0.051
     - 2 gcells
     - -2.150 before repair, -0.218 after
     - see runs/seventh_pass.rst
     - 51.76%
   * - CT1
     - the clock-tree stage of commit c784e3a (a register on a trunk gets its own buffer) from F9's placement, 4
       threads
     - routing (stopped by the end of a session in its antenna round)
     - 0.000 after repair at global route
     - +0.046 at global route
     - 3 gcells
     - -1.053 before repair, 0.000 after
     - not finished
     -
   * - F10
     - ``make signoff`` from a clean clone of 51aab49 (test inputs untimed into other domains in the flow mode),
       10 threads; signoff/pending emptied (00dd127) before its sign-off
     - GDS, both revisions, sign-off
     - -1.813 / -29.9 at routing; +0.085 after three ECO rounds (functional mode, own extraction, slow
       capacitance)
     - -0.466 at routing, +0.011 final (fast)
     - 1 gcell
     - -0.890 before repair, 0.000 after
     - 0 router violations; see runs/eighth_pass.rst
     - 51.71%
   * - GR4, GR7
     - by hand from F10's global-route database: the clock nets routed again alone after the full global route,
       detailed route (GR4, 5 threads), antenna rounds in a session of their own (GR7, 10 threads)
     - routing
     - -2.130 (functional mode, own extraction, slow capacitance, before any ECO)
     - -0.108
     - 1 gcell
     - as F10
     - 0 router violations after two antenna rounds
     -
   * - F11
     - ``make signoff`` from a clean clone of ac37d18 (route stage in two sessions: clock nets routed again alone,
       antennas in a session of their own), 10 threads
     - GDS, both revisions, sign-off
     - -2.034 / -37.2 at routing; +0.299 after three ECO rounds (functional mode, own extraction, slow
       capacitance)
     - -0.104 at routing, +0.013 final (fast)
     - 1 gcell
     - -0.890 before repair, 0.000 after
     - 0 router violations; insertion 2.902 ns; clock-pin slew 155.45 ps at one pin; see runs/ninth_pass.rst
     - 51.68%
   * - CE1
     - by hand on F11's ECO database: the clock-slew repair (flow/clock_slew.tcl, flow/clock_eco.tcl), 4 threads
     - routing
     -
     -
     -
     - as F11
     - 1 driver resized, its net rerouted from 1,473 to 480 um, 0 router violations; worst clock-pin slew 99.3 ps
     -
   * - F12
     - F11's clone carried on: 23430b6 pulled, ``make final`` (clock-slew repair, final, GDS), then 84f5f2c
       pulled and ``make signoff``, 10 threads
     - GDS, both revisions, sign-off
     - +0.300 (functional mode, own extraction, slow capacitance); sign-off +0.300
     - +0.014 final (fast); sign-off +0.045
     - as F11
     - as F11
     - base SIGNOFF PASS; clock-pin slew 77.8 ps; insertion 2.782 ns; see runs/ninth_pass.rst
     - 51.68%
   * - F13
     - ``make signoff`` from a clean clone of dcd4549 (the clock-slew repair stage in the flow), 10 threads
     - GDS, both revisions, sign-off
     - -2.034 / -37.2 at routing; +0.300 final (functional mode, own extraction, slow capacitance); sign-off
       +0.300
     - -0.104 at routing, +0.014 final (fast); sign-off +0.045
     - 1 gcell
     - -0.890 before repair, 0.000 after
     - 0 router violations; both revisions SIGNOFF PASS; layout F12's to the instance; see runs/tenth_pass.rst
     - 51.68%
   * - P8
     - speed grade at 8.0 ns: the magnitude unit in a region and group of the global placer
     - global placement (stopped, GPL-0305: 153,166 um2 of blockages counted in a region of 104,655 um2)
     -
     -
     -
     -
     - see runs/eleventh_pass.rst
     -
   * - P9 to P12
     - the unit placed alone in the region and the rest round it, in passes (P9 script fault, P10 RSZ-3006, P11 a
       lost lockup latch in the scan stitch, P12 register buses spread over the region)
     - placement (P12: -2.80 after repair, placement estimate)
     -
     -
     -
     -
     - see runs/eleventh_pass.rst
     -
   * - P13
     - the unit moved into the region by a linear squeeze, region from 20 um above ``u_srf``'s pins
     - placement (+0.019 after repair)
     -
     -
     -
     -
     - 40 ``u_srf`` read registers 100 to 191 um from their pins
     -
   * - G1, G2
     - clean clones of cc82b8f and 49fe2c7: region above ``u_srf``'s strip, 42 and 46 rows
     - placement (G1 DPL-0017; G2 stopped)
     - -2.602 after repair (G1); G2 -12.052 before repair
     -
     -
     -
     - see runs/eleventh_pass.rst
     -
   * - P14 to P16
     - the unit moved into the region by rank (P14), the placer's buffers on its nets removed (P15), no join of
       cells outside the region (P16)
     - placement
     - P14 -8.842, P15 -12.291 before repair; P16 -1.909 before, +0.006 after
     -
     -
     -
     -
     -
   * - G3
     - clean clone of 875c516 (P16's flow), 8 threads
     - global route (stopped, DPL-0036 at the macro diodes)
     - +0.006 after placement repair; +0.051 after the tree
     -
     -
     -
     - strip at ``u_srf``'s pins 87% full; a read register 55.7 um from its pin
     -
   * - P17, P18
     - the other cells placed again round the region (P17 all of them, P18 those within 200 um)
     - placement
     - P17 +0.003, P18 +0.020 after repair
     -
     -
     -
     - P17 a ``u_smp1`` read register 52.2 um from its pin; P18 placement check passed (41.3 um at most)
     -
   * - G4
     - clean clone of efbef1e (P18's flow), 8 threads
     - global route (stopped, not converged after 114 iterations, NDR taken off ``clk_core``)
     - +0.020 after placement repair; +0.050 after the tree
     - 281 hold buffers at the tree
     - not converged; 163 in the middle gap after three iterations (F13: 12)
     -
     - see runs/eleventh_pass.rst
     - 50% at placement
   * - G5
     - clean clone of db5b0d3: G4 with Metal2 derated by 0.45 in global routing, 8 threads; the antenna session
       resumed in the next session; stage reads of fa618ec (scratch run, 6 threads) taken into its build
     - GDS, views, own checks and sign-off (``--record``)
     - -0.424 / -2.205 routed (8.0 ns); -0.257 after the ECO (an SRAM read); +0.011 after the stage reads
     - routed -0.068 fast, -0.183 slow; +0.051 fast at the end
     - 0 / 0 / 0
     - -0.351 before repair, -0.058 after
     - clean (sign-off DRC, 0 violations)
     - 51.99%
   * - G5 probe
     - scratch: G5's final database with the magnitude clock tree's root moved to the nearest free site in the
       clock gate's row; again with the gate moved beside the root
     - detailed routing of the two clock nets
     - root moved: not timed; gate moved: +0.011 (read later, runs/twelfth_pass.rst)
     - gate moved: +0.021 fast, in both modes
     -
     -
     - 0 router violations
     - insertion delay 3.083 ns slow (G5: 3.257 ns); with the clock gate moved beside the root instead, 2.897 ns
       slow and 1.212 ns fast
   * - B1
     - the base rebuilt from a clean clone of 49fe2c7, 10 threads, low priority
     - GDS, both revisions (no sign-off)
     - -2.034 / -37.2 at routing, as F13
     - -0.716 TNS at routing, as F13
     - as F13
     - as F13
     - route, ECO and final databases of both revisions F13's instance for instance; see runs/eleventh_pass.rst
     - 51.68%
   * - CG1
     - scratch, 6 threads: the stage reads on G5's clock-slew database, with the magnitude clock gate moved beside
       its tree's root
     - stage reads
     - +0.011 / 0
     - +0.003 fast (``u_sequencer`` scan inputs)
     -
     -
     - 0 router violations
     - insertion delay 2.868 ns slow, 1.192 ns fast
   * - CG2
     - as CG1, with a hold round timed in the stage's own session
     - stage reads (stopped: Tcl error after the script file was edited during the trial)
     - -0.307 read in the session (estimates on the changed nets)
     - +0.003 before, 9 hold buffers
     -
     -
     -
     - not used
   * - CG3
     - as CG2, timed on an extraction in a session of its own (commit 6fdd37c)
     - stage reads
     - +0.011 / 0
     - +0.003 before, +0.051 fast after 9 hold buffers
     -
     -
     - 0 router violations
     - insertion delay 2.868 ns slow, 1.192 ns fast
   * - G5R
     - G5's build at 6fdd37c with CG3's database as its stage reads, 6 threads, ``--release``
     - GDS, views, own checks and sign-off
     - +0.011 / 0 (sign-off)
     - +0.050 fast (sign-off); shift +0.769 / +0.050
     - 0 / 0 / 0 (G5's)
     - -0.058 (G5's)
     - clean (sign-off DRC, 0 violations)
     - 52.00%; SIGNOFF PASS, every own check and the timing models passed; see runs/twelfth_pass.rst
   * - G6
     - clean clone, 8 threads: b48a795 to the clock-slew repair, then 423d447 in the same clone, ``--release``
     - GDS, views, own checks and sign-off
     - -0.424 / -2.206 routed, as G5; +0.011 / 0 (sign-off)
     - +0.049 fast (sign-off); shift +0.769 / +0.049
     - 0 / 0 / 0
     - -0.058
     - clean (sign-off DRC, 0 violations)
     - 52.00%; SIGNOFF PASS, every own check and the timing models passed (insertion delay 2.868 ns); release 1.2
   * - F14
     - clean clone of ba30247 (SRAM request registers cleared at an edge, FIFO reset flags), 8 threads; the ECO
       stage stopped once and started again from the routed database
     - GDS, both revisions, own checks and sign-off (SIGNOFF FAIL on slack alone)
     - -1.252 / -17.3 at routing; -0.355 / -0.641 final (own extraction, slow)
     - -0.022 at routing, +0.022 final
     - 1 gcell
     - 0.000 after repair
     - 0 router violations
     - 51.80%; setup missed at ``u_magnitude.sq_sum[14]`` (a 0.40 pF net round ``u_wrk3``); insertion delay 2.962
       ns; see runs/thirteenth_pass.rst
   * - G7
     - speed grade, clean clone of ba30247, 6 threads
     - routing (stopped there)
     - -0.435 / -4.81 at routing
     - -0.170 at routing
     - 0 / 0 / 0
     - -0.062
     - 0 router violations
     - see runs/thirteenth_pass.rst
   * - F15
     - F14's clone and build at c2fa545, 8 threads: F14's ECO database through the driver stage
       (flow/driver_eco.tcl)
     - GDS, both revisions, own checks and sign-off
     - -0.355 after F14's ECO; +0.208 / 0 after the stage (own extraction) and at sign-off
     - +0.051 fast (sign-off); shift +2.735 / +0.051
     - F14's
     - F14's
     - clean (sign-off DRC)
     - 51.80%; one ``sg13g2_buf_8`` added at a NAND2 on 0.40 pF round ``u_wrk3``; SIGNOFF PASS for both revisions
       (30 and 31 passed) after the pending rows were removed; see runs/fourteenth_pass.rst
   * - G8
     - G7's clone and build at 8639b88, ECO on 7 threads
     - ECO; stopped in the driver stage
     - -0.435 / -4.81 at routing; -0.039 after the ECO (own extraction)
     - +0.052 after the ECO
     - G7's
     - G7's
     - not checked
     - the driver stage took the clock gate output ``u_cg_mag.u_icg/GCLK`` for a data driver and was stopped;
       not signed off; see runs/fourteenth_pass.rst
   * - F16
     - clean clone of 1c530e7 (the register bridge's access sequence cleared at an edge), 8 threads; route stage
       restarted at e33b387 and 4f84dfc (overflow guard), ECO restarted at d22cf69 (full global route of the
       rerouted nets)
     - GDS, both revisions, own checks and sign-off
     - -3.680 / -41.6 at routing (``u_magnitude.sq_sum[12]``); +0.028 after the ECO's three rounds (own extraction)
     - hold TNS -1.431 at routing; +0.049 after the ECO
     - 15 gcells at routing, 13 on three ``clk_fe`` clock nets across ``u_smp1``; 1 in each ECO round
     - 0.000 after repair (hold +0.051)
     - 0 router violations in every round; the first attempt's ECO left 285 Metal5 shorts after 64 iterations;
       sign-off failed ``crossings`` on both revisions (the reset synchronizer's first stage feeds the clear), see
       runs/fifteenth_pass.rst
     -
   * - G9
     - speed grade, clean clone of 1c530e7, 6 threads, restarted at e33b387 and 4f84dfc, ECO at 7686ce7
     - ECO, driver stage and clock-slew repair; stopped in the read-net stage
     - -1.385 / -8.30 at routing (``u_magnitude.srf_wdata[26]``); +0.028 after the ECO (own extraction)
     - hold TNS -1.058 at routing; +0.052 after the ECO
     - 4 gcells at routing, 2 with signal nets; 31 in the ECO's first round
     - -0.015 after repair (hold +0.038)
     - 0 router violations, 2 rounds of antenna repair; ECO 10,161 s; not signed off
     -
   * - F17
     - clean clone of 0dd51d2 (the clear from the synchronized reset alone), 8 threads, lower priority; the clone
       took 35eae73 (reset bench only) before sign-off
     - GDS, both revisions, own checks and sign-off
     - -3.372 at routing (``u_magnitude.sq_carry[6]``); +0.380 after the ECO's two rounds (own extraction) and
       at sign-off (``u_magnitude.sq_sum[15]``)
     - +0.050 fast (sign-off); shift +2.475 / +0.050
     - 1 gcell in each ECO round
     - -0.035 after repair
     - 0 router violations, clean (sign-off DRC); SIGNOFF PASS for both revisions (29 and 30 passed), see
       runs/fifteenth_pass.rst
     - 52% (final stage)
   * - G10
     - speed grade, clean clone of 35eae73, 6 threads
     - ECO, driver stage and clock-slew repair; stopped in the read-net stage
     - -0.870 at routing (``u_magnitude.srf_wdata[35]``); +0.064 after the ECO's three rounds (own extraction)
     - -0.025 at routing; +0.054 after the ECO
     - 0 in every ECO round
     - -0.035 after repair
     - 0 router violations; ECO 7,362 s; two nets of a pin swap in the ECO's second round kept wires to the old
       pins and stopped the read-net stage; not signed off, see runs/fifteenth_pass.rst
     -
   * - F18
     - clean clone of d1d5e6c (the ECO stage routes again the nets of pins whose net changed), 6 threads
     - GDS, both revisions, own checks and sign-off
     - -3.372 at routing; +0.380 after the ECO's two rounds (own extraction) and at sign-off
     - +0.050 fast (sign-off)
     - 1 gcell in each ECO round
     - 0.000 after repair
     - clean (sign-off DRC); SIGNOFF PASS for both revisions (29 and 30 passed), every recorded figure equal to
       F17's, see runs/fifteenth_pass.rst
     - 52%
   * - G11
     - speed grade, clean clone of d1d5e6c, 8 threads; read-net stage and later steps again at b1653ad (setup
       repair after the clock gate's move)
     - GDS, own checks and sign-off
     - -0.870 at routing; +0.038 after the ECO's three rounds; -0.337 after the read-net stage's moves, +0.032 after
       its two repair rounds (own extraction) and at sign-off (``u_magnitude.srf_wdata[8]``)
     - +0.045 fast (sign-off); shift +1.995 / +0.045
     - 0 in every ECO round
     - -0.035 after repair
     - clean (sign-off DRC); the first sign-off failed ``slack`` at -0.326 ns (``u_magnitude.srf_wdata[6]``), the
       second ended SIGNOFF PASS (29 passed), see runs/fifteenth_pass.rst
     - 52.08%

Run F1 is the full sign-off of the E2 layout (runs/first_pass.rst).

Records: synthesis.rst (first synthesis and the lane count), placement.rst (runs 1 to 8), clock_tree.rst (P1 to R3), first_pass.rst (C3 to F1 and the
second pass), third_pass.rst (the frozen RTL to GDS), fourth_pass.rst (the clean-checkout sign-off), fifth_pass.rst (the closure flow's first layout), sixth_pass.rst (closure by violation class, X1 to F8A, and the ECO revision), seventh_pass.rst (the clean-checkout sign-off of both revisions, F9, with E7 and E7A), eighth_pass.rst (F10, and the detoured clock net with the sessions RR1 to RR3 and GR2 to GR4), ninth_pass.rst (F11, the clock-slew repair CE1 and F12), tenth_pass.rst (F13, the clean-checkout sign-off with the clock-slew repair), eleventh_pass.rst (the speed grade: F13's
near-critical endpoints, P8 to P18, G1 to G5 with the stage reads and the base rebuild B1), twelfth_pass.rst (the speed grade's
clock gate at its tree's root: CG1 to CG3, G5R and G6), thirteenth_pass.rst (the resets at the SRAM inputs and the sample FIFO: F14 and G7), fourteenth_pass.rst (the driver stage: F15 and G8), fifteenth_pass.rst (the bridge's access sequence at a core reset: F16 to F18, G9 to G11), bench.rst (testbench, coverage and mutants).
