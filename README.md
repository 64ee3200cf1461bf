# CMT engine

The compressed-memory translation (CMT) engine of a CXL memory-expansion controller turns a host line address into the media address of a page stored compressed in 512-byte chunks.
It is implemented in ASAP7 at 1.125 GHz as a top level `cmt` with a hardened partition `cmt_slice` placed eight times, 64 SRAMs in all.
Revision A0 is built first, and revision B0 moves the media command bus to the north edge by ECO.

![cmt as routed](runs/img/cmt_close.png)

The picture is `cmt` as routed in run 31 (`runs/README.rst`, drawn by `make figures-layout-top`), 686.88 x 343.44 um: eight `cmt_slice` partitions (faint, with their SRAMs in orange) in two rows of four facing the spine, and the top's own flops (blue) and other cells (grey) in the spine, the channels and the east strip, with the pins in red.
The routed slice alone is in `runs/img/cmt_slice_route.png` (run 22's placement, which runs 25 and 27 keep).

## Status

**The slice `cmt_slice` is signed off: its whole run (run 27) ends `SIGNOFF PASS cmt_slice`. Neither revision of the top is signed off. A0's newest whole run (run 33) is open on `slack`, `clocks` and `electrical`, and failed `record` only because `runs/signoff.csv` still held run 31's figures (now replaced). B0's whole run (run 30, on run 28's A0) is open on the same three classes, where it misses only on A0's paths.**

