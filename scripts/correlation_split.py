#!/usr/bin/env python3
# ==============================================================================
# correlation_split.py : what part of the wire-delay error each cause makes
# ==============================================================================
#
# scripts/correlation_split.py GEOMETRY ROWS_CSV ESTIMATE_SPEF EXTRACTED_SPEF
#     LAYER_RC [VIA_CUTS]
#
# GEOMETRY is the output of correlation_split.tcl, ROWS_CSV that of
# wire_correlation.tcl (the delays that the timing engine gave), the two SPEF
# files the estimate and the extraction of the same nets, LAYER_RC the flow's
# layer_rc.tcl. VIA_CUTS gives the extraction's cut resistance in ohm as
# "V1=17.2,V2=17.2,..."; without it the extraction's own via resistors are
# read off its SPEF.
#
# Each net's wire delay (driver to latest load) is computed as an Elmore delay
# on RC trees built here:
#   estimate, extraction   the trees of the two SPEF files, as a check that
#                          the model gives the timing engine's shares;
#   routed, flow values    the routed segments and vias, with the flow's layer
#                          and via values (the best that per-layer values can
#                          reach with this routing);
#   only vias routed       the routed tree with each layer's length scaled to
#                          the guides' length on that layer;
#   only length routed     the routed tree with each cut layer's vias scaled to
#                          the guides' via count;
#   guide length and vias  both scaled, as a check of the scaling against the
#                          estimate itself;
# and further rows that swap in the extraction's R or each net's own C.
# Prints tables in reStructuredText. Exits 1 on any input it cannot read.

import collections
import math
import re
import statistics
import sys


def fail(message):
    print(f"FAIL correlation_split: {message}")
    sys.exit(1)


def read_layer_rc(path):
    layers, vias, rules = {}, {}, {}
    with open(path) as channel:
        for line in channel:
            match = re.match(r"set_layer_rc -layer (\S+)\s+-resistance (\S+) -capacitance (\S+)", line)
            if match:
                layers[match[1]] = (float(match[2]) * 1e3, float(match[3]))
            match = re.match(r"set_layer_rc -via (\S+)\s+-resistance (\S+)", line)
            if match:
                vias[match[1]] = float(match[2]) * 1e3
            match = re.match(r"#\s+(M\d)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(HORIZONTAL|VERTICAL)", line)
            if match:
                rules[match[1]] = (float(match[2]) * 1e3, float(match[4]))
    if not layers or not vias or not rules:
        fail(f"no layer, via or rules values in {path}")
    return layers, vias, rules


def read_geometry(path):
    nets = {}
    macros = []
    dbu = None
    current = None
    ended = False
    with open(path) as channel:
        for line in channel:
            parts = line.split()
            if not parts:
                continue
            kind = parts[0]
            if kind == "DBU":
                dbu = float(parts[1])
            elif kind == "MACRO":
                macros.append(tuple(map(int, parts[1:5])))
            elif kind == "NET":
                current = {"S": [], "V": [], "G": [], "P": [], "T": []}
                nets[parts[1]] = current
            elif kind == "S":
                current["S"].append((parts[1], *map(int, parts[2:6])))
            elif kind == "T":
                current["T"].append((parts[1], int(parts[2]), int(parts[3])))
            elif kind == "V":
                current["V"].append((parts[1], parts[2], int(parts[3]), int(parts[4]), int(parts[5])))
            elif kind == "G":
                current["G"].append((parts[1], *map(int, parts[2:6])))
            elif kind == "P":
                current["P"].append((parts[1], float(parts[2]), *map(int, parts[3:7]), parts[7]))
            elif kind == "END":
                ended = int(parts[1]) == len(nets)
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    if dbu is None or not ended:
        fail(f"{path} is cut short or has no DBU line")
    return nets, dbu, macros


