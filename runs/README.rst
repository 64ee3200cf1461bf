Runs
====

Every run below was made with the flow in ``flow/`` on eight threads, through placement.
Slack is at the slow corner with the clock still ideal, after the setup repair at placement unless the run says otherwise.
Hold is the worst hold slack at the fast corner with ideal clocks, so it only shows that nothing is grossly wrong before the tree.
Overflow is the global placer's own routing estimate (``GPL-0042``, share of tiles), since nothing is routed yet.
No run reached routing, so no DRC count exists.
Utilization counts standard cells, taps and macros over the core, so at the top it includes the eight slices.
The top's WNS comes from ``scan_mode`` paths that the flow's constraints leave free (see its record), and its worst path that starts at no scan port is given there.

==  ===========  ======================================  =========  ======  ======  =========  ==========  =======  ========  =====
#   level        change                                  stage      cells   util.   WNS (ps)   TNS (ns)    hold     overflow  DRC
==  ===========  ======================================  =========  ======  ======  =========  ==========  =======  ========  =====
1   cmt_slice    first RTL (16 entries), design repair   placed     41,901  61.3%   -295.7     -428.3      -9.1     5.28%     --
2   cmt_slice    setup repair at placement               placed     42,022  61.5%   -84.8      -101.6      -9.1     5.28%     --
3   cmt_slice    placement density 0.70                  placed     41,564  61.2%   -50.5      -9.5        -8.5     3.28%     --
4   cmt_slice    new RTL (8 entries), ABC target 780     placed     28,080  53.4%   -3.5       -0.017      -8.8     4.25%     --
5   cmt_slice    ABC target back to 888.8                placed     28,080  53.4%   -3.5       -0.017      -8.8     4.25%     --
6   cmt          first top RTL                           stitch     --      --      --         --          --       --        --
7   cmt          chains allowed at 300 flops             legalize   --      --      -1,632     --          --       57.4%     --
8   cmt          scan pins, reach, no routability mode   placed     45,275  75.4%   -1,449     -2,224.6    13.1     --        --
9   cmt_slice    clean build of this flow                placed     28,424  53.5%   -7.8       -0.033      -8.2     4.54%     --
10  cmt          clean build of this flow                placed     45,568  75.4%   -1,441.4   -1,144.6    13.1     --        --
11  cmt          AXI port flops fenced in east strip     legalize   --      --      -1,447.6   --          --       --        --
12  cmt          top timing pass, grant a cycle ahead    placed     --      --      -119.5     -412.1      --       --        --
13  cmt          same, AXI counters registered           placed     45,627  75.4%   -93.3      -327.9      --       --        --
14  cmt_slice    zero-field fix, chains out and back     placed     28,473  53.5%   -4.2       -0.033      -7.9     --        --
15  cmt          timing pass RTL, chains out and back    placed     45,358  75.4%   -52.6      -0.111      11.5     --        --
12  cmt          region removed, newest top RTL          placed     46,582  75.4%   -1,451.0   -2,246.1    13.0     --        --
==  ===========  ======================================  =========  ======  ======  =========  ==========  =======  ========  =====

Records:

- ``cmt_slice_first_place.rst``: runs 1 and 2, setup repair at placement.
- ``cmt_slice_density.rst``: runs 2 and 3, placement density.
- ``cmt_slice_abc_target.rst``: runs 4 and 5, the synthesis delay target.
- ``cmt_first_place.rst``: runs 6 to 8, the top's scan pins, chain length, legalization and placer mode.
- ``cmt_timing_pass.rst``: runs 12 and 13, the top's RTL timing pass with scan_mode held and scan_en's setup left out in the flow.
- Runs 14 and 15 are ``make place`` from a clean slice build on the landed RTL; their pictures are ``img/cmt_slice_place.png`` and ``img/cmt_place.png``.
- ``cmt_axi_region.rst``: runs 10 and 11, a fence for the AXI port, tried and removed.

