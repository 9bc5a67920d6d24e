run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
channel-synth-1,uncommitted,dmap_channel,synth,,,,,,,21815
channel-place-1,uncommitted,dmap_channel,place,1.209,0.000,-0.583,0,,516440,25513
top-synth-1,uncommitted,dmap_top,synth,,,,,,,9450
top-place-1,uncommitted,dmap_top,place,-0.475,-0.877,-0.214,107,,231046,11459
top-place-2,uncommitted,dmap_top,place,0.075,0.000,-0.240,0,,,11473
channel-cts-1,uncommitted,dmap_channel,cts,1.098,0.000,0.080,,,1111644,
channel-grt-1,uncommitted,dmap_channel,grt,0.964,0.000,0.080,0,,1112980,
channel-route-1,uncommitted,dmap_channel,route,1.010,0.000,0.022,0,10,1112980,
channel-final-1,uncommitted,dmap_channel,final,1.009,0.000,0.032,0,1,1113463,28113
channel-floorplan-2,uncommitted,dmap_channel,floorplan,,,,,,1003690,
channel-pdn-2,uncommitted,dmap_channel,pdn,,,,,,,
channel-gplace-2,uncommitted,dmap_channel,gplace,1.209,0.000,-0.575,,,1044194,
channel-place-2,uncommitted,dmap_channel,place,1.193,0.000,-0.588,0,,1052629,26612
channel-cts-2,uncommitted,dmap_channel,cts,1.018,0.000,0.080,,,1113678,28208
channel-grt-2,uncommitted,dmap_channel,grt,0.989,0.000,0.004,0,,1113907,28226
channel-route-2,uncommitted,dmap_channel,route,1.024,0.000,0.043,0,0,1113907,28226
channel-final-2,uncommitted,dmap_channel,final,1.024,0.000,0.050,0,0,1114115,28246
top-cts-1,uncommitted,dmap_top,cts,0.028,0.000,0.085,,,,
top-grt-1,uncommitted,dmap_top,grt,0.073,0.000,0.082,0,,,
top-final-1,uncommitted,dmap_top,place,0.339,0.000,-0.408,0,,,
top-final-1,uncommitted,dmap_top,cts,0.299,0.000,0.081,,,,
top-final-1,uncommitted,dmap_top,grt,0.591,0.000,0.087,0,,,
top-final-1,uncommitted,dmap_top,route,-0.297,-0.667,0.008,0,0,,
top-signoff-1,uncommitted,dmap_top,final,0.702,0.000,0.047,0,136,283161,14272
rebuild-1,trial: working tree on 9ebd187,dmap_top,final,0.008,0.000,0.022,0,,309340,
top-trial-A,trial: working tree on a2da44a,dmap_top,final,0.401,0.000,0.045,0,,293390,
rebuild-2,ba6f7e9,dmap_channel,final,,,,0,,,
rebuild-2,ba6f7e9,dmap_top,final,,,,0,,,
channel-signoff-3,5d4bd48 (built from its tree before the commit),dmap_channel,final,0.987,0.000,0.076,0,0,594728,21767
rebuild-3,be0132b,dmap_top,final,0.706,0.000,0.128,0,,,
clean-signoff-1,be0132b,dmap_channel,final,0.987,0.000,0.076,0,0,594728,21767
clean-signoff-1,be0132b,dmap_top,final,0.706,0.000,0.128,0,0,301490,9629
trunk-layers-1,trial: built from the tree of the commit that records it,dmap_channel,final,0.988,0.000,0.076,0,,,
trunk-layers-1,trial: built from the tree of the commit that records it,dmap_top,final,0.653,0.000,0.123,0,,,
clean-signoff-2,f826836,dmap_channel,final,0.988,0.000,0.076,0,0,594695,21767
clean-signoff-2,f826836,dmap_top,final,0.631,0.000,0.130,0,0,302506,9629
final-guides-1,d4a4bda (final stage and views on the build of clean-signoff-2),dmap_channel,final,0.988,0.000,0.076,0,0,594695,21767
final-guides-1,d4a4bda (final stage and views on the build of clean-signoff-2),dmap_top,final,0.631,0.000,0.130,0,0,302506,9629
clean-signoff-3,92b13ca,dmap_channel,final,0.988,0.000,0.076,0,0,594695,21767
clean-signoff-3,92b13ca,dmap_top,final,0.631,0.000,0.130,0,0,302506,9629
release-2,92b13ca (release runs on the build of clean-signoff-3),dmap_channel,final,0.988,0.000,0.076,0,0,594695,21767
release-2,92b13ca (release runs on the build of clean-signoff-3),dmap_top,final,0.631,0.000,0.130,0,0,302506,9629
liberty-compare-4,6be375d (build step of a clean make signoff; signoff --only timing of each level),dmap_channel,final,0.988,0.000,0.076,0,,,
liberty-compare-4,6be375d (build step of a clean make signoff; signoff --only timing of each level),dmap_top,final,0.495,0.000,0.116,0,,,
clean-signoff-4,b073e84 (make signoff 11 of 12 steps; check-rules failed at the top),dmap_channel,final,0.988,0.000,0.076,0,0,594695,21767
clean-signoff-4,b073e84 (make signoff 11 of 12 steps; check-rules failed at the top),dmap_top,final,0.495,0.000,0.116,0,0,302598,9629
final-router-1,fdfe700 (final stage and views rebuilt on a copy of the clean build; signoff runs by group),dmap_top,final,0.495,0.000,0.116,0,,302598,9629
clean-signoff-5,4d04ae6 (make signoff 12 of 12 steps; release 1.1),dmap_channel,final,0.988,0.000,0.076,0,0,594695,21767
clean-signoff-5,4d04ae6 (make signoff 12 of 12 steps; release 1.1),dmap_top,final,0.495,0.000,0.116,0,0,302598,9629
release-3,4d04ae6 (release runs on the build of clean-signoff-5; release 1.1),dmap_channel,final,0.988,0.000,0.076,0,0,594695,21767
release-3,4d04ae6 (release runs on the build of clean-signoff-5; release 1.1),dmap_top,final,0.495,0.000,0.116,0,0,302598,9629
model-insertion-1,ed4ac65 (views of both levels made again on the build of clean-signoff-5),dmap_top,views,,,,,,,
clock-model-check-1,d81aced (make check-clock on the build of clean-signoff-5 with the models of model-insertion-1),dmap_top,views,,,,,,,
antenna-leftover-1,c1d089f (make check-antenna-leftover on the build of clean-signoff-6),dmap_channel,final,,,,,0,,
reset-model-1,d972ad7 (model stage and check-models in a scratch copy of the build of clean-signoff-6),both,views,,,,,,,
reset-model-1,d972ad7 (make top THREADS=4 and signoff --only slack and others on the rebuilt top; check-clock skew 0.614 ns FAIL),dmap_top,final,0.739,0.000,0.114,,,,
clean-signoff-6,a6ac19f (make signoff 12 of 12 steps; release 1.2),dmap_channel,final,0.988,0.000,0.076,0,0,594695,21767
clean-signoff-6,a6ac19f (make signoff 12 of 12 steps; release 1.2),dmap_top,final,0.495,0.000,0.116,0,0,302598,9629
release-4,a6ac19f (release runs on the build of clean-signoff-6; release 1.2),dmap_channel,final,0.988,0.000,0.076,0,0,594695,21767
release-4,a6ac19f (release runs on the build of clean-signoff-6; release 1.2),dmap_top,final,0.495,0.000,0.116,0,0,302598,9629
clock-centre-1,fe797dc (make top THREADS=8 from cts; check-clock skew 0.410 ns; signoff --only slack and others),dmap_top,final,0.527,0.000,0.120,,,,
clean-signoff-7,efe9baa (make signoff 12 of 12 steps and both release runs; release 1.3 at eb68217),dmap_channel,final,0.988,0.000,0.076,0,0,594695,21767
clean-signoff-7,efe9baa (make signoff 12 of 12 steps and both release runs; release 1.3 at eb68217),dmap_top,final,0.527,0.000,0.120,0,0,302243,9629
eco-1e,d8bec19 (functional ECO on release 1.3's top by hand with THREADS=12; signoff --only frozen equiv timing),dmap_top_eco,route,-38.313,,-0.834,637,115,,
eco-1f,6dfc648 (functional ECO with repair before routing; signoff --only frozen equiv timing on the route pass),dmap_top_eco,route,-11.808,,-0.582,1310,370,,
eco-2a,uncommitted (scripts of 78b5c75 before its driver-side split and net freeze; signoff --only frozen equiv timing on the route pass),dmap_top_eco,route,-3.952,,0.051,1241,360,,
eco-2d,78b5c75 (without the sg13g2_buf_16 leaf rule; signoff --only frozen equiv timing on the route pass),dmap_top_eco,route,-3.064,,0.048,1106,311,,
eco-2g,a30e42d (recipe of make eco step by step in a scratch folder; signoff --only frozen equiv timing on the route pass),dmap_top_eco,route,-2.735,,0.077,,338,,
eco-2g,a30e42d (as above; signoff --only frozen equiv timing after the repair round),dmap_top_eco,round,-0.993,,0.077,,1142,,
repairs-1,a4b4932 (bench and check-rdc on release 1.3's RTL and on the mended RTL),dmap_top,rtl,,,,,,,
clean-signoff-8,38ccb18 (make all THREADS=12; check-rules failed on the top: 14 trunk shapes on Metal2 and Metal3),dmap_top,final,,,,0,,,
clean-signoff-8,d75aee2 (top final stage again; whole runs of both levels with --record and the own checks),dmap_channel,final,0.984,0.000,0.055,0,0,602375,22287
clean-signoff-8,d75aee2 (top final stage again; whole runs of both levels with --record and the own checks),dmap_top,final,0.482,0.000,0.132,0,0,310326,9870
clean-signoff-9,5018dcb (make all THREADS=12; the top's views stopped on an open partition pin at rx_data[29]),dmap_top,final,,,,,,,
clean-signoff-9,b8478db (band round each partition and the extraction's open check; make top THREADS=12; signoff slack steps only),dmap_top,final,0.000,0.000,0.121,,,,
clean-signoff-9,f0c5309 (top ECO repair margin 0.9 ns; whole runs of both levels with --record and the own checks),dmap_channel,final,0.989,0.000,0.069,0,0,604043,22483
clean-signoff-9,f0c5309 (top ECO repair margin 0.9 ns; whole runs of both levels with --record and the own checks),dmap_top,final,0.546,0.000,0.122,0,0,308744,9870
clean-signoff-10,806f814 (make all THREADS=12; whole runs of both levels with --record at a5ef0f2's bench and the own checks),dmap_channel,final,1.038,0.000,0.078,0,0,603694,22696
clean-signoff-10,806f814 (make all THREADS=12; whole runs of both levels with --record at a5ef0f2's bench and the own checks),dmap_top,final,0.362,0.000,0.133,0,0,310295,9870
clean-signoff-11,1e98d51 (make channel THREADS=12 from the tree stage; strict GDS antenna check 0 markers; whole sign-off run not finished),dmap_channel,route,1.024,0.000,-0.095,0,0,,
clean-signoff-11,1e98d51 (make top THREADS=5 with that partition; not signed off),dmap_top,route,0.193,0.000,-0.004,0,0,,
clean-signoff-12,60049dc (make channel THREADS=12; make top and make top-eco THREADS=5; whole runs with --record; strict GDS antenna check 0 markers),dmap_channel,final,0.949,0.000,0.072,0,0,606717,22735
clean-signoff-12,60049dc (as above),dmap_top,final,0.462,0.000,0.105,0,0,311790,9870
clean-signoff-12,60049dc (as above; verdict of the whole run not read),dmap_top_eco,final,0.703,0.000,0.100,0,0,323762,10388
clean-signoff-13,67948d0 (make signoff THREADS=5 SIGNOFF_JOBS=4 on a clean clone; whole run with --record),dmap_channel,final,1.038,0.000,0.042,0,0,608381,22613
clean-signoff-13,630cda2 (final stage built again with the ECO round's estimate; whole run with --record),dmap_top,final,0.720,0.000,0.111,0,0,311930,9870
clean-signoff-13,630cda2 (as dmap_top),dmap_top_eco,final,0.642,0.000,0.121,0,0,324335,10388
