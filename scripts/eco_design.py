#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources."""
import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design description inside the patched copy")
parser.add_argument("--root", required=True, help="folder of the patched copy, from the project's root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

root = Path(args.root)
design = json.loads(Path(args.design).read_text())


def moved(path):
    if not (root / path).exists():
        raise SystemExit(f"{root / path} is missing from the patched copy")
    return str(root / path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
