#!/usr/bin/env python3
"""Usage: check_pin_order.py LAYOUT [INTERFACE]

LAYOUT is the placed wpf_top as a DEF or an OpenROAD database (.odb).
"""

import os
import re
import subprocess
import sys

DEFAULT_INTERFACE = os.path.join(os.path.dirname(__file__), "..", "doc", "interface.rst")
SECTION = "South-edge pin order"


class CheckError(Exception):
    pass


# EXPECTED ORDER

def section_text(text):
    lines = text.splitlines()
    for number, line in enumerate(lines):
        underline = lines[number + 1] if number + 1 < len(lines) else ""
        if line.strip() == SECTION and re.fullmatch(r"([=\-^~\"'])\1+", underline.strip()):
            body = []
            for later, next_line in enumerate(lines[number + 2:], number + 2):
                following = lines[later + 1] if later + 1 < len(lines) else ""
                if next_line.strip() and re.fullmatch(r"([=\-^~\"'])\1+", following.strip()) \
                        and len(following.strip()) >= len(next_line.strip()):
                    break
                body.append(next_line)
            return "\n".join(body)
    raise CheckError(f"no section '{SECTION}' in the interface document")


def evaluate(expression, port):
    expression = expression.replace(" ", "")
    if not re.fullmatch(r"[0-9p+*]+", expression):
        raise CheckError(f"cannot read the index '{expression}'")
    expression = re.sub(r"(\d)p", r"\1*p", expression)
    if "p" in expression and port is None:
        raise CheckError(f"index '{expression}' needs a port")
    return int(eval(expression, {"__builtins__": {}}, {"p": port}))


def fields(item):
    """The literals of one list item, with 'A to B' joined into ranges."""
    literals = list(re.finditer(r"``([^`]+)``", item))
    result = []
    index = 0
    while index < len(literals):
        first = literals[index].group(1)
        if index + 1 < len(literals) and \
                item[literals[index].end():literals[index + 1].start()].strip() == "to":
            result.append((first, literals[index + 1].group(1)))
            index += 2
        else:
            result.append((first, first))
            index += 1
    return result


def expand(template, port):
    names = []
    for first, last in template:
        match_first = re.fullmatch(r"(\w+)(?:\[([^\]]+)\])?", first)
        match_last = re.fullmatch(r"(\w+)(?:\[([^\]]+)\])?", last)
        if not match_first or not match_last or match_first.group(1) != match_last.group(1):
            raise CheckError(f"cannot read the range '{first}' to '{last}'")
        name = match_first.group(1)
        if match_first.group(2) is None:
            names.append(name)
            continue
        low = evaluate(match_first.group(2), port)
        high = evaluate(match_last.group(2), port)
        names.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
    return names


def expected_order(interface_path):
    with open(interface_path, encoding="utf-8") as handle:
        body = section_text(handle.read())
    items = re.findall(r"^\d+\.\s+(.*?)(?=^\d+\.\s|^\s*$)", body + "\n\n", re.S | re.M)
    if not items:
        raise CheckError("the pin order section has no numbered list")

    order = []
    templates = {}
    for item in items:
        item = " ".join(item.split())
        ports = re.match(r"ports (\d+) to (\d+)", item)
        template = fields(item)
        if ports:
            reuse = re.search(r"as for ports (\d+) to (\d+)", item)
            if reuse:
                template = templates[(int(reuse.group(1)), int(reuse.group(2)))]
            templates[(int(ports.group(1)), int(ports.group(2)))] = template
            for port in range(int(ports.group(1)), int(ports.group(2)) + 1):
                order.extend(expand(template, port))
        else:
            order.extend(expand(template, None))

    total = re.search(r"That is ([\d,]+) pins", body)
    if total and int(total.group(1).replace(",", "")) != len(order):
        raise CheckError(f"the rule gives {len(order)} pins, the document states {total.group(1)}")
    if len(set(order)) != len(order):
        raise CheckError("the rule names a pin twice")
    return order


# PLACED PINS

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pins(path):
    """Pin boxes by name, and the die's lower edge, from a DEF."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not die or not section:
        raise CheckError(f"{path} has no DIEAREA or PINS section")
    boxes = {}
    for statement in section.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", statement)
        rect = re.search(r"\+\s*LAYER\s+\S+(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not name or not rect or not place:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        turn = ORIENT[place.group(3)]
        corners = [turn(int(rect.group(1)), int(rect.group(2))), turn(int(rect.group(3)), int(rect.group(4)))]
        xs = [x + corner[0] for corner in corners]
        ys = [y + corner[1] for corner in corners]
        boxes[name.group(1).replace("\\", "")] = (min(xs), min(ys), max(xs), max(ys))
    return boxes, int(die.group(2))


def odb_pins(path):
    import odb  # available inside 'openroad -python'

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    boxes = {}
    for term in block.getBTerms():
        pins = term.getBPins()
        if not pins:
            continue
        box = pins[0].getBBox()
        boxes[term.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return boxes, block.getDieArea().yMin()


# CHECK

def check(layout, interface):
    order = expected_order(interface)
    if layout.endswith(".odb"):
        boxes, die_bottom = odb_pins(layout)
    else:
        boxes, die_bottom = def_pins(layout)
    if not boxes:
        raise CheckError(f"{layout} has no placed pins")

    missing = [name for name in order if name not in boxes]
    if missing:
        raise CheckError(f"{len(missing)} pins of the order are not placed, first {missing[0]}")

    south = sorted((box[0] + box[2], name) for name, box in boxes.items() if box[1] == die_bottom)
    placed = [name for _, name in south]
    errors = []
    strays = sorted(set(placed) - set(order))
    if strays:
        errors.append(f"{len(strays)} other pins on the south edge, first {strays[0]}")
    absent = [name for name in order if name not in set(placed)]
    if absent:
        errors.append(f"{len(absent)} pins of the order are off the south edge, first {absent[0]}")
    along = [name for name in placed if name in set(order)]
    for position, (found, wanted) in enumerate(zip(along, [n for n in order if n in set(along)])):
        if found != wanted:
            errors.append(f"pin {position} from the west is {found}, expected {wanted}")
            break
    centres = [box_x for box_x, _ in south]
    if len(set(centres)) != len(centres):
        errors.append("two south-edge pins share one position")

    print(f"{layout}: {len(placed)} pins on the south edge, {len(order)} in the stated order")
    for error in errors:
        print(f"MISMATCH: {error}")
    return not errors


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__.strip())
        return 2
    layout = sys.argv[1]
    interface = sys.argv[2] if len(sys.argv) == 3 else DEFAULT_INTERFACE
    if not os.path.isfile(layout):
        print(f"FAIL: cannot read {layout}")
        return 1
    if layout.endswith(".odb"):
        try:
            import odb  # noqa: F401
        except ImportError:
            command = ["openroad", "-python", "-no_splash", os.path.abspath(__file__), layout, interface]
            return subprocess.run(command, check=False).returncode
    try:
        passed = check(layout, interface)
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    # openroad's interpreter ignores sys.exit, so leave with the code directly.
    os._exit(code)
