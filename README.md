# Choibalsan-DMAP

Choibalsan-DMAP is a four-channel ODU1-to-STM-16 demapper with AU-4 pointer
processing, in IHP SG13G2 at 103.68 MHz. It takes the ODU2 from the chip's
OTU2 deframer, drops its four ODU1 tributaries, recovers the STM-16 in each,
moves the 64 AU-4s onto the system timing through elastic stores and
regenerated pointers, and hands the four STM-16 signals to the SDH
cross-connect as one 96-bit telecom bus. The partition `dmap_channel`
handles one ODU1 and is hardened once and placed four times in the top
`dmap_top`.

<img src="runs/dmap_top-final.png" alt="dmap_top routed" width="220">
<img src="runs/dmap_channel-final.png" alt="dmap_channel routed" width="360">

The released state is release 1.3 (commit eb68217), signed off at both
levels by clean-signoff-7. Since then the defects found before tape-out
(doc/design_review.rst, TO-1 to TO-7, TO-9, TO-11 and TO-12) have been
mended in the RTL of both tops, the partition has a diode beside each
input of its memories and each gate that a memory output drives, and both
levels were laid out again by clean-signoff-13: the partition at 67948d0,
release 1.3's top `dmap_top` and the top with release 1.4's patch at
630cda2. The patched top adds the loss-of-pointer interrupt
(`LOP_LATCH`, `ALARM_ENABLE`) and is synthesized from the patched RTL and
laid out in full beside the same partition. The partition and `dmap_top`
are signed off; the patched top's whole run passed as well, so every level is signed off. No release run has been made
on that build, so it is not yet a declared release. The specification is
in doc/ (plan.rst, interface.rst, constraints.rst, registers.rst,
design_review.rst), the chip team's notes in doc/integration.rst, the
release history in doc/releases.rst, and runs/ records every run that
decided something.

## Targets and results

Every figure comes from clean-signoff-13 (runs/clean-signoff-13.rst).
`make signoff THREADS=5 SIGNOFF_JOBS=4` on a clean checkout of 67948d0
built the partition, made its whole run with `--record` and ran the own
checks. Its build of the patched top missed setup on the AHB read path,
so both tops' final stages were built again at 630cda2, which mends the
ECO round's repair, and the tops' whole runs and own checks were run on
those layouts step by step with the commands of `make signoff`. "Top" is
release 1.3's `dmap_top`, "patched top" the top with release 1.4's patch.
A row that names another run comes from it, and runs/runs.csv gives the
commit of each run.

