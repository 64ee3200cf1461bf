Verification of the CMT engine
==============================

The top-level testbench ``cmt_tb`` (``tb/cmt_tb.sv``) drives ``cmt`` from its ports alone, and every rule it checks comes from the interface contract, without reference to the RTL.
Some directed phases place their stimulus where mutant testing showed a gap, for example a write in each entry of the ordering table, but they check only what the contract states.
It plays every party around the engine: the transaction layer on ``host_``, the media controller on ``media_`` and ``repack_``, an AXI4 subordinate that holds the metadata of every page and the media free list, and the register software on ``reg_``.
A scoreboard keeps the layout of every page and the state of every chunk, and checks each command when the port accepts it.
The reference functions (page hash, SEC-DED, prefix sum, expected media command, resize, victim choice, layout before a repack) are in ``tb/cmt_tb_pkg.sv`` and mirror the Python reference model ``model/cmt_model.py`` function for function.
The layout before a repack has no counterpart in the Python model.

Structure
---------

Host driver.
  Requests wait in a queue and are presented with a gap or after the engine has drained.
  ``host_req_valid`` stays high until the request is accepted, and the payload carries random values while no request is presented.
  Tags are unique among the open requests, so a command is matched to its request by tag.

Media command and repack sinks.
  Each ready follows its own pattern: always high, random, long stretches low, held apart (``media_cmd_ready`` high while ``repack_ready`` is low and the other way round, switching every ``apart_period`` cycles), or stalled (low for 200 to 700 cycles, then high for one to three).

AXI subordinate.
  It accepts AR, AW and W with random ready, answers after a random delay, keeps responses of one ID in order and interleaves the beats and responses of different IDs.
  W beats may arrive before their address.
  A write is stored when its last beat arrives, also when its response is later an error.
  On request it flips one or two bits of a metadata word in a fetch, answers a fetch with SLVERR, answers a metadata write with SLVERR, or holds a fetch or write response for a number of cycles or until the run releases it.

Register driver.
  A single process on ``clk_cfg`` runs each four-phase access, and a monitor checks that ``reg_ack`` rises only for a request, that ``reg_rdata`` holds while ``reg_ack`` is high, and that ``reg_ack`` is low from the fourth ``clk_cfg`` edge of a cfg reset.
  At power-up and after every core reset the bench follows the software sequence: the configuration, FREE_GROUPS once STATUS.CORE_RESET reads 0, then CONTROL with START set.
  A cfg reset is held for five ``clk_cfg`` edges and a core reset for at least 20 ``clk_core`` cycles, so every reset is longer than the four cycles that the contract asks for.

Scoreboard.
  Commands of one page must leave in acceptance order.
  At each accepted command the scoreboard computes the expected command from the page's current layout and compares every field.
  A write that changes a class must have had its repack accepted first.
  At each accepted repack the scoreboard takes the oldest open metadata write of the page, checks that its write response has returned, that the written image is exactly the new layout with correct check bits, and that the repack fields follow from it.
  The new layout is applied only then, so a command accepted before the repack is checked against the old layout and one after it against the new one.
  It also decodes the page's metadata as media holds it at that moment, and the old layout rebuilt from it and the repack fields must be the layout the earlier requests used.
  The scoreboard keeps each slice's lost-page table and overflow flag as well.
  Every poisoned command of an in-range write enters its page, and a read of a page in the table accepted after the failed write, or a read of a slice whose table has overflowed, must be poisoned.

Checks
------

