include tools/tools.mk

TOP := passaic_mfr
SDC := constraints/$(TOP).sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The block's layout (LAYOUT=compact, the default) is built from rtl/ in the
# compact outline of release 1.6. The deep-bank derivative of release 1.7
# (LAYOUT=deep, or the deep-* targets) is a copy of the sources with the files
# of deep/ in place of those of the same names, with six 1,024-word steering
# banks. Its layout is not built yet: its targets are the sources and
# synthesis.
#
# Release 1.4's layout (flow/settings.tcl), release 1.5's metal-only ECO of it
# and the metal-only trial are built at commit 6392f23, as the release notes'
# section Rebuilding a release says. Their scripts, patch and sign-off
# configurations stay in the tree, and no target here runs them.
LAYOUT ?= compact
ifeq ($(LAYOUT),compact)
LAYOUT_NAME := $(TOP)_compact
SETTINGS := flow/settings_compact.tcl
SOURCES :=
RTL := $(RTL_FILES)
else ifeq ($(LAYOUT),deep)
LAYOUT_NAME := $(TOP)_deep
SETTINGS :=
SOURCES := build/$(LAYOUT_NAME)/src
RTL := $(addprefix $(SOURCES)/,$(RTL_FILES))
else
$(error LAYOUT is compact or deep, not $(LAYOUT))
endif
BUILD := build/$(LAYOUT_NAME)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
CONFIG := signoff/$(LAYOUT_NAME).toml
CONFIG_125 := signoff/$(LAYOUT_NAME)_125.toml
DEEP := $(MAKE) --no-print-directory LAYOUT=deep

PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# the SRAM macros of the layout, which synthesis and equivalence read
SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist
ifeq ($(LAYOUT),deep)
SRAM_MACROS += RM_IHPSG13_1P_1024x32_c2_bm_bist
endif
LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# A whole run alone on the machine takes eight threads; CI and make signoff
# run them side by side with four each.
SIGNOFF_JOBS ?= 8
CI_JOBS := 4
SIGNOFF := signoff run $(CONFIG) -j $(SIGNOFF_JOBS)
SIGNOFF_125 := signoff run $(CONFIG_125) -j $(SIGNOFF_JOBS)
CI_SIGNOFF := signoff run $(CONFIG) -j $(CI_JOBS)
CI_SIGNOFF_125 := signoff run $(CONFIG_125) -j $(CI_JOBS)

# checks that CI runs through sign-off
CI_CHECKS := lock,design,bench,mutants,coverage
CI_CHECKS_125 := lock,design,bench
CI_CHECKS_DEEP := lock,design,bench
CI_SIGNOFF_DEEP := signoff run signoff/$(TOP)_deep.toml -j $(CI_JOBS)

# the deep-bank derivative's RTL-level checks, which make signoff runs
DEEP_CHECKS := lock,design,bench,coverage,mutants

.DELETE_ON_ERROR:
PHONY_EXTRA := mbist-window own-checks record sdf status-timed sources \
	signoff-lane-compact signoff-lane-deep handoff-views hold-margin densities trial-synth
.PHONY: $(PHONY_EXTRA) all synth floorplan spare-plan scan pdn place cts route eco finish gds views netlist equiv early check-floorplan ci signoff clean FORCE

PYTHON_EXE ?= /opt/eda/bin/python3

# the functional period of clk that the constraints give; the block's layout is
# built at the 125 MHz grade and signed off at both grades, and the deep-bank
# derivative, which has no 125 MHz grade, at 8.695 ns
ifeq ($(LAYOUT),deep)
CORE_PERIOD := 8.695
else
CORE_PERIOD ?= 8.0
endif
export CORE_PERIOD

all: gds views

# any target of the derivative from the default layout: make deep-synth, ...
ifeq ($(LAYOUT),compact)
deep-%: FORCE
	$(DEEP) $*
endif

# A stage runs again only when the content of its inputs changes. Its stamp holds
# their hashes and its command, and is rewritten only when that text differs, so
# its date moves only then.
define stamp
@mkdir -p $(@D) $(LOGS)
@{ sha256sum $(1) && echo '$(2)' && echo 'CORE_PERIOD=$(CORE_PERIOD)'; } > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v

# the derivative's copy of the sources
ifneq ($(SOURCES),)
$(STAMPS)/synth: sources
endif

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) $(SDC) $(SYNTH_SCRIPTS),$(SYNTH) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) $(SYNTH) $(RTL) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)|FLOW-040' $(LOGS)/synth.log

