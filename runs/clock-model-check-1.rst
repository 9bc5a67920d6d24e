The clock check compares every clock tree path of the top's models
===================================================================

Until this run, ``make check-clock`` compared only the ``sys_clk`` paths
of the top's slow model with the flat layout. model-insertion-1 found
release 1.1's paths late at every corner for ``sys_clk`` and ``odu_clk``,
so a check that reads one clock at one corner could pass a model that is
wrong at the others.

Change
------

- ``scripts/flat/clock.tcl`` prints, at any corner and mode, each clock's
  earliest insertion (from the early arrivals) and latest insertion (from
  the late ones) over the register and memory clock pins that it reaches,
  from the clock's port pin, derates off. The ``sys_clk`` insertion and
  skew limits stay at the slow corner in func; other sessions print that
  they are not checked there.
- ``make check-clock`` runs the script at slow, typical and fast in func
  and shift, six sessions side by side at two threads each, and
  ``scripts/flat/clock_model.py`` compares each model's
  ``min_clock_tree_path`` and ``max_clock_tree_path`` at each clock pin
  with the least earliest and the greatest latest insertion of its corner's
  two logs, within 0.001 ns. A corner without a log, a clock that the
  model or the logs lack, or an unread line fails.
- ``make check-clock-model-faults`` (a step of ``make test``) reads its
  cases from tests/cases/clock_model/faults.txt, each with the line that
  the check must print: release 1.1's slow model (cut down to its clock
  pins), a log without the ``sys_clk`` earliest line, a model without the
  ``odu_clk`` pin, a corner without a log, and a missing model. The cases
  are written by tests/cases/clock_model/cut_model.py from the logs and
  models below. A sixth line that passes was seen to make the target fail
  ("MISS bogus: the check passed").

Run
---

``make check-clock`` on the build of clean-signoff-5 (the top's
final.odb 1e55687d) with the top's models of model-insertion-1, 65 s wall
time, about 2.2 GB a session. The sessions at slow in func and shift gave
the same insertion lines; so did those of the other corners.

======  =======  ======================  ======================  ========
corner  clock    model min / max, ns     flat earliest / latest  verdict
======  =======  ======================  ======================  ========
slow    sys_clk  2.2846 / 2.8407         2.2846 / 2.8407         PASS
slow    odu_clk  2.8454 / 3.5161         2.8454 / 3.5161         PASS
slow    ahb_clk  2.5582 / 2.7202         2.5582 / 2.7202         PASS
typ     sys_clk  1.5093 / 1.8429         1.5093 / 1.8429         PASS
typ     odu_clk  1.9017 / 2.2941         1.9017 / 2.2941         PASS
typ     ahb_clk  1.6409 / 1.7882         1.6409 / 1.7882         PASS
fast    sys_clk  1.0682 / 1.3591         1.0682 / 1.3591         PASS
fast    odu_clk  1.3377 / 1.6057         1.3377 / 1.6057         PASS
fast    ahb_clk  1.1341 / 1.2781         1.1341 / 1.2781         PASS
======  =======  ======================  ======================  ========

18 paths compared at 3 corners, none more than 0.001 ns from the flat
layout. The ``sys_clk`` limits passed as before (2.841 ns, skew 0.556 ns).

The same logs against release 1.1's three models (clean-signoff-5's
views) fail 12 of the 18 paths, every ``sys_clk`` and ``odu_clk`` path
except the slow ``sys_clk`` maximum, which ends at a top register:
+0.0369 to +0.0377 ns at slow, +0.0226 to +0.0236 ns at typical and
+0.0142 to +0.0147 ns at fast. ``ahb_clk``, which reaches no partition,
passes. These are model-insertion-1's differences.

Limit faults
------------

``make check-clock-faults`` (new) plants a slow wire at the clock pin of
``cfg_enable[0]$_DFF_PN1_``, the top register that ``sys_clk`` reaches
last, in a copy of the top's slow parasitics (tests/cases/flat_faults.tcl,
which also writes the flat timing check's faults), and runs the clock
check at slow in func on each copy. On the same build, 117 s::

  caught clock_skew: FAIL sys_clk skew 0.653 ns, limit 0.6 ns
  caught clock_insertion: FAIL sys_clk insertion 6.530 ns, limit 5.1 ns
  clock limit faults: 2 passed, 0 failed

In the first copy (1 kohm, 0.1 pF) the insertion limit still passed
(2.937 ns); in the second (5 kohm, 1 pF) both failed. ``make
check-flat-timing-faults``, whose script was reorganised for this, caught
its two faults as before (7.989 ns; no timed path).

Not covered
-----------

The check compares only the top's models: the partition's clock tree paths
are compared with no insertion by this check.
