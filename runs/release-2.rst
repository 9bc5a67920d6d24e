Release 1.0 at 92b13ca
======================

Release 1.0 is commit 92b13ca. Its clean ``make signoff`` (clean-signoff-3)
gave SIGNOFF PASS at both levels and passed every own check, with nothing
on the pending list, so the release bars of the sign-off were run on that
build and passed at both levels.

Commands
--------

In a fresh clone of 92b13ca, with build/ empty::

  make signoff THREADS=12                                   # 10,208 s, 10 of 10 steps passed
  signoff run signoff/dmap_channel.toml --release \
    --out build/signoff/release-dmap_channel -j 8           # 1,081 s
  signoff run signoff/dmap_top.toml --release \
    --out build/signoff/release-dmap_top -j 8               # 1,173 s

Each release run has its own output folder, so that the whole runs'
reports stay where ``make check-ir`` reads them. The top's release run
found the partition's passing runs on the same ``final.gds`` file under
build/signoff, and compared its figures with runs/signoff.csv as the whole
runs had recorded it.

Verdicts
--------

==========================================  ======================================================
step                                        verdict
==========================================  ======================================================
build (make all)                            PASS, 2,571 s
dmap_channel whole run, --record            SIGNOFF PASS, 29 passed, 2,814 s
dmap_top whole run, --record                SIGNOFF PASS, 30 passed, 3,943 s
check-rules                                 PASS, clean at both levels
check-x                                     PASS, 8 of 8 outputs known (340 s)
check-scan                                  PASS, 4 of 4 and 19 of 19 chains (118 s)
check-flat-timing                           PASS in func and shift at slow and fast (263 s)
check-clock                                 PASS, 2.296 to 2.711 ns, skew 0.415 ns (60 s)
check-ir                                    PASS, 0.395% VDD and 0.349% VSS, limit 3%
handoff                                     PASS, 22 files and MANIFEST (67 s)
dmap_channel --release                      SIGNOFF PASS, 30 passed (record among them),
                                            1,081 s
dmap_top --release                          SIGNOFF PASS, 31 passed (levels and record
                                            among them), 1,173 s
==========================================  ======================================================

The figures are in runs/clean-signoff-3.rst. Each release run's report
gives the same figures as its level's whole run (99 in the partition's,
106 in the top's), except the bench's wall time. Two of their
notes bear on what was checked (the top's bench took 44.4 s, the partition's 41.7 s)::

  note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
  note: the kit's extra rules were not run: this is a release of over 10,000 cells

The sign-off leaves the kit's extra DRC rules out of a release run of a
level over 10,000 cells. The whole runs of clean-signoff-3 ran the main and
the extra rules at both levels with no marker, and printed no such note.

Hand-off manifest
-----------------

``make handoff`` in clean-signoff-3 wrote build/handoff with its
``MANIFEST``, which names the checkout's commit (92b13ca) and calls the tree
clean. Each file with the first 16 digits of its SHA-256::

  dmap_channel.gds         f339cd1e55960aad
  dmap_channel.v           a2ef1568685ace98
  dmap_channel.lef         ab61539083ddf154
  dmap_channel_slow.lib    0c93a9f2e5bdeedb
  dmap_channel_typ.lib     c61b3e15f579fbdc
  dmap_channel_fast.lib    02bbe5c706d14074
  dmap_channel_slow.spef   ba57ad674d3bc284
  dmap_channel_typ.spef    a76a6f9ba202e351
  dmap_channel_fast.spef   841fdd89411efaa0
  dmap_channel.func.sdc    9f13ccfa8829661e
  dmap_channel.shift.sdc   a6f99022e831d660
  dmap_top.gds             fec30b6043a23547
  dmap_top.v               7cb3b5729aeb93ef
  dmap_top.lef             caec73540a4fab70
  dmap_top_slow.lib        ce3a6b018e12ebd5
  dmap_top_typ.lib         bd0f315630679790
  dmap_top_fast.lib        86a4eb131bdaca16
  dmap_top_slow.spef       bd1444bd54fa48a0
  dmap_top_typ.spef        ac6b0c680f935b6f
  dmap_top_fast.spef       ae42b2eba3e4e74e
  dmap_top.func.sdc        e7fa154119d86bc9
  dmap_top.shift.sdc       534ac05b1a17cb07

The final databases: ``dmap_channel`` 6d5e75c3424f2384 and ``dmap_top``
5d5f095ff8ed31a6. Against final-guides-1 only the GDS and SPEF hashes
differ, by their date stamps (runs/clean-signoff-3.rst). None of these
files is committed: ``make signoff`` of 92b13ca writes them again.

Open at release
---------------

The release bars passed with nothing pending. These items stay open, as
listed in the README and the integration notes: the surviving mutants
argued from the RTL (partition 13, 18, 93, 95, 103; top 9, 22, 23, 90, 92,
95), the bench's wall time over 40 s with its three runs side by side, the
top timing model's optimism at registered inputs and in hold on
``ahb_hrdata`` (runs/liberty-compare-3.rst), and the kit's density rules,
which were not run.
