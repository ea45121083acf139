Project checks
==============

The sign-off command judges most of ``cpr``. The scripts below cover what it
does not measure: equivalence of the flow's last netlist in continuous
integration, the clock tree against the specification's insertion and skew
limits, recovery and removal per reset domain, TopMetal2, a shift through
every scan chain and a four-state run from an unknown start. Each prints one
PASS, FAIL, INFO or NOTE line per item and exits non-zero on any failure. A
missing input, tool or report section is a failure. Each was seen to fail once
on a bad input, listed at the end.

The figures in this record are those of the first routed layout of the flow
(its final database, SPEF, netlist and GDS, with buffers of the clock tree up
to 1,000 um apart), on which every check passed. Every check was run again
on the layout at the locked outline in the release run, with sign-off's
parasitics of each corner, and passed; those figures are in "Release 1.0". An earlier clock tree database, built with buffers 200 um apart, failed
the core clock's insertion limit.

Commands
--------

Run every command from the checkout's root. The layout tool is the one that
``PNR_EXE`` in ``tools/tools.mk`` names, and it reads the flow's ``.odb``
databases. OpenROAD can run the same Tcl scripts on a DEF.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - check
     - command
     - input by default
   * - equivalence
     - ``make equiv``
     - the routed netlist ``6_final.v`` if it exists, else the synthesized
       ``1_2_yosys.v``
   * - clock tree
     - ``$PNR_EXE -no_init -exit scripts/check_clocks.tcl``
     - the last of ``6_final.odb``, ``5_route.odb`` and ``4_cts.odb``
       (``CLOCK_CHECK_DB``), with its SPEF if one lies beside it
   * - reset report
     - ``$PNR_EXE -no_init -exit scripts/reset_report.tcl``
     - ``6_final.odb`` and ``6_final.spef`` (``RESET_REPORT_DB``), written
       to ``build/reset_report.txt`` (``RESET_REPORT_OUT``)
   * - TopMetal2
     - ``$PYTHON_EXE scripts/check_topmetal2.py [GDS]``
     - ``6_final.gds``
   * - scan shift
     - ``bash scripts/scan_shift/run.sh [NETLIST [CHAIN_LIST]]``
     - ``6_final.v`` and ``scan_chains.txt``
   * - four-state
     - ``bash scripts/four_state/run.sh [rtl | NETLIST]``
     - the RTL of ``design.json``

The default inputs lie in ``build/flow/results/ihp-sg13g2/cpr/base``. The
runs below used copies of them.

Equivalence
-----------

The equivalence checker proves the netlist equal to a reference written from
the RTL, with the synthesis stages as hints, every clock of ``design.json``
listed, and glitch and crossing rules off since there are several clocks. The
macros are compared at their pins. A layout netlist holds ``scan_en`` at 0, and
``scan_out``, which the RTL ties low, is taken off both designs. Only an exit
code of 0 passes.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - time on 3 threads
   * - synthesized (60,921 cells)
     - equivalent
     - 2 min
   * - clock tree database, chains stitched
     - equivalent, ``scan_en`` held at 0
     - 1 min
   * - routed, with fill
     - equivalent, ``scan_en`` held at 0
     - 1 min

.. code-block:: text

   PASS equivalence  layout netlist .../6_final.v equals the RTL: EQUIVALENT (exit 0): ...
     assuming inputs held at constants: scan_en=0; ... boxes, compared at their pins alone: 12

Clock tree
----------

Each mode (``func``, ``shift``) and corner (slow, fast, typical) is timed in a
session of its own, from the mode's SDC with propagated clocks. The script
walks every clock from its port through buffers, muxes and gates to the clock
pins of registers, latches and macros. Insertion delay is the latest rising
arrival at those pins, with the SDC's 5% derates, and skew is the spread of
those late arrivals. The spread from the earliest early arrival to the latest
late one, which counts the derates on both sides, is printed beside it. A net
that drives more than 64 clock pins means that no tree is built, and the script
fails instead of reporting figures of an unbuffered net. Where the SDC sets
``set_max_transition -clock_path``, the slew at every pin of the tree is held to
it.

