Release 1.2 at a6ac19f
======================

Release 1.2 is commit a6ac19f. Its clean ``make signoff`` (clean-signoff-6)
gave SIGNOFF PASS at both levels and passed all 12 steps, the rule check
and the comparison of the timing models with sign-off among them, with
nothing on the pending list, so the release bars of the sign-off were run
on that build and passed at both levels.

Commands
--------

In a fresh clone of a6ac19f, with build/ empty::

  make signoff THREADS=12                                   # 11,858 s, 12 of 12 steps passed
  signoff run signoff/dmap_channel.toml --release \
    --out build/signoff/release-dmap_channel -j 4           # 1,847 s
  signoff run signoff/dmap_top.toml --release \
    --out build/signoff/release-dmap_top -j 4               # about 1,770 s

The partition's release run started when the build step had passed
(04:28 UTC), beside the partition's whole run. The top's started when the
top's whole run had ended (06:48 UTC), beside the own checks. Each release
run has its own output folder, so that the whole runs' reports stay where
``make check-ir`` and ``make check-models`` read them.

Verdicts
--------

==========================================  ======================================================
step                                        verdict
==========================================  ======================================================
build (make all)                            PASS, 2,626 s
dmap_channel whole run, --record            SIGNOFF PASS, 29 passed, 3,731 s
dmap_top whole run, --record                SIGNOFF PASS, 30 passed, 4,644 s
check-rules                                 PASS, clean at both levels (34 s)
check-x                                     PASS, 8 of 8 outputs known (366 s)
check-scan                                  PASS, 4 of 4 and 19 of 19 chains (125 s)
check-flat-timing                           PASS in func and shift at slow and fast (211 s)
check-clock                                 PASS, 2.285 to 2.841 ns, skew 0.556 ns, the slow
                                            model's sys_clk paths equal to the flat (55 s)
check-ir                                    PASS, 0.395% VDD and 0.349% VSS, limit 3%
check-models                                PASS, no port over 0.010 ns optimistic, 294
                                            partition and 652 top port checks at each
                                            of 3 corners and 2 modes (8 s)
check-models-faults                         PASS, the longer hold arc caught (+0.050 ns)
handoff                                     PASS, 22 files and MANIFEST (57 s)
dmap_channel --release                      SIGNOFF PASS, 30 passed (record among them),
                                            1,847 s
dmap_top --release                          SIGNOFF PASS, 31 passed (levels and record
                                            among them), about 1,770 s (06:48 to 07:18)
==========================================  ======================================================

The figures are in runs/clean-signoff-6.rst. Each release run's report
gives the same sign-off figures as its level's whole run, except the
bench's wall time: 37.8 s in the partition's release run and 34.8 s in
the top's.

The sign-off leaves the kit's extra DRC rules out of a release run of a
level over 10,000 cells (note: "the kit's extra rules were not run: this
is a release of over 10,000 cells"). The whole runs of clean-signoff-6 ran
the main and the extra rules at both levels with no marker. Neither level
was checked for density.

Hand-off manifest
-----------------

``make handoff`` in clean-signoff-6 wrote build/handoff with its
``MANIFEST``, which names the checkout's commit (a6ac19f) and calls the tree
clean. Each file with the first 16 digits of its SHA-256::

  dmap_channel.gds           e75197f0ff684dee
  dmap_channel.v             a2ef1568685ace98
  dmap_channel.lef           ab61539083ddf154
  dmap_channel_slow.lib      7f75fc2784b3c63c
  dmap_channel_typ.lib       9eb3dc983998fceb
  dmap_channel_fast.lib      6f8fa739857473bd
  dmap_channel_slow.spef     88fc994385840528
  dmap_channel_typ.spef      a2dfbe264ae22990
  dmap_channel_fast.spef     6a902df5d649c589
  dmap_channel.func.sdc      9f13ccfa8829661e
  dmap_channel.shift.sdc     a6f99022e831d660
  dmap_top.gds               cb74a0461cd23f0c
  dmap_top.v                 034aeb294f888ebf
  dmap_top.lef               e07846945796be86
  dmap_top_slow.lib          ce4137c74b9b8980
  dmap_top_typ.lib           b3c9507b1f507298
  dmap_top_fast.lib          80228dd9cf75a7ea
  dmap_top_slow.spef         2c94cc4bb00cf0c9
  dmap_top_typ.spef          e10daae2a90df33a
  dmap_top_fast.spef         d63242e384f1bec3
  dmap_top.func.sdc          378504a1f7c425db
  dmap_top.shift.sdc         da197ad273a920f2
  MANIFEST                   4c5a010cd2300004

The final databases are ``dmap_channel/final.odb`` 6d5e75c3 and
``dmap_top/final.odb`` 1e55687d, release 1.1's. The netlists, abstracts,
constraints and the partition's models are release 1.1's files byte for
byte (runs/release-3.rst); the GDS and parasitics differ from release 1.1's
in the date that each file carries.

What changed from release 1.1
-----------------------------

- The top's three timing models take their clock tree paths from the flat
  layout of both levels (``scripts/flat/insertion.tcl``,
  ``flow/lib/bound_model.py --flat-sinks``, ed4ac65). Release 1.1's put
  every path through a partition 0.014 to 0.038 ns late at every corner
  (runs/model-insertion-1.rst). Only those values changed.
- ``make check-clock`` compares the slow model's ``sys_clk`` paths with
  the flat insertion (a6ac19f); from d81aced it compares all 18 paths of
  the three models, and did so on this build with none over 0.001 ns
  (runs/clock-model-check-1.rst).

What stays open
---------------

Listed in the README (Open) and in the integration notes (Open items). The
models keep OpenSTA's raw checks at the three resets, which are optimistic
under sign-off's reset bounds by up to 1.55 ns (partition) and 2.60 ns
(top) at slow in func and 8.61 ns in shift; the flow from d972ad7 writes
bounded checks, but a top rebuilt over them gave a flat sys_clk skew of
0.614 ns against 0.6 ns (runs/reset-model-1.rst). The test controls and
the top's eleven unloaded AHB bits are not compared; the surviving mutants
are argued, not killed; the kit's density rules were not run; the bench
took over 40 s in both whole runs of clean-signoff-6, which shared the
machine.
