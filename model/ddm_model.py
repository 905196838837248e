# ---------------------------------------------------------------------------
# ddm_model.py
# Bit-exact reference model of the demodulator
# ---------------------------------------------------------------------------

import math
from dataclasses import dataclass, field

import numpy as np

# ---------------------------------------------------------------------------
# Sizes and formats
# ---------------------------------------------------------------------------

RECEIVERS     = 8
TRANSMITTERS  = 4
CHIRPS        = 64
HYPOTHESES    = 64

SAMPLE_W      = 16
ROT_W         = 17
TWIDDLE_Q     = 14
FACTOR_W      = 12
CHAN_SHIFT    = 10
CHAN_W        = 24
NRG_W         = 48
SUM_W         = 51
RANGE_W       = 10
TOTAL_W       = 62
ENERGY_LSB    = 19
ENERGY_W      = 32
COUNT_W       = 16

# ---------------------------------------------------------------------------
# Register ring
# ---------------------------------------------------------------------------

RING_NODE       = 0x1
RING_DELAY      = 16
PACKET_BYTES    = 8

OP_READ         = 0x1
OP_WRITE        = 0x2
OP_RESPONSE     = 0x8

STATUS_OK       = 0x00
STATUS_BUSY     = 0x01
STATUS_ERROR    = 0x02
STATUS_RESET    = 0x03

ADDR_ID            = 0x0000
ADDR_CTRL          = 0x0001
ADDR_STATUS        = 0x0002
ADDR_STREAM_ERRORS = 0x0003
ADDR_LAST_RANGE    = 0x0004
ADDR_THRESHOLD     = 0x0005
ADDR_REF_TX        = 0x0006
ADDR_FRAME_COUNT   = 0x0007
ADDR_PHASE         = 0x0020
ADDR_FACTOR        = 0x1000
ADDR_BROADCAST     = 0x1800

ID_VALUE           = 0x0DD30100
LAST_RANGE_RESET   = 0x3FF


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------

def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return np.clip(value, low, high)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return int(value) & ((1 << width) - 1)


# ---------------------------------------------------------------------------
# Twiddle table and rotation
# ---------------------------------------------------------------------------

def twiddle_table():
    table = np.zeros((CHIRPS, 2), dtype=np.int64)
    for k in range(CHIRPS):
        angle = 2.0 * math.pi * k / CHIRPS
        table[k, 0] = round_half_away((1 << TWIDDLE_Q) * math.cos(angle))
        table[k, 1] = -round_half_away((1 << TWIDDLE_Q) * math.sin(angle))
    return table


TWIDDLES = twiddle_table()

HALF_TWIDDLE = 1 << (TWIDDLE_Q - 1)


def rotate(sample_i, sample_q, k):
    twiddle_i = TWIDDLES[k, 0]
    twiddle_q = TWIDDLES[k, 1]
    rotated_i = (sample_i * twiddle_i - sample_q * twiddle_q + HALF_TWIDDLE) >> TWIDDLE_Q
    rotated_q = (sample_i * twiddle_q + sample_q * twiddle_i + HALF_TWIDDLE) >> TWIDDLE_Q
    return rotated_i, rotated_q


ANGLE_INDEX = (np.arange(HYPOTHESES)[:, None] * np.arange(CHIRPS)[None, :]) % CHIRPS


def rotate_all(sample_i, sample_q):
    """Rotated samples of one receiver, indexed [hypothesis, chirp]."""
    sample_i = np.asarray(sample_i, dtype=np.int64)[None, :]
    sample_q = np.asarray(sample_q, dtype=np.int64)[None, :]
    return rotate(sample_i, sample_q, ANGLE_INDEX)


# ---------------------------------------------------------------------------
# Fit, channels and energy
# ---------------------------------------------------------------------------

def round_channel(accumulator):
    half = 1 << (CHAN_SHIFT - 1)
    return saturate((np.asarray(accumulator, dtype=np.int64) + half) >> CHAN_SHIFT, CHAN_W)


def fit(rotated_i, rotated_q, factor_i, factor_q):
    """Lane sums indexed [hypothesis, transmitter] from [hypothesis, chirp] and [transmitter, chirp]."""
    sum_i = rotated_i @ factor_i.T - rotated_q @ factor_q.T
    sum_q = rotated_i @ factor_q.T + rotated_q @ factor_i.T
    return sum_i, sum_q


