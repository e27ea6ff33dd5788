# HAND-OFF INPUTS
# HANDOFF_BUILD holds afton_agc/ and afton_chain/ as the flow leaves them. The views go to HANDOFF_DIR, and the
# sessions' dumps and logs to HANDOFF_WORK.
HANDOFF_BUILD ?= build
HANDOFF_DIR ?= $(HANDOFF_BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_BUILD)/handoff_work
HANDOFF_THREADS ?= $(or $(THREADS),2)
HANDOFF_PYTHON ?= python3
HANDOFF_TOP := afton_agc
HANDOFF_CHAIN := afton_chain
HANDOFF_DESIGNS := $(HANDOFF_TOP) $(HANDOFF_CHAIN)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
handoff_corner_slow := slow_1p08V_125C
handoff_corner_typ := typ_1p20V_25C
handoff_corner_fast := fast_1p32V_m40C

# The model's setup and hold at each port must agree with the layout's within 10 ps, both timed without derates
# and input drivers.
HANDOFF_MODEL_TOLERANCE ?= 0.010
# The asynchronous resets are bounded by set_max_delay -ignore_clock_latency, which the model turns into a setup arc
# against the clock, so their slack is left out of the model's comparison.
HANDOFF_MODEL_UNBOUND := rst_smp_n presetn
# Inputs that reach no gate and so carry no antenna figures in the abstract: the register file ignores the byte
# address bits (doc/interface.rst, apb_paddr[1:0]).
HANDOFF_UNLOADED_INPUTS := apb_paddr[0] apb_paddr[1]
# The standalone constraints write each clock arrival to 0.1 ps, so their port slack may move by that much.
HANDOFF_SDC_TOLERANCE ?= 0.0005
# The Liberty's clock tree path arcs are copied from the trunk report's figures, which are written to 0.1 ps, so the
# two may differ by one step of that digit and no more.
HANDOFF_CLOCK_ARC_TOLERANCE ?= 0.0001

OPENROAD_SESSION = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
STA_SESSION = sta -no_init -no_splash -exit
session_env = FLOW_DIR=flow DESIGN=$(1) BUILD_DIR=$(HANDOFF_BUILD)/$(1) CHAIN_DIR=$(HANDOFF_BUILD)/$(HANDOFF_CHAIN) \
	THREADS=$(HANDOFF_THREADS)
# A session that stops without its closing line has failed, whatever its exit code.
run_logged = $(2) > $(3) 2>&1 || { tail -20 $(3); echo "$(1): FAILED, log in $(3)"; exit 1; }; \
	grep -q '$(4)' $(3) || { tail -20 $(3); echo "$(1): no closing line, log in $(3)"; exit 1; }

.PHONY: handoff handoff-inputs handoff-views handoff-checks handoff-selftest views

handoff: handoff-checks
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST.txt | LC_ALL=C sort | xargs sha256sum > MANIFEST.txt
	cat $(HANDOFF_DIR)/checks/summary.txt

# The default build is brought up to date first. Another build folder is taken as it stands.
ifeq ($(HANDOFF_BUILD),build)
handoff-inputs: gds-agc abstract-chain
else
handoff-inputs:
endif
	@for file in $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.gds $(HANDOFF_CHAIN)/final.odb $(HANDOFF_CHAIN)/afton_chain.lef; do \
	  test -f $(HANDOFF_BUILD)/$$file || { echo "handoff: $(HANDOFF_BUILD)/$$file is missing"; exit 1; }; done
	mkdir -p $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc pins trunk checks) \
	  $(addprefix $(HANDOFF_WORK)/,slack logs liberty sdc references)

# COPIES
HANDOFF_COPIES := gds/$(HANDOFF_TOP).gds lef/$(HANDOFF_CHAIN).lef \
	$(foreach corner,$(HANDOFF_CORNERS),lib/$(HANDOFF_CHAIN)_$(corner).lib) \
	$(foreach design,$(HANDOFF_DESIGNS),netlist/$(design).v netlist/$(design).pg.v) \
	pins/$(HANDOFF_TOP).pins pins/$(HANDOFF_CHAIN).pins

