# Synthesis of rev_b's arbiters and age order on the routed rev_a nets
# (times in ps, capacitance in fF)

# The wrapper has no register, so a virtual clock at the core period carries
# the budgets. Arrivals and required times are those of the routed rev_a
# partition at SS (this stage's own extraction), less the clock insertion at
# the launching flops (277 ps on partition-10, 274 ps on the build with the
# commit rule).
create_clock -name clk_core_virtual -period 853.333

# Pointer-free inputs: the request slot and head registers, behind the tap
# buffers that the stage puts on them. On the build with the commit rule
# head[1] reaches its tap's output 137 ps after its clock, and the bank
# registers that the grants feed are clocked 48 ps before it, so a 70 ps
# budget left the path 36 ps short. 160 ps covers both with a margin.
set_input_delay 160 -clock clk_core_virtual [get_ports {rq_message_n* head_n*}]

# Requests leave the engines' key decode by 523 ps
set_input_delay 250 -clock clk_core_virtual [get_ports request_in*]

# The block comes out of the drain logic at 780 ps, the latest input
set_input_delay 505 -clock clk_core_virtual [get_ports block_*]

# The grants had to be ready by 927 ps for the bank input registers and the
# engines' grant logic
set_output_delay 270 -clock clk_core_virtual [all_outputs]

# A grant net carries up to a dozen gate pins
set_load 6 [all_outputs]
