dmap_channel second physical pass
=================================

The partition was built again from the floorplan to its views with
``make views THREADS=6``, on the synthesized netlist of the first pass and
with the fixes below for what channel-final-1 and channel-signoff-1 left
open. The whole pass takes 16 minutes on six threads.

=============================  ==========
stage                          time
=============================  ==========
floorplan, grid, placement     1 min 06 s
clock trees                    1 min 56 s
global route and trunk route   1 min 32 s
detailed route                 5 min 19 s
extraction, ECO, extraction    5 min 20 s
GDS, picture, views            58 s
=============================  ==========

Port buffers
------------

The flow never buffered the ports, so 86 of them met logic directly, and
``scan_out[3]`` shared a net with ``evt_amount[1]``, which ``final.v``
wrote as an assign. Design repair at placement (``flow/lib/place.tcl``) now
starts with ``buffer_ports``, which put in 53 input and 96 output buffers.
It passes over inputs held by case analysis, so ``scan_en`` and
``test_mode`` get theirs by ``insert_buffer``. Every port now has a net of
its own, named after it, and ``final.v`` holds no assign. Hold repair later
changes 48 of the input buffers into ``sg13g2_dlygate4sd3_1``, which is a
buffer by its Liberty function.

Clock trunk rule
----------------

``apply_clock_rule`` gave ``create_ndr`` its values as ``Metal4:0.400``,
which the command reads as a layer range from Metal4 to a layer named
``0.400``::

  [WARNING ODB-1009] Invalid input in create_ndr cmd
  [WARNING ODB-1002] Layer 0.400 not found

The rule was created with the default width and no spacing on every
layer, which is why the rule check found 427 trunks at 0.20 um. The values
now go in as layer and value pairs, and a tiny database confirmed 0.40 um
width and 0.42 um spacing on Metal4 and Metal5. The nets from the clock
ports were also skipped, and are not marked as clock nets until the global
router runs, so ``apply_clock_rule`` now marks them first. The rule is on
430 nets.

With the rule right, the rule check still found 320 trunk shapes on Metal2
and Metal3 outside the row height around the trunks' cells. The router
takes the guides as advice and runs 3 to 40 um along the lower layers near
the pins. The trunks are therefore routed first and alone, at the end of
the global route stage (``route_clock_trunks`` in ``flow/lib/rules.tcl``).
Every other net is held, and Metal2 and Metal3 are closed except within
0.75 um of each trunk pin, and of a long buffer output only within 1 um
of its middle. The main route and the ECO's routing passes
(``route_around_clock_trunks``) hold the trunks and put their wires in as
obstructions, those on Metal4 and Metal5 widened by 0.21 um so that other
nets keep the rule's 0.42 um.

Three traits of the router shaped this. It keeps the nets that it saw at its
first run in a session (``DRT-0218``, ``DRT-0053`` when the held nets
differ), so the trunk route runs in the global route session. Access points
left in the database by that run crash its next run in the detailed route
session (signal 11 in ``updateDbAccessPoints``), so they are cleared first.
It destroys the wires of nets that it does not route, and the ECO's antenna
repair drops some too, so the trunks' wires are detached meanwhile.

=============================================  ===========  ===========  ==============
trunk route tried                              off layers   under width  markers of its
                                                                         own route
=============================================  ===========  ===========  ==============
none, with the old rule (channel-final-1)      227          1,679        not run
none, with the rule fixed                      320          0            not run
alone, open within a row of each trunk cell    144          0            0
alone, open within 1.0 um of each trunk pin    11           0            0
alone, within 0.75 um of each pin              6            0            0
alone, within 0.5 um of each pin               0            0            155
alone, 0.75 um and 1 um along long pins        0            0            0
=============================================  ===========  ===========  ==============

Metal2 marker beside a rail jog
-------------------------------

