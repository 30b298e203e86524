.. ============================================================================
.. floorplan.rst : outline, pins, macros, grid and scan of both levels
.. ============================================================================

=============================
Gaillardia-PCS Floorplan
=============================

1. Design
=========

The block is laid out as the top level ``gaillardia_pcs`` with the hardened
partition ``pcs_lane`` placed four times. The partitions are stacked along the
east edge, lane 0 to the north, so that each lane's SerDes pins face the
partition that serves them. The top's own logic and the sixteen deskew macros
fill a strip along the west edge, where the codeword buses, APB, core_clk,
resets and test pins enter. Data therefore flows straight across the block:
transmit symbols from the west pins through the striper to the partitions, and
receive words from the partitions through the deskew macros and the reorder
back to the west pins.

Every size below is derived by the floorplan stage from the measured cell area
of the synthesized netlist, so a new synthesis moves the outline with it. The
partition's sizes quoted are those of layout run A, the top's those of run
J, and the figures of the trees and hold repair those of run B, with the
later runs' results in section 11. All layout steps, their
settings and the checks are in the flow folder, and the tools that run them
are listed in the tools folder's README.

2. Grids and rules
==================

The kit's rows are 0.27 um high with 0.054 um sites. Blocks (partitions and
macros) are placed on a 0.192 um grid, the least common step of the M4 and M6
tracks (0.048 and 0.064 um) and of the M5 and M7 tracks, so that a block's pins
lie on the top's tracks. Rows are cut 0.54 um around every block.

The rules that the floorplan check holds each placed level to are given in
the following table.

.. list-table:: Floorplan rules
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Value
   * - Starting utilization
     - 58% in the partition, 52% in the top, within 1 point, of the rows that
       cells may use, with flops at the area of their scan twins and no taps
   * - Placed density
     - at most 70% of those rows, taps and repair buffers included
   * - Keep-outs
     - no cell within 0.54 um of a block, nor between a partition and the
       east edge
   * - Pins
     - partition ports on their edge and in their group order; top lane ports
       at the height and layer of the partition pin they face; codeword bits
       in their lane's band; control ports between the centres of lanes 1
       and 2
   * - Blocks
     - all in R0; partitions flush with the east edge, channels at most 12 um;
       four macros a band in two columns, each with a clear pin channel
   * - Chains
     - every scan flop on exactly one segment, segments running from their
       scan input to their end, domains in the set order, no segment ending on
       a synchronizer's first stage
   * - Layers
     - signal routing and pins up to M6 in the partition and M7 in the top;
       the partition's grid up to M6

3. Partition
============

3.1 Outline
-----------

The partition is 264 rows high, so that four partitions and three channels
stack in about 310 um, and its width follows from its area. The derivation is
given in the following table.

.. list-table:: Partition outline
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Value
     - Unit
   * - Cell area of the netlist (25,075 cells)
     - 4,094.8
     - um2
   * - Growth of 7,003 flops to scan flops
     - 510.5
     - um2
   * - Core area at 58%
     - 7,940.3
     - um2
   * - Core height, 264 rows
     - 71.28
     - um
   * - Core width
     - 111.40
     - um
   * - Margin, core to die, each side
     - 1.08
     - um
   * - Die
     - 113.562 x 73.440
     - um

The die height, 73.44 um, is 17 times 4.32 um, so that with a 4.32 um channel
the partition pitch of 77.76 um stays on the block grid. The margin keeps the
M5 and M6 straps, which end at the core, clear of the edge pins.

3.2 Pins
--------

The transmit half of the partition lies to the south and the receive half to
the north, on both edges. Pins alternate between M4 and M6 and keep 1.5 um
from the corners. Their groups, from south to north, are given in the
following table.

.. list-table:: Partition pin groups
   :header-rows: 1
   :widths: 15 55 15 15

   * - Edge
     - Groups, south to north
     - Pins
     - Pitch a layer (um)
   * - West
     - core_tx_beat_* and core_tx_level; tx_stat_*; cfg_* and clr_*;
       core_tx_rst, core_clk, scan_en, test_mode, scan_in,
       scan_out, core_rx_rst; rx_stat_* and rx_in_reset; core_rx_*
     - 672
     - 0.21
   * - East
     - lane_tx_data; tx_in_reset, tx_start, tx_rst, tx_clk;
       rx_clk, rx_rst_n; lane_rx_data
     - 518
     - 0.27

The transmit clock and its controls sit at the middle of the east edge, so
that the top's tx_clk branches to the four partitions are symmetric about the
block's middle.

