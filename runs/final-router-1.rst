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
