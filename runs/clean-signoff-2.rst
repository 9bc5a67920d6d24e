make signoff from a clean checkout of f826836
=============================================

Run
  A fresh clone of f826836 (the trunk-layer flow of 0b74c91 and the
  records after it), with build/ empty, on this machine's 15 cores::

    make signoff THREADS=12

  Wall time 9,902 s (2 h 45 min). The target built both levels to GDS and
  views, ran the whole sign-off of each level with ``--record``, then the
  project's own checks and ``make handoff``.

Summary
-------

The summary of the target, with the step times::

  PASS build (2344 s)
  PASS signoff-dmap_channel (3005 s)
    SIGNOFF PASS dmap_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  FAIL signoff-dmap_top (3747 s)
    FAIL  parasitics   0 of 3 items passed, 50 s
    FAIL  routing      5 of 6 items passed, 368 s
    FAIL  lvs          10 of 11 items passed, 534 s
    SIGNOFF FAIL dmap_top (not signed off): 27 passed; failed: routing, lvs, parasitics; not applicable: frozen, rebuilt, faults, record
  PASS check-rules (30 s)
  PASS check-x (292 s)
  PASS check-scan (98 s)
  FAIL check-flat-timing (243 s)
  FAIL check-clock (71 s)
  PASS check-ir (1 s)
  PASS handoff (71 s)

The partition is signed off. The top is not: two of its nets have no
wire. The rule check is clean at both levels, so the clock trunk findings
of clean-signoff-1 are gone.

The top's failure
-----------------

The sign-off's routing, LVS and parasitics checks name the same two nets::

  fail opens: 2 of 14700 signal nets open: antenna_buffer_net7920 (rx_data[82]$_DFF_P_/D on Metal1
    at 79.608 383.900 um does not reach antenna_buffer7923/X), antenna_buffer_net7919
    (u_demux.gear_data[3][20]$_DFF_P_/D on Metal1 at 72.888 708.980 um does not reach antenna_buffer7922/X)
  fail slow_1p08V_125C: 2 of 14686 loaded nets have no or partial parasitics (unrouted or open?):
    antenna_buffer_net7919, antenna_buffer_net7920

The flat timing and clock checks stop on the same two drivers ("2 loaded
drivers have no parasitics"), so their figures rest on estimated wires and
they fail, as they must.

Cause. The second antenna session of the final stage found 3 nets over
the rule and gave each gate a buffer of size 8 beside it
(``insert_buffer`` inside ``global_route -start_incremental``). In the
final database, two of the three new nets, from the buffer's output to the
flip-flop's D pin, have neither a wire nor a route guide; the third has 6
guides and is routed. Both pins of each of the two nets lie in one global
routing cell (7.2 um square): the incremental global route gave such a
local net no guide, and the detailed router then left it without a wire
and reported 0 violations. The trial build trunk-layers-1 gave 6 gates a
buffer in the same session, and all 6 nets spanned two cells or more.

Why this layout differs from trunk-layers-1. Both builds read the same
synthesized netlist, floorplan and grid (their DEFs are equal), but their
global placements of the top differ (``HPWL 1.447786e+06`` against
``1.447785e+06`` after the first timing-driven repair, at iteration 230).
The top's global placement is repeatable: run again twice from this run's
``pdn.odb`` at 4 threads, it wrote a ``gplace.odb`` equal byte for byte to
this run's, made at 12. The global placement of trunk-layers-1 was stale.
It had been made on the earlier build, with the partition's timing models of
be0132b, since the top's stages after the floorplan did not count the
partition's views among their inputs: the floorplan ran again on the new
views but wrote the same database, so the top's grid and placement were
kept, although the timing-driven placement and the repairs read the
partition's models. The partition's ``final.def`` and ``final.v`` are equal
in both builds. The stage inputs are corrected in a later commit (see
runs/final-guides-1.rst).

Fix (d4a4bda). ``flow/lib/guides.tcl`` gives every signal net that has two
terminals or more, no wire and no guide, guides on Metal1 to Metal3 over the
cells that its pins span, after each incremental global route of the final
stage (ECO and antenna sessions), and each of those sessions stops with an
error when a signal net of two terminals or more has no wire after the
detailed route. Run on this run's ``final.odb`` of the top, the check
stops with::

  unrouted nets: 2: antenna_buffer_net7919 antenna_buffer_net7920

and on the partition's and on trunk-layers-1's ``final.odb`` it passes.

Sign-off figures
----------------

==============================  ===================  ========================================
figure                          dmap_channel         dmap_top (not signed off)
==============================  ===================  ========================================
setup slack, worst corner       +0.988 ns            +0.631 ns
hold slack, worst corner        +0.076 ns            +0.130 ns
timed / excepted endpoints      28,003 / 7,768       13,098 / 4,184
DRC markers (862 rules)         0                    0
LVS                             clean                2 opens
power, typical, workload        44.7 mW              204.8 mW (with the four partitions)
static IR drop, VDD             0.111%               0.284%
clock slew, typical             73.8 ps              53.6 ps
die area                        2,013,178 um2        10,033,886 um2
coverage, lines / branches      98.6% / 97.3%        98.7% / 97.4%
mutants, all / control          93.3% / 85%          90% / 85%
bench, three runs               34.7 s               36.2 s
==============================  ===================  ========================================

Own checks
----------

==================  ===========================================================================
check               result
==================  ===========================================================================
check-rules         PASS at both levels. Reserved tracks 36,648 and 31,545 Metal5 shapes;
                    clock trunks 442 and 392 nets, 2,689 and 1,778 segments, 0 shapes off
                    Metal4 and Metal5; padding 6,642 and 3,163 cells
check-x             PASS: RTL, synthesized and final netlists, 8 of 8 outputs known
check-scan          PASS: 4 of 4 partition chains and 19 of 19 top chains
check-flat-timing   FAIL on the two unrouted nets. On estimated wires for those two: func
                    setup +0.501 ns (slow), hold +0.076 ns (fast); frame pulse 3.102 to
                    3.262 ns, limit 3.38 ns, spread 0.160 ns
check-clock         FAIL on the same two nets. sys_clk insertion 2.711 ns, skew 0.415 ns
check-ir            PASS: VDD 0.395%, VSS 0.349%, limit 3%
handoff             PASS (its MANIFEST names d4a4bda: the clone had been moved to the fix
                    while the step ran; the views are those of this build)
==================  ===========================================================================

What followed
-------------

The fix was committed, the clone moved to d4a4bda, and ``make all
THREADS=12`` redid the final stage and the views of both levels on this
build, every earlier stage being unchanged in its inputs. The whole run of
the top and the release runs on that build are in runs/final-guides-1.rst.
