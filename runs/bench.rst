Testbench, coverage and mutants
===============================

The top-level testbench (tb/coho_acq_tb.sv) runs twelve times in the sign-off, once for each entry of the bench
list in design.json. Runs B0 and B1 used the groups that CI runs, with three cores and their own output folders:

::

    signoff run signoff/coho_acq.toml --only lock,design,bench,coverage,mutants -j 3 --out ...

Run B0 was made on the bench as it stood before the changes described here, and run B1 on the bench with them. The
RTL is the frozen RTL in both. Each run ended SIGNOFF FAIL on the lock check alone, because
signoff/coho_acq.limits.toml then differed from its locked copy; the file was copied from the lock afterwards. The
sign-off of run F6, on the same bench, passed lock, design, bench (17 of 17), coverage and mutants.

::

    PASS  bench        17 of 17 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  mutants      2 of 2 items passed, 532 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - B0
     - B1
     - bar
   * - lines covered
     - 99.41% (1,523 of 1,532)
     - 99.80% (1,529 of 1,532)
     - 90%
   * - branches covered
     - 98.94% (562 of 568)
     - 99.47% (565 of 568)
     - 90%
   * - mutants caught, general draw
     - 26 of 30
     - 28 of 30
     - 26
   * - mutants caught, control draw
     - 18 of 20
     - 18 of 20
     - 14
   * - wall time of the twelve runs on RTL (``rtl_simulation_s``)
     - 22.0 s
     - 23.3 s
     - 40 s
   * - ``bench_bin_cycles x bench_lanes``
     - 10,930 x 1
     - 10,930 x 1
     - 13,200
   * - wall time of the run
     - 9 min 0 s
     - 8 min 53 s
     -

The mutants check draws 30 mutants over all modules and 20 in control logic from the text of each expression, so
the same draw comes back on every run unless ``--seed`` is given. Every mutant is compiled into one build behind
the plusarg ``+signoff_mutant``, and the runs are made for each mutant in turn until one fails. mutants/mutants.csv in the output
folder gives each mutant's verdict and the run that caught it.

New tests
---------

