# Flat gate-level netlists, cell functions from Liberty, and bit-parallel evaluation
import gzip
import hashlib
import re


# Cell views

def tokenize_function(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)


def parse_function(text):
    # Liberty function grammar: ! and postfix ' for not, * & or juxtaposition for and, + | for or, ^ for xor
    tokens = tokenize_function(text)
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
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError("unbalanced function: %s" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", [node, primary()])
        return node

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    node = disjunction()
    if position != len(tokens):
        raise ValueError("trailing tokens in function: %s" % text)
    return node


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.clocks = set()
        self.caps = {}

    def pin_direction(self, pin):
        base = pin.split("[")[0]
        if pin in self.outputs or base in self.outputs:
            return "output"
        if pin in self.inputs or base in self.inputs:
            return "input"
        return None


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
            if match:
                cell = Cell(match.group(1))
                self.cells[cell.name] = cell
                pin = None
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                if match:
                    pin = match.group(2)
                    pin_depth = depth
                    if match.group(1) == "bus":
                        cell.buses[pin] = True
                elif re.match(r"ff\s*\(|latch\s*\(|statetable\s*\(", stripped):
                    if cell.kind == "comb":
                        cell.kind = "flop" if stripped.startswith("ff") else "latch"
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell.kind = "gate"
                elif stripped.startswith("memory") or re.match(r"is_macro_cell\s*:\s*true", stripped):
                    cell.kind = "macro"
                elif pin is not None:
                    if re.match(r"clock\s*:\s*true", stripped):
                        cell.clocks.add(pin)
                    match = re.match(r"capacitance\s*:\s*([0-9.eE+-]+)", stripped)
                    if match and pin not in cell.caps:
                        cell.caps[pin] = float(match.group(1))
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        if match.group(1) == "input" and pin not in cell.inputs:
                            cell.inputs.append(pin)
                        elif match.group(1) == "output":
                            cell.outputs.setdefault(pin, None)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match and pin in cell.outputs:
                        cell.outputs[pin] = parse_function(match.group(1))
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= 0:
                cell = None
        for cell in self.cells.values():
            if cell.kind == "comb" and cell.outputs:
                if all(function is not None and function[0] == "const" for function in cell.outputs.values()):
                    cell.kind = "tie"


# Netlists

class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


def normal_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.assigns = {}
        self.read(path)

    def bits(self, expression):
        # A connection as single-bit nets, most significant first
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_top(expression[1:-1]):
                result += self.bits(part)
            return result
        match = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])
            return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
        if expression.startswith("\\"):
            return [normal_name(expression)]
        match = re.match(r"([\w$]+)\s*\[(\d+):(\d+)\]$", expression)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        match = re.match(r"([\w$]+)\s*\[(\d+)\]$", expression)
        if match:
            return ["%s[%s]" % (match.group(1), match.group(2))]
        if expression in self.widths and self.widths[expression][0] is not None:
            high, low = self.widths[expression]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (expression, bit) for bit in range(high, low + step, step)]
        return [expression]

    def read(self, path):
        with open(path, errors="replace") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
            if match:
                kind, _, high, low, names = match.groups()
                for name in split_top(names):
                    name = normal_name(name)
                    self.widths[name] = (int(high), int(low)) if high is not None else (None, None)
                    if kind != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = kind
                continue
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement)
            if match:
                for target, source in zip(self.bits(match.group(1)), self.bits(match.group(2))):
                    self.assigns[target] = source
                continue
            match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement)
            if not match:
                raise ValueError("netlist %s: cannot read '%s'" % (path, statement[:120]))
            cell_name, name, connections = match.groups()
            name = normal_name(name)
            cell = self.library.cells.get(cell_name)
            pins = {}
            for connection in split_top(connections):
                pin_match = re.match(r"\.(\w+)\s*\((.*)\)$", connection.strip())
                if not pin_match:
                    continue
                pin, expression = pin_match.groups()
                nets = self.bits(expression)
                if cell is not None and pin in cell.buses or len(nets) > 1:
                    for index, net in enumerate(reversed(nets)):
                        pins["%s[%d]" % (pin, index)] = net
                elif nets:
                    pins[pin] = nets[0]
            self.add(name, cell_name, pins)
        for target, source in self.assigns.items():
            self.loads.setdefault(source, []).append((None, target))

    def add(self, name, cell_name, pins):
        cell = self.library.cells.get(cell_name)
        instance = Instance(name, cell_name, pins)
        self.instances[name] = instance
        for pin, net in pins.items():
            direction = cell.pin_direction(pin) if cell is not None else None
            if direction == "output":
                self.driver[net] = (instance, pin)
            elif direction == "input":
                self.loads.setdefault(net, []).append((instance, pin))
        return instance

    def cell(self, instance):
        return self.library.cells.get(instance.cell)

    def clock_source(self, net):
        # Where a clock pin's net comes from, through buffers and inverters: ("port", name),
        # ("gate", instance) or ("cell", instance), with the parity of the inverters on the way
        inverted = False
        for _ in range(64):
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if self.ports.get(net) == "input":
                return ("port", net, inverted)
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net, inverted)
            instance, pin = driver
            cell = self.cell(instance)
            if cell.kind == "gate":
                return ("gate", instance.name, inverted)
            function = cell.outputs.get(pin)
            if cell.kind == "comb" and len(cell.inputs) == 1 and function is not None:
                if function[0] == "not" and function[1][0] == "var":
                    inverted = not inverted
                elif function[0] != "var":
                    return ("cell", instance.name, inverted)
                net = instance.pins.get(cell.inputs[0])
                continue
            return ("cell", instance.name, inverted)
        return ("cell", net, inverted)

    def clocks(self):
        # Clock source of every register, by RTL name, and of every clock gate
        found = {}
        for instance in self.instances.values():
            cell = self.cell(instance)
            if cell is None or cell.kind not in ("flop", "gate"):
                continue
            pins = [pin for pin in cell.inputs if pin in cell.clocks and pin in instance.pins]
            if not pins:
                continue
            key = ("reg", register_name(instance.name)) if cell.kind == "flop" else ("gate", instance.name)
            found[key] = self.clock_source(instance.pins[pins[0]])
        return found


