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

![Routed layout](runs/route.png)

The picture is the routed design of the first full pass
(`runs/first-full-pass.rst`, flow of commit `7bc615b`), power nets hidden:
the page and offset buffers along the south edge, the symbol and length
tables in the west leg's upper half, and the notch at the northeast corner.

## Status

The design is **not signed off**. The first full pass ran from a clean
build folder to GDS, and `make signoff` ran every check of `signoff` on
it: **SIGNOFF FAIL**, with 20 checks passed and seven failed (routing, IR
drop, DRC, LVS, hold, clock slew and slew). Every miss stands in
`signoff/pending` with its figure, so the same run now ends in **SIGNOFF
OPEN**, and `runs/first-full-pass.rst` gives the cause of each. The power grid is the main fault (a VDD to VSS short on
M8, 3,776 DRC markers on M8 and V8, and 20 to 22% of static drop), and its
fix reruns every stage after the floorplan. The timing ECO to 1.20 GHz has
not started.

**RTL freeze** is declared at commit `441b6bf` (`LANES` = 4). From here on
an RTL change needs a reason from a report, a review or a failing test.
At 48% utilization the frozen netlist gives a bounding box of 248.724 x
165.780 µm (41,233.5 µm²) with the notch of 99.468 x 82.890 µm at the
northeast corner, so the L is 32,988.6 µm² (`doc/specification.rst`,
Outline).

Unless a row says otherwise, figures come from the sign-off run of the
first full pass (`make signoff` in a clean clone of `6a780a0`, whose stages
were built by the flow of `7bc615b`; `runs/signoff.csv`).

| Target (specification) | Measured | Source |
| --- | --- | --- |
| Base clock 1.15 GHz, signed off at SS with OCV, hold also at FF | setup met at every corner in both modes (+16.8 ps at 869.6 ps); hold -6.4 ps at FF on 20 SRAM write-data pins: **missed** | sign-off run |
| ECO clock 1.20 GHz | setup met at 833.3 ps in the flow's extracted report; no ECO yet | `make route-report`, `7bc615b` |
| Four codes a cycle on escape-free pages (locked goal 3.98) | 3.991 | sign-off run, bench `test=workload` |
| Flag latency at most 13 cycles after the last code is read | 9 cycles | same |
| Setup uncertainty 3% of the period, hold 10 ps | in the SDC; `sdc` passes | sign-off run |
| Port budgets (ingest 45%, flags 40%, strings 35%, register port 2.5 ns) | `constrained` and `sdc` pass | sign-off run |
| Port-register skew within 41.7 ps (5% of the ECO period), no port register behind a clock gate | 28.8 ps (sign-off, with OCV); own check on the routed database: 10.0 ps at SS and 7.1 ps at FF without OCV, none of 979 port registers gated | sign-off run; `make port-skew` in `make signoff` |
| Clock-pin slew at most 60 ps at TT | 96.2 ps on 31 of 10,646 pins: **missed** | sign-off run |
| Slew at most 320 ps | 366 ps at SS on 92 pins (clock-gate test enables): **missed** | sign-off run |
| SLVT at most 25% of cells, aim under 15% | 0.45% (335 of 75,129) | flow report after global routing, `269d8ce` |
| Starting utilization 48% | 47.95% of the L at floorplan | floorplan stage |
| Signals on M1 to M7, power on M8 and M9 | no signal wire above M7 (M7 670 µm) | sign-off `routing` |
| Routing clean | 0 router violations; one VDD to VSS short on M8: **missed** | sign-off run |
| DRC and LVS | 376 M8.S.1 and 3,400 V8.S.1-2 markers; the same short in LVS: **missed** | sign-off run |
| Static IR drop 3% per rail (base aim 2.85%) | 20.24% on VDD, 22.51% on VSS: **missed** | sign-off run, `tests/power/ir_aim.py` |
| Full scan, nine chains (0 to 7 on `clk_core`, 8 on `clk_reg`) | 1,250 or 1,251 flops on each core chain, 644 on chain 8; every chain shifts through | `make scan-sim` on the scan netlist |
| About 50,000 cells, 16 SRAMs | 62,894 after synthesis, 75,129 after routing, 16 SRAMs | sign-off `size`, flow report |
| Equivalence, gate-level bench, RTL comparison, structure, crossings | all pass (scan held at 0) | sign-off run |
| Coverage 90% of lines and branches | 98.7% of lines, 97.5% of branches | sign-off run |
| Mutants | 28 of 30 and 19 of 20 (control) caught; three survivors listed in `tests/bench_plan.rst` | sign-off run |
| Workload power | 103.2 mW at TT, 74.0 mW of it in the SRAMs | sign-off `power` |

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
| `make cts`, `make global-route`, `make route`, `make gds` | clock tree, global and detailed routing, and GDS |
| `make route-report` | the routed design's timing with extracted wires, and its picture |
| `make signoff` | every stage to GDS, then `signoff run` on the design and the project's own checks (scan shift, four-state reset, routed floorplan and SLVT check, port skew, IR aim); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. It takes about 3.5 hours from a clean build and runs outside CI |
| `make port-skew` | port-register skew and insertion delay of each clock on the routed database (`PORT_SKEW_DB` names another) |

`build/` may be a link to a folder outside the checkout. Each stage is
redone only when the content of its inputs changes, and `NUM_CORES`
(default 8) pins the thread count.

## Tools

- `signoff` 1.6, the project's sign-off, configured in `signoff/`
- OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`)
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout
- Python 3 (standard library only)
