.. ============================================================================
.. eco1_rtl.rst : RTL change of release 1.1's functional ECO
.. ============================================================================

==========================
ECO 1, RTL change
==========================

1. Change
=========

Release 1.1 changes the top's own units where the RTL of release 1.0 disagrees
with Gaillardia-PCS Interface, sections 7.4, 7.6 and 8. The change stands in
``eco/eco1/rtl.patch``, which ``make eco-sources`` applies to a copy of
``rtl/`` under ``build/eco1/src``. No partition file changes, no module is
added, and the reference model needs no change, because it already follows
the interface. Each change was first seen to fail on release 1.0 in a run of
the testbench, or in a scratch copy of it with extra lines that print what
the run saw, and then to pass on the patched RTL.

2. Transmit restart while apb_rst_n is low
==========================================

On release 1.0 the striper waits for a change of ``cfg_toggle`` after its
own reset, and the register block holds that toggle at zero while
``apb_rst_n`` is low. A transmit unit released in that time therefore never
raised ``tx_cw_ready`` (Gaillardia-PCS Interface, section 7.4, core and apb).

The register block now also drives ``cfg_in_reset`` from its existing
register ``apb_rst_q``. The striper synchronizes that level
(``u_cfg_reset_sync``, a ``pcs_sync_bit``) and, while it is high, loads the
reset configuration (interval field 512, lane map 0xE4) as constants and sets
``configured_q``. No value of the APB bus crosses in reset, and from X the
level resolves as soon as the APB reset synchronizer does.

The scratch copy of reset_tx (seed 4) printed the following lines after each
release of ``tx_rst_n`` with ``apb_rst_n`` low, first on release 1.0 and then
on the patched RTL.

.. code-block:: text

   1.0:  SCRATCH apb_rst_n low: tx_rst_n released, tx_cw_ready rose -1.0 ns later (-1: not within 300 ns), lane starts 0
   ECO:  SCRATCH apb_rst_n low: tx_rst_n released, tx_cw_ready rose 12.1 ns later (-1: not within 300 ns), lane starts 1
   ECO:  SCRATCH apb_rst_n low: tx_rst_n released, tx_cw_ready rose 11.8 ns later (-1: not within 300 ns), lane starts 1

The testbench patch of the ECO, first part (``eco/eco1/tb.patch`` at commit
8333796 of its branch, applied in the build folder only), adds the check
restart_in_apb_reset to reset_tx. On release 1.0 it failed with the
following lines, among others.

.. code-block:: text

   ERROR 11420.889 ns: tx_cw_ready stays low 32 cycles after the transmit unit left reset
   ERROR 12392.507 ns: the lanes do not start within 1000 ns of core_rst_n rising while apb_rst_n is low

On the patched RTL the check passed, with the following line.

.. code-block:: text

   lanes start 29.1 ns after core_rst_n rises with apb_rst_n low

The committed reset_tx (seed 4), which passes on release 1.0, fails on the
patched RTL with the following two lines. With the testbench patch the same
two checks fail, at 19,921 and 21,960 ns.

.. code-block:: text

   ERROR 16851.111 ns: recovery after tx_clk stopped in reset: 0 of 4 pairs delivered within 2670 ns
   ERROR 18891.111 ns: 0 of 20 pairs delivered within 2000 ns

The run releases ``tx_rst_n`` while ``apb_rst_n`` is low and resets the unit
again 300 ns later, on the assumption, stated in the testbench, that the unit
does not restart in that time. It now restarts at the reset interval of 4,096
pairs, so the far-end receive lanes enter Verify on its first marker and
expect the next marker 43,520 data words later. A scratch probe of the run
showed lane 0 still in Verify 40 us after the last restart, with 9,097 of
those words left, which Gaillardia-PCS Interface, section 8 allows (three
intervals of the old length after the write of the new interval). The
testbench's bound of 6.5 intervals of 32 pairs no longer holds for this
sequence. With the change of section 3 alone the run passes, and with the
testbench patch a probe showed lane 0 entering Verify at 16,445 ns with
43,520 words to count. The new check avoids the case by returning the lanes
to 32 pairs over a core reset. The second part of the testbench patch
(commit 7b1c086) resets the receive lanes before the last release of the
stopped-clock sequence, and reset_tx then passes on the patched RTL.

3. Reads after a reset
======================

On release 1.0 a domain's snapshot in the register block keeps its last
value until the first renewal after that domain's reset, about 90 ns after
the pin rises, so a read in that time returns a count or status from before
a reset of any length (Gaillardia-PCS Interface, section 8).