================================  ===========================================================================================
what                              rule checked
================================  ===========================================================================================
media command                     every field against the model, page order, no command without a request, valid and payload held until accepted
repack                            every field, after all earlier commands of the page, after the write response of its metadata write; at acceptance the layout rebuilt from media's metadata and the repack fields equals the layout before the resize
one repack open per slice         no metadata write of a slice is presented on AW while a repack of that slice is presented on ``repack_``
slice stream                      a slice never presents a media command and a repack at the same time
metadata fetch                    ID is the slice, length 1, address ``META_BASE + 64 * page``, a request to the page is open, no fetch of the page is open, no metadata write of the page waits for its response, the page is not certainly cached, not every way of its set is held by a resize, at most two fetches of the slice open
victim choice                     in sets under the victim model, every request hits or fetches exactly as the model says, so a replaced page is fetched again and no cached page is
metadata write                    ID, length, address, clean SEC-DED words, zero fields zero, exactly one class changed, pointers kept, a new chunk comes from the free chunks and no page holds it, no earlier write of the page still waits for its repack
free list                         refill and spill IDs, lengths and addresses from the model's group count, no refill while a spill waits for its response, no spill while FREE_GROUPS stands at 0x3FFFFFF, spilled pointers are held by the allocator, strobes and WLAST
poison                            out-of-range pages, failed write-backs and uncorrectable words that the request needs must be poisoned; ECC, fetch error and no-space poison only where the model allows it; poisoned commands carry zeros
lost pages                        a read of a lost page accepted after its failed write, and every read of a slice after its table has overflowed, is poisoned; writes are never poisoned by the table, and reads accepted before the failed write are not poisoned by its page's entry, but an overflow can poison any read of the slice still in flight; CLEAR_LOST and a core reset empty the tables
refetch after an uncorrectable    a request accepted after an ECC-poisoned command of its page has left, with no other request to that page open, must fetch the page again, unless it is a read that the lost-page table poisons
zero fields                       pages stored with random bits in the zero fields and unused pointers are served as if those bits were 0, and a resize writes them as 0
counters and status               COUNT_*, FREE_GROUPS, FREE_CACHED and STATUS (STARTED and LOST included) read back at every check point against the model, COUNT_CORRECTED exactly; the errors and lost runs check them after each kind of poison
start                             ``host_req_ready`` is low from a core reset, power-up included, until software has written START, with QUIESCE clear and the reload done; STATUS.STARTED reads 0 until then, and READY, STARTED and LOST read 0 in core reset
resets                            every valid output, ``host_req_ready``, ``axi_rready`` and ``axi_bready`` low from the fourth cycle of core reset, ``reg_ack`` low from the fourth ``clk_cfg`` edge of a cfg reset, no command or fetch for a request from before the reset, a request presented in the first cycle of ``host_req_ready`` after START
configuration after a cfg reset   every rw register reads 0 after a cfg reset, while the core keeps QUIESCE, both bases and WATERMARK; a later write loads its own register alone, so fetches, refills, STATUS.READY and LOW_FREE follow the core's copy
stalled resize                    requests to another page of the slice all leave within 800 cycles while a resize waits for its write response
full ordering table               a class change and three reads to a cached page, with every other entry of the slice held by misses, are all served, and the page is not fetched again
latency                           unloaded hits take exactly 13 cycles from acceptance to the accepting edge on ``media_``, also beside a miss that waits for a fetch slot
throughput                        1000 hit translations per 1000 cycles, spread over the slices and to one page
idle                              no output moves during a long idle stretch
================================  ===========================================================================================

A page is certainly cached when its last fetch completed cleanly and no other page of its slice and set has been fetched since, with no invalidation or core reset in between.
A fetch of such a page is an error under any replacement policy.
A fetch of a page that was fetched before is also an error while its set has seen at most four pages since the caches were last emptied, because a 4-way set then has room for all of them.
A fetch that returned an uncorrectable word or an error response allows the next fetch of its page.

Directed phases can also put sets under an exact victim model.
They then send at most one request to each of these sets at a time, so the model knows the page in every way and the three tree bits.
At each fetch the model takes the lowest invalid way or the way the tree names, and drops the page that was there.
At each fill and each hit it turns the tree bits away from the way.
A request to such a set must then fetch its page exactly when the model does not hold it.
For example, after pages A, B, C and D are filled and touched in the order B, A, D, C, a fifth page E replaces B, and a read of B must fetch it again while A, C and D hit.
When the tree names a way whose fill is still open, the model stops at that set.

Runs
----

Every run uses a fixed seed and ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the reason.
A watchdog stops a run after 80,000 cycles, or after 6,000 cycles without a command while requests are open.

=========================  =======================================================================================================  =========================
plusargs                   what it does                                                                                             covers
=========================  =======================================================================================================  =========================
``+test=workload``         64 pages over all slices fetched, then read hits and writes that keep the class, one per cycle; prints   finding 5
                           ``FIGURE hit_translations_per_kcycle`` over 2,000 cycles, then repeats to one page
