Both levels laid out again with the repaired RTL, and signed off
================================================================

The RTL of both tops carries the mends of the defects found before
tape-out (doc/design_review.rst, TO-1 to TO-6), so both levels were laid
out again from synthesis and signed off. Both whole runs gave SIGNOFF PASS,
and every own check passed.

Run
---

On this machine (15 cores, 47 GB), with build/ empty at the start::

  make all THREADS=12                      # at 38ccb18, 67 min
  make top THREADS=12                      # at d75aee2: the top's final stage and views again
  signoff run signoff/dmap_channel.toml --out build/signoff/dmap_channel -j 3 --record
  signoff run signoff/dmap_top.toml --out build/signoff/dmap_top -j 12 --record
  make check-rules check-x check-rdc check-scan check-flat-timing check-clock check-models check-models-faults check-ir
  make handoff

These are the steps of ``make signoff`` that concern ``dmap_channel`` and
``dmap_top``, run one by one. The steps of release 1.4's ECO top
(``build-eco``, its sign-off and the ``-eco`` checks) were not run: the ECO
of runs/eco-2.rst does not yet route, and it was not run on this new top.

The first build's top failed check-rules::

  FAIL clock_trunks: 14 findings, 402 nets above the leaf buffers, 1721 segments held to the rule; 0 unrouted,
    14 shapes off Metal4 and Metal5, 0 under width, 0 under spacing
    sys_clk_tap1_out wire Metal2 1960.700 2889.080 to 1960.900 2892.220 is off Metal4 and Metal5 away from its pins

The route stage's database was clean. The top's final stage had held 399 of
its 402 trunk nets through its repair round ("clock trunks: 399 nets held
through the ECO"): the round's legalisation moved ``trunk_diode_31`` by one
row beside ``sys_clk_tap1``, which took the trunk's wire, and the detailed
router then routed the net again on Metal2 and Metal3. The round now holds
the trunks' cells and diodes in place (flow/dmap_top/eco.tcl, d75aee2), and
the final stage run again held all 402 nets and passed the rule. Only the
top's final stage and views ran again; the partition's files were not
touched. The partition's whole run had started on the first build and
finished on the same partition files.

The whole runs read the testbench of their start (d75aee2 for the top, the
same testbench as 38ccb18 for the partition). a4b4932 then added two checks
to the bench for survivors of the partition's draw (12 and 110, both caught
in a rebuilt mutant bench); the bench passes with them (lock, design and
bench), but no whole run has read them.

Summary
-------

::

  SIGNOFF PASS dmap_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dmap_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS check-rules (30 s)
  PASS check-x (300 s)
  PASS check-rdc (8 s)
  PASS check-scan (115 s)
  PASS check-flat-timing (259 s)
  PASS check-clock (63 s)
  PASS check-models (7 s)
  PASS check-models-faults (2 s)
  PASS check-ir
  handoff: 22 files and the MANIFEST

Sign-off figures
----------------

Read from each whole run's report (``build/signoff/LEVEL/report.json``):

==============================  ===================  ========================================
figure                          dmap_channel         dmap_top
==============================  ===================  ========================================
setup slack, worst corner       +0.984 ns            +0.482 ns
hold slack, worst corner        +0.055 ns            +0.132 ns
timed / excepted endpoints      28,391 / 6,610       13,345 / 4,178
antenna nets, DRC markers       0, 0                 0, 0
LVS                             clean                clean
power, typical, workload        45.0 mW              206.6 mW (with the four partitions)
static IR drop, VDD             0.096%               0.285%
clock slew, typical             81.2 ps              69.0 ps
die area                        2,013,178 um2        10,033,886 um2
cells after synthesis           22,287               9,870
placed cells                    30,103               16,230
wire length                     1,447,453 um         1,683,888 um
coverage, lines / branches      98.5% / 96.9%        98.5% / 96.9%
mutants, all / control          90% / 80%            90% / 85%
bench, six runs                 64 s                 69 s
==============================  ===================  ========================================

Both runs noted the bench's wall time ("the runs took 64 s in all" and "69
s in all; over 40 s makes gatesim and mutants slow"). Survivors of the
draws: partition 12, 13, 27, 93, 95, 103, 110; top 10, 23, 24, 91, 95, 98.
Of these, the partition's 12 and 110 are caught by a4b4932's checks; the
partition's 27 and the top's 95 lie in the configuration handshake that
TO-6 changed, and the argument that 27 changes nothing that the
specification states was worked from the RTL and a probe build, not
proved.

Own checks
----------

- check-rules: clean at both levels (37,639 and 31,536 Metal5 shapes, 434
  and 402 trunk nets, 6,742 and 3,280 padded cells).
- check-x: 8 of 8 outputs known on the RTL, synthesized and final netlists.
- check-rdc: 0 unsafe crossings in 22,990 flop bits.
- check-scan: 4 of 4 partition chains and 19 of 19 top chains.
- check-flat-timing: setup +0.482 ns and hold +0.193 ns at slow in func,
  hold +0.061 ns at fast; frame pulse 2.949 to 3.155 ns, spread 0.205 ns
  (limit 3.38 ns).
- check-clock: ``sys_clk`` insertion 2.745 ns at most, skew 0.398 ns (limits
  5.1 and 0.6 ns); the 18 clock tree paths of the top's models within 0.001
  ns of the flat layout.
- check-ir: VDD 0.096% + 0.285% = 0.381%, VSS 0.075% + 0.276% = 0.351%
  (limit 3%).
- check-models: 296 partition and 655 top port checks at each corner and mode, none more than
  0.010 ns optimistic; check-models-faults caught both planted faults.
- handoff: the first 16 digits of each file's SHA-256::

    dmap_channel.gds        b648e509ee20167e    dmap_top.gds          3dc840936c85310e
    dmap_channel.v          d07493deeb5351f1    dmap_top.v            6316bc636ad4e5a7
    dmap_channel.lef        ab61539083ddf154    dmap_top.lef          0983abfa0f07f794
    dmap_channel_slow.lib   d5d41806587a2351    dmap_top_slow.lib     dee934a90b9e2671
    dmap_channel_typ.lib    dad98aff2fa63581    dmap_top_typ.lib      af7fe9eea61a1d74
    dmap_channel_fast.lib   8850281d55f14bc3    dmap_top_fast.lib     dbe75a64ca675345
    dmap_channel_slow.spef  8897ed63175e4ee3    dmap_top_slow.spef    9d9bfffb0a3a2611
    dmap_channel_typ.spef   bd233e636842d09b    dmap_top_typ.spef     251dae27e27dfc72
    dmap_channel_fast.spef  d44a9df1168637b8    dmap_top_fast.spef    4801552aa509a41c
    dmap_channel.func.sdc   e981de96aedeb11c    dmap_top.func.sdc     d56b3b4a96879a2c
    dmap_channel.shift.sdc  9d93af430d09d430    dmap_top.shift.sdc    18b1791b875470a3

The partition's LEF equals release 1.3's. scripts/handoff/integration_figures.tcl
printed runs/integration-figures-8.txt on this build.

What this run does not cover
----------------------------

No release run was made, so this build is not a declared release. The
kit's density rules were not run. The ECO top of release 1.4 was not
built on this top. The hand-off's MANIFEST says ``checkout_tree =
"modified"``, since the whole runs' records and this record were not yet
committed.
