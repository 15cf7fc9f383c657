#!/usr/bin/env python3
"""Clock-gating groups of release 1.2, on the RTLIL of generic synthesis.

Two steps, run by flow/synth.tcl around Yosys's clockgate pass:

  split   Reads the design after generic synthesis. Every register with an
          enable on the free-running core clock is sorted into a group of
          one unit and one enable. Registers that stay ungated (tck domain,
          behind a hand-instantiated gate, port registers, registers on
          listed tight paths, groups below the minimum size) are written to
          a Yosys selection file, whose enables synthesis unmaps into hold
          multiplexers as before. Each group that is gated gets its enable
          through a buffer of its own, so that clockgate, which groups by
          clock and enable net over the flat module, gives it a gate of its
          own: no inserted gate drives registers of two units, and so of two
          strips. The group table is written as TSV.

  finish  Reads the design after clockgate. Each inserted gate takes the
          name of its group (the registers' common prefix, .cg_gate_N), its
          gated clock the matching .cg_clk_N, and its SCE, which clockgate
          ties low, is connected to scan_en, as the hand-instantiated gates
          have it. Fails unless every gate of the split is found once.
"""

import argparse
import collections
import re
import sys

UNIT = re.compile(r"^(u_iw_writer\.g_buffer\[[0-9]+\]|u_op_packer\.g_lane\[[0-9]+\]|g_[a-z_]+\[[0-9]+\]|u_[a-z0-9_]+)")
FF_TYPE = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH\w*|SR\w*)_([PN01]+)_$")
GATE_CELL = "sg13g2_slgcp_1"


def unit_of(name):
    m = UNIT.match(name)
    return m.group(1) if m else ""


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    """The lines of one RTLIL module, its wires, cells and connections."""

    def __init__(self, lines, start, end):
        self.lines = lines
        self.start = start
        self.end = end
        self.wires = {}          # name -> (width, offset, direction)
        self.cells = {}          # name -> dict(type, line, ports{port: (line index, sig tokens)})
        self.connects = []       # (lhs tokens, rhs tokens)
        cell = None
        for i in range(start + 1, end):
            tokens = lines[i].split()
            if not tokens:
                continue
            if tokens[0] == "wire" and cell is None:
                width, offset, direction = 1, 0, None
                j = 1
                while j < len(tokens) - 1:
                    if tokens[j] in ("width", "offset"):
                        if tokens[j] == "width":
                            width = int(tokens[j + 1])
                        else:
                            offset = int(tokens[j + 1])
                        j += 2
                    elif tokens[j] in ("input", "output", "inout"):
                        direction = tokens[j]
                        j += 2
                    else:
                        j += 1
                self.wires[tokens[-1]] = (width, offset, direction)
            elif tokens[0] == "cell":
                cell = {"type": tokens[1], "line": i, "ports": {}}
                self.cells[tokens[2]] = cell
            elif tokens[0] == "connect" and cell is not None:
                cell["ports"][plain(tokens[1])] = (i, tokens[2:])
            elif tokens[0] == "connect":
                lhs, rhs = split_pair(tokens[1:])
                self.connects.append((lhs, rhs))
            elif tokens[0] == "end" and cell is not None:
                cell = None
            elif tokens[0] in ("process", "memory", "switch"):
                raise SystemExit(f"gate_groups: unexpected {tokens[0]} in line {i + 1}; expected a mapped generic netlist")

    def bits(self, tokens):
        """Bits of a sigspec, LSB first; constants as ('const', value)."""
        out = []
        stack = [[]]
        i = 0
        while i < len(tokens):
            t = tokens[i]
            if t == "{":
                stack.append([])
            elif t == "}":
                flat = []
                for part in reversed(stack.pop()):
                    flat.extend(part)
                stack[-1].append(flat)
            elif re.match(r"^\d+'[01xzm-]*$", t):
                width, value = t.split("'")
                stack[-1].append([("const", c) for c in reversed(value)])
            elif re.match(r"^-?\d+$", t):
                stack[-1].append([("const", c) for c in reversed(format(int(t) & 0xffffffff, "032b"))])
            else:
                if t not in self.wires:
                    raise SystemExit(f"gate_groups: unknown wire {t}")
                width, offset, _ = self.wires[t]
                sel = None
                if i + 1 < len(tokens) and tokens[i + 1].startswith("["):
                    sel = tokens[i + 1]
                    i += 1
                if sel is None:
                    stack[-1].append([(t, offset + k) for k in range(width)])
                else:
                    m = re.match(r"^\[(\d+)(?::(\d+))?\]$", sel)
                    if not m:
                        raise SystemExit(f"gate_groups: unparsed selection {sel}")
                    hi = int(m.group(1))
                    lo = int(m.group(2)) if m.group(2) else hi
                    stack[-1].append([(t, k) for k in range(lo, hi + 1)])
            i += 1
        if len(stack) != 1:
            raise SystemExit(f"gate_groups: unbalanced sigspec {' '.join(tokens)}")
        # A concatenation lists its parts MSB first
        for part in reversed(stack[0]):
            out.extend(part)
        return out


