Release 1.3
===========

Version 1.3 is metal revision 0x02 of release 1.2: ``DROPPED_BEATS``
saturates at 0xFFFF, and ``ID`` reads 0x43505202 (Specification, "Metal
revision 0x02"; Runs, "Metal revision 0x02 on the release 1.2 base"). It was
built and signed off from a fresh clone of commit c4efb3c with an
empty ``build/``, by::

   make signoff SIGNOFF_FLAGS=--release
   make views
   make check-views
   make revision-sim

``make signoff`` rebuilt the base from ``rtl/`` with the revision's diff
taken back, checked its routed DEF against release 1.2's SHA-256, made the
revision, synthesized the new RTL for the proof, and ran the sign-off
command at its release bars with 8 cores, then the project's own checks and
the worst-path report on the revised layout. The clone's parent held the
locked limits, so the lock check compared them.

Verdict
-------

The whole ``make signoff`` took 47 minutes of wall time (12:26 to 13:13
UTC), and every step exited 0. The rebuilt base had release 1.2's digest::

   base: routed DEF is release 1.2's (SHA-256 eeaee64844edd6ecb034b62048112623aa3b480c377305964b0d4abfa1c260f9)

The sign-off command's verdict, with ``--release``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  bench        19 of 19 items passed, 242 s
   PASS  frozen       11 of 11 items passed, 525 s
   PASS  electrical   19 of 19 items passed, 755 s
   PASS  slack        39 of 39 items passed, 757 s
   PASS  rtl          7 of 7 items passed, 981 s
   PASS  lvs          11 of 11 items passed, 1274 s
   PASS  ir           2 of 2 items passed, 1419 s
   PASS  gatesim      24 of 24 items passed, 1422 s
   PASS  drc          3 of 3 items passed, 1424 s
   PASS  mutants      2 of 2 items passed, 1606 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_frame_cycles=512 bench_stop_restart_sequences=26 bench_stop_restart_cycles=41640
     synth_cells=61599 die_area_um2=5.9653e+06 core_area_um2=5.568e+06 cell_area_um2=1.8321e+06
     wire_length_um=6.3834e+06 power_mw=64.056 period_ns=8 setup_slack_ns=0.3877
     hold_slack_ns=0.10411 timed_endpoints=74539 exceptions=12 excepted_endpoints=9410 max_delays_ns=22
   SIGNOFF PASS cpr: 31 passed; not applicable: rebuilt, levels, faults

A first release run, from a fresh clone of 30e97c9, had passed in the same
way (31 checks, 46 minutes, views, check-views and the netlist runs too).
The CI trial of the commit after it then failed on a unit testbench that
still expected revision 0x01 (Runs, "CI trial"), so the release was run
again from c4efb3c, whose code differs only in that testbench and in a
shared procedure of the revision's sessions. Both runs made the same revised
DEF.

The other 18 checks passed as well (design, size, structure, antenna, grid,
placement, crossings, coverage, parasitics, corners, macros, power,
exceptions, constrained, clocks, sdc, routing, goals). IR drop was 0.046%
on VDD and 0.044% on VSS. The revised DEF of the release run is byte for
byte that of the main build and of the recorded run (SHA-256
8fe003e77163...), so the base and the revision repeat exactly from committed
files. DRC ran without the kit's extra rules, as the configuration states,
and the density rules were not run.

``runs/signoff.csv`` was written by a whole run with ``--record`` on the
revised layout just before (``SIGNOFF PASS``, 30 checks, committed in
30e97c9), and the release run's record check compared it.

Frozen table and masks
----------------------

The block's configuration judges the revised DEF and GDS, and its frozen
table starts from the rebuilt base DEF. It keeps the base layers (the same
cells in the same places, fill included), the clock tree, the pins, their
order and the outline, and holds Metal4, Via3, Via4, Metal5, TopVia1 and
TopMetal1 unchanged. Metal4 and Via3 never had to leave the list. All 11
items passed::

   PASS  frozen       11 of 11 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=26

The revision changes five masks: Metal1 and Via1 (18 nets), Metal2 (26),
Via2 and Metal3 (25). Via3 and every layer above are unchanged (Runs,
"Metal revision 0x02 on the release 1.2 base", Masks).

The abstract LEF of ``make views`` is release 1.2's byte for byte: the LEF
that ``make views`` wrote from the rebuilt base (whose DEF has 1.2's digest)
and the one it wrote from the revision compare equal with ``cmp`` (182,781
bytes each). A first revised database, read from a DEF that listed the
supply pins first, gave the same 324 PIN blocks with VDD and VSS first; the
revision now keeps the flow's order.

Proof
-----

Sign-off's equiv check proved the revised netlist against the new RTL's
synthesized netlist (``build/proof``, 61,599 cells), register by register
with scan held off, and its rtl check against the new RTL. The project's own
equivalence check proved the revised netlist equal to the new RTL as well.
The twelve bench runs passed on the new RTL's netlist and on the revised
netlist in sign-off's gate simulation, from three random starts and from all
ones, and ``make revision-sim`` ran them on the revised netlist with the
kit's cell models:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time (s)
   * - ``workload``
     - pass
     - 82
   * - ``clusters``
     - pass
     - 87
   * - ``bins``
     - pass
     - 98
   * - ``readout_stop``
     - pass
     - 95
   * - ``reset_counts``
     - pass
     - 127
   * - ``resets``
     - pass
     - 144
   * - ``stop_restart``
     - pass
     - 116
   * - ``reset_cases``
     - pass
     - 104
   * - ``commit_window``
     - pass
     - 100
   * - ``registers``
     - pass
     - 85
   * - ``scan_mode``
     - pass
     - 76
   * - ``dropped_saturation``
     - pass
     - 91

All twelve passed with ``ID`` 0x43505202 expected, in 1205 s (20 minutes) on one
thread, from unknown states with every pixel calibrated first::

   revision simulation passed: ID revision 02, 12 tests

The whole release, views and the netlist runs included, took 76 minutes
(12:26 to 13:42 UTC).

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - spare
     - connections
   * - ``spare_082_nand4_0`` to ``_3``
     - ``A`` to ``D``: counter bits 0 to 15, four to a gate; ``Y``:
       ``dropped_beats_full_n0`` to ``_n3``
   * - ``spare_082_nor4_0``
     - ``A`` to ``D``: the four NAND4 outputs; ``Y``: ``dropped_beats_full``
   * - ``spare_082_mux2_0``
     - ``A0``: the drop enable (``net23885``); ``A1``: ``spare_082_low`` as
       before; ``S``: ``dropped_beats_full``; ``X``:
       ``dropped_beats_count_enable``, to ``_054450_/A`` and ``_054451_/B``
   * - ID bits 0 and 1
     - bit 0's net from ``u_tie_high`` to ``u_tie_low``, bit 1's from
       ``u_tie_low`` to ``u_tie_high``; the idle cells take the unread nets

The floorplan check judged the base placement with the spares free and
revision 0x01, and the final layout with those six spares and 0x02::

   PASS spare_ties           125 tie nets, fanout at most 48 (48 expected), 500 flop clock and reset pins on the clock and reset trees, outputs open; 6 spares used, 22 of their inputs rewired; faults: 0
   PASS revision_pairs       16 cells, value read 0x02 (expected 0x02), pairs at most 1.92 um apart (limit 10.0), loads at most 11.94 um away (limit 25.0); faults: 0

The worst paths through the used spares (``make worst-paths``, sign-off's
parasitics) have ample slack: setup at slow +1.686 ns through the MUX2 (20
levels, from ``clear_complete`` to counter bit 15) and +3.07 ns or more
through the detect; hold at fast +0.375 ns.

Own checks
----------

Every own check read the revised database and passed, with sign-off's
parasitics of each corner. The clock tree is the base's, so the clock and
reset figures are those of 1.2 to the picosecond: ``core_clk`` 2.767 /
0.378 ns insertion / skew at slow (macros 2.389 to 2.666 ns), ``rx_clk``
1.692 / 0.071, ``out_clk`` 1.393 / 0.040; recovery +1.251 ns at slow
(``spare_046_flop_1``) and removal +0.212 ns at fast. TopMetal2, the scan
shift through the 16 chains, and the four-state run on the RTL and the
revised netlist passed.

Views
-----

``make views`` (5 minutes) wrote the GDS, the LEF, the netlist, the Liberty
models of the three corners, each in a session with only its own corner
loaded, sign-off's SPEF of the three corners, six stand-alone SDCs and the
reset report, all from the revised layout. ``make check-views`` (3 minutes)
passed all 66 items, the largest difference 10 ps (pixel inputs' hold at
slow), as in 1.2::

   PASS slow pixels hold                          0.7149    0.7050   -0.0099 ns
   PASS slow core_clk nominal insertion late      2.6426    2.6410   -0.0016 ns
   66 passed, 0 failed

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (65ccd48)
     - 1.3
   * - setup slack, func / shift, slow (ns)
     - +0.388 / +9.009
     - +0.388 / +9.009
   * - hold slack, func / shift, fast (ns)
     - +0.104 / +0.114
     - +0.104 / +0.114
   * - apb_clk worst setup (ns)
     - +5.209
     - +5.192
   * - core_clk insertion / skew, slow (ns)
     - 2.767 / 0.378
     - 2.767 / 0.378
   * - recovery / removal (ns)
     - +1.251 / +0.212
     - +1.251 / +0.212
   * - synthesized cells
     - 61,684 (release RTL)
     - 61,599 (new RTL, proof only); the layout is the base's
   * - cell area (mm2)
     - 1.832
     - 1.832
   * - wire length (m)
     - 6.381
     - 6.383
   * - power, typical (mW)
     - 64.05
     - 64.06
   * - IR drop, worst rail
     - 0.046%
     - 0.046%
   * - mutants, all / control
     - 27 of 30 / 16 of 20
     - 27 of 30 / 16 of 20
   * - coverage, lines / branches
     - 99.0% / 98.4%
     - 99.0% / 98.4%
   * - bench, 11 and 12 runs (s)
     - 10.4
     - 12.3 (10.7 without ``dropped_saturation``)

The sign-off mutant draw holds no mutant of the saturation: the nearest,
``read_pixel`` stuck at 1 in ``fifo_ready``, is caught by ``registers``.
Hand-made copies of the RTL whose counter wraps, saturates at 0xFFFE, gates
``fifo_ready`` with the saturation or loses its reset each fail
``dropped_saturation`` (334, 337, 3 and 4 errors). The seven survivors are
those of 1.2 (7, 11, 29, 94, 98, 99, 103).

Kit's whole DRC deck
--------------------

The whole deck, extra rules included and density left out, ran on a GDS
identical to the release run's, cell for cell. It flagged only
``metal1_pin_Offgrid``: 4,096 markers, all inside the four 1P macros, as in
1.2, and none near the revision (Runs, "Kit's full DRC deck on the release
1.3 layout").
