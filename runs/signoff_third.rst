Third sign-off run
==================

The layout of ``signoff_second.rst`` was run through the whole sign-off again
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
