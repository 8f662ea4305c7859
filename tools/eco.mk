# ECO 1 (STATUS bit 13, DEFER_DROP) on route-16: the resynthesized patched
# RTL, and the laypnr session on the final database of the base flow, then the
# flow's final report and GDS merge in a flow variant of its own

ECO1_VARIANT := eco1
ECO1_RESULTS := $(FLOW_DIR)/results/asap7/bellatrix_iq/$(ECO1_VARIANT)
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_ORFS = $(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO1_SYNTH)/bellatrix_iq.v

.PHONY: eco1 eco1-synth

eco1: $(ECO1_OUT)/final.gds
eco1-synth: $(ECO1_SYNTH)/bellatrix_iq.v

# the patched RTL, synthesized as the frozen design was (files.synth of the ECO)
$(ECO1_SYNTH)/bellatrix_iq.v: $(ECO1_SRC)/applied tools/synth.tcl $(SDC_FILES)
	@mkdir -p $(ECO1_SYNTH)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=$(SDC_FILES) \
	SYNTH_OUT=$(ECO1_SYNTH) SYNTH_THREADS=$(FLOW_THREADS) ENTRIES=$(ENTRIES) \
	$(GATESYN) tools/synth.tcl > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }

# the metal-only change on route-16's final database
$(eval $(call content_stamp,eco1,$(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.sdc flow/config.mk flow/eco1.tcl flow/final_report.tcl,$(FLOW_DONT_USE)))

$(STAMPS)/eco1.inputs: $(FLOW_OUT)/final.gds

$(ECO1_OUT)/final.gds: $(STAMPS)/eco1.inputs
	rm -rf $(ECO1_RESULTS) $(FLOW_DIR)/logs/asap7/bellatrix_iq/$(ECO1_VARIANT) \
		$(FLOW_DIR)/reports/asap7/bellatrix_iq/$(ECO1_VARIANT) $(FLOW_DIR)/objects/asap7/bellatrix_iq/$(ECO1_VARIANT)
	mkdir -p $(ECO1_RESULTS)
	cp $(ORFS_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_1_start.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_start.sdc
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 > /dev/null
	$(ECO1_ORFS) do-6_final.sdc do-6_report do-gds
	@mkdir -p $(ECO1_OUT)
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_OUT)/final.def
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_OUT)/final.v
	cp $(ECO1_RESULTS)/6_final.gds $@
