Release 2.0
===========

Version 2.0 keeps release 1.3's function (``DROPPED_BEATS`` saturating,
``ID`` = 0x43505202) and cuts the block's power by clock gating, on new base
layers synthesized from ``rtl/``. The reason for the RTL change is the power
report of release 1.3 (Runs, "Power of release 1.3"); the gated banks and
their enables are in Pipeline, "Clock gating", the target in Specification,
"Power". It was built and signed off from a fresh clone of commit 665d4d9
with an empty ``build/``, by::

   make signoff SIGNOFF_FLAGS=--release
   make views
   make check-views
   make power-report
   make gating-report
   make clock-tree-report
   make revision-rehearsal
   make power-point

The clone's parent held the locked limits and the locked testbench, so the
lock check compared both. The testbench is release 1.3's, unchanged.

Verdict
-------

The whole ``make signoff`` took 40 minutes of wall time (19:34 to 20:14
UTC): synthesis and layout 13 minutes, the sign-off command 25, the
own checks the rest, and every step exited 0. The routed DEF has the
SHA-256 of the main build's and the recorded run's (fe3d0273972c...), and
the GDS the same content cell for cell by KLayout's layout comparison (383
cells each). Every figure equals the recorded run's but the bench's run
time (15.4 s against 14.5 s). The sign-off command's verdict, with
``--release``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  coverage     3 of 3 items passed, 696 s
   PASS  bench        19 of 19 items passed, 698 s
   PASS  power        7 of 7 items passed, 907 s
   PASS  slack        39 of 39 items passed, 939 s
   PASS  lvs          11 of 11 items passed, 1019 s
   PASS  drc          3 of 3 items passed, 1152 s
   PASS  gatesim      24 of 24 items passed, 1191 s
   PASS  clocks       19 of 19 items passed, 1218 s
   PASS  ir           2 of 2 items passed, 1303 s
   PASS  mutants      2 of 2 items passed, 1381 s
   PASS  rtl          7 of 7 items passed, 1472 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_frame_cycles=512 bench_stop_restart_sequences=26 bench_stop_restart_cycles=41640
     synth_cells=58165 die_area_um2=5.9653e+06 core_area_um2=5.568e+06 cell_area_um2=1.7726e+06
     wire_length_um=6.257e+06 power_mw=33.607 period_ns=8 setup_slack_ns=0.38614
     hold_slack_ns=0.03294 timed_endpoints=74117 exceptions=12 excepted_endpoints=8918 max_delays_ns=22
   SIGNOFF PASS cpr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 15 checks passed as well (design, size, structure, placement,
crossings, grid, antenna, parasitics, electrical, corners, exceptions,
constrained, sdc, routing, macros). The goals hold the specification's
48 mW on ``power_mw``. Gate simulation ran every bench run on the routed
netlist, stop-and-restart among them, from three random starts and from
all ones. The project's own checks, run by ``make signoff`` after it, all
passed: floorplan (every item), clocks (core_clk 2.735 / 0.371 ns at slow),
reset report, scan shift through the 16 chains with every bank gate open,
four-state at RTL and on the routed netlist, and equivalence of the routed
netlist with the RTL (exit 0, with ``scan_en`` held at 0).

The ``--record`` run before it, on the same layout in the main build
(the flow of commit 20b8e06, recorded in 665d4d9), had passed 29 checks with the
same figures, and its own checks passed too. A first release run, from
e5efb7c, had also passed, but its pins had moved; it is described under
Layouts and was not released.

Power
-----

Sign-off's power check: typical corner, the bench's ``workload`` run on the
final netlist, extracted parasitics, sources at the TopMetal2 crossings, as
in release 1.3. ``scripts/power_report.py`` on each release's sign-off run
(1.3: the recorded run of 30e97c9; 2.0: the release run), in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - by kind
     - 1.3
     - 2.0
     - change
   * - flip-flops
     - 37.124
     - 12.964
     - -24.160
   * - clock tree buffers
     - 16.732
     - 10.098
     - -6.634
   * - clock gates
     - 0.323
     - 0.647
     - +0.324
   * - memories
     - 7.867
     - 8.046
     - +0.180
   * - other logic
     - 2.011
     - 1.852
     - -0.159
   * - total (sign-off ``power_mw``)
     - 64.056
     - 33.607
     - -30.449 (-48%)

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - by unit (all kinds)
     - 1.3
     - 2.0
     - change
   * - clock tree
     - 16.732
     - 10.098
     - -6.634
   * - calibration (memories 4.38 / 4.56)
     - 11.475
     - 6.326
     - -5.149
   * - pixel buffer
     - 5.509
     - 5.525
     - +0.016
   * - bin banks (memories 3.49 / 3.49)
     - 7.564
     - 4.425
     - -3.138
   * - row window
     - 1.799
     - 1.790
     - -0.009
   * - cluster lanes
     - 6.905
     - 1.617
     - -5.288
   * - APB registers
     - 0.990
     - 0.963
     - -0.028
   * - event buffer
     - 0.619
     - 0.625
     - +0.006
   * - cluster queue
     - 0.718
     - 0.386
     - -0.332
   * - frame control
     - 3.159
     - 0.330
     - -2.829
   * - spares
     - 1.322
     - 0.234
     - -1.088
   * - core bridge
     - 1.463
     - 0.179
     - -1.284
   * - pipeline, other
     - 0.496
     - 0.139
     - -0.358
   * - spectrum readout
     - 3.726
     - 0.079
     - -3.647
   * - output arbiter
     - 0.689
     - 0.051
     - -0.638
   * - sequencers, links, synchronizers, muxes, unattributed
     - 0.890
     - 0.842
     - -0.048

