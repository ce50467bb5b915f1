#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent
PLUSARGS = ["+verilator+seed+1", "+test=workload", "+period_ns=8.533"]
FIGURES = ["words_per_cycle", "stall_cycles", "resend_permille"]
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")


def fail(reason):
    print(f"power-activity: FAIL: {reason}")
    sys.exit(1)


def run(command, log, timeout, env=None, cwd=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout + result.stderr


def plain(name):
    return name.replace("\\", "")


def group_of(instance):
    group = re.sub(r"\[\d+\]", "[*]", plain(instance))
    return re.sub(r"_reg(_\d+)?$", "", group)


# a net of the netlist as the wrapper names it below the core instance
def reference(net):
    match = re.match(r"^(\w+)\[(\d+)\]$", net)
    if match:
        return f"core.{match.group(1)}[{match.group(2)}]"
    name = plain(net)
    if re.match(r"^[A-Za-z_]\w*$", name):
        return f"core.{name}"
    return f"core.\\{name} "


def gate_kind(gate):
    if not gate:
        return "none"
    return "synthesis" if re.match(r"^enable_gate_\d+", plain(gate)) else "RTL"


# registers by RTL group and by the kind of gate above them
def read_registers(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "output", "clock", "gate"]:
        fail(f"{path} does not start with its header")
    groups = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"unparsed line in {path}: {line}")
        instance, _, output, clock, gate = fields
        if clock not in ("clk_core", "clk_ring"):
            fail(f"{plain(instance)} is clocked from {clock}")
        group = groups.setdefault((group_of(instance), gate_kind(gate)), {"clocks": set(), "nets": [], "flops": 0})
        group["clocks"].add(clock)
        group["flops"] += 1
        if output:
            group["nets"].append(output)
    if not groups:
        fail(f"{path} lists no register")
    return groups


