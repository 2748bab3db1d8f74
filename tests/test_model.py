"""Tests of the reference model and of the case files it writes."""

import json
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import make_cases  # noqa: E402
from model.jobs import (  # noqa: E402
    CHANNELS,
    CLEAR,
    DRAIN,
    DW_TILE,
    DX_TILE,
    KERNEL_LOAD,
    TAPS,
    AccumulatorBank,
    Descriptor,
    MachineState,
    ModelError,
    accumulator_address,
    bank_sequences,
    beat_of,
    bf16_of,
    dw_issue_order,
    run_job,
    same_address_distances,
)
from model.maps import direct_dx, exact_dw, exact_dx, map_dw, map_dx  # noqa: E402
from model.numerics import (  # noqa: E402
    QUIET_NAN,
    accumulator_add,
    accumulator_round,
    accumulator_unpack,
    bf16_to_float,
    fp32_to_float,
    lane_dot,
)

CASES = ROOT / "tests" / "cases"


def hand_cases(name):
    return json.loads((CASES / name).read_text())["cases"]


def operands(values):
    return [int(value, 16) for value in values] + [0] * (TAPS - len(values))


def random_bf16(rng, center, spread):
    exponent = min(254, max(1, center + rng.randint(-spread, spread)))
    return rng.getrandbits(1) << 15 | exponent << 7 | rng.getrandbits(7)


def random_beats(rng, count, spread=6):
    return [beat_of([random_bf16(rng, 127, spread) for _ in range(CHANNELS)], 16) for _ in range(count)]


def exact_fp32(value: Fraction) -> int:
    """Nearest-even FP32 of an exact value, subnormals flushed after rounding."""
    if value == 0:
        return 0
    negative = value < 0
    magnitude = abs(value)
    exponent = math.floor(math.log2(magnitude))
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    kept = math.floor(scaled)
    remainder = scaled - kept
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and kept % 2):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    biased = exponent + 127
    if biased >= 255:
        return 0x7F800000 | (negative << 31)
    if biased <= 0:
        return 0
    return negative << 31 | biased << 23 | (kept & 0x7FFFFF)


# Lane dot product

@pytest.mark.parametrize("case", hand_cases("dot_hand.json"), ids=lambda case: case["name"])
def test_dot_hand_case(case):
    assert lane_dot(operands(case["a"]), operands(case["b"])) == int(case["expected"], 16)


def test_dot_matches_exact_rounding_when_window_cuts_nothing():
    # Keys within 20 of the largest keep every product bit in the window.
    rng = random.Random(1)
    for _ in range(3000):
        center = rng.choice([127, 127, 70, 190])
        a = [random_bf16(rng, center, 5) for _ in range(TAPS)]
        b = [random_bf16(rng, 127, 5) for _ in range(TAPS)]
        exact = sum(Fraction(bf16_to_float(x)) * Fraction(bf16_to_float(y)) for x, y in zip(a, b))
        assert lane_dot(a, b) == exact_fp32(exact)


def test_dot_is_free_of_operand_order_and_sign_symmetric():
    rng = random.Random(2)
    for _ in range(1000):
        a = [random_bf16(rng, 127, 30) for _ in range(TAPS)]
        b = [random_bf16(rng, 127, 30) for _ in range(TAPS)]
        result = lane_dot(a, b)
        order = list(range(TAPS))
        rng.shuffle(order)
        assert lane_dot([a[i] for i in order], [b[i] for i in order]) == result
        assert lane_dot(b, a) == result
        negated = lane_dot([value ^ 0x8000 for value in a], b)
        if result in (0, QUIET_NAN):
            assert negated == result
        else:
            assert negated == result ^ 0x80000000


def test_dot_truncation_stays_within_window_error():
    rng = random.Random(3)
    for _ in range(2000):
        a = [random_bf16(rng, 127, 20) for _ in range(TAPS)]
        b = [random_bf16(rng, 127, 20) for _ in range(TAPS)]
        terms = [bf16_to_float(x) * bf16_to_float(y) for x, y in zip(a, b)]
        largest = max(abs(term) for term in terms)
        error = abs(fp32_to_float(lane_dot(a, b)) - math.fsum(terms))
        # nine truncations below 2^-34 of the window top, then one rounding
        assert error <= 9 * largest * 2.0 ** -33 + abs(math.fsum(terms)) * 2.0 ** -24


