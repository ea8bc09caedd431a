# B0 timing ECO of both levels, on the A0 routed databases

# The start of each level is its A0 final database as the flow builds it,
# and the parasitics are those of the A0 sign-off run, which the ECO checks
# against the A0 DEF. A copy of an A0 run is named by these variables.
ECO_PORT_START ?= $(PORT_FINAL)/scoter_port.odb
ECO_PORT_PARASITICS ?= build/signoff/scoter_port/parasitics
ECO_PORT := $(PORT_BUILD)/b0
ECO_PORT_SDC := constraints/scoter_port_b0.sdc
ECO_COMMON := eco/common.tcl $(PORT_COMMON)

# sign-off's extraction of the A0 partition, where no whole run left one
$(ECO_PORT_PARASITICS)/SS.spef: | $(ECO_PORT_START)
	signoff run signoff/scoter_port.toml --only parasitics -j $(SIGNOFF_CORES) --out $(dir $(@D))

# hold, transition and setup repair, route, fillers and extraction
$(ECO_PORT)/inputs.sha: $(ECO_PORT_START) $(ECO_PORT_PARASITICS)/SS.spef $(ECO_PORT_SDC) $(ECO_COMMON) \
		eco/scoter_port/eco.tcl $(LAYOUT_SETTINGS) $(ECO_REPAIR) FORCE
	$(hash_inputs)
$(ECO_PORT)/scoter_port.odb: $(ECO_PORT)/inputs.sha
	mkdir -p $(ECO_PORT)/logs
	python3 eco/same_layout.py --def $(ECO_PORT_START:.odb=.def) --report $(dir $(ECO_PORT_PARASITICS))report.json
	$(port_env_tree) FLOW_SDC=$(ECO_PORT_SDC) FLOW_BUILD=$(ECO_PORT) FLOW_FINAL=$(ECO_PORT) \
	  FLOW_INPUT=$(ECO_PORT_START) ECO_PARASITICS=$(ECO_PORT_PARASITICS) FLOW_ECO_REPAIR=$(ECO_REPAIR) \
	  $(call port_layout,eco/scoter_port/eco.tcl,$(ECO_PORT)/logs/eco.log)
	@grep -E "^eco (A0|B0|changes)" $(ECO_PORT)/logs/eco.log

# GDS, as for A0
$(ECO_PORT)/gds.sha: $(ECO_PORT)/scoter_port.odb $(PORT_GDS_CELLS) FORCE
	$(hash_inputs)
$(ECO_PORT)/scoter_port.gds: $(ECO_PORT)/gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(ECO_PORT)/klayout.lyt --lef-files $(PORT_LEFS) --reference-dir $(ECO_PORT)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=scoter_port \
		-rd in_def=$(ECO_PORT)/scoter_port.def -rd in_files="$(PORT_GDS_CELLS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_PORT)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_PORT)/logs/gds.log 2>&1

# abstract and timing views for the top's B0, one session a corner
ECO_PORT_VIEWS := $(ECO_PORT)/views
$(ECO_PORT_VIEWS)/inputs.sha: $(ECO_PORT)/scoter_port.odb $(ECO_PORT_SDC) $(PORT_COMMON) $(LAYOUT_SETTINGS) \
		$(PORT_FLOW)/views.tcl $(PORT_FLOW)/supply_pins.py FORCE
	$(hash_inputs)
$(ECO_PORT_VIEWS)/scoter_port.lef: $(ECO_PORT_VIEWS)/inputs.sha
	grep -v '^set_driving_cell' $(ECO_PORT_SDC) > $(ECO_PORT_VIEWS)/scoter_port_views.sdc
	for corner in SS TT FF; do \
	  $(port_env) FLOW_CLOCK_TREE=1 FLOW_SDC=$(ECO_PORT_VIEWS)/scoter_port_views.sdc FLOW_CORNER=$$corner \
	    FLOW_BUILD=$(ECO_PORT) FLOW_INPUT=$(ECO_PORT)/scoter_port.odb FLOW_FINAL=$(ECO_PORT) \
	    $(call port_layout,$(PORT_FLOW)/views.tcl,$(ECO_PORT)/logs/views_$$corner.log) || exit 1; \
	done
	python3 $(PORT_FLOW)/supply_pins.py --lef $@ --def $(ECO_PORT)/scoter_port.def || { rm -f $@; exit 1; }

