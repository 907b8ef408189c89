# coho-acq

coho-acq is the Doppler-rate differential acquisition engine of a reentry navigation receiver. After plasma
blackout it stores two blocks of 1,024 samples, forms a lag product that turns the Doppler rate into a constant tone,
and searches rate bins by correlating that product against the product-code spectrum with a 1,024-point FFT and its
inverse. A fit command then wipes code and rate off the stored samples, finds the Doppler bin and fits the residual
phase slope with a CORDIC. The block is one flat level, `coho_acq`, in IHP SG13G2 with ten SRAM macros, clocked at
118 MHz. A second revision, `coho_acq_eco`, moves the result port to the north edge by an ECO on the routed base. A
speed grade, `coho_acq_125`, closes the same RTL at 125 MHz with the magnitude unit in a placement region.

![macros (green) and placed cells (grey) of run F17](runs/layout.png)

The picture is run F17's final database, drawn by scripts/placement_picture.py; runs/layout_125.png is the speed
grade's (run G11), with the magnitude unit's region under `u_wrk3`.

## Status

The RTL is that of commit 0dd51d2. Every register that drives an SRAM's enable, write enable, address, mask or data
pins is cleared at a `clk_core` edge by the core's synchronous clear, and so are the register bridge's access
sequence registers that its table path loads from, so a core reset at any moment leaves a table word either
written whole by the open request or untouched. The synchronous clear comes from two registers that follow the
synchronized reset, so the reset synchronizer's first stage feeds only its second. Each side of the sample FIFO
stays in reset until the other side's release has crossed. The reset bench (tests/unit/reset, an extra bench of
every sign-off configuration) and scripts/check_reset_paths.sh fail on the RTL before commit 1c530e7 and pass now.
The bench's run `test=mixed_clear` reaches into the register bridge's registers, which the sign-off's flat mutant
build does not keep, so `make test` runs it on its own (runs/fifteenth_pass.rst).

**Both revisions and the speed grade are signed off at this RTL.** Run F17, a clean clone of the RTL of commit
0dd51d2 built from an empty folder on 8 threads, took the base and the ECO revision to GDS, and their sign-off runs
ended SIGNOFF PASS (29 and 30 checks passed), with every own check and the timing-model check passing. Run F18
repeated it with the ECO stage of commit d1d5e6c on 6 threads and gave the same figures. Run G11 took the speed
grade from an empty folder in a clean clone of d1d5e6c on 8 threads, and its read-net stage again from commit
b1653ad. Its sign-off ended SIGNOFF PASS (29 passed), with every own check and the timing-model check passing
(runs/fifteenth_pass.rst). signoff/pending is empty.

The flow stages flow/driver_eco.tcl, flow/clock_eco.tcl and flow/grade125_reads.tcl act only where they find their
case: in F17 the driver stage found no failing path and the clock-slew repair no clock pin above 150 ps, and both
saved the database unchanged. In G11 the clock-slew repair resized one clock buffer, and the read-net stage moved
the magnitude clock gate beside its root and then repaired setup and hold in two rounds.

Release 1.2 (commit 03fb209) is the last release, of the earlier RTL (commit 4e53d87), signed off by runs F13
(base and ECO revision, runs/tenth_pass.rst) and G6 (speed grade, runs/twelfth_pass.rst). Release 1.1 is commit
36ec3a9 (run F13) and release 1.0 commit 5165150 (run F9, not signed off).

## Targets and results

The base and ECO revisions' figures are from run F17 (runs/fifteenth_pass.rst, RTL of commit 0dd51d2) unless the
source says otherwise, and their slack figures are the sign-off's. The speed grade's are from run G11 (runs/fifteenth_pass.rst, RTL of commit 0dd51d2, the flow of commit b1653ad), and its slack figures are the sign-off's too; its targets are the base's except the
core clock of 8.0 ns (doc/spec.rst, Speed grade coho_acq_125).

