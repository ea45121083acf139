First synthesis and the lane count
==================================

The first synthesis of the complete RTL was run at both lane counts that the
design accepts, with the same script, constraints and slow-corner libraries
(1.08 V, 125 C, the SRAMs' slow views last), before scan replacement.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - area, macros included (um2)
     - standard-cell area (um2)
     - estimated core_clk slack (ns)
   * - 8
     - 61,719
     - 16,189
     - 3,100,245
     - 1,294,636
     - +0.17
   * - 4
     - 48,121
     - 15,428
     - 2,935,488
     - 1,129,879
     - +0.16

The macros are 1,805,609 um2 in both. Eight lanes give the count nearest to
the planned 100,000 cells, so ``LANES`` stays at 8 and the throughput target
stays at 512 rx_clk cycles a frame.

The cell area is 28% below the 1.80 mm2 that the floorplan was sized for. Scan
replacement (about 15% on this kit where a quarter of the cells are
registers) and the clock tree and repair (15 to 20%) are expected to bring it
to about 1.7 mm2, so the starting utilization at placement will be close to
the planned 62%, and the core outline is kept.

The latest path of the estimate runs from the calibration's output register
through the window's column select into the 3 x 3 sum of a cluster lane
(7.52 ns of 8.0). It is the first candidate for a pipeline change if placed
timing misses.

Neither count includes the scan flip-flops, the clock tree, hold buffers or
fill. The figures are from the synthesis tool's own report (its
``report_cell_usage`` and its layout estimate), not from a placed design.
