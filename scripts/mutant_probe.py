#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutant_probe.py: full-queue runs with PC 7's read count bit 4 stuck
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import seed_sweep

ROOT = seed_sweep.ROOT
FILLS_PROBE = os.path.join(ROOT, "tests", "probe", "reads_waiting_fills.sv")
STUCK_PROBE = os.path.join(ROOT, "tests", "probe", "reads_waiting_stuck.sv")

# The grade follows from the clk_dfi period in the bench. The probe's copy
# takes two more plusargs, so that the register values can be set apart
# from the clocks.
GRADE_LINE = "    at_grade             = dfi_period < GRADE_PERIOD_MAX;\n"
GRADE_SPLIT = (GRADE_LINE +
               "    if ($test$plusargs(\"probe_grade_values\")) at_grade = 1'b1;\n"
               "    if ($test$plusargs(\"probe_7200_values\")) at_grade = 1'b0;\n")

# Name, clk_dfi, clk_noc, register values, seeds
CONDITIONS = (
    ("7200", "1.111", "1.000", "own", "all"),
    ("8000", "1.000", "0.995", "own", "all"),
    ("8000_equal", "1.000", "1.000", "own", "first"),
    ("7200_ratio_8000", "1.111", "1.105", "own", "first"),
    ("8000_ratio_7200", "1.000", "0.900", "own", "first"),
    ("7200_values_8000", "1.111", "1.000", "8000", "first"),
    ("8000_values_7200", "1.000", "0.995", "7200", "first"),
)

COLUMNS = ("condition", "clk_dfi", "clk_noc", "values", "seed", "fault_free", "fills", "stuck", "clocks", "directed")
FILLS_LINE = re.compile(r"^PROBE fills \S*g_pc\[7\]\S* (\d+) highest (\d+)$", re.M)
CLOCK_LINE = re.compile(r"^SWEEP clocks clk_dfi (\d+) ps, clk_noc (\d+) ps$", re.M)

# The first failure of the directed case of review row SG-5, which opens the
# full-queue run
DIRECTED_LINE = re.compile(r"^ERROR .*PC 7's lone write after one fill of its queue with 16 reads", re.M)
LIMIT_S = 120


class ProbeError(Exception):
    pass


def bench_copy(path, work):
    text = seed_sweep.read(path)
    if text.count(GRADE_LINE) != 1:
        raise ProbeError(f"the grade line of {path} was not found once")
    copy = os.path.join(work, "bench", os.path.basename(path))
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(text.replace(GRADE_LINE, GRADE_SPLIT))
    return copy


def build(label, design, sources, bench_files, options, extra, work, threads):
    folder = os.path.join(work, label)
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(options + sources + bench_files + [seed_sweep.CLOCK_PROBE] + extra) + "\n")
    log = os.path.join(folder, "build.log")
    result = subprocess.run([seed_sweep.SIMULATOR, "build", file_list, design["bench"]["top"], folder, log],
                            cwd=ROOT, env=dict(os.environ, SWEEP_BUILD_THREADS=str(threads)))
    if result.returncode != 0:
        raise ProbeError(f"the build of {label} failed with status {result.returncode}, see {log}")
    return os.path.join(folder, "obj", "bench")


