"""Plans release 1.5's metal-only ECO of the MBIST pass register on release
1.4's final DEF, before the ECO runs.

The netlist change is derived from the layout, not named by hand:
- the 14 pass flops (Q on u_mbist.pass[i]) leave the core reset for a constant
  1 from spare inverters, whose inputs are already tied low, at most seven
  reset pins each;
- the clear term of their data logic, the decode that the bus_clear register
  samples, is replaced where it meets the rest of the logic by the register's
  output of the same polarity (an existing inverter of it, or a spare one);
- done's data input moves onto the FINISHED decode of the state register,
  through a spare inverter where the layout has only its complement.
The new data functions are evaluated over every value of their inputs and
compared with the ones that the rules ask for, and every gate of each cone is
checked for a changing output while the controller is in FINISHED or reset
from FINISHED. The plan then lists every connection, the changed nets, the
spares used and the logic left without loads, and writes the ECO's sign-off
configurations from their template."""

import argparse
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_netlist import (CELL_LEF, LIBERTY, SRAM_LEF, Spares, distance, fanout_limit, functions_of,
                            outputs_of, read_def)

INVERTER = "sg13g2_inv_1"
NOR2 = "sg13g2_nor2_1"
SPARE = re.compile(r"^(spare_x\d+_y\d+)_(\w+)$")
TIE_NET = re.compile(r"^spare_x\d+_y\d+_low_\d+$")
MACROS = 14
TIE_PINS_PER_INVERTER = 7
REACH_UM = 300.0

PASS = "u_mbist.pass[{}]"
DONE = "u_mbist.done"
BUS_CLEAR = "u_mbist.bus_clear"
STATE = "u_mbist.state[{}]"
REQUEST = "u_mbist.u_request_sync.stage2"
FINISHED = (1, 0, 0)  # state[2:0]

# Registers that feed the cones, with their values in FINISHED: a number, or
# None for any value. Each resets to 0. The pass bits have no reset after the
# ECO and hold their value through the reset, so they are held, not varied.
LEAVES = [
    (re.compile(r"^u_mbist\.state\[2\]$"), 1),
    (re.compile(r"^u_mbist\.state\[[01]\]$"), 0),
    (re.compile(r"^u_mbist\.step\[\d\]$"), None),
    (re.compile(r"^u_mbist\.u_request_sync\.stage2$"), 1),
    (re.compile(r"^u_mbist\.armed$"), 1),
    (re.compile(r"^u_mbist\.bus_clear$"), 0),
    (re.compile(r"^u_mbist\.done$"), 1),
    (re.compile(r"\.bist_fail$"), None),
]
HELD = re.compile(r"^u_mbist\.pass\[\d+\]$")


class PlanError(Exception):
    pass


parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("start", help="final DEF of release 1.4")
parser.add_argument("out", help="folder for plan.tsv, changed_nets.txt, used_spares.tsv and plan.txt")
parser.add_argument("--template", help="sign-off configuration template of the ECO")
parser.add_argument("--config", action="append", default=[],
                    help="GRADE=PATH: a configuration to write from the template (GRADE 115 or 125)")
parser.add_argument("--wiring-faults", help="the router's wiring check on the start, one fault a line, "
                    "listed in the plan as carried on held nets")
parser.add_argument("--reroute-faulted", action="store_true",
                    help="route each net with a fault of the start again, as a changed net")
parser.add_argument("--expect-weak", action="store_true",
                    help="only evaluate the start's cones and exit 0 if they break the rules, as release 1.4's do")
arguments = parser.parse_args()

units, components, nets = read_def(arguments.start)
outputs = outputs_of([CELL_LEF, SRAM_LEF])
functions = functions_of(LIBERTY)
limit = fanout_limit(LIBERTY)
report = []


def say(text=""):
    report.append(text)
    print(text)


