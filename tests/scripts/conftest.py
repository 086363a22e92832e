import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


class Result:
    def __init__(self, completed):
        self.code = completed.returncode
        self.output = completed.stdout + completed.stderr
        self.last = self.output.strip().splitlines()[-1] if self.output.strip() else ""


@pytest.fixture
def run():
    def runner(*command, timeout=900, environment=None):
        if command[0].endswith(".py"):
            command = (sys.executable,) + command
        completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                                   env={**os.environ, **(environment or {})})
        return Result(completed)
    return runner


@pytest.fixture
def root():
    return ROOT