The stage column names where a run ended: ``stitch`` is the chain check after global placement, and ``legalize`` the detailed placement.
Run 6 left no placer figures, because run 7 wrote over its logs.
Runs 9 and 10 were built by ``make`` from an empty ``build/`` in 17 minutes, with the RTL of the working tree at the time.
Run 12 is the flow as it stands: ``make`` rebuilt the slice (with the same figures as run 9) and then the top, whose RTL had changed, and afterwards found nothing to do.

Run 12's failing endpoints at the top, by where they start:

============  =========  ==========  ==========
start         endpoints  worst (ps)  TNS (ns)
============  =========  ==========  ==========
scan_mode     1,074      -1,451.0    -790.5
scan_en       8,706      -307.4      -1,454.0
to scan_out   13         -217.5      -1.5
other         4          -18.3       -0.1
============  =========  ==========  ==========

The worst functional paths of run 12 are ``axi_rvalid -> u_axi_port.beat_id`` (-18.3 ps) and ``u_cmd_merge.column_valid -> u_cmd_merge.push_column`` (-3.9 ps).
The slice of run 9 misses on ``u_layout.group_sum9 -> u_layout.slot10`` (-7.8 ps, 21 cell levels) and on the entry SRAM read into the SEC-DED correction (-2.8 ps).
Its 32 chains hold 140 or 141 flops, and the top's 30 clk_core chains hold up to 307 (9,187 flops), over the limit of 299.
The placements are shown in ``img/cmt_slice_place.png`` and ``img/cmt_place.png`` (SRAMs and slices in orange, flops in blue, other cells in grey).

Routed runs
-----------

From run 16 on, runs go through the clock tree and routing to GDS, and the figures are sign-off's (``signoff run``), at the slow corner for setup and the fast corner for hold, with parasitics extracted from the routed layout and 5% OCV.
Insertion is sign-off's clock latency at the slow corner, counted over the level's own registers.

