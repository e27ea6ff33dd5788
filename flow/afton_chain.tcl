# SYNTHESIS
set sram_macros {RM_IHPSG13_2P_256x16_c2_bm_bist}
set hard_macros {}
set blackboxes {}
set clock_period_ps 7326
set clock_gate_min_flops 4

# FLOORPLAN
set partition_utilization 0.52
set strap_pitch 76.8                   ;# TopMetal1, 160 sites, shared with the top
set chain_step_pitches 14.5            ;# one chain and one channel, so that the top comes out at 5 to 1
set channel_width 20.0                 ;# between neighbouring chains at the top
set core_margin_x 4.8
set core_margin_y 3.78
set sram_halo 4.0
set sram_pair_gap 2.10                ;# five 0.42 um tracks between back-to-back banks, over NW.b1 (1.8 um)

# PINS
set pin_pitch_max 6.0

# POWER GRID
set rail_width 0.44
set strap_width_m5 2.0
set strap_pitch_m5 37.8                ;# under the 47 um of each SRAM supply pin, so both its rails are crossed
set strap_width_tm1 4.0
set strap_offset_tm1 19.2

# PLACEMENT
set max_wire_length 1000               ;# um between repeaters on a long net
set place_density 0.62
set spare_radius 150                     ;# um, cover radius of the spare clusters before legalization
set spare_clocks {canceller clk_canceller gain clk_canceller histogram clk_histogram readout clk_histogram}
# Spare mixes by region. The full mix changes a register bit or reset value, an enable, a read-back or a re-timed
# bit; its tie-high is for a used flop's RESET_B.
set spare_full {sdfrbpq_1 mux2_1 nand2_1 nand2_1 nor2_1 and2_1 or2_1 xor2_1 xnor2_1 a21oi_1 o21ai_1 inv_1 inv_1
  buf_2 tiehi}
set spare_mixes [list canceller $spare_full gain $spare_full histogram $spare_full \
  readout [concat $spare_full mux2_1]]
set signal_layers Metal2-Metal5
set setup_margin 0.0

# CLOCK TREE
set clock_wire_layer Metal4
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_pad_buffer sg13g2_buf_4
set clock_cluster_size 8               ;# the kit's fanout limit
set clock_cluster_diameter 60
set clock_buffer_distance 100
set latency_match_step 0.08            ;# about one buffer at slow
set hold_margin 0.05
set max_data_slew 0.5                 ;# ns, repair only

# ROUTING
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set route_iterations 64
