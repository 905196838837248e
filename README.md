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

**Status: release 1.1 is signed off at both levels.** Release 1.1 is
commit aa8be58. Its build F, a `make signoff` of that commit in a fresh
clone (recorded in runs/11_release_1_1.rst), gives SIGNOFF PASS for
`ddm_rx` (29 passed) and for `ddm_top` (30 passed), flat timing passes,
and every own check passes except the two listed under *Open items*
(capacitance correlation and the top's stage margins), which stand in
`signoff/pending` with their figures. `make handoff-check` and
`signoff run --release` at both levels ran on the same build (11.4). The
table below gives build F's figures unless its run says otherwise; the
commits after aa8be58 change only documents and records.

Build F's folder was seeded with the databases of build E (commit
ad098eb, runs/10_release_1_1.rst), whose inputs aa8be58 changes only in
the ECO stage; make compares input content, so it reran both levels' ECO
stages and the top's stages after it. The partition's ECO gave a
byte-identical database, so the partition is that of builds A, E and R1
(runs/09_margins_wires.rst, runs/10_release_1_1.rst). Release 1.1 is
rebuilt from its own commit with `git checkout aa8be58`, an empty
`build/`, then `make signoff` and `make handoff-check`; that path from an
empty folder was last run for commit 52f10a7 (build A, same partition),
not for aa8be58 itself.

**Release 1.0** is commit 05b4c01, signed off on partition run G and top
run 07 (runs/07_spine_capacity.rst, runs/08_release.rst). A release build
from a clean checkout reproduced it with byte-identical routed DEFs, and
`signoff run --release` gave SIGNOFF PASS at both levels (8.5 and 8.6).
It is rebuilt from its own commit: `git checkout 05b4c01`, an empty
`build/`, then `make signoff` and `make handoff-check`; this was done once
more on 2026-12-24 from commit 378e327, whose flow is that of 05b4c01,
with the same routed DEFs (runs/09_margins_wires.rst, 9.1).

