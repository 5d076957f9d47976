"""Hold the ECO's hand-off views to release 1.1's: the same abstract, and the same stream port arcs.

usage: check_frame_sad.py RELEASE_VIEWS ECO_VIEWS REPORT
"""

import re
import sys

STREAM_PORTS = re.compile(r"^(isp|dma)_")
REGISTER_PORTS = re.compile(r"^reg_")
RELATIVE = 0.02
ABSOLUTE = 0.010
PERIOD = {"cfg_clk": 20.0}
BUDGET = 9.0
UNCERTAINTY = 0.25

release_views, eco_views, report_path = sys.argv[1:4]
report = open(report_path, "w")
faults = 0


def say(text):
    print(text)
    report.write(text + "\n")


def fault(text):
    global faults
    faults += 1
    say("FAIL " + text)


def read_arcs(path):
    """Every table of every timing group, keyed by pin, related pin, type, sense and table name."""
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        templates[name] = re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)
    arcs = {}
    pins = list(re.finditer(r"\n\s*pin\(\"([^\"]+)\"\)\s*\{", text))
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[match.end():end]
        for group in re.split(r"\n\s*timing\(\)\s*\{", body)[1:]:
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            sense = re.search(r"timing_sense\s*:\s*(\w+)", group)
            for table, template, values in re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);", group):
                numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", values)]
                key = (match.group(1), related.group(1) if related else "",
                       kind.group(1) if kind else "combinational", sense.group(1) if sense else "", table)
                arcs.setdefault(key, []).append((templates.get(template, template), numbers))
    if not arcs:
        fault(f"views: no timing arcs read from {path}")
    return arcs


# the abstract, line by line
release_lef = open(f"{release_views}/tnr.lef").read().splitlines()
eco_lef = open(f"{eco_views}/tnr.lef").read().splitlines()
if release_lef == eco_lef:
    say(f"abstract: equal to release 1.1's, {len(eco_lef)} lines")
else:
    differing = [number for number, (old, new) in enumerate(zip(release_lef, eco_lef)) if old != new]
    first = differing[0] if differing else min(len(release_lef), len(eco_lef))
    fault(f"abstract: differs from release 1.1's from line {first + 1} ({len(differing)} lines differ, "
          f"{len(release_lef)} against {len(eco_lef)} lines)")

for corner in ("slow", "fast"):
    old = read_arcs(f"{release_views}/tnr_{corner}.lib")
    new = read_arcs(f"{eco_views}/tnr_{corner}.lib")
    stream = {"arcs": 0, "worst": 0.0, "name": ""}
    register = {"arcs": 0, "worst": 0.0, "name": "", "latest": 0.0, "latest_name": ""}
    for key in sorted(set(old) | set(new)):
        pin, related, kind, sense, table = key
        is_stream = bool(STREAM_PORTS.match(pin))
        is_register = bool(REGISTER_PORTS.match(pin))
        if not (is_stream or is_register):
            continue
        if key not in old or key not in new:
            fault(f"{corner}: arc {pin} from {related} ({kind} {table}) is only in "
                  f"{'the ECO' if key in new else 'release 1.1'}")
            continue
        if len(old[key]) != len(new[key]):
            fault(f"{corner}: arc {pin} from {related} ({kind} {table}) has {len(new[key])} tables, "
                  f"release 1.1 {len(old[key])}")
            continue
        for (old_index, old_values), (new_index, new_values) in zip(old[key], new[key]):
            name = f"{pin} from {related} ({kind} {table})"
            same_index = old_index == new_index and len(old_values) == len(new_values)
            if is_stream and not same_index:
                fault(f"{corner}: stream arc {name} has other table indices")
                continue
            # the register port's model may take other slews and loads; its change is that of the largest value
            if same_index:
                change = max(abs(a - b) for a, b in zip(old_values, new_values))
            else:
                change = abs(max(new_values) - max(old_values))
            if is_stream:
                stream["arcs"] += 1
                if change > stream["worst"]:
                    stream["worst"], stream["name"] = change, name
                beyond = [(abs(a - b), max(ABSOLUTE, RELATIVE * abs(a))) for a, b in zip(old_values, new_values)
                          if abs(a - b) > max(ABSOLUTE, RELATIVE * abs(a))]
                if beyond:
                    moved, allowed = max(beyond)
                    fault(f"{corner}: stream arc {name} moved {moved * 1000:.1f} ps, allowed {allowed * 1000:.1f} ps")
            else:
                register["arcs"] += 1
                if change > register["worst"]:
                    register["worst"], register["name"] = change, name
                # setup and clock-to-output each leave the port's outside budget within the period
                if kind in ("setup_rising", "rising_edge") and table in (
                        "rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    latest = max(new_values)
                    if latest > register["latest"]:
                        register["latest"], register["latest_name"] = latest, name
                    room = PERIOD.get(related, 0.0) - BUDGET - UNCERTAINTY
                    if latest > room:
                        fault(f"{corner}: register port arc {name} takes {latest:.3f} ns, "
                              f"room {room:.3f} ns after the {BUDGET} ns budget")
    say(f"{corner}: {stream['arcs']} stream port tables, largest change {stream['worst'] * 1000:.1f} ps "
        f"({stream['name']}), allowed 2% or 10 ps")
    say(f"{corner}: {register['arcs']} register port tables, largest change {register['worst'] * 1000:.1f} ps "
        f"({register['name']}); longest setup or clock-to-output {register['latest']:.3f} ns "
        f"({register['latest_name']}), room {PERIOD['cfg_clk'] - BUDGET - UNCERTAINTY:.2f} ns")
    if stream["arcs"] == 0 or register["arcs"] == 0:
        fault(f"{corner}: no stream or no register port arcs compared")

say(f"frame SAD views check: {faults} faults")
report.close()
sys.exit(1 if faults else 0)
