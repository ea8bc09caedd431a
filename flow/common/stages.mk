# Content hashes of stage inputs

# A stage depends on the hash of its inputs, which is rewritten only when
# their content changes, so a touched file with the same content redoes
# nothing.
define hash_inputs
@mkdir -p $(@D)
@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D)/$(notdir $(basename $@)) changed"; fi
endef

# RTL of a design file, without the models of macros
design_rtl = $(shell python3 -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/macros/")))' $(1))

FORCE:
.PHONY: FORCE
