# Checks of our own beside sign-off

ifndef TOOLS_MK
include tools/tools.mk
endif
include tools/checks.mk

ASAP7 ?= $(FLOW_HOME)/platforms/asap7
BANK_LIB ?= $(ASAP7)/lib/NLDM/fakeregfile_64x64.lib
CHECKS := build/checks
CHECK_FLOW := flow/checks
CHECK_CASES := tests/cases/checks
PORT_FINAL_NETLIST := build/scoter_port/final/scoter_port.v
PORT_FINAL_DEF := build/scoter_port/final/scoter_port.def
PORT_FINAL_SPEF := build/scoter_port/final/scoter_port.spef
PORT_SYNTH_NETLIST := build/scoter_port/synth/scoter_port.v
BANK_MODEL := rtl/macros/fakeregfile_64x64.sv

# The top is taken at its newest layout stage. A stage written before the
# last rerun of an earlier one is stale, so the newest file wins over the
# order of the stages.
TOP_BUILD_DIR := build/scoter_rtr
TOP_STAGES := final/scoter_rtr route_eco route route_global cts groute
TOP_LAYOUT_FILES := $(foreach stage,$(TOP_STAGES),$(wildcard $(TOP_BUILD_DIR)/$(stage).odb))
TOP_LAYOUT := $(if $(TOP_LAYOUT_FILES),$(firstword $(shell ls -t $(TOP_LAYOUT_FILES))))
TOP_LAYOUT_DEF := $(TOP_LAYOUT:.odb=.def)
TOP_STAGE := $(patsubst scoter_rtr,final,$(notdir $(basename $(TOP_LAYOUT))))
TOP_FINAL_DEF := $(TOP_BUILD_DIR)/final/scoter_rtr.def
TOP_LAYOUT_NETLIST := $(if $(TOP_LAYOUT),$(CHECKS)/flat/scoter_rtr_$(TOP_STAGE).v,$(TOP_BUILD_DIR)/synth/scoter_rtr.v)
TOP_SPEF := $(if $(filter final,$(TOP_STAGE)),$(wildcard $(TOP_BUILD_DIR)/final/scoter_rtr.spef))
TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

CHECK_TARGETS := checks-scan checks-x checks-floorplan checks-cells checks-power checks-flat checks-eco
.PHONY: checks checks-cases $(CHECK_TARGETS)

# Every check runs, and the target fails if any of them failed.
checks:
	@status=0; for target in $(CHECK_TARGETS); do \
	  echo "== $$target"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; exit $$status

$(CHECKS)/cells.v: $(CHECK_FLOW)/cell_models.py
	mkdir -p $(@D)
	python3 $< --output $@

# scan shift through every chain of the routed partition and of the top
checks-scan: $(CHECKS)/cells.v
	@$(top_netlist)
	@status=0; \
	python3 $(CHECK_FLOW)/scan_shift.py --top scoter_port --netlist $(PORT_FINAL_NETLIST) \
	  --models $< $(BANK_MODEL) --work $(CHECKS)/scan_port \
	  --simulator "$(CHECK_SIMULATOR) scan_shift_tb" || status=1; \
	python3 $(CHECK_FLOW)/scan_shift.py --top scoter_rtr --netlist $(TOP_LAYOUT_NETLIST) $(PORT_FINAL_NETLIST) \
	  --models $< $(BANK_MODEL) --work $(CHECKS)/scan_rtr \
	  --simulator "$(CHECK_SIMULATOR) scan_shift_tb" || status=1; \
	exit $$status

# no unknown control output after reset, in the top's RTL and the partition's netlist
checks-x: $(CHECKS)/cells.v
	@status=0; \
	python3 $(CHECK_FLOW)/x_check.py --top scoter_rtr --ports $(TOP_BUILD_DIR)/synth/scoter_rtr.v \
	  --files $< $(BANK_MODEL) $(TOP_RTL) --controls '*_out_valid' '*_in_credit' ahb_hreadyout ahb_hresp \
	  --reset rrst_n=low hrst_n=low --work $(CHECKS)/x_rtr --simulator "$(CHECK_SIMULATOR) x_check_tb" || status=1; \
	python3 $(CHECK_FLOW)/x_check.py --top scoter_port --ports $(PORT_SYNTH_NETLIST) \
	  --files $< $(BANK_MODEL) $(PORT_SYNTH_NETLIST) --controls 'req_*' win_add credit_return lane_valid \
	  --reset reset_in=high rrst_n=low --work $(CHECKS)/x_port --simulator "$(CHECK_SIMULATOR) x_check_tb" || status=1; \
	exit $$status

# partition utilization at the floorplan, channels and notch at the top
checks-floorplan:
	@status=0; \
	python3 $(CHECK_FLOW)/utilization.py --netlist $(PORT_SYNTH_NETLIST) --def build/scoter_port/2_1_floorplan.def || status=1; \
	python3 $(CHECK_FLOW)/channels.py --def $(TOP_BUILD_DIR)/floorplan.def --lef build/scoter_port/views/scoter_port.lef || status=1; \
	exit $$status

