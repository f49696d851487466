# Bosna-ACL

Bosna-ACL is the ingress range-matching classifier of one 800GbE port pipeline of a router line card. It takes one IPv4 five-tuple lookup on every cycle of a 1.25 GHz clock, encodes the two port numbers against programmable range tables, looks the 96-bit key up in 1,024 ternary rules held in 64 SRAMs, and returns the winning rule's index and 32-bit action eleven cycles later. It is built in ASAP7 as a hierarchy: the top `bosna_acl`, one range-encoder partition `acl_renc` and four match partitions `acl_match`.

![Routed top level, run top-9 (a6e3fb4)](runs/bosna_acl_route.png)

The design is not signed off. The range encoder is: its sign-off gives SIGNOFF PASS, 27 checks passed (run renc-8, built at commit 932250c and signed off again at 834eaed). The match partition, built from an empty build folder at commit aee2ecd (run match-18) and again, with every figure the same, at 3b8762a (run match-19), meets hold in both modes and its port-register skew (27.7 ps worst against 40 ps), misses setup by 5.8 ps on 4 endpoints, has 22 pins over the slew limit, and its router leaves 207 violations, 32 DRC markers and 33 shorts at the read pins of column 2. Those runs placed a third of the inner columns' write registers in the middle strip, across their own SRAMs from their pins. With channels of 14.7 um instead of 13.2 um at the same outline (commit 66a06fa, run match-20), global routing keeps 115 overflow instead of 615, and the router, now let run to its own end, leaves 4 violations instead of 466. The post-route repair's reroute on that database ended with 274, so the flow dropped it and the routed database went on unrepaired. Its sign-off ends SIGNOFF FAIL with 21 checks passed. DRC and LVS are clean, so their pending rows are removed, and the port-register skew, which had no pending row, fails: the key registers stand up to 68 ps ahead of the port registers' mean. The router leaves 4 violations and setup misses by 8.2 ps at SS on the key clock gate's enable. Hold misses by 23.2 ps at FF on 10 scan inputs and 15 pins exceed the slew limit, which the dropped repair would have mended. That run was made stage by stage with the flow's commands in a scratch build folder; `.ci/run` on a clean clone placed every cell as it did. The top on the partitions of runs match-16 and renc-8 routes clean and passes its clock and electrical checks, and misses setup by 6.5 ps and hold by 8.9 ps at FF, on the request paths into the encoder (run top-10). Flat timing across the levels misses setup by 102.8 ps on the key from the encoder to the match partitions, and hold by 9.7 ps at FF (top-9). The port-register skew, the key gate's setup and most of the dropped repair's work come from the port registers' clocks, which stand up to 65 ps ahead of the registers' mean once the write registers' trees are routed. The flow now brings those registers to the mean before detailed routing, at the tree and again on the global route, delaying a whole clock gate where every register behind it is on a port path, and reads the constraints again after each delay (commits 9c94401 and ca8dcd8). On match-20's placement the global route then ends with every port register within -8.9 and +13.2 ps of the mean and setup missing by 1.3 ps on 6 write-register endpoints, on the flow's estimate (run match-22, in a scratch build folder). Run match-21 at 9c94401, before the constraints were read again, missed setup by 66.8 ps on the operand inputs at the same point and was stopped in detailed routing, where its 10 remaining violations all lay against the M2 obstructions that now keep via pads off the SRAM pin edges; the routed repair removes those obstructions (d0436c9). Neither run has a routed sign-off yet, so the match partition's figures below are still run match-20's. The encoder's sign-off was repeated at 9c94401 with SIGNOFF PASS, 28 checks passed (run renc-9). At commit 15522e7, `make -k -j3 signoff` rebuilt the match partition from the tree in the main build folder (run match-23): its global route keeps 86 overflow and misses setup by 1.3 ps at SS on the flow's estimate, as in match-22, and its router held 16 violations from round 21, 14 of them against the M2 obstructions that the routed repair removes and 2 M4 spacing markers at column 1's pin edge; the route was stopped in its round 53, so this run has no routed database or sign-off. The match partition's router now stops after round 30, since its count stood still from round 28, 27 and 21 onward in runs match-20, match-21 and match-23, while its late rounds took up to 15 minutes each. The same make repeated the encoder's SIGNOFF PASS, 28 checks passed. `signoff/pending` lists every open item with its figure and cause. A `make signoff` from an empty build folder at one commit has not yet run to its end: those at aee2ecd and 3b8762a ran the match partition through its sign-off (runs match-18 and match-19) and were still routing the encoder, whose route takes about four hours, when they were stopped.

