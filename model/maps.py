"""Feature maps larger than one tile, cut into halo tiles."""

import math
from typing import List, NamedTuple, Sequence, Tuple

from .jobs import (
    CHANNELS,
    CLEAR,
    DRAIN,
    DW_TILE,
    DX_TILE,
    KERNEL_LOAD,
    MAX_ROW_PIXELS,
    TAPS,
    Descriptor,
    MachineState,
    OutputBeat,
    beat_of,
    run_job,
)
from .numerics import bf16_to_float, lane_dot

# A map is indexed [channel][y][x] and holds BF16 bits; a kernel is [channel][tap].
Map = List[List[List[int]]]


class Job(NamedTuple):
    descriptor: int
    inputs: List[int]
    outputs: List[OutputBeat]


def split_extent(size: int, limit: int) -> List[Tuple[int, int]]:
    """Cuts 0..size-1 into near-equal pieces of at most limit, as (start, length)."""
    pieces = math.ceil(size / limit)
    base, extra = divmod(size, pieces)
    ranges = []
    start = 0
    for index in range(pieces):
        length = base + (1 if index < extra else 0)
        ranges.append((start, length))
        start += length
    return ranges


def tile_grid(height: int, width: int, tile_height: int = 32, tile_width: int = 0):
    """Returns the row and column pieces of a map.

    A tile between two others takes a halo column on both sides, and an input
    row holds at most 32 pixels, so wide maps are cut into pieces of at most
    30 columns unless the caller asks for narrower ones.
    """
    if not tile_width:
        tile_width = MAX_ROW_PIXELS if width <= MAX_ROW_PIXELS else MAX_ROW_PIXELS - 2
    return split_extent(height, min(tile_height, 32)), split_extent(width, tile_width)


def pixel(grid: Map, channel: int, y: int, x: int) -> int:
    if 0 <= y < len(grid[channel]) and 0 <= x < len(grid[channel][0]):
        return grid[channel][y][x]
    return 0


def pixel_beat(grid: Map, y: int, x: int) -> int:
    return beat_of([pixel(grid, channel, y, x) for channel in range(CHANNELS)], 16)


def tile_descriptor(kind: int, slot: int, rows, columns, map_height: int, map_width: int) -> Descriptor:
    (y0, height), (x0, width) = rows, columns
    return Descriptor(
        kind=kind,
        slot=slot,
        height=height,
        width=width,
        halo_top=y0 > 0,
        halo_bottom=y0 + height < map_height,
        halo_left=x0 > 0,
        halo_right=x0 + width < map_width,
    )


def input_rows(job: Descriptor, y0: int) -> range:
    return range(y0 - int(job.halo_top), y0 + job.height + int(job.halo_bottom))


def input_columns(job: Descriptor, x0: int) -> range:
    return range(x0 - int(job.halo_left), x0 + job.width + int(job.halo_right))


def kernel_load_beats(kernel: Sequence[Sequence[int]]) -> List[int]:
    return [beat_of([kernel[channel][tap] for channel in range(CHANNELS)], 16) for tap in range(TAPS)]


def run_jobs(state: MachineState, jobs: List[Tuple[int, List[int]]], lanes: int) -> List[Job]:
    finished = []
    for descriptor, inputs in jobs:
        result = run_job(state, descriptor, inputs, lanes)
        finished.append(Job(descriptor, inputs, result.outputs))
    return finished


# dX over a map

def map_dx(gradients: Map, kernel, slot: int = 0, lanes: int = 4, tile_height: int = 32, tile_width: int = 0):
    """Runs a kernel load and the dX tiles of a map, and returns (jobs, dX map of FP32 bits)."""
    map_height = len(gradients[0])
    map_width = len(gradients[0][0])
    row_pieces, column_pieces = tile_grid(map_height, map_width, tile_height, tile_width)

    # job list
    jobs = [(Descriptor(KERNEL_LOAD, slot).encode(), kernel_load_beats(kernel))]
    placements = []
    for rows in row_pieces:
        for columns in column_pieces:
            job = tile_descriptor(DX_TILE, slot, rows, columns, map_height, map_width)
            beats = [pixel_beat(gradients, y, x) for y in input_rows(job, rows[0]) for x in input_columns(job, columns[0])]
            jobs.append((job.encode(), beats))
            placements.append((rows, columns))

    finished = run_jobs(MachineState(), jobs, lanes)

    # results back into the map
    result = [[[0] * map_width for _ in range(map_height)] for _ in range(CHANNELS)]
    for ((y0, height), (x0, width)), job in zip(placements, finished[1:]):
        for index in range(height * width):
            y, x = divmod(index, width)
            low, high = job.outputs[2 * index].data, job.outputs[2 * index + 1].data
            for channel in range(CHANNELS):
                beat = low if channel < 8 else high
                result[channel][y0 + y][x0 + x] = (beat >> (32 * (channel % 8))) & 0xFFFFFFFF
    return finished, result


