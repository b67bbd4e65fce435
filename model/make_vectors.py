#!/usr/bin/env python3
"""Writes the testbench's vector files tests/cases/NAME.stim and NAME.expect from the model."""

import argparse
import dataclasses
import pathlib
import sys

import numpy as np

import channel
import mlse_model as model
from mlse_model import COMMIT, NOP, READ, TILES, WRITE, packet_header
from stimulus import Stimulus

COMMAND = "python3 model/make_vectors.py"
CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# coefficient banks, bytes in bank order: h0_xx, h0_xy, h0_yx, h0_yy, then H1, real part first
MAIN = [40, 3, 6, -4, -5, 2, 38, -6, 10, -6, 2, 1, 1, -3, 9, 5]
ALTERNATE = [38, -5, -4, 6, 7, 3, 41, 4, -8, 9, 3, -2, -2, 4, 11, -7]
THIRD = [42, 8, 3, 3, -6, -2, 37, 9, 6, 12, -4, 0, 0, 5, -9, -4]
POST_CURSOR = [40, 6, -5, 3, 4, -6, 38, 2, 28, -18, 6, 4, -5, 3, 24, 20]
POST_CURSOR_ROTATED = [36, -10, 4, 4, -3, 5, 39, -8, -20, 26, 3, -5, 6, 2, 30, -12]
ZERO = [0] * 16
SATURATING = [-128] * 8 + [127, -128] * 4
# c0_YQ equals c1_YI, so (x, x'(1)) and (x with YQ flipped, x'(0)) give the same sample (R11)
AMBIGUOUS = [40, 0, 0, 0, 0, 0, 40, 0, 20, 0, 0, 0, 0, 0, 0, 40]
# H0 = H1 = I and small taps, so that with noise of the same size the metrics stay small and many compares
# are close
UNIT = [1, 0, 0, 0, 0, 0, 1, 0, 1, 0, 0, 0, 0, 0, 1, 0]
WEAK = [2, 1, 0, 0, 0, 0, 2, -1, 1, 0, 0, 1, 0, 0, 1, 0]
# H1 = -H0, so a sample shows only x - x', and a lane whose in-phase bits never change ties the four states
DIFFERENTIAL = [40, 0, 0, 0, 0, 0, 40, 0, -40, 0, 0, 0, 0, 0, -40, 0]

NOISY = 14.0
HIGH_SNR = 1.5
LOW_SNR = 3.0
LOW_SNR_UNIT = 1.5
# sample limit that keeps |y|^2 below 4,096
SMALL_SAMPLE = 24

# The rst_n field of a scan shift cycle, with rst_n high. 0 and 1 are rst_n itself, and F ends a file.
SHIFT_FIELD = 2

# Every field of a vector word is whole hex digits, so the lane count must be a multiple of 4.
if TILES % 4:
    raise ValueError(f"TILES = {TILES} is not a multiple of 4")
LANE_DIGITS = TILES // 4
LAST = TILES - 1
IN_PHASE = 1 << model.BIT_XI | 1 << model.BIT_YI


def bits(coefficients):
    return model.coefficient_bits(coefficients)


@dataclasses.dataclass
class Placed:
    lane: int
    cycles: list
    pairs: tuple
    bank: list
    source: list


class Run:
    def __init__(self, name, summary, seed):
        self.name = name
        self.summary = summary
        self.stimulus = Stimulus()
        self.rng = np.random.default_rng(seed)
        self.placed = []

    def period(self, lane, cycles, bank, sigma=NOISY, samples=None, window_start=2, source=None, pairs=None):
        """Channel data for one period on the given cycles.

        bank is the bank that the period must be decoded with, source the channel that makes the data
        (the same bank unless given).
        """
        source = bank if source is None else source
        generated, pairs = channel.period_samples(source, self.rng, sigma, pairs)
        if samples is not None:
            generated, source = samples, None
        self.stimulus.pairs(lane, list(cycles), generated[:len(cycles)], window_start)
        self.placed.append(Placed(lane, list(cycles), pairs, bank, source))
        return cycles[-1] + 1

    def full_rate(self, lane, cycle, bank, count=544, **options):
        return self.period(lane, range(cycle, cycle + count), bank, **options)

    def gapped(self, cycle, count, probability):
        """Cycles of count pairs from cycle, each slot valid with the given probability."""
        cycles = []
        while len(cycles) < count:
            if self.rng.random() < probability:
                cycles.append(cycle)
            cycle += 1
        return cycles


def plan(stimulus, horizon=600):
    """Lane tracking and packets only, run horizon cycles past the stimulus so that commits finish."""
    pad = [model.PinInputs(sample_data=[0] * TILES) for _ in range(horizon)]
    block = model.MlseBlock(decode=False)
    block.run(stimulus.pins + pad)
    return block


