Clock wire per rule and spacing beside ruled nets, release 2.0
===============================================================

The clock tree report splits each tree's wire by the routing rule of its
nets, and then measures the spacing drawn beside every net that carries a
non-default rule. The router's own check holds such nets to the LEF's
spacing only, so the second step is the one that shows whether a rule was
kept. Both ran on the release 2.0 layout with sign-off's power of that
release::

   make -o gds clock-tree-report CLOCK_TREE_DB=RELEASE/6_final.odb \
     CLOCK_TREE_DEF=RELEASE/6_final.def CLOCK_TREE_POWER=RELEASE_SIGNOFF/power/instances.tsv

with RELEASE the release 2.0 layout's folder and RELEASE_SIGNOFF its sign-off run.

The tree and its power are printed as before, then the wire per rule, then
the spacing totals. Every stretch below a rule is written to
``build/clock_spacing.tsv``. The spacing step reads the 140 MB DEF in about
20 s.

Measurement
-----------

``scripts/clock_spacing.py`` reads the DEF with KLayout's LEF/DEF reader and
the technology, cell and macro LEFs. A ruled net is taken as drawn: its
wires at the rule's width (the default width where the router tapered) with
their half-width extensions, its patches and the pads of its vias. On each
routing layer where the rule sets a spacing, every other shape on that layer
within the rule's spacing is gathered: other nets' wires and vias, special
wiring (stripes, rails and their fill), cell and macro pins and obstructions
from the LEF, and ports. The ruled net's own pins are left out. The distance
is Euclidean, edge to edge. Each edge of the net that lies closer than the
rule to a neighbour is one stretch, so a corner can give two.

Every stretch falls in one of three classes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - class
     - fails
     - where
   * - ``pin_access``
     - no
     - on the net's own pin, on the via stack standing on the pin with its
       patch, or on the wire of the pin's layer within the rule's spacing
       of the pin. The cell's pins and the via on the pin fix these
       shapes, so the rule cannot be kept there.
   * - ``taper``
     - yes
     - on a wire, patch or via that the router drew at the default rule
       (``TAPER`` in the DEF), outside the pin access
   * - ``routed``
     - yes
     - anywhere else on the ruled net

The step also fails when the DEF or a LEF cannot be read, when a net names
a rule that the DEF does not define, when a rule names a layer that is no
routing layer, or when a via or pin of a ruled net, or the net of a
neighbouring via, cannot be found.

Wire per rule
-------------

Each clock's wire comes from the database's wire length of each net in the
tree.

.. list-table::
   :header-rows: 1

   * - clock
     - default rule (um)
     - CTS_NDR_0 (um)
     - reset_spacing (um)
   * - core_clk
     - 655,180
     - 12,335
     - 0
   * - rx_clk
     - 113,320
     - 1,891
     - 0
   * - out_clk
     - 4,579
     - 2,241
     - 0
   * - apb_clk
     - 7,460
     - 404
     - 0

The 58 nets of CTS_NDR_0 hold 16,871 um by the database and 16,827 um by
the DEF's centre lines, of which 86 um are tapers. The 0.3% between the two
was not traced.

Spacing per rule and layer
--------------------------

Wire is the centre-line length of the rule's own wire, and taper that of
the tapers. The rule gives Metal1 no spacing in reset_spacing, so its reset
nets are not measured there. No ruled net uses TopMetal1 or TopMetal2.

