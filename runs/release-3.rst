Release 1.1 at 4d04ae6
======================

Release 1.1 is commit 4d04ae6. Its clean ``make signoff`` (clean-signoff-5)
gave SIGNOFF PASS at both levels and passed all 12 steps, the rule check
and the comparison of the timing models with sign-off among them, with
nothing on the pending list, so the release bars of the sign-off were run
on that build and passed at both levels.

Commands
--------

In a fresh clone of 4d04ae6, with build/ empty::

  make signoff THREADS=12                                   # 9,493 s, 12 of 12 steps passed
  signoff run signoff/dmap_channel.toml --release \
    --out build/signoff/release-dmap_channel -j 4           # 1,406 s
  signoff run signoff/dmap_top.toml --release \
    --out build/signoff/release-dmap_top -j 4               # 1,885 s

The partition's release run started when the build step had passed
(00:21 UTC), beside the partition's whole run. The top's started when the
top's whole run had ended and written runs/signoff.csv (02:03 UTC), beside
the own checks. Each release run has its own output folder, so that the
whole runs' reports stay where ``make check-ir`` and ``make check-models``
read them. The top's release run found the partition's passing run on the
same ``final.gds`` under build/signoff and compared its figures with
runs/signoff.csv as the top's whole run had recorded it.

Verdicts
--------

==========================================  ======================================================
step                                        verdict
==========================================  ======================================================
build (make all)                            PASS, 1,987 s
dmap_channel whole run, --record            SIGNOFF PASS, 29 passed, 2,667 s
dmap_top whole run, --record                SIGNOFF PASS, 30 passed, 4,013 s
check-rules                                 PASS, clean at both levels (31 s)
check-x                                     PASS, 8 of 8 outputs known (312 s)
check-scan                                  PASS, 4 of 4 and 19 of 19 chains (112 s)
check-flat-timing                           PASS in func and shift at slow and fast (242 s)
check-clock                                 PASS, 2.285 to 2.841 ns, skew 0.556 ns (57 s)
check-ir                                    PASS, 0.395% VDD and 0.349% VSS, limit 3%
check-models                                PASS, no port over 0.010 ns optimistic, 294
                                            partition and 652 top port checks at each
                                            of 3 corners and 2 modes (9 s)
check-models-faults                         PASS, the longer hold arc caught (+0.050 ns)
handoff                                     PASS, 22 files and MANIFEST (70 s)
dmap_channel --release                      SIGNOFF PASS, 30 passed (record among them),
                                            1,406 s
dmap_top --release                          SIGNOFF PASS, 31 passed (levels and record
                                            among them), 1,885 s
==========================================  ======================================================

The figures are in runs/clean-signoff-5.rst. Each release run's report
gives the same figures as its level's whole run (99 in the partition's,
106 in the top's), except the bench's wall time: 36.2 s in the partition's
release run and 35.3 s in the top's, so neither printed the note on slow
gatesim and mutants.

The sign-off leaves the kit's extra DRC rules out of a release run of a
level over 10,000 cells (note: "the kit's extra rules were not run: this
is a release of over 10,000 cells"). The whole runs of clean-signoff-5 ran
the main and the extra rules at both levels with no marker. Neither level
was checked for density.

Hand-off manifest
-----------------

``make handoff`` in clean-signoff-5 wrote build/handoff with its
``MANIFEST``, which names the checkout's commit (4d04ae6) and calls the tree
modified (runs/signoff.csv, rewritten by the top's whole run with
``--record``; the rewrite is committed after the run). Each file with the
first 16 digits of its SHA-256::

  dmap_channel.gds           ec53ddc9f8c3c22e
  dmap_channel.v             a2ef1568685ace98
  dmap_channel.lef           ab61539083ddf154
  dmap_channel_slow.lib      7f75fc2784b3c63c
  dmap_channel_typ.lib       9eb3dc983998fceb
  dmap_channel_fast.lib      6f8fa739857473bd
  dmap_channel_slow.spef     ecfff2c5aa25a355
  dmap_channel_typ.spef      340bd663651a4d07
  dmap_channel_fast.spef     bac879bb07e52553
  dmap_channel.func.sdc      9f13ccfa8829661e
  dmap_channel.shift.sdc     a6f99022e831d660
  dmap_top.gds               66ee9b476cdc2d69
  dmap_top.v                 034aeb294f888ebf
  dmap_top.lef               e07846945796be86
  dmap_top_slow.lib          8c938e1f7cd15b2e
  dmap_top_typ.lib           a1ab92e4bcec84d7
  dmap_top_fast.lib          4c1c1edfec02e7e2
  dmap_top_slow.spef         c73d57cd6f0cb1de
  dmap_top_typ.spef          7660b662cee1919c
  dmap_top_fast.spef         6b768d463f68a4b8
  dmap_top.func.sdc          378504a1f7c425db
  dmap_top.shift.sdc         da197ad273a920f2

The final databases are ``dmap_channel/final.odb`` 6d5e75c3 and
``dmap_top/final.odb`` 1e55687d. The partition's netlist, abstract and
constraints are the files of release 1.0 (runs/release-2.rst); its GDS and
parasitics differ in the date that each file carries. Its models are those
of release 1.1's model generation, first written in liberty-compare-4.

What changed from release 1.0
-----------------------------

- Timing models (``flow/lib/timing_model.tcl``, ``flow/lib/bound_model.py``):
  the derates inside the setup, hold and clock-to-output values, a
  shortest-path arc beside the longest at each output, clock tree paths
  over register and memory clock pins only; each file's ``comment`` and
  the ``MANIFEST`` say that the model was edited after OpenSTA wrote it.
  ``make check-models`` compares both levels at every corner and mode, port
  by port (runs/liberty-compare-4.rst).
- The top, built again over the partition's new models, with an ECO that
  repairs slew and capacitance with 15% to spare and buffers memory pins
  from 0.45 ns: setup +0.495 ns, hold +0.116 ns (release 1.0: +0.631 and
  +0.130 ns); ``sys_clk`` 2.285 to 2.841 ns, skew 0.556 ns (release 1.0:
  2.296 to 2.711 ns, 0.415 ns); 15,771 placed cells (39 more).
- The final stage routes again the signal nets that the last routing run
  left in a violation, gives the router 16 iterations, and fails when a
  violation is left (``flow/lib/router_clean.sh``, runs/clean-signoff-4.rst,
  runs/final-router-1.rst).

What stays open
---------------

Listed in the README (Open) and in the integration notes (Open items):
inputs that no mode times against a clock and the top's eleven unloaded AHB
bits are not compared with sign-off; the top model's ``sys_clk`` minimum
clock tree path is 0.036 ns over the flat earliest insertion; the
surviving mutants are argued, not killed; the kit's density rules were not
run.
