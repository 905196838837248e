============================================================
10 Port skew, the top's delay lines and release 1.1
============================================================

Record 09 left release 1.1 with one blocking miss at the top: the record
port's registers were up to 58.3 ps from the port registers' mean clock
arrival at the fast corner in trial T2, against the 45.5 ps (5% of the
period) that sign-off allows. This record gives its cause and fix, a second
cause found on the way (the cube port's input paths, which set the top's
worst setup in every earlier build), and builds A to E of the top's clock
tree changes, B being the intended release build. Release 1.1 is not
declared in this record.

Every build below ran at 8 threads, pinned to eight cores, with its own
build folder.

10.1 Cause of the record port's skew
====================================

The top's tree (specification 7.3) groups the top's registers by spine
segment and region, and each group gets a leaf tree from the tree builder.
Until commit 52f10a7 the record port's output registers, which stand along
the die's south edge, shared the group ``clk_south_2`` with the registers
of the channel column above them, so the group was T-shaped. Its leaf tree
had a level-2 net of fanout 21 that crossed the whole edge, and in T2's
routed top the registers at the west end of the edge were clocked about
50 ps after those at its east end: the ``output_beat`` registers spanned
479.9 to 531.8 ps at the slow corner at the flow's extraction. Sign-off's
``clocks`` check on T2:

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.045645 ns (at most 0.04545); 3 of 519 port registers over
   fail port_skew/func/TT/clk_core: 0.053344 ns (at most 0.04545); 66 of 519 port registers over
   fail port_skew/func/FF/clk_core: 0.058281 ns (at most 0.04545); 111 of 519 port registers over

Commit 52f10a7 gives the port registers groups of their own. The tree
script finds them in the placed netlist: from each data input port forward
through buffers and inverters to a D pin, and from each output port back
to a Q or QN pin. It finds 512 core-clock port registers where sign-off
counts 519; the others, left in their regions' groups, are the first
registers of scan chains and handshake registers behind a gate (found
after build B, 10.5; the commit's comment had taken them for registers
behind an enable multiplexer). Each region's port
registers then get a driver, a delay line and a leaf tree like any other
group, and the tree stage prints the port skew at both corners from its
placement estimate. On T2's placement (the tree stage alone, in a copy):

.. code-block:: text

   Port skew, slow corner: 512 port registers, mean 493.9 ps ... skew 19.4 ps
   Port skew, fast corner: 512 port registers ... skew 17.4 ps

The old record-port group alone had spanned 409.5 to 478.2 ps at the slow
corner in the same estimate.

10.2 Cause of the cube port's setup misses
==========================================

Build A (10.3) took commit 52f10a7 through a clean ``make signoff``. Its
port skew passed at every corner, but its setup at sign-off was -2.2 ps on
the cube port's inputs, the endpoints that had set the top's worst setup in
every build of record 09 (9.4):

.. code-block:: text

   fail setup/func/SS: -0.002198 ns (at least 0), cube_data[173] to u_cube_port/pin_data[173]$_DFF_P_/D;
   23 of 10355 endpoints miss, by 0.02754 ns in all

The path is the input port, nine hold buffers and the input buffer
(about 223 ps from the port to D). The capture clock shows why the hold repair had
put them there:

.. code-block:: text

     7   40.8920    0.0367    0.0376    1.1211 ^ clk_tap_1/Y (BUFx16f_ASAP7_75t_L)
     1    0.5057    0.0163    0.0764    1.1975 ^ clk_port_north_2_delay_1/Y (BUFx4_ASAP7_75t_L)
     1    0.4248    0.0108    0.0243    1.2218 ^ clk_port_north_2_delay_2/Y (BUFx4_ASAP7_75t_L)
     1    0.9035    0.0120    0.0235    1.2452 ^ clk_port_north_2_delay_3/Y (BUFx4_ASAP7_75t_L)
     1    1.8799    0.0112    0.0219    1.2671 ^ clk_port_north_2/Y (BUFx12_ASAP7_75t_L)

