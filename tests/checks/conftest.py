import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "checks")


@pytest.fixture
def case(tmp_path):
    """A fresh copy of the hand-written inputs, which a test may damage."""
    for name in os.listdir(CASES):
        shutil.copy(os.path.join(CASES, name), tmp_path)
    return tmp_path


@pytest.fixture
def run_check():
    def run(script, *arguments):
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *map(str, arguments)],
                                cwd=ROOT, capture_output=True, text=True, timeout=600)
        print(result.stdout + result.stderr)
        return result.returncode, result.stdout
    return run


# The simulator's and the timer's commands come from the environment, or
# else from the Makefile, so that no tool is named here.
def make_variable(name):
    command = os.environ.get(name, "")
    if not command:
        result = subprocess.run(["make", "--no-print-directory", "-s", "--eval",
                                 f"print-{name}: ; @echo $({name})", f"print-{name}"],
                                cwd=ROOT, capture_output=True, text=True, timeout=120)
        command = result.stdout.strip()
    assert command, f"no command in {name} or the Makefile"
    return command


@pytest.fixture(scope="session")
def simulator():
    return make_variable("CHECK_SIMULATOR")


@pytest.fixture(scope="session")
def timer():
    return make_variable("CHECK_TIMER")


def edit(path, old, new):
    text = path.read_text()
    assert old in text, f"{old!r} is not in {path.name}"
    path.write_text(text.replace(old, new))
