Release 2.1
===========

Version 2.1 keeps the RTL, the function and ``ID`` (0x43505202) of version
2.0, and the outline, macro places and orientations, pins and power grid.
It is a new layout: clock nets above the leaves are routed at twice the
minimum spacing, the routed layout is repaired against a crosstalk bound,
the block is filled to the kit's density rules, and the timing models
carry the block's derates in their insertion tables. It was built and
signed off from a fresh clone of commit c88a777 with an empty ``build/``,
by::

   make signoff SIGNOFF_FLAGS=--release
   make views
   make check-views
   make power-report
   make gating-report
   make clock-tree-report
   make fill-timing

The ``--record`` run came first, on the main build of the same commit.
The revision rehearsal, the corners' power runs and the kit's whole DRC
deck ran on the main build, whose routed DEF and filled GDS are those of
the release run (see Verdict).

Trials on the release 2.0 layout
--------------------------------

Both trials ran before any layout change, and their records give the
starting figures: Runs, "Crosstalk bound on the release 2.0 layout" and
"Fill trial on the release 2.0 layout". Under the bound, 2.0 failed in
``func``: setup at slow +0.386 to -0.753 ns (11 endpoints, long data wires
behind weak drivers on the calibration read path), hold at fast +0.033 to
-0.033 ns (17 inputs of calibration memories 0 to 3), and 138 clock, reset
and ``scan_en`` nets lay above a quarter of the supply at slow. The kit's
fill generator left Metal1 to Metal5 under the 35% global minimum and
Metal2 to Metal5 under the 25% window minimum.

