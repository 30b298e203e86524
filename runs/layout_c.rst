.. ============================================================================
.. layout_c.rst : layout runs F to K, port buffers and macro columns
.. ============================================================================

=====================
Layout Runs F to K
=====================

1. Runs F and K, partition
==========================

Run F rebuilt the partition from a new synthesis of the current RTL (31,629
cells, 4,527.4 um2), with 8 threads. Two sign-off faults of the earlier
partition were fixed in the flow before it.

Each scan segment ended on a buffer driven by its last flop, so in the
functional mode an rx_clk flop reached scan_out, which is timed on core_clk,
and functional data reached the scan outputs unqualified. The stitching
stage now ends every segment through an AND2x2 whose second input is
scan_en, so every chain end is constant in the functional mode.

Twelve partition ports met logic with no buffer between (cfg_prbs_tx,
core_rx_rst, core_tx_beat_data[0] to [2] and seven more). The detailed
placement stage now puts a BUFx4 beside the pin of every switching port that
does not meet exactly one buffer, leaving out the clocks, scan_en and
test_mode, and keeps the port nets out of later repair. On outputs whose
driver also feeds logic inside, that logic stays on the driver's side. The
last stage fails when a switching port has lost its buffer. That check read
1,134 ports without a buffer of their own on the partition of the earlier
sign-off run, and it stopped the first build of run F, in which hold repair
had turned 222 port buffers into HB delay cells:

.. code-block:: text

   port buffers: 222 ports without one
   Error: eco.tcl, 129 ports without a buffer: {cfg_interval[0]} ...

Run F then held the port buffers as they were. Its route was clean, but the
shift mode missed hold by 12.3 ps at SS from clr_toggle[2] to its
synchronizer, because repair could neither resize the buffer nor add a
cell behind it. Run K lets hold repair turn a port buffer into a delay cell,
which counts as a buffer, and raises the hold stage's margin from 5 to
15 ps, because the shift-mode paths from input ports to the rx_clk
synchronizers read up to 15 ps worse in a session of one mode and corner,
as sign-off times them, than in the flow's sessions of both modes. On run
K's extracted wires the last stage's session reads the shift mode's worst
hold at FF as +13.3 ps, where the session of the shift mode at FF alone
reads -1.3 ps. Run K reads:

.. code-block:: text

   port buffers: 1114 inserted
   route: 0 violations left
   eco: worst setup 108.5 ps, worst hold 13.3 ps
   port buffers: 0 ports without one

The partition's extracted timing in each session is given in the following
table, in ps. Setup is read at SS and hold at every corner.

.. list-table:: Partition timing, runs F and K
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Run F, buffers held
     - Run K, margin 5
     - Run K, margin 15
     - Limit
   * - Setup, func, SS
     - +71.5
     - +108.0
     - +108.5
     - 0
   * - Hold, func, SS, TT, FF
     - +17.8, +12.8, +6.7
     - +15.2, +12.2, +7.6
     - +28.1, +19.3, +13.3
     - 0
   * - Hold, shift, SS, TT, FF
     - -12.3, -9.1, -7.2
     - -10.1, -9.6, -7.8
     - +3.2, -0.5, -1.3
     - 0
   * - Hold cells, area, share
     - 889, 51.86 um2, 0.95%
     - 745, 43.48 um2, 0.80%
     - 1,263, 77.71 um2, 1.42%
     - 8%

The shift mode still misses hold by 0.5 ps at TT and 1.3 ps at FF from
rx_rst_n through its port buffer to the first stage of u_rx_reset. A route
margin of 10 ps on the global routes left it at -0.7 and -1.5 ps and was
taken out again. The core_clk, tx_clk and rx_clk trees of run K spread over
7.6, 4.3 and 13.5 ps at SS, with insertions of 170.1, 161.6 and 204.3 ps.

The project's scan shift simulation (the scan target of the own checks,
with the tracer that follows the scan_en gate) passed on run K's routed
netlist: four chains of 1,751 flops, no bad bit and the expected inversion.
The floorplan check's chain rule follows only one-input cells, so the layout
check of run K fails on that rule alone:

.. code-block:: text

   chains           FAIL   segment 0 does not reach PIN/scan_out[0]; ...

2. Runs F to K, top
===================

2.1 Cause
---------

Run E's route after repair failed at the gap between lane 2's east macro
column and its partition:

