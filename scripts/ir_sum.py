#!/usr/bin/env python3
# ==================================================================
# ir_sum.py    Static IR drop of slice and top, added
# ==================================================================

import json
import re
import sys

# The specification's static drop limit for each rail. The slice's drop
# adds to the top's at the slice supply pins.
LIMIT_PCT = 3.0

# Levels must be judged at one supply for their shares to add.
SUPPLY_TOLERANCE = 0.01


def level_figures(path):
    """The worst drop in mV and % of the supply, and the same for each rail."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise LookupError(f"{path}: {error}")
    figures = report.get("figures", {})
    worst = {}
    for name in ("ir_drop_mv", "ir_drop_pct"):
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            raise LookupError(f"{path} has no {name} figure, so its ir check did not finish")
        worst[name] = float(value)

    # Items read "drop/VDD: 1.2 % (at most 1.5), 8.4 mV at ..."
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        found = re.match(r"([\d.eE+-]+) % \(at most [\d.eE+-]+\), ([\d.eE+-]+) mV", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and found:
            rails[item["name"][5:]] = (float(found[2]), float(found[1]))
    return report.get("top", "?"), worst, rails


def spread_figures(folder):
    """The top's rails from scripts/ir_spread.sh, which stands in for the
    sign-off's figure where that draws each slice at its pins' middles."""
    rails = {}
    for rail in ("VDD", "VSS"):
        path = f"{folder}/{rail}_spread.txt"
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise LookupError(f"{path}: {error}")
        found = re.match(r"\S+\s+spread\s+([\d.]+) mV\s+([\d.]+) %", text)
        if not found:
            raise LookupError(f"{path} holds no drop line")
        rails[rail] = (float(found[1]), float(found[2]))
    worst_rail = max(rails, key=lambda rail: rails[rail][1])
    worst = {"ir_drop_mv": rails[worst_rail][0], "ir_drop_pct": rails[worst_rail][1]}
    return "kvp_top, slices spread", worst, rails


def supply_mv(drop_mv, drop_pct):
    return 100.0 * drop_mv / drop_pct if drop_pct > 0 else None


def main():
    arguments = sys.argv[1:]
    spread = None
    if "--top-spread" in arguments:
        at = arguments.index("--top-spread")
        spread = arguments[at + 1] if at + 1 < len(arguments) else ""
        del arguments[at:at + 2]
    paths = arguments or ["build/signoff/kvp_slice/report.json", "build/signoff/kvp_top/report.json"]
    if len(paths) != 2 or spread == "":
        print("usage: ir_sum.py SLICE_REPORT TOP_REPORT [--top-spread IR_SPREAD_FOLDER]")
        return 2

    levels = []
    errors = []
    for path in paths:
        try:
            levels.append(level_figures(path))
        except LookupError as error:
            errors.append(str(error))
    # The stand-in's top figures replace the sign-off's in the sum
    if spread is not None and not errors:
        try:
            levels[1] = spread_figures(spread)
        except LookupError as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"ir_sum: FAIL, {error}")
        return 1

    # Per-level rows
    print(f"{'level':<22} {'rail':<6} {'drop mV':>8} {'drop %':>7}")
    for name, worst, rails in levels:
        for rail, (drop_mv, drop_pct) in sorted(rails.items()):
            print(f"{name:<22} {rail:<6} {drop_mv:8.2f} {drop_pct:7.3f}")
        print(f"{name:<22} {'worst':<6} {worst['ir_drop_mv']:8.2f} {worst['ir_drop_pct']:7.3f}")

    supplies = [supply_mv(worst["ir_drop_mv"], worst["ir_drop_pct"]) for _, worst, _ in levels]
    if None not in supplies and abs(supplies[0] - supplies[1]) > SUPPLY_TOLERANCE * max(supplies):
        print(f"ir_sum: FAIL, the levels were judged at {supplies[0]:.0f} and {supplies[1]:.0f} mV, so their shares do not add")
        return 1

    # The rails add where both levels name the same ones. Otherwise each
    # level's worst rail stands for all, which can only overstate.
    slice_rails, top_rails = levels[0][2], levels[1][2]
    if slice_rails and slice_rails.keys() == top_rails.keys():
        sums = {rail: tuple(a + b for a, b in zip(slice_rails[rail], top_rails[rail])) for rail in slice_rails}
    else:
        sums = {"worst": tuple(levels[0][1][name] + levels[1][1][name] for name in ("ir_drop_mv", "ir_drop_pct"))}

    misses = 0
    for rail, (drop_mv, drop_pct) in sorted(sums.items()):
        verdict = "pass" if drop_pct <= LIMIT_PCT else "FAIL"
        misses += verdict == "FAIL"
        print(f"{'sum':<22} {rail:<6} {drop_mv:8.2f} {drop_pct:7.3f}   at most {LIMIT_PCT:.1f} %   {verdict}")

    supply = next((value for value in supplies if value), None)
    basis = f" of {supply:.0f} mV" if supply else ""
    if misses:
        print(f"ir_sum: FAIL, {misses} of {len(sums)} rails drop more than {LIMIT_PCT:.1f} %{basis} over both levels")
        return 1
    print(f"ir_sum: PASS, every rail drops at most {LIMIT_PCT:.1f} %{basis} over both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
