import re

import klayout.db as db


SUPPLIES = ("POWER", "GROUND")


class ViewError(Exception):
    pass


class Abstract:
    def __init__(self, name, origin, size, pins, obstructions, text):
        self.name = name
        self.origin = origin
        self.size = size
        self.pins = pins
        self.obstructions = obstructions
        self.text = text


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    macro = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        raise ViewError(f"{path}: no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: no SIZE in {name}")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        pins[pin.group(1)] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).upper() if use else "SIGNAL",
            "rects": layer_rects(pin.group(2)),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return Abstract(name, tuple(float(value) for value in origin.groups()) if origin else (0.0, 0.0),
                    (float(size.group(1)), float(size.group(2))), pins,
                    layer_rects(obstruction.group(1)) if obstruction else [], text)


def layer_rects(text):
    rects = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if "LAYER" in words:
            layer = words[words.index("LAYER") + 1]
        elif words[0] == "RECT":
            values = [float(word) for word in words[1:] if word != "MASK"][-4:]
            rects.append((layer, tuple(values)))
        elif words[0] == "POLYGON":
            raise ViewError(f"polygon on {layer}, only rectangles are read")
    return rects


def read_layer_map(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    entries = dict(re.findall(r"'(\w+(?:\.\w+)?)\s*:\s*(\d+/\d+)'", text))
    metals = {}
    for name, numbers in entries.items():
        if re.fullmatch(r"M\d+", name):
            layer, datatype = (int(value) for value in numbers.split("/"))
            pin = entries.get(f"{name}.PIN")
            label = entries.get(f"{name}.LABEL")
            if pin is None or label is None:
                continue
            metals[name] = {
                "drawing": (layer, datatype),
                "pin": tuple(int(value) for value in pin.split("/")),
                "label": tuple(int(value) for value in label.split("/")),
            }
    if not metals:
        raise ViewError(f"{path}: no metal layers with pin and label datatypes")
    return metals


class Stream:
    def __init__(self, path, cell_name, metals):
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise ViewError(f"{path}: {error}")
        self.cell = self.layout.cell(cell_name)
        if self.cell is None:
            raise ViewError(f"{path}: no cell {cell_name}")
        self.dbu = self.layout.dbu
        self.metals = metals

    def layer(self, metal, kind):
        number, datatype = self.metals[metal][kind]
        return self.layout.find_layer(number, datatype)

    # pin shapes of the cell itself, as {metal: [box]}, and labels {metal: [(text, point)]}
    def pins(self):
        shapes = {}
        labels = {}
        for metal in self.metals:
            pin_layer = self.layer(metal, "pin")
            label_layer = self.layer(metal, "label")
            for shape in self.cell.shapes(pin_layer).each() if pin_layer is not None else []:
                if shape.is_text():
                    continue
                polygon = shape.polygon
                if not polygon.is_box():
                    raise ViewError(f"pin shape on {metal} is not a rectangle: {polygon}")
                shapes.setdefault(metal, []).append(polygon.bbox())
            for shape in self.cell.shapes(label_layer).each() if label_layer is not None else []:
                if shape.is_text():
                    text = shape.text
                    labels.setdefault(metal, []).append((text.string, db.Point(text.x, text.y)))
        return shapes, labels

    def drawn(self, metal):
        layer = self.layer(metal, "drawing")
        if layer is None:
            return db.Region()
        return db.Region(self.cell.begin_shapes_rec(layer))

    def box(self, rect):
        return db.Box(*(round(value / self.dbu) for value in rect))


def outline(abstract, stream):
    x, y = abstract.origin
    width, height = abstract.size
    return stream.box((-x, -y, width - x, height - y))


def on_outline(box, die):
    return box.left <= die.left or box.bottom <= die.bottom or box.right >= die.right or box.top >= die.top


# signal pin shapes that touch no edge of the outline, as (pin, box)
def interior(abstract, stream):
    die = outline(abstract, stream)
    return [(name, stream.box(rect)) for name, pin in sorted(abstract.pins.items()) if pin["use"] not in SUPPLIES
            for layer, rect in pin["rects"] if not on_outline(stream.box(rect), die)]
