.. ============================================================================
.. release_1_2.rst : runs of release 1.2
.. ============================================================================

=====================
Release 1.2 Runs
=====================

Release 1.2 lays out both levels again from one RTL. It carries release
1.1's RTL and bench changes, which the ECO of release 1.1 held as patches,
mends two faults of that RTL and ends the top's grid and supply pins on M7.
The runs below are listed in the run table (Runs, section 1). Layout runs
used eight threads, sign-off runs eight jobs, and the whole sign-off runs
ran one at a time.

1. RTL mends and their bench runs
=================================

Both faults were found against Gaillardia-PCS Specification and
Gaillardia-PCS Interface. Each has a bench run that fails on release 1.1's
RTL (commit f217ab9, the ECO's patches applied to the committed trees) and
passes on the mended RTL (commit e1242ec on), as given in the following
table. The failing runs were made with ``make sim-misses`` on a copy of the
tree with release 1.1's ``rtl/``.

.. list-table:: Bench runs of the two faults
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - Release 1.1's RTL
     - Mended RTL
   * - ``+test=lane_id_copies +seed=12``
     - fails: ``STATUS`` reads 0x260f where 0x271f is due, and the receive
       bus jumps to pair 160 after 96 pairs delivered
     - passes: every first-copy and second-copy error, on each lane and on
       two lanes in one marker, keeps the lane IDs, the alignment and every
       pair; ``DESKEW_ERRORS``, ``LOCK_LOSSES`` and ``SYMBOL_ERRORS`` read 0
   * - ``+test=tx_restart_latency +seed=13``
     - fails: beat 0 of pair 0 leaves 13.273 ns after it was taken on every
       lane, against 11.672 ns; all 240 beats taken before the lanes
       started are over the budget, the worst at 15.268 ns
     - passes: the 156 beats taken before the lanes started leave within
       9.700 ns, and every beat of the run within 10.880 ns
   * - ``+test=workload +seed=1`` (``bench_tx_latency_ns``)
     - passes its own checks, but its figure, which now counts pair 0 after
       its transmit and core restarts, reads 14.651 ns against the goal of
       11.672 ns
     - 10.859 ns (run S23)

The first fault was that a receive lane took its lane ID from a marker's
first copy alone, so one bit error in bits 131:130 of a marker changed the
lane ID, ended the alignment and lost the rest of the interval. The lane
now takes the lane ID only from a marker whose copies agree, and writes
the kept lane ID into the receive FIFO slot of a marker whose copies
differ, as for a missed marker. The reorder unit reads the first copy of
each slot, whose two copies now always agree; the scrambler state was
already taken only from agreeing copies. The reference model follows the
same rule, and its new test fails on the old model (lane IDs
[1, 2, 0, 2], no permutation). A copy of the design with
``DESKEW_DEPTH`` 256 and a 56-pair interval failed the run in the same way
on the old RTL and passed on the mended one; the bench cannot set the
depth, so that case is not a sign-off run.

The second fault was that the gearboxes started only once the striper had
written four beats of pair 0, behind a two-flop synchronizer, two start
registers and a FIFO handshake from each partition, while ``tx_cw_ready``
stayed high, so the beats of pair 0 queued behind the start. The striper
now raises the start condition on the edge that takes the first beat, the
top passes it through the synchronizer and one register a partition, and
the partitions' FIFO handshake (``tx_fifo_ready``) is gone. The four lanes
still send their first marker on one tx_clk edge (the start_phase test
after ``reset_core``, 24 restarts at random phases). The start now rests on
the clock ratio: the first beat is written two core_clk cycles after the
condition rises, less than two tx_clk periods, so its write pointer has
crossed one edge before the gearboxes first look for it (Gaillardia-PCS
Specification, section 5.2). A core_clk slower than tx_clk would break
that, which the specification's clocks exclude.

The run ``tx_restart_latency`` first asked for twelve beats taken before
the lanes started at each start, which only the old start gave; on the
mended RTL it failed on that count alone (156 beats, every latency within
budget). Its bound asks for one such beat a start and lane since commit
79f1991. The workload's own per-beat check still leaves out the beats
taken before a start; the run and the figure hold them to the budget. The
restart after a rise of ``test_mode`` during a transmit reset is not in
the run.

2. Layout runs AG to AL
=======================

The top's grid now ends on M7: the M8 and M9 straps and their vias are
gone, and the M7 straps (0.544 um every 10.8 um) are the supply pins
(Gaillardia-PCS Floorplan, section 5). The runs are given in the following
table, with the ECO stage's reading of setup and hold at the top.

.. list-table:: Layout runs of release 1.2
   :header-rows: 1
   :widths: 6 10 36 48

   * - Run
     - Commit
     - Change
     - Result
   * - AG
     - f217ab9
     - release 1.1's RTL, the M7 grid (the settings later committed as
       af12c96)
     - the top's detailed route ended with 3,008 violations; no database
   * - AH
     - f217ab9
     - the same RTL with the M9 grid, top only
     - routed with no violation; setup +64.1 ps, hold +13.4 ps
   * - AI
     - af12c96
     - the mended RTL and the M7 grid, both levels
     - routed with no violation; setup +89.9 ps, hold +13.5 ps; own
       checks 472 of 473 (flat shift hold at FF -2.1 ps)
   * - AJ
     - 781fe92
     - AI with the partition's lane-to-core delay cells
     - routed with no violation; setup +69.6 ps, hold +12.9 ps; own
       checks all pass
   * - AK
     - 1d03f6c
     - AJ with the top's ECO stage upsizing the chain end gates that break
       the slew limit; the same partition and the same top up to its ECO
       stage
     - routed with no violation; setup +69.6 ps, hold +12.9 ps; no slew
       miss; own checks all pass (474 figures)
   * - AL
     - 73687ab
     - AK with the top's floorplan at 52.3% of its free area; the same
       partition
     - routed with no violation; setup +73.0 ps, hold +12.9 ps; 12 slew misses on the test_mode net left

