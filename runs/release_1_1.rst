Release 1.1
===========

Version 1.1 places every macro in the kit's own orientation (Runs, "Layout
with unturned macros"). The RTL is frozen at e078b74 and the testbench is
that of release 1.0. It was built and signed off from a fresh clone of commit
031cc46 with an empty ``build/``, by::

   make signoff SIGNOFF_FLAGS=--release
   make views
   make check-views

``make signoff`` ran the layout flow from synthesis to GDS (the ECO stage
included), the sign-off command at its release bars with 8 cores, the
project's own checks and the worst-path report. The clone's parent held the
locked limits, so the lock check compared them.

Verdict
-------

The whole ``make signoff`` took 36 minutes of wall time (23:38 to 00:14 UTC):
the layout flow about 11 minutes, the sign-off command 22 minutes, the own
checks and the worst-path report 3 minutes. Every step exited 0. The sign-off
command's verdict, with ``--release``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 484 s
   PASS  slack        39 of 39 items passed, 604 s
   PASS  coverage     3 of 3 items passed, 613 s
   PASS  gatesim      22 of 22 items passed, 1058 s
   PASS  lvs          11 of 11 items passed, 1063 s
   PASS  drc          3 of 3 items passed, 1234 s
   PASS  mutants      2 of 2 items passed, 1252 s
   PASS  ir           2 of 2 items passed, 1320 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_frame_cycles=512 bench_stop_restart_sequences=26 bench_stop_restart_cycles=41640
     synth_cells=61710 die_area_um2=5.9653e+06 core_area_um2=5.568e+06 cell_area_um2=1.7938e+06
     wire_length_um=6.1119e+06 power_mw=62.502 period_ns=8 setup_slack_ns=0.4429
     hold_slack_ns=0.058678 timed_endpoints=74039 exceptions=12 excepted_endpoints=8910 max_delays_ns=22
   SIGNOFF PASS cpr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 19 checks passed as well (design, size, structure, equiv,
crossings, grid, antenna, placement, parasitics, electrical, corners,
clocks, constrained, exceptions, sdc, macros, rtl, routing, power). The grid
check found both supplies fed and nothing cut off, with the macros reached
through their Metal5 straps, and IR drop was 0.048% on each rail. Mutants
were 27 of 30 in all modules and 16 of 20 in the control logic (one more
proved equivalent).

The sign-off command takes no ``--record`` in a release run, so
``runs/signoff.csv`` was written by a whole run with ``--record`` on the same
layout just before (``SIGNOFF PASS``, 29 checks, figures committed in
031cc46). The routed DEF of the release run is byte for byte that of the
recorded run (SHA-256 03136515ec8a...), so the flow repeats exactly from
committed files.

DRC ran without the kit's extra rules, as the configuration states, and the
density rules were not run. The kit's whole deck ran on the release GDS
apart (Runs, "Kit's full DRC deck on the release 1.1 layout").

The ECO stage repaired hold at the fast corner, which the routed layout met
by only +0.008 ns against the stage's floor of 0.01 ns::

   eco of cpr: 3078 cells added, 32 resized, 0 moved, 0 removed, 5749 nets rerouted, 713 more nets with wires moved by the router
   mode   corner    setup      tns  ends     hold      tns  ends  slew   cap fanout
   func   slow     +0.342    0.000     0   +0.271    0.000     0     0     0      0
   func   fast     +3.287    0.000     0   +0.060    0.000     0     0     0      0
   shift  slow     +1.642    0.000     0   +0.271    0.000     0     0     0      0
   shift  fast     +6.600    0.000     0   +0.115    0.000     0     0     0      0
   router violations 0, antenna violations 0

Its extraction reads setup about 0.1 ns worse than sign-off's, and its shift
setup includes recovery, which sign-off reports apart.

Own checks
----------

