Own checks on the final levels
==============================

The project's own checks ran on two sets of final databases, with two
threads. Both levels were still being rebuilt in the normal build root at
the time, so each set was first copied to ``build/checks2`` and the checks
read the copies through ``CHANNEL_DIR``, ``TOP_DIR`` and ``RULES_FILE``.

=====  ===================================================  ==============================================
set    partition                                            top
=====  ===================================================  ==============================================
A      final database of channel-final-1                    second final database of the top, built in a
                                                            development build root on that partition's views
B      second final database (port buffers, clock rule      none
       applied), from ``build/dmap_channel``
=====  ===================================================  ==============================================

Results
-------

==================  ======  ==========================================================================
check               set     result
==================  ======  ==========================================================================
check-rules         A, top  FAIL: reserved tracks and padding pass (3,163 cells), 9 trunk shapes on
                            Metal3 on 3 trunks, 0 under width or spacing
check-rules         A       FAIL: reserved tracks pass, 1,760 trunk segments at 0.20 um, 1 padding miss
check-rules         B       FAIL: reserved tracks and padding pass (6,649 cells), 6 trunk shapes on
                            Metal3 on 2 trunks, 0 under width or spacing
check-x             A       PASS: RTL, synthesized and final netlists, 8 of 8 outputs each
check-x             B       PASS: the partition's final netlist under the top's synthesized one, 8 of 8
check-scan          A       PASS: partition 4 of 4 chains, top 19 of 19 (24,279 scan flops)
check-scan          B       PASS: partition 4 of 4 chains (5,469 scan flops)
check-flat-timing   A       FAIL: func slow setup -0.498 ns, fast hold -0.002 ns, 4 drivers without
                            parasitics
check-clock         A       FAIL: insertion 2.485 ns and skew 0.334 ns pass, 4 drivers without
                            parasitics
check-ir            none    FAIL: neither level has a sign-off report with an ir drop
check_floorplan     A, B    PASS at the final stage, 9 of 9 on the top (A) and on the partition (B)
==================  ======  ==========================================================================

Rules
~~~~~

The first partition's trunks are at the layers' default width, because its
clock rule was created with the wrong ``create_ndr`` syntax (see the record
"Own checks of the routed levels"), and its one padding miss is an antenna
diode that the ECO placed against a scan flop::

  FAIL clock_trunks: 4519 findings, 431 nets above the leaf buffers, 1760 segments held
   to the rule; 0 unrouted, 241 shapes off Metal4 and Metal5, 1760 under width, 2518 under spacing
  FAIL padding: 1 findings, 6649 listed cells, 1 free site each side
    dm_evt_index\[0\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) at 806.880 234.360 has ANTENNA_16 on its east side

The second partition has the rule on every trunk and is left with two
Metal3 runs::

  FAIL clock_trunks: 6 findings, 429 nets above the leaf buffers, 1852 segments held to the rule;
   0 unrouted, 6 shapes off Metal4 and Metal5, 0 under width, 0 under spacing
    odu_clk_tap4_delay1_out11806 wire Metal3 966.620 410.240 to 972.100 410.440 is off Metal4 and Metal5 away from its pins

The top is left with Metal3 runs on three trunks (``sys_clk_trunk2_out``,
``sys_clk_trunk8_out`` and ``odu_clk_tap1_branch1_delay2_out7085``)::

  FAIL clock_trunks: 9 findings, 316 nets above the leaf buffers, 1056 segments held to the rule;
   0 unrouted, 9 shapes off Metal4 and Metal5, 0 under width, 0 under spacing
    sys_clk_trunk2_out wire Metal3 1952.060 2891.180 to 1955.620 2891.380 is off Metal4 and Metal5 away from its pins

The top's first final database, an hour earlier, had 280 such shapes on 47
trunks and 5 trunk segments 0.375 um from vias of other nets.

Scan and four-state
~~~~~~~~~~~~~~~~~~~

Every chain shifts in exactly as many cycles as it has scan flops, and
every flop is on the clock and in the copy that its chain stands for::

  PASS chain 15: latency 1264 cycles, 1264 scan flops, sys_clk in u_channel3
  PASS chain 16: latency 630 cycles, 630 scan flops, odu_clk
  PASS chain 17: latency 1038 cycles, 1038 scan flops, sys_clk
  PASS chain 18: latency 735 cycles, 735 scan flops, ahb_clk
  scan chains: 19 passed, 0 failed, 1631 shift cycles

The four-state check found every output known from 196.3 ns on, in every
sample of every run (2,490 ahb_clk and 5,163 sys_clk samples in each
netlist run).

Flat timing and clock
~~~~~~~~~~~~~~~~~~~~~

Both flat checks fail in every session on four loaded drivers without
parasitics, the first partition's ``evt_amount[1]`` flops, which it joins
to ``scan_out[3]`` by an ``assign``. The second partition has a port buffer
there instead. The figures below rest on estimated wires for those four
nets.

==============  =========  =========  ==============================================================
mode, corner    setup      hold       worst path
==============  =========  =========  ==============================================================
func slow       -0.498 ns  0.117 ns   setup ``u_regs.phase_address[0]`` to ``ahb_hrdata[17]``
func fast       2.435 ns   -0.002 ns  hold ``u_channel1/u_interpreter.decode_value[1]`` to
                                      ``ring_last[10]/SCD``
shift slow      5.526 ns   0.117 ns
shift fast      8.136 ns   -0.002 ns  the same hold path in ``u_channel0``
==============  =========  =========  ==============================================================

