# ------------------------------------------------------------------
# tools.mk
# Synthesis and equivalence rules for both levels
# ------------------------------------------------------------------

BUILD         ?= build
FLOW_HOME     ?= /opt/orfs/flow
SYNTH_THREADS ?= 4
SYNTH_VT      ?= RVT LVT SLVT
SYNTH_LANES   ?= 2 4 8

GATESYN      ?= gatesyn
EQCHECK      ?= eqcheck
OPENROAD_EXE ?= laypnr

# ------------------------------------------------------------------
# Layout hooks
# ------------------------------------------------------------------

# Options and scripts of laypnr's own, which the flow's stages take
# through these variables
export CTS_ARGS           = -max_skew $(CTS_MAX_SKEW) -useful_skew 0
export CTS_GATED_ARGS     = -no_tree_balance
export CTS_TAP_ARGS       = -no_timing
export REPAIR_DESIGN_ARGS = -case_ports
export DETAIL_ROUTE_ARGS  = -droute_time_limit $(ROUTE_TIME_LIMIT)
export ECO_REPAIR_TCL     = tools/eco_repair.tcl

empty :=
space := $(empty) $(empty)
comma := ,

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Slow corner only, every threshold flavour of SYNTH_VT, register file
# last because the first library sets the units.
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT), \
                $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
              $(ASAP7_NLDM)/fakeregfile_128x64.lib

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# The design files name the sources; without them every RTL file is
# read, package first.
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

RTL_PACKAGE := rtl/xbar_pkg.sv
RTL_ALL     := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

XBAR_PORT_RTL    ?= $(or $(call json_files,designs/xbar_port.json),$(RTL_ALL))
BANNOCK_XBAR_RTL ?= $(or $(call json_files,design.json),$(RTL_ALL))

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SYN := $(BUILD)/syn

# synthesize OUT TOP SDC FILES [EXTRA]
define synthesize
	@mkdir -p $(1)
	/usr/bin/time -f "%e s, %M kB" -o $(1)/runtime.txt \
	  $(GATESYN) tools/synth.tcl top=$(2) out=$(1) sdc=$(3) \
	  threads=$(SYNTH_THREADS) libs="$(SYNTH_LIBS)" files="$(4)" $(5) \
	  > $(1)/synth.log 2>&1 || (tail -30 $(1)/synth.log; exit 1)
	@cat $(1)/runtime.txt $(1)/cells.txt
endef

.PHONY: synth synth-xbar_port synth-bannock_xbar synth-lanes

synth: synth-xbar_port synth-bannock_xbar

synth-xbar_port: $(SYN)/xbar_port/synth.v
synth-bannock_xbar: $(SYN)/bannock_xbar/synth.v

$(SYN)/xbar_port/synth.v: $(XBAR_PORT_RTL) constraints/xbar_port.func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,$(SYN)/xbar_port,xbar_port,constraints/xbar_port.func.sdc,$(XBAR_PORT_RTL))

# The partitions stay black boxes; the spine is flattened into the top.
$(SYN)/bannock_xbar/synth.v: $(BANNOCK_XBAR_RTL) constraints/bannock_xbar.func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,$(SYN)/bannock_xbar,bannock_xbar,constraints/bannock_xbar.func.sdc,$(BANNOCK_XBAR_RTL),blackbox=xbar_port)

# Trial sizes of the partition, each from a copy of the sources with
# LANES changed in the package.
synth-lanes: $(foreach lanes,$(SYNTH_LANES),$(SYN)/lanes/$(lanes)/synth.v)
	@for lanes in $(SYNTH_LANES); do \
	  printf "LANES %s: " $$lanes; \
	  awk '$$1 == "all" || $$1 == "logic" || $$1 == "slvt_pct" { printf "%s %s  ", $$1, $$2 }' $(SYN)/lanes/$$lanes/cells.txt; \
	  cat $(SYN)/lanes/$$lanes/runtime.txt; \
	done

