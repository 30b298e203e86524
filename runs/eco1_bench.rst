.. ============================================================================
.. eco1_bench.rst : testbench change of release 1.1's functional ECO
.. ============================================================================

==========================
ECO 1, testbench change
==========================

1. Change
=========

Release 1.1 checks the places where the RTL of release 1.0 disagrees with
Gaillardia-PCS Interface, sections 7.4, 7.6 and 8. The testbench of release
1.0 stays as it is, and the change stands in ``eco/eco1/tb.patch``, which
``make eco-sources`` applies to a copy of ``tb/`` under ``build/eco1/src``.
The sign-off runs are still the twelve of ``design.json`` with the same
plusargs, so the bench section of ``eco/eco1/design.json`` is unchanged. The
new checks are given in the following table.

.. list-table:: New checks of the ECO testbench
   :header-rows: 1
   :widths: 22 12 36 30

   * - Check
     - Run
     - Rule (Gaillardia-PCS Interface)
     - Steps
   * - restart_in_apb_reset
     - reset_tx
     - Core and apb: the transmit unit restarts with the reset configuration
       while ``apb_rst_n`` is low (7.4)
     - ``core_rst_n`` released 250 ns into an APB reset with the lane map at
       0x4E and an interval of 32 pairs. ``tx_cw_ready`` must rise within 32
       core_clk cycles, the lanes start with lane IDs of map 0xE4, and 1.3 us
       later every lane is still in its first interval after more than 1,000
       data words, with at least 32 pairs taken
   * - ready_rise
     - reset_tx
     - The same, tx and apb (7.4)
     - The two releases of ``tx_rst_n`` in an APB reset with tx_clk stopped
       are no longer waived. The reset interval and lane map may apply from
       pair 0 or the next interval there, because they arrive 120 ns before
       the release (8)
   * - reads_after_reset, status_after_reset
     - reset_rx
     - A read returns a count or status as it stood at most 200 ns earlier
       (6.5, 8)
     - After each receive reset of about 1.2 us, no read returns the count
       from before the reset, and ``STATUS`` shows neither the lane locked
       nor the lanes aligned. Only a read that completes within 210 ns of
       the pin falling may return the earlier count
   * - test_mode_early
     - start_phase
     - ``test_mode`` rising while a reset pin is low (7.6)
     - At the end of the run, ``test_mode`` rises k = 1 to 12 tx_clk edges
       after ``tx_rst_n`` falls, with pairs flowing. The lanes must start
       within one interval plus 32 core_clk and 8 tx_clk cycles (448.9 ns),
       and four pairs must be taken in 150 ns
   * - restart_at_interval, interval_change
     - ppm
     - ``MARKER_INTERVAL`` write and the receive lanes (8), where delivery
       restarts (5.3)
     - At the end of the run, the interval changes from 32 to 48 pairs with
       no other write near it, the access completing about 50 data words
       after a marker of transmit lane 0, and ``LANE_MAP`` is written two
       old intervals later. Delivery must restart with pair 0 of an
       interval, and each lane loses lock at most once

The run test_mode_early, the listed miss of ``make sim-misses``, is kept in
the patched testbench unchanged. Its steps now stand in start_phase, with
the receive lanes recovering once after the twelve steps.

2. Results on release 1.0 and on the patched RTL
================================================

Each new check was run on release 1.0 (``rtl/``) and on the patched RTL
(``eco/eco1/rtl.patch`` of the RTL branch at commit 21031d6, applied in the
build folder only), through scratch design descriptions that take the
testbench from ``build/eco1/src/tb``. The outcomes are given in the
following table.

.. list-table:: New checks on both RTLs
   :header-rows: 1
   :widths: 24 38 38

   * - Run, check
     - Release 1.0
     - Patched RTL
   * - reset_tx, restart_in_apb_reset and ready_rise
     - BENCH FAIL, 9 errors
     - BENCH PASS
   * - reset_rx, reads and status after a reset
     - BENCH FAIL, 2 errors
     - BENCH PASS
   * - ppm, interval change alone
     - BENCH FAIL, 1 error
     - BENCH PASS
   * - start_phase, test_mode_early
     - BENCH FAIL, k = 1 to 6
     - BENCH FAIL, k = 1 to 6 at 21031d6, BENCH PASS at 2490452

