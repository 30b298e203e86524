.. ============================================================================
.. layout_e.rst : layout runs V and W, the partition's views with scan arcs
.. ============================================================================

====================
Layout Runs V and W
====================

Both runs rebuild the top level from the floorplan on the partition layout
of sign-off run S7 (DEF sha256 8396884a..., GDS 9d2aa82b...), with 8
threads. Timing is read at SS for setup and at SS, TT and FF for hold, in
ps.

1. The partition's views with scan_en free
==========================================

Sign-off run S10 (Sign-off Runs S7 to S10) failed the top's constrained
check on its 16 scan_out ports, which had no timed path in either mode.
The partition's timing views were written from its functional constraints,
which hold scan_en low, and each partition scan output leaves an AND gate
with scan_en at the end of its segment, so the views carried no arc to
scan_out. ``flow/views.tcl`` now lifts the case analysis on scan_en after
reading the constraints (commit 570e0d7). Each corner's view is still
written in a session of its own, from constraints without driving cells.
The views now carry clock-to-output arcs to each scan output, for example
scan_out[0] from core_clk at 389 to 735 ps at SS over the load and slew
tables. The partition's database and extracted wires did not change, so
its DEF and GDS are those of run S7.

2. Run V, the rx_clk scan outputs
=================================

Run V (commit 570e0d7) rebuilt the top from the floorplan, because the
partition's slow view is among the inputs of the top's first stage. It
routed with no violation, and the ECO stage read setup -599.6 ps. The five
worst paths were all of one kind:

.. code-block:: text

   Startpoint: u_lane0 (rising edge-triggered flip-flop clocked by rx_clk0)
   Endpoint: scan_out[3] (output port clocked by core_clk)
   Mode: func   Corner: SS
     66.2   clock network delay (propagated)
    517.2   u_lane0/scan_out[3] (pcs_lane)
    ...
   -599.7   slack (VIOLATED)

   rx_clk3 to scan_out[15] -599.6, rx_clk2 to scan_out[11] -564.6,
   rx_clk1 to scan_out[7] -562.9, rx_clk0 to scan_out[2] -510.6

The last scan segments of each partition end on its rx_clk flops. Their
scan outputs reach the top's scan_out ports, whose budget counts from
core_clk, and the top's constraints had no exception for rx_clkN to
core_clk, because no other top path joins them; the timer read the pair
as synchronous with no common period in reach (STA-1010). In the
partition's own constraints the same outputs fall under its receive
crossing's bound.

The top's functional constraints now bound these paths like the
partition's receive crossing: ``set_max_delay -ignore_clock_latency`` of
the core_clk period from rx_clk* to the scan_out ports, and no hold check
(commit c8253cc). In the functional mode each of these outputs is held low
by its segment's end gate and carries no data.

3. Run W
========

Run W (commit c8253cc) synthesized the top again, since the functional
constraints are among synthesis's inputs (34,564 cells and 9,772.2 um2,
against 34,622 cells before), and rebuilt the layout:

.. list-table:: Run W by stage
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Hold repair after the tree
     - worst hold -2.5 ps before the global route's repair
   * - Global route
     - setup +38.2 ps (core_clk), hold +12.6 ps; 13 tracks short on 13
       gcell edges
   * - Detailed route
     - 0 violations, 5.0 minutes
   * - ECO
     - 0 slew misses with scan_en free; 2 scan inputs given delay cells,
       19 hold buffers, 43 nets rerouted with no violation; setup +51.3 ps
       (rx_clk0 to scan_out[3] under the new bound; the first functional
       path, u_lane0 to u_striper.ready_q, +51.9 ps), hold +13.6 ps
   * - Hand-off
     - DEF sha256 d790e7d8..., GDS 37968062..., netlist 5a82489b...

The own checks on run W (``make own-checks``, 258 figures) failed on the
three figures of the shift mode's every-end hold alone, the miss described
in Layout Runs L to U, section 7.

