"""Write the design description with the core clock at another period, for a configuration that judges the same
build at that clock."""

import json
import sys

source, period = sys.argv[1], float(sys.argv[2])
design = json.load(open(source))

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"{source}: expected one clock on port clk, found {len(clocks)}")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period

json.dump(design, sys.stdout, indent=2)
print()