def write_wrapper(netlist, wrapper, groups):
    header = []
    for line in netlist.read_text().splitlines():
        if line.startswith(" wire") or line.startswith(" sg13g2_") or line.startswith(" RM_"):
            break
        header.append(line)
    ports = [(direction, f"{width.strip()} " if width else "", name)
             for direction, width, name in (PORT.match(line).groups() for line in header if PORT.match(line))]
    if not ports:
        fail(f"no port declarations in {netlist}")

    lines = ["module eunice_arq ("]
    lines.append(",\n".join(f"  {direction} wire {width}{name}" for direction, width, name in ports))
    lines.append(");")
    lines.append("")
    connections = [f"    .{name}({name})" for _, _, name in ports]
    lines.append("  eunice_arq_netlist core (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append('    $dumpfile("workload.saif");')
    lines.append("    $dumpvars(0, core);")
    lines.append("  end")
    lines.append("")

    # cycles of its clock in which any register of a group changes, sampled at the falling edge
    names = sorted(groups)
    for index, name in enumerate(names):
        nets = groups[name]["nets"]
        if not nets:
            continue
        lines.append(f"  wire [{len(nets) - 1}:0] group_{index} = {{{', '.join(reference(net) for net in nets)}}};")
        lines.append(f"  logic [{len(nets) - 1}:0] group_{index}_last;")
        lines.append(f"  longint group_{index}_changes = 0;")
    for clock in ("clk_core", "clk_ring"):
        lines.append(f"  longint {clock}_cycles = 0;")
        lines.append(f"  always @(negedge {clock}) begin")
        for index, name in enumerate(names):
            if not groups[name]["nets"] or clock not in groups[name]["clocks"]:
                continue
            lines.append(f"    if ({clock}_cycles > 0 && group_{index} !== group_{index}_last) group_{index}_changes++;")
            lines.append(f"    group_{index}_last = group_{index};")
        lines.append(f"    {clock}_cycles++;")
        lines.append("  end")
    lines.append("")
    lines.append("  final begin")
    lines.append("    int changes_file;")
    lines.append('    changes_file = $fopen("changes.tsv", "w");')
    lines.append('    $fdisplay(changes_file, "group\\tgate\\tclock\\tflops\\tobserved\\tcycles\\tchanged");')
    for index, (name, kind) in enumerate(names):
        group = groups[(name, kind)]
        clock = "+".join(sorted(group["clocks"]))
        changes = f"group_{index}_changes" if group["nets"] else "0"
        cycles = f"{sorted(group['clocks'])[0]}_cycles - 1"
        lines.append(f'    $fdisplay(changes_file, "{name}\\t{kind}\\t{clock}\\t{group["flops"]}\\t{len(group["nets"])}\\t%0d\\t%0d", '
                     f"{cycles}, {changes});")
    lines.append("    $fclose(changes_file);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    wrapper.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", default="1")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    start = time.monotonic()
    database = Path(args.db)
    build = Path(args.build).resolve()
    if not database.is_file():
        fail(f"{database} does not exist")
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = kit / "sg13g2_sram" / "verilog"
    design = json.loads((ROOT / "design.json").read_text())
    bench = [ROOT / name for name in design["bench"]["files"]] + [SCRIPTS / "sg13g2_slgcp_1_loop.v"]
    for path in [liberty] + bench:
        if not path.is_file():
            fail(f"{path} does not exist")
    build.mkdir(parents=True, exist_ok=True)
    for stale in ("netlist.v", "registers.tsv", "cells.v", "wrapper.sv", "bench", "workload.saif", "changes.tsv"):
        if (build / stale).exists():
            (build / stale).unlink()

    # netlist and registers of the database
    netlist = build / "netlist.v"
    registers = build / "registers.tsv"
    environment = dict(os.environ, POWER_DB=str(database.resolve()), POWER_NETLIST=str(netlist),
                       POWER_REGISTERS=str(registers))
    run(["openroad", "-no_init", "-no_splash", "-threads", args.threads, "-exit", str(SCRIPTS / "power_netlist.tcl")],
        build / "netlist.log", 900, environment)
    if not netlist.is_file() or not registers.is_file():
        fail(f"OpenROAD wrote no netlist or register list, see {build / 'netlist.log'}")
    text = netlist.read_text()
    if not re.search(r"^module eunice_arq \(", text, re.MULTILINE):
        fail(f"{netlist} holds no module eunice_arq")
    netlist.write_text(re.sub(r"^module eunice_arq \(", "module eunice_arq_netlist (", text, count=1, flags=re.MULTILINE))
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.MULTILINE)))
    groups = read_registers(registers)
    mixed = [name for name, group in groups.items() if len(group["clocks"]) > 1]
    if mixed:
        fail(f"register groups on both clocks: {', '.join(name for name, _ in mixed[:5])}")

    # cell models from the kit's Liberty, which leaves out the clock gate
    cells = build / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        build / "cells.log", 600)

    libraries = [sram / f"{name}.v" for name in macros] + sorted(sram.glob("RM_IHPSG13_1P_core_behavioral*.v"))
    for library in libraries:
        if not library.is_file():
            fail(f"{library} does not exist")

    wrapper = build / "wrapper.sv"
    write_wrapper(netlist, wrapper, groups)

    # trace the netlist alone
    config = build / "trace.vlt"
    config.write_text('`verilator_config\ntracing_off -scope "*"\n'
                      'tracing_on -scope "eunice_arq_tb.dut.core.*"\n')

    # Verilator leaves names that start with an underscore out of the trace, and synthesis names most nets so
    objects = build / "obj"
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--trace-saif", "--trace-underscore",
               "-j", args.threads, "--top-module", "eunice_arq_tb", "--Mdir", str(objects), "-o", "bench",
               str(config)] + [str(path) for path in libraries] + [str(cells), str(netlist), str(wrapper)] + \
              [str(path) for path in bench]
    print(f"power-activity: building the workload on {database} ({sum(g['flops'] for g in groups.values())} "
          f"registers in {len(groups)} groups)")
    run(command, build / "build.log", args.timeout)
    if not (objects / "bench").is_file():
        fail(f"Verilator built no bench, see {build / 'build.log'}")
    shutil.copy(objects / "bench", build / "bench")

    # the workload
    output = run([str(build / "bench")] + PLUSARGS, build / "workload.log", args.timeout, cwd=build)
    lines = [line for line in output.splitlines() if line and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line or "%Error" in line for line in lines):
        fail(f"the workload did not end with BENCH PASS, see {build / 'workload.log'}")
    counters = [line for line in lines if line.startswith("counters: BLOCKS_IN")]
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
    missing = [name for name in FIGURES if name not in figures]
    if missing or not counters:
        fail(f"the workload printed no {', '.join(missing) or 'counters'}, see {build / 'workload.log'}")
    ended = re.search(r"\$finish at (\S+);", output)
    print(f"power-activity: {counters[-1]}")
    print("power-activity: " + ", ".join(f"{name} {figures[name]}" for name in FIGURES) +
          (f", finished at {ended.group(1)}" if ended else ""))

    # each group's figures
    saif = build / "workload.saif"
    changes = build / "changes.tsv"
    if not saif.is_file() or saif.stat().st_size == 0:
        fail(f"the workload wrote no {saif}")
    if not changes.is_file():
        fail(f"the workload wrote no {changes}")
    rows = changes.read_text().splitlines()
    if len(rows) != len(groups) + 1:
        fail(f"{changes} lists {len(rows) - 1} groups, the netlist holds {len(groups)}")
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 7 or not fields[5].isdigit() or int(fields[5]) == 0:
            fail(f"unparsed line or no clock cycles in {changes}: {row}")
    print(f"power-activity: PASS ({time.monotonic() - start:.0f} s), {saif} and {changes}")


if __name__ == "__main__":
    main()
