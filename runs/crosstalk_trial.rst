Crosstalk bound on the release 2.0 layout
=========================================

No crosstalk-aware timer is installed, so the release 2.0 layout was timed
against a bound instead. Sign-off's parasitics of each corner are read
twice in on-chip-variation analysis: a late set with every coupling
capacitance counted twice, and an early set with every coupling capacitance
counted as zero, both over every net, the clock nets included. Setup takes
the launch clock and data from the late set and the capture clock from the
early one, and hold takes the reverse. The SDC's derates and uncertainties
stay as released, with clock reconvergence pessimism removal on. Setup is
judged at slow and hold at fast, in ``func`` and ``shift``. The run was::

   make crosstalk-bound CROSSTALK_DB=RELEASE/6_final.odb CROSSTALK_SPEF_DIR=RELEASE_SIGNOFF/parasitics

with RELEASE the release 2.0 layout's folder and RELEASE_SIGNOFF its sign-off run.

It takes 33 s for the four sessions (one per mode and corner) and writes
``build/crosstalk_bound.txt``. Sign-off's timing configuration was not
changed.

Checks of the method
--------------------

Each session checks the sets on the net with the most coupling in the SPEF
(``_001263_``, driven by an ``sg13g2_inv_4`` over 520 by 1,323 um). At fast
the nominal read gives it 394.01 fF of wire capacitance on both sides, and
the bound gives 191.69 fF early (ground only) and 596.33 fF late (ground
and twice the 202.32 fF of coupling), exactly what the SPEF holds at its
``*C_UNIT`` of 0.88 pF. Every driver with loads is annotated in each read.
The 14,697 drivers without parasitics have no loads.

The parts of every reported path move the expected way. On the worst hold
path at fast, the launch clock and the data become earlier and the capture
clock later, and on the worst setup path at slow the reverse. Clock
reconvergence pessimism removal is on (the timer reports it enabled).
Turning it off in a scratch session moved the bounded hold slack of the
path into memory 3's ``A_ADDR[0]`` from -0.032 to -0.082 ns, the 0.049 ns
of pessimism removed on that path. On the reported paths the credit stays
the same under the bound because the common part of the ``core_clk`` tree
carries almost no coupling (its arrival moves by 2 fs).

Note that swapping ``-min`` and ``-max`` between the two reads moves the
wire delays little, because in a scratch session the layout tool took the
smaller of the two sets for early wire delays. The capacitance check on
the reference net catches a swap.

Timing under the bound
----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - judged check
     - nominal worst (ns)
     - bounded worst (ns)
     - endpoints below zero
   * - ``func``
     - setup at slow
     - +0.386
     - -0.753
     - 11
   * - ``func``
     - hold at fast
     - +0.033
     - -0.033
     - 17
   * - ``shift``
     - setup at slow
     - +2.785
     - +2.642
     - 0
   * - ``shift``
     - hold at fast
     - +0.062
     - +0.025
     - 0

The bound fails in ``func``, and 28 endpoints would need repair. At the
memories' inputs the worst hold at fast is +0.033 ns nominal and -0.033 ns
bounded, and the worst setup at slow is +1.485 ns nominal and -0.053 ns
bounded (``g_bank[7]`` memory, ``A_ADDR[6]``). Hold at slow (+0.136 to
+0.033 ns) and setup at fast (+3.195 to +3.190 ns) are reported but not
judged. Typical was not run.

Hold at fast
~~~~~~~~~~~~

All 17 endpoints are inputs of calibration memories 0 to 3: ``A_DIN`` bits
34, 37, 38, 45, 47 and 51 of memories 0 and 1, ``A_ADDR[0]`` of memories 0
and 3, ``A_ADDR[5]`` of memories 2 and 3 and ``A_ADDR[6]`` of memory 1. They
fall by 0.005 to 0.033 ns below zero. The path into memory 3's
``A_ADDR[0]``, the worst in nominal timing, shows where the loss comes
from:

