#!/usr/bin/env python3
"""Flag array and bit selects whose index is a signed value narrower than 32 bits.

A size cast keeps the signedness of its operand, so with an int loop variable
x[2'(b + 2)] is indexed by a signed 2-bit value. Slang reads index 3 as -1,
which is out of range, while Verilator takes the same bits as 3, so the RTL
passes in simulation and the synthesized netlist does not. Write the index
as (b + 2) % 4, or cast an unsigned operand.

The arguments are passed to read_slang unchanged, and the check works on the
elaborated syntax tree that it dumps, where every expression carries its type.
"""
import json
import os
import re
import subprocess
import sys

OPERATORS = {
    "Add": "+", "Subtract": "-", "Multiply": "*", "Divide": "/", "Mod": "%",
    "BinaryAnd": "&", "BinaryOr": "|", "BinaryXor": "^", "BinaryXnor": "~^",
    "Equality": "==", "Inequality": "!=", "CaseEquality": "===", "CaseInequality": "!==",
    "GreaterThanEqual": ">=", "GreaterThan": ">", "LessThanEqual": "<=", "LessThan": "<",
    "LogicalAnd": "&&", "LogicalOr": "||", "LogicalShiftLeft": "<<", "LogicalShiftRight": ">>",
    "ArithmeticShiftLeft": "<<<", "ArithmeticShiftRight": ">>>", "Power": "**",
}
UNARY = {
    "Plus": "+", "Minus": "-", "BitwiseNot": "~", "BitwiseAnd": "&", "BitwiseOr": "|",
    "BitwiseXor": "^", "LogicalNot": "!",
}
KEYWORD_TYPES = {
    "byte": (True, 8), "shortint": (True, 16), "int": (True, 32), "integer": (True, 32),
    "longint": (True, 64), "time": (False, 64), "bit": (False, 1), "logic": (False, 1),
    "reg": (False, 1),
}


def symbol_name(reference):
    return reference.split(" ", 1)[-1]


def render(node):
    kind = node.get("kind")
    if kind == "NamedValue":
        return symbol_name(node["symbol"])
    if kind in ("IntegerLiteral", "UnbasedUnsizedIntegerLiteral"):
        return node.get("value", "?")
    if kind == "Conversion":
        return render(node["operand"])
    if kind == "BinaryOp":
        operator = OPERATORS.get(node["op"], node["op"])
        return f"{render(node['left'])} {operator} {render(node['right'])}"
    if kind == "UnaryOp":
        return UNARY.get(node["op"], node["op"]) + render(node["operand"])
    if kind == "ElementSelect":
        return f"{render(node['value'])}[{render(node['selector'])}]"
    if kind == "RangeSelect":
        separator = {"IndexedUp": " +: ", "IndexedDown": " -: "}.get(node.get("selectionKind"), ":")
        return f"{render(node['value'])}[{render(node['left'])}{separator}{render(node['right'])}]"
    if kind == "MemberAccess":
        return f"{render(node['value'])}.{symbol_name(node['member'])}"
    if kind == "Call":
        name = node.get("subroutine", "call")
        name = symbol_name(name) if isinstance(name, str) else name.get("name", "call")
        return f"{name}(...)"
    if kind == "Concatenation":
        return "{" + ", ".join(render(operand) for operand in node.get("operands", [])) + "}"
    return f"<{kind}>"


class Types:
    def __init__(self, root):
        self.declared = {}
        self.collect(root)

    def collect(self, node):
        if isinstance(node, dict):
            if node.get("kind") in ("TypeAlias", "EnumType", "PackedStructType", "PackedUnionType") \
                    and "addr" in node:
                self.declared[str(node["addr"])] = node
            for value in node.values():
                self.collect(value)
        elif isinstance(node, list):
            for value in node:
                self.collect(value)

    def sign_and_width(self, text, depth=0):
        """Return (signed, width) of an integral type, or None when it cannot be decided."""
        text = text.strip()
        if depth > 20:
            return None
        alias = re.match(r"^(\d+) (\S+)$", text)
        if alias:
            node = self.declared.get(alias.group(1))
            if node is None:
                return None
            if node["kind"] == "TypeAlias":
                return self.sign_and_width(node["target"], depth + 1)
            if node["kind"] == "EnumType":
                return self.sign_and_width(node.get("baseType", ""), depth + 1)
            return None
        match = re.match(r"^(\w+)( signed| unsigned)?((?:\[-?\d+:-?\d+\])*)$", text)
        if not match or match.group(1) not in KEYWORD_TYPES:
            return None
        signed, width = KEYWORD_TYPES[match.group(1)]
        if match.group(2):
            signed = match.group(2) == " signed"
        dimensions = re.findall(r"\[(-?\d+):(-?\d+)\]", match.group(3))
        if dimensions:
            width = 1
            for high, low in dimensions:
                width *= abs(int(high) - int(low)) + 1
        return signed, width


def indexes(node, module, found):
    if isinstance(node, dict):
        if node.get("kind") == "InstanceBody":
            module = node.get("name", module)
        if node.get("kind") == "ElementSelect":
            found.append((module, node, node["selector"]))
        elif node.get("kind") == "RangeSelect" and node.get("selectionKind") in ("IndexedUp", "IndexedDown"):
            found.append((module, node, node["left"]))
        for value in node.values():
            indexes(value, module, found)
    elif isinstance(node, list):
        for value in node:
            indexes(value, module, found)


def source_line(files, pieces):
    """Find the first line holding every piece, compared without blanks."""
    wanted = [re.sub(r"\s+", "", piece) for piece in pieces]
    for path in files:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = re.sub(r"\s+", "", line)
                if all(piece in line for piece in wanted):
                    return f"{path}:{number}: "
    return ""


def main():
    arguments = sys.argv[1:]
    if not arguments:
        sys.exit("usage: check_index_signs.py <read_slang arguments>")
    environment = dict(os.environ, TMPDIR="/tmp")
    command = ["yosys", "-q", "-p", "read_slang --dump-ast --no-proc " + " ".join(arguments)]
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit("index signs: read_slang failed, nothing was checked")
    try:
        start = result.stdout.index("{")
        tree, _ = json.JSONDecoder().raw_decode(result.stdout[start:])
    except ValueError:
        sys.exit("index signs: no syntax tree in the read_slang output, nothing was checked")

    types = Types(tree)
    found = []
    indexes(tree, "$root", found)
    if not found:
        sys.exit("index signs: the design has no selects, nothing was checked")

    files = [path for path in arguments if path.endswith((".sv", ".v")) and os.path.isfile(path)]
    reported = set()
    for module, select, index in found:
        decided = types.sign_and_width(index.get("type", ""))
        if decided is None:
            problem = f"an index of type {index.get('type')} whose sign cannot be decided"
        elif decided[0] and decided[1] < 32:
            problem = f"a signed {decided[1]}-bit index"
        else:
            continue
        array = render(select["value"])
        if index.get("kind") == "Conversion" and decided is not None:
            selector = f"{decided[1]}'({render(index['operand'])})"
        else:
            selector = render(index)
        shown = f"{array}[{selector}{']' if select['kind'] == 'ElementSelect' else ' ...]'}"
        if (module, shown) in reported:
            continue
        reported.add((module, shown))
        if index.get("kind") == "Conversion":
            pieces = [array + "[", "'(" + render(index["operand"]) + ")"]
        else:
            pieces = [array + "[" + render(index)]
        print(f"{source_line(files, pieces)}{module}: {shown} has {problem}")

    print(f"index signs: {len(found)} selects, {len(reported)} flagged")
    sys.exit(1 if reported else 0)


if __name__ == "__main__":
    main()
