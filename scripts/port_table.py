#!/usr/bin/env python3
"""Port timing of the timing models beside the flat block."""

import argparse
import csv
import re
import sys
from pathlib import Path

# Ports shown for each interface, besides the one whose model figure lies furthest from the flat one
# file: the model's figure as the Liberty file holds it; model: the same under the constraints' derates
INTERFACES = [
    ("Front end", r"fe_", ["fe_valid", "fe_i0[0]", "fe_q1[7]"]),
    ("Equalizer", r"eq\d_", ["eq0_valid", "eq1_i[11]", "eq3_onu[0]"]),
    ("Grant link", r"grant_", ["grant_valid", "grant_data[0]", "grant_ready"]),
    ("Report link", r"report_", ["report_ready", "report_valid", "report_data[0]"]),
    ("Register port", r"reg_", ["reg_req", "reg_wdata[0]", "reg_ack", "reg_rdata[0]"]),
]
CHECKS = {"input": ("setup", "hold"), "output": ("clock to output, max", "clock to output, min")}


def fail(message):
    print(f"port table: {message}", file=sys.stderr)
    sys.exit(1)


def wrapper(netlist, top, out):
    text = Path(netlist).read_text()
    header = re.search(rf"^module {top} \((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"{netlist} has no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():text.index("endmodule", header.end())]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", body, re.M)
    if len(declarations) != len(names):
        fail(f"{netlist}: {len(names)} ports but {len(declarations)} declarations")
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
    lines.append(f"  {top} block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"port table: wrapper of {len(names)} ports written to {out}")


def read_run(path):
    if not path.exists():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = {row["port"]: row for row in csv.DictReader(handle)}
    if not rows:
        fail(f"{path} lists no ports")
    return rows


def figure(row, key):
    value = row.get(key, "")
    return float(value) if value else None


def table(corners, runs, out):
    sides = ("file", "model", "flat")
    data = {(side, corner): read_run(Path(runs) / f"{side}_{corner}.csv") for side in sides for corner in corners}
    ports = list(data[("flat", corners[0])])
    for key, rows in data.items():
        if set(rows) != set(ports):
            fail(f"the {key[0]} run at {key[1]} lists other ports than the flat one at {corners[0]}")

    def difference(side, port, key, corner):
        flat = figure(data[("flat", corner)][port], key)
        other = figure(data[(side, corner)][port], key)
        return None if flat is None or other is None else other - flat

    def largest(side, port):
        return max(abs(value) for key in ("late_ps", "early_ps") for corner in corners
                   if (value := difference(side, port, key, corner)) is not None)

    header = ["Interface", "Port", "Check"]
    for corner in corners:
        header += [f"{corner.upper()} file", f"{corner.upper()} model", f"{corner.upper()} flat"]
    header.append("Register")
    body = []
    summary = []
    for interface, pattern, chosen in INTERFACES:
        members = [port for port in ports if re.match(pattern, port)]
        for port in chosen:
            if port not in members:
                fail(f"{port} is not a port of the {interface.lower()}")
        timed = [port for port in members if figure(data[("flat", corners[0])][port], "late_ps") is not None]
        if not timed:
            fail(f"no port of the {interface.lower()} is timed")
        furthest = max(timed, key=lambda port: largest("model", port))
        furthest_file = max(timed, key=lambda port: largest("file", port))
        summary.append([interface, str(len(members)), str(len(timed)), f"``{furthest}``", f"{largest('model', furthest):.1f}",
                        f"``{furthest_file}``", f"{largest('file', furthest_file):.1f}"])
        shown = chosen + ([furthest] if furthest not in chosen else [])
        for port in shown:
            flat = data[("flat", corners[0])][port]
            for key, check in zip(("late_ps", "early_ps"), CHECKS[flat["direction"]]):
                cells = [interface, f"``{port}``", check]
                for corner in corners:
                    for side in sides:
                        value = figure(data[(side, corner)][port], key)
                        cells.append("untimed" if value is None else f"{value:.1f}")
                register = re.sub(r"\$_\w+$", "", flat["register"])
                cells.append(f"``{register}``" if register else "")
                body.append(cells)

    lines = [rst_table(header, body), "", rst_table(
        ["Interface", "Ports", "Timed", "Model furthest", "Model (ps)", "File furthest", "File (ps)"], summary)]
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"port table: {len(body)} rows written to {out}")


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("wrapper", help="write a wrapper of the block's ports around its model")
    making.add_argument("netlist")
    making.add_argument("top")
    making.add_argument("out")
    listing = commands.add_parser("table", help="write the table of model and flat figures")
    listing.add_argument("--corners", nargs="+", required=True)
    listing.add_argument("--runs", required=True)
    listing.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        wrapper(arguments.netlist, arguments.top, arguments.out)
    else:
        table(arguments.corners, arguments.runs, arguments.out)


if __name__ == "__main__":
    main()
