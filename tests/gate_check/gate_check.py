#!/usr/bin/env python3
"""Run the testbench on two builds and compare their port traces stream by stream."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

FAILED_LOG = re.compile(r"^(BENCH FAIL|.*Assertion failed|%Error|%Fatal)", re.MULTILINE)


class TraceError(Exception):
    pass


def log_name(run):
    return run.replace(",", "_").replace("+", "_").replace("=", "_")


def simulate(binary, run, folder, build, timeout, extra):
    stem = os.path.join(folder, f"{log_name(run)}.{build}")
    trace = stem + ".trace"
    log = stem + ".log"
    for path in (trace, log):
        if os.path.exists(path):
            os.remove(path)

    args = [binary, f"+test={run.split(',')[0]}"] + run.split(",")[1:]
    args += ["+period_ns=8", f"+gate_trace={trace}"] + extra
    with open(log, "w") as handle:
        try:
            status = subprocess.run(args, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return trace, log, f"timed out after {timeout} s"

    with open(log, errors="replace") as handle:
        text = handle.read()
    if status != 0:
        return trace, log, f"exit status {status}"
    if not re.search(r"^BENCH PASS", text, re.MULTILINE):
        return trace, log, "no BENCH PASS"
    if FAILED_LOG.search(text):
        return trace, log, "failure in the log"
    return trace, log, None


# header, data and end lines of one trace, by stream (instance and clock)
def read_trace(path, modules):
    if not os.path.exists(path):
        raise TraceError(f"{path}: missing")
    if os.path.getsize(path) == 0:
        raise TraceError(f"{path}: empty")

    headers = {}
    streams = {}
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) < 3:
                raise TraceError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            instance, kind = fields[0], fields[1]

            if kind == "ports":
                if len(fields) < 6 or fields[4] != "clocks" or instance in headers:
                    raise TraceError(f"{path}:{number}: bad header: {line.rstrip()}")
                columns = [field.split(":", 1)[-1] for field in fields[6:]]
                if len(columns) + len(fields[5].split(",")) != int(fields[3]):
                    raise TraceError(f"{path}:{number}: port count does not match the columns")
                headers[instance] = (fields[2], int(fields[3]), fields[5].split(","), columns)
                continue

            if instance not in headers:
                raise TraceError(f"{path}:{number}: line before the header of {instance}")
            module, count, clocks, columns = headers[instance]

            if kind == "end":
                if len(fields) != 4 or fields[2] not in clocks:
                    raise TraceError(f"{path}:{number}: bad end line: {line.rstrip()}")
                ends[(instance, fields[2])] = int(fields[3])
            elif kind in clocks:
                if len(fields) != 3 + len(columns) or not fields[2].isdigit():
                    raise TraceError(f"{path}:{number}: unparsed line: {line.rstrip()}")
                if (instance, kind) in ends:
                    raise TraceError(f"{path}:{number}: line after the end of {instance} {kind}")
                streams.setdefault((instance, kind), []).append((number, fields[2:]))
            else:
                raise TraceError(f"{path}:{number}: unparsed line: {line.rstrip()}")

    for module in modules:
        if not any(header[0] == module for header in headers.values()):
            raise TraceError(f"{path}: no instance of {module} traced")
    for instance, (module, count, clocks, columns) in headers.items():
        for clock in clocks:
            if (instance, clock) not in ends:
                raise TraceError(f"{path}: {instance} {clock} did not reach its end line")
            if (instance, clock) not in streams:
                raise TraceError(f"{path}: {instance} {clock} has no values")
    return headers, streams, ends


def compare(run, reference_path, design_path, modules):
    reference = read_trace(reference_path, modules)
    design = read_trace(design_path, modules)
    if reference[0] != design[0]:
        return [f"{run}: the two builds trace different instances or ports"]

    differences = []
    headers = reference[0]
    for key in sorted(set(reference[1]) | set(design[1])):
        columns = headers[key[0]][3]
        lines_reference = reference[1].get(key, [])
        lines_design = design[1].get(key, [])
        for index in range(max(len(lines_reference), len(lines_design))):
            left = lines_reference[index] if index < len(lines_reference) else (None, ["(none)"])
            right = lines_design[index] if index < len(lines_design) else (None, ["(none)"])
            if left[1] == right[1]:
                continue
            ports = [name for name, a, b in zip(columns, left[1][1:], right[1][1:]) if a != b]
            differences.append(
                f"{run}: {key[0]} {key[1]} differs at its line {index + 1}"
                f" (ports {' '.join(ports) or 'cycle only'})\n"
                f"  reference {reference_path}:{left[0]}: {' '.join(left[1])}\n"
                f"  design    {design_path}:{right[0]}: {' '.join(right[1])}")
            break
    for key in sorted(reference[2]):
        if reference[2][key] != design[2].get(key):
            differences.append(f"{run}: {key[0]} {key[1]} ends at cycle {reference[2][key]}"
                               f" in the reference and {design[2].get(key)} in the design")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="testbench with every gate open")
    parser.add_argument("--design", required=True, help="testbench with the design's gates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--module", action="append", required=True)
    parser.add_argument("--keep", default="",
                        help="path suffixes of gates that stay real in the reference")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only when some trace differs (a damaged design)")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    keep = [f"+gate_keep={args.keep}"] if args.keep else []
    jobs = [(run, build, binary, extra) for run in args.runs
            for build, binary, extra in (("reference", args.reference, keep), ("design", args.design, []))]
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        results = list(pool.map(
            lambda job: simulate(job[2], job[0], args.out, job[1], args.timeout, job[3]), jobs))
    outcome = {(job[0], job[1]): result for job, result in zip(jobs, results)}

    problems = []
    differing = []
    for run in args.runs:
        for build in ("reference", "design"):
            trace, log, error = outcome[(run, build)]
            if error:
                problems.append(f"{run}: {build} run failed, {error} ({log})")
        try:
            differences = compare(run, outcome[(run, "reference")][0],
                                  outcome[(run, "design")][0], args.module)
        except TraceError as error:
            problems.append(f"{run}: {error}")
            continue
        if differences:
            differing.append(run)
        elif not outcome[(run, "reference")][2] and not outcome[(run, "design")][2]:
            # equal traces of passing runs take half a gigabyte a check and tell nothing more
            for build in ("reference", "design"):
                os.remove(outcome[(run, build)][0])
        for line in differences:
            print(line)
        print(f"gate-check {run}: {'traces DIFFER' if differences else 'traces equal'}")

    # the gates left out of the check, as the reference logs name them
    kept = set()
    for run in args.runs:
        log = outcome[(run, "reference")][1]
        with open(log, errors="replace") as handle:
            kept |= {line.split()[-1] for line in handle if line.startswith("gate kept: ")}
    if args.keep:
        print(f"gate-check: {len(kept)} gates kept real in the reference ({args.keep}), not checked")
        if not kept:
            problems.append(f"no gate matches the kept suffixes {args.keep}")

    for line in problems:
        print(f"gate-check: {line}")

    if args.expect_difference:
        # A failing design run is expected here, but the reference must pass and
        # both traces must be whole for the difference to mean anything.
        broken = [line for line in problems if ": design run failed" not in line]
        if broken or not differing:
            print(f"gate-check-damaged: FAIL, {'broken runs' if broken else 'no trace differs'}")
            return 1
        print(f"gate-check-damaged: {len(differing)} of {len(args.runs)} runs differ, as they must")
        return 0

    if problems or differing:
        print(f"gate-check: FAIL, {len(problems)} broken runs, {len(differing)} runs with differing traces")
        return 1
    print(f"gate-check: {len(args.runs)} runs, traces equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
