Verification of the CMT engine
==============================

The top-level testbench ``cmt_tb`` (``tb/cmt_tb.sv``) drives ``cmt`` from its ports alone, and every rule it checks comes from the interface contract, without reference to the RTL.
Some directed phases place their stimulus where mutant testing showed a gap, for example a write in each entry of the ordering table, but they check only what the contract states.
It plays every party around the engine: the transaction layer on ``host_``, the media controller on ``media_`` and ``repack_``, an AXI4 subordinate that holds the metadata of every page and the media free list, and the register software on ``reg_``.
A scoreboard keeps the layout of every page and the state of every chunk, and checks each command when the port accepts it.
The reference functions (page hash, SEC-DED, prefix sum, expected media command, resize, victim choice) are in ``tb/cmt_tb_pkg.sv`` and mirror the Python reference model ``model/cmt_model.py`` function for function.

Structure
---------

Host driver.
  Requests wait in a queue and are presented with a gap or after the engine has drained.
  ``host_req_valid`` stays high until the request is accepted, and the payload carries random values while no request is presented.
  Tags are unique among the open requests, so a command is matched to its request by tag.

Media command and repack sinks.
  Each ready follows its own pattern: always high, random, long stretches low, or held apart (``media_cmd_ready`` high while ``repack_ready`` is low and the other way round, switching every ``apart_period`` cycles).

AXI subordinate.
  It accepts AR, AW and W with random ready, answers after a random delay, keeps responses of one ID in order and interleaves the beats and responses of different IDs.
  W beats may arrive before their address.
  A write is stored when its last beat arrives, also when its response is later an error.
  On request it flips one or two bits of a metadata word in a fetch, answers a fetch with SLVERR, answers a metadata write with SLVERR, or holds a fetch or write response for a number of cycles.

Register driver.
  A single process on ``clk_cfg`` runs each four-phase access, and a monitor checks that ``reg_ack`` rises only for a request, that ``reg_rdata`` holds while ``reg_ack`` is high, and that ``reg_ack`` is low in cfg reset.

Scoreboard.
  Commands of one page must leave in acceptance order.
  At each accepted command the scoreboard computes the expected command from the page's current layout and compares every field.
  A write that changes a class must have had its repack accepted first.
  At each accepted repack the scoreboard takes the oldest open metadata write of the page, checks that its write response has returned, that the written image is exactly the new layout with correct check bits, and that the repack fields follow from it.
  The new layout is applied only then, so a command accepted before the repack is checked against the old layout and one after it against the new one.

Checks
------

================================  ===========================================================================================
what                              rule checked
================================  ===========================================================================================
media command                     every field against the model, page order, no command without a request, valid and payload held until accepted
repack                            every field, after all earlier commands of the page, after the write response of its metadata write
slice stream                      a slice never presents a media command and a repack at the same time
metadata fetch                    ID is the slice, length 1, address ``META_BASE + 64 * page``, a request to the page is open, no fetch of the page is open, no metadata write of the page waits for its response, the page is not certainly cached, not every way of its set is held by a resize
victim choice                     in sets under the victim model, every request hits or fetches exactly as the model says, so a replaced page is fetched again and no cached page is
metadata write                    ID, length, address, clean SEC-DED words, zero fields zero, exactly one class changed, pointers kept, a new chunk comes from the free chunks and no page holds it, no earlier write of the page still waits for its repack
free list                         refill and spill IDs, lengths and addresses from the model's group count, no refill while a spill waits for its response, spilled pointers are held by the allocator, strobes and WLAST
poison                            out-of-range pages, failed write-backs and uncorrectable words that the request needs must be poisoned; ECC, fetch error and no-space poison only where the model allows it; poisoned commands carry zeros
refetch after an uncorrectable    a request accepted after an ECC-poisoned command of its page has left, with no other request to that page open, must fetch the page again
zero fields                       pages stored with random bits in the zero fields and unused pointers are served as if those bits were 0, and a resize writes them as 0
counters and status               COUNT_*, FREE_GROUPS, FREE_CACHED and STATUS read back at every check point against the model, COUNT_CORRECTED exactly; the errors run checks them after each kind of poison
resets                            every valid output, ``host_req_ready``, ``axi_rready`` and ``axi_bready`` low from the fourth cycle of core reset, ``reg_ack`` low in cfg reset, no command or fetch for a request from before the reset, a request presented in the first cycle of ``host_req_ready``
stalled resize                    requests to another page of the slice all leave within 800 cycles while a resize waits for its write response
latency                           unloaded hits take exactly 13 cycles from acceptance to the accepting edge on ``media_``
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
When the tree names a way whose fill is still open, the contract leaves the choice open, and the model stops at that set.

Runs
----

Every run uses a fixed seed and ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the reason.
A watchdog stops a run after 80,000 cycles, or after 6,000 cycles without a command while requests are open.

=====================  =======================================================================================================  ===============
plusargs               what it does                                                                                             covers
=====================  =======================================================================================================  ===============
``+test=workload``     64 pages over all slices fetched, then read hits and writes that keep the class, one per cycle; prints   finding 5
                       ``FIGURE hit_translations_per_kcycle`` over 2,000 cycles, then repeats to one page
``+test=latency``      directed case ``latency``: isolated hits, straddling lines and writes that keep the class, more          finding 4
                       requests to one slice than its queue holds; prints ``FIGURE hit_latency_cycles``