$(HANDOFF_DIR)/gds/$(HANDOFF_TOP).gds: $(HANDOFF_BUILD)/$(HANDOFF_TOP)/final.gds | handoff-inputs
	cp $< $@
$(HANDOFF_DIR)/lef/$(HANDOFF_CHAIN).lef: $(HANDOFF_BUILD)/$(HANDOFF_CHAIN)/$(HANDOFF_CHAIN).lef | handoff-inputs
	cp $< $@
$(HANDOFF_DIR)/lib/$(HANDOFF_CHAIN)_%.lib: $(HANDOFF_BUILD)/$(HANDOFF_CHAIN)/$(HANDOFF_CHAIN)_%.lib | handoff-inputs
	cp $< $@
$(HANDOFF_DIR)/netlist/%.pg.v: $(HANDOFF_BUILD)/%/final.pg.v | handoff-inputs
	cp $< $@
$(HANDOFF_DIR)/netlist/%.v: $(HANDOFF_BUILD)/%/final.v | handoff-inputs
	cp $< $@
$(HANDOFF_DIR)/pins/%.pins: flow/%.pins | handoff-inputs
	cp $< $@

# PARASITICS
# Sign-off's own extraction gives each corner's SPEF, so that the views carry what sign-off times. It runs on the
# hand-off build in a folder of its own.
HANDOFF_PARASITICS = $(HANDOFF_WORK)/signoff/$(1)/parasitics/$(handoff_corner_$(2)).spef

$(HANDOFF_WORK)/signoff/%/parasitics.done: $(HANDOFF_BUILD)/%/final.odb | handoff-inputs
	signoff run signoff/$*.toml --only parasitics -j $(HANDOFF_THREADS) -D build=$(HANDOFF_BUILD)/$* \
	  $(if $(filter $(HANDOFF_TOP),$*),-D chain=$(HANDOFF_BUILD)/$(HANDOFF_CHAIN)) --out $(HANDOFF_WORK)/signoff/$* \
	  > $(HANDOFF_WORK)/logs/parasitics_$*.log 2>&1 || { cat $(HANDOFF_WORK)/logs/parasitics_$*.log; exit 1; }
	grep -q '^PASS  parasitics' $(HANDOFF_WORK)/logs/parasitics_$*.log
	touch $@

define handoff_spef
$(HANDOFF_DIR)/spef/$(1).$(2).spef: $(HANDOFF_WORK)/signoff/$(1)/parasitics.done
	cp $(call HANDOFF_PARASITICS,$(1),$(2)) $$@
endef
$(foreach design,$(HANDOFF_DESIGNS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(design),$(corner)))))

# ABSTRACT
$(HANDOFF_DIR)/lef/$(HANDOFF_TOP).lef: $(HANDOFF_BUILD)/$(HANDOFF_TOP)/final.odb flow/handoff/abstract.tcl \
	flow/abstract_lef.tcl flow/pin_antenna.py $(HANDOFF_BUILD)/$(HANDOFF_CHAIN)/$(HANDOFF_CHAIN).lef | handoff-inputs
	$(call run_logged,abstract,$(call session_env,$(HANDOFF_TOP)) LEF_FILE=$@ \
	  $(OPENROAD_SESSION) flow/handoff/abstract.tcl,$(HANDOFF_WORK)/logs/abstract.log,^abstract written)

$(HANDOFF_DIR)/checks/abstract.txt: $(HANDOFF_DIR)/lef/$(HANDOFF_TOP).lef flow/$(HANDOFF_TOP).pins flow/handoff/check_abstract.tcl
	tclsh flow/handoff/check_abstract.tcl $< flow/$(HANDOFF_TOP).pins $@ '$(HANDOFF_UNLOADED_INPUTS)' > /dev/null || true

