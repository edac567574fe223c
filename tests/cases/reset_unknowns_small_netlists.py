#!/usr/bin/env python3
# Small cluster netlists of kit cells, with and without the reset of one register

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="cluster and tile netlists of a few cells with the cluster's ports")
parser.add_argument("folder", help="folder to write cluster.v, cluster_unreset.v and tile.v into")
parser.add_argument("--rtl", default="rtl/cluster/mxe_cluster.sv", help="RTL of the cluster, for its ports")
parser.add_argument("--package", default="rtl/mxe_pkg.sv", help="package that sizes the scan ports")
args = parser.parse_args()

# Read the cluster's ports and the scan width
try:
    header = open(args.rtl).read().split(");", 1)[0]
    package = open(args.package).read()
except OSError as error:
    sys.exit(f"reset_unknowns_small_netlists: {error}")
constants = {name: int(value) for name, value in re.findall(r"localparam int (\w+) = (\d+);", package)}
chains = re.search(r"localparam int SCAN_CHAINS = (\w+) \* (\w+) \+ (\w+);", package)
if not chains or any(name not in constants for name in chains.groups()):
    sys.exit(f"reset_unknowns_small_netlists: no SCAN_CHAINS in {args.package} that this case can size")
constants["SCAN_CHAINS"] = constants[chains[1]] * constants[chains[2]] + constants[chains[3]]
ports = []
for direction, width, name in re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header):
    if width:
        upper = width[1:].split(":")[0].replace("SCAN_CHAINS-1", str(constants["SCAN_CHAINS"] - 1))
        width = f"[{upper}:0]"
    ports.append((direction, width, name))
names = [name for direction, width, name in ports]
for needed in ("core_clk", "core_rst_n", "dsp_in_ready", "dsp_out_valid", "noc_ld_ready", "noc_st_valid", "reg_ack"):
    if needed not in names:
        sys.exit(f"reset_unknowns_small_netlists: {args.rtl} has no port {needed}")
print(f"reset_unknowns_small_netlists: {len(ports)} ports of mxe_cluster from {args.rtl}")


# The control outputs on a tie cell, and one register that no output shows, cleared by the core reset: its next
# state is reset_n AND its own output. Without the reset it takes its own inverted output and never leaves x.
def cluster(reset):
    lines = [f"module mxe_cluster ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines += [
        "  wire low;",
        "  wire state;",
        "  wire state_n;",
        "  wire state_next;",
        "  TIELOx1_ASAP7_75t_R u_low (.L(low));",
        "  DFFHQNx1_ASAP7_75t_L u_state (.CLK(core_clk), .D(state_next), .QN(state_n));",
        "  INVx2_ASAP7_75t_R u_state_inverter (.A(state_n), .Y(state));",
    ]
    if reset:
        lines.append("  AND2x2_ASAP7_75t_R u_state_next (.A(core_rst_n), .B(state), .Y(state_next));")
    else:
        lines.append("  assign state_next = state_n;")
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"  assign {name} = {'{' + str(int(width[1:].split(':')[0]) + 1) + '{low}}' if width else 'low'};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


os.makedirs(args.folder, exist_ok=True)
for file, reset in (("cluster.v", True), ("cluster_unreset.v", False)):
    with open(os.path.join(args.folder, file), "w") as out:
        out.write(cluster(reset))
    print(f"reset_unknowns_small_netlists: wrote {os.path.join(args.folder, file)}, register u_state "
          f"{'cleared by core_rst_n' if reset else 'without reset'}")
with open(os.path.join(args.folder, "tile.v"), "w") as out:
    out.write("module mxe_tile;\nendmodule\n")
print(f"reset_unknowns_small_netlists: wrote {os.path.join(args.folder, 'tile.v')}, a tile without ports")
