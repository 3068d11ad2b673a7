import collections
import itertools
import random
import sys

work, scan_path, seed = sys.argv[1], sys.argv[2], int(sys.argv[3])
clock_of_domain = ["clk", "pclk", "tck"]
domain_of_clock = {"core_clk": 0, "apb_clk": 1, "tap_clk": 2}


def fail(message):
    print(f"atpg report: FAIL, {message}")
    sys.exit(1)


# model
inputs = 0
tables, fanin = [], []
for line in open(f"{work}/model.txt"):
    field = line.split()
    if field[0] == "inputs":
        inputs = int(field[1])
    elif field[0] == "g":
        count = int(field[1])
        tables.append(int(field[2], 16))
        fanin.append([int(item) for item in field[3:3 + count]])
first = 2 + inputs
signals = first + len(tables)
kinds = open(f"{work}/kinds.txt").read().strip()
if len(kinds) != signals:
    fail("kinds.txt does not match the model")

free_inputs = [line.split() for line in open(f"{work}/cells.txt")]
force_ports = [name for kind, name in free_inputs if kind == "port"]
scan_cells = [name for kind, name in free_inputs if kind == "state"]

observe, sinks = [], collections.defaultdict(set)
masked_flops = set()
for line in open(f"{work}/observe.txt"):
    kind, item, name = line.split()
    if kind == "masked_flop":
        masked_flops.add(name)
    elif kind.startswith("sink_"):
        sinks[int(item)].add(kind[5:])
    else:
        observe.append((kind, int(item), name))

scan = {}
for line in open(scan_path):
    field = line.split()
    if field and field[0] == "element":
        scan[field[3].replace("\\", "")] = (int(field[1]), int(field[2]), field[4], field[5])

# observability under the scan-mode constants, and structural reach
observed = [False] * signals
reach = [0] * signals
OBSERVED, MACRO, NONSCAN = 1, 2, 4
for kind, item, name in observe:
    observed[item] = True
    reach[item] |= OBSERVED
for item, names in sinks.items():
    reach[item] |= (MACRO if "macro" in names else 0) | (NONSCAN if "nonscan" in names else 0)
passes_cache = {}


def passes(gate, pin):
    table = tables[gate]
    pattern = tuple(kinds[item] for item in fanin[gate])
    key = (table, pattern, pin)
    if key not in passes_cache:
        free = [index for index, kind in enumerate(pattern) if kind in "FX" and index != pin]
        fixed = sum(1 << index for index, kind in enumerate(pattern) if kind == "1")
        result = False
        for values in itertools.product((0, 1), repeat=len(free)):
            minterm = fixed + sum(value << index for value, index in zip(values, free))
            if ((table >> minterm) & 1) != ((table >> (minterm | 1 << pin)) & 1):
                result = True
                break
        passes_cache[key] = result
    return passes_cache[key]


for gate in range(len(tables) - 1, -1, -1):
    signal = first + gate
    for pin, item in enumerate(fanin[gate]):
        reach[item] |= reach[signal]
        if observed[signal] and kinds[signal] not in "01" and passes(gate, pin):
            observed[item] = True

# engine results
engine = {}
for line in open(f"{work}/engine_faults.txt"):
    field = line.split()
    engine[int(field[0])] = (field[1], int(field[2]) if field[1] == "D" else None)

faults = []
for line in open(f"{work}/fault_list.txt"):
    index, instance, pin, value, master, site, role, representative, cone = line.split()
    faults.append((int(index), instance, pin, int(value), master, site, role, int(representative), cone))

# A fault that the solver proves untestable in these cones is a limit of the test
# logic and stays in the coverage count.
test_logic = {
    "observation_register": "observation register",
    "observation_xor": "observation XOR groups",
    "read_multiplexer": "read multiplexer",
    "bist_compare": "BIST compare",
    "macro_input": "macro input cone",
}


