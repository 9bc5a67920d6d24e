Both levels laid out again with TO-11 mended, and signed off
============================================================

After ``sys_rst_n`` alone each channel passed the reset value of the
configuration shadow beside it to its odu side, and the written value only
followed once the AHB side had sent ``CFG`` again (TO-11). The partition
now passes nothing to its odu side after ``sys_rst_n`` until that update
has arrived (806f814), so both levels were laid out again from synthesis.
Both whole runs gave SIGNOFF PASS, and every own check passed.

The mend
--------

In ``channel_status`` the sys side cleared ``config_loaded`` on
``sys_rst_n``, so the first load after the release sent the pins to the
odu copy as soon as the odu side was seen up. The pins carry the top's
shadow (``ahb_regs``), which ``sys_rst_n`` returns to the reset value and
which the AHB side loads again only once it sees the link up. A new flop,
``update_seen``, is cleared by ``sys_rst_n`` and set by the first
``cfg_update`` after it, and the send to the odu side waits for it. An
``odu_rst_n`` alone still loads the odu copy at once from the shadow,
which then holds the written value.

The other places where a domain that stays up takes a value from a
domain in reset were read in the RTL, along the crossing tables of both
levels' sign-off configurations: the store write pointers and failure and
alarm levels (odu to sys), the event queue pointers (both ways), the
configuration handshake of the top (ahb to sys and back), the counter
request, index and value (ahb and sys), and the status levels (sys to
ahb). Each of these either carries a level that a reset only lowers, or
has the outcome that the interface gives for that reset (a recentre,
dropped events, ``LOP`` at 0, an ERROR response). After ``ahb_rst_n``
alone the register's own reset value is loaded, as the register map says.
No other place takes a reset value into a domain that stays up. This was
worked from the RTL and is not a proof.

The test
--------

The workload run gained ``control_sys_reset_train`` (c150dbb): channel 0's
BMP client sends JC 01 (``bmp_jc`` of the source, 00 in every other case),
then 1,620 pulses of ``sys_rst_n``, 16 ``sys_clk`` cycles low and 24 high,
run over five frames, each frame's train 8 cycles later than the last.
``ALARM`` and ``LOP`` of every channel are read throughout and must be 0,
no ``ALARM_LATCH`` bit may be set, and each AU-4 must send exactly one new
pointer with NDF after the last pulse. The run lasts 4.92 ms in place of
3.68 ms.

On the RTL of c3ac4e6 (clean-signoff-9), with the new bench, the run
fails::

  BENCH FAIL: during the sys_rst_n pulses: LOP channel 2 reads 3330
  4096.6 us: 1620 sys_rst_n pulses
  BENCH FAIL: ALARM_LATCH after the sys_rst_n pulses: 114 reads 00000001, expected 00000000 under mask 0000001f
  BENCH FAIL: 1616 errors in test workload

The first message stands for 1,615 reads of ``ALARM`` or ``LOP`` that
were not 0, of which 12 are printed, and the latched bit is channel 0's
OOF. A scratch build of the same RTL with a probe of the interpreters'
levels (not part of the bench) showed channel 2 (``CONCAT_4C`` 0011) in
loss of pointer on 0x3330 twice, channel 1 (``CONCAT_16C``) on 0xFFFE
once, and channel 0 (BMP) out of frame after a byte slip. On the mended
RTL the run passes, and the other six runs are unchanged.

Release 1.4's patch was regenerated on this bench (a5ef0f2). Its bench
also clears ``LOP_LATCH`` before the pulses and checks it after them. On
the patched RTL with the channel of c3ac4e6 (built in a scratch folder
with the sign-off's Verilator command) it fails::

  BENCH FAIL: LOP_LATCH after the sys_rst_n pulses: 158 reads 0000fffe, expected 00000000 under mask ffffffff
  BENCH FAIL: LOP_LATCH after the sys_rst_n pulses: 198 reads 00003330, expected 00000000 under mask ffffffff

and with the mended channel the ECO top's seven runs pass (``signoff run
signoff/dmap_top_eco.toml --only lock,design,bench``, 90 s).

The partition's bench list now holds the decrement run as well (1dade47),
so that the partition's mutants meet the TO-9 test.

Run
---

On this machine (15 cores, 47 GB), with build/ holding clean-signoff-9's
files, whose stages were redone as their inputs changed::

  make all THREADS=12                      # at 806f814: partition 18 min, top 25 min
  signoff run signoff/dmap_channel.toml --out build/signoff/dmap_channel -j 4 --record   # at a5ef0f2
  signoff run signoff/dmap_top.toml --out build/signoff/dmap_top -j 12 --record
  make check-rules check-x check-rdc check-scan check-flat-timing check-clock THREADS=4
  make check-models check-models-faults check-ir
  make handoff
  BUILD_ROOT=build openroad -no_init -exit scripts/handoff/integration_figures.tcl

Both whole runs read the testbench of a5ef0f2. Only the partition's RTL
changed, so the layout of both tops' partition is the same: release 1.3's
``dmap_top`` and the top with release 1.4's patch. As in clean-signoff-9,
the steps of release 1.4's ECO top were not run.

Summary
-------

::

  SIGNOFF PASS dmap_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dmap_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS check-rules, check-x, check-rdc, check-scan, check-flat-timing, check-clock,
       check-models, check-models-faults, check-ir

Sign-off figures
----------------

Read from each whole run's report (``build/signoff/LEVEL/report.json``):

