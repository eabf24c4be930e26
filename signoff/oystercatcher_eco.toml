include = "signoff/oystercatcher.limits.toml"
design = "build/eco/design.json"
patience = 4

# The frozen configuration's settings are repeated here, because one file
# cannot take another's [files].
[files]
synth = "build/flow/results/ihp-sg13g2/oystercatcher/eco/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/oystercatcher/eco_last/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/oystercatcher/eco_last/6_final_sealed.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/oystercatcher/route_last/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  # stale check in each filter
  "u_core.u_filter_*.frame*",
  "u_core.u_filter_*.snap_stale*",
  "u_core.u_filter_*.final_stale*",
  "u_core.u_filter_*.class_stale*",
  "u_core.u_filter_*.ev_stale*",
  # frame load and clear in the merge
  "u_core.u_merge.frame_load*",
  "u_core.u_merge.frame_clear*",
  # STALE_A and STALE_B counters
  "u_core.u_regs.g_counter[29].*",
  "u_core.u_regs.g_counter[30].*",
  "u_core.u_regs.clear_due[29]*",
  "u_core.u_regs.clear_due[30]*",
  "u_core.u_regs.event_first[29]*",
  "u_core.u_regs.event_first[30]*",
  "u_core.u_regs.read_hit[29]*",
  "u_core.u_regs.read_hit[30]*",
  # leaf buffers that take the new registers' clock pins
  "clkbuf_eco_*",
]
reason = "The ECO adds registers and no ports, and builds no new clock tree, so the clock tree may differ only by the added registers as sinks. These are the stale-packet filter's frame register, its valid flag and the stale snapshot, class and event in each filter, frame_load and frame_clear in the merge, and in oc_regs the two new counters (g_counter 29 and 30, each with its own clock gate) with their clear, first-event and read-hit bits. The new registers' clock pins join the nearest leaf of their peers that has room under the fanout limit of 8; the rest hang in groups of eight on new leaf buffers (clkbuf_eco_*), each a copy of a peer leaf buffer on that buffer's own parent net, so the new leaves sit at their peers' depth and no frozen sink moves. Each new clock gate's clock pin then moves up the cells above its leaf to the net whose arrival best matches its peers' mean less the gate's own insertion, as the frozen gates sit ahead of the registers' depth; no frozen sink moves."

[[mode]]
name = "func"
sdc = ["constraints/oystercatcher_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oystercatcher_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/oystercatcher_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Pad views for each corner. The memories' views come with their [[macro]]
# entries, and the kit characterises its fast memory view at -55 C, which
# stands for fast_1p32V_m40C.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[timing.macro_pin]]
name = ["u_pad_vid_data_*/pad", "u_pad_vid_clk/pad"]
reason = "No output pad of the kit meets the board's 8 pF within its Liberty limits at the slow corner. sg13g2_IOPadOut30mA is the one whose slew stays in range, and its tables reach 30 pF while its capacitance limit is 2.63 pF."

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "The board's 8 pF lies above the 2.10 pF capacitance limit of sg13g2_IOPadOut16mA, whose tables reach 15 pF. At 10 MHz and for a level interrupt its slower edge is harmless."

# crossings, first match wins
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "rst_n"]
to = ["u_core.u_regs.u_select_sync.stage"]
modes = ["func"]
reason = "The chip select and the pin reset are sampled together as levels, so that the registers can tell a transfer that overlaps rst_n."

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi.framing"]
modes = ["func"]
reason = "spi_cs_n clears the SPI slave's framing flag directly, with no synchronizer, because spi_sclk runs only during a transfer. It falls at least 50 ns before the first rising edge and rises 0 ns or more after the last, so the func SDC times its release as recovery and its clear as hold against spi_sclk (input delay 50 ns maximum, 0 ns minimum, clear arcs enabled). It is named as asynchronous because it also enters the core's select synchronizer."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "The SPI logic is cleared by rst_n, and its framing also by spi_cs_n, with no synchronizer, because spi_sclk runs only during a transfer. A transfer that began during rst_n is ignored, and the release by spi_cs_n is timed as recovery."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "Asserted at once and released through an oc_reset_sync in each domain."

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.control[0]", "u_core.u_regs.control[1]", "u_core.u_regs.control[2]"]
modes = ["func"]
reason = "The rxa_reset, rxb_reset and video_reset bits join rst_n at the oc_reset_sync of each domain that they clear."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo_a.wr_gray", "u_core.u_fifo_a.wr_binary[3]", "u_core.u_fifo_a.rd_gray", "u_core.u_fifo_a.rd_binary[3]", "u_core.u_fifo_b.wr_gray", "u_core.u_fifo_b.wr_binary[3]", "u_core.u_fifo_b.rd_gray", "u_core.u_fifo_b.rd_binary[3]"]
reason = "FIFO pointers in Gray code through a two-flop oc_sync. Synthesis shares the top bit of each Gray pointer with its binary count."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_line_buffer.completed", "u_core.u_raster.released"]
reason = "Completed-row and released-row counts in a three-bit Johnson code modulo 6 through a two-flop oc_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_raster.ev_pulse_early", "u_core.u_raster.ev_pulse_late", "u_core.u_raster.ev_pulse_missing", "u_core.u_raster.ev_line_blank", "u_core.u_raster.ev_line_discarded", "u_core.u_raster.running", "u_core.u_spi.wr_toggle", "u_core.u_spi.rd_toggle", "u_core.u_regs.spi_rd_done_toggle"]
reason = "One toggle for each raster event or SPI request and the raster's running level, each through a two-flop oc_sync."

