coho-acq integration notes
==========================

``coho_acq`` is delivered as a hard block in two revisions that share one RTL: the base revision, and
``coho_acq_eco``, in which the result port sits on the north edge. A speed grade of the base, ``coho_acq_125``,
closes the same RTL at 125 MHz (Speed grade coho_acq_125, below). Each revision is handed over as GDS, a LEF
abstract, Liberty timing models at the slow, typical and fast corners, the final netlist, SPEF at each corner, the
SDC of each mode and the pin order. All of them are built by ``make`` from this repository.

The figures below are those of run F17 and its ECO revision, built from the RTL of commit 0dd51d2
(runs/fifteenth_pass.rst). Run F17 ran the whole flow from synthesis in a clean clone, through routing, the ECO
stage, the driver stage (flow/driver_eco.tcl), the clock-slew repair and the final stage to GDS, the views and
sign-off. The driver stage and the clock-slew repair found nothing to change and saved the database unchanged. Both
revisions end SIGNOFF PASS in F17's sign-off runs. No release has been cut from them: release 1.2 (commit 03fb209)
stays the last release, with run F13's figures, of the RTL of commit 4e53d87. The ports and constraints are those of
release 1.2. The order of the result pins along the north edge follows the result registers' places in each layout,
so F17's order differs from release 1.2's and from run F15's (Result pins of the ECO revision, below).

Views
-----

``make handoff`` writes the views of both revisions, the base into ``build/flow/handoff`` and the ECO revision into
``build/eco/handoff``. The files are named after the revision (``coho_acq`` or ``coho_acq_eco``). In both revisions
the cell, the GDS top cell and the netlist module are ``coho_acq``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - how it is made
   * - ``NAME.gds``
     - layout
     - the revision's final GDS, copied
   * - ``NAME.lef``
     - abstract with pins and obstructions
     - OpenROAD ``write_abstract_lef -bloat_occupied_layers``, with the obstructions widened to the outline
   * - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - timing models
     - OpenROAD ``write_timing_model``, one session for each corner with only that corner's libraries loaded
   * - ``NAME.v``
     - final netlist, without fill cells
     - the revision's final netlist, copied
   * - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - parasitics
     - the nominal OpenRCX extraction (typical), and copies whose capacitance unit scales it by 1.12 (slow) and
       0.88 (fast)
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of each mode
     - the block's SDC read in that mode and revision on the routed database, written by OpenSTA ``write_sdc``
   * - ``NAME_pins.csv``
     - pin order: pin, direction, edge, layer, x, y
     - read from the routed database, each edge in order along it

``make handoff`` never runs the flow. It takes the revision's final database, GDS, netlist and SPEF as they are, and
stops with a message when one is missing. The views are written again when the content of one of those files, or of
the scripts and constraints that make them, changes. On two threads the base views of run F4 took 115 s.

The corners are those of the block's own sign-off.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - nominal resistance, capacitance x 1.12
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - nominal resistance, capacitance x 0.88

The kit has no SRAM view at -40 C, so the fast corner pairs the cells at -40 C with the SRAMs at -55 C. The kit's
OpenRCX rules have one process corner, so the slow and fast parasitics are the nominal extraction with its
capacitance scaled, as the block's sign-off forms them, and the figures that rest on them are estimates.

Placement in the chip
---------------------

The block is a rectangle of 2,244.00 x 1,602.72 um, long side east-west, with the core 20.16 um inside the east and
west edges and 22.68 um inside the north and south edges. Its signal pins lie on the die edge, on Metal3 on the west
and east edges and on Metal2 on the south edge. Its supply pins are the TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - base revision
   * - west
     - samples (``s_axis_*``), 18 pins
     - y 782.9 to 818.6 um, beside the lane channel
   * - east
     - commands (``cmd_*``), 50 pins
     - y 255.8 to 780.8 um
   * - east
     - results (``res_*``), 66 pins
     - y 822.8 to 959.3 um; on the north edge, in its east 550 um, in the ECO revision
   * - south
     - register port (``reg_*``), scan and test, clocks and resets, 106 pins
     - x 887.5 to 1,204.3 um, between the chip table and the surface bank; clocks and resets at x 1,117.9 to
       1,127.5 um, ``clk_core`` at x 1,121.76 um