In run AG the global route stage's setup repair found 168 failing ends
and sized the whole design, inserting 14,639 buffers and resizing 14,604
cells; the stage ended at -21.1 ps, its global routes left an overflow of
3,091 and the detailed route did not close (M3 and M5 end-of-line and
short violations at x = 14 to 29 um, y = 148 to 174 um). Run AH repeated
AG with the M9 grid on the same RTL: its repair began from 311 failing
ends, resized 4,208 cells without buffers and routed clean. The grid
changes neither the routing layers nor the tracks below M7, and run AI,
with the M7 grid and the mended RTL, began its repair from 15 failing ends,
resized 3,123 cells and routed clean, as did AJ (1,845 cells resized). The
cause of AG's failure was not isolated beyond the repair's response to its
placement; no setting was changed for it.

Run AK repeats AJ with the ECO stage of commit 1d03f6c, after run S25
found three pins over the slew limit (section 4). Synthesis gave the same
netlist and the partition's ECO stage the same DEF, so only the top's ECO
stage ran again: it made five chain end gates AND2x6 and rerouted 38 nets.
Its own checks differ from AJ's only in the shift-mode flat hold at FF
(+11.4 ps against +12.9 ps), the top's cell area (8,481.32 um2) and
rounding.

Run AL lays out the top again with its floorplan at 52.3% of its free
area, after run S25 found the die at 54,840 um2 against the
specification's 54,800 (section 4): at 52% the top's strip follows its
own logic area, and the partition, 0.108 um wider than at RTL freeze since
its outline follows its cell area, took the die from 177.174 to
177.390 um. At 52.3%, within the floorplan rule's point, the die is
177.174 um again. Its ECO stage left twelve slew misses on the test_mode net (up to 793 ps
against 320 ps): repair after placement had seen that port under its case
analysis. Run AM (commit 9fcee2d) lifts test_mode's case for that repair,
as scan_en's was; its own checks then failed the tx_clk balance at the
partition pins (12.8 ps at SS, 10.1 ps at TT against 10 ps), which the
tree stage had sized on estimated wires. Runs AN to AP (commits 06bf059,
899384c and 84d9e0d) size those cells again in the ECO stage on the
extracted wires: AN for the mean, one pin at a time, left 10.6 ps; AO
stopped on a malformed report line; AP takes the combination with the
least spread, 2.7 ps in the stage's reading. Run AP's own checks all pass
(474 figures): flat setup +56.7 ps at SS, flat hold +29.4, +22.7 and
+13.6 ps (func) and +31.6, +22.1 and +13.6 ps (shift) at SS, TT and FF,
tx_clk within 2.5 ps at the partition pins, hold cells 4.34% and 5.10% of
the cell area. The partition's DEF and GDS are those of run AJ in every
run from AJ to AP.

