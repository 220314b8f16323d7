import re
import sys


def fail(message):
    sys.exit(f"splice_def: {message}")


def section(lines, name, required=True):
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if start is None and words[:1] == [name.encode()]:
            start = index
        elif start is not None and words[:2] == [b"END", name.encode()]:
            return start, index
    if required:
        fail(f"no {name} section")
    return None


# Entries of a section by name, each as its first line and the line after
# its last, which ends in a lone semicolon.
def entries(lines, bounds):
    found = {}
    if bounds is None:
        return found
    start, end = bounds
    index = start + 1
    while index < end:
        words = lines[index].split()
        if words[:1] != [b"-"] or len(words) < 2:
            fail(f"line {index + 1} starts no entry: {lines[index]!r}")
        name = words[1].decode()
        first = index
        while lines[index].split()[-1:] != [b";"]:
            index += 1
            if index >= end:
                fail(f"entry {name} has no end")
        index += 1
        if name in found:
            fail(f"{name} is written twice")
        found[name] = (first, index)
    return found


def pins(text):
    return sorted(re.findall(rb"\(\s*(\S+)\s+(\S+)\s*\)", text.split(b"+")[0]))


def via_rules(lines):
    return {
        name: b" ".join(b"".join(lines[first:last]).split())
        for name, (first, last) in entries(lines, section(lines, "VIAS", required=False)).items()
    }


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: splice_def.py IN_DEF ROUTED_DEF NETS_FILE OUT_DEF")
    input_path, routed_path, nets_path, output_path = sys.argv[1:]
    with open(input_path, "rb") as handle:
        input_lines = handle.readlines()
    with open(routed_path, "rb") as handle:
        routed_lines = handle.readlines()
    with open(nets_path) as handle:
        names = sorted({line.strip() for line in handle if line.strip()})
    if not names:
        fail(f"{nets_path} lists no net")

    input_nets = entries(input_lines, section(input_lines, "NETS"))
    routed_nets = entries(routed_lines, section(routed_lines, "NETS"))
    input_vias = via_rules(input_lines)
    routed_vias = via_rules(routed_lines)

    # NETS TO SPLICE
    # A listed net keeps its pins and comes back routed. A via that the
    # routed file defines must be defined alike in the input.
    replacements = {}
    for name in names:
        if name not in input_nets:
            fail(f"{name} is not in {input_path}")
        if name not in routed_nets:
            fail(f"{name} is not in {routed_path}")
        old = b"".join(input_lines[slice(*input_nets[name])])
        new_lines = routed_lines[slice(*routed_nets[name])]
        new = b"".join(new_lines)
        if pins(old) != pins(new):
            fail(f"the pins of {name} differ between {input_path} and {routed_path}")
        if b"+ ROUTED" not in new:
            fail(f"{name} is not routed in {routed_path}")
        for rule in re.findall(rb"\+ NONDEFAULTRULE (\S+)", new):
            if rule not in re.findall(rb"\+ NONDEFAULTRULE (\S+)", old):
                fail(f"{name} takes the rule {rule.decode()}, which it has not in {input_path}")
        for via in set(re.findall(rb"\)\s+([A-Za-z_][\w.\-]*)", new)):
            via = via.decode()
            if via in routed_vias and input_vias.get(via) != routed_vias[via]:
                fail(f"{name} uses the via {via}, which {input_path} does not define alike")
        first, last = input_nets[name]
        replacements[first] = (last, new_lines)

    # SPLICE
    output = []
    index = 0
    while index < len(input_lines):
        if index in replacements:
            index, lines = replacements[index]
            output.extend(lines)
        else:
            output.append(input_lines[index])
            index += 1
    with open(output_path, "wb") as handle:
        handle.writelines(output)
    replaced = sum(last - first for first, (last, _) in replacements.items())
    print(f"splice_def: {len(replacements)} nets spliced into {output_path}, "
          f"{len(input_lines) - replaced} of {len(input_lines)} lines kept")


main()