[[crossing]]
scheme = "synchroniser"
from = ["frame_pulse"]
reason = "Outside pin, sampled by a two-flop oc_sync at pix_clk."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo_a.store", "u_core.u_fifo_b.store"]
reason = "FIFO words are read only once the synchronized write pointer covers them."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.wr_addr", "u_core.u_spi.wr_data"]
reason = "Held from the request toggle until the next transfer, and used only after the toggle has passed its oc_sync."

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.rd_addr"]
reason = "Held from the read toggle until the next transfer. The core decodes it into read_address_q and read_hit every cycle with no enable, and uses the decoded value only in the cycle in which the toggle leaves its oc_sync, at least one cycle after the address settled, so a sample taken while the address changes is never used."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.spi_rd_data"]
reason = "Held from the done toggle until the next read, and loaded into the shift register only after the toggle has passed its oc_sync."

[[crossing]]
scheme = "qualified"
from = ["u_core.slot_line"]
reason = "A row slot's line index is read only after the completed-row count that covers it has passed its oc_sync."

[[crossing]]
scheme = "static"
from = ["u_core.u_regs.control[3]", "u_core.u_regs.control[4]", "u_core.u_regs.line_offset"]
reason = "FORMAT and LINE_OFFSET may change only while video_reset holds the pixel domain in reset."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Scan flops and their chains are added by the flow after synthesis. In functional use scan_en and test_mode are low."

[power]
mode = "func"

[[coverage.exclude]]
module = "oc_rx_filter"
text = ["if (!write_enable || !spare_valid) begin"]
reason = "spare_valid is always 0 in WRITE_WORD0 and WRITE_WORD1, so this test is always true there and the state never holds. CLOSE waits until the write queue is empty, no word is pushed between CLOSE and WRITE_WORD0 (a deferred packet pushes none before it either), and WRITE_WORD0 then pushes into a free output register. WRITE_WORD2 and WRITE_WORD3 write the test in the other order and are not excluded, since a read of the same macro can hold their words in the spare register."

[[coverage.exclude]]
module = "oc_rx_filter"
text = ["if (restart_now && flush_q) begin"]
reason = "This test is never true. flush is 1 only in the cycle after restart_in, and restart_in clears synced at the same edge, so flush_q and synced_q are never 1 together, while restart_now needs synced_q."

[[coverage.exclude]]
module = "oc_rx_filter"
text = ["default: begin"]
reason = "The default arm of the state decoder is never taken. The state register resets to IDLE and loads only state_next, whose every arm names one of the thirteen states, so the three unused codes of the 4-bit state never occur."
