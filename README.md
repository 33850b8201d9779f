# FSST predicate engine

`fsst_engine` decodes one FSST-compressed string column and tests one string
predicate (prefix, equality or substring, against a pattern of up to 16
bytes) on every row while it decodes. It takes the column's symbol table,
string end offsets and code pages on a 128-bit ingest stream, expands four
codes a cycle through four symbol lanes into a 32-byte window, and returns
one match flag per string and the expanded bytes to the projection unit. A
register port on its own 200 MHz clock holds the pattern, mode, status and
counters. The block is implemented flat in ASAP7 with 16 SRAM macros on an
L-shaped outline, for sign-off at 1.15 GHz and a timing ECO to 1.20 GHz.

![Placed layout](runs/place.png)

The picture is the third placement of `runs/README.rst` (commit `8407dba`):
the page and offset buffers along the south edge, the symbol and length
tables in the west leg's upper half, and the notch at the northeast corner.

## Status

The design is **not signed off**. The RTL, the bench, the constraints and
the flow through placement are in place, and CI runs them. The clock tree and
global routing have been run by hand on the third placement. Detailed
routing was stopped in its fourth pass with 6,253 violations left, and
GDS, the full sign-off run and the timing ECO are still open. RTL
freeze has not been declared.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| Base clock 1.15 GHz, signed off at SS with OCV, hold also at FF | open: met at 869.6 ps after global routing (flow estimate, not sign-off) | global routing of `runs/README.rst`, `229be40` |
| ECO clock 1.20 GHz | -15.5 ps at 833.3 ps after global routing (42 endpoints); no ECO yet | same run |
| Four codes a cycle on escape-free pages (locked goal 3.98) | 3.991 | bench `test=workload`, `signoff run --only design,bench`, `441b6bf` |
| Flag latency at most 13 cycles after the last code is read | 9 cycles | same run |
| Setup uncertainty 3% of the period, hold 10 ps | 26.1 ps and 10 ps in the SDC; `sdc` passes | `signoff run --early` on the globally placed design, `6501314` |
| Port budgets (ingest 45%, flags 40%, strings 35%, register port 2.5 ns) | in the SDC from the mean clock arrival; `sdc` and `constrained` pass | same run |
| Port-register skew within 41.7 ps (5% of the ECO period) | 45.0 ps at SS after the clock tree: missed | `tests/clocks/port_skew.tcl` on the clock tree run |
| SLVT at most 25% of cells | 0.47% after global routing | global routing run |
| Starting utilization 48% | 47.95% of the L at floorplan, 50.7% after placement | third placement, `8407dba` |
| Signals on M1 to M7, power on M8 and M9 | flow settings and floorplan check pass | `make ci-flow`, `6501314` |
| Full scan, nine chains (0 to 7 on `clk_core`, 8 on `clk_reg`) | 1,250 or 1,251 flops on each core chain, 644 on chain 8; every chain shifts through in gate-level simulation | `make scan-sim` on the placed database |
| Static IR drop 3% per rail (base aim 2.85%) | not run | |
| About 50,000 cells, 16 SRAMs | 62,910 cells after synthesis (55,300 without buffers and ties), 75,184 after global routing, 16 SRAMs | third placement and global routing |
| Equivalence, gate-level bench, RTL comparison, structure, crossings | all pass on the globally routed netlist (scan held at 0) | `runs/signoff-global-route.rst` |
| Coverage 90% of lines and branches | 98.7% lines, 97.5% branches | `signoff run --only coverage,mutants`, `5477343` |
| Mutants | 28 of 30 and 19 of 20 (control) caught | same run |

Setup figures after placement, the tree and global routing are the flow's
own, with estimated wires. Hold after the tree needed 8,171 buffers and
global routing 4,092 more (`runs/cts-clock-gates.rst`).

The cell count is above the estimate of 50,000. Three lanes would come
nearer (54,023 cells) but give three codes a cycle, so the block keeps four
lanes (`runs/synthesis-lanes.rst`).

Three mutants survive (`register_block.sv` line 165, `code_fetch.sv` lines
243 and 729). Each changes only internal timing that the ports do not show
(an earlier PENDING clear that no stale report can reach, an entry beyond a
page's string count, and one empty group after a core reset). They are
listed as weaknesses in `tests/bench_plan.rst`.

## Using it

The port, register and timing specification is `doc/interface.rst`. The
design, its floorplan and clocking are in `doc/specification.rst`, and the
review of the plan is `doc/design_review.rst`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model self-test and cases, `signoff` on the RTL and bench (lock, design, bench, coverage, mutants), the four-state reset check, the flow through global placement with the floorplan and scan check, and `signoff --early` on the placed design |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/fsst_engine/` |
| `make cts`, `make global-route`, `make route`, `make gds` | clock tree, global and detailed routing, and GDS (the clock tree and global routing were run by hand, detailed routing and GDS not yet through) |
| `make port-skew` | port-register skew and insertion delay of each clock on the routed database |

`build/` may be a link to a folder outside the checkout. Each stage is
redone only when the content of its inputs changes, and `NUM_CORES`
(default 8) pins the thread count.

## Tools

- `signoff` 1.6, the project's sign-off, configured in `signoff/`
- OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`)
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout
- Python 3 (standard library only)
