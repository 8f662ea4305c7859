# Bellatrix-IQ

Bellatrix-IQ is the checkpointed out-of-order issue queue and deferred-slice buffer of a server core. It takes four renamed micro-ops a cycle into four 16-entry sub-queues, issues up to four a cycle, and parks the consumers of missed loads in a 1,024-entry SRAM buffer until the miss returns, following *Disjoint Out-of-Order Execution Processor*, sections 3.1, 3.2 and 3.5. It is one flat ASAP7 block, top module `bellatrix_iq`, at 1.05 GHz with 32 SRAM macros, memory BIST and 32 scan chains. Release 1.4 is route-18, the layout that `make` builds from the current sources.

![Floorplan of route-18](doc/layout.png)

The picture shows route-18 with its standard cells coloured by slice and unit and its macros by kind (`make picture`, from the final DEF). The scoreboard and the dispatch lanes stand in a column of their own between slices 1 and 2, under the dispatch pins. `doc/layout_layers.png` shows every metal layer of its GDS, and `doc/layout_zoom.png` a 30 x 15 um window at the middle of the south edge.

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst` (machine-readable map `doc/registers.toml`, C header `doc/bellatrix_iq_regs.h`), its place in the chip in `doc/integration.rst` (pin order of each edge in `doc/pins`), the plan reviews in `doc/design_review.rst` and the Murphi models in `doc/model_checking.rst`.

## Targets and results

**Release 1.4 (route-18): SIGNOFF PASS at commit a66b03c, and the project's own checks pass.** Sign-off run 14 ran `make signoff SIGNOFF_THREADS=10 SIGNOFF_ARGS=--record` in a clean checkout of a66b03c. It rebuilt route-18 from the committed sources (final DEF md5 7dcc8121) and passed all 29 checks of the whole sign-off in modes func, mbist and shift at the slow, typical and fast corners in 57 minutes (record `runs/signoff_14.rst`, figures `runs/signoff.csv`). The project's scan, floorplan, four-state, threshold-voltage, equivalence and hand-off view checks then passed. Sign-off run 13, on the same final DEF at d31efbc, had failed only because route-17's pin order files were still committed (`runs/signoff_13.rst`). The bench gained two cases after a66b03c (commit 7edf253), for the two mutants that survived run 14; the RTL, constraints and layout scripts are unchanged since. Sign-off run 15 then ran the release bars, `make signoff SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release` in a clean checkout of 69cc641, which rebuilt the same final DEF: **SIGNOFF PASS** with 30 checks, its figures equal to run 14's as the record check found, every drawn mutant caught, and the project's checks passed (record `runs/signoff_15.rst`). The figures below come from run 14 unless the row says otherwise; its report equals run 13's in every figure.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core_clk period (SS, 0.63 V, 100 C) | 952 ps, setup and hold met in modes func, mbist and shift | met at every mode and corner: setup +40.7 ps (SS), hold +8.5 ps (FF) | run 14 |
| Issue rate on a ready stream | at least 4.0 a cycle | 4.000 on a stream of single-cycle ops. Streams that mix latency classes lose issue slots to the broadcast booking (about 3.84 a cycle with classes 1 and 0 alternating, an estimate from a cycle model, not measured) | run 14, bench test=workload; design review row 87 |
| Dispatch to issue, ready op | at most 6 cycles | 5 | run 14, test=chains |
| Dependent single-cycle ops, same and other sub-queue | 1 and 2 cycles apart | 1 and 2 | run 14, test=chains |
| Full buffer drain | at most 270 cycles | 260 for each pattern with all ops ready at the return: one class, repeating groups of three class 2 and three class 0 ops, a random class mix. **Missed** when ops re-defer: up to 288 cycles when every op re-defers and 326 to 350 when every second op does (directed counts at 29 entries) | run 14, test=defer; specification, section Drain and re-insertion |
| Miss return to first re-inserted issue | at most 7 cycles | 5 with one miss, with two misses outstanding and with 8, 50, 60 or 200 cleared slots ahead of the oldest live op (reinsert_latency). **Missed** in two cases: 9 behind a head that is not ready at the update (10 for the port's next op), and 6 to 9 after a restore at the pins from `m - 3` on that clears the entries ahead of the oldest live op | run 14, test=defer |
| MBIST session, all 32 macros | under 12,000 cycles | 2,575, and the session passes on the routed netlist | run 14, test=mbist and gate-level simulation |
| Scan | 32 chains of at most 500 flops | 32 chains, longest 383; chain 31 holds the 68 axi_clk flops; the reset synchronizer stages, the four spare flops and the 1,024 slot checkpoint bits stay out of every chain | `make check-scan` in run 14 |
| SLVT share | at most 35% of cells | 20.6% | `make check-vt` in run 14 |
| Static IR drop | at most 2.5% on each rail | 2.24% on VDD, 1.88% on VSS, worst at the supply pins of slice 3's and slice 2's payload register files (estimate: macro power is the specification's estimate) | run 14 |
| Outline | 4:1, long side east-west, die area at most 34,505 um2 | core 366.120 x 91.530 um in a die of 368.280 x 93.690 um (34,504 um2), as fixed at RTL freeze | run 14 |
| Starting utilization | 62% | 62.5% from synthesis in the outline fixed at RTL freeze (69.9% after routing) | `make check-floorplan` in run 14 |
| Cells | about 80,000 (estimate) | 86,638 synthesized, 85,586 by sign-off's size check (buffers and ties aside) | run 14 |
| Sub-queue entries | 16 to 40 (planned 32) | 16, the value nearest the cell estimate at which the block fits the outline (run record Sub-queues at 16 entries) | trial synthesis at 16 to 20 entries |
| Global-route overflow | no limit; the layout aims at none before detailed routing | 25 tracks on 24 gcell edges at the last global route, detailed routing 0 violations | route-18 |
| Power | no limit | 228.6 mW at the typical corner on the workload run (the macros' 88 mW are the specification's estimate) | run 14 |

Earlier releases, each signed off with SIGNOFF PASS at its commit: release 1.1 (route-16, 29 entries) at 017543d, release 1.2 (route-16 with ECO 1, which wired 37 spare cells as STATUS bit 13, metal only) at e288499, and release 1.3 (route-17, 29 entries) at 4f994a2, whose starting utilization of 70.2% missed 62% within 2 points. ECO 1's patches, scripts and sign-off configuration stay in `eco/`, `flow/eco1.tcl` and `signoff/bellatrix_iq_eco1.toml`, outside the build and CI, and they run at commit 5f673ba (`eco/README.rst`). The ID register reads 0x42495110 in release 1.4 and 0x4249511D in releases 1.1 to 1.3.

## Open

- **The first re-inserted issue misses 7 cycles in two cases** (specification, sections Drain and re-insertion and Verification figures; design review rows 36, 76 and 77): behind a head that is not ready at the update, the first issue is in `m + 9` and the port's next op in `m + 10`; after a restore at the pins from `m - 3` on that clears the entries ahead of the oldest live op, it is in `m + 6` to `m + 9`. The bench prints both (`reinsert_latency_waiting_head`, `reinsert_latency_restore_late_*`), and neither is judged. reinsert_latency, 5, covers every other case with every covered op in the buffer at `ret_miss`.
- **Drains with re-deferrals** take up to 288 cycles when every op of a full pair re-defers and 326 to 350 when every second op does, against 270 (design review row 89). A register that holds a write for one cycle would remove the loss, and at 16 entries the scan chains have room for its 680 flops, but it is not built. Rotations cost about 900 cycles for 128 load and consumer pairs (an estimate, not measured), and the returned miss's own dependents in the overlapping-miss case first issue 9 cycles after its `ret_miss`.
- **Mixed-class streams and a passed op.** The broadcast booking costs issue slots on a ready stream that mixes latency classes, more at 16 entries than at 29, and it lets younger ready ops of higher classes pass a ready class 0 op for as long as they keep coming (design review rows 87 and 88). Both come from a cycle model of the specification's rules; no bench case measures them.
- **Slot checkpoint bits out of scan.** The 1,024 checkpoint bits are plain flops, so scan does not test them or the logic that loads them. The chains would have room for them at 16 entries (row 90).
- **Margins.** Setup slack is +40.7 ps at the slow corner and hold +8.5 ps at the fast one. The hand-off timing model, timed from the flow's own extraction, gives a minimum period of 920.4 ps, 31.6 ps under the clock, which is 9.1 ps less margin than sign-off's slack check finds; the gap was not traced (integration notes, section Hand-off views). Global route ends with 25 tracks over, 22 of them on M2, where the router still finds free tracks (run record Sub-queues at 16 entries).
- **Registers.** A COUNTER_CLEAR also clears drops that came after the last STATUS read (design review row 59), and releases 1.1 to 1.3 read the same ID.
- **Static drop against the block's own share.** The integration notes give the block 1.5% of the 2.5% budget; route-18 drops 2.24% on VDD, 1.88% on VSS, worst at the supply pins of slice 3's and slice 2's payload register files. No sign-off check holds the 1.5% share.
- **Not tested or only specified**: the close-miss case of reinsert_latency; a pin fall inside an edge's setup window in the AXI slave, which no RTL simulation makes (design review row 79); in `test=redefer`, that a rotated op broadcasts nothing and the exact cycles of second trips. The Murphi pipeline model restores only in one program, sends no new path after a restore, and looks up sources a cycle earlier than the specification, and no model covers the slot checkpoint bits.
- **Weaknesses of the project's own checks.** `make check-registers` compares all 13 fields of the register map by bits and access, six by name and two by value, and lists 8 items as skipped. The SPEF check knows a clock buffer by its inputs. `make check-views` needs `make equiv` and `make check-xprop-netlist` to have run on the same build.
- **Pin order.** The pins move with every netlist and floorplan, and every pin order file changed from release 1.3, so the neighbours must take the pin files of the same run as the abstract.
- **Estimates.** The SRAM macros have typical-only timing views (derated by 10%) and an estimated power, so paths through them, power and the drop at their pins are estimates.

## Tests

```
make ci
```

runs what CI runs: the design, bench, coverage and mutant checks of sign-off, the register map, the four-state simulation, the flow at full size through detailed routing, sign-off's early checks on the placed layout, its placement, macro, grid, routing and slack checks on the routed one, the equivalence of the last netlist with the RTL, and the project's scan, floorplan and threshold-voltage checks. Independent steps run side by side, and the long sign-off runs go as disjoint groups, each with its own output folder. A step that fails is allowed only where `signoff/pending` lists it, and it lists none. CI run ci-16 at dce2cb6 passed all 18 steps in 15.2 minutes with an empty home folder, and its mutant check caught all 30 drawn mutants and all 20 in control logic (runs record, section CI time). The project's checks of the layout (scan, floorplan, threshold voltage, the netlist's four-state simulation and equivalence) read the final DEF, or the file that `LAYOUT=` names, and fail when it is missing. In CI they read the DEF of the last flow stage that passed. `make help` lists the single steps, `make model` runs the Murphi models, and `make signoff` rebuilds the layout from a clean checkout and runs every sign-off check on it and the project's own (`make signoff SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, and `SIGNOFF_THREADS` sets the sign-off run's cores).

## Tools

- `signoff`, the installed sign-off command, which is the project's sign-off; only its SIGNOFF PASS is signed off
- OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`)
- the synthesis, place-and-route, simulation and equivalence tools listed in `tools/README.rst`, with their versions and the step each one runs
- Verilator, Yosys, OpenROAD and KLayout
- Rumur, for the Murphi models that `make model` runs outside CI (Debian package `rumur`)

The block is flat, so timing across a hierarchy of hardened blocks does not apply to it.
