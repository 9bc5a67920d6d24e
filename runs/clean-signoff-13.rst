clean-signoff-13: counter 56 counts a pointer once its H2 byte is sent
======================================================================

A frame pulse elsewhere restarts the output frame at once, and the rows
staged for the round in flight are never sent. The pointer generator
raised counter 56's event at the head's state update in the H1 round, 23
to 33 cycles before the H2 byte left ``store_reader`` (33 - n + n / 3
cycles for AU-4 n), so a pulse in that window left a pointer with NDF
counted that never went out. The branch added for TO-12 in b15ba56 also
counted the row of a head whose H1 snapshot came just before a pulse and
whose state update fell in the pulse's own hold, since ``failed_e``
includes ``hold``.

The mend (3b1a7d0) keeps a flag for each head whose new pointer with NDF
is due in the pointer row and counts it when the output loads that head's
H2 byte (word n / 3 of the H2 round, frame pulse low). A frame pulse
elsewhere clears every flag, and a state update inside the hold raises
none. The count reaches ``channel_status`` on a port of its own
(``gen_ndf_sent``, up to three pointers a cycle), so it never meets the
generator's other events. A configuration change cannot discard a staged
row: its hold starts only outside the H1 to H3 rounds, when the engine is
past the H2 bytes.

The ndf_restart run
-------------------

``+test=ndf_restart`` (cb07345) sends 61 frame pulses elsewhere. The
first restarts steady traffic, and each later one falls in the frame that
the one before started, with the new frame's first A1 in place of output
word W, for W from 4286 to 4345. The source pointers spread the J1s over
the frame, so 8 to 16 of the 64 AU-4s have their new pointer with NDF due
in the cut row at every W; over the run 546 rows were cut before H1, 255
between H1 and H2 and 109 after H2. Counter 56 must equal the pointers
with NDF seen whole at the output, counter 55 must read 16 recentres for
each pulse, and no other pointer counter may move. The run fails unless
each pulse replaced its word W and every step cut a row that was due.

The monitor counted a pointer row only at the row's end (word 4351), so
a restart between words 4342 and 4351 lost pointers that had left whole.
It now counts those at the restart, and never counts a row whose H1 left
without its H2.

Built alone with Verilator (13.5 s of wall time, 3.93 ms simulated):

=======  ==========================  ==============
channel  counter 56 against          counter 56,
         pointers with NDF sent,     mended RTL
         RTL of 8c1fff0
=======  ==========================  ==============
0        170 for 46                  46
1        171 for 45                  45
2        170 for 40                  40
3        167 for 42                  42
=======  ==========================  ==============

::

  BENCH FAIL: channel 0: counter 56 is 170, but 46 pointers with NDF were sent

The excess (124 to 130 a channel) matches a count made 31 or 32 cycles
before the H2 byte leaves. The other eight runs pass on the mended RTL,
and ndf_failure still passes on 8c1fff0. A row cut before its H1 byte
cannot be seen at the output, so the run decides from the J1's send time
whether that row was due. It checks that rule against every H1 that did
go out, and leaves undecided the leads within about 100 to 130 cycles of
the limit.

Release 1.4's patch was regenerated so that it applies with no offset.
The patched bench passes ndf_restart, alarms and workload on the mended
RTL.

``make signoff`` side by side
-----------------------------

