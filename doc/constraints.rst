.. ============================================================================
.. constraints.rst : modes, partition budgets and timing exceptions
.. ============================================================================

==========================
Gaillardia-PCS Constraints
==========================

1. Design
=========

Each level has one SDC for each mode, ``func`` and ``shift``, in the
constraints folder. Clocks, periods and uncertainties are those of
Gaillardia-PCS Four-Lane PCS Specification, section 5.1, and the block's port
budgets are those of Gaillardia-PCS Integration Notes, section 6. Times are in
ps and loads in fF, as the kit's Liberty files give them.

Every port budget counts from the mean clock arrival at the port registers
(``at_mean_arrival``), so the SDC is read again after the clock tree is built.
Every level carries 5% early and late derates on cells and nets. The deskew
macro has a typical view only and takes 10% at every corner.

In ``func`` mode ``scan_en`` and ``test_mode`` are held low by case analysis.
In ``shift`` mode both are held high, ``scan_clk`` is created on every clock
pin at 10 ns, and every other port has 5 ns of input and output delay.

2. Partition port budgets
=========================

The partition's budgets are not locked. Each is the partition's share of a
path that the top completes, and is derived from the top's part of that path
and the partition's place: stacked on the east edge, with the deskew macros of
its lane in two columns to its west and the transmit start between lanes 1
and 2. The shares are given in the following table.

.. list-table:: Partition port budgets, ``func`` mode
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Partition keeps
   * - ``core_tx_*``, ``core_rx_*``, ``core_tx_rst``, ``core_rx_rst``,
       ``core_tx_level``, ``core_rx_locked``
     - core_clk
     - 400 ps
     - 400 ps
     - 462 ps (888.8 − 27 − 400)
   * - ``tx_rst``, ``tx_start``, ``tx_stat_*``, ``tx_in_reset``
     - tx_clk
     - 600 ps
     - 600 ps
     - 569 ps (1204.7 − 36 − 600)
   * - ``rx_stat_*``, ``rx_in_reset``
     - rx_clk
     - ·
     - 600 ps
     - 568 ps (1204.4 − 36 − 600)
   * - ``lane_tx_data``, ``lane_rx_data``
     - tx_clk, rx_clk
     - 500 ps
     - 500 ps
     - 669 ps and 668 ps
   * - ``scan_in``, ``scan_out``
     - core_clk
     - 200 ps
     - 200 ps
     - 462 ps for the feedthrough before stitching

The core_clk ports meet a register of the top in the same lane band. The top's
part is the register's clock-to-output (about 60 ps at SS), about 40 um of wire
across the two macro columns with two repeaters (about 90 ps) and up to
100 ps of core_clk skew through the hierarchy, about 250 ps in all. A budget of
400 ps leaves the top 150 ps for placement and gives the partition the rest.

The tx_clk inputs come from the transmit start between lanes 1 and 2, up to
about 110 um from the farthest partition pin. Clock-to-output, three
repeaters and the wire take about 210 ps, and the tx_clk skew at the
partition pins is held within 10 ps, so 600 ps leaves the top about 290 ps.
The tx_clk and rx_clk status outputs go to the APB registers, where the whole
crossing is bounded by the tx_clk or rx_clk period, and the partition takes
half of it.

The lane pins face the block's own lane pins across the partition's margin.
The top adds only its port buffer and a stub of wire, so the partition's
budget is the block's 480 ps plus 20 ps.

Before the chains are stitched, each ``scan_in`` bit drives its ``scan_out``
bit straight through both levels. Scan ports carry no data in ``func`` mode,
so they take 200 ps on each side, which leaves the feedthrough more than
its buffers need.

3. Exceptions
=============

Every crossing between asynchronous clocks is bounded by
``set_max_delay -ignore_clock_latency`` of the faster clock's period, with
``set_false_path -hold``. Every asynchronous input is bounded the same way from
its port. No clock group or full false path is used. The exceptions are given
in the following table. Each has its reason in a comment right above it in the
SDC.

