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

**Status: build J (commit 4354b3a) is signed off at both levels, and
flat timing passes in every mode and corner. The capacitance correlation and the top's setup stage margins miss, and the
top's setup margins are worse than in build I. No release is declared on
build J, because `signoff run --release` was not run on it.**
Commit 7e0f04a reads the SDC before the global route, so that the router
finds the clock nets and routes them on the clock layers, and commit
4354b3a gives the top its own U and K in the global-route stage's gcell
capacitance estimate (runs/14_clock_routes.rst). Build J, commit 4354b3a
in a fresh clone with `signoff run --record` at each level, gives SIGNOFF
PASS for `ddm_rx` (28 passed) and `ddm_top` (29 passed). The check
`record` is not applicable in a run with `--record`, which wrote build
J's figures to `runs/signoff.csv`. Every own check passes except the two
misses, which stand in `signoff/pending` with their figures (*Open
items*). `make handoff-check` passes on build J.
The table below gives build J's figures unless its run says otherwise;
the commits after 4354b3a change only documents, records, `runs/` and
`signoff/pending`.

Build J's folder was seeded from build I's, and make compares input
content. The partition ran again from global route and came out with the
same routed DEF and views as build I, so the top ran again from global
route on build I's placement and clock tree; both levels keep build H's
synthesized netlists (the RTL is that of commit dd638b0, the partition's
netlist a6cb53c, byte-identical to release 1.1's). Build J is rebuilt
with `git checkout 4354b3a`, an empty `build/`, then `make signoff`; that
path from an empty folder has not been run for this commit.

Build I (commit 0176b6f, runs/13_port_reference.rst) was signed off at
both levels with flat timing passing; its global route saw no clock net,
which left its global-route hold margin at 12.5 ps against 10 ps. Build H
(commit 99c65de, runs/12_queue_reset_shift.rst) carried the same RTL,
but its flat timing missed in `func` at the slow corner (-14.9 ps).

**Release 1.1** is commit aa8be58, signed off on build F
(runs/11_release_1_1.rst), with release 1.0's RTL. It is the last
declared release.

**Release 1.0** is commit 05b4c01, signed off on partition run G and top
run 07 (runs/07_spine_capacity.rst, runs/08_release.rst). A release build
from a clean checkout reproduced it with byte-identical routed DEFs, and
`signoff run --release` gave SIGNOFF PASS at both levels (8.5 and 8.6).
It is rebuilt from its own commit: `git checkout 05b4c01`, an empty
`build/`, then `make signoff` and `make handoff-check`; this was done once
more on 2026-12-24 from commit 378e327, whose flow is that of 05b4c01,
with the same routed DEFs (runs/09_margins_wires.rst, 9.1).

**What build J's commit changes.** Against release 1.1, the cube port
takes the first beat of a cell only while the cell queue has room for the
entry that the cell will add (specification 4.2, interface document 3.3),
and the register bank keeps its ring response through a core reset
(interface document 5.4). Flat timing in `shift` mode holds only the scan
flip-flops' `SE` pins and fails on any endpoint that no clock reaches,
and it fails when a port delay counts from another reference register
than the top's sign-off takes. Every session that times the ports takes
the reference of specification 8.1, and the flow's built stages read
their SDC once their parasitics are set; the global-route stage reads it
before its first route as well, so that the router finds the clock nets.
Each level has its own U and K in the gcell estimate (specification
8.3). The top's clock-tree setup
margin is 95 ps (specification 8.2), and the top's ECO slew repair places
its twins by pin position inside their input nets' box and gives nets of
one load a repeater (specification 8.4). The bench checks the RTL faults
in `+test=framing` and `+test=ring`, and CI checks the shift-mode case
rule on a gated three-flop chain (`tests/cases/shift_gate`).

**What release 1.1 changed.** Against release 1.0, release 1.1's flow
added the global-route stage's gcell capacitance estimate (specification
8.3), the tree stage's mirroring in a session of its own, stage margins
for each level with `scripts/margins.py` judging the critical endpoints
(specification 8.2; runs/09_margins_wires.rst), the top's clock tree of
specification 7.3 with port registers in groups of their own and delay
lines laid along the spine and the channels (runs/10_release_1_1.rst),
and the top's ECO slew repair on extracted parasitics (specification 8.4,
runs/11_release_1_1.rst), with release 1.0's RTL.

**RTL freeze.** The RTL is frozen at commit dd638b0. Against release
1.1's RTL it changes the cube port's rule for a full cell queue and keeps
the register bank's ring response through a core reset (specification
4.2, interface document 3.3 and 5.4, runs/12_queue_reset_shift.rst). The
partition's RTL is unchanged, and its synthesized netlist is
byte-identical to release 1.1's (SHA-1 a6cb53c).

## Targets and results

