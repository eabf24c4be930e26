# the flow reads a copy of this file from its results folder, so the
# functional constraints are looked for beside the original as well
set constraints_dir [file dirname [info script]]
if {![file exists $constraints_dir/oystercatcher_functional.sdc]} {
  set constraints_dir [file dirname $::env(SDC_FILE)]
}

# scan_en and test_mode stay free, so that placement and repair see the shift
# paths through the test clock muxes beside the functional ones
source $constraints_dir/oystercatcher_functional.sdc

# the shift mode's scan-in budget against core_clk, for hold repair at the
# chain heads
set_input_delay -clock core_clk -min 0.0 -add_delay [get_ports {rxa_data[0] rxa_data[1] rxa_data[2] rxa_data[3] rxb_data[0] rxb_data[1] rxb_data[2] rxb_data[3]}]

# With test_mode free every domain also sees core_clk, and scan chains join
# domains that never talk in functional use. Each such pair is bounded like a
# crossing so that repair keeps to real paths.
set test_pairs {
  {rxa_clk rxb_clk} {rxb_clk rxa_clk} {rxa_clk pix_clk} {pix_clk rxa_clk}
  {rxb_clk pix_clk} {pix_clk rxb_clk} {rxa_clk spi_sclk} {spi_sclk rxa_clk}
  {rxb_clk spi_sclk} {spi_sclk rxb_clk} {pix_clk spi_sclk} {spi_sclk pix_clk}
  {core_clk vid_clk} {rxa_clk vid_clk} {rxb_clk vid_clk} {spi_sclk vid_clk}
}
foreach pair $test_pairs {
  lassign $pair launch capture
  set_max_delay 9.708 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# test_mode is a constant in every mode and is free here only for the test
# clock and scan paths. Its switch of each reset synchronizer to the pin reset
# never clears a register in use, so no path runs from it through a clear.
set_false_path -from [get_ports test_mode] -through [get_pins u_core/u_reset_*/u_bypass/X]

# The path reset bits are gated off while test_mode is 1, so their clears
# never reach the receive and pixel flops while these run on core_clk. On
# their own clocks these flops are in reset or bounded by 80 ns and more, so
# the flow leaves out every path from the bits' clears to them.
set_false_path -setup -from [get_clocks core_clk] -through [get_pins {u_core/u_reset_rxa/u_bypass/X u_core/u_reset_rxb/u_bypass/X u_core/u_reset_pixel/u_bypass/X}] -to [get_clocks {rxa_clk rxb_clk pix_clk}]

# F14 of the func file in forms that name no flop: rst_n's clears, through
# the synchronizers and directly into the SPI slave, are used only after the
# release.
set_false_path -setup -from [get_ports rst_n] -through [get_pins u_core/u_reset_*/u_bypass/X]
set_false_path -setup -from [get_ports rst_n] -to [get_clocks spi_sclk]
set_false_path -setup -from [get_ports rst_n] -through [get_pins u_pad_spi_miso/c2p]

# F15 of the func file in a form that names no flop: the last stage of the
# synchronizers whose outputs clear asynchronously never falls at its own
# clock's edge, so a fall at the mux that the stage's clock launches is that
# edge.
set_false_path -from [get_clocks core_clk] -fall_through [get_pins u_core/u_reset_core/u_bypass/A0]
set_false_path -from [get_clocks rxa_clk] -fall_through [get_pins u_core/u_reset_rxa/u_bypass/A0]
set_false_path -from [get_clocks rxb_clk] -fall_through [get_pins u_core/u_reset_rxb/u_bypass/A0]
set_false_path -from [get_clocks pix_clk] -fall_through [get_pins u_core/u_reset_pixel/u_bypass/A0]

# spi_miso is launched by core_clk only in test mode, where the shift mode's
# own output budget applies, so the functional 45 ns budget is not held to it
set_false_path -from [get_clocks core_clk] -to [get_ports spi_miso]

# spi_mosi reaches a core_clk register only in test mode, where the shift
# mode's own 10 ns input budget applies, so its functional budget against
# spi_sclk is not held to core_clk
set_false_path -from [get_ports spi_mosi] -to [get_clocks core_clk]

# scan out leaves on vid_data only in test mode, where the shift mode's own
# output budget applies, so the functional budget against vid_clk is not held
# to core_clk
set_false_path -from [get_clocks core_clk] -to [get_ports {vid_data[*]}]

# Video output hold is built into oc_video_delay, whose cells the flow keeps,
# and sign-off judges it one corner at a time. The flow times both corners in
# one session, where the forwarded clock's pad delay takes the slow corner's
# value in hold checks and the fast corner's in setup checks. The designed
# path then shows about -2 ns of hold at the fast corner, and hold repair
# would add that much ahead of the delay cells and break setup at the slow
# corner. For the same reason video setup at the slow corner reads about
# 1.5 ns worse here than in sign-off.
set_false_path -hold -to [get_ports {vid_data[*]}]