Every own check passed on the final layout, with sign-off's parasitics of
each corner. The reset report and the worst-path report are the same, line
for line, as those of the recorded run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, per clock, corner and mode, macros in core_clk
     - passed; core_clk 2.768 / 0.394 ns insertion / skew at slow (macros
       2.375 to 2.657 ns), rx_clk 1.634 / 0.059, out_clk 1.676 / 0.088
   * - reset report, recovery and removal per domain at slow and fast
     - passed; 3,879 timed reset pins in 8 groups, 12,312 tied inactive
   * - TopMetal2
     - passed; no TopMetal2 shape in the block
   * - scan shift through the 16 chains of the routed netlist
     - passed; 16,191 flip-flops
   * - four-state run, RTL and routed netlist
     - passed on both
   * - equivalence of the routed netlist with the RTL
     - equivalent (exit 0)

``make check-floorplan`` passed every item on this layout's placement
(Runs, "Layout with unturned macros"): orientations, places, channels, pin
spans, 512 read registers within their channel of their pins, and 16 chains
holding all 16,191 flip-flops.

Reset report, worst pin per domain (ns; pins in parentheses):

.. list-table::
   :header-rows: 1

   * - domain
     - recovery slow
     - removal slow
     - recovery fast
     - removal fast
   * - core west (29)
     - +4.048
     - +1.411
     - +6.367
     - +0.454
   * - core centre (988)
     - +1.136
     - +0.618
     - +5.267
     - +0.196
   * - core north-east (1,008)
     - +0.746
     - +1.121
     - +4.896
     - +0.409
   * - core south-east (1,357)
     - +2.285
     - +1.107
     - +5.665
     - +0.356
   * - core synchronizer (6)
     - +2.940
     - +1.235
     - +5.840
     - +0.447
   * - rx (27)
     - +4.662
     - +1.917
     - +6.677
     - +0.758
   * - out (31)
     - +4.522
     - +2.216
     - +6.611
     - +0.890
   * - apb (433)
     - +6.575
     - +0.992
     - +7.425
     - +0.363

The worst pins::

   PASS core_north_east  slow   1008 pins, recovery   0.746 ns at g_bank[2].u_bin_bank.read_captured[31]$_DFF_PP0_/RESET_B
   PASS core_centre      fast    988 pins, removal    0.196 ns at u_frame_control.commit_frame[0]$_DFFE_PP0P_/RESET_B

The north-east recovery path runs 50 levels of buffers from the region's
distribution register at (1718, 1763) to the bank 2 read registers at the
east edge, the farthest reach of the north-east reset tree.

Views
-----

``make views`` (5 minutes) wrote ``cpr.gds``, ``cpr.lef``, ``cpr.v``, the
Liberty models ``cpr_slow.lib``, ``cpr_typ.lib`` and ``cpr_fast.lib``, each in
a session with only its own corner loaded, the SPEF of the three corners
(sign-off's own files, which the views' extraction matched), six stand-alone
SDCs (``func`` and ``shift`` at each corner) and ``reset_report.txt``.
``make check-views`` (2.5 minutes) then passed all 66 items::

   PASS view cpr_slow.spef                     equals build/signoff/cpr/parasitics/slow_1p08V_125C.spef
   PASS slow pixels hold                          0.7861    0.7707   -0.0154 ns
   PASS slow core_clk nominal insertion late      2.6452    2.6406   -0.0046 ns
   check views: 154 s, tolerance 20 ps
   66 passed, 0 failed

