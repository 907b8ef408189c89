First synthesis and the lane count
==================================

The first synthesis of the whole RTL (ORFS, ABC_AREA, slow library, two lanes) gave 107,198 cells, of which about
55,000 were ABC's buffers, and 4,877 flip-flops. The flow removes those buffers before the floorplan, because
repair_design rebuilds what placement needs. The count by module comes from scripts/count_cells.sh (Yosys 0.69
synth, typical library, no buffering), run at commit 5e512e4 for both lane counts:

.. list-table::
   :header-rows: 1

   * - module
     - cells, LANES = 2
     - cells, LANES = 1
   * - ``coho_lane`` with ``coho_cmul``, each
     - 6,291
     - 6,291
   * - ``coho_lag_product``
     - 6,028
     - 6,957
   * - ``coho_magnitude``
     - 3,188
     - 3,188
   * - ``coho_peak_track``
     - 3,088
     - 3,088
   * - ``coho_wipe`` with ``coho_carry_save``
     - 4,143
     - 4,143
   * - ``coho_fft_ctrl``
     - 2,337
     - 1,575
   * - ``coho_reg_bridge``
     - 1,628
     - 1,628
   * - every other unit and the top
     - 8,360
     - 8,257
   * - whole design
     - 41,354
     - 35,127

One lane lies nearest the planned 33,000 cells, so ``LANES`` is 1. Nothing was added or removed to reach a size. A
rate bin then takes 10,928 cycles (the transform's unit testbench), and ``bin_cycles x lanes`` stays within 13,200.
The lag product grows by 929 cells with one lane, because each lane input then selects between the two products of
a sample word.

Several units came out above the plan's estimates. The lag product holds 512 delay-line flip-flops and 16 real
8 x 8 products, the peak tracker eight 43-bit entries with their compare and shift, and the wipe a Booth stage into
carry-save sums, which its first version needed to close at 8.47 ns. The library has no full adder or XOR3 cell, so
every carry-save row is built from two-input gates.
