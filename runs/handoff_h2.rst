.. ============================================================================
.. handoff_h2.rst : standalone hand-off SDCs against the committed ones
.. ============================================================================

====================
Hand-off Run H2
====================

Run H2 wrote a standalone SDC for each level, mode and corner, with every
port budget of the committed SDC resolved to a plain number on the routed
database, and timed it against the committed SDC. It ran on release 1.0's
layout run AF (commit 28806e3, rebuilt at e275f81), in the place-and-route
tool's timer and in OpenSTA 3.1.0.

1. What was run
===============

``make -j2 THREADS=2 sdc-compare handoff-files`` at commit e0bb3cf, with
``HANDOFF_LAYOUT`` on that build. For each level, mode and corner, one session of the
place-and-route tool's timer read the corner's Liberty, the routed database
and its SPEF and the committed SDC, and ``scripts/standalone_sdc.tcl`` and
``scripts/standalone_sdc.py`` wrote the standalone SDC. The level was then
timed four times in sessions of their own: with the committed and with the
standalone SDC in the place-and-route tool's timer on the database, and
with each in OpenSTA from the routed netlist, SPEF and Liberty alone.
``scripts/port_timing.tcl`` reported the worst setup and hold slack of each
clock, of the input ports, of the output ports and of each port group (a
bus, or a port outside one), 37 to 45 groups for each run. The standalone
SDCs of the partition were also read in OpenROAD (``func`` at SS,
``shift`` at FF) by hand.

The standalone budget of an output has to keep the credit that the timer
gives the clock path that the port's launching register shares with the
reference register. A plain number has no reference to credit, and without
it the partition's outputs read 10.8 to 34.3 ps worse at SS. Each output
has one launching register, so the credit of its worst path is exact for
it. Inputs get no credit in this timer.

2. Results
==========

The worst setup and hold slack of each run over all groups is given in the
following table, in ps. The largest difference is taken over every group
and check of the run, port groups included.

.. list-table:: Worst slack, committed against standalone SDC, place-and-route tool's timer (ps)
   :header-rows: 1
   :widths: 26 13 13 13 13 12

   * - Level, mode, corner
     - Setup, committed
     - Setup, standalone
     - Hold, committed
     - Hold, standalone
     - Largest difference
   * - pcs_lane func SS
     - 120.7
     - 120.7
     - 37.5
     - 37.5
     - 0.001
   * - pcs_lane func TT
     - 231.3
     - 231.3
     - 26.9
     - 26.9
     - 0.001
   * - pcs_lane func FF
     - 278.0
     - 278.0
     - 14.3
     - 14.3
     - 0.001
   * - pcs_lane shift SS
     - 4633.3
     - 4633.3
     - 30.1
     - 30.1
     - 0.001
   * - pcs_lane shift TT
     - 4739.4
     - 4739.4
     - 23.8
     - 23.8
     - 0.001
   * - pcs_lane shift FF
     - 4784.6
     - 4784.6
     - 14.3
     - 14.3
     - 0.001
   * - gaillardia_pcs func SS
     - 78.2
     - 78.2
     - -221.4
     - -221.4
     - 0.001
   * - gaillardia_pcs func TT
     - 194.5
     - 194.5
     - -172.2
     - -172.2
     - 0.001
   * - gaillardia_pcs func FF
     - 249.1
     - 249.1
     - -144.2
     - -144.2
     - 0.001
   * - gaillardia_pcs shift SS
     - 3524.9
     - 3524.9
     - 20.5
     - 20.5
     - 0.001
   * - gaillardia_pcs shift TT
     - 4000.4
     - 4000.4
     - 10.6
     - 10.6
     - 0.001
   * - gaillardia_pcs shift FF
     - 4263.2
     - 4263.2
     - 5.1
     - 5.1
     - 0.001

Every group agrees within 0.001 ps, the rounding of the written budgets, so
no difference remains in the place-and-route tool's timer. The top's
negative hold is the lane receive hold of the open item in Gaillardia-PCS
Integration Notes, section 12: the lane receive budgets have no reference
register in the top and count from the rx_clk<n> pin in both forms.

