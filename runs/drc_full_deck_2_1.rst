Kit's full DRC deck on the release 2.1 layout
=============================================

The kit's whole DRC deck, extra rules included and density left out (the
density deck is run apart by ``make density``), ran on the filled GDS of the
main build of commit c88a777, whose content equals the release run's cell
for cell by KLayout's layout comparison (387 cells each)::

   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
     --path=cpr.gds --topcell=cpr --mp=3 --no_density

It ran at low priority beside the record and release runs. Every table of
the main deck finished (37 reports) and flagged one rule::

   metal1_pin_Offgrid   4,096 markers, every one inside the four 1P macros

as on releases 1.1 to 2.0, and nothing in the block's own cells, wiring or
fill. The fill shapes of every owned layer passed the deck's fill rules.

The extra rules (``sg13g2_maximal``), which run on one deep-mode
session, had not finished when this record was written, 2 h 10 min after
the start (the whole deck took 1 h 54 min on the unfilled release 2.0 GDS).
Their result on the filled GDS is therefore not known; it stays open.