The pin order file gives every pin's position. The abstract obstructs Metal1 to TopMetal1 over the whole outline, so
the chip places nothing inside the block, routes across it on TopMetal2 only, and reaches each signal pin from
outside the outline on the pin's own layer.

Inside the block, each SRAM has a 5 um halo without rows, and a 20 um strip in front of its pin edge takes cells at
no more than 30% density. The gaps between the macros of the two middle rows hold no cells, because every wire
between the channels passes them. The SRAMs block Metal1 to Metal4, and only the Metal5 straps cross them. None of
this reaches beyond the outline.

Result pins of the ECO revision
-------------------------------

In ``coho_acq_eco`` the 66 pins of the result record leave the east edge for the north edge, east of ``u_twd``,
where the base floorplan keeps 550 um free. Every other pin stays where the base puts it. The order follows the
x of each pin's result register (for ``res_ready``, its first load), west to east, so that the wires that leave the
registers northwards do not cross. The table is written by eco/coho_acq_eco.tcl from run F17's database and gives
the die edge as y; the pin order file of the revision's views gives the same x and the pin's centre
(y 1,602.36 um).

The pins are 0.20 by 0.72 um on Metal2, 3.84 um apart, at the die's north edge (y 1,602.72 um), in this order
from west to east.

.. csv-table:: Result pins of the ECO revision on the north edge
   :header: "Port", "x (um)", "y (um)", "Register or load"

   "res_ready", 1954.08, 1602.72, "_67096_"
   "res_valid", 1957.92, 1602.72, "u_sequencer.res_valid$_DFF_PN0_"
   "res_data[20]", 1961.76, 1602.72, "u_sequencer.res_data[20]$_DFFE_PN0P_"
   "res_data[6]", 1965.60, 1602.72, "u_sequencer.res_data[6]$_DFFE_PN0P_"
   "res_data[10]", 1969.44, 1602.72, "u_sequencer.res_data[10]$_DFFE_PN0P_"
   "res_data[51]", 1973.28, 1602.72, "u_sequencer.res_data[51]$_DFFE_PN0P_"
   "res_data[14]", 1977.12, 1602.72, "u_sequencer.res_data[14]$_DFFE_PN0P_"
   "res_data[4]", 1980.96, 1602.72, "u_sequencer.res_data[4]$_DFFE_PN0P_"
   "res_data[53]", 1984.80, 1602.72, "u_sequencer.res_data[53]$_DFFE_PN0P_"
   "res_data[2]", 1988.64, 1602.72, "u_sequencer.res_data[2]$_DFFE_PN0P_"
   "res_data[7]", 1992.48, 1602.72, "u_sequencer.res_data[7]$_DFFE_PN0P_"
   "res_data[18]", 1996.32, 1602.72, "u_sequencer.res_data[18]$_DFFE_PN0P_"
   "res_data[22]", 2000.16, 1602.72, "u_sequencer.res_data[22]$_DFFE_PN0P_"
   "res_data[50]", 2004.00, 1602.72, "u_sequencer.res_data[50]$_DFFE_PN0P_"
   "res_data[5]", 2007.84, 1602.72, "u_sequencer.res_data[5]$_DFFE_PN0P_"
   "res_data[32]", 2011.68, 1602.72, "u_sequencer.res_data[32]$_DFFE_PN0P_"
   "res_data[49]", 2015.52, 1602.72, "u_sequencer.res_data[49]$_DFFE_PN0P_"
   "res_data[17]", 2019.36, 1602.72, "u_sequencer.res_data[17]$_DFFE_PN0P_"
   "res_data[12]", 2023.20, 1602.72, "u_sequencer.res_data[12]$_DFFE_PN0P_"
   "res_data[13]", 2027.04, 1602.72, "u_sequencer.res_data[13]$_DFFE_PN0P_"
   "res_data[48]", 2030.88, 1602.72, "u_sequencer.res_data[48]$_DFFE_PN0P_"
   "res_data[1]", 2034.72, 1602.72, "u_sequencer.res_data[1]$_DFFE_PN0P_"
   "res_data[19]", 2038.56, 1602.72, "u_sequencer.res_data[19]$_DFFE_PN0P_"
   "res_data[52]", 2042.40, 1602.72, "u_sequencer.res_data[52]$_DFFE_PN0P_"
   "res_data[47]", 2046.24, 1602.72, "u_sequencer.res_data[47]$_DFFE_PN0P_"
   "res_data[0]", 2050.08, 1602.72, "u_sequencer.res_data[0]$_DFFE_PN0P_"
   "res_data[55]", 2053.92, 1602.72, "u_sequencer.res_data[55]$_DFFE_PN0P_"
   "res_data[39]", 2057.76, 1602.72, "u_sequencer.res_data[39]$_DFFE_PN0P_"
   "res_data[16]", 2061.60, 1602.72, "u_sequencer.res_data[16]$_DFFE_PN0P_"
   "res_data[28]", 2065.44, 1602.72, "u_sequencer.res_data[28]$_DFFE_PN0P_"
   "res_data[8]", 2069.28, 1602.72, "u_sequencer.res_data[8]$_DFFE_PN0P_"
   "res_data[46]", 2073.12, 1602.72, "u_sequencer.res_data[46]$_DFFE_PN0P_"
   "res_data[3]", 2076.96, 1602.72, "u_sequencer.res_data[3]$_DFFE_PN0P_"
   "res_data[24]", 2080.80, 1602.72, "u_sequencer.res_data[24]$_DFFE_PN0P_"
   "res_data[25]", 2084.64, 1602.72, "u_sequencer.res_data[25]$_DFFE_PN0P_"
   "res_data[9]", 2088.48, 1602.72, "u_sequencer.res_data[9]$_DFFE_PN0P_"
   "res_data[29]", 2092.32, 1602.72, "u_sequencer.res_data[29]$_DFFE_PN0P_"
   "res_data[45]", 2096.16, 1602.72, "u_sequencer.res_data[45]$_DFFE_PN0P_"
   "res_data[61]", 2100.00, 1602.72, "u_sequencer.res_data[61]$_DFFE_PN0P_"
   "res_data[54]", 2103.84, 1602.72, "u_sequencer.res_data[54]$_DFFE_PN0P_"
   "res_data[43]", 2107.68, 1602.72, "u_sequencer.res_data[43]$_DFFE_PN0P_"
   "res_data[34]", 2111.52, 1602.72, "u_sequencer.res_data[34]$_DFFE_PN0P_"
   "res_data[35]", 2115.36, 1602.72, "u_sequencer.res_data[35]$_DFFE_PN0P_"
   "res_data[44]", 2119.20, 1602.72, "u_sequencer.res_data[44]$_DFFE_PN0P_"
   "res_data[11]", 2123.04, 1602.72, "u_sequencer.res_data[11]$_DFFE_PN0P_"
   "res_data[60]", 2126.88, 1602.72, "u_sequencer.res_data[60]$_DFFE_PN0P_"
   "res_data[40]", 2130.72, 1602.72, "u_sequencer.res_data[40]$_DFFE_PN0P_"
   "res_data[30]", 2134.56, 1602.72, "u_sequencer.res_data[30]$_DFFE_PN0P_"
   "res_data[38]", 2138.40, 1602.72, "u_sequencer.res_data[38]$_DFFE_PN0P_"
   "res_data[23]", 2142.24, 1602.72, "u_sequencer.res_data[23]$_DFFE_PN0P_"
   "res_data[33]", 2146.08, 1602.72, "u_sequencer.res_data[33]$_DFFE_PN0P_"
   "res_data[26]", 2149.92, 1602.72, "u_sequencer.res_data[26]$_DFFE_PN0P_"
   "res_data[59]", 2153.76, 1602.72, "u_sequencer.res_data[59]$_DFFE_PN0P_"
   "res_data[37]", 2157.60, 1602.72, "u_sequencer.res_data[37]$_DFFE_PN0P_"
   "res_data[36]", 2161.44, 1602.72, "u_sequencer.res_data[36]$_DFFE_PN0P_"
   "res_data[21]", 2165.28, 1602.72, "u_sequencer.res_data[21]$_DFFE_PN0P_"
   "res_data[41]", 2169.12, 1602.72, "u_sequencer.res_data[41]$_DFFE_PN0P_"
   "res_data[58]", 2172.96, 1602.72, "u_sequencer.res_data[58]$_DFFE_PN0P_"
   "res_data[27]", 2176.80, 1602.72, "u_sequencer.res_data[27]$_DFFE_PN0P_"
   "res_data[62]", 2180.64, 1602.72, "u_sequencer.res_data[62]$_DFFE_PN0P_"
   "res_data[63]", 2184.48, 1602.72, "u_sequencer.res_data[62]$_DFFE_PN0P_"
   "res_data[42]", 2188.32, 1602.72, "u_sequencer.res_data[42]$_DFFE_PN0P_"
   "res_data[31]", 2192.16, 1602.72, "u_sequencer.res_data[31]$_DFFE_PN0P_"
   "res_data[15]", 2196.00, 1602.72, "u_sequencer.res_data[15]$_DFFE_PN0P_"
   "res_data[56]", 2199.84, 1602.72, "u_sequencer.res_data[56]$_DFFE_PN0P_"
   "res_data[57]", 2203.68, 1602.72, "u_sequencer.res_data[57]$_DFFE_PN0P_"

