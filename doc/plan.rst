Choibalsan-DMAP specification
=============================

Choibalsan-DMAP is a four-channel ODU1-to-STM-16 demapper with AU-4 pointer
processing, in IHP SG13G2 at 103.68 MHz. It drops the four ODU1s of an ODU2
into the chip's SDH cross-connect. The ports, registers and behaviour seen
from outside are given in the interface document. This document gives the
structure that implements them, the budgets and the floorplan.

The block has two levels. The partition ``dmap_channel`` handles one ODU1 and
is hardened once and placed four times, as ``u_channel0`` to ``u_channel3``.
The top ``dmap_top`` holds the ODU2 ingress, the frame-pulse distribution,
the output interleaver, the AHB-Lite registers and the event counters.

Frame arithmetic
----------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - STM-16 frame
     - 9 rows of 4,320 bytes, 38,880 bytes, 125 us
   * - channel word
     - 3 bytes, one a cycle, 12,960 words a frame
   * - round
     - 48 bytes (16 words), three bytes of each of the 16 AU-4s
   * - row
     - 90 rounds: 3 of section overhead, then 87 of payload
   * - pointer offset
     - three bytes of one AU-4, exactly one round and one store word
   * - ODU1 and ODU2 frames
     - 4 rows of 3,824 bytes, 15,296 bytes

The 16 AU-4s are byte interleaved, so byte j of a row belongs to AU-4
j mod 16. AU-4 n's three bytes of a round are bytes n, n+16 and n+32 of the
round. Word w of a frame holds bytes 3w to 3w+2. Row r (0 to 8) starts at
word 1,440r, and round q of a row at word 1,440r + 16q. Payload round q >= 3
of row r holds pointer offset 87 ((r - 3) mod 9) + q - 3 of every AU-4, so
offsets 0 to 86 lie in row 4 (r = 3) and offsets 522 to 782 in rows 1 to 3 of
the next frame. Row 4 rounds 0, 1 and 2 hold H1 and Y, H2 and 1*, and H3.

Rates
~~~~~

An STM-16 of 2,488.32 Mb/s at three bytes a cycle needs 103.68 MHz, which is
the system clock, so the output carries a word in every cycle. The ODU1 at
2,498.775 Mb/s arrives at up to three bytes in a 104.55 MHz cycle (2,509.2
Mb/s), so the odu side has about 0.4% spare cycles. The partition's odu-side
logic must therefore accept a word in every cycle, and every unit on that
side is pipelined for one word a cycle.

Store headroom and the filter constant
--------------------------------------

Each AU-4 owns 128 store words. The nominal fill is 64 words, so each end is
64 words away. An end stop at 4 and 124 words leaves 60 words each side.
An AU-4 that receives a justification every fourth frame, the fastest legal
rate, moves its fill by a quarter word a frame. The filter f := f + (fill -
f) / 2^s lags a ramp of slope a by a 2^s words, so at a = 1/4 it lags by
2^s / 4 words. The generator, also limited to one justification in four
frames, can just follow that ramp, but never catches up the lag. The fill
therefore settles at the threshold plus the lag from nominal, and the filter
constant is bounded by

   T + 2^s / 4 < 60 - (margin of the sampling, 3 words)

The reference model's study of this case (``make model-study``, FILTER_SHIFT
7, THRESHOLD 15, 3,000 to 9,000 frames a sequence) found that a reversal of
the incoming direction adds to the lag, because the generator keeps
justifying the old way until the filter turns. The fill then settled at 117
words and peaked at 119, against 111 for a steady ramp. The sampling margin
in the bound is therefore taken as 8 words:

   T + 2^s / 4 + 8 <= 60

With the threshold at most 15 (4 bits) this allows 2^s up to 148, so every
value of the 3-bit ``FILTER_SHIFT`` (2^s up to 128, a lag of 32 words) is
legal, and the register's width enforces the bound. The raw-fill override at
``MARGIN`` acts before the end stop whenever the filter lags.

No filter can keep up when the rate needed exceeds one justification in four
frames, for example the fastest incoming rate together with a client
frequency offset against it. The study reached the end stop in that case
(decrements every fourth frame with the client 20 ppm fast, first at frame
1,401). The end stop and recentre are the specified outcome there.

Frame-pulse latency
-------------------

