# ==========================================================================
# Makefile -- builds every level of polypore-ECMP
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS     ?= 4
# The top's stages run after both partitions' and wait for nothing else,
# so they get three times the threads, and the lane, which takes longer to
# route than the maintenance partition, twice. A level's thread count is
# part of each of its stages' keys.
THREADS_ecmp_top ?= 12
THREADS_ecmp_lane ?= 8
PARTITIONS  := ecmp_lane ecmp_maint
LEVELS      := $(PARTITIONS) ecmp_top
BUILD_ROOT  := $(CURDIR)/build
RTL_FILES   := $(sort $(wildcard $(CURDIR)/rtl/*.sv))
# Each level reads, and its synthesis key follows, only the RTL files that
# its design file lists, so a change to one partition's RTL leaves the other
# partition's stages as they are.
$(foreach level,$(LEVELS),$(eval RTL_$(level) := $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(level).json"))["files"]))'))))
$(foreach level,$(LEVELS),$(if $(RTL_$(level)),,$(error no RTL files read from designs/$(level).json)))
FLOW        := flow

export FLOW_DIR   := $(CURDIR)/$(FLOW)
export BUILD_ROOT
export THREADS

# In a stage's recipe $* is the level, elsewhere empty.
STAGE_THREADS = $(or $(THREADS_$*),$(THREADS))
OPENROAD    = openroad -no_init -exit -threads $(STAGE_THREADS)

.PHONY: all place ci-flow check-floorplan early
all: place

-include $(FLOW)/*.mk

# ================================================================ stamps

# Stages follow the content of their inputs, not their dates, because the
# build folder outlives the checkout. Each stage has a key file holding a
# hash of its scripts, settings and options. The key is rewritten only when
# that hash changes, and the stage depends on its key and on the previous
# stage's output inside build/. The keys are written while make reads this
# file (at its end), not by rules: a key rule that ran without changing its
# file left GNU make 4.4.1 remaking a stage "due to: unknown reasons" when a
# later goal reached it again (the final checks reaching the top's mend by
# way of revision B).
KEY_LEVEL   = $(key_level)
COMMON      = $(FLOW)/platform.tcl $(FLOW)/plan.tcl $(FLOW)/$(KEY_LEVEL).tcl
FUNC_SDC    = constraints/$(KEY_LEVEL).func.sdc
SHIFT_SDC   = constraints/$(KEY_LEVEL).shift.sdc

inputs_1_synth      = $(RTL_$(KEY_LEVEL)) $(COMMON) $(FLOW)/synth.tcl $(FLOW)/abc_speed.script
inputs_2_floorplan  = $(COMMON) $(FLOW)/floorplan.tcl $(FLOW)/$(KEY_LEVEL).floorplan.tcl $(FLOW)/scan_swap.tcl $(FUNC_SDC)
inputs_3_pdn        = $(COMMON) $(FLOW)/pdn.tcl
inputs_4_1_global   = $(COMMON) $(FLOW)/global.tcl $(FLOW)/scan_stitch.tcl $(FUNC_SDC)
inputs_4_place      = $(COMMON) $(FLOW)/place.tcl $(FUNC_SDC)
inputs_4_report     = $(COMMON) $(FLOW)/report.tcl $(FLOW)/layout_image.py $(FUNC_SDC) $(SHIFT_SDC)

# write_key KEY,INPUTS,THREADS: the key of a stage, rewritten only when its
# content changes; make stops when an input can't be read.
write_key = $(if $(filter key-ok,$(shell mkdir -p $(dir $(1)) && \
    { sha1sum $(2) || exit 1; } | { sed 's|$(CURDIR)/||'; echo "threads $(3)"; } | sha1sum > $(1).new && \
    { if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi; } && echo key-ok)),,$(error key $(1) not written))
KEY_STAGES_PARTITION := 1_synth 2_floorplan 3_pdn 4_1_global 4_place 4_report 4_cts 5_1_grt 5_route 5_3_eco 6_final 7_views
KEY_STAGES_ecmp_lane  := $(KEY_STAGES_PARTITION)
KEY_STAGES_ecmp_maint := $(KEY_STAGES_PARTITION)
KEY_STAGES_ecmp_top   := 1_synth 2_floorplan 3_pdn 4_1_global 4_place 4_report 4_cts 5_1_grt 5_route 5_3_eco 5_4_mend 5_5_mend2 6_final

SDC_FUNC    = constraints/$*.func.sdc
SDC_SHIFT   = constraints/$*.shift.sdc
STAGE_ENV   = LEVEL=$* THREADS=$(STAGE_THREADS) BUILD=$(BUILD_ROOT)/$* SDC_FUNC=$(CURDIR)/$(SDC_FUNC) SDC_SHIFT=$(CURDIR)/$(SDC_SHIFT)

# ================================================================ stages

$(BUILD_ROOT)/%/1_synth.v: $(BUILD_ROOT)/%/1_synth.key
	$(STAGE_ENV) RTL_FILES="$(RTL_$*)" yosys -q -l $(@D)/1_synth.log -c $(FLOW)/synth.tcl > /dev/null
	@grep -E '^ +[0-9]+ .* cells$$' $(@D)/1_synth.stat

$(BUILD_ROOT)/%/2_floorplan.odb: $(BUILD_ROOT)/%/2_floorplan.key $(BUILD_ROOT)/%/1_synth.v
	$(STAGE_ENV) $(OPENROAD) -log $(@D)/2_floorplan.log $(FLOW)/floorplan.tcl > /dev/null

$(BUILD_ROOT)/%/3_pdn.odb: $(BUILD_ROOT)/%/3_pdn.key $(BUILD_ROOT)/%/2_floorplan.odb
	$(STAGE_ENV) $(OPENROAD) -log $(@D)/3_pdn.log $(FLOW)/pdn.tcl > /dev/null

$(BUILD_ROOT)/%/4_1_global.odb: $(BUILD_ROOT)/%/4_1_global.key $(BUILD_ROOT)/%/3_pdn.odb
	$(STAGE_ENV) $(OPENROAD) -log $(@D)/4_1_global.log $(FLOW)/global.tcl > /dev/null

$(BUILD_ROOT)/%/4_place.odb: $(BUILD_ROOT)/%/4_place.key $(BUILD_ROOT)/%/4_1_global.odb
	$(STAGE_ENV) $(OPENROAD) -log $(@D)/4_place.log $(FLOW)/place.tcl > /dev/null

$(BUILD_ROOT)/%/4_report.done: $(BUILD_ROOT)/%/4_report.key $(BUILD_ROOT)/%/4_place.odb
	$(STAGE_ENV) $(OPENROAD) -log $(@D)/4_report.log $(FLOW)/report.tcl > /dev/null
	@grep -E '^(stage|setup|cells|design)' $(@D)/reports/4_place.summary
	@touch $@

# The top reads the routed partitions' abstracts and timing views from the
# floorplan on, and follows them by content (the views' digest in
# flow/backend.mk).
$(BUILD_ROOT)/ecmp_top/2_floorplan.odb: $(foreach part,$(PARTITIONS),$(BUILD_ROOT)/$(part)/views.digest)

# ================================================================ targets

define level_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-global $(1)-place $(1)-report $(1)-early
$(1)-synth:     $(BUILD_ROOT)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD_ROOT)/$(1)/2_floorplan.odb
$(1)-pdn:       $(BUILD_ROOT)/$(1)/3_pdn.odb
$(1)-global:    $(BUILD_ROOT)/$(1)/4_1_global.odb
$(1)-place:     $(BUILD_ROOT)/$(1)/4_report.done
$(1)-report:    $(BUILD_ROOT)/$(1)/4_report.done
$(1)-early:     $(BUILD_ROOT)/$(1)/4_place.odb
	signoff run signoff/$(1).toml -j $(THREADS) --early $(BUILD_ROOT)/$(1)/4_place.odb --out $(BUILD_ROOT)/signoff-flow/$(1).early
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

place: $(foreach level,$(LEVELS),$(level)-place)
early: $(foreach level,$(LEVELS),$(level)-early)

# CI: the lane through placement, held to its constraints, macros,
# supplies, floorplan and scan targets. Each check then meets a bad input
# (constraints with an unconstrained output and a name that matches
# nothing, and a pin moved off its edge) and must fail on it.
LANE_CHECK  = LEVEL=ecmp_lane BUILD=$(BUILD_ROOT)/ecmp_lane STAGE=4_place

ci-flow: $(BUILD_ROOT)/ecmp_lane/4_place.odb
	$(LANE_CHECK) SDC_FUNC=$(CURDIR)/constraints/ecmp_lane.func.sdc \
	    $(OPENROAD) -log $(BUILD_ROOT)/ecmp_lane/check_flow.log scripts/check_flow.tcl > /dev/null
	$(LANE_CHECK) $(OPENROAD) -log $(BUILD_ROOT)/ecmp_lane/check_floorplan.log scripts/check_floorplan.tcl > /dev/null
	! $(LANE_CHECK) SDC_FUNC=$(CURDIR)/tests/cases/ecmp_lane.broken.sdc \
	    $(OPENROAD) -log $(BUILD_ROOT)/ecmp_lane/check_flow.broken.log scripts/check_flow.tcl > /dev/null
	grep -q 'not found' $(BUILD_ROOT)/ecmp_lane/check_flow.broken.log
	grep -q 'unconstrained' $(BUILD_ROOT)/ecmp_lane/check_flow.broken.log
	! $(LANE_CHECK) CHECK_MOVE_PIN=res_valid \
	    $(OPENROAD) -log $(BUILD_ROOT)/ecmp_lane/check_floorplan.moved.log scripts/check_floorplan.tcl > /dev/null
	grep -q 'pin res_valid is on the south edge' $(BUILD_ROOT)/ecmp_lane/check_floorplan.moved.log

check-floorplan: $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/4_place.odb)
	for level in $(LEVELS); do \
	    LEVEL=$$level BUILD=$(BUILD_ROOT)/$$level STAGE=4_place \
	        $(OPENROAD) -log $(BUILD_ROOT)/$$level/check_floorplan.log scripts/check_floorplan.tcl > /dev/null || exit 1; \
	done

# ================================================================ keys

# Every stage key of every level, then revision B's and the hand-off's
# (flow/revision_b.mk, flow/handoff.mk), written as this file is read.
$(foreach level,$(LEVELS),$(foreach stage,$(KEY_STAGES_$(level)),$(eval key_level := $(level))$(call write_key,$(BUILD_ROOT)/$(level)/$(stage).key,$(sort $(inputs_$(stage))),$(or $(THREADS_$(level)),$(THREADS)))))
key_level :=
$(foreach stage,$(REVB_STAGES),$(call write_key,$(REVB)/$(stage).key,$(sort $(revb_inputs_$(stage))),$(REVB_THREADS)))
$(foreach revision,ecmp_top ecmp_top_revb,$(call write_key,$(HANDOFF)/$(revision).key,$(sort $(handoff_inputs_$(revision))),$(HANDOFF_THREADS)))
