Macro orientations under the kit's whole DRC deck
=================================================

Release 1.0 turned all twelve macros by a quarter, and the kit's whole deck
found M2.c1 (Metal2 endcap enclosure of Via1) inside the 2P macros of that
layout (Runs, "Kit's full DRC deck on the release layout"). Before the first
layout of release 1.1, the whole deck was run on small GDS files that hold
only the kit's macros, to learn which orientations can be used.

Each GDS was written by ``scripts/orientation_gds.py`` (or, for the single
orientations, by the same placement code with one macro) and checked with
the kit's own script, extra rules on and density off, in its default deep
mode::

   $PYTHON_EXE scripts/orientation_gds.py orientations.gds 1P:R0,MX,MY,R180 2P:R0,MX,MY,R180
   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
     --path=orientations.gds --topcell=orientations --mp=2 --no_density

A deep-mode report holds a marker once per cell and orientation of that
cell, so the counts below are those of the whole layout, from
``scripts/drc_markers.py`` (each marker times the placements of its cell in
that orientation).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - GDS
     - M2.c1
     - metal1_pin_Offgrid
     - other rules
   * - 1P and 2P, each in R0, MX, MY and R180 (8 macros)
     - 14
     - 4,096
     - none
   * - 2P alone in R0; likewise alone in MX, in MY, in R180 (four runs)
     - 0
     - 0
     - none
   * - 2P twice in R0
     - 0
     - 0
     - none
   * - 2P in R0 and in MX
     - 4
     - 0
     - none
   * - the floorplan's set: 1P in R0 and MX, 2P twice in R0
     - 0
     - 2,048
     - none

``metal1_pin_Offgrid`` comes from the 1P macro alone: 1,024 markers per 1P
macro in every run, which is the macro's own count in the 1.0 record.

M2.c1 is not a property of one orientation. The 2P macro passes the whole
deck alone in each of the four orientations, and twice in R0, but as soon as
one layout holds it in two orientations the deck reports M2.c1 in its cell
``RM_IHPSG13_2P_ROWDEC7``, in the R0 copy as well as in the mirrored one.
The quarter turns of release 1.0 (R90 and MXR90) were such a mix. A chip
whose DRC runs the kit's deck would see these markers, so every 2P macro of
release 1.1 stands in one orientation, R0, and the floorplan was changed
from face-to-face bin pairs (R0 above MX) to rows of R0 macros
(Specification, section Floorplan). The 1P macro showed no M2.c1 in any
mix and keeps its face-to-face pairs of R0 and MX.

The same GDS with the 2P macro in R0 and in MX, run again in flat mode
(``--run_mode=flat``, 20 minutes), passed the whole deck: the four M2.c1
markers come from the deep mode's handling of a cell placed in several
orientations, not from the drawn layout. The chip's DRC may run in either
mode, so the floorplan keeps to what passes in both.

The deep-mode runs took 5 to 8 minutes per GDS on one to two cores.
