#!/usr/bin/env python3
import argparse
import pathlib
import re

GROUPS = ("INVBUF", "AO", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("R", "L", "SL")

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
parser.add_argument("--output", required=True)
args = parser.parse_args()

kit = pathlib.Path(args.kit)
primitive = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.MULTILINE | re.DOTALL)

# Every group file repeats the same UDPs, so they are kept from the first file alone.
primitives = ""
modules = ""
for group in GROUPS:
    (source,) = kit.glob(f"asap7sc7p5t_{group}_RVT_*.v")
    text = source.read_text()
    if not primitives:
        primitives = "".join(primitive.findall(text))
    modules += primitive.sub("", text)
modules += (kit / "empty.v").read_text()

# Only RVT models are shipped. The other threshold flavours have the same function, so each
# gets a renamed copy, physical cells included.
parts = [primitives]
for flavour in FLAVOURS:
    parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", modules))

output = pathlib.Path(args.output)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("\n".join(parts))
