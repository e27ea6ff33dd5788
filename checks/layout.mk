LAYOUT_PYTHON ?= $(PYTHON_EXE)
TOPMETAL2_LAYOUTS ?= build/afton_agc/final.gds build/afton_chain/final.gds
UTILIZATION_CHAIN_DATABASE ?= build/afton_chain/final.odb
UTILIZATION_TOP_DATABASE ?= build/afton_agc/final.odb
TOPMETAL2_CASES := tests/cases/topmetal2_wide_pair.gds tests/cases/topmetal2_narrow_pair.gds
EXTRA_DRC_GDS ?= build/afton_agc/final.gds
EXTRA_DRC_JOBS ?= 6
TOPMETAL2_OUT ?= build/checks/topmetal2
UTILIZATION_OUT ?= build/checks/utilization
EXTRA_DRC_OUT ?= build/checks/extra_drc
EXTRA_DRC_CASES := tests/cases/extra_drc_bad.gds tests/cases/extra_drc_edges.gds
ANTENNA_GDS ?= build/afton_agc/final.gds build/afton_chain/final.gds
ANTENNA_OUT ?= build/checks/antenna
ANTENNA_CASES := tests/cases/antenna_early_diode.gds tests/cases/antenna_late_diode.gds
MACRO_DRC_GDS ?= build/afton_chain/final.gds build/afton_agc/final.gds
MACRO_DRC_JOBS ?= 6
MACRO_DRC_OUT ?= build/checks/macro_drc
MACRO_DRC_CASES := tests/cases/macro_drc_abutted.gds tests/cases/macro_drc_spaced.gds
KIT_DRC_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
MACRO_DRC_DECK_main := $(KIT_DRC_DIR)/ihp-sg13g2.drc
MACRO_DRC_DECK_extra := $(KIT_DRC_DIR)/rule_decks/sg13g2_maximal.drc

.PHONY: topmetal2 topmetal2-selftest utilization utilization-selftest extra-drc extra-drc-selftest antenna antenna-selftest \
	macro-drc macro-drc-selftest

# A run that ends without its verdict line (a crash, a killed tool) is a failure too.
layout_verdict = status=$${PIPESTATUS[0]}; \
	tail -n 1 $(2) | grep -q -E '^$(1): (PASS|FAIL)' || { echo "$(1): FAIL (no verdict, exit $$status)"; status=1; }; \
	exit $$status

# TOPMETAL2
topmetal2:
	mkdir -p $(TOPMETAL2_OUT)
	$(LAYOUT_PYTHON) checks/topmetal2.py --out $(TOPMETAL2_OUT) $(TOPMETAL2_LAYOUTS) 2>&1 \
		| tee $(TOPMETAL2_OUT)/topmetal2.log; \
	$(call layout_verdict,topmetal2,$(TOPMETAL2_OUT)/topmetal2.log)

$(TOPMETAL2_CASES) &: tests/cases/topmetal2_cases.py
	$(LAYOUT_PYTHON) tests/cases/topmetal2_cases.py tests/cases

# Both cases hold TopMetal2, so both fail. Only the wide pairs break TM2.bR.
topmetal2-selftest: $(TOPMETAL2_CASES)
	mkdir -p build/checks/topmetal2/selftest
	if $(LAYOUT_PYTHON) checks/topmetal2.py --out build/checks/topmetal2/selftest tests/cases/topmetal2_wide_pair.gds \
		> build/checks/topmetal2/selftest/wide_pair.log 2>&1; then echo "topmetal2 passed the wide pairs"; exit 1; fi
	grep -F 'TopMetal2 shapes 4, TM2.bR violations 2,' build/checks/topmetal2/selftest/wide_pair.log
	if $(LAYOUT_PYTHON) checks/topmetal2.py --out build/checks/topmetal2/selftest tests/cases/topmetal2_narrow_pair.gds \
		> build/checks/topmetal2/selftest/narrow_pair.log 2>&1; then echo "topmetal2 passed the narrow pairs"; exit 1; fi
	grep -F 'TopMetal2 shapes 10, TM2.bR violations 0,' build/checks/topmetal2/selftest/narrow_pair.log
	if $(LAYOUT_PYTHON) checks/topmetal2.py --out build/checks/topmetal2/selftest build/checks/topmetal2/selftest/missing.gds \
		> build/checks/topmetal2/selftest/missing.log 2>&1; then echo "topmetal2 passed a missing layout"; exit 1; fi
	grep -F 'topmetal2: FAIL' build/checks/topmetal2/selftest/missing.log
	echo "topmetal2 refused every bad layout as expected"

