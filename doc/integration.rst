Choibalsan-DMAP integration notes
=================================

``dmap_top`` is delivered to the chip as one hard block. It contains the
four placed copies of the partition ``dmap_channel``, the two counter
memories and the top's own logic, and it is routed on Metal1 to TopMetal1
with its supply grid on Metal5 and TopMetal1. The chip routes over it on
TopMetal2 and on the reserved Metal5 tracks. Ports, registers and behaviour
are given in the interface document and the register map. This document
gives what the chip needs to place, connect, clock, test and time the block.

Measured figures name their source, a record in runs/. They come from
clean-signoff-3, the clean ``make signoff`` of 92b13ca that is release 1.0,
on which the whole run and the release run of each level and the
project's own checks were made. Its databases, netlists, abstracts, timing
models and constraints are the same files as those of final-guides-1, the
build on which the comparison of the top's timing model was made. The figures
of each section are collected in one table, and
``scripts/handoff/integration_figures.tcl`` prints those that it reads from
a build's views and final databases::

   BUILD_ROOT=build openroad -no_init -exit scripts/handoff/integration_figures.tcl

Its output on the build of clean-signoff-3 is kept in
runs/integration-figures-4.txt.

Outline and placement
---------------------

The block is a rectangle with its origin at the south-west corner. The four
partitions stand in a column at R0 with ``u_channel0`` at the north, and the
counter memories lie in the north band with their pins facing south.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - outline of ``dmap_top``
     - 2,010.96 x 4,989.60 um
     - clean-signoff-3 (LEF and ``final.odb``)
   * - outline of ``dmap_channel``
     - 1,799.28 x 1,118.88 um
     - clean-signoff-3
   * - ``u_channel3`` to ``u_channel0``, lower left corner
     - x 105.84 um, y 60.48, 1,224.72, 2,388.96 and 3,553.20 um, R0
     - clean-signoff-3
   * - ``u_counters`` and ``u_snapshot`` (``RM_IHPSG13_1P_256x32_c2_bm_bist``)
     - (548.64, 4,855.20) and (1,045.44, 4,855.20) um, R0
     - clean-signoff-3
   * - placeable core inside the outline
     - 15.12 um from every edge
     - setting in ``flow/dmap_top/setup.tcl``

The block has been built and checked at R0 only. Its reserved Metal5 tracks
are counted from its own origin every 1.68 um, and its height is exactly
2,970 periods, so a placement mirrored about the x axis (MX) keeps every
track, and every east and west pin, on the same grid. A mirror about the y
axis moves the north and south pins off the 0.48 um Metal2 grid, because the
width is 4,189.5 pitches, and a rotation turns the reserved tracks upright.
Neither is supported. The origin must lie on the 0.48 um grid in x and on
the 0.42 um grid in y. With y on the 1.68 um grid, the block's reserved
tracks are the chip's own every fourth Metal5 track.

The abstract asks for no halo. The block's cells keep 15.12 um from the
outline, and every signal pin is a 0.20 x 1.00 um shape at the outline. The
abstract blocks Metal1 to Metal4 over the whole outline and Metal5 outside
the reserved tracks (see Reserved Metal5 tracks), so the chip's tools keep
their own spacing to the outline on those layers. TopMetal1 carries only
the supply straps, which are pins, and TopMetal2 is free.

Pins
----

Signal pins lie on Metal2 on the north and south edges and on Metal3 on the
east and west edges. Every clock and reset enters on the edge of its domain.
Each channel's part of the cross-connect bus leaves beside its own
partition, so the bus runs to the cross-connect over a band as tall as the
block.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - groups, from the block's origin
     - source
   * - west
     - Metal3
     - 104
     - ``odu_clk``, ``odu_data[95:0]``, ``odu_rst_n``, ``odu_sof``,
       ``odu_sof_lane[3:0]`` and ``odu_valid``, y 2,375.9 to 2,613.7 um
     - clean-signoff-3 (LEF)
   * - east
     - Metal3
     - 112
     - ``sys_clk``, ``sys_rst_n`` and ``xc_fp`` at y 2,488.1 to 2,501.5 um.
       The 24 ``xc_data`` bits and 3 ``xc_j1`` bits of channel k (byte
       lanes k, 4+k and 8+k) beside ``u_channelk``, channel 3 at y 119.7 to
       1,120.1 um, channel 2 at 1,283.9 to 2,284.4 um, channel 1 at 2,448.2
       to 3,448.6 um, channel 0 at 3,611.6 to 4,576.3 um. ``xc_j0`` at
       4,613.7 um
     - clean-signoff-3 (LEF)
   * - north
     - Metal2
     - 89
     - ``ahb_clk``, ``ahb_rst_n`` and the AHB-Lite slave, x 409.0 to
       1,601.8 um
     - clean-signoff-3 (LEF)
   * - south
     - Metal2
     - 40
     - ``scan_in[18:0]`` and ``scan_out[18:0]`` across the width (x 18.2 to
       1,993.0 um), ``scan_en`` at 995.5 um and ``test_mode`` at 1,015.7 um
     - clean-signoff-3 (LEF)
   * - supply
     - TopMetal1
     - ``VDD``, ``VSS``
     - 32 straps of each net, 148 and 152 pin shapes (see Power grid)
     - clean-signoff-3 (LEF)

