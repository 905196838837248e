=====================================================
14 Clock nets at global route and the top's estimate
=====================================================

Build I (record 13) left two figures of the top worse than the ones listed
for them: the global-route hold margin (12.5 ps against 10 ps) and the
capacitance correlation (60.6% against 61.5%). This record gives the
cause of each, the fix, and build J, which lays both levels out again with
them.

14.1 Global-route hold of the top
=================================

The hold optimism of a stage at an endpoint is its slack at the stage
minus its extracted slack. To split the global-route figure of build I,
the worst hold path at FF of each endpoint whose optimism exceeds 10 ps
(and whose global-route slack is under 101 ps, the critical window) was
reported in full, once on the global-route database with the stage's
gcell estimate and once on the final database with the extraction of
``scripts/margins.py``, in the sessions of ``scripts/margins.tcl``. The
optimism then splits into the launch clock's arrival, the data path, the
capture clock's arrival and the library's hold time (scratch report
sessions and parser, not kept). Over 173 of the 179 such endpoints (on
the other six the parser found no capture clock pin):

.. code-block:: text

   173 endpoints; optimism median 11.7
   part medians: launch clock 14.2, data path -0.2, capture clock -2.6, library 0.0
   [(('u_selector', 'u_phase_acc'), 79), (('u_framer', 'u_phase_acc'), 58), (('u_sequencer', 'u_phase_acc'), 14),
    (('u_cube_fanout', 'u_phase_acc'), 13), (('u_cube_port', 'u_cube_port'), 4), ...]
    17.1 = launch +19.4 data  -0.1 capture  -2.1 lib +0.1  u_phase_acc/compress_sum[23]$_DFF_P_ <- u_framer/bank_range[1][4]$_DFFE_PP_

The whole figure is the tree: the global-route stage read the launching
registers' clock 14 ps (up to 19 ps) later than extraction, and the data
paths, hold buffers included, alike. The worst endpoint's launching
register, ``u_framer/bank_range[1][4]``, sits behind the east half of the
spine. On its clock path the net ``clk_spine_centre_clk``
from ``clk_spine_centre`` to ``clk_spine_east_mid`` reads 7.3 ps of wire
delay after the tree, 35.0 ps (slew 115.7 ps) at global route and 21.8 ps
(73.2 ps) extracted.

The cause is the order of the global-route stage. Since commit df1de14 it
read the SDC only once the first route's parasitics were set, so the
router ran with no clock defined:

.. code-block:: text

   build H  ddm_top [INFO GRT-0019] Found 609 clock nets.    ddm_rx [INFO GRT-0019] Found 215 clock nets.
   build I  ddm_top [INFO GRT-0019] Found 0 clock nets.      ddm_rx [INFO GRT-0019] Found 0 clock nets.

With no clock net, the nets between tree buffers were routed as signal
nets on M2 to M7 instead of the clock layers M4 to M7, and the detailed
router followed their guides. ``clk_spine_centre_clk`` (the same pins
within 1 um in both builds):

.. code-block:: text

   build H guides M2 33.6, M3 35.3, M4 110.6, M5 14.3, M6 21.1 um; routed M2 11.3, M3 4.9, M4 92.7, M6 16.7 um
   build I guides M2 90.6, M3 132.8, M4 94.1, M5 26.2, M6 44.5 um; routed M2 22.2, M3 26.1, M4 59.0, M6 39.5 um

