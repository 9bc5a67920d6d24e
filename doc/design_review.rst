Design review
=============

The plan was reviewed against the requirements before design work began, and
a second review of the plan followed. Each finding below was worked as a
concrete case. The last column names the test or run that covers it. The
results of those tests and runs are listed under "Results" below.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 25 25

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - DR-1
     - ``test_mode`` and ``scan_en`` registered at the partition pins stop
       case analysis, so in functional mode the reset bypass stays live, the
       raw reset reaches every flop and synchronizer first stages feed chain
       neighbours.
     - blocks sign-off
     - Clocks, resets, ``test_mode``, ``scan_en`` and scan ports are only
       buffered at the partition boundary. The reset crossing entry applies
       to ``func`` and the shift mode has its own.
     - sign-off crossings and constrained in both modes at both levels, and
       the scan shift simulation through every chain
   * - DR-2
     - A reset of one end of a toggle handshake leaves the toggles unequal,
       which gives phantom or stale counter reads and configuration shadows
       that differ from the registers. A stopped ``sys_clk`` stalls the AHB.
     - breaks function
     - Both ends of every handshake are cleared when either domain's reset
       asserts, each end on its own clock (TO-6), configuration is loaded
       again after any reset, and every AHB wait on another domain ends with
       ERROR after 256 ``ahb_clk`` cycles.
     - bench runs of each reset alone in mid-traffic with configuration read
       back and a counter read in the first cycle after release, and of a
       stopped ``sys_clk``
   * - DR-3
     - ``odu_rst_n`` alone clears the event FIFO's write pointer and the store
       write pointers, so the sys side reads stale events and then reads
       store words as they are written.
     - breaks function
     - Both ends of the event FIFO and of the write-pointer synchronizers are
       reset together by either domain's reset. The failure synchronizers
       reset to "failed", so every AU-4 sends AU-AIS and is recentred before
       a new pointer with NDF.
     - bench run of an odu reset alone in mid-traffic, and the store's
       assertion that no word is read and written in one cycle
   * - DR-4
     - An AU-4 justified every fourth frame moves its fill a quarter word a
       frame. A filter of time constant tau lags by tau/4 words, which the
       generator never recovers, so a long constant overflows the store.
     - breaks function
     - The filter constant is bounded by the headroom (doc/plan.rst, store
       headroom), the generator acts on the raw fill within a set margin of
       either end, and an end stop recentres with AU-AIS and NDF.
     - the model's fastest-rate study at the largest constant, and a bench
       run of the raw-fill override
   * - DR-5
     - The frame-pulse path had seven registers against a limit of seven,
       with no room for a repeater register.
     - costs margin
     - A1 of the first word is decoded from the frame counter's next state,
       so the path is port, copy, pin register, ``tx_`` and ``xc_``, five
       cycles.
     - the bench figure ``fp_latency_cycles``
   * - DR-6
     - Clocking the store macros early left 0.1 ns of the 0.6 ns skew budget
       for two levels.
     - blocks sign-off
     - No useful skew. Macro clock pins are balanced with their flops, and
       macro input hold is met by delay cells.
     - the flat insertion and skew script at the slow corner, and sign-off
       slack at both corners
   * - DR-7
     - Members of an AU-4-4c written in different cycles differ in fill by
       one word for part of each round, so per-AU-4 decisions justify them
       hundreds of frames apart and scramble the VC-4-4c.
     - breaks function
     - Register-set concatenation in both domains, one decision per group
       from its first member applied to all members in the same frame,
       concatenation indication sent by members, and an alarm on a mismatch
       with the received indications.
     - bench run of AU-4-4c and AU-4-16c traffic under a frequency offset
       that forces justifications
   * - DR-8
     - The data pins of both ports alternate along the bottom edge of each
       macro, so a writer west of the reader cannot reach the odd macro.
     - costs margin
     - A store strip of two register rows spanning both macros, write data
       and read capture at the pins, staging below, a spine of each clock
       tree along it.
     - the partition placement run: wire and slack from ``B_DOUT`` to its
       capture flops, congestion map and layout picture
   * - DR-9
     - One rail in four lies within 0.21 um of a reserved Metal5 track, so its
       via stack to TopMetal1 would need a Metal5 pad in the keep-out.
     - blocks sign-off
     - Such stacks are moved off the rail by a short Metal2 jog into a free
       Metal5 band, at positions that the rule generator lists.
     - sign-off grid and lvs at both levels, and the rule script on the
       routed database
   * - DR-10
     - The platform's track script puts Metal5 on a 0.48 um pitch while the
       rules count 0.42 um tracks.
     - costs margin
     - The project writes its own tracks at the technology LEF's pitches from
       offset 0.
     - the CI floorplan check of tracks and routing layers, and the rule
       script on the routed database

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 25 25

   * - case
     - failing case
     - severity
     - fix
     - covering test or run
   * - R2-1
     - Received AU-AIS, LOP or LOF, or a stopped ODU2, leaves the generator
       sending a valid pointer over stale payload, or recentring again and
       again onto old words.
     - breaks function
     - Each AU-4's failure crosses to ``sys_clk`` as a level, a write pointer
       that stands still for 64 rounds counts as a failure, and AU-AIS holds
       until the failure clears, 64 fresh words are written and a new J1 is
       read.
     - bench run of received failures and a stopped ODU2
   * - R2-2
     - Recentring members of a group from separately synchronized write
       pointers, or resuming writes in mid-round, leaves the members a word
       apart with valid pointers and no alarm.
     - breaks function
     - Members share their first member's write word and read word, and
       writes stop and resume only at round boundaries.
     - bench run of AU-4-4c and AU-4-16c traffic with recentres
   * - R2-3
     - The outcome of a frame pulse at a new position was not specified.
     - breaks function
     - A displaced pulse restarts the frame at once, discards the partial
       round, and every AU-4 sends AU-AIS and then a new pointer with NDF.
       Without pulses the frame runs on.
     - bench run of a displaced and of missing frame pulses
   * - R2-4
     - After an AHB time-out a second counter read toggles the request back,
       finds it equal to the acknowledge and returns old data with OKAY.
     - breaks function
     - After a time-out the request stays outstanding, and every later access
       to the sys domain ends with ERROR until the late acknowledge is
       discarded or a reset realigns the pair.
     - bench run of a stopped ``sys_clk`` with two reads
   * - R2-5
     - ``xc_j0`` marked the first A1 byte, 32 cycles before J0, so a
       cross-connect that takes it as J0 places its counters wrongly.
     - breaks function
     - ``tx_j0`` and ``xc_j0`` mark the word that holds J0 (word 32), and the
       frame-pulse latency is measured from the first A1 on ``xc_data``.
     - bench check of ``xc_j0`` against the J0 byte

