==================
Eider-RS run table
==================

Every layout run that decided something is listed below, newest last. Slack
is setup at the slow corner (SS) and hold at the fast corner (FF) where it was
measured, in function mode. Placement figures use placement parasitics and
ideal clocks. A dash means the figure was not measured in that run.

=====  ======  ===========  ==============  ========  =========  ========  =========  ========  =======  =========
Run    Level   RTL commit   Stage reached   WNS ps    TNS ps     Hold ps   Overflow   DRC       Cells    Core um2
=====  ======  ===========  ==============  ========  =========  ========  =========  ========  =======  =========
T1     tile    bbe020d      legal place     -88.2     -2,188.7   +24.7 SS  \-         \-        34,998   8,748
T2     tile    bbe020d      legal place     -19.9     -199.2     +24.6 SS  \-         \-        48,214   11,197
T3     tile    74dd698      legal place     -31.7     -208.6     +24.6 SS  \-         \-        46,604   11,197
T4     tile    74dd698      clock tree      -425.8    -2,216.2   +1.1 FF   \-         \-        52,248   11,197
T5     tile    74dd698      global route    \-        \-         \-        yes        \-        52,248   11,197
P1     top     1b9fbda      legal place     -5.5      -6.4       +21.7 SS  \-         \-        28,574   127,846
P2     top     74dd698      legal place     -4.9      -15.9      +21.6 SS  \-         \-        28,176   127,846
T6     tile    aa8f0c7      global route    -42.8     -871.6     +5.9 FF   0          \-        52,795   11,197
T7     tile    9015426      detailed route  -55.9     -1,229     +6.8 FF   0          0         43,994   9,185
P3     top     9015426      clock tree      +4.5      0.0        +10.0 FF  \-         \-        \-       107,705
P4     top     9015426      global route    +19.9     \-         +10.1 FF  about 800  \-        \-       111,960
P5     top     9015426      global route    -41.8     -74.4      -25.2 FF  808        \-        \-       114,620
P6     top     9015426      global route    -39.0     -449.9     -3.6 FF   711        \-        \-       125,257
T7E3   tile    9015426      routed ECO      -149.9    -4,270.2   -4.2 FF   0          0         44,250   9,185
P7     top     9015426      routed, final   -116.1    -16,046.2  -11.5 FF  1,661      1         32,727   125,257
T7E4   tile    9015426      routed ECO      -23.8     -416.5     -1.2 FF   0          0         \-        9,185
P8     top     9015426      global route    -40.5     -228.4     +4.1 FF   1,545      \-        32,498   125,257
P8     top     9015426      routed, final   -130.7    -18,230.2  -11.0 FF  1,545      1,303     32,498   125,257
T7E5   tile    9015426      routed ECO      -8.2 est  -25.9 est  +7.9 est  0          9,139     \-        9,185
P9     top     9015426      global route    -74.5     -773.3     -2.1 FF   1,484      \-        32,367   125,257
T8     tile    9015426      clock tree      -22.0     -197.8     +9.9 FF   yes        \-        44,237   9,185
T9     tile    9015426      clock tree      -14.6     -780.9     -12.4 FF  0          \-        42,481   9,185
T10    tile    9015426      clock tree      -16.1     -562.8     -8.0 FF   0          \-        42,594   9,185
T11    tile    9015426      clock tree      -3.2      -13.6      +0.8 FF   yes        \-        42,880   9,185
T12    tile    9015426      global route    -90.7     -176.9     -14.5 FF  0          \-        42,779   9,185
T13    tile    9015426      global route    -15.0     -230.4     -1.8 FF   0          \-        42,851   9,185
T14    tile    9015426      global route    -22.3     -281.0     +8.5 FF   0          \-        42,827   9,185
T15    tile    9015426      global route    -13.8     -159.4     +8.9 FF   0          \-        42,826   9,185
P10    top     9015426      global route    -31.8     -770.9     +0.1 FF   1,826      \-        27,664   125,257
P10    top     9015426      routed, final   -85.4     -6,432.4   -9.6 FF   1,826      346       27,664   125,257
P11    top     9015426      legal place     -1,247.5  \-         \-        \-         \-        \-       125,257
P12a   top     9015426      global route    -62.9     -4,623.6   +2.1 FF   1,853      \-        30,896   125,257
P12b   top     9015426      global route    -54.5     -1,332.8   +9.1 FF   1,026      \-        29,197   125,257
T15    tile    9015426      routed, final   -34.0     -813.5     +6.1 FF   0          0         42,826   9,185
P12b   top     9015426      routed, final   -133.4    -25,327.7  -2.2 FF   1,026      15        29,197   125,257
P13    top     9015426      global route    -165.0    -47,185.4  -9.3 FF   \-         \-        \-       125,257
T15E1  tile    9015426      routed ECO      +3.1 est  \-         +5.0 est  0          \-        \-       9,185
T15E2  tile    9015426      routed ECO      +3.1 est  \-         +5.0 est  0          2,127     \-       9,185
P14    top     dd6457e      global route    -63.3     -2,611.6   +7.9 FF   2,068      \-        29,394   125,257
P14b   top     dd6457e      global route    -54.3     -2,156.8   -1.5 FF   1,880      \-        29,464   125,257
P14b   top     dd6457e      routed, final   -110.8    -11,745.8  -2.6 FF   1,880      386       29,464   125,257
T15V   tile    9015426      routed ECO      -29.4 est -95.8 est  -5.8 est  0          \-        42,826   9,185
P15    top     dd6457e      global route    -6.1      -7.8       +11.2 FF  8,566      \-        29,543   125,257
P15    top     dd6457e      routed, final   -66.4     -4,909.0   -3.7 FF   8,566      121       29,543   125,257
P15E   top     dd6457e      routed ECO      -46.6     -2,579.9   +7.6 FF   8,566      105       30,261   125,257
P15G   top     dd6457e      global route    +2.4      0.0        +17.0 FF  0          \-        29,394   125,257
P15E2  top     dd6457e      routed ECO      -58.4     -3,472.7   +13.6 FF  8,566      106       30,261   125,257
P16    top     dd6457e      global route    -68.0     -5,437.4   +20.0 FF  0          \-        30,477   125,257
P17    top     dd6457e      global route    +0.8      0.0        +11.0 FF  0          \-        29,687   125,257
P17    top     dd6457e      routed, final   -82.2     -6,046.5   -1.0 FF   0          0         29,687   125,257
P17C   top     dd6457e      routed ECO      +2.1 est  0.0 est    +20.0 est 0          \-        \-       125,257
T16    tile    9015426      routed, final   -34.0     -813.5     +6.1 FF   0          0         42,826   9,185
P18A   top     7303754      legal place     -461.5    -421,034   +14.3 SS  \-         \-        78,639   125,257
P18R   top     7303754      global place    -3,693    \-         \-        \-         \-        \-       125,257
P18C   top     7303754      legal place     +1.2      0.0        +14.4 SS  \-         \-        28,000   125,257
P18C   top     7303754      clock tree      +0.2      0.0        +19.9 FF  \-         \-        \-       125,257
P18C   top     7303754      global route    0.0       0.0        +17.9 FF  0          \-        \-       125,257
P18C   top     7303754      routed, final   -125.7    -5,200.6   +0.8 FF   0          0         29,882   125,257
P18    top     7303754      clock tree      -5.3      -18.6      +19.7 FF  \-         \-        \-       125,257
P18    top     7303754      global route    -59.0     -1,092.6   +17.1 FF  0          \-        \-       125,257
P18    top     7303754      routed, final   -65.0     -1,333.5   -12.1 FF  0          2         30,770   125,257
P18E   top     7303754      routed ECO      -35.5     -404.7     +7.5 FF   0          0         31,262   125,257
P18E2  top     7303754      routed ECO      -19.1     -80.1      +16.1 FF  0          0         \-       125,257
=====  ======  ===========  ==============  ========  =========  ========  =========  ========  =======  =========

