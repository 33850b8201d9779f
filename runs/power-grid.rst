Power grid trials of the second pass
====================================

The first full pass failed routing and LVS on one VDD to VSS short on M8,
DRC on 376 M8.S.1 and 3,400 V8.S.1-2 markers, and IR on 20.24% (VDD) and
22.51% (VSS). This record covers the diagnosis, the grids tried and the
checks that judged each, ahead of the second full pass.

How the grids were judged
-------------------------

Sign-off's ``ir`` check needs the ``power`` check, which extracts routed
nets, so a placed database cannot be judged. Each trial grid was therefore
built by ``pdngen`` and the grid script on a copy of the first pass's
routed four-lane database with its signal wires and standard cells removed
(so that, as in the flow, no cell or wire blocks a stack), and its supply
wiring was then moved into the routed database. ``signoff run --only
power,ir`` ran on that database from a scratch configuration whose feed
points came from ``tests/power/bump_sources.py``. The workload power is
103.2 mW at TT, 74 mW of it in the SRAMs. A first harness that rebuilt the
grid on the routed database itself lost a third of the M9 straps (routed
wires blocked their stacks, and ``pdngen`` trims a strap without vias);
its figures are left out.

DRC and shorts were judged on the power grid database of the three-lane
flow, streamed by the flow's GDS step and checked with ``signoff run
--only drc,routing``. On such a database ``routing`` reports every signal
net open and ``drc`` reports the cells as missing from the GDS; only the
supply markers count.

Diagnosis
---------

- The short at (6.400, 4.050) µm was not a stack of one grid in a strap of
  the other, as the first record supposed. ``pdngen`` bridges M9 straps on
  M8 with 1.2 µm straps where taps block some stacks, silently, and such a
  bridge covers rails of both nets. The VDD stack at that point ends inside
  a VSS bridge. The same bridge sat there in both passes.
- ``pdngen`` refuses a stack through any shape of its own grid, even one of
  the same net, and makes no via between parallel shapes (rails and M8
  straps). A grid with M8 straps in the ``pdngen`` definition left every
  rail unconnected.
- Sign-off's resistances (its own ``ir`` scripts) are 0.401 ohm a square on
  M7 to M9 and 6.3 ohm a cut on V8. The current map of the first pass
  carried up to 6.3 mA in one 1 µm M9 strap, 0.4 ohm/µm, between the bump
  rows. Most of the drop lay in the M9 straps and in the SRAM regions.
- The SRAMs draw their Liberty power plus the limits' macro figures, several
  milliamperes each, through their M4 pins.

Grids
-----

All trials keep the rails, the M9 straps at 6.48 µm per net (1 µm wide
cores) and the stacks that ``pdngen`` builds. Figures are the worst static
drop per rail.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Trial
     - Grid
     - VDD
     - VSS
   * - T0
     - M8 strap (0.2 µm) over every rail and (0.3 µm) over every SRAM supply
       pin, drawn after ``pdngen`` on its own net's shapes
     - 12.18%
     - 7.22%
   * - T2
     - T0 with the M9 straps widened to 2.2 µm and V8 cuts from the widened
       parts to every M8 strap beneath
     - 4.41%
     - 4.77%
   * - T3
     - T2 without ``pdngen``'s M8 bridges, SRAM stacks as wide as the
       crossing
     - 6.10%
     - 6.10%
   * - T5
     - committed grid: T3 with SRAM stacks four cuts wide, M9 widened to at
       most 1.98 µm, V8 cuts on one block grid
     - 4.45%
     - 4.75%

The worst point of T2 and T5 (31 to 33 mV) lay on the two rows under the
notch, east of its west edge: the M9 straps there end 0.5 µm short of the
notch, so no stack reaches those rows' upper rails, and each rail was fed
from the west leg along 100 µm of M1 and M2. The floorplan now ends those
two rows at the notch's west edge. Without them, T5's worst points are SRAM
pin nodes: 26.5 mV (3.8%) on VDD at ``lanes[2].symbol.length_table`` and
26.2 mV (3.7%) on VSS at ``lanes[3].symbol.length_table``. 28 VDD pins and
4 VSS pins lie over 2.85%, all on SRAMs; the mean over all supply pins is
2.4 mV (VDD) and 3.2 mV (VSS).

