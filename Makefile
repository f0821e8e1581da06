DESIGN := rxc
TOP := rxc_top
BUILD ?= build/$(DESIGN)
MATCH_UNITS ?= 8
RTL_FILES ?= rtl/rxc_pkg.sv $(filter-out rtl/rxc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= constraints/flow.sdc
FLOW_SETTINGS ?=
FLOW_PINS ?=
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_DIR ?= /opt/signoff
MACROS := fakeram7_64x256 fakeram_256x128 fakeram7_256x32

include tools/tools.mk

export FLOW_HOME SIGNOFF_DIR TOP MATCH_UNITS MACROS RTL_FILES FLOW_SETTINGS FLOW_PINS
export BUILD_DIR := $(BUILD)
export NETLIST := $(BUILD)/synth.v
export SDC_FILE := $(FLOW_SDC)

.PHONY: all synth floorplan scan place image check-floorplan check-floorplan-selftest equiv early bench ci clean FORCE
.PHONY: cts route gds image-final final signoff
all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan_swap.odb
place: $(BUILD)/place.def
image: $(BUILD)/place.png
cts: $(BUILD)/cts.odb
route: $(BUILD)/final.def
gds: $(BUILD)/final.gds
image-final: $(BUILD)/final.png
final: gds image-final

# STAMPS
# A stage is redone when the content of its inputs changes. Each stamp holds
# the checksums of a stage's files and the words of its command line, and is
# written only when these differ from the last run.
$(BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); echo '$(WORDS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run one stage, keep its log, and record its wall time. A third argument
# names another build folder.
define run_stage
	@mkdir -p $(or $(3),$(BUILD))/logs $(or $(3),$(BUILD))/reports
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if $(2) > $(or $(3),$(BUILD))/logs/$(1).log 2>&1; then \
	    echo "$(1) $$(( $$(date +%s) - start )) s" > $(or $(3),$(BUILD))/reports/$(1)_runtime.rpt; \
	else \
	    tail -20 $(or $(3),$(BUILD))/logs/$(1).log; echo "$(1) failed, see $(or $(3),$(BUILD))/logs/$(1).log"; exit 1; \
	fi
endef

# SYNTHESIS
INPUTS_synth = $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl
WORDS_synth = $(SYNTH) $(SYNTH_VERSION) top=$(TOP) match_units=$(MATCH_UNITS) macros=$(MACROS)
$(BUILD)/synth.v: $(BUILD)/stamps/synth.sum
	$(call run_stage,synth,$(SYNTH))

# FLOORPLAN
INPUTS_floorplan = $(BUILD)/synth.v flow/settings.tcl $(FLOW_SETTINGS) $(FLOW_PINS) flow/floorplan.tcl flow/pdn.tcl
WORDS_floorplan = $(PNR) $(PNR_VERSION)
$(BUILD)/stamps/floorplan.sum: $(BUILD)/synth.v
$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan.sum
	$(call run_stage,floorplan,$(PNR) flow/floorplan.tcl)

# SCAN FLOPS
INPUTS_scan_swap = $(BUILD)/floorplan.odb flow/settings.tcl $(FLOW_SETTINGS) flow/scan_swap.tcl
WORDS_scan_swap = $(WORDS_floorplan)
$(BUILD)/stamps/scan_swap.sum: $(BUILD)/floorplan.odb
$(BUILD)/scan_swap.odb: $(BUILD)/stamps/scan_swap.sum
	$(call run_stage,scan_swap,$(PNR) flow/scan_swap.tcl)

# GLOBAL PLACEMENT
INPUTS_place = $(BUILD)/scan_swap.odb $(FLOW_SDC) flow/settings.tcl $(FLOW_SETTINGS) flow/place.tcl
WORDS_place = $(WORDS_floorplan)
$(BUILD)/stamps/place.sum: $(BUILD)/scan_swap.odb
$(BUILD)/place_global.odb: $(BUILD)/stamps/place.sum
	$(call run_stage,place,$(PNR) flow/place.tcl)

# SCAN CHAINS
INPUTS_scan_stitch = $(BUILD)/place_global.odb flow/settings.tcl $(FLOW_SETTINGS) flow/scan_stitch.tcl
WORDS_scan_stitch = $(WORDS_floorplan)
$(BUILD)/stamps/scan_stitch.sum: $(BUILD)/place_global.odb
$(BUILD)/scan_stitch.odb: $(BUILD)/stamps/scan_stitch.sum
	$(call run_stage,scan_stitch,$(PNR) flow/scan_stitch.tcl)

# LEGALIZE AND REPAIR
INPUTS_repair = $(BUILD)/scan_stitch.odb $(FLOW_SDC) flow/settings.tcl $(FLOW_SETTINGS) flow/repair.tcl
WORDS_repair = $(WORDS_floorplan)
$(BUILD)/stamps/repair.sum: $(BUILD)/scan_stitch.odb
$(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.v &: $(BUILD)/stamps/repair.sum
	$(call run_stage,repair,$(PNR) flow/repair.tcl)

# SPARE GROUPS
# A design that has its spare cells from the start places them here, before
# the clock tree, and CTS_START names the result.
INPUTS_spares = $(BUILD)/place.odb $(FLOW_SDC) flow/settings.tcl $(FLOW_SETTINGS) flow/spares.tcl eco/spare_cells/groups.tcl
WORDS_spares = $(WORDS_floorplan)
$(BUILD)/stamps/spares.sum: $(BUILD)/place.odb
$(BUILD)/spares.odb $(BUILD)/spares.def &: $(BUILD)/stamps/spares.sum
	$(call run_stage,spares,$(PNR) flow/spares.tcl)

# CLOCK TREE, TIMING AND HOLD REPAIR
CTS_START ?= $(BUILD)/place.odb
export CTS_START
INPUTS_cts = $(CTS_START) $(FLOW_SDC) flow/settings.tcl $(FLOW_SETTINGS) flow/timing_reports.tcl flow/cts.tcl $(wildcard $(FLOW_HOOKS)/cts.tcl)
WORDS_cts = $(WORDS_floorplan)
$(BUILD)/stamps/cts.sum: $(CTS_START)
$(BUILD)/cts.odb $(BUILD)/cts.def &: $(BUILD)/stamps/cts.sum
	$(call run_stage,cts,$(PNR) flow/cts.tcl)

# ROUTING AND FILL
INPUTS_route = $(BUILD)/cts.odb $(FLOW_SDC) flow/settings.tcl $(FLOW_SETTINGS) flow/timing_reports.tcl flow/route.tcl $(wildcard $(FLOW_HOOKS)/route*.tcl)
WORDS_route = $(WORDS_floorplan)
$(BUILD)/stamps/route.sum: $(BUILD)/cts.odb
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef &: $(BUILD)/stamps/route.sum
	$(call run_stage,route,$(PNR) flow/route.tcl)

# GDS
# KLayout streams the routed DEF with the kit's cell layouts, as instances.
INPUTS_gds = $(BUILD)/final.def flow/gds.py
WORDS_gds = $(shell klayout -v 2>/dev/null)
$(BUILD)/stamps/gds.sum: $(BUILD)/final.def
$(BUILD)/final.gds: $(BUILD)/stamps/gds.sum
	$(call run_stage,gds,klayout -zz -rd routed_def=$(BUILD)/final.def -rd stream=$@ -rd top=$(TOP) -r flow/gds.py)

# PICTURES
$(BUILD)/place.png: $(BUILD)/place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_splash -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1

# The routed picture shows cells coloured by unit, the SRAMs by name, the
# blockages and the pins, without wires. It is drawn from the DEF alone.
$(BUILD)/final.png: $(BUILD)/final.def flow/image_final.py
	@mkdir -p $(BUILD)/logs
	klayout -zz -rd routed_def=$< -rd image=$@ -r flow/image_final.py > $(BUILD)/logs/image_final.log 2>&1

# HAND-OFF VIEWS
# The block as the level above takes it, all from the routed layout. The
# abstract and the two timing models are committed in views/, and sign-off
# compares them with the ones built here.
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc) \
    $(VIEWS)/hold_buffers.rpt

.PHONY: views check-views check-views-selftest
views: $(VIEW_FILES)

$(VIEWS)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).lef: $(BUILD)/final.odb flow/settings.tcl flow/abstract.tcl
	@mkdir -p $(@D)
	$(call run_stage,views_lef,VIEW_OUTPUT=$@ $(PNR_CHECK) flow/abstract.tcl)

# Each mode's SDC names the reference pins of this layout in place of the
# helper that finds them.
VIEW_SDC_DIR ?= constraints
$(VIEWS)/$(TOP)_%.sdc: $(VIEW_SDC_DIR)/%.sdc $(BUILD)/final.odb $(BUILD)/final.spef flow/settings.tcl flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(call run_stage,views_sdc_$*,VIEW_SDC=$< VIEW_OUTPUT=$@ $(PNR_CHECK) flow/handoff_sdc.tcl)

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_func.sdc $(BUILD)/final.odb $(BUILD)/final.spef flow/settings.tcl flow/timing_model.tcl
	@mkdir -p $(@D)
	$(call run_stage,views_model_$*,VIEW_CORNER=$* VIEW_SDC=$< VIEW_OUTPUT=$@ $(PNR_CHECK) flow/timing_model.tcl)

$(VIEWS)/$(TOP).v: $(BUILD)/final.v
	@mkdir -p $(@D)
	{ echo '// Generated by make views: routed netlist of $(TOP), fillers left out.'; cat $<; } > $@.new
	mv $@.new $@