$(SYN)/lanes/%/synth.v: $(XBAR_PORT_RTL) constraints/xbar_port.func.sdc tools/synth.tcl tools/tools.mk
	@rm -rf $(SYN)/lanes/$*/rtl
	@mkdir -p $(SYN)/lanes/$*/rtl
	cp $(XBAR_PORT_RTL) $(SYN)/lanes/$*/rtl/
	sed -i -E 's/(localparam int LANES +=) [0-9]+;/\1 $*;/' $(SYN)/lanes/$*/rtl/xbar_pkg.sv
	grep -Eq 'localparam int LANES += $*;' $(SYN)/lanes/$*/rtl/xbar_pkg.sv
	$(call synthesize,$(SYN)/lanes/$*,xbar_port,constraints/xbar_port.func.sdc,$(addprefix $(SYN)/lanes/$*/rtl/,$(notdir $(XBAR_PORT_RTL))))

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# The reference and a copy of the netlist both lose scan_out, which the
# flow rewires when it stitches the chains; scan_en is held at 0 in the
# job.  eqcheck refuses links in its path and inputs beside its job, so
# it runs in the real folder with the inputs in in/.
EQ_PORT = $(abspath $(realpath $(BUILD)))/syn/xbar_port/eqcheck

.PHONY: equivalence-xbar_port

# EQ_NETLIST picks the netlist: synthesis by default, or a placed one.
EQ_NETLIST ?= $(SYN)/xbar_port/synth.v

equivalence-xbar_port: $(EQ_NETLIST) tools/eqcheck/xbar_port.job tools/strip_ports.tcl
	rm -rf $(EQ_PORT)
	mkdir -p $(EQ_PORT)/in
	$(GATESYN) ref --top xbar_port $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQ_PORT)/in/ref.findings -o $(EQ_PORT)/in/ref.v $(XBAR_PORT_RTL) \
	  > $(EQ_PORT)/ref.log 2>&1 || (tail -20 $(EQ_PORT)/ref.log; exit 1)
	tclsh tools/strip_ports.tcl xbar_port scan_out $(EQ_NETLIST) $(EQ_PORT)/in/net.v
	cp -r $(SYN)/xbar_port/stages $(EQ_PORT)/in/stages
	sed -e 's|@LIBS@|[$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))]|' \
	  -e 's|@THREADS@|$(SYNTH_THREADS)|' tools/eqcheck/xbar_port.job > $(EQ_PORT)/xbar_port.job
	cd $(EQ_PORT) && status=0 && { /usr/bin/time -f "%e s, %M kB" -o runtime.txt \
	  $(EQCHECK) --config xbar_port.job > eqcheck.out 2>&1 || status=$$?; } && \
	  grep Verdict eqcheck.out | tail -1 && cat runtime.txt && exit $$status


# ------------------------------------------------------------------
# Own tests in the simulator
# ------------------------------------------------------------------

POPPY           ?= poppy
ALLOCATOR_TESTS ?= uniform permutation starvation starving_wait lane_order
ALLOCATOR_DIR   ?= $(BUILD)/tests/allocator
ALLOCATOR_CASE  ?=
ALLOCATOR_RTL    = rtl/xbar_pkg.sv $(if $(ALLOCATOR_CASE),$(ALLOCATOR_DIR)/spine_allocator.sv,rtl/spine_allocator.sv)

.PHONY: test-allocator test-allocator-cases prove-allocator-queue

