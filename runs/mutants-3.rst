The partition's mutant draw
===========================

The partition's configuration draws its own mutants from the partition's
modules and tests them through the top's bench. Its whole sign-off run
(channel-signoff-2) caught 24 of 30 (80%, bar 85%). Three cases were added
to the bench:

- ``ahb_rst_n`` is released just after the pointer row, and a snapshot at
  output word 8,000 must show 16 recentres and no new pointer with NDF on
  channel 0 (the recentre events held back, 21).
- At the LOF checks of the alarms run, channel 3 must show ``CI_MISMATCH``
  in ``ALARM`` and in ``ALARM_LATCH`` bit 4, since it lost its 4c group at
  ``ahb_rst_n`` while the source kept it (bit 0 of the mismatch count, 32).
- At the end of the network run, channel 2's margin goes from 63 to 59, and
  no AU-4 may justify in the next six frames (``MARGIN`` bit 2, 12).

Each new check was first run against a copy of the RTL with its mutant
applied, and failed there. ``signoff run signoff/dmap_channel.toml --only
lock,design,bench,mutants -j 4`` (tb5-mutants-1)::

  all:     90 % (at least 85), 27 of 30 caught
  control: 85 % (at least 70), 17 of 20 caught

The top's draws, run again on the same bench, are unchanged at 27 of 30
and 16 of 20. The network run's watchdog went from 28 to 36 frames, and the
three runs take 32.4 s.

Survivors, none proved equivalent:

======  ===================================================  ===============================================
number  change                                               why no run sees it
======  ===================================================  ===============================================
13      ``capture_ok`` stuck at 1                            every pointer pass is preceded by an H1 capture
                                                             in the same frame
18, 103 ``last_concat_4c``, ``last_bmp`` never reset         sys_clk runs during reset, so they already hold
                                                             the reset configuration when it ends
31      ``!seen_e`` inverted in ``stalled_e``                a stopped ODU2 drains the store to its end stop
                                                             within the 64 rounds, which recentres first
93      stage 2 of the OOF alarm synchronizer never reset    differs only after a reset with no sys_clk
                                                             edge, for one cycle
95      ``round_placed`` inverted for ``au_fail``            moves ``au_fail`` by under one round, and the
                                                             generator reads it once a round
======  ===================================================  ===============================================
