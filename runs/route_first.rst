First route to GDS
==================

The netlist of the current RTL (58,252 cells after synthesis) was taken
through floorplan, placement, scan stitching, clock tree, timing repair,
global and detailed routing, fill and GDS with ``make gds``, about 15 minutes on
8 threads from synthesis. The router ends with no violation, and the
project's clock tree check passes every limit on the routed layout. Two
faults of the power grid and one of the clock tree settings were found on
the way, and each is described below.

Scan chains
-----------

The 16,191 flip-flops are stitched into 16 chains after global placement,
each within one clock domain, so no lockup latch is needed. Each further
chain goes to the domain whose chains are longest at that point. A domain is
cut into vertical strips of equal count, one per chain, and each chain runs
up the west half of its strip and down the east half, so that both ends lie
near the scan ports on the south edge.

.. list-table::
   :header-rows: 1

   * - domain
     - chains
     - flip-flops per chain
   * - core
     - 12 (1, 3, 4, 6 to 14)
     - 1,131
   * - rx
     - 2 (0, 2)
     - 1,045 and 1,046
   * - apb
     - 1 (5)
     - 433
   * - out
     - 1 (15)
     - 95

No chain ends on the first stage of a synchronizer or on a reset sequencer's
port synchronizer. Each ``scan_in`` and ``scan_out`` port drives or is driven
through a buffer at its pin, and the buffer that held ``scan_out`` low now
takes the last flip-flop of its chain. The stitched chains add about 300 mm of
wire. The flow writes the shift order, one line per flip-flop with chain
number, instance name and clock domain, to
``build/flow/results/ihp-sg13g2/cpr/base/scan_chains.txt``.

The floorplan check now also traces each chain back from ``scan_out`` to
``scan_in`` and holds it to one clock domain and an allowed last flip-flop. On
the routed DEF it passes every item::

   PASS scan_chains          16191 of 16191 flip-flops on 16 chains (1045 rx, 1131 core, 1046 rx, 1131 core, ...); faults: 0
   floorplan check: all passed

On the floorplan's DEF, before stitching, it fails with
``FAIL scan_chains 0 of 16191 flip-flops on 16 chains``.

The buffer tree on ``scan_en`` is the one that repair builds from the port,
with at most 8 loads a net but up to 37 levels. ``scan_en`` is constant in
both sign-off modes, so its delay is not timed.

Clock tree
----------

Each clock mux is placed in the top row under its clock pin, and the core's
root gate and its stop synchronizer in the rows below, so that every tree
starts at its pin. With the tree buffers at most 200 um apart, the core tree
took 18 to 29 levels and an estimated 4.15 to 4.51 ns at the slow corner,
since the trunk from the north pin to the south-east banks needs about
3.9 mm of wire. The tree builder was tried alone on the placed database.

.. list-table::
   :header-rows: 1

   * - buffer distance (um)
     - skew bound (ns)
     - core registers, slow (ns)
     - core with macros, slow (ns)
     - skew with macros (ns)
   * - 200
     - 0.35
     - 4.15 to 4.51
     -
     -
   * - 500
     - 0.35
     - 2.68 to 3.02
     - 2.54 to 3.17
     - 0.63
   * - 800, clusters of 100 um
     - 0.25
     - 2.43 to 2.68
     - 2.31 to 2.81
     - 0.50
   * - 1,000
     - 0.25
     - 2.15 to 2.39
     - 2.04 to 2.51
     - 0.47
   * - 1,500
     - 0.25
     - 2.17 to 2.42
     - 2.06 to 2.54
     - 0.48

The flow keeps 1,000 um and 0.25 ns, with clusters of at most 8 sinks. The
trees have 3,010 (core), 549 (rx), 47 (out) and 74 (apb) buffers. After the
tree the constraints are read again, so that the port delays count from the
mean arrival, and setup and hold are repaired at both corners with a hold
margin of 0.1 ns. That took 2,092 hold buffers, most of them at the macros'
inputs, and 629 more after global routing.

Global route
------------

