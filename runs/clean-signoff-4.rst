Make signoff from a clean checkout of b073e84
=============================================

This run was to declare release 1.1 (timing models that bound sign-off).
It gave SIGNOFF PASS at both levels and passed 11 of its 12 steps; the
rule check failed at the top on one wire beside a clock trunk, so release
1.1 is not declared from it.

Run
---

A fresh clone of b073e84, with build/ empty, on this machine's 15 cores::

  git clone <repository> clean && cd clean     # at b073e84
  make signoff THREADS=12

Wall time 10,863 s (3 h 01 min), started 17:31 UTC. Its build step wrote
the same final databases, netlists and DEF files, byte for byte, as the
build step of the earlier clean run of 6be375d (liberty-compare-4): the
partition's ``final.odb`` 6d5e75c3 (release 1.0's), the top's dae2d23d.
The partition's release run was made beside the partition's whole run
(below), which slowed that whole run to 3,157 s.

Summary
-------

The summary of the target, with the step times::

  PASS build (2516 s)
  PASS signoff-dmap_channel (3157 s)
    SIGNOFF PASS dmap_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS signoff-dmap_top (4287 s)
    SIGNOFF PASS dmap_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  FAIL check-rules (34 s), see build/signoff/make-signoff/check-rules.log
  PASS check-x (339 s)
  PASS check-scan (136 s)
  PASS check-flat-timing (263 s)
  PASS check-clock (52 s)
  PASS check-ir (0 s)
  PASS check-models (7 s)
  PASS check-models-faults (1 s)
  PASS handoff (71 s)
  make signoff: 11 of 12 steps passed

The top's whole run, with DRC, LVS, antenna and power, ran here for the
first time on the top built over the partition's new models, and passed.

The failed rule
---------------

``make check-rules`` at the top::

  FAIL clock_trunks: 1 findings, 379 nets above the leaf buffers, 1588 segments held to the rule; 0 unrouted, 0 shapes off Metal4 and Metal5, 0 under width, 1 under spacing
    sys_clk_tap1_branch1_front_out7546 wire Metal4 1966.360 2901.160 to 1966.760 2910.800 is 0.216 um from u_regs.config_register\[53\] wire, under 0.420

The partition was clean, and so were the other two rules at the top. The
top's ``route.odb`` of the same build was clean under the same script
(1,588 segments, 0 under spacing), so the wire came in the final stage. The
router's report of the first antenna session (``antenna_drc.rpt``) held
the one violation that its last iterations had not cleared::

  violation type: Short
    srcs: net:u_regs.config_register\[53\] obstruction:  obstruction:
    bbox = (1966.1500, 2910.9200) - (1966.1800, 2911.0100) on Layer Metal4

The antenna sessions route around the trunks, whose wires stand in as
obstructions widened by the clock rule's extra spacing (0.42 less 0.21 um).
The signal net's Metal4 wire starts 0.12 um above the end of the trunk's
0.40 um Metal4 segment and 0.18 um to its side, 0.216 um corner to corner,
which is inside the widened obstruction. That session's run ended at its
4th iteration with this violation (1,330, 83, 61, 1, 1); the second
session, which rerouted four other nets, ended with it too, and the third
had nothing to repair. Nothing in the stage looked at the router's last
report, so the database went on to sign-off, where the kit's DRC passes it
(0.216 um is over Metal4's own spacing) and only the project's rule check
sees it.

The fix (fdfe700): each antenna session reads the report of the stage's
last routing run (the previous session's, or else the ECO's), takes the
wires off the signal nets that it names and routes them again, with up to
16 router iterations where it had 4; and the stage ends with
``flow/lib/router_clean.sh``, which fails when the last run's report still
lists a violation. ``make check-router-faults`` (in ``make test``) shows
that check failing on this run's report (kept as
``tests/cases/router/left``), passing on an empty one and failing without a
report folder.

Sign-off figures
----------------

==============================  ===================  ========================================
figure                          dmap_channel         dmap_top
==============================  ===================  ========================================
setup slack, worst corner       +0.988 ns            +0.495 ns
hold slack, worst corner        +0.076 ns            +0.116 ns
timed / excepted endpoints      28,003 / 7,768       13,100 / 4,190
antenna nets                    0                    0
DRC markers                     0                    0
LVS                             clean                clean
power, typical, workload        44.7 mW              204.6 mW (with the four partitions)
static IR drop, VDD / VSS       0.111% / 0.074%      0.284% / 0.274%
clock slew, typical             73.8 ps              69.5 ps
die area                        2,013,178 um2        10,033,886 um2
cells after synthesis           21,767               9,629
placed cells                    29,579               15,771
wire length                     1,421,840 um         1,631,295 um
coverage, lines / branches      98.6% / 97.3%        98.7% / 97.4%
mutants, all / control          93.3% / 85%          90% / 85%
bench, three runs               44.1 s               36.4 s
==============================  ===================  ========================================

