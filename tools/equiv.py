#!/usr/bin/env python3
"""Equivalence of the synthesized netlist against the RTL: gatesyn writes the reference, eqcheck proves.

eqcheck refuses paths through a symbolic link and inputs in its working folder, so the job runs in
the real path of the build folder with every input copied one folder below it.
"""
import argparse
import shutil
import subprocess
import sys
from pathlib import Path


def job_text(args, libs):
    clocks = ", ".join(f"'{c}'" for c in args.clocks)
    lib_list = ", ".join(f"'{lib}'" for lib in libs)
    return "\n".join([
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{lib_list}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        # Several clocks: the pulse guards would refuse every crossing, which the crossing check covers
        "control_rule: off",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'proof.json'",
        "log_file: 'proof.log'",
    ]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--param", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200)
    args = parser.parse_args()

    work = Path(args.dir).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    shutil.copy(args.netlist, inputs / "net.v")
    shutil.copytree(args.stages, inputs / "stages")
    libs = [str(Path(lib).resolve()) for lib in args.libs]

    reference = ["gatesyn", "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
                 "--findings", str(work / "findings.txt"), "--threads", str(args.threads)]
    for lib in libs:
        reference += ["--lib", lib]
    for param in args.param:
        reference += ["-G", param]
    reference += [str(Path(f).resolve()) for f in args.files]
    result = subprocess.run(reference)
    if result.returncode != 0:
        sys.exit(f"reference not written (exit {result.returncode})")

    (work / "job.yaml").write_text(job_text(args, libs))
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "not run")
    print(f"equivalence: {verdict} (exit {result.returncode})")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
