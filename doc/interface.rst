Choibalsan-DMAP interface
=========================

Choibalsan-DMAP takes the ODU2 from the OTU2 deframer, drops its four ODU1
tributaries, recovers the STM-16 carried in each ODU1, and hands the four
STM-16 signals to the SDH cross-connect as one 96-bit telecom bus on the system
clock. This document gives what is seen at the ports and registers of
``dmap_top``. A testbench is written from it and from the formats in the
ITU-T G.709 and G.707 recommendations where this document refers to them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - reset
     - what it clocks
   * - ``sys_clk``
     - 103.68 MHz
     - ``sys_rst_n``
     - cross-connect output, frame pulse, event counters
   * - ``odu_clk``
     - 104.55 MHz
     - ``odu_rst_n``
     - ODU2 input
   * - ``ahb_clk``
     - 50 MHz
     - ``ahb_rst_n``
     - AHB-Lite slave and interrupt

The three clocks are asynchronous to each other. Each reset is active low,
asserted asynchronously and released synchronously inside the block. In test
mode (``test_mode`` = 1) the reset ports act on the flip-flops directly.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``odu_data``
     - in
     - 96
     - odu
     - ODU2 word, twelve bytes, first byte in bits 95:88
   * - ``odu_valid``
     - in
     - 1
     - odu
     - ``odu_data`` holds a word
   * - ``odu_sof``
     - in
     - 1
     - odu
     - the word holds the first FAS byte of an ODU2 frame
   * - ``odu_sof_lane``
     - in
     - 4
     - odu
     - byte lane (0 to 11) of that FAS byte, lane 0 in bits 95:88
   * - ``xc_fp``
     - in
     - 1
     - sys
     - frame pulse from the cross-connect, one cycle high
   * - ``xc_data``
     - out
     - 96
     - sys
     - four STM-16 signals, byte lane 4i+k from channel k
   * - ``xc_j0``
     - out
     - 1
     - sys
     - the word holds the J0 byte of a frame
   * - ``xc_j1``
     - out
     - 12
     - sys
     - ``xc_j1[11-L]`` is high when byte lane L holds a J1 byte
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - ahb
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - ahb
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - ahb
     - interrupt, active high, level
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19
     -
     - scan chains: bits 4k+3 to 4k for channel k, 16 to 18 for the top's
       odu, sys and ahb chains

Byte lane L of ``xc_data`` is bits 95-8L down to 88-8L. Channel k places its
three bytes of a cycle in lanes k, 4+k and 8+k, first byte in lane k.

ODU2 input
----------

The ODU2 frame is 4 rows of 3824 bytes, sent row by row (ITU-T G.709,
clause 15). The deframer delivers it byte aligned, twelve bytes a word, with
gaps where ``odu_valid`` is low. ``odu_sof`` and ``odu_sof_lane`` mark the
first FAS byte (row 1, column 1) of each frame and are only read with
``odu_valid`` high. The block does not search for the FAS itself and takes
every marked frame start as given. A frame start that does not fall 15,296
bytes after the previous one restarts the column count. The tributary bytes
of a frame cut short by an early start may be lost, so its ODU1s may
reframe.

The multiframe alignment byte (MFAS) is row 1, column 7. The OPU2 payload is
columns 17 to 3824. Column c carries tributary slot ch = (c - 17) mod 4, and
channel k of the block takes tributary slot k (TS k+1 in G.709 numbering).

Justification of each ODTU12 follows G.709 clause 19.5 (ODTU12 into OPU2).
The overhead of tributary ch is present in the frames whose MFAS bits 1:0
equal ch:

.. list-table::
   :header-rows: 1

   * - byte
     - place
   * - JC
     - column 16, rows 1 to 3, bits 1:0
   * - NJO
     - column 16, row 4
   * - PJO
     - column 17 + ch, row 4 (the first byte of slot ch in row 4)

The three JC values are decided by 2-of-3 majority on each bit. A result of
00 or 10 means PJO carries data and NJO does not, 01 means both carry data,
and 11 means neither does.

Each ODU1 carries its own FAS, MFAS and OPU1 overhead. The OPU1 payload is
columns 17 to 3824. The channel's demapping mode is set by ``CFG.BMP``:

* AMP (``BMP`` = 0): JC in column 16 rows 1 to 3 of every ODU1 frame, with the
  same majority and meaning as above, NJO in column 16 row 4 and PJO in column
  17 row 4.
* BMP (``BMP`` = 1): JC is ignored. PJO carries data and NJO does not.

