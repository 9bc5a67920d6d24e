Top timing model against sign-off, first comparison
===================================================

The top's slow-corner timing model (``dmap_top_slow.lib``, written by
``write_timing_model`` in ``flow/lib/timing_model.tcl``) is what chip
integration times the demapper with. It was compared with the top's own
sign-off timing in func mode at the slow corner by::

   python3 scripts/handoff/compare_liberty.py [--derate] MODEL SIGNOFF_RUN/timing

For every port of the ODU2 input bus, ``odu_sof``, ``xc_fp``, the AHB
inputs, the cross-connect outputs (``xc_data``, ``xc_j0``, ``xc_j1``) and
``ahb_hrdata``, the script turns the model's setup and hold constraint, or
its clock-to-output delay, into a slack at the budgets of the SDC that
sign-off read (``effective.sdc`` of the run). The model is evaluated at the
SDC's 20 fF load plus the pin's own capacitance, with the SDC's
``sg13g2_buf_4`` driving each data and clock port, and the budget is moved
from the reference register to the clock port by that register's latency
from the run's ``sta.tsv``. Beside it stands sign-off's slack for the same
port. With ``--derate`` the model's delays and the drivers' are scaled by
the SDC's 5% derates, as a chip timer that reads the same derates does.

Sources
-------

Two pairs were compared, each model with sign-off on the same database.

====  ==================================  ===============================  ==========================
pair  database                            model                            sign-off timing
====  ==================================  ===============================  ==========================
A     top-final-1 (``final.odb`` sha256   written for this comparison by   dmap_top-1 (top-signoff-1)
      05c910fb), partition views of       ``flow/lib/timing_model.tcl``,
      channel-final-2                     CORNER=slow, from that database
                                          and its flow SPEF (sha256
                                          f5416927)
B     a full ``make all`` development     the build's own view (sha256     ``signoff run
      build outside the checkout          6510b52c)                        signoff/dmap_top.toml -D
      (``final.odb`` sha256 ee4cf686),                                     build=FOLDER --only timing
      commit not recorded with the                                         -j 3`` on that build
      build                                                                (SIGNOFF FAIL on clocks and
                                                                           electrical, slack passed)
====  ==================================  ===============================  ==========================

Pair B, with derates
--------------------

Figures in ns. "c-q" is the model's clock-to-output delay (late, early).
A difference above zero means the model promises more slack than sign-off
finds.

====================  ==============  =======  ======  ======  ========  ======  ======  ========  ======
interface             port            model    model   setup   setup     diff    hold    hold      diff
                                      setup    hold    model   sign-off          model   sign-off
                                      or c-q   or c-q
====================  ==============  =======  ======  ======  ========  ======  ======  ========  ======
ODU2 input            odu_data[0]     -1.762   1.894   4.233   4.073     +0.160  0.745   0.563     +0.181
ODU2 input            odu_data[69]    -1.398   1.520   3.865   3.684     +0.181  1.122   0.922     +0.199
ODU2 input            odu_sof         -1.505   1.614   3.976   3.805     +0.170  1.024   0.825     +0.199
cross-connect input   xc_fp           -1.243   1.410   1.986   1.867     +0.119  0.652   0.508     +0.144
AHB input             ahb_hwrite      1.118    1.582   6.754   (none)            0.648   0.489     +0.159
AHB input             ahb_hwdata[4]   3.576    -1.252  4.165   3.750     +0.415  3.586   (none)
cross-connect output  xc_data[0]      3.413    3.018   2.004   1.973     +0.031  0.856   0.887     -0.031
cross-connect output  xc_data[79]     3.679    3.217   1.738   1.707     +0.031  1.055   1.086     -0.031
cross-connect output  xc_j1[11]       3.069    2.746   2.348   2.317     +0.031  0.584   0.615     -0.031
AHB output            ahb_hrdata[0]   12.663   10.903  0.255   0.223     +0.032  8.572   0.962     +7.610
AHB output            ahb_hrdata[2]   12.878   10.721  0.040   0.008     +0.032  8.390   1.180     +7.210
AHB output            ahb_hrdata[31]  7.896    6.596   5.022   4.990     +0.032  4.265   0.880     +3.385
====================  ==============  =======  ======  ======  ========  ======  ======  ========  ======