def receiver_channels(sample_i, sample_q, factor_i, factor_q):
    rotated_i, rotated_q = rotate_all(sample_i, sample_q)
    limit = 1 << (ROT_W - 1)
    assert -limit <= min(rotated_i.min(), rotated_q.min())
    assert max(rotated_i.max(), rotated_q.max()) < limit

    sum_i, sum_q = fit(rotated_i, rotated_q,
                       np.asarray(factor_i, dtype=np.int64),
                       np.asarray(factor_q, dtype=np.int64))
    return round_channel(sum_i), round_channel(sum_q)


def partition_energy(channel_i, channel_q):
    """e[h] from channels indexed [hypothesis, transmitter]."""
    power = channel_i * channel_i + channel_q * channel_q
    return power.sum(axis=-1) >> 2


def decide(sums):
    """Index of the largest sum; a later hypothesis must be strictly greater."""
    best = 0
    for hypothesis in range(1, len(sums)):
        if sums[hypothesis] > sums[best]:
            best = hypothesis
    return best


def energy_field(summed_energy):
    return (int(summed_energy) >> ENERGY_LSB) & ((1 << ENERGY_W) - 1)


# ---------------------------------------------------------------------------
# Factor words
# ---------------------------------------------------------------------------

def factor_word(factor_i, factor_q):
    return (to_unsigned(factor_q, FACTOR_W) << FACTOR_W) | to_unsigned(factor_i, FACTOR_W)


def factor_parts(word):
    return to_signed(word, FACTOR_W), to_signed(word >> FACTOR_W, FACTOR_W)


def factor_arrays(words):
    """Signed I and Q factors indexed [partition, transmitter, chirp] from stored words."""
    factor_i = np.zeros((RECEIVERS, TRANSMITTERS, CHIRPS), dtype=np.int64)
    factor_q = np.zeros((RECEIVERS, TRANSMITTERS, CHIRPS), dtype=np.int64)
    for p in range(RECEIVERS):
        for t in range(TRANSMITTERS):
            for n in range(CHIRPS):
                word = words[p][t][n]
                if word is None:
                    raise ValueError(f"factor P[{t}][{n}] of partition {p} was never written")
                factor_i[p, t, n], factor_q[p, t, n] = factor_parts(word)
    return factor_i, factor_q


# ---------------------------------------------------------------------------
# Cube beats
# ---------------------------------------------------------------------------

def pack_beat(sample_i, sample_q):
    """cube_data from one chirp of every receiver."""
    data = 0
    for r in range(RECEIVERS):
        word = (to_unsigned(sample_q[r], SAMPLE_W) << SAMPLE_W) | to_unsigned(sample_i[r], SAMPLE_W)
        data |= word << (32 * r)
    return data


def unpack_beat(data):
    sample_i = [to_signed(data >> (32 * r), SAMPLE_W) for r in range(RECEIVERS)]
    sample_q = [to_signed(data >> (32 * r + SAMPLE_W), SAMPLE_W) for r in range(RECEIVERS)]
    return sample_i, sample_q


# ---------------------------------------------------------------------------
# One cell
# ---------------------------------------------------------------------------

@dataclass
class Cell:
    range_index: int
    sample_i:    np.ndarray          # [receiver, chirp]
    sample_q:    np.ndarray
    channel_i:   np.ndarray = None   # [receiver, hypothesis, transmitter]
    channel_q:   np.ndarray = None
    energies:    np.ndarray = None   # [hypothesis, partition]
    sums:        list = None         # [hypothesis], Python ints
    hypothesis:  int = 0
    energy:      int = 0
    accumulated: bool = False


