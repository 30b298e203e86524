.. ============================================================================
.. specification.rst : Gaillardia-PCS block specification
.. ============================================================================

==========================================
Gaillardia-PCS Four-Lane PCS Specification
==========================================

1. Design
=========

Gaillardia-PCS is the physical coding sublayer of one 800G switch port. On
transmit it takes symbol-interleaved RS(544,514) codeword pairs from the
encoder, deals their ten-bit symbols over four 212.5 Gb/s lanes, scrambles the
data and inserts an alignment marker in each lane. On receive it locks to the
marker of each lane at any bit offset, descrambles, moves each lane into
core_clk, removes the skew between lanes, puts the lanes back in order and
returns codeword pairs to the decoder.

The block is implemented in ASAP7 as the top level ``gaillardia_pcs`` with one
hardened partition, ``pcs_lane``, placed four times. Lane 0 is the northmost.
The modes are ``func`` and ``shift``.

The sustained rate is one codeword pair per 14.4 core_clk cycles in each
direction (850 Gb/s raw).

2. Framing
==========

2.1 Codeword pairs on the transmit bus
--------------------------------------

The pair and the beat layout of the transmit bus are given in
Gaillardia-PCS Interface, section 3.1.

2.2 Dealing to lanes
--------------------

The dealing of pair symbols to logical lanes and the lane map are given in
Gaillardia-PCS Interface, section 4.1.

2.3 Lane words
--------------

The lane word kinds, their bit order and the places of markers, fill and idle
words are given in Gaillardia-PCS Interface, section 4.2.

2.4 Marker word
---------------

The marker fields and the MARKER, IDLE and FILL patterns are given in
Gaillardia-PCS Interface, sections 4.3 and 4.4.

2.5 Scrambler
-------------

The data scrambler and the loading of its state from markers are given in
Gaillardia-PCS Interface, section 4.5.

2.6 Filler pairs
----------------

Filler pairs, their fill words and their removal on receive are given in
Gaillardia-PCS Interface, sections 3.4, 4.2 and 5.1.

2.7 Receive bus
---------------

The receive bus is given in Gaillardia-PCS Interface, section 5.3.

3. Rates
========

The lanes set the block's rate. The figures are given in the following table.

.. table:: Rates at nominal clocks

   ============================================== ============================
   Quantity                                       Value
   ============================================== ============================
   Lane rate, 256 bits at 830.078125 MHz           212.5 Gb/s
   Lane words a pair, data only                    10.625
   Lane words a pair, with markers at MI = 4,096   10.62526
   core_clk cycles a pair at MI = 4,096            14.4003
   core_clk cycles a pair at MI = 32               14.44
   ============================================== ============================

The required 14.4 cycles a pair is met only at long marker intervals, so the
throughput is measured at the default interval.

How the encoder keeps ahead of the lanes, how ``tx_cw_ready`` throttles it and
how idle words absorb the difference are given in Gaillardia-PCS Interface,
section 3.3.

4. Interfaces
=============

4.1 Block ports
---------------

The block's ports, with their clocks and their values in reset, are listed in
Gaillardia-PCS Interface, section 2.1.

4.2 Partition ports
-------------------

The partition ``pcs_lane`` has the ports in the following table. Signals named
``core_*`` are in the core_clk domain, ``tx_*`` in tx_clk, ``rx_*`` in rx_clk,
and ``cfg_*`` and ``clr_*`` are held in the apb_clk domain of the top.