.. list-table::
   :header-rows: 1

   * - rule, layer
     - spacing (um)
     - nets
     - wire (um)
     - taper (um)
     - pin access (count, um)
     - taper (count, um)
     - routed (count, um)
   * - CTS_NDR_0, Metal1
     - 0.520
     - 58
     - 0.0
     - 0.0
     - 478, 97.81
     - 0
     - 0
   * - CTS_NDR_0, Metal2
     - 0.435
     - 58
     - 188.3
     - 58.1
     - 59, 14.82
     - 5, 1.20
     - 0
   * - CTS_NDR_0, Metal3
     - 0.440
     - 53
     - 245.3
     - 23.1
     - 16, 3.05
     - 1, 0.20
     - 0
   * - CTS_NDR_0, Metal4
     - 0.560
     - 34
     - 7,405.5
     - 4.6
     - 2, 0.56
     - 8, 1.06
     - 0
   * - CTS_NDR_0, Metal5
     - 0.440
     - 26
     - 8,901.6
     - 0.0
     - 0
     - 0
     - 0
   * - reset_spacing, Metal2
     - 0.420
     - 83
     - 2,864.0
     - 335.3
     - 185, 52.27
     - 24, 9.42
     - 0
   * - reset_spacing, Metal3
     - 0.420
     - 83
     - 4,447.4
     - 66.7
     - 29, 4.25
     - 12, 2.00
     - 0
   * - reset_spacing, Metal4
     - 0.420
     - 79
     - 8,168.9
     - 5.1
     - 0
     - 2, 0.40
     - 0
   * - reset_spacing, Metal5
     - 0.420
     - 68
     - 8,794.1
     - 0.0
     - 0
     - 0
     - 0

The report ends in a failure::

   821 stretches below rule, each in build/clock_spacing.tsv: 769 pin_access, 52 taper, 0 routed
   BELOW out_clk CTS_NDR_0 Metal2 taper beside wire net20195: 0.220 um against 0.435 um over 0.399 um at 1217.672,2111.130
   BELOW net36490 reset_spacing Metal4 taper beside special VDD: 0.225 um against 0.420 um over 0.200 um at 1489.920,1329.977
   FAIL 52 stretches of 25 ruled nets below their rule outside the pin access

The ruled wire itself keeps its rule everywhere. All 52 stretches lie in
tapers, 14.3 um in all, on 7 clock nets (2.5 um) and 18 reset nets
(11.8 um). Most tapers are short hops of about 1 um from the via on a pin
to the first via of the ruled wire, or patches on via pads. Their
neighbours are other nets' wires (26 stretches), vias (13) and special
wiring (13), at 0.215 to 0.523 um, most at 0.275 to 0.280 um, which is one
track away. Note that CTS_NDR_0 asks for 0.560 um on Metal4 and 0.520 um
on Metal1, more than twice the LEF's minimum, so its Metal4 tapers beside
the power stripes fail at 0.447 to 0.523 um. The closest pin access
stretch is 0.180 um, on Metal1, where core_clk lands on its clock mux
beside the mux's A1 pin.

Checks of the check
-------------------

Each bad input was run through the same make target.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - input
     - result
   * - the 2.0 DEF with the 25 failing nets' rules removed
     - ``PASS``, 620 stretches, all in pin access
   * - the same, with one Metal5 wire of clknet_2_0_0__000975_ moved up by
       one track (0.42 um), beside net30240
     - ``FAIL``, one ``routed`` stretch, 0.220 um against 0.440 um over
       29.000 um
   * - the 2.0 DEF with one net's rule renamed to CTS_NDR_9
     - ``FAIL net _000769_ has rule CTS_NDR_9, which the DEF does not
       define``
   * - the 2.0 DEF cut off at 70 MB
     - ``FAIL ... cannot be read: Unexpected end of file``
   * - a DEF path that does not exist
     - ``FAIL ... cannot be read: [Errno 2] No such file or directory``

A second way of collecting neighbours was also tried. It took every shape
of the layer near the net, removed the net's own metal and pins
geometrically, and repeated the check. Its stretch counts and lengths were
the same on all 542 pairs of net and layer.

Not checked
-----------

- The rule's width is not compared with the drawn width, and each layer is
  held to the rule's single spacing, without the LEF's wider spacing for
  wide metal.
- Cut layers and the spacing of a net to its own shapes are not measured.
- Macro pins and obstructions come from the macro LEFs, not from their GDS.
- The check is shielded, so a shape hidden behind a nearer neighbour gives
  no stretch of its own.
