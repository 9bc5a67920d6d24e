clock-centre-1: the top's clock taps balanced to the middle of the partition's tree
====================================================================================

Commit: the flow change of this record (``flow/dmap_top/clock.tcl``) on top
of 92d2a7b; build: the checkout's own build folder, whose partition was
built with the bounded reset models of reset-model-1.

Question
--------

Rebuilt over the partition's new timing models (reset-model-1), the top
passed sign-off's timing and the model comparison, but the flat
``sys_clk`` skew over both levels was 0.614 ns against the specification's
limit of 0.6 ns. Why, and what change to the top's tree brings it back
inside the limit with margin?

What was read
-------------

An sta session of the flat layout at the slow corner in func (the
arrivals of scripts/flat/clock.tcl, written out for every sink) gave, in
ns from the ``sys_clk`` port:

.. list-table::
   :header-rows: 1

   * - build
     - top registers (min / median / max)
     - partitions (min / max, four copies)
     - skew
   * - clean-signoff-6 (release 1.2)
     - 2.605 / 2.667 / 2.841
     - 2.285 / 2.702
     - 0.556
   * - top rebuilt over the new models (reset-model-1)
     - 2.617 / 2.712 / 2.907
     - 2.293 / 2.776
     - 0.614
   * - this run
     - 2.409 / 2.536 / 2.615
     - 2.298 / 2.708
     - 0.410

In both earlier builds the earliest sink is a partition register and the
latest a top register: the configuration shadow registers behind the clock
gates ``u_regs.g_config[n].u_shadow_gate.u_gate``, 20 per channel. The
cause is the balancing target. ``flow/dmap_top/clock.tcl`` balanced each
tap's branches to the latest mean arrival, and counted a partition clock
pin with the partition's maximum clock tree path (1.604 ns at the slow
corner), whereas the partition's registers span its minimum to its
maximum path (1.243 to 1.604 ns). So the top's registers were centred on
the partition's latest register, and every top register above its branch's
mean, in particular a gated branch that the delay stages overshoot, added
to the 0.36 ns spread of the partition's own tree. In the rebuilt top the
gated branch of tap 1 took four delay stages where release 1.2 took two
and ended 0.09 ns after the partition pin's branch (top CTS database read
with the stage's estimates: 2.913 against 2.824 ns).

Change
------

The top's clock script now counts a partition clock pin with the middle
of the partition's clock tree paths, halfway between the minimum and the
maximum of its slow model (1.424 ns for ``sys_clk``, 2.064 ns for
``odu_clk``), so that the top's registers are balanced into the
partition's spread and not onto its edge. The same rule applies to
``odu_clk``, which has no skew limit; its top registers moved about
0.3 ns earlier. The procedure that read the maximum moved from
``flow/lib/trees.tcl`` to the top's clock script, since the partition's
flow does not call it.

Result
------

``make top THREADS=8`` from the CTS stage on (top ``final.odb`` 7d555757;
models slow, typ, fast eaba885d, 330c99b5, f349d8d9; SHA-256 prefixes). The partition's CTS
stage ran again on the moved procedure and wrote the same database
(bf692ec9), so nothing after it ran.

- CTS report: top ``sys_clk`` sinks 2.465 to 2.740 ns (before 2.663 to
  2.943 ns), ``odu_clk`` 3.087 to 3.324 ns.
- ``make check-clock``: sys_clk insertion 2.298 to 2.708 ns, **skew
  0.410 ns** (limit 0.6 ns; latest ``u_channel0/u_store.u_store_even/B_CLK``,
  earliest ``u_channel3/u_generator.filter_table[215]``); the 18 clock
  tree paths of the top's models are within 0.001 ns of the flat layout.
- ``signoff run signoff/dmap_top.toml --only
  lock,design,slack,corners,clocks,constrained,macros -j 2``: 7 of 7
  passed (SIGNOFF PARTIAL, the rest not run), setup +0.527 ns, hold
  +0.120 ns, 13,102 timed endpoints. The worst setup path is now inside
  the top (``u_event_counters.g_queue[3].read_pointer[0]`` to
  ``counter_address[5]``); before, +0.739 ns.
- ``make check-flat-timing``: func slow setup +0.527 ns, hold +0.249 ns;
  func fast hold +0.074 ns; shift passes; the four frame pulses arrive
  2.981 to 3.081 ns after the ``sys_clk`` edge (limit 3.38 ns). The worst
  hold across the partition pins is 0.455 ns (slow) and 0.178 ns (fast).
- ``make check-models`` against that sign-off run and the partition's
  whole run: 296 partition and 655 top port checks at each of three
  corners and two modes, none optimistic by more than 0.010 ns.

What this does not settle
-------------------------

This is one build in the checkout's own folder, not a clean ``make
signoff``; the release with these trees and the bounded reset checks is
clean-signoff-7. The rest of the top's sign-off (routing, antenna, rules,
IR, power) was not run on this build.