def compute_cell(cell, factor_i, factor_q):
    channel_i = np.zeros((RECEIVERS, HYPOTHESES, TRANSMITTERS), dtype=np.int64)
    channel_q = np.zeros((RECEIVERS, HYPOTHESES, TRANSMITTERS), dtype=np.int64)
    for r in range(RECEIVERS):
        channel_i[r], channel_q[r] = receiver_channels(cell.sample_i[r], cell.sample_q[r],
                                                       factor_i[r], factor_q[r])

    energies = partition_energy(channel_i, channel_q).T
    assert energies.max() < (1 << NRG_W)
    sums = [int(value) for value in energies.sum(axis=1)]
    assert max(sums) < (1 << SUM_W)

    cell.channel_i = channel_i
    cell.channel_q = channel_q
    cell.energies = energies
    cell.sums = sums
    cell.hypothesis = decide(sums)
    cell.energy = energy_field(sums[cell.hypothesis])
    return cell


# ---------------------------------------------------------------------------
# Record beats
# ---------------------------------------------------------------------------

@dataclass
class RecordBeat:
    data:        int
    energy:      int
    hypothesis:  int
    range_index: int
    first:       bool
    last:        bool


def channel_word(channel_i, channel_q):
    return (to_unsigned(channel_q, CHAN_W) << CHAN_W) | to_unsigned(channel_i, CHAN_W)


def record_beats(cell):
    beats = []
    for r in range(RECEIVERS):
        data = 0
        for t in range(TRANSMITTERS):
            word = channel_word(cell.channel_i[r, cell.hypothesis, t],
                                cell.channel_q[r, cell.hypothesis, t])
            data |= word << (2 * CHAN_W * t)
        beats.append(RecordBeat(data=data,
                                energy=cell.energy,
                                hypothesis=cell.hypothesis,
                                range_index=cell.range_index,
                                first=(r == 0),
                                last=(r == RECEIVERS - 1)))
    return beats


# ---------------------------------------------------------------------------
# Phase-center accumulation
# ---------------------------------------------------------------------------

def phase_products(cell, reference):
    """Contribution of one cell as [SI0, SQ0, SI1, SQ1, ...] in Python ints."""
    terms = [0] * (2 * TRANSMITTERS)
    h = cell.hypothesis
    for r in range(RECEIVERS):
        ref_i = int(cell.channel_i[r, h, reference])
        ref_q = int(cell.channel_q[r, h, reference])
        for t in range(TRANSMITTERS):
            chan_i = int(cell.channel_i[r, h, t])
            chan_q = int(cell.channel_q[r, h, t])
            terms[2 * t] += chan_i * ref_i + chan_q * ref_q
            terms[2 * t + 1] += chan_q * ref_i - chan_i * ref_q
    return terms


class PhaseAccumulator:

    def __init__(self):
        self.totals = [0] * (2 * TRANSMITTERS)

    def add(self, cell, threshold, reference):
        cell.accumulated = cell.energy >= threshold
        if not cell.accumulated:
            return
        terms = phase_products(cell, reference)
        self.totals = [to_signed(total + term, TOTAL_W) for total, term in zip(self.totals, terms)]

    def close(self):
        result = list(self.totals)
        self.totals = [0] * (2 * TRANSMITTERS)
        return result


# ---------------------------------------------------------------------------
# Cube port framing
# ---------------------------------------------------------------------------

class CubePort:
    """Cell framing by range index, as seen by the staging memories."""

    def __init__(self):
        self.short_cells = 0
        self.extra_beats = 0
        self.reset()

    def reset(self):
        self.short_cells = 0
        self.extra_beats = 0
        self.after_reset = True
        self.previous = None
        self.beats = []

    def accept(self, range_index, data, last_range):
        """Takes one beat; returns ('cell', range, beats) or ('marker', range) events."""
        events = []

        # The source is not reset with the core, so the first beat after a reset never starts a cell
        if self.after_reset:
            if self.previous is None or range_index == self.previous:
                self.previous = range_index
                return events
            self.after_reset = False
            self.previous = None

        if range_index != self.previous:
            if self.previous is not None and len(self.beats) < CHIRPS:
                self.short_cells = min(self.short_cells + 1, (1 << COUNT_W) - 1)
                if self.previous == last_range:
                    events.append(("marker", self.previous))
            self.previous = range_index
            self.beats = [data]
        elif len(self.beats) < CHIRPS:
            self.beats.append(data)
        else:
            self.extra_beats = min(self.extra_beats + 1, (1 << COUNT_W) - 1)
            return events

        if len(self.beats) == CHIRPS:
            events.append(("cell", range_index, list(self.beats)))
        return events


