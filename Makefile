# Oropesa-TMU physical flow: synthesis to GDS and hand-off views for tmu_slice and tmu_top.
# Every stage reads the previous stage's database under build/NAME/ and writes its own.
# Stages rerun when the content of their inputs changes: each stage has a stamp of
# input hashes that is rewritten only when a hash differs.

export FLOW_HOME ?= /opt/orfs/flow
# Routes and repairs repeat exactly only at one thread count, so it is pinned
override THREADS := 12
export THREADS
export TMPDIR ?= /tmp
BUILD := build
OPENROAD := openroad -no_init -exit
YOSYS := yosys -q -c
KLAYOUT := klayout -zz

.PHONY: all FORCE tmu_slice tmu_top ci-place check-floorplan clean signoff
.NOTINTERMEDIATE:
.DELETE_ON_ERROR:

all: tmu_slice tmu_top

# RTL of each level. The top takes the slice as a black box with the ports of its netlist.
RTL_COMMON := rtl/tmu_pkg.sv $(sort $(wildcard rtl/mem/*.sv))
RTL_tmu_slice := $(RTL_COMMON) rtl/slice/tmu_slice_pkg.sv \
  $(filter-out rtl/slice/tmu_slice_pkg.sv,$(sort $(wildcard rtl/slice/*.sv)))
RTL_tmu_top := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) rtl/tmu_top.sv
BLACKBOX_tmu_top := $(BUILD)/tmu_slice/synth.v

# Functional constraints of each level
SDC_tmu_slice := constraints/tmu_slice.func.sdc
SDC_tmu_top := constraints/tmu_top.func.sdc $(wildcard constraints/tmu_top.crossings.sdc)

FLOW_COMMON := flow/platform.tcl flow/setup.tcl
FLOW_BACKEND := $(FLOW_COMMON) flow/backend.tcl
SLICE_VIEWS := $(BUILD)/tmu_slice/tmu_slice.lef $(BUILD)/tmu_slice/tmu_slice_SS.lib \
  $(BUILD)/tmu_slice/tmu_slice_TT.lib $(BUILD)/tmu_slice/tmu_slice_FF.lib

# Stamp of input hashes, rewritten only when one of them changed
define stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One OpenROAD stage: design, script, log and any further environment
define openroad_stage
cd $(CURDIR) && $(4) DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(firstword $(SDC_$(1))) \
  $(OPENROAD) $(2) > $(BUILD)/$(1)/$(3).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(3).log; exit 1)
endef

# Synthesis
$(BUILD)/%/synth.inputs: FORCE
	$(call stamp,$(RTL_$*) $(BLACKBOX_$*) flow/synth.tcl flow/synth_netlist.tcl flow/abc_delay.script flow/platform.tcl flow/$*/config.tcl)

$(BUILD)/tmu_top/synth.inputs: $(BLACKBOX_tmu_top)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	DESIGN=$* BUILD_DIR=$(BUILD)/$* RTL_FILES="$(RTL_$*)" $(YOSYS) flow/synth.tcl -l $(BUILD)/$*/synth.log > /dev/null
	DESIGN=$* BUILD_DIR=$(BUILD)/$* $(YOSYS) flow/synth_netlist.tcl -l $(BUILD)/$*/synth_netlist.log > /dev/null
	@grep -E "cells$$|Chip area" $(BUILD)/$*/synth_stat.txt

# Floorplan with scan flops, macros, taps and pins
$(BUILD)/%/floorplan.inputs: $(BUILD)/%/synth.v FORCE
	$(call stamp,$< $(SDC_$*) $(FLOW_COMMON) flow/scan.tcl flow/$*/config.tcl flow/$*/floorplan.tcl \
	  $(BLOCK_LEF_$*))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.inputs
	$(call openroad_stage,$*,flow/$*/floorplan.tcl,floorplan)

BLOCK_LEF_tmu_top := $(BUILD)/tmu_top/tmu_slice_top.lef
$(BUILD)/tmu_top/floorplan.inputs: $(SLICE_VIEWS) $(BLOCK_LEF_tmu_top)

# The slice's LEF as the top reads it, with its M6 obstruction moved into the top's floorplan
$(BUILD)/tmu_top/tmu_slice_top.lef: $(BUILD)/tmu_slice/tmu_slice.lef flow/block_lef.py
	@mkdir -p $(@D)
	python3 flow/block_lef.py $< M6 $@ $(BUILD)/tmu_top/tmu_slice_obstructions.tcl

# Power grid
$(BUILD)/%/pdn.inputs: $(BUILD)/%/floorplan.odb FORCE
	$(call stamp,$< $(SDC_$*) $(FLOW_COMMON) flow/$*/config.tcl flow/$*/pdn.tcl)

$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.inputs
	$(call openroad_stage,$*,flow/$*/pdn.tcl,pdn)

# Global placement and scan chains. Placement is timing-driven, so a block's views count
# from here on.
$(BUILD)/%/place_global.inputs: $(BUILD)/%/pdn.odb FORCE
	$(call stamp,$< $(SDC_$*) $(FLOW_COMMON) flow/scan.tcl flow/fanout_tree.tcl flow/$*/config.tcl \
	  flow/place_global.tcl flow/layout_report.tcl $(wildcard flow/$*/clear_macros.tcl) $(BLOCK_VIEWS_$*))

$(BUILD)/%/place_global.odb: $(BUILD)/%/place_global.inputs
	$(call openroad_stage,$*,flow/place_global.tcl,place_global)

# Starting utilization of the slice, from its floorplan
$(BUILD)/tmu_slice/start.json: $(BUILD)/tmu_slice/floorplan.odb flow/report_start.tcl
	$(call openroad_stage,tmu_slice,flow/report_start.tcl,report_start)

# Layout report of the global placement, written by the same stage
$(BUILD)/%/layout_global.json: $(BUILD)/%/place_global.odb
	@test -s $@

# Repair of the global placement
$(BUILD)/%/place_repaired.inputs: $(BUILD)/%/place_global.odb FORCE
	$(call stamp,$< $(SDC_$*) $(FLOW_COMMON) flow/$*/config.tcl flow/place_repair.tcl $(wildcard flow/$*/clear_macros.tcl) \
	  $(wildcard flow/$*/slice_registers.tcl) $(BLOCK_VIEWS_$*))

$(BUILD)/%/place_repaired.odb: $(BUILD)/%/place_repaired.inputs
	$(call openroad_stage,$*,flow/place_repair.tcl,place_repaired)

# Detailed placement
$(BUILD)/%/placed.inputs: $(BUILD)/%/place_repaired.odb FORCE
	$(call stamp,$< $(SDC_$*) $(FLOW_COMMON) flow/$*/config.tcl flow/place_detail.tcl $(wildcard flow/$*/clear_macros.tcl) \
	  $(BLOCK_VIEWS_$*))

$(BUILD)/%/placed.odb: $(BUILD)/%/placed.inputs
	$(call openroad_stage,$*,flow/place_detail.tcl,placed)

# Timing and layout reports of the placed level
$(BUILD)/%/report.inputs: $(BUILD)/%/placed.odb FORCE
	$(call stamp,$< $(SDC_$*) $(FLOW_COMMON) flow/scan.tcl flow/$*/config.tcl flow/report_placed.tcl \
	  flow/layout_report.tcl $(BLOCK_VIEWS_$*))

$(BUILD)/%/layout.json: $(BUILD)/%/report.inputs
	$(call openroad_stage,$*,flow/report_placed.tcl,report)
	@grep -E "Placed timing" $(BUILD)/$*/report.log

# Layout picture
$(BUILD)/%/placed.png: $(BUILD)/%/layout.json flow/picture.py
	$(KLAYOUT) -r flow/picture.py -rd def_file=$(BUILD)/$*/placed.def -rd png_file=$@ \
	  -rd lefs="$$(DESIGN=$* BUILD_DIR=$(BUILD)/$* tclsh flow/lef_list.tcl)" > $(BUILD)/$*/picture.log 2>&1

# Clock tree, with the hooks of the level. The top's tree is balanced against the slice's views.
$(BUILD)/%/cts.inputs: $(BUILD)/%/placed.odb FORCE
	$(call stamp,$< $(SDC_$*) $(FLOW_BACKEND) flow/$*/config.tcl flow/cts.tcl flow/clock_gates.tcl flow/block_taps.tcl flow/clock_latency.tcl flow/scan_order.tcl \
	  $(wildcard flow/$*/cts_*.tcl) $(BLOCK_VIEWS_$*))

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.inputs
	$(call openroad_stage,$*,flow/cts.tcl,cts)

# Global route, with repair on its parasitics; it stops on overflow
$(BUILD)/%/route_global.inputs: $(BUILD)/%/cts.odb FORCE
	$(call stamp,$< $(SDC_$*) $(FLOW_BACKEND) flow/$*/config.tcl flow/route_global.tcl \
	  $(wildcard flow/$*/route_global_*.tcl) $(BLOCK_VIEWS_$*))

$(BUILD)/%/route_global.odb: $(BUILD)/%/route_global.inputs
	$(call openroad_stage,$*,flow/route_global.tcl,route_global)
	@grep -E "^(wns|hold_wns)" $(BUILD)/$*/route_global.summary

# Detailed route and its antenna check
$(BUILD)/%/route_detail.inputs: $(BUILD)/%/route_global.odb FORCE
	$(call stamp,$< $(SDC_$*) $(FLOW_BACKEND) flow/$*/config.tcl flow/route_detail.tcl \
	  $(wildcard flow/$*/route_detail_*.tcl) $(BLOCK_VIEWS_$*))

$(BUILD)/%/route_detail.odb: $(BUILD)/%/route_detail.inputs
	$(call openroad_stage,$*,flow/route_detail.tcl,route_detail)
	@grep -E "^(route_violations|antenna_nets)" $(BUILD)/$*/route_detail.summary

# Parasitics of a routed database, in a session of their own: extraction drops the router's patches
$(BUILD)/%/route_detail_SS.spef: $(BUILD)/%/route_detail.odb flow/extract.tcl
	$(call openroad_stage,$*,flow/extract.tcl,extract_route_detail,STAGE=route_detail)

$(BUILD)/%/eco_SS.spef: $(BUILD)/%/eco.odb flow/extract.tcl
	$(call openroad_stage,$*,flow/extract.tcl,extract_eco,STAGE=eco)

$(BUILD)/%/eco_FF.spef $(BUILD)/%/eco_TT.spef: $(BUILD)/%/eco_SS.spef
	@test -s $@

$(BUILD)/%/final_SS.spef: $(BUILD)/%/final.odb flow/extract.tcl
	$(call openroad_stage,$*,flow/extract.tcl,extract_final,STAGE=final)

$(BUILD)/%/final_FF.spef $(BUILD)/%/final_TT.spef: $(BUILD)/%/final_SS.spef
	@test -s $@

# ECO on the extracted routed database; it runs even when nothing needs repair
$(BUILD)/%/eco.inputs: $(BUILD)/%/route_detail.odb $(BUILD)/%/route_detail_SS.spef FORCE
	$(call stamp,$< $(BUILD)/$*/route_detail_SS.spef $(BUILD)/$*/route_drc.rpt $(SDC_$*) $(FLOW_BACKEND) \
	  flow/$*/config.tcl flow/eco.tcl $(wildcard flow/$*/eco_*.tcl) $(BLOCK_VIEWS_$*))

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.inputs
	$(call openroad_stage,$*,flow/eco.tcl,eco)

# Route repair: the nets in the ECO route's violations routed again around the other wires
$(BUILD)/%/route_repair.inputs: $(BUILD)/%/eco.odb FORCE
	$(call stamp,$< $(BUILD)/$*/eco_drc.rpt $(FLOW_BACKEND) flow/$*/config.tcl flow/route_repair.tcl \
	  flow/route_repair_round.tcl $(wildcard flow/$*/route_repair_*.tcl))

$(BUILD)/%/route_repair.odb: $(BUILD)/%/route_repair.inputs
	$(call openroad_stage,$*,flow/route_repair.tcl,route_repair)
	@grep -E "^(eco_route_violations|round_|route_violations)" $(BUILD)/$*/route_repair.summary

$(BUILD)/%/route_repair_SS.spef: $(BUILD)/%/route_repair.odb flow/extract.tcl
	$(call openroad_stage,$*,flow/extract.tcl,extract_route_repair,STAGE=route_repair)

$(BUILD)/%/route_repair_FF.spef $(BUILD)/%/route_repair_TT.spef: $(BUILD)/%/route_repair_SS.spef
	@test -s $@

# The routed database that the swap and final stages start from: the ECO's, or the route
# repair's (make tmu_top-route_repair). No level's chain holds the repair yet: on the top it does
# not clear the M7 violations beside the supply straps over the south slices (run 38).
ROUTED_tmu_slice := eco
ROUTED_tmu_top := eco
.SECONDEXPANSION:

# Threshold-flavour swaps found on the routed database's extracted wires
$(BUILD)/%/vt_swaps.txt: $(BUILD)/%/$$(ROUTED_$$*).odb $(BUILD)/%/$$(ROUTED_$$*)_SS.spef flow/swap.tcl \
  $(FLOW_BACKEND) flow/%/config.tcl
	$(call openroad_stage,$*,flow/swap.tcl,swap,ROUTED_STAGE=$(ROUTED_$*))

# The swaps, fillers, final database, DEF and netlist
$(BUILD)/%/final.inputs: $(BUILD)/%/$$(ROUTED_$$*).odb $(BUILD)/%/vt_swaps.txt FORCE
	$(call stamp,$< $(BUILD)/$*/vt_swaps.txt $(FLOW_BACKEND) flow/$*/config.tcl flow/final.tcl)

$(BUILD)/%/final.odb: $(BUILD)/%/final.inputs
	$(call openroad_stage,$*,flow/final.tcl,final,ROUTED_STAGE=$(ROUTED_$*))

$(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/final.odb
	@test -s $@

# GDS: the DEF merged with the cells' layouts. The platform ships no layout for its SRAM macros.
GDS_FILES := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY_tmu_slice := fakeram.*|fakeregfile.*
GDS_EMPTY_tmu_top := fakeram.*|fakeregfile.*
GDS_BLOCKS_tmu_top := $(BUILD)/tmu_slice/final.gds

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/gds.py
	$(KLAYOUT) -r flow/gds.py -rd design=$* -rd def_file=$(BUILD)/$*/final.def -rd gds_file=$@ \
	  -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lefs="$$(DESIGN=$* BUILD_DIR=$(BUILD)/$* tclsh flow/lef_list.tcl)" \
	  -rd gds_files="$(GDS_FILES) $(GDS_BLOCKS_$*)" -rd allow_empty="$(GDS_EMPTY_$*)" \
	  > $(BUILD)/$*/gds.log 2>&1 || (tail -20 $(BUILD)/$*/gds.log; rm -f $@; exit 1)

$(BUILD)/tmu_top/final.gds: $(BUILD)/tmu_slice/final.gds

# Timing of the final database on its extracted parasitics, and the clock report
$(BUILD)/%/timing_final.rpt: $(BUILD)/%/final_SS.spef flow/report_final.tcl flow/clock_latency.tcl
	$(call openroad_stage,$*,flow/report_final.tcl,report_final)
	@cat $(BUILD)/$*/timing_final.summary

$(BUILD)/%/clock_report.txt: $(BUILD)/%/final_SS.spef flow/clock_report.tcl flow/clock_latency.tcl $(BLOCK_VIEWS_$*)
	$(call openroad_stage,$*,flow/clock_report.tcl,clock_report_SS,CORNER=SS)
	$(call openroad_stage,$*,flow/clock_report.tcl,clock_report_FF,CORNER=FF)
	cat $(BUILD)/$*/clock_report_SS.txt $(BUILD)/$*/clock_report_FF.txt > $@

# The slice's report prints the insertion delay that its own views give
$(BUILD)/tmu_slice/clock_report.txt: $(SLICE_VIEWS)

# Abstract of the routed slice: LEF, and Liberty written one corner per session from its SPEF
$(BUILD)/tmu_slice/abstract.inputs: $(BUILD)/tmu_slice/final.odb $(BUILD)/tmu_slice/final_SS.spef FORCE
	$(call stamp,$< $(BUILD)/tmu_slice/final_SS.spef $(SDC_tmu_slice) $(FLOW_BACKEND) flow/tmu_slice/config.tcl \
	  flow/abstract.tcl)

$(BUILD)/tmu_slice/tmu_slice.lef: $(BUILD)/tmu_slice/abstract.inputs
	$(call openroad_stage,tmu_slice,flow/abstract.tcl,abstract_lef)

$(BUILD)/tmu_slice/tmu_slice_%.lib: $(BUILD)/tmu_slice/abstract.inputs
	$(call openroad_stage,tmu_slice,flow/abstract.tcl,abstract_$*,CORNER=$*)

# Early views of the slice from its tree's database on placement parasitics, for a top that
# starts before the slice is routed: make early-views, then make BUILD=build/early tmu_top-...
# with -o on build/early/tmu_slice's files. Figures that rest on them are estimates.
EARLY_SLICE := $(BUILD)/early/tmu_slice
early-views: $(BUILD)/tmu_slice/cts.odb
	mkdir -p $(EARLY_SLICE)
	cp $(BUILD)/tmu_slice/synth.v $(EARLY_SLICE)/synth.v
	$(call openroad_stage,tmu_slice,flow/abstract.tcl,early_lef,VIEW_STAGE=cts VIEW_DIR=$(EARLY_SLICE))
	for corner in SS TT FF; do \
	  $(call openroad_stage,tmu_slice,flow/abstract.tcl,early_$$corner,CORNER=$$corner VIEW_STAGE=cts VIEW_DIR=$(EARLY_SLICE)) || exit 1; \
	done
.PHONY: early-views

# Views of the hardened blocks inside each level
BLOCK_VIEWS_tmu_top := $(SLICE_VIEWS)

# Levels: placed reports, then everything through GDS and hand-off views
FINAL_VIEWS = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v $(BUILD)/$(1)/timing_final.rpt \
  $(BUILD)/$(1)/clock_report.txt
tmu_slice: $(BUILD)/tmu_slice/layout.json $(BUILD)/tmu_slice/placed.png $(call FINAL_VIEWS,tmu_slice) $(SLICE_VIEWS)
tmu_top: $(BUILD)/tmu_top/layout.json $(BUILD)/tmu_top/placed.png $(call FINAL_VIEWS,tmu_top)

# Stage targets: make tmu_slice-floorplan, tmu_slice-cts and so on
STAGES := synth.v floorplan.odb pdn.odb place_global.odb place_repaired.odb placed.odb layout.json \
  cts.odb route_global.odb route_detail.odb eco.odb route_repair.odb final.odb
$(foreach level,tmu_slice tmu_top,$(foreach stage,$(STAGES),\
  $(eval $(level)-$(basename $(stage)): $(BUILD)/$(level)/$(stage))))
.PHONY: $(foreach level,tmu_slice tmu_top,$(foreach stage,$(STAGES),$(level)-$(basename $(stage))))
tmu_slice-gds: $(BUILD)/tmu_slice/final.gds
tmu_top-gds: $(BUILD)/tmu_top/final.gds
.PHONY: tmu_slice-gds tmu_top-gds

# Sign-off: every level rebuilt to GDS, then the slice's run and the top's
# Our own checks run after sign-off, whatever its verdict, and each failure counts.
signoff: tmu_slice tmu_top
	signoff run signoff/tmu_slice.toml; slice=$$?; signoff run signoff/tmu_top.toml; top=$$?; \
	  own=0; for check in check-floorplan scan-shift four-state flat-timing figures; do \
	    $(MAKE) $$check || own=1; done; \
	  test $$slice -eq 0 -a $$top -eq 0 -a $$own -eq 0

# Continuous integration: the slice through global placement. The stages fail on a
# constraint that reads with a warning, an unconstrained endpoint, an illegal macro
# or an unconnected supply. The layout report feeds the floorplan check.
ci-place: $(BUILD)/tmu_slice/place_global.odb $(BUILD)/tmu_slice/layout_global.json $(BUILD)/tmu_slice/start.json

# Floorplan and scan targets of both levels
check-floorplan: $(BUILD)/tmu_slice/layout.json $(BUILD)/tmu_slice/start.json $(BUILD)/tmu_top/layout.json
	python3 scripts/check_floorplan.py tmu_slice
	python3 scripts/check_floorplan.py tmu_top

clean:
	rm -rf $(BUILD)/tmu_slice $(BUILD)/tmu_top

# Checks outside the physical flow
.PHONY: ci model latency bench unit

# Landing checks, as .ci/run calls them
ci:
	bash scripts/ci.sh

# Protocol models with rumur, outside CI (about three minutes)
model:
	bash formal/run.sh $(BUILD)/formal

# Hit and fill latency and pending-queue occupancy, probed inside the RTL
latency:
	python3 scripts/latency.py --jobs 4 --build $(BUILD)/latency

# Testbench and mutants of both levels
bench:
	signoff run signoff/tmu_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/bench_top
	signoff run signoff/tmu_slice.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/bench_slice

# Unit test of the slice's back half
UNIT_RTL := rtl/tmu_pkg.sv rtl/slice/tmu_prefix_add.sv rtl/slice/tmu_unorm_to_fp32.sv \
  rtl/slice/tmu_fp32_add.sv rtl/slice/tmu_fp32_compare.sv rtl/slice/tmu_weight.sv \
  rtl/slice/tmu_lane.sv rtl/slice/tmu_back.sv
unit:
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --Mdir $(BUILD)/unit \
	  --top-module back_tb $(UNIT_RTL) tests/unit/back_tb.sv > $(BUILD)/unit.log 2>&1
	$(BUILD)/unit/Vback_tb | tee -a $(BUILD)/unit.log | grep -q "back_tb PASS"

# Checks of our own beside sign-off: scan shift, four-state, flat timing and figures
.PHONY: scan-shift four-state flat-timing figures

# Scan shift through every chain of both levels' latest netlists (Icarus, about 10 minutes)
scan-shift:
	python3 scripts/scan_shift.py --build $(BUILD)/scan_shift

# Four-state run of the top's RTL through reset, idle and a little traffic (Icarus)
four-state:
	python3 scripts/four_state.py --build $(BUILD)/four_state

# Both routed levels timed flat, one sta session for each mode and corner
FLAT_TIMING_INPUTS := $(BUILD)/tmu_top/final.v $(BUILD)/tmu_slice/final.v \
  $(BUILD)/tmu_top/final_SS.spef $(BUILD)/tmu_slice/final_SS.spef
flat-timing: $(FLAT_TIMING_INPUTS)
	@mkdir -p $(BUILD)/flat_timing
	@status=0; for mode in func scan_shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner REPORT_DIR=$(BUILD)/flat_timing \
	  TOP_NETLIST=$(BUILD)/tmu_top/final.v SLICE_NETLIST=$(BUILD)/tmu_slice/final.v \
	  TOP_SPEF=$(BUILD)/tmu_top/final_$$corner.spef SLICE_SPEF=$(BUILD)/tmu_slice/final_$$corner.spef \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(BUILD)/flat_timing/$$mode.$$corner.log 2>&1 \
	    || status=1; \
	  grep "^FLAT_TIMING" $(BUILD)/flat_timing/$$mode.$$corner.log || echo "FLAT_TIMING FAIL $$mode $$corner: no result"; \
	done; done; exit $$status

# Figures for the README: SLVT share, slice utilization, channels and latency
figures:
	python3 scripts/figures.py --build $(BUILD)/figures
