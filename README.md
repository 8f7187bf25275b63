# Eider-RS

Eider-RS is the integer reservation-station scheduler of one core of a 64-core
server processor. It takes up to four renamed integer ops per cycle from
rename, holds them in eight issue-port tiles, wakes each op when its source
tags are broadcast (eight ALU grants and two speculative load wakeups a
cycle), and issues the oldest ready op of each tile into that tile's two-phase
64-bit ALU. It is built in ASAP7 at 850 MHz with two levels: the hardened tile
`eider_tile`, placed eight times, and the top level `eider_rs`.

![Routed top level of run P12b: tiles 0-3 south (R0), 4-7 north (MX), the 83.7 um spine between with the buses' straight trunks](runs/pictures/top_routed_p12b.png)

The design is **not signed off**, and release 1.0 has not been made. Both
levels are routed with a final database and GDS, and each has had one whole
`signoff run --record` on it in both modes. The tile (run T15) is SIGNOFF
OPEN with setup and slew open. The top (run P12b) is SIGNOFF FAIL: 21 checks
pass, and slack, electrical, routing, DRC, LVS and the sustained-throughput
goal are open; its IR check failed only on a stale pending row, since
removed, and its levels check because the tile's run had not ended when it
read it. Every miss stands in signoff/pending with its figure. `ENTRIES` is
12, the value in the allowed range of 12 to 20 nearest the 26,000-cell
estimate. RTL freeze is declared at commit 9015426, and the RTL and
testbench have not changed since.

## Targets and results

The tile's figures come from run T15, placed by the flow of commit 8b76d52
and routed and finished by the same tile flow at commit aa6efca, and its
whole sign-off run. The top's come from run P12b: P10's database up to the
scan stitch (flow of commit 26a5856), then port buffers, trees, routes and
final database by the flow of commit 729560d, placed and routed on T7's
views and finished and signed off on T15's. A rebuild from a clean checkout
places the top on T15's views, so its figures will differ. Records are in
runs/ (run table runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1176 ps | tile -34.0 ps (151 endpoints, select-request and grant registers, half a cycle), **missed** (T7: -55.9 ps); top -133.4 ps (784 endpoints, TNS -25.3 ns), on the ready lookup's outputs to the end columns' tiles, **missed** (P10: -85.4 ps) | T15, P12b |
| Hold at FF and SS | >= 0 | tile +6.1 ps FF, +24.9 ps SS; top -2.5 ps FF on one endpoint (rename input to a dispatch register), +10.0 ps SS, **missed** | T15, P12b |
| Sustained ops per cycle | >= 4.0 | 3.895 at 12 entries, **missed** (runs/sustained_workload.rst) | bench `workload` |
| Peak grants in one cycle | >= 8 | 8 | bench `burst` |
| Ready op, presentation to grant | <= 5 cycles | 4 | bench `latency` |
| SLVT share of cells | <= 32% | tile 30.2%, top 15.1% | T15, P12b |
| Outline (locked) | tile <= 9,650 um2, top <= 125,300 um2 | 9,609.97 um2; 125,257 um2 (492.48 x 254.34 um) | T15, P12b |
| Channels between tiles | <= 10 um | 8.64 um | P12b |
| Tile routing, DRC, LVS | clean | 0 router markers; sign-off routing, DRC and LVS pass | T15 |
| Top routing, DRC, LVS | clean | 15 router markers (P10: 346), all at the south edge where seven register-file nets touch the tiles' M6 supply; DRC 2 markers of one rule (P10: 37); LVS 1 short (P10: 20), **missed** | P12b |
| Slew at SS | <= 320 ps | tile: 15 pins over, worst 356.0 ps; top: 243 pins over, worst 431.1 ps at bus repeater inputs, **missed** | T15, P12b |
| Top IR drop, function mode | share of the 3% | 1.13% on VDD and 1.13% on VSS (7.9 mV, at most 2%; P10: 2.22% on VDD), from sign-off's power and IR checks run again after the tile's run, each tile at its own 9.38 mW; the whole run, which read no tile power, gave 0.93% and 0.98% | P12b |
| Tile IR drop, function mode | share of the 3% | 0.33% on VDD, 0.37% on VSS | T15 |
| Static IR drop at 1.25 x power, tile + top | <= 3% per rail | function 1.82% on VDD and 1.87% on VSS, shift 0.39% and 0.40% (own check, tile 0.41% + top 1.41% on VDD at 1.25 times the power) | T15 + P12b |
| Power, function mode, TT | reported | tile 9.38 mW; top 113.3 mW with the eight tiles at 75.0 mW (P10: 111.4 mW); the whole run's recorded 38.3 mW leaves the tiles out | T15, P12b |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, slack and electrical open | T15 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; ir failed on its stale pending row and levels on the tile's unfinished run; slack, electrical, routing, DRC, LVS and goals (IPC) open | P12b |
| Own checks | pass | flat timing **fails** (function setup -128.6 ps at SS, hold -27.1 ps at SS and -22.6 ps at FF, shift hold -15.8 and -11.5 ps, on paths inside the top; through the tiles' pins hold -4.5 ps at FF); scan shift (tile 4 chains, top 7 chains), four-state, targets (5 of 5), top floorplan (12 of 12) and the IR budget pass; the grid check passes on both final databases, all eight tiles alike, and the grid pages are generated from them | T15, P12b |
| CI | about 20 minutes | CI on a clean clone of commit aa6efca passed in 58 minutes (3,500 s); the top's mutant bench compiles for 29 to 43 minutes on one core, which only an RTL change can shorten (runs/ci_time.rst), **missed** | CI |

## What is closed and open

Closed: the specification (doc/), the Murphi models (each check within five
minutes, runs/murphi_models.rst), the RTL of both levels (frozen), the
testbench with its twelve runs, coverage and mutants in CI, the constraints
of both levels in both modes, the flows of both levels to GDS and hand-off
views (`make`), the top's buses planned from the data flow, the top's IR
drop (the edge port cells over sixteen rows), the integration notes
(doc/integration.rst), and the own checks (flat timing, scan shift,
four-state, floorplan, targets, grid pages and grid check, shift power and
the IR budget), which `make signoff` runs.

Open, each with its figure in signoff/pending or runs/:

- top setup: the ready lookup's mask outputs reach the tiles of the end
  columns 133 ps late through two bus repeaters, and placement alone made
  it worse (P12a, P13). The next step is an RTL change on this evidence (a
  lookup stage per tile row, or outputs registered at the tiles), reviewed
  first (runs/top_spine_plan.rst);
- top slew at the bus repeaters' inputs, top hold (-2.5 ps), the south
  edge's seven shorts, and flat timing: the routed ECO, which now repairs
  and reroutes these, did not finish its route on P12b;
- tile setup (-34.0 ps) and slew (15 pins): the routed ECO of T15 repaired
  by estimate but was ended in its route by the machine's memory;
- the sustained workload gives 3.895 ops per cycle, short of 4.0;
- CI takes about an hour against an aim of 20 minutes;
- release 1.0 (a clean-checkout `make signoff`) has not been run.

## Use

Tools needed, as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
and rumur for the models (installed by `make model` where missing).

The test command, which CI runs:

    make ci

It runs two lanes side by side on about six cores. One runs `signoff run
--only lock,design,bench,coverage,mutants` on the top. The other places the
tile through global placement, checks its floorplan and runs `signoff
--early` on it, synthesizes the top on the placed tile's views and runs
`signoff --early` on the top's netlist, checks the top's floorplan, runs the
unit bench of the issue counters, and runs `signoff run --only
lock,design,bench,coverage` on the tile. It ends with `N passed, N failed`.
On a clean clone of commit 1f8c6d9 with an empty HOME, the layout lane
passed every step (tile placement, floorplan check 9 of 9, both `--early`
runs, top floorplan check 12 of 12). The whole CI last passed on a clean
clone of commit aa6efca, in 3,500 s.

`make` builds the hand-off views of both levels into build/handoff/ with a
manifest (doc/integration.rst, section 1.1). Other targets: `tile-place`,
`tile-final`, `tile-views`, `top-place`, `top-route`, `top-final`, `signoff`
(both levels rebuilt, `signoff run` on each and every own check), `checks`
(own checks alone), `check-ir` (shift power and the IR budget), `grid-pages`,
`model` (Murphi, outside CI).

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: `eider_pkg`, `common/` (clock gate), `tile/`, `top/` |
| tb/, model/ | testbench, reference model, Murphi models (`model/murphi/`) |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configurations and the project's own Tcl stages |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, floorplan, power grid pages, integration notes, design review |
| runs/ | run table, run records, report excerpts and layout pictures |
| scripts/ | CI and own checks |
| tests/cases/ | inputs that make the own checks fail |
