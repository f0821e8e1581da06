DESIGN := rxc
TOP := rxc_top
BUILD ?= build/$(DESIGN)
MATCH_UNITS ?= 6
RTL_FILES ?= rtl/rxc_pkg.sv $(filter-out rtl/rxc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= constraints/flow.sdc
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_DIR ?= /opt/signoff
MACROS := fakeram7_64x256 fakeram_256x128 fakeram7_256x32

include tools/tools.mk

export FLOW_HOME SIGNOFF_DIR TOP MATCH_UNITS MACROS RTL_FILES
export BUILD_DIR := $(BUILD)
export NETLIST := $(BUILD)/synth.v
export SDC_FILE := $(FLOW_SDC)

.PHONY: all synth floorplan scan place image check-floorplan check-floorplan-selftest equiv early ci clean FORCE
all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan_swap.odb
place: $(BUILD)/place.def
image: $(BUILD)/place.png

# STAMPS
# A stage is redone when the content of its inputs changes. Each stamp holds
# the checksums of a stage's files and the words of its command line, and is
# written only when these differ from the last run.
$(BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); echo '$(WORDS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run one stage, keep its log, and record its wall time.
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if $(2) > $(BUILD)/logs/$(1).log 2>&1; then \
	    echo "$(1) $$(( $$(date +%s) - start )) s" > $(BUILD)/reports/$(1)_runtime.rpt; \
	else \
	    tail -20 $(BUILD)/logs/$(1).log; echo "$(1) failed, see $(BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

# SYNTHESIS
INPUTS_synth = $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl
WORDS_synth = $(SYNTH) $(SYNTH_VERSION) top=$(TOP) match_units=$(MATCH_UNITS) macros=$(MACROS)
$(BUILD)/synth.v: $(BUILD)/stamps/synth.sum
	$(call run_stage,synth,$(SYNTH))

# FLOORPLAN
INPUTS_floorplan = $(BUILD)/synth.v flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl
WORDS_floorplan = $(PNR) $(PNR_VERSION)
$(BUILD)/stamps/floorplan.sum: $(BUILD)/synth.v
$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan.sum
	$(call run_stage,floorplan,$(PNR) flow/floorplan.tcl)

# SCAN FLOPS
INPUTS_scan_swap = $(BUILD)/floorplan.odb flow/settings.tcl flow/scan_swap.tcl
WORDS_scan_swap = $(WORDS_floorplan)
$(BUILD)/stamps/scan_swap.sum: $(BUILD)/floorplan.odb
$(BUILD)/scan_swap.odb: $(BUILD)/stamps/scan_swap.sum
	$(call run_stage,scan_swap,$(PNR) flow/scan_swap.tcl)

# GLOBAL PLACEMENT
INPUTS_place = $(BUILD)/scan_swap.odb $(FLOW_SDC) flow/settings.tcl flow/place.tcl
WORDS_place = $(WORDS_floorplan)
$(BUILD)/stamps/place.sum: $(BUILD)/scan_swap.odb
$(BUILD)/place_global.odb: $(BUILD)/stamps/place.sum
	$(call run_stage,place,$(PNR) flow/place.tcl)

# SCAN CHAINS
INPUTS_scan_stitch = $(BUILD)/place_global.odb flow/settings.tcl flow/scan_stitch.tcl
WORDS_scan_stitch = $(WORDS_floorplan)
$(BUILD)/stamps/scan_stitch.sum: $(BUILD)/place_global.odb
$(BUILD)/scan_stitch.odb: $(BUILD)/stamps/scan_stitch.sum
	$(call run_stage,scan_stitch,$(PNR) flow/scan_stitch.tcl)

# LEGALIZE AND REPAIR
INPUTS_repair = $(BUILD)/scan_stitch.odb $(FLOW_SDC) flow/settings.tcl flow/repair.tcl
WORDS_repair = $(WORDS_floorplan)
$(BUILD)/stamps/repair.sum: $(BUILD)/scan_stitch.odb
$(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.v &: $(BUILD)/stamps/repair.sum
	$(call run_stage,repair,$(PNR) flow/repair.tcl)

# PICTURE
$(BUILD)/place.png: $(BUILD)/place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_splash -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1

# CHECKS
check-floorplan: $(BUILD)/place.def
	CHECK_DEF=$< CHECK_SETTINGS=flow/settings.tcl openroad -no_splash -exit scripts/check_floorplan.tcl

# The bad case must fail, and for the reasons it was built to show.
check-floorplan-selftest:
	@mkdir -p $(BUILD)/selftest
	@if CHECK_DEF=tests/cases/floorplan_bad/bad.def CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	        openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/selftest/check_floorplan.log 2>&1; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@for rule in $$(cat tests/cases/floorplan_bad/expected); do \
	    grep -q "FAIL $$rule" $(BUILD)/selftest/check_floorplan.log || { echo "not caught: $$rule"; exit 1; }; \
	done
	@echo "check_floorplan failed the bad case on: $$(cat tests/cases/floorplan_bad/expected | tr '\n' ' ')"

# The placed netlist, with its scan chains, against the RTL in functional mode.
equiv: $(BUILD)/place.v
	$(EQUIV) $(BUILD) $< $(RTL_FILES)

early: $(BUILD)/place.def
	signoff run signoff/$(DESIGN).toml --early $<

ci: check-floorplan-selftest check-floorplan early

clean:
	rm -rf $(BUILD)

FORCE:
