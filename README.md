# CMT engine

The compressed-memory translation (CMT) engine of a CXL memory-expansion controller turns a host line address into the media address of a page stored compressed in 512-byte chunks.
It is implemented in ASAP7 at 1.125 GHz as a top level `cmt` with a hardened partition `cmt_slice` placed eight times, 64 SRAMs in all.
Revision A0 is built first, and revision B0 moves the media command bus to the north edge by ECO.

![cmt after placement](runs/img/cmt_place.png)

The picture is `cmt` after placement (run 15 in `runs/README.rst`), 660 x 330 um: eight `cmt_slice` partitions in two rows of four, with the top's logic in the spine between them and in the east strip by the AXI and repack pins.

## Status

This is the trial netlist step.
The whole design exists at full size and its testbench passes with coverage and mutants.
Both levels are synthesized, floorplanned, scan-swapped, stitched and placed with the 888.8 ps clock.
Nothing has a clock tree or routing yet, so **the design is not signed off**, and every open item stands in `signoff/pending` with its reason.

| target | requirement | measured | from |
|---|---|---|---|
| hit throughput | at least 1,000 translations per 1,000 cycles | 1,000 | bench `test=workload`, FIGURE hit_translations_per_kcycle |
| hit latency | at most 14 cycles | 13 | bench `test=latency`, FIGURE hit_latency_cycles |
| clk_core 888.8 ps, slice | slack at least 0 at SS 0.63 V 100 C | -4.2 ps placed, ideal clocks | run 14 |
| clk_core 888.8 ps, top | slack at least 0 | -35.3 ps on `host_req_ready`, -52.6 ps on `scan_out` | run 15 |
| slice size | about 24,000 cells | 28,068 synthesized, 28,473 placed | run 14 |
| top size | about 14,000 cells | 45,358 placed | run 15 |
| slice utilization | 52% | 53.5% | run 14 |
| slice shape, macros, supplies, pins, chains | near-square, macros fixed and apart, R0 or MY, spine edge, under 300 flops | met | `tests/floorplan_check.py` on run 14 |
| top shape, pins, chains | 2:1, pins by interface side, under 300 flops | met | `tests/floorplan_check.py` on run 15 |
| top partitions | rows flush with the die, channels at most 12 um | north row 0.19 um low, one channel 12.06 um | run 15 |
| port budgets, skew and insertion delay, IR drop, idle power, SLVT share | see the specification | not measured | need the clock tree and routing |
| bench coverage | 90% of lines and branches | 99.7% and 98.9% | `signoff run signoff/cmt.toml --only coverage` |
| mutants | 26 of 30, and 14 of 20 in control, at each level | passed at both levels | `signoff run signoff/CONFIG --only mutants` |

Slack is at placement with ideal clocks, so it is an estimate until the clock tree and routing exist, and the top is timed on the slice's placed views.
The SRAMs have only a typical timing view, which the constraints derate by 10%.
Both levels are larger than the plan's estimates: the slice by 17% with `ORDER_ENTRIES` at 8, the smallest setting, and the top three times over, mostly in the per-slice command queues and the AXI port (see the specification, section Floorplan, and the top's microarchitecture).
Placement figures are from commit a80bb3e's RTL (runs 14 and 15); run 15 was placed before the placement buffers were joined to the supplies, which run 14 shows.

Closed at this step: the lock, the design description, the bench with its two figures, coverage and mutants at both levels, and the constraints of both levels in the early run (`signoff run --early`).
Open, in the order of the next work:

- the top's `host_req_ready` path (-35.3 ps) and three scan chains that still end away from their `scan_out` pins (up to -52.6 ps);
- the top's rows and channels snapped exactly to the die edges and 12 um;
- clock trees, routing, fill and GDS of both levels, the slice's views from its routed database, and whole sign-off runs in both modes;
- the project's own scripts for flat timing, scan shift simulation, four-state simulation, clock skew and insertion, SLVT share and idle power;
- the B0 ECO.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes, review table, protocol models, slice and top microarchitecture, verification |
| `rtl/` | SystemVerilog of the top (`rtl/top`), the slice (`rtl/slice`) and the wrappers (`rtl/common`) |
| `models/` | behavioural models of the two SRAMs, for simulation only |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the two Murphi models |
| `tests/` | generators of the bench's directed cases, the project's own checks and their failing cases (`tests/cases`) |
| `constraints/` | one SDC per level, with the mode (`func` or `shift`) chosen by `SIGNOFF_MODE` |
| `flow/` | the Tcl flow: setup, floorplan and power grid of each level, and the shared scan and report scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits and the open items |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator, Python 3, and rumur for the protocol models.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the reference model's and the floorplan check's own tests, `signoff run --only lock,design,bench,coverage,mutants,goals` on both levels, the slice through global placement, `signoff run --early` on the slice's placed database and the top's netlist, and the floorplan, macro, supply and scan target check with its failing case |
| `make place` | both levels through placement, the slice first, then its views, then the top |
| `make model` | the two Murphi models with rumur, outside CI (`apt-get install rumur`) |
| `signoff run signoff/cmt.toml --only bench` | the twelve bench runs |

Results go under `build/`, which may be a link to a cache folder.
