=====================================
Eider-RS interface and register map
=====================================

Eider-RS is the integer reservation-station scheduler of one core. It takes up
to four renamed integer ops per cycle from rename, holds them in eight
issue-port tiles, wakes each op when its source tags are broadcast, and issues
the oldest ready op of each tile into that tile's 64-bit ALU. This document
gives what is seen at the ports and registers of the top level ``eider_rs``.
It is written so that the block can be verified from it alone.

1. Parameters
=============

The sizes below are fixed for the delivered block.

============  =======  =================================================
Name          Value    Meaning
============  =======  =================================================
``ENTRIES``   12       entries in each tile (allowed range 12 to 20)
``PORTS``     8        issue ports, one tile each
``SLOTS``     4        op slots in one dispatch group
``NOTES``     2        notice lanes in one dispatch group
``TAG_W``     8        physical register tag width (256 registers)
``XLEN``      64       data width
``MASK_W``    16       load-dependence mask width (2 pipes x 8 bits)
============  =======  =================================================

2. Ports
========

2.1 Clocks, resets and test
---------------------------

All inputs are sampled on the rising edge of their clock. Both resets are
synchronous and active low.

=====================  ====  =====  =====================================
Port                   Dir   Bits   Description
=====================  ====  =====  =====================================
``clk``                in    1      core clock, 1176 ps
``rst_n``              in    1      core reset, timed against ``clk``
``aclk``               in    1      AXI4-Lite clock, 2352 ps, divided by
                                    two from ``clk``, rising edges aligned
``s_axi_aresetn``      in    1      AXI4-Lite reset, timed against ``aclk``
``scan_en``            in    1      scan shift enable, 0 in function
``scan_in``            in    7      scan chain inputs
``scan_out``           out   7      scan chain outputs
=====================  ====  =====  =====================================

2.2 Dispatch from rename
------------------------

One dispatch group is presented each cycle. It holds four op slots (index
``i`` = 0 to 3) and two notice lanes (index ``n`` = 0 to 1). Vectors are
packed with slot 0 in the least significant field.

==========================  ====  =====  ==================================
Port                        Dir   Bits   Description
==========================  ====  =====  ==================================
``rn_disp_valid``           in    4      slot ``i`` holds an op or a notice
``rn_disp_kind``            in    4      0 op, 1 notice
``rn_disp_port``            in    12     3-bit issue port of each slot
``rn_disp_opcode``          in    20     5-bit opcode of each slot
``rn_disp_src1``            in    32     first source tag of each slot
``rn_disp_src2``            in    32     second source tag of each slot
``rn_disp_use_imm``         in    4      second operand is the immediate
``rn_disp_dest``            in    32     destination tag of each slot
``rn_disp_imm``             in    128    32-bit immediate of each slot
``rn_disp_note_valid``      in    2      notice lane ``n`` is valid
``rn_disp_note_tag``        in    16     8-bit destination tag of each lane
``rn_credit_return``        out   8      one credit returned for port ``p``
==========================  ====  =====  ==================================

2.3 Register file
-----------------

Tile ``t`` serves port ``t``. Fields are packed with tile 0 in the least
significant field, and within a tile with source 1 below source 2.

==========================  ====  =====  ==================================
Port                        Dir   Bits   Description
==========================  ====  =====  ==================================
``rf_rd_en``                out   16     read enable, 2 per tile
``rf_rd_addr``              out   128    read tag, 2 x 8 per tile
``rf_rd_data``              in    1024   read data, 2 x 64 per tile
``rf_wr_valid``             out   8      result write of tile ``t``
``rf_wr_tag``               out   64     destination tag, 8 per tile
``rf_wr_data``              out   512    result, 64 per tile
==========================  ====  =====  ==================================

2.4 Data cache
--------------

The two load pipes (index ``p`` = 0 to 1) are packed with pipe 0 below pipe 1.

==========================  ====  =====  ==================================
Port                        Dir   Bits   Description
==========================  ====  =====  ==================================
``ld_wake_valid``           in    2      speculative wakeup of a load tag
``ld_wake_tag``             in    16     its tag, 8 per pipe
``ld_cancel``               in    2      the wakeup of four cycles earlier
                                         is cancelled