3.3 Views
---------

The top reads the partition as a LEF abstract, with every layer to M6
blocked, and one Liberty view for each of the SS, TT and FF corners. Each view
is written in a session of its own, with the constraints' driving cells left
out, from the routed partition with its built trees and extracted wires
(section 10). Every later change to the partition therefore rebuilds the top.

4. Top level
============

4.1 Outline
-----------

The height is that of the stack of partitions, and the width gives the top's
own logic its utilization over the rows that cells may use. The partitions'
column, channels included, each macro with its halo, and the gap beside each
partition (section 4.2) are not counted among those rows. The derivation of
run J is given in the following table.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Value
     - Unit
   * - Cell area of the top's own netlist (34,622 cells with the macros)
     - 5,376.6
     - um2
   * - Growth of flops to scan flops
     - 757.0
     - um2
   * - Usable area at 52%
     - 11,795
     - um2
   * - Macro keep-out, 16 x 9.44 x 34.68 um
     - 5,238
     - um2
   * - Gap keep-out, 4 x 5.94 x 73.44 um
     - 1,745
     - um2
   * - Stack, 4 x 73.44 + 3 x 4.32 um, rounded up to rows
     - 306.99
     - um
   * - Strip west of the partitions' halo
     - 61.17
     - um
   * - Least strip, two columns of macro and pin channel and the gap
     - 31.84
     - um
   * - Die
     - 188.136 x 309.150
     - um

Release 1.2's partition is 0.108 um wider than at RTL freeze (section 3),
and at 52% the top's die would be 177.390 um wide, over the specification's
outline of 54,800 um2. The top's floorplan therefore starts at 52.3% of its
free area, within the rule's point, which keeps the outline of RTL freeze,
177.174 by 309.150 um.

The channels between partitions are 4.32 um, well under the 12 um limit. The
partitions block M1 to M6 and M7 runs vertically, so a channel is the only
place where a horizontal route of the top can pass between the strip and the
east edge; a soft blockage keeps the placer's cells out of the channels and
leaves them to the clock tree and repair buffers.

The block positions of run J are given in the following table.

.. list-table:: Top blocks, run J
   :header-rows: 1
   :widths: 30 35 35

   * - Block
     - x (um)
     - y (um)
   * - Partitions, lanes 0 to 3
     - 62.976
     - 234.432, 156.672, 78.912, 1.152
   * - East macro column (banks 0 and 1)
     - 44.160
     - partition y and partition y + 39.744
   * - West macro column (banks 2 and 3)
     - 28.032
     - partition y and partition y + 39.744

4.2 Deskew macros
-----------------

Each macro is 8.36 by 33.6 um and has all its pins on its west edge on M4. A
macro's lane and bank are found by tracing its write data back to the
partition word bit that fills it. The four macros of a lane stand in two
columns of two west of their partition, all in R0, with a pin channel west of
each column. The channel must hold about five hold buffers for each of the 80
clocked inputs of the column's two macros (write data, both addresses and
both enables; the write mask is tied), 70 um2 of BUFx2, and the column's write
and read registers, about 105 um2. At 60% over the 67.2 um of the column this
needs 4.3 um, so the channel is at least 4.32 um.

The macros block M1 to M4, so each of the partition's 672 west pins a band is
reached from M6 over the east column, and its net steps down to its M4 or M6
pin between the column and the partition. That gap is at least 6.48 um, and
a soft blockage keeps the placer's cells out of the 5.94 um next to the
partition. With a gap of 2.16 um, 625 nets had to cross an edge of 687
tracks there. The gap of 5.28 um between the two macros of a column lets M2
and M4 cross the columns in every band.

Each column is then moved west until its pin edge stands 0.3 um west of an
M5 strap pair, snapped to the block grid, because the pairs' via stacks down
to the M2 rails block M4 in every row. The 4.8 um in front of the pins thus
hold no strap, and in run J the central pin channel is 7.77 um wide and the
gap 10.30 um.

The kit's abstract of the macro starts its 0.096 um M4 supply rails
0.024 um from its 0.024 um M4 signal pins, where the technology LEF asks
0.072 um between metal wider than 0.025 um and any other metal, so 131 of
the 210 pins cannot be reached without a spacing fault; in runs J and K
about 6,400 of the router's faults lay there. The top is therefore laid out
on a copy of the abstract, written at build time by
``scripts/macro_abstract.py``, in which each rail on the pin layer starts at
x = 0.096 um, the pins' east edge plus that spacing. Nothing else changes,
and the macro's GDS cell stays empty. The sign-off configuration names the
same copy as the macro's view.