On release 1.0 reset_tx printed the following lines.

.. code-block:: text

   ERROR 11420.889 ns: tx_cw_ready stays low 32 cycles after the transmit unit left reset
   ERROR 12392.507 ns: the lanes do not start within 1000 ns of core_rst_n rising while apb_rst_n is low
   ERROR 13692.507 ns: 0 pairs taken in 1.3 us after the lanes start with apb_rst_n low
   ERROR 15869.778 ns: tx_cw_ready stays low 32 cycles after the transmit unit left reset
   ERROR 17420.000 ns: tx_cw_ready stays low 32 cycles after the transmit unit left reset

On the patched RTL the run printed ``lanes start 29.1 ns after core_rst_n
rises with apb_rst_n low`` and passed. On release 1.0 reset_rx printed the
following lines, and on the patched RTL it passed with no read from before
a reset on any lane.

.. code-block:: text

   ERROR 3748.115 ns: SYMBOL_ERRORS of lane 0 reads 3, its count from before a reset of 1254 ns, 36 ns after the release
   ERROR 3788.115 ns: STATUS reads 0x0000930f 76 ns after the receive reset of lane 0, locked or aligned as before the reset

On release 1.0 ppm printed the following lines. The pair was delivered
690 ns after the interval was written, before the lane map write, so the
interval change alone gives the fault, as the open item of the interface
describes. On the patched RTL the run passed.

.. code-block:: text

   marker interval written at 10298.510 ns, 45 data words into interval 23 of transmit lane 0
   ERROR 10986.222 ns: delivery restarts with pair 784, which does not open an interval

The fault depends on the phase of the write. In scratch copies of ppm
(seed 10) on release 1.0, a write that completed 45 to 62 data words after
the marker failed and one that completed 4 to 28 or 70 to 103 words after it
passed. In scratch copies of review (seeds 1 to 8), the writes that
completed 40 or 41 words after the marker failed and those at 0 to 16 or 331
to 340 passed, with or without the lane map write. The committed step
therefore waits for that phase.

start_phase fails on both RTLs at k = 1, where the testbench's other checks
of a transmit reset (idle words from the eighth edge, ``tx_cw_ready`` low in
the first cycle) reach the error limit first. A scratch copy with no error
limit printed the following lines, the same on both RTLs, which match the
listed-miss run of Mutants, Run M4.

.. code-block:: text

   ERROR 5210.051 ns: k = 1: the lanes do not start within 448.9 ns of test_mode rising
   ERROR 9167.509 ns: k = 6: the lanes do not start within 448.9 ns of test_mode rising
     test_mode 7 tx_clk edges after tx_rst_n falls: the lanes start 31.1 ns after it rises
     test_mode 12 tx_clk edges after tx_rst_n falls: the lanes start 17.9 ns after it rises

The RTL patch at 21031d6 left this case unchanged, and the other eleven
runs passed on it. The final RTL patch, commit 2490452, restarts the
transmit unit when ``test_mode`` rises within six tx_clk edges of
``tx_rst_n`` falling. On it start_phase passed in the simulator with the
testbench patch of commit 3b94423 (``BENCH PASS``, 10.3 us simulated), so
all twelve runs pass.

3. Testbench faults found
=========================

Two faults of the testbench showed on the patched RTL or with shorter runs,
and were mended in the patch.

- The stopped-clock sequence of reset_tx assumed that the transmit unit did
  not restart while ``apb_rst_n`` was low. On the patched RTL it restarts at
  4,096 pairs, a receive lane can take its first marker as a candidate and
  then wait 43,520 data words in Verify, and the recovery bound of 6.5
  intervals of 32 pairs failed. The sequence now resets the receive lanes
  after the interval is written back, before the last release.
- The strict scoreboard took beat 0 of a pair only once all 14 beats had
  been taken. With the shorter pauses of gaps, the encoder stall fell on
  beat 10 of pair 310, whose first beats the block delivered while the rest
  waited, and the run failed on both RTLs with ``beat 0 differs from pair
  310``. Beat b of a pair is now compared once beat b was taken, and a beat
  delivered before it was taken is an error.

