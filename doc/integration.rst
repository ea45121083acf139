Integration
===========

``cpr`` is delivered as a hard macro. The chip places four copies, one per
sensor tile, between the tile receivers and the output merger.

Views
-----

``make views`` writes the hand-off views of the routed block to
``build/views``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``cpr.gds``
     - layout, with the kit's SRAM macros merged
   * - ``cpr.lef``
     - abstract: outline, pins, obstructions of the metal in use
   * - ``cpr_slow.lib``, ``cpr_typ.lib``, ``cpr_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
   * - ``cpr.v``
     - routed netlist with the scan chains stitched
   * - ``cpr.spef``
     - parasitics extracted by the layout flow
   * - ``cpr_func.sdc``, ``cpr_shift.sdc``
     - the block's constraints in the two modes

Each timing model is written in a session with only its own corner loaded,
from the functional constraints without the driving cells of the ports,
since a model written with several corners loaded takes the slow corner's
clock-to-output for the fast view and hides hold misses at the chip. The
models leave out the block's exceptions that name inner pins (the bounds on
crossings between clocks), so they are slightly pessimistic for those paths.

Physical
--------

The die is 2,831.04 x 2,199.96 um. Pixel pins are on the west edge, event
pins on the east edge, APB, trigger, clocks and resets on the north edge,
and scan pins on the south edge. Signals use Metal1 to Metal5. The supply
pins are the TopMetal1 straps (VDD and VSS), which the chip feeds from
TopMetal2 straps crossing the block; the block itself draws no TopMetal2.
The block's static IR-drop share of 3% is taken at those crossings, every
200 um, and the chip grid's own drop adds to it.

Clocks
------

The chip clock pad's ``core_clk`` is shared with the merger and the other
three copies, so the chip tree balances to the block's insertion delay
(2.41 ns at the slow corner on the first routed layout; the limit is
3.0 ns). ``rx_clk`` and ``out_clk`` are balanced by the receiver and merger
links to their own limits of 2.7 ns. Every port budget counts from the mean
clock arrival at the block's port registers.

The core clock must run during every reset, because the reset sequencers
count on it. Each reset port must be held low for at least 200 ns. The
ports and their effects are in the `Interface` chapter.

Scan
----

The 16 chains use ``scan_in[15:0]`` and ``scan_out[15:0]``: chains 0 to 11
in the core domain, 12 and 13 in the rx domain, 14 in the apb domain and 15
in the out domain. In the shift mode ``scan_mode`` and ``scan_en`` are 1 and
every domain runs on ``scan_clk`` at 25 MHz. The macros are not on the
chains, and their enables are held off while ``scan_mode`` is 1.

Hierarchy
---------

The block is one flat level. Flat timing across a hierarchy does not arise
inside it; at the chip, the timing models above stand for it.
