Release 2.2
===========

Version 2.2 is a new layout of changed RTL. Frame control keeps an rx link
closure until the abort of the frame has been issued, and the peer side of
each link and buffer leaves a core reset through its own domain's
synchronizer, so its reset pins are timed for removal. The outline, macro
places and orientations, pins, power grid and flow settings are those of
release 2.1. It was built and signed off from a fresh clone of commit
9744f96 with an empty ``build/``, by::

   make signoff SIGNOFF_FLAGS=--release
   make views
   make check-views
   make power-report
   make gating-report
   make clock-tree-report
   make fill-timing

The ``--record`` run came first, on the main build, whose RTL,
constraints, flow and sign-off configuration are those of 9744f96; the
record was committed there. The revision rehearsal, the corners' power
runs, the operating-point power and the kit's whole DRC deck ran on the
main build, whose routed DEF and filled GDS are those of the
release run (see Verdict).

Lost abort after an rx reset
----------------------------

With the event output held back (out_clk stopped, or ``evt_ready`` low),
the event buffer and then the cluster queue fill, ``command_ready`` falls
and frame control's command register holds a pixel beat. Frame control
decided an abort from ``rx_link_open`` as a level, and only in a cycle
where the register was free. An rx reset in that state closed the link
and opened it again about 50 core_clk cycles later, long before the
register freed, so no abort was issued: the beats taken after the reset
were read as the rest of the frame, events came out for seeds that no
frame held, their counts reached the spectra, and the dropped beats were
not counted.

The top-level unit bench holds the output back through an rx reset, feeds
the reference model with the beats that the core read, aborts the model's
frame where the link closed, and checks the events, the counts, the
readout and a normal frame after it. On release 2.1's RTL each of its five
cases failed, at 8 and at 4 lanes::

   FAIL 1157748.0 ns: rx_reset_out_clk_stopped: 138 unexpected and 0 wrong events
   FAIL 1157748.0 ns: rx_reset_out_clk_stopped: aborted frame 0: 274 events, expected 136 for the seeds of beats 0 to 223
   FAIL 1158202.7 ns: rx_reset_out_clk_stopped: DROPPED_BEATS rose by 0, expected 262, the beats taken after the rx reset
   FAIL case rx_reset_out_clk_stopped: 206 of 348 checks failed

A flip-flop of frame control (``link_closed``) is now set by a closure
during a frame and cleared when the abort issues; it is part of the abort
condition, and its clear comes first, so that a closure seen in the
abort's own cycle cannot abort the next frame. All five cases pass at both
lane counts. No other one-time condition of the core is sampled only when
a slot is free.

Peer-side reset release
-----------------------

In release 2.1 the core's delayed assertion reset the peer side of each
link and buffer and also released it on core_clk, so 55 flip-flops of rx,
out and apb had no removal check, since the SDC times no hold between
core_clk and a peer clock, and the reset report printed them as
information. The rx and out chains are now asserted by their own
sequencer and by the core's, and the apb link's peer side has a chain of
its own on apb_clk (3 flip-flops), so every peer side is released by a
distribution stage on its own clock. The link unit bench checks that each
peer side leaves a core reset on the third edge of its own clock after
``core_assert_n`` rises, and stays in reset while its clock is stopped;
those checks failed on the old wiring (159 errors on seed 1). Its check
that a core reset leaves the apb registers alone failed on a copy that
asserts their chain from the core as well. The top-level unit bench's
``core_reset_peer_clocks_stopped`` case (a core reset with rx_clk and
out_clk stopped, an event held at the port) failed on RTL copies whose rx
or out chain lacks the core's assertion and on delay lines of other
lengths; a peer side released straight by the core's assertion passes it,
since that differs only in removal timing.

The reset report now fails on a reset pin with a recovery check and no
removal check unless it belongs to one of the 12 release stages of the
rx, out, apb and apb peer chains, which it names. With the out and apb
stages left off its list it failed on this layout, on 9 pins at each
corner::

   FAIL removal          slow  u_apb_peer_reset_distribution.region_q$_DFF_PN0_/RESET_B has a recovery check and no removal check
   ...
   reset report FAILED

The reset report on the release layout, worst per domain (recovery at
slow, removal at fast, where each is worst):

