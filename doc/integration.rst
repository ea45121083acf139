Integration
===========

``cpr`` is delivered as a flat hard macro. The chip places four copies, one
per sensor tile, between the tile receivers and the output merger. The
figures below come from the release run of version 2.0 (Runs, "Release
2.0"), on the routed layout at the locked outline.

Version 2.0 is a new base: the block's function, register map, pins, pin
order, outline, macro places and power grid are those of 1.3, and every
other view is new: the netlist, the parasitics, the timing models, the
SDCs, the GDS and the abstract LEF (whose differences from 1.3's are listed
in Views). It draws 33.6 mW on the testbench's workload at the typical
corner, against 64.1 mW for 1.3, since the register banks are clock-gated
(Pipeline, "Clock gating").

Views
-----

``make views`` writes the hand-off views of the routed block to
``build/views``, and ``make check-views`` reads them back.

.. list-table::
   :header-rows: 1
   :widths: 34 66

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
   * - ``cpr_slow.spef``, ``cpr_typ.spef``, ``cpr_fast.spef``
     - parasitics of the three corners, equal to those that sign-off
       extracted
   * - ``cpr_func_*.sdc``, ``cpr_shift_*.sdc``
     - stand-alone constraints of the two modes, one file per corner
   * - ``reset_report.txt``
     - recovery and removal slack per reset domain at slow and fast

The abstract LEF of release 2.0 has release 1.3's size, pins, pin order,
pin shapes and obstructions; only the antenna figures of 311 pins differ,
since the wiring behind them is new (Runs, "Release 2.0").

The project's own SDC sources an environment file and computes each port
delay from the mean clock arrival at the block's registers with a procedure
of the sign-off installation. Neither exists at the chip, so the handed-off
SDCs have the environment merged in and every port delay written as a number:
the budget plus the mean arrival for an input, the budget less the mean
arrival for an output, counted from the clock edge at the block's port. The
mean arrival depends on the corner (rx_clk 1.42 ns at slow, 0.65 ns at fast),
so there is one file per mode and corner. Each file names the script that
wrote it on its first line.

Timing models
-------------

Each model is written in a session with only its own corner loaded, from the
functional constraints without the driving cells of the ports, since a
model written with several corners loaded takes the slow corner's
clock-to-output for the fast view and hides hold misses at the chip. The
models describe the ``func`` mode only: ``scan_clk``, ``scan_en`` and
``scan_mode`` have no arcs, and shift timing at the chip uses the netlist
with the SPEF of the corner.

Every arc is timed on the routed netlist with sign-off's SPEF of its corner,
which is the SPEF of the views, and with the derates of the functional
constraints (0.95 early and 1.05 late on cell and net delay). An arc starts or ends at
the block's pin with no driving cell and no wire outside the block, so the
chip's own driver, wire and load count at the chip through the slew and load
indices of the tables.

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 22 20

   * - arc
     - Liberty timing type
     - table index
     - block's derates in the model
     - at the chip
   * - input setup
     - ``setup_rising``
     - clock and data slew at the pins
     - late on the data path, early on the clock path
     - read as it stands
   * - input hold
     - ``hold_rising``
     - clock and data slew at the pins
     - early on the data path, late on the clock path
     - read as it stands
   * - clock to output, late and early
     - ``rising_edge``, the early tables in the groups with an
       ``sdf_cond``
     - clock slew and output load
     - none
     - the chip's cell delay derate applies
   * - latest and earliest insertion
     - ``max_clock_tree_path`` and ``min_clock_tree_path`` on each clock pin
     - clock slew at the pin
     - late on the latest, early on the earliest
     - added to the clock's latency as it stands
   * - pulse width and period
     - ``min_pulse_width`` and ``minimum_period`` on each clock pin
     - clock slew at the pin
     - included
     - read as it stands

The model writer leaves the insertion tables nominal, whatever form the
derates take in the SDC. The views flow therefore multiplies every value of
the ``max_clock_tree_path`` tables by the late derate and every value of the
``min_clock_tree_path`` tables by the early derate, both read from the SDC
that the model was written from, and states the factors in a comment on the
model's second line. The step stops if that SDC gives no derate for clock
paths, gives cell and net delay different factors (a table holds both), or
if the model has no such table. It is applied at slow, typical and fast.

A chip should time the block with the same derates on cell and net delay
(0.95 early, 1.05 late). The clock-to-output arcs then match flat timing,
and the other arcs already carry the block's derates, which the chip's cell
and net derates do not reach. A chip with other derates gets its own on the
clock-to-output arcs and the block's 5% on every other arc, and must not add
a ``-cell_check`` derate on the block, since that would count the block's
variation twice. The latest insertion is that of `Clocks`_ (2.74 ns for
``core_clk`` at slow), and ``core_clk`` at the chip is balanced to it. The
earliest insertion is the earliest arrival with the early derate (2.14 ns),
which lies below the earliest figure of `Clocks`_ (2.36 ns), since that
figure is read with the late derate for skew. A tool that balances on
nominal delays reads the latest insertion 5% long.

Exceptions that name inner pins (the bounds on crossings between clocks) are
left out of the models, and the reset ports have a setup arc to
``core_clk`` in place of the SDC's 4 ns bound.

``make check-views`` links the LEF and each model under a one-instance top,
reads every handed-off SDC on it, and compares each model at slow and fast
with flat timing of the routed netlist, the same corner's SPEF and the
derates of the functional constraints: input setup and hold per port group,
clock-to-output early and late per output group, and the earliest and latest
register insertion of each clock. A figure that differs from flat timing by
more than 20 ps fails. Table lookup between points, a port's wire taken as a
pin load, and the four antenna diodes that the routed netlist leaves out
each move a figure by a few picoseconds, and 20 ps is less than half the
50 ps hold uncertainty, so an error within it stays covered at the chip. On
the release 2.0 layout every one of the 66 items passed (Runs, "Derated
insertion in the timing models").

.. list-table::
   :header-rows: 1

   * - kind of arc
     - largest difference from flat timing (ps)
     - where
   * - input setup
     - +8.9
     - APB inputs, slow
   * - input hold
     - -3.8
     - ``frame_trigger``, slow
   * - clock to output, late
     - -2.6
     - event outputs, slow
   * - clock to output, early
     - +1.1
     - APB outputs, slow
   * - earliest insertion
     - +1.3
     - ``rx_clk``, slow
   * - latest insertion
     - -2.7
     - ``out_clk``, slow

.. list-table::
   :header-rows: 1

   * - clock
     - model insertion, slow: earliest / latest (ns)
     - fast
   * - ``core_clk``
     - 2.14 / 2.74
     - 0.93 / 1.21
   * - ``rx_clk``
     - 1.32 / 1.52
     - 0.59 / 0.70
   * - ``out_clk``
     - 0.94 / 1.05
     - 0.46 / 0.52
   * - ``apb_clk``
     - 0.67 / 0.76
     - 0.29 / 0.34

These are the models' derated figures at the block's clock pins, driven by
the SDC's driving cell, as ``make check-views`` read them.

Physical
--------

The die is 2,768.64 x 2,154.60 um, with the core 40.32 um in from the sides
and 41.58 um from the top and bottom. Signals use Metal1 to Metal5.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span from the die's corner (um)
   * - west
     - 131 pixel stream pins
     - Metal3
     - y 666 to 1,510
   * - east
     - 66 event stream pins
     - Metal3
     - y 912 to 1,254
   * - north
     - 91: APB, ``frame_trigger``, the four functional clocks,
       ``scan_clk`` and the four reset ports; ``rx_clk`` at x 884.6,
       ``core_clk`` at 1,055.5, ``out_clk`` at 1,221.6
     - Metal2
     - x 885 to 1,222
   * - south
     - 34: ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Metal2
     - x 865 to 1,237

The spans are those of the pin centres. Each lies between the macro groups
of its edge and their 40 um halos.

The twelve macros stand in the kit's own orientations, none turned by a
quarter. Both macros have their signal pins on the south edge of their LEF,
so R0 faces the pins south and MX north. The lower-left corners below are in
the block's coordinates, from the die's corner.

.. list-table::
   :header-rows: 1

   * - memories
     - macro
     - orientation
     - lower-left corner (um)
     - pins face
   * - calibration 0 and 1 (north-west)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - R0 above, MX below
     - (40.32, 1,921.68) and (40.32, 1,550.34)
     - each other, across a 180 um channel
   * - calibration 2 and 3 (south-west)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - R0 above, MX below
     - (40.32, 412.92) and (40.32, 41.58)
     - each other, across a 180 um channel
   * - bins 0 and 2 (north-east, upper row)
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - R0
     - (1,277.34, 1,893.25) and (2,042.83, 1,893.25)
     - a 200 um channel above the lower row
   * - bins 1 and 3 (north-east, lower row)
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - R0
     - (1,277.34, 1,473.48) and (2,042.83, 1,473.48)
     - the east middle band
   * - bins 4 and 6 (south-east, upper row)
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - R0
     - (1,277.34, 561.35) and (2,042.83, 561.35)
     - a 200 um channel above the lower row
   * - bins 5 and 7 (south-east, lower row)
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - R0
     - (1,277.34, 141.58) and (2,042.83, 141.58)
     - a 100 um channel along the south edge

The supply pins are the block's TopMetal1 straps: 4 um wide, vertical across
the whole core, every 30 um, centred at x = 45.32 + 30 k um for VDD and
60.32 + 30 k um for VSS, together with the TopMetal1 sides of the power ring
(VDD 10 um wide at x 26.32 and 2,732.32, VSS at x 12.32 and 2,746.32). The chip feeds them from horizontal TopMetal2
straps, which must cross the block at least every 200 um in y, each landing
on every strap of its net that it crosses. The block itself draws no
TopMetal2. Static IR drop was taken with one source on a strap of each net
at every 200 um crossing: the worst drop is 0.030% of the supply with the
workload's activity at each corner (33.6 mW typical, 28.2 mW slow, 41.5 mW
fast), against the block's share of 3%. The chip grid's own drop adds to it.

The abstract LEF obstructs Metal1 to TopMetal1 over the whole die, one
rectangle per layer, so the chip routes nothing across the block below
TopMetal2 and reaches it only at its pins. Over the macros the block's own
Metal5 straps and signal wires and the TopMetal1 straps lie under that
obstruction. TopMetal2 is left free for the chip's supply straps.

Fill and density
----------------

The block fills the layers that it owns, Activ, GatPoly and Metal1 to
TopMetal1, in its top cell, and the GDS for the chip to merge is
``6_final_filled.gds``. Metal1 to Metal5 are filled in the layout database
after routing, with the block's own shapes (squares of 5, 3 and 1.5 um and
bars of 1 by 5 um, 0.6 um apart and 0.5 um from other metal), so the DEF
holds this fill too. Activ, GatPoly and TopMetal1 are filled by the kit's
fill generator in the GDS, in cells named ``cpr_`` followed by the kit's
fill cell name so that they do not clash with the chip's own fill cells.
Every fill shape is on the kit's filler datatype (22). Activ to Metal4 are
left unfilled over the twelve macros, and Metal5 and TopMetal1, which the
macros do not draw, are filled there. The 40 um halos are filled on every
layer. The block draws no TopMetal2, fill included: TopMetal2 over the
block belongs to the chip, its straps and its fill, and so do the TM2.c and
TM2.d density rules.

