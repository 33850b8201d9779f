# FSST predicate engine

`fsst_engine` decodes one FSST-compressed string column and tests one string
predicate (prefix, equality or substring, against a pattern of up to 16
bytes) on every row while it decodes. It takes the column's symbol table,
string end offsets and code pages on a 128-bit ingest stream, expands three
codes a cycle through three symbol lanes into a 32-byte window, and returns
one match flag per string and the expanded bytes to the projection unit. A
register port on its own 200 MHz clock holds the pattern, mode, status and
counters. The block is implemented flat in ASAP7 with 14 SRAM macros on an
L-shaped outline, for sign-off at 1.15 GHz and a timing ECO to 1.20 GHz.

![Routed layout](runs/route-mended-rtl.png)

The picture is the routed base of the build of the mended RTL (`5dc50e2`),
drawn by its route-report stage before the hold-fix stage, power nets
hidden: the fourth grid's floorplan, with no rows in the gaps between the
macros of each row, the page and offset buffers along the south edge, the
three lanes' symbol and length tables in the west leg's upper half, and
the notch at the northeast corner.

## Status

**At this commit neither revision is signed off.** The layout of the
current power grid (`7e94891`) has not been routed to the end. A clean
build of `71e88d6` matched the earlier build through global route and
the router's first three passes (27,137, 5,676 and 4,678 violations), but
detailed routing takes about five hours at 8 threads on this machine, and
it was stopped in its fourth pass (`runs/grid-rebuild.rst`). `make
signoff` and `make release-check` must run to the end before the block
can be handed off.

The last full build (`runs/mended-rtl-build.rst`, resumed at `24e5269`)
gave SIGNOFF PASS on both revisions, base (28 checks) and ECO (29 checks),
and passed the release bars, but its GDS breaks M9.L.1 at four V8 cuts
that overhang an M9 strap end near (8.7 to 9.0, 2.14) µm. Sign-off's
`drc` check runs the kit's deck on a share of the die's windows and
missed them. The grid stage no longer places such cuts (`7e94891`), and
`drc` now also runs the grid deck (`tests/drc/grid.drc`), which checks M8
and M9 on the whole die, gaps at short edges included, and the spacing
between supply shapes of M1 to M7 on the whole die; the floorplan check
holds every metal shape of every grid via to metal of its net
(`tests/floorplan/grid_cuts.py`). Only four V8 cuts
of the grid change, and the rebuilds matched that build figure for figure
through global route and the router's first three passes, so the figures
below come from that build. They are
not a sign-off of this commit.

Runs: **B** and **E** are the base and ECO sign-off runs with `--record` at
`24e5269` (`runs/signoff.csv` holds their figures); **R** is the
route report, **H** the hold-fix stage and **E1** the first ECO round of
the same build.

| Target (specification) | Base, 869.6 ps | ECO, 833.3 ps | Run |
| --- | --- | --- | --- |
| Clock, setup at SS with 5% OCV | +19.6 ps | +3.9 ps (-4.0 ps before the rounds) | B, E; E1 |
| Hold at FF (and shift) | +0.7 ps | +0.7 ps | B, E |
| Static IR drop at most 3% per rail | 2.013% VDD, 2.447% VSS | 2.087% VDD, 2.535% VSS | B, E |
| IR aim 2.85% (own check) | passes | passes | B, E |
| Routing and DRC | `routing`, `drc`, `lvs` passed; the GDS breaks M9.L.1 at four V8 cuts outside the deck's windows, mended in `7e94891` and not yet rebuilt | the same | B, E |
| Slew, load, fanout, port buffers | pass after the hold-fix repair (one buffer on a 73-load net, one scan head behind its port buffer) | pass | B, E; H |
| Touched cells at most 4%, frozen tree, grid, pins, placement | | 0.014% (8 cells swapped to SLVT), `frozen` passes | E |
| Equivalence of each ECO round | | `equiv` passes on rounds 1 and 2 and the checked database | E1 |
| Three codes a cycle on escape-free pages (goal 2.98) | 2.994 | 2.994 | B, E |
| Flag latency at most 13 cycles | 9 | 9 | B, E |
| Clocks, SDC, port budgets | pass | pass | B, E |
| Port-register skew of `clk_core` | 20.3 ps in sign-off (worst corner, functional mode); own check 9.5 ps at SS (limit 41.7) | same | B, E |
| SLVT at most 25% (aim under 15%) | 0.53% (302 of 57,427) | 0.54% | B, E1 |
| Hold cells under 5% of cells | 2,799 (4.87%) | the same | H |
| Starting utilization 48% | 48.13% of the L | same | floorplan stage |
| About 50,000 cells, 14 SRAMs | 54,331 after synthesis, 57,430 placed | same | B |
| Workload power | 91.2 mW | 94.2 mW | B, E |
| Equivalence, gate-level bench, RTL comparison, crossings, coverage, mutants | pass | pass | B, E |
| Scan shift through all nine chains, four-state reset, crossing unit check | pass | scan shift passes | B, E (own checks) |
| Views: GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | written, compared with the database (PASS) | written, compared (PASS) | `make views` in the same build |

The RTL of this build mends four faults at the ports: a symbol table ended
by a page beat kept old lengths for its last partial word, `PENDING` could
stay set after a burst of commits, the applied generation in `STATUS` went
stale under commits, and the status snapshot changed during a core reset.
Each has a test that failed before the mend (`doc/design_review.rst`, rows
41 to 44). `make bench-lanes4` runs every bench run at `LANES` = 4 (11 of
11 pass).

