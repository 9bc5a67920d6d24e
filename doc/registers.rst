Choibalsan-DMAP register map
============================

``dmap_top`` has one AHB-Lite slave on ``ahb_clk``. It decodes a 4 KiB window
with ``ahb_haddr[11:0]`` and holds 32-bit registers at word addresses. The
fabric selects the window with ``ahb_hsel``. The registers hold the
identification, the snapshot control, the interrupt, the configuration and
alarms of each of the four channels, and a read port to the snapshot of the
event counters, which live on ``sys_clk``.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - byte address
     - contents
     - response
   * - 0x000 to 0x010
     - global registers
     - OKAY, no wait state
   * - 0x014 to 0x0FC
     - not used
     - reads 0, writes ignored, OKAY, no wait state
   * - 0x100 + 0x40k to 0x11C + 0x40k
     - registers of channel k (k = 0 to 3)
     - OKAY, no wait state
   * - 0x120 + 0x40k to 0x13C + 0x40k
     - not used
     - reads 0, writes ignored, OKAY, no wait state
   * - 0x200 to 0x7FC
     - not used
     - reads 0, writes ignored, OKAY, no wait state
   * - 0x800 to 0xBFC
     - ``COUNT`` 0 to 255, snapshot of the event counters
     - reads are served by ``sys_clk`` with wait states, writes ignored with
       OKAY and no wait state
   * - 0xC00 to 0xFFC
     - not used
     - reads 0, writes ignored, OKAY, no wait state

.. list-table:: Registers
   :header-rows: 1
   :widths: 16 16 10 14 44

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x444D4150
     - identification ("DMAP" in ASCII)
   * - 0x004
     - ``CTRL``
     - WO
     - reads 0
     - snapshot request
   * - 0x008
     - ``STATUS``
     - RO
     - 0, see below
     - snapshot pass, event overflow and reset flags
   * - 0x00C
     - ``IRQ_STATUS``
     - RO and W1C
     - 0
     - interrupt sources
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - interrupt enables
   * - 0x100 + 0x40k
     - ``CFG`` of channel k
     - RW
     - 0x10044001
     - channel configuration
   * - 0x104 + 0x40k
     - ``ALARM`` of channel k
     - RO
     - 0
     - alarm levels of the channel
   * - 0x108 + 0x40k
     - ``LOP`` of channel k
     - RO
     - 0
     - loss of pointer, one bit for each AU-4
   * - 0x10C + 0x40k
     - ``AIS`` of channel k
     - RO
     - 0
     - received AU-AIS, one bit for each AU-4
   * - 0x110 + 0x40k
     - ``TX_AIS`` of channel k
     - RO
     - 0
     - sent AU-AIS, one bit for each AU-4
   * - 0x114 + 0x40k
     - ``ALARM_LATCH`` of channel k
     - W1C
     - 0
     - rising edges of ``ALARM``
   * - 0x118 + 0x40k
     - ``LOP_LATCH`` of channel k
     - W1C
     - 0
     - rising edges of ``LOP`` (from release 1.4)
   * - 0x11C + 0x40k
     - ``ALARM_ENABLE`` of channel k
     - RW
     - 0x0000001F
     - interrupt enables of the channel's latches (from release 1.4)
   * - 0x800 + 4i
     - ``COUNT`` i
     - RO
     - 0 after ``sys_rst_n``
     - snapshot of event counter i = 64k + n of channel k

Every bit not listed in the field tables below reads 0 and ignores what is
written. The reset column gives the value after ``ahb_rst_n`` unless it says
otherwise.

Bus responses
-------------

A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are high at a rising edge of ``ahb_clk``. ``ahb_htrans[0]`` is not decoded,
so SEQ is served as NONSEQ and BUSY as IDLE. Write data is taken in the data
phase, and the written register changes at the end of it. ``ahb_hrdata`` is
0 outside the data phase of a read.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - transfer
     - response
   * - ``ahb_hsize`` other than 2 (word), or ``ahb_haddr[1:0]`` not 0
     - ERROR
   * - ``COUNT`` read while the counters are closed
     - ERROR, without a request to ``sys_clk``
   * - ``CTRL`` write while the counters are closed, whatever the data
     - ERROR
   * - ``COUNT`` read, otherwise
     - wait states until the snapshot word arrives, then OKAY with the
       data. ERROR when no answer has come after 256 ``ahb_clk`` cycles, or
       when ``sys_rst_n`` closes the counters meanwhile.
   * - every other read or write
     - OKAY with no wait state

