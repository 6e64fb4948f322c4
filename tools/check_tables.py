#!/usr/bin/env python3
"""Tables and verdicts of the flat timing, clock tree, lane and IR checks"""

import argparse
import json
import math
import re
import sys
import textwrap
from pathlib import Path

CORE_INSERTION_NS = 6.0
CORE_SKEW_NS = 0.8
PARTITION_SKEW_SHARE_NS = 0.35
LANE_SPREAD_NS = 0.4
LANE_INSERTION_NS = 2.5
PARTITION_IR_PCT = 1.0
CHIP_IR_PCT = 2.0
TOTAL_IR_PCT = 3.0

LANE_NOTE = f"""\
Each row gives one lane at one corner, from static timing of the routed chip with its extracted
parasitics and the functional constraints. The margins already include the clock uncertainty and
derates of those constraints, so you can read them directly as time to spare at the pins.

For lanes A and B, data is valid from 3.0 ns before to 3.0 ns after each RXCLK edge at the pins, and
both edges capture. The setup and hold margins are the worst slack of the lane's six inputs against
that window. The spread is taken at the capture flops, as late data arrival minus the flop's own
clock arrival. For each clock edge it is the latest minus the earliest of these arrivals over the
six inputs, rising and falling data together, and the row gives the worse edge. Rise to fall is the
largest difference between an input's falling and rising arrival. It is the part of the spread that
comes from the input pad, whose falling output is slower than its rising output. The RXCLK insertion
is the latest clock arrival at a capture flop, counted from the RXCLK pin.

For the output lane, every transition of TXDATA and TXVALID must fall within ±1.5 ns of TXCLK's
falling edge at the pins, with a 10 pF load on each output. The late launch margin is the time by
which the latest transition comes before the window closes, and the early launch margin is the time
by which the earliest transition comes after it opens. The spread is the range of the latest rising
and falling arrivals over the 17 output pins. Rise to fall is the latest falling arrival minus the
latest rising one, so a negative value means that the falling outputs are faster. The TXCLK
insertion runs from the clock pin of the divider flop, which toggles on every rising CORE_CLK edge,
to TXCLK's falling edge at its pin. It contains the divider's clock-to-output delay, the TX clock
mux, the tree of tx_div_clk, the inverter and the output pad.

A lane passes when both of its margins are zero or more. An RX lane must also keep its spread within
{LANE_SPREAD_NS} ns and its insertion within {LANE_INSERTION_NS} ns at both corners. Rise to fall, and the output lane's spread
and insertion, have no limit of their own, because the margins already judge them against the window."""
ESTIMATE_NOTE = "The parasitics of this table are estimated from placement, so every figure is an estimate."


class CannotJudge(Exception):
    pass


class Both:
    """Write to the terminal and to the check's log."""

    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


def read_sessions(paths):
    """Rows of each session record, failing on a record that is missing, stopped or unfinished."""
    sessions = []
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CannotJudge(f"no record {path}, the session did not start")
        rows = [line.rstrip("\n").split("\t") for line in path.read_text().splitlines() if line.strip()]
        errors = [row[1] for row in rows if row[0] == "error"]
        if errors:
            raise CannotJudge(f"{path.stem}: {errors[0]}")
        if not rows or rows[0][0] != "session":
            raise CannotJudge(f"{path.name} has no session row")
        if rows[-1] != ["done"]:
            raise CannotJudge(f"{path.stem} stopped before its end, see {path.with_suffix('.log')}")
        sessions.append(rows)
    return sessions


def require(sessions, modes):
    """Fail unless every mode was run at the slow and the fast corner."""
    run = {(rows[0][1], rows[0][2]) for rows in sessions}
    for mode in modes:
        for corner in ("slow", "fast"):
            if (mode, corner) not in run:
                raise CannotJudge(f"{mode} mode was not run at the {corner} corner")


def number(text):
    try:
        value = float(text)
    except ValueError:
        raise CannotJudge(f"unreadable figure {text!r}")
    if math.isnan(value):
        raise CannotJudge("a figure is not a number")
    return value


def print_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def notes_of(sessions):
    notes = set()
    for rows in sessions:
        _, mode, corner, parasitics, clocks = rows[0][:5]
        if parasitics == "estimate":
            notes.add("parasitics are estimated from placement, so every figure is an estimate")
        if corner == "fast":
            notes.add("the SRAMs ship their fast view at -55 C only, which stands in for -40 C")
        if clocks == "ideal":
            notes.add("clocks are ideal, so clock insertion and skew are not in the slack")
        annotation = [row for row in rows if row[0] == "annotation"]
        if annotation and annotation[0][1] != "0":
            notes.add(f"{annotation[0][1]} loaded nets have no parasitics in {mode} {corner}")
    return sorted(notes)


