Layout with unturned macros
===========================

Release 1.1 places every macro in the kit's own orientation. The RTL, the
netlist (synthesis gave the same netlist as for 1.0) and the outline stayed;
the floorplan, the macros' power grid and the read-register placement were
written anew, and each layout was judged at placement and global route before
it was routed. Four layouts were built; the last one is the release layout.

Face-to-face bin pairs
----------------------

The first floorplan placed the bin memories as the calibration memories:
face-to-face pairs, MX below R0, with a 200 um channel across both pairs of a
corner and 40 um between the pairs. Each macro got east-west Metal5 straps,
2 um wide, a VDD and a VSS strap every 30 um, joined to its Metal4 strips and
to the TopMetal1 straps (Specification, section Power grid and routing).

At the first placement only 120 of the 512 read registers sat on their macro
pins: timing-driven global placement had buffered the macro outputs before
the hook that moves the registers ran. The registers are now moved to their
pins and held there before global placement, then freed for legalization,
and all 512 stay in front of their pins.

The global route showed where the layout was short of tracks::

   Total          3111477        854114           27.45%             1 / 13 / 4638
   [INFO GRT-9011] Tightest area (2030.4, 590.4) (2059.2, 619.2) um: 127% of what detailed routing can fill; 0.4% of the die is above 100%.

The tightest spot is the 40 um gap between the south-east pairs. The macros
block Metal2 to Metal4, so every net from the eastern half of a bin channel
to the east middle band must pass that gap, the strip outside the core edge,
or run back west along the channel. 161 nets joined the eastern half of the
south-east channel to the band, against about 100 Metal2 and Metal4 tracks
through the gap at the routing adjustments. One of them was routed over
1,713 um for a 350 um span and broke the slew limit, which the ECO stage
repaired with a buffer. Sign-off's slack and electrical checks then passed
with setup +0.132 ns and hold +0.029 ns.

Meanwhile the orientation run (Runs, "Macro orientations under the kit's whole
DRC deck") showed that a layout holding the 2P macro in R0 and in MX gives
M2.c1 markers in the kit's deck, so this layout was not taken further.

All bin memories in R0
----------------------

The bin memories became rows of R0 macros (Specification, section
Floorplan): in the north-east the lower row faces the east middle band, and
in the south-east the lower row faces a 100 um channel along the core edge.
The gap between the bin columns became 80 um, twice the tracks.

The routed layout missed setup by 0.155 ns at the slow corner, at sign-off's
extraction as the ECO stage reads it, and the ECO stage could bring it only to
-0.012 ns. The failing paths run from the calibration read registers in the
north-west channel into the lanes' multipliers in the middle band. Their data
goes round the lower macro of the pair, since no vertical layer crosses it,
and the read register drives that wire from 2.95 ns of clock insertion. At
global route the repair had brought these paths to +0.316 ns; after detailed
routing and extraction they were 0.47 ns worse.

Setup margin
------------

The flow's repairs now keep 0.4 ns of setup in hand, and shift-mode hold is
repaired with 0.08 ns on global-route wires. The ECO stage then found nothing
to repair: setup +0.178 ns and hold +0.021 ns (functional, fast). The global
route's tightest spot moved to the strip outside the west core edge beside
the north-west pair, at 99%.

The router's estimate at global route warned about one reset net::

   [WARNING RSZ-9971] Switching neighbours could flip 2 net(s) ahead of set or reset pins: net39310 may move by 0.77 of the supply. Stronger drivers, buffers or space for the wires cure it.

The net is 337 um long. It carries the south-east reset region from a
16-fold buffer in the south-east channel through the gap between the bin
columns to bank 4 and bank 6 flip-flops in the east middle band. The gap
holds no rows, so no buffer can stand along those 300 um.

Spaced reset nets (release layout)
----------------------------------

Every reset net longer than 200 um (64 of 2,734 nets between the reset
sources and the flip-flops' reset pins) is given twice the minimum spacing on
Metal2 to Metal5 before global routing. The global route's estimate then
names no reset net (14 found below the warning level, against 26 and one
warning before)::

   [INFO RSZ-9970] Found 14 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.
   Total          2999850        837374           27.91%             3 /  7 / 2718
   [INFO GRT-9011] Tightest area (28.8, 1598.4) (57.6, 1627.2) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.

The routed layout had setup +0.341 ns and functional hold +0.008 ns at the
fast corner, under the ECO stage's floor of 0.01 ns, so the ECO stage
repaired hold with the flow's 0.1 ns margin. It added 3,078 delay cells and
resized 32, rerouted 5,749 nets, and left 0 router and antenna violations::

   mode   corner    setup      tns  ends     hold      tns  ends  slew   cap fanout
   func   slow     +0.342    0.000     0   +0.271    0.000     0     0     0      0
   func   fast     +3.287    0.000     0   +0.060    0.000     0     0     0      0
   shift  slow     +1.642    0.000     0   +0.271    0.000     0     0     0      0
   shift  fast     +6.600    0.000     0   +0.115    0.000     0     0     0      0

During that repair, with the detailed wires of 2,621 changed nets removed,
the estimate warned about 14 reset nets (one, 122 um from the south-east
region's multiplexer, at 1.00 of the supply). A scratch session that ran the
same repair on the final layout with extracted parasitics printed neither
message; whether the estimate runs at all on extracted parasitics is not
known, so that is no proof. Crosstalk was not analysed beyond these
estimates.

The floorplan check passes on this layout (commit f4093f0)::

   PASS macro_orientation    bin R0 8, calibration MX 2, calibration R0 2; faults: 0
   PASS macro_places         calibration north 784.48 x 562.68 at (40.32, 1550.34), calibration south 784.48 x 562.68 at (40.32, 41.58), bin north 1450.98 x 639.54 at (1277.34, 1473.48), bin south 1450.98 x 639.54 at (1277.34, 141.58); faults: 0
   PASS macro_pins           facing partner pins 4, a bin back 4, the east middle band 2, the south core edge 2; astray: 0
   PASS pin_spans            west 644.26 to 1510.34 um 131 ports, east 821.12 to 1433.48 um 66 ports, north 864.80 to 1237.34 um 91 ports, south 864.80 to 1237.34 um 34 ports, north from rx_clk to out_clk, core_clk 4.45 um from the middle (limit 37.25); outside: 0 ; faults: 0
   PASS read_registers       512 flip-flops on macro outputs, farther than a channel width from their pin: 0
   PASS densities            limit 0.90: west_middle 0.62, centre 0.60, east_middle 0.63, channel_1277.34_1693.25 0.63, ...

It was seen to fail on copies of a placed DEF with one bin macro mirrored to
MX, with one calibration macro turned by a quarter, and on the face-to-face
layout above (bin MX 4, columns 40 um apart, pins facing pins), and with a
missing DEF.

The flow took about 12 minutes on 8 threads from synthesis to GDS.