# A test passes only with its pass line and no failed assertion of the
# allocator's own.  ALLOCATOR_CASE runs every test on a broken copy.
test-allocator:
	@mkdir -p $(ALLOCATOR_DIR)
	@$(call break_copy,$(ALLOCATOR_CASE),$(ALLOCATOR_DIR)) \
	pass=0; fail=0; \
	for test in $(ALLOCATOR_TESTS); do \
	  log=$(ALLOCATOR_DIR)/$$test.log; \
	  if $(POPPY) sim $(ALLOCATOR_RTL) tests/allocator/allocator_tb.sv --top allocator_tb \
	       +test=$$test +cycles=20000 > $$log 2>&1 && grep -q "TEST PASS" $$log && \
	     ! grep -q "assertion failed" $$log; then \
	    pass=$$((pass + 1)); \
	  else \
	    fail=$$((fail + 1)); echo "allocator $$test failed, see $$log"; \
	  fi; \
	  grep FIGURE $$log || true; \
	done; \
	echo "allocator$(if $(ALLOCATOR_CASE), broken by $(ALLOCATOR_CASE)): $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# The queue write case is proved equal at the ports instead; the proof
# must in turn fail on a case that changes the grants.
ALLOCATOR_CASES ?= $(filter-out tests/cases/allocator_queue_write.sed,$(sort $(wildcard tests/cases/allocator_*.sed)))
PROOF_DIR       ?= $(ALLOCATOR_DIR)/proof
PROOF_CASE      ?= tests/cases/allocator_queue_write.sed
PROOF_TASK      ?= prove
PROOF_SECONDS   ?= 3600
SBY             ?= sby

test-allocator-cases:
	@mkdir -p $(ALLOCATOR_DIR)/cases
	@status=0; \
	for case in $(ALLOCATOR_CASES); do \
	  name=$$(basename $$case .sed); log=$(ALLOCATOR_DIR)/cases/$$name.log; \
	  if $(MAKE) --no-print-directory test-allocator ALLOCATOR_CASE=$$case \
	       ALLOCATOR_DIR=$(ALLOCATOR_DIR)/cases/$$name > $$log 2>&1 || \
	     ! grep -q '^allocator broken by .*: [0-9]* passed, [1-9][0-9]* failed$$' $$log; then \
	    echo "test-allocator-cases: $$case not caught"; tail -5 $$log; status=1; \
	  else \
	    echo "test-allocator-cases: $$case caught by $$(grep -h '^allocator .* failed, see' $$log | awk '{print $$2}' | tr '\n' ' ')"; \
	  fi; \
	done; \
	log=$(ALLOCATOR_DIR)/cases/proof.log; \
	if $(MAKE) --no-print-directory prove-allocator-queue PROOF_CASE=tests/cases/allocator_lane_pointer.sed \
	     PROOF_TASK=bmc PROOF_DIR=$(ALLOCATOR_DIR)/cases/proof > $$log 2>&1 || ! grep -q 'DONE (FAIL' $$log; then \
	  echo "test-allocator-cases: proof not failed on tests/cases/allocator_lane_pointer.sed"; tail -5 $$log; status=1; \
	else \
	  echo "test-allocator-cases: proof failed on tests/cases/allocator_lane_pointer.sed:" \
	    "$$(grep -h 'failed assertion' $(ALLOCATOR_DIR)/cases/proof/sby.log | head -1 | sed 's/.*summary: *//')"; \
	fi; \
	exit $$status

# Ports of the allocator equal to those of a copy broken by PROOF_CASE,
# for every input sequence that keeps fewer than four announced, ungranted
# flits per input lane, by induction (task prove) or over the first 12
# cycles (task bmc).  The copies lose their own assertions, which the
# front-end cannot read.  A time-out is a failure.
prove-allocator-queue:
	@rm -rf $(PROOF_DIR)
	@mkdir -p $(PROOF_DIR)
	@sed '/assert property/d' rtl/spine_allocator.sv > $(PROOF_DIR)/spine_allocator.sv
	@sed -f $(PROOF_CASE) rtl/spine_allocator.sv > $(PROOF_DIR)/broken.sv
	@! cmp -s rtl/spine_allocator.sv $(PROOF_DIR)/broken.sv || { echo "case $(PROOF_CASE) changes nothing"; exit 1; }
	@sed -e 's/^module spine_allocator$$/module spine_allocator_changed/' -e '/assert property/d' \
	  $(PROOF_DIR)/broken.sv > $(PROOF_DIR)/spine_allocator_changed.sv
	@cp rtl/xbar_pkg.sv tests/allocator/queue_write_proof.sv tests/allocator/queue_write_proof.sby $(PROOF_DIR)/
	@cd $(PROOF_DIR) && status=0 && \
	{ timeout $(PROOF_SECONDS) $(SBY) -f queue_write_proof.sby $(PROOF_TASK) > sby.log 2>&1 || status=$$?; } && \
	echo "prove-allocator-queue $(PROOF_TASK) on $(PROOF_CASE): $$(grep -h 'DONE' sby.log | sed 's/.*DONE/DONE/' || echo 'no verdict, status '$$status)" && \
	grep -q 'DONE (PASS, rc=0)' sby.log

