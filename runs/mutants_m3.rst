.. ============================================================================
.. mutants_m3.rst : mutants and coverage after the testbench additions
.. ============================================================================

=====================
Mutants, Run M3
=====================

1. Run
======

Sign-off run S12 left five mutants of the top's draw alive: two of the
transmit configuration synchronizer's seen register, one of the idle
counter's saturation, one of ``test_mode`` in the transmit start reset, and
the deskew status toggle's seen register in the APB registers. The testbench
was extended from the specification and the interface (commits 54151e6,
8a0411c, caf2828 and dd4cbc3), and run M3 repeated the function checks of
both levels at commit dd4cbc3 with signoff 1.6d, 4 jobs each, each run
into a build folder of its own::

   signoff run signoff/gaillardia_pcs.toml --only lock,design,bench,coverage,mutants -j 4
   signoff run signoff/pcs_lane.toml --only lock,design,bench,coverage,mutants -j 4

No file of ``rtl/`` changed, so the draws are those of runs S12 and S7. The
top's report read as follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        21 of 21 items passed, 178 s
   PASS  coverage     3 of 3 items passed, 183 s
   PASS  mutants      2 of 2 items passed, 718 s
         note: survivor 16 (all): rtl/lane_stat_counter.sv:44: bit 1 of a constant
               inverted in 'end else if (overflow) begin', in the logic of
               u_lane0.u_gearbox.u_idle_count.ones_q
         note: survivor 17 (all): rtl/pcs_tx_start.sv:68: '~test_mode' stuck at 1
               in 'tx_rst_q & ~test_mode', in the logic of u_tx_start.tx_start_rst
         note: survivor 94 (control): rtl/lane_toggle_sync.sv:27:
               u_lane1.u_tx_config.seen_q stuck at 1
         note: survivor 95 (control): rtl/pcs_regs.sv:163:
               u_regs.deskew_toggle_seen_q stuck at 1
   SIGNOFF PARTIAL gaillardia_pcs (not signed off): 5 passed

The same checks through ``make ci-function`` at commit 94307e8, before the
last two testbench commits, and at caf2828 gave the same mutants and
coverage. ``signoff run ... --only bench`` of the top and of the
partition passed 21 of 21 and 17 of 17 items at dd4cbc3. The figures before and after are given in the following table.

.. list-table:: Function figures, runs S12, S7 and M3
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Limit
     - Before
     - Run M3
     - Run
   * - Top mutants caught, all modules
     - 26 of 30
     - 27 of 30
     - 28 of 30
     - S12
   * - Top mutants caught, control logic
     - 14 of 20
     - 18 of 20
     - 18 of 20
     - S12
   * - Top lines and branches covered (%)
     - 90
     - 98.7, 98.5
     - 98.7, 98.5
     - S12
   * - Partition mutants caught, all modules
     - 26 of 30
     - 26 of 30
     - 26 of 30
     - S7
   * - Partition mutants caught, control logic
     - 14 of 20
     - 16 of 20
     - 16 of 20
     - S7
   * - Partition lines and branches covered (%)
     - 90
     - 98.4, 98.0
     - 98.4, 98.0
     - S7
   * - Simulation of the twelve runs, top bench alone (s)
     - 40
     - 21.1
     - 17.3
     - bench alone at b5e1250

The simulation times are wall times on a machine shared with other runs,
so they move with its load; beside coverage and the partition's checks the
twelve runs took 24.8 s. The partition's eight survivors are those of run
S7 and were not worked on.

2. Survivors
============

Each survivor of run S12, the test written for it and its outcome are
given in the following table.

.. list-table:: Survivors of run S12
   :header-rows: 1
   :widths: 24 38 38

   * - Mutant
     - Test
     - Outcome
   * - 15, ``u_lane0.u_tx_config.seen_q`` in reset, inverted
     - reset_tx: tx_clk stopped while ``tx_rst_n`` is held, across an APB
       reset that clears ``PRBS_CONTROL`` (Gaillardia-PCS Interface,
       sections 6.5 and 7.5)
     - Caught by test=reset_tx,seed=4. The mutant stops the lane taking the
       held configuration in reset, so lane 0 sends PRBS31 after the release
   * - 94, ``u_lane1.u_tx_config.seen_q`` stuck at 1
     - The same run, which also exercises lane 1's synchronizer
     - Survives, see below
   * - 16, ``u_lane0.u_gearbox.u_idle_count.ones_q`` on saturation
     - None in the testbench. The model's counter test covers the rule
     - Survives, see below
   * - 17, ``~test_mode`` stuck at 1 in ``tx_start_rst``
     - reset_tx: ``test_mode`` raised and lowered in a held transmit reset
       (Gaillardia-PCS Four-Lane PCS Specification, section 5.3;
       Gaillardia-PCS Interface, section 7.6)
     - Survives, see below
   * - 95, ``u_regs.deskew_toggle_seen_q`` stuck at 1
     - None that the interface allows. reset_rx checks the rule it touches,
       reads after a reset, on the receive counters
     - Survives, see below

