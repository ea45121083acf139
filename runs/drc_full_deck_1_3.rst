Kit's full DRC deck on the release 1.3 layout
=============================================

The revision changed Metal1 to Metal3 and Via1 and Via2, so the kit's whole
deck ran again, extra rules included and density left out, on the GDS of
the revised layout. It ran in the background from a trial of the revision
stage on a copy of the 1.2 database, whose DEF is byte for byte that of the
main build and of the release runs of 30e97c9 and c4efb3c (SHA-256
8fe003e77163...); the GDS of both release runs has the same content, cell
for cell, by KLayout's layout comparison (382 cells each)::

   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
     --path=cpr.gds --topcell=cpr --mp=2 --no_density

It took 7,670 s (2 h 8 min, at low priority beside the release runs) and
reported one rule::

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
       elsewhere, as in releases 1.1 and 1.2
   * - every other rule
     - 0
     - none

A scratch script placed the markers against the four 1P macro outlines of
the final DEF: all 4,096 lie inside them, and none within 25 um of the area
that the revision changed (island 082 and the counter, 1,100 to 1,240 um by
1,830 to 1,995 um). The new wiring, the spares it uses and the rest of the
block's own cells and wiring give no marker. The density rules were not
run, and the block carries no metal fill.
