.. ============================================================================
.. layout_d.rst : layout runs L to U, the top's first clean routes
.. ============================================================================

=====================
Layout Runs L to U
=====================

All runs below rebuild the top level on the partition layout of sign-off
runs S5 and S6 (25,018 cells, die 113.13 x 73.44 um), with 8 threads. The
changes to the tree and ECO scripts reran the partition's later stages,
which wrote the same DEF and, with the GDS now streamed without time
stamps, the same GDS in every run (the inputs that sign-off run S7
records). Timing is read at SS for setup and at SS, TT and FF for
hold, in ps.

1. Run L, the deskew macro's abstract
=====================================

Run K's detailed route left 8,380 violations, 6,424 of them within 0.3 um
inside the deskew macros' pin edges. The kit's abstract of
fakeregfile_128x64 has 210 signal pins of 0.024 um on M4 at its west edge
(x = 0 to 0.024 um) and 88 M4 supply rails of 0.096 um from x = 0.048 um.
The technology LEF's spacing table asks 0.072 um between metal wider than
0.025 um and any other metal, so 131 of the 210 pins lie within that
distance of a rail, and a wire that ends on one of them breaks the rule
whatever its route.

``scripts/macro_abstract.py`` writes a copy of the abstract under
``build/layout/abstracts`` in which each rail on the pin layer starts at the
pins' east edge plus the spacing, x = 0.096 um; nothing else changes, and the
macro's GDS cell stays empty. The top's flow and its sign-off macro entry
read that copy.

Run L (commit 3661b3d) placed and routed the top anew on it. The detailed
router's count fell from 28,022 to 345 and it left 371 violations after
eleven rounds (17.6 minutes), none of them on a macro pin; they lay on M6 between
the macro columns at y = 125 to 142 um. Its global route stage had inserted
2,156 hold cells after the setup repair, the incremental route overflowed,
the router rerouted every net, and setup fell to -160.6 ps on the longer
routes.

2. Runs M and N, the macros' clock buffers
==========================================

In run L the macros were hung on the tree one buffer above their write
registers' leaf. Each macro has two 25 fF clock pins, so a branch carrying
two macros carried 100 fF and was the latest of core_clk: on placement
estimates the top's registers spread from 308.0 to 384.6 ps (mean 315.4 ps),
the macros were clocked at 340 to 428 ps, and their input pins needed 2,296
hold cells.

Run M gives each macro a BUFx8 of its own at its clock pins, joined to the
same branch; it ran on the first, uncommitted form of commit 70f94a0, which
joined them one buffer above the leaf. The registers then spread over 12.2 ps on estimates and the
macros were clocked at 372 to 379 ps, about 60 ps after them, with 1,716
hold cells at their pins. Its global routes closed with setup +96.7 ps and
hold +3.1 ps, and the detailed router ended with no violation in 3.8
minutes. The ECO stage read setup +92.2 ps and hold +4.3 ps and changed
nothing. Run M is the top's first clean route.

On run M's placement, trials of the tree and hold stages joined the macro
buffers two and three buffers above the leaf; run N then reran from the tree
on the same placement and matched the second trial:

.. list-table:: Macro clock level, placement estimates at SS
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 1 above the leaf (run M)
     - 2 above
     - 3 above (run N)
   * - Register spread (ps)
     - 12.2
     - 13.5
     - 17.8
   * - Macro clock pins (ps)
     - 372 to 379
     - 349 to 360
     - 317 to 332
   * - Hold cells at macro pins
     - 1,716
     - 1,219
     - 758
   * - All hold cells of the hold stage
     - 3,175
     - 2,929
     - 2,329

Run N (commit 70f94a0) joins them three buffers above. It routed with no
violation and its ECO stage read setup +99.2 ps and hold +9.2 ps.

Sign-off's slack, clocks and electrical checks were run on run M's
database alone (``--only``, a scratch configuration that pointed at a copy
of it). Every setup and hold item of both modes passed but the functional
hold at SS, TT and FF, where the 1,024 lane receive ends missed by up to
184.0 ps (section 5). The electrical check failed on port buffers: 2,057
ports met logic with no buffer, 2,048 lane data ports and nine ports of the
top's own logic such as apb_paddr[0]. The clocks check had not ended after
about 80 minutes and was stopped, so it gave no figure.

