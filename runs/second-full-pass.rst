Second full pass
================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean clone of
``7284a18`` with an empty build folder. The clone was fast-forwarded during
the run to ``d48e3c2`` (bump feed points regenerated, route report reading
the SPEF per corner, ECO and views added); no stage that had already run
changed its inputs. Stage times: synthesis 101 s, power grid 77 s,
placement 222 s, clock tree 233 s, global route 264 s, detailed route
8,390 s (0 violations after six passes: 24,902, 4,854, 4,204, 198, 9, 0),
route report 183 s, sign-off run about 19 minutes.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at 833.3 ps
     - Hold
     - Cells
     - Hold cells
   * - placement
     - +23.7 ps
     - not reported
     - 51,944
     -
   * - clock tree
     - met
     - met
     - 55,867
     - 1,289 (2.31%), all delay cells
   * - global route (0 overflow)
     - met
     - met
     - 55,985
     - 1,368 (2.44%)
   * - routed, extracted, functional
     - +5.6 ps (+41.9 ps at 869.6 ps)
     - -8.5 ps at FF, 8 endpoints
     - 55,985
     - 1,368

The first pass had 8,232 hold buffers after the tree and 12,196 after
global routing. The tree's hold cells fell from 4,791 to 1,289 in trials
when the chains were reordered by clock leaf (4,200 of them had been on
scan links).

Sign-off
--------

``SIGNOFF FAIL``, 25 checks passed, ``slack`` and ``ir`` failed. Passed
among others: routing (no short, 0 router violations), DRC (0 judged
markers), LVS, electrical, clocks (clock slew 31.0 ps), port skew
24.9 ps, equivalence, gate-level bench, power 90.8 mW, bench 2.994 codes
a cycle and latency 9, coverage 98.7/97.5%, mutants 28/30 and 19/20.

::

    FAIL  slack        34 of 36 items passed, 149 s
            fail hold/func/FF: -0.008528 ns (at least 0), ingest.table_symbol[60]$_DFF_P_/QN to lanes[0].symbol.symbol_table.macro/wd_in[60]; 8 of 21378 endpoints miss
    FAIL  ir           0 of 2 items passed, 672 s
            fail drop/VDD: 3.2104 % (at most 3), 22.5 mV at offset_buffers.halves[0].banks[0].memory.macro (111.262, 23.328)
            fail drop/VSS: 4.1673 % (at most 3), 29.2 mV at lanes[2].symbol.symbol_table.macro (129.32, 130.944)

Setup at SS was +41.9 ps at 869.6 ps in sign-off, and the flow's routed
report read the same +41.9 ps (``runs/flow-vs-signoff.rst``).

Hold: the SRAM clock buffer of ``lanes[0].symbol.symbol_table`` ends a long
wire from the tree (55.1 ps at FF), so the SRAM is clocked late. The
``hold-fix`` stage repairs hold on the routed database (``eco/round.tcl``
with setup left alone, changed nets routed, fill redone, extraction).

.. list-table::
   :header-rows: 1

   * - Hold-fix run
     - Margin
     - Added
     - Nets routed
     - Detailed route
     - Hold at FF, routed
   * - ``4a5a6f3``
     - 3 ps
     - 22
     - 44
     - 5,611 s for the stage, 0 violations
     - -3.9 ps, 2 endpoints
   * - ``c364a34``
     - 10 ps
     - 540 (the resizer reports ``Inserted 94 hold buffers``; the stage
       counts 540 new instances)
     - 1,078
     - 5,755 s for the stage (router 88 min: 2,700, 1,866, 1,854, 32, 8,
       8, 0 violations), 0 violations
     - +2.8 ps worst, 0 endpoints fail

The first run repaired to +3.2 ps on the global-route estimate of the new
nets and read -3.9 ps once routed, 7 ps apart, so the margin went to
10 ps, which also covers the 4 to 6 ps that a block's hold can lose in flat
timing at the top. The second run's log::

    Round 1 start          setup at SS WNS     0.0 ps TNS       0.0 ps (0 endpoints), hold at FF WNS   -8.5 ps (8 endpoints)
    [INFO RSZ-0046] Found 564 endpoints with hold violations.
    Round 1 routed         setup at SS WNS     0.0 ps TNS       0.0 ps (0 endpoints), hold at FF WNS    0.0 ps (0 endpoints)
    Round 1: added 540, removed 0, resized 0, moved 0 of 56525 cells; touched 0.96 %, SLVT 0.56 %
    Hold cells 1908 (3.38 %), of which delay cells 1365

A timing run on its database and SPEF (both corners, ``scan_en`` and
``test_mode`` at 0 for setup) read setup +5.9 ps at 833.3 ps and hold
+2.8 ps at FF, at ``lanes[0].symbol.symbol_table.macro/wd_in[63]``; the next
endpoints hold by 7.6 ps and more. That one pin holds by less than the 4 to
6 ps of the top-level allowance.

Even for a few nets, the router's first pass visits the whole block (25
minutes at 8 threads), and its rip-up leaves 1,800 to 2,700 violations that
later passes clear. Removing and re-placing the fill gives the same fill
cells at the same places (checked on the routed database), so the fill is
not their cause.

IR: the drop is now at SRAM pin nodes; cells stay below 2.85% except near
them. This is the third grid built from a diagnosis (``runs/power-grid.rst``),
so the miss stands in ``signoff/pending`` with its figures. The power grid
is frozen for the ECO, so the ECO revision inherits it.

Own checks of this run had not all finished when this record was written
(scan shift was running); the ECO, its sign-off and the views have not run.
