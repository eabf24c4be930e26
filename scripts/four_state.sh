#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "FOUR-STATE FAIL: $1"
  exit 1
}

# The synthesized netlist is simulated with the kit's cell models rather than
# the RTL, because Icarus cannot compile two constructs of the RTL and because
# each cell then passes unknowns as the built gate does, with none of the
# optimism of an RTL if or case. A placed or final netlist can be given too.
netlist=${1:-build/flow/results/ihp-sg13g2/oystercatcher/base/1_2_yosys.v}
[ -f "$netlist" ] || fail "no netlist $netlist"
work=${2:-build/four_state/$(basename "$netlist" .v)}
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work/four_state.vvp" "$work/vvp.log"
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
[ -f "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" ] || fail "no IHP SG13G2 cell models under $cells"

# Flop outputs get 0.1 ns, so a flop behind a clock gate or a clock tree never
# takes the value that a flop on an earlier zero-delay clock has just launched.
sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
  "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/cells.v"
awk '/^module sg13g2_s?df/ {name = $2; delayed[name] = 0}
     /buf #\(0.1\) \(Q,/ && name != "" {delayed[name] = 1}
     /^endmodule/ {name = ""}
     END {for (m in delayed) if (!delayed[m]) {print m; bad = 1}; exit bad}' "$work/cells.v" \
  || fail "flop models without the output delay"

# bond pads of a placed netlist have no model and no function
grep -ohE '^\s*bondpad_\w+' "$netlist" | sort -u \
  | awk '{print "module " $1 " (pad);\n  inout pad;\nendmodule"}' > "$work/stubs.v"

# the SRAM models in their functional form, whose contents start unknown
iverilog -g2012 -DFUNCTIONAL -o "$work/four_state.vvp" -s four_state_tb \
  tests/four_state/four_state_tb.v "$netlist" "$work/stubs.v" "$work/cells.v" \
  "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$cells/sg13g2_io/verilog/sg13g2_io.v" \
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$work/iverilog.log" 2>&1 || fail "iverilog did not compile the netlist, see $work/iverilog.log"

# the kit's models give only the note on ifnone paths; any other message may be a port mismatch
if grep -v 'sorry: ifnone with an edge-sensitive path' "$work/iverilog.log" | grep -q .; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$work/iverilog.log" | head -5
  fail "iverilog reported on the netlist, see $work/iverilog.log"
fi

timeout 900 vvp -n "$work/four_state.vvp" > "$work/vvp.log" 2>&1
status=$?
grep '^four_state_tb:' "$work/vvp.log"
[ $status -eq 0 ] || fail "simulation exited $status, see $work/vvp.log"

summary=$(grep '^four_state_tb: [0-9]* samples' "$work/vvp.log")
[ -n "$summary" ] || fail "simulation did not finish, see $work/vvp.log"
read -r samples unknown faults <<< "$(echo "$summary" | sed -E 's/.* ([0-9]+) samples, ([0-9]+) with an unknown output, ([0-9]+) read faults/\1 \2 \3/')"
[ "$samples" -gt 0 ] 2> /dev/null || fail "no samples taken"
[ "$unknown" -eq 0 ] 2> /dev/null || fail "an output is unknown in $unknown of $samples samples after reset"
[ "$faults" -eq 0 ] 2> /dev/null || fail "the ID register read back wrong"
changes=$(sed -nE 's/^four_state_tb: vid_data changed ([0-9]+) times/\1/p' "$work/vvp.log")
[ "${changes:-0}" -gt 0 ] || fail "vid_data never changed after the frame pulse"
echo "FOUR-STATE PASS"