The client is an STM-16 signal of 2,488.32 Mb/s (G.707), mapped most
significant bit first into the payload bytes at any bit offset. An ODU1 is
in frame after two consecutive FAS at the expected place, out of frame after
five consecutive FAS errors, and in loss of frame after 3 ms out of frame.
The ODU1 framer compares all six FAS bytes. LOF clears after 3 ms in frame
without a break, so a short OOF in between starts the 3 ms again. While
the ODU1 is out of frame the channel delivers no client bytes and holds its
STM-16 out of frame, with AU-AIS on every AU-4, and it searches for A1/A2
again once the ODU1 is in frame.

STM-16 processing
-----------------

Each channel finds the A1/A2 pattern at any bit offset of its client stream,
is in frame after two consecutive frames with the pattern at the expected
place, out of frame (OOF) after four consecutive errored patterns, and in loss
of frame (LOF) after 3 ms of OOF (24 frames). The STM-16 framer compares the
last three A1 and the first three A2 bytes of row 1. LOF clears after 3 ms in
frame without a break (24 frames for the STM-16), so a short OOF in between
starts the 3 ms again. Frames are descrambled by the
frame-synchronous scrambler 1 + x^6 + x^7, which starts at all ones on the
byte after the first row's section overhead. B1 is checked against the
bit-interleaved parity of the previous scrambled frame, and each errored bit
counts.

The 16 AU-4s of the STM-16 are numbered 0 to 15 in the order of their H1 bytes
in row 4. The pointer of each follows G.707 annex C:

* NORM to AIS after three frames with H1 and H2 all ones. AIS is left after
  three equal valid pointers or one with NDF enabled.
* A new pointer is taken after three equal valid pointers with normal NDF, or
  at once with NDF enabled (at least three of the four N bits equal to 1001).
* LOP after eight consecutive invalid pointers, where a valid pointer with a
  value other than the current one counts as invalid unless it is the third
  equal one, which is taken; in NORM also after eight consecutive pointers
  with NDF enabled.
* LOP is left only after three equal valid pointers with normal NDF, or to
  AIS after three AU-AIS.
* An increment or decrement is taken when NDF is normal and at least three of
  the five I bits (or D bits) are inverted from the current pointer, and the
  last NDF, increment or decrement taken was more than three frames before; a
  new value taken by three equal pointers does not count.
* The SS bits of received pointers are ignored.
* While the STM-16 is out of frame no pointer is read, and the payload of
  every AU-4 stops. Afterwards each AU-4 that was in NORM takes its pointer
  again from three equal valid pointers or one with NDF enabled before its
  payload is written, without raising LOP or AIS meanwhile (eight invalid
  pointers or three AU-AIS give LOP or AIS as above).
* The concatenation indication has NDF enabled (three of the four bits equal
  to 1001), any SS bits and a value of all ones (H2 = FF). Members of a
  concatenated group (see ``CFG``) expect it. A member goes to AIS after three
  AU-AIS, to LOP after eight consecutive values that are neither the
  indication nor AU-AIS, and returns after three consecutive indications. A
  non-member that receives the indication three times in a row, or a member
  that receives a valid pointer three times in a row, raises ``CI_MISMATCH``.

The AU-4 concatenation structure of each channel is set in ``CFG``. Group p
(p = 0 to 3, ``CONCAT_4C`` bit p) is an AU-4-4c of AU-4s p, p+4, p+8 and
p+12, with AU-4 p as its first member. ``CONCAT_16C`` makes all 16 AU-4s one
AU-4-16c with AU-4 0 as its first member, and overrides ``CONCAT_4C``.

Cross-connect output
--------------------

Each channel sends an STM-16 frame of 12,960 words of three bytes every
12,960 system cycles, with no gaps, so the throughput is three bytes a cycle
(2,488.32 Mb/s) on each channel. All four channels share one frame timing,
set by ``xc_fp``. The output is not scrambled. Its overhead is:

.. list-table::
   :header-rows: 1

   * - bytes
     - value
   * - A1 (row 1, 48 bytes)
     - F6
   * - A2 (row 1, next 48 bytes)
     - 28
   * - J0 (row 1, byte 97)
     - 01
   * - H1, H2 and H3 of each AU-4 (row 4)
     - the generated pointer, see below. H3 is 00, except for data on a
       negative justification and FF in AU-AIS.
   * - Y and 1* bytes of each AU-4 (row 4)
     - 9B and FF
   * - all other section overhead bytes
     - 00

Each AU-4 carries a generated pointer (G.707 annex C) with SS bits 10. While
an AU-4 sends AU-AIS, its H1, Y, H2, 1*, H3 and payload bytes are all FF.
Members of a concatenated group send the concatenation indication (H1 = 9B,
H2 = FF) and follow their first member's justifications in the same frame.
A positive justification sends three stuff bytes of 00 after H3, and a
negative one carries data in H3. Two justifications of one AU-4 are at least
four frames apart.