An ERROR response takes two cycles, as AHB-Lite requires. In the first
``ahb_hreadyout`` is low and ``ahb_hresp`` high, and in the second both are
high. A transfer can be taken in that second cycle.

The counters are closed while the AHB side sees the link to ``sys_clk`` in
reset, which ``sys_rst_n`` and ``ahb_rst_n`` both assert, and for four
``ahb_clk`` cycles after both have risen. They are also closed after a
``COUNT`` read has ended on the 256-cycle limit with its request still
unanswered. That request is then stale, and the counters open again once its
late acknowledge has come back and been discarded, or a reset of either
domain has realigned the request and acknowledge pair. The data of an
answered read always belongs to that read.

While ``ahb_rst_n`` is low, ``ahb_hreadyout`` is low and no transfer is
taken. It rises at the third ``ahb_clk`` edge after ``ahb_rst_n`` rises, and
a transfer can start in that cycle. ``odu_rst_n`` and ``sys_rst_n`` do not
hold the bus. While ``sys_rst_n`` is low, ``COUNT`` reads and ``CTRL``
writes end with ERROR, and every other access is served as usual.

Global registers
----------------

.. list-table:: CTRL (0x004)
   :header-rows: 1
   :widths: 10 20 10 60

   * - bits
     - field
     - access
     - meaning
   * - 0
     - ``SNAPSHOT``
     - WO
     - Writing 1 starts a snapshot pass on ``sys_clk``, which copies
       counters 0 to 255 in order into the snapshot and clears each as it is
       copied. A write of 1 is ignored while a pass runs or while the previous
       request to ``sys_clk`` has not been acknowledged. A write of 0 does
       nothing.

.. list-table:: STATUS (0x008)
   :header-rows: 1
   :widths: 10 20 10 60

   * - bits
     - field
     - access
     - meaning
   * - 0
     - ``SNAPSHOT_BUSY``
     - RO
     - Set by a write of 1 to ``CTRL.SNAPSHOT`` at the end of its data
       phase, and cleared when the AHB side sees the end of the pass. 0
       after ``ahb_rst_n`` and after ``sys_rst_n``.
   * - 1
     - ``EVT_OVERFLOW``
     - RO
     - Events were lost in the top's event queue of some channel. This is
       the flop of ``IRQ_STATUS`` bit 5, cleared only there.
   * - 4
     - ``SYS_RESET``
     - RO
     - ``sys_rst_n`` is low, as sampled through a two-stage synchronizer on
       ``ahb_clk``. The flag is valid from the first transfer after
       ``ahb_rst_n``.
   * - 5
     - ``ODU_RESET``
     - RO
     - ``odu_rst_n`` is low, sampled as ``SYS_RESET``.

.. list-table:: IRQ_STATUS (0x00C)
   :header-rows: 1
   :widths: 10 20 10 60

   * - bits
     - field
     - access
     - meaning
   * - 3:0
     - channel alarm
     - RO
     - Bit k is high while a bit of ``ALARM_LATCH`` of channel k is set
       together with its enable in ``ALARM_ENABLE``, or while any bit of
       ``LOP_LATCH`` of channel k is set and ``ALARM_ENABLE.LOP`` is 1. It
       is cleared by clearing those bits or their enables, and a write to it
       here does nothing.
   * - 4
     - snapshot done
     - W1C
     - Set when the AHB side sees the end of a snapshot pass.
   * - 5
     - event overflow
     - W1C
     - Set when the AHB side sees an overflow of the top's event queue. Also
       read as ``STATUS.EVT_OVERFLOW``.

A set of bit 4 or 5 in the cycle of a write that clears it wins over the
clear.

.. list-table:: IRQ_ENABLE (0x010)
   :header-rows: 1
   :widths: 10 20 10 60

   * - bits
     - field
     - access
     - meaning
   * - 5:0
     - enables
     - RW
     - Bit j enables ``IRQ_STATUS`` bit j onto ``ahb_irq``.

