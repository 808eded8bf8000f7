#!/usr/bin/env python3
"""Check that the flops of unpacked arrays in a Verilog netlist carry RTL names.

Exit status 1 when a flop lies outside its array, 2 when the netlist cannot be read.
"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{}:;,.=~#])
""", re.X | re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "assign"}
TYPE_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INDEX = re.compile(r"\[(\d+)\]\[(\d+)\]")
DEFAULT_CELLS = "DFF*,SDF*,DHL*,DLL*"


class NetlistError(Exception):
    pass


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


# netlist reader

def tokens_of(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"{path}:{line_of(text, position)}: unparsed text {text[position:position + 20]!r}")
        if match.lastgroup not in ("space", "comment"):
            value = match.group()
            if match.lastgroup == "escaped":
                value = value[1:]
            tokens.append((value, match.start()))
        position = match.end()
    return tokens


def statements_of(tokens):
    statement = []
    for value, offset in tokens:
        if value == "endmodule" and not statement:
            yield [(value, offset)]
            continue
        statement.append((value, offset))
        if value == ";":
            yield statement
            statement = []
    if statement:
        yield statement


def read_instances(path):
    text = Path(path).read_text()
    instances = []
    modules = 0
    inside = False
    for statement in statements_of(tokens_of(text, path)):
        words = [value for value, _ in statement]
        where = lambda: f"{path}:{line_of(text, statement[0][1])}"
        if words[0] == "module":
            if inside:
                raise NetlistError(f"{where()}: module inside a module")
            inside = True
            modules += 1
            continue
        if words[0] == "endmodule":
            if not inside:
                raise NetlistError(f"{where()}: endmodule without module")
            inside = False
            continue
        if not inside:
            raise NetlistError(f"{where()}: statement outside a module")
        if words[0] in DECLARATIONS:
            continue
        # cell name ( ... ) ;  with an optional #( ... ) between cell and name
        position = 1
        if words[position] == "#":
            depth = 0
            position += 1
            while position < len(words):
                depth += {"(": 1, ")": -1}.get(words[position], 0)
                position += 1
                if depth == 0:
                    break
        if position + 1 >= len(words) or words[position + 1] != "(" or words[-2] != ")":
            raise NetlistError(f"{where()}: unparsed statement starting {' '.join(words[:4])!r}")
        instances.append((words[0], words[position]))
    if inside:
        raise NetlistError(f"{path}: module without endmodule")
    if modules == 0:
        raise NetlistError(f"{path}: no module found")
    return instances


# arrays

def array_spec(text):
    name, _, size = text.partition("=")
    match = re.fullmatch(r"(\d+)x(\d+)", size)
    if not name or match is None:
        raise argparse.ArgumentTypeError(f"expected NAME=ENTRIESxWIDTH, found {text!r}")
    return name, int(match.group(1)), int(match.group(2))


def register_name(instance):
    return TYPE_SUFFIX.sub("", instance)


def span(values):
    return f"{min(values)}..{max(values)}" if values else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--array", action="append", type=array_spec, required=True,
                        metavar="NAME=ENTRIESxWIDTH", help="an unpacked array, e.g. u_matcher.fill_beam=48x6")
    parser.add_argument("--cells", default=DEFAULT_CELLS,
                        help=f"comma-separated patterns of flop cells (default {DEFAULT_CELLS})")
    parser.add_argument("--listed", type=int, default=20, help="flops outside their array printed for each array")
    options = parser.parse_args()

    try:
        instances = read_instances(options.netlist)
    except (OSError, NetlistError) as error:
        print(f"ERROR {error}")
        return 2

    patterns = options.cells.split(",")
    flops = [register_name(name) for cell, name in instances
             if any(fnmatch.fnmatch(cell, pattern) for pattern in patterns)]
    if not flops:
        print(f"ERROR {options.netlist}: no flop matches {options.cells}")
        return 2

    rows = []
    outside_total = 0
    empty = []
    for array, entries, width in options.array:
        members = [name for name in flops if name.startswith(array + "[")]
        entries_seen, bits_seen, outside = set(), set(), []
        for name in members:
            match = INDEX.fullmatch(name[len(array):])
            if match is None:
                outside.append(((-1, -1), f"{name}: not {array}[entry][bit]"))
                continue
            entry, bit = int(match.group(1)), int(match.group(2))
            if entry >= entries:
                outside.append(((entry, bit), f"{name}: entry {entry} outside 0..{entries - 1}"))
            elif bit >= width:
                outside.append(((entry, bit), f"{name}: bit {bit} outside 0..{width - 1}"))
            else:
                entries_seen.add(entry)
                bits_seen.add(bit)
        for _, line in sorted(outside)[:options.listed]:
            print(line)
        if len(outside) > options.listed:
            print(f"{array}: {len(outside) - options.listed} more outside the array")
        if len(members) == len(outside):
            empty.append(array)
        outside_total += len(outside)
        rows.append((array, f"{entries}x{width}", len(members), len(members) - len(outside),
                     len(outside), span(entries_seen), span(bits_seen)))

    header = ("array", "declared", "flops", "inside", "outside", "entries", "bits")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())

    print(f"{len(flops)} flops in {options.netlist}")
    if empty:
        print(f"FAIL no flop inside {', '.join(empty)}")
    if outside_total:
        print(f"FAIL flops outside their array: {outside_total}")
    if empty or outside_total:
        return 1
    print("PASS every flop of the arrays is inside its declaration")
    return 0


if __name__ == "__main__":
    sys.exit(main())
