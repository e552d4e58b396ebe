# mdd_decoder, scan shift mode (times in ps, capacitance in fF)

# Clocks
# Scan shifts at up to 100 MHz, so every clock runs at 10 ns.
set shift_period 10000.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_mac -period $shift_period [get_ports clk_mac]
create_clock -name clk_ring -period $shift_period [get_ports clk_ring]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# test_mode high passes the reset inputs straight through the synchronizers.
set_case_analysis 1 [get_ports test_mode]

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
set outside_budget [expr {0.6 * $shift_period}]

# Chains 0 to 7 and the core ports (clk_core)
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max $outside_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] rec_credit}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] rec_credit}]
set_output_delay {*}$core_outside -max $outside_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] pkt_start rec_valid rec_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] pkt_start rec_valid rec_data[*]}]

# Chain 8 and the ingress stream (clk_mac)
set mac_outside [at_mean_arrival clk_mac]
set_input_delay {*}$mac_outside -max $outside_budget [get_ports {scan_in[8] rx_tvalid rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser}]
set_input_delay {*}$mac_outside -min 0 [get_ports {scan_in[8] rx_tvalid rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser}]
set_output_delay {*}$mac_outside -max $outside_budget [get_ports {scan_out[8] rx_tready}]
set_output_delay {*}$mac_outside -min 0 [get_ports {scan_out[8] rx_tready}]

# Chain 9 and the register ring (clk_ring)
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max $outside_budget [get_ports {scan_in[9] ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[9] ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_outside -max $outside_budget [get_ports {scan_out[9] ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[9] ring_out_data[*] ring_out_frame}]

# Resets
# With test_mode high the resets reach every register directly. They stay
# asynchronous to the shift clocks and are bounded to one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {rst_core_n rst_mac_n rst_ring_n}]
# Hold is meaningless on an asynchronous input.
set_false_path -hold -from [get_ports {rst_core_n rst_mac_n rst_ring_n}]

# Clock domain crossings
# Chains never cross domains, but the shift clocks stay asynchronous to each
# other. A functional crossing that remains timed is bounded by one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_mac] -to [get_clocks clk_core]
# Same bound, clk_core into clk_mac.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_core] -to [get_clocks clk_mac]
# Same bound, clk_ring into clk_core.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Same bound, clk_core into clk_ring.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Hold between asynchronous clocks has no common edge to check against.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_mac clk_ring}]
# Hold between asynchronous clocks, from clk_mac.
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks {clk_core clk_ring}]
# Hold between asynchronous clocks, from clk_ring.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_mac}]
