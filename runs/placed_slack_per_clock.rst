Placed setup slack per clock
============================

Setup slack of each functional clock on the placed database of the rebuild
run (see the rebuild record), at the slow corner (1.08 V, 125 C) with 5%
derates, 3% uncertainty, ideal clocks and wires estimated from placement, as
``make slack`` reports it::

   core_clk WNS   0.013 ns  TNS    0.000 ns  failing endpoints 0
   rx_clk   WNS   2.795 ns  TNS    0.000 ns  failing endpoints 0
   out_clk  WNS   4.506 ns  TNS    0.000 ns  failing endpoints 0
   apb_clk  WNS   6.659 ns  TNS    0.000 ns  failing endpoints 0

Every clock is within 5% of its period, which was the aim before the clock
tree (core_clk at least -0.40 ns). Crossings between clocks are bounded by
their maximum delays and are counted in the group of the capturing clock.
Hold is not repaired before the clock tree and is not shown here.