# The Liberty views come with the abstract.
$(ECO_PORT_VIEWS)/scoter_port_slow.lib $(ECO_PORT_VIEWS)/scoter_port_typical.lib $(ECO_PORT_VIEWS)/scoter_port_fast.lib: \
	$(ECO_PORT_VIEWS)/scoter_port.lef ;

# the partition's B0 netlist without fillers and taps, for the top's gate-level runs
$(ECO_PORT)/logic.sha: $(ECO_PORT)/scoter_port.odb $(PORT_FLOW)/logic_netlist.tcl FORCE
	$(hash_inputs)
$(ECO_PORT)/scoter_port_logic.v: $(ECO_PORT)/logic.sha
	FLOW_FINAL=$(ECO_PORT) $(call port_layout,$(PORT_FLOW)/logic_netlist.tcl,$(ECO_PORT)/logs/logic_netlist.log)

# timing views for the top's B0 sign-off, from the B0 partition's sign-off
# extraction, as for A0
ECO_PORT_SIGNOFF_VIEWS := $(ECO_PORT)/signoff_views
$(eval $(call port_signoff_views,$(ECO_PORT_SIGNOFF_VIEWS),$(ECO_PORT),$(ECO_PORT_SDC),$(ECO_PORT)/logs))

port-b0: $(ECO_PORT)/scoter_port.odb
port-b0-gds: $(ECO_PORT)/scoter_port.gds
port-b0-views: $(ECO_PORT_VIEWS)/scoter_port.lef
port-b0-logic-netlist: $(ECO_PORT)/scoter_port_logic.v
port-b0-signoff-views: $(ECO_PORT_SIGNOFF_VIEWS)/scoter_port_slow.lib

.PHONY: port-b0 port-b0-gds port-b0-views port-b0-logic-netlist port-b0-signoff-views

# The top's B0 reads the partition's B0 views and GDS. Its folder is laid
# out as the top's own build, so that the views step serves it as it is.
# The A0 top's final SPEF is sign-off's extraction of its DEF
# (flow/common/signoff_extraction.tcl), so the ECO starts from it.
ECO_TOP_START ?= $(TOP_FINAL)/scoter_rtr.odb
ECO_TOP_PARASITICS ?= $(TOP_FINAL)/scoter_rtr.spef
ECO_TOP := $(TOP_BUILD)/b0
ECO_TOP_FINAL := $(ECO_TOP)/final
ECO_TOP_SDC := constraints/scoter_rtr_b0.sdc
ECO_PORT_LEF := $(ECO_PORT_VIEWS)/scoter_port.lef
ECO_PORT_LIB := $(ECO_PORT_VIEWS)/scoter_port_slow.lib
ECO_PORT_FAST_LIB := $(ECO_PORT_VIEWS)/scoter_port_fast.lib
ECO_PORT_GDS := $(ECO_PORT)/scoter_port.gds
eco_top_env = PORT_LEF=$(ECO_PORT_LEF) PORT_LIB=$(ECO_PORT_LIB) PORT_FAST_LIB=$(ECO_PORT_FAST_LIB) TOP_SDC=$(ECO_TOP_SDC) \
	EXTRACT_LEFS="$(ECO_TOP_LEFS)"

$(ECO_TOP)/inputs.sha: $(ECO_TOP_START) $(ECO_TOP_PARASITICS) $(ECO_TOP_SDC) $(ECO_PORT_LEF) eco/common.tcl \
		eco/scoter_rtr/eco.tcl flow/scoter_rtr/route_calls.tcl flow/common/slvt_recovery.tcl flow/common/route_repeaters.tcl $(TOP_FLOW)/corners.tcl $(EXTRACTION_INPUTS) \
		$(LAYOUT_SETTINGS) $(TOP_TOOL_SETTINGS) $(ECO_TOOL_SETTINGS) FORCE
	$(hash_inputs)
$(ECO_TOP_FINAL)/scoter_rtr.odb: $(ECO_TOP)/inputs.sha
	$(eco_top_env) FLOW_ROOT=$(CURDIR) ECO_START=$(ECO_TOP_START) ECO_PARASITICS=$(ECO_TOP_PARASITICS) \
	  ECO_FINAL=$(ECO_TOP_FINAL) $(call top_layout,eco/scoter_rtr/eco.tcl,$(ECO_TOP)/eco.log)
	@grep -E "^eco (A0|B0|changes)" $(ECO_TOP)/eco.log