(guide figures are the sums of the guide boxes' width and height). The
resistive M2 and M3 detour slowed the east spine at both stages, by more
at global route than after detailed routing. The stage's hold repair,
on the same estimate, found 376 endpoints under its 10 ps margin and
inserted 301 hold buffers (build H: 55 and 54).

Commit 7e0f04a reads the SDC before the first route and again once the
parasitics are set. On build I's global-routed top, a session that reads
the SDC twice leaves the same constraints as one that reads it once
(``write_sdc`` files identical but for their date), although the first
read takes another reference register (specification 8.1).

14.2 Capacitance correlation of the top
=======================================

Build I's top keeps 60.6% of its nets over 20 um within 10% of OpenRCX,
build H's kept 61.7%. Of the 3,408 such nets that both builds share, 764
went from within 10% to outside it and 705 the other way; the 286 shared
nets whose routed length changed by less than 0.5 um kept 164 and 163
within 10%. No group of nets moved by itself: the framer's nets lost 21
and the cube port's gained 20. The figure moved with the new layout, by
about the spread of one layout to the next.

The estimate's bias did move it. With the partition's U and K, the top's
estimate reads a median +2.0% (build H) and +2.6% (build I) too high, and
no one scale keeps more nets within 10% (build I: 60.2% at 0.96 of the
estimate, 57.9% at 1.02). The top now has its own U and K, fitted by the
rule of specification 8.3 on build H's stored routes: the U that keeps the
most nets within 10%, and K the median ratio of OpenRCX to the sum.

.. code-block:: text

   U     build H: median K, share within 10%     build I: median K, share within 10%
   1.90  0.874  65.3%                             0.870  64.7%
   2.00  0.860  65.6%                             0.856  64.5%
   2.10  0.848  65.5%                             0.844  64.9%
   2.20  0.837  65.4%                             0.833  65.1%

On build H, U = 1.75 and 2.25 keep 64.9% and 65.1% with the best K on a
grid of 0.700 to 0.895, and the partition's values (3.0, 0.797) keep
61.9% there and 60.9% on build I. These shares are over the nets of the
route dump that the estimate itself reads; ``scripts/correlation.py`` on the same stored routes with U = 2.0
and K = 0.860 (commit 4354b3a) gives:

.. code-block:: text

   build H   65.3% of nets within 10%, median deviation +0.0%   (partition's U and K: 61.7%, +2.0%)
   build I   64.7%, median deviation +0.5%                      (60.6%, +2.6%)

Build I was not used for the fit. On build H's global-routed top the
top's own values also change the global-route setup margin's figure
(``scripts/margins.tcl`` global-route session run again, the other stages
and the extraction kept): 38.3 ps against 49.0 ps, and hold 6.6 ps
against 6.7 ps. On build I's global-routed top, whose clock nets were
routed as signal nets, they gave 51.4 ps against 47.5 ps and hold 11.5 ps
against 12.5 ps: the tail there is the phase accumulator's ``total[0][*]``
and the framer's ``beat_data``, whose last net, a buffer driving 56 loads,
reads 32.0 ps of wire delay at global route and 62.7 ps extracted, the
effect of specification 8.4, and whose capture clock behind the west half
of the spine read 8 to 14 ps late.

14.3 Build J
============

Build J is commit 4354b3a in a fresh clone whose build folder was seeded
from build I's, on cores 0 to 7 at 8 threads (2026-12-26 03:22 to 06:09),
with ``signoff run --record`` at each level and the own checks on cores
8 to 14 on the same build. make compares input content: the partition
ran again from global route, and the top from global route as well,
because the partition's views came out byte-identical to build I's. The
partition's global route now finds its 215 clock nets, yet its timing,
repair and routed DEF are those of build I (``final.def`` SHA-1
acf94ce); its stage figures and its sign-off repeat build I's. The top's
global route finds 598 clock nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``ddm_top``
     - ``ddm_rx``
   * - placement and clock tree
     - as build I (the same databases)
     - as build I
   * - global route, before and after repair
     - -8.2 ps, -11.9 ps, 0 overflow; 205 hold endpoints, 209 hold buffers
       (build I: 376 and 301)
     - +42.6 ps, +39.4 ps
   * - detailed route
     - 0 violations
     - 0 violations
   * - ECO before and after, setup SS / hold FF
     - -0.7 / -5.6 ps, -16.3 / +9.7 ps; 120 hold buffers
     - +28.3 / +2.3 ps, +26.0 / +8.9 ps
   * - final, extracted, setup / hold
     - +3.0 / +9.3 ps (48 cells to SLVT)
     - +26.1 / +9.0 ps

Sign-off of build J (``signoff run --record`` at each level, ``ddm_rx``
on cores 8 to 14, ``ddm_top`` on cores 0 to 7):

.. code-block:: text

   SIGNOFF PASS ddm_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack setup/func/SS 0.003039 ns (at least 0), cube_data[227] to u_cube_port/pin_data[227]$_DFF_P_/D
   slack hold/func/FF 0.009332 ns (at least 0), cube_range[0] to u_cube_port/pin_range[0]$_DFF_P_/D
   clocks port_skew/func/SS/clk_core 0.030905 ns (at most 0.04545), u_cube_port/pin_data[9]$_DFF_P_/CLK
   clocks slew/func/TT 49.865 ps (at most 60), u_cube_port/pin_data[78]$_DFF_P_/CLK
   electrical slew/func/SS 0 pins over; worst u_framer/_2117_/A2 0.3036 ns (at most 0.32)
   ir drop/VDD 1.5453 % (at most 2); drc 0 violations, 325600 markers in 17 rules that stock blocks break too

The partition's figures equal build I's (setup +26.1 ps, hold +8.9 ps),
and ``runs/signoff.csv`` changed only in the top's rows. The flow's final
extraction of the top reads setup +3.0 ps and hold +9.3 ps, as sign-off
does.

Flat timing (``scripts/flat_timing.sh``, cores 8 to 11) and the hand-off
check (``make handoff-check``, cores 12 to 14) on the same build:

.. code-block:: text

   FLAT func slow setup 3.0 ps, TNS 0.0 ps, hold 23.1 ps, untimed endpoints 0, reference mismatches 0 of 1220
   FLAT func fast setup 131.2 ps, TNS 0.0 ps, hold 8.9 ps, untimed endpoints 0, reference mismatches 0 of 1220
   FLAT shift slow setup 199.0 ps, TNS 0.0 ps, hold 23.1 ps, untimed endpoints 0, reference mismatches 0 of 1220
   FLAT shift fast setup 468.0 ps, TNS 0.0 ps, hold 8.9 ps, untimed endpoints 0, reference mismatches 0 of 1220
   FLAT PASS
     hold from partitions       33.33 ps, sign-off     33.33 ps  ok
   HANDOFF CHECK PASS (tolerance 0.5 ps)

The hand-off check's 36 figures equal sign-off's within 0.01 ps.

The own checks on the same build: scan shift at both levels, decision
latency (7 cycles), four-state reset on the RTL and the routed netlists,
SLVT share (0.06% and 5.12%), the floorplan checks and ``make handoff``
pass. The partition's correlation and margins repeat build I's (75.0%;
44.3, 14.7 and 19.1 ps of setup, 10.9 and 7.6 ps of hold). The top's:

.. code-block:: text

   capacitance: 66.2% of nets within 10% (median deviation -0.1%); WNS: global route reads 14.5 ps worse than extracted

   Setup, slow corner, func
     stage         endpoints  stage  extr.  median     all   worst critical      p99   worst  margin   over failing verdict
     placement         10648      0      0    34.8   199.7   466.8      586   140.8   142.2      80   2415       0    FAIL
     clock tree        10648      0      0     3.2   102.2   136.0     1391   130.7   136.0      95    216       0    FAIL
     global route      10648      0      0     1.5    74.3   107.8     1028    92.3   107.8      50    661       0    FAIL
   Hold, fast corner, func
     clock tree        10644      0      0    -0.0    16.9    82.3    10111    12.3    60.4      15    130       0    PASS
     global route      10644      0      0    -0.3     9.6   132.6    10046     9.1    17.7      10     85       0    PASS

The global-route hold margin holds again (9.1 ps) and the capacitance
figure rises to 66.2%, but every setup margin of the top now misses, by
far more than in build I (102.7, 78.8 and 47.5 ps).

14.4 The top's setup margins in build J
=======================================

The placement and clock-tree databases are build I's, so their stage
slacks are unchanged; the extracted slack of their critical endpoints
fell. The tails are the phase accumulator's ``total[0][*]`` at placement
and after the tree, and the record port's ``output_beat`` at global
route:

.. code-block:: text

   endpoint                                       place    cts    grt   extracted (build I's)
   u_phase_acc/total[0][271]$_SDFFCE_PN0P_/D      166.0  130.1   84.5   23.7  (grt 86.9, extracted 86.5)
   u_phase_acc/total[0][434]$_SDFFCE_PP0P_/D      185.7  149.5   84.7   13.6  (124.3, 81.5)
   u_rec_port/output_beat[229]$_DFFE_PP_/D        102.7  102.2  117.5    9.7  (78.5, 39.7)

Their worst setup paths were reported on build J's global-route and final
databases, and on build I's final one, in the sessions of
``scripts/margins.tcl`` (scratch reports, not kept):

* ``u_rec_port/output_beat[229]`` starts at the port ``rec_ready``. The
  ECO found hold at ``u_rec_port/rec_first`` at -5.6 ps at FF (build I's
  ECO: +4.8 ps worst) and mended it with five hold buffers on the path
  that ``rec_ready`` shares with the output-beat enables: ``hold11032``
  and ``hold11027`` ahead of its input buffer, ``u_rec_port/hold11028``
  to ``hold11030`` inside the port. The enable of ``output_beat[229]``
  then arrives at 1266.6 ps extracted, against 1166.5 ps at global
  route, where these buffers did not yet exist. The same hold
  repair on build J's routed database before the ECO, tried in a scratch
  session without rerouting, takes the worst output-beat endpoint from
  59.3 to 21.9 ps; with ``-setup_margin 50`` it stops at 34.5 ps but
  leaves hold at 1.6 ps, under the ECO's 12 ps margin.
* ``u_phase_acc/total[0][271]`` is the accumulator's clear from
  ``u_core_reset/rst_sync_n``. In build I the global-route repair had
  sized ``u_phase_acc/_16618_`` (seven loads) to NAND2x2 SLVT; in build J
  it stayed NAND2x1 LVT, because the stage read the path at 84.5 ps with
  the smaller cell, above its 50 ps margin. Extracted, its output reads
  125.8 ps of delay (slew 208.9 ps) against 78.1 ps in build I, and the
  path ends 47 ps later than the global-route stage read it, with the
  capture clock 13 ps earlier.

With the smaller and slower cell, build J's global-route stage read the
path within 2.4 ps of what build I's stage read with the larger one, so
it reads this tree some 45 ps faster than build I's stage did, and no
longer repairs it. Both of
this build's changes act there: the top's own U and K read less
capacitance on nets in crowded gcells (the accumulator's), and the clock
nets on the clock layers change the clock arrivals against which the
stage judged the path. This build does not separate the two. The
record-port tail comes from the ECO's hold repair, whose need moved with
the clock arrivals at the port registers.

14.5 What stays open
====================

* The top's setup margins (140.8, 130.7 and 92.3 ps against 80, 95 and
  50 ps) and the capacitance correlation (75.0% and 66.2% against 90%),
  both in ``signoff/pending``. The global-route hold margin holds.
* Which of the two changes takes the accumulator's clear tree out of the
  global-route repair: a build with the clock fix alone (the top's
  estimate at the partition's U and K) answers it.
* The ECO's hold repair buffers a port path that setup-critical enables
  share; a repair on the branch to the failing register, or a setup
  guard that still reaches the hold margin, was not found.
* ``signoff run --release`` was not run on build J, and commit 4354b3a
  was not rebuilt from an empty build folder.
* No ECO script became unused: the top's ECO ran its slew repair on 19
  nets with loads over 84% of the limit.
