Release 1.0 build
=================

Both revisions of release 1.0 come from one build folder that began empty
in a clean clone, with ``NUM_CORES=8`` throughout. The build ran in steps,
each a ``make`` target of the checkout at the commit named; every stage
whose inputs had not changed was kept by its content hash, and every stage
whose inputs had changed was redone.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Stages run
     - Time
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` in a clean clone, empty build
     - ``7284a18``, fast-forwarded to ``d48e3c2`` before routing
     - synthesis to detailed route, route report, GDS, base sign-off
     - about 3 h (detailed route 8,390 s)
     - second full pass (``second-full-pass.rst``): SIGNOFF FAIL on hold
       and IR
   * - ``make hold-fix``
     - ``4a5a6f3``
     - hold-fix (3 ps margin)
     - 5,611 s
     - hold -3.9 ps on 2 endpoints, superseded
   * - ``make hold-fix``
     - ``c364a34``
     - hold-fix (10 ps margin); every earlier stage kept
     - 5,755 s
     - 540 instances added, routed clean, hold +2.8 ps
   * - ``make eco``
     - ``1858a91``
     - ECO rounds 1 and 2
     - 592 s
     - no cell changed (``eco.rst``)
   * - ``make signoff-base SIGNOFF_ARGS=--record``
     - ``efe10b9``
     - GDS, base sign-off, own checks
     - 31 min (sign-off about 18 min)
     - SIGNOFF OPEN, 26 passed, ``ir`` open; own checks pass except the IR
       aim
   * - ``make signoff-eco SIGNOFF_ARGS=--record``, beside the base's
     - ``efe10b9``
     - ECO GDS, ECO sign-off, own checks
     - 31 min
     - SIGNOFF OPEN, 27 passed, ``ir`` open; own checks pass except the IR
       aim
   * - ``make views``
     - ``8c0525d``
     - views of both revisions
     - 271 s
     - written, and each compared with its database (PASS)

From an empty folder the steps that the release keeps add up to about
5 h 20 min, and that build ran in steps. The one-go build below repeats it
in a single ``make signoff``.

One-go build
------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a fresh clone at
``e30132e``, with an empty build folder inside the clone (not linked to
any earlier build) and an empty environment apart from ``PATH``,
``HOME``, ``FLOW_HOME`` and ``PYTHON_EXE``. It started at 14:47 and ended
at 19:49 UTC, 5 h 2 min in all. At ``e30132e`` the target builds the base,
then runs the base's sign-off beside the ECO rounds and the ECO's
sign-off (7 sign-off cores each), then the views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, power grid, scan, placement
     - 93, 5, 67, 6 and 207 s
     - 
   * - clock tree, global route
     - 213 and 206 s
     - 
   * - detailed route, route report
     - 7,759 and 162 s
     - 0 router violations; hold -8.5 ps on 8 endpoints, as in the second
       pass
   * - hold-fix, GDS
     - 6,534 and 16 s
     - 540 instances added, hold cells 1,908 (3.38%), as in the stepwise
       build
   * - base sign-off and own checks, beside the ECO rounds, ECO GDS, ECO
       sign-off and own checks
     - about 40 min
     - base SIGNOFF OPEN (26 passed, ``ir`` open), ECO SIGNOFF OPEN (27
       passed, ``ir`` open); every own check passes on both except the IR
       aim
   * - views of both revisions
     - 139 and 153 s
     - written, and each compared with its database (PASS)

The make target ended with ``make signoff: failed: base eco`` (exit 2),
because the IR aim fails on both revisions, and so ``signoff-base`` and
``signoff-eco`` fail. Both ``--record`` runs rewrote ``runs/signoff.csv`` with
exactly the committed figures (the clone's checkout stayed clean), so the
one-go build reproduced the stepwise release build figure for figure at
the pinned thread count. The last lines of the two sign-off runs:

.. code-block:: text

   SIGNOFF OPEN fsst_engine (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fsst_engine_eco (not signed off): 27 passed; open: ir; not applicable: lock, antenna, rebuilt, levels, faults, record

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Revision
     - ``signoff run``
     - Open
     - Own checks
   * - base, 869.6 ps
     - SIGNOFF OPEN, 26 passed
     - ``ir``: drop/VDD 3.2106%, drop/VSS 4.1679% (at most 3)
     - scan shift (9 chains), four-state reset, routed floorplan and SLVT,
       port skew at SS and FF pass; IR aim fails (3.211%, 4.168% against
       2.85%)
   * - ECO, 833.3 ps
     - SIGNOFF OPEN, 27 passed (``frozen`` included)
     - ``ir``: drop/VDD 3.3076%, drop/VSS 4.2887%
     - the same checks pass on the ECO database; IR aim fails (3.308%,
       4.289%)

``runs/signoff.csv`` holds the figures of both recorded runs. The
``--release`` runs of both configurations are in the section below.

Release runs
------------

``signoff run signoff/fsst_engine.toml --release`` and ``signoff run
signoff/fsst_engine_eco.toml --release`` ran side by side at ``8c0525d``
on the release databases, each with its own ``--out``::

    SIGNOFF FAIL fsst_engine (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL fsst_engine_eco (not signed off): 28 passed; failed: ir; not applicable: lock, antenna, rebuilt, levels, faults

Under ``--release`` an open item fails, so ``ir`` is the only failure of
each; ``record`` passes against the committed ``runs/signoff.csv``. The
clone lies outside the project's parent folder, so ``lock`` has nothing to
compare there; ``signoff run signoff/fsst_engine.toml --only lock`` in the
working checkout passed (2 of 2).
