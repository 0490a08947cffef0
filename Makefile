# ------------------------------------------------------------------------------
# Makefile
# Physical design flow of Ringsted-TPS
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# A stage that fails leaves no target behind: run S8's respin slice wrote
# its database in a routing round whose check was then killed for want of
# memory, and the next make took that database as done
.DELETE_ON_ERROR:

NUM_THREADS   ?= 8
FLOW_HOME     ?= /opt/orfs/flow
YOSYS         ?= yosys
OPENROAD      ?= openroad
PYTHON_EXE    ?= python3
export FLOW_HOME

BUILD ?= build/flow
STAMP := $(BUILD)/stamp

# ------------------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------------------

CLOCK_PERIOD_PS := 1111
SYNTH_VT        ?= LVT RVT
PLACE_DENSITY   ?= 0.60
IMAGE_WIDTH     := 800

# Floorplan targets held by the floorplan check
SLICE_CHECK := --utilization 40:60 --keep-out 1.0 --channel 9.0 --channel-max 12.0 --pin-edge '*=north' \
               --orientation 'fakeregfile_*=R0' --top-layer M5 --chains 4 --slvt-max 25
TOP_CHECK   := --utilization 60:80 --keep-out 0 --channel-max 12.0 --pin-edge 'pt_in*=west' \
               --pin-edge 'pt_out*=east' --pin-edge 'dep*=south' --pin-edge '*=north' \
               --orientation 'u_slice[0246]=MX' --orientation 'u_slice[1357]=R0' --top-layer M7 \
               --slvt-max 25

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
PLACE_SCRIPTS   := flow/spares.tcl flow/scan_chains.tcl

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
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) BLOCK_DIR=$(BUILD) NUM_THREADS=$(NUM_THREADS) HARD_BLOCKS="$(4)" \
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

$(SLICE)/global_place.odb: $(call md5,$(SLICE)/floorplan.odb flow/global_place.tcl $(PLACE_SCRIPTS) $(OPENROAD_COMMON) $(SLICE_SDC))
	$(call openroad_stage,tps_slice,flow/global_place.tcl,global_place,)

$(SLICE)/place.odb: $(call md5,$(SLICE)/global_place.odb flow/place.tcl $(OPENROAD_COMMON) $(SLICE_SDC) flow/layout_image.py)
	$(call openroad_stage,tps_slice,flow/place.tcl,place,)
	$(call layout_image,$(SLICE))


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

TOP       := $(BUILD)/tps_top
TOP_SDC   := constraints/tps_top/func.sdc
SLICE_VIEWS := $(SLICE)/views/tps_slice.lef $(SLICE)/views/tps_slice_ss.lib $(SLICE)/views/tps_slice_ff.lib

# Every stage of the top that times the design reads the slice's views, so a
# slice whose timing changed reruns them even when the floorplan database,
# which holds only the outline and pins, comes out the same
TOP_BLOCK_VIEWS := $(SLICE_VIEWS) $(SLICE)/views/tps_slice_tt.lib

$(TOP)/synth.v: $(call md5,$(TOP_DESIGN) $(TOP_RTL) flow/synth.tcl $(KIT) $(CELL_VIEWS))
	$(call synth_stage,tps_top,$(TOP_RTL),tps_slice)

$(TOP)/floorplan.odb: $(call md5,$(TOP)/synth.v flow/floorplan_top.tcl $(OPENROAD_COMMON) $(TOP_SDC) $(SLICE_VIEWS))
	$(call openroad_stage,tps_top,flow/floorplan_top.tcl,floorplan,tps_slice)

$(TOP)/global_place.odb: $(call md5,$(TOP)/floorplan.odb flow/global_place.tcl $(PLACE_SCRIPTS) $(OPENROAD_COMMON) $(TOP_SDC) $(TOP_BLOCK_VIEWS))
	$(call openroad_stage,tps_top,flow/global_place.tcl,global_place,tps_slice)

$(TOP)/place.odb: $(call md5,$(TOP)/global_place.odb flow/place.tcl $(OPENROAD_COMMON) $(TOP_SDC) flow/layout_image.py $(TOP_BLOCK_VIEWS))
	$(call openroad_stage,tps_top,flow/place.tcl,place,tps_slice)
	$(call layout_image,$(TOP))

# ------------------------------------------------------------------------------
# Clock tree, routing and hand-off views of each level
# ------------------------------------------------------------------------------

KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
           $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

# $(1) level, $(2) hardened blocks, $(3) their LEF views, $(4) their GDS, $(5) their timing views
define level_backend
# Only a level with partitions sources the clock balance
$(BUILD)/$(1)/cts.odb: $$(call md5,$(BUILD)/$(1)/place.odb flow/cts.tcl flow/cts_mirror.tcl $(if $(2),flow/clock_balance.tcl flow/scan_chains.tcl) flow/stage_report.tcl $$(OPENROAD_COMMON) constraints/$(1)/func.sdc $(5))
	$$(call openroad_stage,$(1),flow/cts.tcl,cts,$(2))
	$$(call openroad_stage,$(1),flow/cts_mirror.tcl,cts_mirror,$(2))

$(BUILD)/$(1)/global_route.odb: $$(call md5,$(BUILD)/$(1)/cts.odb flow/global_route.tcl flow/stage_report.tcl $$(OPENROAD_COMMON) constraints/$(1)/func.sdc $(5))
	$$(call openroad_stage,$(1),flow/global_route.tcl,global_route,$(2))

$(BUILD)/$(1)/route.odb: $$(call md5,$(BUILD)/$(1)/global_route.odb flow/detail_route.tcl $$(OPENROAD_COMMON) $(5))
	$$(call openroad_stage,$(1),flow/detail_route.tcl,detail_route,$(2))

