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
clean-signoff-7, the clean ``make signoff`` of efe9baa, whose files equal
those of release 1.3 (eb68217) but the record of that run's own figures; on
its build the whole run of each level, the release run of each level and
the project's own checks were made (runs/clean-signoff-7.rst). Release 1.3
has release 1.2's partition layout and a top built again over the
partition's bounded reset models. A figure that a section still
gives from clean-signoff-5 or clean-signoff-6 is that run's: the clock
figures, the model comparison and the figures of
runs/integration-figures-7.txt were taken again on release 1.3's build,
and other figures of the top's layout were not. Release 1.0's figures are in runs/clean-signoff-3.rst. The
figures of each section are collected in one table, and
``scripts/handoff/integration_figures.tcl`` prints those that it reads
from a build's views and final databases::

   BUILD_ROOT=build openroad -no_init -exit scripts/handoff/integration_figures.tcl

Its output on the build of clean-signoff-7 (release 1.3) is
runs/integration-figures-7.txt, which differs from release 1.2's
(runs/integration-figures-6.txt, clean-signoff-6) in the top's clock tree
paths alone.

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
     - clean-signoff-5 (LEF and ``final.odb``)
   * - outline of ``dmap_channel``
     - 1,799.28 x 1,118.88 um
     - clean-signoff-5
   * - ``u_channel3`` to ``u_channel0``, lower left corner
     - x 105.84 um, y 60.48, 1,224.72, 2,388.96 and 3,553.20 um, R0
     - clean-signoff-5
   * - ``u_counters`` and ``u_snapshot`` (``RM_IHPSG13_1P_256x32_c2_bm_bist``)
     - (548.64, 4,855.20) and (1,045.44, 4,855.20) um, R0
     - clean-signoff-5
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
outline, and every signal pin is a 0.20 x 1.00 um shape at the outline. A
pin is reached only on its own layer from outside the outline, so the chip
should keep cells whose pins carry via stacks off a pin's track near the
edge. The top of clean-signoff-9 keeps every cell 2.4 um from the
outline (release 1.3's top does not). The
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
     - clean-signoff-5 (LEF)
   * - east
     - Metal3
     - 112
     - ``sys_clk``, ``sys_rst_n`` and ``xc_fp`` at y 2,488.1 to 2,501.5 um.
       The 24 ``xc_data`` bits and 3 ``xc_j1`` bits of channel k (byte
       lanes k, 4+k and 8+k) beside ``u_channelk``, channel 3 at y 119.7 to
       1,120.1 um, channel 2 at 1,283.9 to 2,284.4 um, channel 1 at 2,448.2
       to 3,448.6 um, channel 0 at 3,611.6 to 4,576.3 um. ``xc_j0`` at
       4,613.7 um
     - clean-signoff-5 (LEF)
   * - north
     - Metal2
     - 89
     - ``ahb_clk``, ``ahb_rst_n`` and the AHB-Lite slave, x 409.0 to
       1,601.8 um
     - clean-signoff-5 (LEF)
   * - south
     - Metal2
     - 40
     - ``scan_in[18:0]`` and ``scan_out[18:0]`` across the width (x 18.2 to
       1,993.0 um), ``scan_en`` at 995.5 um and ``test_mode`` at 1,015.7 um
     - clean-signoff-5 (LEF)
   * - supply
     - TopMetal1
     - ``VDD``, ``VSS``
     - 32 straps of each net, 148 and 152 pin shapes (see Power grid)
     - clean-signoff-5 (LEF)

The port budgets that the chip must meet outside the block are those of the
constraints document (Port budgets), and every port is timed with an
``sg13g2_buf_4`` driver and a 20 fF load.

Clocks
------

The three clocks are asynchronous to each other. ``sys_clk`` runs at 103.68
MHz, ``odu_clk`` at 104.55 MHz and ``ahb_clk`` at 50 MHz. ``sys_clk`` must
not stop while ``sys_rst_n`` is high and ODU2 words arrive, since the writer
then overtakes the reader and overwritten words go out under valid pointers.
Hold ``sys_rst_n`` low while ``sys_clk`` is stopped. In shift all three
ports carry the 25 MHz tester clock. Each clock has a trunk from its port
along a side channel with a tap beside each partition and one for the north
band, and every partition clock pin counts with the middle of the
partition's own tree (halfway between its model's minimum and maximum clock
tree paths), so that the top's registers sit inside the partition's spread.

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
     - 2.298 to 2.708 ns, skew 0.410 ns
     - not measured
     - not measured
     - clean-signoff-7 (``make check-clock``)
   * - ``sys_clk`` clock tree path in the top's model, min and max, from
       the flat layout
     - 2.298 and 2.708 ns
     - 1.516 and 1.850 ns
     - 1.066 and 1.361 ns
     - clean-signoff-7 (``dmap_top_CORNER.lib``, ``make check-clock``)
   * - ``odu_clk``, the same
     - 2.768 and 3.402 ns
     - 1.852 and 2.229 ns
     - 1.305 and 1.560 ns
     - clean-signoff-7
   * - ``ahb_clk``, the same
     - 2.473 and 2.731 ns
     - 1.588 and 1.806 ns
     - 1.100 and 1.293 ns
     - clean-signoff-7
   * - partition model, ``sys_clk`` and ``odu_clk``, min to max
     - 1.243 to 1.604 ns and 1.798 to 2.329 ns
     - 0.833 to 1.126 ns and 1.224 to 1.538 ns
     - 0.598 to 0.852 ns and 0.861 to 1.084 ns
     - clean-signoff-5 (``dmap_channel_CORNER.lib``)

