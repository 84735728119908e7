import re

BLOCK_ORDER = ["Header", "Signals", "SignalGroups", "ScanStructures", "Timing", "PatternBurst",
               "PatternExec", "Procedures", "Pattern"]


class StilError(Exception):
    pass


# TOKENS

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*)
  | (?P<ann>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expr>'[^']*')
  | (?P<punct>[{};:=])
  | (?P<word>[^\s{};:="']+)
""", re.VERBOSE | re.DOTALL)


class Token:
    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line

    def __repr__(self):
        return f"{self.text!r} (line {self.line})"


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "string" or kind == "expr":
            tokens.append(Token(kind, value[1:-1], line))
        elif kind in ("punct", "word"):
            tokens.append(Token(kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Stream:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return Token("end", "<end of file>", self.tokens[-1].line if self.tokens else 0)

    def next(self):
        token = self.peek()
        if token.kind == "end":
            raise StilError("unexpected end of file")
        self.index += 1
        return token

    def expect(self, text):
        token = self.next()
        if token.text != text or token.kind not in ("punct", "word"):
            raise StilError(f"line {token.line}: expected {text!r}, found {token.text!r}")
        return token

    def name(self):
        token = self.next()
        if token.kind not in ("string", "word"):
            raise StilError(f"line {token.line}: expected a name, found {token.text!r}")
        return token.text

    def at(self, text):
        token = self.peek()
        return token.kind in ("punct", "word") and token.text == text

    def data(self):
        """Waveform characters up to the closing semicolon, spaces ignored."""
        parts = []
        while not self.at(";"):
            token = self.next()
            if token.kind != "word" or not re.fullmatch(r"[A-Za-z0-9#]+", token.text):
                raise StilError(f"line {token.line}: unexpected {token.text!r} in vector data")
            parts.append(token.text)
        self.expect(";")
        return "".join(parts)

    def unknown(self, where):
        token = self.peek()
        raise StilError(f"line {token.line}: unknown statement {token.text!r} in {where}")


# FILE MODEL

class ScanChain:
    def __init__(self, name):
        self.name = name
        self.length = None
        self.scan_in = None
        self.scan_out = None
        self.scan_enable = None
        self.cells = []


class Call:
    """One procedure call or one run of plain vectors, expanded to vectors."""

    def __init__(self, procedure, parameters, line):
        self.procedure = procedure
        self.parameters = parameters
        self.line = line
        self.vectors = []


class Pattern:
    def __init__(self, label):
        self.label = label
        self.calls = []


class Stil:
    def __init__(self):
        self.signals = {}
        self.groups = {}
        self.chains = []
        self.waveforms = {}
        self.period = None
        self.procedures = {}
        self.patterns = []


# READER

def parse_header(stream, stil):
    stream.expect("{")
    while not stream.at("}"):
        keyword = stream.next().text
        if keyword in ("Title", "Date", "Source"):
            stream.name()
            stream.expect(";")
        elif keyword == "History":
            stream.expect("{")
            stream.expect("}")
        else:
            stream.index -= 1
            stream.unknown("Header")
    stream.expect("}")


def parse_signals(stream, stil):
    stream.expect("{")
    while not stream.at("}"):
        name = stream.name()
        direction = stream.next()
        if direction.text not in ("In", "Out"):
            raise StilError(f"line {direction.line}: signal {name} has direction {direction.text!r}")
        if name in stil.signals:
            raise StilError(f"line {direction.line}: signal {name} declared twice")
        stil.signals[name] = direction.text
        stream.expect(";")
    stream.expect("}")


def parse_groups(stream, stil):
    stream.expect("{")
    while not stream.at("}"):
        name = stream.name()
        stream.expect("=")
        token = stream.next()
        if token.kind != "expr":
            raise StilError(f"line {token.line}: group {name} is not a quoted expression")
        members = []
        for part in token.text.split("+"):
            member = part.strip()
            if len(member) > 1 and member[0] == '"' and member[-1] == '"':
                member = member[1:-1]
            if member not in stil.signals:
                raise StilError(f"line {token.line}: group {name} names unknown signal {member!r}")
            members.append(member)
        if name in stil.groups or name in stil.signals:
            raise StilError(f"line {token.line}: group name {name} is used twice")
        stil.groups[name] = members
        stream.expect(";")
    stream.expect("}")


def parse_scan_structures(stream, stil):
    if not stream.at("{"):
        stream.name()
    stream.expect("{")
    while not stream.at("}"):
        if not stream.at("ScanChain"):
            stream.unknown("ScanStructures")
        stream.next()
        chain = ScanChain(stream.name())
        stream.expect("{")
        while not stream.at("}"):
            keyword = stream.next()
            if keyword.text == "ScanLength":
                length = stream.next()
                if not length.text.isdigit():
                    raise StilError(f"line {length.line}: ScanLength {length.text!r}")
                chain.length = int(length.text)
                stream.expect(";")
            elif keyword.text in ("ScanIn", "ScanOut", "ScanEnable"):
                signal = stream.name()
                if signal not in stil.signals:
                    raise StilError(f"line {keyword.line}: {keyword.text} names unknown signal {signal}")
                setattr(chain, {"ScanIn": "scan_in", "ScanOut": "scan_out",
                                "ScanEnable": "scan_enable"}[keyword.text], signal)
                stream.expect(";")
            elif keyword.text == "ScanCells":
                while not stream.at(";"):
                    chain.cells.append(stream.name())
                stream.expect(";")
            else:
                stream.index -= 1
                stream.unknown(f"ScanChain {chain.name}")
        stream.expect("}")
        if chain.length != len(chain.cells):
            raise StilError(f"chain {chain.name}: ScanLength {chain.length} but {len(chain.cells)} ScanCells")
        stil.chains.append(chain)
    stream.expect("}")


def parse_time(text, line):
    match = re.fullmatch(r"\s*([0-9.]+)\s*ns\s*", text)
    if not match:
        raise StilError(f"line {line}: time {text!r} is not in ns")
    return float(match.group(1))


def parse_timing(stream, stil):
    if not stream.at("{"):
        stream.name()
    stream.expect("{")
    while not stream.at("}"):
        if not stream.at("WaveformTable"):
            stream.unknown("Timing")
        stream.next()
        table = stream.name()
        if table in stil.waveforms:
            raise StilError(f"WaveformTable {table} declared twice")
        events = {}
        stil.waveforms[table] = events
        stream.expect("{")
        while not stream.at("}"):
            keyword = stream.next()
            if keyword.text == "Period":
                period = stream.next()
                if period.kind != "expr":
                    raise StilError(f"line {period.line}: Period is not a quoted time")
                stil.period = parse_time(period.text, period.line)
                stream.expect(";")
            elif keyword.text == "Waveforms":
                stream.expect("{")
                while not stream.at("}"):
                    reference = stream.name()
                    stream.expect("{")
                    while not stream.at("}"):
                        wfcs = stream.next()
                        if wfcs.kind != "word" or not wfcs.text.isalnum():
                            raise StilError(f"line {wfcs.line}: bad waveform characters {wfcs.text!r}")
                        stream.expect("{")
                        timeline = [[] for _ in wfcs.text]
                        while not stream.at("}"):
                            time = stream.next()
                            if time.kind != "expr":
                                raise StilError(f"line {time.line}: expected an event time, found {time.text!r}")
                            at = parse_time(time.text, time.line)
                            event = stream.next()
                            choices = event.text.split("/")
                            if len(choices) == 1:
                                choices = choices * len(wfcs.text)
                            if len(choices) != len(wfcs.text) or not all(
                                    choice in ("D", "U", "P", "N", "Z", "L", "H", "X", "x")
                                    for choice in choices):
                                raise StilError(f"line {event.line}: event {event.text!r} for {wfcs.text}")
                            for index, choice in enumerate(choices):
                                timeline[index].append((at, choice))
                            stream.expect(";")
                        stream.expect("}")
                        for signal in expand(stil, reference, wfcs.line):
                            for index, wfc in enumerate(wfcs.text):
                                if (signal, wfc) in events:
                                    raise StilError(f"line {wfcs.line}: WFC {wfc} of {signal} defined twice")
                                events[(signal, wfc)] = timeline[index]
                    stream.expect("}")
                stream.expect("}")
            else:
                stream.index -= 1
                stream.unknown(f"WaveformTable {table}")
        stream.expect("}")
    stream.expect("}")


def parse_burst(stream, stil):
    stream.name()
    stream.expect("{")
    stream.expect("PatList")
    stream.expect("{")
    while not stream.at("}"):
        stil.burst = stream.name()
        stream.expect(";")
    stream.expect("}")
    stream.expect("}")


def parse_exec(stream, stil):
    stream.expect("{")
    while not stream.at("}"):
        keyword = stream.next()
        if keyword.text in ("PatternBurst", "Timing"):
            stream.name()
            stream.expect(";")
        else:
            stream.index -= 1
            stream.unknown("PatternExec")
    stream.expect("}")


def parse_vector(stream):
    """V { name = data; ... } as a list of (name, data)."""
    stream.expect("{")
    entries = []
    while not stream.at("}"):
        name = stream.name()
        stream.expect("=")
        entries.append((name, stream.data()))
    stream.expect("}")
    return entries


def parse_body(stream, where, allow_shift, allow_call, allow_label):
    """Statements of a procedure or pattern: W, V, Shift, Call, with labels."""
    statements = []
    stream.expect("{")
    while not stream.at("}"):
        label = None
        if allow_label and stream.peek(1).text == ":" and stream.peek(1).kind == "punct":
            label = stream.name()
            stream.expect(":")
        token = stream.next()
        if token.text == "W":
            statements.append(("W", stream.name(), label, token.line))
            stream.expect(";")
        elif token.text == "V":
            statements.append(("V", parse_vector(stream), label, token.line))
        elif token.text == "Shift" and allow_shift:
            inner = parse_body(stream, f"Shift in {where}", False, False, False)
            if not inner or any(statement[0] != "V" for statement in inner):
                raise StilError(f"line {token.line}: a Shift block must hold V statements only")
            statements.append(("Shift", inner, label, token.line))
        elif token.text == "Call" and allow_call:
            procedure = stream.name()
            parameters = {}
            stream.expect("{")
            while not stream.at("}"):
                name = stream.name()
                stream.expect("=")
                if name in parameters:
                    raise StilError(f"line {token.line}: parameter {name} given twice")
                parameters[name] = stream.data()
            stream.expect("}")
            statements.append(("Call", (procedure, parameters), label, token.line))
        else:
            stream.index -= 1
            stream.unknown(where)
    stream.expect("}")
    return statements


def parse_procedures(stream, stil):
    stream.expect("{")
    while not stream.at("}"):
        name = stream.name()
        if name in stil.procedures:
            raise StilError(f"procedure {name} declared twice")
        stil.procedures[name] = parse_body(stream, f"procedure {name}", True, False, False)
    stream.expect("}")


def parse_pattern(stream, stil):
    stil.pattern_name = stream.name()
    stil.pattern_body = parse_body(stream, f"Pattern {stil.pattern_name}", False, True, True)


PARSERS = {"Header": parse_header, "Signals": parse_signals, "SignalGroups": parse_groups,
           "ScanStructures": parse_scan_structures, "Timing": parse_timing, "PatternBurst": parse_burst,
           "PatternExec": parse_exec, "Procedures": parse_procedures, "Pattern": parse_pattern}


def expand(stil, name, line):
    if name in stil.signals:
        return [name]
    if name in stil.groups:
        return stil.groups[name]
    raise StilError(f"line {line}: unknown signal or group {name!r}")


# EXECUTION

class Machine:
    """Applies V statements and calls, keeping each signal's last WFC."""

    def __init__(self, stil, order):
        self.stil = stil
        self.order = order
        self.state = {signal: None for signal in order}
        self.table = None

    def assign(self, entries, parameters, line):
        if self.table is None:
            raise StilError(f"line {line}: vector before any W statement")
        for name, data in entries:
            signals = expand(self.stil, name, line)
            if data == "#":
                if name not in parameters:
                    raise StilError(f"line {line}: no parameter {name} for '#'")
                queue = parameters[name]
                if len(queue) < len(signals):
                    raise StilError(f"line {line}: parameter {name} runs out")
                data = "".join(queue[:len(signals)])
                del queue[:len(signals)]
            elif "#" in data:
                raise StilError(f"line {line}: '#' mixed with data in {name}")
            if len(data) != len(signals):
                raise StilError(f"line {line}: {name} takes {len(signals)} WFCs, given {data!r}")
            for signal, wfc in zip(signals, data):
                if (signal, wfc) not in self.stil.waveforms[self.table]:
                    raise StilError(f"line {line}: WFC {wfc!r} of {signal} is not in WaveformTable {self.table}")
                self.state[signal] = wfc

    def emit(self, call, line):
        missing = [signal for signal in self.order if self.state[signal] is None]
        if missing:
            raise StilError(f"line {line}: vector leaves {', '.join(missing[:4])} without a WFC")
        call.vectors.append("".join(self.state[signal] for signal in self.order))

    def run(self, statements, call, parameters):
        for kind, body, _label, line in statements:
            if kind == "W":
                if body not in self.stil.waveforms:
                    raise StilError(f"line {line}: unknown WaveformTable {body}")
                self.table = body
            elif kind == "V":
                self.assign(body, parameters, line)
                self.emit(call, line)
            elif kind == "Shift" and len(body) == 1:
                self.shift(body[0][1], call, parameters, line)
            elif kind == "Shift":
                used = [name for inner in body for name, data in inner[1] if data == "#"]
                while True:
                    left = [name for name in used if parameters.get(name)]
                    if not left:
                        break
                    if len(left) != len(used):
                        raise StilError(f"line {line}: Shift parameters end unevenly ({', '.join(used[:3])})")
                    for _kind, entries, _inner_label, inner_line in body:
                        self.assign(entries, parameters, inner_line)
                        self.emit(call, inner_line)

    def shift(self, entries, call, parameters, line):
        """A Shift of one V, built column by column."""
        if self.table is None:
            raise StilError(f"line {line}: vector before any W statement")
        columns = {}
        repeats = set()
        for name, data in entries:
            signals = expand(self.stil, name, line)
            if data == "#":
                queue = parameters.get(name)
                if queue is None:
                    raise StilError(f"line {line}: no parameter {name} for '#'")
                if len(queue) % len(signals):
                    raise StilError(f"line {line}: parameter {name} does not fill whole vectors")
                repeats.add(len(queue) // len(signals))
                text = "".join(queue)
                for offset, signal in enumerate(signals):
                    columns[signal] = text[offset::len(signals)]
                del queue[:]
            elif "#" in data or len(data) != len(signals):
                raise StilError(f"line {line}: {name} takes {len(signals)} WFCs, given {data!r}")
            else:
                for signal, wfc in zip(signals, data):
                    columns[signal] = wfc
        if len(repeats) > 1:
            raise StilError(f"line {line}: Shift parameters end unevenly")
        count = repeats.pop() if repeats else 0
        if count == 0:
            return
        order = []
        for signal in self.order:
            column = columns.get(signal, self.state[signal])
            if column is None:
                raise StilError(f"line {line}: vector leaves {signal} without a WFC")
            if len(column) == 1:
                column = column * count
            for wfc in set(column):
                if (signal, wfc) not in self.stil.waveforms[self.table]:
                    raise StilError(f"line {line}: WFC {wfc!r} of {signal} is not in WaveformTable {self.table}")
            self.state[signal] = column[-1]
            order.append(column)
        call.vectors.extend(map("".join, zip(*order)))

    def call(self, procedure, parameters, line):
        if procedure not in self.stil.procedures:
            raise StilError(f"line {line}: Call of unknown procedure {procedure}")
        queues = {name: list(data) for name, data in parameters.items()}
        for name in queues:
            expand(self.stil, name, line)
        call = Call(procedure, parameters, line)
        saved_table = self.table
        self.run(self.stil.procedures[procedure], call, queues)
        self.table = saved_table
        left = [name for name, queue in queues.items() if queue]
        if left:
            raise StilError(f"line {line}: Call {procedure} leaves data of {', '.join(left[:4])} unused")
        return call


def read(path, order):
    """Reads the pattern file and expands every vector, signals in the given order."""
    stream = Stream(tokenize(open(path).read()))
    first = [stream.next().text for _ in range(3)] if len(stream.tokens) >= 3 else []
    if first != ["STIL", "1.0", ";"]:
        raise StilError("the file does not open with 'STIL 1.0;'")
    stil = Stil()
    blocks = []
    while stream.peek().kind != "end":
        token = stream.next()
        if token.text not in PARSERS:
            raise StilError(f"line {token.line}: unknown block {token.text!r}")
        blocks.append(token.text)
        PARSERS[token.text](stream, stil)
    if blocks != BLOCK_ORDER:
        raise StilError(f"blocks are {' '.join(blocks)}, not {' '.join(BLOCK_ORDER)}")
    if set(order) != set(stil.signals):
        extra = sorted(set(stil.signals) - set(order))
        missing = sorted(set(order) - set(stil.signals))
        raise StilError(f"signals differ from the chip's ports: extra {extra[:4]}, missing {missing[:4]}")

    # PATTERN
    machine = Machine(stil, order)
    current = None
    labels = set()
    for kind, body, label, line in stil.pattern_body:
        if label is not None:
            if label in labels:
                raise StilError(f"line {line}: label {label!r} used twice")
            labels.add(label)
            current = Pattern(label)
            stil.patterns.append(current)
        if kind == "W":
            if body not in stil.waveforms:
                raise StilError(f"line {line}: unknown WaveformTable {body}")
            machine.table = body
            continue
        if current is None:
            raise StilError(f"line {line}: vector or call before the first label")
        if kind == "V":
            if not current.calls or current.calls[-1].procedure is not None:
                current.calls.append(Call(None, {}, line))
            machine.assign(body, {}, line)
            machine.emit(current.calls[-1], line)
        elif kind == "Call":
            procedure, parameters = body
            current.calls.append(machine.call(procedure, parameters, line))
    return stil
