#!/usr/bin/env python3
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKER = ROOT / "scripts" / "check_pins.py"
GOOD = ROOT / "constraints" / "rdoq_top.lpf"
RTL = ROOT / "rtl" / "top" / "rdoq_top.sv"
CASES = ROOT / "tests" / "cases" / "pins"


def run(lpf, rtl=RTL):
    result = subprocess.run([sys.executable, str(CHECKER), "--lpf", str(lpf), "--rtl", str(rtl)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def rules(output):
    return set(re.findall(r"^\[([a-z-]+)\]", output, flags=re.M))


def main():
    passed, failed = 0, 0

    def record(name, ok, detail=""):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail and not ok else ''}")
        if ok:
            passed += 1
        else:
            failed += 1

    code, output = run(GOOD)
    record("good_lpf", code == 0, output.strip())

    bad = CASES / "bad_top.lpf"
    expected = set(re.search(r"# expect: (.*)", bad.read_text()).group(1).split())
    code, output = run(bad)
    missing = expected - rules(output)
    record("bad_top_lpf", code == 1 and not missing, f"rc {code}, rules not reported: {sorted(missing)}")

    good_text = GOOD.read_text()
    with tempfile.TemporaryDirectory() as work:
        for line in (CASES / "mutations.txt").read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            name, rule, pattern, replacement = [field.strip() for field in line.split("|")]
            pattern = pattern.replace("\\n", "\n")
            replacement = replacement.replace("\\n", "\n")
            mutated, count = re.subn(pattern, lambda _: replacement, good_text, count=1)
            if count != 1:
                record(name, False, "pattern not found in the good LPF")
                continue
            path = Path(work) / f"{name}.lpf"
            path.write_text(mutated)
            code, output = run(path)
            record(name, code == 1 and rule in rules(output), f"rc {code}, rules {sorted(rules(output))}")

        code, output = run(Path(work) / "absent.lpf")
        record("missing_file", code != 0 and "FAIL" in output, output.strip())

        result = subprocess.run([sys.executable, str(CHECKER), "--lpf", str(GOOD), "--rtl", str(RTL),
                                 "--tilegrid", str(Path(work) / "absent.json")], capture_output=True, text=True)
        record("missing_tilegrid", result.returncode != 0 and "FAIL" in result.stdout, result.stdout.strip())

        broken = Path(work) / "broken.sv"
        broken.write_text("module other; endmodule\n")
        code, output = run(GOOD, broken)
        record("missing_top_module", code != 0, output.strip())

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
