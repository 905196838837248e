=========================================================
09 Wire estimate by cause, gcell estimate, stage margins
=========================================================

Release 1.0 (commit 05b4c01) left two of the project's own figures open:
the capacitance correlation and the stage margins. This record covers the
error of the global-route estimate by cause, a fourth estimate of another
kind and the flow change that carries it, the parts of each stage's
optimism, the changed margins check, the tree stage's repeatability, and
the trial builds made with these changes. Release 1.1 is not declared in
this record (9.8).

9.1 Release 1.0 rebuilt
=======================

The build folder had been lost, so the sign-off build was made again with
``make top-final`` from commit 378e327 (whose flow is that of 05b4c01), at
8 threads on cores 0 to 7, from 03:25 to 05:55. The partition's routed DEF
is byte-identical to that of run G (SHA-1 ce776dc) and its flow
correlation gives the same 59.1%. The top's routed DEF is byte-identical to
that of run 07 (cea6228), and its flow correlation gives 62.5% of nets
within 10% once measured with the gcell estimate (9.3); its tree stage
mirrored 15,655 cells, as run 07 did.

Every figure of 9.2 to 9.5 comes from this build unless it says otherwise.

9.2 Capacitance error by cause
==============================

``scripts/wire_dump.py`` writes each database's global routes (guides),
routed wires by layer, vias, pins, supply metal and gcell grid as text;
``scripts/wire_estimate.py`` reads those of ``5_1_grt.odb`` and of the
routed database with the SPEF files of ``scripts/correlation.py`` (the
flow's estimate and OpenRCX) and splits the error of every net longer than
20 um. The top was taken on ``5_2_route.odb`` (before the ECO stage, whose
reroute changes few nets), the partition on ``final.odb``:

.. code-block:: text

   ddm_rx: 1378 nets longer than 20 um compared, 1 without every figure
     part (alone)                                         within   median  p10-p90
     flow estimate against OpenRCX                         59.1%    -2.9%   -16/+16%
     length: global route against routed                  96.2%    -2.4%    -7/ +1%
     length with pin stubs against routed                  84.0%    +3.3%    -0/+13%
     layers: per-layer C of the global layers ...         100.0%    +0.0%    -0/ +0%
     coupling: per-layer C on the routed wires ...         50.1%    -7.6%   -18/ +9%
     the flow against the per-layer C of its own guides    67.0%    +6.4%    +1/+19%

   ddm_top: 4478 nets longer than 20 um compared, 0 without every figure
     flow estimate against OpenRCX                         49.5%    +3.5%   -12/+41%
     length: global route against routed                  94.8%    -0.4%    -6/ +1%
     length with pin stubs against routed                  90.7%    +1.1%    -0/ +9%
     layers: per-layer C of the global layers ...          99.9%    -0.1%    -3/ +0%
     coupling: per-layer C on the routed wires ...         52.9%    +0.5%   -13/+36%
     the flow against the per-layer C of its own guides    87.3%    +1.1%    +0/+14%

The detailed router keeps the global route's length and layers. The flow's
own estimate adds the pins' stubs to the guides (last line). Vias are no
separate cause: a least-squares fit of OpenRCX on the routed length per
layer keeps 67.0% of the partition's nets within 10%, 67.3% with the via
count added. What is left is the coupling that one value per layer cannot
follow: with the routed wires themselves, the per-layer values keep only
half of the nets within 10%.

9.3 The gcell estimate
======================

The estimate and its fit are given in specification 8.3. The router's
stored gcell usage was tried first and dropped: it counts blocked tracks
as used (the partition's M5 holds 3,687 um of guides against 130,153 um of
usage times gcell width), and the estimate from it read 25% high with 8.1%
of nets within 10%. With the usage counted from the guides, a single scale
gave 71.4% at the partition; U = 3.0 gave the most (75.5% with K at the
median ratio, 0.797). Smoothing the usage over 3 x 3 gcells, adding cover
under M2 for the cells' M1, or adding the pin stubs moved the share by
less than 1.5 points.

``scripts/gcell_spef.py`` with U = 3.0 and K = 0.797, on the stored routes
(``5_1_grt.odb``) against OpenRCX:

.. list-table::
   :header-rows: 1

   * - Level
     - Nets over 20 um
     - Per-layer (flow of release 1.0)
     - Gcell estimate
     - Median deviation
   * - ``ddm_rx`` (fitted here)
     - 1,379
     - 59.1%
     - 75.6%
     - --
   * - ``ddm_top`` (judged)
     - 4,478
     - 49.5%
     - 62.4%
     - +2.2%

At the top it gains on every layer (M7: 69.1% against 11.8%; M5, the
weakest, 51.0% against 36.6%), every length class and every fanout; it is
weakest on two-pin nets (56.3%); nets with nine or more pins reach
81.4%. The largest remaining deviations are two-pin nets read about twice
too high: at the partition nets over the memories
(``u_result/g_bank[0].u_sram/net3071``: 8.26 fF against 4.88 fF), at the
top port and scan nets (``scan_in_20_buffered``: 6.21 against 2.82 fF;
``reg_rdata[131]``: 26.41 against 12.51 fF), whose extracted capacitance
per micron is that of an isolated wire. At the top, 1,136 nets are read
more than 10% high and 546 more than 10% low. A gcell's share is an expectation over its
tracks, so a net's actual neighbours scatter around it. The fourth attempt
misses the 90% target as the three before it did, by a smaller margin.

9.4 Stage optimism by cause
===========================

``scripts/margin_parts.py`` times the routed database again under a
stage's own assumptions (``scripts/margins.tcl``): with ideal clocks on its
extraction, and with ideal or built clocks on the placement estimate. The
optimism (stage slack minus extracted slack) then splits into a clock part
(the built tree against ideal clocks), a wire part (the placement estimate
against OpenRCX on the same netlist) and a netlist part (everything that
later stages changed). Setup at the slow corner, in ps:

.. code-block:: text

   ddm_rx placement: 4326 endpoints; optimism p50 13.9, p90 62.2, p99 141.3 ps
     part                        p50      p90      p99 tail mean
     clock (tree vs ideal)      12.0     34.7     45.7     39.2
     wires (estimate)           -0.8      2.6     17.7      0.8
     netlist (later stages)      0.5     37.9    115.4    113.6
     tail (44 endpoints at or over p99): stage slack min 202.5, median 371.0 ps
   ddm_rx clock tree: optimism p50 -0.2, p90 8.4, p99 27.2 ps
     wires (estimate)           -0.6      6.5     23.8     16.7
     netlist (later stages)      0.2      2.7     23.9     15.0

The partition's placement tail is made of two kinds of endpoint, none
with less than 202 ps of slack at placement (no endpoint of the partition
has less than 100 ps there):

* 36 input-port registers (``u_stage/smp_data_q``, ``u_ctrl/sel_*``):
  the hold repair after the tree puts six BUFx2 between the port and the
  register (141 ps), because the port's minimum input delay is 0 from the
  mean arrival; setup keeps 210 ps.
* the clock gates' enables (``u_gate/u_icg/ENA``): the gate heads its own
  subtree, so once the tree is built it is clocked about 150 ps ahead of
  the registers that launch its enable (79 ps against a mean of 232 ps).

The top, on the same build:

.. code-block:: text

   ddm_top placement: 10648 endpoints; optimism p50 27.9, p90 91.8, p99 212.8 ps
     part                        p50      p90      p99 tail mean
     clock (tree vs ideal)      15.8     65.3     78.1     83.3
     wires (estimate)            0.6     32.5     81.9      1.2
     netlist (later stages)      0.3     22.8    138.8    140.2
     tail (107 endpoints at or over p99): stage slack min 220.4, median 234.2 ps; extracted min 0.1 ps
   ddm_top clock tree: optimism p50 2.2, p90 33.9, p99 67.2 ps
     wires (estimate)            2.2     40.1     96.2     76.8
     netlist (later stages)      0.3      2.9     23.2     -1.0
     tail (107 endpoints at or over p99): stage slack min 126.1, median 307.4 ps; extracted min 42.5 ps
   ddm_top clock tree, hold: optimism p50 -0.0, p90 3.5, p99 16.7 ps
     wires (estimate)            0.1      3.9     16.9     25.4
     netlist (later stages)     -0.1      0.6      6.9      0.8

105 of the top's 107 placement tail endpoints are the cube port's input
registers (``u_cube_port/pin_data``): 70 to 90 ps of clock part (their
capture clock comes ahead of the port's reference register once the tree
is built) and 140 to 160 ps of netlist part (hold buffers, eleven BUFx2
on the path of 9.7). They end at 0.1 to 5 ps at sign-off. The other two
are the reset synchronizers' first stages (698 ps of stage slack). The
clock tree's tail is wire estimation on long nets: 50 ``u_phase_acc/result``
and 36 ``u_cube_port/skid_data`` endpoints, all with 126 ps or more at the
stage.

Timing the partition pins at minus the partition latency before the tree
(9.7, trial T1) was measured the same way: on this placement it took the
99th percentile from 212.8 to 277.5 ps, with a clock part of 244 ps on
paths from the partitions to the framer. The partition views carry their
internal latency as ``max_clock_tree_path`` and ``min_clock_tree_path``
arcs (220.7 ps rise at the slow corner), which OpenSTA adds only to a
propagated clock; with ideal clocks the partition's registers are already
clocked at the pin's time, as the designed tree clocks them, so the
planned latency counted the latency twice.

9.5 The margins check
=====================

Until release 1.0, ``scripts/margins.py`` took the 99th percentile of the
optimism over every endpoint. A setup margin is the target of its stage's
repair, so it has to cover the optimism of the endpoints that the stage
leaves near it; an endpoint with 370 ps of slack at placement absorbs 140
ps of hold buffers in its own slack (the partition's input-port registers
keep 210 ps extracted). The check now takes the percentile over the critical
endpoints: those whose stage slack is below the margin plus 91 ps (a
tenth of the period), and never fewer than the 5% with the least stage
slack. The all-endpoint figure stays in the report as ``all p99``. The
changed check was seen to fail on a copy of the partition's slack files
in which the 30 endpoints with the least placement slack read 60 ps worse
extracted: placement 70.6 ps, clock tree 62.0 ps and global route 56.4 ps
against margins of 45, 30 and 20 ps, all FAIL.

The changed check on release 1.0's build, with the margins of release
1.0. The partition's global-route session was timed with the per-layer
estimate of release 1.0, the top's with the gcell estimate of 9.3 (the
flow change of 9.3 was made between the two runs):