# STANDALONE CONSTRAINTS
# Each mode and corner gets its own file, generated on the database with that corner's parasitics. The same session
# writes the committed constraints with each reference pinned to the register that the standalone file names, and
# records that register. The port slack of the two files is then compared on the same database. The sourced
# constraints as they stand give the layout's slack for the budgets below.
define handoff_sdc
$(HANDOFF_DIR)/sdc/$(1).$(2).$(3).sdc: constraints/$(1).$(2).sdc flow/handoff/sdc.tcl $(HANDOFF_DIR)/spef/$(1).$(3).spef
	$$(call run_logged,sdc $(1) $(2) $(3),$$(call session_env,$(1)) CORNER=$(3) SDC_IN=$$< SDC_OUT=$$@ \
	  SDC_REFERENCED=$(HANDOFF_WORK)/sdc/$(1).$(2).$(3).referenced.sdc \
	  REFERENCES_FILE=$(HANDOFF_WORK)/references/$(1).$(2).$(3).txt MODE=$(2) SPEF_FILE=$(HANDOFF_DIR)/spef/$(1).$(3).spef \
	  $$(OPENROAD_SESSION) flow/handoff/sdc.tcl,$(HANDOFF_WORK)/logs/sdc_$(1)_$(2)_$(3).log,^standalone constraints written)

$(HANDOFF_WORK)/slack/$(1).$(2).$(3).referenced.txt: $(HANDOFF_DIR)/sdc/$(1).$(2).$(3).sdc flow/handoff/port_slack.tcl
	$$(call run_logged,port slack $(1) $(2) $(3),$$(call session_env,$(1)) CORNER=$(3) VIEW=database CONDITIONS=sdc \
	  SDC_IN=$(HANDOFF_WORK)/sdc/$(1).$(2).$(3).referenced.sdc SPEF_FILE=$(HANDOFF_DIR)/spef/$(1).$(3).spef SLACK_FILE=$$@ \
	  $$(OPENROAD_SESSION) flow/handoff/port_slack.tcl,$(HANDOFF_WORK)/logs/slack_$(1)_$(2)_$(3)_referenced.log,^port slack written)

$(HANDOFF_WORK)/slack/$(1).$(2).$(3).sourced.txt: constraints/$(1).$(2).sdc flow/handoff/port_slack.tcl $(HANDOFF_DIR)/spef/$(1).$(3).spef
	$$(call run_logged,port slack $(1) $(2) $(3),$$(call session_env,$(1)) CORNER=$(3) VIEW=database CONDITIONS=sdc \
	  SDC_IN=$$< SPEF_FILE=$(HANDOFF_DIR)/spef/$(1).$(3).spef SLACK_FILE=$$@ \
	  $$(OPENROAD_SESSION) flow/handoff/port_slack.tcl,$(HANDOFF_WORK)/logs/slack_$(1)_$(2)_$(3)_sourced.log,^port slack written)

$(HANDOFF_WORK)/slack/$(1).$(2).$(3).standalone.txt: $(HANDOFF_DIR)/sdc/$(1).$(2).$(3).sdc flow/handoff/port_slack.tcl
	$$(call run_logged,port slack $(1) $(2) $(3),$$(call session_env,$(1)) CORNER=$(3) VIEW=database CONDITIONS=sdc \
	  SDC_IN=$$< SPEF_FILE=$(HANDOFF_DIR)/spef/$(1).$(3).spef SLACK_FILE=$$@ \
	  $$(OPENROAD_SESSION) flow/handoff/port_slack.tcl,$(HANDOFF_WORK)/logs/slack_$(1)_$(2)_$(3)_standalone.log,^port slack written)

$(HANDOFF_DIR)/checks/sdc_$(1)_$(2)_$(3).txt: $(HANDOFF_WORK)/slack/$(1).$(2).$(3).referenced.txt \
	$(HANDOFF_WORK)/slack/$(1).$(2).$(3).standalone.txt flow/handoff/compare_slack.py
	$(HANDOFF_PYTHON) flow/handoff/compare_slack.py sdc-$(1)-$(2)-$(3) --reference $$(word 1,$$^) \
	  --candidate $$(word 2,$$^) --tolerance $(HANDOFF_SDC_TOLERANCE) --config signoff/$(1).toml --mode $(2) --out $$@ > /dev/null || true
