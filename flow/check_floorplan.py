# ============================================================================
# check_floorplan.py
# Placed layout held to the floorplan and scan plan
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--area", help="floorplan area report; default beside the DEF")
args = parser.parse_args()

failures = []

# The floorplan and scan plan of the specification
PLAN = {
    "target_utilization": 0.54,
    "aspect_ratio": 4.0,
    "macro_channel": 40.0,
    "scan_chains": 8,
    "scan_fabric_chain": 0,
    "signal_layers": "Metal2-Metal5",
    "max_layer": "Metal5",
}
ORIENTATION = {"north": "N", "south": "FS"}


def fail(text):
    failures.append(text)
    print(f"check_floorplan: FAIL {text}")


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

settings = {}
with open(args.settings) as handle:
    text = handle.read()
for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
    settings[match.group(1)] = match.group(2).strip("{}").split()


def setting(name, kind=float):
    if name not in settings:
        sys.exit(f"check_floorplan: settings hold no {name}")
    values = settings[name]
    return kind(values[0]) if len(values) == 1 else values


# The settings must hold the plan before the layout is held to it
for name, value in PLAN.items():
    given = setting(name, type(value))
    if given != value:
        fail(f"setting {name} is {given}, the plan {value}")
for row, orient in (("north", "R0"), ("south", "MX")):
    given = re.search(rf"^set\s+macro_orient\({row}\)\s+(\S+)", text, re.M)
    if not given or given.group(1) != orient:
        fail(f"setting macro_orient({row}) is {given.group(1) if given else 'missing'}, the plan {orient}")

channel = PLAN["macro_channel"]
utilization = PLAN["target_utilization"]
aspect = PLAN["aspect_ratio"]
plan = setting("macro_plan", str)
plan = [plan[index:index + 4] for index in range(0, len(plan), 4)]

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

masters = {}
for lef in args.lef:
    name = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and words[0] == "DIRECTION" and masters[name]["pins"]:
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
if not masters:
    sys.exit("check_floorplan: no LEF macros read")

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

with open(args.def_file) as handle:
    design = handle.read()

units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design).groups()]


def section(name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", design, re.S | re.M)
    if not found:
        sys.exit(f"check_floorplan: the DEF has no {name} section")
    return found.group(1)


rows = []
for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", design, re.M):
    site, x, y, count_x, count_y, step_x, step_y = match.groups()
    x, y = int(x) / units, int(y) / units
    rows.append((x, y, x + int(count_x) * int(step_x) / units, y + 3.78))
if not rows:
    sys.exit("check_floorplan: the DEF has no rows")

components = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.S | re.M):
    name, master, rest = match.groups()
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    if master not in masters:
        sys.exit(f"check_floorplan: no LEF for {master}")
    width, height = masters[master]["size"]
    if place:
        x, y = int(place.group(2)) / units, int(place.group(3)) / units
        orient = place.group(4)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
    else:
        orient, box = None, None
    components[name] = {"master": master, "orient": orient, "box": box}

pins = {}
for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section("PINS"), re.S | re.M):
    name, net, rest = match.groups()
    layer = re.search(r"\+ LAYER (\S+)", rest)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
    direction = re.search(r"\+ DIRECTION (\w+)", rest)
    pins[name] = {
        "net": net,
        "direction": direction.group(1) if direction else None,
        "layer": layer.group(1) if layer else None,
        "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
    }

nets = {}
net_layers = defaultdict(set)
for match in re.finditer(r"^\s*- (\S+)(.*?);", section("NETS"), re.S | re.M):
    name, rest = match.groups()
    nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
    for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", rest):
        net_layers[name].add(layer)
special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", section("SPECIALNETS")))

# ----------------------------------------------------------------------------
# Utilization and shape
# ----------------------------------------------------------------------------

core = (min(row[0] for row in rows), min(row[1] for row in rows),
        max(row[2] for row in rows), max(row[3] for row in rows))
core_width, core_height = core[2] - core[0], core[3] - core[1]
area_report = args.area or os.path.join(os.path.dirname(os.path.abspath(args.def_file)), "reports", "floorplan_area.txt")
figures = {}
with open(area_report) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
for key in ("cell_area_um2", "macro_area_um2", "core_area_um2"):
    if key not in figures:
        sys.exit(f"check_floorplan: {area_report} holds no {key}")
