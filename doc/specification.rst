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

A pair holds 1,088 ten-bit symbols. Pair symbol 2j is symbol j of codeword A
and pair symbol 2j+1 is symbol j of codeword B. A pair is 14 beats of
``tx_cw_data[799:0]``. Beat b carries pair symbols 80b to 80b+79, with pair
symbol 80b+s in bits 10s+9 to 10s. Beat 13 carries the last 48 symbols in
bits 479:0, and bits 799:480 of beat 13 are ignored. ``tx_cw_first`` is high
on beat 0 only.

2.2 Dealing to lanes
--------------------

Pair symbol i belongs to logical lane i mod 4. A logical lane therefore gets
20 symbols (200 bits) from beats 0 to 12 and 12 symbols (120 bits) from beat
13, which is 272 symbols or 2,720 bits a pair. Within a lane the symbols keep
their pair order, and each symbol is sent bit 0 first.

Each physical lane p carries the logical lane named by field p of the
``LANE_MAP`` register (identity after reset). The lane map is applied by the
striper at the first pair of a marker interval, so that every interval is dealt
with one map.

2.3 Lane words
--------------

A lane is a stream of 256-bit words. Bit 0 of ``lane<n>_tx_data`` is the first
bit of the word on the line. There are four kinds of word:

.. table:: Lane word kinds

   ======== ============================================ ====================
   Kind     Content                                      Counted as data
   ======== ============================================ ====================
   data     2,720 bits a pair of the lane's symbols,      yes
            scrambled
   marker   alignment marker, section 2.4                 no
   idle     the fixed pattern IDLE                        no
   fill     the fixed pattern FILL, section 2.6           no
   ======== ============================================ ====================

Eight pairs fill exactly 85 data words. The marker interval MI is a multiple of
eight pairs, so a marker always stands between two data words at a pair
boundary. A marker is sent before the first data word of pair 0 of every
interval, and exactly MI x 85 / 8 data words follow it before the next marker
(43,520 at the default MI of 4,096 pairs). Idle and fill words may stand
anywhere between data words and markers, and never count.

2.4 Marker word
---------------

The marker is divided into 26 groups of ten bits. Group g holds bits 10g+9 to
10g for g = 0 to 24, and group 25 holds bits 255:250.

.. table:: Marker fields

   ========== ========= ======================================================
   Bits       Groups    Content
   ========== ========= ======================================================
   129:0      0 to 12   sync, fixed (MARKER bits 129:0). Bits 63:0 are the
                        search field
   139:130    13        lane ID, zero-extended to ten bits
   149:140    14        lane ID again
   189:150    15 to 18  scrambler state S (bits 180:150 = S[30:0]), bits
                        189:181 zero
   229:190    19 to 22  scrambler state again (bits 220:190 = S[30:0]), bits
                        229:221 zero
   255:230    23 to 25  tail, fixed (MARKER bits 255:230)
   ========== ========= ======================================================

The fixed groups are 0 to 12 and 23 to 25. The patterns, most significant hex
digit first, are:

.. code-block:: text

   MARKER  3c2df840 00000000 00000000 00000000 10630377 b8acfaee c29c96ba f9a5fae06
   IDLE    630c5b09 ffdde052 4a3d391c 1852180f f450609e 890f6f48 16fb6803 9b8b425a
   FILL    03fa615b e475825f 9b004654 5a8c9e96 9048a33f 39f5dc3a 4b38a5a6 8e7a84d2

The MARKER value is shown with its variable groups (13 to 22) as zeros; the
full value is ``0x3c2df8400000000000000000000000010630377b8acfaeec29c96baf9a5fae06``.
IDLE is ``0x630c5b09ffdde0524a3d391c1852180ff450609e890f6f4816fb68039b8b425a`` and
FILL is ``0x03fa615be475825f9b0046545a8c9e969048a33f39f5dc3a4b38a5a68e7a84d2``.
IDLE and FILL differ in every group, and each differs from MARKER in every
fixed group. The 64-bit search field occurs in no concatenation of two of these
words at any offset but its own.

