# CMT engine

The compressed-memory translation (CMT) engine of a CXL memory-expansion controller turns a host line address into the media address of a page stored compressed in 512-byte chunks.
It is implemented in ASAP7 at 1.125 GHz as a top level `cmt` with a hardened partition `cmt_slice` placed eight times, 64 SRAMs in all.
Revision A0 is built first, and revision B0 moves the media command bus to the north edge by ECO.

![cmt as routed](runs/img/cmt_finish.png)

The picture is `cmt` as routed in run 28 (`runs/README.rst`), 686.88 x 343.44 um: eight `cmt_slice` partitions (faint, with their SRAMs in orange) in two rows of four facing the spine, and the top's own flops (blue) and other cells (grey) in the spine, the channels and the east strip, with the pins in red.
The routed slice alone is in `runs/img/cmt_slice_route.png` (run 22's placement, which runs 25 and 27 keep).

## Status

**The slice `cmt_slice` is signed off: its whole run (run 27) ends `SIGNOFF PASS cmt_slice`. Neither revision of the top is signed off: A0 (run 28) is open on `slack`, `clocks` and `electrical`, and B0 has no complete sign-off run.**

- Slice: run 27 is run 25's database with a last ECO stage that swaps one register's Vt, adds two delay buffers and routes only the nets it changed; setup +4.8 ps, hold +7.6 ps, and every check passes.
- Top A0: run 28 is run 26's routed top after a finish stage (`runs/cmt_top_finish.rst`) that spreads the repeaters of detoured port links, sizes up weak drivers, buffers slow clock leaves, delays the early registers, routes every net again, reads the top over the slice's current LEF, adds power straps and swaps Vt. Its sign-off passes IR drop (1.80% and 1.75%) and macros, which were open in run 26, and every setup path but 31 `axi_awaddr` outputs (-67.7 ps). Hold misses by 0.5 ps on three host inputs, 24 pins break the slew limit, and port skew (65.6 ps) and one clock pin's slew (217 ps) are over.
- B0: the ECO stage now changes only the media nets (`runs/cmt_b0_eco.rst`). On run 28's A0 (run 30) it routes the 102 media nets down the corridor with no violation, adds 102 cells and resizes 149 of 56,449 (0.18% against 4%), and `tests/b0_rules.py` passes. Its media input path misses by 31.6 ps in the flow's own timing and passes in sign-off. B0 has no whole sign-off run: run 29's (on run 26's A0) was stopped before DRC, and on run 30 only some classes were run (see the record).

The slice's figures come from run 27: synthesis to route at commit dffcdf5 (RTL frozen at 9be8203), its first timing ECO at 37df5ac and the last ECO stage at 54d25e9. The top's run 28 figures come from commit 57d9383's flow and fcb9b0f's RTL up to global route, the ECO stage of commit 373988e, and the finish stage of commit 12621e4. B0's run 30 comes from the B0 stage of commit 63da076 on run 28. The bench figures come from the commit that carries this README.

