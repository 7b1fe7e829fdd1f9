#!/bin/bash
# Usage: scripts/compare_constraints.sh RELEASE_BUILD OUT [LEVEL=CONFIG ...]
set -u
: "${OPENROAD_EXE:?give the router command, as make constraints-compare does}"
cd "$(dirname "$0")/.."
release=$1
out=$2
shift 2
declare -A config=([bcr]=signoff/bcr.toml [bcr_rf]=signoff/bcr_rf.toml)
for pair in "$@"; do
  config[${pair%%=*}]=${pair#*=}
done

rm -rf "$out"
mkdir -p "$out"
libs=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
bank=sky130_sram_1kbyte_1rw1r_32x256_8
status=0
for level in bcr bcr_rf; do
  build=$release
  [ $level = bcr_rf ] && build=$release/bcr_rf
  values=$(python3 scripts/level_values.py "${config[$level]}" "$out/$level.values.txt") || exit 1
  for mode in func shift; do
    written=$out/${level}_$mode.sdc
    if ! env $values ODB=$build/bcr/final.odb CORNERS="ss_100C_1v60 ff_n40C_1v95" \
        SDC=$PWD/constraints/bcr_$mode.sdc OUT_SDC=$written \
        LIBS_ss_100C_1v60="$libs/sky130_fd_sc_hd__ss_100C_1v60.lib $build/flow/macro/${bank}_slow.lib" \
        LIBS_ff_n40C_1v95="$libs/sky130_fd_sc_hd__ff_n40C_1v95.lib $build/flow/macro/${bank}_fast.lib" \
        SPEF_ss_100C_1v60=$build/handoff/bcr_ss_100C_1v60.spef SPEF_ff_n40C_1v95=$build/handoff/bcr_ff_n40C_1v95.spef \
        "$OPENROAD_EXE" -exit -no_init -threads 4 scripts/handoff_sdc.tcl > "$out/${level}_$mode.log" 2>&1; then
      echo "$level $mode: the constraints could not be written, see $out/${level}_$mode.log"
      status=1
      continue
    fi
    if diff "$build/handoff/bcr_$mode.sdc" "$written" > "$out/${level}_$mode.diff"; then
      echo "$level $mode: equal, $(wc -l < "$written") lines"
    else
      echo "$level $mode: DIFFERENT, $(grep -c '^[<>]' "$out/${level}_$mode.diff") lines differ"
      status=1
    fi
  done
done
exit $status