4.3 Pins
--------

The west edge is divided into four bands that match the lanes, each spanning
its partition and half of each channel beside it. Symbol s of a transmit beat
belongs to lane s mod 4, and on the receive bus codeword A symbol k (bits
10k+9 to 10k) is pair symbol 2k and codeword B symbol k (bits 400+10k+9 to
400+10k) is pair symbol 2k+1, so each band holds 200 transmit and 200 receive
bits, transmit south of receive. The codeword pins are therefore not in bit
order. The control, APB, core_clk, reset and test ports take a window of 124
pins centred between lanes 1 and 2. On the east edge each lane port lies at
the height and on the layer of the partition pin it faces, 1.1 um away, and
tx_clk and tx_rst_n enter in the channel between lanes 1 and 2. The pin
counts are given in the following table.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 20 20 20 40

   * - Edge
     - Pins
     - On each of M4 and M6
     - Pitch a layer (um)
   * - West
     - 1,724
     - 862
     - 0.38 in the control window, 0.33 or more in the bands
   * - East
     - 2,058
     - 1,029
     - as the partition's east pins

5. Power grid
=============

Both levels have M1 and M2 rails along the rows and the straps given in the
following table. Each level's grid ends on its routing limit, so its supply
pins are its top straps: M6 in the partition and M7 in the top. The top's M7
straps run over the partitions and join their M6 pins, and its M5 straps
join the macros' M4 rails. No supply wire of either level lies above its
supply pins, so the chip's grid is free on M8 and M9 over the whole block.

.. list-table:: Straps
   :header-rows: 1
   :widths: 16 12 16 16 16 24

   * - Level
     - Layer
     - Width (um)
     - Pitch (um)
     - Offset (um)
     - Via cut pitch (um)
   * - Both
     - M5
     - 0.12
     - 5.4
     - 0.300
     -
   * - Both
     - M6
     - 0.288
     - 5.4
     - 0.513
     -
   * - Top
     - M7
     - 0.544
     - 10.8
     - 1.0
     - 0.078 to M6

The M6 to M7 via arrays get an explicit cut pitch, because the default
arrays break the via spacing rules there. The IR limits are 1.0% in the
partition and 2.0% in the top. Sign-off feeds each level over all of its
supply pins, so the top's share covers the drop from its M7 straps down to
the partitions' M6 pins and to the rails of its own cells and macros. The
worst points lie beside the deskew macros, which draw 6.2 mW each (their
Liberty power and the 3 mW that the specification adds), and in the 4.8 um
in front of their pins, which hold no M5 strap; the macros' clock buffers
are kept 5 um west of the pins for that reason.

6. Scan
=======

Flops are swapped for their scan twins after the floorplan (SDFHx1 for
DFFHQNx1 and so on, the Vt kept), and every clock gate's test enable joins
scan_en. The chains are stitched after global placement. Each domain's
flops are ordered in a serpentine over 4.32 um stripes and cut into as many
pieces as there are segments, and a segment joins one piece of each domain
in a set order: rx_clk, tx_clk, core_clk in the partition, so that every
partition segment starts on rx_clk and ends on core_clk, and core_clk,
apb_clk, tx_clk in the top. Each of the top's flops belongs to the band of
the partition beside it. Chain k enters at ``scan_in[k]``, which keeps its
netlist connection to segment k mod 4 of partition k/4, and continues from
that segment's output through a top segment of the band of that partition
to ``scan_out[k]``. The partition scan inputs are thus those of the RTL, and
the partition's last flop and the top's first flop of a chain are both on
core_clk. A segment never ends on a synchronizer's first stage. The scan
flops have only QN, so every flop inverts the shifted data. The last flop
of a segment drives its end through an AND2 gate with scan_en, so every
chain end is constant in the functional mode and no flop's clock reaches a
scan output there. Up to run W the top segment came first and ended on the
partition's scan input, which the layout then rewired away from the RTL's
connection. The segment lengths of run AP are given in the following
table.

.. list-table:: Segment lengths, run AP
   :header-rows: 1
   :widths: 40 30 30

   * - Segments
     - Flops
     - Domain changes
   * - Partition, 4
     - 1,750 to 1,751
     - 1
   * - Top, 16
     - 588 to 703
     - at most 2

7. Placement
============

