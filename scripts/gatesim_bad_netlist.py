#!/usr/bin/env python3
# Bad netlist copies for the gate-level self-tests

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim_netlist as netlist  # noqa: E402


def reconnect(text, instance, pin, connection):
    """Return the netlist text with one pin of one instance on another connection."""
    start = re.search(rf"^\s*{re.escape(instance.cell)}\s+{re.escape(instance.text_name)}\s*\(", text, flags=re.M)
    if start is None:
        sys.exit(f"bad netlist: instance {instance.name} not found in the text")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(rf"\.{pin}\((?:[^()]*)\)", lambda match: f".{pin}({connection})", statement)
    if count != 1:
        sys.exit(f"bad netlist: pin {pin} of {instance.name} not found")
    return text[:start.start()] + changed + text[end:]


def pin_text(text, instance, pin):
    start = re.search(rf"^\s*{re.escape(instance.cell)}\s+{re.escape(instance.text_name)}\s*\(", text, flags=re.M)
    end = text.index(";", start.end())
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start.end():end])
    if match is None:
        sys.exit(f"bad netlist: pin {pin} of {instance.name} not connected")
    return match.group(1)


def chain_flops(module, index):
    _, chains, _, _ = netlist.trace_module(module, {}, {}, index + 1)
    chain = chains[index]
    if chain.error:
        sys.exit(f"bad netlist: chain {index} of the source is already broken: {chain.error}")
    flops = [step.instance for step in chain.steps if step.kind == "flop"]
    if len(flops) < 5:
        sys.exit(f"bad netlist: chain {index} is too short to cut")
    return flops


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one known fault.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=["scan-input", "scan-enable", "reset"], required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--flop", help="regular expression for the flop to change")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    module = netlist.Parser(text).modules().get(arguments.module)
    if module is None:
        sys.exit(f"bad netlist: no module {arguments.module} in {arguments.netlist}")

    # Skip one flop: the scan input of the middle flop moves to the output of the flop two before it
    if arguments.fault == "scan-input":
        flops = chain_flops(module, arguments.chain)
        middle = len(flops) // 2
        target = flops[middle]
        source = pin_text(text, flops[middle - 2], "Q")
        text = reconnect(text, target, "SCD", source)
        print(f"Bad input: {target.name}/SCD of chain {arguments.chain} moved to {source.strip()}")

    # Hold one flop out of shift: its scan enable is tied low
    elif arguments.fault == "scan-enable":
        flops = chain_flops(module, arguments.chain)
        target = flops[len(flops) // 2]
        if arguments.flop:
            matches = [flop for flop in flops if re.search(arguments.flop, flop.name)]
            if len(matches) != 1:
                sys.exit(f"bad netlist: {len(matches)} flops of chain {arguments.chain} match {arguments.flop}")
            target = matches[0]
        text = reconnect(text, target, "SCE", "1'b0")
        print(f"Bad input: {target.name}/SCE of chain {arguments.chain} tied to 0")

    # Leave one flop without reset
    else:
        pattern = re.compile(arguments.flop or "")
        matches = [instance for instance in module.instances
                   if "RESET_B" in instance.pins and pattern.search(instance.name)]
        if len(matches) != 1:
            sys.exit(f"bad netlist: {len(matches)} flops match {arguments.flop}, expected one")
        target = matches[0]
        text = reconnect(text, target, "RESET_B", "1'b1")
        print(f"Bad input: {target.name}/RESET_B tied to 1")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"Bad input written to {arguments.out}")


if __name__ == "__main__":
    main()
