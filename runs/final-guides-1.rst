Final stage with route guides for local nets, on the clean build of f826836
===========================================================================

What was run
------------

In the clone of clean-signoff-2 (a fresh clone of f826836 whose ``make
signoff THREADS=12`` had built everything from an empty build/), after that
target had ended::

  git pull <repository> main          # to d4a4bda
  make all THREADS=12                 # 836 s: the final stage and views of
                                      # both levels; every earlier stage kept,
                                      # its inputs unchanged
  signoff run signoff/dmap_channel.toml --release \
    --out build/signoff/release-dmap_channel -j 3          # 1,856 s
  signoff run signoff/dmap_top.toml --out build/signoff/dmap_top \
    -j 12 --record                                         # 3,804 s
  make check-rules check-x check-scan check-flat-timing check-clock THREADS=3
  make check-ir
  signoff run signoff/dmap_top.toml --release \
    --out build/signoff/release-dmap_top -j 8              # 988 s
  make handoff

A first start of the top's whole run, made together with the partition's
release run, was stopped after 11 minutes: its LVS found no passing run of
the partition on the partition's new ``final.gds`` (the final stage had
streamed it again, so the file differs from the one that clean-signoff-2's
partition run had judged, in its time stamp), and its DRC and the
partition's ran together close to the machine's memory. It was started
again once the partition's release run had passed. The own checks
from check-rules to check-clock ran beside the top's whole run, at 3
threads.

What the new final stage did
----------------------------

The partition's final stage gave no net a guide, and its ``final.def`` and
``final.v`` are the same as in clean-signoff-2. At the top, the second
antenna session gave the same three gates a buffer as in clean-signoff-2,
and the two local nets their guides::

  antenna: 3 nets over the rule after the ECO
  antenna: 3 gates given a buffer
  local nets given guides: 2 antenna_buffer_net7919 antenna_buffer_net7920
  routed nets: every signal net with two terminals or more has a wire
  antenna: 0 nets over the rule after repair

Verdicts
--------

==========================================  ================================================
step                                        verdict
==========================================  ================================================
dmap_channel whole run, --record            SIGNOFF PASS, in clean-signoff-2 (same layout)
dmap_channel --release                      SIGNOFF PASS, 30 passed, 1,856 s
dmap_top whole run, --record                SIGNOFF PASS, 30 passed, 3,804 s, wrote the top's
                                            rows of runs/signoff.csv
dmap_top --release                          SIGNOFF PASS, 31 passed (levels and record among
                                            them), 988 s
check-rules                                 PASS, clean at both levels (runs/rule-report-2.rst)
check-x                                     PASS, 8 of 8 outputs known on RTL, synthesized
                                            and final netlists (306 s)
check-scan                                  PASS, 4 of 4 and 19 of 19 chains, 1,631 shift
                                            cycles, 5,469 and 24,279 scan flops (125 s)
check-flat-timing                           PASS in func and shift at slow and fast
check-clock                                 PASS
check-ir                                    PASS, VDD 0.111% + 0.284% = 0.395%, VSS 0.074% +
                                            0.274% = 0.349%, limit 3%
handoff                                     PASS, 22 files and MANIFEST (66 s)
==========================================  ================================================

Sign-off figures
----------------

==============================  ===================  ========================================
figure                          dmap_channel         dmap_top
==============================  ===================  ========================================
setup slack, worst corner       +0.988 ns            +0.631 ns
hold slack, worst corner        +0.076 ns            +0.130 ns
timed / excepted endpoints      28,003 / 7,768       13,098 / 4,184
antenna nets                    0                    0
DRC markers                     0                    0
LVS                             clean                clean
power, typical, workload        44.7 mW              204.8 mW (with the four partitions)
static IR drop, VDD / VSS       0.111% / 0.074%      0.284% / 0.274%
clock slew, typical             73.8 ps              53.6 ps
die area                        2,013,178 um2        10,033,886 um2
cells after synthesis           21,767               9,629
placed cells                    29,579               15,732
wire length                     1,421,840 um         1,635,832 um
coverage, lines / branches      98.6% / 97.3%        98.7% / 97.4%
mutants, all / control          93.3% / 85%          90% / 85%
bench, three runs               34.1 s (release)     37.2 s
==============================  ===================  ========================================

The partition's figures are those of its release run here and of its whole
run in clean-signoff-2, which are equal. The top's setup and hold slack,
power and drop equal those of clean-signoff-2's failed run on the layout
with the two open nets, to the last digit printed: the two short nets
change no worst path. The partition's mutant draw has the survivors 13,
18, 93, 95 and 103, and the top's 9, 22, 23, 90, 92 and 95, as argued in
runs/mutants-4.rst and runs/mutants-5.rst.