2.5 Scrambler
-------------

Data words are scrambled by an additive PRBS31 sequence, x^31 + x^28 + 1.
Markers, idle and fill words are sent unscrambled and do not advance the
scrambler. The sequence is defined bit by bit as k[n] = k[n-31] xor k[n-28].
The scrambler state S before a data word holds the last 31 sequence bits,
S[i] = k[n-31+i] for i = 0 to 30, and bit j of the data word is XORed with
k[n+j]. Each data word advances the sequence by 256 bits.

Every transmit lane starts from S = 0x7FFFFFFF when its gearbox starts. A
marker carries the state before the data word that follows it, twice. The
receiver loads S from every recognised marker whose two copies agree and are
not zero, and otherwise keeps its own running state. Because the state keeps
running from interval to interval, a payload equal to IDLE or FILL at one place
is scrambled to a different word at every other place.

2.6 Filler pairs
----------------

A lane gearbox can send only whole words, so the last bits of a pair stay in
it until the next pair arrives. To flush them, the striper starts a filler pair
in the first cycle in which a new pair could start and ``tx_cw_valid`` is low.
A filler pair is 14 beats of zero symbols, counts in the marker interval and is
never sent on the receive bus. While a filler pair is dealt, ``tx_cw_ready`` is
low.

Each gearbox sends one fill word immediately before the data word that holds
the first bit of a filler pair, after any marker that precedes that word. Idle
words may stand between the fill word and that data word. Because a pair is
10.625 words long, at most one pair starts in any data word. The receiver tags
the data word that follows a fill word, and the reorder discards the pair that
starts in it.

2.7 Receive bus
---------------

The receive bus carries each pair as 14 beats on ``rx_cw_data[799:0]``, with
``rx_cw_valid`` high on each beat and ``rx_cw_first`` high on beat 0. Beat b
holds codeword A symbols 40b to 40b+39 in bits 399:0 (symbol 40b+k in bits
10k+9 to 10k) and codeword B symbols 40b to 40b+39 in bits 799:400 (symbol
40b+k in bits 400+10k+9 to 400+10k). Beat 13 holds 24 symbols of each
codeword, in bits 239:0 and 639:400, and its other bits are zero. When
``rx_cw_valid`` is low, the data bits are zero. There may be cycles with
``rx_cw_valid`` low between any two beats of a pair, because the receive bus
has no ready and follows the lanes.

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

The encoder must offer pairs faster than the lanes take them. Once a pair
starts, its 14 beats follow back to back while ``tx_cw_ready`` is high, and the
next pair is offered as soon as the last one ends. ``tx_cw_ready`` throttles
the encoder. When a gearbox cannot complete a data word it sends an idle word.
Idle words absorb encoder gaps and any frequency offset between tx_clk and
core_clk, and each lane counts the idle words it sends and receives.

4. Interfaces
=============

4.1 Block ports
---------------

The block's ports are listed in the following table. Every signal is a scalar
or a packed vector.

