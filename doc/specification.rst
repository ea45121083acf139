Specification
=============

``cpr`` reconstructs X-ray photons from charge shared between neighbouring
pixels of one 64 x 64-pixel sensor tile. It sits between the tile receiver
and the output merger of the front-end ASIC of a low-flux XFEL spectroscopy
imager, and the chip places four copies of it as a hard macro. It is built
in IHP SG13G2 and hardened flat as one level, also named ``cpr``.

The receiver sends eight pixels a beat. Eight calibration lanes subtract a
per-pixel pedestal and apply a per-pixel gain. A window over the two previous
rows finds local maxima above a seed threshold and sums the 3 x 3 block and
the best 2 x 2 block around each. Clusters whose shape suggests pile-up, and
clusters with a pixel out of high gain, are rejected. Every accepted cluster
leaves as a 64-bit event and adds one count to a 256-bin spectrum of its
region (16 regions of 16 x 16 pixels). On command the spectra are read out
and cleared, closed by a CRC-32.

What is seen at the ports and registers is specified in the `Interface`
chapter. The units and the signals between them are in the `Pipeline`
chapter. This chapter gives the plan around them: clocking, memories,
resets, throughput, floorplan, power grid and scan.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - insertion / skew at the slow corner
   * - ``core_clk``
     - 8.0 ns
     - chip clock pad, shared with the merger and the other copies
     - 3.0 ns / 0.6 ns, the twelve macros included
   * - ``rx_clk``
     - 10.0 ns
     - receiver; stops without warning on link loss
     - 2.7 ns / 0.5 ns
   * - ``out_clk``
     - 12.5 ns
     - merger link; stops during retraining
     - 2.7 ns / 0.5 ns
   * - ``apb_clk``
     - 20.0 ns
     - register bus
     - none stated
   * - ``scan_clk``
     - 40.0 ns
     - tester, shift only
     - none stated

The four functional clocks are asynchronous to each other. Setup
uncertainty is 3% of each period (0.24, 0.30, 0.375, 0.60 and 1.20 ns) and
hold uncertainty 50 ps. Timing holds at the slow corner (1.08 V, 125 C) and
at the fast corner, with 5% on-chip variation.

There are two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In
``shift`` both are 1, and every domain root selects ``scan_clk``. With
``scan_mode`` at 1 and ``scan_en`` at 0 (capture) the logic runs on
``scan_clk`` with the memories disabled; the Interface chapter gives what is
seen at the ports then. Each root is
a clock mux, and the core root continues through one glitch-free root gate
(a latch-based clock gate with test enable ``scan_mode``) whose enable is the
synchronized ``CORE_STOP`` bit. Register banks are gated by instances of the
kit's scan clock gate with test enable ``scan_en``.

The core runs 25% faster than the receiver, so the core pipeline has one
spare cycle in five for calibration access, readout and stalls. A frame is
512 beats, followed by nine flush cycles in the window, so a frame needs 521
core cycles (4.2 us) against 640 for the receiver to send it.

Throughput
----------

The block takes one beat per rx_clk cycle without stalling at 0.05 photons
per pixel per frame, all in one bin: about 205 clusters a frame, which the
cluster queue passes one a cycle and the bank's merge queue folds into one
address. The testbench's sustained workload measures the rx_clk cycles from
the first to the last accepted beat of the slowest frame, with a target of
512.

The lane count ``LANES`` accepts 4 and 8. At 4 a beat takes two core cycles
and a frame 1,024, which still meets the 100 kHz frame rate, and the
throughput target becomes 1,024. It is set once, from the first synthesis,
to the value whose cell count comes nearest 100,000.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size
     - contents
   * - calibration memories 0 to 3
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34 um
     - word = beat address; pixels 2m and 2m+1 of the beat, each
       {gain, pedestal}
   * - bin memories 0 to 7
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77 um
     - 32-bit counters; memory b holds the bins with bin[2:0] = b at
       {region, bin[7:3]}

The macros take 1.81 mm2. Each is behind a wrapper that ties DLY to 1 and the
BIST inputs off, and forces the memory enables low while ``scan_mode`` is 1.
At the slow corner their clock-to-output is about 6.5 ns of the 8.0 ns
period, so read data goes straight into a flip-flop placed at the pins, with
no logic ahead of it. Their input hold is 0.85 to 1.03 ns at the slow corner
and about 0.4 ns at the fast corner. The macros are clocked with their
registers, and input hold is met with delay cells at the pins, which the
negative setup of address and data absorbs. The whole 0.6 ns skew figure
goes to the tree.

Resets
------

Each domain has its own reset port. Every port is first synchronized to the
free-running core clock by a reset sequencer, which gives an early warning
two cycles after the port falls and asserts the domain's reset 16 cycles
after that. The warning closes the links to the domain on the neighbours'
own clocks, and in the core it holds the calibration memory enables off, so
that the asynchronous assertion that follows changes nothing that a running
domain or an enabled macro can see. Release is 16 core cycles after the port
rises, through the domain's own two-flop synchronizer on its own clock, then
one registered distribution stage per floorplan region, then the local
buffer tree. In ``shift`` each region's tree is driven from its reset port by
a bypass placed after the distribution stage, so that no scan flip-flop
output reaches an asynchronous reset pin during shift.

