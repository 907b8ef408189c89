Resets at the sample FIFO and the SRAM inputs: RTL change and runs F14 and G7
=============================================================================

Two faults in how the resets reach the sample FIFO and the SRAMs were found after release 1.2, in the RTL that all
three levels had been signed off with. This record gives both causes, the RTL change of commit ba30247 (with the
FIFO part in d7f6932), the tests that fail before it and pass after it, and the clean-checkout runs F14 (base and
ECO revision) and G7 (speed grade) of the changed RTL.

The faults
----------

``s_axis_tready`` rose for two ``clk_fe`` edges while the core was still in reset. With both resets low and
``rst_fe_n`` released first, the FIFO's core-reset flag in ``clk_fe`` (``u_core_reset_sync``, a ``coho_sync``) read
0, "core running", because the front-end reset had cleared both its stages. Until the synchronized core reset
arrived two edges later, ``coho_fe_rx`` raised ``ready_q`` and two samples were transferred. The mirror flag
``fe_reset_core`` read 0 for two ``clk_core`` edges after a core release while the front end was still in reset.

A core reset that landed on a register write to a memory could write another word. The register bridge's table path
(``tab_select``, ``tab_write``, ``tab_half``, ``tab_addr``, ``tab_wdata``) had an asynchronous clear on the
synchronized core reset, whose assertion is asynchronous, and drives the macros' ``A_MEN``, ``A_WEN``, ``A_ADDR``,
``A_BM`` and ``A_DIN`` through gates alone. A clear that reached those pins inside the macro's setup and hold
window, or reached some address, mask or data bits before the enables, could write a word with some bits cleared.
The request registers of the capture, transform, magnitude, peak-tracker and wipe units and the crossbar's write
data were built the same way. A zero-delay simulation does not show this.

The change
----------

Both reset-flag synchronizers of the sample FIFO reset to "the other side is in reset" (``coho_sync`` parameter
``RESET_VALUE``), so a side released first waits until the other side's release has crossed.

Every register that drives an SRAM's enable, write enable, address, mask or data pins lost its asynchronous clear
and is cleared at a ``clk_core`` edge by ``core_clear``, a synchronous copy of the core reset from
``coho_reset_sync`` (two flip-flops with no reset, high from the second edge after the reset's assertion, released
at the edge that releases ``rst_out_n``). These registers sit on gated clocks, which the reset used to close. The
core unit gates' enable flip-flops now have no asynchronous reset and take ``enable | clear``, so the gates open
during a reset and a pulse is never cut short by an enable cleared between edges. The read gates of the SRAM
wrappers and the front end's gate keep their asynchronous reset, since no path leads from them to an SRAM input. A
request presented at the edge after a reset's assertion is carried out as presented: the registers clear themselves
at that edge, as they do after every access.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - 22c3ea4 (before)
     - ba30247 and later
   * - reset bench ``test=release_order`` (tests/unit/reset)
     - fails: ``s_axis_tready high after clk_fe edge 3 from the front-end release, rst_core_n low`` (and edge 4)
     - passes; ``s_axis_tready`` rises 3 to 5 ``clk_fe`` edges after the later release
   * - reset bench ``test=memory_pins``: core resets swept across register writes to all ten memories, a monitor at
       every SRAM port's synchronous inputs
     - fails: 29 SRAM input changes between edges
     - passes, 0 changes between edges, 8 seeds
   * - reset bench ``test=engine_pins``: core resets during capture, transform, surface update and fit
     - fails: 29 SRAM input changes between edges
     - passes, 0 changes between edges, 32 seeds
   * - scripts/check_reset_paths.sh (Yosys netlist of the RTL in the functional mode)
     - fails: 916 paths from ``rst_core_n`` to SRAM synchronous inputs
     - passes, no path from any reset input
   * - locked top-level bench (12 runs and the schedule bench), every unit bench
     - pass
     - pass

The reset bench is an extra bench of each sign-off configuration, so the sign-off's coverage and mutants checks run
it; at a release only the design's own bench counts. Its runs ``fifo_full`` and ``held_command`` were added for two
mutants that the changed RTL's draw left alive (14, ``ready_q`` stuck at 1 in ``accept``; 97, the register
bridge's ``DECODE`` match stuck at 0 for ``tab_busy``). Three survivors remain, with 28 of 30 and 19 of 20 caught:
22 (``u_rst_core.clear1_q`` takes ``stage2_q`` instead of its inverse, so ``core_clear`` never rises), which
changes the ports only from a start in which a register behind a closed gate holds a live request, a start that a
bench cannot make; 28 (a bit of the transform's priming count that no priming uses); and 90 (``u_rst_reg.stage1_q``
never reset), which lets the register domain leave a reset one ``clk_reg`` edge early, within the specification.
A scratch hash of every output port at every clock edge was the same with and without 22 and 28 over all 17 runs.

Run F14, the base of the changed RTL
------------------------------------

