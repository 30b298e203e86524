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
outline is a rectangle of about 150 by 340 um, fixed from the first synthesis.
The codec side (codeword buses, APB, core_clk) is on the west edge and the
SerDes quad abuts the east edge. The four partitions are stacked along the
east edge with lane 0 to the north, and the deskew macros and the top's logic
fill the strip along the west edge. The top routes up to M7 and its power grid
continues to M9 over the partitions.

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

In ``shift`` mode the chip must drive the test clock, at 100 MHz, onto all
seven clock pins. The block has no separate scan clock pin.

The clock trees are built to the following targets, which are limits for the
build and not measured figures. Within a partition each domain has at most 80 ps
skew and 350 ps insertion. core_clk reaches the top's flops and the
partitions' flops with at most 100 ps skew and 595 ps insertion from the block
pin. tx_clk is balanced to the four partition pins within 10 ps. The registers
on the block's ports sit within 30 ps of their clock's mean arrival at every
corner, and the port budgets of section 6 are taken against that mean.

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
``rx_rst_n<n>`` low until rx_clk<n> has run for four cycles. ``test_mode``
holds all internal resets inactive, so the resets need not be driven in
``shift`` mode.

6. Port budgets
===============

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

7. Scan chains
==============

The block has 16 scan chains, shifted at 100 MHz with ``scan_en`` and
``test_mode`` high. Chain k enters at ``scan_in[k]``, runs through a segment
in the top and then through segment k mod 4 of the partition of lane k / 4
(rounded down), and leaves at ``scan_out[k]``. The top segment of a chain is
made of top flops in the band of that partition, so the chain stays in its
band. Within a segment the flops are ordered by clock domain. The chains are
given in the following table.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 40 40

   * - Chains
     - Top segment
     - Partition segments
   * - 0 to 3
     - band 0
     - lane 0, segments 0 to 3
   * - 4 to 7
     - band 1
     - lane 1, segments 0 to 3
   * - 8 to 11
     - band 2
     - lane 2, segments 0 to 3
   * - 12 to 15
     - band 3
     - lane 3, segments 0 to 3

The chain lengths are set when the chains are stitched in the layout and are
given with the netlist of the top level. In the RTL the scan outputs follow
the scan inputs.

8. Power
========

The block has one supply, VDD, with ground VSS. The partition grid runs up to
M6, and the top grid continues on M7 to M9 over the whole block. The block's
supply pins are the top grid's straps on M9, and the chip connects to them
from above.

The static IR drop within the block is held to 3% of the supply on each rail,
measured from the block's supply pins. It is shared out as 1.0% in the
partition and 2.0% in the top, because the drops of the two levels add. The
budget assumes 3 mW for each of the 16 deskew macros. The drop in the chip
grid up to the block's pins is outside this budget.

9. Hand-off views
=================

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
     - full layout, partitions, deskew macros and cells merged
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
     - constraints for the ``func`` and ``shift`` modes
     - constraints for the ``func`` and ``shift`` modes

``make handoff`` copies these views into a folder for each level
(``build/handoff/LEVEL/``) with a manifest of their sha256 sums. ASAP7 has
one set of extraction rules, so the one SPEF of each level serves every
corner. Each SDC sources the sign-off command's port budget helper
(``at_mean_arrival``), which the receiving flow must provide.

The sign-off corners are setup at SS, 0.63 V, 100 C, with 5% OCV, and hold at
SS, TT and FF. The deskew macro has only a typical Liberty view, so timing
figures of the top that pass through the macros are estimates at all corners.