def run(binary, log, seed, plusargs):
    command = [seed_sweep.SIMULATOR, "run", binary, log, str(LIMIT_S), "zero", "1", *plusargs,
               f"+seed={seed}", "+test=fullqueue"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    status = re.search(r"^status (\d+)$", result.stdout, re.M)
    if result.returncode != 0 or not status or not os.path.isfile(log + ".bench"):
        return "CRASH", ""
    lines = seed_sweep.read(log + ".bench")
    passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines and not re.search(r"^ERROR", lines, re.M)
    failed = "BENCH FAIL" in lines
    if int(status.group(1)) == 124:
        return "TIMEOUT", lines
    if passed and int(status.group(1)) == 0:
        return "PASS", lines
    if failed:
        return "FAIL", lines
    return "UNPARSED", lines


def one(row, binaries, work):
    name, dfi, noc, values, seed = row
    plusargs = [f"+period_ns={dfi}", f"+noc_period_ns={noc}"]
    if values == "8000":
        plusargs.append("+probe_grade_values")
    elif values == "7200":
        plusargs.append("+probe_7200_values")
    logs = os.path.join(work, "logs")
    os.makedirs(logs, exist_ok=True)
    stem = os.path.join(logs, f"{name}.{seed}")
    verdict, lines = run(binaries["fault_free"], stem + ".fault_free.log", seed, plusargs)
    fills = FILLS_LINE.search(lines)
    clocks = CLOCK_LINE.search(lines)
    stuck, stuck_lines = run(binaries["stuck"], stem + ".stuck.log", seed, plusargs)
    first = re.search(r"^ERROR .*$", stuck_lines, re.M)
    directed = "yes" if first and DIRECTED_LINE.match(first.group(0)) else "no"
    return dict(condition=name, clk_dfi=dfi, clk_noc=noc, values=values, seed=str(seed), fault_free=verdict,
                fills=fills.group(1) if fills else "-", stuck=stuck,
                clocks=f"{clocks.group(1)}/{clocks.group(2)}" if clocks else "-", directed=directed)


def probe(args):
    design = seed_sweep.load_design(args.design, ROOT)
    work = os.path.abspath(args.out)
    os.makedirs(work, exist_ok=True)
    sources = seed_sweep.rtl_sources(design, ROOT, work)
    bench_files, options = seed_sweep.bench_options(design, ROOT)
    bench_files = [bench_copy(path, work) if os.path.basename(path) == "normanby_arb_tb.sv" else path
                   for path in bench_files]
    binaries = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {pool.submit(build, "fault_free", design, sources, bench_files, options, [FILLS_PROBE], work,
                            args.threads): "fault_free",
                pool.submit(build, "stuck", design, sources, bench_files, options, [FILLS_PROBE, STUCK_PROBE],
                            work, args.threads): "stuck"}
        for job in concurrent.futures.as_completed(jobs):
            binaries[jobs[job]] = job.result()
    print("mutant probe: built both benches", flush=True)

    plan = []
    for name, dfi, noc, values, seeds in CONDITIONS:
        count = args.seeds if seeds == "all" else 1
        plan += [(name, dfi, noc, values, seed) for seed in range(1, count + 1)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(lambda row: one(row, binaries, work), plan))
    seed_sweep.write_tsv(os.path.join(work, "runs.tsv"), COLUMNS, rows)
    print(f"mutant probe: {len(rows)} runs in {os.path.join(work, 'runs.tsv')}")


def expected_clocks(row):
    return f"{round(float(row['clk_dfi']) * 1000)}/{round(float(row['clk_noc']) * 1000)}"


def summarize(args):
    rows, broken_lines = seed_sweep.read_tsv(args.runs, COLUMNS)
    problems = [f"unread line {line}" for line in broken_lines]
    for row in rows:
        where = f"{row['condition']} seed {row['seed']}"
        if row["fault_free"] != "PASS":
            problems.append(f"{where}: the fault-free run ended {row['fault_free']}")
        if row["stuck"] not in ("PASS", "FAIL"):
            problems.append(f"{where}: the run with the stuck bit ended {row['stuck']}")
        if not row["fills"].isdigit():
            problems.append(f"{where}: no fill count for PC 7")
        if row["clocks"] != expected_clocks(row):
            problems.append(f"{where}: clocks {row['clocks']} ps, asked {expected_clocks(row)}")

    # The stuck bit drops 16 at each fill and leaves the count 32 high after
    # an odd number of them. The directed case of SG-5 fills PC 7's queue
    # once after a clk_dfi reset, so it must catch the bit in every run,
    # whatever the parity of the fills in the rest of the run.
    print("condition          clk_dfi  clk_noc  values  runs  caught  by SG-5  odd fills")
    broken = 0
    for name, dfi, noc, values, _ in CONDITIONS:
        own = [row for row in rows if row["condition"] == name]
        if not own:
            problems.append(f"{name}: no runs")
            continue
        readable = [row for row in own if row["fills"].isdigit() and row["stuck"] in ("PASS", "FAIL")]
        caught = sum(row["stuck"] == "FAIL" for row in readable)
        directed = sum(row["stuck"] == "FAIL" and row["directed"] == "yes" for row in readable)
        odd = sum(int(row["fills"]) % 2 == 1 for row in readable)
        broken += len(readable) - directed
        print(f"{name:<18} {dfi:<8} {noc:<8} {values:<7} {len(own):>4}  {caught:>6}  {directed:>7}  {odd:>9}")
    for row in rows:
        if row["fills"].isdigit() and row["stuck"] in ("PASS", "FAIL"):
            if row["stuck"] != "FAIL":
                problems.append(f"{row['condition']} seed {row['seed']}: {row['fills']} fills, stuck bit not caught")
            elif row["directed"] != "yes":
                problems.append(f"{row['condition']} seed {row['seed']}: {row['fills']} fills, "
                                "stuck bit caught, but not first by the directed case of SG-5")
    for problem in problems:
        print(f"mutant probe: {problem}")
    if problems or broken:
        print("mutant probe: FAIL")
        return 1
    print("mutant probe: PASS, the directed case of SG-5 caught the stuck bit in every run")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--design", required=True)
    run_parser.add_argument("--out", required=True)
    run_parser.add_argument("--seeds", type=int, default=16)
    run_parser.add_argument("--jobs", type=int, default=8)
    run_parser.add_argument("--threads", type=int, default=4)
    summary_parser = commands.add_parser("summarize")
    summary_parser.add_argument("--runs", required=True)
    args = parser.parse_args()
    try:
        if args.command == "run":
            probe(args)
            return 0
        return summarize(args)
    except (ProbeError, seed_sweep.SetupError, OSError) as error:
        print(f"mutant probe: {error}")
        print("mutant probe: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
