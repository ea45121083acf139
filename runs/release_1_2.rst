Release 1.2
===========

Version 1.2 adds 125 spare-cell islands to the base layers and makes ``ID``
bits 7:0 a metal revision (Runs, "Layout with spare islands" and "Revision
rehearsal"). The RTL changed only for the revision cells (caf332c). It was
built and signed off from a fresh clone of commit 65ccd48 with an empty
``build/``, by::

   make signoff SIGNOFF_FLAGS=--release
   make views
   make check-views

``make signoff`` ran the layout flow from synthesis to GDS (the spare stage
and the ECO stage included), the sign-off command at its release bars with
8 cores, the project's own checks (the floorplan check on the final layout
among them) and the worst-path report. The clone's parent held the locked
limits, so the lock check compared them.

Verdict
-------

The whole ``make signoff`` took 38 minutes of wall time (05:05 to 05:43
UTC), and every step exited 0. The sign-off command's verdict, with
``--release``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 195 s
   PASS  electrical   19 of 19 items passed, 447 s
   PASS  slack        39 of 39 items passed, 458 s
   PASS  clocks       19 of 19 items passed, 750 s
   PASS  lvs          11 of 11 items passed, 962 s
   PASS  gatesim      22 of 22 items passed, 1122 s
   PASS  drc          3 of 3 items passed, 1130 s
   PASS  ir           2 of 2 items passed, 1302 s
   PASS  mutants      2 of 2 items passed, 1320 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_frame_cycles=512 bench_stop_restart_sequences=26 bench_stop_restart_cycles=41640
     synth_cells=61684 die_area_um2=5.9653e+06 core_area_um2=5.568e+06 cell_area_um2=1.8321e+06
     wire_length_um=6.381e+06 power_mw=64.054 period_ns=8 setup_slack_ns=0.3877
     hold_slack_ns=0.10411 timed_endpoints=74539 exceptions=12 excepted_endpoints=9410 max_delays_ns=22
   SIGNOFF PASS cpr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 19 checks passed as well (design, size, structure, equiv,
crossings, grid, antenna, placement, parasitics, corners, constrained,
exceptions, sdc, macros, rtl, routing, power, coverage, goals). IR drop was
0.046% on VDD and 0.044% on VSS. Mutants were 27 of 30 in all modules and 16
of 20 in the control logic, the same survivors as in 1.1. The electrical
check passed with the islands' tie-low nets, each holding 48 inputs.

``runs/signoff.csv`` was written by a whole run with ``--record`` on the same
layout just before (``SIGNOFF PASS``, 29 checks, committed in 65ccd48). The
routed DEF of the release run is byte for byte that of the recorded run
(SHA-256 eeaee64844ed...), so the flow repeats exactly from committed files.

DRC ran without the kit's extra rules, as the configuration states, and the
density rules were not run. The kit's whole deck ran on the release GDS
apart (Runs, "Kit's full DRC deck on the release 1.2 layout").

The ECO stage repaired hold at the fast corner, which the routed layout met
by only +0.004 ns against the stage's floor of 0.01 ns, and one pin 0.1%
over its capacitance limit::

   eco of cpr: 3492 cells added, 11 resized, 0 moved, 0 removed, 6758 nets rerouted, 796 more nets with wires moved by the router
   mode   corner    setup      tns  ends     hold      tns  ends  slew   cap fanout
   func   slow     +0.290    0.000     0   +0.245    0.000     0     0     0      0
   func   fast     +3.422    0.000     0   +0.113    0.000     0     0     0      0
   shift  slow     +3.138    0.000     0   +0.245    0.000     0     0     0      0
   shift  fast     +7.287    0.000     0   +0.117    0.000     0     0     0      0
   router violations 0, antenna violations 0

Its shift setup includes recovery, which sign-off reports apart.

Spares
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - islands, cells
     - 125 islands of 20 cells, 2,500 cells
   * - spare area, share of the core
     - 38,556 um2, 0.69%
   * - placed utilization
     - 62.96% (limit 63%)
   * - reach
     - 16,191 of 16,191 registers with every kind of spare within 170 um
   * - clocks of the spare flip-flops
     - 244 on ``core_clk``, 6 on ``apb_clk``
   * - after routing
     - 2,500 spares with the master, place and orientation of placement
   * - revision pairs
     - 8 pairs 1.92 um apart, at most 12.4 um from their read multiplexer
       gate; value 0x01

