# ==========================================================================
# backend.mk -- clock tree, routing, final views and sign-off
# ==========================================================================

# Keys of the back-end stages, as for the stages before them. A tool's
# own error goes to its standard output, which is kept beside its log and
# shown when the stage fails.
BACKEND         = $(COMMON) $(FLOW)/backend.tcl scripts/clock_report.tcl
inputs_4_cts    = $(BACKEND) $(FLOW)/cts.tcl $(FUNC_SDC)
inputs_5_1_grt  = $(BACKEND) $(FLOW)/route.tcl $(FUNC_SDC)
inputs_5_route  = $(BACKEND) $(FLOW)/route.tcl
inputs_5_3_eco  = $(BACKEND) $(FLOW)/eco.tcl $(FLOW)/eco_procs.tcl $(FLOW)/route_access.tcl $(FLOW)/route.tcl $(FUNC_SDC)
inputs_5_4_mend = $(BACKEND) $(FLOW)/mend.tcl $(FLOW)/eco_procs.tcl $(FLOW)/route_access.tcl $(FUNC_SDC)
inputs_5_5_mend2 = $(inputs_5_4_mend) $(FLOW)/mend_rounds.sh
inputs_6_final  = $(BACKEND) $(FLOW)/finish.tcl $(FLOW)/stream_gds.py $(FLOW)/layout_image.py $(FUNC_SDC)
inputs_7_views  = $(BACKEND) $(FLOW)/views.tcl $(FUNC_SDC)

VIEW_CORNERS    := SS TT FF

# THREADS is part of every stage's key, so the sign-off's own jobs are set
# apart from it.
SIGNOFF_JOBS    ?= $(THREADS)
SIGNOFF_FLAGS   ?=

# ================================================================ stages

$(BUILD_ROOT)/%/4_cts.odb: $(BUILD_ROOT)/%/4_cts.key $(BUILD_ROOT)/%/4_place.odb
	$(STAGE_ENV) $(OPENROAD) -log $(@D)/4_cts.log $(FLOW)/cts.tcl > $(@D)/4_cts.out || { tail -3 $(@D)/4_cts.out; exit 1; }

# Global route reports the overflow it leaves (FLW-0061); the detailed
# route stops the flow on any marker.
$(BUILD_ROOT)/%/5_1_grt.odb: $(BUILD_ROOT)/%/5_1_grt.key $(BUILD_ROOT)/%/4_cts.odb
	$(STAGE_ENV) ROUTE_STEP=global $(OPENROAD) -log $(@D)/5_1_grt.log $(FLOW)/route.tcl > $(@D)/5_1_grt.out || { tail -3 $(@D)/5_1_grt.out; exit 1; }
	@grep -E 'FLW-0050|FLW-0061|^Total ' $(@D)/5_1_grt.log

$(BUILD_ROOT)/%/5_route.odb: $(BUILD_ROOT)/%/5_route.key $(BUILD_ROOT)/%/5_1_grt.odb
	$(STAGE_ENV) ROUTE_STEP=detail $(OPENROAD) -log $(@D)/5_route.log $(FLOW)/route.tcl > $(@D)/5_route.out || { tail -3 $(@D)/5_route.out; exit 1; }
	@grep -E 'DRT-0199' $(@D)/5_route.log | tail -1

# Timing ECO from extracted parasitics; it passes a database that meets
# its margins unchanged.
$(BUILD_ROOT)/%/5_3_eco.odb: $(BUILD_ROOT)/%/5_3_eco.key $(BUILD_ROOT)/%/5_route.odb
	$(STAGE_ENV) ECO_STEP=extract $(OPENROAD) -log $(@D)/5_3_eco_extract.log $(FLOW)/eco.tcl > $(@D)/5_3_eco_extract.out || { tail -3 $(@D)/5_3_eco_extract.out; exit 1; }
	$(STAGE_ENV) $(OPENROAD) -log $(@D)/5_3_eco.log $(FLOW)/eco.tcl > $(@D)/5_3_eco.out || { tail -3 $(@D)/5_3_eco.out; exit 1; }
	@grep -E 'FLW-007[0-3]' $(@D)/5_3_eco.log