.. table:: Ports of gaillardia_pcs

   ======================= ===== ====== ========= ==========================================
   Port                    Dir   Edge   Clock     Function
   ======================= ===== ====== ========= ==========================================
   core_clk                in    west   -         core clock, 1.125 GHz
   core_rst_n              in    west   async     core reset, active low
   tx_cw_data[799:0]       in    west   core_clk  transmit beat
   tx_cw_valid             in    west   core_clk  beat offered
   tx_cw_first             in    west   core_clk  beat 0 of a pair
   tx_cw_ready             out   west   core_clk  beat accepted when valid and ready
   rx_cw_data[799:0]       out   west   core_clk  receive beat, de-interleaved
   rx_cw_valid             out   west   core_clk  beat present
   rx_cw_first             out   west   core_clk  beat 0 of a pair
   apb_clk                 in    west   -         register clock, 100 MHz
   apb_rst_n               in    west   async     register reset, active low
   apb_psel                in    west   apb_clk   APB select
   apb_penable             in    west   apb_clk   APB enable
   apb_pwrite              in    west   apb_clk   APB write
   apb_paddr[11:0]         in    west   apb_clk   APB byte address
   apb_pwdata[31:0]        in    west   apb_clk   APB write data
   apb_prdata[31:0]        out   west   apb_clk   APB read data
   apb_pready              out   west   apb_clk   APB ready
   apb_pslverr             out   west   apb_clk   APB error
   tx_clk                  in    east   -         transmit lane clock, 830.078 MHz
   tx_rst_n                in    east   async     transmit reset, active low
   rx_clk0 .. rx_clk3      in    east   -         recovered clock of lane n
   rx_rst_n0 .. rx_rst_n3  in    east   async     receive reset of lane n, active low
   lane<n>_tx_data[255:0]  out   east   tx_clk    transmit word of physical lane n
   lane<n>_rx_data[255:0]  in    east   rx_clk<n> receive word of physical lane n
   scan_en                 in    west   scan_clk  scan shift enable
   test_mode               in    west   static    test mode
   scan_in[15:0]           in    west   scan_clk  scan chain inputs
   scan_out[15:0]          out   west   scan_clk  scan chain outputs
   ======================= ===== ====== ========= ==========================================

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
   lane_index[1:0]                in    static    physical lane number, tied in the top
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
   tx_fifo_ready                  out   tx_clk    transmit FIFO holds data, for the start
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
   rx_stat_lane_id[1:0]           out   rx_clk    lane ID of the last recognised marker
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

   ================= ============================================== ==============================================
   Reset asserted    Also reset                                     Result
   ================= ============================================== ==============================================
   core_rst_n        striper, deskew, reorder, every transmit FIFO  tx_cw_ready and rx_cw_valid low, lanes send
                     and gearbox, every receive path and FIFO       idle words until restart
   tx_rst_n          striper, every transmit FIFO and gearbox       tx_cw_ready low, lanes restart at pair 0, bit
                                                                    0, with a marker
   rx_rst_n<n>       lane n's receive path and FIFO, deskew         lane n unlocked, rx_cw_valid low until all
                     alignment                                      four lanes lock again
   apb_rst_n         registers                                      configuration returns to defaults, traffic
                                                                    continues with them
   ================= ============================================== ==============================================

The transmit unit's request is synchronised into tx_clk once, in the top. Its
release and the gearbox start reach the four partitions over registered paths
of equal length, so all four gearboxes leave reset and start on the same
tx_clk edge. The start is given once the striper has written the first four
beats of pair 0 and the write pointers have had time to cross. Until a gearbox
starts it sends idle words. Its first word after the start is a marker.

After any reset of the transmit unit the striper discards offered beats, with
``tx_cw_ready`` high, until a beat with ``tx_cw_first`` high, and starts pair 0
with that beat. ``tx_cw_ready`` is low while any part of the transmit unit is
in reset. ``rx_cw_valid`` is low while any part of the receive path is in reset
or unaligned.

5.3 Modes
---------

In ``func`` mode ``scan_en`` and ``test_mode`` are low. In ``shift`` mode
``test_mode`` and ``scan_en`` are high and scan_clk drives every clock pin.
Each of the 16 block chains runs through a segment in the top and then through
segment k mod 4 of partition k / 4.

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
from MARKER. Anything else is data. Only data words and recognised markers
enter the receive FIFO. A recognised marker sets the lane ID and, if its copies
agree, the scrambler state.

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
It removes markers, converts each lane's 256-bit words to 200-bit beats,
discards every pair that starts in a word tagged by a fill word, and
de-interleaves the pair onto the receive bus.

7. Registers
============

Registers are 32 bits wide at word addresses. Every access completes in its
second access cycle (``apb_pready`` high with ``apb_penable``), so one wait
state is never added. A write to a read-only register, an access to an unused
address, or an access to a register whose domain is in reset completes with
``apb_pslverr`` high, and a read then returns zero. Writes are ignored when
``apb_pslverr`` is high.

