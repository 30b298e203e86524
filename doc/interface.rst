.. ============================================================================
.. interface.rst : ports, lane words and registers of Gaillardia-PCS
.. ============================================================================

========================
Gaillardia-PCS Interface
========================

1. Design
=========

Gaillardia-PCS sits between the RS(544,514) encoder and decoder of one switch
port on its west edge and four SerDes lanes on its east edge. The encoder
delivers codeword pairs on the transmit codeword bus, and the block deals their
ten-bit symbols over four transmit lanes of 256-bit words with an alignment
marker in each lane. On receive, the block locks to each lane at any bit
offset, removes the skew between the lanes, puts them back in order and returns
the pairs on the receive codeword bus. Configuration, status and counters are
APB registers. This datasheet gives the behaviour of release 1.2, and
Gaillardia-PCS Integration Notes, section 12, lists where earlier releases
differ.

A pair is two codewords, A and B, interleaved symbol by symbol. A logical lane
is one quarter of the symbols of a pair, and a physical lane is one SerDes lane
(``lane<n>``). The marker interval MI is the number of pairs from one marker to
the next.

The ports belong to four kinds of clock domain: core_clk for the codeword
buses, tx_clk for all four transmit lanes, rx_clk0 to rx_clk3 for one receive
lane each, and apb_clk for the registers. The clocks and the reset units are
defined in Gaillardia-PCS Four-Lane PCS Specification, section 5.

2. Ports
========

2.1 Port list
-------------

The ports of ``gaillardia_pcs`` are listed in the following table. Each signal
is a scalar or a packed vector. The column "In reset" gives the value that an
output holds while the logic behind it is in reset (section 7.2).

.. list-table:: Ports of gaillardia_pcs
   :header-rows: 1
   :widths: 24 6 12 10 48

   * - Port
     - Dir
     - Clock
     - In reset
     - Function
   * - ``core_clk``
     - in
     -
     -
     - core clock
   * - ``core_rst_n``
     - in
     - async
     -
     - core reset, active low
   * - ``tx_cw_data[799:0]``
     - in
     - core_clk
     -
     - transmit beat (section 3.1)
   * - ``tx_cw_valid``
     - in
     - core_clk
     -
     - beat offered
   * - ``tx_cw_first``
     - in
     - core_clk
     -
     - beat 0 of a pair
   * - ``tx_cw_ready``
     - out
     - core_clk
     - 0
     - beat taken in a cycle with ``tx_cw_valid`` high
   * - ``rx_cw_data[799:0]``
     - out
     - core_clk
     - 0
     - receive beat, de-interleaved (section 5.3)
   * - ``rx_cw_valid``
     - out
     - core_clk
     - 0
     - beat present
   * - ``rx_cw_first``
     - out
     - core_clk
     - 0
     - beat 0 of a pair
   * - ``apb_clk``
     - in
     -
     -
     - register clock
   * - ``apb_rst_n``
     - in
     - async
     -
     - register reset, active low
   * - ``apb_psel``
     - in
     - apb_clk
     -
     - APB select
   * - ``apb_penable``
     - in
     - apb_clk
     -
     - APB enable
   * - ``apb_pwrite``
     - in
     - apb_clk
     -
     - APB write
   * - ``apb_paddr[11:0]``
     - in
     - apb_clk
     -
     - APB byte address
   * - ``apb_pwdata[31:0]``
     - in
     - apb_clk
     -
     - APB write data
   * - ``apb_prdata[31:0]``
     - out
     - apb_clk
     - 0
     - APB read data
   * - ``apb_pready``
     - out
     - apb_clk
     - 0
     - APB ready
   * - ``apb_pslverr``
     - out
     - apb_clk
     - 0
     - APB error
   * - ``tx_clk``
     - in
     -
     -
     - transmit lane clock, shared by the four lanes
   * - ``tx_rst_n``
     - in
     - async
     -
     - transmit reset, active low
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     -
     -
     - recovered clock of physical lane n
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - async
     -
     - receive reset of physical lane n, active low
   * - ``lane<n>_tx_data[255:0]``
     - out
     - tx_clk
     - IDLE
     - transmit word of physical lane n (section 4)
   * - ``lane<n>_rx_data[255:0]``
     - in
     - rx_clk<n>
     -
     - receive word of physical lane n
   * - ``scan_en``
     - in
     - test clock
     -
     - scan shift enable, low in ``func`` mode
   * - ``test_mode``
     - in
     - static
     -
     - test mode, low in ``func`` mode
   * - ``scan_in[15:0]``
     - in
     - test clock
     -
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - test clock
     - undefined
     - scan chain outputs, no function in ``func`` mode

2.2 Timing
----------

