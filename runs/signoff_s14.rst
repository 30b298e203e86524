.. ============================================================================
.. signoff_s14.rst : sign-off runs on layout run AF and of release 1.0
.. ============================================================================

======================
Sign-off Runs S14 on
======================

These runs judge layout run AF (Layout Runs X to AF), whose databases a
clean checkout rebuilds from commit 72d1e18 on. Each ran with 8 or 6 jobs
and its own output folder.

1. Run S14, the partition
=========================

Run S14 is ``signoff run signoff/pcs_lane.toml -j 8`` at commit cd0051d.
Every check passed but the record of figures, which compares the run's
main figures with ``runs/signoff.csv`` and failed on two of them, because
the scan order and the shift-mode repair of run AF moved them:

.. code-block:: text

   FAIL  record       16 of 18 items passed
         fail excepted_endpoints: 1964, recorded as 1953 (within 0.02)
         fail setup_slack_ns: 0.10787, recorded as 0.13221 (within 0.0178)
   SIGNOFF FAIL pcs_lane (not signed off): 27 passed; failed: record

The run read setup +107.9 ps at SS and hold +14.0 ps at FF in both modes,
clock skew 29.3 ps, insertion 202.6 ps, static drop 0.27% (VDD) and 0.23%
(VSS), 17.1 mW on the workload, DRC 0 and the 14.40 cycles a pair of the
throughput goal. The figures are recorded again with ``--record`` on the
clean checkout's run.

2. Runs S15 and S16, the top's checks on run AF
===============================================

Run S15 is ``--only equiv,rtl,crossings`` at commit cd0051d. All three
pass: the partition scan inputs now follow the ``scan_in`` ports as in the
RTL, and the new crossing entry takes the scan inputs into the partitions.

Run S16 is ``--only slack,clocks,electrical,sdc,constrained,exceptions,
corners,parasitics`` (SIGNOFF PARTIAL, 6 passed). Clocks, sdc,
constrained, exceptions, corners and parasitics passed, and slack and
electrical were open on the two 'tool:' rows alone:

.. code-block:: text

   fail hold/func/SS: -0.22709 ns, lane1_rx_data[128] to u_lane1/lane_rx_data[128];
        1024 of 24275 endpoints miss [open: tool: ...]
   fail hold/func/TT: -0.17653 ns ... [open: tool: ...]
   fail hold/func/FF: -0.14768 ns ... [open: tool: ...]
   fail port_buffers: 2048 ports meet logic with no buffer or pad between [open: tool: ...]

Setup reads +74.1 ps at SS in the functional mode, and shift-mode hold
+23.7, +11.8 and +6.4 ps at SS, TT and FF. The lane receive ends read
150 to 230 ps worse than in run S12, because the top's mean arrival counts
from the bare rx_clk pin while the lane registers now sample about 110 ps
later behind the alignment cells; flat timing reads them at +43.5 ps (SS)
and +14.3 ps (FF).

3. The first cut of release 1.0
===============================

Release 1.0 was first cut at commit b71eee3. In a clean checkout with an
empty build folder, ``make THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
signoff`` stopped at once:

.. code-block:: text

   make: *** No rule to make target 'build/layout/pcs_lane/final.def',
   needed by 'signoff-lane'.  Stop.

The layout's stages are made by the layout's own make, and ``make signoff``
named the final databases as files without building them; run S13 had only
passed because its build folder was filled by the layout targets first.
Commit 18e376f makes each level's sign-off depend on its layout target, and
release 1.0 was cut again at commit 1ae92a3.

4. Run R1, the second cut of release 1.0
========================================

Run R1 is ``make -j2 THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record
signoff`` in a fresh clone of commit 1ae92a3 with an empty build folder,
on a new host. An earlier start of the same command, on the host before,
had passed the partition and was cut off with that host during the top's
sign-off; it left no report and is not counted. Run R1 rebuilt layout run
AF to the same files, by sha256:

