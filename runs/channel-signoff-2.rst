dmap_channel, second sign-off run
=================================

``signoff run signoff/dmap_channel.toml --out build/signoff/dmap_channel-2
-j 6`` on the final database and GDS of channel-final-2 took 53 minutes,
nearly all of it in the kit's DRC deck, beside which the other checks ran.
Verdict::

  SIGNOFF FAIL dmap_channel (not signed off): 27 passed; failed: mutants,
  record; not applicable: frozen, rebuilt, levels, goals, faults

Every layout check passed. The routing check found no router marker, open
or short, the deck ran 862 rules with no marker, and the electrical check
found a buffer at every port. The bench, coverage, the gate-level
simulation, power and IR drop ran, now that the configuration lists the
top's small memory.

Timing, slow corner with 1.12 times the extracted capacitance, fast corner
with 0.88 times, 5% derates:

=====  ======  ===========  ==========
mode   corner  setup (ns)   hold (ns)
=====  ======  ===========  ==========
func   slow    1.024        0.167
func   typ     2.194        0.092
func   fast    2.475        0.050
shift  slow    5.961        0.167
shift  typ     7.494        0.092
shift  fast    8.287        0.050
=====  ======  ===========  ==========

No endpoint misses, so TNS is 0 in every mode and corner. The worst hold
is a chain link inside the interpreter::

  hold/func/fast_1p32V_m40C pass 0.050392 ns (at least 0),
  u_interpreter.decode_value[1]$_DFF_P_/Q to u_interpreter.ring_last[0]$_DFF_PN0_/SCD

=========================  =================  =================
figure                     channel-signoff-1  channel-signoff-2
=========================  =================  =================
worst setup                1.009 ns           1.024 ns
worst hold                 0.032 ns           0.050 ns
clock_latency_ns           1.713              1.669
clock_skew_ns              0.311              0.335
port_skew_ns               0.118              0.113
clock slew                 74.8 ps            81.4 ps
placed cells               28,113             28,246
cell area                  585,128 um2        585,781 um2
utilisation                57.5%              57.5%
signal wire                1,383,297 um       1,390,766 um
router markers             1                  0
DRC markers                1 (M2.b)           0
ports met by logic         86                 0
power                      not run            44.29 mW
IR drop, VDD and VSS       not run            0.084% and 0.065%
=========================  =================  =================

What failed
-----------

``mutants``: 24 of 30 mutants of the partition's RTL were caught (80%,
bar 85%), one was proved equivalent and two were set aside. The six
survivors are in ``build/signoff/dmap_channel-2/mutants/mutants.csv``:
``u_status.margin_pin[2]`` stuck at 1, ``u_interpreter.capture_ok`` stuck at
1, ``u_generator.last_concat_4c`` never reset, the ``recentre_count`` test of
``u_status.generator_ready`` inverted, ``!seen_e`` of
``u_generator.stalled_e`` inverted, and bit 0 of
``u_interpreter.next_mismatch`` stuck at 0. They are gaps of the bench, not
of the layout, and stand open until the bench has tests for them.

``record``: ``runs/signoff.csv`` had no row for the partition. A second
run on the same database and GDS, ``--out build/signoff/dmap_channel-3
--record`` (47 minutes), wrote its 18 figures there, with the same values
as above, and ended::

  SIGNOFF FAIL dmap_channel (not signed off): 27 passed; failed: mutants;
  not applicable: frozen, rebuilt, levels, goals, faults, record

Not checked
-----------

The kit's density rules (``density was not checked``), the inside of the
store macros, and flat timing of the partition with the top, which has no
routed database yet.

Recorded run
------------

``signoff run signoff/dmap_channel.toml --out build/signoff/dmap_channel-3
-j 6 --record`` on the same database, GDS and RTL wrote runs/signoff.csv
and gave the same verdict, with mutants the only failing check (24 of 30
again; the same six survivors). The bench cases that catch three of them
came after this run (runs/mutants-3.rst).
