====================================
Top spine planned from its data flow
====================================

Run P8 left its detailed route at 1,303 markers, 1,017 of them in one
40 x 40 um spot over tile column 2, and 17,347 of its 32,498 cells were
buffers. The repair had buffered each bus net that reaches several tiles
(the tiles' result, grant tag and mask buses, the dispatch bus and the load
buses) as a tree at the centroid of its sinks, and those trees met in that
spot together with the ready lookup.

1. Buses with planned repeaters (P10)
=====================================

``buses.tcl`` runs ahead of global placement. Every net with tile loads in
more than one tile column gets one repeater in each column, placed at the
mean x of that column's pins and chained outward from the driver, so that
consecutive repeaters stand one tile step (124.2 um) apart. All repeaters of
one net share a row, so that its trunk runs straight along the spine, and
the rows of the 1,300 nets are spread evenly over the spine's height.

.. code-block:: text

    Bus nets planned: 1300
    Bus repeaters placed: 5200 (BUFx6f_ASAP7_75t_L)

Each tile's dispatch steering gates and its credit register get a region
of their own beside the tile's pins, and the north and south edge outputs
get BUFx6f port buffers in place of BUFx2.

Three faults of the first attempts were found in the logs and fixed before
the run that counts:

- The clock net reaches all eight tiles and was planned as a bus. The clock
  tree stage then stopped (``ODB-0372``, a tile clock pin on a net that must
  not be touched). Clock nets are now left out.
- Repeaters marked as not to be touched stopped the repair of their driver's
  net (``RSZ-3006``). Only their output nets are marked now.
- The detailed placer's global swaps carried a column's repeaters 250 um
  back to their driver, which left -212 ps before repair. The repeaters now
  stay fixed to the end, with the width of the largest buffer kept free
  beside each, so that repair can size them up in place.

The figures of P10 against P8, both on the routed views of tile run T7,
are given below. Slack is function mode, setup at SS and hold at FF.

=====================================  ==============  ==============
Figure                                 P8              P10
=====================================  ==============  ==============
Setup after the buffer stage           +30.7 ps        +63.6 ps
Setup, hold after the clock trees      +0.4, +10.0 ps  +0.1, +10.0 ps
Setup at global route, before repair   -192.3 ps       -108.0 ps
Setup at global route, repaired        -40.5 ps        -31.8 ps
TNS at global route, repaired          -228.4 ps       -770.9 ps
Hold at global route                   +4.1 ps         +0.1 ps
Overflow                               1,545           1,826
Overflow in the spine                  a hot spot      none
Wire length                            1,749,008 um    1,662,584 um
Cells (buffers)                        32,498          27,664
                                       (17,347)        (12,619)
=====================================  ==============  ==============

Global route of P10 leaves no overflow in the spine. All of its 1,826
tracks of overflow lie within 10 um of the die's south edge, on the
register-file nets, where 438 ports of each tile column stand two M7
tracks apart between the strap pairs:

.. code-block:: text

    by y(10um) [(0, 1812), (240, 3)]
    nets [('rf_wr_data[]', 6022), ('rf_rd_data[]', 3308), ('rf_rd_addr[]', 741), ...]

Its worst paths at global route are the ready lookup's mask outputs to
tile 4, at the far west end, which start at the load registers at the east
end of the spine (-31.8 ps), and the register-file read data of the north
tiles, which cross the spine from a BUFx2 input buffer (-24.8 ps).

2. Layer choice
===============

The router offers no layer range for a single net. Its resistance-aware
mode (``global_route -resistance_aware -critical_nets_percentage 30``) was
tried on P10's clock-tree database and read -120.0 ps before repair,
against -108.0 ps without it, so it is not used.

3. Load registers at the centre (P11)
=====================================

P11 moved the load pipes' speculative list from the east end into the
centre region beside the ready table. Its global placement spread the list's
registers along chains of wire buffers (-4,054.9 ps after placement, -1,247.5
ps after legalization), so the run was stopped and the change taken back.

4. Detailed route and final database of P10
===========================================

P10's detailed route ran its 14 passes on ten threads in 2 h 41 min, from
57,194 markers after the first pass (P8: 98,140) to 346. The later passes
took 4 to 17 minutes each, against 27 to 41 minutes in P8. Of the 346
markers, 345 lie within 20 um of the die's south edge, under the
register-file ports, and one in the spine:

.. code-block:: text

    346 [('Short', 185), ('Lef58EolKeepOut', 101), ('Metal Spacing', 20), ...]
    south edge y<20: 345 spine: 1

The final database, written without the routed ECO, reads as follows in the
flow's own report (function mode, extracted parasitics):

=====================================  ==============  ==============
Figure                                 P8              P10
=====================================  ==============  ==============
Router markers                         1,303           346
Setup at SS                            -130.7 ps       -85.4 ps
TNS at SS                              -18,230.2 ps    -6,432.4 ps
Hold at FF                             -11.0 ps        -9.6 ps
Hold at SS                             -11.7 ps        +3.0 ps
Setup at FF                            +92.0 ps        +90.4 ps
SLVT share                             12.6%           15.5%
=====================================  ==============  ==============

Setup still misses on the ready lookup's outputs to the tiles of the end
columns (``disp_src_mask`` and ``disp_src_ready`` of tiles 0, 3, 4 and 7),
and hold on dispatch registers behind the rename inputs.

5. Sign-off of P10 and own checks
=================================

