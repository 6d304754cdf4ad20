#!/usr/bin/env python3
"""Output ports of acq compared cycle by cycle between two RTL trees, run by run."""

import argparse
import concurrent.futures
import filecmp
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PROBE = ROOT / "scripts" / "trace" / "port_probe.sv"
HOLD_PROBE = ROOT / "scripts" / "trace" / "fb_hold_probe.sv"
HOLD_LINE = re.compile(r"^fb hold: (\d+) cycles with fb_valid and not fb_ready, (\d+) with fb_ready and not fb_valid, "
                       r"(\d+) words taken$")
SIDES = ("reference", "revision")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, type=Path,
                        help="RTL tree of the reference (holds rtl/ and tb/)")
    parser.add_argument("--revision", required=True, type=Path,
                        help="RTL tree of the revision")
    parser.add_argument("--reference-design", type=Path,
                        help="design JSON whose files are the reference RTL (default: every rtl/*.sv of the tree)")
    parser.add_argument("--revision-design", type=Path,
                        help="design JSON whose files are the revision RTL")
    parser.add_argument("--runs", default="",
                        help="comma-separated run names (default: every run of the bench list)")
    parser.add_argument("--case", action="append", default=[], metavar="NAME=TEST:FOLDER",
                        help="an own run NAME: test TEST of the bench list on the cases in FOLDER")
    parser.add_argument("--cases-only", action="store_true",
                        help="run the --case runs alone, none of the bench list")
    parser.add_argument("--reference-model", action="append", default=[], type=Path,
                        help="macro model of the reference outside its tb/models")
    parser.add_argument("--revision-model", action="append", default=[], type=Path,
                        help="macro model of the revision outside its tb/models")
    parser.add_argument("--work", required=True, type=Path, help="work folder")
    parser.add_argument("--simulator", default=os.environ.get("TRACE_SIMULATOR", ""),
                        help="simulation command, with {top} and {files} to be filled in; "
                             "plusargs are appended (default: $TRACE_SIMULATOR)")
    parser.add_argument("--period-ns", default="0.941176", help="clk_core period given to the bench")
    parser.add_argument("--revision-plusarg", action="append", default=[],
                        help="extra plusarg for the revision's runs only")
    parser.add_argument("--jobs", type=int, default=2, help="runs side by side")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for one run")
    return parser.parse_args()


def resolve(path):
    return path if path.is_absolute() else Path.cwd() / path


def rtl_files(tree, design):
    if design is None:
        files = sorted((tree / "rtl").glob("*.sv"))
        packages = [path for path in files if re.search(r"^\s*package\b", path.read_text(), re.M)]
        return packages + [path for path in files if path not in packages]
    return [ROOT / name for name in json.loads(design.read_text())["files"]]


def bench_files(tree, bench):
    models = sorted((tree / "tb" / "models").glob("*.sv"))
    return models + [tree / name for name in bench["files"]]


# Output ports declared in the header of module acq
def output_ports(files):
    for path in files:
        text = path.read_text()
        match = re.search(r"^\s*module\s+acq\b.*?\)\s*;", text, re.S | re.M)
        if match:
            header = re.sub(r"//[^\n]*|/\*.*?\*/", "", match.group(0), flags=re.S)
            return re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", header)
    return None


def run_one(side, run, test, files_list, simulator, top, plusargs, folder, timeout):
    trace = folder / f"{run}.trace"
    log = folder / f"{run}.log"
    for stale in (trace, log):
        stale.unlink(missing_ok=True)

    command = [word.format(top=top, files=files_list) for word in shlex.split(simulator)]
    command += plusargs + [f"+test={test}", f"+port_trace={trace}"]
    (folder / f"{run}.cmd").write_text(shlex.join(command) + "\n")

    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    seconds = time.monotonic() - start

    problem = None
    held = None
    if status is None:
        problem = f"did not finish in {timeout:g} s"
    elif status != 0:
        problem = f"simulation exit {status}"
    else:
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
        if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            problem = "bench did not pass"
        figures = [match for match in map(HOLD_LINE.match, lines) if match]
        if len(figures) == 1:
            held = (int(figures[0].group(1)), int(figures[0].group(2)))
        else:
            problem = "; ".join(filter(None, [problem, f"{len(figures)} fb hold figures in the log"]))
    return side, run, seconds, problem, held


