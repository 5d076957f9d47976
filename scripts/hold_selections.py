#!/usr/bin/env python3
import argparse
import re

FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d")
OUTPUTS = ("X", "Y", "Q", "Q_N", "L_HI", "L_LO")


def read_cells(path):
    text = open(path).read()
    cells = []
    for master, name, body in re.findall(r"\n\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells.append((master, name, pins))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Count the a22oi cells that keep a flop's value under its load enable.")
    parser.add_argument("netlist", help="flat netlist of synthesis")
    args = parser.parse_args()

    cells = read_cells(args.netlist)
    if not cells:
        raise SystemExit(f"hold_selections: no cells read from {args.netlist}")
    driver = {}
    for cell in cells:
        for pin in OUTPUTS:
            if pin in cell[2]:
                driver[cell[2][pin]] = cell

    def inverted(net):
        cell = driver.get(net)
        return cell[2].get("A") if cell and cell[0].startswith("sg13g2_inv") else None

    # the flop's D pin, through at most one inverter, to an a22oi that has the flop's output, or its inverse, as an input
    holds = set()
    behind_inverter = 0
    for master, name, pins in cells:
        if not FLOP.fullmatch(master):
            continue
        source = pins.get("D")
        through = inverted(source)
        cell = driver.get(through if through else source)
        if not cell or not cell[0].startswith("sg13g2_a22oi"):
            continue
        inputs = [cell[2].get(pin) for pin in ("A1", "A2", "B1", "B2")]
        if pins.get("Q") in inputs or any(inverted(net) == pins.get("Q") for net in inputs):
            if cell[1] not in holds:
                holds.add(cell[1])
                behind_inverter += through is not None
    print(f"a22oi cells that keep a flop's value: {len(holds)}, {behind_inverter} of them with an inverter behind")


if __name__ == "__main__":
    main()
