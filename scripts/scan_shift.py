#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys
import time

import cell_models

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHAINS = 9
LANES = 6
HEADER = ["chain", "clock", "position", "instance"]


class CheckError(Exception):
    pass


def chain_lengths(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    counts = [0] * CHAINS
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        chain, clock, position = int(fields[0]), fields[1], int(fields[2])
        if chain >= CHAINS:
            raise CheckError(f"{path}:{number}: chain {chain} does not exist")
        wanted = "ring_clk" if chain == CHAINS - 1 else "clk"
        if clock != wanted:
            raise CheckError(f"{path}:{number}: chain {chain} is on {clock}, not {wanted}")
        if position != counts[chain]:
            raise CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
        counts[chain] += 1
    return counts


def needed_file(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{path} is missing or empty")
    return path


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"{command[0]} cannot run: {error}")
    if result.returncode != 0:
        reasons = [line for line in log.read_text(errors="replace").splitlines() if "FAIL" in line or "%Error" in line]
        raise CheckError(f"{command[0]} exited {result.returncode}, see {log}" + (f": {reasons[0]}" if reasons else ""))


def check(arguments):
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)

    # CHAIN LENGTHS
    lengths = chain_lengths(needed_file(arguments.chains))
    netlists = [needed_file(arguments.netlist)]
    if arguments.level == "top":
        if arguments.lane_netlist is None or arguments.top_chains is None:
            raise CheckError("the top needs --lane-netlist and --top-chains")
        netlists.insert(0, needed_file(arguments.lane_netlist))
        own = chain_lengths(needed_file(arguments.top_chains))
        lengths = [own[chain] + LANES * lengths[chain] for chain in range(CHAINS)]
    if min(lengths) == 0:
        raise CheckError(f"chain {lengths.index(0)} is empty")

    # BUILD
    models = cell_models.write_models(work / "asap7_cells.v", "behavioural")
    sources = [ROOT / "tb/gate_tb_pkg.sv", ROOT / "tb/models/fakeram_256x64.v", models, *netlists,
               ROOT / "tb/scan_shift_tb.sv"]
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--threads", "1",
               "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTITOP"]
    if arguments.level == "top":
        command.append("+define+D2C_TOP")
    started = time.monotonic()
    run(command + [str(source) for source in sources], work / "verilator.log", arguments.timeout)

    # SHIFT
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs += [f"+bits={arguments.bits}", f"+seed={arguments.seed}"]
    log = work / "simulation.log"
    run([str(work / "obj/Vscan_shift_tb"), *plusargs], log, arguments.timeout)
    output = log.read_text().splitlines()
    for line in output:
        if line.startswith("scan_shift_tb: chain"):
            print(line)
    verdicts = [line for line in output if line.startswith(("scan_shift_tb: PASS", "scan_shift_tb: FAIL"))]
    if len(verdicts) != 1:
        raise CheckError(f"the bench gave no verdict, see {log}")
    if "PASS" not in verdicts[0]:
        raise CheckError(verdicts[0].split(": ", 2)[2] + f" fail, see {log}")
    return lengths, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="the level's final netlist")
    parser.add_argument("--chains", type=pathlib.Path, required=True, help="the lane's chain order")
    parser.add_argument("--lane-netlist", type=pathlib.Path, help="the lane's final netlist, for the top")
    parser.add_argument("--top-chains", type=pathlib.Path, help="the top's own chain order")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--bits", type=int, default=512, help="bits checked at each scan_out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of build and run")
    arguments = parser.parse_args()

    name = f"d2c_{arguments.level}"
    try:
        lengths, seconds = check(arguments)
    except CheckError as error:
        print(f"scan_shift: FAIL: {name}: {error}")
        return 1
    print(f"scan_shift: PASS: {name}: 9 chains, {sum(lengths)} registers, longest {max(lengths)}, "
          f"{arguments.bits} bits or more through each, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
