.. ============================================================================
.. layout_f.rst : layout runs X to AF, scan order and shift-mode clock pins
.. ============================================================================

=====================
Layout Runs X to AF
=====================

These runs change the order of the scan chains, so that the partitions'
scan inputs keep their RTL connection, and close the shift-mode hold that
flat timing of run W missed inside the partitions. Each run rebuilds the
partition from the stage that changed and the top from its floorplan, with
8 threads. Timing is read at SS for setup and at SS, TT and FF for hold, in
ps. Flat figures come from the own flat timing (``scripts/flat_timing.tcl``)
on the routed databases of both levels.

1. Scan order
=============

Up to run W each chain entered a top segment at ``scan_in[k]``, whose end
gate then drove the partition's ``scan_in`` pin. The partition scan inputs
thus differed from the RTL, where they follow the ``scan_in`` ports, and
sign-off's equiv and rtl checks failed on them at the top (run S12). From
run X each chain enters its partition segment straight from ``scan_in[k]``,
and the top segment follows the partition's ``scan_out`` pin and ends at
the ``scan_out[k]`` port (``flow/scan_stitch.tcl``).

A partition segment that the top continues must leave the partition on
core_clk, the domain of the top's first flops of the chain, so that the hop
stays within one clock in the functional mode. The partition's segments
first ran rx_clk, tx_clk, core_clk each (runs X to Z). Their rx_clk to
tx_clk hops are timed in the functional mode, where no exception joins the
two lane clocks, and the tree stage of run AA's first start read setup at
-270.0 ps on them (``u_gearbox.hold_q[28]/SI``), so it was stopped. From
run AA on, two segments run from rx_clk and two from tx_clk flops, and each ends on
core_clk, whose flops are cut to give four segments of 1,751 flops. The
floorplan check was given the same rules: the scan input reaches the
partition with no flop on the way, and no segment passes between domains
that share a place in the order. On run W's top it failed with "scan_in[0]
does not reach u_lane0/scan_in[0] alone", and on run Z's partition with
"segment 0 passes between domains that share a place", as it should.

The top's functional constraints now bound ``scan_in`` to the lane receive
clocks instead of the lane receive clocks to ``scan_out``, and the top's
crossing entry names the same pins.

2. Shift-mode hold between the partitions' domains
==================================================

Run W's flat timing missed hold in shift mode at every receive FIFO read
register of the partitions, up to -76.4 ps at SS, because the top feeds
each partition's ``core_clk`` pin through its tree, about 110 ps (SS) after
the lane clock pins.

Run X gave the partition's shift SDC the top's arrivals as source latency
on each clock pin (core_clk 80 to 125 ps, tx_clk 30 to 60 ps, rx_clk 25 to
40 ps). The partition's hold stage then found 4,287 shift-mode ends below
its margin and stopped at its buffer limit (RSZ-0060). Most were not the
crossings but the ports: the port budgets count from the mean arrival of
all registers, which the latencies moved, so 3,195 codeword input ends read
down to -27.2 ps and every lane and status output down to -73.5 ps at FF.
The run was stopped and the latencies taken out.

Run Y put fixed chains of BUFx4 in front of the lane clock pins (four at
``tx_clk``, five at ``rx_clk``). Flat shift hold then read -24.7 ps at FF
on the configuration and clear toggles into the lane synchronizers. The
partition's views had no hold check on these asynchronous inputs, so the
top's repair could not see them. ``flow/views.tcl`` now lifts the hold
false paths of the inputs named in ``VIEW_HOLD_INPUTS`` before it writes
the views. A second pass with five cells at ``tx_clk`` read -0.7 ps at FF,
and showed the partitions' core_clk pins 15 ps apart at FF.

Run Z aligned each lane clock pin to its own partition's core_clk pin on
estimated wires, and flat shift hold read +3.4 ps at FF and -5.0 ps at SS,
now at the lane inputs (``lane_rx_data`` to ``u_rx_align.raw_q``), which
count from the block's mean arrival, while the lane registers came later.
The partition's shift SDC now takes its lane inputs as changing up to 20 ps
before its mean arrival, and the partition repairs them (run AA on).

