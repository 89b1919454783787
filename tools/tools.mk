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
ALLOCATOR_TESTS ?= uniform permutation starvation
ALLOCATOR_RTL   ?= rtl/xbar_pkg.sv rtl/spine_allocator.sv

.PHONY: test-allocator

test-allocator:
	@mkdir -p $(BUILD)/tests/allocator
	@pass=0; fail=0; \
	for test in $(ALLOCATOR_TESTS); do \
	  log=$(BUILD)/tests/allocator/$$test.log; \
	  if $(POPPY) sim $(ALLOCATOR_RTL) tests/allocator/allocator_tb.sv --top allocator_tb \
	       +test=$$test +cycles=20000 > $$log 2>&1 && grep -q "TEST PASS" $$log; then \
	    pass=$$((pass + 1)); \
	  else \
	    fail=$$((fail + 1)); echo "allocator $$test failed, see $$log"; \
	  fi; \
	  grep FIGURE $$log || true; \
	done; \
	echo "allocator: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# ------------------------------------------------------------------
# Tool presence
# ------------------------------------------------------------------

.PHONY: check-tools

check-tools:
	@for program in $(GATESYN) $(OPENROAD_EXE) $(EQCHECK) $(POPPY); do \
	  command -v $$program > /dev/null || { echo "missing program: $$program"; exit 1; }; \
	  echo "$$program: $$($$program --version 2>&1 | head -1)"; \
	done

# Grant-to-farthest-output latency, with the kit's clock gate model
KIT_CELLS     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LATENCY_FILES ?= $(BANNOCK_XBAR_RTL) sim/fakeregfile_128x64.v model/xbar_ref_pkg.sv \
                 tb/xbar_tb_pkg.sv tb/xbar_link_partner.sv tests/latency/grant_latency_tb.sv

.PHONY: test-latency

test-latency:
	@mkdir -p $(BUILD)/tests/latency
	@log=$(BUILD)/tests/latency/run.log; \
	if $(POPPY) sim $(LATENCY_FILES) -v $(KIT_CELLS) -DFUNCTIONAL --timescale 1ns/1ps \
	     --top grant_latency_tb +period_ns=0.8889 $(LATENCY_ARGS) > $$log 2>&1 \
	   && grep -q '^LATENCY PASS' $$log; then \
	  grep FIGURE $$log; echo "latency: 1 passed, 0 failed"; \
	else \
	  tail -20 $$log; echo "latency: 0 passed, 1 failed"; exit 1; \
	fi