# A level with partitions routes after its change stage in a session of its
# own, mends the hold misses of that route with buffers, and then the slew
# misses of the hold route with larger drivers. A slice routes its change in
# the stage, or in that session when the incremental route fails, and then
# mends the slew misses of that route. A slice's incremental route that
# stops on a pin without an access point is run again in a later session,
# up to three in all (flow/eco_access.tcl); the calls that find nothing
# left to do end at once.
$(BUILD)/$(1)/eco.odb: $$(call md5,$(BUILD)/$(1)/route.odb flow/extract.tcl flow/eco.tcl flow/eco_access.tcl flow/eco_split.tcl flow/eco_route.tcl $(if $(2),flow/eco_top.tcl flow/eco_hold.tcl flow/eco_hold_route.tcl flow/slew_repair.tcl,flow/eco_slew.tcl) $$(OPENROAD_COMMON) constraints/$(1)/func.sdc $(5))
	$$(call openroad_stage,$(1),flow/extract.tcl,extract_route,$(2),EXTRACT_STAGE=route)
	@rm -f $(BUILD)/$(1)/eco_placed.odb $(BUILD)/$(1)/eco_access.txt $(BUILD)/$(1)/eco_slew_placed.odb $(BUILD)/$(1)/eco_slew_access.txt
	$$(call openroad_stage,$(1),$(if $(2),flow/eco_top.tcl,flow/eco.tcl),eco,$(2))
	$$(call openroad_stage,$(1),flow/eco_route.tcl,eco_route,$(2))
	$(if $(2),,$$(call openroad_stage,$(1),flow/eco_route.tcl,eco_route_2,$(2)))
	$(if $(2),,$$(call openroad_stage,$(1),flow/eco_route.tcl,eco_route_3,$(2)))
	@test ! -f $(BUILD)/$(1)/eco_placed.odb || { echo "$(1): change left unrouted"; exit 1; }
	$$(call openroad_stage,$(1),flow/extract.tcl,extract_eco,$(2),EXTRACT_STAGE=eco)
	$(if $(2),,$$(call openroad_stage,$(1),flow/eco_slew.tcl,eco_slew,$(2)))
	$(if $(2),,$$(call openroad_stage,$(1),flow/eco_slew.tcl,eco_slew_2,$(2),ECO_RETRY_ONLY=1))
	$(if $(2),,$$(call openroad_stage,$(1),flow/eco_slew.tcl,eco_slew_3,$(2),ECO_RETRY_ONLY=1))
	@test ! -f $(BUILD)/$(1)/eco_slew_placed.odb || { echo "$(1): slew repair left unrouted"; exit 1; }
	$(if $(2),$$(call openroad_stage,$(1),flow/eco_hold.tcl,eco_hold,$(2)))
	$(if $(2),$$(call openroad_stage,$(1),flow/eco_hold_route.tcl,eco_hold_route,$(2)))
	$(if $(2),$$(call openroad_stage,$(1),flow/extract.tcl,extract_hold,$(2),EXTRACT_STAGE=eco))
	$(if $(2),$$(call openroad_stage,$(1),flow/slew_repair.tcl,slew_repair,$(2)))

# Each level mends its last setup and hold misses by threshold swaps; a
# level that misses neither is left as the finish stage wrote it
$(BUILD)/$(1)/final.odb: $$(call md5,$(BUILD)/$(1)/eco.odb flow/finish.tcl flow/stage_report.tcl $$(OPENROAD_COMMON) constraints/$(1)/func.sdc flow/layout_image.py flow/setup_swap.tcl flow/hold_swap.tcl $(5))
	$$(call openroad_stage,$(1),flow/finish.tcl,finish,$(2))
	$$(call openroad_stage,$(1),flow/setup_swap.tcl,setup_swap,$(2))
	$$(call openroad_stage,$(1),flow/hold_swap.tcl,hold_swap,$(2))
	@$$(OPENROAD) -python flow/layout_image.py $$@ $(BUILD)/$(1)/final.png $$(IMAGE_WIDTH) \
	    > $(BUILD)/$(1)/final_image.log 2>&1 || { tail -5 $(BUILD)/$(1)/final_image.log; exit 1; }

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/final_flow_margins.sdc: $(BUILD)/$(1)/final.odb

$(BUILD)/$(1)/views/$(1).lef: $$(call md5,$(BUILD)/$(1)/final.odb flow/views.tcl $$(OPENROAD_COMMON) constraints/$(1)/func.sdc)
	$$(call openroad_stage,$(1),flow/views.tcl,views_fast,$(2),VIEW_CORNER=fast)
	$$(call openroad_stage,$(1),flow/views.tcl,views_typical,$(2),VIEW_CORNER=typical)
	$$(call openroad_stage,$(1),flow/views.tcl,views_slow,$(2),VIEW_CORNER=slow)

$(BUILD)/$(1)/views/$(1)_ss.lib $(BUILD)/$(1)/views/$(1)_tt.lib $(BUILD)/$(1)/views/$(1)_ff.lib: $(BUILD)/$(1)/views/$(1).lef

$(BUILD)/$(1)/final.gds: $$(call md5,$(BUILD)/$(1)/final.odb flow/klayout_tech.py flow/gds_fixed_dates.py) $(4)
	@echo "$(1): gds"
	@$$(PYTHON_EXE) flow/klayout_tech.py $(BUILD)/$(1)/klayout.lyt $$(KIT_LEF) $(3)
	@GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final.def \
	    -rd in_files="$$(KIT_GDS) $(4)" -rd seal_file="" -rd layer_map="" -rd out_file=$$@ \
	    -rd tech_file=$(BUILD)/$(1)/klayout.lyt -r $$(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/gds.log; echo "$(1): gds failed"; exit 1; }
	@grep -q "No orphan cells" $(BUILD)/$(1)/gds.log || { tail -20 $(BUILD)/$(1)/gds.log; echo "$(1): gds incomplete"; exit 1; }
	@$$(PYTHON_EXE) flow/gds_fixed_dates.py $$@ >> $(BUILD)/$(1)/gds.log
	@echo "$(1): wrote $$@"
