dmap_top global route
=====================

The partition's abstract blocks Metal1 to Metal4 over its whole outline,
and at the top the reserved tracks and the bands between them close
Metal5 there as well, so nothing crosses a partition upright. Two things
kept the top's global route from closing.

Nets that only a detour can join
--------------------------------

The first placement on the current RTL left an overflow of 155, every
GCell of it on one net at x 864 um from y 100 to 1,100 um, over
``u_channel3`` (capacity 0, usage 1). The net joined a repair buffer in
the gap above ``u_channel3`` (x 995 um) to one in the south channel (x
1,017 um) on the way from ``u_channel2/scan_out[1]`` to its port. Repair
buffers a long net on its straight line, and the legaliser puts the
buffers that land over a partition into the nearest gap or into the south
channel, which makes nets whose ends both lie within a partition's width
on either side of it. A count found 30 such nets: the scan ports,
``test_mode`` and ``scan_en`` of the three upper partitions, which all
face south, a stretch of the top's ``sys_clk`` chain and one repair tree.
The router found the detour for all but the one whose ends were farthest
from both side channels.

Three changes, all in the top's own scripts:

- The south pins of the lowest partition's ports lie right under its
  pins, and those of the upper partitions at the end of the south edge
  nearer their pin, with the top's odu chain at the west end and its sys
  and ahb chains at the east end.
- Each south pin of an upper partition that leads to a port gets two
  repeaters fixed in the nearer side channel at the floorplan, one level
  with the south channel and one level with the gap under the partition
  (60 repeaters), so that every piece of those nets runs straight along a
  channel.
- After every legalisation at this level, ``route_around_partitions``
  gives any remaining such load two buffers in the nearer side channel
  (3 loads after placement, none after the tree or global routing).

The east channel is full
------------------------

With the tree in, the global route did not converge: the router disabled
the clock rule on one trunk per 50 extra iterations (``GRT-0273``) and was
stopped after 14 minutes. Without the rule the overflow was 824, all in
the east channel between y 2,600 and 2,900 um, beside ``u_channel1``. At
y 2,850 um, 250 vertical guides crossed the channel (168 on Metal4, 82 on
Metal2, 21 of them clock nets), against about 226 tracks of Metal2 and
Metal4 at the stage's derating (Metal2 kept 35%). They are the status,
event and configuration signals of every partition on their way between
its east edge and the north band, with their repeaters. A lower placement
density spread the channel's cells but not that bundle:

===========================  =========  =========  =========
figure                       0.60       0.45       0.30
===========================  =========  =========  =========
overflow, no clock rule      824        279        799
worst setup at placement     +0.132 ns  -0.424 ns  -1.727 ns
===========================  =========  =========  =========

The channel's cells are sparse next to the partition's rows, so the top
derates Metal2 by 0.35 instead of 0.65 (``metal2_adjustment`` in
``flow/dmap_top/setup.tcl``, read by ``flow/lib/grt.tcl``), at a placement
density of 0.45. The global route then closed with the clock rule on
every trunk.

Result
------

Views of the first routed partition, slow and fast corners, global-route
parasitics, after repair and antenna diodes (601 at the partition pins,
102 from repair):

=====================  ==============  ===============
figure                 first attempt   final settings
=====================  ==============  ===============
overflow               not converged   0
sys_clk worst setup    --              +0.593 ns
odu_clk worst setup    --              +0.333 ns
ahb_clk worst setup    --              +0.073 ns
worst hold             --              +0.082 ns
=====================  ==============  ===============

The detailed route of that database ended with no marker after eight
iterations (6,591, 2,074, 1,802, ..., 0) in about 7 minutes on four
threads.