The pixel buffer, on rx_clk, and the APB registers were not gated further:
the buffer's rows were already gated and its read word loads on every read,
and the APB registers run on their own 50 MHz clock. The memories draw what
they drew in 1.3; the flip-flops' own power fell by 24.2 mW and the clock
tree's by 6.6 mW.

At the slow and fast corners, with the same workload and layout
(``signoff/cpr_power_slow.toml`` and ``cpr_power_fast.toml``, ``--only
power,ir``, on the main build's layout, whose routed DEF has the release
run's SHA-256):

.. list-table::
   :header-rows: 1

   * - corner
     - power (mW)
     - flip-flops / clock / memories / logic (mW)
     - static IR drop, worst rail
   * - slow (1.08 V, 125 C)
     - 28.19
     - 11.03 / 8.55 / 6.90 / 1.71
     - 0.030% (0.33 mV)
   * - typical (1.20 V, 25 C), the release run
     - 33.61
     - 12.96 / 10.53 / 8.05 / 2.07
     - 0.030% (0.36 mV)
   * - fast (1.32 V, -40 C)
     - 41.49
     - 15.76 / 12.82 / 10.43 / 2.48
     - 0.030% (0.40 mV)

Each is far inside the 3% for IR drop. The four figures are sign-off's own
groups (sequential, clock, macro and combinational power), which differ in
their bounds from the breakdown by kind above.

At the specification's operating point (``make power-point``, one 512-beat
frame every 10 us, the project's own activity run): 62.84 mW at the typical corner (sequential
25.62, clock 15.21, macros 16.69, combinational 5.32), against 86.49 mW for
release 1.3 by the same method. Pixels arrive 51% of the time there against
14% in the workload, so the gated banks are open far more often and the
memories work harder. The release run's own ``power-point`` step stopped in
the router's session, which lacks the commands that set a pin's activity
(exit 2, its simulation and activity had passed: 1,025 events in the four
frames); its activity was then read with the release run's typical SPEF in
OpenROAD on the release DEF, as ``make power-point`` now does (commit
31e0ad2); that target on the main build, whose DEF is the release's, gave
the same 62.839 mW.

Gating report
-------------

``scripts/gating_report.py`` on the release run's netlist and activity.
Open share is the gate output's toggle rate over its clock input's in the
workload. Only the root gate has gates behind it (310 on core_clk: 185 bank
gates and the 125 spare gates of the core's islands; one island is on
apb_clk), so no register has more than one gate below the root gate.

::

   unit                                 flops   gated  gated %  mean open
   u_cluster_pipeline row window         2329    2329   100.0%      11.5%
   u_cluster_pipeline cluster queue      2298    2280    99.2%       0.3%
   u_pixel_fifo                          2235    2064    92.3%       0.9%
   u_event_fifo                          2162    2048    94.7%       0.1%
   g_bank[*]                             2016    1928    95.6%       2.4%
   u_cluster_pipeline calibration        1639    1604    97.9%      11.4%
   u_cluster_pipeline lanes              1152    1152   100.0%      11.5%
   u_spectrum_readout                     697     697   100.0%       1.7%
   u_frame_control                        597     576    96.5%       5.2%
   u_apb_regs                             427       0     0.0%          -
   u_core_bridge                          279     262    93.9%       5.7%
   spares                                 252     252   100.0%       0.0%
   u_output_arbiter                       132     128    97.0%       2.3%
   u_cluster_pipeline rest                 94      80    85.1%      11.5%
   (sequencers, links, synchronizers and dispatch: 127 flip-flops, none gated)
   total                                16443   15400    93.7%       4.7%

In release 1.3, 10,411 of 16,441 flip-flops (63.3%) were behind a gate,
with a mean open share of 3.5%.

Clock trees
-----------

``scripts/clock_tree_report.tcl`` on each release's final database, with the
power of its buffers and gates from the same sign-off run. Levels count
every buffer, gate and mux from the port to the deepest sink.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 12 16 12 10

   * - clock, release
     - buffers
     - gates
     - levels
     - sinks
     - clock wire (um)
     - buffers (mW)
     - gates (mW)
   * - core_clk, 1.3
     - 2,901
     - 144
     - 18
     - 13,836
     - 617,008
     - 15.688
     - 0.297
   * - core_clk, 2.0
     - 3,748
     - 311
     - 19
     - 13,840
     - 667,514
     - 9.077
     - 0.620
   * - rx_clk, 1.3
     - 500
     - 16
     - 14
     - 2,091
     - 112,536
     - 0.408
     - 0.026
   * - rx_clk, 2.0
     - 503
     - 16
     - 13
     - 2,091
     - 115,211
     - 0.379
     - 0.026
   * - out_clk, 1.3
     - 43
     - 0
     - 8
     - 95
     - 7,073
     - 0.325
     - 0
   * - out_clk, 2.0
     - 30
     - 0
     - 8
     - 95
     - 6,820
     - 0.322
     - 0
   * - apb_clk, 1.3
     - 74
     - 0
     - 5
     - 439
     - 7,579
     - 0.311
     - 0
   * - apb_clk, 2.0
     - 68
     - 2
     - 6
     - 437
     - 7,864
     - 0.320
     - 0.002

The core tree has more buffers than in 1.3, since each bank gate has a
subtree of its own, but they toggle only while their gate is open. The
clock check, on sign-off's parasitics with the SDC's derates:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion / skew, slow (ns)
     - fast (ns)
     - limit
   * - core_clk
     - 2.735 / 0.371 (1.3: 2.767 / 0.378)
     - 1.207 / 0.176
     - 3.0 / 0.6
   * - rx_clk
     - 1.514 / 0.058 (1.3: 1.69 / 0.07)
     - 0.700 / 0.047
     - 2.7 / 0.5
   * - out_clk
     - 1.053 / 0.014 (1.3: 1.39 / 0.04)
     - 0.524 / 0.014
     - 2.7 / 0.5

The latest core_clk register at slow is in the row window, behind its bank
gate; the memories' clock pins, on the root tree, see 2.364 to 2.590 ns.
Hold into the memories' inputs, whose registers sit behind bank gates, is
+0.136 ns at slow and +0.033 ns at fast (the calibration's address into
memory 3), setup +1.485 ns at slow (worst-path report).

Worst paths and resets
----------------------

From the release run's worst-path report (sign-off's parasitics) and
sign-off's figures:

- setup, func, slow: +0.386 ns, 28 levels, from calibration memory 1's read
  word to lane 2's product (as in 1.3, the calibration's read path);
- hold, func, fast: +0.033 ns, the calibration's memory address into
  memory 3's address pin;
- shift: setup +3.818 ns at slow and hold +0.068 ns at fast by sign-off's
  figures; the worst-path report, which times the ports with the
  project's SDC, reads hold +0.062 ns at fast from ``scan_in[8]``.

Reset report per domain (worst recovery at slow, worst removal at fast):
core west +4.073 / +0.626 ns, core centre +1.945 / +0.207 ns, core
north-east +2.130 / +0.468 ns, core south-east +2.449 / +0.230 ns, core
synchronizers +4.005 / +0.299 ns, rx +4.194 / +0.930 ns, out +4.580 /
+0.447 ns, apb +6.469 / +0.441 ns (1.3: worst +1.251 / +0.212 ns). The 252
spare flip-flops' reset pins have no check, since their island's gate holds
their clock off; the report lists them.

Revision rehearsal
------------------

``make revision-rehearsal`` on a scratch copy of the release's routed
database (``build/revision``, never released) set the ``ID`` revision to
0x03 by moving bit 0's wire to the other cell of its pair, and enabled
island 000's spare clock gate from the island's spare inverter, whose input
stays on the tie-low. Only the moved nets were routed again::

   revision of .../6_final.odb: 0x02 to 0x03, asked 0x03
   clock gate spare_000_cgate_0: enable from spare_000_inv_0, test enable on spare_000_low,
     clocks spare_000_flop_0/CLK, spare_000_flop_1/CLK
   cells added, removed, moved or resized: 0
   connections changed: 4
   nets rerouted: 4
   other nets with wires moved by the router: 0
   router violations 0, antenna violations 0, routed all
   REVISION PASS

