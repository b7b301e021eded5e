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
include flow/eco.mk
include tools/tools.mk

# A speed grade is the same RTL built for another clock: make GRADE=NAME
# TARGET builds it into build/NAME with the settings of flow/NAME.mk over
# those of flow/config.mk, and its sign-off configuration is
# signoff/NAME.toml. Without GRADE, make builds the base into build/.
GRADES     := stlf_1066
GRADE      ?=
ifneq ($(GRADE),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not one of $(GRADES))
endif
include flow/$(GRADE).mk
GRADE_SETTINGS := flow/$(GRADE).mk
endif
CONFIG     := $(or $(GRADE),$(DESIGN_TOP))

BUILD      := $(if $(GRADE),build/$(GRADE),build)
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

STAGE_COMMON := flow/config.mk tools/tools.mk flow/setup.tcl $(GRADE_SETTINGS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(SYNTH_DIR)/synth.inputs: FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call inputs,$(SYNTH_DIR)/synth,design.json $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/config.mk tools/tools.mk $(GRADE_SETTINGS),$(SQ_ENTRIES))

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
$(eval $(call stage,pins,$(PLACE_DIR)/floorplan.odb,$(PINS_FROM) $(PIN_TABLE)))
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
$(eval $(call stage,eco,$(PLACE_DIR)/route.odb,$(LATE_COMMON) $(PLACE_DIR)/route.spef flow/pin_jumpers.tcl flow/patch_pairs.tcl))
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
	CLOCK_LAYOUT=$< CLOCK_CORNER=$* CLOCK_REPORT=$@.part CLOCK_ARRIVALS=$(PLACE_DIR)/clock_$*.arrivals \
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
	signoff run signoff/$(CONFIG).toml --early $(PLACE_DIR)/place.def

check-floorplan: $(PLACE_DIR)/place.odb
	CHECK_DEF=$(PLACE_DIR)/place.def CHECK_START_DEF=$(PLACE_DIR)/floorplan.def \
	    $(PNR) scripts/check_floorplan.tcl
	PNR="$(PNR)" tests/cases/bad_floorplan.sh $(PLACE_DIR)

.PHONY: scan-shift
ifeq ($(GRADE),)
scan-shift: $(PLACE_DIR)/place.odb
	THREADS=$(THREADS) scripts/scan_shift.sh
	tests/cases/bad_scan_chain.sh $(BUILD)/scan
else
# A grade flushes the chains of its routed netlist.
scan-shift: $(PLACE_DIR)/final.odb
	SCAN_BUILD=$(BUILD)/scan SCAN_CHAIN_REPORT=$(PLACE_DIR)/stitch.chains THREADS=$(THREADS) \
	    scripts/scan_shift.sh $(PLACE_DIR)/final.v
	tests/cases/bad_scan_chain.sh $(BUILD)/scan
endif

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
	XCHECK_BUILD=$(BUILD)/xcheck THREADS=$(THREADS) tools/xcheck.sh
	tests/cases/bad_xcheck.sh

# ----------------------------------------------------------------------------
# Model and testbench
# ----------------------------------------------------------------------------

model:
	model/run.sh

test: crossing
	$(BENCH)

# Every testbench run of the ECO revisions' patched sources and of the speed
# grades at their clocks, in both simulators, each from its design file. The
# metal-only form of ECO (a) has the sources of stlf_eco_a.
BENCH_REVISIONS := stlf_eco_a stlf_eco_b
.PHONY: bench-designs
bench-designs:
	$(foreach rev,$(BENCH_REVISIONS),$(MAKE) --no-print-directory eco-source REV=$(rev) &&) true
	$(foreach name,$(BENCH_REVISIONS) $(GRADES),BENCH_DESIGN=designs/$(name).json BENCH_BUILD=$(BUILD)/bench_$(name) \
	    THREADS=$(THREADS) $(BENCH) &&) true

.PHONY: crossing
crossing:
	THREADS=$(THREADS) $(CROSSING)
	tests/cases/bad_crossing.sh

# ----------------------------------------------------------------------------
# Sign-off: every result from the RTL to GDS, the sign-off command and the
# project's own scripts
# ----------------------------------------------------------------------------

.PHONY: signoff
# SIGNOFF_ARGS=--record writes the run's main figures to runs/signoff.csv,
# and SIGNOFF_ARGS=--release holds every configuration to the release bars.
SIGNOFF_ARGS ?=

