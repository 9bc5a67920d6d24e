Rule script
-----------

The manufacturability rules of the specification are checked on a routed
OpenROAD database by ``scripts/rules/check.tcl``. The figures it holds a
database to are written by ``scripts/rules/generate.tcl`` from the installed
IHP SG13G2 kit into ``BUILD_ROOT/rules/rules.tcl``, the same file that the
flow builds both levels with. The script names no level, so it runs on the
partition, on ``dmap_top`` and on the chip alike.

Command
~~~~~~~

From the root of a checkout, with the routed database as its argument::

   make rule-report ODB=path/to/routed.odb

The target writes the rules file from the kit when it is missing or out of
date, then runs the check. ``FINDINGS=FILE`` also writes every finding to a
file. ``BUILD_ROOT`` (default ``build``) and ``THREADS`` are taken as by the
other targets. Without make, the same check is::

   ODB=routed.odb RULES=build/rules/rules.tcl FINDINGS=findings.txt \
     openroad -no_init -exit scripts/rules/check.tcl

``make check-rules`` runs it on the final databases of both levels.

Inputs
~~~~~~

.. list-table::
   :header-rows: 1

   * - input
     - content
   * - ``ODB``
     - the routed database, holding the technology and the LEF of every
       master
   * - ``RULES``
     - the rules file written by ``scripts/rules/generate.tcl``
   * - cell Liberty
     - the kit's slow-corner cell Liberty, read to tell buffers, inverters,
       clock gates and registers apart when the clock nets are traced
   * - macro Liberty
     - for every block master, its slow-corner Liberty: the kit's for the
       SRAM macros, ``BUILD_ROOT/NAME/views/NAME_slow.lib`` for any other
   * - ``FINDINGS``
     - optional, the file that receives every finding

A block master without a Liberty file in either place stops the script with
a Tcl error before any rule is checked. A chip database that holds blocks
from elsewhere therefore needs a build root in which each such block has its
views folder (a link to the Liberty file is enough).

Rules
~~~~~

.. list-table::
   :header-rows: 1

   * - rule
     - the database passes when
   * - ``reserved_tracks``
     - no wire, via, patch, special wire, pin, obstruction or macro shape on
       the reserved layer comes within the keep-out of a reserved track. The
       tracks are counted from the database's origin. A level's own
       minimum-width obstructions along a whole track are the reservation
       itself and are allowed.
   * - ``clock_trunks``
     - every clock net above the leaf buffers is routed, and away from its
       pins (one row height round each pin's cell or port) it lies only on
       Metal4, Metal5 and the vias between them, at the rule's width, and
       keeps the rule's spacing from every other shape on those layers
   * - ``padding``
     - every placed cell of the listed masters (scan flops and cells with
       five or more signal pins) has the rule's free sites on both sides in
       its row. A site that holds a fill cell counts as free.

On a chip database every net is checked, the chip's own included, and the
reserved tracks are counted from the chip's origin.

Report
~~~~~~

The report is written to standard output. After the number of routed signal
nets, each rule prints one line, and a failed rule prints its first eight
findings below it, indented by two spaces. A finding names the net or
instance, the kind of shape, its layer and its corners in um, for example
(a padding fault planted by ``make check-rules-faults``)::

   _15976_ (sg13g2_a22oi_1) at 1629.600 374.220 has _15975_ on its east side

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``PASS RULE: SUMMARY``
     - the rule found nothing
   * - ``FAIL RULE: N findings, SUMMARY``
     - the rule found N shapes or cells that break it
   * - ``FAIL RULE: could not run: REASON``
     - the rule stopped, for example on a database without a clock tree
   * - ``rule check of BLOCK: clean, 3 rules passed``
     - last line when every rule passed; the exit status is 0
   * - ``rule check of BLOCK: not clean, RULE (N findings), ...``
     - last line otherwise, naming each rule that failed with its count of
       findings or "could not run"; the exit status is 1
   * - ``FAIL inputs: REASON``
     - ``ODB`` or ``RULES`` is missing, or the rules file lacks a figure.
       Nothing is checked and the exit status is 1.