``xc_j0`` is high in the cycle whose word holds J0 (word 32 of the frame, the
first byte of each channel). ``xc_j1`` marks the J1 byte of each VC-4 and of
the first member of each concatenated VC-4. The first A1 of a frame leaves
``xc_data`` five cycles after the cycle in which ``xc_fp`` is high, and never
more than seven.

Frame pulse
~~~~~~~~~~~

A pulse that falls where the running frame would restart anyway changes
nothing. A pulse anywhere else restarts the output frame at once: the partial
round in each channel is discarded, and every AU-4 of every channel sends
AU-AIS and then a new pointer with NDF, as after a store recentre (section
Pointer generation and the elastic store), so when the first J1 is read
before the next pointer row the AU-AIS covers the payload bytes only. With no
pulse the frame timing runs on by itself. After ``sys_rst_n`` the output runs
on its own timing with AU-AIS on every AU-4 until the first pulse.

Pointer generation and the elastic store
----------------------------------------

Each AU-4 has a store of 128 words of three bytes with a nominal fill of 64
words. The fill is the number of words written and not yet read. Once a frame
the generator updates a first-order filter of the fill,
f := f + (fill - f) / 2^s, where s is ``CFG.FILTER_SHIFT``, and takes at
most one justification when at least four frames have passed since the last
one:

* negative, when f is at least 64 + ``THRESHOLD``, or the fill is at least
  128 - ``MARGIN``;
* positive, when f is at most 64 - ``THRESHOLD``, or the fill is at most
  ``MARGIN``.

The fill is sampled once a frame, at the end of row 3 of the output frame.
Because the input's and the output's section overhead fall at different
times, the sample can stand up to 4 words from 64 at equal rates (4 below
64 just after a store start in the bench runs), so a ``THRESHOLD`` of 4 or
less can justify without a rate offset. A concatenated group
takes one decision from the fill of its first member and applies it to every
member in the same frame.

If the fill reaches 4 or less, or 124 or more, the AU-4 (or its whole group)
is recentred: it sends AU-AIS, waits until 64 fresh words have been written,
starts reading 64 words behind the writer, and sends the pointer of the first
J1 that it reads with NDF enabled in the next frame. AU-AIS lasts until the
store has been refilled; when the first J1 is read before the next pointer
row, that row already carries the new pointer with NDF, so the AU-AIS covers
the payload bytes only. A read and a write never meet on one store word in
one cycle while both clocks run. ``sys_clk`` must not stop while
``sys_rst_n`` is high and ODU2 words arrive, since the writer then overtakes
the reader and overwritten words go out under valid pointers. Hold
``sys_rst_n`` low while ``sys_clk`` is stopped.

An AU-4 sends AU-AIS while its received signal has failed: the ODU1 or the
STM-16 is in LOF, the AU-4 is in LOP or AIS, the channel is disabled, or no
word of the AU-4 has been written for 64 rounds (1,024 system cycles). A
group sends AU-AIS on every member while the received signal of any member
has failed. When
the failure clears, the AU-4 is recentred as above, so AU-AIS lasts until
fresh words have filled the store and a new J1 has been read.

Registers
---------

The AHB-Lite slave holds the identification, snapshot control, interrupt,
and each channel's configuration and alarm registers, and serves reads of
the event counter snapshot. Their addresses, fields, reset values, access
types and bus responses are given in the Choibalsan-DMAP register map.

From release 1.4 each channel also has ``LOP_LATCH`` (0x118 + 0x40k), which
latches rises of ``LOP``, and ``ALARM_ENABLE`` (0x11C + 0x40k), which selects
the ``ALARM_LATCH`` and ``LOP_LATCH`` bits that reach ``IRQ_STATUS`` bit k.
Its reset value 0x1F keeps the interrupt of release 1.3, so ``ahb_irq``
follows a loss of pointer only where software sets ``ALARM_ENABLE.LOP``. No
port, clock or crossing changes, and both registers are on ``ahb_clk``
behind the synchronizers that ``LOP`` already uses.

Event counters
--------------

Each channel has 64 counters of 32 bits, which saturate at 2^32 - 1.