Clocks and insertion delay
--------------------------

The three clocks are asynchronous in the functional mode and must come from independent sources or be treated as
such by the chip's constraints. In the shift mode all three run at 25 MHz in phase.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin capacitance, run F17 (slow, typical, fast)
   * - ``clk_core``
     - 8.47 ns
     - 163.9, 150.6, 137.6 fF
   * - ``clk_fe``
     - 48.876 ns
     - 19.1, 18.5, 17.9 fF
   * - ``clk_reg``
     - 40 ns
     - 44.5, 41.2, 37.9 fF

``clk_core`` presents 164 fF at the slow corner, most of it the net from the pin to the first buffers of the tree,
and the chip's driver must be sized for it.

Each model gives every clock pin its insertion delay as a minimum and maximum clock tree path, from the pin to the
earliest and latest register or SRAM clock pin on the rising edge, with no driver at the pin and no derate (run F17,
base revision). The ECO revision's models differ by 1 ps or less.

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_core``
     - 0.899 to 2.266
     - 0.571 to 1.418
     - 0.381 to 0.969
   * - ``clk_fe``
     - 1.334 to 1.777
     - 0.850 to 1.115
     - 0.580 to 0.757
   * - ``clk_reg``
     - 0.497 to 0.571
     - 0.313 to 0.361
     - 0.213 to 0.243

