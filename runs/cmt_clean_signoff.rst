A round with no net to route, and ``make -j2 signoff`` from a clean checkout (runs 58 to 60)
============================================================================================

``make -j2 signoff`` from a clean checkout of commit d4d2f4b stopped in the top's fourth closing round:

.. code-block:: text

   [ERROR DRT-0626] Guide loading failed.
   Error: eco_close_route.tcl, 49 DRT-0626
   make: *** [Makefile:270: build/cmt/results/6_1_close4.odb] Error 1

The cause, read in a public copy of the router's source and seen again below
---------------------------------------------------------------------------

The detailed router stops with DRT-0626 when no net of the block has guides.
The closing rounds route their changed nets around the held wires of the others (``flow/lib/held_route.tcl``): every net that keeps its wires lends them to one special net and loses its guides, and only nets without wires keep theirs.
A round whose ECO changes no wire therefore leaves no net with guides, and the router stopped.
The logs of the failing run were not available here, so which of the two ways to that state it took was not read: an ECO that changed nothing, or a second route pass whose violations lay near no net's wires, whose nets would all have kept their wires.

The held route now starts no detailed route when no net is to be routed: every net keeps the wires of the round before, its report names no violation, and the round's fill, extraction and Vt pass follow (commit e848745).
A second pass for violations that lie within 0.5 um of no signal wire now stops with an error that says so, where it would have routed nothing.

The held route check
--------------------

``make held-route-check`` routes a small block on the ASAP7 platform (``tests/cases/held_route``: two accumulators and a comparator, 228 signal nets; about 2 minutes from an empty folder on two threads) and runs ``tests/held_route_check.tcl`` on its routed database:
case 1, no net to route; case 2, the signal net with the most pins (``net97``, 13 pins) without wires and with new guides, routed around the held wires of the other 227; case 3, a violation 20 um outside the die, near no wire, handed to the second-pass preparation.
On ``flow/lib/held_route.tcl`` of this commit all three pass:

.. code-block:: text

   held route: 228 nets held with 2063 shapes, 212 of them patches; 0 nets to route
   held route: no nets to route, so no detailed route; every net keeps its wires
   held route check: case 1 (no net to route) passed
   held route: 227 nets held with 1998 shapes, 207 of them patches; 1 nets to route
   held route check: case 2 (net97, 13 pins, routed around the held wires) passed
   held route check: case 3 (a violation near no signal wire) passed
   held route check: PASS

On the library of d4d2f4b the check fails in case 1 with the error of the failing run:

.. code-block:: text

   [ERROR DRT-0626] Guide loading failed.
   Error: held_route_check.tcl, 62 held route check: FAIL: case 1, no net to route: DRT-0626

