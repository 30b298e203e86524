#!/usr/bin/env python3
# ============================================================================
# pcs_model.py : Gaillardia-PCS bit-exact reference model
# ============================================================================

import argparse
import pathlib

# ---------------------------------------------------------------- framing
WORD_BITS = 256
WORD_MASK = (1 << WORD_BITS) - 1
SYMBOL_BITS = 10
PAIR_SYMBOLS = 1088
BEATS = 14
BEAT_SYMBOLS = 80
BEAT_BITS = 800
LAST_BEAT_SYMBOLS = 48
LANES = 4
LANE_PAIR_SYMBOLS = PAIR_SYMBOLS // LANES
LANE_PAIR_BITS = LANE_PAIR_SYMBOLS * SYMBOL_BITS
RX_HALF_SYMBOLS = 40
RX_LAST_HALF_SYMBOLS = 24

GROUPS = 26
FIXED_GROUPS = tuple(range(13)) + (23, 24, 25)
IDLE_GROUP_LIMIT = 4
MARKER_GROUP_LIMIT = 2
SEARCH_MASK = (1 << 64) - 1
SEED_STATE = 0x7FFFFFFF
STATE_MASK = 0x7FFFFFFF

DEFAULT_INTERVAL = 4096
DEFAULT_LANE_MAP = 0xE4
DESKEW_DEPTH = 128

MARKER = 0x3c2df8400000000000000000000000010630377b8acfaeec29c96baf9a5fae06
IDLE = 0x630c5b09ffdde0524a3d391c1852180ff450609e890f6f4816fb68039b8b425a
FILL = 0x03fa615be475825f9b0046545a8c9e969048a33f39f5dc3a4b38a5a68e7a84d2

MASK64 = (1 << 64) - 1
PAYLOAD_SEED_STEP = 0xD1B54A32D192ED03
PAYLOAD_PAIR_STEP = 0x9E3779B97F4A7C15


# ---------------------------------------------------------------- helpers
def group_mask(group):
    width = 6 if group == GROUPS - 1 else 10
    return ((1 << width) - 1) << (10 * group)


def groups_differing(word, pattern, groups=range(GROUPS)):
    diff = word ^ pattern
    return sum(1 for group in groups if diff & group_mask(group))


def smallest_interval(depth=DESKEW_DEPTH):
    """Smallest marker interval in pairs whose data words exceed twice the depth."""
    pairs = 8
    while pairs * 85 // 8 <= 2 * depth:
        pairs += 8
    return pairs


def interval_from_register(value, depth=DESKEW_DEPTH):
    pairs = (value & 0x1FFF) * 8
    if pairs < smallest_interval(depth):
        raise ValueError(f"marker interval {pairs} pairs is below the smallest, {smallest_interval(depth)}")
    return pairs


def lane_map_fields(value):
    fields = [(value >> (2 * lane)) & 3 for lane in range(LANES)]
    if sorted(fields) != list(range(LANES)):
        raise ValueError(f"lane map 0x{value:02x} is not a permutation")
    return fields


# ---------------------------------------------------------------- PRBS31
def prbs31_advance(state, bits=WORD_BITS):
    """Next bits of k[n] = k[n-31] ^ k[n-28] from state S (S[i] = k[n-31+i]).

    Returns (keystream, state after). Bits come 28 at a time, the most that
    the recurrence allows from the bits already known.
    """
    sequence = state & STATE_MASK
    length = 31
    while length < 31 + bits:
        chunk = min(28, 31 + bits - length)
        fresh = ((sequence >> (length - 31)) ^ (sequence >> (length - 28))) & ((1 << chunk) - 1)
        sequence |= fresh << length
        length += chunk
    keystream = (sequence >> 31) & ((1 << bits) - 1)
    return keystream, (sequence >> bits) & STATE_MASK


def prbs31_failures(previous, word):
    """Bits of word that break r[n] = r[n-31] ^ r[n-28], given the word before."""
    window = previous | (word << WORD_BITS)
    return ((window ^ (window << 31) ^ (window << 28)) >> WORD_BITS) & WORD_MASK


# ---------------------------------------------------------------- payload
def mix64(value):
    value &= MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def payload_beat(seed, pair, beat):
    """Beat of encoder pair `pair`, as the testbench drives it (bits 799:480 of beat 13 included)."""
    base = (seed * PAYLOAD_SEED_STEP + pair * PAYLOAD_PAIR_STEP + beat * 16) & MASK64
    value = 0
    for chunk in range(13):
        value |= mix64(base + chunk) << (64 * chunk)
    return value & ((1 << BEAT_BITS) - 1)


