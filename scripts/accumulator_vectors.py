#!/usr/bin/env python3
"""Cycle-by-cycle update streams for the accumulator unit testbench, with the model's results."""

import argparse
import json
import random
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.jobs import ACCUMULATOR_WORDS, AccumulatorBank  # noqa: E402
from model.numerics import accumulator_unpack  # noqa: E402

HAND_CASES = ROOT / "tests" / "cases" / "acc_hand.json"
SIGN = 0x80000000
LONGEST_DISTANCE = 8

# An update's write is presented four cycles after its issue, so the bank is
# idle (busy low) from the fifth cycle on.
WRITE_DELAY = 4

COLUMNS = "cycle reset update word half value result forget drain word expected clear word"


def fp32(sign, exponent, fraction):
    return (sign & 1) << 31 | (exponent & 0xFF) << 23 | (fraction & 0x7FFFFF)


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def is_special(bits):
    return exponent_of(bits) == 0xFF


class Stream:
    """One bank's input stream, one record a cycle, with the model's bank beside it."""

    def __init__(self, rng):
        self.rng = rng
        self.bank = AccumulatorBank()
        self.records = []
        self.pending_clears = {}
        self.last_cycle = {}
        self.previous_address = None
        self.last_update_cycle = -100
        self.histogram = Counter()
        self.updates = 0
        self.drained = 0

    @property
    def cycle(self):
        return len(self.records)

    def emit(self, **fields):
        record = {"reset": 0, "update": None, "forget": 0, "drain": None, "clear": None}
        record.update(fields)
        clear_word = self.pending_clears.pop(self.cycle, None)
        if clear_word is not None:
            assert record["clear"] is None and record["update"] is None
            record["clear"] = clear_word
        if record["drain"] is not None:
            word = record["drain"][0]
            record["drain"] = (word, self.word_value(word))
            self.drained += 1
        if record["clear"] is not None:
            self.bank.write_zero(record["clear"])
        self.records.append(record)

    def word_value(self, word):
        return self.bank.read(word, 1) << 32 | self.bank.read(word, 0)

    def idle(self):
        return self.cycle - self.last_update_cycle > WRITE_DELAY

    # Updates

    def legal(self, address):
        """False for A, B, A at distance 2, which misses the first write."""
        last = self.last_cycle.get(address)
        if last is None or last != self.cycle - 2:
            return True
        return self.records[-1]["update"] is None

    def update(self, address, value):
        assert self.legal(address), f"cycle {self.cycle}: A, B, A at distance 2"
        word, half = address
        last = self.last_cycle.get(address)
        if last is not None:
            distance = self.cycle - last
            key = distance if distance <= LONGEST_DISTANCE else LONGEST_DISTANCE + 1
            kind = "chained" if self.previous_address == address else "other"
            self.histogram[key, kind] += 1
        self.bank.update(word, half, value)
        result = self.bank.read(word, half)
        self.emit(update=(word, half, value, result))
        self.last_cycle[address] = self.cycle - 1
        self.previous_address = address
        self.last_update_cycle = self.cycle - 1
        self.updates += 1

    def bubble(self, count=1):
        for _ in range(count):
            self.emit()

    def settle(self):
        while not self.idle() or self.pending_clears:
            self.emit()

    # Drain, clear and reset, each with the bank idle

    def forget(self):
        self.settle()
        self.emit(forget=1)
        self.bank.forget()
        self.previous_address = None

    def drain(self, words, clear_after):
        self.forget()
        for word in words:
            if self.rng.random() < 0.1:
                self.bubble(self.rng.randint(1, 3))
            if clear_after:
                self.pending_clears[self.cycle + 2] = word
            self.emit(drain=(word,))
        self.settle()

    def clear(self, words):
        self.forget()
        for word in words:
            self.emit(clear=word)
        self.settle()

    def reset(self):
        self.settle()
        for _ in range(self.rng.randint(1, 4)):
            self.emit(reset=1)
        self.bank.forget()
        self.previous_address = None

    def write(self, path, seed):
        with open(path, "w") as out:
            out.write(f"# seed {seed}\n# {COLUMNS}\n")
            for cycle, record in enumerate(self.records):
                update = record["update"] or (0, 0, 0, 0)
                drain = record["drain"]
                clear = record["clear"]
                out.write(
                    f"{cycle} {record['reset']} {int(record['update'] is not None)} "
                    f"{update[0]:02x} {update[1]} {update[2]:08x} {update[3]:08x} "
                    f"{record['forget']} {int(drain is not None)} "
                    f"{drain[0] if drain else 0:02x} {drain[1] if drain else 0:016x} "
                    f"{int(clear is not None)} {clear or 0:02x}\n"
                )
            out.write("# end\n")


