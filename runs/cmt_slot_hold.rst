A waiting miss's hold, FREE_GROUPS at its largest count, and the slice and A0 again (runs 51 to 53)
=====================================================================================================

Two defects were found in the RTL of commit 78529c4, after runs 49 and 50 had been built from it:

- a miss that waited for a fetch slot held the hits to its set, and every request queued behind them, for the whole of another miss's fetch;
- a spill while FREE_GROUPS stood at 0xFFFFFF wrapped the 24-bit count to 0, so the free list in media was lost.

The slice's flow had been run again on the first mend (run 49's successor, below) when the bench showed that mend to be incomplete, so the slice, A0 and B0 are built once more from the RTL that carries both.

The defects and their mends
---------------------------

A waiting miss's hold.
The miss unit recorded the first miss that it refused for a held way or a lookup of its set, and kept the record until that miss reserved; the input queue held every request to that set at its head while the record stood, and the requests behind them with it.
A reservation also needs a free fetch slot and a metadata credit, which do not depend on the set, so the record stood for as long as the slice's fetches were taken.
The first mend (commit 6608e30) held the set only while a fetch slot and a credit were free.
The bench's new run ``miss_hold`` (commit 6d65a8e) then showed a second case: with the hold gone while the slots are taken, the recorded miss lost every slot that came free to newer misses, and in slice 0 it was fetched 194 cycles after its acceptance while 19 other fetches went out (its command at 215 cycles, over the bound of 200).
A second try (commit 19a9d42) kept one slot for the recorded miss and lifted the hold beside each fetch word; it failed the same part of ``miss_hold``, because hits came back into the set while the fetches returned.
The mend as built (commit d1a4bb6): a miss refused for its set is recorded whatever the slots, a reservation by any other miss leaves the last free fetch slot to the recorded one, and the set is held, through fetch words, only while that slot and a metadata credit are free for it.

A spill at the largest count.
FREE_GROUPS is now 26 bits wide in the allocator, the register block and the AXI port's address arithmetic, which is every group of 2^28 chunks, and LOW_FREE's sum is 30 bits; at 0x3FFFFFF the allocator makes no spill, and a returned chunk that finds the stack full waits, as the interface's "Free list format" now states (commit 6a61c38).

