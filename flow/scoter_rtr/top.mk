# scoter_rtr layout: floorplan, power grid, placement and first global route

include tools/tools.mk
include tools/top.mk
include flow/common/stages.mk

TOP_FLOW := flow/scoter_rtr
TOP_BUILD ?= build/scoter_rtr
TOP_FINAL := $(TOP_BUILD)/final
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Five threads on five fixed cores: run 023 was laid out so, and a run repeats
# exactly only at the same count
TOP_THREADS ?= 5
TOP_CPUS ?= 0-4
top_layout = taskset -c $(TOP_CPUS) env $(call run_layout,$(1),$(2))
top_picture = taskset -c $(TOP_CPUS) $(call picture_run,$(1),$(2))
$(TOP_BUILD)/%.odb $(TOP_BUILD)/%.png: THREADS = $(TOP_THREADS)

# Partition views and top netlist
# These are exported, so a make called from a recipe takes the parent's
# values: each must name the file that its own rule makes.
PORT_VIEWS ?= build/scoter_port/views
PORT_LEF ?= $(PORT_VIEWS)/scoter_port.lef
PORT_LIB ?= $(PORT_VIEWS)/scoter_port_slow.lib
PORT_FAST_LIB ?= $(PORT_VIEWS)/scoter_port_fast.lib
PORT_GDS ?= build/scoter_port/final/scoter_port.gds
TOP_NETLIST ?= $(TOP_BUILD)/synth/scoter_rtr.v
TOP_SDC ?= constraints/scoter_rtr.sdc

export PLATFORM_DIR TOP_BUILD PORT_LEF PORT_LIB PORT_FAST_LIB TOP_NETLIST TOP_SDC

.PHONY: floorplan pdn place groute pictures cts route route-eco final gds final-picture views
floorplan: $(TOP_BUILD)/floorplan.odb
pdn: $(TOP_BUILD)/pdn.odb
place: $(TOP_BUILD)/place.odb
groute: $(TOP_BUILD)/groute.odb
pictures: $(TOP_BUILD)/groute_congestion.png
cts: $(TOP_BUILD)/cts.odb
route: $(TOP_BUILD)/route.odb
route-eco: $(TOP_BUILD)/route_eco.odb
final: $(TOP_FINAL)/scoter_rtr.odb
gds: $(TOP_FINAL)/scoter_rtr.gds
final-picture: $(TOP_FINAL)/scoter_rtr.png
views: $(TOP_BUILD)/views/scoter_rtr.lef

LIBRARY_INPUTS := $(TOP_FLOW)/libraries.tcl $(PORT_LIB) $(TOP_SDC) $(LAYOUT_SETTINGS) $(TOP_TOOL_SETTINGS)

$(TOP_BUILD)/floorplan.sha: $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/check_tracks.tcl $(TOP_FLOW)/scan.tcl flow/common/scan.tcl $(LIBRARY_INPUTS) $(PORT_LEF) $(TOP_NETLIST) FORCE
	$(hash_inputs)
$(TOP_BUILD)/pdn.sha: $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/pin_clearance.tcl $(LIBRARY_INPUTS) FORCE
	$(hash_inputs)
$(TOP_BUILD)/place.sha: $(TOP_FLOW)/place.tcl $(TOP_FLOW)/chains.tcl flow/common/scan.tcl $(TOP_FLOW)/crossing.tcl $(LIBRARY_INPUTS) FORCE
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

# Stages behind the tree time and repair at the slow and fast corners.
# The last stages extract as sign-off does, by OpenROAD from the DEF
EXTRACTION_INPUTS := flow/common/signoff_extraction.tcl flow/common/extract.tcl
export EXTRACT_LEFS = $(TOP_LEFS)

CORNER_INPUTS := $(TOP_FLOW)/corners.tcl $(PORT_LIB) $(PORT_FAST_LIB) $(TOP_SDC) $(LAYOUT_SETTINGS) $(TOP_TOOL_SETTINGS)

$(TOP_BUILD)/cts.sha: $(TOP_FLOW)/cts.tcl $(CORNER_INPUTS) $(TOP_BUILD)/place.odb FORCE
	$(hash_inputs)
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sha
	$(call top_layout,$(TOP_FLOW)/cts.tcl,$(TOP_BUILD)/cts.log)
	@grep -E "^clock |^corner " $(TOP_BUILD)/cts.log

# The route stops after the global route when that misses setup by far or
# overflows, and leaves route_global.odb to read. TOP_ROUTE_SETUP_FLOOR (ps)
# lowers the setup bound for a layout whose worst paths have been read.
$(TOP_BUILD)/route.sha: $(TOP_FLOW)/route.tcl $(CORNER_INPUTS) $(TOP_ROUTED_REPAIR) $(TOP_BUILD)/cts.odb FORCE
	$(hash_inputs)
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.sha
	$(call top_layout,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/route.log)
	@grep -E "^global route:|^corner " $(TOP_BUILD)/route.log

