The final stage's router leftovers (fdfe700)
============================================

clean-signoff-4 failed its rule check at the top on one signal wire that
the first antenna session's router had left in a clock trunk's widened
shadow (runs/clean-signoff-4.rst). fdfe700 changes the final stage: each
antenna session takes the wires off the signal nets named in the last
routing run's report and routes them again, the antenna sessions' router
runs up to 16 iterations where it ran 4, and the stage fails when the last
report still lists a violation (``flow/lib/router_clean.sh``).

Run
---

A copy of the clean build of 6be375d, whose databases and views are the
same files as clean-signoff-4's, moved to fdfe700 and rebuilt with ``make
all THREADS=12``. Only the final stage and the views of each level ran
again, since only their inputs changed.

The partition
-------------

Its antenna sessions had left no violation before, and the rebuilt
``final.odb`` (6d5e75c3), DEF and the three timing models are the same
files as clean-signoff-4's; the GDS differs by its date stamp. The stage's
last line::

  router_clean: no violation left in build/dmap_channel/reports/antenna_drc.rpt

The top
-------

The first antenna session's router ran on past its 4th iteration and
cleared the violation at its 5th (1,330, 83, 61, 1, 1, 0); the second
session repaired the last four antenna nets as before and ended at 0::

  antenna: 0 nets in a violation left by the last routing run (build/dmap_top/reports/eco_drc.rpt)
  antenna: 0 nets in a violation left by the last routing run (build/dmap_top/reports/antenna_drc.rpt)
  router_clean: no violation left in build/dmap_top/reports/antenna_drc.rpt

``make check-rules`` on the rebuilt databases::

  PASS reserved_tracks: 36648 Metal5 shapes, every 1.680 um from 0.000
  PASS clock_trunks: 442 nets above the leaf buffers, 2689 segments held to the rule; 0 unrouted, 0 shapes off Metal4 and Metal5, 0 under width, 0 under spacing
  PASS padding: 6642 listed cells, 1 free site each side
  rule check of dmap_channel: clean, 3 rules passed
  PASS reserved_tracks: 30659 Metal5 shapes, every 1.680 um from 0.000
  PASS clock_trunks: 379 nets above the leaf buffers, 1588 segments held to the rule; 0 unrouted, 0 shapes off Metal4 and Metal5, 0 under width, 0 under spacing
  PASS padding: 3163 listed cells, 1 free site each side
  rule check of dmap_top: clean, 3 rules passed

The leftover-net path of the antenna session (a report naming a net) did
not run here, since the 16 iterations cleared the violation first. The
stage's check was seen to fail on clean-signoff-4's report (``make
check-router-faults``).

Sign-off of the rebuilt build
-----------------------------

Both whole runs were started side by side with ``--record`` in the
scratch checkout (its runs/signoff.csv is not committed), while the top's
release run of clean-signoff-4 ran too::

  signoff run signoff/dmap_channel.toml --out build/signoff/dmap_channel -j 4 --record
  signoff run signoff/dmap_top.toml --out build/signoff/dmap_top -j 8 --record

The partition's gave SIGNOFF PASS dmap_channel (29 passed, 4,081 s). The
top's gave SIGNOFF FAIL with 27 passed, and its three failures are the
machine's and the order's, not the layout's:

- drc: ``klayout exited with -9``. The kernel's log shows three KLayout
  processes killed for want of memory (11 to 16 GB each) while the three
  runs' DRC decks ran at once on the 47 GB machine.
- lvs (``inside/dmap_channel``) and levels: "no run of its own has judged
  this GDS". The rebuilt partition GDS differs from the old one by its
  date stamp, and the partition's own run had not ended when the top's
  reached these items. For the same reason the top's power figure left the
  partitions out (25.6 mW).

Its timing, electrical, antenna, routing, grid and every other group
passed, with setup +0.495 ns (0.494986 against clean-signoff-4's
0.495009) and hold +0.116 ns, and the other recorded figures equal to
clean-signoff-4's. The own checks on this build::

  PASS compare models (12 of 12 corner-modes at both levels, 294 and 652 port checks each)
  PASS sys_clk insertion 2.841 ns, limit 5.1 ns
  PASS sys_clk skew 0.556 ns, limit 0.6 ns
  PASS setup func slow: WNS 0.495 ns; hold func slow 0.176 ns; setup func fast 2.503 ns; hold func fast 0.076 ns
  PASS setup shift slow: WNS 5.341 ns; hold 0.176 ns; setup shift fast 8.095 ns; hold 0.076 ns
  frame pulse spread 0.065 ns, from u_channel3 at 3.161 ns to u_channel2 at 3.225 ns

The top's failed groups were run again, one run at a time, each with its
own output folder, after the partition's run had ended:

::

  signoff run signoff/dmap_top.toml --only lvs,levels,power --out build/signoff/fix-top-lvs -j 6
  PASS  power        5 of 5 items passed, 256 s
  PASS  lvs          11 of 11 items passed, 380 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PARTIAL dmap_top (not signed off): 3 passed

The power figure is 204.6 mW with the four partitions, as in
clean-signoff-4.

::

  signoff run signoff/dmap_top.toml --only drc --out build/signoff/fix-top-drc -j 8
  PASS  drc          3 of 3 items passed, 4058 s
  SIGNOFF PARTIAL dmap_top (not signed off): 1 passed

So every group of the top's sign-off has passed on this build, but in
separate runs, which is not a signed-off result. Release 1.1 needs one clean
``make signoff`` of fdfe700 or later. Two DRC decks of the top at once fit
in memory here; three did not.
