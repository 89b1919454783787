# ------------------------------------------------------------------
# Makefile
# Synthesis, layout stages and checks of the tile
# ------------------------------------------------------------------

BUILD  ?= build
LEVELS  = xbar_port bannock_xbar

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

-include tools/tools.mk
-include tools/checks.mk

OPENROAD_EXE ?= openroad
PICTURE_EXE  ?= openroad
PYTHON_EXE   ?= python3
FLOW_HOME    ?= /opt/orfs/flow

.PHONY: all synth floorplan pdn scan_swap global_place scan_stitch detail_place place \
        cts repair global_route detail_route eco final gds route routed-picture \
        reports views picture check-floorplan check-gate open model FORCE
all: place

# ------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------

# Each level's stages run in a make of its own, so that its settings
# never mix with the other level's.
LEVEL_TARGETS = floorplan pdn scan_swap global_place scan_stitch detail_place place \
                cts repair global_route detail_route eco final gds route routed-picture \
                reports views picture check-floorplan check-gate open

define level_target
$(1)-$(2): FORCE
	+@$$(MAKE) --no-print-directory LEVEL=$(2) $(1)
endef
$(foreach level,$(LEVELS),$(foreach target,$(LEVEL_TARGETS),\
  $(eval $(call level_target,$(target),$(level)))))

model:
	$(MAKE) -C model

ifeq ($(LEVEL),)

floorplan:       $(foreach level,$(LEVELS),floorplan-$(level))
place:           $(foreach level,$(LEVELS),place-$(level))
picture:         $(foreach level,$(LEVELS),picture-$(level))
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))
route:           $(foreach level,$(LEVELS),route-$(level))
gds:             $(foreach level,$(LEVELS),gds-$(level))
views:           $(foreach level,$(LEVELS),views-$(level))

# The top places against views of the routed partition, and its GDS
# takes in the partition's.
$(foreach target,floorplan pdn scan_swap global_place scan_stitch detail_place place \
  cts repair global_route detail_route eco final gds route,\
  $(target)-bannock_xbar): views-xbar_port

# ------------------------------------------------------------------
# Checks on every landing
# ------------------------------------------------------------------

# make check runs each step in a make of its own, keeps its log in
# build/ci, and ends on a count of passed and failed steps.  The
# partition goes through placement; the top is judged on its netlist.
SIGNOFF ?= signoff
CI_DIR   = $(BUILD)/ci
CHECK_STEPS ?= check-tools ci-bench-bannock_xbar ci-bench-xbar_port place-xbar_port check-gate-xbar_port \
               check-floorplan-xbar_port ci-equivalence-xbar_port ci-early-xbar_port \
               synth-bannock_xbar check-pins ci-early-bannock_xbar test-allocator test-lanes test-latency

.PHONY: check ci-bench-bannock_xbar ci-bench-xbar_port ci-equivalence-xbar_port \
        ci-early-xbar_port ci-early-bannock_xbar

