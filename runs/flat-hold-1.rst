Flat hold against the partition's timing model
==============================================

Flat timing (``make check-flat-timing``) links both levels' final netlists
and times every path through the partitions' cells. The top's sign-off sees
each partition as its timing model (``dmap_channel_fast.lib``, written by
``write_timing_model`` in ``flow/lib/timing_model.tcl``). On the final pair
of own-checks-3 (top-final-1 with the partition of channel-final-2) the two
disagreed at the fast corner on one top input::

  flat (own-checks-3)      FAIL hold func fast: WNS -0.025 ns
                           odu_sof_lane[0] -> u_realigner.in_lane[0]$_DFF_PN0_/D
  sign-off (dmap_top-1)    odu_sof_lane[0] -> u_realigner.in_lane[0]$_DFF_PN0_   0.0467 slack (MET)

That path lies in the top alone. The difference has two causes, neither of
them the model, and both are shown by timing the same path three ways on the
same databases, func mode, fast corner, the top's ``final_fast.spef``:

==========================================  ============  ============  ==========
element (ns)                                flat, PDK     flat, flow    top with
                                            Liberty       Liberty       the model
==========================================  ============  ============  ==========
input delay reference register, clock       1.1153        1.1402        1.1655
input port to ``in_lane[0]/D``              0.1204        0.1211        0.1211
capture clock at ``in_lane[0]/CLK``         1.3260        1.3056        1.3056
uncertainty, CRPR                           0.050, 0      0.050, 0      0.050, 0
library hold                                -0.1154       -0.1157       -0.1157
slack                                       -0.0249       +0.0214       +0.0467
==========================================  ============  ============  ==========

The top with the model reproduces sign-off's +0.0467 ns exactly.

Causes
------

Library revision (0.046 ns). ``scripts/flat/design.tcl`` reads the kit's
standard-cell Liberty from the PDK (``libs.ref``, revision 0.1.4), while
synthesis, the flow, the partition's timing model and sign-off read the
flow platform's copy (revision 0.1.3). The two differ in pin capacitances
and delay tables. On this path the clock tree accounts for 0.045 ns of it.

Input delay reference (0.025 ns). The top's constraints count every port
budget from the register nearest the mean clock arrival
(``at_mean_arrival``). In the flat session every register counts, the
partitions' included, and the register chosen was
``u_channel1/u_status.fifo_event[3][6]``. Sign-off sees the partitions as
blocks, whose registers do not count, and chooses
``u_realigner.previous[25]``, 0.025 ns later, so the input is launched
later and holds longer.

Paths across the partition pins
-------------------------------

The comparison was repeated on a newer pair, a full ``make views`` build
of both levels outside the checkout (flow logs from 02:44 to 03:15 UTC on
22 December, commit not recorded with the build). Its odu_sof_lane[0]
path has a hold buffer and reads +0.240 ns flat. Worst hold slack at the
fast corner, func mode, in ns:

=================================================  ===========  ===========  ========
path                                               flat, PDK    flat, flow   top with
                                                   Liberty      Liberty      model
=================================================  ===========  ===========  ========
``scan_in[12]`` to ``u_channel3`` (worst in both)  0.041        0.090        0.109
``u_channel0/tx_j1[1]`` to ``xc_j1[7]``            0.153        0.185        0.183
``u_fp_distribution.g_copy[0]`` to ``u_channel0``  0.476        0.505        0.502
``rx_valid[3]`` register to ``u_channel3``         0.419        0.460        0.478
``cfg_bmp[3]`` register to ``u_channel3``          0.582        0.615        0.652
=================================================  ===========  ===========  ========

With the same Liberty on both sides, the worst hold at every partition pin
was taken flat (the worst path through the pin) and with the model (the
worst check at the pin, or the worst path through an output pin):

============================  =====  ==================================
partition pins                count  model slack less flat slack (ns)
============================  =====  ==================================
inputs (data, scan, config)   204    -0.019 to +0.048, median +0.029
outputs                       169    -0.006 to +0.027
============================  =====  ==================================

At the outputs the model's clock-to-output delay is nominal and the top's
5% cell derate falls on the whole arc, as flat timing derates each cell of
it, so the two agree within 0.006 ns. The scan outputs, which end at
output ports, differ by up to 0.027 ns, which fits a different reference
register for their output delay as above. That was not split further.

At the inputs the model errs in both directions. The table splits the
hold check at the partition pin into its elements for the largest
difference (``rx_data[9]``), the worst path (``scan_in[12]``) and the frame
pulse. Flat figures are the derated delays of the linked netlist. Model
figures inside the partition are nominal, from the partition's own session
with its SPEF and no derates, which gives the model's constraints exactly.
The top's arrival at the partition's clock pin is the same in both.

====================================================  ===============  ================  ===============
element (ns), flat / model                            ``rx_data[9]``,  ``scan_in[12]``,  ``tx_fp``,
                                                      ``u_channel0``   ``u_channel3``    ``u_channel0``
