Bench of three runs, and coverage
=================================

The testbench runs ``+test=workload``, ``+test=network`` and
``+test=alarms``. ``signoff run signoff/dmap_top.toml --only
lock,design,bench`` passes all three, with 29.9 s of simulation in all
(``rtl_simulation_s``, at a machine load of about 9)::

  run       simulated  wall time  watchdog
  workload  3.42 ms    11.7 s     36 frames
  network   2.64 ms     8.9 s     28 frames
  alarms    3.06 ms     9.3 s     30 frames

The workload still reports ``channel_bytes_per_cycle`` 3.000 and
``fp_latency_cycles`` 5, and the power window ``workload_from_ns`` to
``workload_to_ns``.

The alarms run holds the long cases: STM-16 LOF and ODU1 LOF from a signal
out of frame from the start (absent before 24 and 61 frames, present after,
with TX_AIS, counter 50, the latch and the interrupt), an event queue
overflow with ``sys_clk`` stopped (35 and 37 NDFs, 32 queued, 3 and 5
counted lost), OOF after exactly four errored frames and ODU1 OOF after
exactly five errored FAS, ``ahb_rst_n`` in traffic, a stopped ODU2 and a
disabled channel. The LOF timers set its length, about 3 ms.

While it was written, the source was found to send an increment two frames
after an NDF, which the pointer rules forbid. The source now counts a new
pointer as a change before the next adjustment.

Coverage
--------

``signoff run signoff/dmap_top.toml --only coverage`` (73 s) over the three
runs::

  lines:    98.658 % (at least 90), 1765 of 1789 covered
  branches: 97.409 % (at least 90), 639 of 656 covered

No exclusion is set. Reachable but not reached: the saturation of the lost
event count (channel_status.sv:290), more than 15 generator events
pending, a generated justification at pointer 782 or 0, LOP of a
concatenation member, ``link_ok`` falling in the cycle before a round is
written, and the 32-bit counter saturation (4.3e9 events). The top's
eight-entry event queues cannot fill at the rate that the channels send,
so their overflow arms are not reached, and the reset synchronizer's
``test_mode`` arm is run only by the scan shift simulation.
