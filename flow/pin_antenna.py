"""Add antenna figures to the input pins of an abstract LEF.

Usage: pin_antenna.py [--effective-gate RATIO] ABSTRACT_LEF DEF TECH_LEF LEF [LEF ...]

write_abstract_lef gives a pin no antenna figures, so a router that reads the
abstract sees no gate behind an input pin and never repairs the wire that it
brings to the pin: a long top-level wire can then end on a gate inside the
block with a cumulative metal to gate ratio above the kit's limit (Ant.b, 200),
while the block alone and the top's own antenna check both pass. This script
gives every input pin of the abstract, in the way the kit's SRAM views do:

    ANTENNAPARTIALMETALAREA a LAYER MetalN ;   metal of the pin's net inside the
                                               block, one line a routing layer
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA g LAYER <pin layer> ;    sum of the gate areas that the
                                               net reaches inside the block

OpenROAD's antenna checker (check_antennas, repair_antennas) reads the gate
area of a block's pin but neither its partial metal areas nor an
ANTENNAMAXAREACAR (seen on this machine: a pin given 6.9 um2 of Metal4 and a
CAR of 67 read the same ratio as without them). With --effective-gate RATIO
the gate area written is g - m / RATIO instead, where m is the pin's metal
inside the block on the pin's layer and below and RATIO the kit's limit. The
checker's ratio on the top's metal t then passes RATIO exactly when the whole
fragment's (t + m) / g does, so the top's repair sees the block's share. The
partition abstract that the top is built from is written so; the abstract
handed to the chip carries the true gate area.

The figures come from the block's DEF (its routing and its loads) and from the
LEF views of the loads (ANTENNAGATEAREA of each cell or macro pin). Antenna
diodes on the net inside the block are left out, so a checker reading the view
counts the pin as unprotected, which is the cautious reading. Output pins are
left as written: their drivers' diffusion is not given, which is cautious too.

An input pin whose net has no load inside the block gets no figures, and the
summary names it. The script stops with an error on a load whose view gives
no gate area and no diode, on an input whose loads hold no gate, on a pin of the abstract that the DEF lacks, and on an abstract whose
pins already carry antenna figures. It rewrites ABSTRACT_LEF in place and
prints one summary line that starts with 'pin antenna:'.
"""

import re
import sys


def fail(message):
    sys.exit("pin_antenna: " + message)


