.. ============================================================================
.. signoff_s7.rst : sign-off of both levels on the top's first clean route
.. ============================================================================

===================================
Sign-off Runs S7 to S10
===================================

1. Run S7, partition
====================

Run S7 was a whole ``signoff run signoff/pcs_lane.toml`` at commit 9949a1e,
on the partition layout of runs S5 and S6, rebuilt from the tree stage on
after the tree script changed (the same DEF), and streamed without time
stamps. It ended in SIGNOFF PASS with 27 checks passed in about 65 minutes
with 4 jobs. Its figures equal run S6's.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1590 s
   PASS  clocks       16 of 16 items passed, 3045 s
   PASS  power        5 of 5 items passed, 2610 s
   PASS  ir           2 of 2 items passed, 2901 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pcs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
            levels, goals, faults

.. list-table:: Partition figures, run S7
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Run S7
   * - Setup, func, SS (ps)
     - 0
     - +132.2
   * - Hold, func, SS, TT, FF (ps)
     - 0
     - +33.5, +23.7, +14.1
   * - Hold, shift, SS, TT, FF (ps)
     - 0
     - +30.6, +22.0, +14.1
   * - Clock skew, insertion (ps)
     - 80, 350
     - 70.1, 209.3
   * - Port registers from their mean, func, worst clock and corner (ps)
     - 44.4 (5% of the period); 30 in the specification
     - 6.7 (core_clk, SS)
   * - Port registers from their mean, shift (ps)
     - 500
     - 49.5 (scan_clk, SS)
   * - Static IR drop (% of supply)
     - 1.0
     - 0.28
   * - Power on the workload (mW)
     - -
     - 17.0
   * - Die and core (um)
     - -
     - 113.13 x 73.44, 110.97 x 71.28
   * - DRC and router violations
     - 0
     - 0, 0
   * - Mutants caught (all, control)
     - 26 of 30
     - 26 of 30, 80%
   * - Lines and branches covered (%)
     - 90
     - 98.4, 98.0

2. Run S8, top on layout run Q
==============================

Run S8 was the first whole ``signoff run signoff/gaillardia_pcs.toml``
(with ``--record``), on layout run Q, with the checkout at commit 70ee254 and
a first pending list that commit da13608 completed. It was stopped after about 50 minutes, during drc, the clocks check
and the mutants, once its failures had shown what the layout had to change;
it gave no verdict. The checks that had ended were as follows.

.. code-block:: text

   PASS  lock, design, size, structure, grid, placement, lvs, coverage,
         bench (21 of 21), macros, power, parasitics, corners, routing,
         gatesim (24 of 24)
   FAIL  crossings    8 of 9 items passed
         fail unlisted/func: 16 crossings with no [[crossing]] entry:
              u_lane0.scan_out[3] (asynchronous) to scan_out[3] (core_clk) ...
   FAIL  equiv        5 of 6 items passed
         fail macros: 16 of 4324 macro inputs differ from the synthesised
              netlist: u_lane3/scan_in[0] ...
   FAIL  rtl          5 of 6 items passed (the same 16 pins)
   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 2048 ports meet logic with no buffer or pad
              between: lane0_rx_data[0] ...
   FAIL  slack        31 of 36 items passed
         fail hold/shift/SS: -0.000433 ns, tx_cw_data[598] to
              u_striper.in_data_q[598]$_DFF_P_/D; 1 of 24306 endpoints miss
         fail hold/shift/TT: -0.000163 ns, the same path
         fail hold/func/SS, TT, FF: -0.18644, -0.14002, -0.11567 ns,
              lane0_rx_data[149] to u_lane0/lane_rx_data[149]; 1024 ends
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.9494 % (at most 2), 27.6 mV at macro_clkbuf98355
         fail drop/VSS: 2.2831 % (at most 2), 16 mV at macro_clkbuf98366

The partitions' scan outputs are now listed as a crossing, with the reason
that each leaves an AND gate with scan_en held low in the functional mode.
The partition scan inputs that the layout rewires, the lane ports' buffers
behind the partition pins and the lane receive hold ends stand as 'tool:'
rows in ``signoff/pending``, each with the own check that stands in. The
shift-mode hold and the drop were mended in layout runs R to T (Layout
Runs L to U, section 8).

3. Run S9, top on layout run T
==============================

Run S9 was a whole sign-off with ``--record`` at commit 338c1aa on layout run
T. It was stopped after 27 minutes, once the electrical check had failed,
and gave no verdict; the ir, clocks, drc, mutants and later checks had not
ended. The checks that had ended were as follows.

.. code-block:: text

   PASS  lock, design, size, structure, placement, crossings, lvs, bench,
         grid, power, parasitics, corners, coverage
   OPEN  equiv, rtl   (the partition scan inputs, pending 'tool:')
   OPEN  slack        33 of 36 items passed (the lane receive ends alone)
   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 48 pins over; worst
              u_striper.beat_data[577]$_DFF_P_/SE 0.4232 ns (at most 0.32)
         fail slew/shift/SS: the same 48 pins

The slew was mended in layout run U (Layout Runs L to U, section 9).

4. Run S10, top on layout run U
===============================

Run S10 is a whole sign-off with ``--record`` at commit c7895e0 on layout
run U, with 4 jobs. It had not ended when this record was written, about
90 minutes after its start: the drc windows (94 of 112 done) were still
running, and mutants, levels, goals, faults and record had not ended. The
checks that had ended were as follows.

.. code-block:: text

   PASS  lock, design, size, structure, crossings, grid, placement, lvs,
         coverage, bench (21 of 21), power, macros, routing, parasitics,
         corners, ir (2 of 2), gatesim (24 of 24), exceptions,
         clocks (13 of 13), sdc (26 of 26)
   OPEN  equiv        5 of 6 items passed (partition scan inputs, 'tool:')
   OPEN  rtl          5 of 6 items passed (the same pins, 'tool:')
   OPEN  electrical   12 of 13 items passed (lane port buffers, 'tool:')
   OPEN  slack        33 of 36 items passed (lane receive ends, 'tool:')
   FAIL  constrained  17 of 19 items passed
         fail endpoints/func: 16 endpoints are unconstrained: scan_out[0],
              scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more
         fail endpoints/shift: the same 16 ports
   N/A   rebuilt, frozen, antenna

Its grid analysis read a static drop of 1.43% on VDD and 1.29% on VSS,
against 2.0%, for 246 mW over 24 VDD and 25 VSS pin shapes on M9. Every
setup item of both modes and every hold item but the lane receive ends
passed at SS, TT and FF. The constrained miss comes from the partition's
timing views: written in the functional mode, where each partition scan
output is held low by its segment's end gate, they carry no arc to
scan_out, so the top's scan_out ports have no timed path in either mode.
The views need writing with scan_en free; the miss stands in
``signoff/pending``.
