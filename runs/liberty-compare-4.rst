Timing models against sign-off at every corner, mode and port (release 1.1)
===========================================================================

This record compares the timing models of both levels with sign-off, port by
port, at the slow, typical and fast corners and in the func and shift modes,
before and after the model's generation was changed (commits aae8be7,
3e535cb and 3c3f986). It also gives the cause of the 0.347 ns difference
between the top model's ``sys_clk`` minimum clock tree path and the flat
clock check's earliest insertion (liberty-compare-3, clean-signoff-3).

Method
------

The per-interface tables below were printed from the comparison's logs by
``scripts/handoff/model_summary.py``.

``make check-models`` (``scripts/handoff/compare_models.py``) times each
model in OpenROAD's timer, the one sign-off uses, as a chip would: a wrapper
netlist with the model as its only instance; the level's clocks, periods and
uncertainty, propagated; the level's drivers (``sg13g2_buf_4``) on every
input and its 20 fF loads on the outputs; the level's 5% derates on
everything except the model (``set_timing_derate -cell_delay 1.0`` on the
instance); and at each port the constraint as sign-off applied it (the
input's arrival at the port, the output's external delay that gives
sign-off's required time, both read from the level's own session of
``flow/lib/timing_model.tcl``, since sign-off's port budgets count from a
register inside the level). Each port's worst setup and worst hold slack,
over rise and fall, is set against the reference: sign-off's slack where
its report names the port on the port's worst path, and otherwise the
level's own OpenSTA session on the routed database with the same
constraints, parasitics and derates. The check fails where the model's
slack exceeds the reference by more than 0.010 ns. Figures below are model
slack less reference slack, in ns; above zero the model is optimistic.

The own session equals sign-off: on the development build below, at every
corner and mode, each port check that sign-off names on the port's worst
path differs by less than 0.0005 ns (e.g. 294 of 294 at the partition and
596 of 599 at the top in func at the slow corner; the other 3 are ports that
sign-off names only on a path that is not their worst, where the own
session's figure is up to 1.58 ns lower and is taken).

``make check-models-faults`` writes a copy of the partition's fast model
with the shortest-path clock-to-output arc of ``tx_data[5]`` made 0.050 ns
longer (``tests/cases/model_hold_longer.py``) and expects the comparison to
fail there. It did::

   caught: optimistic tx_data[5] hold: model 0.367, sign-off 0.319 (+0.049 ns)

Before: the models as release 1.0 writes them
---------------------------------------------

The release 1.0 script (``flow/lib/timing_model.tcl`` at 95b8337) was run
again, one corner a session, on the partition's final database (the same
file as release 1.0's, 6d5e75c3, referenced by a ``signoff run --only
timing`` of that database) and on an intermediate development build of the
top made while this work went on (between aae8be7 and 3e535cb, with the
partition model of that time), referenced by ``signoff run --only timing``
on that build. The chip applies no derate to the model here, as for the new
models; release 1.0's notes had the chip apply the 5% to the model's delays,
which liberty-compare-3 found leaves the hold optimism on ``ahb_hrdata``
(3.2 to 7.0 ns) and the registered inputs (0.15 to 0.23 ns) in place.
Range over the 3 corners and 2 modes, per interface:

::

  dmap_channel         ODU input              setup   25 ports   +0.045 to  +0.113 ns  optimistic in 150 port checks of 150 (6 corner-modes)
  dmap_channel         ODU input              hold    25 ports   +0.052 to  +0.139 ns  optimistic in 150 port checks of 150 (6 corner-modes)
  dmap_channel         frame input            setup    1 ports   +0.044 to  +0.089 ns  optimistic in 6 port checks of 6 (6 corner-modes)
  dmap_channel         frame input            hold     1 ports   +0.048 to  +0.111 ns  optimistic in 6 port checks of 6 (6 corner-modes)
  dmap_channel         configuration input    setup   21 ports   +0.043 to  +0.089 ns  optimistic in 126 port checks of 126 (6 corner-modes)
  dmap_channel         configuration input    hold    21 ports   +0.048 to  +0.113 ns  optimistic in 126 port checks of 126 (6 corner-modes)
  dmap_channel         cross-connect output   setup   28 ports   +0.062 to  +0.156 ns  optimistic in 168 port checks of 168 (6 corner-modes)
  dmap_channel         cross-connect output   hold    28 ports   +0.045 to  +0.095 ns  optimistic in 168 port checks of 168 (6 corner-modes)
  dmap_channel         status output          setup   64 ports   +0.051 to  +0.159 ns  optimistic in 384 port checks of 384 (6 corner-modes)
  dmap_channel         status output          hold    64 ports   +0.034 to  +0.097 ns  optimistic in 384 port checks of 384 (6 corner-modes)
  dmap_channel         scan input             setup    4 ports   +0.049 to  +0.120 ns  optimistic in 24 port checks of 24 (6 corner-modes)
  dmap_channel         scan input             hold     4 ports   +0.054 to  +0.150 ns  optimistic in 24 port checks of 24 (6 corner-modes)
  dmap_channel         scan output            setup    4 ports   +0.055 to  +0.195 ns  optimistic in 24 port checks of 24 (6 corner-modes)
  dmap_channel         scan output            hold     4 ports   +0.038 to  +0.129 ns  optimistic in 24 port checks of 24 (6 corner-modes)

