# Equivalence of the placed partition against its RTL

EQUIV_BUILD := build/scoter_port/equiv
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(ASAP7)/lib/NLDM/asap7sc7p5t_$(group))) $(BANK_LIB)
EQUIV_WALL_S ?= 1200
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIB_LIST := $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(EQUIV_LIBS)))

# netlist of the placed partition
$(PORT_BUILD)/3_place.v: $(PORT_BUILD)/3_place.odb $(PORT_FLOW)/netlist.tcl
	$(port_env) FLOW_INPUT=$< $(call port_layout,$(PORT_FLOW)/netlist.tcl,$(PORT_BUILD)/logs/3_place_netlist.log)

# The proof starts from two cycles of reset_in. Data registers without a
# reset may power up as the proof chooses, and an x of the reference (the
# RTL reads its tail and slot arrays past their end, which simulation gives
# as x) may be any value.
# The scan outputs are off both sides and scan is held off, since the RTL
# ties scan_out low and the layout stitches the chains. The checker refuses
# inputs in its own folder and paths through links, so it runs in the real
# folder with its inputs one level below.
$(EQUIV_BUILD)/pass: $(PORT_BUILD)/3_place.v $(PORT_RTL) $(PORT_NETLIST) tools/equiv.mk tools/drop_outputs.py
	rm -rf $(EQUIV_BUILD)
	mkdir -p $(EQUIV_BUILD)/in
	python3 tools/drop_outputs.py $< $(EQUIV_BUILD)/in/net.v --top scoter_port --port scan_out
	$(SYNTH) ref --top scoter_port $(EQUIV_LIBS:%=--lib %) --blackbox fakeregfile_64x64 --ignore-assertions \
		--remove-port scan_out -o $(EQUIV_BUILD)/in/ref.v $(PORT_RTL) > $(EQUIV_BUILD)/ref.log 2>&1
	cp -r $(dir $(PORT_NETLIST))stages $(EQUIV_BUILD)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'scoter_port'"; \
	  echo "verilog_design2_top: 'scoter_port'"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "mode: replace"; \
	  echo "reset: {reset_in: 1}"; \
	  echo "reset_cycles: 2"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['rclk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	} > $(EQUIV_BUILD)/job.yaml
	cd $$(readlink -f $(EQUIV_BUILD)) && $(EQUIV) --config job.yaml > equiv.log 2>&1 || { tail -20 equiv.log; exit 1; }
	grep -h "Verdict" $(EQUIV_BUILD)/equiv.log
	touch $@

port-equiv: $(EQUIV_BUILD)/pass

.PHONY: port-equiv
