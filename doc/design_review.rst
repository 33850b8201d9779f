Design review of the FSST predicate engine
==========================================

The plan of the engine was reviewed against the requirements before design
work, by working concrete cases through it in three readings: ordinary
operation, limits with errors and mode changes, and the timing, area, power and
pin budgets. Rows 1 to 14 hold the faults found there. A second reading of the
fixed plan found rows 15 to 19. The fixes are part of *Specification of the
FSST predicate engine* and *Interface of the FSST predicate engine*.

The last column names the testbench runs and checks that cover each case.
Every bench run named there passes in the sign-off bench check (``signoff
run --only design,bench`` at commit ``441b6bf``). The floorplan check runs
in CI. Rows 20 to 26 come from the first full pass, and the second pass's
sign-off run covers them (``runs/second-full-pass.rst``). In that run the
port-register skew was 24.9 ps against 41.7 ps, routed setup +41.9 ps at
869.6 ps and +5.6 ps at 833.3 ps, and the static drop 3.21% (VDD) and
4.17% (VSS) against 3%, so row 9's drop target is still missed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - One code and then 20 empty strings. The half was freed when its code
       was read, and ingest overwrote ends 8 to 20 while ``mf_ready`` was
       low. A page of empty strings only never freed its half, and an end of
       5000 hung the engine.
     - serious
     - A half is freed only after its last end and last code have been
       taken. Unused ends hold 0xFFFF. A bad end finishes the page with
       no-match flags and ``xs_page_end`` and sets ``ERR_END``.
     - ``empties``, ``bad_input``
   * - 2
     - A string whose last code is byte 15 of a 16-byte read was parsed three
       cycles late, and two bus registers were not counted. Its flag left at
       cycle 14 (15 with three lanes) against the bound of 13.
     - serious
     - Groups are read just in time, every register is counted, alignment and
       reduce share a stage, and the compare array sits beside the crossbar.
       The count is 9 cycles with 4 spare.
     - ``workload`` (``flag_latency_max_cycles``, goal 13), ``escapes``
       (byte-15 case)
   * - 3
     - Changing the pattern took six register writes over 70 to 170 core
       cycles. A page that began in between used new bytes with the old
       length and mode, and groups in the compare stages saw the next
       page's pattern.
     - serious
     - Shadow registers and ``COMMIT``. The set crosses in one transfer,
       travels with the page's first group, and ``STATUS`` shows pending and
       applied.
     - ``commit``, ``modes``
   * - 4
     - Toggle handshakes made the result depend on the parity of earlier
       transfers. After two writes a core reset left the core on its reset
       pattern while the registers showed the programmed one.
     - serious
     - Four-phase level handshakes. A core reset clears the core's set,
       ``register_block`` sends the committed set again, and the core decodes
       nothing without a set.
     - ``reset_core``, ``reset_reg``, ``reset_both``
   * - 5
     - A stall from the ``mf_`` skid buffer froze the stages while an SRAM
       read was on the outputs, and four codes were lost. Dropping the chip
       enable made the macro model drive X.
     - serious
     - Nothing below the code fetch stalls. Groups are issued against credits
       for all beats in flight.
     - ``stalls``
   * - 6
     - A page of 1024 one-code strings needed 320 ingest cycles and decoded in
       256, so decode averaged 3.2 codes a cycle.
     - serious
     - Ingest takes a codes beat in the second cycle of each offsets beat, and
       the DMA may interleave the segments.
     - ``workload`` (one-code page, ``codes_per_cycle``)
   * - 7
     - The eight page and offset buffers in one row need 146 µm, more than the
       142 µm west leg, and two rows need 88 µm of the 79 µm lower half.
     - serious
     - The row lies along the south edge and runs just past the bend. The
       floorplan script checks the fit before it places.
     - floorplan check in CI, first placement run
   * - 8
     - A base repaired only to 869.6 ps leaves about 1,100 endpoints with less
       than 36 ps of slack, more than the ECO can touch once hold repair is
       counted.
     - serious
     - Synthesis, placement and repair run at 833.3 ps, sign-off at
       869.6 ps, and each stage reports its 833.3 ps figures.
     - run records of each placement and routing run
   * - 9
     - Port-register skew of 42 to 43.5 ps and an IR drop of 2.9% pass the
       base but fail the ECO, which may not touch the tree or the grid.
     - serious
     - The base meets the ECO's figures, 41.7 ps of skew without clock gates
       on port registers and 2.85% of drop per rail.
     - port-register skew check, ``ir`` figure of the base sign-off run
   * - 10
     - The locked cell figure of 100,000 lets a netlist of 150,000 cells pass,
       three times the estimate.
     - serious
     - None to the lock. The count is an estimate that synthesis settings
       move by half. ``LANES`` is set nearest 50,000 and the count is
       reported against it.
     - first synthesis record, ``size``
   * - 11
     - A page with 20% empty strings and three-code strings otherwise decodes
       2.76 codes a cycle with three lanes (3.69 with four).
     - minor
     - None. An empty string takes one window lane so that each string keeps
       one end mark. The specification states the cost.
     - ``empties`` (codes per cycle)
   * - 12
     - A registered ``mf_ready`` lets a beat be taken twice or overwritten.
     - minor
     - ``mf_ready`` and ``xs_ready`` drive only load enables, within what the
       port budget leaves.
     - ``stalls``, placed timing of the ready paths
   * - 13
     - The kit's fakeram models OR a write into the old word and the 64x28
       has no model, so a reused half read back two pages ORed.
     - minor
     - The SRAM wrappers carry models that overwrite.
     - ``reload``, ``workload``
   * - 14
     - The locked 26.1 ps of setup uncertainty also binds the ECO, where 3%
       of 833.3 ps is 25.0 ps.
     - minor
     - None. The ECO is held 1.1 ps harder than required, which no
       requirement forbids.
     - ECO sign-off run (``fsst_engine_eco``)
   * - 15
     - A page of empty strings only had no defined end on the ingest port.
     - serious
     - Each page carries at least one codes beat, padded if needed. A page
       closes after ``ing_last`` of both segments, and codes after the last
       end are padding.
     - ``empties``
   * - 16
     - Codes could wait in the code window. A code, 100 empty strings and a
       code from the same read left the second code's flag about 34 cycles
       after its read.
     - serious
     - Groups are planned from string ends alone, so each group is read just
       in time and no code waits.
     - ``empties``, ``workload``
   * - 17
     - A page's remainder and the next page's first group could need two
       ``xs_`` beats in one cycle.
     - serious
     - One cycle without a group follows each page's last group, and the
       ``xs_`` credits count that group as two beats.
     - ``workload``
   * - 18
     - With the pipeline drained the clock gates were closed, so the
       synchronous reset could not reach the gated registers.
     - serious
     - The synchronized reset is ORed into every functional clock-gate
       enable.
     - ``reset_core``, four-state reset simulation
   * - 19
     - After a core reset in mid-page the rest of the DMA's transfer was taken
       as a new page.
     - serious
     - A core reset requires the DMA to abort its transfer and restart the
       column with a complete symbol table.
     - ``reset_core``
   * - 20
     - With ``LANES`` = 4 the block counted 62,894 cells against the estimate
       of 50,000, while the requirement accepts three to five lanes and ties
       codes per cycle to the lane count.
     - serious
     - ``LANES`` = 3 (14 SRAMs) is the default in the RTL, flow and bench,
       and the throughput goal follows it (2.98 codes a cycle). The outline
       is fixed at the three-lane freeze.
     - bench ``workload`` (2.994), ``size``, floorplan check in CI
   * - 21
     - The worst setup path ran from ``fetch.pending_count[0]`` through four
       buffered fanout levels (49, 63, 30 and 53 loads) into the pending
       window, and the queue head fanned out the same way.
     - serious
     - The pending count is a thermometer and the queue head and tail are
       one-hot, so each place decodes its select from its own flops.
     - bench, equivalence, placement record of the second pass
   * - 22
     - The grid was two ``pdngen`` definitions, and ``pdngen``'s M8 channel
       bridges covered rails of both nets: a VDD to VSS short, 3,776 M8 and
       V8 markers, and 20 to 22% of static drop.
     - serious
     - One definition, M8 straps on each net's own rails and SRAM pins,
       M9 widened to 1.98 µm, V8 cuts on one grid, bridges removed.
     - ``routing``, ``drc``, ``lvs``, ``ir`` of the second pass;
       *Power grid trials of the second pass*
   * - 23
     - Each SRAM clock pin hung on a register leaf over a long wire: 55 ps
       late, 124 ps of slew, hold misses on SRAM data pins and clock slew
       over 60 ps on the leaf's registers.
     - serious
     - Each SRAM has its own clock buffer beside its pin, on the net ahead
       of the nearest ungated leaf.
     - ``clocks`` and ``slack`` of the second pass
   * - 24
     - 12,196 hold buffers (a sixth of the cells) while 199 endpoints missed
       hold outright; 4,200 of the tree's hold cells sat on scan links
       between clock leaves.
     - minor
     - The chains are reordered by clock leaf after the tree, and hold uses
       the kit's delay cells where setup allows.
     - tree and global-route reports, ``make scan-sim``
   * - 25
     - Slew was repaired on estimated wires with no margin, and 92 pins came
       out over 320 ps after routing.
     - minor
     - Repair after global routing keeps 20% of slew and load margin.
     - ``electrical`` of the second pass
   * - 26
     - The flow's routed report read setup met at 833.3 ps where sign-off
       read about -19 ps.
     - minor
     - The report reads the SPEF for each corner and prints signed
       functional slack, which then equals sign-off's.
     - *Flow timing against sign-off*
   * - 27
     - The routed base missed hold at FF by 8.5 ps on 8 SRAM write-data pins:
       the SRAM's clock buffer ends a long wire, and detailed wires read
       7 ps worse than the global-route estimate of repaired nets.
     - serious
     - A scripted ``hold-fix`` stage on the routed database repairs hold with
       a 10 ps margin and routes the changed nets; worst hold +2.8 ps.
     - ``slack`` of the base and ECO sign-off runs; *Second full pass*
   * - 28
     - The routed chain check stopped its trace at the hold repair's delay
       cells and failed 640 good scan links.
     - minor
     - The trace passes through buffers and delay cells; a swapped pair of
       flops still fails it.
     - ``make check-routed``, ``make scan-sim``
   * - 29
     - An SRAM with no supply site of a rail over it drops 14 to 29 mV on
       that rail, since M8 ends at each macro's halo: 3.21% on VDD and
       4.17% on VSS in the base, 3.31% and 4.29% in the ECO revision.
     - serious
     - Open in release 1.0. A staggered bump map left every SRAM over 10 mV
       on one rail. Fourth grid: the SRAM pin straps on M8 run across each
       macro row, and the gaps between macros hold no rows, so an SRAM draws
       on its neighbours' sites. Closed: the signed-off base of the release
       build reads 2.011% on VDD and 2.454% on VSS, its ECO database
       2.085% and 2.542%.
     - ``ir`` of both sign-off runs; ``ir`` on the fourth grid's routed
       database; *Power grid trials of the second pass*, sections
       Staggered bump map and Fourth grid
   * - 30
     - With the fourth grid, the routed design missed setup at 833.3 ps by
       27.9 ps on 33 clock-gate enables fed by the core reset: the
       synchronizer is clocked 134 ps after the gates at SS, and the
       reset's buffer chain read 25 ps slower routed than on its global
       route.
     - serious
     - The hold-fix stage repairs the base against its own 869.6 ps and
       leaves 833.3 ps to the ECO rounds, which split the chain's long wires
       and then size (row 32). Closed for timing: in the release build
       two rounds of sizing and threshold voltage, without splits (row 39),
       took the routed base from -22.5 ps to +6.1 ps at 833.3 ps, each
       round proved by ``equiv``; the routed ECO database fails on spacing
       (row 40).
     - route report of the fourth grid's build; *Timing ECO to 1.20 GHz*,
       section Rounds for the fourth grid
   * - 31
     - The hold-fix stage's detailed routing stopped with DRT-1231 (no
       access point) on the scan-enable pin of a register whose row
       neighbours it had not changed.
     - minor
     - The restart in the same session fired in the next run and failed: the
       router had lost the routing, routed the block anew and stayed at
       1,891 violations, and the stage passed all the same. The router now
       runs in a session of its own from the round's saved database, starts
       again from it with the named nets unrouted, at most four times, and
       fails on any router violation (row 33 gives the cause). Run from the
       saved database with net4400 rerouted, the router stopped in its third
       pass again, on ``ingest.length_gather[19]`` SI. Since then hold is
       repaired at global route under a guard (row 37), and the routed base
       of the next clean build held by +1.3 ps with no miss. Since
       ``e9e3942`` a round's router holds every routed net as fixed shapes
       and routes only the nets without wires (row 38), so it needs no
       access point of an untouched pin; the retry stays as a guard.
     - *Power grid trials of the second pass*, section Fourth grid
   * - 32
     - The core reset synchronizer hangs on a register leaf clocked at
       361 ps at SS, while the lane and expansion clock gates that its
       release enables are clocked at 227 ps, so the release loses 134 ps of
       the period before it crosses the block. With the fourth grid the lane
       gates left the cleared gaps for the rows below the length tables, and
       the release's buffer chain doubles back across the west leg.
     - serious
     - The tree is frozen for the ECO, so the ECO rounds size the chain's
       cells and swap their threshold voltage (wire splits were tried and
       dropped, row 39). A revision that may change the tree
       should give the synchronizer's last stage an early leaf, or register
       the released reset once more beside each unit's gates (the 80 ns
       reset pulse covers one more core cycle).
     - ``eco-round1`` and ``eco-round2``; ``slack`` of the ECO sign-off run
   * - 33
     - Refilling the whole block after a routed repair could put a decap
       with its M1 obstruction beside a pin that the routed design reached
       through its only access point, and so explain row 31.
     - minor
     - Checked on the hold-fix stage's database stopped before detailed
       routing, against the routed base: the refill reproduced 66,321 of
       67,858 fill cells in place, and the 1,537 that changed lie beside the
       stage's new and resized cells. Both neighbours of the register in row
       31 are unchanged, the nearest change in its row is a decap resized
       0.38 µm beyond its right neighbour, and the net's 67 guides and the
       pin's one access point are the same in both databases. So fill is not
       the cause, and fill stays as it is. The cause found instead: the pin's
       only access point lies at the left end of its 1.0 µm M2 shape, while
       the base's route reaches the shape on M2 at its right end. A router
       worker of the third pass whose box holds that end but not the access
       point finds the pin through the existing wire and no access point in
       its box, and stops.
     - the retry of row 31, reported in each round's log
   * - 34
     - Fourth grid: the SRAM clock buffers of the lane 1 and lane 2 symbol
       tables were to sit in the rows facing the clock pin, which the gaps no
       longer hold. Placement put them 47 to 48 µm away, so each clock pin
       ends a wire of 36.8 ps at SS with 94 ps of slew at SS and 83.5 ps at
       TT, over the 60 ps that sign-off holds register clock pins to.
       Sign-off's ``clocks`` check leaves macro clock pins out, so it passed.
     - serious
     - Not fixed in this revision, since the tree is frozen with the base.
       The write setup slack at those SRAMs is 160 ps and hold 72 ps at
       833.3 ps (an own OpenSTA run on the routed database). A later tree
       should place each SRAM clock buffer at the nearest legal site to its
       pin and stop when it lands more than about 8 µm away, route those
       nets on M5 to M7, and report SRAM clock-pin slew at TT.
     - open; the review's own timing runs on the fourth grid's routed
       database
   * - 35
     - Fourth grid: the specification still placed each lane's registers at
       its macro pins. With no rows in the gaps, the mean distance from a
       symbol table's pins to its registers rose from 18 to 22 µm to 39 to
       46 µm (up to 84 µm), and hold cells on those inputs from 10 to 73.
     - minor
     - The specification now places the lane registers and clock gates in
       the rows below the length tables, with the measured distances.
     - *Specification of the FSST predicate engine*, sections Timing plan
       and Macro regions
   * - 36
     - Fourth grid, cases that showed no fault: 132,402 sites (10.5% of the
       rows) went with the gaps, the ten rows below the length tables rose
       from 44.9% to 79.5% full and the densest 10 x 2.7 µm bin is 96.4%,
       with 0 router violations; no supply shape lies below M8 in the gaps;
       no M8 strap lies over a row or a signal pin, and no two straps of
       different nets lie closer than the deck's spacing; scan links over
       30 µm fell from 39 to 13; a hand estimate of the worst VSS node at
       the ECO's power gives 2.5% to 2.7% against 3%.
     - none
     - No fix needed. Clock nets use M2 and M3 for about 19,000 µm although
       the tree's lowest layer is M4, in release 1.0 as well; left as it is.
     - sign-off's ``ir`` of both revisions
   * - 37
     - Fourth grid: detailed routing took up to 7.3 ps of hold slack from a
       register, 14.3 ps from an SRAM input and 16.8 ps from a register that
       captures an input port, against the global-route estimate, so a
       routed base repaired with 5 ps of margin missed hold on 8 endpoints
       and needed a routed repair (row 31).
     - serious
     - Global route repairs hold with 8 ps of margin, and the clock pins of
       the 14 SRAMs and of the 978 input registers get 12 ps more hold
       uncertainty for that repair alone (``flow/hold_guard.tcl``). In the
       clean build at ``acdd848`` it added 1,082 hold cells (2,698 in all,
       4.71% of the standard cells against the 5% limit), and the routed
       base held at FF by +1.3 ps with no miss. Cost: setup at 833.3 ps on
       the global route read -17.2 ps where the release 1.0 build read
       -2.6 ps.
     - route report of that build; *Power grid trials of the second
       pass*, section Fourth grid
   * - 38
     - A routed repair that only swaps threshold voltages still sends nets
       to the router: inside the incremental global route every net of a
       swapped cell loses its wires (3 swaps, 11 nets), and the detailed
       router then works over every net of the block, about 36 minutes a
       pass. Swapping before the incremental global route starts crashed
       OpenROAD (signal 11 in the global router's net callback).
     - minor
     - The router of a routed repair now holds every routed net as fixed
       shapes of a special net of its own, with its pins disconnected, for
       the length of its run, and routes only the nets without wires; held
       nets that its last violations name are routed too in a new attempt
       (``eco/route.tcl``, ``e9e3942`` and ``bfa3825``). On that stage's
       database the 11 nets routed clean in 170 s. The swapped cells still
       lose their wires inside the incremental global route; that costs
       minutes now and is left as it is.
     - hold-fix stage of the clean build at ``d7b83ef``; *Timing ECO to
       1.20 GHz*, section Routing a round with the routed nets held
   * - 39
     - An ECO round that split the reset release's long wires read +5.4 ps
       at 833.3 ps on its global estimate and -28.4 ps routed, 4.2 ps worse
       than its start: the split nets were timed without wires when the
       round repaired setup, and a ``BUFx3`` then drove a new ``BUFx12f``
       (77 ps).
     - serious
     - The rounds split no wire and repair by threshold voltage and size on
       the routed wires alone: in two trial rounds on the same database,
       -5.7 ps and then +3.3 ps routed. A round that splits should time its
       new nets with estimated wires before it repairs.
     - *Timing ECO to 1.20 GHz*, section Routing a round with the routed
       nets held; ``eco-round1`` and ``eco-round2`` of the release build
   * - 40
     - The ECO revision of the release build, whose rounds routed 37 nets
       with every other net held as fixed shapes, failed sign-off's
       ``routing`` (75 violations) and ``drc`` (31 markers) on corner
       spacing, end-of-line and spacing rules, although the router reported
       0 violations; 74 lie between a rerouted net and an unchanged
       neighbour.
     - serious
     - The rounds swap threshold voltages in place and route no net
       (``7440d1a``): the swapped cells keep their pins, ``eco/swap.tcl``
       applies the swaps to a fresh copy of the start so that every wire
       stays, and routing and DRC are the base's. The router still does not
       judge corner spacing against held shapes, so a stage that must route
       (the hold-fix stage) routes the neighbours that sign-off names with
       its changed nets (row 46).
     - ``routing`` and ``drc`` of the ECO sign-off runs of the build of the
       mended RTL (``runs/mended-rtl-build.rst``)
   * - 41
     - A table of 10 symbols loaded without ``ing_last`` and ended by the
       next page's offsets beat: codes 8 and 9 expanded to their new bytes
       with the previous table's lengths (4 and 8 bytes instead of 8 and
       1), and so did codes 4 x floor(n/4) to n - 1 of any table of n
       symbols ended by a page beat, with no error.
     - serious
     - An offsets or codes beat that ends an open table also writes the
       gathered length word of its last one to three codes.
     - ``reload`` (tables of 10 and 255 symbols ended by an offsets and a
       codes beat; failed on item 17 before the mend)
   * - 42
     - Five commits into a long page, the last in the cycle where a
       configuration send started: the same set was sent twice, the second
       copy cleared the core's mark that the running page applied the last
       set, and ``STATUS`` read 0x3D3D0003 (``PENDING`` set, the committed
       generation applied) until another page started.
     - serious
     - A send that starts in the cycle of a commit carries that commit, so
       the commit no longer asks for a second send. Each send carries a bit
       that marks a set not sent before, and only such a set clears the
       core's mark, so a set sent again after a core reset does not.
     - ``commit`` (64 bursts; failed in 11 before the mend)
   * - 43
     - Commits 50 ns apart after a page: the applied generation in
       ``STATUS`` kept the previous page's generation in 5 of 8 trials,
       because it loaded only from status transfers after the hold-off of
       each commit, which the next commit started again.
     - moderate
     - The applied generation loads from every status transfer except a
       held-off one that names the committed generation as applied, which
       can predate the delivery. ``PENDING`` keeps its hold-off, so it
       clears in the first transfer that shows the generation applied.
     - ``commit`` (eight trials, and six pages under commits every 10 to
       50 ns)
   * - 44
     - A core reset while the register domain captured a status snapshot:
       the snapshot reloaded with reset values throughout the reset, so 14
       to 16 of 400 stepped resets changed it less than one core period
       before a capture, inside the one-period bound of its crossing.
     - serious
     - The snapshot loads only out of core reset. A reset lasts at least
       80 ns, longer than any capture under a request raised before it.
     - ``make crossing`` (``tests/crossing``, 16 captures before the mend,
       none after)
   * - 45
     - A 73-load net of the register block behind one ``BUFx10`` read
       348.6 ps of slew at SS and 367.8 ps at FF in sign-off against
       320 ps, where the global route's estimate had read under the limit.
     - serious
     - The hold-fix stage buffers each net whose extracted slew or load is
       over the limit, with a 20% margin, and leaves every other net alone.
     - ``electrical`` of the base and ECO sign-off runs
       (``runs/mended-rtl-build.rst``)
   * - 46
     - Scan stitching ties each chain's first SI to its ``scan_in`` port's
       net before placement buffers the ports, so each port buffer drives
       nothing, and ``scan_in[3]`` met a flop's SI with no buffer between.
     - moderate
     - The hold-fix stage moves such a load behind the port buffer and routes
       the changed nets with the neighbours that sign-off's ``routing``
       check found at corner spacing from them (``eco/hold_fix.reroute``).
       Stitching behind the port buffer in the placement stage would need a
       new pass of the flow and is not done.
     - ``electrical`` (``port_buffers``) and ``routing`` of the sign-off runs
       (``runs/mended-rtl-build.rst``)
   * - 47
     - Four V8 cuts of the widened M9 straps sat on the bottom rail below a
       VSS strap that pdngen starts at y = 2.151 um, so each cut's M9 square
       overhung the strap end by 11 nm and left edges under M9.L.1's 40 nm
       at (8.71 to 9.04, 2.14) um. Sign-off's ``drc`` check reads a share
       of the die's windows and did not reach them.
     - serious
     - The widening step places no V8 cut within 20 nm of a strap's end.
       The grid deck checks M8 and M9 on the whole die, gaps at short edges
       included.
     - ``drc`` with the grid deck (``own/grid``), ``make drc-cases``, and
       the grid cut check of ``check_floorplan.py`` with its planted cases
   * - 48
     - Spacing between supply shapes of M1 to M7 (the M1 and M2 rails, the
       pads of the stacks that rise to M9, the SRAM supply pins) was checked
       only in the kit deck's windows, since sign-off's ``routing`` check
       leaves spacing between supply wires to ``drc``. No check held a grid
       cut's metal on the layers below M9 to metal of its net.
     - moderate
     - The grid deck finds the supply shapes of M1 to M7 through their cuts
       from M8 down and applies the kit deck's spacing rules between them on
       the whole die. ``tests/floorplan/grid_cuts.py`` holds each metal shape
       of every ``VDD`` and ``VSS`` via to a wire or SRAM pin of its net, or
       to a stack pad whose shapes nest. Width, area and enclosure of supply
       shapes outside the windows are not checked by a deck.
     - ``drc`` with the grid deck (``own/grid``), ``make drc-cases``,
       ``check_floorplan.py`` (``ci-flow``, ``check-routed``,
       ``signoff-eco``) and ``grid_cuts_cases.py`` (``ci-flow``)
