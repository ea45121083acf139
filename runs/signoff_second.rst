Second sign-off run
===================

The layout with the shift-mode and port fixes of "Shift mode and ports" was taken
through the whole sign-off run with ``signoff run signoff/cpr.toml --out
build/signoff/cpr -j 8 --record``, again without the kit's extra DRC rules.
It took 40 minutes and ended with ``SIGNOFF FAIL``: 25 checks passed and 4
failed, none of them on the layout or its constraints.

Every layout, timing and power check passed::

   PASS  slack        39 of 39 items passed, 1368 s
   PASS  lvs          11 of 11 items passed, 1746 s
   PASS  power        7 of 7 items passed, 1832 s
   PASS  clocks       19 of 19 items passed, 1972 s
   PASS  constrained  19 of 19 items passed, 1972 s
   PASS  routing      6 of 6 items passed, 1986 s
   PASS  rtl          7 of 7 items passed, 2084 s
   PASS  ir           2 of 2 items passed, 2272 s
           note: static, with ideal supplies: VDD at the 154 points of power.sources; VSS at the 154 points of power.sources
   PASS  drc          3 of 3 items passed, 2276 s

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup WNS, functional (ns)
     - +0.460
     - +3.025
     - +3.359
   * - hold WNS, functional (ns)
     - +0.154
     - +0.077
     - +0.042
   * - setup WNS, shift (ns)
     - +2.467
     - +5.400
     - +7.004
   * - hold WNS, shift (ns)
     - +0.271
     - +0.146
     - +0.063
   * - mean register arrival, core / rx / out / apb (ns)
     - 2.22 / 1.51 / 1.31 / 0.78
     - 1.42 / 0.97 / 0.83 / 0.49
     - 0.97 / 0.66 / 0.56 / 0.33
   * - mean register arrival of scan_clk in shift (ns)
     - 2.48
     - 1.61
     - 1.11

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells / cell area / utilization
     - 80,474 / 1.741 mm2 / 60.9%
   * - signal wire / vias
     - 5.88 m / 712,149
   * - router and DRC violations
     - 0 / 0
   * - port skew, worst (ns)
     - 0.38
   * - clock-pin slew at typical, worst (ps)
     - 63
   * - power at the typical corner (mW)
     - 76.5, of which 16.2 in the clock trees and 23.6 in the macros
   * - static IR drop, worst rail
     - 0.92 mV (0.08% of the supply)

The static drop is that of the grid fed at the 154 crossings of each supply
given under ``[power]`` in ``signoff/cpr.toml``, a 200 um grid over the
TopMetal1 straps.

What failed
-----------

- ``crossings`` failed only on the pending row of the first run, which the
  new ``[[crossing]]`` entries had made void. The row is removed.
- ``coverage`` (87.0% of branches against 90), ``mutants`` (60% against 85,
  and 40% of the control mutants against 70) and ``goals`` (the testbench
  prints no ``bench_frame_cycles`` figure in this run) belong to the
  testbench.

The run wrote its main figures to ``runs/signoff.csv``, which later runs are
held to within 2%.

Other checks
------------

The project's scan shift simulation (``scripts/scan_shift/run.sh``) on the
routed netlist and the flow's chain list passes: every one of the 16 chains
unloads both patterns as loaded::

   PASS chain 0: 1131 flip-flops unloaded as loaded, both patterns
   PASS chain 12: 1045 flip-flops unloaded as loaded, both patterns
   PASS chain 15: 95 flip-flops unloaded as loaded, both patterns
   scan shift passed

The kit's extra DRC rules and its density rules were not run.