$(VIEWS)/$(TOP).spef: $(BUILD)/final.spef
	@mkdir -p $(@D)
	{ echo '// Generated by make views: parasitics of $(TOP) extracted from the routed layout.'; cat $<; } > $@.new
	mv $@.new $@

$(VIEWS)/hold_buffers.rpt: $(BUILD)/final.odb scripts/hold_buffers.tcl
	$(call run_check,hold_buffers,CHECK_DB=$< HOLD_DETAIL=$(BUILD)/reports/hold_buffers_detail.rpt $(PNR_CHECK) scripts/hold_buffers.tcl)
	@mkdir -p $(@D)
	cp $(BUILD)/reports/hold_buffers.rpt $@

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

# LAYOUT CHECKS
# Each reads the latest database after the clock tree, or the one named by
# CHECK_DB. The clock report is made at SS unless CHECK_CORNER gives TT or
# FF, on the parasitics of CHECK_SPEF where one is given.
CHECK_DB ?= $(firstword $(wildcard $(BUILD)/final.odb $(BUILD)/route.odb) $(BUILD)/cts.odb)
CHECK_CORNER ?= SS
CHECK_SPEF ?=

.PHONY: clock-report vt-report hold-report scan-sim xcheck selftest
.PHONY: clock-report-selftest vt-report-selftest hold-report-selftest scan-sim-selftest xcheck-selftest

# Run a check script, which writes its own report, keep its log, and pass
# on its exit status. A third argument names another build folder.
define run_check
	@mkdir -p $(or $(3),$(BUILD))/logs $(or $(3),$(BUILD))/reports
	@rm -f $(or $(3),$(BUILD))/reports/$(1).rpt
	@CHECK_REPORT=$(or $(3),$(BUILD))/reports/$(1).rpt $(2) > $(or $(3),$(BUILD))/logs/$(1).log 2>&1; status=$$?; \
	if [ -f $(or $(3),$(BUILD))/reports/$(1).rpt ]; then cat $(or $(3),$(BUILD))/reports/$(1).rpt; fi; \
	if [ $$status -ne 0 ]; then echo "$(1) failed, see $(or $(3),$(BUILD))/logs/$(1).log"; fi; \
	exit $$status
endef

clock-report: $(CHECK_DB)
	$(call run_check,clock_report_$(CHECK_CORNER),CHECK_DB=$< CHECK_CORNER=$(CHECK_CORNER) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(VIEW_SDC_DIR)/func.sdc $(PNR_CHECK) scripts/clock_report.tcl)

vt-report: $(CHECK_DB)
	$(call run_check,vt_report,CHECK_DB=$< $(PNR_CHECK) scripts/vt_report.tcl)

hold-report: $(CHECK_DB)
	$(call run_check,hold_buffers,CHECK_DB=$< HOLD_DETAIL=$(BUILD)/reports/hold_buffers_detail.rpt $(PNR_CHECK) scripts/hold_buffers.tcl)

# Each timing model against timing of the routed layout at its own corner.
VIEW_CHECK = CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/final.spef CHECK_SDC=$(VIEW_SDC_DIR)/func.sdc $(PNR_CHECK) scripts/check_views.tcl

check-views: $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib
	$(call run_check,check_views_SS,CHECK_CORNER=SS CHECK_LIBERTY=$(VIEWS)/$(TOP)_ss.lib $(VIEW_CHECK))
	$(call run_check,check_views_FF,CHECK_CORNER=FF CHECK_LIBERTY=$(VIEWS)/$(TOP)_ff.lib $(VIEW_CHECK))

