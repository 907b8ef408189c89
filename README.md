# coho-acq

coho-acq is the Doppler-rate differential acquisition engine of a reentry navigation receiver. After plasma
blackout it stores two blocks of 1,024 samples, forms a lag product that turns the Doppler rate into a constant tone,
and searches rate bins by correlating that product against the product-code spectrum with a 1,024-point FFT and its
inverse. A fit command then wipes code and rate off the stored samples, finds the Doppler bin and fits the residual
phase slope with a CORDIC. The block is one flat level, `coho_acq`, in IHP SG13G2 with ten SRAM macros, clocked at
118 MHz.

![placed layout](runs/layout.png)

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C | 8.47 ns, 0.25 ns setup uncertainty, 5% OCV | WNS 0.000 ns at placement (run 8); +0.043 ns after the clock tree and repair (run R2); hold missed by 1.9 ns at the SRAM address pins on global-route parasitics (run R3), open | runs/placement.rst, runs/clock_tree.rst |
| front-end and register clocks | 48.876 ns and 40 ns, asynchronous | constrained; crossings bounded at 8 ns | constraints/coho_acq.sdc, `signoff --early` in CI |
| port budgets | samples 45%, register port 50%, commands and results 40% | in the SDC through `at_mean_arrival`, judged by `signoff --early` | CI |
| throughput | `bin_cycles x lanes` at most 13,200 | 10,930 x 1 | bench run `test=workload` under `signoff`, commit 2a87302 |
| size | about 33,000 cells | 35,127 cells with one lane (41,354 with two) | runs/synthesis.rst, scripts/count_cells.sh |
| outline | 1.4:1, 52% utilization | 2,244.00 x 1,602.72 um die, 49.9% expected after the tree (gaps widened for routing) | runs/clock_tree.rst, run R2 |
| pin edges, macro rows, layers, eight chains | as the specification | met | scripts/check_floorplan.tcl, CI |
| core insertion delay | at most 3.0 ns | 2.00 to 2.80 ns at the registers, mean 2.54 ns, slow corner, first tree; no own script on a final layout yet | runs/clock_tree.rst, run C2 |
| idle standard-cell power | at most 15% of full load | not measured | |
| static IR drop | 3% per rail | not measured | |
| testbench | self-checking, twelve runs, 40 s | 12 runs pass in 28 s; mutants caught 26 of 30 and 18 of 20; coverage 99.4% of lines and 98.9% of branches | `signoff --only lock,design,bench,coverage,mutants` in CI, on the RTL of the wipe pipeline commit |

The design is not signed off. It has been placed and given a clock tree, but no run has finished detailed routing,
so no timing, layout, power or deck check of `signoff` has been run on it. The own checks still to be written are
listed in signoff/pending. The block has no hardened partition, so flat
timing is the sign-off's own.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file; the top is `rtl/coho_acq.v` |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tests/ | test cases (tests/cases/), unit testbenches (tests/unit/) |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | synthesis settings and the OpenROAD stages after synthesis |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |

## Use

The tools the project needs are OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, Python 3
with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make test` | the test command: the model's self-checks, the lock, design, bench, coverage and mutant checks of `signoff`, the flow through placement, the constraint, placement and floorplan checks, and `signoff --early` on the placed database |
| `make model` | regenerates tests/cases/ from the reference model |
| `make place` | synthesis, floorplan, scan, power grid and placement into build/flow/ |
| `make signoff` | every stage and the full sign-off |

build/ may be a link to a folder outside the checkout. Every result is rebuilt from the committed files.
