.. ============================================================================
.. eco1_layout.rst : layout runs E1 to E4, release 1.1's functional ECO
.. ============================================================================

=====================
ECO 1 Layout Runs
=====================

These runs patch release 1.0's routed top (layout run AF,
``build/layout/gaillardia_pcs/final.odb``) with the first version of the
ECO's RTL patch, which makes the striper start with the reset configuration
while the register block is in reset, clears a domain's published counters
and status until their first renewal after its reset, and ends the receive
alignment on a set of kept slots without a marker word. The stages are
those of ``make eco-layout`` (``eco/layout.mk``), run with 8 threads. The
patch stood in the build folder, not yet in ``eco/eco1/``, so make was given
``ECO_PATCHES``. Slack is in ps, setup at SS and hold at the worst of SS, TT
and FF, read by ``flow/timing.tcl`` on the extracted wires of each database
(``make eco-timing`` and ``make eco-timing-start``).

1. Changed registers
====================

The patched RTL was synthesized with the release's script
(``make eco-synth``) and compared with the release's synthesized top by
``eco/cones.py``. Each register's next state, with its clock gate's enable
folded in, is a function of register outputs, ports and block pins, which
are paired by name between the two netlists. The following table gives the
result.

.. list-table:: Registers of the patched netlist against the release's
   :header-rows: 1
   :widths: 50 15

   * - Registers
     - Count
   * - Compared
     - 10,395
   * - Same structure
     - 3,745
   * - Other structure, proved equal
     - 6,584
   * - Changed
     - 55
   * - New
     - 11
   * - Removed
     - 0

The changed registers are the 32 bits of ``u_regs.apb_prdata``,
``u_reorder.synced_q`` and ``u_striper.configured_q``, ``interval_cfg_q``
(13 bits) and ``lane_map_cfg_q`` (8 bits). The new ones are
``u_regs.tx_renewed_q[3:0]``, ``u_regs.rx_renewed_q[3:0]``,
``u_regs.deskew_renewed_q`` and the two stages of
``u_striper.u_cfg_reset_sync``. Random values saw no difference in any read
data bit, whose change lies behind address decodes; the prover found all 32.
No block pin or output port changed, and no clock gate's enable. All 55
changed registers were brought over (``ECO_REGISTERS`` empty). The new cones
stop at 96 nets of the start that the prover found equal to nets of the
patched netlist, which cut the patch from 768 to 593 cells.

2. Runs
=======

Run E1 placed the 768 cells of the first patch, without tapped nets, at the
mean of their pins. They gathered at up to 46 cells in 16 um2 around the
read data registers, and detailed routing left 41 violations after three
rounds of rerouting the nets with violations, all on M4 to M6 between x =
40 and 55 um and y = 130 and 150 um. Run E2 spread the cells, each 5 um bin
taking new cells up to 15% of its area, and routed clean after one round.
Its hold stage first used ``repair_timing -hold`` with the release's ends
under the margin taken out by false paths: for 16 new ends it sized 102
cells and added 709 buffers, chasing ends that its own sizing had made
shorter, and it was stopped. Delay cells in front of each short new end
then served. E2 reached a complete database with the new ends at +22.0 ps
of hold and -525.9 ps of setup, at ``u_reorder.synced_q``:

.. code-block:: text

   u_deskew.u_lane3.out_data[2]$_DFF_P_/CLK    376.6
   ... 10 new cells of the marker word compare ...
   u_reorder.synced_q$_DFF_P_/D               1707.2   required 1181.3
                                                       slack -525.9

Run E3 repaired setup with every start cell under dont_touch, which reached
-112.5 ps but moved 38 start cells. Run E4 also locked them during the
repair, which then moved and sized only new cells, and met every new end.
The following table gives each run's new ends.

.. list-table:: New ends after each run's hold stage
   :header-rows: 1
   :widths: 10 40 15 15

   * - Run
     - Change
     - Hold
     - Setup
   * - E1
     - first patch, 768 cells
     - -
     - -
   * - E2
     - tapped nets, spread, delay cells
     - +22.0
     - -525.9
   * - E3
     - setup repair, start cells under dont_touch
     - +22.0
     - -112.5
   * - E4
     - start cells also locked
     - +22.0
     - +42.9

3. Size
=======

``eco/size.py`` compares the start's DEF with the ECO's. The following
table gives run E4's figures. Fill is counted apart, since the filled gaps
reuse the start's filler names.