A flag per snapshot (``tx_renewed_q[3:0]``, ``rx_renewed_q[3:0]``,
``deskew_renewed_q``) is now cleared while the register block sees the
domain in reset, and set at the first renewal after it. Reads of a counter,
of ``DESKEW_ERRORS`` and of the lane locked and lane ID fields of ``STATUS``
return zero while the flag is clear. The snapshot registers themselves keep
their logic, so the change touches 9 new registers and the 32 read data
registers, where clearing the snapshots would have changed 684 registers.

The run reset_rx (seed 5) counts the reads of ``SYMBOL_ERRORS`` in the first
170 ns after each receive reset. Its lines for lane 0, which had three
errors counted before the reset, were as follows, with the committed
testbench.

.. code-block:: text

   1.0:  reads of lane 0 in the first 170 ns after its reset: 0 refused, 2 from before, 3 zero
   ECO:  reads of lane 0 in the first 170 ns after its reset: 0 refused, 0 from before, 5 zero

With the testbench patch, reset_rx failed on release 1.0 with the following
lines and passed on the patched RTL.

.. code-block:: text

   ERROR 3748.115 ns: SYMBOL_ERRORS of lane 0 reads 3, its count from before a reset of 1254 ns, 36 ns after the release
   ERROR 3788.115 ns: STATUS reads 0x0000930f 76 ns after the receive reset of lane 0, locked or aligned as before the reset

4. Delivery after a marker interval change
==========================================

On release 1.0 a change of ``MARKER_INTERVAL`` from 32 to 48 pairs could
restart delivery with pair 16 of the first interval of the new length
(Gaillardia-PCS Interface, section 8). A scratch copy of the review run
(seed 1) that writes ``LANE_MAP`` two old intervals after the interval,
the variant of Mutants, Run M3, failed on release 1.0 with the following
line.

.. code-block:: text

   ERROR 11394.222 ns: delivery restarts with pair 812, which does not open an interval

Probes in the scratch copy showed the cause. The receive lanes took the new
interval before the marker that opened the transmitter's last interval of
32 pairs, and the transmitter applied it one interval later, as section 6.5
allows. Each lane then took that marker as a data word after 341 data
words, missed its expected marker after 510, and kept that slot flagged as
a marker with its last lane ID. The four kept slots reached the reorder in
one cycle as a permutation, so it stayed aligned. The 170 words between the
true markers and the slots were descrambled one step out of step, which
gave 16 wrong pairs, and the extra step of the marker word and the missing
step of the slot cancelled, so pairs 16 to 47 were right. The lanes lost
lock at the next marker.

The reorder now checks the slots of a marker set. A slot counts as a marker
word when at least two of fixed groups 0 to 3 equal MARKER, and a set in
which no lane holds a marker word ends the alignment, without a deskew
error, as a lock loss does. Only a set with a marker word starts an
alignment. The scratch copy then passed (BENCH PASS). Across the twelve runs
the wrong pairs delivered inside the testbench's windows fell from 57 to 26
in errors and from 63 to 16 in review.

The second part of the testbench patch ends the run ppm (seed 10) with this
change alone, 50 words into an interval, and the lane map written two old
intervals later. On release 1.0 it failed with the following line, and on
the patched RTL it passed, with 16 wrong pairs inside the window where
release 1.0 delivered 29.

.. code-block:: text

   ERROR 10986.222 ns: delivery restarts with pair 784, which does not open an interval

5. Test mode early in a transmit reset
======================================

On release 1.0 the listed-miss run test_mode_early (seed 4) fails for k = 1
to 6 with the following lines among others, and start_phase of the
testbench patch stops at the error limit in its step k = 1.

.. code-block:: text

   ERROR 2299.481 ns: k = 1: the lanes do not start within 448.9 ns of test_mode rising
   ERROR 5023.321 ns: k = 2: the lanes do not start within 448.9 ns of test_mode rising
   ERROR 7758.004 ns: k = 3: the lanes do not start within 448.9 ns of test_mode rising
   ERROR 10495.095 ns: k = 4: the lanes do not start within 448.9 ns of test_mode rising
   ERROR 12406.964 ns: k = 5: the lanes do not start within 448.9 ns of test_mode rising
   ERROR 14315.218 ns: k = 6: the lanes do not start within 448.9 ns of test_mode rising
     k = 7: the lanes start 21.5 ns after test_mode rises
     6 of 12 steps with errors

A gearbox restarts only through its own reset. The request reaches it
through six tx_clk registers, three in the top's reset synchronizer, two in
``pcs_tx_start`` and one in the partition. Release 1.0 masks it with
``test_mode`` at the synchronizer outputs, at ``tx_rst``, ``tx_start_rst``
and ``core_tx_rst``, and in the partition after its register, so a rise of
``test_mode`` cut a reset in flight at different depths. For k = 1 to 3 no
part of the unit entered reset. For k = 4 to 6 the core_clk side, and for
k = 5 and 6 also the start registers, were reset while the gearboxes ran on.

