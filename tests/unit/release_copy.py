#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys


def committed_text(commit, source):
    result = subprocess.run(["git", "show", "%s:%s" % (commit, source)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("release copy: git cannot show %s at %s: %s" % (source, commit, result.stderr.strip()))
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="file list with every RTL file as an earlier commit holds it")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--list", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    lines = args.list.read_text().splitlines()
    args.out.mkdir(parents=True, exist_ok=True)
    changed = []
    copied = []
    for index, source in enumerate(lines):
        if not source.startswith("rtl/"):
            continue
        text = committed_text(args.commit, source)
        copy = args.out / source
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        lines[index] = str(copy)
        copied.append(source)
        if text != pathlib.Path(source).read_text():
            changed.append(source)

    # A copy equal to the checkout could not show the test failing on the earlier commit
    if not changed:
        sys.exit("release copy: %s lists no RTL file that differs at %s" % (args.list, args.commit))
    (args.out / "sources.f").write_text("\n".join(lines) + "\n")
    print("release copy: %d RTL files from %s, %d differ: %s" % (len(copied), args.commit, len(changed),
                                                              " ".join(changed)))


if __name__ == "__main__":
    main()
