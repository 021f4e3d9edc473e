# Hand-off constraints whose core_clk budgets count from the race tracker's root gate, a bad input for the readback
s/-clock core_clk -reference_pin \[get_pins {[^}]*}\]/-clock core_clk -reference_pin [get_pins {u_race_tracker.u_root_gate.u_cell\/CLK}]/g
