# Eider-RS

Eider-RS is the integer reservation-station scheduler of one core of a 64-core
server processor. It takes up to four renamed integer ops per cycle from
rename, holds them in eight issue-port tiles, wakes each op when its source
tags are broadcast (eight ALU grants and two speculative load wakeups a
cycle), and issues the oldest ready op of each tile into that tile's two-phase
64-bit ALU. It is built in ASAP7 at 850 MHz with two levels: the hardened tile
`eider_tile`, placed eight times, and the top level `eider_rs`.

![Routed top level of run P18E: tiles 0-3 south (R0), 4-7 north (MX), the 83.7 um spine between, the register-file nets on M7 over the south tiles and the lookup's and grant masks' bus trunks on M6](runs/pictures/top_routed_p18e.png)

The design is **not signed off**, and release 1.0 has not been made. Both
levels are routed with a final database and GDS, and each has had one whole
`signoff run --record` on it in both modes, on the RTL with registered AXI
readies and scan lock-up latches. The tile (run T16, every figure equal to
T15's) is SIGNOFF OPEN with setup, one port budget and slew open. The top
(run P18E, P18's route repaired by the routed ECO) gave SIGNOFF FAIL with
23 checks passing. Its routing, LVS and clock checks failed only on
pending rows left from P18, under which nothing failed any more. The
rows were removed after the run, and a run of those three checks alone
(`--only routing,lvs,clocks`) then passed all three. Its setup at SS (-35.5 ps), the tile's
OPEN verdict and the sustained IPC stay open. Routing, DRC, LVS, hold,
slew and clock slew are clean at the top. `make signoff` passes a level
only on SIGNOFF PASS, so it fails on both today.
Every miss stands in signoff/pending with its figure. `ENTRIES` is 12, the
value in the allowed range of 12 to 20 nearest the 26,000-cell estimate.
RTL freeze was declared at commit 9015426. The top's RTL has changed three
times since. At commit dd6457e it registered the load unit's decoded
counter bit and the union of the cancel vectors, with no cycle changed
(design review row DR-18). At commit 0424959 each of scan chains 0 to 3
got a lock-up latch at the entry of tiles 1 to 7, so that every chain
shifts one place a cycle. At commit 7303754 the AXI slave's readies
became registers, so that no AXI input reaches an output within a cycle,
and each transfer takes one `aclk` cycle more. Apart from the AXI slave
and the latches, the top is proven equivalent to the frozen RTL
(`tests/equiv/run.sh`). The tile's RTL has not changed.

## Targets and results

The tile's figures come from run T16, T15's tile rebuilt by the same
flow at commit 7303754, and its whole sign-off run. The top's come from
run P18E: P18, built by the flow of commit 282c798 on T16's views (placed
on its clock-tree views, routed on its routed views), repaired by the
routed ECO of commit d6e5847, with its whole sign-off run and the own
checks on it, at the constraints of commit 53d8530. Records are in runs/
(run table runs/runs.rst, top record runs/top_spine_plan.rst, sections
14 and 15).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1176 ps | tile -34.0 ps (151 endpoints, select-request and grant registers, half a cycle), **missed**; top -35.5 ps over 34 endpoints (TNS -0.40 ns; P18 before the ECO -65.0 ps over 59): the registered core reset's fanout tree into the ready table, and the dispatch sources into tiles 4 and 0, **missed**; TT and FF pass (TT +100.2 ps, FF +139.7 ps) | T16, P18E |
| Tile port budgets (tile limits) | each port within its budget | every input budget met; `grant_mask[4]` reaches its port 10.9 ps after its 0.900 ns output budget (2 of 185 output endpoints), **missed** | T16 |
| Hold at FF and SS | >= 0 | tile +6.1 ps FF, +24.9 ps SS; top +11.1 ps FF, +22.6 ps SS, shift +7.5 ps FF (P18: -12.1 ps FF) | T16, P18E |
| Sustained ops per cycle | >= 4.0 | 3.883 at 12 entries, **missed** (runs/sustained_workload.rst; 3.895 before the AXI change) | bench `workload` |
| Peak grants in one cycle | >= 8 | 8 | bench `burst` |
| Ready op, presentation to grant | <= 5 cycles | 4 | bench `latency` |
| SLVT share of cells | <= 32% | tile 30.2%, top 11.8% | T16, P18E |
| Outline (locked) | tile <= 9,650 um2, top <= 125,300 um2 | 9,609.97 um2; 125,257 um2 (492.48 x 254.34 um) | T16, P18E |
| Channels between tiles | <= 10 um | 8.64 um | P18E |
| Tile routing, DRC, LVS | clean | 0 router markers; sign-off routing, DRC and LVS pass | T16 |
| Top routing, DRC, LVS | clean | 0 router markers; sign-off's routing check 0 violations and 0 opens of 34,155 nets, its DRC deck 0 violations (on 260 of the die's 1,300 windows, as it samples a top), LVS 0 shorts and 0 opens (P18: 2 M2 shorts) | P18E |
| Slew at SS | <= 320 ps | tile: 15 pins over, worst 356.0 ps, **missed**; top: none over, every port buffered | T16, P18E |
| Clock slew at TT | <= 60 ps | top 52.99 ps, none over (P18: 2 lock-up latch pins at 66.5 ps) | P18E |
| Top IR drop, function mode | share of the 3% | 1.64% on VDD (11.5 mV) and 1.51% on VSS (10.6 mV) (sign-off, at most 2%), with the tiles at their own 9.379 mW | P18E |
| Tile IR drop, function mode | share of the 3% | 0.33% on VDD, 0.37% on VSS | T16 |
| Static IR drop at 1.25 x power, tile + top | <= 3% per rail | function 2.46% on VDD (tile 0.41% + top 2.05%) and 2.35% on VSS, shift 0.40% on each (own check; top shift 31.8 mW, tile 3.20 mW) | T16 + P18E |
| Power, function mode, TT | reported | tile 9.38 mW; top 121.2 mW with the eight tiles at 75.0 mW | T16, P18E |
| Scan shift, one place a cycle | every chain of the final netlists | 7 of 7 chains: each loads in exactly as many shifts as it has flops (6,656 for chain 3), every flop holds its own bit (own check) | T16 + P18E |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, slack and electrical open | T16 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass (DRC, power, IR, placement, grid, electrical, bench, coverage, mutants, equivalence, RTL, gate simulation, structure, crossings, SDC among them); routing, LVS and clocks fail only on their pending rows from P18, under which nothing fails, and pass in a run of those checks alone once the rows are removed; slack (setup at SS), levels (on the tile's OPEN) and goals (IPC) open | P18E |
| Own checks | pass | on P18E with T16: flat timing **fails** (function setup -39.6 ps at SS across a tile's pins; function hold -1.7 ps at FF on the input `rn_disp_opcode[6]`, whose delay the flat run counts from the mean clock arrival of every register, the tiles' included, where the top alone reads +11.1 ps; shift passes); scan shift (tile 4 chains, top 7 chains through all tiles), the scan false-path proof (42 items), four-state (both levels), targets (5 of 5), top floorplan (12 of 12) and the ECO's open-net case pass; the grid check (all eight tiles alike) with the grid pages regenerated from P18E and T16, and the IR budget pass | T16, P18E |
| Top RTL against the frozen RTL | equivalent but for the AXI slave and the lock-up latches | proven by induction, 14,771 signals (`tests/equiv/run.sh`), which fails on four faulty copies (`tests/cases/equiv_fails.sh`) | 7303754 |
| CI | about 20 minutes | `.ci/run` on a clean clone of commit 95d23a0 with an empty HOME passed 14 of 14 steps in 32 minutes, **missed** (the top's function run, 1,935 s, is the long pole) | CI |

## What is closed and open

Closed: the specification (doc/), the Murphi models (each check within five
minutes, runs/murphi_models.rst), the RTL of both levels, the testbench
with its twelve runs (the `axi` run also samples every AXI output twice a
cycle while the master's inputs change between), coverage and mutants in
CI, the constraints of both levels in both modes, the flows of both levels
to GDS and hand-off views (`make`), the top's routed ECO, the top's buses planned from the data
flow, the scan chains (one place a cycle on every chain, own check on the
final netlists), the integration notes (doc/integration.rst), and the own
checks (flat timing, scan shift, the scan false-path proof, four-state, floorplan, targets, grid
pages and grid check, shift power and the IR budget), which `make signoff`
runs after both levels' sign-off.

Open, each with its figure in signoff/pending or runs/:

- top setup: -35.5 ps at SS in P18E over 34 endpoints (TNS -0.40 ns),
  the registered core reset's fanout tree into the 256 ready registers
  (about 1.15 ns of data, launched 46 ps after those registers are
  clocked) and the dispatch sources into tiles 4 and 0; the routed
  ECO's repair read 0.0 ps by estimate before its reroute, and a
  second round run by hand as a trial read -19.1 ps, not signed off
  (runs/top_spine_plan.rst, section 15);
- flat timing: function setup -39.6 ps at SS, and function hold -1.7 ps
  at FF on one input, read against the mean clock arrival of every
  register;
- tile setup (-34.0 ps), the `grant_mask` output budget (-10.9 ps) and
  slew (15 pins on one dispatch net): the tile's routed ECO stalled in
  its detailed route (T15E2), and Vt swaps alone broke hold (T15V);
- the sustained workload gives 3.883 ops per cycle, short of 4.0;
- CI takes 32 minutes against an aim of 20;
- release 1.0 (a clean-checkout `make signoff`) has not been run.

## Use

Tools needed, as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
and rumur for the models (installed by `make model` where missing).

The test command, which CI runs:

    make ci

It runs three lanes side by side on about twelve cores. One runs `signoff run
--only lock,design,bench,coverage,mutants` on the top. The other places the
tile through global placement, checks its floorplan and runs `signoff
--early` on it, synthesizes the top on the placed tile's views (written once its scan chains are stitched) and runs
`signoff --early` on the top's netlist, checks the top's floorplan, runs the
unit bench of the issue counters, the top's sequential equivalence with the
frozen RTL (`tests/equiv/run.sh`, Yosys, about 4 minutes) and `signoff run
--only lock,design,bench,coverage` on the tile. A third lane runs the
equivalence check's four failing cases side by side (`tests/cases/equiv_fails.sh`,
on four cores) and the case test of `make signoff`'s level steps
(`tests/cases/signoff_verdict_fails.sh`). It ends with `N passed, N failed`.
On a clean clone of commit 95d23a0 with an empty HOME, `.ci/run` passed
all 14 steps in 32 minutes (tile placement, floorplan check 9 of 9, both
`--early` runs, top floorplan check 12 of 12, the function runs of both
levels, equivalence and the case tests).

`make` builds the hand-off views of both levels into build/handoff/ with a
manifest (doc/integration.rst, section 1.1). Other targets: `tile-place`,
`tile-final`, `tile-views`, `top-place`, `top-route`, `top-final`, `signoff`
(both levels rebuilt, `signoff run` on each and every own check; a level's
step passes only on SIGNOFF PASS), `signoff-tile` and `signoff-top` (one
level's run on its present layout, judged the same way), `checks`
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
