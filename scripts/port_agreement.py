#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

TOLERANCE_NS = 0.010
INTERFACES = {
    "func": ["adc_", "page_ready", "free_", "reg_ inputs", "page_ outputs", "reg_ outputs"],
    "shift": ["scan_in", "scan_out"],
}


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise ValueError(f"unparsed text {text[position:match.start()].strip()[:40]!r}")
        position = match.end()
        found.append(match.group())
    return found


def parse_liberty(text):
    stream = tokens(text) + ["\n"]
    index = 0

    def skip_lines():
        nonlocal index
        while index < len(stream) and stream[index] == "\n":
            index += 1

    def arguments():
        nonlocal index
        values = []
        index += 1
        while stream[index] != ")":
            if stream[index] not in (",", "\n"):
                values.append(stream[index].strip('"'))
            index += 1
        index += 1
        return values

    def body(group):
        nonlocal index
        while True:
            skip_lines()
            if index >= len(stream):
                raise ValueError(f"{group.kind} {group.args} is not closed")
            name = stream[index]
            index += 1
            if name == "}":
                return
            if stream[index] == ":":
                value = stream[index + 1].strip('"')
                if stream[index + 2] not in (";", "\n"):
                    raise ValueError(f"attribute {name} has more than one value")
                index += 3
                group.attributes[name] = value
            elif stream[index] == "(":
                values = arguments()
                skip_lines()
                if stream[index] == "{":
                    index += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                elif stream[index] == ";":
                    index += 1
                    group.complex[name] = values
                else:
                    raise ValueError(f"{name}(...) is followed by {stream[index]!r}")
            else:
                raise ValueError(f"{name} is followed by {stream[index]!r}")

    skip_lines()
    if stream[index] != "library":
        raise ValueError("no library group")
    index += 1
    library = Group("library", arguments())
    skip_lines()
    if stream[index] != "{":
        raise ValueError("the library has no body")
    index += 1
    body(library)
    skip_lines()
    if index != len(stream):
        raise ValueError(f"text after the library: {stream[index]!r}")
    return library


def numbers(values):
    return [float(value) for value in ",".join(values).split(",") if value.strip()]


def model_arcs(path):
    library = parse_liberty(Path(path).read_text())
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1 or cells[0].args != ["evb"]:
        raise ValueError(f"expected the one cell evb, found {[cell.args for cell in cells]}")
    pins = [group for group in cells[0].groups if group.kind == "pin"]
    for bus in (group for group in cells[0].groups if group.kind == "bus"):
        pins += [group for group in bus.groups if group.kind == "pin"]
    arcs = {}
    capacitances = {}
    for pin in pins:
        if "capacitance" not in pin.attributes:
            raise ValueError(f"{pin.args[0]} has no capacitance")
        capacitances[pin.args[0]] = float(pin.attributes["capacitance"])
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin", "" if str(kind).endswith("clock_tree_path") else None)
            if related is None or kind is None:
                raise ValueError(f"{pin.args[0]}: a timing group without related_pin or timing_type")
            tables = {}
            for table in timing.groups:
                tables[table.kind] = {"index": numbers(table.complex.get("index_1", [])),
                                      "values": numbers(table.complex.get("values", []))}
            arcs[(pin.args[0], related, kind)] = tables
    return arcs, capacitances


def table_value(table, load):
    values = table["values"]
    if len(values) == 1 and not table["index"]:
        return values[0]
    index = table["index"]
    if len(index) != len(values) or len(index) < 2:
        raise ValueError(f"a table of {len(values)} values on {len(index)} loads")
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# BLOCK TIMING

