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
======================================================

P13 gave the 136 ``disp_src_mask`` and ``disp_src_ready`` bus nets the
repeater rows nearest the middle of the spine, to shorten their stubs to
the north and south tiles, on top of P12b. It read -165.0 ps at global
route before repair, against -112.6 ps for P12b, since those rows are where
the lookup itself stands, and it was stopped there and taken back.

8. Open
=======

- The ready lookup cannot reach the end columns within its cycle. The two
  placement changes of this record (P12a, P13) made it worse, and T15's
  views take another 22 ps from it. Moving the lookup's last stage into
  each tile row, or registering its outputs at the tiles, is an RTL change
  on this evidence, to be reviewed first.
- Hold margin of 20 ps doubled the hold buffers. It left one endpoint at
  -2.5 ps in the top alone, but flat timing still misses by 22.6 ps at FF
  on the rename inputs' registers, which the top's tree clocks late.
- The bus repeaters' inputs miss the slew limit at SS. The routed ECO
  repairs them once its route finishes; a second repeater per tile step on
  the longest trunks is the change ahead of routing.
- Seven register-file nets still touch the tiles' M6 supply 6 um from the
  south edge. The routed ECO reroutes them.
- The routed ECO did not finish on P12b.