def classify(index, pin, value, site, role, cone):
    status, pattern = engine.get(index, (None, None))
    if status == "D":
        return "DT", "capture", pattern
    if role in ("shift", "enable", "clock"):
        return "DC", "chain test", None
    if role == "unused":
        return "UB", "no path to an observed point", None
    if role == "transparent":
        return "ND", "lockup latch held open", None
    if role == "macro":
        return "AU", "macro pin", None
    if role == "nonscan":
        return "AU", "non-scan flop", None
    if role == "tied":
        return "UT", "tied by a scan-mode constant", None
    if status is None:
        fail(f"fault {index} is in the model but has no engine result")
    if ":" in site:
        gate_signal, pin_index = (int(item) for item in site.split(":"))
        source = fanin[gate_signal - first][pin_index]
        if kinds[source] == str(value):
            return "UT", "tied by a scan-mode constant", None
        if kinds[source] == "X":
            return "AU", "macro read data before the X-bounding", None
        visible = observed[gate_signal] and kinds[gate_signal] not in "01" and passes(gate_signal - first, pin_index)
        area = reach[gate_signal]
    else:
        signal = int(site)
        if kinds[signal] == str(value):
            return "UT", "tied by a scan-mode constant", None
        if kinds[signal] == "X":
            return "AU", "macro read data before the X-bounding", None
        visible = observed[signal]
        area = reach[signal]
    if not visible:
        if area & OBSERVED:
            return "UB", "blocked by a scan-mode constant", None
        if area & MACRO:
            return "AU", "observed only at macro inputs", None
        if area & NONSCAN:
            return "AU", "non-scan flop", None
        return "UB", "no path to an observed point", None
    if status == "U":
        kind = cone.split(":")[1]
        if kind in test_logic:
            return "AU", f"no test exists in the {test_logic[kind]}", None
        return "UR", "redundant, no test exists", None
    if status == "X":
        return "AU", "test needs a known macro read value", None
    return "ND", "not detected", None


results = []
for index, instance, pin, value, master, site, role, representative, cone in faults:
    fault_class, reason, pattern = classify(index, pin, value, site, role, cone)
    unit = instance.split("/")[0] if instance.startswith("u_") else "top"
    results.append((index, instance, pin, value, fault_class, reason, pattern, unit, representative, cone))

# counts by class and unit
classes = ["DT", "DC", "UT", "UB", "UR", "AU", "ND"]
by_unit = collections.defaultdict(collections.Counter)
by_reason = collections.Counter()
by_cone = collections.defaultdict(collections.Counter)
for index, instance, pin, value, fault_class, reason, pattern, unit, representative, cone in results:
    by_unit[unit][fault_class] += 1
    by_unit["all"][fault_class] += 1
    by_reason[(fault_class, reason, unit)] += 1
    by_cone[cone][fault_class] += 1


def coverage(counter):
    total = sum(counter.values())
    detected = counter["DT"] + counter["DC"]
    testable = total - counter["UT"] - counter["UB"] - counter["UR"]
    return total, detected, 100.0 * detected / testable if testable else 0.0, 100.0 * detected / total if total else 0.0


collapsed = collections.defaultdict(list)
for item in results:
    collapsed[item[8]].append(item[4])
collapsed_counter = collections.Counter()
for members in collapsed.values():
    if any(member in ("DT", "DC") for member in members):
        collapsed_counter["DT"] += 1
    else:
        collapsed_counter[sorted(members, key=classes.index)[0]] += 1

# patterns
patterns = []
lines = open(f"{work}/engine_patterns.txt").read().split("\n")
heads = [line for line in lines if line.startswith("p ")]
responses = [line for line in lines if line.startswith("r ")]
if len(heads) != len(responses):
    fail("engine patterns and responses differ in count")
port_observe = [(position, name) for position, (kind, item, name) in enumerate(observe) if kind == "all"]
flop_observe = {name: position for position, (kind, item, name) in enumerate(observe) if kind != "all"}
measure_ports = sorted(name for position, name in port_observe)
port_position = {name: position for position, name in port_observe}
with open(f"{work}/patterns.txt", "w") as out:
    out.write("# written by scripts/atpg_report.py from the engine's patterns\n")
    out.write("format bonobo_idx_atpg 1\n")
    for name in force_ports:
        out.write(f"input {name}\n")
    for name in measure_ports:
        out.write(f"output {name}\n")
    for name in scan_cells:
        chain, position, clock, edge = scan[name]
        out.write(f"cell {name} {chain} {position}\n")
    for number, (head, response) in enumerate(zip(heads, responses)):
        domain = int(head.split()[1])
        bits = head.split()[2]
        values = response.split()[1]
        if len(bits) != inputs or len(values) != len(observe):
            fail(f"pattern {number} has the wrong width")
        force = bits[:len(force_ports)]
        load = bits[len(force_ports):]
        measure = "".join(values[port_position[name]] if name in port_position else "X" for name in measure_ports)
        unload = []
        for position, name in enumerate(scan_cells):
            chain, cell_position, clock, edge = scan[name]
            if domain_of_clock[clock] != domain:
                unload.append(load[position])
            elif name in masked_flops:
                unload.append("X")
            else:
                unload.append(values[flop_observe[name]])
        out.write(f"pattern {number} {clock_of_domain[domain]}\n")
        out.write(f"force {force}\nmeasure {measure}\nload {load}\nunload {''.join(unload)}\nend\n")

