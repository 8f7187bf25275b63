===================================
Scan-shift power and static IR drop
===================================

Eider-RS must keep its static IR drop within 3% of the 0.70 V supply on
each rail at 1.25 times the power of each mode, counting the tile's drop
and the top's drop together. Sign-off judges each level in function mode
on the sustained workload. Scan shift runs both clocks at 100 MHz and
toggles every chain on each shift clock, so its current is spread over
the flops and clock trees instead of the datapath. This record gives the
shift-mode power and drop of both levels on the final databases (tile T7,
top P8), the function-mode figures of the same databases, and the budget
check over both modes.

Both modes meet the budget. The worst sum is function mode on VDD, at
2.28% of the supply, with 0.72% of margin. Shift mode sums to at most
0.39%.

1. Shift activity
=================

Sign-off takes its activity from the bench's workload run, in which
``scan_en`` is held at 0 and the scan ports exist only in the netlist, so
it has no setting that gives shift activity. ``scripts/shift_power.py``
simulates shift on the final netlist in Icarus instead. The kit's flop
models are copied with a random start state in every flop, so the chains
hold random data from the first cycle, as after a load, and no fill of
7,750 shifts is needed at the top. The bench holds the inputs listed
below for the whole run.

===================================  ==========================================
Input                                Value
===================================  ==========================================
``scan_en``                          1
``rst_n``, ``s_axi_aresetn``         1 (inactive)
``clk``, ``aclk``                    10 ns, both
``scan_in``                          a new random word after every rising edge
Other inputs                         0
===================================  ==========================================

After 8 cycles the nets of the netlist are dumped for 200 cycles (2 us).
The top is simulated with the eight tiles' whole netlists, but only its
own nets are dumped, since each tile counts with the tile's own shift run,
as sign-off counts it in function mode. Each net's toggle density and duty
over the window go onto every pin of the net in OpenSTA, with the TT
Liberty files, the typical SPEF of the final database and the shift SDC.
The tile's view is read without its timing arcs at the top, because
OpenSTA carries activity only through combinational arcs and would leave
everything behind the tiles' outputs at zero. Random fill is the worst
case for shift, since ATPG patterns with adjacent or constant fill toggle
fewer flops.

2. Power
========

The power of each level and mode is listed below, at TT. Function figures
are sign-off's, on the sustained workload at 850 MHz. The top's figures
include eight tiles at their own run's power.

======  ========  ============  ============  ==========  ==========
Level   Mode      Total mW      Cells mW      Tiles mW    Annotated
======  ========  ============  ============  ==========  ==========
Tile    function  9.178         9.178         \-          100%
Tile    shift     3.040         3.040         \-          99.8%
Top     function  118.540       45.113        73.426      100%
Top     shift     31.224        6.904         24.320      99.98%
======  ========  ============  ============  ==========  ==========

In shift the tile draws 30.4 pJ a cycle against 10.8 pJ in function mode,
since every flop and clock pin toggles, but with a clock 8.5 times
slower its power is a third of the function figure. The tile's shift power
splits into 1.488 mW internal, 1.406 mW switching and 0.146 mW leakage.

3. Static IR drop
=================

The drop is solved by OpenROAD's ``analyze_power_grid`` on the routed grid
of each level, fed at the points that the sign-off configuration gives
under ``[power] sources``. The tile is fed at the 315 landing points of
the top's M7 on its M6 pins for each net, and the top at 200 points on the
M9 straps under the bumps for each net. Each point becomes a square as
wide as its wire, and a square that covers no grid node is stretched
along its wire to the nearest one, as sign-off does. Layer resistances
come from the kit's RC table, which stops at M7 and V8, so M8 and M9 take
M7's figure and V9 takes V8's. Each cell draws its own power from the
power run, each tile its own run's, and the worst drop is taken over the
cells with signal pins.

The worst drop of each level, mode and rail at the measured power is
listed below.

======  ========  ====  ========  ========  ==============================================
Level   Mode      Rail  mV        %         Worst point (layer, x and y in um)
======  ========  ====  ========  ========  ==============================================
Tile    function  VDD   1.448     0.2069    ``input1330``, M1 (6.453, 81.81)
Tile    function  VSS   1.435     0.2050    ``hold9237``, M1 (9.261, 81.54)
Tile    shift     VDD   0.249     0.0356    ``clkbuf_0_u_entries/g_ent[5].gclk``, M1 (22.464, 55.35)
Tile    shift     VSS   0.222     0.0317    ``clkbuf_0_u_entries/g_ent[2].gclk``, M1 (17.28, 53.46)
Top     function  VDD   11.304    1.6149    ``wire53032``, M1 (178.2, 87.75)
Top     function  VSS   9.695     1.3850    ``wire52891``, M1 (312.336, 88.02)
Top     shift     VDD   1.927     0.2753    ``g_tile[2].u_tile``, M1 (308.34, 44.324)
Top     shift     VSS   1.864     0.2663    ``g_tile[1].u_tile``, M1 (184.14, 43.94)
======  ========  ====  ========  ========  ==============================================