def read_spef(path, wanted):
    """RC trees of the wanted nets: node caps (coupling grounded) and resistors."""
    names = {}
    nets = {}
    # Names are compared without escapes, which the two writers place apart
    wanted = {name.replace("\\", ""): name for name in wanted}
    section = None
    current = None
    unit_c = unit_r = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                unit_c = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                unit_r = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match[1]] = match[2]
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                parts = line.split()
                name = names.get(parts[1], parts[1]).replace("\\", "")
                if name in wanted:
                    current = {"total": float(parts[2]) * unit_c, "cap": collections.defaultdict(float),
                               "res": [], "conn": []}
                    nets[wanted[name]] = current
                else:
                    current = None
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            else:
                parts = line.split()
                if section == "conn" and len(parts) >= 3 and parts[0] in ("*I", "*P"):
                    current["conn"].append((parts[0], parts[1], parts[2]))
                elif section == "cap" and len(parts) == 3:
                    current["cap"][parts[1]] += float(parts[2]) * unit_c
                elif section == "cap" and len(parts) == 4:
                    current["cap"][parts[1]] += float(parts[3]) * unit_c
                    current["cap"][parts[2]] += float(parts[3]) * unit_c
                elif section == "res" and len(parts) == 4:
                    current["res"].append((parts[1], parts[2], float(parts[3]) * unit_r))
    if unit_c is None or unit_r is None:
        fail(f"{path} has no unit lines")
    return nets, names


def elmore(edges, caps, root, loads):
    """Latest Elmore delay from root to the loads, ps (ohm x fF = 1e-3 ps)."""
    adjacent = collections.defaultdict(list)
    for a, b, r in edges:
        adjacent[a].append((b, r))
        adjacent[b].append((a, r))
    parent = {root: None}
    resistance = {}
    order = [root]
    stack = [root]
    while stack:
        node = stack.pop()
        for other, r in adjacent[node]:
            if other not in parent:
                parent[other] = node
                resistance[other] = r
                order.append(other)
                stack.append(other)
    downstream = {node: caps.get(node, 0.0) for node in order}
    for node in reversed(order):
        if parent[node] is not None:
            downstream[parent[node]] += downstream[node]
    delay = {root: 0.0}
    for node in order[1:]:
        delay[node] = delay[parent[node]] + resistance[node] * downstream[node]
    missing = [load for load in loads if load not in delay]
    if missing:
        return None
    return max(delay[load] for load in loads) * 1e-3


def spef_delay(net, pin_caps, driver, loads):
    caps = dict(net["cap"])
    for name, cap in pin_caps.items():
        caps[name] = caps.get(name, 0.0) + cap
    return elmore(net["res"], caps, driver, loads)


CUT = {f"M{i}": f"V{i}" for i in range(1, 10)}


def routed_tree(geometry, dbu):
    """Nodes, segments (layer, length um, a, b), vias (cut, cuts, a, b), pins."""
    points = collections.defaultdict(set)
    for layer, x1, y1, x2, y2 in geometry["S"]:
        points[layer].update({(x1, y1), (x2, y2)})
    for layer, x, y in geometry["T"]:
        points[layer].add((x, y))
    for bottom, top, cuts, x, y in geometry["V"]:
        points[bottom].add((x, y))
        points[top].add((x, y))
    segments = []
    for layer, x1, y1, x2, y2 in geometry["S"]:
        if x1 != x2 and y1 != y2:
            fail("a routed segment is not straight")
        inner = [p for p in points[layer]
                 if min(x1, x2) <= p[0] <= max(x1, x2) and min(y1, y2) <= p[1] <= max(y1, y2)]
        inner.sort(key=lambda p: abs(p[0] - x1) + abs(p[1] - y1))
        for a, b in zip(inner, inner[1:]):
            length = (abs(a[0] - b[0]) + abs(a[1] - b[1])) / dbu
            if length > 0:
                segments.append((layer, length, (layer, *a), (layer, *b)))
    vias = []
    for bottom, top, cuts, x, y in geometry["V"]:
        vias.append((CUT[bottom], max(cuts, 1), (bottom, x, y), (top, x, y)))
    nodes = {node for segment in segments for node in segment[2:]} | \
            {node for via in vias for node in via[2:]}
    for layer, x, y in geometry["T"]:
        nodes.add((layer, x, y))
    pins = []
    for direction, cap, x1, y1, x2, y2, name in geometry["P"]:
        inside = [n for n in nodes if x1 <= n[1] <= x2 and y1 <= n[2] <= y2]
        if inside:
            node = min(inside, key=lambda n: (int(n[0][1:]), n[1], n[2]))
        else:
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            node = min(nodes, key=lambda n: abs(n[1] - cx) + abs(n[2] - cy))
        pins.append((direction, cap, node, name, bool(inside)))
    return segments, vias, pins


