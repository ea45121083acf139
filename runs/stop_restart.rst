Stop-and-restart run
====================

The specification asks for a run of at least 24 stop-and-restart sequences
in under 50,000 core_clk cycles, in which rx_clk and out_clk vanish in
mid-frame, alone and together, and core_clk stops on an APB request through
the root gate. After each sequence the next frame's events and spectra must
match the reference model, and no APB access may be lost. The bench's run
``stop_restart`` does this, and prints both figures as ``FIGURE`` lines.

The run
-------

Each of the 26 sequences sends a frame of 20 to 33 photons, stops one or
more clocks in mid-frame, and restarts them:

.. list-table::
   :header-rows: 1

   * - sequences
     - what stops
   * - 7
     - rx_clk alone, for 300 to 1,200 ns
   * - 7
     - out_clk alone, until ``px_ready`` has held the stream for 20 rx_clk
       cycles or 12 us have passed
   * - 6
     - rx_clk and out_clk together: at the same instant, rx_clk first or
       out_clk first, each twice
   * - 6
     - core_clk, by a write of ``CORE_STOP`` that the root gate follows

During every stop three APB accesses are queued (a ``CAL_WRITE_DATA``
write, an ``ID`` read and a read-back), and each must end with the right
data within 4 us. After each sequence the frame's events are compared in
order with the model's, all of them must have left before the readout
trigger, and the readout that follows must equal the model in the frame's
regions. Frames alternate between the even and the odd regions, so each
readout is exact on its own frame's regions while the next frame is read.
The run fails if fewer than 24 sequences read out equal to the model, if
the sequences take 50,000 core_clk cycles or more, or if no out_clk stop
backed up to ``px_ready``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - sequences
     - core_clk cycles
     - result
   * - RTL, ``make -f tb/bench.mk bench`` at commit 7eac6cb
     - 26
     - 41,902
     - BENCH PASS, 5 out_clk stops backed up to ``px_ready``
   * - RTL, sign-off's bench check in the release run (027772d)
     - 26
     - 41,640
     - BENCH PASS
   * - routed netlist, sign-off's gatesim in the release run, seed 1
     - 26
     - 41,640
     - BENCH PASS
   * - routed netlist, seed 2
     - 26
     - 42,625
     - BENCH PASS
   * - routed netlist, seed 3
     - 26
     - 42,466
     - BENCH PASS
   * - routed netlist, all ones
     - 26
     - 41,640
     - BENCH PASS

The synthesized netlist gave the same four results. The RTL figures differ
between the two simulator runs because the bench's stimulus draws from the
simulator's seed, and the random start states of the netlist move the
cycle count by up to 985 cycles.

Notes
-----

The glitch-free root gate cannot be seen at the ports of a zero-delay
simulation. The run checks it only through its effect: the core clock stops
and restarts, and every frame after it is exact.

A copy of the run with 20 sequences failed with ``20 of 20 sequences read out
equal to the model, at least 24``, and the RTL run at a core_clk period of
4 ns failed with ``stop-and-restart sequences took 55138 core_clk cycles``,
so both limits of the run are seen to fail.
