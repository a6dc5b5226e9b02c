#!/usr/bin/env python3
"""Print the Verilog files or include folders that design.json lists, as absolute paths,
or design.json without its bench, which the flow does not read."""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("files", "inc", "flow"):
        sys.exit("usage: design_files.py files|inc|flow DESIGN_JSON")
    design = json.loads(Path(sys.argv[2]).read_text())
    if sys.argv[1] == "flow":
        design.pop("bench", None)
        print(json.dumps(design, indent=1, sort_keys=True))
        return
    entries = design.get(sys.argv[1]) or []
    paths = [ROOT / entry for entry in entries]
    missing = [str(path) for path in paths if not path.exists()]
    if missing:
        sys.exit(f"design_files.py: missing {', '.join(missing)}")
    print(" ".join(str(path) for path in paths))


if __name__ == "__main__":
    main()
