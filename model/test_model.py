#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py
# Unit tests of the reference model and its cases
# ---------------------------------------------------------------------------

import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ddm_model as model
import gen_cases

CHAN_MAX = (1 << 23) - 1
CHAN_MIN = -(1 << 23)


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

def test_twiddles():
    assert tuple(model.TWIDDLES[0]) == (16384, 0)
    assert tuple(model.TWIDDLES[8]) == (11585, -11585)
    assert tuple(model.TWIDDLES[16]) == (0, -16384)
    assert tuple(model.TWIDDLES[32]) == (-16384, 0)
    assert tuple(model.TWIDDLES[48]) == (0, 16384)
    assert tuple(model.TWIDDLES[1]) == (16305, -1606)


def test_rotation_at_45_degrees():
    assert model.rotate(32767, 32767, 8) == (46339, 0)
    assert model.rotate(-32768, -32768, 8) == (-46340, 0)
    assert model.rotate(-32768, -32768, 32) == (32768, 32768)
    assert model.rotate(-3, 5, 0) == (-3, 5)


def test_rotation_against_float():
    rng = np.random.default_rng(1)
    for _ in range(200):
        sample_i, sample_q = (int(v) for v in rng.integers(-32768, 32768, size=2))
        k = int(rng.integers(64))
        rotated_i, rotated_q = model.rotate(sample_i, sample_q, k)
        exact = complex(sample_i, sample_q) * complex(*model.TWIDDLES[k]) / 16384
        assert abs(rotated_i - exact.real) <= 0.5 + 1e-9
        assert abs(rotated_q - exact.imag) <= 0.5 + 1e-9


def test_channel_rounding():
    cases = {
        511:            0,
        512:            1,
        -512:           0,
        -513:           -1,
        1535:           1,
        1536:           2,
    }
    for accumulator, channel in cases.items():
        assert model.round_channel(accumulator) == channel, accumulator


def test_channel_saturation():
    assert model.round_channel((1 << 33) - 513) == CHAN_MAX
    assert model.round_channel((1 << 33) - 512) == CHAN_MAX
    assert model.round_channel(1 << 34) == CHAN_MAX
    assert model.round_channel(-(1 << 33) - 512) == CHAN_MIN
    assert model.round_channel(-(1 << 33) - 513) == CHAN_MIN
    assert model.round_channel(-(1 << 34)) == CHAN_MIN


def test_saturating_cell():
    sample = np.full(64, -32768)
    factor = np.full((4, 64), -2048)
    channel_i, channel_q = model.receiver_channels(sample, sample, factor, factor)
    assert list(channel_i[0]) == [0, 0, 0, 0]
    assert list(channel_q[0]) == [CHAN_MAX] * 4


def test_partition_energy():
    channel_i = np.array([[3, 0, 1, -2]])
    channel_q = np.array([[4, 0, 1, 0]])
    assert model.partition_energy(channel_i, channel_q)[0] == (9 + 16 + 1 + 1 + 4) >> 2
    full = np.full((1, 4), CHAN_MIN)
    assert model.partition_energy(full, full)[0] == 1 << 47


def test_tie_break():
    assert model.decide([5, 7, 7, 3]) == 1
    assert model.decide([0] * 64) == 0
    assert model.decide([1, 2, 3, 3]) == 2
    assert model.decide([9, 1, 9, 9]) == 0


def test_energy_field():
    assert model.energy_field((1 << 50) | (1 << 19) | 0x7FFFF) == 0x80000001
    assert model.energy_field((1 << 51) - 1) == 0xFFFFFFFF
    assert model.energy_field((1 << 19) - 1) == 0


# ---------------------------------------------------------------------------
# Vectorized model against plain loops
# ---------------------------------------------------------------------------

def scalar_channel(sample_i, sample_q, factor_i, factor_q, h, t):
    sum_i = 0
    sum_q = 0
    for n in range(64):
        k = (h * n) % 64
        twiddle_i = int(model.TWIDDLES[k, 0])
        twiddle_q = int(model.TWIDDLES[k, 1])
        rotated_i = (sample_i[n] * twiddle_i - sample_q[n] * twiddle_q + 8192) >> 14
        rotated_q = (sample_i[n] * twiddle_q + sample_q[n] * twiddle_i + 8192) >> 14
        sum_i += rotated_i * factor_i[t][n] - rotated_q * factor_q[t][n]
        sum_q += rotated_i * factor_q[t][n] + rotated_q * factor_i[t][n]
    channel_i = max(CHAN_MIN, min(CHAN_MAX, (sum_i + 512) >> 10))
    channel_q = max(CHAN_MIN, min(CHAN_MAX, (sum_q + 512) >> 10))
    return channel_i, channel_q