The block's own insertion-delay check counts the late arrival at every register and SRAM clock pin with the
sign-off driver (sg13g2_buf_2) at the clock pin and 5% derate, each corner on its own parasitics. On run F17's
base database it read:

.. list-table::
   :header-rows: 1

   * - clock
     - slow, registers (ns)
     - slow, SRAMs (ns)
     - fast, registers (ns)
     - fast, SRAMs (ns)
   * - ``clk_core``
     - 2.041 to 2.912, mean 2.407
     - 1.477 to 2.338
     - 0.788 to 1.187, mean 0.949
     - 0.559 to 0.886
   * - ``clk_fe``
     - 1.493 to 1.957
     -
     - 0.639 to 0.825
     -
   * - ``clk_reg``
     - 0.714 to 0.792
     -
     - 0.282 to 0.314
     -

The core insertion delay is within its 3.0 ns target by 88 ps at the slow corner
(``u_reg_bridge.west_q[29]``), and run F17's ECO revision reads 2.911 ns. The latest ``clk_fe`` pins are those of
the front-end reset synchronizer (``u_rst_fe``).

Timing budgets
--------------

Every input goes straight into a flip-flop and every output comes from one, so the chip sees one cell of delay and
the block's wire at each pin.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - ``s_axis_*``
     - ``clk_fe``
     - 22.0 ns (45%)
     - 19.55 ns (40%)
   * - ``cmd_*``
     - ``clk_core``
     - 3.4 ns (40%); 4.235 ns (50%) in the ECO revision
     - 3.4 ns (40%)
   * - ``res_*``
     - ``clk_core``
     - 3.4 ns (40%); 4.235 ns (50%) in the ECO revision
     - 3.4 ns (40%); 4.235 ns (50%) in the ECO revision
   * - ``reg_*``
     - ``clk_reg``
     - 20.0 ns (50%)
     - 20.0 ns (50%)
   * - every port in ``shift``
     - all, 40 ns
     - 16.0 ns (40%)
     - 16.0 ns (40%)

