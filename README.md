# Eider-RS

Eider-RS is the integer reservation-station scheduler of one core of a 64-core
server processor. It takes up to four renamed integer ops per cycle from
rename, holds them in eight issue-port tiles, wakes each op when its source
tags are broadcast (eight ALU grants and two speculative load wakeups a
cycle), and issues the oldest ready op of each tile into that tile's two-phase
64-bit ALU. It is built in ASAP7 at 850 MHz with two levels: the hardened tile
`eider_tile`, placed eight times, and the top level `eider_rs`.

![Placed top level of run P6: tiles 0-3 south (R0), 4-7 north (MX), 83.7 um spine between](runs/pictures/top_placed.png)

![Routed top level of run P7 (not a hand-off route: its wires use the tiles' edge strips): M7 over the south tiles carries the register-file wires to the spine](runs/pictures/top_routed_p7.png)

The design is **not signed off**. The tile is routed with GDS and views and
has had a full `signoff run` in both modes, with setup and slew open.
The top was routed once (run P7, on the 83.7 um spine of doc/floorplan.rst,
section 7), to one router marker, at -116.1 ps setup and -11.5 ps hold
without the routed ECO; that route used strips at the tiles' edges that the
routed tile uses, so it is not a hand-off route. Run P8 builds the top again
on the routed tile's views with abstracts that obstruct the whole outline:
-40.5 ps setup and +4.1 ps hold at global route after repair, 1,545 tracks
of overflow, and its detailed route stood at 1,045 markers after 17 passes
(4 h 10 min) when this commit was written, most of them in the spine's
centre where the dispatch nets meet the ready table. `ENTRIES` is 12,
the value in the allowed range of 12 to 20 nearest the 26,000-cell estimate.

RTL freeze is declared at commit 9015426. The RTL and testbench have not
changed since, and coverage runs in CI.

## Targets and results

The figures come from the runs named in the last column (runs/runs.rst).
The tile's sign-off figures come from `signoff run` on the routed tile of run
T7 (RTL of commit 9015426), rebuilt from a clean build folder by the flow of
commit 39a3d40, which repeated every stage figure of the first T7, and built
a third time by the flow of commit 938e77d with the same stage figures. The
top's routed figures come from run P7, the flow of commit 938e77d (its final stage
with the RVT fill of commit 3c05f84, `make top-final TOP_ECO=0`), and its
global-route figures from run P8, the flow of commit 9e85c43. Bench
figures come from `signoff run --only lock,design,bench` on the tree of
commit dc7aae3.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1176 ps | tile -55.9 ps at SS (59 endpoints, ALU carry and select-request half-cycle paths) and -5.3 ps on five `grant_mask` outputs, **missed**; the routed ECO's fourth version routed to -23.8 ps (hold -1.2 ps), not yet used; top -116.1 ps routed on the tile's clock-tree views, before any ECO (-35.9 ps at global route); P8 on the routed views -40.5 ps at global route, not yet routed | T7, T7E4, P7, P8 |
| Hold at FF | >= 0 | tile +6.8 ps; every sign-off hold item passes; top -11.5 ps routed, before any ECO; P8 +4.1 ps at global route | T7, P7, P8 |
| Sustained ops per cycle | >= 4.0 | 3.895 at 12 entries (3.935 at 16), **missed** | bench `workload` |
| Peak grants in one cycle | >= 8 | 8 | bench `burst` |
| Ready op, presentation to grant | <= 5 cycles | 4 | bench `latency` |
| SLVT share of cells | <= 32% | 28.6% tile routed | T7 |
| Tile utilization at start | 52% | 53.0% in a 113.4 x 81.0 um core | T7 |
| Cells per tile | about 26,000 | 38,116 placed, 43,994 routed, ENTRIES = 12 | T7 |
| Channels between tiles | <= 10 um | 8.64 um; die 492.480 x 254.340 um | P6, P7 |
| Tile routing, DRC, LVS | clean | 0 router markers; sign-off routing and LVS pass, DRC 0 violations (deck on 36 of 108 windows; 22,624 markers in the 13 rules that stock blocks break too) | T7 |
| Static IR drop, tile | 0.4% | 0.21% (1.45 mV on VDD, 1.44 mV on VSS) at 9.18 mW, fed at the 315 M7 landing points of each net | T7 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; slack and electrical open (pending); repeated on the third build | T7 |
| Top sign-off | SIGNOFF PASS | not reached. Checks run on P7: lock, size, design, placement, grid, structure, power, equiv, rtl, gatesim, crossings, sdc, constrained, exceptions and clocks pass; ir fails (VDD 2.50%); macros fails (P7 was built with the clock-tree views' LEF); routing, drc, lvs, slack and electrical not run | P7 |
| Tile scan and four-state | chains flush, no unknown control output | 4 chains of 831-832 flops pass; four-state passes | T7 |
| Top scan and four-state | chains flush, no unknown control output | 28,526 flops in 7 chains, all pass; four-state passes | P7 |
| Flat timing (own check) | met | func SS setup -133.3 ps, FF hold -38.9 ps; the hold paths show the top's registers clocked about 70 ps after the tiles', P7's tree having been balanced to the clock-tree views | P7 + T7 |
| Top routing, IR, DRC | clean, 2.0% | P7 routed with 1 router marker, but with wires in the tiles' edge strips (not a hand-off route); P8's global route left 1,545 tracks over (register-file wires at the south edge and over the south tiles); IR on P7 2.50% on VDD with feed points at pad centres, **missed** (1.68% in the same solver fed across each pad, as the flow now feeds it; not a sign-off figure); DRC not yet read | P7, P8 |

## What is closed and open

Closed at this commit: the specification (doc/), the Murphi models, the full
RTL of both levels (frozen), the testbench with its twelve runs (all pass),
line and branch coverage of both levels in CI, the constraints of both levels
in both modes, the tile's flow from synthesis to GDS and views, the top's
flow through detailed route and GDS, and the own checks (flat timing, scan shift and
four-state simulations, floorplan, targets and grid pages) with
`make signoff` to run them.

Open, each with its figure in signoff/pending or runs/:

- tile setup at SS misses on half-cycle paths (-55.9 ps over 59 endpoints,
  -5.3 ps at five outputs). The routed ECO's first three versions estimated
  the nets they changed with wire-load models (no estimate source was set
  over the extracted SPEF), so ECO3 estimated -8.0 ps and extracted to
  -149.9 ps; the stage now estimates changed nets from the placement and
  keeps the SPEF for the rest. Its fourth version (T7E4) estimated -8.2 ps
  setup and +5.0 ps hold, routed to no marker and extracted to -23.8 ps
  setup at SS and -1.2 ps hold at FF (one register); `TILE_ECO` stays 0
  until it meets hold (runs/tile_back_end.rst);
- 15 tile pins exceed the 320 ps slew limit at SS by up to 16 ps (ALU operand nets);
- the top has no hand-off route yet. P7's route used the tiles' edge strips;
  P8, on the routed views and the corrected abstracts, was in detailed
  route with 1,045 markers after 17 passes, most in a 20 x 20 um spot at x = 280 to 300 um,
  y = 140 to 160 um, which holds 947 of the dispatch logic's cells and 113
  BUFx12 and BUFx24 drivers at 43% cell area; padding the dispatch cells by
  one site improved setup at global route (-40.5 ps against -98.1 ps) but
  did not thin that spot. The top then needs its routed ECO, sign-off, flat
  timing, DRC and its scan-shift and four-state runs;
- global route leaves 1,545 tracks of overflow (P8), at the die's south edge
  and in gcell columns over the south tiles, all on register-file nets;
  50 rounds (2,948) and blocking M2 to M6 over the tiles (2,229) did not
  remove it on P7;
- top IR drop: sign-off read 2.50% on VDD on P7 with one feed point at the
  centre of each of a pad's two straps; the flow now feeds five points
  across each pad, which read 1.68% in the same solver on P7, but sign-off
  has not yet measured a top with it;
- flat timing of P7 with T7 misses hold by 38.9 ps at FF and 62.3 ps at SS:
  the top's registers were clocked about 70 ps after the tiles', since P7's
  tree was balanced to the clock-tree views; P8 is built on the routed views;
- the sustained workload gives 3.895 ops per cycle, short of 4.0;
- one of the top's 30 mutants survives the block bench (the mutant bars
  are met): bit 25 of an issue counter held at 0, which the bench's runs
  never reach. The unit bench `scripts/counters_unit.sh` (in CI) runs the
  counters for 2^25 + 1,000 cycles against a 64-bit model and kills it.

## Use

Tools needed, as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, and rumur for the
models (installed by `make model` where missing).

The test command, which CI runs:

    make ci

It runs the function checks (lock, design, bench and mutants), the unit bench
of the issue counters, line and
branch coverage of both levels, places the tile, checks the tile's floorplan
and `signoff --early` on it, synthesizes and places the top on the placed
tile's views, checks the top's floorplan and runs `signoff --early` on the
top's netlist, and ends with a line `N passed, N failed`. On commit d32f6a6,
from a clean clone with an empty HOME, it gave 12 passed, 0 failed in 111
minutes on a machine shared with layout runs. On commit 39a3d40 it gave 12 passed, 0 failed in 104 minutes under the same load.
The later commits change the top's global placement, the tile's abstracts
(obstructions over the whole outline), the flow past placement, the top's
sign-off configuration, documents and records, and add the counters' unit
bench. On a clean clone of commit 7247412 with an empty HOME, CI's layout
steps (`tile-place`, `tile-check`, `tile-abstract`, and `top-synth`,
`top-place` and `top-check` on the placed tile's views) passed, with the
floorplan check at 12 of 12, and `scripts/counters_unit.sh` passed (RTL
passes, its bit-25 mutant fails). On a clean clone of commit e9e0dff with
an empty HOME, the same layout steps and the top's `--early` run passed again
(floorplan checks 9 of 9 and 12 of 12), with the dispatch padding and the new
feed points. The whole CI run was not repeated on them.

Other targets: `make tile-place`, `tile-cts`, `tile-cts-views` (the views
that the top's back end is built on), `tile-route`, `tile-final`,
`tile-views`, `top-synth`, `top-place`, `top-cts`, `top-route`, `top-final`,
`signoff` (both levels rebuilt, `signoff run` on each and every own check),
`checks` (own checks alone), `model` (Murphi, outside CI).

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: `eider_pkg`, `common/` (clock gate), `tile/`, `top/` |
| tb/, model/ | testbench, reference model, Murphi models (`model/murphi/`) |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configurations and the project's own Tcl stages |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, floorplan, integration notes, design review |
| runs/ | run table, run records and layout pictures |
| scripts/ | CI and own checks |
