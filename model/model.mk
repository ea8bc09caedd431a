# Murphi models, run by `make model` outside CI

MURPHI_DIR := model/murphi
MURPHI_BUILD := build/model_murphi
MURPHI_MODELS := scoter_link scoter_alloc_pipeline
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck
MURPHI_CFLAGS := -O2 -mcx16

.PHONY: model model-selftest model-rumur

model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.pass)

model-rumur:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found (Debian package rumur)" >&2; exit 1; }

# A verifier exits non-zero on any error, and its log must also say so plainly.
$(MURPHI_BUILD)/%.pass: $(MURPHI_DIR)/%.m model/model.mk | model-rumur
	mkdir -p $(MURPHI_BUILD)
	rumur $(RUMUR_FLAGS) --output $(MURPHI_BUILD)/$*.c $<
	cc $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	$(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1 || { tail -60 $(MURPHI_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MURPHI_BUILD)/$*.log
	grep -A1 'State Space Explored' $(MURPHI_BUILD)/$*.log | tail -1
	touch $@

# Each broken variant is one line changed by sed, and must end in the named error.
# Arguments: variant name, model, sed expression, expected message.
define murphi_broken
	sed '$(3)' $(MURPHI_DIR)/$(2).m > $(MURPHI_BUILD)/$(1).m
	! cmp -s $(MURPHI_DIR)/$(2).m $(MURPHI_BUILD)/$(1).m
	rumur $(RUMUR_FLAGS) --output $(MURPHI_BUILD)/$(1).c $(MURPHI_BUILD)/$(1).m
	cc $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
	! $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1
	grep -q '$(4)' $(MURPHI_BUILD)/$(1).log
	@echo "model-selftest: $(1) fails as expected ($(4))"
endef

model-selftest: model-rumur
	mkdir -p $(MURPHI_BUILD)
	$(call murphi_broken,link_no_lock,scoter_link,s/^    return owner\[v\] = p;/    return true;/,two packets interleaved on one output VC)
	$(call murphi_broken,link_early_credit,scoter_link,s/^  CREDIT_DELAY: 3;/  CREDIT_DELAY: 2;/,credit reaches a sender in reset)
	$(call murphi_broken,pipeline_no_eligibility,scoter_alloc_pipeline,s/^        if ai\[q\]\[v\].count > 0 & credit\[v\] > 0 & lock_free_or_own(q, v) then/        if ai[q][v].count > 0 then/,VC without credits holds lanes)
