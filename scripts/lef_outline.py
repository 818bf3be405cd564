"""Give the block's abstract its L-shaped outline: obstructions clipped to the L and an OVERLAP shape.

Usage: lef_outline.py LEF "DIE_AREA" "NOTCH_AREA"   (boxes in um, as in the flow configuration)
"""

import re
import sys


def clip(rect, notch):
    """Parts of rect outside the notch, as rectangles."""
    x0, y0, x1, y1 = rect
    nx0, ny0, nx1, ny1 = notch
    if x1 <= nx0 or x0 >= nx1 or y1 <= ny0 or y0 >= ny1:
        return [rect]
    parts = []
    if y0 < ny0:
        parts.append((x0, y0, x1, ny0))
    if y1 > ny1:
        parts.append((x0, ny1, x1, y1))
    if x0 < nx0:
        parts.append((x0, max(y0, ny0), nx0, min(y1, ny1)))
    if x1 > nx1:
        parts.append((nx1, max(y0, ny0), x1, min(y1, ny1)))
    return parts


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    path = sys.argv[1]
    die = [float(v) for v in sys.argv[2].split()]
    notch = [float(v) for v in sys.argv[3].split()]
    text = open(path).read()

    # The notch must be a corner of the die.
    west = notch[0] == die[0] and notch[2] < die[2]
    east = notch[2] == die[2] and notch[0] > die[0]
    south = notch[1] == die[1] and notch[3] < die[3]
    north = notch[3] == die[3] and notch[1] > die[1]
    if west == east or south == north:
        sys.exit(f"notch {notch} is not a corner of the die {die}")

    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no OBS section")

    # Obstructions, clipped
    lines = []
    count = 0
    for line in match.group(1).splitlines():
        rect = re.fullmatch(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if rect:
            for part in clip(tuple(float(v) for v in rect.groups()), notch):
                lines.append("     RECT  " + " ".join(number(v) for v in part) + " ;")
                count += 1
        elif re.fullmatch(r"\s*LAYER\s+\S+\s*;", line):
            lines.append(line)
        else:
            sys.exit(f"{path}: unexpected OBS line: {line}")

    # Outline
    # OVERLAP goes last: a reader whose technology LEF lacks that layer drops every OBS shape that follows it.
    # The die's corners counterclockwise from the lower left, the notched one replaced by the notch's three
    x0, y0, x1, y1 = die
    inner = (notch[2] if west else notch[0], notch[1] if north else notch[3])
    outline = []
    corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    for index, (x, y) in enumerate(corners):
        if (x == x0) != west or (y == y1) != north:
            outline += [x, y]
            continue
        before = corners[index - 1]
        after = corners[(index + 1) % 4]
        outline += [inner[0], y] if before[1] == y else [x, inner[1]]
        outline += inner
        outline += [inner[0], y] if after[1] == y else [x, inner[1]]
    lines.append("    LAYER OVERLAP ;")
    lines.append("     POLYGON  " + " ".join(number(v) for v in outline) + " ;")

    obs = "  OBS\n" + "\n".join(lines) + "\n  END\n"
    text = text[:match.start()] + obs + text[match.end():]
    corner = ("upper " if north else "lower ") + ("left" if west else "right")
    text = re.sub(r"^(MACRO \S+\n)",
                  r"# The block is L-shaped: its outline is the OBS shape on the OVERLAP layer, which the\n"
                  rf"# technology LEF must define, and the notch at the {corner} is free for the top.\n\1",
                  text, count=1, flags=re.M)
    open(path, "w").write(text)
    print(f"{path}: {count} obstruction rectangles clipped to the L, OVERLAP outline added")


main()