def fail(text):
    print(f"mbist_eco_plan: {text}")
    print("MBIST ECO PLAN FAIL")
    sys.exit(1)


# connectivity, as a table that the edits change
net_of = {pin: name for name, net in nets.items() for pin in net["pins"]}
pins_of = {name: list(net["pins"]) for name, net in nets.items()}


def master(inst):
    return components[inst][0]


def is_output(inst, pin):
    return inst != "PIN" and pin in outputs[master(inst)]


def driver(net):
    found = [(inst, pin) for inst, pin in pins_of.get(net, []) if is_output(inst, pin)]
    return found[0] if len(found) == 1 else None


def loads(net):
    return [(inst, pin) for inst, pin in pins_of.get(net, []) if inst != "PIN" and not is_output(inst, pin)]


def sequential(inst):
    return any("IQ" in function for function in functions.get(master(inst), {}).values()) or master(inst) not in functions


def register_by_q(name):
    source = driver(name)
    if not source or source[1] != "Q" or not sequential(source[0]):
        fail(f"no register drives {name}")
    return source[0]


def reconnect(inst, pin, net):
    old = net_of.get((inst, pin))
    if old is not None:
        pins_of[old].remove((inst, pin))
    pins_of.setdefault(net, []).append((inst, pin))
    net_of[(inst, pin)] = net
    return old


# evaluation of a cone over its leaf registers, with truth tables as integers
def expression(cell, pin):
    text = functions[cell][pin]
    return re.sub(r"!", "~", text.replace("*", "&").replace("+", "|"))


def leaf_of(net):
    """The register, port or macro name at a cone's edge, or None inside the cone."""
    source = driver(net)
    if source is None:
        if any(inst == "PIN" for inst, _ in pins_of.get(net, [])):
            return f"port {net}"
        raise PlanError(f"{net} has no single driver")
    inst, _ = source
    if sequential(inst):
        return net
    return None


SUPPORT = {}


def support(net, seen=SUPPORT):
    if net in seen:
        return seen[net]
    leaf = leaf_of(net)
    if leaf is not None:
        found = {net}
    else:
        inst, pin = driver(net)
        found = set()
        for other in functions_input_pins(inst, pin):
            found |= support(net_of[(inst, other)], seen)
    seen[net] = found
    return found


def functions_input_pins(inst, pin):
    return sorted(set(re.findall(r"[A-Za-z_]\w*", functions[master(inst)][pin])))


def table(net, order, memo):
    """The net's truth table over the leaves in order: bit k is its value for the k-th assignment."""
    if net in memo:
        return memo[net]
    if net in order:
        index = order.index(net)
        size = 1 << len(order)
        value = sum(1 << k for k in range(size) if (k >> index) & 1)
    else:
        inst, pin = driver(net)
        names = {other: table(net_of[(inst, other)], order, memo) for other in functions_input_pins(inst, pin)}
        value = eval(expression(master(inst), pin), {}, names) if names else int(functions[master(inst)][pin])
        value &= (1 << (1 << len(order))) - 1
        if functions[master(inst)][pin] == "1":
            value = (1 << (1 << len(order))) - 1
    memo[net] = value
    return value


def cone_gates(net, found=None):
    found = [] if found is None else found
    if leaf_of(net) is not None:
        return found
    inst, pin = driver(net)
    if (inst, pin) not in found:
        found.append((inst, pin))
        for other in functions_input_pins(inst, pin):
            cone_gates(net_of[(inst, other)], found)
    return found


def finished_value(leaf):
    for pattern, value in LEAVES:
        if pattern.search(leaf):
            return value
    return "held" if HELD.search(leaf) else "unknown"


BINATE = re.compile(r"^sg13g2_(mux|xor|xnor)")