With the new guard of the second pass removed, it fails in case 3 (``0 nets near the violations lose their wires``, then ``FAIL: case 3: another pass was prepared for a violation near no signal wire``).
``tests/test_held_route.py`` (``make ci-held-route``, in ``make ci``) runs the check on the library and on two damaged copies, each with one guard's condition turned into ``{0}``, and passes only if the library passes and each copy fails in its own case (3 tests, 52 s with the block routed).
``make ci-held-route`` passed in a fresh clone with an empty ``HOME`` (2 minutes 10 seconds with the block's route).

The sign-off record
-------------------

``runs/signoff.csv`` held A0's and B0's figures from runs 47 and 48, which were built from the RTL of 443039f before the six mends and are not what this tree builds.
Their rows are taken out, so the record holds only the slice's figures; A0's and B0's ``record`` check fails until a run of each that passes its other checks writes its figures there.
The pending rows of ``signoff/pending`` now say that their figures are run 47's, from that RTL.

Runs 58 and 59: ``make -j2 signoff`` from an empty build folder
---------------------------------------------------------------

The machine was replaced again and the build cache was empty.
``make -j2 signoff`` started at 15:10 on commit e848745 (the held route mended, RTL unchanged since 6be201f), with the default twelve threads a stage, the slice (run 58) and the top on the released views (run 59) side by side.
The later commits of this session change only comments, tests and documents, and ``eco_close.tcl``'s comment, which this run's closing round read as it is committed.

Run 58, the slice, repeats run 56 in every reading compared: 12,616 route violations after the first pass of its detailed route, a finish stage of three route passes, a clock latency file equal to the released one, and its sign-off (18:05 to 18:37, beside the top's flow):

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cmt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   figures: ... synth_cells=29611 die_area_um2=21321 core_area_um2=20663 cell_area_um2=4705.9
            wire_length_um=2.5549e+05 power_mw=33.696 period_ns=0.8888 setup_slack_ns=0.00354
            hold_slack_ns=0.009882 ...

Run 59, A0, repeats run 57 through the finish stage's edits, and goes further:

=================  ========  =============================================================================
stage              finished  result
=================  ========  =============================================================================
floorplan          15:21     on the released views
clock tree         15:44     setup -38.82 ps, hold +12.01 ps after the repair that follows the tree
global route       16:02     as run 57
detailed route     17:15     17,614 violations after the first pass, none at the end
ECO stage          18:25     setup -150.80 ps and hold -12.05 ps on its extraction; 2,228 nets changed,
                             hold +12.01 ps after its repair
finish stage       19:29     on the ECO stage's extraction setup -189.9 ps (``axi_awaddr[27]``), hold
                             +10.5 ps; 19 ``scan_in`` links spread, 52 drivers sized up, -164.2 ps and
                             +9.1 ps before its route of every net, which read 18,426 violations after
                             the first pass, 38 after the sixth and none after the seventh; on its
                             route's extraction setup -137.4 ps at ``scan_out[190]`` and hold -3.2 ps,
                             then its Vt pass
first closing      stopped   on the finish stage's parasitics and sign-off's budgets setup -120.7 ps at
round                        ``scan_out[190]``, then ``axi_awaddr[44]`` -16.6 ps, ``axi_awid[1]`` -14.0 ps
                             and one register, ``u_ingress.gen_skid[1].stored_slice[1]``, -10.6 ps; hold
                             -3.2 ps; 206 port links spread, ``scan_out[190]`` among them (5 repeaters
                             over 297 um, slew estimate 313 ps); 45 hold buffers, hold +10.0 ps; 936
                             cells moved, new or resized, 1,199 nets changed and 2,580 more under them;
                             3,779 nets to route, so every net was routed again: its global route ended
                             with no overflow, and its detailed route read 17,519 violations after the
                             first pass
=================  ========  =============================================================================

Its finish stage's routed extraction lists these setup misses first:

.. code-block:: text

   scan_out[190] (output)                967.4 1104.9 -137.4 (VIOLATED)
   axi_awaddr[44] (output)               878.4  911.7  -33.3 (VIOLATED)
   axi_awaddr[30] (output)               878.4  910.1  -31.6 (VIOLATED)
   axi_awid[1] (output)                  878.4  909.1  -30.7 (VIOLATED)

Stopped
-------

The first closing round's detailed route of every net was in its second pass at 20:19, after 17,519 violations in its first (19:58), and was stopped then so that no run is going at the end of the session.
So this run did not reach the fourth closing round, and the mended held route was not yet run on the top: the check above is its only trial.
Not measured on this tree: the first round's route and its extraction, the other six rounds, A0's and B0's sign-off, B0's stage, and the top's own checks.

Run 60: the closing rounds on run 59, the fourth with no net to route
---------------------------------------------------------------------

``make -j2 signoff`` in a new checkout of commit 96186b6 over run 59's build folder, which the machine had kept (21:36 to 02:52, twelve threads a stage, the top alone, since the slice's sign-off stood).
The RTL and the flow are run 59's; ``make`` took the run up again at the first closing round, whose edits it made again and routed every net from a new global route.
The flow's readings after each round's route and Vt pass, at the slow corner for setup and the fast one for hold, on the round's own port budgets:

=====  ========  ===========  ==========  ===========================================================================
round  ended     setup (ps)   hold (ps)   what the round changed and routed
=====  ========  ===========  ==========  ===========================================================================
1      22:53     -9.57        -0.79       run 59's edits again (206 port links, 11 long wires, 45 hold buffers);
                                          3,779 nets, so every net routed again: no violation after the route
2      00:09     +4.84        +3.55       4 port links, 13 long wires buffered, 72 hold buffers, 104 cells; 901
                                          nets, every net routed again, no violation
3      00:32     +5.27        +4.71       4 long wires buffered, 4 cells; 22 nets routed around the held wires
4      00:41     +5.27        +4.71       nothing: 0 ports within its margin, 0 links, 0 wires, 0 hold buffers,
                                          0 cells; 0 nets to route, so no detailed route
5      02:01     -30.39       -11.53      the clock floor: 43 clock cells to a slower Vt, 8 buffers, registers
                                          from 436.5–560.1 ps to 481.9–566.1 ps, 81 data cells to the slow Vt
                                          for hold, 20 hold buffers, 35 cells; 391 nets routed around the held
                                          wires, no violation left
6      02:47     -22.70       +2.86       the clock floor again (1 clock cell, 1 buffer, 88 data cells to the
                                          slow Vt for hold), 4 hold buffers, 5 cells; 49 nets routed around the
                                          held wires, no violation left
7      stopped   --           --          its edits (5 hold buffers, 5 cells, 41 nets) were made; stopped at
                                          02:52 in its route, so that nothing runs at the end of the session
=====  ========  ===========  ==========  ===========================================================================

The fourth round is the stage at which the run of d4d2f4b stopped with DRT-0626. Here it changed nothing, and the mended held route started no detailed route and the round went on to its fill, extraction and Vt pass:

.. code-block:: text

   eco: 0 cells moved, new or resized; 0 nets changed and 0 more have wires over them
   eco: 0 nets to route, around the held wires
   held route: 57919 nets held with 1056085 shapes, 80564 of them patches; 0 nets to route
   held route: no nets to route, so no detailed route; every net keeps its wires
   eco: 0 routing violations

Its database (``6_1_close4.odb``) went on to the fifth and sixth rounds, whose held routes ended with no violation.

The rounds met the top's port paths, ``scan_out[190]`` and the ``axi_awaddr`` outputs included: after the third round no port path was within 3 ps of its budget.
From the fifth round on, the round of the clock floor, setup misses at the AXI port's ``meta_bvalid`` registers, and after the sixth round only these four miss:

.. code-block:: text

   u_axi_port.meta_bvalid[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1272.7 1295.4  -22.7 (VIOLATED)
   u_axi_port.meta_bvalid[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1272.9 1295.2  -22.3 (VIOLATED)
   u_axi_port.meta_bvalid[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1274.1 1292.3  -18.2 (VIOLATED)
   u_axi_port.meta_bvalid[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1275.0 1283.3   -8.3 (VIOLATED)

The fifth round's reading after its route put ``u_cmd_merge.merge_count[1]`` (-42.6 ps) and ``axi_awaddr[16]`` (-40.2 ps) first; after its Vt pass ``axi_awaddr[16]`` read -17.2 ps and these registers -7.0 ps, and after the sixth round only these registers missed. The fifth round's hold misses (-31.2 ps at ``u_reg_block.free_base[0]``'s scan input) the sixth round's hold pass and clock floor took back.
The rounds' Vt passes take the cells of setup paths within their margin to SLVT (registers and clock gates keep their Vt), and after the sixth round's pass these paths still missed by 22.7 ps; the seventh round's edits above were 5 hold buffers.

A probe after the run (``openroad`` on ``6_1_close6.odb`` with the sixth round's budgets, ``6_10_close_budgets.sdc``, its extraction and the slow Liberty, ``report_checks -to u_axi_port.meta_bvalid[2]$_SDFF_PN0_/D``) read the worst path's start and clocks; its slack there is not quoted, since the budgets that the flow read after the Vt pass (``6_10_close_vt_budgets.sdc``) were not loaded:

- It starts at the input port ``axi_bid[2]``, and its input path runs through four hold buffers (``hold30883``, ``hold30594``, ``hold30595``, ``hold30596``: 133.6 ps, and 63.2 ps more in two wire repeaters between them) before two AND3 gates.
- The port's budget counts from the clock of ``u_reg_block.free_groups_value[3]``, at 514.0 ps, and ``meta_bvalid[2]`` is clocked at 436.6 ps (1,325.4 ps in the next cycle), 77 ps earlier, through the six ``clk_delay_regs_2`` buffers.

So it is a port path, whose hold buffers and early capture clock together make the miss; why the round's port pass left it was not read.

Not measured on this tree: the seventh round's route, A0's final report, GDS and sign-off, B0's stage and sign-off, and the top's own checks.
On a kept build folder, ``make -j2 signoff`` takes the run up again at the seventh round.
