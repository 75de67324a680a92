#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_defs.py  Small placed DEFs for the spare check
# ------------------------------------------------------------------
"""Write a small placed DEF with two full spare groups that the spare
check must pass, five broken copies of it that it must fail, and
expected.tsv with the finding that each broken copy must give.

    make_defs.py OUT_DIR
"""

import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
SITE = 460
ROW_HEIGHT = 2720
CORE_X = 10120
CORE_Y = 10880
CORE_SITES = 2174
ROWS = 8

# Width in sites of every master used here
SITES = {
    "conb_1": 3, "inv_2": 3, "nand2_2": 5, "nor2_2": 5, "and3_2": 6, "and4_2": 8, "or3_2": 6,
    "or4_2": 7, "mux2_2": 9, "sdfxtp_1": 21, "diode_2": 2, "dfxtp_1": 16, "nand2_1": 3,
}
SPARE_MIX = [("conb_1", 1), ("inv_2", 2), ("nand2_2", 2), ("nor2_2", 2), ("and3_2", 1), ("and4_2", 1),
             ("or3_2", 1), ("or4_2", 1), ("mux2_2", 1), ("sdfxtp_1", 1), ("diode_2", 2)]

# Group origins and registers as (name, master, x um, row)
GROUPS = {"000": (100.0, 2), "001": (500.0, 2)}
REGISTERS = [("u_reg_0", "dfxtp_1", 50.0, 5), ("u_reg_1", "dfxtp_1", 300.0, 6),
             ("u_reg_2", "dfxtp_1", 650.0, 1), ("u_scan_reg", "sdfxtp_1", 700.0, 4)]
FAR_REGISTER = ("u_far_reg", "dfxtp_1", 900.0, 7)

# Each group's conb_1 ties some inputs of its own group.
TIE_NETS = [
    f"    - spare_g{group}_tie_low ( spare_g{group}_conb_1_0 LO ) ( spare_g{group}_inv_2_0 A )"
    f" ( spare_g{group}_nand2_2_0 A ) ( spare_g{group}_nand2_2_0 B ) + USE SIGNAL ;"
    for group in ("000", "001")
]


def site_x(um):
    return CORE_X + round(um * 1000 / SITE) * SITE


def row_y(row):
    return CORE_Y + row * ROW_HEIGHT


def component(name, kind, x, row, status="PLACED"):
    orientation = "N" if row % 2 == 0 else "FS"
    return f"    - {name} {PREFIX}{kind} + {status} ( {x} {row_y(row)} ) {orientation} ;"


def spare_components(status_of):
    lines = []
    for group, (origin, row) in GROUPS.items():
        x = site_x(origin)
        for kind, count in SPARE_MIX:
            for index in range(count):
                name = f"spare_g{group}_{kind}_{index}"
                lines.append(component(name, kind, x, row, status_of.get(name, "FIXED")))
                x += SITES[kind] * SITE
    return lines


def write_def(path, drop=(), status_of=None, registers=REGISTERS, extra_nets=(), tie_nets=None):
    components = [line for line in spare_components(status_of or {}) if line.split()[1] not in drop]
    for name, kind, x, row in registers:
        components.append(component(name, kind, site_x(x), row))
    components.append(component("u_logic", "nand2_1", site_x(320.0), 6))

    clock_pins = " ".join(f"( {name} CLK )" for name, *_ in registers)
    nets = [
        f"    - clk_core ( PIN clk_core ) {clock_pins} + USE CLOCK ;",
        "    - data_0 ( u_reg_0 Q ) ( u_logic A ) + USE SIGNAL ;",
        "    - data_1 ( u_logic Y ) ( u_reg_1 D ) + USE SIGNAL ;",
        *(tie_nets or TIE_NETS),
        *extra_nets,
    ]
    die_x = 2 * CORE_X + CORE_SITES * SITE
    die_y = CORE_Y * 2 + ROWS * ROW_HEIGHT
    rows = [f"ROW ROW_{row} unithd {CORE_X} {row_y(row)} {'N' if row % 2 == 0 else 'FS'} "
            f"DO {CORE_SITES} BY 1 STEP {SITE} 0 ;" for row in range(ROWS)]
    text = "\n".join([
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN spare_test ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {die_x} {die_y} ) ;",
        *rows,
        f"COMPONENTS {len(components)} ;",
        *components,
        "END COMPONENTS",
        "PINS 1 ;",
        "    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;",
        "END PINS",
        f"NETS {len(nets)} ;",
        *nets,
        "END NETS",
        "END DESIGN",
        "",
    ])
    path.write_text(text)


def main():
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)

    write_def(out_dir / "good.def")
    write_def(out_dir / "far_register.def", registers=REGISTERS + [FAR_REGISTER])
    write_def(out_dir / "incomplete_group.def", drop={"spare_g001_mux2_2_0"})
    write_def(out_dir / "connected_output.def",
              extra_nets=["    - eco_fix_0 ( spare_g000_nand2_2_1 Y ) ( u_logic B ) + USE SIGNAL ;"])
    write_def(out_dir / "placed_spare.def", status_of={"spare_g001_or4_2_0": "PLACED"})
    write_def(out_dir / "tie_to_logic.def",
              tie_nets=[TIE_NETS[0], TIE_NETS[1].replace(" + USE", " ( u_logic B ) + USE")])

    expected = [
        ("far_register", "register u_far_reg is"),
        ("incomplete_group", "group g001 is not full"),
        ("connected_output", "spare_g000_nand2_2_1 output Y is connected"),
        ("placed_spare", "spare_g001_or4_2_0 is PLACED, not FIXED"),
        ("tie_to_logic", "spare_g001_conb_1_0 output LO is connected"),
    ]
    (out_dir / "expected.tsv").write_text("".join(f"{case}\t{finding}\n" for case, finding in expected))
    print(f"wrote good.def and {len(expected)} broken DEFs in {out_dir}")


if __name__ == "__main__":
    main()
