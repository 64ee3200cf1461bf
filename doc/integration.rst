Integration of the CMT engine
=============================

The engine ``cmt`` sits between the CXL.mem transaction layer and the media controller, and reaches media for its own metadata and free list through an AXI4 subordinate.
Its ports, formats and registers are given in *Interface of the CMT engine*, and its floorplan and budgets in *Specification of the CMT engine*.
The engine relies on the chip around it and on the software that sets it up for the rules below.

The layout figures and hand-off views below come from runs 42 (slice), 47 and 48 (A0 and B0), which were built before six mends of the RTL (the free list across a core reset, the bound on a waiting miss and its hold, the port outputs at a reset, the LOW_FREE sum and the 26-bit FREE_GROUPS). The slice has been built again from the mended RTL and signed off (runs 53, 54 and 56), while A0 and B0 have not, so these figures and views do not describe the current RTL.

Media controller
----------------

The media controller takes two command streams, media commands on ``media_`` and repack commands on ``repack_``.
It must execute them in the order in which it accepts them across both ports.
A media command accepted after a page's repack must see the new layout, and one accepted before it must see the old one.
It must accept on each port without waiting for the other.

For a repack, the media controller must read the page's new metadata from media before it accepts the command.
Once the repack is accepted, the engine may resize the same page again and write its metadata, so a later read could see the next layout instead.
The old layout follows from the new metadata and the repack's fields, as given in *Interface of the CMT engine*, section "Repack command".

The engine issues a repack only after the write response of the page's new metadata.
A write response from the AXI subordinate must therefore mean that the media controller's own reads see the written data.

A poisoned media command carries only its tag, write bit and poison bit.
The media controller must not access media for it and must hand it to the transaction layer with its tag.

AXI subordinate
---------------

The subordinate serves four-bit IDs, INCR bursts of one or two 32-byte beats with full strobes, and 48-bit addresses.
It may interleave responses of different IDs and must keep the order of responses within one ID.
It is reset with ``rst_core_n``, together with the media controller, so that no AXI transaction outlives a core reset on either side.

Transaction layer
-----------------

The transaction layer supplies the new size class of the line with every write, on ``host_req_size``.
It must hold each request until ``host_req_ready`` is high, which stays low during a core reset and afterwards until the engine has reloaded its configuration, every slice has finished its reset and software has written START.
Tags are returned in the media commands, and commands of different pages can leave in any order, so completions must be matched by tag.

A poisoned command means the request could not be served.
The transaction layer completes a poisoned read with poisoned data and a poisoned write with an error, as CXL.mem provides.
A core reset drops every request that the engine has accepted and not yet issued, so the transaction layer must be reset with it or time those requests out.
The transaction layer must present no request until software has set the engine up.

Clocks and resets
-----------------

==============  ===========================================================================
signal          requirement
==============  ===========================================================================
``clk_core``    1.125 GHz (888.8 ps), running during reset
``clk_cfg``     250 MHz (4.0 ns), asynchronous to ``clk_core``, running during reset
``rst_core_n``  low for at least 4 ``clk_core`` cycles, shared with the AXI subordinate and the media controller
``rst_cfg_n``   low for at least 4 ``clk_cfg`` cycles
``scan_mode``   0 outside test
``scan_en``     0 outside test
==============  ===========================================================================

Both clocks and both resets enter on M5 in the centre channel of the south edge, between x = 328.5 um and x = 330.3 um.
The chip must allow 27 ps of setup uncertainty and 8 ps of hold uncertainty on both clocks.
Inside the engine the insertion delay of ``clk_core`` is held to 595 ps and its skew to 100 ps, over the top's registers and the slices' together.
Neither is met yet.
Flat timing of run 47 (A0) at the slow corner, with 5% OCV, gives 620.8 ps of insertion and 138.5 ps of skew, with the top's registers from 482.3 to 620.8 ps (the latest ``u_cmd_merge.repack_give``, behind the clock buffer that its long leaf wire was given for clock slew) and the slices' from 507.9 to 600.6 ps.
B0 (run 48) gives 622.2 ps and 139.2 ps.

The port budgets below count from the mean clock arrival at the engine's registers and not from the clock pin, so the chip's tree must balance its own registers against that arrival.
The Liberty views carry the engine's insertion delay in their arcs from the clock pin, with an ideal edge at the pin.
Sign-off drives every input with a ``BUFx4_ASAP7_75t_R``, the clock pins included, so its arrivals are later by that driver's delay (about 9 ps on the top's ``clk_core`` and 26 ps on the slice's).

