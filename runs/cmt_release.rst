Release run: make signoff from a clean checkout (runs 40 on)
============================================================

The machine that held the build cache of runs 27, 37 and 38 was replaced, and the cache went with it: no database, view or sign-off folder of those runs is left, so every figure they gave stands only in its record.
The release run builds everything again from a clean clone of the repository with an empty ``build/``, with ``make -j2 layout`` first and then ``make signoff`` (both at the Makefile's twelve threads a stage), and resumes from the last finished stage after each stop.
The clone followed the repository up to commit d0b027d before its first stage that the later commits touch; commits after it change only records, documents and the sign-off targets' bookkeeping, none of a stage's inputs.

Stages before the top's closing rounds have the same scripts as runs 27 and 28 (the RTL of fcb9b0f, the top's flow up to global route of 57d9383, the ECO stage of 373988e, the finish stage of 12621e4), so their differences from those runs come from the thread count (twelve in place of five to eight) and from the detailed routes that it changes.
The closing rounds run with this commit's scripts, the fifth round (the clock floor) included.

Run 40: the slice
-----------------

The slice went from synthesis to its views in 1 hour 40 minutes (02:43 against a start at 01:03, with a lost start of 20 minutes, below).
Its flow read, after the ECO stage's new route of every net and after the last ECO stage:

.. code-block:: text

   6_1_eco_fill: worst slack max -4.0655, worst slack min -3.0375
   6_2_finish:   11 registers to SLVT; worst slack max -0.5737; one more VT swap: 4.492
                 eco_hold_0 at u_entries.g_sram[2].u_entry.u_macro/wd_in[73], -3.04 ps
                 eco_hold_1 at u_entries.g_sram[2].u_entry.u_macro/wd_in[86], -2.91 ps
                 8 nets to route
   6_2_finish_fill: worst slack max 4.5618, worst slack min 9.2433

