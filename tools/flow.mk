# Synthesis (gatesyn) and layout (laypnr through OpenROAD-flow-scripts) of bellatrix_iq

FLOW_THREADS ?= 8
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
KLAYOUT ?= klayout
ENTRIES ?=

SYNTH_DIR := build/synth
NETLIST ?= $(SYNTH_DIR)/bellatrix_iq.v
FLOW_DIR ?= build/flow
FLOW_OUT := $(FLOW_DIR)/out
FLOW_REPORTS := $(FLOW_DIR)/reports
STAMPS := $(FLOW_DIR)/stamps
ORFS_RESULTS := $(FLOW_DIR)/results/asap7/bellatrix_iq/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := constraints/bellatrix_iq.sdc
FLOORPLAN_SCRIPTS := flow/config.mk $(addprefix flow/,floorplan.tcl pins.tcl slices.tcl scan_swap.tcl macros.tcl taps.tcl pdn.tcl)
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
# The flavours that the layout uses (flow/config.mk): LVT and SLVT.
FLOW_VTS := LVT SLVT
SLOW_LIBS = $(sort $(foreach vt,$(FLOW_VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) $(MACRO_LIBS)
FAST_LIBS = $(sort $(filter-out %_250407.lib.gz,$(foreach vt,$(FLOW_VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)))) $(MACRO_LIBS)

# Cells the layout may not pick: the platform's list, flops without a scan
# twin, falling-edge and asynchronous flops, latches, clock gates, and any
# SLVT flop (flops stay LVT, SLVT is for logic only).
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *DFF*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL

# -j1: the flow's make runs its goals (do-1_synth do-floorplan, do-finish
# do-gds) and its sub-steps in order. Under a parallel parent make, such as
# make ci, they would otherwise start side by side, and the floorplan read a
# synthesis database that was not written yet.
ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts route eco final views place-report hold-classes port-reach FORCE

synth: $(SYNTH_DIR)/bellatrix_iq.v
floorplan: $(STAMPS)/floorplan.done
place: $(FLOW_OUT)/placed.def
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(FLOW_OUT)/final.gds

# A stage runs again when the content of its inputs changes, not their dates.
# $(call content_stamp,NAME,FILES,WORDS): the stamp's date moves only when
# the content of the files or the words change.
define content_stamp
$(STAMPS)/$(1).inputs: FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
$(eval $(call content_stamp,synth,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),ENTRIES=$(ENTRIES) $(shell $(GATESYN) --version 2>/dev/null)))

$(SYNTH_DIR)/bellatrix_iq.v: $(STAMPS)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILES) \
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(FLOW_THREADS) ENTRIES=$(ENTRIES) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(SYNTH_DIR)/synth.log || true

# floorplan: outline, pins, scan swap, macros, taps and power grid
$(eval $(call content_stamp,floorplan,$(NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS),$(FLOW_DONT_USE)))

$(STAMPS)/floorplan.inputs: $(NETLIST)

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	@mkdir -p $(ORFS_RESULTS)
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC_FILES) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	@mkdir -p $(FLOW_OUT)
	DB_IN=$(ORFS_RESULTS)/2_floorplan.odb DEF_OUT=$(FLOW_OUT)/2_floorplan.def $(LAYPNR) -exit flow/write_def.tcl > $(FLOW_DIR)/write_floorplan_def.log 2>&1
	touch $@

# placement, scan stitching and the placed DEF
$(eval $(call content_stamp,place,$(ORFS_RESULTS)/2_floorplan.odb $(ORFS_RESULTS)/2_floorplan.sdc flow/config.mk flow/scan_stitch.tcl flow/place_repair.tcl,$(FLOW_DONT_USE)))

$(STAMPS)/place.inputs: $(STAMPS)/floorplan.done

$(FLOW_OUT)/placed.def: $(STAMPS)/place.inputs
	$(ORFS) do-place
	@mkdir -p $(FLOW_OUT)
	DB_IN=$(ORFS_RESULTS)/3_place.odb DEF_OUT=$@ $(LAYPNR) -exit flow/write_def.tcl > $(FLOW_DIR)/write_placed_def.log 2>&1