# UTILIZATION
utilization:
	mkdir -p $(UTILIZATION_OUT)
	CHAIN_DATABASE=$(UTILIZATION_CHAIN_DATABASE) TOP_DATABASE=$(UTILIZATION_TOP_DATABASE) OUT_DIR=$(UTILIZATION_OUT) \
		openroad -no_init -no_splash -threads $(THREADS) -exit checks/utilization.tcl 2>&1 \
		| tee $(UTILIZATION_OUT)/utilization.log; \
	$(call layout_verdict,utilization,$(UTILIZATION_OUT)/utilization.log)

# The bad top has a 40 um plain channel and 70 nets across a 26.46 um band, over 60% of its tracks.
utilization-selftest:
	mkdir -p build/checks/utilization/selftest
	if CHAIN_DIR=tests/cases/utilization_bad CHAIN_DATABASE=tests/cases/floorplan_bad.def \
		TOP_DATABASE=tests/cases/utilization_bad/afton_agc.def OUT_DIR=build/checks/utilization/selftest/bad \
		openroad -no_init -no_splash -threads $(THREADS) -exit checks/utilization.tcl \
		> build/checks/utilization/selftest/bad.log 2>&1; then echo "utilization passed the bad top"; exit 1; fi
	grep -F 'utilization: FAIL (channel between u_chain0 and u_chain1 40.16 um; cut at' build/checks/utilization/selftest/bad.log
	if CHAIN_DATABASE=build/checks/utilization/selftest/missing.odb OUT_DIR=build/checks/utilization/selftest/missing \
		openroad -no_init -no_splash -threads $(THREADS) -exit checks/utilization.tcl \
		> build/checks/utilization/selftest/missing.log 2>&1; then echo "utilization passed a missing database"; exit 1; fi
	grep -F 'utilization: FAIL (cannot run' build/checks/utilization/selftest/missing.log
	echo "utilization refused the bad top and the missing database as expected"

# EXTRA DRC
# The kit's extra rules at the top, run in full-height windows because the latch-up rules do not finish on whole rows.
extra-drc:
	mkdir -p $(EXTRA_DRC_OUT)
	$(LAYOUT_PYTHON) checks/extra_drc.py --out $(EXTRA_DRC_OUT) --jobs $(EXTRA_DRC_JOBS) $(EXTRA_DRC_GDS) 2>&1 \
		| tee $(EXTRA_DRC_OUT)/extra_drc.log; \
	$(call layout_verdict,extra_drc,$(EXTRA_DRC_OUT)/extra_drc.log)

$(EXTRA_DRC_CASES) &: tests/cases/extra_drc_cases.py
	$(LAYOUT_PYTHON) tests/cases/extra_drc_cases.py tests/cases

# Windows of 30 um with 5 um of overlap cut both 90 um cases in three. The clean case has a 0.03 um2 Metal1 piece in
# the first window's overlap, which must not be counted.
extra_drc_selftest = $(LAYOUT_PYTHON) checks/extra_drc.py --out build/checks/extra_drc/selftest/$(1) --window 30 --overlap 5 \
	--jobs 3 $(2) > build/checks/extra_drc/selftest/$(1).log 2>&1