::

  dmap_top         ODU2 input             setup  102 ports   +0.084 to  +0.210 ns  optimistic in 612 port checks of 612 (6 corner-modes)
  dmap_top         ODU2 input             hold   102 ports   +0.089 to  +0.231 ns  optimistic in 612 port checks of 612 (6 corner-modes)
  dmap_top         cross-connect input    setup    1 ports   +0.072 to  +0.158 ns  optimistic in 6 port checks of 6 (6 corner-modes)
  dmap_top         cross-connect input    hold     1 ports   +0.077 to  +0.185 ns  optimistic in 6 port checks of 6 (6 corner-modes)
  dmap_top         AHB input              setup   41 ports   +0.085 to  +0.429 ns  optimistic in 246 port checks of 246 (6 corner-modes)
  dmap_top         AHB input              hold    41 ports   +0.068 to  +0.229 ns  optimistic in 246 port checks of 246 (6 corner-modes)
  dmap_top         cross-connect output   setup  109 ports   +0.078 to  +0.234 ns  optimistic in 654 port checks of 654 (6 corner-modes)
  dmap_top         cross-connect output   hold   109 ports   +0.061 to  +0.166 ns  optimistic in 654 port checks of 654 (6 corner-modes)
  dmap_top         AHB output             setup   35 ports   +0.079 to  +0.619 ns  optimistic in 210 port checks of 210 (6 corner-modes)
  dmap_top         AHB output             hold    35 ports   +0.063 to  +8.082 ns  optimistic in 210 port checks of 210 (6 corner-modes)
  dmap_top         scan input             setup   19 ports   -0.159 to  +0.316 ns  optimistic in 54 port checks of 114 (6 corner-modes)
  dmap_top         scan input             hold    19 ports   +0.076 to  +0.537 ns  optimistic in 114 port checks of 114 (6 corner-modes)
  dmap_top         scan output            setup   19 ports   +0.126 to  +2.472 ns  optimistic in 114 port checks of 114 (6 corner-modes)
  dmap_top         scan output            hold    19 ports   -1.382 to  +0.244 ns  optimistic in 30 port checks of 114 (6 corner-modes)

The partition's models were optimistic at every port by 0.03 to 0.20 ns,
since they carry no derate. The top's were optimistic at nearly every port,
most in hold on the AHB outputs (up to 8.08 ns, since each output kept only
its longest path) and at the scan outputs in setup (up to 2.47 ns). Each
interface's pessimism stayed under 5% of its clock's period except at the
top's scan outputs in hold (down to -1.382 ns in shift, where the tester
clock's period is 40 ns).

After: the models of this release's flow
----------------------------------------

The partition: its models of 3c3f986's flow (``flow/lib/bound_model.py`` run
again on the boundary figures of its final database, 6d5e75c3), against the
same ``signoff run --only timing``. The top: the development build of
3c3f986's design files (``make top`` at THREADS=14), its models, and a
``signoff run --only timing`` of that build (setup +0.495 ns, hold
+0.116 ns, 8 of 8 timing checks passed)::

  dmap_channel         ODU input              setup   25 ports   +0.000 to  +0.000 ns  optimistic in 0 port checks of 150 (6 corner-modes)
  dmap_channel         ODU input              hold    25 ports   -0.000 to  -0.000 ns  optimistic in 0 port checks of 150 (6 corner-modes)
  dmap_channel         frame input            setup    1 ports   +0.000 to  +0.000 ns  optimistic in 0 port checks of 6 (6 corner-modes)
  dmap_channel         frame input            hold     1 ports   -0.000 to  -0.000 ns  optimistic in 0 port checks of 6 (6 corner-modes)
  dmap_channel         configuration input    setup   21 ports   +0.000 to  +0.000 ns  optimistic in 0 port checks of 126 (6 corner-modes)
  dmap_channel         configuration input    hold    21 ports   -0.001 to  -0.000 ns  optimistic in 0 port checks of 126 (6 corner-modes)
  dmap_channel         cross-connect output   setup   28 ports   -0.000 to  -0.000 ns  optimistic in 0 port checks of 168 (6 corner-modes)
  dmap_channel         cross-connect output   hold    28 ports   +0.000 to  +0.000 ns  optimistic in 0 port checks of 168 (6 corner-modes)
  dmap_channel         status output          setup   64 ports   -0.000 to  -0.000 ns  optimistic in 0 port checks of 384 (6 corner-modes)
  dmap_channel         status output          hold    64 ports   +0.000 to  +0.000 ns  optimistic in 0 port checks of 384 (6 corner-modes)
  dmap_channel         scan input             setup    4 ports   +0.000 to  +0.000 ns  optimistic in 0 port checks of 24 (6 corner-modes)
  dmap_channel         scan input             hold     4 ports   -0.000 to  -0.000 ns  optimistic in 0 port checks of 24 (6 corner-modes)
  dmap_channel         scan output            setup    4 ports   -0.000 to  -0.000 ns  optimistic in 0 port checks of 24 (6 corner-modes)
  dmap_channel         scan output            hold     4 ports   +0.000 to  +0.000 ns  optimistic in 0 port checks of 24 (6 corner-modes)
  dmap_top     ODU2 input             setup  102 ports   +0.000 to  +0.000 ns  optimistic in 0 port checks of 612 (6 corner-modes)
  dmap_top     ODU2 input             hold   102 ports   -0.001 to  -0.000 ns  optimistic in 0 port checks of 612 (6 corner-modes)
  dmap_top     cross-connect input    setup    1 ports   +0.000 to  +0.000 ns  optimistic in 0 port checks of 6 (6 corner-modes)
  dmap_top     cross-connect input    hold     1 ports   -0.000 to  -0.000 ns  optimistic in 0 port checks of 6 (6 corner-modes)
  dmap_top     AHB input              setup   41 ports   -0.011 to  +0.000 ns  optimistic in 0 port checks of 246 (6 corner-modes)
  dmap_top     AHB input              hold    41 ports   -0.015 to  -0.000 ns  optimistic in 0 port checks of 246 (6 corner-modes)
  dmap_top     cross-connect output   setup  109 ports   -0.000 to  -0.000 ns  optimistic in 0 port checks of 654 (6 corner-modes)
  dmap_top     cross-connect output   hold   109 ports   +0.000 to  +0.000 ns  optimistic in 0 port checks of 654 (6 corner-modes)
  dmap_top     AHB output             setup   35 ports   -0.000 to  -0.000 ns  optimistic in 0 port checks of 210 (6 corner-modes)
  dmap_top     AHB output             hold    35 ports   +0.000 to  +0.000 ns  optimistic in 0 port checks of 210 (6 corner-modes)
  dmap_top     scan input             setup   19 ports   -0.001 to  +0.000 ns  optimistic in 0 port checks of 114 (6 corner-modes)
  dmap_top     scan input             hold    19 ports   -0.001 to  -0.000 ns  optimistic in 0 port checks of 114 (6 corner-modes)
  dmap_top     scan output            setup   19 ports   -0.000 to  -0.000 ns  optimistic in 0 port checks of 114 (6 corner-modes)
  dmap_top     scan output            hold    19 ports   +0.000 to  +0.000 ns  optimistic in 0 port checks of 114 (6 corner-modes)

Every port check of both levels is within +0.001 ns of the reference at
every corner and mode; none is optimistic by more than 0.010 ns. The most
pessimistic interface is the top's AHB input, by 0.011 ns in setup and
0.015 ns in hold: for setup, the chip's timer lumps the long AHB port wires
onto the constraints' driver, which it then finds slower than sign-off does
on the wire itself; for hold the model leaves the data port's wire out on
purpose (below). No interface is pessimistic by 5% of its period.

