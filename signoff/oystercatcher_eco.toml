include = "signoff/oystercatcher.limits.toml"
design = "build/eco/design.json"
patience = 4

# the macros and pad views that the RTL needs to elaborate, as in the frozen configuration
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[coverage.exclude]]
module = "oc_rx_filter"
text = ["if (!write_enable || !spare_valid) begin"]
reason = "spare_valid is always 0 in WRITE_WORD0 and WRITE_WORD1, so this test is always true there and the state never holds. CLOSE waits until the write queue is empty, no word is pushed between CLOSE and WRITE_WORD0, and WRITE_WORD0 then pushes into a free output register."

[[coverage.exclude]]
module = "oc_rx_filter"
text = ["if (restart_now && flush_q) begin"]
reason = "This test is never true. flush is 1 only in the cycle after restart_in, and restart_in clears synced at the same edge, so flush_q and synced_q are never 1 together, while restart_now needs synced_q."

[[coverage.exclude]]
module = "oc_rx_filter"
text = ["default: begin"]
reason = "The default arm of the state decoder is never taken. The state register resets to IDLE and loads only state_next, whose every arm names one of the ten states, so the six unused codes of the 4-bit state never occur."
