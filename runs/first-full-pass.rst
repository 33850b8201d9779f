First full pass to GDS
======================

This pass rebuilt every stage with ``make route gds route-report`` from a
clean build folder, at ``NUM_CORES`` = 8. Synthesis, floorplan, power grid,
scan and placement came out as in the third placement (commit ``8407dba``):
62,894 cells after synthesis, 47.95% of the L at floorplan, +0.4 ps at
833.3 ps after placement. The stages after placement ran with the scripts
of commits ``269d8ce`` (clock tree, global route) and ``7bc615b`` (detailed
route).

Clock tree
----------

The tree builder again clocked the ungated registers, which hold every port
register, ahead of the gated ones::

    Mean clock arrival: gated 389.0 ps (8304), ungated 375.5 ps (1698), gap -13.5 ps
    Mean clock arrival: gated 389.0 ps (8304), ungated 385.2 ps (1698), gap -3.8 ps

The branch balance now delays whichever branch is early, so one buffer went
in front of the ungated tree's root. Port registers more than 30 ps from the
mean would be moved to a nearer leaf, and none needed it. The project's skew
check read the tree database at 20.8 ps at SS and 15.4 ps at FF (limit
41.7 ps), with the clock wires estimated on M5 as the stage estimates them.
The 45.0 ps of the earlier tree came from the platform's default clock wire
estimate, under which the same earlier tree read 28.2 ps with the M5 one.

Hold repair with 5 ps of margin inserted 8,232 buffers (5,039 endpoints),
and the stage ended at -3.0 ps at 833.3 ps (7 endpoints), met at 869.6 ps,
with hold met and 71,130 cells.

Global route
------------

Global routing had no overflow (21.85% of the resources, M2 38.6%, M3
37.9%). Repair with the global wires fixed seven slew violations on the
split clock gates' enable nets (up to 554 ps against 320 ps), recovered
setup and met hold with 10 ps of margin:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup at 833.3 ps
     - Setup at 869.6 ps
     - Hold
     - Cells
   * - before repair
     - -52.6 ps, 223 endpoints
     - -16.3 ps, 3 endpoints
     - -13.1 ps, 199 endpoints
     - 71,130
   * - after repair
     - -14.1 ps, 28 endpoints
     - met
     - met
     - 75,129

Hold repair added 3,964 buffers, most of them for the 10 ps margin, since
only 199 endpoints missed hold outright. Antenna repair found no violation,
because the technology LEF has no antenna rules.

The first detailed route stopped at once with ``[ERROR DPL-0050] No fillers
found for SLVTN``: the rows are now filled before routing, so that the
router sees the decap cells' M1 obstructions, and the fill list had only LVT
cells. SLVT fill was added (commit ``7bc615b``).
