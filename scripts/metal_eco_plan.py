"""Plans the metal-only ECO trial on the release layout and lists the nets
that it changes, before the ECO runs."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_netlist import CELL_LEF, LIBERTY, SRAM_LEF, Spares, distance, fanout_limit, outputs_of, read_def

INVERTER = "sg13g2_inv_1"
FLOP = "sg13g2_sdfrbpq_1"
SPARE = re.compile(r"^(spare_x\d+_y\d+)_(\w+)$")
TIE_NET = re.compile(r"^spare_x\d+_y\d+_low_\d+$")
CLK_LEAF = re.compile(r"^clknet_leaf_\d+_")
FLOP_REACH_UM = 300.0
SYNCHRONIZER = re.compile(r"_sync\b|\bsync_|\.stage\d")


parser = argparse.ArgumentParser()
parser.add_argument("start", help="final DEF of the release build")
parser.add_argument("out", help="folder for plan.tsv and changed_nets.txt")
parser.add_argument("--template", help="sign-off configuration template of the trial")
parser.add_argument("--config", help="configuration written from the template")
arguments = parser.parse_args()

units, components, nets = read_def(arguments.start)
outputs = outputs_of([CELL_LEF, SRAM_LEF])
limit = fanout_limit(LIBERTY)
net_of = {pin: name for name, net in nets.items() for pin in net["pins"]}


def driver(net):
    found = [(inst, pin) for inst, pin in nets[net]["pins"] if inst != "PIN" and pin in outputs[components[inst][0]]]
    return found[0] if len(found) == 1 else None


def loads(net):
    return [(inst, pin) for inst, pin in nets[net]["pins"] if (inst, pin) != driver(net) and inst != "PIN"]


def tied(inst, pins):
    return all(TIE_NET.match(net_of.get((inst, pin), "")) for pin in pins)


# spare pins under other nets' Metal2
# Held nets keep their wires, so a spare pin that one of them covers on Metal2
# may have no way in, and the router then leaves a short. Such spares are
# passed over.
covered = Spares(arguments.start, units, components, net_of, {INVERTER, FLOP}).covered


# spare clusters with two free inverters, and the free flops
clusters = defaultdict(dict)
for name, (master, location, _) in components.items():
    match = SPARE.match(name)
    if match:
        clusters[match[1]][match[2]] = (name, master, location)
inverter_clusters = sorted(cluster for cluster, cells in clusters.items()
                           if all(cells.get(f"inv_{index}", (None, None))[1] == INVERTER for index in (0, 1))
                           and tied(cells["inv_0"][0], ["A"]) and tied(cells["inv_1"][0], ["A"])
                           and not any((cells[f"inv_{index}"][0], "Y") in net_of for index in (0, 1)))
# A spare flop's clock pin may be left open by the tree builder, or tied.
flops = sorted(cells["flop"] for cells in clusters.values()
               if cells.get("flop", (None, None))[1] == FLOP and tied(cells["flop"][0], ["D", "RESET_B"])
               and ((cells["flop"][0], "CLK") not in net_of or tied(cells["flop"][0], ["CLK"]))
               and (cells["flop"][0], "Q") not in net_of)
blocked = [reason for reason in [covered(clusters[cluster][f"inv_{index}"][0], ["A", "Y"])
                                  for cluster in inverter_clusters for index in (0, 1)]
           + [covered(cell[0], ["D", "CLK", "RESET_B"]) for cell in flops] if reason]
inverter_clusters = [cluster for cluster in inverter_clusters
                     if not any(covered(clusters[cluster][f"inv_{index}"][0], ["A", "Y"]) for index in (0, 1))]
flops = [cell for cell in flops if not covered(cell[0], ["D", "CLK", "RESET_B"])]
if blocked:
    print(f"metal_eco_plan: {len(blocked)} spares passed over, a pin under another net's Metal2, such as {', '.join(blocked[:3])}")
if not inverter_clusters or not flops:
    sys.exit(f"metal_eco_plan: {len(inverter_clusters)} clusters with two free inverters, {len(flops)} free flops")


def is_clock_leaf(net):
    """A leaf of the clk tree whose loads are all register clock pins."""
    found = nets.get(net)
    return (found and found["use"] == "CLOCK" and CLK_LEAF.match(net) and not net.endswith("_tck")
            and all(pin == "CLK" and components[inst][0].startswith("sg13g2_") and "dfr" in components[inst][0]
                    for inst, pin in loads(net)))


# MBIST nets: a u_mbist register drives a u_mbist register's data input, and
# that register's clock leaf has room for one more sink
candidates = []
for name, net in nets.items():
    if net["use"] != "SIGNAL" or TIE_NET.match(name):
        continue
    source = driver(name)
    if not source or not source[0].startswith("u_mbist.") or source[1] != "Q":
        continue
    sinks = loads(name)
    # a synchronizer's stages must feed each other directly
    if SYNCHRONIZER.search(source[0]) or any(SYNCHRONIZER.search(inst) for inst, _ in sinks):
        continue
    if not any(inst.startswith("u_mbist.") and pin == "D" for inst, pin in sinks) or len(sinks) + 1 > limit:
        continue
    leaf = net_of.get((source[0], "CLK"))
    if not is_clock_leaf(leaf) or len(loads(leaf)) + 1 > limit:
        continue
    points = [components[inst][1] for inst, _ in net["pins"]]
    centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    for cluster in inverter_clusters:
        inverter = clusters[cluster]["inv_0"][2]
        flop = min(flops, key=lambda cell: (distance(cell[2], inverter), cell[0]))
        if distance(flop[2], inverter) > FLOP_REACH_UM:
            continue
        cost = distance(inverter, centre) + distance(flop[2], components[source[0]][1])
        candidates.append((cost, name, cluster, flop[0], leaf))
if not candidates:
    sys.exit("metal_eco_plan: no MBIST net between two u_mbist registers near a cluster with room on its clock leaf")
cost, mbist_net, cluster, flop, leaf = min(candidates)
print(f"metal_eco_plan: {len(candidates)} pairs of MBIST net and cluster, the nearest at {cost:.1f} um")

# core reset: a net into RESET_B of clk registers only, with room, nearest the flop
flop_place = components[flop][1]
resets = []
for name, net in nets.items():
    sinks = loads(name)
    if not sinks or not driver(name) or len(sinks) + 1 > limit or net["use"] != "SIGNAL" or TIE_NET.match(name):
        continue
    if not all(pin == "RESET_B" and not inst.startswith(("u_tap.", "spare_")) and is_clock_leaf(net_of.get((inst, "CLK"), ""))
               for inst, pin in sinks):
        continue
    resets.append((min(distance(components[inst][1], flop_place) for inst, _ in net["pins"]), name))
if not resets:
    sys.exit("metal_eco_plan: no core reset net with room for one more load")
reset_net = min(resets)[1]

# edits
inverter_0, inverter_1 = clusters[cluster]["inv_0"][0], clusters[cluster]["inv_1"][0]
first, second = f"{inverter_0}_out", f"{inverter_1}_out"
for name in (first, second):
    if name in nets:
        sys.exit(f"metal_eco_plan: net {name} exists already")
edits = [(inverter_0, "A", mbist_net), (inverter_0, "Y", first), (inverter_1, "A", first), (inverter_1, "Y", second)]
edits += [(inst, pin, second) for inst, pin in loads(mbist_net)]
edits += [(flop, "D", second), (flop, "CLK", leaf), (flop, "RESET_B", reset_net)]
ties = sorted({net_of[(inst, pin)] for inst, pin, _ in edits if (inst, pin) in net_of and TIE_NET.match(net_of[(inst, pin)])})
changed = [mbist_net, first, second, leaf, reset_net] + ties

out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
(out / "plan.tsv").write_text("".join(f"connect\t{inst}\t{pin}\t{net}\n" for inst, pin, net in edits))
(out / "changed_nets.txt").write_text("".join(f"{name}\n" for name in changed))

print(f"metal_eco_plan: cluster {cluster}, flop {flop}, fanout limit {limit}")
print(f"  MBIST net {mbist_net}: {driver(mbist_net)[0]} to {len(loads(mbist_net))} loads, now through {inverter_0} and {inverter_1}")
print(f"  clock leaf {leaf} ({len(loads(leaf))} sinks), reset {reset_net} ({len(loads(reset_net))} loads)")
print(f"  tie nets losing pins: {' '.join(ties)}")
print(f"  {len(changed)} changed nets: {' '.join(changed)}")

# sign-off configuration of the trial
if arguments.template and arguments.config:
    text = Path(arguments.template).read_text()
    names = ",\n  ".join(f'"{name}"' for name in [flop] + changed)
    text = text.replace("@EXCEPT@", f"[\n  {names},\n]").replace("@CHANGED_NETS@", str(len(changed)))
    text = text.replace("@CLOCK_SINK@", flop)
    header = (f"# Written by scripts/metal_eco_plan.py from {arguments.template} before the ECO ran;\n"
              "# edit the template, not this file.\n")
    Path(arguments.config).write_text(header + text)
    print(f"  configuration {arguments.config}")
