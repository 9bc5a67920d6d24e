Survivors of clean-signoff-8's mutant draws
===========================================

The whole runs of clean-signoff-8 left seven survivors in the partition's
draw (12, 13, 27, 93, 95, 103, 110) and six in the top's (10, 23, 24, 91,
95, 98). 12 and 110 were caught by checks of a4b4932. The others were read
against the RTL of 011b09f and against the interface specification and the
register map. Two change what the ports show under legal stimulus, and the
bench now catches them. The other nine change nothing that the
specification lets a test see, for the reasons below, which were worked
from the RTL and are not proofs.

How they were run
-----------------

Each level's mutant folder of clean-signoff-8 (``mutated.v`` with every
mutant, chosen at run time by ``+signoff_mutant=N``) was built again with
Verilator, with the command of its ``bench0/build.log.cmd``, the RTL of
011b09f and the new testbench. Every run was started with
``+verilator+seed+1 +verilator+rand+reset+1 +period_ns=9.645``. With
``+signoff_mutant=0`` all six runs of that bench passed at both levels.

Caught
------

======================================================  ==========  ======================================================
mutant                                                  caught by   failure
======================================================  ==========  ======================================================
top 98, ``u_channel3.u_framer.frame_clean`` inverted    workload    channel 3 B1 counted 10 of 12 errored bits
partition 103, ``client_lost`` left out of ``presync``  alarms      STM-16 not in frame at the second A1/A2 pattern after
                                                                    the ODU1 came back (``ALARM`` read 0x1C4 = 00000001)
======================================================  ==========  ======================================================

The workload run now sends B1 errors in three frames in a row on channel 3,
and the existing check that the counted B1 bits equal the bits sent covers
them. The alarms run times channel 3's ODU1 loss (six errored FAS, about
147 us out of frame) to land 30 to 79 us after its STM-16 framer found
A1/A2 again, and then requires the STM-16 in frame at the second pattern
after the ODU1 is back. Both rest on the interface's framing and
performance-monitoring rules. The alarms run keeps its length (310,378
cycles); the workload run grew by 13,039 cycles.

Not visible at the ports
------------------------

- Partition 13, ``capture_ok`` stuck at 1: the framer's in-frame state
  rises only at word 16 and never while a frame's count jumps, so when a
  pass can start at word 4341, word 4320 has already been seen in frame.
- Partition 93 and top 24, a flop never reset: the mutant keeps the flop
  clocked during reset with its input held at 0, and the synchronized
  release takes two clock edges, so the flop is 0 when reset ends. Top 24
  adds only memory reads whose data no output uses.
- Top 10 and 91, the ``fill_mark`` enable stuck at 1: both change entry 15
  alone, which then takes the value staged one cycle earlier, always AU-4
  15's staging. The extra writes are 0 and fall in rounds that send no J1
  marker.
- Top 23, ``valid_c`` stuck at 1: extra table writes in the first cycles
  after ``sys_rst_n`` raise AU-4 0's watchdog by 2 or 3 and clear one flag.
  The first store write after reset clears the count, and the AU-4 cannot
  leave AU-AIS before 64 writes.
- Partition 95, ``round_placed`` inverted: ``au_fail`` changes at most one
  round (16 cycles) earlier, with no store write between, and the
  specification does not time AU-AIS to a round.
- Partition 27 and top 95, the configuration load condition: the odu and
  sys copies end with the same configuration, loaded earlier and more
  often, which the register map allows (writes merged, the last value
  within 100 cycles). Every one-cycle ``sys_clk`` pulse is sampled, since
  ``odu_clk`` is faster than ``sys_clk``. CFG writes back to back (the
  alarms run's ENABLE clear and set) pass with 27.

Found on the way
----------------

While reading the configuration path, the shadow register beside each
partition was seen to take its reset value at ``sys_rst_n`` alone and to
be loaded into the channel's odu copy before the AHB side sends ``CFG``
again, so a grouped channel runs for some 20 to 30 cycles with no groups.
It was not simulated. doc/design_review.rst lists it as TO-11.

The alarms run is sensitive to time added before channel 0's resync: the
monitor fails there if the resync falls on a frame with generated
justifications, and the LOF checks count source frames from the run's
start. A first version of the new alarms check ran one frame later and
failed both.

The draws of clean-signoff-9
----------------------------

The whole runs of clean-signoff-9 (bench of 8dbf825) left partition 13,
22, 28, 93, 95 and 110 and top 10, 23, 24, 91 and 95. All but 22 and 110
are the mutants above under new numbers (28 was 27). Top 98 and partition
103 were caught.

- 110 had survived because the alarms run now sends channel 3 six errored
  FAS (for 103), which moved the ODU1's find one frame later and out of
  the third byte of the demapper's word, where the mutant loads column 8
  in place of 7. The decrement run now ends with five errored FAS on
  channel 3, started in an ODU1 frame whose number is a multiple of three,
  and checks the ODU1 in frame at the second intact FAS (66faeed). On the
  draw's mutant bench rebuilt with that testbench, the run passes without
  a mutant at all three start phases and fails with 110 at phase 0, the
  one committed ("1c4 reads 00000005"). The catch rests on that fixed
  phase. No whole run has read this check.
- 22, ``round_h3_a && just_neg_table[head_a]`` stuck at 1 in the new
  ``dec_row_a``: the read condition becomes "the round's snapshot is not
  AU-AIS" for a head in STOP or WAIT. Such a head has a snapshot of 0 only
  in the round after its failure, before its own visit takes the new
  snapshot, and that round sends AU-AIS from the head's AIS flag, while the
  failed entry reloads its read word from the write pointer. The extra
  read therefore changes no byte at the ports. Worked from the RTL, not
  proved.