**What release 1.1 changes.** Against release 1.0, release 1.1's flow
adds the global-route stage's gcell capacitance estimate (specification
8.3), the tree stage's mirroring in a session of its own, stage margins
for each level with `scripts/margins.py` judging the critical endpoints
(specification 8.2; runs/09_margins_wires.rst), the top's clock tree of
specification 7.3 with port registers in groups of their own and delay
lines laid along the spine and the channels (runs/10_release_1_1.rst),
and the top's ECO slew repair on extracted parasitics (specification 8.4,
runs/11_release_1_1.rst). The RTL and the locked limits are unchanged.
Against release 1.0 the top's setup rose from +5.5 to +9.7 ps at sign-off
and from +0.9 to +9.4 ps flat; its hold at the fast corner fell from
+9.4 to +2.0 ps, and its IR drop rose from 1.09% to 1.55% (VDD).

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
figure comes from release 1.1's build F (commit aa8be58,
runs/11_release_1_1.rst) unless its run says otherwise; release 1.0's
figures (runs G and 07) are given where they differ.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 909 ps at SS, 0.63 V, 100 C, 5% OCV | setup +8.9 ps, hold +12.1 ps, extracted, both modes and corners (release 1.0: +14.2 / +11.7 ps) | F |
| Core clock, top | as above | setup +9.7 ps, hold +2.0 ps, extracted, both modes and corners (release 1.0: +5.5 / +9.4 ps) | F |
| Flat timing, top with eight partitions | met in every mode and corner | `func` setup +9.4 ps, hold +28.2 ps (slow) and +10.6 ps (fast); `shift` hold +28.5 / +10.9 ps (release 1.0: `func` setup +0.9 ps) | F, `scripts/flat_timing.sh` |
| Port register skew | 45.5 ps | 36.2 / 37.0 / 37.8 ps at SS / TT / FF (top), 16.4 ps (`ddm_rx`) | F |
| Clock pin slew | 60 ps at TT | 45.2 ps (top), 18.5 ps (`ddm_rx`); sign-off `clocks` passes | F |
| Slew | 320 ps | worst 307.2 ps (top, FF), 242.5 ps (`ddm_rx`, FF); sign-off `electrical` passes | F |
| Static IR drop | 1% partition, 2% top | 0.69% (`ddm_rx`, fed at the top's M7 landings), 1.55% VDD / 1.48% VSS (`ddm_top`, 16 um bump pads at 50 um per rail; release 1.0: 1.09% / 0.87%) | F |
| Throughput | 16,384 / LANES cycles per cell | 8,192 at LANES = 2 (`FIGURE cell_cycles 8192`) | `ddm_top_tb +test=workload` |
| Cells | about 28,000 per partition, about 17,000 at the top (statement of work) | partition 29,083 synthesized, 30,510 placed; top 27,611 synthesized (specification 4.5 gives it by unit), 33,576 placed | F |
| Die area | 12,400 um2 (`ddm_rx`), 127,600 um2 (`ddm_top`) | 12,249 um2 and 126,147 um2 | sign-off `die_area_um2` |
| Power | -- | 51.2 mW per partition, 420.0 mW for the block (sign-off `power_mw`; 10.5 mW of it in the top's own cells), typical corner, sustained workload | F |
| SLVT share | at most 35% per level | 0.06% (`ddm_rx`), 3.93% (`ddm_top`) | F, `scripts/check_vt_share.py` |
| Hypothesis decision | at most 8 cycles | 7 cycles in every partition | F, `scripts/decision_latency.sh` |
| Bench, coverage, mutants | every run, 90% lines and branches, 26/30 and 14/20 | 11 of 11 (`ddm_rx_tb`), 16 of 16 (`ddm_top_tb`); coverage 100%; mutants `ddm_rx` 100% and 95% (control), `ddm_top` 96.7% and 85.0% | F, sign-off |
| Gate-level simulation | every run | `ddm_rx` 16 of 16; `ddm_top` 24 of 24 (synthesized and final netlists, three random starts and all ones) | F, sign-off |
| Scan shift | every chain flushes 0011 | pass at both levels (40 chains at the top) | F, `scripts/scan_shift.sh` |
| Four-state reset | no control output unknown | pass on the RTL and on the routed netlists | F, `scripts/reset_4state.sh [--netlist]` |
| Correlation | 10% on 90% of nets; GRT WNS within its margin | capacitance 74.0% (`ddm_rx`), 61.5% (`ddm_top`), missed (release 1.0: 59.1% and 49.6%); WNS gap 9.8 ps (`ddm_rx`) and 9.3 ps (`ddm_top`), no failing endpoint | F, `scripts/correlation.py` |
| Stage margins | each margin covers its stage's optimism | over the critical endpoints: `ddm_rx` passes (41.7, 9.1, 16.2 ps setup at placement, clock tree and global route; 9.3 and 4.9 ps hold); `ddm_top` needs 111.8 and 94.9 ps at placement and clock tree against 80 and 60 ps, missed; its global-route setup (47.7 ps of 50) and both hold margins (13.4 of 15, 6.5 of 10) hold | F, `scripts/margins.py` |
| Pin channels | hold buffers only | pass (`ddm_rx`) | F, `scripts/check_floorplan.py --stage final` |
| Hand-off set | the top's set times as at sign-off | 36 figures (two modes, three corners) within 0.01 ps of sign-off, against a 0.5 ps tolerance | F, `make handoff-check` |
| DRC, LVS | clean | clean at both levels (the top: 0 violations; 322,475 markers in rules that stock blocks break too are not judged) | F, sign-off |

The cell counts are counted three ways. The statement of work's estimates
and the synthesized counts are cells of each level's synthesized netlist.
Placed counts add the clock tree, scan buffers and timing repair. The
sign-off command's `all_levels_cells` sums its own `logic_cells` figure of
each copy (24,346 per partition), which leaves out part of the synthesized
buffering, so it is not eight times the placed partition plus the placed
top (8 x 30,510 + 33,576 = 277,656 in build F; sign-off's
`all_levels_cells` is 219,970).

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
  the gcell estimate keeps 74.0% (`ddm_rx`, builds R1, B and F) and
  61.5% (`ddm_top`, build F) of nets within 10%, against 90%; the three
  per-layer estimates before it kept 59.1% and 49.6%. A gcell share is an
  expectation over the gcell's tracks and cannot place a net's own
  neighbours.
- The top's stage margins, after four attempts (runs/09_margins_wires.rst,
  9.5 and 9.7; runs/10_release_1_1.rst, 10.4; runs/11_release_1_1.rst):
  release 1.0's build needed 78.6, 59.9 and 47.9 ps at placement, clock
  tree and global route over its critical endpoints; with the margins
  raised to 80, 60 and 50 ps, trial T2 needed 109.6, 108.7 and 51.2 ps,
  build B 91.4, 65.2 and 77.8 ps, and build F 111.8, 94.9 and 47.7 ps.
  What limits them is the cube inputs' hold buffers, which come after the
  stage that they cost. The partition passes.

Further weaknesses, not in `signoff/pending` because no check of the
specification fails on them:

- The top's hold at the fast corner is +2.0 ps at sign-off (a cube input),
  against +9.4 ps in release 1.0. The flow reads the same path at +7.6 ps:
  its sessions load both corners, so the port budgets' reference register
  (`at_mean_arrival`) is another one than sign-off takes at the fast
  corner, 5.6 ps later there (runs/11_release_1_1.rst, 11.3). The flow's
  hold repair of the port paths should be judged with one corner loaded;
  this was not done.
- The top's cube-port input registers carry seven to nine hold buffers
  each, most from the tree stage's hold repair on the placement estimate
  (runs/10_release_1_1.rst, 10.6). Taking surplus hold buffers off after
  routing was not tried.
- The partition's ECO does not run the slew repair of specification 8.4:
  three of its loads stand at 321.2 to 321.4 ps before its ECO and under
  320 ps after it only because it routes them again.
- The top's ECO slew repair leaves nets of one load alone; two stood at
  272.5 and 278.4 ps before the ECO of build F.
- The top's IR drop rose from 1.09% to 1.55% (VDD) between release 1.0
  and release 1.1 on the same grid and bumps; the cause was not looked
  into.
- The final stage's VT swap found no candidate in build D at +2.5 ps
  (runs/10_release_1_1.rst); the cause was not looked into.
- The tree stage's mirroring gave different results on identical inputs
  in release 1.0's flow; it now runs in a session of its own, and builds
  of the same commit repeat exactly through detailed routing
  (runs/10_release_1_1.rst, 10.4); the partition's ECO stage, run twice
  more on the same inputs, repeated exactly too (runs/11_release_1_1.rst,
  11.3). The top's ECO stage was not repeated. Release 1.0's build keeps
  the old stage.
- Mutant survivors and the checks that answer them are listed in
  runs/03_mutants.rst. Coverage exclusions, each with its reason, are in the
  sign-off configurations.