Inputs are sampled on the rising edge of their clock, and outputs are launched
by registers on the rising edge of theirs. With ``test_mode`` low no path
leads from an input to an output without a register, so ``tx_cw_ready`` does
not depend on ``tx_cw_valid`` or ``tx_cw_first`` in the same cycle. From the
rise of ``test_mode`` until its core_clk copy rises, ``core_rst_n`` and
``tx_rst_n`` hold ``tx_cw_ready`` low without a register (section 7.6);
``scan_en`` high opens that hold, so that in neither timed mode does an input
reach an output without a register. Resets are asserted
asynchronously and are synchronised inside the block (section 7). The input
and output delay budgets are given in Gaillardia-PCS Integration Notes,
section 6.

The modes are defined in Gaillardia-PCS Four-Lane PCS Specification,
section 5.3. This document describes the ``func`` mode. In ``shift`` mode the
test clock drives all clock pins and the functional ports carry no traffic.

3. Transmit codeword bus
========================

3.1 Beat layout
---------------

A pair holds 1,088 ten-bit symbols. Pair symbol 2j is symbol j of codeword A
and pair symbol 2j+1 is symbol j of codeword B. A pair is 14 beats of
``tx_cw_data[799:0]``. Beat b carries pair symbols 80b to 80b+79, with pair
symbol 80b+s in bits 10s+9 to 10s. Beat 13 carries the last 48 symbols in bits
479:0, and bits 799:480 of beat 13 are ignored. ``tx_cw_first`` is high on
beat 0 only.

3.2 Handshake
-------------

A beat is transferred on each rising core_clk edge at which ``tx_cw_valid``
and ``tx_cw_ready`` are both high. Once ``tx_cw_valid`` is high it must stay
high, with ``tx_cw_data`` and ``tx_cw_first`` unchanged, until the beat is
transferred. ``tx_cw_data`` and ``tx_cw_first`` are ignored while
``tx_cw_valid`` is low.

The block counts transferred beats from the last pair boundary. A pair
boundary lies after beat 13 of a pair, after the last beat of a filler pair,
and at each restart of the transmit unit (section 7). A beat transferred at a
pair boundary starts a pair only if ``tx_cw_first`` is high. A beat at a pair
boundary with ``tx_cw_first`` low is taken and discarded, and the boundary
stays where it is. ``tx_cw_first`` is ignored on beats 1 to 13. An encoder that
resumes in mid-pair, after a transmit reset or after losing its place,
therefore loses the rest of that pair and is back in step at its next beat 0.
Discarded beats are not counted anywhere.

3.3 Throttling
--------------

The encoder must offer pairs faster than the lanes take them. Once a pair
starts, its 14 beats follow back to back while ``tx_cw_ready`` is high, and
the next pair is offered as soon as the last one ends. ``tx_cw_ready``
throttles the encoder and can fall in any cycle, within a pair as well as
between pairs. A cycle with ``tx_cw_valid`` low within a pair is tolerated and
only costs throughput. The rate and the latency of the specification hold only
while the encoder follows these rules.

When a gearbox cannot complete a data word it sends an idle word (section
4.2). Idle words absorb encoder gaps and any frequency offset between tx_clk
and core_clk, and each lane counts the idle words that it sends and receives.

3.4 Filler pairs
----------------

A lane gearbox can send only whole words, so the last bits of a pair stay in it
until the next pair arrives. To flush them, the block starts a filler pair in
any cycle at a pair boundary in which ``tx_cw_ready`` is high and
``tx_cw_valid`` is low. A filler pair is 14 beats of zero symbols. It counts in
the marker interval and is never sent on the receive bus. ``tx_cw_ready`` is
low from the cycle after a filler pair starts until its 14 beats have been
dealt, which is at least 13 cycles.

While the encoder pauses, filler pairs follow one another and markers continue
at the configured interval, so the far-end receiver stays locked. The same
holds from the first pair boundary after a restart, before the encoder sends
its first pair. The
encoder resumes by raising ``tx_cw_valid`` with ``tx_cw_first``, and its beat
is taken at the next pair boundary at which ``tx_cw_ready`` is high.

4. Lane words
=============

4.1 Dealing and lane map
------------------------

Pair symbol i belongs to logical lane i mod 4. A logical lane therefore gets 20
symbols (200 bits) from beats 0 to 12 and 12 symbols (120 bits) from beat 13,
which is 272 symbols or 2,720 bits a pair. Within a lane the symbols keep their
pair order, and each symbol is sent bit 0 first. Counting the pairs of one
marker interval from p = 0, bit 2,720p + 10m + t of the stream of logical lane
L is bit t of pair symbol 4m + L of pair p, for m from 0 to 271 and t from 0 to
9.

