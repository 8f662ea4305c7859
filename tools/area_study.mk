# Area study of the bank pair's head jump (runs/area_study.rst). The design
# before the six repairs of route-17, the group-flag search of the patch in
# runs/area_study and route-17's own netlist are synthesized as the flow does
# (gatesyn, tools/synth.tcl) and measured in route-17's outline by the floor
# plan check. The checkpoint bits of one bank pair are synthesized alone.

AREA_STUDY := build/area-study
AREA_STUDY_BEFORE := e8a016b
AREA_STUDY_VARIANTS := before group-flags

.PHONY: area-study

area-study: $(FLOW_OUT)/final.gds $(SYNTH_DIR)/bellatrix_iq.v runs/area_study/group_flags.patch tools/area_study.tcl
	rm -rf $(AREA_STUDY)
	mkdir -p $(AREA_STUDY)/before $(AREA_STUDY)/group-flags $(AREA_STUDY)/checkpoint-store
	git archive $(AREA_STUDY_BEFORE) rtl | tar -x -C $(AREA_STUDY)/before
	cp -r rtl $(AREA_STUDY)/group-flags/
	patch -s -p1 -d $(AREA_STUDY)/group-flags < runs/area_study/group_flags.patch
	for variant in $(AREA_STUDY_VARIANTS); do \
		dir=$(AREA_STUDY)/$$variant; \
		rtl="$$(ls $$dir/rtl/*_pkg.sv) $$(ls $$dir/rtl/*.sv | grep -v _pkg.sv)"; \
		PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_RTL="$$rtl" SYNTH_SDC=$(SDC_FILES) SYNTH_OUT=$$dir \
		SYNTH_THREADS=$(FLOW_THREADS) ENTRIES= $(GATESYN) tools/synth.tcl > $$dir/synth.log 2>&1 \
			|| { tail -20 $$dir/synth.log; exit 1; }; \
	done
	PLATFORM_DIR=$(PLATFORM_DIR) STUDY_TOP=checkpoint_store STUDY_RTL=runs/area_study/checkpoint_store.sv \
	STUDY_SDC=runs/area_study/checkpoint_store.sdc STUDY_OUT=$(AREA_STUDY)/checkpoint-store \
	SYNTH_THREADS=$(FLOW_THREADS) $(GATESYN) tools/area_study.tcl > $(AREA_STUDY)/checkpoint-store/synth.log 2>&1 \
		|| { tail -20 $(AREA_STUDY)/checkpoint-store/synth.log; exit 1; }
	for netlist in $(AREA_STUDY)/before/bellatrix_iq.v $(AREA_STUDY)/group-flags/bellatrix_iq.v $(SYNTH_DIR)/bellatrix_iq.v; do \
		line=$$(DEF=$(FINAL_DEF) SYNTH_NETLIST=$$netlist CHAINS=build/scan/chains.tsv \
			openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | grep 'check-floorplan: utilization'); \
		[ -n "$$line" ] || { echo "area-study: no utilization line for $$netlist"; exit 1; }; \
		echo "$$netlist: $$(grep -o '\[FLOW-040\] [0-9].*' $$(dirname $$netlist)/synth.log | cut -d' ' -f2-)" >> $(AREA_STUDY)/summary.txt; \
		echo "  $$line" >> $(AREA_STUDY)/summary.txt; \
	done
	echo "checkpoint bits of one bank pair: $$(grep -o '\[FLOW-040\] [0-9].*' $(AREA_STUDY)/checkpoint-store/synth.log | cut -d' ' -f2-)" >> $(AREA_STUDY)/summary.txt
	cat $(AREA_STUDY)/summary.txt
