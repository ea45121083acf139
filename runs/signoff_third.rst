Third and fourth sign-off runs
==============================

The layout of "Second sign-off run" was run through the whole sign-off again
once the testbench had its final runs, with ``signoff run signoff/cpr.toml
--out build/signoff/cpr -j 8`` and the pending list of the layout emptied. It
took 24 minutes and ended with ``SIGNOFF FAIL``: 28 checks passed, mutants
stood open on the testbench's own pending row, and ``record`` failed::

   PASS  crossings    9 of 9 items passed, 220 s
   PASS  slack        39 of 39 items passed, 613 s
   PASS  coverage     3 of 3 items passed, 613 s
   PASS  ir           2 of 2 items passed, 1248 s
   PASS  routing      6 of 6 items passed, 1296 s
   OPEN  mutants      1 of 2 items passed, 1439 s
   PASS  goals        1 of 1 items passed, 0 s
   FAIL  record       13 of 15 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_frame_cycles
           fail power_mw: 61.432, recorded as 76.52 (within 1.53)

The layout's figures are those of the second run (setup +0.460 ns, hold
+0.042 ns, no router or DRC violation). The power fell from 76.5 to 61.4 mW
because the testbench's workload changed, and the throughput figure
``bench_frame_cycles`` (512) is new. Both were written to ``runs/signoff.csv``
by ``signoff run signoff/cpr.toml --only bench,power,goals --record``, which
passed bench, power and goals again. The static IR drop at the new power is
0.77 mV (0.06%).

A fourth whole run on the same layout, with the renewed figures, took 23
minutes and ended with ``SIGNOFF OPEN``: 29 checks passed and only mutants
stood open, on the testbench's own pending row::

   OPEN  mutants      1 of 2 items passed, 1360 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN cpr (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Slack by path group in that run (ns):

.. list-table::
   :header-rows: 1

   * - group
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - core_clk
     - +0.460
     - +0.154
     - +3.753
     - +0.042
   * - rx_clk
     - +2.821
     - +0.277
     - +4.208
     - +0.077
   * - out_clk
     - +4.651
     - +0.392
     - +5.962
     - +0.145
   * - apb_clk
     - +6.926
     - +0.413
     - +8.631
     - +0.139
   * - scan_clk (shift)
     - +25.422
     - +0.271
     - +27.455
     - +0.063
