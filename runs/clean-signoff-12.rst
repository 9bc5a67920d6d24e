clean-signoff-12: counter 56 mended, both tops laid out in full
===============================================================

Counter 56 of a channel counts each pointer with NDF enabled that the
pointer generator sends. A head whose AU-4 failed between the AU-AIS
snapshot of its H1 round and its state update sent the row whole with
NDF, while the update raised the event only for a head that had not
failed, so the counter fell short (TO-12 in doc/design_review.rst). The
update now raises the event for every head in NEWPTR whose H1 round went
out without AU-AIS (b15ba56). Both levels were laid out again with that
partition: release 1.3's ``dmap_top``, and the top with release 1.4's
patch, which is now synthesized from the patched RTL and laid out in full
(``make top-eco``) in place of the functional ECO, whose route left
shorts.

The ndf_failure run
-------------------

``+test=ndf_failure`` (60049dc) takes every AU-4 of the four channels into
NORM, sends it eight pointers with NDF enabled and a new value in eight
frames in a row, and places the output frame so that the LOP of the eighth
reaches the generator while the seventh's new pointer is pending, at
another cycle of each AU-4's H1 round (channel 0 at 42,215 ns after its
A1/A2, channels 1 to 3 received 8 and 16 cycles later and 8 cycles
earlier). Each row of that frame must be a whole pointer with NDF or all
ones, and counter 56 must equal the rows with NDF that the monitor saw at
the output between two snapshots. With ``signoff run signoff/dmap_top.toml
--only lock,design,bench``:

============  ================  ===================  ==============
channel       rows with NDF     counter 56, before   counter 56,
              sent              the mend (8e8469e)   mended
============  ================  ===================  ==============
0             120               112                  120
1             126               115                  126
2             126               123                  126
3             115               110                  115
============  ================  ===================  ==============

::

  BENCH FAIL: generated NDF against the pointers with NDF sent: channel 0 counter 56 is 112, expected 120

The other seven runs pass on both RTLs, and the patched bench of release
1.4 passes its eight runs on the mended RTL. The run takes 1.56 ms of
simulated time (about 10 s). Channel 0 splits its AU-4s between whole rows
and all-ones rows for frame leads from about 42,170 to 42,260 ns; a start
that moves the framing by more than about six cycles would leave the run
without a failure inside the H1 round, which the run then reports as a
failure.

The top with release 1.4's patch
--------------------------------

The functional ECO of release 1.4 did not route on any top (runs/eco-2.rst),
and ``make signoff`` failed at its build-eco step. Since this change lays
out both levels again, the patched top is built like ``dmap_top``: the
level rules of the Makefile take ``dmap_top_eco`` with the top's scripts and
constraints (``level_block``), on the netlist that ``make eco-synth`` writes
from the patched copy (1f3fbf0). The ECO stage's rules stay in
scripts/eco_functional.mk, which the Makefile no longer includes, and the
patched top's configuration no longer has the ECO's frozen table or its
``cells_moved`` goal.

Global route at the top
-----------------------

The first top build stopped in the global route stage::

  [INFO GRT-0015] Inserted 52 diodes.
  [INFO GRT-0009] rerouting 103 nets.
  [ERROR GRT-0183] Net clknet_4_3_0_ahb_clk_tap1_branch0_out: heap underflow during 3D maze routing.

The repair's legaliser had moved a cell of a net under the clock rule,
which sent that net back to the maze route. From the same ``cts.odb`` in
scratch sessions (3 threads): unchanged, with ``-allow_congestion`` and with
``-diode_only`` the stage stopped on the same net; with the cells of the
clock rule's nets held (1,646 cells) or every clock net's cells held, the
repair ended with 0 violations. The stage now holds the cells of the clock
rule's nets through ``repair_antennas`` (6e1766d), and the partition was
built again with it.

Run
---

On a new machine (15 cores, 47 GB), from an empty build folder, at
60049dc::

  make channel THREADS=12                                  # 26 minutes
  make top THREADS=5 & make top-eco THREADS=5              # 56 minutes side by side
  signoff run signoff/dmap_channel.toml --out build/signoff/dmap_channel -j 5 --record
  signoff run signoff/dmap_top.toml --out build/signoff/dmap_top -j 5 --record
  signoff run signoff/dmap_top_eco.toml --out build/signoff/dmap_top_eco -j 5 --record
  make check-antenna-gds CHECK_LEVELS=dmap_channel ANTENNA_GDS_THREADS=3
  make check-antenna-gds CHECK_LEVELS=dmap_top ANTENNA_GDS_THREADS=3     # and with TOP_DIR=build/dmap_top_eco
  make check-rules check-x check-rdc check-scan check-flat-timing check-clock THREADS=2   # and with the -eco settings