==============  ============  ==============================  =========================================================
level           clock         mean arrival, ideal edge, slow  mean arrival as sign-off counts it, slow / typical / fast
==============  ============  ==============================  =========================================================
A0 (run 47)     ``clk_core``  467.4 ps                        477.5 / 364.9 / 301.3 ps
A0 (run 47)     ``clk_cfg``   not measured                    306.4 / 236.6 / 196.5 ps
B0 (run 48)     ``clk_core``  467.8 ps                        477.8 / 365.2 / 301.6 ps
B0 (run 48)     ``clk_cfg``   not measured                    306.4 / 236.6 / 196.5 ps
slice (run 42)  ``clk_core``  255.7 ps                        282.0 / 204.8 / 161.9 ps
==============  ============  ==============================  =========================================================

The ideal-edge figures come from the sessions that write the slow Liberty views and are handed off as ``NAME_latency.txt``.
The sign-off figures are the means that each level's sign-off run reports with its port register skew, one corner at a time.
The arrivals at the fast corner from an ideal edge have not been measured.

Each reset pin is taken only by a two-flop synchronizer in its own domain, so a reset may be asserted and released at any time.
The clocks must run while a reset is low, because every register behind the synchronizers resets synchronously.

Software setup
--------------

Every page that the host can reach must have valid metadata in media before its first access, with the SEC-DED words computed as given in *Interface of the CMT engine*, section "Metadata format".
A page's chunks must be its own, and none of them may be on the free list.
A fresh page can be stored uncompressed, with every line in class 7 and eight chunks, or as a page of small lines, with every line in class 0 and one chunk.
For 2\ :sup:`20` pages (4 GB of host space) the metadata takes 2\ :sup:`20` x 64 bytes = 64 MB of media.

The free list is built in groups of eight chunk pointers.
Software writes the full groups 0 to ``n - 1`` at ``FREE_BASE + 32 * g`` before it writes ``n`` to FREE_GROUPS.

At start-up, after both resets:

1. write the metadata of every page and the free list groups to media
2. write META_BASE_LO, META_BASE_HI, FREE_BASE_LO, FREE_BASE_HI and WATERMARK
3. write FREE_GROUPS, since that write replaces the core's count
4. write CONTROL with START set
5. let the transaction layer present requests

The core loads each register when the transfer of its write completes, so it sees the configuration half written.
That does no harm only because no request is in the engine yet.

Quiesce.
Software quiesces the engine before any change of META_BASE, FREE_BASE or FREE_GROUPS, before it invalidates the caches, and before a planned core reset.
It sets QUIESCE in CONTROL and polls STATUS until one read shows both READY at 0 and IDLE at 1.
STATUS is a copy that can be about 64 core cycles old, and only READY at 0 shows that the quiesce has reached the core, so IDLE alone is not enough.
Software clears QUIESCE when it is done.

Low free list.
When LOW_FREE is set, software adds groups while the engine is quiesced.
It reads FREE_GROUPS (``n``), writes ``k`` new groups at ``n`` to ``n + k - 1``, and writes ``n + k`` to FREE_GROUPS.
WATERMARK is set so that the remaining chunks cover the writes that can grow while software reacts.

Metadata changed in media.
When software changes a page's metadata in media, for example to move the page, it must quiesce the engine first and write INVALIDATE in CONTROL afterwards, so that no slice keeps the old copy.

Core reset.
A core reset loses the allocator's cached pointers, up to 32 chunks, even when the engine was quiesced.
Software rebuilds the free list, writes FREE_GROUPS and then START after every core reset.
Without a quiesce, a resize in flight is lost too, and the page being resized can be left with metadata that does not match its data, so an unplanned core reset can damage the pages that were being resized.

Cfg reset.
After a cfg reset alone the registers read 0, while the core keeps its configuration.
Each write loads only the registers written since the cfg reset, so the core keeps the others and traffic goes on while software writes them again with their values.
FREE_GROUPS is not written, since a read already gives the core's count.
A change of META_BASE, FREE_BASE or FREE_GROUPS still needs a quiesce.

Hand-off
--------

We deliver two revisions of the engine.
A0 is the top as built from the RTL, and B0 is A0 after an ECO on its routed database, which moves the media command pins to the north edge and adds or resizes buffers for them.
Both hold the same eight ``cmt_slice`` partitions, placed identically, so the slice is handed off once for both.
``make handoff`` builds every view below into ``build/handoff``, in one folder for each of ``cmt_slice``, ``a0`` and ``b0``, where ``NAME`` is ``cmt_slice`` or ``cmt``.

