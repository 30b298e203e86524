.. ============================================================================
.. integration.rst : pins, clocks, resets and views for chip integration
.. ============================================================================

==================================
Gaillardia-PCS Integration Notes
==================================

1. Block
========

Gaillardia-PCS is one port's four-lane PCS, hardened as the top level
``gaillardia_pcs`` with the partition ``pcs_lane`` placed four times. The
outline is a rectangle of 177.174 by 309.150 um, fixed from the first
synthesis.
The codec side (codeword buses, APB, core_clk) is on the west edge and the
SerDes quad abuts the east edge. The four partitions are stacked along the
east edge with lane 0 to the north, and the deskew macros and the top's logic
fill the strip along the west edge. The top's signal wiring, power grid and
supply pins end on M7, so M8 and above are free for the chip over the whole
block.

The ports and their protocols are specified in Gaillardia-PCS Interface. The
signal pin counts are given in the following table.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 40 15 15

   * - Group
     - West
     - East
   * - Transmit codeword bus
     - 803
     -
   * - Receive codeword bus
     - 802
     -
   * - APB
     - 81
     -
   * - Clocks and resets
     - 4
     - 10
   * - Test
     - 34
     -
   * - Lane data, 4 x 512
     -
     - 2,048
   * - Total
     - 1,724
     - 2,058

2. West edge
============

The west edge is divided into four bands, one facing each partition, with
band 0 to the north. The pins of one lane's share of each beat stand in that
lane's band, so the data runs straight from west to east and only the lane map
crosses bands. The codeword buses are therefore not in bit order along the
edge.

Symbol s of a transmit beat (``tx_cw_data`` bits 10s+9 to 10s) belongs to
logical lane s mod 4. On the receive bus, bits 399:0 hold codeword A symbol k,
which is pair symbol 2k, and bits 799:400 hold codeword B symbol k, which is
pair symbol 2k+1. This gives the following rule for bit i:

- ``tx_cw_data[i]`` is in band floor(i / 10) mod 4,
- ``rx_cw_data[i]`` is in band 2 x (floor(i / 10) mod 2) + floor(i / 400).

Each band thus holds 20 transmit and 20 receive symbols, 400 pins, as given in
the following table. In beat 13 only the first 12 ranges of each bus in a band
carry symbols.

.. list-table:: Codeword bits by band
   :header-rows: 1
   :widths: 8 46 46

   * - Band
     - ``tx_cw_data`` bits, j = 0 to 19
     - ``rx_cw_data`` bits, j = 0 to 19
   * - 0
     - 40j+9 : 40j (9:0, 49:40, ... 769:760)
     - 20j+9 : 20j (9:0, 29:20, ... 389:380)
   * - 1
     - 40j+19 : 40j+10 (19:10, 59:50, ... 779:770)
     - 20j+409 : 20j+400 (409:400, 429:420, ... 789:780)
   * - 2
     - 40j+29 : 40j+20 (29:20, 69:60, ... 789:780)
     - 20j+19 : 20j+10 (19:10, 39:30, ... 399:390)
   * - 3
     - 40j+39 : 40j+30 (39:30, 79:70, ... 799:790)
     - 20j+419 : 20j+410 (419:410, 439:430, ... 799:790)

Within a band the transmit pins lie south of the receive pins, and each bus
runs in ascending bit order from south to north. The band is the logical lane,
so with the lane map at its reset value band n feeds and is fed by partition n.

The control window in the middle of the west edge, between bands 1 and 2,
holds ``tx_cw_valid``, ``tx_cw_first``, ``tx_cw_ready``, ``rx_cw_valid``,
``rx_cw_first``, the APB pins, ``core_clk``, ``apb_clk``, ``core_rst_n``,
``apb_rst_n`` and the test pins. The exact positions and layers of all pins
are in the LEF of the top level.

3. East edge
============