def split_pair(tokens):
    """Splits 'connect A B' operands, where each may be a concatenation or
    a wire with a selection."""
    depth = 0
    for i, t in enumerate(tokens):
        if t == "{":
            depth += 1
        elif t == "}":
            depth -= 1
        if depth == 0 and i + 1 < len(tokens) and not tokens[i + 1].startswith("["):
            return tokens[: i + 1], tokens[i + 1 :]
    raise SystemExit(f"gate_groups: unparsed connection {' '.join(tokens)}")


def find_module(lines, name):
    start = end = None
    for i, line in enumerate(lines):
        if line.startswith("module ") and line.split()[1] == name:
            start = i
        elif start is not None and line.startswith("end") and line.strip() == "end":
            end = i
            break
    if start is None or end is None:
        raise SystemExit(f"gate_groups: module {name} not found")
    return start, end


class SigMap:
    def __init__(self, module):
        self.parent = {}
        self.ports = {name for name, (_, _, d) in module.wires.items() if d}
        for lhs, rhs in module.connects:
            a, b = module.bits(lhs), module.bits(rhs)
            if len(a) != len(b):
                raise SystemExit(f"gate_groups: width mismatch in connect {lhs} {rhs}")
            for x, y in zip(a, b):
                if x[0] == "const" or y[0] == "const":
                    continue
                self.union(x, y)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            nxt = self.parent[bit]
            self.parent[bit] = root
            bit = nxt
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            # Ports, then public names win, so that a bit reads as the RTL's
            if self.rank(ra) > self.rank(rb):
                ra, rb = rb, ra
            self.parent[ra] = rb

    def rank(self, bit):
        return 2 if bit[0] in self.ports else 1 if bit[0].startswith("\\") else 0


def read_keep(path):
    """Lines of 'class<TAB>regex<TAB>reason'; the regex is searched in the
    register's cell name and in its output wire's name."""
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit(f"{path}:{number}: expected class, regex and reason separated by tabs")
        entries.append((fields[0], re.compile(fields[1]), fields[2]))
    return entries


def common_prefix(names):
    prefix = names[0]
    for name in names[1:]:
        while not name.startswith(prefix):
            prefix = prefix[:-1]
    cut = prefix.rfind(".")
    return prefix[:cut] if cut > 0 else ""


def bit_text(bit):
    name, idx = bit
    return plain(name) if idx is None else f"{plain(name)}[{idx}]"


