Placement, runs 1 to 8
======================

Run 1 placed the first full netlist (two lanes, 107,198 cells before ABC's buffers were removed) on the planned
floorplan. Placement timing at the slow corner was 1.98 ns short. The worst paths were RTL paths:

::

    u_lag_product.lag_y (49 endpoints)        -1.98  from u_fft_ctrl.lag_prime, 30 levels of logic
    u_reg_bridge.xrdata (12)                  -1.15  one-cycle read select over all ten read registers
    g_lane*.u_lane.out_j_q (136)              -0.92  ln_swap fanout into the swap mux and a ripple add

The transform unit's RTL was reworked on these paths before run 2, and the register bridge now gathers read data by
floorplan region in one cycle and selects in the next. From run 2 on, placement met 8.47 ns within 0.1 ns, and
from run 6 on with no negative slack.

Runs 2 to 6 worked on congestion. The global-route estimate overflowed mainly on Metal4, vertically, in front of
the pins of the middle north row and over it. Strips of 30% density in front of every macro pin edge (run 3) and
timing-driven global placement (run 6) brought the overflow from 2,057 to 192. A blockage over the north channel
(run 4) pushed the twiddle and spectrum logic into the lane channel and raised it to 4,949, so it was dropped.

Run 7 placed the one-lane netlist. The die is 2,207.04 x 1,576.26 um, with a core of 2,166.72 x 1,530.90 um and a
lane channel of 495.5 um. With one lane the macro rows, not the cells, set the width, so utilization at placement
is 50%, and the floorplan expects 51.3% once the clock tree is in. Run 8 added a 0.5 ns slew limit for repair_design
in the flow only, because SRAM address pins otherwise missed their 0.6 ns limit.

Run 8 at placement:

::

    wns max 0.000
    tns max 0.000
    worst slack max 0.832
    wns max -0.894    (global-route parasitics)
    tns max -2.104

The worst placed path is the spectrum read path, with 6.79 ns of SRAM clock-to-output, as R12 of the design review
expects. The worst path with global-route parasitics is ``u_wipe.im_carry_q[3]`` to ``u_wipe.pt_im_q[15]``: a
28-level adder of 5.5 ns whose last gate drives a 0.25 pF detoured wire of 2.3 ns.

What is open. The overflow of run 8 (1,028, of which 707 on Metal4) lies over the middle south row, the crossing
that R7 of the design review warned of. Of the 394 overflowing nets, 183 belong to ``u_reg_bridge``, 141 to
``u_magnitude`` and 92 to ``u_wipe``. Runs 7 and 8 differ by a factor of 1.5 in overflow with nearly the same
settings, so one run is not enough to judge a change. No clock tree, hold repair, routing, IR drop or DRC was run.

