Closure flow on the frozen RTL, run F5
======================================

Run F5 takes the frozen RTL (4e53d87) through the flow changes made after run F4 for the misses of runs F3 and F4.
It is not a clean-checkout run: it started from the power-grid database of a copy of the flow and ran each stage
from placement on in a working tree whose flow files match the commit that records this run. Placement, the clock
tree and global routing ran on 4 threads, routing on 5, the ECO on 12.

Changes
-------

- Placement holds each register that an SRAM output feeds in front of the output pin while the global placer runs
  (flow/place.tcl). Every read register then stands 22 to 39 um from its pin, against 137 to 358 um in run F3.
- Scan stitching puts a buffer at every scan input (flow/scan_chains.tcl); ``scan_in[0]`` and ``scan_in[1]`` had
  none in runs F3 and F4.
- A memory's read gate takes its macro's local SRAM clock net where that arrives earlier than its place on the
  register tree: 7 of the 10 gates (flow/cts.tcl). The delay buffers that fed only those gates, 9 of them, are
  removed.
- The split of wide and far clock nets leaves a single far load and a clock gate on their wire, and a tree buffer
  whose loads all lie far away in one group moves to them: 47 split buffers and 22 moved tree buffers, against
  131 split buffers in run F3.
- The SDC is read again once the tree is final and again on global-route and routed wires, since its port budgets
  follow the clock latencies (flow/cts.tcl, flow/grt.tcl, flow/eco.tcl).

Clock tree
----------

On the placement estimate (scripts/insertion_delay.sh with no SPEF, not a sign-off figure) the core insertion delay
was 2.741 ns slow at ``u_capture.addr_q[1]`` with a register mean of 2.501 ns, against 2.93 ns in run F3. The
clock-tree stage then ended at setup +0.707 ns and hold -0.001 ns in the functional mode.

Intermediate trees on the same placement, each on the placement estimate, showed where the latency came from:

.. list-table::
   :header-rows: 1

   * - tree
     - latest register (slow)
   * - every read gate on the SRAM branch
     - 3.085 ns at ``u_srf.rdata[0]``, since that macro's branch is the longest
   * - read gates by arrival
     - 3.033 ns at ``u_reg_bridge.south_q[8]``, behind two buffers that the split had added
   * - and far tree buffers moved to their loads
     - 2.870 ns at ``u_reg_bridge.south_q[20]``
   * - and clock gates kept on their wire
     - 2.843 ns at ``u_smp0.u_read_gate.enable_q``
   * - and no split for a single load (the flow of this run)
     - 2.741 ns at ``u_capture.addr_q[1]``

Global route and routing
------------------------

Global routing ended with an overflow of 3 gcells and read WNS -1.508 ns before repair, with the worst paths in the
magnitude unit, and WNS 0.000 ns and hold +0.048 ns after repair in the flow mode (run F3: -0.220 and +0.048). One
pin was over its slew limit at global route (``u_smp1`` A_DIN[21], 0.64 ns against 0.60), and no SRAM read output
was over its load limit. Routing ended with no router violation after two rounds of antenna repair (6,179 s on 5
threads). On the flow's extraction scaled by 1.12 it read WNS -1.089 ns at ``u_magnitude.sq_sum[12]`` (run F3:
-3.645 ns), hold -0.116 ns, and 33 pins over their limits (run F3: 61). The magnitude unit's squaring pipeline is
still the worst path: the placer still splits the unit across the middle-south row.

ECO
---

The first two tries of the ECO stopped in repair with RSZ-0074, where the routes that the global router restored
from the guides missed pins of nets that routing had changed::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place17596/X' and net 'net17595' at grid
    (1465200, 1018800): found route to 6 pins, expected 7

The first try repaired hold on the routed parasitics before the slew and load repair, the second kept run F3's order
(slew and load repair on global-route parasitics). The ECO of the recorded flow repairs on placement estimates
throughout. It ran in 2,136 s: before repair setup -1.089 ns, hold -0.116 ns and 33 pins over their limits; repair
resized 582 cells, inserted 312 buffers in 318 nets and 37 hold buffers, found no setup violation on the estimate,
changed 2,451 cells and routed 4,440 nets again, with two rounds of antenna repair.

The final stage's extraction (slow x1.12) then read WNS -1.982 ns at ``u_magnitude.sq_sum[11]`` (10 endpoints of
the magnitude unit below zero) and hold -0.209 ns at ``scan_out[1]`` (slow) and -0.11 ns there at the fast corner,
against -0.238 and -0.046 ns in runs F3 and F4. The placement estimate does not see the magnitude nets that the
router takes round the macros, so the ECO left them, where run F3's slew and load repair on global-route
parasitics had buffered them. The flow's final report lists 15 pins over their limits, among them two SRAM inputs
(``u_wrk3`` B_DIN[6] at 0.65 ns, ``u_smp1`` A_DIN[21] at 0.63 ns) and six magnitude cells at up to 3.53 ns against
2.51 ns; no SRAM read output is over its load.

F5 is therefore worse than F4 in setup and hold and better in the read-output loads, the scan inputs and the
clock tree. The next ECO must give the slew and load repair global routes that cover every pin, for example by
routing the changed nets again before it reads them, and the magnitude unit must stop straddling the middle-south
row.

Own checks and sign-off
-----------------------

Own checks on F5's GDS and extraction (scripts/own_checks.sh, started by ``make signoff`` in the working tree):

.. list-table::
   :header-rows: 1

   * - check
     - F5
     - F4
   * - four-state reset simulation
     - pass
     - pass
   * - scan shift through the eight chains
     - pass
     - pass
   * - core insertion delay
     - pass: 2.767 ns slow at ``u_capture.sample_q[1]``, register mean 2.303 ns; 1.304 ns fast
     - fail: 3.401 ns slow
   * - utilization and outline
     - pass, 51.49%
     - pass, 51.88%
   * - nothing on TopMetal2
     - pass
     - pass
   * - idle standard-cell power
     - pass, 14.0% (ratio 0.1395; idle 4.924 mW, busy 35.305 mW)
     - pass, 15.0%

The sign-off run that ``make signoff`` starts after the own checks was stopped before it ended, so F5 has no
sign-off verdict, and signoff/pending still carries run F4's figures. The insertion-delay row stays in signoff/pending until
a clean-checkout run of this flow confirms the figure.