A whole ``signoff run --record`` on P10's final database (1 h 15 min at
``-j 10``) gave SIGNOFF FAIL: 21 checks pass (power 111.4 mW, mutants with the
known counter-bit survivor), IR drop fails, slack, electrical, routing, DRC
(37 markers in 5 rules, all at the south edge), LVS, levels and goals stay
open, and the top's figures are now in runs/signoff.csv:

.. code-block:: text

    OPEN  slack        27 of 30 items passed
            fail setup/func/SS: -0.085371 ns, 368 of 14541 endpoints miss
            fail hold/func/FF: -0.011236 ns, rn_disp_imm[111] to u_dispatch/disp_imm[111]
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 100 pins over; worst rf_wr_data[268] 0.3679 ns
    OPEN  lvs          6 of 7 items passed
            fail shorts: 20 shorts (register-file nets at the south edge)
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 2.2203 % (at most 2), 15.5 mV at input1008 (290.709, 87.75)

The drop on VDD rose from P8's 1.61% to 2.22%. Its worst point is a port
buffer in the spine's bottom row, where the register-file port buffers
stand in one line across from their ports and the outputs are now BUFx6f.
The own checks on P10 with T7 gave:

=================================  ============================================
Check                              Result
=================================  ============================================
Flat timing, function              setup -87.4 ps SS, hold -22.8 ps SS and
                                   -23.3 ps FF, **fail** (P8: -115.9, -47.8,
                                   -34.2); through the tiles' pins hold
                                   +34.4 ps SS and +6.0 ps FF
Flat timing, shift                 hold -4.9 ps SS and -11.7 ps FF, **fail**
Scan shift                         tile and top pass (top 1,879 s)
Four-state                         tile and top pass
Targets and top floorplan          pass
=================================  ============================================

6. Edge port cells over sixteen rows (P12)
==========================================

Sign-off's drop map of P10 showed where the 2.22% came from. Its cells are
listed below by 4 um band of the spine, from the south edge up, with the
power that sign-off gave them and the worst drop in the band.

==========  =========  ==========  ==========
Band (um)   Power mW   Worst mV    Mean mV
==========  =========  ==========  ==========
84 to 88    7.37       15.5        6.7
88 to 92    3.70       9.6         2.6
92 to 96    2.11       5.8         2.0
100 to 160  0.3 to 2   3 to 5.6    1.2 to 1.6
==========  =========  ==========  ==========

The 2,047 port cells of the north and south edges were all set in the row
nearest their edge and legalized into the few rows beside it, so that the
south edge's input buffers, each fed through about 85 um of M7 and drawing
up to 28 uW, shared a handful of rails. ``buffers.tcl`` now gives the cells
of each edge sixteen rows in turn (``EDGE_PORT_ROWS``), by the order of
their ports along the edge. The project's grid solver
(``scripts/grid_solve.tcl``), run with P10's cell power from sign-off on
the clock-tree database of P12b, reads 1.04% on VDD, against 2.17% for P10
itself with the same table (sign-off read 2.22%).

Hold margin rose from 10 to 20 ps, since P10 lost 11 ps of hold on the
rename inputs' registers between global and detailed route. The tree then
took 3,164 hold buffers, against 1,605.

Two runs took these changes. P12a also kept each swapped scan flop in its
placement group, which ``scan_swap.tcl`` had dropped, so that the spine
regions of P10 held only combinational cells, and freed the load pipes'
logic from the east region, leaving only the load data registers there.
P12b kept P10's database up to the scan stitch.

========================================  ============  ============  ============
Figure                                    P10           P12a          P12b
========================================  ============  ============  ============
Setup at global route, before repair      -108.0 ps     -120.8 ps     -112.6 ps
Setup at global route, repaired           -31.8 ps      -62.9 ps      -54.5 ps
TNS at global route, repaired             -770.9 ps     -4,623.6 ps   -1,332.8 ps
Hold at global route                      +0.1 ps       +2.1 ps       +9.1 ps
Overflow                                  1,826         1,853         1,026
Cells (buffers)                           27,664        30,896        29,197
                                          (12,619)      (15,833)      (14,152)
========================================  ============  ============  ============

In P12a the cycle counter of the load pipes moved to the centre, and the
clock tree reached it 58 ps later than in P10 (515.7 ps at SS against
457.3 ps), which is all of its loss at the worst path. P12a was not routed,
and its two changes were taken back.

P12b was routed in detail, on T7's views, and then finished on the views of
tile run T15. Its detailed route ended at 15 markers after 1 h 15 min on
eight threads, against 346 after 2 h 41 min on ten for P10. Seven
register-file nets touch the tiles' M6 supply at y = 6.0 um, and one M7
wire stands too near a VDD strap, all at the south edge. Spread over more
rows, the edge cells leave the router room where it turns down from M7 to
their pins.

The final database reads as follows in the flow's own report, with T15's
views.

=================================  ==============  ==============
Figure                             P10 (T7)        P12b (T15)
=================================  ==============  ==============
Router markers                     346             15
Setup at SS                        -85.4 ps        -133.4 ps
TNS at SS                          -6,432.4 ps     -25,327.7 ps
Hold at FF                         -9.6 ps         -2.2 ps
Hold at SS                         +3.0 ps         +10.0 ps
Setup at FF                        +90.4 ps        +63.5 ps
=================================  ==============  ==============

