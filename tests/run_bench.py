import json
import subprocess
import sys
import time

binary, design_file = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))
period = design["clocks"][0]["period_ns"]
failed = []

for plusargs in design["bench"]["plusargs"]:
    words = plusargs.split() + [f"+period_ns={period}"]
    start = time.time()
    run = subprocess.run([binary] + words, capture_output=True, text=True, timeout=600)
    lines = [line for line in run.stdout.splitlines() if line.strip()]
    verdicts = [line for line in lines if not line.startswith("- ") and not line.startswith("FIGURE ")]
    last = verdicts[-1] if verdicts else ""
    passed = run.returncode == 0 and last == "BENCH PASS" and "BENCH FAIL" not in run.stdout
    figures = [line for line in lines if line.startswith("FIGURE")]
    print(f"{'pass' if passed else 'FAIL'} {plusargs:50s} {time.time() - start:6.1f} s {' '.join(figures)}")
    if not passed:
        failed.append(plusargs)
        for line in (lines + run.stderr.splitlines())[-15:]:
            print(f"    {line}")

total = len(design["bench"]["plusargs"])
print(f"{total - len(failed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