def split(args):
    lines = open(args.input).read().split("\n")
    start, end = find_module(lines, "\\" + args.top)
    module = Module(lines, start, end)
    sigmap = SigMap(module)
    keep = read_keep(args.keep)

    def canon(tokens):
        bits = module.bits(tokens)
        if len(bits) != 1:
            raise SystemExit(f"gate_groups: expected one bit, got {' '.join(tokens)}")
        return bits[0] if bits[0][0] == "const" else sigmap.find(bits[0])

    def port_bits(direction, prefixes):
        out = set()
        for name, (width, offset, d) in module.wires.items():
            if d == direction and plain(name).startswith(prefixes):
                out.update(sigmap.find((name, offset + k)) for k in range(width))
        return out

    inputs = port_bits("input", ("in_", "fb_"))
    outputs = port_bits("output", ("out_", "fb_"))
    clk = sigmap.find(("\\" + args.clock, 0))
    tck = sigmap.find(("\\" + args.test_clock, 0))

    drivers = {}
    for name, cell in module.cells.items():
        for port in ("Y", "Q", "GCLK", "X"):
            if port in cell["ports"]:
                for bit in module.bits(cell["ports"][port][1]):
                    if bit[0] != "const":
                        drivers[sigmap.find(bit)] = (name, cell["type"])

    rows = []          # one per enabled register: name, q, unit, class, reason, key
    for name, cell in sorted(module.cells.items()):
        m = FF_TYPE.match(cell["type"])
        if not m:
            continue
        kind, pols = m.group(1), m.group(2)
        if kind in ("SDFFE",):
            raise SystemExit(f"gate_groups: {plain(name)} is {cell['type']}: synthesis must put the clear into the enable first")
        if "E" not in cell["ports"]:
            continue
        if kind not in ("DFFE", "SDFFCE"):
            raise SystemExit(f"gate_groups: {plain(name)} is {cell['type']}, which the gating does not handle")
        c = canon(cell["ports"]["C"][1])
        e = canon(cell["ports"]["E"][1])
        d = canon(cell["ports"]["D"][1])
        q = canon(cell["ports"]["Q"][1])
        qname = " ".join(cell["ports"]["Q"][1])
        reg = plain(name)
        unit = unit_of(reg)
        cls, reason = "candidate", ""
        if c == tck:
            cls, reason = "tck", "test clock domain"
        elif c != clk:
            driver = drivers.get(c, ("", "?"))
            cls, reason = "behind_gate", f"already behind {plain(driver[0])} ({driver[1]})"
        elif pols[0] != "P":
            cls, reason = "other", "falling-edge register"
        elif d in inputs:
            cls, reason = "port", f"input register of {bit_text(d)}"
        elif q in outputs:
            cls, reason = "port", f"output register of {bit_text(q)}"
        else:
            for klass, pattern, why in keep:
                if pattern.search(reg) or pattern.search(plain(qname)):
                    cls, reason = klass, why
                    break
        key = (unit, e, pols[-1])
        rows.append({"name": name, "reg": reg, "unit": unit, "class": cls, "reason": reason, "key": key,
                     "enable": "const" if e[0] == "const" else bit_text(e), "pol": pols[-1]})

    groups = collections.OrderedDict()
    for row in rows:
        if row["class"] == "candidate":
            groups.setdefault(row["key"], []).append(row)
    gated = []
    for key, members in groups.items():
        if len(members) < args.min_size:
            for row in members:
                row["class"], row["reason"] = "small", f"group of {len(members)} below {args.min_size}"
        elif key[1][0] == "const":
            for row in members:
                row["class"], row["reason"] = "other", "constant enable"
        else:
            gated.append((key, members))

    # Buffers that give each gated group an enable net of its own
    new_lines = []
    new_wires = []
    for index, (key, members) in enumerate(gated):
        prefix = common_prefix(sorted(r["reg"] for r in members)) or members[0]["unit"]
        wire = f"\\cg_enable_{index}"
        new_wires.append(f"  wire {wire}")
        new_lines += [f"  cell $_BUF_ \\cg_split_{index}",
                      f"    connect \\A {lines[module.cells[members[0]['name']]['ports']['E'][0]].split(None, 2)[2]}",
                      f"    connect \\Y {wire}", "  end"]
        for row in members:
            row["class"], row["reason"], row["gate"] = "gated", "", index
            line_index = module.cells[row["name"]]["ports"]["E"][0]
            lines[line_index] = f"    connect \\E {wire}"
        for row in members:
            row["prefix"] = prefix
    lines[end:end] = new_lines
    lines[start + 1:start + 1] = new_wires

    with open(args.output, "w") as f:
        f.write("\n".join(lines))
    with open(args.keep_selection, "w") as f:
        for row in rows:
            if row["class"] != "gated":
                f.write(f"{args.top}/{plain(row['name'])}\n")
    with open(args.groups, "w") as f:
        f.write("# Generated by scripts/gate_groups.py split; do not edit\n")
        f.write("gate\tprefix\tunit\tenable\tpolarity\tregisters\n")
        for index, (key, members) in enumerate(gated):
            f.write(f"{index}\t{members[0]['prefix']}\t{key[0] or '-'}\t{members[0]['enable']}\t{key[2]}\t{len(members)}\n")
    with open(args.registers, "w") as f:
        f.write("# Generated by scripts/gate_groups.py split; do not edit\n")
        f.write("register\tunit\tclass\tgate\treason\n")
        for row in rows:
            f.write(f"{row['reg']}\t{row['unit'] or '-'}\t{row['class']}\t{row.get('gate', '-')}\t{row['reason']}\n")
    counts = collections.Counter(r["class"] for r in rows)
    print(f"gate_groups: {len(rows)} registers with an enable, {len(gated)} gates over {counts['gated']} registers; "
          + ", ".join(f"{k} {v}" for k, v in sorted(counts.items()) if k != "gated"))