Each model's clock tree paths are the earliest and latest insertion over
the registers and memory clock pins that the clock reaches, with no
derates, rise and fall alike (see Timing models and parasitics). The top's
paths are taken from the flat layout of both levels, so at the slow corner
the ``sys_clk`` paths equal the flat check's figures. Release 1.1's hand-off
models of the top count a partition's registers as the partition pin's
arrival plus the partition model's own paths instead, which puts each path
through a partition 0.014 to 0.038 ns late (``sys_clk`` 2.321 to 2.841,
``odu_clk`` 2.883 to 3.553 ns at the slow corner), since the partition's
model counts its tree from the edge of its own sign-off driver; release
1.2's models take the flat figures (runs/model-insertion-1.rst), and ``make
check-clock`` found all 18 of their paths within 0.001 ns of the flat
layout on the builds of clean-signoff-6 and clean-signoff-7. Release 1.0's
models gave a minimum 0.347 ns under the flat figure, since they counted
clock gates as sinks.
The flat insertion above is the figure to match the cross-connect's tree
to. It moved with release 1.3, whose top was built again over the
partition's bounded reset models, with the taps balanced to the middle of
the partition's tree: releases 1.1 and 1.2 gave 2.285 to 2.841 ns (skew
0.556 ns, latest at the top's own ``cfg_enable[0]``), and release 1.0
2.296 to 2.711 ns (skew 0.415 ns, clean-signoff-3). In release 1.3 both the
earliest and the latest ``sys_clk`` sink are partition registers and memory
pins (``u_channel3/u_generator.filter_table[215]``,
``u_channel0/u_store.u_store_even/B_CLK``), and the top's own registers lie
at 2.409 to 2.615 ns (runs/clock-centre-1.rst). A top built over the
bounded models with its taps balanced to the partition's maximum path
reached 0.614 ns of skew, over the limit.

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
     - clean-signoff-5
   * - 4k+1
     - odu
     - 1,470
     - ``u_status.fifo_event[29][7]``
     - ``u_status.g_alarm_sync[7].u_sync.d``
     - clean-signoff-5
   * - 4k+2
     - sys
     - 1,264
     - ``u_generator.filter_table[93]``
     - ``u_generator.g_wptr_sync[30].u_sync.q``
     - clean-signoff-5
   * - 4k+3
     - sys
     - 1,264
     - ``u_generator.filter_table[79]``
     - ``sys_cfg_threshold[2]``
     - clean-signoff-5
   * - 16
     - odu
     - 630
     - ``u_demux.gear_data[2][13]``
     - ``rx_valid[3]``
     - clean-signoff-5
   * - 17
     - sys
     - 1,038
     - ``cfg_bmp[3]``
     - ``u_event_counters.serving``
     - clean-signoff-5
   * - 18
     - ahb
     - 735
     - ``u_regs.g_status_sync[189].u_sync.stage1``
     - ``u_regs.count_phase``
     - clean-signoff-5
   * - all 19
     -
     - 24,279
     -
     -
     - clean-signoff-5
   * - shift through every chain
     -
     - 19 of 19 pass, 1,631 shift cycles
     -
     -
     - clean-signoff-5 (``make check-scan``)