In OpenSTA every standalone SDC was read without any other file. The
figures that lie over 1 ps from the committed SDC in the place-and-route
tool's timer are given with their causes in the following table.

.. list-table:: Standalone SDC in OpenSTA against the committed SDC in the place-and-route tool's timer
   :header-rows: 1
   :widths: 24 36 40

   * - Runs
     - Groups apart
     - Cause
   * - pcs_lane, both modes
     - ``core_rx_rst`` setup, +5.3 to +11.6 ps
     - The timers take different arcs of the state-dependent tables of
       OA332x1: on ``_32009_`` at SS, 80.7 ps in the place-and-route
       tool's timer and 69.5 ps in OpenSTA.
   * - gaillardia_pcs, both modes
     - ``apb_paddr``, ``apb_pwrite``, ``apb_pwdata``, ``tx_cw_valid`` and
       ``tx_cw_first``, +1.5 to +23.5 ps
     - The same for AO33, AO332 and OA332 cells: at SS, ``_39379_``
       (OA332x1) takes 78.2 against 66.7 ps for setup, and ``_41591_``
       (AO332x1) 23.7 against 42.5 ps for hold. The ``tx_cw`` hold
       differences come from the slew after ``_51189_`` (OA332x1).
   * - pcs_lane, ``shift``
     - 9 groups untimed (``core_tx_beat_*`` but ``valid``, ``cfg_interval``,
       ``cfg_prbs_rx``, ``core_rx_word_data``, ``scan_out``), and the
       outputs' worst setup moves by up to 14.8 ps
     - The clock gates' test enable is held at 1 in this mode, and an ICG
       so held passes no rising edge in OpenSTA, so the registers behind
       them are not clocked there.

The place-and-route tool's timer is the more pessimistic in every case. No
other group lies apart, and the top's lane receive hold reads -221.5 ps at
SS in OpenSTA as in the place-and-route tool's timer. OpenROAD gave
OpenSTA's figures to the last digit on both runs read.

The committed SDC was also timed in OpenSTA, for comparison. There 42 to
82 checks of each run lie apart, by up to 196 ps, for two reasons besides
those above. The helper counts the partitions' clock pins among the top's
registers, so that the lane receive budgets count from ``u_laneN/rx_clk``
and the lane receive hold reads -45.4 to -48.8 ps at SS (run H1). OpenSTA
also counts an output budget from the reference pin's late arrival for
setup and early arrival for hold, with no common path credit, where the
place-and-route tool's timer takes the early arrival for setup and the late
one for hold and gives the credit; with the helper's other choice of
reference register that moves the partition's outputs by 3.6 to 41.6 ps.

3. Failure check
================

The comparison was seen to fail once on an altered budget, at commit
59235d5. The core_clk
``-max`` input budget of ``pcs_lane_func_SS.sdc`` was raised by hand from
619.509 to 621.509 ps, and ``make sdc-compare`` failed with 9 lines such
as::

    FAIL pcs_lane_func_SS in.core_tx_beat_data setup: committed 177.241, standalone 175.240, difference -2.001 ps
    FAIL pcs_lane_func_SS inputs setup: committed 124.807, standalone 122.807, difference -2.000 ps

With the file deleted, make wrote it again, identical to the first, and the
comparison passed. ``tests/test_standalone_sdc.py`` holds the same check
and those of the writer on a small case. The top's SDC of ``func`` at SS
was also written from another copy of the same database, named by
``STANDALONE_DB_gaillardia_pcs``, and differed only in the header's paths.

4. Not checked
==============

The standalone SDCs were not read by the synthesis tool or by sign-off,
which reads the committed SDCs. OpenROAD read only the two partition runs
named above. Only the paths traced in section 2 were traced, and the other
OpenSTA differences are taken to share their causes. The SDCs hold the
clock arrival of layout run AF and must be written again for the top's ECO
database.