# ------------------------------------------------------------------
# Tool presence
# ------------------------------------------------------------------

.PHONY: check-tools

check-tools:
	@for program in $(GATESYN) $(OPENROAD_EXE) $(EQCHECK) $(POPPY); do \
	  command -v $$program > /dev/null || { echo "missing program: $$program"; exit 1; }; \
	  echo "$$program: $$($$program --version 2>&1 | head -1)"; \
	done

# ------------------------------------------------------------------
# Latencies
# ------------------------------------------------------------------

# Grant to the farthest output's link register (tests/latency) and the
# row bus (the tile bench's rowbus test), on the RTL and on the routed
# netlists of both levels.  The netlist runs read RVT copies of the
# netlists with the kit cell models of tools/checks.mk, without specify
# blocks.  Every verdict line names the commit, and a netlist run also
# names the netlists it read.
KIT_CELLS        ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_THREADS      ?= 4
SIM_OPTIONS       = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
LATENCY_DIR      ?= $(BUILD)/tests/latency
ROWBUS_DIR       ?= $(BUILD)/tests/rowbus
TEST_STAGE       ?= final
TEST_NETLIST_DIR ?= $(BUILD)/tests/netlist
TEST_NETLISTS     = $(TEST_NETLIST_DIR)/bannock_xbar.$(TEST_STAGE).v $(TEST_NETLIST_DIR)/xbar_port.$(TEST_STAGE).v

TB_COMMON   = model/xbar_ref_pkg.sv tb/xbar_tb_pkg.sv tb/xbar_link_partner.sv
LATENCY_TB  = $(TB_COMMON) tests/latency/grant_latency_tb.sv
ROWBUS_TB   = $(TB_COMMON) tb/xbar_ring_controller.sv tb/xbar_row_checker.sv tb/bannock_xbar_tb.sv
ROWBUS_ARGS ?= +test=rowbus +seed=1

# A case names a sed script whose first line gives the RTL file it
# breaks; the RTL run then reads a broken copy of that file.
LATENCY_CASE ?=
ROWBUS_CASE  ?=
case_target   = $(if $(1),$(shell sed -n 's/^# breaks //p' $(1)))
case_rtl      = $(if $(call case_target,$(1)),$(patsubst $(call case_target,$(1)),$(2)/$(notdir $(call case_target,$(1))),$(BANNOCK_XBAR_RTL)),$(BANNOCK_XBAR_RTL))
# break_copy CASE DIR
break_copy    = $(if $(1),sed -f $(1) $(call case_target,$(1)) > $(2)/$(notdir $(call case_target,$(1))) && \
                  ! cmp -s $(call case_target,$(1)) $(2)/$(notdir $(call case_target,$(1))) || \
                  { echo "case $(1) changes nothing"; exit 1; };)

commit_name = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl tb tests/latency model sim || echo ' with local changes')
netlist_names = $(foreach level,bannock_xbar xbar_port,$(BUILD)/pd/$(level)/$(TEST_STAGE).v $$(sha256sum $(BUILD)/pd/$(level)/$(TEST_STAGE).v | cut -c1-12))