``ahb_irq`` is a registered level. It is high from the ``ahb_clk`` cycle
after a bit is high in both ``IRQ_STATUS`` and ``IRQ_ENABLE``, and low from
the cycle after no such bit remains. It is 0 while ``ahb_rst_n`` is low.

Channel registers
-----------------

Channel k's registers start at 0x100 + 0x40k.

.. list-table:: CFG (0x100 + 0x40k)
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 0
     - ``ENABLE``
     - RW
     - 1
     - 1 puts the channel in service. With 0 every AU-4 of the channel
       sends AU-AIS.
   * - 1
     - ``BMP``
     - RW
     - 0
     - ODU1 justification mode: 0 for AMP, 1 for BMP.
   * - 7:4
     - ``CONCAT_4C``
     - RW
     - 0
     - Bit p makes AU-4s p, p+4, p+8 and p+12 an AU-4-4c with AU-4 p as its
       first member.
   * - 8
     - ``CONCAT_16C``
     - RW
     - 0
     - Makes all 16 AU-4s one AU-4-16c with AU-4 0 as its first member, and
       overrides ``CONCAT_4C``.
   * - 14:12
     - ``FILTER_SHIFT``
     - RW
     - 4
     - s of the store fill filter f := f + (fill - f) / 2^s, updated once a
       frame.
   * - 19:16
     - ``THRESHOLD``
     - RW
     - 4
     - Filtered fill, in words from the nominal fill of 64, at which the
       pointer generator justifies.
   * - 29:24
     - ``MARGIN``
     - RW
     - 16
     - Raw fill, in words from either end of the 128-word store, at which the
       pointer generator justifies whatever the filter says.

The reset value 0x10044001 is an enabled AMP channel without concatenation.
The pointer rules that these fields steer are given in the interface
specification (Choibalsan-DMAP interface, sections "STM-16 processing" and
"Pointer generation and the elastic store").

A write is read back at once from the AHB side's register. The channel gets
the new value through a request and acknowledge pair to a shadow register
on ``sys_clk`` beside the partition, and the partition passes it on to its
``odu_clk`` side. The value takes effect within 100 ``odu_clk`` and
``sys_clk`` cycles. Writes that follow one another faster than that are
merged: a value written in between may act for a moment, and the channel
ends with the last value written. Changing
``CONCAT_4C``, ``CONCAT_16C`` or ``BMP`` while traffic runs recentres every
AU-4 of the channel. After ``ahb_rst_n`` the reset value is loaded into the
channel in the same way, and after ``sys_rst_n`` or ``odu_rst_n`` the
present value is loaded again. Across ``sys_rst_n`` alone the ``odu_clk``
side keeps the value that it had.

.. list-table:: ALARM (0x104 + 0x40k)
   :header-rows: 1
   :widths: 10 20 10 60

   * - bits
     - field
     - access
     - meaning
   * - 0
     - ``OOF``
     - RO
     - STM-16 out of frame
   * - 1
     - ``LOF``
     - RO
     - STM-16 loss of frame
   * - 2
     - ``ODU1_OOF``
     - RO
     - ODU1 out of frame
   * - 3
     - ``ODU1_LOF``
     - RO
     - ODU1 loss of frame
   * - 4
     - ``CI_MISMATCH``
     - RO
     - a non-member AU-4 receives the concatenation indication, or a group
       member a valid pointer, three times in a row

.. list-table:: LOP, AIS and TX_AIS (0x108, 0x10C and 0x110 + 0x40k)
   :header-rows: 1
   :widths: 10 20 10 60

   * - bits
     - register
     - access
     - meaning
   * - 15:0
     - ``LOP``
     - RO
     - bit n: AU-4 n is in loss of pointer
   * - 15:0
     - ``AIS``
     - RO
     - bit n: AU-4 n receives AU-AIS
   * - 15:0
     - ``TX_AIS``
     - RO
     - bit n: AU-4 n sends AU-AIS

