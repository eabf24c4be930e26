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
