#!/bin/bash
# Scan shift check in the simulator
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/scan
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
threads=3

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: tools/scan_check.sh [--self-test] NETLIST [DEF]" >&2
  exit 2
fi
start=$SECONDS

# Keep each netlist's run apart, so that checks of several designs can run side by side
out=$out/$(basename "$1" .v)
mkdir -p "$out"

# Copy the inputs, which the flow may rewrite
[ "$1" -ef "$out/netlist.v" ] || cp "$1" "$out/netlist.v"
layout=""
if [ $# -eq 2 ]; then
  [ "$2" -ef "$out/layout.def" ] || cp "$2" "$out/layout.def"
  layout=$out/layout.def
fi
echo "scan check: netlist $1${layout:+, DEF $2}"

# Build the cell models for the three thresholds from the kit's RVT views
python3 - "$kit" "$out/cells.v" <<'PY'
import glob
import re
import sys

kit, target = sys.argv[1:]
primitives = {}
modules = []
for path in sorted(glob.glob(f"{kit}/asap7sc7p5t_*_RVT_*.v")) + [f"{kit}/empty.v"]:
    text = open(path).read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    modules += re.findall(r"^module\b.*?^endmodule", text, re.S | re.M)

# Delay every register output by 10 ps. Clocks behind a clock gate arrive a few
# zero-delay events late, and would otherwise catch the new data of the flop before.
modules = [re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\)", r"buf #0.01 (\1, \2)", text) for text in modules]

with open(target, "w") as cells:
    cells.write("`timescale 1ns/1ps\n\n")
    cells.write("\n\n".join(primitives.values()) + "\n\n")
    for threshold in ("R", "L", "SL"):
        for text in modules:
            cells.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text) + "\n\n")
print(f"scan check: {len(modules)} cell models for each of R, L and SL in {target}")
PY

# Trace the chains and write their table
trace() {
  local netlist=$1
  local table=$2
  python3 "$root/scripts/scan_chains.py" "$netlist" ${3:+--def "$3"} --table "$table" \
    --members "${table%.hex}.txt"
}

# Simulate the shift of every chain against a table
simulate() {
  local netlist=$1
  local table=$2
  local log=$3
  local list=${log%.log}.f
  printf '%s\n' "$out/cells.v" "$root/tb/models/fakeram_256x64.v" "$netlist" \
    "$root/tb/scan_shift_tb.sv" > "$list"
  echo "scan check: simulating $(basename "$netlist") against $(basename "$table"), log in $log"
  if poppy sim -f "$list" --top scan_shift_tb --seed 1 -nospecify --timescale 1ns/1ps \
      --threads $threads --build-threads $threads "+chains=$table" > "$log" 2>&1 \
      && grep -q "SCAN SHIFT PASS" "$log"; then
    grep "scan shift: chain .* compared" "$log"
    return 0
  fi
  grep -m 20 "scan shift:\|rror" "$log" || tail -n 20 "$log"
  return 1
}

# Run the whole check on one netlist
check() {
  local netlist=$1
  local def=$2
  local name=$3
  if ! trace "$netlist" "$out/$name.hex" "$def" | tee "$out/$name.trace.log"; then
    echo "scan check: chain trace failed"
    return 1
  fi
  simulate "$netlist" "$out/$name.hex" "$out/$name.sim.log"
}

if [ $self_test -eq 0 ]; then
  if check "$out/netlist.v" "$layout" chains; then
    echo "scan check: done in $((SECONDS - start)) s"
    echo "scan check: PASS"
    exit 0
  fi
  echo "scan check: done in $((SECONDS - start)) s"
  echo "scan check: FAIL"
  exit 1
fi

# Trace the unchanged netlist for the chain order
if ! trace "$out/netlist.v" "$out/chains.hex" "" > "$out/chains.trace.log"; then
  echo "scan check self-test: FAIL (the unchanged netlist fails the trace)"
  exit 1
fi
echo "scan check self-test: traced the unchanged netlist"

# Plant a cut and a swap of two scan inputs in copies of the netlist
python3 - "$out/netlist.v" "$out/chains.txt" "$out" <<'PY'
import re
import sys

netlist, members, folder = sys.argv[1:]
text = open(netlist).read()
chains = [line.split() for line in open(members)]
chain = chains[3]


def scan_input(inst):
    name = re.escape("\\" + inst + " ") if not re.fullmatch(r"\w+", inst) else re.escape(inst) + r"\s"
    match = re.search(name + r"\s*\(.*?\.SI\(([^()]*)\)", text, re.S)
    return match, match.group(1)


def replace(text, match, net):
    return text[:match.start(1)] + net + text[match.end(1):]


# Cut chain 3 after its tenth flop
match, net = scan_input(chain[1 + 10])
open(f"{folder}/planted_cut.v", "w").write(replace(text, match, "1'b0"))
print(f"scan check self-test: planted a cut at {chain[1 + 10]}")

# Swap the scan inputs of the 21st and 23rd flops of chain 3
first, first_net = scan_input(chain[1 + 20])
second, second_net = scan_input(chain[1 + 22])
planted = text
for match, net in sorted([(first, second_net), (second, first_net)], key=lambda pair: -pair[0].start(1)):
    planted = replace(planted, match, net)
open(f"{folder}/planted_swap.v", "w").write(planted)
print(f"scan check self-test: planted a swap of {chain[1 + 20]} and {chain[1 + 22]}")
PY

escaped=0
for fault in cut swap; do
  if check "$out/planted_$fault.v" "" "planted_$fault" > "$out/planted_$fault.log" 2>&1; then
    echo "scan check self-test: planted $fault ESCAPED the check"
    escaped=1
  else
    echo "scan check self-test: planted $fault caught: $(grep -m 1 'FAIL\|BROKEN' "$out/planted_$fault.log")"
  fi
done

# Show that the simulation alone catches the swap too
if simulate "$out/planted_swap.v" "$out/chains.hex" "$out/planted_swap.sim_only.log" > "$out/planted_swap.sim_only.out"; then
  echo "scan check self-test: planted swap ESCAPED the simulation"
  escaped=1
else
  echo "scan check self-test: planted swap caught by the simulation: $(grep -m 1 'scan shift: chain 3,' "$out/planted_swap.sim_only.log")"
fi

echo "scan check self-test: done in $((SECONDS - start)) s"
if [ $escaped -eq 0 ]; then
  echo "scan check self-test: PASS"
  exit 0
fi
echo "scan check self-test: FAIL"
exit 1