endef

$(eval $(call level_backend,tps_slice,,,))
$(eval $(call level_backend,tps_top,tps_slice,$(SLICE)/views/tps_slice.lef,$(SLICE)/final.gds,$(TOP_BLOCK_VIEWS)))

.PHONY: cts-slice route-slice final-slice views-slice cts-top route-top final-top views-top
cts-slice:    $(SLICE)/cts.odb
route-slice:  $(SLICE)/route.odb
final-slice:  $(SLICE)/final.odb $(SLICE)/final.gds $(SLICE)/final.rpt
views-slice:  $(SLICE)/views/tps_slice.lef $(SLICE)/final.gds
cts-top:      $(TOP)/cts.odb
route-top:    $(TOP)/route.odb
final-top:    $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.rpt
views-top:    $(TOP)/views/tps_top.lef $(TOP)/final.gds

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
	@mkdir -p $(BUILD)
	@if $(CHECK_FLOORPLAN) --def tests/cases/bad_slice_floorplan.def $(SLICE_CHECK) \
	    > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	    cat $(BUILD)/check_floorplan_bad.log; echo "bad floorplan passed the check"; exit 1; \
	fi
	@for check in utilization keep-out channels 'channel width' 'pin edges' orientation layers slvt; do \
	    grep -q "^FAIL $$check" $(BUILD)/check_floorplan_bad.log \
	      || { cat $(BUILD)/check_floorplan_bad.log; echo "check $$check missed its fault"; exit 1; }; \
	done
	@grep FAIL $(BUILD)/check_floorplan_bad.log
	@echo "bad floorplan rejected"

# The top's geometry from flow/floorplan_top.tcl must pass the channel item,
# and a column channel of 14 um must fail it. A DEF holds no core area or
# routing limit, so utilization and layers fail on both cases and every other
# item must pass on the good one.
TOP_CASE     := $(CHECK_FLOORPLAN) --lef tests/cases/tps_slice_outline.lef $(TOP_CHECK) --def
TOP_GOOD_LOG := $(BUILD)/check_floorplan_top_good.log
TOP_BAD_LOG  := $(BUILD)/check_floorplan_top_bad.log

.PHONY: check-floorplan-top-bad
check-floorplan-top-bad:
	@mkdir -p $(BUILD)
	@$(TOP_CASE) tests/cases/good_top_floorplan.def > $(TOP_GOOD_LOG) 2>&1 || true
	@grep -q "^PASS channel width" $(TOP_GOOD_LOG) && grep -q "^floorplan check" $(TOP_GOOD_LOG) \
	  && awk '/^FAIL/ && !/^FAIL (utilization|layers) / { bad = 1 } END { exit bad }' $(TOP_GOOD_LOG) \
	  || { cat $(TOP_GOOD_LOG); echo "good top floorplan failed the check"; exit 1; }
	@if $(TOP_CASE) tests/cases/bad_top_floorplan.def > $(TOP_BAD_LOG) 2>&1; then \
	    cat $(TOP_BAD_LOG); echo "bad top floorplan passed the check"; exit 1; \
	fi
	@grep -q "^FAIL channel width" $(TOP_BAD_LOG) \
	  || { cat $(TOP_BAD_LOG); echo "check channel width missed its fault"; exit 1; }
	@grep -h "channel width" $(TOP_GOOD_LOG) $(TOP_BAD_LOG)
	@echo "bad top channel rejected"

# ------------------------------------------------------------------------------
# Project checks of the finished levels
# ------------------------------------------------------------------------------

# The partition's final utilization is held to the specification's 54%
SLICE_FINAL_CHECK := $(subst --utilization 40:60,--utilization 52:56,$(SLICE_CHECK))
CHECK_SPARES      := $(OPENROAD) -python tools/check_spares.py
SCAN_SHIFT        := $(PYTHON_EXE) tools/scan_shift.py --threads $(NUM_THREADS)

.PHONY: check-final check-spares-bad scan-shift scan-shift-bad flat-timing check-clocks check-pacing-bad

check-final: $(SLICE)/final.odb $(TOP)/final.odb
	$(CHECK_FLOORPLAN) --odb $(SLICE)/final.odb $(SLICE_FINAL_CHECK)
	$(CHECK_FLOORPLAN) --odb $(TOP)/final.odb $(TOP_CHECK)
	$(CHECK_SPARES) --odb $(SLICE)/final.odb
	$(CHECK_SPARES) --odb $(TOP)/final.odb

# The spare check must reject a layout with too few, too distant and
# unconnected spares
check-spares-bad:
	@mkdir -p $(BUILD)
	@if $(CHECK_SPARES) --def tests/cases/bad_slice_spares.def > $(BUILD)/check_spares_bad.log 2>&1; then \
	    cat $(BUILD)/check_spares_bad.log; echo "bad spares passed the check"; exit 1; \
	fi
	@for check in area distance 'clock leaf' 'scan chain'; do \
	    grep -q "^FAIL $$check" $(BUILD)/check_spares_bad.log \
	      || { cat $(BUILD)/check_spares_bad.log; echo "check $$check missed its fault"; exit 1; }; \
	done
	@grep FAIL $(BUILD)/check_spares_bad.log
	@echo "bad spares rejected"

scan-shift: $(SLICE)/final.odb $(TOP)/final.odb
	$(SCAN_SHIFT) $(SLICE)/final.odb --out $(BUILD)/scan_shift/tps_slice
	$(SCAN_SHIFT) $(TOP)/final.odb --partition $(SLICE)/final.odb --out $(BUILD)/scan_shift/tps_top