.. code-block:: text

   9074b564a2f3...  pcs_lane/final.def        43686a1057de...  pcs_lane/final.gds
   7523af682aae...  gaillardia_pcs/final.def  88daa64d18b0...  gaillardia_pcs/final.gds

The partition's sign-off failed on its power and ir checks, and make
stopped before the top's:

.. code-block:: text

   ERROR power        0 of 1 items passed, 3959 s
         error run: the workload test=workload,seed=1 fails on the final netlist:
         no verdict after 40 minutes
   ERROR ir           0 of 1 items passed, 3959 s
   SIGNOFF FAIL pcs_lane (not signed off): 25 passed; failed: power, ir;
         not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every other check passed with run S14's figures: setup +107.9 ps at SS,
hold +14.0 ps at FF in both modes, clock skew 29.3 ps, insertion 202.6 ps,
port registers within 14.9 ps of their mean, DRC 0 on the 36 windows
drawn, and the goals of 14.40 cycles a pair, 10.878 ns and 13.683 ns. The
workload simulation on the four routed partitions, the same binary run
alone afterwards, passed in 43.7 minutes (2,624 s for 122 us of simulated
time), so the default time-out of 40 minutes was too short on this host.
Commit 6533aef sets ``patience = 3`` in the partition's configuration, as
the top has, and release 1.0 was cut again at commit d354832.

5. Run S17, the top on run R1's build
=====================================

Run S17 is ``signoff run signoff/gaillardia_pcs.toml -j 8`` at commit
1ae92a3 on run R1's build, run to try the two 'tool:' rows again with
sign-off 1.6d before the third cut. It was stopped after 48 minutes,
once the rows had been judged, so that run R2 could start; drc, clocks,
mutants, sdc, constrained and exceptions had not ended, and its levels
check would have failed on run R1's partition verdict. Thirteen checks
had passed, among them equiv, rtl, crossings, lvs, routing, power, ir and
gatesim, and both rows still failed with run S16's figures:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 1608 s
         fail port_buffers: 2048 ports meet logic with no buffer or pad between [open: tool: ...]
   OPEN  slack        33 of 36 items passed, 1617 s
         fail hold/func/SS: -0.22709 ns, lane1_rx_data[128] to u_lane1/lane_rx_data[128];
              1024 of 24275 endpoints miss [open: tool: ...]
         fail hold/func/TT: -0.17653 ns ... [open: tool: ...]
         fail hold/func/FF: -0.14768 ns ... [open: tool: ...]
   PASS  ir           2 of 2 items passed, 2821 s

The static drop read 1.42% on VDD and 1.29% on VSS (limit 2.0%), from
the supply pins on M9, in the ir check's logs.

6. Run R2, release 1.0
======================

Run R2 is ``make -j2 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
signoff`` in a fresh clone of commit d354832, the third cut of release
1.0, with an empty build folder. It synthesized both levels, built layout
run AF again to the same DEF and GDS as run R1, ran the partition's whole
sign-off beside the top's layout, then the top's whole sign-off and the
own checks. ``--record`` wrote each level's main figures to
``runs/signoff.csv``, which is committed from that run.

The partition is signed off:

.. code-block:: text

   PASS  power        5 of 5 items passed, 4005 s
   PASS  ir           2 of 2 items passed, 4080 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
         levels, faults, record

Its figures equal run S14's: setup +107.9 ps at SS, hold +14.0 ps at FF
in both modes, clock skew 29.3 ps, insertion 202.6 ps, port registers
within 14.9 ps of their mean, 17.05 mW on the workload, static drop 0.27%,
DRC 0 on the 36 windows drawn, router violations 0, 98.4% of lines and
98.0% of branches covered, and 26 of 30 and 16 of 20 mutants caught.

