#!/usr/bin/env python3
"""Cell models and a fault-select copy of the final netlist for Verilator."""

import argparse
import glob
import os
import re
import sys

# behavioral versions of the kit's table primitives
# Verilator has two states only, so the X rows of the tables and the
# notifier and clock-check inputs have no effect and are left out. The
# asynchronous set and reset also act through the output, because a reset
# held from time zero has no edge to start its block.
PRIMITIVES = {
    "altos_dff": """module altos_dff (q, v, clk, d, xcr);
    output reg q;
    input v, clk, d, xcr;
    always @(posedge clk) q <= d;
endmodule
""",
    "altos_dff_err": """module altos_dff_err (q, clk, d);
    output q;
    input clk, d;
    assign q = 1'b0;
endmodule
""",
    "altos_dff_sr_0": """module altos_dff_sr_0 (q, v, clk, d, s, r, xcr);
    output q;
    input v, clk, d, s, r, xcr;
    reg state;
    always @(posedge clk or posedge s or posedge r)
        if (r)
            state <= 1'b0;
        else if (s)
            state <= 1'b1;
        else
            state <= d;
    assign q = r ? 1'b0 : s ? 1'b1 : state;
endmodule
""",
    "altos_dff_sr_1": """module altos_dff_sr_1 (q, v, clk, d, s, r, xcr);
    output q;
    input v, clk, d, s, r, xcr;
    reg state;
    always @(posedge clk or posedge s or posedge r)
        if (s)
            state <= 1'b1;
        else if (r)
            state <= 1'b0;
        else
            state <= d;
    assign q = s ? 1'b1 : r ? 1'b0 : state;
endmodule
""",
    "altos_dff_sr_err": """module altos_dff_sr_err (q, clk, d, s, r);
    output q;
    input clk, d, s, r;
    assign q = 1'b0;
endmodule
""",
    "altos_latch": """module altos_latch (q, v, clk, d);
    output reg q;
    input v, clk, d;
    always_latch
        if (clk)
            q = d;
endmodule
""",
}

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")


def fail(message):
    print(f"pattern netlist: FAIL, {message}")
    sys.exit(1)


def statements(text):
    """Split a module body at semicolons outside escaped identifiers."""
    start = 0
    index = 0
    length = len(text)
    while index < length:
        character = text[index]
        if character == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if character == ";":
            yield start, index
            start = index + 1
        index += 1


def platform_cells(folder):
    sources = {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v"))):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module (\S+) \(.*?^endmodule\n", text, re.M | re.S):
            sources[match.group(1)] = match.group(0)
    if not sources:
        fail(f"no cell models under {folder}")
    return sources


def cell_model(block, master):
    name = re.match(r"module (\S+) ", block).group(1)
    block = block.replace(f"module {name} ", f"module {master} ", 1)

    # timing section and its checks
    block = re.sub(r"\n\s*// Timing\n.*?endspecify\n", "\n", block, flags=re.S)
    if "specify" in block:
        fail(f"{master}: timing section not recognized")

    # the checks drove the delayed copies of the inputs
    wires = []
    for line in re.findall(r"^\s*wire (.*);", block, re.M):
        wires += [word.strip() for word in line.split(",")]
    assigns = "".join(
        f"\tassign {wire} = {wire[len('delayed_'):]};\n"
        for wire in wires
        if wire.startswith("delayed_") and not wire.endswith("__bar")
    )
    block = block.replace("\nendmodule\n", "\n" + assigns + "endmodule\n")

    # primitives become modules, which need instance names
    used = set(re.findall(r"^\s*(altos_\w+)\s*\(", block, re.M))
    for primitive in used:
        if primitive not in PRIMITIVES:
            fail(f"{master} uses {primitive}, which has no behavioral model")
    counter = iter(range(1000))
    block = re.sub(
        r"^(\s*)(altos_\w+)\s*\(",
        lambda match: f"{match.group(1)}{match.group(2)} {match.group(2)}_{next(counter)} (",
        block,
        flags=re.M,
    )

    directions = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+(.*?);", block, re.M):
        for pin in names.split(","):
            directions[pin.strip()] = direction
    return block, used, directions