start = (figures["cell_area_um2"] + figures["macro_area_um2"]) / (core_width * core_height)
# The outline was frozen at 54%; a later netlist may start lower in it, down
# to the floor the settings give, and never higher
floor = setting("start_utilization_floor")
if start > utilization + 0.005 or start < floor:
    fail(f"starting utilization {start:.3f}, planned {utilization} and at least {floor}")
if abs(core_width * core_height - figures["core_area_um2"]) > 1.0:
    fail(f"core of {core_width:.2f} x {core_height:.2f} um differs from the floorplan's {figures['core_area_um2']:.0f} um2")
if abs(core_width / core_height - aspect) > 0.02 * aspect:
    fail(f"core aspect {core_width / core_height:.3f}, planned {aspect}")

cell_area = sum(
    (item["box"][2] - item["box"][0]) * (item["box"][3] - item["box"][1])
    for item in components.values()
    if item["box"] and masters[item["master"]]["class"] == "CORE"
)
macro_area = sum(
    (item["box"][2] - item["box"][0]) * (item["box"][3] - item["box"][1])
    for item in components.values()
    if item["box"] and masters[item["master"]]["class"] == "BLOCK"
)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

orientation = ORIENTATION
macros = {}
for path, kind, row, column in plan:
    found = [name for name, item in components.items()
             if masters[item["master"]]["class"] == "BLOCK" and (name == path or name.startswith(path + ".") or name.startswith(path + "/"))]
    if len(found) != 1:
        fail(f"{len(found)} macros under {path}")
        continue
    item = components[found[0]]
    box = item["box"]
    macros[path] = box
    if box is None:
        fail(f"macro {path} is not placed")
        continue
    if item["orient"] != orientation[row]:
        fail(f"macro {path} faces {item['orient']}, planned {orientation[row]}")
    edge = box[3] if row == "north" else box[1]
    if abs(edge - (core[3] if row == "north" else core[1])) > 0.01:
        fail(f"macro {path} is not flush with the {row} edge of the core")
    centre = (box[0] + box[2]) / 2
    wanted = {"west": core[0] + (box[2] - box[0]) / 2, "east": core[2] - (box[2] - box[0]) / 2,
              "centre": (core[0] + core[2]) / 2}[column]
    if abs(centre - wanted) > 0.5:
        fail(f"macro {path} stands at x {centre:.1f}, planned {wanted:.1f} ({column})")

# No cell in the channel around a macro
for name, item in components.items():
    if not item["box"] or masters[item["master"]]["class"] != "CORE":
        continue
    x0, y0, x1, y1 = item["box"]
    for path, box in macros.items():
        if box and x0 < box[2] + channel and x1 > box[0] - channel and y0 < box[3] + channel and y1 > box[1] - channel:
            fail(f"cell {name} lies in the channel of {path}")
            break
for row in rows:
    for path, box in macros.items():
        if box and row[0] < box[2] + channel - 0.01 and row[2] > box[0] - channel + 0.01 \
                and row[1] < box[3] + channel - 0.01 and row[3] > box[1] - channel + 0.01:
            fail(f"a row at y {row[1]:.2f} reaches into the channel of {path}")
            break

# Three in five registers of each column's modules lie in that column; the
# centre spills towards the result pins in the spans beside u_fifo_hi
columns = re.search(r"^set\s+placement_columns\s+\{(.*?)^\}", text, re.M | re.S)
if not columns:
    sys.exit("check_floorplan: settings hold no placement_columns")
centre_box = macros.get("u_fifo_lo")
if centre_box:
    bounds = {"west": (core[0], centre_box[0]), "centre": (centre_box[0], centre_box[2]), "east": (centre_box[2], core[2])}
    for column, modules in re.findall(r"(\w+)\s+\{([^}]*)\}", columns.group(1)):
        prefixes = tuple(module + "." for module in modules.split())
        inside = total = 0
        for name, item in components.items():
            if item["box"] and masters[item["master"]]["class"] == "CORE" and name.replace("\\", "").startswith(prefixes):
                total += 1
                inside += bounds[column][0] <= (item["box"][0] + item["box"][2]) / 2 <= bounds[column][1]
        if total and inside < 0.6 * total:
            fail(f"only {inside} of {total} cells of the {column} column lie in it")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