``+test=latency``          directed case ``latency``: isolated hits, straddling lines and writes that keep the class, more          finding 4
                           requests to one slice than its queue holds; prints ``FIGURE hit_latency_cycles``
``+test=resize``           directed case ``resize``: grows and shrinks, back-to-back class changes to one page, write then read     finding 1
``+test=misses``           victim sweep over all 512 sets: four fills, touches that leave pair 0 and then pair 1 to be replaced,    finding 3
                           each followed by a miss, the five pages in random order, touches in way order, then a sixth page whose
                           fetch is answered late while the page it replaces is read again; then six pages in one set, a resize
                           held at its write response with four misses to its set, four held resizes and a fifth page that must
                           wait for a way
``+test=ordering``         frequent resizes with ``media_`` and ``repack_`` ready held apart, then in long stretches; then in       finding 2
                           every slice, class changes that find the resize sequencer busy in every table entry, and a missing page
                           with seven reads below and above a resize held at its write response
``+test=credits``          isolated requests to one slice with gaps long enough for its clock gate to close, then a burst           finding 4
``+test=freelist``         empty free list (no-space poison), chunks returned and taken again, refill, more returns than the        finding 9
                           pointer cache holds (spill), takes from the spilled groups, LOW_FREE
``+test=errors``           single-bit errors in data, check and parity bits, double-bit errors, SLVERR on a fetch and on a          finding 9
                           metadata write, SLVERR on a shrink and on a grow in every slice with a read behind each that the
                           lost-page table poisons, out-of-range pages, the counters after each of these; 128 pages with set zero
                           fields; then in every slice and word a double error of bit 0 with each position 1 to 127 and a single
                           error at each pointer and class bit; then SLVERR on a write-back with the write in each of the eight
                           table entries; then in every way of every set of slice 0 an uncorrectable fill and the fetch that must
                           follow; then resizes of pages with set zero fields; then in every slice a class change that keeps eight
                           chunks in each of two pages whose pointers are bitwise inverses, so every pointer bit is written as 0
                           and as 1
``+test=registers``        STATUS before START, then START, reset values, read and write with reserved bits, read-only registers,
                           unlisted addresses, QUIESCE, INVALIDATE, a new META_BASE, the watermark
``+test=resets``           core reset in mid-traffic with AXI bursts open, then FREE_GROUPS, START and a request in the first       findings 6, 7, 8
                           ready cycle checked against the programmed bases; cfg reset in mid-traffic, then single CONTROL writes
                           and fetches that must keep the core's bases; core reset while the slices are gated; core reset with a
                           missing page, reads held behind it and a resize in every slice, once with the fetches answered late and
                           once with AXI taking no address, then a read to each slice from the first ready cycle, and later reads
                           and a class change of the pages that had work open; three core resets while every slice takes a
                           stream of misses to new pages, each followed by eight misses to every slice with late fetches
``+test=idle``             a few fetches, then 4,000 idle cycles with constant inputs; gives the idle activity for power
``+test=mixed``            random traffic with every ready pattern, interleaved AXI, a crowded set and out-of-range pages
``+test=repack_stall``     ``repack_ready`` stalled for 200 to 700 cycles at a time while class changes to one page and to three    one repack open per slice
                           other pages of its slice, reads, and writes that keep the class queue up; prints how many repacks were
                           held and for how long
``+test=order_pressure``   in four slices, seven requests held behind two fetches (one into the set of a cached page P), then a     ordering entries
                           class change of P and three reads of P back to back, with the fetch into P's set answered while the
                           class change holds P's way; the class change keeps the count, grows or shrinks
``+test=start``            core reset alone under load, 2,000 cycles with a request presented, QUIESCE clear and FREE_GROUPS        start after a core reset
                           written, then START and a request in the first ready cycle; cfg reset alone in mid-traffic without a
                           new START; core reset of idle slices
``+test=lost``             every slice's table filled one entry at a time, its pages failing again each round with reads after      lost pages
                           each, then CLEAR_LOST; in one slice, a write poisoned by a fetch error, by an uncorrectable class word,
                           by a write-back error and by an empty free list, each followed by a write and reads of the page, reads
                           of another page of the slice and of every other slice; then an invalidation, a repeated failure, a
                           fifth page that overflows the table, CLEAR_LOST, and a core reset
