# Hand-off views for chip integration, included after flow/flow.mk

# The views are written from what make signoff leaves in $(BUILD), and
# nothing here may rebuild or re-time a level. The routed files are
# therefore checked by name in the recipe, not listed as prerequisites,
# since their own rules would reach back to synthesis.
HANDOFF         := $(BUILD)/handoff
HANDOFF_LOGS    := $(BUILD)/handoff_logs
HANDOFF_THREADS ?= 2
# Models as write_timing_model leaves them, before the grade is put on
HANDOFF_RAW     := $(BUILD)/handoff_raw
MODEL_CHECK     = BUILD=$(BUILD) CHECKS=$(HANDOFF_LOGS)/model_check THREADS=$(HANDOFF_THREADS) PYTHON=$(PYTHON) \
    bash flow/handoff_model_check.sh
HANDOFF_INPUTS  := $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/,final.odb final.spef final.gds)) \
    $(VIEWS)/rxeq_channel.lef $(VIEWS)/rxeq_channel_slow.lib $(VIEWS)/rxeq_channel_fast.lib

handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	    [ -s $$file ] || { echo "FAIL $$file: missing, make signoff writes it"; missing=1; }; \
	done; exit $$missing

# GDS and SPEF are copied. Each model is written in an OpenROAD session of
# its own, because with both corners loaded the fast model gets the slow
# delays. write_timing_model sets the grade's derates aside, so the arcs'
# tables are then measured through the graded netlist at the fit points,
# and the fitted model is timed at the check's points. It must pass.
define handoff_level
handoff-$(1): handoff-inputs
	@rm -rf $(HANDOFF)/$(1) $(HANDOFF_RAW)/$(1) && mkdir -p $(HANDOFF)/$(1) $(HANDOFF_RAW)/$(1) $(HANDOFF_LOGS)
	cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/final.spef $(HANDOFF)/$(1)/$(1).spef
	THREADS=$(HANDOFF_THREADS) LEVEL=$(1) RESULTS=$(BUILD)/$(1) HANDOFF=$(HANDOFF)/$(1) \
	    $(OPENROAD) flow/handoff_layout.tcl > $(HANDOFF_LOGS)/$(1)_layout.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/$(1)_layout.log; exit 1; }
	for mode in func shift; do \
	    THREADS=$(HANDOFF_THREADS) MODE=$$$$mode LEVEL=$(1) RESULTS=$(BUILD)/$(1) HANDOFF=$(HANDOFF)/$(1) \
	        $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_sdc_$$$$mode.log 2>&1 \
	        || { tail -20 $(HANDOFF_LOGS)/$(1)_sdc_$$$$mode.log; exit 1; }; \
	    for corner in slow fast; do \
	        log=$(HANDOFF_LOGS)/$(1)_model_$$$${mode}_$$$$corner.log; \
	        THREADS=$(HANDOFF_THREADS) MODE=$$$$mode CORNER=$$$$corner LEVEL=$(1) RESULTS=$(BUILD)/$(1) \
	            HANDOFF=$(HANDOFF_RAW)/$(1) $(OPENROAD) flow/handoff_model.tcl > $$$$log 2>&1 \
	            || { tail -20 $$$$log; exit 1; }; \
	        $(MODEL_CHECK) $(1) $$$$mode $$$$corner $(HANDOFF_RAW)/$(1)/$(1)_$$$${mode}_$$$$corner.lib \
	            $(HANDOFF)/$(1)/$(1)_$$$${mode}_$$$$corner.lib || exit 1; \
	    done; \
	done
	$$(call check_log,$(HANDOFF_LOGS)/$(1)_*.log)

.PHONY: handoff-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# Manifest, and the integration notes that go with the views
handoff-manifest: $(foreach level,$(LEVELS),handoff-$(level))
	cp doc/integration.rst $(HANDOFF)/integration.rst
	$(PYTHON) flow/handoff_manifest.py $(HANDOFF) $(BUILD) > $(HANDOFF)/manifest.csv

# Every view read back in the tool that uses it
HANDOFF_CHECK = HANDOFF=$(HANDOFF) LOGS=$(HANDOFF_LOGS) bash flow/handoff_check.sh

handoff: handoff-manifest
	$(HANDOFF_CHECK)

# The read-back alone, on views already written
handoff-check:
	$(HANDOFF_CHECK)

# The model check alone, on the models in MODELS (the hand-off's by
# default, or the raw ones with MODELS=$(HANDOFF_RAW)), without correction.
# Every model is checked before the target fails.
MODELS ?= $(HANDOFF)
handoff-model-check:
	@failed=0; for level in $(LEVELS); do for mode in func shift; do for corner in slow fast; do \
	    $(MODEL_CHECK) $$level $$mode $$corner $(MODELS)/$$level/$${level}_$${mode}_$$corner.lib || failed=1; \
	done; done; done; \
	if [ $$failed -ne 0 ]; then echo "FAIL handoff-model-check: a model of $(MODELS) is optimistic or was not checked"; \
	else echo "PASS handoff-model-check: every model of $(MODELS) holds the grade"; fi; exit $$failed

.PHONY: handoff handoff-inputs handoff-manifest handoff-check handoff-model-check
