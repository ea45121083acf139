Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each row gives the failing case
that a reviewer showed, its severity, the fix now in the specification (or the
reason for none) and the test or run that covers it. Bench runs are named by
their ``+test`` argument. Rows R1 to R13 are from the first round on the
plan. Rows C1 to C4 are cases of a second reading of the plan. The reset,
link and clock-stop scheme that answers them changed the architecture, so it
was reviewed again in the same way, which gave rows S1 to S9. The floorplan of
release 1.1, with every macro in the kit's orientation, was reviewed in the
same way, which gave rows F1 and F2. Rows F3 to F7 record the other changes
of that release and the faults that its layout runs showed. The spare cells
and metal revision of release 1.2 were reviewed against the planned
metal-only revision (a saturating ``DROPPED_BEATS`` and ``ID`` revision
0x02), which gave the spare-cell rows S1 to S8 in their own section; they
are not the S rows of the reset review. The plan of that revision, release
1.3, was reviewed in the same way in ordinary operation, at limits and mode
changes and against the budgets, which gave rows M1 to M7. The reviewer
traced the patch in the base netlist and found it sound: the drop enable has
three loads, two inside the counter's logic and one towards the pixel
buffer's read.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - Seeds in lanes 0 and 7 decided at their own beat miss column 8k+8
       of the next beat or read a column of row r-2 already overwritten; row
       63 has no row 64.
     - serious
     - Each beat is decided one beat late from two rows plus two beats of
       storage; pixels outside the tile read as zero; a zero row 64 flushes
       the frame.
     - ``clusters`` (photons on columns 7/8 and 15/16 in several rows, rows
       0 and 63, columns 0 and 63)
   * - R2
     - A four-neighbour test takes both pixels of a diagonal tie as seeds;
       "at or above" the threshold against "above".
     - serious
     - Eight-neighbour test, strictly greater towards up-left, up, up-right
       and left, not less towards the other four; strictly above the
       threshold.
     - ``clusters`` (diagonal ties, a pixel equal to the threshold)
   * - R3
     - Two updates to one address one cycle apart: the second merges into
       the entry being issued and its count is lost.
     - serious
     - Merge only into an entry that is not issuing; forwarding covers a
       new entry.
     - the bin bank's count-conservation proof (``make formal``);
       ``workload`` (all counts in one bin) and ``bins``
   * - R4
     - The readout clears eight bins a cycle while the link drains 0.64 word
       a cycle, or none while out_clk is stopped, so cleared counts are lost.
     - serious
     - The scan issues an address only with eight words of room reserved;
       intake goes on; every count lands in exactly one readout.
     - ``readout_stop`` (dense spectrum, out_clk stopped mid-readout, sum over
       consecutive readouts, CRC-32 and word count)
   * - R5
     - The scan-mode reset bypass sat at the synchronizer, so distribution
       flip-flops on the chains drove reset pins during shift.
     - serious
     - Bypass after the distribution stage; see also S1.
     - the scan shift simulation through all 16 chains of the routed
       netlist (``make scan-shift``), which passes (Project checks, section
       Scan shift)
   * - R6
     - Handshakes reset from one side only give phantom commits or readouts
       after a core reset; an apb reset during a trigger tears the transfer
       register.
     - serious
     - Each link is reset as a unit by the link handshake; qualified data
       never changes while its request is visible; the mirror reads stale
       until refreshed; readouts only after the bin clear.
     - ``reset_counts`` (each reset after odd and even numbers of commits and
       readouts, an access and a commit in the first cycle after each reset)
   * - R7
     - A one-sided buffer flush changes several Gray bits at once under the
       other side's synchronizer; ``px_ready`` stays high into a buffer being
       cleared.
     - serious
     - Buffers are reset as a unit through the link; each side clears its
       own pointers on its own clock; see S2 and S3.
     - ``resets`` (rx and core resets alone, at the minimum length,
       in each cycle of a beat transfer, from a random start)
   * - R8
     - 120 um bin channels leave 40 um of rows, so bank logic spills far from
       its read path.
     - serious
     - 200 um bin channels; the centre column narrows to about 790 um.
     - first placement (channel densities and read-register distances from
       the floorplan check)
   * - R9
     - Upright macros turn their Metal4 supply strips parallel to Metal5, so
       a Metal5 grid cannot reach them.
     - serious
     - TopMetal1 straps cross every macro and join each strip by stacked
       vias.
     - first placement (strips reached, counted on the DEF); sign-off grid,
       macros and IR drop on the routed layout
   * - R10
     - A 0.4 ns macro clock lead leaves 0.2 ns of skew for the register tree.
     - serious
     - Macros are clocked with their registers; input hold is met with delay
       cells at the pins.
     - clock tree run: insertion and skew at every corner, macros included;
       hold at the macro pins
   * - R11
     - The west middle cannot hold the pixel buffer and eight multipliers.
     - minor
     - Calibration lanes on the west side of the centre column.
     - first placement (region densities)
   * - R12
     - A commit or readout reaching the core in the cycle of a trigger may be
       taken at this trigger or the next.
     - minor
     - The specification states the window and allows either outcome inside
       it; ``COMMIT_FRAME`` reports the frame at which a commit took effect.
     - ``commit_window``
   * - R13
     - Picking the lane count nearest 100,000 cells could choose 4 lanes.
     - minor, not adopted
     - The requirements accept 4 to 8 lanes; the target follows the lane
       count. The first synthesis gave 61,719 cells at 8 lanes and 48,121 at
       4, so ``LANES`` is 8.
     - first synthesis record

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - C1
     - An apb reset clears the core's end of a handshake asynchronously just
       before the trigger edge that applies a commit, so settings load
       partly; a core reset drops ``px_ready`` at any point of an rx cycle.
     - serious
     - No reset clears flip-flops of another domain while it runs. Each reset
       port gives an early warning on the free core clock, the neighbours
       close their side of the link on their own clocks, and the domain is
       reset 16 cycles later.
     - ``reset_cases`` (apb reset with a commit pending before a trigger;
       core reset with rx traffic)
   * - C2
     - A core reset mid-frame clears the calibration address registers
       inside the macros' hold window and can corrupt stored words.
     - serious
     - The core's early warning holds the calibration enables off from 16
       cycles before the reset until it ends.
     - ``reset_cases`` (core reset mid-frame, calibration read back and
       used)
   * - C3
     - With out_clk stopped and the event buffer full, clusters of a frame
       wait in the cluster queue when a readout starts, and miss it.
     - serious
     - A marker follows the trigger through the pipeline; the scan starts 8
       cycles after it leaves the cluster queue.
     - ``reset_cases`` (20 queued clusters in one bin, readout after the
       trigger)
   * - C4
     - The abort rule "seeds whose three rows have arrived" disagrees with a
       window that decides one beat late.
     - serious
     - The rule is stated by beats: with beat b of row r read last, rows 0 to
       r-2 and beats 0 to b-1 of row r-1 are decided.
     - ``reset_cases`` (rx_clk stops after row 10, new first beat)