def payload_beats(seed, pair):
    return [payload_beat(seed, pair, beat) for beat in range(BEATS)]


def pair_symbols(beats):
    symbols = []
    for beat in range(BEATS):
        count = LAST_BEAT_SYMBOLS if beat == BEATS - 1 else BEAT_SYMBOLS
        for slot in range(count):
            symbols.append((beats[beat] >> (SYMBOL_BITS * slot)) & 0x3FF)
    return symbols


def beats_from_symbols(symbols):
    beats = [0] * BEATS
    for index, symbol in enumerate(symbols):
        beats[index // BEAT_SYMBOLS] |= symbol << (SYMBOL_BITS * (index % BEAT_SYMBOLS))
    return beats


# ---------------------------------------------------------------- dealing
def deal(symbols):
    """2,720-bit share of each logical lane, first bit on the line in bit 0."""
    shares = [0] * LANES
    for index, symbol in enumerate(symbols):
        shares[index % LANES] |= symbol << (SYMBOL_BITS * (index // LANES))
    return shares


def undeal(shares):
    symbols = []
    for index in range(PAIR_SYMBOLS):
        symbols.append((shares[index % LANES] >> (SYMBOL_BITS * (index // LANES))) & 0x3FF)
    return symbols


def receive_beats(symbols):
    """The 14 beats of one pair on the receive bus."""
    beats = []
    for beat in range(BEATS):
        count = RX_LAST_HALF_SYMBOLS if beat == BEATS - 1 else RX_HALF_SYMBOLS
        value = 0
        for slot in range(count):
            symbol = RX_HALF_SYMBOLS * beat + slot
            value |= symbols[2 * symbol] << (SYMBOL_BITS * slot)
            value |= symbols[2 * symbol + 1] << (400 + SYMBOL_BITS * slot)
        beats.append(value)
    return beats


# ---------------------------------------------------------------- lane words
def marker_word(lane_id, state):
    value = MARKER
    value |= (lane_id & 3) << 130
    value |= (lane_id & 3) << 140
    value |= (state & STATE_MASK) << 150
    value |= (state & STATE_MASK) << 190
    return value


def marker_fields(word):
    return ((word >> 130) & 0x3FF, (word >> 140) & 0x3FF,
            (word >> 150) & 0xFFFFFFFFFF, (word >> 190) & 0xFFFFFFFFFF)


class Transmitter:
    """Non-idle words of the four physical lanes, from a sequence of pairs.

    Idle words are left out, because where a gearbox sends them depends on
    the clocks; insert_idles() places them for a test.
    """

    def __init__(self, interval=DEFAULT_INTERVAL, lane_map=DEFAULT_LANE_MAP):
        if interval % 8:
            raise ValueError("the marker interval is a multiple of eight pairs")
        self.interval = interval
        self.pending_interval = interval
        self.pending_map = lane_map_fields(lane_map)
        self.lane_map = list(self.pending_map)
        self.states = [SEED_STATE] * LANES
        self.bits = [0] * LANES
        self.bit_count = [0] * LANES
        self.words = [[] for _ in range(LANES)]
        self.kinds = [[] for _ in range(LANES)]
        self.pair_index = 0
        self.pair_in_interval = 0

    def set_lane_map(self, value):
        self.pending_map = lane_map_fields(value)

    def set_interval(self, pairs):
        """A new marker interval, applied from the next interval on."""
        if pairs % 8:
            raise ValueError("the marker interval is a multiple of eight pairs")
        self.pending_interval = pairs

    def _emit(self, lane, kind, word):
        self.words[lane].append(word)
        self.kinds[lane].append(kind)

    def send_pair(self, beats):
        """Deal one pair; None sends a filler pair."""
        if self.pair_in_interval == 0:
            self.lane_map = list(self.pending_map)
            self.interval = self.pending_interval
            for lane in range(LANES):
                assert self.bit_count[lane] == 0
                self._emit(lane, "marker", marker_word(self.lane_map[lane], self.states[lane]))
        symbols = [0] * PAIR_SYMBOLS if beats is None else pair_symbols(beats)
        shares = deal(symbols)
        for lane in range(LANES):
            if beats is None:
                self._emit(lane, "fill", FILL)
            self.bits[lane] |= shares[self.lane_map[lane]] << self.bit_count[lane]
            self.bit_count[lane] += LANE_PAIR_BITS
            while self.bit_count[lane] >= WORD_BITS:
                keystream, self.states[lane] = prbs31_advance(self.states[lane])
                self._emit(lane, "data", (self.bits[lane] & WORD_MASK) ^ keystream)
                self.bits[lane] >>= WORD_BITS
                self.bit_count[lane] -= WORD_BITS
        self.pair_index += 1
        self.pair_in_interval = (self.pair_in_interval + 1) % self.interval


def insert_idles(words, positions):
    """Words with an IDLE word before each listed index of the original list."""
    result = []
    for index, word in enumerate(words):
        result.extend([IDLE] * positions.count(index))
        result.append(word)
    return result


def prbs31_words(state, count):
    words = []
    for _ in range(count):
        word, state = prbs31_advance(state)
        words.append(word)
    return words


# ---------------------------------------------------------------- line
def line_words(words, delay_bits, count=None, flips=(), lead=0):
    """Raw words at a receive pin, with the stream delayed by delay_bits.

    Receive word w holds stream bits 256 w - delay_bits upward. Stream bit p
    before the first word is bit p mod 256 of `lead`, and each listed stream
    bit is inverted.
    """
    stream = 0
    for index, word in enumerate(words):
        stream |= word << (WORD_BITS * index)
    for position in flips:
        stream ^= 1 << position
    lead_words = -(-delay_bits // WORD_BITS)
    full = stream << (WORD_BITS * lead_words)
    for index in range(lead_words):
        full |= (lead & WORD_MASK) << (WORD_BITS * index)
    if count is None:
        count = (len(words) * WORD_BITS + delay_bits) // WORD_BITS
    start = WORD_BITS * lead_words - delay_bits
    return [(full >> (start + WORD_BITS * index)) & WORD_MASK for index in range(count)]


# ---------------------------------------------------------------- receive lane
class LaneReceiver:
    """Lock, word kinds, descrambler and counters of one receive lane."""

    def __init__(self, interval=DEFAULT_INTERVAL, check_prbs=False):
        self.interval_words = interval * 85 // 8
        self.pending_words = self.interval_words
        self.state = "search"
        self.previous = None
        self.offset = None
        self.lane_id = None
        self.scrambler = SEED_STATE
        self.data_count = 0
        self.misses = 0
        self.tag_next = False
        self.check_prbs = check_prbs
        self.fifo = []
        self.symbol_errors = 0
        self.prbs_errors = 0
        self.idle_words = 0
        self.lock_losses = 0

    def set_interval(self, pairs):
        """A new marker interval, used from the next marker slot or search on."""
        self.pending_words = pairs * 85 // 8

    def push(self, raw):
        if self.previous is None:
            self.previous = raw
            return
        if self.check_prbs and prbs31_failures(self.previous, raw):
            self.prbs_errors += 1
        window = self.previous | (raw << WORD_BITS)
        self.previous = raw
        if self.state == "search":
            self.interval_words = self.pending_words
            for offset in range(WORD_BITS):
                if (window >> offset) & SEARCH_MASK == MARKER & SEARCH_MASK:
                    self.offset = offset
                    self.state = "verify"
                    self.data_count = 0
                    self._take_marker((window >> offset) & WORD_MASK, enter_fifo=False)
                    return
            return
        self._classify((window >> self.offset) & WORD_MASK)

    def _take_marker(self, word, enter_fifo):
        self.symbol_errors += groups_differing(word, MARKER, FIXED_GROUPS)
        first_id, second_id, first_state, second_state = marker_fields(word)
        if first_id == second_id:
            self.lane_id = first_id & 3
        first_state &= STATE_MASK
        if first_state == second_state & STATE_MASK and first_state:
            self.scrambler = first_state
        if enter_fifo:
            self.fifo.append(("marker", self.lane_id, False))

    def _classify(self, word):
        due = self.data_count == self.interval_words
        if groups_differing(word, IDLE) <= IDLE_GROUP_LIMIT:
            self.symbol_errors += groups_differing(word, IDLE)
            if self.state == "locked":
                self.idle_words += 1
            return
        if groups_differing(word, FILL) <= IDLE_GROUP_LIMIT:
            self.symbol_errors += groups_differing(word, FILL)
            self.tag_next = True
            return
        if due:
            self.interval_words = self.pending_words
            recognised = groups_differing(word, MARKER, FIXED_GROUPS) <= MARKER_GROUP_LIMIT
            first_id, second_id, first_state, second_state = marker_fields(word)
            if self.state == "verify":
                if recognised and first_id == second_id and (first_state ^ second_state) & STATE_MASK == 0:
                    self.state = "locked"
                    self._take_marker(word, enter_fifo=True)
                    self.data_count = 0
                    self.misses = 0
                else:
                    self.state = "search"
                return
            if recognised:
                self._take_marker(word, enter_fifo=True)
                self.misses = 0
            else:
                self.misses += 1
                if self.misses == 2:
                    self.lock_losses += 1
                    self.state = "search"
                    self.misses = 0
                    return
                self.fifo.append(("marker", self.lane_id, True))
            self.data_count = 0
            return
        keystream, self.scrambler = prbs31_advance(self.scrambler)
        self.data_count += 1
        if self.state == "locked":
            self.fifo.append(("data", word ^ keystream, self.tag_next))
        self.tag_next = False


# ---------------------------------------------------------------- resets, test mode and registers
RESET_PINS = ("core_rst_n", "tx_rst_n", "apb_rst_n") + tuple(f"rx_rst_n{lane}" for lane in range(LANES))
COUNTER_LIMIT = 0xFFFFFFFF
REG_DESKEW_ERRORS = 0x018
REG_LANE_BASE = 0x100
COUNTER_NAMES = ("SYMBOL_ERRORS", "PRBS_ERRORS", "RX_IDLE_WORDS", "LOCK_LOSSES", "TX_IDLE_WORDS")


def pins_requested(pins):
    """Units that the reset pins (True is high, released) ask to hold in reset."""
    core = not pins.get("core_rst_n", True)
    units = {
        "core": core,
        "transmit": core or not pins.get("tx_rst_n", True),
        "registers": not pins.get("apb_rst_n", True),
    }
    for lane in range(LANES):
        units[f"receive{lane}"] = core or not pins.get(f"rx_rst_n{lane}", True)
    return units


def units_in_reset(pins, test_mode=False):
    """Units held in reset; test_mode holds every internal reset inactive."""
    return {unit: requested and not test_mode for unit, requested in pins_requested(pins).items()}


def reset_status(pins):
    """RESET_STATUS, which follows the pins whatever test_mode is."""
    units = pins_requested(pins)
    value = int(units["core"]) | int(units["transmit"]) << 1
    for lane in range(LANES):
        value |= int(units[f"receive{lane}"]) << (2 + lane)
    return value


def access_refused_in_reset(address, pins):
    """Whether an access to a counter completes with pslverr for its domain's reset."""
    status = reset_status(pins)
    if address == REG_DESKEW_ERRORS:
        return bool(status & 1)
    lane, offset = divmod(address - REG_LANE_BASE, 0x20)
    if not 0 <= lane < LANES or offset % 4 or offset // 4 >= len(COUNTER_NAMES):
        raise ValueError(f"0x{address:03x} is no counter")
    if COUNTER_NAMES[offset // 4] == "TX_IDLE_WORDS":
        return bool(status & 2)
    return bool(status & (4 << lane))


class HeldConfiguration:
    """A unit's copy of the configuration that the register block holds.

    The copy takes the held value in every cycle of the unit's own reset and
    whenever a change reaches the running unit. A stopped clock has no
    cycles, so it takes nothing until the clock runs again.
    """

    def __init__(self, value):
        self.value = value

    def cycle(self, held, in_reset, change_arrived):
        if in_reset or change_arrived:
            self.value = held
        return self.value


class Counter:
    """A 32-bit event counter that stops at 0xFFFF_FFFF."""

    def __init__(self):
        self.value = 0

    def cycle(self, events=0, clear=False, reset=False):
        if reset:
            self.value = 0
        elif clear:
            # an event in the cycle of the clear is counted after it
            self.value = min(events, COUNTER_LIMIT)
        else:
            self.value = min(self.value + events, COUNTER_LIMIT)
        return self.value


# ---------------------------------------------------------------- reorder
def reorder(fifos, interval):
    """Receive-bus pairs from four aligned lane FIFOs, as lists of 14 beats.

    Lanes are aligned at their first markers. A lane whose marker slot was
    missed, or whose marker's lane ID copies differ, keeps the lane ID of its
    previous marker.
    """
    interval_words = interval * 85 // 8
    cursors = []
    for fifo in fifos:
        cursors.append(next(index for index, entry in enumerate(fifo) if entry[0] == "marker"))
    pairs = []
    while all(cursor + interval_words < len(fifo) for cursor, fifo in zip(cursors, fifos)):
        ids = [fifo[cursor][1] for cursor, fifo in zip(cursors, fifos)]
        if sorted(ids) != list(range(LANES)):
            raise ValueError(f"lane IDs {ids} are not a permutation")
        streams = [0] * LANES
        tags = [set() for _ in range(LANES)]
        for physical, (cursor, fifo) in enumerate(zip(cursors, fifos)):
            entries = fifo[cursor + 1:cursor + 1 + interval_words]
            if any(entry[0] != "data" for entry in entries):
                raise ValueError("lane out of step with its markers")
            for index, entry in enumerate(entries):
                streams[ids[physical]] |= entry[1] << (WORD_BITS * index)
                if entry[2]:
                    tags[ids[physical]].add(index)
        for pair in range(interval):
            start_word = pair * LANE_PAIR_BITS // WORD_BITS
            if any(start_word in lane_tags for lane_tags in tags):
                continue
            shares = [(stream >> (pair * LANE_PAIR_BITS)) & ((1 << LANE_PAIR_BITS) - 1) for stream in streams]
            pairs.append(receive_beats(undeal(shares)))
        cursors = [cursor + 1 + interval_words for cursor in cursors]
    return pairs


def compare_pairs(expected, received):
    """Raise ModelMismatch at the first beat of received that differs from expected."""
    if len(received) > len(expected):
        raise ModelMismatch(f"{len(received)} pairs received, {len(expected)} expected")
    for pair, (want, got) in enumerate(zip(expected, received)):
        for beat, (want_beat, got_beat) in enumerate(zip(want, got)):
            if want_beat != got_beat:
                raise ModelMismatch(f"pair {pair} beat {beat}: bits 0x{want_beat ^ got_beat:x} differ")
    return len(received)


class ModelMismatch(Exception):
    pass


def loopback(transmitter, delays, swap=(0, 1, 2, 3), flips=None, check_prbs=False):
    """Receive lanes fed from the transmitter's lanes; rx lane n takes tx lane swap[n]."""
    receivers = []
    for lane in range(LANES):
        source = swap[lane]
        receiver = LaneReceiver(transmitter.interval, check_prbs)
        lane_flips = (flips or {}).get(source, ())
        count = len(transmitter.words[source]) + delays[lane] // WORD_BITS + 2
        for raw in line_words(transmitter.words[source], delays[lane], count, lane_flips, IDLE):
            receiver.push(raw)
        receivers.append(receiver)
    return receivers


# ---------------------------------------------------------------- vectors
VECTOR_SEED = 1
VECTOR_INTERVAL = 32
VECTOR_WORDS = 2 * (VECTOR_INTERVAL * 85 // 8 + 1) + 1
VECTOR_PAIRS = 2 * VECTOR_INTERVAL + 8
HEADER = "// generated by model/pcs_model.py --vectors; do not edit"


def vector_lanes():
    transmitter = Transmitter(VECTOR_INTERVAL)
    for pair in range(VECTOR_PAIRS):
        transmitter.send_pair(payload_beats(VECTOR_SEED, pair))
    return [words[:VECTOR_WORDS] for words in transmitter.words]


def write_vectors(folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    lines = [HEADER, f"// encoder beats of pairs 0 and 1, seed {VECTOR_SEED}"]
    for pair in range(2):
        lines += [f"{beat:0200x}" for beat in payload_beats(VECTOR_SEED, pair)]
    (folder / "payload.hex").write_text("\n".join(lines) + "\n")

    lines = [HEADER, f"// receive beats of pairs 0 to 3, seed {VECTOR_SEED}"]
    for pair in range(4):
        lines += [f"{beat:0200x}" for beat in receive_beats(pair_symbols(payload_beats(VECTOR_SEED, pair)))]
    (folder / "rx_beats.hex").write_text("\n".join(lines) + "\n")

    lines = [HEADER, f"// non-idle words of lanes 0 to 3, {VECTOR_WORDS} each, interval {VECTOR_INTERVAL}, "
             f"identity lane map, seed {VECTOR_SEED}"]
    for words in vector_lanes():
        lines += [f"{word:064x}" for word in words]
    (folder / "lanes.hex").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Gaillardia-PCS reference model")
    parser.add_argument("--vectors", metavar="FOLDER", help="write the testbench vectors into FOLDER")
    arguments = parser.parse_args()
    if arguments.vectors:
        write_vectors(arguments.vectors)


if __name__ == "__main__":
    main()
