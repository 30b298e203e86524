# ============================================================================
# test_model.py : checks of the reference model
# ============================================================================

import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
import pcs_model as model  # noqa: E402

INTERVAL = 32


def sent_pairs(count, seed=7, fillers=()):
    transmitter = model.Transmitter(INTERVAL)
    real = []
    for pair in range(count):
        if pair in fillers:
            transmitter.send_pair(None)
        else:
            beats = model.payload_beats(seed, pair)
            transmitter.send_pair(beats)
            real.append(model.receive_beats(model.pair_symbols(beats)))
    return transmitter, real


def delivered(transmitter, real, delays=(3, 700, 129, 2000), swap=(1, 3, 0, 2), flips=None):
    receivers = model.loopback(transmitter, delays, swap, flips)
    pairs = model.reorder([receiver.fifo for receiver in receivers], INTERVAL)
    first = real.index(pairs[0])
    model.compare_pairs(real[first:], pairs)
    return receivers, pairs, first


# ---------------------------------------------------------------- patterns
def test_fixed_patterns_differ():
    for group in range(model.GROUPS):
        mask = model.group_mask(group)
        assert model.IDLE & mask != model.FILL & mask
    for group in model.FIXED_GROUPS:
        mask = model.group_mask(group)
        assert model.IDLE & mask != model.MARKER & mask
        assert model.FILL & mask != model.MARKER & mask


def test_search_field_found_only_at_its_own_offset():
    generator = random.Random(1)
    marker = model.marker_word(2, generator.getrandbits(31))
    words = [marker, model.IDLE, model.FILL]
    for first in words:
        for second in words:
            window = first | (second << 256)
            for offset in range(1, 257):
                found = (window >> offset) & model.SEARCH_MASK == model.MARKER & model.SEARCH_MASK
                assert found == (offset == 256 and second == marker)


# ---------------------------------------------------------------- PRBS31
def test_prbs31_matches_bitwise_recurrence():
    state = 0x1234567
    keystream, after = model.prbs31_advance(state)
    bits = [(state >> index) & 1 for index in range(31)]
    for index in range(31, 31 + 256):
        bits.append(bits[index - 31] ^ bits[index - 28])
    assert keystream == sum(bit << index for index, bit in enumerate(bits[31:]))
    assert after == sum(bit << index for index, bit in enumerate(bits[256:]))


def test_prbs31_line_error_fails_three_bits():
    words = model.prbs31_words(model.SEED_STATE, 4)
    words[1] ^= 1 << 240
    failures = [model.prbs31_failures(words[index - 1], words[index]) for index in range(1, 4)]
    assert failures[0] == 1 << 240
    assert failures[1] == (1 << (240 + 28 - 256)) | (1 << (240 + 31 - 256))
    assert failures[2] == 0


# ---------------------------------------------------------------- transmit
def test_dealing_round_trip_and_receive_layout():
    symbols = model.pair_symbols(model.payload_beats(5, 9))
    assert model.undeal(model.deal(symbols)) == symbols
    beats = model.receive_beats(symbols)
    assert beats[0] & 0x3FF == symbols[0]
    assert (beats[0] >> 400) & 0x3FF == symbols[1]
    assert (beats[13] >> 230) & 0x3FF == symbols[2 * (13 * 40 + 23)]
    assert beats[13] >> 640 == 0 and (beats[13] >> 240) & ((1 << 160) - 1) == 0


def test_markers_frame_every_interval():
    transmitter, _ = sent_pairs(3 * INTERVAL)
    words_per_interval = INTERVAL * 85 // 8
    kinds = transmitter.kinds[0]
    markers = [index for index, kind in enumerate(kinds) if kind == "marker"]
    assert markers == [0, words_per_interval + 1, 2 * (words_per_interval + 1)]
    state = model.SEED_STATE
    for index, kind in enumerate(kinds):
        if kind == "marker":
            assert transmitter.words[0][index] == model.marker_word(0, state)
        else:
            _, state = model.prbs31_advance(state)


def test_filler_fill_word_precedes_its_data_word():
    transmitter, _ = sent_pairs(INTERVAL, fillers=(3,))
    kinds = transmitter.kinds[2]
    fill = kinds.index("fill")
    assert kinds.count("fill") == 1
    data_before = kinds[:fill].count("data")
    assert data_before == 3 * model.LANE_PAIR_BITS // 256


# ---------------------------------------------------------------- loopback
def test_loopback_delivers_every_real_pair():
    transmitter, real = sent_pairs(4 * INTERVAL, fillers=(40, 41, 77))
    receivers, pairs, first = delivered(transmitter, real)
    assert all(receiver.state == "locked" for receiver in receivers)
    assert len(pairs) == len(real) - first
    assert [receiver.offset for receiver in receivers] == [3, 700 % 256, 129, 2000 % 256]


