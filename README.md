# CMT engine

The compressed-memory translation (CMT) engine of a CXL memory-expansion controller turns a host line address into the media address of a page stored compressed in 512-byte chunks.
It is implemented in ASAP7 at 1.125 GHz as a top level `cmt` with a hardened partition `cmt_slice` placed eight times, 64 SRAMs in all.
Revision A0 is built first, and revision B0 moves the media command bus to the north edge by ECO.

![cmt as routed](runs/img/cmt_route.png)

The picture is the GDS of `cmt` (run 20 in `runs/README.rst`), 660.96 x 330.48 um: eight routed `cmt_slice` partitions in two rows of four, facing the spine with their pin edges, and the top's logic in the spine, the channels and the east strip.

## Status

Both levels have gone from RTL to GDS at full size, and `signoff run` has been run whole on each, in both modes, at the slow and fast corners with extracted parasitics.
**The design is not signed off**: every miss stands in `signoff/pending` with its figure, and the main ones are listed below.
The RTL is ready to freeze at commit 9be8203, which the layouts of runs 18 to 21 were built from.
The figures below come from the flow and checks at commit 9be8203's RTL with the flow of the commit that carries this README.

| target | requirement | measured | from |
|---|---|---|---|
| hit throughput | at least 1,000 translations per 1,000 cycles | 1,000, 12.5% over the link's 1.0 G lines/s | bench `test=workload`, `tests/perf_figures.py` |
| hit latency | at most 14 cycles | 13 | bench `test=latency`, `tests/perf_figures.py` |
| clk_core 888.8 ps, slice | setup and hold slack at least 0 | setup +2.8 ps, hold +11.2 ps, no slew miss, after the timing ECO (-13.1 ps and 37 slew pins before it) | run 21 (run 18) |
| clk_core 888.8 ps, top | setup and hold slack at least 0 | setup -44.7 ps (293 endpoints), output -32.3 ps, hold -23.3 ps (scan inputs) | run 20 |
| clk_core insertion delay | at most 595 ps, flat | 525 to 548 ps estimated at the tree for the top's registers and the slices' | run 20, tree log |
| clk_core skew | at most 100 ps, flat | 40 ps inside the slice, 52.7 ps port skew at the top (limit 44.4 ps) | runs 18 and 20 |
| IR drop | 1% in the slice, 2% at the top | 0.70% in the slice; top not computed, its grid is in pieces | runs 21 and 20 |
| SLVT share | at most 35% at each level | 7.2% slice, 2.9% top | `tests/slvt_share.py` on runs 18 and 20 |
| idle power | at most 15% of full load | 16.0% for the engine (top 71.4%, slices 1.5%) | `tests/idle_power.py` on runs 18 and 20 |
| engine size | about 206,000 cells as placed (8 x 24,000 + 14,000) | 281,187 synthesized, 324,064 placed, to which the plan's size is corrected | runs 18 and 20 |
| slice size | about 29,700 cells synthesized (24,000 first estimated) | 29,689 synthesized, 33,907 placed with tree, repair and taps | run 18 |
| top size | about 43,700 cells synthesized (14,000 first estimated) | 43,675 synthesized, about 9,800 of them flops, 52,808 logic cells placed with tree and repair | run 20 |
| slice utilization | 52% | 56.7% | `tests/floorplan_check.py` on run 18 |
| top partitions | rows flush with the die, channels at most 12 um | rows flush; one channel 12.06 um | `tests/floorplan_check.py` on run 20 |
| scan | chains under 300 flops that shift | 32 slice chains of 145 to 146 flops and 296 top chains of 145 to 268 flops flush | `tests/scan_shift.py` on runs 18 and 20 |
| outputs in reset | no control output unknown | met over 427 clk_core and 95 clk_cfg edges | `tests/xprop_sim.py` |
| bench coverage | 90% of lines and branches | 99.5% and 99.3% at the slice | `signoff run` of run 21 |
| mutants | 26 of 30, and 14 of 20 in control | passed at both levels | `signoff run` |

## RTL freeze

The RTL is ready to freeze at commit 9be8203.
Its last changes came from the second review of the plan: START after a core reset, a lost-page table in each slice, and both reset edges synchronized (see `doc/design_review.rst`).
Floorplan figures for the next pass, from the routed databases of runs 21 and 20:

| level | item | figure |
|---|---|---|
| cmt_slice | standard cells (with tree, repair and taps) and SRAMs | 10,759 um2 over the 18,976 um2 core, of which SRAMs 5,969 um2 |
| cmt_slice | core at 52% | 20,690 um2, 143.9 x 143.9 um (533 rows) |
| cmt_slice | die with the 1.08 um ring for pin access | about 146.1 x 146.1 um |
| cmt | die at 2:1 that follows | about 685 x 343 um (19.9 um west strip, 11.6 um channels, 50.5 um spine, 46 um east strip) |

## Closed and open

Closed at this step: the lock, the design description, both benches with their figures, coverage and mutants at both levels, equivalence of the final netlists with the synthesized ones, the gate-level bench runs, the top's comparison with the RTL, crossings, structure, the slice's timing in both modes at every corner, its power grid and IR drop, DRC of both GDS with the kit's deck (no class of error beyond a stock block's, on the windows that sign-off drew), routing with no violation on both levels, the scan shift through every chain, outputs in reset, the reset structure at both levels, the SLVT share and the hit latency and throughput.

Open, in the order of the next work (details and figures in `signoff/pending`):

- the top's power grid: the bottom row of each channel and strip on the south die edge is cut off from the straps, which also stops the top's IR drop and shows as grid islands in LVS;
- top timing: 293 setup endpoints from the allocator into the AXI write data, four `axi_awaddr` outputs, hold on the first flop behind five scan inputs, port skew 52.7 ps, 57 slew pins on long-wire repeaters, and two shorts of top nets to the inside of slices 3 and 5;
- idle power 16.0% against 15%: the top's free-running registers and tree (clock gates inferred in synthesis were tried and backed out, see `runs/cmt_idle_gating.rst`);
- the slice's `rtl` check (registers of the RTL unmatched in the netlist) and its utilization of 56.7% against 52%;
- flat timing across the hierarchy, which reads every slice instance's SPEF but leaves 3,774 drivers without parasitics;
- the channel of 12.06 um, since the macro placer snaps the slices to a 0.048 um grid;
- the B0 ECO.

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
| `flow/` | the Tcl flow: setup, floorplan, power grid and clock tree of each level, and the shared scan, clock tree, ECO, view and picture scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits and the open items |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD with OpenSTA and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, KLayout, Verilator, Icarus Verilog, Python 3, and rumur for the protocol models.
The project's own checks stand beside `signoff` for what it does not measure: flat timing, clock insertion and skew over the whole hierarchy, the SLVT share, idle power, the performance figures, the scan shift, outputs in reset, the reset structure and the floorplan targets.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the own scripts' failing cases, `signoff run --only lock,design,bench,coverage,mutants,goals` on both levels, the slice through global placement with `signoff run --early` on it and on the top's netlist, the floorplan check with its failing case, and the scan shift through the slice's chains |
| `make layout` | both levels to GDS: the slice with its timing ECO and views, then the top |
| `make signoff` | `make layout`, then `signoff run` on both levels and every own check and figure (hours, outside CI) |
| `make model` | the two Murphi models with rumur, outside CI (`apt-get install rumur`) |
| `signoff run signoff/cmt.toml --only bench` | the twelve bench runs and the four review runs |

Results go under `build/`, which may be a link to a cache folder.