Run one step after another, ``make signoff`` took longer than a working
day (the partition's whole run alone takes over two hours, mostly DRC). It
now runs its steps ``SIGNOFF_JOBS`` at a time, each after the steps that
it reads (691f9fe). The partition is built alone, the tops are built and
the checks run during the partition's whole run, and each top's whole run
starts after the partition's, whose verdict the top's LVS reads. The
first side-by-side run stopped at once, because the builds of both tops
remade the partition's input hashes at the same time::

  mv: cannot stat 'build/dmap_channel/final.inputs.new': No such file or directory

The patched top is now built after the top (67948d0).

Run
---

On the machine of clean-signoff-12 (15 cores, 47 GB), from an empty
build folder::

  make channel THREADS=12                       # at 3b1a7d0's RTL, 22 minutes
  make signoff THREADS=5 SIGNOFF_JOBS=4         # clean clone of 67948d0, same build folder

The partition was built from the working tree before the commits of the
bench and of ``make signoff`` (the same RTL, flow and constraints), so
``make signoff``'s build-channel step found every stage up to date. Its
first attempt stopped on the clash of input hashes above and was started
again at 67948d0. The build steps of both tops, the partition's whole
run and the checks then passed, except check-flat-timing-eco:

::

  FAIL setup func slow: WNS -0.150 ns, TNS -0.315 ns
  worst setup path, func slow: -0.150 ns, u_regs.phase_address[2]$_DFFE_PN0P_/Q -> ahb_hrdata[12]

The patched top's final stage had repaired the AHB read path to +0.754 ns
in its own view, while every net that repair had resized lost its
extracted parasitics and was timed as a bare wire load (EST-0027). Along
the failing path a ``sg13g2_buf_1`` drove 0.171 pF with a 1.08 ns edge and
a ``sg13g2_o21ai_1`` 0.085 pF with a 1.29 ns edge. The ECO round now takes
placement estimates for the nets that repair changes and reads the
route's parasitics back for the others (630cda2). From the same routed
database the patched top then reads +0.642 ns.

``make signoff`` was stopped after the partition's whole run had started
(the run itself went on to its end), both tops' final stages were built
again at 630cda2 in the same folder, and the rest was run step by step
with the commands of ``make signoff``::

  make views LEVEL=dmap_top_eco THREADS=6; make views LEVEL=dmap_top THREADS=8
  signoff run signoff/dmap_top.toml --out build/signoff/dmap_top -j 5 --record
  signoff run signoff/dmap_top_eco.toml --out build/signoff/dmap_top_eco -j 5 --record
  make check-rules check-antenna-gds check-x check-scan check-flat-timing check-clock THREADS=3   # each top, CHECK_LEVELS=dmap_top for the GDS count
  make check-ir check-models check-models-faults; make handoff TOP_DIR=build/dmap_top_eco

So ``make signoff`` has not been seen to pass every step as one command.
The partition's whole run, check-rdc and the partition's GDS count are
those of the ``make signoff`` run at 67948d0. 630cda2 changes only the
top's ECO round.

Results
-------

Layout
~~~~~~

==============  ==========  ===========  ===========  ==========
level           synthesis   route        route        router
                cells       setup (ns)   hold (ns)    violations
==============  ==========  ===========  ===========  ==========
dmap_channel    22,615      +1.038       not read     0
dmap_top        9,876       +0.227       +0.008       0
dmap_top_eco    10,394      -0.233       +0.024       0
==============  ==========  ===========  ===========  ==========

The cell counts are the flow's (the sign-off counts 22,613 and 9,870).
The tops' route-stage figures are those that the final stage's ECO round
starts from.

Whole runs
~~~~~~~~~~

===========================  =============  =============  ==============
figure                       dmap_channel   dmap_top       dmap_top_eco
===========================  =============  =============  ==============
verdict                      SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
groups passed                29             30             30
setup (ns, func slow)        +1.038         +0.720         +0.642
hold (ns, func fast)         +0.042         +0.111         +0.121
clock slew (ps)              93.9           148.5          94.2
IR drop, worst rail          0.126%         0.291%         0.291%
power (mW)                   45.47          208.31         208.39
lines and branches           98.5%, 97.2%   98.5%, 97.1%   98.6%, 97.5%
mutants, control logic       90%, 90%       90%, 90%       90%, 90%
longest group                7,942 s        8,285 s        11,211 s
===========================  =============  =============  ==============

DRC found 0 markers and LVS was clean at every level. The
bench's nine runs took 112 s in the partition's run, 126 s at the top
and 138 s at the patched top. Surviving mutants at the patched top are
those of the top.
Surviving mutants: partition 13, 22, 29, 93 and 95, top 10, 23, 24, 91
and 95. Partition 29 is ``!acknowledge_sync`` stuck at 1 in the
configuration load condition of ``channel_status``, the class of
clean-signoff-12's 28; the others carry the numbers of clean-signoff-10's
survivors. They were not argued again for this RTL.

Own checks
~~~~~~~~~~

On the rebuilt tops (``THREADS=3``, the ``-eco`` settings of ``make
signoff`` for the patched top):

=====================  =====================================  =====================================
check                  ``dmap_top``                           patched top
=====================  =====================================  =====================================
check-rules            clean (both levels)                    clean (both levels)
check-antenna-gds      4 gate shapes at 200.3 and 200.5       0 markers
check-x                8 of 8 (RTL, synthesis, final)         8 of 8
check-scan             4 of 4 and 19 of 19 (24,662 flops)     4 of 4 and 19 of 19 (24,814 flops)
check-flat-timing      setup +0.720 ns, hold +0.042 ns        setup +0.642 ns, hold +0.042 ns
frame pulse            2.928 to 3.117 ns (spread 0.189 ns)    2.972 to 3.181 ns (spread 0.209 ns)
check-clock            insertion 2.752 ns, skew 0.420 ns      insertion 2.694 ns, skew 0.335 ns
clock models           18 paths within 0.001 ns               18 paths within 0.001 ns
check-ir               VDD 0.417%, VSS 0.389%                 VDD 0.417%, VSS 0.389%
check-models           296 and 655 port checks x 6 pass       296 and 663 port checks x 6 pass
=====================  =====================================  =====================================

From the ``make signoff`` run at 67948d0: check-rdc 0 unsafe crossings
(23,066 flop bits), the partition's GDS count 0 markers, and
check-models-faults (run again at 630cda2) caught both planted faults
(hold arc +0.050 ns, reset check +0.050 ns). The strict GDS count's four
shapes on ``dmap_top`` are the scan input of
``u_demux.gear_data[2][8]``, whose net is the port ``rx_data[58]``, at
200.5 (Ant.b on Metal2, counted to TopMetal2), and the input of the
placement buffer ``place5075`` near the east edge at 200.3 (Ant.b on
Metal4); the check lets a figure up to 220 stand. The top built at
67948d0 showed the same four. ``make handoff TOP_DIR=build/dmap_top_eco``
wrote its 22 files.
