# Recombiner reference model

import bisect
import math
import re
from pathlib import Path

FRAME_EDGES = 32
LOOKAHEAD = 3 * FRAME_EDGES
WRITE_DONE = 6
NEVER = 1 << 60

# port and decoder timing in edges
FIRST_PORT_TAKE = 3
BUFFER_WORDS = 2
HANDOVER_WAIT = 2
SYNTH_WRITE_DONE = 3
# the decoder registers a band's cfg_done, so a band write is acknowledged one edge after its write ends
BAND_ACK_LAG = 1
SELECT_WAIT = 3
ENABLE_WAIT = 25
ALIGN_LEAD = 8
LEAD_ODD = ALIGN_LEAD % 2

PACKET_LENGTHS = {1: 2, 2: 1, 3: 2, 4: 0, 5: 0}
DONE = 0
REJECTED = 1
UNKNOWN_TYPE = 2
WRONG_LENGTH = 3
REFUSED = 4


class ScenarioError(Exception):
    pass


# Package constants

def read_package(path=None):
    if path is None:
        path = Path(__file__).resolve().parent.parent / "rtl" / "fbr_pkg.sv"
    text = Path(path).read_text()
    pattern = r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;"
    return {name: int(value) for name, value in re.findall(pattern, text)}


def read_latencies(path=None):
    constants = read_package(path)
    return constants["BAND_LATENCY"], constants["SYNTH_LATENCY"]


# Number formats

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def exact(value, bits):
    top = 1 << (bits - 1)
    if not -top <= value < top:
        raise ArithmeticError(f"{value} does not fit in {bits} bits")
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cround(a, shift):
    return (round_shift(a[0], shift), round_shift(a[1], shift))


def csat(a, bits):
    return (saturate(a[0], bits), saturate(a[1], bits))


def cexact(a, bits):
    return (exact(a[0], bits), exact(a[1], bits))


def rotate(a, quarters):
    quarters %= 4
    if quarters == 0:
        return a
    if quarters == 1:
        return (-a[1], a[0])
    if quarters == 2:
        return (-a[0], -a[1])
    return (a[1], -a[0])


def csum(values):
    real = 0
    imag = 0
    for value in values:
        real += value[0]
        imag += value[1]
    return (real, imag)


# Twiddle tables

def _twiddle(points, index, sign):
    angle = 2 * math.pi * index / points
    return (round(16384 * math.cos(angle)), round(sign * 16384 * math.sin(angle)))


T16 = [_twiddle(16, e, -1) for e in range(16)]
U16 = [_twiddle(16, e, 1) for e in range(16)]
U64 = [_twiddle(64, e, 1) for e in range(64)]


# Memory word fields

def coefficient_width(taps):
    return min(16, 64 // taps)


def coefficient_taps(word, taps):
    width = coefficient_width(taps)
    return [signed(word >> (width * t), width) for t in range(taps)]


def coefficient_word(values, taps):
    width = coefficient_width(taps)
    word = 0
    for t, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * t)
    return word


def gain_value(word):
    return (signed(word, 14), signed(word >> 14, 14))


def gain_word(gi, gq):
    return (gi & 0x3FFF) | ((gq & 0x3FFF) << 14)


def synthesis_taps(word):
    return [signed(word >> (16 * t), 16) for t in range(3)]


def synthesis_word(values):
    word = 0
    for t, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * t)
    return word


# Band partition

def branch_filter(samples, taps_values, width):
    # samples[t] is x[m-t][p]
    real = sum(h * x[0] for h, x in zip(taps_values, samples))
    imag = sum(h * x[1] for h, x in zip(taps_values, samples))
    return csat(cround((real, imag), width - 3), 16)


def band_transform(v):
    b = [[None] * 4 for _ in range(4)]
    for n2 in range(4):
        for k1 in range(4):
            a = csum(rotate(v[4 * n1 + n2], -n1 * k1) for n1 in range(4))
            a = cexact(a, 18)
            b[n2][k1] = csat(cround(cmul(a, T16[n2 * k1]), 14), 18)

    x = [None] * 16
    for k1 in range(4):
        for k2 in range(4):
            total = csum(rotate(b[n2][k1], -n2 * k2) for n2 in range(4))
            x[k1 + 4 * k2] = csat(total, 16)
    return x


def apply_gain(x, gain):
    return csat(cround(cmul(x, gain), 12), 16)