``xc_fp`` is captured in a register beside its port (cycle 1), copied by one
register beside each partition (2), captured at the partition's ``tx_fp``
pin (3). In cycle 4 the output frame counter loads 0 and the ``tx_data``
register loads word 0, whose A1 bytes are decoded from the counter's next
state. The top's ``xc_data`` register beside the partition is cycle 5. The
limit is 7, so two repeater registers may be added on long runs.

Partition structure
-------------------

The write side runs on ``odu_clk`` and the read side on ``sys_clk``. The
elastic store is the only path for payload between them.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``opu1_demapper``
     - odu
     - ODU1 frame alignment in any of three byte lanes, JC majority, NJO and
       PJO, client gearbox to 24 bits with a valid
   * - ``stm16_framer``
     - odu
     - A1/A2 search at ``SEARCH_OFFSETS`` bit offsets, offset lock, OOF and
       LOF, descrambler, B1
   * - ``pointer_interpreter``
     - odu
     - one engine time-shared over a 16-entry state table
   * - ``store_writer``
     - odu
     - round staging, write schedule on port A, Gray write pointers
   * - ``channel_store``
     - both
     - wrapper of ``u_store_even`` and ``u_store_odd``
   * - ``pointer_generator``
     - sys
     - output frame timing, fill filter, justification decisions, pointer
       bytes, recentring and AU-AIS
   * - ``store_reader``
     - sys
     - read schedule on port B, capture at the macro pins, round staging,
       output bytes and markers
   * - ``channel_status``
     - both
     - configuration shadows, alarm synchronizers, event queue

Resets in the partition
~~~~~~~~~~~~~~~~~~~~~~~

``dmap_channel`` holds four reset synchronizers (``dmap_reset_sync``). Each
releases its reset two cycles after its input rises, asserts it at once when
the input falls, and passes the input straight through in test mode.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - input
     - resets
   * - ``odu_reset_n``
     - odu
     - ``odu_rst_n``
     - odu-side units
   * - ``sys_reset_n``
     - sys
     - ``sys_rst_n``
     - sys-side units and the output frame timing
   * - ``link_reset_odu_n``
     - odu
     - ``odu_rst_n`` and ``sys_rst_n``
     - no flop. The odu side reads it as the level ``sys_up`` through a
       synchronizer on ``odu_clk``
   * - ``link_reset_sys_n``
     - sys
     - ``odu_rst_n`` and ``sys_rst_n``
     - no flop. The sys side reads it as the level ``odu_up`` through a
       synchronizer on ``sys_clk``

Every flop is cleared asynchronously by its own domain's reset alone, so no
flop that the other domain samples clears at a moment unrelated to that
domain's clock. While a side sees the other side down, it clears or holds
its end of each crossing on its own clock edge: the store writer stops and
clears its write state, each half of the event queue empties, the
configuration request and acknowledge fall, and the generator treats every
AU-4 as failed, so it sends AU-AIS and recentres after any reset (DR-2, DR-3,
TO-6).

Internal signals
~~~~~~~~~~~~~~~~

Buses of per-AU-4 values are flat, AU-4 n in bits n (or 10n+9 to 10n and
7n+6 to 7n). Every signal that crosses between units and clocks is the output
of a register.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``cli_data[23:0]``, ``cli_valid``
     - demapper, framer
     - client bits, first bit in 23
   * - ``odu1_oof``, ``odu1_lof``
     - demapper, writer and status
     - ODU1 alignment state
   * - ``frm_data[23:0]``, ``frm_valid``
     - framer, interpreter and writer
     - descrambled, byte-aligned STM-16 word
   * - ``frm_word[13:0]``
     - framer, interpreter and writer
     - word index 0 to 12,959 of ``frm_data`` in its frame
   * - ``frm_sync``
     - framer, interpreter and writer
     - in frame: ``frm_word`` is meaningful
   * - ``frm_oof``, ``frm_lof``
     - framer, writer and status
     - STM-16 alignment state
   * - ``au_pointer[159:0]``
     - interpreter, writer
     - active pointer of each AU-4 (0 to 782)
   * - ``au_norm[15:0]``
     - interpreter, writer
     - AU-4 in NORM (a member: its group's first member in NORM and the
       member receiving the concatenation indication)
   * - ``au_inc[15:0]``, ``au_dec[15:0]``
     - interpreter, writer
     - the current frame carries an increment or decrement of this AU-4 (a
       member: of its first member)
   * - ``au_lop[15:0]``, ``au_ais[15:0]``, ``ci_mismatch``
     - interpreter, status
     - alarm levels
   * - ``wptr_gray[111:0]``
     - writer, generator (through synchronizers)
     - Gray code of each AU-4's next write word, 7 bits
   * - ``au_fail[15:0]``
     - writer, generator (through synchronizers)
     - the AU-4's writes have stopped for a failure
   * - ``wr_en_even``, ``wr_addr_even[9:0]``, ``wr_data_even[31:0]`` and the
       same for odd
     - writer, store port A
     - one write a cycle to each macro
   * - ``rd_en_even``, ``rd_addr_even[9:0]``, ``rd_data_even[31:0]`` and the
       same for odd
     - reader, store port B
     - ``rd_data`` is the macro's ``B_DOUT``, captured in the reader
   * - ``dm_evt_*``, ``fr_evt_*``, ``ip_evt_*``, ``gen_evt_*``
     - units, status
     - ``valid``, ``index[5:0]`` and ``amount[3:0]`` of one event
   * - ``odu_cfg_*``, ``sys_cfg_*``
     - status, units
     - configuration copies in each domain

