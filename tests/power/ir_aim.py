# Static IR-drop aim

import json
import re
import sys

AIM_PCT = 2.85


def main():
    if len(sys.argv) != 2:
        print("usage: ir_aim.py build/signoff/full/report.json")
        return 2
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL  the sign-off report could not be read: {error}")
        return 2

    check = report.get("checks", {}).get("ir")
    if not check:
        print("FAIL  the sign-off run has no ir check")
        return 1
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    drops = {}
    for name, figure in figures.items():
        value = figure.get("value") if isinstance(figure, dict) else figure
        if re.fullmatch(r"ir_drop_pct(_\w+)?", name) and isinstance(value, (int, float)):
            drops[name] = value
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if match and value:
            drops[f"ir_drop_pct of {match.group(1)}"] = float(value.group(1))
    if not drops:
        print(f"FAIL  the ir check ({check.get('status')}) gave no ir_drop_pct figure")
        return 1

    failed = 0
    for name, value in sorted(drops.items()):
        passed = value <= AIM_PCT
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name} {value:.3f} % against the aim of {AIM_PCT} %")
    return 1 if failed else 0


sys.exit(main())
