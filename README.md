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

**Status: not signed off.** Neither level gives SIGNOFF PASS on the current
build. The partition's last pass (run D of runs/04_partition_routed.rst,
flow e0fbcf0) was signed off; rebuilt on the new wire estimate (run E,
flow caf7b4a) it fails two checks by small margins (22 pins up to 331 ps of
slew against 320, 3 clock pins up to 71 ps against 60). The top, with its
designed clock tree and power grid (runs/06_top_closure.rst), now meets the
port skew, IR drop and hold, and misses setup on long spine nets. Its sign-off
build (run 06B, flow 3d386c7) is routed, and its sign-off run had not
finished when these figures were written. Every miss stands in
`signoff/pending` with its figure. Figures come from the commits named
below and in each run record; the last commit that changed the flow is
fd71620 (ECO stage, not in the build), the last in the build 3d386c7.

**RTL freeze.** The RTL is frozen at commit e9637e9. One change followed, in
commit 81bc69f: the partition's third-start assertion checks only after a
reset has been seen, because the top's gate-level runs fired it before the
partitions were reset.

## Targets and results

The following table compares the targets with what has been measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 909 ps at SS, 0.63 V, 100 C, 5% OCV | setup +38.2 ps, hold +6.6 ps, extracted, both modes and corners | run E, runs/06_top_closure.rst 6.4 |
| Core clock, top | as above | setup -148.5 ps (220 endpoints), hold -0.05 ps at sign-off (run 06A); setup -200.5 ps, hold +2.9 ps at the flow's extraction (run 06B) | runs/06_top_closure.rst 6.3, 6.6 |
| Port register skew, top | 45.5 ps | 29.6 ps (180.6 ps in run 05) | run 06A |
| Clock pin slew | 60 ps at TT | 71.1 ps (`ddm_rx`, 3 pins), 80.5 ps (`ddm_top`, 13 pins) | runs E and 06A |
| Slew | 320 ps | 331.1 ps (`ddm_rx`, 22 pins at SS), 737 ps (`ddm_top`, 13 pins) | runs E and 06A |
| Static IR drop | 1% partition, 2% top | 0.69% / 0.63% (`ddm_rx`, fed at the top's M7 landings), 1.06% / 1.30% (`ddm_top`, 16 um bump pads at 50 um per rail; 16.5% / 20.4% in run 05) | runs E and 06A |
| Throughput | 16,384 / LANES cycles per cell | 8,192 at LANES = 2 (`FIGURE cell_cycles 8192`) | `ddm_top_tb +test=workload` |
| Cells | about 28,000 per partition, about 17,000 at the top (statement of work) | partition 29,083 synthesized, 30,389 placed (run E); top 27,611 synthesized (specification 4.5 gives it by unit), 35,322 placed in run 05 | runs E and 05 |
| Die area | 12,400 um2 (`ddm_rx`), 127,600 um2 (`ddm_top`) | 12,249 um2 (run E); 126,150 um2 (run 05 outline, unchanged) | sign-off `die_area_um2` |
| SLVT share | at most 35% per level | 0.15% (`ddm_rx`, run D), 8.08% (`ddm_top`, run 05); not rerun on run 06B | `scripts/check_vt_share.py` |
| Hypothesis decision | at most 8 cycles | 7 cycles in every partition | `scripts/decision_latency.sh` |
| Bench, coverage, mutants | every run, 90% lines and branches, 26/30 and 14/20 | 11 of 11 (`ddm_rx_tb`), 12 of 12 (`ddm_top_tb`); coverage 100%; mutants `ddm_rx` 30 and 19 (run E), `ddm_top` 29 and 17 (run 05) | sign-off |
| Scan shift | every chain flushes 0011 | pass on run E (partition) and on run 05 (top) | `scripts/scan_shift.sh` |
| Four-state reset | no control output unknown | pass on the RTL and on the routed netlists of run 05 | `scripts/reset_4state.sh [--netlist]` |
| Flat timing | met in every mode and corner | fails on run 05 (setup -91.2 ps, hold -80.0 ps); not rerun | `scripts/flat_timing.sh` |
| Correlation | 10% on 90% of nets; GRT WNS within its margin | capacitance 58.2% (`ddm_rx`, run E); WNS gap -0.4 ps and no failing endpoint (`ddm_rx`) | `scripts/correlation.py` |
| DRC, LVS | clean | clean on run E (`ddm_rx`) and run 05 (`ddm_top`) | sign-off |

The cell counts are counted three ways. The statement of work's estimates
and the synthesized counts are cells of each level's synthesized netlist.
Placed counts add the clock tree, scan buffers and timing repair. The
sign-off command's `all_levels_cells` (219,970 in run 05) sums its own
`logic_cells` figure of each copy (24,346 per partition, 25,202 at the top),
which leaves out part of the synthesized buffering, so it is not eight times
the placed partition plus the placed top (277,018).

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
| `doc/` | specification, interface, integration notes and review table |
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
| `make signoff` | both levels to GDS, then `signoff run` at both levels and every own check |
| `make handoff`, `make handoff-check` | hand-off views of both levels in `build/handoff`, and the top's set timed in `sta` against the sign-off report |
| `make build/LEVEL/5_3_eco.odb` | post-route ECO on the extracted database (`ECO_SETTINGS=ECO_HOLD_MARGIN=12`) |
| `scripts/reset_4state.sh --netlist` | four-state reset simulation of the routed netlists |
| `scripts/margins.py` | stage margins against the extracted endpoint slack |
| `make images` | layout pictures in `runs/` |
| `scripts/scan_shift.sh LEVEL` | scan shift of every chain of a level's final netlist |
| `scripts/flat_timing.sh` | flat timing of the top with all eight partitions, each mode and corner |
| `scripts/check_vt_share.py`, `scripts/correlation.py` | SLVT share and the two correlation figures |

A build folder `build/` is created on first use. Each stage reruns only when
the content of its inputs changes.

## Open items

Each miss stands in `signoff/pending`. The main ones are:

- The top's setup on long spine nets from partition outputs to the framer
  and register block (run 06A -148.5 ps at sign-off; run 06B -200.5 ps at
  the flow's extraction), and its remaining slew and clock-pin slew. The
  sign-off run of run 06B had not finished.
- The partition's slew (22 pins) and clock-pin slew (3 pins) on the new
  estimate. The ECO stage (`make build/ddm_rx/5_3_eco.odb`) cleared the slew
  at the flow's extraction (39 pins to none) but does not feed the build yet.
- The memory pin channels of the partition hold a few cells other than hold
  buffers.
- The capacitance correlation (58.2% against 90%) after three estimates, and
  the stage margins of placement and global route against their measured
  optimism (`scripts/margins.py`).
- Flat timing, the top's endpoint correlation, its four-state netlist run,
  SLVT share and hand-off check have not been rerun on the sign-off build.
- Mutant survivors and the checks that answer them are listed in
  runs/03_mutants.rst. Coverage exclusions, each with its reason, are in the
  sign-off configurations.