def read_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if (words[0] != "fault" or len(words) != 7 or words[4] not in ("0", "1")
                    or words[5] not in ("DT", "DC", "UT", "UB", "UR", "AU", "ND")):
                fail(f"{path} line {number} is not a fault line: {line.strip()}")
            faults.append(
                {
                    "id": words[1],
                    "instance": words[2],
                    "pin": words[3],
                    "value": words[4],
                    "class": words[5],
                    "pattern": words[6],
                }
            )
    if not faults:
        fail(f"no fault in {path}")
    return faults


def verilog_name(view_name):
    """Instance name of the scan view or fault file as written in the netlist."""
    name = view_name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name


def port_include(text, fault_select):
    """Testbench declarations that tie each port bit to a named bit of a vector."""
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(.*?);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if name == "fault_select":
                continue
            if width:
                high, low = (int(number) for number in width[1:-1].split(":"))
                step = 1 if high >= low else -1
                bits = [f"{name}[{low + step * k}]" for k in range(abs(high - low) + 1)]
            else:
                bits = [name]
            ports.append((direction, name, bits))
    count = {"input": 0, "output": 0}
    names = {"input": [], "output": []}
    connections = []
    for direction, name, bits in ports:
        vector = "inputs" if direction == "input" else "outputs"
        first = count[direction]
        count[direction] += len(bits)
        names[direction] += bits
        connections.append(f"        .{name}({vector}[{first + len(bits) - 1}:{first}])")
    if fault_select:
        connections.append("        .fault_select(fault_select)")
    lines = [
        f"localparam int INPUT_BITS = {count['input']};",
        f"localparam int OUTPUT_BITS = {count['output']};",
        "logic [INPUT_BITS-1:0] inputs;",
        "wire [OUTPUT_BITS-1:0] outputs;",
        "logic [31:0] fault_select;",
        "string input_names [INPUT_BITS];",
        "string output_names [OUTPUT_BITS];",
        "initial begin",
    ]
    lines += [f'    input_names[{k}] = "{bit}";' for k, bit in enumerate(names["input"])]
    lines += [f'    output_names[{k}] = "{bit}";' for k, bit in enumerate(names["output"])]
    lines += ["end", "bonobo_idx dut (", ",\n".join(connections), ");", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="platform folder verilog/stdcell")
    parser.add_argument("--models", required=True, help="cell models to write")
    parser.add_argument("--ports", help="testbench port declarations for the netlist")
    parser.add_argument("--faults", help="fault sample file")
    parser.add_argument("--macros", nargs="*", default=[], help="macro models, for their pin directions")
    parser.add_argument("--fault-ports", help="testbench port declarations for the netlist copy")
    parser.add_argument("--fault-netlist", help="netlist copy with the fault selects")
    parser.add_argument("--fault-list", help="fault list for the testbench")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    header = re.search(r"^module bonobo_idx \((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"no module bonobo_idx in {arguments.netlist}")
    body_start = header.end()
    body_end = text.rfind("endmodule")

    # instances and their connections
    instances = {}
    for start, end in statements(text[body_start:body_end]):
        statement = text[body_start + start : body_start + end]
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        instances[match.group(2)] = (match.group(1), body_start + start, body_start + end)

    # cell models
    sources = platform_cells(arguments.cells)
    masters = sorted({master for master, _, _ in instances.values()})
    models = []
    primitives = set()
    pin_directions = {}
    for master in masters:
        if master.startswith(("fakeram", "fakeregfile")):
            continue
        base = FLAVOR.sub("_ASAP7_75t_R", master)
        if base not in sources:
            fail(f"no simulation model of {master}")
        block, used, directions = cell_model(sources[base], master)
        models.append(block)
        primitives |= used
        pin_directions[master] = directions
    with open(arguments.models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for primitive in sorted(primitives):
            handle.write(PRIMITIVES[primitive] + "\n")
        for block in models:
            handle.write(block + "\n")
    print(f"pattern netlist: {len(instances)} instances, {len(models)} cell models")
    declarations = text[body_start:body_end]
    if arguments.ports:
        with open(arguments.ports, "w") as handle:
            handle.write(port_include(declarations, False))

    if not arguments.faults:
        return

    # fault selects
    # A macro pin is one bit of a bus, written pin[bit], whose connection is a
    # concatenation from the top bit down.
    for path in arguments.macros:
        with open(path) as handle:
            model = handle.read()
        name = re.search(r"^module (\w+)", model, re.M).group(1)
        pin_directions[name] = {
            pin: direction
            for direction, pin in re.findall(r"^\s*(input|output)\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*;",
                                             model, re.M)
        }
    faults = read_faults(arguments.faults)
    by_pin = {}
    for index, fault in enumerate(faults):
        fault["index"] = index
        name = verilog_name(fault["instance"])
        if name not in instances:
            fail(f"fault {fault['id']}: no instance {fault['instance']} in the netlist")
        master = instances[name][0]
        pin_bit = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", fault["pin"])
        if not pin_bit:
            fail(f"fault {fault['id']}: pin {fault['pin']} not understood")
        fault["port"] = pin_bit.group(1)
        fault["bit"] = None if pin_bit.group(2) is None else int(pin_bit.group(2))
        if pin_directions.get(master, {}).get(fault["port"]) is None:
            fail(f"fault {fault['id']}: {master} has no pin {fault['port']}")
        by_pin.setdefault((name, fault["port"], fault["bit"]), []).append(fault)

    edits = []
    stems = []
    for (name, port, bit), pin_faults in sorted(by_pin.items(), key=lambda item: instances[item[0][0]][1]):
        master, start, end = instances[name]
        first = pin_faults[0]
        statement = text[start:end]
        match = re.search(r"\." + port + r"\s*\(([^()]*)\)", statement)
        if not match or not match.group(1).strip():
            fail(f"fault {first['id']}: pin {port} of {name} is not connected")
        connection = match.group(1)
        if bit is None:
            span = (match.start(1), match.end(1))
        else:
            concatenation = re.fullmatch(r"\s*\{(.*)\}\s*", connection, re.S)
            if not concatenation:
                fail(f"fault {first['id']}: pin {port} of {name} is not a bus")
            elements = list(re.finditer(r"[^,]+", concatenation.group(1)))
            if bit >= len(elements):
                fail(f"fault {first['id']}: pin {port} of {name} has {len(elements)} bits")
            element = elements[len(elements) - 1 - bit]
            offset = match.start(1) + concatenation.start(1)
            span = (offset + element.start(), offset + element.end())
        net = statement[span[0] : span[1]].strip()
        if pin_directions[master][port] == "input":
            value = net + " "
            for fault in reversed(pin_faults):
                value = f"fault_select == {fault['index']} ? 1'b{fault['value']} : {value}"
            replacement = f"({value})"
        else:
            if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?", net):
                fail(f"fault {first['id']}: output pin {port} of {name} drives {net}, which is not a net")
            stem = f"fault_stem_{first['index']}"
            value = stem
            for fault in reversed(pin_faults):
                value = f"fault_select == {fault['index']} ? 1'b{fault['value']} : {value}"
            stems.append(f" wire {stem};\n assign {net} = {value};\n")
            replacement = stem
        edits.append((start + span[0], start + span[1], replacement))

    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:body_end])
    pieces.append("".join(stems))
    pieces.append(text[body_end:])
    edited = "".join(pieces)
    edited = edited.replace(
        "module bonobo_idx (",
        "module bonobo_idx (fault_select,\n    ",
        1,
    )
    first_port = edited.find("\n input ")
    edited = edited[:first_port] + "\n input [31:0] fault_select;" + edited[first_port:]
    with open(arguments.fault_netlist, "w") as handle:
        handle.write(edited)

    with open(arguments.fault_ports, "w") as handle:
        handle.write(port_include(declarations, True))

    # pattern 0 of the STIL file is the chain test and pattern k + 1 is ATPG pattern k
    with open(arguments.fault_list, "w") as handle:
        for fault in faults:
            if fault["pattern"] == "chain":
                pattern = 0
            elif fault["pattern"] == "-":
                pattern = -1
            elif fault["pattern"].isdigit():
                pattern = int(fault["pattern"]) + 1
            else:
                fail(f"fault {fault['id']}: pattern {fault['pattern']} is not a number, 'chain' or '-'")
            handle.write(
                f"{fault['index']} {fault['id']} {fault['class']} {pattern} "
                f"{fault['instance']} {fault['pin']} {fault['value']} {fault['pattern']}\n"
            )
    print(f"pattern netlist: {len(faults)} faults on {len(by_pin)} pins")


if __name__ == "__main__":
    main()
