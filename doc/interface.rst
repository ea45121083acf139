Interface
=========

This chapter specifies what is seen at the ports and registers of ``cpr``.
It is complete enough to verify the block from, and it states the outcome,
or that the order is free, wherever two requests meet on one address or
resource.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - 125 MHz core clock from the chip clock pad
   * - ``rx_clk``
     - in
     -
     - 100 MHz receiver clock, may stop at any time
   * - ``out_clk``
     - in
     -
     - 80 MHz merger link clock, may stop at any time
   * - ``apb_clk``
     - in
     -
     - 50 MHz register bus clock
   * - ``scan_clk``
     - in
     -
     - 25 MHz scan shift clock
   * - ``core_rst_n``, ``rx_rst_n``, ``out_rst_n``, ``apb_rst_n``
     - in
     - none
     - asynchronous resets, active low, one per domain
   * - ``px_data[127:0]``
     - in
     - rx_clk
     - eight pixels; pixel *i* is ``px_data[16i+15:16i]``, sample in bits
       13:0, gain stage in bits 15:14 (0 is high gain)
   * - ``px_sof``
     - in
     - rx_clk
     - first beat of a frame (row 0, pixels 0 to 7)
   * - ``px_valid``, ``px_ready``
     - in, out
     - rx_clk
     - beat handshake
   * - ``evt_data[63:0]``
     - out
     - out_clk
     - event or readout word
   * - ``evt_valid``, ``evt_ready``
     - out, in
     - out_clk
     - word handshake
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``
     - in
     - apb_clk
     - APB requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - apb_clk
     - APB completer signals
   * - ``frame_trigger``
     - in
     - core_clk
     - frame boundary trigger
   * - ``scan_mode``, ``scan_en``
     - in
     - static, scan_clk
     - test mode and shift enable, both 0 in functional operation (see
       `Scan mode`_)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - scan chain inputs and outputs

Both streams transfer on a rising clock edge at which valid and ready are
both 1. A word or beat that is offered stays unchanged until it is taken,
and valid does not fall before that. The block never takes back an offered
word, except where a reset of the out or the core domain ends it (see
`Resets`_).

Pixel stream
------------

A frame is 512 beats in row order: beat *b* holds row ``b / 8`` and the
columns ``8 (b mod 8)`` to ``8 (b mod 8) + 7``, pixel *i* of the beat in
column ``8 (b mod 8) + i``. The beat that carries ``px_sof`` = 1 is beat 0.
The block counts beats itself and reads ``px_sof`` only to find beat 0.
The core reads the beats in the order taken. The pixel buffer holds at most
17 beats that the port has taken and the core has not read, and the frame
rules count beats read.

- A beat with ``px_sof`` = 1 always starts a new frame. If the previous
  frame had not reached beat 511, it is aborted (see `Aborted frames`_).
- Beats after beat 511 and before the next first beat are dropped and
  counted in ``DROPPED_BEATS``, and so are beats that arrive before the
  first first beat after a core or rx reset.
- ``px_ready`` is 0 while the rx or the core domain is in reset, while the
  link between them is being reset, and while the pixel buffer is full.

Calibration
-----------

Each pixel has a pedestal and a gain, 16 bits each, held in the
calibration memories. The energy of a pixel is

.. math::

   E = \min\left(65535, \max\left(0, \left\lfloor \frac{(s - p) \cdot g + 128}{256} \right\rfloor\right)\right)

with the sample *s* (14 bits, unsigned), the pedestal *p* (16 bits,
unsigned) and the gain *g* (16 bits, unsigned, 8 fraction bits, so 256 is
a gain of 1). The division rounds toward minus infinity, so the value is
rounded to nearest with halves rounded up. A pixel is in high gain when its
gain stage is 0. The energy is computed in the same way for every gain
stage. After a core reset the calibration memories hold whatever they held
before; after power-up they are undefined until written.

Clusters
--------

Pixels outside the tile (row -1, row 64, column -1, column 64) have energy
0 and are in high gain. A pixel at (r, c) with energy E is a seed when
E > ``SEED_THRESHOLD`` and

- E is strictly greater than its neighbours at (r-1, c-1), (r-1, c),
  (r-1, c+1) and (r, c-1), and
- E is not less than its neighbours at (r, c+1), (r+1, c-1), (r+1, c) and
  (r+1, c+1).

At most one pixel of two neighbours can be a seed, so a beat has at most
four seeds. For each seed the block forms

- ``sum3``, the sum of the nine energies of the 3 x 3 block around the
  seed (20 bits);
