#!/usr/bin/env python3
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
CHECK = ROOT / "scripts" / "check_docs.py"
WORK = ROOT / "build" / "docs" / "tests"

passed = 0
failed = 0


def run(*arguments, environment=None):
    result = subprocess.run([sys.executable, str(CHECK), *map(str, arguments)],
                            capture_output=True, text=True, env=environment, timeout=300)
    return result.returncode, result.stdout + result.stderr


def expect(name, condition, output):
    global passed, failed
    if condition:
        passed += 1
        print(f"pass {name}")
    else:
        failed += 1
        print(f"FAIL {name}")
        print("\n".join("  " + line for line in output.splitlines()[-20:]))


def fresh(name):
    folder = WORK / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def summary_ok(output):
    return re.search(r"^\d+ passed, \d+ failed$", output, re.M) is not None


interface = (ROOT / "doc" / "interface.rst").read_text()

# the committed documents
code, output = run()
expect("committed documents pass", code == 0 and summary_ok(output), output)

# the interface description alone
folder = fresh("alone")
(folder / "interface.rst").write_text(interface)
code, output = run("--doc-dir", folder)
expect("interface description alone passes", code == 0 and "0 failed" in output, output)

# a broken snippet beside it
folder = fresh("broken")
(folder / "interface.rst").write_text(interface)
shutil.copy(HERE / "broken_snippet.rst", folder / "broken_snippet.rst")
code, output = run("--doc-dir", folder)
expect("broken snippet fails", code != 0 and "FAIL docutils broken_snippet.rst" in output
       and "pass docutils interface.rst" in output and summary_ok(output), output)

# a register left out of the map
folder = fresh("missing")
rows = re.compile(r"^   \* - 0x040A\n(?:     - .*\n|       .*\n)+", re.M)
assert rows.search(interface), "HIGH_WATER row not found in the interface description"
(folder / "interface.rst").write_text(rows.sub("", interface))
code, output = run("--doc-dir", folder)
expect("missing register fails", code != 0 and "not in interface.rst: 0x040A" in output, output)

# a register that no decoder answers
folder = fresh("extra")
planted = interface.replace("   * - 0x0205\n", "   * - 0x0205, 0x0206\n", 1)
assert planted != interface, "ERROR_BLOCKS row not found in the interface description"
(folder / "interface.rst").write_text(planted)
code, output = run("--doc-dir", folder)
expect("unknown register fails", code != 0 and "not decoded by the RTL: 0x0206" in output, output)

# an address the checker cannot read
folder = fresh("unreadable")
planted = interface.replace("   * - 0x0205\n", "   * - 0x02O5\n", 1)
(folder / "interface.rst").write_text(planted)
code, output = run("--doc-dir", folder)
expect("unreadable address fails", code != 0 and "cannot read address" in output, output)

# docutils missing
folder = fresh("no_docutils")
(folder / "docutils").mkdir()
(folder / "docutils" / "__init__.py").write_text("raise ImportError('hidden for the test')\n")
code, output = run(environment={"PYTHONPATH": str(folder), "PATH": "/usr/bin:/bin"})
expect("missing docutils fails", code != 0 and "cannot import docutils" in output, output)

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
