.. ============================================================================
.. signoff_s1.rst : first whole sign-off of the partition
.. ============================================================================

===================================
Partition Sign-off Runs S1 to S4
===================================

1. Run S1
=========

Run S1 was the first whole ``signoff run signoff/pcs_lane.toml`` of the
partition, on the routed database of layout run B. The checkout stood at
d34d67f, but the partition's netlist had been synthesized before commit
52441b5, which registers the lock state ahead of its synchronizer. The run
ended in SIGNOFF FAIL with 21 checks passed. The verdicts were as follows.

.. code-block:: text

   PASS  placement, size, structure, grid, bench, coverage, equiv, lvs,
         parasitics, corners, routing, drc, gatesim, constrained, clocks,
         exceptions, sdc, power, ir
   FAIL  crossings    5 of 8 items passed
   FAIL  electrical   12 of 13 items passed
   FAIL  slack        27 of 30 items passed
   FAIL  mutants      1 of 2 items passed
   FAIL  rtl          4 of 5 items passed
   FAIL  record       runs/signoff.csv has no row for pcs_lane

The main figures were 16.8 mW of power on the workload, 0.30% of static IR
drop against the partition's 1.0%, no DRC marker beyond the stock block's
rules, 98.4% of lines and 98.0% of branches covered, and hold +10.0 ps at FF.

The failures and their causes are listed in the following table.

.. list-table:: Failures of run S1
   :header-rows: 1
   :widths: 20 45 35

   * - Check
     - Report line
     - Cause and fix
   * - slack
     - ``setup/func/SS: -0.3851 ns, scan_in[3] to
       u_rx_fifo.entry_q[3][42]/SI; 1 of 14646 endpoints miss``
     - The last scan segment starts on rx_clk flops, so scan_in (timed on
       core_clk) reaches rx_clk with no bound. The functional SDC now bounds
       shift paths into rx_clk like crossings (run S2).
   * - crossings
     - ``u_rx_align.raw_q[224] (rx_clk) to scan_out[3] (core_clk)``
     - A segment's last flop drives scan_out in the functional mode. The
       chain end is to pass through an AND with scan_en.
   * - crossings
     - ``logic ahead of u_locked_sync.stage1_q joins
       u_rx_align.state_q[0], u_rx_align.state_q[1] and can glitch``
     - The lock state was decoded into the synchronizer. Commit 52441b5
       registers it first, and the layout was older.
   * - electrical
     - ``port_buffers: 12 ports meet logic with no buffer or pad between:
       cfg_prbs_tx, core_rx_rst, core_tx_beat_data[0] ...``
     - Synthesis and the flow's repair left these ports without a buffer.
       A flow step is to buffer every port that lacks one.
   * - rtl
     - ``2 of 7003 registers' next states differ from the RTL:
       u_locked_sync.stage1_q, u_rx_monitor.locked_q``
     - The layout was older than commit 52441b5.
   * - mutants
     - ``25 of 30 caught (at least 85%)``
     - The partition's own draw has five survivors, among them the transmit
       FIFO's reset value of a Gray pointer bit and a PRBS31 checker group.
       The testbench is to be strengthened.

2. Run S2
=========

Run S2 repeated the timing checks of the same layout with the functional SDC
of commit 72b761a (``--only slack,constrained,exceptions``). Slack passed at
every corner in both modes.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 187 s
   PASS  exceptions   3 of 3 items passed, 804 s
   PASS  constrained  19 of 19 items passed, 804 s
   figures: setup_slack_ns=0.12634 hold_slack_ns=0.008225

.. list-table:: Partition slack before and after the scan path bound
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run S1
     - Run S2
   * - Setup, func, SS (ps)
     - -385.1
     - +126.3
   * - Hold, worst corner (ps)
     - +10.0
     - +8.2

3. Run S3
=========

Run S3 was a whole sign-off of the partition rebuilt by layout run K, at
commit 6653e6c: scan segments now end through an AND with scan_en, every
switching port has a buffer, and the netlist holds the registered lock state.
It ended in SIGNOFF FAIL with 22 checks passed. The causes of the failures
are given in the following table.

.. list-table:: Failures of run S3
   :header-rows: 1
   :widths: 20 45 35

   * - Check
     - Report line
     - Cause and fix
   * - crossings
     - ``1 crossings with no [[crossing]] entry: u_rx_align.locked_q (rx_clk)
       to u_locked_sync.stage1_q (core_clk)``
     - The synchronizer's entry still named the old decoded state. Commit
       e4d9fbd names the new flop.
   * - slack
     - ``hold/shift/SS: -0.015114 ns, clr_toggle[2] to
       g_rx_clear[2].u_clear.u_sync.stage1_q/D; 5 of 14141 endpoints miss``
     - Port inputs into synchronizer first stages in the shift mode. Run K
       let hold repair turn port buffers into delay cells and raised the
       partition's hold margin to 15 ps.
   * - constrained
     - ``input_delay/func: 2 inputs have no set_input_delay: lane_index[0],
       lane_index[1]``
     - The unread lane number got a port buffer. The port is removed.
   * - mutants
     - ``25 of 30 caught``
     - The partition's own draw, unchanged from run S1.

