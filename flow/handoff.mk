# ==========================================================================
# handoff.mk -- hand-off views of the top, both revisions
# ==========================================================================

# make handoff writes the views of the top that chip integration takes,
# from the final database of each revision: GDS, abstract, one timing
# model a corner, netlist, parasitics and the constraints of each mode.
# They go to build/handoff/ecmp_top (revision A) and
# build/handoff/ecmp_top_revb (revision B), each with a record of its
# sources (views.txt), and the logs and intermediate files to
# build/handoff/work.

HANDOFF            := $(BUILD_ROOT)/handoff
HANDOFF_WORK       := $(HANDOFF)/work
HANDOFF_THREADS    ?= $(THREADS)
HANDOFF_OPENROAD    = openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS    := SS TT FF

# Each revision's final stage and functional constraints. Revision B's
# are the joined file that its own stages read.
handoff_revision_ecmp_top       = A
handoff_revision_ecmp_top_revb  = B
handoff_build_ecmp_top          = $(BUILD_ROOT)/ecmp_top
handoff_build_ecmp_top_revb     = $(BUILD_ROOT)/ecmp_top_revb
handoff_sdc_ecmp_top            = $(CURDIR)/constraints/ecmp_top.func.sdc
handoff_sdc_ecmp_top_revb       = $(BUILD_ROOT)/ecmp_top_revb/ecmp_top_revb.func.sdc
handoff_sources_ecmp_top        = constraints/ecmp_top.func.sdc
handoff_sources_ecmp_top_revb   = constraints/ecmp_top.func.sdc constraints/ecmp_top_revb.func.sdc

# Pin sides held to each abstract
HANDOFF_SIDES      := req_*=west core_clk=west core_rst_n=west link_*=north \
                      ring_*=south scan_*=south test_mode=south
handoff_sides_ecmp_top          = $(HANDOFF_SIDES) res_*=east
handoff_sides_ecmp_top_revb     = $(HANDOFF_SIDES) res_*=north

HANDOFF_INPUTS     := $(FLOW)/platform.tcl $(FLOW)/plan.tcl $(FLOW)/ecmp_top.tcl $(FLOW)/backend.tcl \
                      $(FLOW)/handoff.tcl $(FLOW)/handoff.mk scripts/check_abstract.py \
                      constraints/ecmp_top.func.sdc constraints/ecmp_top.shift.sdc
handoff_inputs_ecmp_top         = $(HANDOFF_INPUTS)
handoff_inputs_ecmp_top_revb    = $(HANDOFF_INPUTS) constraints/ecmp_top_revb.func.sdc

HANDOFF_ENV         = LEVEL=ecmp_top THREADS=$(HANDOFF_THREADS) BUILD=$(handoff_build_$*) \
                      VIEWS=$(HANDOFF)/$* WORK=$(HANDOFF_WORK)/$* LIBRARY=$* REVISION=$(handoff_revision_$*) \
                      SDC_FUNC=$(handoff_sdc_$*) SDC_SHIFT=$(CURDIR)/constraints/ecmp_top.shift.sdc \
                      FUNC_SOURCES="$(handoff_sources_$*)"
HANDOFF_CHECK       = python3 scripts/check_abstract.py $(1) $(foreach side,$(handoff_sides_$*),'$(side)')

# Keys as for the flow's stages, written as the makefiles are read (the
# end of the Makefile)

# ================================================================ views

# One session a corner, as for the partitions' views. The first also
# writes the abstract and copies the final stage's files. The abstract
# must keep the chip's M7 tracks free and its pins on their sides, and the
# whole-layer abstract that it is made from must fail the same check.
$(HANDOFF)/%.done: $(HANDOFF)/%.key
	rm -rf $(HANDOFF)/$* $(HANDOFF_WORK)/$*
	mkdir -p $(HANDOFF)/$* $(HANDOFF_WORK)/$*
	for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_ENV) CORNER=$$corner $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/$*/views_$$corner.log $(FLOW)/handoff.tcl \
	        > $(HANDOFF_WORK)/$*/views_$$corner.out || { tail -3 $(HANDOFF_WORK)/$*/views_$$corner.out; exit 1; }; \
	done
	$(call HANDOFF_CHECK,$(HANDOFF)/$*/ecmp_top.lef) > $(HANDOFF_WORK)/$*/check_abstract.log \
	    || { grep -m 10 FAIL $(HANDOFF_WORK)/$*/check_abstract.log; exit 1; }
	! $(call HANDOFF_CHECK,$(HANDOFF_WORK)/$*/ecmp_top.bloated.lef) > $(HANDOFF_WORK)/$*/check_abstract.bloated.log
	grep -q '^FAIL M7 obstruction .* blocks' $(HANDOFF_WORK)/$*/check_abstract.bloated.log
	grep -h '^FAIL\|^abstract\|^ABSTRACT' $(HANDOFF_WORK)/$*/check_abstract.log $(HANDOFF_WORK)/$*/check_abstract.bloated.log
	{ grep -h '^abstract\|^ABSTRACT' $(HANDOFF_WORK)/$*/check_abstract.log | sed 's| /.*/| |'; echo; \
	    cd $(HANDOFF)/$* && sha1sum ecmp_top.*; } >> $(HANDOFF)/$*/views.txt
	@touch $@

$(HANDOFF)/ecmp_top.done: $(BUILD_ROOT)/ecmp_top/6_final.done
$(HANDOFF)/ecmp_top_revb.done: $(BUILD_ROOT)/ecmp_top_revb/6_final.done \
    $(BUILD_ROOT)/ecmp_top_revb/ecmp_top_revb.func.sdc

# ================================================================ port arrivals

# Clock arrival at the port registers of each revision, one session a
# corner (scripts/port_arrivals.tcl), for the integration notes.
ARRIVALS = CORNER=$(2) FINAL=$(handoff_build_$(1))/final SDC_FUNC=$(handoff_sdc_$(1)) THREADS=$(HANDOFF_THREADS) \
    $(HANDOFF_OPENROAD) scripts/port_arrivals.tcl > $(HANDOFF_WORK)/arrivals/$(1).$(2).log 2>&1 \
    || { tail -3 $(HANDOFF_WORK)/arrivals/$(1).$(2).log; exit 1; }

.PHONY: port-arrivals
port-arrivals: $(BUILD_ROOT)/ecmp_top/6_final.done $(BUILD_ROOT)/ecmp_top_revb/6_final.done \
    $(BUILD_ROOT)/ecmp_top_revb/ecmp_top_revb.func.sdc
	rm -rf $(HANDOFF_WORK)/arrivals && mkdir -p $(HANDOFF_WORK)/arrivals
	for corner in $(HANDOFF_CORNERS); do \
	    $(call ARRIVALS,ecmp_top,$$corner); \
	    $(call ARRIVALS,ecmp_top_revb,$$corner); \
	done
	grep -H '^ARRIVAL\|^REFERENCE\|^CHOSEN\|^PARTITION' $(HANDOFF_WORK)/arrivals/*.log | sed 's|^$(HANDOFF_WORK)/arrivals/||'

# ================================================================ targets

.PHONY: handoff
handoff: $(HANDOFF)/ecmp_top.done $(HANDOFF)/ecmp_top_revb.done
