#!/usr/bin/env python3
"""Judge the stage report: each internal stage within 15% of the slowest on its path."""
import sys

LIMIT = 0.15

# Port and SRAM stages are excepted by the rule: the input register, the SRAM
# write, read and read data on the sample path, and the decision register and
# the history read on the decision path
EXCEPTED = {
    "sample": {0, 1, 2, 3},
    "decision": {0, 1, 2},
}


def read_report(path):
    stages = {}
    period = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "period_ps" and len(fields) == 2:
                period = float(fields[1])
            elif len(fields) == 3 and fields[0] in EXCEPTED:
                stage = int(fields[1])
                if fields[2] == "none":
                    if stage in EXCEPTED[fields[0]]:
                        continue
                    raise SystemExit(f"STAGE BALANCE FAIL: {path}:{number} stage {stage} of {fields[0]} has no timed path")
                stages.setdefault(fields[0], {})[stage] = float(fields[2])
            else:
                raise SystemExit(f"STAGE BALANCE FAIL: {path}:{number} unparsed line: {line.strip()}")
    if period is None:
        raise SystemExit(f"STAGE BALANCE FAIL: {path} gives no period")
    return stages


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_stage_balance.py STAGE_REPORT")
    stages = read_report(sys.argv[1])
    failed = False
    for path in EXCEPTED:
        judged = {stage: delay for stage, delay in stages.get(path, {}).items() if stage not in EXCEPTED[path]}
        if len(judged) < 2:
            print(f"STAGE BALANCE FAIL: {path} path has {len(judged)} internal stages in the report")
            failed = True
            continue
        slowest = max(judged.values())
        for stage, delay in sorted(judged.items()):
            short = (slowest - delay) / slowest
            verdict = "ok" if short <= LIMIT else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{path:9s} stage {stage:2d} {delay:7.1f} ps  {100 * short:5.1f}% below slowest  {verdict}")
    print("STAGE BALANCE FAIL" if failed else "STAGE BALANCE PASS")
    sys.exit(1 if failed else 0)


main()