# Accumulator arithmetic

@pytest.mark.parametrize("case", hand_cases("acc_hand.json"), ids=lambda case: case["name"])
def test_acc_hand_case(case):
    bank, first, second = (int(case[key], 16) for key in ("bank", "y1", "y2"))
    total = accumulator_add(accumulator_unpack(bank), accumulator_unpack(first))
    first_result = accumulator_round(total)
    chained = accumulator_round(accumulator_add(total, accumulator_unpack(second)))
    unchained = accumulator_round(accumulator_add(accumulator_unpack(first_result), accumulator_unpack(second)))
    assert first_result == int(case["r1"], 16)
    assert chained == int(case["r2"], 16)
    assert unchained == int(case["r2_unchained"], 16)


def test_acc_add_matches_exact_rounding_for_small_shifts():
    # Unpacked mantissas have eight zero bits at the bottom, so shifts up to 8 lose nothing.
    rng = random.Random(4)
    for _ in range(3000):
        exponent = rng.randint(9, 252)
        x = rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)
        y = rng.getrandbits(1) << 31 | (exponent + rng.randint(-8, 2)) << 23 | rng.getrandbits(23)
        exact = Fraction(fp32_to_float(x)) + Fraction(fp32_to_float(y))
        result = accumulator_round(accumulator_add(accumulator_unpack(x), accumulator_unpack(y)))
        assert result == exact_fp32(exact)


def test_bank_chains_only_on_previous_update():
    one, tiny = 0x3F800000, 0x33800000
    bank = AccumulatorBank()
    bank.halves[0] = [one, one]
    bank.halves[1] = [0, 0]

    # same address twice in a row chains unrounded
    bank.update(0, 0, tiny)
    bank.update(0, 0, tiny)
    assert bank.read(0, 0) == 0x3F800001

    # A, B, A reads the rounded value
    bank.update(0, 1, tiny)
    bank.update(1, 0, tiny)
    bank.update(0, 1, tiny)
    assert bank.read(0, 1) == one

    # the other half of one word never chains
    bank.halves[2] = [one, one]
    bank.update(2, 0, tiny)
    bank.update(2, 1, tiny)
    assert bank.read(2, 1) == one

    # forgetting breaks a chain
    bank.halves[3] = [one, one]
    bank.update(3, 0, tiny)
    bank.forget()
    bank.update(3, 0, tiny)
    assert bank.read(3, 0) == one


def test_unwritten_words_raise():
    state = MachineState()
    with pytest.raises(ModelError):
        run_job(state, Descriptor(DRAIN, 0).encode(), [])
    with pytest.raises(ModelError):
        run_job(state, Descriptor(DX_TILE, 0).encode(), [0])


# Jobs

def test_descriptor_fields_and_refusals():
    job = Descriptor(DW_TILE, 5, height=32, width=30, halo_top=True, halo_left=True, halo_right=True)
    bits = job.encode()
    assert bits == 2 | 5 << 4 | 31 << 8 | 29 << 16 | 1 << 24 | 1 << 26 | 1 << 27
    assert Descriptor.decode(bits) == job
    assert job.valid()
    assert not Descriptor(5).valid()
    assert not Descriptor(CLEAR, 7).valid()
    assert not Descriptor(DX_TILE, 0, width=31, halo_left=True, halo_right=True).valid()
    with pytest.raises(ModelError):
        run_job(MachineState(), Descriptor(5).encode(), [])
    with pytest.raises(ModelError):
        run_job(MachineState(), Descriptor(KERNEL_LOAD, 0).encode(), [0] * 8)


def test_kernel_load_stores_flipped_taps():
    state = MachineState()
    beats = [beat_of([tap << 8 | channel for channel in range(CHANNELS)], 16) for tap in range(TAPS)]
    run_job(state, Descriptor(KERNEL_LOAD, 3).encode(), beats)
    for k in range(TAPS):
        for quad in range(4):
            word = state.kernel_words[(3 * TAPS + k) * 4 + quad]
            for j in range(4):
                assert (word >> (16 * j)) & 0xFFFF == (8 - k) << 8 | (4 * quad + j)


