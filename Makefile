SHELL := /bin/bash

-include tb/bench.mk
-include model/model.mk
-include checks/sim.mk
-include checks/timing.mk
-include checks/layout.mk
-include checks/spares.mk
-include flow/eco.mk
-include checks/mask_list.mk

# The thread count is part of every stage's stamp and changes placement, so it is pinned to the one the records use.
THREADS := 6
PYTHON ?= python3
export THREADS
export FLOW_DIR := flow
export TMPDIR ?= /tmp

CHAIN := afton_chain
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_VIEWS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CHAIN_SRAM := RM_IHPSG13_2P_256x16_c2_bm_bist
TOP_SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist
TOP := afton_agc
PLATFORM_INPUTS := flow/platform.tcl
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# STAGE RUNNER
# Each stage reruns only when the content of its inputs differs from its stamp. The previous stage's stamp is an
# input, so a change anywhere upstream reaches every later stage.
stage = DESIGN=$(1) BUILD_DIR=build/$(1) SDC_FILE=constraints/$(1).func.sdc CHAIN_DIR=build/$(CHAIN) \
	RTL_FILES="$(2)" flow/stage.sh $(1) $(3) $(4) $(5) -- $(6)

.PHONY: all synth-chain scan-chain floorplan-chain pins-chain pdn-chain global-place-chain place-chain abstract-chain \
	cts-chain grt-chain route-chain final-chain gds-chain \
	synth-agc scan-agc floorplan-agc pins-agc pdn-agc global-place-agc place-agc band-nets \
	cts-agc grt-agc route-agc final-agc gds-agc \
	picture signoff signoff-chain signoff-agc ci ci-flow ci-bench ci-bench-chain ci-lock-chain ci-early-chain ci-early-agc check-floorplan check-floorplan-agc check-floorplan-selftest pin-order clean-flow

all: place-agc

# CHAIN PARTITION
CHAIN_RTL ?= $(call design_files,designs/$(CHAIN).json)
CHAIN_COMMON = flow/$(CHAIN).tcl $(PLATFORM_INPUTS)

synth-chain:
	$(call stage,$(CHAIN),$(CHAIN_RTL),synth,yosys,flow/synth.tcl,$(CHAIN_COMMON) $(CHAIN_RTL))

scan-chain: synth-chain
	$(call stage,$(CHAIN),,scan,openroad,flow/scan.tcl,$(CHAIN_COMMON) build/$(CHAIN)/synth.stamp)

floorplan-chain: scan-chain
	$(call stage,$(CHAIN),,floorplan,openroad,flow/floorplan_chain.tcl,$(CHAIN_COMMON) constraints/$(CHAIN).func.sdc build/$(CHAIN)/scan.stamp)

pins-chain: floorplan-chain
	$(call stage,$(CHAIN),,pins,openroad,flow/pins.tcl,$(CHAIN_COMMON) flow/$(CHAIN).pins build/$(CHAIN)/floorplan.stamp)

pdn-chain: pins-chain
	$(call stage,$(CHAIN),,pdn,openroad,flow/pdn_chain.tcl,$(CHAIN_COMMON) build/$(CHAIN)/pins.stamp)

global-place-chain: pdn-chain
	$(call stage,$(CHAIN),,global_place,openroad,flow/global_place.tcl,$(CHAIN_COMMON) flow/scan_stitch.tcl flow/gate.tcl build/$(CHAIN)/pdn.stamp)

place-chain: global-place-chain
	$(call stage,$(CHAIN),,place,openroad,flow/place.tcl,$(CHAIN_COMMON) flow/spares.tcl flow/spare_sites.py build/$(CHAIN)/global_place.stamp)

cts-chain: place-chain
	$(call stage,$(CHAIN),,cts,openroad,flow/cts_chain.tcl,$(CHAIN_COMMON) flow/cts_repair.tcl build/$(CHAIN)/place.stamp)

grt-chain: cts-chain
	$(call stage,$(CHAIN),,grt,openroad,flow/grt.tcl,$(CHAIN_COMMON) build/$(CHAIN)/cts.stamp)

route-chain: grt-chain
	$(call stage,$(CHAIN),,route,openroad,flow/route.tcl,$(CHAIN_COMMON) flow/antenna_margin.tcl build/$(CHAIN)/grt.stamp)

