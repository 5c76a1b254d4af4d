# ==========================================================================
# revision_b.mk -- chip-floorplan ECO of the top (revision B)
# ==========================================================================

# Revision B starts from revision A's final top database and has a build
# folder of its own. Its constraints are the functional SDC with the
# revision B budgets read after it, joined into one file for the flow;
# sign-off reads the two files as a list. The joined file, like the
# stages' keys, is rewritten only when its content changes.

REVB           := $(BUILD_ROOT)/ecmp_top_revb
REVB_SDC       := $(REVB)/ecmp_top_revb.func.sdc
REVB_THREADS   := $(THREADS_ecmp_top)
REVB_ENV        = LEVEL=ecmp_top THREADS=$(REVB_THREADS) BUILD=$(REVB) SDC_FUNC=$(REVB_SDC) \
                  SDC_SHIFT=$(CURDIR)/constraints/ecmp_top.shift.sdc
REVB_OPENROAD   = openroad -no_init -exit -threads $(REVB_THREADS)
REVB_COMMON    := $(FLOW)/platform.tcl $(FLOW)/plan.tcl $(FLOW)/ecmp_top.tcl $(FLOW)/backend.tcl \
                  scripts/clock_report.tcl constraints/ecmp_top.func.sdc constraints/ecmp_top_revb.func.sdc

revb_inputs_5_route = $(REVB_COMMON) $(FLOW)/revision_b.tcl $(FLOW)/route_access.tcl
revb_inputs_5_3_eco = $(REVB_COMMON) $(FLOW)/eco.tcl $(FLOW)/eco_procs.tcl $(FLOW)/route_access.tcl
revb_inputs_5_4_mend = $(REVB_COMMON) $(FLOW)/mend.tcl $(FLOW)/eco_procs.tcl $(FLOW)/route_access.tcl
revb_inputs_5_5_mend2 = $(revb_inputs_5_4_mend) $(FLOW)/mend_rounds.sh
revb_inputs_6_final = $(REVB_COMMON) $(FLOW)/finish.tcl $(FLOW)/stream_gds.py $(FLOW)/layout_image.py

# The keys are written as the makefiles are read (the end of the
# Makefile), and so is the joined file.
REVB_STAGES    := 5_route 5_3_eco 5_4_mend 5_5_mend2 6_final
ifeq ($(filter key-ok,$(shell mkdir -p $(REVB) && cat constraints/ecmp_top.func.sdc constraints/ecmp_top_revb.func.sdc > $(REVB_SDC).new && \
    { if cmp -s $(REVB_SDC).new $(REVB_SDC); then rm $(REVB_SDC).new; else mv $(REVB_SDC).new $(REVB_SDC); fi; } && echo key-ok)),)
$(error $(REVB_SDC) not written)
endif

# ================================================================ stages

$(REVB)/5_route.odb: $(REVB)/5_route.key $(REVB_SDC) $(BUILD_ROOT)/ecmp_top/6_final.done
	$(REVB_ENV) $(REVB_OPENROAD) -log $(@D)/5_route.log $(FLOW)/revision_b.tcl > $(@D)/5_route.out || { tail -3 $(@D)/5_route.out; exit 1; }
	@grep -E 'FLW-009[0-4]' $(@D)/5_route.log

$(REVB)/5_3_eco.odb: $(REVB)/5_3_eco.key $(REVB)/5_route.odb
	$(REVB_ENV) ECO_STEP=extract $(REVB_OPENROAD) -log $(@D)/5_3_eco_extract.log $(FLOW)/eco.tcl > $(@D)/5_3_eco_extract.out || { tail -3 $(@D)/5_3_eco_extract.out; exit 1; }
	$(REVB_ENV) $(REVB_OPENROAD) -log $(@D)/5_3_eco.log $(FLOW)/eco.tcl > $(@D)/5_3_eco.out || { tail -3 $(@D)/5_3_eco.out; exit 1; }
	@grep -E 'FLW-007[0-3]' $(@D)/5_3_eco.log

# The mend of the top's own flow (backend.mk), on the ECO's database
$(REVB)/5_4_mend.odb: $(REVB)/5_4_mend.key $(REVB)/5_3_eco.odb
	$(REVB_ENV) $(REVB_OPENROAD) -log $(@D)/5_4_mend.log $(FLOW)/mend.tcl > $(@D)/5_4_mend.out || { tail -3 $(@D)/5_4_mend.out; exit 1; }
	$(REVB_ENV) MEND_STEP=report $(REVB_OPENROAD) -log $(@D)/5_4_mend_report.log $(FLOW)/mend.tcl > $(@D)/5_4_mend_report.out || { tail -3 $(@D)/5_4_mend_report.out; exit 1; }
	@grep -E 'FLW-012[0268]' $(@D)/5_4_mend.log; grep -E 'FLW-0129' $(@D)/5_4_mend_report.log

$(REVB)/5_5_mend2.odb: $(REVB)/5_5_mend2.key $(REVB)/5_4_mend.odb
	$(REVB_ENV) $(FLOW)/mend_rounds.sh $(@D) $(REVB_OPENROAD)

$(REVB)/6_final.done: $(REVB)/6_final.key $(REVB)/5_5_mend2.odb
	$(REVB_ENV) FINAL_SOURCE=5_5_mend2 $(REVB_OPENROAD) -log $(@D)/6_final.log $(FLOW)/finish.tcl > $(@D)/6_final.out || { tail -3 $(@D)/6_final.out; exit 1; }
	@cat $(@D)/reports/final.summary
	@touch $@

# ================================================================ targets

.PHONY: revb-route revb-eco revb-mend revb-final signoff-revb check-revb
revb-route: $(REVB)/5_route.odb
revb-eco:   $(REVB)/5_3_eco.odb
revb-mend:  $(REVB)/5_5_mend2.odb
revb-final: $(REVB)/6_final.done
signoff-revb: $(REVB)/6_final.done
	signoff run signoff/ecmp_top_revb.toml -j $(SIGNOFF_JOBS) --out $(BUILD_ROOT)/signoff/ecmp_top_revb

# The ECO's own limits: share of instances changed, partitions in place,
# result pins on the north edge of the north-east region. Held against the
# revision A top's placed database, to which the whole tree and every
# repair were added, the same check must fail.
check-revb: $(REVB)/6_final.done
	BASE_DB=$(BUILD_ROOT)/ecmp_top/final/ecmp_top.odb ECO_DB=$(REVB)/final/ecmp_top.odb \
	    $(REVB_OPENROAD) -log $(REVB)/check_revision_b.log scripts/check_revision_b.tcl > /dev/null \
	    || { grep FAIL $(REVB)/check_revision_b.log; exit 1; }
	grep -h '^instances\|result pins\|check_revision_b' $(REVB)/check_revision_b.log
	! BASE_DB=$(BUILD_ROOT)/ecmp_top/4_place.odb ECO_DB=$(REVB)/final/ecmp_top.odb \
	    $(REVB_OPENROAD) -log $(REVB)/check_revision_b.bad.log scripts/check_revision_b.tcl > /dev/null
	grep -q 'FAIL .* over 5.0%' $(REVB)/check_revision_b.bad.log
