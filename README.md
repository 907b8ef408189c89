# coho-acq

coho-acq is the Doppler-rate differential acquisition engine of a reentry navigation receiver. After plasma
blackout it stores two blocks of 1,024 samples, forms a lag product that turns the Doppler rate into a constant tone,
and searches rate bins by correlating that product against the product-code spectrum with a 1,024-point FFT and its
inverse. A fit command then wipes code and rate off the stored samples, finds the Doppler bin and fits the residual
phase slope with a CORDIC. The block is one flat level, `coho_acq`, in IHP SG13G2 with ten SRAM macros, clocked at
118 MHz.

![placed layout](runs/layout.png)

## Targets and results

Figures are from run F4, `make signoff` from a clean checkout of commit f67e356 (runs/fourth_pass.rst), unless the
source says otherwise. F4 rebuilt every stage and repeated the figures of run F3, the first full pass of the frozen
RTL to GDS (runs/third_pass.rst).

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C | 8.47 ns, 0.25 ns setup uncertainty, 5% OCV | missed by 0.256 ns at 2 endpoints in the magnitude unit; hold missed by up to 0.077 ns at 4 to 8 endpoints | `signoff` slack, run F4 |
| front-end and register clocks | 48.876 ns and 40 ns, asynchronous | met; crossings bounded at 8 ns and listed | `signoff` slack, constrained and crossings, run F4 |
| port budgets | samples 45%, register port 50%, commands and results 40% | met | `signoff` sdc and slack, run F4 |
| slew, load and fanout | Liberty's limits, fanout 8 | fanout met; missed at 1 SRAM input (slew 0.604 ns), 7 SRAM read outputs (up to 95.7 fF) and 2 unbuffered scan inputs | `signoff` electrical, run F4 |
| throughput | `bin_cycles x lanes` at most 13,200 | 10,930 x 1 | bench run `test=workload` |
| size | about 33,000 cells | 35,127 cells after synthesis with one lane | runs/synthesis.rst |
| outline | 1.4:1, 52% utilization | 2,244.00 x 1,602.72 um die, 51.88% | scripts/check_utilization.tcl, run F4 |
| core insertion delay | at most 3.0 ns | 3.401 ns slow at a work bank's read register, missed; registers mean 2.463 ns slow | scripts/insertion_delay.sh, run F4 |
| idle standard-cell power | at most 15% of full load | 15.0% (ratio 0.1498, 5.310 of 35.456 mW, typical corner) | scripts/idle_power.sh, run F4 |
| static IR drop | 3% per rail | 0.56 mV, 0.05% | `signoff` ir, run F4 |
| signals on Metal1 to Metal5, nothing on TopMetal2 | as the specification | met | `signoff` routing, scripts/check_topmetal2.py |
| DRC and LVS | clean | clean | `signoff` drc and lvs, run F4 |
| testbench | self-checking, twelve runs | 12 runs pass; mutants caught 26 of 30 and 18 of 20; coverage 99.4% of lines and 98.9% of branches | `signoff --only lock,design,bench,coverage,mutants` in CI |

The design is not signed off. Run F2, on the RTL before the freeze, passed every check but electrical
(runs/first_pass.rst). Run F3, on the frozen RTL, met the idle power and fanout limits for the first time and failed
slack and electrical (runs/third_pass.rst), and its insertion delay is over the limit. Run F4, `make signoff` from a
clean checkout of the same commits, rebuilt every stage, repeated F3's figures and ended SIGNOFF OPEN with slack and
electrical open (runs/fourth_pass.rst). The items still open are listed in signoff/pending with their figures. The
flow changes made after F4 for these misses are recorded in runs/fifth_pass.rst. The block has no hardened partition, so flat timing is the sign-off's
own.

The RTL is frozen at commit 4e53d87, which gated the SRAM read registers and the register bridge's read gather after
run F1 measured the idle power at 28.7%.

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
