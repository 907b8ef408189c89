Design review
=============

The plan was reviewed against the requirements before design work, in three independent passes: ordinary operation,
limits and errors and mode changes, and budgets. A second reading of the plan and the requirements followed. Each
fault below was shown by a concrete failing case. The cover column names the bench run or flow run that exercises the
fix, and says so where that run has not been made yet. Every bench run named below passes (runs/bench.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - A fit transforms its 1,024 wiped pair sums in place, so once the Doppler peak is known the sums are gone and
       no segment sums can be formed for the CORDIC.
     - serious
     - A second reread wipes code and rate again with the Doppler bin as a linear phase term and forms the eight
       segment sums.
     - bench run ``test=fit``
   * - R2
     - After the 2,048th sample the arm takes two or more ``clk_fe`` edges to fall, so leftover samples enter the
       FIFO and open block A of the next search.
     - serious
     - The front end marks the first sample after the arm rises; capture discards entries until the mark; the input
       valid flag is ungated and cleared while unarmed.
     - bench run ``test=back2back``
   * - R3
     - A table write while idle is acknowledged but lost, because the memory's clock sits behind a closed gate of
       one of its users.
     - serious
     - SRAM clock pins take an ungated early tap; each access is selected by the memory enable.
     - bench run ``test=tables``
   * - R4
     - ``rst_fe_n`` alone returns the FIFO write pointer to 0 while the read pointer stays at 5, so the core sees 11
       entries in an 8-entry FIFO.
     - serious
     - The FIFO is reset as a unit by both resets, each synchronized into the side it clears; an interrupted
       capture ends with error record 3.
     - bench runs ``test=reset_fe`` and ``test=reset_core``; the third stage of each pointer synchronizer by
       tests/unit/fifo, which fails with that stage removed (runs/bench.rst)
   * - R5
     - The spectrum is computed for one lag, but the lag was a command field, so a search with another lag returns
       noise peaks without an error.
     - serious
     - The lag is the LAG register, written with the spectrum; the search command carries no lag.
     - bench run ``test=lag4``
   * - R6
     - The forward butterfly forms ``a - b`` before the twiddle multiply and the stage list had no slot for it; the
       fused middle pass needed eleven cycles.
     - serious
     - The forward add and subtract share the crossbar stage, the inverse ones the rounding stage; passes 9 and 10
       are plain passes whose multipliers take the spectrum.
     - RTL assertions on every lane write (at most nine edges after its read) and on distinct banks, checked
       in the transform unit testbench (tests/unit/transform, Verilator with assertions on); at the top level, a
       procedural checker bound to the work banks' pins (tests/unit/schedule, an extra bench of the sign-off,
       which builds it without assertions) fails a write more than nine edges after its read (runs/bench.rst).
       Placed timing: runs/placement.rst
   * - R7
     - With the wipe unit in the south channel, north-south wires pass only through the two gaps of the
       middle-south row, about 300 tracks for 305 to 350 wires.
     - serious
     - The wipe unit sits at the west end of the lane channel beside the sample banks and takes at most eight chip
       bits a cycle through the west gap.
     - global-route estimate of every placed run, runs/placement.rst and runs/clock_tree.rst: with the gaps widened
       to 60 and 100 um (run P3) one overflowing gcell remained, and run R4 routed with no violation
       (runs/first_pass.rst). In run F3 the placer split the magnitude unit across the middle-south row,
       and one of its nets was routed round the east end of ``u_wrk3`` (1.7 mm, 3.6 ns late before the ECO,
       runs/third_pass.rst; run F4 the same). Run F5 still splits the unit: -1.09 ns at routing and -1.98 ns
       after an ECO on placement estimates (runs/fifth_pass.rst). A placement region for the pipeline stopped the
       global placer (GPL-0305), and lifting its registers into the lane channel quadrupled the overflow in the
       row's gaps (run P7); the ECO on routed parasitics buffers the crossing nets instead (runs E5 and E6,
       runs/sixth_pass.rst). In run F13 the sign-off reads setup +0.300 ns at the slow corner, the worst path still
       in the unit (``u_magnitude.sq_sum[13]``), with global-route overflow in 1 gcell (runs/tenth_pass.rst)
   * - R8
     - A table write refused during a command is acknowledged and the host cannot tell.
     - minor
     - ``reg_err``, registered and valid with ``reg_ack``.
     - bench run ``test=tables``
   * - R9
     - A chip-table write granted at cycle t is still in flight when a fit accepted at t + 1 reads the table.
     - minor
     - No command starts while a granted access is open.
     - bench run ``test=tables``
   * - R10
     - ``x[n] = x[n-L] = -128-128j`` gives a lag product of 32,768, one more than a 16-bit word holds.
     - minor
     - Samples saturate to -127 to +127 on entry.
     - bench run ``test=corners``
   * - R11
     - 0.99 mm2 of macros and 0.81 to 0.85 mm2 of cells at 52% need a core of 3.54 mm2; the earlier die size was
       the core's.
     - minor
     - Core about 2,225 x 1,590 um, die with a 20 um margin, fixed at RTL freeze from the measured area.
     - scripts/check_floorplan.tcl on the placed database, in CI
   * - R12
     - The SRAM clock-to-output was taken at the table's best case; at realistic slew and load the 512-word macros
       give 6.5 ns, 6.8 ns derated.
     - minor
     - The plan carries the realistic figures; read data is registered at the pins and SRAM clocks take an early
       tap.
     - placed timing of the SRAM read paths at the slow corner, runs/placement.rst (6.79 ns clock to output on
       the spectrum read path, met); on the routed layout of run F1 the SRAM clock pins arrive at 1.10 to 2.06 ns
       against 2.03 to 2.77 ns at the registers (scripts/insertion_delay.sh, slow corner)
   * - C1
     - A signal of amplitude 5 with 5 LSB of noise gives a correlation peak of about 0.8 LSB when all twenty
       stages halve, and inverse-stage rounding adds 0.6 LSB of noise, so the peak is lost.
     - serious
     - Inverse stages 0 to 4 keep their gain and saturate; the energy is taken as ``E >>> 4``.
     - bench run ``test=lag4`` (case weak) and the model's floating-point comparison, tests/cases/weak/truth.txt
   * - C2
     - A register request made during a core reset would wait forever if it were never acknowledged.
     - serious
     - A request held through a core reset is carried out after the reset ends and then acknowledged.
     - bench run ``test=reset_core``
   * - C3
     - An asynchronous reset of one domain changes FIFO flags and handshake state inside the setup window of a
       running domain.
     - serious
     - A foreign reset reaches a running domain only through that domain's synchronizer, at assertion and release;
       the handshake address and data flip-flops have no reset.
     - bench runs ``test=reset_fe``, ``test=reset_core``, ``test=reset_reg`` and ``test=reset_random``; timing
       analysis does not see this case, and the sign-off's crossings check on run F2 found each reset, synchronizer
       and held-data crossing in its listed scheme (structure only)
   * - C4
     - The lag could be written during a search while the spectrum write is refused, so later rate bins use the
       wrong lag.
     - serious
     - LAG is held in the core domain and refused with ``reg_err`` while a command runs.
     - bench run ``test=tables``
   * - C5
     - Measured from the clock port, the ECO result output budget of 4.2 ns leaves about 0.8 ns after a 3.0 ns
       launch with 5% OCV, and the ECO may not touch the clock tree.
     - none
     - The case does not hold here: the specification's port budgets count from the mean clock arrival at the
       registers, so 3.985 ns remain from the mean launch at the ECO revision's 4.235 ns, at any insertion delay.
       The result registers stay within 300 ps of the mean.
     - clock-tree stage: result registers at 2.25 to 2.42 ns against a mean of 2.54 ns at the slow corner. The
       ECO revision on run F4's database met every result port at both corners (worst setup slack +1.618 ns at
       the slow corner, runs/sixth_pass.rst)
   * - C6
     - A command and a table access can both be granted in one cycle by two units that each obey their own rule.
     - minor
     - Both are decided at one point in the sequencer; the command wins and the access is refused.
     - bench run ``test=tables``
   * - C7
     - Both resets are low and ``rst_fe_n`` is released first. The FIFO's core-reset flag in ``clk_fe`` is cleared
       by the front-end reset to "core running", so ``s_axis_tready`` rises for two ``clk_fe`` edges while the core
       is still in reset and two samples are taken.
     - serious
     - Both reset-flag synchronizers of the sample FIFO reset to "the other side is in reset".
     - reset bench run ``test=release_order`` (tests/unit/reset), which fails on the earlier RTL with
       ``s_axis_tready`` high at the 3rd and 4th ``clk_fe`` edge after the front-end release
   * - C8
     - A core reset asserted between two edges while a register write is presented to a memory clears the table
       path's address, mask, data and enable registers between edges, inside the macro's setup window, so the
       macro can write another word. The units' own request registers were built the same way.
     - serious
     - Every register that drives an SRAM's enable, write enable, address, mask or data pins is cleared at a
       ``clk_core`` edge from a synchronous copy of the core reset, and the unit clock gates open during a reset
       instead of closing. A write presented at the edge after the reset's assertion is completed as presented.
     - reset bench runs ``test=memory_pins`` and ``test=engine_pins``, whose monitor at every SRAM port fails on
       the earlier RTL with 29 input changes between edges; scripts/check_reset_paths.sh, which found 916 paths
       from ``rst_core_n`` to SRAM inputs in the earlier RTL and finds none now
   * - C9
     - The register bridge is in LOAD and the core reset's clear reaches ``half_q`` before the next edge but
       ``write_q``, ``select_q`` and ``state`` after it. The table path loads the old write with a cleared half
       select, so a rewrite of the high half of product-code spectrum word 341 also writes its low half.
     - serious
     - The bridge's state, memory select, write flag and half select are cleared at an edge by the synchronous
       clear, which is itself a register, and the request synchronizer has no reset. The table path then loads a
       whole request or none at every edge. The clear's two registers follow the synchronized reset alone, so the
       reset synchronizer's first stage feeds only its second.
     - reset bench run ``test=mixed_clear``, in which the reset's branch to ``half_q`` falls 1 ns before the table
       path's edge and the rest 1 ns after it, and which fails on the RTL of commit df68f49 with the low half
       overwritten; scripts/check_reset_paths.sh, which follows a reset into the inputs of SRAM request registers and
       found 236 such paths in the RTL of commit df68f49 and none now; the sign-off's ``crossings``, which failed on
       the RTL of commit 1c530e7 (run F16) and passed on the routed layouts of commit 0dd51d2 in the sign-off runs
       of F17 (both revisions) and G11 (speed grade)

