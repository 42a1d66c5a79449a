#!/usr/bin/env python3
"""A small placed layout with a given number of hold cells, as a netlist and a DEF, for the hold cell check."""
import argparse
import os

DBU = 1000
ROW_HEIGHT_UM = 3.78
SITE_UM = 0.48
CORE_UM = 2000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--hold-cells", type=int, required=True)
    options = parser.parse_args()
    os.makedirs(options.folder, exist_ok=True)

    # A ring of flops, each one's D behind a chain of about three hold cells from the last one's Q
    flops = max(1, options.hold_cells // 3)
    chains = [options.hold_cells // flops + (index < options.hold_cells % flops) for index in range(flops)]
    instances = []
    places = []
    hold = 0
    for index in range(flops):
        name = f"u_ring.q_reg[{index}]"
        instances.append(f" sg13g2_dfrbpq_1 \\{name}  (.CLK(clk),\n    .RESET_B(rst_n),\n    .D(d{index}),\n    .Q(q{index}));")
        places.append((name, "sg13g2_dfrbpq_1", 900.0 + 8.0 * (index % 40), 100.0 + 4 * ROW_HEIGHT_UM * (index // 40)))
        net = f"q{index}"
        for step in range(chains[index]):
            output = f"d{(index + 1) % flops}" if step == chains[index] - 1 else f"net{hold}"
            instances.append(f" sg13g2_dlygate4sd3_1 hold{hold} (.A({net}),\n    .X({output}));")
            x, y = places[-1][2:]
            places.append((f"hold{hold}", "sg13g2_dlygate4sd3_1", x, y + ROW_HEIGHT_UM))
            net = output
            hold += 1
    nets = sorted({f"q{index}" for index in range(flops)} | {f"d{index}" for index in range(flops)}
                  | {f"net{index}" for index in range(hold)})
    with open(os.path.join(options.folder, "hold_cells_over.v"), "w") as stream:
        stream.write("module hold_cells_over (clk,\n    rst_n);\n input clk;\n input rst_n;\n\n")
        stream.write("".join(f" wire {net};\n" for net in nets))
        stream.write("\n" + "\n".join(instances) + "\nendmodule\n")

    # One data SRAM on the west half and one status SRAM on the east half, so that the regions exist
    places += [("u_west_sram", "RM_IHPSG13_2P_512x32_c2_bm_bist", 20.0, 800.0),
               ("u_east_sram", "RM_IHPSG13_2P_256x16_c2_bm_bist", 1500.0, 800.0)]
    rows = int(CORE_UM / ROW_HEIGHT_UM)
    with open(os.path.join(options.folder, "hold_cells_over.def"), "w") as stream:
        stream.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN hold_cells_over ;\n')
        stream.write(f"UNITS DISTANCE MICRONS {DBU} ;\nDIEAREA ( 0 0 ) ( {int(CORE_UM * DBU)} {int(CORE_UM * DBU)} ) ;\n")
        for row in range(rows):
            stream.write(f"ROW ROW_{row} CoreSite 0 {round(row * ROW_HEIGHT_UM * DBU)} {'N' if row % 2 == 0 else 'FS'} "
                         f"DO {int(CORE_UM / SITE_UM)} BY 1 STEP {int(SITE_UM * DBU)} 0 ;\n")
        stream.write(f"COMPONENTS {len(places)} ;\n")
        for name, master, x, y in places:
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            stream.write(f"    - {escaped} {master} + PLACED ( {round(x * DBU)} {round(y * DBU)} ) N ;\n")
        stream.write("END COMPONENTS\nEND DESIGN\n")
    print(f"hold_cells_over: {flops} flops and {hold} hold cells in {options.folder}")


if __name__ == "__main__":
    main()