In shift the top's worst point on both rails is a tile's own node. The
solver places each tile's whole current on one node of the top's grid,
so the drop there is higher than it would be with the current spread over
the tile's landing points, and the figure errs on the safe side.

4. Budget of both levels
========================

``scripts/check_ir_budget.py`` adds the tile's worst drop to the top's for
each mode and rail, at 1.25 times the mode's power, and fails if a sum
exceeds 3% of the supply. The drops are solved at the measured power and
scaled by 1.25. The grid is linear and each cell's current is its power
over the fixed supply, so a static drop scales with power. The check also
fails if the two modes of a level come from different databases, or if
the top's function run does not count the tiles with the tile run's
power. The sums are listed below.

========  ====  ==========  ==========  ==========  ========
Mode      Rail  Tile %      Top %       Sum %       Verdict
========  ====  ==========  ==========  ==========  ========
function  VDD   0.2586      2.0186      2.2772      pass
function  VSS   0.2562      1.7312      1.9875      pass
shift     VDD   0.0445      0.3441      0.3886      pass
shift     VSS   0.0396      0.3329      0.3725      pass
========  ====  ==========  ==========  ==========  ========

The check's closing lines were::

    PASS  function  VDD  tile 0.2586 % + top 2.0186 % = 2.2772 % (at most 3 %, margin 0.7228 %)
    PASS  function  VSS  tile 0.2562 % + top 1.7312 % = 1.9875 % (at most 3 %, margin 1.0125 %)
    PASS  shift     VDD  tile 0.0445 % + top 0.3441 % = 0.3886 % (at most 3 %, margin 2.6114 %)
    PASS  shift     VSS  tile 0.0396 % + top 0.3329 % = 0.3725 % (at most 3 %, margin 2.6275 %)
    IR BUDGET PASS

5. Solver check against sign-off
================================

The IR session of ``shift_power.py`` was given sign-off's function-mode
power table in place of the shift power (option ``--power-table``), to
show that it solves the same grid with the same feeds as sign-off. The
results are compared below.

=====  ====  ============================  ==================================
Level  Rail  Sign-off                      shift_power.py at sign-off's power
=====  ====  ============================  ==================================
Tile   VDD   1.45 mV at ``input1330``      1.448 mV at ``input1330``
Tile   VSS   1.44 mV at ``hold9237``       1.435 mV at ``hold9237``
Top    VDD   11.3 mV at ``wire53032``      11.304 mV at ``wire53032``
Top    VSS   9.7 mV at ``wire52891``       9.694 mV at ``wire52891``
=====  ====  ============================  ==================================

Two differences were found on the way and fixed in the script. With
Liberty loaded, ``analyze_power_grid`` adds currents of its own to those
set per instance (sign-off's tile table gave 104 mV on VSS in such a
session), so the solve now runs in a session of its own without Liberty.
The top's database holds the flow's M8 and M9 resistances from the
extraction rules (0.336 and 0.356 ohm per square), while sign-off uses
M7's 0.401, so the script now takes every layer from the kit's table. The
top's shift drop before and after that change is given below.

==========================================  ==========  ==========
M8 and M9 resistance                        VDD mV      VSS mV
==========================================  ==========  ==========
Database (0.336 and 0.356 ohm per square)   1.765       1.723
Kit table as sign-off (0.401)               1.927       1.864
==========================================  ==========  ==========

6. Runs
=======

Function mode was run by sign-off on the final databases of T7 and P8,
each in a run of its own with ``--only power,ir``. The top's run takes
each tile's power from the tile's last whole sign-off run, which is on
the same GDS and gives the same 9.178 mW. Shift mode and the budget were
then run from the simulation on by::

    make check-ir IR_FUNCTION_TILE=build/signoff/eider_tile_func \
                  IR_FUNCTION_TOP=build/signoff/eider_rs_func

which repeated every figure above. Its summary was::

    shift_power_tile   passed,   269 s
    shift_power_top    passed,  1070 s
    ir_budget          passed,     7 s
    ir_cases           passed,     1 s
    4 steps, 0 failed

``make checks`` and ``make signoff`` run the same steps. Without the two
variables, the budget check takes the function runs from the build
folder's ``signoff/eider_tile`` and ``signoff/eider_rs``, where
``make signoff`` leaves them. ``tests/cases/ir_cases.py`` makes the check
fail on a shift sum over 3%, an unreadable sign-off item, modes from two
databases and a top run without the tiles' power, and makes
``shift_power.py`` fail on a VCD whose clock does not toggle.

7. Not checked
==============

* Dynamic drop. The analysis is static, with ideal supplies at the feed
  points, and the bumps and package are outside it.
* Capture cycles. Only shift is simulated, with ``scan_en`` held at 1.
* Glitches. The simulation has no cell delays, as in sign-off's workload.
* The tiles' own inputs in shift are held at 0 in the tile's run, while
  at the top they follow the top's logic.
* Current density (EM) is not judged in either mode.

5. Runs T15 and P12b
====================