- ``sum2``, the largest of the four sums of 2 x 2 blocks that contain the
  seed, and ``quadrant``, which of them: 0 up-left (rows r-1, r and columns
  c-1, c), 1 up-right (r-1, r; c, c+1), 2 down-left (r, r+1; c-1, c),
  3 down-right (r, r+1; c, c+1). A tie goes to the lowest quadrant number;
- the region, ``4 (r / 16) + c / 16`` (0 to 15);
- the bin, ``min(255, max(0, (sum3 - BIN_OFFSET) >> BIN_SHIFT))``, where the
  difference is signed and the shift is arithmetic on a non-negative value.

A seed is accepted as a cluster when every one of its nine pixels is in high
gain and ``sum3 - sum2`` is at most ``PILEUP_LIMIT``. Otherwise it is
rejected and counted in ``REJECT_COUNT``. Each accepted cluster gives one
event word and adds one count to its region's bin. Seeds are decided with
the settings of their own frame (see `Settings and commits`_).

Events leave in cluster order: by frame, then row, then column.

Aborted frames
--------------

A frame is aborted when a first beat arrives before beat 511 of the
current frame, or when the rx domain or its link to the core is reset. If
the last beat read from the aborted frame is beat *b* of row *r* (beat
index ``8r + b``), the seeds of rows 0 to r-2 and of beats 0 to b-1 of row
r-1 are decided as usual and the others are dropped. The seeds of a beat
*k* of row *r-1* are decided once beat *k + 1* of row *r* has been read
(beat 7 once beat 0 of row *r+1* has been read), and a complete frame is
decided in full before the next first beat is read.

Output words
------------

Bits 63:62 of every word on ``evt_data`` give its type: 01 is an event, 10 a
readout word. Events keep their order among themselves, and readout words
theirs. How the two kinds interleave is free.

Event word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - 01
   * - 61:54
     - frame number, bits 7:0
   * - 53:48
     - seed row
   * - 47:42
     - seed column
   * - 41:22
     - ``sum3``
   * - 21:4
     - ``sum2``
   * - 3:2
     - ``quadrant``
   * - 1:0
     - 0

Frames are numbered from 0 after a core reset, one number for each first
beat read, aborted frames included.

Readout words
~~~~~~~~~~~~~

A readout sends a header, one bin word for each bin whose count is not 0,
in order of region and then bin, and a trailer.

.. list-table::
   :header-rows: 1

   * - word
     - bits 61:60
     - other fields
   * - header
     - 00
     - 59:44 readout number, the value of ``READOUT_COUNT`` when the readout
       was taken, 43:28 frame number at the trigger, 27:0 zero
   * - bin
     - 01
     - 59:56 region, 55:48 bin, 47:32 zero, 31:0 count
   * - trailer
     - 10
     - 59:45 zero, 44:32 number of words before the trailer (header and
       bins, 1 to 4,097), 31:0 CRC-32

The frame number at the trigger is the number of the first frame whose
first beat is read after the trigger. The CRC-32 is the IEEE 802.3 one
(polynomial 0x04C11DB7, reflected, initial value 0xFFFFFFFF, final XOR
0xFFFFFFFF) over the header and bin words, each word sent as eight bytes,
bits 7:0 first. Its check value for the ASCII bytes "123456789" is
0xCBF43926.

Registers
---------