The top now lets a reset in flight run out whole. The request into both
synchronizers of ``pcs_tx_start`` is ORed with ``test_mode``, so a pin that
falls while ``test_mode`` is high is ignored. The masks after the
synchronizers take a copy of ``test_mode`` that rises eight tx_clk edges
late, through a two-flop synchronizer and six registers, and falls at once.
The gearbox takes a request on the sixth edge after the synchronizer's first
flop, and that flop and the copy's first flop can take ``test_mode`` on the
same edge, which needs seven edges. The eighth lets the core_clk side take
the last tx_clk pulse of the request before its own mask rises. The tx_clk
copy masks the tx_clk synchronizer, ``tx_rst`` and ``tx_start_rst``, and
drives the ``test_mode`` pins of the four partitions, whose masks of the
gearbox reset it delays as well. A core_clk copy, taken from the last tx_clk
register through a two-flop synchronizer, masks the core_clk synchronizer
and ``core_tx_rst``, so the core_clk side never leaves reset before the
tx_clk side.

With these masks alone test_mode_early still failed for k = 1 to 3, and
start_phase of the testbench patch stopped in its step k = 1 after 21
errors, with the following lines.

.. code-block:: text

   ERROR 1851.111 ns: tx_cw_ready is 1 in the first cycle after reset
   ERROR 4796.836 ns: lane 0 interval 0 data word 0 differs in bits 4f41e1cab4c22d9efc298ea70ed9c15088ad7597898277eec73ebc77313e870c

The request reaches the striper only after ``test_mode`` has risen, so the
striper took pairs that its reset then lost. The striper now holds
``tx_cw_ready`` low (``ready_hold``) from the rise of ``test_mode`` until the
core_clk copy rises, while a reset pin is low or ``core_request_rst`` or
``core_tx_rst_q`` is set. The hold must act on the first core_clk edge
after the rise, so ``test_mode`` and the pins enter it unsynchronized, as
``test_mode`` enters the reset masks of release 1.0. A hold on a
synchronized copy of the request instead of the pins failed start_phase at
k = 1, where the pin fell one core_clk edge before ``test_mode`` rose.

On the patched RTL test_mode_early passed with the following lines.

.. code-block:: text

   k = 1: the lanes start 33.5 ns after test_mode rises
   k = 2: the lanes start 39.6 ns after test_mode rises
   k = 3: the lanes start 29.9 ns after test_mode rises
   k = 4: the lanes start 31.1 ns after test_mode rises
   k = 5: the lanes start 37.1 ns after test_mode rises
   k = 6: the lanes start 29.9 ns after test_mode rises
   k = 7: the lanes start 37.1 ns after test_mode rises
   k = 8: the lanes start 34.7 ns after test_mode rises
   k = 9: the lanes start 34.7 ns after test_mode rises
   k = 10: the lanes start 33.5 ns after test_mode rises
   k = 11: the lanes start 31.1 ns after test_mode rises
   k = 12: the lanes start 31.1 ns after test_mode rises
   0 of 12 steps with errors

start_phase of the testbench patch passed, with the lanes starting 27.5 to
44.4 ns after ``test_mode`` rose for k = 1 to 12.

Three cases are left that no run reaches. A pin that falls less than one
tx_clk period before ``test_mode`` rises can be taken by one of the two
synchronizers only, and the unit is then partly reset. A pin that falls in
the 12 ns after ``test_mode`` rises is ignored, but its edge can split a
transfer at ``ready_hold`` that no reset clears. A rise of ``test_mode``
now releases a held transmit unit about 12 ns late. The partitions' receive
resets take the delayed copy too, and are released up to eight tx_clk edges
after the core_clk side of the same receive unit, whose synchronizers in
the top, like those of core_clk and apb_clk, keep the masks of release 1.0.

6. Registers and crossings
==========================

The registers that the change adds or whose fan-in it changes are given in
the following table. No register is removed or renamed.