check:
	@mkdir -p $(CI_DIR)
	@pass=0; fail=0; \
	for step in $(CHECK_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    pass=$$((pass + 1)); echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; \
	    tail -25 $(CI_DIR)/$$step.log; \
	  fi; \
	done; \
	echo "check: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

ci-bench-bannock_xbar:
	$(SIGNOFF) run signoff/bannock_xbar.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/so-bannock_xbar

ci-bench-xbar_port:
	$(SIGNOFF) run signoff/xbar_port.toml --only lock,design,bench --out $(CI_DIR)/so-xbar_port

ci-equivalence-xbar_port: place-xbar_port
	$(MAKE) --no-print-directory equivalence-xbar_port EQ_NETLIST=$(BUILD)/pd/xbar_port/6_detail_place.v

ci-early-xbar_port: place-xbar_port
	$(SIGNOFF) run signoff/xbar_port.toml --early $(BUILD)/pd/xbar_port/6_detail_place.def \
	  --out $(CI_DIR)/early-xbar_port

ci-early-bannock_xbar: synth-bannock_xbar
	$(SIGNOFF) run signoff/bannock_xbar.toml --early $(BUILD)/syn/bannock_xbar/synth.v \
	  --out $(CI_DIR)/early-bannock_xbar

# Pin orders, their checks and the hand-off package
include flow/handoff.mk

# ------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------

# make signoff rebuilds both levels to GDS, runs the sign-off command on
# the partition and then on the top, one whole run at a time because an
# ASAP7 run can take tens of gigabytes, and then the project's own
# checks on the routed netlists and their extracted parasitics, the
# reset pulse report, and the grant and row bus latencies on the RTL and
# the routed netlists.  It
# runs outside CI; the top finds the partition's run in the command's
# default folder under build/signoff.
.PHONY: signoff
SIGNOFF_RUN_ARGS ?=
signoff:
	$(MAKE) --no-print-directory gds-xbar_port views-xbar_port
	@status=0; \
	$(SIGNOFF) run signoff/xbar_port.toml $(SIGNOFF_RUN_ARGS) || status=1; \
	$(MAKE) --no-print-directory gds-bannock_xbar || status=1; \
	$(SIGNOFF) run signoff/bannock_xbar.toml $(SIGNOFF_RUN_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k check-own report-reset-pulse FLAT_STAGE=final \
	  FLAT_TOP_SPEF=$(BUILD)/pd/bannock_xbar/final.spef FLAT_PORT_SPEF=$(BUILD)/pd/xbar_port/final.spef || status=1; \
	$(MAKE) --no-print-directory -k test-latency test-latency-netlist test-rowbus test-rowbus-netlist \
	  test-latency-cases || status=1; \
	echo "signoff: $$([ $$status -eq 0 ] && echo 'every step passed' || echo 'a step failed, see above')"; \
	exit $$status

else


include flow/platform.mk
include flow/$(LEVEL).mk

export FLOW_HOME
SYN               ?= $(BUILD)/syn
export NETLIST     ?= $(SYN)/$(LEVEL)/synth.v
export SDC_FILE    ?= constraints/$(LEVEL).func.sdc
export SHIFT_SDC   ?= constraints/$(LEVEL).shift.sdc
export BLOCK_LEFS  ?=
export BLOCK_LIBS  ?=

LEVEL_DIR    = $(BUILD)/pd/$(LEVEL)
export RESULTS_DIR = $(LEVEL_DIR)
export REPORTS_DIR = $(LEVEL_DIR)/reports
STAMPS       = $(LEVEL_DIR)/stamps
LOGS         = $(LEVEL_DIR)/logs

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stamp holds a hash of a stage's input files and of every setting
# that its scripts read.  It is rewritten only when that hash changes,
# so a stage runs again on new content, never on a new date.
settings_of = $(sort $(shell grep -ohE 'env\([A-Z_0-9]+\)' $(1) | sed -E 's/env\((.*)\)/\1/'))
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; \
	   $(foreach name,$(call settings_of,$(2)),echo '$(name)=$($(name))';) \
	   $(if $(3),echo '$(3)';) } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

RUN = $(OPENROAD_EXE) -threads $(NUM_CORES) -no_splash -exit

# Scripts that a stage sources, its hooks in tools/ among them, join its
# hash too.
STAGE_FILES_2_pdn = $(PDN_GRID_TCL)
STAGE_FILES_5_scan_stitch = flow/scan_rules.tcl
STAGE_FILES_9_global_route = $(ROUTE_GRID_TCL) $(if $(ROUTE_GRID_TCL),$(PDN_GRID_TCL))
STAGE_FILES_11_eco = flow/slew_repair.tcl $(ECO_REPAIR_TCL)

# A fifth argument sets variables of that stage alone, and joins the hash.
define stage_rules
$(STAMPS)/$(1).hash: FORCE | $(2)
	$$(call stamp,$(2) $(SDC_FILE) $(BLOCK_LEFS) $(BLOCK_LIBS) flow/open.tcl flow/checks.tcl $(3) \
	  $(STAGE_FILES_$(1)) $(if $(5),$(POST_CTS_FILES)),flow/open.tcl $(3) $(STAGE_FILES_$(1)),$(5))

$(LEVEL_DIR)/$(1).odb: $(STAMPS)/$(1).hash
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	STAGE_INPUT=$(2) $(5) /usr/bin/time -f "$(1): %e s, %M kB" -a -o $(LOGS)/runtime.txt \
	  $$(RUN) $(3) 2>&1 | tee $(LOGS)/$(1).log

$(4): $(LEVEL_DIR)/$(1).odb
endef

$(eval $(call stage_rules,1_floorplan,$(NETLIST),$(FLOORPLAN_TCL),floorplan))
$(eval $(call stage_rules,2_pdn,$(LEVEL_DIR)/1_floorplan.odb,$(PDN_TCL),pdn))
$(eval $(call stage_rules,3_scan_swap,$(LEVEL_DIR)/2_pdn.odb,flow/scan_swap.tcl,scan_swap))
$(eval $(call stage_rules,4_global_place,$(LEVEL_DIR)/3_scan_swap.odb,flow/global_place.tcl,global_place))
$(eval $(call stage_rules,5_scan_stitch,$(LEVEL_DIR)/4_global_place.odb,flow/scan_stitch.tcl,scan_stitch))
$(eval $(call stage_rules,6_detail_place,$(LEVEL_DIR)/5_scan_stitch.odb,flow/detail_place.tcl,detail_place))

place: detail_place reports

# Behind the tree every stage reads the constraints with the tree built
# and times the slow and the fast corner together.
BUILT = CLOCK_TREE_BUILT=1 CORNERS="$(REPAIR_CORNERS)"
POST_CTS_FILES = flow/summary.tcl $(BLOCK_LIBS_WC) $(BLOCK_LIBS_BC)

$(eval $(call stage_rules,7_cts,$(LEVEL_DIR)/6_detail_place.odb,$(CTS_TCL),cts))
$(eval $(call stage_rules,8_repair,$(LEVEL_DIR)/7_cts.odb,flow/repair.tcl,repair,$(BUILT)))
$(eval $(call stage_rules,9_global_route,$(LEVEL_DIR)/8_repair.odb,flow/global_route.tcl,global_route,$(BUILT)))
$(eval $(call stage_rules,10_detail_route,$(LEVEL_DIR)/9_global_route.odb,flow/detail_route.tcl,detail_route,$(BUILT)))
$(eval $(call stage_rules,11_eco,$(LEVEL_DIR)/10_detail_route.odb,flow/eco.tcl,eco,$(BUILT)))
$(eval $(call stage_rules,12_final,$(LEVEL_DIR)/11_eco.odb,flow/final.tcl,final,$(BUILT)))

$(addprefix $(LEVEL_DIR)/final.,def v spef sdc): $(LEVEL_DIR)/12_final.odb ;

route: final gds

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# The routed DEF is merged with the kit's cell layouts and those of the
# partitions.  Register files have no layout and stay empty cells.
gds: $(LEVEL_DIR)/final.gds
$(LEVEL_DIR)/final.gds: $(LEVEL_DIR)/12_final.odb flow/gds.py $(BLOCK_GDS)
	klayout -zz -r flow/gds.py -rd tech=$(KLAYOUT_TECH) -rd layout_def=$(LEVEL_DIR)/final.def \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(BLOCK_LEFS)" \
	  -rd gds_files="$(GDS_FILES) $(BLOCK_GDS)" -rd top=$(DESIGN_NAME) \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@ 2>&1 | tee $(LOGS)/gds.log

# Placed timing in each mode, with the same parasitics estimate
MODES = func shift
reports: $(foreach mode,$(MODES),$(REPORTS_DIR)/6_$(mode).rpt)
$(REPORTS_DIR)/6_%.rpt: $(LEVEL_DIR)/6_detail_place.odb flow/report_mode.tcl constraints/$(LEVEL).%.sdc
	MODE=$* SDC_FILE=constraints/$(LEVEL).$*.sdc STAGE_INPUT=$< \
	  $(RUN) flow/report_mode.tcl 2>&1 | tee $(LOGS)/report_$*.log

# A session on a saved stage, for reports by hand
STAGE ?= 6_detail_place
open:
	STAGE_INPUT=$(LEVEL_DIR)/$(STAGE).odb $(OPENROAD_EXE) -threads $(NUM_CORES) -no_splash \
	  $(if $(SCRIPT),-exit $(SCRIPT))

# ------------------------------------------------------------------
# Hand-off views of the routed level
# ------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, on
# extracted wires and from a copy of the constraints without driving
# cells.  The GDS, netlist, SPEF and constraints join them as they are.
VIEW_DIR     = $(LEVEL_DIR)/views
VIEW_CORNERS = WC BC TC
VIEW_FILES   = $(VIEW_DIR)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(LEVEL)_$(corner).lib)
FINAL_FILES  = $(addprefix $(LEVEL_DIR)/final.,gds v spef sdc)

