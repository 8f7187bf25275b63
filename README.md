# Eider-RS

Eider-RS is the integer reservation-station scheduler of one core of a 64-core
server processor. It takes up to four renamed integer ops per cycle from
rename, holds them in eight issue-port tiles, wakes each op when its source
tags are broadcast (eight ALU grants and two speculative load wakeups a
cycle), and issues the oldest ready op of each tile into that tile's two-phase
64-bit ALU. It is built in ASAP7 at 850 MHz with two levels: the hardened tile
`eider_tile`, placed eight times, and the top level `eider_rs`.

![Routed top level of run P17: tiles 0-3 south (R0), 4-7 north (MX), the 83.7 um spine between, the register-file nets on M7 over the south tiles and the lookup's and grant masks' bus trunks on M6](runs/pictures/top_routed_p17.png)

The design is **not signed off**, and release 1.0 has not been made. Both
levels are routed with a final database and GDS, and each has had one whole
`signoff run --record` on it in both modes. The tile (run T15) is SIGNOFF
OPEN with setup and slew open. The top (run P17) routes clean: no router
marker, and LVS passes; its whole run gave SIGNOFF FAIL with 21 checks passing: routing, DRC and
LVS failed only on their pending rows from P15, which no longer failed and
were removed after the run, and the mutant check's compile was killed for
lack of memory while another layout run was going (in a run of its own
right after, it passed: 2 of 2 items, the known survivor on the issue
counters' bit 25 among its notes); slack, electrical, levels (on the tile's OPEN) and the
sustained-throughput goal are open.
Every miss stands in signoff/pending with its figure. `ENTRIES` is 12, the
value in the allowed range of 12 to 20 nearest the 26,000-cell estimate.
RTL freeze was declared at commit 9015426. The top's RTL changed once
since, at commit dd6457e, on the evidence of run P12b's timing (design
review row DR-18): it registers the load unit's decoded counter bit and
the union of the cancel vectors, with no cycle changed, and is proven
equivalent to the frozen RTL (`tests/equiv/run.sh`). The tile's RTL and
the testbench have not changed.

## Targets and results