T1 and T2 differ only in the synthesis script (record ``tile_synthesis.rst``).
T3 adds the ALU rewrite (record ``alu_half_cycle.rst``) and is the run that
CI repeats. T4 and T5 are the first clock-tree and global-route runs, which
are not yet usable (record ``tile_clock_tree.rst``). P1 places the top around
the tile's views from T2; P2 repeats it on the views of T3, with the
constraints of commit 2338347, and is the run that CI repeats. Their cell
counts include about 12,000 repair buffers and leave the tiles out. The die
is 557.064 x 229.500 um in both, with 8.64 um channels and a 48.06 um spine.
The core column of the top runs gives the die area.

T6 is the 16-entry tile on the back end of commit aa8f0c7, stopped in detailed
routing when ``ENTRIES`` went to 12. T7 is the 12-entry tile: its slack is
sign-off's, on the detailed route before any ECO, with 59 endpoints missing
setup (record ``tile_back_end.rst``). P3 places the 12-entry top on T7's
views and builds its clock trees; its global route was stopped with overflow
after 12 extra iterations, with the first pin placement of the register-file
ports. The die is 492.480 x 218.700 um.


P4 and P5 are the 12-entry top on T7's views with the register-file ports
spread in groups under their tiles and kept off the M7 straps. P4 (spine
56.70 um, die 492.480 x 227.340 um) read +19.9 ps setup and +10.1 ps hold
after its clock trees (figures in the WNS and hold columns), but its global
route overflowed by about 800 tracks in a horizontal hot spot at x = 260 to
300 um, where the ready table meets the dispatch logic. P5 raises the spine
to 62.10 um (die 492.480 x 232.740 um) and pads the ready table's cells: after
its trees it read +3.0 ps setup and +10.0 ps hold, and its global route, cut
to five congestion iterations, left 808 tracks of overflow, mostly in two
columns of gcells over the south tiles where register-file wires run down M7,
and -41.8 ps setup and -25.2 ps hold after repair (the figures in the row).
Its detailed route was started at four threads and ended by a stop of the
machine; its database was lost with the machine.