Synthesis of this run gave 31,629 cells instead of 25,023, with 134 clock
gates instead of 640. A trial synthesis with each form of the scan path bound
showed the cause: the hold false path from the core_clk and tx_clk registers
into rx_clk.
Commit b216818 bounds only the path from scan_in, and synthesis gives 25,023
cells again.

.. list-table:: Partition synthesis and the scan path bound
   :header-rows: 1
   :widths: 50 25 25

   * - Functional SDC
     - Cells
     - Clock gates
   * - no scan path bound
     - 25,023
     - 640
   * - bound from scan_in only
     - 25,023
     - 640
   * - bound from scan_in, and from tx_clk into rx_clk
     - 25,448
     - 584
   * - hold false path from core_clk and tx_clk registers into rx_clk alone
     - 31,467
     - 134
   * - bound and hold false path from core_clk and tx_clk into rx_clk (run S3)
     - 31,629
     - 134

4. Run S4
=========

Run S4 was a whole sign-off of the partition rebuilt at commit b216818, with
the scan path bound narrowed to scan_in (25,023 cells). It ended in SIGNOFF
FAIL with 23 checks passed: slack passed at every corner in both modes (setup
+115.9 ps, hold +14.1 ps), and crossings, rtl and port buffers passed. Three
checks failed.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 66 pins over; worst u_rx_align.raw_q[198]/SE 0.3348 ns (at most 0.32)
   FAIL  constrained  18 of 19 items passed
         fail input_delay/func: 2 inputs have no set_input_delay: lane_index[0], lane_index[1]
   FAIL  mutants      25 of 30 caught

The scan enable is held by case analysis in the functional mode, and repair
leaves the nets of such ports with all their loads, so 66 scan enable pins
broke the slew limit. Commit cf9aba4 lifts the case for the placement repair.
The unread lane number had gained a port buffer, so the port was removed
(commit c98fab2).

5. Run S5
=========

Run S5 was a whole sign-off of the partition rebuilt at commit 9883634. It
ended in SIGNOFF OPEN with 25 checks passed, the mutant check being the only
open item. Its figures are given in the following table.

.. list-table:: Partition figures, run S5
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Run S5
   * - Setup, func, SS (ps)
     - 0
     - +132.2
   * - Hold, worst of both modes and three corners (ps)
     - 0
     - +14.1 (FF)
   * - Clock skew (ps)
     - 80
     - 70.1
   * - Clock insertion (ps)
     - 350
     - 209.3
   * - Static IR drop (% of supply)
     - 1.0
     - 0.28
   * - Power on the workload (mW)
     - -
     - 17.0
   * - Synthesized cells
     - 84,000 (1.5 x 56,000)
     - 25,018
   * - DRC markers beyond the stock block's rules
     - 0
     - 0

A run of the bench and mutant checks alone then showed that the phase jump's
single failing bit fell in checker groups 10, 0, 15 and 6 of the four lanes,
so a stuck group 12 went unseen. Commit af5fe7a moves lane 3's bit to 200,
and the partition's draw then catches 26 of 30.

6. Run S6
=========

Run S6 was a whole sign-off of the same partition layout as run S5 with the
testbench of commit af5fe7a, with the record option. It ended in SIGNOFF PASS,
and runs/signoff.csv holds its main figures. The picture of the signed-off
partition is ``pcs_lane_s6.png``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1049 s
   PASS  power        5 of 5 items passed, 1163 s
   PASS  ir           2 of 2 items passed, 1216 s
   figures: bench_pair_cycles=14.4 bench_tx_latency_ns=10.878 bench_rx_latency_ns=13.683
            synth_cells=25018 die_area_um2=8308.3 core_area_um2=7909.9 cell_area_um2=5302.8
            power_mw=17.014 setup_slack_ns=0.13221 hold_slack_ns=0.014057
   SIGNOFF PASS pcs_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
            levels, goals, faults, record

The partition's own scripts of section 5 of the requirements' sign-off list
were not run on this layout as one set: the reset simulation, the scan shift
through the four chains and the partition's layout figures passed on the
layout of 18:51 (commit 6653e6c's flow), and flat timing needs the top.
