#!/usr/bin/env python3
"""Expand a STIL file into the tester cycles that tests/scan/pattern_tb.sv applies.

usage: stil_vectors.py FILE.stil VECTORS

Only the part of IEEE 1450-1999 that scripts/stil_write.py uses is read:
drive (D, U) and strobe (L, H, X) events, W, C, V, Shift and Loop, and Macro
and Call with '#' data. Anything else is an error.
"""

import re
import sys

PUNCTUATION = "{};=:"


class Failure(Exception):
    pass


TOKEN = re.compile(
    r"""(?P<space>\s+)
      |(?P<line>//[^\n]*)
      |(?P<block>/\*.*?\*/)
      |(?P<ann>Ann\s*\{\*.*?\*\})
      |"(?P<name>[^"]*)"
      |'(?P<expr>[^']*)'
      |(?P<punct>[{};=:])
      |(?P<word>[^\s{};=:"']+)""",
    re.S | re.X,
)


def tokens(text):
    index = 0
    length = len(text)
    while index < length:
        match = TOKEN.match(text, index)
        if not match:
            raise Failure(f"text not understood at character {index}: {text[index:index + 40]!r}")
        index = match.end()
        kind = match.lastgroup
        if kind in ("space", "line", "block"):
            continue
        yield (kind, match.group(kind))


def parse_block(stream, closing):
    """Statements up to the closing brace: (tokens, children or None)."""
    statements = []
    current = []
    for token in stream:
        if token == ("punct", "}"):
            if not closing:
                raise Failure("a closing brace without its block")
            if current:
                raise Failure(f"statement without ';' before '}}': {current}")
            return statements
        if token[0] == "ann":
            statements.append(([token], None))
        elif token == ("punct", ";"):
            statements.append((current, None))
            current = []
        elif token == ("punct", "{"):
            statements.append((current, parse_block(stream, True)))
            current = []
        else:
            current.append(token)
    if closing:
        raise Failure("the file ends inside a block")
    if current:
        raise Failure(f"statement without ';' at the end: {current}")
    return statements


def picoseconds(expression):
    match = re.fullmatch(r"\s*([0-9.]+)\s*(ns|ps)?\s*", expression)
    if not match:
        raise Failure(f"time '{expression}' is not a plain time in ns or ps")
    value = float(match.group(1)) * (1000 if match.group(2) in (None, "ns") else 1)
    return int(round(value))


def data_text(words):
    """Vector data with its repeats expanded."""
    text = []
    repeat = None
    for kind, word in words:
        if kind != "word":
            raise Failure(f"vector data holds {word}")
        if word.startswith("\\r"):
            repeat = int(word[2:])
            continue
        text.append(word * (repeat or 1))
        repeat = None
    return "".join(text)


