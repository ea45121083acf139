Mutants to the bars
===================

The sign-off command draws 30 mutants over all modules and 20 in the
control logic, and the bars are 26 of 30 and 14 of 20. The ten-run bench of
commit 7ae20d7 caught 24 of 30 and 15 of 20. Each survivor was answered with
a test that shows its change at the ports, written from the specification;
the RTL and the draw did not change.

Changes to the testbench
------------------------

- A new run, ``scan_mode``, holds ``scan_mode`` at 1 and ``scan_en`` at 0 with
  the functional clock ports low, so that ``scan_clk`` clocks every domain
  through its mux. It writes and reads back a register, checks ``ID``,
  ``STATUS`` and the mirror, completes a calibration write, runs a readout
  (header and trailer only, since the memories are disabled), and resets
  the apb domain through the bypass: ``apb_pready`` must fall within 5 ns
  with no clock edge, and the first access after the release must end
  within four ``scan_clk`` cycles and read reset values. Back in functional
  operation, the calibration written before and the counts stored before
  must be unchanged. The Interface chapter gained a section on scan mode
  that states these rules.
- The ``registers`` run has a new case: eight times, a calibration write is
  made while a frame is read, and that frame is then cut short by a frame
  with a photon on the written pixel, whose event must already use the new
  word.

Result
------

``signoff run signoff/cpr.toml --only mutants -j 4`` on the eleven-run bench:

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - bar
   * - all modules
     - 24 of 30
     - 27 of 30 (90%)
     - 26 of 30 (85%)
   * - control logic
     - 15 of 20
     - 15 of 20 (75%, one more proved equivalent)
     - 14 of 20 (70%)

.. list-table::
   :header-rows: 1
   :widths: 8 46 16 30

   * - mutant
     - change
     - verdict
     - test
   * - 4
     - the calibration mailbox's pending flag inverted after a take
     - caught
     - ``registers``, calibration write across aborted frames
   * - 12
     - the apb reset distribution's bypass stuck at reset
     - caught
     - ``scan_mode``, register write and read-back
   * - 21
     - a bin memory's enable not held off in scan mode
     - caught
     - ``scan_mode``, readout in capture
   * - 7
     - the readout's return address not cleared at the start of a readout
     - survived
     - no port can show it (below)
   * - 11
     - the cluster queue's ``judged_valid`` stuck at 1
     - survived
     - no port can show it (below)
   * - 29
     - bank 0's first entry count without reset
     - survived
     - no port can show it (below)

Survivors that no port can show
-------------------------------

Each was also applied by hand to a copy of the RTL and run against every
run of the bench; all 55 runs passed, as the reasoning below predicts.

- Mutant 7: every readout issues exactly 512 read-and-clear accesses, and
  each returns while the readout is busy, so the 9-bit return address has
  wrapped to 0 before the next readout can start. A core reset clears it
  anyway.
- Mutant 11: ``judged_valid`` is used only in ``judged_valid & (judged_decide |
  judged_marker)``, and both other terms are registered from terms that
  already contain the calibrated data's valid, with the same reset. The AND
  never changes.
- Mutant 29: an entry's count is read only while the entry is valid, and an
  entry becomes valid only by allocation, which loads the count with 1. A
  reset with the count non-zero followed by traffic shows nothing, which
  the simulation confirmed.
- Control mutants 94 and 98 (the mailbox's pixel and active flag taken with
  ``cal_take`` stuck at 1) matter only if a new calibration request is
  pending while an older access is in flight. A new request needs the old
  access acknowledged or a link reset. An access ends within about 18 gated
  core cycles, while an apb reset of the minimum 200 ns keeps the link down
  for at least about 41 core cycles, so the old access always completes
  first. Control mutants 99, 103 and 110 also survive and were not studied.

Seen to fail
------------

Each new check failed on a copy of the RTL with the change applied by hand:

.. list-table::
   :header-rows: 1

   * - change
     - message
   * - mutant 4
     - ``event 40ca5000fa003e80, expected 40ca50007d001f40 (frame 3 beat 82)``
   * - mutant 12
     - ``apb_pready is 0 in scan mode with apb_rst_n high``
   * - the apb distribution ignores ``scan_mode``
     - ``first access after an apb reset in scan mode ended 199.0 ns after the release``
   * - mutant 21
     - ``readout 1: region 0 bin 9 count 1, expected 0 to 0``
   * - bin write enable not held off in scan mode
     - ``readout 2: region 0 bin 9 count 0, expected 1 to 1``
   * - calibration enable not held off in scan mode
     - ``calibration of pixel 260 reads ff06ff28, expected 00f900d7``