synth: $(SYNTH_NETLIST)

# layout stages
FLOW_COMMON := $(SDC) flow/setup.tcl $(SETTINGS)
FLOW_ENV := RESULTS_DIR=$(BUILD) SDC_FILE=$(SDC) LAYOUT_SETTINGS=$(SETTINGS)
PIN_FILE := $(if $(SETTINGS),flow/$(shell sed -n 's/^set pin_file //p' $(SETTINGS)))

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) flow/floorplan.tcl $(PIN_FILE) $(FLOW_COMMON),$(PNR) $(PNR_VERSION))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	$(FLOW_ENV) NETLIST=$(SYNTH_NETLIST) $(PNR) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }

$(STAMPS)/scan: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb flow/scan.tcl $(FLOW_COMMON),$(PNR) $(PNR_VERSION))

$(BUILD)/scan.odb: $(STAMPS)/scan
	$(FLOW_ENV) ODB_FILE=$(BUILD)/floorplan.odb $(PNR) flow/scan.tcl > $(LOGS)/scan.log 2>&1 || { tail -20 $(LOGS)/scan.log; exit 1; }

$(STAMPS)/pdn: $(BUILD)/scan.odb FORCE
	$(call stamp,$(BUILD)/scan.odb flow/pdn.tcl $(FLOW_COMMON),$(PNR) $(PNR_VERSION))

$(BUILD)/pdn.odb: $(STAMPS)/pdn
	$(FLOW_ENV) ODB_FILE=$(BUILD)/scan.odb $(PNR) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || { tail -20 $(LOGS)/pdn.log; exit 1; }

# spare clusters: the grid, count and area from the floorplan's rows
SPARE_PLAN := $(BUILD)/spare_plan.txt

$(SPARE_PLAN): $(BUILD)/floorplan.odb scripts/spare_plan.py
	python3 scripts/spare_plan.py $(BUILD)/floorplan.def $@.next > $(LOGS)/spare_plan.log 2>&1 || { cat $(LOGS)/spare_plan.log; exit 1; }
	cat $(LOGS)/spare_plan.log
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

spare-plan: $(SPARE_PLAN)

# every spare of the placed layout, in its place, with its ties, after each later stage
CHECK_SPARES = python3 scripts/check_spares.py $(BUILD)/place.def

$(STAMPS)/place: $(BUILD)/pdn.odb $(SPARE_PLAN) FORCE
	$(call stamp,$(BUILD)/pdn.odb $(SPARE_PLAN) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_COMMON),$(PNR) $(PNR_VERSION))

$(BUILD)/place.odb: $(STAMPS)/place
	$(FLOW_ENV) SPARE_PLAN=$(SPARE_PLAN) ODB_FILE=$(BUILD)/pdn.odb $(PNR) flow/place.tcl > $(LOGS)/place.log 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }
	grep -E '^spares:' $(LOGS)/place.log

$(STAMPS)/cts: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb flow/cts.tcl $(FLOW_COMMON),$(PNR) $(PNR_VERSION))

$(BUILD)/cts.odb: $(STAMPS)/cts
	$(FLOW_ENV) ODB_FILE=$(BUILD)/place.odb $(PNR) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	$(CHECK_SPARES) $(BUILD)/cts.def

$(STAMPS)/route: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb flow/route.tcl $(FLOW_COMMON),$(PNR) $(PNR_VERSION))

$(BUILD)/route.odb: $(STAMPS)/route
	$(FLOW_ENV) ROUTE_THREADS=$(PNR_THREADS) ODB_FILE=$(BUILD)/cts.odb $(PNR) flow/route.tcl > $(LOGS)/route.log 2>&1 || { tail -20 $(LOGS)/route.log; exit 1; }
	$(CHECK_SPARES) $(BUILD)/route.def

# The closing ECO repairs the routed database on its own extraction, so that a
# clean checkout rebuilds it without an earlier sign-off run.
$(STAMPS)/eco: $(BUILD)/route.odb FORCE
	$(call stamp,$(BUILD)/route.odb flow/eco.tcl $(FLOW_COMMON),$(PNR) $(PNR_VERSION))

$(BUILD)/eco/$(TOP).odb: $(STAMPS)/eco
	$(FLOW_ENV) ROUTE_THREADS=$(PNR_THREADS) SIGNOFF_PARASITICS=$(BUILD)/no-signoff-parasitics ODB_FILE=$(BUILD)/route.odb $(PNR) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || { tail -20 $(LOGS)/eco.log; exit 1; }
	$(CHECK_SPARES) $(BUILD)/eco/$(TOP).def

