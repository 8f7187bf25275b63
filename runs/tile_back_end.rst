=======================
Tile back end, first pass
=======================

Runs T6 and T7 take the tile from synthesis to a routed database with the
back end of commit aa8f0c7 and later: repair on global-route wires with only
the changed cells legalized, smaller clock-tree leaves and a denser M5 grid.
T6 had 16 entries and was stopped in detailed routing when ``ENTRIES`` went
to 12. T7 is the 12-entry tile that the top is built on. Its final database
is written from the detailed route, because the routed ECO stage did not
converge (last section).

==================================  ==========  =========  =========
Stage of T7                         Setup SS    Hold FF    Overflow
==================================  ==========  =========  =========
Placed, ideal clock                 -8.1 ps     \-         \-
Clock tree, repaired                -15.5 ps    +9.8 ps    \-
Global route, before repair         -107.8 ps   +1.8 ps    0
Global route, repaired              -43.7 ps    +10.0 ps   0
Detailed route, extracted           -55.9 ps    +6.8 ps    0 markers
==================================  ==========  =========  =========

Detailed routing took 88 minutes on 8 threads and ended with no marker.
Sign-off on the final database gave -55.9 ps of setup at SS over 59
endpoints and -5.3 ps on five ``grant_mask`` outputs, with every hold item
passing. The worst path runs from the issue stage's operand register
through the bypass multiplexer into the ALU's low-half carry registers,
whose clock arrives 41 ps earlier than the launching register's.

Entries
=======

At 16 entries the tile placed 46,604 cells against the estimate of about
26,000. At 12 it places 38,116, the nearest to the estimate that the allowed
range of 12 to 20 gives. The half-cycle paths gain too, since select spans
fewer entries and each broadcast tag loads fewer comparators. The sustained
workload gives 3.895 ops per cycle at 12 entries and 3.935 at 16, so the
goal of 4.0 is missed either way and stays in the pending list.

==================================  ============  ============
Figure (SS, function mode)          16 entries    12 entries
==================================  ============  ============
Cells placed                        46,604        38,116
Core                                129.6 x 86.4  113.4 x 81.0
Setup WNS placed, ideal clock       -24.2 ps      -8.1 ps
Setup WNS after the tree, repaired  -41.0 ps      -15.5 ps
Setup WNS at global route, repaired -42.8 ps      -43.7 ps
Sustained workload, seed 1          3.935         3.895
==================================  ============  ============

Power grid
==========

The first routed tile dropped 0.747 % on VDD at the workload's power, against
the limit of 0.4 %. The drop was highest in the rows under the pin edge,
where the port and hold buffers draw the most, and which lay 4.4 um beyond
the last M6 pair. Grid variants were compared by static analysis in OpenROAD
on the routed database with one activity on every input, so only the ratios
count:

==========================================  ==========
Grid variant                                Worst drop
==========================================  ==========
M5 and M6 at 5.4 um, as built               0.29 %
M5 at 5.4 um, M6 pairs centred              0.22 %
M5 at 2.7 um, M6 pairs centred              0.18 %
M5 at 2.7 um, M6 pairs towards the pin edge 0.18 %
==========================================  ==========

The tile now has M5 straps at 2.7 um and its M6 pairs offset 2.9 um from the
core's edge. Sign-off feeds it only at the 315 points of each net where the
top's M7 straps cross its M6 pins (scripts/tile_feed_points.tcl writes them
into the configuration), and on T7 it reads 0.21 % (1.45 mV) on VDD and
1.44 mV on VSS at the workload's 9.18 mW, against the limit of 0.4 %.

Clock tree
==========

In the first routed tile, 11 clock pins read 96.5 ps of slew at TT against
the limit of 60 ps. They hung on one leaf net of a gated entry that ran from
x = 17 to x = 114 um, because one register of the entry was placed beside
the wakeup logic. Leaf clusters are now limited to 20 sinks within 40 um.

The skew between gated groups stays at about 160 ps, since the tree builder
balances a gate's subtree with delay buffers above the gate. Where a gated
group misses setup at its inputs while the paths it launches have slack,
the ECO stage clocks it later by buffers after its gate. On the 16-entry
routed tile this took the ALU's carry registers from -108.7 ps to -88.9 ps
with two buffers (37 ps), and the dispatch slots' gates gained 22 ps each.

