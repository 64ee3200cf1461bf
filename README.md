# CMT engine

The compressed-memory translation (CMT) engine of a CXL memory-expansion controller turns a host line address into the media address of a page stored compressed in 512-byte chunks.
It is implemented in ASAP7 at 1.125 GHz as a top level `cmt` with a hardened partition `cmt_slice` placed eight times, 64 SRAMs in all.
Revision A0 is built first, and revision B0 moves the media command bus to the north edge by ECO.

![cmt as routed](runs/img/cmt_release.png)

The picture is `cmt` as routed in run 47, from the RTL before the mends below (`runs/cmt_release.rst`, drawn by `make figures-layout-top`), 686.88 x 343.44 um: eight `cmt_slice` partitions (faint, with their SRAMs in orange) in two rows of four facing the spine, and the top's own flops (blue) and other cells (grey) in the spine, the channels and the east strip, with the pins in red.
The routed slice alone, from the RTL of this commit, is in `runs/img/cmt_slice_run53.png` (run 53, drawn by `make figures-layout-slice`).

## Status

**At this commit no revision of the top is signed off.** The RTL carries the mends of six defects that were found after the last sign-off of A0 and B0: four in the RTL of 443039f, and two in the first mends (RTL of 78529c4). The slice is built from it and signed off: run 53 (judged at commit 13b179e), and runs 54, 56 and 58, the same flow again from an empty build folder on three replaced machines, which repeat every reading of run 53 and end `SIGNOFF PASS cmt_slice` (`runs/cmt_slot_hold.rst`, `runs/cmt_clean_build.rst`, `runs/cmt_released_views.rst`, `runs/cmt_clean_signoff.rst`). A0 from this RTL has not yet been built to the end: run 52 reached its fourth closing round, run 55 its ECO stage, run 57 its finish stage, run 59 (`make -j2 signoff` at commit e848745) its first closing round, and run 60 (the same `make` over run 59's build folder, at commit 96186b6) its seventh closing round, and each stopped at the end of its session. B0's ECO, which starts from A0's routed database, and the sign-off of both revisions have not been run. Runs 47 and 48, the last layouts of the top that finished and were signed off (`SIGNOFF PASS cmt` and `SIGNOFF PASS cmt_b0`), were built from the RTL of commit 443039f and lack all six mends, so their figures below describe that RTL and not this one.
`runs/signoff.csv`, the record that sign-off's `record` check reads, holds only the slice's figures: A0 and B0 have no sign-off from this RTL, so their `record` check fails until the figures of a run that ends `SIGNOFF PASS` on every other check are written there (`signoff run ... --record`, or `flow/lib/record.py` from its `report.json`) and committed.

The closing rounds and B0's stage route their changed nets around the held wires of the others (`flow/lib/held_route.tcl`). A round whose ECO changes no wire has no net to route; it starts no detailed route (the router stops with DRT-0626 when no net has guides), and every net keeps the wires of the round before. `make ci` tries the held route on a small block routed on the ASAP7 platform (`tests/cases/held_route`): with no net to route, with one net to route around the others, and with a violation near no signal wire, and sees the check fail on two damaged copies of the library (`tests/test_held_route.py`).

The top's layout from an empty build folder, through its seven closing rounds, takes longer than a session on this machine (run 43: 7 hours 13 minutes from its floorplan to its GDS with five rounds, on twelve threads), and A0's and B0's sign-off runs take about 1.5 hours each. The slice's views are therefore released in `views/cmt_slice` (run 56's), and the top is laid out on them beside the slice, no longer after it; `make slice-views-check` stops the top's GDS if the slice's build no longer writes the same views.

The top's clock tree gives each H-tree arm a halfway buffer of its own that also feeds a register group, with SLVT hand-built tree buffers, which brought the balance target from 553.9 ps to 513.2 ps on run 54's placed top (slow corner, placement parasitics; `runs/cmt_clean_build.rst`). Whether this holds the flat insertion limit once routed is open until A0 is finished.

The six mends, each with a bench run that fails on the RTL before it (443039f for the first four, 78529c4 for the last two) and passes on this one (`runs/cmt_rtl_mends.rst`, `runs/cmt_slot_hold.rst`):

| defect | mend | bench run |
|---|---|---|
| a FREE_GROUPS write that met a core reset was loaded after it, so the allocator refilled from the old free list | the FREE_GROUPS flag follows the rules of the actions, so the core's count is 0 after a core reset until software writes it | `free_reset` |
| a miss waited as long as hits to the other pages of its set kept coming | a miss refused for its set is recorded, and new requests to its set are held out of the slice while its fetch slot and a metadata credit are free for it, until it reserves | `starve`, at the top and in the slice's own second bench |
| handshakes completed at the third edge after a reset pin fell, into logic being reset | the ready and valid outputs and `reg_ack` are gated with the synchronizer's second stage and read low from the third edge | `reset_edges` |
| LOW_FREE compared a sum that wraps at 2^27 | the sum is 30 bits wide, for the 26-bit count | `low_free` |
| a miss that waited for a fetch slot held the hits to its set, and every request behind them, for the whole of another miss's fetch | the set is held only while the recorded miss could reserve, and a reservation by another miss leaves the last free fetch slot to it | `miss_hold`, at the top and in the slice's own second bench |
| a spill while FREE_GROUPS stood at 0xFFFFFF wrapped the 24-bit count to 0, and the free list was lost | FREE_GROUPS is 26 bits, every group of 2^28 chunks; at 0x3FFFFFF no spill is made and a returned chunk waits | `free_wrap` |

Figures come from run 53 (slice, RTL of this commit; runs 54, 56 and 58 repeat every one of its sign-off figures) and from runs 47 and 48 (A0 and B0, RTL of 443039f), unless the row says otherwise; the runs' records give their commands.
The bench rows come from runs of `make ci`'s sign-off classes at commit dc77337, whose RTL and bench this commit has (`signoff run ... --only lock,design,bench,coverage,mutants` on both levels, and `tests/perf_figures.py`).

| target | requirement | measured | run, commit |
|---|---|---|---|
| hit throughput | at least 1,000 translations per 1,000 cycles | 1,000 | bench at dc77337 |
| hit latency | at most 14 cycles | 13 | bench at dc77337 |
| slice timing, 888.8 ps | setup and hold slack at least 0 | setup +3.5 ps (slow), hold +9.9 ps (fast) | runs 53, 54, 56 and 58, 13b179e, 56b5ae7, fae1c4e and e848745 |
| top timing, 888.8 ps | setup and hold slack at least 0 | not yet built from the mended RTL; before the mends A0 setup +14.0 ps, hold +0.65 ps (typical), B0 setup +13.4 ps, hold +3.5 ps | runs 47 and 48 |
| flat timing | met in both modes at both corners | not yet measured on the mended RTL; before the mends A0 func setup -37.6 ps (slice 1 to `scan_out[99]`), hold -5.7 ps (`host_req_page[18]`), B0 the same to 0.1 ps | runs 47 and 48 |
| clk_core insertion | at most 595 ps, flat | not yet measured on the mended RTL; before the mends A0 620.8 ps, B0 622.2 ps | runs 47 and 48 |
| clk_core skew | at most 100 ps, flat | not yet measured on the mended RTL; before the mends A0 138.5 ps, B0 139.2 ps | runs 47 and 48 |
| port skew | 5% of the period (44.4 ps) | slice 15.0 ps; before the mends A0 26.4, 31.8 and 34.1 ps (slow, typical, fast), B0 27.1, 32.7 and 35.8 ps | runs 53, 47 and 48 |
| slew | 0.32 ns, clock pins 60 ps | slice met (worst clock pin 36.5 ps); before the mends A0 and B0 met | runs 53, 47 and 48 |
| IR drop | 1% slice, 2% top, 3% summed per rail | slice 0.73%; before the mends A0 and B0 1.80% VDD and 1.75% VSS | runs 53, 47 and 48 |
| die area, slice | 20,700 to 22,000 um2 | 21,321 um2 (146.016 um square) | run 53 |
| die area, top | 224,000 to 246,000 um2 | 235,902 um2 (686.88 x 343.44 um), the same floorplan scripts | run 47 |
| slice utilization | 52% within 3 points | 52.0% | run 53 |
| channels | at most 12 um | 11.664 um; the floorplan check passes on run 53's slice and passed on A0 and B0 as routed in runs 47 and 48 | runs 53, 47 and 48 |
| idle power | at most 15% of full load | before the mends A0 engine 7.7%, the top's own cells 44.5%; B0 7.6% and 43.6% | runs 47 and 48 |
| SLVT share | at most 35% at each level | before the mends 7.4% in the slice, 5.2% at the top | runs 42 and 47 |
| scan shift | every chain shifts | run 53's slice chains PASS; before the mends 296 chains of the routed top and slices, and B0's | runs 53, 47 and 48 |
| B0 ECO size | at most 4% of the top's instances added or moved | before the mends 0.19% (104 added, 0 moved, 3 removed, 212 resized of 56,430) | run 48 |
| engine size | about 206,000 cells as placed (first estimate) | slice 29,611 synthesized, 34,216 placed (run 53); the top's share not yet built from the mended RTL | run 53 |
| bench coverage | 90% of lines and branches | 99.6% and 98.9% at the top, 99.5% and 99.0% in the slice | bench at dc77337 |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30 and 19 of 20 at the top, 26 of 30 and 19 of 20 in the slice | bench at dc77337 |

## Closed and open

Closed by sign-off: the slice from the RTL of this commit (runs 53, 54, 56 and 58, SIGNOFF PASS cmt_slice).
Closed by the project's own checks on runs 53, 54 and 56: the scan shift through the slice's chains, the floorplan check of the slice and the reset check of its final netlist; on the RTL of this commit, the reset X simulation (`make xprop`). The slice's hand-off views from runs 54 and 56 pass `tests/handoff_views.py`, and its pin table is `doc/pins/cmt_slice_pins.csv` (the same from both runs).
Closed in the RTL and the bench: the six defects above, each with its bench run.

Open, in the order of the next work:

- A0 from this RTL: runs 59 and 60, `make -j2 signoff` from an empty build folder at commit e848745 and again over that build folder at commit 96186b6 (`runs/cmt_clean_signoff.rst`). The finish stage routed to no violation and read setup -137.4 ps at `scan_out[190]` and hold -3.2 ps on its extraction. The first six closing rounds then ended with no route violation; the fourth changed nothing and, with no net to route, started no detailed route. After the third round the flow read setup +5.3 ps and hold +4.7 ps with no port path within 3 ps of its budget; after the fifth round (the clock floor) it read setup -30.4 ps and hold -11.5 ps, and after the sixth setup -22.7 ps at `u_axi_port.meta_bvalid[2]`, with four `meta_bvalid` registers inside the AXI port missing by 8.3 to 22.7 ps and no other path, and hold +2.9 ps. That miss is open. A probe after the run read its path on the sixth round's database: it starts at the input port `axi_bid[2]`, whose path carries four hold buffers, and its register is clocked at 436.6 ps, 77 ps before the register that the port budgets take as reference (514.0 ps, `u_reg_block.free_groups_value[3]`); the rounds' Vt passes did not take it back. The seventh round was stopped in its route at the end of the session; on a kept build folder `make -j2 signoff` takes it up again there. From an empty build folder on this machine the slice and the top's flow up to the first closing round took 4 hours 33 minutes together (run 59, 15:10 to 19:43), and the six rounds 5 hours 11 minutes (run 60, 21:36 to 02:47). Then the seventh round, the whole sign-off and the own checks (flat timing, flat insertion and skew, the IR sum, idle power, the SLVT share, the scan shift and the floorplan).
- B0 again on the new A0 (`make b0`), its rules and its whole sign-off. Its `frozen.except` names three hold buffers of run 47's A0 (`hold24069`, `hold24070`, `hold24078`); the new A0 will name its own.
- The hand-off views of A0 and B0 (`make handoff-a0 handoff-b0 handoff-pins`) from their new runs; the slice's are written from run 56 (`make handoff-slice`). The top's views in the last hand-off were built from runs 47 and 48 and do not match this RTL.
- The misses that runs 47 and 48 left, which `signoff/pending` keeps until the new runs give their own figures: flat setup and hold, flat insertion and skew, and the top's own idle power.
- The release itself: one `make signoff` from a clean checkout with `build/` empty, B0 included, which builds the top on the released slice views beside the slice and checks them against the slice's build. **No release is marked.**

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
| `views/` | the slice's released views (LEF, Liberty of three corners, clock latency), generated by the flow and copied by `make slice-views-release` |
| `runs/` | the table of runs, a record of each run that decided something, the sign-off record and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD with OpenSTA and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, KLayout, Verilator, Icarus Verilog, Python 3, and rumur for the protocol models.
The project's own checks stand beside `signoff` for what it does not measure: flat timing, clock insertion and skew over the whole hierarchy, the IR drops of both levels added, the SLVT share, idle power, the performance figures, the scan shift, outputs in reset, the reset structure, the floorplan targets and the B0 ECO rules.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the own scripts' failing cases, `signoff run --only lock,design,bench,coverage,mutants` on both levels with the latency and throughput judged by `tests/perf_figures.py`, the slice through global placement with `signoff run --early` on it and on the top's netlist, the floorplan check with its failing case, the scan shift through the slice's chains, the B0 rules' failing cases, and the held route on a small routed block with its failing cases |
| `make layout` | both levels to GDS: the slice with its timing ECO and views, and beside it the top on the slice's released views in `views/cmt_slice`, which must equal the slice's own before the top's GDS is written |
| `make slice-views-release` | copies the slice's views from its build into `views/cmt_slice`, to be committed with a change to the slice |
| `make slice-views-check` | compares the released views with the slice's build byte for byte, and fails if any differs or is missing |
| `make b0` | B0 by ECO on A0's routed top, and its rules against A0 |
| `make signoff` | `make layout` and `make b0`, then `signoff run` on the slice, A0 and B0 and every own check and figure (hours, outside CI); each level's verdict is kept in `build/signoff-status` and its run made again only when its layout or sources change, and it fails unless every level ends SIGNOFF PASS; `make -j2 signoff` runs the slice's sign-off beside the top's flow |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the slice, A0 and B0, and the pin tables of both revisions |
| `make handoff-check` | ports, pin layers, corner order and headers of every level's hand-off views (`tests/handoff_views.py`) |
| `make model` | the two Murphi models with rumur, outside CI (`apt-get install rumur`) |
| `signoff run signoff/cmt.toml --only bench` | the twelve bench runs and the five review runs |

Results go under `build/`, which may be a link to a cache folder.
A stage is redone when the content of its inputs changes; `make content-accept` writes the stamps for a `build/` known to come from the checked-out sources.