def reset_window(net):
    """Judges a cone in FINISHED and through a reset from FINISHED.

    Each varied leaf takes its value in FINISHED or its reset value 0 in any
    mix, since the reset reaches the registers at different times; held leaves
    keep one value. The data input must stay constant, and a gate whose output
    stays constant while an input changes must be a unate gate held by a
    constant controlling input, so that it passes no glitch. Returns the lines
    of the argument, one a leaf and one a gate, and the faults."""
    order = sorted(support(net))
    varied, held, fixed = [], [], []
    for leaf in order:
        value = finished_value(leaf)
        if value == "unknown":
            raise PlanError(f"{leaf} feeds {net}, and its value in FINISHED is not known to the plan")
        if value == "held":
            held.append(leaf)
        elif value == 0:
            fixed.append(leaf)
        else:
            varied.append(leaf)
    memo = {}
    gates = cone_gates(net)
    allowed = [k for k in range(1 << len(order)) if all(((k >> order.index(leaf)) & 1) == 0 for leaf in fixed)]

    def values(value, hold):
        return {(value >> k) & 1 for k in allowed
                if all(((k >> order.index(leaf)) & 1) == bit for leaf, bit in zip(held, hold))}

    def seen(value):
        results = []
        for hold in itertools.product((0, 1), repeat=len(held)):
            found = values(value, hold)
            if len(found) > 1:
                return "changes"
            results.append(found.pop())
        return str(results[0]) if len(set(results)) == 1 else "constant, follows " + " ".join(held)

    faults = []
    lines = []
    for leaf in order:
        value = finished_value(leaf)
        lines.append(f"{leaf}: {'any' if value is None else value} in FINISHED, "
                     f"{'held through the reset' if leaf in held else '0 after the reset'}")
    for inst, out in gates:
        verdict = seen(table(net_of[(inst, out)], order, memo))
        changing_inputs = [pin for pin in functions_input_pins(inst, out)
                           if seen(table(net_of[(inst, pin)], order, memo)) == "changes"]
        note = ""
        if verdict != "changes" and changing_inputs:
            note = f", held while {' '.join(changing_inputs)} change"
            if BINATE.match(master(inst)):
                faults.append(f"{inst} ({master(inst)}) is held only by its function while {' '.join(changing_inputs)} change")
        lines.append(f"{inst} ({master(inst)}) {out} on {net_of[(inst, out)]}: {verdict}{note}")
    data = seen(table(net, order, memo))
    if data == "changes":
        faults.append(f"the data input {net} changes")
    lines.append(f"data input {net}: {data}")
    return lines, faults, order


def net_of_output(gate):
    return net_of[gate]


# the registers
pass_flops = [register_by_q(PASS.format(index)) for index in range(MACROS)]
done_flop = register_by_q(DONE)
bus_clear_flop = register_by_q(BUS_CLEAR)
state_nets = [STATE.format(bit) for bit in range(3)]
for name in state_nets:
    register_by_q(name)
clear_decode = net_of[(bus_clear_flop, "D")]
say(f"pass flops: {len(pass_flops)} ({master(pass_flops[0])}), done {done_flop}, bus_clear {bus_clear_flop}")
say(f"clear decode sampled by bus_clear: {clear_decode}")

# release 1.4's cones under the rules
try:
    weak = []
    for flop in pass_flops:
        _, faults, _ = reset_window(net_of[(flop, "D")])
        if faults:
            weak.append((flop, faults))
except PlanError as error:
    fail(str(error))
say(f"start: {len(weak)} of {MACROS} pass flops have data logic that can change in FINISHED or through a reset "
    f"from FINISHED, such as {weak[0][0]}: {'; '.join(weak[0][1])}" if weak else
    "start: no pass flop's data logic changes in FINISHED or through a reset from FINISHED")
if arguments.expect_weak:
    if weak:
        print("MBIST ECO PLAN: the start breaks the rules, as expected of release 1.4")
        sys.exit(0)
    fail("the start keeps the rules, so it is not release 1.4's layout")