The delay line's stages stood together at the group's driver, in the north
channel, so the tap's net ran about 120 um to the first stage, and that
stage's delay (76.4 ps against 22 to 24 ps for the others) is mostly wire.
The tree script sets each line at the slow corner. Cell delays shrink by
about a third from the slow to the fast corner (the top's mean register
latency in build A is 461.2 ps at the slow corner and 295.2 ps at the fast
corner), but a wire's RC delay is the same at both, since one set of RC
rules serves both corners. So the groups far from their tap were balanced at the slow corner and came late at the
fast corner: in T2 at sign-off, the capture clock of
``u_cube_port/pin_data[170]`` arrived at 0.344 ns at the fast corner
against 0.270 ns for the port's reference register, 74 ps late, while at
the slow corner at global route it was 53 ps early. Hold repair at the fast
corner then put eight or nine buffers on each cube input, and those
buffers are what the slow corner's setup pays for.

Commit 3251f76 spreads a line's stages evenly on the way from the net's
driver (the tap, or the previous stage) to the group's driver, so that each
stage drives about one part in (stages + 1) of the wire and the stages
repeat it. The tree stage and global route on T2's placement in a copy
(trial T3; 4 threads, so its databases are not compared with the builds
below):

.. list-table::
   :header-rows: 1

   * - Top, T2's placement
     - Stages stacked (52f10a7, build A)
     - Stages spread (3251f76, trial T3)
   * - Tree stage WNS
     - +0.3 ps
     - +16.9 ps
   * - Port skew in the tree stage, slow / fast corner
     - 19.4 / 17.4 ps
     - 14.9 / 12.3 ps
   * - Global route, before repair
     - -16.8 ps, TNS -65.1 ps
     - +12.2 ps, TNS 0
   * - Global route, after repair
     - -13.5 ps, TNS -88.0 ps
     - +37.0 ps
   * - Hold buffers added at global route
     - 470
     - 65
   * - Hold at global route (fast corner)
     - --
     - +7.64 ps

The tree stage of build B (10.4) repeats T3's figures: WNS
+16.9 ps, port skew 14.9 / 12.3 ps, and +12.2 ps at global route before
repair.

10.3 Build A: commit 52f10a7
============================