4. Run times
============

The sign-off command runs the bench in Verilator, and ``make eco-sim`` in the
simulator. The times of each run, one at a time on the shared machine, are
given in the following table. The Verilator times are those of one binary
built with ``--binary --timing`` and run from the project's root.

.. list-table:: Run times, release 1.0 testbench and ECO testbench
   :header-rows: 1
   :widths: 16 14 14 14 14 14

   * - Run
     - 1.0, simulated (us)
     - 1.0, Verilator (s)
     - ECO, simulated (us)
     - ECO, Verilator (s)
     - ECO, simulator (s)
   * - workload
     - 122.5
     - 8.86
     - 114.1
     - 8.41
     - 2.79
   * - offsets
     - 79.7
     - 5.82
     - 79.7
     - 5.20
     - 3.53
   * - reset_core
     - 7.3
     - 0.47
     - 7.3
     - 0.65
     - 1.41
   * - reset_tx
     - 15.4
     - 1.27
     - 18.5
     - 1.44
     - 1.53
   * - reset_rx
     - 15.2
     - 1.38
     - 15.2
     - 1.54
     - 1.40
   * - reset_held
     - 12.6
     - 1.23
     - 12.6
     - 1.00
     - 1.18
   * - gaps
     - 155.0
     - 14.06
     - 152.5
     - 11.71
     - 2.61
   * - skew
     - 21.1
     - 1.57
     - 21.1
     - 1.63
     - 1.58
   * - start_phase
     - 4.8
     - 0.34
     - 12.8
     - 0.9, estimate
     - 1.1, stops at k = 1
   * - ppm
     - 9.5
     - 0.73
     - 14.7
     - 1.00
     - 1.61
   * - errors
     - 15.3
     - 0.98
     - 15.3
     - 1.11
     - 1.83
   * - review
     - 21.3
     - 1.50
     - 21.3
     - 1.34
     - 2.17
   * - Total
     - 479.7
     - 38.21
     - 485.1
     - 35.9
     - 22.7

The start_phase time of the ECO is an estimate from its 12.8 us at the rate
of the other runs, because the run stops at k = 1 on the patched RTL; a
scratch copy without the error limit simulated to its end. In Verilator the
twelve runs take 35.9 s against 38.2 s for release 1.0, under the limit of
40 s but above the aim of 25 s. In the simulator they take 22.7 s, and
``make eco-sim`` on release 1.0 took 24.4 s with its compiles. The workload
still prints its figures, equal to those of release 1.0.

.. code-block:: text

   cycles a pair over 500 pairs: transmit 14.4000, receive 14.4000
   FIGURE pair_cycles 14.40
   FIGURE tx_latency_ns 10.878
   FIGURE rx_latency_ns 13.683

Four parts of the runs cannot be shortened without losing a check. The workload
measures the throughput at the default interval of 4,096 pairs
(Gaillardia-PCS Four-Lane PCS Specification, section 3), and alignment there
takes three markers, about 105 us. The stall of gaps must send more than
65,536 idle words on each lane, at least 78.9 us. The offsets run relocks 64
times to cover every bit offset, and each relock takes three markers
whatever the phase of the release, which a trial that timed the release to
the marker confirmed (79.7 us in both cases). The early-lane turns of gaps
keep their 500 pairs, because a filler after every pair needs 960 to 1,008
pairs to put a fill tag on every deskew address at an interval of 48 pairs.

5. Run time of the encoder stall
================================

The stall of gaps is the largest part of the runs that serves one check
alone, about 6 s of the 35.9 s in Verilator. It cannot share its 80 us with
the relocks of offsets or with any other wait of the twelve runs, because
every such wait needs markers. A marker opens pair 0 of an interval, and
exactly MI x 85 / 8 data words stand between two markers (Gaillardia-PCS
Interface, section 4.2), so no lane sends a marker while the encoder holds
a pair open. Filler pairs keep the markers running while the encoder pauses
between pairs (section 3.4), but they fill the lanes, and gaps counted 8 idle
words a lane over 600 ns of pauses and gaps. Over the stall every word was an
idle word, as gaps printed the following lines.

.. code-block:: text

   encoder stalled within pair 310 for 80000 ns
   idle words counted over the window on lane 0: sent 66752, received 66752