- Slice: run 27 is run 25's database with a last ECO stage that swaps one register's Vt, adds two delay buffers and routes only the nets it changed; setup +4.8 ps, hold +7.6 ps, and every check passes.
- Top A0: run 33 is the closing stage's first round run again on run 28's finished top (`runs/cmt_top_close.rst`), now counting `CKINVDC` inverters as repeaters, scan chain heads as port registers and the fast corner in port skew, and buffering a clock pin far from its leaf instead of moving its register. Its whole sign-off passes every class that run 31 passed, `levels` among them, and misses on one output (`axi_awaddr[22]`, -41.7 ps at the slow corner, met at the others), on hold by 7.2 ps at 14 endpoints, on port skew (44.6, 49.6 and 55.0 ps against 44.4 ps at the slow, typical and fast corners), on one clock pin's slew (62.3 ps against 60 ps) and on 26 slew pins (0.414 ns at worst, 45 pins and 0.518 ns in run 31).
- Top A0, second round: run 34 takes run 33 through the closing stage again with a 10 ps hold margin, a buffer for the slower half of near high-fanout nets, and the input links that the stage had never spread (`scan_in[201]`'s 790 ps wire into slice 5 among them). Its first route session stopped before writing its database, because its script was changed while it ran; the second reached no violations, and on its extraction, with the registers that sign-off would pick, the flow reads setup met (+9.5 ps), hold -4.2 ps on two scan paths, 30 slew pins (0.367 ns) and six port registers late. Run 34 has its final report and GDS, and a sign-off run of `slack`, `clocks` and `electrical` alone: setup met at every corner (+9.5 ps, as the flow read), hold -4.2 ps on two scan paths, port skew met at the slow and typical corners and 46.5 ps at the fast one (4 registers), `repack_give`'s clock pin at 79.7 ps (typical), and 23 slew pins (0.367 ns). Its whole run has not been made.
- B0: run 30, the ECO on run 28's A0, had its whole sign-off run. It passes frozen, DRC, LVS, IR drop, power, routing, the bench on B0's netlist (gatesim) and every other class but `slack`, `clocks` and `electrical`, which miss only on A0's paths, and `record`, which lacked B0's row (now added). The ECO adds 102 cells and resizes 149 of 56,449 (0.18% against 4%). B0's stage on run 33 (run 35) stopped with one short between a media net and another net's held wire at the corridor's south end, so B0 has not been rebuilt on a newer A0.

The slice's figures come from run 27: synthesis to route at commit dffcdf5 (RTL frozen at 9be8203), its first timing ECO at 37df5ac and the last ECO stage at 54d25e9. The top's run 33 figures come from commit 57d9383's flow and fcb9b0f's RTL up to global route, the ECO stage of commit 373988e, the finish stage of commit 12621e4 and the closing stage's first round of commit fddb2a7 (route session with `CMT_CLOSE_ROUTE_ALL=1`), with no second round. B0's run 30 comes from the B0 stage of commit 63da076 on run 28. The bench figures come from the commit that carries this README.

| target | requirement | measured | run, commit |
|---|---|---|---|
| hit throughput | at least 1,000 translations per 1,000 cycles | 1,000 | bench `test=workload`, this commit |
| hit latency | at most 14 cycles | 13 | bench `test=latency`, this commit |
| slice timing, 888.8 ps | setup and hold slack at least 0 | setup +4.8 ps, hold +7.6 ps | run 27 |
| top timing, 888.8 ps | setup and hold slack at least 0 | setup met but output -41.7 ps at the slow corner (`axi_awaddr[22]`; 3 bits in run 31, 31 in run 28), hold -7.2 ps (14 endpoints, mostly scan paths) | run 33 |
| flat timing | met in both modes at both corners | func: setup -128.7 ps slow (`scan_in[201]` into slice 5), met fast, hold -7.3 ps fast; shift met | run 33 |
| clk_core insertion | at most 595 ps, flat | 601.7 ps (`u_cmd_merge.repack_slice[6]`) | run 33 |
| clk_core skew | at most 100 ps, flat | 156.0 ps (445.7 to 601.7 ps) | run 33 |
| port skew | 5% of the period (44.4 ps) | slice 17.9 ps; top 44.6 ps slow (1 register), 49.6 ps typical (8), 55.0 ps fast (44) | runs 27 and 33 |
| slew | 0.32 ns, clock pins 60 ps | slice met; top 26 pins over (0.414 ns), one clock pin at 62.3 ps (typical) | runs 27 and 33 |
| IR drop | 1% slice, 2% top, 3% summed per rail | slice 0.73% VDD, 0.71% VSS; top 1.80% VDD, 1.75% VSS; summed 2.53% and 2.46% | runs 27 and 33 |
| die area, slice | 20,700 to 22,000 um2 | 21,321 um2 (146.016 um square) | run 27 |
| die area, top | 224,000 to 246,000 um2 | 235,902 um2 (686.88 x 343.44 um) | run 26 |
| slice utilization | 52% within 3 points | 52.2% | run 27 |
| channels | at most 12 um | 11.664 um, every slice corner on the 0.432 x 0.048 um grid | run 24, `tests/floorplan_check.py` |
| idle power | at most 15% of full load | engine 7.7% (slices 1.5%); the top's own cells 44.1%, which `tests/idle_power.py` also holds to 15% | run 33 |
| SLVT share | at most 35% at each level | 7.4% in the slice, 5.9% at the top | runs 27 and 33 |
| scan shift | every chain shifts | 296 chains of the routed top and slices, PASS (and through B0's in run 30) | run 33 |
| B0 ECO size | at most 4% of the top's instances added or moved | 102 added, 0 moved, 149 resized of 56,449 (0.18%) | run 30 |
| engine size | about 206,000 cells as placed (first estimate) | 8 x 29,722 + 36,844 = 274,620 synthesized | runs 27 and 24 |
| bench coverage | 90% of lines and branches | 99.8% and 99.3% at the top | this commit |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30 and 19 of 20 at the top | this commit |

## Closed and open

Closed in the slice's whole sign-off run (run 27): every check, with SIGNOFF PASS.
Closed in the top's whole sign-off runs of runs 28, 31 and 33: lock, design, bench, coverage, mutants, equivalence, `rtl`, gate-level simulation, structure, crossings, placement, the power grid, power, IR drop, macros, routing, DRC, LVS, corners, parasitics, constraints, exceptions, SDC and the goals; in run 33 also `levels` (power 282.05 mW, IR drop 1.80%), with run 27's slice run in place under `build/signoff`. Run 33 closes `axi_awaddr[39]` and `[42]` and the slew at `reg_ack`'s loads that run 31 left.
Closed in B0's whole sign-off run (run 30): every class but `slack`, `clocks` and `electrical`, whose misses are A0's, and `record`, whose missing B0 row is now in `runs/signoff.csv`. The IR sum of both levels (`tests/ir_sum.py`) passes at 2.53% and 2.46% for A0 (run 28) and for B0 (run 30).

Closed in the flow and its scripts at this step (`runs/cmt_top_close.rst`):

- the closing stage times the port budgets from the registers that sign-off itself picks on the same parasitics (`flow/cmt/budgets.tcl`, the sign-off helper's nearest-to-mean rule at each corner); on run 33 it picks sign-off's own registers and reads `axi_awaddr[22]` at -41.7 ps as sign-off does, where run 28's fixed picks read -28.5 ps;
- input port links are now followed to their first real pin and judged by that pin's slew, a register far from its clock leaf gets clock buffers instead of moving, nets with many near sinks over the slew target get a buffer for their slower half, and the hold margin before the route of every net is 10 ps;
- the route session routes only the changed nets around the held wires when there are at most 200, every net otherwise, and the last Vt pass picks sign-off's references again on the routed parasitics and swaps Vt for port skew, a far clock pin's slew, setup and port hold.

Open, in the order of the next work (each with its figure in `signoff/pending`):

- run 34 signed off whole, and a last round for what its three-class run leaves (hold -4.2 ps on two scan paths, port skew 46.5 ps at the fast corner, `repack_give`'s clock pin at 79.7 ps, 23 slew pins), small enough for the held route; run 33, the newest whole run, misses on `axi_awaddr[22]` (-41.7 ps), hold (-7.2 ps, 14 endpoints), port skew (up to 55.0 ps at the fast corner, the queue 7 entries and `axi_araddr` registers), one clock pin's slew (62.3 ps) and 26 slew pins (0.414 ns);
- port skew at its cause: the port registers spanned 457.6 to 544.9 ps of clock arrival in the flow after run 33's route of every net, and still 457.6 to 538.9 ps once the Vt of their clock cells was spent, so the tree must place them on balanced branches;
- flat setup across the boundary (-128.7 ps, func, slow, `scan_in[201]`'s wire, which run 34's round spreads), flat hold at the fast corner (-7.3 ps), and the flat insertion (601.7 ps) and skew (156.0 ps): the top's own sinks start 44 ps before the slices' earliest;
- the top's own cells at 44.1% idle power (run 33), which the idle power script holds to 15% like the engine;
- B0's stage to release the wires of other nets where the media nets reach their buffers (run 35's short), then B0 rebuilt on the next A0 and signed off, `make handoff` on the final databases, and the release run from a clean checkout.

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
| `make signoff` | `make layout` and `make b0`, then `signoff run` on the slice, A0 and B0 and every own check and figure (hours, outside CI) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the slice, A0 and B0, and the pin tables of both revisions |
| `make model` | the two Murphi models with rumur, outside CI (`apt-get install rumur`) |
| `signoff run signoff/cmt.toml --only bench` | the twelve bench runs and the five review runs |

Results go under `build/`, which may be a link to a cache folder.
A stage is redone when the content of its inputs changes; `make content-accept` writes the stamps for a `build/` known to come from the checked-out sources.
