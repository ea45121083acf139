Release 1.0
===========

Version 1.0 was built and signed off from a fresh clone of commit
027772d with an empty ``build/``, by::

   make signoff SIGNOFF_FLAGS=--release
   make views
   make check-views

``make signoff`` ran the layout flow from synthesis to GDS (the ECO stage
included), the sign-off command at its release bars with 8 cores, the
project's own checks and the worst-path report. The clone's parent held the
locked limits, so the lock check compared them.

Verdict
-------

The whole release took 42 minutes of wall time on this machine: the layout
flow 11 minutes (18:10 to 18:21 UTC), the sign-off command 21 minutes, the
own checks and the worst-path report 3 minutes, ``make views`` 5 minutes and
``make check-views`` 2.5 minutes. Every step exited 0. The routed DEF is
byte for byte the one of the runs in "Layout at the locked outline", so the
flow repeats exactly from committed files. The sign-off command's verdict,
with ``--release``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 597 s
   PASS  slack        39 of 39 items passed, 684 s
   PASS  coverage     3 of 3 items passed, 703 s
   PASS  lvs          11 of 11 items passed, 901 s
   PASS  gatesim      22 of 22 items passed, 933 s
   PASS  routing      6 of 6 items passed, 1030 s
   PASS  drc          3 of 3 items passed, 1125 s
   PASS  ir           2 of 2 items passed, 1185 s
   PASS  mutants      2 of 2 items passed, 1264 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_frame_cycles=512 bench_stop_restart_sequences=26 bench_stop_restart_cycles=41640
     synth_cells=61710 die_area_um2=5.9653e+06 core_area_um2=5.568e+06 cell_area_um2=1.763e+06
     wire_length_um=5.9716e+06 power_mw=62.448 period_ns=8 setup_slack_ns=0.47797
     hold_slack_ns=0.049491 timed_endpoints=74039 exceptions=12 excepted_endpoints=8910 max_delays_ns=22

The sign-off command takes no ``--record`` in a release run ("CI and
releases compare figures with the record; write it in a run of your own",
seen on a first attempt at 138da07). ``runs/signoff.csv`` was therefore
written by a whole run with ``--record`` on the same layout just before
(``SIGNOFF PASS``, 29 checks, figures committed in 027772d), and the release
run's ``record`` check found all 18 figures equal to it.

The other 18 checks passed as well (design, size, structure, equiv,
crossings, antenna, placement, grid, power, parasitics, electrical, corners,
macros, rtl, clocks, constrained, exceptions, sdc). DRC ran without the kit's
extra rules, as the configuration states, and the density rules were not
run.

The ECO stage found nothing to repair and passed the routed database
through unchanged::

   eco of cpr: no change
   mode   corner    setup      tns  ends     hold      tns  ends  slew   cap fanout
   func   slow     +0.404    0.000     0   +0.186    0.000     0     0     0      0
   func   fast     +3.658    0.000     0   +0.052    0.000     0     0     0      0
   shift  slow     +3.363    0.000     0   +0.202    0.000     0     0     0      0
   shift  fast     +7.455    0.000     0   +0.060    0.000     0     0     0      0

Its extraction reads setup up to 0.07 ns worse than sign-off's, and its
shift setup includes recovery, which sign-off reports apart.

Own checks
----------

Every own check passed on the final layout, with sign-off's parasitics of
each corner:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, per clock, corner and mode, macros in core_clk
     - passed; core_clk 2.674 / 0.372 ns insertion / skew at slow (macros
       2.302 to 2.374 ns), rx_clk 1.542 / 0.091, out_clk 1.318 / 0.049;
       worst clock-pin slew 0.112 ns (no limit in the SDC)
   * - reset report, recovery and removal per domain at slow and fast
     - passed; 3,879 timed reset pins in 8 groups, 12,312 tied inactive
   * - TopMetal2
     - passed; no TopMetal2 shape in the block
   * - scan shift through the 16 chains of the routed netlist
     - passed; 16,191 flip-flops, both patterns unloaded as loaded
   * - four-state run, RTL and routed netlist
     - passed on both
   * - equivalence of the routed netlist with the RTL
     - equivalent (exit 0)