``ld_data``                 in    128    load data, 64 per pipe
==========================  ====  =====  ==================================

2.5 AXI4-Lite slave
-------------------

The port is an AXI4-Lite slave with 32-bit data and an 8-bit byte address.
``AxPROT`` is not implemented. All signals are sampled on ``aclk``.

==========================  ====  =====
Port                        Dir   Bits
==========================  ====  =====
``s_axi_awaddr``            in    8
``s_axi_awvalid``           in    1
``s_axi_awready``           out   1
``s_axi_wdata``             in    32
``s_axi_wstrb``             in    4
``s_axi_wvalid``            in    1
``s_axi_wready``            out   1
``s_axi_bresp``             out   2
``s_axi_bvalid``            out   1
``s_axi_bready``            in    1
``s_axi_araddr``            in    8
``s_axi_arvalid``           in    1
``s_axi_arready``           out   1
``s_axi_rdata``             out   32
``s_axi_rresp``             out   2
``s_axi_rvalid``            out   1
``s_axi_rready``            in    1
==========================  ====  =====

3. Ops and results
==================

3.1 Op format
-------------

A slot of kind op is sent to the tile that its port field names. Its first
operand ``a`` is the value of register ``src1``. Its second operand ``b`` is
the value of register ``src2``, or the immediate sign-extended to 64 bits when
``use_imm`` is set, in which case ``src2`` is not read. The result is written
to register ``dest``.

A slot of kind notice, and a valid notice lane, carry only a destination tag.
They announce that rename has allocated the tag to an op executed elsewhere,
such as a load, so that the tag is no longer ready. A notice uses no credit,
and the port, opcode, source and immediate fields of a notice slot are ignored.

3.2 Opcodes
-----------

The ALU function of each opcode is given below. Shift amounts are ``b[5:0]``.
Compares return 1 or 0.

======  ========  ==============================================
Code    Name      Result
======  ========  ==============================================
0       ADD       ``a + b``
1       SUB       ``a - b``
2       AND       ``a & b``
3       OR        ``a | b``
4       XOR       ``a ^ b``
5       ANDN      ``a & ~b``
6       SLL       ``a << b[5:0]``
7       SRL       ``a >> b[5:0]``, zero fill
8       SRA       ``a >> b[5:0]``, sign fill
9       SLT       ``a < b``, signed
10      SLTU      ``a < b``, unsigned
11      SEQ       ``a == b``
12-31   reserved  0
======  ========  ==============================================

3.3 Register values
-------------------

The value of a source is the value written by the latest op or load that named
that tag as its destination before the consuming slot, in dispatch order.
Within one group the notice lanes come before slot 0, and slot ``i`` comes
before slot ``i+1``. A tag that no op has named since reset holds the value
that the register file held when the reset ended.

Every op dispatched to port ``p`` writes its result exactly once, on
``rf_wr_valid[p]`` with ``rf_wr_tag`` equal to its destination. No other write
appears on the port. Results of one port may be written in any order.

4. Rename rules
===============

Rename must keep the rules below. The block's behaviour is not defined when
one is broken.

1. An op is sent to port ``p`` only while rename holds a credit for ``p``, and
   each op uses one credit.
2. Rename's credit counters are zero while ``rst_n`` is low. Each port then
   returns ``ENTRIES`` credits after the reset ends (section 7).
3. A tag is named as a destination (by an op or a notice) only when it is
   free: the previous op or load that wrote it has written it, and every op
   that reads that value has written its own result.
4. The destinations within one group are all different, and no slot names its
   own destination as a source.
5. A source names a tag whose producer is older in dispatch order, or a tag
   that holds a value since the last reset.

5. Timing at the ports
======================

5.1 Dispatch and issue
----------------------

A group presented in cycle ``D`` is taken when ``rst_n`` is sampled high at the
edges that start and end cycle ``D``. The earliest grant of an op is cycle
``D+4``. An op is granted in cycle ``G``, reads the file in cycle ``G+1`` and
writes its result in cycle ``G+4``. The bench can therefore take ``G`` as the
write cycle less four.

