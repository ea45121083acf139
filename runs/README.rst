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
     - ``first_placement.rst``
   * - read registers in channel regions (dropped)
     - placement
     - -0.56
     - -15.05
     - -0.31
     - 0.097
     - not routed
     - 1.641
     - ``read_registers.rst``
   * - read registers moved to their pins
     - placement
     - -0.10
     - -0.30
     - -0.49
     - 0.099
     - not routed
     - 1.638
     - ``read_registers.rst``
   * - rebuilt from the current netlist
     - placement
     - +0.01
     - 0.00
     - -0.42
     - 0.100
     - not routed
     - 1.641
     - ``rebuild.rst``
   * - clock tree with buffers 200 um apart, grid vias along whole straps
     - global route (failed)
     - +0.57
     - 0.00
     - +0.10
     - 142,748 tracks
     - not routed
     - 1.761
     - ``route_first.rst``
   * - first route to GDS
     - GDS
     - +0.34
     - 0.00
     - -1.94 (shift)
     - 0 (2,060 tracks over the adjusted capacity)
     - 0
     - 1.727
     - ``route_first.rst``, ``signoff_first.rst``
   * - scan_clk delayed into each mux, kept port buffers, scan port delays
     - GDS
     - +0.25
     - 0.00
     - -0.43 (shift)
     - 0 (2,304 tracks over the adjusted capacity)
     - 0
     - 1.739
     - ``shift_mode.rst``
   * - scan_clk branches rebuilt, shift hold repaired
     - GDS
     - +0.46
     - 0.00
     - +0.01 (shift, fast)
     - 0 (568 tracks over the adjusted capacity)
     - 0
     - 1.741
     - ``shift_mode.rst``
   * - the same, new cells' nets renamed apart from the cells
     - sign-off
     - +0.46
     - 0.00
     - +0.04 (functional, fast)
     - 0
     - 0
     - 1.741
     - ``signoff_second.rst``, ``signoff_third.rst``

The targets ``synth``, ``floorplan``, ``place``, ``cts``, ``route``, ``gds``
(final DEF, netlist and GDS), ``layout-image`` and ``flow-clean`` come from
the fragment ``flow/flow.mk`` and run from the checkout's root, also alone as
``make -f flow/flow.mk gds``. Each target reruns only the stages after the
first one whose settings changed. The flow works in ``build/flow``, and it
writes the scan chains' shift order to
``build/flow/results/ihp-sg13g2/cpr/base/scan_chains.txt``. Tool versions and
which tool runs each step are in ``tools/README.rst``. ``signoff.csv`` holds
the main figures of the last whole sign-off run, written by the sign-off
command with ``--record``.