Review of the reset, link and clock-stop scheme
-----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - S1
     - The sequencers' flip-flops are on the chains, so a 0 shifted into a
       delay line resets synchronizers and distribution flip-flops in shift.
     - serious
     - In scan mode each sequencer's output is the reset port itself.
     - the scan shift simulation (open)
   * - S2
     - With the usual reset values, a peer that leaves reset first is open
       for one cycle while the core is in reset, and a core side that leaves
       reset first takes a reset value as the peer's acknowledgement.
     - serious
     - The peer's reset sets ``peer_down`` and its synchronizer of
       ``core_down`` to 1; the core's reset clears its synchronizer of
       ``peer_down``.
     - the link and buffer unit testbench (overlapping resets);
       ``resets``
   * - S3
     - A peer clock that returns during a core reset sees stale synchronizers
       and takes beats or gives words while the core is in reset.
     - serious
     - The core's delayed assertion also resets the peer side of each link
       and buffer.
     - the link and buffer unit testbench (core reset while the peer clock is
       stopped)
   * - S4
     - The specification did not say what a core reset does to a pending
       commit, readout or calibration access.
     - serious
     - A link reset cancels them and sets the sticky ``LINK_LOST``; the core
       restarts with the reset settings.
     - ``reset_counts``, ``registers``
   * - S5
     - A write to ``CAL_PIXEL`` while an access is pending could change the
       pixel that the core writes.
     - serious
     - ``CAL_PIXEL`` and ``CAL_WRITE_DATA`` are copied when the command is
       accepted.
     - ``reset_cases``
   * - S6
     - Ports stay open for a few cycles after a reset port falls; ``apb_pready``
       falls during an access when the apb domain is reset.
     - minor
     - The bounds are stated; two-cycle accesses are promised outside an apb
       reset only.
     - ``resets``
   * - S7
     - A trigger that rose while the core clock was stopped is seen at the
       restart.
     - minor
     - The trigger edge is found on the free core clock, with its samples
       reset to 1.
     - ``resets`` (a trigger held across a restart)
   * - S8
     - An apb reset clears ``CORE_STOP``; a core reset during a stop keeps the
       apb link down.
     - minor
     - Both outcomes are stated in the specification.
     - ``reset_cases``
   * - S9
     - A calibration access could meet the read of beat 511 on the memories.
     - minor
     - The calibration unit gives pixel reads priority and starts a mailbox
       access only when no pixel read is in its pipeline.
     - ``reset_cases`` (calibration write between frames)

