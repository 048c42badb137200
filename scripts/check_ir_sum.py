#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LIMIT_PCT = 2.5          # per rail, the drops of both levels added
RAILS = ("VDD", "VSS")


class CheckError(Exception):
    pass


# DROP PER RAIL
# The ir check of signoff reports one item drop/NET for each supply net, whose
# text starts with the worst drop as a share of the supply ("0.4123 % (at most
# 0.5), ..."). The figure ir_drop_pct is the worst of them and must agree.

def drops(path):
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")

    ir = report.get("checks", {}).get("ir") if isinstance(report, dict) else None
    if not isinstance(ir, dict):
        raise CheckError(f"{path} has no ir check (was the run limited with --only or --early?)")
    if ir.get("status") not in ("pass", "fail", "open"):
        raise CheckError(f"{path}: the ir check did not run to a result (status {ir.get('status')!r})")

    found = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        if item.get("status") == "error":
            raise CheckError(f"{path}: {name} could not be measured: {item.get('text')}")
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            raise CheckError(f"{path}: cannot read the drop in the item {name}: {item.get('text')!r}")
        found[name[len("drop/"):]] = float(match.group(1))

    figure = ir.get("figures", {}).get("ir_drop_pct", {})
    figure = figure.get("value") if isinstance(figure, dict) else figure
    if not isinstance(figure, (int, float)):
        raise CheckError(f"{path} has no figure ir_drop_pct")
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise CheckError(f"{path} gives no drop for {', '.join(missing)}")
    if abs(max(found.values()) - figure) > 1e-3 * max(1.0, figure):
        raise CheckError(f"{path}: the worst rail ({max(found.values())} %) differs from ir_drop_pct ({figure} %)")
    return found


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the slice and the top added per rail")
    parser.add_argument("--slice", default=os.path.join(ROOT, "build/signoff/wpf_slice/report.json"))
    parser.add_argument("--top", default=os.path.join(ROOT, "build/signoff/wpf_top/report.json"))
    arguments = parser.parse_args()

    try:
        levels = {"wpf_slice": drops(arguments.slice), "wpf_top": drops(arguments.top)}
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    print(f"{'rail':<6} {'wpf_slice %':>12} {'wpf_top %':>10} {'sum %':>8} {'limit %':>8}")
    passed = True
    for rail in RAILS:
        total = levels["wpf_slice"][rail] + levels["wpf_top"][rail]
        verdict = "ok" if total <= LIMIT_PCT else "OVER"
        passed &= total <= LIMIT_PCT
        print(f"{rail:<6} {levels['wpf_slice'][rail]:>12.4f} {levels['wpf_top'][rail]:>10.4f} "
              f"{total:>8.4f} {LIMIT_PCT:>8.2f} {verdict}")
    print("PASS: slice and top drops add up to at most 2.5% on each rail" if passed
          else "FAIL: the drops of the two levels add up to more than 2.5% on a rail")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