Budgets count from the mean clock arrival at the block's registers. Each port is driven by sg13g2_buf_2 and loaded
with 25 fF in the block's own sign-off and in the handed-off SDC.

Timing models
-------------

The models are written from the functional SDC as OpenSTA writes it, with every driving cell left out.
``write_timing_model`` counts a port's driving cell into every arc that starts there (0.48 ns on ``clk_core`` at the
slow corner on run F4's models), and the chip times its own driver into the model's pin capacitance. The arcs carry no derate and no
clock uncertainty, so the chip applies its own. Each corner is written in a session of its own, because with several
corners loaded every model takes the slow corner's clock-to-output.

The arcs include the block's clock tree. The chip must therefore be timed with propagated clocks: with an ideal
clock, OpenSTA takes the model's clock tree path out of every arc, which moved the slow setup arcs of run F4's models
by 0.86 ns and the hold arcs by 2.94 ns. ``VDD`` and ``VSS`` appear in the models as pins without arcs, and the netlist has no supply
ports. ``cmd_data[39:36]``, which both commands ignore, reach no register and have no arcs. The models are
of the functional mode only: the scan ports carry no arcs, and the shift mode is given by its SDC. Each reset pin has
a setup arc against its clock, which is the first stage of its reset synchronizer. The release is synchronized in the
block, so the chip can treat the resets as asynchronous, as the block's SDC does (8.0 ns from the pin to every flop,
no hold check).

``make check-timing-model`` compares the slow and fast models of each revision with its routed block, timed as the
models were written (functional SDC, no driving cell, no derate or clock uncertainty, 25 fF at every output). Each
corner is timed in a session of its own that holds only that corner's libraries and its parasitics
(``final_slow.spef`` or ``final_fast.spef``), the block with OpenROAD and the model alone with OpenSTA.

.. list-table::
   :header-rows: 1

   * - model
     - compared with the block
     - tolerance
   * - slow
     - setup and hold requirement of every data input, latest clock-to-output of every data output
     - 30 ps
   * - fast
     - hold requirement of every data input, earliest clock-to-output of every data output
     - 10 ps

The check fails on a difference over the tolerance, or on an arc that only one of the two has. Each output has one
clock-to-output arc, which the chip reads for setup and hold alike, so the fast check takes the earlier of its rise
and fall tables at the load and compares it with the block's earliest arrival. The fast tolerance is the tighter one
because the hold arcs of the register port change little between corners. The typical model, checked as the fast
model on run F13's base views, came within 22.7 ps of the fast block (the ``reg_addr[10]`` hold arc), and it was
refused on all 212 of its arcs with a path.

``make check-timing-model-case`` runs the check on six bad copies of the models, each beside the real model of the
other corner, and passes only when every copy is refused on its changed arc alone while the other model passes.

.. list-table::
   :header-rows: 1

   * - copy of
     - change
   * - slow model
     - ``cmd_valid`` setup arc 100 ps later
   * - slow model
     - ``res_ready`` setup arc left out
   * - fast model
     - ``cmd_valid`` hold arc 100 ps later
   * - fast model
     - ``res_ready`` hold arc left out
   * - fast model
     - ``cmd_ready`` clock-to-output 100 ps earlier
   * - fast model
     - ``res_valid`` clock-to-output arc left out

The check was run on run F17's views of both revisions. The bad copies were run on run F13's views, where all six
were refused in each revision, each on its changed arc alone.

