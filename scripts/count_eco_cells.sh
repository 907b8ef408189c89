#!/usr/bin/env bash
# scripts/count_eco_cells.sh BASE_ODB ECO_ODB
set -uo pipefail
cd "$(dirname "$0")/.."
if [ $# -ne 2 ]; then
  echo "usage: scripts/count_eco_cells.sh BASE_ODB ECO_ODB"
  exit 2
fi
COUNT_BASE="$1" COUNT_ECO="$2" timeout 900 openroad -no_init -exit -threads 1 scripts/count_eco_cells.tcl
