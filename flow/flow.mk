# Implementation flow: make LEVEL-STAGE for rxeq_channel and rxeq_top

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp

LEVELS   := rxeq_channel rxeq_top
STAGES   := synth floorplan pdn place cts grt route eco final
BUILD    := build
# Each tool run adds its wall time to $(STAGE_TIMES)
STAGE_TIMES ?= $(BUILD)/stage_times.log
export STAGE_TIMES
KLAYOUT  := scripts/timed.sh klayout
OPENROAD := scripts/timed.sh openroad -exit -no_splash
YOSYS    := scripts/timed.sh yosys

# Most sessions of the second trunk route, each of which routes the nets
# still off their own pins again (about 6 min at the top at 12 threads)
TRUNK_SESSIONS ?= 4

RTL_FILES   := $(sort $(wildcard rtl/*.v rtl/*.vh)) flow/cells/rxeq_clock_gate.v
SETUP_FILES := flow/setup.tcl constraints/grade.sdc
# Stages that time a level also read its own margins, where it has them
level_setup = $(SETUP_FILES) $(wildcard flow/$(1)/boundary.tcl)
VIEWS       := $(BUILD)/rxeq_channel/views
VIEW_FILES  := $(VIEWS)/rxeq_channel.lef $(foreach corner,slow typical fast,$(VIEWS)/rxeq_channel_$(corner).lib $(VIEWS)/rxeq_channel_$(corner).insertion)

sdc_files = $(wildcard constraints/$(1).*.sdc)
# Every top stage that times reads the channel's views
view_files = $(if $(filter rxeq_top,$(1)),$(VIEW_FILES))

PLATFORM  := $(FLOW_HOME)/platforms/asap7
LEF_FILES := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram7_256x256 fakeram_256x64 fakeregfile_64x64,$(PLATFORM)/lef/$(macro).lef)
CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A stage reruns only when the content of its inputs changes. Each stage has
# a signature file, rewritten only when the checksums of its inputs differ.
define signature
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# STA's "not found" warnings and any error line fail the stage, but for a
# DRT-1231 that the ECO's route handled. Unconstrained endpoints do not: the
# early sign-off run on the placed channel finds them.
define check_log
	@bash flow/check_log.sh $(1)
endef

define level_rules
$(BUILD)/$(1)/synth.sig: $(RTL_FILES) flow/synth.tcl flow/cell_report.py FORCE
	$$(signature)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sig
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(YOSYS) -c flow/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1)
	python3 flow/cell_report.py $(BUILD)/$(1)/synth.json > $(BUILD)/$(1)/reports/synth_cells.txt

$(BUILD)/$(1)/floorplan.sig: $(BUILD)/$(1)/synth.v $(SETUP_FILES) flow/$(1)/floorplan.tcl \
    flow/scan_replace.tcl $(call sdc_files,$(1)) $(call view_files,$(1)) FORCE
	$$(signature)

$(BUILD)/$(1)/pdn.sig: $(BUILD)/$(1)/floorplan.odb $(SETUP_FILES) flow/$(1)/pdn.tcl FORCE
	$$(signature)

$(BUILD)/$(1)/place.sig: $(BUILD)/$(1)/pdn.odb $(call level_setup,$(1)) flow/place.tcl flow/scan_stitch.tcl \
    $(call sdc_files,$(1)) $(call view_files,$(1)) FORCE
	$$(signature)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sig
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(OPENROAD) flow/$(1)/floorplan.tcl > $(BUILD)/$(1)/logs/floorplan.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/logs/floorplan.log; exit 1)
	$$(call check_log,$(BUILD)/$(1)/logs/floorplan.log)

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.sig
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(OPENROAD) flow/$(1)/pdn.tcl > $(BUILD)/$(1)/logs/pdn.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/logs/pdn.log; exit 1)
	$$(call check_log,$(BUILD)/$(1)/logs/pdn.log)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sig
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(OPENROAD) flow/place.tcl > $(BUILD)/$(1)/logs/place.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/logs/place.log; exit 1)
	$$(call check_log,$(BUILD)/$(1)/logs/place.log)

$(BUILD)/$(1)/cts.sig: $(BUILD)/$(1)/place.odb $(call level_setup,$(1)) flow/cts.tcl flow/clock_trunks.tcl $(wildcard flow/$(1)/clock.tcl) \
    $(call sdc_files,$(1)) $(call view_files,$(1)) FORCE
	$$(signature)

$(BUILD)/$(1)/grt.sig: $(BUILD)/$(1)/cts.odb $(call level_setup,$(1)) flow/grt.tcl flow/clock_trunks.tcl $(call sdc_files,$(1)) \
    $(call view_files,$(1)) FORCE
	$$(signature)

$(BUILD)/$(1)/route.sig: $(BUILD)/$(1)/grt.odb flow/setup.tcl flow/route_trunks.tcl flow/route_trunks_again.tcl flow/route.tcl \
    flow/clock_trunks.tcl FORCE
	$$(signature)

$(BUILD)/$(1)/eco.sig: $(BUILD)/$(1)/route.odb $(call level_setup,$(1)) flow/eco_extract.tcl flow/eco.tcl flow/eco_setup.tcl \
    flow/eco_route.tcl flow/eco_detail.tcl flow/clock_trunks.tcl $(call sdc_files,$(1)) $(call view_files,$(1)) FORCE
	$$(signature)

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sig
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(OPENROAD) flow/eco_extract.tcl > $(BUILD)/$(1)/logs/eco_extract.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/logs/eco_extract.log; exit 1)
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(OPENROAD) flow/eco.tcl > $(BUILD)/$(1)/logs/eco.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/logs/eco.log; exit 1)
	$$(call check_log,$(BUILD)/$(1)/logs/eco.log)
	ECO_FROM=eco_repair ECO_TO=eco_setup_start LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(OPENROAD) flow/eco_extract.tcl \
	    > $(BUILD)/$(1)/logs/eco_setup_extract.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/eco_setup_extract.log; exit 1)
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(OPENROAD) flow/eco_setup.tcl > $(BUILD)/$(1)/logs/eco_setup.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/logs/eco_setup.log; exit 1)
	$$(call check_log,$(BUILD)/$(1)/logs/eco_setup.log)

$(BUILD)/$(1)/final.sig: $(BUILD)/$(1)/$(if $(filter rxeq_top,$(1)),eco,route).odb $(call level_setup,$(1)) flow/final.tcl \
    $(call sdc_files,$(1)) $(call view_files,$(1)) FORCE
	$$(signature)

$(BUILD)/$(1)/gds.sig: $(BUILD)/$(1)/final.odb flow/stream_gds.py \
    $(if $(filter rxeq_top,$(1)),$(BUILD)/rxeq_channel/final.gds $(VIEWS)/rxeq_channel.lef) FORCE
	$$(signature)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sig
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(OPENROAD) flow/cts.tcl > $(BUILD)/$(1)/logs/cts.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/logs/cts.log; exit 1)
	$$(call check_log,$(BUILD)/$(1)/logs/cts.log)

$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/grt.sig
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(OPENROAD) flow/grt.tcl > $(BUILD)/$(1)/logs/grt.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/logs/grt.log; exit 1)
	$$(call check_log,$(BUILD)/$(1)/logs/grt.log)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.sig
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(OPENROAD) flow/route_trunks.tcl > $(BUILD)/$(1)/logs/route_trunks.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/logs/route_trunks.log; exit 1)
	$$(call check_log,$(BUILD)/$(1)/logs/route_trunks.log)
	rm -f $(BUILD)/$(1)/logs/route_trunks_again_*.log
	for session in $$$$(seq $(TRUNK_SESSIONS)); do \
	    log=$(BUILD)/$(1)/logs/route_trunks_again_$$$$session.log; \
	    SESSION=$$$$session LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(OPENROAD) flow/route_trunks_again.tcl > $$$$log 2>&1 \
	        || { tail -20 $$$$log; exit 1; }; \
	    bash flow/check_log.sh $$$$log || exit 1; \
	    grep -q 'FLW-0072\] 0 trunk nets' $$$$log && break || true; \
	done
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(OPENROAD) flow/route.tcl > $(BUILD)/$(1)/logs/route.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/logs/route.log; exit 1)
	$$(call check_log,$(BUILD)/$(1)/logs/route.log)

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v &: $(BUILD)/$(1)/final.sig
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(OPENROAD) flow/final.tcl > $(BUILD)/$(1)/logs/final.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/logs/final.log; exit 1)
	$$(call check_log,$(BUILD)/$(1)/logs/final.log)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sig
	$(KLAYOUT) -zz -r flow/stream_gds.py \
	    -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(LEF_FILES) $(if $(filter rxeq_top,$(1)),$(CURDIR)/$(VIEWS)/rxeq_channel.lef)" \
	    -rd gds="$(CELL_GDS) $(if $(filter rxeq_top,$(1)),$(CURDIR)/$(BUILD)/rxeq_channel/final.gds)" \
	    -rd allow_empty='fake.*' -rd design=$(1) \
	    -rd def_file=$(BUILD)/$(1)/final.def -rd out_file=$(BUILD)/$(1)/final.gds \
	    > $(BUILD)/$(1)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1)

$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/pdn.odb
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-grt: $(BUILD)/$(1)/grt.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-eco: $(BUILD)/$(1)/eco.odb
$(1)-final: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds

$(1)-check-clock-layers: $(BUILD)/$(1)/final.odb
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(OPENROAD) scripts/check_clock_layers.tcl \
	    > $(BUILD)/$(1)/logs/check_clock_layers.log 2>&1 || (cat $(BUILD)/$(1)/logs/check_clock_layers.log; exit 1)
	@grep -E '^(PASS|FAIL)' $(BUILD)/$(1)/logs/check_clock_layers.log

$(1)-check-clock-slew: $(BUILD)/$(1)/final.odb
	@status=0; for mode in func shift; do for corner in slow typical fast; do \
	    log=$(BUILD)/$(1)/logs/check_clock_slew_$$$${mode}_$$$$corner.log; \
	    MODE=$$$$mode CORNER=$$$$corner LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(OPENROAD) scripts/check_clock_slew.tcl \
	        > $$$$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $$$$log || { tail -5 $$$$log; status=1; }; \
	done; done; exit $$$$status

$(1)-check-floorplan: $(BUILD)/$(1)/place.odb
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/$(1)/logs/check_floorplan.log 2>&1 || (cat $(BUILD)/$(1)/logs/check_floorplan.log; exit 1)
	@grep -E '^(PASS|FAIL)' $(BUILD)/$(1)/logs/check_floorplan.log

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-check-floorplan $(1)-cts $(1)-grt \
    $(1)-route $(1)-eco $(1)-final $(1)-check-clock-layers $(1)-check-clock-slew
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Channel views for the top, from the routed channel, one corner a session
$(BUILD)/rxeq_channel/views.sig: $(BUILD)/rxeq_channel/final.odb $(SETUP_FILES) flow/views.tcl \
    $(call sdc_files,rxeq_channel) FORCE
	$(signature)

$(VIEW_FILES) &: $(BUILD)/rxeq_channel/views.sig
	@mkdir -p $(VIEWS)
	for corner in slow typical fast; do \
	    CORNER=$$corner LEVEL=rxeq_channel RESULTS=$(BUILD)/rxeq_channel $(OPENROAD) flow/views.tcl \
	        > $(BUILD)/rxeq_channel/logs/views_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/rxeq_channel/logs/views_$$corner.log; exit 1; }; \
	done

channel-views: $(VIEW_FILES)

# Clock trunk layers and clock slew on the final layouts of both levels
check-clock-layers: rxeq_channel-check-clock-layers rxeq_top-check-clock-layers
check-clock-slew: rxeq_channel-check-clock-slew rxeq_top-check-clock-slew

# The grade is generated from the kit; the committed copy must match
grade:
	python3 flow/make_grade.py -o constraints/grade.sdc

grade-check:
	@mkdir -p $(BUILD)/flowdev
	python3 flow/make_grade.py -o $(BUILD)/flowdev/grade.sdc
	@cmp constraints/grade.sdc $(BUILD)/flowdev/grade.sdc \
	    || { echo "constraints/grade.sdc differs from the kit: run make grade"; exit 1; }

# CI: the channel through placement, held to the floorplan and scan targets
ci-flow: grade-check rxeq_channel-place rxeq_channel-check-floorplan

FORCE:

.PHONY: channel-views check-clock-layers check-clock-slew grade grade-check ci-flow FORCE
