"""Splice the patched nets' wires from the scratch layout into the prepared chip

Run by openroad -python. The prepared chip (ECO_PREPARED, written by route.tcl) holds every held and kept
net with its wires and the patched nets without wires. The scratch session (route_scratch.tcl) routed the
patched nets in a layout read from DEF, in which the held and kept nets were fixed, and wrote it to
ECO_ROUTED_DEF. Each net that has no wires in the prepared chip gets the wires that the scratch layout
gives it, written path by path from the DEF text as OpenROAD's DEF reader writes them, and each cell that
the scratch session's antenna repair added is added with its place and pins. Nets that have wires in the
prepared chip are left as they are; one that the scratch layout routed as a regular net is an error.

Checks: every cell of the scratch layout stands in the prepared chip where it stands there; every spliced
net has the same pins in both; the spliced wires have the same encoding in the database as the scratch
layout's (opcodes, coordinates, layers, vias by name); every net with two pins or more has wires afterwards.

Environment: ECO_PREPARED, ECO_LEFS (a file listing the LEFs, technology first), ECO_ROUTED_DEF,
ECO_NETS (the routing script's list of nets to route, hold and keep), ECO_OUTPUT.
"""

import os
import re
import sys

import odb


def say(text):
    print(f"eco: {text}", flush=True)


