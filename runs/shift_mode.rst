Shift mode and ports
====================

The first sign-off run ("First sign-off run") met every functional path but
failed hold in the shift mode, the spread of the port registers in shift,
the buffers at the ports and the scan ports' delays in the functional mode.
Two layout runs followed, each checked with ``signoff run --only
slack,clocks,electrical,constrained``.

Clock trees in shift
--------------------

In shift each domain root selects ``scan_clk``, so a path between two
domains, which the functional mode bounds by ``set_max_delay`` without a hold
check, has an ordinary hold check, and the output budgets count from the mean
arrival over all registers. The four trees are built for their functional
clocks, and they end about 0.75 ns (apb), 1.2 ns (out), 1.5 ns (rx) and
2.3 ns (core) after their pins at the slow corner.

Building the trees for ``scan_clk`` alone levels them in shift, but the tree
builder puts the padding behind the muxes, where the functional clocks see it
too: out_clk then reached 2.63 ns of its 2.7 ns limit on the placed database.
The trees are therefore built for the functional clocks as before, and
``scan_clk`` alone is delayed. After the tree, ``flow/scan_clock_balance.tcl``
measures each tree from its mux to the mean of its registers, drives
``scan_clk`` from a strong buffer at its pin to one at each mux, and puts
delay cells in front of each mux until every tree ends within half a cell of
the latest. Placement had buffered ``scan_clk`` as a plain net with
``sg13g2_buf_1`` cells and edges of 0.8 ns, whose routed delay differed from
the estimate by more than the spread to be removed, so those cells are
replaced. Hold in shift is then repaired with the shift mode's port arrivals
added against ``scan_clk``, once after the tree and once on global-route
wires.

In the first try the balance used a fixed step of 1 ns per cell and the
original ``scan_clk`` buffers, and the routed trees still ended 0.85 ns apart
in sign-off's view. Hold from the pixel inputs into the pixel buffer then
failed::

   fail hold/shift/slow_1p08V_125C: -0.42663 ns (at least 0), px_data[122] to u_pixel_fifo.g_row[15].word[122]$_DFF_P_/D; 1571 of 32527 endpoints miss

With the rebuilt ``scan_clk`` branches, 5 delay cells and the two shift
repairs (437 and 499 hold buffers), the four trees end within 0.25 ns of each
other on the placed database, and the routed layout meets hold in both modes.

Ports
-----

Timing repair had removed the buffers that stitching placed at 11
``scan_in`` pins, and ``evt_ready`` had none from global placement on.
``flow/port_buffers.tcl`` now marks the buffer of every port that switches
so that repairs leave it, and adds one where a port has none (``evt_ready``
and ``px_valid``). The clock ports and ``scan_mode`` and ``scan_en``, which
are constant in both modes, are left out.

The scan chains are numbered by domain (0 to 11 core, 12 and 13 rx, 14 apb,
15 out), so that the functional constraints can time each scan port against
its chain's clock with a quarter of its period.

``scan_en`` now gets a balanced tree after global placement
(``flow/scan_enable.tcl``): 2,337 buffers in 5 levels, at most 8 loads each,
in place of the 1,898 buffers and 1,000 inverters that repair had chained to
37 levels.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off run
     - balance, first try
     - balance and shift repair
   * - hold WNS, shift, slow / typical / fast (ns)
     - -1.939 / -1.173 / -0.766
     - -0.427 / -0.213 / -0.096
     - +0.203 / +0.090 / +0.014
   * - shift endpoints missing hold, slow
     - 121 and 100 outputs
     - 1,571
     - 0
   * - port skew in shift, slow (ns, at most 1.2)
     - 2.140
     - met
     - 0.416
   * - ports without a buffer
     - 12
     - 0
     - 0
   * - scan ports without a delay, functional mode
     - 32
     - 0
     - 0
   * - setup WNS, functional, slow (ns)
     - +0.344
     - +0.245
     - +0.460
   * - hold WNS, functional, fast (ns)
     - +0.012
     -
     - +0.042

Per clock, in sign-off's timing of the last layout (ns):

.. list-table::
   :header-rows: 1

   * - clock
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

The project's clock tree check on the last layout::

   PASS insertion    func  slow    core_clk 2.261 ns (limit 3.0) at g_bank[4].u_bin_bank.g_entry[0].address[7]$_DFF_PP0_/CLK
   PASS skew         func  slow    core_clk 0.332 ns (limit 0.6), earliest 1.929 ns at g_bank[2].u_bin_bank.u_memory.u_macro/B_CLK
   PASS insertion    func  slow    rx_clk 1.518 ns (limit 2.7) at u_pixel_fifo.g_row[2].word[99]$_DFF_P_/CLK
   PASS skew         func  slow    rx_clk 0.052 ns (limit 0.5), earliest 1.466 ns at u_rx_link_peer.peer_down$_DFF_PN1_/CLK
   PASS insertion    func  slow    out_clk 1.324 ns (limit 2.7) at u_event_fifo.rd_gray[5]$_DFF_PN0_/CLK
   PASS skew         func  slow    out_clk 0.058 ns (limit 0.5), earliest 1.266 ns at u_event_fifo.rd_data[19]$_DFFE_PP_/CLK
   INFO skew         shift slow    scan_clk 0.749 ns, earliest 2.089 ns at u_event_fifo.rd_data[19]$_DFFE_PP_/CLK, no limit

The last layout has 80,474 cells without fill (1.741 mm2, 60.9% with the
macros), 3,212 hold buffers, 7.69 m of global-route wire with no overflow
against the tracks, and no router violation.