The first and last flops are those of the final netlists of clean-signoff-5. The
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
     - clean-signoff-5 (``final.odb``)
   * - TopMetal1 straps of ``dmap_channel``
     - the same width and pitch, 30 ``VSS`` and 29 ``VDD``, first centres
       at x 25.20 and 55.44 um from its own origin
     - clean-signoff-5
   * - Metal5 straps over the memories
     - 1.00 um wide, 13.44 um pitch, centred between reserved tracks
     - ``flow/lib/pdn.tcl``, ``flow/dmap_top/setup.tcl``
   * - static drop in the partition, ``VDD`` and ``VSS``
     - 0.111% (1.33 mV) and 0.074% (0.89 mV), limit 2%
     - clean-signoff-5
   * - static drop at the top, ``VDD`` and ``VSS``
     - 0.284% (3.41 mV) and 0.274% (3.29 mV), limit 1%
     - clean-signoff-5
   * - both levels added, ``VDD`` and ``VSS``
     - 0.395% and 0.349%, limit 3%
     - clean-signoff-5 (``make check-ir``)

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
     - clean-signoff-5 (``rules.tcl``)
   * - keep-out on each side of a track centre
     - 0.34 um
     - clean-signoff-5 (``rules.tcl``)
   * - reserved tracks over ``dmap_top``
     - 2,970, each across the full width of 2,010.96 um
     - clean-signoff-5 (LEF)
   * - block shapes on reserved tracks
     - none at either level (36,648 and 30,659 Metal5 shapes checked)
     - clean-signoff-5 (``make check-rules``)

Timing models and parasitics
----------------------------

Each level has a timing model and parasitics for the slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -40 C, the memories at -55 C)
corners. One model serves both modes at its corner. The parasitics are
extracted with the kit's nominal rules and their capacitance is scaled by
1.12 at the slow corner and 0.88 at the fast corner. The top's parasitics
cover its own nets only, so a flat analysis reads each partition's
parasitics under its instance.

A model is made in two steps (``make views``):

#. ``flow/lib/timing_model.tcl`` times the level once for each corner and
   mode, each in a session of its own, as sign-off times it: the final
   database, that corner's parasitics read before the constraints (so that
   the port budgets count from the same reference register as at
   sign-off), the mode's constraints with their drivers, loads and 5%
   derates, clocks propagated, memories and partitions by their own models.
   It writes OpenSTA's ``write_timing_model`` output (functional mode, the
   raw model) and, for each mode, each clocked port's arrival and worst
   setup and hold slack (rise and fall), each clock's period, uncertainty
   and arrival where its port net ends, and the insertion of every clock at
   every register and memory clock pin.
#. ``flow/lib/bound_model.py`` keeps the raw model's pins, capacitances,
   limits and the load axis of each output's tables, and replaces its
   values, taking the worse of the two modes each time:

   - each clocked input: one setup and one hold check against its own
     clock, rise and fall, set so that a timer finds the port's sign-off
     slack. The slack is the worst over every check that the port's paths
     reach, crossings and bounded paths too, so the check against the
     port's clock also guards them. Arrivals are taken at the pins that the
     port's net loads, so the drivers of the constraints stay outside the
     model and the chip's timer adds its own.
   - each clocked output: two clock-to-output arcs, the longest path's and
     the shortest path's (``min_delay_flag : true``, told apart from the
     first by ``sdf_cond : "shortest_path"``). Each passes through the
     sign-off delay at the sign-off load (20 fF and the pin capacitance) and
     keeps the raw table's rise of delay with load, scaled by the late or
     early derate.
   - each clock pin: ``min_clock_tree_path`` and ``max_clock_tree_path``
     are the earliest and latest insertion over every register and memory
     clock pin that the clock reaches, with no derates, as the flat clock
     check counts it. At the top they come from a session of the flat
     layout of both levels for each corner and mode
     (``scripts/flat/insertion.tcl``); release 1.1's hand-off took a
     partition's registers as the partition pin's arrival plus that
     partition's own model's insertion (0.014 to 0.038 ns late,
     runs/model-insertion-1.rst). Clock gates are not sinks: release 1.0's models took the insertion
     from ``write_timing_model``, which counts the clock gates' clock pins,
     and so gave a minimum 0.347 ns under the flat check's earliest
     register at the slow corner (the top's ``sys_clk`` gates sit at
     1.916 ns; runs/liberty-compare-4.rst).
   - the resets (``sys_rst_n``, ``odu_rst_n``, ``ahb_rst_n``), which no
     mode times against a clock and which sign-off bounds by
     ``set_max_delay -ignore_clock_latency`` from the port (see Resets):
     release 1.3's models give each raw check the value that returns the
     level's slack under the bound (``bound - arrival - driver - slack``,
     derated), one set for each mode, told apart by ``when :
     "!scan_en & !test_mode"`` (func) and ``when : "scan_en & test_mode"``
     (shift). Release 1.2's models (and earlier ones) keep the raw
     model's checks, which count the level's clock insertion and carry no
     derate, and are 0.8 to 2.6 ns optimistic under that bound in func and
     1.9 to 8.6 ns in shift (runs/reset-model-1.rst).
   - ``test_mode`` and ``scan_en``, constants in each mode, keep the raw
     model's arcs.