``scripts/revision_timing.tcl`` then timed the island's two flip-flops on
the copy, clocked through the gate: recovery +3.270 ns and removal
+3.556 ns at slow, recovery +5.922 ns and removal +1.398 ns at fast, each
against ``core_clk`` from the south-east distribution stage
(``REVISION TIMING PASS``). On the base itself the same script fails, since
the gate holds their clock off ("no clocked path to RESET_B"). All 12 bench runs then passed
on the copy's netlist with the cells' own models (59 to 112 s each), and the
``registers`` run read ``ID`` = 0x43505203.

New base and LEF
----------------

The base is synthesized from ``rtl/`` directly; release 1.3's diff, base
digest check, revision stages and frozen table left the build. The outline,
the macros' places and orientations, the pins and their order, and the
power grid are those of 1.3 (floorplan check: outline, macro places,
orientations, flush edges, pin sides and spans all pass). The abstract LEF of ``make views``,
compared with release 1.3's by ``scripts/compare_lef.py``::

   324 pins; shapes moved on 0; antenna figures differ on 311 (the wiring
   behind each pin); 0 differences other than antenna figures

Size, pin order, direction, use, every pin shape and the obstructions are
those of 1.3; the only differences are the antenna figures of 311 pins
(their gate and metal areas and ratios), which follow the new wiring behind
each pin. Leaving out the ANTENNA lines, a text comparison of the two files
finds no difference. On the first release run, whose pins had been placed
again, the same comparison listed 301 pins moved.

Layouts
-------

Each layout below is the whole flow from synthesis of ``rtl/``, judged at
placement with the floorplan check and after routing with the clock check on
the flow's own parasitics, and, where it got that far, with sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - layout
     - result
   * - trial: release 1.3's RTL with the spare clock gates
     - routed in 13.5 minutes; flow slack +0.145 / +0.031 ns (setup slow,
       hold fast); placed utilization 63.06%, over the 63% ceiling, and one
       register out of the spares' reach: the gating of the RTL was still to
       pay for the gates. The revision rehearsal on this copy passed, and its
       timing script failed on the base, whose spare gates are held off.
   * - first RTL with gates
     - the spare stage stopped: global placement had left a register over a
       bin macro, 151.8 um from any free place. Such a register is now
       counted at the edge of the macro's halo.
   * - islands with centred rows, cover 150 um
     - placed utilization 62.62%; the floorplan check's reach found three,
       then (rows centred) one register short of a kind of spare. The cover
       went to 145 um, leaving 5 um for legalization: 127 islands, 62.64%,
       every register reached.
   * - frame control's remaining banks gated (the released RTL)
     - 62.59%; flow slack +0.343 / +0.013 ns. A first sign-off ``--record`` run
       passed 29 checks at 31.7 mW, but the project's clock check failed:
       core_clk reached ``u_row_window`` flip-flops at 3.097 ns at slow
       (limit 3.0).
   * - port buffers taken out after the tree
     - the clock mux sat in the middle of the die, 1.1 mm from its pin, so
       the port then drove the whole trunk: 3.068 ns on the flow's
       parasitics (2.913 before). Not kept.
   * - inverters offered to the tree builder
     - release 1.3's tree was of inverters, faster per stage; offered them,
       the builder gave 2.980 ns. Not kept.
   * - roots held while the tree is built
     - the clock muxes and the root gate dont_touch from their placement
       under the pins until the tree stands, and the builder no longer
       barred from copying gates: the roots stay under the pins, and
       core_clk's estimated latency fell from 2.56-2.87 to 2.31-2.57 ns.
       Clock check on the flow's parasitics: 2.584 ns insertion, 0.379 ns
       skew at slow.
   * - the first release run, from a fresh clone of e5efb7c
     - ``SIGNOFF PASS`` at the release bars (30 checks, 32.68 mW, setup
       +0.235 ns, hold +0.116 ns), every own check, views and check-views
       (66 of 66) passed. The abstract LEF compared with release 1.3's then
       showed 301 of 324 pins moved along their edges: the pin placer had
       placed them again from the new netlist, within the same sides and
       spans. Not released.
   * - pins of release 1.3 (released)
     - every signal pin placed at its release 1.3 place, layer and size
       (``flow/pin_places.tcl``): the floorplan's pins equal the 1.3 DEF's,
       126 islands, 62.54% placed, flow slack +0.296 / +0.031 ns; the
       ``--record`` run passed 29 checks at 33.61 mW (setup +0.386 ns, hold
       +0.033 ns), and the release run below followed.

