# Tsavorite-RGE implementation constraints

# Clocks
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_pkt -period 16.0 [get_ports clk_pkt]
create_clock -name clk_ts -period 25.0 [get_ports clk_ts]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]

# Uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 0.400 [get_clocks clk_core]
set_clock_uncertainty -setup 0.480 [get_clocks clk_pkt]
set_clock_uncertainty -setup 0.750 [get_clocks clk_ts]
set_clock_uncertainty -setup 1.200 [get_clocks clk_ring]
set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# scan_mode and scan_en stay free, so that one run repairs the functional
# and the shift paths. scan_mode is a static strap: a register sees either
# scan_clk or its functional clock, which meet only behind the clock muxes.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_pkt clk_ts clk_ring}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew, also at the SRAM inputs, whose own limit no cell meets
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# Packet interface
set pkt_inputs [get_ports {pkt_in_tdata[*] pkt_in_tkeep[*] pkt_in_tvalid pkt_in_tlast pkt_out_tready}]
set pkt_outputs [get_ports {pkt_in_tready pkt_out_tdata[*] pkt_out_tvalid pkt_out_tlast}]
set pkt_clock [at_mean_arrival clk_pkt]
set_input_delay {*}$pkt_clock -max 8.0 $pkt_inputs
set_input_delay {*}$pkt_clock -min 0.0 $pkt_inputs
set_output_delay {*}$pkt_clock -max 7.2 $pkt_outputs
set_output_delay {*}$pkt_clock -min 0.0 $pkt_outputs

# Time base
set ts_inputs [get_ports {ts_time[*] ts_tx_epoch}]
set ts_clock [at_mean_arrival clk_ts]
set_input_delay {*}$ts_clock -max 11.25 $ts_inputs
set_input_delay {*}$ts_clock -min 0.0 $ts_inputs

# Register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_in_sof}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_sof}]
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 16.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 16.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Crossings between the asynchronous domains. Each path is bounded by the
# faster period of its pair, which keeps the bits of a Gray count or a held
# word within one capture cycle, and hold is left to the synchronizers.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks clk_core]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pkt]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pkt]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_ts] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ts] -to [get_clocks clk_core]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ts]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ts]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 16.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pkt]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pkt]
set_max_delay 16.0 -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks clk_ring]
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks clk_ts] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ts] -to [get_clocks clk_ring]

# The reset pin is asynchronous to every clock and reaches only the
# assertion inputs of the reset synchronizers, whose second stage takes the
# release in the domain's own clock. Its recovery and removal checks are
# therefore bounded by the delay of its wire, with no clock latency, and not
# against any one clock edge: at most 10 ns, and at least 0 ns, which keeps
# the removal check timed without a false path.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_min_delay 0.0 -ignore_clock_latency -from [get_ports rst_n]

# Scan ports on the tester's clock
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 20.0 $scan_inputs
set_input_delay {*}$scan_clock -min 0.0 $scan_inputs
set_output_delay {*}$scan_clock -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]

# scan_mode changes only with every clock stopped, so no path from it is timed.
set_false_path -from [get_ports scan_mode]
