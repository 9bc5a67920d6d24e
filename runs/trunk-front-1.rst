Trunk loads: a buffer in front of each delayed tap
==================================================

Cause
  In the closure rebuild of ba6f7e9 (``make all THREADS=12``, both levels
  to GDS), each level kept one net over the antenna rule after the
  antenna session, both on a clock trunk and both at a balancing delay
  cell (``sg13g2_dlygate4sd3_1``, gate area 0.1092 um2) that sits on the
  trunk in front of a tap:

  ==============  ==================  =================================  ===================
  level           net                 gate                               Metal4 cumulative
  ==============  ==================  =================================  ===================
  dmap_channel    odu_clk_spine_out   odu_clk_tap3_delay011814/A         237.98 (limit 200)
  dmap_top        odu_clk_tap3_out    odu_clk_tap3_branch1_delay07556/A  1127.75 (limit 200)
  ==============  ==================  =================================  ===================

  ``check_antennas`` gives the partition's gate a required ratio of 200 at
  Metal4 and of 435,552 at Metal5: the trunk diode abutting the gate joins
  the gate's wire only through Metal5, so at Metal4 the gate carries
  26 um2 (partition) and 123 um2 (top) of trunk wire alone. The trunk
  router decides where each pin drops from Metal5, so a diode beside the
  gate does not decide it.

Fix (flow/lib/trees.tcl, ``balance_taps``)
  The first stage that the balancing puts in front of a tap is a
  ``sg13g2_buf_16`` (gate area 1.4508 um2, which takes 290 um2 of wire at
  the ratio of 200); the delay cells of later rounds go behind it, off the
  trunk. The trunk diodes stay.

Result (rebuild from the working tree on ba6f7e9 with the change,
``make all THREADS=8``)
  dmap_channel: 6 nets over the rule after the ECO, 0 after the antenna
  session; ``signoff run signoff/dmap_channel.toml --only`` run
  channel-B's antenna check: PASS. The odu_clk taps balanced to 0.061 ns
  (0.063 ns before), sys_clk taps to 0.061 ns.

  dmap_top: 90 nets over the rule after the ECO (83 in the rebuild of
  ba6f7e9); the antenna session then stopped in the detailed router with
  ``vector<bool>::_M_fill_insert`` at 8 threads. See runs/runs.csv for the
  rerun.
