#!/usr/bin/env python3
import argparse
from pathlib import Path

CORNERS = {"slow": 1.0, "typical": 0.65, "fast": 0.45}
MODES = ("func", "shift")
EARLY = 0.95
LATE = 1.05
CLOCKS = {"clk_core": (1.763, 2.367), "clk_ring": (1.968, 2.366)}
SETUP = 0.924
HOLD = 1.361
LOADS = (0.0005, 0.0101, 0.0343)
CLOCK_TO_OUTPUT = (3.38, 3.46, 3.62)


def scalar(kind, table, value, related=None):
    lines = ["      timing() {"]
    if related:
        lines.append(f'        related_pin : "{related}";')
    lines.append(f"        timing_type : {kind};")
    for name in table:
        lines += [f"        {name}(scalar) {{", f'          values("{value:.5f}");', "        }"]
    lines.append("      }")
    return lines


def model(name, design, scale, early, late):
    lines = [f"library ({name}) {{", "  delay_model : table_lookup;", '  time_unit : "1ns";', "  capacitive_load_unit (1,pF);", "",
             "  lu_table_template(template_1) {", "    variable_1 : total_output_net_capacitance;",
             f'    index_1("{", ".join(f"{load:.4f}" for load in LOADS)}");', "  }", "",
             f'  cell ("{design}") {{']
    for clock, (shortest, longest) in CLOCKS.items():
        lines += [f'    pin("{clock}") {{', "      direction : input;", "      clock : true;", "      capacitance : 0.0195;"]
        lines += scalar("min_clock_tree_path", ("cell_rise", "cell_fall"), shortest * scale * early)
        lines += scalar("max_clock_tree_path", ("cell_rise", "cell_fall"), longest * scale * late)
        lines.append("    }")
    lines += ['    pin("igr_tvalid") {', "      direction : input;", "      capacitance : 0.0021;"]
    lines += scalar("setup_rising", ("rise_constraint", "fall_constraint"), SETUP * scale * late, "clk_core")
    lines += scalar("hold_rising", ("rise_constraint", "fall_constraint"), HOLD * scale * late, "clk_core")
    lines += ["    }", '    pin("egr0_tvalid") {', "      direction : output;", "      timing() {", '        related_pin : "clk_core";',
              "        timing_type : rising_edge;"]
    for table in ("cell_rise", "cell_fall"):
        values = ", ".join(f"{value * scale * late:.5f}" for value in CLOCK_TO_OUTPUT)
        lines += [f"        {table}(template_1) {{", f'          index_1("{", ".join(f"{load:.4f}" for load in LOADS)}");',
                  f'          values("{values}");', "        }"]
    lines += ["      }", "    }", "  }", "}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write small timing models of every set for the views check")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--drop", nargs="*", default=[], help="models left out")
    parser.add_argument("--underated", nargs="*", default=[], help="derated models written without the derates")
    arguments = parser.parse_args()
    folder = arguments.folder
    design = arguments.design
    folder.mkdir(parents=True, exist_ok=True)

    # the write_sdc form of the derates for func, the form of the project's constraints for shift
    (folder / f"{design}_func.sdc").write_text(f"set_timing_derate -early {EARLY:.4f}\nset_timing_derate -late {LATE:.4f}\n")
    (folder / f"{design}_shift.sdc").write_text("".join(f"set_timing_derate -{side} {value} -{kind}\n" for kind in ("cell_delay", "net_delay")
                                                        for side, value in (("early", EARLY), ("late", LATE))))

    for mode in MODES:
        prefix = design if mode == "func" else f"{design}_{mode}"
        for corner, scale in CORNERS.items():
            for suffix, early, late in (("", 1.0, 1.0), ("_derated", EARLY, LATE)):
                name = f"{prefix}_{corner}{suffix}"
                if f"{name}.lib" in arguments.drop:
                    continue
                if f"{name}.lib" in arguments.underated:
                    early, late = 1.0, 1.0
                (folder / f"{name}.lib").write_text(model(name, design, scale, early, late))


if __name__ == "__main__":
    main()