==========================================  ==================================================================================
view                                        contents
==========================================  ==================================================================================
``NAME.gds``                                the routed layout, the top's with the slices merged in
``NAME.lef``                                abstract with the pins, and every layer that the level uses blocked (M1 to M6 for the slice, M1 to M9 for the top)
``NAME_slow.lib``, ``_typ``, ``_fast``      timing model of each corner, each written in a session with that corner alone loaded
``NAME.v``                                  the final netlist, without physical-only cells such as fill and taps
``NAME_slow.spef``, ``_typ``, ``_fast``     parasitics of the routed database
``NAME_func.sdc``, ``NAME_shift.sdc``       the constraints of each mode as sign-off reads them, resolved on the routed clock tree, so the port delays are plain numbers from a reference register
``NAME_pins.csv``                           the pin order: pin, direction, edge, place along the edge, layer and centre
``cmt_pins_a0_b0.csv``                      every pin that B0 adds, removes or moves, with its edge, layer and centre in both revisions
``NAME_latency.txt``                        mean ``clk_core`` arrival at the level's registers in ps, slow corner, ideal edge at the clock pin
``NAME_scan_chains.txt``                    every scan chain with its clock, length and pins, and its flops in shift order
==========================================  ==================================================================================

The kit's extraction rules hold a single corner, so the three SPEF files of a level hold the same parasitics under each corner's name.
The pin tables count places along the west and east edges from the south, and along the north and south edges from the west.
The tables of A0 and B0, and their difference, are kept in ``doc/pins``. Those read from runs 47 and 48 are the same, byte for byte, as those of runs 28 and 30.
The difference table compares edge, layer and centre but not the place number, which shifts on the east edge for every pin north of the media pins once they leave.
The slice's views serve the top alone, because the slice's ports are budgeted for the top's column registers (250 ps outside the slice in both directions, 4.0 ns in shift).

Using the views
~~~~~~~~~~~~~~~

To place the engine, the chip reads ``cmt.lef`` and later merges ``cmt.gds``, which already holds the eight slices.
To time it as one block, the chip reads the top's Liberty view of each corner and constrains the engine's ports to the budgets below.
The hand-off SDC files cannot serve here, because each port delay refers to a register inside the engine (``-reference_pin``), which a Liberty view does not have.
To time it flat, as the project's own flat check does, read the Liberty of the kit and the SRAMs, both netlists, link ``cmt``, read the SDC of the mode, then the top's SPEF and the slice's SPEF once for each instance, for example ``read_spef -path gen_slice[3].u_slice cmt_slice_slow.spef``.
The top's SPEF holds only the top's own nets.
The SRAMs have a typical view only, so flat timing gives their cells 10% of derate in place of 5%, as the slice's own constraints do.

Read this way in OpenSTA, the hand-off files link eight slices and 64 SRAMs, and leave 3,908 drivers unannotated, the count that the project's flat check finds to drive no net.
At the slow corner in ``func`` they give:

=============  ============  ==========  ===============================================================
revision       setup WNS     TNS         worst endpoints
=============  ============  ==========  ===============================================================
A0 (run 37)    -38.2 ps      -192 ps     ``scan_out[99]`` (out of slice 1), ``scan_out[163]`` -32.6 ps
B0 (run 38)    -35.9 ps      -188 ps     ``scan_out[99]``, ``scan_out[163]`` -30.3 ps
=============  ============  ==========  ===============================================================

This reading was made on the hand-off files of runs 37 and 38 and has not been made again on those of runs 47 and 48.
These SDC files count every port budget from the register that sign-off picked on the top alone (454.2 ps in A0), while the scan outputs leave from registers inside the slices.
The project's flat check resolves the budgets on the flat design instead, where the mean takes in the slices' registers; on run 47 it reads A0 at -37.6 ps (``scan_out[99]`` out of slice 1) at the slow corner and -5.7 ps of hold (``host_req_page[18]``) at the fast one.
Hold, the fast corner and ``shift`` have not been timed from the hand-off files.