The bench runs, seed 21 for ``miss_hold`` and 22 for ``free_wrap`` (the commits above give each run's whole text):

============================================  ========================================  ==========================================
reading                                       RTL of 78529c4                            RTL of dc77337
============================================  ========================================  ==========================================
lone hits beside a miss waiting for a slot    13, 1,340, 1,141, 942 and 13 cycles       13 cycles each
burst of 30 hits, one per cycle               up to 1,507 cycles; the other slice's     up to 13 cycles; the last commands 41 and
                                              last command 1,530 cycles after its start  42 cycles after the burst began
miss beside contending misses (every slice)   45 to 138 cycles                          45 to 153 cycles (bound 200)
FREE_GROUPS after the spill of 0xFFFFFF       0 (expected 0x1000000); the 25th growing  0x1000000, then down to 0xFFFFFC as the
                                              write poisoned                            growing writes drain the list
count 0x3FFFFFF with one more return          --                                        no spill in 2,041 cycles
============================================  ========================================  ==========================================

On the RTL of 78529c4 ``miss_hold`` fails with ``BENCH FAIL 3 lone hits beside a miss that waits for a fetch slot did not take 13 cycles`` and ``free_wrap`` with ``BENCH FAIL after the spill of group 0xFFFFFF, FREE_GROUPS: register 6 reads 00000000, expected 01000000``; on the RTL of dc77337 both pass, and so do seeds 23 to 25 of ``miss_hold`` and the ``starve`` run.
``miss_hold`` runs in the top's second bench and in the slice's; ``free_wrap`` in the top's.

Both levels' landing checks on the RTL of dc77337 (``signoff run ... --only lock,design,bench,coverage,mutants``, four jobs):

=========  ======  ======================  =====================  ======================================
level      bench   coverage (own bench)    mutants, all           mutants, control
=========  ======  ======================  =====================  ======================================
cmt        16/16   99.6% lines,            30 of 30 (28 by the    19 of 20 (survivor 103, the ordering
                   98.9% branches          own bench)             table's reset term, as before)
cmt_slice  15/15   99.5% lines,            26 of 30 (survivors    19 of 20 (survivor 99, ``stat_ecc``,
                   99.0% branches          19, 22, 25, 27)        as before)
=========  ======  ======================  =====================  ======================================

The performance figures (``tests/perf_figures.py``) read 1,000 translations per 1,000 cycles and a hit latency of 13 cycles.

Slice runs that were stopped
----------------------------

The slice's flow was started on the RTL of 6a61c38 and stopped within minutes, when the first mend was found incomplete, and again on the RTL of 19a9d42, which reached its finish stage before ``miss_hold`` failed on that RTL; neither left a figure that describes the RTL as built, and neither has a row.

Run 51: the slice from the RTL as built
---------------------------------------

``make -j2 layout NUM_CORES=12`` took the slice from synthesis (10:02, with the RTL of c46bcce, which the later commits leave unchanged) to its views (11:18), with the top's synthesis beside it on the slice's placed views.
The flow read:

=========================  ==============  ==============  ==========================================================
stage                      setup (ps)      hold (ps)       notes
=========================  ==============  ==============  ==========================================================
clock tree                 +5.04           +12.00          after the repair that follows the tree
global route               -5.84                           the flow's own reading of ``clk_core``
detailed route                                             12,616 violations after the first pass, none after the
                                                           eighth
ECO stage, before repair   -3.17           +2.15           on the extraction of the routed slice
ECO stage, after repair    +5.01           +12.00          729 nets changed; every net routed again, 12,894
                                                           violations after the first pass to none
finish stage, before ECO   -11.20          -6.62
finish stage, after ECO    +4.42           +5.55           4 registers to SLVT, 6 hold buffers at an entry SRAM's
                                                           write data, 14 nets routed again
=========================  ==============  ==============  ==========================================================

Its whole sign-off run (``signoff run signoff/cmt_slice.toml -j 3``, from the checkout of commit 6be201f, 15:04 to 15:39 beside the top's flow) failed one class:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 508 s
           fail slew/func/SS: 48 pins over; worst _32046_/A 0.3866 ns (at most 0.32), _50935_/A1 0.3865 ns (at most 0.32)
           fail slew/func/FF: 52 pins over; worst _32046_/A 0.4225 ns (at most 0.32), _50935_/A1 0.4225 ns (at most 0.32)
   SIGNOFF FAIL cmt_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every pin over the limit is a sink of one net, ``net5230``: the placement's repeater ``place5231`` (BUFx24) drives 116 AND2 and AOI211 inputs of the tag compare in a 15 by 33 um area.
Read with sign-off's parasitics at the slow corner, its output slew is 53.6 ps on 114.1 fF (40.4 fF of it wire), and its farthest sinks see 386.6 ps after 201.8 ps of wire delay; the flow's own extraction of the same route gives the same figures.
So the cause is the route of a net of many sinks on the lower metals, which the ECO stage made when it routed every net again, and which the finish stage did not look at: it judged setup and hold only.
Its other figures: setup +4.4 ps (slow), hold +5.5 ps (fast), 29,611 synthesized cells, cell area 4,705.1 um2, wire length 255,310 um, power 33.70 mW.
``--record`` wrote them to ``runs/signoff.csv``; they were taken out again, since the run was not signed off.

Run 53: the slice's finish stage again, with a slew split
---------------------------------------------------------

The finish stage now gives a net of eight or more sinks whose sinks see more than 290 ps a buffer (BUFx12f) for its slower half, at that half's centre, before its setup and hold repair; a net of fewer sinks over 290 ps is reported and left, since there the driver's own slew is most of it.
Its route of the changed nets around the held wires of the others now uses the top's held route: the router stops after its fifth iteration, and a session that leaves violations clears the nets within 0.5 um of them, gives every net new guides and leaves the rest to another session, up to three (commit 13b179e).

Run 53 ran that stage, the final report, the GDS and the views on copies of run 51's slice databases, in a build folder of its own (``make slice BUILD=...``, twelve threads, beside the top's flow; 16:57 to 18:42):

- The split: ``net5230`` (58 of its 116 sinks, 422.5 ps at the fast corner) and ``net4642`` (38 of 77, 311.5 ps). Eleven nets of one to four sinks read 291 to 316 ps and were left.
- The rest as in run 51: the same 4 registers to SLVT, then 9 hold buffers at an entry SRAM's write data (6 in run 51); 19 nets changed.
- The held route: the first session went from 79 violations to one M2 short between the split net and a held wire, which stayed through its five iterations; 45 nets near it lost their wires. The second ended on one M3 short of ``net5233`` against a held wire, and 42 nets lost theirs. The third went from 262 violations to none in its fourth iteration.
- The flow then read setup +3.54 ps (``u_table.state[6][1]``) and hold +9.88 ps, with no slew or capacitance violator.

Its whole sign-off run (``signoff run signoff/cmt_slice.toml -j 3 --record``, from the checkout of commit 13b179e with run 53's databases copied into ``build/``, 18:54 to 19:28 beside the top's flow) ends:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 631 s
   PASS  slack        36 of 36 items passed, 633 s
   PASS  clocks       10 of 10 items passed, 1187 s
   PASS  ir           2 of 2 items passed, 1284 s
   PASS  drc          3 of 3 items passed, 1664 s
   PASS  mutants      2 of 2 items passed, 1871 s
   SIGNOFF PASS cmt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +3.5 ps (slow) and hold +9.9 ps (fast), port skew 15.0 ps, clock skew 30.7 ps, the worst clock pin 36.5 ps, IR drop 0.73%, power 33.70 mW, wire length 255,494 um, cell area 4,705.87 um2 and utilization 52.0%, with 29,611 synthesized and 34,216 placed cells (run 49: +7.6 ps, +8.0 ps, 15.7 ps, 33.70 mW, 253,924 um, 4,697.81 um2, 29,544 and 34,225 cells).
``--record`` wrote these figures to ``runs/signoff.csv``.
Coverage, mutants and the survivors are those of the landing checks above (26 of 30, survivors 19, 22, 25 and 27; 19 of 20 in control, survivor 99; 13 set aside).

The project's own checks on run 53 pass: the scan shift through the slice's 32 chains (``make scan-shift-slice``), the reset check of its final netlist (``make reset-check LEVEL=cmt_slice``) and the floorplan check of the slice (``tests/floorplan_check.py cmt_slice``, 4,683 scan flops, all on the traced chains).
The reset X simulation (``make xprop``) on the RTL of 13b179e passes too. The SLVT share was not run, since its script counts both levels together.
The picture ``img/cmt_slice_run53.png`` is run 53's slice (``make figures-layout-slice``).

The first try of the split also buffered the nets of one to four sinks at their sinks, and was stopped; the second kept the router's default of 64 iterations, spent five of them on the one M2 short, and was stopped too.

The views of run 53 differ from run 51's: the LEF is the same; in the slow Liberty file 1,900 lines differ, its area grows by 0.7 um2 (10,510.5 to 10,511.2), and the arcs that were read moved by 0.001 to 0.005 ps (run 51's views were then overwritten, so not every arc was compared); the mean clock arrival at the slice's registers reads 258.3 ps in place of 258.2 ps.

Run 52: A0 from the RTL as built
--------------------------------

The same ``make -j2 layout NUM_CORES=12`` synthesized the top on the slice's placed views (10:11) and took it from its floorplan on run 51's views (11:19):

=================  ========  =============================================================================
stage              finished  result
=================  ========  =============================================================================
floorplan          11:20     run 24's outline, grid and slice places, from the same scripts
placement          11:26
clock tree         11:36     repair after the tree: setup -25.4 ps, hold +12.0 ps (ideal wires); run 50
                             read -16.4 ps and +12.0 ps
global route       12:00     no overflow
detailed route     12:44     17,741 violations after the first pass, none after the eighth
ECO stage          13:34     on its extraction setup -91.7 ps and hold -25.1 ps; two repair rounds: setup
                             -61.7 ps, hold +12.0 ps; 5,218 nets changed and routed again, 21,006
                             violations after the first pass to none
=================  ========  =============================================================================

The session ended in the finish stage's route, and the next one took the run up again from the ECO stage's database, which the build cache had kept (``make -j2 layout NUM_CORES=12`` in the same clone, 15:03), beside runs 51's sign-off and 53:

=================  ========  =============================================================================
stage              finished  result
=================  ========  =============================================================================
finish stage       16:10     on the ECO stage's extraction setup -190.0 ps and hold -3.2 ps; 21 port links
                             spread; -113.5 ps and +9.6 ps after its repair (1,890 nets changed); every net
                             routed again, 20,812 violations after the first pass to none; after the
                             slice's LEF, the added straps and the Vt pass setup -110.0 ps at the
                             ``axi_awaddr[40]`` output (``axi_awaddr`` outputs hold the eight worst) and
                             hold -3.2 ps
closing round 1    17:40     1,032 port registers from 467.1–622.9 ps (145 late) to 471.6–572.3 ps (8
                             late) by 51 clock cells of another Vt; 214 port links spread with 9
                             repeaters, 14 long wires buffered, 112 hold buffers; every net routed again,
                             18,783 violations after the first pass to none; after the Vt pass setup
                             -1.4 ps and hold +1.0 ps
closing round 2    18:58     port registers 466.7–543.9 ps (1 late); 7 port links spread, 15 long wires
                             buffered, 45 hold buffers, 87 cells changed; every net routed again, 18,615
                             violations after the first pass to none after the seventh; setup -13.1 ps
                             and hold -3.9 ps after the route, on run 51's views; the Vt pass, on run
                             53's (below), found the port registers at 496.4–591.4 ps (98 late, 130
                             early) around a mean 40 ps later than before the route, brought them to
                             501.3–570.7 ps (28 late) with 30 clock cells of another Vt, and read setup
                             -14.8 ps and hold -2.2 ps