Its whole sign-off run (``make signoff-slice``, ``signoff run signoff/cmt_slice.toml -j 4``, 21 minutes, beside the top's flow) ends:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cmt_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup is +4.6 ps and hold +9.2 ps (fast corner; +25.6 ps slow), port skew 17.8 ps, the worst clock pin 54.5 ps, IR drop 0.73%, power 33.68 mW, wire length 256,254 um, cell area 4,736.79 um2 and utilization 52.2%, against run 27's +4.8 ps and +7.6 ps; wire length, cell area and power are within 0.02% of run 27's (256,293 um, 4,736.79 um2, 33.68 mW).

The first start of ``make -j2 layout`` lost 20 minutes: make passed its job slots down to the ORFS makefile, which then began the slice's I/O placement before the placement without I/Os had written its database (``ORD-0007``).
The ORFS steps of one stage now run with ``-j1`` whatever the outer make's ``-j``.

Run 41: the top, through its finish stage
-----------------------------------------

The top's synthesis ran on the slice's placed views beside the slice's route, and its floorplan began as soon as the slice's views were written (02:34).
Stage by stage, on twelve threads:

=================  ========  =============================================================================
stage              minutes   result
=================  ========  =============================================================================
floorplan          1         run 24's outline, grid and slice places, from the same scripts
placement          6
clock tree         17        repair after the tree: setup -5.6 ps, hold +12.0 ps (ideal wires)
global route       16
detailed route     50        no violation; peak 17.7 GB (run 26: 83 minutes on eight threads)
ECO stage          52        two repair rounds on the extracted parasitics: setup -55.5 to -31.8 ps, hold
                             -2.4 to +12.0 ps; 3,401 nets changed and routed again, from 19,515 violations
                             after the first pass to none after the seventh (run 26: -104.5 to -56.6 ps)
finish stage       66        on the ECO stage's extraction setup -116.0 ps and hold +9.3 ps; 21 port links
                             spread; every net routed again, from 19,581 violations after the first pass
                             to none after the seventh (59 minutes); after the slice's current LEF, the
                             added straps and the Vt pass the flow read setup -5.1 ps and hold -23.6 ps
                             (run 28: setup -14.0 ps)
=================  ========  =============================================================================

The first closing round had just begun when the run was stopped for a session's end (06:06), and ``make -j2 layout`` took it up again from the finish stage's database, which the build cache had kept.

Run 41: the closing rounds
--------------------------

The five rounds of the closing stage ran from 06:33 to 09:50 on twelve threads.
Each reads the top on its own extraction with the sign-off reference registers (``clk_core`` slow at 473.4 ps, fast at 300.7 ps), repairs, and routes.
The figures after each route are the flow's, after the round's Vt pass:

=====  ============================  =======  ===================================================================
round  margins (setup, port hold,    minutes  what it changed, and the flow's reading after its route
       hold; slew, clock slew)
=====  ============================  =======  ===================================================================
1      10, 12, 10 ps; 290, 90 ps     62       378 cells (49 port links spread with 12 repeaters, 6 long wires
                                              buffered, 110 hold buffers, 54 clock cells to another Vt, the
                                              closing buffer over the late read-address registers hung one
                                              level up); every net routed again, 18,434 violations after the
                                              first pass to none; setup -162.1 ps at ``gen_slice[5]``'s
                                              ``scan_in[27]`` behind one wire with 631 ps of slew, hold
                                              -24.3 ps at ``u_reg_block.reg_ack`` (``clk_cfg``)
2      10, 12, 10 ps; 290, 90 ps     59       309 cells (22 port links spread, 7 long wires buffered, 194
                                              hold buffers); every net routed again, 18,648 violations to
                                              none; setup +10.6 ps, hold +6.2 ps
3      3, 5, 3 ps; 300, 75 ps        36       8 cells (2 links spread, 2 long wires buffered); held route of
                                              133 nets, 130 violations to none in four passes; setup +9.0 ps,
                                              hold +5.9 ps
4      3, 5, 3 ps; 300, 75 ps        11       5 hold buffers; held route of 31 nets, 80 violations to none;
                                              setup +11.4 ps, hold +9.9 ps
5      round 4's, with the clock     21       the clock floor: the top's 9,261 ``clk_core`` registers from
       floor 482 ps and ceiling                458.9 to 640.9 ps before, 482.3 to 570.2 ps after (6 clock cells
       578 ps                                 to a slower Vt, 10 to a faster one, 2 delay buffers, 2 data cells
                                              to the slow Vt for hold), 13 hold buffers; held route of 92 nets;
                                              1 pass's 66 violations to none; setup +4.8 ps, hold +0.5 ps,
                                              port registers 490.3 to 542.8 ps
=====  ============================  =======  ===================================================================

Between rounds 1 and 2 the top's port registers went from 459.9–616.3 ps (135 late, 136 early against the mean) to 466.0–535.4 ps (4 late, none early).

The final report and GDS followed (10:14), so A0's routed database of run 41 is in the cache.
B0's stage was started on it late in the session and stopped before its end, so no B0 figure of the release run exists yet.
Nothing of the top has been judged by ``signoff`` yet; A0's and B0's whole sign-off runs, the own checks (flat timing and skew among them) and the hand-off views are next.

Runs 42 and 43: the release run again on a new machine
------------------------------------------------------

Before B0's stage and the sign-off runs of run 41 could start, the machine was replaced a second time and the build cache went with it: run 41's routed database, and with it every result of runs 40 and 41, is gone.
The release run started again from a clean clone of commit f3122b3 (the flow of d0b027d; the commits after it change only records) with an empty ``build/``, ``make -j2 layout`` at twelve threads a stage, from 14:36.

Run 42, the slice, went from synthesis to its views in 68 minutes (15:44).
Every flow reading of run 40 came again to the last digit: after the ECO stage's new route setup -4.0655 ps and hold -3.0375 ps, after the finish stage -0.5737 ps, the same two delay buffers and eight nets to route, and at the end setup +4.5618 ps and hold +9.2433 ps.
Its whole sign-off run (``make signoff-slice``, ``signoff run signoff/cmt_slice.toml -j 4``, 20 minutes beside the top's flow) ends as run 40's did:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cmt_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +4.562 ps, hold +9.243 ps, port skew 17.8 ps, the worst clock pin 54.5 ps, IR drop 0.73%, power 33.681 mW, wire length 256,254 um, cell area 4,736.79 um2 and 34,914 placed cells, each equal to run 40's.
The scan shift through its 32 chains passes (``make scan-shift-slice``), and ``make handoff-slice`` wrote its views.
So the flow repeats exactly at a fixed thread count on a new machine, and run 43, the top, is expected to repeat run 41 stage by stage; its figures follow.

Run 43, the top, began its floorplan as soon as the slice's views were written (15:45), and its stages repeated run 41's readings to the last digit:

=================  ============  ===================================================================================
stage              ended         the flow's reading, equal to run 41's
=================  ============  ===================================================================================
synthesis          14:43         on the slice's placed views, beside the slice's route
clock tree         16:08         repair after the tree: setup -5.62 ps, hold +12.00 ps
global route       16:24
detailed route     17:18         no violation, peak 17.6 GB
ECO stage          18:18         two repair rounds: setup -55.54 to -31.84 ps, hold -2.40 to +12.00 ps
finish stage       19:20         on the ECO stage's extraction setup -116.01 ps and hold +9.31 ps; after the new
                                 route of every net, the slice's current LEF, the added straps and the Vt pass
                                 setup -5.09 ps and hold -23.61 ps
=================  ============  ===================================================================================

The first closing round (19:20 to 20:18) read, after its route of every net, setup -162.08 ps and hold -24.31 ps with no route violation, again equal to run 41's round 1.
The second round had just begun when the run was stopped for the session's end (20:19); ``make -j2 layout`` in the same clone takes it up from round 1's database if the build cache is kept.
The next session took the run up again from round 1's database, which the build cache had kept (``make -j2 layout`` in the same clone, 20:43 on the next day).
Rounds 2 to 5 and the final report repeated run 41's readings, each after the round's route and Vt pass:

=====  ============  ======================================================================================
round  ended         the flow's reading, equal to run 41's
=====  ============  ======================================================================================
2      21:46         setup +10.56 ps, hold +6.17 ps; port registers 467.4 to 535.4 ps (4 late, none early)
3      22:34         setup +8.95 ps, hold +5.93 ps
4      22:51         setup +11.44 ps, hold +9.92 ps
5      23:17         the clock floor (482 ps) and ceiling (578 ps): 9,261 registers from 458.9 to 640.9 ps
                     before, 482.3 to 570.2 ps after; 92 nets routed around the held wires; setup +4.77 ps,
                     hold +0.54 ps, port registers 490.3 to 542.8 ps (mean 513.5 ps), none late or early
=====  ============  ======================================================================================

Every round's route ended with no violation and no antenna violation.
The final report and GDS followed (23:22), so A0's routed database of run 43 is in the cache: ``build/cmt/results/6_final.odb``.