Run AI's own checks failed one figure, flat hold in the shift mode at FF:
-2.1 ps at ``u_lane3/u_rx_fifo.data_q[112]/D``, with 19 ends under zero and
972 under 15 ps, all core_clk ends fed from the rx_clk side of the receive
FIFO. The partition's own sign-off read +29.0 ps there (run S23), since it
times its clock pins at one arrival. In flat timing at FF the top's tree
brought ``u_lane3/core_clk`` to 111.0 ps and ``u_lane3/rx_clk`` to 81.2 ps,
although the tree stage had aligned rx_clk to 16 ps after core_clk on
estimated wires at SS (Gaillardia-PCS Constraints, section 5). From run AJ
the partition's ECO stage puts a delay cell (HB1xp67, ``eco_cross_delay``)
in front of every core_clk data pin that an rx_clk or tx_clk register
reaches with less than 35 ps of shift-mode hold: 251 cells in the first
round and one in the second. Those ends keep +263.5 ps of func-mode setup
at SS. The flat figures moved as given in the following table.

.. list-table:: Flat timing, runs AI and AJ (ps)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - AI
     - AJ
   * - Setup, func, SS, core_clk
     - +88.5
     - +66.6
   * - Hold, func, FF, core_clk
     - +5.6
     - +12.9
   * - Hold, shift, FF
     - -2.1
     - +12.9

3. Run P1, power and drop of the M7 grid
========================================

Run P1 is ``signoff run signoff/gaillardia_pcs.toml --only power,ir -j 4
--out build/so_ir`` on layout run AI. It fed each supply over its 17 M7
pin shapes and read the following, within the top's 2.0% share at the
first attempt:

.. code-block:: text

   PASS  power        9 of 9 items passed, 494 s
   PASS  ir           2 of 2 items passed, 658 s
         note: static, with ideal supplies: VDD over its 17 pin shapes on M7;
               VSS over its 17 pin shapes on M7
   drop/VDD  1.2047 % (at most 2), 8.43 mV at
             u_deskew.u_lane0.u_ram.g_bank[0].g_slice[3].u_macro (32.236, 291.12)
   drop/VSS  1.1413 % (at most 2), 7.99 mV at
             u_deskew.u_lane0.u_ram.g_bank[0].g_slice[1].u_macro (48.364, 290.736)

Release 1.1's M9 grid read 1.42% and 1.29% (run S22). Feeding the M7
straps directly removes the M8 and M9 straps' share of the path, and the
worst points stay beside the deskew macros of lane 0.

4. Sign-off runs S23 to S28
===========================

Each level's whole sign-off ran with ``--record``, one at a time, with
eight jobs unless noted, in the build folder of the layout run that it
judged. The verdicts are given in the following table.

.. list-table:: Sign-off runs of release 1.2
   :header-rows: 1
   :widths: 7 10 10 73

   * - Run
     - Commit
     - Layout
     - Verdict
   * - S23
     - af12c96
     - AI
     - ``pcs_lane``: SIGNOFF PASS, 27 checks passed (six jobs)
   * - S24
     - 781fe92
     - AJ
     - ``pcs_lane``: SIGNOFF FAIL on gatesim alone, 26 checks passed
   * - S25
     - 9e4e122
     - AJ
     - ``gaillardia_pcs``: SIGNOFF FAIL on crossings, electrical, levels
       and goals, slack open on its 'tool:' row, 24 checks passed
   * - S26
     - 73687ab
     - AL
     - ``pcs_lane``: SIGNOFF PASS, 27 checks passed (six jobs), on the partition of runs AJ to AP
   * - S27
     - 4fe2c6d
     - AP
     - ``pcs_lane``: SIGNOFF PASS, 27 checks passed
   * - S28
     - 4fe2c6d
     - AP
     - ``gaillardia_pcs``: SIGNOFF OPEN, 27 checks passed, slack and
       electrical open on their 'tool:' rows alone

Run S24 failed gatesim on one of its 24 gate-level runs, ``review`` from
the first of three random starts. Lane 3's first word, 3.3 ns after the
start and still within the reset's entry, was a marker with lane ID 0 made
from the random state, and the bench's vector check, which began at the
first exact marker, then compared every later word one place off.
Gaillardia-PCS Interface, section 7.2 leaves an output unspecified for up
to eight edges after its reset pin falls, so the check now begins with the
first marker after an IDLE word (commit 9e4e122); it still fails when one
bit of the committed vectors is flipped. Run S23 on the same RTL had drawn
other random values and passed. The partition's design description also
still listed release 1.1's bench runs, so its sign-off had not run
``lane_id_copies``; it now lists the top's twelve runs.

