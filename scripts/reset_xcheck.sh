#!/usr/bin/env bash
# Four-state reset check of honiton_noc in Icarus. Usage: scripts/reset_xcheck.sh [SOURCE_ROOT]
set -euo pipefail
cd "$(dirname "$0")/.."

source_root=${1:-.}
out=build/checks/reset_xcheck
if [ "$source_root" != . ]; then
  out=build/checks/reset_xcheck-$(basename "$source_root")
fi
mkdir -p "$out"

fail() {
  echo "reset_xcheck: FAIL: $*"
  exit 1
}

# Tools and files
for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$source_root") \
  || fail "design.json unreadable"
models=(model/fakeregfile_64x64.sv tb/models/icg_asap7.sv)
[ ${#rtl[@]} -gt 0 ] || fail "design.json lists no files"
for file in "${rtl[@]}" "${models[@]}" tb/reset_xcheck_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# Elaboration. Icarus 13 rejects the satellite's variable selects into packed arrays, so
# yosys-slang elaborates the RTL and Icarus runs the Verilog it writes. proc alone, with no
# opt or setundef, keeps every X. write_verilog has no form for $bwmux, hence bwmuxmap.
netlist=$out/honiton_noc_rtl.v
yosys -q -l "$out/yosys.log" -p "
  read_verilog -sv -lib ${models[*]}
  read_slang --top honiton_noc ${rtl[*]}
  hierarchy -check -top honiton_noc
  proc
  bwmuxmap
  write_verilog -noattr $netlist
" > /dev/null 2>&1 || { tail -5 "$out/yosys.log"; fail "yosys could not elaborate the RTL"; }

# Simulation
iverilog -g2012 -o "$out/reset_xcheck.vvp" -s reset_xcheck_tb \
  tb/reset_xcheck_tb.sv "$netlist" "${models[@]}" > "$out/iverilog.log" 2>&1 \
  || { cat "$out/iverilog.log"; fail "iverilog could not build the testbench"; }
status=0
timeout 600 vvp -n "$out/reset_xcheck.vvp" > "$out/sim.log" 2>&1 || status=$?
grep "^reset_xcheck:" "$out/sim.log" || true
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -q "^reset_xcheck: FAIL" "$out/sim.log" && exit 1
[ "$(grep "^reset_xcheck:" "$out/sim.log" | tail -1)" = "reset_xcheck: PASS" ] || fail "the simulation did not finish"
