Weak drivers of long routed nets: the driver stage, runs F15 and G8
===================================================================

Run F14, the base of the RTL of commit ba30247, missed setup by 0.355 ns at ``u_magnitude.sq_sum[14]``
(runs/thirteenth_pass.rst, The setup miss). This record gives the flow stage added for that cause, the base run F15
that takes F14's ECO database through it to sign-off, and the speed grade's run G8, which takes G7's routed
database through the ECO, the new stage and sign-off.

The stage
---------

The ECO rounds (flow/eco.tcl) repair on the extracted wires, but the resizer estimates each net that it changes from
placement, and the rounds' own driver step acts only on pins above the libraries' slew and load limits. F14's
``_59310_``, an ``sg13g2_nand2_2`` above ``u_wrk3``, drove 0.40 pF round the macro with a 1.97 ns slew: below the
libraries' 2.5 ns, so no round saw a limit, and the resizer's estimate of the net after its pin swap in round 2
showed the path as met (+0.161 ns in the resizer's table, -0.298 ns on the next extraction).

flow/driver_eco.tcl (commit c2fa545) is a stage between the ECO and the clock-slew repair. It extracts the ECO's
database, walks every path that ends below the 50 ps setup margin at the slow corner (up to 1,000 endpoints), and
gives each standard-cell driver on such a path whose output slew is above the flow's 0.5 ns, and which is not
already an ``sg13g2_buf_8``, an ``sg13g2_buf_8`` beside it. Every other cell is locked while the legaliser places the
buffers, the nets of the new cells lose their wires and the router joins them again, then antennas, fill and a new
extraction follow. Rounds repeat while such a driver is left, three at most; with none the database is saved
unchanged. The stage times the functional mode with the flow's own extraction, like the ECO.

Run F15, the base
-----------------

Run F15 is F14's clone and build folder brought to commit c2fa545, whose stamps matched up to the ECO, and ``make
signoff-base THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record``. The flow started at the new stage on F14's ECO
database; every earlier stage is F14's (8 threads). The speed grade's ECO ran beside it on 7 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - F15
   * - drivers
     - 969
     - round 0: setup -0.355 ns, 2 paths below the margin, 1 driver above 0.5 ns (``_59310_/Y``, 1.970 ns, net
       ``_15892_``, 2 loads); round 1: 1 buffer added, 2 nets routed again, no antenna repair; setup +0.208 ns,
       hold +0.051 ns, no path below the margin
   * - clock_eco
     - 115
     - no clock pin above 140 ps; database saved unchanged
   * - final
     - 80
     - setup +0.208 ns (slow), hold +0.023 ns (fast), functional mode, own extraction
   * - GDS
     - 18
     -

After the stage ``u_magnitude.sq_sum[14]`` has +0.32 ns and ``u_magnitude.sq_carry[15]`` +0.38 ns; the worst
endpoint is ``u_lag_product.lag_y[111]`` at +0.21 ns, which F14 had at the same figure (reports
drivers_0_setup.rpt and drivers_1_setup.rpt of the build).

The own checks on F15's final database passed: four-state (5,273 clock edges, no unknown control output), scan shift
(9,392 bits through 8 chains), utilization 51.80%, nothing on TopMetal2, core insertion delay 2.961 ns slow and
1.209 ns fast (limit 3.0 ns), idle power 14.2% (5.075 of 35.644 mW).

Sign-off. The first sign-off runs, made by ``make signoff-base`` with ``--record``, wrote F15's figures of both
revisions to runs/signoff.csv and ended ``SIGNOFF FAIL`` on one item each: slack itself passed (setup +0.208 ns,
hold +0.051 ns), and the sign-off asked for the pending rows ``coho_acq:slack`` and ``coho_acq_eco:slack``, under
which nothing failed any more, to be removed. Every other check passed in both (base 28, ECO revision 29), and the
timing-model check passed on both revisions. The rows were removed and each revision's sign-off was run again on the
same build, without ``--record``, so that the record check compares the figures (``signoff run
signoff/coho_acq.toml -j 4``, and ``signoff/coho_acq_eco.toml -j 4`` with the base and ECO build folders):

* ``SIGNOFF PASS coho_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults``
* ``SIGNOFF PASS coho_acq_eco: 31 passed; not applicable: rebuilt, levels, faults``

.. list-table::
   :header-rows: 1

   * - item (sign-off of F15, base)
     - figure
   * - setup, functional mode, slow corner
     - +0.208 ns, ``u_lag_product.lag_one`` to ``u_lag_product.lag_y[111]``
   * - hold, functional mode, fast corner
     - +0.051 ns, ``u_peak_track.candidate_final`` to ``u_sequencer.command[9]`` (scan input)
   * - setup and hold, shift mode, slow and fast corners
     - +2.735 ns and +0.051 ns
   * - port skew, ``clk_core``, slow corner
     - 0.233 ns of 0.5 ns
   * - clock-pin slew, typical corner
     - 125.5 ps of 150 ps, ``scan_lockup_2_3/GATE_N``
   * - mutants
     - 28 of 30 and 19 of 20 caught; survivors 22, 28 and 90 (runs/thirteenth_pass.rst); 90.0% by the design's own
       bench alone
   * - coverage
     - 99.81% of lines, 99.48% of branches
   * - cells
     - ``synth_cells`` 50,009, ``logic_cells`` 39,441, 4,691 registers
   * - static IR drop
     - 0.51 mV (0.04%)

The ECO revision built on F15 added 301 cells (port buffers and antenna diodes; nothing resized or moved, clock tree
and macros unchanged; scripts/count_eco_cells.sh), and its own checks passed: utilization 51.91%, core insertion
delay 2.960 ns slow and 1.208 ns fast, idle power 14.2%. Its port report (eco/report.tcl, slow corner): result
outputs +1.603 ns, ``res_ready`` +2.141 ns, command inputs +2.298 ns. The result pins' order along the north edge
follows the result registers' x in this layout, so it differs from release 1.2's; doc/integration.rst gives
F15's table.


Run G8, the speed grade
-----------------------

Run G8 is G7's clone and build folder (a clean clone of commit ba30247; synthesis to routing on 6 threads, routed
WNS -0.435 ns, hold -0.170 ns) brought to commit 8399c3b and then 8639b88 (the driver stage of c2fa545), whose stamps matched up to routing. The
ECO stage ran as ``make REVISION=125 eco THREADS=7`` beside F15; the later stages and the sign-off run as ``make
signoff-125 THREADS=7 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record``.