# The base is signed off first, then each ECO revision is built from the
# base's routed database and signed off in turn, and last each speed grade is
# built from its own synthesis and signed off. GRADE_SIGNOFF_ARGS, which
# defaults to SIGNOFF_ARGS, gives the grades other arguments.
GRADE_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

signoff: final check-floorplan check-targets equiv scan-shift xcheck eco-paths check-eco-patch \
         check-eco-metal check-pin-jumpers check-mend-points test bench-designs views
	signoff run signoff/stlf.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(foreach rev,$(ECO_REVISIONS),$(MAKE) --no-print-directory revision REV=$(rev) && \
	    signoff run signoff/$(rev).toml -j $(THREADS) $(SIGNOFF_ARGS) &&) true
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory grade GRADE=$(grade) && \
	    signoff run signoff/$(grade).toml -j $(THREADS) $(GRADE_SIGNOFF_ARGS) &&) true

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------

# make grade GRADE=NAME: the grade's layout from its own synthesis, the
# project's own scripts on it and its views. Its routed netlist is proved
# equal to the RTL by the revisions' proof script, and its supply pins are
# compared with the base's.
.PHONY: grade grade-equiv grade-paths check-supply-pins
grade: final check-floorplan check-targets grade-equiv scan-shift xcheck check-supply-pins check-mend-points
	$(MAKE) --no-print-directory grade-paths GRADE=$(GRADE)
	$(MAKE) --no-print-directory views GRADE=$(GRADE) VIEW_NAME=$(GRADE)

grade-equiv: $(PLACE_DIR)/final.odb $(NETLIST)
	ECO_RTL_FILES="$(RTL_FILES)" ECO_SYNTH_DIR=$(SYNTH_DIR) ECO_LAYOUT=$(PLACE_DIR)/final.odb \
	    ECO_EQUIV_DIR=$(BUILD)/equiv $(ECO_EQUIV)

# Failing setup endpoints by group at a stage (PATHS_STAGE, default final)
# of the grade's layout, or of another (PATHS_DIR=build/place times the
# base's layout with the grade's constraints)
PATHS_STAGE ?= final
PATHS_DIR   ?= $(PLACE_DIR)
PATHS_SLACK_MAX ?= 0
grade-paths: flow/path_groups.tcl
	test -r $(PATHS_DIR)/$(PATHS_STAGE).odb
	PATHS_STAGE=$(PATHS_STAGE) PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) BUILD_DIR=$(PATHS_DIR) $(PNR) flow/path_groups.tcl 2>&1 \
	    | tee $(PATHS_DIR)/$(PATHS_STAGE)_paths.log

# The supply pins of a grade must be the base's, as the cluster feeds them.
check-supply-pins: $(PLACE_DIR)/final.odb
	python3 scripts/check_supply_pins.py --base build/place/final.def --layout $(PLACE_DIR)/final.def
	tests/cases/bad_supply_pins.sh build/place/final.def $(PLACE_DIR)/final.def $(BUILD)/supply_pin_cases

# ----------------------------------------------------------------------------
# ECO revisions on the frozen, routed base layout
# ----------------------------------------------------------------------------

# Each revision applies its patch in eco/ to a copy of the frozen RTL,
# testbench and documents, synthesizes the changed RTL on its own, compares
# it with the base layout by function and patches only its new logic into
# the routed base database. Every revision starts from the base database,
# never from another revision. REV names the revision for the targets below
# (make revision REV=stlf_eco_a); the base stays in build/place.
ECO_REVISIONS := stlf_eco_a stlf_eco_b stlf_eco_a_metal
REV           ?= stlf_eco_a
REV_DIR        = $(BUILD)/$(REV)
# A metal-only revision takes the patched source and its synthesis from the
# revision whose change it makes again, and an edit file in place of the
# patch script's cones: REV_SOURCE_<revision> names that revision.
REV_SOURCE_stlf_eco_a_metal := stlf_eco_a
REV_METAL      = $(REV_SOURCE_$(REV))
REV_FROM       = $(or $(REV_METAL),$(REV))
REV_SRC_DIR    = $(BUILD)/$(REV_FROM)
REV_SRC        = $(REV_SRC_DIR)/src
REV_RTL        = $(addprefix $(REV_SRC)/,$(RTL_FILES))
REV_SYNTH      = $(REV_SRC_DIR)/synth
REV_CHAINS     = $(if $(REV_METAL),$(PLACE_DIR)/stitch.chains,$(REV_PLACE)/eco.chains)
REV_PLACE      = $(REV_DIR)/place
REV_GDS        = $(REV_DIR)/gds/stlf.gds
FROZEN_FILES   = $(shell find rtl tb doc -type f | sort)
ECO_EQUIV      = tools/eco_equiv.sh

