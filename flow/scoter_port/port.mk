# scoter_port layout stages

ifndef TOOLS_MK
include tools/tools.mk
endif
ifndef PICTURE
include tools/top.mk
endif
include flow/synth.mk

PORT_BUILD := build/scoter_port
PORT_FLOW := flow/scoter_port
PORT_COMMON := flow/common/setup.tcl

# Each stage runs in its own session and reads the database of the one
# before it, on eight fixed cores apart from the top's.
PORT_CPUS ?= 7-14
port_layout = taskset -c $(PORT_CPUS) env $(call run_layout,$(1),$(2))
port_env = FLOW_ROOT=$(CURDIR) FLOW_DESIGN=scoter_port FLOW_BUILD=$(PORT_BUILD) \
	FLOW_NETLIST=$(PORT_NETLIST) FLOW_SDC=$(PORT_SDC) THREADS=$(THREADS) \
	FLOW_SIGNAL_LAYERS=M2-M6 FLOW_CLOCK_LAYERS=M4-M6

# floorplan: outline, banks, pins and taps
$(PORT_BUILD)/2_1_floorplan.sha: $(PORT_NETLIST) $(PORT_SDC) $(PORT_COMMON) $(PORT_FLOW)/floorplan.tcl FORCE
	$(hash_inputs)
$(PORT_BUILD)/2_1_floorplan.odb: $(PORT_BUILD)/2_1_floorplan.sha
	mkdir -p $(PORT_BUILD)/logs $(PORT_BUILD)/reports
	$(port_env) $(call port_layout,$(PORT_FLOW)/floorplan.tcl,$(PORT_BUILD)/logs/2_1_floorplan.log)

# power grid
$(PORT_BUILD)/2_2_pdn.sha: $(PORT_BUILD)/2_1_floorplan.odb $(PORT_COMMON) $(PORT_FLOW)/pdn.tcl FORCE
	$(hash_inputs)
$(PORT_BUILD)/2_2_pdn.odb: $(PORT_BUILD)/2_2_pdn.sha
	$(port_env) FLOW_INPUT=$(PORT_BUILD)/2_1_floorplan.odb $(call port_layout,$(PORT_FLOW)/pdn.tcl,$(PORT_BUILD)/logs/2_2_pdn.log)

# scan flops
$(PORT_BUILD)/2_3_scan.sha: $(PORT_BUILD)/2_2_pdn.odb $(PORT_COMMON) flow/common/scan.tcl $(PORT_FLOW)/scan.tcl FORCE
	$(hash_inputs)
$(PORT_BUILD)/2_3_scan.odb: $(PORT_BUILD)/2_3_scan.sha
	$(port_env) FLOW_INPUT=$(PORT_BUILD)/2_2_pdn.odb $(call port_layout,$(PORT_FLOW)/scan.tcl,$(PORT_BUILD)/logs/2_3_scan.log)

# global placement, scan chains, repair and detailed placement
$(PORT_BUILD)/3_place.sha: $(PORT_BUILD)/2_3_scan.odb $(PORT_COMMON) flow/common/scan.tcl $(PORT_FLOW)/place.tcl $(PORT_FLOW)/chains.tcl FORCE
	$(hash_inputs)
$(PORT_BUILD)/3_place.odb: $(PORT_BUILD)/3_place.sha
	$(port_env) FLOW_INPUT=$(PORT_BUILD)/2_3_scan.odb $(call port_layout,$(PORT_FLOW)/place.tcl,$(PORT_BUILD)/logs/3_place.log)

# Stages behind the placement time and repair at the slow and fast corners
# together, and read the constraints with the clock tree built.
port_env_both = $(port_env) FLOW_CORNERS="SS FF"
port_env_tree = $(port_env_both) FLOW_CLOCK_TREE=1

# clock tree, timing and hold repair
$(PORT_BUILD)/4_cts.sha: $(PORT_BUILD)/3_place.odb $(PORT_SDC) $(PORT_COMMON) $(LAYOUT_SETTINGS) $(PORT_FLOW)/cts.tcl FORCE
	$(hash_inputs)
$(PORT_BUILD)/4_cts.odb: $(PORT_BUILD)/4_cts.sha
	$(port_env_both) FLOW_INPUT=$(PORT_BUILD)/3_place.odb $(call port_layout,$(PORT_FLOW)/cts.tcl,$(PORT_BUILD)/logs/4_cts.log)

