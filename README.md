# Bellatrix-IQ

Bellatrix-IQ is the checkpointed out-of-order issue queue and deferred-slice buffer of a server core. It takes four renamed micro-ops a cycle into four 29-entry sub-queues, issues up to four a cycle, and parks the consumers of missed loads in a 1,024-entry SRAM buffer until the miss returns, following *Disjoint Out-of-Order Execution Processor*, sections 3.1, 3.2 and 3.5. It is one flat ASAP7 block, top module `bellatrix_iq`, at 1.05 GHz with 32 SRAM macros, memory BIST and 32 scan chains.

![Layout of bellatrix_iq](doc/layout.png)

The picture shows the final GDS of route-13 with its metal layers (`make picture`, which also writes `doc/layout_zoom.png`, a 30 x 15 um window at the middle of the south edge).

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, its place in the chip in `doc/integration.rst`, the plan review in `doc/design_review.rst` and the Murphi models in `doc/model_checking.rst`.

## Targets and results

**SIGNOFF PASS on route-10.** Sign-off run 3, the whole sign-off in modes func, mbist and shift at the slow, typical and fast corners, started at commit 322d5f7 on layout route-10, passed all 28 checks that apply (record `runs/signoff_3.rst`, figures `runs/signoff.csv`). The committed flow builds **route-13** from commit 0abab4a on (its figures below come from the flow at that commit and from single checks of the layout it builds, output folder s3-route13), which adds the macros' clock lead (from the clock tree on) and has not had a whole run: a run of 17 single checks passed on it (placement, size, design, structure, grid, LVS, macros, equivalence, parasitics, electrical, slack, corners, routing, power, IR, gate-level simulation and DRC), while its timing audits (clocks, sdc, constrained, exceptions), the bench checks and goals were not run on it. So route-13 is **not signed off** until a whole run on it passes.