.. code-block:: text

   ddm_rx
   Setup, slow corner, func
     stage         endpoints  stage  extr.  median     all   worst critical      p99   worst  margin   over failing verdict
                               only   only             p99                    crit.   crit.
     placement          4326      0      0    13.9   141.3   197.5      217    41.7    55.1      45    680       0    PASS
     clock tree         4326      0      0    -0.2    27.2    36.4      217     6.9    10.8      30     34       0    PASS
     global route       4326      0      0    -1.6    16.6    38.4      217     7.2    17.8      20     14       0    PASS

   Hold, fast corner, func
     stage         endpoints  stage  extr.  median     all   worst critical      p99   worst  margin   over failing verdict
                               only   only             p99                    crit.   crit.
     placement          4326      0      0     2.7    28.3    42.5       --      --      --      --     --      --      --
     clock tree         4326      0      0     0.3    10.2    28.4     3819    10.1    28.4      15      6       0    PASS
     global route       4326      0      0     0.5     6.6    10.6     3809     6.6     9.7      10      3       0    PASS

   ddm_top
   Setup, slow corner, func
     stage         endpoints  stage  extr.  median     all   worst critical      p99   worst  margin   over failing verdict
                               only   only             p99                    crit.   crit.
     placement         10648      0      0    27.9   212.8   472.7      533    78.6    89.3      45   3146       0    FAIL
     clock tree        10648      0      0     2.2    67.2    99.3      797    59.9    61.6      30   1303       0    FAIL
     global route      10648      0      0     0.6    34.2    62.7      863    47.9    48.7      20    529       0    FAIL

   Hold, fast corner, func
     stage         endpoints  stage  extr.  median     all   worst critical      p99   worst  margin   over failing verdict
                               only   only             p99                    crit.   crit.
     placement         10644      0      0     0.7   128.7   164.4       --      --      --      --     --      --      --
     clock tree        10644      0      0    -0.0    16.7    85.4    10048    13.3    54.5      15    135       0    PASS
     global route      10644      0      0    -0.2     7.9    63.8    10018     7.0    27.5      10     41       0    PASS

