B0 by ECO on A0's routed top (runs 29 and 30)
=============================================

The B0 stage is ``mk/b0.mk``: four sessions on A0's final database (``flow/cmt/b0_eco.tcl``, ``b0_route.tcl``, ``b0_timing.tcl`` and the fill), then the final report, GDS and the rules check, on four threads.
Run 29 took run 26's A0, and run 30 takes run 28's (``cmt_top_finish.rst``).

What the stage does
-------------------

The first trial (``cmt_top_route.rst``, "B0 trial") timed the whole top on placement estimates and repaired all over it, so the stage now keeps A0's extracted parasitics (``6_final.spef``) for every net that it does not change.
It removes the corridor's obstruction, moves the 102 ``media_`` pins onto M7 on the north edge, and places one ``BUFx12f`` for each media port in the spine at the corridor's south end, with every A0 cell locked; it stops if any A0 cell moves.
Global routing is CUGR's, under a temporary guard that blocks M7 across the north row outside the corridor and M2 to M6 over every slice but the corridor's column.
Only the 102 media nets lose their wires, and the detailed route takes them beside every other net's wires, which are lent to the router as fixed shapes of one special net, as in the slice's last ECO.
The timing session checks that every media net runs down the corridor on M7, extracts a copy of the wires, and gives failing cells on the media paths their SLVT twins, which have the same layout.

Two earlier tries of run 29 failed and shaped the guard.
Without it the route had no violation, but 8 media nets left the corridor (M7 at x = 555.1 um, or M4 along the north edge to x = 639 um), which the corridor check now catches from the M7 wire shapes.
With M2 to M6 blocked over the whole of slice 6 the route stood at 116 violations, M6 shorts against the slice in mid-row, and was stopped at its 20th iteration.

Run 29 on run 26's A0
---------------------

The stage took 33 minutes (pin access, CUGR and the corridor buffers 8 minutes, the route 23 minutes, timing and fill 2 minutes), and the final report, GDS and rules 8 minutes.

.. code-block:: text

   b0: 0 routing violations
   102 of 102 media nets on M7 down the corridor
   102 added, 0 moved, 0 removed of 56401 cells (0.18%, limit 4.0%), 132 resized

===============================  =============  ==========  ======================
media paths, flow timing, slow   A0 (its SPEF)  B0 routed   B0 after 133 SLVT swaps
===============================  =============  ==========  ======================
output setup                     +252.3 ps      +119.8 ps   +119.3 ps
input setup (media_cmd_ready)    +37.1 ps       -70.7 ps    +2.0 ps
output hold                      +12.6 ps       +74.3 ps    +74.3 ps
input hold                       +62.1 ps       +126.5 ps   +111.9 ps
===============================  =============  ==========  ======================

The worst slew on the media paths is 188 ps, at the ``media_cmd_valid`` pin.
Of A0's 58,866 nets only the 102 media nets have other wires than in A0.
The three buffers that A0 put on the ``media_cmd_ready`` input path for hold are now of no use (hold +111.9 ps) and stay, because removing cells counts against the frozen placement and the 4% rule.

Its sign-off run was stopped before DRC, mutants, levels and goals had finished, so it has no verdict.
Frozen passed (``pins: frozen.except allows 102 changes``), as did LVS, routing, equivalence, ``rtl``, gate-level simulation and the bench.
The open classes were A0's own (the slice LEF, ``scan_mode``'s slew, the scan links, the AXI write address, port skew and clock slew), with no miss on a media path.
Its IR drop, VSS 2.07% at the east strip, is not a figure of B0: the analysis counted 12.7 mW in all, against run 26's 282 mW, so the slices drew no power, and that run's build folder held no sign-off run of the slice.

Run 30 on run 28's A0
---------------------

Run 28's A0 carries the two M7 supply straps in the corridor, and the route still took all 102 media nets down it with no violation.
The stage took 47 minutes with the final report and GDS, on four threads, while A0's sign-off shared the machine.

.. code-block:: text

   b0: 0 routing violations
   b0: 102 of 102 media nets on M7 down the corridor
   b0: 135 cells on failing media paths swapped to SLVT
   PASS b0_rules/budget: 102 added, 0 moved, 0 removed of 56449 cells (0.18%, limit 4.0%), 134 resized

