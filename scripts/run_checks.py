#!/usr/bin/env python3
"""Landing checks"""

import argparse
import subprocess
import sys
import time

STEPS = {
    "unit-tests": "make platform && python3 -m pytest -q model tests",
    "load-wait-proof": "make load-wait-proof",
    "domain-gate-proof": "make domain-gate-proof",
    "domain-gate-proof-bad": "make domain-gate-proof-bad",
    "signoff-cu_simd": "signoff run signoff/cu_simd.toml --only lock,design,bench,coverage,mutants -j {cores} --out build/ci/signoff-cu_simd",
    "signoff-tattler_cu": "signoff run signoff/tattler_cu.toml --only lock,design,bench,coverage,mutants -j {cores} --out build/ci/signoff-tattler_cu",
    "signoff-tattler_cu_eco1": "make tattler_cu_eco1-source && signoff run signoff/tattler_cu_eco1.toml --only lock,design,bench,coverage,mutants -j {cores} --out build/ci/signoff-tattler_cu_eco1",
    "signoff-cu_simd_900": "make grade_900-source && signoff run signoff/cu_simd_900.toml --only lock,design,bench,coverage,mutants -j {cores} --out build/ci/signoff-cu_simd_900",
    "signoff-tattler_cu_900": "make grade_900-source && signoff run signoff/tattler_cu_900.toml --only lock,design,bench,coverage,mutants -j {cores} --out build/ci/signoff-tattler_cu_900",
    "flow-cu_simd": "make ci NUM_CORES={cores}",
    "early-cu_simd": "make early-cu_simd NUM_CORES={cores}",
    "early-tattler_cu": "make early-tattler_cu NUM_CORES={cores}",
    "early-cu_simd_900": "make cu_simd_900-checks early-cu_simd_900 NUM_CORES={cores}",
    "early-tattler_cu_900": "make early-tattler_cu_900 NUM_CORES={cores}",
    "early-tattler_cu_compact": "make early-tattler_cu_compact NUM_CORES={cores}",
    "floorplan-rules": "make floorplan-rules-cu_simd floorplan-rules-cu_simd_900 floorplan-rules-tattler_cu "
                       "floorplan-rules-tattler_cu_900 floorplan-rules-tattler_cu_compact",
    "floorplan-shapes-tattler_cu": "make die-shapes-floorplan-tattler_cu NUM_CORES={cores}",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cores", type=int, default=8)
    parser.add_argument("steps", nargs="*", default=list(STEPS))
    args = parser.parse_args()

    passed, failed = [], []
    for name in args.steps:
        command = STEPS[name].format(cores=args.cores)
        print(f"=== {name}: {command}", flush=True)
        start = time.time()
        result = subprocess.run(command, shell=True)
        seconds = time.time() - start
        verdict = "PASS" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
        print(f"=== {name}: {verdict} in {seconds:.0f} s", flush=True)
        (passed if result.returncode == 0 else failed).append(name)

    for name in failed:
        print(f"failed: {name}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
