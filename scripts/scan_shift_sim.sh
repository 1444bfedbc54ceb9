#!/usr/bin/env bash
# ==============================================================================
# scan_shift_sim.sh : scan shift simulation through every chain
# ==============================================================================

set -euo pipefail

fail() {
  echo "FAIL scan_shift_sim: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
chain_file=${2:-}
top=${TOP:-rex_engine}
build_dir=${BUILD_DIR:-build/scan_shift}
platform_dir=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
extra_cycles=${EXTRA_CYCLES:-64}
build_limit=${BUILD_LIMIT:-1200}
run_limit=${RUN_LIMIT:-300}

[[ $# -eq 2 ]] || fail "usage: scripts/scan_shift_sim.sh NETLIST CHAIN_FILE"
[[ -r $netlist ]] || fail "missing netlist '$netlist'"
[[ -r $chain_file ]] || fail "missing chain file '$chain_file'"
[[ -d $platform_dir/lib/NLDM ]] || fail "missing platform '$platform_dir'"
for tool in python3 yosys verilator timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

mkdir -p "$build_dir"
build_dir=$(cd "$build_dir" && pwd)
rm -f "$build_dir/chains.txt" "$build_dir/sim.log" "$build_dir/obj_dir/Vscan_shift_tb"

# ------------------------------------------------------------------------------
# Chains traced in the netlist
# ------------------------------------------------------------------------------

# Writes chains.txt for the testbench, the Liberty lists for the cell models,
# and by hand the clock gates (yosys cannot read a statetable) and empty
# modules for the physical-only cells. A stop exits with status 2, so any
# other status is a crash.
trace_status=0
python3 - "$netlist" "$top" "$chain_file" "$platform_dir" "$build_dir" <<'PYTHON' || trace_status=$?
import gzip
import re
import sys
from pathlib import Path

netlist_path, top, chain_file, platform_dir, build_dir = sys.argv[1:]
library_dir = Path(platform_dir) / "lib" / "NLDM"
build = Path(build_dir)
clock_ports = {"core_clk": 0, "hclk": 1}


def stop(message):
    print(f"FAIL scan_shift_sim: {message}")
    sys.exit(2)


# Chain file

# The stitching writes "chain INDEX CLOCK LENGTH" and then one indented line
# for each flop in shift order.
stated, order = {}, {}
current = None
for number, line in enumerate(Path(chain_file).read_text().splitlines(), 1):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "chain" and len(fields) == 4 and fields[1].isdigit() and fields[3].isdigit():
        current = int(fields[1])
        if current in stated:
            stop(f"chain {current} is listed twice in {chain_file}")
        if fields[2] not in clock_ports:
            stop(f"chain {current} is on {fields[2]} in {chain_file}, not on {' or '.join(clock_ports)}")
        stated[current] = (fields[2], int(fields[3]))
        order[current] = []
    elif line[:1].isspace() and len(fields) == 1 and current is not None:
        order[current].append(fields[0].replace("\\", ""))
    else:
        stop(f"unparsed line {number} in {chain_file}: {line.strip()}")
chains = sorted(stated)
if chains != list(range(len(chains))) or not chains:
    stop(f"{chain_file} lists chains {chains}, not 0 to N-1")
for chain in chains:
    if stated[chain][1] != len(order[chain]):
        stop(f"chain {chain}: {chain_file} states {stated[chain][1]} flops and lists {len(order[chain])}")

# Netlist

# Anything the token pattern leaves over is syntax this reader does not know.
text = Path(netlist_path).read_text()
text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
text = re.sub(r"//[^\n]*", " ", text)
token_pattern = r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|[()\[\]{}.,;:=#]"
tokens = re.findall(token_pattern, text)
leftover = re.sub(token_pattern, " ", text).split()
if leftover:
    stop(f"unparsed text in {netlist_path}: {leftover[0]}")

modules = {}
position = 0
while position < len(tokens):
    if tokens[position] == "module":
        name = tokens[position + 1]
        end = tokens.index("endmodule", position)
        modules[name] = tokens[position + 2:end]
        position = end
    position += 1
if top not in modules:
    stop(f"module {top} not found in {netlist_path}")
body = modules[top]

ranges = {}
statements = []
current = []
for token in body:
    current.append(token)
    if token == ";":
        statements.append(current)
        current = []


def declared_range(words):
    if words and words[0] == "[":
        close = words.index("]")
        msb, lsb = int(words[1]), int(words[3])
        return (msb, lsb), words[close + 1:]
    return None, words


def bits_of(name):
    span = ranges.get(name)
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expression_bits(words):
    """Bits of a net expression: a name, a bit, a part select, a constant or a concatenation."""
    if not words:
        return []
    if words[0] == "{":
        parts, depth, item = [], 0, []
        for word in words[1:-1]:
            if word == "{":
                depth += 1
            elif word == "}":
                depth -= 1
            if word == "," and depth == 0:
                parts.append(item)
                item = []
            else:
                item.append(word)
        parts.append(item)
        return [bit for part in parts for bit in expression_bits(part)]
    if "'" in words[0]:
        size, value = words[0].split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))]
    name = words[0]
    if len(words) == 4 and words[1] == "[":
        return [f"{name}[{words[2]}]"]
    if len(words) == 6 and words[1] == "[" and words[3] == ":":
        msb, lsb = int(words[2]), int(words[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    if len(words) == 1:
        return bits_of(name)
    stop(f"unparsed net expression {' '.join(words)}")


instances = []
aliases = []
for statement in statements:
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire"):
        span, rest = declared_range(statement[1:-1])
        for name in [word for word in rest if word != ","]:
            if span:
                ranges[name] = span
    elif keyword == "assign":
        equal = statement.index("=")
        aliases.append((statement[1:equal], statement[equal + 1:-1]))
    elif statement is statements[0] and keyword == "(":
        continue
    else:
        cell, name = statement[0], statement[1]
        if name == "#":
            stop(f"parameterised instance of {cell} is not supported")
        if len(statement) < 5 or statement[2] != "(" or statement[-2:] != [")", ";"]:
            stop(f"unparsed statement: {' '.join(statement[:8])}")
        pins = {}
        index = 3
        while index < len(statement) - 2:
            if statement[index] == ".":
                pin = statement[index + 1]
                depth, close = 0, index + 2
                while True:
                    if close == len(statement) - 1:
                        stop(f"unparsed connection of {name}: .{pin}")
                    if statement[close] == "(":
                        depth += 1
                    elif statement[close] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                pins[pin] = statement[index + 3:close]
                index = close + 1
            elif statement[index] == ",":
                index += 1
            else:
                stop(f"unparsed connection of {name}: {statement[index]}")
        instances.append((cell, name, pins))

parent = {}


def find(bit):
    parent.setdefault(bit, bit)
    while parent[bit] != bit:
        parent[bit] = parent[parent[bit]]
        bit = parent[bit]
    return bit


for left, right in aliases:
    left_bits, right_bits = expression_bits(left), expression_bits(right)
    if len(left_bits) != len(right_bits):
        stop(f"assign of unequal widths: {' '.join(left)}")
    for a, b in zip(left_bits, right_bits):
        parent[find(a)] = find(b)

# Liberty

# Fill, tap and decap cells have no Liberty view. They connect to nothing in
# the netlist, so an empty module stands in for each.
cell_types = sorted({cell for cell, _, _ in instances})
unconnected = {cell for cell, _, pins in instances if not pins}
connected = {cell for cell, _, pins in instances if pins}
vt_names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
standard_libs, macro_libs, physical_only = set(), set(), set()
for cell in cell_types:
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if (library_dir / f"{cell}.lib").exists():
        macro_libs.add(library_dir / f"{cell}.lib")
    elif match:
        vt = vt_names[match.group(1)]
        standard_libs.update(path for path in library_dir.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*")
                             if "FAKE" not in path.name)
    else:
        stop(f"no Liberty view for cell {cell}")

library = {}
for path in sorted(standard_libs | macro_libs):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        depth, cell, group, group_depth = 0, None, None, 0
        for line in handle:
            match = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if match:
                kind, arguments = match.groups()
                if kind == "cell":
                    cell = {"pins": {}, "ff": None, "icg": False}
                    library[arguments.strip()] = cell
                    cell_depth = depth
                elif cell is not None and depth == cell_depth + 1:
                    group = {"kind": kind, "args": arguments}
                    group_depth = depth
                    if kind in ("pin", "bus"):
                        cell["pins"][arguments.strip()] = group
                    elif kind == "ff":
                        cell["ff"] = group
            elif cell is not None:
                attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if attribute:
                    key, value = attribute.groups()
                    if depth == cell_depth + 1 and key == "clock_gating_integrated_cell":
                        cell["icg"] = True
                    elif group is not None and depth == group_depth + 1:
                        group.setdefault(key, value.strip())
            depth += line.count("{") - line.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
            if group is not None and depth <= group_depth:
                group = None


def evaluate(expression, values):
    """Value of a Liberty boolean function for the given pin values."""
    words = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    position = [0]

    def peek():
        return words[position[0]] if position[0] < len(words) else None

    def take():
        position[0] += 1
        return words[position[0] - 1]

    def primary():
        word = take()
        if word == "!":
            value = 1 - primary()
        elif word == "(":
            value = either()
            take()
        elif word in ("0", "1"):
            value = int(word)
        else:
            value = values[word]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def both():
        value = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value |= both()
        return value

    return either()


def inputs_of(cell):
    return [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]


def outputs_of(cell):
    return [name for name, pin in cell["pins"].items() if pin.get("direction") == "output"]


kinds = {}
for name in cell_types:
    cell = library.get(name)
    if cell is None and name in unconnected and name not in connected:
        physical_only.add(name)
        continue
    if cell is None:
        stop(f"cell {name} not found in its Liberty view")
    inputs, outputs = inputs_of(cell), outputs_of(cell)
    if cell["ff"] and "SI" in inputs and "SE" in inputs:
        state, complement = [word.strip() for word in cell["ff"]["args"].split(",")]
        polarity = {}
        for output in outputs:
            seen = []
            for scan_bit in (0, 1):
                values = {pin: 0 for pin in inputs}
                values.update(SE=1, SI=scan_bit)
                next_state = evaluate(cell["ff"]["next_state"], values)
                seen.append(evaluate(cell["pins"][output]["function"],
                                     {state: next_state, complement: 1 - next_state}))
            if seen not in ([0, 1], [1, 0]):
                stop(f"{name}: SE does not select SI to {output}")
            polarity[output] = seen[0]
        kinds[name] = ("scan", polarity)
    elif len(inputs) == 1 and len(outputs) == 1 and "function" in cell["pins"][outputs[0]]:
        function = cell["pins"][outputs[0]]["function"]
        seen = [evaluate(function, {inputs[0]: bit}) for bit in (0, 1)]
        if seen == [0, 1]:
            kinds[name] = ("buffer", 0)
        elif seen == [1, 0]:
            kinds[name] = ("buffer", 1)

# Trace

loads = {}
drivers = {}
for cell, name, pins in instances:
    if cell in physical_only:
        continue
    definition = library[cell]
    for pin, words in pins.items():
        bits = expression_bits(words)
        if len(bits) != 1:
            continue
        net = find(bits[0])
        direction = definition["pins"].get(pin, {}).get("direction")
        if direction == "input":
            loads.setdefault(net, []).append((cell, name, pin))
        elif direction == "output":
            drivers[(name, pin)] = net


for port in ("scan_in", "scan_out"):
    span = ranges.get(port)
    if span is None or abs(span[0] - span[1]) + 1 != len(chains):
        stop(f"{top} has no {port}[{len(chains) - 1}:0] for the {len(chains)} chains of {chain_file}")

# Each chain is followed from its scan_in through buffers and inverters and
# compared with the chain file flop by flop, so a fault shows where it is.
outputs_at = {find(f"scan_out[{chain}]"): chain for chain in chains}
traced, traced_flops = {}, {}
for chain in chains:
    net, parity = find(f"scan_in[{chain}]"), 0
    flops, visited, after = [], set(), f"scan_in[{chain}]"
    while True:
        found, stack, seen = [], [(net, parity)], set()
        while stack:
            here, here_parity = stack.pop()
            if here in seen:
                continue
            seen.add(here)
            if here in outputs_at:
                found.append(("port", None, outputs_at[here], here_parity))
            for cell, name, pin in loads.get(here, []):
                kind = kinds.get(cell)
                if kind and kind[0] == "scan" and pin == "SI":
                    found.append(("flop", cell, name, here_parity))
                elif kind and kind[0] == "buffer":
                    output = outputs_of(library[cell])[0]
                    if (name, output) in drivers:
                        stack.append((drivers[(name, output)], here_parity ^ kind[1]))
        if not found:
            stop(f"chain {chain} is broken after {after}: no scan input or scan_out follows")
        if len(found) > 1:
            targets = ", ".join(f"{item[2]}/SI" if item[0] == "flop" else f"scan_out[{item[2]}]"
                                for item in found)
            stop(f"chain {chain} forks after {after}: {targets}")
        kind, cell, name, parity = found[0]
        if kind == "port" and name != chain:
            stop(f"chain {chain} ends at scan_out[{name}] after {after}")
        if kind == "port":
            break
        if name in visited:
            stop(f"chain {chain} loops at {name}")
        position = len(flops)
        listed = order[chain][position] if position < len(order[chain]) else "no flop"
        if listed != name.replace("\\", ""):
            stop(f"chain {chain}, flop {position}: {name} in the netlist, {listed} in {chain_file}")
        visited.add(name)
        flops.append(name)
        polarity = kinds[cell][1]
        outputs = [pin for pin in polarity if (name, pin) in drivers]
        if len(outputs) != 1:
            stop(f"chain {chain}: {name} has no single driven output")
        net, parity, after = drivers[(name, outputs[0])], parity ^ polarity[outputs[0]], name
    if not flops:
        stop(f"chain {chain} has no scan flop")
    traced[chain] = (len(flops), parity)
    traced_flops[chain] = flops

# Against the chain file

for chain in chains:
    clock, length = stated[chain]
    if length != len(traced_flops[chain]):
        stop(f"chain {chain}: {len(traced_flops[chain])} flops in the netlist, {length} in {chain_file}")

scan_flops = {name for cell, name, _ in instances if kinds.get(cell, ("",))[0] == "scan"}
chained = [name for chain in chains for name in traced_flops[chain]]
if len(set(chained)) != len(chained):
    stop("a scan flop lies on two chains")
unchained = sorted(scan_flops - set(chained))
if unchained:
    stop(f"{len(unchained)} scan flops on no chain, the first {unchained[0]}")

with open(build / "chains.txt", "w") as output:
    for chain in chains:
        length, parity = traced[chain]
        clock = stated[chain][0]
        output.write(f"{chain} {clock_ports[clock]} {length} {parity}\n")
        print(f"chain {chain}: {length} flops on {clock}, "
              f"{'inverting' if parity else 'non-inverting'}, as in the chain file")
print(f"{len(chained)} of {len(scan_flops)} scan flops on chains")

(build / "standard.list").write_text("".join(f"{path}\n" for path in sorted(standard_libs)))
(build / "macro.list").write_text("".join(f"{path}\n" for path in sorted(macro_libs)))

with open(build / "hand_models.v", "w") as output:
    for name in sorted(physical_only):
        output.write(f"module {name} ();\nendmodule\n\n")
    for name in cell_types:
        cell = library.get(name)
        if cell is None or not cell["icg"]:
            continue
        roles = {}
        for pin, group in cell["pins"].items():
            for role in ("clock", "enable", "test", "out"):
                if group.get(f"clock_gate_{role}_pin") == "true":
                    roles[role] = pin
        if set(roles) != {"clock", "enable", "test", "out"}:
            stop(f"clock gate {name} lacks a clock, enable, test or output pin")
        output.write(
            f"module {name} ({roles['clock']}, {roles['enable']}, {roles['test']}, {roles['out']});\n"
            f"  input {roles['clock']}, {roles['enable']}, {roles['test']};\n"
            f"  output {roles['out']};\n"
            f"  reg enabled;\n"
            f"  always_latch if (!{roles['clock']}) enabled = {roles['enable']} | {roles['test']};\n"
            f"  assign {roles['out']} = {roles['clock']} & enabled;\n"
            f"endmodule\n\n")
PYTHON
[[ $trace_status -ne 2 ]] || exit 1
[[ $trace_status -eq 0 ]] || fail "chain trace crashed with status $trace_status"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit's own Verilog models use delayed timing-check wires that Verilator
# rejects, so functional models are built from the Liberty views instead.
read_commands=""
while read -r lib; do
  [[ -n $lib ]] && read_commands+="read_liberty -ignore_miss_func $lib; "
done < "$build_dir/standard.list"
while read -r lib; do
  [[ -n $lib ]] && read_commands+="read_liberty -lib $lib; "
done < "$build_dir/macro.list"
read_commands+="write_verilog -noattr $build_dir/cell_models.v; "
read_commands+="write_verilog -noattr -blackboxes $build_dir/macro_models.v"
yosys -q -l "$build_dir/models.log" -p "$read_commands" > /dev/null \
  || fail "cell models (see $build_dir/models.log)"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

timeout "$build_limit" verilator --binary --timing -j 4 --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING \
  +define+DUT="$top" -Mdir "$build_dir/obj_dir" \
  "$root/tb/scan_shift_tb.sv" "$netlist" "$build_dir/cell_models.v" \
  "$build_dir/macro_models.v" "$build_dir/hand_models.v" \
  > "$build_dir/verilator.log" 2>&1 || fail "Verilator build failed or passed ${build_limit} s (see $build_dir/verilator.log)"

set +e
timeout "$run_limit" "$build_dir/obj_dir/Vscan_shift_tb" +chains="$build_dir/chains.txt" \
  +extra="$extra_cycles" | tee "$build_dir/sim.log"
status=${PIPESTATUS[0]}
set -e

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build_dir/sim.log" || true)
[[ -n $summary ]] || fail "simulation stopped without a result (status $status)"
echo "FIGURE scan_chains_shifted ${summary%% passed*}"
longest=$(awk '$3 > longest { longest = $3 } END { print longest }' "$build_dir/chains.txt")
echo "FIGURE scan_chain_longest $longest"
[[ $summary == *" 0 failed" ]] || fail "chains $summary"
[[ $status -eq 0 ]] || fail "simulation exited with status $status"
echo "PASS scan_shift_sim: every chain shifts its pattern in exactly its length"
