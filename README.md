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

Release 1.0 is commit 92b13ca. `make signoff THREADS=12` from a clean
checkout of that commit (clean-signoff-3) gave SIGNOFF PASS for
`dmap_channel` and `dmap_top`, and every own check passed, the rule check
clean at both levels among them. `signoff run --release` then gave SIGNOFF
PASS at both levels on that build (runs/release-2.rst).
Release 1.1 (timing models that never promise more slack than sign-off
finds) is not declared. `make signoff THREADS=12` from a clean checkout of
b073e84 (clean-signoff-4) gave SIGNOFF PASS for both levels and passed 11
of its 12 steps, `make check-models` among them; `make check-rules` failed
at the top on one signal wire 0.216 um from a `sys_clk` trunk, where the
clock rule wants 0.42 um. The router had left it as an unresolved
violation in the final stage. The flow now routes such wires again and
fails the stage on any violation that the router leaves (fdfe700); on that
build the rule check is clean at both levels (runs/clean-signoff-4.rst,
runs/final-router-1.rst).
A clean `make signoff` of the fixed flow, and the release runs on it, are
still to run.
The specification is in doc/ (plan.rst, interface.rst, constraints.rst,
registers.rst, design_review.rst), the chip team's notes in
doc/integration.rst, and runs/ records every run that decided something.

RTL freeze is declared at commit 05e2460 (see "RTL freeze" below).

## Targets and results

Every figure comes from clean-signoff-3 (runs/clean-signoff-3.rst):
`make signoff THREADS=12` from a clean checkout of 92b13ca, with the whole
run of each level with `--record`, the own checks and the hand-off, and the
release run of each level after it (runs/release-2.rst). Its layouts,
netlists and views are the same files as those of final-guides-1, and every
sign-off figure is the same. A row that names another run comes from it.
runs/runs.csv gives the commit of each run.

| target (specification) | measured | run |
|---|---|---|
| 103.68 MHz, slow corner, 5% OCV, both modes | partition setup +0.988 ns, hold +0.076 ns; top setup +0.631 ns, hold +0.130 ns; TNS 0 | clean-signoff-3 |
| flat timing over both levels, func and shift, slow and fast | setup +0.501 ns (func, slow), hold +0.076 ns (func, fast) | clean-signoff-3 (check-flat-timing) |
| frame pulse to all four partitions within 35% of a period (3.38 ns) | 3.102 to 3.262 ns, spread 0.160 ns | clean-signoff-3 (check-flat-timing) |
| throughput 3 bytes a cycle on every channel | 3.000 bytes a cycle on the slowest channel | clean-signoff-3 (bench) |
| frame pulse to first A1 within 7 cycles | 5 cycles | clean-signoff-3 (bench) |
| sys_clk insertion at most 5.1 ns, skew at most 0.6 ns, both levels | 2.296 to 2.711 ns, skew 0.415 ns | clean-signoff-3 (check-clock) |
| clock slew at most 150 ps (typical) | 73.8 ps partition, 53.6 ps top | clean-signoff-3 |
| static IR drop at most 3% | VDD 0.111% + 0.284% = 0.395%, VSS 0.074% + 0.274% = 0.349% | clean-signoff-3 (check-ir) |
| power | partition 44.7 mW; top 204.8 mW with the four partitions | clean-signoff-3 |
| partition outline at most 2,045,000 um2 | 2,013,178 um2 (1,799.28 x 1,118.88 um) | clean-signoff-3 |
| top outline at most 10,200,000 um2 | 10,033,886 um2 (2,010.96 x 4,989.60 um) | clean-signoff-3 |
| partition 1.5:1 to 2:1 at 52% | 1.608:1 at 51.85% placed | channel-place-1 |
| about 80,500 cells | 21,767 in the partition and 9,629 at the top after synthesis | clean-signoff-3 |
| manufacturability rules on the routed databases | clean at both levels: reserved tracks, clock trunks, padding | clean-signoff-3 (check-rules, runs/rule-report-2.rst) |
| antenna, DRC and LVS | 0 antenna nets, 0 DRC markers, LVS clean, at both levels | clean-signoff-3 |
| scan: 19 chains, shift through every chain | 19 of 19 pass, 24,279 scan flops | clean-signoff-3 (check-scan) |
| no control output unknown after reset | 8 of 8 outputs known on RTL, synthesized and final netlists | clean-signoff-3 (check-x) |
| testbench passes, under 40 s | 3 of 3 runs pass; 39.0 s one run at a time on an idle machine, 35.3 s (top) and 50.5 s (partition, over 40 s, noted by the sign-off) with the three side by side in the whole runs | clean-signoff-3 (bench) |
| coverage 90% of lines and branches | 98.7% and 97.4% (top), 98.6% and 97.3% (partition) | clean-signoff-3 |
| mutants: 85% over all modules, 70% in control logic | partition 93.3% and 85%; top 90% and 85% | clean-signoff-3 |
| sign-off of both levels | SIGNOFF PASS at both levels, whole runs and release runs | clean-signoff-3, release-2 |
| release | 1.0 at 92b13ca | clean-signoff-3, release-2 |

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
    make signoff       # make all, the whole sign-off of each level, then the
                       # project's own checks; runs outside CI
    make model-check   # the reference model's round trip
    make handoff       # the views of both levels, with their MANIFEST, in
                       # build/handoff (after make all)
    make rule-report ODB=FILE   # the rule script on any routed database