.. list-table:: Exceptions
   :header-rows: 1
   :widths: 16 40 16 28

   * - Level
     - From, to
     - Bound
     - Path
   * - pcs_lane
     - core_clk to tx_clk, tx_clk to core_clk
     - 888.8 ps
     - transmit FIFO words and Gray pointers
   * - pcs_lane
     - rx_clk to core_clk
     - 888.8 ps
     - receive FIFO words and Gray write pointer, lock state
   * - pcs_lane
     - ``cfg_*``, ``clr_toggle``, ``rx_rst_n`` ports
     - 600 ps
     - the partition's half of the top's crossing bound
   * - pcs_lane
     - ``scan_in`` ports to rx_clk
     - 888.8 ps
     - scan inputs of the segments' first flops, unselected in ``func``
   * - gaillardia_pcs
     - ``scan_in`` ports to rx_clk0 to rx_clk3
     - 888.8 ps
     - the same scan inputs, reached through the partition pins
   * - gaillardia_pcs
     - ``core_rst_n``, ``tx_rst_n``, ``rx_rst_n*`` ports
     - 888.8 ps
     - core_clk joins every one of their reset units
   * - gaillardia_pcs
     - ``apb_rst_n`` port
     - 10 ns
     - apb_clk synchronizer only
   * - gaillardia_pcs
     - core_clk and tx_clk, both ways
     - 888.8 ps
     - transmit start and reset
   * - gaillardia_pcs
     - apb_clk and core_clk, both ways
     - 888.8 ps
     - configuration, status and counters
   * - gaillardia_pcs
     - tx_clk to apb_clk, apb_clk to tx_clk
     - 1204.7 ps
     - transmit status, configuration into the partitions
   * - gaillardia_pcs
     - rx_clk0 to rx_clk3 to apb_clk, and back
     - 1204.4 ps
     - receive status, configuration into the partitions

4. Checks
=========

``make check-constraints`` reads each SDC against the synthesized netlist of
its level at SS. It fails on a name that matches nothing, on a crossing timed
as if its clocks were related, and on an endpoint or input that no bounded
path reaches. The top is checked with a timing model of the synthesized
partition in place of its views. ``make early-synth`` and ``make early`` run
the early sign-off of both levels. Slack is judged only by the whole sign-off
run.

In ``shift`` mode the feedthrough from ``scan_in`` to ``scan_out`` misses
setup on a netlist before stitching, because it takes 5 ns on each side of a
10 ns period. The stitched netlist has no such path.

5. Partition clock pins in shift mode
=====================================

In ``shift`` mode the test clock enters the block on all seven clock pins at
once, and the partition's ``shift`` SDC creates ``scan_clk`` on its three
clock pins. The top drives ``core_clk`` to each partition through its own
tree and two BUFx4 cells, but its ``tx_clk`` and ``rx_clk`` pins lie on the
block's east edge, a few um from the lane clock ports. In layout run W the
test clock therefore reached the partition pins at the times given in the
following table, in ps.

.. list-table:: Test clock arrival at the partition pins, run W
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pin
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 150.8 to 184.0
     - 113.9 to 138.4
     - 92.8 to 111.9
   * - ``tx_clk``
     - 64.6 to 86.1
     - 47.1 to 65.0
     - 37.7 to 53.4
   * - ``rx_clk``
     - 54.5 to 68.3
     - 38.0 to 47.2
     - 28.9 to 35.5

Inside a partition ``core_clk`` thus came about 110 ps (SS) and 75 ps (FF)
after the lane clocks, and flat timing of run W missed hold at every receive
FIFO read register by up to 76.4 ps (SS). The partition alone, with its pins
at one arrival, had between 17.0 and 25.6 ps of hold slack at FF on the
paths from its lane domains into core_clk.

The top therefore aligns each partition's clock pins in its tree stage,
with BUFx4 cells placed in the channel beside the partition and measured on
estimated wires: the four core_clk pins are brought to the latest of them,
every ``tx_clk`` pin gets the same number of cells, one more where it came
early and a last cell sized for the four pins' mean, which keeps the
transmit clocks of the lanes balanced, and each ``rx_clk`` pin gets cells
until it arrives 16 ps after its own partition's core_clk pin (Gaillardia-PCS
Floorplan, section 8). The partition's shift constraints keep its three
clock pins at one arrival. A source latency that lets each pin come up to
20 ps late against the others was tried (layout runs AB to AD): it reached
the ports as well, whose budgets count from the mean arrival, and the
partition's repair then put about 60 ps more on its inputs, which cost the
top's codeword paths about 50 ps of setup.

The alignment puts the lane registers about as late as the core registers,
so the lane inputs reach them later against the block's mean test clock
arrival than before. The partition therefore takes its ``lane_rx_data``
inputs as changing up to 20 ps before its own mean arrival in ``shift``
mode, 40 ps earlier than its other inputs.

The alignment is made on estimated wires at SS and does not hold at FF
once the wires are routed: in layout run AI each partition's ``core_clk``
pin came up to 30 ps after its ``rx_clk`` pin at FF (111.0 against 81.2 ps
at ``u_lane3``), and the receive FIFO's read registers missed hold by
2.1 ps in flat timing. The partition's ECO stage therefore gives every
core_clk end that an rx_clk or tx_clk register reaches 35 ps of hold in
``shift`` mode, with delay cells in front of the ends that lack it.
Flat timing of the top at SS, TT and FF in ``shift`` mode
(``flat.shift.*.hold``) checks the result: +31.6, +22.1 and +13.6 ps in
layout run AP.
