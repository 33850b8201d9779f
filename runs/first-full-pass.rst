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

Detailed route
--------------

With the rows filled first (83,985 fill cells), detailed routing converged
in eight passes and 2 h 9 min at 8 threads (peak 28.5 GB)::

    [INFO DRT-0199]   Number of violations = 32187.    (pass 0)
    [INFO DRT-0199]   Number of violations = 6890.
    [INFO DRT-0199]   Number of violations = 6410.
    [INFO DRT-0199]   Number of violations = 357.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.      (pass 7)
    [INFO ANT-0002] Found 0 net violations.

The earlier attempt on the third placement stood at 6,253 after three
passes when it was stopped; this one fell to 357 in the fourth pass. The
signal wires total 533,164 um (M2 109,663, M3 198,662, M4 134,190, M5
48,477, M6 41,499, M7 670) with 900,107 vias, and nothing above M7.

GDS
---

The first stream of the routed DEF lost every signal via::

    Warning: Invalid via name: VIA12 (line=2186520, cell=, file=6_final.def)

900,107 such warnings, one for each via, because ``do-klayout`` ran without
the copy of the technology LEF that ``do-klayout_tech`` makes, so the
KLayout technology listed no via definitions. The GDS stage now runs
``do-klayout_tech`` first and fails when the warning appears (commit
``4354d32``). The second stream had no such warning.

Routed report
-------------

``make route-report`` extracts the routed wires with the platform's rules
and reports both periods at both corners::

    Setup at 833.3ps  WNS      0.0 ps  TNS        0.0 ps  failing endpoints      0
    Hold             WNS    -25.9 ps  failing endpoints    330
    Setup at 869.6ps  WNS      0.0 ps  TNS        0.0 ps  failing endpoints      0