Run F14 is ``make signoff-base THREADS=8 SIGNOFF_JOBS=6`` in a fresh clone of commit ba30247 with an empty build
folder and an empty HOME, started beside run G7. The clone was later brought to commit 49061fb, which changes only
benches, documents, the sign-off configurations' extra bench and the Makefile's ``SIGNOFF_ARGS``; the stamps of
every stage matched. The ECO stage was stopped once, 55 minutes in, by a stop meant for G7 that hit the process
group both runs shared. It was started again from the saved routed database in a second invocation, ``make
signoff-base THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record``, and repeated the first attempt's rounds line for line
(round 1: 502 cells added, 985 resized).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - F14
     - F13
   * - synthesis
     - 72
     - 50,009 cells in the flow's netlist (``synth_cells``)
     - 50,484
   * - placement
     - 266
     -
     -
   * - clock tree
     - 112
     - repair: setup +0.033 ns, 325 hold buffers, hold +0.050 ns
     -
   * - global route
     - 1,222
     - overflow 1 gcell; setup 0.000 and hold +0.049 ns after repair
     - overflow 1 gcell
   * - routing
     - 3,738
     - 0 router violations, 2 rounds of antenna repair; WNS -1.252 ns, TNS -17.3 ns, hold -0.022 ns
     - WNS -2.034 ns, TNS -37.2 ns, hold -0.104 ns
   * - ECO
     - 4,382
     - three rounds, 1,635 cells added, resized, moved or removed; setup -0.298, -0.338 and -0.355 ns after the
       rounds, hold +0.050 ns
     - setup +0.299 ns, hold +0.051 ns
   * - clock_eco
     - 91
     - "0 above 140 ps", worst clock-pin slew 125.5 ps; database saved unchanged
     - one driver resized
   * - final
     - 64
     - setup -0.355 ns, TNS -0.641 ns (slow), hold +0.022 ns (functional mode, own extraction)
     - setup +0.300 ns, hold +0.014 ns

The own checks on F14's final database passed: four-state (5,273 clock edges, no unknown control output), scan
shift (9,392 bits through 8 chains), utilization 51.80%, nothing on TopMetal2, and the core insertion delay at 2.962
ns slow and 1.209 ns fast (limit 3.0 ns; F13: 2.782 ns), and idle power 14.2% (5.077 of 35.646 mW). The sign-off
run ended ``SIGNOFF FAIL coho_acq (not signed off): 28 passed; failed: slack`` (slack 38 of 39 items; crossings,
equiv, gatesim 24 of 24, electrical, clocks, DRC and LVS passed). The ECO revision, built on F14's database with 301
cells added, ended ``SIGNOFF FAIL coho_acq_eco (not signed off): 29 passed; failed: slack``. The timing-model check
passed on both revisions.

The setup miss
--------------

Two endpoints fail, ``u_magnitude.sq_sum[14]`` (-0.355 ns) and ``u_magnitude.sq_carry[15]`` (-0.29 ns), and both
pass through the same net. Read on the final database with the slow SPEF::

     2    0.403    1.970    1.358    9.549 v _59310_/Y (sg13g2_nand2_2)
                   2.048    0.324    9.874 v _59311_/A (sg13g2_or2_1)
     2    0.007    0.106    0.522   10.396 v _59311_/X (sg13g2_or2_1)

``_59310_`` stands at (1,465, 601) um, above ``u_wrk3``, and ``_59311_`` with the rest of the sum's last stage and
the register at (1,470, 427) um, below it. The net runs round the macro and carries 0.40 pF, which a NAND2 drives
with a 1.97 ns slew, within the library's limits, so the ECO's electrical repair leaves it alone and its timing
repair did not buffer it. This is the case that F13's record gives for the magnitude unit's paths round ``u_wrk3``
(1,276 and 1,359 um), which F13 met by 0.300 ns; the changed RTL placed the unit's last sum stage on the other side
of the macro. A buffer at the driver would take about a nanosecond off the path. The speed grade keeps the unit in a
region under ``u_wrk3`` for this reason. Neither fix was tried on F14's database in this session.

Run G7, the speed grade of the changed RTL
------------------------------------------

Run G7 is ``make signoff-125 THREADS=6 SIGNOFF_JOBS=6`` in a second fresh clone of commit ba30247. It was stopped
on purpose once its routed database was saved, to leave the cores to F14. Global route: overflow 0, WNS -0.062 ns
after repair (G6: -0.058 ns). Routing: WNS -0.435 ns, TNS -4.81 ns, hold -0.170 ns (G6: -0.424 and -2.21 ns), in
6,499 s. Its ECO, stage reads and sign-off were not run.

Open
----

* Neither revision nor the speed grade is signed off at this RTL. signoff/pending lists F14's setup miss for both revisions.
* Two runs were started from one shell without their own process groups, so a stop meant for one stopped both.
  Runs are now started with ``setsid``.
* Mutants 22, 28 and 90 survive, as above.
* The reset bench's engine runs hit the SRAM writes by retry, not by a sweep, and the bench's memory read-back
  cannot show damage between edges, since the SRAM models sample only at edges.