``+test=cfg_reset``        cfg reset alone in mid-traffic with WATERMARK above the free count, and the registers read from the       configuration mask
                           first access after it; META_BASE_LO alone with the metadata moved under the old META_BASE_HI;
                           FREE_GROUPS alone, then more growing writes than the pointer cache holds, so refills read the old
                           FREE_BASE; a second cfg reset while the core is quiesced and reads wait at the port, then WATERMARK
                           alone, which must leave the ingress closed, and the waiting reads after CONTROL is written
``+test=free_reset``       a core reset 1 to 10 cycles after a FREE_GROUPS write reaches ``reg_``, falling inside a cycle and 4 to  free list after a reset
                           7 cycles long, and then a write made inside a core reset, each with the engine quiesced; no refill for
                           200 cycles after the reset and FREE_GROUPS and FREE_CACHED read 0 until software writes the rebuilt
                           list, then a refill, START and traffic
``+test=starve``           hits to four cached pages of one set at one per cycle for 1,500 cycles, then at one per second cycle,    bounded wait of a miss
                           each stream with a read of a fifth page of the set 300 cycles in, then in every slice 400 hits at one
                           per cycle to two sets in opposite phase with four cached pages each, the same with one to three, and to
                           one set with one to three, each with a read of a new page of each set among them, whose command must be
                           presented within 200 cycles of its acceptance
``+test=reset_edges``      eight core resets in traffic that keeps ``host_req_valid`` high in every cycle, each falling inside a    ports in reset
                           cycle and 6 to 15 cycles long, with every valid output, ``host_req_ready``, ``axi_rready`` and
                           ``axi_bready`` low from the third edge of the reset to the second edge after its release; then eight
                           cfg resets while ``reg_ack`` is high, with ``reg_ack`` low over the same ``clk_cfg`` edges
``+test=low_free``         one group refilled and the engine quiesced, then FREE_GROUPS from 0 to 0x3FFFFFF against WATERMARK       LOW_FREE at full width
                           values on both sides of the free count, with LOW_FREE checked against the sum computed at full width,
                           among them counts whose sum is wrong when cut to 28 bits
``+test=miss_hold``        in one slice, two misses whose fetches are answered 1,500 cycles late and a third miss to the set of a   waiting miss and fetch
                           cached page A, then lone hits to A, to a page of another set and to another slice, which must take       slots
                           13 cycles; the same with a burst of 30 hits at one per cycle to the three pages; then in every slice a
                           miss to a set whose four pages are hit while one request in every 2 to 5 misses in another set, whose
                           command must be presented within 200 cycles of its acceptance
``+test=free_wrap``        one refilled group, FREE_GROUPS written as 0xFFFFFF, 24 returns that spill group 0xFFFFFF, FREE_GROUPS   FREE_GROUPS at 26 bits
                           read as 0x1000000, 48 growing writes served from the stack and from refills of the spilled group and
                           those below it; after a core reset and a restart, FREE_GROUPS written as 0x3FFFFFF, 24 returns that
                           fill the stack and one more that must wait without a spill for 2,000 cycles, then a core reset, the
                           restart and growing writes
=========================  =======================================================================================================  =========================

Reference model and directed cases
----------------------------------

``model/cmt_model.py`` serves a request stream in acceptance order and gives the repack and media command of each request, grouped by page or by slice, and the poison counters.
It reads the initial metadata as stored words, so stored single and double errors are corrected or poisoned as the engine reads them.
A chunk that a growing write takes is named ``Chunk(k)``, because which chunk the allocator hands out is free.
It runs as a library or from the command line (``python3 model/cmt_model.py CASE.json``).
``tests/test_model.py`` is its self-test and runs under pytest or ``python3 -m unittest tests/test_model.py``.

``python3 tests/gen_cases.py`` writes the directed cases into ``tests/cases``.
Each case is five hex files read by ``$readmemh``: the configuration and expected counters, the pages with their four stored words, the free list, the requests with their gaps and flags, and the expected repack and media command of every request.
A symbolic chunk is written with bit 31 set, and the bench binds it to the chunk that the first repack naming it carries.
The latency and resize runs check each command against both the bench's own scoreboard and the model's record, and compare the poison counts at the end, so a difference between the two models fails the run as well.
The bench also re-encodes each page of a case and requires the same words, which cross-checks the two SEC-DED encoders.

