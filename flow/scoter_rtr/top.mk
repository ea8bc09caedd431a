# scoter_rtr layout: floorplan, power grid, placement and first global route

include tools/tools.mk
include tools/top.mk
include flow/common/stages.mk

TOP_FLOW := flow/scoter_rtr
TOP_BUILD ?= build/scoter_rtr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Six threads on six fixed cores
TOP_THREADS ?= 6
TOP_CPUS ?= 0-5
top_layout = taskset -c $(TOP_CPUS) env $(call run_layout,$(1),$(2))
top_picture = taskset -c $(TOP_CPUS) $(call picture_run,$(1),$(2))
$(TOP_BUILD)/%.odb $(TOP_BUILD)/%.png: THREADS = $(TOP_THREADS)

# Partition views and top netlist; the provisional set stands in until the real ones exist
PORT_VIEWS ?= build/scoter_port/views
PROVISIONAL := $(TOP_BUILD)/provisional
PORT_LEF ?= $(firstword $(wildcard $(PORT_VIEWS)/scoter_port.lef) $(PROVISIONAL)/scoter_port.lef)
PORT_LIB ?= $(firstword $(wildcard $(PORT_VIEWS)/scoter_port_slow.lib) $(PROVISIONAL)/scoter_port.lib)
TOP_NETLIST ?= $(firstword $(wildcard $(TOP_BUILD)/synth/scoter_rtr.v) $(PROVISIONAL)/scoter_rtr.v)
TOP_SDC ?= $(if $(findstring $(PROVISIONAL),$(TOP_NETLIST)),$(PROVISIONAL)/scoter_rtr.sdc,constraints/scoter_rtr.sdc)

export PLATFORM_DIR TOP_BUILD PORT_LEF PORT_LIB TOP_NETLIST TOP_SDC

.PHONY: floorplan pdn place groute pictures
floorplan: $(TOP_BUILD)/floorplan.odb
pdn: $(TOP_BUILD)/pdn.odb
place: $(TOP_BUILD)/place.odb
groute: $(TOP_BUILD)/groute.odb
pictures: $(TOP_BUILD)/groute_congestion.png

LIBRARY_INPUTS := $(TOP_FLOW)/libraries.tcl $(PORT_LIB) $(TOP_SDC) $(LAYOUT_SETTINGS) $(TOP_TOOL_SETTINGS)

$(TOP_BUILD)/floorplan.sha: $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/check_tracks.tcl $(LIBRARY_INPUTS) $(PORT_LEF) $(TOP_NETLIST) FORCE
	$(hash_inputs)
$(TOP_BUILD)/pdn.sha: $(TOP_FLOW)/pdn.tcl $(LIBRARY_INPUTS) FORCE
	$(hash_inputs)
$(TOP_BUILD)/place.sha: $(TOP_FLOW)/place.tcl $(TOP_FLOW)/crossing.tcl $(LIBRARY_INPUTS) FORCE
	$(hash_inputs)
$(TOP_BUILD)/groute.sha: $(TOP_FLOW)/groute.tcl $(TOP_FLOW)/crossing.tcl $(LIBRARY_INPUTS) FORCE
	$(hash_inputs)
$(TOP_BUILD)/picture.sha: $(TOP_FLOW)/picture.tcl $(PORT_LEF) FORCE
	$(hash_inputs)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sha
	$(call top_layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.sha $(TOP_BUILD)/floorplan.odb
	$(call top_layout,$(TOP_FLOW)/pdn.tcl,$(TOP_BUILD)/pdn.log)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.sha $(TOP_BUILD)/pdn.odb
	$(call top_layout,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/place.log)
	@grep -E "crossing nets" $(TOP_BUILD)/place.log

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/groute.sha $(TOP_BUILD)/place.odb
	$(call top_layout,$(TOP_FLOW)/groute.tcl,$(TOP_BUILD)/groute.log)
	@grep -E "^(M[1-9]|Total) " $(TOP_BUILD)/groute.log
	@grep -E "crossing nets" $(TOP_BUILD)/groute.log
	python3 $(TOP_FLOW)/congestion.py $(TOP_BUILD)/groute_congestion.rpt --def $(TOP_BUILD)/floorplan.def \
		--lef $(PORT_LEF) --png $(TOP_BUILD)/groute_overflow.png

$(TOP_BUILD)/groute_congestion.png: $(TOP_BUILD)/picture.sha $(TOP_BUILD)/place.odb
	$(call top_picture,$(TOP_FLOW)/picture.tcl,$(TOP_BUILD)/picture.log)