The port budgets that the chip must meet outside the block are those of the
constraints document (Port budgets), and every port is timed with an
``sg13g2_buf_4`` driver and a 20 fF load.

Clocks
------

The three clocks are asynchronous to each other. ``sys_clk`` runs at 103.68
MHz, ``odu_clk`` at 104.55 MHz and ``ahb_clk`` at 50 MHz. In shift all three
ports carry the 25 MHz tester clock. Each clock has a trunk from its port
along a side channel with a tap beside each partition and one for the north
band, and every partition clock pin counts with the partition's own tree.

The cross-connect's tree must be matched to the ``sys_clk`` insertion at the
block's registers. The specification limits that insertion to 5.1 ns and its
skew to 0.6 ns at the slow corner, over every ``sys_clk`` register and
memory clock pin of both levels (section Clock trees and power grid).

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
     - source
   * - ``sys_clk`` insertion over all 11,150 registers and 10 memory clock
       pins, both levels flat
     - 2.296 to 2.711 ns, skew 0.415 ns
     - not measured
     - not measured
     - clean-signoff-3 (``make check-clock``)
   * - ``sys_clk`` clock tree path in the top's model, min and max, rise
       and fall
     - 1.949, 1.993 and 2.655, 2.737 ns
     - 1.241, 1.287 and 1.787, 1.827 ns
     - 0.856, 0.876 and 1.324, 1.328 ns
     - clean-signoff-3 (``dmap_top_CORNER.lib``)
   * - ``odu_clk``, the same
     - 2.312, 2.380 and 3.371, 3.517 ns
     - 1.490, 1.543 and 2.168, 2.234 ns
     - 1.020, 1.040 and 1.526, 1.518 ns
     - clean-signoff-3
   * - ``ahb_clk``, the same
     - 2.460, 2.510 and 2.715, 2.818 ns
     - 1.581, 1.652 and 1.785, 1.881 ns
     - 1.097, 1.138 and 1.274, 1.325 ns
     - clean-signoff-3
   * - partition model, ``sys_clk`` and ``odu_clk``, min to max (rise)
     - 1.189 to 1.549 ns and 1.743 to 2.273 ns
     - 0.801 to 1.094 ns and 1.191 to 1.505 ns
     - 0.579 to 0.833 ns and 0.841 to 1.065 ns
     - clean-signoff-3 (``dmap_channel_CORNER.lib``)

Each model is written one corner a session, so its clock tree paths are
that corner's. The top's ``sys_clk`` and ``odu_clk`` paths run through the
partitions' models to their registers. At the slow corner the top model's
``sys_clk`` maximum (2.655 ns rise, 2.737 ns fall) lies 0.056 ns under and
0.026 ns over the flat check's latest insertion (2.711 ns, at a top
register), and its minimum (1.949 ns) lies 0.347 ns under the flat check's
earliest (2.296 ns, at a partition register). The cause of that difference at the minimum has not been
analysed, so the flat insertion above is the figure to match the
cross-connect's tree to.

Resets
------

``sys_rst_n``, ``odu_rst_n`` and ``ahb_rst_n`` are active low. They are
asserted asynchronously and released inside the block through two-stage
synchronizers, so each clock must run for two cycles after its reset rises
before the domain leaves reset. Within the block each port is bounded to
half of its clock's period and has no hold check (constraints document,
Resets). No order of release is required, since a reset of each domain alone
has a defined outcome and the configuration is loaded again after any of
them ends. After all three rise, the configuration is loaded into the
channels, the counters are cleared, and the output runs on its own frame
timing with AU-AIS on every AU-4 until the first ``xc_fp``. The first A1
leaves ``xc_data`` five ``sys_clk`` cycles after that pulse.
``ahb_hreadyout`` rises at the third ``ahb_clk`` edge after ``ahb_rst_n``
rises, and the first transfer can start in that cycle.