These are the floorplan check's items in the release run::

   PASS utilization          62.96% (cells 1.700 mm2, macros 1.806 mm2, core 5.568 mm2; aim 61.0 to 63.0%); spares 38556 um2 of the cells, 0.69% of the core
   PASS spare_islands        125 islands (aim 100 to 140, numbered 000 to 124), 2500 cells; faults: 0
   PASS spare_ties           125 tie nets, fanout at most 48 (48 expected), 500 flop clock and reset pins on the clock and reset trees, outputs open; faults: 0
   PASS spare_reach          16191 registers, each with 2 flop, 4 nand4, 1 nor4, 2 nand2, 2 nor2, 2 inv, 1 buf, 1 mux2, 1 xor2, 1 aoi21, 1 oai21, 1 diode spares within 170.0 um; short: 0
   PASS spare_halos          2500 spares; in a macro or its 40.0 um halo: 0 ; off the rows: 0 ; not fixed: 0
   PASS spare_places         2500 spares in 6_final.def, 2500 placed; changed, missing or extra: 0
   PASS revision_pairs       16 cells, value read 0x01 (expected 0x01), pairs at most 1.92 um apart (limit 10.0), loads at most 12.42 um away (limit 25.0); faults: 0

Own checks
----------

Every own check passed on the final layout, with sign-off's parasitics of
each corner.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check on the placed and final layout
     - passed, every item (above)
   * - clock tree, per clock, corner and mode, macros and spares in
       core_clk
     - passed; core_clk 2.767 / 0.378 ns insertion / skew at slow (macros
       2.389 to 2.666 ns), rx_clk 1.692 / 0.071, out_clk 1.393 / 0.040
   * - reset report, recovery and removal per domain at slow and fast
     - passed; 4,129 timed reset pins in 8 groups (250 spare flip-flops
       among them), 12,312 tied inactive
   * - TopMetal2
     - passed; no TopMetal2 shape in the block
   * - scan shift through the 16 chains of the routed netlist
     - passed; 16,191 flip-flops, the spare flip-flops on no chain
   * - four-state run, RTL and routed netlist
     - passed on both
   * - equivalence of the routed netlist with the RTL
     - equivalent (exit 0), the spare cells included

Reset report, worst pin per domain (ns; pins in parentheses):

.. list-table::
   :header-rows: 1

   * - domain
     - recovery slow
     - removal slow
     - recovery fast
     - removal fast
   * - core west (37)
     - +3.487
     - +1.047
     - +6.121
     - +0.338
   * - core centre (1,090)
     - +1.678
     - +0.658
     - +5.349
     - +0.212
   * - core north-east (1,054)
     - +1.863
     - +1.321
     - +5.445
     - +0.478
   * - core south-east (1,445)
     - +1.251
     - +2.036
     - +5.226
     - +0.749
   * - core synchronizer (6)
     - +5.456
     - +0.926
     - +6.830
     - +0.332
   * - rx (27)
     - +4.238
     - +1.683
     - +6.533
     - +0.642
   * - out (31)
     - +4.197
     - +2.094
     - +6.470
     - +0.796
   * - apb (439)
     - +6.600
     - +1.141
     - +7.444
     - +0.406

The worst pins::

   PASS core_south_east  slow   1445 pins, recovery   1.251 ns at spare_046_flop_1/RESET_B
   PASS core_centre      fast   1090 pins, removal    0.212 ns at u_core_bridge.mirror_commit_frame[8]$_DFFE_PP0P_/RESET_B

The worst recovery is now that of spare flip-flops at the east edge: 31
levels of the south-east reset tree from the region's distribution register
at (1617, 1408) to island 046 at (2563, 1057). In the shift mode the
spares at the east edge end the longest reset bypass from ``core_rst_n``
(40 levels, +3.219 ns at slow).

Views
-----