The release runs follow `make signoff`, each with its own output folder so
that the whole runs' reports stay in place (runs/release-2.rst):

    signoff run signoff/dmap_channel.toml --release --out build/signoff/release-dmap_channel -j 8
    signoff run signoff/dmap_top.toml --release --out build/signoff/release-dmap_top -j 8

The project's own checks of the routed levels are `make check-rules`
(reserved tracks, clock trunks, padding), `check-flat-timing`,
`check-clock` (flat sys_clk insertion and skew), `check-ir` (both levels'
drop added), `check-scan` (shift through every chain), `check-x`
(four-state simulation after reset) and `check-models` (each level's timing
model against its sign-off at every corner, mode and port, at most
0.010 ns optimistic; it reads the whole runs' timing reports). Each has a
`-faults` target that shows it failing on bad inputs; `make signoff` runs
`check-models-faults` too.

The final stage of each level ends with `flow/lib/router_clean.sh`, which
fails when the router's last run in that stage left a violation; `make
check-router-faults`, a step of `make test`, shows it failing on such a
report (tests/cases/router).

`build/` is the build folder. It may be a link to a cache folder; every
stage reruns when the content of its inputs changes.

CI runs `.ci/run`, which calls `make test` with an empty home folder.

## RTL freeze

RTL freeze is declared at commit 05e2460. That commit, the last RTL change,
made the assertions of the demapper, the framer and
the store wait for the odu reset port, since the top's gate-level
simulation from random start states fired them before the reset had acted
(top-signoff-1). With it the gate-level runs pass 6 of 6 (`signoff run
signoff/dmap_top.toml --only lock,design,bench,gatesim`). Later RTL changes
need a reason from a report, a review or a failing test.

The layouts of clean-signoff-3 were built from the frozen RTL, synthesized
again from a clean checkout.

## Open

- Surviving mutants: 5 of the partition's draw (13, 18, 93, 95, 103) and 6
  of the top's (9, 22, 23, 90, 92, 95), the same in clean-signoff-3 as with
  the bench of d65c54a. Each is argued from the RTL as out of reach of a
  legal stimulus or of a figure that the specification gives
  (runs/mutants-4.rst, runs/mutants-5.rst); the arguments were not run on
  mutated copies, and 95 of the partition's draw was tried with a case
  that does not catch it.
- The bench takes 39.0 s with one run at a time on an idle machine, and
  47.3 s with its three runs side by side there; in the whole runs of
  clean-signoff-3 it took 35.3 s (top) and 50.5 s (partition), beside the
  other checks, and 44.4 s and 41.7 s in the release runs. Over 40 s the
  sign-off notes that gatesim and mutants are slow
  (runs/clean-signoff-3.rst, runs/release-2.rst).
- Release 1.1 is not declared (above). What it changes from release 1.0:
  the models of both levels carry the derates, a shortest-path arc at each
  output and clock tree paths over registers and memories only, and
  `make check-models` finds no port of either level more than 0.010 ns
  optimistic at any corner or mode against the whole sign-off runs of
  clean-signoff-4 (release 1.0's models were optimistic at nearly every
  port, up to 8.08 ns in hold on the AHB outputs, runs/liberty-compare-4.rst);
  the top was built again over the new partition models (setup +0.495 ns,
  hold +0.116 ns, sys_clk 2.285 to 2.841 ns with 0.556 ns of skew against
  release 1.0's 0.415 ns); the partition's layout is release 1.0's. The
  top model's sys_clk minimum insertion is 0.036 ns over the flat earliest.
- Why the top's antenna session stopped inside the router on the earlier
  machine is not known; it did not happen on this one
  (runs/top-antenna-2.rst, runs/top-antenna-3.rst).
- The kit's density rules were not run (the sign-off's default).