| target | requirement | measured | run, commit |
|---|---|---|---|
| hit throughput | at least 1,000 translations per 1,000 cycles | 1,000 | bench `test=workload`, this commit |
| hit latency | at most 14 cycles | 13 | bench `test=latency`, this commit |
| slice timing, 888.8 ps | setup and hold slack at least 0 | setup +4.8 ps, hold +7.6 ps | run 27 |
| top timing, 888.8 ps | setup and hold slack at least 0 | setup met but output -67.7 ps (31 `axi_awaddr` bits), hold -0.5 ps (3 host inputs) | run 28 |
| flat timing | met in both modes at both corners | setup -96.6 ps (func, slow, `scan_in[227]` into slice 5), met at the fast corner and in shift, hold met (+1.5 ps at worst) | run 28 |
| clk_core insertion | at most 595 ps, flat | 622.0 ps | run 28 |
| clk_core skew | at most 100 ps, flat | 182.5 ps (top registers 439.5 to 622.0 ps, slices 485.4 to 575.9 ps) | run 28 |
| port skew | 5% of the period (44.4 ps) | slice 17.9 ps; top 65.6 ps | runs 27 and 28 |
| slew | 0.32 ns, clock pins 60 ps | slice met; top 24 pins over (0.757 ns) and 1 clock pin at 217 ps | runs 27 and 28 |
| IR drop | 1% slice, 2% top, 3% summed per rail | slice 0.73% VDD, 0.71% VSS; top 1.80% VDD, 1.75% VSS; summed 2.53% and 2.46% | runs 27 and 28 |
| die area, slice | 20,700 to 22,000 um2 | 21,321 um2 (146.016 um square) | run 27 |
| die area, top | 224,000 to 246,000 um2 | 235,902 um2 (686.88 x 343.44 um) | run 26 |
| slice utilization | 52% within 3 points | 52.2% | run 27 |
| channels | at most 12 um | 11.664 um, every slice corner on the 0.432 x 0.048 um grid | run 24, `tests/floorplan_check.py` |
| idle power | at most 15% of full load | engine 7.7% (slices 1.5%); the top's own cells 44.1%, which `tests/idle_power.py` also holds to 15% | run 28 |
| SLVT share | at most 35% at each level | 7.4% in the slice, 5.7% at the top | runs 27 and 28 |
| scan shift | every chain shifts | 296 chains of the routed top and slices, PASS | run 28 |
| B0 ECO size | at most 4% of the top's instances added or moved | 102 added, 0 moved, 149 resized of 56,449 (0.18%) | run 30 |
| engine size | about 206,000 cells as placed (first estimate) | 8 x 29,722 + 36,844 = 274,620 synthesized | runs 27 and 24 |
| bench coverage | 90% of lines and branches | 99.8% and 99.3% at the top | this commit |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30 and 19 of 20 at the top | this commit |

## Closed and open

Closed in the slice's whole sign-off run (run 27): every check, with SIGNOFF PASS.
Closed in the top's whole sign-off run (run 28): lock, design, bench, coverage, mutants, equivalence, `rtl`, gate-level simulation, structure, crossings, placement, the power grid, power, IR drop, macros, routing, DRC, LVS, corners, parasitics, constraints, exceptions, SDC, `levels` and the goals. Its verdict was FAIL because the pending rows of `ir` and `macros` had nothing left under them and `runs/signoff.csv` still held run 26's slack; the rows are removed and the record updated, so A0 is open on `slack`, `clocks` and `electrical`. Against run 26 it closes `ir` and `macros`, and within `slack` the setup of every path but the `axi_awaddr` outputs. The IR sum of both levels (`tests/ir_sum.py`) passes at 2.53% and 2.46%.

Closed in the flow and its scripts at this step:

- a finish stage of the top after its ECO stage (`runs/cmt_top_finish.rst`): the repeaters of 20 detoured port links spread along their short path, weak drivers of long wires sized up, clock buffers beside slow-slew registers, the core reset synchronizer and four AXI registers brought into the clock spread, a new route of every net, the slice's current LEF read in through a DEF of the top, and Vt swaps;
- the top's power grid, with M8 and M9 straps added and one M7 strap per rail over the B0 corridor, which leaves 228 of its 250 tracks for the media bus;
- the B0 ECO limited to the media nets, with A0's extracted parasitics, CUGR under a guard, and a detailed route of the 102 media nets beside A0's held wires (`runs/cmt_b0_eco.rst`).

Open, in the order of the next work (each with its figure in `signoff/pending`):

- A0's `axi_awaddr` outputs (-67.7 ps): their chains run about 430 um by way of the spine, with one repeater driving 180 ps of wire; the chains need spreading by their longest segment, or the registers moved to the east strip;
- `scan_mode`'s net, which needs a repeater, and the inputs of long-wire repeaters that still break the slew limit;
- port skew from the late AXI and command-merge registers, `reg_ack`'s clock slew, and the flat insertion, which the clock buffer beside `u_axi_port.meta_rerror` took to 622.0 ps;
- flat setup on `scan_in[227]` into slice 5 (-96.6 ps), which the slice's view reads as met, and the flat skew, in which the top's registers spread from 439.5 to 622.0 ps;
- hold on three host inputs (-0.5 ps at the fast corner);
- the top's own cells at 44.1% idle power, which the idle power script holds to 15% like the engine;
- B0's whole sign-off on run 30 (only lock, frozen, grid, parasitics, slack, electrical, clocks and LVS were run: frozen, grid and LVS pass, and slack, slew and clocks miss only where A0 does), the bench on B0's netlist and the scan shift through B0's chains, which were not run, and then `make handoff` and the release run.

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
