#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin edges and order of two abstract LEFs
# ============================================================================
import argparse
import re
import sys

from abstract_compare import read_abstract

EDGES = ("west", "east", "south", "north")
SUPPLY_USES = ("POWER", "GROUND")
SUPPLY_PINS = ("VDD", "VSS")
SUPPLY_LAYER = "M8"

# Half the 1 nm grid, so that a rounded coordinate still meets its edge
TOUCH_UM = 0.0005


def routing_layers(path):
    layers = {name for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", open(path).read(), re.M | re.S)
              if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M)}
    if not layers:
        raise SystemExit(f"FAIL inputs: no routing layer in {path}")
    return layers


def read_pins(path, macro, layers):
    size, pins = read_abstract(path, macro)

    # A PIN block without its own END line is skipped by the reader above
    body = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", open(path).read(),
                     re.M | re.S).group(1)
    declared = re.findall(r"^\s*PIN\s+(\S+)", body, re.M)
    if len(declared) != len(pins):
        unread = sorted(set(declared) - set(pins)) or declared
        raise SystemExit(f"FAIL inputs: {len(declared)} PIN lines in {path}, {len(pins)} read, first unread {unread[0]}")

    for name, pin in pins.items():
        for layer, _ in pin["shapes"]:
            if layer not in layers:
                raise SystemExit(f"FAIL inputs: pin {name} in {path} has a shape on {layer}, not a routing layer")
    if size[0] <= 0 or size[1] <= 0:
        raise SystemExit(f"FAIL inputs: MACRO {macro} in {path} has SIZE {size[0]} BY {size[1]}")
    return size, pins


def is_supply(name, pin):
    return pin["use"] in SUPPLY_USES or name in SUPPLY_PINS


# The edges that a pin's shapes touch, its layers and its centre along the edge
def place(pin, size):
    width, height = size
    edges, outside = set(), False
    for _, (x1, y1, x2, y2) in pin["shapes"]:
        if x1 < -TOUCH_UM or y1 < -TOUCH_UM or x2 > width + TOUCH_UM or y2 > height + TOUCH_UM:
            outside = True
        touched = {"west": x1 <= TOUCH_UM, "east": x2 >= width - TOUCH_UM,
                   "south": y1 <= TOUCH_UM, "north": y2 >= height - TOUCH_UM}
        edges |= {edge for edge, touches in touched.items() if touches}
    layers = "+".join(sorted({layer for layer, _ in pin["shapes"]}))
    xs = [value for _, box in pin["shapes"] for value in (box[0], box[2])]
    ys = [value for _, box in pin["shapes"] for value in (box[1], box[3])]
    edge = min(edges) if len(edges) == 1 else None
    along = (min(ys) + max(ys)) / 2 if edge in ("west", "east") else (min(xs) + max(xs)) / 2
    return {"edge": edge, "edges": sorted(edges), "outside": outside, "layer": layers, "along": along}


def edge_problem(where):
    if where["outside"]:
        return "a shape reaches outside the outline"
    if not where["edges"]:
        return "its shapes touch no edge"
    if where["edge"] is None:
        return f"its shapes touch the {' and '.join(where['edges'])} edges"
    return None


