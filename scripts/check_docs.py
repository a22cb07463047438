#!/usr/bin/env python3
"""Parse every document with docutils and cross-check the register map of the
interface description against the register decoders of the RTL."""

import argparse
import io
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# unit module of the top level and the file that decodes its register offsets
REGISTER_FILES = {
    "rdoq_global_regs": ["rtl/top/rdoq_global_regs.sv"],
    "rdoq_rx_link": ["rtl/link/rdoq_rx_regs.sv"],
    "rdoq_tx_link": ["rtl/link/rdoq_tx_regs.sv"],
    "rdoq_bridge_regs": ["rtl/top/rdoq_bridge_regs.sv"],
    "rdoq_trace": ["rtl/trace/rdoq_trace_capture.sv"],
    "rdoq_host": ["rtl/host/rdoq_host_core.sv"],
    "rdoq_engine": ["rtl/engine/rdoq_engine_tables.sv"],
    "rdoq_tile_buffer": ["rtl/tile/rdoq_tile_buffer.sv"],
    "rdoq_level_buffer": ["rtl/level/rdoq_level_buffer.sv"],
}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, problems):
        if problems:
            self.failed += 1
            print(f"FAIL {name}")
            for problem in problems:
                print(f"  {problem}")
        else:
            self.passed += 1
            print(f"pass {name}")


# docutils

def parse_rst(path):
    from docutils.core import publish_doctree
    from docutils.utils import SystemMessage

    stream = io.StringIO()
    settings = {
        "report_level": 2,
        "halt_level": 5,
        "warning_stream": stream,
        "file_insertion_enabled": True,
        "raw_enabled": False,
    }
    text = path.read_text(encoding="utf-8")
    try:
        tree = publish_doctree(text, source_path=str(path), settings_overrides=settings)
    except SystemMessage as error:
        return None, [str(error)]
    problems = [line for line in stream.getvalue().splitlines() if line.strip()]
    return tree, problems


# register map of the document

def section_titles(node):
    from docutils import nodes
    titles = []
    while node is not None:
        if isinstance(node, nodes.section):
            titles.append(node[0].astext())
        node = node.parent
    return titles


def expand_address(text):
    addresses = set()
    for token in re.split(r"[,\s]+and\s+|,\s*", text.strip()):
        token = token.strip()
        if not token:
            continue
        match = re.fullmatch(r"0x([0-9A-Fa-f_]+)(?:\s*-\s*0x([0-9A-Fa-f_]+))?", token)
        if not match:
            raise ValueError(f"cannot read address {token!r}")
        low = int(match.group(1).replace("_", ""), 16)
        high = int(match.group(2).replace("_", ""), 16) if match.group(2) else low
        if high < low:
            raise ValueError(f"reversed range {token!r}")
        addresses.update(range(low, high + 1))
    return addresses


def document_registers(path):
    from docutils import nodes

    tree, problems = parse_rst(path)
    if tree is None:
        return set(), problems
    addresses = set()
    tables = 0
    for table in tree.traverse(nodes.table):
        if "Register map" not in section_titles(table):
            continue
        head = table.next_node(nodes.thead)
        if head is None or head.next_node(nodes.entry).astext().strip() != "Address":
            continue
        tables += 1
        body = table.next_node(nodes.tbody)
        for row in body.children:
            cell = row.children[0].astext()
            try:
                addresses.update(expand_address(cell))
            except ValueError as error:
                problems.append(f"{path.name}: {error}")
    if tables == 0:
        problems.append(f"{path.name}: no register table with an Address column under Register map")
    return addresses, problems


# register decoders of the RTL

def sv_expression_to_python(expression, constants):
    text = expression
    text = re.sub(r"\b(\d+)'\(\s*(\w+)\s*\)", lambda m: str(constants[m.group(2)]) if m.group(2) in constants
                  else m.group(2), text)
    text = re.sub(r"\b\d+'h([0-9A-Fa-f_]+)", lambda m: str(int(m.group(1).replace("_", ""), 16)), text)
    text = re.sub(r"\b\d+'b([01_]+)", lambda m: str(int(m.group(1).replace("_", ""), 2)), text)
    text = re.sub(r"\b\d+'d([0-9_]+)", lambda m: str(int(m.group(1).replace("_", ""))), text)
    text = re.sub(r"rb_addr\[(\d+):(\d+)\]",
                  lambda m: f"((a >> {m.group(2)}) & {(1 << (int(m.group(1)) - int(m.group(2)) + 1)) - 1})", text)
    text = re.sub(r"\brb_addr\b", "a", text)
    text = text.replace("||", " or ").replace("&&", " and ")
    text = re.sub(r"!(?!=)", " not ", text)
    for name, value in constants.items():
        text = re.sub(rf"\b{name}\b", str(value), text)
    if re.search(r"[A-Za-z_]\w*", re.sub(r"\b(a|and|or|not)\b", "", text)):
        raise ValueError(f"cannot evaluate {expression.strip()!r}")
    return "(" + " ".join(text.split()) + ")"


def assigned_expression(source, name):
    match = re.search(rf"assign\s+{name}\s*=\s*(.*?);", source, re.S)
    return match.group(1) if match else None