@pytest.mark.parametrize("halos", [(0, 0, 0, 0), (1, 1, 1, 1), (1, 0, 0, 1), (0, 1, 1, 0)])
def test_dx_tile_against_windows(halos):
    rng = random.Random(5)
    height, width = 5, 7
    top, bottom, left, right = halos
    kernel = random_beats(rng, TAPS)
    job = Descriptor(DX_TILE, 2, height=height, width=width, halo_top=bool(top), halo_bottom=bool(bottom),
                     halo_left=bool(left), halo_right=bool(right))
    beats = random_beats(rng, job.input_beat_count())
    state = MachineState()
    run_job(state, Descriptor(KERNEL_LOAD, 2).encode(), kernel)
    outputs = run_job(state, job.encode(), beats, lanes=4).outputs
    assert outputs == run_job(state, job.encode(), beats, lanes=2).outputs
    assert len(outputs) == 2 * height * width
    assert [beat.user for beat in outputs] == [0] * len(outputs)
    assert [beat.last for beat in outputs] == [0] * (len(outputs) - 1) + [1]

    row_width = width + left + right

    def gradient(channel, y, x):
        row, column = y + top, x + left
        if 0 <= row < height + top + bottom and 0 <= column < row_width:
            return bf16_of(beats[row * row_width + column], channel)
        return 0

    for y in range(height):
        for x in range(width):
            for channel in range(CHANNELS):
                window = [gradient(channel, y + i - 1, x + j - 1) for i in range(3) for j in range(3)]
                taps = [bf16_of(kernel[8 - k], channel) for k in range(TAPS)]
                beat = outputs[2 * (y * width + x) + channel // 8].data
                assert (beat >> (32 * (channel % 8))) & 0xFFFFFFFF == lane_dot(window, taps)


def run_dw(height, width, lanes, seed=6, halos=(False,) * 4, bank_class=AccumulatorBank):
    rng = random.Random(seed)
    job = Descriptor(DW_TILE, 1, height=height, width=width, halo_top=halos[0], halo_bottom=halos[1],
                     halo_left=halos[2], halo_right=halos[3])
    state = MachineState(banks=[bank_class() for _ in range(4)])
    run_job(state, Descriptor(CLEAR, 1).encode(), [])
    updates = run_job(state, job.encode(), random_beats(rng, job.input_beat_count()), lanes).updates
    drained = run_job(state, Descriptor(DRAIN, 1).encode(), []).outputs
    return updates, drained


@pytest.mark.parametrize("shape", [(32, 32), (5, 7), (4, 28), (1, 1), (7, 10), (3, 4), (2, 12)])
def test_dw_results_do_not_depend_on_lanes(shape):
    halos = (True, False, shape[1] <= 30, shape[1] <= 30)
    four_updates, four_drained = run_dw(*shape, lanes=4, halos=halos)
    two_updates, two_drained = run_dw(*shape, lanes=2, halos=halos)
    assert four_drained == two_drained

    def sequence(updates):
        return {bank: [(u.word, u.half, u.value) for u in items] for bank, items in bank_sequences(updates).items()}

    assert sequence(four_updates) == sequence(two_updates)


def test_dw_issue_order_and_cycles():
    for lanes in (4, 2):
        order = list(dw_issue_order(32, 32, lanes))
        assert len(order) == 11 * 11 * 9 * 16 // lanes
        assert [entry[0] for entry in order] == list(range(len(order)))
    first_blocks = [entry[4] for entry in dw_issue_order(3, 6, 4)][:18]
    assert first_blocks == list(range(9)) + list(range(8, -1, -1))
    assert accumulator_address(6, 8, 15) == (3, 125, 1)
    assert accumulator_address(0, 0, 4) == (0, 0, 1)


def test_dw_update_distances_of_full_tile():
    updates, _ = run_dw(32, 32, lanes=4)
    distances = same_address_distances(updates)
    for bank in range(4):
        counts = distances[bank]
        assert counts[1] == 440
        assert counts[3] == counts[5] == 440
        assert counts[2] == counts[4] == counts[6] == 0
    assert sum(distances[bank][1] for bank in range(4)) == 1760

    # the pattern A, B, A never reaches one bank
    for items in bank_sequences(updates).values():
        addresses = [(u.word, u.half) for u in items]
        for index in range(2, len(addresses)):
            assert addresses[index] != addresses[index - 2] or addresses[index] == addresses[index - 1]


class WordKeyedBank(AccumulatorBank):
    """A faulty bank that chains on the word alone."""

    def update(self, word, half, lane_sum):
        if self.previous is not None and self.previous[0] == word:
            self.previous = (word, half, self.previous[2])
        super().update(word, half, lane_sum)


class UnchainedBank(AccumulatorBank):
    """A faulty bank that always reads the rounded value."""

    def update(self, word, half, lane_sum):
        self.forget()
        super().update(word, half, lane_sum)


def test_dw_catches_forwarding_faults():
    # W = 28 gives ten blocks, so each run ends on tap 0 next to the next group's tap 0.
    updates, good = run_dw(4, 28, lanes=4)
    turns = 0
    for items in bank_sequences(updates).values():
        for before, after in zip(items, items[1:]):
            if before.word == after.word and before.half != after.half:
                turns += 1
    assert turns > 0
    assert run_dw(4, 28, lanes=4, bank_class=WordKeyedBank)[1] != good
    assert run_dw(4, 28, lanes=4, bank_class=UnchainedBank)[1] != good


def test_drain_clear_and_clear():
    _, drained = run_dw(5, 7, lanes=4)
    assert len(drained) == 18
    assert [beat.user for beat in drained] == [1] * 18
    assert [beat.last for beat in drained] == [0] * 17 + [1]

    state = MachineState()
    run_job(state, Descriptor(CLEAR, 4).encode(), [])
    rng = random.Random(7)
    job = Descriptor(DW_TILE, 4, height=3, width=3)
    run_job(state, job.encode(), random_beats(rng, job.input_beat_count()))
    first = run_job(state, Descriptor(DRAIN, 4, clear_after_drain=True).encode(), []).outputs
    assert any(beat.data for beat in first)
    second = run_job(state, Descriptor(DRAIN, 4).encode(), []).outputs
    assert [beat.data for beat in second] == [0] * 18
    with pytest.raises(ModelError):
        run_job(state, Descriptor(DRAIN, 5).encode(), [])


# Maps larger than one tile

def random_map(rng, height, width, spread=4):
    return [[[random_bf16(rng, 127, spread) for _ in range(width)] for _ in range(height)] for _ in range(CHANNELS)]


def test_map_dx_is_bit_exact_with_direct_and_close_to_exact():
    rng = random.Random(8)
    gradients = random_map(rng, 40, 40)
    kernel = [[random_bf16(rng, 127, 4) for _ in range(TAPS)] for _ in range(CHANNELS)]
    jobs, tiled = map_dx(gradients, kernel)
    assert len(jobs) == 1 + 4
    assert tiled == direct_dx(gradients, kernel)
    exact = exact_dx(gradients, kernel)
    for channel in range(CHANNELS):
        for y in range(40):
            for x in range(40):
                value, scale = exact[channel][y][x]
                assert abs(fp32_to_float(tiled[channel][y][x]) - value) <= scale * 2.0 ** -22


def test_map_dw_is_close_to_exact_and_free_of_lanes():
    rng = random.Random(9)
    activations = random_map(rng, 40, 40)
    gradients = random_map(rng, 40, 40)
    jobs, tiled = map_dw(activations, gradients)
    assert len(jobs) == 1 + 4 + 1
    assert map_dw(activations, gradients, lanes=2)[1] == tiled
    exact = exact_dw(activations, gradients)
    for channel in range(CHANNELS):
        for tap in range(TAPS):
            value, scale = exact[channel][tap]
            # about 200 block sums per weight, each with a few roundings near 2^-24
            assert abs(fp32_to_float(tiled[channel][tap]) - value) <= scale * 2.0 ** -14


def test_small_tiles_of_a_map_agree():
    rng = random.Random(10)
    gradients = random_map(rng, 9, 11)
    activations = random_map(rng, 9, 11)
    kernel = [[random_bf16(rng, 127, 4) for _ in range(TAPS)] for _ in range(CHANNELS)]
    _, tiled = map_dx(gradients, kernel, tile_height=3, tile_width=4)
    assert tiled == direct_dx(gradients, kernel)
    _, weights = map_dw(activations, gradients, tile_height=4, tile_width=5)
    exact = exact_dw(activations, gradients)
    for channel in range(CHANNELS):
        for tap in range(TAPS):
            value, scale = exact[channel][tap]
            assert abs(fp32_to_float(weights[channel][tap]) - value) <= scale * 2.0 ** -18


# Case files

def case_lines(name):
    lines = (CASES / name).read_text().splitlines()
    assert lines[0] == make_cases.HEADER
    return lines[1:]


def test_case_files_are_current():
    for name, text in make_cases.case_files().items():
        assert (CASES / name).read_text() == text, f"{name} is stale, rerun python3 -m model.make_cases"


def test_dot_and_acc_files():
    hand = hand_cases("dot_hand.json")
    lines = case_lines("dot_cases.hex")
    assert len(lines) == make_cases.DOT_CASES
    for index, line in enumerate(lines):
        assert len(line) == 80
        a = [int(line[4 * i:4 * i + 4], 16) for i in range(TAPS)]
        b = [int(line[36 + 4 * i:40 + 4 * i], 16) for i in range(TAPS)]
        assert lane_dot(a, b) == int(line[72:], 16)
        if index < len(hand):
            assert int(line[72:], 16) == int(hand[index]["expected"], 16)

    lines = case_lines("acc_cases.hex")
    assert len(lines) == make_cases.ACC_CASES
    for line in lines:
        assert len(line) == 40
        bank, first, second, first_result, second_result = (int(line[8 * i:8 * i + 8], 16) for i in range(5))
        total = accumulator_add(accumulator_unpack(bank), accumulator_unpack(first))
        assert accumulator_round(total) == first_result
        assert accumulator_round(accumulator_add(total, accumulator_unpack(second))) == second_result


@pytest.mark.parametrize("name", ["jobs_dx_small.hex", "jobs_dw_small.hex", "jobs_specials.hex", "jobs_map.hex"])
def test_job_stream_replays(name):
    lines = case_lines(name)
    assert all(len(line) == 64 for line in lines)
    assert lines[-1] == "F" * 64
    state = MachineState()
    position = 0
    kinds = set()
    while lines[position] != "F" * 64:
        descriptor, input_count, output_count = (int(line, 16) for line in lines[position:position + 3])
        position += 3
        inputs = [int(line, 16) for line in lines[position:position + input_count]]
        position += input_count
        expected = [int(line, 16) for line in lines[position:position + output_count]]
        position += output_count
        assert descriptor < 1 << 32
        kinds.add(descriptor & 7)
        result = run_job(state, descriptor, inputs)
        assert [beat.data for beat in result.outputs] == expected
    assert position == len(lines) - 1
    if name != "jobs_dx_small.hex":
        assert DRAIN in kinds


@pytest.mark.parametrize("bank_class", [WordKeyedBank, UnchainedBank], ids=["word_keyed", "unchained"])
def test_dw_stream_catches_forwarding_faults(bank_class):
    lines = case_lines("jobs_dw_small.hex")
    state = MachineState(banks=[bank_class() for _ in range(4)])
    position = 0
    mismatches = 0
    while lines[position] != "F" * 64:
        descriptor, input_count, output_count = (int(line, 16) for line in lines[position:position + 3])
        position += 3
        inputs = [int(line, 16) for line in lines[position:position + input_count]]
        position += input_count
        expected = [int(line, 16) for line in lines[position:position + output_count]]
        position += output_count
        outputs = [beat.data for beat in run_job(state, descriptor, inputs).outputs]
        mismatches += sum(1 for got, want in zip(outputs, expected) if got != want)
    assert mismatches > 0
