#!/usr/bin/env python3
"""Writes a design description whose source paths point into the ECO's patched copy."""
import argparse
import json
from pathlib import Path



def moved(path, prefix, copy):
    if (copy / path).exists():
        return f"{prefix}/{path}"
    raise SystemExit(f"remap: {path} is not in the patched copy {copy}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="patched copy of the project, relative to the root")
    parser.add_argument("--design", required=True, help="design description of the frozen design")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    copy = Path(args.copy)
    design = json.loads(Path(args.design).read_text())
    design["files"] = [moved(path, args.copy, copy) for path in design["files"]]
    design["inc"] = [moved(path, args.copy, copy) for path in design.get("inc", [])]
    bench = design.get("bench")
    if bench:
        bench["files"] = [moved(path, args.copy, copy) for path in bench["files"]]
        bench["inc"] = [moved(path, args.copy, copy) for path in bench.get("inc", [])]
        bench["data"] = [moved(path, args.copy, copy) for path in bench.get("data", [])]
    # The documents describe the release in the project itself, only the model moves with the bench.
    if design.get("model"):
        design["model"] = moved(design["model"], args.copy, copy)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"remap: {args.out} takes {len(design['files'])} sources from {args.copy}")


if __name__ == "__main__":
    main()