Dropping ``pdngen``'s bridges (T3) raised the drop at the tops of the lane
SRAMs from 23 to 43 mV, where a bridge had joined the M9 straps of a lane
channel. T4, a trial between T3 and T5, read 16.6% at an offset buffer and
was superseded before it was diagnosed.

DRC of the grid
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Grid on the three-lane power grid database
     - Supply markers
   * - T2's grid with the bridges
     - the short at (6.400, 4.050) µm
   * - T2's grid without the bridges, M9 at 2.2 µm
     - one VDD to VSS short on M9 at (115.738, 100.170), 1 M9.W.5 (M9 wider
       than 2 µm), 260 V8.W.1 and 162 V8.S.1-2 (cuts drawn twice, off grid,
       where a rail had two M2 shapes)
   * - T3's grid
     - 840 M7.W.2 (stack pads 1 µm wide on M7, over 0.64 µm)
   * - T5's grid (committed)
     - none: no short, no M7, M8, V8 or M9 marker

The second pass is the judgement on the three-lane design; its figures are
in the second pass's record.

Cause of the drop left (second pass)
------------------------------------

The worst drop at each SRAM's pins in the second pass's sign-off run
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of that run, largest
drop over each macro's supply pins) splits the SRAMs into two sets:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Bump site of the rail over it
     - VDD drop
     - VSS drop
   * - ``lanes[1].symbol.symbol_table`` (x 94.2 to 111.0 µm)
     - VSS (100, 125)
     - 21.7 mV
     - 2.8 mV
   * - ``lanes[2].symbol.symbol_table`` (x 121.0 to 137.7 µm)
     - VDD (125, 125)
     - 2.2 mV
     - 29.2 mV
   * - ``offset_buffers.halves[0].banks[0]`` (x 107.1 to 115.4 µm)
     - VSS (100, 25)
     - 22.5 mV
     - 3.3 mV

An SRAM under a site of a rail drops 2 to 3 mV on that rail; one with no
site of that rail over it drops 14 to 29 mV. Each SRAM draws 4.4 to 5.2 mW
(6 to 7.5 mA) in the analysis. The site of the other rail nearest
``lanes[2].symbol.symbol_table`` for VSS, (150, 125), lies in the notch and
is left out. Current reaches such an SRAM only down the M9 straps over it,
which no site of that rail feeds, from M8 in the logic rows above and below
it: the M8 straps over the rails (0.27 µm pitch) and over the SRAM pins
(0.384 µm pitch) end at each macro's halo, so M8 does not carry current
sideways from a site over a neighbouring macro. 18 of the 28
SRAM-and-rail pairs drop more than 10 mV, and 10 drop less than 6 mV.

A fourth grid would not change this without a floorplan change: M8 and M9
are already at their widths, and a sideways M8 bridge across a halo
would cross the other rail's stacks. The fix that follows from the
diagnosis is to place each SRAM under a site of each rail (a symbol table
of 16.7 µm centred between a VDD and a VSS site 25 µm apart overlaps both
16 µm pads), which moves the macros and needs a new floorplan and a full
rebuild. It has not been tried.

Staggered bump map (analysis on the release database)
-----------------------------------------------------

A bump map of the same density with the two rails staggered from row to
row (``VDD`` and ``VSS`` swap places in each second row, so every site
column carries both rails) was tried on the release 1.0 base database,
which the map does not change. The feed points came from
``tests/power/bump_sources.py --stagger`` (12 ``VDD`` and 11 ``VSS`` sites,
214 and 212 feed points), and ``signoff run --only power,ir`` read:

.. code-block:: text

   fail drop/VDD: 3.0203 % (at most 3), 21.1 mV at offset_buffers.halves[0].banks[0].memory.macro (111.262, 23.328)
   fail drop/VSS: 3.428 % (at most 3), 24 mV at lanes[2].symbol.symbol_table.macro (129.32, 130.944)

