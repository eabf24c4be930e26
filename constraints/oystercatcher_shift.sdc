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
# scan_en holds every scan flop on its scan input while the chains shift
set_case_analysis 1 [get_ports scan_en]
# the tester holds rst_n released while the chains shift
set_case_analysis 1 [get_ports rst_n]

# tester
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# scan in on rxa_data[3:0] and rxb_data[3:0], scan out on vid_data[7:0], the
# other pins timed alike
set tester_inputs [get_ports {rxa_* rxb_* pix_clk frame_pulse spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
