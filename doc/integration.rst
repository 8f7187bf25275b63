============================
Eider-RS integration notes
============================

Eider-RS is delivered as one hardened block, ``eider_rs``. It contains eight
copies of the hardened issue-port tile ``eider_tile`` and the top logic in the
spine between them, and it is placed in the chip as a single macro. Its
behaviour and ports are given in the Eider-RS interface and register map, its
structure in the Eider-RS block specification, and its layout in the
Eider-RS floorplan, clocks and power grid.

The figures below come from the last full layout of each level, run P18E
for the top (P18's route repaired by the routed ECO) and run T16 for the
tile (Eider-RS run table), and from the
whole sign-off run on each; where a figure was measured only on an
earlier top, run P12b, P14b, P15 or P17, it says so. These runs keep the
floorplan, pins and bumps of run P10, so figures counted on P10's database
hold for them. Neither level is signed off, and section 10 lists what is
still open.

1. Views
========

Both levels are handed over with the views below. The chip needs only those of
``eider_rs``, in which the tile's layout is merged. The tile's views serve a
flat timing run across both levels.

=========  ===================================================================
View       Contents
=========  ===================================================================
GDS        final layout of ``eider_rs`` with the tiles merged, and of
           ``eider_tile`` alone
LEF        abstract with signal pins on M6 and M7, the supply grid as the
           shapes of the VDD and VSS pins, and obstructions over M1 to M9
Liberty    one file for each corner of the kit's libraries: SS (0.63 V,
           100 °C), TT (0.70 V, 25 °C) and FF (0.77 V, 0 °C)
Netlist    gate-level Verilog of the final layout, with each tile as an
           instance of ``eider_tile``
SPEF       parasitics extracted from the final layout of each level
SDC        one set for each mode, ``func`` and ``shift``
=========  ===================================================================

1.1 Hand-off folder
-------------------

``make`` without a target builds both levels from the committed files and
copies their views into ``build/handoff``. There ``manifest.txt`` lists each
view with its level, kind, corner or mode, size and MD5. It is written only
when every view of both levels is present and the folder holds no other file.

The folder holds the files below for each level, where ``LEVEL`` is
``eider_tile`` or ``eider_rs``.

======================  =======  ===================  =========================
File                    View     One for each         Source
======================  =======  ===================  =========================
``LEVEL.gds``           GDS      level                final layout, with the
                                                      tile's layout in each
                                                      tile of ``eider_rs``
``LEVEL.lef``           LEF      level                final database, with
                                                      every layer in use
                                                      obstructed over the
                                                      outline
``LEVEL_PVT.lib``       Liberty  SS, TT, FF           final database and SPEF,
                                                      one corner a session,
                                                      constraints without port
                                                      drivers
``LEVEL.v``             Netlist  level                final database, without
                                                      fill and tap cells
``LEVEL_CORNER.spef``   SPEF     slow, typical, fast  extraction of the final
                                                      layout
``LEVEL_MODE.sdc``      SDC      func, shift          the mode's constraints as
                                                      read on the final layout
                                                      with all three corners
======================  =======  ===================  =========================

The views of ``eider_rs`` are timed on the tile's view of the same corner.
The three SPEF files of a level hold the same extraction, because the kit has
one set of extraction rules. Each SDC file names the register from whose
clock arrival the port budgets count, as picked on the final layout.

The Liberty views are timed as the flow times the block, with ``scan_en``
free. The top's constraints leave ``scan_en`` untimed in that case, so
``eider_rs`` has no arc on it, while ``eider_tile`` has its setup and hold
checks.

2. Outline and pins
===================

2.1 Outline
-----------

The outlines of both levels are given below, in um. The core of the top
stands 2.16 um inside its die on every side.

==========  ====================  =========  ===================================
Level       Die (W x H)           Area um2   Notes
==========  ====================  =========  ===================================
eider_rs    492.480 x 254.340     125,257    core 488.16 x 250.02, spine
                                             83.70 um high between the rows
eider_tile  115.560 x 83.160      9,610      core 113.40 x 81.00
==========  ====================  =========  ===================================

The tiles stand in two rows of four, with 8.64 um channels and a step of
124.2 um. Their lower-left corners and orientations in the top are listed
below. The north row is mirrored about the x axis, so that every tile turns
its pin edge to the spine.

========  ===========  ==============  ==============================
Tiles     Orientation  y of the row    x of the tiles
========  ===========  ==============  ==============================
0 to 3    R0           2.160           2.160, 126.360, 250.560,
                                       374.760
