Make signoff from a clean checkout of a6ac19f
=============================================

This run was to declare release 1.2: release 1.1's design with the top's
timing models taking their clock tree paths from the flat layout of both
levels (ed4ac65, runs/model-insertion-1.rst). It gave SIGNOFF PASS at both
levels and passed 12 of its 12 steps, so the release runs were made on its
build (runs/release-4.rst).

Run
---

A fresh clone of a6ac19f, with build/ empty, on the machine of
clean-signoff-5 (15 cores, 47 GB)::

  git clone <repository> rel12 && cd rel12     # at a6ac19f
  make signoff THREADS=12

Wall time 11,858 s (3 h 18 min) by the step times, from 03:44 to 07:02 UTC.
It shared the machine throughout: the partition's release run beside the
partition's whole run, a CI dry run of .ci/run during the build and another
during the top's whole run, the flat clock checks and the antenna leftover
check of this session on this build (runs/clock-model-check-1.rst,
runs/antenna-leftover-1.rst), and a rebuild of the top in another folder
(runs/reset-model-1.rst). The build took 2,626 s (1,987 s in
clean-signoff-5), and the partition's whole run 3,731 s (2,667 s), most of
it in the kit's extra DRC rules.

The build wrote the partition's ``final.odb`` 6d5e75c3 and the top's
1e55687d, the files of clean-signoff-5 and release 1.1. The partition's
three models are release 1.1's (7f75fc27, 9eb3dc98, 6f8fa739); the top's
are those of model-insertion-1 (slow ce4137c7, typical b3c9507b, fast
80228dd9), which differ from release 1.1's in the clock tree path values
alone.

Summary
-------

The summary of the target, with the step times::

  PASS build (2626 s)
  PASS signoff-dmap_channel (3731 s)
    SIGNOFF PASS dmap_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS signoff-dmap_top (4644 s)
    SIGNOFF PASS dmap_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS check-rules (34 s)
  PASS check-x (366 s)
  PASS check-scan (125 s)
  PASS check-flat-timing (211 s)
  PASS check-clock (55 s)
  PASS check-ir (0 s)
  PASS check-models (8 s)
  PASS check-models-faults (1 s)
  PASS handoff (57 s)
  make signoff: 12 of 12 steps passed

Every group of each whole run passed: at the top DRC (3 of 3, 4,640 s
from the run's start), LVS (11 of 11), levels (1 of 1, against the
partition's passing run on the same ``final.gds``), antenna, power and IR
among them. The top's whole run with ``--record`` wrote runs/signoff.csv
with the content committed from clean-signoff-5, so the checkout stayed
clean and the hand-off ``MANIFEST`` calls the tree clean.

Sign-off figures
----------------

Read from each whole run's report (``build/signoff/LEVEL/report.json``):

==============================  ===================  ========================================
figure                          dmap_channel         dmap_top
==============================  ===================  ========================================
setup slack, worst corner       +0.988 ns            +0.495 ns (0.49499)
hold slack, worst corner        +0.076 ns            +0.116 ns
timed / excepted endpoints      28,003 / 7,768       13,100 / 4,190
antenna nets, DRC markers       0, 0                 0, 0
LVS                             clean                clean
power, typical, workload        44.7 mW              204.6 mW (with the four partitions)
static IR drop, VDD             0.111%               0.284%
clock slew, typical             73.8 ps              69.5 ps
die area                        2,013,178 um2        10,033,886 um2
cells after synthesis           21,767               9,629
placed cells                    29,579               15,771
wire length                     1,421,840 um         1,631,295 um
coverage, lines / branches      98.6% / 97.3%        98.7% / 97.4%
mutants, all / control          93.3% / 85%          90% / 85%
bench, three runs               47.9 s               41.8 s
==============================  ===================  ========================================

Every figure equals clean-signoff-5's except the bench's wall time, which
was over 40 s at both levels, so both whole runs noted that gatesim and
mutants are slow ("the runs took 48 s in all" and "42 s"). The partition's
bench ran while the flat clock check of this session ran beside it and the
partition's release run started; the top's while the top's whole run ran
its other groups side by side. The survivors of the mutant draws are
release 1.0's.

Own checks
----------

The own checks gave the lines of clean-signoff-5 (runs/clean-signoff-5.rst)
figure for figure: check-rules clean at both levels (36,648 and 30,659
Metal5 shapes, 442 and 379 trunk nets, 6,642 and 3,163 padded cells);
check-x 8 of 8 outputs known on the RTL, synthesized and final netlists;
check-scan 4 of 4 partition chains and 19 of 19 top chains; check-flat-timing
setup +0.495 ns and hold +0.176 ns at slow in func, hold +0.076 ns at fast,
frame pulse 3.161 to 3.225 ns (limit 3.38 ns); check-ir 0.395% (VDD) and
0.349% (VSS), limit 3%; check-models 294 partition and 652 top port checks
at each of 3 corners and 2 modes, none more than 0.010 ns optimistic.

check-clock, at a6ac19f, compared the slow model's ``sys_clk`` paths with
the flat insertion, and they now agree::

  PASS sys_clk insertion 2.841 ns, limit 5.1 ns
  PASS sys_clk skew 0.556 ns, limit 0.6 ns
  PASS clock model sys_clk min_clock_tree_path 2.285 ns, flat earliest 2.285 ns at u_channel3/u_generator.filter_table[215]$_DFFE_PN0P_/CLK (-0.000 ns)
  PASS clock model sys_clk max_clock_tree_path 2.841 ns, flat latest 2.841 ns at cfg_enable[0]$_DFF_PN1_/CLK (-0.000 ns)

The check of d81aced, which compares every clock at every corner, was run
on this build from the main checkout (``make check-clock
BUILD_ROOT=<this build> CLOCK_THREADS=1``, 101 s): 18 of 18 clock tree
paths of the top's three models within 0.001 ns of the flat layout, and the
same ``sys_clk`` limits.

``make handoff`` wrote 22 files and the MANIFEST (checkout a6ac19f, tree
clean); the hashes are in runs/release-4.rst. On this build
``scripts/handoff/integration_figures.tcl`` printed the lines of
runs/integration-figures-6.txt.

What this run does not cover
----------------------------

The hand-off models keep OpenSTA's raw checks at the resets, which
reset-model-1 found optimistic under sign-off's bounds; the flow that
writes bounded checks came after a6ac19f and is in no release.
