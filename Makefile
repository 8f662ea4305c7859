# Bellatrix-IQ block: build, checks and CI

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := bellatrix_iq
CONFIG := signoff/$(TOP).toml
PYTHON ?= /usr/bin/python3
OPENROAD ?= openroad
THREADS ?= 4
export PYTHON THREADS

# flow: synth, floorplan, place, cts, route, final, and views, which writes
# the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF and SDC)
# from the routed database
ifneq ($(wildcard tools/flow.mk),)
include tools/flow.mk
else
synth floorplan place cts route final views:
	@echo "$@: tools/flow.mk is missing, so the flow can't run"
	@exit 1
endif
.PHONY: views

# layout files; the checks of the layout read LAYOUT, the file that the
# sign-off configuration's [vars] layout names, unless a run names another
SYNTH_NETLIST ?= build/synth/$(TOP).v
PLACED_DEF ?= build/flow/out/placed.def
FINAL_DEF ?= build/flow/out/final.def
PINS_DIR ?= build/pins
LAYOUT ?= $(FINAL_DEF)
layout_needed = @test -f '$(LAYOUT)' || { echo "$(or $(MAKECMDGOALS),$@): FAIL, no layout at $(LAYOUT) (LAYOUT names the file to check)"; exit 1; }
export FLOW_CONFIG := flow/config.mk

