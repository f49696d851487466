# Bosna-ACL

Bosna-ACL is the ingress range-matching classifier of one 800GbE port pipeline of a router line card. It takes one IPv4 five-tuple lookup on every cycle of a 1.25 GHz clock, encodes the two port numbers against programmable range tables, looks the 96-bit key up in 1,024 ternary rules held in 64 SRAMs, and returns the winning rule's index and 32-bit action eleven cycles later. It is built in ASAP7 as a hierarchy: the top `bosna_acl`, one range-encoder partition `acl_renc` and four match partitions `acl_match`.

![Placed top level, run top-2](runs/bosna_acl_place.png)

The design is not signed off. Both partitions now have a first routed database and GDS with the detailed router stopped early, and each has been through the sign-off command whole (runs match-11 and renc-4). Neither layout is clean yet: about 16,400 router violations remain in the match partition and 11,300 in the encoder. The top has been routed only in a trial on interim partition views (run top-4), and has no sign-off run yet. `signoff/pending` lists every open item with its figure.

The RTL is frozen at commit b9fdfdc. A change to it now needs a reason from a report, a review finding or a failing test, named in its commit, and CI runs coverage with the bench and mutants on every change.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 800 ps at SS, 5% OCV | routed, extracted, sign-off: -82.8 ps (`acl_match`), -23.2 ps (`acl_renc`); top trial on interim views: -53.4 ps, estimate | match-11 (a9f033c), renc-4 (05f2f35), top-4 |
| Throughput | 1 lookup a cycle | 1.0 | bench `workload`, `make ci` at 99cb1df |
| Latency | at most 13 cycles | 11 | bench `latency`, `make ci` at 99cb1df |
| Match utilization at first placement | 52% | 52.0% before placement, 53.5% after | match-6 (534b701) |
| Encoder utilization at first placement | 58% | 52.3% placed, 55.9% routed (outside the 3-point window at placement) | renc-4 (05f2f35) |
| Top outline | 4:3 | 561.6 x 421.2 um | top-2 (99cb1df) |
| Channels between partitions | at most 12 um | 10.8 um | top-2 (99cb1df) |
| SLVT share | at most 25% of cells | 0% (`acl_match`), 0% (`acl_renc`), 0.1% (top) | match-6 (534b701), renc-2 and top-2 (99cb1df) |
| Match routing in M1 to M6 | routes | global route overflow 6,107, kept; 16,433 violations after two detailed rounds | match-11 (a9f033c) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 29 and 20, match 30 and 20 (29 and 19 by the top bench alone), renc 29 and 20 | mutant runs at 54f27dd |
| Line and branch coverage | 90% | 100% lines and branches at every level | `make ci` at 6a345f7 |
| Static IR drop | 3% per rail (2% top grid, 1% partitions) | sign-off: 1.009% VDD (`acl_match`, 58.7 mW), 0.30% VSS (`acl_renc`, 3.4 mW); top grid estimate 1.22% (top-3), 0.40% in the trial of top-4; SRAM power from the typical view, so estimates | match-11, renc-4, top-3, top-4 |
| Hold at FF | met | routed, extracted, sign-off: -43.6 ps (`acl_match`), +7.6 ps (`acl_renc`) | match-11 (a9f033c), renc-4 (05f2f35) |

Results are at placement with ideal clocks unless the table says otherwise. The run names refer to `runs/runs.rst`.

## Size and outlines

The range tables are 64 entries deep (`RANGE_DEPTH`, 24 source and 40 destination entries), which brings the encoder nearest its 21,000-cell estimate.

| Level | Cells after synthesis | Cells after placement, without taps and ties | Outline (um) | Run |
|---|---|---|---|---|
| `acl_match` | 29,149 and 16 SRAMs | 29,097 | 156.7 x 205.2 | match-6 (534b701) |
| `acl_renc` | 13,585 | 13,458 | 110.6 x 43.2 | renc-4 |
| `bosna_acl` | 2,459 and the action SRAM | 3,281 | 561.6 x 421.2 | top-2 |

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
