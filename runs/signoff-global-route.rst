Sign-off checks on the globally routed design
=============================================

While detailed routing ran, the checks that do not need routed wires were
run on the globally routed database of ``runs/README.rst`` with
``signoff run signoff/fsst_engine.toml -D build=<that folder> --only ...``.
The folder held ``1_2_yosys.v`` from synthesis and the globally routed
database in place of ``7_route.odb``.

First pass (``size,structure,crossings,equiv``)::

    PASS  size         2 of 2 items passed, 26 s
    FAIL  structure    5 of 6 items passed, 28 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]
    PASS  equiv        6 of 6 items passed, 40 s
    FAIL  crossings    5 of 6 items passed, 59 s
            fail other/rst_core_n: rst_reg_n: matches no crossing that an earlier entry has not taken

The register port ignores address bits 1 and 0 by specification, so they are
listed under ``[[allow]]`` with that reason. The crossing entry for the reset
pins in the shift mode matched nothing, because the shift mode is not
searched for crossings, so it was removed. Both checks then passed::

    PASS  structure    7 of 7 items passed, 33 s
    PASS  crossings    5 of 5 items passed, 59 s

The bench on both netlists and the comparison with the RTL also passed::

    PASS  gatesim      22 of 22 items passed, 302 s
    PASS  rtl          6 of 6 items passed, 514 s

The layout checks that read only the database found the hold buffers of the
tree and global routing stages without supply connections::

    PASS  placement    4 of 4 items passed, 13 s
    FAIL  grid         6 of 7 items passed, 33 s
            fail pins: 24732 supply pins are on no net of their kind (global_connect ties cells that were added late)
    PASS  macros       15 of 15 items passed, 50 s

Both stages now run ``global_connect`` before they save. This was not rerun
before this record was written. Equivalence and the RTL comparison hold
``scan_en`` and ``test_mode`` at 0, so scan is covered by the scan shift
simulation instead. Timing, power, IR drop, routing, DRC and LVS need the
detailed routing and the GDS and have not run.

.. list-table::
   :header-rows: 1

   * - Check
     - First pass
     - After the fixes
   * - size (``synth_cells`` 62,894)
     - pass
     - 
   * - structure
     - fail (2 unread inputs)
     - pass
   * - crossings
     - fail (1 entry matched nothing)
     - pass
   * - equiv
     - pass
     - 
   * - gatesim, rtl
     - pass
     - 
   * - grid
     - fail (24,732 supply pins)
     - not rerun

Second pass, on the first full pass
-----------------------------------

The same checks, with ``grid``, ``placement`` and ``macros``, ran on the
globally routed database of ``runs/first-full-pass.rst`` while it was routed
in detail. The repair buffers' supplies are now tied before the database is
written, and ``grid`` passes::

    PASS  placement    4 of 4 items passed, 18 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  crossings    5 of 5 items passed, 74 s
    PASS  macros       15 of 15 items passed, 81 s
    PASS  gatesim      22 of 22 items passed, 292 s
    PASS  rtl          6 of 6 items passed, 483 s
    SIGNOFF PARTIAL fsst_engine (not signed off): 9 passed; not run: lock, design, bench, coverage, mutants, frozen, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
