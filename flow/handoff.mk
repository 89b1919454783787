# ------------------------------------------------------------------
# handoff.mk
# Pin orders and their checks
# ------------------------------------------------------------------

PD_DIR        = $(BUILD)/pd
placed_def    = $(PD_DIR)/$(1)/6_detail_place.def

.PHONY: pins check-pins check-pins-cases

# ------------------------------------------------------------------
# Pin orders
# ------------------------------------------------------------------

# The committed orders in pins/ are written from the placed levels and
# committed with the floorplan change that moved the pins.
PINS_WRITE_NEEDS ?= place-xbar_port place-bannock_xbar

pins: $(PINS_WRITE_NEEDS)
	$(PYTHON_EXE) checks/pin_order.py $(call placed_def,xbar_port) xbar_port --write pins/xbar_port.pins
	$(PYTHON_EXE) checks/pin_order.py $(call placed_def,bannock_xbar) bannock_xbar --write pins/bannock_xbar.pins

# ------------------------------------------------------------------
# Pin order checks
# ------------------------------------------------------------------

# The placed partition must give its committed order again.  CI has no
# routed partition, so the tile cannot be placed there; its committed
# order is held to the rules of the tile floorplan instead, against the
# partition's order and the synthesized tile's connections.
PINS_CHECK_NEEDS ?= place-xbar_port synth-bannock_xbar
PINS_CHECK_DIR    = $(BUILD)/checks/pins
PINS_PORT_DEF    ?= $(call placed_def,xbar_port)
PINS_TILE_ORDER  ?= pins/bannock_xbar.pins
PINS_NETLIST     ?= $(BUILD)/syn/bannock_xbar/synth.v

check-pins: $(PINS_CHECK_NEEDS)
	@mkdir -p $(PINS_CHECK_DIR)
	@status=0; \
	$(PYTHON_EXE) checks/pin_order.py $(PINS_PORT_DEF) xbar_port \
	  --write $(PINS_CHECK_DIR)/xbar_port.pins --compare pins/xbar_port.pins || status=1; \
	$(PYTHON_EXE) checks/pin_rules.py $(PINS_TILE_ORDER) pins/xbar_port.pins $(PINS_NETLIST) || status=1; \
	exit $$status
	@$(MAKE) --no-print-directory check-pins-cases PINS_CHECK_NEEDS=

# Each case in tests/cases breaks a copy of one input: the placed
# partition's DEF (pins_xbar_port_*) or the tile's committed order
# (pins_bannock_xbar_*).  A case counts as caught only when the check
# ran to its verdict and failed.
PINS_CASES = $(sort $(wildcard tests/cases/pins_*.awk))

check-pins-cases: $(PINS_CHECK_NEEDS)
	@mkdir -p $(PINS_CHECK_DIR)/cases
	@test -n "$(PINS_CASES)" || { echo "check-pins-cases: no cases in tests/cases"; exit 1; }
	@$(foreach case,$(PINS_CASES),\
	  name=$(basename $(notdir $(case))); work=$(PINS_CHECK_DIR)/cases/$$name; log=$$work.log; \
	  if [[ $$name == pins_xbar_port_* ]]; then \
	    awk -f $(case) $(PINS_PORT_DEF) > $$work.def; \
	    cmp -s $(PINS_PORT_DEF) $$work.def && { echo "check-pins-cases: $$name changes nothing"; exit 1; }; \
	    $(PYTHON_EXE) checks/pin_order.py $$work.def xbar_port --compare pins/xbar_port.pins > $$log 2>&1 \
	      && status=0 || status=$$?; verdict='^pin order: FAIL'; \
	  else \
	    awk -f $(case) $(PINS_TILE_ORDER) > $$work.pins; \
	    cmp -s $(PINS_TILE_ORDER) $$work.pins && { echo "check-pins-cases: $$name changes nothing"; exit 1; }; \
	    $(PYTHON_EXE) checks/pin_rules.py $$work.pins pins/xbar_port.pins $(PINS_NETLIST) > $$log 2>&1 \
	      && status=0 || status=$$?; verdict='^pin rules: FAIL'; \
	  fi; \
	  if [ $$status -eq 1 ] && grep -q "$$verdict" $$log; then \
	    echo "check-pins-cases: $$name caught"; grep -h '^FAIL\|^pin order: [^FP]' $$log | head -4; \
	  else \
	    echo "check-pins-cases: $$name not caught (exit $$status)"; tail -3 $$log; exit 1; \
	  fi;)