# the top's sign-off configurations carry the power sources of the grid as built
checks-power:
	@status=0; \
	for config in signoff/scoter_rtr.toml signoff/scoter_rtr_b0.toml; do \
	  python3 $(CHECK_FLOW)/power_sources.py --written $(TOP_BUILD_DIR)/power_sources.toml --config $$config || status=1; \
	done; \
	exit $$status

# SLVT share and hold buffers per level
checks-cells:
	@status=0; \
	python3 $(CHECK_FLOW)/vt_share.py --level scoter_port=$(PORT_FINAL_DEF) scoter_rtr=$(TOP_LAYOUT_DEF) || status=1; \
	python3 $(CHECK_FLOW)/hold_buffers.py --level scoter_port=$(PORT_FINAL_DEF) scoter_rtr=$(TOP_LAYOUT_DEF) || status=1; \
	exit $$status

# Netlist of the top's newest layout. The layout is read, never made: it
# is no prerequisite, so that a check never starts the top's stages.
top_netlist = if [ -n "$(TOP_LAYOUT)" ] && [ ! $(TOP_LAYOUT_NETLIST) -nt $(TOP_LAYOUT) ]; then \
	  mkdir -p $(CHECKS)/flat && CHECK_INPUT=$(TOP_LAYOUT) CHECK_OUTPUT=$(TOP_LAYOUT_NETLIST) \
	  $(CHECK_LAYOUT) $(CHECK_FLOW)/write_netlist.tcl > $(CHECKS)/flat/write_netlist.log 2>&1 || exit 1; fi

# flat timing across the hierarchy, both modes, slow and fast, with each
# level's sign-off extraction
checks-flat:
	@$(top_netlist)
	python3 $(CHECK_FLOW)/flat_timing.py --port-def $(PORT_FINAL_DEF) --port-runs 'build/signoff/scoter_port*' \
	  --port-netlist $(PORT_FINAL_NETLIST) --port-spef $(PORT_FINAL_SPEF) \
	  --top-def $(or $(TOP_LAYOUT_DEF),$(TOP_FINAL_DEF)) --top-runs 'build/signoff/scoter_rtr*' --top-netlist $(TOP_LAYOUT_NETLIST) \
	  --top-stage $(TOP_STAGE) $(if $(TOP_SPEF),--top-spef $(TOP_SPEF)) \
	  --mode func=constraints/scoter_rtr.sdc shift=constraints/scoter_rtr_shift.sdc \
	  --timer "$(CHECK_TIMER)" --jobs $(CHECK_TIMER_JOBS) --work $(CHECKS)/flat

# B0 ECO estimate on each routed level
eco_env = CHECK_MACRO_LEFS="$(2)" CHECK_MACRO_LIBS_SS="$(3)" CHECK_MACRO_LIBS_FF="$(4)" CHECK_DEF=$(1) CHECK_SDC=$(5) \
	CHECK_DATA_TRANSITION=100 CHECK_HOLD_UNCERTAINTY=10 CHECK_REPEATERS=$(6)
eco_spef = $(CHECK_FLOW)/parasitics.py --def $(1) --runs 'build/signoff/$(2)*' --netlist $(3) --spef $(4)
eco_run = if spefs=$$(python3 $(call eco_spef,$(1),$(2),$(3),$(4))); then set -- $$spefs; \
	  $(5) CHECK_SPEF_SS=$$1 CHECK_SPEF_FF=$$2 $(CHECK_LAYOUT) $(CHECK_FLOW)/eco_estimate.tcl > $(CHECKS)/eco/$(2).log 2>&1; \
	else echo "no routed layout with parasitics: $(1)" > $(CHECKS)/eco/$(2).log; fi

PORT_MACROS := $(ASAP7)/lef/fakeregfile_64x64.lef
TOP_MACROS := $(PORT_MACROS) build/scoter_port/views/scoter_port.lef
TOP_MACRO_SS := $(BANK_LIB) build/scoter_port/views/scoter_port_slow.lib
TOP_MACRO_FF := $(BANK_LIB) build/scoter_port/views/scoter_port_fast.lib
PORT_ECO_ENV = $(call eco_env,$(PORT_FINAL_DEF),$(PORT_MACROS),$(BANK_LIB),$(BANK_LIB),constraints/scoter_port.sdc,repair)
TOP_ECO_ENV = $(call eco_env,$(TOP_FINAL_DEF),$(TOP_MACROS),$(TOP_MACRO_SS),$(TOP_MACRO_FF),constraints/scoter_rtr.sdc,routes)