Run S25 failed four checks of its own beside the 'tool:' rows:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed
         fail unlisted/func: 2 crossings with no [[crossing]] entry:
         u_regs.apb_rst_q (apb_clk) to u_striper.u_cfg_reset_sync.stage1_q (core_clk),
         u_tx_start.test_mode_delay_q[5] (tx_clk) to u_tx_start.u_core_test_mode_sync.stage1_q (core_clk)
   FAIL  electrical   8 of 13 items passed
         fail slew/func/SS: 3 pins over; worst port_scan_out_8_68980/A 0.4242 ns (at most 0.32)
   FAIL  levels       0 of 1 items passed
         fail pcs_lane: build/signoff/pcs_lane/report.json says FAIL
   FAIL  goals        3 of 4 items passed
         fail die_area_um2: 54840 (at most 54800)

The two synchronizers came with release 1.1's RTL, and their entries stood
only in release 1.1's ECO configuration; they are listed now (commit
1d03f6c). The slew misses were the inputs of the scan_out port buffers of
chains 8 and 9 and of a hold cell before chain 2's: each chain's AND2x2 end
gate stands beside its last flop, now a transmit start register near the
partitions, and drove up to 230 um to the west edge (run AK). The die area
followed the wider partition (run AL). The levels check read run S24's
failed report. Its other figures, on run AJ: setup +68.6 ps at SS, power
243.27 mW on the workload, static drop within the 2.0% share, mutants 28
of 30 and 18 of 20 caught.

Run S26 signed off the partition with the corrected bench: setup +94.4 ps
at SS, hold +13.0 ps, static drop 0.30%, mutants 26 of 30 and 18 of 20,
lines 98.4% and branches 98.0% covered, every gate-level run passing.

Runs S27 and S28 judged layout run AP as ``make -k THREADS=8 layout``
rebuilt it at commit 4fe2c6d in an empty build folder. The rebuilt final
databases have the sha256 sums that Gaillardia-PCS Hold Account gives for
run AP, the ECO stage read +56.3 ps of setup and +13.7 ps of hold as in AP,
and ``make -k THREADS=4 own-checks`` passed with AP's figures. Run S27
wrote the same sixteen figures to ``runs/signoff.csv`` as run S26.

Run S28 is the top's first whole sign-off on layout run AP. The four checks
that failed in run S25 pass: crossings (12 of 12), electrical's slew items,
goals (die area 54,773 um2, at most 54,800) and levels (run S27). Its
verdict and the two open items:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 474 s
         fail port_buffers: 2048 ports meet logic with no buffer or pad between:
         lane0_rx_data[0], lane0_rx_data[100], ... and 2043 more [open: tool: ...]
   OPEN  slack        33 of 36 items passed, 477 s
         fail hold/func/SS: -0.215 ns (at least 0), lane0_rx_data[136] to
         u_lane0/lane_rx_data[136]; 1024 of 24303 endpoints miss [open: tool: ...]
         fail hold/func/TT: -0.16594 ns ... 1024 of 24303 endpoints miss
         fail hold/func/FF: -0.13978 ns ... 1024 of 24303 endpoints miss
   PASS  ir           2 of 2 items passed, 977 s
   PASS  mutants      2 of 2 items passed, 1686 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN gaillardia_pcs (not signed off): 27 passed; open: slack,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its other figures: setup +62.4 ps at SS (``u_lane0/core_tx_level[3]`` to
the striper's ready register), shift-mode hold +14.1, +9.9 and +6.3 ps at
SS, TT and FF, port registers of core_clk within 16.5 ps of their mean,
power 243.65 mW on the workload, static drop 1.21% (VDD) and 1.14% (VSS)
against the 2.0% share, mutants 28 of 30 and 18 of 20 caught (survivors
11 and 17, 94 and 95), lines 98.8% and branches 98.6% covered, all 24
gate-level runs and 21 bench items passing, 0 DRC violations in the 112
windows drawn. Run S27's partition: setup +94.4 ps at SS, static drop
0.30% (VDD) and 0.29% (VSS), port registers within 6.0 ps of their mean in
the functional mode,
power 16.70 mW.

5. Hand-off run H4
==================

Run H4 is ``make handoff`` and ``make sdc-compare`` on layout run AP: every
clock and port group of both levels, modes and corners is timed within
1 ps by the standalone and the committed SDCs (0 differences over 1 ps).
The top's abstract obstructs M1 to M7 and has its supply pins on M7, and
its GDS holds no shape on M8, M9 or their vias.

