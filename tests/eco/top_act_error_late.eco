# act_out_error a cycle after the other action outputs, from a spare flop behind u_rule.act_error
# D takes the register's QN net, so the spare's QN carries the error a cycle late in true polarity. It drives the
# port buffer in place of the inverter _18402_, which is left without a load.
add act_error_late flop u_rule.act_error$_SDFF_PP0_

# nearest ungated leaf of clk to spare_c40_flop_0
# The nearer leaves below u_command.u_word_gate and u_command.u_copy_gate are gated, and a register there would
# miss every cycle in which its gate is closed.
connect act_error_late CLK clknet_leaf_233_clk
connect act_error_late D _04527_

# the add line frees every input, so the scan pins go back on the cluster's tie-low net
connect act_error_late SE spare_c40_low
connect act_error_late SI spare_c40_low
connect act_error_late QN eco_act_error_late
connect output961 A eco_act_error_late
