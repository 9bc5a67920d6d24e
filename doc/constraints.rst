Timing constraints
==================

Each level has one constraint file for each mode, ``constraints/LEVEL.func.sdc``
and ``constraints/LEVEL.shift.sdc``. A mode file creates the clocks and sets
the test controls by case analysis, then reads ``constraints/LEVEL.common.sdc``,
which holds the drivers, loads, derates, port budgets, reset bounds and
crossings that both modes share. Every port is driven by ``sg13g2_buf_4`` and
loaded with 20 fF. Cells and nets are derated by 5% early and late.

Port delays count from the mean clock arrival at the level's registers. The
flow reads the files again after the clock tree is built, with the Tcl
global ``::clock_tree_built`` set to 1, which makes every clock propagated
and ties each port delay to the register nearest that mean.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - ``test_mode``, ``scan_en``
   * - func
     - ``sys_clk``
     - 9.645 ns
     - 0.29 ns
     - 0.05 ns
     - 0, 0
   * - func
     - ``odu_clk``
     - 9.564 ns
     - 0.287 ns
     - 0.05 ns
     - 0, 0
   * - func
     - ``ahb_clk`` (top only)
     - 20.0 ns
     - 0.6 ns
     - 0.05 ns
     - 0, 0
   * - shift
     - every clock port
     - 40.0 ns
     - 1.2 ns
     - 0.05 ns
     - 1, 1

In shift the tester drives one clock into every clock port, so the clocks
keep their names and are timed together. The scan flops then take their
scan input, so the crossings keep the same bounds as in func and still have
no hold check.

Port budgets
------------

The top's budgets are the specification's. The partition's are derived
below. Minimum delays are 0 at both levels.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - clock
     - outside
     - inside
   * - top
     - ``xc_fp`` in, ``xc_data``, ``xc_j0``, ``xc_j1`` out
     - sys
     - 65% (6.27 ns)
     - 35% (3.38 ns)
   * - top
     - ``odu_data``, ``odu_valid``, ``odu_sof``, ``odu_sof_lane`` in
     - odu
     - 40% (3.83 ns)
     - 60% (5.74 ns)
   * - top
     - ``ahb_`` inputs and outputs
     - ahb
     - 45% (9.0 ns)
     - 55% (11.0 ns)
   * - top
     - ``scan_in``, ``scan_out`` bits 4k and 4k+1, and 16
     - odu
     - 50%
     - 50%
   * - top
     - ``scan_in``, ``scan_out`` bits 4k+2 and 4k+3, and 17
     - sys
     - 50%
     - 50%
   * - top
     - ``scan_in[18]``, ``scan_out[18]``
     - ahb
     - 50%
     - 50%
   * - partition
     - ``rx_data``, ``rx_valid`` in
     - odu
     - 65% (6.22 ns)
     - 35% (3.35 ns)
   * - partition
     - ``tx_fp`` and ``cfg_`` in, ``tx_data``, ``tx_j0``, ``tx_j1``, ``sts_`` and
       ``evt_`` out
     - sys
     - 65% (6.27 ns)
     - 35% (3.38 ns)
   * - partition
     - ``scan_in``, ``scan_out`` bits 0 and 1
     - odu
     - 50%
     - 50%
   * - partition
     - ``scan_in``, ``scan_out`` bits 2 and 3
     - sys
     - 50%
     - 50%

The same shares apply in shift, against the 40 ns tester clock. The scan
ports keep theirs in func, where they reach the scan inputs of the first
flops of each chain. The reset ports are asynchronous and have no budget
(see Resets). ``test_mode`` and ``scan_en`` are held by case analysis in
both modes and are not timed.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition data port is registered inside the partition near its pin,
and the top registers what it exchanges with a partition near that
partition's pin. A boundary path therefore holds one register at each end,
the top's wire to the pin, and the partition's port buffer. The longest top
wire runs up to about 1,000 um along a 90 um channel and across it, about
1,090 um in all. The figures below are for the slow corner (1.08 V, 125 C),
from the kit's Liberty and the flow's wire model (2.07 ohm/um, 0.173 fF/um).

