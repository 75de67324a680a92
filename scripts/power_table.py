#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_table.py  Workload power of a layout by kind of cell and by unit
# ------------------------------------------------------------------
"""Sum the sign-off's power of each instance by kind and by unit.

    power_table.py INSTANCES.tsv TREE_CELLS.tsv REPORT.json OUT.rst [TITLE]

INSTANCES.tsv is the power check's table of instances (instance, cell,
internal, switching and leakage power in watts), TREE_CELLS.tsv the
tree report's list of clk_core tree cells and sinks with their kind
(flow/tree_report.tcl), and REPORT.json the sign-off report whose
figures the totals must match. Kinds: the clk_core tree's cells (root
and trunk buffers, padding, delay buffers, buffers behind a gate, clock
gates), its sinks (registers behind a unit gate, free registers, SRAM
capture registers), other registers, other clock cells, SRAMs, and the
rest as logic (fill, taps and diodes apart). The unit is the first part
of an instance's name (u_fft, u_cross_power, ...); tree cells count under
'clock tree', and the buffers that layout adds on data nets under
'layout buffers'. The script stops if a table is empty, a line can't be
read, or the totals differ from the report's figures by more than
0.1 mW.
"""

import json
import sys
from collections import defaultdict

SEQUENTIAL = ("__sdf", "__df", "__edf", "__sedf", "__dl")
PHYSICAL = ("__fill", "__tap", "__decap", "__diode")
LAYOUT_BUFFERS = ("rebuffer", "load_slew", "hold", "split", "wire", "input", "output")
CLOCK_CELLS = ("__clkbuf_", "__clkinv_", "__clkdlybuf", "__sdlclkp_")

TREE_KINDS = {
    "buffer": "tree buffers",
    "gated_buffer": "tree buffers behind a gate",
    "padding": "tree padding",
    "delay": "tree delay buffers",
    "gate": "clock gates",
    "gated_register": "registers behind a unit gate",
    "free_register": "free registers",
    "capture_register": "SRAM capture registers",
    "macro": "SRAMs",
}

ORDER = [
    "tree buffers", "tree buffers behind a gate", "tree padding", "tree delay buffers",
    "clock gates", "other clock cells", "registers behind a unit gate", "free registers",
    "SRAM capture registers", "other registers", "logic", "fill, taps and diodes", "SRAMs",
]


def fail(message):
    sys.exit(f"power_table: {message}")


def unit_of(instance):
    head = instance.split(".")[0]
    if head.startswith("u_"):
        return head
    if head.startswith(("clkbuf_", "clone_", "leaf_clock_delay", "sram_clock_delay")) or "_clock_gate_" in head:
        return "clock tree"
    if head.startswith(LAYOUT_BUFFERS):
        return "layout buffers"
    return "top"