The tile's figures come from run T15, placed by the flow of commit 8b76d52
and routed and finished by the same tile flow at commit aa6efca, and its
whole sign-off run. The top's come from run P17, built from the RTL of
commit dd6457e by the flow of commit 65de6bd on T15's views, its whole
sign-off run (recorded at commit 5b99fa7) and the own checks on
it; P15, the previous top, is given beside it where it differs. Records
are in runs/ (run table runs/runs.rst, top record runs/top_spine_plan.rst,
sections 12 and 13).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1176 ps | tile -34.0 ps (151 endpoints, select-request and grant registers, half a cycle), **missed**; top -82.2 ps over 225 endpoints (TNS -6.05 ns; P15 -66.4 ps over 232): the ready lookup's outputs to tile 4 behind the lookup's launching flops, 16 of which a leaf of the register tree clocks 50 ps after the other 8, **missed**; TT passes (+111.2 ps), FF +148.3 ps | T15, P17 |
| Hold at FF and SS | >= 0 | tile +6.1 ps FF, +24.9 ps SS; top -1.1 ps FF on one endpoint (a rename input to its dispatch register), +10.9 ps, **missed** | T15, P17 |
| Sustained ops per cycle | >= 4.0 | 3.895 at 12 entries, **missed** (runs/sustained_workload.rst) | bench `workload` |
| Peak grants in one cycle | >= 8 | 8 | bench `burst` |
| Ready op, presentation to grant | <= 5 cycles | 4 | bench `latency` |
| SLVT share of cells | <= 32% | tile 30.2%, top 12.5% | T15, P17 |
| Outline (locked) | tile <= 9,650 um2, top <= 125,300 um2 | 9,609.97 um2; 125,257 um2 (492.48 x 254.34 um) | T15, P17 |
| Channels between tiles | <= 10 um | 8.64 um | P17 |
| Tile routing, DRC, LVS | clean | 0 router markers; sign-off routing, DRC and LVS pass | T15 |
| Top routing, DRC, LVS | clean | 0 router markers (P15: 121); LVS passes (P15: 2 shorts); sign-off's routing check finds 0 violations, shorts and opens, its DRC deck 0 violations (on 260 of the die's 1,300 windows, as it samples a top; P15: 9 markers), and LVS 0 shorts and opens; these three checks passed but for their stale pending rows | P17 |
| Slew at SS | <= 320 ps | tile: 15 pins over, worst 356.0 ps; top: 26 pins over (P15: 27), worst a ready-table input at 327.8 ps, and one register-file read data port meets logic with no buffer, **missed** | T15, P17 |
| Top IR drop, function mode | share of the 3% | 1.76% on VDD (12.3 mV) and 1.55% on VSS (sign-off, at most 2%; P15: 1.71% and 1.41%), with the tiles at their own 9.378 mW | P17 |
| Tile IR drop, function mode | share of the 3% | 0.33% on VDD, 0.37% on VSS | T15 |
| Static IR drop at 1.25 x power, tile + top | <= 3% per rail | function 2.61% on VDD (tile 0.41% + top 2.20%) and 2.41% on VSS, shift 0.40% on each (own check; top shift 31.6 mW, tile 3.20 mW); P15: 2.55% and 2.23% | T15 + P17 |
| Power, function mode, TT | reported | tile 9.38 mW; top 119.5 mW with the eight tiles at 75.0 mW (P15: 119.9 mW) | T15, P17 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, slack and electrical open | T15 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass (power, IR, placement, grid, bench, coverage, equivalence, RTL, gate simulation, clocks, SDC among them); routing, DRC and LVS failed only on stale pending rows (their items all pass); mutants did not run in it (compile killed for lack of memory) and passed in a run of its own; slack, electrical, levels (on the tile's OPEN) and goals (IPC) open | P17 |
| Own checks | pass | on P17 with T15: flat timing **fails** (function setup -89.3 ps at SS through a tile's pins; hold -10.6 ps at FF and +3.2 ps at SS, -1.1 ps at FF in shift); scan shift (top 7 chains through all tiles), four-state, targets (5 of 5), top floorplan (12 of 12), the ECO's open-net case, the grid check (all eight tiles alike) with the grid pages regenerated from P17 and T15, and the IR budget pass | T15, P17 |
| Top RTL against the frozen RTL | equivalent | proven by induction, 16,066 signals (`tests/equiv/run.sh`), which fails on four faulty copies (`tests/cases/equiv_fails.sh`) | dd6457e |
| CI | about 20 minutes | the last CI, on commit 069b25a, passed in 30 minutes (1,815 s), **missed** | CI |

## What is closed and open

Closed: the specification (doc/), the Murphi models (each check within five
minutes, runs/murphi_models.rst), the RTL of both levels (the top's changed
once after the freeze, proven equivalent), the testbench with its twelve
runs, coverage and mutants in CI, the constraints of both levels in both
modes, the flows of both levels to GDS and hand-off views (`make`), the
top's buses planned from the data flow, the top's routing (no marker, LVS
clean, P17), the top's IR drop, the integration notes
(doc/integration.rst), and the own checks (flat timing, scan shift,
four-state, floorplan, targets, grid pages and grid check, shift power and
the IR budget), which `make signoff` runs.

Open, each with its figure in signoff/pending or runs/:

- top setup: -82.2 ps at SS in P17, behind the lookup's launching flops,
  16 of which a leaf of the register tree clocks at 468 ps and 8 at 418
  ps; the routed ECO moves them to the earlier leaf (`LOOKUP_EARLY_LEAF`)
  and estimated +2.1 ps after its repair (P17C), but its detailed route
  stopped on a pin without an access point and began anew, and the run
  was stopped with no final database (runs/top_spine_plan.rst, section
  13);
- top hold (-1.1 ps at FF on one endpoint), slew (26 pins, worst 327.8
  ps) and one unbuffered register-file port; flat timing (setup -89.3 ps,
  hold -10.6 ps at FF);
- tile setup (-34.0 ps) and slew (15 pins): the routed ECO's detailed route
  stalled at 2,127 markers (T15E2), and Vt swaps alone broke hold (T15V);
- the sustained workload gives 3.895 ops per cycle, short of 4.0;
- CI takes 30 minutes against an aim of 20;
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
--early` on it, synthesizes the top on the placed tile's views and runs
`signoff --early` on the top's netlist, checks the top's floorplan, runs the
unit bench of the issue counters, the top's sequential equivalence with the
frozen RTL (`tests/equiv/run.sh`, Yosys, about 7 minutes) and `signoff run
--only lock,design,bench,coverage` on the tile. A third lane runs the
equivalence check's four failing cases side by side (`tests/cases/equiv_fails.sh`,
about 13 minutes on four cores). It ends with `N passed, N failed`.
On a clean clone of commit 1f8c6d9 with an empty HOME, the layout lane
passed every step (tile placement, floorplan check 9 of 9, both `--early`
runs, top floorplan check 12 of 12). The whole CI last passed on commit
069b25a, in 1,815 s.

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