All ten markers of channel-route-1 and the one that the ECO left were
spacing between ``VSS`` and a signal pin's Metal2, at a rail that lies on a
reserved Metal5 track. Its stack is moved up by 0.65 um, so the Metal2 jog
reaches 0.795 um into the row above. The pin of a tie cell
(``sg13g2_tielo``, ``L_LO`` at 0.485 to 1.23 um) or of a gate output under
it has almost no place for a Via1 landing. The rule generator now writes the
nearest that any signal pin of the kit comes to a rail (``pin_floor``, 0.40
um), and ``fix_rail_stacks`` (``flow/lib/rails.tcl``) puts a placement
blockage over every jog that reaches further, widened by the Metal2
spacing. That is 1,494 jogs, one rail in four. The 0.23 um jogs of the
other rails reach 0.375 um and stay open to cells. The detailed route then
ended with no marker, where it ended with ten before.

Padding beside the ECO's diodes
-------------------------------

The ECO's antenna repair legalises its diodes without the rule's padding,
which left ``dm_evt_index[0]`` with a diode beside it. The ECO now places
the diodes' neighbours again and routes their nets again, as the global
route stage already did. The ECO also split the ``odu_clk`` spine, because
``split_wide_clock_nets`` counted the spine's antenna diode as a ninth
load. Diodes no longer count there, as they do not for the kit's limit.

ECO
---

The ECO (``flow/dmap_channel/eco.tcl``) now also counts hold under 0.03 ns
as a miss, to leave room for flat timing. Its round keeps the trunk cells
in place, since their wires are held. On the routed database::

  misses: setup 0 hold 0 shift_hold 0 slew 3 capacitance 0 fanout 0
  [INFO ANT-0002] Found 2 net violations.
  worst hold: func 0.043 ns, scan_en free 0.043 ns

It buffered five store inputs for slew, put in five hold buffers and ten
diodes, and ended with no miss and no antenna net.

Result
------

==============================  ================  ================
figure                          channel-final-1   channel-final-2
==============================  ================  ================
router markers, detailed route  10                0
router markers, final           2 (one place)     0
ports met by logic              86                0
assigns in final.v              4                 0
trunk shapes off Metal4, 5      227               0
trunk segments under width      1,679             0
trunk segments under spacing    2,408             0
padding misses                  1                 0
worst setup, flow (route)       1.010 ns          1.024 ns
worst hold, flow (route)        0.022 ns          0.043 ns
placed cells                    28,113            28,246
==============================  ================  ================

Sign-off on the final database (channel-signoff-2) reads 1.024 ns of setup
slack at the slow corner and 0.050 ns of hold at the fast corner, with no
router or DRC marker.

The rule script (``scripts/rules/check.tcl``) on the final database::

  PASS reserved_tracks: 33499 Metal5 shapes, every 1.680 um from 0.000
  PASS clock_trunks: 429 nets above the leaf buffers, 1882 segments held to the rule; 0 unrouted, 0 shapes off Metal4 and Metal5, 0 under width, 0 under spacing
  PASS padding: 6649 listed cells, 1 free site each side

Clock trees at the clock tree stage, slow corner, estimated parasitics:

=========  =====  ===============  =========  ======
clock      sinks  insertion (ns)   mean (ns)  spread
=========  =====  ===============  =========  ======
sys_clk    2,530  1.182 to 1.447   1.321      0.266
odu_clk    2,943  1.533 to 1.873   1.684      0.340
=========  =====  ===============  =========  ======

Each timing view is written in a session with one corner. The fast view
gives 0.710 ns from ``sys_clk`` to ``tx_data[0]`` and 0.682 ns of clock
tree, against 1.615 ns and 1.354 ns in the slow view.

Hold at the global route stage reads 0.004 ns after that stage's repair to
a margin of 0.08 ns, so the antenna repair and the incremental route that
follow the repair move it. It was left to the extracted figures, which read
0.043 ns. The two earlier passes behind this record, which ended with
trunk shapes off Metal4 and Metal5, were not signed off.