def test_lane_map_change_keeps_lock():
    transmitter = model.Transmitter(INTERVAL)
    real = []
    for pair in range(4 * INTERVAL):
        if pair == 2 * INTERVAL - 5:
            transmitter.set_lane_map(0x4E)
        beats = model.payload_beats(8, pair)
        transmitter.send_pair(beats)
        real.append(model.receive_beats(model.pair_symbols(beats)))
    receivers, pairs, first = delivered(transmitter, real)
    assert sum(receiver.lock_losses for receiver in receivers) == 0
    assert len(pairs) == len(real) - first


def test_two_lane_map_writes_apply_the_last():
    transmitter = model.Transmitter(INTERVAL)
    for pair in range(3 * INTERVAL):
        if pair == INTERVAL + 3:
            transmitter.set_lane_map(0x4E)
            transmitter.set_lane_map(0x1B)
        transmitter.send_pair(model.payload_beats(6, pair))
    ids = [[(word >> 130) & 3 for word, kind in zip(transmitter.words[lane], transmitter.kinds[lane]) if kind == "marker"]
           for lane in range(model.LANES)]
    assert [lane_ids[1] for lane_ids in ids] == [0, 1, 2, 3]
    assert [lane_ids[2] for lane_ids in ids] == [3, 2, 1, 0]


def test_idle_with_one_bit_error_costs_no_pair():
    transmitter, real = sent_pairs(4 * INTERVAL)
    for lane in range(model.LANES):
        transmitter.words[lane] = model.insert_idles(transmitter.words[lane], [900])
    transmitter.words[1][900] ^= 1 << 77
    receivers, pairs, first = delivered(transmitter, real)
    assert len(pairs) == len(real) - first
    assert receivers[[1, 3, 0, 2].index(1)].symbol_errors == 1


def test_payload_equal_to_idle_is_delivered():
    transmitter = model.Transmitter(INTERVAL)
    real = []
    for pair in range(4 * INTERVAL):
        beats = model.payload_beats(9, pair)
        if pair == 2 * INTERVAL + 1:
            shares = model.deal(model.pair_symbols(beats))
            offset = 11 * 256 - model.LANE_PAIR_BITS
            for lane, pattern in enumerate((model.IDLE, model.FILL, model.MARKER, model.IDLE)):
                shares[lane] &= ~(model.WORD_MASK << offset)
                shares[lane] |= pattern << offset
            beats = model.beats_from_symbols(model.undeal(shares))
        transmitter.send_pair(beats)
        real.append(model.receive_beats(model.pair_symbols(beats)))
    _, pairs, first = delivered(transmitter, real)
    assert len(pairs) == len(real) - first


def test_two_missed_markers_lose_lock():
    transmitter, real = sent_pairs(8 * INTERVAL)
    markers = [index for index, kind in enumerate(transmitter.kinds[0]) if kind == "marker"]
    flips = {0: [256 * markers[3] + 10 * group for group in (0, 1, 2)]}
    receivers = model.loopback(transmitter, (0, 0, 0, 0), flips=flips)
    assert receivers[0].lock_losses == 0 and receivers[0].symbol_errors == 0
    flips[0] += [256 * markers[4] + 10 * group for group in (3, 4, 5)]
    receivers = model.loopback(transmitter, (0, 0, 0, 0), flips=flips)
    assert receivers[0].lock_losses == 1 and receivers[0].state == "locked"


def test_marker_bit_errors_count_symbol_errors():
    transmitter, real = sent_pairs(4 * INTERVAL)
    markers = [index for index, kind in enumerate(transmitter.kinds[2]) if kind == "marker"]
    flips = {2: [256 * markers[2] + 3, 256 * markers[2] + 251, 256 * markers[2] + 160]}
    receivers = model.loopback(transmitter, (40, 40, 40, 40), flips=flips)
    assert receivers[2].symbol_errors == 2 and receivers[2].lock_losses == 0


def test_lane_id_copies_that_differ_keep_the_lane_id():
    transmitter, real = sent_pairs(6 * INTERVAL)
    flips = {}
    for lane, (number, bit) in {3: (2, 130), 0: (3, 131), 1: (3, 141), 2: (4, 140)}.items():
        markers = [index for index, kind in enumerate(transmitter.kinds[lane]) if kind == "marker"]
        flips[lane] = [256 * markers[number] + bit]
    receivers, pairs, first = delivered(transmitter, real, flips=flips)
    assert len(pairs) == len(real) - first
    for physical, receiver in enumerate(receivers):
        source = (1, 3, 0, 2)[physical]
        assert [entry[1] for entry in receiver.fifo if entry[0] == "marker"] == [source] * 6
        assert receiver.lane_id == source
        assert receiver.lock_losses == 0 and receiver.symbol_errors == 0