def test_channels_against_loops():
    rng = np.random.default_rng(2)
    sample_i = [int(v) for v in rng.integers(-32768, 32768, 64)]
    sample_q = [int(v) for v in rng.integers(-32768, 32768, 64)]
    factor_i = [[int(v) for v in rng.integers(-2048, 2048, 64)] for _ in range(4)]
    factor_q = [[int(v) for v in rng.integers(-2048, 2048, 64)] for _ in range(4)]
    channel_i, channel_q = model.receiver_channels(sample_i, sample_q, np.array(factor_i), np.array(factor_q))
    for h in (0, 1, 8, 31, 32, 63):
        for t in range(4):
            expected = scalar_channel(sample_i, sample_q, factor_i, factor_q, h, t)
            assert (channel_i[h, t], channel_q[h, t]) == expected, (h, t)


# ---------------------------------------------------------------------------
# Records and phase-center totals
# ---------------------------------------------------------------------------

def small_cell():
    cell = model.Cell(range_index=5, sample_i=None, sample_q=None)
    cell.channel_i = np.zeros((8, 64, 4), dtype=np.int64)
    cell.channel_q = np.zeros((8, 64, 4), dtype=np.int64)
    cell.hypothesis = 9
    cell.energy = 0x1234
    cell.channel_i[0, 9] = [1, 3, 0, -1]
    cell.channel_q[0, 9] = [2, -1, 0, 0]
    return cell


def test_record_beats():
    beats = model.record_beats(small_cell())
    assert len(beats) == 8
    assert [beat.first for beat in beats] == [True] + [False] * 7
    assert [beat.last for beat in beats] == [False] * 7 + [True]
    assert beats[0].data & 0xFFFFFFFFFFFF == (2 << 24) | 1
    assert (beats[0].data >> 48) & 0xFFFFFFFFFFFF == (0xFFFFFF << 24) | 3
    assert beats[0].data >> 144 == 0xFFFFFF
    assert all(beat.data == 0 for beat in beats[1:])
    assert {(beat.hypothesis, beat.energy, beat.range_index) for beat in beats} == {(9, 0x1234, 5)}


def test_phase_products():
    assert model.phase_products(small_cell(), 0) == [5, 0, 1, -7, 0, 0, -1, 2]


def test_phase_threshold():
    accumulator = model.PhaseAccumulator()
    cell = small_cell()
    accumulator.add(cell, 0x1235, 0)
    assert not cell.accumulated and accumulator.totals == [0] * 8
    accumulator.add(cell, 0x1234, 0)
    assert cell.accumulated and accumulator.totals[2:4] == [1, -7]
    assert accumulator.close()[0] == 5
    assert accumulator.totals == [0] * 8


# ---------------------------------------------------------------------------
# Cube port framing
# ---------------------------------------------------------------------------

def feed(port, ranges, last_range=3):
    events = []
    for index, range_index in enumerate(ranges):
        events += [event[:2] for event in port.accept(range_index, index, last_range)]
    return events


def test_framing_after_reset():
    port = model.CubePort()
    assert feed(port, [7] * 10 + [0] * 64) == [("cell", 0)]
    port.reset()
    assert feed(port, [0] * 64 + [1] * 64) == [("cell", 1)]
    assert (port.short_cells, port.extra_beats) == (0, 0)


def test_framing_errors():
    port = model.CubePort()
    ranges = [9] + [0] * 64 + [1] * 63 + [2] * 66 + [3] * 10 + [0] * 64
    assert feed(port, ranges) == [("cell", 0), ("cell", 2), ("marker", 3), ("cell", 0)]
    assert (port.short_cells, port.extra_beats) == (2, 2)


# ---------------------------------------------------------------------------
# Register ring
# ---------------------------------------------------------------------------

def test_ring_write_and_read():
    registers = model.RegisterFile()
    request = model.ring_request(model.OP_WRITE, model.ADDR_THRESHOLD, 0x12345678)
    assert request == [0x12, 0x00, 0x05, 0x12, 0x34, 0x56, 0x78, 0x00]
    assert model.ring_response(request, registers) == [0x1A, 0x00, 0x05, 0x12, 0x34, 0x56, 0x78, 0x00]

    request = model.ring_request(model.OP_READ, model.ADDR_THRESHOLD)
    assert model.ring_response(request, registers) == [0x19, 0x00, 0x05, 0x12, 0x34, 0x56, 0x78, 0x00]

    request = model.ring_request(model.OP_READ, model.ADDR_ID)
    assert model.ring_response(request, registers) == [0x19, 0x00, 0x00, 0x0D, 0xD3, 0x01, 0x00, 0x00]


