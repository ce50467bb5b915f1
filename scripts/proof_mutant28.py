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
REPOSITORY = SCRIPTS.parent
GATE_CELL = SCRIPTS / "sg13g2_slgcp_1.v"
NAME = "proof-mutant28"
MODULE = "arq_ackmerge"
MUTANT = "arq_ackmerge_mutant"
WINDOW = 96
SOURCES = ["arq_pkg.sv", "arq_pick.sv", "arq_clock_gate.sv", "arq_ackmerge.sv"]

# mutant 28 of the default draw: bit 7 of behind held at 0 in the rotate_sum subtraction of ack channel 3
EDIT = ("rotate_sum = {2'b0, next_slot} - {1'b0, behind[7:0]};",
        "rotate_sum = {2'b0, next_slot} - {1'b0, c == 3 ? {1'b0, behind[6:0]} : behind[7:0]};")

# the rotation is the one register that the mutant may change, and only while the field loaded beside it is empty
ROTATE = "g_place[3].rotate_q"
FIELD = "g_place[3].field_q"

# reset is held for three clock periods, with the clock running so that every clock gate latch opens
RESET_STEPS = 4


def fail(reason):
    print(f"{NAME}: FAIL: {reason}")
    sys.exit(1)


def read_edit(path):
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if len(lines) != 1 or len(lines[0].split("\t")) != 2:
        fail(f"{path} must hold one line of two tab-separated fields (the text to replace and its replacement)")
    original, replacement = (field.strip() for field in lines[0].split("\t"))
    return original, replacement


def write_mutant(rtl, build, edit):
    text = (rtl / "arq_ackmerge.sv").read_text()
    original, replacement = edit
    for old, new in ((original, replacement), (f"module {MODULE}\n", f"module {MUTANT}\n")):
        found = text.count(old)
        if found != 1:
            fail(f"'{old.strip()}' matches {found} places of {rtl / 'arq_ackmerge.sv'}, not exactly one")
        text = text.replace(old, new)
    mutant = build / f"{MUTANT}.sv"
    mutant.write_text(text)
    return mutant


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys failed, see {log}")


def elaborate(rtl, mutant, build):
    shared = " ".join(str(rtl / name) for name in SOURCES if name != "arq_ackmerge.sv") + f" {GATE_CELL}"
    ports = {}
    for module, source in ((MODULE, rtl / "arq_ackmerge.sv"), (MUTANT, mutant)):
        yosys("; ".join([
            f"read_slang -D SYNTHESIS --ignore-assertions -G BLOCK_WINDOW={WINDOW} --top {module} {shared} {source}",
            f"prep -top {module}",
            # every register and latch becomes a port, so that the miter can hold the two copies' states equal
            "expose -dff",
            f"write_rtlil {build / module}.il",
            f"tee -q -o {build / module}.ports portlist {module}",
        ]), build / f"{module}.log")
        ports[module] = [tuple(line.split()) for line in (build / f"{module}.ports").read_text().splitlines()
                         if re.match(r"^(input|output) ", line)]
    if not ports[MODULE]:
        fail(f"no ports read for {MODULE}")
    if ports[MODULE] != ports[MUTANT]:
        fail("the mutant's ports and registers differ from the original's")
    return ports[MODULE]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def write_miter(ports, build):
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    names = [name for width, name in outputs]
    for required in (ROTATE, FIELD, "next_slot", "base_slot"):
        if required not in names:
            fail(f"{MODULE} has no register or output {required}")

    lines = ["module mutant28_miter ("]
    lines.append(",\n".join(f"  input {width} {escaped(name)}" for direction, width, name in ports
                            if direction == "input"))
    lines.append(");")
    lines.append("")
    for index, (width, name) in enumerate(outputs):
        lines.append(f"  wire {width} original_{index}, mutant_{index};")
    for instance, module in (("original", MODULE), ("mutant", MUTANT)):
        lines.append("")
        lines.append(f"  {module} {instance} (")
        connections = []
        for direction, width, name in ports:
            if direction == "input":
                connections.append(f"    .{escaped(name)}({escaped(name)})")
            else:
                connections.append(f"    .{escaped(name)}({instance}_{names.index(name)})")
        lines.append(",\n".join(connections))
        lines.append("  );")

    lines.append("")
    lines.append("  reg [2:0] step = 3'd0;")
    lines.append("")
    lines.append(f"  always @($global_clock) if (step != 3'd{RESET_STEPS}) step <= step + 3'd1;")
    lines.append("")
    lines.append(f"  always @* if (step != 3'd{RESET_STEPS}) assume (!rst_n && clk == step[0]);")
    lines.append("")

    rotate = names.index(ROTATE)
    field = names.index(FIELD)
    checks = []
    for index, name in enumerate(names):
        if index == rotate:
            checks.append(f"original_{index} == mutant_{index} || original_{field} == '0")
        else:
            checks.append(f"original_{index} == mutant_{index}")

    # both slot pointers stay inside the window, so the count never exceeds W
    checks.append(f"original_{names.index('next_slot')} < 7'd{WINDOW}")
    checks.append(f"original_{names.index('base_slot')} < 7'd{WINDOW}")

    # pdr takes every assertion as a property of its own, so it gets their conjunction
    lines.append(f"  always @* if (step == 3'd{RESET_STEPS}) begin")
    lines.append("    state_equal: assert (" + " &&\n      ".join(f"({check})" for check in checks) + ");")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    (build / "mutant28_miter.sv").write_text("\n".join(lines) + "\n")
    return names