# SIMULATION CHECKS
# The scan shift runs on the routed netlist once there is one, else on the
# placed one. The four-state check runs on the RTL unless XCHECK_NETLIST
# names a netlist.
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/place.v)
# The chain report that goes with SCAN_NETLIST.
SCAN_REPORT ?= $(BUILD)/reports/scan_chains.rpt
XCHECK_NETLIST ?=
XCHECK_TB ?= tb/rxc_xcheck_tb.sv
XCHECK_ARGS ?=
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MODELS := $(sort $(wildcard sim/*.sv))
CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) \
    $(CELL_DIR)/empty.v

# The kit has simulation models of its RVT cells only. The three Vt share
# their function, so a netlist is simulated as a copy with RVT cell names.
rvt_copy = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)

# Run a simulation, keep its log, show the testbench's lines, and pass on the
# exit status. A run that ends without its PASS line has failed. A third
# argument names another build folder.
define run_sim
	@mkdir -p $(or $(3),$(BUILD))/logs $(or $(3),$(BUILD))/reports
	@$(2) > $(or $(3),$(BUILD))/logs/$(1).log 2>&1; status=$$?; \
	grep -E '^(chain |FAIL |scan shift:|xcheck:|timer reset state:)' $(or $(3),$(BUILD))/logs/$(1).log > $(or $(3),$(BUILD))/reports/$(1).rpt; \
	cat $(or $(3),$(BUILD))/reports/$(1).rpt; \
	grep -qE ', PASS$$' $(or $(3),$(BUILD))/reports/$(1).rpt || status=1; \
	if [ $$status -ne 0 ]; then echo "$(1) failed, see $(or $(3),$(BUILD))/logs/$(1).log"; fi; \
	exit $$status
endef

scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(BUILD)/checks
	@$(call rvt_copy,$<,$(BUILD)/checks/scan_netlist.v)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(BUILD)/checks/scan_netlist.v tb/rxc_scan_tb.sv > $(BUILD)/checks/scan_sim.f
	$(call run_sim,scan_sim,$(call simulate_netlist,$(BUILD)/checks/scan_sim.f,rxc_scan_tb) +chain_report=$(BUILD)/reports/scan_chains.rpt)

xcheck: $(XCHECK_NETLIST)
	@mkdir -p $(BUILD)/checks
ifeq ($(XCHECK_NETLIST),)
	@printf '%s\n' $(DESIGN_FILES) $(SRAM_MODELS) $(CELL_MODELS) tb/rxc_xcheck_tb.sv > $(BUILD)/checks/xcheck.f
	$(call run_sim,xcheck,$(call simulate,$(BUILD)/checks/xcheck.f,rxc_xcheck_tb))
else
	@$(call rvt_copy,$<,$(BUILD)/checks/xcheck_netlist.v)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(BUILD)/checks/xcheck_netlist.v $(XCHECK_TB) > $(BUILD)/checks/xcheck.f
	$(call run_sim,xcheck,$(call simulate_netlist,$(BUILD)/checks/xcheck.f,rxc_xcheck_tb) $(XCHECK_ARGS))
endif

# SELF TESTS
# A check run on its bad case in tests/cases must fail, and print every line
# that the case lists in its expected file.
define expect_failure
	@mkdir -p $(BUILD)/selftest
	@if $(2) > $(BUILD)/selftest/$(1).log 2>&1; then \
	    echo "$(1): the check passed its bad case, see $(BUILD)/selftest/$(1).log"; exit 1; \
	fi
	@while read -r line; do \
	    grep -qE -- "$$line" $(BUILD)/selftest/$(1).log || { echo "$(1): not reported: $$line"; exit 1; }; \
	done < tests/cases/$(1)/expected
	@echo "$(1): failed as expected"
endef

clock-report-selftest:
	$(call expect_failure,clock_skew,CHECK_DB=tests/cases/clock_skew/bad.def CHECK_SDC=tests/cases/clock_skew/clocks.sdc $(PNR_CHECK) scripts/clock_report.tcl)

vt-report-selftest:
	$(call expect_failure,slvt_share,CHECK_DB=tests/cases/slvt_share/bad.def $(PNR_CHECK) scripts/vt_report.tcl)

hold-report-selftest:
	$(call expect_failure,hold_share,CHECK_DB=tests/cases/hold_share/bad.def $(PNR_CHECK) scripts/hold_buffers.tcl)

# Chain 5 is cut in front of its 400th flop.
scan-sim-selftest: $(SCAN_NETLIST)
	@mkdir -p $(BUILD)/selftest
	@tclsh tests/cases/scan_cut/cut_chain.tcl $< $(BUILD)/selftest/scan_cut.v 5 400
	@$(call rvt_copy,$(BUILD)/selftest/scan_cut.v,$(BUILD)/selftest/scan_cut_rvt.v)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(BUILD)/selftest/scan_cut_rvt.v tb/rxc_scan_tb.sv > $(BUILD)/selftest/scan_cut.f
	$(call expect_failure,scan_cut,$(call simulate_netlist,$(BUILD)/selftest/scan_cut.f,rxc_scan_tb) +chain_report=$(SCAN_REPORT))

xcheck-selftest:
	@rm -rf $(BUILD)/selftest/xcheck_reset
	@mkdir -p $(BUILD)/selftest/xcheck_reset
	@cp --parents $(DESIGN_FILES) $(BUILD)/selftest/xcheck_reset/
	@patch -s -d $(BUILD)/selftest/xcheck_reset -p0 < tests/cases/xcheck_reset/no_tdest_reset.patch
	@printf '%s\n' $(addprefix $(BUILD)/selftest/xcheck_reset/,$(DESIGN_FILES)) $(SRAM_MODELS) $(CELL_MODELS) tb/rxc_xcheck_tb.sv \
	    > $(BUILD)/selftest/xcheck_reset.f
	$(call expect_failure,xcheck_reset,$(call simulate,$(BUILD)/selftest/xcheck_reset.f,rxc_xcheck_tb))

# The SS model against FF timing of the same layout. It needs the routed
# layout, which CI does not build, so sign-off runs it and selftest does not.
check-views-selftest: $(VIEWS)/$(TOP)_ss.lib
	$(call expect_failure,views_corner,CHECK_CORNER=FF CHECK_LIBERTY=$< $(VIEW_CHECK))

selftest: check-floorplan-selftest clock-report-selftest vt-report-selftest hold-report-selftest scan-sim-selftest xcheck-selftest spare-check-selftest \
    spare-access-selftest derive-sdc-selftest

# The placed netlist, with its scan chains, against the RTL in functional mode.
equiv: $(BUILD)/place.v
	$(EQUIV) $(BUILD) $< $(RTL_FILES)

early: $(BUILD)/place.def
	signoff run signoff/$(DESIGN).toml --early $<

# A whole sign-off run takes most of the machine: run one at a time. The
# committed views are compared with those built here.
# OWN CHECKS ON THE ROUTED LAYOUT
# What the sign-off command does not measure, on the layout that it judges:
# skew, insertion and the hclk boundary at SS, TT and FF on the final
# parasitics, the Vt share and utilization, the hold buffers by class, the
# scan shift and the four-state check of the routed netlist, and the
# floorplan and scan check of the placed design.
.PHONY: own-checks
own-checks: final
	$(MAKE) clock-report CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/final.spef CHECK_CORNER=SS
	$(MAKE) clock-report CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/final.spef CHECK_CORNER=TT
	$(MAKE) clock-report CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/final.spef CHECK_CORNER=FF
	$(MAKE) vt-report hold-report CHECK_DB=$(BUILD)/final.odb
	$(MAKE) scan-sim SCAN_NETLIST=$(BUILD)/final.v
	$(MAKE) xcheck XCHECK_NETLIST=$(BUILD)/final.v
	$(MAKE) check-floorplan

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
# The layouts are built first, the grade's beside the ECO chain, each run
# on its pinned thread count. The sign-offs then run one at a time.
.PHONY: layouts
layouts:
	$(MAKE) -j 2 final eco-final spare-final pause-final grade-final

signoff: layouts final views check-views check-views-selftest own-checks
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS)
	$(MAKE) eco-signoff
	$(MAKE) spare-signoff
	$(MAKE) pause-signoff
	$(MAKE) grade-signoff

# RTL and testbench checks of sign-off: design description, every bench run,
# coverage and the mutants.
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

# The flow through placement fails on an unconstrained endpoint, an SDC line
# that matches nothing, an illegal macro or an unconnected supply.
# With release 2.0's flow, proof, early check and floorplan check CI ran past
# 20 minutes (1,456 s beside a sign-off), so these now stand in for release
# 1.0's, whose flow make signoff still runs whole. The scan cut of the
# self-tests takes the grade's placed netlist for the same reason.
.PHONY: ci-selftest
ci-selftest: check-floorplan-selftest clock-report-selftest vt-report-selftest hold-report-selftest xcheck-selftest \
    spare-check-selftest spare-access-selftest derive-sdc-selftest grade-place
	$(MAKE) scan-sim-selftest SCAN_NETLIST=$(GRADE_BUILD)/place.v SCAN_REPORT=$(GRADE_BUILD)/reports/scan_chains.rpt

ci: grade-place grade-equiv grade-early grade-check-floorplan ci-selftest xcheck bench eco-bench pause-bench grade-bench \
    grade-timer-bench grade-timer-bench-selftest

# ECO: PER-PORT DEFAULT PRIORITY
# Release 1.0's sources and scripts stay as they are, and the stages above
# still rebuild its routed database. The change is a set of patches in
# eco/port_prio that make applies, in name order, to a copy of the sources in
# build/port_prio/src, from the project's root (patch -p1). The ECO stages
# then start from release 1.0's routed database.
ECO := port_prio
ECO_DIR := eco/$(ECO)
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_COPIED := design.json $(DESIGN_FILES) $(SRAM_MODELS) $(wildcard model/*.sv) $(wildcard tb/*.sv) doc/interface.rst doc/plan.rst
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_CONFIG := signoff/rxc_$(ECO).toml
ECO_VIEWS := $(ECO_BUILD)/views
ECO_SCAN_REPORT := $(ECO_BUILD)/reports/scan_chains.rpt

.PHONY: eco eco-src eco-synth eco-registers eco-edit eco-route eco-final eco-bench eco-views eco-check-views eco-own-checks eco-signoff
eco: eco-final
eco-src: $(ECO_SRC)/.patched
eco-synth: $(ECO_BUILD)/synth.v
eco-registers: $(ECO_BUILD)/eco_registers.txt
eco-edit: $(ECO_BUILD)/eco_repair.odb
eco-route: $(ECO_BUILD)/final.def
eco-final: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.png

INPUTS_eco_src = $(ECO_COPIED) $(ECO_PATCHES)
WORDS_eco_src = $(ECO_PATCHES)
$(ECO_SRC)/.patched: $(BUILD)/stamps/eco_src.sum
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# The patched copy is synthesized by the release's script and constraints.
INPUTS_eco_synth = $(ECO_SRC)/.patched $(ECO_RTL) $(FLOW_SDC) tools/synth.tcl
WORDS_eco_synth = $(WORDS_synth)
$(BUILD)/stamps/eco_synth.sum: $(ECO_SRC)/.patched
$(ECO_BUILD)/synth.v: $(BUILD)/stamps/eco_synth.sum
	$(call run_stage,synth,env RTL_FILES="$(ECO_RTL)" NETLIST=$@ BUILD_DIR=$(ECO_BUILD) $(SYNTH),$(ECO_BUILD))

# Registers that the change adds or whose next state it changes, found by
# equivalence of the new synthesized netlist with release 1.0's.
INPUTS_eco_registers = $(ECO_BUILD)/synth.v $(BUILD)/synth.v tools/eco_registers.sh tools/eco_cut.py
WORDS_eco_registers = $(EQUIV_VERSION)
$(BUILD)/stamps/eco_registers.sum: $(ECO_BUILD)/synth.v $(BUILD)/synth.v
$(ECO_BUILD)/eco_registers.txt: $(BUILD)/stamps/eco_registers.sum
	$(call run_stage,eco_registers,$(ECO_REGISTERS) $(ECO_BUILD)/synth.v $(BUILD)/synth.v $@,$(ECO_BUILD))

# The changed cones go into release 1.0's routed database, the new cells are
# placed and routed globally, and hold and setup are repaired where the
# change needs it.
ECO_ENV = ECO_BUILD=$(ECO_BUILD) ECO_NETLIST=$(ECO_BUILD)/synth.v ECO_REGISTERS=$(ECO_BUILD)/eco_registers.txt
INPUTS_eco_edit = $(BUILD)/final.odb $(ECO_BUILD)/synth.v $(ECO_BUILD)/eco_registers.txt $(FLOW_SDC) flow/settings.tcl flow/timing_reports.tcl $(ECO_DIR)/netlist.tcl $(ECO_DIR)/edit.tcl
WORDS_eco_edit = $(WORDS_floorplan)
$(BUILD)/stamps/eco_edit.sum: $(BUILD)/final.odb $(ECO_BUILD)/synth.v $(ECO_BUILD)/eco_registers.txt
$(ECO_BUILD)/eco_import.odb $(ECO_BUILD)/eco_place.odb $(ECO_BUILD)/eco_repair.odb &: $(BUILD)/stamps/eco_edit.sum
	$(call run_stage,eco_edit,$(ECO_ENV) $(PNR) $(ECO_DIR)/edit.tcl,$(ECO_BUILD))

INPUTS_eco_route = $(ECO_BUILD)/eco_repair.odb $(FLOW_SDC) flow/settings.tcl flow/timing_reports.tcl $(ECO_DIR)/route.tcl $(wildcard $(FLOW_HOOKS)/route.tcl)
WORDS_eco_route = $(WORDS_floorplan)
$(BUILD)/stamps/eco_route.sum: $(ECO_BUILD)/eco_repair.odb
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef &: $(BUILD)/stamps/eco_route.sum
	$(call run_stage,eco_route,$(ECO_ENV) $(PNR) $(ECO_DIR)/route.tcl,$(ECO_BUILD))

INPUTS_eco_gds = $(ECO_BUILD)/final.def flow/gds.py
WORDS_eco_gds = $(WORDS_gds)
$(BUILD)/stamps/eco_gds.sum: $(ECO_BUILD)/final.def
$(ECO_BUILD)/final.gds: $(BUILD)/stamps/eco_gds.sum
	$(call run_stage,gds,klayout -zz -rd routed_def=$(ECO_BUILD)/final.def -rd stream=$@ -rd top=$(TOP) -r flow/gds.py,$(ECO_BUILD))

# The picture marks the cells that release 1.0's layout lacks, fillers aside.
$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.def $(BUILD)/final.def flow/image_final.py
	@mkdir -p $(ECO_BUILD)/logs
	@awk '/^COMPONENTS/{on=1; next} /^END COMPONENTS/{on=0} on && $$1 == "-" && $$3 !~ /^FILLER/ {gsub(/\\/, "", $$2); print $$2}' $(BUILD)/final.def | sort > $(ECO_BUILD)/start_cells.txt
	@awk '/^COMPONENTS/{on=1; next} /^END COMPONENTS/{on=0} on && $$1 == "-" && $$3 !~ /^FILLER/ {gsub(/\\/, "", $$2); print $$2}' $(ECO_BUILD)/final.def | sort > $(ECO_BUILD)/eco_cells.txt
	@comm -13 $(ECO_BUILD)/start_cells.txt $(ECO_BUILD)/eco_cells.txt > $(ECO_BUILD)/new_cells.txt
	klayout -zz -rd routed_def=$< -rd image=$@ -rd marked=$(ECO_BUILD)/new_cells.txt -r flow/image_final.py > $(ECO_BUILD)/logs/image_final.log 2>&1

# ECO HAND-OFF VIEWS
# As release 1.0's, from the ECO layout. The abstract and the two timing
# models are committed in eco/port_prio/views.
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/$(TOP),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc) \
    $(ECO_VIEWS)/hold_buffers.rpt
eco-views: $(ECO_VIEW_FILES)

$(ECO_VIEWS)/$(TOP).gds: $(ECO_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/$(TOP).lef: $(ECO_BUILD)/final.odb flow/settings.tcl flow/abstract.tcl
	@mkdir -p $(@D)
	$(call run_stage,views_lef,BUILD_DIR=$(ECO_BUILD) VIEW_OUTPUT=$@ $(PNR_CHECK) flow/abstract.tcl,$(ECO_BUILD))

$(ECO_VIEWS)/$(TOP)_%.sdc: constraints/%.sdc $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef flow/settings.tcl flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(call run_stage,views_sdc_$*,BUILD_DIR=$(ECO_BUILD) VIEW_SDC=$< VIEW_OUTPUT=$@ $(PNR_CHECK) flow/handoff_sdc.tcl,$(ECO_BUILD))

$(ECO_VIEWS)/$(TOP)_%.lib: $(ECO_VIEWS)/$(TOP)_func.sdc $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef flow/settings.tcl flow/timing_model.tcl
	@mkdir -p $(@D)
	$(call run_stage,views_model_$*,BUILD_DIR=$(ECO_BUILD) VIEW_CORNER=$* VIEW_SDC=$< VIEW_OUTPUT=$@ $(PNR_CHECK) flow/timing_model.tcl,$(ECO_BUILD))

$(ECO_VIEWS)/$(TOP).v: $(ECO_BUILD)/final.v
	@mkdir -p $(@D)
	{ echo '// Generated by make eco-views: routed netlist of $(TOP) after the per-port priority ECO, fillers left out.'; cat $<; } > $@.new
	mv $@.new $@

$(ECO_VIEWS)/$(TOP).spef: $(ECO_BUILD)/final.spef
	@mkdir -p $(@D)
	{ echo '// Generated by make eco-views: parasitics of $(TOP) extracted from the ECO layout.'; cat $<; } > $@.new
	mv $@.new $@

$(ECO_VIEWS)/hold_buffers.rpt: $(ECO_BUILD)/final.odb scripts/hold_buffers.tcl
	$(call run_check,hold_buffers,CHECK_DB=$< HOLD_DETAIL=$(ECO_BUILD)/reports/hold_buffers_detail.rpt $(PNR_CHECK) scripts/hold_buffers.tcl,$(ECO_BUILD))
	@mkdir -p $(@D)
	cp $(ECO_BUILD)/reports/hold_buffers.rpt $@

ECO_VIEW_CHECK = CHECK_DB=$(ECO_BUILD)/final.odb CHECK_SPEF=$(ECO_BUILD)/final.spef $(PNR_CHECK) scripts/check_views.tcl
eco-check-views: $(ECO_VIEWS)/$(TOP)_ss.lib $(ECO_VIEWS)/$(TOP)_ff.lib
	$(call run_check,check_views_SS,CHECK_CORNER=SS CHECK_LIBERTY=$(ECO_VIEWS)/$(TOP)_ss.lib $(ECO_VIEW_CHECK),$(ECO_BUILD))
	$(call run_check,check_views_FF,CHECK_CORNER=FF CHECK_LIBERTY=$(ECO_VIEWS)/$(TOP)_ff.lib $(ECO_VIEW_CHECK),$(ECO_BUILD))
	@mkdir -p $(ECO_BUILD)/selftest
	@if CHECK_CORNER=FF CHECK_LIBERTY=$(ECO_VIEWS)/$(TOP)_ss.lib $(ECO_VIEW_CHECK) > $(ECO_BUILD)/selftest/views_corner.log 2>&1; then \
	    echo "views_corner: the SS model passed against FF timing of the ECO layout"; exit 1; \
	fi
	@echo "views_corner: the SS model fails against FF timing of the ECO layout, as expected"

# OWN CHECKS ON THE ECO LAYOUT
# The same scripts as on release 1.0's layout. The scan shift reads the
# chain report that the ECO writes, and the four-state check runs the
# patched copy's testbench.
eco-own-checks: eco-final
	$(call run_check,clock_report_SS,CHECK_DB=$(ECO_BUILD)/final.odb CHECK_SPEF=$(ECO_BUILD)/final.spef CHECK_CORNER=SS $(PNR_CHECK) scripts/clock_report.tcl,$(ECO_BUILD))
	$(call run_check,clock_report_TT,CHECK_DB=$(ECO_BUILD)/final.odb CHECK_SPEF=$(ECO_BUILD)/final.spef CHECK_CORNER=TT $(PNR_CHECK) scripts/clock_report.tcl,$(ECO_BUILD))
	$(call run_check,clock_report_FF,CHECK_DB=$(ECO_BUILD)/final.odb CHECK_SPEF=$(ECO_BUILD)/final.spef CHECK_CORNER=FF $(PNR_CHECK) scripts/clock_report.tcl,$(ECO_BUILD))
	$(call run_check,vt_report,CHECK_DB=$(ECO_BUILD)/final.odb $(PNR_CHECK) scripts/vt_report.tcl,$(ECO_BUILD))
	$(call run_check,hold_buffers,CHECK_DB=$(ECO_BUILD)/final.odb HOLD_DETAIL=$(ECO_BUILD)/reports/hold_buffers_detail.rpt $(PNR_CHECK) scripts/hold_buffers.tcl,$(ECO_BUILD))
	@mkdir -p $(ECO_BUILD)/checks
	@$(call rvt_copy,$(ECO_BUILD)/final.v,$(ECO_BUILD)/checks/scan_netlist.v)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(ECO_BUILD)/checks/scan_netlist.v tb/rxc_scan_tb.sv > $(ECO_BUILD)/checks/scan_sim.f
	$(call run_sim,scan_sim,$(call simulate_netlist,$(ECO_BUILD)/checks/scan_sim.f,rxc_scan_tb) +chain_report=$(ECO_SCAN_REPORT),$(ECO_BUILD))
	@$(call rvt_copy,$(ECO_BUILD)/final.v,$(ECO_BUILD)/checks/xcheck_netlist.v)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(ECO_BUILD)/checks/xcheck_netlist.v $(ECO_SRC)/tb/rxc_xcheck_tb.sv > $(ECO_BUILD)/checks/xcheck.f
	$(call run_sim,xcheck,$(call simulate_netlist,$(ECO_BUILD)/checks/xcheck.f,rxc_xcheck_tb),$(ECO_BUILD))
	CHECK_DEF=$(ECO_BUILD)/final.def CHECK_SETTINGS=flow/settings.tcl openroad -no_splash -exit scripts/check_floorplan.tcl

# RTL and testbench checks of the patched copy.
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_BUILD)/signoff_bench

eco-signoff: eco-final eco-views eco-check-views eco-own-checks
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS)

# SPARE CELLS
# Release 1.2 adds spare-cell groups to release 1.1's routed database, with
# no change to its function, cells, clock trees or scan chains. The function
# is release 1.1's, so its checks take the patched copy of the sources.
SPARE := spare_cells
SPARE_DIR := eco/$(SPARE)
SPARE_BUILD := build/$(SPARE)
SPARE_CONFIG := signoff/rxc_$(SPARE).toml
SPARE_VIEWS := $(SPARE_BUILD)/views

.PHONY: spares spare-edit spare-route spare-final spare-views spare-check-views spare-own-checks spare-check spare-check-selftest spare-signoff
spares: spare-final spare-views
spare-edit: $(SPARE_BUILD)/spare_tied.odb
spare-route: $(SPARE_BUILD)/final.def
spare-final: $(SPARE_BUILD)/final.gds $(SPARE_BUILD)/final.png

# The groups are planned over the free area, placed on free sites with every
# start cell locked, tied off and routed globally.
SPARE_ENV = START_BUILD=$(ECO_BUILD) SPARE_BUILD=$(SPARE_BUILD)
INPUTS_spare_edit = $(ECO_BUILD)/final.odb $(FLOW_SDC) flow/settings.tcl flow/timing_reports.tcl $(SPARE_DIR)/groups.tcl $(SPARE_DIR)/edit.tcl
WORDS_spare_edit = $(WORDS_floorplan)
$(BUILD)/stamps/spare_edit.sum: $(ECO_BUILD)/final.odb
$(SPARE_BUILD)/spare_place.odb $(SPARE_BUILD)/spare_tied.odb &: $(BUILD)/stamps/spare_edit.sum
	$(call run_stage,spare_edit,$(SPARE_ENV) $(PNR) $(SPARE_DIR)/edit.tcl,$(SPARE_BUILD))

INPUTS_spare_route = $(SPARE_BUILD)/spare_tied.odb $(FLOW_SDC) flow/settings.tcl flow/timing_reports.tcl $(SPARE_DIR)/route.tcl $(wildcard $(FLOW_HOOKS)/route.tcl)
WORDS_spare_route = $(WORDS_floorplan)
$(BUILD)/stamps/spare_route.sum: $(SPARE_BUILD)/spare_tied.odb
$(SPARE_BUILD)/final.odb $(SPARE_BUILD)/final.def $(SPARE_BUILD)/final.v $(SPARE_BUILD)/final.spef &: $(BUILD)/stamps/spare_route.sum
	$(call run_stage,spare_route,$(SPARE_ENV) $(PNR) $(SPARE_DIR)/route.tcl,$(SPARE_BUILD))

INPUTS_spare_gds = $(SPARE_BUILD)/final.def flow/gds.py
WORDS_spare_gds = $(WORDS_gds)
$(BUILD)/stamps/spare_gds.sum: $(SPARE_BUILD)/final.def
$(SPARE_BUILD)/final.gds: $(BUILD)/stamps/spare_gds.sum
	$(call run_stage,gds,klayout -zz -rd routed_def=$(SPARE_BUILD)/final.def -rd stream=$@ -rd top=$(TOP) -r flow/gds.py,$(SPARE_BUILD))

# The picture marks the spare cells.
$(SPARE_BUILD)/final.png: $(SPARE_BUILD)/final.def flow/image_final.py
	@mkdir -p $(SPARE_BUILD)/logs
	@awk '/^COMPONENTS/{on=1; next} /^END COMPONENTS/{on=0} on && $$1 == "-" && $$2 ~ /^spare_/ {print $$2}' $< > $(SPARE_BUILD)/spare_cells.txt
	klayout -zz -rd routed_def=$< -rd image=$@ -rd marked=$(SPARE_BUILD)/spare_cells.txt -rd marked_label="spare cell" -r flow/image_final.py > $(SPARE_BUILD)/logs/image_final.log 2>&1

# SPARE HAND-OFF VIEWS
# As release 1.1's, from the release 1.2 layout. The abstract and the two
# timing models are committed in eco/spare_cells/views.
SPARE_VIEW_FILES := $(addprefix $(SPARE_VIEWS)/$(TOP),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc) \
    $(SPARE_VIEWS)/hold_buffers.rpt
spare-views: $(SPARE_VIEW_FILES)

$(SPARE_VIEWS)/$(TOP).gds: $(SPARE_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(SPARE_VIEWS)/$(TOP).lef: $(SPARE_BUILD)/final.odb flow/settings.tcl flow/abstract.tcl
	@mkdir -p $(@D)
	$(call run_stage,views_lef,BUILD_DIR=$(SPARE_BUILD) VIEW_OUTPUT=$@ $(PNR_CHECK) flow/abstract.tcl,$(SPARE_BUILD))

$(SPARE_VIEWS)/$(TOP)_%.sdc: constraints/%.sdc $(SPARE_BUILD)/final.odb $(SPARE_BUILD)/final.spef flow/settings.tcl flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(call run_stage,views_sdc_$*,BUILD_DIR=$(SPARE_BUILD) VIEW_SDC=$< VIEW_OUTPUT=$@ $(PNR_CHECK) flow/handoff_sdc.tcl,$(SPARE_BUILD))

$(SPARE_VIEWS)/$(TOP)_%.lib: $(SPARE_VIEWS)/$(TOP)_func.sdc $(SPARE_BUILD)/final.odb $(SPARE_BUILD)/final.spef flow/settings.tcl flow/timing_model.tcl
	@mkdir -p $(@D)
	$(call run_stage,views_model_$*,BUILD_DIR=$(SPARE_BUILD) VIEW_CORNER=$* VIEW_SDC=$< VIEW_OUTPUT=$@ $(PNR_CHECK) flow/timing_model.tcl,$(SPARE_BUILD))

$(SPARE_VIEWS)/$(TOP).v: $(SPARE_BUILD)/final.v
	@mkdir -p $(@D)
	{ echo '// Generated by make spare-views: routed netlist of $(TOP) with the spare-cell groups, fillers left out.'; cat $<; } > $@.new
	mv $@.new $@

$(SPARE_VIEWS)/$(TOP).spef: $(SPARE_BUILD)/final.spef
	@mkdir -p $(@D)
	{ echo '// Generated by make spare-views: parasitics of $(TOP) extracted from the layout with the spare-cell groups.'; cat $<; } > $@.new
	mv $@.new $@

$(SPARE_VIEWS)/hold_buffers.rpt: $(SPARE_BUILD)/final.odb scripts/hold_buffers.tcl
	$(call run_check,hold_buffers,CHECK_DB=$< HOLD_DETAIL=$(SPARE_BUILD)/reports/hold_buffers_detail.rpt $(PNR_CHECK) scripts/hold_buffers.tcl,$(SPARE_BUILD))
	@mkdir -p $(@D)
	cp $(SPARE_BUILD)/reports/hold_buffers.rpt $@

SPARE_VIEW_CHECK = CHECK_DB=$(SPARE_BUILD)/final.odb CHECK_SPEF=$(SPARE_BUILD)/final.spef $(PNR_CHECK) scripts/check_views.tcl
spare-check-views: $(SPARE_VIEWS)/$(TOP)_ss.lib $(SPARE_VIEWS)/$(TOP)_ff.lib
	$(call run_check,check_views_SS,CHECK_CORNER=SS CHECK_LIBERTY=$(SPARE_VIEWS)/$(TOP)_ss.lib $(SPARE_VIEW_CHECK),$(SPARE_BUILD))
	$(call run_check,check_views_FF,CHECK_CORNER=FF CHECK_LIBERTY=$(SPARE_VIEWS)/$(TOP)_ff.lib $(SPARE_VIEW_CHECK),$(SPARE_BUILD))
	@mkdir -p $(SPARE_BUILD)/selftest
	@if CHECK_CORNER=FF CHECK_LIBERTY=$(SPARE_VIEWS)/$(TOP)_ss.lib $(SPARE_VIEW_CHECK) > $(SPARE_BUILD)/selftest/views_corner.log 2>&1; then \
	    echo "views_corner: the SS model passed against FF timing of the release 1.2 layout"; exit 1; \
	fi
	@echo "views_corner: the SS model fails against FF timing of the release 1.2 layout, as expected"

# SPARE CHECK
# Groups, cells by kind, area share, reach and tie-off, from the routed DEF.
SPARE_CHECK_DEF ?= $(SPARE_BUILD)/final.def
spare-check: $(SPARE_CHECK_DEF)
	$(call run_check,spare_check,SPARE_REACH=limit CHECK_DEF=$< CHECK_SETTINGS=flow/settings.tcl $(PNR_CHECK) scripts/check_spares.tcl,$(SPARE_BUILD))

# The first bad case, written by tests/cases/spare_reach/make_def.tcl, lacks
# a group. The second, from tests/cases/spare_used/make_def.tcl, has a used
# spare that drives nothing and one with an input on an undriven net.
spare-check-selftest:
	$(call expect_failure,spare_reach,SPARE_REACH=limit CHECK_DEF=tests/cases/spare_reach/bad.def CHECK_SETTINGS=flow/settings.tcl $(PNR_CHECK) scripts/check_spares.tcl)
	$(call expect_failure,spare_used,SPARE_REACH=report CHECK_DEF=tests/cases/spare_used/bad.def CHECK_SETTINGS=flow/settings.tcl $(PNR_CHECK) scripts/check_spares.tcl)

# The bad case, cut by tests/cases/spare_access/make_def.tcl from release
# 1.2's routed layout, holds g33, whose outputs tie wires cover.
.PHONY: spare-access-selftest
spare-access-selftest:
	$(call expect_failure,spare_access,CHECK_DEF=tests/cases/spare_access/bad.def $(PNR_CHECK) scripts/check_spare_access.tcl)

# OWN CHECKS ON THE RELEASE 1.2 LAYOUT
# The chains are release 1.1's, so the scan shift reads its chain report.
spare-own-checks: spare-final
	$(call run_check,clock_report_SS,CHECK_DB=$(SPARE_BUILD)/final.odb CHECK_SPEF=$(SPARE_BUILD)/final.spef CHECK_CORNER=SS $(PNR_CHECK) scripts/clock_report.tcl,$(SPARE_BUILD))
	$(call run_check,clock_report_TT,CHECK_DB=$(SPARE_BUILD)/final.odb CHECK_SPEF=$(SPARE_BUILD)/final.spef CHECK_CORNER=TT $(PNR_CHECK) scripts/clock_report.tcl,$(SPARE_BUILD))
	$(call run_check,clock_report_FF,CHECK_DB=$(SPARE_BUILD)/final.odb CHECK_SPEF=$(SPARE_BUILD)/final.spef CHECK_CORNER=FF $(PNR_CHECK) scripts/clock_report.tcl,$(SPARE_BUILD))
	$(call run_check,vt_report,CHECK_DB=$(SPARE_BUILD)/final.odb $(PNR_CHECK) scripts/vt_report.tcl,$(SPARE_BUILD))
	$(call run_check,hold_buffers,CHECK_DB=$(SPARE_BUILD)/final.odb HOLD_DETAIL=$(SPARE_BUILD)/reports/hold_buffers_detail.rpt $(PNR_CHECK) scripts/hold_buffers.tcl,$(SPARE_BUILD))
	@mkdir -p $(SPARE_BUILD)/checks
	@$(call rvt_copy,$(SPARE_BUILD)/final.v,$(SPARE_BUILD)/checks/scan_netlist.v)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(SPARE_BUILD)/checks/scan_netlist.v tb/rxc_scan_tb.sv > $(SPARE_BUILD)/checks/scan_sim.f
	$(call run_sim,scan_sim,$(call simulate_netlist,$(SPARE_BUILD)/checks/scan_sim.f,rxc_scan_tb) +chain_report=$(ECO_SCAN_REPORT),$(SPARE_BUILD))
	@$(call rvt_copy,$(SPARE_BUILD)/final.v,$(SPARE_BUILD)/checks/xcheck_netlist.v)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(SPARE_BUILD)/checks/xcheck_netlist.v $(ECO_SRC)/tb/rxc_xcheck_tb.sv > $(SPARE_BUILD)/checks/xcheck.f
	$(call run_sim,xcheck,$(call simulate_netlist,$(SPARE_BUILD)/checks/xcheck.f,rxc_xcheck_tb),$(SPARE_BUILD))
	CHECK_DEF=$(SPARE_BUILD)/final.def CHECK_SETTINGS=flow/settings.tcl openroad -no_splash -exit scripts/check_floorplan.tcl
	$(MAKE) spare-check

spare-signoff: spare-final spare-views spare-check-views spare-own-checks
	signoff run $(SPARE_CONFIG) $(SIGNOFF_FLAGS)

# METAL-ONLY FIX: PAUSE ON A DISABLED PORT
# Release 1.3 changes the function on release 1.2's routed database by
# rewiring spare cells, with no cell added, removed, moved or resized. Its
# patches in eco/pause_disable apply after release 1.1's, to a copy of the
# sources in build/pause_disable/src.
PAUSE := pause_disable
PAUSE_DIR := eco/$(PAUSE)
PAUSE_BUILD := build/$(PAUSE)
PAUSE_SRC := $(PAUSE_BUILD)/src
PAUSE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard $(PAUSE_DIR)/*.patch))
PAUSE_RTL := $(addprefix $(PAUSE_SRC)/,$(RTL_FILES))
PAUSE_CONFIG := signoff/rxc_$(PAUSE).toml
PAUSE_VIEWS := $(PAUSE_BUILD)/views

.PHONY: pause pause-src pause-synth pause-registers pause-bench
pause-src: $(PAUSE_SRC)/.patched
pause-synth: $(PAUSE_BUILD)/synth.v
pause-registers: $(PAUSE_BUILD)/eco_registers.txt

INPUTS_pause_src = $(ECO_COPIED) $(PAUSE_PATCHES)
WORDS_pause_src = $(PAUSE_PATCHES)
$(PAUSE_SRC)/.patched: $(BUILD)/stamps/pause_src.sum
	@rm -rf $(PAUSE_SRC)
	@mkdir -p $(PAUSE_SRC)
	@cp --parents $(ECO_COPIED) $(PAUSE_SRC)/
	@for patch in $(PAUSE_PATCHES); do \
	    patch -s -p1 -d $(PAUSE_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "pause-src: $(words $(PAUSE_PATCHES)) patches applied in $(PAUSE_SRC)"

INPUTS_pause_synth = $(PAUSE_SRC)/.patched $(PAUSE_RTL) $(FLOW_SDC) tools/synth.tcl
WORDS_pause_synth = $(WORDS_synth)
$(BUILD)/stamps/pause_synth.sum: $(PAUSE_SRC)/.patched
$(PAUSE_BUILD)/synth.v: $(BUILD)/stamps/pause_synth.sum
	$(call run_stage,synth,env RTL_FILES="$(PAUSE_RTL)" NETLIST=$@ BUILD_DIR=$(PAUSE_BUILD) $(SYNTH),$(PAUSE_BUILD))

# Registers whose next state the change alters, against release 1.1's
# synthesized netlist, which release 1.2 signs off with too.
INPUTS_pause_registers = $(PAUSE_BUILD)/synth.v $(ECO_BUILD)/synth.v tools/eco_registers.sh tools/eco_cut.py
WORDS_pause_registers = $(EQUIV_VERSION)
$(BUILD)/stamps/pause_registers.sum: $(PAUSE_BUILD)/synth.v $(ECO_BUILD)/synth.v
$(PAUSE_BUILD)/eco_registers.txt: $(BUILD)/stamps/pause_registers.sum
	$(call run_stage,eco_registers,$(ECO_REGISTERS) $(PAUSE_BUILD)/synth.v $(ECO_BUILD)/synth.v $@,$(PAUSE_BUILD))

# The fix rewires spare cells of release 1.2's routed database: the edit
# moves pins and cuts the spares from their ties, the cut takes the old
# wiring off the pins that left their nets, a scratch session routes only
# the fix on M2 to M4 with every other wire held, and the splice puts that
# wiring back and prunes the dead stubs.
FIX_ENV = START_BUILD=$(SPARE_BUILD) FIX_BUILD=$(PAUSE_BUILD)
.PHONY: pause-edit pause-route pause-final pause-layers pause-views pause-check-views pause-own-checks pause-spare-check pause-signoff
pause: pause-registers pause-final pause-views pause-layers
pause-edit: $(PAUSE_BUILD)/fix_edit.odb
pause-route: $(PAUSE_BUILD)/fix_spliced.def
pause-final: $(PAUSE_BUILD)/final.gds $(PAUSE_BUILD)/final.png

INPUTS_pause_edit = $(SPARE_BUILD)/final.odb flow/settings.tcl $(PAUSE_DIR)/mapping.tcl $(PAUSE_DIR)/edit.tcl
WORDS_pause_edit = $(WORDS_floorplan)
$(BUILD)/stamps/pause_edit.sum: $(SPARE_BUILD)/final.odb
$(PAUSE_BUILD)/fix_edit.odb $(PAUSE_BUILD)/fix_edit.def $(PAUSE_BUILD)/fix_nets.txt &: $(BUILD)/stamps/pause_edit.sum
	$(call run_stage,pause_edit,$(FIX_ENV) $(PNR) $(PAUSE_DIR)/edit.tcl,$(PAUSE_BUILD))

INPUTS_pause_cut = $(PAUSE_BUILD)/fix_edit.def $(PAUSE_BUILD)/fix_nets.txt $(PAUSE_DIR)/wires.py
WORDS_pause_cut = cut
$(BUILD)/stamps/pause_cut.sum: $(PAUSE_BUILD)/fix_edit.def
$(PAUSE_BUILD)/fix_cut.def $(PAUSE_BUILD)/fix_ends.txt &: $(BUILD)/stamps/pause_cut.sum
	$(call run_stage,pause_cut,python3 $(PAUSE_DIR)/wires.py cut $(PAUSE_BUILD)/fix_edit.def $(PAUSE_BUILD)/fix_nets.txt $(PAUSE_BUILD)/fix_cut.def $(PAUSE_BUILD)/fix_ends.txt,$(PAUSE_BUILD))

INPUTS_pause_route = $(PAUSE_BUILD)/fix_cut.def $(PAUSE_BUILD)/fix_nets.txt flow/settings.tcl $(PAUSE_DIR)/route.tcl
WORDS_pause_route = $(WORDS_floorplan)
$(BUILD)/stamps/pause_route.sum: $(PAUSE_BUILD)/fix_cut.def
$(PAUSE_BUILD)/fix_scratch.odb $(PAUSE_BUILD)/fix_scratch.def &: $(BUILD)/stamps/pause_route.sum
	$(call run_stage,pause_route,$(FIX_ENV) $(PNR) $(PAUSE_DIR)/route.tcl,$(PAUSE_BUILD))

INPUTS_pause_splice = $(PAUSE_BUILD)/fix_cut.def $(PAUSE_BUILD)/fix_scratch.def $(PAUSE_BUILD)/fix_nets.txt $(PAUSE_BUILD)/fix_ends.txt $(PAUSE_DIR)/wires.py
WORDS_pause_splice = splice
$(BUILD)/stamps/pause_splice.sum: $(PAUSE_BUILD)/fix_scratch.def
$(PAUSE_BUILD)/fix_spliced.def: $(BUILD)/stamps/pause_splice.sum
	$(call run_stage,pause_splice,python3 $(PAUSE_DIR)/wires.py splice $(PAUSE_BUILD)/fix_cut.def $(PAUSE_BUILD)/fix_scratch.def $(PAUSE_BUILD)/fix_nets.txt $(PAUSE_BUILD)/fix_ends.txt $@,$(PAUSE_BUILD))

INPUTS_pause_final = $(PAUSE_BUILD)/fix_spliced.def $(FLOW_SDC) flow/settings.tcl flow/timing_reports.tcl $(PAUSE_DIR)/final.tcl
WORDS_pause_final = $(WORDS_floorplan)
$(BUILD)/stamps/pause_final.sum: $(PAUSE_BUILD)/fix_spliced.def
$(PAUSE_BUILD)/final.odb $(PAUSE_BUILD)/final.def $(PAUSE_BUILD)/final.v $(PAUSE_BUILD)/final.spef &: $(BUILD)/stamps/pause_final.sum
	$(call run_stage,pause_final,$(FIX_ENV) $(PNR) $(PAUSE_DIR)/final.tcl,$(PAUSE_BUILD))

INPUTS_pause_gds = $(PAUSE_BUILD)/final.def flow/gds.py
WORDS_pause_gds = $(WORDS_gds)
$(BUILD)/stamps/pause_gds.sum: $(PAUSE_BUILD)/final.def
$(PAUSE_BUILD)/final.gds: $(BUILD)/stamps/pause_gds.sum
	$(call run_stage,gds,klayout -zz -rd routed_def=$(PAUSE_BUILD)/final.def -rd stream=$@ -rd top=$(TOP) -r flow/gds.py,$(PAUSE_BUILD))

# The picture marks the spare cells that the fix uses.
$(PAUSE_BUILD)/final.png: $(PAUSE_BUILD)/final.def $(PAUSE_DIR)/mapping.tcl flow/image_final.py
	@mkdir -p $(PAUSE_BUILD)/logs
	@awk '$$1 ~ /^spare_/ {print $$1}' $(PAUSE_DIR)/mapping.tcl | sort -u > $(PAUSE_BUILD)/used_spares.txt
	klayout -zz -rd routed_def=$< -rd image=$@ -rd marked=$(PAUSE_BUILD)/used_spares.txt -rd marked_label="spare cell in use" -r flow/image_final.py > $(PAUSE_BUILD)/logs/image_final.log 2>&1

# CHANGED LAYERS
# The layers whose shapes differ between the GDS of releases 1.2 and 1.3,
# which are the masks that the fix re-makes.
pause-layers: $(PAUSE_BUILD)/reports/gds_layers.rpt
$(PAUSE_BUILD)/reports/gds_layers.rpt: $(SPARE_BUILD)/final.gds $(PAUSE_BUILD)/final.gds flow/gds_layers.py
	@mkdir -p $(@D)
	klayout -zz -rd old=$(SPARE_BUILD)/final.gds -rd new=$(PAUSE_BUILD)/final.gds -rd report=$@ -r flow/gds_layers.py > $(PAUSE_BUILD)/logs/gds_layers.log 2>&1 || { cat $(PAUSE_BUILD)/logs/gds_layers.log; exit 1; }
	cat $@

# RELEASE 1.3 HAND-OFF VIEWS
# As release 1.2's, from the release 1.3 layout. The abstract and the two
# timing models are committed in eco/pause_disable/views.
PAUSE_VIEW_FILES := $(addprefix $(PAUSE_VIEWS)/$(TOP),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc) \
    $(PAUSE_VIEWS)/hold_buffers.rpt
pause-views: $(PAUSE_VIEW_FILES)

$(PAUSE_VIEWS)/$(TOP).gds: $(PAUSE_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(PAUSE_VIEWS)/$(TOP).lef: $(PAUSE_BUILD)/final.odb flow/settings.tcl flow/abstract.tcl
	@mkdir -p $(@D)
	$(call run_stage,views_lef,BUILD_DIR=$(PAUSE_BUILD) VIEW_OUTPUT=$@ $(PNR_CHECK) flow/abstract.tcl,$(PAUSE_BUILD))

$(PAUSE_VIEWS)/$(TOP)_%.sdc: constraints/%.sdc $(PAUSE_BUILD)/final.odb $(PAUSE_BUILD)/final.spef flow/settings.tcl flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(call run_stage,views_sdc_$*,BUILD_DIR=$(PAUSE_BUILD) VIEW_SDC=$< VIEW_OUTPUT=$@ $(PNR_CHECK) flow/handoff_sdc.tcl,$(PAUSE_BUILD))

$(PAUSE_VIEWS)/$(TOP)_%.lib: $(PAUSE_VIEWS)/$(TOP)_func.sdc $(PAUSE_BUILD)/final.odb $(PAUSE_BUILD)/final.spef flow/settings.tcl flow/timing_model.tcl
	@mkdir -p $(@D)
	$(call run_stage,views_model_$*,BUILD_DIR=$(PAUSE_BUILD) VIEW_CORNER=$* VIEW_SDC=$< VIEW_OUTPUT=$@ $(PNR_CHECK) flow/timing_model.tcl,$(PAUSE_BUILD))

$(PAUSE_VIEWS)/$(TOP).v: $(PAUSE_BUILD)/final.v
	@mkdir -p $(@D)
	{ echo '// Generated by make pause-views: routed netlist of $(TOP) with the metal-only fix, fillers left out.'; cat $<; } > $@.new
	mv $@.new $@

$(PAUSE_VIEWS)/$(TOP).spef: $(PAUSE_BUILD)/final.spef
	@mkdir -p $(@D)
	{ echo '// Generated by make pause-views: parasitics of $(TOP) extracted from the layout with the metal-only fix.'; cat $<; } > $@.new
	mv $@.new $@

$(PAUSE_VIEWS)/hold_buffers.rpt: $(PAUSE_BUILD)/final.odb scripts/hold_buffers.tcl
	$(call run_check,hold_buffers,CHECK_DB=$< HOLD_DETAIL=$(PAUSE_BUILD)/reports/hold_buffers_detail.rpt $(PNR_CHECK) scripts/hold_buffers.tcl,$(PAUSE_BUILD))
	@mkdir -p $(@D)
	cp $(PAUSE_BUILD)/reports/hold_buffers.rpt $@

PAUSE_VIEW_CHECK = CHECK_DB=$(PAUSE_BUILD)/final.odb CHECK_SPEF=$(PAUSE_BUILD)/final.spef $(PNR_CHECK) scripts/check_views.tcl
pause-check-views: $(PAUSE_VIEWS)/$(TOP)_ss.lib $(PAUSE_VIEWS)/$(TOP)_ff.lib
	$(call run_check,check_views_SS,CHECK_CORNER=SS CHECK_LIBERTY=$(PAUSE_VIEWS)/$(TOP)_ss.lib $(PAUSE_VIEW_CHECK),$(PAUSE_BUILD))
	$(call run_check,check_views_FF,CHECK_CORNER=FF CHECK_LIBERTY=$(PAUSE_VIEWS)/$(TOP)_ff.lib $(PAUSE_VIEW_CHECK),$(PAUSE_BUILD))
	@mkdir -p $(PAUSE_BUILD)/selftest
	@if CHECK_CORNER=FF CHECK_LIBERTY=$(PAUSE_VIEWS)/$(TOP)_ss.lib $(PAUSE_VIEW_CHECK) > $(PAUSE_BUILD)/selftest/views_corner.log 2>&1; then \
	    echo "views_corner: the SS model passed against FF timing of the release 1.3 layout"; exit 1; \
	fi
	@echo "views_corner: the SS model fails against FF timing of the release 1.3 layout, as expected"

# OWN CHECKS ON THE RELEASE 1.3 LAYOUT
# The chains are release 1.1's. The four-state check runs the testbench of
# the release 1.3 copy. The spare check reports the reach of the free
# spares, since used ones can't be put back in metal.
pause-spare-check: $(PAUSE_BUILD)/final.def
	$(call run_check,spare_check,SPARE_REACH=report CHECK_DEF=$< CHECK_SETTINGS=flow/settings.tcl $(PNR_CHECK) scripts/check_spares.tcl,$(PAUSE_BUILD))

pause-own-checks: pause-final pause-src
	$(call run_check,clock_report_SS,CHECK_DB=$(PAUSE_BUILD)/final.odb CHECK_SPEF=$(PAUSE_BUILD)/final.spef CHECK_CORNER=SS $(PNR_CHECK) scripts/clock_report.tcl,$(PAUSE_BUILD))
	$(call run_check,clock_report_TT,CHECK_DB=$(PAUSE_BUILD)/final.odb CHECK_SPEF=$(PAUSE_BUILD)/final.spef CHECK_CORNER=TT $(PNR_CHECK) scripts/clock_report.tcl,$(PAUSE_BUILD))
	$(call run_check,clock_report_FF,CHECK_DB=$(PAUSE_BUILD)/final.odb CHECK_SPEF=$(PAUSE_BUILD)/final.spef CHECK_CORNER=FF $(PNR_CHECK) scripts/clock_report.tcl,$(PAUSE_BUILD))
	$(call run_check,vt_report,CHECK_DB=$(PAUSE_BUILD)/final.odb $(PNR_CHECK) scripts/vt_report.tcl,$(PAUSE_BUILD))
	$(call run_check,hold_buffers,CHECK_DB=$(PAUSE_BUILD)/final.odb HOLD_DETAIL=$(PAUSE_BUILD)/reports/hold_buffers_detail.rpt $(PNR_CHECK) scripts/hold_buffers.tcl,$(PAUSE_BUILD))
	@mkdir -p $(PAUSE_BUILD)/checks
	@$(call rvt_copy,$(PAUSE_BUILD)/final.v,$(PAUSE_BUILD)/checks/scan_netlist.v)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(PAUSE_BUILD)/checks/scan_netlist.v tb/rxc_scan_tb.sv > $(PAUSE_BUILD)/checks/scan_sim.f
	$(call run_sim,scan_sim,$(call simulate_netlist,$(PAUSE_BUILD)/checks/scan_sim.f,rxc_scan_tb) +chain_report=$(ECO_SCAN_REPORT),$(PAUSE_BUILD))
	@$(call rvt_copy,$(PAUSE_BUILD)/final.v,$(PAUSE_BUILD)/checks/xcheck_netlist.v)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(PAUSE_BUILD)/checks/xcheck_netlist.v $(PAUSE_SRC)/tb/rxc_xcheck_tb.sv > $(PAUSE_BUILD)/checks/xcheck.f
	$(call run_sim,xcheck,$(call simulate_netlist,$(PAUSE_BUILD)/checks/xcheck.f,rxc_xcheck_tb),$(PAUSE_BUILD))
	CHECK_DEF=$(PAUSE_BUILD)/final.def CHECK_SETTINGS=flow/settings.tcl openroad -no_splash -exit scripts/check_floorplan.tcl
	$(MAKE) pause-spare-check

# RTL and testbench checks of the release 1.3 copy.
pause-bench: pause-src
	signoff run $(PAUSE_CONFIG) --only lock,design,bench --out $(PAUSE_BUILD)/signoff_bench

pause-signoff: pause-registers pause-final pause-views pause-layers pause-check-views pause-own-checks
	signoff run $(PAUSE_CONFIG) $(SIGNOFF_FLAGS)

# 1.25 GHZ GRADE
# Release 2.0 is release 1.3's function implemented afresh from synthesis
# with core_clk at 800 ps and hclk at 3,200 ps. Its sources are a copy with
# the patches of releases 1.1 and 1.3 and then the grade's own, in grade/.
# Its constraints are written from the release's by replacing each figure
# that a period sets, and its stages are the flow above, run by make again
# with the grade's build folder, sources, constraints and settings.
GRADE_DIR := grade
GRADE_BUILD := build/grade
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_SDC := $(GRADE_BUILD)/constraints
GRADE_PATCHES := $(PAUSE_PATCHES) $(sort $(wildcard $(GRADE_DIR)/*.patch))
GRADE_RTL := $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
GRADE_CONFIG := signoff/rxc_1g25.toml
GRADE_VIEWS := $(GRADE_BUILD)/views
GRADE_PERIOD_NS := 0.8
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) RTL_FILES="$(GRADE_RTL)" FLOW_SDC=$(GRADE_SDC)/flow.sdc \
    FLOW_SETTINGS=$(GRADE_DIR)/settings.tcl FLOW_PINS=$(GRADE_DIR)/pins.tcl CTS_START=$(GRADE_BUILD)/spares.odb

# The rules below serve the top call of make, not the grade's own.
ifneq ($(BUILD),$(GRADE_BUILD))
.PHONY: grade grade-src grade-sdc grade-synth grade-place grade-route grade-final grade-views grade-check-views
.PHONY: grade-equiv grade-early grade-check-floorplan grade-bench grade-own-checks grade-spare-check grade-spare-access
.PHONY: grade-sdc-diff grade-signoff derive-sdc-selftest grade-pins grade-timer-bench grade-timer-bench-selftest
grade: grade-final grade-views grade-sdc-diff
grade-src: $(GRADE_SRC)/.patched
grade-sdc: $(GRADE_SDC)/flow.sdc $(GRADE_SDC)/func.sdc $(GRADE_SDC)/shift.sdc

INPUTS_grade_src = $(ECO_COPIED) $(GRADE_PATCHES)
WORDS_grade_src = $(GRADE_PATCHES)
$(GRADE_SRC)/.patched: $(BUILD)/stamps/grade_src.sum
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	@cp --parents $(ECO_COPIED) $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
	    patch -s -p1 -d $(GRADE_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "grade-src: $(words $(GRADE_PATCHES)) patches applied in $(GRADE_SRC)"

# Each figure of grade/sdc_figures.txt must appear exactly as often as it
# says, so an edit of a release's SDC that adds or drops one stops here.
$(GRADE_SDC)/%.sdc: constraints/%.sdc $(GRADE_DIR)/sdc_figures.txt flow/derive_sdc.tcl
	@mkdir -p $(@D)
	tclsh flow/derive_sdc.tcl $(GRADE_DIR)/sdc_figures.txt $< $@

# The bad case holds one more bound of one core period than the table lists.
derive-sdc-selftest:
	@mkdir -p $(BUILD)/selftest/derive_sdc
	@{ cat constraints/func.sdc; echo 'set_max_delay 888.9 -ignore_clock_latency -from [get_ports scan_en]'; } > $(BUILD)/selftest/derive_sdc/func.sdc
	$(call expect_failure,derive_sdc,tclsh flow/derive_sdc.tcl $(GRADE_DIR)/sdc_figures.txt $(BUILD)/selftest/derive_sdc/func.sdc $(BUILD)/selftest/derive_sdc/out.sdc)

grade-synth: grade-src grade-sdc
	$(GRADE_MAKE) synth

grade-place: grade-src grade-sdc
	$(GRADE_MAKE) place

grade-route: grade-src grade-sdc
	$(GRADE_MAKE) route

grade-final: grade-src grade-sdc
	$(GRADE_MAKE) final
	$(MAKE) $(GRADE_BUILD)/spares.png

# The picture marks the spare cells.
$(GRADE_BUILD)/spares.png: $(GRADE_BUILD)/final.def flow/image_final.py
	@awk '/^COMPONENTS/{on=1; next} /^END COMPONENTS/{on=0} on && $$1 == "-" && $$2 ~ /^spare_/ {print $$2}' $< > $(GRADE_BUILD)/spare_cells.txt
	klayout -zz -rd routed_def=$< -rd image=$@ -rd marked=$(GRADE_BUILD)/spare_cells.txt -rd marked_label="spare cell" -r flow/image_final.py > $(GRADE_BUILD)/logs/image_spares.log 2>&1

# The placed netlist with its chains against the grade's copy.
grade-equiv: grade-place
	$(GRADE_MAKE) equiv

grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_BUILD)/place.def

grade-check-floorplan: grade-place
	$(GRADE_MAKE) check-floorplan

# RTL and testbench checks of the grade's copy at 800 ps.
grade-bench: grade-src grade-sdc
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(GRADE_BUILD)/signoff_bench

# The timer's reset state at the ports of rxc_ptp_timer in the grade's copy:
# each short pulse, alone or one to three edges after another reset, against
# the plan's state edge by edge. The top's ports cannot show it, since the
# receive sides' invalid window and the snapshot realignment cover the state.
GRADE_TIMER_FILES = $(GRADE_SRC)/rtl/rxc_sync.sv $(GRADE_SRC)/rtl/rxc_ptp_timer.sv $(GRADE_SRC)/tb/rxc_timer_tb.sv

grade-timer-bench: grade-src
	@mkdir -p $(GRADE_BUILD)/checks
	@printf '%s\n' $(GRADE_TIMER_FILES) > $(GRADE_BUILD)/checks/timer_bench.f
	$(call run_sim,timer_bench,$(call simulate,$(GRADE_BUILD)/checks/timer_bench.f,rxc_timer_tb),$(GRADE_BUILD))

# The bad case forms the state from the pin at the last five edges, which a
# reset one to three edges after another cuts short.
grade-timer-bench-selftest: grade-src
	@rm -rf $(BUILD)/selftest/timer_history
	@mkdir -p $(BUILD)/selftest/timer_history
	@cp $(GRADE_SRC)/rtl/rxc_ptp_timer.sv $(BUILD)/selftest/timer_history/
	@patch -s -d $(BUILD)/selftest/timer_history -p0 < tests/cases/timer_history/history.patch
	@printf '%s\n' $(GRADE_SRC)/rtl/rxc_sync.sv $(BUILD)/selftest/timer_history/rxc_ptp_timer.sv $(GRADE_SRC)/tb/rxc_timer_tb.sv \
	    > $(BUILD)/selftest/timer_history.f
	$(call expect_failure,timer_history,$(call simulate,$(BUILD)/selftest/timer_history.f,rxc_timer_tb))

# GRADE HAND-OFF VIEWS AND OWN CHECKS
# The views and checks of release 1.0, run by make again on the grade's
# layout with its constraints, and the four-state check of the grade's
# testbench at 800 ps. The abstract and the two timing models are committed
# in grade/views.
GRADE_CHECKS = $(GRADE_MAKE) VIEW_SDC_DIR=$(GRADE_SDC) XCHECK_TB=$(GRADE_SRC)/tb/rxc_xcheck_tb.sv \
    XCHECK_ARGS=+period_ns=$(GRADE_PERIOD_NS)

grade-views: grade-final
	$(GRADE_CHECKS) views

grade-check-views: grade-views
	$(GRADE_CHECKS) check-views check-views-selftest

# The grade keeps release 1.3's pins: grade/pins.tcl is written from its
# routed DEF and committed, so that the grade's flow needs no layout of
# releases 1.1 to 1.3. The sign-off's frozen check compares the result.
grade-pins: pause-final
	python3 flow/pins_from_def.py $(PAUSE_BUILD)/final.def $(GRADE_DIR)/pins.tcl

# The grade's hand-off SDC of each mode against release 1.3's.
grade-sdc-diff: grade-views pause-views
	@mkdir -p $(GRADE_BUILD)/reports
	@for mode in func shift; do \
	    diff $(PAUSE_VIEWS)/$(TOP)_$$mode.sdc $(GRADE_VIEWS)/$(TOP)_$$mode.sdc > $(GRADE_BUILD)/reports/handoff_sdc_$$mode.diff; \
	    test $$? -le 1 || exit 1; \
	    echo "hand-off SDC, $$mode: $$(grep -c '^>' $(GRADE_BUILD)/reports/handoff_sdc_$$mode.diff) lines differ from release 1.3's"; \
	done

grade-spare-check: grade-final
	$(call run_check,spare_check,SPARE_REACH=limit CHECK_DEF=$(GRADE_BUILD)/final.def CHECK_SETTINGS=flow/settings.tcl FLOW_SETTINGS=$(GRADE_DIR)/settings.tcl $(PNR_CHECK) scripts/check_spares.tcl,$(GRADE_BUILD))

grade-spare-access: grade-final
	$(call run_check,spare_access,CHECK_DEF=$(GRADE_BUILD)/final.def FLOW_SETTINGS=$(GRADE_DIR)/settings.tcl $(PNR_CHECK) scripts/check_spare_access.tcl,$(GRADE_BUILD))

grade-own-checks: grade-final grade-src
	$(GRADE_CHECKS) own-checks
	$(MAKE) grade-spare-check grade-spare-access grade-timer-bench

# The flow's slack against sign-off's on the worst setup path of each path
# group at SS and the worst hold path of each mode at FF, read from the
# grade's last whole sign-off.
GRADE_SIGNOFF_OUT ?= build/signoff/rxc_1g25
.PHONY: grade-correlation
grade-correlation: grade-final
	$(call run_check,correlation,CHECK_DB=$(GRADE_BUILD)/final.odb CHECK_SPEF=$(GRADE_BUILD)/final.spef CHECK_SDC=$(GRADE_SDC)/flow.sdc \
	    SIGNOFF_TIMING=$(GRADE_SIGNOFF_OUT)/timing FLOW_SETTINGS=$(GRADE_DIR)/settings.tcl $(PNR_CHECK) scripts/timing_correlation.tcl,$(GRADE_BUILD))

grade-signoff: grade-final grade-views grade-sdc-diff grade-check-views grade-own-checks
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) grade-correlation

endif

clean:
	rm -rf $(BUILD)

FORCE:
