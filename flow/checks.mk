# ==========================================================================
# checks.mk -- scan shift and four-state simulations
# ==========================================================================

.PHONY: scan-shift four-state

# --------------------------------------------------------------- scan shift

# The final databases by default; any other stage's database may be named.
# The databases are not rebuilt from here (make signoff does).
SCAN_DB_ecmp_lane  ?= $(BUILD_ROOT)/ecmp_lane/final/ecmp_lane.odb
SCAN_DB_ecmp_maint ?= $(BUILD_ROOT)/ecmp_maint/final/ecmp_maint.odb
SCAN_DB_ecmp_top   ?= $(BUILD_ROOT)/ecmp_top/final/ecmp_top.odb
SCAN_ROOT          := $(BUILD_ROOT)/scan_shift

scan-shift:
	SCAN_ROOT=$(SCAN_ROOT) SCAN_DB_ecmp_lane=$(SCAN_DB_ecmp_lane) \
	SCAN_DB_ecmp_maint=$(SCAN_DB_ecmp_maint) SCAN_DB_ecmp_top=$(SCAN_DB_ecmp_top) \
	    scripts/scan_shift.sh

# --------------------------------------------------------------- four-state

# The RTL in Icarus, four-state and without random start values. The good
# run must pass, and a run whose core reset is never asserted must fail.
FOUR_STATE_ROOT    := $(BUILD_ROOT)/four_state
FOUR_STATE_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

four-state:
	rm -rf $(FOUR_STATE_ROOT) && mkdir -p $(FOUR_STATE_ROOT)
	iverilog -g2012 -o $(FOUR_STATE_ROOT)/sim.vvp tb/four_state_tb.sv $(RTL_FILES) rtl/models/*.v \
	    $(FOUR_STATE_MODELS) > $(FOUR_STATE_ROOT)/build.log 2>&1 || { grep -v 'sorry:' $(FOUR_STATE_ROOT)/build.log; exit 1; }
	timeout 120 vvp -n $(FOUR_STATE_ROOT)/sim.vvp > $(FOUR_STATE_ROOT)/good.log 2>&1 & \
	timeout 120 vvp -n $(FOUR_STATE_ROOT)/sim.vvp +skip_reset=core > $(FOUR_STATE_ROOT)/no_core_reset.log 2>&1; \
	wait
	grep -h -v 'finish called' $(FOUR_STATE_ROOT)/good.log | tail -n 12
	grep -h -v 'finish called' $(FOUR_STATE_ROOT)/no_core_reset.log | tail -n 4
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE_ROOT)/good.log
	grep -q '^FOUR-STATE FAIL' $(FOUR_STATE_ROOT)/no_core_reset.log
	@echo "FOUR-STATE PASS: no control output unknown after reset, and a run without core reset is caught"

# --------------------------------------------------------------- Vt share

# Each level's share of SLVT cells, on its final database by default, and the same
# database with every cell swapped to SLVT, which must fail.
VT_DB_ecmp_lane  ?= $(BUILD_ROOT)/ecmp_lane/final/ecmp_lane.odb
VT_DB_ecmp_maint ?= $(BUILD_ROOT)/ecmp_maint/final/ecmp_maint.odb
VT_DB_ecmp_top   ?= $(BUILD_ROOT)/ecmp_top/final/ecmp_top.odb

.PHONY: vt-share
vt-share:
	$(foreach level,$(LEVELS),LEVEL=$(level) DATABASE=$(VT_DB_$(level)) \
	    openroad -no_init -exit -threads 1 scripts/check_vt.tcl > $(BUILD_ROOT)/vt_$(level).log 2>&1; \
	    grep '^VT' $(BUILD_ROOT)/vt_$(level).log && grep -q '^VT PASS' $(BUILD_ROOT)/vt_$(level).log &&) true
	! LEVEL=ecmp_lane DATABASE=$(VT_DB_ecmp_lane) VT_ALL_SLVT=1 \
	    openroad -no_init -exit -threads 1 scripts/check_vt.tcl > $(BUILD_ROOT)/vt_all_slvt.log 2>&1
	grep '^VT' $(BUILD_ROOT)/vt_all_slvt.log
	grep -q '^VT FAIL' $(BUILD_ROOT)/vt_all_slvt.log

# --------------------------------------------------------------- channel cuts

# Nets that cross each named cut of the top's channels on its global
# route, against the cut's routable tracks (plan section 9.4). With every
# cut shrunk to a fifth, the same database must fail.
CHANNEL_DB ?= $(BUILD_ROOT)/ecmp_top/5_1_grt.odb

.PHONY: check-channels
check-channels: $(CHANNEL_DB)
	FLOW_DIR=$(FLOW_DIR) DATABASE=$(CHANNEL_DB) openroad -no_init -exit -threads 1 \
	    scripts/check_channels.tcl > $(BUILD_ROOT)/check_channels.log 2>&1 || { grep FAIL $(BUILD_ROOT)/check_channels.log; exit 1; }
	sed -n '/^cut /,$$p' $(BUILD_ROOT)/check_channels.log
	! FLOW_DIR=$(FLOW_DIR) DATABASE=$(CHANNEL_DB) CHECK_CAPACITY_SCALE=0.2 openroad -no_init -exit -threads 1 \
	    scripts/check_channels.tcl > $(BUILD_ROOT)/check_channels.shrunk.log 2>&1
	grep -q '^FAIL .* routable tracks' $(BUILD_ROOT)/check_channels.shrunk.log