.. list-table::
   :header-rows: 1

   * - item
     - delay
   * - scan flop ``sg13g2_sdfrbpq_1``, clock to output
     - 0.33 ns
   * - the same flop, setup
     - 0.34 ns
   * - ``sg13g2_buf_4`` driving 1,090 um of wire (189 fF)
     - 0.39 ns
   * - distributed RC of that wire (0.38 RC)
     - 0.16 ns
   * - port buffer ``sg13g2_buf_4`` into a nearby register
     - 0.27 ns
   * - clock skew between a top and a partition register (the specification's
       limit over both levels)
     - 0.60 ns
   * - 5% derate, early and late, on up to 5.1 ns of clock insertion
     - 0.51 ns
   * - setup uncertainty of ``sys_clk``
     - 0.29 ns

The partition counts its budgets from its own mean clock arrival, so the
skew between the levels and the derate on the clock paths fall outside.
For a partition input the outside needs 0.33 + 0.39 + 0.16 + 0.60 + 0.51 ns
plus 5% on the data path, 2.03 ns or 21% of the period, and the inside needs
0.27 + 0.34 + 0.29 = 0.90 ns, or 9%. For a partition output the inside
needs 0.33 + 0.27 = 0.60 ns (6%) and the outside 0.39 + 0.16 + 0.34 + 0.29 +
0.60 + 0.51 = 2.29 ns (24%).

About 70% of the period is left. It is split as 65% outside and 35% inside
on both clocks, which leaves every side at least 2.4 ns of margin and gives
the larger share to the top, which carries the long wire and the skew
between the levels. This is also the split of the cross-connect interface.

.. list-table::
   :header-rows: 1

   * - direction
     - side
     - needed
     - budget (odu, sys)
     - margin
   * - input
     - outside
     - 2.03 ns
     - 6.22, 6.27 ns
     - 4.19 ns
   * - input
     - inside
     - 0.90 ns
     - 3.35, 3.38 ns
     - 2.45 ns
   * - output
     - inside
     - 0.60 ns
     - 3.35, 3.38 ns
     - 2.75 ns
   * - output
     - outside
     - 2.29 ns
     - 6.22, 6.27 ns
     - 3.93 ns

The partition's configuration lists these budgets as its own port limits,
so its sign-off holds its registers to them.

Resets
------

``sys_rst_n``, ``odu_rst_n`` and ``ahb_rst_n`` are asserted asynchronously.
Each carries ``set_max_delay -ignore_clock_latency`` of half its clock's
period from the port, with ``set_false_path -hold``. In func the port reaches
only the reset synchronizers (and, at the top, the synchronizers that report
the reset levels in STATUS). In shift ``test_mode`` hands every reset pin to
its port, and the bound then covers the whole reset tree (20 ns).

Crossings
---------

Every path between two clocks ends at the first stage of a synchronizer or
at a register that a synchronized handshake loads. Each such path carries
``set_max_delay -ignore_clock_latency`` of the shorter of the two periods
(9.564 ns in the partition, 9.645 ns at the top) and ``set_false_path -hold``.
The bound keeps the bits of a Gray pointer within one sampling edge and
makes held data settle before the handshake that releases it. No clock
groups or full false paths are used.

.. list-table::
   :header-rows: 1

   * - level
     - crossing
     - direction
     - registers named in the SDC
   * - partition
     - store write pointers
     - odu to sys
     - to ``u_generator.g_wptr_sync*.u_sync.stage1*``
   * - partition
     - AU-4 failure levels
     - odu to sys
     - to ``u_generator.g_fail_sync*.u_sync.stage1*``
   * - partition
     - alarm levels
     - odu to sys
     - to ``u_status.g_alarm_sync*.u_sync.stage1*``
   * - partition
     - event queue write pointer
     - odu to sys
     - to ``u_status.g_write_gray_sync*.u_sync.stage1*``
   * - partition
     - event queue words
     - odu to sys
     - from ``u_status.fifo_event*``
   * - partition
     - event queue read pointer
     - sys to odu
     - to ``u_status.g_read_gray_sync*.u_sync.stage1*``
   * - partition
     - configuration request
     - sys to odu
     - to ``u_status.u_request_sync.stage1*``
   * - partition
     - configuration acknowledge
     - odu to sys
     - to ``u_status.u_acknowledge_sync.stage1*``
   * - partition
     - configuration bus
     - sys to odu
     - to ``odu_cfg_*``
   * - top
     - alarm levels from the partitions
     - sys to ahb
     - to ``u_regs.g_status_sync*.u_sync.stage1*``
   * - top
     - configuration requests
     - ahb to sys
     - to ``u_regs.g_config*.u_request_sync.stage1*``
   * - top
     - configuration acknowledges
     - sys to ahb
     - to ``u_regs.g_config*.u_acknowledge_sync.stage1*``
   * - top
     - configuration words
     - ahb to sys
     - from ``u_regs.g_config*.hold*``
   * - top
     - counter request
     - ahb to sys
     - to ``u_event_counters.u_request_sync.stage1*``
   * - top
     - counter index and snapshot flag
     - ahb to sys
     - from ``count_index*``, ``count_snapshot*``
   * - top
     - counter acknowledge, snapshot done, overflow
     - sys to ahb
     - to ``u_regs.u_ack_sync.stage1*``, ``u_regs.u_done_sync.stage1*``,
       ``u_regs.u_overflow_sync.stage1*``
   * - top
     - counter value
     - sys to ahb
     - to ``u_regs.count_result*``

