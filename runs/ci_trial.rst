Continuous integration trial
============================

The integration script was run once from a fresh clone of commit 37f49cc,
with an empty home folder, before the script was relied on. It passed every
step in 23 minutes::

   tools: pass
   unit: pass
   flow: pass
   early: pass
   floorplan: pass
   equivalence: pass
   layout: pass
   function: pass
   8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - what it ran
     - result
   * - unit
     - the unit testbenches of the control, the readout and the links
     - every check passed
   * - flow
     - synthesis, floorplan, power grid, scan, placement, clock tree,
       routing and GDS at full size
     - 12 minutes on 8 threads
   * - early
     - sign-off's early check on the placed layout, both modes
     - SIGNOFF PARTIAL; sdc, constrained and exceptions passed
   * - floorplan
     - the project's floorplan and scan check on the placed layout
     - every item passed, utilization 59.4%, 16 chains with 16,191
       flip-flops
   * - equivalence
     - the routed netlist against the RTL, ``scan_en`` held at 0
     - equivalent
   * - layout
     - sign-off's placement, macros, grid, routing, antenna, slack, sdc,
       constrained and exceptions checks on the routed layout
     - SIGNOFF PARTIAL; all nine passed, slack in both modes at every corner
   * - function
     - sign-off's design, bench and mutant checks, beside the flow
     - SIGNOFF PARTIAL with mutants open: 24 of 30 caught (80%, at least
       85%), 14 of 20 in control logic (70%, passed)

The lock check could not run in that clone, since no copy of the
specification's locked files lay beside it; in continuous integration it
does.

Second trial
------------

The script was run again from a fresh clone of commit 9b6863e, with an empty
home folder and only the machine's tool paths in the environment (``env -i``
with ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE``). The
flow now ends with the ECO stage, the bench has eleven runs, and ``bc`` is
installed from Debian's packages where it is absent (tried separately with
the package removed). It passed every step in 22 minutes::

   tools: pass
   unit: pass
   flow: pass
   early: pass
   floorplan: pass
   equivalence: pass
   layout: pass
   function: pass
   8 passed, 0 failed

The function step passed coverage and mutants (27 of 30, 15 of 20), the
floorplan step reported 62.1% utilization, and the layout step's slack
matched the release run (setup +0.478 ns, hold +0.049 ns). The lock check
could again not run in that clone.

A trial under a second, unprivileged account failed at once: the machine's
Python for the sign-off command and the flow links into the administrator's
home folder, which that account cannot read (``/opt/eda/bin/python3:
Permission denied``). That is a property of this machine's installation, not
of the project, and the trial above runs as the account that owns the tools.

Release 1.1 was tried the same way, from a fresh clone of e15c237 (the
release commit 031cc46 with its records) with an empty HOME and a bare
environment. All 8 steps passed in 1,254 s (21 minutes). The function step
passed coverage and mutants (27 of 30, 16 of 20), the floorplan step reported
62.2% utilization with every item of the new floorplan check passing, and
the layout step read the release DEF byte for byte (setup +0.443 ns, hold
+0.059 ns).

Release 1.2 was tried the same way, first from a fresh clone of 44ad7b1. Its
unit step failed: the unit testbench of the APB registers did not list the
new revision cells and the tie cell models (``Cannot find file containing
module: 'revision_bits'``), and the other 7 steps passed. With the file list
mended (ed24e15), a fresh clone of b5d85ad passed all 8 steps in 1,317 s
(22 minutes). The floorplan step reported 62.96% utilization with every
spare and revision item passing, ``spare_places`` on the final DEF among
them, and the layout step read the release DEF byte for byte (setup
+0.388 ns, hold +0.104 ns).

Release 1.3 was tried the same way, first from a fresh clone of f15ba62.
Its unit step failed: the unit testbench of the APB registers still
expected ``ID`` 0x43505201 (``ID: read 0x000 gave 0x43505202 pslverr 0,
expected 0x43505201``), and the other 7 steps passed. With the expected value
mended (db26d5f), a fresh clone of that commit passed all 8 steps in 1,781 s
(30 minutes), just inside the half hour that CI aims at. The flow step now
rebuilds the base and makes the revision, whose DEF was the release's byte
for byte (SHA-256 8fe003e77163...). The floorplan step passed both passes,
the layout step read setup +0.388 ns and hold +0.104 ns, and the function
step passed coverage and mutants (27 of 30, 16 of 20) with the new bench run
in it.

Release 2.0 was tried the same way from a fresh clone of 665d4d9, the
commit of its release run, with an empty ``HOME``: all 8 steps passed in
1,313 s (22 minutes). The flow step synthesizes ``rtl/`` directly and its
DEF was the release's byte for byte (SHA-256 fe3d0273972c...). The unit
step ran the six unit benches, the new top-level and bank merge benches
among them; the floorplan step passed every item at 62.54% utilization;
the function step passed coverage and mutants (27 of 30, 17 of 20).