Readings of the contract
------------------------

These points are not spelled out in the interface contract, and the bench takes the reading given here.

- ``media_`` and ``repack_`` follow the usual valid/ready rule: once valid, a command stays valid with the same payload until it is accepted.
- The unloaded hit latency is exactly 13 cycles, as the contract states it, and not only at most 14.
- A request accepted at the first or second edge after ``rst_core_n`` falls is lost with the reset, and ``host_req_ready`` reads low from the third edge.
  The ``reset_edges`` run checks every ready and valid output from the third edge of a core reset and ``reg_ack`` from the third ``clk_cfg`` edge of a cfg reset; the other runs check them from the fourth edge.
- A single-bit error is counted once for each request that reads the cached copy and not at the fill, because the contract counts it "at every read".
  COUNT_CORRECTED is checked to equal the number of such reads, which the contract guarantees only while fewer than 1,020 corrections wait in each slice.
- A word is certainly needed by a request when it holds the request's own class (words 2 and 3) or the pointer of its slot (words 0 and 1).
  Double-bit errors go only into such a word, so that "a metadata word it needs" is never in doubt, and the request must then be poisoned.
- "The next request to the page fetches it again" after an uncorrectable word is checked for a request accepted after the poisoned command has left ``media_`` while no other request to the page is open.
  Such a request cannot have passed the tag compare before the way was invalidated.
  In the sweep over slice 0, two pages of one set miss together and the first fetch is answered 20 cycles late, so that both fills are written before either request reads its way.
- A miss chooses its victim before its fetch appears on AR, so a request to the replaced page that is accepted after that fetch misses and fetches its page again.
- "A miss or a resize holds only the requests to its own page in the slice" is checked with a margin: with the write response of a resize held back for 1,500 cycles, the requests to another page of the slice must all have left 800 cycles after they were queued.
- STATUS.READY follows the conditions of ``host_req_ready``, so it reads 0 while STARTED is 0.
- STATUS.READY and LOW_FREE follow the core's copy of QUIESCE and WATERMARK.
  After a cfg reset they can therefore read as before, while CONTROL and WATERMARK read 0.
- A request that found no other request of its page open and no fetch of the page open cannot be poisoned by a fetch of that page that failed before it, because it must fetch the page again.
- A read that the lost-page table poisons needs no metadata, so it may leave without fetching its page.
  The refetch after an uncorrectable word is then required of the next request that the table does not poison, and the lost run sends a write to every lost page ahead of its reads so that the reads follow a clean fetch.
- A read of a lost page that is also queued behind a failed fetch of that page may be counted under the fetch's reason or in COUNT_LOST.
  The bench then checks COUNT_ECC and COUNT_AXI against a range and the sum of the three counters exactly.
- The overflow of a slice's table is certain for reads accepted after the overflowing write's command has been accepted on ``media_``, and either outcome is allowed for reads of other pages of the slice still in flight when the flag is set, those accepted before the overflowing write included.
  While a full table may still overflow because a write of the slice is open, a poisoned read of the slice is taken as lost.
- CLEAR_LOST has taken effect 100 ``clk_core`` cycles after the acknowledge of its write, and the lost run writes it while the engine is idle.
- A metadata write answered with SLVERR is still stored by the subordinate, so that a later fetch sees the layout that the completed resize left.
  The chunk that such a shrink frees is counted as lost, not as free, so FREE_CACHED must not grow when its repack is accepted.
- A set evicts no page while it has held at most four pages since the caches were emptied, that is, an invalid way is filled before a valid one is replaced.
- The contract does not give the number of fetch slots, and the bench takes two from the plan's sizing (``ORDER_ENTRIES / 4`` outstanding misses).
  It counts a fetch as open from its AR until its last beat is accepted, which is shorter than the slot is held, so a third fetch of a slice is an error.
- In the miss_hold run a burst of 30 hits at one per cycle beside a miss that waits for a fetch slot is held to two bounds.
  Because the engine sustains one translation per cycle, a hit waits at most one cycle for each other read of the burst, so it must leave within 13 + 30 = 43 cycles of its acceptance.
  The last read enters at most 30 cycles after the first, so every command of the burst must leave within 30 + 43 = 73 cycles of the first acceptance.
