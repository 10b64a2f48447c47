#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_select.py  Best ECO round by the sign-off extraction
# ----------------------------------------------------------------

import argparse
import re
import shutil
import sys
from pathlib import Path

SLACK = re.compile(r"^ECO before (slow|fast)\s+(setup|hold)\s+wns\s+(-?[\d.]+)", re.M)
VIOLATORS = re.compile(r"^ECO before violators\s+slew (\d+)\s+cap (\d+)", re.M)


def figures(log):
    text = Path(log).read_text()
    result = {f"{scene}.{check}": float(value) for scene, check, value in SLACK.findall(text)}
    violators = VIOLATORS.search(text)
    missing = {"slow.setup", "slow.hold", "fast.setup", "fast.hold"} - set(result)
    if missing or not violators:
        sys.exit(f"eco_select: {log} lacks the source figures ({', '.join(sorted(missing)) or 'violators'})")
    result["slew"] = int(violators.group(1))
    result["cap"] = int(violators.group(2))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--round", nargs=2, action="append", metavar=("VARIANT", "LOG"), required=True)
    parser.add_argument("--hold-goal", type=float, required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    arguments = parser.parse_args()

    rounds = [(variant, figures(log)) for variant, log in arguments.round]

    # Sign-off's own limits first, then the hold goal, then setup at slow
    def rank(item):
        index, (variant, result) = item
        legal = (result["slow.setup"] >= 0 and result["slow.hold"] >= 0 and result["fast.setup"] >= 0
                 and result["fast.hold"] >= 0 and result["slew"] == 0 and result["cap"] == 0)
        return (legal, result["fast.hold"] >= arguments.hold_goal, result["slow.setup"], index)

    best = max(enumerate(rounds), key=rank)[1][0]

    print(f"{'round':8s} {'setup slow':>10s} {'hold slow':>10s} {'setup fast':>10s} {'hold fast':>10s} {'slew':>5s} {'cap':>5s}")
    for variant, result in rounds:
        mark = "  <- " + arguments.variant if variant == best else ""
        print(f"{variant:8s} {result['slow.setup']:10.3f} {result['slow.hold']:10.3f} {result['fast.setup']:10.3f} "
              f"{result['fast.hold']:10.3f} {result['slew']:5d} {result['cap']:5d}{mark}")

    source = Path(arguments.results) / best
    target = Path(arguments.results) / arguments.variant
    if not (source / "6_final.odb").is_file():
        sys.exit(f"eco_select: {source} holds no 6_final.odb")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)

    # The flow's later stages of the variant write their logs and reports
    # beside the chosen round's
    for root in (arguments.logs, arguments.reports):
        shutil.rmtree(Path(root) / arguments.variant, ignore_errors=True)
        if (Path(root) / best).is_dir():
            shutil.copytree(Path(root) / best, Path(root) / arguments.variant)
        else:
            (Path(root) / arguments.variant).mkdir(parents=True)
    print(f"eco_select: {best} copied to {target}, with its logs and reports")


if __name__ == "__main__":
    main()
