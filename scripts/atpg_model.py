import glob
import gzip
import itertools
import os
import re
import sys

netlist_path, scan_path, work = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
os.makedirs(work, exist_ok=True)


def fail(message):
    print(f"atpg model: FAIL, {message}")
    sys.exit(1)


# scan-mode constants of the capture procedure
held = {"scan_mode": 1, "scan_en": 0, "trst_n": 0, "rst_n": 1, "presetn": 1}
clock_ports = {"clk": "core_clk", "pclk": "apb_clk", "tck": "tap_clk"}
sequential = {"SDFHx1", "SDFLx1", "DFFASRHQNx1", "DLLx1", "ICGx1"}
macro_outputs = {"fakeram_256x128": {"rd_out"}, "fakeregfile_64x64": {"rdata_out"}}


def base(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# liberty functions
def liberty_cells():
    cells = {}
    for path in sorted(glob.glob(f"{platform}/asap7sc7p5t_*_RVT_TT_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = base(match.group(1))
                    cells.setdefault(cell, {"pins": [], "direction": {}, "function": {}})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    if pin not in cells[cell]["direction"]:
                        cells[cell]["pins"].append(pin)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    cells[cell]["direction"][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    cells[cell]["function"][pin] = match.group(1)
    return cells


def parse_function(text, names):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = primary()
            return lambda env: 1 - value(env)
        if token == "(":
            value = disjunction()
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token in ("0", "1"):
            value = (lambda constant: lambda env: constant)(int(token))
        else:
            if token not in names:
                fail(f"function {text} names {token}")
            value = (lambda index: lambda env: env[index])(names.index(token))
        while peek() == "'":
            take()
            value = (lambda inner: lambda env: 1 - inner(env))(value)
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            right = primary()
            value = (lambda a, b: lambda env: a(env) & b(env))(value, right)
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            right = conjunction()
            value = (lambda a, b: lambda env: a(env) ^ b(env))(value, right)
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            value = (lambda a, b: lambda env: a(env) | b(env))(value, right)
        return value

    value = disjunction()
    if position != len(tokens):
        fail(f"unparsed function {text}")
    table = 0
    for minterm in range(1 << len(names)):
        env = [(minterm >> index) & 1 for index in range(len(names))]
        table |= value(env) << minterm
    return table


# netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    ports, cells, assigns = {}, {}, []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output"):
            match = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                fail(f"unparsed port {statement}")
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if word == "wire":
            continue
        if word == "assign":
            match = re.match(rf"assign\s+({identifier})\s*=\s*({identifier})\s*$", statement + " ")
            if not match:
                fail(f"unparsed assign {statement}")
            assigns.append((clean(match.group(1)), clean(match.group(2))))
            continue
        match = re.match(rf"(\w+)\s+({identifier})\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed statement {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
            if not net:
                continue
            if net.startswith("{"):
                nets = [clean(item) for item in re.findall(identifier + r"|1'b[01]", net[1:-1] + " ")]
                for bit, item in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = item
            else:
                pins[pin] = clean(net + " ")
        cells[clean(name)] = (master, pins)
    return ports, cells, assigns


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


cells_lib = liberty_cells()
ports, cells, assigns = read_netlist(netlist_path)

# scan chain view
scan = {}
for line in open(scan_path):
    field = line.split()
    if field and field[0] == "element":
        instance = field[3].replace("\\", "")
        scan[instance] = (int(field[1]), int(field[2]), field[4], field[5])
if not scan:
    fail(f"no element lines in {scan_path}")

# net aliases from assigns
alias = {}


def resolve(net):
    while net in alias:
        net = alias[net]
    return net


for left, right in assigns:
    alias[left] = right

# pin directions
def pin_direction(master, pin):
    name = base(master)
    if name in macro_outputs:
        return "output" if pin.split("[")[0] in macro_outputs[name] else "input"
    info = cells_lib.get(name)
    if info is None:
        fail(f"no liberty cell for {master}")
    if pin not in info["direction"]:
        fail(f"no pin {pin} on {master}")
    return info["direction"][pin]


driver, loads = {}, {}
for name, direction in ports.items():
    if direction == "input":
        driver[name] = ("port", name)
for instance, (master, pins) in cells.items():
    for pin, net in pins.items():
        net = resolve(net)
        pins[pin] = net
        if pin_direction(master, pin) == "output":
            if net in driver:
                fail(f"net {net} has two drivers")
            driver[net] = (instance, pin)
        else:
            loads.setdefault(net, []).append((instance, pin))
output_ports = [name for name, direction in ports.items() if direction == "output"]

# clock network
clock_net_domain = {}
clock_cells = set()
gating = {}
frontier = [(port, domain, None) for port, domain in clock_ports.items()]
while frontier:
    net, domain, gate = frontier.pop()
    if net in clock_net_domain:
        continue
    clock_net_domain[net] = (domain, gate)
    for instance, pin in loads.get(net, []):
        master, pins = cells[instance]
        kind = base(master)
        if kind.startswith(("BUF", "INV", "CKINV")) and pin == "A":
            clock_cells.add(instance)
            if "Y" in pins:
                frontier.append((pins["Y"], domain, gate))
        elif kind == "ICGx1" and pin == "CLK":
            clock_cells.add(instance)
            frontier.append((pins["GCLK"], domain, instance))
flop_gate = {}
for instance, (master, pins) in cells.items():
    if base(master) in ("SDFHx1", "SDFLx1"):
        net = pins.get("CLK")
        if net not in clock_net_domain:
            fail(f"scan flop {instance} has no clock from a clock port")
        flop_gate[instance] = clock_net_domain[net][1]
clock_as_data = 0
for net in clock_net_domain:
    for instance, pin in loads.get(net, []):
        kind = base(cells[instance][0])
        if instance in clock_cells or pin in ("CLK", "clk", "rclk", "wclk"):
            continue
        clock_as_data += 1

# model signals: 0 and 1 constants, then free inputs, then gates
free_inputs = []
force_ports = sorted(name for name, direction in ports.items()
                     if direction == "input" and name not in held and name not in clock_ports
                     and not name.startswith("scan_in["))
signal_of_net = {}
signal_name = ["const0", "const1"]
for name in force_ports:
    signal_of_net[name] = len(signal_name)
    signal_name.append(name)
    free_inputs.append(("port", name))
for name, value in held.items():
    signal_of_net[name] = value
for name in ports:
    if name.startswith("scan_in["):
        signal_of_net[name] = 0
for name in clock_ports:
    signal_of_net[name] = 0
scan_cells = sorted(scan, key=lambda name: (scan[name][0], scan[name][1]))
state_signal = {}
for instance in scan_cells:
    if instance not in cells:
        fail(f"scan view names {instance}, which the netlist lacks")
    state_signal[instance] = len(signal_name)
    signal_name.append(f"state:{instance}")
    free_inputs.append(("state", instance))
input_count = len(free_inputs)

gates = []
gate_owner = []
fault_map = {}
x_source = set()


def add_gate(table, inputs, owner):
    gates.append((table, inputs))
    gate_owner.append(owner)
    signal_name.append(owner)
    return len(signal_name) - 1


# combinational cells in topological order, sources first
order = []
pending = {}
ready = []
combinational = {}
for instance, (master, pins) in cells.items():
    kind = base(master)
    if kind in macro_outputs or kind in sequential or instance in clock_cells:
        continue
    info = cells_lib[kind]
    outputs = [pin for pin in info["pins"] if info["direction"].get(pin) == "output"]
    if len(outputs) != 1:
        fail(f"{master} has {len(outputs)} outputs")
    inputs = [pin for pin in info["pins"] if info["direction"].get(pin) == "input"]
    combinational[instance] = (kind, inputs, outputs[0])

# sources: non-scan flops, macros, latches resolved in the walk below
for instance, (master, pins) in cells.items():
    kind = base(master)
    if kind in macro_outputs:
        for pin, net in pins.items():
            if pin_direction(master, pin) == "output":
                signal = add_gate(0, [], f"{instance}/{pin}")
                signal_of_net[net] = signal
                x_source.add(signal)
                fault_map[(instance, pin)] = ("macro", signal)
    elif kind in ("SDFHx1", "SDFLx1"):
        if instance not in state_signal:
            fail(f"scan flop {instance} is not in the scan chain view")
        net = pins.get("QN")
        signal = add_gate(0b10, [state_signal[instance]], f"{instance}/QN")
        fault_map[(instance, "QN")] = ("gate", len(gates) - 1, -1)
        if net:
            signal_of_net[net] = signal

# reset state of the non-scan flops, from the held ports through buffers
def constant_of(net, depth=0):
    if net in signal_of_net and signal_of_net[net] in (0, 1):
        return signal_of_net[net]
    source = driver.get(net)
    if source is None or source[0] == "port" or depth > 64:
        return None
    instance, pin = source
    if instance not in combinational:
        return None
    kind, inputs, output = combinational[instance]
    values = [constant_of(cells[instance][1].get(name), depth + 1) for name in inputs]
    table = parse_function(cells_lib[kind]["function"][output], inputs)
    outcomes = set()
    for minterm in range(1 << len(inputs)):
        if all(value is None or ((minterm >> index) & 1) == value for index, value in enumerate(values)):
            outcomes.add((table >> minterm) & 1)
    return outcomes.pop() if len(outcomes) == 1 else None


non_scan = {}
for instance, (master, pins) in cells.items():
    if base(master) == "DFFASRHQNx1":
        reset = constant_of(pins.get("RESETN"))
        setn = constant_of(pins.get("SETN"))
        if reset == 0 and setn != 0:
            value = 1
        elif setn == 0 and reset != 0:
            value = 0
        else:
            value = None
        signal = add_gate(0b11 if value else 0, [], f"{instance}/QN")
        if value is None:
            x_source.add(signal)
        non_scan[instance] = value
        fault_map[(instance, "QN")] = ("gate", len(gates) - 1, -1)
        signal_of_net[pins["QN"]] = signal

# walk the combinational logic and lockup latches from their sources
latches = {instance for instance, (master, pins) in cells.items() if base(master) == "DLLx1"}
clock_nets = set(clock_net_domain)
waiting = {}
for instance, (kind, inputs, output) in combinational.items():
    waiting[instance] = inputs
for instance in latches:
    waiting[instance] = ["D"]


def known(net):
    return net is None or net in signal_of_net or net in clock_nets or net not in driver


remaining = set(waiting)
progress = True
while remaining and progress:
    progress = False
    for instance in sorted(remaining):
        master, pins = cells[instance]
        names = waiting[instance]
        if not all(known(pins.get(name)) for name in names):
            continue
        signals = []
        for name in names:
            net = pins.get(name)
            if net is None or net not in driver and net not in signal_of_net:
                signals.append(0)
            elif net in clock_nets:
                signals.append(0)
            else:
                signals.append(signal_of_net[net])
        if instance in latches:
            table, output = 0b10, "Q"
        else:
            kind, inputs, output = combinational[instance]
            function = cells_lib[kind]["function"].get(output)
            if function is None:
                fail(f"{master} has no function on {output}")
            table = parse_function(function, inputs) if inputs else parse_function(function, [])
        signal = add_gate(table, signals, f"{instance}/{output}")
        for index, name in enumerate(names):
            fault_map[(instance, name)] = ("gate", len(gates) - 1, index)
        fault_map[(instance, output)] = ("gate", len(gates) - 1, -1)
        net = pins.get(output)
        if net:
            signal_of_net[net] = signal
        remaining.discard(instance)
        progress = True
if remaining:
    fail(f"{len(remaining)} cells in a combinational loop or undriven, e.g. {sorted(remaining)[:3]}")


def signal(net):
    if net is None or net in clock_nets:
        return 0
    if net not in signal_of_net:
        if net in driver:
            fail(f"net {net} has no model signal")
        return 0
    return signal_of_net[net]


# clock gate enables
icg_enable = {}
for instance, (master, pins) in cells.items():
    if base(master) == "ICGx1":
        icg_enable[instance] = add_gate(0b1110, [signal(pins.get("ENA")), signal(pins.get("SE"))],
                                        f"{instance}/enable")
        fault_map[(instance, "ENA")] = ("gate", len(gates) - 1, 0)
        fault_map[(instance, "SE")] = ("gate", len(gates) - 1, 1)

# next state of every scan flop, as its QN after the capture edge
mux_table = parse_function("(!D * !SE) + (!D * !SI) + (SE * !SI)", ["D", "SE", "SI"])
gated_table = 0
for minterm in range(32):
    d, se, si, enable, state = [(minterm >> index) & 1 for index in range(5)]
    captured = (mux_table >> (d | se << 1 | si << 2)) & 1
    gated_table |= (captured if enable else state) << minterm
next_state = {}
for instance in scan_cells:
    master, pins = cells[instance]
    inputs = [signal(pins.get(name)) for name in ("D", "SE", "SI")]
    gate = flop_gate[instance]
    if gate is None:
        next_state[instance] = add_gate(mux_table, inputs, f"{instance}/next")
    else:
        next_state[instance] = add_gate(gated_table, inputs + [icg_enable[gate], state_signal[instance]],
                                        f"{instance}/next")
    for index, name in enumerate(("D", "SE", "SI")):
        fault_map[(instance, name)] = ("gate", len(gates) - 1, index)

# three-valued analysis: constant, free or unknown (X) under the held ports
CONST0, CONST1, FREE, UNKNOWN = 0, 1, 2, 3
kind_of = [CONST0, CONST1] + [FREE] * input_count
cache = {}
for index, (table, inputs) in enumerate(gates):
    signal_index = 2 + input_count + index
    if signal_index in x_source:
        kind_of.append(UNKNOWN)
        continue
    if not inputs:
        kind_of.append(table & 1)
        continue
    kinds = tuple(kind_of[item] for item in inputs)
    key = (table, kinds)
    if key not in cache:
        free = [position for position, kind in enumerate(kinds) if kind >= FREE]
        base_minterm = sum(1 << position for position, kind in enumerate(kinds) if kind == CONST1)
        outcomes = {}
        for values in itertools.product((0, 1), repeat=len(free)):
            minterm = base_minterm + sum(value << position for value, position in zip(values, free))
            outcomes[values] = (table >> minterm) & 1
        result_values = set(outcomes.values())
        if len(result_values) == 1:
            result = result_values.pop()
        else:
            result = FREE
            for slot, position in enumerate(free):
                if kinds[position] != UNKNOWN:
                    continue
                if any(outcomes[values] != outcomes[values[:slot] + (1 - values[slot],) + values[slot + 1:]]
                       for values in outcomes):
                    result = UNKNOWN
                    break
        cache[key] = result
    kind_of.append(cache[key])

# observation points
# A point that the three-valued pass marks unknown stays observed. The engine
# then proves with the solver whether a macro output can change it, and the
# step fails if one can.
observe = []
unobserved = []
suspects = []
measure_ports = sorted(name for name in output_ports if not name.startswith("scan_out["))
for name in measure_ports:
    net = resolve(name)
    item = signal(net) if net in driver or net in signal_of_net else 0
    observe.append(("all", item, name))
    if kind_of[item] == UNKNOWN:
        suspects.append((item, name))
for instance in scan_cells:
    chain, position, clock, edge = scan[instance]
    item = next_state[instance]
    if edge != "rise":
        unobserved.append(instance)
        continue
    observe.append((clock, item, instance))
    if kind_of[item] == UNKNOWN:
        suspects.append((item, instance))

# nets that only carry shift data, from scan_in or a QN to an SI pin, a lockup latch or scan_out
scan_out_nets = {resolve(name) for name in output_ports if name.startswith("scan_out[")}
shift_only = {}


def is_shift_only(net, depth=0):
    if net in shift_only:
        return shift_only[net]
    shift_only[net] = False
    users = loads.get(net, [])
    if not users and net not in scan_out_nets:
        return False
    result = True
    for instance, pin in users:
        kind = base(cells[instance][0])
        if kind in ("SDFHx1", "SDFLx1") and pin == "SI":
            continue
        if kind == "DLLx1" and pin == "D":
            continue
        if kind.startswith(("BUF", "INV")) and instance in combinational and pin == "A" and depth < 64:
            if is_shift_only(cells[instance][1].get("Y"), depth + 1):
                continue
        result = False
        break
    shift_only[net] = result
    return result


scan_enable_nets = set()
frontier = ["scan_en"]
while frontier:
    net = frontier.pop()
    if net in scan_enable_nets:
        continue
    scan_enable_nets.add(net)
    for instance, pin in loads.get(net, []):
        kind = base(cells[instance][0])
        if kind.startswith(("BUF", "INV")) and instance in combinational and "Y" in cells[instance][1]:
            frontier.append(cells[instance][1]["Y"])

gated_icgs = {gate for gate in flop_gate.values() if gate}


clocks_flops = {}


def reaches_flop(net, depth=0):
    if net is None or depth > 64:
        return False
    if net not in clocks_flops:
        clocks_flops[net] = False
        result = False
        for instance, pin in loads.get(net, []):
            kind = base(cells[instance][0])
            if kind in ("SDFHx1", "SDFLx1", "DLLx1", "DFFASRHQNx1") and pin == "CLK":
                result = True
            elif instance in clock_cells:
                pins = cells[instance][1]
                result = reaches_flop(pins.get("Y") or pins.get("GCLK"), depth + 1)
            if result:
                break
        clocks_flops[net] = result
    return clocks_flops[net]


def role(instance, pin, value):
    master, pins = cells[instance]
    kind = base(master)
    if kind in macro_outputs:
        return "macro"
    if instance in clock_cells and pin not in ("ENA", "SE"):
        # a dummy clock load drives nothing, and a macro's clock is not seen by the chain test
        output = pins.get("Y") or pins.get("GCLK")
        if not output or not loads.get(output):
            return "unused"
        return "clock" if reaches_flop(output) else "macro"
    if kind in ("SDFHx1", "SDFLx1"):
        if pin == "CLK":
            return "clock"
        if pin == "SI" or (pin == "SE" and value == 0) or pin == "QN":
            return "shift"
        return "model"
    if kind == "ICGx1":
        if pin == "SE" and value == 0:
            return "shift" if instance in gated_icgs else "macro"
        return "model" if instance in gated_icgs else "macro"
    if kind == "DLLx1":
        if pin == "CLK":
            return "transparent" if value == 0 else "shift"
        return "shift"
    if kind == "DFFASRHQNx1":
        if pin == "QN":
            return "model"
        if pin in ("RESETN", "SETN"):
            asserted = constant_of(pins.get(pin))
            return "tied" if asserted == value else "nonscan"
        return "nonscan"
    net = pins.get(pin)
    if net in scan_enable_nets and value == 0:
        return "enable"
    output = pins.get(combinational[instance][2]) if instance in combinational else None
    if output and is_shift_only(output):
        return "shift"
    return "model"


# fault list over every pin of every cell
faults = []
for instance, (master, pins) in sorted(cells.items()):
    kind = base(master)
    if kind in macro_outputs:
        names = sorted(pins)
    else:
        info = cells_lib[kind]
        names = [pin for pin in info["pins"] if info["direction"].get(pin) in ("input", "output")]
    for pin in names:
        for value in (0, 1):
            faults.append((instance, pin, value))

# equivalence collapsing: buffers, inverters, simple gates and fanout-free nets
parent = list(range(len(faults)))


def find(index):
    while parent[index] != index:
        parent[index] = parent[parent[index]]
        index = parent[index]
    return index


def join(first, second):
    first, second = find(first), find(second)
    if first != second:
        parent[max(first, second)] = min(first, second)


fault_index = {fault: index for index, fault in enumerate(faults)}
controlling = {"AND": (0, 0), "NAND": (0, 1), "OR": (1, 1), "NOR": (1, 0)}
for instance, (master, pins) in cells.items():
    if instance not in combinational:
        continue
    kind, inputs, output = combinational[instance]
    family = re.match(r"[A-Z]+", kind).group(0)
    for pin in inputs:
        if family in ("BUF", "INV", "CKINVDC") and len(inputs) == 1:
            invert = 0 if family == "BUF" else 1
            for value in (0, 1):
                join(fault_index[(instance, pin, value)], fault_index[(instance, output, value ^ invert)])
        elif family in controlling and len(inputs) > 1:
            value, result = controlling[family]
            join(fault_index[(instance, pin, value)], fault_index[(instance, output, result)])
observed_nets = {resolve(name) for name in output_ports}
for net, users in loads.items():
    source = driver.get(net)
    if len(users) != 1 or source is None or source[0] == "port" or net in observed_nets:
        continue
    for value in (0, 1):
        first = fault_index.get((source[0], source[1], value))
        second = fault_index.get((users[0][0], users[0][1], value))
        if first is not None and second is not None:
            join(first, second)

with open(f"{work}/model.txt", "w") as out:
    out.write(f"inputs {input_count}\n")
    out.write(f"gates {len(gates)}\n")
    for table, inputs in gates:
        out.write(f"g {len(inputs)} {table:x} {' '.join(map(str, inputs))}\n")
    domains = ["core_clk", "apb_clk", "tap_clk"]
    for clock, item, name in observe:
        out.write(f"o {'a' if clock == 'all' else domains.index(clock)} {item}\n")
    for item in sorted(x_source):
        out.write(f"x {item}\n")
    for item, name in suspects:
        out.write(f"u {item} {name}\n")
    engine = 0
    for index, (instance, pin, value) in enumerate(faults):
        target = fault_map.get((instance, pin))
        if target and target[0] == "gate":
            out.write(f"f {index} {target[1]} {target[2]} {value}\n")
            engine += 1

# test-logic cones of the memory wrappers, from the structure around each macro
# A wrapper is the hierarchy that holds a macro. Repair buffers that the
# layout placed at the top level are followed as if inside, since they carry
# the wrapper's own nets.
macro_clock_pins = {"clk", "rclk", "wclk"}
wrappers = {}
for instance, (master, pins) in cells.items():
    if base(master) in macro_outputs and "/" in instance:
        wrappers[instance.rsplit("/", 1)[0]] = instance


def wrapper_of(instance):
    for prefix in wrappers:
        if instance.startswith(prefix + "/"):
            return prefix
    return None


inside_cache = {}


def inside(instance, wrapper, depth=0):
    if instance.startswith(wrapper + "/"):
        return True
    if "/" in instance or instance not in combinational or depth > 16:
        return False
    key = (instance, wrapper)
    if key not in inside_cache:
        kind, inputs, output = combinational[instance]
        users = loads.get(cells[instance][1].get(output), [])
        inside_cache[key] = (len(inputs) == 1 and kind.startswith(("BUF", "INV", "HB")) and bool(users)
                             and all(inside(user, wrapper, depth + 1) for user, pin in users))
    return inside_cache[key]


def fan_in(nets, wrapper):
    found = set()
    stack = list(nets)
    while stack:
        source = driver.get(stack.pop())
        if source is None or source[0] == "port":
            continue
        instance = source[0]
        if instance in found or instance not in combinational or not inside(instance, wrapper):
            continue
        found.add(instance)
        kind, inputs, output = combinational[instance]
        stack.extend(cells[instance][1][pin] for pin in inputs if pin in cells[instance][1])
    return found


def fan_out(nets, wrapper):
    found = set()
    stack = list(nets)
    while stack:
        for instance, pin in loads.get(stack.pop(), []):
            if instance in found or instance not in combinational or not inside(instance, wrapper):
                continue
            found.add(instance)
            output = cells[instance][1].get(combinational[instance][2])
            if output:
                stack.append(output)
    return found


cone_of = {}
for wrapper, macro in sorted(wrappers.items()):
    master, macro_pins = cells[macro]
    macro_inputs = [net for pin, net in macro_pins.items()
                    if pin_direction(master, pin) == "input" and pin.split("[")[0] not in macro_clock_pins]
    macro_reads = [net for pin, net in macro_pins.items() if pin_direction(master, pin) == "output"]
    macro_gates = {clock_net_domain[net][1] for pin, net in macro_pins.items()
                   if pin.split("[")[0] in macro_clock_pins and net in clock_net_domain} - {None}
    observation_gates = {instance for instance, (kind_master, pins) in cells.items()
                         if base(kind_master) == "ICGx1" and instance.startswith(wrapper + "/")
                         and instance not in macro_gates}
    flops = [instance for instance in scan_cells if instance.startswith(wrapper + "/")]
    register = [instance for instance in flops if flop_gate.get(instance) in observation_gates]
    others = [instance for instance in flops if instance not in register]

    # read data leaves the wrapper through the multiplexer
    sources = macro_reads + [cells[instance][1]["QN"] for instance in register if "QN" in cells[instance][1]]
    forward = fan_out(sources, wrapper)
    leaving = []
    for instance in forward:
        net = cells[instance][1].get(combinational[instance][2])
        if net in observed_nets or any(not inside(user, wrapper) for user, pin in loads.get(net, [])):
            leaving.append(net)
    multiplexer = forward & fan_in(leaving, wrapper)
    macro_input = fan_in(macro_inputs, wrapper) - multiplexer
    for gate in macro_gates:
        macro_input |= fan_in([cells[gate][1].get("ENA")], wrapper) - multiplexer
    compare = fan_in([cells[instance][1]["D"] for instance in others], wrapper) - multiplexer - macro_input
    compare |= fan_out([cells[instance][1].get("QN") for instance in others], wrapper) - multiplexer - macro_input
    xor = fan_in([cells[instance][1]["D"] for instance in register], wrapper) - multiplexer - macro_input - compare
    clocks = [instance for instance in clock_cells if instance.startswith(wrapper + "/")]
    observation_clocks = {instance for instance in clocks
                          if clock_net_domain.get(cells[instance][1].get("A"), (None, None))[1] in observation_gates}
    for group, kind in ((register, "observation_register"), (observation_gates, "observation_register"),
                        (observation_clocks, "observation_register"), ([macro], "macro"), (clocks, "macro_clock"),
                        (multiplexer, "read_multiplexer"), (macro_input, "macro_input"),
                        (others, "bist_compare"), (compare, "bist_compare"), (xor, "observation_xor")):
        for instance in group:
            cone_of.setdefault(instance, f"{wrapper}:{kind}")


def cone(instance):
    if instance in cone_of:
        return cone_of[instance]
    wrapper = wrapper_of(instance)
    if wrapper:
        return f"{wrapper}:other"
    return (instance.split("/")[0] if instance.startswith("u_") else "top") + ":logic"


with open(f"{work}/fault_list.txt", "w") as out:
    for index, (instance, pin, value) in enumerate(faults):
        target = fault_map.get((instance, pin))
        site = "-"
        if target:
            site = str(target[1] + 2 + input_count) if target[0] == "macro" else str(
                2 + input_count + target[1]) + (f":{target[2]}" if target[2] >= 0 else "")
        out.write(f"{index} {instance} {pin} {value} {base(cells[instance][0])} {site} "
                  f"{role(instance, pin, value)} {find(index)} {cone(instance)}\n")

with open(f"{work}/cells.txt", "w") as out:
    for kind, name in free_inputs:
        out.write(f"{kind} {name}\n")

with open(f"{work}/observe.txt", "w") as out:
    for clock, item, name in observe:
        out.write(f"{clock} {item} {name}\n")
    for instance, (master, pins) in cells.items():
        kind = base(master)
        if kind in macro_outputs:
            for pin, net in pins.items():
                if pin_direction(master, pin) == "input" and net in signal_of_net:
                    out.write(f"sink_macro {signal_of_net[net]} {instance}/{pin}\n")
        elif kind == "DFFASRHQNx1":
            for pin in ("D", "RESETN", "SETN"):
                if pins.get(pin) in signal_of_net:
                    out.write(f"sink_nonscan {signal_of_net[pins[pin]]} {instance}/{pin}\n")
        elif kind == "ICGx1" and instance not in gated_icgs:
            out.write(f"sink_macro {icg_enable[instance]} {instance}/GCLK\n")
    for name in unobserved:
        out.write(f"masked_flop - {name}\n")

with open(f"{work}/kinds.txt", "w") as out:
    out.write("".join("01FX"[kind] for kind in kind_of) + "\n")

print(f"atpg model: {len(cells)} cells, {len(faults)} pin faults, {engine} in the capture model")
print(f"atpg model: {input_count} free inputs ({len(force_ports)} ports, {len(scan_cells)} scan flops), "
      f"{len(gates)} gates, {len(observe)} observation points")
print(f"atpg model: the three-valued pass marks {len(suspects)} observed points unknown"
      + (f", {' '.join(name for item, name in suspects)}" if suspects else ""))
print(f"atpg model: {len(unobserved)} falling-edge flops not observed, "
      f"{sum(1 for value in non_scan.values() if value is None)} of {len(non_scan)} non-scan flops unknown, "
      f"{clock_as_data} clock pins used as data")