Each lane's pins on the east edge face the matching pins of its partition, so
``lane<n>_tx_data``, ``lane<n>_rx_data``, ``rx_clk<n>`` and ``rx_rst_n<n>``
stand in the band of lane n, lanes 0 to 3 from north to south. ``tx_clk`` and
``tx_rst_n`` enter at the middle of the east edge, between lanes 1 and 2, and
serve all four lanes.

4. Clocks
=========

The clocks are given in the following table. The functional clocks are
asynchronous to each other, and the periods used for timing are given in
Gaillardia-PCS Four-Lane PCS Specification, section 5.1.

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 20 18 24 38

   * - Pin
     - Frequency
     - Entry
     - Source
   * - ``core_clk``
     - 1.125 GHz
     - west, middle
     - switch clock tree
   * - ``apb_clk``
     - 100 MHz
     - west, middle
     - register bus
   * - ``tx_clk``
     - 830.078 MHz
     - east, between lanes 1 and 2
     - SerDes quad, shared by the four lanes
   * - ``rx_clk0`` .. ``rx_clk3``
     - 830.078 MHz ±200 ppm
     - east, band of lane n
     - recovered clock of lane n

In ``shift`` mode the test clock drives all seven clock pins (section 7).

The clock trees are built to the following targets, which are limits for the
build and not measured figures. Within a partition each domain has at most 80 ps
skew and 350 ps insertion. core_clk reaches the top's flops and the
partitions' flops with at most 100 ps skew and 595 ps insertion from the block
pin. tx_clk is balanced to the four partition pins within 10 ps. The registers
on the block's ports sit within 30 ps of their clock's mean arrival at every
corner, and the port budgets of section 6 are taken against that mean. For the
lane data ports these registers stand in the partitions (section 6.2).

5. Resets
=========

All reset pins are active low and may be asserted asynchronously. Each is
synchronised inside the block for assertion and release, and the resets may
be asserted and released in any order, as described in Gaillardia-PCS
Interface, section 7. The minimum pulse of each pin is four cycles of the
slowest clock in its reset unit (Gaillardia-PCS Four-Lane PCS Specification,
section 5.2), and the clocks of that unit must run during the pulse. The
widths are given in the following table.

.. list-table:: Reset pins
   :header-rows: 1
   :widths: 18 26 30 26

   * - Pin
     - Entry
     - Clocks of its unit
     - Minimum pulse
   * - ``core_rst_n``
     - west, middle
     - core_clk, tx_clk, rx_clk0 to rx_clk3
     - 4.82 ns
   * - ``tx_rst_n``
     - east, between lanes 1 and 2
     - core_clk, tx_clk
     - 4.82 ns
   * - ``rx_rst_n<n>``
     - east, band of lane n
     - core_clk, rx_clk<n>
     - 4.82 ns
   * - ``apb_rst_n``
     - west, middle
     - apb_clk and the domains that hold configuration and counters
     - 40 ns

The 4.82 ns width is four periods of an 830.078 MHz clock running 200 ppm
slow. A SerDes that stops rx_clk<n> while it relocks must keep
``rx_rst_n<n>`` low until rx_clk<n> has run for four cycles, and one that
stops tx_clk must keep ``tx_rst_n`` low from four cycles before the stop to
four cycles after tx_clk runs again. ``test_mode`` holds all internal resets
inactive, so the resets need not be driven in ``shift`` mode. It is meant to
be static, and where it changes it must stay at each level for the minimum
pulse of the reset pins.

6. Port budgets
===============

6.1 Budgets
-----------

