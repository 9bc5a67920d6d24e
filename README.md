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

Both levels are signed off on the build of final-guides-1, and the
project's rule check is clean at both levels there. `make signoff` from a
clean checkout of f826836 (clean-signoff-2) gave SIGNOFF PASS for
`dmap_channel`, a clean rule report at both levels, and SIGNOFF FAIL for
`dmap_top` on two antenna-buffer nets that the final stage had left
without a wire. The final stage now gives such nets route guides and stops
on any unrouted net (d4a4bda). On that build, with the final stage and the
views of both levels redone at d4a4bda (final-guides-1), the top's whole
run gave SIGNOFF PASS, `signoff run --release` gave SIGNOFF PASS at both
levels, and every own check passed. Release 1.0 is not declared, since
those figures come from a build made partly at f826836 and not from one
clean `make signoff` of a single commit; that run is the one step left.
The specification is in doc/ (plan.rst, interface.rst, constraints.rst,
registers.rst, design_review.rst), the chip team's notes in
doc/integration.rst, and runs/ records every run that decided something.

RTL freeze is declared at commit 05e2460 (see "RTL freeze" below).

## Targets and results

Every figure comes from final-guides-1 (runs/final-guides-1.rst): the
build that `make signoff THREADS=12` made from a clean checkout of f826836
(clean-signoff-2, runs/clean-signoff-2.rst), with the final stage and the
views of both levels redone at d4a4bda, then the top's whole run with
`--record`, the release run of each level and the own checks. The
partition's layout is the same as in clean-signoff-2, whose whole run with
`--record` gave its rows in runs/signoff.csv. A row that names another run
comes from it. runs/runs.csv gives the commit of each run.

| target (specification) | measured | run |
|---|---|---|
| 103.68 MHz, slow corner, 5% OCV, both modes | partition setup +0.988 ns, hold +0.076 ns; top setup +0.631 ns, hold +0.130 ns; TNS 0 | clean-signoff-2 (partition), final-guides-1 (top) |
| flat timing over both levels, func and shift, slow and fast | setup +0.501 ns (func, slow), hold +0.076 ns (func, fast) | final-guides-1 (check-flat-timing) |
| frame pulse to all four partitions within 35% of a period (3.38 ns) | 3.102 to 3.262 ns, spread 0.160 ns | final-guides-1 (check-flat-timing) |
| throughput 3 bytes a cycle on every channel | 3.000 bytes a cycle on the slowest channel | final-guides-1 (bench) |
| frame pulse to first A1 within 7 cycles | 5 cycles | final-guides-1 (bench) |
| sys_clk insertion at most 5.1 ns, skew at most 0.6 ns, both levels | 2.296 to 2.711 ns, skew 0.415 ns | final-guides-1 (check-clock) |
| clock slew at most 150 ps (typical) | 73.8 ps partition, 53.6 ps top | final-guides-1 |
| static IR drop at most 3% | VDD 0.111% + 0.284% = 0.395%, VSS 0.074% + 0.274% = 0.349% | final-guides-1 (check-ir) |
| power | partition 44.7 mW; top 204.8 mW with the four partitions | final-guides-1 |
| partition outline at most 2,045,000 um2 | 2,013,178 um2 (1,799.28 x 1,118.88 um) | final-guides-1 |
| top outline at most 10,200,000 um2 | 10,033,886 um2 (2,010.96 x 4,989.60 um) | final-guides-1 |
| partition 1.5:1 to 2:1 at 52% | 1.608:1 at 51.85% placed | channel-place-1 |
| about 80,500 cells | 21,767 in the partition and 9,629 at the top after synthesis | final-guides-1 |
| manufacturability rules on the routed databases | clean at both levels: reserved tracks, clock trunks, padding | final-guides-1 (check-rules, runs/rule-report-2.rst) |
| antenna, DRC and LVS | 0 antenna nets, 0 DRC markers, LVS clean, at both levels | final-guides-1 |
| scan: 19 chains, shift through every chain | 19 of 19 pass, 24,279 scan flops | final-guides-1 (check-scan) |
| no control output unknown after reset | 8 of 8 outputs known on RTL, synthesized and final netlists | final-guides-1 (check-x) |
| testbench passes, under 40 s | 3 of 3 runs pass, 37.2 s in the top's run and 34.1 s in the partition's release run | final-guides-1 (bench) |
| coverage 90% of lines and branches | 98.7% and 97.4% (top), 98.6% and 97.3% (partition) | final-guides-1 |
| mutants: 85% over all modules, 70% in control logic | partition 93.3% and 85%; top 90% and 85% | final-guides-1 |
| sign-off of both levels | SIGNOFF PASS at both levels, whole runs and release runs | clean-signoff-2 (partition), final-guides-1 |
| release | not declared: the build is not one clean `make signoff` of a single commit | final-guides-1 |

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

The project's own checks of the routed levels are `make check-rules`
(reserved tracks, clock trunks, padding), `check-flat-timing`,
`check-clock` (flat sys_clk insertion and skew), `check-ir` (both levels'
drop added), `check-scan` (shift through every chain) and `check-x`
(four-state simulation after reset). Each has a `-faults` target that shows
it failing on bad inputs.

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

The layouts of clean-signoff-2 and final-guides-1 were built from the
frozen RTL, synthesized again from a clean checkout.

## Open

- One clean `make signoff` of the present commit (about 2 h 45 min here).
  The figures above come from a clean `make signoff` of f826836 whose top
  failed on two unrouted nets, and from the final stage and views redone
  at d4a4bda on that build (runs/clean-signoff-2.rst,
  runs/final-guides-1.rst). Release 1.0 waits for that run and its release
  runs. The stage inputs of the top were corrected after the runs
  (cd8a7a6); a clean build is not affected by that change.
- Surviving mutants: 5 of the partition's draw (13, 18, 93, 95, 103) and 6
  of the top's (9, 22, 23, 90, 92, 95), the same in final-guides-1 as with
  the bench of d65c54a. Each is argued from the RTL as out of reach of a
  legal stimulus or of a figure that the specification gives
  (runs/mutants-4.rst, runs/mutants-5.rst); the arguments were not run on
  mutated copies, and 95 of the partition's draw was tried with a case
  that does not catch it.
- The bench's wall time on a loaded machine went over 40 s once after the
  new cases (runs/mutants-5.rst). In the whole runs of clean-signoff-2 and
  final-guides-1 the three runs took 34.1 to 37.2 s; the bench was not
  timed on an idle machine.
- The top's timing model is optimistic against sign-off at the registered
  inputs (no on-chip variation) and in hold on `ahb_hrdata`
  (runs/liberty-compare-3.rst).
- Why the top's antenna session stopped inside the router on the earlier
  machine is not known; it did not happen on this one
  (runs/top-antenna-2.rst, runs/top-antenna-3.rst).
- The kit's density rules were not run (the sign-off's default).