With the power grid of the first placement, global routing did not converge:
about 205,000 tracks of overflow in the first routes and 130,000 after 30
rounds, nine tenths of it on the vertical layers (Metal2 and Metal4) over the
centre column and the band between the north and south macros. Neither
smaller layer adjustments (0.3, 0.3, 0.1, 0.1 on Metal2 to Metal5), nor a
placement density of 0.58, nor both with the adjustments seen by the placer
changed it by more than 5%.

The cause was the grid. Each Metal5 strap lies over a rail, and the
Metal1-to-Metal5 connection was drawn as one via array along the whole
overlap (2,806 um and 6,845 cuts for a full-width strap). Its landing metal
on Metal2, Metal3 and Metal4 made a wall every 18.9 um that no vertical wire
could cross. The connection is now made of single stacked cuts every 4.8 um
(ten Metal2 tracks), with the minimum-area patches that the grid builder
adds.

.. list-table::
   :header-rows: 1

   * - figure
     - one via array per strap
     - cuts every 4.8 um
   * - overflow of the first routes (tracks)
     - 205,712
     - 32,064
   * - overflow after the last round (tracks)
     - about 130,000
     - 2,060 over the adjusted capacity, none over the free tracks
   * - vertical routing resource, Metal2 and Metal4 (gcell tracks)
     - 1.34 million
     - 2.0 million
   * - global route wire length
     - 10.76 m
     - 7.71 m

The layer adjustments are 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5, and
the tracks follow the cells' grid (0.48 um across, 0.42 um up).

Detailed route
--------------

The first detailed route with single cuts left 37,194 minimum-cut markers on
Via4, one at each cut into a 1.6 um Metal5 strap, because a wire of 1.4 um or
more needs two cuts. The straps are now 1.2 um wide. The next route ended
with no violation, after 202 nets had been given antenna jumpers and 4 nets
diodes, and the antenna check afterwards found none.

Results
-------

Slack and clock figures are the flow's, on the routed layout with extracted
parasitics, in the functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - setup WNS core / rx / out / apb (ns)
     - +0.41 / +2.60 / +5.04 / +7.37
     - +3.77 / +4.13 / +6.18 / +9.09
   * - hold WNS core / rx / out / apb (ns)
     - +0.15 / +0.26 / +0.41 / +0.35
     - +0.06 / +0.09 / +0.14 / +0.11
   * - setup TNS (ns)
     - 0.00
     - 0.00
   * - core_clk insertion / skew, macros included (ns)
     - 2.41 / 0.34
     - 1.04 / 0.15
   * - rx_clk insertion / skew (ns)
     - 1.50 / 0.09
     - 0.67 / 0.05
   * - out_clk insertion / skew (ns)
     - 1.19 / 0.03
     - 0.53 / 0.01
   * - core_clk arrival at the macros' clock pins (ns)
     - 2.07 to 2.15
     - 0.90 to 0.92

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells without fill / cell area
     - 79,483 / 1.727 mm2
   * - utilization (cells and macros over the core)
     - 60.7%
   * - global route overflow
     - none over the free tracks
   * - router violations
     - 0
   * - antenna violations after routing
     - 0

The clock tree check (``scripts/check_clocks.tcl`` on the final database)
passes in both modes and at all three corners::

   PASS insertion    func  slow    core_clk 2.412 ns (limit 3.0) at u_event_fifo.u_rd_gray_sync.first_stage[3]$_DFF_PP0_/CLK
   PASS skew         func  slow    core_clk 0.341 ns (limit 0.6), earliest 2.072 ns at g_bank[6].u_bin_bank.u_memory.u_macro/B_CLK
   PASS insertion    func  slow    rx_clk 1.498 ns (limit 2.7) at u_pixel_fifo.g_row[13].word[47]$_DFF_P_/CLK
   PASS insertion    func  slow    out_clk 1.185 ns (limit 2.7) at u_event_fifo.rd_gray[3]$_DFF_PN0_/CLK
   clock tree check passed

Not yet checked
---------------

- Sign-off figures are in "First sign-off run".
- The ``scan_en`` tree is deep (see above), which matters only for a capture
  mode, not timed here.
- The shift mode was not timed by the flow, which repairs the functional mode.
  Hold on the scan inputs (``SCD``) was repaired there too, because the scan
  flip-flop checks it whatever the enable.
