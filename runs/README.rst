Runs
====

Each row is one run of the flow on the full design, with the commit whose
files it used. Setup figures are at the ECO period of 833.3 ps at the slow
corner, from the flow's own reports. Area is all instances, macros
included. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first synthesis, ``LANES`` = 4 and 3
     - ``1347d94``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 15,600 / 13,800 (cells)
   * - first placement
     - ``6501314`` (RTL of ``85778ec``)
     - detailed placement
     - -30.3
     - -16,415
     - not reported
     - 
     - 
     - 16,626
   * - second placement
     - ``441b6bf``
     - detailed placement
     - -400.6
     - -2,264,409
     - not reported
     - 
     - 
     - 16,741
   * - third placement
     - ``8407dba``
     - detailed placement
     - +0.4
     - 0
     - not reported
     - 
     - 
     - 16,719
   * - clock tree, by hand on the third placement
     - ``6e05e72``
     - clock tree with repair
     - -3.0
     - not read
     - met (5 ps margin)
     - 
     - 
     - 71,065 cells
   * - global routing, by hand on that tree
     - ``229be40``
     - global route with repair
     - -15.5
     - -128
     - -0.7
     - 0
     - 
     - 75,184 cells
   * - detailed routing, by hand on that global route
     - ``3748dd8``
     - detailed route, stopped in its fourth pass
     - 
     - 
     - 
     - 
     - 6,253 after three passes
     - 
   * - first full pass: clock tree (``make cts``)
     - ``269d8ce``
     - clock tree with repair
     - -3.0
     - -13
     - met (5 ps margin)
     - 
     - 
     - 71,130 cells
   * - first full pass: global route
     - ``269d8ce``
     - global route with repair
     - -14.1
     - -132
     - met (10 ps margin)
     - 0
     - 
     - 75,129 cells
   * - first full pass: detailed route and extraction
     - ``7bc615b``
     - detailed route, GDS
     - met
     - 0
     - -25.9 (330 endpoints, flow's extraction)
     - 
     - 0 router violations after eight passes
     - 75,129 cells
   * - first full pass: sign-off run (``make signoff``)
     - ``6a780a0``
     - complete sign-off, FAIL
     - +16.8 at 869.6 ps
     - 0
     - -6.4 (20 endpoints)
     - 
     - 3,776 (M8.S.1, V8.S.1-2) and one VDD to VSS short
     - 10,977 um2 of cells

   * - second full pass, three lanes: placement
     - ``7284a18`` (clean clone, empty build)
     - detailed placement
     - +23.7
     - 0
     - not reported
     -
     -
     - 51,944 cells
   * - second full pass: clock tree
     - ``7284a18``
     - clock tree with repair
     - met
     - 0
     - met (1,289 delay cells)
     -
     -
     - 55,867 cells
   * - second full pass: global route
     - ``7284a18``
     - global route with repair
     - met
     - 0
     - met (1,368 hold cells, 2.44%)
     - 0
     -
     - 55,985 cells
   * - second full pass: detailed route and extraction
     - ``d48e3c2``
     - detailed route, GDS
     - +5.6
     - 0
     - -8.5 (8 endpoints)
     -
     - 0 router violations after six passes
     - 55,985 cells
   * - second full pass: sign-off run (``make signoff``)
     - ``d48e3c2``
     - complete sign-off, FAIL (slack, ir)
     - +41.9 at 869.6 ps
     - 0
     - -8.5 (8 endpoints)
     -
     - 0 judged markers, no short
     - 55,985 cells
   * - hold-fix stage, 3 ps margin
     - ``4a5a6f3``
     - 22 hold buffers, 44 nets routed
     - met
     - 0
     - -3.9 (2 endpoints, flow's extraction)
     -
     - 0 router violations
     - 56,007 cells

   * - hold-fix stage, 10 ps margin
     - ``c364a34``
     - 540 instances added, 1,078 nets routed
     - +5.9
     - 0
     - +2.8
     -
     - 0 router violations
     - 56,525 cells
   * - ECO rounds 1 and 2 (``make eco``)
     - ``1858a91``
     - no cell changed
     - +5.9
     - 0
     - +2.8
     -
     -
     - 56,525 cells
   * - base sign-off (``make signoff-base SIGNOFF_ARGS=--record``)
     - ``efe10b9``
     - SIGNOFF OPEN, ``ir`` open
     - +38.5 at 869.6 ps
     - 0
     - +2.8
     -
     - 0 judged markers, no short
     - 56,525 cells
   * - ECO sign-off (``make signoff-eco SIGNOFF_ARGS=--record``)
     - ``efe10b9``
     - SIGNOFF OPEN, ``ir`` open
     - +5.9 at 833.3 ps
     - 0
     - +2.8
     -
     - 0 judged markers, no short
     - 56,525 cells
   * - one-go ``make signoff SIGNOFF_ARGS=--record``, clean clone, empty
       build (``release-1.0.rst``)
     - ``e30132e``
     - both revisions to sign-off and views, 5 h 2 min; SIGNOFF OPEN on
       ``ir`` for each
     - +38.5 at 869.6 ps (base), +5.9 at 833.3 ps (ECO)
     - 0
     - +2.8
     - 0
     - 0 judged markers, no short
     - 56,525 cells
   * - fourth grid (``power-grid.rst``), clean build at 4 threads
     - ``24aff85``
     - global route with repair
     - -2.6 (placement -0.7)
     - -2.6
     - met (1,655 hold cells, 2.94%)
     - 0
     - grid only: no short, no judged marker
     - 56,292 cells
   * - fourth grid, ``make signoff SIGNOFF_ARGS=--record`` in a clean clone,
       empty build (``power-grid.rst``, Fourth grid)
     - ``cbe227f``; from the hold-fix stage on ``fb610a6``
     - route report; the hold-fix stage stopped in detailed routing
       (DRT-1231)
     - -27.9 (+8.4 at 869.6 ps)
     - -401.7
     - -17.5
     - 0
     - 0 router violations
     - 56,289 cells
   * - scratch sign-off of that routed database (``odb`` =
       ``7_route.odb``), ``--only power,ir`` and physical checks
     - ``fb610a6``
     - ``ir`` passes: 2.01% VDD, 2.45% VSS; power 91.1 mW; routing,
       DRC, LVS, electrical, clocks, grid, macros, placement pass
     -
     -
     -
     -
     - no short, 0 judged markers
     -
   * - fourth grid, hold-fix stage against 869.6 ps, in the same build
       folder (``power-grid.rst``, Fourth grid)
     - ``5a7a0ff``
     - hold-fix; the router stopped with DRT-1231, and its restart in the
       same session ended with 1,891 violations
     - +15.6 at 869.6 ps (not usable)
     - 0
     - +8.1
     - 0
     - 1,891 router violations
     - 56,819 cells
   * - fourth grid, hold-fix stage with the router in its own session; the
       router run by hand with net4400 in its reroute list
       (``power-grid.rst``, Fourth grid)
     - ``52cc8f4``
     - router stopped in its third pass with DRT-1231 on another pin
       (exit 3)
     - +8.4 at 869.6 ps (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 1,893 after two passes
     - 56,819 cells
   * - ECO round 1 trial on the fourth grid's routed base, stopped before
       detailed routing (``eco.rst``, Rounds for the fourth grid)
     - ``e203d05``
     - seven long wires split, repair, global route of 31 nets
     - +5.0 (estimate, new nets without wires)
     - 0
     - +0.4
     - 0
     -
     - 56,305 cells
   * - clean build with the hold guard (``release-1.1.rst``), global
       route with repair
     - ``acdd848``
     - global route with repair
     - -17.2 (met at 869.6 ps; -70.6 before repair)
     - -238.5
     - met (1,082 hold cells added, 2,698 in all, 4.71%)
     - 0
     -
     - 57,332 cells
   * - the same build, detailed route and route report
     - ``acdd848``
     - 0 violations after 8 passes (26,220, 5,241, 4,474, 211, 19, 3, 2,
       0), 9,754 s
     - -17.6 (-1.4 at 869.6 ps, 1 endpoint)
     - -126.9
     - met (+1.3 at the hold-fix stage's start)
     -
     - 0 router violations
     - 57,332 cells
   * - hold-fix stage with no hold margin, in the same build folder
     - ``d7b83ef``
     - 3 threshold-voltage swaps; 11 nets routed again; stopped in the
       router (see ``release-1.1.rst``)
     - +4.0 at 869.6 ps (global estimate)
     - 0
     - +1.3
     -
     - 1,892 after the first pass
     - 57,332 cells
   * - global route with a second setup repair, at 4 threads from that
       build's tree database, not kept
     - ``5cb30dc``
     - global route with repair
     - met (3 swaps, 5 hold cells)
     - 0
     - met (2,703 hold cells, 4.71%)
     - 0
     -
     - 57,337 cells
   * - ECO round 1 trial on that build's routed base, stopped before
       detailed routing (``eco.rst``)
     - ``acdd848``
     - 24 wires split, 1 swap, 33 nets globally routed
     - +5.4 (estimate, new nets without wires)
     - 0
     - +1.3
     - 0
     -
     - 57,356 cells
   * - release build (``release-1.1.rst``): global route with repair,
       hold guard and the second setup repair
     - ``3d108ec``
     - global route with repair
     - met (-70.6 before repair)
     - 0
     - met (2,703 hold cells, 4.71%)
     - 0
     -
     - 57,337 cells
   * - the same build, detailed route and route report
     - ``3d108ec``
     - 0 violations after 6 passes (26,265, 4,939, 4,410, 222, 23, 0),
       8,085 s
     - -22.5 (+13.8 at 869.6 ps)
     - -266.4
     - -0.3 (1 endpoint)
     -
     - 0 router violations
     - 57,337 cells
   * - the same build, hold-fix stage with the routed nets held
     - ``f096bcd``
     - 1 hold cell, 2 nets routed (1, 0 violations), 473 s
     - +13.8 at 869.6 ps
     - 0
     - +1.2
     -
     - 0 router violations; sign-off ``routing`` and ``drc`` pass
     - 57,338 cells
   * - the same build, base sign-off with ``--record``
     - ``f096bcd``
     - SIGNOFF PASS, 28 passed
     - +13.8 at 869.6 ps
     - 0
     - +1.2
     -
     - pass
     - 57,338 cells
   * - the same build, ECO rounds 1 and 2 (sizing and threshold voltage)
     - ``f096bcd``
     - 7 and then 19 cells resized, routed with the other nets held,
       each round proved by ``equiv``
     - -5.2 after round 1, +6.1 after round 2
     - 0
     - +1.2
     -
     - 0 router violations; sign-off ``routing`` 75 and ``drc`` 31
       violations
     - 57,338 cells
   * - the same build, ECO sign-off with ``--record``
     - ``f096bcd``
     - SIGNOFF FAIL on ``routing`` and ``drc``, 27 passed
     - +6.1
     - 0
     - +1.2
     -
     - fail
     - 57,338 cells
   * - build of the mended RTL (``mended-rtl-build.rst``): global route
       with repair and hold guard
     - ``5dc50e2``
     - global route with repair
     - met
     - 0
     - met (2,800 hold cells, 4.88%)
     - 0
     -
     - 57,427 cells
   * - the same build, detailed route and route report
     - ``5dc50e2``
     - detailed route, extraction
     - -8.2 (7 endpoints); +20.0 at 869.6 ps
     - -17.3
     - met
     -
     - 0 after seven passes
     - 57,424 cells
   * - the same build, first sign-off runs
     - ``5dc50e2``
     - SIGNOFF FAIL on ``electrical`` in both revisions (slew of one net,
       one port without a buffer)
     - +21.8 at 869.6 ps; +3.9 ECO
     - 0
     - +0.7
     -
     - pass
     - 57,427 cells
   * - the same build, hold-fix repair, ECO rounds (threshold voltage in
       place) and sign-off with ``--record``
     - ``24e5269``
     - **SIGNOFF PASS** on both revisions
     - +19.6 at 869.6 ps; +3.9 ECO
     - 0
     - +0.7
     -
     - pass
     - 57,430 cells
   * - build of the mended grid (``grid-cut-fix.rst``), clean clone at
       ``7e94891``
     - ``7e94891``
     - detailed route, stopped in its third pass
     - met at global route
     - 0
     - met (2,797 hold cells, 4.87%)
     - 0
     - 27,137 and 5,676 after the first two passes
     - 57,424 cells
   * - build of the mended grid for sign-off (``grid-rebuild.rst``), clean
       clone of ``758856e`` moved to ``71e88d6`` (checks and documents only)
     - ``71e88d6``
     - detailed route, stopped in its fourth pass
     - met at global route
     - 0
     - met (2,797 hold cells, 4.87%)
     - 0
     - 27,137, 5,676 and 4,678 after the first three passes
     - 57,424 cells

Records
-------

- ``synthesis-lanes.rst``: cell counts at ``LANES`` = 4 and 3, and the move
  to three lanes.
- ``place-scan-enable.rst``: the scan enable's tree at the core period, and
  the bound that let placement meet 833.3 ps.
- ``cts-clock-gates.rst``: clock gates, SRAM clocks and hold repair in the
  clock tree stage.
- ``signoff-global-route.rst``: the sign-off checks that ran on the
  globally routed database of the four-lane design.
- ``first-full-pass.rst``: the first pass from a clean build to GDS and
  the complete sign-off run, with the causes of each miss.
- ``worst-paths.rst``: the worst setup and hold paths of that sign-off run.
- ``power-grid.rst``: the diagnosis of the first grid, the three grids
  tried after it, a staggered bump map, and the fourth grid's build to
  detailed routing with its sign-off IR figure and its hold-fix stage.
- ``route-fourth-grid.png``: the fourth grid's routed design, drawn by its
  route-report stage and reduced to 64 colours in the same way as
  ``route.png``.
- ``flow-vs-signoff.rst``: the flow's routed report against sign-off's.
- ``second-full-pass.rst``: the three-lane pass from a clean build, its
  sign-off run and the hold-fix stage.
- ``eco.rst``: the timing ECO rounds and the ECO revision's sign-off.
- ``release-1.0.rst``: how the release databases were built, and the
  verdicts of both revisions.
- ``release-1.1.rst``: the two clean builds towards release 1.1, their
  steps, stage times and verdicts.
- ``grid-cut-fix.rst``: V8 cuts that overhung an M9 strap end, their
  fix, the grid deck that checks M8 and M9 on the whole die, and the
  rebuild that was stopped in detailed routing.
- ``grid-rebuild.rst``: the supply spacing rules of M1 to M7 in the grid
  deck, the grid cut landing check, and the clean build for sign-off of
  the mended grid, stopped in detailed routing.
- ``mended-rtl-build.rst``: the RTL mends and their tests, the clean build
  of the mended RTL, its first sign-off runs, the hold-fix repair and the
  signed-off runs of both revisions.
- ``route-mended-rtl.png``: the routed base of that build, drawn by its
  route-report stage before the hold-fix stage, reduced to 64 colours in
  the same way as ``route.png``.
- ``route-release-1.1.png``: the routed base of the release build, drawn by
  its route-report stage before the hold-fix stage added one hold cell,
  reduced to 64 colours in the same way as ``route.png``.
- ``signoff.csv``: the figures of the latest recorded sign-off run, written
  by ``signoff run --record``.
- ``place.png``: the third placement of the four-lane design.
  ``route.png``: the routed second full pass, drawn by the route-report
  stage (``7_route.png``) and reduced to 64 colours with ImageMagick
  (``convert 7_route.png -colors 64 PNG8:route.png``).
