"""Reader for the flat gate-level netlists that OpenROAD's write_verilog gives."""

import re

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
BIT = re.compile(rf"({NAME})\s*(?:\[(\d+)\])?")


def plain(name):
    """Escaped identifiers lose the backslash, so that both spellings meet."""
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}


def split_bits(expression, widths):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = []
        for item in expression[1:-1].split(","):
            parts.extend(split_bits(item, widths))
        return parts
    if not expression:
        return [None]
    if re.match(r"\d+'[bh]", expression):
        base, digits = expression.split("'")
        width = int(base)
        value = int(digits[1:], 2 if digits[0] == "b" else 16)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    found = BIT.fullmatch(expression)
    if not found:
        raise ValueError(f"cannot read connection {expression!r}")
    name, index = plain(found.group(1)), found.group(2)
    if index is None and name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name if index is None else f"{name}[{index}]"]


def read(paths):
    """Modules of every file, by name."""
    modules = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            header, _, rest = body.partition(";")
            module = Module(plain(header.split("(")[0].strip()))
            modules[module.name] = module
            for statement in rest.split(";"):
                statement = " ".join(statement.split())
                if not statement:
                    continue
                keyword = statement.split()[0]
                if keyword in ("input", "output", "inout", "wire"):
                    declared = re.match(rf"{keyword}\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement)
                    for name in declared.group(3).split(","):
                        name = plain(name.strip())
                        if declared.group(1) is not None:
                            module.widths[name] = (int(declared.group(1)), int(declared.group(2)))
                        if keyword != "wire":
                            module.ports[name] = keyword
                elif keyword == "assign":
                    target, source_net = statement[len("assign"):].split("=")
                    for left, right in zip(split_bits(target, module.widths), split_bits(source_net, module.widths)):
                        module.aliases[left] = right
                else:
                    found = re.match(rf"({NAME})\s+({NAME})\s*\((.*)\)$", statement)
                    if not found:
                        raise ValueError(f"{path}: cannot read {statement[:80]!r}")
                    pins = {}
                    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", found.group(3)):
                        pins[pin] = expression
                    module.instances.append((found.group(1), plain(found.group(2)), pins))
    return modules


def count(modules, top, pattern):
    """Instances whose master matches pattern, through the hierarchy below top."""
    total = 0
    for master, _, _ in modules[top].instances:
        if master in modules:
            total += count(modules, master, pattern)
        elif re.match(pattern, master):
            total += 1
    return total
