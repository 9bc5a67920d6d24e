Antenna protection of the hardened blocks' nets, and the strict GDS count
========================================================================

Counted on the GDS with the metal and gates inside the memories, the
routed partition of 17566e3 broke the kit's cumulative metal rule on the
address inputs of its even store memory, although ``check_antennas`` (the
flow's and the sign-off's) and the kit's own antenna deck pass it. The
kit's deck gives a net its diode limit (20,000) as soon as any diffusion
joins it on any layer, so a gate whose wire reaches its driver only
through a higher metal passes; ``check_antennas`` reads the memory's
abstract, which leaves out the wire and gates behind its pins. Both
levels now give each memory and partition input a diode beside it and
each gate that a block output drives a diode beside it, the project has a
check that counts the rule the strict way, and the final stage repairs
terminals that a routing session leaves off a wire.

The check
---------

``make check-antenna-gds`` (scripts/antenna/gds_check.sh) writes a copy of
the kit's antenna deck into the build folder with two changes: no net is
taken to carry a protection diode, and each layer's ratio is zero for a
gate that a diffusion joins through that layer or those below it, counted
otherwise. It runs the copy with KLayout on each level's ``final.gds``,
lists each marked gate once (first layer over the rule, highest
cumulative figure, and the instance that holds it), and fails on any
marker, except that a gate whose cumulative metal figure is over the
rule's 200 and at most 220 is listed and stands. It fails when KLayout
stops, when the deck's four changes cannot be found, or when the report
cannot be read or lacks a metal or via rule.

``make check-antenna-gds-faults`` (in ``make test``) writes three GDS cases
(tests/cases/antenna/strict_gate.py): a gate whose Metal1 wire (figure
300.4) reaches its driver only through Metal2 is caught, on Metal1 and
every layer above; the kit's own deck passes that case (0 markers, run
by hand). With the driver joined on Metal1 the check passes; a figure of
210.5 passes as standing; a missing GDS fails. The first runs of the check
on the partition failed because KLayout takes a relative report path from
the layout's folder and did not write the report; the check failed on
the missing report, and it now passes absolute paths.

Runs on the partition
---------------------

Each on ``build/dmap_channel/final.gds``, KLayout with 6 or 8 threads,
774 to 876 s.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - build
     - marked gates (over 220)
     - where
   * - 17566e3's flow (``make all THREADS=8`` in a clean clone; the
       partition only)
     - 14 (8), highest 269.6
     - all inside ``u_store.u_store_even``, first over on Metal3 (4) or
       Metal4 (10); the eight over 220 are two gates each of four address
       and clock inputs
   * - diodes beside every memory and partition pin, legalised from the
       pin's place (a probe GDS streamed from that build's DEF)
     - 4 (2), highest 268.1
     - ``u_store_odd`` and ``u_store_even``, first over on Metal3: the
       legaliser had left the diodes 60 um (median) to 245 um from their
       pins, and their nets joined them through Metal4 or Metal5
   * - memory diodes on a free site of the nearest row outside the
       40 um halo, up to eight diode widths aside (94d6b6f)
     - 4 (2), highest 254.1
     - two gates of ``u_store_even`` at 254.1, first over on Metal4: the
       diode of ``A_ADDR[5]`` stood 17 um beside the pin and the route
       joined it by Metal5 from the Metal4 wire that runs up to the pin;
       two gates of ``hold12071`` (a delay cell that the final stage's hold
       repair put on a 180 um net) at 200.6
   * - level with the pin first in the four nearest rows, then aside
       (59ff5b1)
     - 0
     - the check passed (886 s); the layout broke three of the memory's
       electrical limits at the final extraction, below
   * - every block diode on a free site beside its pin, a gate's diode in
       its gate's row or the nearest ones (1e98d51, the build of this
       record)
     - 0
     - the check passed (838 s, 4 threads); no slew or capacitance
       violator at the final extraction (OpenSTA by hand)

On 59ff5b1's layout, with the final stage's extracted parasitics (read
with OpenSTA by hand, not a sign-off run), ``u_store_even/B_MEN`` had a
0.65 ns edge (limit 0.60) and ``B_DOUT[19]`` and ``B_DOUT[20]`` drove 0.07
and 0.08 pF (limit 0.06). The diode of the flop that ``B_DOUT[19]`` loads
stood 183 um from it, since those diodes were still placed at their gates
and moved by the legaliser, and the net of ``B_MEN`` carried two diodes
116 and 123 um from the pin, where no free site had been found within
eight diode widths. That build's whole sign-off run was stopped before its
electrical group. The search now takes up to sixteen diode widths in six
rows, and gates' diodes take a free site in their own row or the nearest
ones; seven of those sites, in one row, were rejected by the legaliser's
check, and those diodes are legalised again from there.

