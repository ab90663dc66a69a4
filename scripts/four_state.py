#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time

import cell_models

ROOT = pathlib.Path(__file__).resolve().parent.parent


class CheckError(Exception):
    pass


def needed_file(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{path} is missing or empty")
    return path


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"{command[0]} cannot run: {error}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited {result.returncode}, see {log}")


# Icarus cannot parse a package function called as a statement, which the SRAM model does to log its accesses for
# the functional bench. A copy without that block is simulated here.
ACCESS_LOG = re.compile(r"always @\(posedge clk\)\s*begin\s*if \(ce_in === 1'b1\)\s*d2c_tb_pkg::strip_access\([^;]*\);\s*end")


def sram_model(path):
    text, count = ACCESS_LOG.subn("", (ROOT / "tb/models/fakeram_256x64.v").read_text())
    if count != 1:
        raise CheckError("the SRAM model's access log was not found, so the model cannot be prepared for Icarus")
    path.write_text(text)
    return path


def check(arguments):
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    netlists = [needed_file(arguments.netlist)]
    if arguments.level == "top":
        if arguments.lane_netlist is None:
            raise CheckError("the top needs --lane-netlist")
        netlists.insert(0, needed_file(arguments.lane_netlist))

    # BUILD
    # Icarus keeps the kit's UDPs, so every register starts unknown.
    models = cell_models.write_models(work / "asap7_cells.v")
    sources = [ROOT / "tb/gate_tb_pkg.sv", sram_model(work / "fakeram_256x64.v"), models, *netlists,
               ROOT / "tb/four_state_tb.sv"]
    image = work / "four_state.vvp"
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image)]
    if arguments.level == "top":
        command.append("-DD2C_TOP")
    started = time.monotonic()
    run(command + [str(source) for source in sources], work / "iverilog.log", arguments.timeout)

    # SIMULATE
    log = work / "simulation.log"
    run(["vvp", "-n", str(image)], log, arguments.timeout)
    output = [line for line in log.read_text().splitlines() if line.startswith("four_state_tb:")]
    for line in output:
        if "unknown in" in line:
            print(line)
    verdicts = [line for line in output if line in ("four_state_tb: PASS", "four_state_tb: FAIL")]
    summary = [line.split(": ", 1)[1] for line in output if "control outputs over" in line]
    if len(verdicts) != 1 or len(summary) != 1:
        raise CheckError(f"the bench gave no verdict, see {log}")
    if verdicts[0].endswith("FAIL"):
        first = [line.split(": ", 2)[2] for line in output if "first unknown" in line]
        raise CheckError(f"{summary[0]}; " + (first[0] if first else "no output was checked"))
    return summary[0], time.monotonic() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="the level's synthesized netlist")
    parser.add_argument("--lane-netlist", type=pathlib.Path, help="the lane's synthesized netlist, for the top")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of build and run")
    arguments = parser.parse_args()

    name = f"d2c_{arguments.level}"
    try:
        summary, seconds = check(arguments)
    except CheckError as error:
        print(f"four_state: FAIL: {name}: {error}")
        return 1
    print(f"four_state: PASS: {name}: {summary}, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
