# Scoter-RTR: RTL to GDS of the partition and the router, and the checks

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/scoter_rtr/top.mk
include flow/scoter_port/port.mk
include tools/equiv.mk
include tools/swap_equiv.mk
include tools/mutants.mk
include model/model.mk
include flow/checks/checks.mk

# The B0 ECO's stages, where its make include exists
ECO_MK := $(wildcard eco/*.mk)
include $(ECO_MK)

# Hand-off folders of both levels
include flow/handoff.mk

CI := build/ci
SIGNOFF_CORES ?= 8

# Checks of every landing
# The function run sets the pace of CI, which has the machine to itself, so
# it takes most of the cores, and the partition's flow, the proof and both
# early runs go beside it on the rest. Its mutant check builds one proof of
# the whole router that holds about 30 GB, and the kernel kills that first
# when memory runs short, so the steps beside it stay small.
CI_JOBS ?= 6
CI_FUNCTION_CORES ?= 12
CI_EARLY_CORES ?= 4
CI_CHECKS := ci-function ci-model ci-port ci-equiv ci-early ci-constraints ci-plan

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target $(CI_CHECKS)
	@echo "ci: all checks passed"

ci-model:
	cd model && python3 -m unittest -q

# lock, design, bench, coverage and mutants of the router's RTL and testbench
# The partition's gate-level model is its routed netlist, which CI does not
# build: these checks only need a netlist with its ports, and take the
# synthesized one.
CI_PORT_MODEL := -D port_model=$(PORT_NETLIST)
ci-function: $(PORT_NETLIST)
	signoff run signoff/scoter_rtr.toml --only lock,design,bench,coverage,mutants --out $(CI)/function -j $(CI_FUNCTION_CORES) $(CI_PORT_MODEL)

# the partition through placement, held to its floorplan and scan targets
ci-port: port-place port-check port-check-cases

ci-equiv: port-equiv port-swap-equiv port-swap-equiv-bad

# The B0 constraints are written from the A0 ones (constraints/b0_sdc.py);
# the committed files must agree with it, and a stale file and an A0 file
# without its transition line must fail.
B0_SDC_CASES := tests/cases/b0_sdc
ci-constraints:
	python3 constraints/b0_sdc.py --check
	python3 constraints/b0_sdc.py --check $(B0_SDC_CASES)/a0.sdc:$(B0_SDC_CASES)/b0_good.sdc
	! python3 constraints/b0_sdc.py --check $(B0_SDC_CASES)/a0.sdc:$(B0_SDC_CASES)/b0_stale.sdc
	! python3 constraints/b0_sdc.py --check $(B0_SDC_CASES)/a0_no_transition.sdc:$(B0_SDC_CASES)/b0_good.sdc
	@echo "ci-constraints: B0 constraints agree with A0's, and both bad cases fail"

# make signoff and make handoff on a copy of the committed files, as dry
# runs: every file that their makes ask for must have a rule, as in a clean
# checkout
CI_PLAN := $(CI)/plan
ci-plan:
	rm -rf $(CI_PLAN)
	mkdir -p $(CI_PLAN)/tree
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(CI_PLAN)/tree
	for goal in signoff handoff; do \
	  $(MAKE) -C $(CI_PLAN)/tree --no-print-directory -n $$goal > $(CI_PLAN)/$$goal.log 2>&1 || \
	    { grep -E '\*\*\*' $(CI_PLAN)/$$goal.log; echo "ci-plan: make $$goal fails on a clean checkout"; exit 1; }; \
	done
	@echo "ci-plan: make signoff and make handoff find every rule on a clean checkout"

# constraints and taps of both levels before routing
ci-early: ci-early-port ci-early-rtr

ci-early-port: port-place
	signoff run signoff/scoter_port.toml --early $(PORT_BUILD)/3_place.def --out $(CI)/early-port -j $(CI_EARLY_CORES)

ci-early-rtr: $(RTR_NETLIST) $(PORT_NETLIST)
	signoff run signoff/scoter_rtr.toml --early $(RTR_NETLIST) --out $(CI)/early-rtr -j $(CI_EARLY_CORES) $(CI_PORT_MODEL)

.PHONY: ci ci-model ci-function ci-port ci-equiv ci-early ci-early-port ci-early-rtr ci-constraints ci-plan

# Every level from a clean checkout to GDS, A0 and then its B0 ECO, with
# the sign-off command on each and the project's own checks. A failure here
# is the next work. The top is laid out against the partition's layout views
# and signed off against views from the partition's sign-off extraction, so
# the partition is signed off first, and each B0 ECO reads the parasitics of
# its level's A0 run. The top's synthesis reads the partition's slow view
# only when that exists as make starts, so the top is synthesized by a make
# of its own after the views are made.
signoff: port-gds port-views port-logic-netlist
	signoff run signoff/scoter_port.toml -j $(SIGNOFF_CORES)
	$(MAKE) port-signoff-views
	$(MAKE) port-b0-gds port-b0-views port-b0-logic-netlist
	signoff run signoff/scoter_port_b0.toml -j $(SIGNOFF_CORES)
	$(MAKE) port-b0-signoff-views
	$(MAKE) synth-rtr
	$(MAKE) gds
	signoff run signoff/scoter_rtr.toml -j $(SIGNOFF_CORES)
	$(MAKE) top-b0-gds top-b0-views
	signoff run signoff/scoter_rtr_b0.toml -j $(SIGNOFF_CORES)
	$(MAKE) checks

.PHONY: signoff
