# ----------------------------------------------------------------------------
# Makefile
# Builds and runs the switch protocol models
# ----------------------------------------------------------------------------

BUILD   ?= ../build/mc
THREADS ?= 4
LIMIT   ?= 300
CC      ?= cc
RUMUR   ?= rumur

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck
CFLAGS      = -O2 -mcx16

PIPELINES = pipeline_contention pipeline_order pipeline_input_link pipeline_output_link
MODELS    = protocol_messages $(PIPELINES)

# ============================================================================
# Pipeline configurations
# ============================================================================

# constant edit
set = -e 's/^  $(1) *: [a-z0-9]*;/  $(1) : $(2);/'

NO_LINK_DROPS = $(call set,INPUT_LINKS_DROP,0) $(call set,OUTPUT_LINKS_DROP,0)

pipeline_contention_EDITS  = $(NO_LINK_DROPS) $(call set,MARKED_FLITS,false) \
                             $(call set,FIRST_PARTNER_EAGER,true)
pipeline_order_EDITS       = $(NO_LINK_DROPS) $(call set,LANE_1_USED,false)
pipeline_input_link_EDITS  = $(call set,OUTPUT_LINKS_DROP,0) $(call set,LANE_1_USED,false) \
                             $(call set,MARKED_FLITS,false) $(call set,FAR_END_EAGER,true)
pipeline_output_link_EDITS = $(call set,INPUT_LINKS_DROP,0) $(call set,LANE_1_USED,false) \
                             $(call set,MARKED_FLITS,false)

# ============================================================================
# Rules
# ============================================================================

.PHONY: all clean
.SECONDARY:

all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

$(BUILD):
	mkdir -p $@

$(BUILD)/protocol_messages.m: protocol_messages.m | $(BUILD)
	cp $< $@

$(addprefix $(BUILD)/,$(addsuffix .m,$(PIPELINES))): $(BUILD)/%.m: protocol_pipeline.m Makefile | $(BUILD)
	sed $($*_EDITS) $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error, and a time-out is a failure.
$(BUILD)/%.pass: $(BUILD)/%.bin
	rm -f $@
	/usr/bin/time -f "%e s elapsed, %M KB" timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*.log; echo "$*: FAILED"; exit 1; }
	grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -n 1
	tail -n 1 $(BUILD)/$*.log
	touch $@

clean:
	rm -rf $(BUILD)
