#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

BENCH = "tb/reset/brx_reset_tb.sv"
BENCH_TOP = "brx_reset_tb"
PROBE_TOP = "brx_reset_memories"
RUN_TIMEOUT_S = 900

# twelve two-port 256x32 macros in the channels and four single-port 512x64 in the user state
MACRO_PREFIX = "RM_IHPSG13_"
MACRO_COUNT = 16
MACRO_PORTS = 28

# outputs as listed in the interface specification
CHANNELS = [f"u_channel{k}" for k in range(4)]
CONTROL_OUTPUTS = ["in_ready", "cfg_ack", "out_valid"] + [
    f"{channel}.{port}"
    for port in ("burst_ready", "soft_valid", "meas_valid", "status_free", "status_busy")
    for channel in CHANNELS
]
DATA_OUTPUTS = {"out_soft": "out_valid", "out_tag": "out_valid", "cfg_rdata": "cfg_ack"}
for channel in CHANNELS:
    for port in ("soft_data", "soft_tag+soft_last"):
        DATA_OUTPUTS[f"{channel}.{port}"] = f"{channel}.soft_valid"
    for port in ("meas_tag", "meas_timing", "meas_freq", "meas_power"):
        DATA_OUTPUTS[f"{channel}.{port}"] = f"{channel}.meas_valid"

# Icarus drops specify blocks unless -gspecify is given, and still reports each ifnone path of the
# cell models. The models run without delays, so these lines are expected.
EXPECTED_NOTICE = re.compile(r": sorry: ifnone with an edge-sensitive path is not supported\.$")

FLOP_INSTANCE = re.compile(r"^\s*sg13g2_s?df\w*_\d+\s+(\\\S+|\w+)\s*\(.*?\);", re.MULTILINE | re.DOTALL)
FLOP_DELAY_NS = 0.01

CONTROL_LINE = re.compile(r"^CONTROL (\S+)\s+samples\s+(\d+) unknown\s+(\d+) in_reset (\S) at_end (\S)")
DATA_LINE = re.compile(r"^DATA (\S+)\s+valid (\S+)\s+valid_samples\s+(\d+) unknown_valid\s+(\d+) "
                       r"idle_samples\s+(\d+) unknown_idle\s+(\d+)")
TEST_LINE = re.compile(r"^TEST scan_out samples (\d+) unknown (\d+) at_end (\S+)")
MEMORY_LINE = re.compile(r"^MEMORY (\S+) samples (\d+) unknown (\d+)")

MODULE_LINE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(")
MODULE_START = re.compile(r"^module\b", re.MULTILINE)
INSTANCE_LINE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def kit_models():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    memories = os.path.join(kit, "sg13g2_sram", "verilog")
    return [
        os.path.join(cells, "sg13g2_udp.v"),
        os.path.join(cells, "sg13g2_stdcell.v"),
        os.path.join(memories, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(memories, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
        os.path.join(memories, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
        os.path.join(memories, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    ]


def stop(text):
    print(f"RESET CHECK FAIL: {text}")
    sys.exit(1)


def need_tool(name):
    if shutil.which(name) is None:
        stop(f"{name} not found")


def netlist_instances(paths):
    modules = {}
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                match = MODULE_LINE.match(line)
                if match:
                    current = modules.setdefault(match.group(1), [])
                    continue
                match = INSTANCE_LINE.match(line)
                if match and current is not None:
                    current.append((match.group(1), match.group(2)))
    return modules


def reference(name):
    return name + " " if name.startswith("\\") else name


def macros_below(modules, module, path):
    found = []
    for cell, instance in modules.get(module, []):
        here = path + [reference(instance)]
        if cell.startswith(MACRO_PREFIX):
            found.append((cell, ".".join(here)))
        elif cell in modules:
            found += macros_below(modules, cell, here)
    return found


# Every flop output is delayed by 10 ps in a copy of each netlist. A clock tree of zero-delay buffers
# would otherwise let a flop on a late leaf take data launched on the same edge by an early one. The
# delay sits in the netlist, because delays through specify blocks slow Icarus down fourfold.
def delayed_copy(source, target):
    with open(source) as handle:
        text = handle.read()
    modules = text.split("endmodule")
    count = 0
    for index, module in enumerate(modules):
        outputs = []

        def reconnect(match):
            nonlocal count
            instance = match.group(0)
            connection = re.search(r"\.Q\(\s*([^()]*?)\s*\)", instance)
            if connection is None or not connection.group(1):
                return instance
            net = f"reset_flop_q{count}"
            count += 1
            outputs.append((net, connection.group(1)))
            return instance[:connection.start(1)] + net + instance[connection.end(1):]

        module = FLOP_INSTANCE.sub(reconnect, module)
        if outputs:
            header_end = module.index(";", MODULE_START.search(module).start()) + 1
            declarations = "".join(f"\n  wire {net};" for net, driven in outputs)
            assignments = "".join(f"  assign #{FLOP_DELAY_NS} {driven} = {net};\n" for net, driven in outputs)
            module = module[:header_end] + declarations + module[header_end:] + assignments
        modules[index] = module
    with open(target, "w") as handle:
        handle.write(f"// generated by tb/reset/reset_check.py from {source}\n`timescale 1ns/1ps\n")
        handle.write("endmodule".join(modules))
    return count


# The kit's SRAM models neither write nor read on an unknown enable, which would hide an unknown
# enable or address. A probe of every macro's pins therefore judges them beside the bench.
def write_probe(modules, path):
    macros = macros_below(modules, "brx", [BENCH_TOP, "dut"])
    if len(macros) != MACRO_COUNT:
        stop(f"{len(macros)} SRAM macros found in the netlists, expected {MACRO_COUNT}")

    ports = []
    for cell, instance in macros:
        for side in ("A", "B") if "_2P_" in cell else ("A",):
            label = instance.split(".", 2)[2].replace(" ", "").replace("\\", "")
            ports.append((f"{instance}.{side}", f"{label}.{side}"))
    lines = [
        "// generated by tb/reset/reset_check.py from the netlists under test",
        f"module {PROBE_TOP};",
        f"  localparam int PORTS = {len(ports)};",
        "  wire [PORTS-1:0][2:0] enables;",
        "  wire [PORTS-1:0][8:0] addresses;",
        "  string name [PORTS];",
        "  int samples [PORTS];",
        "  int unknown [PORTS];",
        "",
    ]
    for index, (pins, label) in enumerate(ports):
        lines.append(f"  assign enables[{index}] = {{{pins}_MEN, {pins}_WEN, {pins}_REN}};")
        lines.append(f"  assign addresses[{index}] = {pins}_ADDR;")
    lines += ["", "  initial begin"]
    for index, (pins, label) in enumerate(ports):
        lines.append(f'    name[{index}] = "{label}";')
    lines += [
        "    for (int n = 0; n < PORTS; n++) begin",
        "      samples[n] = 0;",
        "      unknown[n] = 0;",
        "    end",
        "  end",
        "",
        f"  always @(negedge {BENCH_TOP}.clk_core)",
        f"    if ({BENCH_TOP}.judging)",
        "      for (int n = 0; n < PORTS; n++) begin",
        "        logic [2:0] enable;",
        "        logic [8:0] address;",
        "        enable = enables[n];",
        "        address = addresses[n];",
        "        samples[n]++;",
        "        if ($isunknown(enable) || (enable[2] && $isunknown(address))) begin",
        "          if (unknown[n] == 0)",
        '            $display("ERROR at %0.1f ns: SRAM port %s has enables %b and address %h", $realtime, name[n],',
        "                     enable, address);",
        "          unknown[n]++;",
        "        end",
        "      end",
        "",
        "  final begin",
    ]
    # Icarus takes no loop variable as an index in a final procedure
    for index in range(len(ports)):
        lines.append(f'    $display("MEMORY %s samples %0d unknown %0d", name[{index}], samples[{index}], unknown[{index}]);')
    lines += ["  end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(macros), len(ports)


def build(args):
    need_tool("iverilog")
    missing = [path for path in kit_models() + [args.top, args.channel, BENCH] if not os.path.isfile(path)]
    if missing:
        stop("missing " + ", ".join(missing))

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    stem = os.path.splitext(args.out)[0]
    log = stem + "_build.log"
    probe = stem + "_memories.sv"
    top = stem + "_brx.v"
    channel = stem + "_eq_channel.v"
    if os.path.exists(args.out):
        os.remove(args.out)

    modules = netlist_instances([args.top, args.channel])
    if "brx" not in modules or "eq_channel" not in modules:
        stop("brx or eq_channel not defined in the netlists")
    macro_count, port_count = write_probe(modules, probe)
    flop_count = delayed_copy(args.top, top) + delayed_copy(args.channel, channel)

    # FUNCTIONAL selects the SRAM models without timing checks
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", BENCH_TOP, "-s", PROBE_TOP, "-o", args.out]
    command += kit_models() + [top, channel, BENCH, probe]
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start

    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    expected = sum(1 for line in lines if EXPECTED_NOTICE.search(line))
    other = [line for line in lines if line.strip() and not EXPECTED_NOTICE.search(line)]
    for line in other[:20]:
        print(line)
    print(f"build: {args.top} and {args.channel}, {flop_count} flop outputs delayed, {macro_count} SRAM macros with "
          f"{port_count} ports probed, {expected} expected notices, {len(other)} other lines, {seconds:.0f} s")
    if result.returncode != 0 or other or not os.path.isfile(args.out):
        stop(f"Icarus build failed (exit status {result.returncode}, {len(other)} unexpected lines, {log})")


def parse(lines):
    controls = {}
    data = {}
    scan = None
    memories = {}
    for line in lines:
        match = CONTROL_LINE.match(line)
        if match:
            name = match.group(1)
            if name in controls:
                stop(f"{name} reported twice")
            controls[name] = (int(match.group(2)), int(match.group(3)), match.group(4), match.group(5))
            continue
        match = DATA_LINE.match(line)
        if match:
            name = match.group(1)
            if name in data:
                stop(f"{name} reported twice")
            if match.group(2) != DATA_OUTPUTS.get(name):
                stop(f"{name} is qualified by {match.group(2)}, expected {DATA_OUTPUTS.get(name)}")
            data[name] = tuple(int(match.group(n)) for n in range(3, 7))
            continue
        match = TEST_LINE.match(line)
        if match:
            scan = (int(match.group(1)), int(match.group(2)), match.group(3))
            continue
        match = MEMORY_LINE.match(line)
        if match:
            memories[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return controls, data, scan, memories


def run(args):
    need_tool("vvp")
    if not os.path.isfile(args.vvp):
        stop(f"missing {args.vvp}")
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)

    command = ["vvp", "-n", args.vvp] + args.plusargs
    start = time.monotonic()
    try:
        with open(args.log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        stop(f"simulation ran past {RUN_TIMEOUT_S} s ({args.log})")
    seconds = time.monotonic() - start

    with open(args.log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    errors = [line for line in lines if line.startswith("ERROR")]
    verdicts = [line for line in lines if line.startswith("RESET CHECK ")]
    controls, data, scan, memories = parse(lines)

    unparsed = [name for name in CONTROL_OUTPUTS if name not in controls]
    unparsed += [name for name in DATA_OUTPUTS if name not in data]
    unknown_names = sorted(set(controls) - set(CONTROL_OUTPUTS)) + sorted(set(data) - set(DATA_OUTPUTS))
    if scan is None:
        unparsed.append("scan_out")

    # control outputs
    print(f"{'control output':26} {'in reset':>8} {'at end':>6} {'samples':>8} {'unknown':>8}")
    control_failures = []
    for name in CONTROL_OUTPUTS:
        if name not in controls:
            continue
        samples, unknown, in_reset, at_end = controls[name]
        print(f"{name:26} {in_reset:>8} {at_end:>6} {samples:8d} {unknown:8d}")
        if samples == 0 or unknown > 0:
            control_failures.append(name)

    # data outputs, which may be unknown only while their valid is low
    print(f"\n{'data output':26} {'valid':26} {'valid samples':>13} {'unknown':>8} {'idle samples':>12} {'unknown':>8}")
    data_failures = []
    unexercised = []
    for name in DATA_OUTPUTS:
        if name not in data:
            continue
        valid_samples, valid_unknown, idle_samples, idle_unknown = data[name]
        print(f"{name:26} {DATA_OUTPUTS[name]:26} {valid_samples:13d} {valid_unknown:8d} {idle_samples:12d} "
              f"{idle_unknown:8d}")
        if valid_unknown > 0:
            data_failures.append(name)
        if valid_samples == 0:
            unexercised.append(name)

    # SRAM enables, and the address while enabled
    memory_failures = [name for name, (samples, unknown) in memories.items() if samples == 0 or unknown > 0]
    memory_samples = sum(samples for samples, unknown in memories.values())
    print(f"\nSRAM ports: {len(memories)} of {MACRO_PORTS} reported, {memory_samples} samples, "
          f"unknown at {len(memory_failures)} ({', '.join(memory_failures) or 'none'})")

    if scan is not None:
        print(f"scan_out (test only, not judged): {scan[1]} of {scan[0]} samples unknown, at end {scan[2]}")
    if unexercised:
        print(f"data outputs never valid in this run: {len(unexercised)} ({', '.join(unexercised)})")
    for line in errors[:30]:
        print(line)

    print(f"\nsimulation {seconds:.0f} s, exit status {result.returncode}, {len(errors)} errors, "
          f"{len(control_failures)} of {len(CONTROL_OUTPUTS)} control outputs unknown, "
          f"{len(data_failures)} of {len(DATA_OUTPUTS)} data outputs unknown while valid")
    if result.returncode != 0:
        stop(f"simulator exit status {result.returncode} ({args.log})")
    if len(memories) != MACRO_PORTS:
        unparsed.append(f"{MACRO_PORTS - len(memories)} SRAM ports")
    if unparsed or unknown_names:
        stop(f"log incomplete: missing {unparsed}, unexpected {unknown_names} ({args.log})")
    if len(verdicts) != 1:
        stop(f"{len(verdicts)} verdict lines in {args.log}")
    if control_failures:
        stop("unknown control outputs: " + ", ".join(control_failures))
    if data_failures:
        stop("unknown data while valid: " + ", ".join(data_failures))
    if memory_failures:
        stop("unknown SRAM enables or addresses: " + ", ".join(memory_failures))
    if errors or verdicts[0] != "RESET CHECK PASS":
        stop(f"bench reported {len(errors)} errors ({args.log})")
    print("RESET CHECK PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    build_command = commands.add_parser("build")
    build_command.add_argument("--top", required=True)
    build_command.add_argument("--channel", required=True)
    build_command.add_argument("--out", required=True)
    run_command = commands.add_parser("run")
    run_command.add_argument("--vvp", required=True)
    run_command.add_argument("--log", required=True)
    run_command.add_argument("plusargs", nargs="*")
    args = parser.parse_args()
    if args.command == "build":
        build(args)
    else:
        run(args)


if __name__ == "__main__":
    main()
