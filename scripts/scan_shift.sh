#!/usr/bin/env bash
# Scan shift simulation through every chain of the placed honiton_noc netlist.
# Usage: scripts/scan_shift.sh [-odb FILE] [-chains FILE] [-netlist FILE] [-out DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

odb=build/flow/3_place.odb
chains=build/flow/3_1_scan_chains.txt
netlist=
out=build/checks/scan_shift
while [ $# -gt 0 ]; do
  case $1 in
    -odb) odb=$2; shift 2 ;;
    -chains) chains=$2; shift 2 ;;
    -netlist) netlist=$2; shift 2 ;;
    -out) out=$2; shift 2 ;;
    *) echo "scan_shift: FAIL: unknown argument $1"; exit 1 ;;
  esac
done
mkdir -p "$out"

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

# Tools and files
tools=(python3 yosys iverilog vvp timeout gunzip)
[ -n "$netlist" ] || tools+=(openroad)
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
platform=/opt/orfs/flow/platforms/asap7
models=(model/fakeregfile_64x64.sv tb/models/icg_asap7.sv)
for file in "$chains" "${models[@]}" tb/scan_shift_tb.sv ${netlist:-$odb}; do
  [ -f "$file" ] || fail "$file is missing"
done

# The flow may replace its database while we run, so work from copies
cp "$chains" "$out/scan_chains.txt"
if [ -z "$netlist" ]; then
  cp "$odb" "$out/placed.odb"
  netlist=$out/honiton_noc_placed.v
  cat > "$out/write_netlist.tcl" <<EOF
read_db $out/placed.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $netlist
EOF
  openroad -exit -no_init -threads 4 "$out/write_netlist.tcl" > "$out/openroad.log" 2>&1 \
    || { tail -5 "$out/openroad.log"; fail "openroad could not write the netlist"; }
fi

# Cell models from Liberty. read_liberty leaves out the clock gate, whose model comes from tb/models.
mkdir -p "$out/lib"
libs=()
for vt in LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120 INVBUF_${vt}_TT_nldm_220122 OA_${vt}_TT_nldm_211120 SIMPLE_${vt}_TT_nldm_211120; do
    source=$platform/lib/NLDM/asap7sc7p5t_$group.lib.gz
    [ -f "$source" ] || fail "$source is missing"
    gunzip -c "$source" > "$out/lib/asap7sc7p5t_$group.lib"
    libs+=("$out/lib/asap7sc7p5t_$group.lib")
  done
  source=$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  [ -f "$source" ] || fail "$source is missing"
  libs+=("$source")
done
yosys -q -l "$out/yosys.log" -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || { tail -5 "$out/yosys.log"; fail "yosys could not read the Liberty files"; }

# Length, clock and expected polarity of each chain. Lengths and clocks come from the flow's chain
# list. The polarity is the parity of the inverting scan flops (output QN) that the netlist puts
# on the chain, traced back from scan_out through buffers; an inverter on the path is not part
# of the expectation, so a stray one fails in the simulation.
python3 - "$netlist" "$out/cells.v" "$out/scan_chains.txt" > "$out/chains.txt" <<'EOF' || fail "the chain trace did not finish"
import re
import sys

netlist_path, cells_path, chains_path = sys.argv[1:4]

pins = {}
outputs = {}
for module, ports, body in re.findall(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", open(cells_path).read(), re.M | re.S):
    pins[module] = {port.strip() for port in ports.split(",")}
    outputs[module] = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M))

text = open(netlist_path).read()
body = text[text.index(";", text.index("module ")) + 1:]

# Nets joined by assign statements
alias = {}

def root(net):
    while net in alias:
        net = alias[net]
    return net

for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
    left, right = root(left.strip()), root(right.strip())
    if left != right:
        alias[left] = right