$(STAMPS)/views.hash: FORCE | $(LEVEL_DIR)/12_final.odb
	$(call stamp,$(LEVEL_DIR)/12_final.odb $(SDC_FILE) flow/open.tcl flow/views.tcl,flow/open.tcl flow/views.tcl)

$(VIEW_DIR)/$(LEVEL).lef: $(STAMPS)/views.hash
	@mkdir -p $(VIEW_DIR) $(LOGS)
	grep -v '^ *set_driving_cell' $(SDC_FILE) > $(VIEW_DIR)/views.sdc
	$(foreach corner,$(VIEW_CORNERS),\
	  CORNER=$(corner) LIB_FILES="$($(corner)_LIB_FILES)" BLOCK_LIBS="$(BLOCK_LIBS_$(corner))" \
	  SDC_FILE=$(VIEW_DIR)/views.sdc CLOCK_TREE_BUILT=1 \
	  STAGE_INPUT=$(LEVEL_DIR)/12_final.odb VIEW_DIR=$(VIEW_DIR) \
	  $(RUN) flow/views.tcl 2>&1 | tee $(LOGS)/views_$(corner).log;)

$(VIEW_DIR)/$(LEVEL).%: $(LEVEL_DIR)/final.%
	@mkdir -p $(VIEW_DIR)
	cp $< $@