endef
$(foreach design,$(HANDOFF_DESIGNS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc,$(design),$(mode),$(corner))))))

# LIBERTY OF THE BLOCK
# One corner a session, because with several corners loaded every view takes the slow corner's clock to output. The
# model is then timed in a wrapper with the standalone functional constraints. Without derates and input drivers its
# port slack must match the layout's, and with the constraints' own derates and drivers every port budget must hold
# on it.
# write_timing_model writes the clock tree path arcs of the latest and earliest sink by its own measure, in which a
# chain's clock pin counts without the tree inside the chain. The arcs are written again from the trunk report's
# figures under the model's own conditions (ideal_<corner>.csv), and the check holds the Liberty to them.
define handoff_liberty
$(HANDOFF_WORK)/liberty/$(HANDOFF_TOP)_$(1).lib: flow/handoff/liberty.tcl flow/port_drivers.tcl \
	$(HANDOFF_DIR)/spef/$(HANDOFF_TOP).$(1).spef
	$$(call run_logged,liberty $(1),$$(call session_env,$(HANDOFF_TOP)) CORNER=$(1) \
	  SDC_FILE=constraints/$(HANDOFF_TOP).func.sdc SPEF_FILE=$(HANDOFF_DIR)/spef/$(HANDOFF_TOP).$(1).spef LIBERTY_FILE=$$@ \
	  $$(OPENROAD_SESSION) flow/handoff/liberty.tcl,$(HANDOFF_WORK)/logs/liberty_$(1).log,^timing model of)

$(HANDOFF_DIR)/lib/$(HANDOFF_TOP)_$(1).lib: $(HANDOFF_WORK)/liberty/$(HANDOFF_TOP)_$(1).lib \
	$(HANDOFF_DIR)/trunk/ideal_$(1).csv flow/handoff/clock_arcs.tcl
	tclsh flow/handoff/clock_arcs.tcl $$(word 1,$$^) $$(word 2,$$^) $$@

$(HANDOFF_DIR)/checks/clock_arcs_$(1).txt: $(HANDOFF_DIR)/lib/$(HANDOFF_TOP)_$(1).lib \
	$(HANDOFF_DIR)/trunk/ideal_$(1).csv flow/handoff/check_clock_arcs.tcl
	tclsh flow/handoff/check_clock_arcs.tcl clock-arcs-$(1) $$(word 1,$$^) $$(word 2,$$^) \
	  $(HANDOFF_CLOCK_ARC_TOLERANCE) $$@ > /dev/null || true

$(HANDOFF_WORK)/slack/$(HANDOFF_TOP).model.$(1).%.txt: $(HANDOFF_DIR)/lib/$(HANDOFF_TOP)_$(1).lib \
	$(HANDOFF_DIR)/sdc/$(HANDOFF_TOP).func.$(1).sdc flow/handoff/port_slack.tcl
	$$(call run_logged,model slack $(1),$$(call session_env,$(HANDOFF_TOP)) CORNER=$(1) VIEW=model CONDITIONS=$$* \
	  MODEL_LIB=$$< NETLIST=$(HANDOFF_BUILD)/$(HANDOFF_TOP)/final.v SDC_IN=$(HANDOFF_DIR)/sdc/$(HANDOFF_TOP).func.$(1).sdc \
	  SLACK_FILE=$$@ $$(STA_SESSION) flow/handoff/port_slack.tcl,$(HANDOFF_WORK)/logs/model_$(1)_$$*.log,^port slack written)

