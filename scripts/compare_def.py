#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys
from collections import Counter
from fractions import Fraction

# Masters of the blocks whose placement the final revision must keep, by level
LEVELS = {
    "rc_bank": ["fakeram*"],
    "rc_top": ["fakeram*", "rc_bank"],
}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SHAPES = {"LAYER", "POLYGON", "VIA"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')


class Unparsed(Exception):
    pass


# READING
def tokens(line):
    words = TOKEN.findall(line)
    for index, word in enumerate(words):
        if word.startswith("#"):
            return words[:index]
    return words


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def point(words, index):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise Unparsed(f"expected a point at '{' '.join(words[index:index + 4])}'")
    try:
        return (int(words[index + 1]), int(words[index + 2])), index + 4
    except ValueError:
        raise Unparsed(f"coordinates '{words[index + 1]} {words[index + 2]}' are not integers")


def placement(words, index):
    status = words[index]
    if status == "UNPLACED":
        return (status, None, None), index + 1
    where, index = point(words, index + 1)
    if index >= len(words) or words[index] not in ORIENTATIONS:
        raise Unparsed(f"no orientation after {status} ( {where[0]} {where[1]} )")
    return (status, where, words[index]), index + 1


# A DEF's statements of interest: header lines, and the entries of PINS and COMPONENTS with
# the line each begins on. Other sections are skipped line by line, because a routed DEF
# holds millions of wire tokens that the comparison never needs.
def read_def(path):
    design = {"path": path, "sections": {}, "ended": False}
    section = None
    statement = []
    start = 0
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            first = line.split(None, 1)[0] if line.strip() else ""
            if section in ("PINS", "COMPONENTS"):
                words = tokens(line)
                if words[:2] == ["END", section]:
                    if statement:
                        raise Unparsed(f"line {start}: {section} entry has no closing ';'")
                    section = None
                    continue
                for word in words:
                    if not statement:
                        start = number
                    if word == ";":
                        design["sections"][section]["entries"].append((start, statement))
                        statement = []
                    else:
                        statement.append(word)
                continue
            if section is not None:
                if first == "END" and tokens(line)[:2] == ["END", section]:
                    section = None
                continue
            if statement or first in ("DESIGN", "UNITS", "DIEAREA"):
                if not statement:
                    start = number
                words = tokens(line)
                if ";" in words:
                    statement += words[:words.index(";")]
                    header(design, start, statement)
                    statement = []
                else:
                    statement += words
                continue
            if first in ("PINS", "COMPONENTS"):
                words = tokens(line)
                if first in design["sections"]:
                    raise Unparsed(f"line {number}: a second {first} section")
                if len(words) < 3 or not words[1].isdigit() or words[2] != ";":
                    raise Unparsed(f"line {number}: cannot parse '{line.strip()}'")
                design["sections"][first] = {"line": number, "count": int(words[1]), "entries": []}
                section = first
            elif first == "END" and tokens(line)[:2] == ["END", "DESIGN"]:
                design["ended"] = True
            elif first in ("NETS", "SPECIALNETS", "VIAS", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS",
                           "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "SLOTS", "SCANCHAINS",
                           "PINPROPERTIES", "COMPONENTMASKSHIFT"):
                section = first
    if section is not None:
        raise Unparsed(f"the file ends inside {section}")
    return design


def header(design, line, words):
    keyword = words[0]
    if keyword in design:
        raise Unparsed(f"line {line}: a second {keyword} statement")
    if keyword == "DESIGN" and len(words) == 2:
        design["DESIGN"] = words[1]
    elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and len(words) == 4 and words[3].isdigit() \
            and int(words[3]) > 0:
        design["UNITS"] = int(words[3])
    elif keyword == "DIEAREA":
        corners = []
        index = 1
        while index < len(words):
            corner, index = point(words, index)
            corners.append(corner)
        if len(corners) < 2:
            raise Unparsed(f"line {line}: DIEAREA has {len(corners)} point")
        design["DIEAREA"] = tuple(corners)
    else:
        raise Unparsed(f"line {line}: cannot parse '{' '.join(words)} ;'")


# Splits an entry at its '+' options, after the leading '- name ...' words.
def options(words):
    groups = [[]]
    for word in words:
        if word == "+":
            groups.append([])
        else:
            groups[-1].append(word)
    return groups[0], groups[1:]


def shape(group):
    kind = group[0]
    index = 2
    extras = []
    while index < len(group) and group[index] != "(":
        if group[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") and index + 1 < len(group):
            extras += group[index:index + 2]
            index += 2
        else:
            raise Unparsed(f"unknown word '{group[index]}' in {kind} {group[1]}")
    corners = []
    while index < len(group):
        corner, index = point(group, index)
        corners.append(corner)
    if kind == "LAYER":
        if len(corners) != 2:
            raise Unparsed(f"LAYER {group[1]} has {len(corners)} corners")
        (x1, y1), (x2, y2) = corners
        corners = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
    elif kind == "VIA" and len(corners) != 1:
        raise Unparsed(f"VIA {group[1]} has {len(corners)} points")
    return (kind, group[1], tuple(extras), tuple(corners))


# A pin is its direction and its ports, each port its placement and shapes. The pin's net is
# not compared, because synthesis can give the net on an output pin another name.
def parse_pin(words):
    lead, groups = options(words)
    if len(lead) != 2 or lead[0] != "-":
        raise Unparsed(f"pin entry begins '{' '.join(lead)}'")
    pin = {"direction": None, "ports": []}
    port = None
    for group in groups:
        if not group:
            raise Unparsed("an empty '+' option")
        keyword = group[0]
        if keyword == "PORT" or port is None and keyword in SHAPES | PLACEMENTS:
            port = {"placement": ("UNPLACED", None, None), "shapes": []}
            pin["ports"].append(port)
            if keyword == "PORT":
                continue
        if keyword == "DIRECTION" and len(group) == 2:
            pin["direction"] = group[1]
        elif keyword in SHAPES and len(group) >= 2:
            port["shapes"].append(shape(group))
        elif keyword in PLACEMENTS:
            where, index = placement(group, 0)
            if index != len(group):
                raise Unparsed(f"extra words after {keyword}: '{' '.join(group[index:])}'")
            port["placement"] = where
        elif keyword == "DIRECTION" or keyword in SHAPES:
            raise Unparsed(f"cannot parse '+ {' '.join(group)}'")
    return lead[1], pin


def parse_component(words):
    lead, groups = options(words)
    if len(lead) != 3 or lead[0] != "-":
        raise Unparsed(f"component entry begins '{' '.join(lead)}'")
    where = ("UNPLACED", None, None)
    for group in groups:
        if group and (group[0] in PLACEMENTS or group[0] == "UNPLACED"):
            where, index = placement(group, 0)
            if index != len(group):
                raise Unparsed(f"extra words after {group[0]}: '{' '.join(group[index:])}'")
    return lead[1], {"master": lead[2], "placement": where}


def load(path, label, masters):
    def problem(detail):
        stop(f"{label} DEF {detail}, in {path}")

    try:
        design = read_def(path)
    except FileNotFoundError:
        stop(f"{label} DEF {path} is missing")
    except (OSError, EOFError, UnicodeError) as error:
        stop(f"{label} DEF {path} cannot be read: {error}")
    except Unparsed as error:
        problem(error)
    for keyword in ("DESIGN", "UNITS", "DIEAREA"):
        if keyword not in design:
            problem(f"has no {keyword} statement")
    for section in ("PINS", "COMPONENTS"):
        if section not in design["sections"]:
            problem(f"has no {section} section")
    if not design["ended"]:
        problem("has no END DESIGN, so it may be cut short")

    pins = {}
    for line, words in design["sections"]["PINS"]["entries"]:
        name = words[1] if len(words) > 1 else "?"
        try:
            name, pin = parse_pin(words)
        except Unparsed as error:
            problem(f"line {line}: pin {name}: {error}")
        if name in pins:
            problem(f"line {line}: pin {name} appears twice")
        pins[name] = pin

    # Every component is read for its name and master, but the placement only of a macro.
    macros = {}
    others = {}
    for line, words in design["sections"]["COMPONENTS"]["entries"]:
        if len(words) < 3 or words[0] != "-":
            problem(f"line {line}: component entry begins '{' '.join(words[:3])}'")
        name, master = words[1], words[2]
        if name in macros or name in others:
            problem(f"line {line}: component {name} appears twice")
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in masters):
            try:
                macros[name] = parse_component(words)[1]
            except Unparsed as error:
                problem(f"line {line}: macro {name}: {error}")
        else:
            others[name] = (line, words)
    design["pins"] = pins
    design["macros"] = macros
    design["others"] = others
    return design


# REPORTING
failures = 0


def fail(message):
    global failures
    print(f"FAIL {message}")
    failures += 1


def stop(message):
    print(f"FAIL {message}")
    print("compare_def: FAIL, the comparison did not finish")
    sys.exit(1)


def number(value):
    text = f"{float(value):.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def at(corner, units):
    return f"({number(Fraction(corner[0], units))}, {number(Fraction(corner[1], units))})"


def microns(corners, units):
    return tuple((Fraction(x, units), Fraction(y, units)) for x, y in corners)


def outline(corners, units):
    return " ".join(at(corner, units) for corner in corners) + " um"


def geometry(shapes, units, with_layer=True):
    return sorted((kind, layer if with_layer else "", extras, microns(corners, units))
                  for kind, layer, extras, corners in shapes)


# Shapes that one port holds and the other lacks, at most a few of them
def describe(shapes, units, others, other_units):
    remaining = Counter(geometry(others, other_units))
    unmatched = []
    for kind, layer, extras, corners in geometry(shapes, units):
        key = (kind, layer, extras, corners)
        if remaining[key]:
            remaining[key] -= 1
        else:
            unmatched.append(f"{layer} " + " ".join(f"({number(x)}, {number(y)})" for x, y in corners) + " um")
    more = f" and {len(unmatched) - 3} more" if len(unmatched) > 3 else ""
    return ", ".join(unmatched[:3]) + more


def compare_placement(name, base, final, base_units, final_units):
    base_status, base_where, base_orient = base
    final_status, final_where, final_orient = final
    if base_status != final_status:
        fail(f"{name} is {base_status} in base, {final_status} in final")
    if base_where is not None and final_where is not None and \
            microns([base_where], base_units) != microns([final_where], final_units):
        fail(f"{name} moved from {at(base_where, base_units)} to {at(final_where, final_units)} um")
    if base_orient != final_orient and base_orient and final_orient:
        fail(f"{name} orientation {base_orient} in base, {final_orient} in final")


def compare_port(name, base, final, base_units, final_units):
    compare_placement(name, base["placement"], final["placement"], base_units, final_units)
    base_layers = sorted({layer for kind, layer, extras, corners in base["shapes"]})
    final_layers = sorted({layer for kind, layer, extras, corners in final["shapes"]})
    if base_layers != final_layers:
        fail(f"{name} layer {' '.join(base_layers) or 'none'} in base, {' '.join(final_layers) or 'none'} in final")
    if geometry(base["shapes"], base_units, False) != geometry(final["shapes"], final_units, False):
        fail(f"{name} shape {describe(base['shapes'], base_units, final['shapes'], final_units) or 'none'} in base, "
             f"{describe(final['shapes'], final_units, base['shapes'], base_units) or 'none'} in final")


def port_key(port, units):
    status, where, orient = port["placement"]
    return (status, microns([where], units) if where else None, orient, geometry(port["shapes"], units))


def compare_pin(name, base, final, base_units, final_units):
    if base["direction"] != final["direction"]:
        fail(f"pin {name} direction {base['direction']} in base, {final['direction']} in final")
    base_ports, final_ports = base["ports"], final["ports"]
    if sorted(port_key(port, base_units) for port in base_ports) == \
            sorted(port_key(port, final_units) for port in final_ports):
        return
    if len(base_ports) != len(final_ports):
        fail(f"pin {name} has {len(base_ports)} ports in base, {len(final_ports)} in final")
        return

    # Ports in another order are the same pin, so they are paired in file order only to
    # name what changed.
    before = failures
    for index, (base_port, final_port) in enumerate(zip(base_ports, final_ports)):
        label = f"pin {name}" if len(base_ports) == 1 else f"pin {name} port {index + 1}"
        compare_port(label, base_port, final_port, base_units, final_units)
    if failures == before:
        fail(f"pin {name} ports differ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("base")
    parser.add_argument("final")
    arguments = parser.parse_args()
    masters = LEVELS[arguments.level]

    print(f"compare_def {arguments.level}: base {arguments.base}, final {arguments.final}")
    base = load(arguments.base, "base", masters)
    final = load(arguments.final, "final", masters)
    base_units, final_units = base["UNITS"], final["UNITS"]

    # DESIGN AND OUTLINE
    for label, design in (("base", base), ("final", final)):
        if design["DESIGN"] != arguments.level:
            fail(f"{label} DEF holds design {design['DESIGN']}, not {arguments.level}")
        for section in ("PINS", "COMPONENTS"):
            declared = design["sections"][section]
            if declared["count"] != len(declared["entries"]):
                fail(f"{label} DEF {section} at line {declared['line']} declares {declared['count']}, "
                     f"holds {len(declared['entries'])}")
    if base_units != final_units:
        print(f"units: {base_units} per um in base, {final_units} in final, compared in um")
    if microns(base["DIEAREA"], base_units) != microns(final["DIEAREA"], final_units):
        fail(f"die area {outline(base['DIEAREA'], base_units)} in base, "
             f"{outline(final['DIEAREA'], final_units)} in final")
    else:
        print(f"ok   die area {outline(base['DIEAREA'], base_units)}")

    # PINS
    before = failures
    for name in sorted(set(base["pins"]) | set(final["pins"])):
        if name not in final["pins"]:
            fail(f"pin {name} is missing from final")
        elif name not in base["pins"]:
            fail(f"pin {name} is only in final")
        else:
            compare_pin(name, base["pins"][name], final["pins"][name], base_units, final_units)
    if not base["pins"]:
        fail("base has no pins")
    elif failures == before:
        print(f"ok   {len(base['pins'])} pins identical")

    # MACROS
    # A macro of either file is looked up among all components of the other, so that a
    # macro turned into another master is reported as such.
    before = failures
    for pattern in masters:
        if not any(fnmatch.fnmatchcase(macro["master"], pattern) for macro in base["macros"].values()):
            fail(f"base has no component of master {pattern}")
    for name in sorted(set(base["macros"]) | set(final["macros"])):
        if name in base["macros"] and name in final["macros"]:
            base_macro, final_macro = base["macros"][name], final["macros"][name]
        elif name in base["macros"] and name in final["others"]:
            base_macro, final_macro = base["macros"][name], {"master": final["others"][name][1][2]}
        elif name in final["macros"] and name in base["others"]:
            base_macro, final_macro = {"master": base["others"][name][1][2]}, final["macros"][name]
        elif name in base["macros"]:
            fail(f"macro {name} is missing from final")
            continue
        else:
            fail(f"macro {name} is only in final")
            continue
        if base_macro["master"] != final_macro["master"]:
            fail(f"macro {name} master {base_macro['master']} in base, {final_macro['master']} in final")
            continue
        compare_placement(f"macro {name}", base_macro["placement"], final_macro["placement"], base_units, final_units)
    if failures == before:
        print(f"ok   {len(base['macros'])} macros identical")

    if failures:
        print(f"compare_def {arguments.level}: FAIL, {failures} difference{'' if failures == 1 else 's'}")
        sys.exit(1)
    print(f"compare_def {arguments.level}: identical")


if __name__ == "__main__":
    main()