The build folders of T7 and P5 were lost with their machine. T7 was built
again from a clean folder by the flow of commit 39a3d40, at the same thread
counts, and repeated every figure of the first run: -15.5 ps and +9.8 ps
after the tree, -43.7 ps and +10.0 ps repaired at global route, and no
marker after the detailed route. The figures of T7 in the README and the
pending list come from this build.

P6 is the 12-entry top on T7's views with the spine at 83.70 um (die
492.480 x 254.340 um) and a placement density of 0.40, placed with a maximum
phi coefficient of 1.03 after the stock setting diverged (GPL-0307). After
its trees it read +0.3 ps setup and +10.0 ps hold. Its global route left 711
tracks of overflow after five rounds, nearly all of it in three columns of
gcells over the south tiles where register-file read wires run down M7 next
to a strap pair, and none in the spine. Setup read -196.5 ps before repair.
The figures in the row are after repair. The detailed route was not started
in this run. The global route's use of M4 is pictured for the placed tile's
views at 62.10 um (``pictures/top_grt_m4_spine62.png``) and for P6
(``pictures/top_grt_m4_spine84.png``). In P6 the spine's middle third stays
below 40%, while bands along the tile edges, where the port logic gathers,
and the ready table's block at the centre still reach 80-100%.

The machine was replaced again, and T7 was built a third time from a clean
folder, by the flow of commit 938e77d at the same thread counts. It repeated
every figure again: -107.8 ps and +1.8 ps at global route before repair,
-43.7 ps and +10.0 ps after, no marker after 93 minutes of detailed routing,
and -55.9 ps setup and +6.8 ps hold at SS and FF on the final database.
T7E3 is the third version of the tile's routed ECO on that database (record
``tile_back_end.rst``); its routed result is worse than T7's and is not used.