The block's fill stays 5 um inside the block's edge. The chip should mark
the block's outline as no-fill on Activ to TopMetal1 (the kit's datatype
23) and fill outside it up to the edge. The band then separates the two
fills by at least 5 um, more than every fill-to-fill and fill-to-metal
spacing of the kit; the largest, TopMetal1 fill to TopMetal1, is 3.0 um.

The kit's density deck, run by ``make density`` and judged rule by rule
among the project's own checks, passes every rule of the owned layers on
release 2.2. The chip's 800 um windows across the edge see these densities:

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 18 32

   * - layer
     - unfilled, release 2.0 (%)
     - filled (%)
     - lowest 800 um window (%)
     - kit's limits (%)
   * - Activ
     - 30.11
     - 37.87
     - 36.11
     - 35 to 55, window 25 to 65
   * - GatPoly
     - 17.59
     - 22.10
     - 21.06
     - at least 15
   * - Metal1
     - 26.39
     - 45.26
     - 40.30
     - 35 to 60, window 25 to 75
   * - Metal2
     - 17.43
     - 38.24
     - 26.66
     - 35 to 60, window 25 to 75
   * - Metal3
     - 20.07
     - 39.14
     - 26.72
     - 35 to 60, window 25 to 75
   * - Metal4
     - 20.48
     - 43.15
     - 30.76
     - 35 to 60, window 25 to 75
   * - Metal5
     - 13.80
     - 52.39
     - 37.06
     - 35 to 60, window 25 to 75
   * - TopMetal1
     - 26.95
     - 27.09
     - 26.05
     - 25 to 70

