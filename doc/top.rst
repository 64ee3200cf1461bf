Top level of the CMT engine
===========================

The top ``cmt`` places eight ``cmt_slice`` partitions in four columns along the spine and adds the units that serve them: the ingress at the west end, the command merge and the AXI port at the east end, the allocator beside the AXI port, and the register block at the spine centre.
Slice ``s`` sits in column ``s / 2``, the even slice in the north row and the odd one in the south row.
Every signal between the top and a slice is launched and captured by a register, and credits take the place of ready on every spine path.

Units
-----

=================  ======================  =============================================================
unit               module                  contents
=================  ======================  =============================================================
ingress            ``cmt_ingress``         host skid register, range check, slice hash, request credits, broadcast and column registers
command merge      ``cmt_cmd_merge``       slice command queues, column registers, chain grant, east-end buffer, ``media_`` register with a spare, ``repack_`` register, repack acceptance
command queue      ``cmt_cmd_queue``       four entries of 102 bits, each on its own gated clock
AXI port           ``cmt_axi_port``        metadata request slots and chain, landing buffer, AR and AW issue, write word chain and beats, read words, write responses
allocator          ``cmt_allocator``       pointer stack, refill group, take arbitration, refill and spill requests
register block     ``cmt_reg_block``       register port in clk_cfg, configuration and status crossings, the core's copy of the configuration
status             ``cmt_status``          error counters, slice reset, idle and lost state, ingress enable
FIFO               ``cmt_fifo``            flop FIFO used for the small buffers, each entry on its own gated clock
=================  ======================  =============================================================

Hit pipeline
------------

A request accepted at edge ``t`` is written into the skid register at that edge, and its media command is presented for edge ``t + 13``.
The top owns cycles 1 to 3 and 11 to 13.

=====  ==================================  ===========================================================================
cycle  register                            work before the edge
=====  ==================================  ===========================================================================
1      skid register                       range check and slice hash on the host inputs
2      broadcast register                  head of the skid register, credit check of its slice, one-hot slice valid
3      column register                     ``req_*``, ``req_poison`` and ``wake`` for the two slices of the column
4-10   slice                               lookup and command build inside the slice
11     column command register             north or south slice, from its queue or straight from the slice
12     east-end buffer                     the column granted at the previous edge, through the west-to-east chain
13     ``media_`` or ``repack_`` register  head of the east-end buffer, or the media spare after the port was held
=====  ==================================  ===========================================================================

A queue is bypassed when it is empty, so a command waits nowhere without contention.
``wake`` is a flop beside ``req_valid`` in the column register, set for a request, for ``cfg_invalidate`` or for ``cfg_clear_lost``, so the slice's gate opens in the cycle before its input register captures.
The two configuration pulses take the same broadcast and column registers as a request.

Credits and buffer sizes
------------------------

Request credits.
The ingress holds eight credits for each slice.
A credit spent at edge ``X`` reaches the slice's input register at ``X + 2``, and the earliest ``req_credit`` returned for it is counted at about ``X + 5``, so six to seven credits are in flight on a single-slice stream and eight sustain one request per cycle.

Command queues.
Each slice owns four command credits, and the top holds four entries for each slice, 32 in all.
The slice checks its credit when the command enters its command register at edge ``E``.
With the column register free, the command is taken at ``E + 1`` and ``cmd_credit`` is set at that edge, the slice's input register captures it at ``E + 2``, and the counter adds it at ``E + 3``, so the credit can be spent again at ``E + 4``.
Three credits are then in flight on a single-slice stream, and four keep one command a cycle going.
A command frees its credit when it leaves for the column register, whether from the queue or by bypass.
An arriving command is always written into the free slot under the write pointer, and the pointer moves only when the command stays, so the entry's clock gate depends on the slice's output register alone.
The queue must be at least as deep as the slice's credits, because a blocked column lets all of them arrive.

Chain grant and east-end buffer.
A round-robin grant picks one column register a cycle for the west-to-east chain into the east-end buffer.
The grant is decided one cycle ahead and registered beside each column.
It is taken among the columns' next valid bits, that is, a register that stays full or one that loads a command from its queue or slice at the coming edge, so a command that enters its column register at edge ``E`` can be granted for edge ``E + 1`` and no cycle is lost.
A granted column puts its entry and its own column number on the chain in place of what comes from the west, so every chain select is a flop beside its column.
Only the next valid bits and the buffer's room cross the spine ahead of the grant, and only the grant bits and the chain cross it after, so no decision made at one end of the spine waits in the same cycle for the other end.
The rotation moves one cycle after the grant it follows, so a column can win twice in a row, but every valid column is served within a few grants.

