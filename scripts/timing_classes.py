import argparse
import re
import sys
from pathlib import Path

LEVELS = {"site": "dpc_site alone", "top": "dpc_top with the partition views", "flat": "flat, top and four partition copies"}
CHECKS = (("setup", "SS"), ("hold", "FF"))
EVERY_CORNER = {"top": "gate_top", "flat": "gate_top"}
COLUMNS = ("endpoints", "failing", "wns_ps", "tns_ps", "depth", "cell_ps", "wire_ps", "skew_ps", "clock_ps", "outside_ps")


def fail(message):
    print(f"FAIL timing classes: {message}")
    sys.exit(1)


def read_session(path):
    if not path.exists():
        fail(f"no table {path}, so that session failed or did not run")
    header = None
    title = None
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# "):
            title = line[2:]
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields against {len(header)}")
        rows.append(dict(zip(header, fields)))
    if title is None or not rows:
        fail(f"{path} holds no classes")
    return title, rows


def share(value, total):
    return f"{100.0 * abs(value) / total:.0f}" if total > 0 else "-"


def heading(first):
    return (f"{first:<24}{'ends':>7}{'fail':>6}{'WNS':>10}{'TNS':>11}{'depth':>6}{'cell':>8}{'wire':>7}"
            f"{'skew':>8}{'clock':>8}{'outside':>9}{'cell%':>6}{'wire%':>6}{'clk%':>6}")


def line(name, row, title):
    try:
        values = {column: float(row[column]) for column in COLUMNS}
    except ValueError as error:
        fail(f"{title} {row['check']} {row['label']}: {error}")
    total = values["cell_ps"] + values["wire_ps"] + abs(values["clock_ps"])
    return (f"{name:<24}{values['endpoints']:>7.0f}{values['failing']:>6.0f}{values['wns_ps']:>10.2f}"
            f"{values['tns_ps']:>11.1f}{values['depth']:>6.0f}{values['cell_ps']:>8.1f}{values['wire_ps']:>7.1f}"
            f"{values['skew_ps']:>8.1f}{values['clock_ps']:>8.1f}{values['outside_ps']:>9.1f}"
            f"{share(values['cell_ps'], total):>6}{share(values['wire_ps'], total):>6}{share(values['clock_ps'], total):>6}")


def table(title, check, rows):
    lines = [f"{title}: {check}", heading("class")]
    for row in rows:
        if row["check"] == check:
            lines.append(line(row["label"], row, title))
    if len(lines) == 2:
        fail(f"{title} has no {check} classes")
    lines.append("worst paths:")
    for row in rows:
        if row["check"] == check:
            lines.append(f"  {row['label']}: {row['startpoint']} -> {row['endpoint']}")
    return lines


# One class, setup and hold at both corners, from the rows that each session writes for both checks
def every_corner(level, key, sessions):
    lines = []
    label = None
    for corner, (title, rows) in sessions.items():
        for check, _ in CHECKS:
            found = [row for row in rows if row["class"] == key and row["check"] == check]
            if not found:
                fail(f"{LEVELS[level]}, {title}: no {check} row of class {key}")
            label = found[0]["label"]
            lines.append((f"{corner} {check}", found[0], title))
    result = [f"{LEVELS[level]}, {label} at every corner", heading("corner and check")]
    result += [line(name, row, title) for name, row, title in lines]
    result.append("worst paths:")
    result += [f"  {name}: {row['startpoint']} -> {row['endpoint']}" for name, row, _ in lines]
    return result


def summary(folder, levels):
    lines = ["Timing classes, written by scripts/timing_classes.py from the sessions of scripts/timing_classes.tcl.",
             "Slack in ps by class, func mode. ends: timed endpoints. The register classes count each endpoint once, in",
             "the class of its worst path; the port, gate, SRAM and partition classes count every endpoint that one of",
             "their paths reaches. WNS, depth and the terms are those of the class's worst path. depth: cells between",
             "launch and capture. cell, wire: delay on the data path, clock-to-output included. skew: capture less",
             "launch latency. clock: skew with uncertainty and pessimism removal as the check takes them (setup gains",
             "where positive, hold loses). outside: a port's external delay. Shares are of cell + wire + |clock|.",
             "The top fine gate enables are every enable pin of a gate clocked through the top's regional gate that",
             "clocks no SRAM, whatever starts the path, and are also given with setup and hold at both corners.",
             ""]
    for level in levels:
        if level not in LEVELS:
            fail(f"unknown level {level}")
        sessions = {}
        for check, corner in CHECKS:
            title, rows = read_session(folder / f"{level}_{corner}.tsv")
            log = folder / f"{level}_{corner}.log"
            if log.exists() and re.search(r"^FAIL", log.read_text(), re.M):
                fail(f"{log} holds a FAIL line")
            sessions[corner] = (title, rows)
            lines += table(f"{LEVELS[level]}, {title}", check, rows)
            lines.append("")
        if level in EVERY_CORNER:
            lines += every_corner(level, EVERY_CORNER[level], sessions)
            lines.append("")
    print("\n".join(lines))


# A copy of a SPEF without one net that has a driver and a load inside the design, for the fail demonstration.
def drop_net(source, target):
    text = Path(source).read_text()
    nets = list(re.finditer(r"^\*D_NET .*?^\*END\s*$", text, re.M | re.S))
    for net in nets:
        connections = re.search(r"^\*CONN\s*$(.*?)^\*(CAP|RES|END)", net.group(0), re.M | re.S)
        if not connections:
            continue
        kinds = re.findall(r"^\*I \S+ ([IO])", connections.group(1), re.M)
        if "O" in kinds and "I" in kinds and not re.search(r"^\*P ", connections.group(1), re.M):
            name = net.group(0).split()[1]
            Path(target).write_text(text[:net.start()] + text[net.end():])
            print(f"timing classes fail demo: {target} lacks net {name}")
            return
    fail(f"no internal net found in {source}")


# A copy of a session table without the rows of one class and check, for the fail demonstration.
def drop_class(source, target, key, check):
    header = None
    kept = []
    dropped = 0
    for line in Path(source).read_text().splitlines():
        if not line.startswith("# "):
            fields = dict(zip(header, line.split("\t"))) if header else {}
            if header is None:
                header = line.split("\t")
            elif fields.get("class") == key and fields.get("check") == check:
                dropped += 1
                continue
        kept.append(line)
    if not dropped:
        fail(f"{source} has no {check} row of class {key}")
    Path(target).write_text("\n".join(kept) + "\n")
    print(f"timing classes fail demo: {target} lacks the {check} row of {key}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path)
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--drop-net", nargs=2, metavar=("SPEF", "COPY"))
    parser.add_argument("--drop-class", nargs=4, metavar=("TABLE", "COPY", "CLASS", "CHECK"))
    arguments = parser.parse_args()
    if arguments.drop_net:
        drop_net(*arguments.drop_net)
    elif arguments.drop_class:
        drop_class(*arguments.drop_class)
    elif arguments.dir:
        summary(arguments.dir, arguments.levels)
    else:
        parser.error("give --dir or --drop-net")


if __name__ == "__main__":
    main()