4 to 7    MX           169.020         the same, tile ``t`` above
                                       tile ``t - 4``
========  ===========  ==============  ==============================

2.2 Signal pins
---------------

Every signal pin is 0.032 x 0.069 um, and neighbouring pins on one edge are
at least 0.128 um (two tracks) apart. The pins are grouped by edge as below,
counted on the final database of run P10. Coordinates are in um from the
die's lower-left corner.

=====  =====  =====  ==============================  =========================
Edge   Layer  Pins   Ports                           Span
=====  =====  =====  ==============================  =========================
North  M7     2      ``clk``, ``rst_n``              x = 246.2 to 247.3
North  M7     294    ``rn_disp_*``,                  x = 176.4 to 315.4
                     ``rn_credit_return``
South  M7     1,752  ``rf_rd_en``, ``rf_rd_addr``,   under the tile column
                     ``rf_rd_data``, ``rf_wr_*``     that each field serves
East   M6     148    ``ld_*``                        y = 117.6 to 136.4
West   M6     115    ``s_axi_*``, ``aclk``,          y = 85.3 to 168.9
                     ``scan_*``
=====  =====  =====  ==============================  =========================

Field ``t`` of every register-file bus belongs to tile ``t``, and tiles
``t`` and ``t + 4`` share column ``t mod 4``. Each column's 438 file ports
lie in ten equal groups along the south edge under that column, in the order
of the tile pins that they serve, and keep off the top's M7 strap pairs. The
rename ports lie in ten groups over 160 um at the centre of the north edge.
The east and west pins stay within the spine's height, because M6 is blocked
over the tiles.

The tile's own 1,542 signal pins all lie on its spine edge, half on M3 and
half on M5, and its supply pins are its M6 straps. They matter only to a flat
timing run.

3. Clocks
=========

The block has two clock inputs, listed below.

==========  ==========  ==========  ========================================
Clock       Function    Shift       Source
==========  ==========  ==========  ========================================
``clk``     1176 ps     10 ns       core clock
``aclk``    2352 ps     10 ns       ``clk`` divided by two outside the
                                    block, rising edges aligned
==========  ==========  ==========  ========================================

The block times the paths between ``clk`` and ``aclk`` as synchronous
single-cycle paths, with 35 ps of setup and 8 ps of hold uncertainty. The
chip must therefore balance both clocks as one tree, with their rising edges
aligned at the pins, and any skew between the two pins beyond that
uncertainty is the chip's to close. Transfers between edges of opposite sense
carry 55 ps of setup uncertainty for the duty cycle. In shift both clocks run
at 100 MHz.

The block's timing views include its internal clock latency in every port
arc, so the chip's tree treats the two clock pins as ordinary sinks. The mean
arrival from each pin at the block's registers, as read by the sign-off of
run P10, is listed below.

==========  ==========  ==========  ==========
Clock       SS          TT          FF
==========  ==========  ==========  ==========
``clk``     457.7 ps    345.5 ps    284.2 ps
``aclk``    459.5 ps    332.8 ps    259.8 ps
==========  ==========  ==========  ==========

4. Port budgets
===============

Port budgets count from the mean clock arrival at the block's registers. The
delays allowed outside the block in each mode are listed below. Minimum
delays are 0 in both modes, inputs are driven by a ``BUFx4_ASAP7_75t_R``,
outputs drive 5 fF, and the transition limit is 320 ps.

=====================================  ====  =====  ============  ==========
Ports                                  Dir   Clock  Function      Shift
=====================================  ====  =====  ============  ==========
``rn_disp_*``                          in    clk    530 ps        3.0 ns
``rn_credit_return``                   out   clk    530 ps        3.0 ns
``rst_n``                              in    clk    530 ps        3.0 ns
``rf_rd_en``, ``rf_rd_addr``           out   clk    765 ps        3.0 ns
``rf_rd_data``                         in    clk    765 ps        3.0 ns
``rf_wr_*``                            out   clk    470 ps        3.0 ns
``ld_*``                               in    clk    590 ps        3.0 ns
``s_axi_*``, with ``s_axi_aresetn``    both  aclk   941 ps (40%)  3.0 ns
``scan_in[5:0]``, ``scan_out[5:0]``    both  clk    352.8 ps      3.0 ns
                                                    (30%)
``scan_in[6]``, ``scan_out[6]``        both  aclk   352.8 ps      3.0 ns
=====================================  ====  =====  ============  ==========

``scan_en`` is a constant in each mode, 0 in function and 1 in shift, and is
timed in neither. The constraints define no capture mode, so the chip must
time the change of ``scan_en`` between shift and capture itself.