north_bottom = min(macros[path][1] for path, kind, row, column in plan if row == "north" and macros.get(path))
south_top = max(macros[path][3] for path, kind, row, column in plan if row == "south" and macros.get(path))


def spans(row):
    boxes = sorted(macros[path] for path, kind, side, column in plan if side == row and macros.get(path))
    return [(left[2] + channel, right[0] - channel) for left, right in zip(boxes, boxes[1:])]


edges = {"west": setting("west_pins", str),
         "north": setting("north_west_pins", str) + setting("north_east_pins", str),
         "south": setting("south_pins", str)}


def side_of(name):
    for side, patterns in edges.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


allowed_layers = {setting("pin_layer_h", str), setting("pin_layer_v", str)}
for name, pin in pins.items():
    if pin["net"] in ("VDD", "VSS"):
        continue
    side = side_of(name.replace("\\", ""))
    if side is None:
        fail(f"pin {name} belongs to no edge of the plan")
        continue
    if pin["at"] is None:
        fail(f"pin {name} is not placed")
        continue
    if pin["layer"] not in allowed_layers:
        fail(f"pin {name} is on {pin['layer']}")
    x, y = pin["at"]
    if side == "west":
        if x > die[0] + 1.0 or not south_top + channel <= y <= north_bottom - channel:
            fail(f"pin {name} at {x:.1f} {y:.1f} is not on the west edge inside the middle band")
    else:
        edge = die[3] if side == "north" else die[1]
        if abs(y - edge) > 1.0 or not any(low <= x <= high for low, high in spans(side)):
            fail(f"pin {name} at {x:.1f} {y:.1f} is not on the {side} edge beside the centre macro")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

driver = {}
loads = defaultdict(list)
for net, terminals in nets.items():
    for inst, pin in terminals:
        if inst == "PIN":
            if pins.get(pin, {}).get("direction") == "INPUT":
                driver[net] = ("PIN", pin)
            continue
        master = components[inst]["master"]
        if masters[master]["pins"].get(pin) == "OUTPUT":
            driver[net] = (inst, pin)
        else:
            loads[net].append((inst, pin))
pin_net = {}
for net, terminals in nets.items():
    for inst, pin in terminals:
        pin_net[(inst, pin)] = net


def is_flop(inst):
    return inst in components and "SCD" in masters[components[inst]["master"]]["pins"]


def clock_port(inst):
    net = pin_net.get((inst, "CLK"))
    for _ in range(64):
        if net not in driver:
            return None
        source, pin = driver[net]
        if source == "PIN":
            return pin
        inputs = masters[components[source]["master"]]["pins"]
        net = pin_net.get((source, "CLK" if "CLK" in inputs else "A"))
    return None


def is_buffer(inst):
    return components[inst]["master"].startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_"))


def inverts(inst):
    return components[inst]["master"].startswith("sg13g2_inv_")


# Test inputs reached from a net through buffers, delay cells and inverter
# pairs, since repair may hang a test input on an equal net
def scan_loads(net):
    found, todo, done = [], [(net, False)], set()
    while todo:
        net, inverted = todo.pop()
        if net in done:
            continue
        done.add(net)
        for inst, pin in loads.get(net, []):
            if pin == "SCD":
                found.append((inst, inverted))
            elif is_buffer(inst):
                output = "Y" if inverts(inst) else "X"
                todo.append((pin_net.get((inst, output)), inverted ^ inverts(inst)))
    return found


# The register output behind a net, and whether it arrives inverted
def source_register(net):
    inverted = False
    for _ in range(64):
        if net not in driver or driver[net][0] == "PIN":
            return None, inverted
        inst, pin = driver[net]
        if is_flop(inst):
            return inst, inverted
        if not is_buffer(inst):
            return None, inverted
        inverted ^= inverts(inst)
        net = pin_net.get((inst, "A"))
    return None, inverted


