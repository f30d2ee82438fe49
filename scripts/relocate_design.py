#!/usr/bin/env python3
"""Point a copied design.json at the copy's own RTL and bench files."""

import argparse
import json
import sys
from pathlib import Path


def relocate(path, copy):
    """Return PATH under COPY when the copy holds that file, else PATH unchanged."""
    if (copy / path).is_file():
        return str(copy / path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", type=Path, help="folder that holds the copied design.json, rtl/ and tb/")
    arguments = parser.parse_args()

    design_path = arguments.copy / "design.json"
    design = json.loads(design_path.read_text())
    copy = arguments.copy

    missing = []
    for key in ("files",):
        design[key] = [relocate(name, copy) for name in design[key]]
    design["bench"]["files"] = [relocate(name, copy) for name in design["bench"]["files"]]
    design["model"] = relocate(design["model"], copy)

    # Every RTL and bench file must come from the copy, so that no released file stands in for a patched one
    for name in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not name.startswith(str(copy) + "/"):
            missing.append(name)
    if missing:
        print("relocate_design: not in the copy: " + " ".join(missing), file=sys.stderr)
        return 1

    design_path.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