The partition's figures equal release 1.0's (clean-signoff-3) except the
bench's wall time. The top's differ, since it was built again over the
partition's new models (runs/liberty-compare-4.rst): setup +0.495 against
+0.631 ns, hold +0.116 against +0.130 ns, 39 more placed cells. The whole
run with ``--record`` wrote these figures into runs/signoff.csv, so the
checkout was modified from then on and the hand-off manifest calls the tree
modified. The survivors of the mutant draws are the same as in release 1.0:
the partition's 13, 18, 93, 95 and 103 and the top's 9, 22, 23, 90, 92 and
95.

Own checks
----------

check-flat-timing::

  PASS setup func slow: WNS 0.495 ns, TNS 0.000 ns
  PASS hold func slow: WNS 0.176 ns, TNS 0.000 ns
  PASS setup func fast: WNS 2.503 ns, TNS 0.000 ns
  PASS hold func fast: WNS 0.076 ns, TNS 0.000 ns
  PASS setup shift slow: WNS 5.341 ns, TNS 0.000 ns
  PASS hold shift slow: WNS 0.176 ns, TNS 0.000 ns
  PASS setup shift fast: WNS 8.095 ns, TNS 0.000 ns
  PASS hold shift fast: WNS 0.076 ns, TNS 0.000 ns
  frame pulse spread 0.065 ns, from u_channel3 at 3.161 ns to u_channel2 at 3.225 ns (the limit holds each arrival)

check-clock::

  sys_clk sinks: 1038 top registers, 10112 partition registers, 8 partition macro pins, 2 top macro pins
  latest   2.841 ns at cfg_enable[0]$_DFF_PN1_/CLK
  earliest 2.285 ns at u_channel3/u_generator.filter_table[215]$_DFFE_PN0P_/CLK
  PASS sys_clk insertion 2.841 ns, limit 5.1 ns
  PASS sys_clk skew 0.556 ns, limit 0.6 ns

Release 1.0's top gave 2.296 to 2.711 ns (skew 0.415 ns); the top built
over the new partition models has its latest sink among its own registers.

check-ir::

  PASS ir VDD: partition 0.111% + top 0.284% = 0.395%, limit 3.0%
  PASS ir VSS: partition 0.074% + top 0.274% = 0.349%, limit 3.0%

check-models, with the whole runs' timing reports as reference, and
check-models-faults::

  PASS compare models dmap_channel func slow: 294 port checks, none optimistic by more than 0.010 ns
  (the same for func typ, func fast, shift slow, shift typ and shift fast)
  PASS compare models dmap_top func slow: 652 port checks, none optimistic by more than 0.010 ns
  (the same for func typ, func fast, shift slow, shift typ and shift fast)
  caught: optimistic tx_data[5] hold: model 0.369, sign-off 0.319 (+0.050 ns)

check-scan passed 4 of 4 chains in the partition and 19 of 19 at the top
(1,631 shift cycles), and check-x found 8 of 8 outputs known on the RTL,
synthesized and final netlists. ``make handoff`` wrote 22 files and the
MANIFEST (checkout b073e84, tree modified by runs/signoff.csv).

Release runs on this build
--------------------------

Made in the same checkout, each with its own output folder::

  signoff run signoff/dmap_channel.toml --release --out build/signoff/release-dmap_channel -j 4
  signoff run signoff/dmap_top.toml --release --out build/signoff/release-dmap_top -j 3

==========================  ==========================================================
run                         verdict
==========================  ==========================================================
dmap_channel --release      SIGNOFF PASS, 30 passed, 1,668 s, started after the build
                            step, beside the partition's whole run
dmap_top --release          SIGNOFF PASS, 31 passed, 2,408 s, started after make
                            signoff had ended, beside the runs of final-router-1
==========================  ==========================================================

Each gave the notes of release 1.0's release runs: the bench's three runs
took over 40 s (46 s in the partition's, 42 s in the top's, with other runs
on the machine), and the kit's extra DRC rules are left out of a release
run of a level over 10,000 cells; the whole runs above ran them with no
marker. Neither release run declares a release, since the rule check
failed on this build.
