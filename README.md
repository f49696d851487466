# Bosna-ACL

Bosna-ACL is the ingress range-matching classifier of one 800GbE port pipeline of a router line card. It takes one IPv4 five-tuple lookup on every cycle of a 1.25 GHz clock, encodes the two port numbers against programmable range tables, looks the 96-bit key up in 1,024 ternary rules held in 64 SRAMs, and returns the winning rule's index and 32-bit action eleven cycles later. It is built in ASAP7 as a hierarchy: the top `bosna_acl`, one range-encoder partition `acl_renc` and four match partitions `acl_match`.

![Routed top level, run top-8](runs/bosna_acl_route.png)

The design is not signed off. The range encoder is: its sign-off gives SIGNOFF PASS, 27 checks passed (run renc-8, at commit 932250c). The match partition's SRAMs now stand with the middle strip between columns 1 and 2 and the rows in pairs that put their read pins side by side (plan, Match partition). Its detailed router came down from 18,522 violations to 342, its DRC markers from 2,005 to 65 and its shorts from 699 to 48 (runs match-13 and match-15), but it still misses setup by 87.4 ps and hold by 63.1 ps, and its port registers stand up to 67 ps from the registers' mean against 40 ps. The top was rebuilt at its new outline, 515.8 by 386.6 um, on these two partitions and routes clean (run top-8). `signoff/pending` lists every open item with its figure and cause.

The RTL is frozen at commit b9fdfdc. A change to it now needs a reason from a report, a review finding or a failing test, named in its commit, and CI runs coverage with the bench and mutants on every change. Since the freeze, only a comment in `rtl/acl_match.sv` has changed, after the review of the new arrangement.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 800 ps at SS, 5% OCV | routed, extracted, sign-off: -87.4 ps (`acl_match`), +5.3 ps (`acl_renc`), -8.4 ps (top); flat across the levels -79.4 ps (encoder key into the match key register) | match-15 (403cad1), renc-8 (932250c), top-8 (e041d46), flat on top-8 |
| Hold at FF | met | sign-off: -63.1 ps (`acl_match`, -62.5 ps at SS), +9.2 ps (`acl_renc`), -19.5 ps (top, -11.6 ps at SS); flat -62.6 ps inside the match partitions (-77.2 ps at SS, -103.4 ps in mode shift, on the request into the encoder) | match-15 (403cad1), renc-8 (932250c), top-8 (e041d46), flat on top-8 |
| Throughput | 1 lookup a cycle | 1.0 | bench `workload`, sign-off of match-15 (403cad1) |
| Latency | at most 13 cycles | 11 | bench `latency`, sign-off of match-15 (403cad1) |
| Match utilization at first placement | 52% | 53.7% placed | match-15 (403cad1) |
| Encoder utilization at first placement | 58% | 56.1% placed | renc-8 (932250c) |
| Top outline | 4:3, at most 236,600 um2 | 515.8 x 386.6 um, 199,432 um2 | top-8 (e041d46) |
| Channels between partitions | at most 12 um | 10.8 um | top-8 (e041d46) |
| SLVT share | at most 25% of cells | 0.6% (`acl_match`), 1.2% (`acl_renc`), 5.7% (top) | match-15 (403cad1), renc-8 (932250c), top-8 (e041d46) |
| Match routing in M1 to M6 | routes | global route overflow 716, kept; 342 router violations in the database after 12 detailed rounds, DRC 65 markers in 5 rules, 48 shorts | match-15 (403cad1) |
| Encoder routing | routes | 0 router violations after 10 detailed rounds, DRC and LVS clean | renc-8 (932250c) |
| Outlines at RTL freeze | at most 32,200, 4,480 and 236,600 um2 | 32,148 (`acl_match`), 4,468 (`acl_renc`), 199,432 (top) um2 | match-15 (403cad1), renc-8 (932250c), top-8 (e041d46) |
| Static IR drop | 3% per rail (2% top grid, 1% partitions) | sign-off: 0.343% VDD (`acl_match`, 58.9 mW), 0.642% VDD (`acl_renc`, 3.4 mW), 0.92% (top grid, against its 2%); SRAM power from the typical view, so estimates | match-15 (403cad1), renc-8 (932250c), top-8 (e041d46) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 29 and 20, match 30 and 20 (29 and 19 by the top bench alone), renc 29 and 20 | mutant runs at 54f27dd |
| Line and branch coverage | 90% | 100% lines and branches at every level | `make ci` at 6a345f7 |

The run names refer to `runs/runs.rst`, where each run's commit is given.

## Late change

The rule-valid mask is specified, written and tested as patches under `eco/`, which `make eco-source` applies to a copy of the sources, so that the frozen design still builds as it was. It adds opcodes VALIDATE (4) and INVALIDATE (5), clears every bit at a core reset, and masks the match vector ahead of the priority encoder. On the patched sources the benches pass at the partition and at the top, with 100% line and branch coverage, and 30 of 30 and 20 of 20 mutants caught in the partition (29 and 20 at the top), run with `signoff/acl_match_eco.toml` and `signoff/bosna_acl_eco.toml` limited to bench, coverage and mutants. The physical ECO runs as make stages on the routed match partition (`make eco-final-acl_match`) and is not signed off: on the database of run match-15 it added 1,020 cells and moved or removed 0.03% of the frozen ones, kept outline and pins, and left 11,474 router violations, -154.4 ps of setup and -98.4 ps of hold, most of the hold being the frozen database's own (run eco-2, 403cad1). The top on the four ECO instances is the frozen top's database with its GDS merged again (`make eco-final-bosna_acl`), and `make handoff` writes the hand-off views of every level and variant.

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
| `make signoff` | Every level from a clean checkout to GDS, the sign-off run of each, flat timing, the targets script, the scan flush of every level, the four-state check and the update-operand proof |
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
