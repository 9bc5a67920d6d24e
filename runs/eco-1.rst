eco-1: the functional ECO of release 1.4 on release 1.3's routed top
=====================================================================

Build: this machine's build folder, whose top is release 1.3's
(``build/dmap_top/final.odb``, the database of clean-signoff-7). The stage
passes were run by hand with the committed scripts and the make recipe's
environment (``BUILD_DIR`` in a scratch folder, ``THREADS=12``), since
``make eco`` first rebuilds this folder's partition from its tree stage
(its inputs changed at efe9baa), which takes about an hour. The runs are
called eco-1a to eco-1f below. eco-1f's database is the one its route pass
wrote; its antenna sessions were still running when this record was
written.

Change
------

The patch (``eco/lop_interrupt.patch``) adds ``LOP_LATCH`` and
``ALARM_ENABLE`` to ``rtl/top/ahb_regs.sv`` and the tests of them to the
testbench. Synthesis of the patched copy with the top's own script gives
10,152 cells against 9,635 (152 more registers). ``flow/lib/eco_cones.py``
compares the patched netlist with the frozen one:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - new registers (scan flops in the layout)
     - 152 (``lop_previous``, ``lop_latch``, ``alarm_enable``)
   * - changed endpoints of the layout
     - 17 (``ahb_irq``'s register and ``ahb_hrdata[15:0]``)
   * - gates of the changed cones
     - 848, of which synthesis's 91 buffers are left out (757 copied)
   * - new registers' resets
     - joined to the reset net of an unchanged register (152)

What was tried
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - change
     - result
   * - eco-1a
     - new gates placed at the mean of their nets, legalised with every
       start cell locked
     - wire (half perimeter) of the touched nets 754 mm against 208 mm for
       the removed cones; detailed routing at 35,505 violations at 80% of
       its first iteration, stopped
   * - eco-1b
     - global placement of the new cells with every start cell fixed,
       synthesis buffers left out of the cones
     - 476 mm; global route overflow 22,934, 28,222 violations after the
       first iteration
   * - eco-1c
     - the touched nets' wires taken away before the incremental global
       route starts (a plan pass writes their names): the route had counted
       those wires as blockages and routed the same nets again beside them
     - overflow 6,036; 2,932 violations after 8 iterations, shorts over
       ``u_channel0`` and ``u_channel1`` on Metal2 and Metal3
   * - eco-1d
     - gates whose values over 1,024 random cycles equal a net of the layout
       taken from that net (639 gates copied)
     - 380 nets across y = 3,800 um in the east channel against 346 for
       eco-1c and 286 in release 1.3, since old decoder nets got loads 3 mm
       away; dropped
   * - eco-1e
     - new nets may also take TopMetal1, upright over the partitions between
       the supply straps
     - overflow 637; 115 violations after 8 iterations; the router's
       antenna repair stopped with signal 11 (``setDiodeLoc``)
   * - eco-1f
     - the ECO's own antenna sessions (a diode beside each gate over the
       rule); repair of slew, capacitance, fanout, setup and hold on the new
       nets before routing; new leaf buffers of ``ahb_clk`` hung beside the
       tree's leaf buffers
     - see below

Why the east channel
--------------------

The partitions block Metal1 to Metal5, so every upright wire of the top
runs in the side channels. The register block lies in the east channel
beside each partition, and its read multiplexer brings 16 bits of each
channel's registers to the AHB ports in the north band. In release 1.3, 286
nets crossed y = 3,800 um there. The copied cones add about 60 (eco-1c),
mostly the new registers' read data and decoder nets, and the global route
then overflowed and the detailed router took shortcuts over the partitions.
TopMetal1, which the specification allows for signals, gives the new nets
a way over the partitions.

eco-1e, measured
----------------

