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
(doc/design_review.rst, TO-1 to TO-7, TO-9 and TO-11) have been mended in
the RTL of both tops, and both levels were laid out again and signed off by
clean-signoff-10 (the layout at 806f814). No release run has been made
on that build, so it is not yet a declared release. Counted on the GDS
with the memories' own metal and gates, that partition broke the kit's
antenna rule at its store memory's inputs; the partition now has a diode
beside each memory pin and each gate that a memory output drives, and was
laid out again and checked in clean-signoff-11, whose sign-off of either
level did not finish (see Open). Release 1.4, which adds the
loss-of-pointer interrupt (`LOP_LATCH`, `ALARM_ENABLE`) as a functional ECO
on the routed top, is in progress and not signed off (see Open). The
specification is in doc/ (plan.rst, interface.rst, constraints.rst,
registers.rst, design_review.rst), the chip team's notes in
doc/integration.rst, the release history in doc/releases.rst, and runs/
records every run that decided something.

## Targets and results

Every figure comes from clean-signoff-10 (runs/clean-signoff-10.rst): `make
all THREADS=12`, the whole run of each level with `--record`, and the own
checks and the hand-off of `make signoff`, run step by step. A row that
names another run comes from it, and runs/runs.csv gives the commit of each
run.

| target (specification) | measured | run |
|---|---|---|
| 103.68 MHz, slow corner, 5% OCV, both modes | partition setup +1.038 ns, hold +0.078 ns; top setup +0.362 ns, hold +0.133 ns; TNS 0 | clean-signoff-10 |
| flat timing over both levels, func and shift, slow and fast | setup +0.362 ns (func, slow), hold +0.080 ns (func and shift, fast) | clean-signoff-10 (check-flat-timing) |
| frame pulse to all four partitions within 35% of a period (3.38 ns) | 3.011 to 3.065 ns, spread 0.054 ns | clean-signoff-10 (check-flat-timing) |
| throughput 3 bytes a cycle on every channel | 3.000 bytes a cycle on the slowest channel | clean-signoff-10 (bench) |
| frame pulse to first A1 within 7 cycles | 5 cycles | clean-signoff-10 (bench) |
| sys_clk insertion at most 5.1 ns, skew at most 0.6 ns, both levels | 2.693 ns at most, skew 0.297 ns | clean-signoff-10 (check-clock) |
| clock slew at most 150 ps (typical) | 79.6 ps partition, 132.1 ps top | clean-signoff-10 |
| static IR drop at most 3% | VDD 0.098% + 0.322% = 0.420%, VSS 0.157% + 0.291% = 0.448% | clean-signoff-10 (check-ir) |
| power | partition 45.4 mW; top 208.1 mW with the four partitions | clean-signoff-10 |
| partition outline at most 2,045,000 um2 | 2,023,237 um2 (1,784.16 x 1,134.00 um) | clean-signoff-10 |
| top outline at most 10,200,000 um2 | 10,079,152 um2 (1,995.84 x 5,050.08 um) | clean-signoff-10 |
| partition 1.5:1 to 2:1 at 52% | 1.573:1 at 52.00% placed | clean-signoff-10 (floorplan) |
| about 80,500 cells | 22,696 in the partition and 9,870 at the top after synthesis | clean-signoff-10 |
| manufacturability rules on the routed databases | clean at both levels: reserved tracks, clock trunks, padding | clean-signoff-10 (check-rules) |
| antenna, DRC and LVS | 0 antenna nets, 0 DRC markers, LVS clean, at both levels | clean-signoff-10 |
| antenna rule on the GDS with the memories' metal and gates, a driver or diode counted only from the layer that joins it (check-antenna-gds) | partition: 0 markers (14 gates, 8 of them over 220, on 17566e3's flow); top: not run | clean-signoff-11 |
| scan: 19 chains, shift through every chain | 19 of 19 pass, 24,590 scan flops | clean-signoff-10 (check-scan) |
| no control output unknown after reset | 8 of 8 outputs known on RTL, synthesized and final netlists | clean-signoff-10 (check-x) |
| reset-domain crossings of the RTL | 0 unsafe crossings (298 on release 1.3's RTL) | clean-signoff-10, repairs-1 (check-rdc) |
| testbench passes, under 40 s | 7 of 7 runs pass; 92 s in each whole run (see Open) | clean-signoff-10 (bench) |
| coverage 90% of lines and branches | 98.5% and 96.9% at both levels | clean-signoff-10 |
| mutants: 85% over all modules, 70% in control logic | partition 90% and 90%; top 90% and 90% | clean-signoff-10 |
| timing models never more than 0.010 ns optimistic against sign-off, every corner, mode and clocked port (integration notes, Timing models and parasitics) | none over: 296 partition and 655 top port checks at each of 3 corners and 2 modes, the resets under their bounds among them; a hold arc made 0.050 ns longer and a reset check 0.050 ns shorter are caught | clean-signoff-10 (check-models, check-models-faults) |
| sign-off of both levels | SIGNOFF PASS at both levels, whole runs | clean-signoff-10 |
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
    make signoff       # make all and make eco, the whole sign-off of each
                       # level and of the ECO top, the project's own checks
                       # on both tops and the hand-off; runs outside CI
    make model-check   # the reference model's round trip
    make handoff       # the views of both levels, with their MANIFEST, in
                       # build/handoff (after make all); with
                       # TOP_DIR=build/dmap_top_eco the ECO top's
    make rule-report ODB=FILE   # the rule script on any routed database
    make eco-source    # release 1.4's patch (eco/) applied to a copy of rtl/
                       # and tb/ in build/eco
    make eco           # the functional ECO on release 1.3's routed top, in
                       # build/dmap_top_eco (make eco-views for its views)

The release runs follow `make signoff`, each with its own output folder so
that the whole runs' reports stay in place (runs/release-4.rst). The
partition's can start once the build step has passed; the top's needs the
top's whole run to have ended, since it compares its figures with
runs/signoff.csv as that run recorded them, and its levels check needs the
partition's passing run on the same `final.gds`:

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
the checks again on the ECO top (steps ending in `-eco`, with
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

- Release 1.4 is not signed off. Its function (patched RTL and bench)
  passes the sign-off's lock, design, bench, coverage and mutants. On the
  ECO's database after its repair round (eco-2g), frozen (no start cell
  moved) and equivalence pass, while the AHB read path misses output setup
  by 0.99 ns, one clock leaf's edge is 204 ps (limit 150), one net is
  13.6 fF over its capacitance limit, and the router leaves over 1,000
  violations inside `u_channel0`'s south-east corner, where the east
  channel has no tracks left for the new read multiplexer (runs/eco-2.rst).
  Antenna repair, views and own checks with the ECO are not done, and
  `make signoff` fails at its `build-eco` step, whose final check of the
  ECO's last routing run finds the violations that it leaves; the steps
  that need the ECO top are then not run, and the command counts them
  failed (`make signoff` was not run on the clean-signoff-11 build). Those runs were made on release
  1.3's top; the ECO has not been run on the tops of clean-signoff-8 to
  clean-signoff-11, whose patched RTL and bench (the patch brought to the
  mended RTL) pass lock, design, bench, coverage and mutants in CI.
- On the earlier machine's build folder `make eco` first reran the
  partition's final stage and the top, whose inputs had changed after they
  were built, so eco-1 and eco-2 ran the stage's steps in scratch folders
  with the committed scripts.
- Surviving mutants in clean-signoff-10: partition 13, 22, 28, 93 and 95;
  top 10, 23, 24, 91 and 95. They were argued from the RTL to change
  nothing that the specification states at the ports or registers
  (runs/mutants-6.rst, where partition 28 was 27, and
  runs/clean-signoff-10.rst for top 95 with the TO-11 mend); the arguments
  are not proofs. Partition 110 of clean-signoff-9 (a mutant of the ODU1
  FAS search) is caught by the decrement run on that draw's mutant bench;
  clean-signoff-10's draw holds no mutant of that search, and the
  partition's bench list now holds the decrement run.
- The bench's seven runs take 92 s in each whole run of clean-signoff-10
  (the workload run's `sys_rst_n` pulse train added 1.25 ms of simulated
  time), over the 40 s at which the sign-off notes that gatesim and mutants
  are slow. CI took 80 minutes in a dry run beside the layout runs.
- TO-8 of the design review is open: more than 16 filler bytes before a
  late frame start reach the tributaries.
- The top's setup slack rests on the ECO round's repair margin: the
  round's reroute cost the AHB read path 0.45 ns between repair and
  sign-off, so repair now aims 0.9 ns above it (runs/clean-signoff-9.rst).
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
- Why the top's antenna session stopped inside the router on the earlier
  machine is not known; it did not happen on this one
  (runs/top-antenna-2.rst, runs/top-antenna-3.rst).
- clean-signoff-11's layout (1e98d51) is not signed off: the partition's
  whole run had passed 27 groups, mutants among them, with none failed
  when the session's time ran out (DRC's extra rules unfinished), and the top was
  built with that partition but not signed off. The figures above and the
  hand-off are clean-signoff-10's, for the partition of 806f814, which
  breaks the strict antenna count. The strict check has not been finished
  on any top, and the partition's other own checks were not run on the
  new layout.
- The kit's density rules were not run (the sign-off's default).
