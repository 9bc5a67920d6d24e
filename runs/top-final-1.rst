dmap_top to the final database
==============================

``make final LEVEL=dmap_top THREADS=4`` built the top from synthesis to GDS
in the normal build root on the partition's second routed views, whose
slow model gives 1.358 ns of ``sys_clk`` and 1.810 ns of ``odu_clk`` tree
(``max_clock_tree_path``). Make rebuilt none of the partition's stages. The
settings are those of top-cts-1 and top-grt-1: repeated trunks, fixed
repeaters on the upper partitions' south pins, detours after every
legalisation, a placement density of 0.45 and Metal2 derated by 0.35 at
global route.

Stages
------

Slow and fast corners, 5% derates. Placement, tree and global route are
timed on estimated or global-route wires, the routed database on its
extracted parasitics (nominal rules, capacitance times 1.12 slow and 0.88
fast).

========  ========  ========  ========  =========  ========  ========  =======
stage     sys_clk   odu_clk   ahb_clk   TNS (ns)   hold      overflow  minutes
========  ========  ========  ========  =========  ========  ========  =======
place     +0.339    +0.460    +0.677    0.000      -0.408    0         2.6
cts       +0.299    +0.428    +0.602    0.000      +0.081    --        2.7
grt       +0.591    +0.940    +1.089    0.000      +0.087    0         1.8
route     -0.297    +1.413    +0.756    -0.667     +0.008    --        6.6
final     see top-signoff-1                                            8
========  ========  ========  ========  =========  ========  ========  =======

Detailed routing ended with no marker (7,353, 2,458, 1,926, 16, 0) and
1,538,994 um of signal wire. The clock rule was on 343 trunks, which the
global route stage routed alone.

The ECO
-------

``flow/dmap_top/eco.tcl`` read the routed database with::

  misses: setup 3 hold 0 shift_hold 0 slew 11 capacitance 1 fanout 0
  [INFO ANT-0002] Found 95 net violations.

The three setup misses were one ``sys_clk`` path in the event queue of
channel 3 (-0.297 ns, a ``sg13g2_nand3_1`` with 2.16 ns on a long net).
The round repairs slew, capacitance and setup (with 0.4 ns to spare,
since the AHB read path read 0.43 ns worse at sign-off than in the ECO in
a trial) and hold, swaps buffers still over their capacitance limit two
sizes up (``input6301``, a ``sg13g2_buf_1`` port buffer), and routes the
changed nets once, with the trunks held::

  misses: setup 0 hold 0 shift_hold 0 slew 6 capacitance 0 fanout 0
  [INFO ANT-0002] Found 99 net violations.

Antenna repair is left out of the ECO. Each order that was tried stopped
the router in this session:

============================================  ==================================
order                                         outcome
============================================  ==================================
route, repair, route again (trunks held)      ``vector<bool>::_M_fill_insert``
                                              in the second run's third
                                              iteration, also with the access
                                              points cleared
as above, trunks held and released per run    ``DRT-0053 updateGCWorker cannot
                                              find frNet``
repair on the routed wires, then one route    ``DRT-1231 Pin
                                              xc_data[37]$_DFF_PN0_/SCD does
                                              not have access point``, with and
                                              without placing the neighbours
                                              again
plain ``detailed_route`` as in the partition  3 clock-rule spacing markers on a
(first trial build)                           ``sys_clk`` trunk, 8 antenna nets
============================================  ==================================

In the trial build on the first partition views, route, repair and route
again in one session ran through three rounds and left 3 antenna nets
(94, 7, 2, 3). The 99 nets left here are 95 signal nets on the channels'
long runs, 2 nets between fixed repeaters and 2 clock trunks
(``sys_clk_tap2_out`` lost its diode, which the trunks cannot take in the
ECO). They stand as a failure of the antenna check.

Clock trees
-----------

Slow corner, extracted, without derates, partition pins counted with the
model's latency:

=========  =====  ===============  =========  ======
clock      sinks  insertion (ns)   mean (ns)  spread
=========  =====  ===============  =========  ======
sys_clk    1,044  2.299 to 2.464   2.380      0.166
odu_clk    634    2.652 to 2.851   2.796      0.199
ahb_clk    735    2.398 to 2.581   2.466      0.183
=========  =====  ===============  =========  ======

Flat, over both levels' final netlists and parasitics (``make
check-clock``, slow corner)::

  sys_clk sinks: 1038 top registers, 10112 partition registers, 8 partition macro pins, 2 top macro pins
  latest   2.509 ns at u_channel0/u_generator.g_wptr_sync[78].u_sync.stage1$_DFF_PN0_/CLK
  earliest 2.214 ns at u_channel3/u_generator.filter_e[6]$_DFF_P_/CLK
  PASS sys_clk insertion 2.509 ns, limit 5.1 ns
  PASS sys_clk skew 0.295 ns, limit 0.6 ns

The counter macros' ``A_CLK`` pins hang on leaves of the north tap beside
their flops, and no useful skew is used.

The rule script on this database (``scripts/rules/check.tcl``)::

  PASS reserved_tracks: 29770 Metal5 shapes, every 1.680 um from 0.000
  PASS clock_trunks: 343 nets above the leaf buffers, 1228 segments held to the rule; 0 unrouted, 0 shapes off Metal4 and Metal5, 0 under width, 0 under spacing
  PASS padding: 3163 listed cells, 1 free site each side

Not checked here
----------------

Flat timing across both levels (the checks' own script) was not run by
this record.
