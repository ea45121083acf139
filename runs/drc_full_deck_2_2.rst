Kit's full DRC deck on the release 2.2 layout
=============================================

The kit's whole DRC deck, extra rules included and density left out (the
density deck is run apart by ``make density``), was started on the filled
GDS of the main build, whose content equals the release run's cell for
cell by KLayout's layout comparison (388 cells each)::

   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
     --path=cpr.gds --topcell=cpr --mp=3 --no_density

It ran at low priority beside the record and release runs. Its 37 rule
tables finished in 2 hours and flagged one rule only::

   cpr_cpr_offgrid.lyrdb   4096 x metal1_pin_Offgrid

All 4,096 ``metal1_pin_Offgrid`` markers lie inside the four 1P macros, as
on releases 1.1 to 2.1. Nothing in the block's own cells, wiring and fill
is flagged by these tables.

The extra rules run on one core after the tables. They had not finished
after 4 hours 30 minutes of processor time, when this record was written,
so they are not judged on this layout; on release 2.1 they flagged nothing.
