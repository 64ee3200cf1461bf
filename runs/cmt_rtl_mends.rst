RTL mends: the slice again (run 49) and A0 again (run 50)
=========================================================

Four defects were found in the RTL of commit 443039f, from which runs 42, 47 and 48 had been signed off:

- a FREE_GROUPS write that met a core reset was loaded after it, so the allocator refilled from the old free list before software had rebuilt it;
- a miss whose set was held by hits to the set's other pages waited as long as those hits kept coming;
- the ready and valid outputs still showed the previous cycle's value at the third edge after a reset pin fell, so handshakes completed there into logic that was being reset;
- STATUS.LOW_FREE compared a 27-bit sum that wraps when cached pointers plus 8 * FREE_GROUPS reach 2^27.

The mends are in the top's register block, allocator and port outputs (commit feacb25) and in the slice's miss unit and input queue (commit fb87bd8).
Each defect has a bench run of its own in the top's second bench, and the slice's configuration runs ``starve`` as a second bench too (commits 6921549 and 1c225c7).
On the RTL of 443039f each of the four runs fails for its defect (seeds 21 to 40 as well):

.. code-block:: text

   free_reset:  BENCH FAIL free list refill at 759aea21ffe0 after a core reset, before software wrote FREE_GROUPS (cycle 1108)
   starve:      BENCH FAIL request to page 001d42819fd6 accepted at cycle 675 has no command after 200 cycles (cycle 876)
   reset_edges: BENCH FAIL port active at edge 3 of a core reset: ready 0 media 1 repack 0 aw 0 w 0 ar 0 rready 1 bready 1 (cycle 513)
   low_free:    BENCH FAIL FREE_GROUPS ffffff, 8 pointers cached and WATERMARK 00000001 (134217728 free chunks): LOW_FREE reads 1, expected 0 (cycle 941)

On the mended RTL all four pass.
The top's mutants check first left one survivor in the new logic (the ``!reserved_last`` term of the miss unit's refusal, in slice 1), because ``starve`` ran in one slice only; ``starve`` now runs its two-set and free-way rounds in every slice, and the mutant is caught there.

The machine was replaced again before this work, and the build cache with it, so runs 42, 47 and 48 have no database left.
Every stage below was built from an empty ``build/`` at twelve threads a stage.

Run 49: the slice from the mended RTL
-------------------------------------

The slice went from synthesis to its views in 96 minutes (21:47 to 23:23), beside the bench, coverage and mutants runs of the RTL work.
Its flow read:

=========================  ==============  ==============  ==========================================================
stage                      setup (ps)      hold (ps)       notes
=========================  ==============  ==============  ==========================================================
clock tree                 +5.04           +12.01          after the repair that follows the tree
global route               +3.09           -9.12
ECO stage, before route    +6.32           +12.02          18 slew buffers, 3 cells resized, 67 hold buffers, 806 nets
                                                           changed; every net routed again, 12,386 violations after
                                                           the first pass to none after the seventh
finish stage, before ECO   -10.13          -13.45          worst setup on the input queue's page bits
                                                           (``u_queue.queue_request[3][54]``), worst hold at an entry
                                                           SRAM's write data (``wd_in[65]``)
finish stage, after ECO    +7.53           +8.45           85 cells to another Vt, 10 hold buffers, 183 nets routed
                                                           again
final                      +7.61           +8.00
=========================  ==============  ==============  ==========================================================

The input queue's page bits are new on the setup side: the queue now compares each register's set with the waiting miss's set, which loads them.
Run 42 read +4.56 ps and +9.24 ps at the same point.

