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
resets, throughput, floorplan, power grid, power and scan.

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
synchronized ``CORE_STOP`` bit. Below it, register banks are gated for power
by instances of the kit's scan clock gate, each open only in the cycles where
its bank loads (Pipeline, "Clock gating"). Their test enable is ``scan_en``,
so in ``shift`` every bank gate is open.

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
512. The target holds for clusters spread over the frame. The cluster queue
passes one cluster a core_clk cycle, so a denser burst fills its 32 entries
and then holds ``px_ready`` at 0.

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
two cycles after the port falls and asserts the domain's reset 14 cycles
after the warning, 16 after the port falls. The warning closes the links to the domain on the neighbours'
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
unit by a handshake described in the `Pipeline` chapter: the side that comes
out of reset first waits, closed, until the other has cleared too. The
core's delayed assertion also resets the peer side of every link and
buffer, so that a peer whose clock is stopped cannot transfer while the core
is in reset. The rx and out domains hold nothing but these peer sides, so
the chain of each is asserted by its own sequencer and by the core's. The
apb registers keep their values across a core reset, so the peer side of the
apb link has a chain of its own on apb_clk, asserted by the apb and the core
sequencers. Each peer side is therefore released through a synchronizer and
a distribution stage on its own clock, and only while that clock runs.

Recovery and removal are timed at both corners on every asynchronous reset
pin that a distribution stage releases, and on the core's synchronizer. The
distribution stage keeps the release paths short at the slow corner, and
because each such release is registered on the clock of the flip-flops that
it resets, it cannot arrive ahead of a late clock edge at the fast corner.
The 12 flip-flops of the synchronizers and distribution stages of the rx,
out, apb and apb peer chains are reset by sequencers on the core clock,
across a crossing whose hold is not timed, so they have a recovery check
within the crossing's bound and no removal check. The release is safe for
them because every one of them except a synchronizer's first stage holds its
reset value at its input when the release comes, and the second stage waits
a cycle for the first to settle.

Floorplan
---------

The core is 2,688.0 x 2,071.44 um (1.30 : 1), 5,600 sites by 548 rows, and the
die adds 40.32 um on each side and 41.58 um at the top and bottom for the
power ring, so that the core corner lies on the row grid. The die is then
2,768.64 x 2,154.60 um, or 5.965 mm2, under the outline limit of 5.98 mm2.
The core is sized for the specification's 62% starting utilization, which
counts standard cells and macros over the core.

