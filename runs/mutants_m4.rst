.. ============================================================================
.. mutants_m4.rst : partition survivors of run R5 and their tests
.. ============================================================================

=====================
Mutants, Run M4
=====================

1. Run
======

Sign-off run R5 at commit 28806e3 left eight mutants of the partition's draw
alive, four of the whole draw and four of the control draw. Each was worked
through from its place in the RTL to the ports, and the rule that fixes the
outcome was looked up in Gaillardia-PCS Four-Lane PCS Specification and
Gaillardia-PCS Interface. One of them can be reached by a short run, and
commit 2eb616d adds its test to the gaps run. The other seven cannot be told
apart from the RTL at the ports within the specification, for the reasons
given in section 2.

The new test was first run on the mutated bench of run R5, rebuilt with
the new testbench, with and without mutant 98. Run M4 then repeated
the partition's function checks at commit 2eb616d with signoff 1.6d and 4
jobs::

   signoff run signoff/pcs_lane.toml --only lock,design,bench,coverage,mutants -j 4

Its report read as follows, with the seven notes of survivors cut short.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 226 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  mutants      2 of 2 items passed, 642 s
         note: survivor 8 (all): rtl/lane_beat_fifo.sv:47: ...
         note: survivor 10 (all): rtl/lane_toggle_sync.sv:27: ...
         note: survivor 13 (all): rtl/lane_gearbox.sv:110: ...
         note: survivor 19 (all): rtl/lane_gearbox.sv:255: ...
         note: survivor 101 (control): rtl/pcs_sync_bit.sv:17: ...
         note: survivor 107 (control): rtl/lane_tx_fifo.sv:135: ...
         note: survivor 108 (control): rtl/lane_gearbox.sv:105: ...
   SIGNOFF PARTIAL pcs_lane (not signed off): 5 passed

The figures before and after are given in the following table.

.. list-table:: Partition function figures, runs R5 and M4
   :header-rows: 1
   :widths: 46 14 14 14

   * - Figure
     - Limit
     - Run R5
     - Run M4
   * - Mutants caught, all modules
     - 26 of 30
     - 26 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 16 of 20
     - 17 of 20
   * - Lines and branches covered (%)
     - 90
     - 98.4, 98.0
     - 98.4, 98.0
   * - Simulation of the twelve runs, top bench alone, one at a time (s)
     - 40
     - 20.1
     - 24.4

The simulation times were measured on the same shared machine, one run at a
time, with the testbench of commit 28806e3 and of commit 2eb616d. The gaps
run grew from 72.9 us and 3.8 s to 155.0 us and 7.6 s.

2. Survivors
============

The one survivor that a short run reaches, its test and the outcome are
given in the following table.

.. list-table:: Survivor caught
   :header-rows: 1
   :widths: 24 38 38

   * - Mutant
     - Test
     - Outcome
   * - 98 (control), carry into bits 23:16 of the transmit idle counter held
       at zero
     - gaps: the encoder stalls within a pair for 80 us, so every lane sends
       about 66,700 idle words, and ``TX_IDLE_WORDS`` and ``RX_IDLE_WORDS``
       are checked against the idle words seen on the lanes over the stall.
       A cycle with ``tx_cw_valid`` low within a pair is tolerated, idle
       words absorb encoder gaps, and the counter counts each idle word sent
       (Gaillardia-PCS Interface, sections 3.3 and 6.4)
     - Caught by test=gaps,seed=7:
       ``TX_IDLE_WORDS of lane 0 is 1216 over the window, the lanes carried
       66543 to 66961 idle words``

The seven remaining survivors and the reason that no test reaches them are
given in the following table.