| target | specification | base revision | ECO revision | speed grade `coho_acq_125` | source |
|---|---|---|---|---|---|
| core clock, slow corner 1.08 V 125 C | 8.47 ns, 0.25 ns setup uncertainty, 5% OCV | met: setup +0.380 ns (`u_magnitude.sq_sum[15]`), hold +0.050 ns (fast corner); shift mode setup +2.475 ns, hold +0.050 ns | met: setup +0.380 ns, hold +0.050 ns | met at 8.0 ns: setup +0.032 ns (`u_magnitude.srf_wdata[8]`), hold +0.045 ns (fast corner); shift mode setup +1.995 ns, hold +0.045 ns; routed -0.870 ns before the ECO | `signoff` slack |
| front-end and register clocks | 48.876 ns and 40 ns, asynchronous | met; crossings bounded at 8 ns and listed | as the base | met; the sign-off's slack, constrained and crossings checks passed | `signoff` slack, constrained and crossings |
| port budgets | samples 22 ns (45%), register port 20 ns (50%), commands and results 3.4 ns (40%); ECO revision commands and results 4.2 ns (50%) | met; the SDC takes the stricter of time and share | met at 4.235 ns: worst slack +1.669 ns on the result outputs, +2.563 ns on `res_ready`, +2.244 ns on the command inputs (slow corner, eco/report.tcl) | met at the base's times: 3.4 ns binds over 40% of 8.0 ns (3.2 ns) | `signoff` sdc and slack; doc/spec.rst, Port budgets |
| clock tree | built tree, port registers within 500 ps of the mean, clock-pin slew at most 150 ps at the typical corner | met: port skew 0.429 ns on `clk_core` (slow corner; `clk_fe` in the shift mode 0.339 ns against 1.2 ns), clock-pin slew 130.5 ps at most (typical corner) | the base's tree, kept by the ECO: the same figures | met: clock-pin slew 92.1 ps at most, the report's `port_skew_ns` 0.436 ns; the clocks check passed 22 of 22 | `signoff` clocks |
| slew, load and fanout | Liberty's limits, fanout 8 | met | met | met: electrical passed 19 of 19, after the stage reads (before it, two `u_srf` pins over) | `signoff` electrical |
| throughput | `bin_cycles x lanes` at most 13,200 | 10,930 x 1 | same RTL | 10,930 x 1 with the bench at 8.0 ns (`signoff` bench: 17 of 17 passed) | bench run `test=workload` |
| size | about 33,000 cells | the sign-off's `synth_cells`, every cell of the flow's synthesized netlist with its buffers, 50,262; 39,658 logic cells in the final layout (`logic_cells`); F13's RTL counted 35,127 cells in scripts/count_cells.sh (Yosys with the typical library, no buffers) | 299 cells added (port buffers and antenna diodes, nothing resized or moved, clock tree unchanged) of 1,500 (scripts/count_eco_cells.sh) | the base's synthesized netlist, cell for cell (synthesis at 8.0 ns, paths aside) | runs/synthesis.rst, `signoff` size |
| outline | 1.4:1, 52% utilization, die at most 3,600,000 um2 | 2,244.00 x 1,602.72 um, 3,596,504 um2, 51.81% | the base's outline, 51.92% | 2,244.00 x 1,602.72 um, 52.08% | scripts/check_utilization.tcl, `signoff` goals |
| core insertion delay | at most 3.0 ns | met: 2.912 ns slow at `u_reg_bridge.west_q[29]`, 1.187 ns fast, each corner on the sign-off's capacitance; F10 3.335 ns (missed) | 2.911 ns slow | met: 2.825 ns slow at `u_sequencer.stage_data[7]`, 1.180 ns fast, with the magnitude clock gate beside its tree's root; G5 3.257 ns (missed) | scripts/insertion_delay.sh |
| idle standard-cell power | at most 15% of full load | 14.3% (5.097 of 35.562 mW, typical corner) | 14.3% (5.098 of 35.563 mW) | 13.9% (5.330 of 38.364 mW, at 8.0 ns) | scripts/idle_power.sh |
| static IR drop | 3% per rail | 0.41 mV, 0.03% | 0.41 mV, 0.03% | 0.65 mV, 0.05% | `signoff` ir |
| signals on Metal1 to Metal5, nothing on TopMetal2 | as the specification | met | met | met: routing passed, nothing on TopMetal2 | `signoff` routing, scripts/check_topmetal2.py |
| DRC and LVS | clean | clean | clean | clean | `signoff` drc and lvs |
| testbench | self-checking, twelve runs and the schedule bench | 12 runs pass; mutants caught 29 of 30 and 19 of 20 (survivors 28, 90); coverage 99.81% of lines and 99.49% of branches | same RTL | the locked bench at 8.0 ns: 12 runs and the schedule bench pass (17 of 17); coverage 99.81% and 99.49%; mutants caught 29 of 30 and 19 of 20 (survivors 28, 90) | `signoff` bench, coverage and mutants |

