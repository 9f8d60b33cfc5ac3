#!/usr/bin/env python3
# ============================================================================
# workload_activity.py : RTL trace to SAIF in the netlists' names
# ============================================================================

import argparse
import re
import sys

FLOP_NAME = re.compile(r"^(.*)\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_$")
ESCAPED = re.compile(r"\\\S+\s")
SAIF_SPECIAL = re.compile(r"([^A-Za-z0-9_])")


class ActivityError(Exception):
    pass


# ============================================================================
# Trace
# ============================================================================

class Trace:
    """Declarations of a VCD file and the value changes of chosen bits"""

    def __init__(self, path):
        self.path = path
        self.scopes = set()
        self.variables = {}
        self.elements = {}
        self.timescale_ps = None
        self.header_lines = 0
        self._read_header()

    def _read_header(self):
        tokens = []
        with open(self.path) as file:
            for line in file:
                self.header_lines += 1
                tokens.extend(line.split())
                if "$enddefinitions" in line:
                    break
            else:
                raise ActivityError(f"{self.path}: no $enddefinitions")

        scope = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            end = tokens.index("$end", index)
            fields = tokens[index + 1:end]
            if token == "$scope":
                scope.append(fields[1])
                self.scopes.add(".".join(scope))
            elif token == "$upscope":
                scope.pop()
            elif token == "$timescale":
                self.timescale_ps = timescale_ps("".join(fields))
            elif token == "$var":
                self._add_variable(scope, fields)
            index = end + 1
        if self.timescale_ps is None:
            raise ActivityError(f"{self.path}: no $timescale")

    def _add_variable(self, scope, fields):
        kind, width, code, name = fields[0], int(fields[1]), fields[2], fields[3]
        if kind == "real":
            return
        ranged = len(fields) > 4
        msb, lsb = width - 1, 0
        if ranged:
            match = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", fields[4])
            if not match:
                raise ActivityError(f"{self.path}: range {fields[4]} of {name} not read")
            msb = int(match.group(1))
            lsb = int(match.group(2)) if match.group(2) is not None else msb
        if abs(msb - lsb) + 1 != width:
            raise ActivityError(f"{self.path}: {name} is {width} bits wide with range [{msb}:{lsb}]")
        self.variables[(".".join(scope), name)] = (code, msb, lsb, ranged)
        element = re.fullmatch(r"([^\[]+)((?:\[\d+\])+)", name)
        if element:
            indices = tuple(int(index) for index in re.findall(r"\d+", element.group(2)))
            self.elements.setdefault((".".join(scope), element.group(1)), []).append((indices, name))

    def bit(self, scope, name, index):
        """Code and bit offset of name[index] in scope, or None"""
        entry = self.variables.get((scope, name))
        if entry is None:
            return None
        code, msb, lsb, ranged = entry
        if index is None:
            return (code, 0) if msb == lsb else None
        if not ranged or not min(msb, lsb) <= index <= max(msb, lsb):
            return None
        return code, abs(index - lsb)

    def flattened_bit(self, scope, stem, index):
        """Bit of an unpacked array that synthesis flattened into one vector,
        element 0 at the top, as it does for arrays declared [N]"""
        elements = sorted(self.elements.get((scope, stem), []))
        if not elements:
            return None
        widths = {abs(self.variables[(scope, name)][1] - self.variables[(scope, name)][2]) + 1
                  for _, name in elements}
        if len(widths) != 1:
            return None
        width = widths.pop()
        position = len(elements) - 1 - index // width
        if not 0 <= position < len(elements):
            return None
        code, msb, lsb, ranged = self.variables[(scope, elements[position][1])]
        return code, index % width

    def indices(self, scope, name):
        """Every index of a variable, or [None] for one without a range"""
        code, msb, lsb, ranged = self.variables[(scope, name)]
        if not ranged:
            return [None]
        return list(range(min(msb, lsb), max(msb, lsb) + 1))

    def activity(self, wanted, start, end):
        """T0, T1 and TC of every wanted (code, offset) over start..end"""
        by_code = {}
        for code, offset in wanted:
            by_code.setdefault(code, set()).add(offset)
        mask = {code: sum(1 << offset for offset in offsets) for code, offsets in by_code.items()}
        value = {code: 0 for code in by_code}
        seen = set()

        high = {}
        toggles = {}
        since = {}
        started = False
        time = None

        def change(code, new):
            old = value[code]
            value[code] = new
            if not started:
                seen.add(code)
                return
            diff = (old ^ new) & mask[code]
            while diff:
                low = diff & -diff
                offset = low.bit_length() - 1
                key = (code, offset)
                toggles[key] = toggles.get(key, 0) + 1
                if old & low:
                    high[key] = high.get(key, 0) + time - since.get(key, start)
                since[key] = time
                diff ^= low

        with open(self.path) as file:
            for _ in range(self.header_lines):
                next(file)
            for line in file:
                first = line[:1]
                if not line.strip():
                    continue
                if first == "#":
                    time = int(line[1:])
                    if time > end:
                        break
                    if not started and time > start:
                        self._check_start(seen, by_code, start)
                        started = True
                elif first in "01xzXZ":
                    code = line[1:].rstrip("\n")
                    if code in value:
                        change(code, 1 if first == "1" else 0)
                elif first in "bB":
                    bits, code = line[1:].split()
                    if code in value:
                        change(code, int(bits.translate(NON_BINARY), 2))
                elif first not in "$rR":
                    raise ActivityError(f"{self.path}: line not read: {line.strip()}")
        if time is None or time < end:
            raise ActivityError(f"{self.path}: the trace ends at {time} before the window's end {end}")
        if not started:
            self._check_start(seen, by_code, start)

        results = {}
        for code, offsets in by_code.items():
            for offset in offsets:
                key = (code, offset)
                one = high.get(key, 0)
                if value[code] >> offset & 1:
                    one += end - since.get(key, start)
                results[key] = (end - start - one, one, toggles.get(key, 0))
        return results

    def _check_start(self, seen, by_code, start):
        missing = len(set(by_code) - seen)
        if missing:
            raise ActivityError(f"{self.path}: {missing} variables have no value at the window's start {start}")