An op is ready when both its sources are ready. A ready op whose tile holds no
older ready op and whose port is enabled is granted in cycle ``D+4``. The
limit is ``D+5``. Each tile grants at most one
op per cycle, the oldest ready one, so up to eight ops are granted in one
cycle.

A source is ready for a grant in cycle ``G`` as the next table gives, where
the producer of the source was granted in cycle ``P`` on the same or another
port, or the source is a load whose wakeup was presented in cycle ``W``.

================================  =========================================
Producer                          Cycles ``G`` at which the source is ready
================================  =========================================
ALU op, same port                 ``P+1``, and every cycle from ``P+4``
ALU op, other port                ``P+2``, and every cycle from ``P+4``
load                              every cycle from ``W+3``
value present at dispatch         every cycle
================================  =========================================

A cycle in the first two rows that comes before ``D+4`` is not used, so a
consumer dispatched late waits until ``P+4``. A grant up to cycle ``W+6`` that
rests on the wakeup of cycle ``W``, directly or through other ops, is
speculative (section 6.2).

5.2 Register file read
----------------------

In cycle ``G+1`` the tile of a granted op drives ``rf_rd_en`` for each source
that it takes from the file, with its tag on ``rf_rd_addr``. Sources taken
from a bypass, and the second source of an immediate op, have ``rf_rd_en``
low. The file returns the data of an address presented in cycle ``A`` during
cycle ``A+1``, 765 ps after the edge. It holds every write of cycles up to
``A-1``, and the block never depends on a write of cycle ``A`` itself.

5.3 Register file write
-----------------------

``rf_wr_valid``, ``rf_wr_tag`` and ``rf_wr_data`` of a port are driven from
one register and hold a write for one cycle. The file stores a write of cycle
``c`` at the end of that cycle.

5.4 Port budgets
----------------

Every budget counts from the mean arrival of the port's clock at the block's
registers. The budgets below are the external delays that the block meets, at
the slow corner, in function.

======================================  =========  ==========================
Ports                                   Clock      External delay
======================================  =========  ==========================
``rn_disp_*`` in, ``rn_credit_*`` out   ``clk``    530 ps
``rst_n`` in                            ``clk``    530 ps
``rf_rd_*`` out and in                  ``clk``    765 ps
``rf_wr_*`` out                         ``clk``    470 ps
``ld_*`` in                             ``clk``    590 ps
``s_axi_*`` in and out                  ``aclk``   940.8 ps (40% of 2352 ps)
``scan_in``, ``scan_out`` (shift)       both       3.0 ns
======================================  =========  ==========================

6. Loads
========

6.1 Wakeup, data and cancel
---------------------------

A load's destination tag is announced by a notice in cycle ``N``. The data
cache presents the load's wakeup on ``ld_wake_valid[p]`` and ``ld_wake_tag`` in
cycle ``W``, with ``W`` at least ``N+1``. In cycle ``W+4`` it presents the
load's data on ``ld_data`` and raises ``ld_cancel[p]`` if the load missed. A
pipe may present a new wakeup in every cycle, including a cycle in which it
presents the data of an older one. A wakeup is taken only when ``rst_n`` is
sampled high at the edges that start and end its cycle, as a dispatch group
is. ``ld_cancel`` is ignored in a cycle in which that pipe had no wakeup taken
four cycles earlier, which includes a wakeup presented while ``rst_n`` was low.

A load that is not cancelled is written into the register file by the data
cache in cycle ``W+4``. A cancelled load writes nothing, and the data cache
replays it later with a new wakeup of the same tag in a cycle ``W' >= W+4``,
until one is not cancelled. A replay may be presented in the cancel cycle of
the wakeup that it replaces, on either pipe.

6.2 Speculation and squash
--------------------------

An op that rests on a load wakeup of cycle ``W``, directly or through other
ops, can be granted up to cycle ``W+6``, because the tiles apply the cancel
of cycle ``W+4`` in cycle ``W+6``, after the select for that cycle. Every such
grant is speculative. When the wakeup is cancelled, the op is squashed and
writes no result, its dependents are squashed in turn, and it is granted again
once the replay wakes it. From cycle ``W+7`` on, no op is granted on a
cancelled wakeup. A squashed grant still uses its tile's grant of that cycle,
so a younger ready op of the tile waits.

