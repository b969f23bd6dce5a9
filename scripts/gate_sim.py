"""Shared steps of the gate-level checks: tool runs, port lists and Icarus builds."""

import os
import re
import subprocess
import sys
import time


class CheckError(Exception):
    pass


def run(command, log, cwd=None, environment=None, timeout=3600):
    """Run a tool with its output in log; a non-zero exit, a crash or a time-out raises CheckError."""
    settings = dict(os.environ)
    settings.update(environment or {})
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, env=settings,
                                    timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed with exit {result.returncode}, see {log}:\n  " + "\n  ".join(tail))
    return time.time() - started


def ports(netlist, module):
    """Ports of a module in a Verilog netlist, as (direction, name, width), in file order."""
    found = []
    inside = False
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;")
    with open(netlist) as stream:
        for line in stream:
            if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if line.strip().startswith("endmodule"):
                break
            match = pattern.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                found.append((direction, name, width))
    if not found:
        raise CheckError(f"no ports of {module} in {netlist}")
    return found


def icarus(sources, top, folder, log_name, timeout):
    """Build and run an Icarus simulation; returns the run's output lines and the two times."""
    binary = os.path.join(folder, f"{log_name}.vvp")
    build_log = os.path.join(folder, f"{log_name}.build.log")
    run_log = os.path.join(folder, f"{log_name}.log")
    build_time = run(["iverilog", "-g2012", "-s", top, "-o", binary] + sources, build_log, timeout=timeout)
    try:
        run_time = run(["vvp", "-n", binary], run_log, timeout=timeout)
    finally:
        # The compiled top takes about 300 MB
        os.remove(binary)
    with open(run_log) as stream:
        return stream.read().splitlines(), build_time, run_time


def finish(name, failures, notes):
    for line in notes:
        print(line)
    if failures:
        for line in failures:
            print(f"FAIL {line}")
        print(f"{name} FAIL")
        sys.exit(1)
    print(f"{name} PASS")
