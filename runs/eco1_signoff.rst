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
