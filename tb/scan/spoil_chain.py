#!/usr/bin/env python3
"""Copy a netlist with one flop taken out of a scan chain, so that the chain is one flop short."""

import argparse
import pathlib
import re
import sys


def verilog_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def instance_span(text, name):
    # an escaped instance name ends with a space, followed by the port list up to ");"
    match = re.search(r"\\" + re.escape(name) + r" +\(", text)
    if not match:
        match = re.search(r"\b" + re.escape(name) + r" +\(", text)
    if not match:
        raise ValueError(f"instance {name} not found")
    end = text.index(");", match.end())
    return match.start(), end


def scan_input(text, span):
    match = re.search(r"\.SCD\(([^()]*)\)", text[span[0]:span[1]])
    if not match:
        raise ValueError(f"no SCD connection in {text[span[0]:span[0] + 80]}")
    return match, match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the netlist's level")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop to take out, counted from scan_in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = [fields[2] for fields in (line.split() for line in pathlib.Path(args.chains).read_text().splitlines())
             if fields and int(fields[0]) == args.chain]
    if not 0 < args.position < len(flops) - 1:
        sys.exit(f"position {args.position} is not inside chain {args.chain} of {len(flops)} flops")
    removed = verilog_name(flops[args.position])
    follower = verilog_name(flops[args.position + 1])

    # the follower's scan input moves from the removed flop's output to the removed flop's own scan input
    text = pathlib.Path(args.netlist).read_text()
    removed_span = instance_span(text, removed)
    _, bypass = scan_input(text, removed_span)
    follower_span = instance_span(text, follower)
    match, _ = scan_input(text, follower_span)
    start = follower_span[0] + match.start(1)
    end = follower_span[0] + match.end(1)
    pathlib.Path(args.out).write_text(text[:start] + bypass + text[end:])
    print(f"chain {args.chain}: {removed} taken out, {follower} now shifts from {bypass.strip()}")


if __name__ == "__main__":
    sys.exit(main())