.. list-table:: Survivors that remain
   :header-rows: 1
   :widths: 24 76

   * - Mutant
     - Reason
   * - 8 (all), reset value of the odd transmit FIFO's write pointer 0010
       instead of 0000
     - The read side compares against the write side's reset value only
       while the write side is in reset and the read side is not. On entry
       the core_clk side is reset after about 5 ns and the tx_clk side on
       the seventh tx_clk edge, so a different stale beat can go into the
       word launched on that edge. Gaillardia-PCS Interface, section 7.2
       sets the lane word only from the eighth edge. On release the read
       side leaves reset first, but the gearboxes start only once every FIFO
       holds a beat written after the reset
   * - 10 (all), seen register of the transmit configuration synchronizer
       stuck at 1
     - The same as the top's survivor 94. The lane loads the configuration
       in every tx_clk cycle in which the synchronised toggle is low. The
       toggle flips on every apb_clk edge and rests low in an APB reset, so
       the only change is a new value taken up to two tx_clk cycles early,
       while its toggle edge is still in the synchronizer. The 200 ns of
       Gaillardia-PCS Interface, sections 6.5 and 8 allow both. In silicon
       that load samples an unsynchronised bus, which only metastability
       shows
   * - 13 (all), 'residue <= 41' for a last beat stuck at 1
     - The residue exceeds 31 only in the cycle of a fill word, which
       follows one or two cycles after the first beat of a filler pair, when
       the first beat offered is beat 1 to 3 of that pair and never beat 13.
       A probe in a scratch copy of the testbench found no cycle in the
       twelve runs with a last beat offered first and a residue above 41,
       against 72 to 3,565 cycles a run with a last beat offered first
   * - 19 (all), reset value of the gearbox's renewal count 16 instead of 0
     - The idle count is published 16 tx_clk cycles (19 ns) earlier after
       each transmit reset. Gaillardia-PCS Four-Lane PCS Specification,
       section 4.2 only bounds the renewal at every 32 cycles, and
       Gaillardia-PCS Interface, section 8 puts the first renewal after a
       reset at about 90 ns and lets a read return a count up to 200 ns
       old. The phase of the renewals is left open, so no check can tell
   * - 101 (control), second stage of the receive configuration
       synchronizer inverted
     - Equivalent. The toggle synchronizer uses its output only through the
       exclusive OR of two successive values, in reset and out of it, so an
       inverted output gives the same pulses in every case, with or without
       metastability
   * - 107 (control), transmit FIFO ready of the partition stuck at 1
     - The gearboxes start when all four partitions are ready. The striper
       writes the four lanes in the same core_clk cycle, and their read
       sides share one reset and tx_clk, so lane 0 is ready exactly when the
       other lanes are. A probe found no cycle in the twelve runs in which
       they differed. Only a synchronizer that resolves later in one
       partition than in the others could make the mutant start early
   * - 108 (control), the case of two last beats never taken
     - Equivalent. Each pair, filler pairs included, gives every lane 14
       beats, so two beats offered together are never both beat 13. A probe
       found no such cycle in the twelve runs

3. New checks
=============

Each new check was seen to fail once on a bad input. The checks and the
inputs that made them fail are given in the following table.

.. list-table:: New checks and their failing inputs
   :header-rows: 1
   :widths: 22 12 36 30

   * - Check
     - Run
     - Rule
     - Seen to fail with
   * - idle_counters over the stall
     - gaps
     - Idle words sent and received are counted (Gaillardia-PCS Interface,
       sections 3.3 and 6.4)
     - mutant 98: ``TX_IDLE_WORDS`` of every lane 1,216 where the lanes
       carried 66,543 to 66,961 idle words
   * - idle_count_carry
     - gaps
     - The stall sends more than 65,536 idle words on every lane
     - a scratch copy of the testbench with a stall of 70 us: ``lane 0
       sent 59374 idle words in the stall, too few to carry into the third
       byte``

4. The top's survivor 17
========================

The top's survivor 17 keeps the transmit start registers in reset for one
more tx_clk edge after ``test_mode`` rises. That edge finds them still set
only when ``test_mode`` rises between the fourth and fifth tx_clk edges after
``tx_rst_n`` falls, when the reset request has reached the common register
but not the start registers. The gearboxes then never enter reset, and a
gearbox that has started keeps running whatever the start level, so nothing
changes at the ports. Later, the start registers are already in reset, and
the core_clk side, which was reset as well, writes its first beats long after
the extra edge.

The case was first probed in a scratch copy of the testbench: with the lanes
aligned, ``tx_rst_n`` falls, ``test_mode`` rises k tx_clk edges later for k
from 1 to 12, and the lanes must send their first marker within one interval
and 300 ns, as Gaillardia-PCS Interface, section 7.6 requires. The RTL fails
it for k from 1 to 6 (seed 4). The same probe on the top's mutated bench with
mutant 17 selected gave the same log, line for line, which bears out the
reasoning above. The probe printed the following lines.