The names are those of the synthesized netlist, in which a register keeps
the name of the net that it drives. The configuration shadows of the
partition and the event word registers are named after the partition's own
nets (``odu_cfg_*``, ``evt_index``, ``evt_amount``), and the counter request
registers after the top's (``count_index``, ``count_snapshot``).

Excepted endpoints
------------------

Apart from the case analysis that sets each mode, every exception of both
levels is one of the reset and crossing bounds above, each a
``set_max_delay`` with a ``set_false_path -hold`` of the same ``-from`` and
``-to``. The top's two bounds to the partitions' reset pins have no hold
pair. An excepted path therefore keeps its setup check, timed against its
bound instead of the clock period, and only its hold check is removed. Scan
shift needs no exception, because the chains follow the clock domains and
every shift path is timed at 40 ns.

The endpoints that each exception reaches were counted with
``scripts/constraints/count_exceptions.tcl`` in sta, one session for each
mode, at the slow corner, on the build of final-guides-1 (the build that
``make signoff`` made from a clean checkout of f826836, with the final
stage and views redone at d4a4bda), read as each level's
``final.v`` and ``final_slow.spef``, the top with the partition's slow
timing model. With ``SDC`` set, the script reads another constraint file,
and it fails when a hold false path has no bound of the same ``-from`` and
``-to`` or reaches other endpoints than its bound. An endpoint is a pin with
a timing check (D, SCD, ``RESET_B``, a clock gate's enable, a macro input,
an output port) or, for a bound from a reset port, the pin where the port's
path ends.

.. list-table:: dmap_channel, endpoints reached by each exception
   :header-rows: 1

   * - exception
     - func
     - shift
     - endpoints
   * - ``odu_rst_n`` release
     - 8
     - 1,688
     - in func, ``RESET_B`` of ``u_odu_reset_sync`` and both link reset
       synchronizers, and one input of two test-mode reset multiplexers,
       where case analysis ends the path. In shift, ``RESET_B`` of every
       odu-side flop with a reset and the enables of ``u_ring_gate`` and
       ``u_output_gate``
   * - ``sys_rst_n`` release
     - 8
     - 1,788
     - as for ``odu_rst_n``, on the sys side
   * - store write pointers
     - 112
     - 112
     - D of ``u_generator.g_wptr_sync*.u_sync.stage1``
   * - AU-4 failure levels
     - 16
     - 16
     - D of ``u_generator.g_fail_sync*.u_sync.stage1``
   * - alarm levels
     - 37
     - 37
     - D of ``u_status.g_alarm_sync*.u_sync.stage1``
   * - event queue write pointer
     - 6
     - 6
     - D of ``u_status.g_write_gray_sync*.u_sync.stage1``
   * - event queue words
     - 10
     - 10
     - D of ``evt_index`` and ``evt_amount``
   * - event queue read pointer
     - 6
     - 6
     - D of ``u_status.g_read_gray_sync*.u_sync.stage1``
   * - configuration request
     - 1
     - 1
     - D of ``u_status.u_request_sync.stage1``
   * - configuration acknowledge
     - 1
     - 1
     - D of ``u_status.u_acknowledge_sync.stage1``
   * - configuration bus
     - 7
     - 7
     - D of the ``odu_cfg_*`` shadows
   * - sum over the exceptions
     - 212
     - 3,672
     -
   * - distinct endpoints
     - 207
     - 3,025
     - 5 and 647 endpoints are reached by both reset ports
   * - timed endpoints
     - 14,003
     - 14,000
     -

