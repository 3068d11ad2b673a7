#!/usr/bin/env python3
"""Write the scan patterns of bonobo_idx as STIL (IEEE 1450-1999).

usage: stil_write.py --patterns PATTERNS --scan bonobo_idx.scan --out FILE.stil
"""

import argparse
import os
import sys

CLOCKS = ("clk", "pclk", "tck")

# ports that the scan procedure holds, with their capture values
HELD = {"scan_mode": "1", "scan_en": "0", "trst_n": "0", "rst_n": "1", "presetn": "1"}

# functional inputs that the shift simulation holds at 1 outside capture
SETUP_HIGH = ("tap_tms",)

# shift cycle, times in ps from the start of the tester cycle
# The cycle starts 1 ns before the rising edge, so that scan_out is strobed
# 1 ns before the edge and scan_in changes 2 ns after it, as in the scan
# procedure. Because the strobe comes first, the first unload bit is read
# before any edge, and one cycle with scan_en high and no clock ahead of the
# shift gives scan_in its first bit.
SHIFT_PERIOD = 10000
SHIFT_STROBE = 1000
SHIFT_RISE = 2000
SHIFT_SCAN_IN = 4000
SHIFT_FALL = 7000

# capture cycle
# tck is pulsed for 10 ns, half its functional period, because the TDO flops
# capture on its falling edge.
CAPTURE_PERIOD = 40000
CAPTURE_STROBE = 15000
CAPTURE_RISE = 20000
CAPTURE_FALL = 30000

FLUSH = "0011"


class Failure(Exception):
    pass


def time_text(picoseconds):
    if picoseconds % 1000 == 0:
        return f"'{picoseconds // 1000}ns'"
    return f"'{picoseconds}ps'"


def quoted(name):
    return '"' + name + '"'


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_scan_view(path):
    chains = {}
    elements = {}
    lockups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            try:
                if kind == "chain" and len(words) == 9:
                    index = int(words[1])
                    chains[index] = {
                        "index": index,
                        "scan_in": words[2],
                        "scan_out": words[3],
                        "flops": int(words[4]),
                        "lockups": int(words[5]),
                        "inversions": int(words[6]),
                        "cycles": int(words[7]),
                        "polarity": words[8],
                    }
                    if words[8] not in ("true", "complement"):
                        raise ValueError
                elif kind == "element" and len(words) == 6:
                    if words[5] not in ("rise", "fall"):
                        raise ValueError
                    elements.setdefault(int(words[1]), {})[int(words[2])] = {
                        "instance": words[3],
                        "clock": words[4],
                        "edge": words[5],
                    }
                elif kind == "lockup" and len(words) == 8:
                    if words[5] not in ("low", "high"):
                        raise ValueError
                    lockups.setdefault(int(words[1]), {})[int(words[2])] = {
                        "instance": words[3],
                        "clock": words[4],
                        "open": words[5],
                    }
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path} line {number} is not understood: {line.strip()}")

    if not chains:
        raise Failure(f"no chain in {path}")
    for index, chain in chains.items():
        flops = elements.get(index, {})
        if sorted(flops) != list(range(chain["flops"])):
            raise Failure(f"chain {index}: element positions are not 0 to {chain['flops'] - 1}")
        chain["elements"] = [flops[position] for position in range(chain["flops"])]
        chain["latches"] = lockups.get(index, {})
        if len(chain["latches"]) != chain["lockups"]:
            raise Failure(f"chain {index}: {len(chain['latches'])} lockup lines for {chain['lockups']} lockups")
        # Only the flops' own inversions are known by position, so an inverter
        # on the chain would leave the cell values undefined.
        if chain["inversions"] != chain["flops"]:
            raise Failure(f"chain {index}: {chain['inversions']} inversions on {chain['flops']} flops, "
                          "the view does not place the extra inverters")
    for index in elements:
        if index not in chains:
            raise Failure(f"element lines of chain {index}, which has no chain line")
    return [chains[index] for index in sorted(chains)]