What was fixed, cause by cause
------------------------------

- The longest path alone at each output: each clocked output now has a
  longest-path and a shortest-path arc (``min_delay_flag``), and the hold
  optimism at the AHB outputs (up to 8.08 ns before) is gone.
- No on-chip variation: the values come from a session with the 5%
  derates, and the chip applies no derate to the model. Folding was chosen
  over a stated derate, because a setup or hold value is the difference of a
  late and an early path, which no single factor on the arc reproduces.
- The reference register of the port budgets: sign-off reads the
  parasitics before the constraints, and ``at_mean_arrival`` picks the
  reference register by its clock arrival as the constraints are read. The
  first version of the new script read them the other way round and chose
  another register, 0.07 ns off at the partition's ODU inputs; it now reads
  them as sign-off does, and its slacks equal sign-off's.
- Drivers and port wires: the constraints' driver delay is measured against
  the session's state before the drivers are set, from the port's own
  arrival, and left out of the model, since the chip's timer adds its own
  driver. The port wire stays inside for setup. For hold it is left out as
  well, since the chip's timer lumps the wire onto its driver: with it
  inside, the long AHB inputs came out up to +0.010 ns optimistic in hold.
- Ideal clocks: OpenROAD's and OpenSTA's timers, given an ideal clock,
  take its time as the arrival at registers and move a model's clock pin
  earlier by its clock tree path ("macro clock tree delay" in their
  reports). The comparison propagates the clocks, as after the chip's tree;
  with ideal clocks the same models read 1.75 ns pessimistic in setup and
  2.29 ns optimistic in hold at the partition's ODU inputs.

The 0.347 ns at the clock tree path's minimum
---------------------------------------------

``scripts/flat/sinks.tcl`` lists, for each clock of the flat layout (both
levels, no derates), the earliest arrival at each kind of pin that ends the
clock. On the top of release 1.0 at the slow corner::

  sys_clk  top:sg13g2_slgcp_1              4 pins, earliest 1.916 ns at u_regs.g_config[3].u_shadow_gate.u_gate/CLK
  sys_clk  partition:sg13g2_sdfrbpq_1  10112 pins, earliest 2.296 ns at u_channel2/u_generator.filter_table[215]$_DFFE_PN0P_/CLK
  sys_clk  top:sg13g2_sdfrbpq_1         1036 pins, earliest 2.500 ns at u_event_counters.cleared[195]$_DFFE_PN1P_/CLK
  odu_clk  partition:sg13g2_slgcp_1      184 pins, earliest 1.964 ns at u_channel3/u_interpreter.u_output_gate.u_gate/CLK
  odu_clk  partition:sg13g2_sdfrbpq_1  11764 pins, earliest 2.815 ns at u_channel3/u_interpreter.ring_state[29]$_DFF_PN1_/CLK

``write_timing_model`` counts the clock gates' clock pins as clock tree
sinks, since they carry a gating check; the flat clock check counts
registers and memory pins. The top's ``sys_clk`` configuration gates sit at
1.916 ns, ahead of the registers they gate, which gave the model's minimum
of 1.949 ns against the flat check's 2.296 ns. The new models take the
clock tree paths over registers and memory clock pins only. On the
development build above the top's ``sys_clk`` path is 2.321 to 2.841 ns at
the slow corner, against 2.285 to 2.841 ns from ``make check-clock`` on the
same build: the maximum equals the flat figure, and the minimum is
0.036 ns later. That rest comes from the partition's model, whose tree is
counted from the edge of its own sign-off driver (``sg13g2_buf_4``) rather
than from the top's trunk; it is listed as open.

The top again
-------------

The partition's new models moved the top's build. Its first whole timing
on them failed the electrical check twice, each time at one net that the
ECO had repaired to just under a limit and that the ECO's reroute and the
antenna sessions then lengthened: a 2.52 ns edge against 2.507 ns at
``_08833_/Y`` (a ``sg13g2_a221oi_1`` on the AHB read path), and 0.608 ns
against 0.595 ns at a counter memory's ``A_ADDR[2]`` (driven by a placement
buffer, ``sg13g2_buf_1``). The top's ECO now repairs slew and capacitance
with 15% to spare and buffers memory pins from 0.45 ns (3c3f986); the next
build passed all 8 timing checks.