def band_frame(history, coefficient_words, gain_words, taps=None):
    # history[t][p] is x[m-t][p]
    if taps is None:
        taps = len(history)
    width = coefficient_width(taps)

    v = []
    for p in range(16):
        samples = [history[t][p] for t in range(taps)]
        v.append(branch_filter(samples, coefficient_taps(coefficient_words[p], taps), width))

    x = band_transform(v)
    return [apply_gain(x[k], gain_value(gain_words[k])) for k in range(16)]


# Synthesis partition

def subchannel_bin(subchannel):
    return (subchannel + 8) % 16


def ifft16_terms(b):
    # first stage of one 16-point inverse transform: d[q2][r1], the terms that the last
    # stage sums over q2
    d = [[None] * 4 for _ in range(4)]
    for q2 in range(4):
        for r1 in range(4):
            c = cexact(csum(rotate(b[4 * q1 + q2], q1 * r1) for q1 in range(4)), 20)
            d[q2][r1] = csat(cround(cmul(c, U16[q2 * r1]), 14), 20)
    return d


def synth_bins(subframes, valid):
    # gather bins, zero for a band without a valid frame
    y = [[(0, 0)] * 4 for _ in range(16)]
    for band in range(4):
        if not valid[band]:
            continue
        for subchannel in range(16):
            y[subchannel_bin(subchannel)][band] = tuple(subframes[band][subchannel])

    # combine bands and apply the 64-point twiddle
    b = [[None] * 16 for _ in range(4)]
    for n1 in range(4):
        for k2 in range(16):
            a = cexact(csum(rotate(y[k2][k1], n1 * k1) for k1 in range(4)), 18)
            b[n1][k2] = csat(cround(cmul(a, U64[n1 * k2]), 14), 18)
    return b


def ifft16_output(s):
    return csat(cround(s, 6), 16)


def synth_frame(subframes, valid):
    b = synth_bins(subframes, valid)

    # run one 16-point inverse transform per n1
    u = [None] * 64
    for n1 in range(4):
        d = ifft16_terms(b[n1])
        for r1 in range(4):
            for r2 in range(4):
                s = cexact(csum(rotate(d[q2][r1], q2 * r2) for q2 in range(4)), 22)
                n2 = r1 + 4 * r2
                u[n1 + 4 * n2] = ifft16_output(s)
    return u


def synth_branch(history, taps_values):
    # history[t] is u[M-t][n]
    real = sum(f * x[0] for f, x in zip(taps_values, history))
    imag = sum(f * x[1] for f, x in zip(taps_values, history))
    return csat(cround((real, imag), 15), 16)


def output_word(y0, y1):
    word = 0
    parts = (y0[0], y0[1], y1[0], y1[1])
    for index, part in enumerate(parts):
        word |= (saturate(round_shift(part, 4), 12) & 0xFFF) << (12 * index)
    return word


def synth_output(u_history, even_words, odd_words):
    # u_history[t] is u[M-t], None for a frame with no valid band
    frames = [frame if frame is not None else [(0, 0)] * 64 for frame in u_history]
    words = []
    for w in range(32):
        y0 = synth_branch([frame[2 * w] for frame in frames], synthesis_taps(even_words[w]))
        y1 = synth_branch([frame[2 * w + 1] for frame in frames], synthesis_taps(odd_words[w]))
        words.append(output_word(y0, y1))
    return words


def unpack_word(word):
    return [signed(word >> (12 * index), 12) for index in range(4)]


# Configuration packets

def header(kind, length, tag, fields):
    return ((kind & 15) << 28) | ((length & 15) << 24) | ((tag & 255) << 16) | (fields & 0xFFFF)


def coefficient_packet(band, coefficient_set, branch, word, tag=0):
    fields = (band << 14) | (coefficient_set << 11) | (branch << 7)
    return [header(1, 2, tag, fields), word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF]


def gain_packet(band, profile, subchannel, word, tag=0):
    fields = (band << 14) | (profile << 12) | (subchannel << 8)
    return [header(2, 1, tag, fields), word & 0xFFFFFFF]


def synthesis_packet(bank, synthesis_set, pair, word, tag=0):
    fields = (bank << 15) | (synthesis_set << 13) | (pair << 8)
    return [header(3, 2, tag, fields), word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF]


def select_packet(analysis_set, gain_profile, synthesis_set, tag=0):
    fields = (analysis_set << 13) | (gain_profile << 11) | (synthesis_set << 9)
    return [header(4, 0, tag, fields)]


