The antenna session routes a leftover net again
===============================================

The final stage's antenna sessions (``flow/lib/antenna.tcl``) take the
wire off each signal net that the stage's last routing run left in a
violation and route it again. In final-router-1 and clean-signoff-5 the
router's 16 iterations cleared every violation before the sessions, so that
part had never run. This run makes it run on a routed database, as a make
target.

Target
------

``make check-antenna-leftover`` copies the partition's ``final.odb`` into a
folder of its own, puts a violation report of the detailed router in the
place of the ECO's (``reports/eco_drc.rpt``), and runs the antenna session
on the copy with the partition's functional constraints, 4 threads. It
passes only when the session reads the one net of the report, prints that
it routed the net again, ran a detailed route whose report has no
violation (``flow/lib/router_clean.sh``), ended without an unrouted net
(the session's own ``check_routed_nets``), and saved a database in which
the net has a wire (tests/cases/antenna/net_wire.tcl, which looks the net
up as the session does).

The report, tests/cases/antenna/left_held_count.rpt, is one violation from
the third iteration of the partition's route stage in clean-signoff-6's
build: a Metal2 spacing violation on ``u_demapper.held_count\[0\]``, a net
of six pins, named as the router names it, with escaped brackets.
tests/cases/antenna/left_unknown.rpt names a net that the partition does not
have.

Runs
----

On the build of clean-signoff-6 (partition ``final.odb`` 6d5e75c3, the
file of releases 1.0 and 1.1), beside that run's sign-off:

- left_unknown.rpt: the session read one net, routed nothing again, and
  its detailed route left no violation; the check failed, as it must::

    FAIL the session did not route u_demapper.no_such_net\[0\] again
    FAIL net u_demapper.no_such_net\[0\] is not in .../final.odb

  The first attempt at the check also failed on left_held_count.rpt,
  because it looked for the net's name without the escapes in the
  session's line, and looked the net up only by that name; the database
  keeps the escaped name. Both were corrected before the run below.
- left_held_count.rpt, about 7.5 minutes::

    antenna: 0 nets over the rule after the ECO
    antenna: 1 nets in a violation left by the last routing run (.../reports/eco_drc.rpt)
    antenna: u_demapper.held_count\[0\] routed again
    antenna: 0 gates given a buffer
    antenna: 0 nets over the rule after repair
    router_clean: no violation left in .../reports/antenna_drc.rpt
    PASS net u_demapper.held_count\[0\] has a wire, 6 pins, in .../final.odb
    PASS antenna leftover: u_demapper.held_count\[0\] routed again, no violation left

The detailed route of the one net left 32 violations (Metal2 and Metal3
spacing, shorts, minimum area, one off-grid) after its first pass and its
first two optimisation iterations, and none after the third; the router
then ended. So the reroute depends on the later iterations that the
session gives it (``-droute_end_iter 16``).

Not covered
-----------

The report is one of the router's own, taken from the route stage and
placed where the ECO's would be; no ECO of this build left such a net. The
check reroutes one net of the partition, not of the top, and not one that
also breaks the antenna rule.
