# Writes a synthesized netlist as Yosys JSON, with the cells' pin directions, for cones.py.
# Environment: NETLIST (Verilog in), JSON (out).
yosys -import
source $::env(FLOW_DIR)/platform.tcl
read_liberty -lib $platform_dir/lib/sg13g2_stdcell_$corner_name(slow).lib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty -lib [macro_view $macro lib slow]
}
read_liberty -lib $::env(CHAIN_DIR)/afton_chain_slow.lib
read_verilog $::env(NETLIST)
hierarchy -top afton_agc
write_json $::env(JSON)
