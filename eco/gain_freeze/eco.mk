# GAIN FREEZE ECO
# Release 1.1 is the released top with the gain freeze patched into its routed database. The released RTL, bench,
# model, constraints and flow stay as they are; the patched copies and every ECO result live in build/gain_freeze.
ECO_DIR := build/gain_freeze
ECO_SIGNOFF_OUT := build/signoff/afton_agc_gain_freeze
ECO_CHECKS_OUT := build/checks/gain_freeze
ECO_RTL = $(call design_files,$(ECO_DIR)/design.json)
eco_env = DESIGN=$(TOP) BUILD_DIR=$(ECO_DIR) SDC_FILE=constraints/$(TOP).func.sdc CHAIN_DIR=build/$(CHAIN) \
	RELEASED_DIR=build/$(TOP)
eco_stage = $(eco_env) RTL_FILES="$(2)" flow/stage.sh gain_freeze $(1) $(3) $(4) -- $(5)
eco_step = $(eco_env) eco/gain_freeze/step.sh $(1) -- $(2) -- $(3)

.PHONY: eco eco-sources synth-eco patch-eco route-eco final-eco gds-eco signoff-eco eco-checks ci-bench-eco ci-model-eco eco-cones-selftest

eco-sources:
	eco/gain_freeze/sources.sh

synth-eco: eco-sources
	$(call eco_stage,synth,$(ECO_RTL),yosys,flow/synth.tcl,$(TOP_COMMON) $(ECO_RTL))

patch-eco: synth-eco gds-agc gds-chain
	mkdir -p $(ECO_DIR)/reports
	$(call eco_step,patch,eco/gain_freeze/patch.sh eco/gain_freeze/cones.py eco/gain_freeze/rename.py eco/gain_freeze/netlist_json.tcl \
		eco/gain_freeze/slack.tcl \
		eco/gain_freeze/endpoints.txt eco/gain_freeze/released.sha256 build/$(TOP)/final.v $(ECO_DIR)/synth.v,\
		eco/gain_freeze/patch.sh)

# The patched database is routed in the patch stage, extracted corner by corner and mended on its routed wires.
route-eco: patch-eco
	$(call eco_stage,patch_route,,openroad,eco/gain_freeze/freeze.tcl,$(TOP_COMMON) eco/gain_freeze/common.tcl $(ECO_DIR)/patch.tcl \
		build/$(TOP)/final.stamp)
	python3 eco/gain_freeze/frozen.py $(ECO_DIR)/reports/freeze_swept.txt $(ECO_DIR)/frozen.toml
	$(call eco_stage,extract,,openroad,eco/gain_freeze/extract.tcl,$(TOP_COMMON) $(ECO_DIR)/patch_route.stamp)
	$(call eco_stage,eco,,openroad,eco/gain_freeze/repair.tcl,$(TOP_COMMON) eco/gain_freeze/common.tcl \
		$(ECO_DIR)/extract.stamp)

final-eco: route-eco
	$(call eco_stage,final,,openroad,flow/final.tcl,$(TOP_COMMON) $(ECO_DIR)/eco.stamp)

gds-eco: export GDS_LEF_FILES = $(CELL_VIEWS) $(SRAM_DIR)/lef/$(CHAIN_SRAM).lef $(SRAM_DIR)/lef/$(TOP_SRAM).lef \
	build/$(CHAIN)/$(CHAIN).lef
gds-eco: export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(CHAIN_SRAM).gds \
	$(SRAM_DIR)/gds/$(TOP_SRAM).gds build/$(CHAIN)/final.gds
gds-eco: final-eco gds-chain
	$(call eco_step,gds,flow/gds.py $(ECO_DIR)/final.stamp build/$(CHAIN)/gds.stamp,\
		$(PYTHON_EXE) flow/gds.py $(ECO_DIR)/final.def $(TOP) $(ECO_DIR)/final.gds)

# SIGN-OFF
SIGNOFF_ECO_RUN = signoff run eco/gain_freeze/afton_agc.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT)

signoff-eco: gds-eco abstract-chain
	$(SIGNOFF_ECO_RUN)

eco: signoff-eco