.. list-table::
   :header-rows: 1

   * - domain
     - distribution regions
     - minimum reset length
   * - core
     - west, centre, north-east, south-east
     - 10 apb_clk cycles
   * - rx
     - one
     - 20 rx_clk cycles
   * - out
     - one
     - 16 out_clk cycles
   * - apb
     - one
     - 10 apb_clk cycles

Every minimum length is 200 ns, which covers the two-cycle synchronizer, the
16-cycle delay, a link handshake on the slowest neighbour (three apb_clk
cycles) and the flush of the sequencer's own delay line. The core clock must
run during every reset. A core reset also starts a 512-cycle clear of the
bin memories, and the core reads no pixels until it ends.

The links between the core and the rx, out and apb domains are reset as a
unit by a handshake described in the `Pipeline` chapter: a domain never
resets flip-flops of another domain, and the side that comes out of reset
first waits, closed, until the other has cleared too.

Recovery and removal are timed on every asynchronous reset pin at both
corners. The distribution stage keeps the release paths short at the slow
corner, and because every release is registered on the domain's own clock,
it cannot arrive ahead of a late clock edge at the fast corner.

Floorplan
---------

The core is 2,688.0 x 2,071.44 um (1.30 : 1), 5,600 sites by 548 rows, and the
die adds 40.32 um on each side and 41.58 um at the top and bottom for the
power ring, so that the core corner lies on the row grid. The die is then
2,768.64 x 2,154.60 um, or 5.965 mm2, under the outline limit of 5.98 mm2.
The core is sized for the specification's 62% starting utilization, which
counts standard cells and macros over the core: 1.654 mm2 of placed cells
(scan flip-flops and placement buffers included) and 1.806 mm2 of macros
over 5.568 mm2 is 62.1%.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north-west and south-west corners
     - calibration memories in two face-to-face pairs turned upright (191 um
       wide, 784 um tall), pins inward to a 180 um channel that holds their
       pin registers and hold cells
   * - west middle
     - pixel pins, rx input registers, pixel buffer
   * - centre, full height, about 790 um wide
     - calibration lanes on its west side, then the row window, the cluster
       lanes and the cluster queue
   * - north-east and south-east
     - bin memories upright in two face-to-face pairs per side (220 + 200 +
       220 um), pins into 200 um channels that hold their bank logic
   * - east middle
     - dispatch, event formatting, arbiter, readout, event buffer, event
       pins
   * - north edge, between the macro groups
     - APB pins and registers near the middle, ``core_clk`` at the middle,
       ``rx_clk`` at the west end of the span, ``out_clk`` at the east end
   * - south edge, between the macro groups
     - scan pins

The sizes follow from the macros, which are placed first, flush with the
north or south core edge, turned upright with their pins to a channel, and
kept 40 um apart from any cell by a halo.

A calibration pair is 191.34 + 180 + 191.34 = 562.7 um wide. The 180 um
channel leaves 100 um of rows between the halos, enough for the read
registers of a pair and their hold cells, in front of the pins that drive
them (the macros' clock-to-output leaves about 0.5 ns for that wire). Two
pairs stacked are 2 x 784.48 = 1,569.0 um tall, which leaves 502.5 um
between them on the west edge, or 422 um inside the halos. That span holds
the 131 pixel pins (about 3.2 um apart) and the pixel buffer behind them.

A bin pair is 219.77 + 200 + 219.77 = 639.5 um wide. The 200 um channel
leaves 120 um of rows after the halos, which holds a bank's registers (about
12,000 um2) beside the pins of its read path. The two pairs of a corner
stand back to back one halo (40 um) apart, so the bin group is 1,319.1 um
wide. Two bin memories stacked on the east side are 1,371.0 um tall, which
leaves 700.4 um between them, or 620 um inside the halos, for the
east-middle units and the 66 event pins.

The centre column is what remains of the width: 2,688.0 - 562.7 - 1,319.1
= 806.2 um between the macro groups, 726 um inside the halos. The north
edge of that span takes the 82 APB, clock, trigger and reset pins, and the
south edge the 34 scan pins. Against the earlier core of 2,750 x 2,117 um
the width came out of the centre column and the height out of the west and
east middle bands, while the macro channels kept their widths, because the
read registers and bank logic need those rows next to their pins. The
core_clk trunk from the north pin to the far banks is shorter by the same
amount.

Power grid and routing
----------------------

Signals route on Metal1 to Metal5, and the grid is on Metal5 and TopMetal1.
Once a macro is upright its Metal4 supply strips (VDD!, VDDARRAY! and VSS!)
run parallel to the Metal5 straps, so TopMetal1 straps cross every macro and
join each strip by stacked vias, and VDDARRAY! joins VDD. Metal5 straps serve
the cell area. The block's supply pins are TopMetal1 straps, which the chip
feeds from TopMetal2 straps crossing the block every 200 um; those crossings
are the sources for static IR drop. The block draws no TopMetal2. Static drop
is at most 3% of the supply on each rail. That figure is the block's share of
the chip's budget, since the drops of the chip grid and the block add.

Scan
----

Every flip-flop is a scan flip-flop (sg13g2_sdfrbp_1). There are 16 chains
stitched by location, each within one clock domain, with a lockup latch where
a chain must change domain. No chain ends on the first stage of a
synchronizer. Macros are not on the chains. ``scan_out`` is tied low in the
RTL and driven by the chains once they are stitched.
