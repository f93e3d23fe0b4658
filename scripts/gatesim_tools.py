# Icarus runs for the gate-level checks

import os
import subprocess
import sys
import threading

import gatesim_netlist as netlist


def copy_netlists(netlists, work, prefix):
    """Write a simulation copy of each (module, path) pair into work and return the copies."""
    copies = []
    for module, path in netlists:
        if not path or not os.path.isfile(path):
            sys.exit(f"{prefix}: netlist {path} not found")
        copy = os.path.join(work, f"{module}.v")
        renamed = netlist.write_simulation_copy(path, copy)
        print(f"{prefix}: copied {path} to {copy}, {renamed} instances renamed that share a name with a net",
              flush=True)
        copies.append(copy)
    return copies


def run(command, log_path, timeout, prefix):
    """Run a tool, keep its output in a log, echo progress lines, and stop it at the time-out."""
    print(f"{prefix}: " + " ".join(command), flush=True)
    output = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            output.append(line.rstrip("\n"))
            if line.startswith(f"{prefix}:") or "error" in line.lower():
                print(line.rstrip("\n"), flush=True)
        status = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    if timed_out:
        sys.exit(f"{prefix}: {command[0]} ran past {timeout} s (log {log_path})")
    return status, output


def compile_and_run(models, sources, bench, top, work, timeout, prefix):
    """Compile the cell models, netlists and bench, simulate, and return the output lines."""
    file_list = os.path.join(models, "models.f")
    if not os.path.isfile(file_list):
        sys.exit(f"{prefix}: cell models {file_list} not found (make gatesim-models)")
    executable = os.path.join(work, f"{top}.vvp")
    status, _ = run(["iverilog", "-g2012", "-o", executable, "-s", top,
                     "-f", file_list, *sources, bench],
                    os.path.join(work, "compile.log"), timeout, prefix)
    if status != 0:
        sys.exit(f"{prefix}: iverilog failed (log {work}/compile.log)")
    status, output = run(["vvp", "-n", executable], os.path.join(work, "simulate.log"), timeout, prefix)
    if status != 0 or "DONE" not in output:
        sys.exit(f"{prefix}: the simulation did not finish (log {work}/simulate.log)")
    return output
