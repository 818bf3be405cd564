#!/usr/bin/env python3
"""Give the hand-off views another cell name, in place: rename_views.py VIEW_DIR NAME

The GDS top cell, the LEF macro, each Liberty library and its cell, the netlist module, the SPEF design and the
files named after the cell (vireo_d2d.lef becomes NAME.lef) are renamed; instance, net, port and library cell names
are not. rename_views.py --check VIEW_DIR NAME [VIEW] checks a renamed folder without changing it.
"""

import os
import re
import struct
import sys

OLD = "vireo_d2d"
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]


class Failure(Exception):
    pass


def views(cell):
    """Each view and its file under the cell name."""
    table = [("gds", "6_final.gds"), ("lef", f"{cell}.lef")]
    for corner in CORNERS:
        for suffix in (corner, f"{corner}_early"):
            table.append((f"lib_{suffix}", f"{cell}_{suffix}.lib"))
    table += [("netlist", "6_final.v"), ("spef", "6_final.spef")]
    for mode in MODES:
        for corner in CORNERS:
            table.append((f"sdc_{mode}_{corner}", f"{cell}_{mode}_{corner}.sdc"))
    return table


def word(name):
    return re.compile(r"(?<![\w$])" + re.escape(name) + r"(?![\w$])")


def leftover(text, names):
    """Fail where a text view still holds one of the old names as a whole word."""
    for name in names:
        match = word(name).search(text)
        if match:
            number = text.count("\n", 0, match.start()) + 1
            start = text.rfind("\n", 0, match.start()) + 1
            end = text.find("\n", match.start())
            line = text[start:end if end >= 0 else len(text)].strip()
            raise Failure(f"{name} left at line {number}: {line[:80]}")


def once(pattern, text, what):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise Failure(f"{len(found)} {what}, not 1")


def substitute(pattern, replacement, text, what, count=1):
    """Replace the name in every line that pattern finds, and fail unless it finds count of them."""
    text, found = re.subn(pattern, replacement, text, flags=re.M)
    if count is not None and found != count:
        raise Failure(f"{found} {what}, not {count}")
    return text


# GDS
# Structure names are renamed record by record, so that every other byte of the stream stays as it was.
STRNAME, SNAME, LIBNAME, ENDLIB = 0x06, 0x12, 0x02, 0x04


