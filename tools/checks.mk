# ------------------------------------------------------------------
# checks.mk
# Own sign-off checks of the tile and its partitions
# ------------------------------------------------------------------

CHECKS_DIR   = $(BUILD)/checks
CHECK_PYTHON ?= python3
POPPY        ?= poppy
OPENROAD_EXE ?= laypnr
PD           = $(BUILD)/pd

# Kit cell models, read where they lie.  They exist for RVT only, so a
# copy of each netlist names every LVT and SLVT cell by its RVT twin.
KIT_MODEL_DIR = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
KIT_MODELS    = $(addprefix -v $(KIT_MODEL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v empty.v)
rvt_copy      = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)
NETLIST_SIM   = $(POPPY) sim -nospecify --timescale 1ns/1ps $(KIT_MODELS) -v sim/fakeregfile_128x64.v

.PHONY: check-own check-scan-shift check-four-state check-slvt check-port-budgets \
        check-flat-timing check-clock-skew check-own-cases

check-own: check-scan-shift check-four-state check-slvt check-port-budgets check-flat-timing check-clock-skew

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

# The partition's chains are walked and shifted on its own netlist.  The
# tile's walk then runs through each partition instance with the
# partition's chain lengths, and its simulation stands a shift register
# of those lengths in for every instance.  SCAN_PORT_ARGS can hand the
# simulation the chain table of another netlist.
SCAN_DIR          = $(CHECKS_DIR)/scan
SCAN_PORT_NETLIST ?= $(PD)/xbar_port/6_detail_place.v
SCAN_TOP_NETLIST  ?= $(PD)/bannock_xbar/6_detail_place.v
SCAN_PORT_ARGS    ?= $(SCAN_DIR)/xbar_port.args

check-scan-shift:
	@mkdir -p $(SCAN_DIR)
	@start=$$(date +%s); status=0; \
	$(CHECK_PYTHON) checks/scan_chains.py $(SCAN_PORT_NETLIST) --bits 0-3 \
	  --table $(SCAN_DIR)/xbar_port.json --arguments $(SCAN_DIR)/xbar_port.args || status=1; \
	$(call rvt_copy,$(SCAN_PORT_NETLIST),$(SCAN_DIR)/xbar_port.v); \
	$(NETLIST_SIM) checks/scan_shift_tb.sv $(SCAN_DIR)/xbar_port.v -DSCAN_WIDTH=4 -DSCAN_TOP=xbar_port \
	  --top scan_shift_tb -f $(SCAN_PORT_ARGS) > $(SCAN_DIR)/xbar_port.log 2>&1 || status=1; \
	grep -h '^scan chain\|^SCAN' $(SCAN_DIR)/xbar_port.log || status=1; \
	grep -q '^SCAN PASS' $(SCAN_DIR)/xbar_port.log || status=1; \
	$(CHECK_PYTHON) checks/scan_chains.py $(SCAN_TOP_NETLIST) --bits 0-35 \
	  --block xbar_port=$(SCAN_DIR)/xbar_port.json --table $(SCAN_DIR)/bannock_xbar.json \
	  --arguments $(SCAN_DIR)/bannock_xbar.args --model $(SCAN_DIR)/xbar_port_chains.v || status=1; \
	$(call rvt_copy,$(SCAN_TOP_NETLIST),$(SCAN_DIR)/bannock_xbar.v); \
	$(NETLIST_SIM) checks/scan_shift_tb.sv $(SCAN_DIR)/bannock_xbar.v $(SCAN_DIR)/xbar_port_chains.v \
	  -DSCAN_WIDTH=36 -DSCAN_TOP=bannock_xbar --top scan_shift_tb -f $(SCAN_DIR)/bannock_xbar.args \
	  > $(SCAN_DIR)/bannock_xbar.log 2>&1 || status=1; \
	grep -h '^scan chain\|^SCAN' $(SCAN_DIR)/bannock_xbar.log || status=1; \
	grep -q '^SCAN PASS' $(SCAN_DIR)/bannock_xbar.log || status=1; \
	verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	echo "check-scan-shift: $$verdict ($$(( $$(date +%s) - start )) s)"; exit $$status

