#!/usr/bin/env python3
# ============================================================================
#  cell_models.py   Run-time cell models for every threshold voltage
# ============================================================================

import argparse
import glob
import os
import re
import sys

THRESHOLDS = ("L", "R", "SL")

# Cells without logic, which the kit's models leave out
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_R$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", help="folder of the kit's RVT cell models")
    parser.add_argument("lef", help="RVT cell LEF, for the cells without logic")
    parser.add_argument("output")
    args = parser.parse_args()

    files = sorted(glob.glob(os.path.join(args.model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        sys.exit(f"cell_models: no RVT cell models in {args.model_dir}")

    # The kit models RVT only. LVT and SLVT cells have the same function, so
    # each module is repeated under their names, and the UDPs are kept once.
    count = 0
    with open(args.output, "w") as output:
        for path in files:
            with open(path) as stream:
                text = stream.read()
            output.write(f"// {path}\n{text}\n")
            modules = re.findall(r"^module\b.*?^endmodule\b", text, re.S | re.M)
            count += len(modules)
            for threshold in THRESHOLDS:
                if threshold == "R":
                    continue
                for module in modules:
                    renamed = re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{threshold}", module)
                    output.write(f"`celldefine\n{renamed}\n`endcelldefine\n")

        with open(args.lef) as stream:
            physical = [name for name in re.findall(r"^MACRO\s+(\S+)", stream.read(), re.M)
                        if PHYSICAL_CELLS.match(name)]
        if not physical:
            sys.exit(f"cell_models: no tap or filler cells in {args.lef}")
        for name in physical:
            for threshold in THRESHOLDS:
                output.write(f"module {name[:-1]}{threshold};\nendmodule\n")

    if count < 100:
        sys.exit(f"cell_models: only {count} modules read")
    print(f"cell_models: {count} cells in {len(THRESHOLDS)} threshold voltages, "
          f"{len(physical)} cells without logic")


if __name__ == "__main__":
    main()
