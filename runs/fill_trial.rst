Fill trial on the release 2.0 layout
====================================

The release 2.0 layout, unfilled, was filled with the kit's fill generator
and measured with the kit's density deck::

   make fill FILL_INPUT=6_final.gds FILL_DEF=6_final.def FILL_JOBS=1 \
     FILL_OUTPUT=build/fill_make/6_final_filled.gds
   make density DENSITY_INPUT=6_final_filled.gds DENSITY_THREADS=1
   make fill-timing FILL_OUTPUT=6_final_filled.gds FILL_DEF=6_final.def \
     FILL_TIMING_DB=6_final.odb

The inputs are the release's final GDS, DEF and database. The density and
timing figures come from the GDS of an earlier manual run of the same
scripts on the same tiles. Its count report matches that of ``make fill``
in every shape count and area. Every owned layer
got fill and the count check passed, but the density check failed: the
global minimum of 35% is missed on Metal1 to Metal5, and the 25% window
minimum on Metal2 to Metal5. Activ, GatPoly and TopMetal1 pass every rule.

Fill
----

The generator fills only inside a seal ring, so each pass runs on scratch
copies of 4 x 3 tiles. Each copy holds the layers that its pass reads, a
temporary EdgeSeal frame around its tile, no-fill markers on Activ to
Metal4 over the macro outlines of the DEF, and a TopMetal2 no-fill marker
over the whole tile. A tile's frame reaches 20 um past its core, and each
fill cell is kept from the one tile whose core holds its lower-left corner.
The block's frame lies 5 um inside the die. The fill cells are copied into
the top cell as ``cpr_<kit's cell name>`` instances.

A first Activ and GatPoly pass over the whole die, in one copy, held
4.3 GB of resident memory two minutes after it started. It reached 22.6 GB
at four minutes and 28.3 GB ten seconds later. It ignored the first stop
signal and was killed about 40 s after that, so it was over 16 GB for about
a minute. The tiles peaked at 4.0 GB (Activ and
GatPoly), 0.94 GB (metal) and 0.42 GB (TopMetal1). The tiled TopMetal pass
gave the same 163 fill shapes as a pass over the whole die. The metal pass
on 3 x 3 tiles gave the same 364,525 fill cells, at the same places, as on
4 x 3 tiles. The Activ and GatPoly pass did too, with 79,346
fill cells (4.9 GB at most on a 3 x 3 tile).

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 16 14 16

   * - layer
     - fill shapes
     - fill area (um2)
     - over macros
     - in halos
     - verdict
   * - Activ
     - 39,673
     - 458,620
     - 0
     - 34,377
     - pass
   * - GatPoly
     - 39,673
     - 277,711
     - 0
     - 34,362
     - pass
   * - Metal1
     - 48,857
     - 475,075
     - 0
     - 42,813
     - pass
   * - Metal2
     - 84,644
     - 353,789
     - 0
     - 33,960
     - pass
   * - Metal3
     - 51,460
     - 298,525
     - 0
     - 26,335
     - pass
   * - Metal4
     - 60,522
     - 262,497
     - 0
     - 23,560
     - pass
   * - Metal5
     - 119,042
     - 639,977
     - 59,883
     - 22,201
     - pass
   * - TopMetal1
     - 163
     - 8,150
     - 68
     - 27
     - pass
   * - TopMetal2, EdgeSeal
     - 0
     -
     -
     -
     - pass

TopMetal1 gets almost no fill. The straps are 4 um wide with 11 um gaps,
so a gap is exactly 5 um wide once the 3 um fill clearance is taken off both
sides. The generator's fixed 8.05 um step seldom lands a 5 um fill in such a
gap, and all 163 fill shapes lie in the 18 um strip between the last strap
pair and the east ring. TopMetal1 still passes at 27.1%.

With one job, ``make fill`` took about 1,810 s: 2 min to prepare the
copies, 1,617 s for the 36 generator runs (Activ and GatPoly 1,301 s, metal
278 s, TopMetal 38 s), and 21 s each to merge and count. The GDS grew from
139 to 158 MB. With three jobs and the metal pass left to the flow, as
the flow now runs it, the Activ, GatPoly and TopMetal1 fill of release 2.1
took about 10 minutes.

Density
-------

The kit's density deck took 1,247 s on the unfilled GDS and 1,244 s on
the filled one, each on one thread. The report's window scan
added about 3.5 minutes. The deck reports only the windows that fail, so
the lowest window of a passing rule comes from the report's own scan of
the same 800 um windows. The scan's global densities agree with the deck's
to 0.02%, and its lowest windows agree with the deck's markers.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 16 12 12

   * - layer
     - global before (%)
     - global after (%)
     - lowest window before (%)
     - lowest window after (%)
     - limits (%)
     - after
   * - Activ
     - 30.11
     - 37.80
     - 25.02
     - 36.02
     - 35 to 55, window 25 to 65
     - pass
   * - GatPoly
     - 17.59
     - 22.25
     - 14.44
     - 21.14
     - 15
     - pass
   * - Metal1
     - 26.39
     - 34.36
     - 20.75
     - 31.89
     - 35 to 60, window 25 to 75
     - fails M1.j
   * - Metal2
     - 17.43
     - 23.36
     - 10.50
     - 13.64
     - 35 to 60, window 25 to 75
     - fails M2.j, 21 windows
   * - Metal3
     - 20.07
     - 25.08
     - 13.02
     - 13.86
     - 35 to 60, window 25 to 75
     - fails M3.j, 19 windows
   * - Metal4
     - 20.48
     - 24.88
     - 12.31
     - 14.03
     - 35 to 60, window 25 to 75
     - fails M4.j, 19 windows
   * - Metal5
     - 13.80
     - 24.53
     - 9.94
     - 17.89
     - 35 to 60, window 25 to 75
     - fails M5.j, 19 windows
   * - TopMetal1
     - 26.95
     - 27.09
     - 26.05
     - 26.05
     - 25 to 70
     - pass