Layouts that led there
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - layout
     - result
     - what followed
   * - clock rule alone, 2.0's repair
     - tree as in 2.0 (core_clk 2.34 to 2.56 ns at the builder's estimate);
       global route 4,405 tracks over its adjusted capacity; the bound not
       yet in the flow
     - the repair to take in the bound
   * - repair under the bound with the layout tool's own extraction
     - hold at fast -0.221 ns under the bound with 2,804 endpoints failing,
       743 glitch nets, against -0.033 ns, 17 and 94 on sign-off's SPEF of
       the same 2.0 layout; that extraction gives 445 pF of coupling in
       944 pF, sign-off's 229 pF in 921 pF
     - the repair extracts as sign-off does (OpenROAD on the DEF)
   * - repair with early and late parasitics in one scene per mode and
       corner
     - the layout tool stopped (``LPN-0009``, an index out of bounds) with
       more than one scene holding separate early and late parasitics
     - one SPEF per corner: coupling doubled at slow, none at fast
   * - repair in one scene per corner, first round spacing 378 victims
     - converged in two rounds: nominal setup +0.461 / hold +0.066 ns,
       bounded +0.132 / +0.041 ns, no net over the glitch bound
     - global route still 4,405 tracks over
   * - keep-out at calibration memory 2's corner, adjustments 0.3, 0.3,
       0.1, 0.1
     - global route 84 tracks over on 81 edges, all with free tracks;
       nominal +0.457 / +0.104 ns, bounded +0.214 / +0.104 ns
     - kept
   * - metal fill, squares of 5, 3 and 1.5 um at 0.6 um
     - Metal1 to Metal5 45.2, 35.6, 37.2, 40.7, 50.0% globally; Metal2 and
       Metal3 at 22.7 and 23.3% in the window at (400, 800)
     - bars of 1 by 5 um along each layer's direction, 0.5 um from other
       metal
   * - released layout
     - as below
     -

The global route's remaining overflow lies in the vertical channel past
the upper right corner of calibration memory 2, inside its halo, where the
tightest gcell asks 107% of what the detailed router can fill. Every
vertical route between the calibration logic and the lower macro pair
passes there. A region adjustment of zero there raised the overflow to 507
tracks; lower layer adjustments and the keep-out brought it from 4,405 to
84. Detailed routing ends with no violation.

Verdict
-------

The routed DEF of the release run has the SHA-256 of the main build's and
of the recorded run's (6a567310ece2...), and its filled GDS the same content
cell for cell by KLayout's layout comparison. Every figure of the sign-off
command equals the recorded run's, within the record's bars. Its verdict,
with ``--release``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 618 s
   PASS  coverage     3 of 3 items passed, 922 s
   PASS  power        7 of 7 items passed, 1233 s
   PASS  gatesim      24 of 24 items passed, 1341 s
   PASS  lvs          11 of 11 items passed, 1370 s
   PASS  drc          3 of 3 items passed, 1380 s
   PASS  routing      6 of 6 items passed, 1454 s
   PASS  mutants      2 of 2 items passed, 1583 s
   PASS  ir           2 of 2 items passed, 1650 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr: 30 passed; not applicable: frozen, rebuilt, levels, faults

DRC and LVS read the filled GDS. The whole ``make signoff`` took 83
minutes of wall time, the kit's fill about 10 and its density deck about 20
of them, beside the kit's whole DRC deck and the
rehearsal on the main build. Every own check passed: the floorplan check,
the clock check, the clock tree report (no ruled wire below its rule), the
reset report, the TopMetal2 check, the fill count, the density deck (every
owned layer's rule), scan shift through all 16 chains, the four-state runs,
the crosstalk bound and equivalence. Their figures equal those of the main
build.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0
     - release 2.1
   * - setup, func, slow: nominal / bound
     - +0.386 / -0.753 ns
     - +0.458 / +0.215 ns
   * - hold, func, fast: sign-off / the bound's nominal / bound
     - +0.033 / +0.033 / -0.033 ns
     - +0.109 / +0.090 / +0.077 ns
   * - hold into the memories' inputs, fast: nominal / bound
     - +0.033 / -0.033 ns
     - +0.124 / +0.116 ns
   * - setup, shift, slow / hold, shift, fast
     - +3.818 / +0.068 ns
     - +2.851 / +0.109 ns
   * - nets over the glitch bound (slow)
     - 138
     - 0 (worst 0.266 V of 1.08 V, a ``scan_en`` net)
   * - core_clk insertion / skew, slow
     - 2.735 / 0.371 ns
     - 2.756 / 0.395 ns
   * - rx_clk, out_clk insertion / skew, slow
     - 1.51 / 0.06, 1.05 / 0.01 ns
     - 1.65 / 0.11, 1.23 / 0.03 ns
   * - core_clk buffers, gates, levels
     - 3,748, 311, 19
     - 3,337, 311, 19
   * - core_clk wire: default / spacing rule / trunk rule / repair's rule
     - 655,180 / 12,335 / 0 / 0 um
     - 320,784 / 129,291 / 233,849 / 5,077 um
   * - core_clk tree power: buffers / gates
     - 9.077 / 0.620 mW
     - 7.751 / 0.620 mW
   * - power, typical corner, workload
     - 33.6 mW
     - 32.4 mW
   * - IR drop, typical
     - 0.030%
     - 0.028%
   * - global route over adjusted capacity
     - 4,405 tracks (no edge short of tracks)
     - 84 tracks (no edge short of tracks)
   * - cells placed / utilization at placement
     - 58,165 synthesized / 62.54%
     - 58,165 synthesized / 62.54%
   * - wire length
     - 6.26 m
     - 6.42 m

Clock rule
----------

The tree builder gave its double-spacing rule (``CTS_NDR_0``) to every
level it built, and ``flow/clock_rules.tcl`` gave it to the port, mux and
root-gate nets; the 366 nets above the leaves that span over 400 um carry
``clock_trunk`` (twice the width and twice the spacing). The repair gave
its own ``signal_spacing`` to 27 core_clk leaf nets, victims of paths that
failed the bound: 5,077 um of clock wire. The clock tree report measured the
spacing drawn beside every ruled net: no ruled wire lies below its rule;
the router's tapers (via patches and short jogs at the default rule) and
the pin access are listed, and 371 stretches of Metal4 clock wire lie
0.515 to 0.56 um from metal fill, under the tree builder's 0.56 um but
above twice the layer's 0.21 um minimum.

Crosstalk repair
----------------

Each of the three rounds of the ECO stage extracts as sign-off does, checks
every mode and corner nominally and under the bound, gives twice the
spacing to each net of a path that fails the bound and to each net over the
glitch bound, and repairs setup at slow with coupling doubled and hold at
fast with none. The first round spaced 646 nets and added 6,123 cells (hold
buffers above all); the second spaced 11 glitch nets; the third changed
nothing. Under the bound every endpoint keeps non-negative slack, and no
clock, reset, ``scan_en`` or ``scan_mode`` net lies above a quarter of the
supply:

.. list-table::
   :header-rows: 1

   * - mode, check
     - nominal (ns)
     - bound (ns)
   * - func, setup at slow
     - +0.457
     - +0.215
   * - func, hold at fast
     - +0.090
     - +0.077
   * - func, hold at fast into the memories' inputs
     - +0.124
     - +0.116
   * - shift, setup at slow
     - +2.860
     - +2.647
   * - shift, hold at fast
     - +0.109
     - +0.104

The nominal figures are the bound script's own, which times the scan
outputs against the project SDC's output delay: its worst hold at fast is
the ``scan_out[4]`` port, +0.090 ns, where sign-off reads +0.109 ns. The
worst bounded setup path runs from calibration read data to a lane; the
worst bounded hold path into a memory ends at ``g_bank[5]``'s ``B_ADDR[6]``.
The figures of the spaced nets read low, since the extraction books a
spaced wire's coupling as ground (Design review, X1).

Fill
----

Metal1 to Metal5 are filled in the database by ``flow/metal_fill.tcl``
with the shapes of ``flow/fill.json``; Activ, GatPoly and TopMetal1 by the
kit's generator on twelve framed scratch tiles. Fill shapes per layer on
the filled GDS:

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - um2
     - over macros
   * - Activ
     - 39,673
     - 458,620
     - 0
   * - GatPoly
     - 39,673
     - 277,711
     - 0
   * - Metal1
     - 162,723
     - 1,110,144
     - 0
   * - Metal2
     - 170,285
     - 1,213,406
     - 0
   * - Metal3
     - 158,625
     - 1,127,212
     - 0
   * - Metal4
     - 170,831
     - 1,321,421
     - 0
   * - Metal5
     - 210,447
     - 2,275,377
     - 49,333
   * - TopMetal1
     - 163
     - 8,150
     - 68
   * - TopMetal2, EdgeSeal
     - 0
     -
     -

Views
-----

``make views`` and ``make check-views`` passed in the release run: 66 of
66 items within 20 ps of flat timing with the derates, at slow and fast.
The largest differences are 6 ps (setup and hold of the APB and
``frame_trigger`` inputs at slow), 1.5 ps on clock-to-output and 4 ps on
insertion (core_clk's latest register at slow: 2.757 ns in the model,
2.761 ns flat; its earliest 2.138 against 2.136 ns).

Fill's timing effect
--------------------

The extractor reads no fill, so ``make fill-timing`` in the release run
extracted a copy of the DEF that carries every metal fill shape as VSS
wiring, which holds more capacitance than floating fill, and timed both
with the worst-path report's sessions. It is an estimate:

.. list-table::
   :header-rows: 1

   * - mode, check
     - without fill (ns)
     - fill grounded (ns)
   * - func, setup at slow
     - +0.457
     - +0.199
   * - func, hold at fast
     - +0.090
     - +0.081
   * - shift, setup at slow
     - +2.860
     - +2.642
   * - shift, hold at fast
     - +0.109
     - +0.103

The fill adds 84.95 pF to 967.90 pF (typical), most on one net 78.9 fF
(net21815, 158.2 to 237.1 fF); the median net gains 0.18 fF. Every slack
stays positive.

Revision rehearsal
------------------

``make revision-rehearsal`` on the main build set the ``ID`` revision to
0x03 and enabled island 000's spare clock gate: 4 connections and 4 nets
changed, no cell moved, no router or antenna violation. The metal fill was
taken out and drawn again around the moved wires: Metal2 8 shapes removed
and 5 drawn anew, Metal3 16 and 11, Metal1, Metal4 and Metal5 unchanged.
The copy's netlist passed all 12 bench runs with ``ID`` 0x43505203, and
the island's flip-flops were timed at both corners. Its GDS was streamed,
filled by the kit's generator as the release's, and passed the kit's
density deck rule by rule and sign-off's DRC and LVS
(``signoff/cpr_rehearsal.toml``, ``--only drc,lvs``).