.. list-table::
   :header-rows: 1

   * - test
     - run
     - what it checks
   * - core reset while the host holds ``reg_req`` eight ``clk_reg`` cycles past ``reg_ack``, at four points
     - ``test=reset_core``
     - ``reg_ack`` stays high until ``reg_req`` falls, although the core drops its side of the handshake. This
       catches mutant 16, which lets ``reg_ack`` fall as soon as the core's acknowledge is gone (monitor "reg_ack
       fell while reg_req was still high").
   * - case ``fit_mismatch``: two fits on the blocks of the fit case, one with the rate term 3,000 low and one with
       the code offset one chip off
     - ``test=fit``
     - The segment sums turn through every quadrant, five of eight with a negative imaginary part in each fit. The
       matched fit never gives one, so bit 21 of the imaginary accumulator was never set. This catches mutant 30.
   * - case ``lane_saturation``: a full-scale code of period 128 at L = 1 against its matched spectrum scaled by
       0.96958
     - ``test=corners,also=saturate``
     - The lanes saturate an inverse-stage product above +32,767 and below -32,768, and a sum of exactly -32,768
       (the model's SAT inputs, tests/cases/lane_saturation/truth.txt). This reaches the saturation branches of
       ``coho_lane``, which no case drove before.

The two cases are written by tests/cases/generate.py, which takes the signals, tables and records from the
reference model in the same way as model/gen_cases.py and asserts the property that each case exists for. ``make
model`` runs only model/gen_cases.py, so the script is run by hand after a change to the model.

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run sees it
   * - 14, ``u_fe_rx.ready_q`` stuck at 1 in the accept term
     - The mutant changes ``s_axis_tready`` only in a cycle in which the front end counts at least six entries
       in the FIFO with ``s_axis_tvalid`` high and ``s_axis_tready`` low. With the three clocks at their stated
       periods the front end never counts more than three (largest count in each of the twelve runs, read in a
       copy of the bench), because the core drains the FIFO faster than the port fills it. No legal input
       reaches the state.
   * - 27, bit 8 of the priming count in ``coho_fft_ctrl``
     - The bit reaches only the butterfly index of the priming cycles of pass 0. Every use of that index (work,
       twiddle and spectrum addresses, crossbar and coefficient selects, the magnitude unit's index register) is
       qualified by the token's operation flag, which is low while priming, so no output changes. The
       sign-off's proof did not finish in its time.
   * - 90, the first stage of the register reset synchronizer not reset
     - The register port leaves reset one ``clk_reg`` edge earlier. The interface specification fixes no time
       from the end of ``rst_reg_n`` to the first acknowledge, so no check can be written from it.
   * - 97, ``tab_busy`` never set in the register bridge
     - A command that arrives while a granted access is open starts up to five core cycles early. Its first
       memory access still comes after the access's own, so no data changes. The only other difference is that
       ``cmd_ready`` stays high through the open access instead of every second cycle. The bench cannot tell from
       the ports in which core cycles an access is open, and an access that is open for one or two cycles would
       give the same pattern, so the specification fixes no observable difference.

Work-bank span check
--------------------

The specification limits a lane's work-bank read to the write of the same word to nine clock edges, the
registered read data included. tests/unit/schedule/coho_acq_schedule_tb.sv checks this at every edge of every work
bank, with always blocks and counters and no assertion. Its top instantiates the whole top-level bench, and the
check is bound to the two-port macro (RM_IHPSG13_2P_256x32_c2_bm_bist), so it watches the read enable and address
of port A and the write enable and address of port B of each work bank. The macro keeps its instance and pin names
in the RTL and in the flattened netlists that the mutants check builds, which a hierarchical reference to the
wrappers does not: with such references the mutants check failed to build the bench (``Can't find definition of
'u_wrk0' in dotted scope/variable: 'bench.dut.u_wrk0'``).

A write is matched to the last read of its word that no write has answered, and the edges from read to write, both
counted, must not exceed nine. A bank that stays idle for nine edges has no write due, so its unanswered reads are
dropped, which separates the read-only stages (inverse stage 9, the fit's Doppler stage) and register reads from
the next stage's writes. A late write is reported with ``$error``, which fails the run.

The check cannot sit in tb/coho_acq_tb.sv. The sign-off's design check refuses a bench that reaches inside the
design, by a hierarchical reference or by a bind (tried in a copy of the repository):

::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/coho_acq_tb.sv:84 dut.u_wrk0
    fail bench/inside: 1 places where the bench reaches inside the design: tb/coho_acq_tb.sv:2596 bind RM_IHPSG13_2P_256x32_c2_bm_bist

The sign-off takes the wrapper as an extra bench of the same top, which its coverage and mutants checks run and a
release does not count:

::

    [[extra_bench]]
    top = "coho_acq_schedule_tb"
    files = ["tb/coho_acq_tb.sv", "tests/unit/schedule/coho_acq_schedule_tb.sv"]
    plusargs = ["+test=fit"]

signoff/coho_acq.toml and signoff/coho_acq_eco.toml list it (since commit 5ffb639), so CI runs the check with the
bench, coverage and mutants. Before that entry was committed, run B2 added it in a copy of the repository and ran ``--only design,bench,coverage,mutants -j 3``: all four checks passed with the same coverage and
mutant figures as B1, and the check ran in the coverage build and in the mutants build on the flattened netlist,
each bank printing ``35840 writes matched to their reads, spans 9 to 9 edges, 0 over 9``. B2 took 11 min 49 s (mutants
708 s), against 8 min 53 s for B1, but its bench check, which does not run the extra bench, also took 345 s against
196 s, so part of the difference is the load on the machine.

tests/unit/schedule/run.sh builds and runs the wrapper alone, with the same RTL and the kit's models, for the plusargs
of one bench run. Run on each of the twelve bench runs, the check matched between 18,432 writes (``test=reset_reg``)
and 419,840 writes (``test=tables``) to their reads, and every span was exactly nine edges, the limit.

To see it fail, a scratch copy of rtl/coho_acq.v delayed the enable, address and data of bank 0's write port by
one register. The workload run stopped at the first late write:

::

    [850655000] %Error: coho_acq_schedule_tb.sv:44: Assertion failed in coho_acq_schedule_tb.bench.dut.u_wrk0.u_macro.u_span.unnamedblk2: word 0 written 10 edges after its read, the limit is 9

Verilator words every ``$error`` as a failed assertion. The check is procedural, and the build has no
``--assert``.

Sample FIFO pointer stages
--------------------------

Each side of the sample FIFO passes the other side's Gray pointer through a two-stage synchronizer and one more
register, which is cleared while the other side's reset flag is high. A reset moves a pointer in several bits at
once, and when the synchronizers take those bits and the two-stage reset flag one edge apart, the extra register
keeps the pointer behind the flag. tests/unit/fifo/tb_fifo.v tests exactly that case. It writes and reads the FIFO
alone and asserts each side's reset 0.2 to 1.1 ns before an edge of the other clock, 40 times each, with the
stream paused before a front-end reset so that the FIFO is empty. A scoreboard fails a read of an entry that was
never written or that is not the oldest one, and the front end's view of the read pointer (writes less
``fifo_level``) must never move back or leave ``fifo_level`` above eight. tests/unit/fifo/run.sh runs it with the
design's synchronizer and with tests/unit/front/coho_sync_random.v, in which a bit that changes within 1.5 ns of an
edge is taken at that edge or the next, each way at random. Three seeds were run.

.. list-table::
   :header-rows: 1

   * - FIFO source
     - design's synchronizer
     - synchronizer that settles either way
   * - rtl/coho_sample_fifo.v
     - pass, seeds 3, 4 and 5
     - pass, seeds 3, 4 and 5
   * - scratch copy, core side without its third stage
     - pass
     - fail, 12 reads of entries never written in 40 front-end resets, on each seed
   * - scratch copy, front-end side without its third stage
     - pass
     - fail, 7 to 9 faults in 40 core resets (``fifo_level`` 9 to 14, view moved from 6 to 0)

The pass with the design's synchronizer shows why the stage needs this model. With both bits and the flag taken at
the same edge, the flag always arrives with the pointer.

Not reached
-----------

The carry word of the spectrum fetch in ``coho_fft_ctrl``, which only two lanes use, the ``test_mode`` bypass of
``coho_reset_sync``, which the functional runs never select, and the default state of ``coho_sequencer``.
