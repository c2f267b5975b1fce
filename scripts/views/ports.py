#!/usr/bin/env python3
import argparse
import re
import sys

# pin sides and layers of the floorplan, with every other signal pin on the south edge
SIDES = [("fill_", "west", "M4"), ("pix_", "east", "M4")]
SOUTH = ("south", "M5")
SUPPLY = {"VDD": ("POWER", "M9"), "VSS": ("GROUND", "M9")}

failures = []


def judge(name, passed, detail):
    print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def netlist_ports(path, top):
    ports = {}
    inside = False
    with open(path) as file:
        for line in file:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"\s*(wire|endmodule|\w+\s+\\?\w+\s*\()", line) and not re.match(r"\s*(input|output|inout)\b", line):
                break
            found = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if found:
                direction, msb, lsb, names = found.groups()
                for name in names.split(","):
                    for bit in expand(name.strip(), msb, lsb):
                        ports[bit] = direction
    return ports


def lef_pins(path, top):
    with open(path) as file:
        text = file.read()
    macro = re.search(rf"\nMACRO {re.escape(top)}\n(.*?)\nEND {re.escape(top)}\n", text, re.S)
    if not macro:
        return None, {}
    body = macro.group(1)
    size = re.search(r"\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    outline = (float(size.group(1)), float(size.group(2))) if size else None
    pins = {}
    for found in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", body, re.S):
        name, pin = found.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return outline, pins


def liberty_cell(path, top):
    with open(path) as file:
        text = file.read()
    tokens = re.finditer(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^;"\n]*)"?\s*;', text)
    stack = []
    pins = {}
    for token in tokens:
        group, argument, attribute, value = token.groups()
        if group:
            stack.append((group, argument.strip()))
            continue
        if token.group(0) == "}":
            if stack:
                stack.pop()
            continue
        if not any(kind == "cell" and name == top for kind, name in stack):
            continue
        kind, name = stack[-1] if stack else ("", "")
        if kind in ("pin", "pg_pin") and attribute in ("direction", "pg_type"):
            pins.setdefault(name, {"kind": kind})[attribute] = value.strip()
    return pins, text


def arc_delays(text, top):
    # the largest clock-to-output delay of each output pin and the clock insertion of each clock pin
    delays = {}
    cell = re.search(rf'cell\s*\(\s*"?{re.escape(top)}"?\s*\)\s*\{{', text)
    if not cell:
        return delays
    for pin in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)\n    \}', text[cell.end():], re.S):
        name, body = pin.groups()
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing.group(1))
            if not kind or kind.group(1) not in ("rising_edge", "falling_edge", "max_clock_tree_path"):
                continue
            values = [float(value) for row in re.findall(r'values\s*\(([^)]*)\)', timing.group(1))
                      for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", row)]
            if values:
                delays[f"{name} {kind.group(1)}"] = max(values)
    return delays


def compare(label, netlist, pins):
    missing = sorted(name for name in netlist if name not in pins)
    extra = sorted(name for name in pins if name not in netlist)
    turned = sorted(name for name in netlist if name in pins and pins[name] != netlist[name])
    detail = (f"{len(netlist) - len(missing)} of {len(netlist)} netlist ports; {len(missing)} missing {missing[:4]}, "
              f"{len(extra)} extra {extra[:4]}, {len(turned)} with another direction {turned[:4]}")
    judge(label, not missing and not extra and not turned, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True, help="timing model of the slow corner")
    parser.add_argument("--fast", required=True, help="timing model of the fast corner")
    parser.add_argument("--top", default="mpc")
    args = parser.parse_args()

    netlist = netlist_ports(args.netlist, args.top)
    judge("netlist", bool(netlist), f"{len(netlist)} ports of module {args.top} in {args.netlist}")
    if not netlist:
        sys.exit(1)

    # abstract
    outline, pins = lef_pins(args.lef, args.top)
    judge("lef_macro", outline is not None, f"macro {args.top} of {outline[0]} x {outline[1]} um" if outline else f"no macro {args.top} with a SIZE")
    signal = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    compare("lef_pins", netlist, signal)

    wrong = []
    for name, pin in pins.items():
        if name in SUPPLY:
            use, layer = SUPPLY[name]
            if pin["use"] != use or not pin["shapes"] or any(shape[0] != layer for shape in pin["shapes"]):
                wrong.append(f"{name} is {pin['use']} on {sorted({shape[0] for shape in pin['shapes']})}")
            continue
        if name not in signal:
            wrong.append(f"{name} is an unexpected {pin['use']} pin")
            continue
        side, layer = next(((side, layer) for prefix, side, layer in SIDES if name.startswith(prefix)), SOUTH)
        for shape_layer, left, bottom, right, top in pin["shapes"]:
            on = {"west": left == 0, "east": outline and right == outline[0], "south": bottom == 0,
                  "north": outline and top == outline[1]}
            if shape_layer != layer or not on[side]:
                wrong.append(f"{name} on {shape_layer} at {left} {bottom}, expected {layer} on the {side} edge")
        if not pin["shapes"]:
            wrong.append(f"{name} has no shape")
    missing_supply = sorted(name for name in SUPPLY if name not in pins)
    judge("lef_sides", not wrong and not missing_supply,
          f"{len(wrong)} pins off their side or layer {wrong[:3]}, supply pins missing {missing_supply}")

    # timing models
    delays = {}
    for corner, path in (("slow", args.slow), ("fast", args.fast)):
        lib_pins, text = liberty_cell(path, args.top)
        signal = {name: pin.get("direction") for name, pin in lib_pins.items() if pin["kind"] == "pin"}
        compare(f"lib_ports_{corner}", netlist, signal)
        supply = {name: pin.get("pg_type") for name, pin in lib_pins.items() if pin["kind"] == "pg_pin"}
        expected = {"VDD": "primary_power", "VSS": "primary_ground"}
        judge(f"lib_supply_{corner}", supply == expected, f"pg pins {supply} (expected {expected})")
        delays[corner] = arc_delays(text, args.top)

    # a model written with the slow corner loaded gives the fast corner the slow delays
    slow, fast = delays["slow"], delays["fast"]
    common = sorted(set(slow) & set(fast))
    not_faster = [key for key in common if fast[key] >= slow[key]]
    judge("corner_order", common and not not_faster and set(slow) == set(fast),
          f"{len(common)} clock-to-output and insertion arcs in both models, {len(not_faster)} not faster at the fast corner "
          f"{not_faster[:3]}, {len(set(slow) ^ set(fast))} in one model only")

    if failures:
        print(f"check_ports: {len(failures)} failed: {' '.join(failures)}")
        sys.exit(1)
    print("check_ports: all passed")


if __name__ == "__main__":
    main()
