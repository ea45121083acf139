Revision rehearsal
==================

Before release 1.2, the metal revision was rehearsed on a scratch copy of
its routed database: ``ID`` bits 0 and 1 were swapped to read 0x43505202,
as the first metal-only revision will. The copy is not released. The script
stays as the start of the revision flow::

   make revision-rehearsal REVISION=02

Layout
------

``flow/revision.tcl`` read the routed database of the layout of 195bba4
(the database that release 1.2 signs off), moved the wire of each changed
bit from one cell of its pair to the other, destroyed the wires of the
moved nets and routed them again incrementally. Its report, from a second
run after the script had learnt to count changed cells (the netlist it
wrote is byte for byte that of the first run, which was simulated)::

   revision of .../6_final.odb: 0x01 to 0x02, asked 0x02
   cells added, removed, moved or resized: 0
   connections changed: 4
     u_apb_regs.u_revision.g_bit\[0\].u_bit.u_tie_high/L_HI ...tie_high to ...tie_low
     u_apb_regs.u_revision.g_bit\[0\].u_bit.u_tie_low/L_LO ...tie_low to ...tie_high
     u_apb_regs.u_revision.g_bit\[1\].u_bit.u_tie_high/L_HI ...tie_high to ...tie_low
     u_apb_regs.u_revision.g_bit\[1\].u_bit.u_tie_low/L_LO ...tie_low to ...tie_high
   nets rerouted: 4
   other nets with wires moved by the router: 0
   router violations 0, antenna violations 0, routed all
   REVISION PASS

The nets keep their names, so the net named after a bit's tie-high cell is
now driven by its tie-low cell. The netlist written from the copy differs
from the released one in exactly those four connections (eight lines of a
text diff). The rehearsal routed in seconds, since only four short nets
changed.

The sign-off command's frozen table then compared the copy's DEF with the
released one (``signoff/cpr_revision.toml``, ``--only frozen``): the same
cells in the same places, the clock tree, the pins, their order and the
outline unchanged, and no change on Metal5, Via4, TopVia1 and TopMetal1::

   PASS  frozen       9 of 9 items passed, 103 s
           pass base_layers: 0 changes
           pass clock_tree: 0 changes
           pass layer/Metal5: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

Run first with Metal1 to Metal4 and Via1 to Via3 in the frozen list as
well, the table failed on exactly those seven masks, each with the new vias
and wires of the two bit nets (bit 0 on Metal1 to Metal3, bit 1 on Metal1
to Metal4). So the revision changes seven masks, Metal1 to Metal4 and Via1
to Via3, and the sign-off command counts two rerouted nets: the bit nets
that carry wires; the unread nets of the idle cells have none.

The script was seen to fail on a database without revision cells (``no
cell pair for bit 0``) and on a revision of 0x102, which the pairs cannot
give (``REVISION FAIL``).

Netlist simulation
------------------

``scripts/revision_sim/run.sh`` ran all 11 bench tests on the netlist of
the copy with ``+id_revision=02``, and on the released netlist with
``+id_revision=01``, in the simulator with the kit's cell and memory models,
from unknown states (every pixel is calibrated first, so that no unwritten
calibration word reaches an output as unknown). Each test checks every
output and register against the reference model.

.. list-table::
   :header-rows: 1

   * - netlist
     - revision expected
     - ID read
     - tests
     - time
   * - released (6_final.v)
     - 0x01
     - 43505201
     - 11 of 11 pass
     - 15 min
   * - revised copy (revision.v)
     - 0x02
     - 43505202
     - 11 of 11 pass
     - 15 min

The two runs' logs are the same line for line, but for the ``INFO ID
reads`` line and the file names: every readout equal to the model, the same
frame cycles (512), the same event and access counts. So the revision
changes the ID and, as far as the bench sees, nothing else::

   PASS registers  81 s, log build/revision_sim/registers.log
   revision simulation passed: ID revision 02, 11 tests

On the release 1.1 netlist the same script passed with 01 and failed with
02 on the five tests that read ``ID`` (``ID reads 43505201, expected
43505202``), so the run is seen to fail when the ID is not the one
expected.
