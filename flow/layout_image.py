"""Writes a picture of the whole die.

    klayout -zz -r flow/layout_image.py -rd input=CHIP.gds -rd output=CHIP.png
"""

import pya

view = pya.LayoutView()
view.load_layout(input, True)  # noqa: F821
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(output, 1600, 1700)  # noqa: F821
print(f"picture written to {output}")  # noqa: F821