.. code-block:: text

   SCRATCH k=1: start 0, gearbox running 1, errors so far in step 2334
   SCRATCH k=3: start 0, gearbox running 1, errors so far in step 2343
   ERROR 13280.444 ns: pair 937 beat 12 differs in bits 53a3a9b1315f6bd2...
   SCRATCH k=6: start 0, gearbox running 1, errors so far in step 2280
   SCRATCH k=7: start 1, gearbox running 1, errors so far in step 0

For the smallest k no part of the transmit unit enters reset. For larger k
up to 6 the core_clk side is reset for one to three core_clk edges while the
gearboxes run on, and the receive bus then delivered a wrong pair.
Gaillardia-PCS Four-Lane PCS Specification, section 5.2 has both sides of a
reset unit in reset together, and section 5.3 has the unit start as after a
release. The testbench's other checks of the restart also failed in these
steps. They rest on its model of the first eight edges of a reset, so only
the start check is counted against the RTL. The RTL is frozen, so the case
stands open against the RTL, and survivor 17 stays listed.

The check is now in the testbench as the listed-miss run test_mode_early
(``+test=test_mode_early +seed=4``), commits 25f004e and e014e5f. It repeats
the probe's steps, and its start check allows one marker interval plus the
32 core_clk cycles in which ``tx_cw_ready`` rises and the eight tx_clk edges
of a reset entry, 448.9 ns at an interval of 32 pairs. It is not one of the
twelve sign-off runs. ``make sim-misses`` runs it as ``make sim`` runs those,
and fails while it fails. On the frozen RTL it fails for k from 1 to 6 and
passes for k from 7 to 12, where the lanes start 21.5 to 31.1 ns after
``test_mode`` rises. Its failing lines and step summaries were as follows.

.. code-block:: text

   ERROR 2299.481 ns: k = 1: the lanes do not start within 448.9 ns of test_mode rising
     k = 1: 2463 errors in the step
   ERROR 5023.321 ns: k = 2: the lanes do not start within 448.9 ns of test_mode rising
     k = 2: 2467 errors in the step
   ERROR 7758.004 ns: k = 3: the lanes do not start within 448.9 ns of test_mode rising
     k = 3: 2471 errors in the step
   ERROR 10495.095 ns: k = 4: the lanes do not start within 448.9 ns of test_mode rising
     k = 4: 2397 errors in the step
   ERROR 12406.964 ns: k = 5: the lanes do not start within 448.9 ns of test_mode rising
     k = 5: 2401 errors in the step
   ERROR 14315.218 ns: k = 6: the lanes do not start within 448.9 ns of test_mode rising
     k = 6: 2405 errors in the step
     k = 7: the lanes start 21.5 ns after test_mode rises
     k = 7: 0 errors in the step
     6 of 12 steps with errors

The run ends with BENCH FAIL and 14,604 errors. The testbench's other checks,
kept as they are, give the rest of them in the six failing steps, as the
following table shows.

.. list-table:: Other errors of test_mode_early
   :header-rows: 1
   :widths: 52 16 32

   * - Message
     - Steps
     - Count
   * - lane n sends a word other than the idle word after a transmit reset
     - k = 1 to 6
     - 14,568
   * - ``tx_cw_ready`` is 1 in the first cycle after reset
     - k = 1 to 3
     - 3
   * - delivery restarts with a pair that does not open an interval
     - k = 1 to 3
     - 3
   * - lane n sends a word before its first marker
     - k = 4 to 6
     - 24, two words on each lane in each step

The first version of the run, commit 25f004e, let the pairs of a unit that
never restarted count towards the recovery, so the strict scoreboard then
failed the far-end relock after steps 1 to 3 with 678 beat mismatches and
three delivery timeouts (15,276 errors). Commit e014e5f opens the receive
window again when ``test_mode`` falls.

With the new run in the testbench, ``make sim`` passed the twelve sign-off
runs in 24.6 s and 25.6 s in two passes, each run compiled and simulated in
turn on 4 threads. These times include the compiles, so they do not compare
with the figures of section 1.

5. What went unchecked
======================

The following were not checked.

- Survivors 8, 10, 13, 19, 101, 107 and 108, for the reasons in section 2.
- The run test_mode_early on the top's mutated bench with mutant 17, and on
  any netlist. Only the scratch probe ran with mutant 17 (section 4).
- The netlist simulation of the new stall, which only a whole sign-off runs.