.. list-table::
   :header-rows: 1

   * - ECO round
     - change
     - after the round (own extraction, slow / fast)
   * - 1
     - 508 cells added, 1,122 resized, 2 routed nets over their limits given a driver buffer, 3 rounds of antenna
       repair; the first detailed route took 60 iterations
     - setup -0.112 ns, hold +0.009 ns, 4 pins over their limits
   * - 2
     - 56 cells added, 174 resized, 1 round of antenna repair
     - setup +0.024 ns, hold +0.022 ns, 2 pins over their limits
   * - 3
     - 16 cells added, 27 resized
     - setup -0.039 ns, hold +0.052 ns, 2 pins over their limits

The ECO's three rounds changed 1,855 cells in all, in 16,974 s on 7 threads beside F15's sign-off, and left
-0.039 ns, three paths below the 50 ps margin.

The driver stage of c2fa545 then listed one driver above 0.5 ns on those paths: ``u_cg_mag.u_icg/GCLK``
(``sg13g2_slgcp_1``, 0.644 ns on ``gclk_mag``, one load), the magnitude unit's clock gate. A propagated path
starts with its launch clock's network, and the stage took that clock pin for a data driver. Its buffer would have
put an ``sg13g2_buf_8`` into the tree between the gate and its root buffer. The run was stopped while that round was
routing, and nothing after the ECO's database is kept. The stage now skips every pin whose net is a clock net (ODB
signal type ``CLOCK``; the flow's database has 1,190 such nets). Its listing, run alone on the saved ECO databases
with the ECO's last extraction, finds no driver on G8's (setup -0.039 ns, 3 paths) and the same one as before on
F15's (``_59310_/Y``, 1.970 ns), so F15's layout is what the changed stage makes of F14's database; F15 itself was
not run again with it.

The speed grade is not signed off at this RTL. Its misses of -0.039 ns are on paths that the driver stage does not
act on; its clock-slew repair, stage reads, final stage and sign-off were not run.

