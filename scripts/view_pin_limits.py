#!/usr/bin/env python3
"""Give each data input pin of a block's timing views a max_transition limit,
the edge that the block states for its inputs, and each output pin a
max_capacitance limit, the load that it states for its outputs."""

import argparse
import re
import sys


def pin_body(lines, index):
    body = []
    depth = 1
    scan = index + 1
    while depth and scan < len(lines):
        depth += lines[scan].count("{") - lines[scan].count("}")
        body.append(lines[scan].strip())
        scan += 1
    return body


def add_limits(text, limit, output_load):
    if 'time_unit                      : "1ps";' not in text and 'time_unit : "1ps";' not in text:
        raise ValueError("time unit is not 1ps")
    if "capacitive_load_unit (1,fF);" not in text:
        raise ValueError("capacitance unit is not 1fF")
    pin_start = re.compile(r'^(\s*)pin\("([^"]+)"\) \{$')
    capacitance = re.compile(r"^capacitance : ([0-9.eE+-]+);$")
    lines = text.split("\n")
    out = []
    added = 0
    inputs = 0
    outputs = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        out.append(line)
        match = pin_start.match(line)
        direction = lines[index + 1].strip() if match and index + 1 < len(lines) else ""
        if direction == "direction : input;":
            inputs += 1
            body = pin_body(lines, index)
            if any(entry.startswith("max_transition") for entry in body):
                raise ValueError(f"pin {match.group(2)} already has a max_transition")
            out.append(lines[index + 1])
            if "clock : true;" not in body:
                out.append(f"{match.group(1)}  max_transition : {limit:g};")
                added += 1
            index += 2
            continue
        if direction == "direction : output;" and output_load is not None:
            body = pin_body(lines, index)
            if any(entry.startswith("max_capacitance") for entry in body):
                raise ValueError(f"pin {match.group(2)} already has a max_capacitance")
            own = [capacitance.match(entry) for entry in body[1:3]]
            own = [found for found in own if found]
            if not own:
                raise ValueError(f"output pin {match.group(2)} has no capacitance line")

            # The timer counts the pin's own capacitance, the wire inside the
            # block, into the load that it holds against this limit.
            out.append(lines[index + 1])
            out.append(f"{match.group(1)}  max_capacitance : {float(own[0].group(1)) + output_load:.4f};")
            outputs += 1
            index += 2
            continue
        index += 1
    if added == 0:
        raise ValueError("no data input pin found")
    if output_load is not None and outputs == 0:
        raise ValueError("no output pin found")
    return "\n".join(out), added, inputs, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, required=True, help="input transition in ps")
    parser.add_argument("--output-load", type=float, help="load outside the block on each output, in fF")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    limit = args.limit
    if limit <= 0:
        sys.exit("view_pin_limits: the limit must be positive")
    if args.output_load is not None and args.output_load <= 0:
        sys.exit("view_pin_limits: the output load must be positive")
    for path in args.libs:
        try:
            text, added, inputs, outputs = add_limits(open(path).read(), limit, args.output_load)
        except ValueError as error:
            sys.exit(f"view_pin_limits: {path}: {error}")
        header = f"/* max_transition {limit:g} on each data input pin"
        if args.output_load is not None:
            header += f", max_capacitance of {args.output_load:g} fF beyond each output pin's own"
        header += ": added by scripts/view_pin_limits.py */\n"
        with open(path, "w") as lib:
            lib.write(header + text)
        print(f"view_pin_limits: {path}: {added} of {inputs} input pins limited to {limit:g} ps")
        if args.output_load is not None:
            print(f"view_pin_limits: {path}: {outputs} output pins limited to {args.output_load:g} fF beyond their own")


if __name__ == "__main__":
    main()