# OWN CHECKS ON THE PATCHED TOP
# The same checks as on the released top, reading the patched top's database, netlist, parasitics and GDS.
ECO_CHECK_VARS = TIMING_TOP=$(ECO_DIR) TIMING_TOP_SIGNOFF=$(ECO_SIGNOFF_OUT) \
	FLAT_OUT=$(ECO_CHECKS_OUT)/flat-timing TRUNK_OUT=$(ECO_CHECKS_OUT)/trunk-report \
	SLEW_OUT=$(ECO_CHECKS_OUT)/clock-slew SCAN_TOP_NETLIST=$(ECO_DIR)/final.v SCAN_OUT=$(ECO_CHECKS_OUT)/scan_shift \
	FOUR_STATE_RTL="$(ECO_RTL)" FOUR_STATE_OUT=$(ECO_CHECKS_OUT)/four_state \
	TOPMETAL2_LAYOUTS=$(ECO_DIR)/final.gds TOPMETAL2_OUT=$(ECO_CHECKS_OUT)/topmetal2 \
	UTILIZATION_TOP_DATABASE=$(ECO_DIR)/final.odb UTILIZATION_OUT=$(ECO_CHECKS_OUT)/utilization \
	EXTRA_DRC_GDS=$(ECO_DIR)/final.gds EXTRA_DRC_OUT=$(ECO_CHECKS_OUT)/extra_drc
ECO_CHECKS := $(addprefix eco-,flat-timing trunk-report clock-slew scan-shift four-state topmetal2 utilization extra-drc)

.PHONY: $(ECO_CHECKS)
$(ECO_CHECKS): eco-%:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

# CONTINUOUS INTEGRATION
ci-bench-eco: eco-sources
	signoff run eco/gain_freeze/afton_agc.toml -j 12 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench_eco

# HAND-OFF
# The hand-off views of release 1.1 come from a build folder that holds the patched top as afton_agc and the released
# chain. The block LEF and the standalone constraints are then compared with release 1.0's.
ECO_HANDOFF_BUILD := build/handoff_gain_freeze
.PHONY: handoff-eco