# fault sample for the gate-level injection
generator = random.Random(seed)
detected = [item for item in results if item[4] in ("DT", "DC")]
undetected = [item for item in results if item[4] in ("UT", "UB", "UR", "AU")]
if len(detected) < 120 or len(undetected) < 40:
    fail(f"the sample needs 120 detected and 40 undetectable faults, the list has {len(detected)} and {len(undetected)}")
sample = sorted(generator.sample(detected, 120) + generator.sample(undetected, 40))
with open(f"{work}/fault_sample.txt", "w") as out:
    out.write(f"# written by scripts/atpg_report.py, seed {seed}\n")
    for index, instance, pin, value, fault_class, reason, pattern, unit, representative, cone in sample:
        shown = pattern if pattern is not None else ("chain" if fault_class == "DC" else "-")
        out.write(f"fault {index} {instance} {pin} {value} {fault_class} {shown}\n")

with open(f"{work}/fault_classes.txt", "w") as out:
    out.write("# written by scripts/atpg_report.py: fault instance pin value class pattern reason cone\n")
    for index, instance, pin, value, fault_class, reason, pattern, unit, representative, cone in results:
        out.write(f"{index} {instance} {pin} {value} {fault_class} "
                  f"{pattern if pattern is not None else '-'} {reason.replace(' ', '_')} {cone}\n")

# report
with open(f"{work}/atpg_report.txt", "w") as out:
    total, detected_count, test_coverage, fault_coverage = coverage(by_unit["all"])
    out.write(f"faults {total} uncollapsed, {len(collapsed)} collapsed\n")
    out.write(f"patterns {len(heads)} capture, 1 chain test\n")
    out.write(f"test coverage {test_coverage:.2f}%, fault coverage {fault_coverage:.2f}%\n")
    c_total, c_detected, c_test, c_fault = coverage(collapsed_counter)
    out.write(f"collapsed test coverage {c_test:.2f}%, fault coverage {c_fault:.2f}%\n\n")
    out.write("unit " + " ".join(classes) + " total test_coverage fault_coverage\n")
    for unit in sorted(by_unit, key=lambda name: (name == "all", name)):
        counter = by_unit[unit]
        total, detected_count, test_coverage, fault_coverage = coverage(counter)
        out.write(f"{unit} " + " ".join(str(counter[name]) for name in classes) +
                  f" {total} {test_coverage:.2f} {fault_coverage:.2f}\n")
    out.write("\nclass reason unit faults\n")
    for (fault_class, reason, unit), count in sorted(by_reason.items(), key=lambda item: -item[1]):
        if fault_class not in ("DT", "DC"):
            out.write(f"{fault_class} {reason.replace(' ', '_')} {unit} {count}\n")
    out.write("\nundetected faults by cell type\n")
    masters = collections.Counter()
    for item, fault in zip(results, faults):
        if item[4] not in ("DT", "DC"):
            masters[(fault[4], item[4])] += 1
    for (master, fault_class), count in masters.most_common(30):
        out.write(f"{master} {fault_class} {count}\n")
    out.write("\nmemory wrapper cones\ncone " + " ".join(classes) + " total test_coverage\n")
    for name in sorted(by_cone):
        if not name.endswith(":logic"):
            counter = by_cone[name]
            out.write(f"{name} " + " ".join(str(counter[item]) for item in classes) +
                      f" {sum(counter.values())} {coverage(counter)[2]:.2f}\n")
    out.write("\nUR faults by cone\n")
    for name in sorted(by_cone):
        if by_cone[name]["UR"]:
            out.write(f"{name} {by_cone[name]['UR']}\n")
    out.write("\nUR faults: cone fault instance pin value\n")
    for index, instance, pin, value, fault_class, reason, pattern, unit, representative, cone in results:
        if fault_class == "UR":
            out.write(f"{cone} {index} {instance} {pin} {value}\n")

total, detected_count, test_coverage, fault_coverage = coverage(by_unit["all"])
print(f"atpg: {total} faults, {len(collapsed)} collapsed, " +
      ", ".join(f"{name} {by_unit['all'][name]}" for name in classes))
print(f"atpg: test coverage {test_coverage:.2f}%, fault coverage {fault_coverage:.2f}%, {len(heads)} patterns")
if by_unit["all"]["ND"]:
    print(f"atpg: {by_unit['all']['ND']} faults not detected")
for name in sorted(by_cone):
    if by_cone[name]["UR"]:
        print(f"atpg: UR {by_cone[name]['UR']} in {name}")
limit = 95.0
if test_coverage < limit:
    fail(f"stuck-at test coverage {test_coverage:.2f}% is below the specification's {limit:.0f}%")
