"""Flat gate-level netlists of the kit's cells, and the cell views that they need.

Names are kept as the layout database spells them: an escaped Verilog name has
its brackets escaped (u_ring.out\\[3\\]), a bit of a bus does not (rd_word[3]).
"""
import re


def database_name(name, escaped):
    if escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


# Cell views

def read_lef_pins(paths):
    """{master: {"class": CLASS, "pins": {pin: direction}}}"""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"class": "", "pins": {}})
                elif master is not None and words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif master is not None and words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INPUT"
                elif pin is not None and words[0] == "DIRECTION":
                    master["pins"][pin] = words[1]
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_liberty_cells(paths):
    """{cell: {"sequential": bool, "functions": {pin: text}}} for the cells of plain Liberty files"""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)
                if match and cell is None:
                    cell = cells.setdefault(match.group(1), {"sequential": False, "functions": {}})
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", text)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                    elif re.match(r"(ff|latch|statetable)\s*\(", text) or "clock_gating_integrated_cell" in text:
                        cell["sequential"] = True
                    elif pin is not None:
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                        if match:
                            cell["functions"][pin] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def parse_function(text):
    """Liberty function to a tree: ("var", name), ("const", 0|1), ("not", x), ("and"|"or"|"xor", a, b)"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def xor():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return tree


class Library:
    """Directions and functions of the kit's cells and the macros' pins"""

    def __init__(self, lefs, liberties):
        self.lef = read_lef_pins(lefs)
        self.liberty = read_liberty_cells(liberties)
        self.trees = {}

    def is_macro(self, master):
        return self.lef.get(master, {}).get("class") == "BLOCK"

    def is_sequential(self, master):
        return self.liberty.get(master, {}).get("sequential", False)

    def is_buffer(self, master):
        return re.match(r"sg13g2_(buf|dlygate)", master) is not None

    def direction(self, master, pin):
        if master not in self.lef:
            raise KeyError(f"no LEF view of {master}")
        return self.lef[master]["pins"].get(pin)

    def bus_bits(self, master, pin):
        """Bit names of a bus pin, most significant first, as a concatenation lists them"""
        bits = []
        for name in self.lef[master]["pins"]:
            match = re.match(rf"{re.escape(pin)}\[(\d+)\]$", name)
            if match:
                bits.append((int(match.group(1)), name))
        return [name for _, name in sorted(bits, reverse=True)]

    def outputs(self, master):
        return [pin for pin, direction in self.lef[master]["pins"].items() if direction == "OUTPUT"]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            text = self.liberty.get(master, {}).get("functions", {}).get(pin)
            self.trees[key] = parse_function(text) if text is not None else None
        return self.trees[key]

    def family(self, master):
        """The master without its drive strength, so that sizes of one gate compare equal"""
        return re.sub(r"_\d+$", "", master)


# Netlists

def split_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:], True
    return token, False


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    """One flat module: ports, cells and, for each net, its driver and loads"""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.escaped_cells = set()
        self.escaped_nets = set()
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
        if body is None:
            raise ValueError(f"{path}: no module")
        statements = self.statements(body.group(1))
        for statement in statements:
            self.statement(statement)
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                direction = self.library.direction(cell.master, pin)
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise ValueError(f"{path}: {net} has two drivers")
                    self.driver[net] = (cell.name, pin)
                elif direction is not None:
                    self.loads.setdefault(net, []).append((cell.name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)
        for port in self.outputs:
            self.loads.setdefault(port, []).append(("", port))

    @staticmethod
    def statements(text):
        """Splits at semicolons outside escaped names"""
        parts = []
        start = 0
        index = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if char == ";":
                parts.append(text[start:index].strip())
                start = index + 1
            index += 1
        return [part for part in parts if part]

    def statement(self, text):
        words = text.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            rest = words[1]
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = []
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for base in match.group(3).split(","):
                    base = base.strip()
                    step = -1 if high >= low else 1
                    names += [f"{base}[{bit}]" for bit in range(high, low + step, step)]
            else:
                names = [name.strip() for name in rest.split(",")]
            names = [split_name(name)[0] for name in names]
            if keyword == "input":
                self.inputs += names
            elif keyword == "output":
                self.outputs += names
            else:
                raise ValueError(f"{self.path}: inout port {names[0]}")
            return
        if keyword in ("wire", "assign", "supply0", "supply1", "tri"):
            if keyword == "assign":
                raise ValueError(f"{self.path}: assign statements are not read: {text[:80]}")
            return
        match = re.match(r"(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", text, re.S)
        if match is None:
            raise ValueError(f"{self.path}: cannot read {text[:80]!r}")
        master = match.group(1)
        name, _ = split_name(match.group(2))
        cell = Cell(name, master)
        if match.group(2).startswith("\\"):
            self.escaped_cells.add(name)
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", match.group(3)):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                items = [item for item in re.findall(r"\\\S+\s|[^\s,{}]+", expression[1:-1])]
                bits = self.library.bus_bits(master, pin)
                if len(bits) != len(items):
                    raise ValueError(f"{self.path}: {name}/{pin} has {len(items)} bits, its LEF {len(bits)}")
                for bit, item in zip(bits, items):
                    cell.pins[bit] = self.net_name(item)
            else:
                bits = self.library.bus_bits(master, pin) if self.library.direction(master, pin) is None else []
                if bits:
                    raise ValueError(f"{self.path}: {name}/{pin} is a bus given as one net")
                cell.pins[pin] = self.net_name(expression)
        if name in self.cells:
            raise ValueError(f"{self.path}: two cells named {name}")
        self.cells[name] = cell

    def net_name(self, token):
        if re.match(r"\d+'[bh]", token):
            raise ValueError(f"{self.path}: constant {token} on a pin; ties are cells in these netlists")
        name, escaped = split_name(token)
        if escaped:
            self.escaped_nets.add(name)
        return name

    def cell_database_name(self, name):
        return database_name(name, name in self.escaped_cells)

    def net_database_name(self, name):
        return database_name(name, name in self.escaped_nets)
