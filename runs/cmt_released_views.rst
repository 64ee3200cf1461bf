The slice's released views, and A0 beside the slice (runs 56 and 57)
=====================================================================

The machine was replaced again and the build cache was empty, so run 55's databases were lost with it.
Both levels were built again from an empty ``build/`` with the RTL of commit 6be201f (unchanged since) and twelve threads a stage.

Why the views are released
--------------------------

From an empty build folder, the top's floorplan had to wait for the slice's views, which come at the end of the slice's route, ECO and finish stages: 2 hours 7 minutes in run 54 and 2 hours 12 minutes here.
The top's own flow then took 7 hours 13 minutes from its floorplan to its GDS in run 43 (15:45 to 20:19 and 20:43 to 23:22, with five closing rounds; the flow now has seven), and A0's whole sign-off run about 1.5 hours, before B0's stage and sign-off.
That is more than one session, and a replaced machine loses every database, so each new machine had first to spend two hours on the slice before the top could start.

Commit fae1c4e commits the slice's views (its LEF, Liberty of three corners and clock latency) in ``views/cmt_slice``, as generated files copied by ``make slice-views-release``.
The top reads them from its floorplan on, so on an empty build folder the top starts as soon as its synthesis has ended (which still reads the slice's placed views, about six minutes in), and the slice is built beside it.
The slice's GDS still comes from its own build, and ``make slice-views-check`` compares the released views with the slice's build byte for byte before the top's GDS is written.
That check was seen to fail on a latency file with one digit changed (``cmp`` names byte 5, and the target stops with its FAIL line) and on a missing Liberty file (make finds no rule for it), and to pass on the released copies.

Run 56: the slice, a third time
-------------------------------

The slice went from synthesis (14:53) to its views (17:05) under ``make -j2 layout NUM_CORES=12``, and every flow reading that was compared repeats runs 53 and 54:
12,616 route violations after the first pass of its detailed route, setup +3.54 ps and hold +9.88 ps after the finish stage, and a mean register latency of 258.3 ps.
Its views are the ones released in ``views/cmt_slice``.

``make signoff-slice SIGNOFF_JOBS=3`` (17:10 to 17:40, beside the top's flow) ends:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1580 s
   PASS  mutants      2 of 2 items passed, 1778 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cmt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   figures: ... synth_cells=29611 die_area_um2=21321 core_area_um2=20663 cell_area_um2=4705.9
            wire_length_um=2.5549e+05 power_mw=33.696 period_ns=0.8888 setup_slack_ns=0.00354
            hold_slack_ns=0.009882 ...

The own checks on run 56 pass: ``make scan-shift-slice`` (32 chains of 126 to 147 flops), ``make reset-check LEVEL=cmt_slice``, ``tests/floorplan_check.py cmt_slice`` and ``make xprop``.
``make handoff-slice`` wrote the slice's hand-off views, ``tests/handoff_views.py`` passes on them, and their pin table equals ``doc/pins/cmt_slice_pins.csv`` byte for byte.

Run 57: A0
----------

The first ``make -j2 layout`` was stopped as it began the top's floorplan on the views in the build folder, and started again with the released views (17:09).
The top's synthesis ran again at that start, because ``flow/cmt/config.mk``, which its stamp reads, had changed; its floorplan followed at once.

Every stage up to the ECO stage repeats run 55's readings:

=================  ========  =============================================================================
stage              finished  result
=================  ========  =============================================================================
synthesis          17:11     again, see above
clock tree         17:27     every group balanced to 513.2 ps; setup -38.82 ps and hold +12.01 ps after
                             the repair that follows the tree, with 9,440 hold buffers
global route       17:39     no overflow; setup -77.0 ps at ``scan_out[190]`` after its repair
detailed route     18:34     17,614 violations after the first pass, none after the tenth
ECO stage          19:32     setup -150.80 ps and hold -12.05 ps on its extraction; 2,228 nets changed,
                             setup unchanged and hold +12.01 ps after its repair; its route of every net
                             read 18,545 violations after the first pass and none after the seventh
finish stage       stopped   in its route of every net, see below
=================  ========  =============================================================================

The finish stage's extraction of the ECO stage's route reads setup -189.9 ps and hold +10.5 ps, with these worst setup endpoints:

.. code-block:: text

   axi_awaddr[27] (output)               876.2 1066.1 -189.9 (VIOLATED)
   axi_awaddr[44] (output)               876.2 1051.9 -175.7 (VIOLATED)
   axi_awaddr[23] (output)               876.2 1047.4 -171.2 (VIOLATED)
   axi_awaddr[8] (output)                876.2 1047.2 -170.9 (VIOLATED)
   scan_out[190] (output)                965.2 1129.4 -164.2 (VIOLATED)
   axi_awaddr[9] (output)                876.2  992.8 -116.6 (VIOLATED)

Its edits spread 19 ``scan_in`` links, sized up 52 drivers (among them the repeaters of the ``axi_awaddr`` links, to BUFx12f), added seven clock buffers for far clock pins and hold buffers, and left setup at -164.2 ps (``scan_out[190]``) and hold at +9.1 ps before its route of every net, with 254 cells moved, new or resized and 1,788 nets changed.

``scan_out[190]`` was read in full on the detailed route with the ECO stage's extraction (a session of its own, both corners loaded, -139.3 ps there against the stage's -150.8 ps):

.. code-block:: text

   gen_slice[4].u_slice/scan_out[22] (cmt_slice)        502.7  750.7   slice clock pin at 248.0 ps
   place16030 (BUFx6f)   at 387.0, 189.0 um in the spine
   wire18728 (BUFx12f)   at 370.3, 147.2 um
   wire18727 (BUFx16f)   at 332.9,  74.8 um in the channel west of slice 2
   place8447 (BUFx16f)   at 331.7,   1.1 um              35.7  941.3
   wire18333/A           slew 332.5 ps                   109.8 1051.1   wire of 152 um
   wire18333 (BUFx16f)   at 483.6,   1.1 um, in the channel east of slice 2
   scan_out[190]                                               1117.0   required 977.7 ps

The link comes down the channel west of the south row's third slice and runs the last 152 um along the die's south edge over that slice, where no repeater can stand, to the pin at the foot of the next channel.
That one wire takes 110 ps and leaves its load at 332.5 ps of slew, over the 320 ps limit.
The reference register of the output budget is ``u_cmd_merge.chain[26]``, whose group-0 clock passes six delay buffers (``clk_delay_regs_0_0`` to ``_5``, 150 ps) to meet the balance target.
The finish stage did not spread this link (its log names only the 19 ``scan_in`` links), and why its detour estimate passed it over was not read.
The closing rounds' link repair, which spreads the repeaters of a link that misses its margin along the planned path through the spine and the channel next to its pin, is the step that would take it, but no closing round has yet run on this tree.

Stopped
-------

The finish stage's route of every net read 18,426 violations after its first pass, 2,438 after the second and 1,644 after the third (20:30), about as the ECO stage's route had, and was stopped at 20:32 so that no run is going at the end of the session.
Nothing after the finish stage's edits was measured on this tree: not its route's extraction, not a closing round, not the sign-off, and not the own checks of the top (flat timing, flat insertion and skew, the IR sum, idle power, the SLVT share, the scan shift and the floorplan).
On a kept build folder, ``make -j2 layout NUM_CORES=12`` takes the run up again from the ECO stage's database; on an empty one, it builds both levels again, the top beside the slice.