.. list-table:: Registers of the change
   :header-rows: 1
   :widths: 44 14 42

   * - Register
     - Change
     - Fix
   * - ``u_regs.tx_renewed_q[3:0]``, ``u_regs.rx_renewed_q[3:0]``,
       ``u_regs.deskew_renewed_q``
     - new
     - reads after a reset
   * - ``u_regs.apb_prdata[31:0]``
     - fan-in
     - reads after a reset
   * - ``u_striper.u_cfg_reset_sync.stage1_q``, ``stage2_q``
     - new
     - restart while apb_rst_n is low
   * - ``u_striper.configured_q``, ``u_striper.interval_cfg_q[12:0]``,
       ``u_striper.lane_map_cfg_q[7:0]``
     - fan-in
     - restart while apb_rst_n is low
   * - ``u_reorder.synced_q``
     - fan-in
     - delivery after an interval change
   * - ``u_tx_start.u_test_mode_sync.stage1_q``, ``stage2_q``,
       ``u_tx_start.test_mode_delay_q[5:0]``,
       ``u_tx_start.u_core_test_mode_sync.stage1_q``, ``stage2_q``
     - new
     - test mode early in a transmit reset
   * - ``u_tx_start.u_core_rst_sync.stage1_q``,
       ``u_tx_start.u_tx_rst_sync.stage1_q``
     - fan-in
     - test mode early in a transmit reset
   * - Every register reset by ``tx_rst``, ``tx_start_rst``,
       ``core_request_rst`` or ``core_tx_rst`` of ``u_tx_start``
     - fan-in
     - test mode early in a transmit reset
   * - ``u_striper.ready_q``, ``filler_q``, ``beat_count_q[3:0]``,
       ``in_go_q``, ``in_filler_q``, ``in_pair_start_q``
     - fan-in
     - test mode early in a transmit reset

``u_regs.apb_rst_q`` keeps its logic and gains one load. Two new gates drive
nets that release 1.0 took straight from a port. The ``test_mode`` pins of
``u_lane0`` to ``u_lane3`` take ``u_tx_start.tx_test_mode``, the AND of
``test_mode`` and ``test_mode_delay_q[5]``, and ``tx_cw_ready`` takes
``u_striper.ready_q`` ANDed with the inverse of ``ready_hold``. The new
registers have no reset and are not on a scan chain. In scan ``test_mode``
is static high, and they hold 1.

The new crossings are given in the following table.

.. list-table:: Crossings of the change
   :header-rows: 1
   :widths: 30 36 34

   * - From
     - To
     - Scheme
   * - ``u_regs.apb_rst_q`` (apb_clk)
     - ``u_striper.u_cfg_reset_sync.stage1_q`` (core_clk)
     - one register bit into a two-flop synchronizer
   * - ``test_mode`` (asynchronous input)
     - ``u_tx_start.u_test_mode_sync.stage1_q`` (tx_clk)
     - two-flop synchronizer
   * - ``test_mode`` (asynchronous input)
     - ``u_tx_start.u_core_rst_sync.stage1_q`` (core_clk),
       ``u_tx_start.u_tx_rst_sync.stage1_q`` (tx_clk)
     - joins the pins' request into the three-flop reset synchronizers
   * - ``u_tx_start.test_mode_delay_q[5]`` (tx_clk)
     - ``u_tx_start.u_core_test_mode_sync.stage1_q`` (core_clk)
     - one register bit into a two-flop synchronizer
   * - ``test_mode``, ``core_rst_n``, ``tx_rst_n`` (asynchronous inputs)
     - the striper registers above (core_clk), through ``ready_hold``
     - unsynchronized, only in the 12 ns after ``test_mode`` rises and
       followed by a reset of the striper (section 5)
   * - ``u_tx_start.tx_test_mode`` (tx_clk)
     - reset masks in the partitions, also of the receive reset (rx_clk)
     - quasi-static mask, as ``test_mode`` in release 1.0

The flags are all in apb_clk and take only signals that are already
synchronized, and the reorder's check is in core_clk.

7. Checks
=========

The checks run on the patched RTL are given in the following table.

.. list-table:: Checks of the patched RTL
   :header-rows: 1
   :widths: 36 64

   * - Check
     - Result
   * - Testbench, the twelve runs of ``eco/eco1/design.json``
     - 11 pass. reset_tx fails with the two lines of section 2
   * - The same runs and test_mode_early with the testbench patch at
       commit c081b00
     - All 13 pass. Release 1.0 fails reset_tx, reset_rx, start_phase and
       ppm with the patch at commit 7b1c086
   * - ``make eco-synth THREADS=4``
     - 34,692 cells and 9,790.1 um2, against 34,564 cells and 9,772.2 um2
       for release 1.0 (34,737 cells with the changes of sections 2 to 4)
   * - ``make eco-sim-misses`` with test_mode_early
     - passes for k = 1 to 12 (section 5), where release 1.0 fails for
       k = 1 to 6
   * - Lint (Verilator 5.046, ``--lint-only -Wall``, the files of
       ``eco/eco1/design.json``)
     - no warning
   * - Four-state reset simulation (``make own-reset`` with
       ``RESET_SOURCES`` set to the patched files and its own ``OWN``)
     - PASS, each 8,724 checks and together 6,698 checks, no unknown
       control output
