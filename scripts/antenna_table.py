#!/usr/bin/env python3
"""Table of the items in an antenna report, judged against the kit's limits."""

import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path


def fail(message):
    sys.exit(f"antenna-check: {message}")


def read_deck(deck_path):
    """Rule names, their limit keys and ratio properties, as the kit's deck writes them."""
    text = deck_path.read_text()
    rules = {}

    # Rules that output under a fixed name
    for letter in re.findall(r"""\.output\(['"]Ant\.([a-z])['"]""", text):
        rules[f"Ant.{letter}"] = {"key": f"Ant_{letter}", "ratio": None, "order": 0}

    # Cumulative rules, one category for each metal or via layer
    for kind in ("met_name", "via_name"):
        steps = re.findall(kind + r""":\s*'(\w+)',\s*ratio:\s*"(\w+)\"""", text)
        letters = re.findall(r"""\.output\("Ant\.([a-z])_#\{""" + kind + r"\}", text)
        if not steps or not letters:
            fail(f"the deck {deck_path} has no {kind} steps or no rule that uses them")
        for letter in letters:
            for order, (layer, ratio) in enumerate(steps):
                rules[f"Ant.{letter}_{layer}"] = {"key": f"Ant_{letter}", "ratio": ratio, "order": order}

    # Limit values, from the rule files that the deck loads, merged in its order
    files = {}
    for variable, name in re.findall(r"""\$(drc_json(?:_default)?)\s*=.*File\.join\(script_dir,\s*'([^']+)'\)""", text):
        files[variable] = (deck_path.parent / name).resolve()
    merge = re.search(r"merged_rules\s*=\s*(\w+)_rules\.merge\((\w+)_rules\)", text)
    if set(files) != {"drc_json", "drc_json_default"} or not merge:
        fail(f"cannot find the rule files or their merge in {deck_path}")
    by_role = {"tech": files["drc_json"], "default": files["drc_json_default"]}
    values = {}
    for role in merge.groups():
        try:
            found = json.loads(by_role[role].read_text())["drc_rules"]
        except (OSError, KeyError, ValueError) as error:
            fail(f"cannot read the rule values of {by_role[role]}: {error}")
        values.update({key: (value, by_role[role].name) for key, value in found.items()})

    used_keys = set(re.findall(r"drc_rules\['(Ant_\w+)'\]", text))
    for name, rule in rules.items():
        key = rule["key"]
        rule["limit"], rule["source"] = None, None
        if key in used_keys and key in values:
            rule["limit"] = float(values[key][0])
            rule["source"] = values[key][1]
    return rules


def parse_point_list(text):
    pairs = re.findall(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?),(-?\d+(?:\.\d+)?(?:e-?\d+)?)", text)
    return [(float(x), float(y)) for x, y in pairs]


def read_report(report_path, rules):
    """Every item of the report with its rule, shape centre and ratios."""
    try:
        root = ElementTree.parse(report_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report {report_path}: {error}")
    if root.tag != "report-database":
        fail(f"{report_path} is not a report database")

    # Every category of the deck must be there, so that a cut-off run is seen
    described = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            described[name] = category.findtext("description") or ""
    missing = sorted(set(rules) - set(described))
    if missing:
        fail(f"{report_path} lacks the categories {', '.join(missing)}")

    # The limit that the deck wrote into each description must be the kit's
    for name, rule in rules.items():
        rule["description"] = described[name]
        if rule["limit"] is None:
            continue
        numbers = re.findall(r"(\d+(?:\.\d+)?)\.?\s*$", described[name])
        if not numbers or float(numbers[-1]) != rule["limit"]:
            fail(f"{name} was run against '{described[name]}', not the kit's {rule['limit']:g}")

    top = root.findtext("top-cell")
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in rules:
            fail(f"item of unknown rule '{category}' in {report_path}")
        shape = None
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            named = re.match(r"\[#(\w+)\]\s+float:\s+(\S+)$", text)
            if named:
                ratios[named.group(1)] = float(named.group(2))
            elif re.match(r"(polygon|box|edge|edge-pair|path):", text):
                shape = parse_point_list(text)
            else:
                fail(f"cannot read the value '{text}' of a {category} item")
        if not shape:
            fail(f"a {category} item has no shape")
        xs = [x for x, _ in shape]
        ys = [y for _, y in shape]
        items.append({
            "rule": category,
            "cell": item.findtext("cell"),
            "x": (min(xs) + max(xs)) / 2,
            "y": (min(ys) + max(ys)) / 2,
            "ratios": ratios,
        })
    return top, items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--deck", type=Path, required=True, help="the kit's antenna deck")
    parser.add_argument("--report", type=Path, required=True, help="report database of the run")
    parser.add_argument("--table", type=Path, required=True)
    args = parser.parse_args()

    rules = read_deck(args.deck)
    top, items = read_report(args.report, rules)

    lines = [f"antenna items in {args.report} (top cell {top})"]
    limits = sorted({(name.split("_")[0], rule["key"], rule["limit"], rule["source"])
                     for name, rule in rules.items() if rule["limit"] is not None and "ratio" in rule["description"]})
    for family, key, limit, source in limits:
        lines.append(f"limit {family}: ratio {limit:g} ({key} of {source}, as the kit's deck reads it)")
    lines.append("An item fails where its ratio is above the limit, and every item of a rule without a ratio fails.")

    # One row for each shape and rule, over the layers that flag it
    groups = {}
    for item in items:
        rule = rules[item["rule"]]
        ratio = item["ratios"].get(rule["ratio"]) if rule["ratio"] else None
        if rule["ratio"] and ratio is None:
            fail(f"a {item['rule']} item has no {rule['ratio']}")
        family, _, layer = item["rule"].partition("_")
        key = (family, item["cell"], round(item["x"], 3), round(item["y"], 3))
        group = groups.setdefault(key, {"layers": [], "ratio": None, "rule": rule})
        group["layers"].append((rule["order"], layer))
        if ratio is not None:
            group["ratio"] = ratio if group["ratio"] is None else max(ratio, group["ratio"])

    lines.append(f"{'rule':<6} {'layers':<22} {'ratio':>9} {'limit':>7} {'x (um)':>10} {'y (um)':>10}  cell")
    over = 0
    for (family, cell, x, y), group in sorted(groups.items(), key=lambda entry: (entry[0][3], entry[0][2], entry[0][0])):
        limit = group["rule"]["limit"]
        ratio = group["ratio"]
        if ratio is None or limit is None or ratio > limit:
            over += 1
        layers = [layer for _, layer in sorted(group["layers"])]
        span = layers[0] if len(layers) == 1 else f"{layers[0]} to {layers[-1]}"
        lines.append("{:<6} {:<22} {:>9} {:>7} {:10.3f} {:10.3f}  {}".format(
            family, span or "-", "-" if ratio is None else f"{ratio:.1f}",
            "-" if limit is None else f"{limit:g}", x, y, cell))

    if over:
        lines.append(f"FAIL: {over} of {len(groups)} shapes over the kit's limit ({len(items)} items)")
    else:
        lines.append(f"PASS: {len(items)} items, none over the kit's limit")
    args.table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