# timing per mode at placement, and the picture of the placed block
place-report: $(FLOW_OUT)/placed.def flow/report_timing.tcl flow/picture.py
	@mkdir -p $(FLOW_REPORTS)
	for mode in func mbist shift; do \
		BIQ_SDC_MODE=$$mode DB_IN=$(ORFS_RESULTS)/3_place.odb REPORT=$(FLOW_REPORTS)/place_$$mode.txt \
		LIBS="$(SLOW_LIBS)" SDC=$(SDC_FILES) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/report_timing.tcl \
			> $(FLOW_REPORTS)/place_$$mode.log 2>&1 || exit 1; \
		grep -E '^(mode|wns|tns|hold)' $(FLOW_REPORTS)/place_$$mode.txt; \
	done
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/picture.py -rd platform=$(PLATFORM_DIR) \
		-rd def_in=$(FLOW_OUT)/placed.def -rd out=$(FLOW_REPORTS)/placed.png > $(FLOW_REPORTS)/picture.log 2>&1

# hold buffers that the tree stage added, by the paths they serve
hold-classes: scripts/hold_classes.tcl
	@mkdir -p $(FLOW_REPORTS)
	NAMES_ONLY=1 DB_IN=$(ORFS_RESULTS)/3_place.odb OUT=$(FLOW_REPORTS)/place_hold.txt \
		$(LAYPNR) -exit scripts/hold_classes.tcl > $(FLOW_REPORTS)/hold_classes.log 2>&1
	EARLIER=$(FLOW_REPORTS)/place_hold.txt DB_IN=$(ORFS_RESULTS)/4_cts.odb OUT=$(FLOW_REPORTS)/hold_classes.tsv \
		$(LAYPNR) -exit scripts/hold_classes.tcl >> $(FLOW_REPORTS)/hold_classes.log 2>&1
	grep '^hold' $(FLOW_REPORTS)/hold_classes.log

# distance from each pin to the first cell behind it, on the final layout
port-reach: $(FLOW_OUT)/final.gds scripts/port_reach.tcl
	@mkdir -p $(FLOW_REPORTS)
	DB_IN=$(ORFS_RESULTS)/6_final.odb OUT=$(FLOW_REPORTS)/port_reach.tsv \
		$(LAYPNR) -exit scripts/port_reach.tcl > $(FLOW_REPORTS)/port_reach.txt 2>&1 \
		|| { tail -5 $(FLOW_REPORTS)/port_reach.txt; exit 1; }
	grep -v '^read\|generated-by' $(FLOW_REPORTS)/port_reach.txt