Build A is ``make signoff CPUS=0-7 THREADS=8`` in the main checkout at
commit 52f10a7, with an empty build folder, from 09:09 to 13:16 on
2026-12-24. The partition's routed DEF is byte-identical to that of build
R1 (record 09, 9.7), and its final stage's threshold-voltage swap changed
nothing (setup +11.0 ps, hold +12.1 ps at the flow's extraction). The
top's tree stage gave a database byte-identical to that of the same stage
run alone on the same inputs. Global route ended at -13.5 ps; detailed
routing ended with 0 violations. The final stage's swap took setup from
-4.9 to 0.0 ps (83 cells) at the flow's extraction, with hold +11.2 ps.

.. code-block:: text

   SIGNOFF PASS ddm_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.002198 ns (at least 0), cube_data[173] to u_cube_port/pin_data[173]$_DFF_P_/D
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL ddm_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults
   FLAT func slow setup -18.5 ps, TNS -1469.8 ps, hold 27.3 ps
   FLAT FAIL

Port skew at sign-off was 24.4, 33.8 and 38.7 ps at the slow, typical and
fast corners (T2: 45.6, 53.3 and 58.3 ps), so the first fix holds. The
setup miss is the cube port of 10.2, which build A's flow did not yet
change. The margins check on build A:

.. code-block:: text

   Setup, slow corner, func    critical    p99 crit.  margin  verdict
     placement                      596      119.4      80    FAIL
     clock tree                    1009       70.4      60    FAIL
     global route                  1089       51.5      50    FAIL
   Hold, fast corner, func
     clock tree                   10077       15.1      15    FAIL
     global route                  9997        9.2      10    PASS

(Columns taken from ``scripts/margins.py``'s table; the full table is in
the build's ``checks/ddm_top/margins.txt``.)

10.4 Build B: commit 3251f76
============================

Build B is the intended release build: ``make signoff CPUS=0-7 THREADS=8``
in a fresh clone of commit 3251f76, from 14:37 to 17:51 on 2026-12-24.
Its build folder was seeded with build A's technology files, its whole
partition and the top's stages up to placement, whose inputs commit
3251f76 does not change; make reran the top from the tree stage on. A
second clone of the same commit with an empty build folder (build C, on
other cores) confirmed this: its partition's routed DEF and views are
byte-identical to build B's, and so are the top's placement, tree stage,
global route and detailed route databases (SHA-1 01fcb54, dc30d37,
5c53480 and 7cc7816). Build C was stopped during its ECO stage to free
its cores for the runs of 10.5, so the tree stage now repeats exactly
through detailed routing in two builds (record 09, 9.6).

Build B's clone had no copy of the locked limits beside it, so its two
sign-off runs report ``lock`` as not applicable; every other check ran.
The locked limits were compared in build A's runs and in CI.

.. code-block:: text

   4_1_cts: WNS 16.9 ps, TNS 0.0 ps          (port skew 14.9 / 12.3 ps)
   5_1_grt_before_repair: WNS 12.2 ps, TNS 0.0 ps
   Inserted 65 hold buffers.
   5_1_grt: WNS 37.0 ps, TNS 0.0 ps
   detailed route: 0 violations
   ECO: before fast: hold WNS -3.6 ps; 388 hold buffers; 0 violations after routing
   after slow: setup WNS 7.9 ps, hold WNS 28.1 ps
   after fast: setup WNS 145.8 ps, hold WNS 9.0 ps
   VT swap after: 0 cells swapped ... setup 7.9 ps (slow), hold 9.0 ps (fast)

   SIGNOFF PASS ddm_rx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  slack        30 of 30 items passed
           setup/func/SS 0.002207 ns, cube_data[31] to u_cube_port/pin_data[31]$_DFF_P_/D
           hold/func/FF 0.009014 ns
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk_core: 0.048602 ns (at most 0.04545), u_rec_port/skid_beat[99]$_DFFE_PN_/CLK
           at 0.5201, mean 0.4715; 1 of 519 port registers over
   SIGNOFF FAIL ddm_top (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults
   FLAT func slow setup -4.8 ps, TNS -22.4 ps, hold 33.6 ps
   FLAT func fast setup 123.8 ps, TNS 0.0 ps, hold 9.0 ps
   FLAT shift slow setup 184.4 ps, TNS 0.0 ps, hold 33.6 ps
   SCAN PASS (ddm_rx; ddm_top, 40 chains)
   LATENCY PASS
   RESET PASS (RTL; routed netlists)
   PASS ddm_rx: SLVT 18 of 30510 cells, 0.06% (at most 35.0%)
   PASS ddm_top: SLVT 959 of 34042 cells, 2.82% (at most 35.0%)
   FAIL capacitance: 74.0% of nets within 10% (at least 90%)     ddm_rx
   PASS slack: global-route WNS better than extracted by 9.8 ps
   FAIL capacitance: 61.9% of nets within 10% (at least 90%)     ddm_top
   PASS slack: global-route WNS better than extracted by 22.9 ps (at most 50 ps)
   PASS ddm_rx margins
   FAIL ddm_top margins
   ddm_rx final: PASS, 0 failed       (scripts/check_floorplan.py)
   ddm_top final: PASS, 0 failed

The routed top of build B (``make runs/ddm_top_final.png`` in its clone,
kept as ``10_ddm_top_final_B.png``): the eight partitions, the spine
between their rows, and the top's cells in the channels, where the
groups of 10.1 and 10.2 stand.

.. image:: 10_ddm_top_final_B.png

The partition is build A's (and R1's): SIGNOFF PASS, setup +8.9 ps, hold
+12.1 ps, 51.2 mW. The top misses in two ways.

* Port skew: one register, ``u_rec_port/skid_beat[99]``, is 48.6 ps after
  the port registers' mean at the slow corner (45.1 and 43.1 ps at the
  typical and fast corners, which pass). It is the first register of a
  scan chain: its SI pin takes ``scan_in[37]``, which ``func`` times like
  any data input, so sign-off counts it as a port register. The tree
  script's search followed data ports to D pins only, so it stayed in the
  south channel's group ``clk_south_2``, whose registers arrived at 495.8
  to 522.2 ps at the slow corner against the port registers' mean of
  471.5 ps.
* Setup given away: release 1.0's top had +5.5 ps at sign-off and +0.9 ps
  flat. Build B has +2.2 ps at sign-off and -4.8 ps flat, both on the cube
  port's inputs. ``cube_data[31]`` still passes seven hold buffers and the
  input buffer on its way to ``u_cube_port/pin_data[31]``: five from the
  tree stage's hold repair, one from global route's and one from the ECO
  stage's (found by looking the buffers up in each stage's database). The
  ECO stage added 388 hold buffers in all, against 38 in release 1.0's
  build, because the extracted routes gave -3.6 ps of hold at the fast
  corner, with 362 endpoints under its 12 ps margin.

