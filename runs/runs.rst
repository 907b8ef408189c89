Runs
====

Every run below was made with the flow in this repository on 8 threads, at the slow corner (1.08 V, 125 C) with 5%
OCV, the specification's uncertainties and ideal clocks. Slack at placement is from the placement report, and "GR"
from the global-route estimate of flow/report.tcl. No run has reached the clock tree yet, so hold is not timed and
no DRC count exists.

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

Records: synthesis.rst (first synthesis and the lane count), placement.rst (runs 1 to 8), bench.rst (testbench,
coverage and mutants).
