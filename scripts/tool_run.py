"""Tool runs shared by the gate-level checks"""

import os
import signal
import subprocess
import time


class CheckError(Exception):
    pass


def run(command, log_path, timeout, what):
    """Run a tool with its output in log_path; return its non-empty lines and the time taken."""
    started = time.time()
    with open(log_path, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{what}: {command[0]} is not installed")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Stop the compilers that the tool started as well
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{what} did not finish in {timeout} s (log {log_path})")
    with open(log_path) as output:
        lines = [line.rstrip() for line in output if line.strip()]
    if returncode != 0:
        for line in lines[-15:]:
            print(f"  {line}")
        raise CheckError(f"{what} exited with {returncode} (log {log_path})")
    return lines, time.time() - started
