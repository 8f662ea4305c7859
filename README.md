# Bellatrix-IQ

Bellatrix-IQ is the checkpointed out-of-order issue queue and deferred-slice buffer of a server core. It takes four renamed micro-ops a cycle into four 29-entry sub-queues, issues up to four a cycle, and parks the consumers of missed loads in a 1,024-entry SRAM buffer until the miss returns, following *Disjoint Out-of-Order Execution Processor*, sections 3.1, 3.2 and 3.5. It is one flat ASAP7 block, top module `bellatrix_iq`, at 1.05 GHz with 32 SRAM macros, memory BIST and 32 scan chains. Release 1.3 is route-17, the layout that `make` builds from the current RTL. That RTL holds the dropped-deferral flag of STATUS bit 13, which release 1.2 added to route-16 by a metal-only ECO, and the fixes of six defects of release 1.2.

![Floorplan of route-17](doc/layout.png)

The picture shows route-17 with its standard cells coloured by slice and unit and its macros by kind (`make picture`, from the final DEF). The scoreboard and the dispatch lanes stand in a column of their own between slices 1 and 2, under the dispatch pins. `doc/layout_layers.png` shows every metal layer of its GDS, and `doc/layout_zoom.png` a 30 x 15 um window at the middle of the south edge.

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst` (machine-readable map `doc/registers.toml`, C header `doc/bellatrix_iq_regs.h`), its place in the chip in `doc/integration.rst` (pin order of each edge in `doc/pins`), the plan reviews in `doc/design_review.rst` and the Murphi models in `doc/model_checking.rst`.

## Targets and results

**Release 1.3 (route-17): SIGNOFF PASS at commit 4f994a2, with one of the project's own checks open.** Sign-off run 11 ran `make signoff SIGNOFF_THREADS=10 SIGNOFF_ARGS=--record` in a clean checkout of 4f994a2. It rebuilt route-17 from the committed sources (final DEF md5 34949124) and passed all 29 checks of the whole sign-off in modes func, mbist and shift at the slow, typical and fast corners in 1 hour 37 minutes (record `runs/signoff_11.rst`, figures `runs/signoff.csv`). The project's scan, four-state, threshold-voltage, equivalence and hand-off view checks then passed, and `make check-floorplan` failed on the starting utilization alone (70.2% against 62% within 2 points), which `signoff/pending` lists, so the release is not signed off in full until that is settled (Open, below). Sign-off run 12 then ran the release bars, `make signoff SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release` in a clean checkout of 02123ac, which rebuilt the same final DEF: **SIGNOFF PASS** with 30 checks, its figures equal to run 11's as the record check found, and the project's checks gave the same results, `check-floorplan` failing on the starting utilization alone (record `runs/signoff_12.rst`). The commits after 4f994a2 bring the documents and records up to date and add the area study; they change no RTL, constraint or layout script. The figures below come from run 11 unless the row says otherwise.

**Release 1.2 (route-16 with ECO 1): SIGNOFF PASS at commit e288499** (sign-off run 10, record `runs/signoff_10.rst`). ECO 1 wired 37 of route-16's 44 spare cells as STATUS bit 13, metal only. Its patches, scripts and sign-off configuration stay in `eco/`, `flow/eco1.tcl` and `signoff/bellatrix_iq_eco1.toml`, outside the build and CI, and they run at commit 5f673ba (`eco/README.rst`). **Release 1.1 (route-16): SIGNOFF PASS at commit 017543d** (sign-off run 6, `runs/signoff_6.rst`). Both releases carry the six defects below, and release 1.3's pin order files differ from theirs.

| Target | Specification | Result | Run, commit |
| --- | --- | --- | --- |
| core_clk period (SS, 0.63 V, 100 C) | 952 ps, setup and hold met in modes func, mbist and shift | met at every mode and corner: setup +12.8 ps (SS), hold +5.4 ps (FF) | run 11 |
| Issue rate on a ready stream | at least 4.0 a cycle | 4.000 | run 11, bench test=workload |
| Dispatch to issue, ready op | at most 6 cycles | 5 | run 11, test=chains |
| Dependent single-cycle ops, same and other sub-queue | 1 and 2 cycles apart | 1 and 2 | run 11, test=chains |
| Full buffer drain, all ops ready at the return | at most 270 cycles | 260 for each pattern: one class, repeating groups of three class 2 and three class 0 ops, a random class mix | run 11, test=defer |
| Miss return to first re-inserted issue | at most 7 cycles | 5 with one miss, with two misses outstanding and with 8, 60 or 200 cleared slots ahead of the oldest live op (reinsert_latency). **Missed** in two cases: 9 behind a head that is not ready at the update (10 for the port's next op), and 6 to 9 after a restore at the pins from `m - 3` on that clears the entries ahead of the oldest live op. The returned miss's own dependents issue from cycle 9 when the later miss returns first | run 11, test=defer |
| MBIST session, all 32 macros | under 12,000 cycles | 2,575, and the session passes on the routed netlist | run 11, test=mbist and gate-level simulation |
| Scan | 32 chains of at most 500 flops | 32 chains, longest 480; chain 31 holds the 68 axi_clk flops; the reset synchronizer stages, the four spare flops and the 1,024 slot checkpoint bits stay out of every chain | `make check-scan` in run 11 |
| SLVT share | at most 35% of cells | 21.8% | `make check-vt` in run 11 |
| Static IR drop | at most 2.5% on each rail | 2.25% on VDD, 1.89% on VSS, worst at the supply pins of slice 3's and slice 2's payload register files (estimate: macro power is the specification's estimate) | run 11 |
| Outline | 4:1, long side east-west, die area at most 34,505 um2 | core 366.120 x 91.530 um in a die of 368.280 x 93.690 um (34,504 um2), as fixed at RTL freeze | run 11 |
| Starting utilization | 62% | 70.2% from synthesis in the outline fixed at RTL freeze, 78.1% after routing: **missed** (`signoff/pending`); the slot checkpoint bits alone would end above 64% (area study) | `make check-floorplan` in run 11, `make area-study` on route-17's build |
| Cells | about 80,000 (estimate) | 104,754 synthesized, 103,460 by sign-off's size check (buffers and ties aside) against the 160,000 that it calls the planned size, which is only the locked ceiling at twice the estimate | run 11 |
| Global-route overflow | no limit; the layout aims at none before detailed routing | 3 tracks on 3 gcell edges at the last global route, detailed routing 0 violations | route-17, run record Route-17 |
| Power | no limit | 234.3 mW at the typical corner on the workload run (the macros' 88 mW are the specification's estimate) | run 11 |

## Closed and open

Done for release 1.3 since release 1.2:

- **CI time.** CI runs ci-14 at 19c9f64 and ci-15 at 02123ac passed 17 of 18 steps, with `check-floorplan` open as `signoff/pending` lists, in 24.5 and 24.4 minutes on the idle machine, within its 30-minute aim (record of the runs, section CI time).
- **One layout for the flag and the fixes.** The flag's RTL, bench and model cases, which ECO 1 applied as patches, stand in the main sources, and route-17 is laid out afresh in the outline fixed at RTL freeze, with route-16's floorplan and flow scripts. The scan swap now leaves the slot checkpoint bits plain, and the constraints and the sign-off configuration gained only the AXI reset path and its crossing entry.
- **Six defects of release 1.2, each with a bench case that fails on release 1.2's RTL** (design review rows 69 to 74, cases in `tb/README.rst`): STATUS no longer reads a bank pair as empty, or a rotation's drain as ended, for one read after a poisoned select; an MBIST start is refused while an op that has just entered the block is in a lane or pipeline register, where the session used to lose it; a lane that tries to use a returned credit in the cycle before rename may use it is dropped and counted; `s_axi_bvalid` and `s_axi_rvalid` fall with `axi_rst_n` itself, as the AXI protocol asks, with a bound of one core cycle in the constraints; the bank pair's head passes every cleared slot ahead of the oldest live op in one cycle, so that op issues in `m + 5` after a restore (it took one cycle a slot, up to `m + 201`); and a restore that cancels a drain ends STATUS's drain bit at once.
- **A review of the fixes** (rows 75 to 86) gave five more bench cases of the drain bit, of which one failed and was fixed (a rotation in cycle 1 of its own restore read bits 8 and 4 one cycle late), a rework of the AXI slave so that only its two response valid registers see the raw reset pin, the first re-inserted issue after a restore close to the miss return (below), and text for each reading that the documents left open.
- **Documents.** The interface gives the event cycle of each counter against COUNTER_CLEAR and a CONTROL write, the cycle that the STATUS bits show, the full-pair rule with the deferral of the cycle before, and the AXI valids in reset. The specification gives the first re-inserted issue behind a waiting head as a miss.

Open for release 1.3:

- **Starting utilization.** The bank pairs' slot checkpoint bits and the search for the first live slot raised synthesis from 81,181 to 104,754 cells, so the RTL fills the outline fixed at RTL freeze to 70.2% at the start, against the 62% within 2 points that `make check-floorplan` holds (78.1% after routing). The check fails on that item, and `signoff/pending` lists it. An area study (`make area-study`, record `runs/area_study.rst`) found no form of the jump that fits: the checkpoint bits of the four bank pairs alone take 683.6 um² of synthesized area, against about 550 um² of room under 64% above the RTL before the jump (62.3%), and a search by a flag for each group of 16 slots, synthesized only, starts at 68.0% and misses the clock in synthesis by 90 ps. Closing the item needs a decision outside the block: accept the fuller outline, which route-17 routed at 78.1% with 0 router violations and signed off, or a larger outline than the locked die area allows. Synthesis is also near the 105,000 cells up to which the specification expects sign-off to fit on this machine.
- **The first re-inserted issue misses 7 cycles in two cases** (specification, sections Drain and re-insertion and Verification figures; design review rows 36, 76 and 77): behind a head that is not ready at the update, the first issue is in `m + 9` and the port's next op in `m + 10`; after a restore at the pins from `m - 3` on that clears the entries ahead of the oldest live op, it is in `m + 6` to `m + 9`. The bench prints both (`reinsert_latency_waiting_head`, `reinsert_latency_restore_late_*`), and neither is judged. reinsert_latency, 5, covers every other case with every covered op in the buffer at `ret_miss`.
- **Slot checkpoint bits out of scan.** The 1,024 checkpoint bits are plain flops, because the core_clk chains had about 625 free places, so scan does not test them or the logic that loads them.
- **Thin margins.** Setup slack is +12.8 ps at the slow corner and hold +5.4 ps at the fast one in route-17 (route-16: +48.7 and +10.6). The hand-off timing model, timed from the flow's own extraction, gives a minimum period of 950.8 ps, 1.2 ps inside the 952 ps clock, and the reason for its 11.6 ps gap to sign-off's slack was not traced (integration notes, section Hand-off views); and global route ends with 3 tracks over on M2 and M3 where the router still finds free tracks (run record Route-17).
- **Software cannot tell the releases apart** from the block's registers: ID is the same in releases 1.1 to 1.3 and release 1.1 reads bit 13 as 0 (design review row 58). A COUNTER_CLEAR also clears drops that came after the last STATUS read (row 59).
- **Static drop against the block's own share.** The integration notes give the block 1.5% of the 2.5% budget; route-17 drops 2.25% on VDD and 1.89% on VSS (sign-off run 11; route-16: 2.24% and 1.89%). No sign-off check holds the 1.5% share.
- **The returned miss's own dependents** in the overlapping-miss case first issue 9 cycles after its `ret_miss`. Drains with re-deferrals take up to 286 cycles when every op of a full pair re-defers and 326 to 350 when every second op does, and rotations cost about 900 cycles for 128 load and consumer pairs (an estimate, not measured).
- **Not tested or only specified**: the close-miss case of reinsert_latency; a pin fall inside an edge's setup window in the AXI slave, which no RTL simulation makes (design review row 79); in `test=redefer`, that a rotated op broadcasts nothing and the exact cycles of second trips. The Murphi pipeline model restores only in one program, sends no new path after a restore, and looks up sources a cycle earlier than the specification, and no model covers the slot checkpoint bits.
- **Weaknesses of the project's own checks.** `make check-registers` compares all 13 fields of the register map by bits and access, six by name and two by value, and lists 8 items as skipped. The SPEF check knows a clock buffer by its inputs. `make check-views` needs `make equiv` and `make check-xprop-netlist` to have run on the same build.
- **Pin order.** Every pin order file changed from releases 1.1 and 1.2, and the pins move with every netlist and floorplan, so the neighbours must take the pin files of the same run as the abstract.
- **Estimates.** The SRAM macros have typical-only timing views (derated by 10%) and an estimated power, so paths through them, power and the drop at their pins are estimates.

## Tests

```
make ci
```

runs what CI runs: the design, bench, coverage and mutant checks of sign-off, the register map, the four-state simulation, the flow at full size through detailed routing, sign-off's early checks on the placed layout, its placement, macro, grid, routing and slack checks on the routed one, the equivalence of the last netlist with the RTL, and the project's scan, floorplan and threshold-voltage checks. Independent steps run side by side, and the long sign-off runs go as disjoint groups, each with its own output folder. A step that fails is allowed only where `signoff/pending` lists it. The project's checks of the layout (scan, floorplan, threshold voltage, the netlist's four-state simulation and equivalence) read the final DEF, or the file that `LAYOUT=` names, and fail when it is missing. In CI they read the DEF of the last flow stage that passed. `make help` lists the single steps, `make model` runs the Murphi models, and `make signoff` rebuilds the layout from a clean checkout and runs every sign-off check on it and the project's own (`make signoff SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, and `SIGNOFF_THREADS` sets the sign-off run's cores).

## Tools

- `signoff`, the installed sign-off command, which is the project's sign-off; only its SIGNOFF PASS is signed off
- OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`)
- the synthesis, place-and-route, simulation and equivalence tools listed in `tools/README.rst`, with their versions and the step each one runs
- Verilator, Yosys, OpenROAD and KLayout
- Rumur, for the Murphi models that `make model` runs outside CI (Debian package `rumur`)

The block is flat, so timing across a hierarchy of hardened blocks does not apply to it.
