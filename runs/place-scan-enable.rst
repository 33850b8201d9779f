Placement: the scan enable and the functional paths
===================================================

Three placements were made of the full design (62,910 cells after
synthesis, 16 SRAMs) on the L-shaped floorplan by ``make place``. The flow's
SDC leaves ``scan_en`` and ``test_mode`` free, so that shift paths get hold
repair, and at first timed them at the core period like any other input.

The first placement (RTL before the output-queue fix, flow as in commit
``6501314``) repaired to -30.3 ps at 833.3 ps, with the functional paths (the
test controls held at 0) at -4.0 ps. The second, after the RTL change in
commit ``441b6bf``, placed the units differently and ended far worse::

    Setup at 833.3 ps                 WNS  -400.6 ps  TNS -2264409.2 ps  failing endpoints  8979
    Setup at 833.3 ps, functional     WNS  -108.5 ps  TNS  -10577.1 ps  failing endpoints   193

Almost all of the failing endpoints were scan-enable pins of the 10,600 scan
flops. ``repair_timing`` spent its passes buffering that tree, which does not
matter in either sign-off mode: ``func`` holds ``scan_en`` at 0, and ``shift``
times it at 10 ns. The worst functional path, from the ``mf_`` free count
through the code fetch's issue decision, was left at -108.5 ps.

The flow SDC now bounds paths from ``scan_en`` and ``test_mode`` at the
10 ns shift period (commit ``8407dba``). Hold is still checked on them.
The third placement met the ECO period::

    Setup at 833.3 ps                 WNS     0.4 ps  TNS       0.0 ps  failing endpoints     0
    Setup at 869.6 ps                 WNS    36.7 ps  TNS       0.0 ps  failing endpoints     0
    Standard cells 60095, of which SLVT 5 (0.01 %)
    Utilization of the L 50.7 % (16719 um2 of instances in 32989 um2)

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS at 833.3 ps
     - Functional WNS at 833.3 ps
     - WNS at 869.6 ps
     - SLVT
   * - first
     - -30.3 ps
     - -4.0 ps
     - -8.5 ps
     - 0.03%
   * - second
     - -400.6 ps
     - -108.5 ps
     - -378.8 ps
     - 0.28%
   * - third
     - +0.4 ps
     - +0.4 ps
     - +36.7 ps
     - 0.01%

These figures use the flow's wire estimate after placement, with ideal
clocks and the slow corner only. They are not sign-off figures. The margin
at 833.3 ps is small, and the clock tree and routing are still to come.
