# Shared code of the own checks

import subprocess
import sys
from pathlib import Path


class Check:
    def __init__(self, name):
        self.name = name

    def log(self, message):
        print(f"{self.name}: {message}", flush=True)

    def fail(self, message):
        self.log(f"FAIL, {message}")
        sys.exit(2)

    def run_step(self, command, log_file, timeout, **options):
        # Run one step into its own log and return its output. A missing program, a time-out and
        # a non-zero exit each end the check with exit 2.
        program = Path(command[0]).name
        self.log(f"running {program}, log in {log_file}")
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=timeout, **options)
        except subprocess.TimeoutExpired:
            self.fail(f"{program} timed out after {timeout} s")
        except FileNotFoundError:
            self.fail(f"{command[0]} is not installed")
        Path(log_file).write_text(result.stdout)
        if result.returncode != 0:
            print(result.stdout[-3000:])
            self.fail(f"{program} exited with {result.returncode}")
        return result.stdout

    def guard(self, main, usage):
        # Call main with the command line's arguments and exit with the status it returns. A wrong
        # argument count or any exception means the check could not run, and exits 2.
        try:
            if len(sys.argv) != len(usage.split()):
                raise RuntimeError(f"usage: {usage}")
            status = main(*sys.argv[1:])
        except Exception as error:
            print(f"{self.name}: could not run: {error!r}")
            status = 2
        sys.exit(status)