.. list-table:: Size of run E4
   :header-rows: 1
   :widths: 30 12 50

   * - Figure
     - Count
     - Cells or nets
   * - cells_added
     - 779
     - 593 patch cells, 11 registers, 172 setup repair cells, 3 delay cells
   * - cells_removed
     - 1,206
     - the release's read data path, swept as dead, with its buffers and
       hold cells
   * - cells_resized
     - 0
     -
   * - cells_moved
     - 0
     -
   * - nets_rerouted
     - 8,000
     - nets of the start whose wires changed
   * - fill added, removed
     - 5,605, 4,220
     -

The new registers take the nearest leaf of their clock tree
(``reports/eco_clocks.txt``): ``clknet_leaf_347_core_clk`` and
``clknet_leaf_367_core_clk`` for the two synchronizer stages, and
``clknet_leaf_34``, ``38`` and ``39`` of apb_clk for the renewal flags, 2.7
to 17.5 um from their drivers. Each joins the chain of the nearest scan
flop of its own clock, mid-segment (``reports/eco_scan.txt``), and the chain
record (``reports/scan_chains.txt``) counts them: segments 4, 5, 8 and 9
grow by 7, 2, 1 and 1 flops.

4. Timing
=========

The following table compares the release's database with run E4's, worst
over all clocks of the mode.

.. list-table:: Worst slack before and after, ps
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - +78.2
     - +42.9
     - -221.4
     - -221.4
   * - func TT
     - +194.5
     - +186.9
     - -172.2
     - -172.2
   * - func FF
     - +249.1
     - +242.5
     - -144.2
     - -144.2
   * - shift SS
     - +3524.9
     - +2629.1
     - +20.5
     - +19.1
   * - shift TT
     - +4000.4
     - +3449.9
     - +10.6
     - +8.8
   * - shift FF
     - +4263.2
     - +3896.6
     - +5.1
     - +3.7

The functional hold misses are the release's own, at the lane receive data
inputs on rx_clk, which the flow leaves out of repair (the top's layout
settings, HOLD_SKIP_FROM); they are unchanged. The worst functional setup
is now ``u_reorder.synced_q``, at +42.9, where core_clk's worst was +85.9.
core_clk hold at FF fell from +10.0 to +8.3 and shift hold at FF from +5.1
to +3.7, on ends of the release that lost load when the dead cones went.

5. Open points
==============

The synced_q path runs from all four lanes' deskew outputs, up to about
150 um away on a die of 177 by 309 um, through the marker word compare, and
met only with 172 repair cells. A register on the marker word, in the RTL, would give it back
its margin. The read data path's patch is large because synthesis folded
the renewal flags into every term of the read multiplexer, so that no net
of the release's multiplexer was reused. Runs E1 to E4 had no sign-off run;
section 6 gives the runs on the final patch.

6. Final patch: release 1.0 rebuilt, run E5
===========================================

The build folder of the runs above was lost with its machine, so release
1.0's layouts were built again from an empty build folder:
``make -k THREADS=8 layout`` at commit 6c6fdd9, whose layout inputs are
those of release 1.0. It gave layout run AF's DEF and GDS, compared by
their sha256 sums:

.. code-block:: text

   9074b564a2f3560fdbde7178761b6fb5ee493a41e736d2e0c5da53556887a2f3  pcs_lane/final.def
   43686a1057de11c13dce15b822c2e7c90d1b80dc7344b0cd2b848688e9a17142  pcs_lane/final.gds
   7523af682aae3aa482d208f05b55d44ecfe4f289fb9cf25c412871d28aa3f4c3  gaillardia_pcs/final.def
   88daa64d18b03a6ac2f2d1342405eec998f06b606361878496cd234a75a9d172  gaillardia_pcs/final.gds

``make THREADS=4 eco-synth`` synthesized the final RTL patch (all four
fixes) to 34,690 logic cells. Run E5 is ``make THREADS=8 eco-layout`` at
commit 795a8ce, on that netlist. Its cone comparison, from
``logs/cones.log``:

.. code-block:: text

   registers compared    10405
   same structure        3819
   restructured, proved  6415
   changed               150
   brought over          150
   new                   21
   removed               0
   patch cells           696
   start nets tapped     171