Release 1.1 floorplan
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - F1
     - The north span between the macro groups holds 91 pins (47 APB
       inputs, 34 APB outputs, 5 clocks, 4 resets and ``frame_trigger``),
       not 82.
     - minor
     - The specification carries the count, and the pins stand about 4 um
       apart.
     - floorplan check, item ``pin_spans`` (91 north, 34 south)
   * - F2
     - The fix for the M2.c1 markers rested on the 2P macro passing in R0
       alone, while the lower macro of every pair was to be MX.
     - minor
     - The whole deck was run on the macros in every orientation before the
       first layout. A 2P macro in two orientations in one layout gives
       M2.c1 in deep mode, so all bin memories are R0 (see F3).
     - Runs, "Macro orientations under the kit's whole DRC deck"
   * - F3
     - Face-to-face bin pairs hold the 2P macro in R0 and MX, which the
       kit's deck flags.
     - serious
     - Bin memories in rows of R0 macros; the south-east lower row faces a
       100 um channel along the core edge.
     - floorplan check, items ``macro_orientation`` and ``macro_pins``; the
       whole deck on the release GDS
   * - F4
     - A 40 um gap between the bin columns is the only way north or south
       for the eastern half of each bin channel, and was the global route's
       tightest spot (127%), with one net detoured to 1,713 um.
     - serious
     - The columns stand 80 um apart.
     - floorplan check, item ``macro_places``; Runs, "Layout with unturned
       macros" (global route)
   * - F5
     - Calibration read data runs round the lower macro of its pair and lost
       0.47 ns between the global-route estimate and extraction.
     - serious
     - Setup is repaired with 0.4 ns in hand in the flow.
     - sign-off slack; Runs, "Layout with unturned macros"
   * - F6
     - A reset net crossing the gap between the bin columns runs 300 um with
       no row for a buffer, and the router's estimate warned of crosstalk on
       it.
     - minor
     - Reset nets longer than 200 um get twice the minimum spacing.
     - Runs, "Layout with unturned macros" (the estimate at global route);
       crosstalk itself is not analysed
   * - F7
     - Unturned, the macros' Metal4 supply strips run parallel to the
       TopMetal1 straps and no stacked via reaches them.
     - serious
     - East-west Metal5 straps over each macro, a VDD and a VSS strap every
       30 um, joined to the strips and to TopMetal1.
     - sign-off grid and ir