# Flat timing of the top with every slice's netlist and parasitics, and
# the clock latency and skew at the port registers of each level
flat-timing: $(SLICE)/final.odb $(TOP)/final.odb
	FLAT_FLOW=$(BUILD) FLAT_OUT=$(BUILD)/flat sta -no_splash -exit tools/flat_timing.tcl

check-clocks: $(SLICE)/final.odb $(TOP)/final.odb
	CLOCKS_FLOW=$(BUILD) CLOCKS_OUT=$(BUILD)/clocks $(OPENROAD) -no_splash -exit tools/check_clocks.tcl

# A cut link and an extra inverter must each fail the shift simulation
scan-shift-bad: $(SLICE)/final.odb
	$(SCAN_SHIFT) $(SLICE)/final.odb --self-test --out $(BUILD)/scan_shift/self_test

# The slice's pacing assertions pass on the design and must each fail on a
# slice whose departure commit or offer comes a cycle late
check-pacing-bad:
	PACING_BUILD=$(BUILD)/pacing_bad PACING_JOBS=$(NUM_THREADS) bash tools/pacing_bad.sh

# The respin's sticky clamp assertion passes on the patched sources, where
# clamps meet a clearing write, and must fail on a slice where the write wins.
# The patched copy is made first, since its variables are set further down.
.PHONY: check-respin-bad
check-respin-bad:
	@$(MAKE) --no-print-directory respin-src
	RESPIN_SOURCES=$(RESPIN_SRC) RESPIN_BAD_BUILD=$(BUILD)/respin_bad RESPIN_JOBS=$(NUM_THREADS) bash tools/respin_bad.sh

# ------------------------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------------------------

# Every level is built to GDS from the committed files, then judged whole.
# The respin slice is built beside the top. The sign-off steps run side by
# side, at most STEPS_JOBS at a time and the heaviest first, each with its
# log in build/signoff_steps, and every step runs: the target fails at the
# end if any of them failed. The top's configuration reads the slice's
# report, so the slice is judged first, in the same step; in run S7 the
# respin top, started beside its slice, found no report to read.
SIGNOFF_OUT := build/signoff
STEPS       := bash tools/steps.sh
SUBMAKE     := $(MAKE) --no-print-directory

# After a change that moves the layout, the first sign-off renews the rows of
# runs/signoff.csv (SIGNOFF_RECORD=--record RESPIN_RECORD=--record)
SIGNOFF_RECORD ?=

.PHONY: signoff
signoff: views-slice final-slice final-top views-top respin-slice
	@failed=0; $(STEPS) $(BUILD)/signoff_steps \
	    "levels|failed=0; $(SIGNOFF) run signoff/tps_slice.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/tps_slice || failed=1; $(SIGNOFF) run signoff/tps_top.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/tps_top || failed=1; exit \$$failed" \
	    "respin|$(SUBMAKE) signoff-respin" \
	    "flat_timing|$(SUBMAKE) flat-timing" \
	    "check_clocks|$(SUBMAKE) check-clocks" \
	    "check_final|$(SUBMAKE) check-final" \
	    "check_spares_bad|$(SUBMAKE) check-spares-bad" \
	    "scan_shift|$(SUBMAKE) scan-shift" \
	    "scan_shift_bad|$(SUBMAKE) scan-shift-bad" \
	    "xcheck|bash tools/xcheck.sh" || failed=1; \
	$(STEPS) $(BUILD)/signoff_steps/handoff \
	    "handoff_sdc|$(SUBMAKE) check-handoff-sdc" \
	    "handoff_sdc_bad|$(SUBMAKE) check-handoff-sdc-bad" \
	    "handoff_manifest_bad|$(SUBMAKE) check-handoff-manifest-bad" || failed=1; \
	exit $$failed

# The respin on the base just built: both changes, their gate count and
# GDS XOR, both respin configurations, the project's scripts on the respin
# databases and sources, and the hand-off folder of both revisions. A
# configuration's first run records its row of runs/signoff.csv
# (RESPIN_RECORD=--record), which later runs are held to.
RESPIN_RECORD ?=

.PHONY: signoff-respin
signoff-respin: respin-slice respin-top respin-synth
	@$(STEPS) $(BUILD)/signoff_steps/respin \
	    "levels|failed=0; $(SIGNOFF) run signoff/tps_slice_respin.toml $(RESPIN_RECORD) --out $(SIGNOFF_OUT)/tps_slice_respin || failed=1; $(SIGNOFF) run signoff/tps_top_respin.toml $(RESPIN_RECORD) --out $(SIGNOFF_OUT)/tps_top_respin || failed=1; exit \$$failed" \
	    "check_respin|$(SUBMAKE) check-respin" \
	    "floorplan_slice|$(CHECK_FLOORPLAN) --odb $(RESPIN)/tps_slice/final.odb $(SLICE_FINAL_CHECK)" \
	    "floorplan_top|$(CHECK_FLOORPLAN) --odb $(RESPIN)/tps_top/final.odb $(TOP_CHECK)" \
	    "spares_slice|$(CHECK_SPARES) --odb $(RESPIN)/tps_slice/final.odb" \
	    "spares_top|$(CHECK_SPARES) --odb $(RESPIN)/tps_top/final.odb" \
	    "scan_shift_slice|$(SCAN_SHIFT) $(RESPIN)/tps_slice/final.odb --out $(BUILD)/scan_shift/respin_tps_slice" \
	    "scan_shift_top|$(SCAN_SHIFT) $(RESPIN)/tps_top/final.odb --partition $(RESPIN)/tps_slice/final.odb --out $(BUILD)/scan_shift/respin_tps_top" \
	    "flat_timing|env FLAT_FLOW=$(RESPIN) FLAT_SDC=$(RESPIN_SRC)/constraints/tps_top FLAT_OUT=$(BUILD)/flat_respin sta -no_splash -exit tools/flat_timing.tcl" \
	    "check_clocks|env CLOCKS_FLOW=$(RESPIN) CLOCKS_SDC=$(RESPIN_SRC)/constraints CLOCKS_OUT=$(BUILD)/clocks_respin $(OPENROAD) -no_splash -exit tools/check_clocks.tcl" \
	    "xcheck|env XCHECK_SOURCES=$(RESPIN_SRC) XCHECK_BUILD=$(BUILD)/xcheck_respin bash tools/xcheck.sh" \
	    "handoff|$(SUBMAKE) handoff"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: synth-slice floorplan-slice gpl-slice place-slice