# verdict NAME LOG PASS_LINE RUN
define verdict
if grep -q '^$(3)' $(2); then \
  echo "$(1): $$(grep -h '^FIGURE' $(2)), $(4) at $(commit_name): PASS"; \
else \
  tail -20 $(2); echo "$(1): $$(grep -h '^FIGURE' $(2) || echo 'no figure'), $(4) at $(commit_name): FAIL"; exit 1; \
fi
endef

$(TEST_NETLIST_DIR)/%.$(TEST_STAGE).v: $(BUILD)/pd/%/$(TEST_STAGE).v
	@mkdir -p $(@D)
	$(call rvt_copy,$<,$@)

.PHONY: test-latency test-latency-netlist test-rowbus test-rowbus-netlist test-latency-cases

test-latency:
	@mkdir -p $(LATENCY_DIR)
	@$(call break_copy,$(LATENCY_CASE),$(LATENCY_DIR)) \
	log=$(LATENCY_DIR)/rtl.log; \
	$(POPPY) sim $(SIM_OPTIONS) --timescale 1ns/1ps $(call case_rtl,$(LATENCY_CASE),$(LATENCY_DIR)) sim/fakeregfile_128x64.v \
	  -v $(KIT_CELLS) $(LATENCY_TB) --top grant_latency_tb +period_ns=0.8889 $(LATENCY_ARGS) > $$log 2>&1 || true; \
	grep -h '^port' $$log || true; \
	$(call verdict,test-latency,$$log,LATENCY PASS,RTL$(if $(LATENCY_CASE), broken by $(LATENCY_CASE)))

test-latency-netlist: $(TEST_NETLISTS)
	@mkdir -p $(LATENCY_DIR)
	@log=$(LATENCY_DIR)/netlist.log; \
	$(NETLIST_SIM) $(SIM_OPTIONS) $(RTL_PACKAGE) $(LATENCY_TB) $(TEST_NETLISTS) \
	  --top grant_latency_tb +period_ns=0.8889 $(LATENCY_ARGS) > $$log 2>&1 || true; \
	grep -h '^port' $$log || true; \
	$(call verdict,test-latency-netlist,$$log,LATENCY PASS,$(netlist_names))

test-rowbus:
	@mkdir -p $(ROWBUS_DIR)
	@$(call break_copy,$(ROWBUS_CASE),$(ROWBUS_DIR)) \
	log=$(ROWBUS_DIR)/rtl.log; \
	$(POPPY) sim $(SIM_OPTIONS) --timescale 1ns/1ps $(call case_rtl,$(ROWBUS_CASE),$(ROWBUS_DIR)) sim/fakeregfile_128x64.v \
	  -v $(KIT_CELLS) $(ROWBUS_TB) --top bannock_xbar_tb +period_ns=0.8889 $(ROWBUS_ARGS) > $$log 2>&1 || true; \
	grep -h '^row bus' $$log || true; \
	$(call verdict,test-rowbus,$$log,BENCH PASS,RTL$(if $(ROWBUS_CASE), broken by $(ROWBUS_CASE)))

test-rowbus-netlist: $(TEST_NETLISTS)
	@mkdir -p $(ROWBUS_DIR)
	@log=$(ROWBUS_DIR)/netlist.log; \
	$(NETLIST_SIM) $(SIM_OPTIONS) $(RTL_PACKAGE) $(ROWBUS_TB) $(TEST_NETLISTS) \
	  --top bannock_xbar_tb +period_ns=0.8889 $(ROWBUS_ARGS) > $$log 2>&1 || true; \
	grep -h '^row bus' $$log || true; \
	$(call verdict,test-rowbus-netlist,$$log,BENCH PASS,$(netlist_names))

