# Logit processor build

TOP := logit_proc
BUILD := build/$(TOP)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
THREADS := 8

PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: all synth synth-check floorplan scan pdn global_place scan_stitch place cts route eco finish gds views \
	check-vt early check-floorplan check-views check-lef check-netlist check-timing-views check-sdc check-topk-loop \
	signoff signoff-run netlist-throughput bench ci clean FORCE eco1-src eco1-synth bench-eco1 \
	signoff-run-eco1 netlist-throughput-eco1 check-vt-eco1 check-floorplan-eco1 scan-shift-sim-eco1 four-state-sim-eco1 \
	host-merge-check-eco1 check-views-eco1

all: gds views

# Stage inputs
# A stage is redone when the content of its inputs changes, not their dates.
# Each stage has a stamp holding the hashes of its inputs, its own settings
# and its tool's version, and the stamp is rewritten only when that changes.
STAGES := synth floorplan scan_swap pdn global_place scan_stitch place cts route eco eco_final finish
# The view scripts read the final layout only, so they stay out of the stamps.
STAGE_SCRIPTS := $(addprefix flow/scripts/,$(addsuffix .tcl,$(STAGES)) synth_timing.tcl)
VIEW_SCRIPTS := $(addprefix flow/scripts/,views.tcl timing_view.tcl topk_loop.tcl)
SHARED_SCRIPTS := $(filter-out $(STAGE_SCRIPTS) $(VIEW_SCRIPTS),$(wildcard flow/scripts/*.tcl))
PHYSICAL_INPUTS := flow/platform.tcl flow/constraints/func.sdc flow/constraints/shift.sdc $(SHARED_SCRIPTS)
BUILT_INPUTS := $(PHYSICAL_INPUTS) flow/timing.tcl

DESIGN_FILES = $(shell python3 -c 'import glob, json; design = json.load(open("design.json")); \
	print(" ".join(design["files"] + sorted(f for folder in design["inc"] for f in glob.glob(folder + "/*.svh"))))')

# Print a stage's own settings and the unprefixed ones
define SETTINGS_DIGEST
set before [info vars]
source flow/settings.tcl
foreach name [lsort [info vars]] {
    if {$$name in $$before || $$name eq "before"} continue
    set owner ""
    foreach prefix {$(STAGES)} {
        if {[string match $${prefix}_* $$name] && [string length $$prefix] > [string length $$owner]} {
            set owner $$prefix
        }
    }
    if {$$owner ne "" && $$owner ne $$stage} continue
    if {[array exists $$name]} {
        puts "$$name=[lsort -stride 2 [array get $$name]]"
    } else {
        puts "$$name=[set $$name]"
    }
}
endef
export SETTINGS_DIGEST

# $(call stamp,stage,files,version command)
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); printf '%s\n' 'set stage $(1)' "$$SETTINGS_DIGEST" | tclsh; $(3); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "make: $(1) inputs changed"; fi
endef

# $(call openroad_stage,script,input checkpoint)
define openroad_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "make: $(1), $(notdir $(2)) to $(notdir $@)"
	FLOW_IN=$(2) FLOW_OUT=$@ FLOW_REPORTS=$(REPORTS) FLOW_VIEWS=$(VIEWS) FLOW_THREADS=$(THREADS) \
		$(TIME) openroad -exit -no_init -threads $(THREADS) flow/scripts/$(1).tcl 2>&1 | tee $(LOGS)/$(basename $(notdir $@)).log
	@test -s $@
endef

# Run time and peak memory of each tool run, at the end of its log
TIME := /usr/bin/time -f 'make: %e s, %M kB peak'
VIEWS := $(BUILD)/views

YOSYS_VERSION := yosys -V
OPENROAD_VERSION := openroad -version

# Synthesis
$(STAMPS)/synth.sha: FORCE
	$(call stamp,synth,design.json $(DESIGN_FILES) flow/scripts/synth.tcl flow/platform.tcl,$(YOSYS_VERSION))

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "make: synth, design.json to $(notdir $@)"
	FLOW_IN=design.json FLOW_OUT=$@ FLOW_REPORTS=$(REPORTS) FLOW_THREADS=$(THREADS) \
		yosys -q -l $(LOGS)/1_synth.log -c flow/scripts/synth.tcl
	tclsh scripts/check_vt.tcl $@ | tee $(REPORTS)/synth_vt.txt

synth: $(BUILD)/1_synth.v

# Check both modes' constraints on the netlist
$(STAMPS)/synth_check.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,synth_check,$(BUILD)/1_synth.v flow/scripts/synth_timing.tcl flow/platform.tcl \
		flow/constraints/func.sdc flow/constraints/shift.sdc,sta -version)

$(REPORTS)/synth_check.ok: $(STAMPS)/synth_check.sha
	@echo "make: synth-check"
	FLOW_IN=$(BUILD)/1_synth.v FLOW_REPORTS=$(REPORTS) FLOW_MODE=func \
		sta -no_init -exit flow/scripts/synth_timing.tcl > $(LOGS)/1_synth_timing_func.log
	FLOW_IN=$(BUILD)/1_synth.v FLOW_REPORTS=$(REPORTS) FLOW_MODE=shift \
		sta -no_init -exit flow/scripts/synth_timing.tcl > $(LOGS)/1_synth_timing_shift.log
	@grep -h '^synth_timing:' $(LOGS)/1_synth_timing_func.log $(LOGS)/1_synth_timing_shift.log
	@touch $@

synth-check: $(REPORTS)/synth_check.ok

# Physical stages
$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,floorplan,$(BUILD)/1_synth.v flow/scripts/floorplan.tcl $(PHYSICAL_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call openroad_stage,floorplan,$(BUILD)/1_synth.v)

$(STAMPS)/scan_swap.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,scan_swap,$(BUILD)/2_floorplan.odb flow/scripts/scan_swap.tcl $(PHYSICAL_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/3_scan.odb: $(STAMPS)/scan_swap.sha
	$(call openroad_stage,scan_swap,$(BUILD)/2_floorplan.odb)

$(STAMPS)/pdn.sha: $(BUILD)/3_scan.odb FORCE
	$(call stamp,pdn,$(BUILD)/3_scan.odb flow/scripts/pdn.tcl $(PHYSICAL_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/4_pdn.odb: $(STAMPS)/pdn.sha
	$(call openroad_stage,pdn,$(BUILD)/3_scan.odb)

$(STAMPS)/global_place.sha: $(BUILD)/4_pdn.odb FORCE
	$(call stamp,global_place,$(BUILD)/4_pdn.odb flow/scripts/global_place.tcl $(PHYSICAL_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/5_global_place.odb: $(STAMPS)/global_place.sha
	$(call openroad_stage,global_place,$(BUILD)/4_pdn.odb)

$(STAMPS)/scan_stitch.sha: $(BUILD)/5_global_place.odb FORCE
	$(call stamp,scan_stitch,$(BUILD)/5_global_place.odb flow/scripts/scan_stitch.tcl $(PHYSICAL_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/6_scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call openroad_stage,scan_stitch,$(BUILD)/5_global_place.odb)

$(STAMPS)/place.sha: $(BUILD)/6_scan_stitch.odb FORCE
	$(call stamp,place,$(BUILD)/6_scan_stitch.odb flow/scripts/place.tcl $(BUILT_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/7_place.odb: $(STAMPS)/place.sha
	$(call openroad_stage,place,$(BUILD)/6_scan_stitch.odb)

$(STAMPS)/cts.sha: $(BUILD)/7_place.odb FORCE
	$(call stamp,cts,$(BUILD)/7_place.odb flow/scripts/cts.tcl $(BUILT_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/8_cts.odb: $(STAMPS)/cts.sha
	$(call openroad_stage,cts,$(BUILD)/7_place.odb)

$(STAMPS)/route.sha: $(BUILD)/8_cts.odb FORCE
	$(call stamp,route,$(BUILD)/8_cts.odb flow/scripts/route.tcl $(BUILT_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/9_route.odb: $(STAMPS)/route.sha
	$(call openroad_stage,route,$(BUILD)/8_cts.odb)

$(STAMPS)/eco.sha: $(BUILD)/9_route.odb FORCE
	$(call stamp,eco,$(BUILD)/9_route.odb $(BUILD)/9_route.spef flow/scripts/eco.tcl $(BUILT_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/10_eco.odb: $(STAMPS)/eco.sha
	$(call openroad_stage,eco,$(BUILD)/9_route.odb)

# A second round repairs on the first round's extracted parasitics
# The first round's new nets and moved clock branches had no parasitics of
# their own during its repair.
$(STAMPS)/eco_second.sha: $(BUILD)/10_eco.odb FORCE
	$(call stamp,eco,$(BUILD)/10_eco.odb $(BUILD)/10_eco.spef flow/scripts/eco.tcl $(BUILT_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/11_eco.odb: $(STAMPS)/eco_second.sha
	$(call openroad_stage,eco,$(BUILD)/10_eco.odb)

# The last round repairs with wider margins
$(STAMPS)/eco_final.sha: $(BUILD)/11_eco.odb FORCE
	$(call stamp,eco_final,$(BUILD)/11_eco.odb $(BUILD)/11_eco.spef flow/scripts/eco_final.tcl flow/scripts/eco.tcl $(BUILT_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/12_eco.odb: $(STAMPS)/eco_final.sha
	$(call openroad_stage,eco_final,$(BUILD)/11_eco.odb)

$(STAMPS)/finish.sha: $(BUILD)/12_eco.odb FORCE
	$(call stamp,finish,$(BUILD)/12_eco.odb flow/scripts/finish.tcl $(BUILT_INPUTS),$(OPENROAD_VERSION))

# The finish stage also writes the DEF and the parasitics
$(BUILD)/final.odb: $(STAMPS)/finish.sha
	$(call openroad_stage,finish,$(BUILD)/12_eco.odb)
	@test -s $(BUILD)/final.def -a -s $(VIEWS)/$(TOP).spef

$(BUILD)/final.def $(VIEWS)/$(TOP).spef: $(BUILD)/final.odb

floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
global_place: $(BUILD)/5_global_place.odb
scan_stitch: $(BUILD)/6_scan_stitch.odb
place: $(BUILD)/7_place.odb
cts: $(BUILD)/8_cts.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/12_eco.odb
finish: $(BUILD)/final.odb

# GDS
# The cells' layout comes from the platform. The SRAM macros have none and
# stay black boxes.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The GDS follows the final database, which writes the DEF beside it: the DEF
# alone, a target without a recipe, left a GDS from an earlier finish stage
# in place in run release-6.
$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/final.def flow/scripts/stream_gds.py
	@echo "make: gds, final.def to $(notdir $@)"
	$(TIME) $(PYTHON_EXE) flow/scripts/stream_gds.py --def $(BUILD)/final.def --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' --out $@ 2>&1 | tee $(LOGS)/final_gds.log
	@test -s $@

gds: $(BUILD)/final.gds

# Hand-off views
# The netlists and the abstract come from the final database.
$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_physical.v $(VIEWS)/$(TOP).lef &: $(BUILD)/final.odb flow/scripts/views.tcl
	@mkdir -p $(LOGS) $(VIEWS)
	@echo "make: netlists and abstract"
	FLOW_IN=$(BUILD)/final.odb FLOW_VIEWS=$(VIEWS) FLOW_THREADS=$(THREADS) \
		$(TIME) openroad -exit -no_init -threads $(THREADS) flow/scripts/views.tcl 2>&1 | tee $(LOGS)/views.log
	@test -s $(VIEWS)/$(TOP).v -a -s $(VIEWS)/$(TOP)_physical.v -a -s $(VIEWS)/$(TOP).lef

# Each corner's Liberty is written in a session of its own, from constraints
# without the input driving cell and the port loads. The filter lives in this
# file, so the rule always runs and replaces the file only when its content
# changes.
$(VIEWS)/$(TOP)_func_model.sdc: flow/constraints/func.sdc FORCE
	@mkdir -p $(VIEWS)
	@grep -v -E '^\s*set_(driving_cell|load)\s' $< > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "make: $(notdir $@) written"; fi

$(VIEWS)/$(TOP)_%.lib: $(BUILD)/final.odb $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP)_func_model.sdc flow/scripts/timing_view.tcl
	@mkdir -p $(LOGS)
	@echo "make: timing view at $*"
	FLOW_IN=$(BUILD)/final.odb FLOW_SPEF=$(VIEWS)/$(TOP).spef FLOW_SDC=$(VIEWS)/$(TOP)_func_model.sdc \
		FLOW_CORNER=$* FLOW_OUT=$@ FLOW_THREADS=$(THREADS) \
		$(TIME) openroad -exit -no_init -threads $(THREADS) flow/scripts/timing_view.tcl 2>&1 | tee $(LOGS)/view_$*.log
	@test -s $@

# The top-K insertion loop at the slow corner, which closes in one cycle
$(VIEWS)/$(TOP)_topk_loop_ss.rpt: $(BUILD)/final.odb $(VIEWS)/$(TOP).spef flow/constraints/func.sdc flow/scripts/topk_loop.tcl
	@mkdir -p $(LOGS)
	@echo "make: top-K loop report"
	FLOW_IN=$(BUILD)/final.odb FLOW_SPEF=$(VIEWS)/$(TOP).spef FLOW_SDC=flow/constraints/func.sdc FLOW_OUT=$@ \
		FLOW_THREADS=$(THREADS) $(TIME) openroad -exit -no_init -threads $(THREADS) flow/scripts/topk_loop.tcl 2>&1 \
		| tee $(LOGS)/topk_loop.log
	@test -s $@

# Each mode's constraints as sign-off reads them
SIGNOFF_CONFIG := signoff/$(TOP).toml
MODES := func shift
MODE_SDCS := $(addprefix $(VIEWS)/$(TOP)_,$(addsuffix .sdc,$(MODES)))

$(MODE_SDCS): $(VIEWS)/$(TOP)_%.sdc: $(SIGNOFF_CONFIG) flow/constraints/%.sdc scripts/mode_sdc.py
	@mkdir -p $(VIEWS)
	$(PYTHON_EXE) scripts/mode_sdc.py $(SIGNOFF_CONFIG) --write $* > $@

views: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_physical.v $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP).lef \
	$(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib $(MODE_SDCS) $(VIEWS)/$(TOP)_topk_loop_ss.rpt

# Checks of the hand-off views
# Every check runs, so that one failure still lets the others report.
VIEW_CHECKS := check-lef check-netlist check-timing-views check-sdc check-topk-loop

check-views: views
	@passed=0; failed=0; \
	for check in $(VIEW_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then \
			passed=$$((passed + 1)); \
		else \
			echo "check-views: $$check FAILED"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "check-views: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

check-lef:
	@mkdir -p $(LOGS)
	FLOW_IN=$(BUILD)/final.odb FLOW_LEF=$(VIEWS)/$(TOP).lef \
		openroad -exit -no_init -threads $(THREADS) scripts/check_lef.tcl 2>&1 | tee $(LOGS)/check_lef.log

check-netlist:
	@mkdir -p $(LOGS)
	VIEW_NETLIST=$(VIEWS)/$(TOP).v VIEW_PHYSICAL=$(VIEWS)/$(TOP)_physical.v VIEW_SPEF=$(VIEWS)/$(TOP).spef \
		VIEW_DEF=$(BUILD)/final.def sta -no_init -exit scripts/check_netlist.tcl 2>&1 | tee $(LOGS)/check_netlist.log

# Each corner's model against the flat analysis of the layout at that corner
# The flat figures are taken afresh, and the table of differences is kept
# beside them.
check-timing-views:
	@mkdir -p $(LOGS) $(REPORTS)
	@failed=0; \
	for corner in ss ff; do \
		echo "check-timing-views: flat port figures at $$corner"; \
		FLOW_IN=$(BUILD)/final.odb FLOW_SPEF=$(VIEWS)/$(TOP).spef FLOW_SDC=flow/constraints/func.sdc FLOW_CORNER=$$corner \
			FLOW_FIGURES=$(REPORTS)/flat_ports_$$corner.tsv openroad -exit -no_init -threads $(THREADS) \
			scripts/flat_port_figures.tcl 2>&1 | tee $(LOGS)/flat_ports_$$corner.log || { failed=1; continue; }; \
		VIEW_LIB=$(VIEWS)/$(TOP)_$$corner.lib VIEW_NETLIST=$(VIEWS)/$(TOP).v VIEW_FIGURES=$(REPORTS)/flat_ports_$$corner.tsv \
			sta -no_init -exit scripts/check_timing_view.tcl 2>&1 | tee $(REPORTS)/check_timing_view_$$corner.txt \
			|| failed=1; \
	done; \
	[ $$failed -eq 0 ]

check-sdc:
	$(PYTHON_EXE) scripts/mode_sdc.py $(SIGNOFF_CONFIG) --check $(MODE_SDCS)

check-topk-loop:
	tclsh scripts/check_topk_loop.tcl $(VIEWS)/$(TOP)_topk_loop_ss.rpt

# Project checks on a placed database
# The floorplan check needs stitched chains, and sign-off's early run takes
# the globally placed database.
CHECK_DB ?= $(BUILD)/6_scan_stitch.odb
EARLY_DB ?= $(BUILD)/5_global_place.odb

check-vt: $(CHECK_DB)
	FLOW_IN=$(CHECK_DB) openroad -exit -no_init scripts/check_vt.tcl 2>&1 | tee $(LOGS)/check_vt.log

check-floorplan: $(CHECK_DB)
	FLOW_IN=$(CHECK_DB) FLOW_REPORTS=$(REPORTS) \
		openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

early: $(EARLY_DB)
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(EARLY_DB)

# Full sign-off on the final layout, then the project's own checks
# Every step runs, so that one failure still lets the others report. The
# floorplan check takes the routed database, since fill counts as area.
SIGNOFF_STEPS := signoff-run netlist-throughput check-vt check-floorplan scan-shift-sim four-state-sim host-merge-check \
	check-views
ECO1_SIGNOFF_STEPS := $(addsuffix -eco1,$(SIGNOFF_STEPS))

# Both releases are built first, so that a failing step of one still lets
# every step of the other run.
signoff: gds views eco1-gds eco1-views
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS) $(ECO1_SIGNOFF_STEPS); do \
		echo "signoff: $$step"; \
		database=$(BUILD)/final.odb; \
		[ $$step = check-floorplan ] && database=$(BUILD)/12_eco.odb; \
		if $(MAKE) --no-print-directory $$step CHECK_DB=$$database SCAN_DB=$(BUILD)/final.odb; then \
			echo "signoff: $$step passed"; passed=$$((passed + 1)); \
		else \
			echo "signoff: $$step FAILED"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, on a release run only
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full

# Workload throughput on both netlists
# Sign-off simulates the workload on the netlists but keeps no figure from it,
# so the script reads the bench's own line from the logs of a sign-off run.
THROUGHPUT_RUN ?= build/signoff/full

netlist-throughput:
	@mkdir -p $(LOGS)
	scripts/netlist_throughput.sh $(THROUGHPUT_RUN) 2>&1 | tee $(LOGS)/netlist_throughput.log

# Sign-off's bench, coverage and mutants on the RTL
bench:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_bench

# Continuous integration
# Each step runs on its own, so that one failure still lets the independent
# steps report. Once a flow step fails, the later flow steps are counted as
# failed without running, because they would only rebuild the failed stage.
CI_STEPS := bench bench-eco1 host-merge-check synth synth-check floorplan scan pdn global_place early scan_stitch check-floorplan check-vt
CI_INDEPENDENT := bench bench-eco1 host-merge-check

ci:
	@passed=0; failed=0; broken=""; \
	for step in $(CI_STEPS); do \
		if [ -n "$$broken" ] && [[ " $(CI_INDEPENDENT) " != *" $$step "* ]]; then \
			echo "ci: $$step FAILED, not run after $$broken"; failed=$$((failed + 1)); continue; \
		fi; \
		echo "ci: $$step"; \
		start=$$SECONDS; \
		if $(MAKE) --no-print-directory $$step; then \
			echo "ci: $$step passed in $$((SECONDS - start)) s"; passed=$$((passed + 1)); \
		else \
			echo "ci: $$step FAILED in $$((SECONDS - start)) s"; failed=$$((failed + 1)); \
			if [[ " $(CI_INDEPENDENT) " != *" $$step "* ]]; then broken=$$step; fi; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD) $(ECO1) build/signoff_bench build/signoff_bench_eco1 build/signoff/$(TOP).early build/signoff/full \
		build/signoff/eco1

FORCE:

# Release 1.1, a functional ECO on the routed 1.0 database
# The released sources stay as they are, and make applies the patch to a
# copy in the build folder.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_STAMPS := $(ECO1)/stamps
ECO1_PATCH := eco/eco1/logit_proc.patch
ECO1_COPIED := rtl model tb tests sim

$(ECO1_STAMPS)/src.sha: FORCE
	@mkdir -p $(ECO1_STAMPS)
	@sha256sum $(ECO1_PATCH) $$(find $(ECO1_COPIED) -type f | sort) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "make: eco1 sources changed"; fi

$(ECO1_SRC)/applied: $(ECO1_STAMPS)/src.sha
	@echo "make: apply $(ECO1_PATCH)"
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	@touch $@

eco1-src: $(ECO1_SRC)/applied

# Synthesis of the patched design, with the released script and settings
$(ECO1_STAMPS)/synth.sha: $(ECO1_SRC)/applied FORCE
	$(call stamp,synth,eco/eco1/design.json $(ECO1_STAMPS)/src.sha flow/scripts/synth.tcl flow/platform.tcl,$(YOSYS_VERSION))

$(ECO1)/1_synth.v: $(ECO1_STAMPS)/synth.sha
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	@echo "make: eco1 synth, eco/eco1/design.json to $(notdir $@)"
	FLOW_IN=eco/eco1/design.json FLOW_OUT=$@ FLOW_REPORTS=$(ECO1)/reports FLOW_THREADS=$(THREADS) \
		yosys -q -l $(ECO1)/logs/1_synth.log -c flow/scripts/synth.tcl

eco1-synth: $(ECO1)/1_synth.v

# Release 1.1 sign-off steps, on the ECO's database, netlists and views
# The view checks take no prerequisites, so a sub-make with the ECO's build
# folder runs them on its views without touching the 1.0 rules.
# The frozen table's exceptions are generated from the ECO's report and
# committed, so a run first checks that this build removed the same cells.
signoff-run-eco1:
	$(PYTHON_EXE) scripts/eco_frozen_except.py $(ECO1)/reports/eco_functional.txt $(ECO1)/frozen.toml
	cmp $(ECO1)/frozen.toml signoff/$(TOP)_eco1.frozen.toml
	signoff run signoff/$(TOP)_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/eco1

netlist-throughput-eco1:
	@mkdir -p $(ECO1)/logs
	scripts/netlist_throughput.sh build/signoff/eco1 'test=workload,cases=cases' 2>&1 | tee $(ECO1)/logs/netlist_throughput.log

check-vt-eco1:
	@mkdir -p $(ECO1)/logs
	FLOW_IN=$(ECO1)/final.odb openroad -exit -no_init scripts/check_vt.tcl 2>&1 | tee $(ECO1)/logs/check_vt.log

# The check counts fill as area, and the ECO starts from a filled layout,
# so it reads a copy of the final layout with the fill taken out.
check-floorplan-eco1:
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	printf 'read_db %s\nremove_fillers\nwrite_db %s\n' $(ECO1)/final.odb $(ECO1_UNFILLED_DB) > $(ECO1)/unfill.tcl
	openroad -exit -no_init -threads 1 $(ECO1)/unfill.tcl > $(ECO1)/logs/unfill.log 2>&1
	FLOW_IN=$(ECO1_UNFILLED_DB) FLOW_REPORTS=$(ECO1)/reports \
		openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(ECO1)/logs/check_floorplan.log

scan-shift-sim-eco1:
	@mkdir -p $(ECO1)/logs
	SCAN_SHIFT_WORK=$(ECO1)/scan_shift scripts/scan_shift_sim.sh $(ECO1)/final.odb $(ECO1)/reports/scan_chains.txt 2>&1 \
		| tee $(ECO1)/logs/scan_shift_sim.log

four-state-sim-eco1:
	@mkdir -p $(ECO1)/logs
	FOUR_STATE_WORK=$(ECO1)/four_state scripts/four_state_sim.sh $(ECO1)/1_synth.v 2>&1 | tee $(ECO1)/logs/four_state_sim.log

host-merge-check-eco1: $(ECO1_SRC)/applied
	@mkdir -p $(ECO1)/logs
	HOST_MERGE_WORK=$(ECO1)/host_merge scripts/host_merge_check.sh $(ECO1_SRC)/rtl/context_lookup.sv 2>&1 \
		| tee $(ECO1)/logs/host_merge_check.log

check-views-eco1:
	@passed=0; failed=0; \
	for check in $(VIEW_CHECKS); do \
		if $(MAKE) --no-print-directory $$check BUILD=$(ECO1) SIGNOFF_CONFIG=signoff/$(TOP)_eco1.toml; then \
			passed=$$((passed + 1)); \
		else \
			echo "check-views-eco1: $$check FAILED"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "check-views-eco1: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off's bench, coverage and mutants on the patched RTL
bench-eco1: $(ECO1_SRC)/applied
	signoff run signoff/$(TOP)_eco1.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_bench_eco1

# Scan shift and four-state simulations
.PHONY: scan-shift-sim four-state-sim host-merge-check

SCAN_DB ?= $(BUILD)/6_scan_stitch.odb

scan-shift-sim: $(SCAN_DB)
	@mkdir -p $(LOGS)
	scripts/scan_shift_sim.sh $(SCAN_DB) $(REPORTS)/scan_chains.txt 2>&1 | tee $(LOGS)/scan_shift_sim.log

four-state-sim: $(BUILD)/1_synth.v
	@mkdir -p $(LOGS)
	scripts/four_state_sim.sh $(BUILD)/1_synth.v 2>&1 | tee $(LOGS)/four_state_sim.log

# The multicycle path of the context lookup's host merge, checked on the RTL
host-merge-check:
	@mkdir -p $(LOGS)
	HOST_MERGE_WORK=$(BUILD)/host_merge scripts/host_merge_check.sh 2>&1 | tee $(LOGS)/host_merge_check.log

# The ECO's rules, after the released stages' inputs are defined
ECO1_UNFILLED_DB := $(ECO1)/unfilled.odb
include flow/eco1.mk
