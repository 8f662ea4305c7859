# Bellatrix-IQ

Bellatrix-IQ is the checkpointed out-of-order issue queue and deferred-slice buffer of a server core. It takes four renamed micro-ops a cycle into four 29-entry sub-queues, issues up to four a cycle, and parks the consumers of missed loads in a 1,024-entry SRAM buffer until the miss returns, following *Disjoint Out-of-Order Execution Processor*, sections 3.1, 3.2 and 3.5. It is one flat ASAP7 block, top module `bellatrix_iq`, at 1.05 GHz with 32 SRAM macros, memory BIST and 32 scan chains. Release 1.2 is route-16 with ECO 1, a metal-only change that makes STATUS bit 13 a sticky flag for a dropped deferral (`eco/`).

![Floorplan of route-16](doc/layout.png)

The picture shows route-16, the layout that `make` builds, with its standard cells coloured by slice and unit and its macros by kind (`make picture`, from the final DEF). The scoreboard and the dispatch lanes stand in a column of their own between slices 1 and 2, under the dispatch pins. ECO 1 adds no cell to it; `doc/eco1.png` shows the wires it routed between the four spare groups (`make eco1-picture`). `doc/layout_layers.png` shows every metal layer of its GDS, and `doc/layout_zoom.png` a 30 x 15 um window at the middle of the south edge.

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst` (machine-readable map `doc/registers.toml`, C header `doc/bellatrix_iq_regs.h`), its place in the chip in `doc/integration.rst` (pin order of each edge in `doc/pins`), the plan reviews in `doc/design_review.rst` and the Murphi models in `doc/model_checking.rst`.

## Targets and results

**Release 1.2 (route-16 with ECO 1): SIGNOFF PASS at commit e288499.** ECO 1 makes STATUS bit 13 the sticky defer_drop flag (interface, section AXI4-Lite) as a metal-only change on route-16's routed database: 37 of the 44 spare cells wired, no cell added, moved, resized or removed, 66 nets routed again, pins, pin order, outline, clock tree and base layers unchanged (run record "ECO 1: dropped-deferral flag on route-16", picture `doc/eco1.png`). Sign-off run 10 ran `make signoff SIGNOFF_ARGS=--record` in a clean checkout of e288499. It rebuilt route-16 (final DEF md5 bf80bb5a, so sign-off run 6 stands for it) and the ECO on it (final DEF md5 53c891d6), passed all 30 checks of the ECO's configuration in modes func, mbist and shift at the slow, typical and fast corners, the frozen check and the ECO's goals among them, in 3 hours 48 minutes, and then the project's own checks on the ECO (record `runs/signoff_10.rst`, figures `runs/signoff.csv` under bellatrix_iq_eco1). Runs 7 and 9 before it had stopped without a verdict, mostly because the bench compiled as one C++ function. The commits after e288499 add the bench cases for design review row 62 and bring the records up to date; they change no RTL, constraint or layout script. CI run ci-11 at e288499 passed 21 of 21 steps in 32.1 minutes beside that run, and ci-12 at a75a7cb passed 21 of 21 in 32.3 minutes on the otherwise idle machine, above the 30 minutes that CI aims at (record of the runs, section CI time).

**Release 1.1: SIGNOFF PASS on route-16 at commit 017543d.** Sign-off run 6 ran `make signoff SIGNOFF_ARGS=--record` in a clean checkout of 017543d. It rebuilt the layout from the committed sources (final DEF md5 bf80bb5a, the same as two earlier builds), passed all 29 checks of the whole sign-off in modes func, mbist and shift at the slow, typical and fast corners, and then the project's own scan, four-state, threshold-voltage, floorplan, equivalence and hand-off view checks (record `runs/signoff_6.rst`, figures `runs/signoff.csv`). The figures below come from that run unless the row says otherwise. The commits after 017543d add a bench case that fills every bank pair across a restore (CI run ci-6 at 8706456 ran sign-off's bench, coverage and mutants checks on it: 16 of 16, 3 of 3, 50 of 50 mutants caught) and bring the documents and records up to date; they change no RTL, constraint or layout script. The hand-off views come from `make views` (section Hand-off views of `doc/integration.rst`).

| Target | Specification | Result | Run, commit |
| --- | --- | --- | --- |
| core_clk period (SS, 0.63 V, 100 C) | 952 ps, setup and hold met in modes func, mbist and shift | met at every mode and corner: setup +48.7 ps (SS), hold +10.6 ps (FF) | run 6 |
| core_clk period, release 1.2 (ECO 1) | as above | met at every mode and corner: setup +36.7 ps (SS), hold +10.6 ps (FF); the taps on the deferral valid nets cost 12 ps of setup | run 10 |
| STATUS bit 13, release 1.2 | the interface's cycles: set from the cycle after a drop, cleared one edge after a served COUNTER_CLEAR or core reset, kept by AXI reset and MBIST | as specified on the RTL and on the routed netlist: the bench's defer_drop cases pass in sign-off's bench and gate-level simulation, and each was seen to fail on a scratch RTL of its own | run 10, test=redefer +defer_drop |
| ECO 1 frozen figures | metal only: no cell added, moved, resized or removed; pins, pin order, outline, clock tree and base layers kept | 0 added, 0 moved, 0 resized, 0 removed; 66 nets routed again (at most 70); frozen 7 of 7 | run 10 (frozen 7 of 7, goals 13 of 13) |
| Issue rate on a ready stream | at least 4.0 a cycle | 4.000 | run 6, bench test=workload |
| Dispatch to issue, ready op | at most 6 cycles | 5 | run 6, test=chains |
| Dependent single-cycle ops, same and other sub-queue | 1 and 2 cycles apart | 1 and 2 | run 6, test=chains |
| Full buffer drain, all ops ready at the return | at most 270 cycles | 260 for each pattern: one class, repeating groups of three class 2 and three class 0 ops, a random class mix (344 and 271 on the RTL of the freeze) | run 6, test=defer |
| Miss return to first re-inserted issue | at most 7 cycles | 5 with one miss and with two misses outstanding (110 on the RTL of the freeze); the returned miss's own dependents from cycle 9 when the later miss returns first | run 6, test=defer |
| MBIST session, all 32 macros | under 12,000 cycles | 2,575, and the session passes on the routed netlist | run 6, test=mbist and gate-level simulation |
| Scan | 32 chains of at most 500 flops | 32 chains, longest 472; chain 31 holds the 68 axi_clk flops; the reset synchronizer stages and the four spare flops stay out of every chain | `make check-scan` in run 6 |
| SLVT share | at most 35% of cells | 24.8% | `make check-vt` in run 6 |
| Static IR drop | at most 2.5% on each rail | 2.24% on VDD, 1.89% on VSS (estimate: macro power is the specification's estimate) | run 6 |
| Outline | 4:1, long side east-west, die area at most 34,505 um2 | core 366.120 x 91.530 um in a die of 368.280 x 93.690 um (34,504 um2), as fixed at RTL freeze | run 6 |
| Cells | about 80,000 (estimate) | 79,737 synthesized, 95,716 routed without taps and fill. Sign-off's size check counts 78,019 against the 160,000 that it calls the planned size, which is only the locked ceiling at twice the estimate | run 6; `make check-vt` |
| Global-route overflow | no limit; the layout aims at none before detailed routing | none at any of the four global routes (route-14: 2 tracks, route-15: 1); detailed routing 0 violations | route-16, run record Global-route overflow after route-14 |
| Power | no limit | 231.8 mW at the typical corner (143.8 mW in the standard cells, 88 mW the macros' estimate) | run 6 |

## Closed and open

Done for release 1.2 (ECO 1) since release 1.1:

- **The change, specified first.** The interface gives the flag's cycles and every meeting (a drop and a clear, drops on several pairs, each reset, MBIST, restores and drain reads at a full pair); a fresh review of the changed rows gave design review rows 58 to 68, each fixed in the text or kept open with its reason.
- **The ECO, metal only.** `scripts/eco_map.py` found the nets that carry the write enables, deferral valids, block reset, counter reset, STATUS select, read gate and read data bit 13 in route-16's netlist by random simulation; `flow/eco1.tcl` wires 37 spare cells to them and routes only the touched nets (0 router violations). The spares could not hold one flag bit in one slice (slice 3's drop is 270 um and about 340 ps of budget away from slice 0), nor a bit per slice cleared in the clear's own cycle (the counter reset is ready about 630 ps into the cycle, 330 um from slice 3), so the flag is three sticky bits and a pending-clear register that takes the clear one cycle late. Two spare gates in front of the drops of slices 2 and 3 hold their pins' hold time, and inverters drive the long wires after an AO22 broke the slew limit.
- **Proofs and tests on the ECO layout.** Equivalence with the patched RTL passes (our check with the spare flops renamed in its copy by `eco/registers.map`, and sign-off's equiv and rtl); the bench's defer_drop cases pass on the RTL and, in sign-off's gate-level simulation, on the routed netlist with the MBIST session; the hand-off views are rebuilt from the ECO and pass `make check-views`; the pin order files equal release 1.1's.
- **Review findings of release 1.1.** The Cells row now reads against the specification's estimate; the record of sign-off run 6 gives the five worst setup paths and the worst hold path of route-16 (and the run record of ECO 1 those of the ECO); the project's layout checks read the layout they are given (`LAYOUT=`) and fail on a missing file, where they took the newest DEF by date; the integration notes say that neighbours keep release 1.1's pin files.
- **The bank pair's full flag in its write enable**, which earlier mutant runs listed as a survivor, was drawn in run 7 and caught by the defer_drop cases.
- **The bench's build.** Sign-off builds a simulator of the bench several times (bench, activity for power, coverage, the mutants' bench and the gate-level runs of both netlists). With every test in one `initial` block the bench compiled as one C++ function of 182,327 lines, 39 to 54 minutes a build, so runs 7 and 9 stopped without a verdict. Each test now has a block of its own, and the bench check of the ECO takes 5.2 minutes in all (record of the runs, section Bench build). The timing audits, single-threaded and about 100 minutes a mode, now set the length of a whole run.

Open for release 1.2:

- **Software cannot tell release 1.1 from 1.2** from the block's registers: ID is the same and release 1.1 reads bit 13 as 0 (design review row 58). A COUNTER_CLEAR also clears drops that came after the last STATUS read (row 59).
- **Not tested on the netlist:** the cases for a drop at A1 and at A2 of a core reset and a COUNTER_CLEAR taken at B1 and at B2 of an AXI reset (design review row 62) came after the release commit e288499. They pass in `make eco1-sim` on the patched RTL and run in CI, but no sign-off run or gate-level simulation has run them. The RTL never serves a COUNTER_CLEAR taken at B1 or B2, so the flag's clear during an AXI reset was seen only on a scratch RTL that serves one. The bench's model does not find drops itself: the directed cases name the deferrals that must drop, and DEFER_COUNT and the drain confirm each. No mutant of runs 7 and 10 fell in the flag's logic; each scratch variant of it in the bench's table was caught by the cases.
- **CI time.** CI takes 32 minutes on the idle machine (ci-12), above its 30-minute aim, with the flow and the routed layout's sign-off checks on the critical path.
- **The ECO's cost and room.** Setup at the slow corner fell from +48.7 to +36.7 ps, on the tapped deferral valid nets; the router also moved the wires of nine nets that the script did not touch. Seven spare cells are left and no spare flop.

Closed since sign-off run 4 (route-14, release 1.0):

- **Global-route overflow.** Route-14 started detailed routing with 2 tracks over, on M2 under slice 1's stacks, where the scoreboard and the dispatch lanes had taken slice 1's sub-queue column. The floorplan now gives them a column of their own between slices 1 and 2, with the dispatch and credit pins above it (specification, section Floorplan). At 36 um (route-15) one track stayed over in or next to that column, and at 40 um (route-16) no global route of the stage ends with a track over, and detailed routing ends with no violation. Fifteen trials and the two layouts are in the run record Global-route overflow after route-14. The column also shortened the dispatch lanes' wires (their registers stand at most 66 um from their pins, against 185 um) and raised the routed setup slack from +36.8 to +48.7 ps.
- **Review of the column** (design review rows 50 to 57): the dispatch pins over 80 um centred on the column, the clock pins among them, the taller sub-queue cluster (about 9 to 13 ps of wire in the wakeup and select loop), slice edges off the site grid, and sizes derived in the specification.
- **The space check of the bench's model** follows the interface's table of `span` and `reserved` cycle by cycle, restores included, as a low and a high count near a restore (design review row 43). A case that fills every bank pair across a restore fails on a scratch RTL that ends a restore's reservations a cycle early, and a scratch RTL that counts a poisoned op a cycle early fails `test=restore` and `test=defer`.
- **Directed re-insertion cases** for design review rows 33, 35 and 37 in `test=redefer`, and the drains of a full pair with re-deferrals measured on the bench (row 34): 261 to 286 cycles when every op re-defers and 326 to 350 when every second op does, within the specification's stated worst cases.
- **Port reach** (`make port-reach`) gives the distance from each pin to the first cell behind it, in the integration notes.
- **The project's register check** compares the register map with the interface's register table field by field, and the SPEF check accepts a net with one connection and no wire only as an unused input port or an unloaded output of a cell that is neither a clock gate nor a clock buffer.

Open, each with its figure:

- **Static drop against the block's own share.** The integration notes give the block 1.5% of the 2.5% budget; route-16 drops 2.24% on VDD and 1.89% on VSS, worst at the supply pins of the payload register files (standard cells 1.81%, a clock leaf buffer). Extra M7 straps over the register files made route-14's VDD drop worse (2.29%) and were not kept. No sign-off check holds the 1.5% share; the locked limit is 2.5%.
- **The returned miss's own dependents** in the overlapping-miss case first issue 9 cycles after its `ret_miss`, behind the four dependents of the outstanding miss in each bank pair that go round first. The figure that the goal reads, the first re-inserted issue, is 5.
- **Drains with re-deferrals** take up to 286 cycles when every op of a full pair re-defers and 326 to 350 when every second op does (above), over the 270 cycles of the full drain's target. The specification states them as worst cases and holds only the all-clean drain to 270. Rotations cost time when consumers stand right behind re-inserted loads (about 900 cycles estimated for 128 load and consumer pairs, not measured).
- **Not tested or only specified**: design review row 36 (the close-miss and rotation cases of `reinsert_latency`), the slot clearing of a restore from cycle 3, which the bench checks on the RTL only; in `test=redefer`, that a rotated op broadcasts nothing, the exact cycles of second trips, and the hold of poisoned sub-queue ops while the free count is below 0. The Murphi pipeline model restores only in one program, sends no new path after a restore, and looks up sources a cycle earlier than the specification (`doc/model_checking.rst`).
- **Weaknesses of the project's own checks.** `make check-registers` compares all 13 fields of the register map by bits and access, six by name and two by value, and lists 8 items as skipped: seven fields that the interface's register table describes without a name (the four STATUS fields, ID's code, the COUNTER_CLEAR bit and the MBIST start bit) and MBIST_FAIL_MAP, whose bits the table gives as "bit i". The SPEF check knows a clock buffer by its inputs, which all sit on nets that the DEF marks as clock nets, so a buffer fed from an unmarked clock net would still pass. `make check-views` needs `make equiv` and `make check-xprop-netlist` to have run on the same build.
- **The pin order changes with every netlist and floorplan** (2,214 of 2,283 pins moved from route-15 to route-16), so the neighbours must take the pin files of the same run as the abstract.
- **Estimates.** The SRAM macros have typical-only timing views (derated by 10%) and an estimated power, so paths through them, power and the drop at their pins are estimates. Sign-off's DRC deck ran on 74 of the die's 370 windows.

## Tests

```
make ci
```

runs what CI runs: the design, bench, coverage and mutant checks of sign-off, the register map, the four-state simulation, the flow at full size through detailed routing and the routed ECO, sign-off's early checks on the placed layout, its placement, macro, grid, routing and slack checks on the routed one, the equivalence of the last netlist with the RTL, and the project's scan, floorplan and threshold-voltage checks. Independent steps run side by side, and the long sign-off runs go as disjoint groups, each with its own output folder. A step that fails is allowed only where `signoff/pending` lists it. The project's checks of the layout (scan, floorplan, threshold voltage, the netlist's four-state simulation and equivalence) read the final DEF, or the file that `LAYOUT=` names, and fail when it is missing. In CI they read the DEF of the last flow stage that passed. `make help` lists the single steps, `make model` runs the Murphi models, and `make signoff` rebuilds route-16 and ECO 1 from a clean checkout and runs every sign-off check on the ECO layout and the project's own (`make signoff SIGNOFF_ARGS=--record` writes `runs/signoff.csv`; `make signoff-frozen` signs off route-16 alone). CI also builds ECO 1 on route-16 and runs its bench and frozen check.

## Tools

- `signoff`, the installed sign-off command, which is the project's sign-off; only its SIGNOFF PASS is signed off
- OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`)
- the synthesis, place-and-route, simulation and equivalence tools listed in `tools/README.rst`, with their versions and the step each one runs
- Verilator, Yosys, OpenROAD and KLayout
- Rumur, for the Murphi models that `make model` runs outside CI (Debian package `rumur`)

The block is flat, so timing across a hierarchy of hardened blocks does not apply to it.