Physical lane p carries the logical lane named by field p of ``LANE_MAP``,
which is the identity after reset. The lane map is applied at the first pair of
a marker interval, so that an interval is dealt with one map throughout.
``LANE_MAP`` has no effect on receive, where the lanes are put in order by the
lane ID in their markers.

4.2 Word kinds and order
------------------------

A lane is a stream of 256-bit words. Bit 0 of ``lane<n>_tx_data`` is the first
bit of the word on the line, and ``lane<n>_rx_data`` is read in the same order.
There are four kinds of word, given in the following table.

.. list-table:: Lane word kinds
   :header-rows: 1
   :widths: 12 60 18

   * - Kind
     - Content
     - Counted as data
   * - data
     - 256 bits of the logical lane's stream, scrambled (section 4.5)
     - yes
   * - marker
     - alignment marker (section 4.3)
     - no
   * - idle
     - the fixed pattern IDLE (section 4.4)
     - no
   * - fill
     - the fixed pattern FILL (section 4.4)
     - no

Eight pairs fill 85 data words. The marker interval MI is a multiple of
eight pairs, so a marker always stands between two data words at a pair
boundary. A marker is sent before the first data word of pair 0 of every
interval, and exactly MI x 85 / 8 data words follow it before the next marker
(43,520 at the default MI of 4,096 pairs). Data word w after a marker holds
stream bits 256w to 256w+255 of the interval, with stream bit 256w+j in bit j
before scrambling.

Each gearbox sends one fill word before the data word that holds the first bit
of a filler pair, after any marker that precedes that word. Because a pair is
10.625 words long, at most one pair starts in any data word. Idle words may
stand anywhere between data, marker and fill words, including between a fill
word and its data word, and never count. The sequence of words other than idle
words is therefore fixed by the transferred beats, the filler pairs, MI and the
lane map, while the places of the idle words depend on the clocks.

While the transmit unit is in reset, all lanes send idle words, and until its
gearboxes start, all lanes that do not send PRBS31 send idle words. The first word after the start is a marker, and it leaves
all four lanes on the same tx_clk edge. Later the lanes can differ in where
they place idle words.

4.3 Marker word
---------------

The marker is divided into 26 groups of ten bits. Group g holds bits 10g+9 to
10g for g = 0 to 24, and group 25 holds bits 255:250. The fields are given in
the following table.

.. list-table:: Marker fields
   :header-rows: 1
   :widths: 14 12 64

   * - Bits
     - Groups
     - Content
   * - 129:0
     - 0 to 12
     - sync, fixed (MARKER bits 129:0). Bits 63:0 are the search field
   * - 139:130
     - 13
     - lane ID, zero-extended to ten bits
   * - 149:140
     - 14
     - lane ID again
   * - 189:150
     - 15 to 18
     - scrambler state S (bits 180:150 = S[30:0]), bits 189:181 zero
   * - 229:190
     - 19 to 22
     - scrambler state again (bits 220:190 = S[30:0]), bits 229:221 zero
   * - 255:230
     - 23 to 25
     - tail, fixed (MARKER bits 255:230)

The lane ID is the logical lane that the physical lane carries in the interval
that the marker opens. S is the scrambler state before the data word that
follows the marker. The fixed groups are 0 to 12 and 23 to 25.

A receive lane takes the lane ID only from a recognised marker whose two lane
ID copies agree. A marker whose copies differ leaves the lane ID unchanged,
so a single error in either copy costs no pair and no lock. The receiver uses
the two low bits of the lane ID.

4.4 Fixed patterns
------------------

The three fixed patterns are given below, most significant hex digit first,
with the variable groups 13 to 22 of MARKER shown as zeros.

.. code-block:: text

   MARKER  3c2df840 00000000 00000000 00000001 0630377b 8acfaeec 29c96baf 9a5fae06
   IDLE    630c5b09 ffdde052 4a3d391c 1852180f f450609e 890f6f48 16fb6803 9b8b425a
   FILL    03fa615b e475825f 9b004654 5a8c9e96 9048a33f 39f5dc3a 4b38a5a6 8e7a84d2

IDLE and FILL differ in every group, and each differs from MARKER in all
fixed groups. The 64-bit search field occurs in no concatenation of two of these
words at any offset but its own.

4.5 Scrambler
-------------

Data words are scrambled by an additive PRBS31 sequence, x^31 + x^28 + 1.
Markers, idle and fill words are sent unscrambled and do not advance the
scrambler. The sequence is defined bit by bit as k[n] = k[n-31] xor k[n-28].
The scrambler state S before a data word holds the last 31 sequence bits,
S[i] = k[n-31+i] for i = 0 to 30, and bit j of the data word is XORed with
k[n+j]. Each data word advances the sequence by 256 bits.