.. list-table::
   :header-rows: 1

   * - Bump map
     - VDD
     - VSS
   * - aligned rows (the specification's contract)
     - 3.21% (22.5 mV)
     - 4.17% (29.2 mV)
   * - staggered rows
     - 3.02% (21.1 mV)
     - 3.43% (24.0 mV)

With three site rows, the staggered map changes only the middle row
(y = 75 µm). The rows over the SRAMs (y = 25 and 125 µm) keep their rails,
so an SRAM has the same rail's site over it as before. The worst drop over
each SRAM's supply pins (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
of both runs) moved by at most 5 mV, where the lanes' SRAMs gain from the
middle row's sites, and every one of the 14 SRAMs still drops 10.4 to
24.0 mV on the rail with no site over it. The map stays as the
specification states it.

Both maps point at the same cause: no layer carries current sideways
across a row of SRAMs. M9 runs north to south, and the M8 straps over the
SRAM pins end at each macro's halo, where the channel rows' own M8 straps
(0.27 µm pitch) take their place at other heights. A grid whose M8 lines
over the SRAM pins run through the channels from macro to macro would let
each SRAM draw from the sites over its neighbours. About 55 lines of
0.3 µm on each rail over a 42 µm macro give roughly 0.6 ohm across 25 µm
at sign-off's 0.4 ohm a square, a few millivolts at 7 mA. The channel
rows' rails would then need their stacks moved clear of those lines, or
the channels would need to stay free of rows. That is a grid and
floorplan change with a full rebuild.

Fourth grid: SRAM pin straps across each macro row
--------------------------------------------------

**Estimate on the release database.** M8 straps of 0.3 µm were added at
every SRAM pin height across each gap between two macros of a row (1,022
straps, with V8 cuts at 0.097 µm pitch under every M9 strap of their net
that crosses a gap), on a copy of the release 1.0 base database, and
``signoff run --only power,ir`` ran on it with the specification's bump
map. The channel rows and their stacks were left in place, so some new
straps overlap the other net's stack pads there. The analysis solves each
net alone, so the figure is an estimate of the grid, not a legal layout:

.. code-block:: text

   figures: power_mw=90.87 ... ir_drop_pct 2.408, ir_drop_mv 16.856
   VDD worst 14.1 mV at lanes[0].symbol.length_table.macro
   VSS worst 16.9 mV at lanes[2].symbol.length_table.macro

Both rails fall under the 2.85% aim (2.01% and 2.41%), and with the ECO's
4.4% more power the worse rail would read about 2.5%.

**In the flow.** The floorplan now clears the standard-cell rows from the
gaps between the macros of each row (11 gaps, 1,054 row segments: the pin
channels and the lanes' gaps), and the grid script draws one M8 strap at
each SRAM pin height from the row's first macro to its last (970 M8
straps in all against 3,044, since one strap serves a whole row and the
channel rails are gone). The bump feed points are unchanged (``make
check-bump-sources`` passes). The branch was judged to global
route at 4 threads, against the release build at 8:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 build
     - Fourth grid
   * - placement: row utilization, setup at 833.3 ps
     - 46.2%, +23.7 ps
     - 51.5%, -0.7 ps (2 endpoints, ingest and code fetch)
   * - clock tree: setup at 833.3 ps, hold, hold cells
     - met, met, 1,289 (2.31%)
     - met, met, 1,482 (2.64%)
   * - global route after repair: setup at 833.3 ps, hold, hold cells,
       overflow
     - met, met, 1,368 (2.44%), 0
     - -2.6 ps (1 endpoint), met, 1,655 (2.94%), 0
   * - grid DRC and shorts (power grid database streamed, ``signoff run
       --only drc,routing``)
     - no short, no judged marker
     - no short, no judged marker; the new straps add markers only in
       the unjudged stock rules M8.S.6 and M8.S.8, as the pin straps did