The 65,537 idle words that carry a counter into its third byte therefore
take at least 79 us of tx_clk with no marker. A run that relocks needs a
marker every 32 pairs, and a workload at the default interval needs pairs at
full rate, so neither can carry the stall. The testbench patch and the
plusargs of ``eco/eco1/design.json`` and ``eco/eco1/pcs_lane.json`` were
left unchanged, and the twelve runs stay at about 35.9 s in Verilator, above
the aim of 28 s and under the limit of 40 s.

6. Surviving mutants
====================

The function checks of the patched top (sign-off configuration
gaillardia_pcs_eco1) left survivors 11, 17 and 95, and those of the
partition inside it (pcs_lane_eco1) left survivors 8, 10, 13, 19 and 101.
None of them changes a port in a way that Gaillardia-PCS Interface makes
observable, for the reasons given in the following table. No mutant was
run again with the testbench, and no new test was added.

.. list-table:: Survivors of the ECO's function checks
   :header-rows: 1
   :widths: 24 76

   * - Mutant
     - Reason
   * - Top 11, ``~tx_test_mode`` stuck at 1 in the transmit reset of lane 0
       (``pcs_tx_start.sv``, line 110)
     - The partition masks its gearbox reset with its ``test_mode`` pin,
       which is the same delayed copy (``pcs_lane.sv``, line 114), so the
       gearbox and FIFO resets are unchanged. Only the partition's
       ``tx_in_reset`` stays high for at most two more tx_clk edges after
       the copy rises with a reset in flight, which needs a reset pin low.
       While that pin is low the register block sets ``RESET_STATUS`` bit 1
       and refuses ``TX_IDLE_WORDS`` from the pin itself (``pcs_regs.sv``,
       line 144, and section 7.6), and a pin released a few tx_clk cycles
       earlier gives a difference of 2.4 ns within the order-free 200 ns of
       sections 6.5 and 8
   * - Top 17, ``ones_q`` loaded with 101 on overflow
       (``lane_stat_counter.sv``, line 44)
     - The constant is loaded only when the counter reaches 0xFFFF_FFFF,
       which takes 2^32 idle words, over 5 s of tx_clk. A counter can be
       cleared but not preloaded through APB
   * - Top 95, ``deskew_toggle_seen_q`` stuck at 1 (``pcs_regs.sv``, line
       164)
     - The snapshot of ``DESKEW_ERRORS`` and its renewal flag are taken
       whenever the synchronised toggle is low, up to two apb_clk cycles
       before the RTL takes the same value, which the 200 ns of section 6.5
       allows. After a core reset the renewal flag of the final RTL patch is
       cleared while the core is in reset, and the counter is zero, so both
       read zero, where release 1.0 read the count from before the reset
   * - Partition 8, reset value of the odd transmit FIFO's write pointer
     - As in Mutants, Run M4. The word launched on the seventh tx_clk edge of
       a reset entry can differ, and section 7.2 sets the lane word only from
       the eighth. The RTL patch does not change the lane partition
   * - Partition 10, ``seen_q`` of the transmit configuration synchronizer
       stuck at 1
     - As in Mutants, Run M4. The toggle of the final RTL patch still flips
       every apb_clk cycle and rests low in an APB reset, so a value is taken
       up to two tx_clk cycles early, within the 200 ns of sections 6.5
       and 8
   * - Partition 13, ``residue <= 41`` stuck at 1
     - As in Mutants, Run M4, whose probe found no cycle with a last beat
       offered first and a residue above 41. The probe was not repeated with
       this testbench
   * - Partition 19, reset value of the gearbox's renewal count
     - As in Mutants, Run M4. The phase of the idle count renewals after a
       reset is left open, and a read may return a count up to 200 ns old
   * - Partition 101, second stage of the receive configuration
       synchronizer inverted
     - Equivalent. The output is used only through the exclusive OR of two
       successive values

7. Cost per simulated cycle
===========================

The simulated times of section 5 stand, so the testbench was made cheaper
per cycle in Verilator. A profile of the workload, offsets and gaps runs
(``perf`` with a software clock) put about two thirds of the time in the
RTL and the rest in the testbench and the scheduler. The largest parts of
the testbench were the following.

