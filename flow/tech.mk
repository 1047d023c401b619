FLOW_HOME ?= /opt/orfs/flow
TECH_SOURCE := $(FLOW_HOME)/platforms/asap7
TECH_DIR := $(LANE_BUILD)/tech
TECH_PLATFORM := $(TECH_DIR)/asap7
TECH_DONE := $(TECH_DIR)/asap7.done

# Writes the SHA-256 of files to the target, whose date then moves only when
# their content changes.
define content_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# PLATFORM COPY
# The kit's folder is hashed by content, so a changed or added file redoes the copy.
$(TECH_DIR)/inputs.sha256: FORCE
	$(call content_hash,flow/tech_setup.sh $$(find $(TECH_SOURCE) -type f | LC_ALL=C sort))

$(TECH_DONE): $(TECH_DIR)/inputs.sha256
	flow/tech_setup.sh $(TECH_SOURCE) $(TECH_PLATFORM)
	touch $@

.PHONY: tech
tech: $(TECH_DONE)

# WITHDRAWN MACRO
# Every netlist that the build writes is held to the current memory release.
.PHONY: check-withdrawn
check-withdrawn:
	scripts/check_withdrawn.sh $(NETLISTS_TO_CHECK)
