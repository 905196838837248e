# Portalegre-DDM: Doppler-division MIMO demodulator

The demodulator serves a 77 GHz front radar with four transmitters and eight
receivers that share one Doppler band. For every range cell it fits the
channel of each transmitter under 64 Doppler hypotheses by least squares,
selects the hypothesis with the most energy summed over all receivers, and
sends its 32 channels as one record. A phase-center accumulator gives
firmware the data to recompute the fit factors between frames. The block is
built on ASAP7 at 1.1 GHz as eight identical receive partitions (`ddm_rx`,
with eight SRAMs each) under a shared top (`ddm_top`).

![Placed top, partitions in two rows of four along the spine](runs/ddm_top_place.png)

**Status: not signed off.** Both levels are placed on their floorplans and
meet setup at the slow corner before the clock tree. Clock tree, routing,
GDS and the full `signoff` run have not been done yet. The figures below come
from commit c6a0cce (flow, placement) and 6eea37e (RTL, benches), and each
names its run.

## Targets and results

The following table compares the targets with what has been measured so far.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 909 ps at SS, 0.63 V, 100 C, 5% OCV | placed WNS +125.1 ps (`ddm_rx`), +43.2 ps (`ddm_top`), ideal clocks | runs/02_first_placement.rst |
| Throughput | 16,384 / LANES cycles per cell | 8,192 at LANES = 2 (`FIGURE cell_cycles 8192`) | `ddm_top_tb +test=workload` |
| Cells per partition | about 28,000 | 28,320 placed | runs/01_first_synthesis.rst |
| Cells at the top | about 17,000 | 28,374 placed (4,798 flip-flops) | runs/02_first_placement.rst |
| Partition utilization | 54% at the start | 54.3% at the floorplan | runs/02_first_placement.rst |
| Top outline | about 2:1, channels at most 10 um | 482.6 x 261.4 um (1.85:1), 9.98 um channels | runs/02_first_placement.rst |
| SLVT share | at most 35% per level | 0% (`ddm_rx`), 0.1% (`ddm_top`) at placement | runs/02_first_placement.rst |
| Hypothesis decision | at most 8 cycles | 6 by construction, not measured | open |
| Bench on RTL | every run passes | 12 of 12 (`ddm_top_tb`), 4 of 4 (`ddm_rx_tb`) | `signoff run --only bench` |
| Mutants | 85% of 30, 70% of 20 in control | `ddm_top` 29 of 30 and 16 of 20, `ddm_rx` 30 of 30 and 19 of 20 | runs/03_mutants.rst |
| Setup and hold after routing | 0 ps | not run | open |
| Static IR drop | 1% partition, 2% top | not run | open |
| Correlation figures | 10% on 90% of nets, GRT WNS within margin | not run | open |
| DRC, LVS, antennas | clean | not run | open |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | self-checking testbenches of the top, the partition and the SRAM wrappers, and the four-state reset bench |
| `model/` | bit-exact Python reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `flow/` | technology set-up generator, constraints by mode, synthesis settings and the OpenROAD scripts of every stage |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface and review table |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog and Python 3 with NumPy. Nothing
from the platform is copied into the repository: `flow/tech/make_tech.py`
derives the flow's settings from the installed platform at build time.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the model's unit
tests, the SRAM wrapper test, the four-state reset simulation,
`signoff run --only lock,design,bench,mutants` at both levels, the flow of
`ddm_rx` through global placement with its constraint checks, the floorplan
check, synthesis of the top, and `signoff run --early` at both levels.

| Target | Result |
|---|---|
| `make rx-place` | partition synthesized, floorplanned, scan-replaced, placed, with timing reports |
| `make rx-abstract` | partition LEF and a Liberty view per corner for the top |
| `make top-place` | top placed with the partition abstracts |
| `make images` | layout pictures in `runs/` |
| `scripts/run_bench.sh all` | every bench run outside `signoff` |

A build folder `build/` is created on first use. Each stage reruns only when
the content of its inputs changes.

## Open items

Each miss stands in `signoff/pending`. The main ones are:

- Clock tree, routing, GDS, hand-off views and the full `signoff` run at both
  levels have not been run.
- The project's own scan shift simulation, decision latency test, SLVT
  report, flat timing and correlation scripts are not written yet.
- The locked planned sizes (56,000 and 34,000 cells) are twice the
  statement of work's estimates (28,000 and 17,000), so the size check is
  looser than the estimate. The measured counts are given above.
- The top's cube port is placed next to the spine rather than in the north
  strip, because a placement region there made global placement diverge.
- Mutant survivors and the checks added for them are listed in
  doc/design_review.rst and the run records. The negative saturation limit
  of a channel cannot be reached by any input, so its branch is never
  exercised.
