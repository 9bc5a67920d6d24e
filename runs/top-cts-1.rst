dmap_top clock trees
====================

The top's trees are built by ``flow/dmap_top/clock.tcl`` on the placed
top (``make cts LEVEL=dmap_top``). Each clock has a trunk along a side
channel with a tap beside each partition and one at the north band. A tap
drives up to three branches: the partition's clock pin, the top's own
registers nearest to it and their clock gates. The tree builder builds the
tree under each register and gate branch, and the branches and taps are
balanced to the latest mean by delay stages, a partition pin counting with
the partition's own latency from its slow timing model
(``max_clock_tree_path`` of ``sys_clk`` and ``odu_clk`` in
``dmap_channel_slow.lib``, read by ``read_partition_insertion``). These
runs were made in a build root of their own on the views of the first
routed partition (1.408 ns for ``sys_clk``, 1.836 ns for ``odu_clk``).

ahb_clk does not live in the north band
---------------------------------------

The first tree cut the ``ahb_clk`` registers by x over two taps in the
north band, as for a clock that serves the north band alone::

  sys_clk  sinks  1044  insertion 2.213 to 2.355 ns, mean 2.290, spread 0.142
  odu_clk  sinks   634  insertion 2.485 to 2.708 ns, mean 2.504, spread 0.223
  ahb_clk  sinks   735  insertion 2.768 to 4.614 ns, mean 3.150, spread 1.846

A count of the sinks by place showed 655 of the 735 in the east channel,
from y 250 to 4,000 um. They are the configuration holds and the alarm
synchronizers, which sit beside the partition that they serve, and the
two north taps reached them through trees over 4,500 um tall. ``ahb_clk``
now has the same structure as ``sys_clk``: a trunk down the east channel
from the north pin, a tap at each partition's mid-height and one for the
north band.

A long trunk parts the corners
------------------------------

The trunk was first one net from a driver beside the clock pin to every
tap. Balanced at the slow corner on the placement estimate, it showed
0.080 ns of hold after the tree, and -0.358 ns at global route, at the
fast corner. The worst hold path ran between two ``ahb_clk`` registers
whose clocks came from taps 3,000 um apart on the trunk::

  ahb_clk_spine/X (sg13g2_buf_16)        0.069    0.125
  ahb_clk_tap0_delay07207/X (dlygate4sd2) 0.702   0.827   launch, near tap
  ...
  ahb_clk_spine/X (sg13g2_buf_16)        0.076    0.138
  ahb_clk_tap2/X (sg13g2_buf_16)         1.915    2.053   capture, far tap

The far tap's delay is the trunk wire, which hardly changes with the
corner, and the near taps had been matched to it with delay cells, which
are twice as fast at the fast corner. The trunk now has a repeater at
every tap and at least every 600 um between them, so each tap hangs on a
short wire and the balancing delay cells stand against buffers. The same
spacing keeps each trunk piece within the antenna rule for a
``sg13g2_buf_16`` gate (1.45 um2 against 200 times that on Metal4 at the
rule's 0.4 um), since the trunks are routed alone and get no diode.

Result
------

Slow corner, estimated wires, from the tree stage's own report.

=========  =====  ===================  ===========  ===================
clock      sinks  first tree (ns)      final tree   at the final views
=========  =====  ===================  ===========  ===================
sys_clk    1,044  2.213 to 2.355       2.265-2.565  see top-final-1
odu_clk    634    2.485 to 2.708       2.865-2.954
ahb_clk    735    2.768 to 4.614       2.424-2.599
=========  =====  ===================  ===========  ===================

=====================  =============  ================
figure                 first tree     repeated trunk
=====================  =============  ================
worst setup after CTS  +0.333 ns      +0.028 ns (ahb)
hold after CTS         +0.079 ns      +0.085 ns
hold at global route   -0.358 ns      +0.082 ns
=====================  =============  ================

The flat check (``make check-clock``) on this build's final databases read
2.485 ns of ``sys_clk`` insertion and 0.334 ns of skew over 1,038 top
registers, 10,112 partition registers and 10 macro clock pins, but failed
on the partition's netlist of that time, whose ``evt_amount[1]`` drivers
carried no parasitics.
