# Stage bookkeeping shared by every level

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# A stage's input hash is rewritten only when the contents of its inputs or its
# settings change, so make reruns a stage on content and not on dates.
# $(1) input files, $(2) settings
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(strip $(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef
