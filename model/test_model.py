#!/usr/bin/env python3
# Reference model self-test

import os

os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import random
import sys
import tempfile
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fbr_model as fm
from fbr_model import Recombiner, band_frame, synth_frame, read_latencies

WRONG_INPUT = "--wrong-input" in sys.argv
RESULTS = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        RESULTS["passed"] += 1
        print(f"PASS {name}")
    else:
        RESULTS["failed"] += 1
        print(f"FAIL {name} {detail}")


def expect_error(name, action, words):
    try:
        action()
    except fm.ScenarioError as error:
        text = str(error)
        check(name, all(word in text for word in words), f"message: {text}")
        return
    check(name, False, "no exception")


def to_complex(values):
    return np.array([complex(real, imag) for real, imag in values])


def random_complex(rng, count, limit):
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(count)]


def max_error(model_values, reference):
    model_array = to_complex(model_values)
    return max(np.max(np.abs(model_array.real - reference.real)),
               np.max(np.abs(model_array.imag - reference.imag)))


# Arithmetic against floating point

def test_tables():
    check("twiddle T16 quarter", fm.T16[4] == (0, -16384) and fm.T16[2] == (11585, -11585))
    check("twiddle U16 quarter", fm.U16[4] == (0, 16384))
    check("twiddle U64 eighth", fm.U64[8] == (11585, 11585) and fm.U64[16] == (0, 16384))


def test_band_transform(rng):
    # Allow 4 per part: each of the four b terms carries at most one LSB of
    # twiddle and rounding error for inputs below 2000.
    worst = 0.0
    for _ in range(50):
        v = random_complex(rng, 16, 2000)
        reference = np.fft.fft(to_complex(v))
        worst = max(worst, max_error(fm.band_transform(v), reference))
    check("band transform against 16-point DFT", worst <= 4.0, f"error {worst:.2f}")


def test_branch_filter(rng):
    worst = 0.0
    for taps in range(3, 7):
        width = fm.coefficient_width(taps)
        limit = 1 << (width - 2)
        for _ in range(50):
            coefficients = [rng.randint(-limit, limit) for _ in range(taps)]
            samples = random_complex(rng, taps, 511)
            value = fm.branch_filter(samples, coefficients, width)
            reference = sum(h * complex(*x) for h, x in zip(coefficients, samples)) / 2 ** (width - 3)
            worst = max(worst, abs(value[0] - reference.real), abs(value[1] - reference.imag))
    check("branch filter against float", worst <= 0.5, f"error {worst:.3f}")


def test_gain(rng):
    worst = 0.0
    for _ in range(200):
        x = random_complex(rng, 1, 20000)[0]
        gain = random_complex(rng, 1, 4096)[0]
        value = fm.apply_gain(x, gain)
        reference = complex(*x) * complex(*gain) / 4096
        if abs(reference.real) < 32000 and abs(reference.imag) < 32000:
            worst = max(worst, abs(value[0] - reference.real), abs(value[1] - reference.imag))
    check("gain against float", worst <= 0.5, f"error {worst:.3f}")


def test_band_frame(rng):
    # Keep the gain magnitude below 1.0, so the transform error of 4 per part
    # grows to at most 4 * sqrt(2) plus the gain rounding.
    worst = 0.0
    taps = 4
    for _ in range(20):
        history = [random_complex(rng, 16, 511) for _ in range(taps)]
        coefficients = [[rng.randint(-4096, 4096) for _ in range(taps)] for _ in range(16)]
        gains = random_complex(rng, 16, 2896)
        words = [fm.coefficient_word(values, taps) for values in coefficients]
        gain_words = [fm.gain_word(*gain) for gain in gains]
        z = band_frame(history, words, gain_words)

        v = [fm.branch_filter([history[t][p] for t in range(taps)], coefficients[p], 16) for p in range(16)]
        reference = np.fft.fft(to_complex(v)) * to_complex(gains) / 4096
        worst = max(worst, max_error(z, reference))
    check("band frame against float chain", worst <= 6.2, f"error {worst:.2f}")


def test_synth_frame(rng):
    worst = 0.0
    for trial in range(20):
        valid = [True, True, True, True] if trial % 2 == 0 else [True, False, True, False]
        subframes = [random_complex(rng, 16, 8000) for _ in range(4)]
        bins = np.zeros(64, dtype=complex)
        for band in range(4):
            if valid[band]:
                for subchannel in range(16):
                    bins[16 * band + (subchannel + 8) % 16] = complex(*subframes[band][subchannel])
        reference = np.fft.ifft(bins)
        worst = max(worst, max_error(synth_frame(subframes, valid), reference))
    check("synthesis against 64-point inverse DFT", worst <= 2.0, f"error {worst:.2f}")


def test_synth_branch(rng):
    worst = 0.0
    for _ in range(200):
        history = random_complex(rng, 3, 20000)
        taps = [rng.randint(-16384, 16384) for _ in range(3)]
        value = fm.synth_branch(history, taps)
        reference = sum(f * complex(*u) for f, u in zip(taps, history)) / 32768
        if abs(reference.real) < 32000 and abs(reference.imag) < 32000:
            worst = max(worst, abs(value[0] - reference.real), abs(value[1] - reference.imag))
    check("synthesis branch against float", worst <= 0.5, f"error {worst:.3f}")


# Hand-worked cases

def test_hand_cases():
    check("round ties up", fm.round_shift(2048, 12) == 1 and fm.round_shift(-2048, 12) == 0
          and fm.round_shift(-2049, 12) == -1)

    # impulse in branch 0 through the band
    history = [[(0, 0)] * 16 for _ in range(4)]
    history[0][0] = (100, 0)
    history[1][0] = (0, 64)
    words = [fm.coefficient_word([8192, 8192, 0, 0], 4)] * 16
    gains = [fm.gain_word(4096, 0)] * 16
    z = band_frame(history, words, gains)
    check("band impulse gives a flat spectrum", z == [(100, 64)] * 16, str(z[:2]))

    # quarter-turn gain
    gains = [fm.gain_word(0, 4096)] * 16
    z = band_frame(history, words, gains)
    check("band impulse with gain j", z == [(-64, 100)] * 16, str(z[:2]))

    # single bin of band 0 and band 1
    subframes = [[(0, 0)] * 16 for _ in range(4)]
    subframes[0][8] = (6400, 0)
    u = synth_frame(subframes, [True, False, False, False])
    check("bin 0 gives a constant", u == [(100, 0)] * 64, str(u[:2]))
    subframes = [[(0, 0)] * 16 for _ in range(4)]
    subframes[1][8] = (6400, 0)
    u = synth_frame(subframes, [False, True, False, False])
    wanted = [fm.rotate((100, 0), n) for n in range(64)]
    check("bin 16 turns a quarter per sample", u == wanted, str(u[:4]))
    u = synth_frame(subframes, [True, False, False, False])
    check("invalid band reads as zero", u == [(0, 0)] * 64)

    # saturation corner of the gain
    x = (32767, 32767) if WRONG_INPUT else (32767, -32768)
    z = fm.apply_gain(x, (2896, 2896))
    check("full-scale gain at 45 degrees saturates", z == (32767, -1), str(z))

    # saturation corner of the output
    word = fm.output_word((32767, -32768), (8, -9))
    check("output packing saturates to 12 bits", fm.unpack_word(word) == [2047, -2048, 1, -1],
          str(fm.unpack_word(word)))

    # drive full-scale corners through the exact stages
    rng = random.Random(3)
    corners = (32767, -32768)
    try:
        for _ in range(300):
            v = [(rng.choice(corners), rng.choice(corners)) for _ in range(16)]
            fm.band_transform(v)
            synth_frame([[(rng.choice(corners), rng.choice(corners)) for _ in range(16)]
                         for _ in range(4)], [True] * 4)
        check("full-scale corners fit the exact stages", True)
    except ArithmeticError as error:
        check("full-scale corners fit the exact stages", False, str(error))


def test_fields():
    words = fm.coefficient_packet(2, 5, 9, 0x1122334455667788, tag=0x3C)
    check("coefficient header fields",
          words[0] == (1 << 28) | (2 << 24) | (0x3C << 16) | (2 << 14) | (5 << 11) | (9 << 7)
          and words[1] == 0x55667788 and words[2] == 0x11223344)
    words = fm.synthesis_packet(1, 3, 31, 0, tag=1)
    check("synthesis header fields", words[0] == (3 << 28) | (2 << 24) | (1 << 16) | (1 << 15)
          | (3 << 13) | (31 << 8))
    check("enable header fields", fm.enable_packet(3, 1, 15)[0] == (5 << 28) | (3 << 14) | (1 << 13)
          | (15 << 9))
    check("select header fields", fm.select_packet(7, 3, 3)[0] == (4 << 28) | (7 << 13) | (3 << 11)
          | (3 << 9))
    check("gain word fields", fm.gain_value(fm.gain_word(-8192, 8191)) == (-8192, 8191))
    check("coefficient taps of 12 bits", fm.coefficient_taps(fm.coefficient_word([-2048, 2047, 1, -1, 5], 5),
                                                             5) == [-2048, 2047, 1, -1, 5])


# Whole runs