The extractor reads no fill, so the parasitics of the views and of
sign-off hold none. ``make fill-timing`` bounds its effect by extracting the
layout with every metal fill shape taken as grounded wiring, which holds
more capacitance than floating fill; its figures are estimates (Runs,
"Release 2.2", section Fill). The revision flow takes the metal fill out
before it routes the moved nets and draws it again with the same rules.

Clocks
------

The chip's ``core_clk`` is shared with the merger and the other three
copies, so the chip tree balances to the block's insertion. The figures
below are the latest and earliest rising arrival at a register or macro
clock pin, with sign-off's parasitics and the SDC's derates. The clock gates
of release 2.0 are part of the tree, and these figures count the registers
behind them.

.. list-table::
   :header-rows: 1

   * - clock
     - slow: latest / earliest (ns)
     - typical
     - fast
     - limit: insertion / skew (ns)
   * - ``core_clk``
     - 2.74 / 2.36
     - 1.76 / 1.51
     - 1.21 / 1.03
     - 3.0 / 0.6
   * - ``rx_clk``
     - 1.51 / 1.46
     - 0.99 / 0.95
     - 0.70 / 0.65
     - 2.7 / 0.5
   * - ``out_clk``
     - 1.05 / 1.04
     - 0.72 / 0.70
     - 0.52 / 0.51
     - 2.7 / 0.5
   * - ``apb_clk``
     - 0.76 / 0.74
     - 0.49 / 0.47
     - 0.34 / 0.32
     - none
   * - ``scan_clk`` (shift)
     - 3.14 / 2.66
     - 2.03 / 1.69
     - 1.43 / 1.16
     - none

