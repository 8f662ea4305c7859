# Bellatrix-IQ

Bellatrix-IQ is the checkpointed out-of-order issue queue and deferred-slice buffer of a server core. It takes four renamed micro-ops a cycle into four 29-entry sub-queues, issues up to four a cycle, and parks the consumers of missed loads in a 1,024-entry SRAM buffer until the miss returns, following *Disjoint Out-of-Order Execution Processor*, sections 3.1, 3.2 and 3.5. It is one flat ASAP7 block, top module `bellatrix_iq`, at 1.05 GHz with 32 SRAM macros, memory BIST and 32 scan chains.

![Floorplan of route-14](doc/layout.png)

The picture shows route-14, the layout that `make` builds, with its standard cells coloured by slice and unit and its macros by kind (`make picture`, from the final DEF). `doc/layout_layers.png` shows every metal layer of its GDS, and `doc/layout_zoom.png` a 30 x 15 um window at the middle of the south edge.

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst` (machine-readable map `doc/registers.toml`, C header `doc/bellatrix_iq_regs.h`), its place in the chip in `doc/integration.rst` (pin order of each edge in `doc/pins`), the plan reviews in `doc/design_review.rst` and the Murphi models in `doc/model_checking.rst`.

## Targets and results

**Release 1.0: SIGNOFF PASS on route-14 at commit deeb2f4.** Sign-off run 4 ran `make signoff SIGNOFF_ARGS=--record` in a clean checkout of deeb2f4. It rebuilt the layout from the committed sources (final DEF md5 e7ad7802), passed all 29 checks of the whole sign-off in modes func, mbist and shift at the slow, typical and fast corners, and then the project's own scan, four-state, threshold-voltage, floorplan, equivalence and hand-off view checks (record `runs/signoff_4.rst`, figures `runs/signoff.csv`). The figures below come from that run unless the row says otherwise. The commits after deeb2f4 change no RTL, constraint or layout script: they add the every-pair case of deferrals beyond the reservations to the bench, split CI into parallel groups, drop the reserved STATUS bit from the register map's header, and bring the documents and records up to date. The hand-off views come from `make views` (section Hand-off views of `doc/integration.rst`).

| Target | Specification | Result | Run, commit |
| --- | --- | --- | --- |
| core_clk period (SS, 0.63 V, 100 C) | 952 ps, setup and hold met in modes func, mbist and shift | met at every mode and corner: setup +36.8 ps (SS), hold +5.8 ps (FF) | run 4 |
| Issue rate on a ready stream | at least 4.0 a cycle | 4.000 | run 4, bench test=workload |
| Dispatch to issue, ready op | at most 6 cycles | 5 | run 4, test=chains |
| Dependent single-cycle ops, same and other sub-queue | 1 and 2 cycles apart | 1 and 2 | run 4, test=chains |
| Full buffer drain, all ops ready at the return | at most 270 cycles | 260 for each pattern: one class, repeating groups of three class 2 and three class 0 ops, a random class mix (344 and 271 on the RTL of the freeze) | run 4, test=defer |
| Miss return to first re-inserted issue | at most 7 cycles | 5 with one miss and with two misses outstanding (110 on the RTL of the freeze); the returned miss's own dependents from cycle 9 when the later miss returns first | run 4, test=defer |
| MBIST session, all 32 macros | under 12,000 cycles | 2,575, and the session passes on the routed netlist | run 4, test=mbist and gate-level simulation |
| Scan | 32 chains of at most 500 flops | 32 chains, longest 472; chain 31 holds the 68 axi_clk flops; the reset synchronizer stages and the four spare flops stay out of every chain | `make check-scan` on route-14 |
| SLVT share | at most 35% of cells | 22.2% | `make check-vt` on route-14 |
| Static IR drop | at most 2.5% on each rail | 2.19% on VDD, 1.84% on VSS (estimate: macro power is the specification's estimate) | run 4 |
| Outline | 4:1, long side east-west, die area at most 34,505 um2 | core 366.120 x 91.530 um in a die of 368.280 x 93.690 um (34,504 um2), as fixed at RTL freeze | run 4 |
| Cells | planned 160,000, at most 1.5 times that | 78,019 synthesized (sign-off's count), 98,137 routed without taps and fill | run 4; `make check-vt` |
| Global-route overflow | no limit; the layout aims at none before detailed routing | 2 tracks of overflow (from 3,518 on route-13); detailed routing 0 violations | route-14, run record Route-14 |
| Power | no limit | 232 mW at the typical corner (144 mW in the standard cells, 88 mW the macros' estimate) | run 4 |

## Closed and open

Closed since sign-off run 3 (route-10):

- **The three review cases without a test** (design review rows 19 to 21). Case 6, the mixed-latency drain, failed on the RTL of the freeze (344 cycles for groups of three class 2 and three class 0 ops, 271 for a random mix): a re-inserted op now books the first free grant-bus cycle up to `s + 3` instead of waiting for its own, and every pattern drains in 260. Case 5, two misses outstanding with the later one returning first, failed (the first re-inserted issue came 110 cycles after `ret_miss`, when the other miss returned): a re-inserted op whose source is still poisoned issues poisoned, reserves a slot and goes round again, and the first re-inserted issue now comes in cycle 5. Case 4, credits across an MBIST session, already held (at most `ENTRIES` ops kept, exactly `ENTRIES` credits back), with no change.
- **A second review of the changed specification** (rows 33 to 49). Its one high finding, a deadlock when `CONTROL.defer_disable` is set during a drain, is fixed in the RTL (the bit now holds only sub-queue entries). The deadlock of a producer re-deferred behind its own consumer (row 25) is fixed by rotating a head that waited four cycles. The rest changed the specification and interface.
- **The pipeline Murphi model** now runs two outstanding misses, returning in either order, with re-deferral and rotation (456,078 states, `make model` in 3.5 minutes at 2 threads). With rotation switched off it finds that deadlock.
- **Mutant survivors of run 3.** STATUS bit 13 is reserved and reads 0, because it could never read 0 and so told a reader nothing. The bank pair's full flag is specified for deferrals beyond the reservations (written while the pair has room, else dropped and not counted, never overwriting a live slot), and `test=redefer` checks it on every pair. In run 4 that case filled pair 3 only, and the mutant that drops the full flag of slice 1's bank pair survived; a run of sign-off's bench and mutants checks at commit 280dca6 (output folder mut) catches it, with 50 of 50 drawn mutants caught. The re-insertion look-up keeps only the copy of the port's own grant bus, the one case that decides an outcome at the ports (a consumer five places behind a re-inserted class 2 op); the other copies were removed.
- **Hold buffers at the tree stage**, 8,049 in route-13 (5,204 on scan shift paths), are 3,512 in route-14, after the chains are stitched again in clock-tree order (`make hold-classes`; the port class, 2,933, is the largest now and comes from the specification's minimum input delays).
- **Spare cells**, one group a slice (four INVx2, two NAND2x1, two NOR2x1, two AO22x1 and an SDFHx1, tied low, named `spare_*`), with no new structure item.
- **Global-route overflow** from 3,518 tracks to 2 (capacities of M4 to M7 and two soft placement blockages, each with its reason in the settings).
- **Hand-off views**: `make views` and `make check-views` pass on route-14 (timing models one corner a session, abstract, SPEF, SDC a mode), the pin order files are rebuilt from its DEF, and the MBIST register map has one machine-readable source.
- **CI** took 40 to 45 minutes. Its steps now start as their inputs are done and its long sign-off runs go as groups side by side, and ci-5 passed all 18 steps in 15.8 minutes at commit 4c838ce (runs record, CI time).

Open, each with its figure:

- **Global-route overflow of 2 tracks.** Route-14 starts detailed routing with 2 tracks of overflow on M2 under the corners of slice 1's stacks, with free tracks left (detailed routing then ends with no violation). Twelve trials on its netlist (run record Global-route overflow after route-14) moved the overflow between 1 and 21 tracks and none is kept. Its cause is the crowding of slice 1, whose sub-queue column the scoreboard and dispatch lanes take, and the crossbar's east-west wires on the bands above and below the stacks. The fix that the trials point to, a column for the scoreboard and the dispatch lanes between slices 1 and 2 with the dispatch pins above it, changes the floorplan of the specification and was not made.
- **Static drop against the block's own share.** The integration notes give the block 1.5% of the 2.5% budget; route-14 drops 2.19% on VDD and 1.84% on VSS, worst at the supply pins of the payload register files (standard cells 1.82%). Extra M7 straps over the register files made VDD worse (2.29%) and were not kept. No sign-off check holds the 1.5% share; the locked limit is 2.5%.
- **The returned miss's own dependents** in the overlapping-miss case first issue 9 cycles after its `ret_miss`, behind the four dependents of the outstanding miss in each bank pair that go round first. The figure that the goal reads, the first re-inserted issue, is 5.
- **Drains with re-deferrals.** A full pair whose ops all re-defer drains in 260 to 288 cycles, and one in which every second op re-defers in 326 to 350 (specification, stated worst cases, from a scratch simulation rather than the bench). Rotations cost time when consumers stand right behind re-inserted loads (about 900 cycles estimated for 128 load and consumer pairs, not measured).
- **Not tested or only specified**: design review rows 33, 35, 37 and 43; in `test=redefer`, that a rotated op broadcasts nothing, the exact cycles of second trips, and the hold of poisoned sub-queue ops while the free count is below 0. The Murphi pipeline model restores only in one program, sends no new path after a restore, and looks up sources a cycle earlier than the specification (`doc/model_checking.rst`).
- **Weaknesses of the project's own checks.** `make check-registers` holds the register map to the interface document's register table field by field, but only where the table names a field or gives its value. It compares all 13 fields by bits and access, six by name and two by value, and lists 8 items as skipped: seven fields that the table describes without a name (the four STATUS fields, ID's code, the COUNTER_CLEAR bit and the MBIST start bit) and MBIST_FAIL_MAP, whose bits the table gives as "bit i". The SPEF check accepts a net with one connection and no wire only as an unused input port (223 on route-14, 180 dispatch bits and 43 AXI4-Lite bits) or as an unloaded output of a cell that is neither a clock gate nor a clock buffer (none on route-14). It knows a clock buffer by its inputs, which all sit on nets that the DEF marks as clock nets, so a buffer fed from an unmarked clock net would still pass. The pin order changes with every netlist, so the neighbours must take the pin files of the same run as the abstract.
- **Estimates.** The SRAM macros have typical-only timing views (derated by 10%) and an estimated power, so paths through them, power and the drop at their pins are estimates. Sign-off's DRC deck ran on 74 of the die's 370 windows.

## Tests

```
make ci
```

runs what CI runs: the design, bench, coverage and mutant checks of sign-off, the register map, the four-state simulation, the flow at full size through detailed routing and the routed ECO, sign-off's early checks on the placed layout, its placement, macro, grid, routing and slack checks on the routed one, the equivalence of the last netlist with the RTL, and the project's scan, floorplan and threshold-voltage checks. Independent steps run side by side, and the long sign-off runs go as disjoint groups, each with its own output folder. A step that fails is allowed only where `signoff/pending` lists it. `make help` lists the single steps, `make model` runs the Murphi models, and `make signoff` rebuilds the block from a clean checkout and runs every sign-off check and the project's own (`make signoff SIGNOFF_ARGS=--record` writes `runs/signoff.csv`).

## Tools

- `signoff`, the installed sign-off command, which is the project's sign-off; only its SIGNOFF PASS is signed off
- OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`)
- the synthesis, place-and-route, simulation and equivalence tools listed in `tools/README.rst`, with their versions and the step each one runs
- Verilator, Yosys, OpenROAD and KLayout
- Rumur, for the Murphi models that `make model` runs outside CI (Debian package `rumur`)

The block is flat, so timing across a hierarchy of hardened blocks does not apply to it.
