# ============================================================================
# views.mk : hand-off views of one routed revision
# ============================================================================
# Included at the end of the Makefile, whose folders and tools it uses.

# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------

# A revision is given by its name, its routed layout folder (final.odb, .def,
# .v) and its merged GDS. The base revision is the default.
VIEW_NAME    ?= $(DESIGN_TOP)
VIEW_LAYOUT  ?= $(PLACE_DIR)
VIEW_GDS     ?= $(GDS_DIR)/$(DESIGN_TOP).gds

VIEW_DIR     := $(BUILD)/views/$(VIEW_NAME)
VIEW_LOG_DIR := $(VIEW_DIR)/log
VIEW_PREFIX  := $(VIEW_DIR)/$(VIEW_NAME)
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift

VIEW_FILES   := $(VIEW_PREFIX).gds $(VIEW_PREFIX).lef $(VIEW_PREFIX).v \
                $(foreach corner,$(VIEW_CORNERS),$(VIEW_PREFIX)_$(corner).lib $(VIEW_PREFIX)_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),$(VIEW_PREFIX)_$(mode).sdc)

.PHONY: views

views: $(VIEW_FILES)
	python3 scripts/check_views.py --views $(VIEW_DIR) --name $(VIEW_NAME) --top $(DESIGN_TOP) \
	    --def $(VIEW_LAYOUT)/final.def --sdc $(SDC_FUNC) $(SDC_SHIFT) 2>&1 | tee $(VIEW_LOG_DIR)/check.log
	tests/cases/bad_views.sh $(VIEW_DIR) $(VIEW_NAME) $(DESIGN_TOP) $(VIEW_LAYOUT)/final.def \
	    $(BUILD)/views_cases/$(VIEW_NAME)

# ----------------------------------------------------------------------------
# Copies of the layout, netlist and constraints
# ----------------------------------------------------------------------------

$(VIEW_PREFIX).gds: $(VIEW_GDS)
	@mkdir -p $(VIEW_LOG_DIR)
	cp $< $@

# final.v is written with final.odb, which alone has a rule.
$(VIEW_PREFIX).v: $(VIEW_LAYOUT)/final.odb
	@mkdir -p $(VIEW_LOG_DIR)
	cp $(VIEW_LAYOUT)/final.v $@

$(VIEW_PREFIX)_func.sdc:  $(SDC_FUNC)
$(VIEW_PREFIX)_shift.sdc: $(SDC_SHIFT)
$(VIEW_PREFIX)_func.sdc $(VIEW_PREFIX)_shift.sdc:
	@mkdir -p $(VIEW_LOG_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract and timing, one layout session each
# ----------------------------------------------------------------------------

$(VIEW_PREFIX).lef: $(VIEW_LAYOUT)/final.odb flow/views.tcl
	@mkdir -p $(VIEW_LOG_DIR)
	VIEW_STEP=abstract BUILD_DIR=$(VIEW_LAYOUT) VIEW_LEF=$@.part \
	    $(PNR) flow/views.tcl 2>&1 | tee $(VIEW_LOG_DIR)/abstract.log
	mv $@.part $@

# The model reads the functional constraints of the view itself.
$(VIEW_PREFIX)_%.lib $(VIEW_PREFIX)_%.spef: $(VIEW_LAYOUT)/final.odb $(VIEW_PREFIX)_func.sdc flow/views.tcl
	@mkdir -p $(VIEW_LOG_DIR)
	VIEW_STEP=$* VIEW_NAME=$(VIEW_NAME) BUILD_DIR=$(VIEW_LAYOUT) SDC_FUNC=$(VIEW_PREFIX)_func.sdc \
	    VIEW_SPEF=$(VIEW_PREFIX)_$*.spef.part VIEW_LIBERTY=$(VIEW_PREFIX)_$*.lib.part \
	    $(PNR) flow/views.tcl 2>&1 | tee $(VIEW_LOG_DIR)/$*.log
	mv $(VIEW_PREFIX)_$*.spef.part $(VIEW_PREFIX)_$*.spef
	mv $(VIEW_PREFIX)_$*.lib.part $(VIEW_PREFIX)_$*.lib