def commit_at(block, cycle):
    return next(commit for commit in block.commits if commit.cycle == cycle)


def expect(condition, message):
    """Stops the generator when a run does not do what it was laid out for."""
    if not condition:
        raise AssertionError(message)


# Runs

def workload():
    run = Run("workload", "committed bank, then three window periods at full rate on every lane", 101)
    s = run.stimulus
    cycle = s.start()
    cycle = s.write_bank(cycle, bits(MAIN), tag=0x10)
    s.commit(cycle, tag=0x12)
    s.read(cycle + 1, 8, tag=0x13)
    start = cycle + model.ARM_DELAY
    for lane in range(TILES):
        for period in range(3):
            run.full_rate(lane, start + 544 * period, MAIN)
    s.read(start + 20, 8, tag=0x14)
    for address in range(4, 8):
        s.read(start + 21 + address, address, tag=0x15 + address)
    s.extend(start + 3 * 544 + 15)
    return run


def idle():
    run = Run("idle", "reset and the NOP, then every valid low and the configuration quiet", 102)
    run.stimulus.extend(run.stimulus.start() + 1500)
    return run


def reset():
    run = Run("reset", "resets in mid-traffic and mid-packet, transfers at r + 2 and r + 3, "
                       "release at each beat position of a WRITE, resets two and three cycles ahead of a DONE, "
                       "scan shifts behind traffic with a reset in functional mode after each", 103)
    s = run.stimulus
    header = packet_header
    cycle = s.start()
    cycle = s.write_bank(cycle, bits(MAIN), tag=0x10)
    s.commit(cycle, tag=0x12)
    start = cycle + model.ARM_DELAY

    # Commit in progress and traffic when the first reset hits. Packets end in a - 3 to a, so responses
    # and decisions are due in a to a + 3, and the last cycle of them is lost.
    s.write_bank(200, bits(ALTERNATE), tag=0x20)
    s.commit(204, tag=0x22)
    a = 420
    s.read(a - 3, 8, tag=0x30)
    s.nop(a - 2, tag=0x31)
    s.read(a - 1, 8, tag=0x32)
    s.nop(a, tag=0x39)
    release = s.reset(a, 6)
    for lane in range(TILES):
        run.period(lane, range(start, release + 2), MAIN)
    expect(a + model.RESET_OUTPUT_DELAY - model.DECISION_DELAY - start >= 2 * model.FIRST_DECISION_STEP,
           "reset: no decision due in the first lost cycle")
    for lane in range(TILES):
        s.pair(lane, release + 2, (1, 2, 3, 4), True)
    s.beat(release + 2, header(NOP, 0x38), last=True)
    s.beat(release + 3, header(COMMIT, 0x33), last=True)
    for lane in (0, TILES // 3, 2 * TILES // 3, LAST):
        run.full_rate(lane, release + 3, ZERO, count=120, source=MAIN)
    s.nop(release + 7, tag=0x34)
    for index, address in enumerate((0, 1, 4, 8)):
        s.read(release + 8 + index, address, tag=0x35 + index)

    # release with the WRITE header in the first accepting cycle
    release = s.reset(600, 3)
    for lane in range(TILES):
        s.pair(lane, release + 2, (5, 6, 7, 8), True)
    s.beat(release + 2, header(NOP, 0x48), last=True)
    s.write(release + 3, 0, header(READ, 0x41, 8), tag=0x40, gap=1)
    for lane in range(TILES):
        run.full_rate(lane, release + 3, ZERO, count=96, source=MAIN)
    s.nop(release + 9, tag=0x42)
    s.read(release + 10, 0, tag=0x43)

    # mid-traffic again, header at r + 2 and data beat at r + 3
    a = 700
    s.read(a - 3, 8, tag=0x4A)
    s.nop(a - 2, tag=0x4B)
    release = s.reset(a, 2)
    s.beat(release + 2, header(WRITE, 0x50, 1), last=False)
    s.beat(release + 3, header(NOP, 0x51), last=True)
    for lane in range(TILES // 2):
        s.pair(lane, release + 2, (9, 10, 11, 12), True)
        run.full_rate(lane, release + 3, ZERO, count=110, source=MAIN)
    for lane in range(TILES // 2, TILES):
        s.pair(lane, release + 3, (13, 14, 15, 16), False)
        run.full_rate(lane, release + 4, ZERO, count=110, source=MAIN)
    s.nop(release + 7, tag=0x52)
    s.read(release + 8, 1, tag=0x53)

    # both beats in the ignored cycles, the NOP at r + 3, then a commit
    release = s.reset(900, 4)
    s.beat(release + 1, header(WRITE, 0x60, 0), last=False)
    s.beat(release + 2, header(WRITE, 0x64, 0), last=True)
    s.nop(release + 3, tag=0x61)
    for lane in (1, LAST - 1):
        s.pair(lane, release + 2, (17, 18, 19, 20), True)
        run.full_rate(lane, release + 3, ZERO, count=100, source=MAIN)
    s.nop(release + 7, tag=0x62)
    cycle = s.write_bank(release + 8, bits(ALTERNATE), tag=0x63)
    s.commit(cycle, tag=0x65)
    s.read(cycle + 1, 8, tag=0x66)

    # reset two cycles before DONE, which is still sent, with a WRITE cut by it
    commit = cycle
    done = commit_at(plan(s), commit).done_cycle
    a = done - (model.RESET_OUTPUT_DELAY - 1)
    s.beat(a - 1, header(WRITE, 0x70, 0), last=False)
    s.beat(a + 1, header(COMMIT, 0x71), last=True)
    release = s.reset(a, 4)
    s.beat(release + 2, header(NOP, 0x78), last=True)
    s.nop(release + 3, tag=0x72)
    s.pair(3, release + 2, (21, 22, 23, 24), True)
    end = run.full_rate(3, release + 3, ZERO, count=100, source=MAIN)
    s.nop(release + 7, tag=0x73)
    for index, address in enumerate((0, 4, 8)):
        s.read(release + 8 + index, address, tag=0x74 + index)
    expect(commit_at(plan(s), commit).done_cycle == done, "reset: DONE ahead of the fourth reset moved")

    # Reset three cycles before DONE, which is lost. Lane 3's part period holds the swap until it is abandoned.
    commit = s.write_bank(release + 12, bits(THIRD), tag=0x80)
    s.commit(commit, tag=0x82)
    earliest = max(commit_at(plan(s), commit).swap_cycles) + model.DONE_DELAY
    a = earliest - model.RESET_OUTPUT_DELAY
    release = s.reset(a, 3)
    s.nop(release + 3, tag=0x84)
    s.read(release + 7, 8, tag=0x85)
    s.read(release + 8, 4, tag=0x86)
    lost = {commit: a + model.RESET_OUTPUT_DELAY}

    # a packet response in a + 2 pushes a DONE due there into the reset, where it is lost
    commit = s.write_bank(release + 9, bits(MAIN), tag=0x88)
    s.commit(commit, tag=0x8A)
    earliest = max(commit_at(plan(s), commit).swap_cycles) + model.DONE_DELAY
    a = earliest - (model.RESET_OUTPUT_DELAY - 1)
    s.nop(a - 1, tag=0x8B)
    release = s.reset(a, 3)
    s.nop(release + 3, tag=0x8C)
    s.read(release + 7, 8, tag=0x8D)
    s.read(release + 8, 4, tag=0x8E)
    lost[commit] = a + model.RESET_OUTPUT_DELAY - 1

    block = plan(s)
    for cycle, due in lost.items():
        entry = commit_at(block, cycle)
        expect(max(entry.swap_cycles) + model.DONE_DELAY == due and entry.done_cycle is None,
               f"reset: commit of cycle {cycle} swaps in {entry.swap_cycles}, DONE in {entry.done_cycle}")

    # A scan shift with every functional input 0, right behind the last pairs of periods on every lane, then
    # a reset in functional mode
    commit = s.write_bank(max(end, release + 11) + 1, bits(MAIN), tag=0x90)
    s.commit(commit, tag=0x92)
    start = commit + model.ARM_DELAY
    for lane in range(TILES):
        quiet = run.full_rate(lane, start, MAIN, count=130)
    expect(commit_at(plan(s), commit).done_cycle is not None, "reset: no DONE ahead of the first shift")
    release = s.reset(s.shift(quiet, 400), 4)
    s.nop(release + 3, tag=0x93)
    for index, address in enumerate((0, 4, 8)):
        s.read(release + 7 + index, address, tag=0x94 + index)

    # decisions on a new commit after it
    commit = s.write_bank(release + 10, bits(ALTERNATE), tag=0xA0)
    s.commit(commit, tag=0xA2)
    start = commit + model.ARM_DELAY
    for lane in range(TILES):
        shift = run.full_rate(lane, start, ALTERNATE, count=150)
    done = commit_at(plan(s), commit).done_cycle
    s.read(done + 1, 4, tag=0xA3)
    s.read(done + 2, 8, tag=0xA4)

    # A shift with random inputs right behind that traffic, while decisions and a response are due, and the
    # shortest reset. Pairs from the first accepting cycle on are decoded on the zero bank.
    s.read(shift - 1, 8, tag=0xA5)
    release = s.reset(s.shift(shift, 150, run.rng), 2)
    s.nop(release + 3, tag=0xB0)
    for lane in range(0, TILES, 2):
        end = run.full_rate(lane, release + 3, ZERO, count=110, source=MAIN)
    s.read(release + 7, 8, tag=0xB1)
    s.read(release + 8, 4, tag=0xB2)
    s.extend(end + 15)
    s.scramble_idle(run.rng)
    return run


def swap_lanes():
    run = Run("swap_lanes", "commit across an all-lane gap, a lane one cycle late, a lane abandoned "
                            "mid-window, idle lanes that resume, idle lanes swapping right behind their last pairs", 104)
    s = run.stimulus
    cycle = s.start()
    cycle = s.write_bank(cycle, bits(MAIN), tag=0x10)
    s.commit(cycle, tag=0x12)

    # period 1 with a 12-cycle gap on the busy lanes, lane 3 one cycle behind, lane 5 stops
    busy = range(TILES - 4)
    idle = range(TILES - 4, TILES)
    gap_start = 400
    first = [c for c in range(160, 160 + 544 + 12) if not gap_start <= c < gap_start + 12]
    ends = {}
    for lane in busy:
        cycles = [c + (lane == 3) for c in first]
        if lane == 5:
            cycles = [c for c in cycles if c <= 300]
        ends[lane] = run.period(lane, cycles, MAIN)

    # armed inside the gap
    s.write_bank(250, bits(ALTERNATE), tag=0x20)
    commit = gap_start + 5 - model.ARM_DELAY
    s.commit(commit, tag=0x22)
    s.read(300, 8, tag=0x23)
    s.read(600, 8, tag=0x24)

    # the last four lanes idle at the commit, then one period each, a cycle apart
    for index, lane in enumerate(idle):
        last = run.full_rate(lane, 450 + index, ALTERNATE) - 1
    end = run.full_rate(5, 600, ALTERNATE)
    for lane in busy:
        if lane != 5:
            end = max(end, run.full_rate(lane, ends[lane], ALTERNATE))

    block = plan(s)
    swaps = commit_at(block, commit).swap_cycles
    expect(swaps[3] == ends[3] and swaps[idle[0]] == commit + model.ARM_DELAY and swaps[5] == 300 + 257,
           f"swap_lanes: swap cycles {swaps}")
    done = commit_at(block, commit).done_cycle
    for address in range(4, 9):
        s.read(done + address, address, tag=0x25 + address)

    # armed one to four cycles after the last pairs of the idle lanes, which swap at once
    s.write_bank(done + 20, bits(THIRD), tag=0x30)
    third = last + 1 - model.ARM_DELAY
    s.commit(third, tag=0x32)
    swaps = commit_at(plan(s), third).swap_cycles
    expect(swaps[idle[0]:] == [last + 1] * 4, f"swap_lanes: swap cycles {swaps}")
    s.extend(end + 15)
    s.scramble_idle(run.rng, config=False)
    return run


def commit_race():
    run = Run("commit_race", "write right after a commit, BUSY, DONE delayed by a packet response, "
                             "swaps from one cycle before to three after a window boundary, COMMIT and READ of "
                             "the status word and the active bank in d - 2 and d - 1", 105)
    s = run.stimulus
    cycle = s.start()
    cycle = s.write_bank(cycle, bits(MAIN), tag=0x10)
    first = cycle
    s.commit(first, tag=0x12)
    s.write(first + 1, 0, bits(ALTERNATE) & model.MASK64, tag=0x13)
    s.commit(first + 3, tag=0x14)
    for index, address in enumerate((8, 0, 4, 2)):
        s.read(first + 4 + index, address, tag=0x15 + index)

    # lane j starts j % 5 cycles late, so its next boundary is j % 5 - 1 cycles after the second arming
    start = first + model.ARM_DELAY
    offsets = [lane % 5 for lane in range(TILES)]
    for lane in range(TILES):
        run.full_rate(lane, start + offsets[lane], MAIN)
    # the NOP's response moves DONE to earliest + 1 = d, so the status reads are in d - 2 and d - 1
    earliest = start + model.DONE_DELAY
    s.nop(earliest - 3, tag=0x19)
    s.read(earliest - 1, 8, tag=0x1A)
    s.read(earliest, 8, tag=0x1B)
    for address in range(4, 8):
        s.read(earliest + address - 2, address, tag=0x1C + address)
    s.write(start + 26, 1, bits(ALTERNATE) >> 64, tag=0x20)
    expect(commit_at(plan(s), first).done_cycle == earliest + 1, "commit_race: first DONE moved")

    boundary = start + 544
    second = boundary + 1 - model.ARM_DELAY
    s.commit(second, tag=0x22)
    for lane in range(TILES):
        if offsets[lane] == 0:
            run.full_rate(lane, boundary, MAIN, count=80)
        else:
            run.full_rate(lane, boundary + offsets[lane], ALTERNATE)

    block = plan(s)
    swaps = commit_at(block, second).swap_cycles
    for lane in range(TILES):
        if offsets[lane]:
            expect(swaps[lane] == boundary + offsets[lane], f"commit_race: lane {lane} swaps in {swaps[lane]}")
    earliest = max(swaps) + model.DONE_DELAY
    s.read(earliest - 5, 8, tag=0x23)
    s.write_bank(earliest - 30, bits(THIRD), tag=0x24)
    s.nop(earliest - 3, tag=0x26)
    done = earliest + 1
    s.commit(done - 2, tag=0x27)
    third = done - 1
    s.commit(third, tag=0x28)

    block = plan(s)
    expect(commit_at(block, second).done_cycle == done, "commit_race: DONE does not wait for the NOP response")
    restart = third + model.ARM_DELAY + 3
    for lane in range(TILES):
        if offsets[lane] == 0:
            end = run.full_rate(lane, restart, THIRD, count=100)
    block = plan(s)
    final = commit_at(block, third).done_cycle
    s.read(final - 2, 4, tag=0x2E)
    s.read(final - 1, 4, tag=0x2F)
    s.read(final + 1, 8, tag=0x29)
    for address in range(4, 8):
        s.read(final + address - 2, address, tag=0x2A + address)
    expect(commit_at(plan(s), third).done_cycle == final, "commit_race: last DONE moved")
    s.extend(max(end, final + 6) + 15)
    return run


def config_errors():
    run = Run("config_errors", "every opcode and error, short and long packets, gaps inside packets, "
                               "reads of every address", 106)
    s = run.stimulus
    rng = run.rng
    header = packet_header
    cycle = s.start()
    word0 = 0x8877665544332211
    word1 = 0x0F1E2D3C4B5A6978
    packets = [
        [header(NOP, 0x01)],
        [header(NOP, 0x02, 0x55, 0xA5A5A5A5A5)],
        *[[header(READ, 0x10 + address, address)] for address in range(9)],
        ([header(WRITE, 0x20, 0), word0], [3]),
        ([header(WRITE, 0x21, 1, 0x1234), word1], [1]),
        *[[header(READ, 0x30 + address, address)] for address in range(9)],
        [header(WRITE, 0x40, 2), 0xDEAD],
        [header(WRITE, 0x41, 0xFF), 0xBEEF],
        [header(WRITE, 0x42, 0)],
        [header(WRITE, 0x43, 5)],
        ([header(WRITE, 0x44, 1), 0x1111, 0x2222], [2, 4]),
        [header(READ, 0x45, 0)],
        [header(READ, 0x46, 3)],
        [header(NOP, 0x47), 0],
        ([header(NOP, 0x48), 1, 2, 3], [1, 0, 5]),
        [header(READ, 0x49, 8), 0],
        [header(READ, 0x4A, 9)],
        [header(READ, 0x4B, 0xFF)],
        [header(READ, 0x4C, 9), 0],
        [header(0x04, 0x50)],
        [header(0x80, 0x51, 3), 0],
        ([header(0xFF, 0x52, 9), 0, 0], [2, 2]),
        [header(0x05, 0x53, 0x20)],
        [header(COMMIT, 0x54), 0],
        [header(READ, 0x55, 8)],
        [header(COMMIT, 0x56, 0x33)],
        [header(COMMIT, 0x57)],
        [header(COMMIT, 0x58), 0],
        [header(COMMIT, 0x59, 0x10)],
        [header(READ, 0x5A, 8)],
        [header(WRITE, 0x5B, 0), 0x0123456789ABCDEF],
        [header(READ, 0x5C, 0)],
        [header(READ, 0x5D, 4)],
    ]
    started = {}
    for packet in packets:
        beats, gaps = packet if isinstance(packet, tuple) else (packet, [])
        started[beats[0] >> 48 & 0xFF] = cycle
        cycle = s.packet(cycle, beats, gaps) + 1 + int(rng.integers(0, 3))
    done = commit_at(plan(s), started[0x56]).done_cycle
    cycle = max(cycle, done + 1)
    for address in range(9):
        cycle = s.read(cycle, address, tag=0x60 + address) + 1 + int(rng.integers(0, 2))
    s.extend(cycle + 10)
    s.scramble_idle(rng, lanes=())
    return run


def metric_corners():
    run = Run("metric_corners", "zero bank, saturating bank, a saturated branch against an exact match, "
                                "equal minima", 107)
    s = run.stimulus
    rng = run.rng
    cycle = s.start()

    def constant(value):
        return [(value,) * 4] * 544

    def uniform():
        return [tuple(int(v) for v in rng.integers(-128, 128, 4)) for _ in range(544)]

    def full_scale():
        return [tuple(int(v) for v in rng.choice([-128, 127], 4)) for _ in range(544)]

    # each quarter of the lanes has its own kind of samples in every period
    quarter = TILES // 4

    # period 1 on the zero bank of reset, where every candidate ties
    start = cycle + 4
    for lane in range(TILES):
        group, position = divmod(lane, quarter)
        low = 2 * position < quarter
        samples = [uniform, lambda: constant(0 if low else -128), None, full_scale][group]
        run.full_rate(lane, start, ZERO, sigma=0.0, samples=samples() if samples else None, source=AMBIGUOUS)
    s.write_bank(start + 4, bits(SATURATING), tag=0x10)
    s.commit(start + 8, tag=0x12)

    # period 2 on a bank that saturates most metrics
    start += 544
    for lane in range(TILES):
        group, position = divmod(lane, quarter)
        level = {quarter - 2: -128, quarter - 1: 127}.get(position, 0)
        low = 2 * position < quarter
        samples = [None, lambda: constant(level), uniform, full_scale if low else None][group]
        run.full_rate(lane, start, SATURATING, sigma=4.0, samples=samples() if samples else None)
    s.write_bank(start + 40, bits(AMBIGUOUS), tag=0x20)
    s.commit(start + 44, tag=0x22)

    # period 3: noiseless ambiguous channel, and directed first pairs on the last quarter
    start += 544
    for lane in range(TILES):
        group, position = divmod(lane, quarter)
        generated, pairs = channel.period_samples(AMBIGUOUS, rng, 3.0 if group == 2 else 0.0)
        if group == 3:
            for window in range(2):
                next_state = int(rng.integers(0, 4))
                branch = 1 if 2 * position < quarter else 0
                generated[window] = channel.window_samples(
                    AMBIGUOUS, [0b0010, model.branch_pair(next_state, branch)])[1]
        s.full_rate(lane, start, generated)
        run.placed.append(Placed(lane, list(range(start, start + 544)), pairs, AMBIGUOUS, AMBIGUOUS))
    s.read(start + 10, 8, tag=0x23)
    s.extend(start + 544 + 15)
    return run


def wake_gaps():
    run = Run("wake_gaps", f"first pair after 200 idle cycles on lanes 0 and {LAST}, random gaps, "
                           "misplaced window starts, ignored pairs, gaps of 255 and 256 cycles", 108)
    s = run.stimulus
    rng = run.rng
    cycle = s.start()
    cycle = s.write_bank(cycle, bits(MAIN), tag=0x10)
    s.commit(cycle, tag=0x12)
    s.read(cycle + 120, 8, tag=0x13)
    done = commit_at(plan(s), cycle).done_cycle

    wake = done + 201
    for lane in (0, LAST):
        end = run.full_rate(lane, wake, MAIN, sigma=6.0)
        run.full_rate(lane, end + 200, MAIN, count=120, sigma=6.0)

    for lane in range(1, LAST):
        begin = wake + 1 + int(rng.integers(0, 40))
        for _ in range(int(rng.integers(0, 3))):
            s.pair(lane, begin, tuple(int(v) for v in rng.integers(-128, 128, 4)), False)
            begin += 1 + int(rng.integers(0, 3))
        if lane == 7:
            cycles = run.gapped(begin, 200, 0.75)
            cycles += [cycles[-1] + 256] + run.gapped(cycles[-1] + 257, 343, 0.75)
        elif lane == 8:
            cycles = run.gapped(begin, 200, 0.75)
        else:
            cycles = run.gapped(begin, 544, 0.75)
        end = run.period(lane, cycles, MAIN, sigma=6.0)
        if lane == 8:
            s.pair(lane, end + 256, (1, 1, 1, 1), False)
            run.period(lane, run.gapped(end + 262, 150, 0.75), MAIN, sigma=6.0)

        # misplaced window starts, on later pairs and on empty slots
        inside = [c for c in cycles[2:] if rng.random() < 0.05]
        for c in inside:
            s.at(c).sample_window_start |= 1 << lane
        for c in range(begin, cycles[-1]):
            if not s.at(c).sample_valid >> lane & 1 and rng.random() < 0.05:
                s.flag(lane, c)

    s.extend(max(p.cycles[-1] for p in run.placed) + 15)
    s.scramble_idle(rng, config=False)
    return run


def post_cursor():
    run = Run("post_cursor", "strong post-cursor tap at high SNR, two banks", 109)
    s = run.stimulus
    cycle = s.start()
    cycle = s.write_bank(cycle, bits(POST_CURSOR), tag=0x10)
    s.commit(cycle, tag=0x12)
    start = cycle + model.ARM_DELAY
    for lane in range(TILES):
        run.full_rate(lane, start, POST_CURSOR, sigma=HIGH_SNR)
    s.write_bank(300, bits(POST_CURSOR_ROTATED), tag=0x20)
    s.commit(304, tag=0x22)
    for lane in range(TILES):
        run.full_rate(lane, start + 544, POST_CURSOR_ROTATED, sigma=HIGH_SNR)
    s.extend(start + 2 * 544 + 15)
    return run


def low_snr():
    run = Run("low_snr", "ties at small metrics on the zero bank, then unit and small taps with noise of the same "
                         "size on every lane, at full rate and with random gaps", 110)
    s = run.stimulus
    rng = run.rng
    cycle = s.start()

    # period 1 on the zero bank of reset, where all 16 candidates tie well below saturation
    for lane in range(TILES):
        samples = [tuple(int(v) for v in rng.integers(-SMALL_SAMPLE, SMALL_SAMPLE + 1, 4)) for _ in range(544)]
        run.full_rate(lane, cycle, ZERO, samples=samples)
    s.write_bank(cycle + 4, bits(UNIT), tag=0x10)
    s.commit(cycle + 8, tag=0x12)

    # period 2 on unit taps at full rate, period 3 on small taps with random gaps on every lane
    s.write_bank(cycle + 600, bits(WEAK), tag=0x20)
    s.commit(cycle + 604, tag=0x22)
    end = 0
    for lane in range(TILES):
        following = run.full_rate(lane, cycle + 544, UNIT, sigma=LOW_SNR_UNIT)
        end = max(end, run.period(lane, run.gapped(following, 544, 0.75), WEAK, sigma=LOW_SNR))
    s.extend(end + 15)
    s.scramble_idle(rng, config=False)
    return run


def pause_resume():
    run = Run("pause_resume", "every lane abandoned mid-window, stray pairs on the idle lanes before an "
                              "arming, then new periods on a differential channel", 111)
    s = run.stimulus
    rng = run.rng
    cycle = s.start()
    cycle = s.write_bank(cycle, bits(MAIN), tag=0x10)
    s.commit(cycle, tag=0x12)
    start = cycle + model.ARM_DELAY

    # A part period on every lane, which ends with a pair of window B on even lanes and of window A on odd
    # ones. The last pair of each window is 1010, so state 3 leads the path metrics left behind and its
    # survivor ends in the quadrature bits 00 of a window start.
    idle_from = []
    for lane in range(TILES):
        count = 100 + 9 * lane
        pairs = (channel.random_pairs(rng, 272), channel.random_pairs(rng, 272))
        for window in range(2):
            pairs[window][(count - window + 1) // 2 - 1] = IN_PHASE
        cycles = run.gapped(start + 2 * lane, count, 0.9)
        idle_from.append(run.period(lane, cycles, MAIN, pairs=pairs) + model.ABANDON_CYCLES)

    # commit armed after every lane is idle, with a stray pair on every lane ahead of the arming
    arm = max(idle_from) + 30
    second = arm - model.ARM_DELAY
    s.write_bank(second - 10, bits(DIFFERENTIAL), tag=0x20)
    s.commit(second, tag=0x22)
    for lane in range(TILES):
        stray = arm - 25 + lane
        expect(stray >= idle_from[lane], f"pause_resume: lane {lane} is not idle in cycle {stray}")
        s.pair(lane, stray, tuple(int(v) for v in rng.integers(-128, 128, 4)), False)

    # New periods on the differential channel with the in-phase bits held at 0, the first lane's A0 in the
    # arming cycle. The four states then tie on every step, and only the window start state picks state 0.
    end = 0
    for lane in range(TILES):
        pairs = tuple([pair & ~IN_PHASE for pair in channel.random_pairs(rng, 272)] for _ in range(2))
        end = max(end, run.full_rate(lane, arm + lane, DIFFERENTIAL, count=140, sigma=4.0, pairs=pairs))
    block = plan(s)
    swaps = commit_at(block, second).swap_cycles
    expect(swaps == [arm] * TILES, f"pause_resume: swap cycles {swaps}")
    s.read(commit_at(block, second).done_cycle + 1, 8, tag=0x23)
    s.extend(end + 15)
    s.scramble_idle(rng, config=False)
    return run


RUNS = [workload, idle, reset, swap_lanes, commit_race, config_errors, metric_corners, wake_gaps, post_cursor,
        low_snr, pause_resume]


# Files

def stimulus_line(pins):
    if pins.scan_shift and not pins.rst_n:
        raise ValueError("a shift cycle with rst_n low has no code")
    mode = SHIFT_FIELD if pins.scan_shift else pins.rst_n
    data = sum(word << (32 * lane) for lane, word in enumerate(pins.sample_data))
    flags = pins.config_valid << 1 | pins.config_last
    return (f"{mode:01X}{pins.sample_valid:0{LANE_DIGITS}X}{pins.sample_window_start:0{LANE_DIGITS}X}"
            f"{data:0{8 * TILES}X}{flags:01X}{pins.config_data:016X}")


def expectation_line(pins):
    flags = pins.response_valid << 1 | pins.response_last
    return (f"{pins.check:01X}{pins.decision_valid:0{LANE_DIGITS}X}{pins.decision_data:0{TILES}X}"
            f"{flags:01X}{pins.response_data:016X}")


def render(run, outputs):
    heading = [f"// Generated by {COMMAND}, do not edit.", f"// {run.name}: {run.summary}"]
    stimulus = heading + [
        f"// {TILES} lanes: rst_n[4] sample_valid[{TILES}] sample_window_start[{TILES}] sample_data[{32 * TILES}] "
        "config_valid,last[4] config_data[64]",
        *(stimulus_line(pins) for pins in run.stimulus.pins),
        stimulus_line(model.PinInputs(rst_n=0xF)),
    ]
    expectation = heading + [
        f"// {TILES} lanes: check[4] decision_valid[{TILES}] decision_data[{4 * TILES}] response_valid,last[4] "
        "response_data[64]",
        *(expectation_line(pins) for pins in outputs),
    ]
    return "\n".join(stimulus) + "\n", "\n".join(expectation) + "\n"


def agreement(run, outputs):
    """Decisions equal to the pairs sent, over the periods decoded with the bank of their channel."""
    equal = total = 0
    for placed in run.placed:
        if placed.source != placed.bank:
            continue
        for index, cycle in enumerate(placed.cycles):
            window, pair = index % 2, index // 2
            if not 16 <= pair < 240 or index + 64 >= len(placed.cycles):
                continue
            pins = outputs[placed.cycles[index + 64] + model.DECISION_DELAY]
            if pins.decision_valid >> placed.lane & 1:
                total += 1
                equal += (pins.decision_data >> (4 * placed.lane) & 15) == placed.pairs[window][pair]
    return equal, total


def check_periods(run, block):
    """Periods must start exactly where they were placed and use the bank they were placed for."""
    started = {(period.lane, period.cycle): period for period in block.periods}
    placed = {(entry.lane, entry.cycles[0]): entry for entry in run.placed}
    for key in started.keys() - placed.keys():
        expect(False, f"{run.name}: lane {key[0]} starts an unplanned period in cycle {key[1]}")
    for key, entry in placed.items():
        expect(key in started, f"{run.name}: lane {key[0]} starts no period in cycle {key[1]}")
        expect(started[key].bank == model.compute_bank(bits(entry.bank)),
               f"{run.name}: lane {key[0]} period of cycle {key[1]} uses another bank")


def generate(run):
    pins = run.stimulus.pins
    expect(all(not p.rst_n for p in pins[:4]), f"{run.name}: the run must start with 4 cycles of reset")
    block = model.MlseBlock()
    outputs = block.run(pins)
    check_periods(run, block)
    return block, outputs


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=CASES, help="folder of the vector files")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    parser.add_argument("runs", nargs="*", help="run names, all by default")
    options = parser.parse_args(arguments)

    selected = [make for make in RUNS if not options.runs or make.__name__ in options.runs]
    unknown = set(options.runs) - {make.__name__ for make in RUNS}
    if unknown:
        parser.error(f"unknown run {', '.join(sorted(unknown))}")

    stale = []
    total = 0
    print(f"{'run':16} {'cycles':>7} {'decisions':>10} {'responses':>10}  equal to sent")
    for make in selected:
        run = make()
        block, outputs = generate(run)
        stimulus_text, expectation_text = render(run, outputs)
        decisions = sum(bin(pins.decision_valid).count("1") for pins in outputs)
        responses = sum(pins.response_valid for pins in outputs)
        equal, compared = agreement(run, outputs)
        total += len(outputs)
        print(f"{run.name:16} {len(outputs):7d} {decisions:10d} {responses:10d}  {equal}/{compared}")
        for suffix, text in ((".stim", stimulus_text), (".expect", expectation_text)):
            path = options.out / (run.name + suffix)
            if options.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(str(path))
            else:
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
    print(f"{'total':16} {total:7d}")

    if stale:
        for path in stale:
            print(f"stale or missing: {path}", file=sys.stderr)
        print(f"FAIL: {len(stale)} vector files differ from {COMMAND}", file=sys.stderr)
        return 1
    if options.check:
        print("vector files match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
