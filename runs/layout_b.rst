.. ============================================================================
.. layout_b.rst : layout runs B to E, trees to routing
.. ============================================================================

====================
Layout Runs B to E
====================

1. Run B
========

Run B carried both levels from detailed placement through the clock trees,
hold repair in both modes and routing, with 8 threads, on the netlists of
24,988 and 34,622 cells. The partition reached its final database, GDS and
views. The top stopped in detailed routing.

1.1 Partition
-------------

The partition routed clean in seconds. On the first functional constraints
it needed one ECO round on its extracted wires, because hold in the shift
mode missed by 7.3 ps at one scan input fed from scan_in[3]:

.. code-block:: text

   eco: worst setup -328.7 ps, worst hold -9.4 ps
   eco: round 0, 2 scan inputs delayed
   eco: worst setup -387.3 ps, worst hold 10.1 ps

Those constraints timed that scan input from core_clk into an rx_clk
register, so hold repair left it alone to keep a setup check that scan_en
held low makes void. The ECO puts an HB1xp67 in front of each such scan
input; an HB2xp67 had first taken that setup check to -430.5 ps. Once the
functional constraints bounded the scan paths into rx_clk like crossings,
the last stage found nothing to repair:

.. code-block:: text

   eco: worst setup 121.8 ps, worst hold 0.9 ps

1.2 Top, hold
-------------

The top's first hold pass spent 4,164 buffers and left the lane receive
ends at -211 ps:

.. code-block:: text

   0 |  0 |    0 | 0 | +0.0% | -211.234 | -227891.163 | u_lane0/lane_rx_data[122]
   [INFO RSZ-9481] The rows are packed where 552 fixes of hold want their cells

The top has no rx_clk register, so its lane receive budgets count from the
bare clock pin, while the partition samples its lane pins about 200 ps
later. No delay cell fits between the block's lane pins and the
partition's, so these ends are now kept out of repair and stand as misses
for the constraints to resolve. Hanging the macros' clock pins one buffer
above their write registers' leaf took a further share off the macro-pin
repair. The hold stage's own account changed as given in the following
table.

.. list-table:: Top hold stage, before and after
   :header-rows: 1
   :widths: 40 20 20 20

   * - Change
     - Buffers
     - Area (um2)
     - Macro-pin area (um2)
   * - First pass, receive ends repaired
     - 5,737
     - 492.6
     - not split
   * - Receive ends kept out
     - 4,335
     - 357.4
     - 258.3
   * - Macro clocks one buffer up
     - 3,687
     - 287.6
     - 197.9

1.3 Top, routing
----------------

Two causes held up the top's global route stage. Both modes
read after the global routes' estimates took eight minutes and timed setup
4.5 ns worse than the functional mode alone on the same routes, and
repair_design on those estimates ran for over nine minutes on one thread.
The modes are now read on placement estimates, and the top repairs slew and
load after the tree only.

The global route then closed with no overflow, but the detailed router ended
after four rounds:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33651.
   [INFO DRT-0199]   Number of violations = 15616.
   [INFO DRT-0199]   Number of violations = 9339.
   [INFO DRT-0199]   Number of violations = 6557.
   [WARNING DRT-9910] 6557 violations are left after 4 rounds; this call does not close the route.

Of these, 1,826 are shorts and about 4,700 spacing and end-of-line faults, on M4 to
M6, nearly all between x = 30 and 60 um, that is over the two macro columns,
and most in the north half of lane 2. A 30-minute time limit gave the same
count. The picture of the unclean route, taken with the flow's picture
script from ``12_route_unclean.def``, shows M5 filled along the whole strip
and M7 over the partitions almost unused.

2. Run C
========

Run C repeated run B's global route with the capacity of M5 and M6 over each
deskew macro cut by half, so that buses would go round the columns, as the
router advised. It overflowed:

.. code-block:: text

   [INFO GRT-9038] Overflow: 5856 tracks on 3516 gcell edges, 137 edges short of tracks.
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflow is horizontal, with 9 routes asking for 4 tracks, between
x = 30 and 55 um. The macro columns block M1 to M4, so every net between the
strip and a partition's 672 west pins, and every net of the east column's
macro pins, crosses them on M6 or in the 5.28 um gaps. The cut was taken
out again. The columns need more horizontal room, which is for the
floorplan to give.

3. Runs D and E
===============

Run D rebuilt the top on the partition's views of its second route, after
the partition's functional constraints had bounded its scan paths into
rx_clk like crossings. The placement stage's setup repair put 93 buffers on
the lane transmit ports of each of lanes 0 to 2, and the global route
overflowed at the east edge of lane 0:

.. code-block:: text

   [WARNING GRT-1285] 195 nets must cross the edge of the area from (169.3, 234.8) to (171.5, 309.1) um, but at these settings the router counts 166 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

Keeping the shift mode's lane output ends out of hold repair gave the same
congestion report, so the ports' buffers come from placement, and why the new
views make them worth buffering has not been found.

Run E takes those 278 buffers off before the tree and keeps the 2,048 lane
port nets untouched. Its first global route closed with no overflow again,
and the route after repair on the global routes, which added 3,271 hold
cells, failed on the macro columns:

.. code-block:: text

   [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill, up to 150% near (52.4, 125.4) um.
   [ERROR GRT-0232] Routing congestion too high.

4. Pictures
===========

``pcs_lane_routed.png`` is the partition's final database as the flow's
``routed.png`` target draws it, and ``gaillardia_pcs_unclean.png`` is the
top's unclean route, drawn by the same picture script from
``12_route_unclean.def`` (target ``12_route_unclean.png``). Both are generated files, written by
``flow/picture.tcl``, and only the grid's top layer is left in them.

5. Not run
==========

Sign-off was not run on run B. The partition's GDS has not been through DRC
or LVS, and the top has no final database, GDS or SPEF. The top's GDS merge
was tried once on the unclean route and placed the partition's layout in
each of its four instances.