The interpreter's ``au_*`` outputs for a frame are computed from H1 and H2
during round 2 of row 4 (one AU-4 a cycle from the end of round 1) and hold
from the end of round 2 of row 4 (word 4,368) until the same word of the next
frame. The writer uses them when it writes a round, which is always after
the round has been staged, so the H3 round and the first payload round of row
4 see the new frame's decisions.

Store word
~~~~~~~~~~

The store address is {AU-4 index bits 3:1, word 6:0}, AU-4s of even index in
``u_store_even`` and odd in ``u_store_odd``. A word holds the AU-4's three
bytes of one round in bits 23:0, first byte in 23:16, and their J1 flags in
bits 26:24 (bit 26 for the first byte). Bits 31:27 are 0. The byte mask is
all ones. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST inputs to 0.

Write side
~~~~~~~~~~

For each AU-4 in each round the writer decides whether the round carries one
word of the VC-4:

.. list-table::
   :header-rows: 1

   * - round
     - written
   * - rounds 0 to 2 of rows 1 to 3 and 5 to 9
     - never
   * - rounds 0 and 1 of row 4
     - never
   * - round 2 of row 4 (H3)
     - when ``au_dec``
   * - round 3 of row 4 (offset 0)
     - unless ``au_inc``
   * - every other payload round
     - always

A word is written only while the AU-4 is in NORM and the framer and the
demapper are in frame and the channel is enabled. Otherwise ``au_fail`` is
set and the AU-4's write word stands still. The J1 flag of the first byte is
set on the word at offset ``au_pointer`` (first members and single AU-4s
only), and also on the H3 word of a decrement from pointer 0 to 782, which
carries the J1 byte. Members of a concatenated group take the decisions of their first
member and write at its write word, so every member of a group always has
the same write word (second review, case 2). Writes stop and resume only at
round boundaries. The writer stages a round of 48 bytes and writes its 16
words during the next round, eight cycles with one write to each macro.

Read side
~~~~~~~~~

The generator owns the output frame counter, one read word per AU-4 or
group, and the pointer state of each. The reader reads each AU-4's word for
a round during the round before, captures ``B_DOUT`` in registers beside the
macro, and sends the bytes in the round. On a justification the reader reads
in the H3 round (negative) or skips offset 0 (positive). The generator checks
that the J1 flag of a first member's word appears at the offset of its
pointer. When it appears elsewhere, or after a recentre, the pointer moves to
that offset with NDF enabled in the next frame.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - store write pointers, odu to sys
     - Gray code, two-stage synchronizers (``dmap_sync_bit``)
   * - AU-4 failure and alarm levels, odu to sys
     - one synchronizer per level
   * - events, odu to sys
     - asynchronous FIFO of 32 entries with Gray pointers
   * - configuration, sys to odu in the partition and ahb to sys in the top
     - quasi-static bus loaded on a synchronized request level, with a
       returned acknowledge level
   * - alarms, sys to ahb
     - one synchronizer per level
   * - counter reads, ahb to sys and back
     - request and acknowledge levels with held data
   * - resets
     - each domain's reset synchronized into the domains that it talks to

Each request and acknowledge pair is a pair of levels that return to 0,
which a reset can only lower, so a reset is never read as a request or an
answer. A side that sees the other domain's reset, as a synchronized level,
drops its request and takes a new one only after it has seen the request low
since the link came up.

Size and the search width
-------------------------

