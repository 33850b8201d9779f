Grid cuts at a strap end
========================

The GDS of the build at ``24e5269``, which passed sign-off in both
revisions, was found to break M9.L.1 (minimum feature length 40 nm) at
(8.710, 2.146), (8.807, 2.146) and (8.944, 2.146) µm. Sign-off's ``drc``
check runs the kit's deck on a share of the die's windows, and none of
them held that corner. The power-grid database built again here from the
same files holds the shapes that cause it.

Cause and fix
-------------

pdngen starts all 70 VDD strap shapes and 50 of the 72 VSS ones at
y = 2.151 µm, and the other 22 VSS ones at 2.120 µm. The bottom VSS rail,
centred at y = 2.160 µm, has M8 straps only on the row segments at the
two ends of the south edge. The step that widens the M9 straps placed its
V8 cuts on every M8 strap that overlaps a strap's span, and over the west
segment that included the bottom rail under the VSS strap at x = 9.14 µm,
which starts at 2.151 µm. Each VIA89 carries a 40 nm M9 square, and four
of them (y = 2.14 to 2.18 µm) overhung the strap end by 11 nm, which
leaves M9 edges of 11 nm. A dump of every V8 via of ``3_pdn.odb`` against
the M9 shapes of its net found these four outside any M9 shape (VSS,
x = 8.710 to 9.041 µm) and no other.

``7e94891`` places no V8 cut within 20 nm of a strap's end. The power-grid
stage then wrote 109,578 cuts where it had written 109,582, and every V8
via lies inside one M9 shape of its net. Both nets still pass
``check_power_grid``.

Grid deck
---------

The kit's deck also measures spacing by projection, so it does not see a
gap between the corners of short edges. ``tests/drc/grid.drc``
checks L.1 and S.2 to S.4 of M8 and M9 on the whole die, with gaps at edges
under 80 nm measured in every direction, and sign-off runs it as an own
deck. ``make drc-cases`` (in ``ci``) runs it on six drawn layouts.

.. list-table::
   :header-rows: 1

   * - Input
     - Grid deck
     - Kit's deck
   * - M7 to M9 supply shapes of ``3_pdn.odb`` before ``7e94891``, copied
       to a GDS in a scratch run (whole die)
     - 8 ``M9.L.1``
     - 8 ``M9.L.1``, besides the stock rules ``M8.S.6``, ``M8.S.8``,
       ``M9.W.2`` and ``V7.M8.AUX.2``
   * - the same after ``7e94891``
     - none
     - stock rules only (966 ``M8.S.6``, 930 ``M8.S.8``, 29,570
       ``V7.M8.AUX.2``)
   * - drawn corner gaps of 42.4 and 36.1 nm between short edges
     - ``M9.S.3``, ``M8.S.2``
     - none (only ``A.1`` and ``W.2`` of the small squares)
   * - GDS streamed from the global-routed database of the build at
       ``7e94891``, in sign-off's ``drc`` (``--only drc``)
     - ``own/grid``: 8 rules ran, pass (11.6 s on its own)
     - pass on 77 of 384 windows; 4 of 4 items, 619 s
   * - the same GDS with a 40 nm M9 square 11 nm below the lowest strap's
       end (``tests/faults/grid_overhang.py``)
     - ``fail own/grid/M9.L.1: 2 of 'M9.L.1: edge shorter than 40 nm' at
       (170.75, 2.11) ..., (170.71, 2.11)``
     - pass on the same 77 windows

Sign-off's faults check plants that square at a release
(``release = true``), since CI builds no layout. A release can't be run
with ``--only``, so the entry was run once with its release flag off, in a
scratch configuration on the same GDS: ``faults`` passed in 1,369 s,
``caught by drc:own/grid/M9.L.1: 2 of 'M9.L.1: edge shorter than 40 nm'
at (170.75, 2.11) ..., (170.71, 2.11)``.

Rebuild not finished
--------------------

A clean clone of ``7e94891`` was built with ``make gds eco-gds
NUM_CORES=8``, an empty build folder and an empty ``HOME``. Synthesis to
global route matched the build of ``24e5269`` figure for figure (57,424
standard cells, 302 SLVT, 2,797 hold cells after global route, both
periods met on the estimate). Detailed routing left 27,137 violations
after its first pass and 5,676 after its second, as before, but this
machine took 57 minutes for the first pass and about 94 minutes for the
second, against 2 h 7 min for all seven passes of the earlier build. The
run was stopped in its third pass so that the work could land. Up to
global route it shared the machine with bench and deck runs of up to seven
more threads, and detailed routing ran alone for most of its time. Neither
revision of the mended grid has been routed, streamed or signed off, so
the layout at this commit is not signed off.

+----------------+---------------------+---------------------------+
| Stage          | Earlier build       | Build of ``7e94891``      |
+================+=====================+===========================+
| synthesis      | 77 s                | 183 s                     |
+----------------+---------------------+---------------------------+
| placement      | 178 s               | 432 s                     |
+----------------+---------------------+---------------------------+
| clock tree     | 177 s               | 405 s                     |
+----------------+---------------------+---------------------------+
| global route   | 597 s               | 1,234 s                   |
+----------------+---------------------+---------------------------+
| detailed route | 7,626 s, 7 passes   | stopped in pass 3, passes |
|                |                     | 1 and 2 took 3,427 s and  |
|                |                     | about 5,600 s             |
+----------------+---------------------+---------------------------+