.. table:: Ports of pcs_lane

   ============================== ===== ========= ==============================================
   Port                           Dir   Clock     Function
   ============================== ===== ========= ==============================================
   core_clk                       in    -         core clock
   tx_clk                         in    -         transmit clock
   rx_clk                         in    -         recovered clock of this lane
   core_tx_rst                    in    core_clk  synchronous reset of the FIFO's write side
   tx_rst                         in    tx_clk    synchronous reset of the FIFO's read side and gearbox
   tx_start                       in    tx_clk    gearboxes start, level, from the top
   rx_rst_n                       in    async     raw receive unit reset (rx_rst_n<n> and core_rst_n)
   core_rx_rst                    in    core_clk  synchronous reset of the receive FIFO's read side
   core_tx_beat_data[199:0]       in    core_clk  dealt beat for this physical lane
   core_tx_beat_valid             in    core_clk  beat written to the transmit FIFO
   core_tx_beat_last              in    core_clk  beat 13 (120 valid bits)
   core_tx_beat_marker            in    core_clk  a marker precedes this beat
   core_tx_beat_fill              in    core_clk  first beat of a filler pair
   core_tx_beat_lane_id[1:0]      in    core_clk  lane ID for the marker
   core_tx_level[3:0]             out   core_clk  entries in use in the transmit FIFO
   lane_tx_data[255:0]            out   tx_clk    transmit word
   lane_rx_data[255:0]            in    rx_clk    receive word
   core_rx_word_data[255:0]       out   core_clk  aligned receive word
   core_rx_word_valid             out   core_clk  word present, read from the receive FIFO
   core_rx_word_marker            out   core_clk  the word is a marker
   core_rx_word_fill              out   core_clk  a filler pair starts in this word
   core_rx_locked                 out   core_clk  lane locked, synchronised
   cfg_interval[12:0]             in    apb_clk   marker interval in units of eight pairs
   cfg_prbs_tx                    in    apb_clk   send PRBS31
   cfg_prbs_rx                    in    apb_clk   check PRBS31
   cfg_toggle                     in    apb_clk   toggles after cfg_* change
   clr_toggle[4:0]                in    apb_clk   toggles to clear counters 0 to 4
   tx_stat_toggle                 out   tx_clk    toggles when tx_stat_* is renewed
   tx_stat_idle_count[31:0]       out   tx_clk    idle words sent
   tx_in_reset                    out   tx_clk    transmit side in reset
   rx_stat_toggle                 out   rx_clk    toggles when rx_stat_* is renewed
   rx_stat_locked                 out   rx_clk    lane locked
   rx_stat_lane_id[1:0]           out   rx_clk    lane ID kept by the lock (section 6.2)
   rx_stat_symbol_errors[31:0]    out   rx_clk    counter 0
   rx_stat_prbs_errors[31:0]      out   rx_clk    counter 1
   rx_stat_idle_count[31:0]       out   rx_clk    counter 2
   rx_stat_lock_losses[31:0]      out   rx_clk    counter 3
   rx_in_reset                    out   rx_clk    receive side in reset
   scan_en                        in    scan_clk  scan shift enable
   test_mode                      in    static    test mode
   scan_in[3:0]                   in    scan_clk  chain segment inputs
   scan_out[3:0]                  out   scan_clk  chain segment outputs
   ============================== ===== ========= ==============================================

The transmit idle counter is counter 4. A status word is renewed at most every
32 cycles of its clock and is held between renewals, so the top captures it
after synchronising the toggle. In the RTL the scan outputs of both levels
follow their scan inputs, and the chains are stitched in the layout.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The clocks are given in the following table. The rx clocks are constrained at
their fastest, 200 ppm above nominal.

.. table:: Clocks

   =============== =========== ====================== =============================
   Clock           Period (ns) Uncertainty (ps)        Source
   =============== =========== ====================== =============================
   core_clk        0.8888      27 setup, 8 hold        west pin, into every partition
   tx_clk          1.2047      36 setup, 8 hold        east pin, one for four lanes
   rx_clk0 to 3    1.2044      36 setup, 8 hold        east pin of each lane
   apb_clk         10.0        27 setup, 8 hold        west pin
   scan_clk        10.0        36 setup, 8 hold        every clock pin, shift mode
   =============== =========== ====================== =============================

All functional clocks are asynchronous to each other. The four receive clocks
share one mean frequency within 200 ppm of nominal and have independent phases.
In shift mode the test clock drives every clock pin.

5.2 Resets
----------

