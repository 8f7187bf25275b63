==============================
Eider-RS block specification
==============================

Eider-RS is the integer reservation-station scheduler of one core, built in
ASAP7 at 850 MHz. It holds the renamed integer ops of the core in eight
issue-port tiles, wakes them when their sources are broadcast, and issues the
oldest ready op of each tile into that tile's ALU. What is seen at the ports
is given in the interface document (Eider-RS interface and register map).
This document gives the structure behind it.

1. Levels
=========

The block has two levels. The tile is hardened once and placed eight times.

==============  ==============  ======  ===================================
Level           Module          Copies  Contents
==============  ==============  ======  ===================================
Tile            ``eider_tile``  8       dispatch stage, entries, wakeup,
                                        select, issue pipeline, bypass, ALU,
                                        cancel and credit count
Top             ``eider_rs``    1       dispatch register and router, ready
                                        table, load registers, AXI4-Lite
                                        slave, reset sequencer, counters
==============  ==============  ======  ===================================

2. Pipeline
===========

One op passes the stages below. ``D`` is the cycle in which rename presents
it and ``I`` the cycle that starts with its grant.

=========  =========  ========================================================
Cycle      Where      Action
=========  =========  ========================================================
D          rename     op on ``rn_disp_``
D+1        top        dispatch register, port decode, ready-table read,
                      speculative-list compare, group compare, compare with
                      the broadcasts of this cycle
D+2        tile       dispatch register, compare with the tile's own grants
                      of D+1 and D+2 and the other tiles' grants of D+1,
                      entry allocation
D+3        tile       entry valid, wakeup compare, select
I >= D+4   tile       grant register, tag broadcast inside the tile in the high
                      phase, source tags to the read-address register
I+1        tile, top  ``rf_rd_`` address on the port, tag registered in the
                      other tiles and in the top
I+2        file       read, operands return 765 ps after the edge
I+3        tile       operand register, bypass multiplexer, ALU
I+4        tile       result register drives ``rf_wr_``, the own bypass and
                      the spine
I+5        tiles      result in the other tiles' bypass registers
=========  =========  ========================================================

The wakeup-select loop is one cycle. The grant register switches on the rising
edge, the destination tag of the granted entry is compared with every source
of the tile in the high phase, and each match is captured by a falling-edge
register. Select runs in the low phase, and the next grant is registered on
the next rising edge. A dependent op in the same tile is therefore granted at
I+1, and one in another tile at I+2.

The ALU computes the 32 carries of the low half in the high phase, with a
parallel-prefix carry network, into falling-edge registers. In the low phase
it forms the low sums, the high half (summed for both values of the carry
into bit 32 and selected by the registered carry) and the compare flags. Its operands are full 64-bit values at the rising edge, so right
shifts and compares need no stagger.

3. Broadcasts
=============

Ten tags are broadcast in every cycle: one grant per tile and one wakeup per
load pipe. Each broadcast carries a valid bit, an 8-bit tag and a 16-bit
load-dependence mask.

Every broadcast reaches a dispatched op exactly once, at one of the places in
the next table. ``G`` is the grant cycle of an ALU producer, ``W`` the cycle of
a load wakeup at the port, and ``D`` the dispatch cycle of the consumer.

==========================  ===================================  ===========
Broadcast                   Compared in                          Cycle
==========================  ===================================  ===========
ALU, G <= D-1               ready table                          D+1
load, W <= D-1              ready table                          D+1
ALU, G = D                  top tag registers                    D+1
load, W = D                 top load registers                   D+1
other tile, G = D+1         tile tag registers, dispatch stage   D+2
own tile, G = D+1           own grant kept one cycle             D+2
own tile, G = D+2           own grant register                   D+2
ALU, G >= D+2 (others)      wakeup array                         G+1
own tile, G >= D+3          wakeup array                         G
load, W >= D+1              wakeup array                         W+2
==========================  ===================================  ===========

4. Source state
===============

Each source of an entry is in one of four states. A source that is not used
(the second source of an immediate op) is always ready with a clear mask, and
is not read from the file.

==========  =================================================================
State       Meaning
==========  =================================================================
WAIT        not ready
BYPASS(k)   ready for this cycle's select only, with its operand from bypass
            lane ``k`` (own result, one of seven remote results, one of two
            loads)
GAP(n)      not ready for ``n`` more selects
FILE        ready, with its operand from the register file
==========  =================================================================

A match in the wakeup array in cycle ``t`` sets BYPASS for the select of
cycle ``t``. After one select in BYPASS the source goes to GAP(2) for an own
result, GAP(1) for a remote result and FILE for a load. GAP(0) is FILE. A
match in the dispatch stage gives GAP(1) at D+3 for an own grant of D+1 or a
remote grant of D+1, and GAP(2) for an own grant of D+2. A source that the top
reports ready starts in FILE.