The twelve macros are on the ``core_clk`` tree, ahead of every bank gate,
and see it between 2.36 and 2.59 ns at slow. The 252 spare flip-flops see
no clock in this base (Spare cells and metal revision), so the figures
leave them out. In shift every bank gate is open through ``scan_en``. Every port budget counts from the mean clock arrival at the
block's registers of that clock, so the chip times its side of each port
from the clock edge at the block's pin, as the handed-off SDCs do.

``rx_clk`` and ``out_clk`` may stop at any time without warning, and the
block goes on when they return. ``core_clk`` must run during every reset,
and it is stopped only on request: the ``CORE_STOP`` bit of ``CONTROL``
stops it at the block's root gate within 4 core_clk cycles, ``CORE_STOPPED``
in ``STATUS`` shows when it has stopped, and writing 0 restarts it on a whole
cycle. The root gate is a latch-based clock gate after the clock mux, so the
chip may leave ``core_clk`` running at the pin while the block is stopped.
An apb reset clears ``CORE_STOP`` and so restarts a stopped core clock.

Resets
------

Each domain has its own reset port, active low and asynchronous at the pin.
A falling port is seen first on the free core clock, the neighbouring
domains close their side of each link, and 16 core_clk cycles later the
domain is reset. A rising port releases the domain 16 core_clk cycles later
through the domain's own synchronizer. Each port must be low for at least
200 ns, and the ports may overlap in any way. A reset of one domain alone
clears that domain and its side of each link, and changes another domain
only through the link, on that domain's clock. A core reset also resets the
peer side of each link and buffer, which leaves that reset through its own
domain's synchronizer on its own clock. An rx reset aborts the frame
being read, an out reset loses the words in the event buffer, an apb reset
clears the registers and pending commands but not the settings in use, and a
core reset clears the pipeline and the bin memories (a 512-cycle clear) but
never the calibration memories. The Interface chapter, section Resets, gives
the full rules.

