Design review of the CMT engine
===============================

The plan was reviewed before any design work, from the requirements and the plan alone.
The review worked concrete cases through ordinary operation, through limits, errors and mode changes, and through the budgets, and kept only faults shown by a failing case.
Every finding was fixed in the plan, which became *Specification of the CMT engine*, or in *Interface of the CMT engine*.
The last column names the bench run, model or flow run that shows the fix.
Flow runs marked planned have not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 32 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Write W1 changes the class of a line of page P, and W2 to P follows one cycle later.
       W1 is found to resize only from its corrected old class in cycle 8, when W2 has already passed the hazard check.
       W2 then uses and writes back the old layout, W1's change is lost, and a read in W2's place gets stale offsets.
     - serious
     - The size change is found in cycle 8, where the write marks P busy.
       Younger requests to P in cycles 5 to 7 are squashed into held entries and replay after the resize.
     - ``make model`` (slice pipeline model).
       ``test=resize`` (back-to-back same-page writes that change the class, write then read).
   * - 2
     - Read R0 of P waits on ``media_`` with ready low while ``repack_`` is ready.
       The shrink repack of a later write W is accepted first, so R0 reads the new layout with old offsets, or a freed chunk is reused under it.
       The reverse order fails too.
     - serious
     - Media and repack commands of a slice form one ordered stream.
       A repack is presented only after the slice's earlier commands are accepted, and later ones only after the repack.
       A freed chunk returns to the allocator only after its repack is accepted.
       The media controller executes both ports in acceptance order.
     - ``make model`` (page protocol model).
       ``test=order`` (``media_`` and ``repack_`` held apart).
   * - 3
     - The resize of P waits for a chunk while four misses to P's set evict P under tree pseudo-LRU, and P's write-back lands on the new page's way.
       A refetch of P can also overtake its own write-back on AXI.
     - serious
     - A way whose page holds an ordering entry is never a victim, and a miss waits while its whole set is held.
       No page is fetched again, and the allocator starts no refill after a spill, until the earlier write response has returned.
     - ``test=misses`` (a stalled resize plus four misses to its set).
       ``make model`` (page protocol model, with AXI reordering).
       ``test=freelist`` (refill after spill).
   * - 4
     - The top returns a credit after the slice's gate has closed, and the credit is lost.
       After as many isolated requests as the queue holds, the slice and with it the single ingress hang.
     - serious
     - ``busy`` includes the credits that the top still owes the slice.
     - ``test=credits`` (isolated requests to one slice with idle gaps, more than its queue depth).
   * - 5
     - A straddling line took two command slots, so a page with seven straddling lines sustained 64 / 71 = 0.90 translations per cycle.
     - minor
     - A straddling line is one media command that carries both parts.
     - ``test=workload`` (``FIGURE hit_translations_per_kcycle``).
       ``test=latency`` (straddling lines).
   * - 6
     - A core reset alone arrives with an AXI write burst half sent and a read outstanding.
       The subordinate completes the old burst with new beats and returns stale read data to a reused ID, and the allocator's cached pointers leak.
     - serious
     - The AXI subordinate and the media controller are reset with ``rst_core_n``.
       The specification states what a core reset alone loses, and software quiesces the engine before a planned reset.
       The cached pointers are still lost, so software rebuilds the free list after every core reset.
     - ``test=resets`` (core reset alone in mid-traffic with bursts open, then traffic).
   * - 7
     - A core reset alone returns the core's copy of the configuration to its defaults, while the register block keeps the programmed values.
       The first miss then uses a base address of zero.
     - serious
     - The core asks for a reload of the configuration when it leaves reset, and ``host_req_ready`` stays low until the reload has completed.
     - ``test=resets`` (configuration reload, and an access in the first ready cycle checked against the programmed settings).
   * - 8
     - The reset reaches a slice only through registers behind its closed gate.
       An idle slice never sees the reset, or the gate blocks the release and the first request is cleared.
     - serious
     - The slice's reset input register is on the ungated clock, and the gate stays open while any reset stage is asserted.
       ``host_req_ready`` waits for every slice's reset done.
     - ``test=resets`` (core reset while the slices are gated).
       Four-state simulation after reset.
   * - 9
     - With the allocator and the media free list empty, a growing write waits, the ordering table fills and credits stop.
       The single ingress then stalls every slice for good.
     - serious
     - A request that cannot be served is issued poisoned and counted.
       Uncorrectable metadata and AXI error responses take the same path, and a low-watermark status bit warns software first.
     - ``test=freelist`` (empty free list, refill and spill).
       ``test=errors`` (single and double ECC errors, AXI SLVERR).
   * - 10
     - A 40 um spine had 1,458 tracks on M4 and M6 against 1,175 to 2,615 east-west wires, depending on how write data returned.
     - serious
     - Commands and repacks share one ordered chain, and metadata moves on the spine in 128-bit beats.
       The spine is 51.4 um and the die 686.88 x 343.44 um at the freeze outline (660 x 330 um before it).
       A wire table is kept for every cut and held under 60%.
     - Wire table in *Specification of the CMT engine*, section "Floorplan" (709 wires at the busiest cut, 41% of the usable tracks).
       Top global route: run 20 had no overflow; run 23 overflowed at the east end of the spine with the AXI port and allocator held in the east strip, and the region was backed out (run record of the top at the freeze outline); run 24's global route had no overflow, and run 26 routed it with no violation.
   * - 11
     - ``wake``, launched from a late-clocked register at the west end, reached a gate that sees the clock about 345 ps early.
       That left about 295 ps for a hop of 530 um, which fails on M4.
     - serious
     - A column register in cycle 3 launches the request and ``wake`` about 20 um from each slice, and the hit latency becomes 13 cycles.
     - Flat timing of routed run 28: setup misses only in func (-96.6 ps at the slow corner, on the scan link ``scan_in[227]`` into slice 5); the ``wake`` paths into the slices' gates were not reported apart, so this stays open.
   * - 12
     - The B0 command pins are at least 140 um from any spine register, not about 100 um.
     - minor
     - The figure is corrected to about 150 um, estimated at about 190 ps against the 416.8 ps left inside.
     - B0 ECO run 29 on run 26's A0: media output setup +119.3 ps and input setup +2.0 ps in the flow's timing at the slow corner; its sign-off run was stopped before it finished, so this stays open.
   * - 13
     - The metadata is 420 data bits, not 512.
     - minor
     - The text is corrected, and 512 bits is the coded width.
     - *Specification of the CMT engine*, section "Pages and metadata".

