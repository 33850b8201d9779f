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

![Routed layout](runs/route.png)

The picture is the routed design of the second full pass, drawn by its
route-report stage before the hold-fix stage added 540 hold cells, power
nets hidden: the page and offset buffers along the south edge, the three
lanes' symbol and length tables in the west leg's upper half, and the notch
at the northeast corner.

## Release 1.0

Release 1.0 is the commit that carries this section (tag `v1.0`). It
delivers two revisions of one routed database: the **base** at 869.6 ps
(1.15 GHz) and the **ECO** revision at 833.3 ps (1.20 GHz). Both were
rebuilt from a clean clone with an empty build folder by one
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` at `e30132e`, in 5 h 2 min,
and that build gave the same figures as the earlier stepwise build
(`runs/release-1.0.rst`).

**Neither revision is signed off.** `signoff` gives **SIGNOFF OPEN** for
both: every check passes (26 on the base, 27 on the ECO revision, with
`frozen`) except static IR drop, which stays open in `signoff/pending`:
3.21% on VDD and 4.17% on VSS in the base, 3.31% and 4.29% in the ECO
revision, against 3%. The drop is at SRAMs that have no supply site of that
rail over them. Three grids, each chosen from a diagnosis, and a staggered
bump map did not close it (`runs/power-grid.rst`). The `--release` runs fail
on that open item. All own checks pass on both databases except the IR aim.

The base already met 833.3 ps in sign-off's terms (setup +5.9 ps, hold
+2.8 ps), so both ECO rounds changed no cell (`runs/eco.rst`): the ECO
revision is the base database with its own timing views and constraints.

**RTL freeze** is at commit `7f3f00a` (`LANES` = 3, pending count and
queue pointers re-encoded). The outline is fixed in the floorplan script:
box 233.280 x 155.520 µm (36,279.7 µm²), notch 93.312 x 77.760 µm at the
northeast corner, L 29,023.8 µm², 48.10% utilization
(`doc/specification.rst`, Outline).

Runs: **B** and **E** are the base and ECO sign-off runs with `--record`
inside the one-go `make signoff` at `e30132e` (`runs/signoff.csv`; the same
figures as the stepwise runs at `efe10b9`); **G** is the global-route stage
of the second full pass (`d48e3c2`); **H** the hold-fix stage (`c364a34`,
repeated in the one-go build with the same result).

| Target (specification) | Base, 869.6 ps | ECO, 833.3 ps | Run |
| --- | --- | --- | --- |
| Clock, setup at SS with 5% OCV | +38.5 ps | +5.9 ps | B, E |
| Hold at FF (and shift) | +2.8 ps | +2.8 ps | B, E |
| Static IR drop at most 3% per rail | 3.21% VDD, 4.17% VSS: **open** | 3.31% VDD, 4.29% VSS: **open** | B, E |
| IR aim 2.85% (own check) | **fails** | **fails** | B, E |
| Touched cells at most 4%, frozen tree, grid, pins, placement | | 0%, `frozen` passes | E |
| Three codes a cycle on escape-free pages (goal 2.98) | 2.994 | 2.994 | B, E |
| Flag latency at most 13 cycles | 9 | 9 | B, E |
| Port budgets and SDC | `constrained`, `sdc` pass | pass | B, E |
| Port-register skew, no port register behind a clock gate | 23.7 ps (limit 43.5) | 23.7 ps (limit 41.7) | B, E; `make port-skew` |
| Clock-pin slew at most 60 ps at TT | 31.0 ps | 31.0 ps | B, E |
| Slew, load and fanout | `electrical` passes, worst slew 298 ps of 320 | passes | B, E |
| SLVT at most 25% (aim under 15%) | 0.56% (318 of 56,525) | 0.56% | H; `make check-routed` |
| Starting utilization 48% | 48.10% of the L | same | floorplan stage |
| Signals on M1 to M7, power on M8 and M9 | 0 nets above M7 | same | B, E (`routing`) |
| Routing, DRC, LVS | no short, 0 judged markers, LVS passes | same | B, E |
| Hold cells under 5% of cells | 1,908 (3.38%) | 1,908 | H |
| About 50,000 cells, 14 SRAMs | 54,278 after synthesis, 56,525 routed | same | B, H |
| Equivalence, gate-level bench, RTL comparison, crossings | pass | pass | B, E |
| Coverage 90% of lines and branches | 98.7%, 97.5% | same | B, E |
| Mutants | pass; three survivors listed in `tests/bench_plan.rst` | same | B, E |
| Workload power | 90.9 mW at TT | 93.8 mW | B, E |
| Scan shift through all nine chains, four-state reset | pass | scan shift passes | B, E (own checks) |
| Views: GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | written, compared with the database | written, compared | `make views` inside the one-go build at `e30132e` |

Open and known weak points, besides IR: the worst hold pin
(`lanes[0].symbol.symbol_table` `wd_in[63]`) holds by 2.8 ps at FF, less
than the 4 to 6 ps that flat timing at the top can lose; the SRAMs have
typical-only views, so every SRAM path and the IR figure are estimates.
The hand-off is described in `doc/integration.rst`.

## After release 1.0: fourth grid, release 1.1 not yet built

**There is no release 1.1 and nothing after release 1.0 is signed off.**
The commits after the tag carry a fourth power grid for the IR miss: the
floorplan clears the standard-cell rows from the gaps between the macros of
each row, and the grid script runs each SRAM pin strap on M8 from the row's
first macro to its last, so an SRAM draws current from the bump sites over
its neighbours (`runs/power-grid.rst`, section Fourth grid). On the routed
database of a clean build at `cbe227f`, `signoff run --only` from a scratch
copy of the base configuration passes `ir`: **2.01% on VDD and 2.45% on
VSS** against 3%, and the own IR aim of 2.85% passes; `routing`, `drc`,
`lvs`, `electrical`, `clocks`, `grid`, `macros` and `placement` pass too.

What stands between that grid and a signed-off release is the routed
repair. Every detailed routing of an already routed database in this flow
works over the whole block, about half an hour a pass, and starts with
thousands of router violations however small the change: 11 nets of three
threshold-voltage swaps gave 1,892 after the first pass, and the routed
base read back with no change at all gave 1,777 (M1 and M2 spacing;
`runs/release-1.1.rst`). An earlier such run stopped with DRT-1231 in its
third pass. So the base must come out of detailed routing needing no
change, and only the ECO rounds route again.

Done towards that, each judged on the clean build of `runs/release-1.1.rst`
(a fresh clone, empty build folder, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`, resumed in the same folder at each fix):

