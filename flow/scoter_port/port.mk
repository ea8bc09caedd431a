# scoter_port layout stages

ifndef TOOLS_MK
include tools/tools.mk
endif
include flow/synth.mk

PORT_BUILD := build/scoter_port
PORT_FLOW := flow/scoter_port
PORT_COMMON := flow/common/setup.tcl

# Each stage runs in its own session and reads the database of the one
# before it.
port_env = FLOW_ROOT=$(CURDIR) FLOW_DESIGN=scoter_port FLOW_BUILD=$(PORT_BUILD) \
	FLOW_NETLIST=$(PORT_NETLIST) FLOW_SDC=$(PORT_SDC) THREADS=$(THREADS) \
	FLOW_SIGNAL_LAYERS=M2-M6 FLOW_CLOCK_LAYERS=M4-M6

# floorplan: outline, banks, pins and taps
$(PORT_BUILD)/2_1_floorplan.sha: $(PORT_NETLIST) $(PORT_SDC) $(PORT_COMMON) $(PORT_FLOW)/floorplan.tcl FORCE
	$(hash_inputs)
$(PORT_BUILD)/2_1_floorplan.odb: $(PORT_BUILD)/2_1_floorplan.sha
	mkdir -p $(PORT_BUILD)/logs $(PORT_BUILD)/reports
	$(port_env) $(call run_layout,$(PORT_FLOW)/floorplan.tcl,$(PORT_BUILD)/logs/2_1_floorplan.log)

# power grid
$(PORT_BUILD)/2_2_pdn.sha: $(PORT_BUILD)/2_1_floorplan.odb $(PORT_COMMON) $(PORT_FLOW)/pdn.tcl FORCE
	$(hash_inputs)
$(PORT_BUILD)/2_2_pdn.odb: $(PORT_BUILD)/2_2_pdn.sha
	$(port_env) FLOW_INPUT=$(PORT_BUILD)/2_1_floorplan.odb $(call run_layout,$(PORT_FLOW)/pdn.tcl,$(PORT_BUILD)/logs/2_2_pdn.log)

# scan flops
$(PORT_BUILD)/2_3_scan.sha: $(PORT_BUILD)/2_2_pdn.odb $(PORT_COMMON) $(PORT_FLOW)/scan.tcl FORCE
	$(hash_inputs)
$(PORT_BUILD)/2_3_scan.odb: $(PORT_BUILD)/2_3_scan.sha
	$(port_env) FLOW_INPUT=$(PORT_BUILD)/2_2_pdn.odb $(call run_layout,$(PORT_FLOW)/scan.tcl,$(PORT_BUILD)/logs/2_3_scan.log)

# global placement, scan chains, repair and detailed placement
$(PORT_BUILD)/3_place.sha: $(PORT_BUILD)/2_3_scan.odb $(PORT_COMMON) $(PORT_FLOW)/place.tcl $(PORT_FLOW)/chains.tcl FORCE
	$(hash_inputs)
$(PORT_BUILD)/3_place.odb: $(PORT_BUILD)/3_place.sha
	$(port_env) FLOW_INPUT=$(PORT_BUILD)/2_3_scan.odb $(call run_layout,$(PORT_FLOW)/place.tcl,$(PORT_BUILD)/logs/3_place.log)

# abstract and timing views for the top, one session a corner, so that no
# view takes another corner's delays
PORT_VIEWS := $(PORT_BUILD)/views
$(PORT_VIEWS)/inputs.sha: $(PORT_BUILD)/3_place.odb $(PORT_SDC) $(PORT_COMMON) $(PORT_FLOW)/views.tcl FORCE
	$(hash_inputs)
$(PORT_VIEWS)/scoter_port.lef: $(PORT_VIEWS)/inputs.sha
	grep -v '^set_driving_cell' $(PORT_SDC) > $(PORT_VIEWS)/scoter_port_views.sdc
	for corner in SS TT FF; do \
	  $(port_env) FLOW_SDC=$(PORT_VIEWS)/scoter_port_views.sdc FLOW_CORNER=$$corner FLOW_INPUT=$(PORT_BUILD)/3_place.odb \
	    $(call run_layout,$(PORT_FLOW)/views.tcl,$(PORT_BUILD)/logs/4_views_$$corner.log) || exit 1; \
	done

# floorplan and scan targets on the placed design
port-check: $(PORT_BUILD)/3_place.odb
	python3 flow/check_floorplan.py --def $(PORT_BUILD)/3_place.def \
		--settings $(PORT_FLOW)/port.mk $(PORT_FLOW)/floorplan.tcl $(PORT_FLOW)/chains.tcl

port-synth: $(PORT_NETLIST)
port-floorplan: $(PORT_BUILD)/2_1_floorplan.odb
port-pdn: $(PORT_BUILD)/2_2_pdn.odb
port-scan: $(PORT_BUILD)/2_3_scan.odb
port-place: $(PORT_BUILD)/3_place.odb
port-views: $(PORT_VIEWS)/scoter_port.lef

.PHONY: port-synth port-floorplan port-pdn port-scan port-place port-views port-check

# The check must fail on a layout that breaks the targets.
port-check-cases:
	! python3 flow/check_floorplan.py --def tests/cases/floorplan_bad.def > /dev/null

.PHONY: port-check-cases