Release 1.2 spare cells
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - S1
     - Saturation changes the next state of all 16 counter flip-flops, so the
       resynthesized cones are a whole incrementer with its enable (about 50
       cells) against one XOR2 and one MUX2 an island, and gating the drop
       enable at its driver would also stop the pixel buffer at 0xFFFF.
     - serious
     - The revision's patch is written by hand: an all-ones detect gates
       only the counter's own loads of the drop enable, and the equivalence
       check proves it against the new RTL's synthesized netlist.
     - closed by release 1.3: the patch of island 082's four NAND4, NOR4
       and MUX2 passes sign-off's equiv check against the new RTL's netlist
       and its rtl check against the new RTL (Runs, "Release 1.3"); the
       spares it needs are counted by the floorplan check, item
       ``spare_reach``
   * - S2
     - A 16-bit all-ones detect needs four NAND4, a NOR4 and a gate, and a
       register at a halo or the core edge reaches only one island.
     - serious
     - Four NAND4 and a NOR4 in every island, and islands added where the
       grid leaves a register out of reach.
     - floorplan check, item ``spare_reach`` (gates of each kind within
       170 um of every register)
   * - S3
     - The tie cells' Liberty functions are constants, so keeping the cells
       does not keep the read multiplexer gates behind them, and moving a
       wire would leave ``apb_prdata`` unchanged.
     - serious
     - The eight bit nets are kept through synthesis and held in the layout.
     - Runs, "Revision rehearsal" (a netlist simulation of the revised copy
       reads 0x43505202); floorplan check, item ``revision_pairs``
   * - S4
     - Leaves are clustered by eight, the fanout limit, so a spare flip-flop
       wired to a full leaf in metal gives a fanout of nine, and a metal
       change cannot add a buffer. Reset leaves likewise.
     - serious
     - Spare flip-flops are clocked and reset in the base by the trees of
       their domain; a revision rewires only data and output.
     - floorplan check, item ``spare_ties``; sign-off electrical (fanout on
       clock and reset nets); the clock check with the spare flip-flops in
   * - S5
     - The tree builder stops at a dont_touch flip-flop.
     - serious
     - dont_touch on the spare gates only; the flip-flops are left free and
       every spare is locked once legal.
     - floorplan check, item ``spare_places`` (master and place after
       routing)
   * - S6
     - By the Liberty an island of the first mix was 270 um2, not 250.
     - minor
     - The island is 308.46 um2 by the slow Liberty; the specification
       derives count, area and utilization from it.
     - floorplan check, items ``utilization`` and ``spare_islands``
   * - S7
     - The reset report fails a reset pin with no recovery check unless it
       is tied inactive.
     - minor
     - Moot: spare flip-flops are reset by their domain's tree and timed.
     - reset report (recovery and removal on every reset pin, spares
       included)
   * - S8
     - A metal-only revision cannot add a diode.
     - minor
     - One antenna diode in each island.
     - floorplan check, item ``spare_islands``

Release 1.3 metal revision
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - M1
     - Synthesis is stamped by its RTL's content, so editing ``rtl/`` in
       place makes ``make gds`` lay out the new RTL from scratch and never
       apply the patch. Building the proof's netlist in the flow's folder
       deletes the base database, and building the base from the 1.2 commit
       needs git history that a checkout may lack.
     - serious
     - ``rtl/`` holds the released function and the change is kept as
       ``eco/release_1_3.diff``. The base stage synthesizes a copy with the
       diff taken back and stops unless the routed DEF has the 1.2 SHA-256.
       The new RTL is synthesized in ``build/proof``, and ``make gds`` ends
       at the revised layout.
     - the base stage's digest check (``base-check``) in every ``make gds``;
       Runs, "Metal revision 0x02 on the release 1.2 base" and "Release 1.3"
   * - M2
     - The rehearsal's incremental route put ID bit 1 on Metal4, and the
       1.2 ECO stage's router moved 796 other nets. The router moves
       neighbours and clock trunks whatever their wire type, and a frozen
       list of Metal5 and above cannot see Metal4 and Via3 change.
     - serious
     - The changed nets are routed in a scratch session from the DEF, with
       every other net and the kept part of each changed net held as
       special wiring, on Metal2 and Metal3, and spliced in. Metal4 and Via3
       are in the frozen list. The revision counts other nets whose wiring
       changed.
     - sign-off frozen (Metal4, Via3 and above unchanged); the revision's
       wiring comparison (0 other nets), seen to fail on a copy with one
       other net moved
   * - M3
     - The clock, reset, TopMetal2, scan, four-state and worst-path checks
       read the flow's final files, and the floorplan check's spare ties and
       revision value fail by construction on a revision.
     - minor
     - Every own check reads the revised database. The floorplan check
       judges the base placement with revision 0x01, and the final layout
       in a second pass with the used spares and revision 0x02.
     - own checks of the release run; floorplan check's second pass, seen
       to fail with no used spares named, with 0x01 expected and with an
       unused spare named
   * - M4
     - The revision script wrote its own database, DEF and netlist but no
       GDS, while the views expect the flow's final files.
     - minor
     - The revised database is the fill stage's database of the flow
       variant ``revision``, and the flow's report and GDS stages run on it.
     - ``make gds``, ``make views`` and sign-off read the variant's final
       files
   * - M5
     - The record check holds 1.2's figures only.
     - minor
     - A ``--record`` run of the revised layout before the release run.
     - Runs, "Release 1.3"
   * - M6
     - The 1.2 plan stated a 160 um pitch and about 120 islands.
     - minor
     - The 1.2 section states the grid as built: 140 um reach, 125 islands.
     - Specification, "Spare cells and metal revision"
   * - M7
     - The saturation test needs 65,536 rx_clk cycles, about twice the
       stop-and-restart run, and gate simulation repeats it.
     - minor
     - The bench is measured against the sign-off command's budget with the
       new test in it.
     - bench ``dropped_saturation``; Runs, "Release 1.3" (run times)


