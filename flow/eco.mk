# ECO
# The last repair runs on each level's routed database, from its extraction in a session of its own, and writes
# eco.odb for the final stage.
.PHONY: eco-chain eco-agc

eco-chain: route-chain
	$(call stage,$(CHAIN),,route_rc,openroad,flow/route_rc.tcl,$(CHAIN_COMMON) build/$(CHAIN)/route.stamp)
	$(call stage,$(CHAIN),,eco,openroad,flow/eco.tcl,$(CHAIN_COMMON) flow/antenna_margin.tcl build/$(CHAIN)/route_rc.stamp)

eco-agc: route-agc
	$(call stage,$(TOP),,route_rc,openroad,flow/route_rc.tcl,$(TOP_COMMON) build/$(TOP)/route.stamp)
	$(call stage,$(TOP),,eco,openroad,flow/eco.tcl,$(TOP_COMMON) flow/antenna_margin.tcl build/$(TOP)/route_rc.stamp)