- Where other misses of the slice keep taking the fetch slots, the miss_hold run holds the miss that its set's hits refuse to the starve run's 200 cycles from acceptance to its command, since the slice keeps the next free slot for a recorded miss.

Running the bench
-----------------

``signoff run signoff/cmt.toml --only bench`` builds the bench with Verilator and runs the plusargs entries of ``designs/cmt.json``, keeping each run's log and the command that repeats it.
Sign-off holds a design's bench to twelve runs, so the five runs for the reviews of the plan (repack_stall, order_pressure, start, lost and cfg_reset) and the runs free_reset, starve, reset_edges, low_free, miss_hold and free_wrap are a second bench of the same testbench in the top's sign-off configuration.
A second bench cannot name the slice's instance, so the slice's configuration runs lost and order_pressure in place of registers and idle, which exercise the top's register block and the idle clock gates more than the slice's logic.
The slice's configuration also has a second bench of its own, which runs starve and miss_hold.
``+trace`` adds a line for every accepted request, command, repack, metadata fetch and its return, and metadata write, for every page that the victim model sees replaced, and for every page that enters a lost-page table.
The twenty-three runs take about 14 s together on RTL (miss_hold and free_wrap about 0.4 s and 0.3 s, for about 15,700 and 17,100 cycles), most of it in the misses run (about 32,000 cycles, mostly the victim sweep) and the errors run (about 54,400 cycles).
The resets run takes about 14,200 cycles, and the start, lost, repack_stall, order_pressure and cfg_reset runs about 6,600, 9,300, 18,000, 3,200 and 6,000 cycles.

Scan and reset checks
---------------------

Three scripts of our own cover the scan chains, the outputs in reset and the structure of the reset inputs.
Each writes ``result.txt`` under ``build/checks/`` and fails when it finds a fault or cannot run (a missing tool, file or chain, an unreadable line, a time-out).
``make checks-scan-test`` runs their failing cases in about a minute.

Scan shift (``make scan-shift LEVEL=cmt_slice`` or ``LEVEL=cmt``).
  The gate netlist is written from the level's database (the routed one once it exists) and simulated in Verilator.
  Cell models are read from the ASAP7 Liberty by Yosys, the clock gate ``ICGx1_ASAP7_75t_R`` has a model of our own, and the SRAMs are the models in ``models/``.
  At the top every ``cmt_slice`` is the slice's own gate netlist.
  With ``scan_mode`` and ``scan_en`` high, each chain of the flow's chain report gets a walking one, alternating bits and a random block, each 315 bits long, on its own clock.
  ``clk_core`` runs at 10 ns and ``clk_cfg`` at 13 ns, so a chain on the wrong clock gives a wrong count.
  Each ``scan_out`` must show its input after exactly the chain's length in cycles, inverted once for each SDFH flop, because that flop has only QN.
  A chain fails when it is missing from the report, is clocked other than the interface contract says, holds more than 299 flops or does not flush.

Outputs in reset (``make xprop``).
  Icarus cannot read our SystemVerilog, so Yosys writes the RTL out as plain Verilog first, with its hierarchy and without optimization.
  Both resets are held low for 24 ns (27 ``clk_core`` and 6 ``clk_cfg`` cycles) with every other input idle, and the run goes on for 400 ``clk_core`` cycles.
  At every edge of either clock, from the fourth edge of its own domain's reset on, each control output must be 0 or 1, and each payload must be too while its valid is high.

=====================  ================================================================================
class                  outputs
=====================  ================================================================================
control, clk_core      ``host_req_ready``, ``media_cmd_valid``, ``repack_valid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready``, ``axi_rready``, ``scan_out``
control, clk_cfg       ``reg_ack``
payload                the other ``media_cmd_``, ``repack_``, ``axi_aw``, ``axi_w`` and ``axi_ar`` outputs under their valid, ``reg_rdata`` under ``reg_ack``
=====================  ================================================================================

Reset structure (``make reset-check``).
  At the top each reset pin must reach, through buffers and inverters only, exactly one load.
  That load is the D pin of a flop on the pin's own clock, whose output in turn drives only the D pin of a second flop on that clock.
  No asynchronous set or clear may be reachable from a reset pin through any logic.
  The slice's ``rst_core_n`` comes from a ``clk_core`` register in the top, so the slice needs no synchronizer of its own.
  There the pin must be registered on the ungated ``clk_core``, and no register in its fan-out may sit behind a clock gate.

