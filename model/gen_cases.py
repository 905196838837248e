#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py
# Writes the testbench vector cases from the model
# ---------------------------------------------------------------------------

import argparse
import shutil
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ddm_model as model
from ddm_model import CHIRPS, HYPOTHESES, RECEIVERS, TRANSMITTERS

REPO      = Path(__file__).resolve().parent.parent
CASES_DIR = REPO / "tests" / "cases"
COMMAND   = "python3 model/gen_cases.py"

# ---------------------------------------------------------------------------
# Stimulus constants
# ---------------------------------------------------------------------------

CODE_SEED      = 7
CODE_SPREAD    = 12          # code steps of 2 pi / 64 either side
TX_OFFSET      = 16          # Doppler bins between transmitters
FACTOR_SCALE   = 1 << 16
LEAD_IN_RANGE  = 0x3E8
NOISE          = 30.0

FACTOR_MIN     = -(1 << (model.FACTOR_W - 1))
FACTOR_MAX     = (1 << (model.FACTOR_W - 1)) - 1
SAMPLE_MIN     = -(1 << (model.SAMPLE_W - 1))
SAMPLE_MAX     = (1 << (model.SAMPLE_W - 1)) - 1


# ---------------------------------------------------------------------------
# Transmitter codes and factors
# ---------------------------------------------------------------------------

def code_matrix():
    """Code of transmitter t at chirp n, as a 64 x 4 complex matrix."""
    rng = np.random.default_rng(CODE_SEED)
    steps = rng.integers(-CODE_SPREAD, CODE_SPREAD + 1, size=(TRANSMITTERS, CHIRPS))
    chirp = np.arange(CHIRPS)[None, :]
    transmitter = np.arange(TRANSMITTERS)[:, None]
    phase = 2.0 * np.pi * (TX_OFFSET * transmitter * chirp + steps) / CHIRPS
    return np.exp(1j * phase).T


CODES = code_matrix()


def quantize_factor(value):
    factor_i = min(max(model.round_half_away(value.real), FACTOR_MIN), FACTOR_MAX)
    factor_q = min(max(model.round_half_away(value.imag), FACTOR_MIN), FACTOR_MAX)
    return model.factor_word(factor_i, factor_q)


def fit_factors(corrections=None):
    """Factor words [partition][transmitter][chirp] from the scaled pseudo-inverse."""
    inverse = np.linalg.pinv(CODES) * FACTOR_SCALE
    words = []
    for p in range(RECEIVERS):
        scale = 1.0 if corrections is None else corrections[p]
        words.append([[quantize_factor(inverse[t, n] * scale) for n in range(CHIRPS)]
                      for t in range(TRANSMITTERS)])
    return words


def constant_factors(values):
    """Factor words with one (I, Q) pair per transmitter, or a list of pairs per chirp."""
    words = []
    for _ in range(RECEIVERS):
        rows = []
        for t in range(TRANSMITTERS):
            pairs = values[t] if isinstance(values[t], list) else [values[t]] * CHIRPS
            rows.append([model.factor_word(*pairs[n]) for n in range(CHIRPS)])
        words.append(rows)
    return words


# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

@dataclass
class Target:
    hypothesis: int
    amplitude:  float
    sine:       float          # sine of the arrival angle
    phase:      float = 0.0


def steering(sine):
    """Virtual-array phase of receiver r and transmitter t, indexed [r, t]."""
    element = np.arange(RECEIVERS)[:, None] + RECEIVERS * np.arange(TRANSMITTERS)[None, :]
    return np.exp(1j * np.pi * sine * element)


def saturate_samples(values):
    rounded = np.rint(values)
    return np.clip(rounded, SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)