# ---------------------------------------------------------------------------
# Registers as seen over the ring
# ---------------------------------------------------------------------------

class RegisterFile:

    def __init__(self):
        self.factors = [[[None] * CHIRPS for _ in range(TRANSMITTERS)] for _ in range(RECEIVERS)]
        self.factor_version = 0
        self.in_reset = False
        self.engine_busy = False
        self.reset()

    def reset(self):
        self.run = 0
        self.stop = 0
        self.stopped = 0
        self.short_cells = 0
        self.extra_beats = 0
        self.last_range = LAST_RANGE_RESET
        self.threshold = 0
        self.ref_tx = 0
        self.frame_count = 0
        self.phase = [0] * (2 * TRANSMITTERS)

    def idle(self):
        return self.run == 0 and not self.engine_busy

    def set_factor(self, partition, transmitter, chirp, word):
        self.factors[partition][transmitter][chirp] = word & ((1 << 2 * FACTOR_W) - 1)
        self.factor_version += 1

    def frame_end(self, totals):
        self.phase = list(totals)
        self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
        if self.stop:
            self.run = 0
            self.stopped = 1

    def phase_word(self, address):
        offset = address - ADDR_PHASE
        t = offset >> 2
        kind = offset & 3
        total = self.phase[2 * t + (kind >> 1)]
        if kind & 1:
            return to_unsigned(total >> 32, 32)
        return to_unsigned(total, 32)

    def read(self, address):
        """Returns (status, data) of a read access."""
        if self.in_reset:
            return STATUS_RESET, None

        if ADDR_FACTOR <= address < ADDR_BROADCAST:
            if not self.idle():
                return STATUS_BUSY, None
            p = (address >> 8) & 7
            t = (address >> 6) & 3
            n = address & 63
            word = self.factors[p][t][n]
            if word is None:
                raise ValueError(f"read of factor P[{t}][{n}] of partition {p} before any write")
            return STATUS_OK, word

        if ADDR_BROADCAST <= address < ADDR_BROADCAST + 0x100:
            return STATUS_ERROR, None

        if ADDR_PHASE <= address < ADDR_PHASE + 4 * TRANSMITTERS:
            return STATUS_OK, self.phase_word(address)

        simple = {
            ADDR_ID:            ID_VALUE,
            ADDR_CTRL:          (self.stop << 1) | self.run,
            ADDR_STATUS:        (self.stopped << 1) | int(self.idle()),
            ADDR_STREAM_ERRORS: (self.extra_beats << 16) | self.short_cells,
            ADDR_LAST_RANGE:    self.last_range,
            ADDR_THRESHOLD:     self.threshold,
            ADDR_REF_TX:        self.ref_tx,
            ADDR_FRAME_COUNT:   self.frame_count,
        }
        if address in simple:
            return STATUS_OK, simple[address]
        return STATUS_ERROR, None

    def write(self, address, data):
        """Returns the status of a write access."""
        if self.in_reset:
            return STATUS_RESET

        if ADDR_FACTOR <= address < ADDR_BROADCAST + 0x100:
            if not self.idle():
                return STATUS_BUSY
            t = (address >> 6) & 3
            n = address & 63
            if address >= ADDR_BROADCAST:
                partitions = range(RECEIVERS)
            else:
                partitions = [(address >> 8) & 7]
            for p in partitions:
                self.set_factor(p, t, n, data)
            return STATUS_OK

        if address == ADDR_CTRL:
            self.run = data & 1
            self.stop = (data >> 1) & 1
            if self.run:
                self.stopped = 0
            return STATUS_OK
        if address == ADDR_LAST_RANGE:
            self.last_range = data & ((1 << RANGE_W) - 1)
            return STATUS_OK
        if address == ADDR_THRESHOLD:
            self.threshold = data & 0xFFFFFFFF
            return STATUS_OK
        if address == ADDR_REF_TX:
            self.ref_tx = data & 3
            return STATUS_OK
        return STATUS_ERROR


# ---------------------------------------------------------------------------
# Ring packets
# ---------------------------------------------------------------------------

