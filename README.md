# Bosna-ACL

Bosna-ACL is the ingress range-matching classifier of one 800GbE port pipeline of a router line card. It takes one IPv4 five-tuple lookup on every cycle of a 1.25 GHz clock, encodes the two port numbers against programmable range tables, looks the 96-bit key up in 1,024 ternary rules held in 64 SRAMs, and returns the winning rule's index and 32-bit action eleven cycles later. It is built in ASAP7 as a hierarchy: the top `bosna_acl`, one range-encoder partition `acl_renc` and four match partitions `acl_match`.

![Routed top level, run top-6](runs/bosna_acl_route.png)

The design is not signed off. Every level has a routed database and a GDS, and the sign-off command has been run whole on each (runs match-13 and renc-6 at commit 26c2ca3, top-6 at 6bf397f), as has flat timing across the hierarchy. The partitions' layouts are not clean yet, because the detailed router is stopped early: about 18,600 router violations remain in the match partition and 2,400 in the encoder, while the top routes clean. Timing misses at every level, worst in flat timing of the whole hierarchy, where the top's register tree, delayed by about 865 ps to meet the match partitions' clock latency, leaves the cross-boundary paths 145 ps short. `signoff/pending` lists every open item with its figure.

The RTL is frozen at commit b9fdfdc. A change to it now needs a reason from a report, a review finding or a failing test, named in its commit, and CI runs coverage with the bench and mutants on every change.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 800 ps at SS, 5% OCV | routed, extracted, sign-off: -89.9 ps (`acl_match`), -29.8 ps (`acl_renc`), -45.6 ps (top); flat across the levels -145.4 ps | match-13 and renc-6 (26c2ca3), top-6 (6bf397f) |
| Hold at FF | met | sign-off: -36.1 ps (`acl_match`), +8.0 ps (`acl_renc`), -46.9 ps (top, -67.0 ps at SS); flat -47.6 ps | match-13 and renc-6 (26c2ca3), top-6 (6bf397f) |
| Throughput | 1 lookup a cycle | 1.0 | bench `workload`, sign-off of match-13 (26c2ca3) |
| Latency | at most 13 cycles | 11 | bench `latency`, sign-off of match-13 (26c2ca3) |
| Match utilization at first placement | 52% | 53.5% placed, 57.2% routed | match-12 (89eec30), match-13 (26c2ca3) |
| Encoder utilization at first placement | 58% | 56.1% placed, 60.7% routed | renc-5 (89eec30), renc-6 (26c2ca3) |
| Top outline | 4:3 | 561.6 x 421.2 um | top-6 (6bf397f) |
| Channels between partitions | at most 12 um | 10.8 um | top-6 (6bf397f) |
| SLVT share | at most 25% of cells | 2.0% (`acl_match`), 1.2% (`acl_renc`), 6.5% (top) | match-13 and renc-6 (26c2ca3), top-6 (6bf397f) |
| Match routing in M1 to M6 | routes | global route overflow 6,062, kept; 18,648 violations after two detailed rounds | match-13 (26c2ca3) |
| Static IR drop | 3% per rail (2% top grid, 1% partitions) | sign-off: 0.685% VDD (`acl_match`, 58.8 mW), 0.351% VDD (`acl_renc`, 3.4 mW), 1.03% VSS (top grid, against its 2%); SRAM power from the typical view, so estimates | match-13 and renc-6 (26c2ca3), top-6 (6bf397f) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 29 and 20, match 30 and 20 (29 and 19 by the top bench alone), renc 29 and 20 | mutant runs at 54f27dd |
| Line and branch coverage | 90% | 100% lines and branches at every level | `make ci` at 6a345f7 |

The run names refer to `runs/runs.rst`, where each run's commit is given.

## Size and outlines

The range tables are 64 entries deep (`RANGE_DEPTH`, 24 source and 40 destination entries), which brings the encoder nearest its 21,000-cell estimate.

| Level | Cells after synthesis | Routed cells, without fill, taps and ties | Outline (um) | Die and core area (um2) | Run |
|---|---|---|---|---|---|
| `acl_match` | 29,149 and 16 SRAMs | 31,075 | 156.7 x 205.2 | 32,145 and 32,145 | match-13 (26c2ca3) |
| `acl_renc` | 13,585 | 14,739 | 108.9 x 41.0 | 4,468 and 4,316 | renc-6 (26c2ca3) |
| `bosna_acl` | 2,459 and the action SRAM | 4,615 | 561.6 x 421.2 | 236,546 | top-6 (6bf397f) |

## Tools

The project needs the machine's EDA tools on `PATH`: OpenROAD and the OpenROAD flow scripts (`$FLOW_HOME`, with the ASAP7 platform), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and OpenSTA. Its sign-off is the installed `signoff` command, configured in `signoff/` for each level. The reference model and vector generator use Python 3 with its standard library only.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage at every level, the four-state reset check, the match partition through placement with its floorplan, chain and scan flush checks and their spoiled inputs, and the early sign-off of every level |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off run of each, flat timing, the targets script, the scan flush of every level and the four-state check |
| `make final-LEVEL` | One level to GDS (also `cts-`, `grt-`, `route-`) |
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