def fail(text):
    print(f"eco: ERROR {text}", flush=True)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_def_nets(path):
    """The regular nets' routing statements of a DEF, as lists of tokens by net name"""
    nets = {}
    in_nets = False
    entry = None
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if re.match(r"^NETS \d+ ;", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if entry is None:
                text = line.strip()
                if not text:
                    continue
                if not text.startswith("- "):
                    fail(f"unparsed line in the NETS of {path}: {text}")
                entry = [text]
            else:
                entry.append(line.strip())
            if entry[-1].endswith(";"):
                text = " ".join(entry)
                tokens = text.split()
                nets[unescape(tokens[1])] = tokens
                entry = None
    if not in_nets:
        fail(f"{path} has no NETS section")
    return nets


def routing_paths(tokens):
    """The paths of a net's routing statements: (wire type, layer, elements)"""
    paths = []
    index = 0
    while index < len(tokens) and tokens[index] not in ("ROUTED", "FIXED", "COVER"):
        if tokens[index] in ("NOSHIELD", "SHIELD", "+SHIELD"):
            fail(f"shield wiring in net {tokens[1]}")
        index += 1
    if index == len(tokens):
        return paths
    wire_type = tokens[index]
    index += 1
    current = None
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token == "+":
            fail(f"net {tokens[1]} has another statement after its routing: {' '.join(tokens[index:index + 4])}")
        if current is None or token == "NEW":
            if token == "NEW":
                index += 1
                token = tokens[index]
            current = (wire_type, token, [])
            paths.append(current)
            index += 1
            if tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                fail(f"net {tokens[1]} has a {tokens[index]} path")
            continue
        if token == "(":
            end = tokens.index(")", index)
            current[2].append(("point", tokens[index + 1:end]))
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            values = [int(value) for value in tokens[index + 2:end]]
            if len(values) != 4:
                fail(f"net {tokens[1]}: bad RECT")
            current[2].append(("rect", values))
            index = end + 1
        elif token in ("VIRTUAL", "MASK"):
            fail(f"net {tokens[1]} has a {token} element")
        else:
            current[2].append(("via", token))
            index += 1
    return paths


def encode(net, paths, block, tech):
    """Write a net's wires from its DEF paths, as OpenROAD's DEF reader does"""
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for wire_type, layer_name, elements in paths:
        layer = tech.findLayer(layer_name)
        if layer is None:
            fail(f"net {net.getName()}: no layer {layer_name}")
        encoder.newPath(layer, wire_type)
        last = None
        for kind, value in elements:
            if kind == "point":
                if last is None and "*" in value[:2]:
                    fail(f"net {net.getName()}: a path starts with *")
                x = last[0] if value[0] == "*" else int(value[0])
                y = last[1] if value[1] == "*" else int(value[1])
                if len(value) == 3:
                    encoder.addPoint(x, y, int(value[2]))
                elif len(value) == 2:
                    encoder.addPoint(x, y)
                else:
                    fail(f"net {net.getName()}: bad point {value}")
                last = (x, y)
            elif kind == "rect":
                encoder.addRect(*value)
            else:
                via = block.findVia(value)
                if via is not None:
                    encoder.addVia(via)
                else:
                    tech_via = tech.findVia(value)
                    if tech_via is None:
                        fail(f"net {net.getName()}: no via {value}")
                    encoder.addTechVia(tech_via)
    encoder.end()


# Opcode of a block via in the database's wire encoding (the low five bits of an opcode)
BLOCK_VIA_OPCODE = 7


def same_wires(net, other):
    """Whether two nets' wires have the same encoding: opcodes, coordinates, layers and vias"""
    wire = net.getWire()
    other_wire = other.getWire()
    if wire is None or other_wire is None or wire.length() != other_wire.length():
        return False
    vias = {via.getId(): via.getName() for via in net.getBlock().getVias()}
    other_vias = {via.getId(): via.getName() for via in other.getBlock().getVias()}
    for index in range(wire.length()):
        opcode = wire.getOpcode(index)
        if opcode != other_wire.getOpcode(index):
            return False
        data = wire.getData(index)
        other_data = other_wire.getData(index)
        if opcode & 0x1F == BLOCK_VIA_OPCODE:
            if vias.get(data) is None or vias.get(data) != other_vias.get(other_data):
                return False
        elif data != other_data:
            return False
    return True


def net_pins(net):
    pins = {(unescape(pin.getInst().getName()), pin.getMTerm().getName()) for pin in net.getITerms()}
    pins |= {("PIN", unescape(port.getName())) for port in net.getBTerms()}
    return pins


def main():
    lefs = [line.strip() for line in open(os.environ["ECO_LEFS"]) if line.strip()]
    routed_def = os.environ["ECO_ROUTED_DEF"]

    # The scratch layout, read into a database of its own
    scratch_db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(scratch_db, lef)
    odb.read_def(scratch_db.getTech(), routed_def)
    scratch = scratch_db.getChip().getBlock()

    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["ECO_PREPARED"])
    block = db.getChip().getBlock()
    tech = db.getTech()

    kinds = {}
    for line in open(os.environ["ECO_NETS"]):
        fields = line.split(" ", 1)
        if len(fields) == 2:
            kinds[fields[1].strip()] = fields[0]

    # Cells: those of the scratch layout stand where they stand in the prepared chip; the antenna repair's
    # diodes are added
    added = []
    for scratch_inst in scratch.getInsts():
        name = scratch_inst.getName()
        inst = block.findInst(name)
        if inst is None:
            master = db.findMaster(scratch_inst.getMaster().getName())
            if master is None or not master.getName().startswith("sg13g2_antenna"):
                fail(f"the scratch layout has a cell {name} of {scratch_inst.getMaster().getName()}, which is not a diode")
            inst = odb.dbInst.create(block, master, name)
            inst.setOrient(scratch_inst.getOrient())
            inst.setLocation(*scratch_inst.getLocation())
            inst.setPlacementStatus(scratch_inst.getPlacementStatus())
            added.append((scratch_inst, inst))
            continue
        if (inst.getMaster().getName() != scratch_inst.getMaster().getName()
                or list(inst.getLocation()) != list(scratch_inst.getLocation())
                or inst.getOrient() != scratch_inst.getOrient()):
            fail(f"cell {name} differs between the prepared chip and the scratch layout")
    for scratch_inst, inst in added:
        for scratch_pin in scratch_inst.getITerms():
            scratch_net = scratch_pin.getNet()
            if scratch_net is None or scratch_net.getSigType() in ("POWER", "GROUND"):
                continue
            net = block.findNet(scratch_net.getName())
            if net is None:
                fail(f"diode {inst.getName()} is on net {scratch_net.getName()}, which the prepared chip lacks")
            inst.findITerm(scratch_pin.getMTerm().getName()).connect(net)
    if block.getInsts().__len__() != scratch.getInsts().__len__():
        fail(f"the prepared chip has {len(block.getInsts())} cells and the scratch layout {len(scratch.getInsts())}")
    say(f"{len(added)} diodes of the antenna repair added")

    # Wires of the nets that have none in the prepared chip
    def_nets = read_def_nets(routed_def)
    spliced = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        name = net.getName()
        scratch_net = scratch.findNet(name)
        if scratch_net is None:
            fail(f"net {name} is not in the scratch layout")
        if net.getWire() is not None:
            if not scratch_net.isSpecial() and scratch_net.getWire() is not None:
                fail(f"net {name} has wires in the prepared chip and was routed in the scratch layout")
            continue
        if scratch_net.getWire() is None:
            continue
        if kinds.get(name, "route") != "route":
            fail(f"net {name} is a {kinds[name]} net but has no wires in the prepared chip")
        if net_pins(net) != net_pins(scratch_net):
            fail(f"net {name} has other pins in the scratch layout")
        if unescape(name) not in def_nets:
            fail(f"net {name} is missing from the NETS of {routed_def}")
        encode(net, routing_paths(def_nets[unescape(name)]), block, tech)
        if not same_wires(net, scratch_net):
            fail(f"the wires of net {name} differ from the scratch layout's")
        spliced += 1
    say(f"wires of {spliced} nets spliced from the scratch layout, encoded as in it")

    unrouted = [net.getName() for net in block.getNets()
                if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")
                and len(net.getITerms()) + len(net.getBTerms()) >= 2 and net.getWire() is None]
    if unrouted:
        fail(f"{len(unrouted)} nets have no wires, {unrouted[0]} the first")
    odb.write_db(db, os.environ["ECO_OUTPUT"])
    say("spliced chip written")


main()
