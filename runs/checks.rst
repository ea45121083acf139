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

They were run on the flow's databases as they stood after the clock tree. The
router had not finished yet (global routing failed on that run), so there is
no routed database, no final netlist and no GDS. The results below are
therefore interim, and every check must be run again on the routed layout.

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
     - ``4_cts.odb`` (``CLOCK_CHECK_DB``), its SPEF if one lies beside it
   * - reset report
     - ``$PNR_EXE -no_init -exit scripts/reset_report.tcl``
     - ``6_final.odb`` (``RESET_REPORT_DB``), written to
       ``build/reset_report.txt`` (``RESET_REPORT_OUT``)
   * - TopMetal2
     - ``$PYTHON_EXE scripts/check_topmetal2.py [GDS]``
     - ``6_final.gds``
   * - scan shift
     - ``bash scripts/scan_shift/run.sh [NETLIST [CHAIN_LIST]]``
     - ``6_final.v`` and ``scan_chains.txt``
   * - four-state
     - ``bash scripts/four_state/run.sh [rtl | NETLIST]``
     - the RTL of ``design.json``

The default inputs lie in ``build/flow/results/ihp-sg13g2/cpr/base``.

Equivalence
-----------

The equivalence checker proves the netlist equal to a reference written from
the RTL, with the synthesis stages as hints, every clock of ``design.json``
listed, and glitch and crossing rules off since there are several clocks. The
macros are compared at their pins. A layout netlist holds ``scan_en`` at 0, and
``scan_out``, which the RTL ties low, is taken off both designs. Only an exit
code of 0 passes.

The synthesized netlist (60,921 cells) is equal to the RTL:

.. code-block:: text

   PASS inputs       netlist build/flow/results/ihp-sg13g2/cpr/base/1_2_yosys.v
   PASS reference    cpr from 31 RTL files
   PASS equivalence  synthesized netlist ... equals the RTL: EQUIVALENT (exit 0) ...
     boxes, compared at their pins alone: 12

The proof takes about 2 minutes on 3 threads. The flow writes no netlist
before the final stage, so the layout branch was tried on a netlist written
from the clock tree database, with its chains stitched, clock tree and hold
buffers. It is equal to the RTL with ``scan_en`` held at 0, in under a minute.

Clock tree
----------

Each mode (``func``, ``shift``) and corner (slow, fast, typical) is timed in a
session of its own, from the mode's SDC with propagated clocks. The script
walks every clock from its port through buffers, muxes and gates to the clock
pins of registers, latches and macros. Insertion delay is the latest rising
arrival at those pins, with the SDC's 5% derates, and skew is the spread of
those arrivals. A net that drives more than 64 clock pins means that no tree
is built, and the script fails instead of reporting figures of an unbuffered
net. Where the SDC sets ``set_max_transition -clock_path``, the slew at every
pin of the tree is held to it.

.. list-table:: Clock tree database, parasitics estimated from the placement
   :header-rows: 1

   * - clock
     - limit (ns)
     - slow
     - fast
     - typical
   * - core_clk insertion
     - 3.0
     - **4.736**
     - 2.033
     - **3.026**
   * - core_clk skew
     - 0.6
     - 0.378
     - 0.201
     - 0.262
   * - rx_clk insertion / skew
     - 2.7 / 0.5
     - 2.083 / 0.052
     - 0.939 / 0.044
     - 1.354 / 0.048
   * - out_clk insertion / skew
     - 2.7 / 0.5
     - 1.991 / 0.005
     - 0.888 / 0.018
     - 1.285 / 0.013
   * - apb_clk insertion / skew
     - none
     - 1.086 / 0.024
     - 0.460 / 0.013
     - 0.693 / 0.016
   * - scan_clk insertion / skew (shift)
     - none
     - 5.563 / 4.129
     - 2.373 / 1.791
     - 3.536 / 2.643

The core tree misses its insertion limit at the slow corner by 1.7 ns, and at
typical by 26 ps:

.. code-block:: text

   FAIL insertion    func  slow    core_clk 4.736 ns (limit 3.0) at
     u_cluster_pipeline.u_calibration.g_macro[1].u_read_word.data_out[19]$_DFF_P_/CLK
   INFO macros       func  slow    core_clk arrives at the macros' clock pins from 4.358 to 4.412 ns

