# coho-acq

coho-acq is the Doppler-rate differential acquisition engine of a reentry navigation receiver. After plasma
blackout it stores two blocks of 1,024 samples, forms a lag product that turns the Doppler rate into a constant tone,
and searches rate bins by correlating that product against the product-code spectrum with a 1,024-point FFT and its
inverse. A fit command then wipes code and rate off the stored samples, finds the Doppler bin and fits the residual
phase slope with a CORDIC. The block is one flat level, `coho_acq`, in IHP SG13G2 with ten SRAM macros, clocked at
118 MHz.

![placed layout](runs/layout.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.47 ns | see runs/runs.rst | |

The design is not signed off. What is open is listed in signoff/pending and in runs/.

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
| `make test` | the test command: the model's self-checks, the lock, design, bench and mutant checks of `signoff`, the flow through placement, the constraint, placement and floorplan checks, and `signoff --early` on the placed database |
| `make model` | regenerates tests/cases/ from the reference model |
| `make place` | synthesis, floorplan, scan, power grid and placement into build/flow/ |
| `make signoff` | every stage and the full sign-off |

build/ may be a link to a folder outside the checkout. Every result is rebuilt from the committed files.
