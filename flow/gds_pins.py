import sys

import klayout.db as db

PIN = 16
DRAWING = 20


# The flow writes the block's pins on the pin datatype only, so a wire of
# the chip can stop short of them. Each pin shape of the top cell is drawn
# again on its layer's drawing datatype.
def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN:
            continue
        drawing = layout.layer(info.layer, DRAWING)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(drawing).insert(shapes)
    if copied == 0:
        sys.exit(f"{source}: no pin shapes on datatype {PIN}")
    layout.write(target)
    print(f"{target}: {copied} pin shapes copied from datatype {PIN} to {DRAWING}")


if __name__ == "__main__":
    main()
