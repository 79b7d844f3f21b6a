#!/usr/bin/env python3
# ----------------------------------------------------------------------
# seed_sweep.py: testbench runs over seeds, clocks and start states
# ----------------------------------------------------------------------

import argparse
import collections
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import threading
import time

import netlist_sim

ROOT = netlist_sim.ROOT
SIMULATOR = os.path.join(ROOT, "tools", "sweep.sh")
CLOCK_PROBE = os.path.join(ROOT, "scripts", "sweep_clocks.sv")

# Takes and tree clock edges against the ports, on the RTL only, where the
# names that it reads exist. It also prints the capture line.
TAKES_PROBE = os.path.join(ROOT, "tests", "probe", "port_takes.sv")

CLOCK_PAIRS = ("1.111/1.000", "1.000/0.995", "1.000/1.000")
NETLIST_ENTRIES = ("+test=stalls", "+test=random +seed=11")
START_STATES = ("random", "zero", "ones")
VERDICTS = ("PASS", "FAIL", "TIMEOUT", "CRASH", "UNPARSED")

# Only the stalls test captures with a trigger, in a build that prints the
# capture sentence
PULSE_TEST = "stalls"
PULSE_SENTENCE = "capture trigger at"
PULSE_PAIRS = ((1, 1), (1, 2), (2, 1), (2, 2))
CAPTURE = re.compile(r"(\d+) clk_dfi pulses from edge -?\d+, (\d+) clk_noc pulses from edge -?\d+")
CLOCK_LINE = re.compile(r"^SWEEP clocks clk_dfi (\d+) ps, clk_noc (\d+) ps$")
CLOCK_TOLERANCE_PS = 2

PLAN_COLUMNS = ("configuration", "kind", "entry", "test", "seed", "clk_dfi", "clk_noc", "start",
                "start_seed", "pulses")
RUN_COLUMNS = ("configuration", "kind", "entry", "test", "seed", "clk_dfi", "clk_noc", "start",
               "start_seed", "verdict", "pulses", "clocks", "seconds", "first_failure", "log")
KEY_COLUMNS = ("configuration", "kind", "entry", "seed", "clk_dfi", "clk_noc", "start")

Run = collections.namedtuple("Run", PLAN_COLUMNS + ("plusargs",))


class SetupError(Exception):
    pass


# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

def parse_entry(text):
    """Name, test, own seed and other plusargs of one bench entry."""
    words = text.split()
    name = ",".join(word.lstrip("+") for word in words)
    test = None
    seed = None
    others = []
    for word in words:
        key, _, value = word.lstrip("+").partition("=")
        if key == "seed":
            if not value.isdigit():
                raise SetupError(f"entry '{text}' has a seed that is not a number")
            seed = int(value)
            continue
        if key == "test":
            test = value
        others.append(word)
    if not test:
        raise SetupError(f"entry '{text}' names no test")
    return name, test, seed, others


def sweep_seed(own_seed, index):
    """Entries of one test keep apart, so resets seed 1 takes 1001 on."""
    return own_seed * 1000 + index if own_seed else index


def parse_clocks(pairs):
    parsed = []
    for pair in pairs:
        match = re.fullmatch(r"(\d+\.\d+)/(\d+\.\d+)", pair)
        if not match:
            raise SetupError(f"clock pair '{pair}' is not DFI/NOC in ns")
        parsed.append((f"{float(match.group(1)):.3f}", f"{float(match.group(2)):.3f}"))
    return parsed


def plan_runs(configuration, kind, entries, seeds, clocks, pulses):
    """Every seed of every entry at every clock pair, start states in turn.

    The simulator's seed of the random start differs between clock pairs,
    so that a seed does not repeat its start values at each pair.
    """
    runs = []
    for entry in entries:
        name, test, own_seed, others = parse_entry(entry)
        expected = "yes" if pulses and test == PULSE_TEST else "no"
        for pair, (dfi, noc) in enumerate(clocks, start=1):
            for index in range(1, seeds + 1):
                seed = sweep_seed(own_seed, index)
                start = START_STATES[(index - 1) % len(START_STATES)]
                plusargs = others + [f"+seed={seed}", f"+period_ns={dfi}", f"+noc_period_ns={noc}"]
                runs.append(Run(configuration, kind, name, test, str(seed), dfi, noc, start,
                                str(seed * 10 + pair), expected, tuple(plusargs)))
    return runs


