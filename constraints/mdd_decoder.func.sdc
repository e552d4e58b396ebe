# mdd_decoder, functional mode (times in ps, capacitance in fF)

# Clocks
set core_period 853.333
set mac_period 2560.0
set ring_period 10000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_mac -period $mac_period [get_ports clk_mac]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Both test controls are low in functional operation (Interface, Partition ports).
set_case_analysis 0 [get_ports scan_en]
# test_mode low selects the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]

# Port drive and load
set data_inputs [get_ports {rx_tvalid rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser rec_credit ring_in_data[*] ring_in_frame scan_in[*]}]
set data_outputs [get_ports {rx_tready pkt_start rec_valid rec_data[*] ring_out_data[*] ring_out_frame scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk_core clk_mac clk_ring rst_core_n rst_mac_n rst_ring_n scan_en test_mode}]
set_load 4 $data_outputs

# The partition keeps 40% of each cycle and leaves 60% to the outside,
# counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside_share 0.6

# Ingress stream (clk_mac, south)
set mac_outside [at_mean_arrival clk_mac]
set mac_budget [expr {$outside_share * $mac_period}]
set_input_delay {*}$mac_outside -max $mac_budget [get_ports {rx_tvalid rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser}]
set_input_delay {*}$mac_outside -min 0 [get_ports {rx_tvalid rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser}]
set_output_delay {*}$mac_outside -max $mac_budget [get_ports rx_tready]
set_output_delay {*}$mac_outside -min 0 [get_ports rx_tready]

# Records and credits (clk_core, north)
set core_outside [at_mean_arrival clk_core]
set core_budget [expr {$outside_share * $core_period}]
set_input_delay {*}$core_outside -max $core_budget [get_ports rec_credit]
set_input_delay {*}$core_outside -min 0 [get_ports rec_credit]
set_output_delay {*}$core_outside -max $core_budget [get_ports {pkt_start rec_valid rec_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pkt_start rec_valid rec_data[*]}]

# Scan ports take the same share of their chain's clock, because the last
# flop of each chain also drives its scan_out in functional operation.
set_input_delay {*}$core_outside -max $core_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max $core_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$mac_outside -max $mac_budget [get_ports {scan_in[8]}]
set_input_delay {*}$mac_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$mac_outside -max $mac_budget [get_ports {scan_out[8]}]
set_output_delay {*}$mac_outside -min 0 [get_ports {scan_out[8]}]

# Register ring (clk_ring, west in, east out)
set ring_outside [at_mean_arrival clk_ring]
set ring_budget [expr {$outside_share * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {scan_in[9]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {scan_out[9]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[9]}]

# Resets
# The resets are asynchronous inputs. An assertion is bounded to one core
# period so that it reaches every synchronizer within one cycle of the
# fastest clock. Their release is timed by the synchronizers, not at the pin,
# but the same bound limits how late the core reset's release reaches them,
# which the cluster's credit hold-off counts on (Specification, Core reset
# release).
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_mac_n rst_ring_n}]
# rx_tready falls combinationally as soon as a reset asserts. That path is
# bounded by one clk_mac period, of which the output delay takes its 60%.
set_max_delay -ignore_clock_latency $mac_period -from [get_ports {rst_core_n rst_mac_n}] -to [get_ports rx_tready]
# Hold is meaningless on an asynchronous input.
set_false_path -hold -from [get_ports {rst_core_n rst_mac_n rst_ring_n}]

# Clock domain crossings
# Every crossing goes through a two-flop synchronizer or a Gray-coded pointer.
# Bounding each path to one period of the faster clock keeps the skew across a
# pointer bus under one sample of either side, so at most one bit is in flight.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_mac] -to [get_clocks clk_core]
# Same bound in the other direction (free pointer and core reset state into clk_mac).
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_mac]
# Ring access request into clk_core, bounded by the core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Ring acknowledge and held read data into clk_ring, bounded by the core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Hold between asynchronous clocks has no common edge to check against.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_mac clk_ring}]
# Hold between asynchronous clocks, from clk_mac.
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks {clk_core clk_ring}]
# Hold between asynchronous clocks, from clk_ring.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_mac}]
