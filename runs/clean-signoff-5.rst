Make signoff from a clean checkout of 4d04ae6
=============================================

This run was to declare release 1.1 (timing models that bound sign-off),
on the flow fixed after clean-signoff-4 (fdfe700: the final stage routes
again the wires that the router left in a violation, and fails on any that
it still leaves). It gave SIGNOFF PASS at both levels and passed 12 of its
12 steps, the rule check among them, so the release runs were made on its
build (runs/release-3.rst).

Run
---

A fresh clone of 4d04ae6, with build/ empty, on a newly set-up machine of
the same kind (15 cores, 47 GB), with nothing else running at first::

  git clone <repository> rel11 && cd rel11     # at 4d04ae6
  make signoff THREADS=12

Wall time 9,493 s (2 h 38 min), from 23:36 to 02:14 UTC. The partition's
release run was made beside the partition's whole run, and the top's
release run beside the own checks (below).

The build step wrote the partition's ``final.odb`` 6d5e75c3, the file of
release 1.0 and of clean-signoff-4, so the partition's layout, netlist,
abstract and models are those that clean-signoff-4 checked. The top's
``final.odb`` is 1e55687d (clean-signoff-4's was dae2d23d): the fixed final
stage routed the top again, and its figures below are those of
final-router-1, which rebuilt the same final stage on a copy of
clean-signoff-4's build.

Summary
-------

The summary of the target, with the step times::

  PASS build (1987 s)
  PASS signoff-dmap_channel (2667 s)
    SIGNOFF PASS dmap_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS signoff-dmap_top (4013 s)
    SIGNOFF PASS dmap_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS check-rules (31 s)
  PASS check-x (312 s)
  PASS check-scan (112 s)
  PASS check-flat-timing (242 s)
  PASS check-clock (57 s)
  PASS check-ir (1 s)
  PASS check-models (9 s)
  PASS check-models-faults (1 s)
  PASS handoff (70 s)
  make signoff: 12 of 12 steps passed

Every group of each whole run passed: at the top DRC (3 of 3, 4,009 s from
the run's start), LVS (11 of 11), levels (1 of 1, against the partition's
passing run on the same ``final.gds``), antenna, power and IR among them.

Rule check
----------

``make check-rules``, clean at both levels::

  dmap_channel build/dmap_channel/final.odb
  PASS reserved_tracks: 36648 Metal5 shapes, every 1.680 um from 0.000
  PASS clock_trunks: 442 nets above the leaf buffers, 2689 segments held to the rule; 0 unrouted, 0 shapes off Metal4 and Metal5, 0 under width, 0 under spacing
  PASS padding: 6642 listed cells, 1 free site each side
  rule check of dmap_channel: clean, 3 rules passed
  dmap_top build/dmap_top/final.odb
  PASS reserved_tracks: 30659 Metal5 shapes, every 1.680 um from 0.000
  PASS clock_trunks: 379 nets above the leaf buffers, 1588 segments held to the rule; 0 unrouted, 0 shapes off Metal4 and Metal5, 0 under width, 0 under spacing
  PASS padding: 3163 listed cells, 1 free site each side
  rule check of dmap_top: clean, 3 rules passed

The wire that failed clean-signoff-4 (``u_regs.config_register[53]`` on
Metal4, 0.216 um from a ``sys_clk`` trunk) is not found, and the final
stage's ``flow/lib/router_clean.sh`` passed at both levels inside the build
step.

Sign-off figures
----------------

Read from each whole run's report (``build/signoff/LEVEL/report.json``):

==============================  ===================  ========================================
figure                          dmap_channel         dmap_top
==============================  ===================  ========================================
setup slack, worst corner       +0.988 ns            +0.495 ns (0.494986)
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
bench, three runs               36.2 s               37.1 s
==============================  ===================  ========================================

The partition's figures equal release 1.0's and clean-signoff-4's except
the bench's wall time. The top's equal clean-signoff-4's except the bench's
wall time and the setup slack, +0.494986 ns against +0.495009 ns, which the
top's whole run with ``--record`` wrote into runs/signoff.csv; the checkout
was modified from then on, and the hand-off manifest calls the tree
modified. The bench took under 40 s in both whole runs, so neither printed
the note on slow gatesim and mutants. The survivors of the mutant draws are
those of release 1.0: the partition's 13, 18, 93, 95 and 103 and the top's
9, 22, 23, 90, 92 and 95.

Own checks
----------

check-flat-timing::

  PASS setup func slow: WNS 0.495 ns, TNS 0.000 ns
  PASS hold func slow: WNS 0.176 ns, TNS 0.000 ns
  PASS frame pulse u_channel0/tx_fp: 3.207 ns after the sys_clk edge, 2.784 ns of it to u_fp_distribution.g_copy[0].copy$_DFF_PN0_/CLK, limit 3.38 ns
  PASS frame pulse u_channel1/tx_fp: 3.187 ns after the sys_clk edge, 2.792 ns of it to u_fp_distribution.g_copy[1].copy$_DFF_PN0_/CLK, limit 3.38 ns
  PASS frame pulse u_channel2/tx_fp: 3.225 ns after the sys_clk edge, 2.834 ns of it to u_fp_distribution.g_copy[2].copy$_DFF_PN0_/CLK, limit 3.38 ns
  PASS frame pulse u_channel3/tx_fp: 3.161 ns after the sys_clk edge, 2.788 ns of it to u_fp_distribution.g_copy[3].copy$_DFF_PN0_/CLK, limit 3.38 ns
  PASS setup func fast: WNS 2.503 ns, TNS 0.000 ns
  PASS hold func fast: WNS 0.076 ns, TNS 0.000 ns
  PASS setup shift slow: WNS 5.341 ns, TNS 0.000 ns
  PASS hold shift slow: WNS 0.176 ns, TNS 0.000 ns
  PASS setup shift fast: WNS 8.095 ns, TNS 0.000 ns
  PASS hold shift fast: WNS 0.076 ns, TNS 0.000 ns

check-clock::

  sys_clk sinks: 1038 top registers, 10112 partition registers, 8 partition macro pins, 2 top macro pins
  latest   2.841 ns at cfg_enable[0]$_DFF_PN1_/CLK
  earliest 2.285 ns at u_channel3/u_generator.filter_table[215]$_DFFE_PN0P_/CLK
  PASS sys_clk insertion 2.841 ns, limit 5.1 ns
  PASS sys_clk skew 0.556 ns, limit 0.6 ns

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

check-scan passed 4 of 4 chains in the partition (5,469 scan flops) and
19 of 19 at the top (24,279), 1,631 shift cycles. check-x found 8 of 8
outputs known on the RTL, synthesized and final netlists. ``make handoff``
wrote 22 files and the MANIFEST (checkout 4d04ae6, tree modified by
runs/signoff.csv); the files and their hashes are in runs/release-3.rst.

On the same build, ``scripts/handoff/integration_figures.tcl`` printed
the same lines as on clean-signoff-4's (runs/integration-figures-5.txt),
and the top's scan chains 16 to 18 begin and end on the flops that the
integration notes give (read from ``final.odb`` by following ``scan_in``
and ``scan_out`` through buffers; the partition's netlist is release
1.0's).