def read_trace(path):
    if not path.exists():
        return None, "missing"
    lines = path.read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("ports "):
        return None, "empty"
    if not lines[-1].startswith("end "):
        return None, "cut short (no end line)"
    return lines, None


def describe(line):
    words = line.split()
    if words[0] == "~":
        return f"between edges at {words[1]} ns"
    if words[0] == "end":
        return f"end after cycle {words[1]} at {words[2]} ns"
    return f"cycle {words[0]} ({words[1]} ns)"


def compare_traces(reference, revision):
    ports = reference[0].split()[1:]
    if reference[0] != revision[0]:
        return f"port lists differ: {reference[0]!r} against {revision[0]!r}"

    first = None
    count = 0
    seen = []
    for reference_line, revision_line in zip(reference, revision):
        if reference_line == revision_line:
            continue
        count += 1
        reference_words = reference_line.split()
        revision_words = revision_line.split()
        if (reference_words[:2] != revision_words[:2] or len(reference_words) != len(revision_words)
                or reference_words[0] == "end"):
            step = f"{describe(reference_line)} in the reference, {describe(revision_line)} in the revision"
            return f"first at {first}; out of step from {step}" if first else f"out of step from {step}"
        differing = [(port, old, new) for port, old, new in zip(ports, reference_words[2:], revision_words[2:])
                     if old != new]
        seen += [port for port, _, _ in differing if port not in seen]
        first = first or f"{describe(reference_line)}, " + "; ".join(
            f"{port}: reference {old}, revision {new}" for port, old, new in differing)

    if first is None and len(reference) != len(revision):
        return f"trace lengths differ: {len(reference)} lines in the reference, {len(revision)} in the revision"
    if first is None:
        return None
    if len(reference) != len(revision):
        return f"first at {first}; trace lengths differ ({len(reference)} and {len(revision)} lines)"
    return f"first at {first}; {count} lines differ in all, in {', '.join(seen) or 'the line times'}"


