# Bosna-ACL

Bosna-ACL is the ingress range-matching classifier of one 800GbE port pipeline of a router line card. It takes one IPv4 five-tuple lookup on every cycle of a 1.25 GHz clock, encodes the two port numbers against programmable range tables, looks the 96-bit key up in 1,024 ternary rules held in 64 SRAMs, and returns the winning rule's index and 32-bit action eleven cycles later. It is built in ASAP7 as a hierarchy: the top `bosna_acl`, one range-encoder partition `acl_renc` and four match partitions `acl_match`.

![Routed top level, run top-11 (f6bfc9e)](runs/bosna_acl_route.png)

The design is not signed off. The range encoder gives SIGNOFF PASS with 27 checks at line rate (run renc-14, f6bfc9e): 5.29 mW, 0.853% drop on VDD against its 1% share, setup +1.4 ps at SS and hold +9.1 ps at FF. Its grid has eleven M5 straps 10.08 um apart, its gated clock nets keep the default spacing, which took its detailed route from over five hours to 12 minutes, and its final stage swaps 19 cells of the configuration read-back to SLVT. The match partition, rebuilt again from an empty build folder (run match-25, flow of f84f66b with the sign-off configuration of 50f36ab, which repeats match-24 through the route), gives SIGNOFF OPEN with 26 checks passed: every failure is on the pending list, and power and IR at line rate pass (59.7 mW, 0.877% on VSS). Its DRC, LVS, clock and port-register checks pass (port registers within 12.8 ps of their mean at SS, 17.4 ps at FF, against 40 ps). Setup misses by 58.6 ps at SS on 73 write registers of slice 5, because the insert-path signal from the engine is buffered 150 um up the middle strip and back down to them, which the extracted wires make 57.7 ps slower than the global route's estimate. Hold misses by 0.55 ps at FF on 2 SRAM address pins, 22 pins exceed the slew limit, and the router leaves 2 M4 markers at column 1's SRAM pin edge. The routed repair, which would mend the slew, made the setup miss worse once its buffer was routed, so the flow dropped it. The top has been built again on these partitions with the mended core-reset handshake (run top-11, f6bfc9e). It routes with no violation. Its sign-off passes equivalence, crossings, clocks, electrical, routing, LVS, power and IR (1.23% on VSS at line rate against the top grid's 2%), and misses setup by 5.8 ps at SS (`u_match1` to `u_bridge.upd_start[3]`) and hold by 8.0 ps at FF on the request paths into the encoder, as in run top-10. Its DRC passes on the 406 of 2,028 windows that the deck drew, and the levels check stays open while the match partition is. Flat timing across the levels misses setup by 65.2 ps at SS on the request into the encoder's registers, which the top passes on the encoder's views, and hold by 6.0 ps at FF on a result output (run top-11). Flat, the request budget counts from the mean of every register in the hierarchy, 48.1 ps later than the mean of the top's own registers that the top's sign-off sees, and the encoder's timing view leaves out the 5% derates inside the encoder, about 18 ps on these paths (run top-11, f6bfc9e, read again at 521a49d; `runs/top-11.rst`). The late change's ECO has no signed-off run yet. `signoff/pending` lists every open item with its figure and cause, and `runs/` holds each run's record.

A `make signoff` from an empty build folder at one commit has not yet run to its end. Runs match-24 and match-25 built and signed off the match partition in about five hours. The encoder now takes about 40 minutes from synthesis to sign-off, and the top about an hour to its final stage.

The RTL is frozen at commit b9fdfdc. A change to it now needs a reason from a report, a review finding or a failing test, named in its commit, and CI runs coverage with the bench and mutants on every change. Since the freeze, a comment in `rtl/acl_match.sv` has changed, and the core-reset flag between the top's bridge and APB slave, after the `core_reset` and `apb_reset` bench runs failed on it (design review H-1 to H-3). The new handshake is in the bench, mutant, coverage, four-state and early checks at every level, and in the top's layout of run top-11.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 800 ps at SS, 5% OCV | routed, extracted, sign-off: -58.6 ps (`acl_match`), +1.4 ps (`acl_renc`), -5.8 ps (top); flat across the levels -65.2 ps (request into the encoder's registers) | match-24 (8be7c48), renc-14 (f6bfc9e), top-11 (f6bfc9e), flat on top-11 (f6bfc9e) |
| Hold at FF | met | sign-off: -0.55 ps (`acl_match`, 2 SRAM address pins, +2.4 ps at TT), +9.1 ps (`acl_renc`), -8.0 ps (top, met at TT, on the request into the encoder); flat -6.0 ps (a result output), met at SS and in mode shift | match-24 (8be7c48), renc-14 (f6bfc9e), top-11 (f6bfc9e), flat on top-11 (f6bfc9e) |
| Throughput | 1 lookup a cycle | 1.0 | bench `workload`, sign-off of match-18 (aee2ecd) |
| Latency | at most 13 cycles | 11 | bench `latency`, sign-off of match-18 (aee2ecd) |
| Match utilization at first placement | 52% | 53.7% placed | match-15 (403cad1) |
| Encoder utilization at first placement | 58% | 56.1% placed | renc-8 (932250c) |
| Top outline | 4:3, at most 236,600 um2 | 515.8 x 386.6 um, 199,432 um2 | top-8 (e041d46) |
| Channels between partitions | at most 12 um | 10.8 um | top-8 (e041d46) |
| SLVT share | at most 25% of cells | 0.6% (`acl_match`), 1.2% (`acl_renc`, 171 of 14,642 cells), 5.7% (top) | match-15 (403cad1), renc-14 (f6bfc9e), top-8 (e041d46) |
| Match routing in M1 to M6 | routes | global route overflow 86, kept; 2 router markers after 30 rounds, M4 spacing and end of line at column 1's SRAM pin edge; DRC and LVS clean in sign-off; the routed repair was dropped | match-24 (8be7c48) |
| Encoder routing | routes | 0 router violations after round 5 of the detailed route (12 minutes), DRC and LVS clean | renc-14 (7d2daac) |
| Outlines at RTL freeze | at most 32,200, 4,480 and 236,600 um2 | 32,148 (`acl_match`), 4,468 (`acl_renc`), 199,432 (top) um2 | match-15 (403cad1), renc-8 (932250c), top-8 (e041d46) |
| Static IR drop | 3% per rail (2% top grid, 1% partitions) | sign-off at line rate: 0.877% VSS (`acl_match`, 59.7 mW), 0.930% VSS (`acl_match` with the ECO, 59.7 mW), 0.853% VDD (`acl_renc`, 5.29 mW); top grid 1.23% VSS at line rate (0.93% VDD); SRAM power from the typical view, so the match and top figures are estimates | match-25 (f84f66b, sign-off configuration of 50f36ab), eco-6 (f41ac0d), renc-14 (f6bfc9e), top-11 (f6bfc9e) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 29 and 20, match 30 and 20 (29 and 19 by the top bench alone), renc 29 and 20 | bench, coverage and mutant runs at 50f36ab |
| Line and branch coverage | 90% | 100% lines and branches at every level | bench, coverage and mutant runs at 50f36ab |

The run names refer to `runs/runs.rst`, where each run's commit is given.

## Late change

The rule-valid mask is specified, written and tested as patches under `eco/`, which `make eco-source` applies to a copy of the sources, so that the frozen design still builds as it was. It adds opcodes VALIDATE (4) and INVALIDATE (5), clears every bit at a core reset, and masks the match vector ahead of the priority encoder. On the patched sources the benches pass at the partition and at the top, with 100% line and branch coverage, and 30 of 30 and 20 of 20 mutants caught in the partition (29 and 20 at the top), run with `signoff/acl_match_eco.toml` and `signoff/bosna_acl_eco.toml` limited to bench, coverage and mutants. The physical ECO runs as make stages on the routed match partition (`make eco-final-acl_match`, sign-off with `make eco-signoff-acl_match`) and is not signed off. On the final database of run match-25 it kept outline and pins and moved or removed 0.07% of the frozen cells, and its route ended with 10 router markers after 30 rounds (run eco-6, 50f36ab to f41ac0d). Its power and drop at line rate pass, 59.7 mW and 0.930% on VSS at the same clock buffer as the frozen partition (estimates, since the SRAM power comes from the typical view). The inserted mask registers clock up to 180 ps after the partition's mean, so setup misses by 203.7 ps at SS and hold by 112.2 ps at SS and 96.0 ps at FF, 80 pins exceed the slew limit, and three M3 shorts to VDD stand beside the mask logic. The routed repair's 489 hold buffers left its router at 3,180 violations, so the flow dropped it. The earlier runs eco-2 to eco-5 are recorded in `runs/`. The top on the four ECO instances is the frozen top's database with its GDS merged again (`make eco-final-bosna_acl`). On run top-11 with eco-6's partitions its sign-off (521a49d, recorded) passes equivalence, crossings, clocks, routing, LVS, DRC (on the 406 of 2,028 windows drawn), IR (1.23% on VSS at line rate), power (252.0 mW), bench, coverage and mutants, and ends in SIGNOFF OPEN with 26 checks passed: setup misses by 119.3 ps at SS on the update busy flag into the bridge, hold by 8.0 ps at FF as in the frozen top, and the top's repeater for `upd_op[0]` breaks the slew and capacitance limits, because the ECO partition puts a large inverter on that pin (38.9 fF against 1.1). Flat timing of this hierarchy (on the folders of its first whole sign-off run, 3192c92) misses setup by 270.4 ps at SS behind that repeater and hold by 36.5 ps at FF at a mask register inside a match instance (`runs/eco-6.rst`). `make handoff` writes the hand-off views of every level and variant.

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