Run AB added a tolerance to the partition's shift SDC: each clock pin might
see the test clock up to 20 ps after the others (source latency 0 ps early
and 20 ps late, which clock reconvergence pessimism removal takes out of the
paths within one pin). Flat shift hold then met at every corner (+35.6,
+23.9 and +5.8 ps), but the allowance also reached the ports, which count
from the mean arrival: the partition's hold repair put about 60 ps more on
its inputs, the view's setup requirement at ``core_tx_beat_data`` rose from
-11.9 to +54.3 ps at SS, and the top's global-route repair read setup at
-148.7 ps and ended at -2.7 ps after the ECO. The inserted cells, left to
legalization, also stood in different channels and spread the four
``tx_clk`` pins over 33 ps at FF, against the 10 ps that the design review
set. Run AC placed the cells in the channel beside their partition, run AD
brought the tx_clk pins to the latest of them after the common chain, and
both still read +2.3 ps of setup at the top's codeword inputs. Run AE took
the tolerance out again: ECO setup +60.2 ps and hold +12.9 ps, every flat
check met, and tx_clk balance 10.7 ps at SS against 10 ps. Run AF sizes the
last cell in front of each tx_clk pin, among BUFx2 to BUFx8, for the four
pins' mean arrival.

3. Results
==========

Run AF is commit 72d1e18: the partition from its tree stage and the top from
its synthesis, with 8 threads. The figures are the own checks' on the
routed databases, which all pass (``make own-checks``, 473 figures), and
the ECO stage's on the top's extracted wires. They are given in the
following table, with run W's for comparison.

.. list-table:: Runs W and AF
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - W
     - AF
   * - Top ECO setup and hold, both modes (ps)
     - +51.3, +13.6
     - +80.3, +8.4
   * - Flat setup at SS, func (ps)
     - +52.5
     - +82.3
   * - Flat hold, func, SS, TT, FF (ps)
     - +35.2, +24.0, +9.2
     - +34.4, +20.2, +13.3
   * - Flat hold, shift, SS, TT, FF (ps)
     - -76.4, -68.5, -61.4
     - +31.2, +14.1, +0.6
   * - Flat hold, shift, scan hops (ps)
     - +29.8, +16.2, +13.6
     - +39.0, +23.6, +13.3
   * - core_clk skew and insertion through the hierarchy, SS (ps)
     - 38.9, 412.4
     - 47.2, 404.3
   * - tx_clk balance at the partition pins, SS, TT, FF (ps)
     - 8.5 at SS
     - 3.4, 2.5, 5.3
   * - Lane register arrival from the block pin, SS (ps)
     - rx 236.0 to 240.4, tx 192.7 to 201.3
     - rx 346.4 to 365.6, tx 367.9 to 375.1
   * - Hold cells, partition (one copy)
     - 4,417, 262.85 um2, 4.96%
     - 4,222, 255.16 um2, 4.83%
   * - Hold cells, top's own
     - 5,801, 362.91 um2, 4.30%
     - 6,164, 385.09 um2, 4.51%
   * - Scan chains, top (flops)
     - 2,451 longest
     - 2,381 to 2,431
   * - Scan shift simulation, reset simulation
     - 0 bad bits, 0 unknown
     - 0 bad bits, 0 unknown

The worst flat shift-mode end at FF is the receive FIFO read of lanes 0
and 3 (``u_rx_fifo.entry_q`` to ``data_q``, +0.6 and +1.7 ps), whose rx_clk
pins stopped 9 ps short of their target on estimates. The margin is thin
but met, and it is left as it is. The lane clocks' insertion from the block
pin grew by about 110 ps (rx_clk) and 170 ps (tx_clk) at SS, within the
595 ps of the specification, and the SerDes limits of the integration notes
follow it. DEF and GDS of run AF: partition 9074b564..., 43686a10...; top
7523af68..., 88daa64d....
