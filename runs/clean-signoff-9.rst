Both levels laid out again with TO-9 mended, and signed off
===========================================================

The pointer generator now reads the H3 bytes of a decrement row even when
the AU-4 fails after the row's H1 round (TO-9), so both levels were laid
out again from synthesis and signed off. The first top build left a
partition pin open, which led to a band without cells round each partition
and to an open check in the extraction. A second top build missed nothing
but left the AHB read path at +0.0001 ns, which led to a larger repair
margin in the top's ECO round. Both whole runs of the final build gave
SIGNOFF PASS, and every own check passed.

Run
---

On this machine (15 cores, 47 GB), with build/ holding clean-signoff-8's
files, whose stages were redone as their inputs changed::

  make all THREADS=12                      # at 5018dcb: partition 20 min; the top's views failed (open pin)
  make top THREADS=12                      # at b8478db: partition's final stage again (new extraction check), top from synthesis
  make top THREADS=12                      # at f0c5309: the top's final stage and views again (repair margin)
  signoff run signoff/dmap_channel.toml --out build/signoff/dmap_channel -j 3 --record   # started at 8dbf825's files
  signoff run signoff/dmap_top.toml --out build/signoff/dmap_top -j 8 --record
  make check-rules check-x check-rdc check-scan check-flat-timing check-clock check-models check-models-faults check-ir
  make handoff

The partition's whole run started on the layout of b8478db (its files did
not change afterwards) with the testbench of 8dbf825, which is the bench
of this record. As in clean-signoff-8, the steps of release 1.4's ECO top
were not run.

TO-9 and its run
----------------

The bench run ``+test=decrement`` runs the system clock 1300 ppm slow and
every client as much fast, so that the source keeps its nominal
justification while each store fills by about one word a frame, and every
AU-4 decrements in every fourth frame (MARGIN 59). Four frames after a
decrement of channel 0 AU-4 0, a CFG write clears ENABLE so that it reaches
the generator in the H1 round: AU-4s 0 to 6 sent the decrement row whole
and AU-4s 7 to 15 the row all ones. The run fails with a plain message when
the failure does not fall there (seen with the write 64, 88 or 96 words
ahead). On the RTL of clean-signoff-8 (011b09f), built directly with
Verilator and the sign-off's flags, it fails on the monitor's H3 check::

  BENCH FAIL: 2253258.1 ns: channel 0 AU-4 0 offset -1: payload 00 j1 0, expected 66 j1 0 (frame 16 byte 1338)
  BENCH FAIL: 2253258.1 ns: channel 0 AU-4 1 offset -1: payload 00 j1 0, expected c0 j1 0 (frame 16 byte 1047)
  BENCH FAIL: 2253277.4 ns: channel 0 AU-4 6 offset -1: payload 00 j1 0, expected 0f j1 0 (frame 15 byte 1941)
  BENCH FAIL: 21 errors in test decrement

It also fails, with wrong data in H3, when only the first half of the mend
(the read at H3) is kept and the failed entry reloads its read word as
before. On the mended RTL it passes in about 9 s.

The open partition pin
----------------------

The first top build stopped in its views stage, where the flat clock
insertion found a driver without parasitics::

  FAIL func slow: 1 loaded drivers have no parasitics: rx_data\[29\]$_DFF_P_/Q

The net's wire ended at the partition diode beside ``u_channel1``'s pin
``rx_data[5]`` and never reached the pin, and its SPEF lacked the pin. The
top's ECO round had routed the net to the pin with a Metal3 spacing
violation against the partition's outline::

  violation type: Metal Spacing
    srcs: inst:u_channel1 net:rx_data\[29\]
    bbox = (105.7000, 2622.3800) - (105.8400, 2623.0000) on Layer Metal3

and the antenna session, which routes such a net again, left the pin off
the new wire with no router violation. A partition pin is reached only on
Metal3 from outside the outline, and ``trunk_diode_428`` stood 1.2 um west
of the edge with its via stack to Metal4 on the pin's track. The same
session run on a copy with the reroute moved after the global route's end
connected the pin but kept the spacing violation. The floorplan now keeps
every cell 2.4 um from each partition's outline (b8478db), and
flow/lib/extract.tcl reads each SPEF back and fails on a loaded driver
without parasitics. That check failed on the first build's final database
and passed on clean-signoff-8's top::

  Error: extract.tcl, 32 drivers whose net lacks parasitics for a terminal (open): 1: {rx_data\[29\]$_DFF_P_/Q}
  parasitics: every loaded driver annotated

With the band the top's antenna sessions rerouted no net and the check
passed at both levels.

The AHB read path
-----------------

The second top build passed slack with +0.000128 ns (``signoff run ...
--only lock,design,parasitics,corners,slack,electrical``), on the path from
``u_regs.phase_address[1]`` to ``ahb_hrdata[2]``. The top's ECO round had
repaired it from +0.003 to +0.455 ns on the routed parasitics, and its own
reroute and the antenna sessions took the rest: a ``sg13g2_nand3_1`` of the
read multiplexer (1.36 ns into 0.119 pF, against 0.90 ns in
clean-signoff-8) drives a longer wire. The round now repairs setup with 0.9
ns to spare in place of 0.4 (f0c5309). Repair then reached +0.914 ns, and
the same sign-off steps read +0.546 ns.

