#!/usr/bin/env python3
"""Proofs behind the false path from the slice's rst_n to its gated handshake outputs."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SLICE_SBY = Path(__file__).resolve().parent / "slice.sby"

GATED = ["res0_valid", "res1_valid", "p0_credit", "p1_credit",
         "p0_flush_ack", "p1_flush_ack", "p0_parity_error", "p1_parity_error"]
RESULT_VALID = re.compile(r"res[0-7]_valid$")
MACRO_MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeregfile_128x64.v", "tb/models/fakeregfile_64x64.v"]
ICG_STUB = "module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n"
TIMEOUT = 120
TOOLS = ["sby", "yosys", "yosys-smtbmc", "yosys-abc", "z3"]

# Broken copies that the checks must reject, and the assertions that may fail on each
MUTANTS = [
    ("slice_gate", "slice", "rtl/slc_slice.sv",
     "  assign p1_flush_ack = pipe_flush_ack[1] & rst_n;\n",
     "  assign p1_flush_ack = pipe_flush_ack[1];\n",
     {"gate_p1_flush_ack"}),
    ("slice_reset", "slice", "rtl/slc_pipe_result_fifo.sv",
     "      res_valid <= 1'b0;\n",
     "",
     {"clear_res_valid_0", "clear_res_valid_1", "rise_res0_valid", "rise_res1_valid"}),
    ("top_reset", "top", "rtl/slc_top.sv",
     "      flush_ack <= '0;\n",
     "",
     {"receivers_clear"}),
]


class CheckError(Exception):
    pass


def run(command, log):
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
        try:
            code = process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} ran over {TIMEOUT} s, see {log}")
    return code, time.monotonic() - start


def sby(sby_file, task, workdir, log):
    code, seconds = run(["sby", "-f", "-d", str(workdir), str(sby_file)] + ([task] if task else []), log)
    text = Path(log).read_text()
    if code == 0 and "DONE (PASS" in text:
        status = "PASS"
    elif "DONE (FAIL" in text:
        status = "FAIL"
    else:
        status = "ERROR"
    failed = sorted(set(re.findall(r"failed assertion \S+?\.(\w+) at", text)))
    return status, seconds, failed, text


def design_files(design):
    files = json.loads((ROOT / design).read_text())["files"]
    for name in files + MACRO_MODELS:
        if not (ROOT / name).is_file():
            raise CheckError(f"missing source {name}")
    return files


def mutate(source, old, new, out_dir):
    text = (ROOT / source).read_text()
    if text.count(old) != 1:
        raise CheckError(f"the line to break is not found exactly once in {source}: {old.strip()}")
    target = out_dir / Path(source).name
    target.write_text(text.replace(old, new))
    return target


# slice

def check_slice_sources():
    listed = set(re.findall(r"^rtl/\S+\.sv$", SLICE_SBY.read_text(), re.M))
    missing = set(design_files("designs/slc_slice.json")) - listed
    if missing:
        raise CheckError(f"{SLICE_SBY.name} does not read {', '.join(sorted(missing))}")


def slice_sby_copy(source, copy, out_dir):
    text = SLICE_SBY.read_text()
    line = f"\n{source}\n"
    if text.count(line) != 1:
        raise CheckError(f"{source} is not listed once in {SLICE_SBY.name}")
    target = out_dir / "slice.sby"
    target.write_text(text.replace(line, f"\n{copy}\n"))
    return target


# top

def read_top(sources, out_dir):
    (out_dir / "icg_cell.v").write_text(ICG_STUB)
    script = (f"read_verilog -lib {out_dir / 'icg_cell.v'} {' '.join(MACRO_MODELS)}; "
              f"read_slang --top slc_top --blackboxed-module slc_slice {' '.join(sources)}; "
              "hierarchy -top slc_top; proc; flatten; opt_clean; opt_dff -nodffe; opt_clean; "
              f"write_json {out_dir / 'top.json'}")
    code, seconds = run(["yosys", "-q", "-p", script], out_dir / "yosys.log")
    if code != 0:
        raise CheckError(f"yosys failed on slc_top, see {out_dir / 'yosys.log'}")
    return json.loads((out_dir / "top.json").read_text())["modules"]["slc_top"], seconds


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                best = names.get(bit)
                if best is None or (len(name), name) < (len(best[0]), best[0]):
                    names[bit] = (name, position, len(net["bits"]))
    return names


def reset_value(cell):
    width = len(cell["connections"]["Q"])
    value = cell["parameters"].get("SRST_VALUE", "")
    if not value or set(value) - {"0", "1"}:
        return None
    return [int(b) for b in reversed(value.rjust(width, "0")[-width:])]


def is_reset_by(cell, reset_bit):
    return (cell["type"] == "$sdff" and cell["connections"]["SRST"] == [reset_bit]
            and int(cell["parameters"]["SRST_POLARITY"], 2) == 0 and reset_value(cell) is not None)


def analyse_top(module):
    cells = module["cells"]
    loads = {}
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            output = cell["port_directions"].get(port) == "output"
            for position, bit in enumerate(bits):
                if isinstance(bit, int):
                    if output:
                        drivers[bit] = (name, port, position)
                    else:
                        loads.setdefault(bit, []).append((name, port))
    out_ports = {}
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                out_ports.setdefault(bit, []).append(name)

    slices = sorted(n for n, c in cells.items() if c["type"] == "slc_slice")
    if len(slices) != 4:
        raise CheckError(f"expected four slc_slice instances, found {len(slices)}")
    resets = {tuple(cells[s]["connections"]["rst_n"]) for s in slices}
    if len(resets) != 1:
        raise CheckError("the slices do not share one rst_n net")
    reset_bit = resets.pop()[0]
    clock_bits = module["ports"]["clk"]["bits"]
    problems = []

    # Everything the gated outputs reach through logic: registers, black boxes, ports
    receivers = {}
    ports = set()
    for slice_name in slices:
        for output in GATED:
            start = cells[slice_name]["connections"][output][0]
            seen = {start}
            queue = [start]
            while queue:
                bit = queue.pop()
                for port_name in out_ports.get(bit, []):
                    ports.add((port_name, f"{slice_name}.{output}"))
                for cell_name, pin in loads.get(bit, []):
                    cell = cells[cell_name]
                    kind = cell["type"]
                    if "ff" in kind or "latch" in kind or kind.startswith("$mem") or not kind.startswith("$"):
                        receivers.setdefault(cell_name, set()).add((f"{slice_name}.{output}", pin))
                        continue
                    for port, bits in cell["connections"].items():
                        if cell["port_directions"].get(port) == "output":
                            for next_bit in bits:
                                if isinstance(next_bit, int) and next_bit not in seen:
                                    seen.add(next_bit)
                                    queue.append(next_bit)

    names = bit_names(module)
    rows = []
    for cell_name, reached in sorted(receivers.items()):
        cell = cells[cell_name]
        q_bits = cell["connections"].get("Q", [])
        label = names[q_bits[0]][0] if q_bits and q_bits[0] in names else cell_name
        pins = sorted({pin for _, pin in reached})
        if not is_reset_by(cell, reset_bit):
            problems.append(f"{label} ({cell['type']}) is not a register that the slices' rst_n resets synchronously")
        elif pins != ["D"]:
            problems.append(f"{label} takes a gated output on pin {', '.join(pins)}")
        elif cell["connections"]["CLK"] != clock_bits:
            problems.append(f"{label} is not clocked by clk")
        rows.append({"label": label, "type": cell["type"], "q": q_bits,
                     "values": reset_value(cell) or [0] * len(q_bits),
                     "sources": sorted({source for source, _ in reached})})
    if not rows:
        raise CheckError("no register samples the gated outputs, so the search itself is broken")

    for port_name, source in sorted(ports):
        if not (RESULT_VALID.match(port_name) and RESULT_VALID.search(source)):
            problems.append(f"{source} reaches the output port {port_name}")

    # Slice clocks open during reset, so that every slice sees it
    gates = []
    for slice_name in slices:
        gate_name, gate_pin, _ = drivers.get(cells[slice_name]["connections"]["clk"][0], (None, None, None))
        gate = cells.get(gate_name)
        if gate is None or gate["type"] != "ICGx1_ASAP7_75t_R" or gate_pin != "GCLK":
            problems.append(f"{slice_name}.clk is not driven by a clock gate")
            continue
        if gate["connections"]["CLK"] != clock_bits:
            problems.append(f"{gate_name} is not fed by clk")
        enable = gate["connections"]["ENA"][0]
        flop_name, _, position = drivers.get(enable, (None, None, None))
        flop = cells.get(flop_name)
        if flop is None or not is_reset_by(flop, reset_bit) or reset_value(flop)[position] != 1:
            problems.append(f"the enable of {gate_name} is not a register that the slices' rst_n sets")
        gates.append({"slice": slice_name, "gate": gate_name, "bit": enable})

    return {"reset_bit": reset_bit, "receivers": rows, "ports": sorted(ports), "gates": gates,
            "problems": problems, "names": names}


def write_top_check(analysis, out_dir):
    names = analysis["names"]
    signals = {}

    def expect(bit, value, group):
        if bit not in names:
            raise CheckError(f"bit {bit} has no name to check it by")
        name, position, width = names[bit]
        entry = signals.setdefault(name, {"width": width, "mask": 0, "value": 0, "groups": set()})
        entry["mask"] |= 1 << position
        entry["value"] |= value << position
        entry["groups"].add(group)

    for row in analysis["receivers"]:
        for bit, value in zip(row["q"], row["values"]):
            expect(bit, value, "receivers_clear")
    for gate in analysis["gates"]:
        expect(gate["bit"], 1, "gates_open")
    if analysis["reset_bit"] not in names:
        raise CheckError("the slices' rst_n net has no name")

    ports = ["  input logic clk", "  input logic reset_n"]
    connections = ["  .clk(clk)", f"  .reset_n({names[analysis['reset_bit']][0]})"]
    terms = {"receivers_clear": [], "gates_open": []}
    for index, (name, entry) in enumerate(sorted(signals.items())):
        width = entry["width"]
        ports.append(f"  input logic [{width - 1}:0] signal_{index}")
        connections.append(f"  .signal_{index}({name})")
        for group in sorted(entry["groups"]):
            terms[group].append(f"        // {name}\n"
                                f"        ((signal_{index} & {width}'h{entry['mask']:x}) == {width}'h{entry['value']:x})")

    lines = ["// Generated by formal/reset_gate/reset_gate.py", "module slc_top_reset_gate_check (",
             ",\n".join(ports), ");", "", "  logic reset_seen = 1'b0;", "",
             "  always_ff @(posedge clk) begin", "    reset_seen <= !reset_n;", "  end", "",
             "  always_comb begin", "    if (reset_seen) begin"]
    for group, body in terms.items():
        if body:
            lines += [f"      {group}: assert (", " &&\n".join(body), "      );"]
    lines += ["    end", "  end", "", "endmodule", "",
              "bind slc_top slc_top_reset_gate_check u_reset_gate_check (", ",\n".join(connections), ");", ""]
    path = out_dir / "slc_top_reset_gate_check.sv"
    path.write_text("\n".join(lines))
    return path


def write_top_sby(sources, check, out_dir):
    listed = MACRO_MODELS + sources + [str(check)]
    text = f"""# Generated by formal/reset_gate/reset_gate.py