Global placement is timing and routability driven at a target density of
0.66 in the partition and 0.60 in the top. At 0.55 the top's global routes
did not improve and its detailed route diverged (run I). Repair for slew, load and fanout,
and setup repair, follow the stitching; the top plans these buffers on the
finished placement only, because planned at the placer's coarse stage they
took 1.4 points more of the rows. Detailed placement and its improvement pass
then legalize the design, and a global route of the placed design gives the
congestion.

Before that repair, the partition puts a BUFx4 beside the pin of every port
that does not meet exactly one buffer, leaving out core_clk, tx_clk, rx_clk,
scan_en and test_mode. On an output whose driver also feeds logic inside,
that logic stays on the driver's side. The port nets are kept out of later
repair, and the last stage fails if any such port has lost its buffer. Hold
repair may turn a port buffer into an HB delay cell, which counts as a
buffer. Run K put in 1,114 port buffers.

8. Clock trees
==============

Each level builds its trees after detailed placement. Clock wires are
estimated on M5, whose resistance is about a third of the platform's clock
value, and the trees use LVT buffers from BUFx4 to BUFx12f under a BUFx16f
root, without inverters. Leaf clusters hold up to 24 sinks within 20 um, and
only the root nets get a non-default rule. The tree builder is held to 25 ps
of skew in the partition and 30 ps in the top, well inside the 80 ps and
100 ps limits, so that the registers on port paths stay near their clock's
mean arrival without a group of their own.

The partition's core_clk, tx_clk and rx_clk pins enter the top's trees as
sinks whose own insertion the tree builder takes from the partition's timing
view. A view written from the placed partition with ideal clocks showed each
clock pin with the load of every flop behind it, and the top's rx_clk trees
then reached 3.3 ns of slew, so the top is built only on views of the routed
partition (section 3.3).

The deskew macros' clock pins are taken off core_clk before the tree is
built, because the tree builder would give them a tree of their own, ahead
of their registers. Afterwards each macro joins the tree net three buffers
above the leaf that clocks the register driving its write data, above every
clock gate, through a BUFx8 of its own placed 5 um west of its clock pins,
beside the first M5 strap pair west of the pin channel's strap-free strip
(section 5).
The write port and its registers thus share one branch. Each macro's two
clock pins load 50 fF: hung straight on a tree net (runs B to L) they made
that branch the latest of core_clk and its registers spread over 76.6 ps on
placement estimates, and one buffer above the leaf (run M) the macros came
about 60 ps after their registers and took 1,716 hold cells at their pins,
against 758 three buffers above (run N).

The tree is balanced on estimated wires, and two groups came out early once
routed and extracted (run O): the registers behind the 392 clock gates,
about 35 ps before the others at SS, and the partitions' core_clk
registers, about 42 ps before the top's mean in flat timing. The tree stage
therefore puts a BUFx2 behind every clock gate output and two BUFx4 in
front of each partition's core_clk pin, which delay that pin from about 127
to 180 ps at SS on estimates (run P).

In the shift mode the test clock enters on all seven clock pins, and each
partition's shift constraints take its three clock pins to see it together.
The top's lane clock pins lie a few um from the east edge ports, so without
more cells core_clk reached each partition about 110 ps (SS) after its lane
clocks (run W). After the delays above, the tree stage therefore puts BUFx4
cells in front of the partition clock pins, placed in the channel beside
each partition and measured on estimated wires of legal cells: the four
core_clk pins are brought to the latest of them, every tx_clk pin gets the
same number of cells, one more where it came early and a last cell sized
among BUFx2 to BUFx8 for the four pins' mean, and each rx_clk pin gets
cells until it arrives 16 ps after its core_clk pin (Gaillardia-PCS
Constraints, section 5). In run AF this put five or six cells in front of
each tx_clk pin and four in front of each rx_clk pin, and the four tx_clk
pins lie within 3.4 ps of each other at SS.

Once the tree stands, the constraints are read again, so that every port
budget counts from the mean arrival of its clock, and setup is repaired with
a margin of 10 ps. The trees of run B are given in the following table. The
figures are taken at SS on extracted wires, midway between the early and
late arrival at each register, and the port offset is the largest distance
of a port register from its clock's mean.

