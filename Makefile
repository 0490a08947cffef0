# ------------------------------------------------------------------------------
# Makefile
# Physical design flow of Ringsted-TPS
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_THREADS   ?= 4
FLOW_HOME     ?= /opt/orfs/flow
YOSYS         ?= yosys
OPENROAD      ?= openroad
PYTHON_EXE    ?= python3
export FLOW_HOME

BUILD := build/flow
STAMP := $(BUILD)/stamp

# ------------------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------------------

CLOCK_PERIOD_PS := 1111
SYNTH_VT        ?= LVT RVT
PLACE_DENSITY   ?= 0.60
IMAGE_WIDTH     := 640

# Floorplan targets held by the floorplan check
SLICE_CHECK := --utilization 40:60 --keep-out 1.0 --channel 10 --pin-edge '*=north' \
               --orientation 'fakeregfile_*=R0' --top-layer M5 --chains 4
TOP_CHECK   := --utilization 60:80 --keep-out 0 --pin-edge 'pt_in*=west' --pin-edge 'pt_out*=east' \
               --pin-edge 'dep*=south' --pin-edge '*=north' \
               --orientation 'u_slice[0246]=MX' --orientation 'u_slice[1357]=R0' --top-layer M7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The RTL file lists are the design descriptions that sign-off reads
SLICE_DESIGN ?= designs/tps_slice.json
TOP_DESIGN   ?= designs/tps_top.json
design_files = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
SLICE_RTL := $(call design_files,$(SLICE_DESIGN))
TOP_RTL   := $(call design_files,$(TOP_DESIGN))