``ALARM``, ``LOP`` and ``AIS`` are levels of the channel's ``odu_clk`` side.
The partition passes them through two-stage synchronizers and a register on
``sys_clk``, and the top through a second two-stage synchronizer on
``ahb_clk``. ``TX_AIS`` is a ``sys_clk`` level and takes the register and
the ``ahb_clk`` synchronizer only. Each bit has its own synchronizer, so a
read during a change can show some bits of a register old and others new,
and a level shorter than two ``ahb_clk`` periods may not be seen at all.
The synchronizers are reset by ``ahb_rst_n`` and the ``sys_clk`` registers
by ``sys_rst_n``, so these registers read 0 during either reset.

.. list-table:: ALARM_LATCH (0x114 + 0x40k)
   :header-rows: 1
   :widths: 10 20 10 60

   * - bits
     - field
     - access
     - meaning
   * - 4:0
     - as ``ALARM``
     - W1C
     - Set when the same bit of ``ALARM`` rises, as the AHB side sees it.

A rise in the cycle of a write that clears the bit wins over the clear. The
edge detector restarts from 0 at ``ahb_rst_n``, so an alarm that stands
through that reset is latched again when the reset ends.

.. list-table:: LOP_LATCH (0x118 + 0x40k), from release 1.4
   :header-rows: 1
   :widths: 10 20 10 60

   * - bits
     - field
     - access
     - meaning
   * - 15:0
     - as ``LOP``
     - W1C
     - Bit n is set when bit n of ``LOP`` rises, as the AHB side sees it.

``LOP_LATCH`` follows ``LOP`` as ``ALARM_LATCH`` follows ``ALARM``. A rise
in the cycle of a write that clears the bit wins over the clear, and the edge
detector restarts from 0 at ``ahb_rst_n``. A change of an AU-4's loss of
pointer in the partition reaches ``LOP`` within three ``sys_clk`` and three
``ahb_clk`` cycles, ``LOP_LATCH`` one ``ahb_clk`` cycle later and
``ahb_irq`` one cycle after that. The interpreters change their levels once
a frame, so a loss of pointer lasts at least 125 us. Every rise is latched,
whatever its cause. The register does not tell the causes below apart from
a loss of pointer in the received signal, and software that resets a domain
is expected to clear ``LOP_LATCH`` after the times given there.