The following table compares the targets with the measured results. Every
figure comes from build J (commit 4354b3a, runs/14_clock_routes.rst)
unless its run says otherwise; build I's figures are given where they
differ.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 909 ps at SS, 0.63 V, 100 C, 5% OCV | setup +26.1 ps, hold +8.9 ps, extracted, both modes and corners (the same layout as build I) | J |
| Core clock, top | as above | setup +3.0 ps (`cube_data[227]`), hold +9.3 ps (`cube_range[0]`), extracted, both modes and corners (build I: +3.4 / +10.5 ps) | J |
| Flat timing, top with eight partitions | met in every mode and corner, every port delay counted from the top sign-off's reference register | `func` setup +3.0 / +131.2 ps and hold +23.1 / +8.9 ps at the slow and fast corners; `shift` setup +199.0 / +468.0 ps and hold +23.1 / +8.9 ps; 0 of 1,220 port delays from another reference register (build I: `func` +3.4 / +127.2 ps, hold +13.1 / +4.2 ps) | J, `scripts/flat_timing.sh` |
| Port register skew | 45.5 ps | 30.9 / 28.6 / 31.6 ps at SS / TT / FF (top; build I: 40.1 / 29.4 / 24.4 ps), 19.5 ps (`ddm_rx`) | J |
| Clock pin slew | 60 ps at TT | 49.9 ps (top, `u_cube_port/pin_data[78]`; build I: 53.4 ps), 18.6 ps (`ddm_rx`); sign-off `clocks` passes | J |
| Slew | 320 ps | worst 303.6 ps (top, SS, `u_framer/_2117_/A2`; build I: 284.7 ps), 310.4 ps (`ddm_rx`, FF, `u_energy/carry_q[15]/SE`); sign-off `electrical` passes | J |
| Static IR drop | 1% partition, 2% top | 0.69% (`ddm_rx`, fed at the top's M7 landings), 1.55% (`ddm_top`, 16 um bump pads at 50 um per rail; release 1.0: 1.09% / 0.87%) | J |
| Throughput | 16,384 / LANES cycles per cell | 8,192 at LANES = 2 (`FIGURE cell_cycles 8192`) | `ddm_top_tb +test=workload` |
| Cells | about 28,000 per partition, about 17,000 at the top (statement of work) | partition 29,083 synthesized, 30,482 placed; top 27,667 synthesized (specification 4.5 gives it by unit), 34,678 placed | J |
| Die area | 12,400 um2 (`ddm_rx`), 127,600 um2 (`ddm_top`) | 12,249 um2 and 126,147 um2 | sign-off `die_area_um2` |
| Power | -- | 51.2 mW per partition, 420.0 mW for the block (sign-off `power_mw`), typical corner, sustained workload | J |
| SLVT share | at most 35% per level | 0.06% (`ddm_rx`), 5.12% (`ddm_top`; build I: 5.03%) | J, `scripts/check_vt_share.py` |
| Hypothesis decision | at most 8 cycles | 7 cycles in every partition | J, `scripts/decision_latency.sh` |
| Bench, coverage, mutants | every run, 90% lines and branches, 26/30 and 14/20 | 11 of 11 (`ddm_rx_tb`), 16 of 16 (`ddm_top_tb`, 12 runs); coverage 100%; mutants `ddm_rx` 100% and 95% (control), `ddm_top` 96.7% and 85.0% | J, sign-off |
| Gate-level simulation | every run | `ddm_rx` 16 of 16; `ddm_top` 24 of 24 (synthesized and final netlists, three random starts and all ones) | J, sign-off |
| Scan shift | every chain flushes 0011 | pass at both levels (40 chains at the top) | J, `scripts/scan_shift.sh` |
| Four-state reset | no control output unknown | pass on the RTL and on the routed netlists | J, `scripts/reset_4state.sh [--netlist]` |
| Correlation | 10% on 90% of nets; GRT WNS within its margin | capacitance 75.0% (`ddm_rx`), 66.2% (`ddm_top`; build I: 60.6%), missed; WNS gap 12.9 ps (`ddm_rx`) and -14.5 ps (`ddm_top`, global route reads worse than extracted), no failing endpoint | J, `scripts/correlation.py` |
| Stage margins | each margin covers its stage's optimism | over the critical endpoints: `ddm_rx` passes (44.3, 14.7, 19.1 ps setup at placement, clock tree and global route; 10.9 and 7.6 ps hold at clock tree and global route); `ddm_top` needs 140.8, 130.7 and 92.3 ps of setup at placement, clock tree and global route against 80, 95 and 50 ps, missed; its hold margins hold (12.3 of 15 ps, 9.1 of 10 ps) (build I: 102.7, 78.8 and 47.5 ps setup, 12.5 ps hold at global route) | J, `scripts/margins.py` |
| Pin channels | hold buffers only | pass (`ddm_rx`) | J, `scripts/check_floorplan.py --stage final` |
| Hand-off set | the top's set times as at sign-off | 36 figures (two modes, three corners) within 0.01 ps of sign-off, against a 0.5 ps tolerance | J, `make handoff-check` |
| DRC, LVS | clean | clean at both levels (the top: 0 violations; 325,600 markers in rules that stock blocks break too are not judged) | J, sign-off |

The cell counts are counted three ways. The statement of work's estimates
and the synthesized counts are cells of each level's synthesized netlist.
Placed counts add the clock tree, scan buffers and timing repair. The
sign-off command's `all_levels_cells` sums its own `logic_cells` figure of
each copy (24,346 per partition), which leaves out part of the synthesized
buffering, so it is not eight times the placed partition plus the placed
top (8 x 30,482 + 34,678 = 278,534 in build J; sign-off's
`all_levels_cells` is 220,027).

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
constraint checks and a scan shift of its placed chains, the shift-mode
case rule of the flat timing on a gated three-flop chain
(`scripts/shift_case_check.tcl`), synthesis of the top, and
`signoff run --early` at both levels.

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
  the gcell estimate keeps 75.0% (`ddm_rx`) and 66.2% (`ddm_top`) of nets
  within 10% in build J (74.0% and 61.5% in build F), against 90%; the
  top now has its own U and K, fitted on build H's routes. The three
  per-layer estimates before it kept 59.1% and 49.6%. A gcell share is an
  expectation over the gcell's tracks and cannot place a net's own
  neighbours.
- The top's setup stage margins, after six attempts
  (runs/09_margins_wires.rst, 9.5 and 9.7; runs/10_release_1_1.rst, 10.4;
  runs/11_release_1_1.rst; runs/13_port_reference.rst, 13.3;
  runs/14_clock_routes.rst, 14.4): release 1.0's build needed 78.6, 59.9
  and 47.9 ps at placement, clock tree and global route over its critical
  endpoints; with the margins raised to 80, 60 and 50 ps, trial T2 needed
  109.6, 108.7 and 51.2 ps, build B 91.4, 65.2 and 77.8 ps, build F 111.8,
  94.9 and 47.7 ps, and build H 117.5, 61.2 and 49.0 ps. With the
  clock-tree margin at 95 ps, build I needed 102.7, 78.8 and 47.5 ps.
  Build J, whose global route sees the clock nets and whose top has its
  own gcell estimate, needs 140.8, 130.7 and 92.3 ps. Its tails lost 25
  to 70 ps of extracted slack after global route against build I: the
  global-route stage read the phase accumulator's clear tree about 45 ps
  faster than build I's stage and left a NAND2x1 that build I's repair
  had sized up, and the post-route ECO mended a hold miss at
  `u_rec_port/rec_first` with five buffers on the `rec_ready` path that
  the output-beat enables share. Which of build J's two changes moved the
  global-route reading was not separated. The top's hold margins hold
  (9.1 ps at global route, against 12.5 ps in build I); the partition
  passes.

Further weaknesses, not in `signoff/pending` because no check of the
specification fails on them:

- The flat run's reference check compares register names. The flat run
  reads the flow's extraction and sign-off its own, so where two
  registers lie within a fraction of a picosecond of the mean they can
  swap, and the check would then fail on a reference that differs by that
  fraction. Build J's references agree at both corners and in both modes.
- With two corners loaded, setup at the fast corner and hold at the slow
  corner count from the slow corner's reference register (specification
  8.1), a few picoseconds from sign-off's. Both keep over 23 ps at
  sign-off in build J.
