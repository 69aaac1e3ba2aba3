import gzip
import re
import sys


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Results:
    def __init__(self):
        self.outcomes = []

    def result(self, ok, name, detail):
        self.outcomes.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    def finish(self):
        failed = self.outcomes.count(False)
        print(f"{len(self.outcomes) - failed} passed, {failed} failed")
        sys.exit(1 if failed else 0)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.alias = {}
        self.assigns = []
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
        if not module:
            raise ValueError(f"{path}: no module")
        self.top = plain(module.group(1))
        body = text[module.end():text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                self._declare(keyword, statement)
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((plain(left), plain(right)))
                self._join(plain(left), plain(right))
            else:
                self._instance(statement)

    def _declare(self, direction, statement):
        rest = statement[len(direction):].strip()
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
        names = width.group(3) if width else rest
        for name in names.split(","):
            name = plain(name)
            self.ports[name] = (direction, (int(width.group(1)), int(width.group(2))) if width else None)
            self.port_order.append(name)

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unreadable statement: {statement[:80]}")
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                # a bus pin of a module, most significant bit first
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        self.instances[name] = (cell, pins)

    def _join(self, left, right):
        self.alias[self.find(left)] = self.find(right)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]


class Library:
    def __init__(self, paths, wanted):
        self.cells = {}
        wanted = set(wanted)
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                if match.group(1) in wanted and match.group(1) not in self.cells:
                    self.cells[match.group(1)] = self._cell(text, match.end())

    @staticmethod
    def _group_end(text, start):
        depth = 1
        for brace in re.finditer(r"[{}]", text[start:]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                return start + brace.start()
        raise ValueError("unbalanced Liberty group")

    def _cell(self, text, start):
        end = self._group_end(text, start)
        body = text[start:end]
        gate = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
        cell = {"pins": {}, "ff": None, "latch": None, "gate": gate.group(1) if gate else None}
        position = 0
        for group in re.finditer(r"\b(pin|ff|latch|statetable|bundle|bus|test_cell)\s*\(([^)]*)\)\s*\{", body):
            if group.start() < position:
                continue
            inner_end = self._group_end(body, group.end())
            position = inner_end
            kind, inner = group.group(1), body[group.end():inner_end]
            top = self._top_level(inner)
            if kind == "pin":
                name = group.group(2).strip().strip('"')
                cell["pins"][name] = {
                    "direction": self._attribute(top, "direction"),
                    "function": self._attribute(top, "function"),
                    "role": next((role for role in ("clock", "enable", "test", "out")
                                  if self._attribute(top, f"clock_gate_{role}_pin") == "true"), None),
                }
            elif kind in ("ff", "latch"):
                states = [name.strip().strip('"') for name in group.group(2).split(",")]
                cell[kind] = {"states": states,
                              "clocked_on": self._attribute(top, "clocked_on"),
                              "next_state": self._attribute(top, "next_state"),
                              "enable": self._attribute(top, "enable"),
                              "data_in": self._attribute(top, "data_in")}
        return cell

    @staticmethod
    def _top_level(inner):
        result = []
        depth = 0
        for line in inner.split("\n"):
            if depth == 0:
                result.append(line)
            depth += line.count("{") - line.count("}")
        return "\n".join(result)

    @staticmethod
    def _attribute(text, name):
        match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", text)
        return match.group(1).strip() if match else None

    def direction(self, cell, pin):
        return self.cells[cell]["pins"][pin]["direction"]


def module_ports(path):
    # port directions of the modules in a model file, ANSI or not
    text = re.sub(r"//[^\n]*", "", open(path).read())
    modules = {}
    for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        ports = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;)]*?)(?=[;)]|\b(?:input|output|inout)\b)",
                                       module.group(2), re.S):
            rest = re.sub(r"\b(wire|logic|reg|signed)\b", "", declaration.group(2))
            width = re.search(r"\[(\d+):(\d+)\]", rest)
            rest = re.sub(r"\[[^\]]*\]", "", rest)
            for name in re.findall(r"[A-Za-z_]\w*", rest):
                ports[name] = (declaration.group(1), (int(width.group(1)), int(width.group(2))) if width else None)
        modules[module.group(1)] = ports
    return modules


def verilog_expression(function):
    tokens = re.findall(r"\w+|[!'*&+|^()]", function)
    output = []
    previous_operand = False
    for token in tokens:
        starts_operand = token == "(" or token == "!" or re.match(r"\w", token)
        if previous_operand and starts_operand:
            output.append("&")
        if token == "'":
            raise ValueError(f"postfix inversion in {function}")
        output.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        if token in ("0", "1"):
            output[-1] = "1'b" + token
        previous_operand = token == ")" or bool(re.match(r"\w", token))
    return " ".join(output)


def gate_model(name, cell):
    # the same latch as the repository's model of ICGx1_ASAP7_75t_R
    if cell["gate"] != "latch_posedge_precontrol":
        raise ValueError(f"no simulation model of the clock gate {name} ({cell['gate']})")
    role = {info["role"]: pin for pin, info in cell["pins"].items() if info["role"]}
    clock, enable, test, out = (role.get(key) for key in ("clock", "enable", "test", "out"))
    if None in (clock, enable, test, out):
        raise ValueError(f"clock gate {name} lacks a pin role")
    return (f"module {name} ({out}, {enable}, {test}, {clock});\n"
            f"  output {out};\n  input {enable};\n  input {test};\n  input {clock};\n"
            f"  reg enable_latch;\n"
            f"  always @({clock} or {enable} or {test}) if (!{clock}) enable_latch = {enable} | {test};\n"
            f"  assign {out} = {clock} & enable_latch;\n"
            f"endmodule\n")


def cell_model(name, cell):
    if cell["gate"]:
        return gate_model(name, cell)
    inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
    outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    if cell["ff"]:
        state, inverse = cell["ff"]["states"]
        clock = cell["ff"]["clocked_on"]
        edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge}) {state} <= {verilog_expression(cell['ff']['next_state'])};")
    elif cell["latch"]:
        state, inverse = cell["latch"]["states"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @* if ({verilog_expression(cell['latch']['enable'])}) "
                     f"{state} = {verilog_expression(cell['latch']['data_in'])};")
    for pin in outputs:
        function = cell["pins"][pin]["function"]
        if function is None:
            raise ValueError(f"{name}.{pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(path, cells, library, gate_files):
    # a model file given for a cell takes the place of the one from Liberty
    gate_models = {}
    for gate_file in gate_files:
        for name in re.findall(r"^\s*module\s+(\w+)", open(gate_file).read(), re.M):
            gate_models[name] = gate_file
    with open(path, "w") as models:
        for cell in cells:
            if cell in gate_models:
                continue
            models.write(cell_model(cell, library.cells[cell]))
    return gate_models
