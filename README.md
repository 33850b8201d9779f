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

![Routed layout](runs/route-release-1.1.png)

The picture is the routed base of the release 1.1 build (`3d108ec`), drawn
by its route-report stage before the hold-fix stage added one hold cell,
power nets hidden: the fourth grid's floorplan, with no rows in the gaps
between the macros of each row, the page and offset buffers along the south
edge, the three lanes' symbol and length tables in the west leg's upper
half, and the notch at the northeast corner.

## Status: base signed off, ECO revision not, no release 1.1

The release 1.1 build ran from a clean clone with an empty build folder
(`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from `3d108ec`, resumed
in the same folder at `e9e3942`, `42fe098` and `f096bcd` while its detailed
routing ran, with both sign-off runs started by hand at `f096bcd`;
`runs/release-1.1.rst`).

- **Base, 869.6 ps: SIGNOFF PASS** (`signoff run signoff/fsst_engine.toml
  --record`, 28 checks passed). The fourth power grid closes static IR
  drop: 2.011% on VDD and 2.454% on VSS against 3%. Every own check
  passes.
- **ECO revision, 833.3 ps: SIGNOFF FAIL** on `routing` (75 violations)
  and `drc` (31 markers); its timing closes (+6.1 ps setup, +1.2 ps hold)
  and 27 checks pass. The two ECO rounds resized 19 cells and routed the
  37 nets they changed with every other net held as fixed shapes; the
  router does not judge corner-spacing and end-of-line rules between its
  own wires and fixed shapes, and 74 of the violations lie between a
  rerouted net and an unchanged neighbour. The two items are listed in
  `signoff/pending`.
- `make release-check` (`0217a43`): the base passes the release bars,
  **SIGNOFF PASS** with 29 checks (`record` included). The ECO revision's
  release run was stopped after 6 minutes, since its recorded run had
  already failed `routing` and `drc`.

Runs: **B** and **E** are the base and ECO sign-off runs with `--record`
at `f096bcd` (`runs/signoff.csv`); **R** is the route report, **H** the
hold-fix stage and **E1**, **E2** the ECO rounds of the same build.

| Target (specification) | Base, 869.6 ps | ECO, 833.3 ps | Run |
| --- | --- | --- | --- |
| Clock, setup at SS with 5% OCV | +13.8 ps | +6.1 ps (-22.5 ps before the rounds) | B, E; R |
| Hold at FF (and shift) | +1.2 ps | +1.2 ps | B, E |
| Static IR drop at most 3% per rail | 2.011% VDD, 2.454% VSS | 2.085% VDD, 2.542% VSS | B, E |
| IR aim 2.85% (own check) | passes | passes | B, E (`tests/power/ir_aim.py` on each report) |
| Routing and DRC | `routing`, `drc`, `lvs` pass | **`routing` 75 and `drc` 31 violations**; `lvs` passes | B, E |
| Touched cells at most 4%, frozen tree, grid, pins, placement | | 0.03% (19 cells resized), `frozen` passes | E |
| Equivalence of each ECO round | | `equiv` passes on rounds 1 and 2 | E1, E2 |
| Three codes a cycle on escape-free pages (goal 2.98) | 2.994 | 2.994 | B, E |
| Flag latency at most 13 cycles | 9 | 9 | B, E |
| Clocks, slew, load, fanout, SDC, port budgets | pass | pass | B, E |
| Port-register skew | 14.4 ps (limit 41.7) at SS | 14.4 ps | `make port-skew` in B, E |
| SLVT at most 25% (aim under 15%) | 0.53% (305 of 57,338) | 0.56% | H, E2 |
| Hold cells under 5% of cells | 2,704 (4.72%) | the same | H |
| Starting utilization 48% | 48.10% of the L | same | floorplan stage |
| About 50,000 cells, 14 SRAMs | 54,278 after synthesis, 57,338 routed | same | B, H |
| Workload power | 91.2 mW | 94.1 mW | B, E |
| Equivalence, gate-level bench, RTL comparison, crossings, coverage, mutants | pass | pass | B, E |
| Scan shift through all nine chains, four-state reset | pass | scan shift passes | B, E (own checks) |
| Views: GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | written, compared with the database | written, compared | `make views` in the same build |

What is left for release 1.1: the ECO's router must judge the changed
nets against their neighbours as routes. The `eco-check` stage
(`848fe97`, `eco/route_check.tcl`) does that after the last round, but is
unproven: on a scratch copy its router's first pass found 1,914
violations, 1,473 of them end-of-line findings between kept routes and the
held shapes (the held wires given as one rectangle per segment), 91 of the
kind that sign-off found, and was stopped (`runs/release-1.1.rst`). Then `make signoff` in the same build folder and
`make release-check` remain.

Known weak points: the worst hold pin holds by 1.2 ps at FF, less than the
4 to 6 ps that flat timing at the top can lose; the SRAMs have typical-only
views, so every SRAM path and the IR figures are estimates; the
synchronizer's late clock leaf (`doc/design_review.rst`, row 32). The
hand-off is described in `doc/integration.rst`.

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
| `make ci` | the test command: model self-test and cases, `signoff` on the RTL and bench (lock, design, bench, coverage, mutants), the four-state reset check, the flow through global placement with the floorplan and scan check, and `signoff --early` on the placed design |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/fsst_engine/` |
| `make cts`, `make global-route`, `make route`, `make gds` | clock tree, global and detailed routing, and GDS |
| `make route-report` | the routed design's timing with extracted wires, and its picture |
| `make signoff-base` | every stage to the hold-fix stage and GDS, then `signoff run` on the base and the own checks (scan shift, four-state reset, routed floorplan and SLVT check, port skew, IR aim); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make hold-fix` | the base's setup repair at 869.6 ps and hold repair on the routed database, its detailed routing in a session of its own, and extraction |
| `make eco`, `make signoff-eco`, `make views` | the timing ECO rounds (each routed with the other nets held, `eco/route.tcl`), the check of their rerouted nets beside their neighbours (`eco-check`), the ECO revision's sign-off and own checks, and the hand-off views of both revisions under `build/views/` |
| `make signoff` | builds the base, then runs `signoff-base` beside `signoff-eco` (7 sign-off cores each, logs in `build/fsst_engine/logs/`), then `views`; 5 h 2 min for release 1.0 from an empty build folder at 8 threads, longer with the fourth grid (`runs/release-1.1.rst`), outside CI |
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