==============================  ===================  ========================================
figure                          dmap_channel         dmap_top
==============================  ===================  ========================================
setup slack, worst corner       +1.038 ns            +0.362 ns
hold slack, worst corner        +0.078 ns            +0.133 ns
timed / excepted endpoints      28,397 / 6,612       13,339 / 4,166
antenna nets, DRC markers       0, 0                 0, 0
LVS                             clean                clean
power, typical, workload        45.4 mW              208.1 mW (with the four partitions)
clock slew, typical             79.6 ps              132.1 ps
die area                        2,023,237 um2        10,079,152 um2
outline                         1,784.16 x 1,134.00  1,995.84 x 5,050.08 um
cells after synthesis           22,696               9,870
placed cells                    30,540               16,252
wire length                     1,451,985 um         1,674,081 um
coverage, lines / branches      98.5% / 96.9%        98.5% / 96.9%
mutants, all / control          90% / 90%            90% / 90%
bench, seven runs               92 s                 92 s
==============================  ===================  ========================================

The outline did not change. The partition's cells after synthesis rose
from 22,483 to 22,696.

Mutant survivors: partition 13, 22, 28, 93 and 95, all five argued in
runs/mutants-6.rst (28 there was 27 of clean-signoff-8). This draw holds
no mutant of the ODU1 FAS search, where clean-signoff-9's 110 lay; that
mutant is caught by the decrement run, which the partition's list now
holds, on clean-signoff-9's mutant bench (66faeed). Top 10, 23, 24, 91
and 95, the same mutants as clean-signoff-9's and argued in the same
record. For 95 (the configuration load condition stuck at 1) the
argument stands with the mend, since the send to the odu side still waits
for the update after ``sys_rst_n``; this was worked from the RTL and is not
a proof.

The top's clock slew
--------------------

The top's worst clock slew is on one ``ahb_clk`` leaf:
``clkbuf_5_31_0_ahb_clk_tap1_branch0_out`` stands at y = 2,778 um and
drives five ``u_regs`` flops at y = 3,421 to 3,455 um (``irq_enable[4]``,
``irq_status[4]``, ``config_register[75]``, ``overflow_previous`` and
``u_sys_reset_sync.stage1``), about 650 um of wire. Every other register
of the top has at most 57 ps. The limit is met, and the tree was left
as built.

Own checks
----------

- check-rules: clean at both levels (36,634 and 31,062 Metal5 shapes, 447
  and 380 trunk nets, 6,714 and 3,280 padded cells).
- check-x: 8 of 8 outputs known on the RTL, synthesized and final netlists.
- check-rdc: 0 unsafe crossings in 22,994 flop bits.
- check-scan: 4 of 4 partition chains (5,537 flops) and 19 of 19 top chains
  (24,590 flops).
- check-flat-timing: setup +0.362 ns at slow in func, hold +0.080 ns at
  fast; frame pulse 3.011 to 3.065 ns, spread 0.054 ns (limit 3.38 ns).
- check-clock: ``sys_clk`` insertion 2.693 ns, skew 0.297 ns (limits 5.1 and
  0.6 ns); the 18 clock tree paths of the top's models within 0.001 ns of
  the flat layout.
- check-ir: VDD 0.098% + 0.322% = 0.420%, VSS 0.157% + 0.291% = 0.448%
  (limit 3%).
- check-models: 296 partition and 655 top port checks at each corner and
  mode, none more than 0.010 ns optimistic; check-models-faults caught both
  planted faults.
- handoff: 22 files and the MANIFEST (checkout 9dd28dc, tree clean); the
  first 16 digits of each file's SHA-256::

    dmap_channel.gds        48ef3e57dea15a45    dmap_top.gds          12225206eda70ce5
    dmap_channel.v          b4ec528ac598c0f7    dmap_top.v            dade84464d1f589e
    dmap_channel.lef        5707c3511a5c7c05    dmap_top.lef          10ad19e1b4b9e70b
    dmap_channel_slow.lib   b16dcf13de7c937c    dmap_top_slow.lib     988f28f492de6c63
    dmap_channel_typ.lib    e26a6fa340c2ac80    dmap_top_typ.lib      28762078617e3e7f
    dmap_channel_fast.lib   623c124ba3e84714    dmap_top_fast.lib     9a2fb3e31af8fab8
    dmap_channel_slow.spef  66e288f69de7a67f    dmap_top_slow.spef    e7dd475b49876be0
    dmap_channel_typ.spef   9565d355267cbd0f    dmap_top_typ.spef     887a2d1ead2cd808
    dmap_channel_fast.spef  d19f2f4147483407    dmap_top_fast.spef    bc80680502ebf060
    dmap_channel.func.sdc   57a0b90ca4946b0e    dmap_top.func.sdc     85b0cb335b2e1148
    dmap_channel.shift.sdc  c08c1acd302fbf02    dmap_top.shift.sdc    6dd41b03d3e93817

  The partition's LEF equals clean-signoff-9's.

scripts/handoff/integration_figures.tcl printed runs/integration-figures-10.txt
on this build. It differs from clean-signoff-9's in the clock insertion
figures and the scan chains' ends, and the partition has 5,537 scan flops
in place of 5,536 (the mend adds one flop to the RTL, ``update_seen`` on
``sys_clk``).

What this run does not cover
----------------------------

No release run was made, so this build is not a declared release. The
kit's density rules were not run. The ECO top of release 1.4 was not built
on this top; its patched RTL and bench pass lock, design and bench. The
window in which the old RTL's odu copy held the reset value was not
measured. The arguments for the surviving mutants are not proofs.
