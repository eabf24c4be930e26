# test_mode is low in functional use, so every test clock mux passes its own clock
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional use, so every scan flop takes D
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] oystercatcher_functional.sdc]

# Chains link flops of every domain, and the kit's scan flops check SCD with
# no condition on SCE, so the links are timed here although scan_en holds every
# flop on D. They are bounded like crossings.
set_max_delay 9.708 -ignore_clock_latency -to [get_pins */SCD]
# With scan_en at 0 no flop samples SCD, as the equivalence check with scan_en
# held low proves, so the links need no hold in this mode.
set_false_path -hold -to [get_pins */SCD]
# spi_cs_n reaches a link through its clear of the framing flag. Its input
# delay counts from an spi_sclk edge, so that link's bound is those 50 ns plus
# one core period, as at the select synchronizer.
set_max_delay 59.708 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_pins */SCD]

# resets
# These name flops, so they stand here and not in the functional file, which
# the flow reads before scan insertion replaces every flop.
# rst_n low clears every domain at once and lasts at least 54 ns, so nothing
# that its clears pass on is used before the release. A register without reset
# may load any value meanwhile, as at power-up.
set_false_path -setup -from [get_ports rst_n] -through [all_registers -output_pins]
# The last stage of a reset synchronizer falls only through its clear, never
# at a clock edge, because both stages share the clear and the first is set
# before the second.
set_false_path -from [get_cells u_core/u_reset_*/stage2*] -fall_through [get_pins u_core/u_reset_*/stage2*/Q]
# A path reset bit clears the receive or pixel domain through that domain's
# own synchronizer, and the domain then stays in reset for at least 8 of its
# cycles. What the clear passes on inside the domain, vid_data included, need
# only settle within those 8 cycles, so the bound is 80 ns for the receive
# domains and 107.744 ns for the pixel domain.
set_max_delay 80.0 -ignore_clock_latency -from [get_cells u_core/u_regs/control*] -through [get_pins {u_core/u_reset_rxa/u_bypass/X u_core/u_reset_rxb/u_bypass/X}] -to [get_clocks {rxa_clk rxb_clk}]
set_max_delay 107.744 -ignore_clock_latency -from [get_cells u_core/u_regs/control*] -through [get_pins u_core/u_reset_pixel/u_bypass/X] -to [get_clocks {pix_clk vid_clk}]