Figures beside sign-off
-----------------------

Five scripts measure the targets that ``signoff`` does not judge.
Each writes ``result.txt`` and ``result.json`` under ``build/figures/NAME`` and has a make target in ``mk/figures.mk``, and ``make figures`` runs them all.
A script exits with 0 when its targets are met on final data, with 1 on a miss or on an input or tool it cannot use, and with 2 when the targets are met only on an estimate.
``make figures-unit`` runs the failing cases of every script, which are kept in ``tests/cases``.

=======================  ==========================================================  ==============================================
script                   inputs                                                      target
=======================  ==========================================================  ==============================================
``flat_timing.py``       final netlists and SPEF of both levels, each slice          setup and hold slack of at least 0 in func and
                         instance annotated with ``read_spef -path``, ``cmt.sdc``    shift at the slow and the fast corner
                         in each mode, the corner's ASAP7 and SRAM Liberty
``clock_skew.py``        clock arrivals of the func session at the slow corner       clk_core insertion at most 595 ps, skew at
                                                                                     most 100 ps
``slvt_share.py``        ``6_final.odb`` of each level                               SLVT at most 35% of logic cells at each level
``idle_power.py``        RTL dumps of the idle and workload runs, flat netlist       idle standard-cell power at most 15% of full
                         and SPEF, typical-corner Liberty                            load, per level and for the engine
``perf_figures.py``      the bench's latency and workload logs                       hit latency at most 14 cycles, one translation
                                                                                     per cycle, above the link's 1.0 G lines/s
=======================  ==========================================================  ==============================================

The flat timing links the top's netlist with eight copies of the slice's, reads each mode's constraints with 5% OCV (10% on the SRAMs, which have only a typical view), and runs one ``sta`` session for each mode and corner.
Paths that cross a slice pin are listed apart, with their start and end level.
The func session at the slow corner also writes the late clock arrival at every flop and SRAM clock pin of the top and all slices, from which insertion delay and skew are taken.

The SLVT share counts instances of masters ending in ``_SL``.
Fill, decap and tap cells are reported but not judged, because their number follows the free area.

For power we simulate the RTL and dump the engine over the bench's measuring stretches, which are the 4,000 quiet cycles of the idle run and the 2,000-cycle hit window of the workload run.
Register names match between RTL and netlist, so each flop's output and each clock gate's output is annotated from its RTL bit in a SAIF file.
Registers without a match (recoded state machines and a few unnamed flops) and all combinational nets are propagated by OpenSTA.
The SRAM macros are left out of the ratio, since their power is fixed at 3 mW for each 256x128 and 0.5 mW for each 64x28.

What is not checked
-------------------

- Scan: ``scan_en``, ``scan_mode`` and ``scan_in`` are held at 0 and ``scan_out`` is not compared.
- Read data of a poisoned request beyond its zeros, and which request of a page a double-bit error or a fetch error poisons once several are queued behind the miss (the model allows any of them, and requires at least one).
- The victim choice when the way the tree names is held, and the victim choice in sets that see several requests at once.
- Whether a way is replaced while a request to its page is in the slice is seen only through its effects: a fetch while every way of the set is held by a resize, and wrong layouts in later commands.
- The order between pages and between slices, which is free.
- Bits 21 to 27 of the chunks that the allocator hands out and of free list beats, because the bench numbers its free chunks below 2\ :sup:`21`.
  Pointers with those bits set are only read, and written back by class changes that keep the count.
- Configuration changes while requests are in flight, which the contract leaves open.
- Where a returned chunk waits when the stack is full at FREE_GROUPS 0x3FFFFFF.
  The free_wrap run checks only that no spill is made and that FREE_GROUPS and FREE_CACHED read 0x3FFFFFF and 32 for 2,000 cycles, and then ends the wait with a core reset.
- Which four pages an overflowed table keeps, which no read can show, and reads in flight while CLEAR_LOST takes effect.
- A metadata write of a slice whose AW was presented before the slice's repack and whose W beats follow while the repack waits: the bench does not assign W beats to slices.
  A repack that its slice has issued but that still waits in the top's command queue is not yet on ``repack_``, so the one-repack check covers only the cycles in which it is presented there.
