.. ============================================================================
.. README.rst : run table of Gaillardia-PCS
.. ============================================================================

====
Runs
====

1. Run table
============

Every run that decided something is listed in the following table, failed
ones too. Slack is the worst over every clock, in ps, at SS for setup and at
the worst of SS, TT and FF for hold. A dash means that the run did not reach
or did not measure the figure. Layout runs A to E are recorded in the layout
run records, runs F to K in the second layout record, runs L to U in Layout
Runs L to U, runs V and W in Layout Runs V and W, runs S1 to S6 in the
partition's sign-off record, runs S7 to S10 in Sign-off Runs S7 to S10, runs
S11 to S13 in Sign-off Runs S11 to S13, run M3 in Mutants, Run M3, runs X
to AF in Layout Runs X to AF, runs S14 onward in Sign-off Runs S14 on, run
H1 in Hand-off Run H1, run H2 in Hand-off Run H2, run M4 in Mutants, Run
M4, the runs of release 1.1's ECO in ECO Layout Runs and Release 1.1
Sign-off Runs, runs AG onward in Release 1.2 Runs, and runs Y1, T1, M1 and
M2 below.

.. list-table:: Runs
   :header-rows: 1
   :widths: 6 9 22 10 9 9 8 8 10 12

   * - Run
     - Commit
     - Level, stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - Y1
     - 3750f5d
     - pcs_lane, synthesis
     - +166.0
     - 0
     - -0.6
     - -
     - -
     - 24,988
     - 4,072.9
   * - Y1
     - 3750f5d
     - gaillardia_pcs, synthesis
     - +132.6
     - 0
     - -0.6
     - -
     - -
     - 34,622
     - 9,779.6
   * - A
     - 64668d5
     - pcs_lane, detailed placement
     - +224.1
     - 0
     - -
     - 0
     - -
     - -
     - -
   * - A
     - 64668d5
     - gaillardia_pcs, detailed placement
     - +171.5
     - 0
     - -
     - 0
     - -
     - -
     - -
   * - T1
     - 58783ea
     - gaillardia_pcs, testbench, 12 runs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - B
     - c68de67
     - pcs_lane, GDS
     - +121.8
     - 0
     - +8.3
     - 0
     - 0
     - 29,568
     - 5,117.1
   * - B
     - c68de67
     - gaillardia_pcs, detailed route (6,557 violations)
     - +4.6 (global route)
     - -
     - -72.4 (shift)
     - 0
     - -
     - -
     - -
   * - S1
     - d34d67f
     - pcs_lane, whole sign-off, FAIL
     - -385.1
     - -385.1
     - +10.0
     - 0
     - 0
     - 29,568
     - 5,117.1
   * - S2
     - 72b761a
     - pcs_lane, slack, constrained and exceptions
     - +126.3
     - 0
     - +8.2
     - -
     - -
     - -
     - -
   * - M1
     - 6b0e32d
     - gaillardia_pcs, design, bench, coverage and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - K
     - 72bc2ef
     - pcs_lane, GDS
     - +108.5
     - 0
     - -1.3 (shift)
     - 0
     - 0
     - -
     - -
   * - K
     - 72bc2ef
     - gaillardia_pcs, detailed route (8,380 violations)
     - +51.9 (global route)
     - -
     - -163.6
     - 0
     - -
     - -
     - -
   * - S3
     - 6653e6c
     - pcs_lane, whole sign-off, FAIL
     - +85.8
     - 0
     - -15.1 (shift)
     - 0
     - 0
     - 31,629
     - -
   * - S4
     - b216818
     - pcs_lane, whole sign-off, FAIL
     - +115.9
     - 0
     - +14.1
     - 0
     - 0
     - 25,023
     - 5,175.4
   * - S5
     - 9883634
     - pcs_lane, whole sign-off, OPEN (mutants)
     - +132.2
     - 0
     - +14.1
     - 0
     - 0
     - 25,018
     - 5,302.8
   * - M2
     - af5fe7a
     - gaillardia_pcs, design, bench, coverage and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - S6
     - af5fe7a
     - pcs_lane, whole sign-off, PASS
     - +132.2
     - 0
     - +14.1
     - 0
     - 0
     - 25,018
     - 5,302.8
   * - L
     - 3661b3d
     - gaillardia_pcs, detailed route, 371 violations
     - -160.6 (global route)
     - -
     - -
     - 0
     - 371
     - -
     - -
   * - M
     - 70f94a0 (first form)
     - gaillardia_pcs, routed, ECO
     - +92.2
     - 0
     - +4.3
     - 0
     - 0
     - -
     - -
   * - N
     - 70f94a0
     - gaillardia_pcs, routed, ECO
     - +99.2
     - 0
     - +9.2
     - 0
     - 0
     - -
     - -
   * - O
     - 9949a1e
     - gaillardia_pcs, routed, ECO, own checks
     - +55.2
     - 0
     - +8.2
     - 0
     - 0
     - -
     - -
   * - P
     - 05b0c85
     - gaillardia_pcs, routed, ECO, own checks
     - +66.7
     - 0
     - +9.4
     - 0
     - 0
     - -
     - -
   * - Q
     - 70ee254
     - gaillardia_pcs, routed, ECO, own checks
     - +66.7
     - 0
     - +11.1
     - 0
     - 0
     - 59,589
     - 8,536.4
   * - S7
     - 9949a1e
     - pcs_lane, whole sign-off, PASS
     - +132.2
     - 0
     - +14.1
     - 0
     - 0
     - 25,018
     - 5,302.8
   * - S8
     - 70ee254
     - gaillardia_pcs on Q, whole sign-off, stopped in drc
     - met
     - 0
     - -0.4 (shift SS), lane ends -186.4
     - 0
     - -
     - 34,622
     - -
   * - R
     - 338c1aa (first form)
     - gaillardia_pcs, detailed route
     - +82.2 (global route)
     - 0
     - +13.2
     - 0
     - 0
     - -
     - -
   * - S
     - 338c1aa (second form)
     - gaillardia_pcs, routed, ECO
     - +54.7
     - 0
     - +12.4
     - 0
     - 0
     - -
     - -
   * - T
     - 338c1aa
     - gaillardia_pcs, routed, ECO, own checks
     - +96.7
     - 0
     - +13.1
     - 0
     - 0
     - 60,399
     - 8,565.3
   * - S9
     - 338c1aa
     - gaillardia_pcs on T, whole sign-off, stopped in ir
     - met
     - 0
     - lane ends only
     - 0
     - -
     - 34,622
     - -
   * - U
     - c7895e0
     - gaillardia_pcs, routed, ECO, own checks
     - +96.7
     - 0
     - +13.1
     - 0
     - 0
     - 60,399
     - 8,565.3
   * - S10
     - c7895e0
     - gaillardia_pcs on U, whole sign-off, not ended at landing, constrained failed
     - met
     - 0
     - lane ends only
     - 0
     - not ended
     - 34,622
     - -
   * - V
     - 570e0d7
     - gaillardia_pcs, routed, ECO
     - -599.6
     - -
     - +13.5
     - 0
     - 0
     - -
     - -
   * - W
     - c8253cc
     - gaillardia_pcs, routed, ECO, own checks
     - +51.3
     - 0
     - +13.6
     - 0
     - 0
     - 59,717
     - 8,436.8
   * - S11
     - c8253cc
     - gaillardia_pcs on W, whole sign-off, stopped after constrained failed on a stale pending row
     - met
     - 0
     - lane ends only
     - 0
     - not ended
     - 34,544
     - -
   * - S12
     - 9c96ffb
     - gaillardia_pcs on W, whole sign-off, SIGNOFF OPEN (four 'tool:' rows)
     - +49.6
     - 0
     - lane ends only
     - 0
     - 0
     - 34,544
     - 8,436.8
   * - S13
     - bcd5551
     - both levels, make signoff from a clean checkout: pcs_lane SIGNOFF PASS, top SIGNOFF OPEN, own checks 255 of 258
     - +49.6
     - 0
     - lane ends only
     - 0
     - 0
     - 34,544
     - 8,436.8
   * - M3
     - dd4cbc3
     - both levels, lock, design, bench, coverage and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - X
     - 59d39dd
     - pcs_lane, hold stage stopped at its buffer limit (source latency in the shift SDC)
     - -
     - -
     - -92.5 (shift, before repair)
     - -
     - -
     - -
     - -
   * - Y
     - 59d39dd
     - both levels, routed, ECO; fixed chains in front of the lane clock pins
     - +78.6
     - 0
     - -2.3
     - 0
     - -
     - -
     - -
   * - Z
     - 59d39dd
     - both levels, routed, ECO; lane clock pins aligned to each core_clk pin
     - +93.7
     - 0
     - -19.8
     - 0
     - -
     - -
     - -
   * - AA
     - 59d39dd
     - both levels, routed, ECO; partition segments from rx_clk or tx_clk
     - +54.1
     - 0
     - +14.2
     - 0
     - -
     - -
     - -
   * - AB
     - 72d1e18
     - both levels, routed, ECO; 20 ps pin tolerance in the partition
     - -2.7
     - -
     - +13.3
     - 0
     - -
     - -
     - -
   * - AC
     - 72d1e18
     - top to global route, stopped; cells placed in the channels
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - AD
     - 72d1e18
     - both levels, routed, ECO; tx_clk pins equalized
     - +2.3
     - 0
     - +13.0
     - 0
     - -
     - -
     - -
   * - AE
     - 72d1e18
     - both levels, routed, ECO, own checks 471 of 473 (tx_clk balance)
     - +60.2
     - 0
     - +12.9
     - 0
     - 0
     - 60,570
     - 8,513.4
   * - AF
     - 72d1e18
     - both levels, routed, ECO, own checks 473 of 473
     - +80.3
     - 0
     - +8.4
     - 0
     - 0
     - 60,392
     - 8,547.3
   * - S14
     - cd0051d
     - pcs_lane on AF, whole sign-off, SIGNOFF FAIL on record alone (27 checks passed)
     - +107.9
     - 0
     - +14.0
     - 0
     - 0
     - 25,013
     - -
   * - S15
     - cd0051d
     - gaillardia_pcs on AF, equiv, rtl and crossings: all pass
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - S16
     - cd0051d
     - gaillardia_pcs on AF, timing, electrical and constraint checks: slack and electrical open on the two 'tool:' rows
     - +74.1
     - 0
     - lane ends only
     - 0
     - -
     - -
     - -
   * - R0
     - b71eee3
     - both levels, make signoff from a clean checkout with an empty build folder: stopped, no rule for the partition's final.def
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - R1
     - 1ae92a3
     - both levels, make signoff from a clean checkout with an empty build folder: layout run AF rebuilt to the same DEF and GDS; pcs_lane SIGNOFF FAIL on power and ir (workload time-out), stopped before the top
     - +107.9
     - 0
     - +14.0
     - 0
     - 0
     - 25,013
     - -
   * - S17
     - 1ae92a3
     - gaillardia_pcs on R1's build, whole sign-off, stopped after 48 minutes; 13 checks passed, slack and electrical open on the two 'tool:' rows
     - -
     - -
     - lane ends only
     - 0
     - -
     - -
     - -
   * - R2
     - d354832
     - both levels, make signoff from a clean checkout of release 1.0 with an empty build folder: layout run AF rebuilt to the same DEF and GDS; pcs_lane SIGNOFF PASS (27 checks); gaillardia_pcs SIGNOFF OPEN on the two 'tool:' rows alone (27 checks passed); own checks 473 of 473
     - +74.1
     - 0
     - lane ends only
     - 0
     - 0
     - 34,544
     - 8,547.3
   * - R3
     - d354832
     - pcs_lane, signoff run --release on R2's build: every check passed; SIGNOFF FAIL on the record alone, since the release commit held the record of the layout before AF
     - +107.9
     - 0
     - +14.0
     - 0
     - 0
     - 25,013
     - -
   * - R4
     - d354832
     - gaillardia_pcs, signoff run --release on R2's build: stopped after 30 seconds, since the release commit's record was stale for the top too
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - R5
     - 28806e3
     - both levels, make signoff with the release bars from a clean checkout of release 1.0 with an empty build folder: layout run AF rebuilt to the same DEF and GDS; pcs_lane SIGNOFF PASS (28 checks, record compared); gaillardia_pcs SIGNOFF FAIL on the two 'tool:' rows alone (28 checks passed); own checks 473 of 473, the same as R2's
     - +74.1
     - 0
     - lane ends only
     - 0
     - 0
     - 34,544
     - 8,547.3
   * - R6
     - 28806e3
     - gaillardia_pcs on R5's build, ordinary whole sign-off: SIGNOFF OPEN on the two 'tool:' rows alone (28 checks passed)
     - +74.1
     - 0
     - lane ends only
     - 0
     - 0
     - 34,544
     - 8,547.3
   * - R7
     - 28806e3
     - gaillardia_pcs on R5's build, slack and electrical alone, the 'tool:' rows tried again with sign-off 1.6d: both open on those rows alone, with R6's figures
     - +74.1
     - 0
     - lane ends only
     - -
     - -
     - -
     - -
   * - H1
     - not committed
     - both levels on R5's build, each mode's SDC written back out by the timer and timed against the committed one: not reproduced in both timers, left out of the hand-off
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - M4
     - 2eb616d
     - pcs_lane, lock, design, bench, coverage and mutants: 26 of 30 and 17 of 20 mutants caught
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - S18
     - 5757f68
     - pcs_lane on R5's layout, whole sign-off with the testbench of M4: SIGNOFF PASS, 28 checks; mutants 26 of 30 and 17 of 20
     - +107.9
     - 0
     - +14.0
     - -
     - 0
     - 25,013
     - -
   * - S19
     - 5757f68
     - gaillardia_pcs on R5's layout, whole sign-off with the testbench of M4: SIGNOFF OPEN on the two 'tool:' rows alone (28 checks passed)
     - +74.1
     - 0
     - lane ends only
     - -
     - 0
     - 34,544
     - 8,547.3
   * - H2
     - e0bb3cf
     - both levels on layout run AF of release 1.0, a standalone SDC of each mode and corner against the committed one: every clock and port group within 0.001 ps in the place-and-route tool's timer, OpenSTA apart only on complex cell arcs and the partition's gated shift registers
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - E1 to E4
     - 2570306
     - gaillardia_pcs, ECO on layout run AF with the first RTL patch (ECO Layout, sections 2 to 4): E4 met every new end
     - +42.9
     - -
     - +22.0 (new ends)
     - -
     - 0
     - -
     - -
   * - AF again
     - 6c6fdd9
     - both levels, make layout from an empty build folder: layout run AF's DEF and GDS sums (ECO Layout, section 6)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - E5
     - 795a8ce
     - gaillardia_pcs, ECO on layout run AF with the final RTL patch: detailed route ended with 210 violations after three rounds of rerouting, no database (ECO Layout, section 6)
     - -
     - -
     - -
     - 993 after incremental route
     - 210
     - -
     - -
   * - E6
     - 8b08be1
     - gaillardia_pcs, E5's patch stage alone with 10 um bins and an 8% share: overflow worse, spreading left aside (ECO Layout, section 6)
     - -
     - -
     - -
     - 1,358 after incremental route
     - -
     - -
     - -
   * - E7
     - 722c752
     - gaillardia_pcs, ECO with the read data patch behind release 1.0's kept next value (374 patch cells): routed clean, shift-mode setup -657.8 ps on the new port-to-port ready hold (ECO Layout, section 7)
     - -657.8
     - -
     - +7.0
     - 258 after incremental route
     - 0
     - -
     - -
   * - E8
     - af71f4e
     - gaillardia_pcs, scan_en opens the ready hold: setup -49.4 ps through the striper cones brought over whole (ECO Layout, section 7)
     - -49.4
     - -
     - +5.4
     - 302 after incremental route
     - 0
     - -
     - -
   * - E9
     - c0732d5
     - gaillardia_pcs, the loads of ready_q and of the striper reset move to kept wires, 68 changed registers: setup -208.4 ps through the marker word adder (ECO Layout, section 7)
     - -208.4
     - -
     - +7.0
     - -
     - 0
     - -
     - -
   * - E10 to E12
     - 47c4774, 733ebcc
     - gaillardia_pcs, marker word as two of four equal groups; new ends behind moved loads; faster threshold voltage for start cells on short new paths: E12 +18.2 ps setup (ECO Layout, section 7)
     - +18.2
     - -
     - +6.8
     - 263 after incremental route
     - 0
     - -
     - -
   * - E13, E14
     - ff47f12
     - gaillardia_pcs, a hold stage at FF alone and a 45 ps margin at the new registers; E14 timed its first hold stage at FF alone by a make fault, setup -323.8 ps (ECO Layout, section 7)
     - -323.8
     - -
     - -
     - -
     - 0
     - -
     - -
   * - E15
     - 7b762ca
     - gaillardia_pcs, release 1.1's ECO as planned: 410 cells added, 110 removed, 0 moved (ECO Layout, section 7)
     - +16.4
     - -
     - +6.5
     - 263 after incremental route
     - 0
     - -
     - -
   * - S20
     - 47c4774
     - pcs_lane_eco1, whole sign-off, --record: SIGNOFF PASS, 27 checks (Release 1.1 Sign-off Runs, section 1)
     - +107.9
     - 0
     - +14.0
     - -
     - 0
     - 25,013
     - -
   * - S21
     - 7b762ca
     - gaillardia_pcs_eco1 on E15, whole sign-off: SIGNOFF FAIL, 24 passed; parasitics, power and ir on the new registers' two spellings, clock slew 77.5 ps at the test_mode delay line, and the two 'tool:' rows (Release 1.1 Sign-off Runs, section 2)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - E16
     - 3ad5719
     - gaillardia_pcs, E15 with the new registers named as the start's and moved beside their clock leaf (ECO Layout, section 8)
     - +11.5
     - -
     - +7.8
     - -
     - 0
     - -
     - -
   * - S22
     - 3ad5719
     - gaillardia_pcs_eco1 on E16, whole sign-off, --record: SIGNOFF OPEN on release 1.0's two 'tool:' rows alone, 28 checks passed (Release 1.1 Sign-off Runs, section 3)
     - +49.6
     - 0
     - lane ends only
     - -
     - 0
     - 34,749
     - 8,577.1
   * - H3
     - c1507f0
     - both levels of release 1.1 (E16 and AF's partition), hand-off views and standalone SDCs: 0 differences over 1 ps against the committed SDCs in the place-and-route tool's timer
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - R8
     - 1f0ff96
     - release 1.1 from a clean checkout with an empty build folder, make signoff with the release bars and own-checks-eco: every layout to the same sums, partition SIGNOFF PASS, top SIGNOFF FAIL on the two 'tool:' rows alone (28 checks passed), own checks pass (Release 1.1 Sign-off Runs, section 4)
     - +49.6
     - 0
     - lane ends only
     - -
     - 0
     - 34,749
     - 8,577.1
   * - AG
     - f217ab9
     - gaillardia_pcs, release 1.1's RTL with the grid ending on M7: detailed route ended with 3,008 violations after the global route stage's repair added 14,639 buffers (Release 1.2 Runs, section 2)
     - -21.1 (global route)
     - -
     - -
     - 3,091
     - 3,008
     - -
     - -
   * - AH
     - f217ab9
     - gaillardia_pcs, AG with the M9 grid of release 1.1: routed with no violation
     - +64.1
     - 0
     - +13.4
     - 0
     - 0
     - -
     - -
   * - AI
     - af12c96
     - both levels, the mended RTL and the M7 grid: routed with no violation; own checks fail flat shift hold at FF (-2.1 ps), 472 of 473 pass
     - +89.9
     - 0
     - +13.5
     - 0
     - 0
     - 60,055
     - 8,624.7
   * - P1
     - af12c96
     - gaillardia_pcs on AI, power and ir only: static drop 1.20% (VDD) and 1.14% (VSS) over the M7 supply pins
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - S23
     - af12c96
     - pcs_lane on AI, whole sign-off, --record: SIGNOFF PASS, 27 checks passed
     - +95.4
     - 0
     - +13.0
     - -
     - 0
     - 25,091
     - 5,246.7
   * - AJ
     - 781fe92
     - both levels, AI with the partition's lane-to-core delay cells (252 cells): routed with no violation; own checks pass (474 figures)
     - +69.6
     - 0
     - +12.9
     - 0
     - 0
     - 59,202
     - 8,481.1
   * - S24
     - 781fe92
     - pcs_lane on AJ, whole sign-off, --record: SIGNOFF FAIL on gatesim alone (the bench's vector check, one random start), 26 checks passed
     - +94.4
     - 0
     - +13.0
     - -
     - 0
     - 25,091
     - 5,261.4
   * - S25
     - 9e4e122
     - gaillardia_pcs on AJ, whole sign-off, --record: SIGNOFF FAIL on crossings, electrical, levels and goals, slack open on its 'tool:' row, 24 checks passed
     - +68.6
     - 0
     - lane ends only
     - -
     - 0
     - 34,422
     - 8,481.1
   * - AK
     - 1d03f6c
     - gaillardia_pcs ECO stage of AJ again, chain end gates upsized: routed with no violation, no slew miss
     - +69.6
     - 0
     - +12.9
     - 0
     - 0
     - -
     - -
   * - AL
     - 73687ab
     - gaillardia_pcs, floorplan at 52.3%: die 177.174 um wide, routed with no violation; 12 slew misses on test_mode
     - +73.0
     - 0
     - +12.9
     - 0
     - 0
     - -
     - -
   * - AM
     - 9fcee2d
     - gaillardia_pcs, test_mode's case lifted for repair: routed with no violation; own checks fail tx_clk balance (12.8 ps at SS)
     - +56.3
     - 0
     - +13.7
     - 0
     - 0
     - -
     - -
   * - AN
     - 06bf059
     - gaillardia_pcs ECO stage, tx_clk trim for the mean: 10.6 ps apart
     - +56.3
     - 0
     - +13.7
     - 0
     - 0
     - -
     - -
   * - AO
     - 899384c
     - gaillardia_pcs ECO stage, tx_clk trim for the least spread: stopped on a malformed report line, no database
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - AP
     - 84d9e0d
     - gaillardia_pcs ECO stage as AO with the report mended: tx_clk 2.5 ps apart; own checks pass (474 figures)
     - +56.3
     - 0
     - +13.7
     - 0
     - 0
     - 60,529
     - 8,618.3
   * - S26
     - 73687ab
     - pcs_lane on AJ to AP's partition, whole sign-off, --record: SIGNOFF PASS, 27 checks passed
     - +94.4
     - 0
     - +13.0
     - -
     - 0
     - 25,091
     - 5,261.4
   * - H4
     - 84d9e0d
     - both levels of AP, hand-off views and standalone SDCs: 0 differences over 1 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - S27
     - 4fe2c6d
     - pcs_lane on AP rebuilt from empty, whole sign-off, --record: SIGNOFF PASS, 27 checks passed
     - +94.4
     - 0
     - +13.0
     - -
     - 0
     - 25,091
     - 5,261.4
   * - S28
     - 4fe2c6d
     - gaillardia_pcs on AP rebuilt from empty, whole sign-off, --record: SIGNOFF OPEN, 27 checks passed, slack and electrical open on their 'tool:' rows alone
     - +62.4
     - 0
     - lane ends only
     - -
     - 0
     - 34,422
     - 8,618.3

The cell and area figures of Y1 are those of synthesis (the size check's
cells), those of B and S1 the placed cells of the routed partition without
fill, and those of Q, T, U and W the top's own placed cells and their area in
the own checks' layout figures, as are those of AE, AF, AI, AJ and AP. Those of
the sign-off runs from S22 on are sign-off's synthesized cells and cell area. The slack of runs M to W, X to AF and AH to AP is the ECO stage's reading
on its extracted wires, both modes at SS and FF, which leaves out the lane
receive ends (Layout Runs L to U, section 5).

2. Synthesis, run Y1
====================

Run Y1 synthesized both levels from the first complete RTL at SS, with the
register policy that keeps every register and its polarity. The partition gave
24,988 cells and the top's own logic 34,622, against the plan's 28,000 and
19,000. The top is larger because the kit's flops have only an inverted output
and every register keeps its polarity, which costs about one inverter a flop
(7,327 INVx1 of 10,384 registers). The specification's size table was
corrected from this run. The SLVT share was 0.5% in the partition and 0.3% in
the top.

3. Testbench, run T1
====================

Run T1 is ``signoff run signoff/gaillardia_pcs.toml --only lock,design,bench``
on commit 58783ea. All twelve runs passed in 23 s of simulation. The locked
goals read as follows.

.. code-block:: text

   PASS  bench        21 of 21 items passed, 74 s
   figures: bench_pair_cycles=14.4 bench_tx_latency_ns=10.878 bench_rx_latency_ns=13.683

.. list-table:: Testbench goals, run T1
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Limit
     - Run T1
   * - Cycles a pair, larger direction
     - 14.4
     - 14.40
   * - Transmit latency (ns)
     - 11.672
     - 10.878
   * - Receive latency (ns)
     - 14.597
     - 13.683

4. Mutants, run M1
==================

Run M1 is ``signoff run signoff/gaillardia_pcs.toml --only
design,bench,coverage,mutants`` on commit 6b0e32d, after runs were added for
the mutants that survived the first draw. It caught 27 of 30 mutants over all
modules and 18 of 20 in control logic, and covered 98.7% of lines and 98.5% of
branches.

.. list-table:: Mutants of the top's draw
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First draw
     - Run M1
   * - Caught, all modules (26 needed)
     - 23 of 30
     - 27 of 30
   * - Caught, control logic (14 needed)
     - 16 of 20
     - 18 of 20

The runs that caught the four new mutants jump the line to another PRBS31
phase so that exactly one checker bit fails, send line words that differ from
IDLE in ten-bit groups 0 to 15 only, and alternate filler pairs with pairs
while three lanes are held early by 42 to 110 words. Of the three survivors
of the whole draw, one acts only under metastability (a toggle synchronizer)
and one only after 2^32 events (a counter's saturation). The third acts only
in the tx_clk cycle after test_mode rises while a transmit reset is asserted,
a case that the specification does not define, and has no test. Both
survivors of the control draw are toggle synchronizers.

Run M2 repeated run M1's checks on commit af5fe7a, after lane 3's single
PRBS31 failure moved to bit 200: 27 of 30 and 18 of 20 mutants were caught
again, with 98.7% of lines and 98.5% of branches covered. The specification
has since defined the case of ``test_mode`` in a transmit reset, and run M3
(Mutants, Run M3) records its test and the survivors that remain.
