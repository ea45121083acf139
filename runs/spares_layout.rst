Layout with spare islands
=========================

Release 1.2 adds spare-cell islands and the metal revision cells to the
layout of release 1.1. The floorplan, the power grid and the flow's margins
stay. This record covers how the islands were placed and the two layouts
that followed.

Grid and reach
--------------

Each register must have every kind of spare within 170 um, counted cell by
cell (the floorplan check's item ``spare_reach``). Before the stage was
written, three grids were tried on the global placement of release 1.1 by a
scratch script, not kept in the project, that measured the Manhattan
distance from every register to the nearest island centre.

.. list-table::
   :header-rows: 1

   * - grid
     - islands
     - farthest register (um)
     - registers beyond 150 um
   * - square, 160 um, points moved up to 80 um into free rows
     - 175
     - not measured
     - not measured
   * - square, 160 um, points moved up to 30 um
     - 137
     - 186.7
     - 264
   * - turned by 45 degrees, 140 um reach, points moved up to 30 um,
       then islands added for registers beyond 150 um
     - 125
     - 149.4
     - 0

A square grid of pitch 160 um reaches 160 um only in open rows. The
channels between the macros (60 to 120 um of rows) and the rows along the
core edge fall between its points, and moving points into them lines the
halos with islands. The turned grid covers a diamond from each point,
which is the shape of Manhattan reach, with a third fewer points for the
same reach. The islands added for the registers that it leaves beyond
150 um sit in the channels and along the west edge. The stage tries eight
origins of the grid and keeps the one that needs the fewest islands (125 of
125 to 132 on this layout).

At 125 islands of 308.46 um2 the spares take 38,556 um2, and placed
utilization is 62.96% against the 63% limit. Six tie-low cells an island,
one for every eight inputs, would have taken 43,100 um2 and 63.04%. One
tie-low holds all 48 inputs instead: its net is constant, the static timer
applies no fanout limit to it, and sign-off's electrical check passed with
it (below). The net is dont_touch, so that no repair buffers it; the
repair names the 125 nets as constants that it leaves as they are (Log
excerpts, section "Spare islands").

Layouts
-------

The first layout legalized the revision pairs with the rest of the
placement, which parted seven of the eight pairs by 11.5 to 15.8 um
(floorplan check, ``revision_pairs``, limit 10 um). The second sets each
pair again side by side in the nearest gap beside its read multiplexer gate
once the placement is legal, and then locks the spares and the pairs.

.. list-table::
   :header-rows: 1

   * - layout
     - setup (ns)
     - hold (ns)
     - ECO stage
     - floorplan check
   * - revision pairs legalized with the rest
     - +0.274
     - +0.019 (shift, fast)
     - no change
     - ``revision_pairs`` failed
   * - revision pairs set side by side after legalization (195bba4)
     - +0.290
     - +0.113 (functional, fast)
     - 3,492 hold cells, 11 resized, 0 router and antenna violations
     - all passed

Slack is that of the ECO stage's own extraction. Before the ECO stage the
second layout's fast-corner hold was +0.004 ns, under the stage's +0.01 ns,
and one pin was 0.1% over its capacitance limit at the slow corner.

A whole sign-off run on the second layout (not recorded, since the flow and
the documents were still changing) passed every check but ``record``, whose
area, power, wire length and excepted endpoints moved with the spares:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       14 of 18 items passed
           fail cell_area_um2: 1.8321e+06, recorded as 1.7938e+06
           fail excepted_endpoints: 9410, recorded as 8910
           fail power_mw: 64.054, recorded as 62.502
           fail wire_length_um: 6.381e+06, recorded as 6.1119e+06

The 500 new excepted endpoints are the spare flip-flops' tied data and scan
inputs. The spares add 1.55 mW at the typical corner, most of it the clock
power of 250 flip-flops and their leaves.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - with spares (195bba4)
   * - setup, func, slow (ns)
     - +0.443
     - +0.388
   * - hold, worst (ns)
     - +0.059
     - +0.104
   * - core_clk insertion / skew, slow (ns)
     - 2.768 / 0.394
     - 2.767 / 0.378
   * - core_clk clock pins
     - 13,592
     - 13,836 (244 spare flip-flops)
   * - worst recovery / removal, reset report (ns)
     - +0.746 / +0.196
     - +1.251 / +0.212
   * - placed utilization
     - 62.2%
     - 62.96%
   * - cell area (mm2)
     - 1.794
     - 1.832
   * - wire length (m)
     - 6.11
     - 6.38
   * - power, typical (mW)
     - 62.5
     - 64.1

The router's crosstalk estimate at global route stands as in release 1.1:
78 reset nets longer than 200 um get twice the spacing (64 before, the
spare flip-flops' resets added), and the estimate names no net at the
warning level (19 found below it, against 14; Log excerpts, section "Spare
islands")::

   reset nets: 78 of 2708 longer than 200 um get double spacing

During the ECO stage's repair, with the wires of the changed nets removed,
it again warned about 15 reset nets, as it did in release 1.1. Crosstalk
was not analysed beyond these estimates.