The file's ``comment`` and the hand-off ``MANIFEST`` both say that the model
was rewritten after OpenSTA wrote it. The top's model is written over the
partitions' own models, as the top's sign-off times the partitions.

What the chip applies. The derates are inside the values, because a
setup or hold value is a difference between a late data path and an early
clock path (or the reverse), which no single factor on the arc reproduces.
The chip therefore applies **no derate to the model's arcs**
(``set_timing_derate -cell_delay 1.0`` on the instance, for the early and
the late side) and its usual derates everywhere else. It times the model with
propagated clocks: with an ideal clock, OpenSTA takes the ideal time as
the arrival at registers and moves the model's clock pin earlier by its
clock tree path ("macro clock tree delay" in its reports), which is meant
for the time before the chip's tree is built. A timer that ignores
``min_delay_flag`` still finds the right figure, since for each analysis
it takes the larger or the smaller of the two arcs. For the models that
carry per-mode reset checks, the chip sets ``test_mode`` and ``scan_en`` by
case analysis in each mode (0 in func, 1 in shift), which chooses that
mode's checks; with neither set it reads the worse of the two. Those checks
give the level's slack under a bound that ignores the clock's latency, as
sign-off applies it; a chip that checks the resets against their clocks
instead finds them pessimistic by the level's clock insertion.

.. list-table::
   :header-rows: 1

   * - view
     - covers
     - does not cover
   * - ``dmap_top_CORNER.lib``
     - both modes, every clocked port's setup and hold or longest and
       shortest clock-to-output arc with on-chip variation inside, clock
       tree paths through the partitions to their registers
     - in release 1.2 and earlier, the resets beyond the raw model's
       checks (release 1.3 bounds them, see above); the test controls beyond the raw
       model's arcs; a driver or load far from the constraints' (the values
       are exact at those, and follow the raw tables elsewhere)
   * - ``dmap_channel_CORNER.lib``
     - the partition in both modes, as the top reads it
     - as above
   * - ``LEVEL_CORNER.spef``
     - every routed net of the level
     - the nets inside the partitions, for the top
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - each mode's constraints with the port budgets written against the
       routed level's registers
     -

``make check-models`` compares each model with sign-off at every corner
and in both modes, port by port, for both levels, and fails where a port's
slack under the model exceeds sign-off's by more than 0.010 ns
(``scripts/handoff/compare_models.py``). It times the model in OpenROAD's
timer, as the chip would (above), with each port constrained as sign-off
constrained it, and takes as reference sign-off's slack where sign-off's
report names the port and otherwise the level's own session of step 1,
whose slacks equal sign-off's wherever both name a port.
``make check-models-faults`` shows it failing on a copy of the
partition's fast model with one shortest-path arc made 0.050 ns longer
(``tests/cases/model_hold_longer.py``). From the commit that records
reset-model-1 on, it also compares the resets under their bounds (the
interface "reset input"), with the mode's case analysis, and its fault
target also plants a copy with the functional ``sys_rst_n`` checks
0.050 ns shorter (``tests/cases/model_reset_shorter.py``); on release
1.2's models that comparison fails at every reset (runs/reset-model-1.rst).
In clean-signoff-7, against the whole sign-off runs of its build, every
one of the 296 partition and 655 top port checks (the resets among them)
at each of the 3 corners and 2 modes passed, as did the 294 and 652 of
clean-signoff-6, clean-signoff-5 and clean-signoff-4, and the fault target
caught its planted faults. On the
build step of the earlier clean run of 6be375d, whose databases and views
are those of clean-signoff-4, every port check was within +0.001 ns of the
reference; per interface, before and after, in runs/liberty-compare-4.rst.