def write_tsv(path, columns, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[column]) for column in columns) + "\n")


def read_tsv(path, columns):
    """Rows as dicts, and the lines that do not fit the columns."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SetupError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != list(columns):
        raise SetupError(f"{path} does not start with the header {' '.join(columns)}")
    rows = []
    broken = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            broken.append(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
            continue
        rows.append(dict(zip(columns, fields), line=number))
    return rows, broken


# ----------------------------------------------------------------------
# Sources and builds
# ----------------------------------------------------------------------

def load_design(path, root):
    full = path if os.path.isabs(path) else os.path.join(root, path)
    try:
        with open(full) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise SetupError(f"cannot read the design description {full}: {error}")
    bench = design.get("bench") or {}
    if not design.get("top") or not bench.get("top") or not bench.get("files") or not bench.get("plusargs"):
        raise SetupError(f"{full} lacks the top, or the bench's top, files or plusargs")
    return design


def in_root(root, paths):
    found = []
    for path in paths:
        full = path if os.path.isabs(path) else os.path.join(root, path)
        if not os.path.isfile(full):
            raise SetupError(f"no file {full}")
        found.append(full)
    return found


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def bench_options(design, root):
    """Bench files and the include and define lines of the file list."""
    bench = design["bench"]
    lines = [f"+incdir+{os.path.join(root, folder)}" for folder in design.get("inc", []) + bench.get("inc", [])]
    lines += [f"+define+{name}" for name in design.get("defines", []) + bench.get("defines", [])]
    return in_root(root, bench["files"]), lines


def pulses_expected(design, root, extra=()):
    return any(PULSE_SENTENCE in read(path) for path in in_root(root, design["bench"]["files"]) + list(extra))


def rtl_sources(design, root, work):
    """Copies of the RTL with RVT cell names, beside the kit's models.

    The kit models RVT cells only, and the SLVT clock cells share their
    function.
    """
    copies = os.path.join(work, "src")
    os.makedirs(copies, exist_ok=True)
    files = []
    for path in in_root(root, design["files"]):
        copy = os.path.join(copies, os.path.basename(path))
        if copy in files:
            raise SetupError(f"two RTL files named {os.path.basename(path)}")
        with open(copy, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", read(path)))
        files.append(copy)
    return netlist_sim.cell_models() + [netlist_sim.RAM_MODEL] + files


def netlist_inputs(path, top):
    text = read(path)
    module = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise SetupError(f"{path} has no module {top}")
    return set(re.findall(r"^\s*input\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*;", module.group(1), re.M))


def bench_connections(bench_files, top):
    for path in bench_files:
        instance = re.search(rf"^\s*{top}\s+dut\s*\((.*?)\);", read(path), re.M | re.S)
        if instance:
            return None if ".*" in instance.group(1) else set(re.findall(r"\.(\w+)\s*\(", instance.group(1)))
    raise SetupError(f"no instance dut of {top} in the bench")


def netlist_sources(design, root, netlist, work):
    """The netlist's sources, with the packages of the RTL that the bench imports.

    An input that only the netlist has would float, so the sweep refuses it
    instead of guessing its level.
    """
    try:
        files = netlist_sim.prepare(netlist, os.path.join(work, "src"))
    except (netlist_sim.SetupError, OSError) as error:
        raise SetupError(str(error))
    bench_files, _ = bench_options(design, root)
    connected = bench_connections(bench_files, design["top"])

    # The netlist's copy comes last
    if connected is not None:
        floating = sorted(netlist_inputs(files[-1], design["top"]) - connected)
        if floating:
            raise SetupError(f"{netlist} has inputs that the bench leaves open: {', '.join(floating)}")
    packages = [path for path in in_root(root, design["files"])
                if re.search(r"^\s*package\s+\w+", read(path), re.M)]
    return files + packages


def build(label, design, root, sources, work, threads, extra=()):
    bench_files, option_lines = bench_options(design, root)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(option_lines + sources + bench_files + [CLOCK_PROBE] + list(extra)) + "\n")
    log = os.path.join(work, "build.log")
    started = time.monotonic()
    result = subprocess.run([SIMULATOR, "build", file_list, design["bench"]["top"], work, log],
                            cwd=root, env=dict(os.environ, SWEEP_BUILD_THREADS=str(threads)))
    if result.returncode != 0:
        tail = read(log).splitlines()[-20:] if os.path.isfile(log) else []
        raise SetupError(f"the build of {label} failed with status {result.returncode}:\n" + "\n".join(tail))
    print(f"seed sweep: built {label} in {time.monotonic() - started:.0f} s", flush=True)
    return os.path.join(work, "obj", "bench")


def record_sources(path, builds):
    with open(path, "w") as handle:
        for label, work in builds:
            with open(os.path.join(work, "files.f")) as file_list:
                for line in file_list.read().split():
                    if os.path.isfile(line):
                        with open(line, "rb") as source:
                            digest = hashlib.sha256(source.read()).hexdigest()
                        handle.write(f"{label}\t{digest}\t{line}\n")


# ----------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------

def clean(text):
    return text.replace("\t", " ").strip()[:240]


def classify(lines, status, error, limit, expected):
    """Verdict, pulse counts, clock periods and first failure of one run."""
    pulses = []
    unread = None
    clocks = "-"
    for line in lines:
        if PULSE_SENTENCE in line:
            match = CAPTURE.search(line)
            if match:
                pulses.append(f"{match.group(1)}/{match.group(2)}")
            elif unread is None:
                unread = line
        match = CLOCK_LINE.match(line)
        if match:
            clocks = f"{match.group(1)}/{match.group(2)}"

    # The clock line comes after the verdict, from a final block
    bench = [line.strip() for line in lines if line.strip() and not line.startswith("SWEEP ")]
    failure = next((line for line in bench if line.startswith("ERROR") or "BENCH FAIL" in line), None)
    verdicts = [line for line in bench if line.startswith(("BENCH PASS", "BENCH FAIL"))]

    if status == 124:
        verdict, first = "TIMEOUT", failure or f"no end within {limit} s"
    elif status != 0 and not error:
        verdict, first = "CRASH", f"exit status {status}" + (f" after: {bench[-1]}" if bench else "")
    elif error or status != 0 or failure:
        verdict, first = "FAIL", failure or error
    elif not verdicts:
        verdict, first = "UNPARSED", "no BENCH PASS or BENCH FAIL line"
    elif bench[-1] != "BENCH PASS":
        verdict, first = "FAIL", f"last line is not BENCH PASS: {bench[-1]}"
    elif unread:
        verdict, first = "UNPARSED", f"capture line not read: {unread}"
    elif expected and not pulses:
        verdict, first = "UNPARSED", "no capture line in a run that must print one"
    else:
        verdict, first = "PASS", "-"
    return verdict, " ".join(pulses) or "-", clocks, clean(first)


def run_one(run, binary, limit, logs, root):
    folder = os.path.join(logs, run.configuration, run.kind)
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, f"{run.entry}.{run.clk_dfi}_{run.clk_noc}.{run.seed}.{run.start}.log")
    command = [SIMULATOR, "run", binary, log, str(limit), run.start, run.start_seed, *run.plusargs]
    with open(log + ".cmd", "w") as handle:
        handle.write(f"cd {root} && " + " ".join(command) + "\n")

    started = time.monotonic()
    result = subprocess.run(command, cwd=root, capture_output=True, text=True)
    seconds = time.monotonic() - started

    row = dict(zip(PLAN_COLUMNS, run), seconds=f"{seconds:.1f}", log=os.path.relpath(log, logs))
    status = re.search(r"^status (\d+)$", result.stdout, re.M)
    if result.returncode != 0 or not status or not os.path.isfile(log + ".bench"):
        row.update(verdict="CRASH", pulses="-", clocks="-",
                   first_failure=clean(f"the run could not start: {result.stderr or result.stdout}"))
        return row
    error = re.search(r"^error (.*)$", result.stdout, re.M)
    lines = read(log + ".bench").splitlines()
    verdict, pulses, clocks, first = classify(lines, int(status.group(1)), error.group(1) if error else None,
                                              limit, run.pulses == "yes")
    row.update(verdict=verdict, pulses=pulses, clocks=clocks, first_failure=first)
    return row


# ----------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------

def named_paths(values, option):
    named = {}
    for value in values:
        name, equals, path = value.partition("=")
        if not equals or not name or not path:
            raise SetupError(f"{option} takes NAME=PATH, not {value}")
        named[name] = path
    return named


def sweep(args):
    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    designs = named_paths(args.design, "--design")
    netlists = named_paths(args.netlist, "--netlist")
    unknown = sorted(set(netlists) - set(designs))
    if unknown:
        raise SetupError(f"netlists of unknown configurations: {', '.join(unknown)}")
    clocks = parse_clocks(args.clocks)
    if args.seeds < len(START_STATES) or (netlists and args.netlist_seeds < len(START_STATES)):
        raise SetupError(f"each entry needs at least {len(START_STATES)} seeds, one per start state")
    os.makedirs(out, exist_ok=True)

    # Plan and sources
    plan = []
    builds = []
    for configuration, path in designs.items():
        design = load_design(path, root)
        entries = design["bench"]["plusargs"]
        work = os.path.join(out, "build", f"{configuration}_rtl")
        builds.append((f"{configuration}_rtl", design, rtl_sources(design, root, work), work, args.limit,
                       [TAKES_PROBE]))
        plan += plan_runs(configuration, "rtl", entries, args.seeds, clocks,
                          pulses_expected(design, root, [TAKES_PROBE]))
        if configuration in netlists:
            chosen = [entry for entry in entries if entry.split() in [wanted.split() for wanted in args.netlist_entries]]
            if len(chosen) != len(args.netlist_entries):
                raise SetupError(f"{path} lacks one of the netlist entries {', '.join(args.netlist_entries)}")
            work = os.path.join(out, "build", f"{configuration}_netlist")
            sources = netlist_sources(design, root, netlists[configuration], work)
            builds.append((f"{configuration}_netlist", design, sources, work, args.netlist_limit, []))
            plan += plan_runs(configuration, "netlist", chosen, args.netlist_seeds, clocks,
                              pulses_expected(design, root))
    write_tsv(os.path.join(out, "plan.tsv"), PLAN_COLUMNS, [run._asdict() for run in plan])

    # Builds, side by side
    binaries = {}
    limits = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(builds)) as pool:
        started = {pool.submit(build, label, design, root, sources, work, args.build_threads, extra): (label, limit)
                   for label, design, sources, work, limit, extra in builds}
        for future in concurrent.futures.as_completed(started):
            label, limit = started[future]
            binaries[label] = future.result()
            limits[label] = limit
    record_sources(os.path.join(out, "sources.sha256"), [(label, work) for label, _, _, work, _, _ in builds])

    # Runs, the netlist's first because they take longest
    logs = os.path.join(out, "logs")
    table = os.path.join(out, "runs.tsv")
    order = sorted(plan, key=lambda run: run.kind != "netlist")
    rows = {}
    lock = threading.Lock()
    failed = 0
    started = time.monotonic()
    with open(table, "w") as handle:
        handle.write("\t".join(RUN_COLUMNS) + "\n")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {}
            for run in order:
                label = f"{run.configuration}_{run.kind}"
                futures[pool.submit(run_one, run, binaries[label], limits[label], logs, root)] = run
            for done, future in enumerate(concurrent.futures.as_completed(futures), start=1):
                row = future.result()
                with lock:
                    rows[futures[future]] = row
                    failed += row["verdict"] != "PASS"
                    handle.write("\t".join(row[column] for column in RUN_COLUMNS) + "\n")
                    handle.flush()
                if done % 100 == 0 or done == len(futures):
                    print(f"seed sweep: {done} of {len(futures)} runs, {failed} not passed, "
                          f"{time.monotonic() - started:.0f} s", flush=True)

    # The table again in the plan's order
    write_tsv(table, RUN_COLUMNS, [rows[run] for run in plan])
    print(f"seed sweep: {len(plan)} runs in {table}")
    return 0


# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

def clock_problem(row):
    match = re.fullmatch(r"(\d+)/(\d+)", row["clocks"])
    if not match:
        return "no clock line"
    for name, asked, seen in (("clk_dfi", row["clk_dfi"], match.group(1)), ("clk_noc", row["clk_noc"], match.group(2))):
        if abs(int(seen) - round(float(asked) * 1000)) > CLOCK_TOLERANCE_PS:
            return f"{name} ran at {int(seen) / 1000:.3f} ns, not {asked}"
    return None


def first_pair(pulses):
    """Counts of the first capture, or None where none was printed."""
    if pulses == "-":
        return None
    match = re.match(r"(\d+)/(\d+)(?: \d+/\d+)*$", pulses)
    return (int(match.group(1)), int(match.group(2))) if match else "unread"


def read_misses(path):
    """Listed misses: key, pattern of the first failure line and reason."""
    misses = []
    if not path:
        return misses
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or len(fields[0].split(":")) != 4 or not fields[2].strip():
                raise SetupError(f"{path}:{number}: not KEY, PATTERN and REASON separated by tabs")
            try:
                pattern = re.compile(fields[1])
            except re.error as error:
                raise SetupError(f"{path}:{number}: {error}")
            misses.append((number, fields[0].split(":"), pattern, fields[2].strip()))
    return misses


def listed_miss(row, misses):
    """Line number of the listed miss that a failed run matches, or None."""
    if row["verdict"] != "FAIL":
        return None
    key = (row["configuration"], row["kind"], row["test"], row["start"])
    for number, patterns, pattern, _ in misses:
        if all(fnmatch.fnmatchcase(value, glob) for value, glob in zip(key, patterns)) \
                and pattern.search(row["first_failure"]):
            return number
    return None


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def summarize(args):
    plan_rows, broken_plan = read_tsv(args.plan, PLAN_COLUMNS)
    if broken_plan:
        raise SetupError(f"the plan cannot be read: {broken_plan[0]}")
    rows, broken = read_tsv(args.runs, RUN_COLUMNS)
    misses = read_misses(args.misses)
    problems = []
    lines = [f"Seed sweep: {len(rows)} runs in {args.runs}, {len(plan_rows)} planned", ""]

    # Rows that do not read
    readable = []
    for row in rows:
        if row["verdict"] not in VERDICTS:
            broken.append(f"{args.runs}:{row['line']}: verdict '{row['verdict']}'")
        elif not re.fullmatch(r"\d+\.\d+", row["seconds"]) or not re.fullmatch(r"\d+", row["seed"]):
            broken.append(f"{args.runs}:{row['line']}: seconds or seed not a number")
        else:
            readable.append(row)
    if broken:
        problems.append(f"{len(broken)} rows cannot be read, first {broken[0]}")

    # Against the plan
    planned = {tuple(row[column] for column in KEY_COLUMNS): row for row in plan_rows}
    seen = collections.Counter(tuple(row[column] for column in KEY_COLUMNS) for row in readable)
    missing = [key for key in planned if key not in seen]
    extra = [key for key in seen if key not in planned]
    twice = [key for key, count in seen.items() if count > 1]
    if missing:
        problems.append(f"{len(missing)} planned runs are missing, first {' '.join(missing[0])}")
    if extra:
        problems.append(f"{len(extra)} runs were not planned, first {' '.join(extra[0])}")
    if twice:
        problems.append(f"{len(twice)} runs appear more than once, first {' '.join(twice[0])}")

    # Verdicts and clocks by configuration
    groups = sorted({(row["configuration"], row["kind"]) for row in plan_rows})
    counts = collections.defaultdict(collections.Counter)
    clock_faults = []
    for row in readable:
        group = (row["configuration"], row["kind"])
        counts[group][row["verdict"]] += 1
        fault = clock_problem(row)
        if fault and (row["verdict"] == "PASS" or row["clocks"] != "-"):
            counts[group]["clock"] += 1
            clock_faults.append((row, fault))
    lines.append("Runs by configuration")
    summary = [("configuration", "kind", "runs") + tuple(verdict.lower() for verdict in VERDICTS) + ("clock",)]
    for group in groups:
        summary.append(group + (sum(counts[group][verdict] for verdict in VERDICTS),)
                       + tuple(counts[group][verdict] for verdict in VERDICTS + ("clock",)))
    lines += table(summary) + [""]
    listed = collections.Counter(listed_miss(row, misses) for row in readable)
    not_passed = collections.Counter(row["verdict"] for row in readable
                                     if row["verdict"] != "PASS" and listed_miss(row, misses) is None)
    if not_passed:
        problems.append(f"{sum(not_passed.values())} runs did not pass ("
                        + ", ".join(f"{count} {verdict}" for verdict, count in sorted(not_passed.items())) + ")")
    if clock_faults:
        row, fault = clock_faults[0]
        problems.append(f"{len(clock_faults)} runs without the asked clocks, first {row['log']}: {fault}")

    # Failures by test and clock pair
    pairs = sorted({(row["clk_dfi"], row["clk_noc"]) for row in plan_rows}, reverse=True)
    tests = collections.defaultdict(collections.Counter)
    for row in readable:
        key = (row["configuration"], row["kind"], row["test"], (row["clk_dfi"], row["clk_noc"]))
        tests[key]["runs"] += 1
        tests[key]["failed"] += row["verdict"] != "PASS"
    failing = sorted({key[:3] for key, count in tests.items() if count["failed"]})
    lines.append("Runs not passed by test and clock pair (clk_dfi/clk_noc in ns)")
    if failing:
        grid = [("configuration", "kind", "test") + tuple(f"{dfi}/{noc}" for dfi, noc in pairs)]
        for key in failing:
            grid.append(key + tuple(f"{tests[key + (pair,)]['failed']} of {tests[key + (pair,)]['runs']}"
                                    for pair in pairs))
        lines += table(grid)
    else:
        lines.append("none")
    lines.append("")

    # Capture pulse pairs
    expected = {(row["configuration"], row["kind"]) for row in plan_rows if row["pulses"] == "yes"}
    must_print = {tuple(row[column] for column in KEY_COLUMNS) for row in plan_rows if row["pulses"] == "yes"}
    for group in sorted(expected):
        by_start = collections.defaultdict(collections.Counter)
        total = collections.Counter()
        silent = 0
        for row in readable:
            if tuple(row[column] for column in KEY_COLUMNS) not in must_print or (row["configuration"], row["kind"]) != group:
                continue
            pair = first_pair(row["pulses"])
            if pair is None:
                silent += 1
                continue
            column = pair if pair in PULSE_PAIRS else "other"
            by_start[(f"{row['clk_dfi']}/{row['clk_noc']}", row["start"])][column] += 1
            total[column] += 1
        lines.append(f"Capture pulse pairs (clk_dfi, clk_noc) of the {PULSE_TEST} runs, {' '.join(group)}")
        grid = [("clocks", "start") + tuple(f"{dfi},{noc}" for dfi, noc in PULSE_PAIRS) + ("other",)]
        for (clock, start), count in sorted(by_start.items(), key=lambda item: (item[0][0], START_STATES.index(item[0][1]))):
            grid.append((clock, start) + tuple(count[pair] for pair in PULSE_PAIRS + ("other",)))
        grid.append(("all", "all") + tuple(total[pair] for pair in PULSE_PAIRS + ("other",)))
        lines += table(grid)
        if silent:
            lines.append(f"{silent} runs printed no capture line")
        lines.append("")
        for dfi, noc in PULSE_PAIRS:
            if not total[(dfi, noc)]:
                problems.append(f"no {PULSE_TEST} run of {' '.join(group)} with pulse pair {dfi},{noc}")
        if total["other"]:
            problems.append(f"{total['other']} {PULSE_TEST} runs of {' '.join(group)} with pulse counts outside 1 and 2")

    # First failure lines
    failures = collections.Counter(re.sub(r"\d+(\.\d+)?", "N", row["first_failure"])
                                   for row in readable if row["verdict"] != "PASS")
    examples = {}
    for row in readable:
        shape = re.sub(r"\d+(\.\d+)?", "N", row["first_failure"])
        if row["verdict"] != "PASS" and shape not in examples:
            examples[shape] = row
    if failures:
        lines.append(f"First failure lines ({len(failures)} kinds, counted by their text without numbers)")
        for shape, count in failures.most_common(args.examples):
            row = examples[shape]
            lines.append(f"{count:5d}  {row['verdict']} {row['log']}")
            lines.append(f"       {row['first_failure']}")
        lines.append("")

    # Listed misses
    for number, _, _, reason in misses:
        if listed[number]:
            lines.append(f"Listed miss of {args.misses} line {number}: {listed[number]} runs. {reason}")
    if misses:
        lines.append("")

    for problem in problems:
        lines.append(f"seed sweep: {problem}")
    lines.append(f"seed sweep: {'FAIL' if problems else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 1 if problems else 0


# ----------------------------------------------------------------------
# Per-seed table for the run record
# ----------------------------------------------------------------------

TABLE_COLUMNS = ("configuration", "kind", "entry", "seed", "clk_dfi", "clk_noc", "start", "verdict", "pulses",
                 "seconds")


def per_seed(args):
    rows, broken = read_tsv(args.runs, RUN_COLUMNS)
    if broken:
        raise SetupError(f"the run table cannot be read: {broken[0]}")
    with open(args.out, "w") as handle:
        handle.write(f"# {args.title}\n")
        handle.write("# Written by scripts/seed_sweep.py table from the run table of make seed-sweep.\n")
        handle.write("\t".join(TABLE_COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in TABLE_COLUMNS) + "\n")
    print(f"seed sweep: {len(rows)} runs written to {args.out}")
    return 0


# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

def doctor(args):
    """A plan, a table that passes it, and one table for each fault."""
    os.makedirs(args.out, exist_ok=True)
    design = load_design(args.design, ROOT)
    plan = plan_runs("doctored", "rtl", design["bench"]["plusargs"], args.seeds, parse_clocks(CLOCK_PAIRS), True)
    write_tsv(os.path.join(args.out, "plan.tsv"), PLAN_COLUMNS, [run._asdict() for run in plan])

    good = []
    turn = 0
    for run in plan:
        row = dict(zip(PLAN_COLUMNS, run), verdict="PASS", first_failure="-", seconds="1.0",
                   clocks=f"{round(float(run.clk_dfi) * 1000)}/{round(float(run.clk_noc) * 1000)}",
                   log=f"{run.entry}.{run.clk_dfi}_{run.clk_noc}.{run.seed}.{run.start}.log", pulses="-")
        if run.pulses == "yes":
            pair = {"zero": (1, 1), "ones": (2, 2)}.get(run.start)
            if pair is None:
                pair = PULSE_PAIRS[turn % len(PULSE_PAIRS)]
                turn += 1
            row["pulses"] = f"{pair[0]}/{pair[1]} {pair[0]}/{pair[1]}"
        good.append(row)
    write_tsv(os.path.join(args.out, "good.tsv"), RUN_COLUMNS, good)

    def variant(name, change):
        rows = [dict(row) for row in good]
        change(rows)
        write_tsv(os.path.join(args.out, f"{name}.tsv"), RUN_COLUMNS, rows)

    stalls = next(index for index, row in enumerate(good) if row["pulses"] != "-")

    def failing(rows):
        rows[stalls].update(verdict="FAIL", first_failure="ERROR at 7743.690 ns, clk_dfi cycle 6970: "
                            "1 requests still outstanding 3000 cycles after the traffic stopped")

    def one_pair_gone(rows):
        for row in rows:
            if row["pulses"].startswith("2/1"):
                row["pulses"] = "1/1 1/1"

    def timed_out(rows):
        rows[-1].update(verdict="TIMEOUT", clocks="-", first_failure="no end within 120 s")

    def wrong_clock(rows):
        row = next(row for row in rows if row["clk_noc"] == "0.995")
        row["clocks"] = row["clocks"].split("/")[0] + "/1000"

    def dropped(rows):
        del rows[len(rows) // 2]

    # A listed miss at the start state it names, and the same failure at
    # another start state, which the list does not cover
    collision = ("%Error: arb_pc.sv:227: Assertion failed in normanby_arb_tb.dut.g_pc[5].u_pc."
                 "queue_ram_collision: 'assert' failed.")
    with open(os.path.join(args.out, "misses.tsv"), "w") as handle:
        handle.write("doctored:rtl:*:random\tu_pc\\.queue_ram_collision\t"
                     "the collision assertion of the queue RAM fires from a random start\n")

    def listed(rows):
        row = next(row for row in rows if row["start"] == "random" and row["pulses"] == "-")
        row.update(verdict="FAIL", first_failure=collision)

    def unlisted(rows):
        row = next(row for row in rows if row["start"] == "zero" and row["pulses"] == "-")
        row.update(verdict="FAIL", first_failure=collision)

    variant("failing", failing)
    variant("pair", one_pair_gone)
    variant("timeout", timed_out)
    variant("clock", wrong_clock)
    variant("missing", dropped)
    variant("listed", listed)
    variant("unlisted", unlisted)

    # A row cut off after its verdict, as a run killed while writing leaves it
    with open(os.path.join(args.out, "good.tsv")) as handle:
        lines = handle.read().splitlines()
    lines[1] = "\t".join(lines[1].split("\t")[:RUN_COLUMNS.index("verdict") + 1])
    with open(os.path.join(args.out, "unparsed.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"seed sweep: plan, good.tsv, misses.tsv and eight doctored tables in {args.out}")
    return 0


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Testbench runs over seeds, clock pairs and start states.")
    commands = parser.add_subparsers(dest="command", required=True)

    run_command = commands.add_parser("run", help="build and run the sweep, writing plan.tsv and runs.tsv")
    run_command.add_argument("--design", action="append", required=True, metavar="NAME=JSON",
                             help="a configuration and its design description")
    run_command.add_argument("--netlist", action="append", default=[], metavar="NAME=NETLIST",
                             help="a final netlist of a configuration")
    run_command.add_argument("--out", required=True)
    run_command.add_argument("--root", default=ROOT, help="project folder that the runs start in")
    run_command.add_argument("--seeds", type=int, default=32, help="RTL seeds of each entry and clock pair")
    run_command.add_argument("--netlist-seeds", type=int, default=12)
    run_command.add_argument("--netlist-entries", nargs="+", default=list(NETLIST_ENTRIES))
    run_command.add_argument("--clocks", nargs="+", default=list(CLOCK_PAIRS), metavar="DFI/NOC")
    run_command.add_argument("--jobs", type=int, default=12)
    run_command.add_argument("--build-threads", type=int, default=4)
    run_command.add_argument("--limit", type=int, default=120, help="wall-clock seconds of an RTL run")
    run_command.add_argument("--netlist-limit", type=int, default=600)

    summary_command = commands.add_parser("summarize", help="check a run table against its plan")
    summary_command.add_argument("--plan", required=True)
    summary_command.add_argument("--runs", required=True)
    summary_command.add_argument("--report")
    summary_command.add_argument("--misses", help="listed misses: failures read to a cause that stays open")
    summary_command.add_argument("--examples", type=int, default=8, help="kinds of first failure shown")

    table_command = commands.add_parser("table", help="write the per-seed table of a run table")
    table_command.add_argument("--runs", required=True)
    table_command.add_argument("--out", required=True)
    table_command.add_argument("--title", required=True)

    doctor_command = commands.add_parser("doctor", help="write a plan with good and bad run tables")
    doctor_command.add_argument("--out", required=True)
    doctor_command.add_argument("--design", default="design.json")
    doctor_command.add_argument("--seeds", type=int, default=4)

    args = parser.parse_args()
    try:
        return {"run": sweep, "summarize": summarize, "table": per_seed, "doctor": doctor}[args.command](args)
    except (SetupError, netlist_sim.SetupError, OSError) as error:
        print(f"seed sweep: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