.. table:: Register map

   ======= ================ ===== ========= ==========================================================
   Offset  Name             Type  Domain    Content
   ======= ================ ===== ========= ==========================================================
   0x000   ID               RO    apb       0x4750_0100
   0x004   MARKER_INTERVAL  RW    apb       [12:0] MI / 8, default 512 (4,096 pairs); a value below 4
                                            is refused with pslverr
   0x008   LANE_MAP         RW    apb       [2p+1:2p] logical lane carried by physical lane p, default
                                            0xE4; a value that is not a permutation is refused
   0x00C   PRBS_CONTROL     RW    apb       [3:0] PRBS31 transmit per lane, [7:4] PRBS31 check per lane
   0x010   STATUS           RO    apb       [3:0] lane locked, [4] lanes aligned, [9:8], [11:10],
                                            [13:12], [15:14] lane ID of lanes 0 to 3
   0x014   RESET_STATUS     RO    apb       [0] core in reset, [1] transmit unit in reset, [5:2] receive
                                            unit of lanes 0 to 3 in reset
   0x018   DESKEW_ERRORS    RC    core      deskew errors, write clears
   0x100   LANE0 counters   RC    see below lane 0, 0x20 apart for lanes 1 to 3
   ======= ================ ===== ========= ==========================================================

Each lane has five counters at offsets from its base (0x100 + 0x20 n).

.. table:: Lane counters

   ======= ================ ======== ===============================================
   Offset  Name             Domain   Counts
   ======= ================ ======== ===============================================
   0x00    SYMBOL_ERRORS    rx_clk   symbol errors, section 6.3
   0x04    PRBS_ERRORS      rx_clk   words with a PRBS31 error
   0x08    RX_IDLE_WORDS    rx_clk   idle words received at the locked offset
   0x0C    LOCK_LOSSES      rx_clk   transitions from Locked to Search
   0x10    TX_IDLE_WORDS    tx_clk   idle words sent
   ======= ================ ======== ===============================================

Counters are 32 bits and stop at 0xFFFF_FFFF. A write of any value clears a
counter. A read returns the counter as it stood at most 200 ns earlier, and a
clear takes effect in its domain within 200 ns. An event in the cycle in which
the clear takes effect is counted after the clear. A configuration write takes
effect in the other domains within 200 ns. A change of the marker interval is
applied by the striper at the next interval; receive lanes then miss markers,
lose lock and lock again at the new interval. A change of the lane map is
applied at the next interval and is followed by the receiver without loss of
lock, because the marker carries the lane ID.

8. Latency
==========

Transmit latency is counted from the core_clk edge that accepts a beat at the
pins to the tx_clk edge that launches the lane word holding the beat's last bit
on that lane. Receive latency is counted from the rx_clk edge that samples the
lane word holding the last bit of the latest lane's marker to the core_clk edge
that launches beat 0 of the first pair after that marker.

.. table:: Latency budgets

   ========== ======================================= ========== =======================================================
   Direction  Budget                                  ns         Planned split
   ========== ======================================= ========== =======================================================
   transmit   5 core_clk + 6 tx_clk                   11.672     input register, dealing, band register, FIFO write:
                                                                 4 core_clk. Synchronizer, gearbox, output register:
                                                                 4 tx_clk. Queue and marker slot: at most 2 tx_clk
   receive    4 rx_clk + 11 core_clk                  14.597     next raw word, rotate, FIFO write, pointer: 4 rx_clk.
                                                                 Synchronizer 2, FIFO read 1, band register 1,
                                                                 deskew write and read 2, lane map 2, gearbox 1,
                                                                 output 1: 10 core_clk, 1 spare
   ========== ======================================= ========== =======================================================

The transmit FIFO's threshold for ``tx_cw_ready`` keeps its queue short enough
for this budget, and idle words cover the rest.
