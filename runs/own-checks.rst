Own checks of the routed levels
===============================

Six checks of the project's own cover what sign-off does not judge on the
routed levels. Each takes its database or files from variables, so the same
command runs on any stage, and each fails when an input is missing.

=====================  ==========================  ==========================================
make target            script                      holds
=====================  ==========================  ==========================================
check-rules            scripts/rules/check.tcl     the three manufacturability rules
check-x                scripts/xcheck/xcheck.py    no control output unknown after reset
check-scan             scripts/scanshift/          a shift through every chain of both levels
                       scanshift.py
check-flat-timing      scripts/flat/timing.tcl     setup and hold over both levels, flat
check-clock            scripts/flat/clock.tcl      sys_clk insertion and skew over both levels
check-ir               scripts/ir/ir_total.py      partition drop plus top drop per rail
=====================  ==========================  ==========================================

The checks read each level's files where ``CHANNEL_DIR`` and ``TOP_DIR``
point (by default ``$(BUILD_ROOT)/dmap_channel`` and ``$(BUILD_ROOT)/dmap_top``),
the rules from ``RULES_FILE`` and the sign-off reports from
``IR_CHANNEL_REPORT`` and ``IR_TOP_REPORT``, so they can judge a level built
in another build root. They never rebuild those files, and they write only
under ``build/checks`` and ``build/checks2``. ``make signoff`` runs all six
after the build and the two sign-off runs.

Rule check
----------

The rule check reads the routed database and the rules that
scripts/rules/generate.tcl writes from the kit.

Reserved tracks. Every Metal5 shape of the level counts: signal and clock
wires, via pads and patches, supply straps and via pads, pins, block
obstructions other than the minimum wires that mark the tracks, and the
Metal5 obstructions and pins of macros and partitions. A shape fails when
it comes nearer to a reserved track than half the minimum width plus the
technology's spacing for the shape's width on a long run (0.31 um for a
minimum wire, 0.34 um from 0.39 um of width). At the top the partitions'
abstracts count too, and they pass only when each partition lies on the
top's track grid.

Clock trunks. A clock net is any net between a port and a clock pin through
buffers, inverters and clock gates. It is a trunk when every load is a
buffer or an inverter, so the port's own net counts. Off Metal4 and Metal5
a trunk may have only the stub to one of its pins: wires, pads and cuts
that lie within one row height (3.78 um) of the pin's cell or port. A clock
pin is on Metal1 and is reached by a via stack and a short jog, and such a
stub adds next to nothing to the trunk's resistance. Every Metal4 and Metal5
segment outside those windows must be at least 0.40 um wide and 0.42 um
from every shape of another net, obstructions and the reserved-track wires
included.

Padding. Every placed instance of a listed master needs a site free of
other cells on each side. Filler cells count as free.

First routed partition
~~~~~~~~~~~~~~~~~~~~~~

On the partition's route.odb (before the ECO and final stage)::

  PASS reserved_tracks: 32568 Metal5 shapes, every 1.680 um from 0.000
  FAIL clock_trunks: 4314 findings, 427 nets above the leaf buffers, 1679 segments held to the rule;
   0 unrouted, 227 shapes off Metal4 and Metal5, 1679 under width, 2408 under spacing
    clknet_2_1_0_odu_clk_tap1_out wire Metal4 618.620 451.820 to 618.820 485.620 is 0.200 um wide, under 0.400
  PASS padding: 6649 listed cells, 1 free site each side

Every trunk segment is 0.20 um wide. The clock stage creates its rule with
``create_ndr -width {Metal4:0.400 Metal5:0.400}``, and OpenROAD reads that
form without an error but gives the rule the layers' default width and no
spacing (``clock_trunk Metal4 width 200 spacing 0`` in cts.odb and grt.odb).
Written as ``-width {Metal4 0.400 Metal5 0.400}``, the same command gives
400 and 420. Of the 2,408 spacing findings, 474 are to the reserved-track
wires and the rest to other nets' wires, vias, patches and straps.

The 227 shapes off Metal4 and Metal5 lie on 81 trunks. The longest is the
odu_clk port net, which runs 20 um on Metal3 from its pin to the root
buffer (``odu_clk wire Metal3 0.960 27.200 to 20.740 27.400``). The clock
stage gives the rule only to nets without a port, so the two port nets do
not have it.

Faults
~~~~~~

Each rule was seen to fail on a copy of that routed partition with one
fault planted by tests/cases/rules_faults.tcl (``make check-rules-faults
RULES_FAULT_ODB=build/dmap_channel/route.odb``). The planting script prints
the finding that it expects, and the fault counts as caught only when the
check reports exactly that finding, since the partition already fails the
clock rule:

==============  ===========================================  ====================================================================
fault           planted                                      finding
==============  ===========================================  ====================================================================
reserved        a minimum Metal5 wire 0.30 um above a track  rules_fault_net wire Metal5 899.540 559.640 ... within 0.310 of the
                                                             track at 559.440
clock_layer     a Metal2 wire in the middle of the longest   odu_clk_root_out wire Metal2 20.540 349.550 ... is off Metal4 and
                trunk segment                                Metal5 away from its pins
clock_width     a minimum Metal4 wire on that segment        odu_clk_root_out wire Metal4 20.540 349.550 ... is 0.200 um wide
clock_spacing   another net's wire 0.30 um beside it         odu_clk_root_out wire Metal4 ... is 0.300 um from rules_fault_net
padding         a nor4 pushed against its east neighbour     _15930_ (sg13g2_nor4_1) at 1725.120 506.520 has _15961_ on its east
                                                             side