# the clear: pins of the pass cones on the clear decode or its complement, at
# the gate where it meets other logic
cone = []
for flop in pass_flops:
    for gate in cone_gates(net_of[(flop, "D")]):
        if gate not in cone:
            cone.append(gate)
clear_support = sorted(support(clear_decode))
memo = {}
clear_table = table(clear_decode, clear_support, memo)
full = (1 << (1 << len(clear_support))) - 1


def polarity(net):
    """+1 if the net equals the clear decode, -1 if its complement, else 0."""
    if support(net) != set(clear_support):
        return 0
    value = table(net, clear_support, {})
    return 1 if value == clear_table else -1 if value == full ^ clear_table else 0


clear_pins = []
for inst, out in cone:
    if polarity(net_of[(inst, out)]):
        continue
    for pin in functions_input_pins(inst, out):
        sign = polarity(net_of[(inst, pin)])
        if sign:
            clear_pins.append((inst, pin, sign))
if not clear_pins:
    fail("no pin of the pass cones takes the clear decode")
say("clear term enters the pass cones at " + ", ".join(
    f"{inst}/{pin} ({'true' if sign > 0 else 'complement'}, {net_of[(inst, pin)]})" for inst, pin, sign in clear_pins))


def inverter_of(net):
    """An existing inverter whose input is the net, with room for one more load."""
    for inst, pin in loads(net):
        if master(inst).startswith("sg13g2_inv_") and not inst.startswith("spare_"):
            out = net_of.get((inst, "Y"))
            if out and len(loads(out)) + 1 <= limit:
                return inst, out
    return None


# free spare inverters and nor2s, their pins clear of other nets' Metal2
SPARE_PINS = {INVERTER: ["A", "Y"], NOR2: ["A", "B", "Y"]}
spare_cells = Spares(arguments.start, units, components, net_of, set(SPARE_PINS))
free_spares = defaultdict(list)
passed_over = []
for name, (cell, location, _) in sorted(components.items()):
    match = SPARE.match(name)
    if not match or cell not in SPARE_PINS:
        continue
    inputs, output = SPARE_PINS[cell][:-1], SPARE_PINS[cell][-1]
    if not all(TIE_NET.match(net_of.get((name, pin), "")) for pin in inputs) or (name, output) in net_of:
        continue
    blocked = spare_cells.covered(name, SPARE_PINS[cell])
    if blocked:
        passed_over.append(blocked)
        continue
    free_spares[cell].append((name, location))
free_inverters = free_spares[INVERTER]
say(f"free spares: {len(free_inverters)} inverters, {len(free_spares[NOR2])} nor2; {len(passed_over)} passed over "
    "with a pin under another net's Metal2")
used = []
edits = []


def take_spare(cell, near, avoid):
    choices = sorted((distance(location, near), name) for name, location in free_spares[cell]
                     if name not in avoid and distance(location, near) <= REACH_UM)
    if not choices:
        fail(f"no free spare {cell} within {REACH_UM:.0f} um of ({near[0]:.1f}, {near[1]:.1f})")
    return choices[0][1]


def take_inverter(near, avoid):
    return take_spare(INVERTER, near, avoid)


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


for inst, pin, sign in clear_pins:
    source = bus_clear_flop
    if sign > 0:
        target = BUS_CLEAR
        if len(loads(target)) + 1 > limit:
            fail(f"{target} has no room for {inst}/{pin}")
    else:
        found = inverter_of(BUS_CLEAR)
        if found:
            target = found[1]
            source = found[0]
        else:
            spare = take_inverter(components[inst][1], used)
            used.append(spare)
            target = f"{spare}_out"
            edits += [(spare, "A", BUS_CLEAR), (spare, "Y", target)]
    edits.append((inst, pin, target))
    say(f"clear: {inst}/{pin} from {net_of[(inst, pin)]} to {target} (from {source})")