The input and output delays of the ports are given in the following table, in
the ``func`` mode against the port's clock and in the ``shift`` mode
against the test clock. Each port is driven by a BUFx2_ASAP7_75t_R and loaded
as shown.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 16 14 14 14 12

   * - Ports
     - Clock
     - Input delay
     - Minimum input delay
     - Output delay
     - Load
   * - ``tx_cw_*``, ``rx_cw_*``
     - core_clk
     - 400 ps
     - 20 ps
     - 400 ps
     - 3 fF
   * - ``lane<n>_tx_data``, ``lane<n>_rx_data``
     - tx_clk, rx_clk<n>
     - 480 ps
     - 20 ps
     - 480 ps
     - 3 fF
   * - ``apb_*``
     - apb_clk
     - 5 ns
     - 20 ps
     - 5 ns
     - 5 fF
   * - all ports, ``shift`` mode
     - test clock
     - 5 ns
     - 20 ps
     - 5 ns
     - 5 fF

The codeword budgets assume the codec next to the west edge, and the lane
budgets assume the SerDes quad abutted to the east edge. The minimum output
delay is zero. Each output leaves a register and each input enters one
(Gaillardia-PCS Interface, section 2.2), so no path runs through the block
from pin to pin.

6.2 Lane clock reference
------------------------

Every budget counts from the mean arrival of its clock at the registers behind
the ports, each register taken midway between its early and late arrival
(Gaillardia-PCS Constraints, section 1). The lane data ports have no register
in the top. Each runs 1.1 um straight to the facing pin of its partition,
behind which stand the partition's port buffer and its lane register, so the
lane budgets count from the clock's arrival at the partitions' lane registers.
rx_clk<n> reaches them from its block pin through the partition's own tree,
and tx_clk through the top's tree to the four partition pins and then the
partition's tree. Sign-off times the top with the partition's timing view,
which holds no register, so it counts the lane receive budgets from the bare
clock pin instead (section 13). Both lane clocks also pass the cells that
the top puts in front of each partition's clock pins to align them with
core_clk for the shift mode (section 7.2), which add about 100 to 150 ps at
SS to their arrival.

The arrival at each corner is given in the following table, in ps after the
clock edge at the block pin. The figures come from the own flat timing of both
levels (``scripts/flat_timing.tcl``, figures
``flat.func.CORNER.lane<n>_rx_data.u_lane<n>.arrival`` and the same for
``lane<n>_tx_data``), run by the own checks on the databases of layout run AP (commit 84d9e0d),
with each partition copy's extracted parasitics and 5% OCV. Each bus reaches
256 registers of its partition, and these lie within 4 ps of each other at
every corner. The
figures move with every new layout of either level, and the own checks report
them for each one.