Every domain has an active-low reset pin. Flops have synchronous resets, taken
from a synchronizer in their own clock domain, because the kit's scan flops have
no reset pin. A reset request from another domain is synchronised into each
domain for assertion as well as for release, so no running flop ever sees an
asynchronous reset edge. When ``test_mode`` is high every internal reset is
held inactive.

A two-clock FIFO and the framing around it form one reset unit, whose request
is the OR of its members' resets. Each side of the unit synchronises the
request, so both sides are in reset together for at least the pulse's length
less two cycles, and neither side starts work until the other has left reset: a
reset pulse must last at least four cycles of the slowest clock in its unit
(40 ns for the registers).

.. table:: Reset units

   ================= ==============================================
   Reset asserted    Also reset
   ================= ==============================================
   core_rst_n        striper, deskew, reorder, every transmit FIFO
                     and gearbox, every receive path and FIFO
   tx_rst_n          striper, every transmit FIFO and gearbox
   rx_rst_n<n>       lane n's receive path and FIFO, deskew
                     alignment
   apb_rst_n         registers
   ================= ==============================================

The transmit unit's request is synchronised into tx_clk once, in the top. Its
release and the gearbox start reach the four partitions over registered paths
of equal length, so all four gearboxes leave reset and start on the same
tx_clk edge. The striper raises the start condition on the edge that takes
the first beat after the reset, of pair 0 or of a filler pair. The condition
passes a two-flop synchronizer and one register a partition in the top, then
the gearbox's start register and running flag, so each lane sends its first
marker on the fifth tx_clk edge after the synchronizer takes the condition.
The start waits for no signal from the FIFOs. The beat is written two core_clk
cycles after the condition rises, which is less than two tx_clk periods, so
its write pointer has crossed one edge before the gearboxes first look for it,
and a synchronizer that resolves an edge late still leaves the four lanes on
one edge.

What each reset shows at the ports, and how the transmit bus and the lanes
restart, is given in Gaillardia-PCS Interface, section 7.

5.3 Modes
---------

In ``func`` mode ``scan_en`` and ``test_mode`` are low. In ``shift`` mode
``test_mode`` and ``scan_en`` are high and scan_clk drives every clock pin.
Each of the 16 block chains runs through a segment in the top and then through
segment k mod 4 of partition k / 4.

``test_mode`` is meant to be static. If it rises while the functional clocks
run and ``scan_en`` is low, a unit whose reset pin is low starts as after the
release of that pin. For the transmit unit, ``test_mode`` masks the request
where it enters the reset synchronizers, and the masks behind them, in the top
and at the partitions' ``test_mode`` pins, take a copy of ``test_mode`` that
rises eight tx_clk edges late (the core_clk copy two core_clk edges after
that) and falls at once. A reset that the pin has begun therefore reaches
every register of the unit in order before the unit leaves it, and
``tx_cw_ready`` is held low from the rise until the striper has been reset.
The other units' resets are released on the first edge of their clock at
which ``test_mode`` is high. If ``test_mode`` falls while a reset pin is still
low, the units of that pin enter reset as when the pin falls. ``test_mode`` must
stay at each level for at least the minimum pulse width of the reset pins.
What this shows at the ports is given in Gaillardia-PCS Interface, section 7.6.

6. Units
========

The units are given in the following table. Each is one SystemVerilog module
in its own file.

.. table:: Units

   ================== ========== ====================== =================================================
   Unit               Level      Clock                  Function
   ================== ========== ====================== =================================================
   pcs_striper        top        core_clk               beat count, dealing, lane map, marker schedule,
                                                        filler pairs, ready
   pcs_deskew         top        core_clk               four deskew RAMs, marker capture, skew limit,
                                                        lockstep read
   pcs_reorder        top        core_clk               lane order by marker ID, marker removal,
                                                        256-to-200-bit gearbox, filler discard,
                                                        de-interleave
   pcs_regs           top        apb_clk                APB registers and their crossings
   pcs_tx_start       top        tx_clk, core_clk       transmit reset and gearbox start
   lane_tx_fifo       partition  core_clk to tx_clk     two interleaved beat FIFOs, even and odd beats
   lane_gearbox       partition  tx_clk                 200-to-256-bit gearbox, marker, idle and fill
                                                        words, scrambler, PRBS31 generator
   lane_rx_align      partition  rx_clk                 marker search, lock, bit rotate, word kinds,
                                                        descrambler
   lane_rx_monitor    partition  rx_clk                 symbol errors, PRBS31 checker, counters
   lane_rx_fifo       partition  rx_clk to core_clk     elastic FIFO of aligned words
   ================== ========== ====================== =================================================