def tree_delay(segments, vias, pins, layer_values, via_values, length_scale=None, via_scale=None,
               c_scale=1.0):
    edges = []
    caps = collections.defaultdict(float)
    for layer, length, a, b in segments:
        scale = length_scale.get(layer, 1.0) if length_scale else 1.0
        r, c = layer_values[layer]
        edges.append((a, b, r * length * scale))
        caps[a] += c * length * scale * c_scale / 2
        caps[b] += c * length * scale * c_scale / 2
    for cut, cuts, a, b in vias:
        scale = via_scale.get(cut, 1.0) if via_scale else 1.0
        edges.append((a, b, via_values[cut] / cuts * scale))
    driver = [p for p in pins if p[0] == "O"]
    loads = [p for p in pins if p[0] == "I"]
    if len(driver) != 1 or not loads:
        return None
    for direction, cap, node, name, inside in loads:
        caps[node] += cap
    return elmore(edges, caps, driver[0][2], [p[2] for p in loads])


def over_macros(segments, macros, dbu):
    """Length of the routed segments that lies over a macro, um."""
    length = 0.0
    for layer, seg_length, a, b in segments:
        (x1, y1), (x2, y2) = a[1:], b[1:]
        for mx1, my1, mx2, my2 in macros:
            if x1 == x2 and mx1 <= x1 <= mx2:
                length += max(0, min(max(y1, y2), my2) - max(min(y1, y2), my1)) / dbu
            elif y1 == y2 and my1 <= y1 <= my2:
                length += max(0, min(max(x1, x2), mx2) - max(min(x1, x2), mx1)) / dbu
    return length


def guide_figures(guides, dbu):
    """Guide length per layer (box length less one gcell) and vias per cut."""
    lengths = collections.defaultdict(float)
    gcell = min(min(x2 - x1, y2 - y1) for layer, x1, y1, x2, y2 in guides)
    unique = set(guides)
    for layer, x1, y1, x2, y2 in unique:
        lengths[layer] += max(x2 - x1, y2 - y1) - gcell
    # A via wherever boxes of adjacent layers overlap, once per overlap
    crossings = set()
    by_layer = collections.defaultdict(list)
    for box in unique:
        by_layer[box[0]].append(box[1:])
    for layer, boxes in by_layer.items():
        upper = f"M{int(layer[1:]) + 1}"
        for a in boxes:
            for b in by_layer.get(upper, []):
                x1, y1 = max(a[0], b[0]), max(a[1], b[1])
                x2, y2 = min(a[2], b[2]), min(a[3], b[3])
                if x1 < x2 and y1 < y2:
                    crossings.add((CUT[layer], x1, y1, x2, y2))
    vias = collections.Counter(c[0] for c in crossings)
    return {k: v / dbu for k, v in lengths.items()}, vias


def share(pairs):
    pairs = [p for p in pairs if p[0] is not None and p[1] is not None and p[1] > 0]
    within = sum(1 for a, b in pairs if abs(a - b) <= 0.1 * b)
    return 100.0 * within / len(pairs), len(pairs)