$(HANDOFF_WORK)/slack/$(HANDOFF_TOP).layout.$(1).ideal.txt: $(HANDOFF_DIR)/sdc/$(HANDOFF_TOP).func.$(1).sdc flow/handoff/port_slack.tcl
	$$(call run_logged,layout slack $(1),$$(call session_env,$(HANDOFF_TOP)) CORNER=$(1) VIEW=database CONDITIONS=ideal \
	  SDC_IN=$$< SPEF_FILE=$(HANDOFF_DIR)/spef/$(HANDOFF_TOP).$(1).spef SLACK_FILE=$$@ \
	  $$(OPENROAD_SESSION) flow/handoff/port_slack.tcl,$(HANDOFF_WORK)/logs/layout_$(1)_ideal.log,^port slack written)

$(HANDOFF_DIR)/checks/liberty_$(1).txt: $(HANDOFF_WORK)/slack/$(HANDOFF_TOP).layout.$(1).ideal.txt \
	$(HANDOFF_WORK)/slack/$(HANDOFF_TOP).model.$(1).ideal.txt flow/handoff/compare_slack.py
	$(HANDOFF_PYTHON) flow/handoff/compare_slack.py liberty-$(1) --reference $$(word 1,$$^) --candidate $$(word 2,$$^) \
	  --tolerance $(HANDOFF_MODEL_TOLERANCE) --skip $(HANDOFF_MODEL_UNBOUND) --config signoff/$(HANDOFF_TOP).toml --mode func --out $$@ > /dev/null || true

$(HANDOFF_DIR)/checks/budgets_$(1).txt: $(HANDOFF_WORK)/slack/$(HANDOFF_TOP).func.$(1).sourced.txt \
	$(HANDOFF_WORK)/slack/$(HANDOFF_TOP).model.$(1).sdc.txt flow/handoff/compare_slack.py
	$(HANDOFF_PYTHON) flow/handoff/compare_slack.py budgets-$(1) --reference $$(word 1,$$^) --candidate $$(word 2,$$^) \
	  --met --config signoff/$(HANDOFF_TOP).toml --mode func --out $$@ > /dev/null || true
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(corner))))

# TRUNK REPORT
# The trunk report of make trunk-report, run on the netlists and parasitics of the hand-off's own extraction, so that
# the hand-off does not wait for the whole sign-off. Its summary is the check, and its tables are views. It gives the
# Liberty's clock figures at every corner of the hand-off, typ included. Every input path is given on the command
# line, because this make exports the default paths of checks/timing.mk, and in the sub-make those would win over its
# ?= defaults.
HANDOFF_TRUNK = $(HANDOFF_WORK)/trunk-report
HANDOFF_TRUNK_CORNERS := slow fast
HANDOFF_TRUNK_FILES := $(foreach corner,$(HANDOFF_TRUNK_CORNERS),table_$(corner).txt trunk_$(corner).csv) \
	$(foreach corner,$(HANDOFF_CORNERS),ideal_$(corner).csv)

$(HANDOFF_DIR)/checks/trunk_report.txt: $(foreach design,$(HANDOFF_DESIGNS),$(HANDOFF_WORK)/signoff/$(design)/parasitics.done) \
	$(HANDOFF_BUILD)/$(HANDOFF_TOP)/final.odb checks/timing.mk checks/trunk_report.tcl checks/timing_common.tcl \
	constraints/$(HANDOFF_TOP).func.sdc
	$(MAKE) --no-print-directory -f checks/timing.mk trunk-report THREADS=$(HANDOFF_THREADS) TRUNK_OUT=$(HANDOFF_TRUNK) \
	  TRUNK_CORNERS="$(HANDOFF_TRUNK_CORNERS)" TRUNK_IDEAL_CORNERS="$(HANDOFF_CORNERS)" \
	  TIMING_TOP_ODB=$(HANDOFF_BUILD)/$(HANDOFF_TOP)/final.odb \
	  TIMING_CHAIN_ODB=$(HANDOFF_BUILD)/$(HANDOFF_CHAIN)/final.odb \
	  TIMING_CHAIN_VIEW=$(HANDOFF_BUILD)/$(HANDOFF_CHAIN)/$(HANDOFF_CHAIN)_%.lib \
	  TIMING_TOP_NETLIST=$(HANDOFF_WORK)/signoff/$(HANDOFF_TOP)/layout/final.v \
	  TIMING_CHAIN_NETLIST=$(HANDOFF_WORK)/signoff/$(HANDOFF_CHAIN)/layout/final.v \
	  TIMING_TOP_SPEF=$(HANDOFF_WORK)/signoff/$(HANDOFF_TOP)/parasitics/@.spef \
	  TIMING_CHAIN_SPEF=$(HANDOFF_WORK)/signoff/$(HANDOFF_CHAIN)/parasitics/@.spef \
	  > $(HANDOFF_WORK)/logs/trunk_report.log 2>&1 || true
	sed -n '/^figure /,$$p' $(HANDOFF_WORK)/logs/trunk_report.log | grep -v '^make' > $@ || true
	tail -n 1 $@ | grep -q -E '^trunk-report: (PASS|FAIL)' || \
	  echo "trunk-report: FAIL (no verdict, log in $(HANDOFF_WORK)/logs/trunk_report.log)" >> $@