The review also found that the platform's SRAM models cannot be used.
The model of ``fakeram_256x128`` ORs every write into the old word, and ``fakeram7_64x28`` ships an empty stub, so the project has its own model of each, named in sign-off.

Changes after the review
------------------------

The plan changed in six places after the review, each because a model, a run or a check showed a failing case.
These changes have not had a review of their own by people outside the design, so they are listed here with the case that forced them and the test that covers them.

.. list-table::
   :header-rows: 1

   * - failing case
     - change
     - covered by
   * - Eight slices each holding a 512-bit metadata write for the AXI port cost 4,096 flops in the top.
     - Write words travel on one chain after the top's ``meta_wgrant``, into a shared buffer at the AXI port.
     - Bench runs ``test=resize`` and ``test=errors``.
   * - A page grows and its repack waits on ``repack_``, then a shrink of the same page writes its metadata back before the media controller reads it for the first repack (page protocol model).
     - The top reports each accepted repack with ``cmd_repack_done``, and a slice keeps one repack open at a time.
     - ``make model``, bench run ``test=ordering``.
   * - A write that keeps its class is followed by one that changes it while command credits run out, and the repack overtakes the older write (slice pipeline model).
     - A repack waits until its write is the oldest entry of its page.
     - ``make model``, bench run ``test=ordering``.
   * - After a cfg reset, rewriting one register sent zeros for every other register to the live core.
     - Each configuration transfer carries a mask of the registers written since the last cfg reset.
     - Bench run ``test=cfg_reset``: after a cfg reset in mid-traffic, META_BASE_LO, FREE_GROUPS and WATERMARK are each written alone, and fetches, refills and STATUS show that the core kept META_BASE_HI, FREE_BASE, WATERMARK and QUIESCE. Scratch copies of the register block that load one field regardless of the mask, or keep the mask through a cfg reset, fail it.
   * - Nine thousand top flops do not fit 30 chains of under 300 flops (first top placement).
     - The top has 38 ``clk_core`` and two ``clk_cfg`` chains, 296 scan ports in all.
     - ``tests/floorplan_check.py`` on the placed top.
   * - Outputs ANDed with the synchronized reset missed timing at the east ports (top timing pass).
     - The valid and ready outputs of clk_core are gated with the synchronizer's second stage, a register, and not with the pin, so the gate's path starts at a clock edge. They read low from the third edge after ``rst_core_n`` falls, and a transfer at an edge before it is lost.
     - Bench runs ``test=resets`` and ``test=reset_edges``.