class Scenario:
    def __init__(self, count, seed, release=10):
        self.rng = random.Random(seed)
        self.count = count
        self.release = release
        self.low = [(0, release)]
        self.phase = [0, 0, 1, 1]
        self.words = []
        self.coefficients = {}
        self.gains = {}
        self.synthesis = {}

    def reset(self, fall, release):
        self.low.append((fall, release))

    def cycles(self):
        rng = random.Random(7)
        cycles = []
        for n in range(self.count):
            rst_n = 0 if any(fall <= n < release for fall, release in self.low) else 1
            bands = []
            for band in range(4):
                valid = 1 if (n + self.phase[band]) % 2 == 0 else 0
                sample = (rng.randint(-512, 511), rng.randint(-512, 511)) if valid else (0, 0)
                bands.append((valid, *sample))
            cycles.append({"rst_n": rst_n, "ack_ready": 1, "bands": bands})
        return cycles

    def add(self, edge, packet):
        for offset, word in enumerate(packet):
            self.words.append((edge + offset, 1, word))

    def program(self, edge, bands, sets, taps):
        for band in bands:
            for coefficient_set in sets:
                for branch in range(16):
                    values = [self.rng.randint(-8192, 8191) for _ in range(taps)]
                    self.coefficients[band, coefficient_set, branch] = fm.coefficient_word(values, taps)
                    self.add(edge, fm.coefficient_packet(
                        band, coefficient_set, branch, self.coefficients[band, coefficient_set, branch]))
                    # The decoder takes the next header 11 edges after this one, and the
                    # next packet's last word enters the input buffer only after that.
                    edge += 10
            for subchannel in range(16):
                self.gains[band, 0, subchannel] = fm.gain_word(self.rng.randint(-4096, 4095),
                                                               self.rng.randint(-4096, 4095))
                self.add(edge, fm.gain_packet(band, 0, subchannel, self.gains[band, 0, subchannel]))
                edge += 9
        for bank in range(2):
            for pair in range(32):
                values = [self.rng.randint(-16384, 16383) for _ in range(3)]
                self.synthesis[bank, 0, pair] = fm.synthesis_word(values)
                self.add(edge, fm.synthesis_packet(bank, 0, pair, self.synthesis[bank, 0, pair]))
                edge += 9
        return edge


def alignment_delay(cycles, band, boundary, delay):
    return delay if cycles[boundary - 2 - delay]["bands"][band][0] else delay + 1


# Count the wait from the decoder, which takes a word one edge after the port.
def first_frame(release, edge, wait):
    frame = 1
    while release + 3 + 32 * frame < edge + 1 + wait:
        frame += 1
    return frame


def reference_outputs(scenario, cycles, release, taps, latency, enables, selects, stop):
    def boundary(frame):
        return release + 3 + 32 * frame

    def enabled(band, frame):
        for start, end, _ in enables.get(band, []):
            if start <= frame and (end is None or frame < end):
                return True
        return False

    def band_valid(band, frame):
        return frame >= taps and all(enabled(band, frame - t) for t in range(taps))

    def settings(frame):
        current = (0, 0, 0)
        for start, values in selects:
            if start <= frame:
                current = values
        return current

    def samples(band, frame):
        delay = [delay for start, end, delay in enables[band] if start <= frame and (end is None or frame < end)][0]
        first_edge = boundary(frame) - 2 - delay
        return [tuple(cycles[first_edge + 2 * i]["bands"][band][1:]) for i in range(16)]

    def u(frame):
        valid = [band_valid(band, frame) for band in range(4)]
        if not any(valid):
            return None
        analysis, profile, _ = settings(frame)
        subframes = []
        for band in range(4):
            if not valid[band]:
                subframes.append(None)
                continue
            history = [samples(band, frame - t) for t in range(taps)]
            words = [scenario.coefficients[band, analysis, p] for p in range(16)]
            gains = [scenario.gains[band, profile, k] for k in range(16)]
            subframes.append(band_frame(history, words, gains))
        return synth_frame(subframes, valid)

    outputs = {}
    frame = 1
    while boundary(frame) + latency < stop:
        if any(band_valid(band, frame - t) for band in range(4) for t in range(3)):
            synthesis = settings(frame)[2]
            even = [scenario.synthesis[0, synthesis, w] for w in range(32)]
            odd = [scenario.synthesis[1, synthesis, w] for w in range(32)]
            words = fm.synth_output([u(frame - t) for t in range(3)], even, odd)
            for w in range(32):
                outputs[boundary(frame) + latency + w] = words[w]
        frame += 1
    return outputs


def compare_expect(name, result, outputs, start, stop, open_edges=()):
    mismatches = []
    for edge in range(start, stop):
        if edge in open_edges:
            wanted = (0, 0, 0)
        elif edge in outputs:
            wanted = (1, 1, outputs[edge])
        else:
            wanted = (1, 0, 0)
        if result.expect[edge] != wanted:
            mismatches.append((edge, result.expect[edge], wanted))
    check(name, not mismatches, f"{len(mismatches)} edges differ, first {mismatches[:2]}")