The second miss shows that the spread delay lines of 10.2 did not fully
reach their aim. In build B's tree, the line of ``clk_port_north_2`` runs
from ``clk_tap_1`` in the spine (180.95, 130.95 um) to the group's driver
in the channel between columns 1 and 2 (236.95, 206.28 um). The straight
way crosses partition ``u_rx1``, so legalization moved the second and third
stages into the channel beside the driver (236.95 um, at 181.17 and
193.86 um). The first stage, at (199.64, 144.72 um), then drives about
75 um of wire (11.2 fF, 54.8 ps at the slow corner), and the second 41 ps.
Most of the line's wire is therefore still driven by one stage.

The top's margins in build B, over the critical endpoints:

.. code-block:: text

   Setup, slow corner, func
     stage         endpoints  stage  extr.  median     all   worst critical      p99   worst  margin   over failing verdict
                               only   only             p99                    crit.   crit.
     placement         10648      0      0    29.2   196.1   481.0      596    91.4   136.9      80   1973       0    FAIL
     clock tree        10648      0      0     2.1   104.3   166.5      921    65.2   110.2      60    714       0    FAIL
     global route      10648      0      0     1.5    82.4   123.4      856    77.8    79.2      50    595       0    FAIL
   Hold, fast corner, func
     clock tree        10644      0      0    -0.0    20.1    94.9    10069    16.3    73.2      15    202       0    FAIL
     global route      10644      0      0    -0.3     8.4    26.9    10030     8.0    26.9      10     41       0    PASS

Against trial T2 (record 09, 9.7), placement needs 91.4 ps (T2 109.6) and
the clock tree 65.2 ps (108.7), and global-route hold now passes, but
global-route setup needs 77.8 ps (51.2): global route ended at +37.0 ps
and the extracted top at +2.2 ps, the difference being mostly the cube
inputs' hold buffers that the ECO stage added after it. So the spread
lines moved optimism from the earlier stages to global route without
removing its cause, and the margins row stays open with these figures.

10.5 Port registers found through any logic, lines along the channels
=====================================================================

Two changes to the tree script answer build B's misses.