.. list-table:: Own checks on run W
   :header-rows: 1
   :widths: 46 26 14 14

   * - Figure
     - Value
     - Limit
     - State
   * - Flat setup at SS, func, worst clock (core_clk)
     - +52.5 ps
     - 0
     - pass
   * - Flat hold, func, worst clock, SS, TT, FF
     - +35.2, +24.0, +9.2 ps
     - 0
     - pass
   * - Flat hold of the paths that rx_clk0 to 3 capture, SS, TT, FF
     - +35.2, +24.0, +13.9 ps
     - 0
     - pass
   * - Flat hold, shift, scan hops, SS, TT, FF
     - +29.8, +16.2, +13.6 ps
     - 0
     - pass
   * - Flat hold, shift, every end, SS, TT, FF
     - -76.4, -68.5, -61.4 ps
     - 0
     - fail
   * - core_clk skew through the hierarchy, SS, TT, FF
     - 38.9, 32.3, 33.9 ps
     - 100
     - pass
   * - core_clk insertion from the pin, SS
     - 412.4 ps
     - 595
     - pass
   * - Partition skew and insertion, worst domain, SS
     - 14.3 ps (rx_clk), 233.1 ps (core_clk)
     - 80, 350
     - pass
   * - tx_clk balance at the partition pins, SS, TT, FF
     - 8.5, 8.6, 8.5 ps
     - 10
     - pass
   * - Hold cells, partition
     - 4,417, 262.85 um2, 4.96%
     - 8%
     - pass
   * - Hold cells, top
     - 5,801, 362.91 um2, 4.30%: same domain 2,074 (132.43 um2), macro
       pins 1,881 (120.55 um2), shift 1,846 (109.93 um2)
     - 10%
     - pass
   * - SLVT share, partition, top, block
     - 0.07, 4.52, 1.47%
     - 35%
     - pass
   * - Cells, partition, top, block (placed, with taps and fill)
     - 32,611, 59,717, 190,161
     - -
     - -
   * - Starting utilization, partition and top
     - 57.99 and 51.35%
     - 58 and 52
     - pass
   * - Channels between partitions
     - 4.32 um each
     - 12 um
     - pass
   * - Scan shift, 4 partition and 16 top chains
     - 0 bad bits
     - 0
     - pass
   * - Lane ports behind the partition pins
     - 2,048 direct, 512 with one buffer each
     - 0 faults
     - pass

The four-state reset simulation was not run again for run W: it reads the
RTL alone, which did not change, and make found its results current
(0 unknown control outputs in 8,724 and 6,698 checks).

``gaillardia_pcs_run_w_floorplan.png`` is run W's final DEF (sha256
d790e7d8...) as the flow's ``floorplan.png`` target draws it. It is a
generated file, written by ``flow/floorplan_picture.py`` with KLayout from
the DEF and the LEF views that the top's layout read, and it carries that
DEF's sha256 in a text chunk. The partitions are blue with their instance
names, the deskew macros brown, the top's placed cells green and its signal
wires pale grey. The supply grid, the fill cells and the taps are left out,
so the channels between the partitions and the macros' pin channels show
as gaps.

The own flat timing was run again in the functional mode at SS, TT and FF
on a kept copy of run W's databases, with the lane clock figures that the
flat timing script now reports (commit bbbea16). Its other figures equal
those above: setup +52.5 ps at SS, hold of the paths that rx_clk0 to 3
capture +35.2, +24.0 and +13.9 ps, core_clk skew 38.9, 32.3 and 33.9 ps.
Every lane bus reached 256 registers of its partition. The arrivals are
given in Gaillardia-PCS Integration Notes, section 6.2, for example rx_clk0
at 236.8 ps (SS) and 141.3 ps (FF) and tx_clk at lane 0's registers at
201.3 ps and 120.8 ps. Two sessions on bad inputs failed as they should: one
given ``test_mode`` among the lane ports reported a port that reaches no
register, which the own checks fail, and one given a pattern that matches
no port stopped with an error (exit status 1). The shift mode was not run
again.

4. Rebuilt from a clean checkout
================================

A fresh clone of each commit with an empty build folder ran ``make
THREADS=8 layout-pcs_lane layout-gaillardia_pcs``: synthesis of both
levels, the partition's layout, its views and the top's layout, in about
25 minutes. Each wrote the same files as the working build, by sha256:

.. list-table:: Clean rebuilds against the working build
   :header-rows: 1
   :widths: 20 40 40

   * - Commit
     - Files compared
     - Result
   * - 570e0d7 (run V)
     - partition DEF 8396884a..., GDS 9d2aa82b..., SS view bd4625b7...,
       FF view 52fa6ebc...; top DEF 1679f461..., GDS e51d7ab0...
     - all equal
   * - c8253cc (run W)
     - partition DEF and GDS as above; top netlist 5a82489b..., DEF
       d790e7d8..., GDS 37968062...
     - all equal

``make signoff`` then ran in the clone of c8253cc, as run S13 (Sign-off
Runs S11 to S13).
