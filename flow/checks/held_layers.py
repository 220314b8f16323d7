import collections
import re
import sys

BOTTOM_LAYER = "Metal3"
REPORTED = 20


def lef_layers(path):
    """Routing and cut layers above BOTTOM_LAYER, and each LEF via's cut layer."""
    layers = []
    via_cuts = {}
    kind = None
    via = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and via is None and len(words) == 2:
                kind = words[1]
            elif words[:1] == ["TYPE"] and kind is not None:
                if words[1] in ("ROUTING", "CUT"):
                    layers.append((kind, words[1]))
                kind = None
            elif words[:1] == ["VIA"] and len(words) >= 2:
                via = words[1]
                via_cuts[via] = set()
            elif words[:1] == ["LAYER"] and via is not None:
                via_cuts[via].add(words[1].rstrip(";"))
            elif words[:2] == ["END", via]:
                via = None
    names = [name for name, _ in layers]
    held = set(names[names.index(BOTTOM_LAYER) + 1:])
    return held, via_cuts


def def_sections(path):
    """The lines of each section of a DEF, by the section's keyword."""
    sections = collections.defaultdict(list)
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None and words[0] in ("VIAS", "COMPONENTS", "FILLS", "SPECIALNETS", "NETS"):
                current = words[0]
            elif current is not None and words[:2] == ["END", current]:
                current = None
            elif current is not None:
                sections[current].append(line)
    return sections


def entries(lines):
    text = []
    for line in lines:
        if line.lstrip().startswith("- ") and text:
            yield " ".join(text).split()
            text = []
        text.append(line.strip())
    if text:
        yield " ".join(text).split()


def via_layers(sections, via_cuts):
    cuts = dict(via_cuts)
    for words in entries(sections["VIAS"]):
        name = words[1]
        found = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                found.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                found.add(words[index + 1])
        cuts[name] = found
    return cuts


def wire_shapes(words, held, cuts):
    """The shapes of a net's wiring that lie on a held layer."""
    shapes = []
    index = 0
    while index < len(words) and words[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
        index += 1
    layer = None
    options = []
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHIELD"):
            if word == "SHIELD":
                index += 1
            layer = words[index + 1]
            index += 2
            options = []
            last = None
            if index < len(words) and re.fullmatch(r"\d+", words[index]):
                options.append(words[index])
                index += 1
            continue
        if word == "+":
            if index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                options += words[index + 1:index + 3]
                index += 3
                continue
            if index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                index += 1
                continue
            break
        if word in ("TAPER", "MASK"):
            options.append(word)
            index += 1 if word == "TAPER" else 2
            continue
        if word in ("TAPERRULE", "STYLE"):
            options += words[index:index + 2]
            index += 2
            continue
        if word == ";":
            break
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" and last else values[0]
            y = last[1] if values[1] == "*" and last else values[1]
            point = (x, y, tuple(values[2:]))
            if last is not None and layer in held:
                shapes.append(("wire", layer, tuple(options), tuple(sorted((last, point)))))
            last = point
            index = close + 1
            continue
        if word in ("RECT", "VIRTUAL"):
            close = words.index(")", index)
            if word == "RECT" and layer in held:
                shapes.append(("rect", layer, last, tuple(words[index + 2:close])))
            if word == "VIRTUAL":
                last = None
            index = close + 1
            continue
        if cuts.get(word, set()) & held:
            shapes.append(("via", word, last))
        index += 1
    return shapes


def nets(sections, key, held, cuts):
    found = {}
    for words in entries(sections[key]):
        found[(key, words[1])] = collections.Counter(wire_shapes(words, held, cuts))
    return found


def fills(sections, held, cuts):
    found = collections.Counter()
    for words in entries(sections["FILLS"]):
        shape = tuple(word for word in words[2:] if word not in ("(", ")", ";"))
        if words[1] == "LAYER" and words[2] in held:
            found[shape] += 1
        elif words[1] == "VIA" and cuts.get(words[2], set()) & held:
            found[shape] += 1
    return found


def components(sections):
    return {words[1]: " ".join(words[2:]) for words in entries(sections["COMPONENTS"])}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: held_layers.py TECH_LEF START_DEF RESULT_DEF")
    held, via_cuts = lef_layers(sys.argv[1])
    start = def_sections(sys.argv[2])
    result = def_sections(sys.argv[3])
    start_cuts = via_layers(start, via_cuts)
    result_cuts = via_layers(result, via_cuts)
    faults = []

    # CELLS
    # A metal-only change keeps every cell, fill cells too, where it was.
    start_cells = components(start)
    result_cells = components(result)
    for name in sorted(set(start_cells) | set(result_cells)):
        if start_cells.get(name) != result_cells.get(name):
            faults.append(f"cell {name}: {start_cells.get(name)} became {result_cells.get(name)}")

    # WIRING AND FILL ON THE HELD LAYERS
    start_wires = {**nets(start, "SPECIALNETS", held, start_cuts), **nets(start, "NETS", held, start_cuts)}
    result_wires = {**nets(result, "SPECIALNETS", held, result_cuts), **nets(result, "NETS", held, result_cuts)}
    wired = 0
    for key in sorted(set(start_wires) | set(result_wires)):
        before = start_wires.get(key, collections.Counter())
        after = result_wires.get(key, collections.Counter())
        if before:
            wired += 1
        for shape in sorted((before - after).elements()):
            faults.append(f"net {key[1]}: lost {shape}")
        for shape in sorted((after - before).elements()):
            faults.append(f"net {key[1]}: gained {shape}")
    start_fill = fills(start, held, start_cuts)
    result_fill = fills(result, held, result_cuts)
    for shape in sorted((start_fill - result_fill).elements()):
        faults.append(f"fill: lost {shape}")
    for shape in sorted((result_fill - start_fill).elements()):
        faults.append(f"fill: gained {shape}")

    layers = " ".join(sorted(held))
    print(f"held layers {layers}: {wired} nets with wiring there, "
          f"{sum(start_fill.values())} fill shapes, {len(start_cells)} cells compared")
    for fault in faults[:REPORTED]:
        print(f"FAIL: {fault}")
    if faults:
        print(f"FAIL: {len(faults)} differences from {sys.argv[2]}")
        sys.exit(1)
    print("held layers unchanged")


main()
