#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN FAIL: $1"
  exit 1
}

netlist=${1:-}
[ -n "$netlist" ] || fail "usage: scripts/scan_shift.sh NETLIST [WORK_DIR]"
[ -f "$netlist" ] || fail "no netlist $netlist"
work=${2:-build/scan_sim/$(basename "$netlist" .v)}
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/chains.json "$work"/scan_in.mem "$work"/scan_out.txt "$work"/scan_shift.vvp
for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
[ -f "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" ] || fail "no IHP SG13G2 cell models under $cells"

# chains from the netlist
python3 scripts/scan_shift.py trace --netlist "$netlist" --out "$work" --pdk "${PDK_ROOT:-/opt/pdk}" \
  || fail "chain trace did not run"

# Flop outputs get 0.1 ns, so that a flop whose clock passes more zero-delay
# cells of the clock tree than its neighbour's still takes the old value.
sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
  "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/cells.v"
awk '/^module sg13g2_s?df/ {name = $2; delayed[name] = 0}
     /buf #\(0.1\) \(Q,/ && name != "" {delayed[name] = 1}
     /^endmodule/ {name = ""}
     END {for (m in delayed) if (!delayed[m]) {print m; bad = 1}; exit bad}' "$work/cells.v" \
  || fail "flop models without the output delay"

# the SRAMs' functional models, without their timing checks
iverilog -g2012 -DFUNCTIONAL -o "$work/scan_shift.vvp" -s scan_shift_tb \
  -Pscan_shift_tb.CYCLES=$(wc -l < "$work/scan_in.mem") \
  tests/scan/scan_shift_tb.v "$netlist" "$work/stubs.v" "$work/cells.v" \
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

timeout 900 vvp -n "$work/scan_shift.vvp" +scan_in="$work/scan_in.mem" +scan_out="$work/scan_out.txt" \
  > "$work/vvp.log" 2>&1
status=$?
grep '^scan_shift_tb:' "$work/vvp.log"
[ $status -eq 0 ] || fail "simulation exited $status, see $work/vvp.log"
grep -q '^scan_shift_tb: [0-9]* cycles shifted' "$work/vvp.log" || fail "simulation did not finish, see $work/vvp.log"

python3 scripts/scan_shift.py check --out "$work" | tee "$work/check.log"
status=${PIPESTATUS[0]}
verdict=$(tail -1 "$work/check.log")
if [ $status -eq 0 ] && [ "$verdict" = "SCAN PASS" ]; then
  exit 0
fi
case $verdict in
  "SCAN FAIL"*) exit 1 ;;
esac
fail "the compare did not run, see $work/check.log"
