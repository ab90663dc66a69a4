#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
LIBRARY = pathlib.Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
RESULT = re.compile(r"^flat_timing: RESULT (\w+) (\w+) setup_wns (\S+) setup_tns (\S+) hold_worst (\S+)$")


class CheckError(Exception):
    pass


# The flow's cells in all three flavours, and the SRAM, whose only view is typical. The SDC derates it twice.
def liberty_files(corner):
    files = []
    for flavour in ("R", "L", "SL"):
        files += [
            LIBRARY / f"asap7sc7p5t_AO_{flavour}VT_{corner}_nldm_211120.lib.gz",
            LIBRARY / f"asap7sc7p5t_INVBUF_{flavour}VT_{corner}_nldm_220122.lib.gz",
            LIBRARY / f"asap7sc7p5t_OA_{flavour}VT_{corner}_nldm_211120.lib.gz",
            LIBRARY / f"asap7sc7p5t_SEQ_{flavour}VT_{corner}_nldm_220123.lib",
            LIBRARY / f"asap7sc7p5t_SIMPLE_{flavour}VT_{corner}_nldm_211120.lib.gz",
        ]
    files.append(LIBRARY / "fakeram_256x64.lib")
    return [needed_file(path) for path in files]


def needed_file(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{path} is missing or empty")
    return path


def session(arguments, corner, mode):
    out = arguments.work / f"{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "D2C_CORNER": corner,
        "D2C_MODE": mode,
        "D2C_OUT": str(out),
        "D2C_LIBS": " ".join(str(path) for path in liberty_files(corner)),
        "D2C_NETLISTS": f"{needed_file(arguments.lane_netlist)} {needed_file(arguments.top_netlist)}",
        "D2C_TOP_SPEF": str(needed_file(arguments.top_signoff / f"parasitics/{corner}.spef")),
        "D2C_LANE_SPEF": str(needed_file(arguments.lane_signoff / f"parasitics/{corner}.spef")),
        "D2C_SDC": str(needed_file(ROOT / f"flow/constraints/d2c_top.{mode}.sdc")),
    })
    log = out / "sta.log"
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/flat_timing.tcl")]
    with open(log, "w") as handle:
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                           timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"sta timed out after {arguments.timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"sta cannot run: {error}")
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith(("Error", "flat_timing: ERROR"))]
    if errors:
        raise CheckError(f"{errors[0].removeprefix('flat_timing: ERROR: ')}, see {log}")
    results = [RESULT.match(line) for line in lines if line.startswith("flat_timing: RESULT")]
    if len(results) != 1 or results[0] is None or "flat_timing: DONE" not in lines:
        raise CheckError(f"the session did not finish, see {log}")
    annotation = [line.split(" ", 4)[4] for line in lines if line.startswith("flat_timing: ANNOTATION")]
    if len(annotation) != 1:
        raise CheckError(f"no annotation count, see {log}")
    try:
        return [float(value) for value in results[0].groups()[2:]] + annotation
    except ValueError:
        raise CheckError(f"no slack was computed, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=pathlib.Path, required=True)
    parser.add_argument("--lane-netlist", type=pathlib.Path, required=True)
    parser.add_argument("--top-signoff", type=pathlib.Path, required=True,
                        help="the top's sign-off output, holding parasitics/SS.spef and FF.spef")
    parser.add_argument("--lane-signoff", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each session")
    arguments = parser.parse_args()

    started = time.monotonic()
    rows = []
    failures = []
    for corner in arguments.corners:
        for mode in MODES:
            try:
                wns, tns, hold, annotation = session(arguments, corner, mode)
            except CheckError as error:
                failures.append(f"{mode} {corner}: {error}")
                continue
            rows.append(f"flat_timing: {mode:5} {corner}: setup WNS {wns:8.1f} ps, TNS {tns:10.1f} ps, "
                        f"worst hold {hold:7.1f} ps; drivers {annotation}")
            if wns < 0:
                failures.append(f"{mode} {corner}: setup WNS {wns:.1f} ps")
            if hold < 0:
                failures.append(f"{mode} {corner}: worst hold {hold:.1f} ps")
    for row in rows:
        print(row)

    minutes = (time.monotonic() - started) / 60
    if failures:
        print(f"flat_timing: FAIL: d2c_top flat: {'; '.join(failures)} ({minutes:.0f} min)")
        return 1
    print(f"flat_timing: PASS: d2c_top flat: {len(rows)} sessions, no negative slack ({minutes:.0f} min)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
