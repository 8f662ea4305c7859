# Bellatrix-IQ

Bellatrix-IQ is the checkpointed out-of-order issue queue and deferred-slice buffer of a server core. It takes four renamed micro-ops a cycle into four 29-entry sub-queues, issues up to four a cycle, and parks the consumers of missed loads in a 1,024-entry SRAM buffer until the miss returns, following *Disjoint Out-of-Order Execution Processor*, sections 3.1, 3.2 and 3.5. It is one flat ASAP7 block, top module `bellatrix_iq`, at 1.05 GHz with 32 SRAM macros, memory BIST and 32 scan chains. Release 1.3 is route-17, the layout that `make` builds from the current RTL. That RTL holds the dropped-deferral flag of STATUS bit 13, which release 1.2 added to route-16 by a metal-only ECO, and the fixes of six defects of release 1.2.

![Floorplan of route-17](doc/layout.png)

The picture shows route-17 with its standard cells coloured by slice and unit and its macros by kind (`make picture`, from the final DEF). The scoreboard and the dispatch lanes stand in a column of their own between slices 1 and 2, under the dispatch pins. `doc/layout_layers.png` shows every metal layer of its GDS, and `doc/layout_zoom.png` a 30 x 15 um window at the middle of the south edge.

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst` (machine-readable map `doc/registers.toml`, C header `doc/bellatrix_iq_regs.h`), its place in the chip in `doc/integration.rst` (pin order of each edge in `doc/pins`), the plan reviews in `doc/design_review.rst` and the Murphi models in `doc/model_checking.rst`.

## Targets and results

@@RELEASE13@@

**Release 1.2 (route-16 with ECO 1): SIGNOFF PASS at commit e288499** (sign-off run 10, record `runs/signoff_10.rst`). ECO 1 wired 37 of route-16's 44 spare cells as STATUS bit 13, metal only. Its patches, scripts and sign-off configuration stay in `eco/`, `flow/eco1.tcl` and `signoff/bellatrix_iq_eco1.toml`, outside the build and CI, and they run at commit 5f673ba (`eco/README.rst`). **Release 1.1 (route-16): SIGNOFF PASS at commit 017543d** (sign-off run 6, `runs/signoff_6.rst`). Both releases carry the six defects below, and release 1.3's pin order files differ from theirs.

@@TABLE@@

## Closed and open

Done for release 1.3 since release 1.2:

- **One layout for the flag and the fixes.** The flag's RTL, bench and model cases, which ECO 1 applied as patches, stand in the main sources, and route-17 is laid out afresh in the outline fixed at RTL freeze, with the same floorplan scripts, constraints and sign-off configuration.
- **Six defects of release 1.2, each with a bench case that fails on release 1.2's RTL** (design review rows 69 to 74, cases in `tb/README.rst`): STATUS no longer reads a bank pair as empty, or a rotation's drain as ended, for one read after a poisoned select; an MBIST start is refused while an op that has just entered the block is in a lane or pipeline register, where the session used to lose it; a lane that tries to use a returned credit in the cycle before rename may use it is dropped and counted; `s_axi_bvalid` and `s_axi_rvalid` fall with `axi_rst_n` itself, as the AXI protocol asks, with a bound of one core cycle in the constraints; the bank pair's head passes every cleared slot ahead of the oldest live op in one cycle, so that op issues in `m + 5` after a restore (it took one cycle a slot, up to `m + 201`); and a restore that cancels a drain ends STATUS's drain bit at once.
- **A review of the fixes** (rows 75 to 86) gave five more bench cases of the drain bit, of which one failed and was fixed (a rotation in cycle 1 of its own restore read bits 8 and 4 one cycle late), a rework of the AXI slave so that only its two response valid registers see the raw reset pin, the first re-inserted issue after a restore close to the miss return (below), and text for each reading that the documents left open.
- **Documents.** The interface gives the event cycle of each counter against COUNTER_CLEAR and a CONTROL write, the cycle that the STATUS bits show, the full-pair rule with the deferral of the cycle before, and the AXI valids in reset. The specification gives the first re-inserted issue behind a waiting head as a miss.

@@OPEN@@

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