``+test=resize``       directed case ``resize``: grows and shrinks, back-to-back class changes to one page, write then read     finding 1
``+test=misses``       victim sweep over all 512 sets: four fills, touches that leave pair 0 and then pair 1 to be replaced,    finding 3
                       each followed by a miss, the five pages in random order, touches in way order, then a sixth page whose
                       fetch is answered late while the page it replaces is read again; then six pages in one set, a resize
                       held at its write response with four misses to its set, four held resizes and a fifth page that must
                       wait for a way
``+test=ordering``     frequent resizes with ``media_`` and ``repack_`` ready held apart, then in long stretches; then in       finding 2
                       every slice, class changes that find the resize sequencer busy in every table entry, and a missing page
                       with seven reads below and above a resize held at its write response
``+test=credits``      isolated requests to one slice with gaps long enough for its clock gate to close, then a burst           finding 4
``+test=freelist``     empty free list (no-space poison), chunks returned and taken again, refill, more returns than the        finding 9
                       pointer cache holds (spill), takes from the spilled groups, LOW_FREE
``+test=errors``       single-bit errors in data, check and parity bits, double-bit errors, SLVERR on a fetch and on a          finding 9
                       metadata write, SLVERR on a shrink and on a grow in every slice, out-of-range pages, the counters
                       after each of these; 128 pages with set zero fields; then in every slice and word a double error
                       of bit 0 with each position 1 to 127 and a single error at each pointer and class bit; then SLVERR
                       on a write-back with the write in each of the eight table entries; then in every way of every set
                       of slice 0 an uncorrectable fill and the fetch that must follow; then resizes of pages with set
                       zero fields
``+test=registers``    reset values, read and write with reserved bits, read-only registers, unlisted addresses, QUIESCE,
                       INVALIDATE, a new META_BASE, the watermark
``+test=resets``       core reset in mid-traffic with AXI bursts open, then a request in the first ready cycle checked against  findings 6, 7, 8
                       the programmed bases; cfg reset in mid-traffic, then single CONTROL writes and fetches that must keep
                       the core's bases; core reset while the slices are gated; core reset with a missing page, reads held
                       behind it and a resize in every slice, once with the fetches answered late and once with AXI taking no
                       address, then a read to each slice from the first ready cycle
``+test=idle``         a few fetches, then 4,000 idle cycles with constant inputs; gives the idle activity for power
``+test=mixed``        random traffic with every ready pattern, interleaved AXI, a crowded set and out-of-range pages
=====================  =======================================================================================================  ===============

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
- A request accepted within three edges after ``rst_core_n`` falls is lost with the reset, because the ingress registers clear synchronously behind the reset synchronizer.
  Valid outputs are checked from the fourth edge of a core reset.
- A single-bit error is counted once for each request that reads the cached copy and not at the fill, because the contract counts it "at every read".
  COUNT_CORRECTED is checked to equal the number of such reads.
- A word is certainly needed by a request when it holds the request's own class (words 2 and 3) or the pointer of its slot (words 0 and 1).
  Double-bit errors go only into such a word, so that "a metadata word it needs" is never in doubt, and the request must then be poisoned.
- "The next request to the page fetches it again" after an uncorrectable word is checked for a request accepted after the poisoned command has left ``media_`` while no other request to the page is open.
  Such a request cannot have passed the tag compare before the way was invalidated.
  In the sweep over slice 0, two pages of one set miss together and the first fetch is answered 20 cycles late, so that both fills are written before either request reads its way.
- A miss chooses its victim before its fetch appears on AR, so a request to the replaced page that is accepted after that fetch misses and fetches its page again.
- "A miss or a resize holds only the requests to its own page" is checked with a margin: with the write response of a resize held back for 1,500 cycles, the requests to another page of the slice must all have left 800 cycles after they were queued.
- The count of free groups after a core reset alone may be kept or cleared; software writes FREE_GROUPS again after the reset in both cases.
- A metadata write answered with SLVERR is still stored by the subordinate, so that a later fetch sees the layout that the completed resize left.
  The chunk that such a shrink frees is counted as lost, not as free, so FREE_CACHED must not grow when its repack is accepted.
- A set evicts no page while it has held at most four pages since the caches were emptied, that is, an invalid way is filled before a valid one is replaced.

Running the bench
-----------------

``signoff run signoff/cmt.toml --only bench`` builds the bench with Verilator and runs the plusargs entries of ``designs/cmt.json``, keeping each run's log and the command that repeats it.
``+trace`` adds a line for every accepted request, command, repack, metadata fetch and its return, and metadata write, and for every page that the victim model sees replaced.
The twelve runs take about 6 s together on RTL, most of it in the misses run (about 32,000 cycles, mostly the victim sweep) and the errors run (about 54,000 cycles).

What is not checked
-------------------

- Scan: ``scan_en``, ``scan_mode`` and ``scan_in`` are held at 0 and ``scan_out`` is not compared.
- Read data of a poisoned request beyond its zeros, and which request of a page a double-bit error or a fetch error poisons once several are queued behind the miss (the model allows any of them, and requires at least one).
- The victim choice when the way the tree names is held, which the contract leaves open, and the victim choice in sets that see several requests at once.
- Whether a way is replaced while a request to its page is in the slice is seen only through its effects: a fetch while every way of the set is held by a resize, and wrong layouts in later commands.
- The order between pages and between slices, which is free.
- Configuration changes while requests are in flight, which the contract leaves open.
