Rule reports of the levels of final-guides-1
============================================

``make check-rules`` ran the rule script on each level's ``final.odb`` of
final-guides-1: the build of the clean checkout of f826836
(clean-signoff-2), with the final stage and the views of both levels redone
at d4a4bda. The partition's ``final.def`` is the same as in clean-signoff-2.
The report below is the target's log, unedited except for make's own lines.
Every rule holds at both levels, and the last line of each level says
clean. The same report, with the same counts, came from clean-signoff-2's
own ``check-rules`` step on the top layout before the fix.

Report
------

::

  dmap_channel build/dmap_channel/final.odb
  PASS reserved_tracks: 36648 Metal5 shapes, every 1.680 um from 0.000
  PASS clock_trunks: 442 nets above the leaf buffers, 2689 segments held to the rule; 0 unrouted, 0 shapes off Metal4 and Metal5, 0 under width, 0 under spacing
  PASS padding: 6642 listed cells, 1 free site each side
  rule check of dmap_channel: clean, 3 rules passed
  dmap_top build/dmap_top/final.odb
  PASS reserved_tracks: 31545 Metal5 shapes, every 1.680 um from 0.000
  PASS clock_trunks: 392 nets above the leaf buffers, 1778 segments held to the rule; 0 unrouted, 0 shapes off Metal4 and Metal5, 0 under width, 0 under spacing
  PASS padding: 3163 listed cells, 1 free site each side
  rule check of dmap_top: clean, 3 rules passed

Command
  ``make check-rules`` in the clone at d4a4bda (39 s). The same script runs
  on any routed database with ``make rule-report ODB=FILE``.