# ------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------

# FOUR_STATE_CASE names a sed script whose first line gives the RTL file
# it breaks; the run then reads a broken copy of that file.
FOUR_STATE_DIR     = $(CHECKS_DIR)/four_state
FOUR_STATE_NETLIST ?= $(PD)/xbar_port/6_detail_place.v
FOUR_STATE_CASE    ?=
four_state_target  = $(if $(FOUR_STATE_CASE),$(shell sed -n 's/^# breaks //p' $(FOUR_STATE_CASE)))
FOUR_STATE_RTL     = $(if $(four_state_target),$(patsubst $(four_state_target),$(FOUR_STATE_DIR)/$(notdir $(four_state_target)),$(BANNOCK_XBAR_RTL)),$(BANNOCK_XBAR_RTL))

check-four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@start=$$(date +%s); status=0; \
	$(if $(four_state_target),sed -f $(FOUR_STATE_CASE) $(four_state_target) > $(FOUR_STATE_DIR)/$(notdir $(four_state_target)); \
	  ! cmp -s $(four_state_target) $(FOUR_STATE_DIR)/$(notdir $(four_state_target)) || { echo "case changes nothing"; status=1; };) \
	$(POPPY) sim --timescale 1ns/1ps $(FOUR_STATE_RTL) sim/fakeregfile_128x64.v \
	  -v $(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v -DFUNCTIONAL \
	  checks/four_state_tb.sv --top four_state_tb > $(FOUR_STATE_DIR)/rtl.log 2>&1 || status=1; \
	sed 's/^/rtl: /' $(FOUR_STATE_DIR)/rtl.log | grep -h 'four_state\|FOUR STATE\|first:' | head -12; \
	grep -q '^FOUR STATE PASS' $(FOUR_STATE_DIR)/rtl.log || status=1; \
	$(call rvt_copy,$(FOUR_STATE_NETLIST),$(FOUR_STATE_DIR)/xbar_port.v); \
	$(NETLIST_SIM) $(FOUR_STATE_DIR)/xbar_port.v -DPARTITION checks/four_state_tb.sv --top four_state_tb \
	  > $(FOUR_STATE_DIR)/partition.log 2>&1 || status=1; \
	sed 's/^/partition netlist: /' $(FOUR_STATE_DIR)/partition.log | grep -h 'four_state\|FOUR STATE\|first:' | head -12; \
	grep -q '^FOUR STATE PASS' $(FOUR_STATE_DIR)/partition.log || status=1; \
	verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	echo "check-four-state: $$verdict ($$(( $$(date +%s) - start )) s)"; exit $$status

# ------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------

SLVT_LIMIT    ?= 28
SLVT_NETLISTS ?= xbar_port/synthesized=$(BUILD)/syn/xbar_port/synth.v \
                 xbar_port/placed=$(PD)/xbar_port/6_detail_place.v \
                 bannock_xbar/synthesized=$(BUILD)/syn/bannock_xbar/synth.v \
                 bannock_xbar/placed=$(PD)/bannock_xbar/6_detail_place.v

check-slvt:
	@start=$$(date +%s); status=0; \
	$(CHECK_PYTHON) checks/slvt_share.py --limit $(SLVT_LIMIT) $(SLVT_NETLISTS) || status=1; \
	verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	echo "check-slvt: $$verdict ($$(( $$(date +%s) - start )) s)"; exit $$status

# ------------------------------------------------------------------
# Flat timing and port budgets
# ------------------------------------------------------------------

# Both levels are read flat, each partition instance linked to the
# partition's own netlist.  Until routing writes SPEF, each level's
# wires are estimated from its placement; FLAT_TOP_SPEF and
# FLAT_PORT_SPEF name extracted files instead, with FLAT_STAGE the
# netlists that match them.
FLAT_DIR       = $(CHECKS_DIR)/flat
FLAT_STAGE     ?= 6_detail_place
FLAT_TOP_SPEF  ?=
FLAT_PORT_SPEF ?=
FLAT_MODES     ?= func shift
FLAT_CORNERS   ?= WC BC
FLAT_PORT_SDC  ?= constraints/xbar_port.MODE.sdc
BUDGET_SDC     ?= constraints/xbar_port.func.sdc
SKEW_LIMIT_PCT ?= 5
# Registers that the tile's tree clocks late on purpose (flow/cts_tile.tcl)
SKEW_OFFSET_PATTERNS ?= u_spine.u_crossbar.g_output*flit_held*
# Clock nets of the spine's scan chain ends, which the tile's tree also
# clocks late on purpose (flow/cts_tile.tcl)
SKEW_CHAIN_END_NETS ?= chain_end_late_*
# Planned insertion delay of each register group (ps), from the plan's
# clock insertion table
SKEW_PLAN_WC ?= core_clk spine 410 core_clk crossbar 503 core_clk chain_end 456 core_clk partition 456 core_clk register_file 456 \
                ring_clk spine 280 ring_clk partition 280
SKEW_PLAN_BC ?= core_clk spine 262 core_clk crossbar 313 core_clk chain_end 288 core_clk partition 288 core_clk register_file 288 \
                ring_clk spine 175 ring_clk partition 175

flat_top_spef  = $(or $(FLAT_TOP_SPEF),$(FLAT_DIR)/bannock_xbar.spef)
flat_port_spef = $(or $(FLAT_PORT_SPEF),$(FLAT_DIR)/xbar_port.spef)

# flat_session SCRIPT CORNER MODE [SETTINGS]
define flat_session
$(MAKE) --no-print-directory LEVEL=bannock_xbar open CORNER=$(2) SCRIPT=$(1) \
  SDC_FILE=constraints/bannock_xbar.$(3).sdc PORT_SDC_FILE=$(subst MODE,$(3),$(FLAT_PORT_SDC)) \
  PORT_NETLIST=$(PD)/xbar_port/$(FLAT_STAGE).v TOP_NETLIST=$(PD)/bannock_xbar/$(FLAT_STAGE).v \
  TOP_SPEF=$(flat_top_spef) PORT_SPEF=$(flat_port_spef) REPORT_DIR=$(FLAT_DIR) $(4)
endef

.PHONY: flat-parasitics
flat-parasitics:
	@mkdir -p $(FLAT_DIR)
	$(if $(FLAT_TOP_SPEF),,$(MAKE) --no-print-directory LEVEL=bannock_xbar open STAGE=$(FLAT_STAGE) \
	  SCRIPT=checks/estimate_parasitics.tcl SPEF_FILE=$(FLAT_DIR)/bannock_xbar.spef > $(FLAT_DIR)/estimate_bannock_xbar.log 2>&1)
	$(if $(FLAT_PORT_SPEF),,$(MAKE) --no-print-directory LEVEL=xbar_port open STAGE=$(FLAT_STAGE) \
	  SCRIPT=checks/estimate_parasitics.tcl SPEF_FILE=$(FLAT_DIR)/xbar_port.spef > $(FLAT_DIR)/estimate_xbar_port.log 2>&1)

# Setup at the slow corner, hold at the slow and the fast corner, in
# every mode.  Each mode and corner gets a session of its own.
check-flat-timing: flat-parasitics
	@start=$$(date +%s); status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	    $(call flat_session,checks/flat_report.tcl,$$corner,$$mode,MODE=$$mode) \
	      > $$log 2>&1 || status=1; \
	    grep -h '^flat' $$log || status=1; \
	    if grep '^flat .* worst' $$log | awk '$$6 < 0 { bad = 1 } END { exit !bad }'; then status=1; fi; \
	  done; \
	done; \
	verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	echo "check-flat-timing: $$verdict ($$(( $$(date +%s) - start )) s)"; exit $$status

check-port-budgets: flat-parasitics
	@start=$$(date +%s); status=0; log=$(FLAT_DIR)/port_budgets.log; \
	$(call flat_session,checks/port_budgets.tcl,WC,func,BUDGET_SDC=$(BUDGET_SDC)) \
	  > $$log 2>&1 || status=1; \
	grep -h '^budget\|^port budgets\|^flat' $$log || status=1; \
	grep -q '^port budgets: PASS' $$log || status=1; \
	verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	echo "check-port-budgets: $$verdict ($$(( $$(date +%s) - start )) s)"; exit $$status

# ------------------------------------------------------------------
# Clock skew
# ------------------------------------------------------------------

# Until both levels have a clock tree the check fails with the clock
# nets that still drive registers directly.  Each register group is
# judged against its planned insertion delay at both corners.
check-clock-skew: flat-parasitics
	@mkdir -p $(FLAT_DIR)
	@start=$$(date +%s); status=0; log=$(FLAT_DIR)/clock_skew.log; \
	for corner in WC BC; do \
	  $(call flat_session,checks/clock_skew.tcl,$$corner,func,SKEW_LIMIT_PCT=$(SKEW_LIMIT_PCT) \
	    SKEW_OFFSET_PATTERNS='$(SKEW_OFFSET_PATTERNS)' SKEW_CHAIN_END_NETS='$(SKEW_CHAIN_END_NETS)' SKEW_PLAN_WC='$(SKEW_PLAN_WC)' SKEW_PLAN_BC='$(SKEW_PLAN_BC)') \
	    > $$log.$$corner 2>&1 || status=1; \
	  grep -h '^clock skew' $$log.$$corner | sed "s/^/$$corner /" || status=1; \
	  grep -q '^clock skew: PASS' $$log.$$corner || status=1; \
	done; \
	verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	echo "check-clock-skew: $$verdict ($$(( $$(date +%s) - start )) s)"; exit $$status

# ------------------------------------------------------------------
# Reset pulse width
# ------------------------------------------------------------------

# How much a low pulse on each raw reset narrows on its way to every
# synchronizer's clear pin, late fall less early rise, at SS and FF on
# the flat tile.  The integration notes derive the minimum pulse from it.
.PHONY: report-reset-pulse
report-reset-pulse: flat-parasitics
	@mkdir -p $(FLAT_DIR)
	@status=0; log=$(FLAT_DIR)/reset_pulse.log; \
	for corner in WC BC; do \
	  $(call flat_session,checks/reset_pulse.tcl,$$corner,func) > $$log.$$corner 2>&1 || status=1; \
	  grep -h '^reset_pulse' $$log.$$corner || status=1; \
	  grep -q 'worst narrowing' $$log.$$corner || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# Broken inputs
# ------------------------------------------------------------------

# Each check must fail on its case in tests/cases, with the line that
# the case is meant to bring out, since a layout that already misses
# fails any case.  The scan case cuts one chain in a copy of the placed
# partition, and the simulation is then also run against the chain
# table of the intact netlist, so that the shift itself and not only
# the walk is seen to fail.  The budget and flat cases change a copy of
# the partition's functional constraints.
CASES_DIR = $(CHECKS_DIR)/cases

# expect_failure NAME COMMAND EXPECTED
define expect_failure
if $(2) > $(CASES_DIR)/$(1).log 2>&1; then \
  echo "check-own-cases: $(1) not caught"; status=1; \
elif ! grep -Eq '$(3)' $(CASES_DIR)/$(1).log; then \
  echo "check-own-cases: $(1) failed without the line '$(3)'"; status=1; \
else \
  echo "check-own-cases: $(1) caught: $$(grep -Eh '$(3)' $(CASES_DIR)/$(1).log | head -3 | tr '\n' '|')"; \
fi
endef

# budget_case NAME EXPECTED
define budget_case
sed -f tests/cases/checks_$(1).sed $(BUDGET_SDC) > $(CASES_DIR)/$(1).sdc; \
! cmp -s $(BUDGET_SDC) $(CASES_DIR)/$(1).sdc || { echo "check-own-cases: $(1) changes nothing"; status=1; }; \
$(call expect_failure,$(1),$(MAKE) --no-print-directory check-port-budgets $(case_spef) BUDGET_SDC=$(CASES_DIR)/$(1).sdc FLAT_DIR=$(CASES_DIR)/$(1),$(2))
endef

# flat_case NAME EXPECTED
define flat_case
sed -f tests/cases/checks_$(1).sed constraints/xbar_port.func.sdc > $(CASES_DIR)/$(1).func.sdc; \
! cmp -s constraints/xbar_port.func.sdc $(CASES_DIR)/$(1).func.sdc || { echo "check-own-cases: $(1) changes nothing"; status=1; }; \
$(call expect_failure,$(1),$(MAKE) --no-print-directory check-flat-timing $(case_spef) FLAT_MODES=func FLAT_CORNERS=WC \
  FLAT_PORT_SDC=$(CASES_DIR)/$(1).MODE.sdc FLAT_DIR=$(CASES_DIR)/$(1),$(2))
endef

# The cases read the parasitics of the intact run.
case_spef = FLAT_TOP_SPEF=$(flat_top_spef) FLAT_PORT_SPEF=$(flat_port_spef)

check-own-cases: check-scan-shift flat-parasitics
	@mkdir -p $(CASES_DIR)
	@status=0; \
	$(MAKE) --no-print-directory LEVEL=xbar_port open STAGE=6_detail_place \
	  SCRIPT=tests/cases/checks_scan_cut.tcl CUT_NETLIST=$(CASES_DIR)/scan_cut.v > $(CASES_DIR)/scan_cut_write.log 2>&1; \
	cp $(SCAN_DIR)/xbar_port.args $(CASES_DIR)/intact.args; \
	$(call expect_failure,scan_cut,$(MAKE) --no-print-directory check-scan-shift SCAN_PORT_NETLIST=$(CASES_DIR)/scan_cut.v \
	  SCAN_PORT_ARGS=$(CASES_DIR)/intact.args SCAN_DIR=$(CASES_DIR)/scan,reaches nothing|[1-9][0-9]* wrong); \
	$(call expect_failure,four_state_reset,$(MAKE) --no-print-directory check-four-state \
	  FOUR_STATE_CASE=tests/cases/checks_four_state_reset.sed FOUR_STATE_DIR=$(CASES_DIR)/four_state,unknown at); \
	sed -f tests/cases/checks_slvt_swap.sed $(PD)/xbar_port/6_detail_place.v > $(CASES_DIR)/slvt_swap.v; \
	$(call expect_failure,slvt_swap,$(MAKE) --no-print-directory check-slvt SLVT_NETLISTS=xbar_port/swapped=$(CASES_DIR)/slvt_swap.v,^FAIL slvt); \
	$(call budget_case,budget_tight,^budget output xb_ann_[a-z]+ +core_clk +inside +139.9 ps margin +-); \
	$(call budget_case,budget_scan_clock,^budget on the wrong clock at u_port[0-7]/scan_in.3.); \
	$(call budget_case,budget_reset_share,^budget input core_rst_n +bound 888.9 +inside +38.9 ps margin +-); \
	$(call flat_case,flat_reset_bound,^flat func +WC setup worst +-[1-9][0-9]{2}[.]); \
	$(call flat_case,flat_unknown,^flat: FAIL. partition command .set_disable_timing); \
	$(call expect_failure,skew_plan,$(MAKE) --no-print-directory check-clock-skew $(case_spef) FLAT_DIR=$(CASES_DIR)/skew_plan \
	  SKEW_PLAN_WC="$$(echo '$(SKEW_PLAN_WC)' | sed -f tests/cases/checks_skew_plan.sed)",^WC clock skew: FAIL core_clk +crossbar ); \
	$(call expect_failure,skew_chain_end,$(MAKE) --no-print-directory check-clock-skew $(case_spef) FLAT_DIR=$(CASES_DIR)/skew_chain_end \
	  SKEW_PLAN_WC="$$(echo '$(SKEW_PLAN_WC)' | sed -f tests/cases/checks_skew_chain_end.sed)",^WC clock skew: FAIL core_clk +chain_end ); \
	exit $$status