.PHONY: revision revision-layout revisions eco-source eco-synth eco-patch eco-change \
        eco-final eco-gds eco-clock-report eco-check-targets eco-check-floorplan \
        eco-equiv eco-scan-shift eco-xcheck eco-views check-eco-patch

revisions:
	$(foreach rev,$(ECO_REVISIONS),$(MAKE) --no-print-directory revision REV=$(rev) &&) true

# Layout, views and the project's own scripts of one revision
revision: revision-layout eco-clock-report eco-check-targets eco-check-floorplan eco-equiv \
          eco-scan-shift eco-xcheck eco-check-mend-points eco-views $(if $(filter stlf_eco_a,$(REV_FROM)),eco-changed-paths)

revision-layout: eco-gds

# Patched copy of the frozen files
eco-source: $(REV_SRC_DIR)/src.done

$(REV_SRC_DIR)/src.inputs: FORCE
	$(call inputs,$(REV_SRC_DIR)/src,eco/$(REV_FROM).patch $(FROZEN_FILES),)

$(REV_SRC_DIR)/src.done: $(REV_SRC_DIR)/src.inputs
	rm -rf $(REV_SRC)
	mkdir -p $(REV_SRC)
	cp -r rtl tb doc $(REV_SRC)/
	patch -p1 --no-backup-if-mismatch --quiet -d $(REV_SRC) < eco/$(REV_FROM).patch
	touch $@

# Synthesis of the changed RTL
eco-synth: $(REV_SYNTH)/stlf_synth.v

$(REV_SYNTH)/synth.inputs: $(REV_SRC_DIR)/src.done FORCE
	$(call inputs,$(REV_SYNTH)/synth,design.json $(REV_RTL) $(SDC_FUNC) tools/synth.tcl flow/config.mk tools/tools.mk,$(SQ_ENTRIES))

$(REV_SYNTH)/stlf_synth.v: $(REV_SYNTH)/synth.inputs
	RTL_FILES="$(REV_RTL)" SYNTH_DIR=$(REV_SYNTH) $(SYNTH) 2>&1 | tee $(REV_SYNTH)/synth.log

ifeq ($(REV_METAL),)
# Edits: the changed registers' cones, new flops on clock leaves and chains
eco-patch: $(REV_PLACE)/edits.tcl

$(REV_PLACE)/edits.inputs: $(REV_SYNTH)/stlf_synth.v $(PLACE_DIR)/final.odb $(PLACE_DIR)/clock_slow.rpt FORCE
	$(call inputs,$(REV_PLACE)/edits,$(REV_SYNTH)/stlf_synth.v $(PLACE_DIR)/final.v $(PLACE_DIR)/final.def \
	    $(PLACE_DIR)/stitch.chains $(PLACE_DIR)/clock_slow.arrivals flow/eco_patch.py flow/eco.mk flow/config.mk,$(REV))

$(REV_PLACE)/edits.tcl: $(REV_PLACE)/edits.inputs
	python3 flow/eco_patch.py --layout $(PLACE_DIR)/final.v --def $(PLACE_DIR)/final.def \
	    --changed $(REV_SYNTH)/stlf_synth.v --liberty $(SLOW_LIBS) --macro-liberty $(MACRO_LIBS) \
	    --chains $(PLACE_DIR)/stitch.chains --chains-out $(REV_PLACE)/eco.chains \
	    --clock-arrivals $(PLACE_DIR)/clock_slow.arrivals --leaf-radius $(ECO_LEAF_RADIUS) \
	    --scan-chains $(SCAN_CHAINS) --tag $(REV) --out $@.part 2>&1 | tee $(REV_PLACE)/patch.log
	mv $@.part $@

# ECO stage on the routed base database, then the final stage as in the base
eco-change: $(REV_PLACE)/eco.odb