def enable_packet(band, enable, delay, tag=0):
    fields = (band << 14) | (enable << 13) | (delay << 9)
    return [header(5, 0, tag, fields)]


def ack_word(kind, status, tag, phase=0):
    return ((kind & 15) << 28) | ((status & 15) << 24) | ((tag & 255) << 16) | (phase & 1)


# Run bookkeeping

class Period:
    def __init__(self, start, delay, packet):
        self.start = start
        self.end = None
        self.delay = delay
        self.phase = None
        self.packet = packet


class Packet:
    def __init__(self, index, header_word):
        self.index = index
        self.header = header_word
        self.data = []
        self.take = None
        self.handover = None
        self.status = None
        self.done = None
        self.ack = None
        self.phase = 0

    @property
    def kind(self):
        return self.header >> 28

    @property
    def length(self):
        return (self.header >> 24) & 15

    @property
    def tag(self):
        return (self.header >> 16) & 255

    @property
    def fields(self):
        return self.header & 0xFFFF


class Epoch:
    def __init__(self, release, end):
        self.release = release
        self.end = end
        self.periods = [[] for _ in range(4)]
        self.select_frames = []
        self.selects = []
        self.packets = []
        self.phase = None

        # cfg_ready rises after edge r+2, and the decoder takes a word one edge
        # after the input buffer
        self.port_first = release + FIRST_PORT_TAKE
        self.idle = (release + FIRST_PORT_TAKE + 1, release + FIRST_PORT_TAKE + 1)

    def boundary(self, frame):
        return self.release + 3 + FRAME_EDGES * frame

    def first_frame(self, edge, wait):
        need = edge + wait - self.release - 3
        return max(1, -(-need // FRAME_EDGES))

    def enabled(self, band):
        periods = self.periods[band]
        return bool(periods) and periods[-1].end is None

    def settings(self, frame):
        position = bisect.bisect_right(self.select_frames, frame)
        if position == 0:
            return (0, 0, 0, -1)
        return self.selects[position - 1]

    def period_at(self, band, frame):
        for period in self.periods[band]:
            if period.start <= frame and (period.end is None or frame < period.end):
                return period
        return None


class Result:
    def __init__(self, count):
        self.expect = [(1, 0, 0)] * count
        self.acks = []
        self.ack_edges = []
        self.take_edges = []
        self.take_windows = []
        self.decoder_windows = []
        self.refusals = []
        self.releases = []
        self.phases = []
        self.packets = []
        self.output_frames = []


class Recombiner:
    def __init__(self, taps=4, band_latency=None, synth_latency=None, drain_cycles=None):
        if not 3 <= taps <= 6:
            raise ValueError("TAPS must be 3 to 6")
        constants = read_package()
        self.taps = taps
        self.band_latency = constants["BAND_LATENCY"] if band_latency is None else band_latency
        self.synth_latency = constants["SYNTH_LATENCY"] if synth_latency is None else synth_latency
        self.frame_latency = self.band_latency + self.synth_latency + 3
        if drain_cycles is None:
            drain_cycles = 3 * FRAME_EDGES - 1 + self.frame_latency
        self.drain_cycles = drain_cycles

    def run(self, cycles, words):
        return _Run(self, cycles, words).execute()


class _Run:
    def __init__(self, model, cycles, words):
        self.model = model
        self.taps = model.taps
        self.cycles = cycles
        self.words = words
        self.count = len(cycles)
        self.result = Result(self.count)
        self.memory = {}
        self.packet_count = 0
        self.u_cache = {}
        self.z_cache = {}

    def execute(self):
        self._check_cycles()
        self._find_epochs()
        self._schedule_words()
        self._collect_acks()
        self._place_outputs()
        return self.result

    # Inputs

    def _check_cycles(self):
        if self.count < 2:
            raise ScenarioError("a run needs at least two cycles")
        for n, cycle in enumerate(self.cycles):
            if cycle["rst_n"] not in (0, 1) or cycle["ack_ready"] not in (0, 1):
                raise ScenarioError(f"cycle {n}: rst_n and ack_ready must be 0 or 1")
            if len(cycle["bands"]) != 4:
                raise ScenarioError(f"cycle {n}: four bands are needed")
            for valid, i, q in cycle["bands"]:
                if valid not in (0, 1) or not -512 <= i <= 511 or not -512 <= q <= 511:
                    raise ScenarioError(f"cycle {n}: band sample out of range")

        self.next_ready = [NEVER] * (self.count + 1)
        for n in range(self.count - 1, -1, -1):
            self.next_ready[n] = n if self.cycles[n]["ack_ready"] else self.next_ready[n + 1]

    def _ready_from(self, edge):
        if edge >= self.count:
            return NEVER
        return self.next_ready[max(edge, 0)]

    def _find_epochs(self):
        reset = [cycle["rst_n"] for cycle in self.cycles]
        if reset[0] != 0:
            raise ScenarioError("cycle 0 must hold rst_n low")

        stretches = []
        n = 0
        while n < self.count:
            if reset[n] == 0 and (n == 0 or reset[n - 1] == 1):
                fall = n
                while n < self.count and reset[n] == 0:
                    n += 1
                release = n if n < self.count else None
                if release is not None and release - fall < 8:
                    raise ScenarioError(f"reset at edge {fall} is shorter than 8 cycles")
                stretches.append((fall, release))
            else:
                n += 1

        self.epochs = []
        for index, (_, release) in enumerate(stretches):
            if release is None:
                continue
            end = stretches[index + 1][0] if index + 1 < len(stretches) else None
            self.epochs.append(Epoch(release, end))
            self.result.releases.append(release)

        # Leave edges 0 and 1 unchecked. With rst_n low from time zero the
        # synchronizer sees no falling edge, so a simulator resets the partitions
        # only at edge 2.
        self.result.expect[0] = (0, 0, 0)
        self.result.expect[1] = (0, 0, 0)

    # Decoder

    def _queue_bound(self, epoch):
        if len(epoch.packets) < 4:
            return (-NEVER, -NEVER)
        ack = epoch.packets[-4].ack
        return (ack[0] + 1, ack[1] + 2)

    def _schedule_words(self):
        if not self.epochs:
            if self.words:
                raise ScenarioError("the run never leaves reset, so no word is taken")
            return

        epoch_index = 0
        epoch = self.epochs[0]
        port = (-NEVER, -NEVER)
        taken = []
        packet = None

        for index, (earliest, exact_flag, word) in enumerate(self.words):
            if not 0 <= word < (1 << 32) or not 0 <= earliest < (1 << 32):
                raise ScenarioError(f"cfg word {index}: value or earliest cycle out of range")

            while True:
                # The input buffer takes a word once the decoder has taken the word two
                # places ahead of it, and the decoder takes it one edge later at the earliest.
                room = taken[-BUFFER_WORDS] if len(taken) >= BUFFER_WORDS else (-NEVER, -NEVER)
                last = taken[-1] if taken else (-NEVER, -NEVER)
                port_low = max(earliest, port[0] + 1, room[0] + 1, epoch.port_first)
                port_high = max(earliest, port[1] + 1, room[1] + 1, epoch.port_first)
                if packet is None:
                    queue = self._queue_bound(epoch)
                    low = max(port_low + 1, last[0] + 1, epoch.idle[0], queue[0])
                    high = max(port_high + 1, last[1] + 1, epoch.idle[1], queue[1])
                else:
                    low = max(port_low + 1, last[0] + 1)
                    high = max(port_high + 1, last[1] + 1)
                if epoch.end is None or high <= epoch.end:
                    break

                # Raise when a word may be taken on either side of a reset, or may sit
                # in the input buffer when the reset empties it.
                if port_low <= epoch.end or earliest <= epoch.end + 1:
                    raise ScenarioError(
                        f"cfg word {index} is pending when rst_n falls at edge {epoch.end}; "
                        f"present it from edge {epoch.end + 2} on")
                epoch_index += 1
                if epoch_index >= len(self.epochs):
                    raise ScenarioError(f"cfg word {index} is never taken: the run ends in reset")
                epoch = self.epochs[epoch_index]
                port = (-NEVER, -NEVER)
                taken = []
                packet = None

            if high >= self.count:
                raise ScenarioError(
                    f"cfg word {index} is not surely taken within the run (edges {low} to {high})")
            if exact_flag and (port_low != earliest or port_high != earliest):
                raise ScenarioError(
                    f"cfg word {index} is exact at edge {earliest} but the decoder may be busy "
                    f"and the input buffer full until edge {port_high - 1}")

            self.result.take_edges.append(port_high)
            self.result.take_windows.append((port_low, port_high))
            self.result.decoder_windows.append((low, high))
            port = (port_low, port_high)
            taken.append((low, high))

            if packet is None:
                packet = Packet(self.packet_count, word)
                self.packet_count += 1
            else:
                packet.data.append(word)
            packet.take = (low, high)

            if len(packet.data) == packet.length:
                self._execute_packet(epoch, packet)
                packet = None

    def _execute_packet(self, epoch, packet):
        low, high = packet.take
        immediate = (low + 1, high + WRITE_DONE)
        kind = packet.kind
        fields = packet.fields
        done = immediate

        if kind not in PACKET_LENGTHS:
            status = UNKNOWN_TYPE
        elif packet.length != PACKET_LENGTHS[kind]:
            status = WRONG_LENGTH
        elif kind == 1:
            status = DONE
            band = (fields >> 14) & 3
            address = ((fields >> 11) & 7) * 16 + ((fields >> 7) & 15)
            value = packet.data[0] | (packet.data[1] << 32)
            self._write(epoch, packet, ("coefficient", band, address), value, immediate)
            done = (immediate[0] + BAND_ACK_LAG, immediate[1] + BAND_ACK_LAG)
        elif kind == 2:
            status = DONE
            band = (fields >> 14) & 3
            address = ((fields >> 12) & 3) * 16 + ((fields >> 8) & 15)
            self._write(epoch, packet, ("gain", band, address), packet.data[0] & 0xFFFFFFF, immediate)
            done = (immediate[0] + BAND_ACK_LAG, immediate[1] + BAND_ACK_LAG)
        elif kind == 3:
            if any(epoch.enabled(band) for band in range(4)):
                status = REJECTED
            else:
                status = DONE
                drained = self._drain_end(epoch)
                handover = (max(low + HANDOVER_WAIT, drained + 1), max(high + HANDOVER_WAIT, drained + 1))
                done = (handover[0] + SYNTH_WRITE_DONE, handover[1] + SYNTH_WRITE_DONE)
                packet.handover = handover
                bank = (fields >> 15) & 1
                address = ((fields >> 13) & 3) * 32 + ((fields >> 8) & 31)
                value = packet.data[0] | (packet.data[1] << 32)
                self._write(epoch, packet, ("synthesis", bank, address), value, (handover[0], done[1]))
        elif kind == 4:
            status = DONE
            frame = self._boundary_frame(epoch, packet, SELECT_WAIT)
            edge = epoch.boundary(frame)
            done = (edge, edge)
            if self._before_reset(epoch, edge):
                setting = ((fields >> 13) & 7, (fields >> 11) & 3, (fields >> 9) & 3, packet.index)
                epoch.select_frames.append(frame)
                epoch.selects.append(setting)
        else:
            band = (fields >> 14) & 3
            enable = (fields >> 13) & 1
            delay = (fields >> 9) & 15
            if enable and epoch.enabled(band):
                status = REJECTED
            else:
                status = DONE
                frame = self._boundary_frame(epoch, packet, ENABLE_WAIT)
                edge = epoch.boundary(frame)
                done = (edge, edge)
                applies = self._before_reset(epoch, edge)
                if enable and applies:
                    status = self._enable(epoch, band, frame, delay, packet)
                    # the acknowledge reports p as it stands after the boundary
                    packet.phase = epoch.phase
                elif applies and epoch.enabled(band):
                    epoch.periods[band][-1].end = frame

        packet.status = status
        packet.done = done
        epoch.idle = (done[0] + 1, done[1] + 1)

        # the acknowledge is pushed at the edge that ends the packet and offered after it
        previous = epoch.packets[-1].ack if epoch.packets else (-NEVER, -NEVER)
        packet.ack = (
            self._ready_from(max(done[0] + 1, previous[0] + 1)),
            self._ready_from(max(done[1] + 1, previous[1] + 1)),
        )
        epoch.packets.append(packet)
        self.result.packets.append(packet)

    def _before_reset(self, epoch, edge):
        return epoch.end is None or edge < epoch.end

    def _boundary_frame(self, epoch, packet, wait):
        low, high = packet.take
        first = epoch.first_frame(low, wait)
        last = epoch.first_frame(high, wait)
        if first != last:
            raise ScenarioError(
                f"packet {packet.index} may be taken at edges {low} to {high}, which spans frame "
                f"boundaries {first} and {last}; make it exact")
        return first

    def _enable(self, epoch, band, frame, delay, packet):
        # Take the phase bit at the alignment update edge from the input register, which
        # holds band{b}_valid of the edge before. Only the first enabled band loads it.
        update = epoch.boundary(frame) - ALIGN_LEAD
        phase = None
        if update - 1 < self.count:
            phase = self.cycles[update - 1]["bands"][band][0] ^ (delay & 1) ^ LEAD_ODD
        if any(epoch.enabled(other) for other in range(4)):
            if phase is not None and phase != epoch.phase:
                self.result.refusals.append((epoch.release, band, frame, delay, phase))
                return REFUSED
            phase = epoch.phase
        else:
            epoch.phase = phase

        period = Period(frame, delay, packet.index)
        period.phase = phase
        epoch.periods[band].append(period)
        if phase is not None:
            self.result.phases.append((epoch.release, band, frame, delay, phase))
        return DONE

    def _drain_end(self, epoch):
        # The drain counts from the boundary that disables the last band, whether or not
        # that band ever delivered a valid frame.
        ends = [period.end for band in range(4) for period in epoch.periods[band]]
        if not ends:
            return -NEVER
        return epoch.boundary(max(ends)) + self.model.drain_cycles

    def _write(self, epoch, packet, key, value, window):
        low, high = window
        if epoch.end is not None and high > epoch.end:
            if low > epoch.end:
                return
            value = None
            high = epoch.end
        self.memory.setdefault(key, []).append((packet.index, low, high, value))

    def _read(self, key, window, establish):
        # Keep three frames clear ahead of a frame whose read was already set up
        # when the write came. A write that precedes the select or enable behind
        # the read cannot meet it, because the decoder finishes one packet first.
        value = None
        for index, low, high, data in self.memory.get(key, ()):
            margin = LOOKAHEAD if index > establish else 0
            if high < window[0] - margin:
                value = data
            elif low > window[1]:
                break
            else:
                raise ScenarioError(
                    f"write of packet {index} to {key} at edges {low} to {high} meets a valid "
                    f"frame that reads it at edges {window[0]} to {window[1]}")
        if value is None:
            raise ScenarioError(f"{key} is read by a valid frame but holds no known word")
        return value

    # Acknowledges

    def _collect_acks(self):
        for epoch in self.epochs:
            for packet in epoch.packets:
                low, high = packet.ack
                if epoch.end is not None:
                    if high <= epoch.end:
                        taken = True
                    elif low >= epoch.end + 2:
                        taken = False
                    else:
                        raise ScenarioError(
                            f"acknowledge of packet {packet.index} may be taken at edges {low} to "
                            f"{high}, across the reset at edge {epoch.end}")
                elif high < self.count:
                    taken = True
                elif low >= self.count:
                    taken = False
                else:
                    raise ScenarioError(
                        f"acknowledge of packet {packet.index} may be taken at edges {low} to "
                        f"{high}, across the end of the run")
                if taken and packet.phase is None:
                    raise ScenarioError(
                        f"acknowledge of packet {packet.index} is taken, but the phase bit that it "
                        f"reports falls past the end of the run")
                if taken:
                    self.result.acks.append(ack_word(packet.kind, packet.status, packet.tag, packet.phase))
                    self.result.ack_edges.append(low if low == high else 0)

    # Frames

    def _contributes(self, epoch, band, frame):
        if frame < self.taps:
            return None
        period = epoch.period_at(band, frame)
        if period is None or period.start > frame - self.taps + 1:
            return None
        return period

    def _samples(self, epoch, band, period, frame):
        if period.phase is None:
            raise ScenarioError(f"band {band} has no phase for frame {frame}")
        delay = period.delay + period.phase
        first = epoch.boundary(frame) - 2 - delay
        samples = []
        for i in range(16):
            valid, real, imag = self.cycles[first + 2 * i]["bands"][band]
            if not valid:
                raise ScenarioError(
                    f"band {band} has valid low at edge {first + 2 * i}, which feeds a valid frame")
            samples.append((real, imag))
        return samples

    def _z(self, epoch, band, frame, period):
        key = (epoch.release, band, frame)
        if key in self.z_cache:
            return self.z_cache[key]

        analysis, profile, _, select = epoch.settings(frame)
        establish = max(select, period.packet)
        start = epoch.boundary(frame)
        window = (start, start + self.model.band_latency + FRAME_EDGES - 1)

        coefficients = [
            self._read(("coefficient", band, 16 * analysis + p), window, establish) for p in range(16)]
        gains = [self._read(("gain", band, 16 * profile + k), window, establish) for k in range(16)]
        history = [self._samples(epoch, band, period, frame - t) for t in range(self.taps)]

        z = band_frame(history, coefficients, gains, self.taps)
        self.z_cache[key] = z
        return z

    def _u(self, epoch, frame):
        key = (epoch.release, frame)
        if key in self.u_cache:
            return self.u_cache[key]

        periods = [self._contributes(epoch, band, frame) for band in range(4)]
        if all(period is None for period in periods):
            u = None
        else:
            valid = [period is not None for period in periods]
            subframes = [
                self._z(epoch, band, frame, period) if period is not None else None
                for band, period in enumerate(periods)]
            u = synth_frame(subframes, valid)
        self.u_cache[key] = u
        return u

    def _output_frame(self, epoch, frame):
        _, _, synthesis, select = epoch.settings(frame)
        enables = [
            period.packet
            for t in range(3)
            for period in (self._contributes(epoch, band, frame - t) for band in range(4))
            if period is not None]
        establish = max(select, min(enables))
        start = epoch.boundary(frame)
        window = (start, start + self.model.frame_latency + FRAME_EDGES - 1)

        even = [self._read(("synthesis", 0, 32 * synthesis + w), window, establish) for w in range(32)]
        odd = [self._read(("synthesis", 1, 32 * synthesis + w), window, establish) for w in range(32)]
        history = [self._u(epoch, frame - t) for t in range(3)]
        return synth_output(history, even, odd)

    def _place_outputs(self):
        latency = self.model.frame_latency
        expect = self.result.expect
        for epoch in self.epochs:
            stop = self.count - 1 if epoch.end is None else min(epoch.end, self.count - 1)
            frame = 1
            while epoch.boundary(frame) + latency <= stop:
                first = epoch.boundary(frame) + latency
                valid = any(
                    self._contributes(epoch, band, frame - t) is not None
                    for band in range(4) for t in range(3))
                if valid:
                    words = None
                    if epoch.end is None or first < epoch.end:
                        words = self._output_frame(epoch, frame)
                        self.result.output_frames.append((epoch.release, frame, first, words))
                    for w in range(FRAME_EDGES):
                        edge = first + w
                        if edge > stop:
                            break
                        # Leave a word due at the edge where rst_n is first seen low
                        # unchecked, because the output register resets one edge later.
                        if edge == epoch.end:
                            expect[edge] = (0, 0, 0)
                        else:
                            expect[edge] = (1, 1, words[w])
                frame += 1


# Case files

def write_case(folder, cycles, words, result, window=None, impulse=None, repeat=None):
    window = window or (0, 0)
    impulse = impulse or (0, 0)
    repeat = repeat or (0, 0, 0)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    # write one line per cycle
    lines = []
    for cycle in cycles:
        value = (cycle["rst_n"] << 85) | (cycle["ack_ready"] << 84)
        for band, (valid, i, q) in enumerate(cycle["bands"]):
            field = (valid << 20) | ((i & 0x3FF) << 10) | (q & 0x3FF)
            value |= field << (21 * band)
        lines.append(f"{value:022x}")
    (folder / "cycles.hex").write_text("\n".join(lines) + "\n")

    # write the configuration stream
    lines = [f"{(earliest << 40) | (exact << 36) | word:018x}" for earliest, exact, word in words]
    (folder / "cfg.hex").write_text("".join(line + "\n" for line in lines))

    # write the expected outputs and acknowledges
    lines = []
    for check, valid, data in result.expect:
        data = data if check and valid else 0
        lines.append(f"{(check << 49) | (valid << 48) | data:013x}")
    (folder / "expect.hex").write_text("\n".join(lines) + "\n")
    lines = [f"{edge:08x}{ack:08x}" for edge, ack in zip(result.ack_edges, result.acks)]
    (folder / "acks.hex").write_text("".join(line + "\n" for line in lines))

    # write the run summary
    meta = [len(cycles), len(words), len(result.acks), window[0], window[1], impulse[0], impulse[1],
            repeat[0], repeat[1], repeat[2]]
    (folder / "meta.hex").write_text("".join(f"{value:08x}\n" for value in meta))
