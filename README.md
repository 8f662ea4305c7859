# Bellatrix-IQ

Bellatrix-IQ is the checkpointed out-of-order issue queue and deferred-slice buffer of a server core. It takes four renamed micro-ops a cycle into four 29-entry sub-queues, issues up to four a cycle, and parks the consumers of missed loads in a 1,024-entry SRAM buffer until the miss returns, following *Disjoint Out-of-Order Execution Processor*, sections 3.1, 3.2 and 3.5. It is one flat ASAP7 block, top module `bellatrix_iq`, at 1.05 GHz with 32 SRAM macros, memory BIST and 32 scan chains.

![Layout of bellatrix_iq](doc/layout.png)

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, its place in the chip in `doc/integration.rst`, the plan review in `doc/design_review.rst` and the Murphi models in `doc/model_checking.rst`.

## Targets and results

The block is **not signed off**. The first whole sign-off run (sign-off run 1, started at commit f6a063d on layout route-7, record `runs/signoff_1.rst`) failed its crossings and structure checks; the open items are listed below and in `signoff/pending`.

| Target | Specification | Result | Run, commit |
| --- | --- | --- | --- |
| core_clk period (SS, 0.63 V, 100 C) | 952 ps, setup and hold met in modes func, mbist and shift | met at every mode and corner: setup +32.3 ps, hold +6.3 ps | sign-off run 1, f6a063d |
| Issue rate on a ready stream | at least 4.0 a cycle | 4.000 | bench test=workload, sign-off run 1 |
| Dispatch to issue, ready op | at most 6 cycles | 5 | bench test=chains, sign-off run 1 |
| Dependent single-cycle ops, same and other sub-queue | 1 and 2 cycles apart | 1 and 2 | bench test=chains, sign-off run 1 |
| Full buffer drain | at most 270 cycles | 260 | bench test=defer, sign-off run 1 |
| Miss return to first re-inserted issue | at most 7 cycles | 5 | bench test=defer, sign-off run 1 |
| MBIST session, all 32 macros | under 12,000 cycles | 2,575 | bench test=mbist, sign-off run 1 |
| Scan | 32 chains of at most 500 flops | 32 chains, longest 470; chain 31 holds the 68 axi_clk flops | `make check-scan` on route-7 |
| SLVT share | at most 35% of cells | 17.0% | `make check-vt` on route-7 |
| Static IR drop | at most 2.5% on each rail | 2.18% on VDD, 1.84% on VSS (estimate: macro power is the specification's estimate) | sign-off run 1 |
| Outline | 4:1, long side east-west, 62% starting utilization | core 366.120 x 91.530 um (4.0:1), 61.7% | route-7, `make check-floorplan` |
| Cells | about 80,000, at most 160,000 | 79,623 synthesized, 106,218 routed | synth-6, route-7 |

The macro timing views are typical only, so every path through a macro is an estimate with a 10% derate. The RTL is not frozen yet.

## Closed and open

Closed: the bench's seven figures, every bench run (the MBIST session among them) on the synthesized and the routed netlist from random starts, coverage (99.8% of lines, 99.7% of branches) over eleven runs; mutants (28 of 30, 20 of 20 in control logic, in a sign-off run of the bench, coverage and mutants alone at commit d3d9d07, and passed again in sign-off run 1); equivalence of the routed netlist with the synthesized one and with the RTL; placement, macros, grid, DRC, LVS, routing with no violation, slack, electrical rules, power and IR drop within the specification's 2.5%.

Open, each with its figure in `signoff/pending` or `runs/`:

- **Reset crossings.** The reset synchronizers assert asynchronously, so sign-off's crossing check sees the raw reset reach the data inputs of thousands of synchronous-reset flops through the synchronizers' clear pins. The planned fix is a synchronizer that also asserts on the clock.
- **Static drop against the block's own share.** The integration notes give the block 1.5% of the 2.5% budget; sign-off measures 2.18% on VDD. No check holds the 1.5% share, because the locked limit can't be tightened in the project's configuration.
- **Macro clock lead.** The macros' clock pins are not hung on the register tree with the planned 60 ps lead (design review finding 14); hold buffers pad their inputs instead, with +6.5 ps of hold at the fast corner.
- **Cell count.** 106,218 routed cells, over the plan's budget of about 105,000; about 6,400 of the 14,843 hold buffers sit on scan shift paths.
- **Review and model cases.** The re-insertion look-up in the load-return cycle (a model-checking counterexample) has no directed bench case yet, only random runs.

## Tests

```
make ci
```

runs what CI runs: the design, bench and mutant checks of sign-off, the four-state simulation, the flow at full size through detailed routing and the routed ECO, sign-off's early checks on the placed layout, its placement, macro, grid, routing and slack checks on the routed one, the equivalence of the last netlist with the RTL, and the project's scan, floorplan and threshold-voltage checks. A step that fails is allowed only where `signoff/pending` lists it. `make help` lists the single steps, `make model` runs the Murphi models, and `make signoff` rebuilds the block from a clean checkout and runs every sign-off check and the project's own.

## Tools

- `signoff`, the installed sign-off command, which is the project's sign-off
- OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`)
- the synthesis, place-and-route, simulation and equivalence tools listed in `tools/README.rst`, with their versions and the step each one runs
- Verilator, Yosys, OpenROAD and KLayout
- Rumur, for the Murphi models that `make model` runs outside CI

The block is flat, so timing across a hierarchy of hardened blocks does not apply to it.
