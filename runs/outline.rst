Layout at the locked outline
============================

The outline joined the specification's limits at RTL freeze: a die of at most
5.98 mm2, from a 1.3 : 1 core at 62% starting utilization with the 40 um
ring margin. The layout of the earlier sign-off runs had a die of 6.228 mm2
(core 2,750.4 x 2,116.8 um) at 59.2% placed utilization, so the core was
re-derived in the specification's Floorplan section and the flow run again
from the same netlist.

Change
------

The core became 2,688.0 x 2,071.44 um (5,600 sites by 548 rows), for a die of
2,768.64 x 2,154.60 um (5.965 mm2). The macro channels kept their widths
(180 um for the calibration pairs, 200 um for the bin pairs), because the
read registers and the bank logic need those rows beside their pins. The
62 um of width therefore came out of the centre column (now 726 um inside
the halos) and the 45 um of height out of the west and east middle bands
(422 and 620 um inside the halos). The floorplan check's utilization window
became 61 to 63%.

The layout was built by ``make gds`` from commit 848683b (synthesis gave the
same netlist as before, byte for byte) and judged at each stage before the
whole sign-off run.

Placement and global route
--------------------------

``make check-floorplan`` on the placed layout::

   PASS utilization          62.1% (cells 1.654 mm2, macros 1.806 mm2, core 5.568 mm2; aim 61.0 to 63.0%)
   PASS read_registers       362 flip-flops on macro outputs, farther than a channel width from their pin: 0
   PASS densities            limit 0.90: west_middle 0.54, centre 0.52, east_middle 0.54, channel_1629.01_1427.53 0.54, ...

Global placement ended at an overflow of 0.098 (0.100 before). Global
routing left no overflow beyond the adjusted capacity; the tightest spot is
at the centre column's west side::

   Metal2          290069        137878           47.53%             0 /  3 / 495
   Metal4          751638        297466           39.58%             0 /  2 / 142
   Total          2967205        820199           27.64%             0 /  5 / 637
   [INFO GRT-9011] Tightest area (1036.8, 878.4) (1065.6, 907.2) um: 90% of what detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing then ended with 0 violations, and the flow's whole run took
12 minutes on 8 threads.

Sign-off
--------

The whole sign-off command ran on this layout with the testbench of
a28f84b (``signoff run signoff/cpr.toml -j 6``, 29 minutes). Every layout,
timing, power and IR check passed, and ``goals`` passed with the outline::

   PASS  slack        39 of 39 items passed, 1186 s
   PASS  ir           2 of 2 items passed, 1495 s
   PASS  drc          3 of 3 items passed, 1509 s
   OPEN  mutants      1 of 2 items passed, 1725 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       14 of 16 items passed, 0 s
           fail core_area_um2: 5.568e+06, recorded as 5.822e+06 (within 1.16e+05)
           fail die_area_um2: 5.9653e+06, recorded as 6.2282e+06 (within 1.25e+05)

``record`` failed only because the recorded areas were those of the old
outline; a run with ``--record`` renews them. Mutants were still open.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier outline (fourth sign-off run)
     - locked outline (this run)
   * - die / core area (mm2)
     - 6.228 / 5.822
     - 5.965 / 5.568
   * - placed utilization
     - 59.2%
     - 62.1%
   * - routed cell area (mm2)
     - 1.741
     - 1.763
   * - setup slack, func, slow (ns)
     - +0.460
     - +0.478
   * - hold slack, worst mode and corner (ns)
     - +0.042
     - +0.049
   * - recovery / removal, worst (ns)
     - +2.109 / +0.262
     - +1.592 / +0.287
   * - wire length (m)
     - 5.88
     - 5.97
   * - power, typical, workload (mW)
     - 61.4
     - 62.4
   * - static IR drop, worst rail
     - 0.06%
     - 0.06%
   * - core_clk insertion / skew, slow (ns)
     - 2.26 / 0.33
     - 2.49 / 0.35

The clock and reset figures come from ``make check-clocks`` and ``make
reset-report`` on each routed database with the flow's own extraction. The core clock's insertion rose by 0.23 ns
although the trunk to the far banks is shorter: its arrival at the macros
rose from 1.93 to 2.14 ns at the earliest, so the difference lies in the tree
that the builder made (17 levels at the deepest) and not in the trunk's
length. It stays 0.5 ns under the limit. The worst recovery slack fell
because the core reset's south-east region now ends on bank 4's read
registers through 20 buffers; it remains 1.6 ns positive (1.45 ns in
sign-off's own extraction).

What was not judged
-------------------

During placement and after the tree, the router's repair warned that one
reset net (a 629 um net from a ``sg13g2_buf_16`` to read registers of bank 1)
could move by 0.63 of the supply when its neighbours switch. Sign-off has no
crosstalk analysis, and the routed layout was not analysed for it, so this
stays a listed weakness.
