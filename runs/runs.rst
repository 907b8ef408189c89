Runs
====

Every run below was made with the flow in this repository on 8 threads, at the slow corner (1.08 V, 125 C) with 5%
OCV and the specification's uncertainties, with ideal clocks up to placement and the built tree from run C2 on.
Slack at placement is from the placement report, and "GR" from global routing. Hold is timed from the clock-tree
runs on. No run has finished detailed routing yet, so no DRC count exists.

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

Records: synthesis.rst (first synthesis and the lane count), placement.rst (runs 1 to 8), clock_tree.rst (P1 to R3), bench.rst (testbench,
coverage and mutants).