NON_BINARY = str.maketrans("xXzZ", "0000")


def timescale_ps(text):
    match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", text)
    if not match:
        raise ActivityError(f"timescale {text} not read")
    factor = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * factor


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    """Ports and instances of the one module of a flat netlist"""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = []
        with open(path) as file:
            text = re.sub(r"//[^\n]*", "", file.read())
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            raise ActivityError(f"{path}: {len(modules)} modules, one expected")
        self.module = modules[0]
        for statement in text.split(";"):
            self._read(statement.strip())
        if not self.instances:
            raise ActivityError(f"{path}: no instances")

    def _read(self, statement):
        words = statement.split(None, 1)
        if not words or words[0] in ("wire", "assign", "endmodule", "module", "supply0", "supply1"):
            return
        if words[0] in ("input", "output", "inout"):
            match = re.fullmatch(r"(?:input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+)", statement)
            if not match:
                raise ActivityError(f"{self.path}: port not read: {statement}")
            if match.group(1) is None:
                self.ports[match.group(3)] = None
            else:
                self.ports[match.group(3)] = (int(match.group(1)), int(match.group(2)))
            return
        match = re.fullmatch(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise ActivityError(f"{self.path}: statement not read: {statement[:120]}")
        cell, name, body = match.groups()
        name = name[1:].rstrip() if name.startswith("\\") else name
        pins = re.findall(r"\.(\w+)\s*\(", ESCAPED.sub("net ", body))
        self.instances.append((cell, name, pins))


# ============================================================================
# Mapping
# ============================================================================

def split_path(name):
    """Hierarchical parts of a dotted name, leaving bracketed indices whole"""
    parts = []
    depth = 0
    current = ""
    for char in name:
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += {"[": 1, "]": -1}.get(char, 0)
        current += char
    parts.append(current)
    return parts


def register_bit(trace, scope, base):
    """Code and offset of a register bit named as synthesis names its flop"""
    parts = split_path(base)
    inner = ".".join([scope] + parts[:-1])
    leaf = parts[-1]
    match = re.fullmatch(r"([^\[]+)((?:\[\d+\])*)", leaf)
    if not match:
        return None
    stem = match.group(1)
    indices = re.findall(r"\[(\d+)\]", match.group(2))
    if not indices:
        return trace.bit(inner, stem, None)
    # The last index is the packed bit, any before it unpacked array
    # elements, which the trace names as variables of their own
    for split in range(len(indices), -1, -1):
        name = stem + "".join(f"[{index}]" for index in indices[:split])
        rest = indices[split:]
        if len(rest) == 0:
            found = trace.bit(inner, name, None)
        elif len(rest) == 1:
            found = trace.bit(inner, name, int(rest[0]))
        else:
            continue
        if found:
            return found
    if len(indices) == 1:
        return trace.flattened_bit(inner, stem, int(indices[0]))
    return None


class Node:
    def __init__(self):
        self.nets = {}
        self.children = {}

    def child(self, name):
        return self.children.setdefault(name, Node())


def map_level(trace, scope, netlist, root, wanted, summary):
    """Every bit of a level that the trace knows, placed in the SAIF tree"""
    node = root
    for part in scope.split("."):
        node = node.child(part)
    if scope not in trace.scopes:
        raise ActivityError(f"{trace.path}: no scope {scope}")

    counts = {"ports": 0, "ports_missing": 0, "flops": 0, "flops_mapped": 0,
              "cell_pins": 0}

    # Ports
    for port, bounds in netlist.ports.items():
        if (scope, port) not in trace.variables:
            counts["ports_missing"] += 1
            continue
        bits = [None] if bounds is None else range(min(bounds), max(bounds) + 1)
        for index in bits:
            found = trace.bit(scope, port, index)
            if found is None:
                raise ActivityError(f"port {port} of {netlist.module} differs in width from {scope} in the trace")
            net = port if index is None else f"{port}[{index}]"
            node.nets[net] = (found, False)
            wanted.add(found)
        counts["ports"] += 1

    # Flip-flops, whose QN pins take the complement
    for cell, name, pins in netlist.instances:
        match = FLOP_NAME.match(name)
        if not match or not ({"Q", "QN"} & set(pins)):
            continue
        counts["flops"] += 1
        found = register_bit(trace, scope, match.group(1))
        if found is None:
            summary.setdefault("unmapped", []).append(f"{scope} {name}")
            continue
        counts["flops_mapped"] += 1
        pin = "QN" if "QN" in pins else "Q"
        node.child(name).nets[pin] = (found, pin == "QN")
        wanted.add(found)

    # Cells and macros that the RTL instantiates by name, such as clock
    # gates, SRAMs and the pipes in the top
    for cell, name, pins in netlist.instances:
        inner = ".".join([scope] + split_path(name))
        if FLOP_NAME.match(name) or inner not in trace.scopes:
            continue
        for pin in pins:
            if (inner, pin) not in trace.variables:
                continue
            for index in trace.indices(inner, pin):
                found = trace.bit(inner, pin, index)
                net = pin if index is None else f"{pin}[{index}]"
                node.child(name).nets[net] = (found, False)
                wanted.add(found)
                counts["cell_pins"] += 1

    summary[scope] = counts


# ============================================================================
# SAIF
# ============================================================================

def saif_name(name):
    return SAIF_SPECIAL.sub(r"\\\1", name)


def write_saif(path, root, results, duration, timescale):
    lines = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        '(PROGRAM_NAME "workload_activity.py")',
        "(DIVIDER / )",
        f"(TIMESCALE {timescale})",
        f"(DURATION {duration})",
    ]

    def emit(name, node, depth):
        pad = "  " * depth
        lines.append(f"{pad}(INSTANCE {saif_name(name)}")
        if node.nets:
            lines.append(f"{pad}  (NET")
            for net, (key, inverted) in sorted(node.nets.items()):
                zero, one, count = results[key]
                if inverted:
                    zero, one = one, zero
                lines.append(f"{pad}    ({saif_name(net)} (T0 {zero}) (T1 {one}) (TX 0) (TC {count}))")
            lines.append(f"{pad}  )")
        for child_name, child in sorted(node.children.items()):
            emit(child_name, child, depth + 1)
        lines.append(f"{pad})")

    for name, node in root.children.items():
        emit(name, node, 0)
    lines.append(")")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="RTL trace to SAIF in the netlists' names")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("SCOPE", "NETLIST"),
                        help="scope of a level in the trace, parts divided by /, and its flat netlist")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a block, mapped at every instance of it in a level")
    parser.add_argument("--min-flops", type=float, default=0.95,
                        help="least share of each level's flip-flops found in the trace")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        trace = Trace(args.vcd)
        start = round(args.start_ns * 1000 / trace.timescale_ps)
        end = round(args.end_ns * 1000 / trace.timescale_ps)
        if end <= start:
            raise ActivityError(f"window {args.start_ns} to {args.end_ns} ns is empty")

        blocks = {}
        for path in args.block:
            netlist = Netlist(path)
            blocks[netlist.module] = netlist
        levels = []
        for scope, path in args.level:
            netlist = Netlist(path)
            levels.append((scope.replace("/", "."), netlist))
            for cell, name, _ in netlist.instances:
                if cell in blocks:
                    levels.append((f"{scope}/{name}".replace("/", "."), blocks[cell]))

        root = Node()
        wanted = set()
        summary = {}
        for scope, netlist in levels:
            map_level(trace, scope, netlist, root, wanted, summary)
        results = trace.activity(wanted, start, end)
        write_saif(args.saif, root, results, end - start, f"{trace.timescale_ps:g} ps")
    except (ActivityError, OSError, ValueError) as error:
        print(f"workload_activity: {error}", file=sys.stderr)
        return 1

    lines = [f"window_ns  {args.start_ns:g} {args.end_ns:g}", f"bits       {len(results)}"]
    failures = []
    for scope, _ in levels:
        counts = summary[scope]
        share = counts["flops_mapped"] / counts["flops"] if counts["flops"] else 0.0
        lines.append(f"level      {scope.replace('.', '/')} flops {counts['flops_mapped']} of {counts['flops']} "
                     f"({100 * share:.1f}%) ports {counts['ports']} missing {counts['ports_missing']} "
                     f"cell_pins {counts['cell_pins']}")
        if share < args.min_flops:
            failures.append(f"{scope.replace('.', '/')}: {100 * share:.1f}% of flip-flops found, {100 * args.min_flops:.0f}% needed")
    lines += [f"unmapped   {name}" for name in summary.get("unmapped", [])]
    with open(args.summary, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("unmapped")))
    if failures:
        print("workload_activity: " + "; ".join(failures), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