.. list-table:: Clock trees of run B at SS
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Level and clock
     - Sinks
     - Insertion (ps)
     - Spread (ps)
     - Port offset (ps)
     - Limit (ps)
   * - pcs_lane core_clk
     - 3,590
     - 229.3
     - 14.6
     - 8.1
     - 350, 80, 30
   * - pcs_lane tx_clk
     - 897
     - 182.5
     - 10.2
     - 3.2
     - 350, 80, 30
   * - pcs_lane rx_clk
     - 2,516
     - 205.3
     - 11.0
     - 4.6
     - 350, 80, 30
   * - gaillardia_pcs core_clk
     - 9,539
     - 518.9
     - 128.4
     - 22.9
     - 595, 100, 30
   * - gaillardia_pcs tx_clk
     - 15
     - 269.3
     - 3.6
     - 0.1
     - 595, 100, 30
   * - gaillardia_pcs apb_clk
     - 830
     - 242.5
     - 21.7
     - 11.4
     - 595, 100, 30

The top's figures count its own registers only, not the partitions' or the
macros', and come from its global routes' estimates, because its detailed
route has not closed. The top's rx_clk0 to rx_clk3 reach no register of the
top. The core_clk spread misses its limit (section 12).

9. Hold repair
==============

Hold is repaired at SS and FF with both modes in view. The functional mode
is repaired first. The shift mode, in which scan_clk drives every clock pin,
then gets scenes of its own at both corners, and a second repair pass sees
the functional mode's setup as well as the shift mode's hold, so that no
chain link takes slack that a functional path needs. The kit's HB delay
cells, which the platform's list of barred cells leaves out with every other
xp cell, are freed for these passes. The margin after the tree is 5 ps in
the top and 15 ps in the partition, whose shift-mode input paths read up to
15 ps worse in a session of one mode and corner than in the flow's sessions
of both modes. The margin is 3 ps on the global routes and 2 ps in the last
repair on extracted wires.

Two kinds of hold end are handled apart.

- Where the functional constraints time scan_in to the scan input of a
  register in another domain as a synchronous path, although scan_en is
  held low, the repair keeps that path's setup and will not add delay, and
  the same link then misses hold in the shift mode. The last repair puts
  HB1xp67 cells in front of each such scan input, at the top until its
  shift-mode hold from the scan_in port reads 30 ps in the top's own view:
  flat timing's shift clock mean also counts the partitions' lane
  registers, which take scan_clk straight from their pins, and read those
  hops 24 ps (SS) and 12 ps (FF) worse (run P).
- The top has no rx_clk register of its own, so its lane receive budgets
  count from the bare clock pin, while the partition samples its lane pins
  some 200 ps later. No delay cell fits in the 1.1 um between the block's
  lane pins and the partition's, so these ends are kept out of repair and
  stand as misses (section 12).
- In the shift mode the top brings each partition's three clock pins to
  nearly one arrival on estimated wires, which can drift once routed
  (section 8). The partition's last repair therefore puts HB1xp67 cells in
  front of every core_clk data pin that an rx_clk or tx_clk register
  reaches with less than 35 ps of shift-mode hold: 252 cells from run AJ
  on, whose func-mode setup at those pins is +263.5 ps at SS.

The hold cells of run B are counted by the pins that they serve in the
following table. A cell counts for the deskew macros if any pin behind it,
through other hold cells, is a macro input, and for the chains if all of
them are scan inputs or scan ports. The budget is 8% of the partition's cell
area and 10% of the top's.

.. list-table:: Hold cells of run B
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pins served
     - pcs_lane cells
     - pcs_lane area (um2)
     - gaillardia_pcs cells
     - gaillardia_pcs area (um2)
   * - Deskew macro pins
     - 0
     - 0.0
     - 3,611
     - 301.5
   * - Scan chain links
     - 278
     - 16.4
     - 557
     - 33.4
   * - Data pins, both modes
     - 1,920
     - 120.4
     - 4,179
     - 276.3
   * - Total
     - 2,198
     - 136.8
     - 8,347
     - 611.2
   * - Share of cell area
     - 2.7% of 5,090 um2
     -
     - 7.1% of 8,636 um2
     -

The top's count is that of its global route stage. Hanging the macros'
clocks one buffer higher, as the flow now does, took the hold stage's
macro-pin repair from 2,905 cells and 258 um2 to 2,415 cells and 198 um2;
the global route stage of that build was not counted.

10. Routing and GDS
===================

Signals route on M2 to M6 in the partition and M2 to M7 in the top, with
clocks on M4 and above. The global route must end without overflow, or the
stage stops. On the global routes setup and hold are repaired again with
both modes in view, then antennas are checked; the kit has no antenna rules,
so none were found. The detailed router must end with no violation. Filler
cells of every Vt, FILLER and FILLERxp5, then fill each gap of the rows.