# done: FINISHED and the synchronized request, from a net that decodes it, a
# spare inverter of its complement, or a spare nor2 of the two complements
done_inputs = state_nets + [REQUEST]
size = 1 << len(done_inputs)
done_full = (1 << size) - 1


def done_value(state, request):
    return sum(1 << k for k in range(size)
               if tuple((k >> done_inputs.index(STATE.format(b))) & 1 for b in (2, 1, 0)) == state
               and ((k >> done_inputs.index(REQUEST)) & 1) == request)


done_target = done_value(FINISHED, 1)
not_finished = done_full ^ (done_value(FINISHED, 0) | done_value(FINISHED, 1))
not_request = done_full ^ sum(1 << k for k in range(size) if (k >> done_inputs.index(REQUEST)) & 1)
register_by_q(REQUEST)
near_inputs = set(done_inputs)
frontier = list(done_inputs)
for _ in range(3):
    following = []
    for name in frontier:
        for inst, pin in loads(name):
            if sequential(inst):
                continue
            for out in outputs[master(inst)]:
                if (inst, out) in net_of and net_of[(inst, out)] not in near_inputs:
                    near_inputs.add(net_of[(inst, out)])
                    following.append(net_of[(inst, out)])
    frontier = following
by_function = defaultdict(list)
for name in sorted(near_inputs - set(done_inputs)):
    try:
        if not support(name) <= set(done_inputs):
            continue
    except PlanError:
        continue
    if len(loads(name)) + 1 > limit:
        continue
    by_function[table(name, done_inputs, {})].append(
        (distance(components[driver(name)[0]][1], components[done_flop][1]), name))
old_done = net_of[(done_flop, "D")]
if by_function[done_target]:
    decode = min(by_function[done_target])[1]
    edits.append((done_flop, "D", decode))
    say(f"done: {done_flop}/D from {old_done} to {decode}, which decodes FINISHED with the request")
elif by_function[done_full ^ done_target]:
    decode = min(by_function[done_full ^ done_target])[1]
    spare = take_spare(INVERTER, centre([components[driver(decode)[0]][1], components[done_flop][1]]), used)
    used.append(spare)
    target = f"{spare}_out"
    edits += [(spare, "A", decode), (spare, "Y", target), (done_flop, "D", target)]
    say(f"done: {done_flop}/D from {old_done} to {target}, {spare} inverting {decode}")
elif by_function[not_finished] and by_function[not_request]:
    first = min(by_function[not_finished])[1]
    second = min(by_function[not_request])[1]
    spare = take_spare(NOR2, centre([components[driver(first)[0]][1], components[driver(second)[0]][1],
                                     components[done_flop][1]]), used)
    used.append(spare)
    target = f"{spare}_out"
    edits += [(spare, "A", first), (spare, "B", second), (spare, "Y", target), (done_flop, "D", target)]
    say(f"done: {done_flop}/D from {old_done} to {target}, {spare} as nor2 of {first} (not FINISHED) "
        f"and {second} (request low)")
else:
    fail("no net decodes FINISHED with the request, nor its complement, nor both complements with room for a load")

