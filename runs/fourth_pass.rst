Clean-checkout sign-off, run F4
===============================

Run F4 is ``make signoff THREADS=10`` in a fresh clone of commit f67e356, with an empty build folder. It rebuilt
every stage from the committed files, from synthesis to GDS, then ran the own checks (scripts/own_checks.sh) and
``signoff run signoff/coho_acq.toml`` in full, without ``--record``. The RTL is the frozen RTL (4e53d87) and the flow
is that of run F3 (runs/third_pass.rst).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - result
   * - synthesis
     - 92
     -
   * - floorplan, scan, power grid
     - 5, 2, 5
     -
   * - placement
     - 294
     - 51.88% utilization at the end of the flow
   * - clock tree
     - 77
     -
   * - global route
     - 4,040
     - overflow 4 gcells; WNS -2.093 ns before repair, -0.220 ns after (flow mode); hold +0.048 ns
   * - routing
     - 3,861
     - no router violation after two rounds of antenna repair; WNS -3.645 ns on the flow's extraction (slow x1.12)
   * - ECO
     - 2,932
     - setup -3.645 ns and 61 pins over their limits before repair; 3,809 cells changed, 6,270 nets routed again,
       two rounds of antenna repair
   * - final, GDS
     - 96, 18
     - WNS -0.238 ns, hold -0.046 ns on the flow's extraction

Every figure above equals run F3's. F3 ran the same flow on the same RTL on 12 and 8 threads, so the flow repeats
its results at these thread counts. The final DEF differs from F3's only in net names that Yosys builds from the
path of the checkout.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset simulation
     - pass
   * - scan shift through the eight chains
     - pass
   * - core insertion delay
     - fail, listed in signoff/pending: 3.401 ns slow at ``u_wrk2.a_rdata[17]`` (limit 3.0 ns); fast 1.672 ns
   * - utilization and outline
     - pass, 51.88%
   * - nothing on TopMetal2
     - pass
   * - idle standard-cell power
     - pass, 15.0% (ratio 0.1498; idle 5.310 mW, busy 35.456 mW, typical corner)

Sign-off
--------

``signoff run signoff/coho_acq.toml`` took 85 minutes (DRC 5,068 s of it) and ended::

    SIGNOFF OPEN coho_acq (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt,
    levels, faults

Both open items are listed in signoff/pending with their figures, and the record check passed: every main figure
lies within 2% of runs/signoff.csv, which run F3 wrote. DRC, LVS, antenna, routing, crossings, structure, clocks,
equivalence, gate-level simulation, IR drop and power passed, as did the lock, design, bench, coverage and mutant
checks. ``make signoff`` exited with 0, since every miss of the own checks and of the sign-off stands in
signoff/pending.

.. list-table::
   :header-rows: 1

   * - open item
     - F4
   * - setup, slow corner
     - -0.256 ns at ``u_magnitude.sq_sum[10]``, 2 of 10,312 endpoints
   * - hold
     - -0.077 ns at ``u_srf`` A_DIN[40] (slow, 4 endpoints); -0.039 ns at ``u_capture.even_q[3]`` SCD (fast, 8
       endpoints); -0.023 ns (typical, 2 endpoints); the same in the shift mode
   * - slew
     - 1 pin, 0.604 ns at ``u_wrk2`` B_DIN[30] (limit 0.595 ns)
   * - load
     - 7 SRAM read outputs over 64 fF at the slow corner, worst 95.65 fF at ``u_wrk3`` A_DOUT[25]
   * - port buffers
     - ``scan_in[0]`` and ``scan_in[1]`` meet their first flops with no buffer

Power (46.648 mW) and the 23,599 timed endpoints are as in F3.

Flow changes after this run
---------------------------

The commits after f67e356 change placement, the clock tree, global routing and the ECO for the misses above.
Run F5 (runs/fifth_pass.rst) is the first layout made with them; run F4's figures stand for commit f67e356 only.
