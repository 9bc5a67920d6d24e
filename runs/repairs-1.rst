Defects TO-1 to TO-6 on the RTL of release 1.3 and on the mended RTL
===================================================================

The defects of doc/design_review.rst, section "Defects found before
tape-out", were mended in the RTL, and each got a test: the bench runs
``+test=pointers`` (TO-1, TO-3), ``+test=framing`` (TO-2, TO-5, with the
monitor's check of every pointer row in every run) and ``+test=alignment``
(TO-4), the network run's check that an NDF in LOP is not taken (TO-1), and
``make check-rdc`` (TO-6).

Run
---

The testbench and the check of the mended tree (main after the merge of the
repairs), once with ``rtl/`` taken back to release 1.3's (commit 11aafb6),
in a scratch clone::

  git checkout 11aafb6 -- rtl
  signoff run signoff/dmap_top.toml --only design,bench -j 2 --out build/signoff/old-rtl-bench
  make check-rdc

and once on the mended RTL in the whole sign-off run of each level
(runs/clean-signoff-8.rst).

Results
-------

On the RTL of release 1.3 the bench fails 4 of its 6 runs::

  FAIL  bench        7 of 11 items passed, 152 s
  run.test=network    BENCH FAIL: received NDF in LOP: channel 2 counter 52 is 1, expected 0
  run.test=framing    BENCH FAIL: 751316.6 ns: channel 3 AU-4 0: pointer row 6a 9b 9b ff ff ff H3 ff ff ff
                      is neither a whole pointer nor all ones (204 failures)
  run.test=alignment  BENCH FAIL: 974386.1 ns: channel 3 AU-4 9 offset 619: payload 95 j1 0, expected ab j1 0
                      (frame 6 byte 2318) (85 failures)
  run.test=pointers   BENCH FAIL: pointer step 7 LOP: channel 0 reads 0010, expected 001e under mask ffff
                      BENCH FAIL: pointer step 7 LOP: channel 2 reads 1110, expected 0000 under mask ffff
                      BENCH FAIL: received NDF taken in NORM, none in LOP: channel 0 counter 52 is 17, expected 14
                      BENCH FAIL: 1546633.6 ns: channel 1 AU-4 1: J1 04 flag 1 at new pointer 290, expected 91 flag 1
                      (69 failures)
  run.test=workload, run.test=alarms  BENCH PASS

and the crossing check::

  rdc dmap_top: 22665 flop bits, 12851 reset sources, 298 unsafe crossings, 0 trace failures
  FAIL rdc dmap_top

On the mended RTL::

  rdc dmap_top: 22990 flop bits, 13148 reset sources, 0 unsafe crossings, 0 trace failures
  PASS rdc dmap_top

and the same check on release 1.4's patched RTL gives 0 unsafe crossings
(23,142 flop bits).