- The top's cube-port input registers carry seven to nine hold buffers
  each, most from the tree stage's hold repair on the placement estimate
  (runs/10_release_1_1.rst, 10.6). Taking surplus hold buffers off after
  routing was not tried.
- The partition's ECO does not run the slew repair of specification 8.4:
  in build I, 16 of its loads stand at 320.8 to 335.4 ps before its ECO,
  and under 320 ps after it (worst 310.4 ps at sign-off) only because it
  repairs and routes them again. Build J's routed partition is build I's.
- The top's port register skew at SS moved from 38.8 ps (build H) to
  40.1 ps (build I) and 30.9 ps (build J), against 45.5 ps; the cause of
  these moves was not looked into.
- The post-route ECO's hold repair may buffer a port path that
  setup-critical paths share (build J: five buffers on `rec_ready`,
  runs/14_clock_routes.rst, 14.4); a repair on the branch to the failing
  register was not found.
- The top's IR drop rose from 1.09% to 1.55% (VDD) between release 1.0
  and release 1.1 on the same grid and bumps; the cause was not looked
  into.
- The final stage's VT swap found no candidate in build D at +2.5 ps
  (runs/10_release_1_1.rst); the cause was not looked into.
- The queue and core-reset tests run at LANES = 2 only; the queue rule
  does not depend on LANES, but no other value was simulated. The random
  queue mixes alone do not reliably show the old fault; the fixed cases
  do.
- Build J's layout was not repeated on the same inputs, and commit
  4354b3a was not rebuilt from an empty build folder.
- Mutant survivors and the checks that answer them are listed in
  runs/03_mutants.rst. Coverage exclusions, each with its reason, are in the
  sign-off configurations.
