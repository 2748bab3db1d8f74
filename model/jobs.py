"""Job-level model: kernel store, accumulator banks, schedules and beats."""

from collections import Counter
from dataclasses import dataclass, field
from typing import Dict, List, NamedTuple, Optional, Sequence, Tuple

from .numerics import (
    Accumulator,
    accumulator_add,
    accumulator_round,
    accumulator_unpack,
    lane_dot,
)

# Job kinds
KERNEL_LOAD = 0
DX_TILE = 1
DW_TILE = 2
DRAIN = 3
CLEAR = 4

CHANNELS = 16
TAPS = 9
KERNEL_SLOTS = 7
MAX_ROW_PIXELS = 32
KERNEL_WORDS = 256
ACCUMULATOR_BANKS = 4
ACCUMULATOR_WORDS = 128
DRAIN_BEATS = TAPS * 2
SUPPORTED_LANES = (2, 4)


class ModelError(Exception):
    pass


def bf16_of(beat: int, channel: int) -> int:
    return (beat >> (16 * channel)) & 0xFFFF


def beat_of(values: Sequence[int], width: int) -> int:
    beat = 0
    for index, value in enumerate(values):
        beat |= (value & ((1 << width) - 1)) << (width * index)
    return beat


# Descriptor

@dataclass
class Descriptor:
    kind: int
    slot: int = 0
    clear_after_drain: bool = False
    height: int = 1
    width: int = 1
    halo_top: bool = False
    halo_bottom: bool = False
    halo_left: bool = False
    halo_right: bool = False

    @classmethod
    def decode(cls, bits: int) -> "Descriptor":
        return cls(
            kind=bits & 0x7,
            slot=(bits >> 4) & 0x7,
            clear_after_drain=bool((bits >> 7) & 1),
            height=((bits >> 8) & 0x1F) + 1,
            width=((bits >> 16) & 0x1F) + 1,
            halo_top=bool((bits >> 24) & 1),
            halo_bottom=bool((bits >> 25) & 1),
            halo_left=bool((bits >> 26) & 1),
            halo_right=bool((bits >> 27) & 1),
        )

    def encode(self) -> int:
        if not (1 <= self.height <= 32 and 1 <= self.width <= 32):
            raise ModelError("tile height and width are 1 to 32")
        return (
            (self.kind & 0x7)
            | (self.slot & 0x7) << 4
            | int(self.clear_after_drain) << 7
            | (self.height - 1) << 8
            | (self.width - 1) << 16
            | int(self.halo_top) << 24
            | int(self.halo_bottom) << 25
            | int(self.halo_left) << 26
            | int(self.halo_right) << 27
        )

    def is_tile(self) -> bool:
        return self.kind in (DX_TILE, DW_TILE)

    def input_width(self) -> int:
        return self.width + int(self.halo_left) + int(self.halo_right)

    def input_height(self) -> int:
        return self.height + int(self.halo_top) + int(self.halo_bottom)

    def valid(self) -> bool:
        if self.kind > CLEAR or self.slot >= KERNEL_SLOTS:
            return False
        if self.is_tile() and self.input_width() > MAX_ROW_PIXELS:
            return False
        return True

    def input_beat_count(self) -> int:
        if self.kind == KERNEL_LOAD:
            return TAPS
        if self.kind == DX_TILE:
            return self.input_height() * self.input_width()
        if self.kind == DW_TILE:
            return self.input_height() * self.input_width() + self.height * self.width
        return 0

    def output_beat_count(self) -> int:
        if self.kind == DX_TILE:
            return 2 * self.height * self.width
        if self.kind == DRAIN:
            return DRAIN_BEATS
        return 0


# Accumulator bank

class Update(NamedTuple):
    bank: int
    word: int
    half: int
    value: int
    cycle: int
    channel: int
    tap: int


