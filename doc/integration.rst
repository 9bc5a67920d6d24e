Choibalsan-DMAP integration notes
=================================

``dmap_top`` is delivered to the chip as one hard block. It contains the
four placed copies of the partition ``dmap_channel``, the two counter
memories and the top's own logic, and it is routed on Metal1 to TopMetal1
with its supply grid on Metal5 and TopMetal1. The chip routes over it on
TopMetal2 and on the reserved Metal5 tracks. Ports, registers and behaviour
are given in the interface document and the register map. This document
gives what the chip needs to place, connect, clock, test and time the block.

Measured figures name their source, which is either a record in runs/ or the
rebuild of 9ebd187. That is a full build of both levels (``make views`` for
each) from the files of commit 9ebd187, whose RTL is that of the RTL freeze
(05e2460), and it has not been through sign-off. The figures of each section
are collected in one table, and ``scripts/handoff/integration_figures.tcl``
prints those that it reads from a build's views and final databases::

   BUILD_ROOT=build openroad -no_init -exit scripts/handoff/integration_figures.tcl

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
     - rebuild of 9ebd187 (LEF and ``final.odb``), top-final-1
   * - outline of ``dmap_channel``
     - 1,799.28 x 1,118.88 um
     - rebuild of 9ebd187, channel-final-2
   * - ``u_channel3`` to ``u_channel0``, lower left corner
     - x 105.84 um, y 60.48, 1,224.72, 2,388.96 and 3,553.20 um, R0
     - rebuild of 9ebd187
   * - ``u_counters`` and ``u_snapshot`` (``RM_IHPSG13_1P_256x32_c2_bm_bist``)
     - (548.64, 4,855.20) and (1,045.44, 4,855.20) um, R0
     - rebuild of 9ebd187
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
     - rebuild of 9ebd187 (LEF)
   * - east
     - Metal3
     - 112
     - ``sys_clk``, ``sys_rst_n`` and ``xc_fp`` at y 2,488.1 to 2,501.5 um.
       The 24 ``xc_data`` bits and 3 ``xc_j1`` bits of channel k (byte
       lanes k, 4+k and 8+k) beside ``u_channelk``, channel 3 at y 119.7 to
       1,120.1 um, channel 2 at 1,283.9 to 2,284.4 um, channel 1 at 2,448.2
       to 3,448.6 um, channel 0 at 3,611.6 to 4,576.3 um. ``xc_j0`` at
       4,613.7 um
     - rebuild of 9ebd187 (LEF)
   * - north
     - Metal2
     - 89
     - ``ahb_clk``, ``ahb_rst_n`` and the AHB-Lite slave, x 409.0 to
       1,601.8 um
     - rebuild of 9ebd187 (LEF)
   * - south
     - Metal2
     - 40
     - ``scan_in[18:0]`` and ``scan_out[18:0]`` across the width (x 18.2 to
       1,993.0 um), ``scan_en`` at 995.5 um and ``test_mode`` at 1,015.7 um
     - rebuild of 9ebd187 (LEF)
   * - supply
     - TopMetal1
     - ``VDD``, ``VSS``
     - 32 straps of each net, 148 and 152 pin shapes (see Power grid)
     - rebuild of 9ebd187 (LEF)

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
     - 2.095 to 2.375 ns, skew 0.279 ns
     - not measured
     - not measured
     - rebuild of 9ebd187, ``scripts/flat/clock.tcl``
   * - the same, on the databases of top-final-1 and channel-final-2
     - 2.214 to 2.509 ns, skew 0.295 ns
     -
     -
     - own-checks-3
   * - ``sys_clk`` clock tree path in the top's model, min and max, rise
       and fall
     - 0.931, 0.967 and 1.006, 1.053 ns
     - 1.322, 0.643 and 0.647, 0.689 ns
     - 0.921, 0.961 and 0.458, 0.480 ns
     - rebuild of 9ebd187 (``dmap_top_CORNER.lib``)
   * - ``odu_clk``, the same
     - 0.950, 1.005 and 1.011, 2.941 ns
     - 0.610, 0.648 and 0.653, 0.674 ns
     - 0.417, 0.441 and 0.454, 0.468 ns
     - rebuild of 9ebd187
   * - ``ahb_clk``, the same
     - 2.314, 2.349 and 2.431, 2.525 ns
     - 1.491, 1.530 and 1.602, 1.689 ns
     - 1.038, 1.053 and 1.146, 1.193 ns
     - rebuild of 9ebd187
   * - partition model, ``sys_clk`` and ``odu_clk``, min to max
     - 1.095 to 1.310 ns and 1.571 to 1.889 ns
     - 0.721 to 0.892 ns and 1.040 to 1.277 ns
     - 0.507 to 0.640 ns and 0.728 to 0.909 ns
     - rebuild of 9ebd187 (``dmap_channel_CORNER.lib``)
   * - ``sys_clk`` latency at the four partition clock pins, top netlist
     - 0.98 to 1.06 ns (rise)
     -
     -
     - rebuild of 9ebd187, sta ``report_clock_latency``