$(STAMPS)/finish: $(BUILD)/eco/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/eco/$(TOP).odb flow/finish.tcl $(FLOW_COMMON),$(PNR) $(PNR_VERSION))

$(BUILD)/final/$(TOP).odb: $(STAMPS)/finish
	$(FLOW_ENV) ODB_FILE=$(BUILD)/eco/$(TOP).odb $(PNR) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || { tail -30 $(LOGS)/finish.log; exit 1; }
	$(CHECK_SPARES) $(BUILD)/final/$(TOP).def

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb flow/gds.py
	RESULTS_DIR=$(BUILD) $(PYTHON_EXE) flow/gds.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

# hand-off views, one session a corner
VIEW_CORNERS := slow typ fast
$(BUILD)/views/stamp: $(BUILD)/final/$(TOP).odb flow/views.tcl
	for corner in $(VIEW_CORNERS); do \
		$(FLOW_ENV) VIEW_CORNER=$$corner $(PNR) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	touch $@

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco/$(TOP).odb
finish: $(BUILD)/final/$(TOP).odb
gds: $(BUILD)/final/$(TOP).gds
views: $(BUILD)/views/stamp

floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb

# equivalence of the placed netlist with the RTL
EQUIV_DIR := $(BUILD)/equiv
PLACED_NETLIST := $(BUILD)/place.v

$(PLACED_NETLIST): $(BUILD)/place.odb
	ODB_FILE=$< NETLIST=$@ $(PNR_NETLIST) > $(LOGS)/netlist.log 2>&1 || { tail -20 $(LOGS)/netlist.log; exit 1; }

netlist: $(PLACED_NETLIST)

$(STAMPS)/equiv: $(PLACED_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call stamp,$(PLACED_NETLIST) $(SYNTH_NETLIST) $(RTL) $(EQUIV_SCRIPTS),$(EQUIV) $(EQUIV_VERSION) $(SYNTH_REFERENCE) $(SYNTH_VERSION))

$(EQUIV_DIR)/passed: $(STAMPS)/equiv
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_REFERENCE) --top $(TOP) $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(LOGS)/reference.log 2>&1 || { tail -20 $(LOGS)/reference.log; exit 1; }
	$(EQUIV_JOB) $(EQUIV_DIR) $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_BUDGET_S) $(EQUIV_THREADS) $(LIBERTY)
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -3 $(EQUIV_DIR)/run.log
	touch $@

equiv: $(EQUIV_DIR)/passed

# constraints and taps on the placed design
early: $(BUILD)/place.odb
	$(CI_SIGNOFF) --early $(BUILD)/place.def --out $(BUILD)/signoff/early
	$(CI_SIGNOFF_125) --early $(BUILD)/place.def --out $(BUILD)/signoff/early_125

check-floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py $(BUILD)/place.def --settings $(SETTINGS)

