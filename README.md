# CMT engine

The compressed-memory translation (CMT) engine of a CXL memory-expansion controller turns a host line address into the media address of a page stored compressed in 512-byte chunks.
It is implemented in ASAP7 at 1.125 GHz as a top level `cmt` with a hardened partition `cmt_slice` placed eight times, 64 SRAMs in all.
Revision A0 is built first, and revision B0 moves the media command bus to the north edge by ECO.

![cmt as routed](runs/img/cmt_release.png)

The picture is `cmt` as routed in run 47 (`runs/cmt_release.rst`, drawn by `make figures-layout-top`), 686.88 x 343.44 um: eight `cmt_slice` partitions (faint, with their SRAMs in orange) in two rows of four facing the spine, and the top's own flops (blue) and other cells (grey) in the spine, the channels and the east strip, with the pins in red.
The routed slice alone is in `runs/img/cmt_slice_route.png` (run 22's placement, which runs 25, 27, 40 and 42 keep).

## Status

**The slice `cmt_slice` is signed off: the release run's slice (run 42, from a clean clone of commit f3122b3) ends `SIGNOFF PASS cmt_slice`. Revision A0 is signed off: run 47's whole sign-off run, from a clean clone of commit 737433a, ends `SIGNOFF PASS cmt` (29 classes pass). Revision B0 is signed off: run 48's whole sign-off run, from a clean clone of commit 3a4df7e, ends `SIGNOFF PASS cmt_b0` (30 classes pass, `frozen` among them).** Both revisions still miss four of the project's own targets (flat timing, flat clock insertion and skew, and the top's own idle power), listed under "Closed and open"; no release is marked.

- How A0 was built: the release run (a clean clone of f3122b3, twelve threads a stage, empty `build/` at its start) built the slice (run 42) and the top through its fourth closing round (run 43). Copies of run 43's fourth-round database then took the fifth round with the clock slew bound of commit c17d3e3 (run 45), and the sixth and seventh rounds of commit 22c6592 (runs 46 and 47), in a build folder of their own at twelve threads. A clean clone of 737433a over that folder finds every stage up to date by its content stamps, so the committed flow rebuilds run 47 from run 43's stages.
- A0, run 47: setup +14.0 ps (slow), hold +0.65 ps (typical; +3.1 ps fast), port skew 26.4, 31.8 and 34.1 ps (slow, typical, fast), worst clock pin 59.3 ps (typical), worst data slew 0.285 ns, IR drop 1.80% VDD and 1.75% VSS, power 281.9 mW, DRC and LVS clean, bench and coverage and mutants as in run 43. The sixth round mended the held-route detour that run 45 left on `net19846`; its own route left `repack_give/SI` at -2.2 ps of hold, which the seventh round buffered.
- B0, run 48 (`make b0` from a clean clone of commit cc5cfd6 over run 47): the timing session now counts port budgets from sign-off's reference registers, takes A0's three hold buffers off the `media_cmd_ready` input, buffers two scan-input hold pins, and routes what it changed around the held wires; the flow reads setup +13.4 ps and hold +3.5 ps. The ECO rules pass (104 cells added, 0 moved, 3 removed, 212 resized, of 56,430: 0.19% against 4%). Its whole sign-off run passes: setup +13.4 ps, hold +3.5 ps (fast), port skew 27.1, 32.7 and 35.8 ps, worst data slew 0.301 ns on a corridor buffer's input, worst clock pin 59.3 ps, IR drop 1.80% and 1.75%, DRC and LVS clean, `frozen` with A0's three removed hold buffers listed under its exceptions.

Figures come from runs 42 (slice, commit f3122b3), 47 (A0, commit 737433a) and 48 (B0, commit 3a4df7e for its sign-off configuration) unless the row says otherwise; the runs' records give their commands.

| target | requirement | measured | run, commit |
|---|---|---|---|
| hit throughput | at least 1,000 translations per 1,000 cycles | 1,000 | run 47's sign-off bench, 737433a |
| hit latency | at most 14 cycles | 13 | run 47's sign-off bench, 737433a |
| slice timing, 888.8 ps | setup and hold slack at least 0 | setup +4.6 ps, hold +9.2 ps | run 42, f3122b3 |
| top timing, 888.8 ps | setup and hold slack at least 0 | A0 setup +14.0 ps (slow), hold +0.65 ps (typical), met at every corner; B0 setup +13.4 ps (slow), hold +3.5 ps (fast), met at every corner | runs 47 and 48 |
| flat timing | met in both modes at both corners | A0 func: setup -37.6 ps slow (slice 1 to `scan_out[99]`), hold -5.7 ps fast (`host_req_page[18]`); shift met; B0 the same to 0.1 ps | runs 47 and 48 |
| clk_core insertion | at most 595 ps, flat | A0 620.8 ps (`u_cmd_merge.repack_give`, behind its clock slew buffer); the slices reach 600.6 ps; B0 622.2 ps | runs 47 and 48 |
| clk_core skew | at most 100 ps, flat | A0 138.5 ps (482.3 to 620.8 ps); B0 139.2 ps (483.0 to 622.2 ps) | runs 47 and 48 |
| port skew | 5% of the period (44.4 ps) | slice 17.8 ps; A0 26.4 ps slow, 31.8 ps typical, 34.1 ps fast; B0 27.1, 32.7 and 35.8 ps | runs 42, 47 and 48 |
| slew | 0.32 ns, clock pins 60 ps | slice met; A0 met (worst data pin 0.285 ns, worst clock pin 59.3 ps typical); B0 met (worst data pin 0.301 ns, worst clock pin 59.3 ps) | runs 42, 47 and 48 |
| IR drop | 1% slice, 2% top, 3% summed per rail | slice 0.73% VDD, 0.71% VSS; A0 1.80% VDD, 1.75% VSS; summed 2.53% and 2.46%; B0 1.80% and 1.75%, summed 2.53% and 2.46% | runs 42, 47 and 48 |
| die area, slice | 20,700 to 22,000 um2 | 21,321 um2 (146.016 um square) | run 42, f3122b3 |
| die area, top | 224,000 to 246,000 um2 | 235,902 um2 (686.88 x 343.44 um) | run 47, 737433a |
| slice utilization | 52% within 3 points | 52.2% | run 42, f3122b3 |
| channels | at most 12 um | 11.664 um, every slice corner on the 0.432 x 0.048 um grid; the floorplan check passes on the slice, A0 and B0 as routed | run 24, `tests/floorplan_check.py`; runs 42, 47 and 48 |
| idle power | at most 15% of full load | A0 engine 7.7% (slices 1.5%); the top's own cells 44.5%, which `tests/idle_power.py` also holds to 15%; B0's own cells 43.6%, engine 7.6% | runs 47 and 48 |
| SLVT share | at most 35% at each level | 7.4% in the slice, 5.2% at the top (A0) | runs 42 and 47 |
| scan shift | every chain shifts | 296 chains of the routed top and slices, PASS, and through B0's chains | runs 47 and 48 |
| B0 ECO size | at most 4% of the top's instances added or moved | 104 added, 0 moved, 3 removed, 212 resized of 56,430 (0.19%) | run 48, cc5cfd6 |
| engine size | about 206,000 cells as placed (first estimate) | 8 x 29,722 + 36,836 = 274,612 synthesized | runs 42 and 47 |
| bench coverage | 90% of lines and branches | 99.8% and 99.3% at the top | run 47's sign-off, 737433a |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30 and 19 of 20 at the top | run 47's sign-off, 737433a |

## Closed and open

Closed by sign-off: the slice's whole run (run 42) and A0's (run 47), each SIGNOFF PASS; B0's whole run (run 48), SIGNOFF PASS.
Closed by the project's own checks on runs 47 and 48: the scan shift through all 296 chains of the routed top and slices and through B0's, the reset structure of both levels, the reset X simulation, the floorplan check of the slice, A0 and B0, the SLVT share, the B0 ECO rules and the IR sum of A0 (2.53% and 2.46%) and of B0 (the same).
Closed in the flow at this step: the held-route detour that run 45 left (sixth round), the hold miss that the sixth round's route left (seventh round), and B0's media paths (timing session with sign-off's reference registers, hold buffers off `media_cmd_ready`, held reroute).
Built from these runs: the hand-off views (`make handoff` from runs 42, 47 and 48; `make handoff-check` passes on all three folders, and the pin tables equal those in `doc/pins`).

Open, each with its figure in `signoff/pending`, in the order of the next work:

- flat insertion and skew: the slices' clock pins reach 600.6 ps under the flat check's 5% OCV (slices 2 and 3 about 26 ps later than slices 4 to 7), over the 595 ps limit on their own, and the top's registers span 482.3 to 620.8 ps, the latest being `repack_give` behind the clock buffer that the fifth round hung on its 58 um leaf wire for clock slew; the top's tree must bring slices 2 and 3 earlier, lift its earliest registers to about 495 ps and take `repack_give` back under the ceiling;
- flat setup and hold: -37.6 ps (func, slow) on an output budget from slice 1 to `scan_out[99]`, and -5.7 ps (func, fast) from `host_req_page[18]`, under the flat check's 5% OCV, where the two levels count their budgets from different reference registers;
- the top's own cells at 44.5% idle power, which `tests/idle_power.py` holds to 15% like the engine (7.7%); it needs the top's waiting register groups gated in the RTL;
- the release itself: one `make signoff` from a clean checkout with `build/` empty, B0 included, and the release marked here. The whole flow from an empty `build/` takes longer than one working session, so A0's and B0's sign-off runs here start from run 43's cached stages (see above). **No release is marked.**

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
