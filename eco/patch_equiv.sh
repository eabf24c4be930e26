#!/bin/bash
# Proves that eco/stale_filter.patch gives oc_rx_filter and oc_regs the same
# function as the reference, eco/stale_filter_reference.patch. The reference is
# the reviewed patch of 27266ce rebased onto the frozen RTL with its mends, in
# its plain form. The patch under test passes the frozen read value and the
# filter's decision and state logic through oc_eco_cut, a kept synthesis
# boundary, before the stale terms are added. Each module is proved by
# equiv_make, equiv_simple and equiv_induct, whose equiv_status -assert fails
# on any unproved pair.
#
#   bash eco/patch_equiv.sh [REFERENCE] [PATCH]
#
# REFERENCE is a patch file, or a commit whose eco/stale_filter.patch is taken.
# A mutated copy of either patch must make the proof fail.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
reference=${1:-$root/eco/stale_filter_reference.patch}
patch=$(realpath "${2:-$root/eco/stale_filter.patch}")
work=$(mktemp -d /tmp/patch_equiv.XXXXXX)
trap '[ -n "${KEEP:-}" ] || rm -rf "$work"' EXIT

if [ -f "$reference" ]; then
  cp "$reference" "$work/gold.patch"
else
  git -C "$root" show "$reference:eco/stale_filter.patch" > "$work/gold.patch"
fi
cp "$patch" "$work/gate.patch"

for side in gold gate; do
  mkdir -p "$work/$side"
  cp -r "$root/rtl" "$root/tb" "$work/$side/"
  patch -s -p1 -d "$work/$side" --batch --forward --fuzz=0 --no-backup-if-mismatch < "$work/$side.patch" || {
    echo "PATCH_EQUIV FAIL: the $side patch does not apply"; exit 1; }
done

# The kit's clock gate, as a gate without its latch: both sides clock the
# same registers through the same gates, whose enables the patch leaves
# alone, and equiv_induct steps every register each cycle, so a register is
# proved only if its next state is equal whether or not its clock runs.
cat > "$work/cells.v" <<'CELLS'
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule
CELLS

status=0
for module in oc_rx_filter oc_regs; do
  for side in gold gate; do
    files="$(ls "$work/$side"/rtl/*.sv | sort | tr '\n' ' ') $work/cells.v"
    cat > "$work/$side-$module.ys" <<EOF
read_slang --top $module $files
hierarchy -top $module
proc
flatten
memory
opt_clean
rename $module $side
write_rtlil $work/$side-$module.il
EOF
    TMPDIR=/tmp yosys -q -s "$work/$side-$module.ys" > "$work/$side-$module.log" 2>&1 || {
      echo "read of $module ($side) failed:"; tail -n 20 "$work/$side-$module.log"; exit 1; }
  done
  cat > "$work/eq-$module.ys" <<EOF
read_rtlil $work/gold-$module.il
read_rtlil $work/gate-$module.il
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
EOF
  if TMPDIR=/tmp yosys -s "$work/eq-$module.ys" > "$work/eq-$module.log" 2>&1; then
    echo "$module: $(grep -A1 'Found .* \$equiv cells in equiv' "$work/eq-$module.log" | tail -n 2 | tr -s ' \n' ' ')"
  else
    echo "$module: NOT PROVED"
    grep -E "Unproven|unproven|ERROR" "$work/eq-$module.log" | head -n 10
    status=1
  fi
done
if [ $status = 0 ]; then
  echo "PATCH_EQUIV PASS: oc_rx_filter and oc_regs equal those of $reference"
else
  echo "PATCH_EQUIV FAIL"
fi
exit $status
