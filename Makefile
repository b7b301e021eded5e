# ============================================================================
# Makefile : synthesis, layout stages and checks of stlf
# ============================================================================
# A stage runs again only when the content of its inputs changes. Each stage
# keeps the hashes of its inputs in build/, and its result is made from that
# file, which is rewritten only when a hash differs.

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

export FLOW_HOME ?= /opt/orfs/flow

include flow/config.mk
include tools/tools.mk

BUILD      := build
SYNTH_DIR  := $(BUILD)/synth
PLACE_DIR  := $(BUILD)/place
export SYNTH_DIR
export BUILD_DIR := $(PLACE_DIR)

RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export RTL_FILES
export NETLIST := $(SYNTH_DIR)/stlf_synth.v

.PHONY: all synth floorplan place equiv early check-floorplan model test FORCE \
        cts route eco final gds clock-report check-clock

all: place

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------

# $(call inputs,NAME,FILES,SETTINGS) writes NAME.inputs when it differs
define inputs
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo "$3"; } > $1.inputs.new
	@if cmp -s $1.inputs.new $1.inputs; then rm $1.inputs.new; else mv $1.inputs.new $1.inputs; fi
endef

STAGE_COMMON := flow/config.mk tools/tools.mk flow/setup.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(SYNTH_DIR)/synth.inputs: FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call inputs,$(SYNTH_DIR)/synth,design.json $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/config.mk tools/tools.mk,$(SQ_ENTRIES))

$(NETLIST): $(SYNTH_DIR)/synth.inputs
	$(SYNTH) 2>&1 | tee $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout stages: each reads the database of the one before
# ----------------------------------------------------------------------------

# $(call stage,NAME,PREVIOUS RESULT,MORE INPUTS)
define stage
$(PLACE_DIR)/$1.inputs: $2 FORCE
	$$(call inputs,$(PLACE_DIR)/$1,$2 flow/$1.tcl $(STAGE_COMMON) $3,$(LAYOUT_THREADS))

$(PLACE_DIR)/$1.odb: $(PLACE_DIR)/$1.inputs
	$$(PNR) flow/$1.tcl 2>&1 | tee $(PLACE_DIR)/$1.log
endef

$(eval $(call stage,floorplan,$(NETLIST),))
$(eval $(call stage,pins,$(PLACE_DIR)/floorplan.odb,))
$(eval $(call stage,pdn,$(PLACE_DIR)/pins.odb,))
$(eval $(call stage,scan,$(PLACE_DIR)/pdn.odb,))
$(eval $(call stage,stitch,$(PLACE_DIR)/scan.odb,$(SDC_FUNC)))
$(eval $(call stage,place,$(PLACE_DIR)/stitch.odb,$(SDC_FUNC)))

floorplan: $(PLACE_DIR)/scan.odb

place: $(PLACE_DIR)/place.png

$(PLACE_DIR)/place.png: $(PLACE_DIR)/place.odb flow/picture.tcl
	PICTURE_DEF=$(PLACE_DIR)/place.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Clock tree, routing and ECO stages, timed at the slow and fast corners
# ----------------------------------------------------------------------------

LATE_COMMON := $(SDC_FUNC) flow/corners.tcl

$(eval $(call stage,cts,$(PLACE_DIR)/place.odb,$(LATE_COMMON)))
$(eval $(call stage,grt,$(PLACE_DIR)/cts.odb,$(LATE_COMMON)))
$(eval $(call stage,route,$(PLACE_DIR)/grt.odb,$(LATE_COMMON)))
$(eval $(call stage,eco,$(PLACE_DIR)/route.odb,$(LATE_COMMON) $(PLACE_DIR)/route.spef))
$(eval $(call stage,final,$(PLACE_DIR)/eco.odb,$(LATE_COMMON)))

cts: $(PLACE_DIR)/cts.odb

route: $(PLACE_DIR)/route.odb