Not compared
------------

Inputs that neither mode times against a clock keep OpenSTA's arcs and are
listed by every comparison: ``odu_rst_n``, ``sys_rst_n``, ``scan_en`` and
``test_mode`` at the partition, and ``ahb_rst_n`` besides at the top. The
top's eleven AHB input bits that load nothing (``ahb_htrans[0]`` and ten
bits of ``ahb_hwdata``) have no path and no arc.

On a clean build
----------------

A fresh clone of 6be375d ran ``make signoff THREADS=12``; its build step
passed in 2,448 s. On that build, ``signoff run --only timing`` of each
level (own output folders) gave the same figures as the development
builds (partition setup +0.988 ns, hold +0.076 ns; top setup +0.495 ns,
hold +0.116 ns, 8 of 8 timing checks passed), and ``make check-models``
and ``make check-models-faults`` with those folders as reference gave::

PASS compare models dmap_channel func slow: 294 port checks, none optimistic by more than 0.010 ns
PASS compare models dmap_channel func typ: 294 port checks, none optimistic by more than 0.010 ns
PASS compare models dmap_channel func fast: 294 port checks, none optimistic by more than 0.010 ns
PASS compare models dmap_channel shift slow: 294 port checks, none optimistic by more than 0.010 ns
PASS compare models dmap_channel shift typ: 294 port checks, none optimistic by more than 0.010 ns
PASS compare models dmap_channel shift fast: 294 port checks, none optimistic by more than 0.010 ns
PASS compare models dmap_top func slow: 652 port checks, none optimistic by more than 0.010 ns
PASS compare models dmap_top func typ: 652 port checks, none optimistic by more than 0.010 ns
PASS compare models dmap_top func fast: 652 port checks, none optimistic by more than 0.010 ns
PASS compare models dmap_top shift slow: 652 port checks, none optimistic by more than 0.010 ns
PASS compare models dmap_top shift typ: 652 port checks, none optimistic by more than 0.010 ns
PASS compare models dmap_top shift fast: 652 port checks, none optimistic by more than 0.010 ns
  caught: optimistic tx_data[5] hold: model 0.369, sign-off 0.319 (+0.050 ns)

The run's next step, the partition's whole run with ``--record``, passed
(2,648 s): SIGNOFF PASS dmap_channel, 29 passed, DRC 2,644 s of it. The
top's whole run, the own checks and the release runs were stopped with the
session and are not part of this record.

In the clean make signoff of b073e84
------------------------------------

clean-signoff-4 (runs/clean-signoff-4.rst), a clean ``make signoff
THREADS=12`` of b073e84, built the same databases and views, byte for byte,
as the build step above. Its whole runs passed at both levels (SIGNOFF
PASS), and ``make check-models`` and ``make check-models-faults``, steps of
that target, read the whole runs' timing reports as reference::

  PASS compare models dmap_channel func slow: 294 port checks, none optimistic by more than 0.010 ns
  PASS compare models dmap_channel func typ: 294 port checks, none optimistic by more than 0.010 ns
  PASS compare models dmap_channel func fast: 294 port checks, none optimistic by more than 0.010 ns
  PASS compare models dmap_channel shift slow: 294 port checks, none optimistic by more than 0.010 ns
  PASS compare models dmap_channel shift typ: 294 port checks, none optimistic by more than 0.010 ns
  PASS compare models dmap_channel shift fast: 294 port checks, none optimistic by more than 0.010 ns
  PASS compare models dmap_top func slow: 652 port checks, none optimistic by more than 0.010 ns
  PASS compare models dmap_top func typ: 652 port checks, none optimistic by more than 0.010 ns
  PASS compare models dmap_top func fast: 652 port checks, none optimistic by more than 0.010 ns
  PASS compare models dmap_top shift slow: 652 port checks, none optimistic by more than 0.010 ns
  PASS compare models dmap_top shift typ: 652 port checks, none optimistic by more than 0.010 ns
  PASS compare models dmap_top shift fast: 652 port checks, none optimistic by more than 0.010 ns
  caught: optimistic tx_data[5] hold: model 0.369, sign-off 0.319 (+0.050 ns)

``scripts/handoff/model_summary.py build/checks2/models`` on that run's
logs prints, line for line, the "after" table above. The run failed its
rule check at the top, so release 1.1 is not declared from it.