P7 is the 12-entry top on the views of T7's clock tree (``make
tile-cts-views``) rather than its routed views, so that the top's back end
runs beside the tile's route; sign-off reads the routed views. The placed
tile's views do not serve for this: their clock pin carries the load of every
register, the top's tree balanced to them put the top's registers about 1 ns
late (-387.6 ps setup and -140.6 ps hold after balancing), and that run was
stopped. On the clock-tree views the tiles' mean arrival is 450.6 ps at SS
against 297.8 ps at the top's ``clk`` registers before balancing, and P7
read -0.0 ps setup and +10.0 ps hold after its trees and repair. Its global
route read -283.7 ps before repair and -35.9 ps setup, +9.6 ps hold after
(the row's figures). The overflow after five rounds, 1,661 tracks, lies in
seven columns of gcells over the south tiles where register-file read wires
run north on M7 beside a strap pair (capacity 0 to 3 in those columns), with
none in the spine. Two tries on P7's tree database did not remove it: 50
rounds instead of five left 2,948 tracks over (mostly M6), and marking M2 to
M6 fully used over the tiles left 2,229.

P7's detailed route was started on that global route, at eight threads. Its
violations fell from 92,587 after the first pass over 22,098, 20,172, 5,084,
2,564, 1,839, 1,471, 1,137, 833, 597, 329, 240, 165 and 109 to 81 after the
fifteenth, in 2 h 45 min; the later passes took up to 16 minutes each. After
the thirteenth pass, 131 of the 165 markers lay in one spot of 20 x 10 um at
x = 270 to 290 um, y = 140 to 150 um, where the dispatch logic's nets meet
the ready table's outputs on M2 and M3, and a few were register-file read
wires on M6 and M7 at the south tiles' lower edge, where the global route's
overflow had sent them. The route ended after 3 h 17 min with one marker, a
metal spacing on M2 between ``rn_disp_port[2]`` and tile 6's obstruction,
and no antenna violation. The final database is written from the detailed
route (``make top-final TOP_ECO=0``): on the clock-tree views it reads
-116.1 ps setup at SS (TNS -16,046.2 ps) and -11.5 ps hold at FF (the row's
figures), with the ready table's outputs at the hot spot driving detoured
wires (219 ps slew out of ``u_ready_table/ready[136]``); the routed ECO
stage, which repairs those, was not run. Setup at FF is +92.9 ps. The
picture is ``pictures/top_routed_p7.png`` and the report's figures are in
``excerpts/top_p7_final.txt``.

P7's route is not a valid route against the routed tile, however. The views
after the tile's clock tree obstruct M1 to M6 only from the core's edge
(1.08 um inside the west and east edges), and the top's router used the
strips between: the final DEF holds about 5,750 segments of top wires on M2
to M6 inside the west strips of the tiles and 9,200 inside the east strips
(for example ``rf_rd_addr[108]`` on M3 along tile 2's west edge for 85 um),
counted on wire centre lines by a probe that is not part of the flow. The
routed tile's own wires reach 0.535 um from its west edge. The tile's
abstracts now obstruct the whole outline on every layer that the tile uses
(commit 3c05f84), so the next top run routes clear of the tiles.

Own checks on P7's final netlist and parasitics, with T7's. The scan-shift
simulation (``scripts/scan_shift_sim.py --level top``) found all 28,526
flops (eight tiles and the top) in exactly one chain and passed all seven
chains: four of 6,648 to 6,656 flops through the eight tiles with 616
falling-edge flops each, two of 807 and the ``aclk`` chain of 312. The
four-state simulation (``scripts/four_state_sim.py --level top``) passed,
with no control output unknown after reset. Flat timing
(``scripts/flat_timing.sh``, OpenSTA on both final netlists and their SPEF)
gave, in ps:

=========================  ========  ========  ========  ============
Flat timing, run P7 + T7   Flat      Tile      Top       Across pins
=========================  ========  ========  ========  ============
func, setup at SS          -133.3    -55.9     -117.5    -133.3
func, hold at SS           -62.3     +17.6     -10.6     -6.9
func, setup at FF          +83.3     +71.9     +90.3     +83.3
func, hold at FF           -38.9     +6.8      -9.8      -16.4
shift, hold at SS          -41.9     +25.0     -10.6     -6.9
shift, hold at FF          -25.4     +8.6      -9.8      -16.4
=========================  ========  ========  ========  ============

Flat hold is 29 to 52 ps worse than the worse level alone, far beyond the
few ps that a block's view hides; which paths make the difference is not yet
read. These figures are of a route that is not a hand-off route and has had
no routed ECO. ``signoff run`` on the top (P7) was started; it had passed
lock, size, design, placement and grid and failed structure (the AXI
slave's ignored write bytes and constant response bit, since listed in the
sign-off configuration, after which ``--only structure`` passed 7 of 7) when
it was stopped, so its drc, lvs, ir, power and timing figures are not
known.

``signoff run`` on the third build of T7 gave the same verdict as before:
SIGNOFF OPEN, 24 checks passed, slack and electrical open, with the same
figures (-55.9 ps setup at SS, +6.8 ps hold at FF, 9.18 mW, 0.21% IR drop,
no DRC violation in the windows the deck ran on, LVS passed).


More of P7 was read and checked afterwards, on the same final database
(``signoff run --only`` on a copy of the top's configuration that names
P7's files; each check's own figures):

- ``power`` passed 4 of 4 at 118.62 mW (each tile counted at its own
  run's 9.18 mW). ``ir`` failed on VDD at 2.504% against 2.0%, 17.5 mV at
  the spine's first row above the south tiles (x = 173 um, y = 87.75 um);
  VSS passed. The feed points then stood at the centre of each pad, one on
  each of its two M9 straps. Read in the same solver with five points on
  each strap across the 25 um pad, the way a pad joins the straps that it
  covers, VDD dropped 1.68% (11.8 mV at worst, 1.7 mV on average against
  7.2 mV), so most of the 2.50% was the 2 um of strap around each point.
  ``bumps.tcl`` now writes five points a strap (commit 9e85c43); that
  solver run is not part of the flow, and the top's IR figure comes only
  from sign-off on the next route.
- ``equiv`` (6 of 6), ``rtl`` (6 of 6), ``gatesim`` (24 of 24),
  ``crossings`` (2 of 2), ``sdc`` (21 of 21), ``constrained`` (19 of 19),
  ``exceptions`` (3 of 3) and ``clocks`` (16 of 16) passed. ``macros``
  failed 6 of 7: the tile's LEF that P7 was built with (the clock-tree
  views) differs in its obstructions from the routed views' LEF that
  sign-off names, as expected for P7.

The flat hold paths were read. The worst at FF (-38.9 ps) runs from the
input ``rn_disp_imm[116]`` to ``u_dispatch/disp_imm[116]``: flat, the port
budget counts from the mean clock arrival of every register, the tiles'
included (239.4 ps), while the top's dispatch registers are clocked at
316.5 ps. The worst across a tile boundary (-16.4 ps) runs from tile 3's
``u_issue/g_mask[8]`` (clocked at 256.4 ps) to
``u_ready_table/now_mask_q[0][56]`` (clocked at 328.6 ps). Both show the
top's registers clocked about 70 ps after the tiles' registers, which P7's
tree took from the clock-tree views' latency rather than the routed tile's.
The top is therefore built on the routed tile's views from commit d412085.

The tile's routed ECO was read again. In ECO3 the repair's changed nets
were estimated by wire-load models (EST-0027: no source of estimates had
been set, since the SPEF is read, not estimated), which is why its estimate
(-8.0 ps) stood so far from its extracted result (-149.9 ps); the same net
of ``place7725`` carried 39.0 fF of wire after ECO3's reroute against
22.9 fF in T7. Both ECO stages now set an estimate source and read the
extracted SPEF over it, so that only changed nets are estimated (the
top's from the global route; the tile's routed database holds no global
route, EST-0005, so the tile's from the placement). On P7, reading the
SPEF over the global route's estimates left the extracted slack unchanged
(-117.5 ps), and a repair then ran without EST-0027.

P8 is the 12-entry top on the routed views of T7 (``build/eider_tile/views``,
the default from commit d412085) with the abstracts that obstruct the whole
outline, the flow of commit 9e85c43. Two placements were taken to global
route side by side. Without padding the dispatch cells (P8a) global route
read -191.5 ps before repair and -98.1 ps setup, -7.2 ps hold after, with
1,649 tracks over. With ``DISPATCH_PADDING = 1`` (P8, the row) it read
-192.3 ps before repair and -40.5 ps setup (TNS -228.4 ps), +4.1 ps hold
after, with 1,545 tracks over, so the padding became the default. Of the
overflow, 875 tracks lie at the die's south edge (y = 0 to 10 um) and about
50 in each 10 um band up the south tiles, in the columns at x = 0 to 20, 100 to 140,
220 to 260, 300 to 320, 360 to 440 and 480 um, all on register-file nets
(``rf_wr_data``, ``rf_rd_data``, ``rf_rd_addr``).

P8's detailed route ran on ten threads from that global route. Its markers
fell from 98,140 after the first pass over 30,735, 28,517, 11,990, 8,796,
7,369, 6,274, 5,630, 4,604, 3,673, 2,430 and 1,887 to 1,371 after the
thirteenth and 1,303 after the fourteenth, with passes of 10 to 20 minutes,
more slowly than P7. After the fourteenth pass 1,017 of the 1,303 markers
lay in x = 270 to 310 um, y = 130 to 170 um, and about 700 of them in the
10 x 10 um at x = 285 to 295 um, y = 140 to 150 um, on M2 to M4 (end-of-line
keep-outs, shorts and spacings), on the ready table's output nets
(``ready[135]``, ``ready[136]``, ``ready[166]`` and others), the dispatch
logic's own nets and some tile operand nets. The 20 x 20 um around it
holds 947 of the dispatch logic's cells and 113 BUFx12 and BUFx24 drivers
at 43% cell area (read on the global-route database), so the spot is one of
wire convergence where the ready bits meet the dispatch slots' lookups,
not of cell density.

The spot's cells were then counted by kind on P8's global-route database
(x = 280 to 300 um, y = 135 to 155 um, taps and fill left out): 819 cells
of the dispatch logic (96.8 um2), 198 of the ready table (25.2 um2) and 232
buffers (49.3 um2). Of the buffers, 115 (31.5 um2, mostly BUFx12 inserted
for wire length) drive nets between tiles: 63 of them carry the tiles'
result buses to the other tiles' ``remote_data`` inputs, such as
``g_tile[0].remote_data[320]`` from tile 6's ``result_data[0]``, whose
buffers stand at x = 287 um and x = 328 um. Every tile pin lies on the
tile's spine edge, and the spot lies over tile column 2 (tiles 2 and 6,
from x = 250.6 um), between its result outputs (x = 268 to 272 um) and its
dispatch inputs (x = 290 to 320 um) and remote inputs (x = 332 to 365 um).
So the spot is where the result buses, the dispatch bus and the ready
lookup cross, and a quarter of its area is the repair's wire buffers.

T7E4 is the fourth version of the tile's routed ECO on T7 (commit e9e0dff),
the first whose changed nets are estimated from the placement rather than by
wire-load models. It routed to no marker and extracted to -23.8 ps setup at
SS and -1.2 ps hold at FF (record ``tile_back_end.rst``). P8's detailed route
stood at 1,045 markers after 17 passes (4 h 10 min) when this record was
written, so P8 has no routed database.

P8's route was then run again from its global-route database on ten threads
with its last pass set to 13 (flow of commit ed58e3e), so that its
database is written. It repeated the markers of the first route pass for
pass (98,140 after the first, 1,371 after the thirteenth) and ended after
the fourteenth with 1,303 (3 h 23 min). Of these, 1,017 lie in
x = 270 to 310 um, y = 130 to 170 um, 705 of them in the 10 x 10 um spot at
x = 285 to 295 um, y = 140 to 150 um, and 108 at the die's south edge
(y < 10 um) at x = 120 to 130 um, the channel between tiles 0 and 1, on
register-file nets. By kind: 567 end-of-line keep-outs, 375 shorts, 140
metal spacings, 128 end-of-line spacings, 77 cut spacings and 16 cut
shorts; by layer 508 on M2, 318 on M3, 235 on M4 and 110 on M5. Its final
database, written without the routed ECO (``TOP_ECO = 0``, now the
default), reads -130.7 ps setup at SS (TNS -18,230.2 ps) and -11.0 ps hold
at FF in function mode, and -11.0 ps hold at FF in shift mode (flow's own
report, ``runs/excerpts/top_p8_final.txt``). The worst setup endpoints are
the tiles' ``disp_src_mask`` and ``disp_src_ready`` inputs, which the ready
lookup in the spot drives: -40.5 ps at global route became -130.7 ps on
the detailed route's wires around the spot. The worst hold endpoints are
the dispatch registers behind the ``rn_disp_*`` inputs. The ports
``rf_wr_data`` exceed the 320 ps slew limit at SS by up to 153 ps: each is
driven from its buffer in the spine over about 85 um of M7 to the die edge.
The routed picture is ``runs/pictures/top_routed_p8.png``.

T7E5 is the tile's routed ECO on T7 with a hold margin of 12 ps instead of
5 ps (T7E4's worst hold read 6.2 ps lower extracted than estimated). Its
repair estimated -8.2 ps setup and +7.9 ps hold, but inserted 760 hold
buffers, so 841 cells changed and 1,670 nets and 3,351 of their neighbours
were routed again (583 and 1,261 in T7E4). Its route's markers went from
35,917 after the first pass (24,643 in T7E4) to 15,233, 14,552 and 9,139
after the fourth, at about an hour a pass beside P8's route, and it was
stopped there, too slow to finish in the time available; T7E5 has no
routed database. A hold repair on T7E4's routed result, which changes only
the few cells that miss, is the next step.

P9 is P8 with every repair buffer padded by two sites a side when it is
legalized (``BUFFER_PADDING = 2``, flow of this record's commit, from P8's
scan-stitched placement), taken to global route to judge whether the spot
thins. It reads -74.5 ps setup (TNS -773.3 ps) and -2.1 ps hold at global
route, with 1,484 tracks over, against P8's -40.5 ps, +4.1 ps and 1,545.
The spot's cells, counted as for P8, are the same within two cells of each
kind (818 dispatch, 197 ready-table, 63 wire buffers on result nets): the
padding moves buffers by a few sites at legalization, not out of the
crossing where the repair puts them. So ``BUFFER_PADDING`` stays 0 and P9
was not routed.

P8's final database was signed off in three ``--only`` runs side by side,
which together cover every check. Layout and timing: size, structure,
equiv, rtl, crossings, placement, grid, power (118.5 mW on the workload at
TT), macros, parasitics, corners, clocks, exceptions, constrained and sdc
pass; ir passes on its items, VDD 1.6149 % (11.3 mV) and VSS 1.385 %
(9.7 mV), and failed only because its pending row was still listed, which
is now removed; routing fails (the 1,303 markers as rule violations, and
321 shorts), electrical fails (305 pins over the slew limit at SS, worst
the ``rf_wr_data`` ports at 473 ps, and five ``rf_rd_data`` ports with no
buffer), and slack stays open under its pending row (setup -130.7 ps at SS,
hold -11.6 ps at FF, -11.7 ps at SS, -6.1 ps at TT). Decks: lvs fails on 90
shorts. Flat timing of P8 with T7 (own check): function setup -115.9 ps at
SS, hold -34.2 ps at FF and -47.8 ps at SS; through a tile's pins hold reads
+9.3 ps at FF and +27.0 ps at SS, where P7 read -16.4 ps. The worst flat
hold runs from ``rn_disp_imm[96]``, whose budget counts from the flat mean
arrival (221.5 ps at FF), to a dispatch register clocked at 308.0 ps. The
top's scan shift (28,526 flops in 7 chains) and four-state runs pass on P8.
Decks: the first run on two cores was stopped after 82 of the deck's 260
windows, too slow to finish in the time available, and drc and
lvs ran again on eight cores (41 min): drc fails with 118 markers in 9 rules
(M4.AUX.3 6, M4.S.1 8, M4.S.2 38, M5.AUX.3 36, M5.S.2 14, M7.S.2 2, V4 10,
V5 3, V6 1), all at x = 282 to 295 um, y = 137 to 153 um but two at
x = 353 um, on 260 of the die's 1,300 windows; lvs fails on 90 shorts.
Function: lock, design, bench (16 of 16), coverage, mutants and gatesim
(24 of 24, on the synthesized and the final netlist) pass; goals stays open
on the sustained workload and levels on the tile's OPEN verdict; record
fails, since runs/signoff.csv has no row for the top, which only a whole
run with ``--record`` writes.

The IR map of P8's VDD net, ``runs/pictures/top_ir_vdd_p8.png``, is drawn
by ``scripts/ir_map.py`` from the voltage file of sign-off's ir check
(``build/signoff/eider_rs_p9_layout/ir/VDD.voltage.csv``, nominal 0.7 V,
1 um bins, blue for no drop to red for the worst, 11.30 mV, black where no
cell terminal lies, north up). The spine's supply is coolest under the bump
pads and warmest along its first rows next to the tiles, at x = 178 um the
worst, between pads.

The routed ECO's repair was tried on P8 outside the flow, to see what it
could gain before its route: the first part of ``flow/eider_rs/eco.tcl``
(to its legalization) ran on P8's final database with its extracted SPEF.
It read the same -130.7 ps and -11.0 ps as sign-off. The electrical
repair added 405 buffers and resized 90 cells. The setup repair estimated
-143.8 ps, moving to -46.3 ps over 22 endpoints (TNS -394.4 ps), with 318
buffers, 1,109 resized cells (805 of them Vt swaps) and one clone. The hold
repair reached +10.0 ps with 10 buffers. Its legalization then failed
(DPL-0036), because the final database's fill leaves no free site; the
stage itself starts from the detailed route's database, which has no
fill. These are estimates on the global route's wires for the changed nets
and are not sign-off figures.

T8 to T15 place the tile by its data flow, in fenced regions for the datapath,
the dispatch slots, issue with select, and the broadcasts, with the bypass,
adders and broadcasts in SLVT, HB4xp67 for hold, and late gated groups clocked
later after setup repair (record "Tile placement from its data flow"). T8 and
T11 were ended in global routes that did not converge, so their rows give the
figures after the tree. T9 and T10 routed globally with no overflow and were
ended during repair on the global route, at -70.6 ps and -52.0 ps. T15, which
repeats T14's tree and global route and clocks the ALU's carry group later
after repair, reads -13.8 ps setup and +8.9 ps hold at global route, against
T7's -43.7 ps and +10.0 ps, with no overflow after nine extra iterations; its
function-mode report reads -8.3 ps. None of them has been routed in detail,
and T7 stays the tile's final database.

P10 plans the top's spine from its data flow on the routed views of T7: one
repeater per tile column on every net that reaches tiles in more than one
column, fixed in one row per net, and a band of the spine for each tile's
own dispatch steering and credit register (record ``top_spine_plan.rst``).
Its global route has no overflow left in the spine; all 1,826 tracks lie at
the die's south edge on register-file nets. Its detailed route ended its 14
passes at 346 markers, 345 of them at the south edge, in 2 h 41 min on ten
threads, and its final database is the one signed off. P11 moved the load registers
into the centre region and was stopped after legalization at -1,247.5 ps,
with its load registers strung along chains of wire buffers.

P12a and P12b give the north and south edge port cells sixteen rows in turn
and repair hold with 20 ps to spare (record ``top_spine_plan.rst``). P12a
also keeps swapped scan flops in their placement regions and frees the load
pipes' logic; it lost 58 ps of clock arrival at the load pipes' cycle
counter and was not routed. P12b keeps P10's placement up to the scan
stitch. Its detailed route ended at 15 markers in 1 h 15 min on eight
threads, and its final database, finished on T15's views, is the one
signed off; its routed ECO repaired to -78.3 ps by estimate and did not
finish its route. P13 put the lookup's bus repeaters
in the spine's middle rows and was stopped at global route, whose figures
in the table are before repair. T15 is routed in detail with 0 markers and
is the tile's final database; its routed ECO (T15E1) repaired by estimate
and was ended by the OOM killer in its detailed route. T15E2 ran it again
on a quiet machine; its second detailed route stalled at 2,127 markers
after 14 passes and was stopped (record ``tile_placement.rst``, section 5).

P14 and P14b are the first runs on the RTL of commit dd6457e, whose load
unit registers the counter's decoded bit and whose ready table registers
the union of the cancel vectors (design review row DR-18), and on
BUFx16f bus repeaters (record ``top_spine_plan.rst``, section 8). P14 was
built from synthesis and read -63.3 ps after repair at global route (from
its log); the stage stopped before saving, on an edit made to its script
while it ran. P14b takes P14's database after the scan stitch, stands each
edge port cell's pin under its port and keeps the lookup's and grant masks'
bus chains on M4 and up in global routing; its row gives the stage
report's figures, read on the saved routes (the stage's own last line read
-57.6 ps and -0.4 ps). P14b's detailed route ended its 13 passes at 386 markers
in 1 h 33 min on eight threads, 312 of them within 10 um of the south edge,
all on register-file nets and the supplies (P12b: 15). Its final database,
finished on T15's views, was signed off; P12b's is kept.

P15 takes P14b's database after the edge port cells and balances the
tiles to the top's registers at SS with the routed register tree's drift
allowed for, gives M2 to M6 no global-route capacity in the tile rows and
holds repair to 32 loads a net (record ``top_spine_plan.rst``, section
9). Its global route read -6.1 ps after repair; its detailed route ended
its 14 passes at 121 markers in 58 min on eight threads, all in the tile
rows on file nets. Its final database, finished on T15's views, is the
one signed off. P15E runs the routed ECO on P15 (record
``top_spine_plan.rst``, section 10); its detailed route ended at 105
markers, but sign-off's LVS found the 718 nets of its new buffers open
(no wires and no guides), so its row's figures leave those wires out and
it is not taken. T15V tried Vt swaps alone on T15's route (record
``tile_placement.rst``, section 5) and was stopped before its route.

P15G routes P15's clock-tree database globally on the router's copy of
the tile, which counts M7 over the tiles in full (record
``top_spine_plan.rst``, section 12): no overflow; its detailed route
was stopped in its eleventh pass at 99 markers. P15E2 runs the routed
ECO on P15's route with the nets of its new cells made again inside the
incremental global route: sign-off's LVS finds no open net. P16 is the
first placement by the flow with the lookup's region, which left the
cycle bits' inverters at the east end; P17 takes them into the region.
P17's detailed route ended at 0 markers, and its final database is the
one signed off (record ``top_spine_plan.rst``, section 13): routing, DRC
and LVS clean. P17C runs the routed ECO on
P17 with the lookup's launching flops on their earlier leaf clock; its
row gives the repair's estimate, since its detailed route stopped on a
pin without an access point, began anew and was stopped before its end.

T16 is T15's tile rebuilt by the same flow from the same RTL: every
figure of its final database and of its whole sign-off run equals T15's.
P18A to P18 build the top from the RTL with registered AXI readies and
scan lock-up latches (record ``top_spine_plan.rst``, section 14). P18A
placed the top on the placed tile's views and P18R on the routed tile's
views; neither global placement converged, and both were stopped. P18C
placed the top on the tile's clock-tree views, which the flow now uses
for floorplan and placement, and was routed on them as a trial. P18
repeats P18C's placement exactly and builds its tree and routes on the
routed tile's views with the routing layers' capacitance scaled by 1.2
in the estimates. P18E runs the routed ECO on P18's route (record
``top_spine_plan.rst``, section 15): routing, LVS, hold and clock slew
clean, setup -35.5 ps at SS. Its final database is the one signed off,
and the flow now writes the top's final database from the ECO. P18E2
is a second ECO round on P18E's route, run by hand as a trial and not
signed off.