ECO_TOP_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ECO_PORT_GDS)
ECO_TOP_LEFS := $(filter-out $(PORT_LEF),$(TOP_LEFS)) $(ECO_PORT_LEF)
$(ECO_TOP_FINAL)/gds.sha: $(ECO_TOP_FINAL)/scoter_rtr.odb $(ECO_TOP_GDS_CELLS) FORCE
	$(hash_inputs)
$(ECO_TOP_FINAL)/scoter_rtr.gds: $(ECO_TOP_FINAL)/gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(ECO_TOP_FINAL)/klayout.lyt --lef-files $(ECO_TOP_LEFS) --reference-dir $(ECO_TOP_FINAL)
	taskset -c $(TOP_CPUS) env GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=scoter_rtr \
		-rd in_def=$(ECO_TOP_FINAL)/scoter_rtr.def -rd in_files="$(ECO_TOP_GDS_CELLS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_TOP_FINAL)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP)/gds.log 2>&1

ECO_TOP_VIEWS := $(ECO_TOP)/views
$(ECO_TOP_VIEWS)/inputs.sha: $(ECO_TOP_FINAL)/scoter_rtr.odb $(ECO_TOP_SDC) $(TOP_FLOW)/views.tcl $(ECO_PORT_LIB) FORCE
	$(hash_inputs)
$(ECO_TOP_VIEWS)/scoter_rtr.lef: $(ECO_TOP_VIEWS)/inputs.sha
	grep -v '^set_driving_cell' $(ECO_TOP_SDC) > $(ECO_TOP_VIEWS)/scoter_rtr_views.sdc
	for corner in SS TT FF; do \
	  TOP_BUILD=$(ECO_TOP) TOP_VIEW_CORNER=$$corner PORT_VIEWS=$(ECO_PORT_VIEWS) \
	    $(call top_layout,$(TOP_FLOW)/views.tcl,$(ECO_TOP)/views_$$corner.log) || exit 1; \
	done

top-b0: $(ECO_TOP_FINAL)/scoter_rtr.odb
top-b0-gds: $(ECO_TOP_FINAL)/scoter_rtr.gds
top-b0-views: $(ECO_TOP_VIEWS)/scoter_rtr.lef
b0: port-b0-gds port-b0-views top-b0-gds top-b0-views

.PHONY: top-b0 top-b0-gds top-b0-views b0

# Our own checks of the B0 ECO: the share of instances added, resized,
# moved or removed, and the hold buffers' share of cell area, against A0
ECO_PORT_A0_DEF ?= $(ECO_PORT_START:.odb=.def)
ECO_TOP_A0_DEF ?= $(ECO_TOP_START:.odb=.def)
checks-b0:
	@status=0; \
	python3 $(CHECK_FLOW)/eco_changes.py --level scoter_port=$(ECO_PORT_A0_DEF),$(ECO_PORT)/scoter_port.def \
	  scoter_rtr=$(ECO_TOP_A0_DEF),$(ECO_TOP_FINAL)/scoter_rtr.def || status=1; \
	python3 $(CHECK_FLOW)/vt_share.py --level scoter_port_b0=$(ECO_PORT)/scoter_port.def \
	  scoter_rtr_b0=$(ECO_TOP_FINAL)/scoter_rtr.def || status=1; \
	exit $$status

checks-b0-cases:
	! python3 $(CHECK_FLOW)/eco_changes.py --level case=$(CHECK_CASES)/eco_a0.def,$(CHECK_CASES)/eco_b0_moved.def
	! python3 $(CHECK_FLOW)/eco_changes.py --level case=$(CHECK_CASES)/eco_a0.def,$(CHECK_CASES)/eco_b0_hold.def
	! python3 eco/same_layout.py --def $(CHECK_CASES)/eco_a0.def --report $(CHECK_CASES)/eco_other_layout.json
	@echo "checks-b0-cases: every B0 check failed on its bad case"

CHECK_TARGETS += checks-b0
checks-cases: checks-b0-cases

.PHONY: checks-b0 checks-b0-cases
