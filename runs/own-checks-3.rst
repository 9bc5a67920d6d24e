Own checks on the final pair of levels
======================================

The project's own checks ran on the final databases in the normal build
root: the partition's third final database (port buffers, clock rule,
``build/dmap_channel``, see channel-final-2) and the top's first final
database built on that partition's views (``build/dmap_top``, see
top-final-1). Two threads, ``make check-rules check-flat-timing check-clock
check-scan check-x``, 11 minutes in all.

Results
-------

==================  =========================================================================
check               result
==================  =========================================================================
check-rules         PASS at both levels. Partition: 33,499 Metal5 shapes off the reserved
                    tracks, 429 trunks (1,882 segments) at the rule's width and spacing on
                    Metal4 and Metal5, 6,649 padded cells. Top: 29,770 shapes, 343 trunks
                    (1,228 segments), 3,163 padded cells.
check-clock         PASS: sys_clk insertion 2.214 to 2.509 ns (limit 5.1), skew 0.295 ns
                    (limit 0.6), over 1,038 top and 10,112 partition registers and 10
                    macro clock pins, slow corner
check-scan          PASS: 19 of 19 chains, 1,631 shift cycles (partition chains 1,471, 1,470,
                    1,264 and 1,264 flops; top 630 odu_clk, 1,038 sys_clk, 735 ahb_clk)
check-x             PASS: RTL, synthesized and final netlists, 8 of 8 outputs known after
                    reset in each
check-flat-timing   FAIL: hold at the fast corner, -0.025 ns in func and shift
check-ir            not run: it reads the IR figures of both levels' whole sign-off runs
==================  =========================================================================

Flat timing, both netlists linked with each copy's parasitics::

  PASS setup func slow: WNS 0.628 ns, TNS 0.000 ns
  PASS hold func slow: WNS 0.074 ns, TNS 0.000 ns
  PASS setup func fast: WNS 2.451 ns, TNS 0.000 ns
  FAIL hold func fast: WNS -0.025 ns, TNS -0.025 ns
  worst hold path, func fast: -0.025 ns, odu_sof_lane[0] -> u_realigner.in_lane[0]$_DFF_PN0_/D
  PASS setup shift slow: WNS 5.932 ns, TNS 0.000 ns
  PASS setup shift fast: WNS 8.269 ns, TNS 0.000 ns
  FAIL hold shift fast: WNS -0.025 ns, TNS -0.025 ns

The one miss is an input port of the top to its first register, so it
lies in the top alone and is not a path across the partition pins. Across
those pins the worst setup is +0.640 ns (a write pointer synchronizer to
``scan_out[2]``) and the worst fast hold +0.050 ns (``scan_in[12]`` to a
scan input in ``u_channel3``).