Its whole sign-off run (``signoff run signoff/cmt_slice.toml -j 4 --record``, 23 minutes beside the top's flow, with the inputs of commit 4b42042 as its report's hashes give them) ends:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 122 s
   PASS  slack        36 of 36 items passed, 452 s
   PASS  clocks       10 of 10 items passed, 764 s
   PASS  ir           2 of 2 items passed, 1128 s
   PASS  drc          3 of 3 items passed, 1216 s
   PASS  mutants      2 of 2 items passed, 1396 s
   SIGNOFF PASS cmt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +7.6 ps (slow) and hold +8.0 ps (fast; +22.2 ps slow), port skew 15.7 ps, the worst clock pin 40.0 ps, IR drop 0.73%, power 33.70 mW, wire length 253,924 um, cell area 4,697.81 um2 and utilization 52.0%, with 29,544 synthesized and 34,225 placed cells (run 42: +4.6 ps, +9.2 ps, 17.8 ps, 33.68 mW, 256,293 um, 4,736.79 um2, 29,722 cells).
``--record`` wrote these figures to ``runs/signoff.csv``, so its ``record`` check was not applicable.
Coverage is 99.5% of lines and 99.0% of branches, and 26 of 30 mutants and 19 of 20 in control logic are caught, the first at its bar: mutant 17 (``admit_valid`` inverted in the ordering table's ``ahead`` logic), which the old RTL's draw proved to change no output in 5.65 s, now runs past the proof's time-out, and the tool's verdict is "set aside", not proved.

The project's own checks on run 49: the scan shift through the slice's 32 chains (``make scan-shift LEVEL=cmt_slice``), the floorplan check of the slice and the reset check of its final netlist (``make reset-check LEVEL=cmt_slice``) pass. The SLVT share was not run, since its script counts both levels together.
The reset X simulation (``make xprop``) on the mended RTL of both levels passes.
The picture ``img/cmt_slice_run49.png`` is run 49's slice (``make figures-layout-slice``).

Run 50: A0 from the mended RTL
------------------------------

The top's synthesis ran on the slice's placed views (22:10), and ``make layout`` took the top from its floorplan at 23:27 on run 49's views, with the committed flow and its seven closing rounds.

Stage by stage, on twelve threads and beside run 49's sign-off and a local run of the landing checks:

=================  ========  =============================================================================
stage              finished  result
=================  ========  =============================================================================
floorplan          23:27     run 24's outline, grid and slice places, from the same scripts
placement          23:35
clock tree         23:44     repair after the tree: setup -16.4 ps (``gen_slice[1]``'s ``meta_rdata[59]``
                             input), hold +12.0 ps (ideal wires); run 43 read -5.6 ps and +12.0 ps
global route       00:10     no overflow; after its repair setup -110.1 ps at ``gen_slice[5]``'s
                             ``scan_in[3]`` (9 endpoints), hold +12.0 ps
detailed route     stopped   started 00:10; 18,366 violations after the first pass and 2,258 after the
                             second when it was stopped at 00:52
=================  ========  =============================================================================

The next session took the run up again with ``make layout NUM_CORES=12`` in the same clone, from the global route's database, which the build cache had kept (01:16 on the next day):

=================  ========  =============================================================================
stage              finished  result
=================  ========  =============================================================================
detailed route     02:09     53 minutes; no violation after the tenth pass (18,366 after the first, as
                             before the stop), no antenna violation, peak 17.5 GB
ECO stage          03:05     on its extraction setup -90.0 ps and hold -17.6 ps; 25 slew buffers, 173
                             cells resized, 662 hold buffers: setup -58.0 ps (``scan_out[18]``, and the
                             ``axi_awaddr`` outputs behind it), hold +12.0 ps; 4,407 nets routed again,
                             no violation
finish stage       04:05     on the ECO stage's extraction setup -174.0 ps and hold +8.8 ps, -98.1 ps and
                             +10.1 ps after its repair (1,946 nets changed); after the new route (no
                             violation) and the Vt pass setup -35.6 ps and hold -9.1 ps
=================  ========  =============================================================================

The worst setup path after global route ends at a scan input of slice 5, where run 41's first closing round also read its worst path (``scan_in[27]``); its cause has not been read.
Run 43, the same flow on the RTL before the mends, read setup -31.8 ps after its ECO stage and -5.1 ps after its finish stage, and hold +12.0 ps and -23.6 ps.

The first closing round stopped the run.
Its edits (04:06 to 04:10) read setup -34.7 ps before them, with the round's port budgets on the finish stage's extraction, and hold +10.0 ps after its three hold buffers; it kept 955 port registers between 475.4 and 539.5 ps with 14 clock cells of another Vt, spread 65 port links (7 repeaters added), buffered 6 long wires, and changed 392 cells and 2,300 nets.
The round then routes every net again from a new global route, and that global route ended with overflow (``GRT-0116``), so ``make`` stopped at 04:19:

.. code-block:: text

   M2             1845654        405042           21.95%             1 /  0 / 253
   M6             1127081        112494            9.98%             1 /  0 / 31
   Total          9988867       1512147           15.14%             2 /  0 / 284

What was read after the stop, in scratch sessions outside the flow (the same layers, layer adjustment and thirty extra iterations, with ``-allow_congestion`` and a congestion report; 7 to 12 threads):

- The round's database ends with 253 on M2, 5 on M5 and 376 on M6. Every one of the 253 M2 items is one net, ``net31760``, between two buffers that the flow's repair put on ``axi_awaddr[45]``'s output path: ``wire31761`` at (490.8, 17.6) west of slice 7 and ``wire18168`` at (640.1, 16.5) east of it. Its guide runs straight across slice 7 at y = 53 um, where the slice's view blocks M1 to M6, so the router found no way round.
- The finish stage's database, through the same global route, ends with no overflow. There ``net31760`` goes up the channel between slices 5 and 7 on M7 and along the spine, round the slice. Neither buffer moved in the round.
- So the round's edits took the room that this detour needed. Counted in guides per gcell, the fullest M5 gcell lies in the spine above slice 7's north-west corner, at (524, 161) um, with 18 guides against 15 before the round.
- The round stacks some links on very short paths: 32 of its 65 links are ``axi_rdata`` inputs whose 5 to 8 repeaters are hold buffers over less than 10 um. A trial of the round that skipped links shorter than 10 um (33 links spread, 192 cells changed) overflowed the same way (253 on M2, 5 on M5, 343 on M6), so these links are not the cause, and that trial was not kept.
- In the round's database, 25 connections have both of their L-shaped routes blocked by a slice, so they must go round by the spine. Twenty-one of them run from the channel west of slice 7 (x 490 to 491 um, y 3 to 18 um) to the east strip (x 640 to 642 um, the same heights), between buffers and gates of the repair and the synthesis that lie along the south edge, where the slices leave no lane; ``net31760`` is one of them, and the ports of the other twenty were not traced. The other four cross slices 3 and 5 near the south edge.

The mend is in the closing round's port links (``flow/cmt/eco_close.tcl``, this commit). A link is now also spread along its planned path by the lanes and the spine when one of its wires joins two lanes of one row of slices, a wire that can only route round by the spine.
The script's comment gives the count above, 21 wires across slice 7.
The same round with the mend, on the same finish-stage database in a build folder of its own (06:00), spread 216 links (41 ``axi_awaddr``, 2 ``axi_awid``, 32 ``axi_rdata``, 2 ``reg_rdata``, 77 ``scan_in``, 62 ``scan_out``), added 19 repeaters and changed 921 cells. The scratch global route of its database ended with no overflow, in 1 minute 6 seconds against 3 minutes 53 seconds for the round before the mend, and with less demand on M6 (101,980 against 112,015).
Its timing was not read at that point. ``make layout`` then took the run up again from the finish stage with the mended round (06:05).
In the flow, the mended round's edits (06:05 to 06:10) read as the trial's did, and its global route of every net ended with no overflow after extra iterations (3 minutes 17 seconds). Its detailed route began at 06:14, with 18,580 violations after the first pass.
The route was stopped at 06:56, in its third pass (2,289 violations after the second), so that no run is going at the end of the session. The round's edited database (``6_5_close_eco.odb``) and the finish stage's are in the build cache; ``make layout`` runs the first round again from the finish stage.
Nothing of the top has been judged by ``signoff`` yet.