What a reset of one domain alone does is specified in the interface document
(Resets of one domain) and exercised by the testbench while traffic runs. In
short:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``odu_rst_n``
     - the ODU2 input is ignored, unsent events are dropped, every AU-4
       sends AU-AIS and recentres once the odu side runs again
   * - ``sys_rst_n``
     - the cross-connect outputs are 0, the odu side stops its store
       writes, counters and
       snapshots are cleared, ``COUNT`` reads and ``CTRL.SNAPSHOT`` writes
       end with ERROR until the sys side runs again
   * - ``ahb_rst_n``
     - the registers return to their reset values and that configuration
       is loaded into the channels, the counters keep their values

In test mode the reset ports act on the flops directly.

Test mode and scan
------------------

``test_mode`` and ``scan_en`` are 0 in functional operation. In shift both
are 1. Every clock gate is then held open, every flop's reset is taken from
its reset port, and the loss-of-frame and loss-of-pointer restarts are held
off. The tester holds the resets released while the chains shift. The chains
follow the clock domains, so they need no lockup latch, and each partition's
chains are stitched by placement with their ends at its scan ports. Chain
4k+i of the block is chain i of ``u_channelk``, buffered from port to
partition pin with no top flop between, and chains 16 to 18 are the top's
own. The scan ports are timed at half of the 40 ns shift period on each
side.

.. list-table::
   :header-rows: 1

   * - chain (``scan_in``, ``scan_out`` bit)
     - clock
     - flops
     - first flop, at ``scan_in``
     - last flop, at ``scan_out``
     - source
   * - 4k (k = 0 to 3)
     - odu
     - 1,471
     - ``u_demapper.pin_data[0]``
     - ``u_interpreter.ring_ais_count[12]``
     - clean-signoff-3
   * - 4k+1
     - odu
     - 1,470
     - ``u_status.fifo_event[29][7]``
     - ``u_status.g_alarm_sync[7].u_sync.d``
     - clean-signoff-3
   * - 4k+2
     - sys
     - 1,264
     - ``u_generator.filter_table[93]``
     - ``u_generator.g_wptr_sync[30].u_sync.q``
     - clean-signoff-3
   * - 4k+3
     - sys
     - 1,264
     - ``u_generator.filter_table[79]``
     - ``sys_cfg_threshold[2]``
     - clean-signoff-3
   * - 16
     - odu
     - 630
     - ``u_demux.held[2][12]``
     - ``rx_valid[3]``
     - clean-signoff-3
   * - 17
     - sys
     - 1,038
     - ``cfg_bmp[3]``
     - ``u_event_counters.serving``
     - clean-signoff-3
   * - 18
     - ahb
     - 735
     - ``u_regs.g_status_sync[189].u_sync.stage1``
     - ``u_regs.count_phase``
     - clean-signoff-3
   * - all 19
     -
     - 24,279
     -
     -
     - clean-signoff-3
   * - shift through every chain
     -
     - 19 of 19 pass, 1,631 shift cycles
     -
     -
     - clean-signoff-3 (``make check-scan``)

The first and last flops are those of the final netlists of clean-signoff-3. The
chains are stitched by placement, so another layout gives other ones. Every
chain ends on a flop with a reset, so ``scan_out`` is known after reset in
functional mode.

Power grid
----------

Standard cells take their supply from Metal1 rails, which are stacked up to
vertical TopMetal1 straps, and the memories' Metal4 supply pins are crossed
by Metal5 straps between the reserved tracks. The TopMetal1 straps are the
block's supply pins. The top's straps run on the partition's pitch over the
whole column, so they lie on the partitions' own straps, and each gap
between partitions is bridged on TopMetal1. The chip connects to the straps
from TopMetal2.

The specification limits static IR drop to 3% per rail and shares it out as
2% inside the partition and 1% at the top, since the drops of the two levels
add (section Clock trees and power grid). Both drop figures below assume
every supply pin shape at the ideal supply, so the chip's own drop down to
the straps comes on top of them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - TopMetal1 straps of ``dmap_top``
     - 2.20 um wide, 60.48 um pitch for each net, 32 of each, first
       ``VSS`` centre at x 70.56 um and first ``VDD`` at 100.80 um
     - clean-signoff-3 (``final.odb``)
   * - TopMetal1 straps of ``dmap_channel``
     - the same width and pitch, 30 ``VSS`` and 29 ``VDD``, first centres
       at x 25.20 and 55.44 um from its own origin
     - clean-signoff-3
   * - Metal5 straps over the memories
     - 1.00 um wide, 13.44 um pitch, centred between reserved tracks
     - ``flow/lib/pdn.tcl``, ``flow/dmap_top/setup.tcl``
   * - static drop in the partition, ``VDD`` and ``VSS``
     - 0.111% (1.33 mV) and 0.074% (0.89 mV), limit 2%
     - clean-signoff-3
   * - static drop at the top, ``VDD`` and ``VSS``
     - 0.284% (3.41 mV) and 0.274% (3.29 mV), limit 1%
     - clean-signoff-3
   * - both levels added, ``VDD`` and ``VSS``
     - 0.395% and 0.349%, limit 3%
     - clean-signoff-3 (``make check-ir``)

