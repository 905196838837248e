# Portalegre-DDM: Doppler-division MIMO demodulator

The demodulator serves a 77 GHz front radar with four transmitters and eight
receivers that share one Doppler band. For every range cell it fits the
channel of each transmitter under 64 Doppler hypotheses by least squares,
selects the hypothesis with the most energy summed over all receivers, and
sends its 32 channels as one record. A phase-center accumulator gives
firmware the data to recompute the fit factors between frames. The block is
built on ASAP7 at 1.1 GHz as eight identical receive partitions (`ddm_rx`,
with eight SRAMs each) under a shared top (`ddm_top`).

![Routed top: eight partitions in two rows along the spine](runs/ddm_top_final.png)

**Status: not signed off.** The partition `ddm_rx` is routed and gives
SIGNOFF PASS (run D of runs/04_partition_routed.rst, flow at commit
e0fbcf0). The top `ddm_top` has been taken through routing once and misses
timing at its cube port and elsewhere (runs/05_top_routed.rst). Every miss
stands in `signoff/pending` with its figure. The figures below come from the
commits named in each run record.

**RTL freeze.** The RTL is frozen at commit e9637e9 (unchanged since
6eea37e). Later RTL changes need a reason from a report, a review finding or
a failing test.

## Targets and results

The following table compares the targets with what has been measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 909 ps at SS, 0.63 V, 100 C, 5% OCV | setup +41.7 ps, hold +6.3 ps, extracted, both modes and corners | runs/04_partition_routed.rst, run D |
| Core clock, top | as above | setup -92.4 ps, hold -81.7 ps, extracted; misses at the cube port, the record port and scan inputs | runs/05_top_routed.rst |
| Throughput | 16,384 / LANES cycles per cell | 8,192 at LANES = 2 (`FIGURE cell_cycles 8192`) | `ddm_top_tb +test=workload` |
| Cells per partition | about 28,000 | 30,212 placed after routing | runs/04_partition_routed.rst |
| Cells at the top | about 17,000 | 35,322 after routing (28,374 placed before the tree); 219,970 at both levels against about 241,000 | runs/05_top_routed.rst |
| Partition utilization | 54% at the start | 55.0% routed | runs/04_partition_routed.rst |
| Top outline | about 2:1, channels at most 10 um | 482.6 x 261.4 um (1.85:1), 9.98 um channels | runs/02_first_placement.rst |
| SLVT share | at most 35% per level | 0.15% (`ddm_rx`), 8.08% (`ddm_top`) | `scripts/check_vt_share.py` |
| Hypothesis decision | at most 8 cycles | 7 cycles in every partition | `scripts/decision_latency.sh` |
| Static IR drop | 1% partition, 2% top | 0.69% (`ddm_rx`, fed at the top's M7 landings), 16.5% at the top (fed at 50 um bumps on M9), a miss | runs/04 and 05 |
| Bench on RTL | every run passes | 12 of 12 (`ddm_top_tb`), 4 of 4 (`ddm_rx_tb`) | `signoff run --only bench` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, with argued exclusions | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | `ddm_top` 29 and 17, `ddm_rx` 30 and 19 | runs/03_mutants.rst |
| Scan shift | every chain flushes 0011 | all 4 partition chains on the routed netlist; all 40 top chains on the routed netlists (Verilator) | `scripts/scan_shift.sh` |
| Flat timing | met in every mode and corner | fails: setup -91.2 ps, hold -80.0 ps (func), hold -80.0 ps (shift) | `scripts/flat_timing.sh` |
| Correlation figures | 10% on 90% of nets, GRT WNS within its margin | capacitance fails (27.1% and 40.9% of nets within 10%); WNS gap passes at both levels, 72 top endpoints that met the margin fail extracted | `scripts/correlation.py` |
| DRC, LVS | clean | clean at both levels (`ddm_top` has 194,233 markers of rules that stock blocks break, not judged) | runs/04 and 05 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | testbenches of the top, the partition and the SRAM wrappers, the four-state reset bench, the decision-latency bench and the scan shift bench |
| `model/` | bit-exact Python reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `flow/` | technology set-up generator, constraints by mode, synthesis settings and the OpenROAD scripts of every stage |
| `signoff/` | sign-off configurations, locked limits, IR feed points and the pending list |
| `scripts/` | CI, the project's own checks and their wrappers |
| `doc/` | specification, interface and review table |
| `runs/` | run table, run records, layout pictures and `signoff.csv` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, OpenSTA (`sta`),
KLayout, Yosys with `read_slang`, Verilator 5, Icarus Verilog and Python 3
with NumPy. Nothing from the platform is copied into the repository:
`flow/tech/make_tech.py` derives the flow's settings from the installed
platform at build time.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the model's unit
tests, the SRAM wrapper test, the four-state reset simulation, the
decision-latency test, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the flow of `ddm_rx` through global placement with its
constraint checks and a scan shift of its placed chains, synthesis of the
top, and `signoff run --early` at both levels.

| Target | Result |
|---|---|
| `make rx-final` | partition through routing: `build/ddm_rx/final.{odb,gds,def,v,spef}` |
| `make rx-abstract` | partition LEF and a Liberty view per corner, each in its own session, from the routed block |
| `make top-final` | top through routing with the partition views |
| `make signoff` | both levels to GDS, then `signoff run` at both levels and the flat timing |
| `make images` | layout pictures in `runs/` |
| `scripts/scan_shift.sh LEVEL` | scan shift of every chain of a level's final netlist |
| `scripts/flat_timing.sh` | flat timing of the top with all eight partitions, each mode and corner |
| `scripts/check_vt_share.py`, `scripts/correlation.py` | SLVT share and the two correlation figures |

A build folder `build/` is created on first use. Each stage reruns only when
the content of its inputs changes.

## Open items

Each miss stands in `signoff/pending`. The main ones are:

- The top misses setup and hold (runs/05_top_routed.rst). Its clock tree
  reaches its registers between 200 and 520 ps, so port registers sit up to
  181 ps from the mean arrival that the port budgets count from, and the
  cube port's hold buffers take its setup budget. The tree needs a structure
  of its own along the spine and strips, with the port registers balanced to
  the mean.
- The top's static IR drop is 16.5% (VDD) and 20.4% (VSS) against 2%, worst
  in the spine centre. The path from the M9 bump points down to the spine's
  cells has not been examined.
- 29 top pins break the slew limit on long spine wires into the cube fan-out.
- The gate-level bench runs at the top stop on an assertion in
  `ddm_rx_ctrl` that fires before the partitions have been reset. The fix is
  an RTL change after the freeze, and has not been made.
- Flat timing, the capacitance correlation, the top's endpoint correlation
  and the partition's pin channels fail their own checks (figures in
  `signoff/pending`).
- The locked planned sizes (56,000 and 34,000 cells) are twice the
  statement of work's estimates (28,000 and 17,000), so the size check is
  looser than the estimate. The measured counts are given above.
- A hold repair on the extracted routed database, as a scripted stage, broke
  an untouched net in detailed routing and was dropped (runs/04).
- The top's cube port is placed next to the spine rather than in the north
  strip, because a placement region there made global placement diverge.
- The four-state reset simulation runs on the RTL only.
- Mutant survivors and the checks that answer them are listed in
  runs/03_mutants.rst. Coverage exclusions, each with its reason, are in the
  sign-off configurations.