Each transmit lane starts from S = 0x7FFFFFFF when its gearbox starts. A
marker carries the state before the data word that follows it, twice. The
receiver loads S from each recognised marker whose two copies agree and are
not zero, and otherwise keeps its running state. Because the state keeps
running from interval to interval, a payload equal to IDLE or FILL at one place
is scrambled to a different word at any other place.

4.6 PRBS31 test pattern
-----------------------

Bit n of ``PRBS_CONTROL`` makes physical lane n send a continuous PRBS31
sequence in place of its PCS words, as defined in Gaillardia-PCS Four-Lane PCS
Specification, section 6.3. The pattern follows the recurrence of section 4.5
and starts from S = 0x7FFFFFFF in the first word after a restart of the
transmit unit. A lane whose bit is cleared and set again without a restart
goes on from the word after the last one that it sent. After a restart the
pattern begins once the transmit unit leaves reset, without waiting for the
gearbox start.
The lane switches between PCS words and the pattern at a word boundary. While
the pattern is sent, the transmit path behind it keeps running, so
``tx_cw_ready`` and the other lanes are not affected and the PCS words of
that lane are lost. When the bit is cleared the lane returns to the words of
that path, so its next marker carries the lane ID and scrambler state of the
interval that it opens, and the far-end receiver locks again as described in
section 5.1.

5. Receive
==========

5.1 Lock
--------

Each receive lane searches for the marker at any bit offset, locks and
classifies words by the rules of Gaillardia-PCS Four-Lane PCS Specification,
section 6.2. Idle and fill words are dropped. A fill word tags the next data
word, skipping idle words, and the pair that starts in a tagged word is
discarded if the tag is seen on any of the four lanes.

After a lane leaves reset, and without line errors, it is locked no later than
at the third marker that it receives. The block aligns the lanes at a set of
markers that all four lanes receive while locked, so ``rx_cw_valid`` returns
no later than with the pairs of the interval that the fourth marker opens.

Note that a lane recognises a marker only at an expected position. A lane that
is disturbed while locked, by a bit slip, a restart of the far-end transmitter
or a change of the interval at either end, keeps its lock until it has missed
two expected markers. Until then the words that it passes on are wrong, and the
receive bus can deliver wrong pairs with ``rx_cw_valid`` high. The decoder must
be able to reject them.

5.2 Deskew
----------

The skew that the deskew aligns, and the skew that it detects as a deskew
error, are given in Gaillardia-PCS Four-Lane PCS Specification, section 6.4,
together with the behaviour after a deskew error.

5.3 Receive codeword bus
------------------------

The receive bus carries each pair as 14 beats on ``rx_cw_data[799:0]``, with
``rx_cw_valid`` high on each beat and ``rx_cw_first`` high on beat 0. Beat b
holds codeword A symbols 40b to 40b+39 in bits 399:0 (symbol 40b+k in bits
10k+9 to 10k) and codeword B symbols 40b to 40b+39 in bits 799:400 (symbol
40b+k in bits 400+10k+9 to 400+10k). Beat 13 holds 24 symbols of each
codeword, in bits 239:0 and 639:400, and its other bits are zero. When
``rx_cw_valid`` is low, ``rx_cw_first`` and the data bits are zero.

There may be cycles with ``rx_cw_valid`` low between any two beats of a pair,
because the receive bus has no ready and follows the lanes. While the lanes
stay aligned, the pairs arrive in the order sent, each once, without the filler
pairs. Delivery starts, and after any loss of alignment starts again, with
pair 0 of an interval, or with the first pair after it that is not a filler
pair. A pair that is in progress when alignment is lost is cut and never
completed, and the next beat with ``rx_cw_valid`` high is a beat 0 with
``rx_cw_first`` high. When a receive reset ends the alignment, the beats
delivered before the cut are correct.

6. Registers
============

6.1 Access
----------

The register block is an APB3 slave. Registers are 32 bits wide at word
addresses, and an address whose bits 1:0 are not zero is unused. Each access
completes in the second cycle of its access phase (``apb_pready`` high with
``apb_penable``), so it has one wait state, no more and no less. The only
exception is an access that meets a reset of the register block
(section 7.3).

An access completes with ``apb_pslverr`` high in the following cases:

- a write to a read-only register,
- an access to an unused address,
- an access to a register whose domain is in reset, as shown by
  ``RESET_STATUS``,
- a write of a marker interval below the smallest or a lane map that is not a
  permutation.

With ``apb_pslverr`` high, a read returns zero and a write is ignored.
``apb_prdata`` is zero except in the cycle in which a read completes without
error, and ``apb_pslverr`` is low except in the cycle in which an access
completes. Bits that sections 6.2 to 6.4 do not name read zero, and writes to
them are ignored.

