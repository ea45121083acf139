Runs
====

Each layout run of ``cpr`` is listed here with the stage that it reached. Slack
is at the slow corner (1.08 V, 125 C) with 5% derates, and hold is the worst
of the slow and fast corners and, once routed, of both modes, as sign-off
reads them. Before the clock tree the clocks are ideal, so
hold figures there are not yet repaired. Overflow is that of global placement
until a run is routed, and that of global routing after it. Area is the
standard-cell area without fill, and without the 1.806 mm2 of the twelve
macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - router DRC
     - cell area (mm2)
     - record
   * - first placement
     - placement
     - -0.12
     - -0.32
     - -0.49
     - 0.099
     - not routed
     - 1.639
     - "First placement"
   * - read registers in channel regions (dropped)
     - placement
     - -0.56
     - -15.05
     - -0.31
     - 0.097
     - not routed
     - 1.641
     - "Read registers at the macro pins"
   * - read registers moved to their pins
     - placement
     - -0.10
     - -0.30
     - -0.49
     - 0.099
     - not routed
     - 1.638
     - "Read registers at the macro pins"
   * - rebuilt from the current netlist
     - placement
     - +0.01
     - 0.00
     - -0.42
     - 0.100
     - not routed
     - 1.641
     - "Rebuild from the current netlist"
   * - clock tree with buffers 200 um apart, grid vias along whole straps
     - global route (failed)
     - +0.57
     - 0.00
     - +0.10
     - 142,748 tracks
     - not routed
     - 1.761
     - "First route to GDS"
   * - first route to GDS
     - GDS
     - +0.34
     - 0.00
     - -1.94 (shift)
     - 0 (2,060 tracks over the adjusted capacity)
     - 0
     - 1.727
     - "First route to GDS", "First sign-off run"
   * - scan_clk delayed into each mux, kept port buffers, scan port delays
     - GDS
     - +0.25
     - 0.00
     - -0.43 (shift)
     - 0 (2,304 tracks over the adjusted capacity)
     - 0
     - 1.739
     - "Shift mode and ports"
   * - scan_clk branches rebuilt, shift hold repaired
     - GDS
     - +0.46
     - 0.00
     - +0.01 (shift, fast)
     - 0 (568 tracks over the adjusted capacity)
     - 0
     - 1.741
     - "Shift mode and ports"
   * - the same, new cells' nets renamed apart from the cells
     - sign-off
     - +0.46
     - 0.00
     - +0.04 (functional, fast)
     - 0
     - 0
     - 1.741
     - "Second sign-off run", "Third and fourth sign-off runs"
   * - core of 2,688.0 x 2,071.44 um at the locked outline (848683b)
     - sign-off
     - +0.48
     - 0.00
     - +0.05 (functional, fast)
     - 0 (637 tracks over the adjusted capacity)
     - 0
     - 1.763
     - "Layout at the locked outline"
   * - the same layout with the eleven-run bench, figures recorded (027772d)
     - sign-off (PASS)
     - +0.48
     - 0.00
     - +0.05 (functional, fast)
     - 0
     - 0
     - 1.763
     - "Mutants to the bars", "Stop-and-restart run"
   * - release 1.0 from a fresh clone (027772d)
     - release sign-off (PASS)
     - +0.48
     - 0.00
     - +0.05 (functional, fast)
     - 0
     - 0
     - 1.763
     - "Release 1.0"
   * - 1.1: face-to-face bin pairs, 40 um between them
     - sign-off slack and electrical
     - +0.13
     - 0.00
     - +0.03 (functional, fast)
     - 0 (4,638 tracks over the adjusted capacity)
     - 0
     - not read
     - "Layout with unturned macros"
   * - 1.1: all bin memories R0, 80 um between the columns
     - GDS (ECO stage failed)
     - -0.01
     - -0.02
     - +0.12
     - 0
     - 0
     - not read
     - "Layout with unturned macros"
   * - 1.1: setup repaired with 0.4 ns in hand
     - GDS
     - +0.18
     - 0.00
     - +0.02 (functional, fast)
     - 0 (2,481 tracks over the adjusted capacity)
     - 0
     - not read
     - "Layout with unturned macros"
   * - 1.1: long reset nets spaced, ECO stage on hold (f4093f0)
     - GDS
     - +0.34
     - 0.00
     - +0.06 (functional, fast)
     - 0 (2,718 tracks over the adjusted capacity)
     - 0
     - 1.793
     - "Layout with unturned macros"
   * - the same layout, figures recorded (031cc46)
     - sign-off (PASS)
     - +0.44
     - 0.00
     - +0.06 (functional, fast)
     - 0
     - 0
     - 1.794
     - "Release 1.1"
   * - release 1.1 from a fresh clone (031cc46)
     - release sign-off (PASS)
     - +0.44
     - 0.00
     - +0.06 (functional, fast)
     - 0
     - 0
     - 1.794
     - "Release 1.1", "Kit's full DRC deck on the release 1.1 layout"
   * - 1.2: spare islands, revision pairs legalized with the rest
     - GDS
     - +0.27
     - 0.00
     - +0.02 (shift, fast)
     - not read
     - 0
     - not read
     - "Layout with spare islands"
   * - 1.2: revision pairs side by side after legalization (195bba4)
     - GDS
     - +0.29
     - 0.00
     - +0.11 (functional, fast)
     - 0 (3,644 tracks over the adjusted capacity)
     - 0
     - 1.832
     - "Layout with spare islands"
   * - the same layout, figures recorded (65ccd48)
     - sign-off (PASS)
     - +0.39
     - 0.00
     - +0.10 (functional, fast)
     - 0
     - 0
     - 1.832
     - "Release 1.2"
   * - release 1.2 from a fresh clone (65ccd48)
     - release sign-off (PASS)
     - +0.39
     - 0.00
     - +0.10 (functional, fast)
     - 0
     - 0
     - 1.832
     - "Release 1.2", "Revision rehearsal", "Kit's full DRC deck on the
       release 1.2 layout"
   * - 1.3: base rebuilt from ``rtl/`` with the revision's diff taken back
       (651efa2)
     - GDS, DEF with 1.2's SHA-256
     - +0.39
     - 0.00
     - +0.10 (functional, fast)
     - 0
     - 0
     - 1.832
     - "Metal revision 0x02 on the release 1.2 base"
   * - 1.3: metal revision 0x02 on that base (651efa2)
     - GDS; sign-off frozen, slack and electrical passed
     - +0.39
     - 0.00
     - +0.10 (functional, fast)
     - not read (28 nets routed in a scratch session)
     - 0
     - 1.832
     - "Metal revision 0x02 on the release 1.2 base"
   * - the same layout, figures recorded (30e97c9)
     - sign-off (PASS)
     - +0.39
     - 0.00
     - +0.10 (functional, fast)
     - not read
     - 0
     - 1.832
     - "Release 1.3"
   * - release 1.3 from a fresh clone (30e97c9)
     - release sign-off (PASS)
     - +0.39
     - 0.00
     - +0.10 (functional, fast)
     - not read
     - 0
     - 1.832
     - "Release 1.3"
   * - release 1.3 again, from the commit whose CI passed (c4efb3c)
     - release sign-off (PASS)
     - +0.39
     - 0.00
     - +0.10 (functional, fast)
     - not read
     - 0
     - 1.832
     - "Release 1.3", "Kit's full DRC deck on the release 1.3 layout"
   * - release 2.0, first layout with the clock gates (995f2ea and 2a0d3d1)
     - sign-off PASS; own clock check failed (core_clk 3.097 ns)
     - +0.45
     - 0.00
     - +0.01 (functional, fast)
     - not read
     - 0
     - 1.781
     - "Release 2.0", section Layouts
   * - release 2.0, clock roots held (099a126), recorded
     - sign-off PASS (record), own checks passed
     - +0.24
     - 0.00
     - +0.12 (functional, fast)
     - not read
     - 0
     - 1.795
     - "Release 2.0"
   * - release 2.0, first release run (e5efb7c), pins placed again
     - release sign-off (PASS); not released
     - +0.24
     - 0.00
     - +0.12 (functional, fast)
     - not read
     - 0
     - 1.795
     - "Release 2.0", section Layouts
   * - release 2.0, pins of release 1.3 (665d4d9)
     - release sign-off (PASS), recorded first; released
     - +0.39
     - 0.00
     - +0.03 (functional, fast)
     - not read
     - 0
     - 1.773
     - "Release 2.0"
   * - release 2.1, clock rule with release 2.0's repair
     - layout, ECO stage
     - +0.26
     - 0.00
     - +0.12 (functional, fast)
     - 4,405 tracks
     - 0
     - not read
     - "Release 2.1", section Layouts
   * - release 2.1, repair under the crosstalk bound
     - layout, ECO stage
     - +0.46
     - 0.00
     - +0.07 (functional, fast)
     - 4,405 tracks
     - 0
     - not read
     - "Release 2.1", section Layouts
   * - release 2.1, keep-out and lower adjustments, fill (c88a777)
     - release sign-off (PASS), recorded first; released
     - +0.46
     - 0.00
     - +0.11 (functional, fast)
     - 84 tracks
     - 0
     - 1.828
     - "Release 2.1"
   * - release 2.2, abort kept after an rx reset, peer sides released on
       their own clocks (9744f96)
     - release sign-off (PASS), recorded first; released
     - +0.47
     - 0.00
     - +0.11 (functional, fast)
     - 63 tracks
     - 0
     - 1.808
     - "Release 2.2"

The targets ``synth``, ``floorplan``, ``place``, ``cts``, ``route``,
``gds`` (the final DEF, netlist and GDS, after the ECO stage),
``layout-image``, ``spares-image`` and ``flow-clean`` come from the fragment
``flow/flow.mk``, and ``revision-rehearsal`` (a metal revision of a scratch
copy of the routed layout) from ``flow/revision.mk``; they run from the
checkout's root, also alone as ``make -f flow/flow.mk gds``. Each target
reruns only the stages after the first one whose settings changed in
content. Release 1.3's metal revision flow is kept in its own commit. The
flow works in ``build/flow``, and it writes the scan chains' shift order to
``build/flow/results/ihp-sg13g2/cpr/base/scan_chains.txt``. Tool versions and
which tool runs each step are in ``tools/README.rst``. ``signoff.csv`` holds
the main figures of the last whole sign-off run, written by the sign-off
command with ``--record``.