checks-eco:
	@mkdir -p $(CHECKS)/eco
	@$(call eco_run,$(PORT_FINAL_DEF),scoter_port,$(PORT_FINAL_NETLIST),$(PORT_FINAL_SPEF),$(PORT_ECO_ENV))
	@$(call eco_run,$(TOP_FINAL_DEF),scoter_rtr,$(TOP_BUILD_DIR)/final/scoter_rtr.v,$(TOP_BUILD_DIR)/final/scoter_rtr.spef,$(TOP_ECO_ENV))
	python3 $(CHECK_FLOW)/eco_limits.py --level scoter_port=$(CHECKS)/eco/scoter_port.log scoter_rtr=$(CHECKS)/eco/scoter_rtr.log

# A received hand-off folder, or one Liberty file, against this checkout's
# own build of it, for example HANDOFF_RECEIVED=incoming/a0/scoter_rtr
# HANDOFF_REBUILT=build/handoff/a0/scoter_rtr. It needs a received folder,
# so it is not one of the checks above.
checks-liberty:
	$(if $(and $(HANDOFF_RECEIVED),$(HANDOFF_REBUILT)),,$(error give HANDOFF_RECEIVED and HANDOFF_REBUILT))
	python3 $(CHECK_FLOW)/liberty_compare.py --received $(HANDOFF_RECEIVED) --rebuilt $(HANDOFF_REBUILT)

.PHONY: checks-liberty

# Each check must fail on its bad case.
checks-cases: $(CHECKS)/cells.v
	! python3 $(CHECK_FLOW)/scan_shift.py --top scoter_port --netlist $(PORT_FINAL_NETLIST) --cut 3 \
	  --models $< $(BANK_MODEL) --work $(CHECKS)/cases/scan_cut --simulator "$(CHECK_SIMULATOR) scan_shift_tb"
	mkdir -p $(CHECKS)/cases/x_seeded
	sed -f $(CHECK_CASES)/unreset_ahb_state.sed rtl/scoter_ahb_hclk.sv > $(CHECKS)/cases/x_seeded/scoter_ahb_hclk.sv
	! python3 $(CHECK_FLOW)/x_check.py --top scoter_rtr --ports $(TOP_BUILD_DIR)/synth/scoter_rtr.v \
	  --files $< $(BANK_MODEL) $(subst rtl/scoter_ahb_hclk.sv,$(CHECKS)/cases/x_seeded/scoter_ahb_hclk.sv,$(TOP_RTL)) \
	  --controls '*_out_valid' '*_in_credit' ahb_hreadyout ahb_hresp \
	  --reset rrst_n=low hrst_n=low --work $(CHECKS)/cases/x_seeded --simulator "$(CHECK_SIMULATOR) x_check_tb"
	! python3 $(CHECK_FLOW)/utilization.py --netlist $(PORT_SYNTH_NETLIST) --def $(CHECK_CASES)/utilization_bad.def
	! python3 $(CHECK_FLOW)/channels.py --def $(CHECK_CASES)/channels_bad.def --lef $(CHECK_CASES)/scoter_port_outline.lef
	! python3 $(CHECK_FLOW)/channels.py --def $(CHECK_CASES)/notch_bad.def --lef $(CHECK_CASES)/scoter_port_outline.lef
	! python3 $(CHECK_FLOW)/vt_share.py --level case=$(CHECK_CASES)/slvt_bad.def
	! python3 $(CHECK_FLOW)/hold_buffers.py --level case=$(CHECK_CASES)/hold_bad.def
	! python3 $(CHECK_FLOW)/eco_limits.py --level case=$(CHECK_CASES)/eco_estimate_bad.txt
	! python3 $(CHECK_FLOW)/flat_timing.py --port-def $(CHECK_CASES)/utilization_bad.def --port-runs 'build/signoff/scoter_port*' \
	  --port-netlist $(CHECK_CASES)/missing.v --port-spef $(CHECK_CASES)/missing.spef \
	  --top-def $(or $(TOP_LAYOUT_DEF),$(TOP_FINAL_DEF)) --top-runs 'build/signoff/scoter_rtr*' \
	  --top-netlist $(TOP_LAYOUT_NETLIST) --top-stage synth --mode func=constraints/scoter_rtr.sdc \
	  --timer "$(CHECK_TIMER)" --work $(CHECKS)/cases/flat
	! python3 $(CHECK_FLOW)/liberty_compare.py --received $(CHECK_CASES)/liberty_received.lib --rebuilt $(CHECK_CASES)/liberty_rebuilt_bad.lib
	python3 $(CHECK_FLOW)/power_sources.py --written $(CHECK_CASES)/power_sources_written.toml --config $(CHECK_CASES)/power_sources_written.toml
	! python3 $(CHECK_FLOW)/power_sources.py --written $(CHECK_CASES)/power_sources_written.toml --config $(CHECK_CASES)/power_sources_stale.toml
	@echo "checks-cases: every check failed on its bad case"