``make check-floorplan``, run afterwards on the release build's placed
layout, passed every item (utilization 62.1%, 16 chains holding all 16,191
flip-flops, 362 read registers within a channel width of their pins).

Reset report, worst pin per domain (ns; pins in parentheses):

.. list-table::
   :header-rows: 1

   * - domain
     - recovery slow
     - removal slow
     - recovery fast
     - removal fast
   * - core west (29)
     - +4.776
     - +1.547
     - +6.620
     - +0.539
   * - core centre (988)
     - +1.895
     - +0.787
     - +5.475
     - +0.265
   * - core north-east (1,008)
     - +2.664
     - +0.930
     - +5.831
     - +0.322
   * - core south-east (1,357)
     - +1.474
     - +1.118
     - +5.336
     - +0.382
   * - core synchronizer (6)
     - +6.295
     - +1.136
     - +7.184
     - +0.406
   * - rx (27)
     - +4.553
     - +1.669
     - +6.684
     - +0.622
   * - out (31)
     - +5.208
     - +1.983
     - +6.877
     - +0.779
   * - apb (433)
     - +6.963
     - +0.918
     - +7.583
     - +0.338

The worst pins::

   PASS core_south_east  slow   1357 pins, recovery   1.474 ns at g_bank[4].u_bin_bank.read_captured[15]$_DFF_PP0_/RESET_B
   PASS core_centre      fast    988 pins, removal    0.265 ns at u_core_bridge.mirror_commit_frame[6]$_DFFE_PP0P_/RESET_B

Views
-----

``make views`` wrote ``cpr.gds``, ``cpr.lef``, ``cpr.v``, the Liberty models
``cpr_slow.lib``, ``cpr_typ.lib`` and ``cpr_fast.lib``, the SPEF of the
three corners (sign-off's own files, which the views' extraction matched),
six stand-alone SDCs (``func`` and ``shift`` at each corner) and
``reset_report.txt``. ``make check-views`` then passed all 66 items::

   PASS view cpr_slow.spef                     equals build/signoff/cpr/parasitics/slow_1p08V_125C.spef
   PASS model pins slow                        322 pins on the linked instance of cpr_slow.lib
   PASS func SDC slow                          cpr_func_slow.sdc read and timed on the model, no warning
   PASS slow frame_trigger hold                   1.9533    1.9343   -0.0190 ns
   PASS slow core_clk nominal insertion late      2.5641    2.5516   -0.0124 ns
   check views: 151 s, tolerance 20 ps
   66 passed, 0 failed

The largest difference was 19 ps, on the frame trigger's hold at slow,
against the tolerance of 20 ps. On the views of the earlier outline's
layout, the check failed as it should with the fast model put in place of
the slow one (29 items failed, among them ``FAIL slow
pixels setup 0.7924 0.2619 -0.5305 ns``) and with the LEF missing. On an
earlier version the check compared the models' insertion against derated
flat timing and failed on all 15 insertion items by up to 0.14 ns; the
models' insertion is nominal, so it is now compared without derates and
the derated figures are printed for information.

Worst paths
-----------

