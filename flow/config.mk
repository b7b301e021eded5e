# ============================================================================
# config.mk : platform paths and settings shared by the stages
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_TOP       = stlf
export SDC_FUNC         = constraints/stlf_func.sdc
export SDC_SHIFT        = constraints/stlf_shift.sdc
export THREADS         ?= 4
# Synthesis and every layout stage run at this fixed thread count, whatever
# THREADS the caller gives, so that CI, the sign-off build and the start of
# each ECO make the same database. THREADS sets only the simulators and the
# sign-off command's parallel checks.
export LAYOUT_THREADS   := 4

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

export PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR                 = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR                 = $(PLATFORM_DIR)/lef

export TECH_LEF         = $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS        = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                          $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                          $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS       = $(LEF_DIR)/fakeregfile_128x64.lef \
                          $(LEF_DIR)/fakeregfile_64x64.lef

# Slow corner (SS, 0.63 V, 100 C) in three flavours; the macros have only a
# typical view and come last, because the first library sets the units.
export SLOW_LIBS        = $(foreach vt,LVT RVT SLVT, \
                            $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
export MACRO_LIBS       = $(LIB_DIR)/fakeregfile_128x64.lib \
                          $(LIB_DIR)/fakeregfile_64x64.lib
export RC_TCL           = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL       = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cells too small to route well are barred in every step. Synthesis also
# bars the flops and latches without a scan twin, and the scan flops, which
# only the scan step places.
export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7*
export SYNTH_DONT_USE   = $(DONT_USE_CELLS) DFFHQx4_* DFFLQ* DFFASR* DHLx* DLLx* SDF*

# ----------------------------------------------------------------------------
# Floorplan and layout
# ----------------------------------------------------------------------------

export SITE             = asap7sc7p5t
export TAP_CELL         = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE     = 25
export CORE_UTILIZATION = 46
# Outline fixed at the RTL freeze: 456 rows of 0.27 um give a core of
# 184.68 x 123.12 um from the frozen netlist at 46% and 1.5 to 1.
export CORE_ROWS        = 456
export ASPECT_RATIO     = 1.5
export SIGNAL_LAYERS    = M1-M7
export CLOCK_LAYERS     = M5-M7
export PIN_LAYER_HOR    = M4
export PIN_LAYER_VER    = M5
# Signal pins stay where the regions of flow/pins.tcl placed them in
# release 1.3, so that every later layout drops into the same slot.
export PIN_TABLE        = flow/stlf_pins.txt
export PLACE_DENSITY    = 0.62
export SCAN_CHAINS      = 8

# ----------------------------------------------------------------------------
# Corners after placement
# ----------------------------------------------------------------------------

# Hold is repaired at the fast corner (FF, 0.77 V, 0 C) as well, and the
# clock report reads the typical one (TT, 0.7 V, 25 C). The register files
# keep their typical view at every corner.
export FAST_LIBS        = $(foreach vt,LVT RVT SLVT, \
                            $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
export TYPICAL_LIBS     = $(foreach vt,LVT RVT SLVT, \
                            $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
export RC_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers keep the insertion delay from the southwest corner well under
# the 350 ps target, and buffer the ports too. Times are in ps.
export PORT_BUFFER      = BUFx3_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
export CTS_BUFFERS      = $(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
export CTS_ROOT_BUFFER  = BUFx24_ASAP7_75t_L
export CTS_MAX_SKEW     = 60
export SETUP_MARGIN     = 10
export HOLD_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export GRT_ADJUSTMENTS  = M1-M4 0.25 M5 0.05 M6 0.0 M7 0.05
export FILL_CELLS       = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ----------------------------------------------------------------------------
# ECO on the routed layout
# ----------------------------------------------------------------------------

# A round starts only where the routed slack falls below these margins.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 2

# Setup slack that both ECO paths keep at the slow corner for their changes
export ECO_PATH_MARGIN  = 60

# ----------------------------------------------------------------------------
# Stream-out
# ----------------------------------------------------------------------------

export KLAYOUT_TECH     = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES        = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY  = fakeregfile_*