The top ends OPEN on the two 'tool:' rows alone, with run S17's figures,
and its levels check passes on the partition's verdict:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 818 s
         fail port_buffers: 2048 ports meet logic with no buffer or pad between [open: tool: ...]
   OPEN  slack        33 of 36 items passed, 822 s
         fail hold/func/SS: -0.22709 ns, lane1_rx_data[128] to u_lane1/lane_rx_data[128];
              1024 of 24275 endpoints miss [open: tool: ...]
         fail hold/func/TT: -0.17653 ns ... [open: tool: ...]
         fail hold/func/FF: -0.14768 ns ... [open: tool: ...]
   PASS  clocks       13 of 13 items passed, 4706 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN gaillardia_pcs (not signed off): 27 passed; open: slack, electrical;
         not applicable: frozen, antenna, rebuilt, faults, record

It read setup +74.1 ps at SS in the functional mode, shift-mode hold
+23.7, +11.8 and +6.4 ps at SS, TT and FF, the top's core_clk port
registers within 20.2, 16.9 and 15.8 ps of their mean at SS, TT and FF
(at most 44.4 ps), a static drop of 1.42% on VDD and 1.29% on VSS
(limit 2.0%), 246.9 mW on the workload of which 215.3 mW is the deskew
macros' stated power, DRC 0 on the 112 windows drawn, router violations
0, 98.7% of lines and 98.5% of branches covered, and 28 of 30 and 18 of
20 mutants caught, with the survivors of run M3 (Mutants, Run M3).

The own checks then passed, 473 figures with the same flat figures as
layout run AF (setup +82.3 ps at SS; functional hold +34.4, +20.2 and
+13.3 ps and shift hold +31.2, +14.1 and +0.6 ps at SS, TT and FF; scan
hops +39.0, +23.6 and +13.3 ps), and make ended with status 0:

.. code-block:: text

   own checks (flat layout reset_x scan ports): PASS

7. Runs R3 and R4, the release bars on the third cut
====================================================

Run R3 is ``signoff run signoff/pcs_lane.toml --release -j 8 --out
build/release_pcs_lane`` in the clean checkout of run R2 (commit d354832),
on run R2's build. It took 66.6 minutes. Every check passed as in run R2,
and the release bars failed on the record alone:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
         fail excepted_endpoints: 1964, recorded as 1953 (within 0.02)
         fail setup_slack_ns: 0.10787, recorded as 0.13221 (within 0.0178)
   SIGNOFF FAIL pcs_lane (not signed off): 27 passed; failed: record;
         not applicable: frozen, macros, antenna, rebuilt, levels, faults

Cause: the release bars compare the run's figures with
``runs/signoff.csv`` at the release commit. Run R2's ``--record`` wrote
that file after the cut, and commit d354832 still held the figures of the
layout before run AF (runs S7 and S12). The figures of run R3 equal run
R2's record, committed at 010184d. The top's record at d354832 is of the
same earlier layout (setup +49.6 ps and hold -185.9 ps recorded, against
+74.1 and -227.1 ps read by run R2), so its release run would fail on the
record too. Run R4, the top's release run, was stopped 30 seconds in for
that reason, and nothing of it is recorded.

Fix: release 1.0 is cut a fourth time on a commit that holds run R2's
record. The layout's inputs are unchanged from d354832; only ``runs/`` and
the README differ.

8. Runs R5 and R6, release 1.0
==============================

Run R5 is ``make -k -j2 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
signoff`` in a fresh clone of commit 28806e3, the fourth cut of release
1.0, with an empty build folder, followed by ``make THREADS=8
own-checks``. The make synthesized both levels and built layout run AF
again to the same DEF and GDS as runs R1 and R2 (sha256 9074b564... and
43686a10... for the partition, 7523af68... and 88daa64d... for the top).
It then ran ``signoff run --release`` on each level, each in its own
output folder (``build/signoff/pcs_lane`` and
``build/signoff/gaillardia_pcs``): the partition's beside the top's
layout, then the top's. It took 1 hour 53 minutes and ended with status 2,
since the top's release run fails; ``-k`` kept the rest going, and the own
checks were then run by their own target, since ``make signoff`` runs them
only after both levels pass.