.. list-table::
   :header-rows: 1

   * - run F17's views
     - base revision
     - ECO revision
   * - slow arcs compared
     - 331, of which 8 (the four ignored command bits) have no path in either
     - 331, and the same 8 without a path
   * - slow, largest difference
     - 2.1 ps (``reg_err``, an output arc)
     - 2.1 ps (``reg_err``)
   * - slow, largest requirements
     - setup 0.491 ns at ``s_axis_tvalid`` (``clk_fe``), hold 1.285 ns at ``cmd_data[22]``, clock-to-output
       3.302 ns at ``cmd_ready``
     - setup 0.493 ns at ``s_axis_tvalid``, hold 1.285 ns at ``cmd_data[22]``, clock-to-output 3.967 ns at
       ``res_data[19]`` on the north edge
   * - fast arcs compared
     - 216 (115 hold, 101 clock-to-output), of which the 4 hold arcs of the ignored command bits have no path in
       either
     - 216, and the same 4 without a path
   * - fast, largest difference
     - 2.2 ps (``reg_rdata[5]``, an output arc), and every hold arc within 0.1 ps
     - 2.2 ps (``reg_rdata[5]``), and every hold arc within 0.1 ps
   * - fast requirements
     - hold up to 0.537 ns at ``cmd_data[22]``, earliest clock-to-output 0.468 ns (``reg_rdata[25]``) to 1.372 ns
       (``cmd_ready``)
     - hold up to 0.537 ns at ``cmd_data[22]``, earliest clock-to-output 0.468 ns (``reg_rdata[25]``) to 1.555 ns
       (``res_data[49]``)

Resets and scan
---------------

Each domain has its own reset (``rst_core_n``, ``rst_fe_n``, ``rst_reg_n``), asserted asynchronously at the pin and
released through a two-stage reset synchronizer in its domain. Each reset must stay low for at least 200 ns with all
three clocks running, which is four periods of ``clk_fe`` and covers the synchronizers that carry a reset into the
other domains. The interface specification (Resets) states what each reset alone does. A port accepts a transfer in
the first cycle after its reset in which its ready is high.

In the ``shift`` mode ``scan_en`` and ``test_mode`` are high, all clocks run at 25 MHz in phase, and the eight chains
run from ``scan_in[i]`` to ``scan_out[i]``.

Power
-----

The block's supply nets are ``VDD`` and ``VSS`` at 1.2 V. The grid has Metal1 rails, horizontal Metal5 straps
(1.2 um wide, every 30.24 um for each net) across the whole core and over the SRAMs, where they take vias down to the
macros' Metal4 supply pins, and vertical TopMetal1 straps (4.0 um wide, every 37.8 um for each net, VSS 18.9 um east
of VDD). A ring of Metal5 (north and south sides) and TopMetal1 (east and west sides), 5 um wide with 2 um between the
nets, lies 4.5 um outside the core. ``VDDARRAY!`` of the SRAMs is joined to ``VDD``.

The supply pins are the upright TopMetal1 shapes: the straps and the ring's east and west sides, 60 for ``VDD`` and 61
for ``VSS``. The chip joins them from its own TopMetal2 straps with TopVia2 where the two cross. The block has no
shape on TopMetal2 or TopVia2, which the abstract check and the block's own TopMetal2 check confirm. The chip's
TopMetal2 straps over the block must keep 5 um between lines where one is wider than 5 um and they run side by side
for over 50 um (TM2.bR).

The block's static drop was computed with feed points on its TopMetal1 straps where the chip's TopMetal2 straps would
cross them, taken horizontal and every 150 um for each net, VSS half a pitch after VDD, from 75 um above the core's
lower edge (600 points on ``VDD``, 610 on ``VSS``). The limit of 3% per rail (36 mV) is shared between the block and
the chip, because their drops add.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop, run F17
     - share of the 36 mV limit
   * - ``VDD``
     - 0.41 mV (0.03%)
     - 1.1%
   * - ``VSS``
     - 0.41 mV (0.03%)
     - 1.1%

