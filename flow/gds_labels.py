"""Puts the pin labels of the streamed GDS on the metals' text datatype (25),
which the kit's decks read, copying any that the stream put elsewhere.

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
labels = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer not in METALS:
        continue
    if info.datatype == TEXT_DATATYPE:
        labels += sum(1 for shape in top.shapes(index).each() if shape.is_text())
        continue
    texts = [shape.text for shape in top.shapes(index).each() if shape.is_text()]
    if not texts:
        continue
    target = top.shapes(layout.layer(info.layer, TEXT_DATATYPE))
    for text in texts:
        target.insert(text)
        copied += 1
        labels += 1
    print(f"{len(texts)} labels on {METALS[info.layer]} {info.layer}/{info.datatype}")
if labels == 0:
    raise RuntimeError("no pin labels found in the top cell")

layout.write(output)  # noqa: F821
print(f"{labels} labels on the text datatype, {copied} of them copied there")