def package_constants(rtl_dir):
    constants = {}
    for path in rtl_dir.glob("**/*_pkg.sv"):
        for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", path.read_text()):
            constants[name] = int(value)
    return constants


def decode_offsets(path, constants, width):
    source = path.read_text()
    offsets = set()

    # offsets named by localparams
    for value in re.findall(r"localparam\s+logic\s*\[7:0\]\s+REG_\w+\s*=\s*8'h([0-9A-Fa-f]+)", source):
        offsets.add(int(value, 16))

    # case labels that load the read data
    bridge_select = re.search(r"assign\s+bridge\s*=\s*rb_addr\[(\d+)\]", source)
    for bits, value in re.findall(r"(\d+)'h([0-9A-Fa-f]+)\s*:\s*rb_rdata\s*<=", source):
        value = int(value, 16)
        if bridge_select:
            select = int(bridge_select.group(1))
            low = value & ((1 << select) - 1)
            high = value >> select
            for bridge in (0, 1):
                offsets.add((high << (select + 1)) | (bridge << select) | low)
        else:
            offsets.add(value)

    # decode expressions of units that answer through a handshake
    for name in ("local_address", "rx_address", "local_hit", "remote_hit", "is_status", "is_entry"):
        expression = assigned_expression(source, name)
        if expression is None:
            continue
        python = sv_expression_to_python(expression, constants)
        try:
            code = compile(python, f"{path.name}:{name}", "eval")
        except SyntaxError as error:
            raise ValueError(f"cannot evaluate {expression.strip()!r}") from error
        for a in range(1 << width):
            if eval(code, {}, {"a": a}):
                offsets.add(a)
    return offsets


def rtl_registers(rtl_dir):
    problems = []
    top = (rtl_dir / "top" / "rdoq_top.sv").read_text()
    decoder = (rtl_dir / "top" / "rdoq_reg_decoder.sv").read_text()
    constants = package_constants(rtl_dir)

    # ranges of the decoder: pattern bits and target index
    ranges = {}
    for pattern, target in re.findall(r"16'b([01?_]+)\s*:\s*return\s+5'd(\d+)\s*;", decoder):
        bits = pattern.replace("_", "")
        base = int(bits.replace("?", "0"), 2)
        width = bits.count("?")
        ranges[int(target)] = (base, width)
    if not ranges:
        problems.append("no address ranges found in rdoq_reg_decoder.sv")

    # which unit answers each target
    targets = {}
    for module, body in re.findall(r"\b(rdoq_\w+)\s*(?:#\s*\(.*?\)\s*)?\w+\s*\((.*?)\);", top, re.S):
        match = re.search(r"\.rb_valid\(rb_valid\[([^\]]+)\]\)", body)
        if not match:
            continue
        expression = match.group(1)
        for e in (0, 1) if "e" in expression else (0,):
            targets[eval(expression, {}, {"e": e})] = module

    addresses = set()
    for target, (base, width) in sorted(ranges.items()):
        module = targets.get(target)
        if module is None:
            problems.append(f"decoder target {target} has no unit in rdoq_top.sv")
            continue
        files = REGISTER_FILES.get(module)
        if files is None:
            problems.append(f"no register file known for {module}")
            continue
        offsets = set()
        for name in files:
            try:
                offsets |= decode_offsets(rtl_dir.parent / name, constants, width)
            except (OSError, ValueError) as error:
                problems.append(f"{name}: {error}")
        if not offsets:
            problems.append(f"{module}: no register offsets found")
        addresses |= {base + offset for offset in offsets if offset < (1 << width)}
    return addresses, problems


def ranges_text(addresses):
    runs = []
    for address in sorted(addresses):
        if runs and address == runs[-1][1] + 1:
            runs[-1][1] = address
        else:
            runs.append([address, address])
    return ", ".join(f"0x{a:04X}" if a == b else f"0x{a:04X}-0x{b:04X}" for a, b in runs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc-dir", type=pathlib.Path, default=ROOT / "doc")
    parser.add_argument("--interface", type=pathlib.Path, default=None,
                        help="interface description, default interface.rst in the document folder")
    parser.add_argument("--rtl-dir", type=pathlib.Path, default=ROOT / "rtl")
    args = parser.parse_args()
    interface = args.interface or args.doc_dir / "interface.rst"
    results = Results()

    try:
        import docutils  # noqa: F401
    except ImportError:
        results.record("docutils available", ["python3 cannot import docutils"])
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    documents = sorted(args.doc_dir.glob("**/*.rst"))
    if not documents:
        results.record(f"documents in {args.doc_dir}", ["no .rst file found"])
    for path in documents:
        _, problems = parse_rst(path)
        results.record(f"docutils {path.relative_to(args.doc_dir)}", problems)

    if not interface.is_file():
        results.record("register map", [f"{interface} not found"])
    else:
        documented, problems = document_registers(interface)
        implemented, rtl_problems = rtl_registers(args.rtl_dir)
        problems += rtl_problems
        if not problems and not implemented:
            problems.append("no register found in the RTL")
        missing = documented - implemented
        results.record("documented registers exist in the RTL", problems + (
            [f"not decoded by the RTL: {ranges_text(missing)}"] if missing else []))
        absent = implemented - documented
        results.record("RTL registers are documented", problems + (
            [f"not in {interface.name}: {ranges_text(absent)}"] if absent else []))

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
