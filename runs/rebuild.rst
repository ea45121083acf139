Rebuild from the current netlist
================================

The flow fragment hands the synthesized netlist to the layout flow as current,
so that the layout flow does not run its own synthesis. The runs before this
one therefore kept the layout database of the first synthesis, also after the
netlist was synthesized again from newer RTL: 16,189 flip-flops reached the
layout, against 16,191 in the newer netlist. The fragment now removes every
layout stage that follows a new netlist, and every stage that follows a
changed floorplan or placement setting.

The whole flow was then run again from synthesis with ``make place``, twice,
and gave the same databases at every stage both times.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis / flip-flops
     - 60,921 / 16,191
   * - flip-flops replaced by ``sg13g2_sdfrbp_1``
     - 16,191
   * - read-data flip-flops moved to their pins
     - 352, at most 68 um from the pin (mean 47 um)
   * - utilization
     - 59.2% (1.641 mm2 of cells, 1.806 mm2 of macros)
   * - final overflow of global placement
     - 0.100
   * - setup worst slack / TNS, slow corner, ideal clocks
     - +0.01 / 0.00 ns
   * - shortest core_clk period that the placement meets
     - 7.99 ns
   * - worst hold, before any hold repair
     - -0.42 ns, 251 endpoints, at the macros' inputs
   * - slew, capacitance and fanout violations
     - 0
   * - time for ``make place`` from synthesis, 8 threads
     - 5 min

The floorplan check passes every item, and the early sign-off run gives
SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed (74,007
timed endpoints, 12 exceptions).
