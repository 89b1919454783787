# ----------------------------------------------------------------------------
# Makefile
# Grant-to-output latency test of the tile
# ----------------------------------------------------------------------------

ROOT      ?= ../..
BUILD     ?= $(ROOT)/build/latency
FLOW_HOME ?= /opt/orfs/flow
VERILATOR ?= verilator
JOBS      ?= 4

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# Clock gate cells come from the kit's functional models.
CELLS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL     = $(ROOT)/rtl/xbar_pkg.sv $(filter-out $(ROOT)/rtl/xbar_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv))
SOURCES = $(RTL) $(ROOT)/sim/fakeregfile_128x64.v \
          $(ROOT)/model/xbar_ref_pkg.sv $(ROOT)/tb/xbar_tb_pkg.sv $(ROOT)/tb/xbar_link_partner.sv \
          grant_latency_tb.sv

.PHONY: run clean
run: $(BUILD)/grant_latency
	$(BUILD)/grant_latency +period_ns=0.8889 | tee $(BUILD)/grant_latency.log
	grep -q '^LATENCY PASS' $(BUILD)/grant_latency.log

$(BUILD)/grant_latency: $(SOURCES)
	@mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -DFUNCTIONAL \
	  --timescale 1ns/1ps -j $(JOBS) --top-module grant_latency_tb -Mdir $(BUILD)/obj -o ../grant_latency \
	  $(SOURCES) -v $(CELLS)

clean:
	rm -rf $(BUILD)
