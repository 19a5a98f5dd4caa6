#!/usr/bin/env python3
"""Compare the global-route estimate with extraction on the paths of parasitics_paths.tcl."""
import argparse
import re
import statistics
import sys
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_LINE = re.compile(r"^\s*((?:-?\d+\.\d+\s+){2,3})(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((.+)\)\s*$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)\s*$")
VALUE_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.+?)\s*$")
TIME_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$")


def fail(message):
    sys.exit(f"parasitics_compare: {message}")


def clean(name):
    return name.replace("\\", "")


def read_table(path, columns):
    rows = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line:
            continue
        fields = line.split("\t")
        if len(fields) != columns:
            fail(f"unreadable line in {path}: {line}")
        rows.append(fields)
    return rows


def read_paths(path):
    """Each report as its clock and data stages, in the order of the report."""
    paths = []
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "stages": [], "section": "launch", "net": None}
            paths.append(current)
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Type:"):
            current["delay"] = line.split()[2]
        elif line.startswith("Corner:"):
            current["corner"] = line.split()[1]
        match = TIME_LINE.match(line)
        if match and current["section"] != "done":
            if match.group(2) == "data arrival time":
                current["arrival"] = float(match.group(1))
                current["section"] = "capture"
            elif "required" not in current:
                current["required"] = float(match.group(1))
                current["section"] = "done"
            continue
        if current["section"] == "done":
            if "slack" in line:
                current["slack"] = float(line.split()[0])
            continue
        match = NET_LINE.match(line)
        if match:
            current["net"] = clean(match.group(1))
            continue
        match = PIN_LINE.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()] + [float(match.group(2))]
            pin = clean(match.group(3))
            driver = len(numbers) == 4
            current["stages"].append({
                "section": current["section"], "pin": pin, "driver": driver,
                "delay": numbers[-2], "time": numbers[-1], "net": None if driver else current["net"],
                "cap": numbers[0] if driver else None})
            continue
        match = VALUE_LINE.match(line)
        if match:
            current.setdefault("terms", {})[f"{current['section']}:{match.group(3)}"] = float(match.group(1))
    for report in paths:
        for key in ("end", "arrival", "required", "slack"):
            if key not in report:
                fail(f"report from {report['start']} in {path} has no {key}")
        classify(report)
    return paths


def classify(report):
    """Mark each stage clock or data and find the register clock arrivals."""
    start = report["start"]
    end_instance = report["end"].rsplit("/", 1)[0]
    report["launch_clock"] = 0.0
    report["capture_clock"] = 0.0
    data = False
    for stage in report["stages"]:
        instance = stage["pin"].rsplit("/", 1)[0]
        if stage["section"] == "launch":
            if not data and (instance == start or stage["pin"] == start):
                data = True
                report["launch_clock"] = stage["time"] if not stage["driver"] else 0.0
                stage["kind"] = "clock"
                continue
            stage["kind"] = "data" if data else "clock"
        else:
            stage["kind"] = "clock"
            if instance == end_instance and not stage["driver"]:
                report["capture_clock"] = stage["time"]


def net_delays(report):
    """Driver delay plus wire delay of each net on the path, by section and net."""
    delays = {}
    pending = 0.0
    for stage in report["stages"]:
        if stage["driver"]:
            pending = stage["delay"]
            continue
        key = (stage["section"], stage["kind"], stage["net"])
        delays[key] = delays.get(key, 0.0) + pending + stage["delay"]
        pending = 0.0
    return delays