.. list-table::
   :header-rows: 1

   * - part (ns)
     - nominal
     - bounded
   * - launch clock
     - 1.0278
     - 1.0246
   * - data
     - 0.4337
     - 0.3763
   * - capture clock
     - 1.1187
     - 1.1200
   * - clock reconvergence pessimism
     - -0.0492
     - -0.0492
   * - library hold time
     - 0.3087
     - 0.3124
   * - slack
     - +0.0333
     - -0.0323

The data part gives 0.057 of the 0.066 ns. Of that, 0.040 ns is on one net,
``net30288``, from ``rebuffer30288`` (``sg13g2_buf_2``) across 75 by 374 um
to ``rebuffer30289``, whose 129.9 fF includes 40.0 fF of coupling. The
clocks give 0.004 ns and the memory's hold time another 0.004 ns. Every other failing endpoint reads the same way: the
data part moves by 0.019 to 0.120 ns, the launch clock by 0.003 to
0.008 ns and the capture clock by at most 0.002 ns. The memory's hold time
rises by up to 0.052 ns with the faster data slew. The most-moved net is in
each case a long wire from a calibration register (``memory_write_data``,
``memory_address``) or from the repair's buffers after it towards the
memory pins, up to 470 um along its longer side, with 28% to 58% of its
wire capacitance in coupling. The worst
bounded endpoint is memory 0's ``A_DIN[47]`` (+0.061 to -0.033 ns), whose
``net22593`` (``sg13g2_inv_1``, 16.0 fF coupling of 32.6 fF) loses
0.041 ns.

Setup at slow
~~~~~~~~~~~~~

Eight of the 11 endpoints are the calibration mailbox's read register
(``u_calibration.mailbox_read_data`` bits 5, 6, 14, 20, 22, 24, 27 and 28),
and the others are ``g_lane[6].seeded``, ``g_bank[7]``'s ``A_ADDR[6]`` and
``g_lane[0].quadrant_sum_q[2][16]`` (at -0.000 ns). The worst,
``mailbox_read_data[27]``, goes from +0.854 to -0.753 ns. Its data part
grows by 1.536 ns, the launch clock by 0.008 ns, and the capture clock
falls by 0.014 ns. The growth is on long nets with weak drivers: ``_010998_``
(an ``sg13g2_a22oi_1`` driving 405 um, 39.4 fF coupling of 96.5 fF) adds
0.481 ns, ``net15236`` (``sg13g2_inv_1``, 128 by 230 um) 0.338 ns, and three
more nets 0.20 to 0.26 ns each. The path's slow stages are long wires behind
single-drive cells, each taking 0.8 to 1.4 ns in nominal timing. Over the 11
endpoints the data part grows by 0.44 to 1.83 ns and the clock parts move
by at most 0.071 ns (the launch clock of ``quadrant_sum_q[2][16]``).

What would fix it
~~~~~~~~~~~~~~~~~

In every failing endpoint the cause is coupling on long data wires, not on
the clock trees. Spacing those nets, or buffering them shorter so that each
stage carries less coupled wire, removes the cause. The mailbox read path
would need stronger drivers or buffers along its long wires. Hold buffers at
the calibration memories' pins would recover the fast-corner slack, but
they leave the coupled wires as they are.

The flow's ECO stage can time the same two sets. In a small session of the
layout tool with the fast libraries and the release 2.0 layout, these
commands gave a scene with the bound beside the nominal one::

   read_spef -name fast $spef
   read_spef -name fast_early -coupling_reduction_factor 0 $spef
   read_spef -name fast_late -coupling_reduction_factor 2 $spef
   set_mode func
   define_scene func_fast -mode func -spef fast -liberty $libraries
   define_scene func_fast_bound -mode func -spef_min fast_early \
     -spef_max fast_late -liberty $libraries
   read_sdc -mode func constraints/cpr_func.sdc
   set_propagated_clock [all_clocks]

Here ``$spef`` is sign-off's fast SPEF and ``$libraries`` the names of the
fast libraries, as the ECO stage passes them. ``report_net -scene
func_fast_bound _001263_`` gives 191.69 to 596.33 fF of
wire capacitance, and the scene's worst hold is -0.0332 ns at memory 0's
``A_DIN[47]`` with 17 violations, the script's own figures, while the
nominal scene keeps +0.0333 ns. The ECO check session (one corner, plain
``read_spef``) could take the bound as the script does, with
``read_spef -min -coupling_reduction_factor 0`` and
``read_spef -max -coupling_reduction_factor 2``, which was not tried there. The repair itself was not
run against the bound.

