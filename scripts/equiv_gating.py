#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
GATE_CELL = SCRIPTS / "sg13g2_slgcp_1.v"
WINDOWS = (96, 112, 128)
DEPTH = 2
ENGINE = "yices"

# modules with a proof set-up and the parameter sets each is proved at
SETUPS = {
    "arq_cfg_core": [{}],
    "arq_carrier": [{}],
    "arq_ackmerge": [{"BLOCK_WINDOW": window} for window in WINDOWS],
    "arq_xbar": [{"BLOCK_WINDOW": window} for window in WINDOWS],
}


def fail(reason):
    print(f"equiv-gating: FAIL: {reason}")
    sys.exit(1)


def extract_release(base, build):
    repository = SCRIPTS.parent
    found = subprocess.run(["git", "-C", str(repository), "cat-file", "-e", f"{base}^{{commit}}"],
                           capture_output=True, text=True)
    if found.returncode != 0:
        fail(f"commit {base} is not in this clone, so release 2.3's RTL cannot be extracted "
             "(a shallow clone needs git fetch --unshallow)")
    release = build / "release_rtl"
    if release.exists():
        shutil.rmtree(release)
    release.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(repository), "archive", "--format=tar", base, "rtl"],
                             capture_output=True)
    if archive.returncode != 0:
        fail(f"git archive {base} rtl failed: {archive.stderr.decode().strip()}")
    unpack = subprocess.run(["tar", "-x", "-C", str(release)], input=archive.stdout, capture_output=True)
    if unpack.returncode != 0:
        fail(f"could not unpack release 2.3's rtl/: {unpack.stderr.decode().strip()}")
    rtl = release / "rtl"
    if not sorted(rtl.glob("*.sv")):
        fail(f"commit {base} holds no rtl/*.sv")
    return rtl


def differing_files(release, rtl):
    names = sorted({path.name for path in release.glob("*.sv")} | {path.name for path in rtl.glob("*.sv")})
    return [name for name in names
            if not (release / name).is_file() or not (rtl / name).is_file()
            or (release / name).read_bytes() != (rtl / name).read_bytes()]


def check_setups(release, rtl, changed):
    problems = []
    for name in changed:
        module = name[:-len(".sv")]
        if not (release / name).is_file():
            problems.append(f"{name} is new since release 2.3, so it has no release module to be proved against")
        elif not (rtl / name).is_file():
            problems.append(f"{name} of release 2.3 is missing from {rtl}")
        elif not re.search(rf"^\s*module\s+{module}\b", (rtl / name).read_text(), re.M):
            problems.append(f"{name} differs from release 2.3 and declares no module {module}, so it has no proof set-up")
        elif module not in SETUPS:
            problems.append(f"{module} differs from release 2.3 and has no proof set-up")
        elif re.search(r"\bparameter\s+int\s+BLOCK_WINDOW\b", (rtl / name).read_text()):
            windows = sorted(run.get("BLOCK_WINDOW") for run in SETUPS[module] if "BLOCK_WINDOW" in run)
            if windows != sorted(WINDOWS):
                problems.append(f"{module} has a BLOCK_WINDOW parameter and its set-up does not prove it at "
                                f"{', '.join(map(str, WINDOWS))}")
    for problem in problems:
        print(f"equiv-gating: FAIL: {problem}")
    if problems:
        fail(f"{len(problems)} of {len(changed)} changed files cannot be proved")


def sources(rtl):
    files = sorted(rtl.glob("*.sv"))
    # packages are read ahead of the modules that import them
    files.sort(key=lambda path: not path.name.endswith("_pkg.sv"))
    return " ".join(str(path.resolve()) for path in files)


def read_design(rtl, module, parameters):
    settings = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    return "\n".join([
        f"read_verilog -lib {GATE_CELL}",
        f"read_slang -D SYNTHESIS --ignore-assertions {settings} --top {module} {sources(rtl)}",
        f"hierarchy -check -top {module}",
        f"prep -top {module}",
        "flatten",
        "opt_clean",
        # registers and ports are the only names that the designs share, so no cut falls on a net
        # that a new load enable has to see through
        "select -set state t:$*dff* %co:+[Q] w:* %i",
        "select -set keep @state i:* o:* %u",
        "rename -hide w:* @keep %d",
    ])


def run_name(module, parameters):
    return module + "".join(f"_w{value}" for name, value in parameters.items() if name == "BLOCK_WINDOW")