The RTL is frozen at commit b9fdfdc. A change to it now needs a reason from a report, a review finding or a failing test, named in its commit, and CI runs coverage with the bench and mutants on every change. Since the freeze, only a comment in `rtl/acl_match.sv` has changed, after the review of the new arrangement.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 800 ps at SS, 5% OCV | routed, extracted, sign-off: -8.2 ps (`acl_match`), +5.3 ps (`acl_renc`), -6.5 ps (top, on match-16); flat across the levels -102.8 ps (encoder key into the match key register) | match-20 (66a06fa), renc-8 (932250c, signed off again at 834eaed), top-10 (aee2ecd), flat on top-9 (a6e3fb4) |
| Hold at FF | met | sign-off: -23.2 ps (`acl_match`, -12.5 ps at TT, post-route repair dropped), +9.2 ps (`acl_renc`), -8.9 ps (top, -0.9 ps at TT, on the request into the encoder); flat -9.7 ps, met at SS and in mode shift | match-20 (66a06fa), renc-8 (932250c), top-10 (aee2ecd), flat on top-9 (a6e3fb4) |
| Throughput | 1 lookup a cycle | 1.0 | bench `workload`, sign-off of match-18 (aee2ecd) |
| Latency | at most 13 cycles | 11 | bench `latency`, sign-off of match-18 (aee2ecd) |
| Match utilization at first placement | 52% | 53.7% placed | match-15 (403cad1) |
| Encoder utilization at first placement | 58% | 56.1% placed | renc-8 (932250c) |
| Top outline | 4:3, at most 236,600 um2 | 515.8 x 386.6 um, 199,432 um2 | top-8 (e041d46) |
| Channels between partitions | at most 12 um | 10.8 um | top-8 (e041d46) |
| SLVT share | at most 25% of cells | 0.6% (`acl_match`), 1.2% (`acl_renc`), 5.7% (top) | match-15 (403cad1), renc-8 (932250c), top-8 (e041d46) |
| Match routing in M1 to M6 | routes | global route overflow 115, kept; 4 router violations after the router's own end (64 rounds), all M2 spacing to an SRAM at column 1's pin edge; DRC and LVS clean in sign-off; the post-route repair's reroute ended with 274 and was dropped | match-20 (66a06fa) |
| Encoder routing | routes | 0 router violations after 10 detailed rounds, DRC and LVS clean | renc-8 (932250c) |
| Outlines at RTL freeze | at most 32,200, 4,480 and 236,600 um2 | 32,148 (`acl_match`), 4,468 (`acl_renc`), 199,432 (top) um2 | match-15 (403cad1), renc-8 (932250c), top-8 (e041d46) |
| Static IR drop | 3% per rail (2% top grid, 1% partitions) | sign-off: 0.527% VDD and 0.975% VSS (`acl_match`, 58.8 mW), 0.642% VDD (`acl_renc`, 3.4 mW), 0.92% (top grid, against its 2%); SRAM power from the typical view, so estimates | match-20 (66a06fa), renc-8 (932250c), top-8 (e041d46) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 29 and 20, match 30 and 20 (29 and 19 by the top bench alone), renc 29 and 20 | mutant runs at 54f27dd |
| Line and branch coverage | 90% | 100% lines and branches at every level | `make ci` at 6a345f7 |

The run names refer to `runs/runs.rst`, where each run's commit is given.

## Late change