An op that is granted takes, for each source, the bypass lane if the source is
in BYPASS and the file otherwise. The operand origin goes down the issue
pipeline with the op.

5. Speculation
==============

5.1 Masks
---------

The mask has 16 bits, eight for each load pipe. The top assigns bit
``8p + (n mod 8)`` to the wakeup that it registers from pipe ``p`` when its
cycle counter reads ``n``. A bit is therefore reused eight cycles later, after
every copy of it in the top, the spine and the tiles has been resolved.

A woken source takes the mask of the broadcast that woke it. A source read
ready from the top takes the mask that the top found for it. An op's mask is
the union of its sources' masks, and its grant broadcast carries that mask.

5.2 Outcomes
------------

The top registers ``ld_cancel`` of cycle ``W+4`` in cycle ``W+5`` and forms two
16-bit vectors for that cycle: the cancel vector ``C``, with the bit of the
wakeup of pipe ``p`` from cycle ``W`` set when ``ld_cancel[p]`` was high, and
the resolve vector ``R``, with that bit set otherwise. The tiles register both
in cycle ``W+6``.

Broadcasts can still be crossing the spine when an outcome is applied, so the
top applies each outcome in its own cycle and the next two, and a tile in its
own cycle and the next.

In a cycle in which a tile holds ``C`` and ``R``:

* a source whose mask meets ``C`` is not ready, and returns to WAIT with a
  clear mask;
* a granted entry whose mask meets ``C`` returns to waiting;
* the op in each issue stage from I to I+3 whose mask meets ``C`` is squashed:
  it writes nothing and is not counted;
* a broadcast whose mask meets ``C`` (this cycle's or last cycle's) wakes
  nothing;
* bits of ``R`` are cleared from every mask, including broadcasts and the
  masks captured at the end of the cycle (the grant register takes the mask of
  the selected entry after ``R`` and ``C`` of this cycle are applied), so no
  copy of a resolved bit leaves the tile after its outcome cycle.

In a cycle in which the top holds ``C`` and ``R`` (or those of the two cycles
before for broadcasts that arrive late):

* a broadcast (a load wakeup or an ALU grant) whose mask meets ``C`` leaves
  the list and is never written into the table (5.3);
* an arriving broadcast whose mask meets ``C`` sets nothing;
* bits of ``R`` are cleared from every mask that the top holds.

5.3 Speculative list
--------------------

The top does not keep a mask for each register. It keeps the broadcasts whose
masks are not yet clear in a short list: the ALU broadcasts of this cycle and
the one before, and the load wakeups of this cycle and the four before, which
is as long as any bit can stay unresolved in the top. A source is ready when
its register is set in the table or a live list entry holds its tag, and it
takes the union of the masks of the matching entries, or a clear mask when
none matches.

A broadcast is written into the table only when it leaves the list resolved:
an ALU broadcast one cycle after the top's tag registers take it, and a load
wakeup at W+5 when it is not cancelled. A cancelled entry leaves the list
without a write, so a cancel never has to clear a register, and the outcome
seen at the ports is that of the rules in 5.2.

The list stores masks in a reduced form. By the timing of 5.1, an ALU
broadcast that reaches the top tag registers can only carry bits of wakeups
that resolve in this cycle, the two before, or the next. The top therefore
drops such a broadcast when one of the first three is cancelled, and keeps one
bit per pipe for the wakeup that resolves next. A load wakeup keeps its own
bit.

6. Entries, select and credits
==============================

Up to four ops enter a tile in one cycle, in slot order. The age matrix
records, for every pair of entries, which entered first. Select grants the
oldest entry that is valid, not granted, has both sources ready and whose port
is enabled.

A granted entry whose mask is clear is freed in its grant cycle. One whose
mask is not clear stays until ``R`` clears it (then it is freed) or ``C`` meets
it (then it returns to waiting). Each freed entry adds one to the tile's
credit count, and the tile returns one credit in every cycle in which the
count is not zero. Reset sets the count to ``ENTRIES``.

7. Tile ports
=============

The tile's ports are listed below. All are synchronous to ``clk``. Lanes of
remote tiles are numbered 0 to 6, lane ``k`` of tile ``t`` coming from tile
``(t + 1 + k) mod 8``.

==========================  ====  =====  ======================================
Port                        Dir   Bits   Description
==========================  ====  =====  ======================================
``clk``                     in    1      core clock
``rst_n``                   in    1      registered core reset from the top
``scan_en``                 in    1      scan shift enable
``scan_in``                 in    4      chain inputs
``scan_out``                out   4      chain outputs
``issue_en``                in    1      port enable from ``ISSUE_EN``
``disp_valid``              in    4      slot ``i`` is an op for this tile
``disp_opcode``             in    20     opcode per slot
``disp_use_imm``            in    4      immediate per slot
``disp_imm``                in    128    immediate per slot
``disp_dest``               in    32     destination per slot
``disp_src_tag``            in    64     source tags, source ``s`` of slot
                                         ``i`` at field ``2i+s``