The partition passes the release bars, now with the record compared:

.. code-block:: text

   PASS  power        5 of 5 items passed, 3539 s
   PASS  ir           2 of 2 items passed, 3599 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, faults

The top fails the release bars on its two 'tool:' rows alone; every other
check passes, the record among them:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 894 s
         fail port_buffers: 2048 ports meet logic with no buffer or pad between [open: tool: ...]
   FAIL  slack        33 of 36 items passed, 897 s
         fail hold/func/SS: -0.22709 ns (at least 0), lane1_rx_data[128] to
              u_lane1/lane_rx_data[128]; 1024 of 24275 endpoints miss [open: tool: ...]
         fail hold/func/TT: -0.17653 ns ... [open: tool: ...]
         fail hold/func/FF: -0.14768 ns ... [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL gaillardia_pcs (not signed off): 28 passed; failed: slack,
         electrical; not applicable: frozen, antenna, rebuilt, faults

The own checks passed, and their 473 figures are the same, line for line,
as run R2's:

.. code-block:: text

   own checks (flat layout reset_x scan ports): PASS

Run R6 is ``signoff run signoff/gaillardia_pcs.toml -j 8 --out
build/signoff_open_gaillardia_pcs`` on run R5's build, the top's ordinary
sign-off at the release commit. It took 49 minutes:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 739 s
   OPEN  slack        33 of 36 items passed, 743 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN gaillardia_pcs (not signed off): 28 passed; open: slack,
         electrical; not applicable: frozen, antenna, rebuilt, faults

Every figure in the reports of runs R5 and R6 equals run R2's, and the
record check found each within its tolerance of ``runs/signoff.csv``:
partition setup +107.9 ps at SS and hold +14.0 ps at FF; top setup
+74.1 ps at SS, shift-mode hold +23.7, +11.8 and +6.4 ps, lane receive
hold -227.1, -176.5 and -147.7 ps ('tool:' row); the top's core_clk port
registers within 20.2, 16.9 and 15.8 ps of their mean; static drop 0.27%
in the partition and 1.42% (VDD) and 1.29% (VSS) at the top; 17.05 mW and
246.9 mW; DRC 0; coverage 98.4% and 98.0% (partition) and 98.7% and 98.5%
(top) of lines and branches; mutants 26 of 30 and 16 of 20 (partition),
28 of 30 and 18 of 20 (top). Only the run times and the output paths
differ.

Release 1.0 is therefore commit 28806e3: the partition is signed off,
under the release bars too; the top is not, its sign-off ending OPEN and
its release bars FAIL on the two 'tool:' rows alone.

9. Run R7, the 'tool:' rows tried again
=======================================

Run R7 is ``signoff run signoff/gaillardia_pcs.toml --only
slack,electrical -j 8 --out build/signoff_retry_top`` on run R5's build
of release 1.0 (commit 28806e3, layout run AF), run after the sign-off
command's notes on tool traps ('signoff help closing', section asap7, at
20,000 cells and more) were read again. The command is still version
1.6d, the same as in runs R5 and R6. It took 5 minutes 36 seconds and
ended SIGNOFF PARTIAL, as a run of two checks does; both were open on
the two 'tool:' rows alone, with the same figures as run R6:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 333 s
         fail port_buffers: 2048 ports meet logic with no buffer or pad
              between: lane0_rx_data[0] ... and 2043 more [open: tool: ...]
   OPEN  slack        33 of 36 items passed, 334 s
         fail hold/func/SS: -0.22709 ns (at least 0), lane1_rx_data[128] to
              u_lane1/lane_rx_data[128]; 1024 of 24275 endpoints miss [open: tool: ...]
         fail hold/func/TT: -0.17653 ns ... [open: tool: ...]
         fail hold/func/FF: -0.14768 ns, lane1_rx_data[236] ... [open: tool: ...]
   figures: period_ns=0.8888 setup_slack_ns=0.074061 hold_slack_ns=-0.22709

