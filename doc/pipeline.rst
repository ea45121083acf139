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

``reset_sync`` (one per chain, on the domain clock): two flip-flops reset by
the chain's assertion, with 1 at the input. ``reset_distribution`` (on the
domain clock): one flip-flop per floorplan region reset by the chain's
assertion and fed by the synchronizer, then a mux that selects the raw reset
port while ``scan_mode`` is 1, so no scan flip-flop drives a reset pin during
shift. The core chain is asserted by the core sequencer's ``assert_n``. The
rx and out chains are asserted by their own sequencer's and the core's
``assert_n`` (their bypass is the AND of the two ports), since those domains
hold only the peer sides of their link and buffer. The apb domain has two
chains: ``u_apb_reset_sync`` for the registers, asserted by the apb
sequencer alone, and ``u_apb_peer_reset_sync`` for the apb link's peer side,
asserted by the apb and the core sequencers.

.. list-table::
   :header-rows: 1

   * - domain
     - regions
   * - core
     - ``west`` (pixel buffer read side, rx link), ``centre`` (calibration,
       window, clusters, queue, control, apb link, root gate, trigger edge),
       ``north_east`` (banks 0 to 3), ``south_east`` (banks 4 to 7, dispatch,
       readout, arbiter, event buffer write side, out link)
   * - rx, out, apb, apb peer
     - one each

Clock gating
------------