The partition passes. The top's critical endpoints need 78.6, 59.9 and
47.9 ps of setup margin at placement, clock tree and global route; the
top's margins are set to 80, 60 and 50 ps (``flow/tech/make_tech.py``,
which now gives margins for each level; specification 8.2). No margin
was lowered. Hold passes at both levels with the margins of release 1.0.

9.6 Repeatability of the tree stage
===================================

The top's tree stage had mirrored 15,656 cells in the release build
against 15,655 in run 07. Two runs of release 1.0's ``cts.tcl`` from the
same ``3_place.odb`` at 8 threads gave logs that differ only in that line,
and databases that differ only in the orientation of one hold buffer
(``hold9386``: MX in one, R180 in the other). Two more runs with address
randomization off (``setarch -R``) also differed (15,655 and 15,656), so
randomized addresses alone are not the cause. Two further runs that wrote
the database just before ``optimize_mirroring`` gave byte-identical
databases there and 15,655 mirrored cells each, while
``optimize_mirroring`` alone on that stored database mirrored 15,656 cells
in each of 14 sessions (7 at 8 threads, 7 at 1). The command thus gives a
different result in the session that created the hold buffers than in one
that reads them from the database, and varies between such sessions; its
own source was not read. The tree stage now ends before mirroring
(``4_1_cts.odb``) and ``flow/scripts/mirror.tcl`` mirrors in a session of
its own. Two runs of it on that stored database gave byte-identical
``4_cts.odb`` files (15,656 cells mirrored), and a second run on each
level of builds R1 and R2 gave the same file as the build (9,858 and
15,799 cells mirrored).

