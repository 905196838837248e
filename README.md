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

**Status: both levels are signed off.** `signoff run signoff/ddm_rx.toml`
gives SIGNOFF PASS (29 passed) and `signoff run signoff/ddm_top.toml` gives
SIGNOFF PASS (30 passed) at commit 14757af, on the sign-off build: partition
run G (flow 9278347) and top run 07 (flow a67420e, on run G's views),
recorded in runs/07_spine_capacity.rst and runs/08_release.rst. The figures
below come from that build. Two of the project's own checks miss their
targets (capacitance correlation and stage margins); they are listed under
*Open items* and in `signoff/pending`, each with its figure.

**Release 1.0** is commit 05b4c01. A release build from a clean checkout
(`make signoff`, then `make handoff-check`) reproduced the sign-off build:
the routed DEF of each level is byte-identical, both levels give SIGNOFF
PASS, and every own check passes except the two listed misses.
`signoff run --release` gives SIGNOFF PASS at both levels. Both runs are
recorded in runs/08_release.rst (8.5 and 8.6). Release 1.0 is rebuilt from
its own commit: `git checkout 05b4c01`, an empty `build/`, then
`make signoff` and `make handoff-check`. It was rebuilt so once more on
2026-12-24 from commit 378e327, whose flow is that of 05b4c01, with the
same routed DEFs (runs/09_margins_wires.rst, 9.1).

**After release 1.0.** The flow on the main branch differs from release
1.0 in the global-route stage's gcell capacitance estimate (specification
8.3), the tree stage's mirroring in a session of its own, the stage
margins for each level (the top's raised to 80, 60 and 50 ps,
specification 8.2) with `scripts/margins.py` judging the critical
endpoints (all in runs/09_margins_wires.rst), and in the top's clock tree
(runs/10_release_1_1.rst, specification 7.3): port registers in groups of
their own, found through any logic (52f10a7, e493d0a), and delay-line
stages spread along the way from the tap, along the spine and the channels
(3251f76, ad098eb). Release 1.1 is not declared. Its candidate build B
(commit 3251f76, a `make signoff` of 2026-12-24) gives SIGNOFF PASS for
the partition (setup +8.9 ps, hold +12.1 ps) and SIGNOFF FAIL for the top
on one check: `clocks`, where the first register of one scan chain stood
48.6 ps from the port registers' mean at the slow corner against 45.5 ps;
every other check of the top that ran passes (setup +2.2 ps, hold +9.0 ps;
`lock` was not applicable in its clone), and so
do the own checks except flat timing (`func` slow setup -4.8 ps on the
cube port's inputs, where release 1.0 had +0.9 ps) and the two listed
misses. Build D (e493d0a, port registers found through any logic)
passes the top's `clocks` but misses `slack` (-11.5 ps on a cube input)
and `electrical`. Build E (ad098eb, the main branch's flow; partial
sign-off only) passes `slack` (setup +13.7 ps, hold +5.5 ps), `clocks`
and `corners`, and misses `electrical`: 18 to 56 phase-accumulator pins
at up to 355 ps of slew against 320 ps (runs/10_release_1_1.rst, 10.5).
The table below is release 1.0's.

**RTL freeze.** The RTL is frozen at commit e9637e9. The changes after it
touch only checks that simulation runs and synthesis ignores: commits
81bc69f and cc20a91 started the partition's third-start and result-bank
checks once a reset had been seen, and commits 4076825 and 14757af arm the
partition's four checks by a reset in functional operation and turn them
off during shift, because the top's gate-level runs fired them before reset
and during a shift of the chains (runs/08_release.rst, 8.1). Both
synthesized netlists are byte-identical through the last three of these
changes (SHA-1 a6cb53c for the partition, 85456ef for the top); the
partition was synthesized again after 81bc69f (runs/06_top_closure.rst).

## Targets and results

The following table compares the targets with the measured results. Every
figure comes from the sign-off build (runs G and 07, signed off at commit
14757af) unless its run says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 909 ps at SS, 0.63 V, 100 C, 5% OCV | setup +14.2 ps, hold +11.7 ps, extracted, both modes and corners | G |
| Core clock, top | as above | setup +5.5 ps, hold +9.4 ps, extracted, both modes and corners | 07 |
| Flat timing, top with eight partitions | met in every mode and corner | `func` setup +0.9 ps, hold +12.3 ps (slow) and +9.4 ps (fast); `shift` hold +14.5 / +10.5 ps | 07, `scripts/flat_timing.sh` |
| Port register skew | 45.5 ps | 41.9 ps (top), 17.5 ps (`ddm_rx`) | G and 07 |
| Clock pin slew | 60 ps at TT | within the limit at both levels (sign-off `clocks` passes) | G and 07 |
| Slew | 320 ps | within the limit at both levels (sign-off `electrical` passes) | G and 07 |
| Static IR drop | 1% partition, 2% top | 0.69% (`ddm_rx`, fed at the top's M7 landings), 1.09% VDD / 0.87% VSS (`ddm_top`, 16 um bump pads at 50 um per rail) | G and 07 |
| Throughput | 16,384 / LANES cycles per cell | 8,192 at LANES = 2 (`FIGURE cell_cycles 8192`) | `ddm_top_tb +test=workload` |
| Cells | about 28,000 per partition, about 17,000 at the top (statement of work) | partition 29,083 synthesized, 30,500 placed; top 27,611 synthesized (specification 4.5 gives it by unit), 33,524 placed | G and 07 |
| Die area | 12,400 um2 (`ddm_rx`), 127,600 um2 (`ddm_top`) | 12,249 um2 and 126,147 um2 | sign-off `die_area_um2` |
| Power | -- | 51.2 mW per partition, 419.6 mW for the block (sign-off `power_mw`; 10.1 mW of it in the top's own cells) for the block (typical corner, sustained workload) | G and 07 |
| SLVT share | at most 35% per level | 0.06% (`ddm_rx`), 4.87% (`ddm_top`) | `scripts/check_vt_share.py` |
| Hypothesis decision | at most 8 cycles | 7 cycles in every partition | `scripts/decision_latency.sh` |
| Bench, coverage, mutants | every run, 90% lines and branches, 26/30 and 14/20 | 11 of 11 (`ddm_rx_tb`), 16 of 16 (`ddm_top_tb`); coverage 100%; mutants `ddm_rx` 100% and 95% (control) | sign-off |
| Gate-level simulation | every run | `ddm_rx` 16 of 16; `ddm_top` 24 of 24 (synthesized and final netlists, three random starts and all ones) | 08 (commit 14757af) |
| Scan shift | every chain flushes 0011 | pass at both levels (40 chains at the top) | `scripts/scan_shift.sh` |
| Four-state reset | no control output unknown | pass on the RTL and on the routed netlists | `scripts/reset_4state.sh [--netlist]` |
| Correlation | 10% on 90% of nets; GRT WNS within its margin | capacitance 59.1% (`ddm_rx`), 49.6% (`ddm_top`); WNS gap -3.4 ps and no failing endpoint (`ddm_top`); WNS gap 3.7 ps and no failing endpoint (`ddm_rx`). With the gcell estimate of the main branch: 74.0% (`ddm_rx`, build R1, WNS gap 9.8 ps) and 62.5% (`ddm_top`, release 1.0's routes) | `scripts/correlation.py`; R1 in runs/09 |
| Stage margins | each margin covers its stage's optimism | release 1.0, judged over every endpoint: `ddm_rx` placement misses (141.3 ps against 45); `ddm_top` placement (212.8), clock tree (67.2) and global route (24.4) miss; no endpoint over a margin fails at sign-off. Judged over the critical endpoints (main branch): `ddm_rx` passes (41.7, 6.9, 7.2 ps; 41.7, 9.1, 16.2 in build R1), `ddm_top` needs 78.6, 59.9 and 47.9 ps against the 45, 30 and 20 ps it was built with | `scripts/margins.py`; runs/09 |
| Pin channels | hold buffers only | pass (`ddm_rx`) | `scripts/check_floorplan.py --stage final` |
| Hand-off set | the top's set times as at sign-off | 36 figures (two modes, three corners) within 0.01 ps of sign-off, against a 0.5 ps tolerance | 08, `make handoff-check` |
| DRC, LVS | clean | clean at both levels (the top: 0 violations; 321,054 markers in rules that stock blocks break too are not judged) | sign-off |

The cell counts are counted three ways. The statement of work's estimates
and the synthesized counts are cells of each level's synthesized netlist.
Placed counts add the clock tree, scan buffers and timing repair. The
sign-off command's `all_levels_cells` sums its own `logic_cells` figure of
each copy (24,346 per partition), which leaves out part of the synthesized
buffering, so it is not eight times the placed partition plus the placed
top (8 x 30,500 + 33,524 = 277,524 in runs G and 07).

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
| `make build/LEVEL/5_3_eco.odb` | post-route ECO on the extracted database, which the final stage builds on (its margins can be changed with `ECO_SETTINGS=ECO_HOLD_MARGIN=...`) |
| `scripts/reset_4state.sh --netlist` | four-state reset simulation of the routed netlists |
| `scripts/margins.py` | stage margins against the extracted endpoint slack |
| `make images` | layout pictures in `runs/` |
| `scripts/scan_shift.sh LEVEL` | scan shift of every chain of a level's final netlist |
| `scripts/flat_timing.sh` | flat timing of the top with all eight partitions, each mode and corner |
| `scripts/check_vt_share.py`, `scripts/correlation.py` | SLVT share and the two correlation figures |
| `scripts/wire_estimate.py` | the global-route capacitance error by cause, and the gcell estimate against OpenRCX (inputs from `scripts/wire_dump.py`) |
| `scripts/margin_parts.py` | a stage's optimism split into clock, wire and netlist parts |

A build folder `build/` is created on first use. Each stage reruns only when
the content of its inputs changes.

## Open items

Each miss stands in `signoff/pending` with its figure. They are:

- The capacitance correlation after four estimates (specification 8.3):
  the gcell estimate of the main branch keeps 74.0% (`ddm_rx`, builds R1
  and B) and 61.9% (`ddm_top`, build B) of nets within 10%, against 90%; the three
  per-layer estimates before it kept 59.1% and 49.6%.
- The stage margins, after four attempts (runs/09_margins_wires.rst,
  9.5 and 9.7; runs/10_release_1_1.rst, 10.4): the top's release 1.0
  build needs 78.6, 59.9 and 47.9 ps at placement, clock tree and global
  route over its critical endpoints; with the margins raised to 80, 60
  and 50 ps, trial T2 needs 109.6, 108.7 and 51.2 ps and build B 91.4,
  65.2 and 77.8 ps, and build B's tree-stage hold misses by 1.3 ps. What
  limits them is the cube inputs' hold buffers, which come after the
  stage that they cost. The partition passes.
- Release 1.1: a `make signoff` of the main branch with SIGNOFF PASS at
  both levels and every own check but the two listed misses, then
  `make handoff-check` and `signoff run --release`. Build B missed the
  top's port skew by 3.1 ps on one register (answered by e493d0a: builds
  D and E pass `clocks`) and gave away setup on the cube port's inputs
  (build E regains it: +13.7 ps). Build E misses the 320 ps slew limit on
  phase-accumulator pins, which is the next item to close
  (runs/10_release_1_1.rst, 10.4 and 10.5).
- The top's cube-port input registers set its worst setup in every build:
  their paths are a port, seven to nine hold buffers and a register. With
  the delay lines stacked, their capture clock came late at the fast
  corner (runs/10_release_1_1.rst, 10.2); in build B the routed clock is
  balanced at both corners, but the tree stage's hold repair had already
  put most of the buffers there (five of seven on `cube_data[31]`), and
  the paths end with 25 to 41 ps of
  hold at the fast corner against a 12 ps margin (10.6). Taking surplus
  hold buffers off after routing is the next step; it was not tried.
- The tree stage's mirroring gave different results on identical inputs;
  it now runs in a session of its own, which repeats exactly
  (runs/09_margins_wires.rst, 9.6); two builds of commit 3251f76, one from
  an empty build folder, gave byte-identical top databases through
  detailed routing (runs/10_release_1_1.rst, 10.4). Release 1.0's build
  keeps the old stage.
- Mutant survivors and the checks that answer them are listed in
  runs/03_mutants.rst. Coverage exclusions, each with its reason, are in the
  sign-off configurations.
