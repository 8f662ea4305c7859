# Bellatrix-IQ

Bellatrix-IQ is the checkpointed out-of-order issue queue and deferred-slice buffer of a server core. It takes four renamed micro-ops a cycle into four 29-entry sub-queues, issues up to four a cycle, and parks the consumers of missed loads in a 1,024-entry SRAM buffer until the miss returns, following *Disjoint Out-of-Order Execution Processor*, sections 3.1, 3.2 and 3.5. It is one flat ASAP7 block, top module `bellatrix_iq`, at 1.05 GHz with 32 SRAM macros, memory BIST and 32 scan chains.

![Layout of bellatrix_iq](doc/layout.png)

The picture shows the final GDS of route-10 with its metal layers (`make picture`, which also writes `doc/layout_zoom.png`, a 30 x 15 um window at the middle of the south edge).

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, its place in the chip in `doc/integration.rst`, the plan review in `doc/design_review.rst` and the Murphi models in `doc/model_checking.rst`.

## Targets and results

The block is **not signed off**. Sign-off run 2 (whole, started at commit a0153d2 on layout route-9, record `runs/signoff_2.rst`) was stopped after 105 minutes, because its timing audits (checks clocks, sdc, constrained and exceptions) could not end within the session; those checks and goals and record are unjudged, so the run has no verdict. Every other check passed except electrical (one unbuffered input port, fixed in route-10, which passes it) and the bench checks, which ran a testbench older than the reset change and pass on the current one in runs of their own.

| Target | Specification | Result | Run, commit |
| --- | --- | --- | --- |
| core_clk period (SS, 0.63 V, 100 C) | 952 ps, setup and hold met in modes func, mbist and shift | met at every mode and corner: setup +37.2 ps, hold +6.5 ps | sign-off run 2, a0153d2 (route-9) |
| Issue rate on a ready stream | at least 4.0 a cycle | 4.000 | bench test=workload, sign-off s2-bench2, eb9b036 |
| Dispatch to issue, ready op | at most 6 cycles | 5 | bench test=chains, s2-bench2 |
| Dependent single-cycle ops, same and other sub-queue | 1 and 2 cycles apart | 1 and 2 | bench test=chains, s2-bench2 |
| Full buffer drain | at most 270 cycles | 260 | bench test=defer, s2-bench2 |
| Miss return to first re-inserted issue | at most 7 cycles | 5 | bench test=defer, s2-bench2 |
| MBIST session, all 32 macros | under 12,000 cycles | 2,575 | bench test=mbist, s2-bench2 |
| Scan | 32 chains of at most 500 flops | 32 chains, longest 470; chain 31 holds the 68 axi_clk flops; the 4 reset synchronizer stages stay out of every chain | `make check-scan` on route-9 |
| SLVT share | at most 35% of cells | 22.6% | `make check-vt` on route-9 |
| Static IR drop | at most 2.5% on each rail | 2.18% on VDD, 1.84% on VSS (estimate: macro power is the specification's estimate) | sign-off run 2 |
| Outline | 4:1, long side east-west, 62% starting utilization | core 366.120 x 91.530 um (4.0:1) in a die of 368.280 x 93.690 um (34,504 um2) | route-9, `make check-floorplan` |
| Cells | about 80,000, at most 160,000 | 79,892 synthesized, 108,057 routed (no taps or fill) | route-9 |

The macro timing views are typical only, so every path through a macro is an estimate with a 10% derate.

**RTL freeze.** The RTL is frozen at commit ccfaae6, whose netlist is route-9's (the last change, to assertions only, leaves the netlist as it was). The outline above is the one for the specification's limits.

## Closed and open

Closed: reset crossings (both synchronizers now assert on the clock, and the test-mode bypass is a unate gate that synthesis can't route the pin around; sign-off run 2); unread AXI inputs listed (structure, run 2); the bench's seven figures and every bench run with the new reset timing (bench 15 of 15, coverage 3 of 3 and mutants 2 of 2 at ccfaae6, gatesim 22 of 22 on route-9's netlists, bench and coverage again at eb9b036 with the new directed cases); the port buffer of core_rst_n, which repair after placement had removed (route-10 gets it back in the routed ECO and passes electrical 19 of 19, slack with setup +35.0 ps and hold +6.5 ps, and routing, in a sign-off run of those checks alone); equivalence and rtl; placement, macros, grid, DRC, LVS, routing, parasitics, slack, corners, power and IR drop within the specification's 2.5% (run 2).

Open, each with its figure in `runs/`:

- **A whole sign-off run with a verdict.** The timing audits take one to three seconds a port at each of 2,283 ports in every mode, so a whole run needs about four hours and must start early in a session. Until one ends, clocks, sdc, constrained, exceptions, goals and record are unjudged on this layout.
- **Static drop against the block's own share.** The integration notes give the block 1.5% of the 2.5% budget; sign-off measures 2.18% on VDD. No check holds the 1.5% share, because the locked limit can't be tightened in the project's configuration.
- **Macro clock lead.** The macros' clock pins are not hung on the register tree with the planned 60 ps lead (design review finding 14); hold buffers pad their inputs instead.
- **Cell count.** 108,057 routed cells, over the plan's budget of about 105,000; most of the growth is hold buffers, many on scan shift paths.
- **Mutant survivors.** STATUS bit 13 stuck at 1 can't be told apart at the ports, because the interface lets no read see the bit at 0; the bank pair's full flag in its write enable is unreachable under legal neighbours.
- **Re-insertion look-up bypass.** The directed case for the look-up in the load-return cycle hits its cycle, but it also passes with the bypass removed, because the slice's load bus wakes the entry a cycle later before any select; the bypass can't be seen at the ports.
- **Outline in the flow.** The floorplan still derives the outline from the synthesized area at 62%. The frozen outline is the one above, but the flow does not pin it yet.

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