# clock tree, with timing repaired against the constraints read again
$(eval $(call content_stamp,cts,$(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc $(SDC_FILES) flow/config.mk flow/cts_setup.tcl flow/spares.tcl flow/slices.tcl flow/cts.tcl flow/macro_clock.tcl flow/scan_restitch.tcl,$(FLOW_DONT_USE)))

$(STAMPS)/cts.inputs: $(FLOW_OUT)/placed.def

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(ORFS) do-cts
	@mkdir -p $(FLOW_OUT)
	DB_IN=$(ORFS_RESULTS)/4_cts.odb DEF_OUT=$(FLOW_OUT)/4_cts.def $(LAYPNR) -exit flow/write_def.tcl > $(FLOW_DIR)/write_cts_def.log 2>&1
	touch $@

# global and detailed routing, fill cells
# The router's own result is kept as 5_route_router.odb, which the ECO reads.
$(eval $(call content_stamp,route,$(ORFS_RESULTS)/4_cts.odb $(ORFS_RESULTS)/4_cts.sdc flow/config.mk flow/global_route.tcl,$(FLOW_DONT_USE)))

$(STAMPS)/route.inputs: $(STAMPS)/cts.done

$(STAMPS)/route.done: $(STAMPS)/route.inputs
	$(ORFS) do-route
	cp $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route_router.odb
	@mkdir -p $(FLOW_OUT)
	DB_IN=$(ORFS_RESULTS)/5_route.odb DEF_OUT=$(FLOW_OUT)/5_route.def $(LAYPNR) -exit flow/write_def.tcl > $(FLOW_DIR)/write_route_def.log 2>&1
	touch $@

# timing ECO on the routed block, written back as 5_route.odb
$(eval $(call content_stamp,eco,$(ORFS_RESULTS)/5_route_router.odb flow/config.mk flow/eco.tcl tools/eco_repair.tcl,$(FLOW_DONT_USE)))

$(STAMPS)/eco.inputs: $(STAMPS)/route.done

$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_REPAIR_TCL=$(CURDIR)/tools/eco_repair.tcl
	DB_IN=$(ORFS_RESULTS)/5_route.odb DEF_OUT=$(FLOW_OUT)/5_route.def $(LAYPNR) -exit flow/write_def.tcl > $(FLOW_DIR)/write_eco_def.log 2>&1
	touch $@

# final report, GDS merge and the hand-off files
$(eval $(call content_stamp,final,$(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route.sdc flow/config.mk flow/final_report.tcl,$(FLOW_DONT_USE)))

$(STAMPS)/final.inputs: $(STAMPS)/eco.done

$(FLOW_OUT)/final.gds: $(STAMPS)/final.inputs
	$(ORFS) do-finish do-gds
	@mkdir -p $(FLOW_OUT)
	cp $(ORFS_RESULTS)/6_final.def $(FLOW_OUT)/final.def
	cp $(ORFS_RESULTS)/6_final.v $(FLOW_OUT)/final.v
	cp $(ORFS_RESULTS)/6_final.gds $@

# hand-off views from the final database: GDS and DEF, netlist, SPEF, the
# SDC of every mode, the abstract, and a timing model for each corner and for
# each mode whose port arcs differ (func, mbist)
#
# Each model gets a laypnr session of its own, because with several corners
# loaded the fast model takes the slow clock-to-output. Models are written
# without the port drivers (BIQ_SDC_VIEWS), since a model would count the
# clock driver into every arc; the SDCs keep them. The kit's extraction rules
# hold one RC model, so the three corners share one extraction.
# An ECO names its own database, its layout folder and its views folder.
VIEWS_DIR ?= build/views
VIEWS_ODB ?= $(ORFS_RESULTS)/6_final.odb
VIEWS_FROM ?= $(FLOW_OUT)
VIEW_MODES := func mbist
VIEW_SCRIPTS := flow/views.tcl flow/views_abstract.tcl scripts/def_to_verilog.tcl scripts/read_layout.tcl $(SDC_FILES)
VIEW_SESSION = DB_IN=$(VIEWS_ODB) SDC=$(SDC_FILES) VIEWS=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit

views: $(VIEWS_DIR)/views.done

$(VIEWS_DIR)/views.done: $(VIEWS_FROM)/final.gds $(VIEW_SCRIPTS)
	rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_FROM)/final.gds $(VIEWS_DIR)/bellatrix_iq.gds
	cp $(VIEWS_FROM)/final.def $(VIEWS_DIR)/bellatrix_iq.def
	DEF=$(VIEWS_FROM)/final.def NETLIST=$(VIEWS_DIR)/bellatrix_iq.v \
		$(OPENROAD) -exit -no_init -no_splash scripts/def_to_verilog.tcl > $(VIEWS_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/netlist.log; exit 1; }
	for mode in $(VIEW_MODES); do \
		extract=$$([ $$mode = func ] && echo 1 || echo 0); \
		BIQ_SDC_MODE=$$mode BIQ_SDC_VIEWS=1 VIEW_CORNER=slow VIEW_EXTRACT=$$extract LIBS="$(SLOW_LIBS)" $(VIEW_SESSION) flow/views.tcl \
			> $(VIEWS_DIR)/$${mode}_slow.log 2>&1 || { tail -20 $(VIEWS_DIR)/$${mode}_slow.log; exit 1; }; \
	done
	cp $(VIEWS_DIR)/bellatrix_iq_slow.spef $(VIEWS_DIR)/bellatrix_iq_typ.spef
	cp $(VIEWS_DIR)/bellatrix_iq_slow.spef $(VIEWS_DIR)/bellatrix_iq_fast.spef
	for mode in $(VIEW_MODES); do \
		BIQ_SDC_MODE=$$mode BIQ_SDC_VIEWS=1 VIEW_CORNER=fast VIEW_EXTRACT=0 LIBS="$(FAST_LIBS)" $(VIEW_SESSION) flow/views.tcl \
			> $(VIEWS_DIR)/$${mode}_fast.log 2>&1 || { tail -20 $(VIEWS_DIR)/$${mode}_fast.log; exit 1; }; \
	done
	LIBS="$(SLOW_LIBS)" $(VIEW_SESSION) flow/views_abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	touch $@