def tied(net):
    for _ in range(8):
        if net not in driver or driver[net][0] == "PIN":
            return False
        source = driver[net][0]
        master = components[source]["master"]
        if master.startswith("sg13g2_tie"):
            return True
        if not master.startswith("sg13g2_buf_"):
            return False
        net = pin_net.get((source, "A"))
    return False


# A first synchronizer stage samples the other domain, an asynchronous input,
# or a constant under a reset of its own (a reset synchronizer). A register
# whose data and reset are both tied holds a constant and samples nothing.
def first_stage(inst, domain):
    net = pin_net.get((inst, "D"))
    for _ in range(8):
        if net not in driver:
            return False
        source, pin = driver[net]
        if source == "PIN":
            return pin in sync_sources
        master = components[source]["master"]
        if master.startswith("sg13g2_tie"):
            return not tied(pin_net.get((inst, "RESET_B")))
        if is_flop(source):
            return clock_port(source) != domain
        if not master.startswith("sg13g2_buf_"):
            return False
        net = pin_net.get((source, "A"))
    return False


sync_sources = setting("sync_sources", str)
chain_count = PLAN["scan_chains"]
fabric_chain = PLAN["scan_fabric_chain"]
flops = {name for name in components if is_flop(name)}
domains = {name: clock_port(name) for name in flops}
seen = set()
lengths = {}
for chain in range(chain_count):
    net = pins.get(f"scan_in[{chain}]", {}).get("net")
    domain = "clk_fabric" if chain == fabric_chain else "clk_core"
    walked = []
    while net is not None:
        nxt = scan_loads(net)
        if not nxt:
            break
        if len(nxt) > 1:
            fail(f"chain {chain} forks at net {net}")
            break
        inst, inverted = nxt[0]
        if inverted:
            fail(f"chain {chain} reaches {inst} inverted")
        if inst in seen:
            fail(f"chain {chain} meets {inst} a second time")
            break
        seen.add(inst)
        walked.append(inst)
        if domains[inst] != domain:
            fail(f"chain {chain} holds {inst} of {domains[inst]}")
        net = pin_net.get((inst, "Q"))
    lengths[chain] = len(walked)
    if not walked:
        fail(f"chain {chain} holds no flop")
        continue
    last, inverted = source_register(pins.get(f"scan_out[{chain}]", {}).get("net"))
    if last != walked[-1] or inverted:
        fail(f"chain {chain} does not end on scan_out[{chain}]")
    if first_stage(walked[-1], domain):
        fail(f"chain {chain} ends on the synchronizer stage {walked[-1]}")
missing = flops - seen
if missing:
    fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
core_lengths = [lengths[chain] for chain in lengths if chain != fabric_chain]
if core_lengths and max(core_lengths) - min(core_lengths) > 1:
    fail(f"clk_core chains are unbalanced: {core_lengths}")
if lengths.get(fabric_chain, 0) != sum(1 for name in flops if domains[name] == "clk_fabric"):
    fail("chain 0 does not hold every clk_fabric flop")
plain = [name for name, item in components.items() if re.match(r"sg13g2_(df|dlh|dll)", item["master"])]
if plain:
    fail(f"{len(plain)} plain registers or latches, such as {plain[0]}")

reported = {}
with open(args.chains) as handle:
    for line in handle:
        match = re.match(r"chain (\d+) (\S+)\s+(\d+) flops", line)
        if match:
            reported[int(match.group(1))] = int(match.group(3))
for chain, length in lengths.items():
    if reported.get(chain) not in (None, length) and reported.get(chain, 0) > length:
        fail(f"chain {chain} holds {length} flops, the stitch report {reported[chain]}")

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

for name, layers in net_layers.items():
    if layers & {"TopMetal1", "TopMetal2"}:
        fail(f"signal net {name} is routed on {sorted(layers & {'TopMetal1', 'TopMetal2'})}")
        break
if "TopMetal2" in special_layers:
    fail("the supply grid uses TopMetal2")

print(f"check_floorplan: core {core_width:.2f} x {core_height:.2f} um, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
      f"start {100 * start:.1f}%, placed {100 * (cell_area + macro_area) / (core_width * core_height):.1f}%, "
      f"chains {[lengths[chain] for chain in sorted(lengths)]}")
if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: pass")