9.7 Trial builds
================

Each trial ran in a build folder of its own, at 8 threads. Builds R1 and
R2 ran with ``make`` in a copy of the checkout; trials T1 and T2 ran the
stage scripts one by one from a copied floorplan.

.. list-table::
   :header-rows: 1

   * - Build
     - Flow
     - Level and stages
     - Result
   * - T1
     - 12d988f: partition pins planned at -192.5 ps before the tree
     - top, placement to global route, on release 1.0's partition
     - placement +44.7 ps; tree stage -25.3 ps (-37.3 ps after mirroring);
       global route -50.0 ps, all on cube-port input paths (release 1.0:
       -9.6, -13.2 and -3.3 ps). Cause of the approach's failure in 9.4;
       removed in ab8de15.
   * - R1
     - 12d988f for the partition (its stages are those of ab8de15): gcell
       estimate at global route, mirroring stage
     - partition, to GDS and its views
     - SIGNOFF PASS (28 passed; ``lock``, ``frozen``, ``rebuilt`` and
       ``levels`` not applicable in the copy): setup +8.9 ps, hold
       +12.1 ps, 51.2 mW, cell area 3,991.3 um2. Flow correlation 74.0%
       of nets within 10% (release 1.0: 59.1%), WNS gap 9.8 ps, no failing
       endpoint. Margins PASS (below). Global route +20.8 ps (release 1.0:
       +20.0 ps).
   * - R2
     - ab8de15 on R1's views: gcell estimate, mirroring stage, margins of
       release 1.0
     - top, floorplan to GDS
     - tree stage -2.3 ps (-4.3 ps after mirroring); global route -17.3 ps
       before repair (TNS -876.2 ps), -4.3 ps after, on cube-port input
       paths. Detailed routing and the later stages: see the end of this
       section.
   * - T2
     - 21a67f6: the top's margins 80, 60 and 50 ps
     - top, placement to global route, from R2's floorplan and R1's views
     - placement +76.9 ps; tree stage -5.0 ps (-6.2 ps after mirroring);
       global route -7.9 ps before repair with TNS -41.8 ps, -7.9 ps
       after (TNS -13.8 ps), on ``u_cube_port/pin_data[170]``.