# CI: every step runs, and a failed one is named in the last line
# The sign-off runs, the lane and probe builds and the bad inputs read only
# the sources and write folders of their own, so they run beside the rest.
ci:
	@failed=""; deep=""; \
	mkdir -p $(BUILD)/signoff; \
	$(CI_SIGNOFF_125) --only $(CI_CHECKS_125) --out $(BUILD)/signoff/ci_125 > $(BUILD)/signoff/ci_125.log 2>&1 & grade=$$!; \
	$(CI_SIGNOFF) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci > $(BUILD)/signoff/ci.log 2>&1 & main=$$!; \
	if $(DEEP) sources > $(BUILD)/signoff/deep_sources.log 2>&1; then \
		$(CI_SIGNOFF_DEEP) --only $(CI_CHECKS_DEEP) --out $(BUILD)/signoff/ci_deep > $(BUILD)/signoff/ci_deep.log 2>&1 & deep=$$!; \
	else \
		tail -5 $(BUILD)/signoff/deep_sources.log; failed="$$failed deep_sources (the deep organization's checks not run)"; \
	fi; \
	python3 scripts/check_grades.py || failed="$$failed grades"; \
	sh tests/cases/grades_bad.sh || failed="$$failed grades_bad_input"; \
	(cd model && python3 -m unittest -q test_model) || failed="$$failed model"; \
	sh tb/lanes.sh > $(BUILD)/signoff/lanes.log 2>&1 & lanes=$$!; \
	sh tb/probes.sh > $(BUILD)/signoff/probes.log 2>&1 & probes=$$!; \
	sh tests/cases/run_bad_inputs.sh > $(BUILD)/signoff/bad_inputs.log 2>&1 & bad_inputs=$$!; \
	tests/gate_activity/run.sh rtl || failed="$$failed gate_activity"; \
	tests/collar_reset/run.sh rtl || failed="$$failed collar_reset"; \
	tests/status_reset/run.sh rtl || failed="$$failed status_reset"; \
	if $(MAKE) --no-print-directory place; then \
		$(MAKE) --no-print-directory equiv || failed="$$failed equivalence"; \
		$(MAKE) --no-print-directory early || failed="$$failed early"; \
		$(MAKE) --no-print-directory check-floorplan || failed="$$failed floorplan"; \
		sh tests/cases/floorplan_bad.sh $(BUILD)/place.def || failed="$$failed floorplan_bad_input"; \
		sh tests/cases/pins_bad.sh $(BUILD)/place.def || failed="$$failed pins_bad_input"; \
		sh tests/cases/spares_bad.sh $(BUILD)/place.def || failed="$$failed spares_bad_input"; \
		sh tests/cases/floorplan_outline_bad.sh $(BUILD)/place.def || failed="$$failed floorplan_outline_bad_input"; \
	else \
		failed="$$failed place (equivalence, early and floorplan not run)"; \
	fi; \
	wait $$lanes || failed="$$failed lanes"; \
	cat $(BUILD)/signoff/lanes.log; \
	wait $$probes || failed="$$failed probes"; \
	cat $(BUILD)/signoff/probes.log; \
	wait $$bad_inputs || failed="$$failed bad_inputs"; \
	cat $(BUILD)/signoff/bad_inputs.log; \
	wait $$main || failed="$$failed signoff"; \
	cat $(BUILD)/signoff/ci.log; \
	wait $$grade || failed="$$failed signoff_125"; \
	cat $(BUILD)/signoff/ci_125.log; \
	if [ -n "$$deep" ]; then \
		wait $$deep || failed="$$failed signoff_deep"; \
		cat $(BUILD)/signoff/ci_deep.log; \
	fi; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS: $(CI_CHECKS) at 115 MHz, $(CI_CHECKS_125) at 125 MHz, $(CI_CHECKS_DEEP) on the deep-bank derivative, model, lanes 4 and 8 and the deep-bank rejection of 8, bench probes on both organizations, gate activity, collar reset, status reset, placement, equivalence, early sign-off at both grades, floorplan, pins and spares, and the floorplan check against another outline"