def test_main_run():
    taps = 4
    band_latency, synth_latency = read_latencies()
    latency = band_latency + synth_latency + 3
    scenario = Scenario(2800, seed=11)
    release = scenario.release

    # program both analysis sets of bands 0 and 2
    edge = scenario.program(20, bands=(0, 2), sets=(0, 1), taps=taps)

    # enable, switch set, disable, and three refused packets
    scenario.add(edge + 20, fm.enable_packet(0, 1, 3, tag=1))
    scenario.add(edge + 80, fm.enable_packet(2, 1, 0, tag=2))
    scenario.add(edge + 240, fm.select_packet(1, 0, 0, tag=3))
    scenario.add(edge + 440, fm.enable_packet(2, 0, 0, tag=4))
    scenario.add(edge + 540, fm.synthesis_packet(0, 1, 0, 0, tag=5))
    scenario.add(edge + 560, [fm.header(9, 0, 6, 0)])
    scenario.add(edge + 580, [fm.header(4, 1, 7, 0), 0])
    scenario.add(edge + 600, fm.enable_packet(0, 1, 5, tag=8))

    cycles = scenario.cycles()
    print("running main scenario")
    result = Recombiner(taps=taps).run(cycles, scenario.words)

    start0 = first_frame(release, edge + 20, 25)
    start2 = first_frame(release, edge + 80, 25)
    enables = {
        0: [(start0, None, alignment_delay(cycles, 0, release + 3 + 32 * start0, 3))],
        2: [(start2, first_frame(release, edge + 440, 25),
             alignment_delay(cycles, 2, release + 3 + 32 * start2, 0))],
    }
    selects = [(first_frame(release, edge + 240, 3), (1, 0, 0))]
    outputs = reference_outputs(scenario, cycles, release, taps, latency, enables, selects, len(cycles))
    check("main run has valid output", len(outputs) > 500, str(len(outputs)))
    compare_expect("main run output matches the frame rules", result, outputs, 2, len(cycles))

    writes = 2 * 2 * 16 + 2 * 16 + 64
    statuses = [(ack >> 24) & 15 for ack in result.acks]
    check("main run acknowledges every packet", len(result.acks) == writes + 8, str(len(result.acks)))
    check("main run status codes", statuses[:writes] == [0] * writes
          and statuses[writes:] == [0, 0, 0, 0, 1, 2, 3, 1], str(statuses[writes:]))
    check("acknowledge carries type and tag", result.acks[writes + 5] == fm.ack_word(9, 2, 6))
    check("exact words are taken as planned",
          result.take_edges == [earliest for earliest, _, _ in scenario.words])
    phases = [(band, start, delay + phase) for _, band, start, delay, phase in result.phases]
    check("phase follows valid", phases == [(0, start0, enables[0][0][2]), (2, start2, enables[2][0][2])],
          str(result.phases))
    return scenario, cycles


def test_reset_run():
    taps = 4
    band_latency, synth_latency = read_latencies()
    latency = band_latency + synth_latency + 3
    scenario = Scenario(1700, seed=12)
    edge = scenario.program(20, bands=(0,), sets=(0,), taps=taps)

    scenario.add(edge + 10, fm.enable_packet(0, 1, 0, tag=1))
    fall = 1200
    second = 1212
    scenario.reset(fall, second)
    scenario.add(fall - 5, fm.select_packet(0, 0, 0, tag=2))
    scenario.add(second + 8, fm.enable_packet(0, 1, 2, tag=3))

    cycles = scenario.cycles()
    print("running reset scenario")
    result = Recombiner(taps=taps).run(cycles, scenario.words)

    start = first_frame(10, edge + 10, 25)
    delay = alignment_delay(cycles, 0, 13 + 32 * start, 0)
    outputs = reference_outputs(scenario, cycles, 10, taps, latency, {0: [(start, None, delay)]}, [], fall)
    restart = first_frame(second, second + 8, 25)
    redelay = alignment_delay(cycles, 0, second + 3 + 32 * restart, 2)
    later = reference_outputs(scenario, cycles, second, taps, latency, {0: [(restart, None, redelay)]}, [],
                              len(cycles))
    check("output runs up to the reset", fall - 1 in outputs and fall in outputs)
    compare_expect("reset run output before the reset", result, outputs, 2, fall)
    check("edge at the reset is left open", result.expect[fall] == (0, 0, 0))
    compare_expect("reset run output after the reset", result, later, fall + 1, len(cycles))
    check("memories kept across reset", len(later) > 100, str(len(later)))
    acks = result.acks
    check("packet cut by reset gets no acknowledge",
          len(acks) == 16 + 16 + 64 + 2 and ((acks[-2] >> 16) & 255, (acks[-1] >> 16) & 255) == (1, 3))
    phases = [(band, start, delay + phase) for _, band, start, delay, phase in result.phases]
    check("reset run phases", phases == [(0, start, delay), (0, restart, redelay)], str(result.phases))