In func, every one of the 207 excepted endpoints is the first stage of a
synchronizer (179), a register loaded on a synchronized handshake (17), or a
reset synchronizer and its test-mode multiplexer (11). The other 13,796
endpoints, the whole data path included, are timed against their clocks with
no exception, and none is unconstrained. In shift the reset bounds cover all
2,827 timed ``RESET_B`` pins, since ``test_mode`` hands every reset pin to
its port, and the crossings cover the same 196 endpoints as in func.

The partition's whole runs in clean-signoff-2 and clean-signoff-3 and its
release runs in final-guides-1 and release-2 report 7,768 excepted endpoints of 28,003, as did the
earlier runs clean-signoff-1, channel-signoff-2 and channel-signoff-3.
The timed figure is the sum over both modes, 14,003 + 14,000. The excepted
figure equals the sum over both modes of every exception's endpoints, with
a hold false path counted at the endpoints of its bound, 2 x 212 + 2 x
3,672 = 7,768 (the script prints this sum for each mode). Both figures
therefore reconcile with the count above, made on the same database. Counted by the hold checks that they
remove, the hold false paths of the crossings remove 196 in each mode and
those of the reset ports none, because the reset ports have no input delay
and so no hold check. Distinct endpoints with an exception are 207 + 3,025 =
3,232 of the 28,003.

.. list-table:: dmap_top, endpoints reached by each exception
   :header-rows: 1

   * - exception
     - func
     - shift
     - endpoints
   * - ``sys_rst_n`` release
     - 17
     - 650
     - in func, ``RESET_B`` of the top's sys and link reset synchronizers,
       the D input of ``u_regs.u_sys_reset_sync.stage1`` (the ``STATUS``
       reset level), the four partition pins, and gate inputs where the
       port's path ends. In shift, the reset pin of every sys-side flop and
       the enables of the sys-side clock gates
   * - ``sys_rst_n`` to the partition pins
     - 4
     - 4
     - ``u_channel*/sys_rst_n``
   * - ``odu_rst_n`` release
     - 12
     - 59
     - as for ``sys_rst_n``, on the odu side
   * - ``odu_rst_n`` to the partition pins
     - 4
     - 4
     - ``u_channel*/odu_rst_n``
   * - ``ahb_rst_n`` release
     - 8
     - 644
     - as for ``sys_rst_n``, on the ahb side
   * - alarm levels from the partitions
     - 212
     - 212
     - D of ``u_regs.g_status_sync*.u_sync.stage1``
   * - configuration requests
     - 4
     - 4
     - D of ``u_regs.g_config*.u_request_sync.stage1``
   * - configuration acknowledges
     - 4
     - 4
     - D of ``u_regs.g_config*.u_acknowledge_sync.stage1``
   * - configuration words
     - 80
     - 80
     - D of the ``cfg_*`` registers beside the partitions
   * - counter request
     - 1
     - 1
     - D of ``u_event_counters.u_request_sync.stage1``
   * - counter index and snapshot flag
     - 11
     - 11
     - D of ``u_event_counters.held_index`` (8), and of ``count_ack``,
       ``serving`` and ``pass_pending``, which take the flag only in the
       cycle in which the synchronized request arrives
   * - counter acknowledge, snapshot done, overflow
     - 3
     - 3
     - D of ``u_regs.u_ack_sync``, ``u_done_sync`` and
       ``u_overflow_sync`` first stages
   * - counter value
     - 32
     - 32
     - D of ``u_regs.count_result``
   * - sum over the exceptions
     - 392
     - 1,708
     -
   * - distinct endpoints
     - 379
     - 1,639
     - 13 (func) and 69 (shift) endpoints are reached by more than one
       exception
   * - timed endpoints
     - 6,551
     - 6,547
     -

In func, every one of the 379 excepted endpoints is the first stage of a
synchronizer, a register loaded on a synchronized handshake, a reset
synchronizer or its test-mode multiplexer, or a partition's reset pin. The
other 6,172 endpoints are timed against their clocks with no exception, and
none is unconstrained. The build carries no antenna diodes at the loads of
long nets any more, so no reset bound ends at a diode input, unlike the
count on the rebuild of 9ebd187 (4,876 of 13,386), which was made on such a
database. Counted as for the partition, each bound and each hold false path
at its bound's endpoints, the excepted figure is 776 in func and 3,408 in
shift (the two bounds to the partitions' reset pins have no hold pair),
4,184 in all, the figure that the top's whole runs of final-guides-1 and
clean-signoff-3 report, with 13,098 = 6,551 + 6,547 timed endpoints.