.. list-table::
   :header-rows: 1

   * - group
     - reset pins
     - without removal check
     - recovery (ns)
     - removal (ns)
   * - core west
     - 29
     - 0
     - +2.968
     - +0.437
   * - core centre
     - 989
     - 0
     - +2.373
     - +0.179
   * - core north-east
     - 1,008
     - 0
     - +1.828
     - +0.280
   * - core south-east
     - 1,357
     - 0
     - +1.417
     - +0.315
   * - core synchronizer and distribution
     - 6
     - 0
     - +4.983
     - +0.373
   * - rx
     - 27
     - 3 (release stages)
     - +6.193
     - +0.735
   * - out
     - 31
     - 3 (release stages)
     - +6.753
     - +0.869
   * - apb (registers and peer side)
     - 436
     - 6 (release stages of both chains)
     - +6.783
     - +0.251

In release 2.1 the rx, out and apb groups had 24, 28 and 3 peer-side pins
without a removal check besides their 9 release stages; their worst
removal is now that of the peer side itself (rx ``u_pixel_fifo``'s read
pointer synchronizer, out ``u_event_fifo``'s write pointer synchronizer,
apb ``u_apb_link_peer``'s ``core_down`` synchronizer).

Crosstalk repair
----------------

The flow's three ECO rounds ran as in release 2.1. Before the first, the
routed layout failed the bound in ``func`` at slow (setup -2.106 ns on 30
endpoints) and at fast (hold -0.046 ns on 8), with 183 clock, reset and
``scan_en`` nets over the glitch bound at slow. The first round spaced 420
nets and added 5,110 cells (2.1: 646 and 6,123), the second spaced 13
glitch nets, the third changed nothing. Under the bound every endpoint
keeps non-negative slack:

.. list-table::
   :header-rows: 1

   * - mode, check
     - nominal (ns)
     - bound (ns)
   * - func, setup at slow
     - +0.468
     - +0.237
   * - func, hold at fast
     - +0.109
     - +0.105
   * - func, hold at fast into the memories' inputs
     - +0.132
     - +0.112
   * - shift, setup at slow
     - +2.474
     - +2.351
   * - shift, hold at fast
     - +0.109
     - +0.102

One net stays over the glitch bound with its spacing rule, which the bound
lists and does not fail: the ``scan_en`` net net33442, driven by an
``sg13g2_inv_4``, at 0.536 V of 1.08 V at slow (52.7 fF of its 106.2 fF is
coupling) and 0.633 V of 1.32 V at fast. The extraction gives coupling
only at the minimum spacing (Design review, X1), so what remains is
coupling to crossing wires and along stretches drawn at the minimum; it was
not broken down further. The bound counts no driver, so the figure
overstates the glitch. In release 2.1 no net was over the bound. The worst
of the other classes at slow are 0.234 V (clock), 0.267 V (reset) and
0.224 V (``scan_mode``).

Fill
----

The fill is drawn as in release 2.1. The density deck passes every rule of
the owned layers (Metal2's lowest 800 um window 26.66%, Metal3's 26.72%),
and the fill count gives 39,673 shapes on Activ and on GatPoly, 165,171 on
Metal1, 170,969 on Metal2, 161,497 on Metal3, 170,914 on Metal4, 205,611
on Metal5 (48,244 um2 over macros) and 163 on TopMetal1, none on TopMetal2
or the seal ring.

Verdict
-------

The routed DEF of the release run has the SHA-256 of the main build's and
of the recorded run's (3470a654f8e2...), and its filled GDS the same
content cell for cell by KLayout's layout comparison (388 cells each).
Every figure of the sign-off
command equals the recorded run's but the bench time (28.3 s against 30.1
s), and passes the record's bars. Its verdict, with ``--release``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  crossings    8 of 8 items passed, 464 s
   PASS  slack        39 of 39 items passed, 1330 s
   PASS  power        7 of 7 items passed, 1552 s
   PASS  gatesim      24 of 24 items passed, 2098 s
   PASS  lvs          11 of 11 items passed, 2210 s
   PASS  ir           2 of 2 items passed, 2467 s
   PASS  mutants      2 of 2 items passed, 2546 s
   PASS  drc          3 of 3 items passed, 2957 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The crossing check judged the core's delayed assertion as a reset into