Recovery and removal are timed at slow and fast on every asynchronous
reset pin that a distribution stage or the core's synchronizer releases, and
the slack is positive on each. The 12 flip-flops of the synchronizers and
distribution stages of the rx, out, apb and apb peer chains are reset from
the core clock across a crossing and have no removal check; each holds its
reset value at its input when the release comes, except a synchronizer's
first stage, which the second stage waits for. The reset report names them
and fails on any other pin without a removal check. The worst figures per
domain are in ``reset_report.txt`` and in the README.

Scan
----

The shift mode sets ``scan_mode`` and ``scan_en`` to 1 and clocks every
domain from ``scan_clk`` at up to 25 MHz. ``scan_mode`` is changed only
while every clock is stopped. The functional mode holds both at 0. Every
flip-flop is on one of 16 chains, stitched by place within its own clock
domain, so no chain needs a lockup latch. The macros are not on the chains,
and their enables are held off while ``scan_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - chains (``scan_in`` / ``scan_out`` bit)
     - domain
     - flip-flops per chain
   * - 0 to 11
     - core
     - 1,131
   * - 12, 13
     - rx
     - 1,045, 1,046
   * - 14
     - apb
     - 433
   * - 15
     - out
     - 95

Spare cells and metal revision
------------------------------

The base layers carry 126 spare islands for metal-only revisions, 2,646
cells and 42,751 um2 in all (0.77% of the core). Each island holds a scan
clock gate, two scan flip-flops with asynchronous reset, four NAND4, a NOR4,
two NAND2, two NOR2, two inverters, a buffer, a MUX2, an XOR2, an AOI21, an
OAI21, a tie-low cell and an antenna diode, in three neighbouring rows. The
instances are named ``spare_NNN_ROLE`` and the island's tie-low net
``spare_NNN_low``. The islands stand on a grid over every row that logic
can use, the channels between the macros included, so that every register
has a spare of each kind within 170 um. Their places are in the released
DEF.

The island's clock gate (``spare_NNN_cgate_0``) takes the ``core_clk``
tree, or the ``apb_clk`` tree in the island beside the APB registers,
and clocks the island's two flip-flops alone; its enable and test enable
are on the tie-low, so in this base the spare flip-flops see no clock and
draw no clock power. They are reset by their domain's reset tree and are on
no scan chain. Gate inputs are tied low and outputs are open. A revision
that uses the flip-flops moves the gate's enable in metal to the island's
spare inverter, whose input is on the tie-low, or to logic; the revision
rehearsal of this release did so for island 000 and timed its flip-flops
(Runs, "Release 2.0").

``ID`` bits 7:0 are the metal revision, 0x02 in this release, as in 1.3.
Each bit is wired to one cell of its own tie-high and tie-low pair
(instances ``u_apb_regs.u_revision.g_bit[N].u_bit.u_tie_high`` and
``u_tie_low``), which stand side by side next to the APB read multiplexer.
A revision of the block that changes the ID moves those wires in metal and
takes 0x03 next; the chip sees it only in the register's value.

Crosstalk
---------