A build of the same commit on the earlier machine, which that machine's
shutdown stopped, gave the same synthesized cells and route-stage slacks.

Layout
------

==============  ==========  ===========  ===========  ==========  ===============
level           synthesis   route        route        router      block-pin
                cells       setup (ns)   hold (ns)    violations  diodes
==============  ==========  ===========  ===========  ==========  ===============
dmap_channel    22,737      +0.949       +0.022       0           682 on 696 pins
dmap_top        9,876       -0.002       +0.050       0           981 on 984 pins
dmap_top_eco    10,394      +0.131       +0.031       0           981 on 984 pins
==============  ==========  ===========  ===========  ==========  ===============

The top's route-stage miss is one ``ahb_clk`` path (2 ps), which the final
stage's repair mends. Every block-pin diode of the partition stands on a
free site beside its pin; at both tops 753 do.

Sign-off
--------

``dmap_channel``: SIGNOFF PASS, 29 groups passed (frozen, rebuilt,
levels, faults and record not applicable), 9,434 s at ``-j 5`` beside the
top builds. Setup +0.949 ns (func, slow), hold +0.072 ns (func, fast),
clock slew 63.1 ps, IR drop VDD 0.115% and VSS 0.101%, power 45.19 mW,
0 DRC markers over 862 rules, LVS clean, 0 antenna nets. The bench's eight
runs pass and take 146 s; lines 98.5%, branches 97.2%; mutants 90% (27 of
30) and 90% in control logic, survivors 13, 22, 28, 93 and 95, the same
mutants as clean-signoff-10's.

Strict antenna count on the GDS
-------------------------------

``make check-antenna-gds`` on each level's ``final.gds``:

============================  =======  ================
GDS                           markers  KLayout
============================  =======  ================
dmap_channel                  0        813 s, 3 threads
dmap_top                      0        1,642 s, 3 threads
dmap_top_eco (patched top)    0        1,597 s, 3 threads
============================  =======  ================

Sign-off of the tops
--------------------

Each top's whole run started after the partition's had passed (the first
attempts, started beside the partition's run, failed at LVS, which reads
the partition's verdict when it starts).

``dmap_top``: SIGNOFF PASS, 30 groups passed. Setup +0.462 ns, hold
+0.105 ns, power 207.24 mW, cell area 311,790 um2, 9,870 cells after
synthesis.

``dmap_top_eco`` (the top with release 1.4's patch): the whole run ended
and recorded setup +0.703 ns, hold +0.100 ns, power 207.33 mW and 10,388
cells after synthesis in runs/signoff.csv; its verdict line was not read
before the machine was replaced, so this record does not count it as
signed off.

Own checks on both tops (``THREADS=2``, the ``-eco`` settings for the
patched top):

=====================  ======================================  ======================================
check                  ``dmap_top``                            patched top
=====================  ======================================  ======================================
check-rules            clean                                   clean
check-x                8 of 8 (RTL, synthesis, final)          8 of 8
check-rdc              0 unsafe (22,994 flop bits)             0 unsafe (23,146 flop bits)
check-scan             4 of 4 and 19 of 19 (24,590 flops)      19 of 19
check-flat-timing      setup +0.462 ns, hold +0.079 ns         setup +0.703 ns, hold +0.079 ns
frame pulse spread     2.934 to 3.101 ns (0.167 ns)            2.975 to 3.117 ns (0.143 ns)
check-clock            insertion 2.720 ns, skew 0.386 ns       insertion 2.644 ns, skew 0.265 ns
clock models           18 paths within 0.001 ns                18 paths within 0.001 ns
check-ir               VDD 0.405%, VSS 0.390% (both levels)    not run
check-models           655 port checks x 6 pass                not run
=====================  ======================================  ======================================

``make handoff TOP_DIR=build/dmap_top_eco`` wrote 22 files. A dry run of
``.ci/run`` on a clean clone of 60049dc passed 19 steps in 132 minutes
beside the layout runs.

The defect that counter 56 also counted new pointers with NDF whose row a
frame pulse elsewhere discarded was found after this layout; its mend
changes the partition, so this layout is not the one handed off
(runs/clean-signoff-13.rst).