Repair after the tree
=====================

Timing repair on global-route parasitics had been left out, because
legalizing its cells moved clock gates and tree buffers by up to 18 um.
Cells that repair did not touch are now locked while the changed ones are
legalized. In T7 repair took the global route from -107.8 ps to -43.7 ps,
with hold at FF from +1.8 ps to +10.0 ps and no overflow.

Routed ECO
==========

The ECO stage (``flow/scripts/eco.tcl``) extracts the routed tile, clocks
late gated groups, repairs slew, setup and hold on the extracted wires with
only changed cells legalized, and reroutes their nets. On T7 it gave:

==================================  ==========  =========
ECO step                            Setup SS    Hold FF
==================================  ==========  =========
Routed, extracted                   -55.9 ps    +6.8 ps
ALU carry group 37.7 ps later       -24.6 ps    -3.8 ps
Repaired                            -23.4 ps    +10.0 ps
==================================  ==========  =========

Two faults of the rerouting were found on the way. Extraction in the same
session drops the router's patches, and the kept wires then showed about
900,000 markers, so extraction now runs in a session of its own. The router
also stopped on a pin with no access point next to a moved cell (DRT-1231),
so the nets of the changed cells' neighbours are rerouted too. That took in
20,096 nets besides the 361 of the changed cells, and after six iterations
the router still held about 220 markers. The run was stopped, and the stage
is switched off (``TILE_ECO = 0``) until it reroutes only the neighbours
whose pins lose access.

A second version of the stage inserts the skew buffers ahead of a gate's
clock pin, so that the gate's enable check moves with its group, counts the
gate's enable slack into the group's slack, and keeps Vt swaps routed. Only
the nets of changed cells and of the cells abutting them in their row lose
their wires, and a pin left without access (DRT-1231) has the nets around it
cleared before the router starts again. On T7 it gave:

==================================  ==========  =========
ECO step                            Setup SS    Hold FF
==================================  ==========  =========
Routed, extracted                   -55.9 ps    +6.8 ps
Groups clocked later                -23.8 ps    \-
Repaired (5 ps setup margin)        -8.0 ps     +7.8 ps
==================================  ==========  =========

