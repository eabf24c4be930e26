#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "LATENCY FAIL: $1"
  exit 1
}

results=build/flow/results/ihp-sg13g2/oystercatcher
netlist=${1:-$results/eco/6_final.v}
bench=${2:-build/eco/tb/oystercatcher_tb.sv}
work=${3:-build/eco_latency/$(basename "$(dirname "$netlist")")}
limit=${LATENCY_LIMIT:-7}
tests=${LATENCY_TESTS:-workload sequence errors video_reset spi resets row_split burst reset_sweep}
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$bench" ] || fail "no testbench $bench"
for tool in yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$cells" ] || fail "no IHP SG13G2 cell library under $kit"
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# The kit's flop models are sequential primitives, which Verilator gets
# wrong, so the cells come from their Liberty functions instead. The clock
# gate has no Liberty function and the bond pads none at all.
cat > "$work/models.v" << 'EOF'
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE, SCE, CLK;
  output GCLK;
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module bondpad_70x70 (pad);
  inout pad;
endmodule
EOF

# flat netlist, the macros kept as instances
cat > "$work/flat.ys" << EOF
read_liberty -ignore_miss_func $cells
read_verilog -overwrite $work/models.v
read_verilog $kit/sg13g2_io/verilog/sg13g2_io.v
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $netlist
hierarchy -check -top oystercatcher
flatten
delete t:sg13g2_IOPad*Vdd t:sg13g2_IOPad*Vss
write_verilog -noattr $work/flat.v
EOF
yosys -q -l "$work/yosys.log" "$work/flat.ys" > /dev/null 2>&1 || fail "yosys did not flatten the netlist, see $work/yosys.log"

# The bench drives a second SPI slave and register block of its own
# (+test=spi_overlap), so their RTL, from the bench's copy of the design,
# joins the netlist, which holds them only flattened.
# The clock gate's model comes from models.v, and the ECO's copy adds
# oc_eco_cut, which the frozen design does not have.
rtl_dir=$(dirname "$bench")/../rtl
helpers="$work/models.v"
for module in oc_pkg oc_eco_cut oc_sync oc_clock_gate oc_spi_slave oc_regs; do
  if [ "$module" = oc_eco_cut ] && [ ! -f "$rtl_dir/$module.sv" ]; then
    continue
  fi
  [ -f "$rtl_dir/$module.sv" ] || fail "no $rtl_dir/$module.sv for the bench's own register block"
  helpers="$helpers $rtl_dir/$module.sv"
done

# bench, probe and the SRAMs' functional models
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -CFLAGS -O1 \
  --Mdir "$work/obj" --top-module eco_latency -o simulation \
  $helpers scripts/eco_latency.v "$bench" "$work/flat.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$work/verilator.log" 2>&1 || fail "verilator did not build the simulation, see $work/verilator.log"

# Every bench case but frame_pulse, whose 26 ms would take minutes here.
# row_split is the case whose packet tails reach the line buffer at seven cycles.
largest=0
beyond=0
apart=0
for test in $tests; do
  log=$work/$test.log
  timeout 600 "$work/obj/simulation" +test=$test +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1
  status=$?
  echo "$test:"
  grep '^eco_latency:' "$log"
  [ $status -eq 0 ] || fail "simulation of $test exited $status, see $log"
  grep -q '^BENCH PASS' "$log" || fail "the testbench run $test did not pass on the netlist, see $log"
  run_largest=$(sed -nE 's/^eco_latency: largest read-to-write distance ([0-9]+) core cycles$/\1/p' "$log")
  run_beyond=$(sed -nE 's/^eco_latency: ([0-9]+) writes with no read in the 16 cycles before$/\1/p' "$log")
  run_apart=$(sed -nE 's/^eco_latency: ([0-9]+) writes with no read in the 5 cycles before$/\1/p' "$log")
  [ -n "$run_largest" ] && [ -n "$run_beyond" ] && [ -n "$run_apart" ] || fail "the probe's figures are missing, see $log"
  [ "$run_largest" -gt "$largest" ] && largest=$run_largest
  beyond=$((beyond + run_beyond))
  apart=$((apart + run_apart))
done

# A write's nearest read is certainly its own only where the reads paused
# before it, so at least one write must follow such a pause.
[ "$beyond" -eq 0 ] || fail "$beyond writes have no read in the 16 cycles before"
[ "$apart" -gt 0 ] || fail "no write follows a pause of five cycles in the reads, so the distance is not measured"
[ "$largest" -le "$limit" ] || fail "a window read reaches the line buffer after $largest core cycles, over the limit of $limit"
echo "LATENCY PASS: $largest core cycles at most, limit $limit, $apart writes after a pause in the reads ($(basename "$netlist"))"
