# ------------------------------------------------------------------
# handoff.mk
# Pin orders, their checks and the hand-off package
# ------------------------------------------------------------------

PD_DIR        = $(BUILD)/pd
placed_def    = $(PD_DIR)/$(1)/6_detail_place.def

.PHONY: pins check-pins check-pins-cases handoff handoff-package handoff-stamps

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

# ------------------------------------------------------------------
# Hand-off package
# ------------------------------------------------------------------

# make handoff builds both levels to their views and gathers them with
# the constraints, budgets and pin orders into build/handoff.  The
# tile's views read its routed database, which needs the partition's.
HANDOFF_DIR    = $(BUILD)/handoff
HANDOFF_WORK   = $(BUILD)/handoff-work
HANDOFF_NEEDS ?= gds-xbar_port views-xbar_port gds-bannock_xbar views-bannock_xbar
HANDOFF_STAGES = 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place \
                 7_cts 8_repair 9_global_route 10_detail_route 11_eco 12_final

views-bannock_xbar: views-xbar_port

handoff: $(HANDOFF_NEEDS)
	+@$(MAKE) --no-print-directory handoff-package

# Every layout stage and the views are hashed again from the checkout
# into the work folder, and must match the stamps of the build, so that
# the package holds what this commit builds.  Synthesis and the GDS merge
# run by date and carry no stamp.
handoff-stamps:
	+@$(foreach level,$(LEVELS),\
	  $(MAKE) --no-print-directory LEVEL=$(level) STAMPS=$(HANDOFF_WORK)/stamps/$(level) \
	    -o $(BUILD)/syn/$(level)/synth.v $(foreach stage,$(HANDOFF_STAGES),-o $(PD_DIR)/$(level)/$(stage).odb) \
	    $(foreach stage,$(HANDOFF_STAGES) views,$(HANDOFF_WORK)/stamps/$(level)/$(stage).hash) > /dev/null;)
	@$(foreach level,$(LEVELS),\
	  for stage in $(HANDOFF_STAGES) views; do \
	    cmp -s $(HANDOFF_WORK)/stamps/$(level)/$$stage.hash $(PD_DIR)/$(level)/stamps/$$stage.hash \
	      || { echo "handoff: $(level) $$stage is not built from this checkout"; exit 1; }; \
	  done; \
	  echo "handoff: $(level) stages and views match this checkout";)

# package_level LEVEL
define package_level
	cp $(PD_DIR)/$(1)/12_final.odb $(HANDOFF_DIR)/$(1)/$(1).odb
	cp $(PD_DIR)/$(1)/final.def    $(HANDOFF_DIR)/$(1)/$(1).def
	cp $(PD_DIR)/$(1)/final.gds    $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(PD_DIR)/$(1)/views/$(1).lef $(foreach corner,WC TC BC,$(PD_DIR)/$(1)/views/$(1)_$(corner).lib) \
	  $(HANDOFF_DIR)/$(1)/
	cp $(PD_DIR)/$(1)/final.v      $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(PD_DIR)/$(1)/final.spef   $(HANDOFF_DIR)/$(1)/$(1).spef
	cp $(PD_DIR)/$(1)/final.sdc    $(HANDOFF_DIR)/$(1)/$(1).final.sdc
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc pins/$(1).pins $(HANDOFF_DIR)/$(1)/

endef

# The routed pins must stand where the committed orders say.  The
# commit is read once, since others may commit while the copies run.
handoff-package: handoff-stamps
	$(foreach level,$(LEVELS),\
	  $(PYTHON_EXE) checks/pin_order.py $(PD_DIR)/$(level)/final.def $(level) --compare pins/$(level).pins;)
	@mkdir -p $(HANDOFF_WORK)
	git describe --always --dirty > $(HANDOFF_WORK)/commit
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,$(LEVELS))
	$(foreach level,$(LEVELS),$(call package_level,$(level)))
	$(PYTHON_EXE) flow/budget_table.py --level xbar_port --signoff signoff/xbar_port.toml \
	  constraints/xbar_port.func.sdc constraints/xbar_port.shift.sdc > $(HANDOFF_DIR)/xbar_port/xbar_port.budgets
	sed -e "1,/^$$/d" -e "s/@COMMIT@/$$(cat $(HANDOFF_WORK)/commit)/" flow/handoff_readme.rst > $(HANDOFF_DIR)/README.rst
	@commit=$$(cat $(HANDOFF_WORK)/commit); cd $(HANDOFF_DIR) && { \
	  echo "# Hand-off package of bannock_xbar, built from commit $$commit"; \
	  echo "# One extraction corner: each SPEF comes from the kit's single"; \
	  echo "# rules file and serves every timing corner."; \
	  echo "# sha256  bytes  commit  file"; \
	  find . -type f ! -name MANIFEST | sort | while read -r file; do \
	    echo "$$(sha256sum "$$file" | cut -d' ' -f1)  $$(stat -c %s "$$file")  $$commit  $${file#./}"; \
	  done; } > MANIFEST
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF_DIR)/MANIFEST) files, $$(du -sh $(HANDOFF_DIR) | cut -f1), commit $$(cat $(HANDOFF_WORK)/commit)"