# Evaluation over random or exhaustive patterns, as Python integers of width bits

def register_name(name):
    # A register's RTL name: synthesis appends the kind of flop it inferred ($_DFF_P_,
    # $_SDFF_PP1_, ...), which another synthesis of changed RTL may infer otherwise
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def variable_value(key, width, seed):
    # The same key gets the same pattern in every netlist. A CRC is affine in its message, so
    # registers whose names differ in one index took related patterns: in the FIFOs the enable
    # of entry 1 (free_valid_q, count[3] and write_pointer) never rose in 4,096 patterns.
    digest = hashlib.shake_256(("%s|%d" % (key, seed)).encode()).digest((width + 7) // 8)
    return int.from_bytes(digest, "little") & ((1 << width) - 1)


def compile_function(node, mask):
    kind = node[0]
    if kind == "const":
        value = mask if node[1] else 0
        return lambda inputs: value
    if kind == "var":
        name = node[1]
        return lambda inputs: inputs[name]
    if kind == "not":
        inner = compile_function(node[1], mask)
        return lambda inputs: inner(inputs) ^ mask
    parts = [compile_function(part, mask) for part in node[1]]
    if kind == "and":
        def conjunction(inputs):
            value = mask
            for part in parts:
                value &= part(inputs)
            return value
        return conjunction
    if kind == "or":
        def disjunction(inputs):
            value = 0
            for part in parts:
                value |= part(inputs)
            return value
        return disjunction
    if kind == "xor":
        def exclusive(inputs):
            value = 0
            for part in parts:
                value ^= part(inputs)
            return value
        return exclusive
    raise ValueError(kind)


class Evaluator:
    """Values of a netlist's nets. Free variables are input ports, stored register values and
    macro outputs; held maps an input port to a constant. aliases gives a register the stored
    value of another one, which pairs a spare flop with the new register that it carries."""

    def __init__(self, netlist, width, seed=1, held=None, assigned=None, aliases=None):
        self.netlist = netlist
        self.aliases = aliases or {}
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.held = held or {}
        self.assigned = assigned
        self.values = {}
        self.compiled = {}
        self.support_cache = {}

    def variable(self, key):
        if self.assigned is not None:
            if key not in self.assigned:
                raise KeyError(key)
            return self.assigned[key]
        return variable_value(key, self.width, self.seed)

    def source_key(self, net):
        # The free variable behind a net, or None when a combinational cell drives it
        netlist = self.netlist
        if net in netlist.assigns:
            return None
        if net.startswith("1'b"):
            return ("const", int(net[3]))
        if net in netlist.ports and netlist.ports[net] == "input":
            return ("in", net)
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        instance, pin = driver
        cell = netlist.cell(instance)
        if cell.kind == "flop":
            function = cell.outputs[pin]
            inverted = function is not None and function[0] == "var" and function[1].endswith("N") \
                and not function[1].endswith("NN")
            name = register_name(instance.name)
            return ("reg", self.aliases.get(name, name), inverted)
        if cell.kind in ("macro", "latch", "gate"):
            return ("out", instance.name, pin)
        return None

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                stack.pop()
                if key[0] == "const":
                    values[current] = self.mask if key[1] else 0
                elif key[0] == "in":
                    if key[1] in self.held:
                        values[current] = self.mask if self.held[key[1]] else 0
                    else:
                        values[current] = self.variable(key)
                elif key[0] == "reg":
                    stored = self.variable(("reg", key[1]))
                    values[current] = stored ^ self.mask if key[2] else stored
                elif key[0] == "undriven":
                    values[current] = 0
                else:
                    values[current] = self.variable(key)
                continue
            if current in self.netlist.assigns:
                source = self.netlist.assigns[current]
                if source in values:
                    values[current] = values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            instance, pin = self.netlist.driver[current]
            cell = self.netlist.cell(instance)
            missing = [instance.pins[name] for name in cell.inputs
                       if name in instance.pins and instance.pins[name] not in values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            inputs = {name: values[instance.pins[name]] if name in instance.pins else 0 for name in cell.inputs}
            function = self.compiled.get((cell.name, pin))
            if function is None:
                if cell.outputs.get(pin) is None:
                    raise ValueError("cell %s has no function on %s" % (cell.name, pin))
                function = compile_function(cell.outputs[pin], self.mask)
                self.compiled[(cell.name, pin)] = function
            values[current] = function(inputs)
        return values[net]

    def support(self, net, limit=None):
        # Free variables of a net's cone; stops counting past limit
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.source_key(current)
            if key is not None:
                if key[0] == "in" and key[1] in self.held:
                    continue
                if key[0] == "reg":
                    found.add(("reg", key[1]))
                elif key[0] not in ("const", "undriven"):
                    found.add(key)
                if limit is not None and len(found) > limit:
                    return None
                continue
            if current in self.netlist.assigns:
                stack.append(self.netlist.assigns[current])
                continue
            instance, pin = self.netlist.driver[current]
            cell = self.netlist.cell(instance)
            stack.extend(instance.pins[name] for name in cell.inputs if name in instance.pins)
        return found


def exhaustive_patterns(variables):
    # Truth-table patterns: variable i alternates in blocks of 2^i
    count = len(variables)
    width = 1 << count
    patterns = {}
    for index, key in enumerate(sorted(variables, key=repr)):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        value = 0
        period = 2 * block
        for start in range(0, width, period):
            value |= unit << start
        patterns[key] = value & ((1 << width) - 1)
    return patterns, width


# Proofs past the truth table's reach
# A cone with more free variables than a truth table takes goes to an SMT solver as Boolean
# terms over the same free variables that the evaluator names. Random patterns cannot stand in:
# a cone that compares 32 bits with a constant (a packet's signature) is low in every pattern,
# so two nets that differ only where it is high look equal.
SMT_SOLVER = ["z3", "-smt2", "-in"]
SMT_TIMEOUT_S = 60


def smt_node(node, bindings):
    kind = node[0]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "var":
        return bindings[node[1]]
    if kind == "not":
        return "(not %s)" % smt_node(node[1], bindings)
    parts = [smt_node(part, bindings) for part in node[1]]
    if len(parts) == 1:
        return parts[0]
    if kind == "and":
        return "(and %s)" % " ".join(parts)
    if kind == "or":
        return "(or %s)" % " ".join(parts)
    if kind == "xor":
        term = parts[0]
        for part in parts[1:]:
            term = "(xor %s %s)" % (term, part)
        return term
    raise ValueError(kind)


class SmtProblem:
    """Cones of one or more evaluators as SMT-LIB Boolean terms over shared free variables."""

    def __init__(self):
        self.lines = ["(set-logic QF_UF)"]
        self.variables = {}
        self.terms = {}

    def variable(self, key):
        name = self.variables.get(key)
        if name is None:
            name = "v%d" % len(self.variables)
            self.variables[key] = name
            self.lines.append("(declare-const %s Bool)" % name)
        return name

    def term(self, evaluator, net):
        # The name of a defined term for the net, defining its cone first
        memo = self.terms.setdefault(id(evaluator), {})
        netlist = evaluator.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = evaluator.source_key(current)
            if key is not None:
                stack.pop()
                if key[0] == "const":
                    memo[current] = "true" if key[1] else "false"
                elif key[0] == "in":
                    if key[1] in evaluator.held:
                        memo[current] = "true" if evaluator.held[key[1]] else "false"
                    else:
                        memo[current] = self.variable(key)
                elif key[0] == "reg":
                    stored = self.variable(("reg", key[1]))
                    memo[current] = "(not %s)" % stored if key[2] else stored
                elif key[0] == "undriven":
                    memo[current] = "false"
                else:
                    memo[current] = self.variable(key)
                continue
            if current in netlist.assigns:
                source = netlist.assigns[current]
                if source in memo:
                    memo[current] = memo[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            instance, pin = netlist.driver[current]
            cell = netlist.cell(instance)
            missing = [instance.pins[name] for name in cell.inputs
                       if name in instance.pins and instance.pins[name] not in memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            function = cell.outputs.get(pin)
            if function is None:
                raise ValueError("cell %s has no function on %s" % (cell.name, pin))
            bindings = {name: memo[instance.pins[name]] if name in instance.pins else "false"
                        for name in cell.inputs}
            name = "t%d_%d" % (len(self.terms) - 1, len(memo))
            self.lines.append("(define-fun %s () Bool %s)" % (name, smt_node(function, bindings)))
            memo[current] = name
        return memo[net]

    def unsatisfiable(self, assertion):
        """True when no assignment meets the assertion, False when one does, None when the
        solver gives no answer (missing, timed out or unknown)."""
        import subprocess
        text = "\n".join(self.lines + ["(assert %s)" % assertion, "(check-sat)", ""])
        try:
            result = subprocess.run(SMT_SOLVER + ["-T:%d" % SMT_TIMEOUT_S], input=text, capture_output=True,
                                    text=True, timeout=SMT_TIMEOUT_S + 30)
        except (OSError, subprocess.TimeoutExpired):
            return None
        answer = result.stdout.strip().splitlines()[:1]
        if answer == ["unsat"]:
            return True
        if answer == ["sat"]:
            return False
        return None


def smt_equal(first, first_net, second, second_net, inverted=False):
    problem = SmtProblem()
    one = problem.term(first, first_net)
    two = problem.term(second, second_net)
    if inverted:
        two = "(not %s)" % two
    return problem.unsatisfiable("(distinct %s %s)" % (one, two))