Review of the release 1.4 change
--------------------------------

The change that adds ``LOP_LATCH`` and ``ALARM_ENABLE`` (register map,
channel registers) was reviewed before its RTL was written, against the
change and the specification alone. The reviewer worked each case cycle by
cycle from the documents. The register map was then corrected as the fix
column says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 25 25

   * - case
     - failing case
     - severity
     - fix
     - covering test or run
   * - ECO-1
     - No test reads or writes 0x118 or 0x11C + 0x40k, so mutants of the new
       registers survive, and the release 1.3 check that reads 0x118 as
       unused fails on release 1.4.
     - blocks sign-off
     - The bench reaches both registers and the new term of ``IRQ_STATUS``,
       and its unused-address reads move to 0x120 to 0x13C + 0x40k.
     - the bench runs of release 1.4 (register map, Bench reach) and the mutants of ``signoff run signoff/dmap_top_eco.toml``
   * - ECO-2
     - A release 1.3 driver that wrote 0 or all ones to the unused words
       0x118 and 0x11C changes its channel's interrupt on release 1.4, so
       "software written for 1.3 sees no change" is false for it.
     - breaks function
     - The register map limits the claim to software that never wrote those
       words. The register layout of the change is kept as specified.
     - workload: ``control_registers`` and ``control_lop_latches`` (reset values and the enables); a release 1.3 driver that writes the unused words is not run
   * - ECO-3
     - The ``odu_rst_n`` row said that ``LOP`` stays set until three equal
       valid pointers arrive, which is wrong for group members, for a
       pointer with NDF and for an AU-4 in AU-AIS.
     - unclear specification
     - Each AU-4 leaves loss of pointer after the reset by the pointer rules
       of the interface specification.
     - workload: ``control_odu_reset`` (LOP 0 after the AU-4s relock)
   * - ECO-4
     - What ``LOP`` reads during ``odu_rst_n`` was not bounded, and depends
       on the reset of the partition's alarm synchronizers.
     - unclear specification
     - The register map states that ``LOP`` reads 0xFFFF from at most three
       ``sys_clk`` and three ``ahb_clk`` cycles after ``odu_rst_n`` falls,
       since the interpreters hold every AU-4 in loss of pointer and the
       synchronizers are on ``sys_rst_n`` only, and that bits that were 0
       are latched.
     - workload: ``control_odu_reset``; alarms: ``lop_odu_reset``
   * - ECO-5
     - After ``sys_rst_n`` a standing loss of pointer is latched again some
       cycles after ``STATUS.SYS_RESET`` falls, and a short reset may not be
       seen at all.
     - unclear specification
     - The register map gives the bound (five ``sys_clk`` and three
       ``ahb_clk`` cycles, then one) and says that a reset shorter than two
       ``ahb_clk`` periods may latch nothing.
     - workload: ``control_sys_reset``; alarms: ``lop_sys_reset`` (within five ``sys_clk`` and three ``ahb_clk`` cycles); a short reset is not run
   * - ECO-6
     - No bound was given for a latch that a ``CFG`` write causes, nor for
       the latency from an interpreter's level to ``ahb_irq``.
     - unclear specification
     - Both bounds are stated (one frame and 100 cycles after the write;
       three ``sys_clk`` and five ``ahb_clk`` cycles to ``ahb_irq``).
     - alarms: ``lop_group_changes`` (read up to the bound); ``ahb_irq`` one cycle after ``IRQ_STATUS`` in ``control_lop_latches``
   * - ECO-7
     - Which bits a ``CFG`` write latches was not given for each field.
     - unclear specification
     - Only AU-4s that become or stop being group members restart, the first
       member keeps its pointer, and the other fields restart no
       interpreter.
     - alarms: ``lop_group_changes``, ``control_ahb_reset`` (BMP and ENABLE writes latch nothing)
   * - ECO-8
     - After ``ahb_rst_n`` the reset value of ``CFG`` can be merged with a
       write-back in the first transfers, so the channel may never see it.
     - unclear specification
     - The ``ahb_rst_n`` row says that no latch follows when ``CFG`` is
       written back with the same concatenation before the reset value has
       taken effect.
     - alarms: ``control_ahb_reset`` (the reset value takes channel 3's group apart and latches 0x1110); the write-back within 100 cycles is not run
   * - ECO-9
     - After a reset of the partition's domains, ``LOP_LATCH`` cannot be
       told from a loss of pointer in the received signal.
     - breaks function
     - No register is added, because the change keeps to the two registers
       specified. The register map says that the register does not tell the
       causes apart and that software which resets a domain clears
       ``LOP_LATCH`` after the stated times.
     - none, a limitation of the specification
   * - ECO-10
     - The outcome for group members while their group receives AU-AIS was
       not stated.
     - unclear specification
     - Each member's bit follows that member's ``LOP`` bit, as the
       interface's pointer rules set it.
     - network: ``network_lop_latches`` (a new loss of pointer of a group's first member latches its bit alone); AU-AIS on a whole group is not run
   * - ECO-11
     - One ``LOP`` enable per channel cannot mask a single AU-4 whose pointer
       comes and goes.
     - costs margin
     - Kept as specified, and stated in the register map as a limitation.
     - none, a limitation of the specification
   * - ECO-12
     - The ``ahb_rst_n`` row contradicted itself and counted transfers
       rather than cycles.
     - unclear specification
     - The row is given in cycles from the rise of ``ahb_hreadyout``.
     - alarms: ``lop_ahb_resets`` (seven resets, each with a different first transfer)

Results
-------

The bench runs below are the three runs of the testbench (workload, network
and alarms), all passing in ``signoff run signoff/dmap_top.toml --only
lock,design,bench`` on the RTL (runs/bench-2.rst).

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - id
     - covered by
     - result
   * - DR-1
     - sign-off crossings and constrained in both modes, scan shift simulation
     - crossings, constrained and sdc pass in both modes at both levels in
       the whole sign-off runs (channel-signoff-2, top-signoff-1); the scan
       shift simulation passes all 19 chains on the final netlists
       (own-checks-3)
   * - DR-2
     - workload run (``sys_rst_n`` and ``odu_rst_n`` alone, a COUNT read cut
       by ``sys_rst_n``, stopped ``sys_clk``) and alarms run (``ahb_rst_n``
       alone), each with configuration read back and an access in the first
       cycle after release
     - passes
   * - DR-3
     - workload run: odu reset alone, no stale counts, AU-AIS then NDF; the
       store's assertion
     - passes; the sign-off's bench build does not pass --assert, and a build
       of the earlier bench (runs/bench-1.rst) with ``--assert`` passed all its
       runs with the store's assertion in; the bench of three runs has not
       been built with ``--assert``
   * - DR-4
     - model study at FILTER_SHIFT 7 and THRESHOLD 15; network run with the
       raw-fill override
     - the study found the fill settling at 117 words after a reversal and
       the specification's margin was raised to 8 words; the network run
       passes
   * - DR-5
     - ``FIGURE fp_latency_cycles``
     - 5 cycles (limit 7)
   * - DR-6
     - flat insertion and skew script, sign-off slack at both corners
     - sys_clk insertion 2.214 to 2.509 ns and skew 0.295 ns over both
       levels (own-checks-3); sign-off hold +0.050 ns in the partition and
       +0.047 ns at the top at the fast corner; the flat timing script misses
       hold by 0.025 ns on one top input (``odu_sof_lane[0]``), open
   * - DR-7
     - network run with AU-4-4c and AU-4-16c under frequency offsets
     - passes
   * - DR-8
     - partition placement run
     - B_DOUT to capture flop slack +1.21 ns at placement (channel-place-1);
       the routed partition's worst setup is +1.024 ns at sign-off, so no
       store read path is below it (channel-signoff-2)
   * - DR-9
     - rail stacks moved off reserved tracks (pdn-rail-stacks), sign-off grid
       and lvs, rule script
     - three rails in four need a jog with this kit's TopVia1, not one. The
       longer jogs came within the Metal2 spacing of tie-cell pins (one M2.b
       marker in channel-signoff-1), so they now carry a placement blockage
       (channel-final-2). Grid and lvs pass at both levels, and the partition
       has no DRC marker (channel-signoff-2, top-signoff-1)
   * - DR-10
     - floorplan check of tracks, rule script on the routed database
     - tracks at 0.42 um from offset 0 pass the floorplan check; the rule
       script passes reserved tracks, clock trunks and padding on both final
       databases (own-checks-3)
   * - R2-1
     - network run: received AIS, LOP and OOF; alarms run: STM-16 LOF and
       ODU1 LOF from the start, stopped ODU2
     - passes
   * - R2-2
     - network run with AU-4-4c and AU-4-16c
     - passes
   * - R2-3
     - workload run: displaced and missing pulses
     - passes
   * - R2-4
     - workload run: stopped ``sys_clk`` with two reads
     - passes
   * - R2-5
     - ``xc_j0`` checked against the J0 byte in the workload run
     - passes

Findings during verification
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - case
     - finding
     - outcome
   * - V-1
     - The partition's event queue counts lost events up to 15 and sends the
       count as one event of counter 57 when it has room. Losses beyond 15
       before then are not counted, so the counter then reads low.
     - The interface states the limit (Event counters). The RTL is unchanged.
       The alarms run checks 3 and 5 lost events; the saturation itself is
       not reached by any run.
   * - V-2
     - ``STATUS.EVT_OVERFLOW`` and ``IRQ_STATUS`` bit 5 come only from the
       top's eight-entry queues, which cannot fill at the highest event
       rate, so they are never set in operation. Losses show only in
       counter 57.
     - The interface names the queue. Their overflow arms are the branches
       that coverage does not reach (runs/bench-2.rst).

Defects found before tape-out
-----------------------------

The defects below were found against the specification and the
recommendations that it names, after release 1.3 had been laid out. Each was
mended in the RTL of both tops (release 1.3's ``dmap_top`` and the top with
release 1.4's patch), and each has a test that fails before the mend and
passes after it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - case
     - defect
     - fix
     - covering test or run
   * - TO-1
     - The pointer interpreter departed from G.707 annex C: eight NDF
       enabled in a row did not give LOP, a new value was not counted as an
       invalid pointer, LOP was left on a single NDF, the concatenation
       indication needed an exact NDF, and a value taken by three equal
       pointers restarted the justification hold-off. Random pointer bytes
       from a failed upstream were taken as new pointers.
     - The interpreter decodes the events of annex C (NDF by majority,
       inv_point including every new_point but the third equal one) and
       follows its state diagram. The reference model's interpreter follows
       the same rules.
     - ``+test=pointers``, channels 0 to 2; ``make model-check``
   * - TO-2
     - While the ODU1 was out of frame the demapper delivered no client bytes
       and the STM-16 framer stayed in frame at its old place, so shifted
       bytes were written into the stores and taken for pointers with NDF.
     - The STM-16 framer is held out of frame while the ODU1 is out of frame,
       with AU-AIS on every AU-4, and searches for A1/A2 again afterwards.
     - ``+test=framing``, channel 3
   * - TO-3
     - After a short STM-16 OOF the interpreters resumed with the pointers
       that they held, although a pointer could have changed in the frames
       that were not read.
     - Every AU-4 in NORM finds its pointer again (three equal pointers or
       one NDF) before its payload is written.
     - ``+test=pointers``, channel 3
   * - TO-4
     - A frame start a few bytes late dropped the bytes of the earlier frame
       that shared the start word with the new FAS, so every ODU1 reframed.
     - The realigner keeps the earlier frame's rotation and positions for the
       groups ahead of the new FAS.
     - ``+test=alignment``
   * - TO-5
     - AU-AIS (and the hold of a displaced pulse or a change of group
       structure) could start between H1 and H2 of a pointer row, which sent
       a valid-looking pointer of all ones in H2.
     - One AU-AIS decision is taken for each pointer row, and a change of
       structure waits until the row has been sent.
     - ``+test=framing``, channels 0 to 3, and the monitor's check of every
       pointer row in every run
   * - TO-6
     - The link resets cleared flops that another domain samples at a moment
       unrelated to its clock, so a reset of one domain could end a counter
       read with the wrong data, set an interrupt with no event or count an
       event on another counter.
     - Each flop is cleared asynchronously only by its own domain's reset.
       The other domain's reset arrives as a synchronized level, and the
       handshakes are levels that a reset can only lower.
     - ``make check-rdc`` (reset-domain crossings of the RTL) and
       ``check-rdc-faults``
   * - TO-7
     - The documents treated a stopped ``sys_clk`` as an expected condition,
       but with ``sys_rst_n`` high and ODU2 words arriving the writer
       overtakes the reader.
     - The integration notes and the interface require ``sys_rst_n`` to be
       held low while ``sys_clk`` is stopped.
     - documents only
   * - TO-9
     - When an AU-4 that announced a decrement failed between its H1 and H3
       rounds, H3 carried 00 instead of the VC-4's bytes, and AU-AIS
       followed from the next round.
     - A decrement announced in the H1 round is read at H3 whatever the
       AU-4's state since, and a failed AU-4 keeps its read word until that
       read.
     - ``+test=decrement`` (fails on the RTL of clean-signoff-8, which has
       TO-1 to TO-7 mended)
   * - TO-11
     - After ``sys_rst_n`` alone, the configuration shadow beside each
       partition held its reset value until the AHB side sent ``CFG``
       again, and the partition passed that value to its odu side at once.
       Until the written value followed, a BMP or concatenated channel ran
       as AMP with no groups: a pointer pass in that window restarted every
       group member from loss of pointer, and a BMP client's JC bytes other
       than 00 were taken as a justification.
     - After ``sys_rst_n`` the partition passes nothing to its odu side
       until the AHB side has sent ``CFG`` again.
     - ``+test=workload``, ``control_sys_reset_train`` (1,620 pulses of
       ``sys_rst_n`` over five frames, a BMP client with JC 01)
   * - TO-12
     - Counter 56 did not follow the pointers with NDF enabled that the
       output sent. It missed a new pointer when the AU-4 failed (LOP,
       AU-AIS, LOF, a stall, ``ENABLE`` cleared or an end stop) between the
       AU-AIS snapshot of the row's H1 round and the head's state update,
       although the row went out whole with NDF. It counted a new pointer
       at that state update, 23 to 33 cycles before the H2 byte left, so a
       frame pulse elsewhere in that time, which discards the row, left it
       counted.
     - A new pointer with NDF is counted when the output loads its H2 byte,
       for every head in NEWPTR whose H1 round went out without AU-AIS,
       failed or not. A frame pulse elsewhere drops every pointer not yet
       counted, and a head that the pulse's hold stops in its H1 round
       counts none.
     - ``+test=ndf_failure`` (every AU-4 of the four channels loses its
       pointer on the eighth NDF in a row, the failure meeting each AU-4 at
       another cycle of its H1 round) and ``+test=ndf_restart`` (a second
       frame pulse elsewhere at each word around the pointer row that
       carries the new pointers after a first one); both compare counter 56
       with the pointers with NDF seen at the output

Each new run for TO-1 to TO-5, and the network run's check of an NDF in
LOP, fails on the RTL of release 1.3 and passes on the mended RTL, and the
crossing check reports 298 unsafe crossings on the RTL of release 1.3 and
none on the mended RTL (runs/repairs-1.rst). The decrement run fails on
the RTL of clean-signoff-8 with H3 bytes of 00 on seven AU-4s and passes
on the mended RTL (runs/clean-signoff-9.rst). The workload run's pulse
train fails on the RTL of clean-signoff-9, where ``LOP`` of channel 2 reads
0x3330 during the pulses and channel 0 latches OOF, and passes on the mended
RTL (runs/clean-signoff-10.rst). The ndf_failure run fails on the RTL of
clean-signoff-11, where counter 56 reads 112, 115, 123 and 110 for 120, 126,
126 and 115 rows sent on channels 0 to 3, and passes on the mended RTL
(runs/clean-signoff-12.rst). The ndf_restart run fails on the RTL of
clean-signoff-12, where counter 56 reads 170, 171, 170 and 167 for 46, 45,
40 and 42 pointers with NDF sent, and passes on the mended RTL
(runs/clean-signoff-13.rst).

Found while these defects were mended, and not mended:

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - case
     - finding
     - outcome
   * - TO-8
     - More than 16 filler bytes between a frame's last byte and a late
       frame start are counted into the payload columns of a frame that is
       not there and delivered to the tributaries.
     - Open. The bench's late starts carry 1 to 16 filler bytes.
   * - TO-10
     - The fill sample stands up to 4 words below 64 just after a store
       start (seen in the bench runs), so the reset value of ``THRESHOLD``
       can justify without a rate offset.
     - The interface states the 4 words (Pointer generation and the elastic
       store). The RTL is unchanged.