3. Run O, port buffers
======================

Run O (commit 9949a1e) puts a BUFx4 beside each switching port of the top's
own logic, 1,725 in all, and leaves out the clocks, the test controls and
the lane data ports, which meet their partition pins 1.1 um away. It routed
with no violation; the ECO stage read setup +55.2 ps and hold +8.2 ps.

The own checks ran on run O. All passed but flat timing: the codeword
inputs missed hold in the functional mode by 4.2, 1.9 and 0.1 ps at SS, TT
and FF, and the shift mode missed by 31.0 to 33.2 ps. Routed and extracted,
the top's core_clk registers spread over 61.0 ps at SS with two groups,
325 to 341 ps north of y = 240 um and 351 to 386 ps south of it, and the
partitions' core_clk registers came about 42 ps before the top's mean
(316 against 358 ps). The flat clock mean, which counts both, moved 50 ps
ahead of the top's, and the codeword inputs count from it.

4. Run P, delays after the tree
===============================

Run P (commit 05b0c85) puts a BUFx2 behind each of the 392 clock gate
outputs and two BUFx4 in front of each partition core_clk pin, which
delayed those pins from about 127 to 180 ps at SS on estimates. It routed
with no violation in 6.3 minutes, and the ECO stage read setup +66.7 ps and
hold +9.4 ps. On its extracted wires the top reads:

.. list-table:: Top timing of run P, extracted, own registers
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - SS
     - FF
   * - Setup, func, core_clk
     - +79.5
     - -
   * - Hold, func, core_clk
     - +11.2
     - +7.9
   * - core_clk spread and insertion
     - 60.2, 412.9
     - 34.9, 239.4
   * - Port registers' largest offset from the mean
     - 28.6
     - 14.5

The spread did not fall: by position, the registers north of y = 240 um
still arrive 25 to 35 ps before the rest, because the tree's north branch
(one of the two branches below its third level) is faster once routed than
on estimates.

5. The lane receive ends at the top
===================================

The top has no rx_clk register. Sign-off times the top with the partition's
timing view, and its mean clock arrival, from which the port budgets count,
leaves a hardened block's registers out, so the lane receive budgets count
from the bare rx_clkN pin while the partition's registers sample about
200 ps later: the top reads hold misses of up to 186.4 ps there. The
partition's own sign-off judges the same budget from its registers' mean and
passes (run S6), and flat timing, in which the partitions' registers count,
reads the lane receive ends with +35.1 ps at SS and +13.9 ps at FF (run O).

6. Run Q, scan inputs
=====================

The own checks on run P read every functional figure within its limit, the
flat codeword input hold among them (+15.8 ps at SS, +9.4 ps at FF), and
core_clk through the hierarchy at 60.2 ps of skew at SS. Two shift-mode
figures failed. The first scan hops from the scan_in ports read -11.9,
-5.8 and -4.9 ps at SS, TT and FF in flat timing, against +12.3 ps at SS
and +6.9 ps at FF in the top's own view, because the flat shift clock
mean also counts the partitions' lane registers, which take scan_clk
straight from their pins. The second is section 7.

Run Q (commits dd48ef4 to 70ee254) reran the ECO stage with a 30 ps margin
on the scan inputs' shift-mode hold in the top's own view. A first attempt
searched the worst 1,000 shift-mode paths, found none from a scan_in port
and changed nothing; the stage now searches from the scan_in ports. It put
one HB1 in front of each of four scan inputs, rerouted 36 nets with no
violation, and read setup +66.7 ps and hold +11.1 ps. In the top's own
view the first scan hops then read at least +40.7 ps at SS and +19.3 ps
at FF.

The own checks on run Q (``make own-checks``, 258 figures) failed on three
figures alone, section 7. The main figures are given in the following
table.

