"""Regular wiring of DEF nets, as written by OpenDB, read back as events and as shapes"""
import re


class WiringError(Exception):
    pass


def nets_section(def_file):
    """Each net's entry in a DEF's NETS section, by name"""
    text = open(def_file).read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    return {entry.split()[0]: entry for entry in re.split(r"\n\s*- ", section)[1:]}


def wiring(name, entry):
    """A net entry's wiring as events: (path, layer), (point, x, y, ext), (via, name), (rect, dx1, dy1, dx2, dy2);
    an empty list for a net without wiring"""
    routed = entry.find("+ ROUTED")
    if routed < 0:
        if re.search(r"\+ (FIXED|COVER|NOSHIELD)", entry):
            raise WiringError(f"net {name}: wiring other than ROUTED is not handled")
        return []
    tokens = entry[routed + len("+ ROUTED"):].replace("(", " ( ").replace(")", " ) ").split()
    events = []
    i = 0
    expect_layer = True
    last = None
    while i < len(tokens):
        token = tokens[i]
        if token in ("+", ";"):
            break
        if expect_layer:
            events.append(("path", token))
            expect_layer = False
            i += 1
        elif token == "NEW":
            expect_layer = True
            i += 1
        elif token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            if len(values) not in (2, 3):
                raise WiringError(f"net {name}: point {values}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            events.append(("point", x, y, int(values[2]) if len(values) == 3 else None))
            last = (x, y)
            i = close + 1
        elif token == "RECT":
            close = tokens.index(")", i)
            values = [int(v) for v in tokens[i + 2:close]]
            if len(values) != 4:
                raise WiringError(f"net {name}: RECT {values}")
            events.append(("rect", *values))
            i = close + 1
        elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
            raise WiringError(f"net {name}: {token} in the wiring is not handled")
        else:
            events.append(("via", token))
            i += 1
    return events


def shapes(name, events, layer_width, via_layers):
    """The wiring's shapes: ("box", layer, x1, y1, x2, y2) and ("via", via, x, y). A segment is the layer's width
    wide and extends past each end by the point's extension, half the width by default, as in a regular wire.
    layer_width(layer) gives a routing layer's width; via_layers(via) its bottom and top layer names."""
    found = []
    layer = None
    previous = None
    for event in events:
        kind = event[0]
        if kind == "path":
            layer = event[1]
            previous = None
        elif kind == "point":
            _, x, y, ext = event
            width = layer_width(layer)
            if width % 2:
                raise WiringError(f"layer {layer}: odd width")
            half = width // 2
            ext = half if ext is None else ext
            if previous is not None:
                px, py, pext = previous
                if px == x:
                    low, high = sorted([(py, pext), (y, ext)])
                    found.append(("box", layer, x - half, low[0] - low[1], x + half, high[0] + high[1]))
                elif py == y:
                    low, high = sorted([(px, pext), (x, ext)])
                    found.append(("box", layer, low[0] - low[1], y - half, high[0] + high[1], y + half))
                else:
                    raise WiringError(f"net {name}: diagonal segment")
            previous = (x, y, ext)
        elif kind == "via":
            if previous is None:
                raise WiringError(f"net {name}: via {event[1]} without a point")
            x, y = previous[0], previous[1]
            found.append(("via", event[1], x, y))
            bottom, top = via_layers(event[1])
            layer = top if layer == bottom else bottom
            previous = (x, y, layer_width(layer) // 2)
        elif kind == "rect":
            if previous is None:
                raise WiringError(f"net {name}: RECT without a point")
            _, dx1, dy1, dx2, dy2 = event
            x, y = previous[0], previous[1]
            found.append(("box", layer, x + dx1, y + dy1, x + dx2, y + dy2))
    return found