.. code-block:: text

   [INFO GRT-1286] Routing has little room in the area from (54.1, 79.2) to
   (57.6, 111.7) um: 625 nets must cross its edge, and at these settings the
   router counts 687 tracks across it.

The macros block M1 to M4, so each of the partition's 672 west pins a band
is reached from M6 over the east column, and its net must step down to its
M4 or M6 pin in the 2.16 um between the column and the partition. Run F
widens that gap to 6.48 um and puts a soft blockage over it, and the
floorplan counts the gap as a keep-out, so the top's utilization stays at
52%. The die grew from 171.504 to 188.136 um, most of it from the larger
partition.

2.2 Run F
---------

The global route after repair closed with one gcell edge short, against 31
in run E, and the detailed router then ran:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29889.
   [INFO DRT-0199]   Number of violations = 33758.
   [INFO DRT-0199]   Number of violations = 17490.
   [INFO DRT-0199]   Number of violations = 10138.
   [WARNING DRT-9910] 10138 violations are left after 2 rounds; this call does not close the route.

Of the 10,122 faults in its report, 2,942 are shorts, 3,025 metal spacing
and 3,369 end-of-line faults, 4,920 of them on M4. By position, 4,048 lie
between x = 32 and 36 um, at the west column's pin edge (x = 35.136 um), and
2,892 between x = 48 and 52 um, at the east column's pin edge (x = 48.0 um),
and most lie between y = 120 and 180 um, around the channel between lanes 1
and 2. The router named the west macro of lane 1. The gap to the partition
no longer shows, so the faults moved to where each column's 212 M4 pins
meet the nets that climb to M6 to cross it.

2.3 Run G
---------

Run G doubled both pin channels to 8.64 um and held the cells in them to
40% density with partial blockages, cut around the taps and end caps, which
the detailed placer rejects under such a blockage. The floorplan counted the
channels as keep-outs, so the die grew to 203.634 um. The longer routes
overflowed the first global route of the route stage:

.. code-block:: text

   [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to
   (46.7, 151.6) um: 4501 nets must cross its edge, and at these settings the
   router counts 5403 tracks across it.
   [ERROR GRT-0116] Global routing finished with congestion.

The change was taken out.

2.4 Run H
---------

Run H kept run F's columns and widened the channels between partitions
from 4.32 um to 11.808 um, which raised the die to 331.560 um and gave
each band 7.5 um more height between the columns' macros. The first global
route of the route stage ended with 254 gcell edges short:

.. code-block:: text

   [INFO GRT-1286] Routing has little room in the area from (0.0, 126.5) to
   (31.4, 159.0) um: 3574 nets must cross its edge, and at these settings the
   router counts 4108 tracks across it.
   [ERROR GRT-0116] Global routing finished with congestion.

The crowded area is the middle of the logic strip west of the columns, where
the lane map and the control logic lie, not the columns. The change was
taken out.

2.5 Run I
---------

Run I kept run F's floorplan and lowered the global placer's target density
from 0.60 to 0.55, to spread the logic that crowds the middle of the strip.
The global routes looked as run F's (12.2% of the die over 100%, peak
143%), but the detailed router began worse and diverged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39704.
   [INFO DRT-0199]   Number of violations = 51092.

It was stopped there and the density set back to 0.60.

2.6 Run J
---------

In run F the worst faults lay at the west column's pins, 1.1 um east of an
M5 strap pair, whose via stacks down to the M2 rails block M4 in every row.
Run J moves each column west until its pin edge stands just west of a strap
pair (0.3 um clearance, snapped to the block grid), so the 4.8 um in front
of the pins hold no strap, and keeps the soft blockage 5.94 um wide beside
the partition. The east column stands at x = 44.160 um and the west one at
x = 28.032 um, with a central pin channel of 7.77 um and 10.30 um between the
east column and the partition. The global route after repair closed with
no overflow and no warning that detailed routing is unlikely to close:

.. code-block:: text

   [INFO GRT-9011] Tightest area (27.4, 152.8) (29.6, 155.0) um: 126% of what
   detailed routing can fill; 12.2% of the die is above 100%.

The detailed router ended with fewer faults than in run F:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22338.
   [INFO DRT-0199]   Number of violations = 14654.
   [INFO DRT-0199]   Number of violations = 13105.
   [INFO DRT-0199]   Number of violations = 11021.
   [WARNING DRT-9910] 7290 violations are left after 4 rounds; this layout does not close.

