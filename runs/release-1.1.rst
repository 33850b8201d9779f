Release 1.1 build
=================

Each build for release 1.1 ran in a fresh clone under ``/var/cache`` with
an empty build folder inside the clone, ``NUM_CORES=8`` throughout, and an
empty environment apart from ``PATH``, ``HOME`` (an empty folder),
``FLOW_HOME``, ``PYTHON_EXE`` and ``PDK_ROOT``. The command was
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` each time. It was
stopped and resumed in the same folder at a later commit where a stage
failed or was judged wrong; each resumed run kept every stage whose inputs
had not changed by its content hash, which the ``stage`` lines of its log
show (``inputs unchanged, ... kept``).

Release build
-------------

The release build began at 18:42 UTC at ``3d108ec`` in a fresh clone
(``/var/cache/fsst/rel4``) with an empty build folder and ran to the
routed and signed-off base, the ECO rounds and the views in one session.
Three times during its detailed routing the waiting ``make`` processes
were stopped (the routing stage's own shell and router ran on) and
``make signoff`` was started again in the same folder at a later commit,
so that the later stages ran with the changed ECO scripts: at ``e9e3942``
(19:19, routed nets held in ECO routing), ``42fe098`` (21:03, rounds
without wire splits) and ``f096bcd`` (21:27, empty pending list, and
``SIGNOFF_ARGS="--record --release"``). Each restart kept every stage
whose inputs had not changed (``inputs unchanged, ... kept`` in its log).

Sign-off refuses ``--release`` with ``--record`` (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your
own``), so both sign-off runs of ``make signoff`` stopped at once, and the
own IR aim checks, which read their reports, failed for want of them. The
recorded runs were then started by hand in the same folder at the same
commit (``signoff run signoff/NAME.toml -j 7 --record --out
build/signoff/full`` or ``.../eco``), the IR aim check run again on each
report, and the release runs came after them (``make release-check``,
``0217a43``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, power grid, scan, placement, clock tree
     - 101, 4, 60, 7, 228 and 277 s
     -
   * - global route, with repair, hold guard and the second setup repair
     - 733 s
     - 833.3 ps met, 869.6 ps met, hold met; 57,337 standard cells,
       2,703 hold cells (4.71%), 305 SLVT
   * - detailed route
     - 8,085 s (2 h 15 min; peak 24.0 GB)
     - 0 violations after six passes: 26,265, 4,939, 4,410, 222, 23, 0
   * - route report
     - 200 s
     - 869.6 ps +13.8 ps; 833.3 ps -22.5 ps (TNS -266.4 ps, 28
       endpoints); hold at FF -0.3 ps on 1 endpoint
   * - hold-fix (869.6 ps, hold margin 0)
     - 473 s
     - 1 hold cell; 2 nets routed with every other net held (1, 0
       violations); 869.6 ps +13.8 ps, hold +1.2 ps
   * - GDS
     - 11 s
     -
   * - base sign-off, ``--record`` (by hand)
     - 1,120 s
     - **SIGNOFF PASS** ``fsst_engine``: 28 passed; setup +13.8 ps at
       869.6 ps, hold +1.2 ps, IR drop 2.011% (VDD) and 2.454% (VSS)
   * - base own checks
     - in ``make signoff-base``
     - scan shift through all nine chains, four-state reset, routed
       floorplan and chains (SLVT 305 of 57,338, 0.53%), port skew at SS
       and FF pass; IR aim passes when run on the report (2.011% and
       2.454% against 2.85%)
   * - ECO round 1
     - 975 s
     - -22.5 ps to -5.2 ps at 833.3 ps (routed), 7 cells resized
   * - ECO round 2
     - 732 s
     - -5.2 ps to +6.1 ps (routed), 19 cells resized since the base
   * - ECO GDS
     - 10 s
     -
   * - ECO sign-off, ``--record`` (by hand)
     - 1,111 s
     - **SIGNOFF FAIL** ``fsst_engine_eco``: 27 passed, ``routing`` and
       ``drc`` failed; setup +6.1 ps at 833.3 ps, hold +1.2 ps, IR drop
       2.085% (VDD) and 2.542% (VSS), touched cells 0.03%, ``frozen``
       passes
   * - ECO own checks
     - in ``make signoff-eco``
     - scan shift, routed floorplan and chains, port skew pass; IR aim
       passes when run on the report (2.085% and 2.542%)
   * - views of both revisions
     - 146 and 153 s
     - written, and each compared with its database (PASS)
   * - ``make release-check`` (``0217a43``, same folder)
     - 1,149 s
     - base: **SIGNOFF PASS** ``fsst_engine`` under ``--release``, 29
       passed (``record`` 17 of 17); the ECO run was stopped after about
       6 minutes, since the recorded ECO run had already failed

The ECO revision's ``routing`` check found 75 violations in 9 rules
(corner spacing on M2 and M3, end-of-line keep-out and spacing on M3 to
M5, one M4 spacing), and ``drc`` 31 markers in the 77 windows it drew
(M2.S.6 and M3.S.6 corner-to-corner, M4.S.2 and M5.S.2). The rounds
routed 37 nets again (their routing statements differ between the hold-fix database
and the ECO's DEF). In 74 of the 75 violations one net is one of those 37
and the other an unchanged neighbour; in the last, neither. For example::

   Metal Spacing/M4: net9851 and net9887 at 28.735 55.260 um
   Lef58EolKeepOut/M3: net7200 and net9261 at 16.560 56.891 um

Neither the DRT-1231 retry nor the retry for held nets named in the
router's violations fired in the hold-fix stage or either round (their
logs hold no such line); each routed in one attempt.

The rounds routed those nets with every other net held as fixed shapes,
and the router reported 0 violations: it does not judge these rules
between its own wires and fixed shapes. The base's hold-fix stage,
routed the same way for two nets, passes both checks.

So the base is signed off and the ECO revision is not, and there is no
release 1.1. What is left, in order:

- The ECO's router must judge the changed nets against their neighbours
  as routes. Since ``848fe97`` the ``eco-check`` stage does that after the
  last round (``eco/route_check.tcl``): the nets whose routing differs from
  the base's DEF, and every routed net with a shape within 200 nm of theirs
  on the same metal layer, keep their wires as ordinary routes, the rest
  is held, and the router runs; the stage then extracts and runs ``equiv``.
  On a scratch copy of this build's round 2 database (8 threads) it named
  37 nets, kept 7,164 neighbours and held 50,220 nets; the router's first
  pass took 9 min 10 s at 23 GB and found 1,914 violations, mostly
  end-of-line (eolKeepOut 927 on M3 and 255 on M4, EOL 259 on M3) and
  metal spacing on M1 to M4 (372), and the run was stopped there. A held
  net becomes one rectangle per path segment, so a wire that was one
  polygon now shows line ends where its segments meet. A copy of the
  script run for the first pass alone (``-droute_end_iter 0``, scratch)
  wrote the router's report: of its 1,914 violations, 1,473 are
  end-of-line rules between a kept route and a held shape (912
  eolKeepOut and 254 end-of-line spacing on M3, 237 on M4, 69 on M6) and
  24 other rules between the two; 316 lie between two kept routes, 280 of
  them M1 and M2 spacing (as on the unchanged routed base read back); 91
  lie between a rerouted net and a kept neighbour (38 M4 and 25 M3
  spacing, 23 end-of-line), the kind that sign-off found; 10 name one
  kept route alone. So the held shapes, as given,
  raise end-of-line findings that the same wires as routes did not; the
  next step is to hold each net as its merged polygons, or to hold only
  nets beyond the end-of-line reach. The stage is in the flow but
  unproven. FLW-90 was seen failing on an empty net list. A first try that kept every routed net within 0.5 µm of the
  changed nets' guides on any layer (8,605 nets, on the trial database of
  round 2) was stopped at 40% of the router's first pass, with 778
  violations found and 22 GB in use.
- Then ``make signoff`` in the same folder at that commit: eco/hold.tcl is
  new in the hold-fix stage's inputs, so the hold-fix stage, both rounds,
  ``eco-check`` and both sign-off runs run again; then ``make
  release-check`` for both revisions.

First clean build (stopped)
---------------------------

.. list-table::
   :header-rows: 1

   * - Start (UTC)
     - Commit
     - Stages run
     - Time
     - Result
   * - 12:46
     - ``e61ce4e``
     - synthesis, floorplan, power grid, scan, placement, clock tree
     - 111, 5, 70, 6, 216 and 231 s
     - global route stopped at once: ``all_fanout`` is not an OpenROAD
       command
   * - 13:02
     - ``acdd848`` (only ``flow/hold_guard.tcl`` changed)
     - global route with repair and hold guard; detailed route; route
       report
     - 460, 9,754 and 271 s
     - see below
   * - 16:06
     - ``c07c0d7``
     - hold-fix
     - stopped after 14 min
     - with its 10 ps hold margin the stage put 202 hold cells on 201
       endpoints of a base that held by +1.3 ps, and sent 413 nets to the
       router; the margin was set to 0
   * - 16:20
     - ``5009808``
     - hold-fix
     - 8 min
     - OpenROAD crashed (signal 11 in ``GlobalRouter::addDirtyNet``) on
       the threshold-voltage swap made before the incremental global
       route; reverted at ``d7b83ef``
   * - 16:29
     - ``d7b83ef``
     - hold-fix
     - stopped after 57 min, in the router's second pass
     - 3 threshold-voltage swaps, 0 cells added, setup +4.0 ps at
       869.6 ps on the global estimate; the 11 nets of the swapped cells
       lost their wires, and the router read 1,892 violations after its
       first pass (36 min) and 1,871 at 30% of the second

The build was stopped there, since the base's sign-off, the ECO rounds and
both revisions' views could not finish in the working day that remained; the machine
was replaced between working days and did not keep ``/var/cache``, so the next
build begins empty again.

Stage times at 8 threads on this machine: synthesis 111 s, floorplan 5 s,
power grid 70 s, scan 6 s, placement 216 s, clock tree 231 s, global route
460 s, detailed route 9,754 s (2 h 43 min; release 1.0's took 8,390 s on
another machine), route report 271 s: 3 h 6 min to the routed and
reported base. The router's passes: 26,220, 5,241, 4,474, 211, 19, 3, 2
and 0 violations, the first taking 27 min 50 s and the third about
40 min, at a peak of about 24 GB.

The figures of the build (flow reports):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at 833.3 ps
     - Setup at 869.6 ps
     - Hold at FF
     - Cells
   * - global route, before repair
     - -70.6 ps, 61 endpoints
     - -34.3 ps, 28 endpoints
     - -12.0 ps, 202 endpoints
     -
   * - global route, repaired (hold under the guard)
     - -17.2 ps, 50 endpoints
     - met
     - met, 1,082 hold cells added
     - 57,332 standard cells, 2,698 hold cells (4.71%), 302 SLVT
   * - route report
     - -17.6 ps, 25 endpoints (TNS -126.9 ps)
     - -1.4 ps, 1 endpoint
     - met (+1.3 ps in the hold-fix stage's timing)
     - the same

The worst routed path at 833.3 ps is the core reset's release to a clock
gate enable, as in the previous build: from
``core_reset_synchronizer.stages[2]`` (clocked at 360.7 ps) through
``place7435`` and ``place7422`` (117.3 ps) to
``compare.compare_gate.gate_split2`` ENA, -17.6 ps.

What the next build changes
---------------------------

- Global route repairs setup once more after placing the hold cells
  (``5cb30dc``), so that the routed base should meet 869.6 ps and hold
  with no routed repair, and the hold-fix stage should change nothing and
  skip the router.
- A threshold-voltage swap keeps the cell's pins and so its wires; it
  needs no routing. The rounds lose those wires only because the swaps are
  made inside the incremental global route. Swaps made by the stage's own
  loop over the failing paths, outside it, would keep them; not yet
  written.
- Detailed routing of a routed database here starts from hundreds of
  violations even without a change (section Router on an unchanged
  routed database), so each routed ECO round costs passes of about half an
  hour over the whole block. Ways to try, each judged on one round:
  holding the unchanged nets as fixed shapes so that the router works on
  the changed nets alone, and placing fill after detailed routing, as the
  platform's own flow does, rather than before it.

Router on an unchanged routed database
--------------------------------------

To tell whether the violations of the hold-fix stage's router come from
its change, ``detailed_route`` ran at 8 threads on that build's
``7_route.odb`` itself, read as the routing stage wrote it, with no cell,
fill or wire changed and 0 nets without wires (a scratch script, not kept
in the repository). Its first pass took 33 min 53 s and ended with::

   [INFO DRT-0199]   Number of violations = 1777.
   Viol/Layer          M1     M2     M3
   Metal Spacing      602   1174      1

The run was stopped in its second pass, before it wrote its violation
report, so the nets are not known. So a routed database of this flow,
read back into the router, shows about 1,800 spacing violations on M1 and
M2 that the routing stage had ended without; a routed repair then pays for
them whatever it changed. The earlier restart of the hold-fix stage's
router found most of its violations on the gated clock roots against the
M1 and M2 rails (``power-grid.rst``, Fourth grid); whether these are the
same was not checked.