# global route with repair, then detailed route
$(PORT_BUILD)/5_route.sha: $(PORT_BUILD)/4_cts.odb $(PORT_SDC) $(PORT_COMMON) $(LAYOUT_SETTINGS) $(PORT_FLOW)/route.tcl FORCE
	$(hash_inputs)
$(PORT_BUILD)/5_2_route.odb: $(PORT_BUILD)/5_route.sha
	$(port_env_tree) FLOW_INPUT=$(PORT_BUILD)/4_cts.odb $(call port_layout,$(PORT_FLOW)/route.tcl,$(PORT_BUILD)/logs/5_route.log)

# fillers, extraction and the final database, netlist and constraints
PORT_FINAL := $(PORT_BUILD)/final
$(PORT_FINAL)/inputs.sha: $(PORT_BUILD)/5_2_route.odb $(PORT_SDC) $(PORT_COMMON) $(LAYOUT_SETTINGS) $(PORT_FLOW)/finish.tcl FORCE
	$(hash_inputs)
$(PORT_FINAL)/scoter_port.odb: $(PORT_FINAL)/inputs.sha
	$(port_env_tree) FLOW_INPUT=$(PORT_BUILD)/5_2_route.odb FLOW_FINAL=$(PORT_FINAL) \
	  $(call port_layout,$(PORT_FLOW)/finish.tcl,$(PORT_BUILD)/logs/6_final.log)

# GDS: the final DEF with the cells' layouts merged in by KLayout. The
# technology file lists the LEFs relative to the DEF's folder, so it is
# made there. The register file has no layout and stays an empty cell.
PORT_GDS_CELLS := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PORT_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeregfile_64x64.lef
$(PORT_FINAL)/gds.sha: $(PORT_FINAL)/scoter_port.odb $(PORT_GDS_CELLS) FORCE
	$(hash_inputs)
$(PORT_FINAL)/scoter_port.gds: $(PORT_FINAL)/gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(PORT_FINAL)/klayout.lyt --lef-files $(PORT_LEFS) --reference-dir $(PORT_FINAL)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=scoter_port \
		-rd in_def=$(PORT_FINAL)/scoter_port.def -rd in_files="$(PORT_GDS_CELLS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(PORT_FINAL)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(PORT_BUILD)/logs/6_gds.log 2>&1

# picture of the final layout for the run records
$(PORT_FINAL)/scoter_port.png: $(PORT_FINAL)/scoter_port.odb $(PORT_FLOW)/picture.tcl
	PLATFORM_DIR=$(ASAP7) FLOW_FINAL=$(PORT_FINAL) taskset -c $(PORT_CPUS) \
	  $(call picture_run,$(PORT_FLOW)/picture.tcl,$(PORT_BUILD)/logs/6_picture.log)

# abstract and timing views for the top, from the routed database and its
# parasitics, one session a corner, so that no view takes another corner's
# delays
PORT_VIEWS := $(PORT_BUILD)/views
$(PORT_VIEWS)/inputs.sha: $(PORT_FINAL)/scoter_port.odb $(PORT_SDC) $(PORT_COMMON) $(LAYOUT_SETTINGS) $(PORT_FLOW)/views.tcl \
		$(PORT_FLOW)/supply_pins.py FORCE
	$(hash_inputs)
$(PORT_VIEWS)/scoter_port.lef: $(PORT_VIEWS)/inputs.sha
	grep -v '^set_driving_cell' $(PORT_SDC) > $(PORT_VIEWS)/scoter_port_views.sdc
	for corner in SS TT FF; do \
	  $(port_env) FLOW_CLOCK_TREE=1 FLOW_SDC=$(PORT_VIEWS)/scoter_port_views.sdc FLOW_CORNER=$$corner \
	    FLOW_INPUT=$(PORT_FINAL)/scoter_port.odb FLOW_FINAL=$(PORT_FINAL) \
	    $(call port_layout,$(PORT_FLOW)/views.tcl,$(PORT_BUILD)/logs/7_views_$$corner.log) || exit 1; \
	done
	python3 $(PORT_FLOW)/supply_pins.py --lef $@ --def $(PORT_FINAL)/scoter_port.def || { rm -f $@; exit 1; }

# Timing views for the top's sign-off, from the partition's sign-off
# extraction of the same layout. The layout tool's own extraction reads the
# partition's wires with about 8% more capacitance, which made the lane arcs
# of the layout views up to 15 ps slower than the same paths timed flat
# (run 021). The top is laid out against the layout views, which need no
# sign-off of the partition first, and signed off against these.
PORT_SIGNOFF_RUNS := build/signoff/scoter_port*