Of the 7,253 faults in its report, 3,235 lie between x = 28 and 30 um and
2,992 between x = 44 and 46 um, that is on the two columns' pin edges, and
they are spread evenly over all 16 macros (about 390 each) and over the
height of each macro. They sit between 0.03 and 0.1 um inside the macro
edge, against the macro's M4 supply rails (net VDD or VSS, or the macro
itself), and their heights repeat with the rails' period of 0.768 um. The
macro's M4 pins are 0.024 um squares on the west edge every 0.144 um, and
its M4 rails start 0.048 um from that edge, so a wire that ends on a pin
next to a rail breaks the spacing and end-of-line rules there. This fault
does not depend on the floorplan. Run B left 6,557 faults, about 410 a
macro, but their positions were not sorted this way. A route with the
router's via-in-pin option on M4 gave the same counts in each of its first
five rounds and was stopped.

2.7 Run K
---------

Run K is run J's floorplan on the views of the partition's run K. Its global
route after repair closed with no overflow (12.1% of the die over 100%, peak
136%), and the detailed router left 8,380 violations after five rounds, of
which 6,424 lie within 0.3 um inside the macros' pin edges.

Timed on its global routes, one mode and corner a session, the top reads as
given in the following table, in ps. Setup is read at SS.

.. list-table:: Top timing on the global routes, run K
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func, worst (core_clk)
     - +51.9
     -
     -
   * - Hold, func, core_clk, tx_clk, apb_clk
     - +28.1, +70.4, +45.6
     - +14.5, +42.6, +26.7
     - +4.8, +25.0, +15.0
   * - Hold, func, lane_rx_data ends (rx_clk0 to 3)
     - -163.6
     - -125.3
     - -107.0
   * - Hold, shift
     - +28.1
     - +12.2
     - -0.2
   * - core_clk spread and insertion, own registers
     - 139.6, 457.8
     - 89.7, 323.5
     - 68.8, 255.2

The functional setup path to scan_out from a partition's rx_clk flop of run
B is gone. The core_clk spread misses its 100 ps limit at SS, and the lane
receive ends still miss hold because the top's budgets count from the bare
rx_clk pin. The hold account on these routes is 8,009 cells and 582.19 um2,
6.73% of the cell area (3,204 cells for the macro pins, 944 for chain links
and 3,861 for data pins).

2.8 Comparison
--------------

The global routes of runs E to K are compared in the following table. The
share and the peak are the router's estimate of what detailed routing can
fill, and the last column is the count left by the detailed router.

.. list-table:: Global and detailed routes of runs E to K
   :header-rows: 1
   :widths: 10 20 18 14 18 20

   * - Run
     - Die (um)
     - Placed, over 100%, peak
     - Route stage, edges short
     - Route stage, over 100%, peak
     - Detailed route
   * - E
     - 171.504 x 309.150
     - 15%, 265%
     - 31, stopped
     - 17%, 150%
     - not run
   * - F
     - 188.136 x 309.150
     - 11.3%, 127%
     - 1
     - 12.2%, 137%
     - 10,138 after 2 rounds
   * - G
     - 203.634 x 309.150
     - 9.0%, 120%
     - 81, stopped
     - 15.2%, 149%
     - not run
   * - H
     - 183.978 x 331.560
     - 12.0%, 144%
     - 254, stopped
     - 12.3%, 145%
     - not run
   * - I
     - 188.136 x 309.150
     - 11.8%, 138%
     - 0
     - 12.2%, 143%
     - stopped at 51,092
   * - J
     - 188.136 x 309.150
     - 11.4%, 121%
     - 0
     - 12.2%, 126%
     - 7,290 after 4 rounds
   * - K
     - 188.136 x 309.150
     - 11.3%, 121%
     - 0
     - 12.1%, 136%
     - 8,380 after 5 rounds

3. Pictures
===========

``pcs_lane_run_k.png`` is the partition's final database of run K, as the
flow's ``routed.png`` target draws it, and ``gaillardia_pcs_run_k_unclean.png``
is the top's unclean route of run K, drawn by the same picture script from
``12_route_unclean.def`` (target ``12_route_unclean.png``), both with
``PICTURE_WIDTH=450``. Both are generated files, written by
``flow/picture.tcl``.

4. Not run
==========

The top has no final database, so its extraction, GDS, clock spread repair,
hold repair at FF and constraint changes for the lane receive budgets were
not reached. Sign-off was run on the partition of run K for the crossings,
electrical and rtl checks alone, and all three passed, port_buffers among
them. The partition's DRC and LVS and the rest of its sign-off were not run.