def finish(args):
    lines = open(args.input).read().split("\n")
    start, end = find_module(lines, "\\" + args.top)
    module = Module(lines, start, end)
    prefixes = {}
    for number, line in enumerate(open(args.groups)):
        if line.startswith("#") or line.startswith("gate\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        prefixes[int(fields[0])] = fields[1]
    inverters = {}
    for name, cell in module.cells.items():
        if cell["type"] == "$_NOT_":
            inverters[" ".join(cell["ports"]["Y"][1])] = " ".join(cell["ports"]["A"][1])
    renames = {}
    found = collections.Counter()
    for name, cell in module.cells.items():
        if plain(cell["type"]) != GATE_CELL or not name.startswith("$"):
            continue
        enable = " ".join(cell["ports"]["GATE"][1])
        enable = inverters.get(enable, enable)
        m = re.match(r"^\\cg_enable_(\d+)$", enable)
        if not m:
            raise SystemExit(f"gate_groups: inserted gate {name} has enable {enable}, from no group of the split")
        index = int(m.group(1))
        found[index] += 1
        prefix = prefixes[index]
        lead = f"{prefix}." if prefix else ""
        renames[name] = f"\\{lead}cg_gate_{index}"
        renames[" ".join(cell["ports"]["GCLK"][1])] = f"\\{lead}cg_clk_{index}"
        sce_line, sce = cell["ports"]["SCE"]
        if sce != ["1'0"]:
            raise SystemExit(f"gate_groups: inserted gate {name} has SCE {' '.join(sce)}, not tied low by clockgate")
        lines[sce_line] = f"    connect \\SCE \\{args.scan_enable}"
    missing = sorted(set(prefixes) - set(found))
    twice = sorted(k for k, v in found.items() if v > 1)
    if missing or twice:
        raise SystemExit(f"gate_groups: groups without a gate {missing[:10]}, groups with several {twice[:10]}")
    if ("\\" + args.scan_enable) not in module.wires:
        raise SystemExit(f"gate_groups: no wire {args.scan_enable}")
    for i in range(start, end):
        tokens = lines[i].split(" ")
        if any(t in renames for t in tokens):
            lines[i] = " ".join(renames.get(t, t) for t in tokens)
    with open(args.output, "w") as f:
        f.write("\n".join(lines))
    print(f"gate_groups: {len(found)} inserted gates named, SCE on {args.scan_enable}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="step", required=True)
    s = sub.add_parser("split")
    s.add_argument("input")
    s.add_argument("output")
    s.add_argument("--top", default="tdec")
    s.add_argument("--clock", default="clk")
    s.add_argument("--test-clock", default="tck")
    s.add_argument("--keep", required=True, help="classes and patterns of registers left ungated")
    s.add_argument("--min-size", type=int, required=True)
    s.add_argument("--keep-selection", required=True)
    s.add_argument("--groups", required=True)
    s.add_argument("--registers", required=True)
    f = sub.add_parser("finish")
    f.add_argument("input")
    f.add_argument("output")
    f.add_argument("--top", default="tdec")
    f.add_argument("--groups", required=True)
    f.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()
    split(args) if args.step == "split" else finish(args)


if __name__ == "__main__":
    main()
