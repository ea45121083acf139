Pipeline
========

This chapter gives the units of ``cpr``, their clocks and the signals
between them. Port names in the tables are the RTL's. Clocks: ``clk_core``
is the gated core clock, ``clk_core_free`` the core clock ahead of the root
gate, ``clk_rx``, ``clk_out`` and ``clk_apb`` the other domain roots after
their scan muxes. Every reset is active low and asynchronous.

Clocking and resets
-------------------

Each domain root is a ``clock_mux`` (functional clock or ``scan_clk``,
selected by ``scan_mode``). The core root continues through a ``clock_gate``
(the root gate, test enable ``scan_mode``) whose enable comes from a
two-flop synchronizer of ``CORE_STOP`` on ``clk_core_free``. Logic on
``clk_core_free``: that synchronizer, the root gate, the four reset
sequencers, the core reset synchronizer and its distribution stages, the
core side of each link, and every synchronizer into the core domain.
Synchronizers into the core run ahead of the gate so that their outputs are
current in the first cycle after the clock restarts.

``reset_sequencer`` (one per reset port, on ``clk_core_free``): the port
passes through a two-flop synchronizer, whose output ``warn`` is 1 from two
cycles after the port falls until two cycles after it rises. A 14-stage
delay line follows; ``assert_n`` is its last stage and resets the domain.
While ``scan_mode`` is 1, ``assert_n`` is the reset port itself, because the
sequencer's flip-flops are on the scan chains and must not reset anything
while they shift.
``busy`` is 1 while ``warn`` is 1 or any stage of the delay line holds 0,
that is, from the early warning until the domain's reset has been released
at the sequencer. The sequencer's flip-flops have no reset; the minimum reset
length flushes them.

``reset_sync`` (one per domain, on the domain clock): two flip-flops reset by
``assert_n``, with 1 at the input. ``reset_distribution`` (on the domain
clock): one flip-flop per floorplan region reset by ``assert_n`` and fed by
the synchronizer, then a mux that selects the raw reset port while
``scan_mode`` is 1, so no scan flip-flop drives a reset pin during shift.

.. list-table::
   :header-rows: 1

   * - domain
     - regions
   * - core
     - ``west`` (pixel buffer read side, rx link), ``centre`` (calibration,
       window, clusters, queue, control, apb link, root gate, trigger edge),
       ``north_east`` (banks 0 to 3), ``south_east`` (banks 4 to 7, dispatch,
       readout, arbiter, event buffer write side, out link)
   * - rx, out, apb
     - one each

Links
-----

A link joins the core with one other domain (rx, out or apb). The core side
``link_core_side`` runs on ``clk_core_free`` with a clear acknowledgement on
``clk_core``; the peer side ``link_peer_side`` runs on the peer clock.

Core side states: ``LIVE`` (open), ``DOWN`` (core side held clear,
``core_down`` = 1), ``RELEASE`` (closed, ``core_down`` = 0).

- ``LIVE`` to ``DOWN`` when the peer's sequencer is ``busy`` or the core's
  own sequencer gives ``warn``.
- ``DOWN`` to ``RELEASE`` when neither is set, the peer shows ``peer_down``
  (synchronized), and the gated core logic has acknowledged the clear
  (``clear_ack``, a flip-flop on ``clk_core`` that follows ``state == DOWN``).
- ``RELEASE`` to ``LIVE`` when ``peer_down`` (synchronized) is 0 and
  ``clear_ack`` is 0; back to ``DOWN`` if a warning returns.
- The core reset puts the state in ``DOWN`` and clears ``clear_ack``.

The root gate's stop synchronizer resets to "stopped", so the gated core
clock is stopped during a core reset and starts two cycles after its
release, unless ``CORE_STOP`` is 1. A core reset that comes while the core
clock is stopped therefore keeps the links down until ``CORE_STOP`` is
cleared.

Peer side: ``peer_down`` is set by the peer's reset and otherwise follows
the synchronized ``core_down``. The peer side is open while both are 0 and
held clear otherwise.

Reset values decide the first cycles after a reset. The peer's reset sets
``peer_down`` and both stages of its ``core_down`` synchronizer to 1, so a
peer that leaves reset first stays closed until it has seen the core side
open. The core's reset clears its ``peer_down`` synchronizer to 0, so the
core side never takes a reset value for the peer's acknowledgement.

