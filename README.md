# CMT engine

The compressed-memory translation (CMT) engine of a CXL memory-expansion controller turns a host line address into the media address of a page stored compressed in 512-byte chunks.
It is implemented in ASAP7 at 1.125 GHz as a top level `cmt` with a hardened partition `cmt_slice` placed eight times, 64 SRAMs in all.
Revision A0 is built first, and revision B0 moves the media command bus to the north edge by ECO.

![cmt as placed](runs/img/cmt_place.png)

The picture is `cmt` as placed in run 24 (`runs/README.rst`), 686.88 x 343.44 um: eight `cmt_slice` partitions (faint, with their SRAMs in orange) in two rows of four facing the spine, and the top's own flops (blue) and other cells (grey) in the spine, the channels and the east strip, with the pins in red.
The routed slice alone is in `runs/img/cmt_slice_route.png` (run 22; run 25 is the same placement with its timing ECO run again).

## Status

**Neither revision is signed off.**
The slice (run 25) ends `SIGNOFF OPEN cmt_slice`: 28 checks pass, and only `slack` is open, on setup (-1.3 ps, one endpoint) and hold (-3.8 ps, two endpoints).
The top has not been routed at the freeze outline: its last sign-off is run 20, on the earlier outline and RTL, and its runs at the freeze outline (23 and 24) are recorded to their global route, which run 24 passed with no overflow.
B0's ECO, its sign-off configuration, its rules check and the hand-off target are written, and none of them has run, since they start from A0's routed database.

The slice's figures come from run 25: synthesis to route at commit dffcdf5 (RTL frozen at 9be8203, with synthesis mapping register arrays to flops) and its timing ECO at commit 37df5ac; the top's run 24 figures from commit 57d9383's flow and fcb9b0f's RTL (the top's clock gates); the bench figures from the commit that carries this README.

| target | requirement | measured | run, commit |
|---|---|---|---|
| hit throughput | at least 1,000 translations per 1,000 cycles | 1,000 | bench `test=workload`, this commit |
| hit latency | at most 14 cycles | 13 | bench `test=latency`, this commit |
| slice timing, 888.8 ps | setup and hold slack at least 0 | setup -1.3 ps (1 of 10,037 endpoints), hold -3.8 ps (2 endpoints, fast corner) | run 25 |
| slice slew | 0.32 ns | met (run 22: one pin at 0.3201 ns) | run 25 |
| top timing, 888.8 ps | setup and hold slack at least 0 | routed: setup -44.7 ps, hold -23.3 ps (run 20, earlier outline); at the freeze outline after global route: setup -134.5 ps on 19 scan paths into the slices, hold +12.0 ps (flow's estimate) | runs 20 and 24 |
| clk_core insertion | at most 595 ps, flat | slice 282 ps; top register roots 543.6 to 599.0 ps at the tree (estimate) | runs 25 and 24 |
| clk_core skew | at most 100 ps, flat | slice 43 ps; flat not measured | run 25 |
| port skew | 5% of the period | slice 17.9 ps; top 52.7 ps against 44.4 ps (run 20) | runs 25 and 20 |
| IR drop | 1% slice, 2% top, 3% summed per rail | slice 0.73% VDD, 0.71% VSS; top not computed at the freeze outline | run 25 |
| die area, slice | 20,700 to 22,000 um2 | 21,321 um2 (146.016 um square) | run 25 |
| die area, top | 224,000 to 246,000 um2 | 235,902 um2 (686.88 x 343.44 um) | run 24 |
| slice utilization | 52% within 3 points | 52.2% | run 25 |
| channels | at most 12 um | 11.664 um, every slice corner on the 0.432 x 0.048 um grid | run 24, `tests/floorplan_check.py` |
| idle power | at most 15% of full load | 16.0% before the top's clock gates (run 20); not measured since | run 20 |
| SLVT share | at most 35% at each level | 1.9% at the top as placed; slice not measured since run 18 (7.2%) | runs 24 and 18 |
| engine size | about 206,000 cells as placed (first estimate) | 8 x 29,722 + 36,844 = 274,620 synthesized | runs 25 and 24 |
| bench coverage | 90% of lines and branches | 99.8% and 99.3% at the top | this commit |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30 and 19 of 20 at the top | this commit |

## Closed and open

Closed in the slice's whole sign-off run (run 25): lock, design, bench, coverage, mutants, equivalence, the comparison with the RTL (`rtl`), gate-level simulation, structure, crossings, the power grid and IR drop, power, routing, macros, DRC, LVS, corners, parasitics, clocks, constraints, exceptions and the die area goal.

Closed in the flow and its scripts at this step:

- the outline at RTL freeze on both levels, with the slices on a grid that both the site and the macro placer accept;
- the top's power grid at the south edge (a trial floorplan showed the channels' lowest rails without via stacks; they are removed);
- the top's floorplan, placement and route read the routed slice's LEF;
- the slice's `rtl` check (synthesis had renamed the flops of widened register arrays);
- the top's clock gates for idle power, with a root for each register group's gates and one balance target;
- the timing ECO as a stage of both levels, with port buffers and a slew margin;
- why the stock global router does not route on M7 over a slice, and a global route of the B0 bus through the corridor with CUGR on a placed top (`runs/cmt_corridor.rst`);
- flat timing that annotates every driver with a net (the unannotated ones were the tree's dummy loads);
- the IR sum of both levels, the B0 rules and the B0 floorplan check, each with its failing cases;
- the surviving AXI write data mutant and the configuration mask after a cfg reset, each with a bench run;
- stages that follow the content of their inputs, so a restored `build/` is not rebuilt.

Open, in the order of the next work (each with its figure in `signoff/pending`):

- the top at the freeze outline from its global route (run 24) through detailed routing, its timing ECO and sign-off, then its timing: the scan paths into the slices (-134.5 ps), the chains that end far from their pins (the scan pins should be shared out among the spans by the flops near each), and the AXI write address outputs, which need a register stage at the AXI pins;
- the slice's setup and hold misses of a few picoseconds after the ECO's new route;
- idle power, flat timing, clock skew and insertion, and the IR sum, which need the routed top;
- the top's port skew and the hold of scan links between gate roots, to be read on the routed top;
- B0: the ECO on A0's routed database, its sign-off, the rules check, the hand-off views and pin tables.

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
