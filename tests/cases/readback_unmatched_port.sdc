# Hand-off constraints with a port that matches nothing, a bad input for the readback

create_clock -name core_clk -period 941 [get_ports core_clk]
set_propagated_clock [all_clocks]

# east input under a name that the block does not have
set_input_delay -clock core_clk -max 425 [get_ports {snpreq_rdy}]
set_input_delay -clock core_clk -min 0 [get_ports {snpreq_rdy}]