.. list-table:: Clock arrival at the lane registers, layout run AP (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Registers behind
     - Clock
     - SS
     - TT
     - FF
   * - ``lane0_rx_data``
     - rx_clk0
     - 365.2
     - 267.1
     - 210.9
   * - ``lane1_rx_data``
     - rx_clk1
     - 352.5
     - 259.0
     - 205.5
   * - ``lane2_rx_data``
     - rx_clk2
     - 349.0
     - 257.0
     - 204.5
   * - ``lane3_rx_data``
     - rx_clk3
     - 363.2
     - 266.1
     - 210.4
   * - ``lane0_tx_data``
     - tx_clk
     - 353.2
     - 261.5
     - 209.6
   * - ``lane1_tx_data``
     - tx_clk
     - 360.8
     - 266.0
     - 212.3
   * - ``lane2_tx_data``
     - tx_clk
     - 355.7
     - 263.8
     - 211.8
   * - ``lane3_tx_data``
     - tx_clk
     - 355.3
     - 263.6
     - 211.7

6.3 SerDes timing
-----------------

With T the arrival of section 6.2 for the lane and corner, the SerDes meets
the lane budgets as follows, all measured at the block pins against the
rising clock edge there.

- Each word on ``lane<n>_rx_data`` may change no earlier than T + 20 ps after
  the rx_clk<n> edge that launches it, and must be stable no later than
  T + 480 ps after that edge.
- The block holds each word on ``lane<n>_tx_data`` from 480 ps − T before the
  tx_clk edge at which the SerDes samples it until T after that edge. The
  SerDes's setup requirement at the pins must not exceed the first and its
  hold requirement the second.

The resulting limits are given in the following table for the lane whose
arrival binds each limit. The block's own setup and hold uncertainty is
already counted on its side.

.. list-table:: SerDes limits at the block pins, layout run AP (ps)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - Receive word changes no earlier than
     - Receive word stable no later than
     - Transmit setup at most
     - Transmit hold at most
   * - SS
     - 385.2 (lane 0)
     - 829.0 (lane 2)
     - 119.2 (lane 1)
     - 353.2 (lane 0)
   * - TT
     - 287.1 (lane 0)
     - 737.0 (lane 2)
     - 214.0 (lane 1)
     - 261.5 (lane 0)
   * - FF
     - 230.9 (lane 0)
     - 684.5 (lane 2)
     - 267.7 (lane 1)
     - 209.6 (lane 0)

7. Shift mode
=============

7.1 Test clock
--------------

In ``shift`` mode the chip drives one test clock, at 100 MHz, onto all seven
clock pins (``core_clk``, ``apb_clk``, ``tx_clk`` and ``rx_clk0`` to
``rx_clk3``), with ``scan_en`` and ``test_mode`` high. The block has no
separate scan clock pin. ``test_mode`` holds every internal reset inactive, so
the reset pins need not be driven.

The chains cross domains and partitions (section 8), so the shift constraints
define the test clock as one clock on the seven pins and take its edge at the
same time on all of them. The only allowance for a difference between the
pins is the 8 ps hold uncertainty that every check carries. The chip must
therefore drive the seven pins from one point of its test clock tree, with
matched delays to the pins.

7.2 Partition clock pins
------------------------

The partition's shift constraints create the test clock on its three clock
pins with no latency between them, so its hold repair and sign-off assume
that ``core_clk``, ``tx_clk`` and ``rx_clk`` of each partition see the test
clock together. The top drives ``core_clk`` to each partition through its
tree and two BUFx4 cells, and its lane clock pins lie a few um from the east
edge ports. In the tree stage the top therefore puts cells in front of each
partition's clock pins, in the channel beside the partition: the four
core_clk pins are brought to the latest of them, every tx_clk pin gets the
same number of BUFx4 cells, one more where it came early and a last cell
sized for the four pins' mean, which keeps the transmit clocks balanced, and
each rx_clk pin gets its own number of BUFx4 cells (Gaillardia-PCS
Constraints, section 5). The arrivals at the partition pins in shift mode in
layout run AP are given in the following table, in ps after the test clock
edge at the block pins, from flat timing of both levels with each partition
copy's parasitics, one corner a session.

.. list-table:: Test clock arrival at the partition pins, layout run AP (ps)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pin
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 181.2 to 189.6
     - 134.5 to 142.8
     - 108.3 to 116.4
   * - ``tx_clk``
     - 165.7 to 168.5
     - 120.9 to 123.4
     - 96.0 to 98.4
   * - ``rx_clk``
     - 181.8 to 197.9
     - 131.5 to 141.5
     - 102.4 to 108.6

The alignment is made on estimated wires at SS and can drift once the
wires are routed: in layout run AI the rx_clk pins led their core_clk pins
by up to 30 ps at FF, and in run AP the tx_clk pins lead them by 12 to 19 ps
at FF. The partition's ECO stage therefore gives every
core_clk end that an rx_clk or tx_clk register reaches 35 ps of shift-mode
hold in its own reading. A replacement top must deliver the test clock to
the three pins of each partition so that the lane clock pins lead core_clk
by less than that margin, less the on-chip variation of the top's part of
the two clock paths, and so that flat timing meets shift-mode hold; the
margin that the partition leaves for core_clk leading the lane clocks was
not measured for run AP. The partition takes its ``lane_rx_data`` inputs as
changing up to 20 ps before its own mean arrival in this mode, because the
aligned lane registers clock after the block's mean arrival.

8. Scan chains
==============

The block has 16 scan chains, shifted at 100 MHz with ``scan_en`` and
``test_mode`` high. Chain k enters at ``scan_in[k]``, runs through segment k
mod 4 of the partition of lane k / 4 (rounded down) and then through a top
segment in the band of that partition, and leaves at ``scan_out[k]``. The
partition's scan inputs are therefore wired to the block's ``scan_in`` ports
as in the RTL. Partition segments 0 and 1 run from rx_clk to core_clk flops,
segments 2 and 3 from tx_clk to core_clk flops, and every top segment starts
on core_clk flops. The chains are given in the following table.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 40 40

   * - Chains
     - Partition segments
     - Top segment
   * - 0 to 3
     - lane 0, segments 0 to 3
     - band 0
   * - 4 to 7
     - lane 1, segments 0 to 3
     - band 1
   * - 8 to 11
     - lane 2, segments 0 to 3
     - band 2
   * - 12 to 15
     - lane 3, segments 0 to 3
     - band 3

The chain lengths are set when the chains are stitched in the layout and are
given with the netlist of the top level: 2,338 to 2,454 flops in layout run
AP, each partition segment 1,750 or 1,751 of them. In the RTL the scan outputs follow
the scan inputs.

9. Power
========

The block has one supply, VDD, with ground VSS, and no power domain. Its
supply pins are the top grid's vertical M7 straps, which run over the whole
block, and the chip connects to them from M8. In layout run AP these are 17
VDD and 17 VSS straps of 0.544 um, from y = 1.071 um to 308.079 um, each VSS
strap 0.192 um west of a VDD strap, with a pair every 10.8 um and the
easternmost VDD strap centred at x = 175.616 um. The hand-off abstract
obstructs M1 to M7 over the outline and nothing above.

The grid of each level is given in the following table. Both levels have M1
and M2 rails along the rows and join them to M5. The partition's M6 straps are
its supply pins, which the top's M7 straps join, and the top's M5 straps join
the deskew macros' M4 rails.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 14 10 14 14 14 14 20

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Joined to
   * - Both
     - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - M2 rails, M6
   * - Both
     - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - M7 in the top
   * - Top
     - M7
     - vertical
     - 0.544
     - 0.192
     - 10.8
     - M6 at a cut pitch of 0.078

The static IR drop within the block is held to 3% of the supply on each rail,
measured from the block's supply pins. It is shared out as 1.0% in the
partition and 2.0% in the top, because the drops of the two levels add. The
drop in the chip grid up to the block's pins is outside this budget. The two
shares rest on the sources and loads given in the following table. No other
feed point is set in the sign-off configurations, so each level is fed over
all of its supply pins on their top layer.

.. list-table:: IR drop shares
   :header-rows: 1
   :widths: 16 10 30 30 14

   * - Level
     - Share
     - Fed at
     - Load
     - Drop
   * - ``gaillardia_pcs``
     - 2.0%
     - every M7 strap, held at the supply by the chip
     - the top's cells on the sign-off workload, each deskew macro at its
       Liberty power plus 3 mW, each partition at the 16.70 mW of its own
       run (243.65 mW in all)
     - 1.21% VDD, 1.14% VSS (run S28)
   * - ``pcs_lane``
     - 1.0%
     - every M6 strap, held at the supply by the top
     - the partition's cells on the sign-off workload (16.7 mW)
     - 0.30% VDD, 0.29% VSS (run S27)

The top's share thus covers the drop from the M7 straps down to the
partitions' M6 straps and to the rails of its own cells and macros, and the
partition's share the drop from its M6 straps to its cells. The 3 mW for each
deskew macro is the specification's (Gaillardia-PCS Four-Lane PCS
Specification, section 10), and sign-off adds it to the macro's Liberty power.