Every macro stands in one of the kit's own orientations and none is turned
by a quarter. Both macros have all signal pins on the south edge of their
LEF, on Metal2, so R0 faces the pins south and MX north. The kit's DRC deck
reports M2.c1 inside the 2P macro whenever one layout holds the 2P macro in
two orientations, although each orientation alone passes (Runs, "Macro
orientations under the kit's whole DRC deck"). All eight bin memories are
therefore R0, while the calibration memories pair R0 with MX.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north-west and south-west corners
     - a calibration pair each, flush with the west edge and with the north
       or south edge: an MX macro below an R0 macro, pins facing across a
       180 um channel that holds their read registers and hold cells
   * - west middle
     - pixel pins, rx input registers, pixel buffer, calibration lanes of
       the north-west pair, row window
   * - north-east corner
     - bin memories 0 to 3 in two rows of two, all R0: the upper row flush
       with the north edge faces a 200 um channel, the lower row faces the
       east middle band
   * - south-east corner
     - bin memories 4 to 7 in two rows of two, all R0: the lower row faces a
       100 um channel along the south edge, the upper row a 200 um channel
       between the rows
   * - east middle
     - bank logic of the north-east lower row, dispatch, event formatting,
       arbiter, readout, event buffer, event pins
   * - centre column
     - calibration lanes of the south-west pair, row window, cluster lanes,
       cluster queue, APB registers under the north pins
   * - north edge, centre span
     - the 91 APB, clock, trigger and reset pins, with ``rx_clk`` at the west
       end, ``out_clk`` at the east end and ``core_clk`` in the middle
   * - south edge, centre span
     - the 34 scan pins

The sizes follow from the macros, which are placed first and kept 40 um from
any cell by a halo.

A calibration pair is 191.34 + 180 + 191.34 = 562.68 um tall and 784.48 um
wide. The channel leaves 100 um of rows between the halos for the read
registers of the pair and their hold cells, in front of the pins that drive
them (the macros' clock-to-output leaves about 0.5 ns for that wire). Between
the two pairs the west edge keeps 2,071.44 - 2 x 562.68 = 946.08 um, or
866 um inside the halos, for the 131 pixel pins.

A bin column is 685.49 um wide and the two columns of a corner stand 80 um
apart, so a bin group is 1,450.98 um wide. The macros block Metal2 to Metal4,
so the gap between the columns is the only way north or south for the
eastern half of each channel. With a gap of one halo (40 um) the global
route of the first layout was tightest there, at 127% of what detailed
routing can fill: 161 nets joined the eastern half of the south-east channel
to the east middle band, against about 100 Metal2 and Metal4 tracks through
the gap, and one of them was routed over 1,713 um for a 350 um span (Runs,
"Layout with unturned macros"). Twice the gap gives twice the tracks.

The north-east group is 219.77 + 200 + 219.77 = 639.54 um tall. Its upper
row's 200 um channel leaves 120 um of rows after the halos for two banks'
registers and logic beside their pins, and its lower row's pins open onto
the east middle band. The south-east group is 100 + 219.77 + 200 + 219.77 =
739.54 um tall, because its lower row faces the south edge: the 100 um
channel there leaves 60 um of rows for that row's read registers and bank
logic. Between the groups the east edge keeps 2,071.44 - 639.54 - 739.54 =
692.36 um, or 612 um inside the halos, for the 66 event pins and the units
behind them.

The centre column is what remains of the width at the north and south
edges: 2,688.0 - 784.48 - 1,450.98 = 452.54 um between the groups, 372.5 um
inside the halos. Its north edge takes the 91 APB, clock, trigger and reset
pins (47 APB inputs, 34 APB outputs, 5 clocks, 4 resets and
``frame_trigger``), about 4.1 um apart, and its south edge the 34 scan pins.
The middle band between the corner groups spans the whole width.

Power grid and routing
----------------------

Signals route on Metal1 to Metal5, and the grid is on Metal5 and TopMetal1.
Metal5 straps over the rails serve the cell area, and TopMetal1 straps, 4 um
wide at a pitch of 30 um, run north-south over the whole core, the macros
included. The block's supply pins are these TopMetal1 straps, which the chip
feeds from TopMetal2 straps crossing the block every 200 um; those crossings
are the sources for static IR drop. The block draws no TopMetal2. Static drop
is at most 3% of the supply on each rail. That figure is the block's share of
the chip's budget, since the drops of the chip grid and the block add.

In the kit's orientation the macros' Metal4 supply strips run north-south,
parallel to the TopMetal1 straps, so TopMetal1 cannot reach them by stacked
vias alone. Each macro carries a grid of its own: Metal5 straps 2 um wide
running east-west over it, one VDD and one VSS strap every 30 um and 15 um
apart, joined to every Metal4 strip they cross and to each TopMetal1 strap
above. Any band 32 um tall holds a whole strap of each net, so the straps
reach the short VDD! strips at the pin edge in either orientation. Metal1 to
Metal4 are obstructed over the macros, so these straps take only Metal5
tracks there.

.. list-table::
   :header-rows: 1

   * - macro pin
     - Metal4 strips
     - reached by
   * - ``VDD!``
     - at the pin edge, 38.8 um tall on the 1P macro and 47.0 um on the 2P,
       and a few strips of full height
     - the VDD straps across that band (one whole strap in every
       orientation used), then TopMetal1
   * - ``VDDARRAY!``
     - over the array, above the ``VDD!`` band
     - the VDD straps over the array; the pin joins VDD
   * - ``VSS!``
     - full height, between the VDD strips
     - every VSS strap

Power
-----

Power at the typical corner is at most 48 mW on the testbench's
``workload`` run, with the block's power settings as in release 1.3, which
is 25% below that release. The figure is sign-off's power check: the whole
run, the typical corner, and the TopMetal2 crossings of "Power grid and
routing" as the sources. Power and static IR drop are also reported at the
slow and fast corners, with the drop within 3% of the supply at each.
Power is further reported at the operating point of one 512-beat frame
every 10 us (100 kHz), from an activity run of the project's own at that
rate (``tests/power``, method in its testbench's header).

Release 1.3 drew 64.1 mW on the same run:

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - flip-flops (16,441)
     - 37.1
   * - clock tree
     - about 16.7
   * - macros
     - 7.9
   * - other logic
     - about 2 to 4

The flip-flops and the clock tree took about four fifths of it. In the
workload ``px_valid`` is high 14% of the time, so the pipeline sees a
command in about 11% of core cycles, yet most of the flip-flops were clocked
in every cycle. A flip-flop clocked in every cycle draws about 5.3 uW, and
one behind a gate 0.25 to 0.74 uW. Release 2.0 therefore gates every
register bank that loads under an enable (Pipeline, "Clock gating") and
holds the spare flip-flops' clock off in the base (see "Spare cells and
metal revision").

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - power (mW)
     - static IR drop, worst rail
   * - ``workload``
     - typical
     - 33.6
     - 0.030% (0.36 mV)
   * - ``workload``
     - slow
     - 28.2
     - 0.030% (0.33 mV)
   * - ``workload``
     - fast
     - 41.5
     - 0.030% (0.40 mV)
   * - one frame every 10 us
     - typical
     - 62.8
     - not reported

The workload's 48 mW target holds with pixels arriving 14% of the time. At
the operating point a frame of 512 beats arrives every 10 us, so pixels
arrive 51% of the time, the gated banks are open far more often and the
memories work harder: 62.8 mW, against 86.5 mW for release 1.3 by the same
method.

Scan
----

Every flip-flop is a scan flip-flop (sg13g2_sdfrbp_1). There are 16 chains
stitched by location, each within one clock domain, with a lockup latch where
a chain must change domain. No chain ends on the first stage of a
synchronizer. Macros are not on the chains. ``scan_out`` is tied low in the
RTL and driven by the chains once they are stitched.

Spare cells and metal revision
------------------------------

The base layers carry spare cells, so that a later functional change can be
made in metal alone, and the ID register's low byte is set by metal. The
spares are sized for a change such as a 16-bit all-ones detect with its
gate, or one or two new flip-flops, near any register of the block.

Spares stand in islands of 21 kit cells. The areas are those of the slow
Liberty.

.. list-table::
   :header-rows: 1

   * - cells
     - master
     - area (um2)
     - for
   * - 1 clock gate
     - sg13g2_slgcp_1
     - 30.84
     - clocks the two flip-flops, held off in the base
   * - 2 flip-flops
     - sg13g2_sdfrbp_1
     - 137.89
     - new state; the scan flip-flop with asynchronous reset that the
       design uses most
   * - 4 NAND4, 1 NOR4
     - sg13g2_nand4_1, sg13g2_nor4_1
     - 54.43
     - a 16-bit all-ones or match detect within one island
   * - 2 NAND2, 2 NOR2
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 29.03
     - enables
   * - 2 inverters, 1 buffer
     - sg13g2_inv_2, sg13g2_buf_2
     - 23.59
     - polarity and load splitting
   * - 1 MUX2, 1 XOR2, 1 AOI21, 1 OAI21
     - sg13g2_mux2_1, sg13g2_xor2_1, sg13g2_a21oi_1, sg13g2_o21ai_1
     - 50.80
     - a select, a compare, an increment bit
   * - 1 tie-low
     - sg13g2_tielo
     - 7.26
     - holds every spare input low
   * - 1 antenna diode
     - sg13g2_antennanp
     - 5.44
     - a diode that a metal-only change can reach
   * - island
     -
     - 339.29
     -

Cells are named ``spare_NNN_ROLE``, with the island's index in three digits
and a role such as ``nand4_2``, ``flop_0`` or ``cgate_0``, and are found by
that prefix. Every logic gate input, the clock gate's enable (``GATE``) and
test enable (``SCE``), and the flip-flops' ``D``, ``SCD`` and ``SCE`` are on
the island's tie-low net (``spare_NNN_low``). The clock gate's output drives
the two flip-flops' clock pins and nothing else. Every other output is
unconnected, and the diode's pin is open. The tie-low net carries 50 inputs
(48 before the island held a clock gate), above the Liberty fanout limit of
8. That limit is a timing rule, and a constant net has no timing, so the
static timer does not apply it there. The net is marked dont_touch, so that
no repair buffers it.

Each island's clock gate is clocked from the domain whose registers surround
it: ``core_clk`` over nearly all the core, and ``apb_clk`` beside the APB
registers, by a vote of the eight nearest registers. Its clock pin is on that
domain's root net when the island is made, so the tree builder gives it the
nearest leaf. With its enable on the tie-low the gate stays closed, and the
island's flip-flops draw no clock power in the base. Each flip-flop's reset
pin joins the reset net of the nearest register of the domain. A revision
that uses a spare flip-flop moves the gate's enable in metal to the island's
spare inverter, whose input is on the tie-low, or to logic, and rewires the
flip-flop's data and output. The gate's output net and the flip-flops' reset
stay as built, so the clock and reset trees are not touched and the
flip-flop's state is known after reset. In the base the timer sees no clock
at a spare flip-flop, since its gate is held off, and a revision that opens a
gate has that island's flip-flops timed like any other register, recovery
and removal included. Spare flip-flops are kept out of the scan chains by
name, since their scan inputs are tied.

The spare logic gates and the tie-low cells are dont_touch. The flip-flops
and the clock gate are left free, because the tree builder stops at a
dont_touch flip-flop or clock cell. Their places are held all the same: the
islands are locked after detailed placement, and the floorplan check's
``spare_places`` item shows that every spare, the clock gate included, keeps
its master and place in the final layout.

Islands are made after global placement. Their grid is square and turned by
45 degrees: points are 280 um apart along each line, the lines 140 um apart,
and each line is shifted by 140 um from the last. Each point then covers a
diamond of 140 um Manhattan reach, which is the shape of routed distance. Each
point goes to the nearest place where three rows are free of macros and
halos over the island's width (about 35 um), and is dropped if that is more
than 30 um away. The channels between the macros and the rows along the core
edge are narrower than a diamond, so every register still farther than
145 um from an island centre then gets an island of its own, at the free
place nearest it that reaches the most such registers. A register that
global placement left over a macro or its halo is counted at the nearest
edge of that area, where legalization takes it. An island spans three rows,
each row centred on the island, and at most 20 um from its centre to any of
its cells; with 5 um for legalization every register has each kind of spare
within 170 um. Detailed placement then legalizes the islands in the gaps of
the placed logic, and after it they are locked.

The placeable rows cover 2.97 mm2. At 140 um the grid alone would give about
76 islands over that area. The filling of channels and edges brings the
count to about 125, and of eight grid origins the stage keeps the one that
needs the fewest islands. The clock gates add about 3,900 um2, 0.07% of the
core, which the enable multiplexers removed by clock gating pay for. The
release 2.0 layout has 126 islands, 2,646 cells and 42,751 um2 (0.77% of
the core), and placed utilization with the spares is 62.54%, under the 63%
limit (release 1.3: 125 islands, 2,500 cells, 62.96%).

``ID`` bits 7:0 are the metal revision. Each bit comes from its own pair of
cells, a tie-high and a tie-low side by side, with the bit wired to one of
them and placed next to the gate of the APB read multiplexer that reads it.
The eight bit nets are kept through synthesis, so that no constant reaches
the read multiplexer, and are dont_touch in the layout, so that the tie
repair does not replace them. The base of release 2.0 carries revision 0x02
in these bits, set in the RTL and synthesized directly, so it reads ``ID`` =
0x43505202 with no metal change. The next metal revision of this base takes
0x03. A revision changes a bit by moving one short wire from one cell of its
pair to the other.

A metal-only revision is built from the routed database of its base. It
moves the revision wires, connects the spares that its change needs and
routes only the changed nets. Its patch is written by hand from the new
RTL, and the equivalence check proves the patched netlist against the new
RTL's synthesized netlist. The base layers stay as released: the same cells
in the same places, the clock tree, pins and outline.

Metal revision 0x02
-------------------

Release 2.0 is a new base synthesized from the RTL with this function, and
the release 1.3 layout described here rebuilds from its own commit. Release
1.3 was the first metal-only revision of the release 1.2 base.
``DROPPED_BEATS`` saturates at 0xFFFF and ``ID`` reads 0x43505202, while the
base's cells, places, clock tree, pins and outline, and its wiring on Metal4
and above, stayed those of release 1.2. The base was rebuilt from the
checkout: a copy of ``rtl/`` with the revision's change (kept as a diff in
that commit) taken back was synthesized and laid out by the unchanged flow,
and the build stopped unless the routed DEF had the SHA-256 of release 1.2
(eeaee64844ed...).

In the base netlist the counter is a chain of half adders whose carry-in is
the drop enable, a net with three loads: the first sum and carry gates of
the counter, and a gate towards the pixel buffer's read (``fifo_ready``).
Saturation changes only the counter's own next state, so the patch gates
its two loads and leaves the third:

.. list-table::
   :header-rows: 1

   * - spare
     - inputs
     - output
   * - ``spare_082_nand4_0`` to ``_3``
     - the outputs of counter bits 0 to 3, 4 to 7, 8 to 11 and 12 to 15
     - ``dropped_beats_full_n0`` to ``_n3``, 0 where four bits are 1
   * - ``spare_082_nor4_0``
     - the four NAND4 outputs
     - ``dropped_beats_full``, 1 at 0xFFFF
   * - ``spare_082_mux2_0``
     - ``A0`` the drop enable, ``A1`` the island's tie-low, ``S``
       ``dropped_beats_full``
     - ``dropped_beats_count_enable``, to the counter's two loads

Island 082 is the nearest one with these gates free, 87 um from the
centre of the counter. The patch finds every object by query, so it is not
tied to the base's gate names: the registers by name, the counter's logic as
the gates in the fan-in of their data inputs that are also in the fan-out of
their outputs, and the drop enable as the one net from outside that feeds
that logic. It checks that the enable has two loads there and one outside.
It adds, removes, moves and resizes no cell.

The changed nets are routed in a scratch session from the DEF, on Metal2 and
Metal3 with Metal1 and Via1 to reach the pins. Every other net is held as
special wiring, since the router moves any regular wire near its work. Of a
changed net, the wiring that still joins its kept pins is held too, and the
router joins its new pins to it at the point on Metal2 or Metal3 nearest
them. The drop enable thus keeps its Metal4 and Metal5 trunk to the counter,
and the counter outputs keep their wiring to their loads. The new wiring is
spliced into the base's DEF text, which is then read as the fill stage's
database of the flow variant ``revision``, and the flow's report and GDS
stages make the final files from it.