final-chain: eco-chain
	$(call stage,$(CHAIN),,final,openroad,flow/final.tcl,$(CHAIN_COMMON) build/$(CHAIN)/eco.stamp)

gds-chain: export GDS_LEF_FILES = $(CELL_VIEWS) $(SRAM_DIR)/lef/$(CHAIN_SRAM).lef
gds-chain: export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(CHAIN_SRAM).gds
gds-chain: final-chain
	$(call stage,$(CHAIN),,gds,klayout,flow/gds.py,build/$(CHAIN)/final.stamp)

# The chain's timing views are written one corner a session, because with both corners loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
abstract-chain: final-chain
	$(call stage,$(CHAIN),,abstract,openroad,flow/abstract.tcl,$(CHAIN_COMMON) flow/abstract_lef.tcl flow/pin_antenna.py build/$(CHAIN)/final.stamp)
	CORNER=slow $(call stage,$(CHAIN),,view_slow,openroad,flow/timing_view.tcl,$(CHAIN_COMMON) flow/port_drivers.tcl build/$(CHAIN)/final.stamp)
	CORNER=fast $(call stage,$(CHAIN),,view_fast,openroad,flow/timing_view.tcl,$(CHAIN_COMMON) flow/port_drivers.tcl build/$(CHAIN)/final.stamp)
	CORNER=typ $(call stage,$(CHAIN),,view_typ,openroad,flow/timing_view.tcl,$(CHAIN_COMMON) flow/port_drivers.tcl build/$(CHAIN)/final.stamp)

# TOP LEVEL
TOP_RTL ?= $(call design_files,design.json)
TOP_COMMON = flow/$(TOP).tcl $(PLATFORM_INPUTS)
# The top hashes the chain's views themselves, so a chain rebuilt with the same views leaves the top as it is.
CHAIN_VIEWS = $(addprefix build/$(CHAIN)/$(CHAIN),.lef _slow.lib _fast.lib _typ.lib _latency_slow.txt _latency_fast.txt)

synth-agc:
	$(call stage,$(TOP),$(TOP_RTL),synth,yosys,flow/synth.tcl,$(TOP_COMMON) $(TOP_RTL))

scan-agc: synth-agc abstract-chain
	$(call stage,$(TOP),,scan,openroad,flow/scan.tcl,$(TOP_COMMON) build/$(TOP)/synth.stamp $(CHAIN_VIEWS))

floorplan-agc: scan-agc
	$(call stage,$(TOP),,floorplan,openroad,flow/floorplan_agc.tcl,$(TOP_COMMON) constraints/$(TOP).func.sdc build/$(TOP)/scan.stamp)

pins-agc: floorplan-agc
	$(call stage,$(TOP),,pins,openroad,flow/pins.tcl,$(TOP_COMMON) flow/$(TOP).pins build/$(TOP)/floorplan.stamp)

pdn-agc: pins-agc
	$(call stage,$(TOP),,pdn,openroad,flow/pdn_agc.tcl,$(TOP_COMMON) build/$(TOP)/pins.stamp)

global-place-agc: pdn-agc
	$(call stage,$(TOP),,global_place,openroad,flow/global_place.tcl,$(TOP_COMMON) flow/scan_stitch.tcl flow/gate.tcl build/$(TOP)/pdn.stamp)

place-agc: global-place-agc
	$(call stage,$(TOP),,place,openroad,flow/place.tcl,$(TOP_COMMON) flow/spares.tcl flow/spare_sites.py build/$(TOP)/global_place.stamp)

cts-agc: place-agc abstract-chain
	$(call stage,$(TOP),,cts,openroad,flow/cts_agc.tcl,$(TOP_COMMON) flow/cts_repair.tcl build/$(TOP)/place.stamp)

grt-agc: cts-agc
	$(call stage,$(TOP),,grt,openroad,flow/grt.tcl,$(TOP_COMMON) build/$(TOP)/cts.stamp)

route-agc: grt-agc
	$(call stage,$(TOP),,route,openroad,flow/route.tcl,$(TOP_COMMON) flow/antenna_margin.tcl build/$(TOP)/grt.stamp)