``disp_src_ready``          in    8      source ready from the top
``disp_src_mask``           in    128    its mask
``credit``                  out   1      one credit returned
``grant_valid``             out   1      grant broadcast
``grant_tag``               out   8      its tag
``grant_mask``              out   16     its mask
``remote_valid``            in    7      grant broadcasts of the other tiles
``remote_tag``              in    56     their tags
``remote_mask``             in    112    their masks
``load_valid``              in    2      load wakeups from the top
``load_tag``                in    16     their tags
``load_mask``               in    32     their one-hot masks
``load_cancel``             in    16     cancel vector ``C``
``load_resolve``            in    16     resolve vector ``R``
``load_data``               in    128    load data from the top
``result_data``             out   64     result register to the spine
``remote_data``             in    448    results of the other tiles
``rf_rd_en``                out   2      read enables
``rf_rd_addr``              out   16     read tags
``rf_rd_data``              in    128    read data
``rf_wr_valid``             out   1      result write
``rf_wr_tag``               out   8      its tag
``rf_wr_data``              out   64     its value
==========================  ====  =====  ======================================

The top drives ``disp_`` from its dispatch stage without a register, so the
tile's dispatch register captures them at D+2. ``grant_`` and ``result_data``
come straight from tile registers. ``remote_`` inputs are registered by the
tile in its tag and bypass registers. ``load_`` inputs come from top
registers and are registered again in the tile.

8. Top
======

8.1 Dispatch
------------

The dispatch register captures the group at the edge that ends cycle D. In
D+1 the top decodes the port of each slot into the tiles' ``disp_valid``,
reads the ready table for the eight sources, compares them with the list, with
the top tag and load registers, and with the destinations of older slots and
notice lanes of the group, and applies this cycle's outcomes. At the end of
D+1 it clears the destinations of the group in the table and writes every
broadcast that leaves the list resolved. A write wins over a clear of the same
register.

8.2 Loads
---------

The load registers capture ``ld_wake_`` and assign the mask bits. The outcome
registers capture ``ld_cancel`` and ``ld_data`` and form ``C`` and ``R``. Both
feed the tiles and the ready table.

8.3 Reset sequencer
-------------------

``rst_n`` is registered once in the top and once more in each tile. The AXI
side samples the registered reset on ``aclk`` and sequences the AXI port,
``ISSUE_EN`` and the counts as the interface document gives.

9. Clocks and modes
===================

The clocks and modes are listed below.

==========  ==========  ==========  =====================================
Clock       Function    Shift       Notes
==========  ==========  ==========  =====================================
``clk``     1176 ps     10 ns       setup uncertainty 35 ps, hold 8 ps
``aclk``    2352 ps     10 ns       synchronous with ``clk``, rising edges
                                    aligned
==========  ==========  ==========  =====================================

Falling-edge transfers carry 20 ps more setup uncertainty for the clock
generator's duty cycle, so a half-cycle path has 533 ps before setup time and
derating. No half-cycle path crosses a tile boundary. In shift, each of scan
chains 0 to 3 passes a lock-up latch of the top between one tile's last
rising-edge flop and the next tile's first falling-edge flop. The latch is
transparent while ``clk`` is low, so the paths into and out of it each take a
full cycle.

In ``func`` ``scan_en`` is 0. In ``shift`` ``scan_en`` is 1, both clocks run at
100 MHz and every clock gate is open.

10. Sustained workload
======================

The sustained workload sets the throughput figure and the activity for power
and IR drop. Rename offers an op in every slot of every cycle and sends it to
the port that holds the most credits. Most sources name a recent result or a
recent load, so the ops form dependent chains of single-cycle ops on random
operands. The shares that fix the figure are listed below.

=====================  ====================================================
Item                   Setting
=====================  ====================================================
Each source            55% one of the last eight op destinations, 25% one
                       of the last four load tags, otherwise any other tag
Immediate              taken by 20% of ops in place of the second source
Notice lanes           a new load on each lane in every cycle in which fewer
                       than eight loads wait for their first wakeup
Load pipes             a wakeup on each pipe in every cycle in which a load
                       is due, with replays taken before new loads
First wakeup           due from the cycle after the load's notice
Cancels                15% of wakeups, each replay due 0 to 3 cycles after
                       its cancel
Window                 at least 3,000 cycles, from 300 cycles after the
                       workload starts
=====================  ====================================================

The figure is the ops accepted per cycle over the measurement window. It
reaches 4.0 only if no slot is held for a credit or a tag in the window.
