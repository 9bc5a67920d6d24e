make signoff from a clean checkout of 92b13ca
=============================================

Run
---

A fresh clone of 92b13ca, with build/ empty, on this machine's 15 cores::

  git clone <repository> clean && cd clean     # at 92b13ca
  make signoff THREADS=12

Wall time 10,208 s (2 h 50 min). The target built both levels to GDS and
views, ran the whole sign-off of each level with ``--record``, then the
project's own checks and ``make handoff``. Every step passed. The whole
runs wrote runs/signoff.csv again, with the values that it already held,
so the checkout stayed clean and the hand-off manifest calls the tree
clean.

Summary
-------

The summary of the target, with the step times::

  PASS build (2571 s)
  PASS signoff-dmap_channel (2814 s)
    SIGNOFF PASS dmap_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS signoff-dmap_top (3943 s)
    SIGNOFF PASS dmap_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS check-rules (30 s)
  PASS check-x (340 s)
  PASS check-scan (118 s)
  PASS check-flat-timing (263 s)
  PASS check-clock (60 s)
  PASS check-ir (1 s)
  PASS handoff (67 s)

The partition's DRC was its long pole (2,810 s of the 2,814 s run; every
other check had ended by 786 s).

The layouts
-----------

The final stage gave the same two local nets of the top their route guides
as in final-guides-1, and every session's routed-net check passed::

  local nets given guides: 2 antenna_buffer_net7919 antenna_buffer_net7920
  routed nets: every signal net with two terminals or more has a wire

The ``final.def``, ``final.odb``, netlists, LEF, Liberty views and SDC of
both levels are the same files, byte for byte, as those of final-guides-1
(the build of f826836 with the final stage and views redone at d4a4bda),
and as the build step of an earlier clean ``make signoff`` of 92b13ca that
was stopped after that step. The GDS and SPEF files differ only in their
date stamps: the SPEF bodies after the header are equal, and KLayout's
``LayoutDiff`` finds the same hierarchy and geometry in both GDS files of
each level (the same comparison between the partition's and the top's GDS
reports a difference).

Sign-off figures
----------------

==============================  ===================  ========================================
figure                          dmap_channel         dmap_top
==============================  ===================  ========================================
setup slack, worst corner       +0.988 ns            +0.631 ns
hold slack, worst corner        +0.076 ns            +0.130 ns
timed / excepted endpoints      28,003 / 7,768       13,098 / 4,184
antenna nets                    0                    0
DRC markers                     0                    0
LVS                             clean                clean
power, typical, workload        44.7 mW              204.8 mW (with the four partitions)
static IR drop, VDD / VSS       0.111% / 0.074%      0.284% / 0.274%
clock slew, typical             73.8 ps              53.6 ps
die area                        2,013,178 um2        10,033,886 um2
cells after synthesis           21,767               9,629
placed cells                    29,579               15,732
wire length                     1,421,840 um         1,635,832 um
coverage, lines / branches      98.6% / 97.3%        98.7% / 97.4%
mutants, all / control          93.3% / 85%          90% / 85%
bench, three runs               50.5 s               35.3 s
==============================  ===================  ========================================

Every figure equals that of final-guides-1 except the bench's wall time.
The survivors of the mutant draws are the partition's 13, 18, 93, 95 and
103 and the top's 9, 22, 23, 90, 92 and 95, as argued in
runs/mutants-4.rst and runs/mutants-5.rst.

Own checks
----------

check-flat-timing::

  PASS setup func slow: WNS 0.501 ns, TNS 0.000 ns
  PASS hold func slow: WNS 0.158 ns, TNS 0.000 ns
  PASS setup func fast: WNS 2.489 ns, TNS 0.000 ns
  PASS hold func fast: WNS 0.076 ns, TNS 0.000 ns
  PASS setup shift slow: WNS 5.341 ns, TNS 0.000 ns
  PASS hold shift slow: WNS 0.158 ns, TNS 0.000 ns
  PASS setup shift fast: WNS 8.095 ns, TNS 0.000 ns
  PASS hold shift fast: WNS 0.076 ns, TNS 0.000 ns
  frame pulse spread 0.160 ns, from u_channel3 at 3.102 ns to u_channel1 at 3.262 ns (the limit holds each arrival)

The latest frame pulse (``u_channel1/tx_fp``, 3.262 ns against 3.38 ns)
has 2.846 ns of clock tree up to its distribution register.

check-clock::

  sys_clk sinks: 1038 top registers, 10112 partition registers, 8 partition macro pins, 2 top macro pins
  PASS sys_clk insertion 2.711 ns, limit 5.1 ns
  PASS sys_clk skew 0.415 ns, limit 0.6 ns

check-ir::

  PASS ir VDD: partition 0.111% + top 0.284% = 0.395%, limit 3.0%
  PASS ir VSS: partition 0.074% + top 0.274% = 0.349%, limit 3.0%

check-scan passed 4 of 4 chains in the partition and 19 of 19 at the top,
check-x found 8 of 8 outputs known on the RTL, synthesized and final
netlists, and check-rules was clean at both levels (reserved tracks, clock
trunks, padding). Its log, without make's own lines, equals the report in
runs/rule-report-2.rst line for line, each level's last line saying clean.
``scripts/handoff/integration_figures.tcl`` on this build prints the same
lines as on final-guides-1 (runs/integration-figures-4.txt).

The bench's wall time
---------------------

The sign-off notes when the bench's three runs take over 40 s in all. On
this checkout, with the bench, lock and design checks of the top alone on
the machine (load average 1.3 before the start)::

  signoff run signoff/dmap_top.toml --only lock,design,bench --out build/signoff/bench-idle -j 3
  signoff run signoff/dmap_top.toml --only lock,design,bench --out build/signoff/bench-idle-j1 -j 1

=========================================  ==================  =========
where the three runs were timed            runs at once        seconds
=========================================  ==================  =========
partition's whole run, -j 12               3, beside others    50.5
top's whole run, -j 12                     3, beside others    35.3
idle machine, -j 3                         3                   47.3
idle machine, -j 1                         1                   39.0
=========================================  ==================  =========

With one run at a time the bench takes 39.0 s and the sign-off gives no
note; three runs side by side slow one another, even on an idle machine.
The note is not a failed item, and both whole runs passed their bench,
gatesim and mutants checks.
