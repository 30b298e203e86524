.. ============================================================================
.. README.rst : run table of Gaillardia-PCS
.. ============================================================================

====
Runs
====

1. Run table
============

Every run that decided something is listed in the following table, failed
ones too. Slack is the worst of every clock at the stated corner, in ps. A
dash means that the run did not reach or did not measure the figure.

.. table:: Runs

   ===== ======== ======================== ============= ======== ======== ======= ========= ===== ===========
   Run   Commit   Level and stage reached  Setup WNS     TNS      Hold WNS Overflow DRC       Cells Area (um2)
   ===== ======== ======================== ============= ======== ======== ======= ========= ===== ===========
   R01   3750f5d  both, synthesis          +132.6 SS     0        -0.6     -       -         24,988 / 34,622  4,072.9 / 9,779.6
   R02   64668d5  both, detailed placement +171.5 SS     0        -        0       -         -     -
   R03   58783ea  top, testbench           -             -        -        -       -         -     -
   R04   d34d67f  pcs_lane, sign-off       -385.1 SS     -385.1   +10.0 FF 0       0         29,568 5,117.1
   R05   72b761a  pcs_lane, timing checks  +126.3 SS     0        +8.2 FF  -       -         -     -
   ===== ======== ======================== ============= ======== ======== ======= ========= ===== ===========

Cells and area of R01 are given for the partition and the top's own logic;
R04 counts placed cells without fill. The records below give the cause and the
fix of each decision.