The worst path at global route runs from the core reset synchronizer to
the enable of a lane clock gate, through the reset's long buffer chain
into the lanes.

**Full build to detailed routing.** ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` ran in a clean clone of ``cbe227f`` with an empty
build folder inside it, from 20:30 UTC. Stage times: synthesis 109 s,
floorplan 7, power grid 60, scan 7, placement 205, clock tree 253, global
route 285 (the same figures as the branch at 4 threads: -2.6 ps, 1,655
hold cells), detailed route 8,766 s (25,765, 4,940, 4,236, 209, 8, 3, 3
and 0 violations; peak 24.3 GB), route report 186 s. The route report
read:

.. code-block:: text

   Setup at 833.3ps  WNS    -27.9 ps  TNS     -401.7 ps  failing endpoints     33
   Hold             WNS    -17.5 ps  failing endpoints     35
   Functional setup at 869.6 ps: WNS 8.4 ps (slow), hold WNS -7.3 ps (fast)
   Standard cells 56289, of which SLVT 302 (0.54 %)

The 33 setup misses at 833.3 ps are clock-gate enables fed by the core
reset (worst ``expand.pack_gate.gate_split7``). The synchronizer's last
stage is clocked at 361 ps on the register branch and the gates at 227 ps,
and two buffers of the reset's chain that cross the block read 143.0 and
107.6 ps routed against 129.4 and 90.0 ps on the global route. The
``hold-fix`` stage therefore now repairs setup at 833.3 ps before hold
(``fb610a6``); the make was stopped in that stage and started again in the
same folder at ``fb610a6``, where every earlier stage kept its database by
content hash. The stage sized 11 cells (6 up, 5 to another threshold
voltage), added 530 hold cells and read met on the global route of the
changed nets. Its detailed routing stopped in the third pass, 93 minutes
into the stage::

   [ERROR DRT-1231] Pin configuration.config_pattern\[121\]$_SDFFE_PP0P_/SE does not have access point

The register's neighbours in its row were the same before and after the
stage, so the cause is not a new cell beside it. ``pin_access`` on the
stage's database stopped before detailed routing gives every connected pin
a preferred access point, and that pin exactly one, so the router met the
pin's only access point blocked during its rip-up; the cause was not
found further. The round script now
takes the wires off the net of such a pin, routes it globally again and
restarts the router (``3501915``); the steps up to the restart were run on
the stage's database, the restart itself has not run. There is no
hold-fixed database, GDS or full sign-off run of the fourth grid yet.

The routed design, as the route-report stage drew it (``route-fourth-grid.png``,
power nets hidden): the gaps between the macros of each row hold no cells.

**Sign-off on the routed database.** A scratch copy of the base
configuration with ``odb`` pointed at the routed database (``7_route.odb``,
before the hold-fix stage), ``signoff run --only power,ir``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 176 s
   PASS  ir           2 of 2 items passed, 279 s
   drop/VDD  2.0109 % (at most 3), 14.1 mV at lanes[0].symbol.length_table.macro (72.871, 102.48)
   drop/VSS  2.4536 % (at most 3), 17.2 mV at lanes[2].symbol.length_table.macro (128.275, 102.096)
   figures: power_mw=91.124

``tests/power/ir_aim.py`` on that report passes: 2.011% and 2.454%
against the 2.85% aim.

The same scratch configuration, with the GDS streamed from the routed DEF
by the platform's KLayout step (no via lost), ran the physical checks,
``--only routing,drc,lvs,electrical,clocks,grid,macros,placement``::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  macros       15 of 15 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed

No short, no judged DRC marker, LVS clean, clock-pin slew 26.0 ps at TT
(at most 60), worst slew 298 ps at SS (at most 320). The fourth grid thus meets the limit and the aim on
the routed design at the base's workload. The hold-fix stage adds about
530 cells and the ECO revision about 4% more power, so the figures of the
signed-off databases will differ slightly; they come from the full run.

**Hold-fix stage against the base's period.** The stage now repairs setup
at 869.6 ps and hold at FF, and leaves 833.3 ps to the ECO rounds
(``5a7a0ff``). ``make gds NUM_CORES=8`` ran it in the same build folder,
where every earlier stage kept its database by content hash. The repair
added 530 hold cells and sized none (``Round 1 start`` read setup +8.4 ps
at 869.6 ps, hold -7.3 ps on 8 endpoints). Its detailed routing read
3,034 and 1,893 violations after the first two passes and then stopped in
the third pass on the same pin as before::

   [ERROR DRT-1231] Pin configuration.config_pattern\[121\]$_SDFFE_PP0P_/SE does not have access point
   Detailed routing attempt 1: no access point at configuration.config_pattern\[121\]$_SDFFE_PP0P_/SE, net net4400 loses its wires

The cause is now known. That pin's only access point lies at the left end
of its 1.0 µm M2 shape, while the routed base reaches the shape on M2 at
its right end (the base's DEF has net4400 on M2 from x = 29.061 to
29.205 µm at y = 90.765 µm, and the access point is at x = 28.089 µm). A
router window of the third pass that holds the contact but not the
access point finds the pin through the existing wire, has no access point
inside its box, and stops. The restart in the same session then began
from a router state that had lost the routing (27,797 violations in its
first pass), routed for 2 h 8 min and stayed at 1,891 violations from its
eighth pass to its 64th::

   Viol/Layer          M1     M2     V2     M3
   EOL                  0      4      0      1
   Metal Spacing      590   1160      0     11
   Short                0     71      2     35
   eolKeepOut           0     12      0      5

1,759 of them involve clock nets, most of them the gated clock roots
(``clknet_0_*``) against the M1 and M2 rails. The stage nevertheless wrote
its database and passed, since nothing checked the router's count, and the
timing read setup +15.6 ps at 869.6 ps and hold +8.1 ps. That database is
not used.

Fixes (``52cc8f4``): the round script ends before detailed routing with the
round's database saved, and ``eco/route.tcl`` routes it in a session of its
own. On DRT-1231 that session lists the nets of the named pins and ends
with exit code 3, and the stage starts the router again from the saved
database with those nets' wires removed, at most four times. The router
session fails when the router leaves any violation. A scratch script on
the routed base, not kept in the repository, found 31,460 nets whose wires
touch some pin shape more than 0.1 µm from every preferred access point of
that pin, so taking such nets' wires off before the router is no cure.

**Router restart from the saved database.** The fixed stage (``52cc8f4``)
wrote the round's database (530 hold cells, hold +10.0 ps at FF on the
global route) and started its router session. That session was stopped,
and ``eco/route.tcl`` was run by hand on the same database with net4400 in
its reroute list, as the stage's second attempt would run it after the
first attempt's known stop. The net got a new global route, and the
router read 3,049 and 1,893 violations after two passes, then stopped in
the third pass 85 minutes in, on another pin::

   [ERROR DRT-1231] Pin ingest.length_gather\[19\]$_SDFFE_PP0P_/SI does not have access point
   Router stopped: no access point at ingest.length_gather\[19\]$_SDFFE_PP0P_/SI, net _00190_ is routed again in the next attempt
   exit 3

So the restart works as planned, but each attempt costs about 85 minutes
and another pin can stop the next one, since the same mechanism affects
tens of thousands of nets. Routing a repaired, routed database
incrementally is therefore not a dependable stage for this design. Two
ways remain and neither has run: repair hold at global route with enough
margin that the routed base needs no repair (the routed miss was -7.3 ps
on 8 SRAM write-data pins), or give the repaired netlist a full detailed
route from its global routes in a fresh session, as the routing stage
does (about 2.5 hours; every run of the routing stage ended with 0
violations).

**Hold lost between global and detailed routing.** To size a hold margin
for the repair at global route, the routed base of the clean build
(``cbe227f``, ``7_route.odb`` with its SPEF) was timed against a fresh
global route of its own ``7_1_global_route.odb`` at FF, with ``scan_en``
and ``test_mode`` at 0, by a scratch OpenROAD script not kept in the
repository. Of the endpoints under 40 ps of hold slack, 6,456 appear in
both; the routed slack minus the global-route slack:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Median
     - Worst
     - Where
   * - registers fed by registers
     - -0.4 ps
     - -7.3 ps
     - ``fetch.end_check_first`` SI
   * - SRAM inputs (118 under 40 ps)
     -
     - -14.3 ps
     - ``lanes[2]`` symbol table ``ce_in``; 24 lose more than 5 ps
   * - registers that capture an input port
     -
     - -16.8 ps
     - ``ingest.port_data[117]`` D, +10.0 ps on the global route and
       -6.8 ps routed; the next worst loses 9.0 ps

The routed base missed hold in the functional mode on 8 endpoints:
``ingest.port_data`` bits 107, 117, 109, 118 and 110 (-7.3 to -2.8 ps),
the address inputs of ``page_buffers.halves[1].banks[1]`` (-6.7 and
-1.0 ps) and of the lane 2 symbol table (-2.3 ps). On the global route, 62
endpoints held by under 5 ps and 276 by 5 to 8 ps. A pin-level
``set_clock_uncertainty -hold`` on an SRAM clock pin or a register's CLK pin
replaces the clock's figure for the checks at that pin (10 to 20 ps moved
both endpoints above by -10 ps).

So the global-route stage now repairs hold with 8 ps of margin everywhere
and, for the hold repair alone, gives the clock pins of the 14 SRAMs and
of the 978 registers that the data inputs reach 12 ps more hold
uncertainty (``flow/hold_guard.tcl``): 20 ps in all over the SDC's 10 ps,
above the 16.8 ps worst loss. The guard sets the pin's setup uncertainty
to the clock's SDC figure, so setup is timed as before, and takes both
off after the repair. On the tree stage's database of the clean build at
``acdd848`` it guarded 992 pins (576 on ``clk_core``, 416 on ``clk_reg``),
moved hold at ``ingest.port_data[0]`` by -12.0 ps and left its setup
slack unchanged; given a clock list without ``clk_reg`` it stopped with
FLW-86.

**Clean build with the hold guard.** A clean build at ``acdd848``
(``release-1.1.rst``) routed the fourth grid again with the guard: 0
router violations after eight passes, and the routed base held at FF by
+1.3 ps with no miss, against -7.3 ps on 8 endpoints before. It read
-1.4 ps at 869.6 ps on one endpoint, so its hold-fix stage swapped three
cells' threshold voltage. The swaps keep every pin, but the incremental
global route inside the round takes the wires off every net of a swapped
cell, and the router then read 1,892 violations after its first pass over
the whole block for those 11 nets. The global-route stage now repairs
setup once more after the hold cells are placed (``5cb30dc``); from the
same tree database that reads met at 833.3 ps on the global route, so the
next routed base should need no routed repair at 869.6 ps.

**Signed-off figures.** The release build at ``3d108ec``, with its later
stages at ``f096bcd`` (``release-1.1.rst``), carried the fourth grid to
sign-off. Its routed base met 869.6 ps with +13.8 ps and needed one hold
cell in the hold-fix stage, routed with every other net held
(``eco.rst``). Sign-off's ``ir`` check, at the sign-off runs' workload
power, with the supply sites of ``doc/integration.rst``:

.. list-table::
   :header-rows: 1

   * - Revision
     - Power (TT)
     - ``VDD``
     - ``VSS``
     - Verdict
   * - base, 869.6 ps
     - 91.2 mW
     - 2.011%
     - 2.454%
     - ``ir`` passes; **SIGNOFF PASS**
   * - ECO, 833.3 ps
     - 94.1 mW
     - 2.085%
     - 2.542%
     - ``ir`` passes; the revision fails ``routing`` and ``drc``
       (``release-1.1.rst``)

Both pass the 3% limit and the 2.85% aim (``tests/power/ir_aim.py`` on
each run's report). The fourth grid closes the IR miss of release 1.0.