# $(call port_signoff_views,FOLDER,ROUTED FOLDER,SDC,LOG FOLDER): views of the
# routed partition in ROUTED FOLDER (its .odb, .def, .v and .spef), one
# session a corner, from the sign-off run that read that very DEF
define port_signoff_views
$(1)/inputs.sha: $(2)/scoter_port.odb $(3) $$(PORT_COMMON) $$(LAYOUT_SETTINGS) \
		$$(PORT_FLOW)/signoff_views.tcl flow/checks/parasitics.py $$(wildcard $$(PORT_SIGNOFF_RUNS)/report.json) FORCE
	mkdir -p $$(@D)
	$$(hash_inputs)
$(1)/scoter_port_slow.lib: $(1)/inputs.sha
	grep -v '^set_driving_cell' $(3) > $(1)/scoter_port_views.sdc
	for corner in SS TT FF; do \
	  spef=$$$$(python3 flow/checks/parasitics.py --signoff-only --def $(2)/scoter_port.def --runs '$$(PORT_SIGNOFF_RUNS)' \
	    --netlist $(2)/scoter_port.v --spef $(2)/scoter_port.spef --corners $$$$corner) || exit 1; \
	  $$(port_env) FLOW_CLOCK_TREE=1 FLOW_SDC=$(1)/scoter_port_views.sdc FLOW_CORNER=$$$$corner \
	    FLOW_INPUT=$(2)/scoter_port.odb FLOW_PARASITICS=$$$$spef FLOW_VIEWS=$(1) \
	    $$(call port_layout,$$(PORT_FLOW)/signoff_views.tcl,$(4)/7_signoff_views_$$$$corner.log) || exit 1; \
	done
$(1)/scoter_port_typical.lib $(1)/scoter_port_fast.lib: $(1)/scoter_port_slow.lib ;
endef

PORT_SIGNOFF_VIEWS := $(PORT_BUILD)/signoff_views
$(eval $(call port_signoff_views,$(PORT_SIGNOFF_VIEWS),$(PORT_FINAL),$(PORT_SDC),$(PORT_BUILD)/logs))
port-signoff-views: $(PORT_SIGNOFF_VIEWS)/scoter_port_slow.lib
.PHONY: port-signoff-views

# The Liberty views come with the abstract.
$(PORT_VIEWS)/scoter_port_slow.lib $(PORT_VIEWS)/scoter_port_typical.lib $(PORT_VIEWS)/scoter_port_fast.lib: $(PORT_VIEWS)/scoter_port.lef ;

# the partition's netlist without fillers and taps, which stands for it in
# the top's gate-level runs
$(PORT_FINAL)/logic.sha: $(PORT_FINAL)/scoter_port.odb $(PORT_FLOW)/logic_netlist.tcl FORCE
	$(hash_inputs)
$(PORT_FINAL)/scoter_port_logic.v: $(PORT_FINAL)/logic.sha
	FLOW_FINAL=$(PORT_FINAL) $(call port_layout,$(PORT_FLOW)/logic_netlist.tcl,$(PORT_BUILD)/logs/6_logic_netlist.log)

# floorplan and scan targets on the placed design
port-check: $(PORT_BUILD)/3_place.odb
	python3 flow/check_floorplan.py --def $(PORT_BUILD)/3_place.def \
		--settings $(PORT_FLOW)/port.mk $(PORT_FLOW)/floorplan.tcl $(PORT_FLOW)/chains.tcl

port-synth: $(PORT_NETLIST)
port-floorplan: $(PORT_BUILD)/2_1_floorplan.odb
port-pdn: $(PORT_BUILD)/2_2_pdn.odb
port-scan: $(PORT_BUILD)/2_3_scan.odb
port-place: $(PORT_BUILD)/3_place.odb
port-cts: $(PORT_BUILD)/4_cts.odb
port-route: $(PORT_BUILD)/5_2_route.odb
port-final: $(PORT_FINAL)/scoter_port.odb
port-gds: $(PORT_FINAL)/scoter_port.gds
port-picture: $(PORT_FINAL)/scoter_port.png
port-views: $(PORT_VIEWS)/scoter_port.lef
port-logic-netlist: $(PORT_FINAL)/scoter_port_logic.v

.PHONY: port-synth port-floorplan port-pdn port-scan port-place port-cts port-route port-final port-gds port-picture port-views port-logic-netlist port-check

# The check must fail on a layout that breaks the targets.
port-check-cases:
	! python3 flow/check_floorplan.py --def tests/cases/floorplan_bad.def > /dev/null

.PHONY: port-check-cases