Commit e493d0a finds the port registers by following every combinational
cell, forward from each data input to D and SI pins and back from each
output to Q and QN pins (``scan_en`` aside, which ``func`` holds at 0). On
build B's placement it finds 544 registers, the same set as the registers
named on the paths to and from the top's data ports in build B's sign-off
timing reports (``func``, slow corner). Of the core clock's port
registers, where the search of 3251f76 found 512, it adds the first
registers of the scan chains (SI from ``scan_in``) and four handshake
registers behind a gate
(``u_core_reset/rst_sync_n``, ``u_cube_port/ready_held``,
``u_rec_port/skid_valid``, ``u_rec_port/valid_held``); the tree stage then
balances 521 of them.

Commit ad098eb lays a line's stages along the spine to the channel nearest
the group's driver, along that channel to the driver's height and then to
the driver, instead of on the straight way; within the spine the way stays
straight.

Both were run from build B's placement (the partition and the top's stages
up to placement seeded from build C, which is byte-identical to B there):
build D with e493d0a alone, build E with both, each with ``make signoff``
at 8 threads, D on cores 7 to 14 and E on cores 0 to 6; both clones had the locked limits beside them.

.. list-table::
   :header-rows: 1

   * - Top
     - B (3251f76)
     - D (e493d0a)
     - E (ad098eb)
   * - Core-clock port registers in the tree stage
     - 512
     - 521
     - 521
   * - Tree stage WNS
     - +16.9 ps
     - +5.8 ps
     - +14.9 ps
   * - Port skew in the tree stage, slow / fast corner
     - 14.9 / 12.3 ps
     - 19.7 / 17.9 ps
     - 20.5 / 14.1 ps
   * - Global route, before repair
     - +12.2 ps
     - +7.4 ps
     - -24.6 ps, TNS -230.2 ps
   * - Global route, after repair
     - +37.0 ps, 65 hold buffers
     - +13.1 ps, 200 hold buffers
     - +19.0 ps, 116 hold buffers
   * - ECO stage: fast-corner hold before, hold buffers added
     - -3.6 ps, 388
     - +0.7 ps, 73
     - +2.3 ps, 86
   * - Final, flow's extraction: setup / hold
     - +7.9 / +9.0 ps
     - +2.5 / +9.2 ps
     - +13.7 / +10.0 ps
   * - Sign-off ``clocks`` (top)
     - FAIL (48.6 ps at the slow corner)
     - PASS (16 of 16)
     - PASS (16 of 16)
   * - Sign-off ``slack`` (top)
     - PASS, setup +2.2 ps, hold +9.0 ps
     - FAIL, setup -11.5 ps (``cube_data[77]`` to
       ``u_cube_port/pin_data[77]``; 10 endpoints), hold +10.9 ps
     - PASS, setup +13.7 ps (``u_selector/best[14]`` to ``best[6]``), hold +5.5 ps (``cube_range[9]``)
   * - Sign-off ``electrical`` (top)
     - PASS
     - FAIL, 1 to 15 pins at 327.7 to 330 ps of slew against 320 ps
       (``u_selector/_3352_/A`` at the slow corner, phase-accumulator SE
       pins at the fast corner)
     - FAIL, 18 to 56 phase-accumulator pins at up to 334.0 ps (slow) and 355.1 ps (fast) against 320 ps

Build D's partition sign-off, this time with the locked limits beside the
clone, gives SIGNOFF PASS with 29 passed (``lock`` included); its layout
is build B's. Its top: ``SIGNOFF FAIL ddm_top (not signed off): 28
passed; failed: slack, electrical``, and flat timing ``FLAT func slow
setup -27.7 ps, TNS -602.4 ps, hold 20.4 ps``. Build D's top passes ``clocks`` at every corner, so the
wider search answers build B's port-skew miss, but it misses ``slack``
on the cube port's inputs by 11.5 ps and ``electrical`` by up to 10 ps of
slew on a few pins, so it is not a release candidate. Build E's top was checked with ``signoff run signoff/ddm_top.toml --only
slack,clocks,electrical,corners`` in its clone at ad098eb (19:49 to
19:55; its ``make signoff`` was stopped after the final stage to gain
time):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 180 s
           fail slew/func/SS: 18 pins over; worst u_phase_acc/_17969_/C 0.334 ns (at most 0.32)
           fail slew/func/FF: 56 pins over; worst u_phase_acc/_17969_/C 0.3551 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 180 s
   PASS  corners      11 of 11 items passed, 182 s
   PASS  clocks       16 of 16 items passed, 338 s
   figures: period_ns=0.909 setup_slack_ns=0.013715 hold_slack_ns=0.005485