The registers sit on the APB in the apb_clk domain. Outside an apb reset,
every access takes exactly two cycles (setup and access phase,
``apb_pready`` = 1) and ends with OKAY or with ``apb_pslverr`` = 1. An access has an effect only when it ends
with OKAY. Addresses are byte addresses of 32-bit words. Unused bits read
as 0 and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x43505202
     - bits 31:8 block identifier (0x435052), bits 7:0 metal revision
       (0x02 in this release; see the Specification, "Spare cells and
       metal revision")
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``CORE_STOP``: 1 stops the core clock
   * - 0x008
     - ``COMMAND``
     - WO
     -
     - bit 0 ``COMMIT``, bit 1 ``READOUT``: 1 requests it; bit 2
       ``CLEAR_LINK_LOST``: 1 clears ``LINK_LOST``
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``LINK_UP``, bit 1 ``MIRROR_VALID``, bit 2
       ``COMMIT_PENDING``, bit 3 ``READOUT_PENDING``, bit 4 ``CAL_BUSY``,
       bit 5 ``CORE_STOPPED``, bit 6 ``CLEAR_DONE``, bit 7 ``LINK_LOST``
   * - 0x010
     - ``SEED_THRESHOLD``
     - RW
     - 0x0100
     - bits 15:0, shadow
   * - 0x014
     - ``PILEUP_LIMIT``
     - RW
     - 0x0400
     - bits 15:0, shadow
   * - 0x018
     - ``BIN_OFFSET``
     - RW
     - 0
     - bits 19:0, shadow
   * - 0x01C
     - ``BIN_SHIFT``
     - RW
     - 4
     - bits 3:0, shadow
   * - 0x020
     - ``FRAME_COUNT``
     - RO
     - 0
     - bits 15:0, frames started (mirror)
   * - 0x024
     - ``COMMIT_FRAME``
     - RO
     - 0
     - bits 15:0, first frame of the last commit (mirror)
   * - 0x028
     - ``DROPPED_BEATS``
     - RO
     - 0
     - bits 15:0, beats dropped outside a frame, held at 0xFFFF once
       reached (mirror)
   * - 0x02C
     - ``CLUSTER_COUNT``
     - RO
     - 0
     - accepted clusters (mirror)
   * - 0x030
     - ``REJECT_COUNT``
     - RO
     - 0
     - rejected seeds (mirror)
   * - 0x034
     - ``READOUT_COUNT``
     - RO
     - 0
     - bits 15:0, readouts completed (mirror)
   * - 0x040
     - ``CAL_PIXEL``
     - RW
     - 0
     - bits 11:0, pixel ``64 row + column``
   * - 0x044
     - ``CAL_WRITE_DATA``
     - RW
     - 0
     - bits 31:16 gain, 15:0 pedestal
   * - 0x048
     - ``CAL_COMMAND``
     - WO
     -
     - bit 0 ``WRITE``, bit 1 ``READ``
   * - 0x04C
     - ``CAL_READ_DATA``
     - RO
     - 0
     - bits 31:16 gain, 15:0 pedestal, from the last completed read

Counters wrap, except ``DROPPED_BEATS``, which stays at 0xFFFF until a core
reset clears it. A beat outside a frame is dropped and leaves the pixel
buffer whatever the count. Write-only registers read as 0. An access ends with
``apb_pslverr`` = 1, and has no effect, when

- the address is not in the table, or the access writes a read-only
  register;
- it writes ``COMMAND`` with ``COMMIT`` = 1 while ``COMMIT_PENDING`` is 1,
  or with ``READOUT`` = 1 while ``READOUT_PENDING`` is 1, or with either
  bit set while ``LINK_UP`` is 0;
- it writes ``CAL_COMMAND`` with a bit set while ``CAL_BUSY`` is 1 or
  ``LINK_UP`` is 0, or with both bits set.

A write of ``COMMAND`` or ``CAL_COMMAND`` with no bit set ends with OKAY and
does nothing, also while ``CAL_BUSY`` is 1. ``CLEAR_LINK_LOST`` alone is
accepted while ``LINK_UP`` is 0. ``LINK_UP`` is 1 while the handshakes
between the apb and the core domains are working, which is not the case
during a reset of either domain or while their link is being reset.
``LINK_UP`` is 1 again within 24 core_clk and 24 apb_clk cycles after the
later of ``core_rst_n`` and ``apb_rst_n`` rises, while the core clock runs.

``COMMIT_PENDING``, ``READOUT_PENDING`` and ``CAL_BUSY`` fall within 4
apb_clk cycles after the core acts: a commit at its trigger, a readout when
its trailer is written, a calibration access when it is done.

When the link goes down, for a reset of either domain, every pending
``COMMIT``, ``READOUT`` and calibration access is cancelled and its status
bit cleared, and ``LINK_LOST`` is set. It stays 1 until a write of
``CLEAR_LINK_LOST``, so that software can tell that requests were lost and
must be made again. An apb reset clears ``LINK_LOST`` with the other
registers, so it reads 0 after an apb reset and is set only by a link that
goes down while the apb domain is out of reset. A readout cut by a core
reset ends without a trailer. After a core reset the settings in use are the
reset values of the settings registers, and ``COMMIT_FRAME`` is 0.

The link closes within 4 core_clk cycles after a reset port falls, and a
trigger sampled before that may still take a pending ``COMMIT`` or
``READOUT``. A calibration access that the core has started is made or cut,
so its pixel holds its old or its new word.

Status mirror
~~~~~~~~~~~~~

The read-only registers from 0x020 to 0x034 and ``CLEAR_DONE`` are a
mirror of core state that the apb domain refreshes by handshake, so a read
never waits for the core clock. A refresh takes at most 8 apb_clk cycles
while the core clock runs; the mirror holds its last values while the core
clock is stopped. ``MIRROR_VALID`` is 0, and the mirror reads as its reset
values, from a reset of either domain until the first refresh after it.

A seed is counted in ``CLUSTER_COUNT`` or ``REJECT_COUNT`` as it enters the
cluster queue, before its event leaves; a frame in ``FRAME_COUNT`` when its
first beat is read; a beat in ``DROPPED_BEATS`` when it is dropped.

Settings and commits
--------------------

The four settings registers are shadows. A write of ``COMMIT`` copies all
four into a transfer register and requests the commit from the core, and
``COMMIT_PENDING`` is 1 until the core has applied it. The core applies a
commit at the next trigger, and the new settings are used from the first
frame whose first beat is read after that trigger. Every frame is decided
with the settings that were in force when its first beat was read.
``COMMIT_FRAME`` then gives that frame's number.

A trigger is a rising edge of ``frame_trigger``, sampled on core_clk: a
cycle in which it is 1 after a cycle in which it was 0. The core acts on a
trigger 3 core_clk cycles after the edge that samples it. If ``CORE_STOP``
stops the clock before then, the commit or readout is taken when the clock
returns, and ``COMMIT_PENDING`` stays 1 until then. A trigger sampled within
4 core_clk cycles after a write of ``CORE_STOP`` = 1 may be missed. A
trigger that comes while the core clock is stopped, or while the core is in
reset, is not seen.

A commit or readout request whose APB access ends at least 6 core_clk
periods before the core_clk edge that first samples ``frame_trigger`` = 1 is
taken at that trigger. A request whose access ends after that edge is taken
at a later trigger. One that ends in between may be taken at either.

Readout
-------

A write of ``READOUT`` requests a readout, and ``READOUT_PENDING`` is 1 from
then until the readout's trailer has been written. The request is taken at
the next trigger once the clear of the bin memories after a core reset has
ended and no earlier readout is running. The readout then waits until every
cluster decided from the frames whose last beat was read before the trigger
has been counted, and reads and clears all bins, region by region. Pixel
intake goes on meanwhile.

Every count is in exactly one readout. A bin holds every count added before
the readout reads it, and a count added later goes to the next readout. When
no frame is read during a readout, it equals the spectra of all the frames
read since the previous readout (or since the core reset) and before its
trigger. The readout reads a bin only when its output buffer has room for
the words it can give, so no cleared count is lost while out_clk is stopped.
A full spectrum is 4,098 words and takes about 6,400 core_clk cycles while
out_clk runs and no events compete.

Counts saturate at 2^32 - 1.

Calibration access
------------------

``CAL_COMMAND`` with ``WRITE`` writes ``CAL_WRITE_DATA`` to the pixel in
``CAL_PIXEL``; with ``READ`` it reads that pixel's word into
``CAL_READ_DATA``. Both registers are copied when the command is accepted,
so later writes to them apply to the next access. ``CAL_BUSY`` is 1 until
the access is done. The core makes
the access when no frame is being read: after beat 511 of a frame (or an
abort, or a reset) and before the next first beat is read. A first beat
waits until a pending access is done. A write therefore applies from the
first frame whose first beat is read after the core has taken the request;
a request that reaches the core while a frame is being read applies from the
next frame. A calibration access never meets a pixel read on the memories.

Clock stop
----------

``CORE_STOP`` = 1 stops the core clock at its root gate within 4 core_clk
cycles, and ``CORE_STOPPED`` shows when it has stopped. ``CORE_STOPPED``
follows within 3 core_clk and 3 apb_clk cycles of the write of
``CORE_STOP``, and the clock runs again within 3 core_clk cycles of the
write of 0. ``CORE_STOPPED`` is also 1 during a core reset, when the gated
clock is held stopped. The gate is glitch free, so the clock stops and
restarts on whole cycles. While it is stopped, the pixel buffer fills and
then holds ``px_ready`` at 0, words already in the event buffer still leave,
APB accesses go on (commands are accepted and stay pending, and the mirror
holds its values), and triggers are not seen, also when ``frame_trigger`` is
still 1 when the clock returns. When ``CORE_STOP`` returns to 0 the core
goes on where it stopped, and no beat, event or count is lost.

When rx_clk or out_clk stops, the other domains go on. A stopped rx_clk
ends the pixel stream without aborting the frame. A stopped out_clk fills
the event buffer, then the cluster queue, and then holds ``px_ready`` at 0.
Nothing is lost, and operation goes on when the clock returns.

Resets
------

Each domain has its own reset port. A reset is seen first by the core
clock, which must run during every reset: a falling reset port is
synchronized there, the neighbouring domains then close their side of each
link to the domain, and 16 core_clk cycles later the domain is reset
asynchronously. At power-up a port may fall before the clocks start; the
reset acts once core_clk runs, and the port must then stay low for its
minimum length with core_clk running. A rising reset port releases the
domain 16 core_clk cycles later, through the domain's own synchronizer on
its own clock. A domain whose clock is stopped leaves reset when its clock
returns.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20

   * - reset
     - clears
     - minimum length
   * - ``core_rst_n``
     - the core domain and the core side of every link; starts the
       512-cycle clear of the bin memories, and no pixel is read and no
       readout is taken until it ends
     - 10 apb_clk cycles (200 ns)
   * - ``rx_rst_n``
     - the rx domain and the pixel buffer; aborts the current frame
     - 20 rx_clk cycles (200 ns)
   * - ``out_rst_n``
     - the out domain and the event buffer; words in the buffer are lost
     - 16 out_clk cycles (200 ns)
   * - ``apb_rst_n``
     - the apb domain: registers, shadows, pending commands and the mirror;
       a readout that the core has already taken runs to its trailer, and
       only ``READOUT_PENDING`` is cleared
     - 10 apb_clk cycles (200 ns)

Each minimum length is 200 ns, counted in the slowest clock that the reset
must clear, and covers the core-clock delay, the link handshakes and the
synchronizers. The resets may overlap in any way.

A link between the core and another domain is reset as a unit. The side
that leaves reset first waits, closed, until the other side has also
cleared, so both sides of a buffer or handshake start empty. No port accepts
a transfer while the logic behind it is in reset: ``px_ready`` and
``evt_valid`` are 0, and ``apb_pready`` is 0 while the apb domain is in
reset, so an access that starts then ends after the reset. A reset of one
domain changes nothing in another domain except through a link, on the other
domain's own clock. In particular an apb reset never changes the settings
in use, and a core reset never corrupts the calibration memories, whose
enables are held off from the core's early warning until the reset ends.

The core's delayed assertion also resets the peer side of every link and
buffer, which is already closed and cleared when the peer's clock runs. A
peer whose clock is stopped is therefore closed before its next edge, and no
transfer happens while the core is in reset. The only exception is a peer
clock that returns within one core_clk cycle of that assertion. The peer
side leaves this reset through its own domain's synchronizer on its own
clock once the core's reset is released, so a peer whose clock is stopped
stays in reset until its clock returns.

A port stays open for a short time after a reset port falls, until the
early warning has closed it: ``px_ready`` for at most 4 core_clk and 3
rx_clk cycles after ``core_rst_n`` or ``rx_rst_n`` falls, and ``evt_valid``
for at most 4 core_clk and 3 out_clk cycles after ``core_rst_n`` or
``out_rst_n`` falls. Beats taken in that window are dropped with the aborted
frame, and words that leave in it are words from before the reset.

Resets and clock stops meet as follows:

- An apb reset clears ``CORE_STOP``, so a stopped core clock restarts.
- A core reset while the core clock is stopped leaves ``LINK_UP`` at 0 until
  ``CORE_STOP`` is cleared, because the core side of the link can only be
  cleared on a running clock; commands are refused until then.
- A reset of rx or out while its clock is stopped takes effect at once; the
  domain leaves reset when its clock returns.

The timing in this section holds in functional operation. With
``scan_mode`` at 1 the resets follow `Scan mode`_.

Scan mode
---------

With ``scan_mode`` at 1 every domain runs on ``scan_clk`` through its clock
mux, and the functional clock ports are not used. ``scan_mode`` is changed
only while every clock is stopped low, and no reset is needed on either side
of the change. With ``scan_en`` at 1 the flip-flops shift along the 16 scan
chains. With ``scan_en`` at 0 (capture) the logic works as in functional
operation, with these differences:

- Each reset port acts on its whole domain directly, without the early
  warning and the 16-cycle delay. While ``apb_rst_n`` is low,
  ``apb_pready`` is 0, and an APB access after the port rises ends within
  four ``scan_clk`` cycles and reads the reset values.
- The enables of the calibration and bin memories are held low, so no word
  is read or written. Each macro keeps the read data of its last read from
  before capture began. A calibration write completes (``CAL_BUSY`` returns
  to 0) and leaves the memory unchanged. A readout completes and is counted
  in ``READOUT_COUNT``, and its bins carry the held read data of the bin
  memories in place of their counts. The counts stay in the memories for the
  next readout in functional operation, so the rule that every count is in
  exactly one readout counts readouts in functional operation only.
- Events and counts of frames read in capture are not specified, because
  the calibration that they use is not read.
