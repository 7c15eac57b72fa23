#!/usr/bin/env python3
# Bench cases for fbr_tb

import argparse
import math
import sys
from pathlib import Path

import numpy as np

import fbr_model as fm
from fbr_model import Recombiner, read_package, write_case

CASE_ROOT = Path(__file__).resolve().parent.parent / "tests" / "cases"

TAPS = read_package()["ANALYSIS_TAPS"]
TAP_BITS = min(16, 64 // TAPS)
FRAME = 32
RESET_LENGTH = 10
MASK32 = 0xFFFFFFFF

# Port and decoder timing in edges: first word at the port after release, the decoder one
# edge behind the port, free again after a packet acknowledged at once and after a band
# write (written within 6 edges of its last word, acknowledged one edge after the band's
# cfg_done) and after a boundary packet, and a held synthesis write from its hand-over to
# its end.
FIRST_TAKE = 3
DECODER_LAG = 1
WRITE_WAIT = 7
BAND_WRITE_WAIT = 8
BOUNDARY_WAIT = 1
SELECT_LEAD = 3
ENABLE_LEAD = 25
ALIGN_LEAD = 8
HANDOVER_WAIT = 2
SYNTH_WRITE_DONE = 3

# Wait this long after a band's last boundary before its gate is taken as shut. The gate
# closes BAND_LATENCY + 4 edges after the boundary, and 20 edges are margin.
CLOSED_GATE = read_package()["BAND_LATENCY"] + 4 + 20

COEF = 1
GAIN = 2
SYNTH = 3
SELECT = 4
ENABLE = 5
LENGTHS = {COEF: 2, GAIN: 1, SYNTH: 2, SELECT: 0, ENABLE: 0}

DONE = 0
REJECTED = 1
UNKNOWN = 2
WRONG_LENGTH = 3
REFUSED = 4

MODEL = Recombiner(taps=TAPS)
FRAME_LATENCY = MODEL.frame_latency
DRAIN_CYCLES = MODEL.drain_cycles


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & ((1 << bits) - 1)) << (bits * index)
    return word


def ack_word(kind, status, tag, phase=0):
    return (kind << 28) | (status << 24) | (tag << 16) | phase