Speed grade coho_acq_125
------------------------

The plan of the speed grade, which closes the frozen RTL at 8.0 ns with the magnitude unit in a placement region,
was reviewed before its first run. Each fault below was shown by a concrete failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - Two register stages planned at the magnitude unit's entry already exist: the unit takes lane 0's output
       registers and registers them again (``pair_i``, ``pair_j``, ``index_a``, ``valid_a``), and F13's worst
       endpoints (``sq_sum``, ``sq_carry``, ``energy``) start at those registers. The stages would change no gate on
       those paths and would reopen the frozen RTL of both signed-off revisions.
     - serious
     - No RTL change. The speed grade is a flow configuration of the frozen RTL, and the placement region is the fix.
     - run G5's routed timing before the ECO (runs/eleventh_pass.rst): WNS -0.424 ns against -0.058 ns at global
       route (F13: -2.034 ns at 8.47 ns, -2.504 ns at 8.0 ns); the worst ``sq_sum`` paths run through 2,651 to
       2,740 um of wire with no net over 408 um, where F13's had 2,560 to 2,720 um with single nets of 1,276 to
       1,359 um round ``u_wrk3``; after the ECO and the stage reads, the unit's worst endpoint is +0.011 ns
   * - S2
     - The planned stages delayed ``valid`` but not the first and last flags, so a second, weaker fit would keep the
       first fit's Doppler bin and the done pulse would fire two cycles early.
     - serious
     - None needed, since S1 removes the stages. Any later stage on that path carries every flag with the data.
     - the testbench's fit runs, unchanged, at 8.0 ns (``signoff run signoff/coho_acq_125.toml --only bench``: 17
       of 17 items passed)
   * - S3
     - Other paths were to be judged at global route, where repair drives the slack to about zero, while detailed
       routing read -2.034 ns in F13. A lane path at +0.30 ns routed at 8.47 ns would be at -0.17 ns at 8.0 ns and
       still read about zero at global route.
     - serious
     - Every endpoint of F13's routed databases below 0.6 ns is listed by unit, and the speed grade is judged at
       detailed routing before the ECO.
     - runs/eleventh_pass.rst: F13's endpoints below 0.6 ns at both periods, before and after the ECO
       (scripts/slack_by_unit.tcl)
   * - S4
     - The command and result budgets were relaxed to 40% of 8.0 ns, 3.2 ns, while the stated time is 3.4 ns and
       the larger external delay binds, which would leave the chip 0.2 ns short.
     - serious
     - The speed grade's limits bind ``cmd_data*``, ``cmd_valid`` and ``res_*`` to 3.4 ns, samples to 22 ns and the
       register port to 20 ns in the functional mode, and the SDC takes the larger delay.
     - the speed grade's SDC (constraints/coho_acq.sdc, ``REVISION=125``) and its sign-off sdc and slack checks
   * - S5
     - A region over x 1,420 to 2,204 um and y 191 to 415 um excludes the surface bank's read registers, its read
       gate, the OR gates of its users and the SRAM branch's buffer at its clock pin, which then stand up to 395 um
       away, and takes 35% of the command pins' span in the east strip. The 512x64 read leaves 0.86 ns at 8.0 ns
       for a short wire only.
     - serious
     - The region starts above the strip at ``u_srf``'s pins, its pin front and the six rows that ``u_srf``'s cells
       fill (42.68 um), and ends 5 um short of the east strip, sized from the unit's measured area.
     - scripts/check_placement.tcl on the speed grade's placement (read registers within 50 um of their pins, no
       region cell in the strip), which refused run P13's placement (40 read registers 100 to 191 um away) and a
       case with one region cell in the strip, and passed G4's (41.3 um at most). In run G5 the full strip left
       the read nets' diodes up to 194 um from their loads, and the ECO buffered the long read nets and moved
       resized read registers up to 333 um away (read path -0.257 ns, two ``u_srf`` pins over their limits in the
       sign-off's electrical check); the stage reads (flow/grade125_reads.tcl) took them back, after which the
       ``u_srf`` reads have +0.578 ns and the electrical check passed. Nine read registers still stand 51 to 108 um
       from their pins on the final database, which no check judges
   * - S6
     - The speed grade has no north-edge revision, so if the north move is approved it has no matching pin-out.
     - minor
     - None in this job. The ECO script would run on the speed grade's routed database at 4.2 ns in a later job.
     - none yet; the README and doc/integration.rst list it as open
   * - S7
     - The 512-word SRAM's delay was understated: at the largest load F13's macro gives 6.56 ns, 6.89 ns derated,
       not 6.4 and 6.8 ns.
     - minor
     - The plan carries 6.56 and 6.89 ns and about 0.85 ns of margin at 8.0 ns.
     - the SRAM read paths in F13's final database timed at 8.0 ns: ``u_srf`` +0.549 ns, ``u_csp`` +0.994 ns
       (runs/eleventh_pass.rst); in run G5 after the stage reads: ``u_srf`` +0.578 ns, ``u_csp`` +0.757 ns