# a copy of the sources in folder $(1), with design files in folder $(2)
# that name its RTL
SOURCE_COPIED := rtl tb tests tools model design.json design_125.json
DEEP_FILES := $(sort $(wildcard deep/*.sv))

define source_copy
	rm -rf $(1).next
	mkdir -p $(1).next
	cp -r $(SOURCE_COPIED) $(1).next/
	rm -rf $(1)
	mv $(1).next $(1)
	for design in design.json design_125.json; do \
		python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [sys.argv[2] + "/" + f if f.startswith("rtl/") else f for f in d["files"]]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
			$$design $(1) $(2)/$$design || exit 1; \
	done
endef

# the derivative's copy (LAYOUT=deep)
sources:
	$(if $(SOURCES),$(call source_copy,$(SOURCES),$(BUILD)),@echo "sources: the block builds from rtl/")
ifeq ($(LAYOUT),deep)
	cp $(DEEP_FILES) $(SOURCES)/rtl/
	python3 scripts/deep_design.py $(BUILD)/design.json $(SOURCES)/design.json
	rm -f $(BUILD)/design_125.json $(SOURCES)/design_125.json
endif

# SDF of the layout, one session a corner, and the timed sweep of the core
# reset across the end of an MBIST run on it (about an hour with four
# simulations at once; not part of make signoff). The sweep runs at 8.0 ns,
# the layout's period, over one period around each edge (4 ns each side of
# the reset arrivals' spread).
SDF_CORNERS := slow fast
SDF_LAYOUT := $(BUILD)
STATUS_TIMED_ARGS := --period 8000 --margin 4000
STATUS_TIMED_WORK := build/tests/$(LAYOUT)_status_timed
# the two corners run side by side, each with this many simulations at once
STATUS_TIMED_JOBS := 4
$(SDF_LAYOUT)/sdf/stamp: $(SDF_LAYOUT)/final/$(TOP).gds flow/sdf.tcl $(SDC)
	mkdir -p $(SDF_LAYOUT)/sdf $(LOGS)
	for corner in $(SDF_CORNERS); do \
		$(FLOW_ENV) SDF_CORNER=$$corner ODB_FILE=$(SDF_LAYOUT)/final/$(TOP).odb SPEF_FILE=$(SDF_LAYOUT)/final/$(TOP)_$$corner.spef \
			SDF_FILE=$(SDF_LAYOUT)/sdf/$(TOP)_$$corner.sdf $(PNR) flow/sdf.tcl > $(LOGS)/sdf_$$corner.log 2>&1 || { tail -20 $(LOGS)/sdf_$$corner.log; exit 1; }; \
	done
	touch $@

sdf: $(SDF_LAYOUT)/sdf/stamp

status-timed: $(SDF_LAYOUT)/sdf/stamp
	@mkdir -p build/tests; status=0; pids=""; \
	for corner in $(SDF_CORNERS); do \
		tests/status_timed/run.sh --work $(STATUS_TIMED_WORK)_$$corner --jobs $(STATUS_TIMED_JOBS) $(STATUS_TIMED_ARGS) \
			$(SDF_LAYOUT)/final/$(TOP).v $(SDF_LAYOUT)/sdf/$(TOP)_$$corner.sdf > $(STATUS_TIMED_WORK)_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(SDF_CORNERS); do tail -5 $(STATUS_TIMED_WORK)_$$corner.log; done; \
	exit $$status

# The hold margin of the layout's closing ECO against its clock tree: the
# clock arrivals at the slow and fast corners of the final extraction, and the
# hold-critical register pairs at the fast corner with its parasitics and with
# the nominal extraction (scripts/hold_margin.py).
HOLD_MARGIN := $(BUILD)/hold_margin
ECO_HOLD_MARGIN = $(shell sed -n 's/^set eco_hold_margin //p' $(SETTINGS))
hold-margin: $(BUILD)/final/$(TOP).odb
	rm -rf $(HOLD_MARGIN)
	mkdir -p $(HOLD_MARGIN)
	for run in slow:slow:slow fast:fast:fast nominal:fast:typ; do \
		name=$${run%%:*}; corner=$${run#*:}; corner=$${corner%%:*}; spef=$${run##*:}; \
		CORNER=$$corner DEF_FILE=$(BUILD)/final/$(TOP).def SPEF_FILE=$(BUILD)/final/$(TOP)_$$spef.spef SDC_FILE=$(SDC) \
			ARRIVAL_FILE=$(HOLD_MARGIN)/$$name.tsv PAIRS_FILE=$$( [ $$corner = fast ] && echo $(HOLD_MARGIN)/$${name}_pairs.tsv ) \
			openroad -exit -no_init -no_splash scripts/skew_corners.tcl > $(HOLD_MARGIN)/$$name.log 2>&1 || { tail -3 $(HOLD_MARGIN)/$$name.log; exit 1; }; \
	done
	python3 scripts/hold_margin.py $(HOLD_MARGIN)/slow.tsv $(HOLD_MARGIN)/fast.tsv $(HOLD_MARGIN)/fast_pairs.tsv \
		$(HOLD_MARGIN)/nominal_pairs.tsv --setting $(ECO_HOLD_MARGIN)

# densities of the band and the lane region on the placed layout
densities:
	python3 scripts/band_density.py $(BUILD)/place.def

# Trial synthesis of the deep-bank derivative (LAYOUT=deep) beside the
# block's sources synthesized at the same 8.695 ns: the cells and area of each
# netlist, counted as the floorplan's scan stage will hold them, and the worst
# read path from each kind of SRAM to its capture and collar registers.
TRIAL := build/trial
MACRO_1024_LEF := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef

trial-synth:
	$(DEEP) synth
	$(MAKE) --no-print-directory synth
	rm -rf $(TRIAL)/compact_8695
	mkdir -p $(TRIAL)/compact_8695
	CORE_PERIOD=8.695 SYNTH_OUT=$(TRIAL)/compact_8695 $(SYNTH) $(RTL_FILES) > $(TRIAL)/compact_8695.log 2>&1 || { tail -20 $(TRIAL)/compact_8695.log; exit 1; }
	@for netlist in deep:build/$(TOP)_deep/synth compact_8695:$(TRIAL)/compact_8695 compact_8000:build/$(TOP)_compact/synth; do \
		name=$${netlist%%:*}; dir=$${netlist#*:}; \
		echo "== $$name"; \
		python3 scripts/cell_area.py $$dir/synth.v --macro-lef $(MACRO_1024_LEF) || exit 1; \
		python3 scripts/cell_area.py $$dir/synth.v --scan --macro-lef $(MACRO_1024_LEF) | grep -E '^(cell area|flops)' || exit 1; \
		python3 scripts/read_paths.py $$dir/macro_paths.rpt || exit 1; \
	done 2>&1 | tee $(TRIAL)/summary.txt

# The whole sign-off of the layout, built at 8.0 ns, at both grades, with the
# project's own checks on it, and the deep-bank derivative's RTL-level checks.
# Two lanes run side by side with four threads a sign-off run: the layout's
# two runs and own checks, and the derivative's checks. Each lane writes its
# log to build/signoff/lane_*.log.
OWN_LAYOUT := $(BUILD)
OWN_SIGNOFF := build/signoff/$(LAYOUT_NAME)
OWN_SIGNOFF_125 := build/signoff/$(LAYOUT_NAME)_125
MBIST_OUT := $(OWN_SIGNOFF_125)-mbist-window
LANE_JOBS := 4
LANES := build/signoff

signoff-lane-compact:
	@status=0; $(SIGNOFF) || status=1; $(SIGNOFF_125) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

# the deep-bank derivative at RTL: sign-off's function checks and the own
# tests of the MBIST status, the clock gates and the collars on its sources
DEEP_SOURCES := build/$(TOP)_deep/src

signoff-lane-deep:
	@failed=""; \
	if $(DEEP) sources; then \
		signoff run signoff/$(TOP)_deep.toml -j $(LANE_JOBS) --only $(DEEP_CHECKS) || failed="$$failed signoff"; \
		$(DEEP_SOURCES)/tests/status_reset/run.sh rtl || failed="$$failed status_reset"; \
		$(DEEP_SOURCES)/tests/gate_activity/run.sh rtl || failed="$$failed gate_activity"; \
		$(DEEP_SOURCES)/tests/collar_reset/run.sh rtl || failed="$$failed collar_reset"; \
	else \
		failed="$$failed sources"; \
	fi; \
	if [ -n "$$failed" ]; then echo "DEEP RTL FAIL:$$failed"; exit 1; fi; \
	echo "DEEP RTL PASS: $(DEEP_CHECKS), status reset, gate activity and collar reset on the deep-bank derivative's sources"

ifeq ($(LAYOUT),compact)
signoff: gds views
	@status=0; mkdir -p $(LANES); \
	$(MAKE) --no-print-directory SIGNOFF_JOBS=$(LANE_JOBS) signoff-lane-compact > $(LANES)/lane_compact.log 2>&1 & lane_compact=$$!; \
	$(MAKE) --no-print-directory signoff-lane-deep > $(LANES)/lane_deep.log 2>&1 & lane_deep=$$!; \
	wait $$lane_compact || status=1; wait $$lane_deep || status=1; \
	for lane in compact deep; do echo "== lane $$lane"; grep -E '^(SIGNOFF|OWN CHECKS|DEEP RTL|PASS|FAIL)' $(LANES)/lane_$$lane.log; done; \
	if [ $$status -eq 0 ]; then echo "RELEASE SIGN-OFF PASS: both grades and the own checks of the layout, the deep-bank derivative's RTL-level checks"; \
	else echo "RELEASE SIGN-OFF FAIL: see $(LANES)/lane_*.log"; fi; \
	exit $$status
else
signoff: signoff-lane-deep
endif

# after a change that moves the main figures: the whole run, written to runs/signoff.csv
record: gds views
	$(SIGNOFF) --record
	$(SIGNOFF_125) --record

# Sign-off's power and drop on the March phase of the first MBIST run, whose
# currents the electromigration check also judges.
mbist-window:
	signoff run $(CONFIG_125) -j $(SIGNOFF_JOBS) --only power,ir -D run=mbist -D from=mbist_start_ns -D to=mbist_end_ns --out $(MBIST_OUT)

own-checks: mbist-window
	@failed=""; \
	tests/scan_shift/run.sh --report $(OWN_LAYOUT)/scan_chains.txt $(OWN_LAYOUT)/final/$(TOP).v || failed="$$failed scan_shift"; \
	tests/xcheck/run.sh rtl || failed="$$failed xcheck_rtl"; \
	tests/xcheck/run.sh $(OWN_LAYOUT)/final/$(TOP).v || failed="$$failed xcheck"; \
	tests/gate_mbist/run.sh rtl || failed="$$failed gate_mbist_rtl"; \
	tests/gate_mbist/run.sh $(OWN_LAYOUT)/final/$(TOP).v || failed="$$failed gate_mbist"; \
	tests/gate_tap/run.sh rtl || failed="$$failed gate_tap_rtl"; \
	tests/gate_tap/run.sh $(OWN_LAYOUT)/final/$(TOP).v || failed="$$failed gate_tap"; \
	tests/gate_activity/run.sh rtl || failed="$$failed gate_activity"; \
	tests/collar_reset/run.sh rtl || failed="$$failed collar_reset"; \
	tests/status_reset/run.sh rtl || failed="$$failed status_reset_rtl"; \
	tests/status_reset/run.sh $(OWN_LAYOUT)/final/$(TOP).v || failed="$$failed status_reset"; \
	$(MAKE) --no-print-directory equiv || failed="$$failed equiv"; \
	sh tb/lanes.sh || failed="$$failed lanes"; \
	python3 scripts/check_floorplan.py $(BUILD)/place.def --settings $(SETTINGS) || failed="$$failed floorplan"; \
	$(CHECK_SPARES) $(OWN_LAYOUT)/final/$(TOP).def || failed="$$failed spares"; \
	python3 scripts/spare_list.py $(OWN_LAYOUT)/final/$(TOP).def $(OWN_LAYOUT)/spare_reach.csv --reach \
		> $(OWN_LAYOUT)/spare_reach.txt 2>&1 || failed="$$failed spare_reach"; \
	grep -E '^reach:|^SPARE REACH' $(OWN_LAYOUT)/spare_reach.txt || tail -3 $(OWN_LAYOUT)/spare_reach.txt; \
	sh tests/cases/spare_reach_bad.sh $(OWN_LAYOUT)/final/$(TOP).def || failed="$$failed spare_reach_bad_input"; \
	DEF_FILE=$(OWN_LAYOUT)/final/$(TOP).def SPEF_FILE=$(OWN_LAYOUT)/final/$(TOP)_slow.spef openroad -exit -no_init -no_splash scripts/clock_check.tcl || failed="$$failed clock"; \
	for corner in slow fast; do \
		RESET_CORNER=$$corner CORE_PERIOD=8.0 DEF_FILE=$(OWN_LAYOUT)/final/$(TOP).def SPEF_FILE=$(OWN_LAYOUT)/final/$(TOP)_$$corner.spef \
			openroad -exit -no_init -no_splash scripts/reset_arrival.tcl | grep -E '^reset_arrival|^RESET|cannot' || failed="$$failed reset_arrival_$$corner"; \
	done; \
	sh tests/cases/reset_arrival_bad.sh $(OWN_LAYOUT)/final || failed="$$failed reset_arrival_bad_input"; \
	python3 scripts/ir_check.py $(OWN_SIGNOFF_125) || failed="$$failed ir"; \
	python3 scripts/em_check.py $(OWN_LAYOUT)/final/$(TOP).def $(OWN_SIGNOFF_125)/ir --mbist $(MBIST_OUT)/ir || failed="$$failed em"; \
	python3 scripts/worst_paths.py $(OWN_SIGNOFF)/timing || failed="$$failed worst_paths"; \
	python3 scripts/worst_paths.py $(OWN_SIGNOFF_125)/timing || failed="$$failed worst_paths_125"; \
	python3 scripts/monitor_density.py $(OWN_LAYOUT)/final/$(TOP).def $(OWN_SIGNOFF_125)/power/instances.tsv || failed="$$failed monitor"; \
	$(MAKE) --no-print-directory hold-margin || failed="$$failed hold_margin"; \
	sh tests/cases/hold_margin_bad.sh $(HOLD_MARGIN) || failed="$$failed hold_margin_bad_input"; \
	sh tests/cases/floorplan_outline_bad.sh $(BUILD)/place.def || failed="$$failed floorplan_outline_bad_input"; \
	$(MAKE) --no-print-directory densities || failed="$$failed densities"; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS on $(OWN_LAYOUT)"

# hand-off to chip integration
# It builds nothing of the layout. The views are written from $(OWN_LAYOUT)/final,
# and the target fails unless the last whole sign-off run passed on that layout.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := build/handoff_work_$(LAYOUT)
PIN_DOC := doc/pins_$(LAYOUT).rst
HANDOFF_LOG := $(HANDOFF)/handoff.log
HANDOFF_TEST_MODES := shift mbist

.PHONY: handoff
handoff: handoff-views

handoff-views:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	python3 scripts/handoff_reports.py $(OWN_LAYOUT)/final $(TOP) $(HANDOFF)/reports --whole $(OWN_SIGNOFF) --whole $(OWN_SIGNOFF_125) --window $(MBIST_OUT) > $(HANDOFF_LOG) 2>&1 || { cat $(HANDOFF_LOG); exit 1; }
	for corner in $(VIEW_CORNERS); do \
		RESULTS_DIR=$(OWN_LAYOUT) SDC_FILE=$(SDC) VIEWS_DIR=$(HANDOFF) VIEW_CORNER=$$corner $(PNR) flow/views.tcl > $(HANDOFF_WORK)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$$corner.log; exit 1; }; \
	done
	for mode in $(HANDOFF_TEST_MODES); do \
		RESULTS_DIR=$(OWN_LAYOUT) SDC_FILE=$(SDC) VIEWS_DIR=$(HANDOFF) VIEW_MODE=$$mode $(PNR) flow/views.tcl > $(HANDOFF_WORK)/views_$$mode.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$$mode.log; exit 1; }; \
	done
	grep -E '^views:|WARNING|ERROR' $(HANDOFF_WORK)/views_*.log | sed 's|^$(HANDOFF_WORK)/||' >> $(HANDOFF_LOG)
	cp $(OWN_LAYOUT)/final/$(TOP).gds $(OWN_LAYOUT)/scan_chains.txt $(HANDOFF)/
	python3 scripts/pin_table.py $(OWN_LAYOUT)/final/$(TOP).def $(HANDOFF)/pins.rst >> $(HANDOFF_LOG) 2>&1 || { tail -1 $(HANDOFF_LOG); exit 1; }
	python3 scripts/spare_list.py $(OWN_LAYOUT)/final/$(TOP).def $(HANDOFF)/spares.csv --figures $(HANDOFF)/spares.rst \
		>> $(HANDOFF_LOG) 2>&1 || { tail -3 $(HANDOFF_LOG); exit 1; }
	tail -n +2 $(HANDOFF)/pins.rst > $(HANDOFF_WORK)/pins_layout.rst
	tail -n +2 $(PIN_DOC) > $(HANDOFF_WORK)/pins_doc.rst
	if cmp -s $(HANDOFF_WORK)/pins_layout.rst $(HANDOFF_WORK)/pins_doc.rst; then echo "pins: $(PIN_DOC) matches this layout"; \
	else echo "pins: $(PIN_DOC) differs from this layout, write it again with scripts/pin_table.py"; fi >> $(HANDOFF_LOG)
	python3 scripts/handoff_readback.py --pnr '$(PNR)' --work $(HANDOFF_WORK)/readback \
		--def $(OWN_LAYOUT)/final/$(TOP).def --spares $(HANDOFF)/spares.csv --arrivals $(OWN_SIGNOFF)/report.json \
		--lef $(HANDOFF)/$(TOP).lef --netlist $(HANDOFF)/$(TOP).v --gds $(HANDOFF)/$(TOP).gds \
		$(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(HANDOFF)/$(TOP)_$(corner).lib --spef $(corner)=$(HANDOFF)/$(TOP)_$(corner).spef) \
		$(foreach mode,func $(HANDOFF_TEST_MODES),--sdc $(mode)=$(HANDOFF)/$(TOP)_$(mode).sdc) \
		>> $(HANDOFF_LOG) 2>&1 || { tail -20 $(HANDOFF_LOG); exit 1; }
	cat $(HANDOFF_LOG)

# pictures of the layout for the documents, reduced to a 48-colour palette
# so that each stays under 200 kB
PICTURE_WIDTH := 600
PICTURES := floorplan:$(BUILD)/floorplan.def placement:$(BUILD)/place.def routed:$(BUILD)/final/$(TOP).def
PICTURE_PREFIX := $(LAYOUT)_

.PHONY: pictures
pictures: gds
	mkdir -p $(BUILD)/pictures
	for item in $(PICTURES); do \
		name=$${item%%:*}; def=$${item#*:}; \
		QT_QPA_PLATFORM=offscreen DEF_FILE=$$def IMAGE_FILE=$(BUILD)/pictures/$$name.png IMAGE_WIDTH=$(PICTURE_WIDTH) \
			openroad -gui -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture_$$name.log 2>&1 || { tail -5 $(LOGS)/picture_$$name.log; exit 1; }; \
		convert $(BUILD)/pictures/$$name.png -colors 48 PNG8:doc/images/$(PICTURE_PREFIX)$$name.png || exit 1; \
	done
	ls -l doc/images

clean:
	rm -rf $(BUILD)
