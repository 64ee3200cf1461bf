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
       floor 482 ps and ceiling               458.9 to 640.9 ps before, 482.3 to 570.2 ps after (6 clock cells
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

Run 43's sign-off, B0 on it (run 44), and the own checks
--------------------------------------------------------

A0's whole sign-off run (``make signoff-cmt``, ``signoff run signoff/cmt.toml -j 4``, 23:29 to 01:22 beside B0's stage and sign-off) ends:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 588 s
   PASS  electrical   13 of 13 items passed, 583 s
   FAIL  clocks       14 of 16 items passed, 1141 s
           fail slew/func/TT: 64.477 ps (at most 60), u_cmd_merge.repack_give$_DFF_P_/CLK; 2 of 9806 pins over
           fail slew/shift/TT: 64.477 ps (at most 60), u_cmd_merge.repack_give$_DFF_P_/CLK; 2 of 9806 pins over
   PASS  drc          3 of 3 items passed, 6541 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL cmt (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults

Every other class passes: setup +4.772 ps (func, slow), hold +0.542 ps (fast), port skew 28.4, 33.9 and 36.1 ps (slow, typical, fast) against 44.4 ps, IR drop 1.80%, power 281.88 mW, wire length 862,631 um, 56,417 placed cells, cell area 8,310.57 um2, DRC and LVS clean, the bench's latency 13 cycles and throughput 1,000 per 1,000 cycles.
The two clock pins over 60 ps at the typical corner (a probe on sign-off's typical parasitics) are:

===========================================  =======  ==============================  ========
clock pin                                    typical  leaf driver                     distance
===========================================  =======  ==============================  ========
``u_cmd_merge.repack_give$_DFF_P_/CLK``      64.5 ps  ``eco_clock_2``, BUFx8 in SLVT  57.6 um
``u_reg_block.reg_rdata[1]$_SDFF_PN0_/CLK``  63.7 ps  ``eco_clock_5``, BUFx8 in SLVT  100.7 um
===========================================  =======  ==============================  ========

Both drivers went to SLVT in round 2's Vt pass, which read 73.9 and 72.3 ps at the slow corner afterwards; the last rounds judge clock pins at 75 ps at the slow corner, so neither was buffered.
Run 37, whose database came from an earlier sequence of rounds (runs 33 to 37), had no clock pin over 53.4 ps at the typical corner.
The cause is the flow's setting, not the tree: 75 ps at the slow corner does not bound 60 ps at the typical corner, where the ratio of the two has read 0.87 to 0.94.
Run 45 below is the fix.

B0's stage on run 43 (run 44, 23:29 to 00:16) moved the 102 media pins and routed them on M7 down the corridor (two route sessions).
Its ECO rules pass: the 8 partitions untouched, 1,525 of 1,525 pins kept, 102 pins on the north edge east of x = 343.44 um on M7, 102 cells added, none moved or removed, 209 resized, of 56,425 (0.18% against 4%), no new clocked cell.
Its whole sign-off run (``make signoff-b0``) fails on the media paths as well as on A0's two clock pins:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 177 s
   FAIL  electrical   11 of 13 items passed, 717 s
           fail slew/func/SS: 1 pins over; worst b0_media_cmd_addr0_1_369/A 0.326 ns (at most 0.32)
   FAIL  slack        26 of 30 items passed, 718 s
           fail setup/func/SS: -0.003713 ns (at least 0), media_cmd_ready to u_cmd_merge.media_data[25]$_DFFE_PP_/D; 13 of 21727 endpoints miss, by 0.02922 ns in all
           fail output_setup/func/SS: -0.022689 ns (at least 0), u_cmd_merge.media_cmd_valid$_SDFFE_PN0P_/QN to media_cmd_valid; 1 of 870 endpoints miss, by 0.02269 ns in all
           fail hold/func/FF: -0.00059 ns (at least 0), u_cmd_merge.repack_data[48]$_DFF_P_/QN to u_cmd_merge.media_data[49]$_DFFE_PP_/SI; 3 of 21719 endpoints miss, by 0.001105 ns in all
   FAIL  clocks       14 of 16 items passed, 1151 s
           fail slew/func/TT: 64.479 ps (at most 60), u_cmd_merge.repack_give$_DFF_P_/CLK; 2 of 9806 pins over

Its ``frozen``, DRC, LVS, IR drop, bench and ``levels`` classes pass; ``record`` fails only on setup (-22.7 ps against run 38's recorded +4.9 ps, beyond 17.8 ps), which follows the media paths. The verdict: ``SIGNOFF FAIL cmt_b0 (not signed off): 26 passed; failed: slack, clocks, electrical, record``.

B0's timing session read the media paths at -140.2 ps (``media_cmd_ready`` into the 128 ``media_data`` enables) before its Vt swaps and -38.2 ps after 210 swaps, on the flow's own budgets; sign-off reads -3.7 ps.
On run 37 the same stage met every media path (run 38: setup +4.9 ps); on run 43 the ``media_cmd_ready`` fan-out and the ``media_cmd_valid`` output stand later, and a Vt pass alone no longer closes them.
B0's stage needs a repair of the media paths beyond Vt (the ``media_cmd_ready`` fan-out tree and the ``media_cmd_valid`` output link) with the held route; that is open.

The own checks on run 43 (A0) and run 44 (B0), in the release clone:

===============================  ===========================================================================
check                            result
===============================  ===========================================================================
scan shift, top                  PASS: 296 of 296 chains, 144 to 268 flops (and through B0's chains)
reset structure                  PASS on both levels (the slice's netlist of run 42, the top's of run 43)
reset X simulation               PASS
SLVT share                       PASS: 7.4% in the slice, 5.2% at the top, 7.0% over the engine
floorplan, final                 PASS on the slice, A0 and B0 (B0: 40 chains traced)
IR sum                           PASS: 2.53% VDD, 2.46% VSS against 3% (B0's follows its sign-off run)
flat timing, A0                  FAIL: setup -38.25 ps (func, slow; TNS -252.3 ps), slice 1's
                                 ``update_data[318]`` to ``scan_out[99]`` through its ``scan_out[27]``;
                                 hold -6.14 ps (func, fast; TNS -189.0 ps), ``host_req_page[18]`` into
                                 ``u_ingress.gen_skid[0].stored_request[25]``; shift met at both corners
flat timing, B0                  FAIL: setup -38.45 ps (func, slow), hold -6.14 ps (func, fast)
clk_core insertion and skew, A0  FAIL: insertion 600.56 ps against 595 ps (slice 3's entry SRAM clock),
                                 skew 118.54 ps against 100 ps (482.03 to 600.56 ps); the top's own
                                 registers 482.03 to 593.36 ps, the slices 507.93 to 600.56 ps
clk_core insertion and skew, B0  FAIL: insertion 600.56 ps, skew 116.44 ps
idle power                       FAIL: the top's own cells 44.5% (A0) and 43.6% (B0) against 15%; the
                                 engine 7.7% and 7.6%, the slices 1.5%
===============================  ===========================================================================

Against run 37, flat setup improved from -65.5 to -38.3 ps and flat skew from 130.9 to 118.5 ps, but insertion went from 586.0 to 600.6 ps: the slices' own clock pins now arrive from the top's tree at 508 to 537 ps, where run 37 had them from 491 ps, so the slices' latest SRAM clock stands at 600.6 ps.
The clock floor kept the top's registers at 482.3 to 570.2 ps by the flow's reading; flat timing, with 5% OCV on late arrival, reads the latest of them at 593.4 ps.
So the floor's window, taken from run 37's flat figures, does not hold under the flat check's derate, and the slice branches of the top's tree now stand about 17 ps later than in run 37.

Run 45: the fifth round again with the clock slew bound at 63 ps
----------------------------------------------------------------

Commit c17d3e3 gives the fifth closing round ``CMT_CLOSE_CLOCK_SLEW=63`` (after ``CLOSE_LAST``'s 75, so that it wins), which changes only that round's content stamp.
Sign-off judges clock pins at 60 ps at the typical corner, which the flow does not load; the typical slew has read 0.87 to 0.94 of the slow one on these pins (run 34's ``repack_give``: 79.7 ps against 84.8 ps; run 43's: 64.5 ps against 73.9 ps), so 63 ps at the slow corner bounds 60 ps at the typical one.
The rounds before it keep their bounds and their databases.

Run 45 ran the fifth round, its held route, its Vt pass, the final report and the GDS on copies of run 43's fourth-round database and slice views, in a build folder of its own (00:35 to 01:38, twelve threads, beside A0's and B0's sign-off runs).
The round's clock floor moved the same cells as in run 43 (registers from 458.9 to 640.9 ps before, 482.3 to 570.2 ps after), and the new bound then buffered both leaf wires:

.. code-block:: text

   eco: margins setup 3, port hold 5, hold 3 ps; slew 300, clock slew 63 ps
   eco: 1 clock buffers over 58 um from eco_clock_2 to u_cmd_merge.repack_give$_DFF_P_, 71 ps of clock slew before
   eco: 2 clock buffers over 101 um from eco_clock_5 to u_reg_block.reg_rdata\[1\]$_SDFF_PN0_, 72 ps of clock slew before
   eco: 13 hold buffers
   eco: 138 nets to route, ...

The held route took 138 nets from 159 violations to none in six iterations, with no antenna violation.
After the Vt pass the flow read setup +9.32 ps and hold +3.63 ps (run 43: +4.77 ps and +0.54 ps), with the port registers at 490.9 to 541.8 ps (mean 513.2 ps), none late or early.

Its sign-off run of three classes (``signoff run signoff/cmt.toml --only clocks,slack,electrical -j 6`` with an output folder of its own, 01:39 to 01:56):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 110 s
           fail slew/func/SS: 1 pins over; worst wire19846/A 0.3665 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst wire19846/A 0.356 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst wire19846/A 0.353 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 110 s
   PASS  clocks       16 of 16 items passed, 425 s
   figures: period_ns=0.8888 setup_slack_ns=0.009324 hold_slack_ns=0.003626

(the shift mode's three slew items read the same).
The clock fix holds: no clock pin over 60 ps at the typical corner, the worst ``u_cfg_reset_sync.stage1`` at 59.3 ps (as in run 43), and port skew 26.3, 31.7 and 34.1 ps at the slow, typical and fast corners.
The new miss is a data wire: ``net19846``, from the repeater ``wire19847`` (BUFx6f, at 482.4, 64.3 um) to the repeater ``wire19846`` (BUFx16f, at 425.9, 147.7 um), was 140.6 um long in run 43 and 242.2 um in run 45 (read from both databases), so the held route, which routed it again beside the new cells, took it round a 100 um detour.
The slew at its load is nearly the same at all three corners, as a wire's RC is.
The last round has no repair after its route, and the flow is deterministic at twelve threads, so the committed flow rebuilds exactly this miss.
The next step is to mend what the last round's route leaves, as round 4 mends round 3: a sixth round with the same margins, or a bound on the held route's detour with the net's old wire kept when the new one is much longer.

Runs 46 and 47: a sixth and a seventh closing round
---------------------------------------------------

Commit 22c6592 adds two rounds after the fifth, each a closing round on the last one's database with its route around the held wires; the fifth round's stage now ends in ``6_1_close5.odb`` and keeps its content stamp, so the rounds before it and their databases stand.
Both ran on run 45's fifth-round database in its build folder (``/var/cache`` of this machine, twelve threads), from 03:01 to 04:18.

Run 46, the sixth round, with the fifth round's settings (``CLOSE_LAST`` and ``CLOSE_FLOOR``).
Its repair found the detour that run 45's sign-off failed, as the slew of a port link: ``net19846`` lies on the link of ``scan_in[223]``, whose three repeaters it spread along the planned path.

.. code-block:: text

   eco: margins setup 3, port hold 5, hold 3 ps; slew 300, clock slew 63 ps
   eco: link scan_in[223], 3 repeaters over 264 um, slew 367 ps
   eco: 0 long wires buffered
   eco: 0 hold buffers
   eco: 4 cells moved, new or resized; 6 nets changed and 46 more have wires over them

Its clock floor took 3 clock cells to a faster Vt and added 1 buffer (the top's registers counted from 482.3 to 603.9 ps before, 577.5 ps after), and 6 data cells to the slow Vt for hold.
The held route took its 52 nets from 44 violations to none in four iterations, with no antenna violation, and the route session then read no slew or capacitance violator, setup +13.5 ps and hold -2.16 ps, on ``u_cmd_merge.repack_give/SI`` at the fast corner (at least +3.6 ps after the fifth round).
Among the 52 nets was ``clknet_3_6__leaf_u_cmd_merge.repack_clk``, a leaf net of the repack clock that ran over a moved repeater, so the new route moved that register's clock.
The Vt pass changed nothing (setup +13.9 ps, hold -2.16 ps).
The run was stopped in its final report, and its database kept as the sixth round's.

Run 47's first try, a seventh round with the same settings, changed nothing: its clock floor moved no cell, and its hold swaps, each taken back because it cost setup, left the timer reading the pin at +3.09 ps, where the route session and the round's own first report had read -2.16 ps, so its hold pass found no pin within 3 ps.
Where the swaps lose the timer's figure was not traced; sign-off extracts afresh, so only the flow's own decision was misled.
The seventh round now has no clock floor (``CLOSE_SEVENTH``: the clock slew bound of 63 ps alone after ``CLOSE_LAST``), and run 47 is that round:

.. code-block:: text

   eco: 1032 port registers of 9261 clk_core registers, mean 513.0 ps (279.7 ps fast), from 490.1 to 541.8 ps, 0 late, 0 early
   eco: 0 ports on paths within 3 ps
   eco: eco_close_hold_0 at u_cmd_merge.repack_give$_DFF_P_/SI, -2.16 ps
   eco: 1 cells moved, new or resized; 2 nets changed and 5 more have wires over them

Its held route took 7 nets to no violation, and the route session read setup +14.0 ps and hold +3.09 ps with no slew or capacitance violator; the Vt pass kept both, with the port registers at 490.1 to 541.8 ps.
The final report and the GDS followed (04:18).

Its sign-off run of three classes (``signoff run signoff/cmt.toml --only clocks,slack,electrical -j 3`` with an output folder of its own, from a clean clone of commit 22c6592 over the same build folder, 04:18 to 04:37):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 206 s
           fail pending/slew/*: nothing fails under the pending row cmt:electrical:slew/*: remove the row
   PASS  slack        30 of 30 items passed, 207 s
   PASS  clocks       16 of 16 items passed, 917 s
   figures: period_ns=0.8888 setup_slack_ns=0.013999 hold_slack_ns=0.000646

Every slew item passes (worst data pin ``wire18818/A`` at 0.285 ns slow; worst clock pin ``u_cfg_reset_sync.stage1`` at 59.3 ps typical), so the pending row goes (commit 737433a).
Setup is +14.0 ps (slow, ``u_allocator.free_groups[0]`` to ``u_axi_port.axi_araddr[47]``), output setup +14.8 ps, and hold +0.65 ps at the typical corner (``u_axi_port.meta_rdata[29]`` to ``refill_data[24]/SI``), +3.1 ps at the fast corner and +5.9 ps at the slow one; the flow times only the slow and fast corners, and its +3.09 ps is the fast one.
Port skew reads 26.4, 31.8 and 34.1 ps at the slow, typical and fast corners against 44.4 ps.

Run 48: B0 on run 47 with the new timing sessions
-------------------------------------------------

Run 44 showed two faults of B0's timing session, read on its databases before this run (a trial in a folder of its own on copies of run 44's route):

- It timed the port budgets from A0's reference registers, as written into the ECO's SDC. Sign-off picks its own on B0 (``u_cmd_merge.media_data[85]`` at the slow corner, 34.5 ps earlier), and the flow, given the same picks (``budgets.tcl``), read ``media_cmd_valid`` at -22.69 ps as sign-off did (-22.689 ps), where it had read +11.8 ps.
- Vt was not enough on ``media_cmd_ready``: with every cell on the way in SLVT its paths into the ``media_data`` registers still missed by 3.5 ps, behind three buffers that A0's flow had added for port hold (``hold24078``, ``hold24069``, ``hold24070``), where B0's corridor buffer and M7 wire already keep 119 ps of hold.

Commit cc5cfd6 gives B0's timing session sign-off's picks, Vt swaps on media paths within 3 ps, SLVT drivers for corridor nets over 300 ps of slew, a hold buffer in front of each register pin within 3 ps of hold (only the new cells placed), and takes a flow hold buffer off a media input path when the hold slack through it, less its slow delay and that of the buffers taken off before it, keeps 12 ps; a new session (``b0_reroute.tcl``) routes the nets that these change around the held wires and swaps again.
On run 44's route the trial read setup +7.2 ps after the removal and reroute, every media path met, before the hold buffers were added; the last hold miss there (``media_data[49]/SI``, -0.59 ps) led to the hold buffers.
In the first trial the resizer's ``remove_buffers``, given the three buffers as one list, found no instance of that name and removed every buffer of the block (21,943); the session now takes each buffer off by hand and stops if one remains.

Run 48 is ``make b0`` from a clean clone of commit cc5cfd6 over run 47's build folder (04:34 to 05:24, twelve threads):

.. code-block:: text

   b0: 204 nets changed
   held route: ... 204 nets to route                           (pass 1: 1 violation left; 27 nets near it routed again)
   b0: 0 routing violations                                    (pass 2)
   worst slack max -113.4356                                   (timing session, sign-off's picks)
   b0: 214 cells on media paths within 3.0 ps swapped to SLVT
   worst slack max -11.3628                                    (media_cmd_ready to media_data[25]; media_cmd_valid +47.1 ps)
   b0: 3 drivers of corridor nets swapped to SLVT for slew
   b0: eco_b0_hold_0477 at u_cmd_merge.spare_data[45]$_DFF_P_/SI, 2.56 ps of hold
   b0: eco_b0_hold_1478 at u_cmd_merge.media_data[52]$_DFFE_PP_/SI, 2.69 ps of hold
   b0: hold24078 off media_cmd_ready, 34.8 ps at the slow corner, 104.2 ps of hold through it
   b0: hold24069 off media_cmd_ready, 18.9 ps at the slow corner, 104.2 ps of hold through it
   b0: hold24070 off media_cmd_ready, 22.8 ps at the slow corner, 104.2 ps of hold through it
   b0: 6 nets to route again ...                               (reroute session)
   b0: 0 routing violations
   worst slack max 13.4498
   worst slack min 3.4741
   PASS b0_rules/budget: 104 added, 0 moved, 3 removed of 56430 cells (0.19%, limit 4.0%), 212 resized
   PASS b0_rules/flops: 0 new clocked cells

The rules' other items pass too: the eight slices are unchanged, 1,525 pins kept, 102 media pins on the north edge on M7.

Run 47's whole sign-off run
---------------------------

``signoff run signoff/cmt.toml -j 6`` from a clean clone of commit 737433a over run 47's build folder, with run 42's slice sign-off run copied beside it for ``levels`` (04:30 to 05:53; the command's own log names its run folder):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed, 783 s
   PASS  mutants      2 of 2 items passed, 2861 s
   PASS  drc          3 of 3 items passed, 4690 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_hit_translations_per_kcycle=1000 bench_hit_latency_cycles=13 synth_cells=36836 die_area_um2=2.359e+05 core_area_um2=2.3553e+05 cell_area_um2=8311.3 wire_length_um=8.626e+05 power_mw=281.88 period_ns=0.8888 setup_slack_ns=0.013999 hold_slack_ns=0.000646 timed_endpoints=45193 exceptions=8 excepted_endpoints=1460 max_delays_ns=0.8
   SIGNOFF PASS cmt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clone outside the project's own folder, as in runs 42 and 43.
IR drop reads 1.80% on VDD and 1.75% on VSS, coverage 99.76% of lines and 99.28% of branches, and mutants 30 of 30 and 19 of 20 in control, as in run 43.
A run of ``slack`` alone with ``--record`` then wrote A0's setup and hold figures into ``runs/signoff.csv`` (commit f409856).

The project's own checks on run 47 (``make -k scan-shift-top reset-check xprop figures-slvt figures-flat-timing figures-clock-skew figures-idle-power`` in the same clone, then ``make floorplan-final ir-sum`` once B0 existed):

.. code-block:: text

   SCAN SHIFT cmt PASS
   RESET CHECK cmt_slice PASS
   RESET CHECK cmt PASS
   XPROP PASS
   cmt           56422    2935    5.2%       288390 cells    4.5%
   slvt_share PASS
   func   slow       -37.61    -215.32      3.91      0.00       -37.61       50.39
   func   fast       110.53       0.00     -5.74   -168.03       121.10       17.37
   flat_timing FAIL
   max insertion       620.82  (limit 595)
   skew                138.51  (limit 100)
   latest pin          u_cmd_merge.repack_give$_DFF_P_/CLK
   top                      9261 sinks     482.30 to    620.82
   clock_skew FAIL
   cmt (own cells)        7.137    16.044   44.5%
   idle_power FAIL
   FLOORPLAN CHECK cmt_slice PASS
   FLOORPLAN CHECK cmt PASS
   VDD      0.73   1.80   2.53      3.0
   VSS      0.71   1.75   2.46      3.0
   ir_sum: PASS

Flat insertion and skew are worse than run 43's (600.6 ps and 118.5 ps): the latest register is now ``repack_give``, whose clock pin the fifth round reached through a clock buffer on its 58 um leaf wire to bring its slew under 60 ps (run 43's top registers ended at 593.4 ps).
The clock floor did not take it back. Its own count read the top's registers up to 603.9 ps before the sixth round's changes (3 cells to a faster Vt, 1 buffer) and 577.5 ps after them, and up to 620.7 ps at the start of run 47's first try, which then made no change and still counted 577.5 ps after it; this points to a count after the changes that leaves some registers out, and was not traced further.
Without ``repack_give``, the slices alone reach 600.6 ps (slices 2 and 3; slices 4 to 7 end near 575 ps), so the insertion limit needs the slices' clock pins earlier as well.

B0's first whole sign-off run on run 48 (``signoff run signoff/cmt_b0.toml -j 6`` from a clean clone of commit 910b967, 05:28) failed ``frozen`` on one item, and was stopped once that was clear:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 201 s
           fail placement: 3 changes: hold24069 (removed), hold24070 (removed), hold24078 (removed)

Every class that had finished by then passed, ``slack``, ``electrical`` and ``clocks`` among them.
The sign-off command counts a removed cell as a change of the frozen placement and takes such cells under ``frozen.except`` ('signoff help closing'); commit 3a4df7e lists the three buffers there and gives the reason, and the run was started again (06:09, ``-j 8``).

The project's own checks on run 48 (``make -k floorplan-final ir-sum b0-scan-shift b0-flat-timing b0-clock-skew b0-idle-power`` in the clone of commit cc5cfd6):

.. code-block:: text

   FLOORPLAN CHECK cmt_b0 PASS
   SCAN SHIFT cmt PASS                       (B0's netlist, 296 chains of 144 to 268 flops)
   func   slow       -37.61    -227.26      3.91      0.00       -37.61       50.53
   func   fast       110.34       0.00     -5.74   -168.06       121.10       17.46
   flat_timing FAIL
   max insertion       622.21  (limit 595)
   skew                139.17  (limit 100)
   clock_skew FAIL
   cmt (own cells)        7.146    16.387   43.6%
   engine                 8.602   112.549    7.6%
   idle_power FAIL

B0's flat misses are A0's: the same endpoints, and ``repack_give`` again the latest clock pin.

The second whole run (``signoff run signoff/cmt_b0.toml -j 8`` from a clean clone of commit 3a4df7e, 06:09 to 07:16):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 236 s
   PASS  electrical   13 of 13 items passed, 244 s
   PASS  slack        30 of 30 items passed, 245 s
   PASS  mutants      2 of 2 items passed, 1943 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_hit_translations_per_kcycle=1000 bench_hit_latency_cycles=13 synth_cells=36836 die_area_um2=2.359e+05 core_area_um2=2.3553e+05 cell_area_um2=8338 wire_length_um=8.9258e+05 power_mw=282.1 period_ns=0.8888 setup_slack_ns=0.01345 hold_slack_ns=0.003474 timed_endpoints=45193 exceptions=8 excepted_endpoints=1460 max_delays_ns=0.8
   SIGNOFF PASS cmt_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults

Setup is +13.45 ps (slow, ``axi_bvalid`` to ``u_axi_port.meta_bvalid[2]``), output setup +17.7 ps, hold +3.47 ps (fast) and +3.51 ps (typical); port skew reads 27.1, 32.7 and 35.8 ps; the worst data pin is ``b0_media_cmd_addr0_0_375/A`` at 0.301 ns slow, a corridor buffer's input, and the worst clock pin A0's ``u_cfg_reset_sync.stage1`` at 59.3 ps; IR drop 1.80% and 1.75%; DRC and LVS clean; every ``frozen`` item reports no change beyond its exceptions, and none of the exceptions matches nothing.
``make b0-ir-sum`` then passes (2.53% and 2.46%), and a run of ``slack`` alone with ``--record`` wrote B0's setup and hold figures into ``runs/signoff.csv``.
The slice (run 42), A0 (run 47) and B0 (run 48) are each signed off, and ``make handoff`` and ``make handoff-check`` pass on these three databases (the pin tables equal those in ``doc/pins``, byte for byte).

Commit 22c6592's message says that the clock floor moved nothing in the sixth round; it moved 3 clock cells and added 1 buffer there (above), and moved nothing in run 47's first try. The Makefile's comment says the latter.
