# ==========================================================================
# signoff.mk -- one command from a clean checkout to sign-off
# ==========================================================================

# make signoff builds every level to GDS, and the top's revision B by its
# ECO, and runs the machine's signoff command on each (the partitions
# first, since the top's levels check reads their runs). The project's
# own checks then run on the final databases: flat timing across the
# hierarchy at SS and FF, the floorplan and scan targets, the SLVT share,
# the scan shift simulation, the four-state simulation and revision B's
# ECO limits. It goes on past a failing level or check, so that every
# result is written, and fails at the end if any failed. Its wall time is
# written to build/signoff/duration.txt.

SIGNOFF_ROOT  := $(BUILD_ROOT)/signoff
FLAT_ROOT     := $(BUILD_ROOT)/flat
FINAL_DB       = $(BUILD_ROOT)/$(1)/final/$(1).odb

.PHONY: signoff signoff-levels flat-timing final-checks check-final

signoff:
	@mkdir -p $(SIGNOFF_ROOT)
	@date +%s > $(SIGNOFF_ROOT)/start
	-$(MAKE) --no-print-directory -k signoff-levels
	-$(MAKE) --no-print-directory -k final-checks
	@echo "make signoff: $$(( ($$(date +%s) - $$(cat $(SIGNOFF_ROOT)/start)) / 60 )) minutes at THREADS=$(THREADS), SIGNOFF_JOBS=$(SIGNOFF_JOBS)" \
	    | tee $(SIGNOFF_ROOT)/duration.txt
	@failed=0; \
	for level in $(SIGNED); do \
	    grep -q 'SIGNOFF PASS' $(SIGNOFF_ROOT)/$$level.log 2>/dev/null \
	        && echo "$$level: SIGNOFF PASS" || { echo "$$level: not signed off"; failed=1; }; \
	done; \
	for check in $(FINAL_CHECKS); do \
	    test -f $(SIGNOFF_ROOT)/$$check.pass && echo "$$check: pass" || { echo "$$check: FAIL"; failed=1; }; \
	done; \
	exit $$failed

# --------------------------------------------------------------- levels

# Each level's run is kept in build/signoff/LEVEL with its log beside it.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, to be
# committed after a change that moves the figures; by default the run is
# held to the committed figures.
# The log is kept whether the run passes or not; the verdict is read from it.
SIGNED := $(LEVELS) ecmp_top_revb
signoff-levels: $(SIGNED:%=$(SIGNOFF_ROOT)/%.log)

$(SIGNOFF_ROOT)/%.log: $(BUILD_ROOT)/%/6_final.done
	@mkdir -p $(@D)
	-signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ROOT)/$* > $@.tmp 2>&1
	mv $@.tmp $@
	tail -n 40 $@

$(foreach part,$(PARTITIONS),$(eval $(SIGNOFF_ROOT)/$(part).log: $(BUILD_ROOT)/$(part)/7_views.done))
$(SIGNOFF_ROOT)/ecmp_top.log: $(SIGNOFF_ROOT)/ecmp_lane.log $(SIGNOFF_ROOT)/ecmp_maint.log
$(SIGNOFF_ROOT)/ecmp_top_revb.log: $(SIGNOFF_ROOT)/ecmp_top.log

# --------------------------------------------------------------- own checks

FINAL_CHECKS := flat-timing check-final check-channels vt-final scan-final four-state-final check-revb
final-checks: $(FINAL_CHECKS:%=$(SIGNOFF_ROOT)/%.pass)

$(SIGNOFF_ROOT)/flat-timing.pass: $(LEVELS:%=$(SIGNOFF_ROOT)/%.log)
	$(MAKE) --no-print-directory flat-timing && touch $@

$(SIGNOFF_ROOT)/check-final.pass: $(LEVELS:%=$(BUILD_ROOT)/%/6_final.done)
	$(MAKE) --no-print-directory check-final && touch $@