def prove(name, module, parameters, release, rtl, build, jobs, timeout):
    config = build / f"{name}.eqy"
    config.write_text("\n".join([
        "[options]",
        "splitnets on",
        "",
        "[gold]",
        read_design(release, module, parameters),
        "",
        "[gate]",
        read_design(rtl, module, parameters),
        "",
        "[match *]",
        "gold-nomatch /\\$.*/",
        "gate-nomatch /\\$.*/",
        "",
        "[strategy sby]",
        "use sby",
        f"depth {DEPTH}",
        f"engine smtbmc {ENGINE}",
        "",
    ]))
    work = build / "work" / name
    log = build / f"{name}.log"
    if work.exists():
        shutil.rmtree(work)
    work.parent.mkdir(parents=True, exist_ok=True)
    for stale in build.glob(f"{name}.*.log"):
        stale.unlink()

    start = time.monotonic()
    timed_out = False
    with open(log, "w") as output:
        process = subprocess.Popen(["eqy", "-f", "-j", str(jobs), "-d", str(work), str(config)],
                                   stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            timed_out = True
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
    seconds = time.monotonic() - start

    # the work folder takes gigabytes, so only the logs stay
    for partition in failed_partitions(log):
        for partition_log in (work / "strategies" / partition).rglob("logfile.txt"):
            shutil.copy(partition_log, build / f"{name}.{partition}.log")
    shutil.rmtree(work, ignore_errors=True)
    if not any(work.parent.iterdir()):
        work.parent.rmdir()

    text = log.read_text()
    proved = len(re.findall(r"Successfully proved equivalence of partition ", text))
    failed = failed_partitions(log)
    if timed_out:
        verdict = f"TIMEOUT after {timeout} s"
    elif (process.returncode == 0 and re.search(r"\] DONE \(PASS, rc=0\)\s*$", text)
          and "Successfully proved designs equivalent" in text and not failed and proved > 0):
        verdict = "PASS"
    elif re.search(r"\] DONE \(FAIL, rc=2\)\s*$", text) and failed:
        verdict = "FAIL"
    else:
        verdict = f"ERROR (eqy exit {process.returncode})"
    return verdict, proved, failed, seconds, log


def failed_partitions(log):
    if not log.exists():
        return []
    return re.findall(r"Failed to prove equivalence of partition (\S+)", log.read_text())


def report(name, verdict, proved, failed, seconds, log):
    print(f"equiv-gating: {name} {verdict}, {proved} partitions proved, {len(failed)} not proved, {seconds:.0f} s")
    for partition in failed[:10]:
        print(f"equiv-gating: {name} partition {partition} not proved{solver_result(log, partition)}")
    if len(failed) > 10:
        print(f"equiv-gating: {name} and {len(failed) - 10} more partitions not proved")
    if verdict != "PASS":
        print(f"equiv-gating: {name} log {log}")


# a failed base case is a difference reached from matching registers, a failed induction step may also be
# a state that the design never reaches
def solver_result(log, partition):
    partition_log = log.with_name(f"{log.stem}.{partition}.log")
    if not partition_log.exists():
        return ""
    results = re.findall(r"summary: engine_\d+ \(.*?\) returned (\w+) for (\w+)", partition_log.read_text())
    return "".join(f", {step} {verdict}" for verdict, step in results)


def read_faults(path):
    cases = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) not in (4, 5) or not all(field.strip() for field in fields):
            fail(f"{path}:{number} is not four or five tab-separated fields (module, line, replacement, register, window)")
        module, original, replacement, register = (field.strip() for field in fields[:4])
        window = fields[4].strip() if len(fields) == 5 else None
        if window is not None and not window.isdigit():
            fail(f"{path}:{number} gives the window '{window}', not a number")
        cases.append({"line": number, "module": module, "original": original,
                      "replacement": replacement, "register": register,
                      "window": int(window) if window else None})
    if not cases:
        fail(f"{path} lists no wrong enable")
    return cases