def main():
    if len(sys.argv) not in (6, 7):
        fail("usage: correlation_split.py GEOMETRY ROWS_CSV ESTIMATE_SPEF EXTRACTED_SPEF LAYER_RC [VIA_CUTS]")
    geometry_path, rows_path, estimate_path, extracted_path, rc_path = sys.argv[1:6]
    layer_values, via_values, rules_values = read_layer_rc(rc_path)
    geometry, dbu, macros = read_geometry(geometry_path)

    rows = {}
    with open(rows_path) as channel:
        header = channel.readline().strip()
        if header != "net,length_um,estimated_ps,extracted_ps,error_pct":
            fail(f"{rows_path} is not a wire_correlation rows file")
        for line in channel:
            name, length, estimated, extracted, error = line.strip().split(",")
            rows[name] = (float(length), float(estimated), float(extracted))
    if set(rows) != set(geometry):
        fail("the geometry and the rows name different nets")

    estimate_spef, estimate_names = read_spef(estimate_path, set(rows))
    extracted_spef, extracted_names = read_spef(extracted_path, set(rows))
    missing_caps = []

    # The extraction's cut resistance, from the argument or its own resistors
    extraction_vias = {}
    if len(sys.argv) == 7:
        for item in sys.argv[6].split(","):
            cut, value = item.split("=")
            extraction_vias[cut] = float(value)
    else:
        extraction_vias = dict(via_values)

    # First pass: routed over guide vias of each cut layer over all nets
    routed_total = collections.Counter()
    guide_total = collections.Counter()
    for name in rows:
        for bottom, top, cuts, x, y in geometry[name]["V"]:
            routed_total[CUT[bottom]] += 1
        if geometry[name]["G"]:
            guide_total.update(guide_figures(geometry[name]["G"], dbu)[1])
    cut_ratio = {cut: routed_total[cut] / guide_total[cut] if guide_total[cut] else 1.0 for cut in routed_total}

    results = collections.defaultdict(dict)
    unmatched = 0
    stats = []
    for name, (length, sta_estimated, sta_extracted) in rows.items():
        net = geometry[name]
        segments, vias, pins = routed_tree(net, dbu)
        unmatched += sum(1 for p in pins if not p[4])
        pin_caps = {p[3].replace("\\", ""): p[1] for p in pins}

        # SPEF trees: pins are named inst:pin there
        def spef_case(spef, names):
            if name not in spef:
                return None
            tree = spef[name]
            spef_pins = {}
            driver = None
            loads = []
            for kind, node, direction in tree["conn"]:
                if kind == "*I":
                    instance, pin = node.rsplit(":", 1)
                    pin_name = names.get(instance, instance) + "/" + pin
                else:
                    pin_name = names.get(node, node)
                is_driver = (direction == "O") if kind == "*I" else (direction == "I")
                if is_driver:
                    driver = node
                else:
                    loads.append(node)
                    if pin_name.replace("\\", "") in pin_caps:
                        spef_pins[node] = pin_caps[pin_name.replace("\\", "")]
                    else:
                        missing_caps.append(pin_name)
            if driver is None:
                return None
            return spef_delay(tree, spef_pins, driver, loads)

        results["estimate SPEF"][name] = spef_case(estimate_spef, estimate_names)
        results["extraction SPEF"][name] = spef_case(extracted_spef, extracted_names)

        routed_lengths = collections.defaultdict(float)
        for layer, seg_length, a, b in segments:
            routed_lengths[layer] += seg_length
        routed_vias = collections.Counter()
        for cut, cuts, a, b in vias:
            routed_vias[cut] += 1
        guide_lengths, guide_vias = guide_figures(net["G"], dbu) if net["G"] else ({}, {})
        length_scale = {layer: (guide_lengths.get(layer, 0.0) / value if value > 0 else 1.0)
                        for layer, value in routed_lengths.items()}
        via_scale = {cut: guide_vias.get(cut, 0) / count for cut, count in routed_vias.items()}

        extracted_c = extracted_spef[name]["total"] if name in extracted_spef else None
        flow_c = sum(layer_values[layer][1] * value for layer, value in routed_lengths.items())
        c_scale = extracted_c / flow_c if extracted_c and flow_c > 0 else None
        rules_layers = {layer: (rules_values[layer][0], layer_values[layer][1]) for layer in layer_values
                        if layer in rules_values}

        value_sets = (("flow", layer_values, via_values), ("extraction", rules_layers, extraction_vias))
        scaled_vias = {cut: value * cut_ratio.get(cut, 1.0) for cut, value in extraction_vias.items()}
        results["guide length and vias, extraction R, vias times routed/guide"][name] = tree_delay(
            segments, vias, pins, rules_layers, scaled_vias, length_scale=length_scale, via_scale=via_scale)
        for values, layers, cuts in value_sets:
            results[f"guide length and vias, {values} R"][name] = tree_delay(
                segments, vias, pins, layers, cuts, length_scale=length_scale, via_scale=via_scale)
            results[f"routed vias, guide length, {values} R"][name] = tree_delay(
                segments, vias, pins, layers, cuts, length_scale=length_scale)
            results[f"routed length, guide vias, {values} R"][name] = tree_delay(
                segments, vias, pins, layers, cuts, via_scale=via_scale)
            results[f"routed length and vias, {values} R"][name] = tree_delay(segments, vias, pins, layers, cuts)
            if c_scale:
                results[f"routed length and vias, {values} R, own C"][name] = tree_delay(
                    segments, vias, pins, layers, cuts, c_scale=c_scale)
        stats.append({
            "name": name, "length": length,
            "routed": sum(routed_lengths.values()), "guide": sum(guide_lengths.values()),
            "routed_vias": sum(routed_vias.values()), "guide_vias": sum(guide_vias.values()),
            "routed_by_layer": dict(routed_lengths), "guide_by_layer": dict(guide_lengths),
            "routed_vias_by_cut": dict(routed_vias), "guide_vias_by_cut": dict(guide_vias),
            "c_per_um": extracted_c / sum(routed_lengths.values()) if extracted_c else None,
            "flow_c_per_um": flow_c / sum(routed_lengths.values()),
            "sta_ratio": sta_estimated / sta_extracted,
            "upper": sum(routed_lengths.get(layer, 0.0) for layer in ("M5", "M6", "M7")) /
                     sum(routed_lengths.values()),
            "over_macros": over_macros(segments, macros, dbu) / sum(routed_lengths.values()),
        })

    sta_share, count = share([(rows[n][1], rows[n][2]) for n in rows])
    print(f"nets: {count}; pins matched to no routed point: {unmatched}; "
          f"SPEF loads without a capacitance: {len(missing_caps)}")
    print()
    print("Model check (Elmore on the trees against the timing engine's delays)")
    for label, column in (("estimate SPEF", 1), ("extraction SPEF", 2)):
        ratios = [results[label][n] / rows[n][column] for n in rows
                  if results[label].get(n) and rows[n][column] > 0]
        print(f"  {label}: {len(ratios)} nets, median model/engine {statistics.median(ratios):.3f}, "
              f"5th {sorted(ratios)[len(ratios) // 20]:.3f}, 95th {sorted(ratios)[len(ratios) * 19 // 20]:.3f}")
    print()
    print("Share within 10 % of the extracted delay")
    print()
    table = [("Estimate (timing engine, guides and flow values)", sta_share, count)]
    model_share, model_count = share([(results["estimate SPEF"][n], results["extraction SPEF"][n]) for n in rows])
    table.append(("Estimate (model, on the two SPEF trees)", model_share, model_count))
    for values in ("flow", "extraction"):
        for case in ("guide length and vias", "routed vias, guide length", "routed length, guide vias",
                     "routed length and vias", "routed length and vias, {} R, own C"):
            label = case.format(values) if "{}" in case else f"{case}, {values} R"
            value, n = share([(results[label].get(n), results["extraction SPEF"][n]) for n in rows])
            table.append((f"Routed tree: {label}", value, n))
    label = "guide length and vias, extraction R, vias times routed/guide"
    value, n = share([(results[label].get(n), results["extraction SPEF"][n]) for n in rows])
    table.append((f"Routed tree: {label}", value, n))
    print("routed/guide vias by cut: " + ", ".join(f"{c} {v:.2f}" for c, v in sorted(cut_ratio.items())))
    width = max(len(row[0]) for row in table)
    print("=" * width + " ====== =====")
    print(f"{'Case':<{width}} Within Nets")
    print("=" * width + " ====== =====")
    for label, value, n in table:
        print(f"{label:<{width}} {value:5.1f}% {n:5d}")
    print("=" * width + " ====== =====")
    print()

    def pct(values, q):
        values = sorted(values)
        return values[min(len(values) - 1, int(q * len(values)))]

    print("Per-net figures (median, 5th and 95th percentile)")
    for key, label in (("routed", "routed length um"), ("guide", "guide length um"),
                       ("routed_vias", "routed vias"), ("guide_vias", "guide vias"),
                       ("c_per_um", "extracted C fF/um"), ("flow_c_per_um", "flow C fF/um")):
        values = [s[key] for s in stats if s[key] is not None]
        print(f"  {label:<20} {statistics.median(values):8.3f} {pct(values, 0.05):8.3f} {pct(values, 0.95):8.3f}")
    ratio = [s["routed"] / s["guide"] for s in stats if s["guide"] > 0]
    print(f"  routed/guide length  {statistics.median(ratio):8.3f} {pct(ratio, 0.05):8.3f} {pct(ratio, 0.95):8.3f}")
    ratio = [s["routed_vias"] / s["guide_vias"] for s in stats if s["guide_vias"] > 0]
    print(f"  routed/guide vias    {statistics.median(ratio):8.3f} {pct(ratio, 0.05):8.3f} {pct(ratio, 0.95):8.3f}")
    ratio = [s["c_per_um"] / s["flow_c_per_um"] for s in stats if s["c_per_um"]]
    print(f"  extracted/flow C     {statistics.median(ratio):8.3f} {pct(ratio, 0.05):8.3f} {pct(ratio, 0.95):8.3f}")
    print()
    # How much of the spread of the estimate's error each per-net figure
    # explains: least squares of log(estimated/extracted) on the logs of
    # routed/guide vias, routed/guide length and extracted/flow C.
    import numpy
    usable = [s for s in stats if s["guide_vias"] > 0 and s["guide"] > 0 and s["c_per_um"]]
    target = numpy.log([s["sta_ratio"] for s in usable])
    factors = {
        "routed/guide vias": numpy.log([s["routed_vias"] / s["guide_vias"] for s in usable]),
        "routed/guide length": numpy.log([s["routed"] / s["guide"] for s in usable]),
        "extracted/flow C per um": numpy.log([s["c_per_um"] / s["flow_c_per_um"] for s in usable]),
    }
    print(f"Variance of log(estimated/extracted) explained, {len(usable)} nets "
          f"(standard deviation {numpy.std(target):.3f})")
    for keys in (["routed/guide vias"], ["routed/guide length"], ["extracted/flow C per um"], list(factors)):
        matrix = numpy.column_stack([factors[k] for k in keys] + [numpy.ones(len(target))])
        coefficients = numpy.linalg.lstsq(matrix, target, rcond=None)[0]
        explained = 1 - numpy.var(target - matrix @ coefficients) / numpy.var(target)
        print(f"  {' + '.join(keys):<70} {100 * explained:5.1f} %")
    print()
    print("By where the wire runs (share within 10 %, median extracted/flow C)")
    groups = collections.defaultdict(list)
    for s in stats:
        layers = "M5 to M7 over half" if s["upper"] > 0.5 else "M2 to M4 half or more"
        place = "over macros 30 % or more" if s["over_macros"] >= 0.3 else "over macros under 30 %"
        groups[(layers, place)].append(s)
    for key in sorted(groups):
        members = groups[key]
        within = sum(1 for s in members if abs(s["sta_ratio"] - 1) <= 0.1)
        c_ratio = statistics.median(s["c_per_um"] / s["flow_c_per_um"] for s in members if s["c_per_um"])
        print(f"  {key[0]:<22} {key[1]:<25} {len(members):5d} nets {100 * within / len(members):5.1f} % "
              f"C {c_ratio:.3f}")
    print()
    print("Length and vias by layer, all nets (um and count)")
    print("  layer  routed   guide   | cut  routed  guide")
    for i in range(1, 8):
        layer, cut = f"M{i}", f"V{i}"
        routed = sum(s["routed_by_layer"].get(layer, 0) for s in stats)
        guide = sum(s["guide_by_layer"].get(layer, 0) for s in stats)
        rv = sum(s["routed_vias_by_cut"].get(cut, 0) for s in stats)
        gv = sum(s["guide_vias_by_cut"].get(cut, 0) for s in stats)
        print(f"  {layer:<5} {routed:9.0f} {guide:9.0f} | {cut:<3} {rv:7d} {gv:6d}")
    out = rows_path.replace(".csv", "") + "_split.csv"
    with open(out, "w") as channel:
        channel.write("net,length_um,sta_ratio,routed_um,guide_um,routed_vias,guide_vias,c_per_um,flow_c_per_um\n")
        for s in stats:
            channel.write(f"{s['name']},{s['length']:.2f},{s['sta_ratio']:.4f},{s['routed']:.2f},{s['guide']:.2f},"
                          f"{s['routed_vias']},{s['guide_vias']},{s['c_per_um'] or 0:.4f},{s['flow_c_per_um']:.4f}\n")
    print(f"per-net rows: {out}")


if __name__ == "__main__":
    main()
