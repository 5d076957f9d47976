"""Cycles of every tile of every testbench run against the reference model's count."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLACK = 16

# runs whose tile schedule the testbench checks; the others pace or stall the
# streams, reset a clock domain or access registers in mid-run
CHECKED = {"workload", "ties", "vx_sweep", "size_128x48", "size_wmin", "size_1280x32"}


def model_counts(case):
    counts = []
    for line in (ROOT / "tests" / "cases" / case / "tiles.hex").read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            counts.append(int(line, 16))
    return counts


def run_bench(command):
    done = subprocess.run(command + " +verbose", shell=True, capture_output=True, text=True)
    return done.stdout + done.stderr


def tile_ends(text):
    """Stretches of consecutive tiles, each a list of (tile, cycle), split at core resets."""
    stretches = [[]]
    for line in text.splitlines():
        if line.startswith("core reset"):
            stretches.append([])
            continue
        match = re.match(r"tile (\d+) output ended at cycle (\d+)", line)
        if match:
            tile, cycle = int(match[1]), int(match[2])
            if stretches[-1] and tile != stretches[-1][-1][0] + 1:
                stretches.append([])
            stretches[-1].append((tile, cycle))
    return [stretch for stretch in stretches if stretch]


def compare(name, text, show_tiles):
    case = re.search(r"^case (\w+):", text, re.M)
    if not case or "BENCH PASS" not in text:
        return None
    counts = model_counts(case[1])
    stretches = tile_ends(text)
    if len(stretches) > 1:
        cycles = [b[1] - a[1] for stretch in stretches for a, b in zip(stretch, stretch[1:])]
        return (f"{name:26s} {case[1]:10s} cut by core resets, no model count; "
                f"{min(cycles)} to {max(cycles)} cycles a tile between them")

    ends = stretches[0]
    first_tile, first_end = ends[0]
    rows = []
    model_sum = 0
    least_run = None
    for (_, before), (tile, end) in zip(ends, ends[1:]):
        measured = end - before
        model_sum += counts[tile]
        run_room = model_sum + SLACK - (end - first_end)
        rows.append((tile, measured, counts[tile]))
        if least_run is None or run_room < least_run[0]:
            least_run = (run_room, tile)
        if show_tiles:
            print(f"{name} {case[1]} tile {tile} {measured} model {counts[tile]}")
    least_tile = min(rows, key=lambda row: row[2] + SLACK - row[1])
    over = [measured - model for _, measured, model in rows]
    rtl_sum = ends[-1][1] - first_end
    checked = "yes" if name.split(",")[0] in CHECKED else "no"
    return (f"{name:26s} {case[1]:10s} {checked:7s} {f'{first_tile + 1}-{ends[-1][0]}':>6s} {rtl_sum:8d} {model_sum:8d} "
            f"{f'{min(over):+d} to {max(over):+d}':>12s} {least_tile[2] + SLACK - least_tile[1]:6d} {least_tile[0]:4d} "
            f"{least_run[0]:6d} {least_run[1]:4d} {model_sum + SLACK - rtl_sum:6d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", default="tnr_138", help="sign-off configuration whose bench is run")
    parser.add_argument("--reuse", action="store_true", help="take the bench that the last sign-off run built")
    parser.add_argument("--tiles", action="store_true", help="also print every tile")
    options = parser.parse_args()

    folder = ROOT / "build" / "signoff" / options.config / "bench"
    if not options.reuse:
        subprocess.run(["signoff", "run", f"signoff/{options.config}.toml", "--only", "bench"], cwd=ROOT, check=False)
    design = json.loads((ROOT / "design.json").read_text())
    names = [",".join(word.lstrip("+") for word in plusargs.split()) for plusargs in design["bench"]["plusargs"]]
    commands = [folder / f"run.{name}.log.cmd" for name in names]
    missing = [command.name for command in commands if not command.exists()]
    if missing:
        sys.exit(f"tile_schedule: {folder} has no {', '.join(missing)}")

    # room: the model's count plus 16 less the RTL's, least over single tiles (at tile), least over the run
    # from its first tile (to tile), and over the whole run
    print(f"{'Run':26s} {'Case':10s} {'checked':7s} {'tiles':>6s} {'RTL':>8s} {'model':>8s} {'a tile':>12s} "
          f"{'room':>6s} {'at':>4s} {'run':>6s} {'to':>4s} {'whole':>6s}")
    failed = []
    for command in commands:
        name = command.name[len("run.test="):-len(".log.cmd")]
        row = compare(name, run_bench(command.read_text().strip()), options.tiles)
        if row is None:
            failed.append(name)
            row = f"{name:26s} failed, or no verdict"
        print(row)
    if failed:
        sys.exit(f"tile_schedule: {', '.join(failed)} did not pass")


if __name__ == "__main__":
    main()