The domain of each register is given in sections 6.2 and 6.4.
``DESKEW_ERRORS`` counts as in reset while ``RESET_STATUS`` bit 0 is set,
``TX_IDLE_WORDS`` while bit 1 is set, and the receive counters of physical
lane n while bit 2+n is set.

6.2 Register map
----------------

The registers are given in the following table. The access types are RO (read
only), RW (read and write) and WC (read, cleared by a write of any value). Reads
have no side effect.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 20 6 10 54

   * - Offset
     - Name
     - Type
     - Domain
     - Content
   * - 0x000
     - ``ID``
     - RO
     - apb
     - 0x4750_0100
   * - 0x004
     - ``MARKER_INTERVAL``
     - RW
     - apb
     - [12:0] MI / 8, reset 512 (4,096 pairs)
   * - 0x008
     - ``LANE_MAP``
     - RW
     - apb
     - [2p+1:2p] logical lane carried by physical lane p, reset 0xE4
   * - 0x00C
     - ``PRBS_CONTROL``
     - RW
     - apb
     - [3:0] PRBS31 transmit per physical lane, [7:4] PRBS31 check per
       physical lane, reset 0
   * - 0x010
     - ``STATUS``
     - RO
     - apb
     - [3:0] lane locked, [4] lanes aligned, [9:8], [11:10], [13:12], [15:14]
       lane ID of physical lanes 0 to 3, reset 0
   * - 0x014
     - ``RESET_STATUS``
     - RO
     - apb
     - [0] core in reset, [1] transmit unit in reset, [5:2] receive unit of
       physical lanes 0 to 3 in reset, reset 0x3F
   * - 0x018
     - ``DESKEW_ERRORS``
     - WC
     - core
     - deskew errors, reset 0
   * - 0x100
     - lane 0 counters
     - WC
     - rx, tx
     - section 6.4, lanes 1 to 3 at 0x120, 0x140 and 0x160

All other addresses from 0x000 to 0xFFC are unused.

6.3 Fields
----------

``MARKER_INTERVAL`` holds MI / 8, so field value v gives an interval of 8v
pairs and 85v data words. The interval must exceed twice the deskew depth
(Gaillardia-PCS Four-Lane PCS Specification, section 6.4), so the smallest
field value is the least v for which 85v is larger than 2 x ``DESKEW_DEPTH``.
A write of a smaller value, zero included, is refused. The smallest values are
given in the following table.

.. list-table:: Smallest marker interval
   :header-rows: 1
   :widths: 30 30 40

   * - ``DESKEW_DEPTH``
     - Smallest field value
     - Smallest interval
   * - 64
     - 2
     - 16 pairs
   * - 128, as planned
     - 4
     - 32 pairs
   * - 256
     - 7
     - 56 pairs

``LANE_MAP`` is refused unless its four fields are all different.

``STATUS`` bit n is set while physical lane n is locked. Bit 4 is set while
the four lanes are aligned, which is when the receive bus can carry pairs. The
lane ID field of physical lane n holds the lane ID of the last marker that the
lane recognised with both lane ID copies equal since it left reset, and zero
before the first.

``RESET_STATUS`` bit 0 is set while the core_clk logic is in reset. Bit 1 is
set while any part of the transmit unit is in reset, and bit 2+n while any
part of the receive unit of physical lane n is in reset. Because
``core_rst_n`` resets all units, it sets all six bits. The reset units are
given in section 7.1.

``DESKEW_ERRORS`` counts each failed alignment attempt, because a lane
reached the skew limit before the four markers were captured or because the
four lane IDs were not a permutation, and each interval at which the aligned
lanes did not read their markers in one cycle. While a lane's skew exceeds
the limit, one or two deskew errors are counted each interval. No marker is
captured, and no deskew error counted, while any lane is unlocked.

6.4 Lane counters
-----------------

Each physical lane has five counters at offsets from its base,
0x100 + 0x20n. They are given in the following table.

.. list-table:: Lane counters
   :header-rows: 1
   :widths: 10 22 12 56

   * - Offset
     - Name
     - Domain
     - Counts
   * - 0x00
     - ``SYMBOL_ERRORS``
     - rx_clk<n>
     - symbol errors, Gaillardia-PCS Four-Lane PCS Specification, section 6.3
   * - 0x04
     - ``PRBS_ERRORS``
     - rx_clk<n>
     - words with a PRBS31 error while the check is enabled
   * - 0x08
     - ``RX_IDLE_WORDS``
     - rx_clk<n>
     - idle words received at the locked offset
   * - 0x0C
     - ``LOCK_LOSSES``
     - rx_clk<n>
     - transitions from Locked to Search
   * - 0x10
     - ``TX_IDLE_WORDS``
     - tx_clk
     - idle words sent on the lane

