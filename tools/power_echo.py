"""Read the power and IR figures of the echo-channel power runs (make power-echo).

With --figure, print the partition's total power in mW, for the chip's configuration. Otherwise print a
table of both levels. Either way, fail unless the report holds a passing bench, power and ir check with
the figures that the table needs.
"""

import argparse
import json
import sys

CHECKS = ("bench", "power", "ir")


def fail(message):
    print(f"power-echo: FAIL ({message})")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    checks = report.get("checks", {})
    for name in CHECKS:
        status = checks.get(name, {}).get("status")
        if status != "pass":
            fail(f"{name} is {status or 'missing'} in {path}")
    figures = {}
    for name in ("power", "ir"):
        for key, entry in checks[name].get("figures", {}).items():
            figures[key] = entry.get("value")
    drops = {}
    for item in checks["ir"].get("items", []):
        if item.get("name", "").startswith("drop/"):
            text = item.get("text", "")
            try:
                drops[item["name"][5:]] = float(text.split()[0])
            except (ValueError, IndexError):
                fail(f"unparsed IR item in {path}: {text}")
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "pad_power_mw", "leakage_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"no figure {key} in {path}")
    for net in ("VDD", "VSS"):
        if net not in drops:
            fail(f"no IR drop of {net} in {path}")
    return figures, drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figure")
    parser.add_argument("--partition")
    parser.add_argument("--chip")
    parser.add_argument("--run", default="")
    parser.add_argument("--window", nargs=2, type=float)
    args = parser.parse_args()

    if args.figure:
        figures, _ = read(args.figure)
        print(f"{figures['power_mw']:.3f}")
        return
    if not (args.partition and args.chip and args.window):
        fail("give --partition, --chip and --window")
    partition, partition_drop = read(args.partition)
    chip, chip_drop = read(args.chip)
    span_ns = args.window[1] - args.window[0]
    for name, figures in (("fde_stream", partition), ("jarrah_chip", chip)):
        if abs(figures["workload_ns"] - span_ns) > 1.0:
            fail(f"{name} counted {figures['workload_ns']:.0f} ns, not the window of {span_ns:.0f} ns")
    if abs(chip["macro_power_mw"] - 4 * partition["power_mw"]) > 0.01 * partition["power_mw"]:
        fail(f"the chip counts {chip['macro_power_mw']:.2f} mW of partitions, not four times "
             f"{partition['power_mw']:.2f} mW")

    print(f"Power on the run {args.run} from {args.window[0] / 1000:.0f} to {args.window[1] / 1000:.0f} us, "
          "mode func, typical corner (estimate)")
    print(f"{'part':28}{'fde_stream (mW)':>18}{'jarrah_chip (mW)':>18}")
    rows = (("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
            ("combinational logic", "combinational_power_mw"))
    for label, key in rows:
        print(f"{label:28}{partition[key]:18.2f}{chip[key]:18.2f}")
    print(f"{'SRAMs':28}{partition['macro_power_mw']:18.2f}{'':>18}")
    print(f"{'four partitions':28}{'':>18}{chip['macro_power_mw']:18.2f}")
    print(f"{'pads':28}{partition['pad_power_mw']:18.2f}{chip['pad_power_mw']:18.2f}")
    print(f"{'total':28}{partition['power_mw']:18.2f}{chip['power_mw']:18.2f}")
    print(f"{'of which leakage':28}{partition['leakage_power_mw']:18.3f}{chip['leakage_power_mw']:18.3f}")
    print()
    print(f"{'static IR drop (%)':28}{'fde_stream':>12}{'jarrah_chip':>12}{'together':>12}")
    for net in ("VDD", "VSS"):
        together = partition_drop[net] + chip_drop[net]
        print(f"{net:28}{partition_drop[net]:12.3f}{chip_drop[net]:12.3f}{together:12.3f}")
    print("power-echo: done")


if __name__ == "__main__":
    main()
