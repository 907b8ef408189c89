coho-acq integration notes
==========================

``coho_acq`` is delivered as a hard block with GDS, a LEF abstract, Liberty timing models for the slow and fast
corners, the final netlist, SPEF and the SDC of each mode. Two revisions share one RTL: the base revision, and
``coho_acq_eco``, in which the result port sits on the north edge. Both are built by ``make`` from this repository.

Placement in the chip
---------------------

The block is a rectangle of about 2,270 x 1,620 um, long side east-west. Its pins are on Metal2 to Metal5 and its
supply pins are the TopMetal1 straps. TopMetal2 is left to the chip, and no part of the block uses it.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - samples (``s_axis_*``), across the height of the lane channel
   * - east
     - commands (``cmd_*``) in the lower part, results (``res_*``) in the upper part of the base revision
   * - north
     - results (``res_*``) of the ECO revision, in the east 550 um of the edge; free in the base revision
   * - south
     - register port (``reg_*``), scan and test (``scan_*``, ``test_mode``), clocks and resets, between the chip
       table and the surface bank; ``clk_core`` in the middle of that span

Clocks and timing budgets
-------------------------

The three clocks are asynchronous in the functional mode and must come from independent sources or be treated as
such by the chip's constraints. Every input of the block goes straight into a flip-flop and every output comes from
one, so the chip sees one cell of delay and the block's wire at each pin.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - ``s_axis_*``
     - ``clk_fe``
     - 22.0 ns (45%)
     - 19.6 ns (40%)
   * - ``cmd_*``
     - ``clk_core``
     - 3.4 ns (40%); 4.2 ns (50%) in the ECO revision
     - 3.4 ns (40%)
   * - ``res_*``
     - ``clk_core``
     - 3.4 ns (40%); 4.2 ns (50%) in the ECO revision
     - 3.4 ns (40%); 4.2 ns (50%) in the ECO revision
   * - ``reg_*``
     - ``clk_reg``
     - 20.0 ns (50%)
     - 20.0 ns (50%)
   * - every port in ``shift``
     - all, 40 ns
     - 16.0 ns (40%)
     - 16.0 ns (40%)

Budgets count from the mean clock arrival at the block's registers. Each port is driven by sg13g2_buf_2 and loaded
with 25 fF in the block's own sign-off.

Resets and scan
---------------

Each reset is asynchronous at the pin and must stay low for at least 200 ns with all three clocks running. The
interface specification states what each reset alone does. In the ``shift`` mode ``scan_en`` and ``test_mode`` are
high, all clocks run at 25 MHz in phase, and the eight chains run from ``scan_in[i]`` to ``scan_out[i]``.

Power
-----

The block's supply nets are ``VDD`` and ``VSS`` at 1.2 V. The chip connects them from TopMetal2 straps to the
block's vertical TopMetal1 straps. The block's static drop is computed with the feed points on the TopMetal1 straps
where a TopMetal2 strap of the chip would cross them, with the chip's TopMetal2 straps of each rail assumed every
150 um. With those points the block's own drop was 0.76 mV (0.06%) at 60.1 mW of full-load power in run F1, so
nearly all of the 3% is left to the chip's grid, provided the chip's straps do meet the block's straps as assumed.
The drop limit of 3% per rail is shared with the chip's own
grid, so the chip must hold its part of the drop to what the block leaves.
