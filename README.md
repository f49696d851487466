# Bosna-ACL

Bosna-ACL is the ingress range-matching classifier of one 800GbE port pipeline of a router line card. It takes one IPv4 five-tuple lookup on every cycle of a 1.25 GHz clock, encodes the two port numbers against programmable range tables, looks the 96-bit key up in 1,024 ternary rules held in 64 SRAMs, and returns the winning rule's index and 32-bit action eleven cycles later. It is built in ASAP7 as a hierarchy: the top `bosna_acl`, one range-encoder partition `acl_renc` and four match partitions `acl_match`.

![Routed top level, run top-7](runs/bosna_acl_route.png)

The design is not signed off. Every level has a routed database and a GDS, and the sign-off command has been run whole on each (runs match-13 and renc-6 at commit 26c2ca3, top-7 at fd38e19 on those partitions), as has flat timing across the hierarchy. The partitions' layouts are not clean, because their detailed routers do not finish: the match partition's router stood at 15,210 violations after six rounds and the encoder's at 4 after seven rounds, when both runs were stopped (runs match-14 and renc-7), so the routed partitions are still those of runs match-13 and renc-6. The top routes clean, and its post-route repair stage brings its hold misses to about -14 ps. Flat timing misses setup by 86.8 ps inside the match partition and hold by 58.9 ps on the request paths into the encoder, and the update operands meet over their two cycles. `signoff/pending` lists every open item with its figure.

The RTL is frozen at commit b9fdfdc. A change to it now needs a reason from a report, a review finding or a failing test, named in its commit, and CI runs coverage with the bench and mutants on every change.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 800 ps at SS, 5% OCV | routed, extracted, sign-off: -89.9 ps (`acl_match`), -29.8 ps (`acl_renc`), -51.1 ps (top); flat across the levels -86.8 ps | match-13 and renc-6 (26c2ca3), top-7 (fd38e19), flat on top-7 |
| Hold at FF | met | sign-off: -36.1 ps (`acl_match`), +8.0 ps (`acl_renc`), -13.4 ps (top, -10.9 ps at SS); flat -36.6 ps (-58.9 ps at SS) | match-13 and renc-6 (26c2ca3), top-7 (fd38e19), flat on top-7 |
| Throughput | 1 lookup a cycle | 1.0 | bench `workload`, sign-off of match-13 (26c2ca3) |
| Latency | at most 13 cycles | 11 | bench `latency`, sign-off of match-13 (26c2ca3) |
| Match utilization at first placement | 52% | 52.7% placed | match-14 (6099006) |
| Encoder utilization at first placement | 58% | 56.1% placed | renc-7 (6099006) |
| Top outline | 4:3, at most 236,600 um2 | 561.6 x 421.2 um, 236,546 um2 | top-7 (fd38e19) |
| Channels between partitions | at most 12 um | 10.8 um | top-7 (fd38e19) |
| SLVT share | at most 25% of cells | 2.0% (`acl_match`), 1.2% (`acl_renc`), 5.0% (top) | match-13 and renc-6 (26c2ca3), top-7 (fd38e19) |
| Match routing in M1 to M6 | routes | global route overflow 5,294, kept; 15,210 violations after six detailed rounds, stopped | match-14 (6099006) |
| Encoder routing | routes | 4 violations after seven detailed rounds, stopped; 2,441 in the routed database | renc-7 (6099006), renc-6 (26c2ca3) |
| Outlines at RTL freeze | at most 32,200, 4,480 and 236,600 um2 | 32,145 (`acl_match`), 4,468 (`acl_renc`), 236,546 (top) um2 | match-13 and renc-6 (26c2ca3), top-7 (fd38e19) |
| Static IR drop | 3% per rail (2% top grid, 1% partitions) | sign-off: 0.685% VDD (`acl_match`, 58.8 mW), 0.351% VDD (`acl_renc`, 3.4 mW), 0.95% (top grid, against its 2%); encoder at its 10.8 um grid 0.65% and match placement of run match-14 0.50%, solved outside sign-off; SRAM power from the typical view, so estimates | match-13 and renc-6 (26c2ca3), top-7 (fd38e19), renc-7 and match-14 (6099006) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 29 and 20, match 30 and 20 (29 and 19 by the top bench alone), renc 29 and 20 | mutant runs at 54f27dd |
| Line and branch coverage | 90% | 100% lines and branches at every level | `make ci` at 6a345f7 |

The run names refer to `runs/runs.rst`, where each run's commit is given.

## Late change

The rule-valid mask is specified, written and tested as patches under `eco/`, which `make eco-source` applies to a copy of the sources, so that the frozen design still builds as it was. It adds opcodes VALIDATE (4) and INVALIDATE (5), clears every bit at a core reset, and masks the match vector ahead of the priority encoder. On the patched sources the benches pass at the partition and at the top, with 100% line and branch coverage, and 30 of 30 and 20 of 20 mutants caught in the partition (29 and 20 at the top), run with `signoff/acl_match_eco.toml` and `signoff/bosna_acl_eco.toml` limited to bench, coverage and mutants. The physical ECO runs as make stages on the routed match partition (`make eco-final-acl_match`) and is not signed off: on the database of run match-13 it added 1,034 cells and moved or removed 0.07% of the frozen ones, and left 32,443 router violations and -114.7 ps of setup (run eco-1, 8e625d1).

## Size and outlines

The range tables are 64 entries deep (`RANGE_DEPTH`, 24 source and 40 destination entries), which brings the encoder nearest its 21,000-cell estimate.

| Level | Cells after synthesis | Routed cells, without fill, taps and ties | Outline (um) | Die and core area (um2) | Run |
|---|---|---|---|---|---|
| `acl_match` | 29,149 and 16 SRAMs | 31,075 | 156.7 x 205.2 | 32,145 and 32,145 | match-13 (26c2ca3) |
| `acl_renc` | 13,585 | 14,739 | 108.9 x 41.0 | 4,468 and 4,316 | renc-6 (26c2ca3) |
| `bosna_acl` | 2,459 and the action SRAM | 4,615 | 561.6 x 421.2 | 236,546 | top-6 (6bf397f) |

## Tools

The project needs the machine's EDA tools on `PATH`: OpenROAD and the OpenROAD flow scripts (`$FLOW_HOME`, with the ASAP7 platform), Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout and OpenSTA. Its sign-off is the installed `signoff` command, configured in `signoff/` for each level. The reference model and vector generator use Python 3 with its standard library only.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage at every level, the four-state reset check, the match partition through placement with its floorplan, chain and scan flush checks and their spoiled inputs, and the early sign-off of every level |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off run of each, flat timing, the targets script, the scan flush of every level, the four-state check and the update-operand proof |
| `make final-LEVEL` | One level to GDS (also `cts-`, `grt-`, `route-`, and `repair-`, the timing and slew repair on the routed database) |
| `make proof-update-hold` | The formal proof that the update operands may be timed over two cycles |
| `make eco-source` | The late change's sources: the tree copied into `build/eco/source` with the patches under `eco/` applied |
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