eco: $(PLACE_DIR)/eco.odb

final: gds clock-report check-clock $(PLACE_DIR)/final.png

$(PLACE_DIR)/final.png: $(PLACE_DIR)/final.odb flow/picture.tcl
	PICTURE_DEF=$(PLACE_DIR)/final.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(PLACE_DIR)/final_picture.log 2>&1

# ----------------------------------------------------------------------------
# Stream-out
# ----------------------------------------------------------------------------

GDS_DIR := $(BUILD)/gds
STREAM  := $(or $(PYTHON_EXE),python3) flow/gds.py

gds: $(GDS_DIR)/stlf.gds

$(GDS_DIR)/gds.inputs: $(PLACE_DIR)/final.odb FORCE
	$(call inputs,$(GDS_DIR)/gds,$(PLACE_DIR)/final.def flow/gds.py flow/config.mk,$(GDS_ALLOW_EMPTY))

$(GDS_DIR)/stlf.gds: $(GDS_DIR)/gds.inputs
	GDS_DEF=$(PLACE_DIR)/final.def GDS_OUT=$@ $(STREAM) 2>&1 | tee $(GDS_DIR)/gds.log

# ----------------------------------------------------------------------------
# Clock report: every sink, one corner a session
# ----------------------------------------------------------------------------

CLOCK_CORNERS := slow typical fast

clock-report: $(foreach corner,$(CLOCK_CORNERS),$(PLACE_DIR)/clock_$(corner).rpt)

# The report is kept only when every figure passes.
$(PLACE_DIR)/clock_%.rpt: $(PLACE_DIR)/final.odb scripts/clock_report.tcl
	CLOCK_LAYOUT=$< CLOCK_CORNER=$* CLOCK_REPORT=$@.part \
	    $(PNR) scripts/clock_report.tcl 2>&1 | tee $(PLACE_DIR)/clock_$*.log
	mv $@.part $@

check-clock: $(PLACE_DIR)/cts.odb
	PNR="$(PNR)" tests/cases/bad_clock_tree.sh $(PLACE_DIR)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

equiv: $(PLACE_DIR)/place.odb
	$(EQUIV)

early: $(PLACE_DIR)/place.odb
	signoff run signoff/stlf.toml --early $(PLACE_DIR)/place.def

check-floorplan: $(PLACE_DIR)/place.odb
	CHECK_DEF=$(PLACE_DIR)/place.def CHECK_START_DEF=$(PLACE_DIR)/floorplan.def \
	    $(PNR) scripts/check_floorplan.tcl
	PNR="$(PNR)" tests/cases/bad_floorplan.sh $(PLACE_DIR)

.PHONY: scan-shift
scan-shift: $(PLACE_DIR)/place.odb
	THREADS=$(THREADS) scripts/scan_shift.sh
	tests/cases/bad_scan_chain.sh $(BUILD)/scan

.PHONY: check-targets
check-targets: $(PLACE_DIR)/final.odb
	python3 scripts/check_targets.py $(PLACE_DIR)/final.def
	tests/cases/bad_targets.sh $(PLACE_DIR)/final.def $(BUILD)/targets

.PHONY: eco-paths
eco-paths: $(PLACE_DIR)/final.odb scripts/eco_paths.tcl
	ECO_LAYOUT=$< ECO_REPORT=$(PLACE_DIR)/eco_paths.rpt ECO_MARGIN=$(ECO_PATH_MARGIN) \
	    $(PNR) scripts/eco_paths.tcl 2>&1 | tee $(PLACE_DIR)/eco_paths.log
	PNR="$(PNR)" tests/cases/bad_eco_paths.sh $(PLACE_DIR)

.PHONY: xcheck
xcheck:
	THREADS=$(THREADS) tools/xcheck.sh
	tests/cases/bad_xcheck.sh

# ----------------------------------------------------------------------------
# Model and testbench
# ----------------------------------------------------------------------------

model:
	model/run.sh