def test_interval_change_applies_from_the_next_interval():
    transmitter = model.Transmitter(INTERVAL)
    for pair in range(3 * INTERVAL + 48):
        if pair == INTERVAL + 5:
            transmitter.set_interval(48)
        transmitter.send_pair(model.payload_beats(3, pair))
    kinds = [kind for kind in transmitter.kinds[1] if kind != "idle"]
    markers = [index for index, kind in enumerate(kinds) if kind == "marker"]
    gaps = [later - earlier - 1 for earlier, later in zip(markers, markers[1:])]
    assert gaps == [INTERVAL * 85 // 8, INTERVAL * 85 // 8, 48 * 85 // 8]


def test_interval_change_loses_lock_at_most_once():
    transmitter = model.Transmitter(INTERVAL)
    for pair in range(12 * 48):
        if pair == 3 * INTERVAL + 7:
            transmitter.set_interval(48)
        transmitter.send_pair(model.payload_beats(4, pair))
    # the new length reaches the receiver in the interval before the change,
    # where it loses lock once, or in the interval that the change opens
    losses = []
    for change_word in (3 * (INTERVAL * 85 // 8 + 1) - 100, 3 * (INTERVAL * 85 // 8 + 1) + 120):
        for lane, delay in enumerate((0, 300, 77, 1000)):
            receiver = model.LaneReceiver(INTERVAL)
            raw_words = model.line_words(transmitter.words[lane], delay, None, (), model.IDLE)
            for index, raw in enumerate(raw_words):
                if index == change_word:
                    receiver.set_interval(48)
                receiver.push(raw)
            assert receiver.state == "locked"
            losses.append(receiver.lock_losses)
    assert losses == [1] * model.LANES + [0] * model.LANES


# ---------------------------------------------------------------- resets and registers
def test_test_mode_releases_a_held_transmit_unit():
    pins = {"tx_rst_n": False}
    assert model.units_in_reset(pins)["transmit"]
    released = model.units_in_reset(pins, test_mode=True)
    assert not any(released.values())
    assert model.reset_status(pins) == 0x02
    assert model.access_refused_in_reset(0x110, pins)
    assert not model.access_refused_in_reset(0x100, pins)
    assert model.units_in_reset(pins, test_mode=False)["transmit"]


def test_overlapping_resets_release_at_the_later_pin():
    both = {"core_rst_n": False, "tx_rst_n": False}
    assert model.units_in_reset(both)["transmit"]
    assert model.units_in_reset({"core_rst_n": False})["transmit"]
    assert model.reset_status({"core_rst_n": False}) == 0x3F
    assert model.reset_status({"rx_rst_n1": False}) == 0x08
    assert model.reset_status({"rx_rst_n3": False}) == 0x20
    units = model.units_in_reset({"rx_rst_n2": False})
    assert not units["transmit"] and units["receive2"] and not units["receive1"]
    assert model.access_refused_in_reset(model.REG_DESKEW_ERRORS, {"core_rst_n": False, "apb_rst_n": True})
    assert not model.access_refused_in_reset(model.REG_DESKEW_ERRORS, {"rx_rst_n1": False})


def test_configuration_taken_in_reset_after_a_stopped_clock():
    copy = model.HeldConfiguration(0x1)
    held = 0x0
    assert copy.cycle(held, in_reset=False, change_arrived=False) == 0x1
    assert copy.cycle(held, in_reset=True, change_arrived=False) == 0x0
    copy = model.HeldConfiguration(0x1)
    for _ in range(4):
        copy.cycle(held, in_reset=True, change_arrived=False)
    assert copy.value == held


def test_counter_stops_at_its_limit_and_counts_after_a_clear():
    counter = model.Counter()
    counter.value = model.COUNTER_LIMIT - 1
    assert counter.cycle(events=3) == model.COUNTER_LIMIT
    assert counter.cycle(events=1) == model.COUNTER_LIMIT
    assert counter.cycle(events=1, clear=True) == 1
    assert counter.cycle(events=2) == 3
    assert counter.cycle(events=1, reset=True) == 0


# ---------------------------------------------------------------- refusals
def test_register_values_below_smallest_are_refused():
    assert model.smallest_interval(128) == 32 and model.smallest_interval(256) == 56
    assert model.interval_from_register(4) == 32
    with pytest.raises(ValueError):
        model.interval_from_register(3)
    with pytest.raises(ValueError):
        model.lane_map_fields(0x00)


def test_corrupted_data_word_is_caught():
    transmitter, real = sent_pairs(4 * INTERVAL)
    data = [index for index, kind in enumerate(transmitter.kinds[3]) if kind == "data"]
    flips = {3: [256 * data[500] + 17]}
    with pytest.raises(model.ModelMismatch):
        delivered(transmitter, real, delays=(0, 0, 0, 0), swap=(0, 1, 2, 3), flips=flips)


def test_vectors_match_the_model(tmp_path):
    model.write_vectors(tmp_path)
    committed = pathlib.Path(__file__).resolve().parent / "cases"
    for name in ("payload.hex", "rx_beats.hex", "lanes.hex"):
        assert (tmp_path / name).read_text() == (committed / name).read_text()