# The top's last mend, on the ECO's database (mend.tcl). The partitions'
# final stage reads the ECO's database.
MENDED_LEVELS   = ecmp_top
$(MENDED_LEVELS:%=$(BUILD_ROOT)/%/5_4_mend.odb): $(BUILD_ROOT)/%/5_4_mend.odb: $(BUILD_ROOT)/%/5_4_mend.key $(BUILD_ROOT)/%/5_3_eco.odb
	$(STAGE_ENV) $(OPENROAD) -log $(@D)/5_4_mend.log $(FLOW)/mend.tcl > $(@D)/5_4_mend.out || { tail -3 $(@D)/5_4_mend.out; exit 1; }
	$(STAGE_ENV) MEND_STEP=report $(OPENROAD) -log $(@D)/5_4_mend_report.log $(FLOW)/mend.tcl > $(@D)/5_4_mend_report.out || { tail -3 $(@D)/5_4_mend_report.out; exit 1; }
	@grep -E 'FLW-012[0268]' $(@D)/5_4_mend.log; grep -E 'FLW-0129' $(@D)/5_4_mend_report.log
# Its second round, on the first round's database and extraction, and the
# later rounds while anything is left to mend (mend_rounds.sh)
$(MENDED_LEVELS:%=$(BUILD_ROOT)/%/5_5_mend2.odb): $(BUILD_ROOT)/%/5_5_mend2.odb: $(BUILD_ROOT)/%/5_5_mend2.key $(BUILD_ROOT)/%/5_4_mend.odb
	$(STAGE_ENV) $(FLOW)/mend_rounds.sh $(@D) $(OPENROAD)
$(MENDED_LEVELS:%=$(BUILD_ROOT)/%/6_final.done): $(BUILD_ROOT)/%/6_final.done: $(BUILD_ROOT)/%/5_5_mend2.odb
final_source = $(if $(filter $*,$(MENDED_LEVELS)),5_5_mend2,5_3_eco)

$(BUILD_ROOT)/%/6_final.done: $(BUILD_ROOT)/%/6_final.key $(BUILD_ROOT)/%/5_3_eco.odb
	$(STAGE_ENV) FINAL_SOURCE=$(final_source) $(OPENROAD) -log $(@D)/6_final.log $(FLOW)/finish.tcl > $(@D)/6_final.out || { tail -3 $(@D)/6_final.out; exit 1; }
	@cat $(@D)/reports/final.summary
	@touch $@

# One session a corner, since with several loaded every view gets the slow
# corner's clock-to-output.
$(BUILD_ROOT)/%/7_views.done: $(BUILD_ROOT)/%/7_views.key $(BUILD_ROOT)/%/6_final.done
	for corner in $(VIEW_CORNERS); do \
	    $(STAGE_ENV) CORNER=$$corner $(OPENROAD) -log $(@D)/7_views_$$corner.log $(FLOW)/views.tcl \
	        > $(@D)/7_views_$$corner.out || { tail -3 $(@D)/7_views_$$corner.out; exit 1; }; \
	done
	@touch $@

# A partition's views and GDS as the top reads them. The digest is
# rewritten only when their content changes, so a partition rebuilt to the
# same views leaves the top as it is.
$(BUILD_ROOT)/%/views.digest: $(BUILD_ROOT)/%/7_views.done
	@cd $(@D)/final && sha1sum $*.lef $*.gds $(foreach corner,$(VIEW_CORNERS),$*.$(corner).lib) > $(@F).new
	@if cmp -s $(@D)/final/$(@F).new $@; then rm $(@D)/final/$(@F).new; else mv $(@D)/final/$(@F).new $@; fi

# The top's final stage streams the partitions' GDS into its own.
$(BUILD_ROOT)/ecmp_top/6_final.done: $(foreach part,$(PARTITIONS),$(BUILD_ROOT)/$(part)/views.digest)

# ================================================================ targets

define backend_targets
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-eco $(1)-mend $(1)-final signoff-$(1)
$(1)-cts:          $(BUILD_ROOT)/$(1)/4_cts.odb
$(1)-global-route: $(BUILD_ROOT)/$(1)/5_1_grt.odb
$(1)-route:        $(BUILD_ROOT)/$(1)/5_route.odb
$(1)-eco:          $(BUILD_ROOT)/$(1)/5_3_eco.odb
$(1)-mend:         $(BUILD_ROOT)/$(1)/5_5_mend2.odb
$(1)-final:        $(BUILD_ROOT)/$(1)/6_final.done
signoff-$(1): $(BUILD_ROOT)/$(1)/6_final.done
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(BUILD_ROOT)/signoff/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call backend_targets,$(level))))

define view_targets
.PHONY: $(1)-views
$(1)-views: $(BUILD_ROOT)/$(1)/7_views.done
signoff-$(1): $(BUILD_ROOT)/$(1)/7_views.done
endef
$(foreach part,$(PARTITIONS),$(eval $(call view_targets,$(part))))