- The transmit check built the four lane shares of each pair one symbol at
  a time into 2,720-bit vectors, where a write at a variable offset costs
  the whole width. About 5% of the workload went there.
- Each data word copied one or two whole shares into a 2,976-bit vector to
  take 256 bits from it.
- The sample time of every idle word was stored in an associative array,
  267,000 entries a side in gaps.
- The lane model looked up the bit flips and marker keys of every word it
  sent and received, although both are rare.
- Every check on most edges found its counter by name, a string lookup.

The fourth part of ``eco/eco1/tb.patch`` changes only how these are
computed. The shares are gathered in parts of 200 bits per beat, and the
line word is read from the cached share, across two shares where it
straddles a pair. The idle times are kept in one queue per lane, which the
same bisection searches. The lane model looks up a marker key only where the
word it replaced or reads is a marker, and a flip only while any flip is
held. ``is_idle_like`` stops counting the groups that differ from IDLE once
past the limit, so it gives the same answer. The checks made on most edges
are counted by number and join the named counts when the run ends, before
the required checks are tested. No check, rule or message was changed.

Every run printed the same CHECKS section, the same counts, errors and
figures with the patch as before it in Verilator. ``make sim`` passed all
twelve runs, and on release 1.0's RTL, through scratch design descriptions
naming ``rtl/`` and the patched testbench, reset_tx failed with 9 errors,
reset_rx with 2, ppm with 1 and start_phase at k = 1, as in section 2.

The bench was built with the sign-off command's recipe (``--cc --main --timing``,
compiled at ``-O1``) before and after the change, and
each run was timed by wall clock, one at a time, three times with the two
binaries taking turns. The machine was shared and loaded (load average 9
to 11 on 15 cores), so single passes varied by up to 30%, and the
following table gives the minimum and the median of each run.

.. list-table:: Verilator wall time per run, before and after, three turns each
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Run
     - Before, minimum (s)
     - Before, median (s)
     - After, minimum (s)
     - After, median (s)
   * - workload
     - 6.08
     - 6.92
     - 6.32
     - 6.55
   * - offsets
     - 4.28
     - 4.50
     - 3.75
     - 4.11
   * - reset_core
     - 0.37
     - 0.47
     - 0.40
     - 0.60
   * - reset_tx
     - 1.33
     - 1.61
     - 1.09
     - 1.46
   * - reset_rx
     - 0.88
     - 1.13
     - 0.92
     - 0.94
   * - reset_held
     - 0.64
     - 0.78
     - 0.65
     - 0.87
   * - gaps
     - 7.63
     - 8.69
     - 7.13
     - 7.49
   * - skew
     - 1.11
     - 1.57
     - 0.94
     - 0.95
   * - start_phase
     - 0.50
     - 0.58
     - 0.52
     - 0.55
   * - ppm
     - 0.88
     - 1.04
     - 0.81
     - 0.90
   * - errors
     - 0.80
     - 0.99
     - 0.88
     - 1.00
   * - review
     - 1.16
     - 1.20
     - 1.02
     - 1.02
   * - Total
     - 25.66
     - 29.48
     - 24.43
     - 26.44

The twelve runs took a median of 26.4 s against 29.5 s before,
under the aim of 28 s. The minimums differ by less, 24.4 s against
25.7 s, and one earlier pass on a lighter load took 25.3 s after and
29.8 s before. The gain is 5% to 15% of the run time, because the RTL
itself takes most of it. The build compiles in about the same time
as before, from 23.6 MB of C++ against 22.5 MB.

8. What went unchecked
======================

- The gate-level runs of the ECO testbench, which a whole sign-off runs.
- A probe of top survivor 11 with a transmit pin released within a few
  tx_clk cycles of the delayed ``test_mode`` copy rising. Its reason rests on
  the RTL lines alone.
- The restart in an APB reset through ``tx_rst_n`` with tx_clk running; it
  is covered only with tx_clk stopped, where the configuration is order free.
- A whole sign-off run with the fourth part of the patch. Only the bench's
  build and runs with the sign-off command's recipe were measured.
- The interval change alone on other seeds and at the phases that passed,
  which were run only in the scratch copies of section 2.