The bench also catches two faults at the ports that passed every run
before: a register domain reset that leaves a waiting configuration send
pending, and an offsets beat past a page's 128 that is never taken.
`reset_reg` and `bad_input` have tests for them, and sign-off's `faults`
check plants both from `tests/faults/` in every `make ci`. At a release it
also plants an M9 square overhanging a strap end in the GDS, which `drc`
must report through the grid deck.

Known weak points: the worst hold pin holds by 0.7 ps at FF, less than the
4 to 6 ps that flat timing at the top can lose; the SRAMs have typical-only
views, so every SRAM path and the IR figures are estimates; scan stitching
ties each chain's first SI to its port's net, which the hold-fix stage
mends by a repair on the routed database rather than in placement
(`doc/design_review.rst`, row 46); `eco/hold_fix.reroute` names nets of
this netlist, so another netlist needs its own list; outside the kit
deck's windows, supply shapes of M1 to M7 are checked for spacing to each
other by the grid deck (the kit's spacing rules) and for landing on their
net's metal by `tests/floorplan/grid_cuts.py`, but no deck checks their
width, area or via enclosure there, and on M4 to M7 their gaps are measured
by projection, as the kit's deck does, so a gap between corners there is
not judged, and signal wires there rest on
`routing`, which runs the router's checker with the technology LEF's rules
on the whole die, supply shapes included as fixed wires; no test shows that a 129th offsets beat carrying
`ing_last` is taken in its first cycle, because a beat held one cycle
there would still end the page and only move its timing. The hand-off is
described in `doc/integration.rst`.

## Release 1.1

There is no release 1.1. Its build (`3d108ec`) signed off the base, but its
ECO revision failed `routing` and `drc` (`runs/release-1.1.rst`).

## Release 1.0

Release 1.0 (tag `v1.0`, built at `e30132e`) delivered both revisions with
**SIGNOFF OPEN**: every check passed except static IR drop (3.21% on VDD
and 4.17% on VSS in the base, 3.31% and 4.29% in the ECO revision, against
3%), which the fourth grid above closes. Its ECO rounds changed no cell,
since that base already met 833.3 ps. Records: `runs/release-1.0.rst`,
`runs/second-full-pass.rst`, `runs/eco.rst`. **RTL freeze** is at commit
`7f3f00a` (`LANES` = 3); the outline is box 233.280 x 155.520 µm
(36,279.7 µm²) with a 93.312 x 77.760 µm notch at the northeast corner
(`doc/specification.rst`, Outline).

## Using it

The port, register and timing specification is `doc/interface.rst`. The
design, its floorplan and clocking are in `doc/specification.rst`, and the
review of the plan is `doc/design_review.rst`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model self-test and cases, `signoff` on the RTL and bench (lock, design, bench, coverage, mutants, and the faults of `tests/faults/` that the bench must catch), the four-state reset check, the status crossing's unit check across resets (`make crossing`), the grid deck on drawn layouts (`make drc-cases`), the flow through global placement with the floorplan, scan and grid cut check, the grid cut check on planted cuts (`tests/floorplan/grid_cuts_cases.py`), and `signoff --early` on the placed design |
| `make bench-lanes4` | every bench run at `LANES` = 4 with Verilator, with cases written for four lanes under `build/` (not in CI) |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/fsst_engine/` |
| `make cts`, `make global-route`, `make route`, `make gds` | clock tree, global and detailed routing, and GDS |
| `make route-report` | the routed design's timing with extracted wires, and its picture |
| `make signoff-base` | every stage to the hold-fix stage and GDS, then `signoff run` on the base and the own checks (scan shift, four-state reset, routed floorplan and SLVT check, port skew, IR aim); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make hold-fix` | the base's repair on the routed database: setup at 869.6 ps, hold, nets over the slew or load limit, and port buffers in front of scan heads; its detailed routing in a session of its own with the other nets held and the neighbours of `eco/hold_fix.reroute` routed again, and extraction |
| `make eco`, `make signoff-eco`, `make views` | the timing ECO rounds (threshold-voltage swaps in place, `eco/round.tcl` and `eco/swap.tcl`, each proved by `equiv`), `eco-check` (which routes again only nets that the rounds rerouted, none with swaps alone), the ECO revision's sign-off and own checks, and the hand-off views of both revisions under `build/views/` |
| `make signoff` | builds the base, then runs `signoff-base` beside `signoff-eco` (7 sign-off cores each, logs in `build/fsst_engine/logs/`), then `views`; about 3 h 30 min from an empty build folder at 8 threads, 2 h 7 min of it detailed routing, on the machine of `runs/mended-rtl-build.rst`; on the present machine the stages to global route take 47 minutes and detailed routing about five hours (its first three passes took 62, 99 and 84 minutes, `runs/grid-rebuild.rst`), so a run there spans more than one working session, and kept stages are reused; outside CI |
| `make release-check` | after `make signoff`: `signoff run --release` on both revisions side by side, each with its own `--out` (sign-off refuses `--release` with `--record`) |
| `make port-skew` | port-register skew and insertion delay of each clock on the routed database (`PORT_SKEW_DB` names another) |

`build/` may be a link to a folder outside the checkout. Each stage is
redone only when the content of its inputs changes, and `NUM_CORES`
(default 8) pins the thread count.

## Tools

- `signoff` 1.6, the project's sign-off, configured in `signoff/`
- OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`)
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout
- Python 3 (standard library only)