def test_held_synthesis_write():
    taps = 4
    band_latency, synth_latency = read_latencies()
    latency = band_latency + synth_latency + 3
    scenario = Scenario(2400, seed=14)
    release = scenario.release
    edge = scenario.program(20, bands=(0,), sets=(0,), taps=taps)

    # run band 0, stop it, and rewrite a synthesis word that its last frames read
    scenario.add(edge + 10, fm.enable_packet(0, 1, 0, tag=1))
    start = first_frame(release, edge + 10, 25)
    stop = first_frame(release, edge + 300, 25)
    scenario.add(edge + 300, fm.enable_packet(0, 0, 0, tag=2))
    held = release + 3 + 32 * stop + 1
    scenario.add(held, fm.synthesis_packet(0, 0, 5, 0x0000_7FFF_8000_4000, tag=3))
    drained = release + 3 + 32 * (stop + 2) + latency + 32
    restart_edge = drained + fm.WRITE_DONE + 1
    scenario.add(restart_edge, fm.enable_packet(0, 1, 0, tag=4))

    cycles = scenario.cycles()
    print("running held synthesis write scenario")
    result = Recombiner(taps=taps).run(cycles, scenario.words)

    delay = alignment_delay(cycles, 0, release + 3 + 32 * start, 0)
    before = reference_outputs(scenario, cycles, release, taps, latency, {0: [(start, stop, delay)]}, [],
                               restart_edge)
    old_word = scenario.synthesis[0, 0, 5]
    scenario.synthesis[0, 0, 5] = 0x0000_7FFF_8000_4000
    restart = first_frame(release, restart_edge, 25)
    delay = alignment_delay(cycles, 0, release + 3 + 32 * restart, 0)
    after = reference_outputs(scenario, cycles, release, taps, latency,
                              {0: [(start, stop, delay), (restart, None, delay)]}, [], len(cycles))
    outputs = dict(before)
    outputs.update({edge: word for edge, word in after.items() if edge >= restart_edge})
    check("held write changes the synthesis word", old_word != scenario.synthesis[0, 0, 5])
    check("drain frames and later frames both run", len(before) > 200 and len(after) > len(before))
    compare_expect("held synthesis write takes effect after the drain", result, outputs, 2, len(cycles))
    statuses = [(ack >> 24) & 15 for ack in result.acks[-4:]]
    check("held synthesis write is done", statuses == [0, 0, 0, 0], str(statuses))



def test_exact_drain():
    taps = 4
    band_latency, synth_latency = read_latencies()
    latency = band_latency + synth_latency + 3
    scenario = Scenario(2000, seed=18)
    release = scenario.release
    edge = scenario.program(20, bands=(0,), sets=(0,), taps=taps)

    # run band 0, stop it, then a held write with an enable presented right behind it
    scenario.add(edge + 10, fm.enable_packet(0, 1, 0, tag=1))
    start = first_frame(release, edge + 10, 25)
    stop = first_frame(release, edge + 300, 25)
    scenario.add(edge + 300, fm.enable_packet(0, 0, 0, tag=2))
    disabled = release + 3 + 32 * stop
    scenario.add(disabled + 5, fm.synthesis_packet(1, 0, 9, 0x0000_1111_2222_3333, tag=3))
    scenario.add(disabled + 8, fm.enable_packet(0, 1, 0, tag=4))
    cycles = scenario.cycles()
    print("running exact drain scenario")
    result = Recombiner(taps=taps).run(cycles, scenario.words)

    write, enable = result.packets[-2:]
    handover = disabled + 3 * 32 - 1 + latency + 1
    check("held write is handed over one edge after the drain", write.handover == (handover, handover),
          f"{write.handover} against {handover}")
    check("held write ends three edges after the hand-over", write.done == (handover + 3, handover + 3),
          str(write.done))
    check("enable behind the held write is taken at the port at once",
          result.take_windows[-1] == (disabled + 8, disabled + 8), str(result.take_windows[-1]))
    check("decoder takes the enable one edge after the write ends",
          enable.take == (handover + 4, handover + 4), str(enable.take))
    restart = first_frame(release, handover + 3, 25)
    check("enable behind the held write takes its boundary", enable.done[0] == release + 3 + 32 * restart,
          f"{enable.done} against frame {restart}")
    check("acknowledges of the write and the enable are exact",
          result.ack_edges[-2:] == [handover + 4, release + 4 + 32 * restart], str(result.ack_edges[-2:]))