The wrappers are ``pcs_sync_bit`` (two-flop synchronizer), ``pcs_reset_sync``
(reset synchronizer) and ``pcs_deskew_ram`` (four ``fakeregfile_128x64``
macros side by side). Clock gates are inserted by synthesis, so the RTL holds
none. The patterns and the PRBS31 step stand in ``pcs_pkg``.

6.1 Transmit FIFO and gearbox
-----------------------------

The transmit FIFO is two interleaved beat FIFOs, one for even and one for odd
beats, each with its own Gray-coded pointers that step at most once a clock.
The gearbox takes one or two beats a cycle, holds at most 455 bits and keeps
its offset in bytes, because 120, 200 and 256 are multiples of eight. Its
offset and marker-slot update complete in one tx_clk cycle and steer a
256-bit rotate, so this loop is not pipelined.

6.2 Lock
--------

A receive lane is in one of three states.

- Search: the 64-bit search field is compared at all 256 offsets of the window
  formed by the last two received words. An exact match gives a candidate
  offset, and the lane moves to Verify.
- Verify: words are taken at the candidate offset and classified. After
  MI x 85 / 8 data words, the next word that is neither idle nor fill must be
  a recognised marker whose lane ID copies and scrambler state copies agree.
  Then the lane is locked. Otherwise it returns to Search.
- Locked: at each expected marker position the next word that is neither idle
  nor fill is checked. Two expected markers in a row that are not recognised
  lose lock, count a lock loss and return the lane to Search. A missed marker
  still takes its word slot.

At the locked or candidate offset a word is idle if at most four of its 26
groups differ from IDLE, fill if at most four differ from FILL, and at an
expected marker position a marker if at most two of its 16 fixed groups differ
from MARKER. Anything else is data. Only data words, recognised markers and
the slot of a missed marker enter the receive FIFO. A missed marker's slot is
written flagged as a marker, so that the deskew and the reorder keep their
count of words. A recognised marker sets the lane ID only if its two lane ID
copies agree, and the scrambler state only if its two state copies agree and
are not zero. Otherwise the lane keeps the value that it holds. The slot of a
recognised marker whose lane ID copies differ carries the kept lane ID in
both copies, as the slot of a missed marker does, so the reorder reads one
lane ID from every slot.

6.3 Symbol and PRBS31 errors
----------------------------

A symbol error is a group of a recognised idle or fill word that differs from
its pattern, or a fixed group of a recognised marker that differs from MARKER.
The symbol error counter adds them up.

When ``cfg_prbs_tx`` is set the lane sends a continuous PRBS31 sequence, 256
bits a word, in place of PCS words. When ``cfg_prbs_rx`` is set the checker
tests every received bit r[n] against r[n-31] xor r[n-28] on the raw stream,
and the PRBS error counter counts words in which any bit fails. One isolated
line error makes bits n, n+28 and n+31 fail, so it counts one or two words.

6.4 Deskew
----------

Each lane writes its words into its own RAM of ``DESKEW_DEPTH`` words (128 as
planned, 64 to 256 accepted). The deskew captures each lane's marker address
and counts each lane's words since its marker. Once all four markers of an
interval are captured, the four lanes are read in lockstep from their marker
addresses. If any lane's count reaches ``DESKEW_DEPTH - DESKEW_GUARD``
(``DESKEW_GUARD`` = 6) before all four markers are captured, the captures are
dropped, a deskew error is counted, ``rx_cw_valid`` stays low, and alignment is
tried again at the next markers. No address is read in the cycle in which it
is written. Once aligned, the reorder checks at every interval that the four
markers are read in one cycle and realigns if they are not.