10. Deskew macro
================

The sixteen deskew memories are the kit's ``fakeregfile_128x64`` macro, 128
words of 64 bits with separate read and write clocks (``rclk``, ``wclk``),
8.36 by 33.6 um. The kit provides its abstract and a typical Liberty view but
no layout, so the block's GDS holds an empty cell of that name and timing
through the macros is an estimate at every corner (section 11).

The kit's abstract puts all 210 signal pins, 0.024 um wide, on M4 at the
west edge (x = 0 to 0.024 um), and 88 horizontal M4 supply rails of 0.096 um
from x = 0.048 um. The technology LEF asks 0.072 um between metal wider than
0.025 um and any other metal, so 131 of the pins lie too close to a rail to be
reached without a spacing fault. Routed on the kit's abstract, 6,424 of the
top's 8,380 router violations lay within 0.3 um inside the macros' pin edges
(layout run K). The layout therefore reads a copy of the abstract that
``scripts/macro_abstract.py`` writes at build time
(``build/layout/abstracts/fakeregfile_128x64.lef``), in which each supply
rail on the pin layer starts at x = 0.096 um, the pins' east edge plus that
spacing. Nothing else changes. On that copy the top routed with no violation
on a macro pin (layout run L) and then with none at all (runs M to W). The
sign-off configuration names the same copy as the macro's view. The copy
changes only what the router and sign-off are told, not the macro, so a real
memory must keep its supply metal clear of its pins in its own abstract and
layout.