extra-drc-selftest: $(EXTRA_DRC_CASES)
	mkdir -p build/checks/extra_drc/selftest
	if $(call extra_drc_selftest,bad,tests/cases/extra_drc_bad.gds); then echo "extra_drc passed the bad layout"; exit 1; fi
	grep -F 'extra_drc: FAIL (3 markers: M2.d 1, M4.d 2)' build/checks/extra_drc/selftest/bad.log
	$(call extra_drc_selftest,edges,tests/cases/extra_drc_edges.gds) || { echo "extra_drc failed the clean layout"; exit 1; }
	grep -F 'extra_drc: PASS (3 windows, ' build/checks/extra_drc/selftest/edges.log
	grep -E '^ +0( +[-0-9.]+){5} +1 +0 +0  done$$' build/checks/extra_drc/selftest/edges/extra_drc.txt
	if $(call extra_drc_selftest,missing_deck,--deck build/checks/extra_drc/selftest/missing.drc tests/cases/extra_drc_edges.gds); \
		then echo "extra_drc passed without a deck"; exit 1; fi
	grep -F 'extra_drc: FAIL (cannot run: deck' build/checks/extra_drc/selftest/missing_deck.log
	if $(call extra_drc_selftest,crash,--deck tests/cases/extra_drc_crash.drc tests/cases/extra_drc_edges.gds); \
		then echo "extra_drc passed a crashed deck"; exit 1; fi
	grep -F 'window 0: klayout exit status 1' build/checks/extra_drc/selftest/crash.log
	if $(call extra_drc_selftest,slow,--deck tests/cases/extra_drc_slow.drc --timeout 3 tests/cases/extra_drc_edges.gds); \
		then echo "extra_drc passed a window that timed out"; exit 1; fi
	grep -F 'window 0: timed out after 3 s' build/checks/extra_drc/selftest/slow.log
	if $(call extra_drc_selftest,no_report,--deck tests/cases/extra_drc_no_report.drc tests/cases/extra_drc_edges.gds); \
		then echo "extra_drc passed without a report"; exit 1; fi
	grep -F 'window 0: no report' build/checks/extra_drc/selftest/no_report.log
	if $(call extra_drc_selftest,cut_report,--deck tests/cases/extra_drc_cut_report.drc tests/cases/extra_drc_edges.gds); \
		then echo "extra_drc passed a cut report"; exit 1; fi
	grep -F 'window 0: unreadable report' build/checks/extra_drc/selftest/cut_report.log
	echo "extra_drc refused every bad layout, deck and report as expected"

# ANTENNA
# The kit's antenna rules with each layer's ratio counted only where a diode is joined through that layer and below
# (checks/antenna.py). The top's layout holds the four chains, so it is read in their context; the chain is read
# alone too.
antenna:
	mkdir -p $(ANTENNA_OUT)
	$(LAYOUT_PYTHON) checks/antenna.py --out $(ANTENNA_OUT) $(ANTENNA_GDS) 2>&1 | tee $(ANTENNA_OUT)/antenna.log; \
	$(call layout_verdict,antenna,$(ANTENNA_OUT)/antenna.log)

$(ANTENNA_CASES) &: tests/cases/antenna_cases.py
	$(LAYOUT_PYTHON) tests/cases/antenna_cases.py tests/cases

# The late diode joins its gate's 40 um2 of Metal1 only through Metal2, which the kit's deck passes and this check
# must not. The early diode joins on Metal1 and passes. A missing layout, a deck without the text that the check
# changes, a run that times out and a klayout that cannot be found must fail.
antenna_selftest = $(LAYOUT_PYTHON) checks/antenna.py --out build/checks/antenna/selftest/$(1) $(2) \
	> build/checks/antenna/selftest/$(1).log 2>&1

antenna-selftest: $(ANTENNA_CASES)
	mkdir -p build/checks/antenna/selftest
	if $(call antenna_selftest,late,tests/cases/antenna_late_diode.gds); then echo "antenna passed the late diode"; exit 1; fi
	grep -E '^  gate at +1\.000 +0\.500 um  worst cumulative ratio +29[0-9]\.[0-9]  Ant\.b_Metal1 ' \
		build/checks/antenna/selftest/late.log
	grep -F 'antenna: FAIL (cases/antenna_late_diode.gds: 1 gates, worst ratio' build/checks/antenna/selftest/late.log
	$(call antenna_selftest,early,tests/cases/antenna_early_diode.gds) || { echo "antenna failed the early diode"; exit 1; }
	grep -F 'antenna: PASS (1 layouts, no gate over a limit)' build/checks/antenna/selftest/early.log
	if $(call antenna_selftest,missing,build/checks/antenna/selftest/missing.gds); then \
		echo "antenna passed a missing layout"; exit 1; fi
	grep -F 'antenna: FAIL (selftest/missing.gds missing)' build/checks/antenna/selftest/missing.log
	if $(call antenna_selftest,old_deck,--deck tests/cases/extra_drc_crash.drc tests/cases/antenna_late_diode.gds); then \
		echo "antenna ran a deck that it cannot derive from"; exit 1; fi
	grep -F "antenna: FAIL (cannot run: the kit's deck holds" build/checks/antenna/selftest/old_deck.log
	if $(call antenna_selftest,slow,--timeout 0 tests/cases/antenna_late_diode.gds); then \
		echo "antenna passed a run that timed out"; exit 1; fi
	grep -F 'antenna: FAIL (cases/antenna_late_diode.gds: timed out after 0 s)' build/checks/antenna/selftest/slow.log
	if $(call antenna_selftest,no_klayout,--klayout build/checks/antenna/selftest/no_klayout tests/cases/antenna_late_diode.gds); \
		then echo "antenna passed without klayout"; exit 1; fi
	grep -F 'antenna: FAIL (cannot run: build/checks/antenna/selftest/no_klayout not found)' \
		build/checks/antenna/selftest/no_klayout.log
	echo "antenna refused every bad layout and deck as expected"

