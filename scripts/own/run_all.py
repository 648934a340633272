#!/usr/bin/env python3
"""The project's own sign-off checks"""

import argparse
import subprocess
import sys
import time
from pathlib import Path

import common

HERE = Path(__file__).resolve().parent
CHECKS = ("scan_shift", "four_state", "flat_timing", "slvt_share", "idle_power", "floorplan_figures", "ir_sum")

# Which check takes which path option
PATH_OPTIONS = {
    "partition_netlist": ("scan_shift", "slvt_share", "idle_power"),
    "top_netlist": ("scan_shift", "slvt_share", "idle_power"),
    "partition_def": ("floorplan_figures",),
    "top_def": ("floorplan_figures",),
    "partition_spare_plan": ("floorplan_figures",),
    "top_spare_plan": ("floorplan_figures",),
    "partition_spares": ("floorplan_figures",),
    "top_spares": ("floorplan_figures",),
    "top_used_spares": ("floorplan_figures",),
    "partition_report": ("ir_sum",),
    "top_report": ("ir_sum",),
    "design": ("four_state", "idle_power"),
}
WORK_USERS = ("scan_shift", "four_state", "flat_timing", "idle_power")


def main():
    parser = argparse.ArgumentParser(description="Run the checks that the sign-off command does not make.")
    parser.add_argument("--only", nargs="+", choices=CHECKS, default=list(CHECKS))
    for option in PATH_OPTIONS:
        parser.add_argument(f"--{option.replace('_', '-')}", type=Path,
                            help=f"passed to {', '.join(PATH_OPTIONS[option])}")
    parser.add_argument("--flat-netlists", nargs=2, type=Path, metavar=("PARTITION", "TOP"),
                        help="final netlists for flat timing")
    parser.add_argument("--top-spef", help="top parasitics for flat timing, with {corner} in the name")
    parser.add_argument("--partition-spef", help="partition parasitics for flat timing, with {corner} in the name")
    parser.add_argument("--levels", nargs=2, metavar=("PARTITION", "TOP"),
                        help="level names for the floorplan figures, when not cu_simd and tattler_cu")
    parser.add_argument("--configs", nargs=2, type=Path, metavar=("PARTITION", "TOP"),
                        help="layout settings for the floorplan figures")
    parser.add_argument("--period-ns", type=float, help="sclk period of the idle-power bench runs")
    parser.add_argument("--work-dir", type=Path, help="folder for the checks' work, one below it each")
    parser.add_argument("--log-dir", type=Path, default=common.OWN_BUILD / "logs")
    arguments = parser.parse_args()

    arguments.log_dir.mkdir(parents=True, exist_ok=True)
    verdicts = []
    for check in arguments.only:
        command = [sys.executable, str(HERE / f"{check}.py")]
        for option, users in PATH_OPTIONS.items():
            value = getattr(arguments, option)
            if value is not None and check in users:
                command += [f"--{option.replace('_', '-')}", str(value)]
        if check == "flat_timing" and arguments.flat_netlists:
            command += ["--partition-netlist", str(arguments.flat_netlists[0]),
                        "--top-netlist", str(arguments.flat_netlists[1])]
        if check == "flat_timing" and arguments.top_spef:
            command += ["--top-spef", arguments.top_spef]
        if check == "flat_timing" and arguments.partition_spef:
            command += ["--partition-spef", arguments.partition_spef]
        if check == "floorplan_figures" and arguments.levels:
            command += ["--partition-level", arguments.levels[0], "--top-level", arguments.levels[1]]
        if check == "floorplan_figures" and arguments.configs:
            command += ["--partition-config", str(arguments.configs[0]), "--top-config", str(arguments.configs[1])]
        if check == "idle_power" and arguments.period_ns:
            command += ["--period-ns", str(arguments.period_ns)]
        if check in WORK_USERS and arguments.work_dir:
            command += ["--work", str(arguments.work_dir / check)]

        print(f"=== {check}", flush=True)
        started = time.time()
        log = arguments.log_dir / f"{check}.log"
        last = ""
        with open(log, "w") as stream:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       cwd=common.ROOT)
            for line in process.stdout:
                stream.write(line)
                print(line, end="", flush=True)
                if line.startswith(f"{check}: "):
                    last = line.strip()
            process.wait()
        seconds = time.time() - started
        if last.startswith(f"{check}: PASS") and process.returncode == 0:
            verdicts.append(("PASS", check, last[len(check) + 7:]))
        elif last.startswith(f"{check}: FAIL"):
            verdicts.append(("FAIL", check, last[len(check) + 7:]))
        else:
            verdicts.append(("FAIL", check, f"no verdict (exit {process.returncode}); see {common.shown(log)}"))
        print(f"=== {check}: {verdicts[-1][0]} in {seconds:.0f} s", flush=True)

    print()
    for word, check, figure in verdicts:
        print(f"{word:<5} {check:<18} {figure}")
    passed = sum(word == "PASS" for word, _, _ in verdicts)
    print(f"{passed} passed, {len(verdicts) - passed} failed")
    sys.exit(0 if passed == len(verdicts) else 1)


if __name__ == "__main__":
    main()