# sources, as design.json and the sign-off configuration list them; the
# macro models read a package of the bench, and kit cells in the RTL need
# their own models outside sign-off
RTL = $(shell $(PYTHON) scripts/design_files.py rtl)
BENCH = $(shell $(PYTHON) scripts/design_files.py bench)
MODELS = $(filter macros/%,$(BENCH)) $(shell $(PYTHON) scripts/design_files.py models) $(wildcard macros/cells/*.sv)

# sign-off checks in CI; coverage runs since the RTL freeze, and mutants since
# every bench run passes
# (CI_MUTANTS=0 leaves them out of a run)
CI_MUTANTS ?= 1
CI_CHECKS = lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)
comma := ,

# Long sign-off runs of CI go as disjoint groups of checks side by side, each
# with its own output folder and cores, since one run shares its cores out
# among all its checks. Slack times three modes at three corners, one core
# and about 2.5 GB a session. Five cores run them in two waves, which end
# with the routing check; nine, in one wave, took 22 GB at once.
# The routing check runs the router's checker on 4 cores, one strip of the
# die after the other, so the routed layout's other checks get no more than
# that and never make it wait for a core.
SIGNOFF_CI_THREADS ?= 3
MUTANTS_CI_THREADS ?= 4
EARLY_THREADS ?= 3
LAYOUT_CI_THREADS ?= 4
SLACK_CI_THREADS ?= 5

# tool-specific checks: check-xprop, check-xprop-netlist, equiv
include tools/check.mk


.PHONY: help lint sim model check-design check-scan check-vt check-floorplan early signoff-ci layout-ci signoff \
	pins registers check-registers

help:
	@echo "make lint             Verilator lint of the RTL"
	@echo "make sim              every testbench run in Verilator"
	@echo "make model            the Murphi models (outside CI)"
	@echo "make check-design     design.json lists every RTL, bench and model file in order"
	@echo "make check-xprop      four-state simulation: no unknown control output after reset"
	@echo "make check-xprop-netlist  the same on the netlist of the layout"
	@echo "make check-scan       shift through every scan chain of the layout"
	@echo "make check-vt         SLVT share of the layout's cells"
	@echo "make check-floorplan  outline, pins, macros, halos, chains and layers of the layout"
	@echo "make equiv            the layout's netlist against the RTL"
	@echo "  LAYOUT=FILE         the layout that these checks read (default $(FINAL_DEF))"
	@echo "make early            sign-off's early checks on the placed DEF"
	@echo "make synth ... final  the flow, stage by stage; make views writes the hand-off views"
	@echo "make hold-classes     hold buffers of the tree stage by path class"
	@echo "make port-reach       distance from each pin to the first cell behind it"
	@echo "make check-views      timing model, abstract, netlist and SPEF against the routed block"
	@echo "make pins             pin order of each edge from the final DEF (committed in doc/pins)"
	@echo "make registers        C header and testbench package from doc/registers.toml"
	@echo "make check-registers  both as committed, and the interface document's register table"
	@echo "make ci               what CI runs"
	@echo "make signoff          rebuild the layout from a clean checkout and sign it off"

# Style warnings are printed; errors and the warnings below fail.
LINT_FATAL := %Error|%Warning-(MULTIDRIVEN|LATCH|BLKANDNBLK|IMPLICIT|PINNOTFOUND|WIDTHTRUNC|WIDTHEXPAND)
lint:
	mkdir -p build
	verilator --lint-only -Wall -Wno-fatal --top-module $(TOP) $(MODELS) $(RTL) > build/lint.log 2>&1 || true
	@grep -E '^%(Error|Warning)' build/lint.log | sed 's/:.*//' | sort | uniq -c
	@! grep -E '^($(LINT_FATAL))' build/lint.log

sim:
	scripts/run_bench.sh build/sim

model:
	murphi/run.sh

check-design:
	$(PYTHON) scripts/check_design.py

check-vt:
	$(layout_needed)
	$(PYTHON) scripts/check_vt.py $(LAYOUT)

# The chains are traced again when LAYOUT names another file or its content
# changes, whatever the dates.
.PHONY: FORCE
build/scan/layout.md5: FORCE
	$(layout_needed)
	mkdir -p build/scan
	md5sum $(LAYOUT) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/scan/chains.tsv: build/scan/layout.md5 scripts/scan_trace.tcl
	rm -f $@
	DEF=$(LAYOUT) OUT=build/scan $(OPENROAD) -exit -no_init -no_splash scripts/scan_trace.tcl > build/scan/trace.log 2>&1 \
	    || { tail -20 build/scan/trace.log; exit 1; }

check-scan: build/scan/chains.tsv
	$(PYTHON) scripts/check_scan.py build/scan

check-floorplan: build/scan/chains.tsv
	DEF=$(LAYOUT) SYNTH_NETLIST=$(SYNTH_NETLIST) CHAINS=build/scan/chains.tsv \
	    $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | tee build/scan/floorplan.log
	@grep -q '^check-floorplan: PASS' build/scan/floorplan.log

early:
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early -j $(EARLY_THREADS)

# signoff-ci runs the checks of CI_CHECKS in two runs, mutants apart
SIGNOFF_CI_PARTS := signoff-ci-function $(if $(findstring mutants,$(CI_CHECKS)),signoff-ci-mutants)
.PHONY: $(SIGNOFF_CI_PARTS) signoff-ci-function signoff-ci-mutants
signoff-ci:
	$(MAKE) -k -j 2 --output-sync=target --no-print-directory $(SIGNOFF_CI_PARTS)
signoff-ci-function:
	signoff run $(CONFIG) --only $(subst $(comma)mutants,,$(CI_CHECKS)) --out build/signoff/ci -j $(SIGNOFF_CI_THREADS)
signoff-ci-mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/ci-mutants -j $(MUTANTS_CI_THREADS)

# The routed layout against sign-off's placement, macro, grid, routing and
# slack checks, so that CI fails on an illegal macro, an unconnected supply,
# an unrouted net, a router violation or negative slack. Slack runs apart from
# the other four.
.PHONY: layout-ci-wires layout-ci-slack
layout-ci:
	$(MAKE) -k -j 2 --output-sync=target --no-print-directory layout-ci-wires layout-ci-slack
layout-ci-wires:
	$(layout_needed)
	signoff run $(CONFIG) -D layout=$(LAYOUT) --only placement,macros,grid,routing \
	    --out build/signoff/ci-layout -j $(LAYOUT_CI_THREADS)
layout-ci-slack:
	$(layout_needed)
	signoff run $(CONFIG) -D layout=$(LAYOUT) --only slack \
	    --out build/signoff/ci-slack -j $(SLACK_CI_THREADS)

# Pin order of each edge, from the final DEF. doc/pins holds the committed
# copies, which sign-off holds equal to these ([[rebuilt]]).
build/pins/north.txt: $(FINAL_DEF) scripts/pin_order.py
	mkdir -p build/pins
	$(PYTHON) scripts/pin_order.py $(FINAL_DEF) build/pins
pins: build/pins/north.txt

# Register map: one source for the test software's header and the bench
REGISTER_MAP := doc/registers.toml
REGISTER_HEADER := doc/bellatrix_iq_regs.h
REGISTER_PACKAGE := tb/biq_reg_map_pkg.sv
registers:
	$(PYTHON) scripts/register_map.py $(REGISTER_MAP) --header $(REGISTER_HEADER) --package $(REGISTER_PACKAGE)

check-registers:
	mkdir -p build/registers
	$(PYTHON) scripts/register_map.py $(REGISTER_MAP) --header build/registers/regs.h \
	    --package build/registers/regs_pkg.sv --interface doc/interface.rst
	cmp build/registers/regs.h $(REGISTER_HEADER)
	cmp build/registers/regs_pkg.sv $(REGISTER_PACKAGE)

# Pictures of the final layout for the README, generated by this target and
# committed with the run that made them: doc/layout.png (cells by slice and
# unit, macros by kind, no wires), doc/layout_layers.png (every metal layer)
# and doc/layout_zoom.png (a window at the middle of the south edge).
# PICTURE_RUN names the run in the first picture's title.
FINAL_GDS ?= build/flow/out/final.gds
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
PICTURE_RUN ?=
picture: $(FINAL_DEF) $(FINAL_GDS) flow/picture_floorplan.py flow/picture_gds.py
	@mkdir -p build/picture
	$(PICTURE_PYTHON) flow/picture_floorplan.py --def $(FINAL_DEF) --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	    --title "bellatrix_iq$(if $(PICTURE_RUN), $(PICTURE_RUN)), final layout (make picture)" --out build/picture/layout.png \
	    > build/picture/floorplan.log 2>&1 || { tail -20 build/picture/floorplan.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture_gds.py -rd gds_in=$(FINAL_GDS) \
	    -rd out=build/picture/layout_layers.png -rd zoom_out=build/picture/layout_zoom.png > build/picture/picture.log 2>&1
	cp build/picture/layout.png build/picture/layout_layers.png build/picture/layout_zoom.png doc/

# CI: every step runs, each judged against signoff/pending, and all of them
# end within CI_MINUTES. Every step starts as soon as the steps it waits for
# have ended, and the cores are shared out by the thread counts of the steps
# rather than by CI_JOBS, which only has to exceed the number of steps that
# can run at once. Where build is a link to a cache that outlives a run, CI
# still starts the flow afresh, so that no check reads a layout of an earlier
# run.
# The checks of the layout wait for the whole flow, and then read the DEF of
# the last stage that passed in this run (CI_DEF), since the flow may stop
# short of its final stage. Equivalence takes the synthesized netlist when
# no stage of the layout passed.
CI_STEP = scripts/ci_step.sh
CI_MINUTES ?= 170
CI_JOBS ?= 16
EQUIV_CI_THREADS ?= 3
CI_FRESH := build/ci build/synth build/flow build/scan build/equiv build/xprop build/xprop-netlist
CI_SOURCES := ci-check-design ci-check-registers ci-lint ci-signoff-ci ci-check-xprop
CI_FLOW := ci-synth ci-floorplan ci-place ci-early ci-cts ci-route ci-final
CI_LAYOUT := ci-layout-ci ci-equiv ci-check-floorplan ci-check-scan ci-check-vt ci-check-xprop-netlist
.PHONY: picture ci $(CI_SOURCES) $(CI_FLOW) $(CI_LAYOUT)
ci_passed = $(shell awk -F'\t' '$$1 == "$(1)" && $$2 == "PASS"' build/ci/results.tsv 2>/dev/null)
CI_DEF = $(or $(if $(call ci_passed,final),$(FINAL_DEF)),$(if $(call ci_passed,route),build/flow/out/5_route.def), \
	$(if $(call ci_passed,cts),build/flow/out/4_cts.def),$(if $(call ci_passed,place),$(PLACED_DEF)),$(SYNTH_NETLIST))

ci: export CI_DEADLINE := $(shell echo $$(( $$(date +%s) + $(CI_MINUTES) * 60 )))
ci:
	rm -rf $(CI_FRESH)
	-$(MAKE) --output-sync=target -j $(CI_JOBS) $(CI_SOURCES) $(CI_FLOW) $(CI_LAYOUT)
	$(CI_STEP) --summary

ci-check-design:
	-$(CI_STEP) check-design 5 $(MAKE) check-design
ci-check-registers:
	-$(CI_STEP) check-registers 5 $(MAKE) check-registers
ci-lint:
	-$(CI_STEP) lint 10 $(MAKE) lint
ci-signoff-ci:
	-$(CI_STEP) signoff-ci 40 $(MAKE) signoff-ci
ci-check-xprop:
	-$(CI_STEP) check-xprop 15 $(MAKE) check-xprop

ci-synth:
	-$(CI_STEP) synth 20 $(MAKE) synth
ci-floorplan: ci-synth
	-$(CI_STEP) floorplan 20 --needs synth $(MAKE) floorplan
ci-place: ci-floorplan
	-$(CI_STEP) place 30 --needs floorplan $(MAKE) place
ci-early: ci-place
	-$(CI_STEP) early 30 --needs place $(MAKE) early
ci-cts: ci-place
	-$(CI_STEP) cts 30 --needs place $(MAKE) cts
ci-route: ci-cts
	-$(CI_STEP) route 60 --needs cts $(MAKE) route
ci-final: ci-route
	-$(CI_STEP) final 20 --needs route $(MAKE) final

ci-layout-ci: ci-final
	-$(CI_STEP) layout-ci 60 --needs route $(MAKE) layout-ci LAYOUT=$(CI_DEF)
ci-equiv: ci-final
	-$(CI_STEP) equiv 60 --needs synth $(MAKE) equiv THREADS=$(EQUIV_CI_THREADS) LAYOUT=$(CI_DEF)
# check-floorplan waits for check-scan, since both would otherwise trace the
# chains into build/scan at once, and the shift bench read a half-written netlist
ci-check-floorplan: ci-final ci-check-scan
	-$(CI_STEP) check-floorplan 10 --needs place $(MAKE) check-floorplan LAYOUT=$(CI_DEF)
ci-check-scan: ci-final
	-$(CI_STEP) check-scan 30 --needs place $(MAKE) check-scan LAYOUT=$(CI_DEF)
ci-check-vt: ci-final
	-$(CI_STEP) check-vt 5 --needs place $(MAKE) check-vt LAYOUT=$(CI_DEF)
ci-check-xprop-netlist: ci-final
	-$(CI_STEP) check-xprop-netlist 20 --needs place $(MAKE) check-xprop-netlist LAYOUT=$(CI_DEF)

# Sign-off rebuilds the layout from the committed sources and runs every
# sign-off check on it, then the project's own. check-views comes last,
# because it reads what equiv and check-xprop-netlist leave.
# SIGNOFF_ARGS passes options to the sign-off run, such as --record.
SIGNOFF_SCRIPTS := check-scan check-xprop check-xprop-netlist check-vt check-floorplan equiv check-views
SIGNOFF_THREADS ?= $(THREADS)
.PHONY: signoff

signoff:
	@test -z "$$(git status --porcelain)" || { echo "signoff: the checkout has changes; sign off a clean one"; exit 1; }
	rm -rf build/synth build/flow build/scan build/pins
	$(MAKE) final pins
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; done; \
	exit $$status