synchronizer chains, as it judges the other sequencers'. The whole ``make
signoff`` took 145 minutes of wall time from the empty ``build/``, beside
the kit's whole DRC deck, the revision rehearsal and the corners' power
runs on the main build. Every own check passed: the floorplan check, the
clock check, the clock tree report (no ruled wire below its rule), the
reset report, the TopMetal2 check, the fill count, the density deck (every
owned layer's rule), scan shift through all 16 chains, the four-state
runs, the crosstalk bound and equivalence. The reset report and the
crosstalk bound read the same as on the main build.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.1
     - release 2.2
   * - setup, func / shift, slow
     - +0.458 / +2.851 ns
     - +0.468 / +2.528 ns
   * - hold, func / shift, fast
     - +0.109 / +0.109 ns
     - +0.109 / +0.109 ns
   * - under the bound: func setup at slow / hold at fast
     - +0.215 / +0.077 ns
     - +0.237 / +0.105 ns
   * - nets over the glitch bound (slow), spaced and listed
     - 0
     - 1 (net33442, ``scan_en``)
   * - reset pins without a removal check, spares aside
     - 64
     - 12 (the release stages)
   * - recovery / removal, worst
     - +1.293 / +0.165 ns
     - +1.417 / +0.179 ns
   * - core_clk insertion / skew, slow
     - 2.756 / 0.395 ns
     - 2.613 / 0.369 ns
   * - rx_clk, out_clk insertion / skew, slow
     - 1.65 / 0.11, 1.23 / 0.03 ns
     - 1.55 / 0.09, 1.34 / 0.07 ns
   * - core_clk buffers, gates, levels
     - 3,337, 311, 19
     - 3,201, 311, 17
   * - power, typical corner, workload
     - 32.4 mW
     - 32.2 mW
   * - power at slow / fast
     - 27.2 / 40.0 mW
     - 27.1 / 39.7 mW
   * - IR drop, typical
     - 0.028%
     - 0.027%
   * - global route over adjusted capacity
     - 84 tracks on 81 edges
     - 63 tracks on 56 edges
   * - cells synthesized / utilization at placement
     - 58,165 / 62.54%
     - 58,242 / 62.63%
   * - cells added by the ECO rounds
     - 6,123
     - 5,110
   * - wire length
     - 6.42 m
     - 6.47 m
   * - coverage, lines / branches
     - 99.1% / 98.5%
     - 98.9% / 98.3%
   * - mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20 (the same six survivors)

Among the branches that sign-off's coverage lists as not reached is the
one that sets ``link_closed``: the locked testbench never holds the command
register through an rx reset, and the top-level unit bench does.

Revision rehearsal
------------------

``make revision-rehearsal`` on the main build set the ``ID`` revision to
0x03 and enabled island 000's spare clock gate: 4 connections and 4 nets
changed, no cell moved, no router or antenna violation. The metal fill was
taken out and drawn again around the moved wires: Metal2 7 shapes removed
and 7 drawn anew, Metal3 19 and 16, Metal1, Metal4 and Metal5 unchanged.
The copy's netlist passed all 12 bench runs with ``ID`` 0x43505203, the
island's flip-flops were timed at both corners (removal at fast +1.412
ns), and its filled GDS passed the kit's density deck rule by rule and
sign-off's DRC and LVS (``signoff/cpr_rehearsal.toml``, ``--only
drc,lvs``).

Views
-----

``make views`` and ``make check-views`` passed in the release run: 66 of
66 items within 20 ps of flat timing with the derates, at slow and fast.
The largest differences are 3.7 ps (hold of the APB inputs at slow), 3.1
ps on setup, 2.6 ps on clock-to-output and 1.8 ps on insertion
(core_clk's latest register at slow: 2.614 ns in the model, 2.613 ns flat).

Fill's timing effect
--------------------

``make fill-timing`` in the release run extracted a copy of the DEF that
carries every metal fill shape as VSS wiring, an upper bound on the fill's
capacitance, and timed both with the worst-path report's sessions. It is an
estimate:

.. list-table::
   :header-rows: 1

   * - mode, check
     - without fill (ns)
     - fill grounded (ns)
   * - func, setup at slow
     - +0.468
     - +0.441
   * - func, hold at fast
     - +0.109
     - +0.108
   * - shift, setup at slow
     - +2.474
     - +2.178
   * - shift, hold at fast
     - +0.109
     - +0.108

The fill adds 85.70 pF to 974.02 pF (typical), most on one net 99.3 fF
(net20183, 305.2 to 404.5 fF); the median net gains 0.19 fF. Every slack
stays positive.