.. list-table:: Routed layout, extracted parasitics, in ns
   :header-rows: 1

   * - clock
     - limit
     - slow
     - fast
     - typical
   * - core_clk insertion
     - 3.0
     - 2.412
     - 1.043
     - 1.542
   * - core_clk skew (with derates on both sides)
     - 0.6
     - 0.341 (0.538)
     - 0.145 (0.230)
     - 0.207 (0.334)
   * - rx_clk insertion / skew
     - 2.7 / 0.5
     - 1.498 / 0.093
     - 0.668 / 0.047
     - 0.973 / 0.061
   * - out_clk insertion / skew
     - 2.7 / 0.5
     - 1.185 / 0.032
     - 0.525 / 0.013
     - 0.766 / 0.020
   * - apb_clk insertion / skew
     - none
     - 0.750 / 0.013
     - 0.323 / 0.008
     - 0.482 / 0.010
   * - scan_clk insertion / skew (shift)
     - none
     - 3.491 / 2.273
     - 1.462 / 0.952
     - 2.205 / 1.433

The macros' clock pins see the core clock from 2.072 to 2.148 ns at the slow
corner, within the skew of the registers, as the plan has them clocked.

The earlier tree missed the core limit at the slow corner and, by 26 ps, at
typical (parasitics estimated from the placement):

.. list-table::
   :header-rows: 1

   * - core_clk at the slow corner
     - buffers 200 um apart
     - buffers 1,000 um apart, routed
   * - insertion (ns)
     - 4.736
     - 2.412
   * - skew (ns)
     - 0.378
     - 0.341

.. code-block:: text

   FAIL insertion    func  slow    core_clk 4.736 ns (limit 3.0) at
     u_cluster_pipeline.u_calibration.g_macro[1].u_read_word.data_out[19]$_DFF_P_/CLK

The SDCs set no clock-path slew limit, so slew was not checked. With a limit of
0.25 ns added to copies of the SDCs, every functional clock passed on the
routed layout (worst 0.185 ns, ``core_clk``, slow), and ``scan_clk`` failed at
the inputs of the domain roots' muxes (0.705 ns at
``clone_4_u_rx_clock_mux_u_mux/A1``), which it reaches without a buffer.

Reset report
------------

The report times recovery and removal in ``func`` at the slow and the fast
corner. Each reset pin is grouped by the clock of its register and, in the
core, by the distribution stage that releases it. Pins tied inactive are
counted, and any other reset pin without a recovery check fails. The 9
synchronizer and distribution flip-flops of rx, out and apb have no removal
check, because their reset is released from the core's sequencer across a
crossing whose hold the SDC waives.

Excerpt of the report on the routed layout:

.. code-block:: text

   INFO tied             slow  12312 of 16191 reset pins are tied inactive
   PASS core_centre      slow    988 pins, recovery   2.855 ns at u_frame_control.command[81]$_DFFE_PP0P_/RESET_B
   PASS core_south_east  slow   1357 pins, recovery   2.109 ns at u_event_fifo.wr_gray[1]$_DFF_PP0_/RESET_B
   PASS core_north_east  fast   1008 pins, removal    0.262 ns at g_bank[0].u_bin_bank.older_data[8]$_DFF_PP0_/RESET_B
   reset report passed

.. list-table:: Routed layout, extracted parasitics, worst slack in ns
   :header-rows: 1

   * - group
     - pins
     - recovery slow
     - removal slow
     - recovery fast
     - removal fast
   * - core west
     - 29
     - 4.422
     - 1.232
     - 6.425
     - 0.452
   * - core centre
     - 988
     - 2.855
     - 0.878
     - 5.778
     - 0.290
   * - core north-east
     - 1,008
     - 2.512
     - 0.795
     - 5.686
     - 0.262
   * - core south-east
     - 1,357
     - 2.109
     - 1.222
     - 5.488
     - 0.441
   * - core synchronizer and stages
     - 6
     - 6.309
     - 0.895
     - 7.168
     - 0.333
   * - rx
     - 27
     - 4.943
     - 1.150
     - 6.763
     - 0.434
   * - out
     - 31
     - 5.288
     - 1.655
     - 6.888
     - 0.655
   * - apb
     - 433
     - 6.881
     - 1.132
     - 7.543
     - 0.417

