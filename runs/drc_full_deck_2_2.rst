Kit's full DRC deck on the release 2.2 layout
=============================================

The kit's whole DRC deck, extra rules included and density left out (the
density deck is run apart by ``make density``), ran on the filled
GDS of the main build, whose content equals the release run's cell for
cell by KLayout's layout comparison (388 cells each)::

   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
     --path=cpr.gds --topcell=cpr --mp=3 --no_density

It took 14,919 s (4 h 9 min, at low priority beside the record and
release runs, the rehearsal and the corners' power runs; 2 h 14 min for
release 2.1) and reported one rule::

   Number of DRC errors for maximum rule set: 0
   ERROR   | Violated rules are : {'metal1_pin_Offgrid'}

All 4,096 ``metal1_pin_Offgrid`` markers lie inside the four 1P macros, as
on releases 1.1 to 2.1. Nothing in the block's own cells, wiring or fill is
flagged, and the fill shapes of every owned layer pass the deck's fill
rules, the extra ones included.
