# Bellatrix-IQ

Bellatrix-IQ is the checkpointed out-of-order issue queue and deferred-slice buffer of a server core. It takes four renamed micro-ops a cycle into four 32-entry sub-queues, issues up to four a cycle, and parks the consumers of missed loads in a 1,024-entry SRAM buffer until the miss returns, following *Disjoint Out-of-Order Execution Processor*, sections 3.1, 3.2 and 3.5. It is one flat ASAP7 block, top module `bellatrix_iq`, at 1.05 GHz with 32 SRAM macros, memory BIST and 32 scan chains.

![Layout of bellatrix_iq](doc/layout.png)

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, and its place in the chip in `doc/integration.rst`.

## Targets and results

The block is not signed off. Each result names the run and commit it comes from.

| Target | Specification | Result | Run, commit |
| --- | --- | --- | --- |
| core_clk period (SS, 0.63 V, 100 C) | 952 ps, setup and hold met in modes func, mbist and shift | not measured yet | |
| Issue rate on a ready stream | at least 4.0 a cycle | not measured yet | |
| Dispatch to issue, ready op | at most 6 cycles | not measured yet | |
| Dependent single-cycle ops, same and other sub-queue | 1 and 2 cycles apart | not measured yet | |
| Full buffer drain | at most 270 cycles | not measured yet | |
| Miss return to first re-inserted issue | at most 7 cycles | not measured yet | |
| MBIST session, all 32 macros | under 12,000 cycles | not measured yet | |
| Scan | 32 chains of at most 500 flops | not measured yet | |
| SLVT share | at most 35% of cells | not measured yet | |
| Static IR drop | at most 2.5% on each rail | not measured yet | |
| Outline | 4:1, long side east-west, 62% starting utilization | not measured yet | |
| Cells | about 80,000, at most 160,000 | not measured yet | |

## Closed and open

Every item that still fails is listed with its figure in `signoff/pending`, and `runs/` records each run that decided something.

## Tests

```
make ci
```

runs what CI runs: the design and bench checks of sign-off, the four-state simulation, the flow at full size through detailed routing, sign-off's early checks on the placed layout, its placement, routing and slack checks on the routed one, the equivalence of the last netlist with the RTL, and the project's scan, floorplan and threshold-voltage checks. A step that fails is allowed only where `signoff/pending` lists it. `make help` lists the single steps, and `make signoff` rebuilds the block from a clean checkout and runs every sign-off check.

## Tools

- `signoff`, the installed sign-off command, which is the project's sign-off
- OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`)
- the synthesis, place-and-route, simulation and equivalence tools listed in `tools/README.rst`, with their versions and the step each one runs
- Verilator, Yosys, OpenROAD and KLayout
- rumur, for the Murphi models that `make model` runs outside CI

The block is flat, so timing across a hierarchy of hardened blocks does not apply to it.