# A report that stopped before its tables leaves these views missing, and the hand-off fails on them.
$(addprefix $(HANDOFF_DIR)/trunk/,$(HANDOFF_TRUNK_FILES)): $(HANDOFF_DIR)/trunk/%: $(HANDOFF_DIR)/checks/trunk_report.txt
	cp $(HANDOFF_TRUNK)/$* $@

# VIEWS AND CHECKS
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPIES) lef/$(HANDOFF_TOP).lef $(addprefix trunk/,$(HANDOFF_TRUNK_FILES)) \
	$(foreach corner,$(HANDOFF_CORNERS),lib/$(HANDOFF_TOP)_$(corner).lib) \
	$(foreach design,$(HANDOFF_DESIGNS),$(foreach corner,$(HANDOFF_CORNERS),spef/$(design).$(corner).spef \
	  $(foreach mode,$(HANDOFF_MODES),sdc/$(design).$(mode).$(corner).sdc))))
HANDOFF_CHECKS := $(addprefix $(HANDOFF_DIR)/checks/,abstract.txt trunk_report.txt \
	$(foreach corner,$(HANDOFF_CORNERS),liberty_$(corner).txt budgets_$(corner).txt clock_arcs_$(corner).txt) \
	$(foreach design,$(HANDOFF_DESIGNS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  sdc_$(design)_$(mode)_$(corner).txt))))

handoff-views: $(HANDOFF_VIEWS)

HANDOFF_REFERENCES := $(foreach design,$(HANDOFF_DESIGNS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(design).$(mode).$(corner))))

# A check writes its result and its verdict line whether it passes or not, and the summary counts the verdicts, so
# every check runs even when an earlier one failed. The summary also names each standalone file's reference
# registers, and the committed constraints' own where they take another one.
handoff-checks: $(HANDOFF_CHECKS) $(HANDOFF_VIEWS)
	@{ for check in $(HANDOFF_CHECKS); do \
	    tail -n 1 $$check 2>/dev/null | grep -E ': (PASS|FAIL)' || echo "$$(basename $$check .txt): FAIL (no result)"; \
	  done; \
	  echo; echo "Reference registers of the standalone constraints"; \
	  printf '%-24s %-14s %-70s %s\n' constraints clock register "committed constraints, late arrival offset"; \
	  for name in $(HANDOFF_REFERENCES); do \
	    test -s $(HANDOFF_WORK)/references/$$name.txt || { echo "references-$$name: FAIL (none recorded)"; continue; }; \
	    while read clock register late early committed offset; do \
	      other=-; test "$$committed" = "$$register" || other="$$committed $$offset ps"; \
	      printf '%-24s %-14s %-70s %s\n' $$name $$clock $$register "$$other"; \
	    done < $(HANDOFF_WORK)/references/$$name.txt; \
	  done; echo; } > $(HANDOFF_DIR)/checks/summary.txt; \
	failed=$$(grep -c -E ': FAIL' $(HANDOFF_DIR)/checks/summary.txt); \
	echo "$$failed failed" >> $(HANDOFF_DIR)/checks/summary.txt; \
	test $$failed -eq 0 || { cat $(HANDOFF_DIR)/checks/summary.txt; exit 1; }