def target_cell(targets, rng, noise=NOISE, receiver_phase=None, even_only=False):
    """Samples [receiver, chirp] of a sum of targets plus complex Gaussian noise."""
    chirp = np.arange(CHIRPS)
    samples = np.zeros((RECEIVERS, CHIRPS), dtype=complex)
    for target in targets:
        channel = target.amplitude * np.exp(1j * target.phase) * steering(target.sine)
        doppler = np.exp(2j * np.pi * target.hypothesis * chirp / CHIRPS)
        samples += (channel @ CODES.T) * doppler[None, :]

    if receiver_phase is not None:
        samples *= np.exp(1j * receiver_phase)[:, None]

    samples += noise * (rng.standard_normal(samples.shape) + 1j * rng.standard_normal(samples.shape))

    # Odd chirps held at zero give equal energies at h and h + 32
    if even_only:
        samples[:, 1::2] = 0

    return saturate_samples(samples.real), saturate_samples(samples.imag)


def random_targets(rng, count):
    return [Target(hypothesis=int(rng.integers(HYPOTHESES)),
                   amplitude=float(np.exp(rng.uniform(np.log(150.0), np.log(3000.0)))),
                   sine=float(rng.uniform(-0.8, 0.8)),
                   phase=float(rng.uniform(0.0, 2.0 * np.pi)))
            for _ in range(count)]


def constant_cell(sample_i, sample_q):
    return (np.full((RECEIVERS, CHIRPS), sample_i, dtype=np.int64),
            np.full((RECEIVERS, CHIRPS), sample_q, dtype=np.int64))


# ---------------------------------------------------------------------------
# Beat streams
# ---------------------------------------------------------------------------

def cell_beats(range_index, samples, chirps=None):
    sample_i, sample_q = samples
    chirps = range(CHIRPS) if chirps is None else chirps
    return [(range_index, model.pack_beat(sample_i[:, n], sample_q[:, n])) for n in chirps]


def lead_in(rng):
    # The port drops every beat after reset until the range index changes
    return cell_beats(LEAD_IN_RANGE, target_cell([], rng))


# ---------------------------------------------------------------------------
# Case runs
# ---------------------------------------------------------------------------

@dataclass
class Case:
    name:        str
    summary:     str
    last_range:  int
    threshold:   int
    ref_tx:      int
    beats:       list
    factor_sets: list
    result:      model.Demodulator = field(default=None, repr=False)


def ring_write(registers, address, data):
    response = model.ring_response(model.ring_request(model.OP_WRITE, address, data), registers)
    assert response[7] == model.STATUS_OK, f"ring write to {address:#06x} answered {response[7]}"


def load_factors(registers, words):
    for p in range(RECEIVERS):
        for t in range(TRANSMITTERS):
            for n in range(CHIRPS):
                address = model.ADDR_FACTOR + 0x100 * p + 0x40 * t + n
                ring_write(registers, address, words[p][t][n])


def run_case(beats, factor_sets, last_range, threshold, ref_tx):
    """Replays a beat stream; factor set s serves frame s and is loaded when frame s - 1 ends."""
    block = model.Demodulator()
    registers = block.registers

    load_factors(registers, factor_sets[0])
    ring_write(registers, model.ADDR_LAST_RANGE, last_range)
    ring_write(registers, model.ADDR_THRESHOLD, threshold)
    ring_write(registers, model.ADDR_REF_TX, ref_tx)

    for range_index, data in beats:
        frames = len(block.frame_ends)
        block.beat(range_index, data)
        if len(block.frame_ends) > frames and len(block.frame_ends) < len(factor_sets):
            load_factors(registers, factor_sets[len(block.frame_ends)])
    return block


def run(case):
    case.result = run_case(case.beats, case.factor_sets, case.last_range, case.threshold, case.ref_tx)
    return case.result


def threshold_between(low, high):
    assert low < high
    return (low + high) // 2 + 1 if high - low > 1 else high


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def case_workload():
    rng = np.random.default_rng(101)
    beats = lead_in(rng)
    for frame in range(2):
        for range_index in range(5):
            count = 0 if (frame, range_index) in ((0, 2), (1, 4)) else int(rng.integers(1, 4))
            beats += cell_beats(range_index, target_cell(random_targets(rng, count), rng))

    case = Case(name="workload",
                summary="Ten cells of random targets in two frames of range indices 0 to 4, with "
                        "LAST_RANGE 4 and REF_TX 0. Two cells hold noise only, and THRESHOLD lies "
                        "between the fifth and sixth largest record energies, so that about half "
                        "of the cells are accumulated.",
                last_range=4, threshold=0, ref_tx=0, beats=beats, factor_sets=[fit_factors()])

    energies = sorted(cell.energy for cell in run(case).cells)
    case.threshold = threshold_between(energies[4], energies[5])
    run(case)
    accumulated = sum(cell.accumulated for cell in case.result.cells)
    assert 3 <= accumulated <= 7
    return case


