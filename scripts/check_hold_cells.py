#!/usr/bin/env python3
import re
import sys

HOLD_NAME = re.compile(r"(^|/)hold[0-9]+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}


def fail(detail):
    print(f"FAIL  hold_cells: {detail}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if not text.strip():
        fail(f"{path} is empty")
    return text


def read_list(path):
    cells = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        name = line.strip()
        if not name:
            continue
        if not re.fullmatch(r"[A-Za-z0-9_]+", name):
            fail(f"{path} line {number} is not a cell name: {line!r}")
        cells.append(name)
    return cells


# every statement must be a declaration, an assignment or a cell instance, so that no instance is skipped unseen
def instances(path):
    blank = lambda match: "\n" * match.group().count("\n")
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", blank, read_text(path), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = []
    modules = 0
    statement = []
    start = 0

    def line():
        return text.count("\n", 0, start) + 1

    for match in TOKEN.finditer(text):
        token = match.group()
        if not statement:
            start = match.start()
        if token == "endmodule" and not statement:
            continue
        if token not in (";", "endmodule"):
            statement.append(token)
            continue
        if token == "endmodule":
            fail(f"{path} line {line()}: statement without its semicolon")
        if statement[0] == "module":
            modules += 1
        elif statement[0] not in DECLARATIONS:
            if (len(statement) < 4 or statement[2] != "(" or statement[-1] != ")"
                    or not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", statement[0])
                    or not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?", statement[1])):
                fail(f"{path} line {line()}: not a declaration or cell instance: {' '.join(statement)[:80]}")
            name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
            found.append((name, statement[0]))
        statement = []
    if statement:
        fail(f"{path} ends inside a statement")
    if not modules or not found:
        fail(f"{path} has {modules} modules and {len(found)} cell instances")
    return found


if len(sys.argv) != 3:
    fail("usage: check_hold_cells.py HOLD_CELLS NETLIST")
list_path, netlist_path = sys.argv[1:]
hold_cells = read_list(list_path)
if not hold_cells:
    fail(f"{list_path} lists no cell")
cells = instances(netlist_path)

# the design needs thousands of hold buffers, so a netlist without any means that their names are no longer found
hold_buffers = [(name, master) for name, master in cells if HOLD_NAME.search(name)]
if not hold_buffers:
    fail(f"no hold buffers (instances named hold and a number) among the {len(cells)} cell instances of {netlist_path}")
outside = [(name, master) for name, master in hold_buffers if master not in hold_cells]
counts = {}
for name, master in hold_buffers:
    counts[master] = counts.get(master, 0) + 1
summary = ", ".join(f"{master} {count}" for master, count in sorted(counts.items(), key=lambda item: -item[1]))
for name, master in outside:
    print(f"  {name} {master}")
detail = (f"{len(outside)} of {len(hold_buffers)} hold buffers in {netlist_path} on cells outside {list_path}"
          f" ({' '.join(hold_cells)}); {summary}")
if outside:
    fail(detail)
print(f"pass  hold_cells: {detail}")
