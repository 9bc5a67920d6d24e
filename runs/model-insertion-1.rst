The top model's clock tree paths from the flat layout
=====================================================

Release 1.1's top model gives each clock pin a ``min_clock_tree_path`` and
a ``max_clock_tree_path``: the earliest and latest insertion over the
top's own register and memory clock pins, and, for the partitions'
registers, the partition pin's arrival plus the partition model's own
paths. Its records named one difference from the flat layout, the
``sys_clk`` minimum at the slow corner (0.036 ns). This run lists every
clock and corner, finds the difference at each path that passes through a
partition, and takes the paths from the flat layout instead.

Run
---

On a copy of the build of clean-signoff-5 (release 1.1, 4d04ae6), with
the flow change of ed4ac65 in the checkout:

- ``scripts/flat/insertion.tcl`` (new): one sta session of the flat
  layout (``scripts/flat/design.tcl``: both levels' final netlists and
  parasitics, the top's constraints of the mode), derates off, which lists
  the earliest and latest insertion of each clock at every register and
  memory clock pin, from the clock's port pin. Clock gates are not sinks, as
  in ``make check-clock``. ``scripts/flat/design.tcl`` now also takes the
  typical corner.
- ``flow/lib/bound_model.py``: ``--flat-sinks`` (one file for each mode)
  gives the clock tree paths of a level with partitions; the partition's
  model is no longer read for them, and a session sink on a partition pin
  without flat sinks stops the script.
- Makefile: the top's views stage runs the flat session for each corner
  and mode before writing the corner's model, and depends on the
  partition's final files.

``make views LEVEL=dmap_top THREADS=8`` then redid the views of both levels.
The partition's three models came out byte for byte the same (7f75fc27,
9eb3dc98, 6f8fa739), as did the top's LEF. In the top's three models only
the clock tree path values changed (12, 16 and 16 lines of
``values``).

Figures
-------

``scripts/handoff/integration_figures.tcl`` on the build before and after,
in ns (min and max, rise and fall equal):

=====  =======  ===================  =========================  =====================
clock  corner   release 1.1's model  flat layout and new model  difference, min / max
=====  =======  ===================  =========================  =====================
sys    slow     2.321 to 2.841       2.285 to 2.841             +0.036 / 0
odu    slow     2.883 to 3.553       2.845 to 3.516             +0.038 / +0.037
ahb    slow     2.558 to 2.720       2.558 to 2.720             0 / 0
sys    typical  1.532 to 1.865       1.509 to 1.843             +0.023 / +0.022
odu    typical  1.925 to 2.318       1.902 to 2.294             +0.023 / +0.024
ahb    typical  1.641 to 1.788       1.641 to 1.788             0 / 0
sys    fast     1.082 to 1.373       1.068 to 1.359             +0.014 / +0.014
odu    fast     1.352 to 1.620       1.338 to 1.606             +0.014 / +0.014
ahb    fast     1.134 to 1.278       1.134 to 1.278             0 / 0
=====  =======  ===================  =========================  =====================

Release 1.1's model put every path through a partition 0.014 to 0.038 ns
late. ``ahb_clk``, which reaches no partition, was already exact, and so
was the ``sys_clk`` maximum at the slow corner, whose latest sink is a top
register (``cfg_enable[0]``). The records gave the cause for the ``sys_clk`` minimum: the partition's
model counts its tree from the edge of its own sign-off driver
(``sg13g2_buf_4`` on the clock port), which is not the edge that the
partition's clock pin gets from the top's trunk. The edges themselves were
not compared in this run. The new model's figures are the flat layout's: the ``sys_clk``
figures at the slow corner equal ``make check-clock``'s (2.285 to
2.841 ns), and each earliest equals the earliest register that
``scripts/flat/sinks.tcl`` lists for the same build.

Each flat session found 11,160 ``sys_clk`` sinks (1,038 top registers,
10,112 partition registers, 10 memory clock pins, as ``make
check-clock``), 12,402 ``odu_clk`` sinks and 735 ``ahb_clk`` sinks, in
func and shift alike.

Checks on the new models
------------------------

``make check-models`` against the whole runs of clean-signoff-5::

  PASS compare models dmap_channel func slow: 294 port checks, none optimistic by more than 0.010 ns
  (the same for func typ, func fast, shift slow, shift typ and shift fast)
  PASS compare models dmap_top func slow: 652 port checks, none optimistic by more than 0.010 ns
  (the same for func typ, func fast, shift slow, shift typ and shift fast)

The comparison propagates the clocks, so it does not read the clock tree
paths. ``make check-clock`` now also compares the top's slow model's
``sys_clk`` paths with the flat check's earliest and latest insertion
(``scripts/flat/clock_model.py``, within 0.001 ns). On this build it
passed; given release 1.1's slow model (``CLOCK_MODEL=``), it failed::

  PASS clock model sys_clk min_clock_tree_path 2.285 ns, flat earliest 2.285 ns at u_channel3/u_generator.filter_table[215]$_DFFE_PN0P_/CLK (-0.000 ns)
  PASS clock model sys_clk max_clock_tree_path 2.841 ns, flat latest 2.841 ns at cfg_enable[0]$_DFF_PN1_/CLK (-0.000 ns)

  FAIL clock model sys_clk min_clock_tree_path 2.321 ns, flat earliest 2.285 ns at u_channel3/u_generator.filter_table[215]$_DFFE_PN0P_/CLK (+0.036 ns)

``make check-clock-model-faults`` (a step of ``make test``) shows it
passing the flat paths and failing the late minimum, a clock log without
its earliest line and a missing model (tests/cases/clock_model). The
``odu_clk`` and ``ahb_clk`` paths and the typical and fast corners are
compared with the flat layout by no check; the model takes them from the
flat session directly. ``make
handoff`` wrote the top's models as ``dmap_top_slow.lib`` ce4137c7,
``dmap_top_typ.lib`` b3c9507b and ``dmap_top_fast.lib`` 80228dd9; every
other hand-off file is release 1.1's.

Release 1.1's hand-off keeps its models: this change is after the release,
and a release with it needs its own clean ``make signoff``.
