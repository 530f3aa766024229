# Oropesa-TMU physical flow: synthesis to placed timing for tmu_slice and tmu_top.
# Every stage reads the previous stage's database under build/NAME/ and writes its own.
# Stages rerun when the content of their inputs changes: each stage has a stamp of
# input hashes that is rewritten only when a hash differs.

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 8
export TMPDIR ?= /tmp
BUILD := build
OPENROAD := openroad -no_init -exit
YOSYS := yosys -q -c
KLAYOUT := klayout -zz

.PHONY: all FORCE tmu_slice tmu_top ci-place check-floorplan clean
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
	$(call stamp,$(RTL_$*) $(BLACKBOX_$*) flow/synth.tcl flow/abc_delay.script flow/platform.tcl flow/$*/config.tcl)

$(BUILD)/tmu_top/synth.inputs: $(BLACKBOX_tmu_top)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	DESIGN=$* BUILD_DIR=$(BUILD)/$* RTL_FILES="$(RTL_$*)" $(YOSYS) flow/synth.tcl -l $(BUILD)/$*/synth.log > /dev/null
	@grep -E "cells$$|Chip area" $(BUILD)/$*/synth_stat.txt

# Floorplan with scan flops, macros, taps and pins
$(BUILD)/%/floorplan.inputs: $(BUILD)/%/synth.v FORCE
	$(call stamp,$< $(SDC_$*) $(FLOW_COMMON) flow/scan.tcl flow/$*/config.tcl flow/$*/floorplan.tcl)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.inputs
	$(call openroad_stage,$*,flow/$*/floorplan.tcl,floorplan)

$(BUILD)/tmu_top/floorplan.inputs: $(SLICE_VIEWS)

# Power grid
$(BUILD)/%/pdn.inputs: $(BUILD)/%/floorplan.odb FORCE
	$(call stamp,$< $(SDC_$*) $(FLOW_COMMON) flow/$*/config.tcl flow/$*/pdn.tcl)

$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.inputs
	$(call openroad_stage,$*,flow/$*/pdn.tcl,pdn)

# Global placement and scan chains
$(BUILD)/%/place_global.inputs: $(BUILD)/%/pdn.odb FORCE
	$(call stamp,$< $(SDC_$*) $(FLOW_COMMON) flow/scan.tcl flow/fanout_tree.tcl flow/$*/config.tcl \
	  flow/place_global.tcl flow/layout_report.tcl $(wildcard flow/$*/clear_macros.tcl))

$(BUILD)/%/place_global.odb: $(BUILD)/%/place_global.inputs
	$(call openroad_stage,$*,flow/place_global.tcl,place_global)

# Layout report of the global placement, written by the same stage
$(BUILD)/%/layout_global.json: $(BUILD)/%/place_global.odb
	@test -s $@

# Repair of the global placement
$(BUILD)/%/place_repaired.inputs: $(BUILD)/%/place_global.odb FORCE
	$(call stamp,$< $(SDC_$*) $(FLOW_COMMON) flow/$*/config.tcl flow/place_repair.tcl $(wildcard flow/$*/clear_macros.tcl))

$(BUILD)/%/place_repaired.odb: $(BUILD)/%/place_repaired.inputs
	$(call openroad_stage,$*,flow/place_repair.tcl,place_repaired)

# Detailed placement
$(BUILD)/%/placed.inputs: $(BUILD)/%/place_repaired.odb FORCE
	$(call stamp,$< $(SDC_$*) $(FLOW_COMMON) flow/$*/config.tcl flow/place_detail.tcl $(wildcard flow/$*/clear_macros.tcl))

$(BUILD)/%/placed.odb: $(BUILD)/%/placed.inputs
	$(call openroad_stage,$*,flow/place_detail.tcl,placed)

# Timing and layout reports of the placed level
$(BUILD)/%/report.inputs: $(BUILD)/%/placed.odb FORCE
	$(call stamp,$< $(SDC_$*) $(FLOW_COMMON) flow/scan.tcl flow/$*/config.tcl flow/report_placed.tcl \
	  flow/layout_report.tcl)

$(BUILD)/%/layout.json: $(BUILD)/%/report.inputs
	$(call openroad_stage,$*,flow/report_placed.tcl,report)
	@grep -E "Placed timing" $(BUILD)/$*/report.log

# Layout picture
$(BUILD)/%/placed.png: $(BUILD)/%/layout.json flow/picture.py
	$(KLAYOUT) -r flow/picture.py -rd def_file=$(BUILD)/$*/placed.def -rd png_file=$@ \
	  -rd lefs="$$(DESIGN=$* BUILD_DIR=$(BUILD)/$* tclsh flow/lef_list.tcl)" > $(BUILD)/$*/picture.log 2>&1

# Abstract of the placed slice: LEF, and Liberty written one corner per session
$(BUILD)/tmu_slice/abstract.inputs: $(BUILD)/tmu_slice/placed.odb FORCE
	$(call stamp,$< $(SDC_tmu_slice) $(FLOW_COMMON) flow/tmu_slice/config.tcl flow/abstract.tcl)

$(BUILD)/tmu_slice/tmu_slice.lef: $(BUILD)/tmu_slice/abstract.inputs
	$(call openroad_stage,tmu_slice,flow/abstract.tcl,abstract_lef)

$(BUILD)/tmu_slice/tmu_slice_%.lib: $(BUILD)/tmu_slice/abstract.inputs
	$(call openroad_stage,tmu_slice,flow/abstract.tcl,abstract_$*,CORNER=$*)

# Levels
tmu_slice: $(BUILD)/tmu_slice/layout.json $(BUILD)/tmu_slice/placed.png $(SLICE_VIEWS)
tmu_top: $(BUILD)/tmu_top/layout.json $(BUILD)/tmu_top/placed.png

# Stage targets: make tmu_slice-floorplan and so on
STAGES := synth.v floorplan.odb pdn.odb place_global.odb place_repaired.odb placed.odb layout.json
$(foreach level,tmu_slice tmu_top,$(foreach stage,$(STAGES),\
  $(eval $(level)-$(basename $(stage)): $(BUILD)/$(level)/$(stage))))
.PHONY: $(foreach level,tmu_slice tmu_top,$(foreach stage,$(STAGES),$(level)-$(basename $(stage))))

# Continuous integration: the slice through global placement. The stages fail on a
# constraint that reads with a warning, an unconstrained endpoint, an illegal macro
# or an unconnected supply. The layout report feeds the floorplan check.
ci-place: $(BUILD)/tmu_slice/place_global.odb $(BUILD)/tmu_slice/layout_global.json

# Floorplan and scan targets of both levels
check-floorplan: $(BUILD)/tmu_slice/layout.json $(BUILD)/tmu_top/layout.json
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