def write_job(build, depth):
    (build / "mutant28.sby").write_text("\n".join([
        "[options]",
        "mode prove",
        "multiclock on",
        f"depth {depth}",
        "",
        # pdr for the proof, and the base case of k-induction to find a counterexample early
        "[engines]",
        "abc pdr",
        "smtbmc yices",
        "",
        "[script]",
        f"read_rtlil {MODULE}.il",
        f"read_rtlil {MUTANT}.il",
        "read_verilog -formal mutant28_miter.sv",
        "prep -top mutant28_miter",
        # an out-of-range index reads as x, which the solver would otherwise take freely in each copy
        "techmap t:$shiftx",
        "setundef -zero",
        "",
        "[files]",
        str(build / f"{MODULE}.il"),
        str(build / f"{MUTANT}.il"),
        str(build / "mutant28_miter.sv"),
        "",
    ]))


def run_job(build, timeout):
    work = build / "mutant28"
    if work.exists():
        shutil.rmtree(work)
    log = build / "sby.log"
    start = time.monotonic()
    timed_out = False
    with open(log, "w") as output:
        process = subprocess.Popen(["sby", "-f", "mutant28.sby"], cwd=build, stdout=output,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            timed_out = True
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
    return process.returncode, timed_out, time.monotonic() - start, log


def differing(trace, names):
    codes = {}
    values = {}
    depth = 0
    for line in trace.read_text().splitlines():
        fields = line.split()
        if line.startswith("$scope"):
            depth += 1
        elif line.startswith("$upscope"):
            depth -= 1
        elif line.startswith("$var") and depth == 1 and re.fullmatch(r"(original|mutant)_\d+", fields[4]):
            codes[fields[3]] = fields[4]
        elif line.startswith("b") and len(fields) == 2 and fields[1] in codes:
            values[codes[fields[1]]] = fields[0][1:]
        elif line[:1] in ("0", "1") and line[1:] in codes:
            values[codes[line[1:]]] = line[0]
    return [name for index, name in enumerate(names)
            if values.get(f"original_{index}") != values.get(f"mutant_{index}")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(REPOSITORY / "rtl"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--edit")
    parser.add_argument("--depth", type=int, default=12)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    for tool in ("yosys", "sby", "yosys-abc", "yosys-smtbmc"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    rtl = Path(args.rtl).resolve()
    for name in SOURCES:
        if not (rtl / name).is_file():
            fail(f"{rtl / name} does not exist")
    if not GATE_CELL.is_file():
        fail(f"{GATE_CELL} does not exist")
    edit = EDIT
    if args.edit:
        if not Path(args.edit).is_file():
            fail(f"{args.edit} does not exist")
        edit = read_edit(Path(args.edit))
    build = Path(args.build).resolve()
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)

    mutant = write_mutant(rtl, build, edit)
    print(f"{NAME}: mutant {mutant.name}: '{edit[0]}' made '{edit[1]}'")
    ports = elaborate(rtl, mutant, build)
    names = write_miter(ports, build)
    write_job(build, args.depth)
    returncode, timed_out, seconds, log = run_job(build, args.timeout)

    text = log.read_text()
    summary = [line for line in text.splitlines() if " summary: " in line or " DONE " in line]
    for line in summary:
        print(f"{NAME}: {line.split('] ', 1)[-1]}")
    if timed_out:
        fail(f"no result within {args.timeout} s, log {log}")
    if returncode == 0 and re.search(r"\] DONE \(PASS, rc=0\)\s*$", text):
        print(f"{NAME}: PASS in {seconds:.0f} s: {MODULE} at W = {WINDOW} and its mutant 28 give equal outputs "
              f"in every cycle after a common reset, for any inputs ({len(names)} outputs and registers "
              "compared, sby prove)")
        return
    failed = re.findall(r"failed assertion mutant28_miter\.(\w+) at \S+ step (\d+)", text)
    if re.search(r"\] DONE \(FAIL, rc=2\)\s*$", text) and failed:
        assertion, step = failed[0]
        traces = re.findall(r"summary: counterexample trace(?: \[basecase\])?: (\S+\.vcd)", text)
        trace = build / traces[0] if traces else build / "mutant28" / "engine_0" / "trace.vcd"
        parted = differing(trace, names) if trace.is_file() else []
        what = " ".join(parted[:8]) if parted else assertion
        fail(f"counterexample: {what} of the two copies differs at step {step} of the global clock "
             f"({seconds:.0f} s), trace {trace}")
    fail(f"undecided, sby exit {returncode} after {seconds:.0f} s, log {log}")


if __name__ == "__main__":
    main()
