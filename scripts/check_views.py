import pya

# layer numbers of the pin shapes and their labels, by layer name
pin_layers = {}
label_layers = {}
with open(layer_map) as file:
    for line in file:
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purposes, number, datatype = words
        if name == "NAME" and purposes.endswith("/PIN"):
            label_layers[(int(number), int(datatype))] = purposes.split("/")[0]
        elif "LEFPIN" in purposes.split(",") and "NET" not in purposes.split(","):
            pin_layers[name] = (int(number), int(datatype))
if not label_layers or not pin_layers:
    raise RuntimeError(f"no pin or label layers in {layer_map}")

layout = pya.Layout()
layout.read(gds)
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError(f"expected one top cell, found {[cell.name for cell in top]}")
top = top[0]
scale = layout.dbu

# facts for the views check: the outline, then every label of the top cell with the pin shape under it
with open(facts, "w") as out:
    box = top.dbbox()
    out.write(f"bbox\t{box.left:.4f}\t{box.bottom:.4f}\t{box.right:.4f}\t{box.top:.4f}\n")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = label_layers.get((info.layer, info.datatype))
        if layer is None:
            continue
        shapes = layout.layer(*pin_layers[layer])
        for label in top.shapes(index).each():
            if not label.is_text():
                continue
            point = label.text.trans.disp
            under = [shape.box for shape in top.shapes(shapes).each() if shape.is_box() and shape.box.contains(point)]
            pin = "\t".join(f"{value * scale:.4f}" for value in (under[0].left, under[0].bottom, under[0].right, under[0].top)) \
                if under else "none"
            out.write(f"label\t{label.text.string}\t{layer}\t{point.x * scale:.4f}\t{point.y * scale:.4f}\t{pin}\n")
print(f"check_views: facts of {top.name} written to {facts}")