def read_patterns(path):
    inputs = []
    outputs = []
    cells = []
    patterns = []
    current = None
    seen_format = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            where = f"{path} line {number}"
            if kind == "format":
                if words[1:] != ["bonobo_idx_atpg", "1"]:
                    raise Failure(f"{where}: format {' '.join(words[1:])} is not bonobo_idx_atpg 1")
                seen_format = True
            elif not seen_format:
                raise Failure(f"{where}: the format line must come first")
            elif kind == "input" and len(words) == 2 and not patterns:
                inputs.append(words[1])
            elif kind == "output" and len(words) == 2 and not patterns:
                outputs.append(words[1])
            elif kind == "cell" and len(words) == 4 and not patterns:
                cells.append((words[1], int(words[2]), int(words[3])))
            elif kind == "pattern" and len(words) == 3 and current is None:
                if int(words[1]) != len(patterns):
                    raise Failure(f"{where}: pattern {words[1]} where {len(patterns)} was due")
                if words[2] not in CLOCKS:
                    raise Failure(f"{where}: capture clock {words[2]} is not one of {', '.join(CLOCKS)}")
                current = {"index": len(patterns), "clock": words[2], "line": number}
            elif kind in ("force", "measure", "load", "unload") and current is not None:
                if kind in current:
                    raise Failure(f"{where}: second {kind} line in pattern {current['index']}")
                value = words[1] if len(words) == 2 else ""
                allowed = "01" if kind in ("force", "load") else "01X"
                size = {"force": len(inputs), "measure": len(outputs), "load": len(cells), "unload": len(cells)}[kind]
                if len(value) != size or set(value) - set(allowed):
                    raise Failure(f"{where}: {kind} needs {size} characters of {allowed}")
                current[kind] = value
            elif kind == "end" and current is not None:
                for field in ("force", "measure", "load", "unload"):
                    if field not in current:
                        if field in ("force", "measure") and not (inputs if field == "force" else outputs):
                            current[field] = ""
                        else:
                            raise Failure(f"{where}: pattern {current['index']} has no {field} line")
                patterns.append(current)
                current = None
            else:
                raise Failure(f"{where} is not understood: {line.strip()}")
    if current is not None:
        raise Failure(f"{path}: pattern {current['index']} has no end line")
    if not seen_format:
        raise Failure(f"{path} has no format line")
    return inputs, outputs, cells, patterns


def trace(chain, events):
    """Follow symbolic values through one chain for a list of shift events.

    A value is (kind, index, inverted): ('U', p) is what flop p held before
    the events, ('I', k) the k-th scan_in bit. Returns the final QN values
    and what scan_out showed at each strobe.
    """
    flops = chain["elements"]
    latches = chain["latches"]
    state = [("U", position, False) for position in range(len(flops))]
    level = 0
    latch = {position: state[position] for position in latches}
    scan_in = ("none", 0, False)
    strobes = {}

    def transparent(position):
        return (latches[position]["open"] == "low") == (level == 0)

    def serial_input(position):
        if position == 0:
            return scan_in
        if position - 1 in latch:
            return latch[position - 1]
        return state[position - 1]

    for event in events:
        if event[0] == "I":
            scan_in = ("I", event[1], False)
        elif event[0] == "S":
            last = len(flops) - 1
            strobes[event[1]] = latch[last] if last in latch else state[last]
        else:
            edge = "rise" if event[0] == "R" else "fall"
            sampled = {}
            for position, flop in enumerate(flops):
                if flop["edge"] == edge:
                    kind, index, inverted = serial_input(position)
                    sampled[position] = (kind, index, not inverted)
            for position, value in sampled.items():
                state[position] = value
            level = 1 if edge == "rise" else 0
            for position in latches:
                if transparent(position):
                    latch[position] = state[position]
    return state, strobes