5. Resets
=========

Both resets are synchronous and active low, as listed below.

===================  =====  ==============  ==================================
Reset                Clock  Minimum length  Scope
===================  =====  ==============  ==================================
``rst_n``            clk    8 clk cycles    every ``clk`` register, including
                                            the tiles, ``ISSUE_EN`` and the
                                            issue counts
``s_axi_aresetn``    aclk   2 aclk cycles   the AXI slave alone
===================  =====  ==============  ==================================

The two may be asserted together, in either order and at any point of an AXI
transfer. ``rst_n`` is registered in the top and again in each tile, and is
sequenced against the AXI port so that no transfer reaches logic in reset
(Eider-RS interface and register map, section 10.1). After a core reset each
tile returns ``ENTRIES`` credits, one a cycle from cycle ``e+3``, where cycle
``e`` starts at the first edge that samples ``rst_n`` high. ``ENTRIES`` is 12.

6. Neighbours
=============

Rename must keep the rules of the Eider-RS interface and register map,
section 4. In brief, it sends an
op to a port only while it holds a credit for that port, holds its credit
counters at zero while ``rst_n`` is low, names a destination only when the tag
is free, keeps the destinations of one group distinct, and names as a source
only a tag whose producer is older or that holds a value since the reset. The
block's behaviour is not defined when one of these rules is broken.

The data cache must keep the load rules of section 6.1 of the same document,
and the register file the read and write timing of sections 5.2 and 5.3.

7. Scan
=======

The block has seven scan chains, listed below with their lengths, which are
also the shifts that a load takes. They hold all 28,535 flops of the block,
3,325 in each tile and 1,935 in the top.

=======  ======================================  ===========================
Chain    Path                                    Flops
=======  ======================================  ===========================
0 to 2   ``scan_in[c]``, chain ``c`` of tiles    6,648 each, 831 a tile
         0 to 7 in order, ``scan_out[c]``
3        the same for chain 3                    6,656, 832 a tile
4, 5     the top's ``clk`` registers             811 each
6        the top's ``aclk`` registers            313
=======  ======================================  ===========================

Each tile chain begins with its 77 falling-edge flops and ends with its
rising-edge flops, so the chains through the tiles hold 616 falling-edge flops
each. Between two tiles, each of chains 0 to 3 passes a lock-up latch of the
top (28 in all), which is transparent while ``clk`` is low. It holds the bit
of one tile's last flop through the high phase, so the next tile's first flop
takes that bit at the falling edge one cycle later. A lock-up latch adds no
shift. The chains of the top hold rising-edge flops only.

In shift mode ``scan_en`` is held at 1, both clocks run at 10 ns and every clock
gate is open. Every chain shifts one place a cycle, so one load of the longest
chain takes 6,656 shifts, or 66.6 us. In function ``scan_en`` must be held at
0. The shift simulation of the final netlists of P18E and T16 passes on all
seven chains.

The function mode's constraints cut every path into a tile's ``scan_in`` and
into a lock-up latch's D pin, because in function mode neither can reach a
register. A tile's ``scan_in`` reaches only the scan input of its chain's first
flop, which ``scan_en`` deselects, and a latch's Q reaches only the next tile's
``scan_in``. ``scripts/check_scan_false_path.tcl`` proves this on the final
databases of both levels. A chip that changes ``scan_en`` within a function
cycle, or reuses the scan ports, breaks this exception.

8. Power
========

8.1 Supplies and bumps
----------------------

The block has one supply, VDD at 0.70 V (typical), and its ground VSS. The
chip reaches both only through the block's M9 straps, under bumps on a 50 um
checkerboard that alternates VDD and VSS. The M9 straps run north to south,
2.0 um wide, and alternate between the nets every 6.25 um, so every 25 um
bump covers two straps of its own net. The lattice is listed below.

=====================  ====================================================
Item                   Value
=====================  ====================================================
Bump pad               25 um, kept inside the die
Pitch                  50 um in x and y
Columns                10, at x = 21.24 to 471.24 um
Rows                   4, at y = 52.17 to 202.17 um
Bumps                  40, 20 VDD and 20 VSS
Lower-left bump        VSS at (21.24, 52.17) um
M9 straps              39 a net, y = 7.66 to 249.66 um
=====================  ====================================================

The flow writes the centre and net of each bump to ``bumps.csv`` in the top's
build folder. The chip must connect every bump. The LEF gives VDD and VSS as
pins whose shapes are the whole grid from M1 to M9, but the block is fed
only at its M9 straps.