Release 2.0 power recovery
--------------------------

The clock-gating plan of release 2.0 was reviewed against the release 1.3
RTL and sign-off's power and timing of the 1.3 layout, in ordinary
operation, at mode changes and against the budgets. Two serious faults and
four minor ones were found; each fix is in the plan and in the design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - P1
     - Gates keyed to a pixel beat miss the nine flush commands after beat
       511, which load zeros into the lanes and decide row 63, and a
       calibration mailbox write between frames, which uses the same
       macro-pin registers: row 63's events and spectra would be wrong in
       every frame, and a mailbox write lost while ``CAL_BUSY`` clears.
     - serious
     - Each stage is gated on its own input valid for every command kind;
       valid, kind and last flags stay ungated; the macro-pin registers
       load on command accepted or mailbox start; the read words keep their
       gate on the read strobe.
     - bench ``clusters`` (row-63 seeds, the corner decided by the ninth
       flush; failed with 134 errors on an RTL copy whose lanes load on
       beats only) and ``registers`` (a mailbox write and read-back with no
       frame in flight; failed on a copy whose macro pins load on pixel
       commands only); the cluster pipeline unit bench failed on both
       copies too
   * - P2
     - A unit enable that covers loads but not clears: the readout's done
       flag falls on the edge after busy falls, so with "requested or
       running" it stays set and the next readout completes at once; the
       bridge's flags and the APB mirror are cleared by the link clear.
     - serious
     - The readout gate's enable holds the cycle after busy falls; the
       bridge's pending and acknowledge flags stay ungated and only its
       data words are gated, each on its exact load term, the link clear
       included.
     - unit bench ``cpr_top_tb``: ``readouts_back_to_back`` (88 checks;
       failed on a copy whose done flag is kept), ``mirror_core_reset`` (154
       checks; failed on a copy whose mirror words are not cleared) and
       ``mirror_apb_reset``
   * - P3
     - The power breakdown was partly wrong: the command register loads on
       every command, the pipeline sees a command in about 11% of cycles,
       about 600 bin-bank registers and 250 spare flip-flops are clocked
       every cycle.
     - minor
     - Breakdown restated from sign-off's per-instance power; target 48 mW.
     - Runs, "Power of release 1.3"; ``scripts/power_report.py``
   * - P4
     - A second gate below a bank's existing gate adds 0.16 to 0.27 ns of
       insertion at slow against 0.233 ns of margin to 3.0 ns.
     - minor
     - At most one gate below the root gate; new enables fold into the
       bank's existing gate.
     - ``scripts/gating_report.py`` (gates behind gates); clock check
       (core_clk insertion at most 3.0 ns)
   * - P5
     - A gated counter keeps its count: the output arbiter's turn counter
       is not reset, so after a closed gate the next turn may differ.
     - minor
     - Allowed, since the interface leaves that order free; a gated state
       gives the interface's stated outcome when its gate opens. In the
       design the turn counter (``event_run``) stays ungated, and only the
       arbiter's event and readout slots are gated, so the order is that
       of release 1.3.
     - the locked bench's event and readout checks, which pass at RTL and
       in gate simulation
   * - P6
     - A spare clock gate and a tie-high in each island cost about
       4,760 um2 against 0.04% of headroom under the 63% ceiling.
     - minor
     - No tie-high: a revision takes a 1 from a spare inverter on the
       tie-low; the gates are paid for by the enable multiplexers that
       gating removed.
     - floorplan check (utilization, spare islands and ties); revision
       rehearsal (island 000's gate enabled from its inverter, its
       flip-flops then clocked and timed)

Release 2.1 crosstalk, clock rule and fill
------------------------------------------

