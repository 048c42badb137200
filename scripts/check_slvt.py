#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LIMIT_PCT = 32.0
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
SLICE = "wpf_slice"
RULE = ("SLVT share = cells whose master ends in _SL over all standard cells, judged twice: with tap, fill "
        "and decap cells counted and without them, and the higher share must be at most 32%. Macros and "
        "the slice instances of the top are no cells of the top; the whole chip counts each slice copy.")


class CheckError(Exception):
    pass


# READERS
# Each gives {master: count} for one level.

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def from_verilog(path):
    """Instances of every module, expanded from the top module of the file."""
    text = read(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[(;].*?;(.*?)\bendmodule\b", text, re.S):
        children = collections.Counter()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in KEYWORDS:
                continue
            match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement, re.S)
            if not match:
                raise CheckError(f"{path}: cannot read the statement '{statement[:80]}' in module {name}")
            children[match.group(1)] += 1
        modules[name] = children
    if not modules:
        raise CheckError(f"{path} holds no module")
    used = {child for children in modules.values() for child in children}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one top module, found {', '.join(tops) or 'none'}")

    def expand(name, seen):
        total = collections.Counter()
        for child, count in modules[name].items():
            if child in modules:
                if child in seen:
                    raise CheckError(f"{path}: module {child} instantiates itself")
                for master, number in expand(child, seen | {child}).items():
                    total[master] += number * count
            else:
                total[child] += count
        return total

    return tops[0], expand(tops[0], {tops[0]})


def from_def(path):
    text = read(path)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not design or not section:
        raise CheckError(f"{path} has no DESIGN or COMPONENTS section")
    masters = collections.Counter()
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    for statement in statements:
        match = re.match(r"-\s+\S+\s+(\S+)", statement)
        if not match:
            raise CheckError(f"{path}: cannot read the component '{statement[:80]}'")
        masters[match.group(1)] += 1
    if len(statements) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS states {section.group(1)}, the section holds {len(statements)}")
    return design.group(1), masters


def from_odb(path):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}")
    script = (
        "import odb, sys\n"
        "database = odb.dbDatabase.create()\n"
        f"odb.read_db(database, {path!r})\n"
        "block = database.getChip().getBlock()\n"
        "print('DESIGN', block.getName())\n"
        "for inst in block.getInsts():\n"
        "    print('INST', inst.getMaster().getName())\n"
        "print('END')\n"
        "sys.stdout.flush()\n"
    )
    try:
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit"], input=script,
                                capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad did not read {path} within 600 s")
    except OSError as error:
        raise CheckError(f"cannot start openroad: {error.strerror}")
    lines = result.stdout.splitlines()
    if "END" not in lines:
        raise CheckError(f"openroad could not read {path}: {(result.stderr or result.stdout).strip()[-300:]}")
    design = None
    masters = collections.Counter()
    for line in lines:
        if line.startswith("DESIGN "):
            design = line.split()[1]
        elif line.startswith("INST "):
            masters[line.split()[1]] += 1
    return design, masters


def read(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise CheckError(f"{path} is not text")


def load(path):
    if path.endswith(".odb"):
        return from_odb(path)
    if path.endswith(".def"):
        return from_def(path)
    if path.endswith(".v"):
        return from_verilog(path)
    raise CheckError(f"{path}: give a .v, .def or .odb")


# COUNT

def count(path, masters):
    cells = collections.Counter()
    others = collections.Counter()
    for master, number in masters.items():
        if CELL.search(master):
            kind = "physical" if PHYSICAL.match(master) else "logic"
            cells[kind] += number
            if master.endswith("_SL"):
                cells[f"{kind}_slvt"] += number
        elif MACRO.match(master) or master == SLICE:
            others[master] += number
        else:
            raise CheckError(f"{path}: {master} is neither an ASAP7 cell nor a known macro")
    if not cells["logic"]:
        raise CheckError(f"{path} holds no standard cell")
    return cells, others


def shares(cells):
    logic = 100.0 * cells["logic_slvt"] / cells["logic"]
    every = 100.0 * (cells["logic_slvt"] + cells["physical_slvt"]) / (cells["logic"] + cells["physical"])
    return logic, every


def line(name, cells):
    logic, every = shares(cells)
    worst = max(logic, every)
    print(f"{name:<22} {cells['logic_slvt']:>8} / {cells['logic']:<8} {logic:6.2f} %   "
          f"with tap/fill/decap {cells['logic_slvt'] + cells['physical_slvt']:>8} / "
          f"{cells['logic'] + cells['physical']:<8} {every:6.2f} %   {'ok' if worst <= LIMIT_PCT else 'OVER'}")
    return worst <= LIMIT_PCT


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of each level")
    parser.add_argument("--slice", required=True, help="wpf_slice netlist (.v), DEF or database (.odb)")
    parser.add_argument("--top", required=True, help="wpf_top netlist (.v), DEF or database (.odb)")
    arguments = parser.parse_args()

    print(RULE)
    try:
        levels = {}
        for expected, path in ((SLICE, arguments.slice), ("wpf_top", arguments.top)):
            design, masters = load(path)
            if design != expected:
                raise CheckError(f"{path} holds {design}, not {expected}")
            levels[expected] = count(path, masters)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    copies = levels["wpf_top"][1][SLICE]
    if copies != 4:
        print(f"FAIL: the top holds {copies} instances of {SLICE}, not 4")
        return 1
    chip = collections.Counter()
    for kind, number in levels["wpf_top"][0].items():
        chip[kind] += number
    for kind, number in levels[SLICE][0].items():
        chip[kind] += copies * number

    print(f"{'level':<22} {'SLVT / logic cells':>19}")
    passed = line(f"wpf_slice", levels[SLICE][0])
    passed &= line("wpf_top (own cells)", levels["wpf_top"][0])
    passed &= line("chip (top + 4 slices)", chip)
    print("PASS: SLVT at most 32% of cells at every level" if passed
          else "FAIL: SLVT above 32% of cells")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
