Top antenna session after the trunk front buffers
=================================================

Runs
  ``make all THREADS=8`` and again with ``THREADS=12``, from the tree of
  5d4bd48 (the front buffers of runs/trunk-front-1.rst), the top rebuilt
  from its clock tree stage on the partition of that commit.

Result
  The top's ECO left 90 nets over the antenna rule, against 83 in the
  rebuild of ba6f7e9, the clock trunk nets among them no longer. The
  antenna session (flow/lib/antenna.tcl) found 91 nets on loading the ECO's
  database, placed its diodes, and then stopped inside the detailed router
  in its fourth pass (the guides pass), with the C++ exception
  ``vector<bool>::_M_fill_insert`` reported as a Tcl error, at 8 and at
  12 threads alike. The top has therefore no final database on 5d4bd48.

  A third try with ``repair_antennas -iterations 1`` in that session (the
  router warns with GRT-0121 that a repair on detailed wires should run
  once) stopped at the same place; that change was not kept. A fourth,
  on a copy of the ECO's database with ``-droute_end_iter 3`` in the
  session's router call, stopped at the same place as well: the guides
  pass runs after the last numbered pass regardless of that setting.

Not done
  The cause inside the router has not been found. The session's own
  steps before the router (diodes legalised with all other cells held,
  clock trunks detached, their shapes as obstructions, access points
  cleared) are the candidates; none was taken out one at a time.