The last stage extracts the filled design, and where setup or hold misses it
removes the fillers, repairs on the extracted wires, reroutes only the nets
whose pins changed or moved, and fills again. The database and DEF are
written before each extraction, because the extraction drops the router's
metal patches.

The GDS is merged with KLayout from the final DEF and the platform's cell
layouts. The LEF files are named with absolute paths, since the platform's
technology file counts its own from the folder of the DEF and the vias go
missing otherwise. The deskew macro has no layout in the platform and stays
an empty cell, and pin shapes of the design's own cell are copied from
datatype 251 to the metal. The top's GDS takes the partition's GDS in place
of its abstract. The partition's LEF abstract and its Liberty views for SS,
TT and FF are then written from the routed partition and its extracted
wires, each corner in a session of its own, from constraints without their
driving cells.

11. Results
===========

Layout run A is ``make layout`` for both levels with the flow of the commit
that adds this document, on the first netlists that synthesis wrote of the
committed RTL of both levels (25,075 and 35,812 cells). Slack is at SS with
ideal clocks, 5% OCV and the specification's uncertainty, from placement
parasitics. The results are given in the following table.

.. list-table:: Results of run A
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - pcs_lane
     - gaillardia_pcs
   * - Die (um)
     - 113.562 x 73.440
     - 172.260 x 309.150
   * - Starting utilization, no taps
     - 58.0%
     - 51.9%
   * - Placed density, taps and repair included
     - 60.1%
     - 66.6%
   * - Worst slack, core_clk (ps)
     - +224.1
     - +171.5
   * - Worst slack, tx_clk (ps)
     - +237.9
     - +486.9
   * - Worst slack, rx_clk (ps)
     - +308.1
     - +480.1 (rx_clk0, a crossing)
   * - Global route overflow
     - 0
     - 0
   * - Floorplan check
     - pass
     - pass

The targets are -44 ps on core_clk and -60 ps on tx_clk and rx_clk. The
figures above leave out paths that end on a scan input or a scan output. In
the functional mode the timer still checks those: a segment that changes
domain or starts at a port forms a path across asynchronous clocks, and
scan_out is timed from the last flop of a partition segment, whose clock is
rx_clk. These paths read -303.4 ps in the partition (rx_clk, from scan_in[3])
and -673.0 ps in the top (core_clk, at scan_out), and no setup repair can
close them.

Layout run B is ``make layout`` for the partition and the top's stages
through ``12_route``, with the flow of the commit that adds sections 8 to
10, on the netlists that synthesis wrote after the high-effort change
(24,988 and 34,622 cells), with 8 threads. It placed both levels again, so
its die widths differ from run A's by under 0.8 um. Partition timing is
extracted from the final database at each corner in a session of its own.
The top's detailed route ended with violations (section 12), so its figures
come from its global routes and their estimates. The results are given in
the following table.

.. list-table:: Results of run B
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - pcs_lane (final, extracted)
     - gaillardia_pcs (global route)
   * - Die (um)
     - 113.076 x 73.440
     - 171.504 x 309.150
   * - Setup at SS, core_clk (ps)
     - +123.2
     - +4.6, -530.5 at scan_out
   * - Setup at SS, tx_clk (ps)
     - +147.7
     - +121.0
   * - Setup at SS, rx_clk (ps)
     - +151.8
     - +379.6 (rx_clk2)
   * - Hold, func, at SS, TT and FF (ps)
     - +22.5, +17.1, +9.5
     - +7.0, +13.4, +4.9, lane receive ends -134.6 at SS
   * - Hold, shift, at SS, TT and FF (ps)
     - +8.3, +9.2, +9.5
     - -72.4, -64.6, -61.4
   * - Hold cells, area and share
     - 2,198, 136.8 um2, 2.7%
     - 8,347, 611.2 um2, 7.1%
   * - Global route overflow
     - 0
     - 0
   * - Detailed route violations
     - 0
     - 6,557
   * - Antenna violations
     - 0
     - 0 at global route
   * - Wall time, netlist to GDS and views
     - about 6 min
     - about 12 min to the end of detailed routing

The partition meets setup and hold in both modes at every corner. Its
functional constraints of run B bound the scan paths into rx_clk like
crossings, so the last stage found nothing to repair and the partition's
ECO round did not run. In the shift mode the registers on port paths lie
within 30.6 ps of scan_clk's mean at SS, because every domain's tree shares
that clock.