==  ===========  ==========================================  ==========  ======  ======  =========  =========  =========  ========  =====
#   level        change                                      stage       cells   util.   WNS (ps)   hold (ps)  insertion  overflow  DRC
==  ===========  ==========================================  ==========  ======  ======  =========  =========  =========  ========  =====
16  cmt_slice    run 14's placement to GDS                   sign-off    32,601  55.6%   +0.08      -0.8       290 ps     0         0
17  cmt          run 15's placement, first top clock tree    global rt.  --      --      --         --         --         9,084     --
18  cmt_slice    review RTL (START, lost pages, resets)      sign-off    33,907  56.7%   -13.1      +2.2       278 ps     0         0
19  cmt          clock tree trials on the placed top         tree        --      --      --         --         --         --        --
20  cmt          review RTL, scan pins in free spans         sign-off    52,808  --      -44.7      -23.3      --         0         --
21  cmt_slice    timing ECO on run 18                        sign-off    33,996  56.7%   +2.8       +11.2      277 ps     0         0
22  cmt_slice    freeze outline, arrays as flops             sign-off    34,906  52.2%   -1.6       -4.5       282 ps     0         0
25  cmt_slice    ECO again with a slew margin, on run 22     sign-off    34,912  52.2%   -1.3       -3.8       282 ps     0         0
23  cmt          freeze outline, clock gates, east region    global rt.  --      75.4%   -245.8     +12.0      --         19,555    --
24  cmt          no region, repeaters after the tree         global rt.  --      75.2%   -134.5     +12.0      --         0         --
26  cmt          run 24 routed, ECO stage, whole sign-off    sign-off    70,674  75.2%   -107.3     -1.4       590 ps     0         0
27  cmt_slice    last ECO on run 25, changed nets only       sign-off    34,914  52.2%   +4.8       +7.6       282 ps     0         0
28  cmt          finish stage on run 26, new route, straps   sign-off    56,441  76.1%   -67.7      -0.5       622 ps     0         0
29  cmt_b0       B0 ECO on run 26's A0                       sign-off    --      --      -137.9     -0.3       --         --        --
30  cmt_b0       B0 ECO on run 28's A0                       sign-off    56,449  --      -68.3      +2.0       --         --        0
31  cmt          closing stage on run 28, new route          sign-off    56,538  --      -168.6     -5.2       625 ps     --        --
32  cmt          second closing round on run 31              stopped     --      --      --         --         --         --        --
33  cmt          closing stage again on run 28, new route    sign-off    56,532  --      -41.7      -7.2       602 ps     --        0
34  cmt          second closing round on run 33              sign-off    56,774  --      +9.5       -4.2       597 ps     --        0
35  cmt_b0       B0 ECO on run 33's A0                       route       --      --      --         --         --         --        1
36  cmt          last closing round on run 34, held route    GDS         --      --      +8.7       +3.5       --         --        --
37  cmt          last round again on run 36, held route      sign-off    56,790  --      +7.8       +3.3       586 ps     --        0
38  cmt_b0       B0 ECO on run 37's A0                       sign-off    56,892  --      +4.9       +0.1       590 ps     --        0
40  cmt_slice    release run, clean clone, twelve threads    sign-off    34,914  52.2%   +4.6       +9.2       282 ps     0         0
42  cmt_slice    release run again, new machine              sign-off    34,914  52.2%   +4.6       +9.2       282 ps     0         0
43  cmt          release run again, new machine              sign-off    56,417  76.1%   +4.8       +0.5       601 ps     --        0
44  cmt_b0       B0 ECO on run 43's A0                       sign-off    56,527  --      -22.7      -0.6       601 ps     --        0
45  cmt          fifth round again on run 43, clock slew 63  GDS         --      --      +9.3       +3.6       --         --        --
46  cmt          sixth closing round on run 45               Vt pass     --      --      +13.9      -2.2       --         --        --
47  cmt          seventh round on run 46, no clock floor     sign-off    56,422  --      +14.0      +0.6       621 ps     --        0
48  cmt_b0       B0 ECO on run 47, new timing sessions       sign-off    56,523  --      +13.4      +3.5       622 ps     --        0
49  cmt_slice    mended RTL, new machine                     sign-off    34,225  52.0%   +7.6       +8.0       283 ps     --        0
50  cmt          mended RTL, on run 49's views               round 1     --      --      -34.7      +10.0      --         284       --
51  cmt_slice    waiting miss's hold, 26-bit FREE_GROUPS     sign-off    --      --      +4.4       +5.5       --         --        0
52  cmt          RTL of run 51, on run 51's views            round 4     --      --      -24.5      +1.6       --         0         --
53  cmt_slice    finish stage again on run 51, slew split    sign-off    34,216  52.0%   +3.5       +9.9       --         --        0
54  cmt_slice    run 53's flow from an empty build folder    sign-off    34,216  52.0%   +3.5       +9.9       --         --        0
55  cmt          H-tree arms alike, SLVT tree, run 54 views  ECO stage   --      --      -150.8     +12.0      --         0         --
56  cmt_slice    run 54's flow again, views released         sign-off    34,216  52.0%   +3.5       +9.9       --         --        0
57  cmt          on the released views, beside the slice     finish      --      --      -164.2     +9.1       --         0         --
58  cmt_slice    make -j2 signoff, empty build folder        sign-off    34,216  52.0%   +3.5       +9.9       --         --        0
59  cmt          beside run 58, held route mended            round 1     --      --      -120.7     +10.0      --         0         --
60  cmt          rounds on run 59, round 4 with no net       round 6     --      --      -22.7      +2.9       --         0         --
==  ===========  ==========================================  ==========  ======  ======  =========  =========  =========  ========  =====

Records:

- ``cmt_slice_first_route.rst``: runs 16 and 18, the slice's clock tree, routing, views and sign-off.
- ``cmt_scan_pins.rst``: run 17, the top's global route that failed on scan pins under the south slices.
- ``cmt_idle_gating.rst``: clock gates inferred at the top for idle power, tried and backed out.
- ``cmt_first_route.rst``: runs 19 and 20, the top's clock tree, routing and sign-off.
- ``cmt_slice_rtl_names.rst``: the slice's ``rtl`` check on the synthesis netlist, and the register names of its arrays.
- The slice's timing ECO, run 21, is in ``cmt_slice_first_route.rst``.
- Pictures of the routed levels: ``img/cmt_route.png`` and ``img/cmt_slice_route.png`` (run 21).

