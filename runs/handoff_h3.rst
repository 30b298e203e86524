.. ============================================================================
.. handoff_h3.rst : hand-off views and standalone SDCs of release 1.1
.. ============================================================================

====================
Hand-off Run H3
====================

Run H3 built release 1.1's hand-off views and timed its standalone SDCs
against the committed ones, as run H2 did for release 1.0 (Hand-off Run
H2, whose method it repeats).

1. What was run
===============

``make THREADS=4 handoff`` and then ``make THREADS=4 sdc-compare`` at
commit c1507f0, on ECO layout run E16 of the top and release 1.0's
partition, linked in the ECO's layout folder ``build/eco1/layout``.
``make handoff`` copied each level's GDS, LEF, Liberty at SS, TT and FF,
netlist with scan, SPEF, the committed SDC of each mode and the standalone
SDC of each mode and corner into ``build/handoff/LEVEL/`` with a manifest
of their sha256 sums. The top's views are those of the ECO database
(``gaillardia_pcs.gds`` d56440d7..., ``gaillardia_pcs.v`` 54dad334...,
``gaillardia_pcs.spef`` 5355d45d...); the partition's are release 1.0's.

2. Result
=========

In the place-and-route tool's timer, on the routed databases, every clock,
port and port group read the same worst setup and hold slack with the
standalone SDC as with the committed one, at SS, TT and FF in both modes
and for both levels:

.. code-block:: text

   Differences over 1 ps: 0
   PASS

The top's rows there include the lane receive ends that sign-off's 'tool:'
row reads (clock rx_clk1 hold -221.6 ps at SS with both SDCs), and core_clk
setup +11.9 ps at SS, the ECO stage's own reading. OpenSTA, reading the
routed netlist, SPEF and Liberty without the database, differs as in run
H2, for the same causes: with the standalone SDC, 7 to 21 of 37 to 45
groups a run lie over 1 ps apart from the place-and-route tool's timer
(complex cell arcs, and in the shift mode the registers behind the scan
clock gates); with the committed SDC, 42 to 82, because its sign-off helper
then resolves the port budgets without the database. These differences are
listed in ``build/standalone_sdc/compare/report.txt``; they stand as in
release 1.0, and the integration notes' advice to read the standalone SDCs
in a session with the routed database stays.