The drop is an estimate. Run F17's drop was computed at 46.49 mW, the typical-corner power of the testbench's
workload, and each SRAM is an abstract that draws its current at its Metal4 supply pins, so the drop inside the
macros is left out. The chip may use the remaining 35.5 mV of each rail provided that its TopMetal2 straps meet the
block's straps at least as often as assumed.

Speed grade coho_acq_125
------------------------

``coho_acq_125`` is the base revision with ``clk_core`` at 8.0 ns (125 MHz). Its RTL, synthesized netlist, macros,
outline, pins and their order, power grid and scan chains are the base's, and so are its clocks ``clk_fe`` and
``clk_reg``, its ``shift`` mode and its port budgets: 3.4 ns on ``cmd_data``, ``cmd_valid``, ``res_data``,
``res_valid`` and ``res_ready`` (40% of 8.0 ns is 3.2 ns, so the stated time binds), 22 ns on the samples and 20 ns
on the register port. Inside, the magnitude unit stands in a region of the south channel under ``u_wrk3``
(specification, Speed grade coho_acq_125), so its layout differs from the base's cell for cell. The core insertion
delay is held to 3.0 ns at both corners, as in the base.

``make handoff-125`` writes its views into ``build/flow125/handoff`` under the name ``coho_acq_125``, with the same
files as the other revisions. The cell, the GDS top cell and the netlist module are ``coho_acq``. The timing-model
check runs on its slow and fast models (``make check-timing-model-125``).

The speed grade has no north-edge revision. The ECO script (eco/coho_acq_eco.tcl) has been run only on the base; on
the speed grade's routed database it would move the result record to the north edge at budgets of 4.2 ns, and that
is left to a later release.

The speed grade is signed off at the RTL of commit 0dd51d2 by run G11 (runs/fifteenth_pass.rst): a clean clone
of commit d1d5e6c built from an empty folder on 8 threads, with its read-net stage and every later step run again
at commit b1653ad. Its views in ``build/flow125/handoff`` are built from G11's final database. Its sign-off run ended
SIGNOFF PASS, every own check passed, and the timing-model check passed on its slow and fast models (331 and 216
arcs, largest difference 2.2 ps). No release has been cut from it: release 1.2 (commit 03fb209) holds run G6's speed
grade, of the RTL of commit 4e53d87. Its figures from G11, at 8.0 ns:

.. list-table::
   :header-rows: 1

   * - figure
     - coho_acq_125 (run G11)
     - coho_acq (run F17)
   * - setup, slow corner (sign-off)
     - +0.032 ns (``u_magnitude.srf_wdata[8]``)
     - +0.380 ns
   * - hold, fast corner (sign-off)
     - +0.045 ns
     - +0.050 ns
   * - core insertion delay, slow / fast (scripts/insertion_delay.sh, own check)
     - 2.825 / 1.180 ns (``u_sequencer.stage_data[7]``)
     - 2.912 / 1.187 ns
   * - clock-pin slew, most (sign-off ``clocks``)
     - 92.1 ps
     - 130.5 ps
   * - static IR drop (sign-off ``ir``)
     - 0.65 mV, 0.05%
     - 0.41 mV, 0.03%
   * - port budgets, func
     - ``cmd_*`` and ``res_*`` 3.4 ns, samples 22 ns, register port 20 ns
     - the same times (40% of 8.47 ns is 3.39 ns)

The magnitude unit's gated clock (``gclk_mag``, from ``u_cg_mag``) clocks the unit's registers in its region south
of ``u_wrk3`` and the peak tracker's registers on both sides of the macro. The speed grade's read-net stage puts
its clock gate beside its tree's root, so the registers on ``gclk_mag`` see their clock earlier than the tree's
builder left it, and the stage repairs setup and hold after the move (specification, Magnitude unit region).

Not run
-------

The typical model has not been compared with the block, nor have the fast model's setup arcs and latest
clock-to-output. No chip-level run has used the views: the models have not been timed in a chip, the
abstract has not been placed in a chip floorplan or joined to a chip grid, and the handed-off SDC files have not
been read back by the sign-off.