Counters are 32 bits and stop at 0xFFFF_FFFF. A counter is cleared by a write
of any value, by a reset of the unit that holds it and by ``apb_rst_n``.
``DESKEW_ERRORS`` follows the same rules in the core_clk domain. A reset is not
counted as a lock loss, and ``TX_IDLE_WORDS`` does not count while the lane
sends the PRBS31 pattern.

The first word checked after the PRBS31 check is enabled can count an error,
because the bits before it need not follow the pattern. The counter should be
cleared once the check is running.

6.5 Crossings and changes
-------------------------

A value that crosses between apb_clk and another domain arrives within
200 ns. A read returns a counter or status bit as it stood at most 200 ns
earlier, a clear takes effect in the counter's domain within 200 ns, and
``STATUS`` and ``RESET_STATUS`` follow their domains within 200 ns. A
configuration write takes effect in the other domains within 200 ns, and it is
applied as follows.

- A new marker interval is applied by the transmit lanes at the start of the
  next interval after it arrives. The receive lanes use it for the expected
  marker positions after the next marker that they recognise once it has
  arrived. The receive lanes can then miss markers, lose lock and lock again
  at the new interval. The register is meant to be changed while traffic can
  be lost.
- A new lane map is applied at the start of the next interval after it
  arrives. The receiver follows it without loss of lock or of any pair,
  because the marker carries the lane ID.
- A new ``PRBS_CONTROL`` value is applied at the next word boundary of each
  lane.

A unit that leaves reset runs with the configuration that the register block
holds at its release, also where its clock was stopped when that
configuration changed, for example across an ``apb_rst_n``. A write that
arrives within 200 ns of the release is order free (section 8).

A write of the value that a register already holds changes nothing. The
outcome where a write meets traffic or another request is given in section 8.

7. Resets
=========

7.1 Reset units
---------------

Each domain has an active-low reset pin, and a two-clock FIFO and the framing
around it form one reset unit. The reset units are given in the following
table. Their synchronisation is described in Gaillardia-PCS Four-Lane PCS
Specification, section 5.2.

.. list-table:: Reset pins and units
   :header-rows: 1
   :widths: 16 50 34

   * - Pin
     - Units put in reset
     - ``RESET_STATUS`` bits
   * - ``core_rst_n``
     - core_clk logic, transmit unit, all receive units
     - [5:0]
   * - ``tx_rst_n``
     - transmit unit (striper, transmit FIFOs and gearboxes)
     - [1]
   * - ``rx_rst_n<n>``
     - receive unit of lane n (receive path and FIFO) and the deskew
       alignment
     - [2+n]
   * - ``apb_rst_n``
     - register block and configuration, and clears every counter as it falls
     - none, the register block cannot be read

A unit is in reset while any of its requests is asserted and leaves reset once
the last is released. The clocks of a unit must run while its reset is
asserted and released, and each reset pin must stay low for at least the
minimum pulse width given in Gaillardia-PCS Integration Notes, section 5.

7.2 Entry and exit
------------------

An output reaches its value in reset (section 2.1) no later than the eighth
rising edge of its clock after the reset pin falls. Beats transferred in these
cycles are lost with the rest of the unit's contents.

Once the last reset of the transmit unit is released, ``tx_cw_ready`` rises
within 32 core_clk cycles, provided that tx_clk runs. The block then restarts
at a pair boundary, with the discarding of section 3.2 and the filler pairs of
section 3.4. The gearboxes start once the first beat after the restart has
been taken, whether of pair 0 or of a filler pair. Each lane's first word
after the start is a marker carrying S = 0x7FFFFFFF. The four markers leave
on the same tx_clk edge, and pair 0 keeps the transmit latency budget of
Gaillardia-PCS Four-Lane PCS Specification, section 8, as every later pair
does.

Once a receive unit leaves reset, its lane searches for the marker and locks
as described in section 5.1. ``rx_cw_valid`` stays low while any receive unit
is in reset or the lanes are not aligned.

7.3 Each reset alone
--------------------

What each reset alone shows at the ports is given in the following table. The
last column gives the outcome of a transfer or access in the first cycle after
the reset pin rises.