In the flow's timing at the slow corner the media input path (``media_cmd_ready`` into ``u_cmd_merge.media_data[76]``) read -74.1 ps after the route and -5.4 ps after the swaps, and the worst media output +215.8 ps.

A first sign-off run on a few classes found two faults of the stage, which were fixed and the stage run again:

- ``frozen`` stopped in Yosys: a corridor buffer and its net had the same name (``b0_media_cmd_addr0_0_1``), which a Verilog netlist cannot hold. The nets now end in ``_net``.
- ``grid`` found 434,398 supply pins of fill cells on no net. A0's final database is read from a DEF (for the slice's current LEF), and a DEF keeps the supply connections of the cells but not the rules that tie new ones, so B0's fill left its cells unconnected. The B0 stage now sets the rules again.

The stage then ran again with both fixes, in 43 minutes with the final report and GDS.

.. code-block:: text

   b0: 0 routing violations
   b0: 102 of 102 media nets on M7 down the corridor
   b0: 150 cells on failing media paths swapped to SLVT
   PASS b0_rules/budget: 102 added, 0 moved, 0 removed of 56449 cells (0.18%, limit 4.0%), 149 resized

This time the media input path read -106.3 ps after the route and -31.6 ps after the swaps in the flow's timing, against -74.1 and -5.4 ps in the first build, and the worst media output +129.1 ps.
The pin tables of this build are those of the first, which ``doc/pins`` keeps.

Sign-off classes run on it (``--only lock,frozen,grid,parasitics,slack,electrical,clocks,lvs``, eight threads):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 145 s
   PASS  grid         7 of 7 items passed, 226 s
   FAIL  slack        28 of 30 items passed, 340 s
         fail output_setup/func/SS: -0.068276 ns (at least 0), u_axi_port.axi_awaddr[40]$_DFF_P_/QN to axi_awaddr[40]; 31 of 870 endpoints miss
   FAIL  electrical   7 of 13 items passed, 340 s
         fail slew/func/SS: 25 pins over; worst _42768_/B2 0.7566 ns (at most 0.32)
   PASS  lvs          7 of 7 items passed, 550 s
   FAIL  clocks       11 of 16 items passed, 774 s
         fail port_skew/func/SS/clk_core: 0.07095 ns (at most 0.04444), u_cmd_merge.repack_data[67]$_DFF_P_/CLK at 0.5276, mean 0.4566; 87 of 1033 port registers over
         fail slew/func/TT: 217.03 ps (at most 60), u_reg_block.reg_ack$_SDFF_PN0_/CLK; 1 of 9806 pins over
   SIGNOFF FAIL cmt_b0 (not signed off): 5 passed; failed: slack, clocks, electrical; not run: design, bench, ...

Every setup and hold path of the media port passes in sign-off, where the flow's own session read the media input path at -31.6 ps; the only slack misses are A0's ``axi_awaddr`` outputs, and B0's hold passes where A0's missed by 0.5 ps.
The slew misses are A0's, with one pin more at the slow corner, and the clock misses are A0's: port skew 71.0 ps from the same late registers (65.6 ps in A0), and ``reg_ack``'s clock slew.
Hold passes at +2.0 ps.
DRC, IR drop, the bench on B0's netlist, mutants and the other classes were not run on B0, nor was the scan shift through B0's chains, so B0 has no whole sign-off verdict.

Whole sign-off of run 30
------------------------

Run 30 then had its whole sign-off run (``signoff run signoff/cmt_b0.toml``, four jobs, beside other runs):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 269 s
   OPEN  electrical   7 of 13 items passed, 628 s
   OPEN  slack        28 of 30 items passed, 631 s
   PASS  lvs          7 of 7 items passed, 1124 s
   PASS  power        4 of 4 items passed, 1251 s
   OPEN  clocks       11 of 16 items passed, 1508 s
   PASS  ir           2 of 2 items passed, 1856 s
   PASS  routing      5 of 5 items passed, 2176 s
   PASS  gatesim      24 of 24 items passed, 2326 s
   PASS  mutants      2 of 2 items passed, 4505 s
   PASS  drc          3 of 3 items passed, 9472 s
   FAIL  record       ...
         error run: runs/signoff.csv has no row for cmt_b0: run once with --record, and commit it
   SIGNOFF FAIL cmt_b0 (not signed off): 27 passed; failed: record; open: slack, clocks, electrical

