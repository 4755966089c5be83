#!/usr/bin/env python3
# ============================================================================
# abstract_compare.py : outline and pins of two abstract LEFs
# ============================================================================
import argparse
import re
import sys


def read_abstract(path, macro):
    text = open(path).read()
    found = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        raise SystemExit(f"FAIL inputs: no MACRO {macro} in {path}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise SystemExit(f"FAIL inputs: MACRO {macro} in {path} has no SIZE")

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, text = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", text)
        use = re.search(r"USE\s+(\w+)", text)
        shapes = []
        layer = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise SystemExit(f"FAIL inputs: pin {name} in {path}: unreadable line '{line.strip()}'")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:])))
            elif words[0] in ("POLYGON", "VIA"):
                raise SystemExit(f"FAIL inputs: pin {name} in {path} has a {words[0]}, which this check does not read")
        if not shapes:
            raise SystemExit(f"FAIL inputs: pin {name} in {path} has no shape")
        pins[name] = {
            "direction": direction.group(1) if direction else "-",
            "use": use.group(1) if use else "-",
            "shapes": sorted(shapes),
        }
    if not pins:
        raise SystemExit(f"FAIL inputs: MACRO {macro} in {path} has no pins")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="abstract of the release that the chip holds")
    parser.add_argument("candidate", help="abstract that must be a drop-in for it")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    ref_size, ref_pins = read_abstract(args.reference, args.macro)
    new_size, new_pins = read_abstract(args.candidate, args.macro)
    failures = []

    if ref_size != new_size:
        failures.append(f"outline {new_size[0]} x {new_size[1]} um, release {ref_size[0]} x {ref_size[1]} um")
    for name in sorted(set(ref_pins) - set(new_pins)):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(new_pins) - set(ref_pins)):
        failures.append(f"pin {name} is new")
    for name in sorted(set(ref_pins) & set(new_pins)):
        ref, new = ref_pins[name], new_pins[name]
        for key in ("direction", "use"):
            if ref[key] != new[key]:
                failures.append(f"pin {name}: {key} {new[key]}, release {ref[key]}")
        if ref["shapes"] != new["shapes"]:
            moved = [shape for shape in new["shapes"] if shape not in ref["shapes"]]
            failures.append(f"pin {name}: {len(new['shapes'])} shapes differ from the release's {len(ref['shapes'])}, "
                            f"first new one {moved[0] if moved else '-'}")

    supplies = sum(pin["use"] in ("POWER", "GROUND") for pin in ref_pins.values())
    shapes = sum(len(pin["shapes"]) for pin in ref_pins.values())
    print(f"abstract-compare: {args.candidate} against {args.reference}")
    print(f"abstract-compare: outline {ref_size[0]} x {ref_size[1]} um, {len(ref_pins)} pins "
          f"({supplies} supply), {shapes} shapes in the release")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"abstract-compare: {len(failures)} differences")
        sys.exit(1)
    print("abstract-compare: PASS, same outline and every pin on the same layer at the same place")


if __name__ == "__main__":
    main()
