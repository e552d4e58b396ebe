# Synthesis of rev_b's arbiters and age order on the routed rev_a nets
# (times in ps, capacitance in fF)

# The wrapper has no register, so a virtual clock at the core period carries
# the budgets. Arrivals and required times are those of the routed rev_a
# partition at SS (run partition-10, this stage's own extraction), less the
# 277 ps of clock insertion at the launching flops.
create_clock -name clk_core_virtual -period 853.333

# Pointer-free inputs: the request slot and head registers
set_input_delay 70 -clock clk_core_virtual [get_ports {rq_message_n* head_n*}]

# Requests leave the engines' key decode by 523 ps
set_input_delay 250 -clock clk_core_virtual [get_ports request_in*]

# The block comes out of the drain logic at 780 ps, the latest input
set_input_delay 505 -clock clk_core_virtual [get_ports block_*]

# The grants had to be ready by 927 ps for the bank input registers and the
# engines' grant logic
set_output_delay 270 -clock clk_core_virtual [all_outputs]

# A grant net carries up to a dozen gate pins
set_load 6 [all_outputs]