A memory that replaces this macro must keep what the layout relies on, as
given in the following table. Its name and pin names are settings of the
layout and the RTL wrapper, which change with it.

.. list-table:: What a replacement deskew macro must keep
   :header-rows: 1
   :widths: 26 74

   * - Property
     - Requirement
   * - Outline
     - 8.36 by 33.6 um, or the floorplan's columns and channels are derived
       again (Gaillardia-PCS Floorplan, section 4.2)
   * - Signal pins
     - all on the west edge and on one layer, M4, so that they face the pin
       channel with the macro in R0
   * - Supply
     - VDD and VSS as horizontal M4 rails across the macro, which the top's M5
       straps join, with no supply metal on M4 within 0.072 um of a signal pin
   * - Blockages
     - none above M4, because the top's M5 straps and its routing to the
       partitions pass over the macros
   * - Clock and data pins
     - ``wclk`` and ``rclk`` as the clock pins and ``wdata_in`` as the write
       data, which the clock tree and the floorplan trace to place the macro
       and its clock buffer
   * - Views
     - Liberty at SS, TT and FF, so that the derate on the macro can drop
       from 10% to the 5% of every cell, and a GDS layout for the block's GDS
   * - Power
     - at most its Liberty power plus the 3 mW that the IR drop budget allows
       (section 9)

11. Hand-off views
==================

The views in the following table are handed off for each level. The Makefile
builds them from the routed database of that level. The top-level views
contain or reference the four partition instances, and the partition views
are needed to time the top hierarchically.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - ``gaillardia_pcs``
     - ``pcs_lane``
   * - GDS
     - full layout with the partitions and cells merged, the deskew macros as
       empty cells (section 10)
     - layout of one partition
   * - LEF
     - abstract with pins, supply straps and blockages, for the chip floorplan
     - abstract used by the top
   * - Liberty
     - timing model of the block at the sign-off corners
     - timing model used by the top
   * - Netlist
     - Verilog netlist with scan chains, instantiating ``pcs_lane``
     - Verilog netlist of one partition
   * - SPEF
     - parasitics of the top level at each extraction corner
     - parasitics of one partition
   * - SDC
     - standalone constraints for each mode at SS, TT and FF, and the
       committed constraints of the ``func`` and ``shift`` modes
     - standalone constraints for each mode at SS, TT and FF, and the
       committed constraints of the ``func`` and ``shift`` modes

``make handoff`` copies these views into a folder for each level
(``build/handoff/LEVEL/``) with a manifest of their sha256 sums. ASAP7 has
one set of extraction rules, so the one SPEF of each level serves every
corner.