$(REV_PLACE)/eco.inputs: $(REV_PLACE)/edits.tcl $(PLACE_DIR)/final.odb FORCE
	$(call inputs,$(REV_PLACE)/eco,$(REV_PLACE)/edits.tcl $(PLACE_DIR)/final.odb $(PLACE_DIR)/final.spef \
	    flow/eco_change.tcl flow/pin_jumpers.tcl flow/patch_pairs.tcl flow/eco.mk $(STAGE_COMMON) $(LATE_COMMON),$(LAYOUT_THREADS))

$(REV_PLACE)/eco.odb: $(REV_PLACE)/eco.inputs
	BUILD_DIR=$(REV_PLACE) ECO_BASE=$(PLACE_DIR)/final.odb ECO_BASE_SPEF=$(PLACE_DIR)/final.spef \
	    ECO_EDITS=$(REV_PLACE)/edits.tcl $(PNR) flow/eco_change.tcl 2>&1 | tee $(REV_PLACE)/eco.log
else
# Metal-only: the pins of eco/REV.edits move on the routed base database,
# and only the nets whose connections changed are routed, with every other
# wire held (flow/eco_metal.tcl).
eco-patch:

eco-change: $(REV_PLACE)/eco.odb

$(REV_PLACE)/eco.inputs: $(PLACE_DIR)/final.odb FORCE
	$(call inputs,$(REV_PLACE)/eco,eco/$(REV).edits $(PLACE_DIR)/final.odb flow/eco_metal.tcl flow/pin_jumpers.tcl flow/patch_pairs.tcl \
	    flow/def_splice.py flow/eco.mk $(STAGE_COMMON),$(LAYOUT_THREADS))

$(REV_PLACE)/eco.odb: $(REV_PLACE)/eco.inputs
	export BUILD_DIR=$(REV_PLACE) ECO_BASE=$(PLACE_DIR)/final.odb \
	    ECO_METAL_EDITS=eco/$(REV).edits; \
	ECO_METAL_STEP=edit  $(PNR) flow/eco_metal.tcl 2>&1 | tee $(REV_PLACE)/edit.log && \
	ECO_METAL_STEP=route $(PNR) flow/eco_metal.tcl 2>&1 | tee $(REV_PLACE)/route.log && \
	python3 flow/def_splice.py --edited $(REV_PLACE)/edited.def --routed $(REV_PLACE)/routed.def \
	    --nets $(REV_PLACE)/changed.nets --out $(REV_PLACE)/eco.def && \
	ECO_METAL_STEP=load  $(PNR) flow/eco_metal.tcl 2>&1 | tee $(REV_PLACE)/load.log
endif

eco-final: $(REV_PLACE)/final.odb

$(REV_PLACE)/final.inputs: $(REV_PLACE)/eco.odb FORCE
	$(call inputs,$(REV_PLACE)/final,$(REV_PLACE)/eco.odb flow/final.tcl $(STAGE_COMMON) $(LATE_COMMON),$(LAYOUT_THREADS))

$(REV_PLACE)/final.odb: $(REV_PLACE)/final.inputs
	BUILD_DIR=$(REV_PLACE) $(PNR) flow/final.tcl 2>&1 | tee $(REV_PLACE)/final.log

eco-gds: $(REV_GDS) $(REV_PLACE)/final.png

$(REV_DIR)/gds/gds.inputs: $(REV_PLACE)/final.odb FORCE
	$(call inputs,$(REV_DIR)/gds/gds,$(REV_PLACE)/final.def flow/gds.py flow/config.mk,$(GDS_ALLOW_EMPTY))

$(REV_GDS): $(REV_DIR)/gds/gds.inputs
	GDS_DEF=$(REV_PLACE)/final.def GDS_OUT=$@ $(STREAM) 2>&1 | tee $(REV_DIR)/gds/gds.log

$(REV_PLACE)/final.png: $(REV_PLACE)/final.odb flow/picture.tcl
	PICTURE_DEF=$(REV_PLACE)/final.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(REV_PLACE)/final_picture.log 2>&1

# The project's own scripts on the revision's layout
eco-clock-report: $(foreach corner,$(CLOCK_CORNERS),$(REV_PLACE)/clock_$(corner).rpt)

