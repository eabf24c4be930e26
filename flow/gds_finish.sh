#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 INPUT.gds OUTPUT.gds" >&2
  exit 2
fi

export PDK=ihp-sg13g2
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export KLAYOUT_PATH=$PDK_ROOT/$PDK/libs.tech/klayout

rm -f "$2"
mkdir -p "$(dirname "$2")"
exec klayout -n sg13g2 -zz -r "$(dirname "$0")/seal_fill.py" \
  -rd gds_in="$1" -rd gds_out="$2" -rd threads="${THREADS:-2}"
