Top antenna repair: repeaters against diodes at every long net
==============================================================

Both trials ran the top from floorplan to GDS on the same partition views,
from working trees on top of a2da44a, and were judged with
``signoff run signoff/dmap_top.toml --only antenna,...`` and with
``check_antennas`` in the flow.

Diodes (rebuild of 9ebd187)
  A diode at every load of every signal net longer than 200 um, ahead of
  global routing, besides the partition-pin diodes and the global router's
  repair. The top carried 4,865 diodes, 3,884 of them on long nets. After
  the ECO, 13 nets broke the rule. The flow's ``electrical`` check then
  failed on slew: 2.757 ns against 2.507 ns at ``fanout6619/A``, a net
  loaded with long-net diodes.

Repeaters (trial A)
  No long-net diodes. Design repair at placement buffered every net over
  850 um, and boundary registers stood beside their partition pins. The top
  carried 659 diodes after global routing, and 63 nets broke the rule after
  the ECO. Slew, capacitance and fanout passed.

The repair in a session of its own (flow/lib/antenna.tcl) was then run on
copies of both final databases:

.. list-table::
   :header-rows: 1

   * - trial
     - nets over the rule after the ECO
     - diodes added
     - nets over the rule after one repair
     - router markers
   * - diodes
     - 13
     - 12
     - 1 (``sys_clk_tap2_out``, a clock trunk on Metal4)
     - 0
   * - repeaters
     - 63
     - 106
     - 1 (``u_demux.gear_data[3][2]`` at a scan input, Metal2)
     - 0

The trunk net is left alone by the repair, since trunks are detached while
it runs. The flow now puts a diode beside every gate on a trunk at the tree
stage, and runs the repair session a second time when a net remains. The
long-net diodes were dropped: repeaters with the repair need 4,200 fewer
cells and keep the slew limit. The partition had the same trunk fault
(``odu_clk_spine_out`` at a balancing delay cell, ratio 268.75), which the
trunk diodes also cover. Neither change has been judged in a whole run
here; the closure run's record gives that result.