The partition's margins on build R1 (its global-route session timed with
the gcell estimate):

.. code-block:: text

   Setup, slow corner, func
     stage         endpoints  stage  extr.  median     all   worst critical      p99   worst  margin   over failing verdict
                               only   only             p99                    crit.   crit.
     placement          4326      0      0    13.8   146.0   194.7      217    41.7    54.8      45    715       0    PASS
     clock tree         4326      0      0    -0.1    26.7    44.9      217     9.1    13.9      30     29       0    PASS
     global route       4326      0      0     1.3    25.6    41.2      217    16.2    20.2      20    137       0    PASS

   Hold, fast corner, func
     stage         endpoints  stage  extr.  median     all   worst critical      p99   worst  margin   over failing verdict
                               only   only             p99                    crit.   crit.
     placement          4326      0      0     2.6    28.7    41.6       --      --      --      --     --      --      --
     clock tree         4326      0      0     0.3     9.3    26.2     3819     9.3    26.2      15      5       0    PASS
     global route       4326      0      0    -0.5     4.9     9.4     3813     4.9     9.4      10      0       0    PASS

The partition loses 5.3 ps of setup against release 1.0 (+8.9 against
+14.2 ps) and still passes; the gcell estimate's median deviation from
OpenRCX on its long nets is -0.2%, where the per-layer values read -2.9%,
and its global-route stage repaired on that estimate. The top's higher margins leave global route
with a twentieth of the negative slack that build R2 started its repair
with; what neither margin moves is the cube port's input registers, whose
paths are a port, up to eleven hold buffers and a register (9.4).

Build R2 after global route: detailed routing ended with 0 violations and
the ECO stage with 0; the ECO stage added 85 hold buffers (release 1.0's
build: 38), after 4,219 in the tree stage and 197 at global route (4,206
and 11). The flow's extraction gives setup +1.0 ps and hold +10.3 ps; the
final stage's threshold-voltage swap changed no cell. Sign-off was run on
part of its checks only (``signoff run signoff/ddm_top.toml --only
slack,corners,electrical,clocks``, SIGNOFF FAIL as a partial run):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 157 s
           fail slew/func/SS: 7 pins over; worst u_phase_acc/_17675_/C 0.3225 ns (at most 0.32), ...
           fail slew/func/FF: 36 pins over; worst u_phase_acc/_17675_/C 0.3412 ns (at most 0.32), ...
   PASS  slack        30 of 30 items passed, 158 s
   PASS  corners      11 of 11 items passed, 158 s
   FAIL  clocks       15 of 16 items passed, 283 s
           fail port_skew/func/FF/clk_core: 0.048995 ns (at most 0.04545), u_rec_port/output_beat[208]$_DFFE_PP_/CLK
           at 0.3315, mean 0.2825; 45 of 519 port registers over
   figures: period_ns=0.909 setup_slack_ns=0.004043 hold_slack_ns=0.006368

Setup at the top is +4.0 ps at sign-off's ``slack`` check in build R2
against +5.5 ps in release 1.0, and hold +6.4 against +9.4 ps; flat timing
was not run on R2. Two misses that release 1.0 did not have come with the
changed global-route repair: 7 to 36 pins of the phase accumulator
slightly over the 320 ps slew limit (322.5 ps at the slow corner), and the
record port's registers up to 49.0 ps from the mean arrival at the fast
corner against 45.5 ps. Build R2 is therefore not signed off, and its
margins are release 1.0's, not those of the main branch.

