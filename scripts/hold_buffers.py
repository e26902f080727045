# Mallorca-DUC hold buffers

import argparse
import re
import sys

OUTPUTS = ("Y", "QN", "Q", "GCLK")
STARTS = re.compile(r"(SDFH|DFF|ICG|fakeram)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="routed Verilog netlist")
args = parser.parse_args()


def fail(message):
    sys.exit(f"hold_buffers: FAIL, {message}")


# Read every instance with its pins and nets
try:
    text = open(args.netlist).read()
except OSError as error:
    fail(f"cannot read {args.netlist} ({error.strerror})")
instances = {}
driver = {}
sram_inputs = set()
for master, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
    pins = {}
    for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        pins[pin] = [net.strip() for net in nets.strip("{} \n").split(",") if net.strip()]
    instances[name] = (master, pins)
    for pin in OUTPUTS:
        for net in pins.get(pin, []):
            driver[net] = name
    if master.startswith("fakeram"):
        for pin, nets in pins.items():
            if pin != "clk" and not pin.startswith("rd_out"):
                sram_inputs.update(nets)
holds = {name for name in instances if re.match(r"hold\d+$", name)}
print(f"hold_buffers: {args.netlist}, {len(instances)} instances, {len(sram_inputs)} SRAM input nets", flush=True)
if len(instances) < 1000 or not sram_inputs:
    fail(f"{args.netlist} holds no routed design with SRAMs")

# Walk back from the SRAM inputs through the logic to the registers that launch their data
cone = set()
seen = set()
pending = list(sram_inputs)
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    name = driver.get(net)
    if name is None or STARTS.match(instances[name][0]):
        continue
    if name in holds:
        cone.add(name)
    for pin, nets in instances[name][1].items():
        if pin not in OUTPUTS:
            pending.extend(nets)

print(f"hold_buffers: {len(holds)} hold buffers, {len(cone)} of them ahead of SRAM inputs, "
      f"{len(holds) - len(cone)} elsewhere")