The first synthesis of the partition (run channel-synth-1 in runs/) gave
19,917 logic cells and flops, against the estimate of about 17,000, with
5,452 flops against about 4,900. The synthesis of the completed RTL gives
the following, without buffers and ties:

.. list-table::
   :header-rows: 1

   * - level
     - logic cells
     - flops
     - clock gates
     - total
     - estimate
   * - ``dmap_channel``
     - 14,411
     - 5,469
     - 46
     - 19,880
     - 17,000
   * - ``dmap_top`` (own cells)
     - 6,298
     - 2,403
     - 12
     - 8,701
     - 12,500
   * - the block (four partitions and the top)
     -
     -
     -
     - 88,221
     - 80,500

``SEARCH_OFFSETS`` is 24. The framer tests each byte position of the client
stream for A1 and A2 once and keeps the result for the next word, so its
compare logic is the same whatever the width, and a smaller width only adds
a group multiplexer. At 8 the partition came out 4 cells smaller (21,466
against 21,462 cells before buffer removal), so no width within 8 to 24
brings the partition near 17,000, and 24 keeps the fastest acquisition. The
partition is 17% over its estimate and the top 30% under, mainly because the
pointer generator keeps its per-AU-4 state in flop tables (1,399 flops) and
the top's register file and counters came out smaller than planned. Nothing
was added or removed to move the count.

Floorplan
---------

The partition is 1,784.16 x 1,134.00 um (aspect 1.57) and starts at 52.00%
utilisation, with the outline stepped by 15.12 um. Both store macros sit on
the north edge in R0, with their pins on their south edge facing a store
strip of two register rows that spans both macros. Write data and read
capture flops stand at the pins, the staging logic below them, and each
clock tree has a spine along the strip. The odu_clk ports are on the west
edge, the sys_clk ports on the east edge, and ``test_mode``, ``scan_en`` and
the scan ports on the south edge. Every port has a buffer of its own next to
its pin.

The top is 1,995.84 x 5,050.08 um. The four partitions stand in a column at
x = 105.84 um, ``u_channel0`` at the north, with 45.36 um between them. The
west and east channels are 90.48 and 90.72 um wide and carry the odu_clk
and sys_clk buses. A north band of 302.40 um holds both counter memories in
R0, pins facing south, and the AHB registers. Soft blockages over the gaps
between partitions keep the placer from filling them, since global routing
overflowed at their mouths without them. No cell stands within 2.4 um of a
partition's outline, so that no via stack blocks the Metal3 approach to a
partition pin.

Power grid
----------

Metal1 rails run along the rows and are stacked straight up to TopMetal1
straps. The memories' supply pins, upright on Metal4, are crossed by Metal5
straps between the reserved tracks, which join the TopMetal1 straps. The
partition's supply pins are its TopMetal1 straps. At the top the partitions'
straps lie on the same columns as the top's, which take their offset from
the partitions' first VSS pin, and each gap between partitions is bridged on
TopMetal1.

Metal5 tracks are counted on the technology LEF's 0.42 um pitch from offset
0, and every fourth track (1.68 um) is reserved. A rail whose via stack to
Metal5 would land within the reserved track's keep-out is moved off the rail
by a Metal2 jog into a free band. With this kit's TopVia1 three rails in
four need a jog (runs/pdn-rail-stacks.rst). Jogs of 0.65 um reach into the
row above, past the nearest signal pin of any cell of the kit (0.40 um), so
each carries a placement blockage widened by the Metal2 spacing. The rule
generator reads both figures from the kit at build time.

Clock trees
-----------

No useful skew is used. Memory clock pins hang on the leaves of the tree
beside their flops. Every clock net above the leaf buffers, the net from
the clock port included, carries a routing rule of double width and spacing
(0.40 um wide, 0.42 um apart) on Metal4 and Metal5. These trunks are routed
first and alone at the end of global routing, with Metal2 and Metal3 closed
except within 0.75 um of each trunk pin, and held while the other nets are
routed.

In the partition each clock is built by the tree builder from its port. The
routed partition's slow timing model gives 1.358 ns of ``sys_clk`` tree and
1.810 ns of ``odu_clk`` tree.

