# ECO plan: the register inputs whose next-state function the gain freeze changes (register/pin, as in the
# patched synthesis netlist). cones.py copies the patched netlist's cone in front of each.
freeze_reg/D                                        # new: AGC_HOLDOFF.FREEZE
u_register_block.register_value_decoded[31]_reg/D   # AGC_HOLDOFF reads FREEZE in bit 31
u_gain_decision.step_down_reg/D                     # no step is decided while frozen
u_gain_decision.step_up_reg/D
u_gain_decision.holding_reg/D                       # the hold-off is loaded only by a step
u_gain_decision.holdoff_count[0]_reg/D
u_gain_decision.holdoff_count[1]_reg/D
u_gain_decision.holdoff_count[2]_reg/D
u_gain_decision.holdoff_count[3]_reg/D
u_gain_decision.holdoff_count[4]_reg/D
u_gain_decision.holdoff_count[5]_reg/D
u_gain_decision.holdoff_count[6]_reg/D
u_gain_decision.holdoff_count[7]_reg/D
u_gain_decision.holdoff_count[8]_reg/D
u_gain_decision.holdoff_count[9]_reg/D
u_gain_decision.holdoff_count[10]_reg/D
u_gain_decision.holdoff_count[11]_reg/D
u_gain_decision.holdoff_count[12]_reg/D
u_gain_decision.holdoff_count[13]_reg/D
u_gain_decision.holdoff_count[14]_reg/D
u_gain_decision.holdoff_count[15]_reg/D
u_gain_decision.spoiled_reg/D                       # a window is spoiled by a step or a running hold-off
code[0]_reg/D                                      # a decided step is dropped while frozen
code[1]_reg/D                                      # a decided step is dropped while frozen
code[2]_reg/D                                      # a decided step is dropped while frozen
code[3]_reg/D                                      # a decided step is dropped while frozen
code[4]_reg/D                                      # a decided step is dropped while frozen
code[5]_reg/D                                      # a decided step is dropped while frozen