The largest difference was 15 ps, on the pixel inputs' hold at slow. The
whole release, views included, took 43 minutes (23:38 to 00:21 UTC).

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
     - +0.442
     - 28
     - middle-west to middle-centre
     - ``u_row_window.g_position[1].data_out[1]/Q``
     - ``g_lane[0].u_lane.block_sum_q[18]/D``
   * - core_clk setup (slow)
     - +0.446
     - 32
     - north-west to north-centre
     - ``u_calibration.g_macro[1].u_read_word.data_out[33]/Q_N``
     - ``u_calibration.g_lane[3].u_lane.high_product_q[21]/D``
   * - core_clk setup (slow)
     - +0.471
     - 0
     - south-east
     - ``g_bank[6].u_bin_bank.u_memory.u_macro/A_DOUT[1]``
     - ``g_bank[6].u_bin_bank.read_captured[1]/D``
   * - core_clk hold (fast)
     - +0.059
     - 4
     - south-west
     - ``u_calibration.memory_address[33]/Q``
     - ``u_calibration.g_macro[3].u_memory.u_macro/A_ADDR[6]``
   * - core_clk hold (fast)
     - +0.115
     - 4
     - north-east
     - ``g_bank[0].u_bin_bank.recent_data[26]/Q_N``
     - ``g_bank[0].u_bin_bank.u_memory.u_macro/B_DIN[26]``
   * - core_clk hold (fast)
     - +0.115
     - 4
     - north-east
     - ``g_bank[0].u_bin_bank.recent_data[25]/Q``
     - ``g_bank[0].u_bin_bank.u_memory.u_macro/B_DIN[25]``
   * - rx_clk setup (slow)
     - +2.619
     - 5
     - north-west to middle-west
     - ``px_valid``
     - ``u_pixel_fifo.g_row[1].u_row_gate.u_gate/GATE``
   * - rx_clk setup (slow)
     - +2.621
     - 5
     - north-west to middle-west
     - ``px_valid``
     - ``u_pixel_fifo.g_row[6].u_row_gate.u_gate/GATE``
   * - rx_clk setup (slow)
     - +2.627
     - 10
     - north-west to middle-west
     - ``px_valid``
     - ``u_pixel_fifo.wr_ready/D``
   * - rx_clk hold (fast)
     - +0.117
     - 0
     - middle-west
     - ``u_pixel_fifo.g_row[7].word[72]/Q``
     - ``u_pixel_fifo.g_row[6].word[72]/SCD``
   * - rx_clk hold (fast)
     - +0.117
     - 0
     - middle-west
     - ``u_pixel_fifo.g_row[7].word[59]/Q``
     - ``u_pixel_fifo.g_row[6].word[59]/SCD``
   * - rx_clk hold (fast)
     - +0.117
     - 0
     - middle-west
     - ``u_pixel_fifo.g_row[11].word[7]/Q``
     - ``u_pixel_fifo.g_row[6].word[7]/SCD``
   * - out_clk setup (slow)
     - +4.527
     - 15
     - middle-east
     - ``evt_ready``
     - ``u_event_fifo.rd_gray[4]/D``
   * - out_clk setup (slow)
     - +4.625
     - 14
     - middle-east
     - ``evt_ready``
     - ``u_event_fifo.rd_gray[3]/D``
   * - out_clk setup (slow)
     - +4.632
     - 14
     - middle-east
     - ``evt_ready``
     - ``u_event_fifo.rd_gray[2]/D``
   * - out_clk hold (fast)
     - +0.135
     - 0
     - middle-east
     - ``u_event_fifo.rd_bin[5]/Q``
     - ``u_event_fifo.rd_gray[0]/SCD``
   * - out_clk hold (fast)
     - +0.142
     - 0
     - middle-east
     - ``u_event_fifo.u_wr_gray_sync.sync_out[0]/Q``
     - ``u_event_fifo.u_wr_gray_sync.sync_out[1]/SCD``
   * - out_clk hold (fast)
     - +0.144
     - 0
     - middle-east
     - ``u_event_fifo.u_wr_gray_sync.first_stage[0]/Q``
     - ``u_event_fifo.u_wr_gray_sync.first_stage[1]/SCD``
   * - apb_clk setup (slow)
     - +5.297
     - 5
     - north-centre
     - ``u_core_bridge.mirror_reject_count[16]/Q``
     - ``u_apb_regs.mirrored_reject_count[16]/D``
   * - apb_clk setup (slow)
     - +5.312
     - 5
     - north-centre
     - ``u_core_bridge.mirror_frame_count[1]/Q``
     - ``u_apb_regs.mirrored_frame_count[1]/D``
   * - apb_clk setup (slow)
     - +5.338
     - 5
     - north-centre
     - ``u_core_bridge.mirror_dropped_beats[10]/Q``
     - ``u_apb_regs.mirrored_dropped_beats[10]/D``
   * - apb_clk hold (fast)
     - +0.136
     - 0
     - north-centre
     - ``u_apb_regs.shadow[48]/Q``
     - ``u_apb_regs.shadow[45]/SCD``
   * - apb_clk hold (fast)
     - +0.137
     - 1
     - north-centre
     - ``u_apb_regs.u_acknowledge_sync.sync_out[1]/Q_N``
     - ``u_apb_regs.cal_acknowledge_seen/D``
   * - apb_clk hold (fast)
     - +0.141
     - 0
     - north-centre
     - ``u_apb_regs.write_select[0]/Q``
     - ``u_apb_regs.write_select[1]/SCD``
   * - scan_clk setup (shift, slow)
     - +9.302
     - 2
     - north-centre
     - ``core_rst_n``
     - ``u_core_reset_sequencer.u_port_sync.first_stage/D``
   * - scan_clk hold (shift, fast)
     - +0.115
     - 0
     - middle-east
     - ``u_event_fifo.g_row[15].word[16]/Q``
     - ``u_event_fifo.g_row[14].word[16]/SCD``

