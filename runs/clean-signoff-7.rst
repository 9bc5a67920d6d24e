Make signoff from a clean checkout of efe9baa
=============================================

This run was to declare release 1.3: the timing models' reset checks
bounded as sign-off bounds the resets (d972ad7, runs/reset-model-1.rst) and
the top built again over the partition's new models, with its clock taps
balanced to the middle of the partition's tree (fe797dc,
runs/clock-centre-1.rst). It gave SIGNOFF PASS at both levels and passed 12
of its 12 steps, and both release runs on its build gave SIGNOFF PASS.

Run
---

A fresh clone of efe9baa, with build/ empty, on the machine of
clean-signoff-6 (15 cores, 47 GB)::

  git clone <repository> rel13 && cd rel13     # at efe9baa
  make signoff THREADS=12
  signoff run signoff/dmap_channel.toml --release --out build/signoff/release-dmap_channel -j 4
  signoff run signoff/dmap_top.toml --release --out build/signoff/release-dmap_top -j 4

``make signoff`` took 11,300 s by its step times (build 2,484 s, partition
whole run 3,552 s, top whole run 4,674 s, own checks and hand-off about
1,000 s). The partition's release run ran beside the partition's whole run,
after its bench (09:49 to 10:17 UTC); the top's release run started when
``make signoff`` had ended and passed (report written 13:09 UTC).

The build wrote the partition's ``final.odb`` 6d5e75c3, release 1.2's file,
and the top's 7d555757, the file of clock-centre-1 (SHA-256 prefixes). The
partition's models are those of the bounded reset checks (slow 9ac79f8c,
typical 8e32f295, fast 02ff229a); the top's are eaba885d, 330c99b5,
f349d8d9, the files of clock-centre-1.

The top's whole run with ``--record`` wrote runs/signoff.csv with the
top's new figures, so the checkout was modified when ``make handoff`` ran
and the ``MANIFEST`` says ``checkout_tree = "modified"``. The modified tree
equals commit eb68217 file for file (``git diff`` against it is empty),
which commits that record; release 1.3 is therefore declared at eb68217.

Summary
-------

::

  PASS build (2484 s)
  PASS signoff-dmap_channel (3552 s)
    SIGNOFF PASS dmap_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS signoff-dmap_top (4674 s)
    SIGNOFF PASS dmap_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS check-rules (34 s)
  PASS check-x (407 s)
  PASS check-scan (141 s)
  PASS check-flat-timing (262 s)
  PASS check-clock (74 s)
  PASS check-ir (1 s)
  PASS check-models (11 s)
  PASS check-models-faults (3 s)
  PASS handoff (67 s)
  make signoff: 12 of 12 steps passed

  release runs:
  SIGNOFF PASS dmap_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dmap_top: 31 passed; not applicable: frozen, rebuilt, faults

Sign-off figures
----------------

Read from each whole run's report (``build/signoff/LEVEL/report.json``);
each release run's report gives the same figures:

==============================  ===================  ========================================
figure                          dmap_channel         dmap_top
==============================  ===================  ========================================
setup slack, worst corner       +0.988 ns            +0.527 ns (0.52653)
hold slack, worst corner        +0.076 ns            +0.120 ns (0.11955)
timed / excepted endpoints      28,003 / 7,768       13,102 / 4,192
antenna nets, DRC markers       0, 0                 0, 0
LVS                             clean                clean
power, typical, workload        44.7 mW              204.5 mW (with the four partitions)
static IR drop, VDD             0.111%               0.284%
clock slew, typical             73.8 ps              89.7 ps
die area                        2,013,178 um2        10,033,886 um2
cells after synthesis           21,767               9,629
placed cells                    29,579               15,693
wire length                     1,421,840 um         1,626,911 um
coverage, lines / branches      98.6% / 97.3%        98.7% / 97.4%
mutants, all / control          93.3% / 85%          90% / 85%
==============================  ===================  ========================================

The partition's figures equal release 1.2's. The top's differ because the
top was built again: setup +0.527 ns against +0.495 ns, hold +0.120 against
+0.116 ns, clock slew 89.7 against 69.5 ps (limit 150 ps).

The partition's whole run noted its bench's wall time ("the runs took 55 s
in all; over 40 s makes gatesim and mutants slow"), while the run's other
groups ran beside it and no other run shared the machine; the top's whole
run and both release runs gave no such note. The survivors of the mutant
draws are release 1.2's.

Own checks
----------

- check-rules: clean at both levels (36,648 and 30,415 Metal5 shapes, 442
  and 361 trunk nets, 6,642 and 3,163 padded cells).
- check-x: 8 of 8 outputs known on the RTL, synthesized and final netlists.
- check-scan: 4 of 4 partition chains and 19 of 19 top chains.
- check-flat-timing: setup +0.527 ns and hold +0.249 ns at slow in func,
  hold +0.074 ns at fast; frame pulse 2.981 to 3.081 ns (limit 3.38 ns).
- check-clock: ``sys_clk`` insertion 2.298 to 2.708 ns, **skew 0.410 ns**
  (limit 0.6 ns); the 18 clock tree paths of the top's models within
  0.001 ns of the flat layout.
- check-ir: 0.395% (VDD) and 0.349% (VSS), limit 3%.
- check-models: 296 partition and 655 top port checks at each of 3 corners
  and 2 modes, the resets under their bounds among them, none more than
  0.010 ns optimistic; check-models-faults caught both planted faults.
- handoff: 22 files and the MANIFEST. Each file with the first 16 digits of
  its SHA-256::

    dmap_channel.gds        72a49b6851cd827a    dmap_top.gds          58873adfe6784b01
    dmap_channel.v          a2ef1568685ace98    dmap_top.v            a7f946903f2bc817
    dmap_channel.lef        ab61539083ddf154    dmap_top.lef          816da2b1c03504fd
    dmap_channel_slow.lib   9ac79f8cba56bf0e    dmap_top_slow.lib     eaba885d26bde307
    dmap_channel_typ.lib    8e32f29533ae2633    dmap_top_typ.lib      330c99b5a5129b15
    dmap_channel_fast.lib   02ff229a93a1db58    dmap_top_fast.lib     f349d8d9f54cf7d5
    dmap_channel_slow.spef  b206499faa1ea7e4    dmap_top_slow.spef    07991aadde74eeff
    dmap_channel_typ.spef   36627f927e77d4e2    dmap_top_typ.spef     0966f2f123c1a923
    dmap_channel_fast.spef  193541fd02eece01    dmap_top_fast.spef    9cb33d3b825c54d5
    dmap_channel.func.sdc   9f13ccfa8829661e    dmap_top.func.sdc     769de240e6cbe546
    dmap_channel.shift.sdc  a6f99022e831d660    dmap_top.shift.sdc    3763324c47c2a54a

On this build ``scripts/handoff/integration_figures.tcl`` printed
runs/integration-figures-7.txt, which differs from release 1.2's
(runs/integration-figures-6.txt) in the top's clock tree paths alone.

What this run does not cover
----------------------------

The partition's ``final.odb`` is release 1.2's file; whether its GDS and
parasitics differ from release 1.2's only in the dates they carry was not
checked. The kit's density rules were not run. The layout pictures in runs/
are release 1.2's top; the top's picture was not made again.