The constraints are handed off in two forms. ``LEVEL_MODE_CORNER.sdc``, one
for each mode at SS, TT and FF, stands alone: it sources no file and sets
every port budget as a plain number for its corner, so that OpenSTA,
OpenROAD and the place-and-route tool's timer take the same budgets from it.
These are the constraints for timing the routed block. ``LEVEL_MODE.sdc`` is
the committed SDC of each mode, kept for a flow that builds the layout
again. It counts the budgets from the clock arrival on whatever layout the
session holds, through the sign-off command's port budget helper
(``at_mean_arrival``), which that flow must provide in a session with the
routed database. Without the database the helper can't tell a hardened
block and counts the partitions' clock pins among the top's registers
(Hand-off Run H1).

A standalone SDC is written from the level's routed database and SPEF, one
corner in each session, by ``scripts/standalone_sdc.tcl`` and
``scripts/standalone_sdc.py``, and its header names both and the database.
The place-and-route tool's timer reads the committed SDC, and each budget
is then written from the clock arrival at the register that the helper took
as the reference at that corner, which the SDC names with its early and late
arrival. An input budget is the committed budget plus the late arrival for
``-max`` and plus the early arrival for ``-min``. An output budget is the
committed budget less the early arrival for ``-max`` and less the late
arrival for ``-min``, and it also keeps the credit that the timer gives the
clock path shared by the port's launching register and the reference. The
lane receive budgets of the top have no reference register, because none of
the top's registers stands behind those ports (section 6.2), so they count
from the rx_clk<n> pin as in sign-off. The rest of the SDC is the committed
one, with the clocks always propagated, since the budgets hold the routed
tree's arrival.

The figures belong to one layout. ``make standalone-sdc`` writes them again
for a new routed database, and ``STANDALONE_DB_LEVEL``,
``STANDALONE_SPEF_LEVEL`` and ``STANDALONE_NETLIST_LEVEL`` name another
database of a level, such as the top's after an ECO stage. ``make
sdc-compare`` times each level, mode and corner on its routed database with
both forms and fails where the worst setup or hold slack of a clock, of the
input ports, of the output ports or of any port group differs by more than
1 ps. It also times the standalone SDCs in OpenSTA from the routed netlist,
SPEF and Liberty alone, where they need no other file. OpenSTA reads some
paths through the kit's AO33, AO332 and OA332 cells up to 23.5 ps more
optimistically than the place-and-route tool's timer, and in the ``shift``
mode leaves the partition's registers behind its clock gates unclocked,
since it passes no edge through a gate whose test enable is held at 1
(Hand-off Run H2).

The sign-off corners are setup at SS, 0.63 V, 100 C, with 5% OCV, and hold at
SS, TT and FF. The deskew macro has only a typical Liberty view, so timing
figures of the top that pass through the macros are estimates at all corners.

12. Releases
============

Release 1.2 lays out both levels again from the RTL that holds release
1.1's changes (layout run AP). Its top has the ports and outline of the
earlier releases, and its hand-off views are built from that layout. The
behaviour and the views that a chip holding release 1.1 sees differently
are given in the following table, with the section of Gaillardia-PCS
Interface that gives release 1.2's behaviour.

.. list-table:: Release 1.1 where release 1.2 differs
   :header-rows: 1
   :widths: 26 44 30

   * - Case (Interface section)
     - Release 1.1
     - What a chip with release 1.1 must do
   * - One bit error in the first lane ID copy of a marker (4.3)
     - The lane takes the wrong lane ID, the alignment ends, a deskew
       error is counted and the rest of the marker interval is lost
     - Expect the loss of an interval at each such error, about 1.5 a
       second at a line bit error ratio of 1e-5
   * - Pair 0 after bring-up or a transmit or core restart (7.2)
     - Its beats leave up to 15.3 ns after they are taken, over the
       11.672 ns budget (bench run ``tx_restart_latency``); later pairs
       are within it
     - Allow 15.3 ns for pair 0 after each restart
   * - Supply pins (section 9 here)
     - M9 straps, with M8 and M9 straps over the whole block
     - Join the M9 straps; M8 and M9 are taken over the block