TARGET_HYPOTHESES = [0, 1, 17, 31, 32, 45, 62, 63]


def case_targets():
    rng = np.random.default_rng(202)
    beats = lead_in(rng)
    for range_index, hypothesis in enumerate(TARGET_HYPOTHESES):
        target = Target(hypothesis=hypothesis,
                        amplitude=2000.0,
                        sine=float(rng.uniform(-0.8, 0.8)),
                        phase=float(rng.uniform(0.0, 2.0 * np.pi)))
        beats += cell_beats(range_index, target_cell([target], rng))

    case = Case(name="targets",
                summary="Eight cells at range indices 0 to 7, each with one strong target, on "
                        "hypotheses 0, 1, 17, 31, 32, 45, 62 and 63. LAST_RANGE is 7, THRESHOLD 0 "
                        "and REF_TX 1, so that every cell is accumulated into one frame.",
                last_range=7, threshold=0, ref_tx=1, beats=beats, factor_sets=[fit_factors()])

    run(case)
    assert [cell.hypothesis for cell in case.result.cells] == TARGET_HYPOTHESES
    return case


def case_saturation():
    rng = np.random.default_rng(303)
    beats = lead_in(rng)
    beats += cell_beats(0, constant_cell(SAMPLE_MIN, SAMPLE_MIN))
    beats += cell_beats(1, constant_cell(SAMPLE_MAX, SAMPLE_MAX))
    corners = rng.choice([SAMPLE_MIN, SAMPLE_MAX], size=(2, RECEIVERS, CHIRPS)).astype(np.int64)
    beats += cell_beats(2, (corners[0], corners[1]))

    alternating = [(FACTOR_MIN, FACTOR_MIN) if n % 2 == 0 else (FACTOR_MAX, FACTOR_MAX)
                   for n in range(CHIRPS)]
    factors = constant_factors([(FACTOR_MIN, FACTOR_MIN),
                                (FACTOR_MIN, FACTOR_MIN),
                                (FACTOR_MAX, FACTOR_MAX),
                                alternating])

    case = Case(name="saturation",
                summary="Three cells of full-scale samples with full-scale factors: every sample "
                        "at -32768 - j32768, every sample at 32767 + j32767 (45 degrees, rotated to "
                        "46,339 at twiddle index 8), and random full-scale corners. The channels of "
                        "transmitters 0 and 1 saturate at 2^23 - 1 on hypothesis 0 of the first "
                        "cell. LAST_RANGE is 2, THRESHOLD 0 and REF_TX 2, so that every cell is "
                        "accumulated.",
                last_range=2, threshold=0, ref_tx=2, beats=beats, factor_sets=[factors])

    cells = run(case).cells
    limit = (1 << (model.CHAN_W - 1)) - 1
    assert all(cells[0].channel_q[:, 0, 0:2].ravel() == limit)
    assert all(cell.accumulated for cell in cells)
    rotated_i, _ = model.rotate_all(cells[1].sample_i[0], cells[1].sample_q[0])
    assert rotated_i[1, 8] == 46339
    return case