handoff-eco: gds-eco
	mkdir -p $(ECO_HANDOFF_BUILD)/checks
	ln -sfn ../gain_freeze $(ECO_HANDOFF_BUILD)/afton_agc
	ln -sfn ../afton_chain $(ECO_HANDOFF_BUILD)/afton_chain
	ln -sfn ../../checks/gain_freeze/trunk-report $(ECO_HANDOFF_BUILD)/checks/trunk-report
	$(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(ECO_HANDOFF_BUILD)
	@# A standalone SDC names its build and that build's hash on its second line, which is left out.
	@for view in lef/afton_agc.lef $(foreach mode,func shift,$(foreach corner,slow typ fast,sdc/afton_agc.$(mode).$(corner).sdc)); do \
	  filter=cat; case $$view in sdc/*) filter="sed 2d";; esac; \
	  if [ ! -f build/handoff/$$view ]; then echo "$$view: no release 1.0 view in build/handoff (make handoff)"; continue; fi; \
	  lines=$$(diff <($$filter build/handoff/$$view) <($$filter $(ECO_HANDOFF_BUILD)/handoff/$$view) | grep -c '^[<>]'); \
	  if [ $$lines -eq 0 ]; then echo "$$view: equal to release 1.0"; \
	  else echo "$$view: $$lines lines differ from release 1.0"; fi; \
	done | tee $(ECO_HANDOFF_BUILD)/handoff/checks/release_compare.txt

# The patched model's own tests, and its cases against the committed ones: the released cases must come out
# unchanged and the freeze cases as committed.
ci-model-eco: eco-sources
	$(MODEL_PYTHON) $(ECO_DIR)/src/model/test_model.py
	rm -rf $(ECO_DIR)/cases && mkdir -p $(ECO_DIR)/cases
	$(MODEL_PYTHON) $(ECO_DIR)/src/model/generate_cases.py $(ECO_DIR)/cases
	@for file in $(ECO_DIR)/cases/*; do \
	  cmp $$file tests/cases/$$(basename $$file) || { echo "$$file differs from tests/cases"; exit 1; }; \
	done; echo "patched model cases equal to tests/cases: $$(ls $(ECO_DIR)/cases | wc -l) files"

# The patch's endpoint check against the released synthesis netlist: the plan passes, and a plan without the
# spoiled flag must be refused.
ECO_SELFTEST := $(ECO_DIR)/selftest
eco_cones = python3 eco/gain_freeze/cones.py $(ECO_SELFTEST)/released.json $(ECO_SELFTEST)/patched.json --endpoints $(1) \
	--liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --inserted 'scan_out*' --tcl $(ECO_SELFTEST)/$(2).tcl \
	--report $(ECO_SELFTEST)/$(2).txt --aliases $(ECO_SELFTEST)/$(2).aliases > $(ECO_SELFTEST)/$(2).log 2>&1

# A clean checkout has no routed chain, so the chain's pin directions come from its placed views.
eco-cones-selftest: synth-agc synth-eco early-views-chain
	mkdir -p $(ECO_SELFTEST)
	NETLIST=build/$(TOP)/synth.v JSON=$(ECO_SELFTEST)/released.json CHAIN_DIR=build/afton_chain_early \
		yosys -q -c eco/gain_freeze/netlist_json.tcl
	NETLIST=$(ECO_DIR)/synth.v JSON=$(ECO_SELFTEST)/patched.json CHAIN_DIR=build/afton_chain_early \
		yosys -q -c eco/gain_freeze/netlist_json.tcl
	$(call eco_cones,eco/gain_freeze/endpoints.txt,plan) || { cat $(ECO_SELFTEST)/plan.log; exit 1; }
	grep -F 'register inputs changed: 28 (as planned)' $(ECO_SELFTEST)/plan.log
	if $(call eco_cones,tests/cases/gain_freeze_endpoints_short.txt,short); then \
		echo "cones.py took a plan without u_gain_decision.spoiled_reg/D"; exit 1; fi
	grep -F 'not planned: u_gain_decision.spoiled_reg/D' $(ECO_SELFTEST)/short.log
	echo "cones.py refused the short plan as expected"

# FREEZE HELD AT 0
# The patched layout against the released one with freeze_reg's output held at 0: only the scan input behind the new
# flop may differ. Held at 1, the check must fail.
FREEZE_OFF_OUT := $(ECO_CHECKS_OUT)/freeze_off
freeze_off = python3 eco/gain_freeze/freeze_off.py $(FREEZE_OFF_OUT)/released.json $(FREEZE_OFF_OUT)/patched.json \
	--liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --freeze $(1)
.PHONY: eco-freeze-off eco-freeze-off-selftest

freeze_off_netlists = mkdir -p $(FREEZE_OFF_OUT) && \
	NETLIST=build/$(TOP)/final.v JSON=$(FREEZE_OFF_OUT)/released.json CHAIN_DIR=build/$(CHAIN) \
		yosys -q -c eco/gain_freeze/netlist_json.tcl && \
	NETLIST=$(ECO_DIR)/final.v JSON=$(FREEZE_OFF_OUT)/patched.json CHAIN_DIR=build/$(CHAIN) \
		yosys -q -c eco/gain_freeze/netlist_json.tcl

eco-freeze-off:
	$(freeze_off_netlists)
	$(call freeze_off,0) 2>&1 | tee $(FREEZE_OFF_OUT)/check.log; exit $${PIPESTATUS[0]}

eco-freeze-off-selftest:
	$(freeze_off_netlists)
	if $(call freeze_off,1) > $(FREEZE_OFF_OUT)/selftest.log 2>&1; then echo "freeze_off passed with FREEZE held at 1"; exit 1; fi
	grep -E '^freeze_off: FAIL \([0-9]+ inputs differ beyond the scan stitch, first .*code' $(FREEZE_OFF_OUT)/selftest.log
	echo "freeze_off refused FREEZE held at 1 as expected"

# LAYOUT CROP
.PHONY: eco-crop
eco-crop: gds-eco
	ODB=$(ECO_DIR)/final.odb BOXES=$(ECO_DIR)/crop.boxes BOXES_MODE=w \
		openroad -no_init -no_splash -threads 1 -exit eco/gain_freeze/crop.tcl
	ODB=build/$(TOP)/final.odb BOXES=$(ECO_DIR)/crop.boxes BOXES_MODE=a SWEPT=$(ECO_DIR)/reports/freeze_swept.txt \
		openroad -no_init -no_splash -threads 1 -exit eco/gain_freeze/crop.tcl
	$(PYTHON_EXE) eco/gain_freeze/crop.py $(ECO_DIR)/crop.boxes doc/gain_freeze_crop.png