The `signoff` command does not measure every target. The project's own checks (scripts/own_checks.sh, run by
`make signoff` for each revision) cover the rest: a scan shift through every chain of the final netlist
(scripts/scan_shift.sh), a four-state reset simulation in Icarus (scripts/four_state.sh), core insertion delay at
both corners on each corner's parasitics (scripts/insertion_delay.sh), utilization and outline
(scripts/check_utilization.tcl), no shape on TopMetal2 (scripts/check_topmetal2.py) and the idle power ratio
(scripts/idle_power.sh). scripts/check_reset_paths.sh, run by `make test`, finds no path in the RTL from a reset input to an SRAM's synchronous inputs, or between edges to the inputs of the register bridge's request registers, and lists the engine units' request registers that a reset reaches. For the ECO revision, scripts/count_eco_cells.sh counts the cells that the ECO added,
resized or moved and fails above 1,500 or on any change to the clock tree. The SDC sets no slew limit on clock paths,
so no own clock-slew check is needed. The block has no hardened partition, so flat timing is the sign-off's own.

The RTL is frozen at commit 0dd51d2 (doc/spec.rst). Release 1.2's RTL is that of commit 4e53d87.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file; the top is `rtl/coho_acq.v` |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tests/ | test cases (tests/cases/), unit testbenches (tests/unit/), benches of the own checks |
| constraints/ | SDC for the `func` and `shift` modes of every level |
| flow/ | synthesis settings, the OpenROAD stages after synthesis, the speed grade's region (flow/grade125.tcl) and read-net stage (flow/grade125_reads.tcl), and the hand-off views |
| eco/ | the ECO revision `coho_acq_eco`, a script on the base's routed database |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration of every level, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |

## Use

The tools the project needs are OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, Python 3
with NumPy, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make test` | the test command: the model's self-checks, the lock, design, bench, coverage and mutant checks of `signoff`, the reset-path check and its cases, the reset bench's run `test=mixed_clear`, the flow through placement, the constraint, placement and floorplan checks, and `signoff --early` on the placed database, for the base and for the speed grade (its lock, design and bench checks, placement, region case and early sign-off) |
| `make model` | regenerates tests/cases/ from the reference model |
| `make place` | synthesis, floorplan, scan, power grid and placement into build/flow/ |
| `make eco-revision` | the ECO revision from the base's routed database into build/eco/ |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC and pin order of every level |
| `make grade` | the speed grade `coho_acq_125` to GDS in build/flow125/ (`REVISION=125`) |
| `make signoff-base` | every stage of both revisions to GDS, the hand-off views, the own checks and the full sign-off of both |
| `make signoff-125` | the same for the speed grade, its stage reads included, its own checks beside its sign-off |
| `SIGNOFF_ARGS=--record` | passes options to every sign-off run of the two targets above, here to record a changed design's figures in runs/signoff.csv |
| `make signoff` | both of the above |

build/ may be a link to a folder outside the checkout. Every result is rebuilt from the committed files.