def flat_timing(sessions):
    header = ["mode", "corner", "check", "WNS (ns)", "TNS (ns)", "sample", "output", "error", "worst endpoint"]
    rows, misses = [], []
    for session in sessions:
        _, mode, corner = session[0][:3]
        design = {row[1]: row for row in session if row[0] == "design"}
        boundary = {(row[1], row[2]): row for row in session if row[0] == "boundary"}
        for check in ("setup", "hold"):
            if check not in design:
                raise CannotJudge(f"{mode} {corner} has no {check} row")
            wns, tns = number(design[check][2]), number(design[check][3])
            endpoint = design[check][5] if len(design[check]) > 5 else ""
            cells = []
            for bus in ("sample", "output", "error"):
                row = boundary.get((bus, check))
                if row is None or row[3] == "none":
                    misses.append(f"no {bus} {check} path in {mode} {corner}")
                    cells.append("none")
                    continue
                slack = number(row[3])
                cells.append(f"{slack:.3f}")
                if slack < 0:
                    misses.append(f"{bus} {check} {mode} {corner} {slack:.3f} ns")
            rows.append([mode, corner, check, f"{wns:.3f}", f"{tns:.3f}", *cells, endpoint])
            if wns < 0:
                misses.append(f"{check} {mode} {corner} {wns:.3f} ns")
    print_table(header, rows)
    print("\nSample, output and error give the worst slack through the partition ports smp_*, eq_* and err_*.")
    return misses


def clock_tree(sessions):
    header = ["corner", "sinks of", "count", "earliest (ns)", "latest (ns)", "skew (ns)", "limit"]
    rows, misses = [], []
    for session in sessions:
        corner = session[0][2]
        trees = [row for row in session if row[0] == "tree"]
        if not any(row[1] == "all" for row in trees):
            raise CannotJudge(f"{corner} has no row for the whole die")
        for row in trees:
            group, count = row[1], int(row[2])
            earliest, latest, skew = (number(value) for value in row[3:6])
            if group == "all":
                limit = f"insertion {CORE_INSERTION_NS} ns, skew {CORE_SKEW_NS} ns"
                if latest > CORE_INSERTION_NS:
                    misses.append(f"insertion {latest:.3f} ns at {corner} ({row[6]})")
                if skew > CORE_SKEW_NS:
                    misses.append(f"skew {skew:.3f} ns at {corner}")
            elif group == "chip":
                limit = ""
            else:
                limit = f"share {PARTITION_SKEW_SHARE_NS} ns, not judged"
            rows.append([corner, group, count, f"{earliest:.3f}", f"{latest:.3f}", f"{skew:.3f}", limit])
    print_table(header, rows)
    print("\nInsertion runs from the CORE_CLK pin to each flop and SRAM clock pin, with late derates."
          " Skew is the larger spread of the late or the early arrivals.")
    return misses


def lane_table(sessions, rst_paths, run, command):
    receive_header = ["lane", "corner", "setup margin", "hold margin", "spread", "rise to fall",
                      "RXCLK insertion from pin", "result"]
    transmit_header = ["lane", "corner", "late launch margin", "early launch margin", "spread", "rise to fall",
                       "TXCLK insertion from divider", "result"]
    names = {"A": "A (RXCLK_A)", "B": "B (RXCLK_B)", "TX": "output (TXCLK)"}
    receive_rows, transmit_rows, misses, faults_planted = [], [], [], set()
    for session in sessions:
        faults_planted |= {row[1] for row in session if row[0] == "fault"}
        lanes = [row for row in session if row[0] == "lane"]
        if sorted(row[1] for row in lanes) != ["A", "B", "TX"]:
            raise CannotJudge(f"{session[0][2]} lacks a lane")
        for row in lanes:
            lane, corner = row[1], row[2]
            if len(row) != 8:
                raise CannotJudge(f"lane {lane} {corner} has {len(row) - 3} figures, not five")
            late, early, spread, rise_to_fall, insertion = (number(value) for value in row[3:8])
            faults = []
            if late < 0:
                faults.append("late" if lane == "TX" else "setup")
            if early < 0:
                faults.append("early" if lane == "TX" else "hold")
            if lane != "TX":
                if spread > LANE_SPREAD_NS:
                    faults.append(f"spread {spread:.3f} ns")
                if insertion > LANE_INSERTION_NS:
                    faults.append(f"insertion {insertion:.3f} ns")
            misses += [f"{lane} {corner} {fault}" for fault in faults]
            cells = [names[lane], corner] + [f"{value:.3f}" for value in
                                             (late, early, spread, rise_to_fall, insertion)]
            cells.append("fail: " + ", ".join(faults) if faults else "pass")
            (transmit_rows if lane == "TX" else receive_rows).append(cells)
    receive_rows.sort(key=lambda cells: (cells[0], cells[1] != "slow"))
    transmit_rows.sort(key=lambda cells: cells[1] != "slow")

    text = [f".. Generated by {command} from {run} with tools/lane_table.tcl. Do not edit.", ""]
    text.append(rst(f"Lane timing at the pins (ns), {run}", receive_header, receive_rows,
                    transmit_header, transmit_rows))
    text += ["", LANE_NOTE]
    if any(session[0][3] == "estimate" for session in sessions):
        text += ["", ESTIMATE_NOTE]
    for fault in sorted(faults_planted):
        text += ["", textwrap.fill(f"A planted fault was active in this run ({fault}), so the table does not "
                                   "describe the chip.", 100)]
    table = "\n".join(text) + "\n"
    print(table)
    for path in rst_paths:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(table)
        print(f"table written to {path}")
    return misses