This tree was built with buffers 200 um apart. The macros are clocked with
their registers, within the 0.6 ns skew. The SDCs set no clock-path slew limit,
so slew was not checked. With a limit of 0.25 ns added to copies of the SDCs,
every functional clock passed and ``scan_clk`` failed at the inputs of the
domain roots' muxes (1.016 ns at ``u_out_clock_mux.u_mux/A1``, slow), which
``scan_clk`` reaches without a buffer.

Reset report
------------

The report times recovery and removal in ``func`` at the slow and the fast
corner. Each reset pin is grouped by the clock of its register and, in the
core, by the distribution stage that releases it. Pins tied inactive are
counted, and any other reset pin without a recovery check fails. The 9
synchronizer and distribution flip-flops of rx, out and apb have no removal
check, because their reset is released from the core's sequencer across a
crossing whose hold the SDC waives.

.. list-table:: Clock tree database, parasitics estimated, worst slack in ns
   :header-rows: 1

   * - group
     - pins
     - recovery slow
     - removal slow
     - recovery fast
     - removal fast
   * - core west
     - 29
     - 4.229
     - 1.154
     - 6.320
     - 0.406
   * - core centre
     - 988
     - 1.297
     - 0.909
     - 5.158
     - 0.293
   * - core north-east
     - 1,008
     - 2.589
     - 0.729
     - 5.665
     - 0.217
   * - core south-east
     - 1,357
     - 1.858
     - 0.998
     - 5.408
     - 0.340
   * - core synchronizer and stages
     - 6
     - 5.561
     - 0.940
     - 6.797
     - 0.351
   * - rx
     - 27
     - 5.141
     - 1.220
     - 6.790
     - 0.463
   * - out
     - 31
     - 5.275
     - 2.024
     - 6.815
     - 0.840
   * - apb
     - 433
     - 6.838
     - 1.118
     - 7.522
     - 0.417

Of the 16,191 reset pins, 12,312 are tied inactive (flip-flops without a
reset). Every slack is positive. The deliverable report comes from the routed
layout with extracted parasitics, and its excerpt replaces this table then.

TopMetal2
---------

The script merges every datatype of layer 134 in the top cell. It fails if the
block draws any TopMetal2, since the specification says it draws none, and
separately if two TopMetal2 lines closer than 5 um run side by side for more
than 50 um where one is wider than 5 um. The block has no GDS yet. On small
layouts made for the purpose it passed with no TopMetal2, failed the spacing
with a 6 um line 3 um from a 6 um or a 2 um line over 60 um, and passed the
spacing at 6 um apart, at 4 um wide or over a 40 um run. The kit's memories
draw no TopMetal2.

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

The netlist written from the clock tree database passed with all 16 chains:
twelve of 1,131 flip-flops, two of 1,045 and 1,046 (rx), one of 433 (apb) and
one of 95 (out), 16,191 in all, 79 of them reset flip-flops held at 0. Each
chain lies in one domain, so no lockup latch is needed. The run takes 7 s.

Four-state
----------

The testbench starts with every register and memory unknown and holds each
reset for its minimum length (200 ns). From then on, at each edge of the
output's own clock, ``px_ready``, ``evt_valid``, ``apb_pready`` and
``apb_pslverr`` must be known, and so must ``evt_data`` while ``evt_valid`` is 1
and ``apb_prdata`` in a read's access phase. It reads ``ID``, writes a read-only
register, which must end with an error, waits for the bin clear and the link,
and requests a readout at a trigger. It fails if the readout trailer never leaves. The kit's
cell and memory models are used.

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - RTL
     - pass, 3,590 samples, 74 read words, header and trailer
   * - synthesized netlist
     - pass, the same words
   * - netlist of the clock tree database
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

Not yet run
-----------

- Every check on the routed layout: equivalence of ``6_final.v``, the clock tree and reset report with extracted parasitics, the
  TopMetal2 check on ``6_final.gds``, the scan shift and the four-state run on
  the final netlist.
- The clock-path slew check, since the SDCs set no limit.
