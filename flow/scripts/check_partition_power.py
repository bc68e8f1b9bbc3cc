"""Checks that a top's sign-off configuration counts each partition copy at the power that the
partition's own sign-off run measured, since the partition's timing view carries no power.

The figure in the top's configuration (power.macro_mw.rud_partition) must equal the power_mw of the
partition run's report within the configuration's rounding. A missing report, figure or key fails."""
import argparse
import json
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the top's sign-off configuration")
    parser.add_argument("report", help="report.json of the partition's sign-off run")
    parser.add_argument("--macro", default="rud_partition")
    parser.add_argument("--tolerance-mw", type=float, default=0.05)
    arguments = parser.parse_args()

    try:
        config = tomllib.loads(Path(arguments.config).read_text())
        counted = config["power"]["macro_mw"][arguments.macro]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"FAIL partition power: {arguments.config} gives no power.macro_mw.{arguments.macro} ({error})")
        return 1
    try:
        report = json.loads(Path(arguments.report).read_text())
        measured = report["figures"]["power_mw"]
    except (OSError, json.JSONDecodeError, KeyError, TypeError) as error:
        print(f"FAIL partition power: {arguments.report} gives no power_mw figure ({error})")
        return 1
    if not isinstance(measured, (int, float)) or not isinstance(counted, (int, float)):
        print(f"FAIL partition power: not numbers: {counted!r} in the configuration, {measured!r} measured")
        return 1
    verdict = abs(counted - measured) <= arguments.tolerance_mw
    print(f"{'PASS' if verdict else 'FAIL'} partition power: {arguments.config} counts {counted} mW for each "
          f"{arguments.macro}, its sign-off run measured {measured:.3f} mW ({arguments.report})")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