Own checks
----------

check-flat-timing, func: setup +0.501 ns at the slow corner (to
``scan_out[2]`` from a partition's last scan flop), hold +0.076 ns at the
fast corner (inside ``u_channel1``, the partition's own worst hold path).
Shift: setup +5.341 ns, hold +0.076 ns. Frame pulse at the four ``tx_fp``
pins::

  PASS frame pulse u_channel0/tx_fp: 3.154 ns after the sys_clk edge, limit 3.38 ns
  PASS frame pulse u_channel1/tx_fp: 3.262 ns after the sys_clk edge, limit 3.38 ns
  PASS frame pulse u_channel2/tx_fp: 3.148 ns after the sys_clk edge, limit 3.38 ns
  PASS frame pulse u_channel3/tx_fp: 3.102 ns after the sys_clk edge, limit 3.38 ns
  frame pulse spread 0.160 ns, from u_channel3 at 3.102 ns to u_channel1 at 3.262 ns

The latest arrival has 0.118 ns to its limit, against 0.195 ns in
clean-signoff-1; 2.846 ns of it is the clock tree up to the distribution
register of channel 1.

check-clock::

  sys_clk sinks: 1038 top registers, 10112 partition registers, 8 partition macro pins, 2 top macro pins
  latest   2.711 ns at u_fp_distribution.g_copy[1].copy$_DFF_PN0_/CLK
  earliest 2.296 ns at u_channel2/u_generator.filter_table[215]$_DFFE_PN0P_/CLK
  PASS sys_clk insertion 2.711 ns, limit 5.1 ns
  PASS sys_clk skew 0.415 ns, limit 0.6 ns

These flat figures are the same as those of clean-signoff-2's own checks,
which ran with the two nets on estimated wires.

Exception counts
----------------

``scripts/constraints/count_exceptions.tcl`` was run again in sta for each
level and mode on this build. The partition's counts are those of the
constraints document unchanged (7,768 at the bounds' endpoints over both
modes). The top's func counts are unchanged; in shift the ``sys_rst_n`` and
``ahb_rst_n`` bounds reach 650 and 644 endpoints (651 and 645 on
clean-signoff-1's top), so 3,408 in shift and 4,184 in all, with 13,098
timed endpoints, the figures of the top's whole run. The constraints
document gives the new table.

Hand-off manifest
-----------------

``make handoff`` (66 s) wrote build/handoff with its ``MANIFEST``, which names
the checkout's commit (d4a4bda) and calls the tree modified, since the top's
whole run had written runs/signoff.csv. Each file with the first 16 digits
of its SHA-256::

  dmap_channel.gds         e6cbfa41784a34c6
  dmap_channel.v           a2ef1568685ace98
  dmap_channel.lef         ab61539083ddf154
  dmap_channel_slow.lib    0c93a9f2e5bdeedb
  dmap_channel_typ.lib     c61b3e15f579fbdc
  dmap_channel_fast.lib    02bbe5c706d14074
  dmap_channel_slow.spef   86642bbd98fb214d
  dmap_channel_typ.spef    b393cdd1b2bc7906
  dmap_channel_fast.spef   020dc51f15d52a22
  dmap_channel.func.sdc    9f13ccfa8829661e
  dmap_channel.shift.sdc   a6f99022e831d660
  dmap_top.gds             c749e08284ff211b
  dmap_top.v               7cb3b5729aeb93ef
  dmap_top.lef             caec73540a4fab70
  dmap_top_slow.lib        ce3a6b018e12ebd5
  dmap_top_typ.lib         bd0f315630679790
  dmap_top_fast.lib        86a4eb131bdaca16
  dmap_top_slow.spef       0f7b38228efb7e14
  dmap_top_typ.spef        08d1de347ca78bdf
  dmap_top_fast.spef       d56cccdf48beb0ac
  dmap_top.func.sdc        e7fa154119d86bc9
  dmap_top.shift.sdc       534ac05b1a17cb07

The final databases: ``dmap_channel`` 6d5e75c3424f2384 and ``dmap_top`` 5d5f095ff8ed31a6. The
abstracts carry the antenna data that ``scripts/handoff/antenna.py`` adds
from the final databases. None of these files is committed.

Not run
-------

- The kit's density rules (the sign-off's default).
- The bench on an idle machine.
- One clean ``make signoff`` of d4a4bda or later, which release 1.0 needs.
