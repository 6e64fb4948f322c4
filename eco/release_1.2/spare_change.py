# Gate change of release 1.2 on the spare cells

import json
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.environ["FLOW_ROOT"], "eco"))
import patch_netlist as release_11  # noqa: E402

say = release_11.say
fail = release_11.fail
plain = release_11.plain

# Registers whose enable changes, and the signals of the enable in the RTL
# In tx_formatter the header is advance & (word_index_q == 0) with advance = tx_phase & tx_running_q and
# tx_phase the inverted tx_div_q. Release 1.2 advances frame_count_q at a header only without
# pattern_request, which is bit 31 of the ring segment's configuration register.
REGISTER = re.compile(r"^u_tx_formatter/frame_count_q\[\d+\]")
HEADER_TERMS = {
    "u_clock_ctrl/tx_div_q": 0,
    "u_tx_formatter/tx_running_q": 1,
    "u_tx_formatter/word_index_q[0]": 0,
    "u_tx_formatter/word_index_q[1]": 0,
    "u_tx_formatter/word_index_q[2]": 0,
}
PATTERN_REQUEST = "u_chip_config/u_ring_node/config_q[31]"

# Spares of the change
CLUSTER = "north"
ENABLE_MASTER = "sg13g2_a21o_1"
ENABLE_N_MASTER = "sg13g2_nand2_1"
INVERTER_MASTER = "sg13g2_inv_1"
TIE_MASTER = "sg13g2_tielo"
MAX_FANOUT = 8


