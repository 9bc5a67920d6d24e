Store collision assertions in the testbench
===========================================

The store macros of the partition have no collision logic, so
``channel_store`` carries four simulation assertions
(``even_after_read``, ``even_before_read``, ``odd_after_read`` and
``odd_before_read``). Each fails when a write on the ``odu_clk`` port meets
the word that the ``sys_clk`` port read at its last edge or presents for its
next one. This run builds the testbench of ``dmap_top`` with ``--assert``,
runs its three runs, and then runs it on a copy of ``channel_store.sv``
whose four comparisons are inverted, which must fail.

Command, on the working tree of commit b4d8abb with the testbench of this
change, three build jobs::

  scripts/bench_assert.sh <output folder under build/>

The script takes the sources and runs from designs/dmap_top.json and builds
with Verilator 5.046 (2026-02-28, conda-forge build 0)::

  verilator --binary --timing --assert -j 3 --timescale 1ns/1ps -Wno-fatal
    -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD
    -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique
    --top-module dmap_top_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" ...

The warning, define, timescale, initial-value and optimization options are
those of sign-off's bench build, with ``--assert`` added. Its output
splitting and its own probe module are left out. The memories are the kit's functional models, read in place. The kit's
model of the clock gate ``sg13g2_slgcp_1`` is built from primitives that
Verilator does not take, so the script writes a latch model of it into the
output folder. Each run is started with ``+verilator+seed+1`` and
``+period_ns=9.645``, and passes when its last line is BENCH PASS with no
BENCH FAIL, failed assertion or error in the log.

Results
-------

=====================  ========  =========  ==============================================
run                    result    wall time  last lines
=====================  ========  =========  ==============================================
test=workload          PASS      9.6 s      BENCH PASS
test=network           PASS      10.0 s     BENCH PASS
test=alarms            PASS      8.4 s      BENCH PASS
inverted copy,         FAIL      1.2 s      ``even_before_read`` of channel 0 at 433.1 us
test=workload
=====================  ========  =========  ==============================================

The build took 201 s. The runs also print the wait states of the ``COUNT``
reads that they served::

  workload  859 COUNT reads served after 7 to 89 wait states
  network   105 COUNT reads served after 7 to 8 wait states
  alarms     22 COUNT reads served after 7 to 8 wait states

The 89 belongs to a read issued just after ``sys_rst_n``, which waits for
the counters to be cleared.

The copy stays under the output folder and differs from rtl/ in the four
comparisons alone. Its run stops at the first failure::

  [433111000] %Error: channel_store.sv:128: Assertion failed in
  dmap_top_tb.dut.u_channel0.u_store.even_before_read: 'assert' failed.

Run again by hand with ``+verilator+error+limit+100000``, the copy failed in
all 16 assertions (four in each channel's store) within the first 815 us of
the workload run, so the guard of every assertion (``odu_port_rst_n``, a
write, and a running ``sys_clk``) opens in the testbench.

The same copy built by hand with the same options but without ``--assert``
stopped on the same assertion at the same time, as did two small probe
modules with an immediate and a concurrent assertion. Verilator 5.046
compiles assertions unless ``--no-assert`` is given, and
sign-off's bench build line has no ``--no-assert``, so its bench runs are
expected to check these assertions as well. That was not tried on sign-off
itself, because the failing copy would have to stand in rtl/.

The three runs of the present testbench before this change also passed
with ``--assert``, in 9.8, 9.7 and 7.9 s.

Not covered
-----------

* Only the stimulus of the three runs, from one seed of the initial values.
* No check while ``odu_port_rst_n`` is low or while ``sys_clk`` stands, which
  the assertions skip by design, so the ``sys_clk`` stop of the workload and
  alarms runs and the reset windows are not checked.
* RTL with the kit's functional memory models only. No netlist, and no
  timing of the macro ports.
* The top's single-port counter and snapshot memories, which carry no such
  assertion.
* The script is not part of CI or of ``make signoff``.
