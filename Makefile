# Huntly-MLSE implementation flow

LEVEL ?= mlse_tile
THREADS ?= 4
RTL_FILES ?=

YOSYS ?= yosys
OPENROAD ?= openroad
export FLOW_HOME ?= /opt/orfs/flow

BUILD := build/$(LEVEL)
SYNTH := build/synth/$(LEVEL)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

LIBRARY := $(wildcard flow/lib/*.tcl) $(wildcard flow/scan/*.tcl)
SETTINGS := flow/$(LEVEL)/setup.tcl $(wildcard constraints/$(LEVEL)/*.sdc)
# scripts that the ECO stage sources beyond its own; the top adds the placement-and-route round's
ECO_INPUTS := flow/eco/eco.tcl flow/eco/swaps.tcl
ifeq ($(LEVEL),mlse_top)
include flow/mlse_top/top.mk
endif

export FLOW_LEVEL := $(LEVEL)
export FLOW_BUILD := $(BUILD)
export SYNTH_DIR := $(SYNTH)
export THREADS
export RTL_FILES

# The RTL list comes from the level's synthesis settings, so that make and Yosys read the same files.
RTL := $(shell FLOW_LEVEL=$(LEVEL) RTL_FILES="$(RTL_FILES)" tclsh flow/lib/rtl_files.tcl)
ifneq ($(filter RTL_LIST_ERROR:,$(RTL)),)
$(error $(RTL))
endif

.PHONY: all synth floorplan pins power global_place resize place clock route final eco gds ci-flow check-floorplan check-cases clean-level FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pins: $(BUILD)/3_pins.odb
power: $(BUILD)/4_power.odb
global_place: $(BUILD)/5_global_place.odb
resize: $(BUILD)/6_resize.odb
place: $(BUILD)/7_detail_place.odb
clock: $(BUILD)/8_clock.odb
route: $(BUILD)/9_route.odb
final: $(BUILD)/10_final.odb
eco: $(BUILD)/11_eco.odb
gds: $(BUILD)/11_eco.gds

# A stamp holds the content hash of a stage's inputs and is rewritten only when that hash changes, so a stage
# runs again when an input's content changes, whatever its date.
define write_stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(sort $(2)) > $(1).new
	@echo "RTL_FILES=$(RTL_FILES)" >> $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "stamp $(notdir $(1)) changed"; fi
endef

# synthesis
SYNTH_INPUTS := $(RTL) flow/synth/synth.tcl flow/lib/kit.tcl flow/lib/rtl_files.tcl flow/$(LEVEL)/synth.tcl

$(STAMPS)/1_synth.sha: FORCE
	$(call write_stamp,$@,$(SYNTH_INPUTS))

# Yosys writes its netlist and reports under build/synth; the netlist is then the level's first stage.
$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sha
	@mkdir -p $(SYNTH) $(LOGS)
	@echo "1_synth: $(LEVEL)"
	@start=$$(date +%s); $(YOSYS) -c flow/synth/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
		|| { tail -20 $(LOGS)/1_synth.log; exit 1; }; echo "1_synth: $$(( $$(date +%s) - start )) s" | tee $(LOGS)/1_synth.time
	cp $(SYNTH)/1_synth.v $@
	@grep -E '^ +[0-9]+ .* cells$$|Chip area' $(SYNTH)/stat.txt

# OpenROAD stages: name, input database and script
define stage_rule
$(STAMPS)/$(1).sha: $(2) FORCE
	$$(call write_stamp,$$@,$(2) flow/$(LEVEL)/$(3).tcl $(LIBRARY) $(SETTINGS) $(4))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(LOGS)
	@echo "$(1): flow/$(LEVEL)/$(3).tcl"
	@start=$$$$(date +%s); FLOW_STAGE=$(1) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/$(LEVEL)/$(3).tcl \
		> $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
		echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(LOGS)/$(1).time
	@test -f $$@
	@cat $(BUILD)/reports/$(1).figures 2>/dev/null || true
endef

$(eval $(call stage_rule,2_floorplan,$(BUILD)/1_synth.v,floorplan))
$(eval $(call stage_rule,3_pins,$(BUILD)/2_floorplan.odb,pins))
$(eval $(call stage_rule,4_power,$(BUILD)/3_pins.odb,power))
$(eval $(call stage_rule,5_global_place,$(BUILD)/4_power.odb,global_place))
$(eval $(call stage_rule,6_resize,$(BUILD)/5_global_place.odb,resize))
$(eval $(call stage_rule,7_detail_place,$(BUILD)/6_resize.odb,detail_place))
$(eval $(call stage_rule,8_clock,$(BUILD)/7_detail_place.odb,clock))
$(eval $(call stage_rule,9_route,$(BUILD)/8_clock.odb,route))
$(eval $(call stage_rule,10_final,$(BUILD)/9_route.odb,final,flow/eco/eco.tcl flow/eco/swaps.tcl flow/eco/reroute.tcl))
$(BUILD)/10_final.def: $(BUILD)/10_final.odb
$(eval $(call stage_rule,11_eco,$(BUILD)/10_final.odb,eco,$(ECO_INPUTS)))
$(BUILD)/11_eco.def: $(BUILD)/11_eco.odb

# GDS: the final DEF with the kit's cell layouts, streamed by KLayout with a technology file whose LEF paths
# are absolute, so that no via is lost whatever folder the DEF lies in
KIT_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS := $(foreach vt,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/11_eco.gds: $(BUILD)/11_eco.def scripts/stream_gds.sh
	@echo "11_eco.gds: $(LEVEL)"
	@start=$$(date +%s); GDS_LEFS="$(GDS_LEFS) $(GDS_EXTRA_LEFS)" GDS_CELLS="$(GDS_CELLS) $(GDS_EXTRA_CELLS)" \
		bash scripts/stream_gds.sh $(LEVEL) $< $@ > $(LOGS)/11_eco_gds.log 2>&1 || { tail -20 $(LOGS)/11_eco_gds.log; exit 1; }; \
		echo "11_eco.gds: $$(( $$(date +%s) - start )) s" | tee $(LOGS)/11_eco_gds.time

# abstract and timing views of the routed tile for the top, one corner a session, with its built tree and
# extracted parasitics
TILE_VIEW_STAGE ?= build/mlse_tile/11_eco.odb
.PHONY: tile-views
tile-views: $(TILE_VIEW_STAGE)
	@mkdir -p build/mlse_tile/views build/mlse_tile/logs
	for corner in slow typical fast; do \
		VIEW_STAGE=$< VIEW_CORNER=$$corner VIEW_DIR=build/mlse_tile/views VIEW_PROPAGATED=1 VIEW_EXTRACTED=1 THREADS=$(THREADS) \
			$(OPENROAD) -exit -no_init flow/mlse_tile/views.tcl > build/mlse_tile/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	$(MAKE) tile-boundary

# the clock insertion of the tile's boundary registers at SS and FF, for the top's clock window, on the views'
# parasitics
.PHONY: tile-boundary
tile-boundary: $(TILE_VIEW_STAGE)
	@mkdir -p build/mlse_tile/logs
	for corner in slow fast; do \
		VIEW_STAGE=$< VIEW_CORNER=$$corner VIEW_DIR=build/mlse_tile/views VIEW_PROPAGATED=1 THREADS=$(THREADS) \
			$(OPENROAD) -exit -no_init flow/mlse_tile/boundary.tcl > build/mlse_tile/logs/boundary_$$corner.log 2>&1 || exit 1; \
		grep '^boundary: ' build/mlse_tile/logs/boundary_$$corner.log; \
	done

# floorplan and scan check on the placed database
check-floorplan: $(BUILD)/7_detail_place.odb
	CHECK_DB=$< CHECK_SETUP=flow/$(LEVEL)/setup.tcl CHECK_LIMITS=signoff/$(LEVEL).limits.toml $(OPENROAD) -exit -no_init -threads $(THREADS) \
		scripts/check_floorplan.tcl

# CI: the flow through global placement, its checks and the floorplan check
ci-flow: $(BUILD)/5_global_place.odb
	CHECK_DB=$< FLOW_STAGE=ci_checks $(OPENROAD) -exit -no_init -threads $(THREADS) flow/lib/ci_checks.tcl
	CHECK_DB=$< CHECK_SETUP=flow/$(LEVEL)/setup.tcl CHECK_LIMITS=signoff/$(LEVEL).limits.toml $(OPENROAD) -exit -no_init -threads $(THREADS) \
		scripts/check_floorplan.tcl

# The floorplan_bad case must be rejected by both checks, each for every reason listed here, and the timing
# model writer must read its good Liberty case and stop on each bad one.
CASE := tests/cases/floorplan_bad
CASE_LOGS := build/$(LEVEL)/cases
CASE_ENV := CHECK_DB=$(CASE).def CHECK_SETUP=$(CASE).setup.tcl CHECK_LIMITS=signoff/mlse_tile.limits.toml \
	CHECK_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x21.lef FLOW_BUILD=$(CASE_LOGS)
FLOORPLAN_REASONS := outline: utilization: keep-outs: macros: "supply pins:" pins: layers: scan:
CI_REASONS := constraints: supplies: macro

define expect_rejection
	@mkdir -p $(CASE_LOGS)
	@if $(CASE_ENV) $(1) > $(CASE_LOGS)/$(2).log 2>&1; then \
		echo "$(2): the check passed the bad case"; exit 1; fi
	@for reason in $(3); do grep -q "^FAIL $$reason" $(CASE_LOGS)/$(2).log \
		|| { echo "$(2): no failure for $$reason"; exit 1; }; done
	@grep '^FAIL' $(CASE_LOGS)/$(2).log
endef

check-cases:
	$(call expect_rejection,$(OPENROAD) -exit -no_init -threads 1 scripts/check_floorplan.tcl,check_floorplan,$(FLOORPLAN_REASONS))
	$(call expect_rejection,FLOW_STAGE=ci_checks $(OPENROAD) -exit -no_init -threads 1 flow/lib/ci_checks.tcl,ci_checks,$(CI_REASONS))
	$(call expect_rejection,CHECK_SDC=$(CASE)_open.sdc FLOW_STAGE=ci_checks $(OPENROAD) -exit -no_init -threads 1 \
		flow/lib/ci_checks.tcl,ci_checks_open,"timing setup:")
	@tclsh scripts/timing_model_cases.tcl > $(CASE_LOGS)/timing_model.log 2>&1 || { cat $(CASE_LOGS)/timing_model.log; exit 1; }
	@tail -1 $(CASE_LOGS)/timing_model.log
	@echo "check-cases: both checks rejected the bad case for every listed reason"

clean-level:
	rm -rf $(BUILD) $(SYNTH)

# Whole sign-off from this checkout: both levels to GDS, a sign-off run of each, then the project's own checks.
# Every step runs and is listed in build/signoff_all/summary.txt, and any failure fails the target.
SIGNOFF_JOBS ?= 3
SIGNOFF_RECORD ?= 0
SIGNOFF_CHECKS ?= scan-flush reset-x workload-figures flat-timing clock-report cell-mix loop-slack idle-power
.PHONY: signoff
signoff:
	SIGNOFF_CHECKS="$(SIGNOFF_CHECKS)" THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_RECORD=$(SIGNOFF_RECORD) \
		bash scripts/signoff_all.sh

# project checks outside sign-off, one fragment a group
include $(sort $(wildcard mk/*.mk))
