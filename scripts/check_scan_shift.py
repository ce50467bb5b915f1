#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
CHAINS = 8
ROW = re.compile(r"^(\d+)\s+(\d+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\S.*)$")


def fail(reason):
    print(f"check-scan-shift: FAIL: {reason}")
    sys.exit(1)


def run(command, log, timeout, env=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout + result.stderr


def read_chains(report):
    lengths = {}
    lines = report.read_text().splitlines()
    if not lines or not lines[0].split()[:2] == ["chain", "length"]:
        fail(f"{report} does not start with the chain table header")
    for line in lines[1:]:
        if not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            fail(f"unparsed line in {report}: {line}")
        chain, length, _, scan_in, scan_out, _ = match.groups()
        chain = int(chain)
        if int(scan_in) != chain or int(scan_out) != chain:
            fail(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        if chain in lengths:
            fail(f"chain {chain} is listed twice in {report}")
        lengths[chain] = int(length)
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{report} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", default="1")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    start = time.monotonic()
    database = Path(args.db)
    report = Path(args.report)
    build = Path(args.build)
    if not database.is_file():
        fail(f"{database} does not exist, so there is no stitched netlist to shift (make place builds it)")
    if not report.is_file():
        fail(f"{report} does not exist, so the chain lengths are unknown (make place writes it)")
    lengths = read_chains(report)
    cycles = 2 * max(lengths) + 64

    for tool in ("openroad", "yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = kit / "sg13g2_sram" / "verilog"
    if not liberty.is_file():
        fail(f"{liberty} does not exist")
    build.mkdir(parents=True, exist_ok=True)

    # netlist of the stitched database
    netlist = build / "netlist.v"
    if netlist.exists():
        netlist.unlink()
    environment = dict(os.environ, NETLIST_DB=str(database), NETLIST_FILE=str(netlist))
    run(["openroad", "-no_init", "-no_splash", "-threads", args.threads, "-exit", str(SCRIPTS / "write_netlist.tcl")],
        build / "netlist.log", 600, environment)
    if not netlist.is_file():
        fail(f"OpenROAD wrote no netlist, see {build / 'netlist.log'}")
    text = netlist.read_text()
    flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s+\S+\s*\(", text, re.MULTILINE))
    if flops != sum(lengths):
        fail(f"the netlist has {flops} scan flops, the chains of {report} hold {sum(lengths)}")
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.MULTILINE)))

    # cell models from the kit's Liberty, which leaves out the clock gate
    cells = build / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        build / "cells.log", 600)

    libraries = [sram / f"{name}.v" for name in macros]
    libraries += sorted(sram.glob("RM_IHPSG13_1P_core_behavioral*.v"))
    for library in libraries:
        if not library.is_file():
            fail(f"{library} does not exist")
    image = build / "scan_shift.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image),
               str(SCRIPTS / "scan_shift_tb.sv"), str(netlist), str(cells), str(SCRIPTS / "sg13g2_slgcp_1.v")]
    for library in libraries:
        command += ["-l", str(library)]
    messages = run(command, build / "compile.log", 600).splitlines()
    if [line for line in messages if line.strip()] or not image.is_file():
        print("\n".join(messages[:40]))
        fail(f"iverilog did not build the simulation cleanly, see {build / 'compile.log'}")

    plusargs = [f"+cycles={cycles}"] + [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    print(f"check-scan-shift: {flops} scan flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
          f"{cycles} shifts at 40 ns")
    output = run(["vvp", "-n", str(image)] + plusargs, build / "scan_shift.log", args.timeout)
    lines = output.splitlines()
    for line in lines:
        if line.startswith("scan:") or line.startswith("SCAN SHIFT"):
            print(line)

    verdicts = [line for line in lines if re.match(r"^scan: chain \d+ (PASS|FAIL)", line)]
    failed = [line for line in lines if line.startswith("SCAN SHIFT FAIL")]
    passed = [line for line in lines if line.startswith("SCAN SHIFT PASS")]
    seconds = time.monotonic() - start
    if failed:
        fail(failed[0][len("SCAN SHIFT FAIL: "):])
    if len(verdicts) != CHAINS or len(passed) != 1:
        fail(f"the testbench did not report every chain, see {build / 'scan_shift.log'}")
    print(f"check-scan-shift: PASS ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
