#!/usr/bin/env python3
"""Force and release lines for the counter flops of a netlist, for the counter limit testbench."""

import argparse
import pathlib
import re
import sys

COUNTERS = ["cw_count", "corr_bits", "parity_fail", "drop_count", "staged_count"]
WIDTH = 32

# A flop keeps the register's name, with a suffix from synthesis: \u_counters.cw_count_q[5]$_DFFE_PP_
INSTANCE = re.compile(r"^\s*\w+\s+\\(u_counters\.(" + "|".join(COUNTERS) + r")_q\[(\d+)\]\S*)\s*\(", re.MULTILINE)


def find_flops(text):
    flops = {}
    for match in INSTANCE.finditer(text):
        key = (COUNTERS.index(match.group(2)), int(match.group(3)))
        if key in flops:
            sys.exit(f"counter_flops: {flops[key]} and {match.group(1)} both hold one bit")
        flops[key] = match.group(1)
    missing = [f"{COUNTERS[counter]}_q[{bit}]" for counter in range(len(COUNTERS)) for bit in range(WIDTH)
               if (counter, bit) not in flops]
    if missing:
        sys.exit(f"counter_flops: no flop for {len(missing)} counter bits, first {missing[0]}")
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"counter_flops: {args.netlist} is missing")
    flops = find_flops(args.netlist.read_text())

    # The bench's load_mask and load_value select and give the value of each counter
    force = []
    release = []
    for (counter, bit), name in sorted(flops.items()):
        force.append(f"    if (load_mask[{counter}]) force dut.\\{name} .D = load_value[{counter}][{bit}];")
        release.append(f"    release dut.\\{name} .D;")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "counter_force.svh").write_text("\n".join(force) + "\n")
    (args.out / "counter_release.svh").write_text("\n".join(release) + "\n")
    print(f"counter_flops: {len(flops)} flops in {args.netlist}")


if __name__ == "__main__":
    main()