The top's timing model must not be used to balance the cross-connect's tree.
Its ``sys_clk`` and ``odu_clk`` clock tree paths give the latency at the
partitions' clock pins, without the partitions' own trees (the slow
``odu_clk`` maximum fall, 2.941 ns, is the one figure that reaches a
register). At the slow corner the ``sys_clk`` figures are therefore about
1.2 to 1.3 ns short of the insertion at the registers, and the typical and
fast models even give a minimum above the maximum. The ``ahb_clk`` figures,
which have no partition below them, agree with the tree. Until the model
is corrected, the flat insertion above is the figure to match.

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
     - rebuild of 9ebd187
   * - 4k+1
     - odu
     - 1,470
     - ``u_status.fifo_event[29][7]``
     - ``u_status.g_alarm_sync[7].u_sync.d``
     - rebuild of 9ebd187
   * - 4k+2
     - sys
     - 1,264
     - ``u_generator.filter_table[93]``
     - ``u_generator.g_wptr_sync[30].u_sync.q``
     - rebuild of 9ebd187
   * - 4k+3
     - sys
     - 1,264
     - ``u_generator.filter_table[79]``
     - ``sys_cfg_threshold[2]``
     - rebuild of 9ebd187
   * - 16
     - odu
     - 630
     - ``u_demux.held[2][10]``
     - ``rx_valid[3]``
     - rebuild of 9ebd187
   * - 17
     - sys
     - 1,038
     - ``xc_j1[8]``
     - ``count_ack``
     - rebuild of 9ebd187
   * - 18
     - ahb
     - 735
     - ``u_regs.g_status_sync[189].u_sync.stage1``
     - ``u_regs.wait_count[0]``
     - rebuild of 9ebd187
   * - all 19
     -
     - 24,279
     -
     -
     - rebuild of 9ebd187
   * - shift through every chain
     -
     - 19 of 19 pass, 1,631 shift cycles
     -
     -
     - own-checks-3

The first and last flops are those of the rebuild's final netlists. The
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
     - rebuild of 9ebd187 (``final.odb``)
   * - TopMetal1 straps of ``dmap_channel``
     - the same width and pitch, 30 ``VSS`` and 29 ``VDD``, first centres
       at x 25.20 and 55.44 um from its own origin
     - rebuild of 9ebd187
   * - Metal5 straps over the memories
     - 1.00 um wide, 13.44 um pitch, centred between reserved tracks
     - ``flow/lib/pdn.tcl``, ``flow/dmap_top/setup.tcl``
   * - static drop in the partition, ``VDD`` and ``VSS``
     - 0.084% (1.01 mV) and 0.065% (0.78 mV), limit 2%
     - channel-signoff-2
   * - static drop at the top, ``VDD`` and ``VSS``
     - 0.281% (3.37 mV) and 0.272% (3.26 mV), limit 1%
     - top-signoff-1
   * - both levels added, ``VDD`` and ``VSS``
     - 0.365% and 0.336%, limit 3%
     - channel-signoff-2 and top-signoff-1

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
     - rebuild of 9ebd187 (``rules.tcl``)
   * - keep-out on each side of a track centre
     - 0.34 um
     - rebuild of 9ebd187 (``rules.tcl``)
   * - reserved tracks over ``dmap_top``
     - 2,970, each across the full width of 2,010.96 um
     - rebuild of 9ebd187 (LEF)
   * - block shapes on reserved tracks
     - none at either level (33,499 and 29,770 Metal5 shapes checked)
     - own-checks-3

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
port (liberty-compare-1). The figures that the chip needs from it are in the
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

The block is not signed off. Every item below stands with its figure and the
run that found it.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - antenna ratio at the top
     - 99 nets over 200, up to 821.7
     - top-signoff-1
   * - Metal1 spacing (M1.b) in the north band
     - 136 markers
     - top-signoff-1
   * - clock slew at the typical corner
     - 172.4 ps on 5 of 2,403 clock pins, under one ``ahb_clk`` leaf
       buffer, limit 150 ps
     - top-signoff-1
   * - capacitance on ``rx_data[72]``
     - 317.7 fF, limit 300 fF
     - top-signoff-1
   * - flat hold at the fast corner, ``odu_sof_lane[0]``
     - -0.025 ns with the PDK's Liberty, +0.021 ns with the flow's
     - own-checks-3, flat-hold-1
   * - top model, registered inputs without on-chip variation
     - 0.16 to 0.20 ns optimistic at the ODU2 inputs, 0.12 to 0.16 ns at
       ``xc_fp``
     - liberty-compare-1
   * - top model, hold at the fabric's registers on ``ahb_hrdata``
     - 3.3 to 7.7 ns optimistic
     - liberty-compare-1
   * - top model, clock tree paths of ``sys_clk`` and ``odu_clk``
     - about 1.2 to 1.3 ns under the insertion at the registers (slow), for
       ``sys_clk`` min above max at typical and fast
     - rebuild of 9ebd187
   * - rebuild of 9ebd187, antenna nets after each level's ECO
     - 1 in the partition, 13 at the top
     - rebuild of 9ebd187 (``logs/final.log`` of each level)
   * - whole sign-off runs on the frozen RTL
     - not made for either level
     - README
   * - the kit's density rules
     - not run
     - channel-signoff-2, README