def direct_dx(gradients: Map, kernel) -> Map:
    """dX of the whole map, one lane dot product per pixel, without tiles."""
    map_height = len(gradients[0])
    map_width = len(gradients[0][0])
    result = [[[0] * map_width for _ in range(map_height)] for _ in range(CHANNELS)]
    for channel in range(CHANNELS):
        flipped = [kernel[channel][TAPS - 1 - k] for k in range(TAPS)]
        for y in range(map_height):
            for x in range(map_width):
                window = [pixel(gradients, channel, y + i - 1, x + j - 1) for i in range(3) for j in range(3)]
                result[channel][y][x] = lane_dot(window, flipped)
    return result


def exact_dx(gradients: Map, kernel) -> List[List[List[Tuple[float, float]]]]:
    """Returns (sum, sum of magnitudes) per pixel in correctly rounded float64."""
    map_height = len(gradients[0])
    map_width = len(gradients[0][0])
    result = []
    for channel in range(CHANNELS):
        rows = []
        for y in range(map_height):
            row = []
            for x in range(map_width):
                terms = [
                    bf16_to_float(pixel(gradients, channel, y + i - 1, x + j - 1))
                    * bf16_to_float(kernel[channel][3 * (2 - i) + (2 - j)])
                    for i in range(3)
                    for j in range(3)
                ]
                row.append((math.fsum(terms), math.fsum(abs(term) for term in terms)))
            rows.append(row)
        result.append(rows)
    return result


# dW over a map

def map_dw(activations: Map, gradients: Map, slot: int = 0, lanes: int = 4, tile_height: int = 32, tile_width: int = 0):
    """Runs a clear, the dW tiles of a map and a clearing drain.

    Returns (jobs, dW as [channel][tap] of FP32 bits).
    """
    map_height = len(gradients[0])
    map_width = len(gradients[0][0])
    row_pieces, column_pieces = tile_grid(map_height, map_width, tile_height, tile_width)

    # job list
    jobs = [(Descriptor(CLEAR, slot).encode(), [])]
    for rows in row_pieces:
        for columns in column_pieces:
            job = tile_descriptor(DW_TILE, slot, rows, columns, map_height, map_width)
            beats = []
            x_columns = input_columns(job, columns[0])
            for y in input_rows(job, rows[0]):
                beats.extend(pixel_beat(activations, y, x) for x in x_columns)
                if rows[0] <= y < rows[0] + rows[1]:
                    beats.extend(pixel_beat(gradients, y, x) for x in range(columns[0], columns[0] + columns[1]))
            jobs.append((job.encode(), beats))
    jobs.append((Descriptor(DRAIN, slot, clear_after_drain=True).encode(), []))

    finished = run_jobs(MachineState(), jobs, lanes)
    return finished, drained_weights(finished[-1].outputs)


def drained_weights(outputs: Sequence[OutputBeat]) -> List[List[int]]:
    weights = [[0] * TAPS for _ in range(CHANNELS)]
    for index, beat in enumerate(outputs):
        tap, pair = divmod(index, 2)
        for j in range(8):
            weights[8 * pair + j][tap] = (beat.data >> (32 * j)) & 0xFFFFFFFF
    return weights


def exact_dw(activations: Map, gradients: Map) -> List[List[Tuple[float, float]]]:
    """Returns (sum, sum of magnitudes) per channel and tap in correctly rounded float64."""
    map_height = len(gradients[0])
    map_width = len(gradients[0][0])
    result = []
    for channel in range(CHANNELS):
        taps = []
        for tap in range(TAPS):
            i, j = divmod(tap, 3)
            terms = [
                bf16_to_float(pixel(activations, channel, y + i - 1, x + j - 1))
                * bf16_to_float(gradients[channel][y][x])
                for y in range(map_height)
                for x in range(map_width)
            ]
            taps.append((math.fsum(terms), math.fsum(abs(term) for term in terms)))
        result.append(taps)
    return result