Reserved Metal5 tracks
----------------------

Every fourth track of the 0.42 um horizontal Metal5 grid, counted from the
block's origin, is left to the chip. No block wire, via or strap comes
within the keep-out of such a track, which is the spacing to a minimum-width
wire on it. The abstract opens Metal5 over each keep-out and blocks it
between them. A chip wire on a reserved track must be of minimum width (0.20
um). The rule script (see the rule script document) checks the rule on a
routed database of the block or of the chip.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - reserved track pitch, first track
     - 1.68 um, at y = 0 of the block
     - clean-signoff-3 (``rules.tcl``)
   * - keep-out on each side of a track centre
     - 0.34 um
     - clean-signoff-3 (``rules.tcl``)
   * - reserved tracks over ``dmap_top``
     - 2,970, each across the full width of 2,010.96 um
     - clean-signoff-3 (LEF)
   * - block shapes on reserved tracks
     - none at either level (36,648 and 31,545 Metal5 shapes checked)
     - clean-signoff-3 (``make check-rules``)

Timing models and parasitics
----------------------------

Each level has a timing model and parasitics for the slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -40 C, the memories at -55 C)
corners. The models are written by ``write_timing_model``
(``flow/lib/timing_model.tcl``) from the final database, one corner a
session, with that corner's parasitics, the functional constraints and
propagated clocks, and without the port drivers. The parasitics are
extracted with the kit's nominal rules and their capacitance is scaled by
1.12 at the slow corner and 0.88 at the fast corner. The top's parasitics
cover its own nets only, so a flat analysis reads each partition's
parasitics under its instance.

.. list-table::
   :header-rows: 1

   * - view
     - covers
     - does not cover
   * - ``dmap_top_CORNER.lib``
     - functional mode, every port's setup and hold or clock-to-output
       arc, the partitions through their own models
     - shift mode, on-chip variation (the model is written without
       derates), the shortest path to each output, the partitions' trees
       in the clock tree paths (see Clocks)
   * - ``dmap_channel_CORNER.lib``
     - the partition in functional mode, as the top reads it
     - as above
   * - ``LEVEL_CORNER.spef``
     - every routed net of the level
     - the nets inside the partitions, for the top
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - each mode's constraints with the port budgets written against the
       routed level's registers
     -

The top's slow model was compared with the top's sign-off timing port by
port (liberty-compare-1, again in liberty-compare-2, and on the build of
final-guides-1, whose models clean-signoff-3 wrote again unchanged, in
liberty-compare-3). The figures that the chip needs from it are in the
table of open items.

Hand-off views
--------------

``make handoff`` collects the views of both levels, as they stand in the
build, into one folder and lists them in its ``MANIFEST`` with their
SHA-256, the stage and script that wrote each, the final database that each
came from and the commit of the checkout. Nothing is rebuilt, and a missing
or stale view stops the target. For each level it holds the GDS, the
netlist, the abstract LEF with the antenna data of each signal pin, the
timing model and parasitics for each corner, and the budgeted constraints of
both modes. ``make rule-report ODB=FILE`` runs the rule script on a routed
database of the chip with the same rules.

Open items
----------

Both levels have passed their whole sign-off and their release runs on the
build of clean-signoff-3, a clean ``make signoff`` of 92b13ca, and the
project's rule check is clean at both levels there. That commit is release
1.0. The items below stay open, each with its figure and the run that
found it.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - top model, registered inputs without on-chip variation
     - 0.18 to 0.20 ns optimistic in setup and 0.21 to 0.23 ns in hold at
       the ODU2 inputs, 0.15 and 0.18 ns at ``xc_fp``
     - liberty-compare-3
   * - top model, hold at the fabric's registers on ``ahb_hrdata``
     - 3.2 to 7.0 ns optimistic
     - liberty-compare-3
   * - top model, ``sys_clk`` clock tree path minimum at the slow corner
     - 0.347 ns under the flat earliest insertion, cause not analysed
     - clean-signoff-3
   * - surviving mutants of the sign-off draws
     - 5 in the partition's draw (13, 18, 93, 95, 103) and 6 in the top's
       (9, 22, 23, 90, 92, 95), each argued out of reach from the RTL
     - clean-signoff-3, mutants-4, mutants-5
   * - the kit's density rules
     - not run (the sign-off's default, and no fill is drawn in the block)
     - clean-signoff-3