No crosstalk-aware timer was run. Instead, the routed block is timed
against a bound with sign-off's parasitics read twice in on-chip-variation
analysis: every coupling capacitance counted twice for the late side and
counted as zero for the early side, over every net, the clock nets
included. Setup takes the launch clock and data late and the capture clock
early, and hold the reverse, with the SDC's derates and uncertainties and
with clock reconvergence pessimism removal on. Setup is judged at slow and
hold at fast, in ``func`` and ``shift``. ``make crosstalk-bound`` writes the
figures to ``build/crosstalk_bound.txt``, and ``make signoff`` runs it among
the own checks.

The bound assumes that every neighbour switches against every path at the
worst moment, so it is pessimistic. It leaves out timing windows and
aggressor alignment, the victim's own transition and the filtering by the
next gate, and it propagates no noise through a gate. Its main gap lies in
the extraction rules, which give a coupling capacitance only at the minimum
spacing. On Metal2 a neighbour at 0.21 um couples 0.118 fF/um; at 0.42 um the
coupling reads zero and the wire's ground term rises from 0.041 (isolated)
to 0.084 fF/um, so up to about 0.043 fF/um of coupling per side of a
double-spaced wire is counted as ground. Double-spaced nets (the clock nets
above the leaves, the long reset nets and the nets that the repair spaced)
and wires beside fill therefore show little or no coupling, and the bound
and the glitch share are low for them. Coupling to wires that cross above
or below is extracted and bounded.

The flow's last stage repairs the routed layout against the same bound. It
extracts as sign-off does, gives twice the minimum spacing to every net of
a path that fails the bound and to every net over the glitch bound, and
repairs setup at slow with every coupling doubled and hold at fast with
none. On release 2.2 setup at slow in ``func`` is +0.468 ns nominal and
+0.237 ns under the bound, and hold at fast +0.109 ns nominal and +0.105 ns
under the bound; into the memories' inputs hold at fast is +0.132 ns
nominal and +0.112 ns bounded. In ``shift`` the bound gives +2.351 ns of
setup and +0.102 ns of hold. Every endpoint keeps non-negative slack.
Runs, "Release 2.2", gives the figures per mode and the worst paths.

Each clock, asynchronous reset, ``scan_en`` and ``scan_mode`` net has a
glitch bound: the supply times its share of coupling in ground, coupling
and the loads' pin capacitance, which treats the net as floating. A net
above a quarter of the supply gets twice the minimum spacing. On release
2.2 one such net stays above a quarter of the supply with that spacing:
the ``scan_en`` net net33442, 0.536 V of 1.08 V at slow and 0.633 V of
1.32 V at fast, with about half its capacitance in coupling that the
spacing does not remove. The bound lists it and counts no driver, so the
figure overstates its glitch. The worst of the others are 0.234 V (clock),
0.267 V (reset), 0.266 V (``scan_en``) and 0.224 V (``scan_mode``) of
1.08 V at slow, and 0.255, 0.319, 0.306 and 0.251 V of 1.32 V at
fast. Since the extraction books a spaced wire's coupling as
ground, the figures of the spaced nets read low (see above).

Not checked
-----------

- Sign-off's DRC runs without the kit's extra rules. The kit's whole deck
  ran on the filled GDS of release 2.2 (Runs, "Kit's full DRC deck on the
  release 2.2 layout"). The off-grid pins inside the four 1P macros stay
  open with the kit's macro. The deck flags M2.c1 inside the 2P macro
  whenever a layout holds it in two orientations (in deep mode only), so a
  chip that places further 2P macros in another orientation than R0 may see
  those markers in the block too.
- The fill's effect on timing is a bound from an extraction with the metal
  fill grounded, not a sign-off figure; the views' parasitics hold no fill.
- The power and IR drop figures are those of the workload run's activity at
  each corner. The operating-point figure (one 512-beat frame every 10 us)
  comes from the project's own activity run, not from sign-off.
- Crosstalk is covered only by the bound in Crosstalk, which no sign-off
  check runs, and which reads a double-spaced wire's coupling as ground.
- ``make check-views`` checks the LEF's pins and supplies, not its
  obstructions, which were only read from the file.
- The typical model is written and scaled as the others, but only the slow
  and fast models are compared with flat timing.
