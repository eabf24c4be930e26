# clocks
create_clock -name core_clk -period 9.708 [get_ports core_clk]
create_clock -name rxa_clk -period 10.0 [get_ports rxa_clk]
create_clock -name rxb_clk -period 10.0 [get_ports rxb_clk]
create_clock -name pix_clk -period 13.468 [get_ports pix_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# forwarded video clock, same polarity as pix_clk
create_generated_clock -name vid_clk -source [get_ports pix_clk] -divide_by 1 [get_ports vid_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup 0.292 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {rxa_clk rxb_clk}]
set_clock_uncertainty -setup 0.405 [get_clocks {pix_clk vid_clk}]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# OpenSTA skips clear and preset arcs unless asked. They are timed here,
# because spi_cs_n and the path reset bits reach registers through the
# asynchronous clears that they drive.
set ::sta_preset_clear_arcs_enabled 1

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# receive ports, data against its own forwarded clock at the pin
set rxa_inputs [get_ports {rxa_data[*] rxa_valid rxa_start rxa_end}]
set_input_delay -clock rxa_clk -max 4.0 $rxa_inputs
set_input_delay -clock rxa_clk -min 1.0 $rxa_inputs

set rxb_inputs [get_ports {rxb_data[*] rxb_valid rxb_start rxb_end}]
set_input_delay -clock rxb_clk -max 4.0 $rxb_inputs
set_input_delay -clock rxb_clk -min 1.0 $rxb_inputs

# video port, data against the forwarded clock at its pin
set_output_delay -clock vid_clk -max 6.0 [get_ports {vid_data[*]}]
set_output_delay -clock vid_clk -min -1.5 [get_ports {vid_data[*]}]

# spi, mode 0
# A mode-0 master changes spi_mosi on the falling edge, up to 40 ns later, so
# the maximum also counts from that edge. The minimum stays on the rising edge.
set_input_delay -clock spi_sclk -max 40.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -min 0.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -clock_fall -max 40.0 -add_delay [get_ports spi_mosi]

# spi_cs_n falls at least 50 ns before the first rising edge. Its release from
# the framing reset is therefore timed as recovery from 50 ns after an edge.
# It may rise 0 ns after the last edge, and its clear of the framing flag then
# races that edge to the write registers, so the 0 ns minimum is timed as hold
# through the clear.
set_input_delay -clock spi_sclk -max 50.0 [get_ports spi_cs_n]
set_input_delay -clock spi_sclk -min 0.0 [get_ports spi_cs_n]

# miso changes on the rising edge after the master has sampled, so the master
# takes it one full period later
set_output_delay -clock spi_sclk -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# The master samples spi_miso only while spi_cs_n is low. Raising spi_cs_n
# clears the framing flag, which drops miso at once, and the master never
# samples that change, so it has no setup requirement.
set_false_path -setup -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# rst_n is asserted asynchronously and released through a reset synchronizer in
# each domain, and it clears the spi logic together with spi_cs_n. A bound of one
# core period keeps its release skew below one cycle of the fastest domain.
set_max_delay 9.708 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizers take any arrival time, so there is no hold requirement
set_false_path -hold -from [get_ports rst_n]
# rst_n's clears take no setup check (F14), in the func file and, in forms
# that name no flop, in the flow's file

# frame_pulse is asynchronous and sampled by a synchronizer at pix_clk. The
# bound keeps its wire within one pixel period.
set_max_delay 13.468 -ignore_clock_latency -from [get_ports frame_pulse]
# the synchronizer takes any arrival time, so there is no hold requirement
set_false_path -hold -from [get_ports frame_pulse]

# irq is a level read by software at no clock of the board. The bound limits
# the path from its core flop to the pin.
set_max_delay 9.708 -ignore_clock_latency -to [get_ports irq]

# Receive to core, the FIFO write pointers in Gray code and the FIFO words that
# they qualify. One core period keeps the pointer bits within one sample.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks rxa_clk] -to [get_clocks core_clk]
# synchronized crossing, no hold requirement between unrelated clocks
set_false_path -hold -from [get_clocks rxa_clk] -to [get_clocks core_clk]
# as rxa_clk to core_clk
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks rxb_clk] -to [get_clocks core_clk]
# synchronized crossing, no hold requirement between unrelated clocks
set_false_path -hold -from [get_clocks rxb_clk] -to [get_clocks core_clk]

# Core to receive, the FIFO read pointers in Gray code and the path reset bits
# into the receive reset synchronizers, bounded like the opposite direction.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxa_clk]
# synchronized crossing, no hold requirement between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxa_clk]
# as core_clk to rxa_clk
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxb_clk]
# synchronized crossing, no hold requirement between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxb_clk]

# Core to pixel, the completed-row Johnson count, the line indices that it
# qualifies, video_reset into the pixel reset synchronizer, and FORMAT and
# LINE_OFFSET, which change only during video_reset. One core period keeps the
# count bits within one sample.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
# synchronized or static crossing, no hold requirement between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]

# Pixel to core, the released-row Johnson count, the raster's event toggles and
# its running level, bounded like the opposite direction.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
# synchronized crossing, no hold requirement between unrelated clocks
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]

# SPI to core, the request toggles and the address and write data that they
# qualify, bounded by one core period.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# synchronized crossing, no hold requirement between unrelated clocks
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]

# spi_cs_n also enters a core synchronizer beside rst_n, so that a transfer
# that overlaps a reset is ignored. Its input delay counts from an spi_sclk
# edge, so the bound holds those 50 ns plus one core period.
set_max_delay 59.708 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]

# Core to SPI, the done toggle and the read data that it qualifies, bounded by
# one core period.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
# synchronized crossing, no hold requirement between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
