"""Lists the supply pins of a block's LEF, one shape a row, so that a top can
place its straps on them."""
import csv
import re
import sys


def main(lef_path, csv_path):
    text = open(lef_path).read()
    rows = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = pin.group(1), pin.group(2)
        use = re.search(r"^\s+USE (\S+) ;", body, re.M)
        if use is None or use.group(1) not in ("POWER", "GROUND"):
            continue
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                if layer is None:
                    sys.exit(f"{lef_path}: pin {name} has a shape before its layer")
                rows.append([name, use.group(1).lower(), layer, *found.groups()])
            elif line.strip() not in ("", "PORT", "END", "DIRECTION INOUT ;", f"USE {use.group(1)} ;"):
                sys.exit(f"{lef_path}: pin {name}: cannot read '{line.strip()}'")
    if not any(row[1] == "power" for row in rows) or not any(row[1] == "ground" for row in rows):
        sys.exit(f"{lef_path}: no power or no ground pin")
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "use", "layer", "x0_um", "y0_um", "x1_um", "y1_um"])
        writer.writerows(rows)
    for use in ("power", "ground"):
        shapes = [row for row in rows if row[1] == use]
        print(f"{use}: {len(shapes)} shapes on {', '.join(sorted({row[2] for row in shapes}))}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
