# coho-acq

coho-acq is the Doppler-rate differential acquisition engine of a reentry navigation receiver. After plasma
blackout it stores two blocks of 1,024 samples, forms a lag product that turns the Doppler rate into a constant tone,
and searches rate bins by correlating that product against the product-code spectrum with a 1,024-point FFT and its
inverse. A fit command then wipes code and rate off the stored samples, finds the Doppler bin and fits the residual
phase slope with a CORDIC. The block is one flat level, `coho_acq`, in IHP SG13G2 with ten SRAM macros, clocked at
118 MHz.

![placed layout](runs/layout.png)

## Targets and results

Figures are from run F2, the second full pass to GDS (runs/first_pass.rst), on the RTL before the freeze (commit
be2841e), unless the source says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C | 8.47 ns, 0.25 ns setup uncertainty, 5% OCV | met in both modes at all three corners | `signoff` slack, run F2 |
| front-end and register clocks | 48.876 ns and 40 ns, asynchronous | met; crossings bounded at 8 ns and listed | `signoff` slack, constrained and crossings, run F2 |
| port budgets | samples 45%, register port 50%, commands and results 40% | met | `signoff` sdc and slack, run F2 |
| slew, load and fanout | Liberty's limits, fanout 8 | missed at 4 SRAM inputs (slew), 14 pins (load) and 2 clock buffers (fanout) | `signoff` electrical, run F2 |
| throughput | `bin_cycles x lanes` at most 13,200 | 10,930 x 1 | bench run `test=workload` |
| size | about 33,000 cells | 35,127 cells after synthesis with one lane | runs/synthesis.rst |
| outline | 1.4:1, 52% utilization | 2,244.00 x 1,602.72 um die, 52.17% | scripts/check_utilization.tcl, run F2 |
| core insertion delay | at most 3.0 ns | 2.771 ns slow, 1.397 ns fast (registers mean 2.358 ns slow) | scripts/insertion_delay.sh, run F2 |
| idle standard-cell power | at most 15% of full load | 29.0% (14.23 of 49.09 mW, typical corner), missed; 14.7% on the frozen RTL's clock-tree database | scripts/idle_power.sh, runs F2 and commit 4e53d87 |
| static IR drop | 3% per rail | 0.78 mV, 0.07% | `signoff` ir, run F2 |
| signals on Metal1 to Metal5, nothing on TopMetal2 | as the specification | met | `signoff` routing, scripts/check_topmetal2.py |
| DRC and LVS | clean | clean | `signoff` drc and lvs, run F2 |
| testbench | self-checking, twelve runs | 12 runs pass; mutants caught 26 of 30 and 18 of 20; coverage 99.4% of lines and 98.9% of branches | `signoff --only lock,design,bench,coverage,mutants` in CI |

The design is not signed off. Run F1 ended SIGNOFF FAIL with seven failing checks; run F2 passed 28 checks and failed
only electrical (runs/first_pass.rst). The items still open are listed in signoff/pending with their figures. The block has no hardened
partition, so flat timing is the sign-off's own.

The RTL is frozen at commit 4e53d87, which gated the SRAM read registers and the register bridge's read gather after
run F1 measured the idle power at 28.7%. That RTL has passed the bench, coverage and mutant checks and the flow through
placement in a clean-checkout run of .ci/run, and reached 14.7% idle power on its clock-tree database (estimated parasitics); it has not yet been
routed, so the layout figures above are those of the RTL before it.

The `signoff` command does not measure every target. The project's own checks (scripts/own_checks.sh, run by
`make signoff`) cover the rest: a scan shift through every chain of the final netlist (scripts/scan_shift.sh), a
four-state reset simulation in Icarus (scripts/four_state.sh), core insertion delay at both corners
(scripts/insertion_delay.sh), utilization and outline (scripts/check_utilization.tcl), no shape on TopMetal2
(scripts/check_topmetal2.py) and the idle power ratio (scripts/idle_power.sh). The SDC sets no slew limit on clock
paths, so no own clock-slew check is needed.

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
| `make signoff` | every stage to GDS, the own checks and the full sign-off |

build/ may be a link to a folder outside the checkout. Every result is rebuilt from the committed files.
