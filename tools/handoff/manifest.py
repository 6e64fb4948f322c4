# Hand-off manifest

import argparse
import hashlib
import os
import re
import subprocess
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--database", action="append", default=[],
                    help="LEVEL=FOLDER: the folder under --source that holds a level's final database, if not LEVEL")
parser.add_argument("--run", required=True)
parser.add_argument("--rules", required=True)
parser.add_argument("--readback", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()
root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
folders = {level: level for level in arguments.levels}
for item in arguments.database:
    level, _, folder = item.partition("=")
    if level not in folders or not folder:
        parser.error(f"--database {item}: not LEVEL=FOLDER with one of the levels")
    folders[level] = folder


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", "-C", root, *words], capture_output=True, text=True, check=True).stdout.strip()


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


# Name the commit
commit = git("rev-parse", "--short", "HEAD")
changed = [line for line in git("status", "--porcelain").splitlines() if not line[3:].startswith(shown(arguments.output))]
commit_text = f"{commit} with uncommitted changes" if changed else commit

# Say where each view comes from
rules = os.path.basename(arguments.rules)
short_corner = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}


def origin(level, name):
    database = folders[level]
    if name == f"{level}.gds":
        return f"``{database}/final.gds``, copied"
    if name == f"{level}.lef":
        return f"``{level}/views/{level}.lef``, copied"
    match = re.fullmatch(rf"{level}\.(\w+)\.lib", name)
    if match:
        return f"``{level}/views/{short_corner[match.group(1)]}/{level}.lib``, copied"
    if name == f"{level}.v":
        return f"``{database}/final.odb``, write_verilog"
    if name == f"{level}.pg.v":
        return f"``{database}/final.odb``, write_verilog -include_pwr_gnd"
    if name.endswith(".spef"):
        return f"``{database}/final.odb``, extract_parasitics with {rules}"
    match = re.fullmatch(rf"{level}\.(\w+)\.sdc", name)
    if match:
        return f"``constraints/{level}.{match.group(1)}.sdc`` and ``{database}/final.odb``, tools/handoff/sdc.tcl"
    return "not a hand-off view"


# Collect the views and the databases they come from
print("manifest: summing the views")
rows = []
for level in arguments.levels:
    folder = os.path.join(arguments.folder, level)
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        rows.append((f"{level}/{name}", os.path.getsize(path), sha256(path), origin(level, name)))
databases = []
for level in arguments.levels:
    path = os.path.join(arguments.source, folders[level], "final.odb")
    databases.append((f"{folders[level]}/final.odb", os.path.getsize(path), sha256(path)))
with open(arguments.readback) as log:
    readback = [line.strip() for line in log if line.startswith("readback:")]
verdict = readback[-1].removeprefix("readback: ") if readback else "no read-back result"

# Write the table
lines = [
    f".. Written by tools/handoff/manifest.py from {shown(arguments.folder)}; do not edit.",
    "",
    "=================",
    "Hand-off manifest",
    "=================",
    "",
    *textwrap.wrap(
        f"``make handoff`` wrote these views from {arguments.run}, at commit {commit_text}. Their sources are named "
        f"from ``{shown(arguments.source)}``. The SPEF files of a level come from one extraction with {rules}, the "
        f"platform's only rule set, with capacitance times 1.12 at the slow corner and 0.88 at the fast corner. "
        f"Every view was read back: {verdict}.",
        width=110),
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - database",
    "     - bytes",
    "     - sha256",
]
for name, size, digest in databases:
    lines += [f"   * - ``{name}``", f"     - {size:,}", f"     - ``{digest}``"]
lines += [
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - file",
    "     - bytes",
    "     - sha256",
    "     - written from",
]
for name, size, digest, source in rows:
    lines += [f"   * - ``{name}``", f"     - {size:,}", f"     - ``{digest}``", f"     - {source}"]
with open(arguments.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"manifest: {len(rows)} views listed in {shown(arguments.output)}")