.. list-table::
   :header-rows: 1

   * - index
     - event, for each occurrence unless stated
   * - 0 to 15
     - received pointer increment of AU-4 n (first member only for a group)
   * - 16 to 31
     - received pointer decrement of AU-4 n - 16 (first member only)
   * - 32 to 47
     - generated justification of AU-4 n - 32, either sign (first member
       only)
   * - 48
     - B1 errors, by the number of errored bits in a frame
   * - 49
     - STM-16 OOF entered on four errored patterns (not the OOF held while
       the ODU1 is out of frame)
   * - 50
     - STM-16 LOF entered
   * - 51
     - ODU1 OOF entered
   * - 52
     - received pointer with NDF enabled accepted, any AU-4
   * - 53
     - LOP entered, any AU-4
   * - 54
     - AU-AIS entered on the receive side, any AU-4
   * - 55
     - store recentred: once each time an AU-4 or group starts reading again
       64 words behind the writer, so a restart during a recentre counts
       again
   * - 56
     - generated pointer with NDF enabled, counted when its H2 byte is sent,
       any AU-4 or group
   * - 57
     - channel event queue overflow (events lost)
   * - 58
     - JC of the OPU1 of an AMP channel whose three copies are not all equal
       (the ODTU12 JC in the ODU2 is not counted)
   * - 59 to 63
     - not used, stay 0

A write of ``CTRL.SNAPSHOT`` starts a pass that copies counters 0 to 255 in
order into the snapshot and clears each as it is copied. ``STATUS.SNAPSHOT_BUSY``
is high until the pass ends (at most 600 ``sys_clk`` cycles), and then
``IRQ_STATUS`` bit 4 is set. An event that arrives while the pass runs is
counted once: in the snapshot if the pass has not yet reached its counter, and
in the new count if it has. A ``SNAPSHOT`` write while a pass runs is ignored.
Events reach the counters through two queues. Each partition holds the
events of its odu_clk side in a queue of 32 entries until its sys_clk side
sends them, at most one every 16 ``sys_clk`` cycles. Events that find this
queue full are counted as they are lost, and the count, up to 15, is sent
as one event of counter 57 once the queue has room. Losses beyond 15 before
that event is sent are not counted, so counter 57 then reads low. At the
top each channel has a queue of eight entries in front of the counter
updates. Events lost there set
``STATUS.EVT_OVERFLOW`` and ``IRQ_STATUS`` bit 5. The counters take at
least two updates in three cycles, so with every channel sending at its
highest rate this queue never fills.

A ``COUNT`` read is served by the sys_clk domain with a request and an
acknowledge. The slave inserts wait states until the data arrives. A read that
has not been answered after 256 ``ahb_clk`` cycles ends with an ERROR
response. The request then stays outstanding: every later ``COUNT`` read and
``CTRL.SNAPSHOT`` write ends with ERROR, without a new request, until the late
acknowledge has arrived and been discarded, or a reset of either domain has
realigned the pair. The response of a read that is served always belongs to
that read.

Resets of one domain
--------------------

No port accepts a transfer while the logic behind it is in reset. While a
domain is in reset its outputs are held at 0. This includes
``ahb_hreadyout``, which rises at the third ``ahb_clk`` edge after
``ahb_rst_n`` rises, once the slave's own reset has been released, so that a
master waits instead of starting a transfer that the slave would miss. The
first transfer can therefore start in that cycle.

.. list-table::
   :header-rows: 1

   * - reset
     - what happens
   * - ``odu_rst_n`` alone
     - The ODU2 input is ignored. Each channel drops the events it has not yet
       sent, sends AU-AIS on all 16 AU-4s and recentres each store once the
       odu side runs again, before it sends new pointers with NDF. The
       configuration is loaded into the odu side again after the reset. Counters
       and registers keep their values.
   * - ``sys_rst_n`` alone
     - The cross-connect outputs are 0. The odu side stops store writes until
       the sys side runs again, and the events that each channel has not yet
       sent are dropped. After the reset the
       output runs on its own frame timing with AU-AIS until ``xc_fp``, all
       counters and snapshots are cleared before the first event is counted,
       and the configuration is loaded again. The odu side keeps the
       configuration that it had until the AHB side has sent ``CFG`` again
       after the reset. While the AHB side sees the sys
       domain in reset, ``COUNT`` reads and ``CTRL.SNAPSHOT`` writes end with
       ERROR at once.
   * - ``ahb_rst_n`` alone
     - Registers return to their reset values, and that configuration is
       loaded into the channels, which recentre as for a ``CFG`` write, that
       is, only where the reset value changes ``CONCAT_4C``, ``CONCAT_16C``
       or ``BMP``.
       Counters keep their values. A counter read in progress on the sys side
       is dropped.

Scan
----

In test mode every clock gate is open, the reset ports act directly, and the
restarts after LOF and LOP are held off, so that shifting does not disturb
state. Each channel has four chains (two on ``odu_clk``, two on ``sys_clk``)
and the top one chain per clock. Chains are stitched by placement.