def test_shared_phase():
    taps = 4
    band_latency, synth_latency = read_latencies()
    latency = band_latency + synth_latency + 3
    scenario = Scenario(3300, seed=17)
    edge = scenario.program(20, bands=(0, 2), sets=(0,), taps=taps)

    # Bands 0 and 1 are valid on even edges and band 2 on odd edges. Band 1's delay
    # differs from band 0's by an odd number, so it lands on empty slots.
    first = edge + 20
    second = 2100
    releases = (10, second + 11)
    scenario.reset(second, releases[1])
    plan = []
    for release, start in zip(releases, (first, releases[1] + 3)):
        scenario.add(start, fm.enable_packet(0, 1, 3, tag=1))
        scenario.add(start + 40, fm.enable_packet(2, 1, 8, tag=2))
        scenario.add(start + 80, fm.enable_packet(1, 1, 4, tag=3))
        plan.append((release, first_frame(release, start, 25), first_frame(release, start + 40, 25),
                     first_frame(release, start + 80, 25)))
    cycles = scenario.cycles()
    print("running shared phase scenario")
    result = Recombiner(taps=taps).run(cycles, scenario.words)

    statuses = [(ack >> 24) & 15 for ack in result.acks[-6:]]
    check("enable on empty slots is refused with status 4", statuses == [0, 0, 4, 0, 0, 4], str(statuses))
    refused = [edge for edge, ack in zip(result.ack_edges, result.acks) if (ack >> 24) & 15 == 4]
    check("refusal is acknowledged after its boundary",
          refused == [release + 4 + 32 * frame for release, _, _, frame in plan], str(refused))
    check("refused band stays disabled", [band for _, band, _, _, _ in result.refusals] == [1, 1]
          and all(band != 1 for _, band, _, _, _ in result.phases), str(result.refusals))

    # one phase bit for both bands, which follows the release
    shared = [(release, band, phase) for release, band, _, _, phase in result.phases]
    check("second band takes the first band's phase bit",
          shared[0][2] == shared[1][2] and shared[2][2] == shared[3][2], str(shared))
    check("phase bit follows the release", shared[0][2] != shared[2][2], str(shared))
    alignment = [result.phases[index + 1][3] - result.phases[index][3] for index in (0, 2)]
    check("band alignment is the same after both releases", alignment == [5, 5], str(result.phases))

    # output of bands 0 and 2 alone in both epochs
    for epoch, (release, start0, start2, _) in enumerate(plan):
        enables = {
            0: [(start0, None, alignment_delay(cycles, 0, release + 3 + 32 * start0, 3))],
            2: [(start2, None, alignment_delay(cycles, 2, release + 3 + 32 * start2, 8))],
        }
        stop = second if epoch == 0 else len(cycles)
        outputs = reference_outputs(scenario, cycles, release, taps, latency, enables, [], stop)
        compare_expect(f"output without the refused band, release {release}", result, outputs,
                       release + 3, stop)

    # the last disable frees the phase bit for the next first enable
    words = list(scenario.words)
    late = releases[1] + 3 + 32 * 30
    words += [(late, 1, fm.enable_packet(0, 0, 0, tag=4)[0]), (late + 40, 1, fm.enable_packet(2, 0, 0, tag=5)[0]),
              (late + 80, 1, fm.enable_packet(1, 1, 4, tag=6)[0])]
    result = Recombiner(taps=taps).run(cycles, words)
    check("first enable after the last disable loads the phase bit again",
          [(ack >> 24) & 15 for ack in result.acks[-3:]] == [0, 0, 0] and result.phases[-1][1] == 1,
          str(result.acks[-3:]))


def test_packet_cut_by_reset():
    scenario = Scenario(300, seed=15)
    scenario.reset(105, 116)
    first = fm.select_packet(1, 0, 0, tag=0x77)[0]
    second = fm.select_packet(2, 0, 0, tag=0x78)[0]
    packet = fm.coefficient_packet(0, 0, 0, first | (second << 32), tag=0x70)
    scenario.words = [(100, 1, packet[0]), (118, 0, packet[1]), (118, 0, packet[2])]
    cycles = scenario.cycles()
    print("running cut packet scenario")
    result = Recombiner(taps=4).run(cycles, scenario.words)
    check("data words after a reset are read as headers",
          [(ack >> 16) & 255 for ack in result.acks] == [0x77, 0x78], str(result.acks))
    check("first word after a reset is taken at edge r+3", result.take_edges[1] == 119, str(result.take_edges))
    check("decoder takes the first word at edge r+4", result.decoder_windows[1] == (120, 120),
          str(result.decoder_windows[1]))
    check("wb_valid low through the reset", all(entry == (1, 0, 0) for entry in result.expect[2:]))

    words = [(100, 1, packet[0]), (106, 0, packet[1]), (106, 0, packet[2])]
    expect_error("word pending across a reset is refused", lambda: Recombiner(taps=4).run(cycles, words),
                 ["pending when rst_n falls"])