Every slit rule and LBE.i pass. TopMetal2 is at 0%, and its rules are
listed as the chip's. The lowest metal windows start at x 0 or 400 um
and y 800 um, west of the block's middle.

The generator's metal pattern (1 um squares at 2.5 um, 3.5 um squares at
5 um) covers at most 49% of open area. It does not bring Metal2 to Metal5
near 35% on this block. The macros take up 30% of its area and get no fill
below Metal5, and the routing leaves the free space in small pieces. The
generator's spacing can be set only in its dialog, not in batch mode.
Meeting these rules needs a decision outside this trial: a denser fill
than the kit's default pattern, or an agreement that the global metal
minimums are judged on the chip as TopMetal2's are.

Timing
------

The extractor reads a DEF's ``FILLS`` into the database but ignores them. In
a two-cell probe, a 239 um Metal1 net kept 20.49 fF with 40 fill
rectangles beside and above it. It reached 28.16 fF when the same
rectangles were VSS special wiring. ``make fill-timing`` therefore writes a
copy of the DEF in which every metal fill shape (364,688) is VSS wiring.
It extracts both DEFs with the rules and cut resistances that sign-off
uses, scales the slow and fast corners as ``make views`` does, and times
them with the worst-paths script. Grounded fill couples more than floating
fill, so the figures below are an upper bound and an estimate, not sign-off
figures.

The unfilled extraction matched sign-off's typical SPEF in every line but
the date. The whole target took 114 s. Worst slack per mode, corner and
check, over every path group of the worst-paths report, in ns:

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 20 18 20

   * - mode
     - corner
     - check
     - without fill
     - fill as VSS
     - change
   * - func
     - slow
     - setup
     - +0.386
     - +0.353
     - -0.033
   * - func
     - fast
     - hold
     - +0.033
     - +0.044
     - +0.011
   * - func
     - slow
     - hold
     - +0.136
     - +0.137
     - +0.001
   * - func
     - fast
     - setup
     - +3.195
     - +3.189
     - -0.006
   * - shift
     - slow
     - setup
     - +2.785
     - +2.736
     - -0.049
   * - shift
     - fast
     - hold
     - +0.062
     - +0.060
     - -0.002
   * - shift
     - slow
     - hold
     - +0.196
     - +0.199
     - +0.003
   * - shift
     - fast
     - setup
     - +7.154
     - +7.138
     - -0.016

The fill adds 12.52 pF to the 921.52 pF of all nets (1.4%). It adds
capacitance to 42,701 of 84,439 nets. The median net gains nothing, and
1% of nets gain 3.0 fF or more. The largest gain is 32.28 fF, on
``g_bank[6].u_bin_bank.read_captured[31]`` (109.89 to 142.18 fF). The
largest relative gain is 58.7%, on ``net2440`` (3.59 to 5.70 fF). Every
slack stays positive, and the worst setup slack drops by 33 ps at most in
``func``. The worst fast hold slack grows by 11 ps, because the added load
slows the data side of the former worst path, into calibration macro 3's
address. The new
worst path ends at calibration macro 0's data input.

Not run
-------

- The kit's whole DRC deck on the filled GDS, which is left to a later run.
  As a spot check, its Activ, GatPoly, Cont, NWell, pSD, metal and filler
  tables ran on four clips of the filled GDS, each 150 to 200 um across:
  a corner of bin 5's macro and its halo, the middle of the logic, the
  east edge with the TopMetal1 fill, and the channel between calibration
  macros 2 and 3 at the west edge. Each clip took 8 to 24 s. No marker lay
  more than 2 um inside a clip's edge. The markers at the edges come from
  the cut itself.
  A clip with one Metal2 fill square planted 0.2 um from a wire gave one
  M2Fil.c marker inside it.
- ``make fill`` with two jobs.
- A first ``make fill`` run crashed in the merge step (segmentation fault)
  after all 36 generator runs passed. The merge freed each scratch layout
  while handles to its cells were still open. It now keeps them open, and
  its result matched the manual merge of the same tiles, layer for layer.

Checks seen to fail
-------------------

``make fill-count`` failed on the unfilled GDS, where no owned layer has
fill. It failed on a copy of the filled GDS with one 5 x 10 um TopMetal2
fill shape (``TopMetal2 holds 1 shapes``). It failed on a copy with one
1 um Metal2 fill square inside bin 0's macro (``Metal2 has 1 fill shapes
inside a macro footprint``). ``make density`` failed on the unfilled GDS, on
AFil.g and on the global and window minimums of Metal1 to Metal5. It also
failed with no run folder and no GDS, where every rule was reported as not
run. With the line of one passing rule (AFil.g) taken out of the filled
run's log, the first version of the report still passed that rule, because
its name is the start of AFil.g1's. The rule's line is now matched whole,
and the same log then gave ``AFil.g ... FAIL (rule not run)``.