class Values:
    """Lane sums for one segment: mostly near one exponent, with edge cases mixed in."""

    KINDS = [
        ("near", 50),
        ("small", 10),
        ("tie", 7),
        ("cancel", 8),
        ("zero", 5),
        ("far", 6),
        ("large", 3),
        ("tiny", 3),
        ("special", 1),
    ]

    def __init__(self, rng, stream):
        self.rng = rng
        self.stream = stream
        roll = rng.random()
        if roll < 0.7:
            self.center = rng.randint(110, 145)
        elif roll < 0.8:
            self.center = rng.randint(1, 12)
        elif roll < 0.9:
            self.center = rng.randint(240, 254)
        else:
            self.center = rng.randint(20, 235)
        self.sign = rng.randint(0, 1)
        self.same_sign = rng.choice([0.5, 0.8, 1.0])
        self.specials = rng.random() < 0.3
        names = [name for name, _ in self.KINDS]
        weights = [weight if name != "special" or self.specials else 0 for name, weight in self.KINDS]
        self.names = names
        self.weights = weights

    def exponent(self, offset):
        return min(254, max(1, self.center + offset))

    def random_sign(self):
        return self.sign if self.rng.random() < self.same_sign else 1 - self.sign

    def pick(self, address):
        rng = self.rng
        kind = rng.choices(self.names, self.weights)[0]
        current = self.stream.bank.read(*address)
        if kind == "near":
            return fp32(self.random_sign(), self.exponent(rng.randint(-2, 2)), rng.getrandbits(23))
        if kind == "small":
            return fp32(rng.randint(0, 1), self.exponent(-rng.randint(6, 40)), rng.getrandbits(23))
        if kind == "tie":
            base = exponent_of(current) if 0 < exponent_of(current) < 0xFF else self.center
            fraction = rng.choice([0, 0, 0x400000, 1])
            return fp32(rng.randint(0, 1), min(254, max(1, base - rng.choice([23, 24, 24, 25]))), fraction)
        if kind == "cancel":
            if is_special(current) or exponent_of(current) == 0:
                return fp32(self.random_sign(), self.center, rng.getrandbits(23))
            flip = rng.choice([0, 0, 1, 0x100])
            return (current ^ SIGN) ^ flip
        if kind == "zero":
            return rng.choice([0, SIGN, rng.randint(1, 0x7FFFFF), SIGN | rng.randint(1, 0x7FFFFF), 0x807FFFFF])
        if kind == "far":
            return fp32(rng.randint(0, 1), rng.randint(1, 254), rng.getrandbits(23))
        if kind == "large":
            return fp32(self.random_sign(), rng.randint(250, 254), rng.getrandbits(23) | rng.choice([0, 0x7FFFFF]))
        if kind == "tiny":
            return fp32(rng.randint(0, 1), rng.randint(1, 4), rng.getrandbits(23))
        return rng.choice([0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF])


# Segments

def pick_words(rng, count):
    first = rng.randrange(ACCUMULATOR_WORDS)
    if rng.random() < 0.5:
        return [(first + index) % ACCUMULATOR_WORDS for index in range(count)]
    return rng.sample(range(ACCUMULATOR_WORDS), count)


def pool_of(rng, words):
    addresses = [(word, half) for word in words for half in (0, 1)]
    count = rng.randint(1, len(addresses))
    return rng.sample(addresses, count)


def update_or_bubble(stream, values, address):
    if stream.legal(address):
        stream.update(address, values.pick(address))
    else:
        stream.bubble()