def case_ties():
    rng = np.random.default_rng(404)
    beats = lead_in(rng)
    beats += cell_beats(0, constant_cell(0, 0))
    beats += cell_beats(1, target_cell([Target(5, 1500.0, 0.3, 1.0)], rng, even_only=True))
    beats += cell_beats(2, target_cell([Target(40, 1500.0, -0.5, 2.0)], rng, even_only=True))

    case = Case(name="ties",
                summary="Three cells with equal summed energies. The first is all zero and "
                        "selects hypothesis 0. The other two carry a target at hypothesis 5 and "
                        "at hypothesis 40 on even chirps only, with odd chirps zero, so that every "
                        "hypothesis h has exactly the energy of h + 32 and the peaks 5 and 37, "
                        "and 8 and 40, tie. LAST_RANGE is 2, THRESHOLD 1 (the zero cell is not "
                        "accumulated) and REF_TX 3.",
                last_range=2, threshold=1, ref_tx=3, beats=beats, factor_sets=[fit_factors()])

    cells = run(case).cells
    assert max(cells[0].sums) == 0 and cells[0].hypothesis == 0
    for cell, lower in zip(cells[1:], (5, 8)):
        peak = max(cell.sums)
        assert [h for h in range(HYPOTHESES) if cell.sums[h] == peak] == [lower, lower + 32]
        assert cell.sums[:32] == cell.sums[32:]
        assert cell.hypothesis == lower
    assert [cell.accumulated for cell in cells] == [False, True, True]
    return case


def case_threshold():
    rng = np.random.default_rng(505)

    def strong():
        return [Target(int(rng.integers(HYPOTHESES)), 1200.0, float(rng.uniform(-0.6, 0.6)), 0.5)]

    medium = [Target(20, 300.0, 0.2, 0.0)]
    plans = [strong(), medium, [], [], strong(), strong()]

    beats = lead_in(rng)
    for index, targets in enumerate(plans):
        beats += cell_beats(index % 3, target_cell(targets, rng))

    case = Case(name="threshold",
                summary="Two frames of three cells at range indices 0 to 2, with LAST_RANGE 2 and "
                        "REF_TX 3. The last cell of the first frame holds noise only and is below "
                        "THRESHOLD, so the frame still ends on its record. The last cell of the "
                        "second frame is above THRESHOLD. THRESHOLD equals the record energy of "
                        "cell 1, which is accumulated.",
                last_range=2, threshold=0, ref_tx=3, beats=beats, factor_sets=[fit_factors()])

    case.threshold = run(case).cells[1].energy
    cells = run(case).cells
    assert [cell.accumulated for cell in cells] == [True, True, False, False, True, True]
    assert len(case.result.frame_ends) == 2
    return case


def case_refactor():
    rng = np.random.default_rng(606)
    receiver_phase = rng.uniform(-np.pi, np.pi, RECEIVERS)
    corrections = np.exp(-1j * receiver_phase)

    beats = lead_in(rng)
    for index in range(4):
        targets = random_targets(rng, 2)
        beats += cell_beats(index % 2, target_cell(targets, rng, receiver_phase=receiver_phase))

    case = Case(name="refactor",
                summary="Two frames of two cells at range indices 0 and 1, with LAST_RANGE 1, "
                        "THRESHOLD 0 and REF_TX 0. Every receiver carries its own phase error. "
                        "Factor set 0, the same in all partitions, serves the first frame, and "
                        "factor set 1, which removes each receiver's phase error in its own "
                        "partition, must be written between the frames for the second.",
                last_range=1, threshold=0, ref_tx=0, beats=beats,
                factor_sets=[fit_factors(), fit_factors(corrections)])

    run(case)
    assert len(case.result.frame_ends) == 2
    return case


def case_framing():
    rng = np.random.default_rng(707)

    def cell():
        return target_cell(random_targets(rng, 2), rng)

    beats = lead_in(rng)
    beats += cell_beats(0, cell())
    beats += cell_beats(1, cell(), chirps=range(CHIRPS - 1))
    repeated = cell_beats(2, cell())
    beats += repeated + [repeated[-1]]
    beats += cell_beats(3, cell(), chirps=range(40))
    for range_index in range(4):
        beats += cell_beats(range_index, cell())

    case = Case(name="framing",
                summary="A stream with LAST_RANGE 3, THRESHOLD 0 and REF_TX 1: a whole cell at "
                        "range 0, a short cell of 63 beats at range 1, a cell at range 2 whose "
                        "64th beat is sent twice, and a short cell of 40 beats at range 3, which "
                        "ends the first frame with a frame-end marker and no record. A whole "
                        "second frame of ranges 0 to 3 follows. STREAM_ERRORS counts two short "
                        "cells and one extra beat (counts.hex).",
                last_range=3, threshold=0, ref_tx=1, beats=beats, factor_sets=[fit_factors()])

    block = run(case)
    assert [cell.range_index for cell in block.cells] == [0, 2, 0, 1, 2, 3]
    assert [(end.cells, end.marker) for end in block.frame_ends] == [(2, True), (6, False)]
    assert (block.port.short_cells, block.port.extra_beats) == (2, 1)
    return case