def read_spef(path, wanted):
    """Total resistance and ground and coupling capacitance (fF) of the wanted nets."""
    names = {}
    nets = {}
    section = None
    current = None
    scale = {"C": None, "R": None}
    units = {"PF": 1000.0, "FF": 1.0, "OHM": 1.0, "KOHM": 1000.0}
    with open(path) as spef:
        for line in spef:
            match = re.match(r"\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                if match.group(3) not in units:
                    fail(f"unknown unit in {path}: {line.strip()}")
                scale[match.group(1)] = float(match.group(2)) * units[match.group(3)]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*PORTS") and " " in line.strip():
                    key, value = line.split(None, 1)
                    names[key] = clean(value.strip())
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                if None in scale.values():
                    fail(f"{path} gives no capacitance or resistance unit")
                fields = line.split()
                name = names.get(fields[1], clean(fields[1]))
                current = None
                if name in wanted:
                    current = {"ground": 0.0, "coupling": 0.0, "resistance": 0.0}
                    nets[name] = current
                section = "conn"
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            else:
                fields = line.split()
                if section == "cap" and len(fields) == 3:
                    current["ground"] += float(fields[2]) * scale["C"]
                elif section == "cap" and len(fields) == 4:
                    current["coupling"] += float(fields[3]) * scale["C"]
                elif section == "res" and len(fields) == 4:
                    current["resistance"] += float(fields[3]) * scale["R"]
    if not nets:
        fail(f"{path} has none of the nets on the paths")
    return nets


def read_lengths(path):
    lengths = {}
    net = None
    for line in path.read_text().splitlines():
        match = re.match(r"\[INFO GRT-02(37|40)\] Net (\S+) ", line)
        if match:
            net = clean(match.group(2))
            lengths[net] = {}
            continue
        match = re.match(r"\s+Layer (M\d+)\s*:\s*([\d.]+)um", line)
        if match and net is not None:
            lengths[net][match.group(1)] = float(match.group(2))
    return lengths


def layer_text(lengths):
    return " ".join(f"{layer}:{lengths[layer]:.0f}" for layer in LAYERS if lengths.get(layer, 0) >= 0.5)


def spread(estimate_rows, extracted_rows):
    """Slack change of every endpoint near the limit once extracted, split into clock and the rest."""
    print("\nEndpoints near the limit once extracted: extracted less estimated slack (ps)")
    print("(clock is the change of launch less capture arrival, for hold, where the startpoint is the same)\n")
    print("| check | extracted slack under | endpoints | mean | sd | 1st pct | worst | clock mean | clock sd "
          "| rest mean | rest sd |")
    print("|---|---|---|---|---|---|---|---|---|---|---|")
    # An endpoint checked against two clocks is listed twice: its worst check comes first.
    estimate = {}
    for row in estimate_rows:
        estimate.setdefault((row[0], row[2]), row)
    worst = {}
    for row in extracted_rows:
        worst.setdefault((row[0], row[2]), row)
    extracted_rows = list(worst.values())
    for delay, corner, limits in (("min", "FF", (15, 30)), ("max", "SS", (100, 200))):
        for limit in limits:
            differences = []
            clock_terms = []
            rest = []
            for row in extracted_rows:
                other = estimate.get((row[0], row[2]))
                if row[0] != delay or other is None or float(row[4]) >= limit:
                    continue
                difference = float(row[4]) - float(other[4])
                differences.append(difference)
                if row[3] == other[3]:
                    launch = float(row[7]) - float(other[7])
                    capture = float(row[8]) - float(other[8])
                    clock = launch - capture if delay == "min" else capture - launch
                    clock_terms.append(clock)
                    rest.append(difference - clock)
            if len(clock_terms) < 2:
                fail(f"too few common {delay} endpoints under {limit} ps")
            differences.sort()
            print(f"| {'hold' if delay == 'min' else 'setup'} {corner} | {limit} | {len(differences)} "
                  f"| {statistics.mean(differences):.1f} | {statistics.pstdev(differences):.1f} "
                  f"| {differences[len(differences) // 100]:.1f} | {differences[0]:.1f} "
                  f"| {statistics.mean(clock_terms):.1f} | {statistics.pstdev(clock_terms):.1f} "
                  f"| {statistics.mean(rest):.1f} | {statistics.pstdev(rest):.1f} |")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate", type=Path, help="output folder of parasitics_paths.tcl without SPEF")
    parser.add_argument("extracted", type=Path, help="output folder of parasitics_paths.tcl with SPEF")
    parser.add_argument("spef", type=Path, help="the extracted SPEF")
    arguments = parser.parse_args()
    for folder in (arguments.estimate, arguments.extracted):
        for name in ("summary.txt", "endpoints.tsv", "paths.rpt", "spread.tsv", "wire_length.txt"):
            if not (folder / name).is_file():
                fail(f"missing {folder / name}")
    estimate_spef = arguments.estimate / "estimate_SS.spef"
    for path in (arguments.spef, estimate_spef):
        if not path.is_file():
            fail(f"missing {path}")

    print("Worst slack by corner\n")
    for label, folder in (("estimate", arguments.estimate), ("extracted", arguments.extracted)):
        for line in (folder / "summary.txt").read_text().splitlines():
            print(f"    {label:9s} {line}")

    estimate_paths = read_paths(arguments.estimate / "paths.rpt")
    extracted_paths = read_paths(arguments.extracted / "paths.rpt")
    if len(estimate_paths) != len(extracted_paths) or not estimate_paths:
        fail(f"{len(estimate_paths)} estimated and {len(extracted_paths)} extracted paths")

    print("\nListed endpoints (ps): slack and its change from estimate to extraction")
    print("(launch and capture clock at the registers, data path in cells and wires, library and CRPR)\n")
    print("| check | endpoint | estimate | extracted | change | launch | data cells | data wires | capture | other |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    totals = {}
    net_rows = {}
    changes = {"min": [], "max": []}
    for estimate, extracted in zip(estimate_paths, extracted_paths):
        if (estimate["start"], estimate["end"]) != (extracted["start"], extracted["end"]):
            fail(f"paths differ: {estimate['start']} to {estimate['end']}")
        delay = extracted["delay"]
        sign = 1 if delay == "min" else -1
        change = extracted["slack"] - estimate["slack"]
        launch = extracted["launch_clock"] - estimate["launch_clock"]
        capture = extracted["capture_clock"] - estimate["capture_clock"]
        check = f"{'hold' if delay == 'min' else 'setup'} {extracted['corner']}"
        if [stage["pin"] for stage in estimate["stages"]] != [stage["pin"] for stage in extracted["stages"]]:
            print(f"| {check} | {extracted['end']} | {estimate['slack']:.1f} | {extracted['slack']:.1f} "
                  f"| {change:+.1f} | {sign * launch:+.1f} | other path | | {-sign * capture:+.1f} | |")
            continue
        cells = wires = 0.0
        for one, other in zip(estimate["stages"], extracted["stages"]):
            if one["section"] == "launch" and one["kind"] == "data":
                if one["driver"]:
                    cells += other["delay"] - one["delay"]
                else:
                    wires += other["delay"] - one["delay"]
        other_terms = sign * change - (launch + cells + wires - capture)
        print(f"| {check} | {extracted['end']} | {estimate['slack']:.1f} | {extracted['slack']:.1f} "
              f"| {change:+.1f} | {sign * launch:+.1f} | {sign * cells:+.1f} | {sign * wires:+.1f} "
              f"| {-sign * capture:+.1f} | {sign * other_terms:+.1f} |")
        changes[delay].append(change)
        for part, value in (("launch clock", launch), ("data cells", cells), ("data wires", wires),
                            ("capture clock", -capture), ("library and CRPR", other_terms)):
            totals.setdefault(delay, {}).setdefault(part, []).append(sign * value)
        estimate_delays = net_delays(estimate)
        for key, value in net_delays(extracted).items():
            row = net_rows.setdefault((delay, key[1], key[2]), [0, 0.0, 0.0])
            row[0] += 1
            row[1] += value - estimate_delays.get(key, 0.0)
            row[2] += value
    print("\nMean contribution to the slack change (ps) on the paths that match, positive is better once extracted\n")
    print("| check | slack change | launch clock | data cells | data wires | capture clock | library and CRPR |")
    print("|---|---|---|---|---|---|---|")
    for delay in ("min", "max"):
        if not changes[delay]:
            continue
        parts = totals[delay]
        print(f"| {'hold FF' if delay == 'min' else 'setup SS'} | {statistics.mean(changes[delay]):+.1f} | "
              + " | ".join(f"{statistics.mean(parts[name]):+.1f}" for name in
                           ("launch clock", "data cells", "data wires", "capture clock", "library and CRPR")) + " |")

    # Nets on the paths
    wanted = {key[2] for key in net_rows}
    estimate_lengths = read_lengths(arguments.estimate / "wire_length.txt")
    extracted_lengths = read_lengths(arguments.extracted / "wire_length.txt")
    estimate_rc = read_spef(estimate_spef, wanted)
    extracted_rc = read_spef(arguments.spef, wanted)
    print("\nNets on the listed paths: stage delay change (driver and wire, ps, summed over paths),")
    print("wire capacitance (fF) and resistance (ohm), length by layer (um)\n")
    print("| check | kind | net | paths | delay change | C est | C ext (coupling) | R est | R ext "
          "| global route | detailed route |")
    print("|---|---|---|---|---|---|---|---|---|---|---|")
    summary = {}
    for (delay, kind, net), (paths, change, _) in sorted(net_rows.items(), key=lambda item: item[1][1]):
        estimated = estimate_rc.get(net)
        extracted = extracted_rc.get(net)
        if estimated is None or extracted is None:
            continue
        group = summary.setdefault((delay, kind), {"nets": 0, "est_c": 0.0, "ext_c": 0.0, "ext_cc": 0.0,
                                                     "est_r": 0.0, "ext_r": 0.0, "length_gr": 0.0,
                                                     "length_dr": 0.0})
        group["nets"] += 1
        group["est_c"] += estimated["ground"] + estimated["coupling"]
        group["ext_c"] += extracted["ground"] + extracted["coupling"]
        group["ext_cc"] += extracted["coupling"]
        group["est_r"] += estimated["resistance"]
        group["ext_r"] += extracted["resistance"]
        group["length_gr"] += sum(estimate_lengths.get(net, {}).values())
        group["length_dr"] += sum(extracted_lengths.get(net, {}).values())
        if abs(change) >= 1.0:
            print(f"| {delay} | {kind} | {net} | {paths} | {change:+.1f} "
                  f"| {estimated['ground'] + estimated['coupling']:.1f} "
                  f"| {extracted['ground'] + extracted['coupling']:.1f} ({extracted['coupling']:.1f}) "
                  f"| {estimated['resistance']:.0f} | {extracted['resistance']:.0f} "
                  f"| {layer_text(estimate_lengths.get(net, {}))} | {layer_text(extracted_lengths.get(net, {}))} |")
    print("\nNets on the listed paths by kind (each net once per check)\n")
    print("| check | kind | nets | C est | C ext | of which coupling | R est | R ext | global route um "
          "| detailed route um |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for (delay, kind), group in sorted(summary.items()):
        print(f"| {delay} | {kind} | {group['nets']} | {group['est_c']:.0f} | {group['ext_c']:.0f} "
              f"| {group['ext_cc']:.0f} | {group['est_r']:.0f} | {group['ext_r']:.0f} "
              f"| {group['length_gr']:.0f} | {group['length_dr']:.0f} |")

    spread(read_table(arguments.estimate / "spread.tsv", 9), read_table(arguments.extracted / "spread.tsv", 9))


if __name__ == "__main__":
    main()