Run 23's slack and hold are the flow's own after the tree, with placement parasitics; its overflow is the global router's count after six of thirty extra iterations, when it was stopped. Run 24's are the flow's own after the repair that follows global routing, with global-route parasitics.

- ``cmt_slice_outline.rst``: runs 22 and 25, the slice at the freeze outline, and the two ECO attempts that were stopped.
- ``cmt_top_outline.rst``: run 23, the top at the freeze outline, the east strip region that was backed out, and the scan outputs.
- ``cmt_corridor.rst``: the B0 corridor trials on a placed top and why the stock global router does not use M7 over a slice.
- The slice picture ``img/cmt_slice_route.png`` is now run 22's, drawn by instance class with ``make figures-layout``.
- ``cmt_top_route.rst``: run 26, the top routed at the freeze outline, its ECO stage, its sign-off and the own checks on it. Its insertion is flat timing's, over both levels.
- Run 27 is in ``cmt_slice_outline.rst``.
- ``cmt_top_finish.rst``: run 28, the top's finish stage on run 26 (port links, weak drivers, clock leaves, early registers, a new route, the slice's current LEF and the added straps), its sign-off and the own checks. Its WNS is the output setup of ``axi_awaddr``, every other setup path passes, its cells and utilization are sign-off's placed cells and utilisation, and its insertion is flat timing's. Picture: ``img/cmt_finish.png``.
- ``cmt_b0_eco.rst``: runs 29 and 30, B0 by ECO on A0's routed top. Run 29's sign-off was stopped before DRC, so its DRC column is empty, and its slack and hold are A0's misses, not the media paths'. Run 30 had only some sign-off classes run, so its row has no figures; they are in its record.
- Run 30's row now comes from its whole sign-off run, which ended FAIL on ``record`` (no B0 row yet, now added) and open on ``slack``, ``clocks`` and ``electrical``, every miss on A0's paths; its cells are the ECO rules' count.
- ``cmt_top_close.rst``: runs 31 and 32, the top's closing stage (sign-off's port budgets, port links along the spine and the east strip, long wires, port skew by Vt, ``reg_ack`` at its clock leaf, hold, a new route) and its second round, which was stopped in its route. Run 31's cells are the flow's logic count, its insertion is flat timing's, and its DRC column is filled from its sign-off run only if that finished (see the record).
- Run 35 is in ``cmt_b0_eco.rst``: B0's stage on run 33, whose held route stopped on one short, the DRC column's 1.
- Runs 33 and 34 are in ``cmt_top_close.rst``. Run 33's cells are sign-off's placed cells, its insertion is flat timing's and its DRC count is sign-off's. Run 34's first route session reached no violations and stopped before writing its database; its route was run again and went through its final report and GDS, and its row comes from its whole sign-off run (cells are sign-off's placed cells, insertion flat timing's).
- Runs 36 and 37 are in ``cmt_top_close.rst``: the last round on run 34 and the same round again on run 36, each routing only its changed nets and their neighbours around the held wires. Run 36's slack and hold are from its sign-off run of ``slack``, ``clocks`` and ``electrical`` alone; run 37's row comes from its whole sign-off run (insertion flat timing's).
- Run 38 is in ``cmt_b0_eco.rst``: B0's stage on run 37; its row comes from its whole sign-off run (cells are sign-off's placed cells, insertion flat timing's).
- Run 39 is in ``cmt_top_close.rst``: a trial of the clock floor on run 37, cut off in its held route when the machine was shut down; it has no row, since it has no routed figure.
- Runs 40 and 41 are in ``cmt_release.rst``: the release run from a clean clone on twelve threads a stage. Run 40's row comes from its whole sign-off run (latency is the slice's own clock arrival, as in run 27's row); run 41, the top, has no row until it has a sign-off figure.
- Runs 42 and 43 are in ``cmt_release.rst``: the release run built again from a clean clone after the machine and its build cache were replaced a second time. Run 42, the slice, repeats every flow reading and every sign-off figure of run 40 to the last digit; its row comes from its whole sign-off run.
- Runs 43, 44 and 45 are in ``cmt_release.rst``. Run 43, the release run's top, repeats run 41's flow readings stage by stage; its row comes from its whole sign-off run, which fails only ``clocks`` (two clock pins at the typical corner), and its insertion is flat timing's. Run 44 is B0's stage on run 43; its row comes from its whole sign-off run (cells are the ECO rules' count, WNS the ``media_cmd_valid`` output, insertion flat timing's). Run 45 is the fifth closing round again on run 43's fourth-round database with the clock slew bound at 63 ps; its slack and hold come from its sign-off run of ``slack``, ``clocks`` and ``electrical`` alone.
- Runs 46, 47 and 48 are in ``cmt_release.rst``. Run 46, the sixth closing round on run 45's database, was stopped in its final report once its route had left a hold miss; its figures are the flow's after its Vt pass. Run 47, the seventh round, has its row from its whole sign-off run (cells are the flow's final count less fill, taps and macros, as for run 43; hold is the typical corner's, the worst of the three; insertion is flat timing's). Run 48 is B0's stage on run 47 with the new timing sessions; its row comes from its whole sign-off run (cells as for run 47, insertion flat timing's).
- Runs 49 and 50 are in ``cmt_rtl_mends.rst``: the slice (run 49) and A0 (run 50) built again from an empty ``build/`` after the RTL mends of four defects, on a replaced machine. Run 49's row comes from its whole sign-off run (cells are sign-off's placed cells). Run 50 ran through its finish stage and stopped in its first closing round, whose global route of every net ended with overflow (``GRT-0116``); its slack and hold are that round's own readings before its route (setup on the finish stage's extraction, hold after its hold buffers), and its overflow is that global route's.
- Runs 51, 52 and 53 are in ``cmt_slot_hold.rst``: the slice (run 51) and A0 (run 52) from the RTL with the waiting miss's hold and the 26-bit FREE_GROUPS, and the slice's finish stage again with a slew split (run 53). Run 51's row comes from its whole sign-off run, which failed only ``electrical`` (48 pins of one net over the slew limit). Run 52 was stopped in its fourth closing round at the end of a session; its slack and hold are the flow's after its third round's Vt pass, on run 53's views, and its overflow is the global routes'. Run 53's row comes from its whole sign-off run (cells are sign-off's placed cells).
- Runs 54 and 55 are in ``cmt_clean_build.rst``: the slice (run 54) built again from an empty ``build/`` on a replaced machine, whose sign-off repeats run 53's figures, and A0 (run 55) on its views from the clock tree on, with the H-tree's arms buffered alike and the hand-built tree in SLVT. Run 55 was stopped in its ECO stage's route at the end of a session; its slack and hold are the flow's after that stage's repair, on its extraction of the detailed route, and its overflow is the global route's.
- Runs 56 and 57 are in ``cmt_released_views.rst``: the slice (run 56) built a third time from an empty ``build/``, whose views are released in ``views/cmt_slice`` and whose sign-off repeats run 53's figures, and A0 (run 57) on those views beside it. Run 57 repeats run 55 through the ECO stage and was stopped in its finish stage at the end of a session; its slack and hold are the finish stage's own readings after its edits and before its route, on its extraction of the ECO stage's route, and its overflow is the global route's.
- Runs 58 and 59 are in ``cmt_clean_signoff.rst``: ``make -j2 signoff`` from an empty ``build/`` after the held route was mended for a round with no net to route. Run 58, the slice, repeats run 56's readings, and its row comes from its whole sign-off run. Run 59, A0, repeats run 57 through the finish stage's edits, routes that stage to no violation, and was stopped in its first closing round's detailed route at the end of a session; its slack is that round's own reading on the finish stage's routed parasitics and sign-off's budgets, its hold the round's after its hold buffers, and its overflow that round's global route's.
- Run 60 is in ``cmt_clean_signoff.rst``: ``make -j2 signoff`` over run 59's build folder, from the first closing round to the seventh, which was stopped in its route at the end of a session. Its fourth round had no net to route and started no detailed route. Its slack and hold are the flow's after the sixth round's route and Vt pass, on that round's port budgets; its overflow is that of the rounds that routed every net (1 and 2).