CELL_VIEWS := $(wildcard flow/cells/*.v)
KIT        := flow/asap7.tcl
OPENROAD_COMMON := flow/openroad.tcl $(KIT)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when its file's digest changes, so a fresh
# checkout with new dates reruns nothing that is already built
$(STAMP)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

FORCE:

md5 = $(patsubst %,$(STAMP)/%.md5,$(1))

# ------------------------------------------------------------------------------
# Stage recipes
# ------------------------------------------------------------------------------

# $(1) level, $(2) script, $(3) stage, $(4) hardened blocks, $(5) more settings
define openroad_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "$(1): $(3)"
	@start=$$(date +%s); \
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) NUM_THREADS=$(NUM_THREADS) HARD_BLOCKS="$(4)" \
	PLACE_DENSITY=$(PLACE_DENSITY) $(5) \
	$(OPENROAD) -no_splash -threads $(NUM_THREADS) -exit $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	  || { grep -v 'STA-1111' $(BUILD)/$(1)/$(3).log | tail -25; echo "$(1): $(3) failed"; exit 1; }; \
	echo "$(1): $(3) took $$(( $$(date +%s) - start )) s"
endef

# $(1) level, $(2) RTL files, $(3) hardened blocks
define synth_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "$(1): synthesis"
	@start=$$(date +%s); \
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) RTL_FILES="$(2)" HARD_BLOCKS="$(3)" \
	CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) SYNTH_VT="$(SYNTH_VT)" \
	$(YOSYS) -c flow/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -25 $(BUILD)/$(1)/synth.log; echo "$(1): synthesis failed"; exit 1; }; \
	echo "$(1): synthesis took $$(( $$(date +%s) - start )) s"; \
	cat $(BUILD)/$(1)/synth_cells.rpt
endef

# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------

SLICE     := $(BUILD)/tps_slice
SLICE_SDC := constraints/tps_slice/func.sdc

$(SLICE)/synth.v: $(call md5,$(SLICE_DESIGN) $(SLICE_RTL) flow/synth.tcl $(KIT) $(CELL_VIEWS))
	$(call synth_stage,tps_slice,$(SLICE_RTL),)

$(SLICE)/floorplan.odb: $(call md5,$(SLICE)/synth.v flow/floorplan_slice.tcl $(OPENROAD_COMMON) $(SLICE_SDC))
	$(call openroad_stage,tps_slice,flow/floorplan_slice.tcl,floorplan,)

$(SLICE)/global_place.odb: $(call md5,$(SLICE)/floorplan.odb flow/global_place.tcl $(OPENROAD_COMMON) $(SLICE_SDC))
	$(call openroad_stage,tps_slice,flow/global_place.tcl,global_place,)

$(SLICE)/place.odb: $(call md5,$(SLICE)/global_place.odb flow/place.tcl $(OPENROAD_COMMON) $(SLICE_SDC) flow/layout_image.py)
	$(call openroad_stage,tps_slice,flow/place.tcl,place,)
	$(call layout_image,$(SLICE))

$(SLICE)/abstract/tps_slice.lef: $(call md5,$(SLICE)/place.odb flow/abstract.tcl $(OPENROAD_COMMON) $(SLICE_SDC))
	$(call openroad_stage,tps_slice,flow/abstract.tcl,abstract_fast,,VIEW_CORNER=fast)
	$(call openroad_stage,tps_slice,flow/abstract.tcl,abstract_slow,,VIEW_CORNER=slow)

$(SLICE)/abstract/tps_slice.slow.lib $(SLICE)/abstract/tps_slice.fast.lib: $(SLICE)/abstract/tps_slice.lef

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

TOP       := $(BUILD)/tps_top
TOP_SDC   := constraints/tps_top/func.sdc
SLICE_VIEWS := $(SLICE)/abstract/tps_slice.lef $(SLICE)/abstract/tps_slice.slow.lib $(SLICE)/abstract/tps_slice.fast.lib

$(TOP)/synth.v: $(call md5,$(TOP_DESIGN) $(TOP_RTL) flow/synth.tcl $(KIT) $(CELL_VIEWS))
	$(call synth_stage,tps_top,$(TOP_RTL),tps_slice)

$(TOP)/floorplan.odb: $(call md5,$(TOP)/synth.v flow/floorplan_top.tcl $(OPENROAD_COMMON) $(TOP_SDC) $(SLICE_VIEWS))
	$(call openroad_stage,tps_top,flow/floorplan_top.tcl,floorplan,tps_slice)

$(TOP)/global_place.odb: $(call md5,$(TOP)/floorplan.odb flow/global_place.tcl $(OPENROAD_COMMON) $(TOP_SDC))
	$(call openroad_stage,tps_top,flow/global_place.tcl,global_place,tps_slice)

$(TOP)/place.odb: $(call md5,$(TOP)/global_place.odb flow/place.tcl $(OPENROAD_COMMON) $(TOP_SDC) flow/layout_image.py)
	$(call openroad_stage,tps_top,flow/place.tcl,place,tps_slice)
	$(call layout_image,$(TOP))

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# $(1) level folder
define layout_image
	@$(OPENROAD) -python flow/layout_image.py $(1)/place.odb $(1)/place.png $(IMAGE_WIDTH) \
	    > $(1)/place_image.log 2>&1 || { tail -5 $(1)/place_image.log; exit 1; }
	@echo "picture $(1)/place.png ($$(stat -c %s $(1)/place.png) bytes)"
endef

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

CHECK_FLOORPLAN := $(OPENROAD) -python tools/check_floorplan.py

check-floorplan: $(SLICE)/place.odb
	$(CHECK_FLOORPLAN) --odb $(SLICE)/place.odb $(SLICE_CHECK)
	@if [ -f $(TOP)/place.odb ]; then $(CHECK_FLOORPLAN) --odb $(TOP)/place.odb $(TOP_CHECK); fi

# The check must reject a slice floorplan with known faults
check-floorplan-bad:
	@if $(CHECK_FLOORPLAN) --def tests/cases/bad_slice_floorplan.def $(SLICE_CHECK) \
	    > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	    cat $(BUILD)/check_floorplan_bad.log; echo "bad floorplan passed the check"; exit 1; \
	fi
	@for check in utilization keep-out channels 'pin edges' orientation layers; do \
	    grep -q "^FAIL $$check" $(BUILD)/check_floorplan_bad.log \
	      || { cat $(BUILD)/check_floorplan_bad.log; echo "check $$check missed its fault"; exit 1; }; \
	done
	@grep FAIL $(BUILD)/check_floorplan_bad.log
	@echo "bad floorplan rejected"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: synth-slice floorplan-slice gpl-slice place-slice abstract-slice
.PHONY: synth-top floorplan-top place-top check-floorplan check-floorplan-bad FORCE

synth-slice:     $(SLICE)/synth.v
floorplan-slice: $(SLICE)/floorplan.odb
gpl-slice:       $(SLICE)/global_place.odb
place-slice:     $(SLICE)/place.odb
abstract-slice:  $(SLICE)/abstract/tps_slice.lef
synth-top:       $(TOP)/synth.v
floorplan-top:   $(TOP)/floorplan.odb
place-top:       $(TOP)/place.odb

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

SIGNOFF ?= signoff
CI      := build/ci

.PHONY: ci ci-model ci-function ci-flow ci-early ci-xcheck

# Reference model tests
ci-model:
	python3 -m pytest -q model

# Sign-off of the sources at both levels: lock, design, bench and mutants
ci-function:
	$(SIGNOFF) run signoff/tps_slice.toml --only lock,design,bench,mutants --out $(CI)/tps_slice
	$(SIGNOFF) run signoff/tps_top.toml --only lock,design,bench,mutants --out $(CI)/tps_top

# The slice through global and detailed placement, with the flow's own
# checks, and the floorplan and scan targets held by the floorplan check on
# the legal placement (global placement alone still overlaps the keep-outs)
ci-flow: $(SLICE)/place.odb
	$(CHECK_FLOORPLAN) --odb $(SLICE)/place.odb $(SLICE_CHECK)
	$(MAKE) check-floorplan-bad

# Constraints and taps of every level before routing
ci-early: $(SLICE)/global_place.odb $(TOP)/synth.v
	$(SIGNOFF) run signoff/tps_slice.toml --early $(SLICE)/global_place.odb --out $(CI)/tps_slice.early
	$(SIGNOFF) run signoff/tps_top.toml --early $(TOP)/synth.v --out $(CI)/tps_top.early

# Four-state simulation: no control output unknown after reset
ci-xcheck:
	bash tools/xcheck.sh
	bash tools/xcheck.sh --self-test

ci: ci-model ci-xcheck ci-function ci-flow ci-early