The sign-off command on eco-1e's database after its first antenna session
(``-D build=`` a folder that links release 1.3's levels and eco-1e):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen
     - PASS, 7 of 7: no start cell moved (``cells_moved`` 0), 948 cells
       added, 617 removed, 0 resized, 2,942 nets routed again
   * - equiv
     - PASS, 6 of 6 (the layout's netlist against the patched synthesis)
   * - structure, crossings
     - PASS (7 of 7, 12 of 12)
   * - parasitics, corners, sdc, constrained, exceptions
     - PASS
   * - electrical
     - FAIL: 1,037 slew, 68 capacitance and 24 fanout misses on the new nets
       (fanout up to 68 on one decoder gate), since eco-1e did no repair
   * - slack
     - FAIL: setup -9.52 ns at ``lop_latch`` and -38.3 ns at ``ahb_hrdata``
       (15 ns edges), hold -0.834 ns at ``lop_previous``, removal -0.304 ns
   * - clocks
     - FAIL: ``ahb_clk`` port skew 1.126 ns (limit 0.6) at the new
       registers, clock slew 487 ps, from leaf buffers hung on leaf nets up
       to 3 mm away

eco-1f adds the repair and the balanced leaf buffers in answer.

eco-1f, measured
----------------

Repair before routing inserted 179 buffers in 73 nets and found 41 hold
endpoints (``RSZ-0064``: not all repaired within the 0.12 ns margin); one
start cell that repair had sized got its master back. The global route
overflowed by 1,310 (1,675 nets), and the route pass left 370 violations
after 8 iterations; its first antenna session added 87 diodes and routed 99
nets again (6,262 violations in its first iteration, 343 in its sixth).
The sign-off command on the route pass's database:

.. list-table::
   :header-rows: 1

   * - check
     - eco-1e
     - eco-1f
   * - frozen
     - PASS (948 added, 617 removed)
     - PASS (1,155 added, 617 removed, 0 moved)
   * - equiv
     - PASS
     - PASS
   * - slew, capacitance, fanout misses (func, slow)
     - 1,037, 68, 24
     - 75, 13, 0
   * - setup (func, slow)
     - -9.524 ns, 80 endpoints
     - -2.982 ns, 8 endpoints
   * - output setup (func, slow)
     - -38.313 ns, 21 endpoints
     - -11.808 ns, 18 endpoints
   * - hold (func, slow / fast)
     - -0.834 / -0.687 ns
     - -0.582 / -0.515 ns, 27 / 49 endpoints
   * - ``ahb_clk`` port skew (slow, limit 0.6 ns)
     - 1.126 ns
     - 1.036 ns, 22 of 479 port registers over
   * - clock slew (typical, limit 150 ps)
     - 487 ps
     - 570 ps, 8 pins

What the reports show:

- Six of the eleven new leaf buffers hang on ``ahb_clk_tap2_out``, a net
  near the root that also drives leaf buffers, so their registers are
  clocked through fewer buffers and longer wires than their neighbours
  (``u_regs.lop_latch[52]`` at 3.744 ns against a mean of 2.708 ns). The
  hold misses (``g_status_sync`` to ``lop_previous``) and the removal misses
  follow from that skew. A leaf buffer must be matched by arrival, not by
  its place in the tree.
- The worst capacitance is on release 1.3's port buffers ``input6307`` and
  ``input6308`` (``sg13g2_buf_1`` on ``ahb_hwdata``), which took the new
  loads; the stage gives start cells their masters back, so repair's sizing
  of them was undone. Such a net needs a buffer of its own after the start
  cell instead.
- The output setup misses are the read path from ``phase_address`` through
  the new cones to ``ahb_hrdata``, slowed by the remaining slews.

runs/dmap_top_eco-1f.png is eco-1f's route pass (``flow/lib/image.tcl``): the
new nets run up the east channel and, in light blue, on TopMetal1 over the
east edges of ``u_channel0`` and ``u_channel1``. runs/dmap_top-final.png is
release 1.3's top (``final.odb`` 7d555757, the database of
clean-signoff-7), made in this session from the same script.

Next: leaf buffers chosen by arrival from a timing session, buffers (not
sizing) on start nets over their limit, then the route, the antenna
sessions, the ECO top's views and own checks.

The function of the patch
-------------------------

``signoff run signoff/dmap_top_eco.toml --only
lock,design,bench,coverage,mutants`` on the patched copy: lock, design
(14 of 14), bench (8 of 8), coverage and mutants pass. The bench's three
runs took 52 s in all with other runs on the machine (over 40 s, so the
sign-off notes that gatesim and mutants are slow). Mutants: 27 of 30
(90%) and 17 of 20 in control logic (85%); the survivors are the draw's
9, 22, 23, 90, 92 and 95 in the frozen partition, as for release 1.3. The
draw put no mutant on the new lines; ten faults placed there by hand in
scratch copies were tried, and nine were caught (the register map, Bench
reach).

Not run
-------

On eco-1f: the second and third antenna sessions' results, extraction and
GDS. On any ECO database: gatesim, placement, routing, antenna, power, ir, drc, lvs, rebuilt,
levels, goals and record on any ECO database; the ECO top's views and the
own checks (rules, scan, x, flat timing, clock, ir, models); ``make eco``
from a clean checkout.