A register bank that loads under an enable is clocked through a
``clock_gate`` (the kit's ``sg13g2_slgcp_1``, test enable ``scan_en``)
whose enable is the bank's load condition, so the bank sees a clock edge only
when it loads. ``gated_register`` is such a bank without a reset, with its
own gate. Every gate takes its clock straight from the domain root
(``clk_core``, or ``clk_rx`` for the pixel buffer's rows), so no register has
more than one gate below the root gate. The latest ``core_clk`` sinks, the
calibration read words, already sit behind one, and a second level would cost
more insertion delay than the specification's 3.0 ns leaves. The macros'
clock pins stay on ``clk_core``.

The flip-flop counts are those of the declared widths at ``LANES`` = 8, and
for a bin bank they are per bank.

.. list-table::
   :header-rows: 1
   :widths: 14 20 34 10 22

   * - unit
     - gate
     - registers
     - flip-flops
     - enable
   * - ``calibration``
     - ``u_memory_gate``
     - macro pins: ``memory_write``, ``memory_address`` (4 x 9),
       ``memory_write_data``, ``memory_mask_low``, ``memory_mask_high``
     - 74
     - ``memory_load`` = ``command_accept`` or ``mailbox_start``
   * -
     - ``u_request_gate``
     - ``request_row``, ``_beat``, ``_frame``, ``_settings``, ``_sample``,
       ``_high_gain``
     - 202
     - ``command_accept``
   * -
     - ``u_reading_gate``
     - the same fields of ``reading_``
     - 202
     - ``request_valid``
   * -
     - ``g_macro[m].u_read_word`` (4)
     - ``read_word``, 64 each
     - 256
     - ``read_sampled[m]``
   * -
     - ``u_captured_gate``
     - the same fields of ``captured_``
     - 202
     - ``reading_valid``
   * -
     - ``u_product_gate``
     - ``product_row``, ``_beat``, ``_frame``, ``_settings``; each lane's
       ``low_product_q``, ``high_product_q``, ``high_gain_q``, ``zero_q``
     - 82 + 8 x 47 = 458
     - ``feed_valid`` = ``captured_valid`` or ``captured_repeat``
   * -
     - ``u_calibrated_gate``
     - ``calibrated_row``, ``_beat``, ``_frame``, ``_settings``; each
       lane's ``energy``, ``high_gain``
     - 82 + 8 x 17 = 218
     - ``product_valid``
   * -
     - ``u_mailbox_gate``
     - ``mailbox_read_data`` (reset to 0)
     - 32
     - ``mailbox_captured``
   * - ``row_window``
     - ``g_position[p].u_position`` (17), ``u_oldest``
     - 17 beats of 8 x 17 bits, one pixel
     - 2,329
     - ``shift`` = ``calibrated_valid`` and a pixel or flush beat
   * - ``cluster_pipeline``
     - ``u_summed_gate``
     - ``summed_row``, ``_column``, ``_frame``, ``_pileup_limit``,
       ``_bin_offset``, ``_bin_shift``; each lane's ``seeded``,
       ``high_gain_q``, ``quadrant_sum_q``, ``block_sum_q``
     - 68 + 8 x 94 = 820
     - ``calibrated_valid``
   * -
     - ``u_judged_gate``
     - ``judged_row``, ``_column``, ``_frame``; each lane's ``accepted``,
       ``rejected``, ``sum3``, ``sum2``, ``quadrant``, ``bin``
     - 28 + 8 x 50 = 428
     - ``summed_valid``
   * - ``cluster_queue``
     - ``g_entry[e].u_entry`` (32)
     - entries, 81 each
     - 2,592
     - ``write_enable[e]``
   * -
     - ``u_cluster_gate``
     - ``cluster``
     - 80
     - ``cluster_load`` = ``pop`` and not ``head_entry.marker``
   * - ``bin_bank``
     - ``g_entry[i].u_entry_gate`` (4)
     - merge queue ``address``, ``count``
     - 4 x 17 = 68
     - ``entry_load[i]``
   * -
     - ``u_stage2_gate``
     - ``stage2_address``, ``stage2_count``
     - 17
     - ``read_enable``
   * -
     - ``u_stage3_gate``
     - ``read_captured``, ``stage3_address``, ``stage3_count``,
       ``stage3_forward_recent``, ``stage3_forward_older``
     - 51
     - ``stage2_valid``
   * -
     - ``u_recent_gate``
     - ``recent_address``, ``recent_data``
     - 41
     - ``stage3_valid``
   * -
     - ``u_older_gate``
     - ``older_data``
     - 32
     - ``recent_valid``
   * -
     - ``u_scan_data_gate``
     - ``scan_data``
     - 32
     - ``stage3_scan``
   * - ``spectrum_readout``
     - ``u_readout_gate``
     - every register of the unit but the row storage: clear and scan
       control, row pointers and masks, ``word``, ``word_count``, ``crc``,
       ``readout_busy``, ``readout_done``
     - 167
     - ``unit_active`` = ``clear_start`` or ``clearing`` or
       ``readout_start`` or ``readout_busy`` or ``readout_done`` or
       ``scan_issued`` or ``returned`` or not ``rst_n``
   * -
     - ``g_row[r].u_row_gate`` (2)
     - ``count`` (8 x 32), ``address``, 265 each
     - 530
     - ``readout_busy`` and ``returned`` and ``write_row`` = r
   * - ``frame_control``
     - ``u_command_gate``
     - ``command`` (212 bits); ``frame_active``, ``beat_index``,
       ``flush_active``, ``flush_index``
     - 227
     - ``issue_command``, which already holds ``command_free``
   * -
     - ``u_frame_start_gate``
     - ``frame_number``, ``current_frame``, ``frame_settings``
     - 88
     - ``read_first`` or not ``rst_n``
   * -
     - ``u_mailbox_request_gate``
     - ``mailbox_write``, ``mailbox_pixel``, ``mailbox_write_data``
     - 45
     - ``cal_take``
   * -
     - ``u_dropped_gate``
     - ``dropped_beats``, which saturates at 0xFFFF
     - 16
     - ``drop_beat``
   * -
     - ``u_commit_gate``
     - ``active_settings``, ``commit_frame``
     - 72
     - ``commit_take`` or not ``rst_n``
   * -
     - ``u_readout_take_gate``
     - ``readout_number``, ``readout_frame``
     - 32
     - ``readout_take``
   * -
     - ``u_readout_count_gate``
     - ``readout_count``
     - 16
     - ``readout_complete``
   * -
     - ``u_mailbox_result_gate``
     - ``cal_complete_data``
     - 32
     - ``mailbox_valid`` and ``mailbox_done``
   * -
     - ``u_count_gate``
     - ``cluster_count``, ``reject_count``
     - 64
     - ``accepted_sample`` or ``rejected_sample`` not 0
   * - ``core_bridge``
     - ``u_settings_gate``
     - ``pending_settings``
     - 56
     - ``settings_load`` or not ``rst_n``
   * -
     - ``u_cal_request_gate``
     - ``cal_pending_write``, ``cal_pending_pixel``, ``cal_pending_data``
     - 45
     - ``cal_request_load``
   * -
     - ``u_cal_acknowledge_gate``
     - ``cal_acknowledge_data``
     - 32
     - not ``link_clear`` and ``cal_active`` and ``cal_complete``
   * -
     - ``u_mirror_gate``
     - the seven ``mirror_`` fields
     - 129
     - ``mirror_load``
   * - ``output_arbiter``
     - ``u_event_gate``
     - ``event_slot``
     - 64
     - ``event_ready`` and ``event_valid``
   * -
     - ``u_readout_gate``
     - ``readout_slot``
     - 64
     - ``readout_ready`` and ``readout_valid``
   * - ``async_fifo``
     - ``g_row[r].u_row_gate``
     - pixel buffer rows, 16 x 129 on ``clk_rx``; event buffer rows,
       32 x 64 on ``clk_core``
     - 2,064, 2,048
     - a push to row r

The bridge's three loads are taken only outside a link clear and with the
link open: ``settings_load`` when a new commit request is seen and none is
pending, ``cal_request_load`` when a new calibration request is seen and none
is pending or active, and ``mirror_load`` when a new mirror request is seen.

Each stage of the calibration and cluster pipelines is gated on the valid
flag of its own input, and that flag is 1 for every command kind: pixel
beats, the nine flush beats after beat 511, markers and aborts. Flush beats
therefore still load zero energy and high gain into the lanes and decide row
63. The flags that travel beside the payload stay on ``clk_core``, because
each must fall in the cycle after its command has passed. These are the
valid, kind, half and last flags from ``request_valid`` to
``calibrated_valid``, ``captured_repeat``, the valid, last, marker and decide
flags of the ``summed_`` and ``judged_`` stages, ``judged_held``,
``in_flight`` and ``accepted_before``. ``memory_enable`` and
``read_sampled`` stay ungated for the same reason, and so do the mailbox
sequence flags with ``mailbox_select`` and ``mailbox_reading``. The row
window shifts on pixel and flush beats only, which is its own load
condition.

The registers on the calibration macros' address, data, mask and write pins
load when a command is accepted or a mailbox access starts, and hold
otherwise, so a calibration write or read between frames opens
``u_memory_gate`` through ``mailbox_start``. Because these pins hold between
accesses, ``memory_write`` can stay 1 after a mailbox write until the next
command. That is harmless, because the macro and ``read_sampled`` both
qualify it with ``memory_enable``. The read words load on the read strobe
``read_sampled``, which covers pixel and mailbox reads, and the mailbox
result on ``mailbox_captured``.

A gate's enable covers every load and every clear of every register behind
it. The readout's unit gate is open from a clear or readout request until
the cycle after ``readout_busy`` falls, since ``readout_done`` is in its
enable and clears on that edge, and while scans or returned counts are in
flight. Where a clear cannot be covered as simply, the status and handshake
flags stay ungated and only the data words are gated: the bridge's pending,
active and acknowledge flags and ``mirror_acknowledge`` are cleared by the
link clear and run on ``clk_core``, while each data word loads on its own
handshake and needs no clear. A counter behind a gate changes only in a
cycle where its gate is open, so it gives the count that the Interface
chapter states: ``u_count_gate`` opens only for a sample that is not 0, and
``u_readout_count_gate`` once per completed readout.

The gates of banks that reset to a value other than 0 (``u_readout_gate``,
``u_commit_gate``, ``u_settings_gate``) are also open while their unit's
reset is low. The reset is asynchronous and needs no clock in silicon, but a
reset held low from time zero gives the simulator no falling edge, and the
open gate lets the reset value load at the first clock edge as it does in
silicon.

Never gated:

- the reset sequencers, the reset synchronizers and the distribution stages,
  which run in reset on the free core clock or their domain clock
- the clock-stop synchronizer and the root gate
- the pointers and synchronizers of each crossing (both sides of each link,
  the buffers' Gray pointers and their synchronizers, and the bridge's
  request synchronizer)
- the bin clear after a core reset. Its sequence in ``frame_control`` runs
  on ``clk_core``, and the readout's unit gate (through ``clear_start`` and
  ``clearing``) and the banks' stage gates (through ``read_enable``) are
  open in every cycle of its 512 scans.

Other registers that stay on ``clk_core`` in this release:

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - unit
     - registers
     - flip-flops
   * - ``frame_control``
     - ``command_valid``, the mailbox flags (``mailbox_valid``,
       ``cal_complete``), the trigger samples, the counter samples, the clear
       sequence and the readout state
     - 21
   * - ``spectrum_dispatch``
     - ``update_valid``, ``held_address``
     - 17
   * - ``output_arbiter``
     - ``event_held``, ``readout_held``, the turn counter ``event_run``
     - 4
   * - ``bin_bank``
     - queue ``head`` and ``occupancy``, the stage valid and scan flags,
       ``recent_valid``, ``scan_data_valid``
     - 11 per bank
   * - ``cluster_queue``
     - ``tail``, ``head``, ``used``, ``cluster_valid``, ``marker_passed``
     - 18

The apb domain's registers have no gate.

The spare islands' flip-flops are clocked through a spare gate of their
own, held off in the base (Specification, "Spare cells and metal
revision").

With ``scan_en`` at 1 every gate in the table is open, so every chain
shifts on each ``scan_clk`` edge. The spare gates are the exception, since
their test enable is on the island's tie-low and their flip-flops are not
on the chains. In capture (``scan_en`` at 0) the gates follow their
enables as in functional operation.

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
peer's side of the buffer) is reset by a chain on the peer's clock that both
the peer's and the core's sequencer assert, so it is released by the peer's
own distribution stage. The apb registers' handshakes are cleared through
the link only. A running peer is already closed and cleared when the core's
assertion arrives, so it changes nothing for it; a peer whose clock is
stopped is closed before its next edge, cannot take a transfer while the
core is in reset, and leaves reset when its clock returns.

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

An abort is issued when the command register is free, and no beat is read
while one is due. ``command_ready`` can hold the register for longer than
the rx link takes to close and open again, so a closure of the link during
a frame is kept in ``link_closed`` until its abort has been issued, and the
beats taken after the rx reset are dropped as beats outside a frame.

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
