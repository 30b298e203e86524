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
