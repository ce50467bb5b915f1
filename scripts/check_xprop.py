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
NAME = "check-xprop"

# messages that change nothing in a zero-delay simulation
ACCEPTED = [
    # the kit's cell library: specify blocks are not simulated
    re.compile(r"^\S*sg13g2_stdcell\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$"),
    # an always_comb that becomes sensitive to a whole vector computes the same values
    re.compile(r"^\S+\.sv:\d+: sorry: constant selects in always_\* processes are not fully supported "
               r"\(the process will be sensitive to all bits in '[^']+'\)\.$"),
]

INSTANCE = re.compile(r"^[ \t]+(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FLOP = re.compile(r"^sg13g2_s?df")

# the gated clock of every clock gate of the netlist
GATE_MONITOR = """module xprop_gates;

  localparam int GATES = {gates};

  wire [GATES-1:0] gated_clock;
  wire [GATES-1:0] enable;
  wire [GATES-1:0] test_enable;
  string names [GATES];
  bit unknown [GATES];
  realtime first [GATES];
  logic [1:0] inputs [GATES];
  int unknown_gates = 0;
  int first_gate = -1;

{pins}
  initial begin
{names}  end

  // every gated clock from the end of the resets while the testbench samples
  always @(gated_clock) begin
    if (xprop_tb.checking && xprop_tb.released && $isunknown(gated_clock)) begin
      for (int i = 0; i < GATES; i++) begin
        if ($isunknown(gated_clock[i]) && !unknown[i]) begin
          unknown[i] = 1'b1;
          first[i] = $realtime;
          inputs[i] = {{enable[i], test_enable[i]}};
          unknown_gates++;
        end
      end
    end
  end

  final begin
    for (int i = 0; i < GATES; i++) begin
      if (unknown[i]) begin
        if (first_gate < 0 || first[i] < first[first_gate]) first_gate = i;
        $display("xprop: clock gate %s gated clock unknown at %0.3f ns, GATE=%b SCE=%b", names[i], first[i],
                 inputs[i][1], inputs[i][0]);
      end
    end
    if (unknown_gates == 0)
      $display("XPROP GATES PASS: no gated clock of %0d clock gates unknown from the end of the resets to %0d clk_core cycles after it",
               GATES, xprop_tb.LAST_CYCLES);
    else
      $display("XPROP GATES FAIL: %0d of %0d clock gates give an unknown gated clock after the resets, first %s",
               unknown_gates, GATES, names[first_gate]);
  end

endmodule
"""


def fail(reason):
    print(f"{NAME}: FAIL: {reason}")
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


def reference(instance):
    # an escaped identifier ends at white space
    return instance + " " if instance.startswith("\\") else instance


def plain(name):
    return name[1:] if name.startswith("\\") else name


def write_gate_monitor(path, gates):
    pins = []
    names = []
    for index, (master, instance) in enumerate(gates):
        gate = f"xprop_tb.dut.{reference(instance)}"
        test_enable = f"{gate}.SCE" if master.startswith("sg13g2_slgcp") else "1'b0"
        pins.append(f"  assign gated_clock[{index}] = {gate}.GCLK;\n"
                    f"  assign enable[{index}] = {gate}.GATE;\n"
                    f"  assign test_enable[{index}] = {test_enable};\n")
        name = plain(instance).replace("\\", "\\\\").replace('"', '\\"')
        names.append(f'    names[{index}] = "{name}";\n')
    path.write_text(GATE_MONITOR.format(gates=len(gates), pins="".join(pins), names="".join(names)))


def trace(port, instances, drivers):
    steps = [port]
    net = port
    while net in drivers and len(steps) < 64:
        instance = drivers[net]
        master, pins = instances[instance]
        steps.append(f"{plain(instance)} ({master})")
        path = " <- ".join(steps)
        if PASS_THROUGH.match(master):
            net = pins.get("A", "")
            continue
        if FLOP.match(master) and "RESET_B" in pins:
            source = drivers.get(pins["RESET_B"])
            if source and instances[source][0] == "sg13g2_tiehi":
                return path, f"RESET_B is tied high ({source}), so the flop has no reset"
            return path, f"RESET_B is {plain(pins['RESET_B'])}"
        return path, f"the output of {master}"
    return " <- ".join(steps), f"{net or 'its input'} has no driver"


def main():
    global NAME
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--db")
    parser.add_argument("--threads", default="1")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("sources", nargs="*")
    args = parser.parse_args()
    if args.db:
        NAME = "check-xprop-netlist"

    start = time.monotonic()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    tools = ["iverilog", "vvp"] + (["openroad"] if args.db else [])
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    sram = kit / "sg13g2_sram" / "verilog"

    if args.db:
        if args.sources:
            fail("RTL sources and --db given together")
        database = Path(args.db)
        if not database.is_file():
            fail(f"{database} does not exist")

        # netlist of the database
        netlist = build / "netlist.v"
        if netlist.exists():
            netlist.unlink()
        environment = dict(os.environ, NETLIST_DB=str(database), NETLIST_FILE=str(netlist))
        run(["openroad", "-no_init", "-no_splash", "-threads", args.threads, "-exit",
             str(SCRIPTS / "write_netlist.tcl")], build / "netlist.log", args.timeout, environment)
        if not netlist.is_file():
            fail(f"OpenROAD wrote no netlist, see {build / 'netlist.log'}")
        sources = [netlist]
        text = netlist.read_text()
        found = INSTANCE.findall(text)
        masters = sorted({master for master, _, _ in found})
        macros = [master for master in masters if master.startswith("RM_IHPSG13_")]
        gates = sorted((master, instance) for master, instance, _ in found if CLOCK_GATE.match(master))
        if not gates:
            fail(f"{netlist} holds no clock gate, so no gated clock can be checked")
        monitor = build / "xprop_gates.sv"
        write_gate_monitor(monitor, gates)
    else:
        if not args.sources:
            fail("no RTL sources given")
        sources = [Path(name) for name in args.sources]
        for source in sources:
            if not source.is_file():
                fail(f"{source} does not exist")
        # packages are compiled ahead of the modules that import them
        sources.sort(key=lambda path: not path.name.endswith("_pkg.sv"))

        # memory models of the macros that the sources name
        text = "".join(source.read_text() for source in sources)
        macros = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\s*(?:#\s*\(|\w+\s*\()", text)))

    libraries = [sram / f"{name}.v" for name in macros]
    libraries += sorted(sram.glob("RM_IHPSG13_1P_core_behavioral*.v"))
    libraries += [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    for library in libraries:
        if not library.is_file():
            fail(f"{library} does not exist")

    if args.db:
        # fill, decap and antenna cells are empty modules in the kit's library, so every master has a model
        defined = set()
        for library in libraries:
            defined.update(re.findall(r"^\s*module\s+(\w+)", library.read_text(), re.MULTILINE))
        missing = [master for master in masters if master not in defined]
        if missing:
            fail(f"no model for {' '.join(missing)} in {cells} or {sram}")
        counts = {}
        for master, _, _ in found:
            counts[master] = counts.get(master, 0) + 1
        physical = sum(count for master, count in counts.items() if re.match(r"^sg13g2_(fill|decap|antenna)", master))
        print(f"{NAME}: {database}: {len(found)} instances of {len(masters)} masters "
              f"({physical} fill, decap and antenna cells), macros {' '.join(macros) or 'none'}")
        print(f"{NAME}: {len(gates)} clock gates ({' '.join(sorted({master for master, _ in gates}))})")

    image = build / "xprop.vvp"
    tops = ["xprop_tb"] + (["xprop_gates"] if args.db else [])
    command = ["iverilog", "-g2012", "-DFUNCTIONAL"] + (["-DNETLIST"] if args.db else [])
    command += ["-o", str(image), str(SCRIPTS / "xprop_tb.sv")]
    command += [str(source) for source in sources]
    if args.db:
        command.append(str(monitor))
    for top in tops:
        command += ["-s", top]
    for library in libraries:
        command += ["-l", str(library)]
    (build / "compile.cmd").write_text(" ".join(command) + "\n")
    if image.exists():
        image.unlink()
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog ran past {args.timeout} s")
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    lines = (compiled.stdout + compiled.stderr).splitlines()
    unexpected = [line for line in lines if line.strip() and not any(pattern.match(line) for pattern in ACCEPTED)]
    if compiled.returncode != 0 or unexpected or not image.exists():
        for line in unexpected[:40]:
            print(line)
        fail(f"iverilog could not build the simulation (exit {compiled.returncode}, "
             f"{len(unexpected)} unexpected messages, see {build / 'compile.log'})")
    wide = {line for line in lines if "constant selects" in line}
    if not args.db:
        print(f"{NAME}: {len(sources)} sources, macros {' '.join(macros) or 'none'}")
    if wide:
        print(f"{NAME}: Icarus widens {len(wide)} always_comb selects to the whole vector, "
              "which gives the same values")

    try:
        simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s")
    output = simulated.stdout + simulated.stderr
    (build / "xprop.log").write_text(output)
    lines = output.splitlines()
    for line in lines:
        if line.startswith("xprop:") or line.startswith("XPROP"):
            print(line)

    errors = [line for line in lines if line.startswith("ERROR") or "Assertion" in line]
    passed = [line for line in lines if line.startswith("XPROP PASS")]
    failed = [line for line in lines if line.startswith("XPROP FAIL")]
    gates_passed = [line for line in lines if line.startswith("XPROP GATES PASS")]
    gates_failed = [line for line in lines if line.startswith("XPROP GATES FAIL")]
    seconds = time.monotonic() - start
    if simulated.returncode != 0:
        fail(f"vvp exited with {simulated.returncode}, see {build / 'xprop.log'}")
    if errors:
        for line in errors[:20]:
            print(line)
        fail(f"{len(errors)} assertion failures in the simulation, see {build / 'xprop.log'}")
    if len(passed) + len(failed) != 1:
        fail(f"the testbench gave no result line, see {build / 'xprop.log'}")
    if args.db and len(gates_passed) + len(gates_failed) != 1:
        fail(f"the clock gate monitor gave no result line, see {build / 'xprop.log'}")

    reasons = [line[len("XPROP FAIL: "):] for line in failed]
    reasons += [line[len("XPROP GATES FAIL: "):] for line in gates_failed]

    # path from each unknown output back to the first cell that is not a buffer
    unknown_outputs = re.findall(r"^xprop: (\S+) unknown in \d+ samples", output, re.MULTILINE)
    if args.db and unknown_outputs:
        instances = {}
        drivers = {}
        outputs = {}
        for library in libraries:
            for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", library.read_text(),
                                           re.MULTILINE | re.DOTALL):
                declared = re.findall(r"^\s*output\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", body, re.MULTILINE)
                outputs[module] = {name.strip() for names in declared for name in names.split(",")}
        for master, instance, body in found:
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            instances[instance] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    for bit in net.strip("{}").split(","):
                        drivers[bit.strip()] = instance
        for port in unknown_outputs:
            path, cause = trace(port, instances, drivers)
            print(f"{NAME}: {port} unknown: {path}; cause: {cause}")

    if reasons:
        for reason in reasons:
            print(f"{NAME}: FAIL: {reason} ({seconds:.1f} s)")
        sys.exit(1)
    if args.db:
        print(f"{NAME}: PASS, control outputs and {len(gates)} gated clocks ({seconds:.1f} s)")
    else:
        print(f"{NAME}: PASS ({seconds:.1f} s)")


if __name__ == "__main__":
    main()