The four remaining survivors cannot be caught from the ports within the
specification, for the following reasons.

- Mutant 94 loads the configuration in every tx_clk cycle in which the
  synchronised toggle is low. The register block flips the toggle in every
  apb_clk cycle and changes a held value only with a flip, so the mutant
  only takes a new value up to two tx_clk cycles before the synchronizer
  would, on the flips from low to high. The interface lets each lane switch
  at any time within 200 ns, so no port can tell the two apart. In silicon
  this load would sample an unsynchronised value, which only metastability
  shows.
- Mutant 16 changes the counter only once it has reached 0xFFFF_FFFF, which
  takes 2^32 idle words, over 5 s of tx_clk. A counter can be cleared through
  APB but not preloaded, so no short run reaches it. The model's
  ``Counter`` is tested at the limit instead.
- Mutant 17 resets the transmit start registers on the one tx_clk edge after
  ``test_mode`` rises while the transmit reset request is registered. In the
  test, ``test_mode`` rises 250 ns into a held reset, where those registers
  and the striper's start condition are already zero, so the edge changes
  nothing. By reasoning over the RTL, it can only show where ``test_mode``
  rises within a few tx_clk cycles of ``tx_rst_n`` falling, before the reset
  has reached the start registers, and while the gearboxes have not started.
  That case was not simulated.
- Mutant 95 takes the deskew error snapshot whenever the synchronised status
  toggle is low. It reads the snapshot up to two apb_clk cycles early, which
  the 200 ns rule allows, and after a core reset in which the toggle rested
  low it reads zero where the RTL reads the count from before the reset. The
  RTL's value there is the open item of reads in the 200 ns after a reset
  (Gaillardia-PCS Interface, section 8), so a test that caught this mutant
  would also fail the RTL on that item.

3. New checks
=============

Each new check was seen to fail once, in a scratch copy of the testbench or
of the RTL that was not committed. The checks and the inputs that made them
fail are given in the following table, where the rule column gives the
section of Gaillardia-PCS Interface.

.. list-table:: New checks and their failing inputs
   :header-rows: 1
   :widths: 22 14 34 30

   * - Check
     - Run
     - Rule
     - Seen to fail with
   * - prbs_cleared_in_reset
     - reset_tx
     - Lanes leave reset with the held configuration (6.5, 7.5)
     - mutant 15 applied by hand: lane 0 sends PRBS31; in one of the two
       apb_clk parities of the clock stop only, as intended
   * - test_mode_restart
     - reset_tx
     - test_mode in a held reset (7.6)
     - test_mode left low: the lanes do not start
   * - test_mode RESET_STATUS
     - reset_tx
     - The same
     - RESET_STATUS expected 0x00 with test_mode high
   * - lane_map_timing at a restart
     - reset_tx
     - Configuration write and a restart (8)
     - lane map expected 0x1B where 0x4E was written
   * - tx_data_words at a new interval
     - review
     - MARKER_INTERVAL write and the start of an interval (8)
     - interval expected 56 pairs where 48 were written: the marker after
       510 data words is taken for data and fails
   * - interval_length
     - review
     - All four lanes at the same marker (8)
     - one lane's count taken one word long in the check
   * - interval_change
     - review
     - Interval and lane map within 200 ns; lock lost at most once (8)
     - at most zero lock losses expected. The lane map written two and
       five old intervals late did not reach this check (see section 4)
   * - lane_map_timing, two writes
     - review
     - Two writes to one register within 200 ns (8)
     - the first value expected to win
   * - unnamed bits
     - review
     - Unnamed bits read zero (6.1)
     - LANE_MAP expected to read back its unnamed bits
   * - reads_after_reset
     - reset_rx
     - Access and a reset of the register's domain (8)
     - count before the reset expected as 2 where 3 were made; count 200 ns
       after the reset expected as 3
   * - other_lane_counters
     - reset_rx
     - Units that share no reset are independent (7.4)
     - the same wrong count
   * - idle_counters after the APB reset
     - workload
     - apb_rst_n clears the counters (6.4)
     - the APB reset pulse left out
   * - tx_resumed_markers
     - errors
     - The return from PRBS31 (4.6)
     - the scrambler state advanced by one word too many an interval
   * - PRBS_ERRORS with the check off
     - errors
     - Words counted only while the check is enabled (6.4)
     - one error expected
   * - overlapping_resets
     - reset_held
     - Two resets asserted together (7.4)
     - a start expected after ``tx_rst_n`` rose with ``core_rst_n`` low;
       RESET_STATUS expected as 0x0A with only ``rx_rst_n1`` low
   * - refusals after the APB reset
     - reset_held
     - Core and apb asserted together (7.4)
     - DESKEW_ERRORS expected to answer while ``core_rst_n`` is low
   * - a write of the held value
     - review
     - A write of the value held changes nothing (6.5)
     - one lock loss expected