class Design:
    def __init__(self, statements):
        self.signals = {}
        self.order = []
        self.position = {}
        self.groups = {}
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.bursts = {}
        self.execute = None
        for words, children in statements:
            head = words[0][1] if words else ""
            if head == "STIL" or head == "Header" or head == "ScanStructures" or words[0][0] == "ann":
                continue
            if head == "Signals":
                self.read_signals(children)
            elif head == "SignalGroups":
                for group_words, attributes in children:
                    if group_words[0][0] == "ann":
                        continue
                    if len(group_words) != 3 or group_words[1] != ("punct", "="):
                        raise Failure(f"signal group statement not understood: {group_words}")
                    self.groups[group_words[0][1]] = self.members_of_expression(group_words[2][1])
            elif head == "Timing":
                for table_words, table in children:
                    if table_words[0][1] != "WaveformTable":
                        raise Failure(f"timing statement {table_words[0][1]} not understood")
                    self.read_table(table_words[1][1], table)
            elif head == "PatternBurst":
                names = []
                for list_words, entries in children:
                    if list_words != [("word", "PatList")]:
                        raise Failure(f"pattern burst statement {list_words} not understood")
                    names += [entry_words[0][1] for entry_words, _ in entries]
                self.bursts[words[1][1]] = names
            elif head == "PatternExec":
                for exec_words, _ in children:
                    if exec_words[0][1] == "PatternBurst":
                        self.execute = exec_words[1][1]
            elif head == "Procedures":
                for procedure_words, body in children:
                    self.procedures[procedure_words[0][1]] = body
            elif head == "MacroDefs":
                for macro_words, body in children:
                    self.macros[macro_words[0][1]] = body
            elif head == "Pattern":
                self.patterns[words[1][1]] = children
            else:
                raise Failure(f"block {head} not understood")

    def read_signals(self, children):
        for words, _ in children:
            if words[0][0] == "ann":
                continue
            if len(words) != 2 or words[1][1] not in ("In", "Out"):
                raise Failure(f"signal statement {words} not understood")
            self.signals[words[0][1]] = "in" if words[1][1] == "In" else "out"
            self.position[words[0][1]] = len(self.order)
            self.order.append(words[0][1])

    def members_of_expression(self, expression):
        members = []
        for part in expression.split("+"):
            name = part.strip().strip('"')
            members += self.members(name)
        return members

    def members(self, name):
        if name in self.signals:
            return [name]
        if name in self.groups:
            return self.groups[name]
        raise Failure(f"{name} is neither a signal nor a signal group")

    def read_table(self, name, statements):
        table = {"period": None, "waves": {}}
        for words, children in statements:
            if words and words[0][1] == "Period":
                table["period"] = picoseconds(words[1][1])
            elif words and words[0][1] == "Waveforms":
                for target_words, waveforms in children:
                    for signal in self.members(target_words[0][1]):
                        for characters_words, events in waveforms:
                            characters = characters_words[0][1]
                            for position, character in enumerate(characters):
                                table["waves"][(signal, character)] = self.events(characters, position, events)
            else:
                raise Failure(f"waveform table statement {words} not understood")
        if table["period"] is None:
            raise Failure(f"waveform table {name} has no period")
        self.tables[name] = table

    def events(self, characters, position, statements):
        result = []
        for words, _ in statements:
            if len(words) != 2 or words[0][0] != "expr":
                raise Failure(f"waveform event {words} not understood")
            choices = words[1][1].split("/")
            if len(choices) == 1:
                event = choices[0]
            elif len(choices) == len(characters):
                event = choices[position]
            else:
                raise Failure(f"waveform events {words[1][1]} do not match the characters {characters}")
            if event not in ("D", "U", "L", "H", "X"):
                raise Failure(f"waveform event {event} is not supported")
            if event != "X":
                result.append((picoseconds(words[0][1]), event))
        return result


class Expander:
    def __init__(self, design):
        self.design = design
        self.table = None
        self.assigned = {}
        self.cycles = []
        self.groups = {}
        self.used = 0

    def assign(self, words, parameters):
        if len(words) < 3 or words[1] != ("punct", "="):
            raise Failure(f"assignment {words} not understood")
        target = words[0][1]
        members = self.design.members(target)
        data = data_text(words[2:])
        if len(data) != len(members):
            raise Failure(f"{len(data)} characters for the {len(members)} signals of {target}")
        for signal, character in zip(members, data):
            if character == "#":
                name = target if target in parameters else signal
                if name not in parameters:
                    raise Failure(f"no data passed for {signal}")
                if not parameters[name]:
                    raise Failure(f"the data for {name} is used up")
                character = parameters[name].pop(0)
                self.used += 1
            elif character == "%":
                raise Failure("'%' data is not supported")
            self.assigned[signal] = character

    def cycle(self):
        table = self.design.tables[self.table]
        for signal, character in self.assigned.items():
            if (signal, character) not in table["waves"]:
                raise Failure(f"waveform table {self.table} has no '{character}' for {signal}")
        signals = tuple(sorted(self.assigned, key=self.design.position.get))
        if signals not in self.groups:
            self.groups[signals] = len(self.groups)
        self.cycles.append((self.table, self.groups[signals], "".join(self.assigned[s] for s in signals)))
        self.assigned = {}

    def run(self, statements, parameters):
        for words, children in statements:
            if words and words[0][0] == "ann":
                continue
            if len(words) >= 2 and words[1] == ("punct", ":"):
                words = words[2:]
            head = words[0][1] if words else ""
            if head == "W":
                self.table = words[1][1]
                if self.table not in self.design.tables:
                    raise Failure(f"no waveform table {self.table}")
            elif head in ("V", "C"):
                if self.table is None:
                    raise Failure("a vector before any W statement")
                for assignment, _ in children:
                    if assignment and assignment[0][0] != "ann":
                        self.assign(assignment, parameters)
                if head == "V":
                    self.cycle()
            elif head == "Shift":
                while any(parameters.values()):
                    used = self.used
                    self.run(children, parameters)
                    if self.used == used:
                        raise Failure("a shift that uses none of the data passed")
            elif head == "Loop":
                for _ in range(int(words[1][1])):
                    self.run(children, parameters)
            elif head in ("Call", "Macro"):
                self.call(head, words[1][1], children or [])
            else:
                raise Failure(f"pattern statement {head} not understood")

    def call(self, kind, name, arguments):
        definitions = self.design.procedures if kind == "Call" else self.design.macros
        if name not in definitions:
            raise Failure(f"no {'procedure' if kind == 'Call' else 'macro'} {name}")
        parameters = {}
        for words, _ in arguments:
            if words and words[0][0] == "ann":
                continue
            if len(words) < 3 or words[1] != ("punct", "="):
                raise Failure(f"parameter {words} not understood")
            parameters[words[0][1]] = list(data_text(words[2:]))
        table = self.table
        self.run(definitions[name], parameters)
        self.table = table
        left = [parameter for parameter, data in parameters.items() if data]
        if left:
            raise Failure(f"{name} left data of {left[0]} unused")