``make worst-paths`` lists the three worst setup paths at the slow corner
and the three worst hold paths at the fast corner of each clock, with
sign-off's parasitics. The region names the third of the core's height
(south, middle, north) and the column (west of the calibration pairs' east
edge, east of the bin groups' west edge, or the centre).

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
     - +0.477
     - 35
     - south-centre
     - ``u_row_window.g_position[1].data_out[69]/Q_N``
     - ``g_lane[4].u_lane.block_sum_q[17]/D``
   * - core_clk setup (slow)
     - +0.487
     - 0
     - north-east
     - ``g_bank[1].u_bin_bank.u_memory.u_macro/A_DOUT[28]``
     - ``g_bank[1].u_bin_bank.read_captured[28]/D``
   * - core_clk setup (slow)
     - +0.488
     - 0
     - north-east
     - ``g_bank[1].u_bin_bank.u_memory.u_macro/A_DOUT[31]``
     - ``g_bank[1].u_bin_bank.read_captured[31]/D``
   * - core_clk hold (fast)
     - +0.050
     - 4
     - south-east
     - ``g_bank[4].u_bin_bank.stage3_scan/Q_N``
     - ``g_bank[4].u_bin_bank.u_memory.u_macro/B_DIN[7]``
   * - core_clk hold (fast)
     - +0.050
     - 5
     - north-east
     - ``g_bank[2].u_bin_bank.recent_data[30]/Q_N``
     - ``g_bank[2].u_bin_bank.u_memory.u_macro/B_DIN[30]``
   * - core_clk hold (fast)
     - +0.054
     - 5
     - north-east
     - ``g_bank[0].u_bin_bank.recent_data[15]/Q_N``
     - ``g_bank[0].u_bin_bank.u_memory.u_macro/B_DIN[16]``
   * - rx_clk setup (slow)
     - +2.342
     - 11
     - middle-west to middle-centre
     - ``px_valid``
     - ``u_pixel_fifo.wr_ready/D``
   * - rx_clk setup (slow)
     - +2.465
     - 7
     - middle-west
     - ``px_valid``
     - ``u_pixel_fifo.g_row[2].u_row_gate.u_gate/GATE``
   * - rx_clk setup (slow)
     - +2.508
     - 7
     - middle-west
     - ``px_valid``
     - ``u_pixel_fifo.g_row[15].u_row_gate.u_gate/GATE``
   * - rx_clk hold (fast)
     - +0.085
     - 0
     - middle-centre
     - ``u_pixel_fifo.u_rd_gray_sync.first_stage[0]/Q``
     - ``u_pixel_fifo.g_row[3].word[52]/SCD``
   * - rx_clk hold (fast)
     - +0.091
     - 0
     - middle-west
     - ``u_pixel_fifo.g_row[3].word[116]/Q``
     - ``u_pixel_fifo.g_row[1].word[123]/SCD``
   * - rx_clk hold (fast)
     - +0.091
     - 0
     - middle-west
     - ``u_pixel_fifo.g_row[7].word[77]/Q``
     - ``u_pixel_fifo.g_row[1].word[77]/SCD``
   * - out_clk setup (slow)
     - +4.845
     - 15
     - middle-east
     - ``evt_ready``
     - ``u_event_fifo.rd_gray[4]/D``
   * - out_clk setup (slow)
     - +4.852
     - 14
     - middle-east
     - ``evt_ready``
     - ``u_event_fifo.rd_gray[3]/D``
   * - out_clk setup (slow)
     - +4.882
     - 14
     - middle-east
     - ``evt_ready``
     - ``u_event_fifo.rd_gray[2]/D``
   * - out_clk hold (fast)
     - +0.153
     - 0
     - north-centre
     - ``u_out_reset_distribution.region_q/Q``
     - ``u_out_reset_sync.u_release_sync.first_stage/SCD``
   * - out_clk hold (fast)
     - +0.153
     - 0
     - north-centre
     - ``u_out_reset_sync.u_release_sync.sync_out/Q``
     - ``u_out_reset_distribution.region_q/SCD``
   * - out_clk hold (fast)
     - +0.154
     - 0
     - middle-east
     - ``u_event_fifo.rd_data[18]/Q``
     - ``u_event_fifo.rd_data[14]/SCD``
   * - apb_clk setup (slow)
     - +4.781
     - 6
     - north-centre
     - ``u_core_bridge.mirror_commit_frame[9]/Q``
     - ``u_apb_regs.mirrored_commit_frame[9]/D``
   * - apb_clk setup (slow)
     - +4.802
     - 6
     - north-centre
     - ``u_core_bridge.mirror_commit_frame[4]/Q``
     - ``u_apb_regs.mirrored_commit_frame[4]/D``
   * - apb_clk setup (slow)
     - +4.824
     - 6
     - north-centre
     - ``u_core_bridge.mirror_cluster_count[27]/Q``
     - ``u_apb_regs.mirrored_cluster_count[27]/D``
   * - apb_clk hold (fast)
     - +0.139
     - 0
     - north-centre
     - ``u_apb_regs.shadow[17]/Q``
     - ``u_apb_regs.shadow[12]/SCD``
   * - apb_clk hold (fast)
     - +0.142
     - 0
     - north-centre
     - ``u_apb_regs.commit_settings[34]/Q``
     - ``u_apb_regs.commit_settings[10]/SCD``
   * - apb_clk hold (fast)
     - +0.144
     - 0
     - north-centre
     - ``u_apb_regs.write_select[0]/Q``
     - ``u_apb_regs.apb_pslverr/SCD``
   * - scan_clk setup (slow)
     - +9.120
     - 3
     - north-centre
     - ``core_rst_n``
     - ``u_core_reset_sequencer.u_port_sync.first_stage/D``
   * - scan_clk setup (slow)
     - +9.337
     - 2
     - north-centre
     - ``out_rst_n``
     - ``u_out_reset_sequencer.u_port_sync.first_stage/D``
   * - scan_clk setup (slow)
     - +9.374
     - 2
     - north-centre
     - ``rx_rst_n``
     - ``u_rx_reset_sequencer.u_port_sync.first_stage/D``
   * - scan_clk hold (fast)
     - +0.059
     - 1
     - middle-centre
     - ``u_row_window.g_position[12].data_out[6]/Q``
     - ``u_row_window.g_position[11].data_out[36]/SCD``
   * - scan_clk hold (fast)
     - +0.064
     - 1
     - middle-centre
     - ``u_row_window.g_position[12].data_out[29]/Q``
     - ``u_row_window.g_position[11].data_out[29]/SCD``
   * - scan_clk hold (fast)
     - +0.065
     - 1
     - middle-centre
     - ``u_row_window.g_position[6].data_out[22]/Q``
     - ``u_row_window.g_position[11].data_out[7]/SCD``


What limits them:

- core_clk setup is limited by two paths of equal weight. The lanes' block
  sum (35 levels from the row window to ``block_sum_q``) adds the 3 x 3
  cluster in one cycle, and the bin memories' read data (no logic from
  ``A_DOUT`` to ``read_captured``) spends most of the cycle in the macro's
  clock-to-output. More margin would come from a carry-save form of the
  block sum over two cycles, or from clocking the bin macros earlier than
  their read registers.
- core_clk hold is limited by the bin macros' data inputs (``B_DIN``), whose
  hold requirement at the fast corner the flow pads with a 0.1 ns margin at
  its own extraction. A larger margin for macro inputs alone would widen it.
- The hold paths of rx_clk, out_clk, apb_clk and scan_clk are scan data
  between neighbouring flip-flops (``Q`` to ``SCD`` with no logic), limited by
  the skew between two leaves of the same tree. Their functional data paths
  hold by far more.
- The setup slack of rx_clk, out_clk and apb_clk is several nanoseconds.
  rx_clk and out_clk are limited by the port budgets (``px_valid`` and
  ``evt_ready`` to the buffers' pointers), apb_clk by the mirror of the core's
  counters across the crossing.

Recovery and removal are in the reset report. The worst recovery path runs
from the core reset's south-east distribution flip-flop through 20 buffers
to bank 4's read registers (+1.47 ns at slow), and the worst removal paths
are short hops from the distribution flip-flops to registers next to them
(+0.26 ns at fast).
