#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("report", type=Path, help="report.json of a sign-off run with the ir check")
    parser.add_argument("--budget", type=float, required=True, help="largest static drop in percent of the supply")
    arguments = parser.parse_args()

    report = json.loads(arguments.report.read_text())
    if report.get("top") != arguments.level:
        raise ValueError(f"{arguments.report} is a report of {report.get('top')}, not {arguments.level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{arguments.report} has no ir check")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        problems = "; ".join(item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass")
        raise ValueError(f"the ir check ({check.get('status')}) gave no ir_drop_pct: {problems[:300]}")

    verdict = "pass" if figure <= arguments.budget else "FAIL"
    print(f"ir budget: {arguments.level} worst static drop {figure:.3f}% of the supply, "
          f"budget {arguments.budget:g}%: {verdict}")
    for item in check.get("items", []):
        print(f"  {item.get('name')}: {item.get('text')}")
    return figure <= arguments.budget


if __name__ == "__main__":
    try:
        sys.exit(0 if main() else 1)
    except (ValueError, OSError, json.JSONDecodeError) as error:
        sys.exit(f"ir budget: FAIL, {error}")