def read_block(path):
    block = {"mode": None, "values": {}, "none": [], "skipped": 0, "loads": {}, "done": False, "problems": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "MODE" and len(fields) == 3:
                block["mode"] = (fields[1], fields[2])
            elif fields[0] == "VALUE" and len(fields) == 10:
                port, check, rf, clock, edge, value, derate = fields[1:8]
                if check not in ("setup", "hold", "out_max", "out_min") or derate not in ("derated", "underated"):
                    raise ValueError
                block["values"][(port, check, rf, clock, edge, derate)] = float(value)
            elif fields[0] == "LOAD" and len(fields) == 3:
                block["loads"][fields[1]] = float(fields[2])
            elif fields[0] == "NONE" and len(fields) == 5:
                block["none"].append(tuple(fields[1:5]))
            elif fields[0] == "SKIP" and len(fields) == 5:
                block["skipped"] += 1
            elif fields[0] == "DONE" and len(fields) == 1:
                block["done"] = True
            else:
                raise ValueError
        except ValueError:
            block["problems"].append(f"{path} line {number} unparsed: {line[:120]}")
    if not block["done"]:
        block["problems"].append(f"{path} does not end in DONE")
    return block


def interface(port, check):
    for name in ("adc_", "page_ready", "free_", "scan_in", "scan_out"):
        if port.startswith(name):
            return name
    direction = "outputs" if check.startswith("out") else "inputs"
    for name in ("page_", "reg_"):
        if port.startswith(name):
            return f"{name} {direction}"
    return "other"


# JUDGEMENT
# A model holds one clock-to-output value a corner, the latest arrival. The block's earliest arrival
# is compared with the same arc and listed, but not judged, because the format has no place for it.
# The largest gap is reported so that the chip can take it as hold margin at the block's outputs.

def compare(mode, corner, block, model, interfaces):
    arcs, capacitances = model
    rows = []
    failures = []
    if block["mode"] != (mode, corner):
        failures.append(f"{mode} {corner}: the block timing is of {block['mode']}")
    for port, check, rf, derate in block["none"]:
        failures.append(f"{mode} {corner}: {port} has no {derate} {check} path ({rf}) in the block")
    covered = set()
    used = set()
    for (port, check, rf, clock, edge, derate), value in sorted(block["values"].items()):
        if derate != "underated":
            continue
        derated = block["values"].get((port, check, rf, clock, edge, "derated"))
        if check.startswith("out"):
            timing_type = "rising_edge" if edge == "rise" else "falling_edge"
            table_name = f"cell_{rf}"
        else:
            timing_type = f"{check}_{'rising' if edge == 'rise' else 'falling'}"
            table_name = f"{rf}_constraint"
        tables = arcs.get((port, clock, timing_type))
        used.add((port, clock, timing_type))
        model = None
        if tables is None or table_name not in tables:
            failures.append(f"{mode} {corner}: {port} has no {timing_type} {table_name} arc from {clock} in the model")
        elif check.startswith("out") and port not in block["loads"]:
            failures.append(f"{mode} {corner}: no load for {port} in the block timing")
        elif check.startswith("out"):
            # The model's output capacitance is the block's own port wire, and the chip's STA adds it to
            # the load that it looks the table up with.
            model = table_value(tables[table_name], block["loads"][port] + capacitances[port])
        else:
            model = table_value(tables[table_name], 0.0)
        difference = None if model is None else model - value
        if difference is not None:
            covered.add(interface(port, check))
        rows.append({"mode": mode, "corner": corner, "port": port, "check": check, "rf": rf, "clock": clock, "block": value, "derated": derated,
                     "model": model, "difference": difference,
                     "listed": check == "out_min",
                     "over": check != "out_min" and difference is not None and abs(difference) > TOLERANCE_NS})
    over = [row for row in rows if row["over"]]
    if over:
        worst = max(over, key=lambda row: abs(row["difference"]))
        failures.append(f"{mode} {corner}: {len(over)} of {len(rows)} values differ by more "
                        f"than {TOLERANCE_NS:.3f} ns, the most {worst['port']} {worst['check']} {worst['rf']} from "
                        f"{worst['clock']} with model {worst['model']:.3f} ns and block {worst['block']:.3f} ns")
    for name in interfaces:
        if name not in covered:
            failures.append(f"{mode} {corner}: no port of {name} compared")
    sampled = {port for port, *_ in block["values"]}
    for port, clock, timing_type in sorted(arcs):
        if port in sampled and (port, clock, timing_type) not in used and not timing_type.endswith("clock_tree_path"):
            failures.append(f"{mode} {corner}: the model has a {timing_type} arc of {port} from {clock} that the "
                            f"block does not time")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description="Port timing of the evb models against the block's own timing.")
    parser.add_argument("--check", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "TIMING", "LIB"),
                        help="a mode, a corner, the block's port timing from flow/views.tcl and the model")
    parser.add_argument("--interfaces", nargs="+", help="interfaces that must be compared, instead of the mode's own")
    parser.add_argument("--report", help="where to write the table")
    args = parser.parse_args()

    lines = [f"{'mode':<6} {'corner':<6} {'port':<14} {'check':<8} {'data':<5} {'clock':<9} {'block_ns':>9} "
             f"{'model_ns':>9} {'diff_ns':>8} {'derated_ns':>10}"]
    failures = []
    judged = []
    listed = []
    skipped = 0
    for mode, corner, timing, lib in args.check:
        if mode not in INTERFACES:
            failures.append(f"no mode {mode}")
            continue
        try:
            block = read_block(timing)
            model = model_arcs(lib)
        except (OSError, ValueError, IndexError) as error:
            failures.append(f"{mode} {corner}: {timing} or {lib} could not be read: {error}")
            continue
        failures += block["problems"]
        skipped += block["skipped"]
        rows, found = compare(mode, corner, block, model, args.interfaces or INTERFACES[mode])
        failures += found
        for row in rows:
            shown = {key: "-" if row[key] is None else f"{row[key]:{form}}"
                     for key, form in (("model", ".3f"), ("difference", "+.3f"), ("derated", ".3f"))}
            lines.append(f"{mode:<6} {corner:<6} {row['port']:<14} {row['check']:<8} {row['rf']:<5} {row['clock']:<9} "
                         f"{row['block']:9.3f} {shown['model']:>9} {shown['difference']:>8} {shown['derated']:>10}"
                         f"{'  over' if row['over'] else '  listed' if row['listed'] else ''}")
            if row["difference"] is not None:
                (listed if row["listed"] else judged).append(row)

    largest = max((abs(row["difference"]) for row in judged), default=None)
    derate = max((abs(row["derated"] - row["block"]) for row in judged if row["derated"] is not None), default=None)
    tail = [
        "",
        "block_ns is the block's own timing without the driving cells and the derate, and derated_ns the same "
        "with the sign-off derate, which the models leave to the chip",
        f"tolerance {TOLERANCE_NS:.3f} ns, because a faithful model gives block_ns to within the Liberty's rounding "
        "except for the added delay of an output's own port wire under the chip's load, which its tables leave out",
        f"{len(judged)} values judged, largest difference {'-' if largest is None else f'{largest:.3f} ns'}, "
        f"largest derate share {'-' if derate is None else f'{derate:.3f} ns'}, "
        f"{skipped} path ends not at a setup, hold or output check left out",
    ]
    if listed:
        early = max(listed, key=lambda row: row["difference"])
        tail.append(f"{len(listed)} earliest output arrivals listed, not judged: the model's single arc is later than "
                    f"the block's earliest arrival by up to {max(early['difference'], 0.0):.3f} ns "
                    f"({early['mode']} {early['corner']} {early['port']}), which the chip takes as hold margin")
    tail += [f"FAIL: {failure}" for failure in failures]
    tail.append(f"{'FAIL' if failures else 'PASS'} port agreement of {len(args.check)} models: {len(failures)} failures")
    text = "\n".join(lines + tail)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text + "\n")
    print(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