The skew counted at the deskew can differ from the skew at the lane pins by up
to two words, because of clock phases and the receive FIFO's synchronizer. A
skew of up to 120 words at the pins (144.6 ns at nominal rate) is therefore
always aligned, and a skew of 124 words or more is always detected. At a depth
D the limits are D - 8 and D - 4 words. The marker interval must exceed twice
the depth, so that no lane can be aligned one interval away from the others:
the smallest interval is 32 pairs (340 words) at depth 128 and 56 pairs at 256.

6.5 Reorder
-----------

The reorder takes logical lane L from the physical lane whose marker carried
lane ID L. If the four IDs are not a permutation the lanes are not aligned.
A lane that misses an expected marker keeps that slot flagged as a marker, so
the reorder also checks the words of each set. A slot counts as a marker word
when at least two of fixed groups 0 to 3 equal the marker's, and a set in
which no lane holds a marker word ends the alignment, as a lock loss does,
without a deskew error.
It removes markers, converts each lane's 256-bit words to 200-bit beats,
discards every pair that starts in a word tagged by a fill word, and
de-interleaves the pair onto the receive bus.

7. Registers
============

The register map, the access rules and the effect of configuration changes
are given in Gaillardia-PCS Interface, section 6.

8. Latency
==========

Transmit latency is counted from the core_clk edge that accepts a beat at the
pins to the tx_clk edge that launches the lane word holding the beat's last bit
on that lane. Receive latency is counted from the rx_clk edge that samples the
lane word holding the last bit of the latest lane's marker to the core_clk edge
that launches beat 0 of the first pair after that marker.

The budgets and the registers that the RTL places on each path are given in
the following table.

.. table:: Latency budgets

   ========== ========================= ======== ============================================================
   Direction  Budget                    ns       Registers on the path
   ========== ========================= ======== ============================================================
   transmit   5 core_clk + 6 tx_clk     11.672   input register, band register with dealing, FIFO entry:
                                                 3 core_clk. Pointer synchronizer 2, gearbox hold, output
                                                 word: 4 tx_clk. Queue and marker slot: at most 2 tx_clk
   receive    4 rx_clk + 11 core_clk    14.597   next raw word, rotate, word kind, FIFO entry with its
                                                 pointer: 4 rx_clk. Synchronizer 2, FIFO read 1, band
                                                 register 1, macro write 1, macro read 1, deskew output 1,
                                                 lane map slot 1, beat 1, output 1: 10 core_clk, 1 spare
   ========== ========================= ======== ============================================================

8.1 Transmit queue
------------------

Each beat FIFO holds eight beats. The striper keeps ``tx_cw_ready`` high while
the fullest lane's level plus the beats in flight (input register, band
register and the write that the level does not show yet) is below 11. The
threshold is the sum of three terms:

- 4 beats that the write side still counts after the gearbox has taken them,
  because the read pointer reaches core_clk about 3 tx_clk late (3 x 1.28
  beats a tx_clk).
- 4 beats written in the last 3 tx_clk, which the gearbox cannot see yet.
- 3 beats that the gearbox must have in view: it can take two in a cycle, and
  one more rides out an empty cycle between pairs.

A threshold of 10 lets idle words into sustained traffic, and every beat above
11 adds about 0.9 ns to the transmit latency.

When the encoder offers pair 0 from the restart on, its beat 0 is taken before
the gearboxes start. Its data word follows the first marker (section 5.2) and
leaves at most seven tx_clk periods (8.43 ns) after the beat was taken, or
eight where the start synchronizer resolves late. The later beats of that
pair queue behind it as in sustained traffic, so the pair after a restart is
held to the same budget as every other.

8.2 Receive FIFO
----------------

The receive FIFO holds four words. core_clk reads a word in every cycle in
which one is present, and runs 35% faster than the fastest rx_clk, so the FIFO
never holds more than the words that are in its synchronizer.

