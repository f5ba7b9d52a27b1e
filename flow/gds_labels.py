"""Copies the pin labels of the streamed GDS onto the metals' text datatype
(25), which the kit's decks read.

    klayout -zz -r flow/gds_labels.py -rd input=IN.gds -rd output=OUT.gds
"""

import pya

METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
          126: "TopMetal1", 134: "TopMetal2"}
TEXT_DATATYPE = 25

layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer not in METALS or info.datatype == TEXT_DATATYPE:
        continue
    texts = [shape.text for shape in top.shapes(index).each() if shape.is_text()]
    if not texts:
        continue
    target = top.shapes(layout.layer(info.layer, TEXT_DATATYPE))
    for text in texts:
        target.insert(text)
        copied += 1
    print(f"{len(texts)} labels on {METALS[info.layer]} {info.layer}/{info.datatype}")
if copied == 0:
    raise SystemExit("no pin labels found in the top cell")

layout.write(output)  # noqa: F821
print(f"{copied} labels copied to the text datatype")