# COMMITTED VIEWS
# The text views that the chip team integrates are kept in views/, so that sign-off compares them with the ones just
# built. They are taken only from a hand-off whose checks all passed. The chain's own LEF, Liberty and constraints
# stay inside the block, and GDS, netlists and SPEF are never committed.
VIEWS_DIR ?= views
VIEWS_FILES := lef/$(HANDOFF_TOP).lef pins/$(HANDOFF_TOP).pins $(addprefix trunk/,$(HANDOFF_TRUNK_FILES)) \
	$(foreach corner,$(HANDOFF_CORNERS),lib/$(HANDOFF_TOP)_$(corner).lib \
	  $(foreach mode,$(HANDOFF_MODES),sdc/$(HANDOFF_TOP).$(mode).$(corner).sdc))

views: handoff
	rm -rf $(addprefix $(VIEWS_DIR)/,lef lib pins sdc trunk)
	mkdir -p $(addprefix $(VIEWS_DIR)/,lef lib pins sdc trunk)
	for file in $(VIEWS_FILES); do cp $(HANDOFF_DIR)/$$file $(VIEWS_DIR)/$$file || exit 1; done
	@echo "views: $(words $(VIEWS_FILES)) files copied from $(HANDOFF_DIR) to $(VIEWS_DIR)"

# SELF-TEST
# A bad abstract (a pin on the wrong edge and out of order, a missing pin, a TopMetal2 shape, no VSS, layers left
# open, an unknown statement, an input without antenna figures, an input with them that is listed as unloaded) and a
# drifted slack dump must both be refused. So must the clock pins of release 1.2's Liberty at fast, whose clock tree
# path arcs put the least clk_smp arc above the greatest, against that layout's trunk report figures. The same pins
# with the arcs written again must pass, and then fail without the report, with an unparsed report row and with an
# unparsed line in an arc.
HANDOFF_ARC_LIB := tests/cases/handoff_clock_arcs_old.lib
HANDOFF_ARC_FIGURES := tests/cases/handoff_clock_arcs_ideal.csv
HANDOFF_ARC_TEST = $(HANDOFF_WORK)/selftest/clock_arcs
# Both the check and the generator must refuse the Liberty $(1) with the figures $(2), the check with the message $(3).
arc_refused = if tclsh flow/handoff/check_clock_arcs.tcl selftest $(1) $(2) $(HANDOFF_CLOCK_ARC_TOLERANCE) \
	  $(HANDOFF_ARC_TEST)/result.txt > /dev/null; then echo "handoff-selftest: FAIL ($(1) with $(2) passed)"; exit 1; fi; \
	grep -q -F "$(strip $(3))" $(HANDOFF_ARC_TEST)/result.txt || { echo "handoff-selftest: FAIL (no '$(strip $(3))')"; exit 1; }; \
	if tclsh flow/handoff/clock_arcs.tcl $(1) $(2) $(HANDOFF_ARC_TEST)/refused.lib > /dev/null 2>&1; then \
	  echo "handoff-selftest: FAIL (the generator took $(1) with $(2))"; exit 1; fi