final-agc: eco-agc
	$(call stage,$(TOP),,final,openroad,flow/final.tcl,$(TOP_COMMON) build/$(TOP)/eco.stamp)

gds-agc: export GDS_LEF_FILES = $(CELL_VIEWS) $(SRAM_DIR)/lef/$(CHAIN_SRAM).lef $(SRAM_DIR)/lef/$(TOP_SRAM).lef \
	build/$(CHAIN)/$(CHAIN).lef
gds-agc: export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(CHAIN_SRAM).gds \
	$(SRAM_DIR)/gds/$(TOP_SRAM).gds build/$(CHAIN)/final.gds
gds-agc: final-agc gds-chain
	$(call stage,$(TOP),,gds,klayout,flow/gds.py,build/$(TOP)/final.stamp build/$(CHAIN)/gds.stamp)

band-nets: global-place-agc
	DESIGN=$(TOP) BUILD_DIR=build/$(TOP) SDC_FILE=constraints/$(TOP).func.sdc CHAIN_DIR=build/$(CHAIN) \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/band_nets.tcl 2>&1 | tee build/$(TOP)/logs/band_nets.log; \
		exit $${PIPESTATUS[0]}

# PICTURE
# The chain database must be the one whose abstract the top placed, or picture.py stops.
picture: final-agc final-chain
	ODB=build/$(TOP)/final.odb BOXES=build/$(TOP)/picture.boxes \
		openroad -no_init -no_splash -threads 1 -exit flow/picture.tcl
	ODB=build/$(CHAIN)/final.odb BOXES=build/$(CHAIN)/picture.boxes \
		openroad -no_init -no_splash -threads 1 -exit flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py build/$(TOP)/picture.boxes build/$(CHAIN)/picture.boxes doc/afton_agc_floorplan.png \
		doc/spares_afton_agc.png doc/spares_afton_chain.png

# PIN ORDER
pin-order:
	tclsh flow/write_pins.tcl rtl/afton_pkg.sv flow

# FLOORPLAN CHECK
check-floorplan: global-place-chain
	DESIGN=$(CHAIN) BUILD_DIR=build/$(CHAIN) ODB=build/$(CHAIN)/global_place.odb \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/check_floorplan.tcl 2>&1 | tee build/$(CHAIN)/logs/check_floorplan.log; \
		exit $${PIPESTATUS[0]}

check-floorplan-agc: global-place-agc
	DESIGN=$(TOP) BUILD_DIR=build/$(TOP) ODB=build/$(TOP)/global_place.odb \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/check_floorplan.tcl 2>&1 | tee build/$(TOP)/logs/check_floorplan.log; \
		exit $${PIPESTATUS[0]}

# The bad floorplan in tests/cases must be refused, or the check proves nothing.
check-floorplan-selftest:
	mkdir -p build/selftest
	if DESIGN=$(CHAIN) BUILD_DIR=build/selftest ODB=tests/cases/floorplan_bad.def \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/check_floorplan.tcl > build/selftest/check_floorplan.log 2>&1; \
	then echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep -E '^FAIL' build/selftest/check_floorplan.log
	grep -q -E '^check_floorplan: [0-9]+ failures' build/selftest/check_floorplan.log
	echo "check_floorplan refused the bad floorplan as expected"

# SIGN-OFF
# Every level is built to GDS, then signed off, the chain first, because the top's run needs the chain's whole run.
# The hand-off views are built before the top's sign-off, which compares them with the committed ones. The project's
# own checks follow and read what sign-off wrote (netlists and parasitics). Steps run side by side where their inputs
# allow, each in a make of its own with its log in build/signoff_steps. Each step runs even when an earlier one
# failed, and the last line counts them.
SIGNOFF_OUT := build/signoff
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
OWN_CHECKS := flat-timing trunk-report clock-slew scan-shift four-state topmetal2 utilization extra-drc macro-drc antenna
LAYOUT_SELFTESTS := flat-timing-selftest trunk-report-selftest clock-slew-selftest scan-shift-selftest
CHECK_SELFTESTS := four-state-selftest topmetal2-selftest utilization-selftest extra-drc-selftest macro-drc-selftest \
	antenna-selftest