The release 2.1 plan (clock routing rule, crosstalk bound and its repair,
fill, derated timing models) was reviewed against the requirements, the
release 2.0 layout and its sign-off parasitics, and the trial runs on that
layout. Two serious and three minor faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - X1
     - The extraction rules give a coupling capacitance only at the minimum
       spacing. On Metal2 over substrate a neighbour at 0.21 um couples
       0.118 fF/um; at 0.42 um the coupling reads 0 and the ground term rises
       from 0.041 fF/um (isolated wire) to 0.084 fF/um. A double-spaced net
       therefore drops out of the bound and the glitch share by bookkeeping,
       while about 0.043 fF/um of real coupling per side stays. Net30288 of
       release 2.0 (40 fF of coupling, 0.040 ns of its hold under the bound)
       would read some 0.015 ns better under the bound once spaced than a
       physical bound gives.
     - serious
     - Not fixed. The bound reads sign-off's parasitics as the method
       defines it, and the integration notes and the README state that a
       spaced wire's coupling is booked as ground. A correction that books
       the rise of ground over the isolated wire as coupling would flag every
       ruled net (0.52 of the ground of a wire with both neighbours at the
       rule), so it needs a driver-aware glitch bound, which is open.
     - none; open item
   * - X2
     - The kit's fill generator, unchanged, leaves Metal1 to Metal5 under
       their 35% global minimum (23 to 34% on the release 2.0 GDS) and
       Metal2 to Metal5 under the 25% window minimum (13.6% worst), since its
       pattern covers at most half of the open space and keeps 1.5 to 2 um
       from other metal.
     - serious
     - Metal1 to Metal5 are filled by the flow's density fill with the
       block's own shapes (flow/fill.json), written into the database; the
       kit's generator fills Activ, GatPoly and TopMetal1. The extractor does
       not read fill, so its timing effect is bounded with the metal fill
       taken as grounded wiring, and stated as an estimate.
     - ``make density`` (the kit's density deck, rule by rule),
       ``make fill-count``, ``make fill-timing``
   * - X3
     - The repair spaces the clock leaf nets of paths that fail the bound,
       while the plan keeps leaf nets on the default rule.
     - minor
     - Stated: such leaves carry ``signal_spacing`` and are counted in the
       clock tree report's wire per rule; the clock check judges insertion
       and skew after the repair.
     - clock tree report (wire per rule), project clock check
   * - X4
     - A metal revision's new Metal2 and Metal3 wires can land on or within
       0.42 um of the base's fill.
     - minor
     - The revision takes the metal fill out before routing and draws it
       again with the same rules once the moved nets are routed, reporting
       the shapes kept, removed and drawn anew per layer; the rehearsal's
       GDS is filled, put through the density deck and sign-off's DRC and
       LVS.
     - ``make revision-rehearsal``
   * - X5
     - The glitch classes left out the ``scan_mode`` nets, which select the
       clock multiplexers and enable the root gate's test input; a glitch
       there switches a whole domain's clock.
     - minor
     - A class of its own, from the port through buffers and inverters, in
       the bound and in the repair.
     - ``make crosstalk-bound`` (scan_mode class)

Release 2.2 abort and reset release
-----------------------------------

The release 2.2 change (an rx link closure held until its abort, the peer
sides released through their own domain's chain) was reviewed against the
requirements, the Interface chapter's rules on aborted frames and resets,
and the reset report of the new layout. Two serious faults of release 2.1
led to it, and one minor fault remains.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - A1
     - While a held event output keeps the command register full, the rx
       link can close and open again before frame control next looks at
       it. No abort is issued, and the beats taken after the rx reset are
       read as the rest of the frame, giving events for seeds that no frame
       holds and no count of the dropped beats.
     - serious
     - Frame control keeps the closure in ``link_closed`` until the abort
       issues. No other one-time condition of the core is sampled only when
       a slot is free.
     - top-level unit bench, the five ``rx_reset_*`` cases at 8 and 4 lanes
       (each failed on release 2.1's RTL)
   * - A2
     - The core's delayed assertion released the peer side of each link on
       core_clk, so 55 flip-flops of rx, out and apb had no removal check,
       and the reset report printed them as information.
     - serious
     - The peer sides are released by a distribution stage on their own
       clock (the rx and out chains take both assertions, apb has a peer
       chain), and the reset report fails on any reset pin without a removal
       check but the 12 release stages it names.
     - reset report; link unit bench (release on the third edge of the
       peer's own clock); top-level unit bench
       ``core_reset_peer_clocks_stopped``
   * - A3
     - A new base keeps the revision byte of ``ID`` at 0x02, so software
       cannot tell release 2.2 from 2.1 by ``ID``.
     - minor
     - Not fixed. The revision byte counts metal revisions of a base, and
       the locked testbench expects 0x02 of a base; the README names the
       release.
     - none; open item
