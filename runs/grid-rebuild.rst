Rebuild of the mended grid
==========================

The build that is to sign off the grid of ``7e94891`` (no V8 cut within
20 nm of an M9 strap's end), and the two checks added beside it: supply
spacing on M1 to M7 in the grid deck, and the landing of every grid cut.

Checks added at ``71e88d6``
---------------------------

Sign-off's ``drc`` runs the kit's deck on a share of the die's windows,
and its ``routing`` check leaves spacing between supply wires to ``drc``,
so supply shapes of M1 to M7 outside the windows had no spacing check.

``tests/drc/grid.drc`` now finds the supply shapes of M1 to M7 without
net names: every M8 shape is a supply shape, since signals end at M7, and
going down, a shape is a supply shape where a cut of the via layer above
joins it to a supply shape above. It then applies the kit deck's spacing
rules of each layer (S.1 to S.6 of M1 to M3, S.1 to S.5 of M4 to M7, with
the kit deck's measures) to those shapes alone, on the whole die.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - GDS streamed from the global-routed database of the build at
       ``7e94891`` (scratch run, whole die, KLayout 0.30.8)
     - no marker, 1 min 45 s. Supply polygons found: 12,261 on each of M4
       to M7, 9,517 on M3, 734 on M2 and on M1 (the 367 rails of each net)
   * - ``make drc-cases``: stacks of both nets with M2 rails 252 nm apart
     - no marker
   * - the same with a rail of one net 15 nm from the other's M2 pad; the
       same on M1; an M5 wire 20 nm across the tracks from the other net's
       pad
     - ``M2.S.1``, ``M1.S.1``, ``M5.S.1``
   * - a rail that no cut joins to the grid, 15 nm from a supply pad
     - no marker (a signal shape: the router's checker judges it)

While its cases were first drawn, two of them put the second rail over the
first stack's pad, and ``make drc-cases`` failed on both (``found '',
expected 'M2.S.1'``) until they were drawn apart.

``tests/floorplan/grid_cuts.py`` reads every ``VDD`` and ``VSS`` via of a
database and each of its two metal shapes. A shape that touches a wire of
its net on that layer, or an SRAM supply pin, must lie wholly on them; a
shape that touches none is a stack pad, made of the shapes of the cuts
above and below it, and one of those must hold all the others. On the
power-grid database of ``7e94891`` all 381,302 shapes pass: the pads of
pdngen's stacks nest (on M3 the V3 shape holds the V2 one, on M7 the V6
shape holds the V7 one), and the V8 cuts of the widened straps lie inside
the M9 shapes. ``grid_cuts_cases.py`` plants, in memory, a VIA89 11 nm past
the lowest VSS strap's end, a VIA34 across a stack pad and a VIA12 off
the rails, and finds each (7 faults, all at the planted places).
``check_floorplan.py`` runs the check on the globally placed, the routed
base and the ECO databases.

The CI equivalent (``make ci``, ``NUM_CORES=4``, clean clone, empty
``HOME``) passed at ``71e88d6`` in 25 min 51 s, beside the detailed
routing below.

Clean build
-----------

A clean clone of ``758856e`` was started with ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record``, an empty build folder and an empty ``HOME``.
Before any sign-off step ran, the clone was moved to ``71e88d6``, which
changes only checks and documents, none of them an input of a stage.

Every stage up to global route matched the builds at ``24e5269`` and
``7e94891`` figure for figure: 57,424 standard cells, 302 SLVT (0.53%),
2,797 hold cells (4.87%), setup met at 869.6 ps on the global estimate,
0 antenna violations. The router's first three passes left 27,137, 5,676
and 4,678 violations, the same counts as the build at ``24e5269``.

+----------------+---------------------+----------------------------------+
| Stage          | Build at ``24e5269``| This build (``71e88d6``)         |
+================+=====================+==================================+
| synthesis      | 77 s                | 215 s                            |
+----------------+---------------------+----------------------------------+
| floorplan,     | 4, 53 and 5 s       | 9, 156 and 13 s                  |
| grid, scan     |                     |                                  |
+----------------+---------------------+----------------------------------+
| placement      | 178 s               | 534 s                            |
+----------------+---------------------+----------------------------------+
| clock tree     | 177 s               | 487 s                            |
+----------------+---------------------+----------------------------------+
| global route   | 597 s               | 1,421 s                          |
+----------------+---------------------+----------------------------------+
| detailed route | 7,626 s, 7 passes   | pin access 9 min 22 s; passes 1  |
|                |                     | to 3: 62 min, 98 min 37 s and    |
|                |                     | 83 min 55 s; stopped in pass 4   |
+----------------+---------------------+----------------------------------+

The detailed route ran at 8 threads; up to the middle of its first pass
it shared the machine with the CI run above (4 threads), and during its
third pass with a scratch ``signoff run --only drc`` (4 threads) on the
global-routed GDS of ``7e94891``, which passed with the new deck
(``own/grid: 43 rules ran``, 809 s). Detailed routing alone takes about
five hours at 8 threads on this machine, and with the 47 minutes of the
stages before it, more than a working session leaves for it, so the run
was stopped in its fourth pass and neither revision of the mended grid has
been routed, streamed or signed off. The stages to global route are kept
in the build folder and are reused when their inputs are unchanged, so
``make signoff`` starts from detailed routing when run again there.