The partition of release 1.2 has no ``tx_fifo_ready`` output, since the
gearboxes start without a handshake from the FIFOs (Gaillardia-PCS
Specification, section 5.2).

Release 1.1 was a functional ECO of the top on the routed database of
release 1.0, whose ports, pins, outline, placement, partition and clock
tree it kept. The behaviour that a chip holding release 1.0 sees
differently from releases 1.1 and 1.2 is given in the following table.

.. list-table:: Behaviour of release 1.0 where later releases differ
   :header-rows: 1
   :widths: 26 44 30

   * - Case (Interface section)
     - Release 1.0
     - What a chip with release 1.0 must do
   * - Transmit reset released while ``apb_rst_n`` is low (7.4)
     - The transmit unit does not restart. ``tx_cw_ready`` stays low and the
       lanes send idle words until ``apb_rst_n`` rises
     - Release ``apb_rst_n`` before or with the transmit unit's resets
   * - Counter or status read after a reset of its domain (8)
     - A read up to about 90 ns after the reset pin rises can return the
       count or status from before a reset of any length
     - Read no counter or status in the 200 ns after a reset pin rises
   * - ``MARKER_INTERVAL`` change from 32 to 48 pairs (8)
     - Where the write completes about 40 to 62 data words after a marker,
       delivery can restart with pair 16 of an interval, and the 16 pairs
       before it are wrong
     - Take the receive bus down from the write until the lanes are aligned
       again, or change the interval only with the receive units in reset
   * - ``test_mode`` rising within six tx_clk edges of ``tx_rst_n``
       falling (7.6)
     - The transmit unit does not restart
     - Hold ``test_mode`` static, or raise it at least seven tx_clk cycles
       after a transmit reset begins

Release 1.1 added one rule, which release 1.2 keeps: a reset pin of the
transmit unit must not fall from one tx_clk period before a rise of
``test_mode`` until 12 ns after it.
Inside the top, the four partitions' ``test_mode`` pins now take a copy of
``test_mode`` that rises eight tx_clk edges late and falls at once, so that a
reset in flight completes. In shift mode ``test_mode`` is static, and scan
operation is as in release 1.0.

13. Open items
==============

The top is routed with no violation (layout run AP), and its sign-off ends
SIGNOFF OPEN on two items that the sign-off command cannot judge across the
hierarchy, so the block is not signed off (run S28, 27 checks passed). The
partition is signed off (SIGNOFF PASS, run S27). Each open item stands in
the sign-off configuration's list of pending items with its reason and the
own check that stands in for it. The items are given in the following
table.

.. list-table:: Open items
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - What is open
     - Own check that stands in
   * - Lane receive hold (``slack``)
     - Sign-off times the top with the partition's timing view and counts the
       lane receive budgets from the bare rx_clk<n> pin, while the
       partition's registers sample about 350 ps later at SS (section
       6.2). It reads hold at -215.0, -165.9 and -139.8 ps at SS, TT and FF
       on the 1,024 lane receive ends (run S28).
     - Flat timing of both levels, which counts the partitions' registers,
       reads every path that rx_clk0 to rx_clk3 capture at +46.3 ps (SS) and
       +13.6 ps (FF) (layout run AP). The partition's own sign-off passes the
       same budget (run S27).
   * - Lane port buffers (``electrical``)
     - The 2,048 lane data ports run 1.1 um straight to their partition pins,
       and the check counts those pins as logic without a port buffer
       (run S28).
     - The own ports check finds every lane port direct and a single buffer
       behind every partition lane pin (layout run AP). The partition's own
       port buffer check passes (run S27).

Every own check passes on layout run AP, among them flat timing of both
modes at SS, TT and FF. Its thinnest figure is the hold at FF, +13.6 ps in
both modes (section 7.2).