Commit 795a8ce keeps the ten test_mode copies of the transmit start unit
(``test_mode_delay_q[5:0]`` and the two stages of ``u_test_mode_sync`` and
of ``u_core_test_mode_sync``) out of the chains as plain flops, since on a
chain they would take shifted data while ``test_mode`` is high and reset
the partitions' flops mid-shift; ``reports/eco_scan.txt`` lists them as
outside the chains. The other eleven new registers joined chains: the two
stages of ``u_striper.u_cfg_reset_sync`` and the nine renewal flags of
``u_regs``.

The patch stage placed the new cells within 37.2 um of their aim, 235 of
them moved over up to 12 rows for want of a nearer free site, and touched
2,488 nets. Incremental global routing left an overflow of 993, and after
three passes of rerouting 317 gcell edges stayed over their adjusted
capacity by 329 tracks. Detailed routing (stage ``2_route``) then stood at
2,949 violations after its fourth iteration, 1,059 of them shorts on M6,
and at 2,261 during its fifth, when the session's time ran out. The first
detailed route, stopped at its 300 s limit, left 1,402 violations; of the
931 that ``reports/route_drc.rpt`` located, 476 lie in the 20 um square at
x = 40 to 60 um, y = 140 to 160 um, and 734 within x = 20 to 60 um, y = 120
to 180 um. ``1_patch.def`` places 291 of the 696 patch cells in that same
square and 98 in the square above it: the read data registers' area,
where run E1 had gathered too. Each 5 um bin kept to its 15% share of new
cells, so the cause is the number of new nets that the square's routes must
carry, beside the release's own, not the cells' area. Three rounds of
rerouting followed, 853 nets stripped in the first, and the stage ended
with 210 violations (``Error: route.tcl, 9 route ended with 210
violations``), so run E5 stopped before its hold stage. Run E6 repeated E5's patch stage alone, in a folder of its own, with 10 um
bins taking new cells up to 8% of their area (``ECO_SPREAD_BIN=10
ECO_SPREAD_SHARE=0.08``). Incremental global routing then left an overflow
of 1,358, with 523 gcell edges over capacity by 553 tracks, worse than E5's
993, and legalization moved 346 cells over up to 12 rows, against E5's 235:
the area around the read data registers has no free rows to spread into.
Spreading is therefore not the remedy. The read data patch is large because
synthesis folded the renewal flags into every term of the read multiplexer
(section 5), so no net of the release's multiplexer is reused; a patch that
keeps the release's multiplexer and gates its output would add few cells
there. That is the open point of release 1.1's ECO.

Run E5 gave no routed database, so the top's ECO sign-off, the own checks on the
ECO database, the hold account of the ECO database, the [frozen] exception
list and the goals on the ECO's size were not run or written.


7. Runs E7 to E15: a patch that keeps the routed cones
======================================================