Terminals left off a wire
-------------------------

With the diodes, the final stage of one partition build stopped at the
final extraction on one open terminal: ``net12037``, from ``hold12041`` to
the even store's ``A_DIN[18]``. The route stage had reached the pin; the
final stage's ECO left a Metal2 spacing marker at it, and the antenna
session that routed the net again left the memory pin off its new wire
and reported nothing. Routed again from the route stage's database in a
scratch session:

- as the antenna session does it: pin left off, also with guides over the
  net's span on every routing layer, also with the two nets of the pins
  beside it routed again with it (all three then lost their pins);
- with the route stage's guides and no global route: reached;
- in the antenna session without ``repair_antennas``, with the guides over
  the span: reached.

So the final stage now runs the extraction's open-terminal check after
the ECO and after each antenna session (on scratch parasitics), the next
antenna session routes the named nets again with guides over each net's
span, and it runs the global router's antenna repair only where a net
breaks the rule. In the next build the ECO's route left 16 markers, the
first antenna session (with repair, 4 nets over the rule) routed them
again and left 7 terminals open, the second (no repair) reached 6 of
them, and the seventh, ``u_writer.bank_bytes[683]``, was not found by
its OpenSTA name and stayed open to the final extraction; the sessions
now find a net by the router's, OpenSTA's or the database's form of its
name (a203ad1).

The build of this record
------------------------

``make channel THREADS=12`` at 1e98d51 from the tree stage's database.
Synthesis to the clock tree ran with ``make all THREADS=8`` at 17566e3 in
a clean clone and were copied in, since their inputs are unchanged (make
reran nothing before the route stage's global route); the stages from the
global route on ran with ``THREADS`` 12. The route stage: setup +1.024 ns, hold
-0.095 ns before the final stage, which repaired hold and left no miss at
its estimate (``misses: setup 0 hold 0 shift_hold 0 slew 0 capacitance 0
fanout 0``). No open terminal after the ECO or after either antenna
session, and no router violation left. 682 block diodes, every one on a
free site beside its pin (632 at memory inputs, 50 at gates that memory
outputs drive); seven gate diodes were rejected by the legaliser's check
and legalised again. runs/dmap_channel-final.png is this layout.

``make check-antenna-gds CHECK_LEVELS=dmap_channel``::

  antenna dmap_channel: KLayout ran 838 s
  antenna dmap_channel: 31 rules, 0 markers
  PASS antenna dmap_channel: no marker

Sign-off
--------

``signoff run signoff/dmap_channel.toml --out build/signoff/dmap_channel
-j 10 --record`` at 1e98d51 was still running when this record was
written (after about 5,400 s): 27 groups had passed (lock, design, size,
structure, equiv, crossings, placement, antenna, lvs, parasitics,
electrical, slack, corners, grid, bench, macros, gatesim, clocks,
constrained, exceptions, sdc, coverage, routing, power, ir, mutants at
4,846 s, rtl), none had failed, and DRC's extra rules were still running;
so this layout has no SIGNOFF PASS on record. The partition's figures in the
README stay clean-signoff-10's.

The top with this partition
---------------------------

``make top THREADS=5`` at 1e98d51 after the partition's views (about an
hour beside the partition's sign-off run): 981 block diodes on 984 pins,
753 of them on a free site beside their pin (the memories' pins and the
gates that the memories and partitions drive; a partition pin's diode is
still placed at the pin and legalised). The route stage gave setup
+0.193 ns and hold -0.004 ns before the final stage, whose estimate left
one capacitance miss; no open terminal after the ECO or either antenna
session (the first session found 75 nets over the rule), and no router
violation left. Its whole sign-off run, own checks and hand-off were not
run: the session's time ran out. ``make check-antenna-gds
CHECK_LEVELS=dmap_top`` was started on its GDS (92 MB) with 8 threads and
had not ended when this record was written.

Not run
-------

The top's sign-off, own checks and hand-off with this partition: the
README's top figures and hand-off stay clean-signoff-10's, for the
partition of 806f814. ``make signoff`` and ``make eco`` were
not run; release 1.4's ECO top does not route (runs/eco-2.rst). The own
checks other than the strict antenna check were not run on this partition.
