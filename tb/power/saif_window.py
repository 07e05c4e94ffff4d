"""Usage: saif_window.py START.saif END.saif SCOPE OUTPUT_DIR PARTITION...

Both traces start at time zero, so that their difference is the activity between their ends. A
trace opened later would count every pin that is high at the opening as a toggle.

OpenSTA reads no slash in a SAIF name, so a slash in an instance name becomes a double underscore,
and the power script renames the database's instances the same way. Nets with a slash in their name
are never pins, and are left out.
"""

import itertools
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE (\S+)\)$")
IGNORED = ("//", "(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(PROGRAM_NAME", "(DIVIDER")


def fail(text):
    sys.exit(f"saif_window: {text}")


def lines_of(path):
    with open(path) as handle:
        for line in handle:
            yield line.rstrip("\n")


start_path, end_path, scope, output_dir = sys.argv[1:5]
partitions = set(sys.argv[5:])
scope_path = scope.split("/")
output = Path(output_dir)
output.mkdir(parents=True, exist_ok=True)


def targets(stack):
    """Outputs that take a line at this place in the hierarchy."""
    if stack[:len(scope_path)] != scope_path:
        return []
    below = stack[len(scope_path):]
    found = []
    if len(below) <= 1:
        found.append("top")
    if below and below[0] in partitions and len(below) <= 2:
        found.append(below[0])
    return found


timescale = None
duration = None
files = {}
counts = {}
stack = []
in_net = False
broken = 0

for number, (start_line, end_line) in enumerate(itertools.zip_longest(lines_of(start_path), lines_of(end_path)), 1):
    if start_line is None or end_line is None:
        fail(f"{start_path} and {end_path} differ in length")
    start_entry = ENTRY.match(start_line)
    end_entry = ENTRY.match(end_line)
    text = end_line.strip()

    # pin activity
    if start_entry or end_entry:
        if not (start_entry and end_entry) or start_entry.group(1) != end_entry.group(1):
            fail(f"line {number} differs: {start_line.strip()!r} against {text!r}")
        name = end_entry.group(1)
        high = int(end_entry.group(3)) - int(start_entry.group(3))
        toggles = int(end_entry.group(4)) - int(start_entry.group(4))
        if high < 0 or toggles < 0 or high > duration:
            broken += 1
        elif "/" not in name:
            for target in targets(stack):
                files[target].write(f"({name} (T0 {duration - high}) (T1 {high}) (TC {toggles}))\n")
                counts[target] += 1
        continue

    if text != start_line.strip() and not DURATION.match(text):
        fail(f"line {number} differs: {start_line.strip()!r} against {text!r}")

    # header
    if TIMESCALE.match(text):
        timescale = TIMESCALE.match(text).group(1)
    elif DURATION.match(text):
        duration = int(DURATION.match(text).group(1)) - int(DURATION.match(start_line.strip()).group(1))
        if duration <= 0 or timescale is None:
            fail(f"{end_path} does not end after {start_path}, or has no TIMESCALE")
        for name in ["top", *sorted(partitions)]:
            files[name] = open(output / f"{name}.saif", "w")
            files[name].write(f"(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n"
                              f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
            counts[name] = 0

    # hierarchy
    elif INSTANCE.match(end_line):
        stack.append(INSTANCE.match(end_line).group(1))
        for target in targets(stack):
            root = len(stack) == len(scope_path) + (target != "top")
            files[target].write(f"(INSTANCE {'top' if root else stack[-1].replace('/', '__')}\n")
    elif text == "(NET":
        in_net = True
        for target in targets(stack):
            files[target].write("(NET\n")
    elif text == ")":
        for target in targets(stack):
            files[target].write(")\n")
        if in_net:
            in_net = False
        elif stack:
            stack.pop()
    elif text and not text.startswith(IGNORED):
        fail(f"line {number} not understood: {text!r}")

if not files:
    fail("no DURATION found")
for name, handle in files.items():
    handle.write(")\n")
    handle.close()
    if counts[name] == 0:
        fail(f"no pin of {name} found under {scope}")
if broken:
    fail(f"{broken} pins count fewer toggles or less high time at the end than at the start")
print(f"window of {duration} x {timescale}: " + ", ".join(f"{name} {count} pins" for name, count in counts.items()))
