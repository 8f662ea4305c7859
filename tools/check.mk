# Checks that call the simulator, the equivalence checker or the timer by
# name: check-xprop (poppy), equiv (gatesyn ref, eqcheck) and check-views
# (laypnr)

PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

# four-state simulation
XPROP_TB := tests/xprop/bellatrix_iq_xprop_tb.sv
XPROP_SEED ?= 1

.PHONY: check-xprop check-xprop-netlist equiv check-views

check-xprop:
	mkdir -p build/xprop
	printf '%s\n' $(MODELS) $(RTL) $(XPROP_TB) > build/xprop/files.f
	poppy sim -f build/xprop/files.f --top bellatrix_iq_xprop_tb --seed $(XPROP_SEED) --threads 1 \
	    > build/xprop/run.log 2>&1; status=$$?; cat build/xprop/run.log; \
	    if [ $$status -ne 0 ]; then echo "check-xprop: the simulator exited $$status"; exit 1; fi
	@grep -q '^XPROP PASS' build/xprop/run.log

# The same bench on the netlist of the layout, with the kit's cell
# models, which take the place of the project's own clock gate model.
check-xprop-netlist:
	$(layout_needed)
	mkdir -p build/xprop-netlist
	DEF=$(LAYOUT) NETLIST=build/xprop-netlist/netlist.v \
	    $(OPENROAD) -exit -no_init -no_splash scripts/def_to_verilog.tcl > build/xprop-netlist/netlist.log 2>&1 \
	    || { tail -20 build/xprop-netlist/netlist.log; exit 1; }
	$(PYTHON) scripts/kit_cell_models.py build/xprop-netlist/cells.v
	printf '%s\n' build/xprop-netlist/cells.v $(filter-out macros/cells/%,$(MODELS)) $(filter %_pkg.sv,$(RTL)) \
	    build/xprop-netlist/netlist.v $(XPROP_TB) > build/xprop-netlist/files.f
	poppy sim -f build/xprop-netlist/files.f --top bellatrix_iq_xprop_tb --seed $(XPROP_SEED) --threads 1 -nospecify \
	    > build/xprop-netlist/run.log 2>&1; status=$$?; grep -v 'warning: ifnone' build/xprop-netlist/run.log; \
	    if [ $$status -ne 0 ]; then echo "check-xprop-netlist: the simulator exited $$status"; exit 1; fi
	@grep -q '^XPROP PASS' build/xprop-netlist/run.log

# equivalence of the flow's last netlist against the RTL
#
# eqcheck refuses inputs in its own folder and paths through a link, so it
# runs in the real folder behind build/equiv with its inputs in in/. The
# netlist is written from the layout that LAYOUT names, or taken as it is
# where LAYOUT names a synthesized netlist. Scan outputs come off both sides
# and scan_en is held at 0. EQUIV_RENAME names a map of instances to rename
# in the copy that eqcheck reads, for an ECO whose RTL registers sit in spare
# flops (eco/registers.map): eqcheck pairs them by name, and without the map
# ECO 1 ended in no answer (exit 2). Only exit 0 passes. Seen to fail (exit 1) on a
# copy of a netlist in which one AND2 cell was turned into an OR2. A proof
# leaves the SHA-256 of the netlist it proved in proved.sha256, which
# check-views reads.
EQUIV_DIR = $(realpath build)/equiv
SYNTH_STAGES ?= build/synth/stages
EQUIV_SOURCE = $(LAYOUT)
EQUIV_BUDGET_S ?= 3000
EQUIV_VTS := LVT RVT SLVT
EQUIV_GROUPS := SEQ_%_SS_nldm_220123.lib INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
                AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz
EQUIV_LIBS = $(foreach vt,$(EQUIV_VTS),$(foreach group,$(EQUIV_GROUPS),$(PLATFORM_LIB)/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
             $(PLATFORM_LIB)/fakeram7_128x64.lib $(PLATFORM_LIB)/fakeregfile_32x46.lib

equiv:
	$(layout_needed)
	@test -d $(SYNTH_STAGES) || { echo "equiv: $(SYNTH_STAGES) is missing; synthesis must keep its stages"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in/lib
	for lib in $(EQUIV_LIBS); do \
	    name=$$(basename $$lib .gz); \
	    case $$lib in *.gz) gzip -dc $$lib > $(EQUIV_DIR)/in/lib/$$name ;; *) cp $$lib $(EQUIV_DIR)/in/lib/$$name ;; esac; \
	done
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
	case $(EQUIV_SOURCE) in \
	    *.def) DEF=$(EQUIV_SOURCE) NETLIST=$(EQUIV_DIR)/in/layout.v \
	           $(OPENROAD) -exit -no_init -no_splash scripts/def_to_verilog.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	           || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; } ;; \
	    *) cp $(EQUIV_SOURCE) $(EQUIV_DIR)/in/layout.v ;; \
	esac
	$(PYTHON) scripts/strip_ports.py $(EQUIV_DIR)/in/layout.v $(EQUIV_DIR)/in/net.v scan_out
	$(if $(EQUIV_RENAME),$(PYTHON) scripts/rename_instances.py $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/renamed.v $(EQUIV_RENAME) \
	    && mv $(EQUIV_DIR)/renamed.v $(EQUIV_DIR)/in/net.v)
	gatesyn ref --top $(TOP) $$(for lib in $(EQUIV_DIR)/in/lib/*.lib; do printf -- '--lib %s ' $$lib; done) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(cd $(EQUIV_DIR) && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd,)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'axi_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    grep -E 'Verdict|diagnosis' eqcheck.log | tail -5; \
	    echo "equiv: $(EQUIV_SOURCE) against the RTL, exit $$status"; \
	    if [ $$status -eq 0 ]; then sha256sum in/layout.v | cut -d' ' -f1 > proved.sha256; fi; \
	    exit $$status

# hand-off views: the timing model of each mode and corner against the flat
# block under the specification's budgets, the abstract against the DEF and
# the pin order files rebuilt from that DEF, the netlist against the one that
# equivalence and the netlist simulation passed, and the SPEF against the DEF's
# nets
#
# The abstract is held to PINS_DIR (build/pins), not to the committed doc/pins, which
# may come from an earlier layout: place_pins orders the pins inside each
# region afresh for every netlist. Sign-off holds doc/pins equal to
# build/pins.
CHECK_VIEWS := build/check-views
VIEW_CASES := tests/cases/views
PORT_SLACK = CASES=$(VIEW_CASES) $(LAYPNR) -threads $(FLOW_THREADS) -exit scripts/port_slack.tcl

check-views: $(VIEWS_DIR)/views.done $(PINS_DIR)/north.txt
	rm -rf $(CHECK_VIEWS)
	mkdir -p $(CHECK_VIEWS)
	$(PYTHON) scripts/check_timing_model.py wrapper $(VIEWS_DIR)/bellatrix_iq.v $(CHECK_VIEWS)/top.v
	status=0; \
	for mode in $(VIEW_MODES); do for corner in slow fast; do \
	    name=$$mode.$$corner; libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	    ROLE=flat LIBS="$$libs" OUT=$(CHECK_VIEWS)/flat.$$name.tsv DB_IN=$(VIEWS_ODB) \
	        SPEF=$(VIEWS_DIR)/bellatrix_iq_$$corner.spef SDC=$(SDC_FILES) BIQ_SDC_MODE=$$mode BIQ_SDC_VIEWS=1 \
	        $(PORT_SLACK) > $(CHECK_VIEWS)/flat.$$name.log 2>&1 || { tail -5 $(CHECK_VIEWS)/flat.$$name.log; status=1; continue; }; \
	    ROLE=model LIBS=$(VIEWS_DIR)/bellatrix_iq_$${mode}_$$corner.lib OUT=$(CHECK_VIEWS)/model.$$name.tsv \
	        TOP_NETLIST=$(CHECK_VIEWS)/top.v OFFSETS=$(CHECK_VIEWS)/flat.$$name.tsv.offsets \
	        $(PORT_SLACK) > $(CHECK_VIEWS)/model.$$name.log 2>&1 || { tail -5 $(CHECK_VIEWS)/model.$$name.log; status=1; continue; }; \
	    $(PYTHON) scripts/check_timing_model.py compare $(CHECK_VIEWS)/flat.$$name.tsv $(CHECK_VIEWS)/model.$$name.tsv \
	        $$name || status=1; \
	done; done; \
	$(PYTHON) scripts/check_abstract.py $(VIEWS_DIR)/bellatrix_iq.lef $(VIEWS_DIR)/bellatrix_iq.def $(PINS_DIR) || status=1; \
	$(PYTHON) scripts/check_netlist_spef.py $(VIEWS_DIR)/bellatrix_iq.v $(VIEWS_DIR)/bellatrix_iq.def \
	    $(VIEWS_DIR)/bellatrix_iq_slow.spef $(VIEWS_DIR)/bellatrix_iq_typ.spef $(VIEWS_DIR)/bellatrix_iq_fast.spef \
	    --proved build/equiv/proved.sha256 --simulated build/xprop-netlist --lef $(wildcard $(PLATFORM_LEF)/*.lef) || status=1; \
	if [ $$status -eq 0 ]; then echo "check-views: PASS"; else echo "check-views: FAIL"; fi; \
	exit $$status
