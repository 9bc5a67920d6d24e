dmap_top, first sign-off run
============================

``signoff run signoff/dmap_top.toml --out build/signoff/dmap_top-1 -j 4``
on the final database and GDS of top-final-1, with the partition's views of
channel-final-2, took about 62 minutes (DRC 60 minutes, beside which the
other checks ran). Verdict::

  SIGNOFF FAIL dmap_top (not signed off): failed: gatesim, structure,
  antenna, drc, clocks, electrical, levels, record

Timing, slow corner with 1.12 times the extracted capacitance, fast corner
with 0.88 times, 5% derates, the partitions by their timing models:

=====  ======  ===========  ==========
mode   corner  setup (ns)   hold (ns)
=====  ======  ===========  ==========
func   slow    0.702        0.255
func   typ     2.106        0.134
func   fast    2.513        0.047
shift  slow    6.722        0.255
shift  typ     7.860        0.134
shift  fast    8.483        0.047
=====  ======  ===========  ==========

Placement, macros, grid, routing (0 opens of 14,108 nets, 0 violations),
LVS, crossings, equivalence, the RTL comparison, corners, parasitics,
slack, the constraint checks, coverage (98.7% of lines, 97.4% of
branches) and the mutant draws (27 of 30 and 16 of 20) passed. Power is
201.9 mW on the workload at the typical corner with 100% of 45,992 pins
annotated, and the drop is 0.281% on VDD and 0.272% on VSS (limit 1% at
the top). The clock latency is 2.796 ns and the skew 0.199 ns over the
top's own registers. All levels together hold 88,578 logic cells and
flops.

What failed
-----------

==========  ====================================================================
check       item
==========  ====================================================================
gatesim     every run from seeds 1 to 3 and from all ones, on the synthesized
            and the final netlist: ``opu1_demapper.sv:352`` fired at 5 ns in a
            partition's RTL. The gate-level runs simulate the partitions as RTL
            from random start states, and the assertions sampled registers that
            the reset had not yet reached, the synchronized reset among them.
structure   11 AHB inputs that no register reads (``ahb_htrans[0]`` and unused
            bits of ``ahb_hwdata``)
antenna     99 nets over the ratio of 200, up to 821.7 (``net4353`` on
            Metal4), on the channels' long runs; the top's ECO has no
            antenna repair (top-final-1)
drc         ``rule/M1.b``: 136 markers, from (1,045.47, 4,918.08) down the
            north band
clocks      clock slew 172.4 ps (limit 150 ps) at the typical corner on 5 of
            2,403 pins, ``u_regs.config_register[69]`` and its neighbours
electrical  capacitance 317.7 fF (limit 300 fF) on ``rx_data[72]``, a top flop
            that drives the channel 3 partition
levels      the partition's run read at the time (channel-signoff-2's first
            run) failed on mutants
record      no row for dmap_top in runs/signoff.csv
==========  ====================================================================

Fixes made since
----------------

The assertions in the demapper, the framer and the store now wait for the
odu reset port, which the bench holds low from the start. With that RTL,
``signoff run signoff/dmap_top.toml --only lock,design,bench,gatesim``
was run again (lead-gatesim-top). The configuration now lists the unread
AHB inputs under ``[[allow]]`` with the reason. The partition's draw now
passes with the bench's new cases (27 of 30). The antenna, M1.b, slew and
capacitance items need layout work at the top and are open in
signoff/pending.

Own checks on this database
---------------------------

The rule script passed on the final database (reserved tracks, 343 trunks
held to the clock rule, padding of 3,163 listed cells), and the flat
``sys_clk`` check over both levels read 2.509 ns of insertion and 0.295 ns
of skew (limits 5.1 and 0.6 ns), see top-final-1.

Layout causes found since
-------------------------

The layout items were traced after the run and the top's scripts changed.
The build above was not made again, because the partition's final stage
and RTL have changed since its views were written, and make would rebuild
the partition first. The changes were tried in the top's own build root on
the first routed partition's views (``signoff run`` with ``--only`` on a
copy of the configuration that names that build):

============  ==========================================  ===========  ===========
item          cause and change                            this run     trial
============  ==========================================  ===========  ===========
M1.b          the top cut its rows at the counter         136          0
              macros' edges with no halo, so the Metal1
              rails ended 0.06 um from the macros' own
              Metal1; rows now stop a halo (40 um) short
              of them, and the partitions keep rows cut
              at their edges
antenna       the global router's repair sees only its    99 nets      18 nets
              guides; a diode now goes in at every load
              of a net longer than 200 um at the tree
              stage (3,800 diodes). The rest are loads
              that repair added after that
capacitance   repair left a flop on a long net over       317.7 fF     314.4 fF
              the limit; the ECO now also buffers any
              driver over the limit, but the trial's
              flop read under it in the ECO and 5%
              over it at sign-off
clock slew    a leaf buffer of the ``ahb_clk`` tree       172.4 ps     passed
              700 um from its sinks after legalisation;
              not seen in the trial
============  ==========================================  ===========  ===========

In the trial, slack, clocks, routing and placement passed. Its DRC found
no M1.b marker and 4 of M2.b, one in each copy of the first routed
partition at the place that channel-final-1 left, and one of the kit's
six rule decks was killed (exit -9) after 116 minutes, so the trial's DRC
is partial. The three changes are in ``flow/dmap_top/floorplan.tcl``,
``clock.tcl`` and ``eco.tcl``, and none of them is in the database that
this run judged.
