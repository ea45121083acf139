Kit's full DRC deck on the release layout
=========================================

Sign-off runs the kit's KLayout deck without its extra rules, as the
configuration states, and the density rules need metal fill, which the
block leaves to the chip. After release 1.0 the kit's own script ran the
whole deck, extra rules included and density left out, on the release GDS
(commit 027772d)::

   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
     --path=build/flow/results/ihp-sg13g2/cpr/base/6_final.gds --topcell=cpr \
     --mp=2 --no_density

It took 6,664 s (1 h 51 min), most of it in the extra rules on about one
core, and found two classes of violation, both inside the kit's SRAM
macros::

   Number of DRC errors for maximum rule set: 6
   ERROR   | Violated rules are : {'metal1_pin_Offgrid', 'M2.c1'}

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - rule
     - markers
     - where and why
   * - ``metal1_pin_Offgrid``
     - 4,096
     - all inside the four 1P calibration macros. The 1P macro's own GDS
       alone gives 1,024 such markers in the same deck, so they are part of
       the kit's macro.
   * - ``M2.c1`` (Metal2 endcap enclosure of Via1, 0.05 um)
     - 6
     - all in the kit's cell ``RM_IHPSG13_2P_ROWDEC7`` inside the 2P bin
       macros. The 2P macro's GDS alone passes the whole deck, but a GDS
       with that macro turned by 90 degrees, as the floorplan places it,
       gives 4 markers of this rule, so they come with the macro's
       rotation.

Every other rule of the deck, the block's own cells and wiring included,
gave no marker. The block draws nothing that these rules flag, and neither
class can be mended in the block without changing the kit's macros or
their orientation. Both stay open and are listed in the README and the
integration notes. The density rules were not run.

Release 1.1 places every 2P macro in one orientation, R0, after the
orientation run showed that M2.c1 comes from holding the 2P macro in two
orientations in one layout (Runs, "Macro orientations under the kit's whole
DRC deck"). The whole deck on the release 1.1 GDS is recorded in Runs, "Kit's
full DRC deck on the release 1.1 layout", and replaces the open item of this
record.
The deck on the release 1.2 GDS, with the spare islands, is recorded in
Runs, "Kit's full DRC deck on the release 1.2 layout".
