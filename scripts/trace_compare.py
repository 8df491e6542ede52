#!/usr/bin/env python3
"""Compares tru's ports cycle for cycle between two RTL copies, over every bench run."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MONITOR = os.path.join(ROOT, "tests/trace/tru_port_trace.sv")
IDLE_RUNS = ["+test=workload +idle_streams=1", "+test=workload +idle_streams=2"]
MAX_PROCESSES = 4


class Failure(Exception):
    pass


def bench_files(copy):
    listed = []
    for line in open(os.path.join(copy, "tb/tru_tb.f")):
        line = line.strip()
        if line and not line.startswith("//"):
            listed.append(os.path.join(copy, os.path.expandvars(line)))
    return listed


def top_ports(copy, top, clock):
    """Inputs and outputs of the top module, in the files that the copy's bench compiles."""
    for path in bench_files(copy):
        if not path.endswith(".v") or not os.path.exists(path):
            continue
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        match = re.search(r"\bmodule\s+%s\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);" % top, text, flags=re.S)
        if not match:
            continue
        ports = {"input": [], "output": []}
        direction = None
        for item in match.group(1).split(","):
            words = re.sub(r"\[[^\]]*\]", " ", item).split()
            if words and words[0] in ("input", "output", "inout"):
                direction = words[0]
            if not words or direction not in ports or not re.fullmatch(r"[A-Za-z_]\w*", words[-1]):
                raise Failure("cannot read the port list of %s in %s at '%s'" % (top, path, item.strip()))
            ports[direction].append(words[-1])
        if clock not in ports["input"]:
            raise Failure("%s in %s has no clock port %s" % (top, path, clock))
        ports["input"].remove(clock)
        return ports
    raise Failure("no module %s among the bench files of %s" % (top, copy))


def run_name(plusargs, taken):
    words = shlex.split(plusargs)
    test = [w[len("+test="):] for w in words if w.startswith("+test=")]
    name = test[0] if test else "default"
    for word in words:
        if word.startswith(("+test=", "+cases=", "+verilator+")):
            continue
        name += "_" + re.sub(r"\W", "", word)
    base, count = name, 2
    while name in taken:
        name = "%s_%d" % (base, count)
        count += 1
    taken.add(name)
    return name


def build(label, copy, work, jobs):
    obj = os.path.abspath(os.path.join(work, label, "obj"))
    log = os.path.abspath(os.path.join(work, label, "build.log"))
    os.makedirs(obj, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(jobs), "--top-module", "tru_tb",
               "-Mdir", obj, "-f", "tb/tru_tb.f", MONITOR, "-o", "Vtru_tb"]
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    with open(log, "w") as out:
        status = subprocess.call(command, cwd=copy, stdout=out, stderr=subprocess.STDOUT, env=env)
    if status != 0:
        errors = [line.rstrip() for line in open(log) if "%Error" in line][:5]
        raise Failure("%s bench build failed (%s)\n  %s" % (label, log, "\n  ".join(errors)))
    return os.path.join(obj, "Vtru_tb")