CASES = [case_workload, case_targets, case_saturation, case_ties,
         case_threshold, case_refactor, case_framing]


# ---------------------------------------------------------------------------
# Vector files
# ---------------------------------------------------------------------------

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def record_word(beat):
    word = beat.data
    word |= beat.energy << 192
    word |= beat.hypothesis << 224
    word |= beat.range_index << 230
    word |= int(beat.first) << 240
    word |= int(beat.last) << 241
    return word


def phase_word(totals):
    word = 0
    for index, total in enumerate(totals):
        word |= model.to_unsigned(total, 64) << (64 * index)
    return word


def vector_files(case):
    """Text of every vector file of a case, keyed by file name."""
    block = case.result
    cells = block.cells

    params = [len(case.beats), len(block.records), len(block.frame_ends), case.last_range,
              case.threshold, case.ref_tx, len(cells), len(case.factor_sets)]
    factors = [word for words in case.factor_sets
               for p in range(RECEIVERS) for t in range(TRANSMITTERS) for word in words[p][t]]
    beats = [(range_index << 256) | data for range_index, data in case.beats]

    energies = []
    channels = []
    sums = []
    for cell in cells:
        for h in range(HYPOTHESES):
            sums.append(cell.sums[h])
            for p in range(RECEIVERS):
                energies.append(int(cell.energies[h, p]))
                for t in range(TRANSMITTERS):
                    channels.append(model.channel_word(cell.channel_i[p, h, t], cell.channel_q[p, h, t]))

    return {
        "params.hex":   hex_lines(params, 8),
        "factors.hex":  hex_lines(factors, 6),
        "beats.hex":    hex_lines(beats, 68),
        "records.hex":  hex_lines([record_word(beat) for beat in block.records], 64),
        "phase.hex":    hex_lines([phase_word(end.totals) for end in block.frame_ends], 128),
        "energies.hex": hex_lines(energies, 12),
        "channels.hex": hex_lines(channels, 12),
        "sums.hex":     hex_lines(sums, 13),
        "counts.hex":   hex_lines([block.port.short_cells, block.port.extra_beats], 4),
    }


def readme(case):
    title = f"Case {case.name}"
    return (f"{title}\n{'=' * len(title)}\n\n"
            f"{case.summary} The stream opens with one lead-in cell at range index "
            f"{LEAD_IN_RANGE} (0x{LEAD_IN_RANGE:03X}), which the cube port drops after reset. "
            f"Every file in this folder was generated by model/gen_cases.py with "
            f"``{COMMAND}``, run from the repository root.\n")


def write_case(case, root):
    folder = root / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name, text in vector_files(case).items():
        (folder / name).write_text(text)
    (folder / "README.rst").write_text(readme(case))
    return folder


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the vector cases of the demodulator")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder of the case folders")
    parser.add_argument("cases", nargs="*", help="case names, all when none")
    arguments = parser.parse_args()

    builders = {builder.__name__[len("case_"):]: builder for builder in CASES}
    names = arguments.cases or list(builders)
    for name in names:
        if name not in builders:
            parser.error(f"unknown case {name}")

    for name in names:
        start = time.monotonic()
        case = builders[name]()
        folder = write_case(case, arguments.out)
        size = sum(path.stat().st_size for path in folder.iterdir())
        print(f"{name:<12} cells {len(case.result.cells):>3}  beats {len(case.beats):>5}  "
              f"frame ends {len(case.result.frame_ends)}  {size / 1e6:6.3f} MB  "
              f"{time.monotonic() - start:5.1f} s")


if __name__ == "__main__":
    main()