$(REV_PLACE)/clock_%.rpt: $(REV_PLACE)/final.odb scripts/clock_report.tcl
	CLOCK_LAYOUT=$< CLOCK_CORNER=$* CLOCK_REPORT=$@.part \
	    $(PNR) scripts/clock_report.tcl 2>&1 | tee $(REV_PLACE)/clock_$*.log
	mv $@.part $@

eco-check-targets: $(REV_PLACE)/final.odb
	python3 scripts/check_targets.py $(REV_PLACE)/final.def

eco-check-floorplan: $(REV_PLACE)/final.odb
	CHECK_DEF=$(REV_PLACE)/final.def CHECK_START_DEF=$(PLACE_DIR)/floorplan.def \
	    $(PNR) scripts/check_floorplan.tcl
	PNR="$(PNR)" tests/cases/bad_floorplan.sh $(PLACE_DIR) $(REV_PLACE)/final.def

eco-equiv: $(REV_PLACE)/final.odb $(REV_SYNTH)/stlf_synth.v
	ECO_RTL_FILES="$(REV_RTL)" ECO_SYNTH_DIR=$(REV_SYNTH) ECO_LAYOUT=$(REV_PLACE)/final.odb \
	    ECO_EQUIV_DIR=$(REV_DIR)/equiv $(ECO_EQUIV)

eco-scan-shift: $(REV_PLACE)/final.odb
	SCAN_BUILD=$(REV_DIR)/scan SCAN_CHAIN_REPORT=$(REV_CHAINS) THREADS=$(THREADS) \
	    scripts/scan_shift.sh $(REV_PLACE)/final.v

# Slack of the paths that ECO (a) changes, on the base and on a form of it
.PHONY: changed-paths eco-changed-paths
changed-paths: $(PLACE_DIR)/changed_paths.rpt

$(PLACE_DIR)/changed_paths.rpt: $(PLACE_DIR)/final.odb flow/changed_paths.tcl
	BUILD_DIR=$(PLACE_DIR) $(PNR) flow/changed_paths.tcl 2>&1 | tee $(PLACE_DIR)/changed_paths.log

eco-changed-paths: changed-paths $(REV_PLACE)/changed_paths.rpt

$(REV_PLACE)/changed_paths.rpt: $(REV_PLACE)/final.odb flow/changed_paths.tcl
	BUILD_DIR=$(REV_PLACE) $(PNR) flow/changed_paths.tcl 2>&1 | tee $(REV_PLACE)/changed_paths.log

eco-views: revision-layout
	$(MAKE) --no-print-directory views REV=$(REV) VIEW_NAME=$(REV) VIEW_LAYOUT=$(REV_PLACE) VIEW_GDS=$(REV_GDS)

eco-xcheck: $(REV_SRC_DIR)/src.done
	XCHECK_BUILD=$(REV_DIR)/xcheck THREADS=$(THREADS) tools/xcheck.sh $(REV_SRC)/rtl

# The metal-only stage must stop on edit lines that do not match the base,
# the splice on nets whose connections differ, and the window listing on a
# changed window that no draw checked.
.PHONY: check-eco-metal
check-eco-metal: $(PLACE_DIR)/final.odb
	PNR="$(PNR)" tests/cases/bad_eco_metal.sh $(PLACE_DIR) eco/stlf_eco_a_metal.edits $(BUILD)/eco_metal_cases

# The jumper search must find a jumper between pieces of another net.
.PHONY: check-pin-jumpers
check-pin-jumpers:
	tests/cases/bad_pin_jumpers.sh $(BUILD)/pin_jumper_cases

# No final layout may hold a pin jumper or a patch pair, and the check must
# fail a layout with a pair, and one that it cannot read.
.PHONY: check-mend-points eco-check-mend-points
check-mend-points: $(PLACE_DIR)/final.odb
	tclsh scripts/check_mend_points.tcl $(PLACE_DIR)/final.def
	tests/cases/bad_mend_points.sh $(BUILD)/mend_point_cases

eco-check-mend-points: $(REV_PLACE)/final.odb
	tclsh scripts/check_mend_points.tcl $(REV_PLACE)/final.def

# The patch script must find no change between the base layout and its own
# synthesis, and must stop on broken netlists.
check-eco-patch: $(PLACE_DIR)/final.odb
	tests/cases/bad_eco_patch.sh $(PLACE_DIR) $(NETLIST) $(BUILD)/eco_patch_cases

include flow/views.mk
