The resets in the timing models
===============================

``make check-models`` compared every clocked port of both levels' models
with sign-off, and listed the asynchronous resets (``sys_rst_n``,
``odu_rst_n`` and, at the top, ``ahb_rst_n``) as not compared: no mode times
them against a clock, and the models kept OpenSTA's raw checks for them.
Sign-off bounds each reset by ``set_max_delay -ignore_clock_latency`` from
its port (half of its clock's period in func, 20 ns in shift, 10 ns for
``ahb_rst_n`` in func) and reports the recovery checks under that bound,
so the resets do have a sign-off slack. This run compares the models with
it, finds them optimistic, and changes the model generation.

Cause
-----

The raw checks are OpenSTA's setup values at the reset pins: the path to
the recovery check less the level's clock insertion at that register, with
no derate. Under a bound that ignores the clock's latency the insertion
does not count, so a timer reading the model with sign-off's bound finds
the insertion more slack than sign-off, and more again in shift, where the
resets reach every register (test mode) by longer paths than the raw model,
which is written in func, holds.

Change (flow)
-------------

- ``flow/lib/timing_model.tcl`` notes each ``set_max_delay
  -ignore_clock_latency -from`` a port and each ``set_case_analysis`` of a
  port while the constraints are read. For an input that no clock times
  but that a bound covers, it writes a ``bounded`` line (the bound, the
  port's late arrival at its pin and loads, its worst late slack), and for
  each constant port a ``case`` line. The wrapper passes the bound on as
  OpenSTA's own ``set_max_delay`` does, since the renamed command stops
  with a Tcl list error when a wrapper calls it in this OpenROAD.
- ``flow/lib/bound_model.py`` keeps the raw model's setup checks of such a
  pin against each clock and gives them the value ``bound - arrival -
  driver - worst slack``: the level's path to the recovery checks and the
  recovery time, derated, which a timer with the same bound turns back into
  the level's slack. Where the two modes' values differ, each mode's set
  carries a ``when`` of the ports that the modes hold at different
  constants, ``"!scan_en & !test_mode"`` for func and ``"scan_en &
  test_mode"`` for shift; a timer with neither constant set reads both and
  takes the worse.
- ``scripts/handoff/compare_models.py`` reads those lines, sets the mode's
  case analysis and the bounds (with ``set_false_path -hold``, as sign-off
  has it) in the chip's session, and compares each bounded input in setup
  as the interface "reset input". ``make check-models-faults`` now also
  plants a copy of the partition's fast model with the functional recovery
  checks of ``sys_rst_n`` 0.050 ns shorter
  (tests/cases/model_reset_shorter.py).

Before this was written, a copy of the partition's slow model with two
such sets of ``sys_rst_n`` checks made by hand (1.866 ns with ``when :
"!test_mode"`` and 5.439 ns with ``when : "test_mode"``), read in OpenROAD's
timer under the func bound, gave 2.95 ns of slack with ``test_mode`` at 0
and -0.62 ns with ``test_mode`` at 1, so the timer honours the conditions
under case analysis.

Runs
----

In a scratch build folder whose final databases, netlists and parasitics
are those of clean-signoff-6 (release 1.2's build), with the flow above:
each level's model stage (three corners, two modes) and ``make
check-models`` at every corner and mode, against the whole sign-off runs
(the partition's of clean-signoff-6, the top's of clean-signoff-5, whose
top ``final.odb`` is the same file, 1e55687d).

Optimism at the resets, model slack less reference slack, ns (positive is
optimistic):

============  =====  ===========================  ===========================
level         mode   release 1.2's models         the models of this flow
                     (slow / typ / fast)          (slow / typ / fast)
============  =====  ===========================  ===========================
dmap_channel  func   +1.550 / +1.061 / +0.786     +0.000 / +0.000 / +0.000
dmap_channel  shift  +5.124 / +3.243 / +2.156     +0.000 / +0.000 / +0.000
dmap_top      func   +2.603 / +1.670 / +1.156     +0.000 / +0.000 / +0.000
dmap_top      shift  +8.610 / +5.244 / +3.329     +0.000 / +0.000 / +0.000
============  =====  ===========================  ===========================

Each figure is the worst reset of the level. With the new models the
partition's two resets are within 0.0001 ns of the reference at every
corner and mode; the top's ``sys_rst_n`` is 0.012 to 0.013 ns pessimistic
(its port net is long, and the chip's driver into the model's pin
capacitance is that much slower) and the other two within 0.0001 ns. Every
other port check passed as before: 296 partition and 655 top port checks at
each corner and mode, none optimistic by more than 0.010 ns.
``make check-models-faults`` caught both faults::

  caught hold_longer: optimistic tx_data[5] hold: model 0.369, sign-off 0.319 (+0.050 ns)
  caught reset_shorter: optimistic sys_rst_n setup: model 4.208, sign-off 4.158 (+0.050 ns)

The top over the new partition model
------------------------------------

The top's own session reads the partition's model, so the top's reset
paths into the partitions now count the partition's recovery paths. On the
same top layout its worst ``sys_rst_n`` slack at slow in func falls from
3.108 ns (sign-off with the raw partition model) to 1.921 ns, and
``odu_rst_n`` from 2.334 to 1.625 ns; both stay positive. The top's
sign-off with the raw partition model was therefore optimistic on these
paths by up to 1.19 ns; the flat timing check, which times both levels'
netlists without the partition models, was not.

A rebuild of the top
--------------------

``make top THREADS=4`` in the checkout's own build folder (whose databases
were clean-signoff-5's) then made the partition's views again with this
flow and, since the partition's models changed, built the top again from
its first stage (top ``final.odb`` 744f9ea9; partition models slow, typ,
fast 9ac79f8c, 8e32f295, 02ff229a). On that build:

- ``signoff run signoff/dmap_top.toml --only
  lock,design,slack,corners,clocks,constrained,macros -j 2``: 7 of 7
  passed (SIGNOFF PARTIAL, the rest not run), setup +0.739 ns, hold
  +0.114 ns, 13,098 timed endpoints. The sign-off read the partition's
  models with their ``when`` conditions without a note.
- ``make check-models`` against that run and the partition's whole run of
  clean-signoff-6: 296 partition and 655 top port checks at each corner
  and mode, none optimistic by more than 0.010 ns; top resets at slow in
  func: ``sys_rst_n`` 1.937 ns, ``odu_rst_n`` 1.304 ns, ``ahb_rst_n``
  8.114 ns. ``make check-models-faults`` caught both faults.
- ``make check-clock``: the 18 clock tree paths of the top's models equal
  the flat layout's, and the insertion passes (2.293 to 2.907 ns), but
  **the sys_clk skew fails: 0.614 ns against the limit of 0.6 ns** (latest
  at ``cfg_enable[1]$_DFF_PN1_/CLK``). The rebuilt top placed and clocked
  its registers differently, and the latest top register is 0.066 ns later
  than in clean-signoff-5. This check's recipe also said "no sys_clk skew
  figure" where the figure was a FAIL; it now reads either verdict.

The 20 latest ``sys_clk`` registers (2.894 to 2.907 ns, the next at
2.816 ns) are channel 1's configuration shadow registers (``cfg_*``),
behind the clock gate ``u_regs.g_config[1].u_shadow_gate.u_gate``, whose
clock pin the tree reaches at 2.364 ns; channel 3's shadow gate is reached
at 1.904 ns, and each gated branch adds about 0.3 ns to its registers
(read in an sta session of the flat layout, derates off). So a release with
these models needs the top's tree to reach that gate earlier, or its
branch to be shorter, before the skew passes again.

What this does not settle
-------------------------

The hand-off of release 1.2 carries the raw reset checks. A release with
the new models needs a clean ``make signoff``, which builds the top again
over the new partition model and runs both levels' sign-off on them; the
sign-off's view of the ``when`` conditions has not been run. A chip that
checks a reset pin against its clock, and not under a bound, finds the new
values pessimistic by the level's clock insertion (1.2 to 2.8 ns at the
slow corner). ``test_mode`` and ``scan_en`` and the top's eleven unloaded
AHB bits remain outside the comparison; the two test controls are
constants in every mode.
