#!/usr/bin/env python3
"""Power of the adapting copy and of a follower against the release targets."""

import argparse
import json
import pathlib
import sys


def power_mw(folder):
    report = folder / "report.json"
    if not report.exists():
        sys.exit(f"FAIL no sign-off report in {folder}")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"FAIL {report} has no power figure")
    return figures["power_mw"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--adapting", type=pathlib.Path, required=True, help="sign-off folder of the workload run's power")
    parser.add_argument("--follower", type=pathlib.Path, required=True, help="sign-off folder of the follower run's power")
    parser.add_argument("--adapting-max", type=float, required=True, help="mW, the adapting copy's ceiling")
    parser.add_argument("--follower-baseline", type=float, required=True, help="mW, the follower's baseline")
    parser.add_argument("--follower-saving", type=float, required=True, help="least saving on the baseline, in percent")
    parser.add_argument("--copies", type=int, default=80)
    args = parser.parse_args()

    # figures to the 10 uW that the targets state
    adapting = round(power_mw(args.adapting), 2)
    follower = round(power_mw(args.follower), 2)
    saving = 100.0 * (1.0 - follower / args.follower_baseline)
    chip = adapting + (args.copies - 1) * follower

    failed = False
    print(f"adapting copy  {adapting:8.2f} mW, ceiling {args.adapting_max:.2f} mW")
    if adapting > args.adapting_max:
        print(f"FAIL the adapting copy is {adapting - args.adapting_max:.2f} mW over its ceiling")
        failed = True
    print(f"follower       {follower:8.2f} mW, {saving:.1f}% below its baseline of {args.follower_baseline:.2f} mW"
          f" (at least {args.follower_saving:.1f}%)")
    if saving < args.follower_saving:
        print(f"FAIL the follower saves {saving:.1f}%, short of {args.follower_saving:.1f}%")
        failed = True
    print(f"chip           {chip / 1000:8.3f} W for one adapting copy and {args.copies - 1} followers")
    print("power: FAIL" if failed else "power: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
