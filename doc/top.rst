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
command merge      ``cmt_cmd_merge``       slice command queues, column registers, chain grant, east-end buffer, ``media_`` and ``repack_`` registers, repack acceptance
command queue      ``cmt_cmd_queue``       four entries of 102 bits, each on its own gated clock
AXI port           ``cmt_axi_port``        metadata request slots and chain, landing buffer, AR and AW issue, write word chain and beats, read words, write responses
allocator          ``cmt_allocator``       pointer stack, refill group, take arbitration, refill and spill requests
register block     ``cmt_reg_block``       register port in clk_cfg, configuration and status crossings, the core's copy of the configuration
status             ``cmt_status``          error counters, slice reset and idle state, ingress enable
FIFO               ``cmt_fifo``            plain flop FIFO used for the small buffers
=================  ======================  =============================================================

Hit pipeline
------------

A request accepted at edge ``t`` is written into the skid register at that edge, and its media command is presented for edge ``t + 13``.
The top owns cycles 1 to 3 and 11 to 13.

=====  ==================================  =================================================================
cycle  register                            work before the edge
=====  ==================================  =================================================================
1      skid register                       range check and slice hash on the host inputs
2      broadcast register                  head of the skid register, credit check of its slice, one-hot slice valid
3      column register                     ``req_*``, ``req_poison`` and ``wake`` for the two slices of the column
4-10   slice                               lookup and command build inside the slice
11     column command register             north or south slice, from its queue or straight from the slice
12     east-end buffer                     one column chosen by the chain grant, through the west-to-east chain
13     ``media_`` or ``repack_`` register  head of the east-end buffer, when both output registers are free
=====  ==================================  =================================================================

A queue is bypassed when it is empty, so a command waits nowhere without contention.
``wake`` is a flop beside ``req_valid`` in the column register, set for a request or for ``cfg_invalidate``, so the slice's gate opens in the cycle before its input register captures.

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
A round-robin grant picks one valid column register a cycle while the two-entry east-end buffer held fewer than two entries at the start of the cycle.
The chosen register drives the chain, a 4:1 choice made column by column from west to east, into the buffer.
Column ``c`` puts its entry on the chain when it would win among columns 0 to ``c`` alone, and a column further east that wins overrides it, so each chain select depends only on column registers at or west of it.
The buffer space and the columns east of ``c`` reach only the push at the east end and the column loads, each across the spine once.
For example, with the priority starting at column 2 and columns 0, 1 and 3 valid, column 1 passes on the entry of column 0, which comes before it in the rotation, and column 3 replaces that entry, because it comes first.
With the buffer drained each cycle its count stays at one, so a grant is given every cycle.
The buffer entries also carry the slice number, two bits from the grant and one from the column register.

Metadata requests.
Each slice has two credited slots at its column.
A column inserts its oldest request into its chain register when the register to its west is empty and it holds one of its two landing credits.
The landing buffer at the east end has eight entries, two for each column, and returns the credit to the column when the request is issued.

Output ordering
---------------

The east end presents one ordered stream.
A command is loaded into the ``media_`` or the ``repack_`` register only when both registers are empty or being accepted at that edge.
A repack therefore appears only after every earlier command of any slice has been accepted, and no later command appears before it is accepted.
This is stricter than the per-slice rule and costs nothing in the sustained hit workload, which has no repacks.
A repack that gives a chunk back waits while the pointer stack, together with the gives already under way, holds 24 entries.
The chunk reaches the allocator one cycle after the repack is accepted.
In that same cycle ``cmd_repack_done`` is pulsed from a register at the east end to the slice that sent the repack, which keeps one repack open until it sees the pulse.

AXI port
--------

Fetches use ID ``s`` and length 1, and the free list uses ID 8 and length 0, with the addresses of the interface table.
The AR and AW registers load only when empty, so each issues at most once every two cycles.
A metadata write issues AW and ``meta_wgrant`` together, and the next write is issued only after the last beat of the previous one is accepted.
Write words move east on a chain register in each column and are packed into the AXI data register (words 0 and 1) and a second-beat register (words 2 and 3).
A read beat is held in one register and sent to the slices as two 128-bit words on the broadcast register, low half first, so ``axi_rready`` allows one beat every two cycles.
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
spill      stack full at 24, no refill or spill open, write path idle; the bottom 8 entries are written
=========  ============================================================================================

FREE_GROUPS is decremented when a refill issues and incremented when a spill issues.
A spill that gets an error response decrements it again, and a refill that gets one loads nothing, so those eight chunks are lost.
LOW_FREE is registered from the cached count plus eight times FREE_GROUPS against WATERMARK.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` each pass through a ``cmt_reset_sync``, and every register behind them has a synchronous reset.
The slices get the synchronized core reset through a root register and a column register.
Because a slice sees the reset three registers late and may present stale outputs until then, the top's own logic stays in reset for eight cycles after the synchronizer releases.
``host_req_ready`` then rises once every slice reports ``stat_reset_done``, the configuration reload has completed and QUIESCE is clear.
The ready and valid outputs and ``reg_ack`` are gated with their synchronizer output, so they fall with the reset pin rather than at the next edge.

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
``core_running``        core to cfg   STATUS.CORE_RESET
======================  ============  ====================================================================

Each is one bit through ``cmt_sync``.
The two snapshots are multi-bit data held stable during their handshake, and only the receiving side's load enable, taken from the synchronized request, touches them.
The configuration snapshot carries a mask with one bit for each of CONTROL, META_BASE_LO, META_BASE_HI, FREE_BASE_LO, FREE_BASE_HI and WATERMARK.
A bit is set by a write to its register and cleared only by a cfg reset, and the core loads a field only when its bit is set, so after a cfg reset a write to WATERMARK alone leaves the core's META_BASE and FREE_BASE as they were.
The reload after a core reset sends the same mask, and fields that were never written stay at their reset value of 0.
FREE_GROUPS has its own flag, set by a write and cleared when the transfer starts, because its value replaces a count that the core keeps changing.
The handshakes are four-phase levels, so a reset of one side only drops its own level and is never taken as a new transfer.
The snapshot registers have no reset for the same reason.
A core status snapshot is started every 64 core cycles when the previous handshake has finished.

Verification status
-------------------

The top was linted with Verilator (``--lint-only -Wall``), clean with a port-only slice and with the slice RTL that has ``cmd_repack_done``.
A private smoke test with a behavioural slice passed, both on the RTL and on the netlist that Yosys with ``read_slang`` makes from it: 13 cycles of hit latency, one request a cycle spread and to a single slice, random backpressure, AXI errors, both resets, and the written mask after a cfg reset.
The engine testbench's twelve runs passed with the slice RTL set to four command credits, with 1000 hit translations per 1000 cycles over all slices and to one page, and 13 cycles of latency.
With three credits the workload run fell to 999, and with eight credits against four-entry queues the ordering, resets and mixed runs failed, as expected from queue overflow.

An earlier form of the chain grant, a loop that set ``grant[last_grant + offset]``, was synthesized by ``read_slang`` into a grant that never reached columns 2 and 3, so the queues of slices 4 to 7 were swept away.
The present form was compared with the RTL over all inputs, and the whole netlist passed the smoke test.
Synthesis with the ASAP7 slow-corner libraries, with the slice as a black box, gives 28,398 cells for the top, of which 9,509 are flip-flops, against 35,968 cells with eight-entry queues.
No timing or placement has been run on the top yet.
