#!/usr/bin/env python3
# ============================================================================
# generate_vectors.py
# Bench vectors from the scenarios and the reference model
# ============================================================================

import argparse
import importlib.util
import os
import sys
import time
import traceback
from multiprocessing import Pool
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path[:0] = [str(ROOT), str(CASES)]

import harness  # noqa: E402


def scenarios():
    return {path.stem: path for path in sorted(CASES.glob("*.py")) if path.stem != "harness"}


def generate(job):
    name, path, directory, taps = job
    start = time.time()
    for suffix in ("in", "out"):
        (directory / f"{name}.{suffix}.hex").unlink(missing_ok=True)
    try:
        spec = importlib.util.spec_from_file_location(f"case_{name}", path)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        bench = harness.Bench(name, taps, seed=getattr(module, "SEED", 1))
        module.scenario(bench)
        bench.idle()
        lines = bench.write_vectors(directory)
    except Exception:
        return name, None, time.time() - start, traceback.format_exc()
    return name, lines, time.time() - start, None


def main():
    parser = argparse.ArgumentParser(description="Writes build/vectors/NAME.in.hex and NAME.out.hex for every scenario.")
    parser.add_argument("names", nargs="*", help="scenarios to run (default: all)")
    parser.add_argument("--out", default=str(ROOT / "build" / "vectors"))
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--taps", type=int, default=None,
                        help="taps per tile (default: TAPS_PER_TILE of rtl/ffe_params.vh)")
    args = parser.parse_args()

    found = scenarios()
    names = args.names or list(found)
    unknown = [name for name in names if name not in found]
    if unknown:
        sys.exit(f"unknown scenario: {', '.join(unknown)}")

    directory = Path(args.out)
    directory.mkdir(parents=True, exist_ok=True)
    taps = args.taps if args.taps is not None else harness.taps_per_tile()
    if taps not in (1, 2, 3):
        sys.exit(f"taps per tile must be 1, 2 or 3, not {taps}")
    jobs = [(name, found[name], directory, taps) for name in names]

    start = time.time()
    with Pool(processes=max(1, min(args.jobs, len(jobs)))) as pool:
        results = pool.map(generate, jobs)

    failed = 0
    for name, lines, seconds, error in results:
        if error:
            failed += 1
            print(f"FAIL  {name:16s} {seconds:6.1f} s\n{error}")
        else:
            print(f"ok    {name:16s} {lines:6d} cycles {seconds:6.1f} s")
    print(f"{len(results) - failed} of {len(results)} scenarios in {time.time() - start:.1f} s, "
          f"T = {taps}, vectors in {directory}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
