.. ============================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ============================================================================

=============================
Gaillardia-PCS Design Review
=============================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it step by step and reported only faults that they could show. The
findings and their fixes are given in the following table. The sections cited
are those of Gaillardia-PCS Four-Lane PCS Specification (Spec) and
Gaillardia-PCS Interface (Interface).

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The lanes carry one pair per 14.40033 core_clk cycles. A 3-cycle
       encoder gap drains 567 bits from each lane, and tx_clk 100 ppm fast
       drains a word every 13,000. A lane that ran dry had no word to drop,
       so every pair up to the next marker was 256 bits off
     - serious
     - The encoder offers pairs back to back under ``tx_cw_ready``. A gearbox
       that cannot complete a data word sends an idle word, which the
       receiver drops and which does not count in the interval (Interface
       3.3, 4.2)
     - ``+test=gaps +seed=7``, encoder gaps and pauses with tx_clk 200 ppm
       fast, no pair lost and idle counters checked against the lanes
   * - DR-2
     - ``core_rst_n`` alone pulsed in mid-traffic. The FIFO write pointer
       jumps from 5 to 0, three Gray bits change at once and the tx side
       reads unwritten entries. The gearbox keeps its offset while the
       striper restarts, so all later pairs are misframed
     - serious
     - A two-clock FIFO and its framing form one reset unit. A transmit
       reset restarts all lanes at pair 0 with a marker, and a receive reset
       holds ``rx_cw_valid`` low until the lanes align again (Spec 5.2,
       Interface 7)
     - ``+test=reset_core +seed=3``, ``+test=reset_tx +seed=4`` and
       ``+test=reset_rx +seed=5``, each with an access in the first cycle
       after release, and the APB reset in ``+test=workload +seed=1``
   * - DR-3
     - The SerDes holds ``rx_rst_n2`` low while it relocks. A read of lane
       2's counter waits for rx_clk2 flops in reset, and ``apb_pready``
       never rises
     - serious
     - Reads are served from copies held in apb_clk. An access to a register
       whose domain is in reset completes with ``apb_pslverr`` and reads
       zero, and ``RESET_STATUS`` shows each unit's reset (Interface 6.1)
     - ``+test=reset_held +seed=6``, each domain held in reset alone while
       its registers are read and written
   * - DR-4
     - Lane 3 is 130 words late at a depth of 128. Lane 0 overwrites its
       marker's address before lane 3's marker is captured, and
       ``rx_cw_valid`` stays high with lanes from different pairs
     - serious
     - The deskew drops its captures at the depth less the guard and counts
       a deskew error. Once aligned, the four markers are checked to be read
       in one cycle at each interval. Up to 120 words of skew are aligned and
       124 or more detected (Spec 6.4)
     - ``+test=skew +seed=8``, 120 words aligned, 124 words counted as
       deskew errors, and alignment again once the skew returns to 120
   * - DR-5
     - Each partition synchronised ``tx_rst_n`` and the write pointer by
       itself. A release near a tx_clk edge starts lane 0 one cycle after
       the others, and lane 0 queues one word more from then on
     - serious
     - The transmit reset is synchronised once in the top, and its release
       and the gearbox start reach the partitions over equal registered
       paths, so all gearboxes start on one tx_clk edge (Spec 5.2)
     - The start_phase test, run after ``+test=reset_core +seed=3`` in one
       run (``+then=start_phase``), which asserts that the four lanes send
       their first marker on one tx_clk edge over 24 random restarts, and
       flat timing of the start paths
   * - DR-6
     - The transmit split had no marker slot. With the marker word and a
       separate FIFO write stage it reached 4 core_clk + 7 tx_clk = 11.99 ns
     - minor
     - The split counts 4 core_clk, 4 tx_clk and at most 2 tx_clk of queue
       and marker slot, and the ready threshold keeps the queue within it
       (Spec 8)
     - Worst transmit latency of ``+test=workload +seed=1``, whose restarts
       count pair 0, held to the goal ``bench_tx_latency_ns``, and
       ``+test=tx_restart_latency +seed=13``, which holds every beat after
       bring-up and after each restart to the budget
   * - DR-7
     - A FIFO of 200-bit beats stepping once a clock delivers 200 bits per
       tx_clk cycle, and the gearbox needs 256. A Gray pointer stepped by two
       can be sampled ahead of both values
     - minor
     - Two interleaved beat FIFOs for even and odd beats, each with separate
       Gray pointers stepping at most once a clock. The gearbox takes one or
       two beats a cycle (Spec 6.1)
     - ``+test=workload +seed=1`` at full rate, and the crossings check of
       sign-off on both FIFOs
   * - DR-8
     - A marker starting at bit 200 of a raw word needs two more raw words
       before the first data word, so counting from its first word gave
       5 rx_clk
     - minor
     - Receive latency is counted from the rx_clk edge that samples the last
       bit of the latest lane's marker, split as 4 rx_clk and 10 core_clk
       with one spare (Spec 8)
     - Worst receive latency of ``+test=offsets +seed=2``, with bit offsets
       spread over all 256 values, held to the goal ``bench_rx_latency_ns``
   * - DR-9
     - The tx_clk pin between lanes 1 and 2 reaches lanes 0 and 3 60 to
       80 ps later, and the 80 ps and 100 ps skew limits let port registers
       sit 50 ps or more from their mean arrival
     - serious
     - Port registers of each clock sit within 30 ps of their mean. tx_clk is
       balanced to the four partition pins within 10 ps, and the port
       registers of the lanes and of the four bands are balanced alike
     - Clocks check of sign-off at both levels, and the project's flat
       port-register skew measurement at the top
   * - DR-10
     - The macro needs 50 ps hold, and its write port was driven from the
       partition across up to 100 ps of core_clk skew. About 1,024 pins then
       need four to five BUFx2 each, 300 to 370 um2, against about 310 um2
       for all hold repair of the top
     - serious
     - The write port is driven from top registers in the lane's band on the
       macro's clock branch, ``wmask_in`` is tied high, and hold repair may
       use the HB delay cells
     - Hold account at the fast corner, split into macro-pin, cross-domain
       shift and same-domain paths, against 10% of the top's cell area
   * - DR-11
     - An outline of 190 by 340 um left about 28,400 um2 for the top, whose
       cells need about 6,000 um2 at 52%, so the top would start at 11 to
       17%
     - minor
     - About 150 by 340 um with a west strip of about 37 um, fixed again
       from the first synthesis
     - Utilization figure of the floorplan check for each level