.. list-table:: Rises of ``LOP`` that are not a loss of pointer in the received signal
   :header-rows: 1
   :widths: 30 70

   * - event
     - ``LOP`` and ``LOP_LATCH``
   * - ``odu_rst_n`` alone
     - The pointer interpreters hold every AU-4 in loss of pointer while the
       reset is low, so ``LOP`` reads 0xFFFF from at most three ``sys_clk``
       and three ``ahb_clk`` cycles after ``odu_rst_n`` falls. Each AU-4
       stays in loss of pointer after the reset until it leaves that state by
       the pointer rules (Choibalsan-DMAP interface, section "STM-16
       processing"). Every bit that was 0 when the reset fell is latched.
   * - ``sys_rst_n`` alone
     - ``LOP`` reads 0 while the partition's ``sys_clk`` side is in reset and
       shows the interpreters' levels again within five ``sys_clk`` and three
       ``ahb_clk`` cycles after ``sys_rst_n`` rises. An AU-4 that is in loss
       of pointer across the reset is then latched again, one ``ahb_clk``
       cycle later. A reset shorter than two ``ahb_clk`` periods may leave no
       0 for the AHB side to see, and the bit is then not latched again. An
       AU-4 that keeps its pointer is not latched. ``sys_rst_n`` does not
       reset the interpreters.
   * - ``ahb_rst_n`` alone
     - ``LOP_LATCH`` is 0 and ``ALARM_ENABLE`` 0x1F when ``ahb_hreadyout``
       rises after the reset. A loss of pointer that stands through the reset
       reads 1 in ``LOP`` from the cycle after the one in which
       ``ahb_hreadyout`` rises, and is latched at the end of that cycle. A
       read in the first possible transfer therefore returns the bit in
       ``LOP`` and 0 in ``LOP_LATCH``, and a later read returns it in both.
       The reset value of ``CFG`` is loaded into the channels, which acts as
       the ``CFG`` write below, unless ``CFG`` is written back with the same
       concatenation before the reset value has taken effect, since writes
       within 100 cycles of each other are merged.
   * - ``CFG`` write that changes ``CONCAT_4C`` or ``CONCAT_16C``
     - Each AU-4 that becomes or stops being a member of a group starts
       again from loss of pointer. Its bit is latched within one frame and
       100 ``odu_clk`` cycles after the write, plus the times above. The
       first member of a group keeps its pointer. Setting or clearing
       ``CONCAT_16C`` latches those of AU-4s 1 to 15 that were not already in
       loss of pointer, and setting bit p of ``CONCAT_4C`` latches AU-4s
       p + 4, p + 8 and p + 12 in the same way.
   * - other ``CFG`` fields
     - ``BMP``, ``ENABLE``, ``FILTER_SHIFT``, ``THRESHOLD`` and ``MARGIN`` act
       on the sending side and restart no interpreter. They latch nothing
       unless the received signal itself loses its pointers.
   * - concatenated groups
     - Each member of a group has its own bit, which follows that member's
       ``LOP`` bit.

.. list-table:: ALARM_ENABLE (0x11C + 0x40k), from release 1.4
   :header-rows: 1
   :widths: 10 20 10 10 50

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 4:0
     - ``ALARM``
     - RW
     - 0x1F
     - Bit j enables bit j of ``ALARM_LATCH`` onto ``IRQ_STATUS`` bit k.
   * - 8
     - ``LOP``
     - RW
     - 0
     - Enables any bit of ``LOP_LATCH`` onto ``IRQ_STATUS`` bit k.

The reset value gives the interrupt of release 1.3 for software that never
wrote 0x118 or 0x11C + 0x40k, which release 1.3 listed as unused. Every
``ALARM_LATCH`` bit reaches ``IRQ_STATUS`` and ``LOP_LATCH`` does not. A
driver that wrote those words, for instance with 0 or with all ones, changes
the channel's interrupt on release 1.4. The enables act after the latches, so
a disabled bit is still latched and can be read, and enabling it later raises
``IRQ_STATUS`` bit k in the next cycle. A write to ``ALARM_ENABLE`` and a
latch bit that sets in the same cycle both take effect at the end of that
cycle. ``IRQ_STATUS`` bit k shows the result from the next cycle, and
``ahb_irq`` from the cycle after. One enable covers all 16 ``LOP_LATCH`` bits
of a channel, so an AU-4 whose pointer comes and goes cannot be masked alone.
``LOP_LATCH`` and ``ALARM_ENABLE`` are on the ``ahb_clk`` side and are served
as usual during and after ``sys_rst_n`` and ``odu_rst_n``.

Event counters
--------------

``COUNT`` i at 0x800 + 4i holds the value that the last snapshot pass took
of event counter i, where i = 64k + n for event n of channel k. The events
are listed in the interface specification (Choibalsan-DMAP interface,
section "Event counters"). Events 59 to 63 are not used and read 0. Reading
a ``COUNT`` changes nothing.

A read is a request to ``sys_clk``, which reads the snapshot memory and
returns the word with an acknowledge, while the slave inserts wait states.
A read in the first 256 ``sys_clk`` cycles after ``sys_rst_n`` also waits
until the counters and the snapshot have been cleared. In the three runs of
the testbench (run bench-assert-1) a ``COUNT`` read took 7 or 8 wait
states, and up to 89 when it was issued shortly after ``sys_rst_n``.
A read while a pass runs gives the new value of a counter that the pass has
already copied and the previous one otherwise, so software reads the
snapshot after ``STATUS.SNAPSHOT_BUSY`` has fallen or ``IRQ_STATUS`` bit 4
has been set.

The counters and the snapshot keep their values over ``ahb_rst_n`` and
``odu_rst_n``. ``sys_rst_n`` clears both.

Bench reach
-----------

The testbench of ``dmap_top`` has nine runs, ``+test=workload``,
``+test=network``, ``+test=alarms``, ``+test=framing``,
``+test=alignment``, ``+test=pointers``, ``+test=decrement``,
``+test=ndf_failure`` and ``+test=ndf_restart``. The table names, for each register,
the run and the task of the testbench that reads or writes it and compares
what it reads. Every register access of the testbench also checks the
response and, except for a ``COUNT`` read, that it had no wait state.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - register or field
     - run: task
     - compared
   * - ``ID``
     - workload: ``control_registers``
     - value in the first cycle after ``ahb_rst_n``, and again after a write
   * - ``CTRL``
     - workload: ``control_registers``
     - reads 0
   * - ``CTRL.SNAPSHOT``
     - every run: ``snapshot``; workload: ``control_latches``,
       ``control_registers``, ``control_sys_clock_stop``
     - the pass, through ``STATUS``, ``IRQ_STATUS`` and the counters; a
       write of 0 starts no pass; ERROR with ``sys_rst_n`` low and with a
       stale request
   * - ``STATUS.SNAPSHOT_BUSY``
     - workload: ``control_latches``; every run: ``snapshot``
     - 1 right after the write, 0 after the pass
   * - ``STATUS.EVT_OVERFLOW``
     - workload: ``control_counts``; network
     - 0 only, see below
   * - ``STATUS.SYS_RESET``, ``STATUS.ODU_RESET``
     - workload: ``control_registers``, ``control_odu_reset``,
       ``control_sys_reset``, ``test_workload``
     - both resets low (0x30), each alone (0x20, 0x10), both released (0),
       whole word
   * - ``IRQ_STATUS`` bits 3:0
     - workload: ``control_latches``; network; alarms
     - follows each channel's ``ALARM_LATCH``, unchanged by a write of 1
   * - ``IRQ_STATUS`` bit 4
     - workload: ``control_latches``; every run: ``snapshot``
     - set after a pass, cleared by a write of 1
   * - ``IRQ_STATUS`` bit 5
     - workload: ``control_latches``
     - 0 only, see below
   * - ``IRQ_ENABLE``
     - workload: ``control_registers``, ``control_latches``; network;
       alarms: ``test_alarms``, ``control_ahb_reset``
     - reset value, read back (also back to back after a write), value
       after ``ahb_rst_n``, ``ahb_irq`` for bits 0 to 4
   * - ``CFG``, every field
     - workload: ``control_registers``, ``control_odu_reset``,
       ``control_sys_reset``; alarms: ``control_ahb_reset``
     - reset value, every field read back with unused bits 0, value after
       each reset
   * - ``CFG.ENABLE``
     - alarms: ``test_alarms``; decrement: ``test_decrement``
     - ``TX_AIS`` of a disabled channel; a decrement row that ENABLE cuts
       goes out whole, then AU-AIS, and the channel recentres when ENABLE
       is set again
   * - ``CFG.BMP``, ``CONCAT_4C``, ``CONCAT_16C``
     - every run: ``setup_channel``; alarms: ``control_ahb_reset``;
       workload: ``control_sys_reset_train``
     - payload, pointers and concatenation indication checked by the output
       monitor; recentres and new pointers after the fields change; kept on
       the odu side across 1,620 ``sys_rst_n`` pulses, with a BMP client
       sending JC 01
   * - ``CFG.FILTER_SHIFT``, ``THRESHOLD``, ``MARGIN``
     - network: ``test_network``
     - justification counts and sign under frequency offsets, four frames
       apart under the raw-fill margin, none inside a margin of 59
   * - ``ALARM`` bits 0 to 4
     - alarms: ``test_alarms``; workload and network:
       ``expect_clean_alarms``; workload: ``control_sys_reset_train``
     - each bit set on its own channel, 0 in steady traffic and across
       ``sys_rst_n`` pulses
   * - ``LOP``
     - network: ``test_network``; workload: ``control_sys_reset_train``
     - AU-4 9 of channel 2; 0 on every channel during and after
       ``sys_rst_n`` pulses
   * - ``AIS``
     - network: ``test_network``
     - AU-4 5 of channel 2, AU-4 2 of channel 1
   * - ``TX_AIS``
     - network, alarms, workload
     - single AU-4s, a group, every AU-4 of a channel
   * - ``ALARM_LATCH`` bits 0 to 4
     - workload: ``control_latches``, ``control_sys_reset_train``; alarms:
       ``test_alarms``
     - bit 0 set after start, each bit set by its alarm, W1C of one bit and
       of all, no bit set by ``sys_rst_n`` pulses
   * - ``LOP_LATCH`` (from release 1.4)
     - workload: ``control_registers``, ``control_lop_latches``,
       ``control_odu_reset``, ``control_sys_reset``,
       ``control_sys_reset_train``; network:
       ``network_lop_latches``; alarms: ``control_ahb_reset``,
       ``lop_ahb_resets``, ``lop_group_changes``, ``lop_sys_reset``,
       ``lop_odu_reset``
     - reset value, the start latched in every channel, AU-4 9 of channel 2,
       a group's first member alone, W1C of no bit, one bit and all bits, a
       W1C in every cycle across a rise, each reset alone and the first
       cycle after it, group changes, a standing loss of pointer through
       ``ahb_rst_n``, no bit set by ``sys_rst_n`` pulses
   * - ``ALARM_ENABLE`` (from release 1.4)
     - workload: ``control_registers``, ``control_lop_latches``; alarms:
       ``control_ahb_reset``, ``check_alarm_enable``, ``lop_ahb_resets``
     - reset value, read-back of bits 4:0 and 8, each enable alone and all
       but one with ``IRQ_STATUS`` in the next cycle and ``ahb_irq`` after
       it, a disabled latched bit raised when enabled, a write in the first
       cycle after ``ahb_rst_n`` while a latch sets
   * - ``COUNT`` events 0 to 31, 48, 58
     - workload: ``control_counts``
     - against the events sent, over snapshots taken while they arrive
   * - ``COUNT`` events 32 to 47
     - network: ``test_network``
     - against the justifications seen, and 0 for group members
   * - ``COUNT`` events 49 to 51, 57
     - alarms: ``test_alarms``
     - OOF, LOF and ODU1 OOF entered, events lost in the partition's queue
   * - ``COUNT`` events 52 to 56
     - workload: ``control_counts``, ``control_odu_reset``,
       ``control_sys_reset``; network; alarms: ``test_alarms``,
       ``control_ahb_reset``; ndf_failure: ``test_ndf_failure``;
       ndf_restart: ``test_ndf_restart``
     - received NDF, LOP and AU-AIS entered, recentres and generated NDF;
       generated NDF against the pointers with NDF sent when LOP reaches
       the generator in the H1 round of a new pointer, and when a frame
       pulse elsewhere cuts the pointer row of new pointers before, between
       or after their H1 and H2 bytes
   * - ``COUNT`` events 59 to 63
     - workload: ``control_counts``
     - 0
   * - unused addresses
     - workload: ``control_registers``
     - nine addresses across the unused ranges read 0, two of them after a
       write (0x120 from release 1.4, where 0x118 is ``LOP_LATCH``)
   * - ERROR responses
     - workload: ``control_registers``, ``control_sys_clock_stop``,
       ``control_sys_reset``
     - every ``ahb_hsize`` but 2, unaligned reads and writes, ``COUNT``
       and ``CTRL`` with ``sys_rst_n`` low, the 256-cycle limit and the
       stale request; the two-cycle form on every ERROR

Not reached:

* ``STATUS.EVT_OVERFLOW`` and ``IRQ_STATUS`` bit 5 set, and ``IRQ_ENABLE``
  bit 5 acting on ``ahb_irq``. Each partition sends at most one event every
  16 ``sys_clk`` cycles and the counters take at least two updates in three
  cycles, so no stimulus at the ports fills the top's eight-entry queues.
* A counter saturating at 2^32 - 1, which takes 4.3e9 events.
* SEQ and BUSY transfers. The testbench's master issues NONSEQ and IDLE only.
* The 100-cycle bound on a ``CFG`` write taking effect, which is not timed.
* A set and a clear of one ``ALARM_LATCH`` or ``IRQ_STATUS`` bit in the same
  cycle. For ``LOP_LATCH`` it is reached (alarms: ``lop_odu_reset``).
* The register-block mutants of the sign-off's draw fell on release 1.3's
  lines only. Ten faults placed by hand on the new lines were tried
  outside the project (nine caught). The tenth, an edge detector of
  ``LOP_LATCH`` that restarts from 1, cannot be seen at the ports, since
  ``ahb_rst_n`` also resets the synchronizers in front of it.