Layout run K is the partition's ``make`` from the netlist of the current
RTL (31,629 cells) to GDS and views, with the port buffers, the AND gates at
the chain ends and a hold margin of 15 ps, and the top's flow through
detailed routing on those views, with the columns of run J. Their records,
with runs F to J, are in Layout Runs F to K. The top's figures come from
its global routes and their estimates, because its detailed route has not
closed. The results are given in the following table.

.. list-table:: Results of run K
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - pcs_lane (final, extracted)
     - gaillardia_pcs (global route)
   * - Die (um)
     - 124.038 x 73.440
     - 188.136 x 309.150
   * - Setup at SS, func (ps)
     - +108.5 (core_clk)
     - +51.9 (core_clk)
   * - Hold, func, at SS, TT and FF (ps)
     - +28.1, +19.3, +13.3
     - +4.8 at FF, lane receive ends -163.6 at SS
   * - Hold, shift, at SS, TT and FF (ps)
     - +3.2, -0.5, -1.3
     - +28.1, +12.2, -0.2
   * - core_clk spread at SS (ps)
     - 7.6
     - 139.6
   * - Hold cells, area and share
     - 1,263, 77.71 um2, 1.42%
     - 8,009, 582.19 um2, 6.73%
   * - Global route overflow
     - 0
     - 0 after repair, peak 136%
   * - Detailed route violations
     - 0
     - 8,380
   * - Port buffers
     - 1,114, none missing at the end
     - none put in

Layout run W is the top's flow from the netlist to GDS and views on the
partition layout of sign-off run S7, with the macro abstract's copy, the
macros' clock buffers, the delays after the tree, the port buffers, the
scan input margin, the grid and the scan enable's sizing of sections 4.2,
5, 8 and 9, and on the partition's timing views written with scan_en free.
Its records are in Layout Runs V and W, and those of runs L to U in Layout
Runs L to U. The partition's figures come from sign-off run S7 and the
top's from the own checks on run W, extracted at each corner in a session
of its own, and from sign-off run S12 where marked. The results are given
in the following table.

.. list-table:: Results of run W
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - pcs_lane (run S7)
     - gaillardia_pcs (run W)
   * - Die (um)
     - 113.130 x 73.440
     - 177.174 x 309.150
   * - Core (um)
     - 110.970 x 71.280
     - 175.014 x 306.990
   * - Setup at SS, func (ps)
     - +132.2
     - +52.5 (flat, core_clk)
   * - Hold, func, at SS, TT and FF (ps)
     - +33.5, +23.7, +14.1
     - +35.2, +24.0, +9.2 (flat)
   * - Hold, shift, at SS, TT and FF (ps)
     - +30.6, +22.0, +14.1
     - scan hops +29.8, +16.2, +13.6; every end -76.4, -68.5, -61.4 (flat)
   * - core_clk skew and insertion at SS (ps)
     - 13.0, 233.1
     - 38.9, 412.4 through the hierarchy (flat)
   * - Port registers from the mean, worst clock and corner (ps)
     - 6.7 (core_clk, SS, run S7)
     - 19.3, 17.1, 15.6 at SS, TT, FF (core_clk, run S12)
   * - Hold cells, area and share
     - 4,417, 262.85 um2, 4.96%
     - 5,801, 362.91 um2, 4.30%
   * - Static drop, VDD and VSS
     - 0.28% (run S7)
     - 1.43%, 1.29% (run S12)
   * - Detailed route violations
     - 0
     - 0
   * - Port buffers
     - none missing
     - none missing; lane data ports direct

Layout run AF rebuilds the partition with the new scan order and the top
with the clock pin alignment of section 8, from commit 72d1e18. Its
records, with runs X to AE, are in Layout Runs X to AF. The figures come
from the own checks on run AF and from sign-off run S14 where marked. The
results are given in the following table.

.. list-table:: Results of run AF
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - pcs_lane
     - gaillardia_pcs
   * - Die (um)
     - 113.130 x 73.440
     - 177.174 x 309.150
   * - Setup at SS, func (ps)
     - +107.9 (run S14)
     - +82.3 (flat, core_clk)
   * - Hold, func, at SS, TT and FF (ps)
     - +14.0 at worst (run S14)
     - +34.4, +20.2, +13.3 (flat)
   * - Hold, shift, at SS, TT and FF (ps)
     - +14.0 at worst (run S14)
     - +31.2, +14.1, +0.6; scan hops +39.0, +23.6, +13.3 (flat)
   * - core_clk skew and insertion at SS (ps)
     - 9.8, 224.3
     - 47.2, 404.3 through the hierarchy (flat)
   * - tx_clk at the partition pins, SS, TT, FF (ps)
     - not applicable
     - within 3.4, 2.5, 5.3
   * - Hold cells, area and share
     - 4,222, 255.16 um2, 4.83%
     - 6,164, 385.09 um2, 4.51%
   * - Detailed route violations
     - 0
     - 0

