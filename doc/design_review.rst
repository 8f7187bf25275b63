========================
Eider-RS design review
========================

The architecture was checked against its requirements by working concrete
cases through the pipeline, the speculation rules, the resets and the physical
budgets. Only faults that a case could show are kept. A serious fault breaks
the function, a port rule, a throughput goal or a sign-off limit. A minor one
costs margin or holds a figure that must be confirmed by a run.

1. Findings
===========

The findings are listed below with the fault, its severity, the change made
and the run that covers it. In the table, "interface" is the Eider-RS
interface and register map and "specification" the Eider-RS block
specification.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Register 37 holds an old value and is ready when rename allocates it
       to a load. An add that reads 37 in the next group finds it ready, is
       granted at D+4 and reads the stale register, because loads never
       reached the block and nothing cleared the bit.
     - serious
     - Notices carry the destination of an op executed elsewhere and clear
       its ready bit without a credit (interface 3.1 and 8).
     - bench run ``dispatch_cases``, a ready tag reallocated to a load with
       its consumer in each following cycle (passes; fails on a model that ignores notices)
   * - DR-2
     - Slot 0 writes tag 90 and slot 1 of the same group reads it. The table
       still holds bit 90 from an old value, so slot 1 is granted at D+4 and
       reads the old register 90.
     - serious
     - At D+1 each source is compared with the notice lanes and older slots
       of its group, and a match forces it not ready (interface 8,
       specification 8.1).
     - bench run ``dispatch_cases``, all slot pairs on the same and on
       different ports, and the Murphi pipeline model (passes; fails with the group compare removed, in the bench and in the Murphi model)
   * - DR-3
     - Load L wakes tag 40 at W, op A (40 to 41) is granted at W+3, and L is
       cancelled at W+4. Op X reads 41 at W+4, finds it ready with no record
       of L and writes a wrong value, and bit 41 stays set.
     - serious
     - A load-dependence mask goes with every broadcast, ready register and
       source. A cancel clears only what its bit set, and a set in the same
       cycle wins (specification 5, mask widened by DR-14).
     - Murphi pipeline model with replay and cancel, and bench run
       ``load_cases`` with consumers of squashed ops dispatched at W to W+6
       on both pipes and a replay in the cancel cycle (passes; fails when the cancel is ignored)
   * - DR-4
     - Op B is dispatched to tile 3 two cycles before op A, its producer on
       the same port, is granted. B matched A in a stage that ignored the
       bypass window and was granted two cycles after A, before A's write.
       An own grant of D+1 was compared nowhere, so B could wait forever.
     - serious
     - The tile's dispatch stage compares the other tiles' grants of D+1 and
       its own grants of D+1 and D+2, and each match sets the cycle from
       which the source is ready (specification 3 and 4).
     - bench run ``dispatch_cases``, offset of dispatch to producer grant
       from -6 to +6 in the same and another tile, and the Murphi pipeline
       model (passes; the Murphi model fails without the own-grant compare of D+2)
   * - DR-5
     - Two ops in tile 2 wait on load tag 40. Only one is granted in the
       bypass cycle W+3, and no later event wakes the other, so the tile
       fills and dispatch stops.
     - serious
     - The data cache writes the load into the file at W+4, and a load
       source is ready at W+3 from bypass and from W+4 from the file
       (interface 5.1 and 6.1).
     - bench run ``load_cases``, several consumers of one load in one tile
       and across tiles with both pipes busy (passes; not yet shown failing on the unfixed rule)
   * - DR-6
     - ``rst_n`` falls 530 ps after a clk edge between aclk edges. The
       counters are in reset from the next clk edge, but the AXI slave
       completes a read at the next aclk edge with its ready outputs from
       before the reset. Gating ready from ``rst_n`` directly misses the
       output budget by 295 ps.
     - serious
     - ``rst_n`` is registered and sequenced against the AXI port, ready
       first and state one aclk cycle later, in reverse order on release
       (interface 10.1).
     - bench runs ``reset_core``, ``reset_axi`` and ``reset_both``, each
       reset in each clk cycle of an AXI read and write, then an access in
       the first cycle after (passes; not yet shown failing on the unfixed rule)
   * - DR-7
     - The ``rf_rd_`` address register of a north-row tile is 118 um from the
       south pins. Counted from the clk port with 280 to 400 ps of tile
       insertion delay, the path needs 432 to 614 ps where the output budget
       leaves 376 ps.
     - serious
     - Port budgets count from the mean clock arrival at the registers, the
       top's tree is balanced to the tiles' latency, and the tile's budgets
       leave 150 ps for the top's wires.
     - flat timing run across both levels, and sign-off timing of the top on
       ``rf_rd_``, ``rf_wr_`` and ``rn_credit_`` (planned)
   * - DR-8
     - M7 straps of 1.0 um are not in the kit's width table (0.032 to
       0.544 um) and break M7.W.2 and M7.W.3. M9 straps of 4.0 um break
       M9.W.5, which allows 2.0 um.
     - serious
     - M7 0.544 um pairs at 5.4 um, M8 and M9 straps of 2.0 um. The top's
       drop is then estimated at 5.7 to 7.9 mV against 14 mV.
     - sign-off drc and ir of the top (planned)
   * - DR-9
     - At 12 entries a credit is held for at least 9 cycles, and 12 of 36
       ops go to one port in a 9-cycle window with a probability of 1.0e-3,
       so a 10,000-cycle run stalls.
     - minor
     - ``ENTRIES`` is chosen from the cell count and the sustained run
       together, and goes below 16 only if that run still gives 4.0.
     - bench run ``workload`` at the chosen ``ENTRIES`` (run: 3.895 at 12 entries and 3.935 at 16, goal missed at both; 12 entries were chosen as nearest the cell estimate, so this fix is not met)
   * - DR-10
     - The tile's registers add up to 2,665 flops at 16 entries and 3,169 at
       20, which fills a 100 x 68 um core to 52.5 to 53.9% before the op
       pipeline is counted.
     - minor
     - The core is sized from 3,000 flops, then from the first synthesis.
     - utilization of the tile's first placement (run T3: 52.3% in a 129.6 x 86.4 um core)
   * - DR-11
     - The bypass unit was counted at 5,500 cells instead of about 1,500,
       and the dispatch-stage compares, the issue stages and the spine
       repeaters were counted nowhere. The tile comes to about 23,400 cells
       at 16 entries.
     - minor
     - The cell estimate is corrected. The first synthesis is expected to
       raise ``ENTRIES``.
     - first synthesis of the tile with cells by unit (run T2: 46,521 cells, by unit in the run records)
   * - DR-12
     - The top feeds each tile only where its M7 straps land on the tile's
       M6 straps, but a tile IR run fed along whole M6 pins misses the M6
       drop between landings, about 0.2 mV.
     - minor
     - The tile's IR run is fed at the M7 landing points alone, and the tiles
       step by whole M7 strap periods.
     - sign-off ir of the routed tile fed at its 315 landing points of each net (run T7, see the run records)
   * - DR-13
     - Load A wakes at cycle 0 and is cancelled at 4, which reaches the top
       at 5 and the tiles at 6. Ops X and Y read A and are granted at 4 and
       5. X's tag reaches the top at 5 beside the cancel and Y's at 6, after
       it, so both stay ready, and an op dispatched at 6 that reads X is
       granted at 10 and reads the old value.
     - serious
     - The top applies each outcome in the cycle in which it holds it and
       the next two, and a tile in its cycle and the next (specification
       5.2).
     - bench run ``load_cases`` (passes; the Murphi model fails when the top applies an outcome in its own cycle only)
   * - DR-14
     - Loads A and B on one pipe wake at 0 and 4 and share mask bit 0. Op C
       reads B and is in a tile's dispatch register with bit 0 when A's
       outcome arrives at 6. A cancel of A leaves C waiting for a wakeup that
       is not repeated. A resolve of A clears bit 0, so a cancel of B at 8
       misses C, which frees its entry and writes a wrong result.
     - serious
     - Eight bits for each pipe, a 16-bit mask, and a bit reused eight cycles
       later (specification 5.1).
     - bench run ``load_cases`` (passes; the Murphi model fails with four bits a pipe)
   * - DR-15
     - Each load's notice took one of the four dispatch slots. With both load
       pipes busy, four ops a cycle need six slots, so the sustained goal
       cannot be met, yet a bench whose ops never read its loads could still
       report 4.0.
     - serious
     - Two notice lanes beside the four op slots, with their own clears and
       group compares (interface 2.2 and 3.1). The sustained workload's ops
       depend on its loads.
     - bench run ``workload`` (runs with notices on the lanes; throughput goal missed)
   * - DR-16
     - With rename reset by the same ``rst_n``, an op sent in the first cycle
       after the reset is erased by the block's registered reset. With the
       block alone reset while tile 3 is full, rename keeps zero credits for
       port 3 and the reset returns none.
     - serious
     - Rename's credit counters are zero while ``rst_n`` is low, and each
       tile returns ``ENTRIES`` credits after the reset (interface 4 rule 2
       and 7).
     - bench runs ``reset_core`` and ``reset_both`` (pass; the Murphi link model fails when a tile keeps its credit count in reset)
   * - DR-17
     - A ready table with a 9-bit mask per register (2,304 flops, eight
       256-input reads of 9 bits, 2,048 mask bits each selecting among eight
       broadcasts, and the set and clear decoding) comes to about 22,000
       cells, above the top's limit of 20,000.
     - serious
     - One ready bit per register and a short list of the broadcasts whose
       masks are still unresolved (specification 5.3).
     - first synthesis of the top, cells against the limit (16,774 cells against the 20,000 limit)
   * - DR-18
     - Run P12b missed setup at SS by 133.4 ps over 442 endpoints on paths
       that start at the load unit's 3-bit cycle counter or its cancel
       register, pass the counter's decoder and the union of three cycles'
       cancel vectors, and only then reach the broadcasts' cancel check,
       the ready lookup and the dispatch buses to the end columns' tiles.
     - serious
     - The counter's decoded bit is a register of its own, written with the
       decode of the next count, and the ready table registers the union
       of the next cycle's cancel vector with this cycle's and the last
       one's. No cycle of the pipeline changes (specification 5.2).
     - sequential equivalence of the top with the frozen RTL
       (``tests/equiv/run.sh``, proven by induction; fails on the four
       faulty copies of ``tests/cases/equiv_fails.sh``) and the block
       bench (pass); in run P14b the lookup's outputs miss by 65.2 ps at
       SS against 133.4 ps in P12b, which still leaves this row's timing
       open
   * - DR-19
     - Run P18E missed setup at SS by 35.5 ps on paths from the core reset
       register into the 256 ready registers. The one register reached them
       through a buffer tree of about 1.15 ns, shared with every other load
       of the core reset.
     - serious
     - The ready table's rows take their own copies of the core reset
       register, one for each row of 16 ready bits, each written from
       ``rst_n`` as the core reset register is. No cycle changes.
     - sequential equivalence of the top with the frozen RTL
       (``tests/equiv/run.sh``, 14,773 signals proven by induction) and the
       block bench (16 of 16 pass)

Coverage is claimed for a row only where its run exists and fails on the
behaviour before the fix. Rows marked planned have not been run yet, and rows
that pass but are not yet shown failing on the unfixed rule say so.
