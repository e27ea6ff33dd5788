.PHONY: early-views-chain ci-early-agc

# PLACED CHAIN VIEWS
# The top's early sign-off needs the chain's LEF and Liberty, and a clean checkout has no routed chain. These views
# come from the placed chain and stay in a folder of their own, so that no stage of the top ever reads them.
EARLY_CHAIN_DIR := build/afton_chain_early
early_view = CORNER=$(1) VIEW_DIR=$(EARLY_CHAIN_DIR) DESIGN=afton_chain BUILD_DIR=build/afton_chain \
	SDC_FILE=constraints/afton_chain.func.sdc CHAIN_DIR=build/afton_chain \
	flow/stage.sh afton_chain_early view_$(1) openroad flow/early_views.tcl -- \
	flow/afton_chain.tcl flow/platform.tcl flow/abstract_lef.tcl flow/pin_antenna.py flow/port_drivers.tcl build/afton_chain/place.stamp

early-views-chain: place-chain
	$(call early_view,slow)
	$(call early_view,fast)
	$(call early_view,typ)

# TOP EARLY SIGN-OFF
# The chain's views are swapped for the placed ones through the configuration's chain variable, so the top's
# configuration stays the one that the whole run uses. An early run takes a block without LEF or Liberty for one not
# built yet and passes it with a note, so a missing view stops the target before the run.
EARLY_CHAIN_VIEWS := $(addprefix $(EARLY_CHAIN_DIR)/afton_chain,.lef _slow.lib _typ.lib _fast.lib)

ci-early-agc: synth-agc early-views-chain
	@for view in $(EARLY_CHAIN_VIEWS); do \
	  if [ ! -s $$view ]; then echo "missing placed chain view $$view"; exit 1; fi; \
	done
	signoff run signoff/afton_agc.toml -j $(THREADS) --early build/afton_agc/synth.v -D chain=$(EARLY_CHAIN_DIR) \
		--out $(CI_OUT)/early_agc