def gds_records(data):
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise Failure(f"stream ends inside a record header at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise Failure(f"record of {length} bytes at byte {position}")
        yield position, length, kind
        position += length
        if kind == ENDLIB:
            return
    raise Failure("no ENDLIB record")


def gds_name(data, position, length):
    return data[position + 4:position + length].rstrip(b"\0").decode("latin-1")


def gds_check(data, new, suffix):
    names = []
    for position, length, kind in gds_records(data):
        if kind in (STRNAME, SNAME, LIBNAME):
            name = gds_name(data, position, length)
            if name == OLD:
                raise Failure(f"{OLD} left in a {'structure' if kind == STRNAME else 'reference or library'} name")
            if kind == STRNAME:
                names.append(name)
    if names.count(new) != 1:
        raise Failure(f"{names.count(new)} structures {new}, not 1")
    return f"structure {new}, {len(names)} structures"


def gds_rename(data, new, suffix):
    record = new.encode("latin-1")
    record += b"\0" * (len(record) % 2)
    size = struct.pack(">H", 4 + len(record))
    parts = []
    last = 0
    renamed = 0
    for position, length, kind in gds_records(data):
        if kind not in (STRNAME, SNAME, LIBNAME):
            continue
        name = gds_name(data, position, length)
        if name == new:
            raise Failure(f"holds a structure {new} already")
        if name == OLD:
            renamed += kind == STRNAME
            parts += [data[last:position], size, data[position + 2:position + 4], record]
            last = position + length
    if renamed != 1:
        raise Failure(f"{renamed} structures {OLD}, not 1")
    parts.append(data[last:])
    return b"".join(parts)


# LEF
def lef_rename(text, new, suffix):
    text = substitute(rf"^(MACRO\s+){OLD}([ \t]*)$", rf"\g<1>{new}\2", text, f"MACRO {OLD}")
    text = substitute(rf"^([ \t]*FOREIGN\s+){OLD}(?=\s)", rf"\g<1>{new}", text, f"FOREIGN {OLD}", None)
    return substitute(rf"^(END\s+){OLD}([ \t]*)$", rf"\g<1>{new}\2", text, f"END {OLD}")


def lef_check(text, new, suffix):
    leftover(text, [OLD])
    once(rf"^MACRO\s+{new}[ \t]*$", text, f"MACRO {new}")
    once(rf"^END\s+{new}[ \t]*$", text, f"END {new}")
    return f"macro {new}"


# Liberty
# The library is named after the cell and the corner, which is how the read-back and the comparison find it.
def lib_rename(text, new, suffix):
    text = substitute(rf'^(library\s*\(\s*"?){OLD}_{suffix}("?\s*\))', rf"\g<1>{new}_{suffix}\2", text,
                      f"library {OLD}_{suffix}")
    text = word(f"{OLD}_{suffix}").sub(f"{new}_{suffix}", text)
    return substitute(rf'^([ \t]*cell\s*\(\s*"?){OLD}("?\s*\))', rf"\g<1>{new}\2", text, f"cell {OLD}")


def lib_check(text, new, suffix):
    leftover(text, [OLD, f"{OLD}_{suffix}"])
    once(rf'^library\s*\(\s*"?{new}_{suffix}"?\s*\)', text, f"library {new}_{suffix}")
    once(rf'^[ \t]*cell\s*\(\s*"?{new}"?\s*\)', text, f"cell {new}")
    return f"library {new}_{suffix}, cell {new}"


# Netlist
def netlist_rename(text, new, suffix):
    if re.search(rf"^[ \t]*module\s+{new}(?![\w$])", text, re.M):
        raise Failure(f"holds a module {new} already")
    return substitute(rf"^([ \t]*module\s+){OLD}(?![\w$])", rf"\g<1>{new}", text, f"module {OLD}")


def netlist_check(text, new, suffix):
    leftover(text, [OLD])
    once(rf"^[ \t]*module\s+{new}(?![\w$])", text, f"module {new}")
    return f"module {new}"


# SPEF
def spef_rename(text, new, suffix):
    return substitute(rf'^(\*DESIGN\s+"){OLD}(")', rf"\g<1>{new}\2", text, f"*DESIGN {OLD}")


def spef_check(text, new, suffix):
    leftover(text, [OLD])
    once(rf'^\*DESIGN\s+"{new}"', text, f"*DESIGN {new}")
    return f"design {new}"


# SDC
# The hand-off constraints name the design only through [current_design], so a file usually needs no change
# beyond its name.
def sdc_rename(text, new, suffix):
    return substitute(rf"^([ \t]*current_design\s+){OLD}(?![\w$])", rf"\g<1>{new}", text, "", None)


def sdc_check(text, new, suffix):
    leftover(text, [OLD])
    named = re.findall(r"^[ \t]*current_design\s+(\S+)", text, re.M)
    if any(name != new for name in named):
        raise Failure(f"current_design {' '.join(named)}")
    return f"current_design {new}" if named else "no design named"


KINDS = {
    "gds": (gds_rename, gds_check),
    "lef": (lef_rename, lef_check),
    "lib": (lib_rename, lib_check),
    "netlist": (netlist_rename, netlist_check),
    "spef": (spef_rename, spef_check),
    "sdc": (sdc_rename, sdc_check),
}


def one_view(view, source, target, new, check_only):
    """One view's content, renamed unless only checked, and the facts of its check"""
    if not os.path.isfile(source):
        raise Failure(f"{os.path.basename(source)} is missing")
    if not check_only and target != source and os.path.lexists(target):
        raise Failure(f"{os.path.basename(target)} exists already")
    kind = view.split("_")[0]
    suffix = view[len("lib_"):] if kind == "lib" else ""
    rename, check = KINDS[kind]
    # Text views as Latin-1, so that every byte other than the names is written back as it was read
    data = open(source, "rb").read()
    if kind != "gds":
        data = data.decode("latin-1")
    if not check_only:
        data = rename(data, new, suffix)
    facts = check(data, new, suffix)
    return data if kind == "gds" else data.encode("latin-1"), facts


def main():
    arguments = sys.argv[1:]
    check_only = bool(arguments) and arguments[0] == "--check"
    if check_only:
        arguments = arguments[1:]
    if len(arguments) not in (2, 3):
        sys.exit(__doc__.splitlines()[0])
    folder, new = arguments[0], arguments[1]
    only = arguments[2] if len(arguments) == 3 else None
    if only and not check_only:
        sys.exit("rename_views: a single view is only checked, never renamed alone")
    if not re.fullmatch(r"[A-Za-z_]\w*", new) or new == OLD:
        sys.exit(f"rename_views: {new!r} is no new cell name")

    table = views(new)
    if only:
        table = [row for row in table if row[0] == only]
        if not table:
            sys.exit(f"rename_views: no view {only}")
    sources = dict(views(new if check_only else OLD))

    # Every view renamed into a part file first, so that a failure leaves the folder as it was
    failed = 0
    done = []
    for view, name in table:
        source = os.path.join(folder, sources[view])
        target = os.path.join(folder, name)
        try:
            data, facts = one_view(view, source, target, new, check_only)
        except (Failure, OSError) as error:
            print(f"RENAME {view} FAIL {name}: {error}")
            failed += 1
            continue
        if not check_only:
            with open(target + ".part", "wb") as out:
                out.write(data)
            done.append((source, target))
        print(f"RENAME {view} ok {name}: {facts}")

    if failed:
        for _, target in done:
            os.remove(target + ".part")
        sys.exit(f"rename_views: {failed} of {len(table)} views failed, {folder} left as it was")
    for source, target in done:
        os.replace(target + ".part", target)
        if source != target:
            os.remove(source)
    verb = "checked as" if check_only else f"renamed from {OLD} to"
    print(f"rename_views: {len(table)} views in {folder} {verb} {new}")


main()