These runs start from release 1.0's routed top rebuilt again from an empty
build folder (layout run AF's DEF and GDS sums, section 6). Each changed
one cause that the run before it showed; each is ``make THREADS=8
eco-layout`` at the commit named.

.. list-table:: Runs E7 to E15
   :header-rows: 1
   :widths: 8 12 40 40

   * - Run
     - Commit
     - Change
     - Result
   * - E7
     - 722c752
     - The read data register takes release 1.0's next value, kept as a
       wire (``read_next``), masked by the renewal flags; ``eco/cones.py``
       puts up to eight start nets of the same random value to the prover,
       and matches nets that no vector told from a constant by the leaves
       they read. Patch 803 to 374 cells.
     - 395 cells added, 273 removed, 147 placed over up to 12 rows (46.2
       um); global route overflow 258, then 24 edges over capacity with
       free tracks; detailed route 0 violations. The hold stage stopped on
       a new register outside the chains, which has no scan input
       (47a9bfc). Rerun: setup -657.8 ps in the shift mode from
       ``core_rst_n`` to ``tx_cw_ready``, a port-to-port path of the new
       ready hold.
   * - E8
     - af71f4e
     - ``scan_en`` opens the ready hold. Patch 337 cells.
     - 358 added, 265 removed, overflow 302 then 45 edges, 0 violations;
       setup -49.4 ps from ``tx_cw_valid`` into
       ``u_striper.beat_count_q``: the striper's cones, brought over whole
       because they read ``ready`` and the reset, ran through cells placed
       up to 37.2 um from their aim.
   * - E9
     - c0732d5
     - The striper's ``ready`` and reset ``core_tx_rst`` kept as wires;
       the loads of release 1.0's ``u_striper.ready_q`` and of its reset
       net ``_13761_`` move to them (``ECO_SUBSTITUTE``), so the striper's
       cones stay as routed. 150 to 68 changed registers, patch 226 cells.
     - First try stopped on the chain: a scan path buffer on
       ``ready_q``'s output had moved with the loads; scan inputs and scan
       path buffers now stay. Then setup -208.4 ps into
       ``u_reorder.synced_q``, through an adder that synthesis built for
       the marker word count.
   * - E10
     - 47c4774
     - The marker word test written as two of four equal groups, kept
       apart for each lane, behind release 1.0's kept next value of the
       alignment. Patch 221 cells and 21 registers.
     - 242 added and 110 removed by the patch stage, 74 placed over up to
       12 rows (49.2 um), overflow 263 then 15 edges, 0 violations; the
       hold stage took the new ends from -165.6 to +23.3 ps of setup;
       whole top +0.1 ps at ``tx_cw_ready`` from ``ready_q``, a path that
       the new ends did not hold.
   * - E11, E12
     - 733ebcc
     - Ends behind a substituted load are new ends; where sizing the new
       cells leaves one under the 10 ps setup margin, start cells on its
       worst path take the next faster threshold voltage of the same
       footprint (30 swaps over 16 cells).
     - E11 +0.1 ps; E12 +18.2 ps setup and +6.8 ps hold. A sign-off run
       of frozen, slack and electrical on E12 read -9.4 ps of hold in
       the shift mode at FF into
       ``u_tx_start.u_core_test_mode_sync.stage1_q``, where the stage read
       +22.0 ps: sign-off's launch clock at ``test_mode_delay_q[5]`` is
       17 ps earlier and its clock-to-output 7 ps faster.
   * - E13
     - ff47f12
     - A second hold stage at FF alone, in a session of its own.
     - The same path read +21.2 ps there, so the three corners in one
       session are not the cause; the stage read +9.7 ps over the new
       ends where the three-corner stage had ended at +15.4 ps, and added
       4 cells.
   * - E14
     - ff47f12
     - The new registers' data pins keep a 45 ps hold margin.
     - Make passed the fast stage's corner on to the stage before it, so
       the three-corner stage timed FF alone: setup -323.8 ps. The corner
       is now set privately (commit after ff47f12).
   * - E15
     - 7b762ca
     - As E14, with every corner in the first hold stage.
     - The hold stage: new ends -165.6 to +16.5 ps of setup and +15.5 ps
       of hold, 160 cells, 30 threshold voltage swaps; the fast stage
       +9.7 to +15.5 ps, 8 cells. Whole top +16.4 ps setup and +6.5 ps
       hold in the ECO stage's report.

Run E15 is release 1.1's top. Its size (``reports/eco_size.txt``, the same
figures as sign-off's frozen check):

.. list-table:: Size of run E15
   :header-rows: 1
   :widths: 30 12 50

   * - Figure
     - Count
     - Cells or nets
   * - cells_added
     - 410
     - 221 patch cells, 21 registers, and slew, tap, setup and hold cells
       of the two hold stages
   * - cells_removed
     - 110
     - gates of the start that the new cones and the moved loads left
       without a load
   * - cells_resized
     - 16
     - threshold voltage swaps of start cells on new paths, same footprint
   * - cells_moved
     - 0
     -
   * - nets_rerouted
     - 5,948
     - nets of the start whose wires changed
   * - fill added, removed
     - 810, 1,766
     -

The goals in ``signoff/gaillardia_pcs_eco1.toml`` are derived from the
patch of run E15: at most 484 cells added (the 221 patch cells and 21
registers, with at most one repair or hold cell for each), at most 150
removed (the 110 that the patch left dead, with a third again for a patch
of the same size), none moved, and at most 101 resized (one threshold
voltage swap for each of the 101 pins that take a new cone). The [frozen]
exception list names the 21 new registers by five patterns and the 110
removed gates by name (``make eco-frozen-list ECO_ACCOUNT_RUN=E15``, which
fails on a new register that no pattern covers and on a pattern that
covers none; both were seen to fail on such input).

The picture ``runs/gaillardia_pcs_eco1_e15.png`` (``make eco-picture``)
shows run E15's routed top with its 389 ECO-named cells in red: the read
data and renewal logic by the register block west of the macro columns,
the reorder unit's marker word test beside the deskew outputs, and the
test_mode copies and partition pin drivers in the channels between the
partitions.

The new registers take the nearest leaf of their clock tree
(``reports/eco_clocks.txt``). The test_mode delay line and its tx_clk
synchronizer hang on ``clknet_leaf_6_tx_clk`` by clock wires of 72 to
104 um, far longer than the other new registers' (1.7 to 27.0 um); that
wire is the likely cause of the launch clock difference that E12's
sign-off run showed, and it is left as it is: the 45 ps margin covers it.

The ECO's slew repair freed the kit's HB delay cells with the hold cells,
so 18 of its buffers (``eco1_load_slew*``) are HB cells, which the flow
otherwise keeps for hold. The hold account of release 1.1 leaves them out
by name (Gaillardia-PCS Hold Account, Release 1.1); one of them lies on
the ready hold's input, which both timed modes hold constant.

Own checks on run E15 (``make own-checks-eco``, ``build/eco1/own``): 474
figures, all pass. Flat setup +16.4 ps at SS (core_clk); flat functional
hold +30.0, +18.0 and +11.3 ps at SS, TT and FF (core_clk, the worst
clock), the lane receive paths +43.5 and +14.3 ps at SS and FF as in
release 1.0; shift-mode hold of the scan clock +29.6, +14.0 and +0.5 ps,
and of the scan hops +23.6 and +11.3 ps at TT and FF; core_clk skew
through the hierarchy 51.4 ps and insertion 409.4 ps at SS; tx_clk
balance 3.4, 2.5 and 5.4 ps; hold cells 4.51% of the top's cell area;
scan shift with 0 bad bits in every chain; reset simulation with 0
unknown control outputs.

8. Run E16: release 1.1's top
=============================

Run E16 (commit 3ad5719) is run E15 with two changes that sign-off run S21
on E15 called for (Release 1.1 Sign-off Runs, section 2):

- The new registers are named with escaped brackets, as the start's
  registers read from a netlist are. Under E15 the parasitics named
  ``u_regs.tx_renewed_q\[3\]$_DFFE_PP_`` where the layout held
  ``u_regs.tx_renewed_q[3]$_DFFE_PP_``, and sign-off found 43 nets with
  partial parasitics and could not run power and static drop.
- A new register further than 20 um (``ECO_CLOCK_REACH``) from the driver
  of its clock leaf moves beside it. Nine did
  (``reports/eco_clocks.txt``): the six flops of the test_mode delay line
  and the stages of the two test_mode synchronizers, which E15 had placed
  72 to 104 um from their leaves, where sign-off read 77.5 ps of clock
  slew at TT against 60.

The patch stage placed the new cells within 105.5 um of their aim, the
moved registers included; 65 cells went over up to 12 rows (44.9 um).
Incremental global routing left an overflow of 324 and after rerouting 16
gcell edges over their adjusted capacity, each with free tracks; detailed
routing ended with 0 violations. The three-corner hold stage took the new
ends from -170.9 to +18.3 ps of setup and to +16.4 ps of hold with 163
cells; the fast corner's stage took them from 0.0 to +16.4 ps with 13. The
ECO stage's report over the whole top reads +11.5 ps of setup and +7.8 ps
of hold. Run E16's size: 418 cells added, 110 removed, 16 resized, 0
moved, 6,352 nets of the start rerouted, within the goals. The [frozen]
list was written again from run E16 (the same 21 registers and 110 gates).

Own checks on run E16 (``make own-checks-eco``): 474 figures, 244 judged,
all pass. Flat setup +16.1 ps at SS; flat functional hold +32.0, +19.2
and +12.2 ps at SS, TT and FF on core_clk, the worst clock, and the lane
receive paths +43.5 and +14.3 ps at SS and FF as in release 1.0; the
shift mode's hold of the scan clock +29.5, +13.9 and +0.4 ps and of the
scan hops +39.0, +24.2 and +12.2 ps; core_clk skew through the hierarchy
50.2 ps and insertion 408.2 ps at SS; tx_clk balance 3.4, 2.5 and 5.3 ps;
hold cells 4.49% of the top's cell area (Gaillardia-PCS Hold Account,
Release 1.1); SLVT 1.61% at the top; scan shift with 0 bad bits in every
chain; reset simulation with 0 unknown control outputs.