def schedule_segment(stream, values, rng, start):
    """dW-like runs: taps 0..8 and 8..0 by block, then the next group in the other half or pair."""
    slot_base = rng.randrange(0, ACCUMULATOR_WORDS - 17, 2)
    groups = [(pair, half) for pair in (0, 1) for half in (0, 1)]
    first_group = rng.randrange(4)
    bubble_rate = rng.choice([0.0, 0.05, 0.2, 0.5])
    boundary_rate = rng.choice([0.0, 0.5, 1.0])
    for group in range(first_group, first_group + rng.randint(1, 4)):
        pair, half = groups[group % 4]
        blocks = rng.randint(1, 6)
        for block in range(blocks):
            taps = range(9) if block % 2 == 0 else range(8, -1, -1)
            if block > 0 and rng.random() < boundary_rate:
                stream.bubble(rng.randint(1, 6))
            for tap in taps:
                if rng.random() < bubble_rate:
                    stream.bubble(rng.randint(1, 6))
                address = (slot_base + tap * 2 + pair, half)
                if start is not None and stream.legal(start):
                    stream.update(start, values.pick(start))
                    start = None
                update_or_bubble(stream, values, address)
    return {slot_base + tap * 2 + pair for tap in range(9) for pair in (0, 1)}


def random_segment(stream, values, rng, start):
    """Bursts and sparse stretches over a small pool of addresses."""
    words = pick_words(rng, rng.randint(1, 3))
    pool = pool_of(rng, words)
    if start is not None:
        pool.append(start)
        words.append(start[0])
        stream.update(start, values.pick(start))
    for _ in range(rng.randint(2, 6)):
        dense = rng.random() < 0.5
        for _ in range(rng.randint(10, 60)):
            if not dense and rng.random() < 0.5:
                stream.bubble(rng.randint(1, 6))
            legal = [address for address in pool if stream.legal(address)]
            if legal:
                address = rng.choice(legal)
                stream.update(address, values.pick(address))
            else:
                stream.bubble()
    return set(words)


def distance_segment(stream, values, rng, start):
    """Pairs of updates to one address at each distance 1 to 8, with bubbles or other updates between."""
    words = pick_words(rng, rng.randint(1, 3))
    pool = pool_of(rng, words)
    if len(pool) == 1:
        pool.append((pool[0][0], 1 - pool[0][1]))
    if start is not None:
        pool.append(start)
        words.append(start[0])
    between_rate = rng.choice([0.0, 0.5, 1.0])
    for _ in range(rng.randint(8, 30)):
        distance = rng.randint(1, LONGEST_DISTANCE)
        target = start or rng.choice(pool)
        start = None
        if not stream.legal(target):
            stream.bubble()
        stream.update(target, values.pick(target))
        others = [address for address in pool if address != target]
        for _ in range(1, distance):
            wants_update = rng.random() < between_rate and distance > 2
            legal = [address for address in others if stream.legal(address)]
            if wants_update and legal:
                address = rng.choice(legal)
                stream.update(address, values.pick(address))
            else:
                stream.bubble()
        update_or_bubble(stream, values, target)
    return set(words)


def halves_segment(stream, values, rng, start):
    """Both halves of one word in random order, at one a cycle where the hazard rule allows."""
    word = rng.randrange(ACCUMULATOR_WORDS)
    words = {word}
    if start is not None:
        stream.update(start, values.pick(start))
        words.add(start[0])
    half = rng.randint(0, 1)
    for _ in range(rng.randint(20, 120)):
        roll = rng.random()
        if roll < 0.4:
            half = 1 - half
        elif roll < 0.55:
            stream.bubble(rng.randint(1, 6))
        update_or_bubble(stream, values, (word, half))
    return words


def hand_segment(stream, values, rng, start, cases):
    """A worked case: a preset update, then y1 and y2 chained, across bubbles or separated."""
    case = rng.choice(cases)
    word = rng.randrange(ACCUMULATOR_WORDS)
    address = (word, rng.randint(0, 1))
    other = (word, 1 - address[1])
    spare = ((word + 1) % ACCUMULATOR_WORDS, rng.randint(0, 1))
    words = {word, spare[0]}
    if start is not None:
        stream.update(start, values.pick(start))
        words.add(start[0])
    stream.settle()
    stream.clear([word])
    stream.update(address, case["bank"])
    stream.update(other, values.pick(other))
    stream.update(spare, values.pick(spare))
    stream.update(address, case["y1"])
    gap = rng.choice(["chained", "bubbles", "between"])
    distance = rng.randint(2, LONGEST_DISTANCE) if gap != "chained" else 1
    if gap == "between":
        distance = max(distance, 3)
    for position in range(1, distance):
        if gap == "between" and position in (1, 2):
            between = other if position == 1 else spare
            stream.update(between, values.pick(between))
        else:
            stream.bubble()
    stream.update(address, case["y2"])
    return words


