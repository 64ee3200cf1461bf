# CMT engine

The compressed-memory translation (CMT) engine of a CXL memory-expansion controller turns a host line address into the media address of a page stored compressed in 512-byte chunks.
It is implemented in ASAP7 at 1.125 GHz as a top level `cmt` with a hardened partition `cmt_slice` placed eight times, 64 SRAMs in all.
Revision A0 is built first, and revision B0 moves the media command bus to the north edge by ECO.

![cmt as routed](runs/img/cmt_close.png)

The picture is `cmt` as signed off in run 37 (`runs/README.rst`, drawn by `make figures-layout-top`), 686.88 x 343.44 um: eight `cmt_slice` partitions (faint, with their SRAMs in orange) in two rows of four facing the spine, and the top's own flops (blue) and other cells (grey) in the spine, the channels and the east strip, with the pins in red.
The routed slice alone is in `runs/img/cmt_slice_route.png` (run 22's placement, which runs 25 and 27 keep).

## Status

**The slice `cmt_slice` is signed off: its whole run (run 27) ends `SIGNOFF PASS cmt_slice`. Revision A0 of the top is signed off: run 37's whole run ends `SIGNOFF PASS cmt` (30 classes pass). Revision B0 is signed off too: run 38, B0 by ECO on run 37, ends `SIGNOFF PASS cmt_b0` (31 classes pass, `frozen` among them).**

- Release run (`runs/cmt_release.rst`): the build cache went with the machine twice, first that of runs 27, 37 and 38, then that of the release run's runs 40 and 41 before B0 and A0's sign-off run had begun, so the figures of all of them stand only in their records. The release run was started again from a clean clone of commit f3122b3 (the flow of d0b027d, twelve threads a stage) with an empty `build/`. Its slice, run 42, repeats run 40 to the last digit and ends `SIGNOFF PASS cmt_slice` (setup +4.6 ps, hold +9.2 ps). Its top, run 43, repeats run 41's flow readings stage by stage through the finish stage and the first closing round (setup -162.1 ps, hold -24.3 ps after round 1, as in run 41). Rounds 2 to 5, the final GDS, B0, the sign-off runs of A0 and B0, the own checks and the hand-off views follow; run 41's flow read setup +4.8 ps and hold +0.5 ps after its fifth round. Nothing of the release run's top has been judged by `signoff` yet.
- Slice: run 27 is run 25's database with a last ECO stage that swaps one register's Vt, adds two delay buffers and routes only the nets it changed; setup +4.8 ps, hold +7.6 ps, and every check passes.
- Top A0: run 37 is run 28's finished top after four rounds of the closing stage (`runs/cmt_top_close.rst`): runs 33 and 34 route every net again, and runs 36 and 37 are a last round with small margins that routes only its changed nets, and the nets with wires over its new cells, around the held wires of all others (285 nets in 88 minutes, then 42 in 31). Run 36 buffered `repack_give`'s clock pin, hung the closing stage's clock buffer over four late read-address registers one level up the tree, and buffered the last hold paths and slew pins; its three-class sign-off run met setup (+8.7 ps), hold (+3.5 ps), port skew and clock slew, and left 3 slew pins at the slow corner and 5 at the fast one on two nets that its own held route had lengthened. Run 37 buffered those two nets. Its whole sign-off run passes every class: setup +7.8 ps and hold +3.3 ps at the slow corner, port skew 35.0 ps at worst, the worst clock pin 53.4 ps, no slew pin over 0.32 ns, IR drop 1.80%, power 282.06 mW, DRC and LVS clean. Its first whole run had ended in an error in DRC when the build disk filled; the second was made from the start.
- B0: run 38 is B0's stage on run 37. Its held route, which now clears the nets at any violation it leaves and routes them again in a session of its own, routed the 204 media and corridor nets in one session; run 35 (on run 33) had stopped on one short against a held wire. B0's three-class sign-off run passes `slack` (setup +4.9 ps, hold +0.07 ps), `clocks` and `electrical`, and the ECO rules pass (102 cells added, 149 resized, of 56,798: 0.18% against 4%). Its whole sign-off run passes every class: setup +4.9 ps, hold +0.07 ps, IR drop 1.80%, power 282.29 mW, DRC and LVS clean, and the frozen check against run 37. Its first whole run had stopped in `ir` on the full build disk; the second was made from the start.

The slice's figures come from run 27: synthesis to route at commit dffcdf5 (RTL frozen at 9be8203), its first timing ECO at 37df5ac and the last ECO stage at 54d25e9. The top's run 37 figures come from commit 57d9383's flow and fcb9b0f's RTL up to global route, the ECO stage of commit 373988e, the finish stage of commit 12621e4, and the closing stage's rounds of commits fddb2a7 (run 33), 8a59765 with the route script of f042dc4 and the last Vt pass of d56a878 (run 34), f0ceb90 (run 36) and fb5b08c (run 37). B0's run 38 comes from the B0 stage of commit fb5b08c on run 37. The bench figures come from the commit that carries this README. The closing rounds of runs 33 to 37 were made with earlier scripts, so the release run's top is a new run of the same flow up to the finish stage, followed by this commit's five closing rounds, the clock floor of the fifth among them.

| target | requirement | measured | run, commit |
|---|---|---|---|
| hit throughput | at least 1,000 translations per 1,000 cycles | 1,000 | bench `test=workload`, this commit |
| hit latency | at most 14 cycles | 13 | bench `test=latency`, this commit |
| slice timing, 888.8 ps | setup and hold slack at least 0 | setup +4.8 ps, hold +7.6 ps (release runs 40 and 42: +4.6 ps, +9.2 ps) | run 27; runs 40 and 42, flow of d0b027d |
| top timing, 888.8 ps | setup and hold slack at least 0 | setup +7.8 ps, hold +3.3 ps (slow corner; met at every corner) | run 37 |
| flat timing | met in both modes at both corners | func: setup -65.5 ps slow (`scan_in[252]` into slice 6, TNS -911 ps), met fast; hold met (+3.3 ps slow, +2.7 ps fast); shift met | run 37 |
| clk_core insertion | at most 595 ps, flat | 586.0 ps (`u_cmd_merge.cmd_credit[4]`) | run 37 |
| clk_core skew | at most 100 ps, flat | 130.9 ps (455.2 to 586.0 ps) | run 37 |
| port skew | 5% of the period (44.4 ps) | slice 17.9 ps; top 30.6 ps slow, 30.0 ps typical, 35.0 ps fast | runs 27 and 37 |
| slew | 0.32 ns, clock pins 60 ps | slice met; top met (worst clock pin 53.4 ps, typical) | runs 27 and 37 |
| IR drop | 1% slice, 2% top, 3% summed per rail | slice 0.73% VDD, 0.71% VSS; top 1.80% VDD, 1.75% VSS; summed 2.53% and 2.46% | runs 27 and 37 |
| die area, slice | 20,700 to 22,000 um2 | 21,321 um2 (146.016 um square) | run 27 |
| die area, top | 224,000 to 246,000 um2 | 235,902 um2 (686.88 x 343.44 um) | run 26 |
| slice utilization | 52% within 3 points | 52.2% | run 27 |
| channels | at most 12 um | 11.664 um, every slice corner on the 0.432 x 0.048 um grid | run 24, `tests/floorplan_check.py` |
| idle power | at most 15% of full load | engine 7.7% (slices 1.5%); the top's own cells 44.2%, which `tests/idle_power.py` also holds to 15% | run 37 |
| SLVT share | at most 35% at each level | 7.4% in the slice, 5.7% at the top | runs 27 and 37 |
| scan shift | every chain shifts | 296 chains of the routed top and slices, PASS (and through B0's in run 38) | run 37 |
| B0 ECO size | at most 4% of the top's instances added or moved | 102 added, 0 moved, 149 resized of 56,798 (0.18%) | run 38 |
| engine size | about 206,000 cells as placed (first estimate) | 8 x 29,722 + 36,844 = 274,620 synthesized | runs 27 and 24 |
| bench coverage | 90% of lines and branches | 99.8% and 99.3% at the top | this commit |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30 and 19 of 20 at the top | this commit |

## Closed and open

Closed in the slice's whole sign-off run (run 27): every check, with SIGNOFF PASS.
Closed in A0's whole sign-off run of run 37: every class, with SIGNOFF PASS (`slack`, `clocks`, `electrical`, DRC, LVS, IR drop, power, `levels` and `record` among them), with run 27's slice run in place under `build/signoff`.
Closed in B0's whole sign-off run of run 38: every class, with SIGNOFF PASS, `frozen` against run 37 among them. The IR sum with B0's top drop passes at 2.53% and 2.46% (`make b0-ir-sum`).
Closed in the hand-off: `make handoff` built the views of the slice (run 27), A0 (run 37) and B0 (run 38), and `make handoff-check` passed on all three (`doc/integration.rst`, "Hand-off"); the pin tables read from runs 37 and 38 equal those in `doc/pins`. Those views went with the build cache; `make handoff` builds them again from the release run.
Closed by the project's own checks on run 37: the scan shift through all 296 chains of the routed top and slices, the floorplan check (40 chains traced, 9,790 scan flops), the SLVT share (5.7% at the top) and the clock insertion (586.0 ps against 595 ps). On run 38: the scan shift through B0's chains and the B0 ECO rules.

Closed in the flow and its scripts at this step (`runs/cmt_top_close.rst`, `runs/cmt_b0_eco.rst`):

- a last closing round with small margins (3 ps of setup and hold, 5 ps of port hold, 300 ps of slew, 75 ps of clock slew) that always routes around the held wires, run twice (runs 36 and 37);
- a closing-stage clock buffer above a port register still more than 40 ps late is hung one level up the tree;
- a held route that leaves violations clears the nets near them, gives every net new guides and hands them to another route session; the Makefile runs up to three (a second `detailed_route` in one session starts from the first's state: 11,935 violations on B0's run 35 database, against one).

Open, in the order of the next work (each with its figure in `signoff/pending`):

- flat setup across the boundary: -65.5 ps (func, slow; TNS -911 ps) on `scan_in[252]` into `gen_slice[6]`, whose budget flat timing counts from a reference register inside a slice at 531 ps where the top's sign-off counts it from the top's registers (mean 454 ps), through 290 ps of top link and 160 ps of the slice's own hold buffers; on B0 (run 38) flat hold at the fast corner also misses by 3.1 ps;
- the flat clock skew, 130.9 ps against 100 ps: the top's own sinks start at 455 ps and the slices' at 491 ps, so the tree must delay the top's early branches (insertion now passes); the closing stage's fifth round now does so (a clock floor at 482 ps and a ceiling at 578 ps), tried on run 37 as run 39, which moved 37 clock cells and read the top's registers at 482.0 to 576.2 ps before its route was cut off, so its first routed figure will be the release run's;
- the top's own cells at 44.2% idle power, which `tests/idle_power.py` holds to 15% like the engine (7.7%);
- the release run from a clean checkout, under way (slice signed off in run 42; the top, run 43, through its first closing round): then A0's closing rounds 2 to 5, B0, both sign-off runs, the own checks and the hand-off views on it, and the README's figures taken from it.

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