The buffer holds three entries.
A grant is given only while the buffer holds at most one entry, as if a push and no pop were under way in the same cycle, so neither the push nor the ready inputs reach the grant.
For example, with one command arriving and one leaving every cycle the buffer holds one entry and a grant is given every cycle.
The entry under the write pointer is free unless the buffer is full, so it takes the chain every cycle and the pointer moves only on a push.
The slice number in an entry is the column number from the chain and the north or south bit from the column register.

Metadata requests.
Each slice has two credited slots at its column.
A column inserts its oldest request into its chain register when the register to its west is empty and it holds one of its two landing credits.
The landing buffer at the east end has eight entries, two for each column, and returns the credit to the column when the request is issued.

Output ordering
---------------

The east end presents one ordered stream.
The ``media_`` register has a spare beside it.
The spare takes the head of the east-end buffer every cycle while it is empty, and the buffer is popped for a media command only while the spare is empty.
When the output register is empty or accepted at the edge, it loads the spare if that is full and the popped command otherwise, so one command still leaves every cycle.
``media_cmd_ready`` thus reaches only the output register's load enable and the two valid bits, and never the buffer or the grant.
The ``repack_`` register is loaded only while it is empty, so ``repack_ready`` only clears its valid bit and sets the return and ``cmd_repack_done`` flops.
A repack is loaded only when the media register, its spare and the repack register are all empty, and a media command only when the repack register is empty.
A repack therefore appears only after every earlier command of any slice has been accepted, and no later command appears before it is accepted.
Each change of port costs one idle cycle.
This is stricter than the per-slice rule and costs nothing in the sustained hit workload, which has no repacks.

A repack that gives a chunk back waits while the pointer stack, together with the gives already under way, holds 24 entries.
The chunk reaches the allocator one cycle after the repack is accepted, read straight from the repack register, which cannot be reloaded before the end of that cycle.
In that same cycle ``cmd_repack_done`` is pulsed from a register at the east end to the slice that sent the repack, which keeps one repack open until it sees the pulse.

AXI port
--------

Fetches use ID ``s`` and length 1, and the free list uses ID 8 and length 0, with the addresses of the interface table.
The AR and AW registers load only when empty, so each issues at most once every two cycles.
A metadata write issues AW and ``meta_wgrant`` together, and the next write is issued only after the last beat of the previous one is accepted.
Write words move east on a chain register in each column and are packed into the AXI data register (words 0 and 1) and a second-beat register (words 2 and 3).
A read beat is held in one register and sent to the slices as two 128-bit words on the broadcast register, low half first, so ``axi_rready`` allows one beat every two cycles.
The register is free whenever ``axi_rready`` is set, so it loads the R channel on ``axi_rready`` alone, and ``axi_rvalid`` only decides whether the beat counts.
A free-list beat goes from that register straight into the allocator's refill group, in the cycle after it arrives.
``meta_rerror`` is set on a word when its beat or an earlier beat of the same burst had an error, so the last word carries the fetch's result.
Any response other than OKAY counts as an error.

Allocator
---------

The cache holds 32 pointers: a stack of 24, which takes returned chunks, and a refill group of 8, loaded from one free-list beat.
A take is served from the stack first, then from the group, in round-robin order over the slices, one a cycle.
It is answered with ``alloc_empty`` only when the stack, the group and FREE_GROUPS are all empty and no refill or spill is open.

=========  ============================================================================================
action     condition
=========  ============================================================================================
refill     stack below 8, group empty, FREE_GROUPS not 0, no refill or spill open
spill      stack full at 24, no refill or spill open, write path idle, FREE_GROUPS below 0x3FFFFFF; the bottom 8 entries are written
=========  ============================================================================================