The Liberty views model the ``func`` mode, with ``scan_mode`` at 0 and ``scan_en`` left free, so that the scan paths have arcs too.
``scan_en`` therefore has hold arcs only, and ``scan_mode`` has none.
Outputs that the burst profile holds constant (``axi_awsize``, ``axi_arsize``, both bursts, ``axi_wstrb``, ``axi_awlen[7:1]``, ``axi_arlen[7:1]`` and the five low address bits of each direction) have no arcs either.
The top's views are written without the driving cell of its constraints, because the timing model would count the clock pin's driver into every arc (10 ps on ``clk_core`` at the slow corner).

The views were built with ``make handoff`` from the final databases of run 42 (slice), run 47 (A0) and run 48 (B0).
``make handoff-check`` (``tests/handoff_views.py``) passes on all three folders: every port of each netlist is a pin of its Liberty views and its LEF, each LEF pin is on the layer of the pin table, the pin table holds exactly the netlist's ports, every ``clk_core`` output has its arc at every corner and is faster at the fast corner than at the typical one and faster there than at the slow one, and each SPEF and SDC names the design.
Each SDC file also reads back in OpenROAD over the hand-off netlist, LEF and Liberty with no warning.
The pin tables from the databases are the same, byte for byte, as those in ``doc/pins``.

=========  =====  ==========================  ========================================================
level      ports  LEF size                    median ``clk_core`` to output, slow / typical / fast
=========  =====  ==========================  ========================================================
slice      582    146.016 x 146.016 um        391.4 / 282.1 / 220.4 ps
A0         1,627  686.88 x 343.44 um          616.8 / 468.8 / 387.1 ps
B0         1,627  686.88 x 343.44 um          710.6 / 546.2 / 455.2 ps
=========  =====  ==========================  ========================================================

The delays are taken at the smallest load of each arc's table (``make handoff-check`` on runs 42, 47 and 48).
The median of B0 is later than A0's because its media outputs now run to the north edge; the comparison output by output was made on runs 37 and 38 (99 to 210 ps later at the slow corner, every other output within 19 ps) and not again.

Pins and port budgets
---------------------

========================================  =====================================================  ==========
ports                                     place                                                  layers
========================================  =====================================================  ==========
``host_``                                 west edge, at spine height                             M4, M6
``media_`` in A0                          east edge, at spine height                             M4, M6
``axi_`` write and response, ``repack_``  east edge, south of the spine                          M4, M6
``axi_`` read                             east edge, north of the spine                          M4, M6
``media_`` in B0                          north edge, above the north-east slice                 M7
clocks, resets, ``reg_``                  south edge, centre channel                             M3, M5
``scan_``                                 south edge, west strip, outer channels and east strip  M3, M5, M7
========================================  =====================================================  ==========

In B0 the 102 ``media_`` pins sit on M7 on the north edge, with centres from x = 558.480 um to x = 573.328 um, over the middle of the north-east slice.
A0 keeps that stretch inside a corridor of M7 (x = 557.92 um to x = 573.92 um) that is free from the spine to the north edge, and B0 routes the media nets down it.
The chip must reach those pins from the north on M7.
Every other pin keeps its layer and place in B0.

The budgets are the delays outside the engine, counted from the mean clock arrival at the engine's registers.
Where an interface has one figure, it binds both directions, the ready signal included.

=============================  =====  =======  =======
ports                          dir    A0       B0
=============================  =====  =======  =======
``host_`` request              in     356 ps   462 ps
``host_req_ready``             out    356 ps   356 ps
``media_`` command             out    356 ps   445 ps
``media_cmd_ready``            in     356 ps   356 ps
``axi_``                       both   445 ps   445 ps
``repack_``                    both   400 ps   400 ps
``reg_`` (``clk_cfg``)         both   1.8 ns   1.8 ns
every port in ``shift``        both   4.0 ns   4.0 ns
=============================  =====  =======  =======

A0 is built against the B0 figures for the host request inputs and the media command outputs, and its constraints in the hand-off carry 462 ps and 445 ps there.
A0 is therefore timed against the tighter figures, and its sign-off checks that its constraints are no easier than the A0 budgets.
The budgets assume a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output.
For hold, no delay is assumed outside the engine (0 ps in both directions).

Sign-off meets every budget in both revisions:

=======================================  ==========================================  =====================================
check                                    A0 (run 47)                                 B0 (run 48)
=======================================  ==========================================  =====================================
setup, slow corner, every path           +14.0 ps                                    +13.4 ps
hold, every path and corner              +0.65 ps (typical corner)                   +3.5 ps (fast corner)
port register skew, limit 44.4 ps        34.1 ps at worst (fast corner)              35.8 ps at worst (fast corner)
=======================================  ==========================================  =====================================