The worst lane receive path at SS, read from the run's hold report: the
data leaves the port at the budget's 20 ps, counted from the bare
``rx_clk1`` pin since the top has no register on that clock, and reaches
``u_lane1/lane_rx_data[128]`` at 21.8 ps; the clock reaches
``u_lane1/rx_clk`` at 201.3 ps through the root buffer and the four
buffers that align the partitions' clock pins, and the partition's view
asks 39.7 ps of hold after it, plus 8 ps of uncertainty, so the check
requires 248.9 ps. The partition's registers, which the view hides, take
the clock later still, and the flat timing that counts them meets hold
there (+43.5 ps at SS, +14.3 ps at FF, layout run AF). The cause is the
reference of the budget, not the layout, so both rows stay 'tool:' rows.

The notes' traps were checked against the flow with the following
results, read on run R5's build:

- Each corner's timing view of the partition is written in a session of
  its own (``flow/views.tcl``), from the constraints without their
  driving cells. The three views differ as their corners do: the first
  entry of the clock-to-output table of ``lane_tx_data[0]`` reads 311.19,
  220.62 and 169.09 ps in the SS, TT and FF views, and the hold table of
  ``lane_rx_data[0]`` 18.41, 26.66 and 32.34 ps. No view carries the slow
  corner's delays.
- A clock gate whose enable or test enable is held at 1 passes no rising
  edge in OpenSTA. In the shift mode, where ``scan_en`` and ``test_mode``
  are held at 1, a one-off timing session at SS (the Liberty, the routed
  netlist and its SPEF, the shift-mode SDC, then each register clock pin's
  clocks counted) found a clock at every register: 0 of 7,004 in the
  partition and 0 of 10,412 at the top without one, and ``check_setup
  -unconstrained_endpoints -no_clock`` printed nothing. That session is
  not part of the own checks.

10. Runs S18 and S19, the testbench of run M4
=============================================

Runs S18 and S19 are the whole sign-off of the partition and then of the
top at commit 5757f68, which adds the idle counter stall to the gaps run
and the listed-miss run ``test_mode_early`` (Mutants, Run M4), on run R5's
synthesis and layout (layout run AF; the RTL, constraints and flow are
those of release 1.0). Each ran with 8 jobs in its own output folder::

   signoff run signoff/pcs_lane.toml -j 8 --out build/signoff/pcs_lane
   signoff run signoff/gaillardia_pcs.toml -j 8 --out build/signoff/gaillardia_pcs

The partition passed in 49 minutes, its netlist simulations included with
the longer gaps run:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 542 s
   PASS  gatesim      24 of 24 items passed, 2126 s
   PASS  mutants      2 of 2 items passed, 2336 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, faults

The top ended OPEN on the two 'tool:' rows alone in 51 minutes, with run
R6's figures:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 797 s
   OPEN  slack        33 of 36 items passed, 800 s
   PASS  gatesim      24 of 24 items passed, 1928 s
   PASS  mutants      2 of 2 items passed, 2466 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN gaillardia_pcs (not signed off): 28 passed; open: slack,
         electrical; not applicable: frozen, antenna, rebuilt, faults

The figures that changed are given in the following table. Every other
figure equals run R5's or R6's.

.. list-table:: Function figures, runs R5 and R6 against S18 and S19
   :header-rows: 1
   :widths: 46 14 20 20

   * - Figure
     - Limit
     - R5, R6
     - S18, S19
   * - Partition mutants caught, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - Top mutants caught, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - RTL simulation of the twelve runs, partition's report (s)
     - 40
     - 27.1
     - 34.8
   * - RTL simulation of the twelve runs, top's report (s)
     - 40
     - 17.3 (R5), 22.7 (R6)
     - 28.9

The simulation times are wall times on a loaded machine: CI ran beside
run S18. Run one at a time on an idle machine, the twelve runs took 24.4 s
(Mutants, Run M4), so the margin to the 40 s of the bench is thinner than
before and should be watched.