Build E is the first top of this record whose worst setup is not a cube
input: +13.7 ps at sign-off against release 1.0's +5.5 ps, with the cube
inputs now at the fast corner's hold limit (+5.5 ps on ``cube_range[9]``)
rather than with 25 to 41 ps to spare as in build B. It misses
``electrical``: phase-accumulator pins over the 320 ps slew limit, the
same miss as build R2 of record 09 (9.7). Its other sign-off checks, flat
timing and the own checks were not run.

10.6 The cube inputs' hold buffers in build B
=============================================

In build B's sign-off, the 266 paths from the cube port's inputs to their
registers keep more hold than they need at the fast corner, while their
setup at the slow corner is the top's worst (read from the sign-off
timing tables of ``func``):

.. list-table::
   :header-rows: 1

   * - Cube-input endpoints (266)
     - Least
     - Tenth percentile
     - Median
     - Most
   * - Hold slack, fast corner
     - 25.0 ps
     - 27.1 ps
     - 31.6 ps
     - 40.8 ps
   * - Setup slack, slow corner
     - 2.2 ps
     - 9.8 ps
     - 22.2 ps
     - 38.4 ps

The capture clock of ``u_cube_port/pin_data[31]`` arrives 3.1 ps after
the port's reference register at the slow corner and 5.1 ps after it at
the fast corner, so the routed tree balances the port at both corners.
The buffers were put there earlier: five of the path's seven by the tree
stage's hold repair, on the placement estimate. Each removes about 11 ps
of hold at the fast corner and costs about 23 ps of setup at the slow
corner, so one or two of them could go from every cube input while
keeping the ECO stage's 12 ps hold margin. A post-route step that takes
hold buffers off paths whose extracted fast-corner hold exceeds the
margin by more than the buffer's delay is the next lead for both the
cube port's setup and the top's margins; it was not tried in this record.

10.7 What is open
=================

* Release 1.1 is not declared. Build B, the intended release build,
  passes sign-off at the partition and every check of the top but
  ``clocks`` (one scan-chain head at 48.6 ps against 45.5 ps), which
  commit e493d0a answers (builds D and E pass ``clocks``). Build E, the
  main branch's flow, passes ``slack``, ``clocks`` and ``corners`` and
  misses ``electrical`` on phase-accumulator slew; the rest of its
  sign-off, flat timing and own checks were not run. ``make
  handoff-check`` and ``signoff run --release`` were not run on any build
  of this record.
* Setup at the top: release 1.0 had +5.5 ps at sign-off and +0.9 ps flat;
  build A has -2.2 ps at sign-off and -18.5 ps flat, build B +2.2 ps and
  -4.8 ps, build D -11.5 ps at sign-off and -27.7 ps flat, build E
  +13.7 ps at sign-off (E's flat timing was not run). The final stage's
  threshold-voltage swap took build A from -4.9 to 0.0 ps at the flow's
  extraction; it swapped no cell in build B (worst setup +7.9 ps, above
  its 5 ps threshold) nor in build D (+2.5 ps: the stage printed no swap
  round, so it found no candidate cell; the cause was not looked into).
  In A, B and D every worst path is a cube-port input; 10.6 gives the
  next step for them, though in build E they keep only 5.5 ps of hold.
* The stage margins miss after four attempts (10.4) and the capacitance
  correlation after four estimates (74.0% and 61.9% in build B against
  90%); both stand in the pending list.