def ring_request(opcode, address, data=0, node=RING_NODE, spare=0):
    return [(node << 4) | opcode,
            (address >> 8) & 0xFF,
            address & 0xFF,
            (data >> 24) & 0xFF,
            (data >> 16) & 0xFF,
            (data >> 8) & 0xFF,
            data & 0xFF,
            spare & 0xFF]


def is_request(packet):
    return len(packet) == PACKET_BYTES and (packet[0] >> 4) == RING_NODE and (packet[0] & 0xF) in (OP_READ, OP_WRITE)


def ring_response(packet, registers):
    """Packet that leaves in place of the given one; a request also acts on the registers."""
    if not is_request(packet):
        return list(packet)

    opcode = packet[0] & 0xF
    address = (packet[1] << 8) | packet[2]
    data = (packet[3] << 24) | (packet[4] << 16) | (packet[5] << 8) | packet[6]

    # Refused reads echo the request's data bytes, as writes always do
    if opcode == OP_READ:
        status, read_data = registers.read(address)
        if status == STATUS_OK:
            data = read_data
    else:
        status = registers.write(address, data)

    response = ring_request(opcode | OP_RESPONSE, address, data, node=RING_NODE, spare=status)
    return response


def ring_forward(cycles, registers):
    """Ring output per ring cycle for a list of (valid, byte) inputs, starting just after a ring reset."""
    valid_in = [bool(valid) for valid, _ in cycles]
    bytes_in = [byte & 0xFF for _, byte in cycles]
    bytes_out = list(bytes_in)

    # Runs of exactly eight valid cycles, after the first low cycle
    start = None
    armed = False
    for index, valid in enumerate(valid_in + [False]):
        if not valid:
            if armed and start is not None and index - start == PACKET_BYTES:
                packet = bytes_in[start:index]
                bytes_out[start:index] = ring_response(packet, registers)
            armed = True
            start = None
        elif start is None:
            start = index

    output = [(False, 0)] * RING_DELAY
    output += list(zip(valid_in, bytes_out))
    return output[:len(cycles)]


# ---------------------------------------------------------------------------
# Whole block
# ---------------------------------------------------------------------------

@dataclass
class FrameEnd:
    totals:      list
    cells:       int            # cells computed before this frame end
    marker:      bool


@dataclass
class Demodulator:
    registers:   RegisterFile = field(default_factory=RegisterFile)
    port:        CubePort = field(default_factory=CubePort)
    accumulator: PhaseAccumulator = field(default_factory=PhaseAccumulator)
    cells:       list = field(default_factory=list)
    records:     list = field(default_factory=list)
    frame_ends:  list = field(default_factory=list)

    def __post_init__(self):
        self.factor_cache = None
        self.factor_cache_version = None

    def core_reset(self):
        self.registers.reset()
        self.port.reset()
        self.accumulator = PhaseAccumulator()

    def factors(self):
        if self.factor_cache_version != self.registers.factor_version:
            self.factor_cache = factor_arrays(self.registers.factors)
            self.factor_cache_version = self.registers.factor_version
        return self.factor_cache

    def close_frame(self, marker):
        totals = self.accumulator.close()
        self.registers.frame_end(totals)
        self.frame_ends.append(FrameEnd(totals=totals, cells=len(self.cells), marker=marker))

    def beat(self, range_index, data):
        registers = self.registers
        events = self.port.accept(range_index, data, registers.last_range)
        registers.short_cells = self.port.short_cells
        registers.extra_beats = self.port.extra_beats

        for event in events:
            if event[0] == "marker":
                self.close_frame(marker=True)
                continue

            _, cell_range, beats = event
            sample_i = np.zeros((RECEIVERS, CHIRPS), dtype=np.int64)
            sample_q = np.zeros((RECEIVERS, CHIRPS), dtype=np.int64)
            for n, beat_data in enumerate(beats):
                sample_i[:, n], sample_q[:, n] = unpack_beat(beat_data)

            factor_i, factor_q = self.factors()
            cell = compute_cell(Cell(cell_range, sample_i, sample_q), factor_i, factor_q)
            self.cells.append(cell)
            self.records.extend(record_beats(cell))
            self.accumulator.add(cell, registers.threshold, registers.ref_tx)
            if cell_range == registers.last_range:
                self.close_frame(marker=False)
