import re
import sys


def section(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        words = line.split()
        if start is None and words[:1] == [name.encode()]:
            start = index
        elif start is not None and words[:2] == [b"END", name.encode()]:
            end = index
            break
    if start is None or end is None:
        sys.exit(f"splice_branches: no {name} section")
    return start, end


def entries(lines, start, end):
    found = {}
    index = start + 1
    while index < end:
        words = lines[index].split()
        if words[:1] != [b"-"]:
            sys.exit(f"splice_branches: line {index + 1} starts no entry")
        name = words[1].decode()
        first = index
        while lines[index].split()[-1:] != [b";"]:
            index += 1
            if index >= end:
                sys.exit(f"splice_branches: entry {name} has no end")
        index += 1
        found[name] = (first, index)
    return found


def pins(text):
    return sorted(re.findall(rb"\(\s*(\S+)\s+(\S+)\s*\)", text.split(b"+")[0]))


def wiring(text, name):
    """The routing statements of an entry, which must close it."""
    at = text.find(b"+ ROUTED ")
    if at < 0:
        sys.exit(f"splice_branches: {name} is not routed")
    statements = text[at + len(b"+ ROUTED "):].rstrip()
    if not statements.endswith(b";") or b"+" in statements:
        sys.exit(f"splice_branches: the wiring of {name} does not close its entry")
    return statements[:-1].rstrip()


def via_definitions(lines):
    start, end = section(lines, "VIAS")
    return {name: b" ".join(b"".join(lines[first:last]).split())
            for name, (first, last) in entries(lines, start, end).items()}


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: splice_branches.py IN_DEF ROUTED_DEF BRANCHES_FILE OUT_DEF")
    input_path, routed_path, branches_path, output_path = sys.argv[1:]
    with open(input_path, "rb") as handle:
        input_lines = handle.readlines()
    with open(routed_path, "rb") as handle:
        routed_lines = handle.readlines()
    with open(branches_path) as handle:
        branches = [line.split() for line in handle if line.strip()]

    input_nets = entries(input_lines, *section(input_lines, "NETS"))
    routed_nets = entries(routed_lines, *section(routed_lines, "NETS"))
    input_vias = via_definitions(input_lines)
    routed_vias = via_definitions(routed_lines)

    # Each branch's wiring closes its net's entry as further statements. The
    # net keeps its pins and its own wiring, and must hold the branch's pins.
    additions = {}
    for branch, net in branches:
        if branch in input_nets:
            sys.exit(f"splice_branches: branch {branch} is a net of {input_path}")
        if net not in input_nets or branch not in routed_nets:
            sys.exit(f"splice_branches: {net} or its branch {branch} is missing")
        branch_text = b"".join(routed_lines[slice(*routed_nets[branch])])
        first, last = input_nets[net]
        net_text = b"".join(input_lines[first:last])
        missing = set(pins(branch_text)) - set(pins(net_text))
        if missing:
            sys.exit(f"splice_branches: {net} lacks the pins {sorted(missing)} of {branch}")
        statements = wiring(branch_text, branch)
        for via in re.findall(rb"\)\s+([A-Za-z_][\w.\-]*)", statements):
            name = via.decode()
            if name in routed_vias and input_vias.get(name) != routed_vias[name]:
                sys.exit(f"splice_branches: via {name} is not defined alike in {input_path}")
        wiring(net_text, net)
        additions.setdefault(last - 1, []).append(b"      NEW " + statements)
        print(f"splice_branches: {branch} adds {statements.count(b'NEW') + 1} statements to {net}")

    output = []
    for index, line in enumerate(input_lines):
        if index in additions:
            closed = line.rstrip()
            output.append(closed[:-1].rstrip() + b"\n")
            output.extend(text + b"\n" for text in additions[index][:-1])
            output.append(additions[index][-1] + b" ;\n")
        else:
            output.append(line)
    with open(output_path, "wb") as handle:
        handle.writelines(output)
    print(f"splice_branches: {len(branches)} branches spliced into {output_path}")


main()