missing         no database                                  FAIL inputs: ODB is not set or does not exist
==============  ===========================================  ====================================================================

All six were caught (``rule faults: 6 passed, 0 failed``). A run takes
about 20 s on the routed partition.

Four-state check and scan shift
-------------------------------

The four-state check simulates ``dmap_top`` in Icarus from power-up, with
every input idle and each reset asserted and released at a time unrelated
to the clocks, and fails when any bit of ``ahb_hreadyout``, ``ahb_hresp``,
``ahb_irq``, ``xc_j0``, ``xc_j1``, ``scan_out``, ``xc_data`` or
``ahb_hrdata`` is unknown from four ahb_clk cycles after the assertion. It
runs on the RTL (140 us), on both synthesized netlists and on both final
netlists (50 us each). ``SCAN_STAGE`` names the netlist stage, ``final`` by
default, which reads each level's ``final.v``.

The scan shift check traces every chain in the netlist from ``scan_out[k]``
back to ``scan_in[k]`` through scan flops, buffers, delay cells, inverters
and partition pins, and then shifts a pattern through all chains at once
with the shift clock on every clock port. A chain passes when the pattern
leaves it exactly as many cycles later as it has scan flops. Each flop's
clock is traced back to a port as well, and every chain must hold the
flops that the specification gives it:

=========  ===================  ==================================================
level      chains               flops
=========  ===================  ==================================================
partition  0 and 1, 2 and 3     odu_clk, sys_clk
top        4k to 4k+3           chains 0 to 3 of ``u_channelk``, same clocks
top        16, 17, 18           the top's own odu_clk, sys_clk and ahb_clk flops
=========  ===================  ==================================================

A scan flop on no chain also fails the check.

Flat timing and clock
---------------------

Each session links the top's final netlist with the partition's, reads the
top's parasitics and the partition's for each copy with ``-path``, and then
the top's constraints of one mode. The partition's own crossing bounds
(every ``set_max_delay`` and ``set_false_path`` line of its common
constraints that names its registers) are applied in each copy under
``current_instance``, since the top's constraints do not hold them.

The top's constraints bound each raw reset port to the partitions' reset
pins (``-to [get_pins u_channel*/sys_rst_n]``). In the flat netlist those
are hierarchical pins, and OpenSTA drops them as endpoints::

  Warning 1551: constraints/dmap_top.common.sdc line 41, 'u_channel0/sys_rst_n' is not a valid endpoint.

The same bound from the port without ``-to`` covers the paths into the
partitions, so nothing goes unbounded. Those eight warnings are let
through, and any other warning of the constraints stops the session.

A loaded driver without parasitics also fails the check. The session still
reports its figures, which then rest on estimated wires for those nets, and
exits with a failure. With the routed partition's netlist and parasitics,
four drivers fail so::

  FAIL func slow: 4 loaded drivers have no parasitics: u_channel0/evt_amount\[1\]$_DFFE_PN0P_/Q, ...

The routed partition ends chain 3 on the ``evt_amount[1]`` register and
joins ``scan_out[3]`` to that net by an ``assign``. In the flat netlist the
net then reaches two top nets through two partition pins, and OpenSTA
annotates none of it. A buffer on ``scan_out[3]`` would part the two ports.

The clock check measures from the sys_clk port to every register clock pin
and macro clock pin that sys_clk reaches, with the derates taken off, at
the slow corner. On the placed levels it found 1,038 top registers, 10,136
partition registers, 8 store B_CLK pins and 2 counter macro pins.

Both flat checks were seen to fail on the placed netlists with parasitics
estimated from placement, before any clock tree, where one clock net drives
every sink::

  FAIL setup func slow: WNS -95.357 ns, TNS -633905.660 ns
  FAIL hold func slow: WNS -214.629 ns, TNS -586083.758 ns
  FAIL sys_clk insertion 109.828 ns, limit 5.1 ns
  FAIL sys_clk skew 89.774 ns, limit 0.6 ns

A session of the four copies and the top takes about two minutes.

IR drop
-------

The IR check reads the items ``drop/VDD`` and ``drop/VSS`` of the ir check
in each level's sign-off report (``build/signoff/NAME/report.json``, which
``make signoff`` writes), which give the worst drop of each rail in % of the
supply. It fails on a missing report, a report without the ir check (an
early run), an ir check that gives no drop, or a missing rail.
``make check-ir-faults`` runs it on the reports in tests/cases/ir:

==============  ===========================================================
case            result
==============  ===========================================================
within          PASS ir VDD: partition 1.950% + top 0.900% = 2.850%
over            FAIL ir VDD: partition 1.950% + top 1.200% = 3.150%
no_vss          FAIL ir VSS: no figure for the top
no_drop         FAIL ir: ... the ir check (error) gives no drop, run: ...
early           FAIL ir: ... has no ir check (verdict PARTIAL, early True)
missing         FAIL ir: ... No such file or directory
==============  ===========================================================

The sum takes each level's worst point, which need not lie under the same
partition pin, so it can only overstate the drop.

First runs
----------

When this record was first written, neither level had a final database and
no level had been through sign-off. The rule check had run on the routed
partition only, the flat checks on placed netlists and on the routed
partition under the placed top. The runs on the final databases are kept in
the record "Own checks on the final levels".