All eleven runs together take about 10.4 s in the simulator.

After the release
-----------------

The control survivors 99, 103 and 110 were studied after release 1.0. The
``bins`` run gained a case that holds updates behind readout scans in banks 5
and 7 (a frame with one pixel in every eighth row and column, and one with
pairs of repeated bins, each triggered four times in mid-frame), so that
updates to several addresses merge and allocate while the queue's head
issues. It catches mutant 110 (an allocation that overwrites an entry still
waiting to be written), which failed with ``readout 5: region 13 bin 13 count
4, expected 1 to 3``. The control draw now catches 16 of 20, and the draw of
all modules still 27 of 30 (``signoff run --only
lock,design,bench,coverage,mutants``, every check passed).

Two more survivors can change no port, and their hand-applied copies pass
every run:

- Mutant 103 keeps an update from merging into entry 0 while another entry
  issues, so the update takes a new entry. The reasoning given here at first,
  that the count is still written once to the same address, is wrong: see
  "Release 2.0" below, where the same mutant (101 there) is shown to count
  a cluster twice.
- Mutant 99 changes the stored kind of a calibration access only while the
  APB side of the link is closed. No access can be pending then, and every
  ``CAL_COMMAND`` loads the kind afresh when it is accepted.

Control mutants 94 and 98, with the reasons above, also remain.

Release 2.0
-----------

The draw of the release 2.0 RTL, with its clock gates, caught 27 of 30
(all modules) and 17 of 20 (control). The six survivors are the kinds that
release 1.3 left: 8 (the readout's return address not cleared at a
readout's start; 1.3's 7), 12 (``judged_valid`` stuck at 1; 11), 28 (bank
0's first entry count without reset; 29), 96 (``cal_active`` set while a
request waits for ``cal_take``; 94 and 98), 97 (``cal_request_write``
inverted during a link clear; 99) and 101 (bank 7's ``head == 0`` stuck at
1 in ``entry_issuing``; 103). Each was applied by hand to a copy of the RTL,
the change checked against the mutated netlist, and run against all 12
bench runs and every unit bench: all passed.

The reasoning above still holds for 8, 12, 28, 96 and 97 with the gates in:
the return address counts on the readout's unit gate, open whenever the
readout is busy; the judged flags stay ungated; the entry count loads only
on an allocation or a merge, both behind the entry's gate; and the two
calibration flags change only while their link is closed or while an older
access cannot be in flight (an apb reset also clears ``CORE_STOP`` before a
new ``CAL_COMMAND`` can be written).

Mutant 101 can change a port. Under it, an update to an address that entry
0 holds, in a cycle where another entry issues, allocates a second entry of
that address; in the next scan cycle both entries match and both take the
update, so the count grows by two. With the queue's head at 1, an empty
queue, the scan pattern of a readout (two scans, three issues, a scan) and
arrivals A, C, D, B, B, B, address B is scanned out as 4 and not 3. The
formal proof of the bin bank asserts that no two mergeable entries hold one
address; it was not run on the mutant. Two unit benches now catch it:

- ``tests/unit/cpr_top_tb.sv``, case ``counts_across_readouts``: frames of
  256 single-pixel photons whose bins all fall in bank 7 at 64 addresses,
  16 readouts while pairs of frames are read and a last one after them; the
  counts of all readouts together must equal the clusters sent. It passes on
  the RTL (8,192 counts) and fails on the mutant: ``region 1 bin 47: 166 in
  the readouts, 160 clusters counted``.
- ``tests/unit/bin_bank_merge_tb.sv``: the directed sequence above at every
  head position, then 20,000 random cycles on five addresses under the
  readout's scan pattern, sent against scanned. It passes on the RTL and
  fails on the mutant (``address 64: scanned 3637, sent 3625``).

The locked bench does not catch it, and the sign-off command's mutant check
runs only that bench at a release, so the score stays 27 of 30 and 17 of
20 and mutant 101 stays listed as a survivor that a unit bench catches.

