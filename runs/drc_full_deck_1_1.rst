Kit's full DRC deck on the release 1.1 layout
=============================================

Sign-off runs the kit's KLayout deck without its extra rules. As soon as the
release layout was routed and closed, the kit's own script ran the whole
deck, extra rules included and density left out, on its GDS (the layout of
f4093f0, which the release run of 031cc46 rebuilt; its GDS has the same
content, cell for cell, by KLayout's layout comparison)::

   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
     --path=cpr.gds --topcell=cpr --mp=2 --no_density

It took 6,533 s (1 h 49 min), most of it in the extra rules on about one
core, and reported one rule::

   Number of DRC errors for maximum rule set: 0
   ERROR   | Violated rules are : {'metal1_pin_Offgrid'}

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - rule
     - markers
     - where
   * - ``metal1_pin_Offgrid``
     - 4,096
     - 1,024 inside each of the four 1P calibration macros and none
       elsewhere, exactly four times the 1,024 markers of the 1P macro's
       own GDS in the same deck (Runs, "Macro orientations under the kit's
       whole DRC deck")
   * - ``M2.c1`` and every other rule
     - 0
     - none

The count per macro was taken from the markers' places against the four
macro outlines. The block's own cells and wiring, the Metal5 straps over the
macros, and the eight 2P macros, all in R0, give no marker. The M2.c1
markers of release 1.0 are gone. The off-grid pins belong to the kit's 1P
macro and stay open with it. The density rules were not run, and the block
carries no metal fill.