closing round 3    20:10     3 clock buffers on long leaf wires, 1 port link spread, 12 long wires
                             buffered, 4 hold buffers, 43 nets changed; 296 nets routed around the held
                             wires, 1,043 violations after the first pass to none after the seventh;
                             setup -22.3 ps after the route and -24.5 ps after the Vt pass, at
                             ``u_axi_port.meta_bvalid[4]`` and ``[5]`` (every other endpoint +7.1 ps or
                             more), hold +1.6 ps, and one pin over the slew limit (``place15411/A``,
                             349.4 ps)
closing round 4    stopped   started at 20:10 and stopped in its edits at 20:15, so that no run is going
                             at the end of the session
=================  ========  =============================================================================

Run 50's finish stage, on the RTL before these mends, had read setup -35.6 ps; the cause of the ``axi_awaddr`` outputs' -110.0 ps was not read, and the first closing round brought the worst setup to -1.4 ps.
The rounds ran with the top's flow at a lower priority than run 53 from 17:22, so their times are not those of a run alone.

The slice's views changed under the run: run 53's views took the place of run 51's in the build folder at 18:53, during round 2's route, so rounds 1 and 2 were repaired and routed on run 51's views, and round 2's Vt pass and every session after it read run 53's (the differences are above).
The fourth round's margins (3 ps of setup) and its repair are what the flow has for the two ``meta_bvalid`` endpoints and the slew pin; whether rounds 4 to 7 bring them back is open.
The top's stages now follow the content of the slice's views, so a plain ``make layout`` would start the top again from its floorplan; the run is taken up with ``make -j2 layout NUM_CORES=12 -o $PWD/build/stamps/slice-views.sha256``, which keeps the stages already built.
A0 from a clean build, as the release run makes it, is built on run 53's views throughout.

A trial of the mended closing rounds on run 50
-----------------------------------------------

Before run 52, the closing rounds with the mended port links ran on run 50's finish-stage database (the RTL of 78529c4) in a build folder of their own, at the lowest priority beside runs 51 and 52, to see whether their routes close; it is not a run of this RTL and has no row.
Each round's route ended with no violation, and the flow read after each round's Vt pass:

=====  ==================  ==================  ============================================================
round  setup (ps)          hold (ps)           notes
=====  ==================  ==================  ============================================================
1      -19.9               -14.8               the global route of every net with no overflow
2      +6.7                -25.6
3      +6.3                -28.4               hold misses at ``u_cmd_merge.gen_merge_entry[1].stored[102]``
                                               and ``[103]`` (SI and D), whose gated clock leaf read 94.7 ps
                                               of slew
4      +7.4                -5.6                13 hold buffers, all at those pins
=====  ==================  ==================  ============================================================

It was stopped in round 5's route at the end of that session.
Run 52's first round read hold +1.0 ps where this trial's read -14.8 ps, so whether the merge entries' hold comes back in run 52's later rounds is open.