[options]
mode prove
depth 2

[engines]
smtbmc z3

[script]
read_verilog -lib icg_cell.v {' '.join(Path(m).name for m in MACRO_MODELS)}
read_slang --top slc_top --blackboxed-module slc_slice {' '.join(Path(s).name for s in sources)} {check.name}
prep -top slc_top
cutpoint t:$*dff* w:clk %co1:+[CLK] %d
cutpoint -blackbox

[file icg_cell.v]
{ICG_STUB}
[files]
""" + "\n".join(listed) + "\n"
    path = out_dir / "top.sby"
    path.write_text(text)
    return path


def top_check(out_dir, slc_top_copy=None):
    sources = [str(slc_top_copy) if slc_top_copy and f == "rtl/slc_top.sv" else f for f in design_files("design.json")]
    module, seconds = read_top(sources, out_dir)
    analysis = analyse_top(module)
    analysis["seconds"] = seconds
    check = write_top_check(analysis, out_dir)
    status, seconds, failed, _ = sby(write_top_sby(sources, check, out_dir), None, out_dir / "sby", out_dir / "sby.log")
    return analysis, status, seconds, failed


def print_analysis(analysis):
    print("Registers of slc_top that sample the gated outputs:")
    print(f"  {'register':20} {'type':7} {'reset':10} sampled outputs")
    for row in analysis["receivers"]:
        value = "".join(map(str, reversed(row["values"])))
        print(f"  {row['label']:20} {row['type']:7} {value:10} {', '.join(row['sources'])}")
    print("Output ports of slc_top that they drive:")
    print("  " + ", ".join(f"{port} ({source})" for port, source in analysis["ports"]))
    print("Slice clock gates:")
    print("  " + ", ".join(f"{gate['slice']} by {gate['gate']}" for gate in analysis["gates"]))
    for problem in analysis["problems"]:
        print(f"  problem: {problem}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/reset_gate", help="work folder below the project, emptied first")
    args = parser.parse_args()

    out = ROOT / args.out
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    results = []
    failures = []
    started = time.monotonic()

    try:
        missing = [tool for tool in TOOLS if shutil.which(tool) is None]
        if missing:
            raise CheckError(f"not on PATH: {', '.join(missing)}")
        check_slice_sources()

        # slice, with both engines
        for task in ("prove", "pdr"):
            status, seconds, failed, text = sby(SLICE_SBY, task, out / f"slice_{task}", out / f"slice_{task}.log")
            if status == "PASS" and task == "prove" and "successful proof by k-induction" not in text:
                status = "ERROR"
            results.append((f"slice {task}", "PASS", status, seconds, ", ".join(failed)))

        # top
        top_dir = out / "top"
        top_dir.mkdir()
        analysis, status, seconds, failed = top_check(top_dir)
        print_analysis(analysis)
        structure = "FAIL" if analysis["problems"] else "PASS"
        results.append(("top structure", "PASS", structure, analysis["seconds"], f"{len(analysis['problems'])} problems"))
        results.append(("top prove", "PASS", status, seconds, ", ".join(failed)))

        # broken copies
        for name, part, source, old, new, allowed in MUTANTS:
            mutant_dir = out / name
            mutant_dir.mkdir()
            copy = mutate(source, old, new, mutant_dir)
            if part == "slice":
                sby_file = slice_sby_copy(source, copy, mutant_dir)
                status, seconds, failed, _ = sby(sby_file, "prove", mutant_dir / "sby", mutant_dir / "sby.log")
                structure_fault = True
            else:
                mutant_analysis, status, seconds, failed = top_check(mutant_dir, copy)
                structure_fault = bool(mutant_analysis["problems"])
                for problem in mutant_analysis["problems"]:
                    print(f"{name}: {problem}")
            caught = status == "FAIL" and failed and set(failed) <= allowed and structure_fault
            results.append((f"{name} mutant", "FAIL", status if caught else f"{status}, not as expected",
                            seconds, ", ".join(failed)))
    except CheckError as error:
        failures.append(str(error))

    print()
    print(f"{'run':20} {'expected':9} {'result':24} {'seconds':>8}  failed assertions")
    for run_name, wanted, got, seconds, detail in results:
        print(f"{run_name:20} {wanted:9} {got:24} {seconds:8.1f}  {detail}")
        if got != wanted:
            failures.append(f"{run_name}: expected {wanted}, got {got}")
    print(f"total {time.monotonic() - started:.1f} s")
    for failure in failures:
        print(f"reset gate: {failure}")
    print("RESET GATE FAIL" if failures else "RESET GATE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
