dmap_channel, third sign-off run: SIGNOFF PASS
=============================================

Build
  ``make all THREADS=8`` from a build folder that a ``make all
  THREADS=12`` at ba6f7e9 had filled on a new machine (every stage run
  from synthesis of the frozen RTL), with the change of 5d4bd48 in the
  working tree: the partition was rebuilt from its clock tree stage. The
  flow files of that tree are those of 5d4bd48, whose stage hashes the
  build kept. The partition's database, GDS and views were copied to a
  folder of their own before the run.

Run
  ``signoff run signoff/dmap_channel.toml -D build=FOLDER --out FOLDER -j 8
  --record``, 54 minutes, 48 of them in the kit's DRC deck. It wrote the
  partition's figures to runs/signoff.csv. Verdict::

    SIGNOFF PASS dmap_channel: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Timing, slow corner with 1.12 times the extracted capacitance, fast corner
with 0.88 times, 5% derates:

=====  ======  ===========  ==========
mode   corner  setup (ns)   hold (ns)
=====  ======  ===========  ==========
func   slow    0.987        0.260
func   typ     2.182        0.142
func   fast    2.454        0.076
shift  slow    5.353        0.260
shift  typ     7.137        0.142
shift  fast    8.099        0.076
=====  ======  ===========  ==========

Worst setup: ``u_store.u_store_odd/B_DOUT[0]`` to
``u_reader.capture_odd[0]``; worst hold: ``u_writer.bank_bytes[138]`` at
the fast corner. Hold is +0.076 ns against +0.050 ns in channel-signoff-2.

Other figures: antenna 0 nets (1 net in the rebuild of ba6f7e9 before the
front buffers, runs/trunk-front-1.rst); DRC 0 markers over 862 rules
(density not checked, the sign-off's default); LVS, routing (no opens),
grid, IR, electrical, clocks, crossings, equivalence and the RTL
comparison passed; mutants 90% over all modules (27 of 30) and 85% in
control logic (17 of 20); power 44.7 mW; 21,767 cells from synthesis,
cell area 594,728 um2 in a die of 2,013,180 um2 (goal at most 2,045,000).
Clock tree in the cts log: odu_clk insertion 1.724 to 2.083 ns, sys_clk
1.211 to 1.449 ns.

This run is not the clean ``make signoff`` of a fresh checkout that the
release needs; it was made from the cache of the build above.