Setup in ``core_clk`` is bound by the lanes' block sum (28 levels, from the
row window in the west middle band to the cluster lane in the centre), by
the calibration multipliers, whose read data comes from the north-west
channel round the lower macro of its pair, and by the bin macros'
clock-to-output into their read registers. Hold in ``core_clk`` is bound by
the address inputs of the south-west calibration macro and the bin macros'
data inputs. In the other clocks hold is bound by scan data between
neighbouring flip-flops, and setup by the ports' budgets.

Against release 1.0
-------------------

Figures of 1.0 are those of its release layout (commit 027772d), of 1.1 those
of this run; slack is sign-off's, per mode and corner, insertion and skew the
clock check's at the slow corner with sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup, func, slow / typ / fast (ns)
     - +0.478 / +3.270 / +3.660
     - +0.443 / +2.921 / +3.292
   * - hold, func, slow / typ / fast (ns)
     - +0.174 / +0.094 / +0.049
     - +0.277 / +0.152 / +0.059
   * - setup, shift, slow / typ / fast (ns)
     - +9.121 / +9.466 / +9.660
     - +9.302 / +9.577 / +9.728
   * - hold, shift, slow / typ / fast (ns)
     - +0.195 / +0.125 / +0.059
     - +0.277 / +0.184 / +0.115
   * - core_clk insertion / skew (ns), macros' arrival
     - 2.674 / 0.372, 2.30 to 2.37
     - 2.768 / 0.394, 2.38 to 2.66
   * - rx_clk insertion / skew (ns)
     - 1.542 / 0.091
     - 1.634 / 0.059
   * - out_clk insertion / skew (ns)
     - 1.318 / 0.049
     - 1.676 / 0.088
   * - worst recovery / removal (ns)
     - +1.474 / +0.265
     - +0.746 / +0.196
   * - cell area without macros (mm2)
     - 1.763
     - 1.794
   * - wire length (m)
     - 5.97
     - 6.11
   * - power, typical, workload (mW)
     - 62.4
     - 62.5
   * - static IR drop, VDD / VSS
     - 0.064% / 0.063%
     - 0.048% / 0.048%
   * - router violations, antennas
     - 0, 0
     - 0, 0
   * - kit's whole deck: M2.c1 / metal1_pin_Offgrid
     - 6 / 4,096
     - 0 / 4,096 (1,024 in each 1P macro)

The new floorplan costs 0.035 ns of setup at slow. At the typical and fast
corners the worst setup path is now the ``core_rst_n`` port's bound into the
distribution stage (a set_max_delay of the SDC), which reaches the
north-east region's multiplexer from the north pin and is 0.35 ns shorter of
its bound than 1.0's worst paths there. Hold improves through the ECO
stage's repair, and IR drop through the Metal5 straps over every macro. The
core_clk tree reaches the macros later than in 1.0 (the last at 2.66 ns),
within the 3.0 ns cap. The out_clk tree is longer, since the event buffer now
stands further from the north pin. The ECO stage's 3,078 delay cells add
about 0.05 mm2; the other cells take about 0.02 mm2 less than in 1.0.