def test_ring_status_codes():
    registers = model.RegisterFile()

    def respond(*request):
        return model.ring_response(model.ring_request(*request), registers)

    assert respond(model.OP_WRITE, model.ADDR_ID, 1)[7] == model.STATUS_ERROR
    assert respond(model.OP_READ, 0x0008)[7] == model.STATUS_ERROR
    assert respond(model.OP_WRITE, 0x1843, 0xABC123) == [0x1A, 0x18, 0x43, 0x00, 0xAB, 0xC1, 0x23, 0x00]
    assert respond(model.OP_READ, 0x1743) == [0x19, 0x17, 0x43, 0x00, 0xAB, 0xC1, 0x23, 0x00]
    assert respond(model.OP_READ, 0x1843)[7] == model.STATUS_ERROR

    assert respond(model.OP_WRITE, model.ADDR_CTRL, 1)[7] == model.STATUS_OK
    assert respond(model.OP_READ, model.ADDR_STATUS)[3:8] == [0, 0, 0, 0, model.STATUS_OK]
    assert respond(model.OP_WRITE, 0x1043, 5, model.RING_NODE, 0x77)[7] == model.STATUS_BUSY
    assert respond(model.OP_READ, 0x1043, 0x01020304)[3:8] == [1, 2, 3, 4, model.STATUS_BUSY]

    registers.in_reset = True
    assert respond(model.OP_READ, model.ADDR_ID)[7] == model.STATUS_RESET

    other = model.ring_request(model.OP_READ, model.ADDR_ID, node=0x2)
    assert model.ring_response(other, registers) == other
    unknown = model.ring_request(0x3, model.ADDR_ID)
    assert model.ring_response(unknown, registers) == unknown


def test_ring_phase_registers():
    registers = model.RegisterFile()
    registers.frame_end([-(1 << 61), 5, 0, 0, 0, 0, 0, -2])
    assert registers.read(0x20) == (model.STATUS_OK, 0)
    assert registers.read(0x21) == (model.STATUS_OK, 0xE0000000)
    assert registers.read(0x22) == (model.STATUS_OK, 5)
    assert registers.read(0x2E) == (model.STATUS_OK, 0xFFFFFFFE)
    assert registers.read(0x2F) == (model.STATUS_OK, 0xFFFFFFFF)
    assert registers.read(model.ADDR_FRAME_COUNT) == (model.STATUS_OK, 1)


def test_ring_forward():
    registers = model.RegisterFile()
    early = model.ring_request(model.OP_WRITE, model.ADDR_THRESHOLD, 0x55)
    write = model.ring_request(model.OP_WRITE, model.ADDR_REF_TX, 2)
    read = model.ring_request(model.OP_READ, model.ADDR_REF_TX)
    stray = [0x11, 0, 6, 0, 0, 0, 0, 0, 0]

    # A packet already running when the ring reset ends is ignored
    bytes_in = early + [None] * 3 + write + [None] + read + [None] + stray + [None] * 20
    cycles = [(byte is not None, byte or 0) for byte in bytes_in]
    output = model.ring_forward(cycles, registers)

    assert output[:16] == [(False, 0)] * 16
    sent = [byte for valid, byte in output[16:] if valid]
    assert sent[0:8] == early
    assert sent[8:16] == [0x1A, 0x00, 0x06, 0, 0, 0, 2, model.STATUS_OK]
    assert sent[16:24] == [0x19, 0x00, 0x06, 0, 0, 0, 2, model.STATUS_OK]
    assert sent[24:33] == stray
    assert registers.ref_tx == 2
    assert registers.threshold == 0


# ---------------------------------------------------------------------------
# Stored cases
# ---------------------------------------------------------------------------

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def replay(folder):
    params = read_hex(folder / "params.hex")
    beat_words = read_hex(folder / "beats.hex")
    factor_words = read_hex(folder / "factors.hex")
    assert len(params) == 8 and len(beat_words) == params[0]
    assert len(factor_words) == 2048 * params[7]

    sets = []
    for s in range(params[7]):
        block = factor_words[2048 * s:2048 * (s + 1)]
        sets.append([[block[256 * p + 64 * t:256 * p + 64 * t + 64] for t in range(4)] for p in range(8)])

    mask = (1 << 256) - 1
    case = gen_cases.Case(name=folder.name, summary="", last_range=params[3], threshold=params[4],
                          ref_tx=params[5], beats=[(word >> 256, word & mask) for word in beat_words],
                          factor_sets=sets)
    gen_cases.run(case)
    return gen_cases.vector_files(case)


def test_stored_cases():
    folders = [gen_cases.CASES_DIR / builder.__name__[len("case_"):] for builder in gen_cases.CASES]
    for folder in folders:
        assert folder.is_dir(), f"{folder} is missing"
        for name, text in replay(folder).items():
            assert (folder / name).read_text() == text, f"{folder.name}/{name} differs from the model"


# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