Model slack less sign-off slack over every port of each interface, in ns:

===========================  =====  ================  ================  ================
interface (ports)            check  A, with derates   B, with derates   B, model as
                                                                        written
===========================  =====  ================  ================  ================
ODU2 input (97)              setup  +0.158 to +0.180  +0.158 to +0.181  +0.160 to +0.183
ODU2 input (97)              hold   +0.180 to +0.203  +0.181 to +0.203  +0.183 to +0.205
cross-connect input (1)      setup  +0.136            +0.119            +0.120
cross-connect input (1)      hold   +0.160            +0.144            +0.145
AHB input (41)               setup  -1.081 to +0.442  -1.146 to +0.422  -1.140 to +0.429
AHB input (41)               hold   -0.023 to +0.199  +0.069 to +0.196  +0.076 to +0.197
cross-connect output (109)   setup  +0.031            +0.031            +0.167 to +0.207
cross-connect output (109)   hold   -0.031 to -0.030  -0.031 to -0.030  +0.105 to +0.140
AHB output (32)              setup  +0.032 to +0.035  +0.032 to +0.035  +0.409 to +0.646
AHB output (32)              hold   +3.658 to +7.035  +3.311 to +7.737  +3.679 to +8.324
===========================  =====  ================  ================  ================

Both pairs agree, so the differences belong to the model and not to one
layout.

Causes
------

The model carries no on-chip variation. ``write_timing_model`` ignores
``set_timing_derate``: the model of pair A written after
``unset_timing_derate``, and again after ``set_timing_derate -late 2.0``,
is byte for byte the one written with the SDC's 5%. A chip timer derates
the model's delays but not its setup and hold values, so every registered
input keeps 5% of its port-to-register delay and of its capture clock
latency too little, 0.16 to 0.20 ns at the ODU2 inputs and 0.12 to 0.14 ns
at ``xc_fp``. At the outputs the derates that the chip reads restore it to
within 0.035 ns.

The output pins' capacitance holds the top's own wire on the port's net.
The path to ``ahb_hrdata[11]``, timed in openroad on pair B's database
with the flow's slow parasitics and the func SDC (the same 0.716 ns slack
as sign-off), ends in a buffer whose net is 0.140 pF, 20 fF of it the
SDC's load::

   0.140    0.883    0.789   12.195 ^ output6438/X (sg13g2_buf_1)

The model lists that pin at ``capacitance : 0.1199``, and OpenSTA with the
model as a cell in a wrapper netlist times the port at 0.1399 pF, 11.588 ns
from the clock port. Read at 20 fF alone, the table would be about 0.5 ns
short. The comparison therefore adds the pin's capacitance, as a timer
does.

The model has one clock-to-output table for each output, from its longest
path. ``ahb_hrdata`` is muxed from registers at very different depths, so
its shortest path (about 3.3 ns from the clock port, sign-off's hold slack
0.96 ns at the 0 ns minimum budget) is missing, and a hold check at the
fabric's registers against the model is 3.3 to 7.7 ns optimistic. The
cross-connect outputs come straight from registers and differ by 0.03 ns.

What remains at the outputs (0.031 to 0.035 ns) is within the script's own
approximation: it takes the reference register's late and early latency as
sign-off's mean times the derates, and drives the clock port from a step
input.

Not compared
------------

Sign-off keeps one path for each endpoint, the worst. An AHB input fans
out to many registers whose worst paths often start at another input, so
17 of 41 AHB inputs have no setup figure and 34 no hold figure, and where
a figure exists it may not be that input's worst path
(``ahb_htrans[1]``, -1.146 ns, is the model's worst path against a shorter
one). The ODU2 inputs, ``odu_sof`` and ``xc_fp`` each reach one register,
and their figures are exact pairs. The fast and typical models, shift
mode, the scan and reset ports and the partition's model were not
compared.