def ranks(places, names, edge):
    order = sorted((places[name]["along"], name) for name in names if places[name]["edge"] == edge)
    return {name: index + 1 for index, (_, name) in enumerate(order)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="abstract of the release that the chip holds")
    parser.add_argument("new", help="abstract in the new outline")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF, for the routing layers")
    args = parser.parse_args()

    try:
        layers = routing_layers(args.tech)
        old_size, old_pins = read_pins(args.old, args.macro, layers)
        new_size, new_pins = read_pins(args.new, args.macro, layers)
    except OSError as error:
        raise SystemExit(f"FAIL inputs: {error}")

    old_signals = {name: pin for name, pin in old_pins.items() if not is_supply(name, pin)}
    new_signals = {name: pin for name, pin in new_pins.items() if not is_supply(name, pin)}
    if not old_signals or not new_signals:
        raise SystemExit("FAIL inputs: an abstract has no signal pins")
    old_places = {name: place(pin, old_size) for name, pin in old_signals.items()}
    new_places = {name: place(pin, new_size) for name, pin in new_signals.items()}

    print(f"pin-order: old {args.old}, outline {old_size[0]:g} x {old_size[1]:g} um, {len(old_signals)} signal pins")
    print(f"pin-order: new {args.new}, outline {new_size[0]:g} x {new_size[1]:g} um, {len(new_signals)} signal pins")
    for edge in EDGES:
        old_count = sum(where["edge"] == edge for where in old_places.values())
        new_count = sum(where["edge"] == edge for where in new_places.values())
        print(f"pin-order: {edge:5s} edge {old_count:4d} pins old, {new_count:4d} new")

    # Places along an edge count only the pins found on that edge in both,
    # so that a pin that left an edge fails alone and shifts no other pin
    common = set(old_signals) & set(new_signals)
    comparable = {name for name in common
                  if old_places[name]["edge"] and old_places[name]["edge"] == new_places[name]["edge"]
                  and not old_places[name]["outside"] and not new_places[name]["outside"]}
    old_ranks, new_ranks, edge_counts = {}, {}, {}
    for edge in EDGES:
        old_ranks.update(ranks(old_places, comparable, edge))
        new_ranks.update(ranks(new_places, comparable, edge))
        edge_counts[edge] = sum(old_places[name]["edge"] == edge for name in comparable)

    results = []

    # Signal pins
    for name in sorted(set(old_signals) | set(new_signals)):
        if name not in new_signals:
            results.append((False, f"pin {name}: not in the new abstract"))
            continue
        if name not in old_signals:
            results.append((False, f"pin {name}: not in the old abstract"))
            continue
        old, new = old_places[name], new_places[name]
        problems = []
        for side, where in (("old", old), ("new", new)):
            problem = edge_problem(where)
            if problem:
                problems.append(f"{problem} in the {side} abstract")
        if not problems and old["edge"] != new["edge"]:
            problems.append(f"{new['edge']} edge, old {old['edge']}")
        if old["layer"] != new["layer"]:
            problems.append(f"layer {new['layer']}, old {old['layer']}")
        if old_signals[name]["direction"] != new_signals[name]["direction"]:
            problems.append(f"direction {new_signals[name]['direction']}, old {old_signals[name]['direction']}")
        edge = old["edge"]
        start = "south" if edge in ("west", "east") else "west"
        if name in comparable and old_ranks[name] != new_ranks[name]:
            problems.append(f"place {new_ranks[name]} of {edge_counts[edge]} from the {start} on the {edge} edge, "
                            f"old place {old_ranks[name]}")
        if problems:
            results.append((False, f"pin {name}: " + ", ".join(problems)))
        else:
            results.append((True, f"pin {name}: {edge} {new['layer']}, place {new_ranks[name]} of "
                                  f"{edge_counts[edge]} from the {start}"))

    # Supply pins
    old_supplies = {name for name, pin in old_pins.items() if is_supply(name, pin)}
    new_supplies = {name for name, pin in new_pins.items() if is_supply(name, pin)}
    for name in sorted(old_supplies | new_supplies | set(SUPPLY_PINS)):
        problems = []
        for side, pins, supplies in (("old", old_pins, old_supplies), ("new", new_pins, new_supplies)):
            if name not in supplies:
                problems.append(f"not a supply pin of the {side} abstract")
                continue
            off = sorted({layer for layer, _ in pins[name]["shapes"]} - {SUPPLY_LAYER})
            if off:
                problems.append(f"shapes on {', '.join(off)} in the {side} abstract")
        if problems:
            results.append((False, f"supply {name}: " + ", ".join(problems)))
        else:
            results.append((True, f"supply {name}: {len(old_pins[name]['shapes'])} shapes old, "
                                  f"{len(new_pins[name]['shapes'])} new, all on {SUPPLY_LAYER}"))

    for passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {text}")
    failed = sum(not passed for passed, _ in results)
    if failed:
        print(f"pin-order: {failed} of {len(results)} items failed")
        return 1
    print(f"pin-order: PASS, {len(results)} items: every signal pin on its old edge and layer in its old order, "
          f"supplies on {SUPPLY_LAYER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