views: $(VIEW_DIR)/$(LEVEL).lef $(patsubst $(LEVEL_DIR)/final.%,$(VIEW_DIR)/$(LEVEL).%,$(FINAL_FILES))

# ------------------------------------------------------------------
# Picture and floorplan check
# ------------------------------------------------------------------

# The picture is drawn again only when the placed design or the script
# changes in content.
picture: $(LEVEL_DIR)/placed.png
$(STAMPS)/picture.hash: FORCE | $(LEVEL_DIR)/6_detail_place.odb
	$(call stamp,$(LEVEL_DIR)/6_detail_place.def $(BLOCK_LEFS) flow/picture.tcl,flow/picture.tcl)

$(LEVEL_DIR)/placed.png: $(STAMPS)/picture.hash
	@mkdir -p $(LOGS)
	DEF_FILE=$(LEVEL_DIR)/6_detail_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

# The routed picture is drawn from the final DEF and reduced to a
# small copy for the run records.
routed-picture: $(LEVEL_DIR)/routed_small.png
$(LEVEL_DIR)/routed_small.png: $(LEVEL_DIR)/12_final.odb flow/picture.tcl
	@mkdir -p $(LOGS)
	DEF_FILE=$(LEVEL_DIR)/final.def IMAGE_FILE=$(LEVEL_DIR)/routed.png QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/routed_picture.log
	convert $(LEVEL_DIR)/routed.png -resize 900x -colors 64 $@

# ------------------------------------------------------------------
# Stage checks on broken inputs
# ------------------------------------------------------------------

# Global placement must stop on each case in tests/cases: a constraints
# file takes the place of the level's own, and a script breaks the
# design read from the scan swap.  A case counts as caught only when
# the stage failed on one of its own checks.
GATE_CASES = $(wildcard tests/cases/gate_$(LEVEL)_*)
GATE_DIR   = $(LEVEL_DIR)/gate
check-gate: $(LEVEL_DIR)/3_scan_swap.odb
	@$(foreach case,$(GATE_CASES),\
	  name=$(basename $(notdir $(case))); log=$(GATE_DIR)/$$name.log; mkdir -p $(GATE_DIR)/$$name; \
	  $(if $(filter %.sdc,$(case)),SDC_FILE=$(case),STAGE_BREAK=$(case)) \
	  STAGE_INPUT=$(LEVEL_DIR)/3_scan_swap.odb RESULTS_DIR=$(GATE_DIR)/$$name \
	    $(RUN) flow/global_place.tcl > $$log 2>&1 && status=0 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL ' $$log; then \
	    echo "check-gate: $$name caught, exit $$status: $$(grep -h '^FAIL ' $$log | head -1)"; \
	  else \
	    echo "check-gate: $$name not caught (exit $$status)"; tail -3 $$log; exit 1; \
	  fi;)

# The check must pass on the placed design and fail on each broken
# copy made by the cases in tests/cases.  A case counts as caught only
# when the check ran to its verdict and failed.
CHECK_CASES = $(wildcard tests/cases/$(LEVEL)_*.tcl)
check-floorplan: $(LEVEL_DIR)/6_detail_place.odb
	@mkdir -p $(LOGS)
	CHECK_DB=$(LEVEL_DIR)/6_detail_place.odb $(OPENROAD_EXE) -no_splash -exit flow/check_floorplan.tcl \
	  2>&1 | tee $(LOGS)/check_floorplan.log
	@$(foreach case,$(CHECK_CASES),\
	  log=$(LOGS)/check_$(basename $(notdir $(case))).log; \
	  CHECK_DB=$(LEVEL_DIR)/6_detail_place.odb CHECK_BREAK=$(case) \
	    $(OPENROAD_EXE) -no_splash -exit flow/check_floorplan.tcl > $$log 2>&1 && status=0 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q '^check_floorplan: .* FAILED' $$log; then \
	    echo "check-floorplan: $(case) caught"; grep -h '^FAIL' $$log; \
	  else \
	    echo "check-floorplan: $(case) not caught (exit $$status)"; tail -3 $$log; exit 1; \
	  fi;)

endif