Glitch bound
------------

Every clock net (all nets of the clock networks of the mode, the leaf nets
and the nets into the clock gates and macros included), every asynchronous
reset net and every net of the ``scan_en`` tree gets a bound of the supply
times the coupling share of its capacitance. From sign-off's SPEF, coupling
is the sum of the net's coupling capacitances and ground is the sum of its
grounded node capacitances, both at the corner's ``*C_UNIT``. The pin load is
the least library capacitance of the pins on the net. A reset net is one to
a ``RESET_B`` or ``SET_B`` pin, and every net behind it through
combinational cells up to a register, port or tie cell. The ``scan_en``
tree runs from the port through buffers and inverters. A net above a
quarter of the supply fails unless the router keeps it apart by a
non-default rule. None of the failing nets has one.

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - slow: worst (V of 1.08) / above 0.27 V
     - fast: worst (V of 1.32) / above 0.33 V
     - worst net
   * - clock (``func``)
     - 4,560
     - 0.356 / 7
     - 0.380 / 3
     - ``clknet_3_2__f__000891_``
   * - clock (``shift``)
     - 4,570
     - 0.356 / 7
     - 0.380 / 3
     - ``clknet_3_2__f__000891_``
   * - reset
     - 2,832
     - 0.501 / 25
     - 0.583 / 16
     - ``net38184``
   * - ``scan_en``
     - 3,287
     - 0.616 / 106
     - 0.686 / 67
     - ``net33224``

The share rises with the wire's part of the load, so slow (1.12 times the
nominal capacitance) lists more nets than fast (0.88). Of the 138 nets that
fail at slow in ``func``, 95 are driven by an ``sg13g2_buf_1``,
``sg13g2_inv_1`` or ``sg13g2_buf_2``, and some are small (``scan_enable_1282``
holds 4.40 fF of coupling in 9.66 fF at fast). A bound that counts the driver
needs its holding resistance and the fastest aggressor slope, and the
library gives neither in a form that bounds them. No such bound was
applied, so these nets stay listed as failing.

What the bound leaves out
-------------------------

The bound assumes that every neighbour switches against each path and
that no neighbour ever helps it. Timing windows, aggressor alignment, the
victim's own transition and the filtering of small glitches by the next
gate are ignored, so each figure is pessimistic. The glitch bound treats
each net as floating, and no glitch is propagated through a gate. The
extraction rules fold coupling beyond minimum spacing into the ground term,
so double-spaced wires (the long reset nets) and wires beside fill show no
coupling to scale, and the bound can miss real coupling there. The
extractor's 0.1 fF threshold takes nothing away: an extraction of the same
DEF of release 2.0 with the threshold at zero gave the same coupling. Fill is
not in the SPEF either.

Seen to fail
------------

Each check was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - input
     - report
   * - fast SPEF with every coupling line removed
     - ``... holds no coupling capacitance, so the bound would equal
       nominal timing``
   * - SPEF folder without the slow file
     - ``FAIL func slow missing .../slow_1p08V_125C.spef``
   * - fast SPEF without the ``D_NET`` of ``apb_paddr[0]``
     - ``nominal parasitics: driver apb_paddr[0] has loads and no
       parasitics``
   * - scratch copy reading the late set with a factor of 1
     - ``bound parasitics: late wire capacitance of _001263_ is 394.01 fF,
       not 596.33 fF``
   * - scratch copy with ``-min`` and ``-max`` swapped
     - ``bound parasitics: early wire capacitance of _001263_ is 596.33 fF,
       not 191.69 fF``
   * - scratch copy reading both sides without coupling, capacitance check
       off
     - ``setup path to ...: bounded data 0.6641 ns is earlier than nominal,
       so it did not take the late set``

The slack and glitch checks fail on the release 2.0 layout itself. Every
run above exited non-zero, 2 through make and 1 as a single session.

Not run
-------

The typical corner, a driver-aware glitch bound, the ECO's repair against
the bound and any change to the layout were not run.
