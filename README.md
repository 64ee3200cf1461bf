# CMT engine

The compressed-memory translation (CMT) engine of a CXL memory-expansion controller turns a host line address into the media address of a page stored compressed in 512-byte chunks.
It is implemented in ASAP7 at 1.125 GHz as a top level `cmt` with a hardened partition `cmt_slice` placed eight times, 64 SRAMs in all.
Revision A0 is built first, and revision B0 moves the media command bus to the north edge by ECO.

![cmt as routed](runs/img/cmt_release.png)

The picture is `cmt` as routed in the release run's run 43 (`runs/cmt_release.rst`, drawn by `make figures-layout-top`), 686.88 x 343.44 um: eight `cmt_slice` partitions (faint, with their SRAMs in orange) in two rows of four facing the spine, and the top's own flops (blue) and other cells (grey) in the spine, the channels and the east strip, with the pins in red.
The routed slice alone is in `runs/img/cmt_slice_route.png` (run 22's placement, which runs 25, 27, 40 and 42 keep).

## Status

**The slice `cmt_slice` is signed off: the release run's slice (run 42, from a clean clone of commit f3122b3) ends `SIGNOFF PASS cmt_slice`, as run 27 did. Revision A0 is not signed off: the release run's top (run 43) ends `SIGNOFF FAIL cmt` on one class, `clocks`, with two clock pins at 64.5 and 63.7 ps against 60 ps at the typical corner; 28 classes pass. Revision B0 is not signed off: B0's stage on run 43 (run 44) fails `slack`, `electrical`, `clocks` and `record` (its setup against run 38's row).** Runs 37 (A0) and 38 (B0) passed whole sign-off runs earlier, but their databases went with a replaced machine's build cache, and the committed flow, run again from a clean clone, does not repeat them.

- Release run (`runs/cmt_release.rst`): a clean clone of commit f3122b3 (the flow of d0b027d), twelve threads a stage, empty `build/` at its start, over two sessions with the build cache kept between them. The slice (run 42) and every stage of the top (run 43) repeated the readings of the first attempt (runs 40 and 41) to the last digit, so the flow repeats exactly at a fixed thread count.
- A0, run 43: setup +4.8 ps (slow), hold +0.5 ps (fast), port skew 28.4 to 36.1 ps, IR drop 1.80%, power 281.88 mW, DRC and LVS clean, `record` within its bounds of run 37; `clocks` fails on `u_cmd_merge.repack_give` and `u_reg_block.reg_rdata[1]`, whose leaf wires of 58 and 101 um the last closing rounds left unbuffered, since they judged clock slew at 75 ps at the slow corner (73.9 and 72.3 ps there).
- Run 45 is the fix, at commit c17d3e3: the fifth closing round now judges clock slew at 63 ps at the slow corner. Run again on run 43's fourth-round database, it hung one clock buffer on `repack_give`'s wire and two on `reg_rdata[1]`'s, routed 138 nets around the held wires with no violation, and read setup +9.3 ps and hold +3.6 ps in the flow (run 43: +4.8 ps, +0.5 ps). Its sign-off run of `slack`, `clocks` and `electrical` passes `clocks` (worst clock pin 59.3 ps at the typical corner, `u_cfg_reset_sync.stage1`; port skew 26.3 to 34.1 ps) and `slack` (setup +9.3 ps, hold +3.6 ps), but fails `electrical` on one new pin: the held route took `net19846`, from the repeater `wire19847` to `wire19846`, round a 242 um detour where run 43 had 141 um, and its load pin reads 0.367 ns against 0.32 ns. The last round has no slew repair after its route, so the committed flow rebuilds exactly this miss; a sixth round, as round 4 mends round 3, or a bound on the held route's detour, is next.
- B0, run 44: the ECO rules pass (102 cells added, none moved, 209 resized, of 56,425: 0.18% against 4%), and so do `frozen`, DRC, LVS and the bench on B0's netlist; `slack` fails on the media paths (setup -3.7 ps from `media_cmd_ready`, output setup -22.7 ps on `media_cmd_valid`, hold -0.6 ps), `electrical` on one corridor buffer's input (0.326 ns against 0.32 ns), and `clocks` on A0's two pins. B0's Vt-only timing session met every media path on run 37 but not on run 43.

Figures come from the release run at commit f3122b3 unless the row says otherwise; run 45 is at commit c17d3e3, and runs 27 and 37 are the earlier signed-off runs, whose records give their commits.

