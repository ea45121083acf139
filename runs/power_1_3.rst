Power of release 1.3
====================

Sign-off's power check on the release 1.3 layout (the recorded run of
30e97c9, whose revised DEF is the release's byte for byte): typical corner,
the testbench's ``workload`` run on the final netlist, extracted
parasitics, sources at the TopMetal2 crossings. It read 64.056 mW. The
breakdown below is ``scripts/power_report.py`` on that run's per-instance
power and final netlist; flat logic cells take the unit of their loads
(54,143 cells), the rest stay unattributed. Its total equals the run's
``power_mw``.

By unit and kind (mW)
---------------------

::

   unit                              flip-flops  clock tree clock gates   macros    logic    total  share
   clock tree                             0.000      16.732       0.000    0.000    0.000   16.732  26.1%
   u_cluster_pipeline calibration         6.811       0.000       0.012    4.379    0.273   11.475  17.9%
   g_bank[*]                              3.941       0.000       0.110    3.488    0.024    7.564  11.8%
   u_cluster_pipeline lanes               6.563       0.000       0.000    0.000    0.342    6.905  10.8%
   u_pixel_fifo                           4.656       0.000       0.026    0.000    0.827    5.509   8.6%
   u_spectrum_readout                     3.717       0.000       0.000    0.000    0.009    3.726   5.8%
   u_frame_control                        3.126       0.000       0.000    0.000    0.034    3.159   4.9%
   u_cluster_pipeline row window          1.730       0.000       0.046    0.000    0.024    1.799   2.8%
   u_core_bridge                          1.420       0.000       0.000    0.000    0.043    1.463   2.3%
   spares                                 1.321       0.000       0.000    0.000    0.000    1.322   2.1%
   u_apb_regs                             0.879       0.000       0.000    0.000    0.111    0.990   1.5%
   u_cluster_pipeline cluster queue       0.570       0.000       0.060    0.000    0.087    0.718   1.1%
   u_output_arbiter                       0.686       0.000       0.000    0.000    0.003    0.689   1.1%
   u_event_fifo                           0.525       0.000       0.061    0.000    0.033    0.619   1.0%
   u_cluster_pipeline rest                0.495       0.000       0.000    0.000    0.001    0.496   0.8%
   unattributed logic                     0.000       0.000       0.000    0.000    0.162    0.162   0.3%
   (25 smaller units, sequencers, links, synchronizers: 0.72 mW together)
   total                                 37.124      16.732       0.323    7.867    2.011   64.056 100.0%

The clock tree by domain: core_clk 2,901 buffers and inverters, 15.688 mW;
rx_clk 500, 0.408 mW; out_clk 43, 0.325 mW; apb_clk 74, 0.311 mW. The
flip-flop total equals the run's ``sequential_power_mw``.

So 53.9 mW, 84%, is the flip-flops and the tree. A flip-flop clocked in
every cycle draws about 5.3 uW, one behind a closed gate 0.05 to 0.74 uW.
In the workload ``px_valid`` is high 14% of the time.

Registers behind a gate
-----------------------

``scripts/gating_report.py`` on the same run's netlist and activity. Open
share is the gate output's toggle rate over its clock input's. The root gate
(``u_core_clock_root``, open 99.8% of the run) clocks 5,343 flip-flops and
143 bank gates directly; flip-flops behind the root gate alone count as
ungated.

::

   unit                                 flops   gated  gated %  mean open
   u_cluster_pipeline row window         2329    2329   100.0%      11.5%
   u_cluster_pipeline cluster queue      2298    2208    96.1%       0.1%
   u_pixel_fifo                          2235    2064    92.3%       0.9%
   u_event_fifo                          2162    2048    94.7%       0.1%
   g_bank[*]                             2016    1312    65.1%       1.9%
   u_cluster_pipeline calibration        1639     450    27.5%      11.4%
   u_cluster_pipeline lanes              1152       0     0.0%          -
   u_spectrum_readout                     697       0     0.0%          -
   u_frame_control                        597       0     0.0%          -
   u_apb_regs                             427       0     0.0%          -
   u_core_bridge                          279       0     0.0%          -
   spares                                 250       0     0.0%          -
   u_output_arbiter                       132       0     0.0%          -
   total                                16441   10411    63.3%       3.5%

The calibration (1,189 flip-flops free), the lanes, the readout, frame
control, the bridge, the arbiter and the spare flip-flops, 4,296 flip-flops
in all, were clocked in every cycle: the release 2.0 gating targets them.

Checks of the scripts
---------------------

``power_report.py`` failed (exit 1) on a run folder without
``instances.tsv``, on a line whose power was not a number, and on a copy
without the output arbiter's rows ("instances add up to 63.3702 mW,
report.json gives 64.0562 mW"). ``gating_report.py`` failed on an activity
file without one gate's output line, on a line cut to one value, and on a
netlist whose gate output was moved to an unused net ("reaches no
flip-flop").

Operating point
---------------

``make power-point`` simulates the final netlist at the specification's
operating point, one 512-beat frame every 10 us (method in the testbench's
header, ``tests/power/cpr_power_tb.sv``): four frames of 10 us after one
warm-up frame, then power from that activity with the typical corner's
parasitics. On the 1.3 layout it read 86.49 mW (sequential 44.34, clock
19.99, macros 16.69, combinational 5.48). Pixels arrive 51% of the time
there against 14% in the workload, so the datapath and the memories work
harder. The run counted 1,025 events, five frames of 205 photons. Fed
sign-off's own workload activity, the same power script read 64.040 mW
against sign-off's 64.056 mW.