def map_chain(chain, shift_cycles):
    """Scan_in and scan_out positions of every cell for one load_unload."""
    index = chain["index"]

    # latency and polarity against the view, in continuous shift
    cycles = 2 * chain["flops"] + 4
    events = []
    for k in range(cycles):
        events += [("S", k), ("R",), ("I", k), ("F",)]
    _, strobes = trace(chain, events)
    latency = None
    for k in sorted(strobes):
        kind, bit, inverted = strobes[k]
        if kind == "I":
            latency = k - bit - 1
            wanted = chain["polarity"] == "complement"
            if inverted != wanted:
                raise Failure(f"chain {index}: scan_out is {'inverted' if inverted else 'true'} in the model, "
                              f"{chain['polarity']} in the view")
            break
    if latency != chain["cycles"]:
        raise Failure(f"chain {index}: {latency} shift cycles in the model, {chain['cycles']} in the view")

    # one load_unload: a cycle without clock for the first scan_in bit, then the shift
    events = [("I", 0)]
    for k in range(1, shift_cycles + 1):
        events += [("S", k), ("R",), ("I", k), ("F",)]
    state, strobes = trace(chain, events)

    load = []
    used = set()
    for position, (kind, bit, inverted) in enumerate(state):
        if kind != "I" or bit in used:
            raise Failure(f"chain {index}: flop {position} is not loaded by its own scan_in bit")
        used.add(bit)
        load.append((bit, inverted))

    unload = {}
    for k, (kind, position, inverted) in strobes.items():
        if kind == "U" and position not in unload:
            unload[position] = (k - 1, inverted)
    missing = [position for position in range(chain["flops"]) if position not in unload]
    if missing:
        raise Failure(f"chain {index}: flop {missing[0]} never reaches scan_out")
    return load, [unload[position] for position in range(chain["flops"])]