def rst(title, header, rows, second_header, second_rows):
    """A simple table with a second heading row ahead of the second group of rows."""
    everything = [header] + rows + [second_header] + second_rows
    widths = [max(len(str(row[index])) for row in everything) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    divider = "  ".join("-" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    body = [rule, line(header), rule] + [line(row) for row in rows]
    body += [divider, line(second_header), divider] + [line(row) for row in second_rows] + [rule]
    return "\n".join([f".. table:: {title}", ""] + ["   " + text for text in body])


def ir_drops(path):
    """Drop of each supply net, in percent of the supply, from a sign-off report."""
    path = Path(path)
    if not path.is_file():
        raise CannotJudge(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotJudge(f"{path} is not JSON: {error}")
    result = report.get("checks", {}).get("ir")
    if result is None:
        raise CannotJudge(f"{path} has no ir result")
    if result.get("status") not in ("pass", "fail", "open"):
        raise CannotJudge(f"ir in {path} is {result.get('status')}: {'; '.join(result.get('notes', []))}")
    drops = {}
    for item in result.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            raise CannotJudge(f"unreadable drop {item.get('text')!r} in {path}")
        drops[name[len("drop/"):]] = number(match.group(1))
    if not drops:
        raise CannotJudge(f"{path} gives no drop for any supply net")
    return drops


def ir_split(args):
    partition = ir_drops(args.partition_ir)
    chip = ir_drops(args.chip_ir)
    if args.fault == "ir-split":
        print("planted fault: 1.5 points added to every partition drop")
        partition = {net: value + 1.5 for net, value in partition.items()}
    header = ["net", "partition (%)", "chip (%)", "together (%)"]
    rows, misses = [], []
    for net in sorted(set(partition) | set(chip)):
        inside, outside = partition.get(net), chip.get(net)
        if inside is not None and inside > PARTITION_IR_PCT:
            misses.append(f"partition {net} {inside:.3f}%")
        if outside is not None and outside > CHIP_IR_PCT:
            misses.append(f"chip {net} {outside:.3f}%")
        if inside is not None and outside is None:
            misses.append(f"partition net {net} has no drop at the chip")
        together = None if inside is None or outside is None else inside + outside
        if together is not None and together > TOTAL_IR_PCT:
            misses.append(f"{net} together {together:.3f}%")
        rows.append([net, "" if inside is None else f"{inside:.3f}", "" if outside is None else f"{outside:.3f}",
                     "" if together is None else f"{together:.3f}"])
    print_table(header, rows)
    print(f"\nlimits: partition {PARTITION_IR_PCT}%, chip {CHIP_IR_PCT}%, together {TOTAL_IR_PCT}% of the supply")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["flat-timing", "clock-tree", "lane-table", "ir-split"])
    parser.add_argument("records", nargs="*")
    parser.add_argument("--rst", action="append", default=[])
    parser.add_argument("--run")
    parser.add_argument("--command")
    parser.add_argument("--partition-ir")
    parser.add_argument("--chip-ir")
    parser.add_argument("--fault", default="")
    parser.add_argument("--log")
    args = parser.parse_intermixed_args()
    name = f"check-{args.check}"
    if args.log:
        Path(args.log).parent.mkdir(parents=True, exist_ok=True)
        sys.stdout = Both(sys.__stdout__, open(args.log, "w"))

    try:
        if args.check == "ir-split":
            notes = []
            misses = ir_split(args)
        else:
            sessions = read_sessions(args.records)
            require(sessions, ["func", "shift"] if args.check == "flat-timing" else ["func"])
            notes = notes_of(sessions)
            table = {"flat-timing": flat_timing, "clock-tree": clock_tree}.get(args.check)
            if table:
                misses = table(sessions)
            elif not args.run or not args.command:
                raise CannotJudge("the lane table needs --run and --command for its first line")
            else:
                misses = lane_table(sessions, args.rst, args.run, args.command)
    except CannotJudge as error:
        print(f"{name}: FAIL ({error})")
        return 1
    for note in notes:
        print(f"note: {note}")
    print()
    if misses:
        shown = ", ".join(misses[:6]) + (f" and {len(misses) - 6} more" if len(misses) > 6 else "")
        print(f"{name}: FAIL ({shown})")
        return 1
    print(f"{name}: PASS")
    return 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    sys.exit(status)