The peer side of each link (``link_peer_side``, and for rx and out the
peer's side of the buffer) is reset by the peer's reset and also by the
core's ``assert_n``. The apb side's handshakes are cleared through the link
only, since apb_clk does not stop. A running peer is already closed and cleared by then, so this
changes nothing for it; a peer whose clock is stopped is closed before its
next edge and cannot take a transfer while the core is in reset.

Each side offers ``link_open`` (it may transfer) and ``link_clear`` (it must
hold its state of the link cleared, synchronously). A buffer or handshake
side does nothing while ``link_open`` is 0.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - unit
     - clock
     - function
   * - ``async_fifo``
     - two
     - Gray-pointer buffer, storage on the write clock, first word falls
       through; pixel buffer 129 bits x 16 (rx to core), event buffer 64
       bits x 32 (core to out)
   * - ``frame_control``
     - core
     - reads the pixel buffer, counts beats and frames, drops beats outside
       frames, issues beat commands, handles triggers, commits, readout
       starts, the bin clear, the calibration mailbox and the status
       mirror's core side
   * - ``calibration``
     - core
     - calibration memories and ``LANES`` lanes; turns beat commands into
       window beats
   * - ``row_window``
     - core
     - rows r-2, r-1, r and the 3 x 10 window; decides each beat one beat
       late
   * - ``cluster_lane``
     - core
     - one per lane: seed test, sums, rejection, bin
   * - ``cluster_queue``
     - core
     - compacts at most four clusters a beat into 32 entries, one out per
       cycle; passes markers
   * - ``event_format``
     - core
     - cluster record to event word
   * - ``spectrum_dispatch``
     - core
     - cluster record to one bank update
   * - ``bin_bank``
     - core
     - merge queue and read-modify-write pipeline of one bin memory
   * - ``spectrum_readout``
     - core
     - bin clear, read-and-clear scan, output buffer, CRC-32
   * - ``output_arbiter``
     - core
     - events and readout words into the event buffer
   * - ``apb_regs``
     - apb
     - APB completer, shadows, commands, mailbox registers, mirror

Beat commands
~~~~~~~~~~~~~

``frame_control`` issues one command per cycle at most into
``calibration``, with ``command_valid`` and ``command_ready``:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``kind[1:0]``
     - 0 pixel beat, 1 flush beat (row 64, zero energy, high gain),
       2 marker (no beat), 3 abort (no beat; the window drops undecided
       beats and restarts at row 0)
   * - ``row[6:0]``, ``beat[2:0]``
     - position of a pixel or flush beat
   * - ``frame[15:0]``
     - frame number
   * - ``settings``
     - ``settings_t`` of the frame
   * - ``pixels[127:0]``
     - the beat as received

A frame's commands are its 512 pixel beats, then nine flush beats (row 64,
beats 0 to 7, and one more with beat 0 of row 65 that only completes the
decisions of row 63 beat 7), unless it is aborted. ``command_ready`` comes
from the pipeline's credit for the cluster queue, so that no cluster is ever
dropped; at ``LANES`` = 4 a beat also takes two cycles.

Settings travel with every command and every decision, so each stage uses
the settings of the frame that it works on.

A readout's marker is issued after the trigger that takes the readout, once
any flush in progress has been issued. It passes every stage in order, enters
the cluster queue behind every cluster decided before it, and leaves it as
``marker_passed``. ``frame_control`` starts the readout scan 8 cycles later,
when every bank has written all updates older than the marker.

Cluster records
~~~~~~~~~~~~~~~

``cluster_queue`` offers a ``cluster_t`` with ``cluster_valid``. It is taken
(``cluster_ready``) only in a cycle where both ``event_format``'s word is
accepted by the arbiter and ``spectrum_dispatch`` can hand the update to its
bank, so events and counts always agree.

Bank ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``update_valid``, ``update_ready``, ``update_address[8:0]``
     - one count for the bin at ``{region, bin[7:3]}``
   * - ``scan_valid``, ``scan_address[8:0]``
     - read-and-clear of one address; always taken in the cycle it is
       offered, ahead of the merge queue
   * - ``scan_data_valid``, ``scan_data[31:0]``
     - the count that the read-and-clear removed, three cycles after the
       operation was offered
   * - ``idle``
     - merge queue and pipeline empty

The bank's merge queue holds four entries of address and count. An update
whose address matches an entry that is not issuing in that cycle adds to
that entry; otherwise it takes a new entry. Cycle 1 issues the head's read on
port A, cycle 2 captures the read data in the flip-flops at the macro pins,
cycle 3 adds the count to the read data or to a forwarded value, and the
forwarding mux drives port B, which writes at the end of that cycle.
Forwarding covers the two older operations still in flight, since the macro
gives undefined data for a read and a write to one address in one cycle. A
read-and-clear is an operation whose write data is 0 and whose read data goes
to ``scan_data``. Counts saturate at 2^32 - 1.