2. Second reading
=================

A second reading of the plan found six more cases, given in the following
table. Each held for the plan and is fixed in the specification.

.. list-table:: Cases of the second reading
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-12
     - One bit error in an idle word made the receiver keep it as data and
       shift the lane
     - serious
     - Idle, fill and marker words are recognised by ten-bit groups, idle
       and fill with at most four of 26 groups wrong, a marker with at most
       two of its 16 fixed groups wrong (Spec 6.2). The lane model adds bit
       errors
     - ``+test=review +seed=1`` (one bit error in an idle word),
       ``+test=errors +seed=11`` (errors in idle, fill and marker words,
       counted exactly without a lost pair) and ``+test=lane_id_copies
       +seed=12`` (one bit error in either lane ID copy of a marker, which
       keeps the lane ID, the alignment and every pair)
   * - DR-13
     - A data word equal to the idle pattern was deleted
     - serious
     - An additive PRBS31 scrambler on data words, whose running state is
       carried twice in every marker (Interface 4.5)
     - ``+test=review +seed=1``, a pair whose data words equal IDLE, FILL
       and a marker before scrambling, delivered intact
   * - DR-14
     - When the encoder paused, the end of the last pair stayed in the
       transmit gearbox, and markers advanced only with data
     - serious
     - Filler pairs, announced by a fill word on each lane and discarded by
       the reorder, are counted in the marker interval (Interface 3.4)
     - ``+test=gaps +seed=7``, in which the last pair before each encoder
       pause must be delivered while the encoder waits
   * - DR-15
     - Resets from other domains were asserted asynchronously into running
       logic
     - serious
     - Every cross-domain reset request is synchronised for assertion and
       release (Spec 5.2)
     - Crossings check of sign-off, and ``+test=reset_core +seed=3``,
       ``+test=reset_tx +seed=4`` and ``+test=reset_rx +seed=5``, with
       the start_phase test after ``reset_core``, at random clock phases
   * - DR-16
     - A marker interval shorter than twice the deskew depth let the deskew
       align lanes one interval apart
     - serious
     - The smallest interval is 32 pairs at a depth of 128, and the register
       refuses a smaller value (Spec 6.4, Interface 6.3)
     - ``+test=skew +seed=8`` at an interval of 32 pairs with 120 words of
       skew, and ``+test=review +seed=1``, whose writes of 3 and 0 must
       complete with ``apb_pslverr``
   * - DR-17
     - After a transmit reset in mid-pair, the encoder and the striper
       disagreed on the pair boundary
     - serious
     - The striper discards beats until ``tx_cw_first`` (Interface 3.2)
     - ``+test=reset_tx +seed=4``, transmit resets with the encoder
       resuming in mid-pair

Testbench runs are named by their plusargs. DR-7, DR-9, DR-10, DR-11 and DR-15
rest in part or in full on sign-off, the floorplan check and the hold account
instead of a testbench run. The table names the test or run for each case,
and the results stand with the runs.

3. Status of the serious findings
=================================

The serious findings stand as given in the following table in release
1.2. Testbench runs pass in sign-off's bench check of the top's RTL and
of both levels' netlists.

.. list-table:: Serious findings, release 1.2
   :header-rows: 1
   :widths: 8 52 20 20

   * - ID
     - Test or run and its result
     - Runs
     - State
   * - DR-1
     - ``+test=gaps +seed=7`` passes: no pair lost, idle counters match
     - S27, S28
     - closed
   * - DR-2
     - ``+test=reset_core``, ``reset_tx`` and ``reset_rx`` pass, with an
       access in the first cycle after release
     - S27, S28
     - closed
   * - DR-3
     - ``+test=reset_held +seed=6`` passes: every access to a domain held in
       reset completes with ``apb_pslverr``
     - S27, S28
     - closed
   * - DR-4
     - ``+test=skew +seed=8`` passes: 120 words aligned, 124 counted as
       deskew errors, and aligned again
     - S27, S28
     - closed
   * - DR-5
     - The start_phase test passes (first markers on one tx_clk edge
       over 24 restarts); the start paths meet setup and hold in flat timing
       (tx_clk: setup +103.8 ps at SS, hold +13.8 ps at FF, layout run AP)
     - S28, own checks on AP
     - closed
   * - DR-9
     - Port registers lie within 6.0 ps of their mean in the partition
       (functional mode, sign-off's clocks check, run S27) and within 16.5,
       16.6 and 16.0 ps at SS, TT and FF on the top's core_clk (sign-off's
       clocks check, run S28); tx_clk reaches the four partition pins
       within 2.5, 2.3 and 2.1 ps at SS, TT and FF (own checks on layout
       run AP)
     - S27, S28, AP
     - closed
   * - DR-10
     - Hold account of the top: 1,860 cells and 125.33 um2 at the macro
       pins, 6,903 cells and 5.10% of the cell area in all, against 10%
       (layout run AP)
     - AP
     - closed