def main(argv):
    if len(argv) < 5:
        sys.exit(__doc__)
    instances, tree_cells, report_file, out_file = argv[1:5]
    title = argv[5] if len(argv) > 5 else "Workload power"

    kinds = {}
    with open(tree_cells) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "kind"]:
            fail(f"{tree_cells}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or fields[1] not in TREE_KINDS:
                fail(f"{tree_cells}:{number}: can't read {line!r}")
            kinds[fields[0].replace("\\", "")] = TREE_KINDS[fields[1]]
    if not kinds:
        fail(f"{tree_cells}: no tree cells")

    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    total = 0.0
    macro = 0.0
    with open(instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{instances}: unexpected header {header}")
        count = 0
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{instances}:{number}: can't read {line!r}")
            name, cell = fields[0].replace("\\", ""), fields[1]
            try:
                internal, switching, leakage, power = (float(x) * 1e3 for x in fields[2:])
            except ValueError:
                fail(f"{instances}:{number}: can't read {line!r}")
            count += 1
            if name in kinds:
                kind = kinds[name]
            elif "sram" in cell:
                kind = "SRAMs"
            elif any(tag in cell for tag in SEQUENTIAL):
                kind = "other registers"
            elif any(tag in cell for tag in CLOCK_CELLS):
                kind = "other clock cells"
            elif any(tag in cell for tag in PHYSICAL):
                kind = "fill, taps and diodes"
            else:
                kind = "logic"
            row = by_kind[kind]
            row[0] += 1
            row[1] += internal
            row[2] += switching
            row[3] += leakage
            unit = unit_of(name)
            group = "SRAMs" if kind == "SRAMs" else (
                "clock" if kind.startswith(("tree", "clock", "other clock")) else (
                    "registers" if "register" in kind else "logic"))
            by_unit[unit][group] += power
            total += power
            if kind == "SRAMs":
                macro += power
        if count == 0:
            fail(f"{instances}: no instances")

    figures = json.load(open(report_file)).get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{report_file}: no figure {key}")
    macro_mw = figures["macro_power_mw"]
    macro_extra = macro_mw - macro
    if abs(total + macro_extra - figures["power_mw"]) > 0.1:
        fail(f"total {total + macro_extra:.3f} mW against power_mw {figures['power_mw']:.3f}")

    lines = [title, "=" * len(title), ""]
    cell_mw = figures["power_mw"] - macro_mw
    lines.append(f"Sign-off figures: power {figures['power_mw']:.2f} mW, of which SRAMs "
                 f"{macro_mw:.2f} mW (Liberty {macro:.2f} mW and the estimate of "
                 f"{macro_extra:.2f} mW); standard cells {cell_mw:.2f} mW.")
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{report_file}: no figure {key}")
    lines.append(f"By group: clock {figures['clock_power_mw']:.2f}, sequential "
                 f"{figures['sequential_power_mw']:.2f}, combinational "
                 f"{figures['combinational_power_mw']:.2f} mW; by component: internal "
                 f"{figures['internal_power_mw']:.2f}, switching {figures['switching_power_mw']:.2f}, "
                 f"leakage {figures['leakage_power_mw']:.3f} mW (SRAMs included).")
    lines.append("")

    width = 34
    rule = f"{'=' * width}  {'=' * 9}  {'=' * 9}  {'=' * 9}  {'=' * 9}  {'=' * 9}"
    lines += [rule, f"{'Kind':<{width}}  {'cells':>9}  {'int. mW':>9}  {'sw. mW':>9}  "
                    f"{'leak. mW':>9}  {'total mW':>9}", rule]
    sums = [0, 0.0, 0.0, 0.0]
    for kind in ORDER:
        if kind not in by_kind:
            continue
        cells, internal, switching, leakage = by_kind[kind]
        if kind == "SRAMs":
            continue
        sums = [a + b for a, b in zip(sums, by_kind[kind])]
        lines.append(f"{kind:<{width}}  {cells:>9,}  {internal:>9.3f}  {switching:>9.3f}  "
                     f"{leakage:>9.4f}  {internal + switching + leakage:>9.3f}")
    lines.append(f"{'standard cells':<{width}}  {sums[0]:>9,}  {sums[1]:>9.3f}  {sums[2]:>9.3f}  "
                 f"{sums[3]:>9.4f}  {sums[1] + sums[2] + sums[3]:>9.3f}")
    lines += [rule, ""]

    groups = ["clock", "registers", "logic"]
    rule = f"{'=' * 20}  " + "  ".join("=" * 9 for _ in groups + ["total"])
    lines += [rule, f"{'Unit':<20}  " + "  ".join(f"{g + ' mW':>9}" for g in groups) + f"  {'total mW':>9}", rule]
    for unit in sorted(by_unit, key=lambda u: -sum(v for k, v in by_unit[u].items() if k != "SRAMs")):
        values = [by_unit[unit].get(g, 0.0) for g in groups]
        if sum(values) == 0:
            continue
        lines.append(f"{unit:<20}  " + "  ".join(f"{v:>9.3f}" for v in values) + f"  {sum(values):>9.3f}")
    lines += [rule, ""]

    with open(out_file, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv)
