# Layout checks and flat timing of the routed levels, included after flow/flow.mk

STA ?= sta -no_splash -exit
CHECK_THREADS ?= 4

# Layout checks, one OpenROAD session per level
define layout_check
$(1)-check-layout: $(BUILD)/$(1)/final.odb $(if $(filter rxeq_top,$(1)),$(VIEW_FILES))
	@mkdir -p $(BUILD)/$(1)/logs
	THREADS=$(CHECK_THREADS) LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(OPENROAD) scripts/check_layout.tcl \
	    > $(BUILD)/$(1)/logs/check_layout.log 2>&1 \
	    || { grep -E '^(PASS|FAIL|info)' $(BUILD)/$(1)/logs/check_layout.log || tail -20 $(BUILD)/$(1)/logs/check_layout.log; exit 1; }
	@grep -E '^(PASS|FAIL|info)' $(BUILD)/$(1)/logs/check_layout.log

.PHONY: $(1)-check-layout
endef

$(foreach level,$(LEVELS),$(eval $(call layout_check,$(level))))

check-layout: $(foreach level,$(LEVELS),$(level)-check-layout)

# Flat timing of the top with its channels' own netlists and parasitics, one
# sta session for each mode and corner. Run with make -k to see all four.
FLAT_INPUTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.v)

define flat_run
flat-timing-$(1)-$(2): $(FLAT_INPUTS) scripts/flat_timing.tcl
	@mkdir -p $(BUILD)/flat/$(1)_$(2)
	MODE=$(1) CORNER=$(2) CHANNEL_RESULTS=$(BUILD)/rxeq_channel TOP_RESULTS=$(BUILD)/rxeq_top \
	    REPORTS=$(BUILD)/flat/$(1)_$(2) $(STA) scripts/flat_timing.tcl > $(BUILD)/flat/$(1)_$(2)/flat_timing.log 2>&1 \
	    || { grep -E '^(PASS|FAIL)' $(BUILD)/flat/$(1)_$(2)/flat_timing.log || tail -20 $(BUILD)/flat/$(1)_$(2)/flat_timing.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/flat/$(1)_$(2)/flat_timing.log

.PHONY: flat-timing-$(1)-$(2)
endef

$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call flat_run,$(mode),$(corner)))))

flat-timing: $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-$(mode)-$(corner)))

.PHONY: check-layout flat-timing
