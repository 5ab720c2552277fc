#!/usr/bin/env python3
"""Copies a netlist with one scan fault put in, to see the shift test fail."""

import argparse
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_chains import ENGINE_MODULE, Netlist, Tracer  # noqa: E402


def swap_scan_inputs(text, first, second):
    def pattern(bit):
        return re.compile(rf"(?<![\w\\])scan_in\[{bit}\](?=[\s,)}}])")

    # Only connections change. The port declaration names the bus without a bit.
    marker = "scan_in_swapped_bit"
    text, moved_first = pattern(first).subn(marker, text)
    text, moved_second = pattern(second).subn(f"scan_in[{first}]", text)
    text = text.replace(marker, f"scan_in[{second}]")
    if moved_first == 0 or moved_second == 0:
        sys.exit(f"mutate_netlist: scan_in[{first}] or scan_in[{second}] is not connected")
    return text, f"swapped the loads of scan_in[{first}] and scan_in[{second}]"


def cut_link(text, path, module, chain, position):
    netlist = Netlist(path, module)
    tracer = Tracer(netlist, engine_chains={})
    tracer.on_chain = set()
    flops = tracer.trace(chain)["flops"]
    if position >= len(flops):
        sys.exit(f"mutate_netlist: chain {chain} has only {len(flops)} flops")
    name = netlist.instances[flops[position]][1]

    # Leave the flop's scan input open, so it reads as unknown from then on.
    start = re.search(rf"^\s*\S+\s+{re.escape(name)}\s+\(", text, flags=re.MULTILINE).start()
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\([^()]*\)", ".SI()", text[start:end])
    if count != 1:
        sys.exit(f"mutate_netlist: no SI connection on {name}")
    return text[:start] + statement + text[end:], f"opened SI of {name}, flop {position} of chain {chain}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default=ENGINE_MODULE)
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--swap-scan-in", nargs=2, type=int, metavar=("A", "B"),
                       help="exchange the loads of scan_in[A] and scan_in[B]")
    fault.add_argument("--cut", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                       help="open the scan input of the flop at POSITION (from 0) of CHAIN")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    if args.swap_scan_in:
        text, what = swap_scan_inputs(text, *args.swap_scan_in)
    else:
        text, what = cut_link(text, args.netlist, args.module, *args.cut)
    pathlib.Path(args.out).write_text(text)
    print(f"mutate_netlist: {args.out}: {what}")


if __name__ == "__main__":
    main()
