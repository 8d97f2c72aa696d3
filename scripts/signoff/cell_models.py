#!/usr/bin/env python3
# =============================================================================
# cell_models.py   Simulation models of every flavour of the kit
# =============================================================================

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
MODEL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
OUTPUT_DELAY = "#(0.01)"


def main():
    parser = argparse.ArgumentParser(description="Flavoured copies of the kit's cell models")
    parser.add_argument("--models", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.models)
    sources = []
    for group in MODEL_FILES:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            sys.exit(f"cell_models: expected one {group} model in {folder}, found {len(found)}")
        sources.append(found[0])

    # The kit ships RVT models only. The other flavours share their function,
    # so each module is copied under the flavour's suffix. The primitives are
    # guarded by ifdef and are defined once.
    text = []
    for flavour in FLAVOURS:
        for source in sources:
            body = source.read_text()
            if "SEQ" in source.name:
                # Flip-flop and latch outputs get 10 ps. The models have no
                # delay, and a clock tree of zero-delay buffers would
                # otherwise let a flop see its neighbour's new value on the
                # same edge.
                body, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                                      rf"\1buf {OUTPUT_DELAY} (\2, \3);", body, flags=re.M)
                if count == 0:
                    sys.exit(f"cell_models: no register output found in {source}")
            if flavour != "R":
                body = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body)
            text.append(f"// {source.name}, flavour {flavour}\n")
            text.append(body)

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    temporary = out.with_suffix(".tmp")
    temporary.write_text("".join(text))
    temporary.replace(out)
    modules = sum(1 for line in "".join(text).splitlines() if line.startswith("module "))
    print(f"cell_models: {modules} modules in {out}")


if __name__ == "__main__":
    main()