class Cone:
    """The fan-in cones of a set of nets, down to registers, ports and constants, as truth tables"""

    def __init__(self, block, functions, sequential, nets):
        self.block = block
        self.functions = functions
        self.sequential = sequential
        self.cells = {}
        self.leaves = {}
        self.order = []
        for net in nets:
            self._walk(net)

    def driver(self, net):
        for pin in net.getITerms():
            if pin.isOutputSignal():
                return pin
        return None

    def _walk(self, net):
        stack = [net]
        while stack:
            net = stack.pop()
            name = net.getName()
            if name in self.leaves or name in self.cells:
                continue
            pin = self.driver(net)
            if pin is None:
                self.leaves[name] = "port:" + ",".join(plain(port.getName()) for port in net.getBTerms())
                continue
            inst = pin.getInst()
            master = inst.getMaster().getName()
            output = pin.getMTerm().getName()
            if master in self.sequential or master not in self.functions or output not in self.functions[master]:
                self.leaves[name] = release_11.register_base(inst.getName()) + \
                    ("" if output in ("Q", "X", "Y") else "/" + output)
                continue
            self.cells[name] = (inst, output)
            for input_pin in inst.getITerms():
                if input_pin.isInputSignal() and input_pin.getNet() is not None:
                    stack.append(input_pin.getNet())

    def evaluate(self, variables, substitutes=None):
        """Truth tables of every cone net; substitutes maps (instance, pin) to a table"""
        substitutes = substitutes or {}
        count = len(variables)
        size = 1 << count
        self.full = (1 << size) - 1
        tables = {}
        for index, name in enumerate(variables):
            tables[name] = variable_table(index, count)
        values = {}
        for net, leaf in self.leaves.items():
            if leaf not in tables:
                fail(f"no variable for the leaf {leaf}")
            values[net] = tables[leaf]

        def value(net_name):
            if net_name in values:
                return values[net_name]
            stack = [net_name]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                inst, output = self.cells[top]
                waiting = [pin.getNet().getName() for pin in inst.getITerms()
                           if pin.isInputSignal() and pin.getNet() is not None
                           and (inst.getName(), pin.getMTerm().getName()) not in substitutes
                           and pin.getNet().getName() not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                names, code = release_11.compile_function(self.functions[inst.getMaster().getName()][output])
                inputs = {}
                for pin in inst.getITerms():
                    key = (inst.getName(), pin.getMTerm().getName())
                    if key in substitutes:
                        inputs[pin.getMTerm().getName()] = substitutes[key]
                    elif pin.isInputSignal() and pin.getNet() is not None:
                        inputs[pin.getMTerm().getName()] = values[pin.getNet().getName()]
                result = eval(code, {}, inputs)
                if not names and result == 1:
                    result = self.full
                values[top] = result & self.full
                stack.pop()
            return values[net_name]

        for net in list(self.cells):
            value(net)
        return values


def variable_table(index, count):
    block = 1 << index
    table = ((1 << block) - 1) << block
    length = block * 2
    size = 1 << count
    while length < size:
        table |= table << length
        length *= 2
    return table


def cofactor(table, index, bit, count):
    shift = 1 << index
    mask = variable_table(index, count)
    if bit:
        part = table & mask
        return part | (part >> shift)
    part = table & ~mask & ((1 << (1 << count)) - 1)
    return part | (part << shift)


def depends(table, index, count):
    return cofactor(table, index, 0, count) != cofactor(table, index, 1, count)


def center(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def loads(net):
    return [pin for pin in net.getITerms() if pin.isInputSignal()]


def main():
    mode = os.environ["ECO_MODE"]
    functions, sequential = release_11.read_liberty(os.environ["ECO_LIBERTY"])

    # Read release 1.1's routed chip and release 1.2's synthesis
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["ECO_START"])
    block = db.getChip().getBlock()
    synth_db = odb.dbDatabase.create()
    odb.read_db(synth_db, os.environ["ECO_SYNTH"])
    synth = synth_db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    record = {"start": os.environ["ECO_START"], "synthesis": os.environ["ECO_SYNTH"]}

    # Find the frame counter's registers in both netlists
    def registers(netlist):
        found = {}
        for inst in netlist.getInsts():
            if REGISTER.match(plain(inst.getName())):
                found[release_11.register_base(inst.getName())] = inst
        return found

    start_registers = registers(block)
    synth_registers = registers(synth)
    if len(start_registers) != 12 or sorted(start_registers) != sorted(synth_registers):
        fail(f"expected the twelve frame_count_q registers in both netlists, found {len(start_registers)} "
             f"and {len(synth_registers)}")
    names = sorted(start_registers, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    start_inputs = [start_registers[name].findITerm("D").getNet() for name in names]
    synth_inputs = [synth_registers[name].findITerm("D").getNet() for name in names]
    say(f"{len(names)} frame_count_q registers found in both netlists")

    # Take each register's next state as a truth table of its cone's registers
    start_cone = Cone(block, functions, sequential, start_inputs)
    synth_cone = Cone(synth, functions, sequential, synth_inputs)
    variables = sorted(set(start_cone.leaves.values()) | set(synth_cone.leaves.values()))
    for name in list(HEADER_TERMS) + [PATTERN_REQUEST]:
        if name not in variables:
            fail(f"{name} is not in the cones")
    if PATTERN_REQUEST in start_cone.leaves.values():
        fail("release 1.1's frame counter already reads pattern_request")
    count = len(variables)
    say(f"cones: {len(start_cone.cells)} gates in release 1.1, {len(synth_cone.cells)} in the synthesis, "
        f"{count} registers as inputs")
    start_values = start_cone.evaluate(variables)
    synth_values = synth_cone.evaluate(variables)
    full = start_cone.full
    index = {name: position for position, name in enumerate(variables)}
    header = full
    for name, level in HEADER_TERMS.items():
        term = variable_table(index[name], count)
        header &= term if level else ~term & full
    pattern = variable_table(index[PATTERN_REQUEST], count)
    enable = header & ~pattern & full
    header_indices = [index[name] for name in HEADER_TERMS]

    def header_point(table, on):
        points = []
        for code in range(1 << len(HEADER_TERMS)):
            levels = [(code >> bit) & 1 for bit in range(len(HEADER_TERMS))]
            if (levels == list(HEADER_TERMS.values())) != on:
                continue
            value = table
            for position, level in zip(header_indices, levels):
                value = cofactor(value, position, level, count)
            points.append(value)
        return points

    def through_header(table):
        """The table with the header replaced by the enable, or None if it reads more than the header"""
        off = header_point(table, False)
        if any(value != off[0] for value in off):
            return None
        on = header_point(table, True)[0]
        return (enable & on) | (~enable & full & off[0])

    # Show that release 1.2 differs from release 1.1 only by the frame counter's enable
    for name, start_net, synth_net in zip(names, start_inputs, synth_inputs):
        expected = through_header(start_values[start_net.getName()])
        if expected is None:
            fail(f"{name} of release 1.1 reads the header's terms other than through the header")
        if expected != synth_values[synth_net.getName()]:
            fail(f"{name} of the synthesis is not release 1.1's with the header gated by ~pattern_request")
    say("the synthesis of release 1.2 is release 1.1's frame counter with its enable header & ~pattern_request")

    # Find the pins where the header enters the counter's logic
    # A gate of the counter reads the frame count as well as the header's terms; each of its inputs that
    # carries the header or its inverse takes the enable or its inverse. A gate that makes the header from
    # its terms itself has one term input, the first by pin name for which its output then comes out
    # right, take the enable; its other terms stay, since the enable implies them.
    def header_only(table):
        return all(not depends(table, position, count) for position in range(count)
                   if position not in header_indices)

    cuts = []
    counter_gates = {}
    for net_name, (inst, output) in start_cone.cells.items():
        table = start_values[net_name]
        if header_only(table):
            continue
        counter_gates[inst.getName()] = net_name
        term_cut = False
        for pin in sorted(inst.getITerms(), key=lambda item: item.getMTerm().getName()):
            if not pin.isInputSignal() or pin.getNet() is None:
                continue
            source = start_values[pin.getNet().getName()]
            if not header_only(source) or not any(depends(source, position, count) for position in header_indices):
                continue
            key = (inst.getName(), pin.getMTerm().getName())
            if source == header:
                cuts.append((pin, "enable"))
                continue
            if source == ~header & full:
                cuts.append((pin, "enable_n"))
                continue
            if term_cut:
                continue
            target = through_header(table)
            if target is None:
                fail(f"{inst.getName()} reads the header's terms other than through the header")
            for polarity, substitute in (("enable", enable), ("enable_n", ~enable & full)):
                trial = start_cone.evaluate(variables, {key: substitute})
                if trial[net_name] == target:
                    cuts.append((pin, polarity))
                    term_cut = True
                    break
            else:
                fail(f"no enable at {inst.getName()}/{pin.getMTerm().getName()} gives its gate's function")
    cut_keys = {(pin.getInst().getName(), pin.getMTerm().getName()): polarity for pin, polarity in cuts}
    substitutes = {key: (enable if polarity == "enable" else ~enable & full) for key, polarity in cut_keys.items()}
    changed = start_cone.evaluate(variables, substitutes)
    for name, start_net, synth_net in zip(names, start_inputs, synth_inputs):
        if changed[start_net.getName()] != synth_values[synth_net.getName()]:
            fail(f"with the cuts, {name} does not equal the synthesis")

    # Every gate whose output changes must feed only the counter
    counter_inputs = {(inst.getName(), "D") for inst in start_registers.values()}
    for net_name in counter_gates.values():
        if changed[net_name] == start_values[net_name]:
            continue
        for pin in loads(block.findNet(net_name)):
            key = (pin.getInst().getName(), pin.getMTerm().getName())
            if pin.getInst().getName() not in counter_gates and key not in counter_inputs:
                fail(f"changed gate output {net_name} also feeds {key[0]}/{key[1]}")
    record["cuts"] = [{"pin": f"{plain(pin.getInst().getName())}/{pin.getMTerm().getName()}",
                       "net": plain(pin.getNet().getName()), "takes": polarity} for pin, polarity in cuts]
    say(f"{len(cuts)} pins cut from the header: " +
        ", ".join(f"{item['pin']} ({item['takes']})" for item in record["cuts"]))

    # Nets that carry the header or pattern_request in release 1.1
    header_nets = sorted(name for name, table in start_values.items() if table == header)
    record["header_nets"] = [plain(name) for name in header_nets]
    # The pattern_request nets run from the configuration register through repeaters only
    pattern_nets = []
    source = next(inst for inst in block.getInsts()
                  if release_11.register_base(inst.getName()) == PATTERN_REQUEST)
    frontier = [source.findITerm("Q").getNet()]
    while frontier:
        net = frontier.pop()
        pattern_nets.append(net.getName())
        for pin in loads(net):
            master = pin.getInst().getMaster().getName()
            if master in functions and functions[master].get("X") == "A":
                frontier.append(pin.getInst().findITerm("X").getNet())
    record["pattern_request_nets"] = [plain(name) for name in pattern_nets]
    say(f"header on {len(header_nets)} nets, pattern_request on {len(pattern_nets)} nets")

    if mode == "derive":
        with open(os.environ["ECO_CANDIDATES"], "w") as handle:
            for name in header_nets + pattern_nets:
                handle.write(plain(name) + "\n")
        with open(os.environ["ECO_PLAN"], "w") as handle:
            json.dump(record, handle, indent=1)
        say(f"wrote {os.environ['ECO_CANDIDATES']}")
        return

    # Read the setup slack through the candidate nets at the slow corner in mode func
    slack = {}
    with open(os.environ["ECO_TIMING"]) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                slack[fields[3]] = float(fields[2]) if fields[2] != "none" else math.inf
    for name in header_nets + pattern_nets:
        if plain(name) not in slack:
            fail(f"no slack through {plain(name)} in {os.environ['ECO_TIMING']}")

    # Find the free spares of the cluster
    tie_nets = set()
    for inst in block.getInsts():
        if inst.getMaster().getName() == TIE_MASTER:
            for pin in inst.getITerms():
                if pin.isOutputSignal() and pin.getNet() is not None:
                    tie_nets.add(pin.getNet().getName())

    def free_spares(master):
        found = []
        for inst in block.getInsts():
            if not inst.getName().startswith(f"spare_{CLUSTER}_") or inst.getMaster().getName() != master:
                continue
            inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
            outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
            if all(pin.getNet() is not None and pin.getNet().getName() in tie_nets for pin in inputs) and \
                    all(pin.getNet() is None for pin in outputs):
                found.append(inst)
        return found

    # Put each cut pin on the nearest free spare of its polarity's type
    groups = {}
    for pin, polarity in cuts:
        master = ENABLE_MASTER if polarity == "enable" else ENABLE_N_MASTER
        spares = free_spares(master)
        if not spares:
            fail(f"no free {master} in the {CLUSTER} cluster")
        point = center(pin.getBBox())
        spare = min(spares, key=lambda inst: (distance(center(inst.getBBox()), point), inst.getName()))
        groups.setdefault(spare.getName(), (spare, polarity, []))[2].append(pin)
    for name, (spare, polarity, pins) in groups.items():
        if len(pins) > MAX_FANOUT:
            fail(f"{name} would drive {len(pins)} pins")

    # Feed each spare's header input from the header net with the most slack and room for a load
    moved = {}
    for pin, _ in cuts:
        moved[pin.getNet().getName()] = moved.get(pin.getNet().getName(), 0) + 1
    added = {}
    header_source = {}
    for name in sorted(groups):
        room = [net for net in header_nets
                if len(loads(block.findNet(net))) - moved.get(net, 0) + added.get(net, 0) + 1 <= MAX_FANOUT]
        if not room:
            fail("no header net has room for another load")
        net = max(room, key=lambda item: (slack[plain(item)], item))
        header_source[name] = net
        added[net] = added.get(net, 0) + 1

    # Invert pattern_request with the free inverter nearest to the spares, fed from the nearest net
    spare_points = [center(spare.getBBox()) for spare, _, _ in groups.values()]
    middle = (sum(x for x, _ in spare_points) / len(spare_points), sum(y for _, y in spare_points) / len(spare_points))
    inverter = min(free_spares(INVERTER_MASTER),
                   key=lambda inst: (distance(center(inst.getBBox()), middle), inst.getName()))

    def driver_point(net_name):
        net = block.findNet(net_name)
        pin = start_cone.driver(net)
        return center(pin.getBBox()) if pin is not None else middle

    room = [net for net in pattern_nets if len(loads(block.findNet(net))) + 1 <= MAX_FANOUT]
    pattern_source = min(room, key=lambda net: (distance(driver_point(net), center(inverter.getBBox())), net))

    # Connect the spares
    # Each used spare's inputs leave their tie net, but B1 of the AND-OR, which stays tied low so that the
    # cell is a two-input AND.
    rerouted = set()

    # Spares are placed dont_touch, so each is freed for its edit and marked again after it
    def take_off_tie(inst, keep=()):
        inst.setDoNotTouch(False)
        for pin in inst.getITerms():
            if pin.isInputSignal() and pin.getMTerm().getName() not in keep:
                rerouted.add(pin.getNet().getName())
                pin.disconnect()

    def new_net(name):
        if block.findNet(name) is not None:
            fail(f"net {name} exists already")
        net = odb.dbNet_create(block, name)
        net.setSigType("SIGNAL")
        rerouted.add(name)
        return net

    take_off_tie(inverter)
    pattern_n = new_net("eco12_pattern_request_n")
    inverter.findITerm("A").connect(block.findNet(pattern_source))
    inverter.findITerm("Y").connect(pattern_n)
    inverter.setDoNotTouch(True)
    rerouted.add(pattern_source)
    record["spares"] = [{"spare": inverter.getName(), "master": INVERTER_MASTER, "function": "~pattern_request",
                         "inputs": {"A": plain(pattern_source)}, "output": pattern_n.getName(), "loads": []}]
    for position, name in enumerate(sorted(groups)):
        spare, polarity, pins = groups[name]
        output = new_net(f"eco12_frame_count_{polarity}_{position}")
        if polarity == "enable":
            take_off_tie(spare, keep=("B1",))
            spare.findITerm("A1").connect(block.findNet(header_source[name]))
            spare.findITerm("A2").connect(pattern_n)
            spare.findITerm("X").connect(output)
            function = "header & ~pattern_request"
        else:
            take_off_tie(spare)
            spare.findITerm("A").connect(block.findNet(header_source[name]))
            spare.findITerm("B").connect(pattern_n)
            spare.findITerm("Y").connect(output)
            function = "~(header & ~pattern_request)"
        spare.setDoNotTouch(True)
        rerouted.add(header_source[name])
        for pin in pins:
            rerouted.add(pin.getNet().getName())
            pin.disconnect()
            pin.connect(output)
        record["spares"].append({
            "spare": spare.getName(), "master": spare.getMaster().getName(), "function": function,
            "inputs": {"header": plain(header_source[name]), "pattern_request_n": pattern_n.getName()},
            "output": output.getName(),
            "loads": [f"{plain(pin.getInst().getName())}/{pin.getMTerm().getName()}" for pin in pins],
            "distance_um": round(max(distance(center(spare.getBBox()), center(pin.getBBox())) for pin in pins) / dbu, 1)})
    for item in record["spares"]:
        say(f"{item['spare']} ({item['function']}) from {', '.join(item['inputs'].values())} drives "
            f"{', '.join(item['loads']) or 'the spares above'}")

    # Note the window of the change for its picture
    boxes = [inst.getBBox() for inst in [inverter] + [spare for spare, _, _ in groups.values()]]
    boxes += [pin.getBBox() for pin, _ in cuts]
    margin = 10 * dbu
    record["window_um"] = [(min(box.xMin() for box in boxes) - margin) / dbu, (min(box.yMin() for box in boxes) - margin) / dbu,
                           (max(box.xMax() for box in boxes) + margin) / dbu, (max(box.yMax() for box in boxes) + margin) / dbu]

    # Check the fanout of every net that changed
    for name in sorted(rerouted):
        net = block.findNet(name)
        if len(loads(net)) > MAX_FANOUT:
            fail(f"{plain(name)} drives {len(loads(net))} pins, above {MAX_FANOUT}")
    record["nets_rerouted"] = sorted(plain(name) for name in rerouted)
    say(f"{len(rerouted)} nets to route: {', '.join(record['nets_rerouted'])}")

    # Check the changed counter in the edited netlist against the synthesis
    edited_cone = Cone(block, functions, sequential, start_inputs)
    if set(edited_cone.leaves.values()) - set(variables):
        fail("the edited counter reads registers outside the cones")
    edited = edited_cone.evaluate(variables)
    for name, start_net, synth_net in zip(names, start_inputs, synth_inputs):
        if edited[start_registers[name].findITerm("D").getNet().getName()] != synth_values[synth_net.getName()]:
            fail(f"the edited {name} does not equal the synthesis")
    say("the edited frame counter equals the synthesis of release 1.2 on every input combination")

    # Write the kept nets' wires for the router, and the nets to route
    # Every routed net but those to route keeps its wires.
    os.environ.setdefault("ECO_HELD", os.environ["ECO_SHAPES"])
    kept = [net for net in block.getNets() if net.getWire() is not None and net.getName() not in rerouted
            and net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()]
    patches = release_11.def_patches(block, {plain(net.getName()) for net in kept})
    shapes = 0
    with open(os.environ["ECO_SHAPES"], "w") as handle:
        for net in sorted(kept, key=lambda item: item.getName()):
            handle.write(f"net {net.getName()}\n")
            for shape in release_11.wire_shapes(net, patches[plain(net.getName())]):
                handle.write(" ".join(str(field) for field in shape) + "\n")
                shapes += 1
    with open(os.environ["ECO_NETS"], "w") as handle:
        for name in sorted(rerouted):
            handle.write(f"route {name}\n")
        for net in sorted(kept, key=lambda item: item.getName()):
            handle.write(f"keep {net.getName()}\n")
    record["kept_nets"] = len(kept)
    say(f"{len(kept)} routed nets kept, {shapes} wire shapes written")

    odb.write_db(db, os.environ["ECO_OUTPUT"])
    with open(os.environ["ECO_PLAN"], "w") as handle:
        json.dump(record, handle, indent=1)
    say(f"wrote {os.environ['ECO_OUTPUT']}")


if __name__ == "__main__":
    main()
