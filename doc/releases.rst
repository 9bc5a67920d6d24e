Release history
===============

Each release of Choibalsan-DMAP is one commit from which a clean ``make signoff``
gave SIGNOFF PASS at every level. This page keeps what each release changed
and the run that declared it.

Release 1.4 (in progress)
-------------------------

Release 1.4 adds the loss-of-pointer interrupt: ``LOP_LATCH`` and
``ALARM_ENABLE`` in each channel (register map). The change is a patch in
eco/ that make applies to a copy of rtl/ and tb/, so that ``dmap_top`` is
still built from rtl/ alone. The patched top is synthesized from that copy and laid
out in full with the top's scripts (``make top-eco``,
signoff/dmap_top_eco.toml), beside the same partition as ``dmap_top``.

RTL freeze
----------

RTL freeze is declared at commit 05e2460. That commit, the last RTL change,
made the assertions of the demapper, the framer and
the store wait for the odu reset port, since the top's gate-level
simulation from random start states fired them before the reset had acted
(top-signoff-1). With it the gate-level runs pass 6 of 6 (``signoff run
signoff/dmap_top.toml --only lock,design,bench,gatesim``). Later RTL changes
need a reason from a report, a review or a failing test.

The layouts of clean-signoff-3 (release 1.0), clean-signoff-5 (release
1.1), clean-signoff-6 (release 1.2) and clean-signoff-7 (release 1.3) were
built from the frozen RTL, synthesized again from a clean checkout.

Release 1.3
-----------

What release 1.3 changes from release 1.2 (runs/clean-signoff-7.rst):

- The timing models of both levels give the resets (``sys_rst_n``,
  ``odu_rst_n``, ``ahb_rst_n``) checks that return the level's slack under
  sign-off's ``set_max_delay -ignore_clock_latency`` bounds, one set for each
  mode by ``when`` on ``test_mode`` and ``scan_en``; release 1.2's raw checks
  were up to 2.60 ns (func) and 8.61 ns (shift) optimistic
  (runs/reset-model-1.rst). ``make check-models`` compares the resets.
- The top was built again over the partition's new models. Its clock taps
  count a partition clock pin with the middle of the partition's clock tree
  paths instead of their maximum, so the top's registers sit inside the
  partition's spread: flat ``sys_clk`` 2.298 to 2.708 ns, skew 0.410 ns,
  where a rebuild with the old rule reached 0.614 ns, over the 0.6 ns limit
  (runs/clock-centre-1.rst). Top setup +0.527 ns, hold +0.120 ns.
- The partition's layout, netlist and abstract are release 1.2's.

Release 1.2
-----------

What release 1.2 changes from release 1.1 (runs/release-4.rst): the top's
three timing models take their clock tree paths from the flat layout of
both levels (``scripts/flat/insertion.tcl``), where release 1.1's put every
path through a partition 0.014 to 0.038 ns late (runs/model-insertion-1.rst).
Nothing else in the hand-off changed: both layouts, netlists, abstracts,
constraints and the partition's models are release 1.1's files, and the
GDS and parasitics differ only in the date that each file carries.
``make check-clock`` now compares all 18 clock tree paths of the top's models
with the flat layout (all within 0.001 ns on this build), and
``check-clock-faults`` and ``check-antenna-leftover`` are new
(runs/clock-model-check-1.rst, runs/antenna-leftover-1.rst).

Release 1.1
-----------

What release 1.1 changes from release 1.0 (runs/release-3.rst):

- The timing models of both levels carry the derates inside their values,
  a shortest-path arc beside the longest at each output, and clock tree
  paths over registers and memory clock pins only
  (``flow/lib/timing_model.tcl``, ``flow/lib/bound_model.py``). ``make
  check-models`` compares them with the whole sign-off runs at every corner
  and mode, port by port; in clean-signoff-5 no port of either level was
  more than 0.010 ns optimistic. Release 1.0's models were optimistic at
  nearly every port, up to 8.08 ns in hold on the AHB outputs
  (runs/liberty-compare-4.rst).
- The top was built again over the partition's new models: setup
  +0.495 ns and hold +0.116 ns (release 1.0: +0.631 and +0.130 ns),
  ``sys_clk`` 2.285 to 2.841 ns with 0.556 ns of skew (release 1.0: 2.296 to
  2.711 ns, 0.415 ns), 204.6 mW. The top's ECO repairs slew and
  capacitance with 15% to spare and buffers memory pins from 0.45 ns.
- The final stage routes again the wires that the router left in a
  violation and fails when one is left (``flow/lib/router_clean.sh``); the
  first clean run of the new models, clean-signoff-4, had failed the rule
  check on such a wire.
- The partition's layout, netlist and abstract are release 1.0's.
Release 1.0
-----------

Release 1.0 is commit 92b13ca (runs/release-2.rst, clean-signoff-3), the
first release signed off at both levels.