The rule-valid mask is specified, written and tested as patches under `eco/`, which `make eco-source` applies to a copy of the sources, so that the frozen design still builds as it was. It adds opcodes VALIDATE (4) and INVALIDATE (5), clears every bit at a core reset, and masks the match vector ahead of the priority encoder. On the patched sources the benches pass at the partition and at the top, with 100% line and branch coverage, and 30 of 30 and 20 of 20 mutants caught in the partition (29 and 20 at the top), run with `signoff/acl_match_eco.toml` and `signoff/bosna_acl_eco.toml` limited to bench, coverage and mutants. The physical ECO runs as make stages on the routed match partition (`make eco-final-acl_match`) and is not signed off: on the database of run match-15 it added 1,020 cells and moved or removed 0.03% of the frozen ones, kept outline and pins, and left 11,474 router violations, -154.4 ps of setup and -98.4 ps of hold, most of the hold being the frozen database's own (run eco-2, 403cad1); it has not been run to its end on a later database. Its route now lets the router run to its own end, and the frozen flow's repair on extracted wires follows it (`flow/lib/repair_routed.tcl`); on the database of run match-19 its first three rounds went from 12,372 to 5,039 violations before the run was stopped, so there are no figures from it yet. On the database of run match-20 it placed its 914 new cells in the reserve and its route's first round left 13,406 violations before the session ended (run eco-3, 2868416). Those violations lay at the reserve's bottom edge, where all 256 mask gates had been packed, since each gate's neighbours, its match register and the encoder inputs it drives, lie below the reserve. The mask gates now stand on free sites between their match registers and the encoder inputs they drive, and the flops, decode and clock gates stay in the reserve: on the same database the incremental global route after the ECO's repair then kept 357 overflow instead of 5,079, and the route's first two rounds left 4,747 and 1,051 violations instead of 13,406 and 6,581, and 109 after round 14, when it was stopped (run eco-4, the insertion of b0b1a60 on run match-20's database in a scratch build folder; setup at SS on that global route is still -144.1 ps). The ECO partition is now signed off whole with its patched bench (`make eco-signoff-acl_match`, into `build/signoff/acl_match_eco`). The top on the four ECO instances is the frozen top's database with its GDS merged again (`make eco-final-bosna_acl`), and `make handoff` writes the hand-off views of every level and variant.

## Size and outlines

The range tables are 64 entries deep (`RANGE_DEPTH`, 24 source and 40 destination entries), which brings the encoder nearest its 21,000-cell estimate.

| Level | Cells after synthesis | Routed cells, without fill and taps | Outline (um) | Die area (um2) | Run |
|---|---|---|---|---|---|
| `acl_match` | 29,149 and 16 SRAMs | 30,625 | 171.1 x 187.9 | 32,148 | match-15 (403cad1) |
| `acl_renc` | 13,585 | 14,663 | 108.9 x 41.0 | 4,468 | renc-8 (932250c) |
| `bosna_acl` | 2,459 and the action SRAM | 4,814 | 515.8 x 386.6 | 199,432 | top-8 (e041d46) |

## Tools

The project needs the machine's EDA tools on `PATH`: OpenROAD and the OpenROAD flow scripts (`$FLOW_HOME`, with the ASAP7 platform), Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout and OpenSTA. Its sign-off is the installed `signoff` command, configured in `signoff/` for each level. The reference model and vector generator use Python 3 with its standard library only.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage at every level, the four-state reset check, the match partition through placement with its floorplan, chain and scan flush checks and their spoiled inputs, and the early sign-off of every level |
| `make -k signoff` | Every level from a clean checkout to GDS, the sign-off run of each, flat timing, the targets script, the scan flush of every level, the four-state check and the update-operand proof, then the late change's ECO with its sign-off and flat timing, and the hand-off views. A sign-off that fails exits non-zero, so `-k` lets the other levels go on |
| `make final-LEVEL` | One level to GDS (also `cts-`, `grt-`, `route-`, and `repair-`, the timing and slew repair on the routed database) |
| `make proof-update-hold` | The formal proof that the update operands may be timed over two cycles |
| `make eco-source` | The late change's sources: the tree copied into `build/eco/source` with the patches under `eco/` applied |
| `make eco-final-acl_match`, `make eco-final-bosna_acl` | The late change on the routed match partition, and the top on four ECO instances (also `eco-signoff-` and `eco-flat-timing`) |
| `make handoff` | The hand-off views of every level and of the ECO variants, into `build/handoff/LEVEL`, each with a manifest (also `handoff-LEVEL`) |
| `make signoff-LEVEL` | The sign-off run of one level into `build/signoff/LEVEL`; add `SIGNOFF_ARGS=--record` to renew its figures in `runs/signoff.csv`, which the command writes |
| `make place` | Every level through placement: partitions, their views, then the top |
| `make place-acl_match` | One level through placement (also `synth-`, `floorplan-`) |
| `python3 tests/cases/gen_vectors.py` | Writes the bench's vector files from the reference model |

Build results go to `build/`. Each flow stage runs again only when the content of its inputs has changed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | Behavioural models of the two SRAMs |
| `tb/`, `tests/cases/` | Top-level testbench and its generated vectors |
| `model/` | Reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings and scripts by level, shared scripts in `flow/lib/` |
| `scripts/` | The project's own checks |
| `signoff/`, `designs/` | Sign-off configuration and design descriptions |
| `doc/` | Plan, interface, integration notes, verification and design review |
| `runs/` | Run table, run records, layout pictures and report excerpts |
