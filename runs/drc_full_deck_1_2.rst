Kit's full DRC deck on the release 1.2 layout
=============================================

The spare islands changed the base layers, so the kit's whole deck ran
again, extra rules included and density left out, on the GDS of the layout
that release 1.2 signs off. It ran in the background from the main build of
195bba4 as soon as that layout closed; the release run's GDS of 65ccd48 has
the same content, cell for cell, by KLayout's layout comparison::

   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
     --path=cpr.gds --topcell=cpr --mp=2 --no_density

It took 6,826 s (1 h 54 min) and reported one rule::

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
       elsewhere, as in release 1.1
   * - every other rule
     - 0
     - none

The markers were placed against the four macro outlines and the 2,500
spare cells of the final DEF by a scratch script: every one lies inside a
1P macro, and none within 25 um of a spare. The spare islands, the revision
cells and the rest of the block's own cells and wiring give no marker. The
off-grid pins belong to the kit's 1P macro and stay open with it. The
density rules were not run, and the block carries no metal fill.
