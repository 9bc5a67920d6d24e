Top timing model against sign-off, on the build of final-guides-1
=================================================================

The comparison of liberty-compare-2 was made again on the build of
final-guides-1 (the clean build of f826836 with the final stage and views
redone at d4a4bda). Model and sign-off timing come from that build: the
top's slow model and the timing folder of the top's whole run::

   python3 scripts/handoff/compare_liberty.py --derate build/dmap_top/views/dmap_top_slow.lib \
     build/signoff/dmap_top/timing
   python3 scripts/handoff/compare_liberty.py build/dmap_top/views/dmap_top_slow.lib \
     build/signoff/dmap_top/timing

The script and its method are those of liberty-compare-1. Figures in ns; a
difference above zero means the model promises more slack than sign-off
finds.

Ports, with derates
-------------------

::

  interface              port               model   model       setup slack             hold slack       
                                            setup    hold   model sign-off   diff   model sign-off   diff
                                           or c-q  or c-q
  ODU2 input             odu_data[0]       -2.266   2.392   4.183    3.998 +0.185   0.747    0.534 +0.213
  ODU2 input             odu_data[46]      -1.897   2.026   3.814    3.610 +0.204   1.113    0.879 +0.234
  ODU2 input             odu_sof           -2.078   2.187   3.993    3.799 +0.194   0.953    0.726 +0.227
  cross-connect input    xc_fp             -1.525   1.644   1.844    1.694 +0.150   0.801    0.624 +0.177
  AHB input              ahb_haddr[0]       1.839   0.146   5.807    5.490 +0.317   2.288        -      -
  AHB input              ahb_htrans[1]      1.152   0.844   6.372    7.258 -0.886   1.686        -      -
  AHB input              ahb_hwdata[0]      3.327   1.127   4.219    3.787 +0.432   1.387        -      -
  AHB input              ahb_hwrite         0.656   1.640   6.990        -      -   0.794    0.625 +0.169
  cross-connect output   xc_data[0]         3.684   3.271   2.157    2.125 +0.032   0.725    0.757 -0.032
  cross-connect output   xc_data[15]        3.520   3.151   2.321    2.288 +0.033   0.605    0.638 -0.033
  cross-connect output   xc_data[79]        4.236   3.701   1.605    1.573 +0.033   1.156    1.188 -0.032
  cross-connect output   xc_j1[11]          3.841   3.396   2.000    1.968 +0.032   0.850    0.883 -0.032
  AHB output             ahb_hrdata[0]     12.052  10.320   1.091    1.059 +0.032   7.785    0.937 +6.848
  AHB output             ahb_hrdata[2]     12.273  10.657   0.871    0.838 +0.033   8.121    1.130 +6.992
  AHB output             ahb_hrdata[14]    11.653  10.367   1.490    1.455 +0.035   7.832    1.345 +6.486
  AHB output             ahb_hrdata[31]     7.656   6.500   5.488    5.455 +0.032   3.965    0.793 +3.172
  
  model slack less sign-off slack over every port of each interface
  ODU2 input             setup  97 ports: +0.184 to +0.204 ns, model optimistic on 97
  ODU2 input             hold   97 ports: +0.211 to +0.234 ns, model optimistic on 97
  cross-connect input    setup   1 ports: +0.150 to +0.150 ns, model optimistic on 1
  cross-connect input    hold    1 ports: +0.177 to +0.177 ns, model optimistic on 1
  AHB input              setup  41 ports: -0.886 to +0.432 ns, model optimistic on 23, 17 not in sign-off's list
  AHB input              hold   41 ports: +0.083 to +0.188 ns, model optimistic on 5, 36 not in sign-off's list
  cross-connect output   setup 109 ports: +0.032 to +0.033 ns, model optimistic on 109
  cross-connect output   hold  109 ports: -0.033 to -0.032 ns, model optimistic on 0
  AHB output             setup  32 ports: +0.032 to +0.035 ns, model optimistic on 32
  AHB output             hold   32 ports: +3.172 to +6.992 ns, model optimistic on 32

Model as written, without derates
---------------------------------

::

  model slack less sign-off slack over every port of each interface
  ODU2 input             setup  97 ports: +0.186 to +0.206 ns, model optimistic on 97
  ODU2 input             hold   97 ports: +0.213 to +0.235 ns, model optimistic on 97
  cross-connect input    setup   1 ports: +0.152 to +0.152 ns, model optimistic on 1
  cross-connect input    hold    1 ports: +0.179 to +0.179 ns, model optimistic on 1
  AHB input              setup  41 ports: -0.878 to +0.438 ns, model optimistic on 23, 17 not in sign-off's list
  AHB input              hold   41 ports: +0.089 to +0.190 ns, model optimistic on 5, 36 not in sign-off's list
  cross-connect output   setup 109 ports: +0.190 to +0.236 ns, model optimistic on 109
  cross-connect output   hold  109 ports: +0.125 to +0.164 ns, model optimistic on 109
  AHB output             setup  32 ports: +0.398 to +0.618 ns, model optimistic on 32
  AHB output             hold   32 ports: +3.515 to +7.554 ns, model optimistic on 32

Result
------

The picture of liberty-compare-2 holds on this build. The registered
inputs are 0.18 to 0.20 ns optimistic in setup and 0.21 to 0.23 ns in hold
at the ODU2 inputs, and 0.15 and 0.18 ns at ``xc_fp``, because the model
carries no on-chip variation on its setup and hold values. The
cross-connect outputs agree within 0.033 ns once the chip applies the
derates. A hold check at the fabric's registers on ``ahb_hrdata`` against
the model is 3.2 to 7.0 ns optimistic, since the model keeps only the
longest path to each output. These stand as open items in the integration
notes. The fast and typical models, shift mode and the partition's model
were not compared.