At the top each clock has a trunk along a side channel, with a repeater at
each tap and at least every 600 um between taps, so that no tap hangs on a
long wire whose delay does not scale with the corner. ``sys_clk`` and
``odu_clk`` have a tap beside each partition and one for the north band.
``ahb_clk`` also runs down the east channel, since most of its registers
(configuration holds and alarm synchronizers) sit beside the partition they
serve. A tap drives the partition's clock pin, the nearby registers and
their clock gates. The branches are balanced to the latest mean arrival by
delay stages, and a partition pin counts with the middle of the partition's
own tree latency, halfway between the minimum and maximum clock tree paths
of its slow timing model, so that the top's registers sit inside the
partition's spread and not above it (runs/clock-centre-1.rst). The sys_clk
insertion over both levels is limited to 5.1 ns and its skew to 0.6 ns.

A leaf buffer that the legaliser leaves more than 100 um from the middle of
its registers is put back there and legalised again with every other cell
held. The sink clusters are at most 60 um across, so a leaf buffer further
away than that has been pushed out of a full row, and its edge arrives late
and slow.

Boundary registers and long nets
--------------------------------

The top registers every signal that it exchanges with a partition beside
that partition's pin. After global placement, each top register that alone
drives or alone loads a partition pin is moved level with the pin, 12 um
outside the partition's edge, and legalised with the rest. The placer
otherwise pulls such a register towards its logic, which left
``rx_data[72]`` 1,500 um from its pin on ``u_channel3`` and over its output's
capacitance limit.

Design repair at placement buffers every net longer than 850 um. The
weakest outputs of the kit (a flop's Q, or a buffer of size 1) have a limit
of 0.3 pF and a slow-corner transition of about 6.2 ns per pF. With the
kit's average signal wire (2.07 ohm and 0.173 fF per um), a net of length L
has an output transition of about 1.07 ps/um x L from its load and a far-end
degradation of about 0.39 fs/um^2 x L^2 from its own resistance. At 850 um
this sums to 1.19 ns and 0.15 pF, half of the 2.51 ns transition limit and
of the capacitance limit, which leaves room for the loads' pins, the 5%
derate and the difference between the estimated and the extracted wires.

Antenna rules
-------------

The abstracts of the hardened blocks (the store and event memories and, at
the top, the partitions) leave the metal and gates behind their pins out of
``check_antennas``: a memory's own wire takes up to 41% of the rule, and
the kit's rule counts a driver or diode only from the metal that joins it
to the gate. So at each level, before any wire is drawn, a diode is placed
beside each input pin of each memory and partition and beside each gate
that one of their outputs drives (``flow/lib/grt.tcl``; 682 diodes in the
partition in clean-signoff-11, 632 of them at memory pins). A memory pin's
diode takes a free site in the nearest row outside the halo, level with
the pin, so that a short wire on the lower metals joins it; the ECO does
the same for the gates and block inputs that it adds. Every gate on a
clock trunk gets a diode as well, because the trunks are routed alone and the later repair leaves them untouched. The
global router's repair inserts diodes on the remaining nets. Nets that
still break the rule once routed are repaired by diodes and routed again in
a session after the ECO, three times at most, since a second routing run in
one session stops the router. Long top nets get repeaters (above), which
with this repair left one net of 63 over the rule, where diodes at every
load of every net over 200 um had needed 3,884 diodes
(runs/top-antenna-1.rst).

``make check-antenna-gds`` runs the kit's antenna rules on each level's
GDS, with the metal and gates inside the memories and partitions, counted
the strict way: a driver or diode protects a gate only from the layer that
joins it, so the limits without a diode hold wherever the gate's wire
reaches its driver through a higher metal only. The kit's own deck gives
such a net its diode limits and passes it. A gate whose cumulative metal
figure under this count lies over the rule's 200 and at most 220 is listed
and stands; any other marker fails the check. The check writes its copy of
the kit's deck into the build folder at each run
(``scripts/antenna/gds_check.sh``).

Each incremental global route of the final stage (the ECO and each antenna
session) gives route guides to any net of two terminals or more that has
neither a wire nor a guide, since the global router leaves a new net whose
pins lie in one routing cell without one and the detailed router then
leaves it unrouted. Each of those sessions stops when a signal net of two
terminals or more has no wire after its detailed route
(runs/clean-signoff-2.rst, runs/final-guides-1.rst). A net can also have
a wire that leaves one terminal off, which the detailed router does not
report. After the ECO and after each antenna session the extraction's
check for such a terminal runs on a scratch copy of the parasitics and
names the nets to the next antenna session, which routes them again with
guides over each net's span on every routing layer; the session runs the
global router's antenna repair only where a net breaks the rule, since a
session with the repair left a memory pin off its net's new wire. The
final extraction fails the stage on any terminal still left off.