``make views`` (5 minutes) wrote ``cpr.gds``, ``cpr.lef``, ``cpr.v``, the
Liberty models of the three corners, each in a session with only its own
corner loaded, the SPEF of the three corners (sign-off's own files, which
the views' extraction matched), six stand-alone SDCs and
``reset_report.txt``. ``make check-views`` (2.7 minutes) then passed all 66
items::

   PASS view cpr_slow.spef                     equals build/signoff/cpr/parasitics/slow_1p08V_125C.spef
   PASS slow pixels hold                          0.7149    0.7050   -0.0099 ns
   PASS slow core_clk nominal insertion late      2.6425    2.6409   -0.0016 ns
   check views: 161 s, tolerance 20 ps
   66 passed, 0 failed

The largest difference was 10 ps, on the pixel inputs' hold at slow. The
whole release, views included, took 45 minutes (05:05 to 05:51 UTC).

Worst paths
-----------

``make worst-paths`` lists the three worst setup paths at the slow corner
and the three worst hold paths at the fast corner of each clock, with
sign-off's parasitics; the worst of each is below.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 8 33 33

   * - clock, check
     - slack (ns)
     - levels
     - region
     - start
     - end
   * - core_clk setup (slow)
     - +0.387
     - 32
     - north-west
     - ``u_calibration.g_macro[1].u_read_word.data_out[32]/Q_N``
     - ``u_calibration.g_lane[3].u_lane.low_product_q[25]/D``
   * - core_clk hold (fast)
     - +0.104
     - 6
     - north-east
     - ``g_bank[2].u_bin_bank.recent_data[30]/Q_N``
     - ``g_bank[2].u_bin_bank.u_memory.u_macro/B_DIN[31]``
   * - rx_clk setup (slow)
     - +2.314
     - 11
     - north-west to middle-west
     - ``px_valid``
     - ``u_pixel_fifo.wr_ready/D``
   * - rx_clk hold (fast)
     - +0.117
     - 0
     - middle-west
     - ``u_pixel_fifo.g_row[11].word[82]/Q``
     - ``u_pixel_fifo.g_row[10].word[82]/SCD``
   * - out_clk setup (slow)
     - +4.637
     - 14
     - middle-east
     - ``evt_ready``
     - ``u_event_fifo.rd_gray[4]/D``
   * - out_clk hold (fast)
     - +0.151
     - 0
     - middle-east
     - ``u_event_fifo.rd_data[52]/Q``
     - ``u_event_fifo.rd_data[46]/SCD``
   * - apb_clk setup (slow)
     - +5.209
     - 5
     - north-centre
     - ``u_core_bridge.mirror_commit_frame[14]/Q``
     - ``u_apb_regs.mirrored_commit_frame[14]/D``
   * - apb_clk hold (fast)
     - +0.146
     - 0
     - north-centre
     - ``u_apb_regs.commit_settings[19]/Q``
     - ``u_apb_regs.commit_settings[23]/SCD``
   * - scan_clk setup (shift, slow)
     - +9.009
     - 4
     - north-centre to north-east
     - ``out_rst_n``
     - ``u_out_reset_sequencer.u_port_sync.first_stage/D``
   * - scan_clk hold (shift, fast)
     - +0.114
     - 2
     - south-centre to south-west
     - ``scan_in[0]``
     - ``u_calibration.captured_sample[84]/SCD``

Setup in ``core_clk`` is bound by the calibration multipliers, whose read
data comes from the north-west channel round the lower macro of its pair; in
1.1 these came second to the lanes' block sum. Hold in ``core_clk`` is bound
by the bin macros' data and address inputs. In the other clocks hold is
bound by scan data between neighbouring flip-flops, and setup by the ports'
budgets.

Against release 1.1
-------------------

Figures of 1.1 are those of its release run (031cc46), of 1.2 those of this
run; slack is sign-off's, per mode and corner, insertion and skew the clock
check's at the slow corner with sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup, func, slow / typ / fast (ns)
     - +0.443 / +2.921 / +3.292
     - +0.388 / +3.114 / +3.425
   * - hold, func, slow / typ / fast (ns)
     - +0.277 / +0.152 / +0.059
     - +0.240 / +0.172 / +0.104
   * - setup, shift, slow / typ / fast (ns)
     - +9.302 / +9.577 / +9.728
     - +9.009 / +9.402 / +9.609
   * - hold, shift, slow / typ / fast (ns)
     - +0.277 / +0.184 / +0.115
     - +0.240 / +0.172 / +0.114
   * - core_clk insertion / skew (ns), macros' arrival
     - 2.768 / 0.394, 2.38 to 2.66
     - 2.767 / 0.378, 2.39 to 2.67
   * - rx_clk insertion / skew (ns)
     - 1.634 / 0.059
     - 1.692 / 0.071
   * - out_clk insertion / skew (ns)
     - 1.676 / 0.088
     - 1.393 / 0.040
   * - worst recovery / removal (ns)
     - +0.746 / +0.196
     - +1.251 / +0.212
   * - placed utilization
     - 62.2%
     - 62.96%
   * - cell area without macros (mm2)
     - 1.794
     - 1.832
   * - wire length (m)
     - 6.11
     - 6.38
   * - power, typical, workload (mW)
     - 62.5
     - 64.1
   * - static IR drop, VDD / VSS
     - 0.048% / 0.048%
     - 0.046% / 0.044%
   * - router violations, antennas
     - 0, 0
     - 0, 0

The worst setup path is the calibration path that came second in 1.1
(+0.446 ns there), now with +0.387 ns; the change was not traced further. Hold is better through the ECO
stage's repair, which this layout needed at the fast corner as 1.1's did.
The core_clk tree takes 244 more flip-flops at the same insertion and with
less skew. The cell area grows by 0.038 mm2, about the islands' own
0.0386 mm2, and the spares add 0.27 m of wire and 1.6 mW.