Of the 16,191 reset pins, 12,312 are tied inactive (flip-flops without a
reset). The flow's SPEF holds one extraction, which both corners read.

TopMetal2
---------

The script merges every datatype of layer 134 in the top cell. It fails if the
block draws any TopMetal2, since the specification says it draws none, and
separately if two TopMetal2 lines closer than 5 um run side by side for more
than 50 um where one is wider than 5 um. The routed GDS (400 cells) draws no
TopMetal2, and the kit's memories draw none either. On small layouts made for
the purpose the spacing item failed with a 6 um line 3 um from a 6 um or a
2 um line over 60 um, and passed at 6 um apart, at 4 um wide or over a 40 um
run.

Scan shift
----------

The generator traces each chain in the netlist from ``scan_in`` through buffers,
inverters and lockup latches to ``scan_out``, and fails where the wiring
differs from the chain list. The testbench holds ``scan_mode``, ``scan_en`` and
every reset port at 1 and shifts at 40 ns from an unknown start. It loads a
random pattern, unloads it while loading its complement, and unloads that. Every
flip-flop of the reset sequencers, synchronizers and distribution stages holds 0
in both patterns, so a scan flip-flop that reached a reset pin during shift
would clear its region. Cells come from the typical Liberty, and the scan clock
gate from its own model, since the Liberty gives its latch no function.

The routed netlist passed with all 16 chains wired as listed: twelve of 1,131
flip-flops, two of 1,045 and 1,046 (rx), one of 433 (apb) and one of 95 (out),
16,191 in all, 79 of them reset flip-flops held at 0. Each chain lies in one
domain, so no lockup latch is needed. The run takes 7 s.

Four-state
----------

The testbench starts with every register and memory unknown and holds each
reset for its minimum length (200 ns). From then on, at each edge of the
output's own clock, ``px_ready``, ``evt_valid``, ``apb_pready`` and
``apb_pslverr`` must be known, and so must ``evt_data`` while ``evt_valid`` is 1
and ``apb_prdata`` in a read's access phase. It reads ``ID``, writes a read-only
register, which must end with an error, waits for the bin clear and the link,
and requests a readout at a trigger. It fails if the readout trailer never
leaves. The kit's cell and memory models are used.

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - RTL
     - pass, 3,590 samples, 74 read words, header and trailer
   * - synthesized netlist
     - pass, the same words
   * - routed netlist
     - pass, the same words

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - check
     - bad input
     - result
   * - equivalence
     - the synthesized netlist with one ``sg13g2_nand2_1`` made a
       ``sg13g2_nor2_1``
     - FAIL, not equivalent (exit 1)
   * - clock tree
     - the placed DEF, before the tree
     - FAIL at every corner: ``core_clk`` net drives 5,119 clock pins, no tree
   * - clock tree
     - a copy of the functional SDC without ``out_clk``
     - FAIL, the SDC defines no clock ``out_clk``
   * - clock tree
     - a missing database
     - FAIL input, every session ended early
   * - reset report
     - the clock tree database timed with ``core_clk`` at 1.0 ns in a copy of
       the SDC
     - FAIL, recovery -5.493 ns in the core centre at slow
   * - TopMetal2
     - a layout with two 6 um TopMetal2 lines 3 um apart over 60 um
     - FAIL drawn and spacing
   * - scan shift
     - the clock tree netlist with the centre region's reset bypass held at
       the distribution flip-flop (the fault of design review R5)
     - FAIL, 9,958 bits differ in chains that pass the centre region
   * - four-state
     - the synthesized netlist with the reset of the ``apb_pslverr``
       flip-flop tied inactive
     - FAIL, ``apb_pslverr`` unknown at 210 ns

Not checked
-----------

- Clock-path slew, since the SDCs set no limit.
- Recovery and removal in ``shift``, where every reset tree is driven from
  its port through the scan bypass and the SDC bounds the ports instead.