def main():
    arguments = parse_arguments()
    trees = {"reference": resolve(arguments.reference), "revision": resolve(arguments.revision)}
    designs = {"reference": arguments.reference_design, "revision": arguments.revision_design}
    work = resolve(arguments.work)

    def give_up(message):
        print(f"trace: {message}")
        print("TRACE COMPARE FAIL: nothing compared")
        sys.exit(2)

    if not arguments.simulator:
        give_up("no simulation command (--simulator or TRACE_SIMULATOR)")
    for side, tree in trees.items():
        if not (tree / "rtl").is_dir() or not (tree / "tb" / "bench.json").is_file():
            give_up(f"{side} tree {tree} has no rtl/ or tb/bench.json")

    bench = json.loads((trees["reference"] / "tb" / "bench.json").read_text())
    bench_runs = [word.split("=", 1)[1] for word in bench["plusargs"] if word.startswith("+test=")]
    runs = list(dict.fromkeys(arguments.runs.replace(",", " ").split())) or bench_runs
    if arguments.cases_only:
        if arguments.runs:
            give_up("--runs and --cases-only together")
        runs = []
    unknown = [name for name in runs if name not in bench_runs]
    if unknown:
        give_up(f"runs not in the bench list: {', '.join(unknown)}")

    # Own runs: a test of the bench list on another case folder
    tests = {name: name for name in runs}
    case_folders = {}
    for text in arguments.case:
        match = re.fullmatch(r"(\w+)=(\w+):(.+)", text)
        if not match:
            give_up(f"--case {text}: not NAME=TEST:FOLDER")
        name, test, folder = match.groups()
        if name in tests or name in bench_runs:
            give_up(f"--case {text}: run name {name} is taken")
        if test not in bench_runs:
            give_up(f"--case {text}: test {test} not in the bench list")
        folder = resolve(Path(folder))
        if not folder.is_dir():
            give_up(f"--case {text}: no folder {folder}")
        tests[name] = test
        case_folders[name] = folder
        runs.append(name)
    if not runs:
        give_up("no runs")

    # Both trees must run the same bench
    listed = {side: bench_files(tree, bench) for side, tree in trees.items()}
    if json.loads((trees["revision"] / "tb" / "bench.json").read_text()) != bench:
        give_up("the bench lists of the two trees differ")
    if [path.name for path in listed["reference"]] != [path.name for path in listed["revision"]]:
        give_up("the testbench files of the two trees differ")
    for reference_file, revision_file in zip(listed["reference"], listed["revision"]):
        if not filecmp.cmp(reference_file, revision_file, shallow=False):
            give_up(f"testbench file {reference_file.name} differs between the trees")

    # Macro models that a side keeps outside its tree
    extra_models = {"reference": [resolve(path) for path in arguments.reference_model],
                    "revision": [resolve(path) for path in arguments.revision_model]}
    for side, models in extra_models.items():
        for path in models:
            if not path.is_file():
                give_up(f"{side} model {path} is missing")
            if path.name in [listed_path.name for listed_path in listed[side]]:
                give_up(f"{side} model {path.name} is also in the tree's testbench files")

    # File lists
    file_lists = {}
    for side, tree in trees.items():
        design = resolve(designs[side]) if designs[side] else None
        rtl = rtl_files(tree, design)
        missing = [str(path) for path in rtl if not path.is_file()]
        if not rtl or missing:
            give_up(f"{side} RTL missing: {', '.join(missing) or 'no files'}")
        ports = output_ports(rtl)
        probe_ports = re.findall(r"^\s*input\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", PROBE.read_text(), re.M)
        if ports is None or sorted(ports) != sorted(port for port in probe_ports if port != "clk_core"):
            give_up(f"the probe does not cover the output ports of acq in the {side} tree: {ports}")
        folder = work / side
        folder.mkdir(parents=True, exist_ok=True)
        file_lists[side] = folder / "files.f"
        files = rtl + extra_models[side] + listed[side] + [PROBE, HOLD_PROBE]
        file_lists[side].write_text("".join(f"{path}\n" for path in files))

    # Runs
    base = [word for word in bench.get("plusargs", []) if not word.startswith("+test=")]
    base.append(f"+period_ns={arguments.period_ns}")
    jobs = []
    for run in runs:
        for side in SIDES:
            plusargs = base + (arguments.revision_plusarg if side == "revision" else [])
            if run in case_folders:
                plusargs = plusargs + [f"+cases={case_folders[run]}"]
            jobs.append((side, run, tests[run], str(file_lists[side]), arguments.simulator, bench["top"],
                         plusargs, work / side, arguments.timeout))
    start = time.monotonic()
    outcomes = {}
    held = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for side, run, seconds, problem, figures in pool.map(lambda job: run_one(*job), jobs):
            outcomes[side, run] = (seconds, problem)
            held[side, run] = figures
    total = time.monotonic() - start

    # Comparison
    same = 0
    for run in runs:
        failures = [f"{side} run {outcomes[side, run][1]}" for side in SIDES if outcomes[side, run][1]]
        traces = {}
        for side in SIDES:
            lines, problem = read_trace(work / side / f"{run}.trace")
            if problem:
                failures.append(f"{side} trace {problem}")
            traces[side] = lines
        difference = None if failures else compare_traces(traces["reference"], traces["revision"])
        seconds = " + ".join(f"{outcomes[side, run][0]:.1f}" for side in SIDES)
        if failures:
            print(f"{run}: failed: {'; '.join(failures)} ({seconds} s)")
        elif difference:
            print(f"{run}: differs: {difference} ({seconds} s)")
        else:
            cycles = traces["reference"][-1].split()[1]
            print(f"{run}: same, {cycles} cycles ({seconds} s)")
            same += 1
        figures = [held[side, run] for side in SIDES]
        if None not in figures:
            (reference_held, reference_waited), (revision_held, revision_waited) = figures
            print(f"{run}: fb held back {reference_held} cycles in the reference, {revision_held} in the revision; "
                  f"resampler waited {reference_waited} and {revision_waited} cycles")

    verdict = "PASS" if same == len(runs) else "FAIL"
    print(f"TRACE COMPARE {verdict}: {same} of {len(runs)} runs same, {total:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