.. list-table:: Own checks on run Q
   :header-rows: 1
   :widths: 46 26 14 14

   * - Figure
     - Value
     - Limit
     - State
   * - Flat setup at SS, func, worst clock (core_clk)
     - +71.3 ps
     - 0
     - pass
   * - Flat hold, func, SS, TT, FF, worst clock
     - +15.8, +15.3, +11.1 ps
     - 0
     - pass
   * - Flat hold of the paths that rx_clk0 to 3 capture, SS and FF
     - +35.3 and +13.9 ps
     - 0
     - pass
   * - Flat hold, shift, scan hops, SS, TT, FF
     - +16.6, +12.7, +7.5 ps
     - 0
     - pass
   * - Flat hold, shift, every end, SS, TT, FF
     - -78.5, -70.4, -63.3 ps
     - 0
     - fail
   * - core_clk skew through the hierarchy, SS, TT, FF
     - 60.6, 43.1, 38.5 ps
     - 100
     - pass
   * - core_clk insertion from the pin, SS
     - 413.3 ps
     - 595
     - pass
   * - Partition skew and insertion, worst domain, SS
     - 14.3 ps (rx_clk), 233.1 ps (core_clk)
     - 80, 350
     - pass
   * - tx_clk balance at the four partition pins, SS, TT, FF
     - 7.6, 4.1, 2.5 ps
     - 10
     - pass
   * - Hold cells, partition
     - 4,417, 262.85 um2, 4.96%
     - 8%
     - pass
   * - Hold cells, top
     - 5,592, 350.01 um2, 4.10%
     - 10%
     - pass
   * - Hold cells of the top by path
     - same domain 2,840 (179.04 um2), macro pins 1,635 (103.34 um2),
       shift 1,117 (67.62 um2)
     - -
     - -
   * - SLVT share, partition, top, block
     - 0.07, 1.07, 0.38%
     - 35%
     - pass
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
   * - Four-state reset simulation, control outputs unknown
     - 0 of 8,724 and 6,698 checks
     - 0
     - pass
   * - Lane ports behind the partition pins
     - 2,048 direct, 512 with one buffer each
     - 0 faults
     - pass

7. Shift-mode hold inside the partitions
========================================

In the shift mode every domain runs on scan_clk. The top feeds each
partition's rx_clk pin straight from its port, and its core_clk pin through
the top's tree and the two delay cells of run P, about 180 ps later at SS.
Inside the partition the receive FIFO's entries, written on rx_clk, feed the
core_clk read register's functional input (u_rx_fifo.entry_q to
u_rx_fifo.data_q), and flat timing reads that hold at -78.5 ps at SS and
-63.3 ps at FF. The partition's own sign-off times the same paths with its
three clock pins at one arrival and passes them (run S7). In the shift
mode scan_en holds every scan flop on its scan input, so these functional
inputs are not captured, but the flat check counts every end and the miss
stands. Meeting it would need the partition's shift-mode hold repair to
know the top's arrival at each of its clock pins, about 180 ps of delay on
each of the FIFO's read paths, or a top that delivers rx_clk as late as
core_clk in the shift mode alone.

8. Runs R to T, sign-off's findings
===================================

Sign-off run S8 (Sign-off Runs S7 to S10) judged run Q and found, beside the
three items that it cannot judge across the hierarchy, a static drop of
3.95% on VDD and 2.28% on VSS against 2.0%, and a shift-mode hold miss of
0.4 ps at SS and 0.2 ps at TT on the codeword input tx_cw_data[598], which
the flow's sessions of both modes read with 11 ps to spare.

Run R raised the top's hold margin after the tree from 5 to 15 ps, as in
the partition. It routed with no violation (global routes: setup +82.2 ps,
hold +13.2 ps) and was stopped there, because the grid had to change too.

