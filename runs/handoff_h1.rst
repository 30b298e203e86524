.. ============================================================================
.. handoff_h1.rst : hand-off constraints resolved on the routed layout
.. ============================================================================

====================
Hand-off Run H1
====================

Each committed SDC sources the sign-off command's port budget helper
(``at_mean_arrival``), which finds the register clock pin nearest the mean
clock arrival on the layout at hand, so a flow that reads the hand-off SDC
needs that helper. Run H1 tried to hand off, beside each committed SDC, a
copy written back out by the timer on the routed layout, with every port
budget's reference pin named, and compared the two. The copy is not part
of the hand-off, for the reasons below. The script that wrote it was not
committed; this record describes what it did.

1. What was run
===============

On run R5's build of release 1.0 (commit 28806e3, layout run AF), one
place-and-route tool session a level and mode read the kit's Liberty and
the level's views at SS, TT and FF together, the routed database and its
SPEF at each corner, and the committed SDC, and wrote it out with
``write_sdc``. The copy names each port budget's reference pin, one for all
three corners. Two edits followed: the writer names the first corner's
library in each ``set_driving_cell``, which a session at another corner
has not loaded, so the library was taken out (an edit check that fails on
any library of one corner left in the commands was seen to fail without
that edit); and, in a second version, each reference pin behind a clock
gate was replaced by the ungated register pin whose arrival, as the helper
measures it, lies nearest at every corner (0.16 to 1.38 ps apart).

Each level, mode and corner was then timed twice in one-corner sessions,
once with the committed SDC and once with the copy, in the
place-and-route tool's timer and in OpenSTA 3.1.0, and the worst setup
and hold slack of each clock, of the input ports and of the output ports
were compared.

2. Results
==========

- First version (reference pins as written): in the place-and-route
  tool's timer, at SS and FF, the copy timed every group within 1.2 ps of
  the committed SDC, except one shift-mode output path of the partition with 4.8 ns of
  slack (6.1 ps). In OpenSTA the top's shift-mode copy left the input
  ports untimed (4,974 unconstrained endpoints): its one reference pin,
  ``u_reorder.u_lane0.slot2_q[22]$_DFFE_PP_/CLK``, sits behind a clock
  gate whose test enable is held at 1 in the shift mode, which passes no
  rising edge in OpenSTA, so a budget counted from it is dropped. With
  the committed SDC, the helper in OpenSTA takes an ungated register and
  the same ports are timed (hold +2.45 ps at FF on
  ``u_striper.in_data_q[664]$_DFF_P_/D``).
- Second version (reference pins moved off the gates): OpenSTA timed every
  port, but the place-and-route tool's timer read port slack up to 13.7 ps
  apart from the committed SDC (partition, SS, functional outputs), since
  a pin of the same mean arrival has another early-to-late spread and
  shares another part of the tree with the launching registers.
- In OpenSTA the committed functional SDC of the top reads the lane
  receive hold at -45.4 to -48.8 ps at SS, where the place-and-route
  tool reads -201.4 to -221.4 ps and sign-off -227.1 ps, because OpenSTA's session has no database from
  which the helper can tell a hardened block, so it counts the
  partitions' clock pins among the registers: it takes
  ``u_lane0/rx_clk`` as the reference of ``rx_clk0``, and so for each
  lane. Sign-off, which leaves the
  blocks out, is the reference; this is the same limit as the 'tool:'
  row on the lane receive hold.

Neither version reproduced the committed constraints in both timers, so
the hand-off keeps the committed SDC of each mode, which needs the
helper, as the integration notes say (Gaillardia-PCS Integration Notes,
section 11).
