# ERU build

THREADS ?= 4
PDK_ROOT ?= /opt/pdk
include tools/tools.mk

BUILD := build
RESULTS := $(BUILD)/eru
GRADE_DIR := $(BUILD)/grade
LANES_DIR := $(BUILD)/lanes
NETLIST := $(RESULTS)/synth.v
SYNTH_DIR := $(RESULTS)/synth
STAGE := tclsh scripts/stage.tcl

SLOW_CELL_LIB := $(GRADE_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_CELL_LIB := $(GRADE_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_CELL_LIB := $(GRADE_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
MACRO_LIBS := $(GRADE_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	$(GRADE_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
GRADE_OUTPUTS := $(SLOW_CELL_LIB) $(TYPICAL_CELL_LIB) $(FAST_CELL_LIB) $(MACRO_LIBS) $(GRADE_DIR)/grade.sdc
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
FUNC_SDC := constraints/eru_func.sdc
SHIFT_SDC := constraints/eru_shift.sdc
CONSTRAINTS := constraints/*.sdc $(GRADE_DIR)/grade.sdc

# Settings that every stage's scripts read
export PDK_ROOT THREADS GRADE_DIR NETLIST FUNC_SDC SHIFT_SDC
export RESULTS_DIR := $(RESULTS)
export SLOW_LIBS := $(SLOW_CELL_LIB) $(MACRO_LIBS)
export TYPICAL_LIBS := $(TYPICAL_CELL_LIB) $(MACRO_LIBS)
export FAST_LIBS := $(FAST_CELL_LIB) $(MACRO_LIBS)
export GRADE_ROLE := slow

.PHONY: all ci grade synth synth-timing equiv lanes early floorplan scan_swap pdn place cts route eco gds signoff clean

all: synth-timing equiv signoff

# Grade
grade:
	$(STAGE) -name grade -stamp $(GRADE_DIR)/grade.sha256 -outputs "$(GRADE_OUTPUTS)" \
	  -inputs "scripts/grade.tcl $(KIT_LIBS)" -- tclsh scripts/grade.tcl $(GRADE_DIR)

# Synthesis
SYNTH_INPUTS := rtl/*.sv tools/synth.tcl $(CONSTRAINTS) $(SLOW_LIBS)

synth: grade
	$(STAGE) -name synth -stamp $(SYNTH_DIR)/synth.sha256 -outputs "$(NETLIST)" \
	  -inputs "$(SYNTH_INPUTS)" -settings "$(SYNTH_VERSION)" -refuse "SDC-002" \
	  -- env SYNTH_OUT=$(SYNTH_DIR) SYNTH_RTL=rtl SYNTH_SDC=$(FUNC_SDC) SYNTH_NETLIST=$(NETLIST) $(SYNTH_RUN)
	$(STAGE) -name cell-counts -stamp $(SYNTH_DIR)/units.sha256 -outputs "$(SYNTH_DIR)/units.txt" \
	  -inputs "scripts/cell_counts.py $(NETLIST) $(SLOW_LIBS)" \
	  -- python3 scripts/cell_counts.py $(NETLIST) $(addprefix --lib ,$(SLOW_LIBS)) --output $(SYNTH_DIR)/units.txt

# Timing of the netlist in each mode, setup at the slow corner and hold at the fast one too
TIMING_RUNS := func:slow:ss_100C_1v60 shift:slow:ss_100C_1v60 func:fast:ff_n40C_1v95 shift:fast:ff_n40C_1v95
timing_field = $(word $(1),$(subst :, ,$(2)))

synth-timing: synth
	$(foreach run,$(TIMING_RUNS),$(STAGE) -name timing-$(call timing_field,1,$(run))-$(call timing_field,2,$(run)) \
	  -stamp $(SYNTH_DIR)/timing/$(call timing_field,1,$(run))_$(call timing_field,3,$(run)).sha256 \
	  -outputs "$(SYNTH_DIR)/timing/$(call timing_field,1,$(run))_$(call timing_field,3,$(run)).setup.txt" \
	  -inputs "scripts/synth_timing.tcl $(NETLIST) $(CONSTRAINTS) $(GRADE_OUTPUTS)" -settings "$(PNR_VERSION)" \
	  -refuse "not found|does nothing|Error" \
	  -- env TIMING_MODE=$(call timing_field,1,$(run)) GRADE_ROLE=$(call timing_field,2,$(run)) \
	  TIMING_NETLIST=$(NETLIST) TIMING_REPORTS=$(SYNTH_DIR)/timing $(PNR_RUN) scripts/synth_timing.tcl &&) true

# Cells at each lane count, from a copy of the sources
LANE_COUNTS := 2 3 4 5

lanes: $(addprefix lanes-,$(LANE_COUNTS))

lanes-%: grade
	rm -rf $(LANES_DIR)/L$*/rtl
	mkdir -p $(LANES_DIR)/L$*/rtl
	cp rtl/*.sv $(LANES_DIR)/L$*/rtl/
	sed -i 's/localparam int LANES = [0-9]*;/localparam int LANES = $*;/' $(LANES_DIR)/L$*/rtl/eru_pkg.sv
	grep -q 'localparam int LANES = $*;' $(LANES_DIR)/L$*/rtl/eru_pkg.sv
	$(STAGE) -name lanes-$* -stamp $(LANES_DIR)/L$*/synth.sha256 -outputs "$(LANES_DIR)/L$*/synth.v" \
	  -inputs "$(LANES_DIR)/L$*/rtl/*.sv tools/synth.tcl $(CONSTRAINTS) $(SLOW_LIBS)" -settings "$(SYNTH_VERSION)" -refuse "SDC-002" \
	  -- env SYNTH_OUT=$(LANES_DIR)/L$* SYNTH_RTL=$(LANES_DIR)/L$*/rtl SYNTH_SDC=$(FUNC_SDC) \
	  SYNTH_NETLIST=$(LANES_DIR)/L$*/synth.v $(SYNTH_RUN)
	python3 scripts/cell_counts.py $(LANES_DIR)/L$*/synth.v $(addprefix --lib ,$(SLOW_LIBS)) \
	  --output $(LANES_DIR)/L$*/units.txt

# Equivalence of the netlist to the sources
equiv: synth
	$(STAGE) -name equiv -stamp $(RESULTS)/equiv.sha256 -outputs "$(RESULTS)/equiv/report.json" \
	  -inputs "rtl/*.sv tools/equiv.sh $(NETLIST) $(SYNTH_DIR)/stages/* $(SLOW_LIBS)" \
	  -settings "$(SYNTH_VERSION) $(EQUIV_VERSION)" -- $(EQUIV_RUN) $(NETLIST) $(SYNTH_DIR)/stages $(RESULTS)/equiv

# Constraints and taps before routing
early: synth
	signoff run signoff/eru.toml --early $(NETLIST)

# Layout: stage NAME runs flow/NAME.tcl, which reads the database of the stage before it and writes $(RESULTS)/NAME.odb
LAYOUT_INPUTS := flow/* $(CONSTRAINTS) $(SLOW_CELL_LIB) $(TYPICAL_CELL_LIB) $(FAST_CELL_LIB) $(MACRO_LIBS)
FINAL_DEF := $(RESULTS)/final.def
FINAL_GDS := $(RESULTS)/final.gds

# $(call layout_stage,NAME,INPUT)
define layout_stage
$(STAGE) -name $(1) -stamp $(RESULTS)/$(1).sha256 -outputs "$(RESULTS)/$(1).odb" \
  -inputs "flow/$(1).tcl $(LAYOUT_INPUTS) $(2)" -settings "$(PNR_VERSION)" -- $(PNR_RUN) flow/$(1).tcl
endef

floorplan: synth
	$(call layout_stage,floorplan,$(NETLIST))

scan_swap: floorplan
	$(call layout_stage,scan_swap,$(RESULTS)/floorplan.odb)

pdn: scan_swap
	$(call layout_stage,pdn,$(RESULTS)/scan_swap.odb)

place: pdn
	$(call layout_stage,place,$(RESULTS)/pdn.odb)

cts: place
	$(call layout_stage,cts,$(RESULTS)/place.odb)

route: cts
	$(call layout_stage,route,$(RESULTS)/cts.odb)

# The last layout stage also writes the DEF that sign-off reads
eco: route
	$(call layout_stage,eco,$(RESULTS)/route.odb)
	test -f $(FINAL_DEF)

gds: eco
	$(STAGE) -name gds -stamp $(FINAL_GDS).sha256 -outputs "$(FINAL_GDS)" -inputs "flow/gds.py $(FINAL_DEF)" \
	  -- $(PYTHON_EXE) flow/gds.py

# Sign-off
signoff: gds
	signoff run signoff/eru.toml

# Checks of every landing: layout as far as its scripts go, up to routing
CI_LAYOUT := $(lastword $(foreach stage,floorplan place cts route,$(if $(wildcard flow/$(stage).tcl),$(stage))))

ci: synth-timing early $(CI_LAYOUT)
	signoff run signoff/eru.toml --only lock,design,bench

clean:
	rm -rf $(RESULTS) $(GRADE_DIR) $(LANES_DIR)