# Last slew repair on the routed top's whole extraction
$(TOP_BUILD)/route_eco.sha: $(TOP_FLOW)/route_eco.tcl $(TOP_FLOW)/route_calls.tcl eco/common.tcl $(EXTRACTION_INPUTS) $(CORNER_INPUTS) $(TOP_BUILD)/route.odb FORCE
	$(hash_inputs)
$(TOP_BUILD)/route_eco.odb: $(TOP_BUILD)/route_eco.sha
	$(call top_layout,$(TOP_FLOW)/route_eco.tcl,$(TOP_BUILD)/route_eco.log)
	@grep -E "^eco |^route eco" $(TOP_BUILD)/route_eco.log

# The final database, then SLVT cells with slack to spare back to LVT, then
# repeaters on the routed wires of the pins still over the slew limit
$(TOP_FINAL)/inputs.sha: $(TOP_FLOW)/finish.tcl $(TOP_FLOW)/vt_recovery.tcl flow/common/slvt_recovery.tcl $(TOP_FLOW)/slew_fix.tcl \
		flow/common/route_repeaters.tcl eco/common.tcl $(TOP_FLOW)/route_calls.tcl $(EXTRACTION_INPUTS) $(CORNER_INPUTS) $(TOP_BUILD)/route_eco.odb FORCE
	$(hash_inputs)
$(TOP_FINAL)/scoter_rtr.odb: $(TOP_FINAL)/inputs.sha
	$(call top_layout,$(TOP_FLOW)/finish.tcl,$(TOP_BUILD)/final.log)
	@grep -E "^corner " $(TOP_BUILD)/final.log
	$(call top_layout,$(TOP_FLOW)/vt_recovery.tcl,$(TOP_BUILD)/vt_recovery.log)
	@grep -E "^corner |^SLVT " $(TOP_BUILD)/vt_recovery.log
	$(call top_layout,$(TOP_FLOW)/slew_fix.tcl,$(TOP_BUILD)/slew_fix.log)
	@grep -E "^eco |^slew fix|^route eco" $(TOP_BUILD)/slew_fix.log

# The final stage writes its extraction beside the database.
$(TOP_FINAL)/scoter_rtr.spef: $(TOP_FINAL)/scoter_rtr.odb ;

# GDS: the final DEF with the cells' and the partition's layouts merged in
# by KLayout. The technology file lists the LEFs relative to the DEF's
# folder, so it is made there. The partition's own GDS carries its
# register files as empty cells.
TOP_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PORT_GDS)
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PORT_LEF)
$(TOP_FINAL)/gds.sha: $(TOP_FINAL)/scoter_rtr.odb $(TOP_GDS_CELLS) FORCE
	$(hash_inputs)
$(TOP_FINAL)/scoter_rtr.gds: $(TOP_FINAL)/gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(TOP_FINAL)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_FINAL)
	taskset -c $(TOP_CPUS) env GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=scoter_rtr \
		-rd in_def=$(TOP_FINAL)/scoter_rtr.def -rd in_files="$(TOP_GDS_CELLS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_FINAL)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/gds.log 2>&1

# picture of the routed top for the run records
$(TOP_FINAL)/scoter_rtr.png: $(TOP_FINAL)/scoter_rtr.odb $(TOP_FLOW)/final_picture.tcl
	$(call top_picture,$(TOP_FLOW)/final_picture.tcl,$(TOP_BUILD)/final_picture.log)

# abstract and timing views of the routed top for chip integration, one
# session a corner, from constraints without the driving cells
TOP_VIEWS := $(TOP_BUILD)/views
$(TOP_VIEWS)/inputs.sha: $(TOP_FINAL)/scoter_rtr.odb $(TOP_SDC) $(TOP_FLOW)/views.tcl $(wildcard $(PORT_VIEWS)/scoter_port_*.lib) FORCE
	$(hash_inputs)
$(TOP_VIEWS)/scoter_rtr.lef: $(TOP_VIEWS)/inputs.sha
	grep -v '^set_driving_cell' $(TOP_SDC) > $(TOP_VIEWS)/scoter_rtr_views.sdc
	for corner in SS TT FF; do \
	  TOP_VIEW_CORNER=$$corner PORT_VIEWS=$(PORT_VIEWS) $(call top_layout,$(TOP_FLOW)/views.tcl,$(TOP_BUILD)/views_$$corner.log) || exit 1; \
	done