def load_hand_cases():
    cases = json.loads(HAND_CASES.read_text())["cases"]
    return [{name: int(case[name], 16) for name in ("bank", "y1", "y2")} for case in cases]


# Model against the specification's worked example

def check_model():
    bank = AccumulatorBank()
    bank.write_zero(0)
    for value in (0x3F800000, 0x33800000):
        bank.update(0, 0, value)
    bank.forget()
    bank.update(0, 0, 0x33800000)
    unchained = bank.read(0, 0)
    bank.update(0, 0, 0x33800000)
    chained = bank.read(0, 0)
    if unchained != 0x3F800000 or chained != 0x3F800001:
        raise SystemExit(f"model gives {unchained:#010x} and {chained:#010x} for the worked chaining example")
    if accumulator_unpack(0x807FFFFF).mantissa != 0:
        raise SystemExit("model reads a subnormal bank pattern as nonzero")


def generate(seed, cycles):
    rng = random.Random(seed)
    stream = Stream(rng)
    cases = load_hand_cases()

    # Power-up: reset, then every word cleared
    stream.reset()
    stream.clear(range(ACCUMULATOR_WORDS))

    start = None
    segments = Counter()
    while stream.cycle < cycles:
        kind = rng.choices(["schedule", "random", "distance", "halves", "hand"], [3, 3, 4, 2, 1])[0]
        segments[kind] += 1
        values = Values(rng, stream)
        if kind == "schedule":
            words = schedule_segment(stream, values, rng, start)
        elif kind == "random":
            words = random_segment(stream, values, rng, start)
        elif kind == "distance":
            words = distance_segment(stream, values, rng, start)
        elif kind == "halves":
            words = halves_segment(stream, values, rng, start)
        else:
            words = hand_segment(stream, values, rng, start, cases)
        words = sorted(words)

        # The next segment may start on this one's last address, which must not chain across the drain or reset.
        start = stream.previous_address if rng.random() < 0.3 else None

        special = any(is_special(stream.bank.read(word, half)) for word in words for half in (0, 1))
        ending = rng.choices(["clearing_drain", "drain_then_clear", "drain", "clear"], [4, 2, 3, 1])[0]
        if special and ending == "drain":
            ending = "clearing_drain"
        if ending == "clear":
            stream.clear(words)
        else:
            stream.drain(rng.sample(words, len(words)), ending == "clearing_drain")
            if ending == "drain_then_clear":
                stream.clear(words)
        if rng.random() < 0.15:
            stream.reset()

    # Whole bank at the end
    stream.drain(range(ACCUMULATOR_WORDS), False)
    stream.bubble(2)
    return stream, segments


def print_histogram(seed, stream, segments):
    print(f"seed {seed}: {stream.cycle} cycles, {stream.updates} updates, {stream.drained} drained words")
    print("  segments: " + ", ".join(f"{name} {count}" for name, count in sorted(segments.items())))
    print("  same-address distance  previous update (S)  other updates between")
    for distance in range(1, LONGEST_DISTANCE + 2):
        label = str(distance) if distance <= LONGEST_DISTANCE else f"{LONGEST_DISTANCE + 1}+"
        chained = stream.histogram[distance, "chained"]
        other = stream.histogram[distance, "other"]
        print(f"  {label:>22}  {chained:>19}  {other:>21}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--cycles", type=int, default=20000, help="stream length before the final drain")
    args = parser.parse_args()

    check_model()
    stream, segments = generate(args.seed, args.cycles)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    stream.write(args.out, args.seed)
    print_histogram(args.seed, stream, segments)

    for distance in range(1, LONGEST_DISTANCE + 1):
        if stream.histogram[distance, "chained"] == 0:
            raise SystemExit(f"seed {args.seed}: no chained update at distance {distance}")
        if distance > 2 and stream.histogram[distance, "other"] == 0:
            raise SystemExit(f"seed {args.seed}: no update at distance {distance} with others between")
    if stream.histogram[2, "other"]:
        raise SystemExit(f"seed {args.seed}: A, B, A at distance 2 was generated")


if __name__ == "__main__":
    main()