A grant of cycle ``W+6`` on a cancelled wakeup is squashed before its read,
so it drives no ``rf_rd_en``. An op granted in cycles ``W+3`` to ``W+5`` has
already made its reads in cycle ``G+1``, and reads again after its later
grant. Every write on ``rf_wr_`` is final, because an op writes in cycle
``G+4`` and every load that it can depend on has resolved by then.

The block keeps the following at the ports:

* every op writes its correct result exactly once, whatever loads are
  cancelled and replayed;
* an op that depends on a cancelled load wakeup is never granted for the last
  time before the accepted wakeup of that load;
* a credit is returned only for an op that has written or will write its final
  result without a further grant.

7. Credits
==========

Each tile holds ``ENTRIES`` entries, and rename one credit counter per port.
A tile returns one credit for each entry that it frees on
``rn_credit_return[p]``, at most one per cycle. An entry is freed in the cycle
``G`` of its op's last grant, or in cycle ``W+6`` if that is later, where
``W`` is the cycle of the latest accepted wakeup of a load that the op depends
on, directly or through other ops.
The credit of an entry freed in cycle ``F`` is on ``rn_credit_return[p]`` in
cycle ``F+2``, or one cycle later for each earlier credit of the port still
waiting. Entries freed in the same cycle are returned in consecutive cycles.

After a core reset every tile returns exactly ``ENTRIES`` credits, one per
cycle in cycles ``e+3`` to ``e+ENTRIES+2``, where cycle ``e`` starts at the
first edge that samples ``rst_n`` high. After that, the credits returned for
port ``p`` equal the ops dispatched to it, and rename never holds more than
``ENTRIES``.

8. Ready table and collisions
=============================

The block keeps one ready bit for every physical register, held inside it.
Every broadcast of a tag sets it, a destination named by a slot of either kind
or by a notice lane clears it, and a cancel clears a bit that a broadcast
depending on the cancelled wakeup set (the wakeup itself or an ALU grant). The
table resets to all ones, so every register holds a value after reset.

Where requests meet on one resource, the outcome is as follows.

==========================================  ====================================
Case                                        Outcome
==========================================  ====================================
Four slots of one group to one port         all four are written in one cycle,
                                            slot 0 oldest; their order in the
                                            tile is slot order
A source in slot ``j`` names the            not ready until that producer's
destination of a notice lane or of a        broadcast, whatever the table holds
slot ``i < j`` of its group
A set and a clear of one tag in one cycle   the set wins; rules 3 and 6.1 keep
                                            this from happening at the ports
A cancel and a replay wakeup of one tag     the replay wakes the tag; the cancel
in one cycle                                squashes only what the cancelled
                                            wakeup woke
An AXI write and read of one register       the write is performed first, and
presented together                          the read returns the new value
AXI write and core issue enable change      with the write's ``BVALID`` rising
                                            at the start of ``clk`` cycle
                                            ``E``, grants up to cycle ``E+2``
                                            use the old enable, and grants from
                                            ``E+3`` the new one
==========================================  ====================================

9. AXI4-Lite register map
=========================

The registers below are at byte offsets from the port's base. Every access is
a 32-bit word.

The slave serves one transfer at a time. Its ready outputs are registers, so no
input reaches them within an ``aclk`` cycle (section 10.2 gives their reset).
At every ``aclk`` edge at which the slave is free, it samples the valids and
raises the readies of at most one request, as the next table gives. The slave is free at an edge when it accepts
no transfer there and every earlier response is taken at or before that edge.

==================================================  ============================
Valids sampled at a free ``aclk`` edge              Readies raised at that edge
==================================================  ============================
``AWVALID`` and ``WVALID`` high                     ``AWREADY`` and ``WREADY``
``ARVALID`` high, ``AWVALID`` and ``WVALID`` low    ``ARREADY``
any other                                           none
==================================================  ============================

The request is accepted at the next ``aclk`` edge, one ``aclk`` cycle later,
where its readies fall and ``BVALID`` or ``RVALID`` rises. The response holds
until it is taken. The address and data channels of a write are therefore
accepted at the same edge. A request that waits behind a response has its
readies raised at the edge that takes the response, so a new transfer is
accepted at the earliest at the ``aclk`` edge after the one at which the
previous response is taken.

