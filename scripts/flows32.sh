#!/usr/bin/env bash
# Bench runs with the block at FLOWS = 32, outside sign-off. Usage: scripts/flows32.sh [RUN ...]
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "flows32: FAIL: $*"
  exit 1
}

out=${FLOWS32_OUT:-build/checks/flows32}
mkdir -p "$out"
command -v python3 > /dev/null || fail "python3 not found"
command -v verilator > /dev/null || fail "verilator not found"
command -v timeout > /dev/null || fail "timeout not found"

# Runs: flow_registers, then every run of design.json
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  list=$(python3 -c '
import json
for plusarg in json.load(open("design.json"))["bench"]["plusargs"]:
    print(plusarg.split("=", 1)[1])') || fail "design.json unreadable"
  mapfile -t runs <<< "$list"
  runs=(flow_registers "${runs[@]}")
fi

# Sources: the bench of design.json
list=$(python3 -c '
import json
d = json.load(open("design.json"))
for name in d["files"] + d["bench"]["files"]:
    print(name)') || fail "design.json unreadable"
mapfile -t sources <<< "$list"
for file in "${sources[@]}" tb/models/icg_asap7.sv model/fakeregfile_64x64.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# Build. The parameter goes in through the bench's own macro, since the bench of sign-off must
# compile with no override.
code=0
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module honiton_noc_tb -j 3 --MAKEFLAGS OPT_FAST=-O1 \
  --Mdir "$out/obj" -o bench -Itb -Imodel -Irtl '+define+HONITON_TB_DUT_PARAMS=#(.FLOWS(32))' \
  tb/models/icg_asap7.sv model/fakeregfile_64x64.sv "${sources[@]}" > "$out/build.log" 2>&1 || code=$?
if [ $code -eq 124 ]; then
  fail "verilator did not finish the build within 30 minutes"
elif [ $code -ne 0 ]; then
  tail -5 "$out/build.log"
  fail "verilator could not build the bench"
fi

# Runs. The ID register must give 32 (0x20) flows, and the last line must be BENCH PASS.
status=0
for run in "${runs[@]}"; do
  log=$out/$run.log
  code=0
  timeout 120 "$out/obj/bench" +test="$run" +period_ns=1.1765 > "$log" 2>&1 || code=$?
  last=$(grep "^BENCH" "$log" | tail -1 || true)
  if [ $code -eq 124 ]; then
    echo "flows32: $run: no end within 120 s"; status=1
  elif [ "$last" != "BENCH PASS" ]; then
    echo "flows32: $run: $(grep -m1 "^BENCH ERROR" "$log" || echo "no BENCH PASS, exit status $code")"; status=1
  elif ! grep -q "ID reads 484e0020" "$log"; then
    echo "flows32: $run: passed, but the ID register does not give FLOWS = 32"; status=1
  else
    echo "flows32: $run: pass"
  fi
done
[ $status -eq 0 ] && echo "flows32: PASS" || echo "flows32: FAIL"
exit $status