``make check-ir`` ran again on the final databases of tile run T15 and top
run P12b, with the top's function-mode drop taken from sign-off's power and
IR checks run after the tile's own run (``--out build/signoff/eider_rs_power``,
each tile at its 9.378 mW). The shift simulations and the solver are those
of the sections above. The figures at the measured power are listed below.

======  ========  ==========  ==========================  ==========================
Level   Mode      Power mW    VDD, worst point            VSS, worst point
======  ========  ==========  ==========================  ==========================
Tile    function  9.38        0.33% at ``input1307``      0.37% at ``input1303``
Tile    shift     3.20        0.03% at a slot's clock     0.04% at an entry's clock
                              buffer                      buffer
Top     function  113.3       1.13% at ``bus_2192515``    1.13% at ``bus_2512547``
                              (301.6, 91.0)               (300.6, 91.3)
Top     shift     30.9        0.29% at tile 2's node      0.28% at tile 1's node
======  ========  ==========  ==========================  ==========================

At 1.25 times the power of each mode, the budget check gives the sums below,
all within 3%.

========  ====  ==========  ==========  ==========  ==========
Mode      Rail  Tile        Top         Sum         Margin
========  ====  ==========  ==========  ==========  ==========
function  VDD   0.409%      1.414%      1.823%      1.177%
function  VSS   0.463%      1.410%      1.873%      1.127%
shift     VDD   0.035%      0.359%      0.395%      2.606%
shift     VSS   0.047%      0.349%      0.396%      2.604%
========  ====  ==========  ==========  ==========  ==========

The top's worst point in function mode moved from the line of port buffers
at the south edge (P10, 2.22% in sign-off) to bus repeaters in the spine's
lower rows, once the edge cells took sixteen rows. The six bad-input cases of
``tests/cases/ir_cases.py`` failed as they must in the same run.

8. Runs T15 and P17
===================

``make grid-pages`` and ``make check-ir`` on P17's final database with T15's,
after P17's whole sign-off run (its function-mode drop: 1.76% on VDD and
1.55% on VSS, 119.5 mW). Shift power from the scan shift simulation: tile
3.196 mW (0.028% on VDD, 0.038% on VSS at its own power), top 31.569 mW
(0.289% and 0.279%). The budget at 1.25 times the power of each mode:

========  ====  ========  =========  =========
Mode      Rail  Tile      Top        Sum
========  ====  ========  =========  =========
function  VDD   0.4088%   2.2009%    2.6096%
function  VSS   0.4634%   1.9429%    2.4063%
shift     VDD   0.0352%   0.3612%    0.3964%
shift     VSS   0.0470%   0.3484%    0.3954%
========  ====  ========  =========  =========

Every sum is within the 3% limit. The grid check passed on both databases
(all eight tiles alike) and failed on its two disturbed copies, the drop
solves agreed with the solver's terminal drops, and the six bad-input cases
of ``tests/cases/ir_cases.py`` failed as they must.

9. Runs T16 and P18
===================

``make grid-pages`` and ``make check-ir`` on P18's final database with
T16's, after P18's whole sign-off run (its function-mode drop: 1.64% on VDD
and 1.42% on VSS, 121.0 mW). Shift power from the scan shift simulation:
tile 3.196 mW, top 31.799 mW (0.290% on VDD and 0.279% on VSS at its own
power). The budget at 1.25 times the power of each mode:

========  ====  ========  =========  =========
Mode      Rail  Tile      Top        Sum
========  ====  ========  =========  =========
function  VDD   0.4073%   2.0461%    2.4535%
function  VSS   0.4623%   1.7742%    2.2366%
shift     VDD   0.0352%   0.3620%    0.3971%
shift     VSS   0.0470%   0.3488%    0.3957%
========  ====  ========  =========  =========

Every sum is within the 3% limit, and the bad-input cases of
``tests/cases/ir_cases.py`` failed as they must. The grid check passed on
both databases (all eight tiles alike) and on its disturbed copies failed
as it must; the grid pages were written again from these databases.

10. Runs T16 and P18E
=====================

The same steps on P18E's final database with T16's, after P18E's whole
sign-off run (its function-mode drop: 1.64% on VDD and 1.51% on VSS,
121.2 mW). Shift power from the scan shift simulation: tile 3.196 mW, top
31.821 mW (0.290% on VDD and 0.279% on VSS at its own power). The budget
at 1.25 times the power of each mode:

========  ====  ========  =========  =========
Mode      Rail  Tile      Top        Sum
========  ====  ========  =========  =========
function  VDD   0.4073%   2.0518%    2.4591%
function  VSS   0.4623%   1.8880%    2.3503%
shift     VDD   0.0352%   0.3620%    0.3971%
shift     VSS   0.0470%   0.3488%    0.3957%
========  ====  ========  =========  =========

Every sum is within the 3% limit, and the bad-input cases failed as they
must. The grid check passed on both databases and failed on its
disturbed copies, and the grid pages were written again. The worst VSS
point stays at the same repeater as in P18, and its drop rose from 9.9 mV
to 10.6 mV. The cause of the rise was not examined.