handoff-selftest:
	@mkdir -p $(HANDOFF_WORK)/selftest
	@if tclsh flow/handoff/check_abstract.tcl tests/cases/handoff_abstract_bad.lef tests/cases/handoff_abstract_bad.pins \
	  $(HANDOFF_WORK)/selftest/abstract.txt 'adc0_data[1]' > /dev/null; then \
	  echo "handoff-selftest: FAIL (a bad abstract passed)"; exit 1; fi
	@for pattern in 'unparsed line' 'north edge' 'not in the abstract' 'not after' 'TopMetal2' 'no supply pin VSS' \
	  'no obstruction on Metal2' 'adc0_data\[0\] is an input with no antenna gate area' \
	  'adc0_data\[1\] is listed as an input with no load, but has an antenna gate area'; do \
	  grep -q "$$pattern" $(HANDOFF_WORK)/selftest/abstract.txt || { echo "handoff-selftest: FAIL (no '$$pattern')"; exit 1; }; done
	@if $(HANDOFF_PYTHON) flow/handoff/compare_slack.py selftest --reference tests/cases/handoff_slack_reference.txt \
	  --candidate tests/cases/handoff_slack_drifted.txt --tolerance $(HANDOFF_SDC_TOLERANCE) --met \
	  --config signoff/$(HANDOFF_TOP).toml --mode func --out $(HANDOFF_WORK)/selftest/slack.txt > /dev/null; then \
	  echo "handoff-selftest: FAIL (a drifted slack dump passed)"; exit 1; fi
	@for pattern in 'no end line' 'adc0_data\[1\] setup' 'bb0_valid hold: constrained in one view only' \
	  'budget agc\* output: setup slack'; do \
	  grep -q "$$pattern" $(HANDOFF_WORK)/selftest/slack.txt || { echo "handoff-selftest: FAIL (no '$$pattern')"; exit 1; }; done
	@mkdir -p $(HANDOFF_ARC_TEST)
	@if tclsh flow/handoff/check_clock_arcs.tcl selftest $(HANDOFF_ARC_LIB) $(HANDOFF_ARC_FIGURES) \
	  $(HANDOFF_CLOCK_ARC_TOLERANCE) $(HANDOFF_ARC_TEST)/old.txt > /dev/null; then \
	  echo "handoff-selftest: FAIL (release 1.2's clock tree path arcs passed)"; exit 1; fi
	@for pattern in 'clk_smp rise: min_clock_tree_path 1.40903 ns is above max_clock_tree_path 0.80633 ns' \
	  'clk_smp max_clock_tree_path rise is 0.80633 ns, the trunk report gives 1.6747 ns' \
	  'clk_smp min_clock_tree_path rise is 1.40903 ns, the trunk report gives 1.3961 ns'; do \
	  grep -q "$$pattern" $(HANDOFF_ARC_TEST)/old.txt || { echo "handoff-selftest: FAIL (no '$$pattern')"; exit 1; }; done
	@tclsh flow/handoff/clock_arcs.tcl $(HANDOFF_ARC_LIB) $(HANDOFF_ARC_FIGURES) $(HANDOFF_ARC_TEST)/new.lib > /dev/null
	@tclsh flow/handoff/check_clock_arcs.tcl selftest $(HANDOFF_ARC_TEST)/new.lib $(HANDOFF_ARC_FIGURES) \
	  $(HANDOFF_CLOCK_ARC_TOLERANCE) $(HANDOFF_ARC_TEST)/new.txt > /dev/null || \
	  { echo "handoff-selftest: FAIL (the arcs written from the report were refused)"; exit 1; }
	@sed '$$a clk_smp,rise,8870,1.5000,-' $(HANDOFF_ARC_FIGURES) > $(HANDOFF_ARC_TEST)/unparsed.csv
	@sed '0,/timing_type : min_clock_tree_path;/s//&\n        related_pin : "clk_smp";/' $(HANDOFF_ARC_TEST)/new.lib \
	  > $(HANDOFF_ARC_TEST)/unparsed.lib
	@$(call arc_refused,$(HANDOFF_ARC_TEST)/new.lib,$(HANDOFF_ARC_TEST)/missing.csv,no trunk report figures)
	@$(call arc_refused,$(HANDOFF_ARC_TEST)/new.lib,$(HANDOFF_ARC_TEST)/unparsed.csv,unparsed row 'clk_smp)
	@$(call arc_refused,$(HANDOFF_ARC_TEST)/unparsed.lib,$(HANDOFF_ARC_FIGURES),\
	  unparsed line in the min_clock_tree_path arc of clk_smp: related_pin)
	@echo "handoff-selftest: PASS"