.PHONY: synth-top floorplan-top place-top check-floorplan check-floorplan-bad FORCE

synth-slice:     $(SLICE)/synth.v
floorplan-slice: $(SLICE)/floorplan.odb
gpl-slice:       $(SLICE)/global_place.odb
place-slice:     $(SLICE)/place.odb
synth-top:       $(TOP)/synth.v
floorplan-top:   $(TOP)/floorplan.odb
place-top:       $(TOP)/place.odb

# ------------------------------------------------------------------------------
# Respin sources
# ------------------------------------------------------------------------------

# The respin's RTL, testbench, model and constraints are the frozen sources
# with the patches of eco/ applied in order to a copy. A hunk that does not
# apply exactly fails the target. The copy's design descriptions are pointed
# at the copy, so the respin's sign-off reads the patched files.
RESPIN_SRC     := build/respin_src
RESPIN_TREES   := rtl tb model constraints designs
RESPIN_PATCHES := eco/credit_stall_at_two.patch eco/sticky_clamp_bit.patch

$(RESPIN_SRC)/.applied: $(RESPIN_PATCHES) $(shell find $(RESPIN_TREES) -type f 2>/dev/null)
	@rm -rf $(RESPIN_SRC).new
	@mkdir -p $(RESPIN_SRC).new
	@cp -r $(RESPIN_TREES) $(RESPIN_SRC).new/
	@for file in $(RESPIN_PATCHES); do \
	    echo "respin: applying $$file"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet \
	          -d $(RESPIN_SRC).new -i $(CURDIR)/$$file \
	      || { echo "respin: $$file does not apply to the sources"; exit 1; }; \
	done
	@sed -i -E 's#"((rtl|tb|model|constraints)/[^"]+)"#"$(RESPIN_SRC)/\1"#g' $(RESPIN_SRC).new/designs/*.json
	@rm -rf $(RESPIN_SRC)
	@mv $(RESPIN_SRC).new $(RESPIN_SRC)
	@touch $@
	@echo "respin: sources in $(RESPIN_SRC)"

.PHONY: respin-src respin-synth
respin-src: $(RESPIN_SRC)/.applied

# Synthesis of the patched RTL, which the respin's equivalence check holds the
# changed layout against
RESPIN           := $(BUILD)/respin
RESPIN_SLICE_RTL := $(addprefix $(RESPIN_SRC)/,$(SLICE_RTL))
RESPIN_TOP_RTL   := $(addprefix $(RESPIN_SRC)/,$(TOP_RTL))

$(sort $(RESPIN_SLICE_RTL) $(RESPIN_TOP_RTL)): $(RESPIN_SRC)/.applied

# $(1) level, $(2) RTL files, $(3) hardened blocks
define respin_synth_stage
	@mkdir -p $(RESPIN)/$(1)
	@echo "$(1) respin: synthesis"
	@DESIGN=$(1) OUT_DIR=$(RESPIN)/$(1) RTL_FILES="$(2)" HARD_BLOCKS="$(3)" \
	CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) SYNTH_VT="$(SYNTH_VT)" \
	$(YOSYS) -c flow/synth.tcl > $(RESPIN)/$(1)/synth.log 2>&1 \
	  || { tail -25 $(RESPIN)/$(1)/synth.log; echo "$(1) respin: synthesis failed"; exit 1; }
	@cat $(RESPIN)/$(1)/synth_cells.rpt
endef

$(RESPIN)/tps_slice/synth.v: $(call md5,$(RESPIN_SLICE_RTL) flow/synth.tcl $(KIT) $(CELL_VIEWS))
	$(call respin_synth_stage,tps_slice,$(RESPIN_SLICE_RTL),)

$(RESPIN)/tps_top/synth.v: $(call md5,$(RESPIN_TOP_RTL) flow/synth.tcl $(KIT) $(CELL_VIEWS))
	$(call respin_synth_stage,tps_top,$(RESPIN_TOP_RTL),tps_slice)

respin-synth: $(RESPIN)/tps_slice/synth.v $(RESPIN)/tps_top/synth.v

# ------------------------------------------------------------------------------
# Respin layout
# ------------------------------------------------------------------------------

# Each change is a script on the routed base of its level. It rewires spare
# cells, routes only the changed nets, in metal and vias, and writes the
# database, DEF, netlist and parasitics. The views and the GDS are made as
# for the base, and the top reads the respin slice's.
RESPIN_SCRIPTS := eco/metal_change.tcl eco/route_rounds.tcl eco/check_routing.tcl eco/pin_access.tcl
RESPIN_SDCS    := $(foreach level,tps_slice tps_top,$(foreach mode,func shift,$(RESPIN_SRC)/constraints/$(level)/$(mode).sdc))

$(RESPIN_SDCS): $(RESPIN_SRC)/.applied

# $(1) level, $(2) script, $(3) stage, $(4) hardened blocks, $(5) more settings
define respin_stage
	@mkdir -p $(RESPIN)/$(1)
	@echo "$(1) respin: $(3)"
	@start=$$(date +%s); \
	DESIGN=$(1) BASE_DIR=$(BUILD)/$(1) OUT_DIR=$(RESPIN)/$(1) BLOCK_DIR=$(RESPIN) NUM_THREADS=$(NUM_THREADS) \
	HARD_BLOCKS="$(4)" $(5) \
	$(OPENROAD) -no_splash -threads $(NUM_THREADS) -exit $(2) > $(RESPIN)/$(1)/$(3).log 2>&1 \
	  || { grep -v 'DRT-0216' $(RESPIN)/$(1)/$(3).log | tail -25; echo "$(1) respin: $(3) failed"; exit 1; }; \
	echo "$(1) respin: $(3) took $$(( $$(date +%s) - start )) s"
endef

# The change runs in rounds, each followed by a routing check against the
# base, until the check finds no new marker. $(1) level, $(2) change script,
# $(3) hardened blocks.
define respin_change
	@mkdir -p $(RESPIN)/$(1)
	@echo "$(1) respin: change"
	@start=$$(date +%s); \
	DESIGN=$(1) BASE_DIR=$(BUILD)/$(1) OUT_DIR=$(RESPIN)/$(1) BLOCK_DIR=$(RESPIN) NUM_THREADS=$(NUM_THREADS) \
	HARD_BLOCKS="$(3)" OPENROAD=$(OPENROAD) tclsh eco/route_rounds.tcl $(2) > $(RESPIN)/$(1)/rounds.log 2>&1 \
	  || { tail -30 $(RESPIN)/$(1)/rounds.log; echo "$(1) respin: change failed"; exit 1; }; \
	echo "$(1) respin: change took $$(( $$(date +%s) - start )) s"
	@grep -E '^(spare cells used|nets routed)' $(RESPIN)/$(1)/eco.log
	@grep -E '^(round|routing check)' $(RESPIN)/$(1)/rounds.log
endef

# $(1) level, $(2) change script, $(3) hardened blocks, $(4) their views, $(5) their GDS
define respin_level
$(RESPIN)/$(1)/final.odb: $$(call md5,$(BUILD)/$(1)/final.odb eco/$(2).tcl $$(RESPIN_SCRIPTS) $$(OPENROAD_COMMON)) $(4)
	$$(call respin_change,$(1),eco/$(2).tcl,$(3))

$(RESPIN)/$(1)/final.def $(RESPIN)/$(1)/final.v $(RESPIN)/$(1)/final.spef: $(RESPIN)/$(1)/final.odb

$(RESPIN)/$(1)/views/$(1).lef: $$(call md5,$(RESPIN)/$(1)/final.odb eco/views.tcl $$(OPENROAD_COMMON) $(RESPIN_SRC)/constraints/$(1)/func.sdc)
	$$(call respin_stage,$(1),eco/views.tcl,views_fast,$(3),VIEW_CORNER=fast RESPIN_SDC=$(RESPIN_SRC)/constraints/$(1)/func.sdc)
	$$(call respin_stage,$(1),eco/views.tcl,views_typical,$(3),VIEW_CORNER=typical RESPIN_SDC=$(RESPIN_SRC)/constraints/$(1)/func.sdc)
	$$(call respin_stage,$(1),eco/views.tcl,views_slow,$(3),VIEW_CORNER=slow RESPIN_SDC=$(RESPIN_SRC)/constraints/$(1)/func.sdc)

$(RESPIN)/$(1)/views/$(1)_ss.lib $(RESPIN)/$(1)/views/$(1)_tt.lib $(RESPIN)/$(1)/views/$(1)_ff.lib: $(RESPIN)/$(1)/views/$(1).lef

$(RESPIN)/$(1)/final.gds: $$(call md5,$(RESPIN)/$(1)/final.odb flow/klayout_tech.py flow/gds_fixed_dates.py) $(5)
	@echo "$(1) respin: gds"
	@$$(PYTHON_EXE) flow/klayout_tech.py $(RESPIN)/$(1)/klayout.lyt $$(KIT_LEF) $(word 1,$(4))
	@GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(1) -rd in_def=$(RESPIN)/$(1)/final.def \
	    -rd in_files="$$(KIT_GDS) $(5)" -rd seal_file="" -rd layer_map="" -rd out_file=$$@ \
	    -rd tech_file=$(RESPIN)/$(1)/klayout.lyt -r $$(FLOW_HOME)/util/def2stream.py > $(RESPIN)/$(1)/gds.log 2>&1 \
	    || { tail -20 $(RESPIN)/$(1)/gds.log; echo "$(1) respin: gds failed"; exit 1; }
	@grep -q "No orphan cells" $(RESPIN)/$(1)/gds.log || { tail -20 $(RESPIN)/$(1)/gds.log; echo "$(1) respin: gds incomplete"; exit 1; }
	@$$(PYTHON_EXE) flow/gds_fixed_dates.py $$@ >> $(RESPIN)/$(1)/gds.log
	@echo "$(1) respin: wrote $$@"
endef

RESPIN_SLICE_VIEWS := $(RESPIN)/tps_slice/views/tps_slice.lef $(RESPIN)/tps_slice/views/tps_slice_ss.lib \
                      $(RESPIN)/tps_slice/views/tps_slice_tt.lib $(RESPIN)/tps_slice/views/tps_slice_ff.lib

$(eval $(call respin_level,tps_slice,sticky_clamp_bit,,,))
$(eval $(call respin_level,tps_top,credit_stall_at_two,tps_slice,$(RESPIN_SLICE_VIEWS),$(RESPIN)/tps_slice/final.gds))

.PHONY: respin-slice respin-top check-respin handoff
respin-slice: $(RESPIN)/tps_slice/final.gds $(RESPIN)/tps_slice/views/tps_slice.lef $(RESPIN)/tps_slice/final.rpt
respin-top:   $(RESPIN)/tps_top/final.gds $(RESPIN)/tps_top/views/tps_top.lef $(RESPIN)/tps_top/final.rpt

# ------------------------------------------------------------------------------
# Respin checks
# ------------------------------------------------------------------------------

# Spare gates of each change, at most 30, with no cell added, removed, moved
# or resized and the clock nets unchanged; and an empty XOR of the base and
# respin GDS outside the metal and via layers. Each check must also reject a
# bad copy of the base that it builds itself.
COUNT_ECO_GATES := $(OPENROAD) -python tools/count_eco_gates.py
XOR_GDS         := $(PYTHON_EXE) tools/xor_gds.py

check-respin: respin-slice respin-top
	$(COUNT_ECO_GATES) $(SLICE)/final.odb $(RESPIN)/tps_slice/final.odb
	$(COUNT_ECO_GATES) $(TOP)/final.odb $(RESPIN)/tps_top/final.odb
	$(COUNT_ECO_GATES) --self-test $(SLICE)/final.odb $(RESPIN)/self_test
	$(XOR_GDS) $(SLICE)/final.gds $(RESPIN)/tps_slice/final.gds
	$(XOR_GDS) $(TOP)/final.gds $(RESPIN)/tps_top/final.gds
	$(XOR_GDS) --self-test $(SLICE)/final.gds $(RESPIN)/self_test

# ------------------------------------------------------------------------------
# Final reports and plain constraints
# ------------------------------------------------------------------------------

# Each finished level is read as sign-off reads it, one corner a session with
# its parasitics ahead of the constraints. final.rpt gives the sign-off view
# at SS, TT and FF, and final_flow_margins.rpt the view with the flow's lower
# minimum delays at the top's input ports, at the same corners. The plain SDC
# of each mode and corner names the register that each port budget counts
# from, and needs neither the sign-off helper nor the flow.
REPORT_PARTS := signoff:slow signoff:typical signoff:fast flow_margins:slow flow_margins:typical flow_margins:fast
SDC_PARTS    := func:slow func:typical func:fast shift:slow shift:typical shift:fast

# $(1) level folder, $(2) level, $(3) constraints folder, $(4) block folder, $(5) hardened blocks, $(6) their views
define final_outputs
$(1)/final.rpt: $$(call md5,$(1)/final.odb $(1)/final.spef flow/final_report.tcl $$(OPENROAD_COMMON) $(3)/$(2)/func.sdc) $(6)
	@mkdir -p $(1)/final_report
	@echo "$(2): final report of $(1)"
	@for part in $$(REPORT_PARTS); do \
	    view=$$$${part%:*}; corner=$$$${part#*:}; \
	    DESIGN=$(2) OUT_DIR=$(1) BLOCK_DIR=$(4) NUM_THREADS=$$(NUM_THREADS) HARD_BLOCKS="$(5)" \
	    REPORT_VIEW=$$$$view REPORT_CORNER=$$$$corner REPORT_SDC=$(3)/$(2)/func.sdc \
	    REPORT_OUT=$(1)/final_report/$$$${view}_$$$$corner.rpt \
	    $$(OPENROAD) -no_splash -threads $$(NUM_THREADS) -exit flow/final_report.tcl \
	        > $(1)/final_report/$$$${view}_$$$$corner.log 2>&1 \
	      || { tail -20 $(1)/final_report/$$$${view}_$$$$corner.log; echo "$(2): final report failed"; exit 1; }; \
	done
	@cat $(1)/final_report/flow_margins_slow.rpt $(1)/final_report/flow_margins_typical.rpt \
	     $(1)/final_report/flow_margins_fast.rpt > $(1)/final_flow_margins.rpt
	@cat $(1)/final_report/signoff_slow.rpt $(1)/final_report/signoff_typical.rpt \
	     $(1)/final_report/signoff_fast.rpt > $$@
	@grep -E '^(setup|hold)_wns' $$@
	@grep -E '^(setup|hold)_wns' $(1)/final_flow_margins.rpt | sed 's/^/flow margins: /'

$(1)/final_flow_margins.rpt: $(1)/final.rpt

$(1)/handoff_sdc/func_ss.sdc: $$(call md5,$(1)/final.odb $(1)/final.spef flow/handoff_sdc.tcl $$(OPENROAD_COMMON) $(3)/$(2)/func.sdc $(3)/$(2)/shift.sdc) $(6)
	@mkdir -p $(1)/handoff_sdc
	@echo "$(2): plain constraints of $(1)"
	@for part in $$(SDC_PARTS); do \
	    mode=$$$${part%:*}; corner=$$$${part#*:}; kit=$$$$(echo $$$$corner | sed 's/slow/ss/;s/typical/tt/;s/fast/ff/'); \
	    DESIGN=$(2) OUT_DIR=$(1) BLOCK_DIR=$(4) NUM_THREADS=$$(NUM_THREADS) HARD_BLOCKS="$(5)" \
	    SDC_CORNER=$$$$corner SDC_SOURCE=$(3)/$(2)/$$$$mode.sdc SDC_OUT=$(1)/handoff_sdc/$$$${mode}_$$$$kit.sdc \
	    $$(OPENROAD) -no_splash -threads $$(NUM_THREADS) -exit flow/handoff_sdc.tcl \
	        > $(1)/handoff_sdc/$$$${mode}_$$$$kit.log 2>&1 \
	      || { tail -20 $(1)/handoff_sdc/$$$${mode}_$$$$kit.log; echo "$(2): plain constraints failed"; exit 1; }; \
	done
endef

$(eval $(call final_outputs,$(SLICE),tps_slice,constraints,$(BUILD),,))
$(eval $(call final_outputs,$(TOP),tps_top,constraints,$(BUILD),tps_slice,$(SLICE_VIEWS) $(SLICE)/views/tps_slice_tt.lib))
$(eval $(call final_outputs,$(RESPIN)/tps_slice,tps_slice,$(RESPIN_SRC)/constraints,$(RESPIN),,$(RESPIN_SDCS)))
$(eval $(call final_outputs,$(RESPIN)/tps_top,tps_top,$(RESPIN_SRC)/constraints,$(RESPIN),tps_slice,$(RESPIN_SDCS) $(RESPIN_SLICE_VIEWS)))

FINAL_REPORTS := $(SLICE)/final.rpt $(TOP)/final.rpt $(RESPIN)/tps_slice/final.rpt $(RESPIN)/tps_top/final.rpt
HANDOFF_SDCS  := $(patsubst %/final.rpt,%/handoff_sdc/func_ss.sdc,$(FINAL_REPORTS))

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# Both revisions of both levels in one folder each: database, netlist, GDS,
# LEF, Liberty at SS, TT and FF, parasitics and plain constraints by mode and
# corner. The respin's folder also holds its change scripts and patches.
HANDOFF := build/handoff

# $(1) revision, $(2) level, $(3) build folder of the level
define handoff_level
	@rm -rf $(HANDOFF)/$(1)/$(2)
	@mkdir -p $(HANDOFF)/$(1)/$(2)
	@cp $(3)/final.odb $(3)/final.v $(3)/final.gds $(3)/final.spef $(HANDOFF)/$(1)/$(2)/
	@cp $(3)/views/$(2).lef $(3)/views/$(2)_ss.lib $(3)/views/$(2)_tt.lib $(3)/views/$(2)_ff.lib $(HANDOFF)/$(1)/$(2)/
	@cp $(3)/handoff_sdc/*.sdc $(HANDOFF)/$(1)/$(2)/
	@echo "handoff: $(HANDOFF)/$(1)/$(2)"
endef

handoff: views-slice final-top views-top respin-slice respin-top $(FINAL_REPORTS) $(HANDOFF_SDCS)
	$(call handoff_level,base,tps_slice,$(SLICE))
	$(call handoff_level,base,tps_top,$(TOP))
	$(call handoff_level,respin,tps_slice,$(RESPIN)/tps_slice)
	$(call handoff_level,respin,tps_top,$(RESPIN)/tps_top)
	@rm -rf $(HANDOFF)/respin/eco
	@mkdir -p $(HANDOFF)/respin/eco
	@cp eco/README.rst eco/*.patch eco/*.tcl $(HANDOFF)/respin/eco/
	@python3 tools/handoff_manifest.py write $(HANDOFF) $(HANDOFF)/MANIFEST.sha256

# A rebuild's hand-off against the manifest of the release build, committed
# as runs/handoff.sha256; the self-test changes one file of a linked copy
HANDOFF_MANIFEST ?= runs/handoff.sha256

.PHONY: check-handoff-manifest check-handoff-manifest-bad
check-handoff-manifest:
	python3 tools/handoff_manifest.py compare $(HANDOFF) $(HANDOFF_MANIFEST)

check-handoff-manifest-bad:
	python3 tools/handoff_manifest.py --self-test $(HANDOFF) build/handoff_manifest_bad

# Each hand-off SDC must time its level as the committed constraints do, and
# a copy with one budget changed must fail the compare
.PHONY: check-handoff-sdc check-handoff-sdc-bad
check-handoff-sdc:
	CHECK_JOBS=$(NUM_THREADS) bash tools/handoff_sdc_check.sh

check-handoff-sdc-bad:
	CHECK_OUT=build/handoff_check_bad bash tools/handoff_sdc_check.sh --self-test

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

SIGNOFF ?= signoff
CI      := build/ci

.PHONY: ci ci-model ci-function ci-flow ci-early ci-xcheck ci-respin ci-assertions

# Reference model tests
ci-model:
	python3 -m pytest -q model

# Sign-off of the sources at both levels: lock, design, bench, coverage and
# mutants (coverage from the RTL freeze on)
ci-function:
	$(SIGNOFF) run signoff/tps_slice.toml --only lock,design,bench,coverage,mutants --out $(CI)/tps_slice
	$(SIGNOFF) run signoff/tps_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/tps_top

# The slice through global and detailed placement, with the flow's own
# checks, and the floorplan and scan targets held by the floorplan check on
# the legal placement (global placement alone still overlaps the keep-outs)
ci-flow: $(SLICE)/place.odb
	$(CHECK_FLOORPLAN) --odb $(SLICE)/place.odb $(SLICE_CHECK)
	$(MAKE) check-floorplan-bad
	$(MAKE) check-floorplan-top-bad
	$(CHECK_SPARES) --odb $(SLICE)/place.odb
	$(MAKE) check-spares-bad
	$(SCAN_SHIFT) $(SLICE)/place.odb --out $(CI)/scan_shift/tps_slice
	$(SCAN_SHIFT) $(SLICE)/place.odb --self-test --out $(CI)/scan_shift/self_test

# Constraints and taps of every level before routing
ci-early: $(SLICE)/global_place.odb $(TOP)/synth.v
	$(SIGNOFF) run signoff/tps_slice.toml --early $(SLICE)/global_place.odb --out $(CI)/tps_slice.early
	$(SIGNOFF) run signoff/tps_top.toml --early $(TOP)/synth.v --out $(CI)/tps_top.early

# Four-state simulation: no control output unknown after reset
ci-xcheck:
	bash tools/xcheck.sh
	bash tools/xcheck.sh --self-test

# The respin's patched model and sources: lock, design and bench of both
# levels on the copy that the patches of eco/ make
ci-respin: respin-src
	python3 -m pytest -q $(RESPIN_SRC)/model
	$(SIGNOFF) run signoff/tps_slice_respin.toml --only lock,design,bench --out $(CI)/tps_slice_respin
	$(SIGNOFF) run signoff/tps_top_respin.toml --only lock,design,bench --out $(CI)/tps_top_respin

# The bench's pacing and sticky clamp assertions against their bad builds
ci-assertions: check-pacing-bad check-respin-bad

ci: ci-model ci-xcheck ci-function ci-flow ci-early ci-respin ci-assertions
