# clock, every domain on core_clk through its test clock mux
create_clock -name core_clk -period 40.0 [get_ports core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clear and preset arcs timed, as in the functional mode
set ::sta_preset_clear_arcs_enabled 1

# test_mode selects core_clk at every test clock mux, the pin reset in every
# reset synchronizer and the chain ends at the video pins
set_case_analysis 1 [get_ports test_mode]
# scan_en low, so every scan flop takes D on the capture edge
set_case_analysis 0 [get_ports scan_en]

# tester
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# Every pin is driven and strobed on core_clk with the shift mode's budget.
# rst_n and frame_pulse have no exception here, so their paths are timed like
# any other input, recovery and removal included.
set tester_inputs [get_ports {rxa_* rxb_* pix_clk frame_pulse spi_sclk spi_cs_n spi_mosi rst_n}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]

# The tester strobes no output in a capture cycle in which it asserts rst_n.
# The clears reach the scan outputs through the video delay cells and the
# pads, and with the hold delay that the release needs on rst_n this takes
# longer than the output budget leaves. The release keeps its recovery and
# removal checks, and the clears their paths to the registers.
set_false_path -setup -from [get_ports rst_n] -through [get_pins u_core/u_reset_*/u_bypass/X] -to [all_outputs]