A read is never accepted at the ``aclk`` edge that follows one at which
``AWVALID`` or ``WVALID`` was sampled high. A write presented together with a
read, or waiting on either channel, is therefore accepted first. A write whose
valids rise after ``ARREADY`` has risen is accepted after the read.

========  ===============  ======  ==========  ==================================
Offset    Name             Access  Reset       Description
========  ===============  ======  ==========  ==================================
0x00      ``ISSUE_EN``     RW      0x000000FF  bit ``p`` enables grants on port
                                               ``p``; bits 31:8 read as 0
0x10+8p   ``COUNT_LO[p]``  RO      0           low word of port ``p``'s issue
                                               count; a read also captures the
                                               high word
0x14+8p   ``COUNT_HI[p]``  RO      0           high word captured by the last
                                               read of ``COUNT_LO[p]``
========  ===============  ======  ==========  ==================================

A write to ``ISSUE_EN`` takes byte 0 when ``WSTRB[0]`` is set and ignores the
other bytes. A write to any other offset, and a read of an offset not listed,
responds SLVERR and changes nothing. A read that responds SLVERR returns 0.

The issue count of a port counts the results written on ``rf_wr_valid[p]``.
It wraps at 2^64. A read of ``COUNT_LO[p]`` accepted at the edge that ends
``clk`` cycle ``A`` returns the count of the writes of cycles up to ``A-1``.
A disabled port keeps its entries and grants nothing until it is enabled
again, so it also returns no credits for them.

10. Resets
==========

10.1 Core reset
---------------

``rst_n`` resets every ``clk`` register: the tiles, the ready table (to all
ones), the dispatch and load registers, ``ISSUE_EN`` and the issue counts.
``ISSUE_EN`` and the counts are ``clk`` registers whose reset is sequenced from
the ``aclk`` side as below. The captured high words are ``aclk`` registers.
Ops and loads in flight are dropped. An op whose result register is already
loaded, or loaded in the next two cycles, may still write its correct result in
the first three cycles in which ``rst_n`` is low; no result is written after
that until the reset ends. Inputs
on ``rn_disp_`` and ``ld_`` are ignored while ``rst_n`` is low. The minimum
length of a core reset is 8 ``clk`` cycles.

``rst_n`` can change between ``aclk`` edges, so it is registered in the block
and sequenced against the AXI port. The AXI slave holds ``AWREADY``,
``WREADY`` and ``ARREADY`` low from the first ``aclk`` edge that sees the
registered core reset. A request whose readies rose at the edge before is
still accepted at that edge. ``ISSUE_EN`` and the counts enter reset one
``aclk`` cycle later, so every transfer accepted before then completes on the
old state. On release the order is reversed. ``ISSUE_EN`` and the counts leave
reset at the first ``aclk`` edge that sees the registered reset high, and the
readies are held low until the next ``aclk`` edge. A request that waited
through the reset has its readies raised at that edge and is accepted one
``aclk`` cycle later. A response that was pending when the core reset began is
still given. The AXI port therefore never accepts a transfer that reaches
logic in reset.

10.2 AXI reset
--------------

``s_axi_aresetn`` resets the slave alone: its handshake state, pending
responses and the captured high words. ``ISSUE_EN``, the counts and the whole
``clk`` domain keep running. The valid outputs are low while
``s_axi_aresetn`` is low, and the ready outputs from the first ``aclk`` edge
that samples it low. No transfer is accepted at an edge that samples it low.
The minimum length of an AXI reset is 2 ``aclk`` cycles. Both resets may be
asserted together, in either order and at any point of a transfer.

11. Test mode
=============

With ``scan_en`` high every register shifts along its scan chain, and every
clock gate is open. Both clock ports then carry the same 100 MHz shift clock,
in phase. Chain ``c`` shifts from ``scan_in[c]`` to ``scan_out[c]``.
Chains 0 to 3 pass through chain ``c`` of tiles 0 to 7 in order, chains 4 and 5
hold the top's ``clk`` registers and chain 6 its ``aclk`` registers. In
function ``scan_en`` is 0.