| Target | Specification | Result | Run, commit |
| --- | --- | --- | --- |
| core_clk period (SS, 0.63 V, 100 C) | 952 ps, setup and hold met in modes func, mbist and shift | met at every mode and corner: setup +30.1 ps (SS), hold +6.0 ps (FF) | single checks on route-13 (s3-route13); run 3 on route-10 (322d5f7): setup +35.0 ps, hold +6.5 ps |
| Issue rate on a ready stream | at least 4.0 a cycle | 4.000 | bench test=workload, sign-off run 3, 322d5f7 |
| Dispatch to issue, ready op | at most 6 cycles | 5 | bench test=chains, run 3 |
| Dependent single-cycle ops, same and other sub-queue | 1 and 2 cycles apart | 1 and 2 | bench test=chains, run 3 |
| Full buffer drain | at most 270 cycles | 260 | bench test=defer, run 3 |
| Miss return to first re-inserted issue | at most 7 cycles | 5 | bench test=defer, run 3 |
| MBIST session, all 32 macros | under 12,000 cycles | 2,575 (and the session passes on route-13's routed netlist) | bench test=mbist, run 3; gatesim 22 of 22, s3-route13 |
| Scan | 32 chains of at most 500 flops | 32 chains, longest 470; chain 31 holds the 68 axi_clk flops; the 4 reset synchronizer stages stay out of every chain | `make check-scan` on route-13 |
| SLVT share | at most 35% of cells | 20.0% | `make check-vt` on route-13 |
| Static IR drop | at most 2.5% on each rail | 2.18% on VDD, 1.84% on VSS (estimate: macro power is the specification's estimate) | s3-route13; the same in run 3 on route-10 |
| Outline | 4:1, long side east-west, 62% starting utilization | core 366.120 x 91.530 um (4.0:1) in a die of 368.280 x 93.690 um (34,504 um2), pinned in the layout configuration | route-13, `make check-floorplan` |
| Cells | about 80,000 synthesized, at most 160,000; about 105,000 routed | 79,892 synthesized, 104,239 routed (no taps or fill) | route-13 |
| Macro clock lead | about 60 ps ahead of the collar registers, lengthened where hold at the fast corner is under 15 ps | 49 to 104 ps at the slow corner, 31 to 66 ps at the fast one; worst macro-pin hold +16.0 ps at the fast corner | route-13, flow's STA (run record Macro clock lead) |

The macro timing views are typical only, so every path through a macro is an estimate with a 10% derate.

**RTL freeze.** The RTL is frozen at commit ccfaae6, whose netlist is that of route-9 to route-13 (the last change, to assertions only, leaves the netlist as it was). The outline above is the one for the specification's limits.

## Closed and open

Closed: a whole sign-off run with its verdict (run 3, SIGNOFF PASS on route-10, 240 minutes, every check including the four timing audits, bench 15 of 15, gate-level simulation 22 of 22 with the MBIST session on the routed netlist, coverage, and mutants with the two survivors below); the macros' clock lead of the specification and design review finding 14 (route-13: a tap buffer in front of each macro clock pin's leaf buffer, leads of 49 to 104 ps at the slow corner and 31 to 66 ps at the fast one, macro-pin hold at least +16.0 ps at the fast corner, port registers within 23 ps of the mean arrival, 104,239 cells, under the plan's 105,000; run record `runs/clock_lead.rst`); the outline fixed at RTL freeze, now pinned in the layout configuration; timing reports and hand-off views that now read the SLVT Liberty views, which they had lacked (placement figures of place-4 and place-5 marked as too good); design review finding 13's record (restore and miss return cross the strip with +462.6 ps at placement); the reset crossings, unread inputs, bench figures and port buffers of earlier runs.

Open, each with its figure in `runs/`:

- **A whole sign-off run of route-13.** The committed flow builds route-13, which passed 17 single checks (setup +30.1 ps, hold +6.0 ps) but not the timing audits, bench checks and goals, which need the four-hour whole run. `runs/signoff.csv` holds run 3's figures on route-10, except the cell area (14,498 um2) and wire length, which a run of size, design, placement and routing with `--record` renewed on route-13 (output folder rec13); its slack and power figures are within the record's 2% of route-13's.
- **Static drop against the block's own share.** The integration notes give the block 1.5% of the 2.5% budget; sign-off measures 2.18% on VDD, at the pins of the payload register files (standard cells: 1.37%). A trial of denser straps over the register files did not lower it (run record Macro clock lead). No check holds the 1.5% share, because the locked limit can't be tightened in the project's configuration.
- **Global-route overflow.** Every route ends global routing with 2,900 to 3,500 tracks of overflow against the router's reduced capacities (route-13: 3,518, horizontal, most on M6 over the bank stacks of slices 1 and 2), with no gcell edge short of real tracks; detailed routing then ends with no violation.
- **Two register-file clock pins at the top of the tree.** In route-13 the write clocks of two payload register files reached the net below the root buffer with the hold slack of their inputs still under 15 ps before repair; hold repair meets them.
- **Mutant survivors.** STATUS bit 13 stuck at 1 can't be told apart at the ports, because the interface lets no read see the bit at 0; the bank pair's full flag in its write enable is unreachable under legal neighbours (run 3).
- **Re-insertion look-up bypass.** The directed case for the look-up in the load-return cycle hits its cycle, but it also passes with the bypass removed, because the slice's load bus wakes the entry a cycle later before any select; the bypass can't be seen at the ports.
- **Pipeline model.** The Murphi pipeline model is smaller than the specification (`doc/model_checking.rst`).

## Tests

```
make ci
```

runs what CI runs: the design, bench, coverage and mutant checks of sign-off, the four-state simulation, the flow at full size through detailed routing and the routed ECO, sign-off's early checks on the placed layout, its placement, macro, grid, routing and slack checks on the routed one, the equivalence of the last netlist with the RTL, and the project's scan, floorplan and threshold-voltage checks. A step that fails is allowed only where `signoff/pending` lists it. `make help` lists the single steps, `make model` runs the Murphi models, and `make signoff` rebuilds the block from a clean checkout and runs every sign-off check and the project's own.

## Tools

- `signoff`, the installed sign-off command, which is the project's sign-off
- OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`)
- the synthesis, place-and-route, simulation and equivalence tools listed in `tools/README.rst`, with their versions and the step each one runs
- Verilator, Yosys, OpenROAD and KLayout
- Rumur, for the Murphi models that `make model` runs outside CI

The block is flat, so timing across a hierarchy of hardened blocks does not apply to it.