Second review of the plan
-------------------------

A second reading of the plan against the requirements gave six more cases, each worked through by hand.
Each now has a directed test or check, run on the design as it stood, and the design was changed where that test failed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix or finding
     - covered by
   * - A write grows a line in the middle of a page, the media controller needs the old layout to move the lines behind it, and the slice's metadata write-back lands while the repack still waits on ``repack_``.
     - serious
     - Already handled: the write-back goes first and the repack follows its write response, carrying the line, both classes and the chunk, so the old layout follows from the metadata in media and the repack alone. A slice keeps one repack open, so no later write-back of any of its pages passes an unaccepted repack.
     - Bench run ``test=repack_stall`` (``repack_ready`` held low for long stretches; the old layout rebuilt from media and the repack is compared with the scoreboard's).
   * - All but one ordering entry wait on misses, then a class-changing write and three reads hit one page back to back, and a fill into the page's set completes at the same time.
     - serious
     - Already handled: every request takes its entry at c5, before the tag compare, and a hit records its way at c6, so no request is squashed into an entry that is not free and the page's way is never a victim while a request to it is in the slice.
     - Bench run ``test=order_pressure``.
   * - A core reset alone under load, and host traffic restarts before software has rebuilt the free list, so a chunk can be handed to two pages.
     - serious
     - Fixed: a core reset clears STARTED, and ``host_req_ready`` stays low until software writes START after the rebuild (CONTROL bit 2, STATUS bit 4).
     - Bench run ``test=start``, which failed on the design before the change.
   * - The top's drop analysis sees a slice only through its LEF and Liberty, so the slices' current would be checked nowhere.
     - serious
     - Already handled: sign-off loads each instance of a hardened block with the power of the block's own sign-off run, SRAMs included, unless a figure is given, and the top's run fails its levels check without a passing slice run.
     - The top's sign-off run (run 20): its power check counts each slice with the 33.7 mW of the slice's own run. Its drop analysis has not run yet, because the top's grid is not in one piece, which is listed as open.
   * - A write is lost (fetch error, uncorrectable word, write-back error or no chunk left), and a later read of the same line after a clean refetch returns the old data as good.
     - serious
     - Fixed: each slice keeps a four-entry lost-page table with an overflow flag, reads of a listed page are poisoned and counted in COUNT_LOST, and CLEAR_LOST empties the tables.
     - Bench run ``test=lost``, which failed on the design before the change. Python model tests of the table.
   * - A reset pin that falls close to a clock edge reaches synchronous-reset registers through an asynchronous clear, so some capture the reset and some do not, and the core can load a half-cleared configuration.
     - serious
     - Fixed: each reset pin feeds only the D pin of a plain two-flop synchronizer, so every register enters and leaves reset on a clock edge, and the outputs read low from the third edge.
     - ``tests/reset_check.py`` on the synthesized netlist of each level, which failed on the design before the change, and bench run ``test=resets``.

Review of the top's clock gates and the registered spill request
-----------------------------------------------------------------

Two RTL changes came after the RTL freeze, and this review covers both.
The top's register groups that load only on an event now sit behind 58 more ``cmt_clock_gate`` instances, 90 in all, each with ``scan_en`` on its test enable.
The clock script now gives the gates of each register group a root of their own, and every root is balanced to one target, the latest slice registers.
The allocator's ``spill_request`` now comes from a register set from the next counts (``stack_count_next``, ``spill_busy_next``, ``refill_busy_next``) in place of logic on the current counts, for run 20's -44.7 ps from ``stack_count`` into ``axi_wdata``.

We compared every gated group with the RTL as it stood before the change, and looked at scan, the timing of the enables, the clock tree and the idle power.
For the spill request we asked whether it equals the old combinational value in every cycle, including reset and the cycles with ``spill_accept`` or a refill, and whether it closes a combinational loop.
Equivalence, loops and reset were settled by runs.
Timing, skew and power need a placed top with a clock tree, so those findings stay open.

.. list-table::
   :header-rows: 1
   :widths: 3 36 7 30 24

   * - no.
     - failing case
     - severity
     - fix or finding
     - covered by
   * - 1
     - A gate sees the clock ahead of its registers by its own delay and the subtree below it.
       With the gates on a root of their own, balanced so that the registers behind them meet the target, that lead is estimated at 60 to 100 ps (20 to 50 ps in the gate by its library table, and one or two buffer levels below it), and the ICGx1 enable needs 55 to 110 ps of setup at the slow corner (library table).
       The 16 AXI request slot gates take ``meta_req_valid`` straight from a slice pin, whose 250 ps outside budget was set for a top register.
       The pointer stack gates (``from_stack``), the take answer gate (``serve``) and the repack register gate (``return_room`` in the command merge) hang on ``stack_count``, where run 20's worst path started.
     - serious
     - Open.
       The first top run with a propagated clock must report the setup check at every gate's enable.
       A group whose enable fails goes back to a load enable on the free clock.
     - Run 26's sign-off, with a propagated clock, fails no gating item; its slack failures are setup on four scan links into slice 5, the AXI write address outputs and hold on six host inputs.
   * - 2
     - Scan chains are stitched in serpentine order within a clock domain, traced through the gates, so a chain link often joins a free flop to a gated one, or flops behind two different gates.
       In run 19, with gates inferred in synthesis, hold repair inserted 10,643 buffers, many of them on such links, and stopped at the buffer limit.
       Balancing each root's mean to one target does not bound the spread between the registers behind a 29-flop gate and those behind a 227-flop gate on the same root.
     - serious
     - Open.
       The next clock tree run must report the arrival spread for each root and the hold buffers added on scan links.
       If it repeats run 19, the chains are stitched within one root where they can be.
     - Run 23's tree: every root within 15 ps of its target, and hold repair inserted 6,450 buffers (run 19: 10,643 at the buffer limit) without reaching the limit, the worst link at -55.8 ps before repair (``u_allocator.group[0][36]/SI``).
       Run 24 added 10,244 hold buffers after its tree, which now has repeaters after it. On routed run 26, ``tests/scan_shift.py`` shifts all 296 chains, and flat hold is met everywhere (+1.5 ps at worst). The spread of each root was not reported.
   * - 3
     - Sign-off holds the port registers' arrivals within 44.4 ps (5% of the period), and run 20 already missed that at 52.7 ps.
       Port registers now behind gates (column request registers, AXI request slots and ``meta_rdata``, beside the command queues gated before) see the clock through their own gate's subtree, and the balance places only each root's mean.
     - serious
     - Open.
       The single target removes the 24 ps between the column targets of run 20, but the spread inside each gated root is new.
     - Sign-off of run 26: port skew 103.0 ps at the slow corner, so the finding stands; the earliest port registers are the AXI port's (``axi_awid[3]`` at 350.9 ps against a mean of 453.9 ps).
   * - 4
     - While idle, two gated groups are clocked every cycle, because their old write condition holds every idle cycle: the skid slot under the write pointer (67 flops) and the east-end buffer entry under the write pointer (105 flops).
       The new gate roots also add a free-running tree down to 90 gate clock pins.
     - minor
     - Accepted, because the change keeps exact equivalence.
       From run 19's figures (8.74 mW for the clock pins of 6,436 free flops, placed without a tree, about 1.36 uW each), about 4,500 fewer flops clocked at idle save about 6 mW against the engine's 59.07 mW at full load.
       That is an estimate, and the tree's own power is not in it.
     - ``tests/idle_power.py`` on routed run 26: the engine idles at 7.6% of full load (16.0% in run 20), and the top's own cells at 44.0% (71.4% in run 20).
   * - 5
     - No bench run reaches the cycle in which a return and a take meet, where a middle stack entry holds.
     - minor
     - The allocator's formal check below covers that cycle, with the whole state compared.
       A directed bench case is still missing.
     - Allocator equivalence (check 1 below).
   * - 6
     - The Specification still says, in section "Clocks", that the tree builder works below the command queues' gates only and that each root is balanced to its column's slices.
     - minor
     - The section must follow the clock scripts: a gates root beside each register group's root, a tree below every gate, and one target for all roots.
     - Reading of the Specification, section "Clocks".

The following questions were checked and gave no fault.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - check
     - question
     - result
   * - 1
     - Does every register of the new allocator hold the same value as the old one in every cycle, gated groups and ``spill_request`` included?
     - Yes.
       A miter of the two allocators, with a latch model of the clock gate, free inputs after a first cycle in reset (so later resets, ``spill_accept`` and refills in any cycle are covered) and every register compared, passed k-induction at 8 steps, or 4 clock cycles (SymbiYosys, yices, 36 s).
       Three altered copies fail it: a spill request set from the current counts (step 8), a stack gate without ``from_stack`` (``alloc_chunk``, step 10) and ``spill_busy_next`` without ``spill_accept`` (step 6).
   * - 2
     - Do the AXI port's outputs match the old RTL cycle by cycle?
     - Yes, as far as the bounded runs reach.
       A miter of the two AXI ports (with ``cmt_fifo``) and the latch model of the gate passed its first 16 steps, or 8 clock cycles from reset.
       With each gate written as a load enable on the free clock, it passed 12 cycles, the first four in reset, and the solver took 7 minutes for the twelfth, so the run was stopped there.
       An altered copy whose upper write-data gate misses the second-beat load fails both, at step 16 and at cycle 10.
       Induction with only the outputs compared gave no result, so this check is bounded.
   * - 3
     - Does the registered ``spill_request`` close a combinational loop?
     - No.
       Yosys ``check`` on the whole RTL top reports 0 problems.
       With ``spill_request`` made combinational on the next counts, it reports one logic loop, through ``spill_accept`` and ``stack_count_next``.
   * - 4
     - Is any control output unknown after reset, now that resets of gated groups pass through a gate enable?
     - No.
       ``tests/xprop_sim.py``: 427 ``clk_core`` and 95 ``clk_cfg`` edges sampled, 10 control and 28 payload outputs, PASS.
   * - 5
     - Does every gate open in shift?
     - All 22 instantiation sites of ``cmt_clock_gate`` in the top's RTL tie ``test_enable`` to ``scan_en``.
   * - 6
     - Do the ingress, command merge, FIFO, status and register block gates open exactly on the old write condition?
     - Yes, by reading against the old RTL.
       The reset is ORed into the enable wherever the group has a synchronous reset, and the six error counters share a gate that opens on reset or any seen bit, which is exact because each counter adds zero when its own seen bits are clear.
       The cfg-side register gate takes ``reg_req``, ``reg_write`` and ``reg_addr`` from the port, which leaves 2.2 ns of the 4 ns period after the 1.8 ns input delay.
   * - 7
     - Does the bench still pass?
     - ``signoff run signoff/cmt.toml -j 2 --only bench``: 16 of 16 runs, 94 s, 1000 hit translations per 1000 cycles, hit latency 13 cycles.

The formal checks used a miter of the two versions of each unit under SymbiYosys and are not part of the repository.
Not run in this review: placement, the clock tree, timing with a propagated clock, idle power, the scan shift simulation on a netlist, sign-off's ``equiv``, ``gatesim``, ``coverage`` and ``mutants``.