Setup still misses on the lookup's mask outputs to the tiles of the end
columns, now by more. T15 moved the tile's dispatch registers, and its
views ask ``disp_src_mask`` to arrive up to 22 ps earlier than T7's
(required 1,449.98 ps against 1,471.43 ps at the worst pin). The rest is
the detailed route's detours: at global route the two bus repeaters on the
worst path took 103 and 118 ps, each driving up to 53 fF of trunk and
stubs.

The whole sign-off run on P12b (``signoff run --record``, ``-j 8``, 1 h 29
min, beside the tile's run) gave SIGNOFF FAIL with 21 checks passing.

==========================  ==============================  ==============================
Check                       P10 (T7)                        P12b (T15)
==========================  ==============================  ==============================
IR drop, VDD and VSS        2.22% (fail), 1.54%             1.13%, 1.13%
Setup at SS                 -85.4 ps, 368 endpoints         -133.4 ps, 784 endpoints
Hold at FF                  -11.2 ps, 10 endpoints          -2.5 ps, 1 endpoint
Slew over 320 ps at SS      100 pins, worst 367.9 ps        243 pins, worst 431.1 ps
DRC                         37 markers in 5 rules           2 markers of M7.S.1
LVS                         20 shorts                       1 short
Routing check               25 of 28 items fail             3 of 6 items fail
==========================  ==============================  ==============================

The IR check now fails only because the pending row of P10's drop was still
listed, and the row is removed. The levels check failed because the tile's
own run on T15 had not ended when the top's read it, and for the same
reason the whole run counted no power for the tiles (38.3 mW, drop 0.93%
and 0.98%). Run again after the tile's run (``--only power,ir,levels``,
its own ``--out``), the power check counts each tile at its 9.378 mW and
reads 113.3 mW, the drop is 1.13% on VDD (7.9 mV) and 1.13% on VSS, and
levels is open on the tile's OPEN verdict. The figures recorded in
runs/signoff.csv for the top are the whole run's, with 38.3 mW. The slew misses are
the bus repeaters' inputs at SS, up to 431 ps where a repeater drives a
trunk of one tile step and its stubs, and the scan enable pins of the
counters' registers at FF. The routed ECO of P12b, which opens the bus nets
to slew repair and reroutes the markers' nets, repaired to -78.3 ps setup
and +20.0 ps hold by estimate with 1,722 cells added or resized; its first
route stopped on a pin without an access point (DRT-1231), which the stage
now retries, and its second was ended at 30 % of its first pass to keep
the machine's memory for the sign-off runs.

Flat timing of P12b with T15 (``make check-flat-timing``) fails as before
on paths inside the top: function setup -128.6 ps at SS, hold -27.1 ps at
SS and -22.6 ps at FF, shift hold -15.8 ps and -11.5 ps, and hold through
the tiles' pins -4.5 ps at FF.

7. Bus repeaters of the lookup in the middle rows (P13)
=======================================================

P13 gave the 136 ``disp_src_mask`` and ``disp_src_ready`` bus nets the
repeater rows nearest the middle of the spine, to shorten their stubs to
the north and south tiles, on top of P12b. It read -165.0 ps at global
route before repair, against -112.6 ps for P12b, since those rows are where
the lookup itself stands, and it was stopped there and taken back.

8. Registered cancel union, strong repeaters, layered buses (P14, P14b)
=======================================================================

P12b's worst paths were read on its final database, one path per
endpoint at SS:

=================================  =========  ==========  ======================
Start of the failing paths         Endpoints  Worst       End
=================================  =========  ==========  ======================
load unit's cycle counter          368        -133.4 ps   tile ``disp_src_mask``
register-file read ports           337        -84.6 ps    tile ``rf_rd_data``
load unit's cancel register        74         -76.3 ps    tile ``disp_src_mask``
ready table's broadcast tags       4          -74.1 ps    tile ``disp_src_ready``
a tile's ``grant_mask``            1          -34.2 ps    tile ``remote_mask``
=================================  =========  ==========  ======================

On the worst path the counter's decoder and the union of three cycles'
cancel vectors took 197 ps before the broadcasts' cancel check, and the
last two bus repeaters (BUFx6f, driving 112 fF and 75 fF, most of it the
tiles' pins at 6 to 33 fF each in T15's views) took 74.5 and 212.0 ps.
The trunks between the repeaters ran on M2 (46 ohm/um), 124 um each.

P14 takes three changes from this reading:

- the RTL registers the counter's decoded bit and the union of the cancel
  vectors (design review row DR-18), proven equivalent to the frozen RTL
  by ``tests/equiv/run.sh``; the block bench, coverage and mutants pass on
  it (``signoff run --only lock,design,bench,coverage,mutants``, 3,065 s
  for the mutants, the known survivor on the counters' bit 25);
- bus repeaters are BUFx16f, and the edge ports' input buffers BUFx12f.

P14 was built from synthesis (16,980 cells before placement, 1,934 flops
against 1,926). Its global route read -104.1 ps before repair and -63.3 ps
after (log); the stage then stopped on an edit made to its script while it
ran, so it has no database. P14b takes P14's database after the scan
stitch and adds two more changes:

- each edge port cell's pin that meets its port's wire stands under the
  port, so that the wire runs straight on M7;
- the global router gives the repeater chains that end on the tiles'
  ``disp_src_mask``, ``disp_src_ready`` and ``remote_mask`` pins (1,481
  nets) the clock nets' layers, M4 and up. Tried alone on P12b's
  database (global route without repair), it read -121.5 ps, the worst
  path being a file read input whose buffer was not yet repaired; marking
  all 6,864 bus nets instead read -122.6 ps and put 1,405 tracks of
  overflow on M6, and was not taken.

========================================  ============  ============  ============
Figure at global route                    P12b          P14           P14b
========================================  ============  ============  ============
Setup, before repair                      -112.6 ps     -104.1 ps     -85.8 ps
Setup, repaired                           -54.5 ps      -63.3 ps      -57.6 ps
TNS, repaired                             -1,332.8 ps   -2,611.6 ps   -2,526.3 ps
Hold at FF, repaired                      +9.1 ps       +7.9 ps       -0.4 ps
Overflow                                  1,026         2,068         1,880
Cells (buffers)                           29,197        29,394        29,464
                                          (14,152)      (14,131)      (14,201)
========================================  ============  ============  ============

The stage report of P14b (-54.3 ps) fails 140 endpoints, one path each:
110 are register-file read data into the north row's tiles (worst
-55.4 ps) and 30 the lookup's ``disp_src_mask`` outputs, now from the
counter's decoded bit (worst -30.0 ps). The read data of a north tile
crosses the south tile on M7 from its port (32 fF, 92 ps behind the
port's driving cell) and then the spine from the port buffer to the
tile's pin (23 fF, 48 ps for a BUFx12f and 42 ps of wire); T15's views
ask for it 6.8 ps after the tile's clock pin. The overflow is all at the
south edge on file nets, as before.

P14b's detailed route ended its 13 passes at 386 markers after 1 h 33 min
on eight threads (P12b: 15 after 1 h 15 min), on 124 register-file nets
and the supplies: 312 below y = 10 um (142 of them at y = 6 to 7 um, where
the south tiles' first M6 VSS strap lies, and 129 below y = 3 um, in the
strip between the die's edge and the tiles), 58 at y = 11 to 18 um and 16
scattered over the south tiles, on M2 to M6. The final database reads as follows in
the flow's own report, with T15's views (excerpt
``runs/excerpts/top_p14b_final.txt``, picture
``runs/pictures/top_routed_p14b.png``).

=================================  ==============  ==============
Figure                             P12b            P14b
=================================  ==============  ==============
Router markers                     15              386
Setup at SS                        -133.4 ps       -110.8 ps
TNS at SS                          -25,327.7 ps    -11,745.8 ps
Hold at FF                         -2.2 ps         -2.6 ps
Hold at SS                         +10.0 ps        +17.6 ps
Setup at FF                        +63.5 ps        +38.9 ps
Cells (buffers)                    29,197          29,464
                                   (14,152)        (14,201)
=================================  ==============  ==============

=================================  =========  ==========  ======================
Start of the failing paths, P14b   Endpoints  Worst       End
=================================  =========  ==========  ======================
register-file read ports           236        -111.1 ps   tile ``rf_rd_data``
ready table's cancel union         18         -65.2 ps    tile ``disp_src_ready``
load unit's decoded counter bit    197        -63.4 ps    tile ``disp_src_mask``
ready table's broadcast tags       4          -49.2 ps    tile ``disp_src_ready``
dispatch source tags               2          -25.6 ps    tile ``disp_src_mask``
core reset register                1          -9.7 ps     cancel union register
=================================  =========  ==========  ======================

The lookup's outputs gained about 68 ps (-133.4 to -65.2 ps at their worst,
and TNS fell by half), but still miss after the detailed route, which again
cost some 50 ps against global route. The register-file read data into the
north tiles now lead: the port's wire over the south tile reads 41 fF and
124 ps, and tile 5's clock pin is reached 16.5 ps earlier than in P12b
(228.0 ps against 244.5 ps), which T15's views turn into an earlier
required time.

The whole sign-off run on P14b (``signoff run --record``, ``-j 8``, 1 h 7
min) gave SIGNOFF FAIL with 22 checks passing (excerpt
``runs/excerpts/top_p14b_signoff.txt``).

==========================  ==============================  ==============================
Check                       P12b (T15)                      P14b (T15)
==========================  ==============================  ==============================
Setup at SS                 -133.4 ps, 784 endpoints        -111.1 ps, 458 endpoints
Setup at TT                 \-                              -15.0 ps, 1 endpoint
Hold at FF                  -2.5 ps, 1 endpoint             -2.4 ps, 2 endpoints
Slew over 320 ps at SS      243 pins, worst 431.1 ps        168 pins, worst 416.3 ps
Power, function, TT         113.3 mW                        122.0 mW
IR drop, VDD and VSS        1.13%, 1.13%                    1.69%, 1.39% (pass)
Routing, router markers     15                              386
DRC                         2 markers of M7.S.1             67 markers in 6 rules
LVS                         1 short                         19 shorts
Levels                      OPEN, on the tile's OPEN        FAIL, tile run older than the
                                                            top's RTL change
==========================  ==============================  ==============================

P12b's power and IR are from its rerun of ``power``, ``ir`` and ``levels``
after the tile's run. The tile's whole run was repeated after P14b's
(same figures: -34.0 ps, 15 slew pins, 9.378 mW), and ``signoff run
--only levels`` on the top then reads OPEN on the tile's OPEN. The worst slew is now on the issue counters'
scan-enable pins. The stronger repeaters cost 8.7 mW and half a point of
drop on VDD, still within the top's 2% share. The routing, DRC and LVS
misses are all at the south edge, where the file nets of P14b's route
left their markers.

9. Clock balance, tile rows and fanout (P15)
============================================

P14b's final database was read at its causes, one corner loaded at a
time with sign-off's parasitics:

- The top's registers were clocked after the tiles' registers: P14b's
  tree was balanced on the mean of SS and FF (-2.5 and +10.1 ps, tiles
  against the top's registers, at the placement estimate) and its
  extracted route read -25.7 ps at SS and -8.6 ps at FF; the register
  tree had drifted 19.3 ps later at SS and the tiles' H-tree 3.9 ps
  earlier. The paths into the tiles lost that difference, and the paths
  out of them had room: from the tiles to the top's registers +217.7 ps
  at SS, to the output ports +34.9 ps (``rf_rd_en`` of a north tile),
  from the top into the tiles +68.2 ps of hold at FF, from the inputs
  into the tiles +51.9 ps.
- 356 of the detailed route's 386 markers lay within 3 um of a tile's
  side (the channels and the die's margins) and below y = 18 um, on
  M2 to M6 against the tiles' obstructions and their M6 supply pins:
  the global router had taken the file nets' jogs in the 2 um strip
  under the tiles and down the channels.
- 100 of the 168 slew misses were scan-enable pins at the west end:
  one BUFx24 drove 101 of them (80 to 106 fF of pins, 23 fF of wire) and
  read 440 ps once extracted, where the global route's estimate had
  passed.

P15 takes P14b's database after the edge port cells (``3_5_buffers``)
and changes three things:

- the tiles are balanced to the top's registers at SS alone, with
  23 ps allowed on the tiles' side for the routed register tree's drift
  (``BALANCE_CORNER``, ``BALANCE_ROUTE_ALLOWANCE``); the tree ended with
  the tiles 30.1 ps after the registers at the placement estimate (one
  delay buffer is about 18 ps), and 16.3 ps after at global route;
- M2 to M6 have no global-route capacity in the tile rows, from the
  die's edges to 1.2 um short of the tiles' pin edges (``TILE_ROW_GAP``);
- repair holds every net to 32 loads (``REPAIR_MAX_FANOUT``).

A first global route also gave the 1,752 file port nets double spacing
on M7, to take coupling off their 89 um over a south tile. The router
dropped the rule from 966 of them over six rounds of its extra
iterations (GRT-0273, "to reduce congestion", where the congestion is
its count of no M7 track under the strap pairs) and was stopped after
46 minutes; the rule is not kept.

========================================  ============  ============
Figure at global route                    P14b          P15
========================================  ============  ============
Setup, before repair                      -85.8 ps      -71.8 ps
Setup, repaired (stage's last line)       -57.6 ps      -9.8 ps
Setup, repaired (stage report)            -54.3 ps      -6.1 ps
TNS, repaired (stage report)              -2,156.8 ps   -7.8 ps
Hold at FF, repaired (stage report)       -1.5 ps       +11.2 ps
Overflow                                  1,880         8,566
Cells (buffers)                           29,464        29,543
                                          (14,201)      (14,280)
========================================  ============  ============

The stage report's two failing endpoints are register-file read data
into tiles 5 and 7 (-6.1 and -1.7 ps); the lookup's outputs lead the
passing ones at +2.4 ps. The port net of the worst read data is
estimated at 29.3 fF and 77.1 ps; P14b's extracted route read such a net
at 41 fF and 124 ps, so the estimate on M7 is low by about a third.

The overflow is not gone, and it all lies outside the spine: 5,703
tracks on M7, 1,881 on M5 and 848 on M6, 91 on M4 and 43 on M2. Over
the south tiles 7,529 gcells run over vertically, in 85 columns (M7
under the strap pairs, and M5 inside the tiles' obstructions), and 939
horizontally on the blocked layers in the south strip and the tiles'
lowest 9 um, on 532 file nets; 53 more lie in the gcells just below the
south tiles' pin edge and 14 in the north rows. The router's resource
table gives the cause: it counts 1,719,492 track-gcells on M7, where
7,695 tracks over 445 gcell edges make about 3.42 million and the straps
take 22%; M9, whose only loss is its straps, keeps 68% of its tracks
in the same table. About half of M7 over the tiles is missing from the
router's count, so it spills the file nets onto M5 and M6 over the tiles
and into jogs under them. A global route with M9 as its top layer
counted M7 the same (1,719,492).

P15's detailed route ended its 14 passes at 121 markers in 58 min on
eight threads (P14b: 386 in 1 h 33 min), 94 of them shorts, all in the
tile rows on 33 file nets and the supplies: 56 shorts on M6 with the
south tiles' supply pins, 25 markers on M7, the rest on M2 to M5 and V6.
These are the nets that the global router had put on M5 and M6 over the
tiles. The final database reads as follows in the flow's own report
(excerpt ``runs/excerpts/top_p15_final.txt``, picture
``runs/pictures/top_routed_p15.png``).

=================================  ==============  ==============
Figure                             P14b            P15
=================================  ==============  ==============
Router markers                     386             121
Setup at SS                        -110.8 ps       -66.4 ps
TNS at SS                          -11,745.8 ps    -4,909.0 ps
Hold at FF                         -2.6 ps         -3.7 ps
Hold at SS                         +17.6 ps        +15.9 ps
Setup at FF                        +38.9 ps        +105.7 ps
Slew over 320 ps (flow report)     168 pins        24 pins, worst 337.5 ps
Tiles against the top's registers  -25.7 ps SS     +16.4 ps SS
                                   -8.6 ps FF      +17.1 ps FF
Cells (buffers)                    29,464          29,543
                                   (14,201)        (14,280)
=================================  ==============  ==============

=================================  =========  ==========  ======================
Start of the failing paths, P15    Endpoints  Worst       End
=================================  =========  ==========  ======================
load unit's decoded counter bit    190        -66.4 ps    tile ``disp_src_mask``
dispatch source tags               6          -66.1 ps    tile ``disp_src_ready``
core reset register                21         -30.7 ps    ready table registers
ready table's cancel union         10         -30.8 ps    tile ``disp_src_mask``
ready table's broadcast tags       3          -29.8 ps    tile ``disp_src_mask``
register-file read ports           2          -9.3 ps     tile ``rf_rd_data``
=================================  =========  ==========  ======================

The read data into the north tiles, P14b's worst class (236 endpoints,
-111.1 ps), is down to two endpoints at -9.3 ps: the tiles' registers
are now clocked 16.4 ps after the top's at SS instead of 25.7 ps before.
The lookup's outputs to the west columns (tiles 0 and 4) lead; they
passed at global route (+2.4 ps) and lost some 69 ps to the detailed
route and extraction. The balance overshot by about 16 ps at SS: the
register tree drifted 13.7 ps from the placement estimate to the
extracted route this time, against 23.2 ps in P14b.

The whole sign-off run on P15 (``signoff run --record``, ``-j 8``, 63 min)
gave SIGNOFF OPEN with 22 checks passing (excerpt
``runs/excerpts/top_p15_signoff.txt``).

==========================  ==============================  ==============================
Check                       P14b (T15)                      P15 (T15)
==========================  ==============================  ==============================
Setup at SS                 -111.1 ps, 458 endpoints        -66.4 ps, 232 endpoints
                            (TNS 11.82 ns)                  (TNS 4.91 ns)
Setup at TT                 -15.0 ps, 1 endpoint            +64.5 ps
Hold at FF                  -2.4 ps, 2 endpoints            -3.7 ps, 4 endpoints
Slew over 320 ps at SS      168 pins, worst 416.3 ps        27 pins, worst 337.5 ps
Capacitance                 pass                            1 pin, 25.1 fF against 23.0
Power, function, TT         122.0 mW                        119.9 mW
IR drop                     1.69% (pass)                    1.71% (pass)
Routing, router markers     386                             121 (sign-off counts 168)
DRC                         67 markers in 6 rules           9 markers in 2 rules
LVS                         19 shorts                       2 shorts
Levels                      OPEN, on the tile's OPEN        OPEN, on the tile's OPEN
==========================  ==============================  ==============================

Flat timing on P15 with T15 (``scripts/flat_timing.sh``) reads function
setup -88.1 ps at SS, on a path through a tile's pins, and hold -7.6 ps
at FF (+1.3 ps through the tiles' pins) and +6.8 ps at SS; shift hold
-3.7 ps at FF. P14b with T15 read hold -32.7 ps at FF and -27.6 ps at SS,
inside the top.

10. Routed ECO on P15 (P15E)
============================

The routed ECO (``flow/eider_rs/eco.tcl``) repairs slew, setup and hold on
P15's extracted wires, legalizes only the cells that it adds or resizes,
and routes again the nets of those cells and the nets with router
markers. Its first run stopped in the third pass of its detailed route
with DRT-0206 (pins not visited) on nets of cells whose pins the setup
repair had swapped (18 swaps): a pin swap moves nets between the pins of
a cell that keeps its place, so their kept wires no longer reach their
pins. The repair now swaps no pins. The second run (P15E) estimated
-8.9 ps of setup and +20.0 ps of hold after repair, with 400 buffers
for slew, 34 for setup and 284 for hold (774 cells new or resized, 1,525
nets routed again, 33 of them for markers). Its detailed route ended its
14 passes at 105 markers (12,277 after the first), in 45 min on eight
threads for the whole stage.

=================================  ==============  ==============
Figure, flow report                P15             P15E
=================================  ==============  ==============
Router markers                     121             105
Setup at SS                        -66.4 ps        -46.6 ps
TNS at SS                          -4,909.0 ps     -2,579.9 ps
Hold at FF                         -3.7 ps         +7.6 ps
Hold at SS                         +15.9 ps        +27.7 ps
Setup at FF                        +105.7 ps       +106.0 ps
Slew over 320 ps                   24 pins         1 pin, 323.2 ps
Cells (buffers)                    29,543          30,261
                                   (14,280)        (14,998)
=================================  ==============  ==============

All 105 markers lie in the tile rows, on 30 file nets and the supplies
(81 shorts, 47 of the markers on M6): the ECO routed the marker nets
again on the same kind of guides. Of the 167 failing endpoints, 161 are
the lookup's ``disp_src_mask`` outputs to tile 4 behind the load unit's
decoded counter bit (-46.6 ps); the others are one read data input
(-9.9 ps), one dispatch source tag and four cancel-union paths (-8.4 and
-8.0 ps). The eight ``cycle_bit`` registers stand at x = 395 to 402 um,
east of the spine's centre (246 um) beside the load pipes, and the
cancel union's at x = 323 to 350 um, while tile 4's pins lie west of
118 um.

P15E is not taken. Its whole sign-off run was begun and stopped once its
LVS had read 718 of 33,165 nets open (and 3 shorts): the 718 nets that
the repair's 718 new buffers drive have neither wires nor guides in
P15E's database. The ECO creates them before it starts the incremental
global route, which it starts after the repair because on the tile an
earlier start stopped the repair (GRT-0703); the incremental router then
takes up only nets that it knows, gives these no guides, and the
detailed route skips them without a message. The flow report's figures
above therefore leave out the wires of those nets, and the ECO stays off
(TOP_ECO = 0). Flat timing on P15E (setup -86.8 ps, hold +2.0 ps at FF)
has the same gap.

11. Open after P15E
===================

- The lookup's outputs to tile 4 (-46.6 ps in P15E) start at the load
  unit's ``cycle_bit`` registers, some 280 um east of tile 4's pins. A
  placement region for those registers and the cancel union at the
  spine's centre, beside the ready table, is the next step, judged at
  global route; the bits could also be duplicated for each half of the
  spine, which changes the RTL.
- The global router counts about half of M7's tracks (section 9), so it
  still puts some file nets on M5 and M6 over the tiles and jogs others
  under them; P15's 121 markers, 2 LVS shorts and 9 DRC markers are on
  those nets. A gcell grid that the strap pitch divides (5.4 um is nine
  gcells of 0.6 um, so that a strap pair covers two whole columns) or
  port pins kept off the columns that the router counts empty are the
  next things to try, judged at global route by the overflow on M5 and
  M6 over the tiles.
- The lookup's outputs passed at global route in P15 (+2.4 ps) and lost
  some 69 ps to the detailed route and extraction. The estimate of M7 is
  low by about a third on long nets (29.3 fF estimated against 41 fF
  extracted on a read data port net in P14b); the layer's estimate from
  the extracted wires would let repair see it.
- The balance overshot by about 16 ps at SS (the tiles' registers after
  the top's); the allowance came from P14b's drift, and P15's was 13.7 ps.
- The routed ECO leaves the nets of its new cells unrouted (P15E: 718
  nets open); the incremental global route has to know them, by a start
  ahead of the repair or by routing them globally afterwards, before its
  result can be read. It also left the tile rows' markers as it found
  them (105), since it routed their nets again on the same guides.

12. The router's count over the tiles, the ECO's new nets and the lookup's region (P15G to P17)
===============================================================================================

The router's count of M7 over the tiles was read at its cause on P15's
clock-tree database, with global routes of the same netlist and
settings in scratch sessions (``global_route -congestion_iterations 0
-verbose``), changing one thing at a time:

=========================================  ============  ============
Routing resources, track-gcells            M6            M7
=========================================  ============  ============
T15's abstract (P15)                       1,166,597     1,719,492
M7 straps taken out                        1,166,597     2,100,426
Tiles taken out                            3,262,621     2,693,117
Tile abstract without its M6 obstruction   1,950,449     2,693,117
=========================================  ============  ============

With every signal net but 50 taken out, the gcells over the tiles
read 5 of their 9 M7 tracks used, and those over the spine none, straps
aside: the router takes the tiles' M6 obstruction as blocking five of
the nine M7 tracks of every gcell above it. Without it M7 keeps all
that the straps leave (they take 21%).

The flow (``corners.tcl``, ``tile_router_master`` and
``tiles_for_router``) therefore gives the global router a copy of the
tile's abstract without the M6 obstruction: the tiles take the copy's
master while the router builds its grid and take their own back before
any timing, and M6 gets no capacity over each tile instead (an
adjustment of 1.0 over the tile). The copy has the tile's views of each
corner under its own name, since the timer compares the two masters'
arcs when one is swapped for the other (it crashed on a master without
them), and the copy is read before the pin access, which must know both
masters. The swaps leave the tiles' nets marked for new estimates,
which the incremental repair refuses (EST-0104) until an estimate from
the placement clears them. The routed ECO uses the copy in its
incremental route too.

The routed ECO's open nets (section 10) were read the same way: on
P15's routed database, a net that a scratch session made before
``global_route -start_incremental`` got no guides although its pins
were connected again inside the incremental route, and a net made inside
it got three. The ECO now makes each net that the repair created again
inside the incremental route, under its own name, with its pins moved to
it, and stops with an error if any net of two pins or more is left with
neither wires nor guides before the detailed route, or without wires
after it (``flow/eider_rs/nets.tcl``). ``tests/cases/eco_unwired_fails.sh``
runs that guard on a final database and on a copy with one net's wires
and guides taken away: on P15E2's database it finds none and then that
net alone, and on P15E's it fails on the 718 nets.

Results, each from P15's placement or from this flow's placement
(P16, P17), with the flow's stage reports:

- P15G takes P15's clock-tree database and routes it globally on the
  router's copy: no overflow (P15: 8,566, all in the tile rows); setup
  -78.3 ps before repair and +2.4 ps after (stage report, TNS 0, hold
  +17.0 ps at FF), where P15 read -71.8 and -6.1 ps. Its detailed route
  fell faster than P15's (99 markers after ten passes against 547) but
  its eleventh pass had worked 30 minutes on one spot when the run was
  stopped, after 92 minutes on eight threads shared with P17's route.
- P15E2 runs the routed ECO, with its new nets made again, on P15's
  route: 718 nets made again, 106 router markers, setup -58.4 ps and hold
  +13.6 ps at FF by the flow's report. Sign-off on it (``--only
  lvs,routing,electrical,slack``): LVS finds no open net (P15E: 718) and
  3 shorts; setup -58.4 ps at SS over 196 endpoints, every hold item
  passes, 1 slew pin at 323.9 ps, and the routing check's short markers
  (8 on M5, 51 on M6, 14 on M7) are P15's file nets in the tile rows, whose guides came from
  P15's global route.
- P16 places the design with this flow and the lookup's region: at
  global route -85.6 ps before repair and -68.0 ps after (TNS -5,427.6
  ps). Its worst path starts at a cycle bit in the region and runs out
  through four wire buffers to the load unit's inverter behind it, which
  stayed at the east end with the load unit, and back to the ready
  table.
- P17 puts the inverters and buffers that the region's flops drive into
  the region too (8 inverters): after the clock tree +7.4 ps (P15
  +0.6, P16 -8.4); at global route -40.5 ps before repair (TNS -575.2
  ps) and +0.8 ps after (hold +11.0 ps at FF), with no overflow. Its
  detailed route reached **0 markers** in 14 passes (45,211, 9,194,
  8,444, 1,546, 484, 255, 127, 122, 121, 103, 54, 4, 4, 0) in 58 min on
  eight threads, the first clean route of the top. The final database
  reads setup -82.2 ps at SS (TNS -6,046.5 ps), hold -1.0 ps at FF and
  +11.0 ps at SS, setup +148.1 ps at FF, 29,687 cells (14,419 buffers),
  SLVT 12.5%.

P17's misses start at the lookup's launching flops: the 24 flops of the
region hang on two leaf buffers of the register tree, 8 on one that
reaches them at 418 ps at SS and 16 on one at 468 ps, and the later
leaf's flops lead (cancel union bit 14 to tile 4's ``disp_src_mask``,
-82.2 ps, with the tile's clock pin at 220.1 ps). The routed ECO now
moves them all to the earlier leaf when ``LOOKUP_EARLY_LEAF`` is 1, and
routes both leaf nets again (``flow/eider_rs/eco.tcl``).

13. P17 signed off, and the routed ECO on it (P17C)
===================================================

P17's final database is the top's this time: its whole sign-off run
(``signoff run signoff/eider_rs.toml --record -j 10``) is given in
``runs/excerpts/top_p17_signoff.txt`` and summed up in the README. LVS
passes (no short, no open) and the router left no marker.

The routed ECO with the launch-clock move (P17C, ``TOP_ECO=1
LOOKUP_EARLY_LEAF=1``) moved 16 of the 24 flops to the earlier leaf net
(417.3 ps at SS); its repair estimated +2.1 ps of setup on 29 endpoints
and +20.0 ps of hold (681 cells new or resized, 278 hold buffers, 1,352
nets routed again, 639 of them made again). Its detailed route fell to
592 markers in four passes and then stopped on a pin without an access
point (DRT-1231, the scan enable of a ready-table flop); the ECO routed
the 23 nets around it again and began the route anew, which read 53,845
markers after its first pass. P17C could not end before this record
was due, so P17 was signed off instead, and P17C was stopped (at low
priority, with 12 GB) after the sign-off's mutant compile had been killed
for lack of memory; it has no final database. The ECO without the move
(P17E) had been stopped in its detailed route earlier, to give P17C the
cores.

P17's whole sign-off run (52 min on ten cores) gave SIGNOFF FAIL with 21
checks passing:

==========================  ==============================  ==============================
Check                       P15 (T15)                       P17 (T15)
==========================  ==============================  ==============================
Setup at SS                 -66.4 ps, 232 endpoints         -82.2 ps, 225 endpoints
                            (TNS 4.91 ns)                   (TNS 6.05 ns)
Setup at TT, FF             +64.5 ps, +105.9 ps             +111.2 ps, +148.3 ps
Hold at FF                  -3.7 ps, 4 endpoints            -1.1 ps, 1 endpoint
Hold at SS                  +15.9 ps                        +10.9 ps
Slew over 320 ps at SS      27 pins, worst 337.5 ps         26 pins, worst 327.8 ps
Capacitance, port buffers   1 pin over                      pass; 1 port unbuffered
Power, function, TT         119.9 mW                        119.5 mW
IR drop                     1.71% / 1.41% (pass)            1.76% / 1.55% (pass)
Routing check               26 shorts, 10 items fail        0 violations, shorts, opens
DRC                         9 markers in 2 rules            0
LVS                         2 shorts                        0 shorts, 0 opens
Mutants                     pass                            compile killed (memory);
                                                            pass in a run of its own
Levels                      OPEN, on the tile's OPEN        OPEN, on the tile's OPEN
==========================  ==============================  ==============================

Routing, DRC and LVS passed every item but the one that reports a
pending row under which nothing fails: their rows, written for P15, were
removed after the run. The mutant check, run on its own right after
(``--only mutants``, 36 min), passed both items, with the known survivor
on the issue counters' bit 25 among its notes. The one unbuffered port (``rf_rd_data[194]``)
is new in P17 and has not yet been read at its cause. Flat timing on P17 with T15 reads
function setup -89.3 ps at SS (through a tile's pins), hold -10.6 ps at
FF (+6.4 ps through the tiles' pins) and +3.2 ps at SS, and shift hold
-1.1 ps at FF.

14. Open
========

- Top setup, -82.2 ps: the lookup's launching flops take the earlier
  leaf clock in the routed ECO (P17C), whose detailed route has to end:
  its restart after DRT-1231 began from 53,845 markers. Clearing the
  access-point net's neighbours before the route, or building the
  register tree so that the lookup's flops share one leaf, would avoid
  the restart.
- Top hold (-1.1 ps at FF, one rename input), slew (26 ready-table and
  bus pins, 7.8 ps over at most) and the unbuffered port: the routed ECO
  repairs the first two (P15E2: hold +13.6 ps, one slew pin).
- Flat timing and the tile's setup and slew, unchanged in this round.
