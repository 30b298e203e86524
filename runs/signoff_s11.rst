.. ============================================================================
.. signoff_s11.rst : sign-off of both levels on layout run W
.. ============================================================================

==============================
Sign-off Runs S11 to S13
==============================

Runs S11 and S12 are whole ``signoff run signoff/gaillardia_pcs.toml
--record`` runs on layout run W (Layout Runs V and W), on the partition
layout that run S7 signed off; run S13 is ``make signoff`` in a clean
checkout. All ran signoff 1.6d.

1. Run S11
==========

Run S11 ran at commit c8253cc with 4 jobs. It was stopped after about 80
minutes, once the constrained check had ended, because that check failed on
the pending list alone:

.. code-block:: text

   FAIL  constrained  19 of 20 items passed, 4082 s
         fail pending/endpoints/*: nothing fails under the pending row
              gaillardia_pcs:constrained:endpoints/*: remove the row

The scan_out endpoints that run S10 had found unconstrained were all timed
in both modes, so the row was removed (commit 9c96ffb). The checks that had
ended before the stop were as follows; drc, mutants, levels, goals, faults
and record had not ended.

.. code-block:: text

   PASS  lock, design, size, structure, crossings, lvs, parasitics,
         corners, placement, grid, bench (21 of 21), power, ir (2 of 2),
         routing, coverage, macros, exceptions, clocks (13 of 13),
         sdc (26 of 26), gatesim (24 of 24)
   OPEN  equiv        5 of 6 items passed (partition scan inputs, 'tool:')
   OPEN  rtl          5 of 6 items passed (the same pins, 'tool:')
   OPEN  electrical   12 of 13 items passed (lane port buffers, 'tool:')
   OPEN  slack        33 of 36 items passed (lane receive ends, 'tool:')
   N/A   frozen, rebuilt, antenna

2. Run S12
==========

Run S12 ran at commit 9c96ffb with 6 jobs, in about 70 minutes, and wrote
its figures to ``runs/signoff.csv`` (commit bcd5551). It ended in SIGNOFF
OPEN: 25 checks passed, and the four checks that failed did so on the items
of ``signoff/pending`` alone, each a 'tool:' row with the own check that
stands in.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3868 s
   PASS  mutants      2 of 2 items passed, 3898 s
   PASS  clocks       13 of 13 items passed, 4022 s
   PASS  constrained  19 of 19 items passed, 4023 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   OPEN  equiv        5 of 6 items passed (partition scan inputs, 'tool:')
   OPEN  rtl          5 of 6 items passed (the same pins, 'tool:')
   OPEN  electrical   12 of 13 items passed (lane port buffers, 'tool:')
   OPEN  slack        33 of 36 items passed
         fail hold/func/SS: -0.18593 ns (at least 0), lane3_rx_data[149] to
              u_lane3/lane_rx_data[149]; 1024 of 24289 endpoints miss
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN gaillardia_pcs (not signed off): 25 passed; open: equiv, rtl,
            slack, electrical; not applicable: frozen, antenna, rebuilt,
            faults, record

The other checks passed as in run S11. The figures are given in the
following table.

.. list-table:: Top figures, run S12
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Run S12
   * - Setup, func, SS, TT, FF (ps)
     - 0
     - +49.6, +195.1, +246.8
   * - Hold, func, SS, TT, FF (ps), lane receive ends ('tool:' row)
     - 0
     - -185.9, -139.7, -115.4
   * - Hold, shift, SS, TT, FF (ps)
     - 0
     - +40.6, +18.5, +3.7
   * - Port registers from their mean, core_clk, SS, TT, FF (ps)
     - 44.4 (5% of the period); 30 in the specification
     - 19.3, 17.1, 15.6
   * - Port registers from their mean, shift, scan_clk, SS (ps)
     - 500
     - 164.0
   * - Clock pin slew at TT (ps)
     - 60
     - 22.2
   * - Static IR drop, VDD and VSS (% of supply)
     - 2.0
     - 1.43, 1.29
   * - Power on the workload (mW)
     - -
     - 246.4, of which 215.1 in macros (the partitions and the deskew
       macros; each partition at its own run's 17.01 mW)
   * - Die and core (um)
     - -
     - 177.174 x 309.150, 175.014 x 306.990
   * - DRC and router violations
     - 0
     - 0, 0 (the deck on 112 of the die's 558 windows; 133,723 markers in
       14 rules that stock blocks break too, not judged)
   * - Mutants caught (all, control)
     - 85%, 70%
     - 27 of 30, 18 of 20
   * - Lines and branches covered (%)
     - 90
     - 98.7, 98.5
   * - Bench goals: cycles a pair, transmit and receive latency (ns)
     - 14.4, 11.672, 14.597
     - 14.4, 10.878, 13.683
   * - Placed cells of the top, all levels' cells
     - -
     - 59,717, 134,594

Sign-off reads the top's setup with the partition's timing views. The
worst at SS (+49.6 ps) is the bound of an rx_clk scan output of lane 0 to
scan_out[3], in the functional mode, the path that run V missed and run W
bounded; the own flat timing on run W, which reads the partitions'
netlists and each copy's parasitics, gives +52.5 ps on core_clk. The surviving mutants are the transmit
configuration toggle synchronizer's seen register (two), the idle
counter's saturation, test_mode in the transmit start reset, and the
deskew toggle's seen register in the APB registers.

3. Run S13, make signoff from a clean checkout
==============================================

Run S13 is ``make THREADS=8 SIGNOFF_JOBS=8 signoff`` in a fresh clone whose
empty build folder had been filled only by ``make THREADS=8 layout-pcs_lane
layout-gaillardia_pcs`` at commit c8253cc (Layout Runs V and W, section 4),
brought to commit bcd5551, which changes no input of a stage, so make
rebuilt nothing. It ran the partition's whole sign-off, the top's, and the
own checks, in about 100 minutes:

.. code-block:: text

   signoff run signoff/pcs_lane.toml -j 8
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pcs_lane: 27 passed; not applicable: frozen, macros,
            antenna, rebuilt, levels, goals, faults
   signoff run signoff/gaillardia_pcs.toml -j 8
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN gaillardia_pcs (not signed off): 26 passed; open: equiv,
            rtl, slack, electrical; not applicable: frozen, antenna,
            rebuilt, faults
   own checks (flat layout reset_x scan ports): FAIL, 3 of 258
   make: *** [Makefile:201: signoff] Error 2

The partition passed again, with its figures equal to run S7's in
``runs/signoff.csv``, and the top ended as run S12 did, its record check
now comparing its figures with those that run S12 wrote, all equal. The
own checks gave run W's figures; the three that fail are the shift mode's
every-end hold of section 7 of Layout Runs L to U (-76.4, -68.5 and
-61.4 ps at SS, TT and FF), and ``make signoff`` ends with an error for
them. The four-state reset simulation ran in this build (0 unknown control
outputs in 8,724 and 6,698 checks).
