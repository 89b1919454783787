# ------------------------------------------------------------------
# platform.mk
# ASAP7 kit files and corners shared by both levels
# ------------------------------------------------------------------

export PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR              := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR              := $(PLATFORM_DIR)/lef

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

export TECH_LEF       = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF         = $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                        $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                        $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export SRAM_LEF       = $(LEF_DIR)/fakeregfile_128x64.lef
export SRAM_LIB       = $(LIB_DIR)/fakeregfile_128x64.lib
export SRAM_MASTER    = fakeregfile_128x64

VT_TAGS               = RVT LVT SLVT
lib_set               = $(foreach vt,$(VT_TAGS),\
                          $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                          $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                          $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export WC_LIB_FILES   = $(call lib_set,SS)
export BC_LIB_FILES   = $(call lib_set,FF)
export TC_LIB_FILES   = $(call lib_set,TT)

# Placement and routing steps time the slow corner.
export CORNER        ?= WC
export LIB_FILES      = $($(CORNER)_LIB_FILES)

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

export PLACE_SITE     = asap7sc7p5t
export TAP_CELL_NAME  = TAPCELL_ASAP7_75t_R
export SET_RC_TCL     = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS    = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RCX_RULES      = $(PLATFORM_DIR)/rcx_patterns.rules
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICGx*DC_ASAP7*
export HOLD_BUF_CELL  = BUFx2_ASAP7_75t_R
export PORT_BUFFER    = BUFx4_ASAP7_75t_R
export PORT_BUFFER_REACH = 10

# ------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------

export SRAM_CLOCK_PINS   = wclk rclk
export SRAM_PIN_BLOCKAGE = 0.3
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_SL
export CLOCK_WIRE_LAYER  = M5
export MIN_CLOCK_LAYER   = M4
export REPAIR_CORNERS    = WC BC
export FILL_CELLS        = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

KLAYOUT_TECH          = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES             = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY       = fake.*