.. list-table:: A reset of one domain
   :header-rows: 1
   :widths: 12 30 30 28

   * - Pin
     - While asserted
     - After release
     - First cycle after release
   * - ``core_rst_n``
     - ``tx_cw_ready``, ``rx_cw_valid`` low. Lanes send idle words. All
       receive lanes unlocked. Accesses to ``DESKEW_ERRORS`` and all lane
       counters complete with ``apb_pslverr``
     - Transmit restarts as in section 7.2. Receive lanes lock and align as
       in section 5.1
     - A beat offered waits with ``tx_cw_ready`` low and is taken when it
       rises. An access may complete either way (section 8)
   * - ``tx_rst_n``
     - ``tx_cw_ready`` low, lanes send idle words, accesses to
       ``TX_IDLE_WORDS`` complete with ``apb_pslverr``. The receive path is
       not reset
     - Transmit restarts as in section 7.2. The far-end receiver, in loopback
       the block's receive path, can deliver wrong pairs until it loses
       lock (section 5.1), and delivers again from a pair of one of the first
       six intervals of the new stream
     - As for ``core_rst_n``
   * - ``rx_rst_n<n>``
     - Lane n unlocked, ``rx_cw_valid`` low, the other lanes stay locked.
       Accesses to lane n's receive counters complete with ``apb_pslverr``.
       Transmit is not affected
     - Lane n locks, the lanes align and ``rx_cw_valid`` returns as in
       section 5.1. No wrong pair is delivered
     - Words received before the unit leaves reset are ignored. An access
       may complete either way (section 8)
   * - ``apb_rst_n``
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` low. Configuration
       returns to its reset values in all domains within 200 ns. Counters
       are cleared as the pin falls and count on. Traffic continues with the
       reset configuration
     - The register block leaves reset. Registers read their reset values or
       the state of their domains
     - An access is held with ``apb_pready`` low and completes normally no
       later than the sixth apb_clk edge after the pin rises

An access that is in progress when ``apb_rst_n`` falls is lost, because the
APB master is expected to be reset with the block. An access presented while
``apb_rst_n`` is low is held like an access in the first cycle after it rises,
except that an access presented before the eighth apb_clk edge after the pin
falls may complete, and a write that it makes applies until the reset
configuration returns.
A return of ``MARKER_INTERVAL`` or ``LANE_MAP`` to its reset value is applied
like any other change (section 6.5).

7.4 Overlapping resets
----------------------

Resets of different domains may be asserted and released in any order. The
state of each unit depends only on whether any of its requests is asserted,
so a unit that two resets share restarts once, at the release of the later
one, and a release while another reset of the same unit is asserted has no
effect. Units that share no reset are independent. The pairs of domains are
given in the following table.

.. list-table:: Two resets asserted together
   :header-rows: 1
   :widths: 24 76

   * - Resets
     - Outcome
   * - core and tx
     - The transmit unit leaves reset at the later release. A release of
       ``tx_rst_n`` while ``core_rst_n`` is low leaves ``tx_cw_ready`` low and
       the lanes idle, and ``RESET_STATUS`` bit 1 stays set
   * - core and rx<n>
     - Receive unit n leaves reset at the later release. A release of
       ``core_rst_n`` while ``rx_rst_n<n>`` is low restarts transmit and the
       other receive lanes, and ``rx_cw_valid`` stays low
   * - core and apb
     - Independent. The transmit unit restarts with the configuration that
       the register block holds at the time, which is the reset configuration
       while ``apb_rst_n`` is low. After the register block leaves reset,
       accesses to core, tx and rx registers complete with ``apb_pslverr``
       until their units leave reset
   * - tx and rx<n>
     - Independent
   * - tx and apb
     - Independent, as for core and apb
   * - rx<n> and rx<m>
     - Independent. ``rx_cw_valid`` stays low until both lanes are locked and
       the four lanes are aligned
   * - rx<n> and apb
     - Independent

7.5 A lane clock stopped in reset
---------------------------------

A SerDes can hold ``rx_rst_n<n>`` low for a long time, for example while its
clock recovery relocks, and rx_clk<n> can stop meanwhile. The other lanes stay
locked, transmit continues on all four lanes, and ``rx_cw_valid`` stays low.
``STATUS`` shows lane n unlocked with lane ID zero and the lanes not aligned.
Reads of lane n's receive counters complete with ``apb_pslverr`` and return
zero, and the other registers work as usual. No deskew error is counted
while any receive unit is in reset. rx_clk<n> must run for at least the
minimum pulse width before ``rx_rst_n<n>`` is released.

The transmit SerDes can likewise stop tx_clk while ``tx_rst_n`` is held low,
once tx_clk has run for the minimum pulse width after the pin fell. tx_clk
must run for the minimum pulse width again before ``tx_rst_n`` is released.
The lanes then leave reset with the configuration that the register block
holds at the release (section 6.5), also where it changed while tx_clk was
stopped. For example, after an ``apb_rst_n`` that clears ``PRBS_CONTROL``
while tx_clk is stopped, no lane sends PRBS31 once it leaves reset.

7.6 Test mode during a reset
----------------------------

``test_mode`` holds every internal reset inactive (Gaillardia-PCS Four-Lane
PCS Specification, section 5.3). It is meant to be static, and it must stay at
each level for at least the minimum pulse width of the reset pins. A reset pin
of the transmit unit (``core_rst_n`` or ``tx_rst_n``) must not fall from one
tx_clk period before a rise of ``test_mode`` until 12 ns after it, because the
outcome of such a fall is not specified. The outcome of a change of
``test_mode`` while ``scan_en`` is low is given in the following table.

.. list-table:: test_mode and the reset pins
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Outcome
   * - ``test_mode`` rises while a reset pin is low
     - Every unit of that pin leaves reset and restarts as after the release
       of its last reset (section 7.2). The transmit unit first completes a
       reset that the pin has begun and leaves it eight tx_clk edges after
       ``test_mode`` rises. ``tx_cw_ready`` is low from the first core_clk
       edge after the rise until the restart and rises within 32 core_clk
       cycles of it, and the gearboxes start as in section 7.2
   * - ``test_mode`` high while a reset pin is low
     - ``RESET_STATUS`` and the refusal of accesses follow the pins, not
       ``test_mode``. With ``tx_rst_n`` low, bit 1 stays set and accesses to
       ``TX_IDLE_WORDS`` complete with ``apb_pslverr`` while the transmit unit
       runs
   * - ``test_mode`` falls while a reset pin is low
     - The units of that pin enter reset as when the pin falls (section 7.2)

8. Requests that meet
=====================

Where two requests can meet on one register, counter or interval, the outcome
is given in the following table. "Order free" means that either order can
occur and the testbench must accept both outcomes.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Counter clear and an event in the cycle in which the clear takes effect
     - The event is counted after the clear. Events between the write and
       that cycle are cleared with the counter
   * - Counter read and an event
     - Order free. The read returns the counter as it stood at some time in
       the last 200 ns. A read that starts 400 ns or more after a clear
       completes returns no event from before the clear
   * - Counter clear and a counter at 0xFFFF_FFFF
     - The counter is cleared and counts again
   * - Counter clear and a reset of its domain
     - Order free. The counter is zero after both
   * - Access and a reset of the register's domain, within 200 ns of the
       reset pin falling or of the unit leaving reset
     - Order free. The access either completes with ``apb_pslverr`` (read
       zero, write ignored) or completes normally. A read that completes
       normally in the 200 ns after the reset pin rises returns the value
       from before the reset or the value after it, and from 200 ns on a read
       returns no count and no status from before the reset
   * - Two writes to one configuration register within 200 ns
     - The last value written is applied. An earlier value may never be
       applied
   * - ``MARKER_INTERVAL`` write and the start of an interval
     - The new length applies from the first interval that the block starts
       after the value has arrived (section 6.5), on all four lanes at the
       same marker. Earlier intervals keep the old length
   * - ``MARKER_INTERVAL`` write and the receive lanes
     - Each lane loses lock at most once. The receive bus carries no
       guaranteed pair from the write until the lanes are aligned again,
       which happens within three intervals of the old length and four of
       the new length after the write. Delivery restarts with pair 0 of an
       interval (section 5.3)
   * - ``LANE_MAP`` write and the start of an interval
     - As for ``MARKER_INTERVAL``. No pair is lost or changed on the receive
       bus, and ``STATUS`` shows the new lane IDs after the change
   * - ``MARKER_INTERVAL`` and ``LANE_MAP`` changed within 200 ns
     - Order free. Both apply at the same interval or at consecutive
       intervals
   * - Configuration write and a restart of the transmit unit
     - Order free. A value arriving within 200 ns of the restart applies from
       pair 0 or from the next interval
   * - Configuration write in flight and ``apb_rst_n``
     - The reset configuration is applied last
   * - Refused write (``MARKER_INTERVAL`` below the smallest, ``LANE_MAP`` not
       a permutation)
     - Completes with ``apb_pslverr``. The register keeps its value and
       nothing changes
   * - ``PRBS_CONTROL`` write and a lane word
     - Order free within 200 ns. The lane switches at a word boundary
   * - Encoder beat with ``tx_cw_first`` and a filler pair in progress
     - The beat waits with ``tx_cw_ready`` low and is taken at the end of the
       filler pair
   * - Transmit reset and a pair in progress
     - The pair is lost. Beats that the encoder offers after the restart are
       discarded until a beat with ``tx_cw_first`` (section 3.2)
   * - Loss of alignment and a pair in progress on the receive bus
     - The pair is cut (section 5.3)
