#!/usr/bin/env bash
# Bench runs with late synchronizers, outside sign-off. Usage: scripts/late_sync.sh [RUN ...]
set -euo pipefail
cd "$(dirname "$0")/.."

out=${LATE_SYNC_OUT:-build/checks/late_sync}
mkdir -p "$out"
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(python3 -c '
import json
for plusarg in json.load(open("design.json"))["bench"]["plusargs"]:
    print(plusarg.split("=", 1)[1])')
fi

fail() {
  echo "late_sync: FAIL: $*"
  exit 1
}

# Sources: the bench of design.json with tb/late_sync.sv after its package
command -v verilator > /dev/null || fail "verilator not found"
mapfile -t sources < <(python3 -c '
import json
d = json.load(open("design.json"))
for name in d["files"] + d["bench"]["files"]:
    print(name)
    if name == "tb/noc_tb_pkg.sv":
        print("tb/late_sync.sv")') || fail "design.json unreadable"
for file in "${sources[@]}" tb/models/icg_asap7.sv model/fakeregfile_64x64.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module honiton_noc_tb -j 3 --MAKEFLAGS OPT_FAST=-O1 \
  --Mdir "$out/obj" -o bench -Itb -Imodel -Irtl \
  tb/models/icg_asap7.sv model/fakeregfile_64x64.sv "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -5 "$out/build.log"; fail "verilator could not build the bench"; }

# Runs. Every noc_sync must report the mode, and the last line must be BENCH PASS.
status=0
for run in "${runs[@]}"; do
  log=$out/$run.log
  timeout 120 "$out/obj/bench" +test="$run" +late_sync +period_ns=1.1765 > "$log" 2>&1 || true
  bound=$(grep -c "^late_sync: " "$log" || true)
  last=$(grep "^BENCH" "$log" | tail -1 || true)
  if [ "$bound" -ne 5 ]; then
    echo "late_sync: $run: $bound of 5 synchronizers bound"; status=1
  elif [ "$last" != "BENCH PASS" ]; then
    echo "late_sync: $run: $(grep -m1 "^BENCH ERROR" "$log" || echo "no BENCH PASS")"; status=1
  else
    echo "late_sync: $run: pass"
  fi
done
[ $status -eq 0 ] && echo "late_sync: PASS" || echo "late_sync: FAIL"
exit $status