==============================  =============  =============
top, sign-off slack (func)      repair 0.4 ns  repair 0.9 ns
==============================  =============  =============
setup, slow                     +0.000 ns      +0.546 ns
hold, fast                      +0.121 ns      +0.122 ns
==============================  =============  =============

Summary
-------

::

  SIGNOFF PASS dmap_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dmap_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS check-rules, check-x, check-rdc, check-scan, check-flat-timing, check-clock,
       check-models, check-models-faults, check-ir
  handoff: 22 files and the MANIFEST

A first whole run of the top, started before the partition's had ended,
stopped with ``ERROR lvs ... nothing shows that this macro is clean`` and
was ended; the top's run above started after the partition's PASS.

Sign-off figures
----------------

Read from each whole run's report (``build/signoff/LEVEL/report.json``):

==============================  ===================  ========================================
figure                          dmap_channel         dmap_top
==============================  ===================  ========================================
setup slack, worst corner       +0.989 ns            +0.546 ns
hold slack, worst corner        +0.069 ns            +0.122 ns
timed / excepted endpoints      28,391 / 6,610       13,340 / 4,168
antenna nets, DRC markers       0, 0                 0, 0
LVS                             clean                clean
power, typical, workload        45.3 mW              207.7 mW (with the four partitions)
clock slew, typical             79.2 ps              116.9 ps
die area                        2,023,237 um2        10,079,152 um2
outline                         1,784.16 x 1,134.00  1,995.84 x 5,050.08 um
cells after synthesis           22,483               9,870
placed cells                    30,291               16,130
wire length                     1,417,300 um         1,672,639 um
coverage, lines / branches      98.5% / 96.9%        98.5% / 96.9%
mutants, all / control          90% / 85%            90% / 90%
bench, seven runs               73 s                 75 s
==============================  ===================  ========================================

The partition's outline follows its cell area (flow/dmap_channel/floorplan.tcl),
and the mend's few cells moved it from 1,799.28 x 1,118.88 um to 1,784.16 x
1,134.00 um (aspect 1.573, 52.01% utilisation), so its LEF, its pins'
positions and the top's outline differ from release 1.3's.

Survivors of the draws: partition 13, 22, 28, 93, 95, 110; top 10, 23, 24,
91, 95 (runs/mutants-6.rst). 110 is caught by the decrement run's FAS check
of 66faeed, added after these runs; no whole run has read it.

Own checks
----------

- check-rules: clean at both levels (35,488 and 30,913 Metal5 shapes, 449
  and 370 trunk nets, 6,749 and 3,280 padded cells).
- check-x: 8 of 8 outputs known on the RTL, synthesized and final netlists.
- check-rdc: 0 unsafe crossings in 22,990 flop bits.
- check-scan: 4 of 4 partition chains (5,536 flops) and 19 of 19 top chains
  (24,586 flops).
- check-flat-timing: setup +0.546 ns at slow in func, hold +0.069 ns at
  fast; frame pulse 3.004 to 3.165 ns, spread 0.160 ns (limit 3.38 ns).
- check-clock: ``sys_clk`` insertion 2.760 ns, skew 0.336 ns (limits 5.1 and
  0.6 ns); the 18 clock tree paths of the top's models within 0.001 ns of
  the flat layout.
- check-ir: VDD 0.096% + 0.290% = 0.386%, VSS 0.157% + 0.299% = 0.456%
  (limit 3%).
- check-models: 296 partition and 655 top port checks at each corner and
  mode, none more than 0.010 ns optimistic; check-models-faults caught both
  planted faults.
- handoff: the first 16 digits of each file's SHA-256::

    dmap_channel.gds        413ac0f3f37cef31    dmap_top.gds          07a371cbdfd89403
    dmap_channel.v          2fb20b0c4c7b6f26    dmap_top.v            02ce638ef1344306
    dmap_channel.lef        5707c3511a5c7c05    dmap_top.lef          eaaa08c89f9ffb20
    dmap_channel_slow.lib   7932ca9f5cf1b5fb    dmap_top_slow.lib     cd4a55089bfc6ec3
    dmap_channel_typ.lib    c01a5d6fe7cf515d    dmap_top_typ.lib      b09dbe5847c437b5
    dmap_channel_fast.lib   4cf341adf3805dfe    dmap_top_fast.lib     ec568728bcb170a2
    dmap_channel_slow.spef  bdf065f430f06400    dmap_top_slow.spef    0adfbab3dc1947d8
    dmap_channel_typ.spef   b4d576c6c1b52244    dmap_top_typ.spef     398e7511139b9740
    dmap_channel_fast.spef  02cc6ec74d440b6b    dmap_top_fast.spef    4f70a841bbd265a9
    dmap_channel.func.sdc   746c3b3a488a9d65    dmap_top.func.sdc     bbd3a7e13b361b97
    dmap_channel.shift.sdc  492e3979773db3de    dmap_top.shift.sdc    d6f2395625ab68a9

scripts/handoff/integration_figures.tcl printed runs/integration-figures-9.txt
on this build.

What this run does not cover
----------------------------

No release run was made, so this build is not a declared release. The
kit's density rules were not run. The ECO top of release 1.4 was not built
on this top. The whole runs read the bench of 8dbf825; the FAS check of
66faeed was run only on the mutant bench and in CI. The hand-off's MANIFEST
says ``tree modified``, since the whole runs' records and this record were
not yet committed. The constraints' comments now name the handshakes as
levels and pulses (5018dcb), with no change to any command.