The setup miss is the top's own AHB read data (TNS -0.765 ns). The hold
miss is a path inside the partition, which the partition's own sign-off
passed with 0.032 ns. Every path across the partition pins has at least
0.477 ns of setup and 0.044 ns of hold::

  sys_clk sinks: 1038 top registers, 10112 partition registers, 8 partition macro pins, 2 top macro pins
  latest   2.485 ns at u_channel0/u_reader.capture_even[0]$_DFF_P_/CLK
  earliest 2.151 ns at u_channel1/u_generator.filter_table[120]$_DFFE_PN0P_/CLK
  PASS sys_clk insertion 2.485 ns, limit 5.1 ns
  PASS sys_clk skew 0.334 ns, limit 0.6 ns

On the top's first final database the checks failed on 40 more drivers,
all of them clock trunks of the top (``ahb_clk_tap1``, ``ahb_clk_trunk10``
and 38 more). Their nets were in the parasitics, but each net's resistor
network fell into two to five parts that did not meet, so OpenSTA could
not annotate the driver. The second final database has no such net, and
neither partition has one.

IR drop
~~~~~~~

No level has a sign-off report with the ir check. The partition's first
whole run (channel-signoff-1) did not build its bench, so its ir check has
no figure, and the top has no run::

  FAIL ir: build/signoff/dmap_channel-1/report.json: the ir check (error) gives no drop,
   run: the bench does not build: ...
  FAIL ir: build/signoff/dmap_top/report.json: [Errno 2] No such file or directory

Fixes to the checks
-------------------

==================  ============================================  ==========================================
check               what went wrong                               fix
==================  ============================================  ==========================================
check_floorplan     the routing check called ``getShapes`` on a   the wire is read with ``dbWireDecoder``,
                    routed wire, which the Tcl interface does     vias' metal included, and the checks of
                    not have (``could not run: Invalid            the placed level run at every later stage
                    method``)
check_floorplan     the chain check stopped at the hold repair's  delay cells count as repeaters, as
                    delay cells behind ``scan_in`` (5,473         buffers did, and fill cells as free sites
                    problems), and padding counted fill cells
scan shift          the parser stopped on fill cells, which have  an instance without connections is read
                    no pins (``FILLER_0_0 has a connection by
                    order``)
scan shift          nothing held a chain to its domain or copy    each flop's clock is traced to a port,
                                                                  through buffers, delay cells and gates
check-x,            netlists only written from a database, and    ``SCAN_STAGE=final`` reads each level's
check-scan          targets that rebuilt synthesis or placement   ``final.v``, and no check target depends
                    before they ran                               on a flow target
check-rules         the level paths and the rules file were       ``CHANNEL_DIR``, ``TOP_DIR`` and
                    fixed to the build root, and the rules were   ``RULES_FILE``, and the rules are read as
                    rebuilt before the check                      they stand
check-ir            a report whose ir check gives no drop failed  it fails with the check's first item, for
                    as a missing figure, and only the first bad   each bad report
                    report was named
flat checks         a driver without parasitics ended the         the check still fails, after its figures
                    session before any figure                     and the list of those drivers
==================  ============================================  ==========================================

Checks seen to fail
-------------------

================================  ======================================  =============================================
check                             bad input                               result
================================  ======================================  =============================================
check_floorplan routing           a TopMetal1 wire on ``scan_in[0]`` in   ``signal net scan_in[0] is routed above
                                  a copy of the final partition           Metal5``
scan shift, enable                chain 2's middle flop with SCE tied     ``FAIL chain 2: pattern not seen, scan_out
                                  low                                     never known, 1264 scan flops``
scan shift, clock                 the same flop moved to chain 0's clock  ``FAIL chain 2: 1 of 1264 scan flops are not
                                  net                                     sys_clk flops of dmap_channel itself``
scan shift, missing               no netlist                              ``FAIL netlist: ... is missing``
check-ir, no_drop                 an ir check that could not run          ``FAIL ir: ... the ir check (error) gives no
                                                                          drop``
flat checks                       the first partition's ``assign`` and    ``FAIL func slow: 44 loaded drivers have no
                                  the first top's split trunk networks    parasitics``
flat checks, missing              no top netlist                          ``FAIL func slow: TOP_NETLIST is not set or
                                                                          does not exist``
check-rules, missing              no top database                         ``FAIL inputs: ODB is not set or does not
                                                                          exist``
================================  ======================================  =============================================

The older cases gave the same outcome as before. ``check-floorplan-faults``
caught 12 of 12 (the eleven of the placed partition and the new one),
``check-rules-faults`` 6 of 6 on the first final partition,
``check-x-faults`` 4 of 4, and ``check-ir-faults`` passed the reports within
the shares and caught the five bad ones.

make signoff
------------

``make signoff`` runs nine steps: ``make all``, ``signoff run`` whole on
dmap_channel and then on dmap_top (``--out build/signoff/NAME``), and the
six checks on the normal build root. Each step's log and verdict go to
``build/signoff/make-signoff``, and the summary at the end fails when any
step failed. A sign-off run passes only on ``SIGNOFF PASS``, since
``SIGNOFF OPEN`` exits 0. After a failed build the other steps are not run,
and they fail. The steps call make through ``SUBMAKE``, so ``make -n
signoff`` lists them and starts nothing, and ``make -n all`` lists the
build itself.

It was not run end to end, because both levels were being rebuilt in the
same build root. ``make -n signoff`` listed the nine steps. The summary was
tried with stand-in commands in place of the steps: all passing (9 of 9,
exit 0), a failed build (0 of 9, each later step "not run after the failed
build") and both sign-off runs ending in ``SIGNOFF OPEN`` (7 of 9, exit 1).

Not run
-------

The checks of both levels together did not run on the second partition,
because no top had been built on it yet. check-ir had no report to read,
so it fails until ``make signoff`` (or whole sign-off runs with those
``--out`` folders) writes both. ``make all`` builds the top to its GDS, and
not to a LEF or Liberty view of its own.