| target (specification) | measured | run |
|---|---|---|
| 103.68 MHz, slow corner, 5% OCV, both modes | partition setup +1.038 ns, hold +0.042 ns; top setup +0.720 ns, hold +0.111 ns; patched top setup +0.642 ns, hold +0.121 ns; TNS 0 | clean-signoff-13 |
| flat timing over both levels, func and shift, slow and fast | top setup +0.720 ns (func, slow), hold +0.042 ns (fast); patched top +0.642 ns and +0.042 ns | clean-signoff-13 (check-flat-timing) |
| frame pulse to all four partitions within 35% of a period (3.38 ns) | top 2.928 to 3.117 ns, spread 0.189 ns; patched top 2.972 to 3.181 ns, spread 0.209 ns | clean-signoff-13 (check-flat-timing) |
| throughput 3 bytes a cycle on every channel | 3.000 bytes a cycle on the slowest channel | clean-signoff-13 (bench) |
| frame pulse to first A1 within 7 cycles | 5 cycles | clean-signoff-13 (bench) |
| sys_clk insertion at most 5.1 ns, skew at most 0.6 ns, both levels | top 2.752 ns at most, skew 0.420 ns; patched top 2.694 ns, 0.335 ns | clean-signoff-13 (check-clock) |
| clock slew at most 150 ps (typical) | 93.9 ps partition, 148.5 ps top, 94.2 ps patched top | clean-signoff-13 |
| static IR drop at most 3% | top: VDD 0.126% + 0.291% = 0.417%, VSS 0.098% + 0.291% = 0.389% (partition + top); patched top: VDD 0.417%, VSS 0.389% | clean-signoff-13 (check-ir) |
| power | partition 45.5 mW; top 208.3 mW and patched top 208.4 mW with the four partitions | clean-signoff-13 |
| partition outline at most 2,045,000 um2 | 2,023,237 um2 (1,784.16 x 1,134.00 um) | clean-signoff-13 |
| top outline at most 10,200,000 um2 | 10,079,152 um2 (1,995.84 x 5,050.08 um) | clean-signoff-13 |
| partition 1.5:1 to 2:1 at 52% | 1.573:1 at 52.06% placed | clean-signoff-13 (floorplan) |
| about 80,500 cells | 22,613 in the partition and 9,870 at the top (10,394 by the flow's count in the patched top) after synthesis | clean-signoff-13 |
| manufacturability rules on the routed databases | clean at every level: reserved tracks, clock trunks, padding | clean-signoff-13 (check-rules) |
| antenna, DRC and LVS | 0 antenna nets, 0 DRC markers, LVS clean, at every level | clean-signoff-13 |
| antenna rule on the GDS with the memories' metal and gates, a driver or diode counted only from the layer that joins it (check-antenna-gds) | 0 markers on the partition, the top and the patched top | clean-signoff-13 |
| scan: 19 chains, shift through every chain | 19 of 19 pass, 24,662 scan flops, on both tops | clean-signoff-13 (check-scan) |
| no control output unknown after reset | 8 of 8 outputs known on RTL, synthesized and final netlists, both tops | clean-signoff-13 (check-x) |
| reset-domain crossings of the RTL | 0 unsafe crossings on both tops' RTL (298 on release 1.3's RTL) | clean-signoff-13, repairs-1 (check-rdc) |
| testbench passes, under 40 s | 9 of 9 runs pass; 126 s at the top, 112 s in the partition's run (see Open) | clean-signoff-13 (bench) |
| coverage 90% of lines and branches | partition 98.5% and 97.2%; top 98.5% and 97.1% | clean-signoff-13 |
| mutants: 85% over all modules, 70% in control logic | partition 90% and 90%; top 90% and 90% | clean-signoff-13 |
| timing models never more than 0.010 ns optimistic against sign-off, every corner, mode and clocked port (integration notes, Timing models and parasitics) | none over: 296 partition and 655 top port checks (663 at the patched top) at each of 3 corners and 2 modes; a hold arc made 0.050 ns longer and a reset check 0.050 ns shorter are caught | clean-signoff-13 (check-models, check-models-faults) |
| sign-off of every level | SIGNOFF PASS at every level: `dmap_channel` (29 groups), `dmap_top` and the patched top (30 groups each) | clean-signoff-13 |
| release | 1.3 at eb68217; 1.2 at a6ac19f; 1.1 at 4d04ae6; 1.0 at 92b13ca | clean-signoff-7; clean-signoff-6, release-4; clean-signoff-5, release-3; clean-signoff-3, release-2 |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys
with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3.11 with NumPy, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT` with
the OpenROAD flow scripts' platform in `$FLOW_HOME` (read in place, never
copied). Only `SIGNOFF PASS` from `signoff run` is sign-off.

## Build and test

    make test          # what CI runs: lock, design, bench and mutants, the
                       # partition through global placement, early sign-off
                       # checks of both levels, floorplan and model checks
    make all           # both levels to GDS and their views (LEF, Liberty for
                       # each corner, netlist, SPEF, SDC, GDS in build/LEVEL/views)
    make signoff       # every level built, the whole sign-off of each level
                       # and of the patched top, the own checks on both tops
                       # and the hand-off, SIGNOFF_JOBS steps side by side
                       # (about five hours at THREADS=5); runs outside CI
    make model-check   # the reference model's round trip
    make handoff       # the views of both levels, with their MANIFEST, in
                       # build/handoff (after make all); with
                       # TOP_DIR=build/dmap_top_eco the patched top's
    make rule-report ODB=FILE   # the rule script on any routed database
    make eco-source    # release 1.4's patch (eco/) applied to a copy of rtl/
                       # and tb/ in build/eco
    make top-eco       # the top with release 1.4's patch, synthesized from
                       # that copy and laid out in full with the top's
                       # scripts, in build/dmap_top_eco (make eco is the same)

Release 1.4's functional ECO on release 1.3's routed top is no longer part
of the build or of CI. Its rules (scripts/eco_functional.mk), scripts
(flow/lib/functional_eco.tcl, eco_cones.py, eco_edit.tcl, eco_repair.tcl,
eco_antenna.tcl, spef_filter.py, scripts/eco_frozen.py) and frozen table
(signoff/dmap_top_eco.frozen.toml) stay in the tree as they ran at
8e8469e, where `make eco` runs them (runs/eco-1.rst, runs/eco-2.rst).

The release runs follow `make signoff`, each with its own output folder so
that the whole runs' reports stay in place (runs/release-4.rst). The
partition's can start once the build step has passed; the top's needs the
top's whole run to have ended, since it compares its figures with
runs/signoff.csv as that run recorded them. A top's whole run (release
run or not) starts only after the partition's has passed on the same
`final.gds`: its LVS takes the partition as clean only from that verdict,
read when the LVS starts, and its levels check needs it too:

    signoff run signoff/dmap_channel.toml --release --out build/signoff/release-dmap_channel -j 4
    signoff run signoff/dmap_top.toml --release --out build/signoff/release-dmap_top -j 4

The top's DRC decks take 11 to 16 GB of memory each; on a 47 GB machine no
more than two runs with DRC go side by side.

The project's own checks of the routed levels are `make check-rules`
(reserved tracks, clock trunks, padding), `check-flat-timing`,
`check-antenna-gds` (the kit's antenna rules on each level's GDS, with the
memories' and partitions' own metal and gates, counted so that a driver
or diode protects a gate only from the layer that joins it; the kit's own
deck and the sign-off's `check_antennas` pass nets that this counts over
the rule), `check-clock` (flat sys_clk insertion and skew at the slow corner, and
every clock tree path of the top's three models against the flat
insertion of its clock at the model's corner, in both modes), `check-ir` (both levels'
drop added), `check-scan` (shift through every chain), `check-x`
(four-state simulation after reset) and `check-models` (each level's timing
model against its sign-off at every corner, mode and clocked port, and at
the resets under their bounds, at most 0.010 ns optimistic; it reads the
whole runs' timing reports). Each has a
`-faults` target that shows it failing on bad inputs, except
`check-clock`, whose `check-clock-faults` covers its insertion and skew
limits and `check-clock-model-faults` its model comparison;
`make signoff` runs `check-models-faults` too, and `make test` runs
`check-router-faults`, `check-antenna-gds-faults` and `check-clock-model-faults`. `make signoff` runs
the checks again on the patched top (steps ending in `-eco`, with
`TOP_DIR=build/dmap_top_eco`), except `check-models-faults`, which reads
only the partition's model.

`make check-rdc` checks the reset-domain crossings of dmap_top's RTL. Each
flop's reset is traced, with `test_mode` at 0, to the reset ports whose
assertion clears it, and a flop without reset counts as cleared by the
port of its own clock's domain. The check fails on any path through logic
from a flop with an asynchronous reset to a flop, memory, clock gate or
AHB or cross-connect output that is not cleared by every port that clears
the source, unless it enters the first stage of a synchronizer. It also
fails on any reset, clock or cell that it cannot trace. `make test` runs
it and `check-rdc-faults` (tests/cases/rdc_*.sv).

The extraction after each routed stage (flow/lib/extract.tcl) reads its
SPEF back and fails on a loaded driver without parasitics, which is how a
terminal left off its net's wire shows (the detailed router reports no
violation for it). It failed on the first top build of clean-signoff-9 and
passes on clean-signoff-8's top. The final stage of each level ends with
`flow/lib/router_clean.sh`, which
fails when the router's last run in that stage left a violation; `make
check-router-faults`, a step of `make test`, shows it failing on such a
report (tests/cases/router). The antenna sessions before it route again
each net that the stage's last routing run left in a violation; `make
check-antenna-leftover` runs that session on a copy of the partition's
final database with a router's report in the ECO's place, and fails
unless the named net is routed again with no violation left (about 8
minutes; with `ANTENNA_LEFTOVER=tests/cases/antenna/left_unknown.rpt` it
fails).

`build/` is the build folder. It may be a link to a cache folder; every
stage reruns when the content of its inputs changes.

CI runs `.ci/run`, which calls `make test` with an empty home folder.

## Open

- The top's clock slew is 148.5 ps against the limit of 150 ps (one
  `ahb_clk` leaf far from its flops gave 132.1 ps in clean-signoff-10);
  not investigated.
- `make signoff` has not been seen to pass every step as one command. In
  clean-signoff-13 its first attempt stopped when both tops' builds moved
  the partition's input hashes at once (the patched top is now built
  after the top), and its second built a patched top that missed setup on
  the AHB read path (-0.150 ns in flat timing), which the ECO round's
  repair had judged without parasitics on the nets that it changed. With
  that mended (630cda2) both tops were built again and the rest of the
  steps were run one by one with the commands of `make signoff`
  (runs/clean-signoff-13.rst). Its steps now run side by side; a whole
  run from a clean checkout takes about five hours at `THREADS=5`.
- The strict antenna count finds 4 gate shapes on 2 nets of `dmap_top`
  over the rule's 200 (200.3 and 200.5: the scan input of
  `u_demux.gear_data[2][8]`, fed by `rx_data[58]`, and a placement
  buffer's input near the east edge), which the check lets stand up to
  220. The partition and the patched top have none. The flow puts diodes
  only beside block pins and the gates that they drive, and its own
  antenna repair judges by the kit's deck.
- The partition's ECO round (flow/dmap_channel/eco.tcl) times the nets
  that repair changes without parasitics too, as the top's did. Its slack
  held (+1.038 ns at sign-off), and it was not changed, since that would
  change the signed-off partition.
- Surviving mutants in clean-signoff-13: partition 13, 22, 29, 93 and 95; top 10, 23, 24, 91 and 95.
  Partition 29 is a mutant of the configuration load condition, the class
  of clean-signoff-12's 28; the other numbers are the same mutants as in
  clean-signoff-10, where they were argued from the RTL to change nothing
  that the specification states at the ports or registers
  (runs/mutants-6.rst, runs/clean-signoff-10.rst). The arguments are not
  proofs, and they were not made again for the RTL with the TO-12 mends.
- The bench's nine runs take 126 s at the top, 138 s at the patched top and 112 s in the partition's run in the whole runs of
  clean-signoff-13 (the workload run's `sys_rst_n` pulse train adds
  1.25 ms of simulated time, the ndf_failure run 1.56 ms and the
  ndf_restart run 3.93 ms), over the 40 s at which the sign-off notes that
  gatesim and mutants are slow. The bench's C++ takes about 14 minutes to
  compile. CI took 100 minutes at its last landing; no dry run of the
  whole of `.ci/run` was made on the final commit (its steps other than
  the two function steps passed in 5 minutes on a clean clone of 67948d0,
  and the function step of `dmap_top` passed in 81 minutes at `-j 4`
  beside the layout runs).
- TO-8 of the design review is open: more than 16 filler bytes before a
  late frame start reach the tributaries.
- The hand-off models up to release 1.2 keep OpenSTA's raw checks at the
  resets, which are optimistic under sign-off's bounds (runs/reset-model-1.rst);
  release 1.3's are bounded. `test_mode`, `scan_en` and the top's eleven
  unloaded AHB bits are not compared. The models are exact at the
  constraints' driver and load and follow the raw tables elsewhere
  (runs/liberty-compare-4.rst).
- Release 1.1's top models put each clock tree path through a partition
  0.014 to 0.038 ns later than the flat layout; release 1.2's take the
  flat figures (runs/model-insertion-1.rst, runs/release-4.rst).
- A net that an incremental session routes again can come out with a
  terminal off its wire and no router violation (a partition pin in
  clean-signoff-9's first top build, store memory pins in the partition
  builds of clean-signoff-11). The final stage now runs the extraction's
  open-terminal check after the ECO and after each antenna session and
  routes the named nets again, and the final extraction stops the build on
  any that is left; why the router drops the pin is not known
  (runs/clean-signoff-11.rst).
- Why the top's antenna session stopped inside the router on an earlier
  machine is not known (runs/top-antenna-2.rst, runs/top-antenna-3.rst).
- Global route's antenna repair on a top of clean-signoff-12 stopped in
  the maze router with GRT-0183 (heap underflow) on a clock net under the
  clock rule, after its legaliser had moved a cell of that net; the stage
  now holds the cells of the clock rule's nets through the repair, which
  then ends clean. Why the router underflows is not known
  (runs/clean-signoff-12.rst).
- The kit's density rules were not run (the sign-off's default).