9. Size
=======

The first synthesis of each level gave the cell counts in the following table,
which correct the plan's estimates. The top's own logic is larger than
planned, mainly because every register keeps its polarity and the kit's flops
have only an inverted output (about one inverter a flop).

.. table:: Planned and measured size

   ===================== ================ ================== =========
   Level                 Planned cells    Synthesized cells  Registers
   ===================== ================ ================== =========
   pcs_lane              28,000           24,988             7,003
   gaillardia_pcs own    19,000           34,622             10,384
   Block                 131,000          134,574            38,396
   ===================== ================ ================== =========

``DESKEW_DEPTH`` changes the number of macro rows, not the cells. The sixteen
``fakeregfile_128x64`` macros have only a typical timing view, so every figure
that rests on them (macro timing, macro power) is an estimate.

10. Floorplan, clock trees, scan and power
==========================================

The outline, pin order, macro columns, power grid and scan chains of both
levels are derived in Gaillardia-PCS Floorplan, and the port budgets of the
partition in Gaillardia-PCS Constraints. The rules that bind them are the
following.

- Partitions start at 58% utilization and the top at 52% of its free area, and
  partitions stand at most 12 um apart on the east edge, lane 0 to the north.
- Partitions route to M6 and the top to M7. The IR limit of 3% a rail is
  shared as 1.0% in the partition and 2.0% in the top, with 3 mW for each
  deskew macro.
- Each partition builds its own core_clk, tx_clk and rx_clk trees with at most
  80 ps skew and 350 ps insertion. The top's core_clk tree reaches its own
  flops and the partitions' pins with at most 100 ps skew and 595 ps insertion
  from the block pin, and tx_clk reaches the four partitions within 10 ps.
- Registers on the block's ports sit within 30 ps of their clock's mean
  arrival at every corner.
- The macros' clock pins hang on the register tree, and their write ports are
  driven from top registers in their band on the same branch.
- There are 16 chains, each a partition segment entered from its scan input
  port and followed by one top segment, with flops ordered by domain within a
  segment.
- Hold buffers stay under 8% of cell area in a partition and 10% at the top,
  and SLVT cells under 35% of cells.

11. RTL freeze
==============

The RTL is frozen at commit c98fab2, the last commit that changes a file of
``rtl/``, after the first full pass of both levels from that RTL to GDS and
sign-off in both modes at every corner: partition sign-off run S7, top
layout run U, and top sign-off runs S8 to S10, of which S8 and S9 judged
earlier top layouts and S10 had not ended when the freeze was declared.
From here an RTL change needs a reason from a report, a review finding or
a failing test, and names it. Since the freeze, ``rtl/`` has taken release
1.1's changes to the top's own units, made for four failing tests of the
testbench, and release 1.2's two mends, the lane ID taken only from agreeing
marker copies and the transmit start that keeps pair 0 within the transmit
latency budget (Gaillardia-PCS Integration Notes, section 12).

The outlines at freeze are given in the following table. The floorplan
stage derives them from the measured cell area (Gaillardia-PCS Floorplan,
sections 3.1 and 4.1), so a later synthesis that moves the area moves them
too, and the change must be stated.

.. table:: Outlines at RTL freeze

   ================ ===================== ===================== ==============
   Level            Die (um)              Core (um)             Core margin
   ================ ===================== ===================== ==============
   pcs_lane         113.130 x 73.440      110.970 x 71.280      1.08 um
   gaillardia_pcs   177.174 x 309.150     175.014 x 306.990     1.08 um
   ================ ===================== ===================== ==============

Release 1.2's RTL moves the partition's die to 113.238 x 73.440 um and its
core to 111.078 x 71.280 um (layout run AJ); the top's outline is unchanged.

The top's core holds the four partitions, stacked on its east edge with
4.32 um channels, the sixteen deskew macros in two columns a band, and its
own logic at 51.35% of the rows left free in layout runs U and W, and at
51.49% in layout run AP.
