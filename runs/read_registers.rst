Read registers at the macro pins
================================

After the first placement, four read-data flip-flops of calibration macro 3
lay 236 to 263 um from their pins. The macros' clock-to-output is about 6.5 ns
of the 8.0 ns period at the slow corner, so each read-data flip-flop must sit
at its pin. Two ways of holding them there were placed with the same netlist.

In the first, the flip-flops on each pair's outputs were put in a placement
region over the rows of their channel, of the inclusive kind, so that other
cells could share it. The placer kept every other cell out of the regions
instead, so the bank logic and the calibration's input registers left the
channels, and the nets into the macros grew long enough to break the 0.6 ns
slew limit at the macro pins::

   g_bank[7].u_bin_bank.u_memory.u_macro/B_DIN[0]    0.60    1.20   -0.61 (VIOLATED)
   u_cluster_pipeline.u_calibration.g_macro[0].u_memory.u_macro/A_BM[53]    0.60    0.97   -0.37 (VIOLATED)

In the second, ``flow/read_registers.tcl`` runs after global placement and
moves each flip-flop on a macro output in front of the pin that drives it,
just outside the halo, and detailed placement then legalizes it. Every other
cell keeps its place.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - regions
     - moved to the pins
   * - setup WNS / TNS, slow corner, ideal clocks (ns)
     - -0.12 / -0.32
     - -0.56 / -15.05
     - -0.10 / -0.30
   * - setup / hold violating endpoints
     - 3 / 260
     - 73 / 84
     - 3 / 261
   * - slew / capacitance violations
     - 0 / 0
     - 38 / 87
     - 0 / 0
   * - density of the bin channels
     - 0.43 to 0.45
     - 0.05
     - 0.43 to 0.44
   * - density of the calibration channels
     - 0.47 to 0.48
     - 0.11 to 0.12
     - 0.48
   * - read-data flip-flops farther than a channel width from their pin
     - 4 of 384
     - 7 of 358
     - 0 of 397
   * - mean / largest distance of a read-data flip-flop from its pin (um)
     -
     -
     - 46 / 59

The regions were dropped and the move was kept. The floorplan check now
passes every item on the placed DEF, and the early sign-off run gives the same
result as before (SIGNOFF PARTIAL, lock, sdc, constrained and exceptions
passed). The read path's slack with the macros clocked from the tree is for
the clock tree run.