FREE_GROUPS is decremented when a refill issues and incremented when a spill issues.
It is 26 bits wide, one bit more than the 2\ :sup:`25` groups that 2\ :sup:`28` chunks fill, so a spill never carries a true count past its largest value, and the spill condition keeps a written count of 0x3FFFFFF from wrapping to 0.
A spill that gets an error response decrements it again, and a refill that gets one loads nothing, so those eight chunks are lost.
LOW_FREE is registered from the cached count plus eight times FREE_GROUPS against WATERMARK.
The sum is 30 bits wide, because eight times the largest FREE_GROUPS plus a full cache (``8 * (2^26 - 1) + 32``) exceeds 2\ :sup:`29`.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` each feed the D input of a ``cmt_reset_sync``, two plain flops with no asynchronous clear, and every register behind them has a synchronous reset.
The pin is the first flop's only load, so a reset enters and leaves the engine at clock edges.
In scan mode the synchronizer output is held released.

A register with a synchronous reset clears at the edge after the synchronizer's second flop falls, and at that edge a port register still drives what the cycle before left in it.
A transfer at that edge would meet logic that is being cleared, so every ready and valid output of clk_core is the AND of its port register and the core synchronizer's output, and ``reg_ack`` is the AND of its register and the cfg synchronizer's output.

=====================  =====================================  ==========================================================
output                 port register                          gate input
=====================  =====================================  ==========================================================
``host_req_ready``     ``u_ingress.host_req_ready``           ``u_core_reset_sync.stage2``, as ``core_sync_n``
``media_cmd_valid``    ``u_cmd_merge.media_cmd_valid``        ``core_sync_n``
``repack_valid``       ``u_cmd_merge.repack_valid``           ``core_sync_n``
``axi_awvalid``        ``u_axi_port.axi_awvalid``             ``core_sync_n``
``axi_wvalid``         ``u_axi_port.axi_wvalid``              ``core_sync_n``
``axi_bready``         ``u_axi_port.axi_bready``              ``core_sync_n``
``axi_arvalid``        ``u_axi_port.axi_arvalid``             ``core_sync_n``
``axi_rready``         ``u_axi_port.axi_rready``              ``core_sync_n``
``reg_ack``            ``u_reg_block.reg_ack``                ``u_cfg_reset_sync.stage2``, as ``cfg_rst_n``
=====================  =====================================  ==========================================================

If ``rst_core_n`` falls between edges 0 and 1, the second flop takes the low level at edge 2, so the outputs read low at edge 3, the edge at which the logic behind them is cleared.
Edge 2 is therefore the last edge at which a clk_core port can transfer, and a transfer at edge 1 or 2 is taken and then lost with the rest of the traffic.
In the same way, the second ``clk_cfg`` edge after ``rst_cfg_n`` falls is the last at which ``reg_ack`` can be seen high.
After that the outputs stay low until their registers leave reset, which on clk_core is eight cycles after the synchronizer releases (see below).

Each gate is one AND gate between the port register and the pin, and the synchronizer's second flop drives its other input.
The gate takes that flop and not the pin, because a path from the reset pin to the east ports does not fit their output budgets, while a path from a flop starts at a clock edge like any other port path.
The core synchronizer's second flop is thus on the output paths of the west port and of every east port, and the cfg synchronizer's second flop on that of ``reg_ack``.
Sign-off counts both as port registers, so their clock arrival is held to the same window as that of the other port registers.
The payload outputs are not gated, since they are read only under their valid.

The slices get the synchronized core reset through a root register and a column register.
Because a slice sees the reset three registers late and may present stale outputs until then, the top's own logic stays in reset for eight cycles after the synchronizer releases.
``host_req_ready`` then rises once every slice reports ``stat_reset_done``, the configuration reload has completed, STARTED is set and QUIESCE is clear.

Clock gating
------------

Every data register group of the top that loads only on an event has a ``cmt_clock_gate`` of its own, with ``scan_en`` on the test enable, so it sees no clock while the engine waits for traffic.
The gate's enable is the condition under which the RTL writes the group, ORed with the reset where the group has a synchronous reset, so every register holds the same value in every cycle as it would on the free clock.
Where the write has more than one source (the pointer stack, the AXI address registers), the branches stay in the RTL and only the outer condition moves to the gate.
Each gate feeds between 29 and 227 flops, which keeps the tree that the tree builder makes below it small.

==========================  ========================================  =====  =====  ==========================================================
unit                        group                                     flops  gates  enable
==========================  ========================================  =====  =====  ==========================================================
ingress                     skid slots                                134    2      ``host_req_ready`` with the write pointer at the slot
ingress                     broadcast request                         64     1      ``issue``
ingress                     column request registers                  256    4      a ``broadcast_valid`` bit of the column's two slices
command merge               slice command queues                      3,264  32     an arrival with the write pointer at the entry
command merge               east-end buffer entries                   315    3      buffer not full, with the write pointer at the entry
command merge               ``repack_`` register                      89     1      ``load_repack``
AXI port                    request slots                             608    16     a push with the write pointer at the entry
AXI port                    landing buffer                            328    8      a push with the write pointer at the entry
AXI port                    request chain registers                   161    4      an entry from the west, or an insert
AXI port                    AR and AW registers                       96     2      a refill or fetch, and a spill or metadata write
AXI port                    write data and second beat, by half       513    4      the cycles that write the half (``axi_wlast`` with the upper)
AXI port                    ``meta_rdata`` and ``meta_rerror``        129    1      a held beat for a slice
allocator                   pointer stack, in thirds                  672    3      ``return_valid`` or a take from the stack
allocator                   refill group                              224    1      ``refill_valid`` or a take from the group
allocator                   take answer                               29     1      ``serve``
status                      error counters                            192    1      reset or any seen error bit
register block, clk_core    configuration copy, FREE_GROUPS value     128    1      reset or ``config_capture``
register block, clk_core    status snapshot                           229    1      ``status_start``
register block, clk_cfg     configuration registers, written mask     134    1      reset or a register write
register block, clk_cfg     configuration snapshot                    138    1      ``transfer_start``
register block, clk_cfg     status copy                               227    1      reset or a new status request
register block, clk_cfg     ``reg_rdata``                             32     1      reset or a read
==========================  ========================================  =====  =====  ==========================================================

That makes 90 gates over 7,962 flops.
About 1,850 flops stay on the free clock.
About 470 of them are control registers (valid bits, pointers, counts, credits and handshake flags), which must see every cycle.
The other 1,386 are data registers that the RTL loads in every cycle in which their stage is empty, so a gate would change what they hold.
These are the command merge's column registers (412 flops), the media spare and output registers (200), the write word chain (512) and the read beat register (262).
What the first two hold while empty reaches the ``media_`` outputs while ``media_cmd_valid`` is low.
The read beat register loads on ``axi_rready``, which is high while the engine is idle, so a gate on it would save nothing.

While the engine is idle, two gated groups stay open: the skid slot under the write pointer, because ``host_req_ready`` is high, and the east-end buffer entry under the write pointer.
The status snapshot opens once every 64 cycles and the status copy once a handshake.
The idle power with these gates has not yet been measured on a routed netlist.

Scan
----

The top's own flops form chains 0 to 37 on clk_core and chains 38 and 39 on clk_cfg, stitched after placement, so the RTL ties ``scan_out[39:0]`` to 0 and leaves ``scan_in[39:0]`` open.
With about 9,000 clk_core flops, 38 chains keep each under 300 flops.
Slice ``s`` takes ``scan_in`` and ``scan_out`` bits ``40 + 32 s`` to ``71 + 32 s``.

Crossings
---------

======================  ============  ====================================================================
signal                  direction     use
======================  ============  ====================================================================
``config_req``          cfg to core   a configuration snapshot is held; the core loads its copy when it rises
``config_ack``          core to cfg   follows ``config_req``
``reload_req``          core to cfg   set by core reset, cleared by the next load; asks for a transfer
``status_req``          core to cfg   a status snapshot is held; the register block loads it when it rises
``status_ack``          cfg to core   follows ``status_req``
``core_running``        core to cfg   STATUS.CORE_RESET, and whether a CONTROL action or a FREE_GROUPS count may be taken
======================  ============  ====================================================================

Each is one bit through ``cmt_sync``.
The two snapshots are multi-bit data held stable during their handshake, and only the receiving side's load enable, taken from the synchronized request, touches them.
The configuration snapshot carries a mask with one bit for each of CONTROL, META_BASE_LO, META_BASE_HI, FREE_BASE_LO, FREE_BASE_HI and WATERMARK.
A bit is set by a write to its register and cleared only by a cfg reset, and the core loads a field only when its bit is set, so after a cfg reset a write to WATERMARK alone leaves the core's META_BASE and FREE_BASE as they were.
The reload after a core reset sends the same mask, and fields that were never written stay at their reset value of 0.
FREE_GROUPS has a flag of its own instead, because its value replaces a count that the core keeps changing, and the core loads the value only from a transfer that carries the flag.

INVALIDATE, START and CLEAR_LOST are actions rather than values, and each has a pending flag in the register block.
The FREE_GROUPS flag is treated in the same way, because a core reset empties the allocator and software rebuilds the free list after it, so a count written before the reset must not be loaded after it.
A write sets a flag only while ``core_running`` reads 1 there, and the flags are cleared while it reads 0.
While ``reload_req`` is seen, a transfer carries no flag and leaves the flags set, so they go with the next transfer, which starts as soon as the reload's handshake has finished.
The core also ignores the actions and the FREE_GROUPS flag of the transfer that completes its reload, because that transfer may have been started before the reset, from synchronized flags that had not yet changed.
For example, a core reset that meets an open transfer just after the core has loaded it clears ``config_ack`` before ``clk_cfg`` has seen it, so ``config_req`` stays high through the reset and the core loads the same snapshot again as its reload.
Together these keep an action or a FREE_GROUPS count written before or during a core reset from acting after it.
This matters for START, since a START that outlived the reset would let traffic in before the free list has been rebuilt, and for FREE_GROUPS, since a refill from the old count would hand out chunks that are also in the rebuilt list.
The allocator's count therefore stays at 0 after a core reset until software writes FREE_GROUPS.
The core's STARTED flag is set by START, cleared only by a core reset, and gates ``host_req_ready`` through the ingress enable.
CLEAR_LOST and INVALIDATE become one-cycle pulses that the ingress broadcasts to every slice.

The status copy in the register block holds STARTED, LOST (any slice's ``stat_lost_pages``) and COUNT_LOST beside the other values.
STARTED and LOST read 0 while ``core_running`` reads 0, and their copies are cleared then too, because a copy taken just before a core reset could otherwise show them after it.
The handshakes are four-phase levels, so a reset of one side only drops its own level and is never taken as a new transfer.
The snapshot registers have no reset for the same reason.
A core status snapshot is started every 64 core cycles when the previous handshake has finished.

Verification status
-------------------

The top is lint clean with Verilator (``--lint-only -Wall``) against the slice RTL.
The engine testbench's twelve runs pass, with 1000 hit translations per 1000 cycles and 13 cycles of hit latency.
They also passed on a generic gate netlist that Yosys with ``read_slang`` makes from the top, with the slice RTL beside it, before the start flag, the lost-page table and the present reset synchronizer were added, and that netlist has not been simulated since.
The netlist of the ORFS synthesis, with its ASAP7 cells, was not simulated.

The reset pins were checked on generic Yosys netlists of the top (with the slices as black boxes) and of the slice.
In both, each reset pin has one load, the D input of a flop clocked by its own clock, and no flop has an asynchronous set or clear.
The same check fails on the earlier synchronizer, whose pins drove an OR gate into four asynchronous clears at the top, and on the earlier slice, whose pin also drove the entry gate's enable.

An earlier form of the chain grant, a loop that set ``grant[last_grant + offset]``, was synthesized by ``read_slang`` into a grant that never reached columns 2 and 3, so the queues of slices 4 to 7 were swept away.
The grant has kept fixed loop indices since then.

The first placement of the top found five paths of the RTL that missed the clock at the slow corner, with ideal clocks.
Each was changed as described above.
The changed top was then placed twice through detailed placement with the flow's settings, first without and then with the delayed count of open AXI transactions, and each row below gives the worst path that starts or ends at the same place, whatever its route.
The slacks follow the placement's setup repair, which stops at 0 ps, and rest on the slice's placed abstract with SRAMs that have a typical view only, so they are estimates.

=====================================================  ==========  ===========  ===========
path                                                   before      placement 1  placement 2
=====================================================  ==========  ===========  ===========
column registers to the east-end buffer (chain grant)  -154.6 ps   +41.2 ps     +1.0 ps
grant registers                                        --          +144.1 ps    +2.6 ps
ready inputs to the ``media_`` data registers           -77.5 ps   +173.4 ps    +214.5 ps
``repack_ready`` to any register                        -69.4 ps   +89.1 ps     +44.6 ps
into the allocator's pointer stack                      -21.2 ps   +128.9 ps    +8.9 ps
valid and ready outputs of the ``axi_`` port            -15.4 ps   +103.7 ps    +79.5 ps
``axi_rvalid`` to any register                          --          -51.9 ps     +127.4 ps
host inputs to any register                             --          -1.7 ps      -19.1 ps
=====================================================  ==========  ===========  ===========

The two placements differ by up to 140 ps on the chain paths, because in the second the grant registers landed away from their columns and their chain selects, and the repair then stopped at 0 ps.
In the second, the one functional miss is ``host_req_valid`` through the skid count into ``host_req_ready`` (-19.1 ps), and every other functional path meets.
Synthesis gives 43,069 cells for the top, of which 9,700 are flip-flops, and 45,627 cells after placement without the tap cells.