def accumulator_address(slot: int, tap: int, channel: int) -> Tuple[int, int, int]:
    """Returns (bank, word, half) of one channel's tap in an accumulator slot."""
    bank = channel % 4
    word = (slot * TAPS + tap) * 2 + channel // 8
    half = (channel // 4) % 2
    return bank, word, half


class AccumulatorBank:
    """One 128-word bank with its read-modify-write adder.

    An update whose (word, half) equals that of the bank's previous update
    takes that update's unrounded sum as its operand. Any other update reads
    the rounded value held in the bank. Undefined words (None) raise, because
    the SRAM holds nothing defined until a clear or a clearing drain.
    """

    def __init__(self) -> None:
        self.halves: List[List[Optional[int]]] = [[None, None] for _ in range(ACCUMULATOR_WORDS)]
        self.previous: Optional[Tuple[int, int, Accumulator]] = None

    def read(self, word: int, half: int) -> int:
        value = self.halves[word][half]
        if value is None:
            raise ModelError(f"accumulator word {word} half {half} read before it was written")
        return value

    def update(self, word: int, half: int, lane_sum: int) -> None:
        if self.previous is not None and self.previous[:2] == (word, half):
            operand = self.previous[2]
        else:
            operand = accumulator_unpack(self.read(word, half))
        total = accumulator_add(operand, accumulator_unpack(lane_sum))
        self.halves[word][half] = accumulator_round(total)
        self.previous = (word, half, total)

    def write_zero(self, word: int) -> None:
        self.halves[word] = [0, 0]

    def forget(self) -> None:
        self.previous = None


# Machine state

@dataclass
class MachineState:
    kernel_words: List[Optional[int]] = field(default_factory=lambda: [None] * KERNEL_WORDS)
    banks: List[AccumulatorBank] = field(
        default_factory=lambda: [AccumulatorBank() for _ in range(ACCUMULATOR_BANKS)]
    )

    def flipped_kernel(self, slot: int, channel: int) -> List[int]:
        """Returns the nine flipped taps of one channel (tap k holds K tap 8 - k)."""
        taps = []
        for k in range(TAPS):
            word = self.kernel_words[(slot * TAPS + k) * 4 + channel // 4]
            if word is None:
                raise ModelError(f"kernel slot {slot} read before it was loaded")
            taps.append((word >> (16 * (channel % 4))) & 0xFFFF)
        return taps

    def forget_previous_updates(self) -> None:
        for bank in self.banks:
            bank.forget()


class OutputBeat(NamedTuple):
    data: int
    user: int
    last: int


@dataclass
class JobResult:
    outputs: List[OutputBeat]
    updates: List[Update]


def finish_beats(datas: List[int], user: int) -> List[OutputBeat]:
    return [OutputBeat(data, user, int(index == len(datas) - 1)) for index, data in enumerate(datas)]


# Kernel load

def run_kernel_load(state: MachineState, job: Descriptor, beats: Sequence[int]) -> None:
    for tap, beat in enumerate(beats):
        flipped = TAPS - 1 - tap
        for quad in range(4):
            word = (beat >> (64 * quad)) & ((1 << 64) - 1)
            state.kernel_words[(job.slot * TAPS + flipped) * 4 + quad] = word


# Tiles

def padded_grid(height: int, width: int) -> List[List[List[int]]]:
    """Returns a zero grid [channel][y + 1][x + 1] for y in -1..height, x in -1..width."""
    return [[[0] * (width + 2) for _ in range(height + 2)] for _ in range(CHANNELS)]


def fill_row(grid, job: Descriptor, y: int, beats: Sequence[int]) -> None:
    first_x = -1 if job.halo_left else 0
    for index, beat in enumerate(beats):
        x = first_x + index
        for channel in range(CHANNELS):
            grid[channel][y + 1][x + 1] = bf16_of(beat, channel)


def run_dx_tile(state: MachineState, job: Descriptor, beats: Sequence[int]) -> List[OutputBeat]:
    # output gradients with their halo
    gradients = padded_grid(job.height, job.width)
    row_width = job.input_width()
    first_y = -1 if job.halo_top else 0
    for row in range(job.input_height()):
        fill_row(gradients, job, first_y + row, beats[row * row_width:(row + 1) * row_width])

    kernels = [state.flipped_kernel(job.slot, channel) for channel in range(CHANNELS)]

    # one lane dot product per pixel and channel
    datas = []
    for y in range(job.height):
        for x in range(job.width):
            values = []
            for channel in range(CHANNELS):
                grid = gradients[channel]
                window = [grid[y + i][x + j] for i in range(3) for j in range(3)]
                values.append(lane_dot(window, kernels[channel]))
            datas.append(beat_of(values[:8], 32))
            datas.append(beat_of(values[8:], 32))
    return finish_beats(datas, 0)


def dw_issue_order(height: int, width: int, lanes: int):
    """Yields (cycle, band, group, block, tap) in issue order of a dW tile."""
    if lanes not in SUPPORTED_LANES:
        raise ModelError(f"LANES must be one of {SUPPORTED_LANES}")
    bands = (height + 2) // 3
    blocks = (width + 2) // 3
    cycle = 0
    for band in range(bands):
        for group in range(CHANNELS // lanes):
            for block in range(blocks):
                taps = range(TAPS) if block % 2 == 0 else range(TAPS - 1, -1, -1)
                for tap in taps:
                    yield cycle, band, group, block, tap
                    cycle += 1


def split_dw_input(job: Descriptor, beats: Sequence[int]):
    activations = padded_grid(job.height, job.width)
    gradients = padded_grid(job.height, job.width)
    row_width = job.input_width()
    position = 0

    def take(count):
        nonlocal position
        taken = beats[position:position + count]
        position += count
        return taken

    if job.halo_top:
        fill_row(activations, job, -1, take(row_width))
    for y in range(job.height):
        fill_row(activations, job, y, take(row_width))
        for x, beat in enumerate(take(job.width)):
            for channel in range(CHANNELS):
                gradients[channel][y + 1][x + 1] = bf16_of(beat, channel)
    if job.halo_bottom:
        fill_row(activations, job, job.height, take(row_width))
    return activations, gradients


def dw_block_sum(activations, gradients, job: Descriptor, channel: int, band: int, block: int, tap: int) -> int:
    """Lane sum of one tap over the nine pixels of one block.

    Pixels past the tile's last row or column give zero products whatever the
    activation there, so both operands are taken as zero.
    """
    i, j = divmod(tap, 3)
    x_grid = activations[channel]
    dy_grid = gradients[channel]
    a_values = []
    b_values = []
    for py in range(3):
        for px in range(3):
            y = 3 * band + py
            x = 3 * block + px
            if y < job.height and x < job.width:
                a_values.append(x_grid[y + i][x + j])
                b_values.append(dy_grid[y + 1][x + 1])
            else:
                a_values.append(0)
                b_values.append(0)
    return lane_dot(a_values, b_values)


def run_dw_tile(state: MachineState, job: Descriptor, beats: Sequence[int], lanes: int) -> List[Update]:
    activations, gradients = split_dw_input(job, beats)
    updates = []
    for cycle, band, group, block, tap in dw_issue_order(job.height, job.width, lanes):
        for lane in range(lanes):
            channel = lanes * group + lane
            bank, word, half = accumulator_address(job.slot, tap, channel)
            value = dw_block_sum(activations, gradients, job, channel, band, block, tap)
            state.banks[bank].update(word, half, value)
            updates.append(Update(bank, word, half, value, cycle, channel, tap))
    return updates


# Drain and clear

def run_drain(state: MachineState, job: Descriptor) -> List[OutputBeat]:
    state.forget_previous_updates()
    datas = []
    for tap in range(TAPS):
        for pair in range(2):
            word = (job.slot * TAPS + tap) * 2 + pair
            values = [state.banks[j % 4].read(word, j // 4) for j in range(8)]
            datas.append(beat_of(values, 32))
            if job.clear_after_drain:
                for bank in state.banks:
                    bank.write_zero(word)
    return finish_beats(datas, 1)


def run_clear(state: MachineState, job: Descriptor) -> None:
    state.forget_previous_updates()
    for word in range(job.slot * TAPS * 2, (job.slot + 1) * TAPS * 2):
        for bank in state.banks:
            bank.write_zero(word)


# Job entry point

def run_job(state: MachineState, descriptor: int, beats: Sequence[int], lanes: int = 4) -> JobResult:
    """Runs one job on the state, which it updates in place.

    The input beats are 256-bit integers in stream order. Invalid descriptors
    and wrong beat counts raise, because the design refuses the first at the
    doorbell and the second is a testbench fault.
    """
    job = Descriptor.decode(descriptor)
    if not job.valid():
        raise ModelError(f"descriptor {descriptor:#010x} is refused at the doorbell")
    if len(beats) != job.input_beat_count():
        raise ModelError(f"job takes {job.input_beat_count()} input beats, got {len(beats)}")

    outputs: List[OutputBeat] = []
    updates: List[Update] = []
    if job.kind == KERNEL_LOAD:
        run_kernel_load(state, job, beats)
    elif job.kind == DX_TILE:
        outputs = run_dx_tile(state, job, beats)
    elif job.kind == DW_TILE:
        updates = run_dw_tile(state, job, beats, lanes)
    elif job.kind == DRAIN:
        outputs = run_drain(state, job)
    else:
        run_clear(state, job)
    return JobResult(outputs, updates)


# Update distances

def same_address_distances(updates: Sequence[Update]) -> Dict[int, Counter]:
    """Counts, per bank, the cycle distance from each update to the previous
    update of the same word and half in that bank."""
    last_cycle: Dict[Tuple[int, int, int], int] = {}
    counts: Dict[int, Counter] = {bank: Counter() for bank in range(ACCUMULATOR_BANKS)}
    for update in sorted(updates, key=lambda item: (item.cycle, item.bank)):
        address = (update.bank, update.word, update.half)
        if address in last_cycle:
            counts[update.bank][update.cycle - last_cycle[address]] += 1
        last_cycle[address] = update.cycle
    return counts


def bank_sequences(updates: Sequence[Update]) -> Dict[int, List[Update]]:
    sequences: Dict[int, List[Update]] = {bank: [] for bank in range(ACCUMULATOR_BANKS)}
    for update in sorted(updates, key=lambda item: (item.cycle, item.bank)):
        sequences[update.bank].append(update)
    return sequences