| Step | Commit | Result |
| --- | --- | --- |
| Hold guard at global route: 8 ps margin, 12 ps more hold uncertainty at the 14 SRAM clock pins and the 978 input registers' clock pins | `acdd848` | routed base holds at FF by +1.3 ps with no miss (the previous build missed by 7.3 ps on 8 endpoints); 2,698 hold cells, 4.71% of the standard cells against the 5% limit |
| Routed base of that build | `acdd848` | 0 router violations after 8 passes (2 h 43 min); setup -1.4 ps at 869.6 ps on 1 endpoint, -17.6 ps at 833.3 ps on 25 |
| Hold-fix stage with no hold margin | `c07c0d7` | 3 threshold-voltage swaps close 869.6 ps (+4.0 ps on the global estimate), but their 11 nets lose their wires and go to the router |
| Second setup repair at global route, after the hold cells are placed | `5cb30dc` | on the same tree database: 833.3 ps met on the global route with 3 swaps and 5 hold cells, where it read -17.2 ps; not yet routed |
| ECO round 1 trial on the routed base | `acdd848` | 24 wire splits and 1 swap: +5.4 ps at 833.3 ps before routing (`runs/eco.rst`) |

Open, in order: a clean build at `5cb30dc` or later, whose routed base
should meet 869.6 ps and hold with no routed repair; the ECO rounds on it
with their detailed routing; both sign-off runs, `--release` and the views.
That build took 3 h 6 min to the route report at 8 threads on this
machine; with a routed ECO round at half an hour or more a router pass, the
whole build is estimated at well over five hours, so it may span more than
one working session and then needs its build folder kept between them. Release 1.0's figures above come from the tag.

A review of the fourth grid found the SRAM clock buffers of two symbol
tables 47 to 48 µm from their pins (83.5 ps of clock-pin slew at TT, which
sign-off's `clocks` check does not judge on macros) and the lane clock
gates moved out of the cleared gaps; these and the hold guard are rows 32
to 38 of `doc/design_review.rst`.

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
| `make eco`, `make signoff-eco`, `make views` | the timing ECO rounds, the ECO revision's sign-off and own checks, and the hand-off views of both revisions under `build/views/` |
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