The drop lay mostly under the deskew macros, which draw 6.2 mW each in
sign-off (their Liberty power and the specification's 3 mW), about 99 mW
of the top's 130 mW. The flow's own grid analysis, given sign-off's power
of each instance and the partitions' 17.0 mW each, read 4.08% and 2.12% on
run P's grid, within 0.2 point of sign-off. On the same placement with the
grid rebuilt, M8 and M9 straps every 10.8 um read 1.92% and 1.58%, every
7.2 um 1.49% and 1.52%, and M5 straps every 2.7 um over the macros gained
under 0.1 point. M8 and M9 carry no signal, so run S set them 7.2 um apart
with the margin of run R. Its ECO stage read setup +54.7 ps and hold
+12.4 ps, and the grid analysis 1.45% on VDD and 1.99% on VSS, worst at
the macros' clock buffers, which stood 1 um west of the macro pins in the
strip that holds no M5 strap. Moved 4 um further west in that analysis,
they read 1.39% and 1.28%.

Run T (commit 338c1aa) places the macro clock buffers 5 um west of the
pins. Its global routes read setup +89.9 ps and hold +11.3 ps, the detailed
router ended with no violation in 1.5 minutes, and the ECO stage put delay
cells in front of three scan inputs, rerouted 31 nets and read setup
+96.7 ps and hold +13.1 ps. The grid analysis reads 1.39% on VDD and 1.30%
on VSS.

The own checks on run T (``make own-checks``, 258 figures) failed on the
three figures of section 7 alone. The top's main figures are given in the
following table; the partition's are those of the run Q table.

.. list-table:: Own checks on run T
   :header-rows: 1
   :widths: 46 26 14 14

   * - Figure
     - Value
     - Limit
     - State
   * - Flat setup at SS, func, worst clock (core_clk)
     - +97.8 ps
     - 0
     - pass
   * - Flat hold, func, SS, TT, FF, worst clock
     - +13.1 ps at FF (core_clk); +31.7 and +23.2 ps at SS and TT
     - 0
     - pass
   * - Flat hold of the paths that rx_clk0 to 3 capture, SS and FF
     - +34.7 and +13.9 ps
     - 0
     - pass
   * - Flat hold, shift, scan hops, SS, TT, FF
     - +34.9, +17.8, +8.8 ps
     - 0
     - pass
   * - Flat hold, shift, every end, SS, TT, FF
     - -73.1, -64.0, -56.6 ps
     - 0
     - fail
   * - core_clk skew through the hierarchy, SS, TT, FF
     - 55.2, 42.6, 37.5 ps
     - 100
     - pass
   * - core_clk insertion from the pin, SS
     - 403.2 ps
     - 595
     - pass
   * - tx_clk balance at the partition pins, SS, TT, FF
     - 5.5, 3.1, 2.1 ps
     - 10
     - pass
   * - Hold cells, top
     - 6,041, 373.36 um2, 4.36%: same domain 2,501 (160.00 um2), macro
       pins 1,602 (97.85 um2), shift 1,938 (115.52 um2)
     - 10%
     - pass
   * - SLVT share, top and block
     - 4.82 and 1.58%
     - 35%
     - pass
   * - Scan shift, 16 top and 4 partition chains; reset simulation
     - 0 bad bits; 0 unknown control outputs
     - 0
     - pass

9. Run U, the scan enable's slew
================================

Sign-off run S9 on run T, stopped after 27 minutes (Sign-off Runs S7 to
S10), passed the shift-mode hold that run S8 had missed, and found 48 scan
enables behind one BUFx2 at 423 ps of slew against 320 ps at SS. Both modes
hold scan_en by case analysis, so after the placement no repair saw that
slew, and the global route stage's sizing had left the weak buffer. The ECO
stage now counts the slew misses with the case lifted in both modes and
gives each buffer that drives one of them a BUFx6f. A first form that ran
repair_design there buffered 430 nets, cut long wires of timed paths and
read setup at -78.6 ps, and was taken out.

Run U (commit c7895e0) reran the ECO stage of run T with the sizing alone:
one buffer became a BUFx6f, no slew miss was left, three scan inputs got
delay cells, 34 nets were rerouted with no violation, and the stage read
setup +96.7 ps and hold +13.1 ps. Run U is the top of RTL freeze.

The own checks on run U gave run T's figures but the flat functional hold
at SS, +30.9 ps, and the top's cell area, 8,565.34 um2; the three
shift-mode figures of section 7 still fail.
