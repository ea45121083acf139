First sign-off run
==================

The routed layout of "First route to GDS" (DEF, GDS and the synthesized
netlist of ``signoff/cpr.toml``) was taken through the whole sign-off run
with ``signoff run signoff/cpr.toml --out build/signoff/cpr -j 8``. It took
35 minutes without the kit's extra DRC rules (``[decks] extra_rules =
false``) and ended with ``SIGNOFF FAIL``: 19 checks passed, 11 failed.

The layout checks passed: placement, grid, antenna, routing, DRC and LVS,
macros, and the equivalence of the routed netlist with the synthesized one::

   PASS  equiv        6 of 6 items passed, 493 s
   PASS  antenna      1 of 1 items passed, 558 s
   PASS  grid         7 of 7 items passed, 575 s
   PASS  drc          3 of 3 items passed, 1616 s
   PASS  macros       11 of 11 items passed, 1616 s
   PASS  lvs          11 of 11 items passed, 1625 s
   PASS  routing      6 of 6 items passed, 1736 s
   PASS  rtl          7 of 7 items passed, 1835 s

The functional mode met setup and hold at every corner.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup WNS, functional mode (ns)
     - +0.344
     - +2.880
     - +3.265
   * - hold WNS, functional mode (ns)
     - +0.160
     - +0.078
     - +0.012
   * - setup WNS, shift mode (ns)
     - +3.011
     - +5.766
     - +7.304
   * - hold WNS, shift mode (ns)
     - -1.939
     - -1.173
     - -0.766
   * - mean register arrival of core_clk (ns)
     - 2.33
     - 1.49
     - 1.00

Other figures: 79,483 placed cells (1.727 mm2), 60.7% utilization, 5.94 m of
signal wire, no router or DRC violation, clock-pin slew at most 63 ps.

Misses of the layout and its constraints
----------------------------------------

Shift-mode hold between domains and at the outputs::

   fail hold/shift/slow_1p08V_125C: -1.9389 ns (at least 0), u_apb_link_peer.peer_down$_DFF_PN1_/Q_N to u_apb_link_core.u_peer_down_sync.first_stage$_DFF_PP0_/D; 121 of 32527 endpoints miss
   fail output_hold/shift/slow_1p08V_125C: -1.5298 ns (at least 0), u_apb_regs.apb_prdata[27]$_DFFE_PP0P_/Q to apb_prdata[27]; 100 of 116 endpoints miss
   fail port_skew/shift/slow_1p08V_125C/scan_clk: 2.14 ns (at most 1.2), u_apb_regs.apb_prdata[14]$_DFFE_PP0P_/CLK at 1.239, mean 3.379; 251 of 2428 port registers over

In shift every domain takes ``scan_clk``, so the four trees, built for their
own clocks, reach their registers at very different times: about 0.75 ns for
apb, 1.2 ns for out, 1.5 ns for rx and 2.3 ns for the core at the slow
corner. Paths between domains, which the functional mode bounds without a
hold check, then miss hold, and the apb registers on output ports lie over
2 ns ahead of the mean arrival that the output budgets count from.

Ports without a buffer, and scan ports without delays in the functional
mode::

   fail port_buffers: 12 ports meet logic with no buffer or pad between: evt_ready, scan_in[0], scan_in[10], scan_in[11], scan_in[1] and 7 more
   fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13] and 11 more
   fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more

Timing repair had removed the buffers placed at 11 ``scan_in`` pins after
stitching, and ``evt_ready`` had none from placement on.

Misses outside the layout
-------------------------

- ``crossings``: 4,480 crossings have no ``[[crossing]]`` entry yet (the
  reset ports into the sequencers' synchronizers, the link handshakes and the
  buffers' Gray pointers).
- ``power`` and ``ir`` did not run, because the testbench in the working tree
  did not build at that moment (a syntax error in ``tb/cpr_tests.svh``), so
  the static IR drop of the grid is still unmeasured.
- ``coverage`` (87.5% of branches against 90), ``mutants`` (57% against 85,
  35% of control against 70) and ``goals`` (no ``bench_frame_cycles`` figure)
  belong to the testbench.
- ``record``: ``runs/signoff.csv`` has no row yet; it is written by a run with
  ``--record``.

Fixes that followed
-------------------

- Each clock tree stays as built for its functional clock, and ``scan_clk``
  is delayed on its way into each domain's mux (``flow/scan_clock_balance.tcl``)
  so that the four trees end level in shift. Shift-mode hold between domains
  is then repaired on that tree.
- Every port that switches keeps a buffer at its pin, marked so that the
  repairs leave it (``flow/port_buffers.tcl``).
- The chains are numbered by domain (0 to 11 core, 12 and 13 rx, 14 apb,
  15 out), and the functional constraints time each scan port against its
  chain's clock, with a quarter of its period.
- ``scan_en`` gets a balanced buffer tree of 5 levels in place of the one that
  repair had chained to 37 levels (``flow/scan_enable.tcl``).