SIGNOFF_CHAIN_RUN = signoff run signoff/$(CHAIN).toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(CHAIN)
SIGNOFF_AGC_RUN = signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(TOP)

signoff-chain: gds-chain abstract-chain
	$(SIGNOFF_CHAIN_RUN)

signoff-agc: gds-agc
	$(SIGNOFF_AGC_RUN)

# STEPS
# A step's status file holds PASS or FAIL. Build steps come first and in order, because two makes of one stage stop
# each other (stage lock); the sign-off runs and checks build nothing.
STEP_DIR := build/signoff_steps
SIGNOFF_JOBS ?= 4
SIGNOFF_STEPS := build-chain signoff-chain build-agc handoff signoff-agc $(OWN_CHECKS) $(LAYOUT_SELFTESTS) \
	spare-check spare-check-selftest mask-list-selftest
step = $(STEP_DIR)/$(1).status

$(call step,build-chain): STEP_COMMAND = $(MAKE) --no-print-directory gds-chain abstract-chain
$(call step,signoff-chain): STEP_COMMAND = $(SIGNOFF_CHAIN_RUN)
$(call step,build-agc): STEP_COMMAND = $(MAKE) --no-print-directory gds-agc
$(call step,signoff-agc): STEP_COMMAND = $(SIGNOFF_AGC_RUN)
# A step without a command of its own would take the one of the step that needs it, as a target-specific variable.
$(call step,handoff): STEP_COMMAND = $(MAKE) --no-print-directory handoff
$(call step,signoff-chain) $(call step,build-agc): $(call step,build-chain)
# The top's sign-off compares the committed hand-off views with the ones just built, so the hand-off comes first.
$(call step,handoff): $(call step,build-agc)
$(call step,signoff-agc): $(call step,build-agc) $(call step,signoff-chain) $(call step,handoff)
$(foreach check,spare-check spare-check-selftest mask-list-selftest,$(call step,$(check))): $(call step,build-agc)
$(foreach check,topmetal2 utilization extra-drc macro-drc antenna,$(call step,$(check))): $(call step,build-agc)
$(foreach check,flat-timing trunk-report clock-slew scan-shift four-state $(LAYOUT_SELFTESTS),$(call step,$(check))): \
	$(call step,signoff-agc)

$(STEP_DIR)/%.status:
	@start=$$(date +%s); echo "=== $* started"; \
	if $(or $(STEP_COMMAND),$(MAKE) --no-print-directory $*) > $(STEP_DIR)/$*.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo $$verdict > $@; \
	echo "=== $* $$verdict in $$(( ($$(date +%s) - start) / 60 )) min, log in $(STEP_DIR)/$*.log"; \
	grep -E '^SIGNOFF |^[a-z_-]+: (PASS|FAIL)|^[0-9]+ passed' $(STEP_DIR)/$*.log | tail -n 3 | sed 's/^/    /' || true

signoff:
	@rm -rf $(STEP_DIR) && mkdir -p $(STEP_DIR)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(foreach name,$(SIGNOFF_STEPS),$(call step,$(name)))
	@passed=0; failed=0; \
	for name in $(SIGNOFF_STEPS); do \
	  if [ "$$(cat $(STEP_DIR)/$$name.status 2>/dev/null)" = PASS ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$name"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the last line counts them.
CI_OUT := build/ci
CI_STEPS := model-test ci-bench ci-bench-chain ci-lock-chain ci-flow check-floorplan-selftest ci-early-chain synth-agc ci-early-agc \
	four-state $(CHECK_SELFTESTS) handoff-selftest

ci-flow: global-place-chain check-floorplan

ci-bench:
	signoff run signoff/$(TOP).toml -j 12 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench

ci-bench-chain:
	signoff run signoff/$(CHAIN).toml -j 12 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench_chain

ci-lock-chain:
	signoff run signoff/$(CHAIN).toml --only lock,design --out $(CI_OUT)/lock_chain

ci-early-chain: global-place-chain
	signoff run signoff/$(CHAIN).toml --early build/$(CHAIN)/global_place.odb --out $(CI_OUT)/early_chain

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf build/$(CHAIN) build/$(CHAIN)_early build/$(TOP) build/selftest

-include flow/early.mk
-include flow/handoff.mk