# MACRO DRC
# Sign-off reads the kit's SRAMs as black boxes, so no rule there sees the shapes inside an SRAM against those of a
# neighbouring SRAM or of the cells and wires around it. Both kit decks run flat on windows of 10 um around every SRAM
# of both levels, the top's in its chains too, and every run must pass.
macro_drc_run = $(LAYOUT_PYTHON) checks/extra_drc.py --name macro_drc --macros 'RM_IHPSG13_.*' --margin 10 --overlap 20 \
	--jobs $(MACRO_DRC_JOBS) --deck $(MACRO_DRC_DECK_$(2)) --out $(MACRO_DRC_OUT)/$(1)_$(2) $(3) \
	> $(MACRO_DRC_OUT)/$(1)_$(2).log 2>&1; \
	tail -n 1 $(MACRO_DRC_OUT)/$(1)_$(2).log | sed 's/^/$(1) $(2): /'; \
	tail -n 1 $(MACRO_DRC_OUT)/$(1)_$(2).log | grep -q '^macro_drc: PASS' || failed="$$failed $(1)_$(2)";

macro-drc:
	mkdir -p $(MACRO_DRC_OUT)
	@failed=""; \
	$(foreach gds,$(MACRO_DRC_GDS),$(foreach deck,main extra,$(call macro_drc_run,$(notdir $(patsubst %/,%,$(dir $(gds)))),$(deck),$(gds)))) \
	if [ -n "$$failed" ]; then echo "macro_drc: FAIL ($$failed )"; exit 1; fi; \
	echo "macro_drc: PASS ($(words $(MACRO_DRC_GDS)) layouts, main and extra decks, no markers)"

$(MACRO_DRC_CASES) &: tests/cases/macro_drc_cases.py
	$(LAYOUT_PYTHON) tests/cases/macro_drc_cases.py tests/cases

# The abutted case breaks M2.b and NW.b1 between the two macros of each of its two pairs, and the spaced case is clean.
# In both, each macro breaks M2.a by itself, which is not counted. A layout without a macro must fail.
macro_drc_selftest = $(LAYOUT_PYTHON) checks/extra_drc.py --name macro_drc --macros 'RM_IHPSG13_.*' --jobs 2 \
	--deck $(MACRO_DRC_DECK_main) --out build/checks/macro_drc/selftest/$(1) $(2) > build/checks/macro_drc/selftest/$(1).log 2>&1

macro-drc-selftest: $(MACRO_DRC_CASES) $(EXTRA_DRC_CASES)
	mkdir -p build/checks/macro_drc/selftest
	if $(call macro_drc_selftest,abutted,tests/cases/macro_drc_abutted.gds); then echo "macro_drc passed the abutted macros"; exit 1; fi
	grep -F 'macro_drc: FAIL (4 markers: M2.b 2, NW.b1 2)' build/checks/macro_drc/selftest/abutted.log
	grep -F '4 macros in 2 windows' build/checks/macro_drc/selftest/abutted.log
	$(call macro_drc_selftest,spaced,tests/cases/macro_drc_spaced.gds) || { echo "macro_drc failed the spaced macros"; exit 1; }
	grep -F 'macro_drc: PASS (2 windows, 588 rules, no markers; 4 markers of the 1 macros alone not counted)' \
		build/checks/macro_drc/selftest/spaced.log
	if $(call macro_drc_selftest,no_macro,tests/cases/extra_drc_edges.gds); then echo "macro_drc passed a layout without macros"; exit 1; fi
	grep -F 'macro_drc: FAIL (cannot run: no cell matches' build/checks/macro_drc/selftest/no_macro.log
	echo "macro_drc refused the abutted macros and the layout without macros as expected"