def read_layer_widths(tech_lef):
    widths = {}
    layer = None
    kind = None
    for line in open(tech_lef):
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer, kind = match.group(1), None
            continue
        if layer is None:
            continue
        match = re.match(r"\s*TYPE\s+(\S+)\s*;", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
        if match and kind == "ROUTING" and layer not in widths:
            widths[layer] = float(match.group(1))
        if re.match(r"\s*END\s+" + re.escape(layer) + r"\s*$", line):
            layer = None
    if not widths:
        fail("no routing layer width in " + tech_lef)
    return widths


def read_pin_antennas(lef_files):
    """(macro, pin) -> {'gate': area or None, 'diff': area or None}"""
    pins = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro, pin = match.group(1), None
                continue
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match and macro:
                pin = match.group(1)
                pins[(macro, pin)] = {"gate": None, "diff": None}
                continue
            if pin is None:
                continue
            if re.match(r"\s*END\s+" + re.escape(pin) + r"\s*$", line):
                pin = None
                continue
            for key, word in (("gate", "ANTENNAGATEAREA"), ("diff", "ANTENNADIFFAREA")):
                match = re.match(r"\s*" + word + r"\s+([\d.eE+-]+)", line)
                if match:
                    value = float(match.group(1))
                    old = pins[(macro, pin)][key]
                    pins[(macro, pin)][key] = value if old is None else max(old, value)
    return pins


def def_sections(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        fail("no UNITS in " + path)

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
        if not match:
            fail("no %s section in %s" % (name, path))
        return match.group(1)

    return int(units.group(1)), section("COMPONENTS"), section("PINS"), section("NETS")


def statements(body):
    """Split a DEF section into its '- name ... ;' statements."""
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def net_metal(tokens, widths, dbu):
    """Metal area of a net's routing by layer, in um2."""
    areas = {}
    i = 0
    layer = None
    points = []

    def close_wire():
        if layer is None or layer not in widths:
            return
        width = widths[layer]
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            length = (abs(x2 - x1) + abs(y2 - y1)) / dbu
            ext1 = width / 2 if e1 is None else e1 / dbu
            ext2 = width / 2 if e2 is None else e2 / dbu
            areas[layer] = areas.get(layer, 0.0) + (length + ext1 + ext2) * width

    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            close_wire()
            layer, points = tokens[i + 1], []
            i += 2
            continue
        if token == "+" and i + 1 < len(tokens) and tokens[i + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            close_wire()
            layer, points = None, []
            i += 1
            continue
        if token == "RECT" and layer is not None:
            values = [int(v) for v in tokens[i + 2:i + 6]]
            areas[layer] = areas.get(layer, 0.0) + abs(values[2] - values[0]) * abs(values[3] - values[1]) / dbu / dbu
            i += 7
            continue
        if token == "VIRTUAL":
            i += 5
            continue
        if token == "(" and layer is not None:
            end = tokens.index(")", i)
            values = tokens[i + 1:end]
            last = points[-1] if points else (0, 0, None)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            points.append((x, y, ext))
            i = end + 1
            continue
        i += 1
    close_wire()
    return areas


def main():
    arguments = sys.argv[1:]
    effective = None
    if arguments[:1] == ["--effective-gate"]:
        effective = float(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 4:
        fail("usage: pin_antenna.py [--effective-gate RATIO] ABSTRACT_LEF DEF TECH_LEF LEF [LEF ...]")
    abstract, def_file, tech_lef = arguments[:3]
    widths = read_layer_widths(tech_lef)
    views = read_pin_antennas(arguments[3:])
    dbu, components, pins, nets = def_sections(def_file)

    master_of = {}
    for statement in statements(components):
        words = statement.split()
        master_of[words[1]] = words[2]

    net_of_pin = {}
    for statement in statements(pins):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if match:
            net_of_pin[match.group(1)] = match.group(2)

    net_statement = {}
    for statement in statements(nets):
        name = statement.split()[1]
        net_statement[name] = statement

    text = open(abstract).read()
    if "ANTENNA" in text:
        fail(abstract + " already carries antenna figures")
    lines = text.split("\n")
    output = []
    annotated = 0
    diode_pins = 0
    gate_range = []
    worst_metal = (0.0, None)
    worst_share = 0.0
    unloaded = []
    pin = None
    direction = None
    for line in lines:
        output.append(line)
        match = re.match(r"  PIN (\S+)$", line)
        if match:
            pin, direction = match.group(1), None
            continue
        match = re.match(r"    DIRECTION (\S+) ;", line)
        if match and pin:
            direction = match.group(1)
            continue
        match = re.match(r"    USE (\S+) ;", line)
        if not (match and pin and direction == "INPUT") or match.group(1) in ("POWER", "GROUND"):
            continue
        if pin not in net_of_pin:
            fail("pin %s of the abstract is not in %s" % (pin, def_file))
        statement = net_statement.get(net_of_pin[pin])
        if statement is None:
            fail("net %s of pin %s has no NETS entry" % (net_of_pin[pin], pin))
        connections = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", statement.split("+")[0])
        if all(instance == "PIN" for instance, _ in connections):
            unloaded.append(pin)
            pin = None
            continue
        gate = 0.0
        diode = False
        for instance, terminal in connections:
            if instance == "PIN":
                continue
            master = master_of.get(instance)
            if master is None:
                fail("instance %s on pin %s is not in COMPONENTS" % (instance, pin))
            view = views.get((master, terminal))
            if view is None:
                fail("no view of %s/%s, a load of pin %s" % (master, terminal, pin))
            if view["gate"] is not None:
                gate += view["gate"]
            elif view["diff"] is not None:
                diode = True
            else:
                fail("%s/%s, a load of pin %s, gives neither gate nor diffusion area" % (master, terminal, pin))
        if gate == 0.0:
            fail("input pin %s has loads but no gate inside the block" % pin)
        port_layer = re.search(r"LAYER\s+(\S+)\s*;", text[text.index("  PIN %s\n" % pin):]).group(1)
        metal = net_metal(statement.replace("(", " ( ").replace(")", " ) ").split(), widths, dbu)
        order = list(widths)
        for layer in sorted(metal, key=order.index):
            output.append("    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" % (metal[layer], layer))
        written = gate
        if effective is not None:
            below = sum(area for layer, area in metal.items() if order.index(layer) <= order.index(port_layer))
            if below / gate >= 0.9 * effective:
                fail("pin %s: metal inside the block alone gives a ratio of %.1f" % (pin, below / gate))
            written = gate - below / effective
            worst_share = max(worst_share, below / gate)
        output.append("    ANTENNAMODEL OXIDE1 ;")
        output.append("      ANTENNAGATEAREA %.4f LAYER %s ;" % (written, port_layer))
        annotated += 1
        diode_pins += diode
        gate_range.append(gate)
        total = sum(metal.values())
        if total > worst_metal[0]:
            worst_metal = (total, pin)
        pin = None
    if annotated == 0:
        fail("no input pin in " + abstract)
    with open(abstract, "w") as handle:
        handle.write("\n".join(output))
    print("pin antenna: %d input pins annotated, gate area %.4f to %.4f um2, largest metal inside %.2f um2 (%s), "
          "%d with an antenna diode inside (left out)%s" % (annotated, min(gate_range), max(gate_range),
                                                           worst_metal[0], worst_metal[1], diode_pins,
                                                           "" if effective is None else
                                                           ", effective gate area written, largest ratio of the "
                                                           "metal inside %.1f" % worst_share)
          + ("" if not unloaded else "; %d inputs with no load left without figures: %s" % (
              len(unloaded), " ".join(unloaded))))


if __name__ == "__main__":
    main()
