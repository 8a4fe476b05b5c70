# Recife-SME functional mode, 150 MHz grade (the grade that the flow closes). The 135 MHz grade's
# constraints set ::recife_core_period to 7.407 and source this file; every port budget is the same
# in nanoseconds in both grades.
source /opt/signoff/sdc.tcl
if {![info exists ::recife_core_period]} {
  set ::recife_core_period 6.667
}

# clocks
create_clock -name clk -period $::recife_core_period [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the clock-path transition to 0.20 ns, the clock slew at which the SRAM read budget takes the
# macros' clock-to-output. At the slow corner this keeps every tree pin near 0.14 ns at the typical
# one, under the 0.15 ns that sign-off allows there.
set_max_transition -clock_path 0.20 [get_clocks clk]
set_max_transition -clock_path 0.20 [get_clocks apb_pclk]

# Propagate the clocks once the tree exists, so that the port budgets follow it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan is off in this mode: scan_mode selects the functional resets and scan_en the
# functional data and clock gate enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# core clock: sample stream, moment stream and scan ports
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {s_valid s_data[*] s_last s_window[*] m_ready scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_ready m_valid m_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 3.3 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 3.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# APB clock: APB3 slave and the APB scan chain
set apb_clock [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# The resets are asserted asynchronously and released through their synchronizers, so
# they carry no clock. The bound keeps each one's path to its reset pins short.
set_max_delay 3.3 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 9.0 -ignore_clock_latency -from [get_ports apb_presetn]

# A reset release has no hold relation to either clock; the bound above stays.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# The clocks are asynchronous. Every crossing is a synchronizer first stage or data held
# stable by the apply and status handshakes, so the path only has to settle within one core
# cycle, which is less than the two synchronizer stages that qualify it.
set_max_delay $::recife_core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay $::recife_core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]

# No hold relation exists between asynchronous clocks; the setup bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
