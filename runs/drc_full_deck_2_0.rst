Kit's full DRC deck on the release 2.0 layout
=============================================

Release 2.0 is a new base, so the kit's whole deck ran again, extra rules
included and density left out, on the GDS of the main build's layout of
commit 20b8e06, whose routed DEF is byte for byte that of the recorded run
and of the release run of 665d4d9 (SHA-256 fe3d0273972c...); the release
run's GDS has the same content, cell for cell, by KLayout's layout
comparison (383 cells each)::

   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
     --path=cpr.gds --topcell=cpr --mp=3 --no_density

It took 6,817 s (1 h 54 min, at low priority beside the record and release
runs) and reported one rule::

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
       elsewhere, as in releases 1.1 to 1.3
   * - every other rule
     - 0
     - none

A scratch script placed the markers of the merged report against the four
1P macro outlines of the final DEF: all 4,096 lie inside them. The block's
own cells and wiring, the spare islands and their clock gates and the new
bank gates give no marker. The density rules were not run, and the block
carries no metal fill. A first run on the GDS of the first release layout,
whose pins had moved, was stopped when the pins were put back, and its
result was not read.
