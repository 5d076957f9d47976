"""Write a copy's design description with its paths as seen from the project's root."""

import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def rebase(paths):
    return [f"{prefix}/{path}" for path in paths or []]


design["files"] = rebase(design["files"])
design["inc"] = rebase(design["inc"])
design["spec"] = f"{prefix}/{design['spec']}"
design["model"] = f"{prefix}/{design['model']}"

# the flow and its constraints are the checkout's own, which the patches leave as they are

bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = rebase(bench.get(key))

# the bench runs from the project's root and reads the copy's cases
defines = bench.get("defines") or {}
defines["TNR_CASES"] = f'"{prefix}/tests/cases/"'
bench["defines"] = defines

json.dump(design, sys.stdout, indent=2)
print()