Hand-off views
--------------

``make handoff`` collects the views of both levels, as they stand in the
build, into one folder and lists them in its ``MANIFEST`` with their
SHA-256, the stage and script that wrote each, the final database that each
came from and the commit of the checkout. Nothing is rebuilt, and a missing
or stale view stops the target. For each level it holds the GDS, the
netlist, the abstract LEF with the antenna data of each signal pin, the
timing model and parasitics for each corner, and the budgeted constraints of
both modes. ``make handoff`` alone takes release 1.3's top, and ``make
signoff`` hands off release 1.4, whose top comes from the patched top's
folder (``TOP_DIR=build/dmap_top_eco``). The files keep the name
``dmap_top``, and the ``MANIFEST`` names that database and the target that
wrote each view (``make top-eco``). ``make rule-report ODB=FILE``
runs the rule script on a routed database of the chip with the same rules.

Release 1.4 (in progress)
-------------------------

Release 1.4 adds ``LOP_LATCH`` and ``ALARM_ENABLE`` to each channel (register
map, channel registers). The top with the patch is synthesized from the
patched RTL and laid out in full with the top's scripts, beside the same
partition as release 1.3's top. What the chip sees change:

.. list-table::
   :header-rows: 1

   * - item
     - change
   * - ports, pins, outline
     - none; the floorplan script places the same pins on the same outline
   * - register map
     - 0x118 and 0x11C + 0x40k, unused in release 1.3, hold the new
       registers; ``ALARM_ENABLE`` resets to 0x1F, which keeps release 1.3's
       interrupt for software that never wrote those words
   * - inputs read
     - ``ahb_hwdata[9:11]`` and ``ahb_hwdata[15]``, unloaded in release 1.3,
       each get a port buffer, so their input capacitance changes and the
       timing model gains their arcs
   * - timing model arcs
     - ``ahb_hrdata[15:0]`` and ``ahb_irq`` come from the new cones, and
       their values change with the new layout
   * - cells
     - the new registers on ``ahb_clk``, stitched into the top's scan
       chains by placement, and the top's placement, tree and routing made
       again for the patched netlist, so the abstract's obstructions and
       every timing arc's value change

Open items
----------

Release 1.3 (eb68217) is the released block, and this document gives its
figures: its clean ``make signoff`` (clean-signoff-7) gave SIGNOFF PASS at
both levels and passed every own check, and both release runs on its build
gave SIGNOFF PASS (runs/clean-signoff-7.rst). The items below stay open,
each with its figure and the run that found it.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - the resets in release 1.2's and earlier hand-off models
       (``sys_rst_n``, ``odu_rst_n``, ``ahb_rst_n``)
     - optimistic under sign-off's reset bounds: partition +1.55 ns, top
       +2.60 ns at slow in func, up to +8.61 ns in shift; closed in release
       1.3, whose reset checks ``make check-models`` finds within 0.010 ns
     - reset-model-1, clean-signoff-7
   * - model inputs that no mode times (``test_mode``, ``scan_en``, constants
       in each mode) and inputs that load nothing (eleven AHB bits at the
       top)
     - not compared; they keep OpenSTA's arcs
     - liberty-compare-4
   * - model values away from the constraints' drivers and loads
     - exact at ``sg13g2_buf_4`` and 20 fF; elsewhere the outputs follow the
       raw tables' rise of delay with load, derated, and the inputs' checks
       do not change with the input edge
     - liberty-compare-4
   * - release 1.1's top models, clock tree paths through the partitions
     - 0.014 to 0.038 ns later than the flat layout's, at every corner
       (``sys_clk`` minimum 2.321 against 2.285 ns at the slow corner);
       closed in release 1.2, whose 18 paths ``make check-clock`` finds
       within 0.001 ns, while it fails 12 of release 1.1's
     - model-insertion-1, clock-model-check-1, clean-signoff-6
   * - surviving mutants of the sign-off draws
     - 5 in the partition's draw (13, 18, 93, 95, 103) and 6 in the top's
       (9, 22, 23, 90, 92, 95), each argued out of reach from the RTL
     - clean-signoff-5, mutants-4, mutants-5
   * - the kit's density rules
     - not run (the sign-off's default, and no fill is drawn in the block)
     - clean-signoff-5
