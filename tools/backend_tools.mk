# Tool options of the back-end stages

# The tree builder spends skew on data paths unless bounded, so bound the skew at 60 ps and the
# register clock slew at 55 ps (SS). Clock trees are not delayed to spare hold buffers: cfg_clk
# is balanced against core_clk by the CTS script itself.
CTS_ARGS := -max_skew 60 -max_slew 55 -no_tree_balance

# options of the detailed router beyond OpenROAD's own
DETAILED_ROUTE_ARGS :=

# Hold repair at global routing mends only the ends that miss. By default the repair also pads ends
# that meet hold narrowly, which took 2,030 buffers there and left the routed ECO almost nothing.
GRT_HOLD_ARGS := -hold_missed_only

# Hold repair at the clock tree stage, in the functional mode at both corners and in shift mode at
# the fast corner, mends only the ends that miss its margin too. With padding, shift mode took about 430
# buffers for the writeback bus from wb_if to wb_buffer (run 39), whose ends met the 5 ps margin with
# 9 ps at FF; the routed ECO holds every end to its own margin on the routed wires anyway.
CTS_HOLD_ARGS := -hold_missed_only
SHIFT_HOLD_ARGS := -hold_missed_only