def apply_fault(case, rtl, target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for path in rtl.glob("*.sv"):
        shutil.copy(path, target / path.name)
    source = target / f"{case['module']}.sv"
    if not source.is_file():
        return f"{source.name} does not exist"
    lines = source.read_text().split("\n")
    hits = [index for index, line in enumerate(lines) if line.strip() == case["original"]]
    if len(hits) != 1:
        return f"the line '{case['original']}' matches {'no line' if not hits else f'{len(hits)} lines'} of {source.name}"
    indent = lines[hits[0]][:len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
    lines[hits[0]] = indent + case["replacement"]
    source.write_text("\n".join(lines))
    return None


def named(register, module, failed):
    pattern = re.compile(rf"{re.escape(module)}\.{re.escape(register)}(\.\d+)?")
    return [partition for partition in failed if pattern.fullmatch(partition)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--faults")
    args = parser.parse_args()

    for tool in ("git", "eqy", "yosys", "sby", "yosys-smtbmc", f"{ENGINE}-smt2"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if not GATE_CELL.is_file():
        fail(f"{GATE_CELL} does not exist")
    rtl = Path(args.rtl).resolve()
    if not sorted(rtl.glob("*.sv")):
        fail(f"{rtl} holds no .sv file")
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    release = extract_release(args.base, build)
    changed = differing_files(release, rtl)
    if not changed:
        fail(f"{rtl} equals release 2.3's rtl/, so there is nothing to prove")
    print(f"equiv-gating: release 2.3 is {args.base[:7]}, {rtl.name}/ differs in {' '.join(changed)}")
    check_setups(release, rtl, changed)
    modules = [name[:-len(".sv")] for name in changed]

    if args.faults:
        faults(args, Path(args.faults), modules, release, rtl, build)
        return

    # every changed module at each of its parameter sets
    results = []
    for module in modules:
        for parameters in SETUPS[module]:
            name = run_name(module, parameters)
            verdict, proved, failed, seconds, log = prove(name, module, parameters, release, rtl, build,
                                                          args.jobs, args.timeout)
            report(name, verdict, proved, failed, seconds, log)
            results.append((name, verdict, seconds))
    with open(build / "summary.txt", "w") as summary:
        for name, verdict, seconds in results:
            summary.write(f"{name} {verdict} {seconds:.0f} s\n")
    bad = [name for name, verdict, seconds in results if verdict != "PASS"]
    if bad:
        fail(f"{len(bad)} of {len(results)} proofs did not pass: {' '.join(bad)}")
    print(f"equiv-gating: PASS, {len(results)} proofs, depth {DEPTH}, {ENGINE}")


def faults(args, path, modules, release, rtl, build):
    if not path.is_file():
        fail(f"{path} does not exist")
    cases = read_faults(path)

    # each case must edit exactly one line of a module with a set-up, and each changed module needs a case
    problems = []
    for case in cases:
        if case["module"] not in SETUPS:
            problems.append(f"{path}:{case['line']} names {case['module']}, which has no proof set-up")
            continue
        if case["window"] is not None and {"BLOCK_WINDOW": case["window"]} not in SETUPS[case["module"]]:
            problems.append(f"{path}:{case['line']} proves {case['module']} at a window that its set-up does not have")
            continue
        problem = apply_fault(case, rtl, build / "faults" / f"line{case['line']}")
        if problem:
            problems.append(f"{path}:{case['line']}: {problem}")
    for module in modules:
        if not any(case["module"] == module for case in cases):
            problems.append(f"{module} differs from release 2.3 and {path} gives it no wrong enable")
    for problem in problems:
        print(f"equiv-gating: FAIL: {problem}")
    if problems:
        fail(f"{len(problems)} problems in {path}")

    # the module's first parameter set shows the proof failing, unless the case names the window whose code it edits
    missed = []
    for case in cases:
        module = case["module"]
        parameters = {"BLOCK_WINDOW": case["window"]} if case["window"] is not None else SETUPS[module][0]
        name = f"fault_line{case['line']}_{run_name(module, parameters)}"
        verdict, proved, failed, seconds, log = prove(name, module, parameters, release,
                                                      build / "faults" / f"line{case['line']}", build,
                                                      args.jobs, args.timeout)
        report(name, verdict, proved, failed, seconds, log)
        hits = named(case["register"], module, failed)
        if verdict == "FAIL" and hits:
            print(f"equiv-gating: {name} rejected as expected at {' '.join(hits)}")
        else:
            print(f"equiv-gating: {name} was not rejected at {module}.{case['register']} "
                  f"('{case['original']}' made '{case['replacement']}')")
            missed.append(name)
    if missed:
        fail(f"{len(missed)} of {len(cases)} wrong enables were not rejected at their register")
    print(f"equiv-gating: {len(cases)} of {len(cases)} wrong enables rejected at their register")


if __name__ == "__main__":
    main()
