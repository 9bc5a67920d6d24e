Second mutant run
=================

``signoff run signoff/dmap_top.toml --only mutants -j 3`` on the bench of
three runs (workload, network, alarms) took 18 minutes. Both draws pass
their bars::

  all:     90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
  control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

=======  =========  =========
draw     mutants-1  mutants-2
=======  =========  =========
all      20 of 30   27 of 30
control  14 of 20   16 of 20
=======  =========  =========

The survivors of the first run were caught by cases added to the bench: a
BMP channel in the workload (27), a 4c group that justifies in both
directions (3), NJO data in each byte lane (11, 6), single JC copies in
error (12), OOF after exactly four errored frames and none after three (4),
and an event queue overflow with ``sys_clk`` stopped (28, 91).

Survivors
---------

None of these was proved equivalent. Each is believed to change no output,
for the reason given, and stays a survivor.

======  =================================================  =====================================================
number  change                                             why no run sees it
======  =================================================  =====================================================
9, 92   store_reader.sv:86, ``fill_mark`` loads every      the AU-4 in question is staged in the cycle before
        cycle                                              the copy, so the flop always holds its own J1 flag
22      pointer_generator.sv:373, ``valid_c`` stuck at 1   matters only in the first cycle after reset, while
                                                           the registers it qualifies are still reset
23      store_reader.sv:38, ``rd_en_even`` not reset       ``read_valid`` is reset, so the enable falls at the
                                                           first edge and a read in reset changes nothing
90, 95  channel_status.sv:141 and 110, configuration       the pins change only when the top loads them, so the
        loaded continuously                                values are the same, only sooner
101     opu1_demapper.sv:263, NJO lane loop ignores        the lane classes are computed again from a column
        ``pin_valid``                                      that has not moved
======  =================================================  =====================================================

The row ``dmap_top:mutants:all`` left signoff/pending, since nothing fails
under it any more.