# Each run must fail on its case in tests/cases.  A case counts as
# caught only when its run reached a verdict and failed.
test-latency-cases:
	@mkdir -p $(LATENCY_DIR)
	@status=0; log=$(LATENCY_DIR)/case.log; \
	for run in "test-latency LATENCY_CASE=tests/cases/latency_egress_late.sed" \
	           "test-rowbus ROWBUS_CASE=tests/cases/rowbus_valid_late.sed"; do \
	  if $(MAKE) --no-print-directory $$run LATENCY_DIR=$(LATENCY_DIR)/case ROWBUS_DIR=$(ROWBUS_DIR)/case \
	       > $$log 2>&1 || ! grep -q '^test-.*: FIGURE .*: FAIL$$' $$log; then \
	    echo "test-latency-cases: $$run not caught"; tail -5 $$log; status=1; \
	  else \
	    echo "test-latency-cases: $$run caught: $$(grep -h 'ERROR' $$log | head -2 | tr '\n' '|')"; \
	    grep -h '^test-.*: FAIL$$' $$log; \
	  fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# Other lane counts
# ------------------------------------------------------------------

# The allocator's tests and the tile bench's permutation run, which
# sends on every lane from every port, on a copy of the sources with
# LANES changed in the package.  The allocator's uniform test is left
# out because its 65% bar is set for four lanes, and starving_wait needs
# four lanes or more.  A run passes only with its pass line, a zero exit
# and no failed assertion.
TEST_LANES            ?= 2 8
LANES_DIR             ?= $(BUILD)/tests/lanes
LANES_ALLOCATOR_TESTS ?= permutation starvation lane_order starving_wait
LANES_BENCH_ARGS      ?= +test=permutation +seed=1

# lanes_run NAME LOG PASS_LINE COMMAND
define lanes_run
if $(4) > $(2) 2>&1 && grep -q '^$(3)' $(2) && ! grep -q 'assertion failed' $(2); then \
  pass=$$((pass + 1)); echo "$(1): PASS"; \
else \
  fail=$$((fail + 1)); echo "$(1): FAIL, see $(2)"; grep -m 2 -A 1 '^ERROR' $(2) || tail -3 $(2); \
fi;
endef

.PHONY: test-lanes

test-lanes:
	@pass=0; fail=0; \
	for lanes in $(TEST_LANES); do \
	  dir=$(LANES_DIR)/$$lanes; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp $(BANNOCK_XBAR_RTL) $$dir/rtl/; \
	  sed -i -E "s/(localparam int LANES +=) [0-9]+;/\1 $$lanes;/" $$dir/rtl/xbar_pkg.sv; \
	  grep -Eq "localparam int LANES += $$lanes;" $$dir/rtl/xbar_pkg.sv || { echo "LANES not set to $$lanes"; exit 1; }; \
	  for test in $(LANES_ALLOCATOR_TESTS); do \
	    if [ $$test = starving_wait ] && [ $$lanes -lt 4 ]; then continue; fi; \
	    $(call lanes_run,LANES $$lanes allocator $$test,$$dir/allocator_$$test.log,TEST PASS,\
	      $(POPPY) sim $$dir/rtl/xbar_pkg.sv $$dir/rtl/spine_allocator.sv tests/allocator/allocator_tb.sv \
	        --top allocator_tb +test=$$test +cycles=20000) \
	  done; \
	  $(call lanes_run,LANES $$lanes tile bench $(LANES_BENCH_ARGS),$$dir/bench.log,BENCH PASS,\
	    $(POPPY) sim $(SIM_OPTIONS) --timescale 1ns/1ps $(addprefix $$dir/rtl/,$(notdir $(BANNOCK_XBAR_RTL))) \
	      sim/fakeregfile_128x64.v -v $(KIT_CELLS) $(ROWBUS_TB) --top bannock_xbar_tb +period_ns=0.8889 \
	      $(LANES_BENCH_ARGS)) \
	done; \
	echo "test-lanes at LANES $(TEST_LANES): $$pass passed, $$fail failed"; \
	test $$fail -eq 0
