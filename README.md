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

The block is not signed off. The partition `dmap_channel` is signed off:
its whole `signoff run` on the flow of 5d4bd48 gave SIGNOFF PASS
(channel-signoff-3, recorded in runs/signoff.csv). The top `dmap_top` is
not: its last whole run (top-signoff-2, on the flow of ba6f7e9) failed on
one antenna net, one open net left by the antenna repair, four slew pins
and the items that follow from them, and on the flow of 5d4bd48 the top's
antenna repair stops inside the detailed router, so the top has no final
database there (runs/top-antenna-2.rst). No `make signoff` from a clean
checkout has passed, so release 1.0 has not been made. The specification
is in doc/ (plan.rst, interface.rst, constraints.rst, design_review.rst),
and runs/ records every run that decided something.

RTL freeze is declared at commit 05e2460 (see "RTL freeze" below).

## Targets and results

Figures name the run in runs/ that made them; runs/runs.csv gives the
commit of each run, or "uncommitted" for runs made on a working tree
before the commit that records them. The partition's sign-off figures are
from channel-signoff-3 (flow of 5d4bd48); the top's from top-signoff-1
(an earlier flow) and top-signoff-2 (flow of ba6f7e9), as named in each
row.

| target (specification) | measured | run |
|---|---|---|
| 103.68 MHz, slow corner, 5% OCV, both modes | partition setup +0.987 ns, hold +0.076 ns (fast), TNS 0; top setup and hold met at every corner and mode in top-signoff-2 (slack check passed), figures in runs/top-signoff-2.rst | channel-signoff-3, top-signoff-2 |
| flat timing over both levels | setup +0.628 ns; hold -0.025 ns at the fast corner on one top input (`odu_sof_lane[0]`) on an earlier build, the cause split in runs/flat-hold-1.rst; not run on the present flow | own-checks-3 |
| throughput 3 bytes a cycle on every channel | 3.000 bytes a cycle on the slowest channel | bench-2 |
| frame pulse to first A1 within 7 cycles | 5 cycles | bench-2 |
| sys_clk insertion at most 5.1 ns, skew at most 0.6 ns, both levels | 2.214 to 2.509 ns, skew 0.295 ns | own-checks-3 |
| static IR drop at most 3% | VDD 0.084% + 0.281% = 0.365%, VSS 0.336% | own-checks-3 (make check-ir) |
| power | partition 44.7 mW; top 201.9 mW with the four partitions | channel-signoff-3, top-signoff-1 |
| partition 1.5:1 to 2:1 at 52% | 1.608:1 at 51.85% placed, 57.5% routed | channel-place-1, channel-signoff-2 |
| top channels at most 100 um | 90.48 and 90.72 um | top-place-1 |
| about 80,500 cells | 88,578 logic cells and flops over all levels (partition 19,926) | top-signoff-1 |
| manufacturability rules on the routed databases | reserved tracks, clock trunks and padding pass at both levels | own-checks-3 |
| DRC and LVS | partition 0 DRC markers, LVS clean; top: see runs/top-signoff-2.rst (LVS fails on one open net left by the antenna repair) | channel-signoff-3, top-signoff-2 |
| scan: 19 chains, shift through every chain | 19 of 19 pass on the final netlists | own-checks-3 |
| no control output unknown after reset | 8 of 8 outputs known on RTL, synthesized and final netlists | own-checks-3 |
| testbench passes, under 40 s | 3 of 3 runs, 32.4 s | bench-2, mutants-3 |
| coverage 90% of lines and branches | 98.7% and 97.4% | bench-2 |
| mutants: 85% over all modules, 70% in control logic | partition 90% and 85%; top 90% and 80% | channel-signoff-3, mutants-2 |
| sign-off of both levels | partition SIGNOFF PASS; top SIGNOFF FAIL | channel-signoff-3, top-signoff-2 |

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

The routed levels were built from a synthesis of the RTL before that
commit, whose netlist the sign-off's equivalence and RTL checks accepted.
The flow run from a clean checkout synthesizes the frozen RTL again, and
its netlist differs in mapping (21,767 against 21,788 cells in the
partition), so a clean rebuild gives new layouts that have not yet been
signed off.

## Open

- The top's sign-off. Its whole run on the flow of ba6f7e9
  (top-signoff-2) failed on: one antenna net on a clock trunk
  (`odu_clk_tap3_out`, Metal4 ratio 1127.75 at a balancing delay cell),
  which the front buffers of 5d4bd48 remove from the trunks; one open net
  (`antenna_buffer_net7963`) left by a buffer that the antenna session
  inserts, which fails routing, parasitics and LVS; slew 2.551 ns against
  2.507 ns on four pins at the slow corner (`_08834_/D`); and levels and
  record. See runs/top-signoff-2.rst for the full list.
- On the flow of 5d4bd48 the top's antenna session stops inside the
  detailed router (`vector<bool>::_M_fill_insert`, at 8 and 12 threads);
  its cause is not found (runs/top-antenna-2.rst).
- `make signoff` from a clean checkout at one commit has not been run to
  its end, so there is no release 1.0 and no release run.
- The figures in doc/integration.rst, the exception counts in
  doc/constraints.rst and the Liberty comparison come from earlier builds
  (named there) and have not been made again on the present flow.
- Flat timing, flat clock insertion, IR total, scan shift and the
  four-state check were last run on an earlier build (own-checks-3);
  they have not been run on the present flow.
- The kit's density rules were not run (the sign-off's default).