test: crossing
	$(BENCH)

.PHONY: crossing
crossing:
	THREADS=$(THREADS) $(CROSSING)
	tests/cases/bad_crossing.sh

# ----------------------------------------------------------------------------
# Sign-off: every result from the RTL to GDS, the sign-off command and the
# project's own scripts
# ----------------------------------------------------------------------------

.PHONY: signoff
# SIGNOFF_ARGS=--record writes the run's main figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: final check-floorplan check-targets equiv scan-shift xcheck eco-paths
	signoff run signoff/stlf.toml -j $(THREADS) $(SIGNOFF_ARGS)

# ----------------------------------------------------------------------------
# Functional ECO on the frozen, routed layout
# ----------------------------------------------------------------------------

# The changed RTL is synthesized on its own, compared with the layout by
# function, and only its new logic is patched into the routed database.
# ECO_BASE_DIR holds the frozen layout: final.odb, .def, .v, .spef and the
# chain report. These targets never rebuild it, so they name its files only
# inside their recipes.
ECO_RTL_FILES ?= $(RTL_FILES)
ECO_BASE_DIR  ?= $(PLACE_DIR)
ECO_DIR       ?= $(BUILD)/eco_change
ECO_TAG       ?= eco
ECO_SYNTH_DIR  = $(ECO_DIR)/synth
ECO_EQUIV      = tools/eco_equiv.sh

# Synthesis of the frozen RTL, from which the frozen layout was built
ECO_BASE_NETLIST ?= $(SYNTH_DIR)/stlf_synth.v

.PHONY: eco-change eco-synth eco-patch eco-route eco-equiv eco-scan check-eco-patch

eco-change:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-patch
	$(MAKE) --no-print-directory eco-route
	$(MAKE) --no-print-directory eco-equiv
	$(MAKE) --no-print-directory eco-scan

eco-synth:
	@mkdir -p $(ECO_SYNTH_DIR)
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) $(SYNTH) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

eco-patch:
	@mkdir -p $(ECO_DIR)
	python3 flow/eco_patch.py --layout $(ECO_BASE_DIR)/final.v --def $(ECO_BASE_DIR)/final.def \
	    --changed $(ECO_SYNTH_DIR)/stlf_synth.v --liberty $(SLOW_LIBS) --macro-liberty $(MACRO_LIBS) \
	    --chains $(ECO_BASE_DIR)/stitch.chains --chains-out $(ECO_DIR)/eco_change.chains \
	    --scan-chains $(SCAN_CHAINS) --tag $(ECO_TAG) --out $(ECO_DIR)/edits.tcl \
	    2>&1 | tee $(ECO_DIR)/patch.log

eco-route:
	BUILD_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE_DIR)/final.odb ECO_BASE_SPEF=$(ECO_BASE_DIR)/final.spef \
	    ECO_EDITS=$(ECO_DIR)/edits.tcl $(PNR) flow/eco_change.tcl 2>&1 | tee $(ECO_DIR)/eco_change.log

eco-equiv:
	ECO_RTL_FILES="$(ECO_RTL_FILES)" ECO_SYNTH_DIR=$(ECO_SYNTH_DIR) ECO_LAYOUT=$(ECO_DIR)/eco_change.odb \
	    ECO_EQUIV_DIR=$(ECO_DIR)/equiv $(ECO_EQUIV)

eco-scan:
	SCAN_BUILD=$(ECO_DIR)/scan SCAN_CHAIN_REPORT=$(ECO_DIR)/eco_change.chains THREADS=$(THREADS) \
	    scripts/scan_shift.sh $(ECO_DIR)/eco_change.v

# The patch script must find no change between the frozen layout and its own
# synthesis, and must stop on broken netlists.
check-eco-patch:
	tests/cases/bad_eco_patch.sh $(ECO_BASE_DIR) $(ECO_BASE_NETLIST) $(BUILD)/eco_patch_cases