def main():
    if len(sys.argv) != 3:
        print("usage: stil_vectors.py FILE.stil VECTORS")
        return 2
    source, target = sys.argv[1:]
    try:
        with open(source) as handle:
            design = Design(parse_block(tokens(handle.read()), False))
        if design.execute is None or design.execute not in design.bursts:
            raise Failure("no PatternExec with a known PatternBurst")
        expander = Expander(design)

        # one segment per statement of the pattern
        # A load_unload carries the load of the pattern in its label and the
        # unload of the pattern loaded before it. A capture belongs to the
        # last pattern loaded.
        segments = []
        loaded = -1
        for pattern in design.bursts[design.execute]:
            if pattern not in design.patterns:
                raise Failure(f"no pattern {pattern}")
            for words, children in design.patterns[pattern]:
                if words and words[0][0] == "ann":
                    continue
                label = words[0][1] if len(words) >= 2 and words[1] == ("punct", ":") else ""
                statement = words[2:] if label else words
                first = len(expander.cycles)
                expander.run([(words, children)], {})
                count = len(expander.cycles) - first
                if count == 0:
                    continue
                head = statement[0][1]
                name = statement[1][1] if len(statement) > 1 else ""
                number = re.fullmatch(r"pattern (\d+)", label)
                if head == "Call" and name == "load_unload":
                    load = int(number.group(1)) if number else -1
                    segments.append(("load_unload", load, loaded, "-", first, count))
                    loaded = load
                elif head == "Call" and name.startswith("capture_"):
                    segments.append(("capture", loaded, loaded, name[len("capture_"):], first, count))
                elif head == "Macro":
                    segments.append(("setup", -1, -1, "-", first, count))
                else:
                    segments.append(("vector", -1, -1, "-", first, count))

        tables = sorted(design.tables)
        with open(target, "w") as out:
            out.write("vectors 1\n")
            out.write(f"counts {len(design.order)} {len(tables)} {len(expander.groups)} "
                      f"{len(segments)} {len(expander.cycles)}\n")
            for index, signal in enumerate(design.order):
                out.write(f"signal {index} {signal} {design.signals[signal]}\n")
            waves = []
            for index, name in enumerate(tables):
                table = design.tables[name]
                out.write(f"table {index} {name} {table['period']}\n")
                for (signal, character), events in sorted(table["waves"].items()):
                    for time, event in events:
                        if time >= table["period"]:
                            raise Failure(f"event at {time} ps in the {table['period']} ps period of {name}")
                        waves.append(f"wave {index} {design.position[signal]} {character} {time} {event}\n")
            out.write(f"waves {len(waves)}\n")
            out.writelines(waves)
            for signals, index in sorted(expander.groups.items(), key=lambda item: item[1]):
                out.write(f"group {index} {len(signals)} "
                          + " ".join(str(design.position[signal]) for signal in signals) + "\n")
            for index, (kind, load, unload, clock, first, count) in enumerate(segments):
                out.write(f"segment {index} {kind} {load} {unload} {clock} {count}\n")
                for table, group, characters in expander.cycles[first : first + count]:
                    out.write(f"v {tables.index(table)} {group} {characters}\n")
            out.write("end\n")
    except Failure as failure:
        print(f"stil vectors: FAIL, {failure}")
        return 1
    loads = sum(1 for segment in segments if segment[0] == "load_unload" and segment[1] >= 0)
    print(f"stil vectors: {len(expander.cycles)} cycles in {len(segments)} segments, {loads} patterns loaded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