def test_errors(scenario, cycles):
    model = Recombiner(taps=4)
    words = scenario.words

    # drop one gain write of band 0
    expect_error("unwritten gain is refused", lambda: model.run(cycles, _drop_gain_data(words)),
                 ["holds no known word"])

    # write the analysis set in use
    late = words[-1][0] + 40
    bad = words + [(late, 1, word) if index == 0 else (late + index, 1, word)
                   for index, word in enumerate(fm.coefficient_packet(0, 1, 4, 0))]
    expect_error("write to a set in use is refused", lambda: model.run(cycles, bad), ["meets a valid frame"])

    # exact header while a write is carried out and two words wait in the input buffer
    bad = [(20 + index, 1, word) for index, word in enumerate(fm.coefficient_packet(0, 7, 0, 0))]
    bad += [(23, 0, fm.select_packet(0, 0, 0)[0]), (23, 0, fm.select_packet(0, 0, 0)[0])]
    bad += [(25, 1, fm.select_packet(0, 0, 0)[0])]
    expect_error("exact header with a full input buffer is refused", lambda: model.run(cycles, bad),
                 ["may be busy"])

    # valid held low gives a valid frame no samples
    silent = [dict(cycle, bands=[(0, 0, 0)] + cycle["bands"][1:]) for cycle in cycles]
    expect_error("band without valid samples is refused", lambda: model.run(silent, words),
                 ["valid low"])

    # reset shorter than 8 cycles
    short = [dict(cycle, rst_n=0 if n < 5 else 1) for n, cycle in enumerate(cycles)]
    expect_error("short reset is refused", lambda: model.run(short, []), ["shorter than 8"])


def _drop_gain_data(words):
    dropped = []
    skip = 0
    for earliest, exact_flag, word in words:
        if skip:
            skip -= 1
            continue
        if word >> 28 == 2 and (word >> 24) & 15 == 1 and (word >> 14) & 3 == 0 and (word >> 12) & 3 == 0 \
                and (word >> 8) & 15 == 5 and earliest < 1000:
            skip = 1
            continue
        dropped.append((earliest, exact_flag, word))
    return dropped


def test_untimed_and_queue():
    scenario = Scenario(600, seed=13)
    for index in range(8):
        scenario.words.append((0, 0, fm.select_packet(index, 0, 0, tag=index)[0]))
    cycles = scenario.cycles()

    # hold the acknowledge queue until edge 400
    for n in range(400):
        cycles[n] = dict(cycles[n], ack_ready=0)
    print("running queue scenario")
    result = Recombiner(taps=4).run(cycles, scenario.words)
    takes = result.take_edges
    decoder = [high for _, high in result.decoder_windows]
    check("first untimed header is taken at edge r+3", takes[0] == 13, str(takes))
    check("untimed selects follow their boundaries", all(b > a + 3 for a, b in zip(decoder, decoder[1:4])),
          str(decoder))
    check("full queue holds the fifth header in the decoder", result.decoder_windows[4][0] >= 401,
          str(result.decoder_windows))
    check("input buffer takes two words behind a full queue", takes[5] < 400 and takes[6] >= 401,
          str(takes))
    check("queued acknowledges come out in order", [(ack >> 16) & 255 for ack in result.acks]
          == list(range(8)), str(result.acks))


def test_short_enable_and_untimed_boundary():
    band_latency, synth_latency = read_latencies()
    latency = band_latency + synth_latency + 3
    scenario = Scenario(900, seed=16)
    scenario.add(20, fm.enable_packet(1, 1, 0, tag=1))
    disable = first_frame(10, 20, 25) + 1
    scenario.add(13 + 32 * disable - 26, fm.enable_packet(1, 0, 0, tag=2))
    scenario.add(13 + 32 * disable + 1, fm.synthesis_packet(1, 2, 3, 5, tag=3))
    cycles = scenario.cycles()
    print("running short enable scenario")
    result = Recombiner(taps=4).run(cycles, scenario.words)
    held = result.packets[-1]
    wanted = 13 + 32 * disable + 3 * 32 - 1 + latency + 1 + 3
    check("hold counts from a disable without valid frames", held.done == (wanted, wanted)
          and held.status == 0, f"{held.done} against {wanted}")

    # untimed enable behind untimed writes
    words = []
    for branch in range(16):
        words += [(20, 0, word) for word in fm.coefficient_packet(0, 0, branch, branch)]
    words += [(20, 0, fm.enable_packet(0, 1, 0)[0])]
    expect_error("untimed enable across boundaries is refused", lambda: Recombiner(taps=4).run(cycles, words),
                 ["make it exact"])


