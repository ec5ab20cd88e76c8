#!/usr/bin/env python3
# ============================================================================
# run_mutants.py: hand-made mutants through every bench run
# ============================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

COLUMNS = ("name", "file", "original", "replacement")
NAME = re.compile(r"^[a-z][a-z0-9_]*$")
ASSERTION = re.compile(r"^%Error: .*Assertion failed", re.M)
BUILD_TIMEOUT = 1200
MAKE_VARIABLES = ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")

print_lock = threading.Lock()


def say(line):
    with print_lock:
        print(line, flush=True)


def stop(message):
    sys.exit(f"run_mutants.py: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_list(path):
    lines = Path(path).read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        stop(f"{path}: the first line must be the header {' '.join(COLUMNS)}")
    mutants = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not all(fields):
            stop(f"{path}:{number}: expected {len(COLUMNS)} fields separated by tabs")
        mutant = dict(zip(COLUMNS, fields))
        if not NAME.match(mutant["name"]):
            stop(f"{path}:{number}: name {mutant['name']!r} is not a lower-case identifier")
        if mutant["original"] == mutant["replacement"]:
            stop(f"{path}:{number}: {mutant['name']} replaces its text with itself")
        mutants.append(mutant)
    names = [mutant["name"] for mutant in mutants]
    doubled = sorted({name for name in names if names.count(name) > 1})
    if doubled:
        stop(f"{path}: names given twice: {' '.join(doubled)}")
    if not mutants:
        stop(f"{path}: no mutants")
    return mutants


def read_design(path):
    design = json.loads(Path(path).read_text())
    bench = design.get("bench", {})
    if not bench.get("plusargs"):
        stop(f"{path}: no bench runs")
    if not bench.get("seconds"):
        stop(f"{path}: no time limit for a bench run")
    return design


def under(path, folder):
    path, folder = Path(os.path.abspath(path)), Path(os.path.abspath(folder))
    return path.is_relative_to(folder) and path != folder


# The copy's design file names the copy wherever the original names a file
# of the sources folder.
def moved(path, sources, copy):
    if under(path, sources):
        return str(copy / Path(os.path.abspath(path)).relative_to(os.path.abspath(sources)))
    return path


def write_design(design, sources, copy, folder):
    changed = json.loads(json.dumps(design))
    changed["files"] = [moved(path, sources, copy) for path in design["files"]]
    changed["bench"]["files"] = [moved(path, sources, copy) for path in design["bench"]["files"]]
    target = folder / "design.json"
    target.write_text(json.dumps(changed, indent=2) + "\n")
    return target


# Each mutant must name a file that the build reads, and its text must
# occur there exactly once.
def check_mutant(mutant, sources, inputs):
    relative = Path(mutant["file"])
    if relative.is_absolute() or ".." in relative.parts:
        return f"file {mutant['file']} is not a path inside {sources}"
    path = Path(sources) / relative
    if not path.is_file():
        return f"no file {path}"
    if os.path.abspath(path) not in inputs:
        return f"{path} is not read by the bench build"
    count = path.read_text().count(mutant["original"])
    if count != 1:
        return f"text {mutant['original']!r} matches {count} times in {path}, not once"
    return None


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def expand(template, values):
    words = []
    for word in shlex.split(template):
        if word == "{args}":
            words.extend(values["args"].split())
            continue
        for key, value in values.items():
            word = word.replace("{" + key + "}", str(value))
        words.append(word)
    return words


# Runs a command in a process group of its own, so that a time-out ends the
# compiler jobs that a build starts as well. Returns (exit code, timed out).
def run_command(words, log, timeout):
    environment = {key: value for key, value in os.environ.items() if key not in MAKE_VARIABLES}
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(words, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                       env=environment, start_new_session=True)
        except OSError as error:
            output.write(f"cannot start {words[0]}: {error}\n")
            return 127, False
        try:
            return process.wait(timeout=timeout), False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return process.returncode, True


def log_name(args):
    return args.replace("+", "").replace(" ", ",") + ".log"


# A run passes as the bench targets judge it. A mutant is killed by a run
# whose bench reports failed checks or a failed assertion. Anything else
# means the run could not be judged.
def judge(code, timed_out, text):
    if timed_out:
        return "error", "time-out"
    passed = re.search(r"^BENCH PASS", text, re.M)
    failed = re.search(r"BENCH FAIL|%Error|^ERROR", text, re.M)
    if code == 0 and passed and not failed:
        return "pass", ""
    if code >= 0 and (re.search(r"^BENCH FAIL", text, re.M) or ASSERTION.search(text)):
        first = re.search(r"^FAIL .*$|^%Error: .*$", text, re.M)
        return "killed", first.group(0) if first else ""
    if code < 0:
        return "error", f"ended by signal {-code}"
    return "error", f"exit {code} without a bench verdict"


# ----------------------------------------------------------------------------
# One copy of the sources
# ----------------------------------------------------------------------------
def prepare(folder, options, design, mutant):
    if folder.exists():
        shutil.rmtree(folder)
    copy = folder / "src"
    shutil.copytree(options.sources, copy, symlinks=True)
    if mutant:
        path = copy / mutant["file"]
        path.write_text(path.read_text().replace(mutant["original"], mutant["replacement"], 1))
    return write_design(design, options.sources, copy, folder), moved(options.probes, options.sources, copy)


def build(folder, options, design_file, probes, threads):
    words = expand(options.build, {"dir": folder, "design": design_file, "probes": probes, "threads": threads})
    code, timed_out = run_command(words, folder / "build.out", options.build_timeout)
    if timed_out:
        return f"build time-out after {options.build_timeout} s"
    if code != 0:
        return f"build failed (exit {code}, {folder / 'build.out'})"
    return None


# Runs the bench in list order. With stop_at_failure, the first run that
# does not pass ends the list.
def bench(folder, options, runs, timeout, stop_at_failure):
    (folder / "runs").mkdir(exist_ok=True)
    results = []
    for args in runs:
        log = folder / "runs" / log_name(args)
        code, timed_out = run_command(expand(options.run, {"dir": folder, "args": args}), log, timeout)
        verdict, detail = judge(code, timed_out, log.read_text(errors="replace"))
        results.append((args, verdict, detail, log))
        if verdict != "pass" and stop_at_failure:
            break
    return results


def run_mutant(mutant, options, design, runs, timeout):
    started = time.monotonic()
    folder = options.out / mutant["name"]
    design_file, probes = prepare(folder, options, design, mutant)
    problem = build(folder, options, design_file, probes, 1)
    if problem:
        result = {"verdict": "error", "run": "", "detail": problem}
    else:
        args, verdict, detail, log = bench(folder, options, runs, timeout, True)[-1]
        if verdict == "pass":
            result = {"verdict": "survived", "run": "", "detail": f"passed all {len(runs)} runs"}
        elif verdict == "killed":
            result = {"verdict": "killed", "run": args, "detail": detail}
            shutil.rmtree(folder / "bench")
        else:
            result = {"verdict": "error", "run": args, "detail": f"{detail} ({log})"}
    result["seconds"] = round(time.monotonic() - started)
    report(mutant["name"], result)
    return result


def report(name, result):
    word = {"killed": "killed  ", "survived": "SURVIVED", "error": "ERROR   "}[result["verdict"]]
    where = f"by {result['run']}" if result["verdict"] == "killed" else result["detail"]
    if result["verdict"] == "error" and result["run"]:
        where = f"in {result['run']}: {where}"
    say(f"{word}  {name:22s} {where}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Run every mutant of a list through the bench runs of a design file.")
    parser.add_argument("--list", required=True, help="mutants, one a row: name, file, original, replacement")
    parser.add_argument("--design", required=True, help="design file of the patched sources")
    parser.add_argument("--sources", required=True, help="folder of the patched sources")
    parser.add_argument("--probes", required=True, help="probe file that the bench build adds")
    parser.add_argument("--out", required=True, type=Path, help="scratch folder")
    parser.add_argument("--build", required=True, help="build command; {dir} {design} {probes} {threads}")
    parser.add_argument("--run", required=True, help="run command; {dir} {args}")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=BUILD_TIMEOUT)
    parser.add_argument("--only", action="append", default=[], help="run this mutant alone (repeatable)")
    options = parser.parse_args()

    mutants = read_list(options.list)
    unknown = sorted(set(options.only) - {mutant["name"] for mutant in mutants})
    if unknown:
        stop(f"{options.list} has no mutant {' '.join(unknown)}")
    if options.only:
        mutants = [mutant for mutant in mutants if mutant["name"] in options.only]
    if not Path(options.sources).is_dir():
        stop(f"no sources folder {options.sources}")
    design = read_design(options.design)
    runs = design["bench"]["plusargs"]
    timeout = design["bench"]["seconds"]

    # Every text must apply before anything is built
    inputs = {os.path.abspath(path) for path in design["files"] + design["bench"]["files"] + [options.probes]}
    problems = [(mutant["name"], check_mutant(mutant, options.sources, inputs)) for mutant in mutants]
    problems = [(name, problem) for name, problem in problems if problem]
    for name, problem in problems:
        say(f"ERROR     {name:22s} {problem}")
    if problems:
        stop(f"{len(problems)} of {len(mutants)} mutants do not apply; nothing was run")

    # Unchanged copy first
    options.out.mkdir(parents=True, exist_ok=True)
    folder = options.out / "unchanged"
    design_file, probes = prepare(folder, options, design, None)
    problem = build(folder, options, design_file, probes, options.jobs)
    if problem:
        stop(f"unchanged copy: {problem}")
    failing = [(args, verdict, detail) for args, verdict, detail, _ in bench(folder, options, runs, timeout, False)
               if verdict != "pass"]
    for args, verdict, detail in failing:
        say(f"FAIL  unchanged copy, {args}: {verdict} {detail}")
    if failing:
        stop("the unchanged copy fails the bench, so no mutant can be judged")
    say(f"unchanged copy passes all {len(runs)} runs")

    # Mutants, one build thread each
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda mutant: run_mutant(mutant, options, design, runs, timeout), mutants))

    table = options.out / "results.tsv"
    with open(table, "w") as output:
        output.write("name\tverdict\trun\tseconds\tdetail\n")
        for mutant, result in zip(mutants, results):
            output.write(f"{mutant['name']}\t{result['verdict']}\t{result['run']}\t{result['seconds']}\t"
                         f"{result['detail']}\n")
    count = {verdict: sum(result["verdict"] == verdict for result in results)
             for verdict in ("killed", "survived", "error")}
    say(f"mutants: {count['killed']} killed, {count['survived']} survived, {count['error']} not judged "
        f"of {len(mutants)} ({table})")
    return 0 if count["killed"] == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
