dmap_top, second sign-off run
=============================

Build
  ``make all THREADS=12`` at ba6f7e9 (the working tree differed from it
  only in two rows of runs/runs.csv), on a new machine from an empty build
  folder: both levels
  from synthesis of the frozen RTL to GDS in 30 minutes. The build was
  copied to a folder of its own before the run.

Run
  ``signoff run signoff/dmap_top.toml -D build=FOLDER --out FOLDER -j 4``,
  started beside other runs. The partition's views are those of the same
  build (ba6f7e9, with the partition's own antenna net, which no whole run
  judged). Verdict: see the last section.

Timing, the partitions by their timing models, worst slack in ns from the
run's timing reports (``timing/MODE/CORNER``):

=====  ======  ======  ======
mode   corner  setup   hold
=====  ======  ======  ======
func   slow    0.765   0.354
func   typ     2.169   0.212
func   fast    2.478   0.122
shift  slow    7.129   0.354
shift  typ     8.074   0.212
shift  fast    8.595   0.122
=====  ======  ======  ======

Passed: lock, size, design, structure (11 listed unread AHB inputs),
equiv, crossings, rtl, placement, bench, coverage, slack, corners, grid,
clocks (the clock slew of top-signoff-1 is gone: leaf buffers are put back
beside their sinks), constrained, sdc, exceptions, gatesim, macros, power,
ir.

Failed:

==========  ===================================================================
check       item
==========  ===================================================================
antenna     1 net: ``odu_clk_tap3_out`` on Metal4 at
            ``odu_clk_tap3_branch1_delay07556/A``, ratio 1127.75 (limit 200);
            cause and fix in runs/trunk-front-1.rst
routing     1 of 14,706 nets open: ``antenna_buffer_net7963``, from a buffer
            that the antenna session inserted (``antenna_buffer7966``) to
            ``rx_valid[3]$_DFF_PN0_/D``; the session's router did not reach
            the new pin
parasitics  the same net, at all three corners
lvs         the same open; and the partition inside: "nothing shows that
            this macro is clean", since the partition of this build had no
            passing run
electrical  slew 2.551 ns (limit 2.507 ns) on 4 pins at the slow corner in
            both modes, worst ``_08834_/D`` and ``_08833_/Y``
==========  ===================================================================

The capacitance miss of top-signoff-1 (``rx_data[72]``, 317.7 fF) is gone:
boundary registers stand beside their partition pins.