8.2 Power and current
---------------------

Power is measured by the top's sign-off on the sustained workload at TT and
850 MHz (run P18E, each tile counted at its own run's power, T16). The
current per bump assumes that every bump carries an equal share.

===================================  ====================
Figure                               Value
===================================  ====================
Block, function                      121.2 mW
The eight tiles                      75.0 mW (9.379 mW each)
The top's own cells                  46.2 mW
Current at 0.70 V                    173 mA
Current per bump, measured power     8.7 mA
Current per bump, 1.25 x power       10.8 mA
Block, shift                         31.8 mW
===================================  ====================

8.3 Static IR drop
------------------

The block's IR budget of 3% at 1.25 times its power covers the drop from its
M9 straps to its cells, so the bumps and the package are outside it. The top
has a 2% share at the measured power and the tile 0.4%. The sign-off drops of
the two levels in function mode are given below.

=====  ====  =====================  =====================  =====  =======
Level  Run   VDD                    VSS                    Limit  Verdict
=====  ====  =====================  =====================  =====  =======
Top    P18E  1.64% (11.5 mV)        1.51% (10.6 mV)        2.0%   pass
Tile   T16   0.33% (2.3 mV)         0.37% (2.6 mV)         0.4%   pass
=====  ====  =====================  =====================  =====  =======

The north and south edges' port cells stand in sixteen rows, which took the
top's drop from P10's 2.22% to 1.13% in P12b; P14b's stronger bus
repeaters raised it to 1.69%, P17 read 1.76%, and P18E reads the figure
above. At 1.25 times the power of each mode, the drops of both levels of
P18E and T16 sum to 2.46% on VDD and 2.35% on VSS in function mode, and to
0.40% in shift mode, within the 3% budget.

9. Routing layers
=================

The layers are used by the two levels as listed below.

=========  ==================================  ==================================
Layers     Tile                                Top
=========  ==================================  ==================================
M1         supply rails                        supply rails
M2 to M6   signals and supply, signal pins on  signals and supply in the spine,
           M3 and M5, supply pins on M6        none over the tiles, east and
                                               west pins on M6
M7         none                                signals north to south, north
                                               and south pins, supply straps
M8, M9     none                                supply only
=========  ==================================  ==================================

The block uses all layers from M1 to M9 over its whole area, and its LEF
obstructs M1 to M9 over the whole outline, so no chip wire may cross it. The
chip reaches the block only at the edge pins and, above M9, at the bumps.

10. Status and open items
=========================

Neither level has passed sign-off. The tile's whole run (T16) is SIGNOFF
OPEN with slack and electrical open. The top's whole run (P18E) gave
SIGNOFF FAIL with 23 checks passing. Its routing, LVS and clock checks
failed only on pending rows left from P18, under which nothing failed.
Those rows were then removed, and the three checks passed in a run of
their own. Slack, levels (on the tile's OPEN) and
goals are open. The views of run P18E therefore serve for planning only.

The figures of these notes that still rest on estimates are listed below.

==============================  =============================================
Figure                          Basis
==============================  =============================================
Power of the tiles in P18E      each tile at the power of its own run (T16)
                                on the workload, not at the activity the top
                                gives it
Current per bump                power over the bump count, with an equal
                                share for every bump, no per-bump analysis
==============================  =============================================

The items below are open, each with the run that measured it.

=========================  =====  =============================================
Item                       Run    Figure
=========================  =====  =============================================
Top setup                  P18E   -35.5 ps at SS over 34 endpoints: the
                                  registered core reset's fanout tree into the
                                  ready table, and the dispatch sources into
                                  tiles 4 and 0; TT and FF pass
Flat timing, both levels   P18E,  setup -39.6 ps at SS; in function mode hold
                           T16    -1.7 ps at FF on the input
                                  ``rn_disp_opcode[6]``, whose delay the flat
                                  run counts from the mean arrival of every
                                  register, the tiles' included
Tile setup and slew        T16    -34.0 ps at SS, the ``grant_mask`` output
                                  budget missed by 10.9 ps, 15 pins over the
                                  slew limit, worst 356.0 ps
Sustained workload         P18E   3.883 ops per cycle against 4.0 (bench)
Release                    \-     no clean-checkout sign-off of both levels
=========================  =====  =============================================

The top's routing, LVS, hold, slew, clock slew, capacitance and port
buffers pass in P18E. The routed ECO, which repairs setup, hold and slew
on the extracted wires, stalled in its detailed route on T15 (T15E2) and
has not been run on T16.
