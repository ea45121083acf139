Metal revision 0x02 on the release 1.2 base
===========================================

Release 1.3 makes ``DROPPED_BEATS`` saturate and reads ``ID`` 0x43505202,
in metal alone, on the routed base of release 1.2. The figures below are
from the main build of 651efa2 (``make gds``), whose revised DEF is byte for
byte that of the trial made from a copy of the 1.2 database before it.

Base
----

The base stage synthesized ``rtl/`` with ``eco/release_1_3.diff`` taken back,
in ``build/base_sources``, and ran the layout flow unchanged. The whole base,
synthesis to final DEF, took 15 minutes, and its routed DEF has release 1.2's
digest::

   base: routed DEF is release 1.2's (SHA-256 eeaee64844edd6ecb034b62048112623aa3b480c377305964b0d4abfa1c260f9)

Patch
-----

``flow/revision.tcl`` found the 16 registers, 31 next-state gates in the
counter's own logic, and the drop enable ``net23885`` with its loads
``_054450_/A`` and ``_054451_/B`` in the counter and ``_084808_/A`` towards
the pixel buffer's read. Island 082, 86.8 um from the centre of the counter,
gave the six spares:

.. list-table::
   :header-rows: 1

   * - spare
     - master
     - place (um)
     - use
   * - ``spare_082_nand4_0``
     - sg13g2_nand4_1
     - 1152.96 1886.22
     - bits 0 to 3
   * - ``spare_082_nand4_1``
     - sg13g2_nand4_1
     - 1147.20 1886.22
     - bits 4 to 7
   * - ``spare_082_nand4_2``
     - sg13g2_nand4_1
     - 1144.32 1886.22
     - bits 8 to 11
   * - ``spare_082_nand4_3``
     - sg13g2_nand4_1
     - 1150.08 1886.22
     - bits 12 to 15
   * - ``spare_082_nor4_0``
     - sg13g2_nor4_1
     - 1166.40 1897.56
     - all ones
   * - ``spare_082_mux2_0``
     - sg13g2_mux2_1
     - 1148.64 1901.34
     - the counter's enable

34 connections changed and 28 nets: the 16 counter outputs (one new load
each), the drop enable (two loads off, the MUX2's ``A0`` on), the island's
tie-low (22 inputs off, 26 left), six new nets of the detect and the enable,
and the four nets of ID bits 0 and 1, whose cell pairs swap drivers. No cell
was added, removed, moved or resized::

   revision of .../base/6_1_fill.odb: ID revision 0x01 to 0x02, asked 0x02
   drop enable: net23885, loads in the counter: _054450_/A _054451_/B, outside: _084808_/A
   island: 082, 86.776 um from the centre of the counter
   cells added, removed, moved or resized: 0
   connections changed: 34
   nets changed: 28
   PATCH PASS

Routing
-------

Of each changed net, the wiring that still joins the pins it keeps was kept:
the whole wiring of the 16 counter outputs, 52 of the drop enable's 62
routing statements (its Metal4 and Metal5 trunk to the counter stays, the
Metal2 and Metal3 stubs into the two old loads go), 99 of the tie-low's 189,
and 5 and 7 statements of the two bit nets that keep their read gate. The
router joined the new pins to that wiring at 19 points on Metal2 or Metal3,
and routed the six new nets whole.

The scratch session held 91,529 nets and 1,682,805 shapes as special wiring
and routed 2,387 um on Metal2 (1,108 um) and Metal3 (1,279 um) with 214 vias,
in 7 s, with no violation left. The spliced DEF joins every pin of every
changed net, in one piece, and touches no removed pin; the whole revised
wiring has no antenna violation. Against the base DEF, no other net, special
net, component, pin or blockage differs::

   nets in the base 91551, in the revision 91557, changed by the patch 28
   other nets whose wiring differs from the base: 0
   WIRES PASS

Three ways of holding the wiring failed before the fourth, the one above,
each judged by the scratch route alone (the router's lines are in the tool layer's log
excerpts, "Scratch route of the metal revision"):

.. list-table::
   :header-rows: 1

   * - held wiring
     - result
   * - kept pins left on their net
     - the router finds no access to pins under the held wires, and stops
   * - kept pins taken off their net, held wiring whole
     - 167 violations left, all between the held wiring and those pins:
       shorts and Metal1 islands under the minimum area
   * - as above, without the held Metal1 shapes on those pins
     - 83 Via1 cuts left without enclosure
   * - as above, without those cuts
     - no violation; the text of the revised DEF keeps every held shape

The router also cures antenna violations by itself, with diodes, which a
metal-only change cannot take. The changed nets are dont_touch in the scratch
session, so it only warns, about the drop enable, whose new part ends on the
joint and looks like a wire without a driver there. The final wiring, read
back whole, has none.

Masks
-----

Sign-off's frozen table, with Metal4, Via3 and every layer above frozen,
passed 11 of 11 items on the revised DEF against the rebuilt base::

   PASS  frozen       11 of 11 items passed, 156 s

Run once more with every mask frozen (a scratch configuration equal to
``signoff/cpr.toml`` but for its ``layers`` list), the table failed on
exactly five masks, each with the changed nets alone:

.. list-table::
   :header-rows: 1

   * - mask
     - nets changed on it
   * - Metal1, Via1
     - 18
   * - Metal2
     - 26
   * - Via2, Metal3
     - 25
   * - Via3 and above
     - 0

::

   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=26

The 1.2 rehearsal, routed incrementally, had changed seven masks (Metal1 to
Metal4, Via1 to Via3) for the two bit nets alone.

Checks seen to fail
-------------------

- The wiring comparison failed on a copy of the revised DEF with one other
  net's wire moved by one track (``_005125_: wiring differs``, ``WIRES
  FAIL``).
- The connectivity check failed on a copy with one via of
  ``dropped_beats_full`` dropped (``pins not reached
  ['spare_082_mux2_0/S']``, ``CONNECT FAIL``).
- The floorplan check's pass on the final layout failed with no used spares
  named (the island's tie-low reads 26 loads for 48, and 22 inputs off
  their tie), with revision 0x01 expected (``value read 0x02``), and with an
  unused spare named as used (``drives nothing``).