# the reset pins: two groups of seven, each on the nearest spare inverter
taken = set(used)
places = {flop: components[flop][1] for flop in pass_flops}
groups = -(-len(pass_flops) // TIE_PINS_PER_INVERTER)
candidates = sorted((name for name, location in free_inverters if name not in taken and
                     min(distance(location, place) for place in places.values()) <= REACH_UM),
                    key=lambda name: distance(components[name][1], centre(list(places.values()))))[:16]
best = None
for chosen in itertools.combinations(candidates, groups):
    # each flop to its nearest chosen inverter with room; the split of two is exact
    order = sorted(pass_flops, key=lambda flop: distance(places[flop], components[chosen[0]][1])
                   - distance(places[flop], components[chosen[-1]][1]))
    assignment = {flop: chosen[min(index // TIE_PINS_PER_INVERTER, groups - 1)] for index, flop in enumerate(order)}
    cost = sum(distance(places[flop], components[spare][1]) for flop, spare in assignment.items())
    if best is None or cost < best[0]:
        best = (cost, chosen, assignment)
if best is None:
    fail("no spare inverters within reach of the pass flops")
cost, chosen, assignment = best
reset_nets = sorted({net_of[(flop, "RESET_B")] for flop in pass_flops})
for spare in chosen:
    used.append(spare)
    target = f"{spare}_out"
    edits.append((spare, "Y", target))
    members = [flop for flop in pass_flops if assignment[flop] == spare]
    for flop in members:
        edits.append((flop, "RESET_B", target))
    say(f"reset: {len(members)} RESET_B pins on {target} from {spare}, "
        f"farthest {max(distance(places[flop], components[spare][1]) for flop in members):.1f} um")

# nets that the start's wiring check faults, such as a loop: held and carried
# as they are, or routed again on request
reroutes = []
carried = []
if arguments.wiring_faults:
    for line in Path(arguments.wiring_faults).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) < 3 or not words[1] in nets:
            fail(f"wiring fault not read: {line}")
        if arguments.reroute_faulted and words[1] not in reroutes:
            reroutes.append(words[1])
            say(f"wiring: {line.strip()} in the start; {words[1]} is routed again")
        elif not arguments.reroute_faulted:
            carried.append(line.strip())
            say(f"wiring: {line.strip()} in the start, on a net that the ECO holds")

# apply to the table and record the changed nets
changed = []
before = {}
for inst, pin, net in edits:
    old = net_of.get((inst, pin))
    before[(inst, pin)] = old
    for name in (old, net):
        if name and name not in changed:
            changed.append(name)
    if net not in nets and net not in pins_of:
        pins_of[net] = []
    reconnect(inst, pin, net)
for name in reroutes:
    if name not in changed:
        changed.append(name)
SUPPORT.clear()
for name in changed:
    if name not in nets:
        nets[name] = {"pins": pins_of[name], "use": "SIGNAL"}
for name in changed:
    if name in nets and len(loads(name)) > limit:
        fail(f"{name} would drive {len(loads(name))} inputs, over the fanout limit of {limit}")

# the rules on the new cones
try:
    for flop in pass_flops:
        lines, faults, order = reset_window(net_of[(flop, "D")])
        if faults:
            fail(f"{flop}: {'; '.join(faults)}")
except PlanError as error:
    fail(str(error))
say(f"after: no gate of the {MACROS} pass flops' data logic changes in FINISHED or through a reset from FINISHED")

# the functions: load ? ~bist_fail : (~bus_clear & pass), done = FINISHED
for index, flop in enumerate(pass_flops):
    d = net_of[(flop, "D")]
    order = sorted(support(d))
    memo = {}
    value = table(d, order, memo)
    q = PASS.format(index)
    fails = [leaf for leaf in order if leaf.endswith(".bist_fail") or "bist_fail" in leaf]
    if q not in order or BUS_CLEAR not in order:
        fail(f"{flop}: its data input no longer sees {q} or {BUS_CLEAR} ({' '.join(order)})")
    # the load is the data function's dependence on the collar's flag
    expected_ok = True
    for k in range(1 << len(order)):
        bit = lambda name: (k >> order.index(name)) & 1
        state = tuple(bit(STATE.format(b)) if STATE.format(b) in order else 0 for b in (2, 1, 0))
        load = (state == (0, 1, 1) and all(bit(name) for name in order if "request_sync" in name)
                and [bit(f"u_mbist.step[{b}]") for b in (2, 1, 0)] == [1, 0, 0])
        flag = bit(fails[0]) if fails else 0
        want = (1 - flag) if load else (bit(q) & (1 - bit(BUS_CLEAR)))
        if ((value >> k) & 1) != want:
            expected_ok = False
            break
    if not expected_ok:
        fail(f"{flop}: the new data function is not DRAIN end ? ~bist_fail : (~bus_clear & pass) over {' '.join(order)}")
done_d = net_of[(done_flop, "D")]
if support(done_d) != set(done_inputs) or table(done_d, done_inputs, {}) != done_target:
    fail(f"done's new data input {done_d} is not FINISHED with the request over {' '.join(done_inputs)}")
say("functions: each pass bit takes ~bist_fail at the DRAIN end (state 011, request, step 4), else 0 while "
    "bus_clear is 1, else holds; done's data is state == 100 with the request; evaluated over every value "
    "of their inputs")

# logic left without loads
unloaded = []
for name in changed:
    if name in pins_of and not loads(name) and driver(name) and not driver(name)[0].startswith("spare_"):
        unloaded.append((driver(name)[0], master(driver(name)[0]), name))
ties_losing = sorted(name for name in changed if TIE_NET.match(name))

out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
(out / "plan.tsv").write_text("".join(f"connect\t{inst}\t{pin}\t{net}\n" for inst, pin, net in edits)
                              + "".join(f"route\t{name}\n" for name in reroutes))
(out / "changed_nets.txt").write_text("".join(f"{name}\n" for name in changed))
(out / "used_spares.tsv").write_text("".join(f"{inst}\t{pin}\t{net}\n" for inst, pin, net in edits
                                             if inst.startswith("spare_")))
say("")
say(f"connections ({len(edits)}):")
for inst, pin, net in edits:
    say(f"  {inst}/{pin}: {before[(inst, pin)] or '(no net)'} -> {net}")
say(f"changed nets ({len(changed)}): {' '.join(changed)}")
say(f"spares used ({len(used)}): {' '.join(used)}")
say(f"routed again for a wiring fault of the start: {' '.join(reroutes) or 'none'}")
say(f"wiring faults of the start carried on held nets: {'; '.join(carried) or 'none'}")
say(f"tie nets losing a pin: {' '.join(ties_losing) or 'none'}")
say(f"reset nets losing pins: {' '.join(reset_nets)}")
say("left without loads (kept in place, output unloaded): " +
    (", ".join(f"{inst} ({cell}, {net})" for inst, cell, net in unloaded) or "none"))
for flop in pass_flops:
    lines, _, _ = reset_window(net_of[(flop, "D")])
    say("")
    say(f"reset-window argument for {flop}:")
    for line in lines:
        say(f"  {line}")
try:
    done_lines, _, _ = reset_window(net_of[(done_flop, "D")])
except PlanError as error:
    fail(str(error))
say("")
say(f"reset-window argument for {done_flop}, which keeps its core reset, so that its data input may change "
    "while the reset holds it at 0:")
for line in done_lines:
    say(f"  {line}")
(out / "plan.txt").write_text("\n".join(report) + "\n")

# sign-off configurations
if arguments.template:
    grades = {"115": ("signoff/passaic_mfr.limits.toml", "design.json", "8.695"),
              "125": ("signoff/passaic_mfr_125.limits.toml", "design_125.json", "8.0")}
    template = Path(arguments.template).read_text()
    names = ",\n  ".join(f'"{name}"' for name in changed)
    for item in arguments.config:
        grade, path = item.split("=", 1)
        limits, design, period = grades[grade]
        text = (template.replace("@EXCEPT@", f"[\n  {names},\n]").replace("@CHANGED_NETS@", str(len(changed)))
                .replace("@LIMITS@", limits).replace("@DESIGN@", design).replace("@PERIOD@", period)
                .replace("@GRADE@", f"{grade} MHz"))
        header = (f"# Written by scripts/mbist_eco_plan.py from {arguments.template} before the ECO ran;\n"
                  "# edit the template, not this file.\n")
        Path(path).write_text(header + text)
        say(f"configuration {path}")
print("MBIST ECO PLAN PASS")