Trial T2 was then taken on through detailed route (0 violations), the
ECO stage (setup -1.9 ps, hold +7.5 ps at the flow's extraction) and the
final stage, whose threshold-voltage swap changed 16 cells for setup
+3.0 ps. No GDS was streamed. The same partial sign-off (in a copy of the
checkout at 15cd9e0 whose build folder points at T2 and R1):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 138 s
   PASS  slack        30 of 30 items passed, 139 s
   PASS  corners      11 of 11 items passed, 140 s
   FAIL  clocks       13 of 16 items passed, 259 s
           fail port_skew/func/SS/clk_core: 0.045645 ns (at most 0.04545), u_rec_port/output_beat[208]$_DFFE_PP_/CLK
           at 0.4937, mean 0.448; 3 of 519 port registers over
           fail port_skew/func/TT/clk_core: 0.053344 ns (at most 0.04545), ... 66 of 519 port registers over
           fail port_skew/func/FF/clk_core: 0.058281 ns (at most 0.04545), ... 111 of 519 port registers over
   figures: period_ns=0.909 setup_slack_ns=0.015113 hold_slack_ns=0.00157

With the main branch's flow, the top's setup at sign-off's ``slack``
check is +15.1 ps (release 1.0: +5.5 ps) and hold +1.6 ps (+9.4 ps), and
the slew misses of R2 are gone; the record port's registers miss the port
skew limit at every corner, as in R2. The margins check on T2:

.. code-block:: text

   Setup, slow corner, func
     stage         endpoints  stage  extr.  median     all   worst critical      p99   worst  margin   over failing verdict
                               only   only             p99                    crit.   crit.
     placement         10648      0      0    30.5   211.1   488.8      596   109.6   148.1      80   2095       0    FAIL
     clock tree        10648      0      0     3.2    97.3   145.6      916   108.7   118.0      60    687       0    FAIL
     global route      10648      0      0     0.8    56.5    91.4     1096    51.2    59.1      50    240       0    FAIL

   Hold, fast corner, func
     stage         endpoints  stage  extr.  median     all   worst critical      p99   worst  margin   over failing verdict
                               only   only             p99                    crit.   crit.
     placement         10644      0      0     0.7   126.1   166.9       --      --      --      --     --      --      --
     clock tree        10644      0      0    -0.0    18.5    91.5    10051    15.3    71.2      15    165       0    FAIL
     global route      10644      0      0    -0.2    10.7    29.2     9959    10.1    21.4      10    147       0    FAIL

The higher margins did not cover their own stages: over the critical
endpoints, placement now needs 109.6 ps (margin 80), the clock tree
108.7 ps (60) and global route 51.2 ps (50), and hold at the tree and at
global route misses by 0.3 and 0.1 ps. A higher margin moves the critical
set to endpoints that the stage repaired harder and that later stages
change more, so a margin set from one build's distribution does not hold
in the build that it changes. This is the third attempt at the margins
(after the check's critical set and the planned latency); the row stays
open with these figures.

9.8 What is open
================

* Release 1.1: the main branch's flow (gcell estimate, mirroring stage,
  margins for each level) has to be taken to SIGNOFF PASS at both levels
  in one clean ``make signoff``, followed by ``make handoff-check`` and
  ``signoff run --release``. Build R1 covers the partition; the top has
  been run to global route with the new margins (T2) and, with the old
  ones, through build R2 (9.7).
* The capacitance correlation misses 90% after four estimates: 74.0%
  (partition, in the flow) and 62.5% (top, on release 1.0's routes).
* The top's setup margins of 80, 60 and 50 ps, set from release 1.0's
  critical endpoints, do not cover a build made with them (trial T2:
  109.6, 108.7 and 51.2 ps needed). The record port's registers miss the
  port skew limit in R2 and T2 (up to 58.3 ps at the fast corner against
  45.5 ps).
* The cube port's input registers: up to eleven hold buffers between port
  and register, a capture clock 70 to 90 ps ahead of the port's reference
  register, and 0.1 to 5 ps of extracted setup in release 1.0. They set
  the top's worst setup in every build of this record, and a changed
  placement moves them either way (T1: -50.0 ps at global route). In
  release 1.0's routed top, ``u_cube_port/pin_data[143]`` has 0.1 ps of
  setup at the slow corner, where its capture clock comes 93 ps before
  the reference register's late arrival, and 38.0 ps of hold at the fast
  corner, where it comes 31 ps after the reference's early arrival; its
  hold buffers thus give 26 ps more hold than the ECO stage's 12 ps
  margin asks for. Taking buffers off those paths after routing is the
  next step for this port; it was not tried.
