.. ============================================================================
.. eco1_signoff.rst : sign-off runs of release 1.1
.. ============================================================================

==============================
Release 1.1 Sign-off Runs
==============================

These runs sign off release 1.1 in its released form: the partition's
layout of release 1.0 with its testbench inside the patched top
(``signoff/pcs_lane_eco1.toml``), and the top after the functional ECO
(``signoff/gaillardia_pcs_eco1.toml``), whose layout runs are recorded in
ECO Layout Runs. Each ran with its own output folder; the whole runs ran
one at a time.

1. Run S20, the partition
=========================

Run S20 is ``make signoff-lane SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` at
commit 47c4774, whose RTL patch is the one of release 1.1's ECO. The
partition's layout is release 1.0's, rebuilt from an empty build folder to
layout run AF's DEF and GDS (ECO Layout Runs, section 6). It ended as
follows (``build/signoff/pcs_lane_eco1/report.txt``):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 446 s
   PASS  coverage     3 of 3 items passed, 514 s
   PASS  mutants      2 of 2 items passed, 1551 s
   PASS  slack        30 of 30 items passed, 549 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcs_lane_eco1: 27 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, faults, record

Its figures equal release 1.0's run S18 but for power: setup +107.9 ps at
SS, hold +14.0 ps, 25,013 cells, die 8,308.3 um2, 14.40 cycles a pair,
transmit latency 10.878 ns and receive latency 13.683 ns, static drop
0.27% (VDD) and 0.23% (VSS), 16.98 mW on the workload run (17.05 mW in
S18, the patched top driving the partition's inputs otherwise), lines
98.4% and branches 98.0% covered, mutants 26 of 30 and 17 of 20 caught.
The bench's RTL simulation, all twelve runs of the patched top, read
15.46 s (``rtl_simulation_s``), against the command's 40 s. The
``--record`` option wrote the sixteen figures of ``pcs_lane_eco1`` to
``runs/signoff.csv``; the record check compares them from the next run on.

The seven survivors of the partition's draws are those of release 1.0
(Mutants, Run M4): 8, 10, 13 and 19 of the whole draw, and 101, 107 and
108 of the control draw.

2. Run S21, the top on ECO layout run E15
=========================================

Run S21 is ``signoff run signoff/gaillardia_pcs_eco1.toml -j 6 --record``
at commit 7b762ca, on ECO layout run E15. It ended SIGNOFF FAIL with 24
checks passed. Beside the two 'tool:' rows (slack and electrical, as in
release 1.0) it failed on two causes of the ECO's own:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail SS: 43 of 66378 loaded nets have no or partial parasitics
         (unrouted or open?): _00733_, _00817_, _01645_, _01654_,
         clknet_leaf_34_apb_clk and 38 more
   ERROR power        error run: the parasitics do not fit the layout
         (instance u_regs.tx_renewed_q\[3\]$_DFFE_PP_:SI not found)
   FAIL  clocks       11 of 13 items passed
         fail slew/func/TT: 77.49 ps (at most 60),
         u_tx_start.u_test_mode_sync.stage2_q$_DFF_P_/CLK; 2 of 10405 pins over

The new registers had been created under their names with plain brackets,
which the parasitics wrote escaped, and the test_mode delay line and
synchronizer hung 72 to 104 um from their clock leaf. Run E16 mends both
(ECO Layout Runs, section 8). The figures that S21's ``--record`` wrote were
replaced by run S22's and never committed.

3. Run S22, the top on ECO layout run E16
=========================================

Run S22 is ``signoff run signoff/gaillardia_pcs_eco1.toml -j 8 --record``
at commit 3ad5719, on ECO layout run E16 and run S20's partition report.
It ended SIGNOFF OPEN on the two 'tool:' rows alone, with the same causes
as release 1.0's (``signoff/pending``):

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
   OPEN  slack        33 of 36 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN gaillardia_pcs_eco1 (not signed off): 28 passed; open: slack,
         electrical; not applicable: antenna, rebuilt, faults, record

The lane receive hold reads -227.7, -177.1 and -148.1 ps at SS, TT and FF
(release 1.0: -227.1, -176.5 and -147.7 ps), on the same 1,024 lane
receive ends, which the ECO does not touch. Every other figure:

.. list-table:: Run S22 against release 1.0 (run R6)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1, S22
     - Release 1.0, R6
   * - Setup at SS, functional mode (ps)
     - +49.6
     - +74.1
   * - Hold, shift mode, SS, TT, FF (ps)
     - +23.0, +10.8, +5.7
     - +23.7, +11.8, +6.4
   * - Port registers from their mean, core_clk, SS, TT, FF (ps)
     - 22.8, 19.0, 17.4
     - 20.2, 16.9, 15.8
   * - Static drop, VDD and VSS (%)
     - 1.42, 1.29
     - 1.42, 1.29
   * - Power on the workload run, TT (mW)
     - 245.0
     - 246.9
   * - Synthesized cells
     - 34,749 (patched RTL)
     - 34,544
   * - Lines and branches covered (%)
     - 98.8, 98.6
     - 98.7, 98.5
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - ECO size: added, removed, moved, resized cells
     - 418, 110, 0, 16 (goals 484, 150, 0, 101)
     - -

The setup path at SS runs from lane 3's deskew output into the reorder
unit's slot registers, a path of release 1.0 that the ECO's extraction
and rerouting around the reorder unit's new marker word test slowed. The
frozen check passes with the [frozen] list of run E16. The bench's twelve
runs read 12.65 s of RTL simulation. The three survivors of the top's
draws are 11 and 17 of the whole draw and 95 of the control draw:
``u_tx_start.tx_test_mode`` stuck at 0 in the partitions' transmit reset
mask, the idle counter's overflow constant, and
``u_regs.deskew_toggle_seen_q`` stuck at 1. Survivors 17 and 95 act as
in release 1.0 (Mutants, Run M3). Survivor 11 comes with release 1.1's
delayed test_mode copy and was not analysed further: by reasoning, the
mask that it removes acts only where a transmit reset still runs through
the register chain once the delayed copy has risen, while ``test_mode``
high already masks new requests at the synchronizers, and no bench run was
written for that window. It stays as a listed survivor.

4. Run R8, release 1.1 from a clean checkout
============================================

Run R8 is the clean-checkout run of release 1.1: a fresh clone of commit
1f0ff96 ("Release 1.1: ...") with an empty build folder, in which
``make -k -j2 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release signoff``
ran from 21:02 to 21:55 UTC and then ``make THREADS=8 own-checks-eco``
until 21:57 (``-k`` and the separate own checks because the top's release
bars fail on its 'tool:' rows, as release 1.0's did in run R5). It built
both levels of release 1.0, the patched sources and their synthesis, and
the ECO's stages, and signed off each level in its released form.

The layouts came out as before, by their sha256 sums: the partition's and
release 1.0's top DEF ``9074b564...`` and ``7523af68...`` and GDS
``43686a10...`` and ``88daa64d...`` (layout run AF), and the ECO top's
DEF ``7179d405...`` and GDS ``d56440d7...``, those of ECO layout run E16.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pcs_lane_eco1: 27 passed; not applicable: lock, frozen,
         macros, antenna, rebuilt, levels, faults
   ...
   PASS  frozen       7 of 7 items passed, 240 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL gaillardia_pcs_eco1 (not signed off): 28 passed; failed:
         slack, electrical; not applicable: lock, antenna, rebuilt, faults
   make signoff exit 2
   own checks (flat layout reset_x scan ports): PASS
   own-checks-eco exit 0

The partition passes the release bars. The top fails them on slack and
electrical alone, each on its 'tool:' row (lane receive hold -227.7,
-177.1 and -148.1 ps at SS, TT and FF; 2,048 lane ports without a top
port buffer), as release 1.0's top did in run R5; its other 28 checks
pass, the record check among them, so every main figure lies within 2%
of run S22's. The own checks on the ECO's layout folder pass, 474
figures. The lock check is not applicable in a clone outside the project
folder, as in run R5. Local CI (``.ci/run`` in a fresh clone of commit
fc6d572 with an empty HOME) passed in 16.5 minutes beside this run.

The pending rows of ``gaillardia_pcs_eco1`` at the release commit name ECO
layout run E15 for the lane receive figures, which run E16 repeats to the
0.1 ps; the text was corrected to E16 after the release.