Repair added 500 hold buffers and changed 580 cells in all, whose 1,156 nets
and the 2,277 nets of their neighbours were rerouted. One pin without access
(a select-request register's scan enable) was cleared around once. The
router's violations then fell from 33,188 over 12,566 and 12,161 to 6,665 in
four iterations, and the run was ended with the machine before it finished.
``ECO_REROUTE = all`` now lets the stage route every signal net again along
its guide instead. Run T7-ECO repeated the stage so on the rebuilt T7, with
the same figures up to the reroute (-23.8 ps after the skew, -8.0 ps setup
and +7.8 ps hold repaired), and 40,398 more nets lost their wires. At six
threads the first pass of the router ended with 28,759 violations after
about 40 minutes, against 17,894 in T7's own detailed route, and its second pass
stood at 16,854 violations at 90% when the run was ended unfinished, so its
routed slack is not known.
A third version (run T7-ECO3, flow of commit 938e77d) repairs hold to a
margin of its own, ``ECO_HOLD_MARGIN = 5`` ps, the margin that flat timing
takes from hold inside a block, since the routed tile already held +6.8 ps
and the 10 ps of ``HOLD_MARGIN`` had made 500 hold buffers. It runs on six
threads (``ECO_CORES``) and reroutes only the changed cells' nets and those
of their neighbours. On T7 it gave -23.8 ps after the skew and -8.0 ps setup
and +5.0 ps hold repaired on global-route parasitics, with 201 hold buffers
and 281 cells changed in all; legalizing them moved one cell by up to
12.9 um. The nets of the changed cells (565) and of 1,199 neighbours were
rerouted, one pin without access was cleared around once, and the router
went from 23,631 violations over 6,935, 5,735, 35, 5 and 3 to none, in
2 h 20 min. Extracted, the routed result is much worse than the estimate:

==================================  ==========  =========  =========
T7-ECO3, final database             Setup SS    Hold FF    Setup FF
==================================  ==========  =========  =========
Estimated after repair              -8.0 ps     +5.0 ps    \-
Routed and extracted                -149.9 ps   -4.2 ps    -49.9 ps
==================================  ==========  =========  =========

The worst path ends at the ``grant_mask[2]`` output, whose port buffer now
takes 254 ps to drive 7.2 fF, and the ALU's low-half carry registers miss by
127 to 142 ps; the dispatch slots' immediate registers miss hold by up to
4.2 ps. Where the rerouted wires went is not yet read. ``TILE_ECO`` stays 0:
three versions of the routed ECO have not given a better routed tile than
the detailed route itself.

Why the estimates missed, and a fourth version
----------------------------------------------

The three versions above estimated the nets that their repair changed with
wire-load models. The stage reads the extracted SPEF and sets no source of
estimates, so the resizer warned EST-0027 ("no estimated parasitics, using
wire load models") and saw the changed nets almost free of wire. That is
most of the gap between ECO3's estimate (-8.0 ps) and its extracted result
(-149.9 ps). The rerouted wires were also longer: the net of ``place7725``,
which feeds the ``grant_mask[2]`` port buffer, carried 39.0 fF of wire after
ECO3 against 22.9 fF in T7, and its buffer's output slew reached 469 ps.

The fourth version (run T7E4, commit e9e0dff) sets the placement's
estimates as the source after the skew buffers and reads the extracted SPEF
over them, so that unchanged nets keep their extracted wires and changed ones
are estimated from their Steiner trees. The global route's estimates cannot
serve here: the tile's routed database holds no global route that the
estimator reads (EST-0005), and with a source set before the skew buffers,
``insert_buffer`` stopped in the detailed placer (SIGFPE in
``legalCellPos``). On T7 it gave:

==========================================  ==========  =========
T7E4 step                                   Setup SS    Hold FF
==========================================  ==========  =========
Routed, extracted                           -55.9 ps    +6.8 ps
Groups clocked later                        -23.8 ps    -6.0 ps
Placement estimates for changed nets        -24.9 ps    -6.4 ps
Repaired                                    -8.2 ps     +5.0 ps
==========================================  ==========  =========

Repair changed 292 cells; their 583 nets and 1,261 nets of their neighbours
lost their wires. On four threads the router went from 24,643 violations
over 7,284, 6,221, 909, 362 and 360 to 244 in its first seven passes
(about two hours), and to none after 23 passes, in 2 h 45 min. Extracted,
the final database (``make tile-final TILE_ECO=1``) gave:

==================================  ==========  =========  =========  =========
T7E4, final database                Setup SS    Hold FF    Setup FF   Hold SS
==================================  ==========  =========  =========  =========
Estimated after repair              -8.2 ps     +5.0 ps    \-         \-
Routed and extracted                -23.8 ps    -1.2 ps    +80.5 ps   +15.6 ps
==================================  ==========  =========  =========  =========

This is the first routed ECO that leaves the tile better than its detailed
route: setup at SS from -55.9 ps to -23.8 ps (TNS -416.5 ps), the worst
endpoints now the ALU's low-half carry registers (``carry_lo_q[23]`` to
``[29]``), but hold at FF falls from +6.8 ps to -1.2 ps at one dispatch
immediate register (``g_slot[1].imm_r[22]``, TNS -1.3 ps). Estimate and
extracted result still differ by 15.6 ps in setup and 6.2 ps in hold.
``TILE_ECO`` stays 0 until the ECO's result meets hold; T7E4 has had no
``signoff run``, views or flat timing.

Own checks on the final tile
============================

On the final netlist of T7, ``scripts/scan_shift_sim.py --level tile`` found
all 3,325 flops in exactly one of four chains of 831 or 832 flops, each with
77 falling-edge flops at its head, and every chain passed its pattern in
about 34 s. ``scripts/four_state_sim.py --level tile`` passed in 14 s, with no
control output unknown after reset. Both scripts were seen to fail on a
broken chain and on an unreset register. Flat timing waits for the routed
top.