| target | requirement | measured | run, commit |
|---|---|---|---|
| hit throughput | at least 1,000 translations per 1,000 cycles | 1,000 | run 43's sign-off bench, f3122b3 |
| hit latency | at most 14 cycles | 13 | run 43's sign-off bench, f3122b3 |
| slice timing, 888.8 ps | setup and hold slack at least 0 | setup +4.6 ps, hold +9.2 ps (run 27: +4.8 ps, +7.6 ps) | run 42, f3122b3 |
| top timing, 888.8 ps | setup and hold slack at least 0 | A0 setup +4.8 ps (slow), hold +0.5 ps (fast), met at every corner; B0 setup -3.7 ps, output setup -22.7 ps, hold -0.6 ps on the media paths | runs 43 and 44, f3122b3 |
| flat timing | met in both modes at both corners | func: setup -38.3 ps slow (slice 1 to `scan_out[99]`), hold -6.1 ps fast (`host_req_page[18]`); shift met; B0 the same to 0.2 ps | runs 43 and 44, f3122b3 |
| clk_core insertion | at most 595 ps, flat | 600.6 ps (slice 3's entry SRAM clock) | run 43, f3122b3 |
| clk_core skew | at most 100 ps, flat | 118.5 ps (482.0 to 600.6 ps); B0 116.4 ps | runs 43 and 44, f3122b3 |
| port skew | 5% of the period (44.4 ps) | slice 17.8 ps; top 28.4 ps slow, 33.9 ps typical, 36.1 ps fast | runs 42 and 43, f3122b3 |
| slew | 0.32 ns, clock pins 60 ps | slice met; A0 data met, two clock pins at 64.5 and 63.7 ps (typical); B0 also one data pin at 0.326 ns | runs 42, 43 and 44, f3122b3 |
| IR drop | 1% slice, 2% top, 3% summed per rail | slice 0.73% VDD, 0.71% VSS; top 1.80% VDD, 1.75% VSS; summed 2.53% and 2.46% | runs 42 and 43, f3122b3 |
| die area, slice | 20,700 to 22,000 um2 | 21,321 um2 (146.016 um square) | run 42, f3122b3 |
| die area, top | 224,000 to 246,000 um2 | 235,902 um2 (686.88 x 343.44 um) | run 43, f3122b3 |
| slice utilization | 52% within 3 points | 52.2% | run 42, f3122b3 |
| channels | at most 12 um | 11.664 um, every slice corner on the 0.432 x 0.048 um grid; the floorplan check passes on A0 and B0 as routed | run 24, `tests/floorplan_check.py`; runs 43 and 44 |
| idle power | at most 15% of full load | engine 7.7% (slices 1.5%); the top's own cells 44.5%, which `tests/idle_power.py` also holds to 15% | run 43, f3122b3 |
| SLVT share | at most 35% at each level | 7.4% in the slice, 5.2% at the top | runs 42 and 43, f3122b3 |
| scan shift | every chain shifts | 296 chains of the routed top and slices, PASS, and through B0's chains | runs 43 and 44, f3122b3 |
| B0 ECO size | at most 4% of the top's instances added or moved | 102 added, 0 moved, 209 resized of 56,425 (0.18%) | run 44, f3122b3 |
| engine size | about 206,000 cells as placed (first estimate) | 8 x 29,722 + 36,836 = 274,612 synthesized | runs 42 and 43, f3122b3 |
| bench coverage | 90% of lines and branches | 99.8% and 99.3% at the top | run 43's sign-off, f3122b3 |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30 and 19 of 20 at the top | run 43's sign-off, f3122b3 |

## Closed and open

Closed in the release run's sign-off runs: the slice's whole run (run 42), SIGNOFF PASS; A0's whole run (run 43) in 28 classes, `slack`, `electrical`, DRC, LVS, IR drop, power, `levels`, `goals` and `record` among them; B0's (run 44) in `frozen`, DRC, LVS, the bench on B0's netlist and the classes that its sign-off shares with A0 but `slack`, `electrical` and `clocks`.
Closed by the project's own checks on runs 43 and 44: the scan shift through all 296 chains of the routed top and slices and through B0's, the reset structure of both levels, the reset X simulation, the floorplan check of the slice, A0 and B0, the SLVT share (5.2% at the top), the B0 ECO rules and the IR sum (2.53% and 2.46%).
Closed in the flow at this step: the last closing round's clock slew bound, at the cause of run 43's only sign-off miss; run 45 passes `clocks` with it.
Not built from the release run: the hand-off views (`make handoff`), which were last built from runs 27, 37 and 38 and went with that build cache.

Open, each with its figure in `signoff/pending`, in the order of the next work:

- A0's last data slew pin (`electrical`, run 45): the committed flow passes `clocks` and `slack` but leaves `wire19846/A` at 0.367 ns after the last round's held route; then the release run must take the flow up from run 43's fourth round, with B0 and both whole sign-off runs;
- B0's media paths (`slack`, `electrical`): B0's timing session changes only Vt, and on run 43 the `media_cmd_ready` fan-out into the 128 `media_data` enables and the `media_cmd_valid` output link need buffering or sizing with a held route;
- flat setup and hold: -38.3 ps (func, slow) on an output budget from slice 1 to `scan_out[99]`, and -6.1 ps (func, fast) from `host_req_page[18]`, under the flat check's 5% OCV;
- flat insertion (600.6 ps against 595 ps) and skew (118.5 ps against 100 ps): the slices' clock pins now arrive from the top's tree about 17 ps later than in run 37, and the clock floor's window, set from run 37's flat figures without the derate, lets the top's latest register reach 593.4 ps under it;
- the top's own cells at 44.5% idle power, which `tests/idle_power.py` holds to 15% like the engine (7.7%); it needs the top's waiting register groups gated in the RTL;
- the release itself: A0 and B0 to SIGNOFF PASS from one clean checkout, the hand-off views built from it, and the release marked here. **Neither revision is signed off in the release run, and no release is marked.**

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes, review table, protocol models, slice and top microarchitecture, verification |
| `rtl/` | SystemVerilog of the top (`rtl/top`), the slice (`rtl/slice`) and the wrappers (`rtl/common`) |
| `models/` | behavioural models of the two SRAMs, for simulation only |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the two Murphi models |
| `tests/` | generators of the bench's directed cases, the project's own checks and figure scripts, and their failing cases (`tests/cases`) |
| `constraints/` | one SDC per level, with the mode (`func` or `shift`) chosen by `SIGNOFF_MODE` |
| `flow/` | the Tcl flow: setup, floorplan, power grid and clock tree of each level, the B0 ECO, and the shared scan, ECO, view and picture scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations (A0, B0 and the slice), with the locked limits and the open items |
| `runs/` | the table of runs, a record of each run that decided something, the sign-off record and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD with OpenSTA and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, KLayout, Verilator, Icarus Verilog, Python 3, and rumur for the protocol models.
The project's own checks stand beside `signoff` for what it does not measure: flat timing, clock insertion and skew over the whole hierarchy, the IR drops of both levels added, the SLVT share, idle power, the performance figures, the scan shift, outputs in reset, the reset structure, the floorplan targets and the B0 ECO rules.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the own scripts' failing cases, `signoff run --only lock,design,bench,coverage,mutants` on both levels with the latency and throughput judged by `tests/perf_figures.py`, the slice through global placement with `signoff run --early` on it and on the top's netlist, the floorplan check with its failing case, the scan shift through the slice's chains, and the B0 rules' failing cases |
| `make layout` | both levels to GDS: the slice with its timing ECO and views, then the top with its own |
| `make b0` | B0 by ECO on A0's routed top, and its rules against A0 |
| `make signoff` | `make layout` and `make b0`, then `signoff run` on the slice, A0 and B0 and every own check and figure (hours, outside CI); each level's verdict is kept in `build/signoff-status` and its run made again only when its layout or sources change, and it fails unless every level ends SIGNOFF PASS; `make -j2 signoff` runs the slice's sign-off beside the top's flow |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the slice, A0 and B0, and the pin tables of both revisions |
| `make handoff-check` | ports, pin layers, corner order and headers of every level's hand-off views (`tests/handoff_views.py`) |
| `make model` | the two Murphi models with rumur, outside CI (`apt-get install rumur`) |
| `signoff run signoff/cmt.toml --only bench` | the twelve bench runs and the five review runs |

Results go under `build/`, which may be a link to a cache folder.
A stage is redone when the content of its inputs changes; `make content-accept` writes the stamps for a `build/` known to come from the checked-out sources.