def simulate(binary, plusargs, trace, log, seconds):
    for stale in (trace, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = [binary] + shlex.split(plusargs) + ["+port_trace=" + trace]
    with open(log, "w") as out:
        try:
            status = subprocess.call(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            return "no verdict after %d s" % seconds
        except OSError as error:
            return "cannot start the bench (%s)" % error
    lines = [line.rstrip("\n") for line in open(log)]
    last = [line for line in lines if not line.startswith("- ")][-1:]
    if status != 0:
        return "exit status %d" % status
    if last != ["BENCH PASS"] or any("BENCH FAIL" in line for line in lines):
        failed = [line for line in lines if "BENCH FAIL" in line][:1]
        return "no BENCH PASS" + (" (%s)" % failed[0] if failed else "")
    return None


class Trace:
    def __init__(self, label, path, ports):
        self.label = label
        self.path = path
        if not os.path.exists(path):
            raise Failure("%s trace %s is missing" % (label, path))
        self.file = open(path)
        self.number = 0
        title = self.next_line()
        header = self.next_line()
        if title is None or not title.startswith("# port trace") or header is None:
            raise Failure("%s trace %s has no header" % (label, path))
        fields = header[1:].split()
        if "|" not in fields:
            raise Failure("%s trace %s: header has no '|'" % (label, path))
        split = fields.index("|")
        self.inputs, self.outputs = fields[:split], fields[split + 1:]
        if self.inputs[:3] != ["cycle", "time_ps", "reset_change_ps"]:
            raise Failure("%s trace %s: header does not begin with cycle, time_ps, reset_change_ps" % (label, path))
        for kind, named, expected in (("input", self.inputs[3:], ports["input"]),
                                      ("output", self.outputs, ports["output"])):
            if sorted(named) != sorted(expected):
                lacking = sorted(set(expected) - set(named))
                extra = sorted(set(named) - set(expected))
                raise Failure("%s trace: the monitor's %s columns do not match the RTL (lacks %s, extra %s)"
                              % (label, kind, " ".join(lacking) or "none", " ".join(extra) or "none"))

    def next_line(self):
        line = self.file.readline()
        if not line:
            return None
        if not line.endswith("\n"):
            raise Failure("%s trace %s: line %d is cut short" % (self.label, self.path, self.number + 1))
        self.number += 1
        return line.rstrip("\n")

    def next_cycle(self, expected):
        line = self.next_line()
        if line is None:
            return None
        parts = line.split(" | ")
        if len(parts) != 2:
            raise Failure("%s trace %s: cannot parse line %d" % (self.label, self.path, self.number))
        inputs, outputs = parts[0].split(), parts[1].split()
        if len(inputs) != len(self.inputs) or len(outputs) != len(self.outputs) or inputs[0] != str(expected):
            raise Failure("%s trace %s: cannot parse line %d" % (self.label, self.path, self.number))
        return inputs, outputs


def compare(reference, revision):
    """Kind and text of the first difference of two traces (None if equal), and the cycles compared."""
    if reference.inputs != revision.inputs or reference.outputs != revision.outputs:
        raise Failure("the two traces have different columns")
    cycle = 1
    while True:
        left = reference.next_cycle(cycle)
        right = revision.next_cycle(cycle)
        if left is None and right is None:
            break
        if left is None or right is None:
            shorter = reference if left is None else revision
            raise Failure("%s trace ends after cycle %d, the other goes on" % (shorter.label, cycle - 1))
        for name, a, b in zip(reference.inputs, left[0], right[0]):
            if a != b:
                return "undecided", ("stimulus differs at cycle %d: %s %s=%s %s=%s, compare undecided"
                                     % (cycle, name, reference.label, a, revision.label, b)), cycle
        for name, a, b in zip(reference.outputs, left[1], right[1]):
            if a != b:
                return "differ", ("differs at cycle %d: %s %s=%s %s=%s"
                                  % (cycle, name, reference.label, a, revision.label, b)), cycle
        cycle += 1
    if cycle == 1:
        raise Failure("both traces are empty")
    return None, None, cycle - 1


def without_cases(plusargs):
    """A run's arguments without its case folder, which names the copy it lies in."""
    return " ".join(word for word in shlex.split(plusargs) if not word.startswith("+cases="))


def bench_runs(copy):
    design = json.load(open(os.path.join(copy, "design.json")))
    runs = list(design["bench"]["plusargs"])
    # The idle runs read the case folder of the copy's workload run
    workload = [run for run in runs if without_cases(run) == "+test=workload"]
    cases = [word for word in shlex.split(workload[0]) if word.startswith("+cases=")] if workload else []
    runs += [" ".join([run] + cases) for run in IDLE_RUNS if run not in map(without_cases, runs)]
    return design, runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default="build/live/src", help="copy whose ports are the reference")
    parser.add_argument("--revision", default="build/power/src", help="copy under test")
    parser.add_argument("--labels", default="live,power", help="names of the two copies in the report")
    parser.add_argument("--work", default="build/power/trace", help="object folders, traces and logs")
    parser.add_argument("--plusargs", default="", help="added to every run, for example +period_ns=0.941")
    args = parser.parse_args()
    os.chdir(ROOT)
    labels = args.labels.split(",")
    copies = dict(zip(labels, (args.reference, args.revision)))

    try:
        if len(copies) != 2:
            raise Failure("--labels must give two different names")
        designs = {}
        runs = {}
        ports = {}
        for label, copy in copies.items():
            designs[label], runs[label] = bench_runs(copy)
            clock = designs[label]["clocks"][0]["port"]
            ports[label] = top_ports(copy, designs[label]["top"], clock)
        if [without_cases(run) for run in runs[labels[0]]] != [without_cases(run) for run in runs[labels[1]]]:
            raise Failure("the bench runs of the two copies' design.json differ")
        if ports[labels[0]] != ports[labels[1]]:
            raise Failure("the port lists of %s differ between the two copies" % designs[labels[0]]["top"])

        # Bench builds
        with concurrent.futures.ThreadPoolExecutor(2) as pool:
            builds = {label: pool.submit(build, label, copy, args.work, MAX_PROCESSES // 2)
                      for label, copy in copies.items()}
            binaries = {label: future.result() for label, future in builds.items()}
    except (Failure, OSError, KeyError, ValueError) as error:
        print("trace compare: %s" % error)
        print("trace compare: FAIL before any run")
        return 1

    # Runs, side by side
    seconds = designs[labels[0]]["bench"].get("seconds", 60)
    taken = set()
    names = [run_name(plusargs, taken) for plusargs in runs[labels[0]]]
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(MAX_PROCESSES) as pool:
        for index, name in enumerate(names):
            for label in labels:
                plusargs = runs[label][index]
                folder = os.path.join(args.work, label, "runs")
                os.makedirs(folder, exist_ok=True)
                trace = os.path.join(folder, name + ".trace")
                log = os.path.join(folder, name + ".log")
                jobs[name, label] = (trace, pool.submit(simulate, binaries[label], plusargs + " " + args.plusargs,
                                                        trace, log, seconds))

    # Compare
    counts = {"pass": 0, "differ": 0, "undecided": 0, "failed": 0}
    for name in names:
        problems = []
        verdict = None
        cycles = 0
        try:
            traces = [Trace(label, jobs[name, label][0], ports[label]) for label in labels]
            verdict, difference, cycles = compare(*traces)
            if difference:
                problems.append(difference)
        except Failure as error:
            problems.append(str(error))
        for label in labels:
            bench = jobs[name, label][1].result()
            if bench:
                problems.append("%s bench: %s" % (label, bench))
        verdict = verdict or ("failed" if problems else "pass")
        counts[verdict] += 1
        if verdict == "pass":
            print("trace %-24s pass %7d cycles" % (name, cycles))
        else:
            print("trace %-24s %-9s %s" % (name, verdict.upper(), "; ".join(problems)))

    total = sum(counts.values())
    print("trace compare: %d runs, %d pass, %d differ, %d undecided, %d failed: %s"
          % (total, counts["pass"], counts["differ"], counts["undecided"], counts["failed"],
             "PASS" if counts["pass"] == total else "FAIL"))
    return 0 if counts["pass"] == total else 1


if __name__ == "__main__":
    sys.exit(main())