$(SIGNOFF_ROOT)/check-channels.pass: $(BUILD_ROOT)/ecmp_top/6_final.done
	$(MAKE) --no-print-directory check-channels && touch $@

$(SIGNOFF_ROOT)/vt-final.pass: $(LEVELS:%=$(BUILD_ROOT)/%/6_final.done)
	$(MAKE) --no-print-directory vt-share $(foreach level,$(LEVELS),VT_DB_$(level)=$(call FINAL_DB,$(level))) && touch $@

$(SIGNOFF_ROOT)/scan-final.pass: $(LEVELS:%=$(BUILD_ROOT)/%/6_final.done)
	$(MAKE) --no-print-directory scan-shift $(foreach level,$(LEVELS),SCAN_DB_$(level)=$(call FINAL_DB,$(level))) && touch $@

$(SIGNOFF_ROOT)/check-revb.pass: $(REVB)/6_final.done
	$(MAKE) --no-print-directory check-revb && touch $@

$(SIGNOFF_ROOT)/four-state-final.pass: $(RTL_FILES) tb/four_state_tb.sv
	$(MAKE) --no-print-directory four-state && touch $@

# Flat timing at SS and FF from the levels' sign-off runs, then once with
# the parasitics of one lane copy left out and the reference registers held
# to a copy of the top's effective constraints that names another register,
# which must fail on both.
flat-timing:
	rm -rf $(FLAT_ROOT) && mkdir -p $(FLAT_ROOT)
	sed 's/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {no_such_reference_reg\/CLK}]/' \
	    $(SIGNOFF_ROOT)/ecmp_top/timing/func/FF/effective.sdc > $(FLAT_ROOT)/wrong_reference.sdc
	grep -q 'no_such_reference_reg' $(FLAT_ROOT)/wrong_reference.sdc
	for corner in SS FF; do \
	    CORNER=$$corner SIGNOFF_ROOT=$(SIGNOFF_ROOT) FLAT_OUT=$(FLAT_ROOT) \
	        sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_ROOT)/$$corner.log 2>&1 & \
	done; \
	CORNER=FF SIGNOFF_ROOT=$(SIGNOFF_ROOT) FLAT_OUT=$(FLAT_ROOT)/skip_spef FLAT_SKIP_SPEF=u_lane2 \
	    FLAT_REFERENCE_SDC=$(FLAT_ROOT)/wrong_reference.sdc \
	    sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_ROOT)/skip_spef.log 2>&1; \
	wait
	grep -h '^FIGURE\|^FLAT' $(FLAT_ROOT)/SS.log $(FLAT_ROOT)/FF.log
	cat $(FLAT_ROOT)/SS_clock.txt
	grep -h '^FLAT' $(FLAT_ROOT)/skip_spef.log
	grep -q 'have no parasitics' $(FLAT_ROOT)/skip_spef.log
	grep -q 'core_clk port budgets refer to .* here and to no_such_reference_reg/CLK' $(FLAT_ROOT)/skip_spef.log
	grep -h '^REFERENCE' $(FLAT_ROOT)/SS.log $(FLAT_ROOT)/FF.log
	grep -q '^FLAT FAIL FF' $(FLAT_ROOT)/skip_spef.log
	grep -q '^FLAT PASS SS' $(FLAT_ROOT)/SS.log
	grep -q '^FLAT PASS FF' $(FLAT_ROOT)/FF.log

# The floorplan and scan targets on every final database, with utilization
# held to half a point either side of its target.
check-final:
	for level in $(LEVELS); do \
	    LEVEL=$$level BUILD=$(BUILD_ROOT)/$$level/final STAGE=$$level CHECK_FINAL=1 \
	        $(OPENROAD) -log $(BUILD_ROOT)/$$level/check_final.log scripts/check_floorplan.tcl > /dev/null \
	        || { grep FAIL $(BUILD_ROOT)/$$level/check_final.log; exit 1; }; \
	    grep -h 'utilization\|check_floorplan\|FAIL' $(BUILD_ROOT)/$$level/check_final.log; \
	done
