The slice and A0 from an empty build folder, and the top's clock tree (runs 54 and 55)
======================================================================================

The build cache that held runs 51 to 53 was lost with a replaced machine, so both levels were built again from an empty ``build/`` with the RTL of commit 6be201f (which later commits leave unchanged) and the flow of commit 56b5ae7.
Both ran under one ``make -j2 layout NUM_CORES=12``, twelve threads a stage.

Run 54: the slice, built again
------------------------------

The slice went from synthesis (21:28) to its views (23:35), beside the top's synthesis on its placed views.
Every reading that was compared repeats runs 51 and 53:

- clock tree: setup +5.04 ps and hold +12.00 ps after the repair that follows the tree;
- detailed route: 12,616 violations after the first pass;
- finish stage: setup -11.20 ps and hold -6.62 ps before its ECO, 2 nets split for slew, 79 violations in the first held-route session down to one that stayed, 45 nets cleared, a second session that cleared 42 more, and a third session with none;
- after it, setup +3.54 ps and hold +9.88 ps, as in run 53.

Its whole sign-off run (``make signoff-slice SIGNOFF_JOBS=3``, 23:36 to 00:05, beside the top's flow) ends:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 971 s
   PASS  slack        36 of 36 items passed, 971 s
   PASS  clocks       10 of 10 items passed, 1387 s
   PASS  drc          3 of 3 items passed, 1537 s
   PASS  mutants      2 of 2 items passed, 1729 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cmt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   figures: ... synth_cells=29611 die_area_um2=21321 core_area_um2=20663 cell_area_um2=4705.9
            wire_length_um=2.5549e+05 power_mw=33.696 period_ns=0.8888 setup_slack_ns=0.00354
            hold_slack_ns=0.009882 ...

``record`` passes because every figure equals run 53's row in ``runs/signoff.csv``, which this run did not rewrite.
The own checks on run 54 pass: ``make scan-shift-slice`` (``SCAN SHIFT cmt_slice PASS``), ``make reset-check LEVEL=cmt_slice``, ``tests/floorplan_check.py cmt_slice`` (52.0%, 32 chains of 126 to 147 flops) and ``make xprop``.
``make handoff-slice`` then wrote the slice's hand-off views (GDS, LEF, netlist, Liberty and SPEF for three corners, the SDC of both modes, its pin table of 582 pins and its scan chains) under ``build/handoff/cmt_slice``.

The top's clock tree
--------------------

The same make took the top from its floorplan (23:35) through placement (23:43) and its clock tree (23:57) to global route (00:30).
Its clock tree step balanced every register group to 553.9 ps, the latest column's slice pins plus the slice's mean latency of 258.3 ps, and the tree's hand-built buffers read as follows (slow corner, placement parasitics with the flow's M5 clock wires, read by a script of its own on ``4_cts.odb``):

.. code-block:: text

   clk_trunk_2_net -> max_length16875 (BUFx12f SLVT, at the centre)  -> wire16874 -> clk_htree_w, and clk_regs_feed
                   -> wire16873       (BUFx12f SLVT, 84 um east)     -> clk_htree_e, and clk_regs_east
   slice clock pins: columns 0 and 1 at 294.9 to 295.6 ps, columns 2 and 3 at 276.6 to 277.2 ps

The two repeaters are not the flow's own: ``repair_design -max_wire_length 100``, at the end of the tree step, buffered the two 157 um arms of the H-tree (and the 159 um wire to the east feed) as it buffers any long wire, after the register groups had been balanced.
It put one repeater on the east arm and two on the west, one of them shared with the register feed, so the west columns came 19 ps after the east ones, and every group was balanced to the west columns.
Run 47's flat check had read the same shape on the routed top: slices 2 and 3 about 26 ps after slices 4 to 7, and the slices alone at 600.6 ps against the 595 ps insertion limit.

Trial tree steps on copies of run 54's placed top (``do-cts`` in build folders of their own, three threads each, the tree script changed in a separate checkout) read:

==========================================================  ===================  ==========  =========================
tree                                                        slice clock pins     target      latest group mean
==========================================================  ===================  ==========  =========================
as built (run 54, above)                                    276.6 to 295.6 ps    553.9 ps    581.0 ps (group 3 gates)
halfway buffers on both arms, east feed behind the centre   288.4 to 289.4 ps    547.7 ps    654.1 ps (group 5 gates)
halfway buffers, west and east feeds on them                293.5 to 294.5 ps    552.8 ps    574.5 ps (group 5 gates)
as built, hand-built buffers in SLVT                        245.1 to 264.5 ps    522.8 ps    551.8 ps (group 3 gates)
halfway buffers, feeds on them, hand-built buffers in SLVT  254.0 to 254.9 ps    513.2 ps    535.7 ps (group 5 gates)
==========================================================  ===================  ==========  =========================

The target is what the tree step balances every group to, and a group that starts later than it gets no delay buffer.
Feeding the east strip behind the centre feed left its gated group 100 ps late, so each arm's halfway buffer now drives its arm's end buffer and one register feed (group 0 on the west, group 3 and the east strip on the east), and the centre feed keeps groups 1 and 2.
The last row is committed (cb0ee87): the slices' clock pins within 1 ps of each other and the target 40.7 ps earlier than as built, for about 30 SLVT cells.
Its tree step read setup -38.8 ps after the repair that follows the tree (as built: -26.8 ps), at ``u_allocator.u_group_gate``'s enable from ``u_axi_port.beat_id[0]``; the clock part of that path is 17 ps better than as built, and its data part 60 ps longer, through two hold buffers and the repair's other choices. Its hold repair added 9,440 buffers (as built: 10,664).

The top's detailed route on the old tree was stopped in its second pass (18,053 violations after the first), and the top was started again from its clock tree with the committed script at 01:00 (run 55).

Run 55: A0 on run 54's views
----------------------------

The top from its clock tree again (01:00), with the committed tree and the rest of the flow of commit 56b5ae7:

=================  ========  =============================================================================
stage              finished  result
=================  ========  =============================================================================
clock tree         01:13     every group balanced to 513.2 ps, as in the trial; after the repair that
                             follows the tree setup -38.8 ps (``u_allocator.u_group_gate``'s enable) and
                             hold +12.0 ps, with 9,440 hold buffers
global route       01:26     no overflow (14.8% of the resources used, M7 0.6%); after its repair setup
                             -77.0 ps at ``scan_out[190]`` (4 endpoints) and hold +12.0 ps
detailed route     02:20     17,614 violations after the first pass, none after the tenth
ECO stage          stopped   on its extraction setup -150.8 ps at ``scan_out[190]`` (8 endpoints) and
                             hold -12.1 ps, 39 buffers on 68 nets over the slew limit (up to 535.5 ps at
                             a repeater's input), hold +12.0 ps after its repair with setup unchanged;
                             2,228 nets changed; the route of every net (18,545 violations after the
                             first pass, 2,428 after the second) was stopped in its third pass at 03:06,
                             so that no run is going at the end of the session
=================  ========  =============================================================================

``scan_out[190]`` is slice 4's ``scan_out[22]``, carried through five repeaters to the south edge and timed in the functional mode against the output budget from a register of group 0; on the trial's placed top it read -38.1 ps, and on the tree as built -25.1 ps.
Run 52's ECO stage had read -91.7 ps on its extraction and -61.7 ps after its repair; its finish stage and closing rounds spread such port links.
Whether they close these endpoints on the new tree, and how far the flat insertion and skew move once routed, is open until run 55 is finished.
The build folder keeps the databases through detailed route, from which ``make -j2 layout NUM_CORES=12`` takes the run up again.

The picture ``img/cmt_run55_route.png`` is run 55's top after detailed route (``make figures-layout-top``, which draws the newest database, here ``5_route.odb``, with the slices' cells from run 54's database).