The model's new tests were seen to fail on scratch copies of the model in
which a new interval applied at once, a receive lane took it at once,
``test_mode`` released no reset, a held configuration was not taken in
reset, the counter wrapped, the first of two lane map writes was kept, and
``RESET_STATUS`` lost its transmit bit.

4. Findings and what went unchecked
===================================

Three findings stand open in the interface, because the RTL and the
interface disagree and the RTL is frozen.

- While ``apb_rst_n`` is low, the transmit unit does not restart after a
  core or transmit reset (Gaillardia-PCS Interface, section 7.4), because
  the striper waits for a configuration change that the register block does
  not send in reset. A directed simulation held ``apb_rst_n`` low while the
  other resets were released: ``tx_cw_ready`` stayed low for 2 us and no
  lane started until ``apb_rst_n`` rose. The reset_tx run releases
  ``tx_rst_n`` with ``apb_rst_n`` low, and there the testbench does not
  check the rise of ``tx_cw_ready`` (2 releases in the run).
- A read in the 200 ns after a reset pin rises can return the count from
  before the reset, also after a reset far longer than 200 ns
  (Gaillardia-PCS Interface, section 8). test=reset_rx,seed=5 reads the
  count from before a receive reset of about 1 us twice on lane 0, 36 ns
  and 76 ns after the release. The testbench accepts that value in the
  first 200 ns and checks zero after.
- After a change of ``MARKER_INTERVAL`` from 32 to 48 pairs, delivery can
  restart inside an interval (Gaillardia-PCS Interface, section 8). The
  scratch copies of the review run that wrote ``LANE_MAP`` two or five old
  intervals after the interval, rather than within 200 ns, failed with
  ``delivery restarts with pair 812, which does not open an interval``: the
  receive bus lost pairs 796 to 811, the first 16 of the first interval of
  the new length, and then delivered pairs 812 to 843 intact. The interface
  gives no guaranteed pair in that time, but section 5.3 has delivery
  restart with pair 0 of an interval. The committed run writes
  ``LANE_MAP`` within 200 ns and passes, so the case is not in the
  testbench, and its cause was not found.

The first of these scratch runs also showed a fault of the testbench:
the check that the interval and the lane map apply at the same or
consecutive intervals began watching for the new map before the map was
written. Commit caf2828 mended it, and run M3 ran with the mended check.

The following were not checked.

- Saturation at 0xFFFF_FFFF and a clear at that value, which no short run
  reaches (model only).
- The count of an event in the very cycle of a clear, which the ports can
  only bound within the 200 ns windows of the idle counter checks.
- ``test_mode`` rising within a few cycles of a reset pin falling, and
  ``test_mode`` during a receive or APB reset.
- The netlist simulation (gatesim) of the extended testbench, which only a
  whole sign-off runs.

5. CI
=====

CI's function piece now also runs coverage, at the specification's 90% of
lines and branches. ``make ci-function`` took 12 min 2 s on 4 threads at
commit 94307e8, and the same checks took 12 min 44 s at caf2828 and 12 min
0 s at dd4cbc3, each beside the partition's, on a machine shared with other
runs. The piece ended after 594 s in the last CI log, where it was the
longest piece of ``make -j 3 ci`` (10 min 1 s in all), so CI should take
about 13 min. The other pieces of ``make ci`` were not repeated, because
they start the layout through placement.