Scan
----

The engine has 296 chains: 38 of the top on ``clk_core`` (``scan_in[0]`` to ``scan_in[37]``), 2 of the top on ``clk_cfg`` (``scan_in[38]`` and ``scan_in[39]``), and 32 in each slice ``s`` (``scan_in[40 + 32s]`` to ``scan_in[71 + 32s]``).
Every chain holds fewer than 300 flops, starts and ends at pins on the south edge and stays inside one level, so no chain crosses a slice boundary.
In shift both clocks run at 100 MHz with ``scan_mode`` and ``scan_en`` high.
``scan_mode`` then holds both reset synchronizers released, and ``scan_en`` opens every clock gate, the slices' entry gates included.

The scan flops have only an inverted output, and every flop passes the inverse of its bit to the next one.
A chain of ``n`` flops therefore delivers its input ``n`` cycles later, inverted when ``n`` is odd.
The flops of each chain, in order, are listed in the chain reports of the hand-off (``NAME_scan_chains.txt``), and the test program must take each chain's length and parity from there.
The top's 40 chains hold 227 to 268 flops (9,790 in all), and each slice's 32 chains hold 144 to 146 (4,670).
B0 keeps A0's chains, so its report is A0's.
The project's scan shift simulation passes through all 296 chains of run 47 and through those of B0 (run 48).

Supplies and IR drop
--------------------

The engine has one supply pair, VDD and VSS, with no power domain and no always-on rail.
It takes them from 16 um bumps on a 50 um pitch for each rail, VDD at x = 17.5 + 50i um and VSS 25 um east of it, in rows at y = 15 + 50j um.
On the 686.88 x 343.44 um die that is seven rows of 14 VDD bumps (98) and of 13 VSS bumps (91), because a fourteenth VSS column would fall outside the die.
The engine's M9 straps run under these columns and its M8 straps cross them, so the package must place its bumps there.
Each bump column has five M9 straps of its rail, and the M8 straps of each rail cross them at least every 13.3 um.

The static IR drop limit is 3% of the supply for each rail, and the drops of the two levels add.
We give 2.0% to the top, from the bumps to the slices' supply pins and the top's own cells, and 1.0% to the slice, from its M6 supply pins to its cells and SRAMs.
Sign-off holds each level to its own share.
The slice is fed at its supply pins, and the top at three points across each bump, with each slice drawing the power of the slice's own sign-off run.
``tests/ir_sum.py`` then adds the slice's drop and the top's for each rail from the two sign-off reports and fails when a sum is over 3%, or when either report has no drop for a rail.
The chip's own drop up to the bumps is not part of this budget.
The drops are static, at the power of the bench's workload at the typical corner, in percent of 0.7 V.

======  =============================  =============================  ===========
rail    slice (run 42), limit 1.0%     top A0 (run 47), limit 2.0%    sum, 3%
======  =============================  =============================  ===========
VDD     0.73% (5.1 mV)                 1.80% (12.6 mV)                2.53%
VSS     0.71% (5.0 mV)                 1.75% (12.3 mV)                2.46%
======  =============================  =============================  ===========

The engine draws 281.9 mW in run 47: 33.68 mW for each slice (run 42), of which 14 mW is the SRAMs' assumed power, and the rest in the top's own cells.
B0 adds no strap. Its drop in run 48 is 1.80% on VDD and 1.75% on VSS, and the sums are A0's.

Estimates
---------

The two SRAMs, ``fakeram_256x128`` and ``fakeram7_64x28``, have only a typical timing view and an abstract layout, so every figure that depends on them is an estimate:

- the slice's timing at the slow and fast corners, which uses the typical SRAM arcs at both, and with it the slice's Liberty views and the top's timing through the slices
- the slices' hold margins at the SRAM pins
- the slices' power and IR drop, where each ``fakeram_256x128`` counts 3 mW and each ``fakeram7_64x28`` 0.5 mW, and with them the top's IR drop, which loads each slice with that power
- DRC and LVS inside the SRAMs, which the abstract layout does not show. The GDS holds each SRAM as an empty cell of its name, and the chip must take their layout from its memory library.
- the engine's power of 281.9 mW, in which the 64 SRAMs count 112 mW

Not yet measured
----------------

- antennas, for which the kit has no rules
- the mean clock arrivals at the fast corner from an ideal edge at the clock pin, and that of ``clk_cfg`` from an ideal edge