def streams(chain, mapping, shift_cycles, load_values, unload_values):
    load_map, unload_map = mapping
    scan_in = ["0"] * (shift_cycles + 1)
    for position, (bit, inverted) in enumerate(load_map):
        scan_in[bit] = "1" if (load_values[position] == "1") != inverted else "0"
    scan_out = ["X"] * shift_cycles
    for position, (strobe, inverted) in enumerate(unload_map):
        value = unload_values[position]
        if value != "X":
            scan_out[strobe] = "H" if (value == "1") != inverted else "L"
    return "".join(scan_in), "".join(scan_out)


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def write_stil(out, arguments, chains, mappings, shift_cycles, inputs, outputs, cell_index, patterns):
    scan_ins = [chain["scan_in"] for chain in chains]
    scan_outs = [chain["scan_out"] for chain in chains]
    all_inputs = list(CLOCKS) + list(HELD) + list(inputs) + scan_ins
    all_outputs = list(outputs) + scan_outs
    if len(set(all_inputs + all_outputs)) != len(all_inputs) + len(all_outputs):
        raise Failure("a port is named twice between the pattern file's lists, the held ports and the scan ports")
    data_inputs = list(HELD) + list(inputs)

    write = out.write
    write("STIL 1.0;\n\n")
    write("Header {\n")
    write('    Title "bonobo_idx scan test";\n')
    write(f'    Source "{os.path.basename(arguments.patterns)}";\n')
    write(f'    Source "{os.path.basename(arguments.scan)}";\n')
    write("    Ann {* written by scripts/stil_write.py *}\n")
    write("    Ann {* scan cell values are the QN pins of the scan flops *}\n")
    write("    Ann {* pattern 0 is the chain test, pattern k + 1 is ATPG pattern k *}\n")
    write("}\n\n")

    write("Signals {\n")
    for name in all_inputs:
        write(f"    {quoted(name)} In;\n")
    for name in all_outputs:
        write(f"    {quoted(name)} Out;\n")
    write("}\n\n")

    write("SignalGroups {\n")
    write(f'    "_clocks" = {group(CLOCKS)};\n')
    write(f'    "_data_in" = {group(data_inputs)};\n')
    write(f'    "_data_out" = {group(outputs)};\n' if outputs else "")
    write(f'    "_si" = {group(scan_ins)};\n')
    write(f'    "_so" = {group(scan_outs)};\n')
    if inputs:
        write(f'    "_force" = {group(inputs)};\n')
    if outputs:
        write(f'    "_measure" = {group(outputs)};\n')
    for chain in chains:
        write(f'    "_si{chain["index"]}" = {group([chain["scan_in"]])} {{ ScanIn {shift_cycles + 1}; }}\n')
        write(f'    "_so{chain["index"]}" = {group([chain["scan_out"]])} {{ ScanOut {shift_cycles}; }}\n')
    write("}\n\n")

    write("Timing {\n")
    write('    WaveformTable "shift" {\n')
    write(f"        Period {time_text(SHIFT_PERIOD)};\n")
    write("        Waveforms {\n")
    write(f'            "_clocks" {{ 0 {{ \'0ns\' D; }} P {{ \'0ns\' D; {time_text(SHIFT_RISE)} U; '
          f"{time_text(SHIFT_FALL)} D; }} }}\n")
    write("            \"_data_in\" { 01 { '0ns' D/U; } }\n")
    write(f'            "_si" {{ 01 {{ {time_text(SHIFT_SCAN_IN)} D/U; }} }}\n')
    if outputs:
        write(f'            "_data_out" {{ LHX {{ {time_text(SHIFT_STROBE)} L/H/X; }} }}\n')
    write(f'            "_so" {{ LHX {{ {time_text(SHIFT_STROBE)} L/H/X; }} }}\n')
    write("        }\n")
    write("    }\n")
    write('    WaveformTable "capture" {\n')
    write(f"        Period {time_text(CAPTURE_PERIOD)};\n")
    write("        Waveforms {\n")
    write(f'            "_clocks" {{ 0 {{ \'0ns\' D; }} P {{ \'0ns\' D; {time_text(CAPTURE_RISE)} U; '
          f"{time_text(CAPTURE_FALL)} D; }} }}\n")
    write("            \"_data_in\" { 01 { '0ns' D/U; } }\n")
    write("            \"_si\" { 01 { '0ns' D/U; } }\n")
    if outputs:
        write(f'            "_data_out" {{ LHX {{ {time_text(CAPTURE_STROBE)} L/H/X; }} }}\n')
    write(f'            "_so" {{ LHX {{ {time_text(CAPTURE_STROBE)} L/H/X; }} }}\n')
    write("        }\n")
    write("    }\n")
    write("}\n\n")

    write("ScanStructures {\n")
    for chain in chains:
        clocks = []
        for element in chain["elements"]:
            port = {"core_clk": "clk", "apb_clk": "pclk", "tap_clk": "tck"}.get(element["clock"])
            if port is None:
                raise Failure(f"chain {chain['index']}: clock {element['clock']} has no port")
            if port not in clocks:
                clocks.append(port)
        write(f'    ScanChain "chain{chain["index"]}" {{\n')
        write(f"        ScanLength {chain['flops']};\n")
        write(f"        ScanIn {quoted(chain['scan_in'])};\n")
        write(f"        ScanOut {quoted(chain['scan_out'])};\n")
        write(f"        ScanInversion {1 if chain['polarity'] == 'complement' else 0};\n")
        write(f"        ScanMasterClock {' '.join(quoted(clock) for clock in clocks)};\n")
        write("        ScanCells\n")
        for element in chain["elements"]:
            write(f"            ! {quoted(element['instance'])}\n")
        write("        ;\n")
        write("    }\n")
    write("}\n\n")

    write('PatternBurst "bonobo_idx_burst" {\n')
    write('    PatList { "bonobo_idx_scan"; }\n')
    write("}\n\n")
    write("PatternExec {\n")
    write('    PatternBurst "bonobo_idx_burst";\n')
    write("}\n\n")

    chain_count = len(chains)
    write("Procedures {\n")
    write('    "load_unload" {\n')
    write('        W "shift";\n')
    write("        C {\n")
    if outputs:
        write(f'            "_data_out" = \\r{len(outputs)} X;\n')
    write("        }\n")
    write(f'        V {{ "scan_en" = 1; "_clocks" = 000; "_si" = \\r{chain_count} #; "_so" = \\r{chain_count} X; }}\n')
    write("        Shift {\n")
    write(f'            V {{ "_clocks" = PPP; "_si" = \\r{chain_count} #; "_so" = \\r{chain_count} #; }}\n')
    write("        }\n")
    write("    }\n")
    for clock in CLOCKS:
        pulses = "".join("P" if other == clock else "0" for other in CLOCKS)
        write(f'    "capture_{clock}" {{\n')
        write('        W "capture";\n')
        write("        C {\n")
        write(f'            "_so" = \\r{chain_count} X;\n')
        write("        }\n")
        assignments = [f'"scan_en" = 0;', f'"_clocks" = {pulses};', f'"_si" = \\r{chain_count} 0;']
        if inputs:
            assignments.append(f'"_force" = \\r{len(inputs)} #;')
        if outputs:
            assignments.append(f'"_measure" = \\r{len(outputs)} #;')
        write("        V { " + " ".join(assignments) + " }\n")
        write("    }\n")
    write("}\n\n")

    setup_values = []
    for name in data_inputs:
        if name in HELD:
            setup_values.append(HELD[name])
        else:
            setup_values.append("1" if name in SETUP_HIGH else "0")
    write("MacroDefs {\n")
    write('    "test_setup" {\n')
    write('        W "capture";\n')
    write("        V {\n")
    write('            "_clocks" = 000;\n')
    write(f'            "_data_in" = {"".join(setup_values)};\n')
    write(f'            "_si" = \\r{chain_count} 0;\n')
    if outputs:
        write(f'            "_data_out" = \\r{len(outputs)} X;\n')
    write(f'            "_so" = \\r{chain_count} X;\n')
    write("        }\n")
    write("    }\n")
    write("}\n\n")

    # cell values per chain in shift order
    def chain_values(text):
        return [[text[cell_index[chain["index"]][position]] for position in range(chain["flops"])]
                for chain in chains]

    def load_unload(label, annotation, scan_in_values, scan_out_values):
        write(f"    Ann {{* {annotation} *}}\n")
        write(f'    "{label}": Call "load_unload" {{\n')
        for chain, (scan_in, scan_out) in zip(chains, zip(scan_in_values, scan_out_values)):
            write(f'        {quoted(chain["scan_out"])} = {scan_out};\n')
            write(f'        {quoted(chain["scan_in"])} = {scan_in};\n')
        write("    }\n")

    write('Pattern "bonobo_idx_scan" {\n')
    write('    W "capture";\n')
    write('    "test_setup": Macro "test_setup";\n')

    # chain test: the flush goes in at scan_in, and its cell values come back unchanged
    flush_in = []
    flush_cells = []
    for chain, mapping in zip(chains, mappings):
        scan_in = "".join(FLUSH[k % len(FLUSH)] for k in range(shift_cycles + 1))
        values = []
        for bit, inverted in mapping[0]:
            values.append("1" if (scan_in[bit] == "1") != inverted else "0")
        flush_in.append(scan_in)
        flush_cells.append(values)
    load_unload("pattern 0", "chain test, flush 0011 at every scan_in, no capture", flush_in,
                ["X" * shift_cycles] * chain_count)
    previous_unload = flush_cells

    for pattern in patterns:
        loads = chain_values(pattern["load"])
        scan_in_values = []
        scan_out_values = []
        for chain, mapping, load_values, unload_values in zip(chains, mappings, loads, previous_unload):
            scan_in, scan_out = streams(chain, mapping, shift_cycles, load_values, unload_values)
            scan_in_values.append(scan_in)
            scan_out_values.append(scan_out)
        number = pattern["index"] + 1
        load_unload(f"pattern {number}", f"ATPG pattern {pattern['index']}, capture on {pattern['clock']}",
                    scan_in_values, scan_out_values)
        measure = pattern["measure"].replace("0", "L").replace("1", "H")
        write(f'    Call "capture_{pattern["clock"]}" {{\n')
        if inputs:
            write(f'        "_force" = {pattern["force"]};\n')
        if outputs:
            write(f'        "_measure" = {measure};\n')
        write("    }\n")
        previous_unload = chain_values(pattern["unload"])

    scan_out_values = []
    for chain, mapping, unload_values in zip(chains, mappings, previous_unload):
        _, scan_out = streams(chain, mapping, shift_cycles, ["0"] * chain["flops"], unload_values)
        scan_out_values.append(scan_out)
    load_unload("unload", "unload of the last pattern", ["0" * (shift_cycles + 1)] * chain_count,
                scan_out_values)
    write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", required=True, help="ATPG pattern file")
    parser.add_argument("--scan", required=True, help="scan chain view, bonobo_idx.scan")
    parser.add_argument("--out", required=True, help="STIL file to write")
    arguments = parser.parse_args()

    try:
        chains = read_scan_view(arguments.scan)
        inputs, outputs, cells, patterns = read_patterns(arguments.patterns)

        # cells of the pattern file against the view
        # The view escapes the brackets inside a flattened instance name and the
        # pattern file may not, so names are compared without the escapes.
        by_instance = {}
        for chain in chains:
            for position, element in enumerate(chain["elements"]):
                by_instance[plain(element["instance"])] = (chain["index"], position)
        cell_index = {chain["index"]: {} for chain in chains}
        for number, (instance, chain_number, position) in enumerate(cells):
            instance = plain(instance)
            if instance not in by_instance:
                raise Failure(f"cell {instance} of the pattern file is not in the scan view")
            if by_instance[instance] != (chain_number, position):
                raise Failure(f"cell {instance} is chain {chain_number} position {position} in the pattern file, "
                              f"chain {by_instance[instance][0]} position {by_instance[instance][1]} in the view")
            if position in cell_index[chain_number]:
                raise Failure(f"cell {instance} is listed twice")
            cell_index[chain_number][position] = number
        if len(cells) != len(by_instance):
            raise Failure(f"the pattern file lists {len(cells)} cells, the scan view {len(by_instance)}")

        held = set(HELD) | set(CLOCKS) | {chain["scan_in"] for chain in chains}
        for name in inputs:
            if name in held:
                raise Failure(f"input {name} is held by the scan procedure and cannot be forced")
        for name in outputs:
            if name in {chain["scan_out"] for chain in chains}:
                raise Failure(f"output {name} is a scan output and cannot be measured in capture")

        shift_cycles = max(chain["cycles"] for chain in chains)
        mappings = [map_chain(chain, shift_cycles) for chain in chains]

        with open(arguments.out, "w") as out:
            write_stil(out, arguments, chains, mappings, shift_cycles, inputs, outputs, cell_index, patterns)
    except Failure as failure:
        print(f"stil write: FAIL, {failure}")
        return 1

    # tester time
    load_unloads = len(patterns) + 2
    load_unload_cycles = shift_cycles + 1
    time = (CAPTURE_PERIOD + load_unloads * load_unload_cycles * SHIFT_PERIOD + len(patterns) * CAPTURE_PERIOD)
    clocks = ", ".join(f"{sum(1 for pattern in patterns if pattern['clock'] == clock)} on {clock}"
                       for clock in CLOCKS)
    print(f"stil write: {len(chains)} chains of {min(c['flops'] for c in chains)} to "
          f"{max(c['flops'] for c in chains)} flops, {shift_cycles} shift cycles at most")
    print(f"stil write: {len(patterns) + 1} patterns, the chain test and {len(patterns)} ATPG patterns ({clocks})")
    print(f"stil write: {load_unloads} load_unload of {load_unload_cycles} cycles at {SHIFT_PERIOD // 1000} ns, "
          f"{len(patterns)} captures of {CAPTURE_PERIOD // 1000} ns and one setup cycle of "
          f"{CAPTURE_PERIOD // 1000} ns")
    print(f"stil write: tester time {time / 1e6:.2f} us at 100 MHz shift")
    print(f"stil write: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