def test_band_write_acknowledge():
    # A band write is written within 6 edges of its last word and acknowledged one edge
    # later, because the decoder registers the band's cfg_done. A wrong length is not.
    scenario = Scenario(200, seed=19)
    scenario.add(20, fm.coefficient_packet(1, 2, 3, 0x1234, tag=1))
    scenario.words.append((20, 0, fm.header(9, 0, 2, 0)))
    scenario.add(60, fm.gain_packet(2, 1, 4, 0x5678, tag=3))
    scenario.words.append((60, 0, fm.header(9, 0, 4, 0)))
    scenario.add(100, [fm.header(1, 1, 5, 0), 0])
    scenario.words.append((100, 0, fm.header(9, 0, 6, 0)))
    cycles = scenario.cycles()
    print("running band write scenario")
    run = fm._Run(Recombiner(taps=4), cycles, scenario.words)
    result = run.execute()
    coefficient, _, gain, _, wrong, _ = result.packets
    windows = [(packet.take, packet.done, packet.ack) for packet in (coefficient, gain, wrong)]
    check("band writes are acknowledged one edge after their write window",
          windows == [((23, 23), (25, 30), (26, 31)), ((62, 62), (64, 69), (65, 70)),
                      ((102, 102), (103, 108), (104, 109))], str(windows))
    writes = [run.memory[key][0][1:3] for key in (("coefficient", 1, 35), ("gain", 2, 20))]
    check("band write windows stay six edges", writes == [(24, 29), (63, 68)], str(writes))
    decoder = [result.decoder_windows[index] for index in (3, 6, 9)]
    check("decoder takes the next header after the acknowledge", decoder == [(26, 31), (65, 70), (104, 109)],
          str(decoder))


def test_case_files(cycles, words):
    result = Recombiner(taps=4).run(cycles, words)
    with tempfile.TemporaryDirectory() as folder:
        fm.write_case(folder, cycles, words, result, window=(100, 200), impulse=(50, 300))
        path = Path(folder)
        lines = {name: (path / f"{name}.hex").read_text().split() for name in
                 ("cycles", "cfg", "expect", "acks", "meta")}
    widths = {"cycles": 22, "cfg": 18, "expect": 13, "acks": 16, "meta": 8}
    check("case file widths", all(len(line) == widths[name] and line == line.lower()
                                  for name, content in lines.items() for line in content))
    check("case file lengths", len(lines["cycles"]) == len(cycles) and len(lines["cfg"]) == len(words)
          and len(lines["expect"]) == len(cycles) and len(lines["acks"]) == len(result.acks))
    meta = [int(line, 16) for line in lines["meta"]]
    check("case meta", meta == [len(cycles), len(words), len(result.acks), 100, 200, 50, 300, 0, 0, 0],
          str(meta))
    index = next(index for index, edge in enumerate(result.ack_edges) if edge)
    ack = int(lines["acks"][index], 16)
    check("acknowledge line carries its edge", ack & 0xFFFFFFFF == result.acks[index]
          and ack >> 32 == result.ack_edges[index], hex(ack))

    # decode one cycle line by the field positions
    n = 1500
    value = int(lines["cycles"][n], 16)
    band = 2
    field = (value >> (21 * band)) & ((1 << 21) - 1)
    decoded = (field >> 20, fm.signed(field >> 10, 10), fm.signed(field, 10))
    check("cycle line fields", (value >> 85) & 1 == cycles[n]["rst_n"] and decoded == cycles[n]["bands"][band])
    edge = next(edge for edge, entry in enumerate(result.expect) if entry[1])
    value = int(lines["expect"][edge], 16)
    check("expect line fields", value >> 48 == 3 and value & ((1 << 48) - 1) == result.expect[edge][2])


def main():
    rng = random.Random(5)
    test_tables()
    test_branch_filter(rng)
    test_band_transform(rng)
    test_gain(rng)
    test_band_frame(rng)
    test_synth_frame(rng)
    test_synth_branch(rng)
    test_hand_cases()
    test_fields()
    scenario, cycles = test_main_run()
    test_reset_run()
    test_held_synthesis_write()
    test_exact_drain()
    test_shared_phase()
    test_packet_cut_by_reset()
    test_errors(scenario, cycles)
    test_untimed_and_queue()
    test_short_enable_and_untimed_boundary()
    test_band_write_acknowledge()
    test_case_files(cycles, scenario.words)
    print(f"{RESULTS['passed']} passed, {RESULTS['failed']} failed")
    return 1 if RESULTS["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
