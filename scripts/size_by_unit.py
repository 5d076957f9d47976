#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = ["u_regs", "u_seq", "u_cur", "u_fill", "u_luma_extract", "u_chroma_extract", "u_search",
         "u_field", "u_median", "u_luma_blend", "u_chroma_blend", "u_out"]
TOP = "top level"
SHARED = "between units"


class Cell:
    def __init__(self):
        self.area = None
        self.pins = {}
        self.memory = False


def read_liberty(path, library):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    stack = []
    for match in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*);", text):
        group, name, attribute, value = match.groups()
        if group:
            stack.append((group, name.strip().strip('"')))
            if group == "cell":
                cell = library.setdefault(stack[-1][1], Cell())
            elif group == "memory" and stack[-2][0] == "cell":
                cell.memory = True
        elif attribute is None:
            stack.pop()
        elif attribute == "area" and stack[-1][0] == "cell":
            cell.area = float(value)
        elif attribute == "direction" and len(stack) > 2 and stack[-2][0] == "cell":
            cell.pins[stack[-1][1]] = value.strip().strip("\"")


def read_lef(path, library):
    cell = pin = None
    for line in open(path):
        words = line.split()
        if len(words) < 2:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cell = library.setdefault(name, Cell())
        elif cell is None:
            continue
        elif words[0] == "CLASS" and words[1] == "BLOCK":
            cell.memory = True
        elif words[0] == "SIZE":
            cell.area = float(words[1]) * float(words[3])
        elif words[0] == "PIN":
            pin = words[1].split("[")[0]
        elif words[0] == "DIRECTION" and pin:
            cell.pins[pin] = words[1].lower()
        elif words[0] == "END" and words[1] == name:
            cell = pin = None
        elif words[0] == "END":
            pin = None


def read_verilog(path):
    text = open(path).read()
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if not high:
            ports[name] = direction
            continue
        for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[f"{name}[{index}]"] = direction
    instances = {}
    for kind, name, body in re.findall(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        if kind == "module":
            continue
        pins = []
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            for net in re.findall(r"\\\S+|\d+'[bhd]\w+|[\w$]+(?:\[\d+\])?", nets):
                if "'" not in net:
                    pins.append((pin, net.lstrip("\\")))
        instances[name.lstrip("\\")] = (kind, pins)
    return instances, ports


def read_def(path):
    instances = {}
    directions = {}
    ports = {}
    section = net = pin = None
    for line in open(path):
        words = line.replace("\\", "").split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            instances[words[1]] = (words[2], [])
        elif section == "PINS" and words[0] == "-":
            pin = words[1]
        if section == "PINS" and "DIRECTION" in words:
            directions[pin] = words[words.index("DIRECTION") + 1].lower()
        if section != "NETS":
            continue
        if words[0] == "-":
            net = words[1]
            words = words[2:]
        # connections come before the first + or ;
        for index, word in enumerate(words):
            if net is None or word in ("+", ";"):
                net = None
                break
            if word == "(":
                owner, terminal = words[index + 1], words[index + 2]
                if owner == "PIN":
                    ports[net] = directions[terminal]
                else:
                    instances[owner][1].append((terminal, net))
    return instances, ports


def unit_of(name):
    prefix = name.split(".")[0]
    if prefix in UNITS:
        return prefix
    return TOP if prefix.startswith("u_") else None


def reach(edges, units, outside):
    memo = {}
    for start in edges:
        if units[start] or start in memo:
            continue
        memo[start] = set(outside.get(start, ()))
        stack = [(start, iter(edges[start]))]
        while stack:
            name, others = stack[-1]
            for other in others:
                if units[other]:
                    memo[name].add(units[other])
                elif other in memo:
                    memo[name] |= memo[other]
                else:
                    memo[other] = set(outside.get(other, ()))
                    stack.append((other, iter(edges[other])))
                    break
            else:
                stack.pop()
                if stack:
                    memo[stack[-1][0]] |= memo[name]
    return memo


def main():
    parser = argparse.ArgumentParser(description="Cells, flops, ties and area of each unit, as an RST table.")
    parser.add_argument("design", help="flat netlist (.v) or layout (.def)")
    parser.add_argument("libraries", nargs="+", help="Liberty (.lib) or LEF (.lef) files that hold every cell")
    parser.add_argument("--cells", default="", help="count only cell types that match this expression")
    arguments = parser.parse_args()
    library = {}
    for path in arguments.libraries:
        (read_lef if path.endswith(".lef") else read_liberty)(path, library)
    design = arguments.design
    instances, ports = (read_def if design.endswith(".def") else read_verilog)(design)
    if not instances:
        sys.exit(f"size_by_unit: no cells in {design}")
    missing = sorted({kind for kind, _ in instances.values() if kind not in library or library[kind].area is None})
    if missing:
        more = " ..." if len(missing) > 8 else ""
        sys.exit(f"size_by_unit: {len(missing)} cell types of {design} are not in the libraries: {' '.join(missing[:8])}{more}")

    # fill and decap cells sit on no net
    instances = {name: value for name, value in instances.items() if value[1]}

    drivers = {}
    loads = {}
    for name, (kind, pins) in instances.items():
        for pin, net in pins:
            direction = library[kind].pins.get(pin.split("[")[0])
            if direction not in ("input", "output"):
                sys.exit(f"size_by_unit: {kind} has no signal pin {pin} (instance {name})")
            (drivers if direction == "output" else loads).setdefault(net, []).append(name)
    forward = {name: [] for name in instances}
    backward = {name: [] for name in instances}
    into_ports = {}
    from_ports = {}
    for net, names in drivers.items():
        for name in names:
            forward[name] += loads.get(net, [])
            if ports.get(net) == "output":
                into_ports[name] = {TOP}
    for net, names in loads.items():
        for name in names:
            backward[name] += drivers.get(net, [])
            if ports.get(net) == "input":
                from_ports[name] = {TOP}

    # a logic cell goes to the one unit that its outputs reach, else to the one unit that feeds it,
    # else between units
    named = {name: unit_of(name) for name in instances}
    sinks = reach(forward, named, into_ports)
    sources = reach(backward, named, from_ports)
    rows = {unit: [0, 0, 0, 0.0] for unit in UNITS + [TOP, SHARED, "SRAM macros"]}
    for name, (kind, pins) in instances.items():
        if not re.search(arguments.cells, kind):
            continue
        cell = library[kind]
        if cell.memory:
            unit = "SRAM macros"
        elif named[name]:
            unit = named[name]
        elif len(sinks[name]) == 1:
            unit = next(iter(sinks[name]))
        elif len(sources[name]) == 1:
            unit = next(iter(sources[name]))
        elif not sinks[name] and not sources[name]:
            unit = TOP
        else:
            unit = SHARED
        row = rows[unit]
        row[0] += 1
        row[1] += "CLK" in cell.pins and "Q" in cell.pins
        row[2] += "tie" in kind
        row[3] += cell.area
    rows["Total"] = [sum(column) for column in zip(*rows.values())]

    table = [("Unit", "Cells", "Flops", "Ties", "Area (um2)")]
    for unit, (cells, flops, ties, area) in rows.items():
        name = unit if " " in unit or unit == "Total" else f"``{unit}``"
        table.append((name, f"{cells:,}", f"{flops:,}", f"{ties:,}", f"{area:,.0f}"))
    widths = [max(len(row[column]) for row in table) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(table):
        print("  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                        for column, (text, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