Layout run AP lays out both levels of release 1.2 from commit 84d9e0d: the
RTL with release 1.1's changes and the two mends of release 1.2, the top's
grid ending on M7 (section 5), its floorplan at 52.3% (section 4), the
partition's delay cells in front of its lane-to-core ends (section 9) and
the ECO stage's sizing of the cells in front of the tx_clk pins (section
8). Its records, with runs AG to AO, are in Release 1.2 Runs. The figures
come from the own checks on run AP and from sign-off run S27 where marked. The results are given in the
following table.

.. list-table:: Results of run AP
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - pcs_lane
     - gaillardia_pcs
   * - Die (um)
     - 113.238 x 73.440
     - 177.174 x 309.150
   * - Setup at SS, func (ps)
     - +94.4 (run S27)
     - +56.7 (flat, core_clk)
   * - Hold, func, at SS, TT and FF (ps)
     - +13.0 at worst (run S27)
     - +29.4, +22.7, +13.6 (flat)
   * - Hold, shift, at SS, TT and FF (ps)
     - +13.0 at worst (run S27)
     - +31.6, +22.1, +13.6; scan hops +40.7, +26.5, +13.6 (flat)
   * - core_clk skew and insertion at SS (ps)
     - 8.1, 210.5
     - 38.5, 388.3 through the hierarchy (flat)
   * - tx_clk at the partition pins, SS, TT, FF (ps)
     - not applicable
     - within 2.5, 2.3, 2.1
   * - Hold cells, share of cell area
     - 4.34%
     - 5.10%
   * - Detailed route violations
     - 0
     - 0

12. Open points
===============

- Sign-off times the top with the partition's timing view. Its mean clock
  arrival leaves a hardened block's registers out, so it counts the lane
  receive budgets from the bare rx_clkN pin and reads hold misses of up to
  215.0 ps at SS at the 1,024 lane receive ends (layout run AP, sign-off
  run S28). Flat timing, which counts the partitions' registers, reads
  every path that rx_clk0 to 3 capture at +46.3 ps at SS and +13.6 ps at FF
  (run AP).
- Sign-off counts the partition pins behind the 2,048 lane data ports as
  logic without a port buffer. The own ports check finds every such port
  running straight to its partition pin and a single buffer behind each pin
  (run AP).
- The clock pin alignment for the shift mode is made on estimated wires
  at SS (section 8). In run AI the rx_clk pins led their core_clk pins by up
  to 30 ps at FF once routed, and the receive FIFO's read registers missed
  flat shift-mode hold by 2.1 ps. The partition's ECO stage now keeps 35 ps
  of shift-mode hold on its lane-to-core ends, and the flat figure is
  +13.6 ps in run AP. The tx_clk pins, which the tree stage sizes for their
  mean on estimated wires, lay 12.8 ps apart at SS once routed in run AM;
  the ECO stage now sizes those cells again on the extracted wires (2.5 ps
  in run AP).
- The alignment cells put about 110 ps (rx_clk) and 170 ps (tx_clk) at SS
  on the lane clocks' insertion from the block pin, which the SerDes limits
  of the integration notes follow.
- The tree builder balances the top's core_clk tree on estimates. In run U
  the registers north of y = 240 um arrived 25 to 35 ps before the rest at
  SS once routed (spread 55.2 ps); in run AP the spread through the
  hierarchy is 38.5 ps at SS against 100 ps, and sign-off's clocks check
  finds the port registers within 16.5 ps of their mean at SS (run S28),
  against the 30 ps of the specification.
- The deskew macro is laid out on a run-time copy of the kit's abstract
  with its supply rails moved clear of its pins (section 4.2). A real
  memory's abstract would replace it.
- The scan segments are 588 to 703 flops in the top and 1,750 or 1,751 in
  the partition, so the longest chain is 2,454 flops (run AP).
- The floorplan check's committed test cases cover the partition's rules
  and the chain rule's end gate. The top's own rules were seen to fail once,
  on a copy of run A's DEF with one lane pin moved by 2 um, one macro
  mirrored and one moved into a pin channel (keep-outs, pins and macros
  failed, the rest passed). That copy is a build product and is not kept,
  so no committed case holds the top's rules yet.