# Driver and loads of each net
cells = {}
driver = {}
loads = {}
for cell, name, connections in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", body, re.M | re.S):
    if cell in ("input", "output", "inout", "wire", "assign"):
        continue
    nets = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
        if net:
            nets[pin] = root(net.strip())
    cells[name] = (cell, nets)
    for pin, net in nets.items():
        if pin in outputs.get(cell, ()):
            driver[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
if not cells:
    sys.exit("no instances in " + netlist_path)

def scan_flop(cell):
    return {"SI", "SE"} <= pins.get(cell, set())

def passes(cell):
    return cell.startswith(("BUF", "INV", "HB"))

def scan_loads(net, depth=0):
    found = []
    for name, pin in loads.get(net, []):
        cell, nets = cells[name]
        if pin == "SI" and scan_flop(cell):
            found.append(name)
        elif pin == "A" and passes(cell) and depth < 32:
            for output in outputs[cell] & nets.keys():
                found += scan_loads(nets[output], depth + 1)
    return found

def bare(name):
    return name.lstrip("\\").replace("\\", "")

def trace(chain, first, last):
    start = root("scan_in[%d]" % chain)
    end = root("scan_out[%d]" % chain)
    backward = []
    inverters = 0
    net = end
    note = ""
    while net != start:
        if net not in driver:
            note = "net %s has no driver" % net
            break
        name, pin = driver[net]
        cell, nets = cells[name]
        if scan_flop(cell):
            backward.append((bare(name), pin == "QN"))
            net = nets.get("SI")
        elif passes(cell):
            inverters += cell.startswith("INV")
            net = nets.get("A")
        else:
            note = "net %s is driven by %s %s" % (net, cell, name)
            break
        if net is None or len(backward) > len(cells):
            note = "%s %s has no input on the chain" % (cell, name)
            break
    if not note:
        ends = int(bool(backward) and (backward[-1][0], backward[0][0]) == (first, last))
        return len(backward), sum(inverting for _, inverting in backward) % 2, inverters, ends, "traced"

    # Broken: count what can be reached from scan_in as well, for the report
    forward = 0
    ends = -1
    net = start
    while forward <= len(cells):
        following = scan_loads(net)
        if len(following) != 1:
            break
        forward += 1
        if forward == 1:
            ends = int(bare(following[0]) == first and (not backward or backward[0][0] == last))
        nets = cells[following[0]][1]
        net = nets.get("QN", nets.get("Q"))
        if net is None or net == end:
            break
    return forward + len(backward), -1, inverters, ends, \
        "broken: %d flops from scan_in, %d back from scan_out, %s" % (forward, len(backward), note)

print("# written by scripts/scan_shift.sh: chain, clock, listed length, traced flops, inverts, inverters, ends as listed, trace")
for line in open(chains_path):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    chain, clock, length = int(fields[0]), fields[1], int(fields[2])
    found, inverts, inverters, ends, state = trace(chain, bare(fields[3]), bare(fields[4]))
    print(chain, clock, length, found, inverts, inverters, ends, state)
EOF

mapfile -t described < <(grep -v "^#" "$out/chains.txt")
[ ${#described[@]} -eq 16 ] || fail "$chains describes ${#described[@]} chains, not 16"
plusargs=()
stale=0
for line in "${described[@]}"; do
  read -r chain clock length found inverts inverters ends state <<< "$line"
  case $clock in
    clk) on_cfg=0 ;;
    cfg_clk) on_cfg=1 ;;
    *) fail "chain $chain is on an unknown clock $clock" ;;
  esac
  plusargs+=("+length$chain=$length" "+inverts$chain=$inverts" "+cfg$chain=$on_cfg")
  if [ "$state" != traced ] || [ "$found" -ne "$length" ] || [ "$inverters" -ne 0 ]; then
    echo "scan_shift: note: chain $chain lists $length flops; netlist has $found and $inverters inverters, $state"
  fi
  if [ "$ends" -eq 0 ]; then
    echo "scan_shift: note: chain $chain starts or ends on other flops than $chains lists"
    stale=1
  fi
done

# Simulation
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  tb/scan_shift_tb.sv "$netlist" "$out/cells.v" "${models[@]}" > "$out/iverilog.log" 2>&1 \
  || { head -20 "$out/iverilog.log"; fail "iverilog could not build the testbench"; }
status=0
timeout 1800 vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1 || status=$?
grep "^scan_shift:" "$out/sim.log" || true
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -q "^scan_shift: FAIL" "$out/sim.log" && exit 1
[ $stale -eq 0 ] || fail "the chain list does not match the netlist; the flow may have rerun between them"
[ "$(grep "^scan_shift:" "$out/sim.log" | tail -1)" = "scan_shift: PASS" ] || fail "the simulation did not finish"