Setup at 833.3 ps came out met, against -14.1 ps on the global routes.
Every worst hold path ends on an SRAM data pin.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of ``4354d32``
(then ``6a780a0``, which passes the argument), with ``build`` linked to the same build
folder. Every stage found its inputs unchanged and was kept, and the
command ran every check in 21 minutes at ``-j 8``::

    FAIL  electrical   7 of 13 items passed, 208 s
            fail slew/func/SS: 92 pins over; worst window.queue_slot[4].entry_gate.gate/SE 0.3658 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 214 s
            fail hold/func/FF: -0.00637 ns (at least 0), ingest.table_symbol[48]$_DFF_P_/QN to lanes[0].symbol.symbol_table.macro/wd_in[48]; 20 of 22515 endpoints miss, by 0.04453 ns in all
    FAIL  lvs          6 of 7 items passed, 316 s
            fail shorts: 1 shorts: VDD to VSS
    FAIL  clocks       14 of 16 items passed, 520 s
            fail slew/func/TT: 96.223 ps (at most 60), packer.mf_free[4]$_SDFF_PP0_/CLK; 31 of 10646 pins over
    FAIL  ir           0 of 2 items passed, 863 s
            fail drop/VDD: 20.239 % (at most 3), 142 mV at lanes[3].symbol.length_table.macro (137.509, 113.28)
            fail drop/VSS: 22.509 % (at most 3), 158 mV at lanes[3].symbol.length_table.macro (137.509, 112.896)
    FAIL  routing      5 of 6 items passed, 895 s
            fail shorts: 1 shorts: VDD to VSS on M8 at 6.400 4.050 um
    FAIL  drc          3 of 5 items passed, 1161 s
            fail rule/M8.S.1: 376 of 'Min. spacing between two M8' ...
            fail rule/V8.S.1-2: 3400 of 'Min. spacing between V8 : 57.nm' ...
    SIGNOFF FAIL fsst_engine (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical

Setup passes in both modes at every corner (16.8 ps at 869.6 ps), and so
do placement, size, structure, grid, crossings, design, equivalence, bench,
coverage, parasitics, corners, macros, constraints, exceptions, SDC, power
(103.2 mW), gate-level bench, mutants and the RTL comparison. Port-register
skew reads 28.8 ps. The run's figures are in ``runs/signoff.csv``.

Causes
------

The grid is the first fault. The rails grid stacks M2 straight up to M9
in two-cut stacks, and the mesh grid lays M8 straps under the same M9
straps. pdngen checks neither grid against the other, so at (6.400, 4.050)
a VDD stack drops its M8 pad inside a VSS M8 strap, and elsewhere stack
pads sit 40 nm or less from straps of the other net (M8.S.1) and V8 arrays
of neighbouring stacks lie closer than 57 nm (V8.S.1-2). The same grid
feeds every rail only through those stacks, with nothing on M3 to M7, and
drops 20 to 22% at the SRAMs. The grid needs straps on M5 to M7 joined by
wide via arrays, and M8 straps in the same grid as the stacks. It is built
before placement, so the fix reruns every stage after the floorplan.

The run's ``ir/VDD.voltage.csv`` shows the drop is not local: the mean
over 164,089 supply pins is 14 mV (2.0%), but 30,874 pins lie beyond 3%,
across the whole width of the block and worst in the west leg's upper half
near the notch, far from the bump rows. Only 0.096 A of the rails' current
rises through the M2 to M3 cuts of the stacks, while the M1 and M2 rails
carry it sideways between stacks.

A grid of one pdngen definition (M1 and M2 rails, M5 and M6 straps as the
platform lays them, M7, M8 and M9 straps, with cut pitches of 0.078 um on
V6 and 0.114 um on V8) was tried on the floorplan alone in a scratch
folder. Streamed and checked with ``signoff run --only drc,routing`` there,
it showed no short and no M8 or V8 marker, where the committed grid on the
same floorplan showed the short, 162 M8.S.1 and 1,454 V8.S.1-2 markers.
That grid puts straps on M5 to M7, which the specification excludes, so it
is not taken. The next grid keeps the mesh on M8 and M9, defines it in one
grid with the rails, and adds stacks.

The SRAM clock pins hang on the leaf net of the nearest ungated register.
The leaf buffer then drives the SRAM pin over a long wire: 54.6 ps of wire
and 124 ps of slew at FF on ``lanes[0].symbol.symbol_table.macro/clk``.
That late SRAM clock raises the 50 ps hold requirement of its data pins
(20 endpoints at -6.4 ps), and the extra load slows the leaf for the
registers that share it (31 clock pins over the 60 ps limit at TT). Each
SRAM needs a clock buffer of its own beside its pin.

The slew misses lie on the clock gates' test-enable pins and a few data
nets, from 10 to 46 ps over 320 ps. The flow repaired slew on estimated
wires with no margin. Repair at global routing needs a slew margin.

Own checks
----------

``make signoff`` then ran the project's own checks. The scan shift
simulation passed on the scan netlist (all nine chains, 517 s), the
four-state reset check passed, and the floorplan check passed on the routed
database (pins, notch, macros, chains, layers, SLVT 0.45%). The port-skew
check passed on the routed database with the flow's extraction::

    PASS  clk_core at SS: insertion delay 211.7 to 251.8 ps, mean 228.7 ps over 10002 registers
          563 port registers, worst 10.0 ps from the mean (limit 41.7 ps) at packer.mf_free\[2\]$_SDFF_PP1_
    PASS  clk_core at FF: insertion delay 126.7 to 152.7 ps, mean 137.6 ps over 10002 registers
          563 port registers, worst 7.1 ps from the mean (limit 41.7 ps) at packer.mf_free\[2\]$_SDFF_PP1_

Sign-off reads 28.8 ps for the same registers. The project's check applies
no OCV derate, so it reads lower, and sign-off's figure is the one held to
the limit. The make target ended with ``make signoff: failed: signoff``,
from the run's FAIL verdict. ``make signoff`` of that commit did not yet
call ``tests/power/ir_aim.py``, so it was run by hand. It read the
run's report and failed: 20.239% on VDD and 22.509% on VSS against 2.85%.

With ``signoff/pending`` written, ``signoff run signoff/fsst_engine.toml``
ran again on the same build in the working checkout, where the lock and
the record are compared too::

    SIGNOFF OPEN fsst_engine (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