The gate-level bench on B0's netlist passes (``gatesim``), as do DRC, IR drop and the frozen check, and the open classes miss only where A0 does, with the figures of the partial run above.
B0's row is now in ``runs/signoff.csv`` (``flow/lib/record.py``).
The IR sum of both levels with this run's top drop passes at 2.53% on VDD and 2.46% on VSS (``tests/ir_sum.py``).
The own checks on B0 (``make b0-checks``) ran on run 30 as well: the scan shift through B0's chains passes (296 of 296 chains) and the floorplan check of ``cmt_b0`` passes; flat timing (setup -99.8 ps, func, slow), clock insertion and skew (625.9 and 179.8 ps) and idle power (the top's own cells at 43.2%) miss as A0 does.

Run 35: B0 on run 33
--------------------

Run 35 is B0's stage (the Makefile's recipe, in a folder of its own, four threads) on run 33's A0, to see it work on a top that has been through the closing stage.
The ECO placed the 102 corridor buffers and removed the 47 guard obstructions as on run 28, and 204 nets were left to route.
The held route stood at 16 violations after its first pass and at one from the second on, a short on M2 between ``media_cmd_tag[8]`` and a held wire at (572.2, 195.7) um, at the corridor's south end by the spine; the stage stopped on it, as it should, after 34 minutes, so run 35 has no B0 database.
On run 28 the same stage routed with no violation; the closing stage's route of every net has left another net's M2 wire where the media net has to reach its buffer, and B0's stage releases only the media nets' own wires.

Run 38: B0 on run 37
--------------------

Run 38 is B0's stage (``mk/b0.mk``'s recipe, in a folder of its own, six threads) on run 37's A0, with the scripts of commit fb5b08c, whose held route clears the nets at any violation it leaves and routes them again in another session.
Before it, the same second session was tried on run 35's failed database: the 30 nets within 0.5 um of the short lost their wires, took new guides, and routed to no violations in 24 minutes on four threads; a second ``detailed_route`` in the first session, tried before that, had started from 11,935 violations and was stopped.
On run 37 the ECO placed the 102 corridor buffers again, 204 nets were left to route, and the held route needed one session: 31 violations after its first pass and none after its third, in 8 minutes.
Its timing step read the media input ``media_cmd_ready`` at -93.2 ps against a reference register at 551 ps, and -42.3 ps after its Vt swaps; the fill, the final report and the GDS followed.

B0's sign-off run of three classes alone (``signoff run signoff/cmt_b0.toml --only slack,clocks,electrical``, its own folder) passed all three, failing only on the pending rows that run 30 had left (``nothing fails under the pending row``: setup +4.9 ps, hold +0.07 ps); the rows were removed.
Its first whole run stopped in ``ir`` when the build disk filled, after ``frozen``, ``slack``, ``electrical``, ``lvs``, ``power`` and the classes before them had passed.
The second whole run (``signoff run signoff/cmt_b0.toml``, six jobs, 74 minutes, beside A0's run 37) ends:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: ... cell_area_um2=8360.8 wire_length_um=8.9423e+05 power_mw=282.29 period_ns=0.8888 setup_slack_ns=0.004939 hold_slack_ns=7e-05 ...
   SIGNOFF PASS cmt_b0: 31 passed; not applicable: antenna, rebuilt, faults

IR drop is 1.80% on VDD and 1.75% on VSS, and the IR sum with B0's drop passes at 2.53% and 2.46% (``make b0-ir-sum``).
The ECO rules against run 37 pass (``tests/b0_rules.py``: 102 added, 0 moved, 0 removed of 56,798 cells, 149 resized).
Own checks on run 38 (``make -k b0-checks``, the shift sessions again after the disk was freed): the scan shift through B0's chains passes; flat timing misses with setup -65.7 ps (func, slow, the path that A0 misses) and hold -3.1 ps at the fast corner on ``scan_in[34]`` into ``u_axi_port.gen_beat[0].second_stored[30]``; the clock skew misses at 133.5 ps (insertion 589.5 ps passes); the top's own cells idle at 43.3%.
``runs/signoff.csv`` now holds this run's figures for ``cmt_b0``.
