First placement
===============

The first synthesis of the full RTL (``LANES`` = 8, commit ef3626d with the
pipeline units then in the working tree) was taken through floorplan, power
grid, scan replacement and placement with ``make place``. Synthesis ran at the
slow corner with the memories' slow views and gave 60,921 cells, 16,191 of
them flip-flops and 160 of them register-bank clock gates, for 1.288 mm2 of
standard cells. Its layout estimate met 8.0 ns with 0.10 ns to spare.

Floorplan
---------

The core is rounded to the cell grid of 0.48 um sites and 3.78 um rows:
5,730 sites by 560 rows, 2,750.4 x 2,116.8 um (5.822 mm2). The ring margin is
84 sites (40.32 um) at the sides and 11 rows (41.58 um) at top and bottom,
because the floorplan tool snaps the core's lower-left corner to that grid.
The die is 2,831.04 x 2,199.96 um.

.. list-table::
   :header-rows: 1

   * - macros
     - size upright (um)
     - x of lower-left corners (um)
     - y (um)
     - orientation
   * - calibration, pairs NW and SW
     - 191.34 x 784.48
     - 40.32, 411.66 (channel 180)
     - 1,373.90 north, 41.58 south
     - R90 west of the channel, MXR90 east of it
   * - bin banks 0 to 3 north-east, 4 to 7 south-east
     - 219.77 x 685.49
     - 1,471.64, 1,891.41, 2,151.18, 2,570.95 (channels 200, pairs 40 apart)
     - 1,472.89 north, 41.58 south
     - R90, MXR90, R90, MXR90

The macros' pins sit on the bottom edge of their LEF, so R90 turns them east
and MXR90 west, each towards its channel. The bin group is 4 x 219.77 +
2 x 200 + 40 = 1,319.08 um wide and ends at the core's east edge. With 40 um
halos this leaves a free span of 788.6 um on the north and south edges
(x from 643.00 to 1,431.64), a west middle of 467.8 um (y from 866.06 to
1,333.90) and an east middle of 665.8 um (y from 767.07 to 1,432.89). The
pins are placed in these spans by side.

The power grid has Metal1 rails, Metal5 straps of 1.6 um over every fifth rail
(alternately VDD and VSS, 18.9 um apart), TopMetal1 straps of 4 um every 15 um
that also cross the macros, and a ring of 10 um on Metal5 and TopMetal1. The
macros' horizontal Metal4 strips are reached from TopMetal1 by stacked vias.
Every one of the 1,696 strips of the twelve macros has at least one, counted
on this floorplan's DEF. The grid builder leaves out the stacks from Metal1 to
TopMetal1 on rails already joined by a Metal5 strap, and warns of
338 stacks that it cannot build where a TopMetal1 strap overlaps an edge by
under 1 um: 40 on each of bin macros 0, 1, 4 and 5, and 178 on the rails at the
west edge of the calibration channels.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - flip-flops replaced by ``sg13g2_sdfrbp_1``
     - 16,189, every flip-flop of the layout (see "Rebuild from the current netlist")
   * - cell area after scan replacement and placement
     - 1.639 mm2
   * - utilization (cells and macros over the core)
     - 59.2%
   * - final overflow of global placement
     - 0.099
   * - setup WNS / TNS, slow corner, ideal clocks
     - -0.12 / -0.32 ns, 3 endpoints
   * - worst hold, before any hold repair
     - -0.49 ns, 260 endpoints
   * - slew, capacitance and fanout violations
     - 0
   * - time for ``make place`` from synthesis, 8 threads
     - 5.5 min

The three setup misses are products in the calibration lanes
(``high_product_q``), 7.50 ns of arrival against 7.38 ns required. The scan
flip-flop's setup time (0.38 ns) is what the synthesis estimate did not
include. The hold misses are at the macros' inputs, whose hold time is
0.93 ns at the slow corner. Both are for the clock tree and repair stages.

The floorplan check on the placed DEF::

   PASS outline              core 2750.40 x 2116.80 um, ring margins 40.32 41.58 40.32 41.58 um
   PASS utilization          59.2% (cells 1.639 mm2, macros 1.806 mm2, core 5.822 mm2; aim 59.0 to 65.0%)
   PASS macro_pins           pins not facing a partner across a channel of 180.0 200.0 um: 0
   PASS macro_halo           halo other than 40.0 um: 0 ; cells inside a halo: 0
   PASS pin_sides            322 ports, on the wrong side: 0
   PASS scan_flops           16189 scan flip-flops, 0 plain ones
   FAIL read_registers       384 flip-flops on macro outputs, farther than a channel width from their pin: 4
   PASS densities            limit 0.90: west_middle 0.51, centre 0.48, east_middle 0.51, channel_1691.41_1472.89 0.45, ...

Every bin bank's read-data flip-flops lie within 200 um of their macro pins,
and the channels are 43% to 48% full, so the bank logic stays in its channel.
Four read-data flip-flops of calibration macro 3
(``g_macro[3].u_read_word.data_out``, bits 19, 27, 50 and 58) were placed
236 to 263 um from their pins. "Read registers at the macro pins" tells how the flow now
holds every read-data flip-flop at its pin.

The early sign-off run on the DEF (``signoff run signoff/cpr.toml --early``)
gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed, in both
modes: 73,995 timed endpoints, 12 exceptions, and the reset ports timed by
their ``set_max_delay`` alone.

The check fails as it should on a copy of this DEF with ``px_data[0]`` moved to
the east edge::

   FAIL pin_sides            322 ports, on the wrong side: 1 {px_data[0] east (not west)}

and on a missing DEF (``FAIL input``), each with exit code 1.

Not yet checked
---------------

- The scan chains are not stitched: each scan flip-flop feeds its own output
  back, and ``scan_in`` and ``scan_out`` have no delays in the functional
  mode, so the check does not look at chains yet.
- The flow times the functional mode only. Shift paths get no repair.
- Nothing was routed, so router DRC, antennas and IR drop are open, and the
  grid has not been through the sign-off grid and macros checks.
- The utilization is below the planned 62% because synthesis gave 1.29 mm2
  of cells instead of the planned 1.80 mm2. Scan replacement brought it to
  59%.
