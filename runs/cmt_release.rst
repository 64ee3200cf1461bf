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