class Scenario:

    def __init__(self, name, seed, phases=(0, 1, 1, 0)):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.phases = [[(0, phase)] for phase in phases]
        self.sources = [[(0, "random", None)] for _ in range(4)]
        self.resets = []
        self.ack_holds = []
        self.words = []
        self.expected_acks = []
        self.tag = 0
        self.end = 0
        self.window = None
        self.impulse = None
        self.repeat = None
        self.handover = None
        self.reset(0, RESET_LENGTH)

        # Hold ack_ready low through the first reset, so that an acknowledge queue left
        # with random entries at power-up cannot drain unseen before the checks start.
        self.hold_acks(0, RESET_LENGTH)

    # frame timer

    def boundary(self, frame):
        return self.release + 3 + FRAME * frame

    def frame_after(self, edge):
        return max(1, -(-(edge - self.release - 3) // FRAME))

    def wait_until(self, edge):
        self.free = max(self.free, edge)

    def wait_output(self, frame):
        self.wait_until(self.boundary(frame) + FRAME_LATENCY + FRAME)

    def enabled(self, band):
        return bool(self.periods[band]) and self.periods[band][-1][1] is None

    # The drain ends DRAIN_CYCLES edges after the boundary that disables the last band.
    def drain_end(self):
        ends = [end for periods in self.periods for _, end in periods]
        if not ends:
            return 0
        return self.boundary(max(ends)) + DRAIN_CYCLES

    # converter phase

    def phase_at(self, band, edge):
        phase = self.phases[band][0][1]
        for start, value in self.phases[band]:
            if start <= edge:
                phase = value
        return phase

    def valid(self, band, edge):
        return int(edge % 2 == self.phase_at(band, edge))

    # A band's phase at the alignment update of a boundary: valid in its input register,
    # XOR bit 0 of the delay.
    def band_phase(self, band, delay, frame):
        return self.valid(band, self.boundary(frame) - ALIGN_LEAD - 1) ^ (delay & 1) ^ (ALIGN_LEAD % 2)

    # Move a converter to the other phase from an edge on.
    def flip(self, band, edge):
        self.phases[band].append((edge, 1 - self.phase_at(band, edge)))
        self.phases[band].sort(key=lambda item: item[0])

    def reset(self, start, length=8):
        self.resets.append((start, length))
        self.release = start + length
        self.free = self.release + FIRST_TAKE
        self.periods = [[] for _ in range(4)]
        self.settings = (0, 0, 0)
        self.phase_bit = None

    def reset_after_traffic(self, gap=2, length=8):
        start = self.free + gap
        self.reset(start, length)
        return start

    # stimulus

    def source(self, band, start, kind, table=None):
        self.sources[band].append((start, kind, table))
        self.sources[band].sort(key=lambda item: item[0])

    def hold_acks(self, start, stop):
        self.ack_holds.append((start, stop))

    def junk(self, bits):
        return int(self.rng.integers(0, 1 << bits))

    # packets

    def packet(self, kind, fields, data=(), length=None, status=DONE, at=None):
        length = len(data) if length is None else length
        self.tag = (self.tag + 1) & 0xFF
        header = (kind << 28) | (length << 24) | (self.tag << 16) | fields
        exact = at is not None
        start = self.free if at is None else at
        if start < self.free:
            raise ValueError(f"{self.name}: packet at edge {start} before the decoder is free at {self.free}")
        for index, word in enumerate((header,) + tuple(data)):
            self.words.append((start + index if exact else start, int(exact), word))
        self.expected_acks.append(ack_word(kind, status, self.tag))
        return start + len(data)

    def write_coef(self, band, aset, branch, taps):
        word = pack(taps, TAP_BITS)
        fields = (band << 14) | (aset << 11) | (branch << 7) | self.junk(7)
        last = self.packet(COEF, fields, (word & MASK32, word >> 32))
        self.free = last + BAND_WRITE_WAIT

    def write_gain(self, band, profile, subchannel, gain):
        gi, gq = gain
        fields = (band << 14) | (profile << 12) | (subchannel << 8) | self.junk(8)
        last = self.packet(GAIN, fields, ((gi & 0x3FFF) | ((gq & 0x3FFF) << 14),))
        self.free = last + BAND_WRITE_WAIT

    def write_synth(self, bank, sset, pair, taps):
        word = pack(taps, 16)
        fields = (bank << 15) | (sset << 13) | (pair << 8) | self.junk(8)
        rejected = any(self.enabled(band) for band in range(4))
        last = self.packet(SYNTH, fields, (word & MASK32, word >> 32),
                           status=REJECTED if rejected else DONE)
        if rejected:
            self.free = last + WRITE_WAIT
            return last

        # a word presented at the write's last edge reaches the decoder as it becomes idle
        self.handover = max(last + DECODER_LAG + HANDOVER_WAIT, self.drain_end() + 1)
        self.free = self.handover + SYNTH_WRITE_DONE
        return last

    def select(self, aset=None, profile=None, sset=None, at=None):
        current = self.settings
        aset = current[0] if aset is None else aset
        profile = current[1] if profile is None else profile
        sset = current[2] if sset is None else sset
        fields = (aset << 13) | (profile << 11) | (sset << 9) | self.junk(9)
        last = self.packet(SELECT, fields, at=at)
        frame = self.frame_after(last + DECODER_LAG + SELECT_LEAD)
        self.settings = (aset, profile, sset)
        self.free = self.boundary(frame) + BOUNDARY_WAIT
        return frame

    # A band-enable packet, which returns its boundary frame. With taken, the header waits
    # in the input buffer and the decoder takes it at that edge.
    def enable(self, band, delay=0, on=True, at=None, taken=None):
        rejected = on and self.enabled(band)
        fields = (band << 14) | (int(on) << 13) | (delay << 9) | self.junk(9)
        if taken is not None:
            self.free = at
        status = REJECTED if rejected else DONE
        last = self.packet(ENABLE, fields, status=status, at=at)
        if rejected:
            self.free = last + WRITE_WAIT
            return None
        if taken is None:
            taken = last + DECODER_LAG
        frame = self.frame_after(taken + ENABLE_LEAD)
        self.free = self.boundary(frame) + BOUNDARY_WAIT

        # Refuse a delay that lands on empty slots, else share the first band's phase bit.
        # Either acknowledge reports the phase bit in force after the boundary.
        if on:
            phase = self.band_phase(band, delay, frame)
            if any(self.enabled(other) for other in range(4)) and phase != self.phase_bit:
                self.expected_acks[-1] = ack_word(ENABLE, REFUSED, self.tag, self.phase_bit)
                return frame
            if not any(self.enabled(other) for other in range(4)):
                self.phase_bit = phase
            self.expected_acks[-1] = ack_word(ENABLE, DONE, self.tag, self.phase_bit)
            self.periods[band].append([frame, None])
        elif self.enabled(band):
            self.periods[band][-1][1] = frame
        return frame

    def disable(self, band):
        return self.enable(band, on=False)

    def decoy(self):
        kind = int(self.rng.integers(1, 6))
        return (kind << 28) | (LENGTHS[kind] << 24) | self.junk(24)

    def raw(self, kind, length, status, fields=None):
        data = tuple(self.decoy() for _ in range(length))
        fields = self.junk(16) if fields is None else fields
        last = self.packet(kind, fields, data, length=length, status=status)
        self.free = last + WRITE_WAIT

    # Present only the first words of a packet, for a reset to cut it.
    def partial(self, kind, fields, data, taken, at):
        self.tag = (self.tag + 1) & 0xFF
        header = (kind << 28) | (LENGTHS[kind] << 24) | (self.tag << 16) | fields
        words = ((header,) + tuple(data))[:taken]
        for index, word in enumerate(words):
            self.words.append((at + index, 1, word))
        return at + taken - 1

    # coefficients

    def analysis_taps(self, scale=28000):
        return [int(value) for value in self.rng.integers(-scale, scale + 1, TAPS)]

    def gain(self, scale=7000):
        return tuple(int(value) for value in self.rng.integers(-scale, scale + 1, 2))

    def synth_taps(self, scale=30000):
        return [int(value) for value in self.rng.integers(-scale, scale + 1, 3)]

    def write_analysis_set(self, band, aset, taps_of=None):
        for branch in range(16):
            taps = taps_of(branch) if taps_of else self.analysis_taps()
            self.write_coef(band, aset, branch, taps)

    def write_profile(self, band, profile, gain_of=None):
        for subchannel in range(16):
            gain = gain_of(subchannel) if gain_of else self.gain()
            self.write_gain(band, profile, subchannel, gain)

    def write_synth_set(self, sset, taps_of=None):
        for bank in range(2):
            for pair in range(32):
                taps = taps_of(bank, pair) if taps_of else self.synth_taps()
                self.write_synth(bank, sset, pair, taps)

    def configure(self, bands, aset=0, profile=0, sset=0):
        for band in bands:
            self.write_analysis_set(band, aset)
            self.write_profile(band, profile)
        self.write_synth_set(sset)

    # cycles

    def sample_edge(self, band, frame, index, delay):
        edge = self.boundary(frame) - 2 - delay + 2 * index
        return edge - (edge - self.phase_at(band, edge)) % 2

    def cycles(self):
        count = self.end
        draws = self.rng.integers(-512, 512, size=(count, 4, 2))
        noise = self.rng.integers(-512, 512, size=(count, 4, 2))
        corners = self.rng.integers(0, 2, size=(count, 4, 2)) * 1023 - 512
        rst_n = np.ones(count, dtype=int)
        for start, length in self.resets:
            rst_n[start:start + length] = 0
        ack_ready = np.ones(count, dtype=int)
        for start, stop in self.ack_holds:
            ack_ready[start:stop] = 0

        cycles = []
        for n in range(count):
            bands = []
            for band in range(4):
                valid = self.valid(band, n)
                kind, table = "random", None
                for start, source_kind, source_table in self.sources[band]:
                    if start <= n:
                        kind, table = source_kind, source_table
                if not valid:
                    value = noise[n, band]
                elif kind == "random":
                    value = draws[n, band]
                elif kind == "corner":
                    value = corners[n, band]
                elif kind == "frames":
                    value = table.get(n, draws[n, band])
                else:
                    value = table.get(n, (0, 0))
                bands.append((valid, int(value[0]), int(value[1])))
            cycles.append({"rst_n": int(rst_n[n]), "ack_ready": int(ack_ready[n]), "bands": bands})
        return cycles

    def finish(self, edge):
        self.end = max(edge, self.free + 8)

    def generate(self):
        print(f"{self.name}: {self.end} cycles, {len(self.words)} cfg words, "
              f"{len(self.expected_acks)} acknowledges planned", flush=True)
        cycles = self.cycles()
        result = MODEL.run(cycles, self.words)
        check_acks(self, result.acks)
        check_window(self, result.expect)
        check_impulse(self, result.expect)
        check_repeat(self, result.expect)
        check_handover(self, result)

        folder = CASE_ROOT / self.name
        write_case(folder, cycles, self.words, result, window=self.window, impulse=self.impulse,
                   repeat=self.repeat)
        valid = sum(1 for check, flag, _ in result.expect if check and flag)
        print(f"{self.name}: written to {folder.relative_to(CASE_ROOT.parent.parent)}, "
              f"{valid} valid output cycles", flush=True)


# sanity checks on the planned runs

def check_acks(scenario, acks):
    for index, (seen, planned) in enumerate(zip(acks, scenario.expected_acks)):
        if seen != planned:
            raise RuntimeError(f"{scenario.name}: acknowledge {index} is {seen:08x} in the model, "
                               f"planned {planned:08x}")
    if len(acks) != len(scenario.expected_acks):
        raise RuntimeError(f"{scenario.name}: {len(acks)} acknowledges in the model, "
                           f"{len(scenario.expected_acks)} planned")


def check_window(scenario, expect):
    if scenario.window is None:
        return
    first, last = scenario.window
    gaps = [n for n in range(first, last + 1) if not (expect[n][0] and expect[n][1])]
    if gaps:
        raise RuntimeError(f"{scenario.name}: throughput window has {len(gaps)} cycles without "
                           f"valid output, first at {gaps[0]}")


def check_repeat(scenario, expect):
    if scenario.repeat is None:
        return
    first, second, length = scenario.repeat
    words = [expect[first + n] for n in range(length)]
    again = [expect[second + n] for n in range(length)]
    if not all(check and valid for check, valid, _ in words) or words != again:
        raise RuntimeError(f"{scenario.name}: model output at cycles {first} and {second} differs "
                           f"over {length} cycles")
    print(f"{scenario.name}: {length} output cycles repeat from cycle {first} at cycle {second}",
          flush=True)


# The planned hand-over of the last synthesis write must be the model's own.
def check_handover(scenario, result):
    if scenario.handover is None:
        return
    writes = [packet for packet in result.packets if packet.kind == SYNTH and packet.handover]
    seen = writes[-1].handover if writes else None
    if seen != (scenario.handover, scenario.handover):
        raise RuntimeError(f"{scenario.name}: last synthesis write handed over at {seen} in the model, "
                           f"planned {scenario.handover}")
    print(f"{scenario.name}: last synthesis write handed over after edge {scenario.handover}", flush=True)


def peak_size(word):
    parts = [(word >> (12 * index)) & 0xFFF for index in range(4)]
    parts = [part - 4096 if part & 0x800 else part for part in parts]
    return max(parts[0] ** 2 + parts[1] ** 2, parts[2] ** 2 + parts[3] ** 2)


def check_impulse(scenario, expect):
    if scenario.impulse is None:
        return
    start, latency = scenario.impulse
    episodes = []
    last = None
    for n in range(start, len(expect)):
        check, valid, data = expect[n]
        if not (check and valid and data):
            continue
        size = peak_size(data)
        if last is None or n - last > 2 * FRAME:
            episodes.append([n, size])
        elif size > episodes[-1][1]:
            episodes[-1] = [n, size]
        last = n
    peaks = [edge for edge, _ in episodes]
    if not peaks or peaks[0] - start != latency:
        raise RuntimeError(f"{scenario.name}: model impulse peaks at {peaks}, expected latency {latency}")
    if any((edge - peaks[0]) % FRAME for edge in peaks):
        raise RuntimeError(f"{scenario.name}: impulse peaks {peaks} do not share one frame position")
    print(f"{scenario.name}: impulse peaks at cycles {peaks}", flush=True)


# The last stage of each 16-point inverse transform in the synthesis partition sums
# even = d[0] + d[2] and odd = d[1] + d[3] (q2 = 3, to outputs r2 = 0 and 2) and
# even = d[0] - d[2] and odd = d[1] - d[3] (q2 = 1, to outputs r2 = 1 and 3, odd turned by
# +j). A wrong low bit of odd moves the 22-bit sum by 1 or 2, which the rounding to 16 bits
# and then to the 12-bit output word hides unless the sum lies next to a rounding step of
# both. Return which of the wanted cases (n1, q2, part, value of the bit, bit) the frame
# shows at an output word.
def ifft_edges(subframes, valid, synthesis_taps, wanted):
    def word(u):
        y = fm.synth_branch([u, (0, 0), (0, 0)], synthesis_taps)
        return (fm.saturate(fm.round_shift(y[0], 4), 12), fm.saturate(fm.round_shift(y[1], 4), 12))

    b = fm.synth_bins(subframes, valid)
    shown = set()
    for n1 in sorted({case[0] for case in wanted}):
        d = fm.ifft16_terms(b[n1])
        for q2, sign in ((3, 1), (1, -1)):
            if not any(case[:2] == (n1, q2) for case in wanted):
                continue
            for r1 in range(4):
                even = (d[0][r1][0] + sign * d[2][r1][0], d[0][r1][1] + sign * d[2][r1][1])
                odd = (d[1][r1][0] + sign * d[3][r1][0], d[1][r1][1] + sign * d[3][r1][1])
                for turn in (0, 2) if q2 == 3 else (1, 3):
                    before = word(fm.ifft16_output(fm.csum((even, fm.rotate(odd, turn)))))
                    for part in range(2):
                        for bit in range(2):
                            case = (n1, q2, part, (odd[part] >> bit) & 1, bit)
                            if case not in wanted or case in shown:
                                continue
                            moved = list(odd)
                            moved[part] ^= 1 << bit
                            after = fm.csum((even, fm.rotate(tuple(moved), turn)))
                            if word(fm.ifft16_output(after)) != before:
                                shown.add(case)
    return shown


# runs

def workload():
    s = Scenario("workload", 101)
    s.configure(range(4))

    for band, delay in enumerate((3, 8, 12, 15)):
        frame = s.enable(band, delay)

    first = s.boundary(frame + TAPS - 1) + FRAME_LATENCY
    s.window = (first, first + 32 * FRAME - 1)
    s.finish(s.window[1] + FRAME)
    return s


def idle():
    s = Scenario("idle", 102)
    s.configure((0, 2))

    s.enable(0, 6)
    frame = s.enable(2, 11)
    s.wait_until(s.boundary(frame + TAPS + 3))

    # stop both bands and let the synthesis partition drain
    s.disable(0)
    frame = s.disable(2)
    s.finish(s.boundary(frame + 2) + FRAME_LATENCY + 48 * FRAME)
    return s


def impulse():
    s = Scenario("impulse", 103)
    for band in range(4):
        s.write_analysis_set(band, 0, lambda branch: [32767] + [0] * (TAPS - 1))
        s.write_profile(band, 0, lambda subchannel: (8191, 0))
    s.write_synth_set(0, lambda bank, pair: [32767, 0, 0])

    delays = (0, 15, 5, 10)
    for band in range(4):
        frame = s.enable(band, delays[band])

    # one band at a time, then all four, at sample 5 of every fourth frame
    index = 5
    first = frame + TAPS
    tables = [{} for _ in range(4)]
    groups = ((0,), (1,), (2,), (3,), (0, 1, 2, 3))
    for episode, bands in enumerate(groups):
        for band in bands:
            edge = s.sample_edge(band, first + 4 * episode, index, delays[band])
            tables[band][edge] = (511, -300)
    for band in range(4):
        s.source(band, 0, "impulse", tables[band])

    # count the latency from the sample's place in its frame, E(j) + 2i
    s.impulse = (s.boundary(first) + 2 * index, FRAME_LATENCY)
    s.finish(s.boundary(first + 4 * len(groups)) + FRAME_LATENCY + FRAME)
    return s


def config():
    s = Scenario("config", 104)
    s.configure((0, 1))

    # unknown types and wrong lengths, whose data words look like headers
    for kind, length in ((0, 0), (6, 2), (7, 15), (9, 1), (15, 3)):
        s.raw(kind, length, UNKNOWN)
    for kind, length in ((COEF, 1), (COEF, 3), (GAIN, 0), (GAIN, 2), (SYNTH, 1), (SELECT, 1), (ENABLE, 2)):
        s.raw(kind, length, WRONG_LENGTH)
    s.disable(3)

    # hold acknowledges until the queue fills and cfg_ready falls
    start = s.free
    s.hold_acks(start, start + 90)
    for subchannel in range(4):
        s.write_gain(0, 1, subchannel, s.gain())
    s.raw(11, 1, UNKNOWN)
    s.write_gain(1, 1, 0, s.gain())
    s.free = start + 90 + 4 * WRITE_WAIT

    # stream, writing the unused set and profile meanwhile
    s.enable(0, 2)
    frame = s.enable(1, 9)
    for subchannel in range(4, 16):
        s.write_gain(0, 1, subchannel, s.gain())
    for subchannel in range(1, 16):
        s.write_gain(1, 1, subchannel, s.gain())
    s.write_analysis_set(0, 2)
    s.write_analysis_set(1, 2)

    # requests that are refused while bands run
    s.enable(1, 4)
    s.write_synth(0, 0, 3, s.synth_taps())
    frame = s.select(aset=2, profile=1)
    s.enable(3, 0, on=False)
    s.wait_until(s.boundary(frame + 3))
    frame = s.select(aset=0, profile=0)
    s.finish(s.boundary(frame + 3) + FRAME_LATENCY + FRAME)
    return s


def synth_write():
    s = Scenario("synth_write", 105)
    s.configure((1, 3))

    s.enable(1, 4)
    frame = s.enable(3, 13)
    s.wait_until(s.boundary(frame + TAPS + 2))

    # rejected while a band runs, so the word in use stays as it is
    s.write_synth(0, 0, 5, s.synth_taps())

    # disable the last band and write at once, which waits for the drain
    s.disable(1)
    s.disable(3)
    for bank, pair in ((0, 0), (1, 7), (0, 31)):
        s.write_synth(bank, 0, pair, s.synth_taps())

    # run again on the new words
    frame = s.enable(3, 13)
    s.wait_until(s.boundary(frame + TAPS + 2))

    # Write during the drain and present a band enable in the next cycle. The enable waits
    # in the input buffer, and the decoder takes it once the write is acknowledged.
    s.disable(3)
    last = s.write_synth(1, 0, 20, s.synth_taps())
    frame = s.enable(1, 4, at=last + 1, taken=s.free + DECODER_LAG)
    s.finish(s.boundary(frame + TAPS + 2) + FRAME_LATENCY + FRAME)
    return s


def gate_write():
    s = Scenario("gate_write", 211)
    s.configure(range(4))

    for band, delay in enumerate((3, 8, 12, 15)):
        frame = s.enable(band, delay)
    s.wait_until(s.boundary(frame + TAPS + 3))

    # Stop every band and wait well past the drain, so that the synthesis partition's
    # datapath gate is shut when the writes arrive.
    for band in range(4):
        s.disable(band)
    s.wait_until(s.drain_end() + 300)

    # overwrite words of the set in use
    for bank, pair in ((0, 0), (1, 0), (0, 9), (1, 22), (0, 31), (1, 31)):
        s.write_synth(bank, 0, pair, s.synth_taps())

    # run two bands on the new words
    s.enable(0, 3)
    frame = s.enable(2, 12)
    s.wait_until(s.boundary(frame + TAPS + 4))

    # drain again, write and select a second set, run the other two bands
    s.disable(0)
    s.disable(2)
    s.wait_until(s.drain_end() + 100)
    s.write_synth_set(1)
    s.select(sset=1)
    s.enable(1, 8)
    frame = s.enable(3, 15)
    s.wait_until(s.boundary(frame + TAPS + 4))

    # Drain once more, then enable band 2 for TAPS boundaries, so that one valid frame
    # reaches the closed gate with no valid frame before or after it.
    s.disable(1)
    s.disable(3)
    s.wait_until(s.drain_end() + 100)
    first = s.enable(2, 5)
    s.wait_until(s.boundary(first + TAPS) - 31)
    last = s.disable(2)
    if last != first + TAPS:
        raise RuntimeError(f"gate_write: band 2 enabled for frames {first} to {last - 1}, "
                           f"planned {TAPS} frames")
    s.finish(s.drain_end() + 64)
    return s


def enable():
    s = Scenario("enable", 106, phases=(0, 0, 1, 0))
    s.configure(range(4))

    # re-enable band 2 on new input next to band 0, with delay 0 on the bypass
    s.source(2, 0, "corner")
    s.enable(0, 7)
    frame = s.enable(2, 4)
    s.wait_until(s.boundary(frame + TAPS + 1))
    frame = s.disable(2)
    s.source(2, s.boundary(frame), "random")
    frame = s.enable(2, 0)
    s.wait_until(s.boundary(frame + TAPS + 1))

    # bring band 2 back alone after a long idle with delay 15
    s.disable(2)
    frame = s.disable(0)
    s.source(2, s.boundary(frame), "corner")
    s.wait_until(s.boundary(frame + 6))
    frame = s.enable(2, 15)
    s.wait_output(frame + TAPS)

    # enable right after a reset
    start = s.reset_after_traffic(5)
    s.source(2, start, "random")
    s.enable(2, 15, at=s.release + FIRST_TAKE)
    frame = s.enable(0, 8)
    s.wait_until(s.boundary(frame + TAPS + 1))
    s.disable(0)
    s.disable(2)

    # delay 15 taken at every phase of the frame timer, the bands of one phase in turn
    bands = (0, 1, 3)
    enabled_at = [None] * 4
    for phase in range(32):
        band = bands[phase % len(bands)]
        if enabled_at[band] is not None:
            s.wait_until(s.boundary(enabled_at[band] + TAPS) - ENABLE_LEAD)
            s.disable(band)
        edge = s.free + (phase - (s.free - s.release - 3)) % FRAME
        enabled_at[band] = s.enable(band, 15, at=edge)
    last = max(frame for frame in enabled_at if frame is not None)
    s.finish(s.boundary(last + TAPS) + FRAME_LATENCY + FRAME)
    return s


def reset():
    s = Scenario("reset", 107)
    s.configure((0, 1, 3))

    s.enable(0, 2)
    frame = s.enable(1, 13)
    s.wait_output(frame + TAPS + 1)
    s.wait_until(s.free + 11)

    # minimum reset in mid-traffic, then the first packet at the first edge
    s.reset_after_traffic()
    s.enable(0, 2, at=s.release + FIRST_TAKE)
    frame = s.enable(1, 13)
    s.wait_output(frame + TAPS)

    # write to disabled band 3, reset right after the acknowledge, then use it
    for subchannel in (0, 5, 10, 15):
        s.write_gain(3, 0, subchannel, s.gain(8000))
    s.reset_after_traffic()
    s.enable(3, 6, at=s.release + FIRST_TAKE)
    frame = s.enable(0, 2)
    s.wait_until(s.boundary(frame + TAPS + 2))

    # write to disabled band 3 and enable it again without a reset
    frame = s.disable(3)
    s.wait_until(s.boundary(frame + 3))
    for subchannel in (2, 7, 12):
        s.write_gain(3, 0, subchannel, s.gain(8000))
    frame = s.enable(3, 10)
    s.wait_output(frame + TAPS)

    # reset landing in each word of a packet, to words that are used later
    s.reset_after_traffic()
    word = pack(s.analysis_taps(32767), TAP_BITS)
    data = (word & MASK32, word >> 32)
    fields = (0 << 14) | (0 << 11) | (7 << 7)
    for taken in (1, 2):
        last = s.partial(COEF, fields, data, taken, s.release + FIRST_TAKE)
        s.reset(last + 1, 8)
    gain = s.gain(8000)
    last = s.partial(GAIN, (1 << 14) | (3 << 8), ((gain[0] & 0x3FFF) | ((gain[1] & 0x3FFF) << 14),),
                     1, s.release + FIRST_TAKE)
    s.reset(last + 1, 8)

    s.enable(0, 2)
    frame = s.enable(1, 13)
    s.finish(s.boundary(frame + TAPS + 2) + FRAME_LATENCY + FRAME)
    return s


def profile():
    s = Scenario("profile", 108)
    for band in (1, 2):
        s.write_analysis_set(band, 0)
        s.write_analysis_set(band, 5)
        s.write_profile(band, 0)
        s.write_profile(band, 2)
    s.write_synth_set(0)
    s.write_synth_set(3)

    s.enable(1, 10)
    frame = s.enable(2, 2)
    s.wait_until(s.boundary(frame + TAPS - 1))

    # change one setting in every frame
    for aset, gain_profile, sset in ((5, 0, 0), (5, 2, 0), (5, 2, 3), (0, 2, 3), (0, 0, 0),
                                    (5, 2, 3), (0, 0, 3), (5, 0, 0), (0, 2, 3)):
        frame = s.select(aset, gain_profile, sset)

    # switch band 1 off and on between selects
    s.disable(1)
    s.select(5, 0, 0)
    frame = s.enable(1, 14)
    s.select(0, 2, 3)

    # rewrite set 5 once no frame reads it, then use it
    s.wait_until(s.boundary(frame + 2))
    s.write_analysis_set(1, 5)
    s.write_analysis_set(2, 5)
    frame = s.select(5, 0, 3)
    s.finish(s.boundary(frame + 3) + FRAME_LATENCY + FRAME)
    return s


def fullscale():
    s = Scenario("fullscale", 109)
    for band in range(4):
        s.source(band, 0, "corner")

    # extreme taps of one sign per branch, gains on the diagonals
    extremes = (32767, -32768)
    diagonals = ((8191, 8191), (-8192, 8191), (-8192, -8192), (8191, -8192),
                 (2896, 2896), (-2896, 2896), (-2896, -2896), (2896, -2896))
    for band in range(4):
        s.write_analysis_set(band, 0, lambda branch: [extremes[s.junk(1)]] * TAPS)
        s.write_profile(band, 0, lambda subchannel: diagonals[(subchannel + band) % 8])
        s.write_profile(band, 1, lambda subchannel: (8191, 8191))
    s.write_synth_set(0, lambda bank, pair: [extremes[s.junk(1)]] * 3)

    delays = (1, 6, 10, 13)
    for band in range(4):
        frame = s.enable(band, delays[band])
    s.wait_until(s.boundary(frame + TAPS + 3))

    # full-scale pulses in every frame, in phase across the bands, to saturate the output
    first = s.select(profile=1)
    last = first + 8
    for band in range(4):
        table = {}
        for pulse_frame in range(first - TAPS, last + 1):
            table[s.sample_edge(band, pulse_frame, 3, delays[band])] = (511, 511)
            table[s.sample_edge(band, pulse_frame, 11, delays[band])] = (-512, -512)
        s.source(band, s.boundary(first - TAPS) - 20, "impulse", table)
    s.wait_until(s.boundary(last) + FRAME_LATENCY + FRAME)

    # band 0 alone after a reset, on sets that the pulses did not use
    s.reset_after_traffic()
    s.write_analysis_set(0, 1, lambda branch: [32767, 32767] + [0] * (TAPS - 2))
    s.write_profile(0, 2, lambda subchannel: (4095, 0))
    s.write_synth_set(1, lambda bank, pair: [32767, 0, 0])
    s.select(aset=1, profile=2, sset=1)
    frame = s.enable(0, 4)

    # Hold a square-wave tone on each bin for two frames, at four phases, so that the I and Q
    # parts of every bin pass the transform's clamp at both ends without saturating the output.
    table = {}
    for step in range(64):
        tone, quarter = divmod(step, 4)
        for repeat in range(2):
            for index in range(16):
                angle = 2 * math.pi * tone * index / 16 + math.pi * quarter / 2 + 0.1
                edge = s.sample_edge(0, frame + 2 * step + repeat, index, 4)
                table[edge] = (511 if math.cos(angle) >= 0 else -512, 511 if math.sin(angle) >= 0 else -512)
    s.source(0, s.release, "tone", table)
    s.finish(s.boundary(frame + 2 * 64 + TAPS) + FRAME_LATENCY + FRAME)
    return s


def phase():
    s = Scenario("phase", 110, phases=(0, 1, 0, 1))
    s.configure((0, 3))

    # releases on both parities of the converters' valid, same delays
    for parity in (1, 0, 1):
        gap = 2 + (parity - s.free - 10) % 2
        s.reset_after_traffic(gap)
        s.enable(0, 5, at=s.release + FIRST_TAKE)
        frame = s.enable(3, 10)
        s.wait_output(frame + TAPS + 1)
    s.finish(s.free)
    return s


def align():
    s = Scenario("align", 111, phases=(0, 1, 1, 0))
    s.configure((0, 1, 2))

    # Bands 1 and 2 run on the other phase from band 0, with odd delay differences. Band 3
    # shares band 0's phase, so its odd difference lands on empty slots and is refused.
    delays = {0: 4, 1: 9, 2: 15}
    values = s.rng.integers(-512, 512, size=(3, 40, 16, 2))
    tables = [{} for _ in range(4)]
    starts = []
    for parity in (0, 1):
        gap = 2 + (parity - s.free - 2 - 8) % 2
        start = s.reset_after_traffic(gap)
        starts.append(start)
        first = s.enable(0, delays[0], at=s.release + FIRST_TAKE)
        s.enable(1, delays[1])
        s.enable(2, delays[2])
        s.enable(3, 5)
        end = first + 10
        s.wait_output(end)

        # give every band the same samples in every frame after both releases
        for band, delay in delays.items():
            for frame in range(first, end + 1):
                for index in range(16):
                    edge = s.boundary(frame) - 2 - delay - s.phase_bit + 2 * index
                    tables[band][edge] = tuple(int(part) for part in values[band][frame - first][index])
        output = s.boundary(first + TAPS - 1) + FRAME_LATENCY
        if s.repeat is None:
            s.repeat = [output, 0, (end - first - TAPS + 1) * FRAME]
        else:
            s.repeat[1] = output
    for band in delays:
        s.source(band, starts[0], "frames", tables[band])
    s.finish(s.free)
    return s


def phase_flip():
    s = Scenario("phase_flip", 112, phases=(0, 1, 0, 0))
    s.configure((0, 1, 2))

    # band 0 loads the phase bit, band 1 runs on the other phase
    s.enable(0, 6)
    frame = s.enable(1, 3)
    s.wait_until(s.boundary(frame + 1))

    # band 2 shares band 0's phase, so delay 11 lands on empty slots
    frame = s.enable(2, 11)

    # Move band 2's converter to the other phase once the refused enable has let its gate
    # close again, then enable it with the same delay.
    s.wait_until(s.boundary(frame) + CLOSED_GATE)
    s.flip(2, s.free)
    s.wait_until(s.free + FRAME)
    frame = s.enable(2, 11)
    s.wait_output(frame + TAPS + 1)

    # stop every band, move band 0's converter, and enable it first again
    s.disable(1)
    s.disable(2)
    frame = s.disable(0)
    s.wait_until(s.boundary(frame) + CLOSED_GATE)
    s.flip(0, s.free)
    s.wait_until(s.free + FRAME)
    s.enable(0, 6)
    frame = s.enable(1, 4)
    s.finish(s.boundary(frame + TAPS + 2) + FRAME_LATENCY + FRAME)
    return s


def ifft_round():
    s = Scenario("ifft_round", 113)

    # Two bands on one-tap filters with a rotating gain, so that the sums of every
    # transform fall anywhere between two rounding steps, and a one-tap synthesis branch,
    # so that a frame's output words follow from its own input frame alone.
    analysis_taps = [23170] + [0] * (TAPS - 1)
    gain = (5793, 5793)
    synthesis_taps = [32767, 0, 0]
    bands = (0, 1)
    delays = (5, 12)
    for band in bands:
        s.write_analysis_set(band, 0, lambda branch: analysis_taps)
        s.write_profile(band, 0, lambda subchannel: gain)
    s.write_synth_set(0, lambda bank, pair: synthesis_taps)
    for band, delay in zip(bands, delays):
        frame = s.enable(band, delay)

    # Draw input frames and keep those that show a case not shown yet, until a low bit at
    # either value, in either part of the odd input of both last-stage butterflies of all
    # four transforms, has reached an output word.
    coefficient_words = [fm.coefficient_word(analysis_taps, TAPS)] * 16
    gain_words = [fm.gain_word(*gain)] * 16
    silent = [(0, 0)] * 16
    left = {(n1, q2, part, value, bit) for n1 in range(4) for q2 in (1, 3)
            for part in range(2) for value in range(2) for bit in range(2)}
    first = frame + TAPS - 1
    tables = [{} for _ in bands]
    chosen = 0
    for _ in range(4000):
        if not left:
            break
        samples = s.rng.integers(-512, 512, size=(len(bands), 16, 2))
        subframes = [None] * 4
        for k, band in enumerate(bands):
            frame_samples = [tuple(int(v) for v in x) for x in samples[k]]
            subframes[band] = fm.band_frame([frame_samples, silent, silent], coefficient_words,
                                            gain_words, TAPS)
        valid = [subframe is not None for subframe in subframes]
        shown = ifft_edges(subframes, valid, synthesis_taps, left)
        if not shown:
            continue
        left -= shown
        for k, (band, delay) in enumerate(zip(bands, delays)):
            for index in range(16):
                edge = s.sample_edge(band, first + chosen, index, delay)
                tables[k][edge] = tuple(int(v) for v in samples[k][index])
        chosen += 1
    if left:
        raise RuntimeError(f"ifft_round: {len(left)} last-stage cases never reach an output word")
    print(f"ifft_round: {chosen} input frames chosen", flush=True)
    for k, band in enumerate(bands):
        s.source(band, 0, "frames", tables[k])
    s.finish(s.boundary(first + chosen) + FRAME_LATENCY + FRAME)
    return s


# Choose the delay, among some, that gives a band the wanted phase at its enable's boundary.
def delay_for(s, band, phase, delays, at=None):
    taken = (s.free if at is None else at) + DECODER_LAG
    frame = s.frame_after(taken + ENABLE_LEAD)
    for delay in delays:
        if s.band_phase(band, delay, frame) == phase:
            return delay
    raise ValueError(f"{s.name}: no delay in {tuple(delays)} gives band {band} phase {phase}")


# Stop if the last planned acknowledge is not the one that the run is written around.
def require(s, status, phase):
    word = s.expected_acks[-1]
    if (word >> 24) & 15 != status or word & 1 != phase:
        raise RuntimeError(f"{s.name}: acknowledge {word:08x} planned, the run needs status {status} "
                           f"with bit 0 at {phase}")


def ack_phase():
    s = Scenario("ack_phase", 114, phases=(0, 1, 0, 1))
    s.configure(range(4), aset=1)
    s.select(aset=1)

    # the first enable loads p = 1, later ones report it held
    s.enable(0, delay_for(s, 0, 1, (6, 7)))
    require(s, DONE, 1)
    s.enable(2, delay_for(s, 2, 1, (10, 11)))
    require(s, DONE, 1)
    s.enable(1, delay_for(s, 1, 0, (4, 5)))
    require(s, REFUSED, 1)
    s.enable(1, delay_for(s, 1, 1, (4, 5)))
    require(s, DONE, 1)

    # Send every other kind of packet with bit 13 set while p is 1. Only a done or
    # refused enable may report p.
    s.enable(2, 3)
    require(s, REJECTED, 0)
    s.select(aset=1, profile=0)
    s.write_coef(0, 5, 9, s.analysis_taps())
    s.write_gain(3, 3, 4, s.gain())
    s.write_synth(1, 1, 6, s.synth_taps())
    require(s, REJECTED, 0)
    s.raw(ENABLE, 1, WRONG_LENGTH, fields=(3 << 14) | (1 << 13) | (6 << 9) | 1)
    s.raw(SELECT, 2, WRONG_LENGTH, fields=(1 << 13) | 1)
    s.raw(COEF, 1, WRONG_LENGTH, fields=(1 << 13) | 1)
    for kind in (7, 13, 6):
        s.raw(kind, int(s.rng.integers(0, 3)), UNKNOWN, fields=(1 << 13) | s.junk(13))

    # disable one of three bands, then a band that is off, with p still held at 1
    s.disable(2)
    require(s, DONE, 0)
    s.disable(3)
    require(s, DONE, 0)

    # free p, then load 0, so that a stale 1 would show
    s.disable(0)
    s.disable(1)
    s.enable(1, delay_for(s, 1, 0, (4, 5)))
    require(s, DONE, 0)
    s.enable(3, delay_for(s, 3, 0, (6, 7)))
    require(s, DONE, 0)
    s.enable(0, delay_for(s, 0, 1, (8, 9)))
    require(s, REFUSED, 0)
    s.select(aset=1, profile=0)
    s.enable(0, delay_for(s, 0, 0, (8, 9)))
    require(s, DONE, 0)

    # free p again and load 1
    s.disable(0)
    s.disable(1)
    s.disable(3)
    frame = s.enable(2, delay_for(s, 2, 1, (12, 13)))
    require(s, DONE, 1)
    s.enable(3, delay_for(s, 3, 0, (2, 3)))
    require(s, REFUSED, 1)
    frame = s.enable(3, delay_for(s, 3, 1, (2, 3)))
    require(s, DONE, 1)
    s.finish(s.boundary(frame + TAPS + 2) + FRAME_LATENCY + FRAME)
    return s


def ack_queue():
    s = Scenario("ack_queue", 115, phases=(0, 1, 0, 1))
    s.configure(range(4))

    # Fill the queue while p is loaded with 1, freed, loaded with 0 and held over a
    # refusal, then keep ack_ready low for two more frames.
    first = s.enable(0, delay_for(s, 0, 1, (6, 7)))
    require(s, DONE, 1)
    s.disable(0)
    s.enable(1, delay_for(s, 1, 0, (4, 5)))
    require(s, DONE, 0)
    full = s.enable(0, delay_for(s, 0, 1, (6, 7)))
    require(s, REFUSED, 0)

    # Present a disable while the queue is full. The decoder takes it one or two edges
    # after the first acknowledge leaves, so the release edge is moved until both edges
    # give the same boundary.
    release = s.boundary(full) + 2 * FRAME
    while s.frame_after(release + 1 + ENABLE_LEAD) != s.frame_after(release + 2 + ENABLE_LEAD):
        release += 1
    s.hold_acks(s.boundary(first), release)
    frame = s.enable(1, on=False, at=s.boundary(full) + 5, taken=release + 2)

    # drain with gaps in ack_ready, then hold again from the disable's boundary
    for gap in (1, 4, 6):
        s.hold_acks(release + gap, release + gap + 2)

    # queue the disable's 0 ahead of 1, 1 and a refusal at 1
    s.enable(0, delay_for(s, 0, 1, (8, 9)))
    require(s, DONE, 1)
    s.enable(2, delay_for(s, 2, 1, (2, 3)))
    require(s, DONE, 1)
    full = s.enable(3, delay_for(s, 3, 0, (10, 11)))
    require(s, REFUSED, 1)
    release = s.boundary(full) + 2 * FRAME + 3
    s.hold_acks(s.boundary(frame), release)
    s.hold_acks(release + 2, release + 5)
    s.wait_until(release + 8)

    # Queue 0, 1 and 0, and raise ack_ready at the edge that queues a fourth
    # acknowledge, so that the push and the pop meet.
    first = s.disable(2)
    require(s, DONE, 0)
    s.enable(1, delay_for(s, 1, 1, (4, 5)))
    require(s, DONE, 1)
    s.select()
    push = s.enable(3, delay_for(s, 3, 1, (12, 13)))
    require(s, DONE, 1)
    s.hold_acks(s.boundary(first), s.boundary(push))
    s.hold_acks(s.boundary(push) + 1, s.boundary(push) + 20)
    s.wait_until(s.boundary(push) + 24)

    # meet a push and a pop on a single entry, with 0 leaving for 1 and then 1 for 0
    for band, on, phase in ((1, False, 0), (2, True, 1), (3, False, 0)):
        first = s.free
        if on:
            push = s.enable(band, delay_for(s, band, 1, (6, 7)))
        else:
            push = s.enable(band, on=False)
        require(s, DONE, phase)
        s.hold_acks(first, s.boundary(push))

    s.finish(s.boundary(push + TAPS + 2) + FRAME_LATENCY + FRAME)
    return s


def ack_reset():
    s = Scenario("ack_reset", 116, phases=(0, 1, 0, 1))
    hold = 6

    # writes with bit 13 set, to sets that no frame reads
    s.write_coef(1, 4, 3, s.analysis_taps())
    s.write_gain(2, 2, 7, s.gain())

    # Each episode enables a band after the reset, then a second enable is taken and a
    # reset falls one edge later than in the episode before, up to the edge at which
    # its acknowledge leaves. The second enable loads p anew, shares the held p, or is
    # refused.
    episodes = 0
    for variant, kind in enumerate(("load", "held", "refused")):
        offset = 0
        while True:
            start = s.free
            band = (offset + variant) % 4
            other = (band + 1 + variant) % 4
            base = (3 * offset + 5 * variant) % 16
            phase = 1 if kind == "load" else episodes % 2
            s.enable(band, delay_for(s, band, phase, (base, base ^ 1), at=start), at=start)
            require(s, DONE, phase)
            if kind == "load":
                s.disable(band)
                require(s, DONE, 0)
                phase = 0
                wanted = DONE
            elif kind == "held":
                wanted = DONE
            else:
                phase, wanted = 1 - phase, REFUSED
            start = s.free
            frame = s.enable(other, delay_for(s, other, phase, (base ^ 2, base ^ 3), at=start), at=start)
            require(s, wanted, s.phase_bit)
            taken = start + DECODER_LAG
            queued = s.boundary(frame)
            leaves = queued + hold + 1

            # Hold ack_ready low while the acknowledge waits. The model refuses an
            # acknowledge due at the edge after the one that first sees rst_n low, so the
            # hold also covers that edge. The acknowledge is lost unless it leaves at the
            # reset's own edge.
            cut = taken + 1 + offset
            if cut >= queued:
                s.hold_acks(queued + 1, cut + 2 if cut < leaves else leaves)
            if cut < leaves:
                s.expected_acks.pop()
            s.reset(cut, 8)
            episodes += 1
            offset += 1
            if cut == leaves:
                break
    print(f"ack_reset: {episodes} episodes", flush=True)

    # end on a plain enable after the last reset
    frame = s.enable(0, delay_for(s, 0, 1, (4, 5), at=s.release + FIRST_TAKE), at=s.release + FIRST_TAKE)
    require(s, DONE, 1)
    s.finish(s.boundary(frame + 2))
    return s


RUNS = {
    "workload": workload,
    "idle": idle,
    "impulse": impulse,
    "config": config,
    "synth_write": synth_write,
    "gate_write": gate_write,
    "enable": enable,
    "reset": reset,
    "profile": profile,
    "fullscale": fullscale,
    "phase": phase,
    "align": align,
    "phase_flip": phase_flip,
    "ifft_round": ifft_round,
    "ack_phase": ack_phase,
    "ack_queue": ack_queue,
    "ack_reset": ack_reset,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases of fbr_tb.")
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    names = arguments.names or list(RUNS)
    for name in names:
        if name not in RUNS:
            sys.exit(f"unknown run {name}; known: {', '.join(RUNS)}")
    for name in names:
        RUNS[name]().generate()


if __name__ == "__main__":
    main()
