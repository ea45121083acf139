Runs
====

Each layout run of ``cpr`` is listed here with the stage that it reached. Slack
is at the slow corner (1.08 V, 125 C) with 5% derates. Before the clock tree
the clocks are ideal, so hold figures there are not yet repaired. Area is the
standard-cell area, without the 1.806 mm2 of the twelve macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - placement overflow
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

The targets ``synth``, ``floorplan``, ``place`` and ``flow-clean`` come from
the fragment ``flow/flow.mk`` and run from the checkout's root, also alone as
``make -f flow/flow.mk place``. The flow works in ``build/flow``. Tool versions
and which tool runs each step are in ``tools/README.rst``.