====================================================  ===============  ================  ===============
launch clock (the input delay's reference at a port)  1.1949 / 1.1949  1.1958 / 1.1774   0.9518 / 0.9518
top data path to the partition pin                    0.2805 / 0.2804  0.0464 / 0.0463   0.2032 / 0.2031
top clock to the partition's clock pin                0.4855           0.4872            0.4744
partition clock, pin to capture register              0.7781 / 0.7362  0.7788 / 0.7372   0.5821 / 0.5496
partition data, pin to register input                 0.2773 / 0.2837  0.0653 / 0.0614   0.3206 / 0.2848
library hold                                          -0.0952          -0.0986           -0.0954
hold constraint at the pin (the three above)          0.4056 / 0.3574  0.6149 / 0.5773   0.1661 / 0.1694
uncertainty                                           0.050            0.050             0.050
CRPR                                                  -0.0409          0                 -0.0404
slack                                                 0.5752 / 0.6234  0.0901 / 0.1093   0.5050 / 0.5015
====================================================  ===============  ================  ===============

The difference splits into these measured amounts (model less flat, as
slack):

==========================================================  ==========  ===========  =======
cause                                                       rx_data[9]  scan_in[12]  tx_fp
==========================================================  ==========  ===========  =======
no 5% late derate on the partition's clock insertion        +0.0371     +0.0371      +0.0277
no 5% early derate on the pin-to-register data              +0.0146     +0.0034      +0.0169
ideal edge at the clock pin (clock insertion shorter)       +0.0048     +0.0045      +0.0048
ideal edge at the data pin (pin-to-register data faster)    -0.0082     -0.0073      -0.0527
input delay reference register                                          -0.0184
measured                                                    +0.0482     +0.0192      -0.0035
==========================================================  ==========  ===========  =======

The rows add up to the measured difference within 0.2 ps, the rest being
the top's data path and the library hold.

``write_timing_model`` ignores ``set_timing_derate``. A model written from
the partition's database after ``unset_timing_derate`` is byte for byte
the flow's, as runs/liberty-compare-1 found for the top's model. Its
constraints equal the nominal clock insertion less the nominal data delay
plus the library hold, for ``scan_in[0]`` 0.7372 less 0.0614 less 0.0985,
which is the 0.5773 in the file. The top derates the model's delay arcs but not its
checks, so every input keeps 5% of the partition's clock insertion too
little.

``flow/lib/timing_model.tcl`` leaves out ``set_driving_cell``, so that the
clock port's driver is not counted into every arc (with it, every hold
constraint grows by 0.011 to 0.013 ns). No input transition is set either,
so every port is characterized at an ideal edge and the model's
constraints are scalars. At ``tx_fp`` the top's copy register drives
49 fF, a 0.111 ns edge, through which the partition's hold delay cell is
0.053 ns slower than at an ideal edge, and the model is pessimistic there.

Margin and fix
--------------

On these databases the model reads at most 0.048 ns more hold slack than
flat timing on a path into a partition. Five percent of the partition's
largest fast insertion (0.900 ns on odu_clk, the model's
``max_clock_tree_path``) and of a 0.3 ns pin-to-register path (the hold
delay cells behind ``rx_data`` and ``tx_fp``) is 0.060 ns. That is an
estimate and not a bound, since the longest pin-to-register path was not
searched. The top's hold repair therefore needs 0.06 ns more margin on
paths into the partitions than the flat result is to keep.
``repair_timing -hold_margin`` applies to every endpoint, so the top's own
paths get it as well.

The model and flat timing would agree within the pin transition effect if
each input's hold constraint were written 5% of its clock insertion and
5% of its pin-to-register delay larger, and each setup constraint
likewise, with both figures taken from the paths of the session that
writes the model. ``write_timing_model`` has no option for this, so it
would be a step after it in ``flow/lib/timing_model.tcl``. Setting each
port's transition to what the top drives (about 0.015 ns at the clock pins
at the fast corner) should remove most of the rest. Neither change was
made or tried.

The flat check itself should read the same Liberty as sign-off
(``[cell_lib $corner]``). That alone moves the worst hold across the
partition pins by 0.03 to 0.05 ns on these databases.

What was run
------------

Each view was one session for the fast corner, func mode, read in the
order sign-off reads it:

- flat, in sta: both final netlists linked, ``final_fast.spef`` of the top
  and of each partition copy (``read_spef -path``), the top's func SDC and
  the partition's crossings, once with each Liberty file
- top with the model, in openroad: the flow's Liberty, the memories',
  ``dmap_channel_fast.lib`` of the pair, the top's ``final.odb``, its
  ``final_fast.spef``, ``constraints/dmap_top.func.sdc`` after
  ``/opt/signoff/sdc.tcl``, propagated clocks, on-chip variation, the SPEF
  read again
- ``flow/lib/timing_model.tcl``'s steps on the partition's ``final.odb`` at
  the fast corner, as written, after ``unset_timing_derate``, and with
  ``set_driving_cell`` kept, each with ``report_checks`` from the inputs

Not checked: setup through the model (the same arithmetic makes it
optimistic by 5% of the early insertion and the data delay), shift mode,
the slow and typical corners, and sign-off's own extraction, which was
replaced by the flow's ``final_fast.spef``. On the pair of own-checks-3
that replacement gave sign-off's slack to the last digit (0.0467 ns).
