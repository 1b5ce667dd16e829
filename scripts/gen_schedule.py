#!/usr/bin/env python3
# ============================================================================
# gen_schedule.py
# Modulo schedule generator for the observation lane
# ============================================================================

import csv
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OPERATIONS_CSV = os.path.join(ROOT, "model", "operations.csv")
UNITS_CSV = os.path.join(ROOT, "model", "units.csv")
PACKAGE_SV = os.path.join(ROOT, "rtl", "rja_schedule_pkg.sv")
SHARED_SV = os.path.join(ROOT, "rtl", "rja_pkg.sv")
SUMMARY_RST = os.path.join(ROOT, "doc", "schedule.rst")

VARIANTS = (4, 5, 6)
PRODUCT_SLOTS = 96
LATENCY_BOUND = 57


def shared_constant(name):
    """A constant of the shared package, which also gives it to the lane."""
    with open(SHARED_SV) as handle:
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, handle.read())
    if not match:
        raise SystemExit("%s not found in the shared package" % name)
    return int(match.group(1))


FETCH_LEAD = shared_constant("FETCH_LEAD")

# Multiplier pipeline and port limits
MULT_RESULT_DELAY = 3
A_BITS = 20
B_BITS = 18
BUS_BITS = 37
ACC_BITS = 42

# Function latencies raised above the operation list for timing
LATENCY_OVERRIDE = {"pack": 2}

# Schedule search: attempts per latency target and steps per attempt
SEARCH_ATTEMPTS = 60
SEARCH_BUDGET = 8000

UNITS = ("transform", "reciprocal", "projection", "weight", "jacobian")

# ----------------------------------------------------------------------------
# Record fields
# ----------------------------------------------------------------------------

# name, bits, signed, fill event (0 dispatch, 1 landmark word, 2..5 pose words)
FIELDS = [
    ("px", 20, True, 1), ("py", 20, True, 1), ("pz", 20, True, 1),
    ("r00", 16, True, 2), ("r01", 16, True, 2), ("r02", 16, True, 2),
    ("r10", 16, True, 2), ("r11", 16, True, 3), ("r12", 16, True, 3),
    ("r20", 16, True, 3), ("r21", 16, True, 3), ("r22", 16, True, 4),
    ("tx", 20, True, 4), ("ty", 20, True, 4), ("tz", 20, True, 5),
    ("du", 17, True, 0), ("dv", 17, True, 0),
    ("fx", 16, False, 0), ("fy", 16, False, 0),
    ("k1", 16, True, 0), ("k2", 16, True, 0),
    ("p1", 16, True, 0), ("p2", 16, True, 0),
    ("p1x3", 18, True, 0), ("p2x3", 18, True, 0),
    ("rscale", 17, False, 0), ("qone", 16, True, 0),
    ("cauchy", 1, False, 0), ("mindepth", 19, False, 0),
    ("present", 1, False, 0),
    ("landmark", 9, False, 0), ("keyframe", 7, False, 0), ("camera", 2, False, 0),
]
FIELD_NAMES = [f[0] for f in FIELDS]

# Function outputs: bits, signed
FUNCTION_VALUES = {
    "zbad": (1, False), "zm": (19, False), "zp": (5, False), "zy0": (17, False),
    "r2": (18, True), "u1": (18, True), "u2": (18, True),
    "wone": (1, False), "rm": (19, False), "rE": (6, False), "ry0": (17, False),
}

# Pack inputs of the exponent stage and of the mantissa stage
PACK_POSE = ["Hu1", "Hu2", "Hu3", "Ru1", "Ru2", "Ru3",
             "Hv1", "Hv2", "Hv3", "Rv1", "Rv2", "Rv3"]
PACK_LANDMARK = ["Lu1", "Lu2", "Lu3", "Lv1", "Lv2", "Lv3"]
PACK_STAGE_B_ONLY = ["eu", "ev", "w", "wone", "zbad"]
PACK_FIELDS = ["landmark", "keyframe", "camera"]

FORMATS = ("s16", "s18", "s20", "s37", "u16")


def pack_offset(name):
    """Cycles from a pack input being readable to the landmark exponent stage.

    The pose block is packed at least two cycles ahead of the landmark block,
    in an exponent cycle and two mantissa cycles that share the shifters with
    the landmark mantissa cycle. The residuals and the weight are read only in
    that last cycle.
    """
    if name in PACK_POSE:
        return 2
    if name in PACK_STAGE_B_ONLY:
        return -1
    return 0
FLAG_CLASSES = ("I", "J", "R", "W")


class ScheduleError(Exception):
    pass


# ----------------------------------------------------------------------------
# Input tables
# ----------------------------------------------------------------------------

def read_operations():
    ops = []
    with open(OPERATIONS_CSV, newline="") as handle:
        for row in csv.DictReader(handle):
            terms = []
            for i in (1, 2, 3):
                if row["a%d" % i]:
                    terms.append({
                        "a": row["a%d" % i], "b": row["b%d" % i],
                        "s": int(row["s%d" % i]), "n": int(row["n%d" % i]),
                    })
            width = row["width"]
            if width.startswith("u"):
                bits, signed = int(width[1:]), False
            else:
                bits, signed = int(width), True
            shift = row["shift"]
            ops.append({
                "name": row["name"], "unit": row["unit"], "terms": terms,
                "addend": row["addend"] or None,
                "cneg": int(row["cneg"] or 0), "cshift": int(row["cshift"] or 0),
                "shift": int(shift) if shift.isdigit() else shift,
                "bits": bits, "signed": signed, "frac": int(row["frac"]),
                "flag": row["flag"] if row["flag"] != "-" else None,
            })
    return ops


def read_units():
    functions = []
    with open(UNITS_CSV, newline="") as handle:
        for row in csv.DictReader(handle):
            functions.append({
                "name": row["function"], "unit": row["unit"],
                "inputs": row["inputs"].split(";"),
                "outputs": row["outputs"].split(";"),
                "latency": int(row["latency"]),
            })
    return functions


def build_values(ops, functions):
    values = {}
    for op in ops:
        values[op["name"]] = {
            "unit": op["unit"], "bits": op["bits"], "signed": op["signed"],
            "producer": ("op", op["name"]),
        }
    for function in functions:
        for name in function["outputs"]:
            if name in FUNCTION_VALUES:
                bits, signed = FUNCTION_VALUES[name]
                values[name] = {
                    "unit": function["unit"], "bits": bits, "signed": signed,
                    "producer": ("function", function["name"]),
                }
    # wsel is written with ry1 and chosen by the camera's robust kind
    values["wsel"] = {"unit": "weight", "bits": 18, "signed": True,
                      "producer": ("op", "ry1")}
    return values


def operand_kind(name, values):
    if name.startswith("#"):
        return "const"
    if name in values:
        return "value"
    if name in FIELD_NAMES:
        return "field"
    raise ScheduleError("unknown operand %s" % name)


def operand_format(name, values):
    if name.startswith("#"):
        number = int(name[1:])
        return max(number.bit_length() + 1, 2), True
    if name in values:
        return values[name]["bits"], values[name]["signed"]
    field = FIELDS[FIELD_NAMES.index(name)]
    return field[1], field[2]


def signed_span(name, values):
    """Operand width once placed on a signed port."""
    bits, signed = operand_format(name, values)
    return bits if signed else bits + 1


def check_operation_list(ops, values):
    for op in ops:
        for term in op["terms"]:
            for port, limit in (("a", A_BITS), ("b", B_BITS)):
                span = signed_span(term[port], values)
                if port == "a":
                    span += term["s"]
                if span > limit:
                    raise ScheduleError("%s: operand %s needs %d bits on port %s"
                                        % (op["name"], term[port], span, port))
        if isinstance(op["shift"], str) and len(op["terms"]) != 1:
            raise ScheduleError("%s: variable shift on a chain" % op["name"])
        bound = 0
        for term in op["terms"]:
            bound += (1 << (signed_span(term["a"], values) - 1)) * \
                     (1 << (signed_span(term["b"], values) - 1)) << term["s"]
        if op["addend"]:
            bound += (1 << (signed_span(op["addend"], values) - 1)) << op["cshift"]
        bound += 1 << 36
        if bound >= 1 << (ACC_BITS - 1):
            raise ScheduleError("%s: accumulator too narrow" % op["name"])


# ----------------------------------------------------------------------------
# Scheduling
# ----------------------------------------------------------------------------

def operation_inputs(op):
    """Names read by an operation with their read offset from the chain start."""
    reads = []
    for term in op["terms"]:
        reads.append(term["a"])
        reads.append(term["b"])
    return reads


def longest_paths(ops, functions, values):
    """Cycles from the start of each node to the result beats, ignoring resources."""
    consumers = {}
    for op in ops:
        n = len(op["terms"])
        for name in operation_inputs(op):
            consumers.setdefault(name, []).append((("op", op["name"]), 0))
        if op["addend"]:
            consumers.setdefault(op["addend"], []).append((("op", op["name"]), n))
        if op["shift"] == "zp+2":
            consumers.setdefault("zp", []).append((("op", op["name"]), 1))
        if op["shift"] == "wshift":
            consumers.setdefault("rE", []).append((("op", op["name"]), 1))
            consumers.setdefault("wsel", [])
    for function in functions:
        for name in function["inputs"]:
            offset = -pack_offset(name) if function["name"] == "pack" else 0
            consumers.setdefault(name, []).append((("function", function["name"]), offset))
    consumers.setdefault("ry1", []).extend(consumers.get("wsel", []))

    latency = {}
    for op in ops:
        latency[("op", op["name"])] = len(op["terms"]) + MULT_RESULT_DELAY - 1
    for function in functions:
        latency[("function", function["name"])] = function_latency(function)

    outputs = {("op", op["name"]): [op["name"]] for op in ops}
    for function in functions:
        outputs[("function", function["name"])] = function["outputs"]

    memo = {}

    def path(node):
        if node in memo:
            return memo[node]
        best = latency[node] if node == ("function", "pack") else 0
        for name in outputs[node]:
            for consumer, offset in consumers.get(name, []):
                best = max(best, latency[node] + path(consumer) - offset)
        memo[node] = best
        return best

    return {node: path(node) for node in latency}


def function_latency(function):
    return LATENCY_OVERRIDE.get(function["name"], function["latency"])


def copy_index(write, read, ii):
    """Copy that holds a value written at the end of cycle `write` when read in `read`."""
    if read <= write:
        raise ScheduleError("read before write")
    if read <= write + ii:
        return 0
    return read // ii - (write + 1) // ii


def operation_needs(op):
    """Every value name an operation reads."""
    names = operation_inputs(op)
    if op["addend"]:
        names.append(op["addend"])
    if op["shift"] == "zp+2":
        names.append("zp")
    if op["shift"] == "wshift":
        names.append("rE")
    return names


def chain_start(op, ready):
    """Earliest first issue of a chain, with its terms ordered by operand readiness."""
    n = len(op["terms"])
    terms = sorted(range(n), key=lambda i: (max(ready(op["terms"][i]["a"]),
                                                ready(op["terms"][i]["b"])), i))
    start = 0
    for position, index in enumerate(terms):
        term = op["terms"][index]
        start = max(start, ready(term["a"]) - position, ready(term["b"]) - position)
    if op["addend"]:
        start = max(start, ready(op["addend"]) - n)
    if op["shift"] == "zp+2":
        start = max(start, ready("zp") - 1)
    if op["shift"] == "wshift":
        start = max(start, ready("rE") - 1)
    return start, terms


class Schedule:
    """A complete schedule: placements, value times and unit function times."""

    def __init__(self, mults, ops, functions, values, ii=None):
        self.mults = mults
        self.ii = ii or -(-PRODUCT_SLOTS // mults)
        self.ops = ops
        self.op_by_name = {op["name"]: op for op in ops}
        self.functions = functions
        self.values = values
        self.busy = [[None] * self.ii for _ in range(mults)]
        self.avail = {}
        self.write = {}
        self.placed = {}
        self.function_time = {}

    def ready(self, name):
        if operand_kind(name, self.values) != "value":
            return 0
        return self.avail.get(name)

    def inputs_known(self, op):
        return all(self.ready(name) is not None for name in operation_needs(op))

    def settle_functions(self):
        changed = True
        while changed:
            changed = False
            for function in self.functions:
                name = function["name"]
                if name in self.function_time:
                    continue
                times = []
                for value in function["inputs"]:
                    ready = self.ready(value)
                    if ready is None:
                        break
                    if name == "pack":
                        ready += pack_offset(value)
                    times.append(ready)
                else:
                    tau = max(times)
                    self.function_time[name] = tau
                    latency = function_latency(function)
                    for value in function["outputs"]:
                        if value in self.values:
                            self.write[value] = tau + latency - 1
                            self.avail[value] = tau + latency
                    changed = True

    def apply(self, mult, start):
        """Take placements (None for as early as possible) and derive every time."""
        pending = [op["name"] for op in self.ops]
        self.settle_functions()
        while pending:
            ready = [name for name in pending if self.inputs_known(self.op_by_name[name])]
            name = min(ready, key=lambda n: (start[n] if start else 0, pending.index(n)))
            op = self.op_by_name[name]
            n = len(op["terms"])
            earliest, terms = chain_start(op, self.ready)
            t = start[name] if start else earliest
            m = mult[name] if mult else self.ops.index(op)
            if t < earliest:
                raise ScheduleError("%s starts before its operands" % name)
            for i, index in enumerate(terms):
                if self.busy[m][(t + i) % self.ii] is not None:
                    raise ScheduleError("slot taken")
                self.busy[m][(t + i) % self.ii] = (name, index, i)
            last = t + n - 1
            self.placed[name] = {"mult": m, "start": t, "order": terms, "last": last}
            self.write[name] = last + MULT_RESULT_DELAY - 1
            self.avail[name] = last + MULT_RESULT_DELAY
            if name == "ry1":
                self.write["wsel"] = self.write["ry1"]
                self.avail["wsel"] = self.avail["ry1"]
            pending.remove(name)
            self.settle_functions()
        pack = self.function_time["pack"]
        self.latency = pack + function_latency(next(f for f in self.functions
                                                    if f["name"] == "pack"))
        self.out_slot = self.latency % self.ii


def unbounded_starts(ops, functions, values):
    """Earliest start of every operation with a multiplier of its own."""
    s = Schedule(len(ops), ops, functions, values, ii=4 * PRODUCT_SLOTS)
    s.apply(None, None)
    return {name: place["start"] for name, place in s.placed.items()}, s.latency


def dependents(ops, functions):
    """For each operation, the operations whose start can depend on its result."""
    readers = {}
    for op in ops:
        for name in operation_needs(op):
            readers.setdefault(name, set()).add(("op", op["name"]))
    for function in functions:
        for name in function["inputs"]:
            readers.setdefault(name, set()).add(("function", function["name"]))
    outputs = {function["name"]: function["outputs"] for function in functions}
    result = {}
    for op in ops:
        found = set()
        names = [op["name"]] + (["wsel"] if op["name"] == "ry1" else [])
        while names:
            name = names.pop()
            for kind, who in readers.get(name, ()):
                if kind == "op" and who not in found:
                    found.add(who)
                elif kind == "function":
                    names.extend(outputs[who])
        result[op["name"]] = found
    return result


class ModuloScheduler:
    """Iterative modulo scheduling with eviction, against a latency target.

    Operations are taken in order of their longest path to the result beats
    and placed at the earliest cycle that their operands and a free run of
    slots allow, with the multiplier that already reads most of their
    operands. Where no slot is free within the target, the cheapest set of
    placed chains is evicted and scheduled again.
    """

    def __init__(self, mults, ops, functions, values, height, earliest, target, rng, followers):
        self.mults = mults
        self.ii = -(-PRODUCT_SLOTS // mults)
        self.ops = ops
        self.op_by_name = {op["name"]: op for op in ops}
        self.values = values
        self.height = height
        self.earliest = earliest
        self.target = target
        self.rng = rng
        self.followers = followers
        self.start = {}
        self.mult = {}
        self.cache = {}
        self.slots = [[None] * self.ii for _ in range(mults)]
        self.producer = {op["name"]: ("op", op["name"]) for op in ops}
        self.producer["wsel"] = ("op", "ry1")
        for function in functions:
            for name in function["outputs"]:
                self.producer[name] = ("function", function)

    def avail(self, name):
        """Cycle from which a value can be read; a lower bound for unplaced producers."""
        if name not in self.cache:
            self.cache[name] = self.find_avail(name)
        return self.cache[name]

    def find_avail(self, name):
        if operand_kind(name, self.values) != "value":
            return 0
        what, who = self.producer[name]
        if what == "op":
            n = len(self.op_by_name[who]["terms"])
            start = self.start.get(who, self.earliest[who])
            return start + n - 1 + MULT_RESULT_DELAY
        times = []
        for value in who["inputs"]:
            t = self.avail(value)
            if who["name"] == "pack":
                t += pack_offset(value)
            times.append(t)
        return max(times) + function_latency(who)

    def est(self, op):
        return chain_start(op, self.avail)[0]

    def shared(self, op, m):
        names = set()
        for other, where in self.mult.items():
            if where == m:
                for term in self.op_by_name[other]["terms"]:
                    names.update((("a", term["a"]), ("b", term["b"])))
        return sum((("a", term["a"]) in names) + (("b", term["b"]) in names) for term in op["terms"])

    def occupants(self, m, t, n):
        return {self.slots[m][(t + i) % self.ii] for i in range(n)} - {None}

    def put(self, name, m, t):
        n = len(self.op_by_name[name]["terms"])
        for i in range(n):
            self.slots[m][(t + i) % self.ii] = name
        self.start[name] = t
        self.mult[name] = m
        self.cache = {}

    def remove(self, name):
        m = self.mult.pop(name)
        t = self.start.pop(name)
        self.cache = {}
        n = len(self.op_by_name[name]["terms"])
        for i in range(n):
            self.slots[m][(t + i) % self.ii] = None

    def run(self, budget):
        previous = {}
        queue = [op["name"] for op in self.ops]
        while queue:
            budget -= 1
            if budget < 0:
                return False
            queue.sort(key=lambda name: (-self.height[("op", name)], name))
            name = queue.pop(0)
            op = self.op_by_name[name]
            n = len(op["terms"])
            low = self.est(op)
            if name in previous:
                low = max(low, min(previous[name] + 1, low + self.ii - 1))
            latest = max(low, self.target - self.height[("op", name)])
            window = range(low, min(latest, low + self.ii - 1) + 1)
            choice = None
            for t in window:
                free = [m for m in range(self.mults) if not self.occupants(m, t, n)]
                if free:
                    choice = (t, max(free, key=lambda m: (self.shared(op, m), self.rng.random())))
                    break
            if choice is None:
                options = []
                for t in window:
                    for m in range(self.mults):
                        evicted = self.occupants(m, t, n)
                        cost = sum(len(self.op_by_name[e]["terms"]) for e in evicted)
                        options.append((cost, t, self.rng.random(), m, evicted))
                cost, t, _, m, evicted = min(options, key=lambda x: x[:3])
                for other in evicted:
                    self.remove(other)
                    queue.append(other)
                choice = (t, m)
            t, m = choice
            self.put(name, m, t)
            previous[name] = t
            # Operations that now start before their operands are taken off again
            for other in self.followers[name]:
                if other in self.start and self.est(self.op_by_name[other]) > self.start[other]:
                    self.remove(other)
                    queue.append(other)
        return True


def schedule_variant(mults, ops, functions, values):
    """Smallest latency reached by modulo scheduling, trying targets upwards from the bound.

    Among the schedules of the smallest latency found, the one with the
    fewest operand inputs, copies and record bits is kept.
    """
    height = longest_paths(ops, functions, values)
    earliest, bound = unbounded_starts(ops, functions, values)
    followers = dependents(ops, functions)
    best = None
    for target in range(bound, bound + 30):
        rng = random.Random(1000 * mults + target)
        for _ in range(SEARCH_ATTEMPTS):
            ims = ModuloScheduler(mults, ops, functions, values, height, earliest,
                                  target, rng, followers)
            if not ims.run(SEARCH_BUDGET):
                continue
            schedule = Schedule(mults, ops, functions, values)
            schedule.apply(ims.mult, ims.start)
            collect_reads(schedule)
            cost = (schedule.latency, hardware_cost(schedule))
            if best is None or cost < best[0]:
                best = (cost, schedule)
        if best is not None and best[0][0] <= target:
            break
    if best is None:
        raise ScheduleError("no schedule at M=%d" % mults)
    best[1].bound = bound
    return best[1]


# ----------------------------------------------------------------------------
# Reads, copies and frames
# ----------------------------------------------------------------------------

def collect_reads(s):
    """Every read as (reader, port, name, cycle)."""
    reads = []
    op_by_name = {op["name"]: op for op in s.ops}
    for name, place in s.placed.items():
        op = op_by_name[name]
        for position, index in enumerate(place["order"]):
            term = op["terms"][index]
            t = place["start"] + position
            reads.append((name, "a%d" % index, term["a"], t))
            reads.append((name, "b%d" % index, term["b"], t))
        if op["addend"] and not op["addend"].startswith("#"):
            reads.append((name, "addend", op["addend"], place["last"] + 1))
        if op["shift"] == "zp+2":
            reads.append((name, "shift", "zp", place["last"] + 1))
        if op["shift"] == "wshift":
            reads.append((name, "shift", "rE", place["last"] + 1))
    # wsel takes the robust kind when ry1 is written
    reads.append(("wsel", "cauchy", "cauchy", s.write["ry1"]))
    for function in s.functions:
        tau = s.function_time[function["name"]]
        if function["name"] == "pack":
            # The pose block is packed early enough, and late enough not to
            # overwrite the beats of the observation before.
            pose = max(max(s.avail[v] for v in PACK_POSE + ["zp"]), tau + 2 - s.ii)
            s.pose_time = pose
            for value in PACK_POSE + ["zp"]:
                reads.append(("pack_pose", "exponent", value, pose))
            for value in PACK_POSE[:6]:
                reads.append(("pack_pose", "mantissa", value, pose + 1))
            for value in PACK_POSE[6:]:
                reads.append(("pack_pose", "mantissa", value, pose + 2))
            for value in PACK_LANDMARK + ["zp"]:
                reads.append(("pack", "exponent", value, tau))
            for value in PACK_LANDMARK + PACK_STAGE_B_ONLY + PACK_FIELDS:
                reads.append(("pack", "mantissa", value, tau + 1))
        else:
            for value in function["inputs"]:
                reads.append((function["name"], value, value, tau))
    # The result of an observation is claimed one interval before it leaves
    reads.append(("result", "present", "present", s.latency - s.ii))
    s.reads = reads

    s.copies = {name: 1 for name in s.values}
    s.read_copy = {}
    s.depth = {name: 1 for name in FIELD_NAMES}
    s.read_frame = {}
    for reader, port, name, t in reads:
        kind = operand_kind(name, s.values)
        if kind == "value":
            if t < s.avail[name]:
                raise ScheduleError("%s reads %s at %d before %d" % (reader, name, t, s.avail[name]))
            j = copy_index(s.write[name], t, s.ii)
            s.copies[name] = max(s.copies[name], j + 1)
            s.read_copy[(reader, port, name)] = (name, j)
        elif kind == "field":
            if t < 0:
                raise ScheduleError("field read before slot 0")
            frame = t // s.ii
            s.depth[name] = max(s.depth[name], -(-(t + FETCH_LEAD) // s.ii), frame + 1)
            s.read_frame[(reader, port, name)] = (name, frame)
    s.flag_frames = (s.function_time["pack"] + 1) // s.ii + 1
    build_sources(s)


def build_sources(s):
    """Global operand sources: value copies, field frames and constants."""
    sources = []
    index = {}
    value_names = list(s.values)
    for name in value_names:
        for j in range(s.copies[name]):
            index[("value", name, j)] = len(sources)
            bits, signed = s.values[name]["bits"], s.values[name]["signed"]
            sources.append(("value", name, j, bits, signed))
    used_frames = sorted(set(s.read_frame.values()), key=lambda x: (FIELD_NAMES.index(x[0]), x[1]))
    for name, frame in used_frames:
        index[("field", name, frame)] = len(sources)
        field = FIELDS[FIELD_NAMES.index(name)]
        sources.append(("field", name, frame, field[1], field[2]))
    constants = sorted({op["addend"] for op in s.ops if op["addend"] and op["addend"].startswith("#")},
                       key=lambda c: int(c[1:]))
    for name in constants:
        index[("const", name, 0)] = len(sources)
        sources.append(("const", name, 0, 20, True))
    s.sources = sources
    s.source_index = index


def source_of(s, reader, port, name):
    kind = operand_kind(name, s.values)
    if kind == "value":
        value, j = s.read_copy[(reader, port, name)]
        return s.source_index[("value", value, j)]
    if kind == "field":
        field, frame = s.read_frame[(reader, port, name)]
        return s.source_index[("field", field, frame)]
    return s.source_index[("const", name, 0)]


def multiplier_lists(s):
    """Operand lists per multiplier: a (source, shift), b, addend (source, cshift), shift source."""
    op_by_name = {op["name"]: op for op in s.ops}
    lists = []
    for m in range(s.mults):
        lists.append({"a": [], "b": [], "add": [], "vs": []})
    for name in sorted(s.placed, key=lambda n: [op["name"] for op in s.ops].index(n)):
        place = s.placed[name]
        op = op_by_name[name]
        entry = lists[place["mult"]]
        for index in place["order"]:
            term = op["terms"][index]
            a = (source_of(s, name, "a%d" % index, term["a"]), term["s"])
            b = source_of(s, name, "b%d" % index, term["b"])
            if a not in entry["a"]:
                entry["a"].append(a)
            if b not in entry["b"]:
                entry["b"].append(b)
        if op["addend"]:
            port = "addend"
            if op["addend"].startswith("#"):
                src = s.source_index[("const", op["addend"], 0)]
            else:
                src = source_of(s, name, port, op["addend"])
            add = (src, op["cshift"])
            if add not in entry["add"]:
                entry["add"].append(add)
        if op["shift"] in ("zp+2", "wshift"):
            value = "zp" if op["shift"] == "zp+2" else "rE"
            vs = (source_of(s, name, "shift", value), 2 if value == "zp" else 0)
            if vs not in entry["vs"]:
                entry["vs"].append(vs)
    return lists


def hardware_cost(s):
    lists = multiplier_lists(s)
    inputs = sum(len(e["a"]) * A_BITS + len(e["b"]) * B_BITS + len(e["add"]) * 20 for e in lists)
    copies = sum((s.copies[name] - 1) * s.values[name]["bits"] for name in s.values)
    frames = sum(s.depth[f[0]] * f[1] for f in FIELDS)
    return inputs + 4 * copies + 4 * frames


# ----------------------------------------------------------------------------
# Slot tables
# ----------------------------------------------------------------------------

def format_of(op):
    if not op["signed"]:
        return FORMATS.index("u%d" % op["bits"])
    return FORMATS.index("s%d" % op["bits"])


IDLE_SLOT = {"a": -1, "b": -1, "neg": 0, "add": -1, "cneg": 0, "vs": -1,
             "shift": 0, "first": 0, "format": 0, "flag": -1, "frame": 0}


def slot_tables(s, lists):
    """Per multiplier and slot, the controls of every stage keyed by the issue slot."""
    op_by_name = {op["name"]: op for op in s.ops}
    tables = []
    for m in range(s.mults):
        rows = []
        for slot in range(s.ii):
            entry = s.busy[m][slot]
            row = dict(IDLE_SLOT)
            if entry is not None:
                name, index, position = entry
                op = op_by_name[name]
                place = s.placed[name]
                term = op["terms"][index]
                n = len(op["terms"])
                t = place["start"] + position
                row["a"] = lists[m]["a"].index((source_of(s, name, "a%d" % index, term["a"]), term["s"]))
                row["b"] = lists[m]["b"].index(source_of(s, name, "b%d" % index, term["b"]))
                row["neg"] = term["n"]
                row["first"] = int(position == 0)
                if position == n - 1:
                    if op["addend"]:
                        if op["addend"].startswith("#"):
                            src = s.source_index[("const", op["addend"], 0)]
                        else:
                            src = source_of(s, name, "addend", op["addend"])
                        row["add"] = lists[m]["add"].index((src, op["cshift"]))
                        row["cneg"] = op["cneg"]
                    if op["shift"] in ("zp+2", "wshift"):
                        value = "zp" if op["shift"] == "zp+2" else "rE"
                        vs = (source_of(s, name, "shift", value), 2 if value == "zp" else 0)
                        row["vs"] = lists[m]["vs"].index(vs)
                    row["format"] = format_of(op)
                    if op["flag"]:
                        row["flag"] = FLAG_CLASSES.index(op["flag"])
                        row["frame"] = (t + MULT_RESULT_DELAY - 1) // s.ii
                if not isinstance(op["shift"], str):
                    row["shift"] = op["shift"]
            rows.append(row)
        tables.append(rows)
    return tables


def value_write_slot(s, name):
    return s.write[name] % s.ii


def live_frames(s):
    """Intervals from slot 0 to the push, one live bit for each."""
    last = max([s.latency] + list(s.write.values())
               + [place["last"] + MULT_RESULT_DELAY - 1 for place in s.placed.values()])
    return last // s.ii + 1


def pack_step_cycles(s):
    """Cycle of every pack step, in the order of the package's PACK_ indices."""
    tau = s.function_time["pack"]
    return [s.pose_time, s.pose_time + 1, s.pose_time + 2, tau, tau + 1]


def issue_tables(s):
    """Per multiplier and issue slot: whether it starts a product, and that product's age."""
    used = []
    age = []
    for m in range(s.mults):
        used_row = []
        age_row = []
        for slot in range(s.ii):
            entry = s.busy[m][slot]
            if entry is None:
                used_row.append(0)
                age_row.append(0)
            else:
                name, _, position = entry
                used_row.append(1)
                age_row.append((s.placed[name]["start"] + position) // s.ii)
        used.append(used_row)
        age.append(age_row)
    return used, age


# ----------------------------------------------------------------------------
# Package writer
# ----------------------------------------------------------------------------

def sv_array(items, indent):
    """Nested SystemVerilog array literal from nested lists of strings."""
    if not isinstance(items, list):
        return str(items)
    if items and not isinstance(items[0], list):
        return "'{" + ", ".join(str(x) for x in items) + "}"
    pad = " " * indent
    inner = (",\n" + pad + "  ").join(sv_array(x, indent + 2) for x in items)
    return "'{\n" + pad + "  " + inner + "\n" + pad + "}"


def wrapped(items, per_line=12):
    """Flat array literal, a fixed number of items a line."""
    text = [str(x) for x in items]
    lines = [", ".join(text[i:i + per_line]) for i in range(0, len(text), per_line)]
    return "'{\n    " + ",\n    ".join(lines) + "\n  }"


def pad_list(items, length, fill):
    return list(items) + [fill] * (length - len(items))


def hot_mask(index):
    return 0 if index < 0 else 1 << index


def write_package(schedules, values, ops):
    value_names = list(values)
    n_values = len(value_names)
    max_m = max(VARIANTS)
    max_ii = max(s.ii for s in schedules)
    lists = [multiplier_lists(s) for s in schedules]
    tables = [slot_tables(s, lists[v]) for v, s in enumerate(schedules)]
    max_src = max(len(s.sources) for s in schedules)
    max_a = max(len(e["a"]) for ls in lists for e in ls)
    max_b = max(len(e["b"]) for ls in lists for e in ls)
    max_add = max(max(len(e["add"]) for e in ls) for ls in lists)
    max_vs = max(max(len(e["vs"]) for e in ls) for ls in lists)
    max_add = max(max_add, 1)
    max_vs = max(max_vs, 1)
    max_copies = max(max(s.copies.values()) for s in schedules)
    max_depth = max(max(s.depth.values()) for s in schedules)
    max_frames = max(s.flag_frames for s in schedules)
    max_live = max(live_frames(s) for s in schedules)

    out = []
    w = out.append
    w("// ============================================================================")
    w("// rja_schedule_pkg.sv")
    w("// Lane modulo schedule, generated by scripts/gen_schedule.py")
    w("// ============================================================================")
    w("")
    w("// Generated file: edit the operation list or the generator, never this file.")
    w("")
    w("package rja_schedule_pkg;")
    w("")
    w("  // The package names every value, field and table; a lane uses part of them.")
    w("  /* verilator lint_off UNUSEDPARAM */")
    w("")
    w("  // Sizes")
    w("  localparam int VARIANTS       = %d;" % len(VARIANTS))
    w("  localparam int MULT_MIN       = %d;" % min(VARIANTS))
    w("  localparam int MULT_MAX       = %d;" % max_m)
    w("  localparam int SLOT_MAX       = %d;" % max_ii)
    w("  localparam int SLOT_BITS      = %d;" % max(1, (max_ii - 1).bit_length()))
    w("  localparam int BUS_BITS       = %d;" % BUS_BITS)
    w("  localparam int ACC_BITS       = %d;" % ACC_BITS)
    w("  localparam int SOURCE_MAX     = %d;" % max_src)
    w("  localparam int A_MAX          = %d;" % max_a)
    w("  localparam int B_MAX          = %d;" % max_b)
    w("  localparam int ADD_MAX        = %d;" % max_add)
    w("  localparam int SHIFT_SRC_MAX  = %d;" % max_vs)
    w("  localparam int VALUES         = %d;" % n_values)
    w("  localparam int COPY_MAX       = %d;" % max_copies)
    w("  localparam int FIELDS         = %d;" % len(FIELDS))
    w("  localparam int DEPTH_MAX      = %d;" % max_depth)
    w("  localparam int FLAG_FRAME_MAX = %d;" % max_frames)
    w("  localparam int LIVE_MAX       = %d;" % max_live)
    w("  localparam int FORMATS        = %d;" % len(FORMATS))
    w("  localparam int FLAG_CLASSES   = %d;" % len(FLAG_CLASSES))
    w("  localparam int UNITS          = %d;" % len(UNITS))
    w("")
    w("  // Result formats")
    for i, name in enumerate(FORMATS):
        w("  localparam int FMT_%-4s = %d;" % (name.upper(), i))
    w("")
    w("  // Flag classes")
    for i, name in enumerate(FLAG_CLASSES):
        w("  localparam int FLAG_%s = %d;" % (name, i))
    w("")
    w("  // Pack steps")
    for i, name in enumerate(("POSE_EXP", "POSE_FIRST", "POSE_SECOND", "LAND_EXP", "LAND_MANT")):
        w("  localparam int PACK_%-11s = %d;" % (name, i))
    w("  localparam int PACK_STEPS       = 5;")
    w("  localparam int PACK_BANK        = 6;")
    w("")
    w("  // Copies of the multiplier controls that steer a whole word and of the")
    w("  // operand, addend and pack entry selects, each driving a part of it")
    w("  localparam int ADD_COPIES    = 8;")
    w("  localparam int FIRST_COPIES  = 8;")
    w("  localparam int SHIFT_COPIES  = 8;")
    w("  localparam int SELECT_COPIES = 2;")
    w("")
    w("  // Units")
    for i, name in enumerate(UNITS):
        w("  localparam int UNIT_%-10s = %d;" % (name.upper(), i))
    w("")
    w("  // Values")
    for i, name in enumerate(value_names):
        w("  localparam int V_%-8s = %d;" % (name, i))
    w("")
    w("  // Record fields")
    for i, f in enumerate(FIELDS):
        w("  localparam int F_%-8s = %d;" % (f[0], i))
    w("")

    def emit(name, kind, data, comment=None):
        """A table; tables of more than one dimension are kept flat behind an accessor."""
        if comment:
            w("  // " + comment)
        base, _, dims = name.partition(" ")
        sizes = [d.strip("[]") for d in dims.split("][")]
        if len(sizes) == 1:
            w("  localparam %s %s = %s;" % (kind, name, sv_array(data, 2)))
            w("")
            return
        flat = data
        for _ in range(len(sizes) - 1):
            flat = [x for row in flat for x in row]
        total = " * ".join(sizes)
        w("  localparam %s %s_TABLE [%s] = %s;" % (kind, base, total, wrapped(flat)))
        args = ", ".join("int i%d" % k for k in range(len(sizes)))
        index = "i0"
        for k in range(1, len(sizes)):
            index = "(%s) * %s + i%d" % (index, sizes[k], k)
        w("  function automatic %s %s(%s);" % (kind, base.lower(), args))
        w("    return %s_TABLE[%s];" % (base, index))
        w("  endfunction")
        w("")

    # ----- per variant scalars
    emit("LANE_II [VARIANTS]", "int", [s.ii for s in schedules], "Interval per variant")
    emit("LATENCY [VARIANTS]", "int", [s.latency for s in schedules],
         "Cycle from slot 0 at which both beats are complete")
    emit("OUT_SLOT [VARIANTS]", "int", [s.out_slot for s in schedules], "Slot of the result push")
    emit("SOURCES [VARIANTS]", "int", [len(s.sources) for s in schedules], "Operand sources")
    emit("FLAG_FRAMES [VARIANTS]", "int", [s.flag_frames for s in schedules], "Frames of the flag collectors")
    emit("LIVE_FRAMES [VARIANTS]", "int", [live_frames(s) for s in schedules],
         "Observations in flight, one live bit each")

    # ----- field and value tables
    emit("FIELD_BITS [FIELDS]", "int", [f[1] for f in FIELDS], "Field widths")
    emit("FIELD_SIGNED [FIELDS]", "bit", ["1'b%d" % int(f[2]) for f in FIELDS])
    emit("FIELD_EVENT [FIELDS]", "int", [f[3] for f in FIELDS],
         "Fill event: 0 dispatch, 1 landmark word, 2 to 5 pose words 0 to 3")
    emit("FIELD_DEPTH [VARIANTS][FIELDS]", "int",
         [[s.depth[f[0]] for f in FIELDS] for s in schedules], "Records per field")
    emit("VALUE_BITS [VALUES]", "int", [values[n]["bits"] for n in value_names], "Value widths")
    emit("VALUE_SIGNED [VALUES]", "bit", ["1'b%d" % int(values[n]["signed"]) for n in value_names])
    emit("VALUE_UNIT [VALUES]", "int", [UNITS.index(values[n]["unit"]) for n in value_names])
    emit("VALUE_COPIES [VARIANTS][VALUES]", "int",
         [[s.copies[n] for n in value_names] for s in schedules], "Copies per value")
    emit("VALUE_SOURCE [VARIANTS][VALUES]", "int",
         [[s.source_index[("value", n, 0)] for n in value_names] for s in schedules],
         "Source of copy 0 of every value")
    emit("VALUE_WRITE_SLOT [VARIANTS][VALUES]", "int",
         [[value_write_slot(s, n) for n in value_names] for s in schedules],
         "Slot whose cycle writes copy 0")
    producer = []
    for s in schedules:
        row = []
        for n in value_names:
            kind, who = values[n]["producer"]
            row.append(s.placed[who]["mult"] if kind == "op" and n != "wsel" else -1)
        producer.append(row)
    emit("VALUE_WRITE_AGE [VARIANTS][VALUES]", "int",
         [[s.write[n] // s.ii for n in value_names] for s in schedules],
         "Intervals from the start of the observation to the write of copy 0")
    emit("VALUE_MULT [VARIANTS][VALUES]", "int", producer,
         "Multiplier whose result is written, -1 when the unit forms the value")
    emit("RY1_MULT [VARIANTS]", "int", [s.placed["ry1"]["mult"] for s in schedules],
         "Multiplier of ry1, which also writes wsel")

    field_src = []
    for s in schedules:
        rows = []
        for f in FIELDS:
            row = []
            for frame in range(max_depth + 3):
                row.append(s.source_index.get(("field", f[0], frame), -1))
            rows.append(row)
        field_src.append(rows)
    emit("FIELD_FRAME_MAX", "int", max_depth + 3)
    emit("FIELD_SOURCE [VARIANTS][FIELDS][FIELD_FRAME_MAX]", "int", field_src,
         "Source of every field read at a frame offset, -1 when not read")

    const_rows = []
    for s in schedules:
        row = []
        for src in s.sources:
            row.append(int(src[1][1:]) if src[0] == "const" else 0)
        const_rows.append(pad_list(row, max_src, 0))
    emit("SOURCE_CONST [VARIANTS][SOURCE_MAX]", "int", const_rows, "Constant of a constant source")
    which_rows = []
    index_rows = []
    for s in schedules:
        which = []
        where = []
        for src in s.sources:
            if src[0] == "value":
                which.append(value_names.index(src[1]))
                where.append(src[2])
            elif src[0] == "field":
                which.append(FIELD_NAMES.index(src[1]))
                where.append(src[2])
            else:
                which.append(0)
                where.append(0)
        which_rows.append(pad_list(which, max_src, 0))
        index_rows.append(pad_list(where, max_src, 0))
    emit("SOURCE_ITEM [VARIANTS][SOURCE_MAX]", "int", which_rows,
         "Value or field of a source")
    emit("SOURCE_INDEX [VARIANTS][SOURCE_MAX]", "int", index_rows,
         "Copy of a value source, frame of a field source")
    kind_rows = []
    for s in schedules:
        kind_rows.append(pad_list([("value", "field", "const").index(src[0]) for src in s.sources], max_src, 3))
    emit("SOURCE_KIND [VARIANTS][SOURCE_MAX]", "int", kind_rows,
         "Source kind: 0 value copy, 1 field frame, 2 constant, 3 unused")

    # ----- multiplier lists
    def per_mult(key, pick, length, fill):
        data = []
        for v, s in enumerate(schedules):
            rows = []
            for m in range(max_m):
                items = [pick(x) for x in lists[v][m][key]] if m < s.mults else []
                rows.append(pad_list(items, length, fill))
            data.append(rows)
        return data

    def counts(key):
        return [[len(lists[v][m][key]) if m < s.mults else 0 for m in range(max_m)]
                for v, s in enumerate(schedules)]

    emit("A_COUNT [VARIANTS][MULT_MAX]", "int", counts("a"), "Operand a inputs per multiplier")
    emit("A_SOURCE [VARIANTS][MULT_MAX][A_MAX]", "int", per_mult("a", lambda x: x[0], max_a, 0))
    emit("A_SHIFT [VARIANTS][MULT_MAX][A_MAX]", "int", per_mult("a", lambda x: x[1], max_a, 0))
    emit("B_COUNT [VARIANTS][MULT_MAX]", "int", counts("b"), "Operand b inputs per multiplier")
    emit("B_SOURCE [VARIANTS][MULT_MAX][B_MAX]", "int", per_mult("b", lambda x: x, max_b, 0))
    emit("ADD_COUNT [VARIANTS][MULT_MAX]", "int", counts("add"), "Addend inputs per multiplier")
    emit("ADD_SOURCE [VARIANTS][MULT_MAX][ADD_MAX]", "int", per_mult("add", lambda x: x[0], max_add, 0))
    emit("ADD_SHIFT [VARIANTS][MULT_MAX][ADD_MAX]", "int", per_mult("add", lambda x: x[1], max_add, 0))
    emit("SHIFT_SRC_COUNT [VARIANTS][MULT_MAX]", "int", counts("vs"), "Variable shift inputs per multiplier")
    emit("SHIFT_SOURCE [VARIANTS][MULT_MAX][SHIFT_SRC_MAX]", "int", per_mult("vs", lambda x: x[0], max_vs, 0))
    emit("SHIFT_OFFSET [VARIANTS][MULT_MAX][SHIFT_SRC_MAX]", "int", per_mult("vs", lambda x: x[1], max_vs, 0))

    # ----- tables of every variant, multiplier and slot
    def slot_grid(value, idle):
        """value(v, s, m, slot) where the multiplier and slot exist, else idle."""
        return [[[value(v, s, m, slot) if m < s.mults and slot < s.ii else idle
                  for slot in range(max_ii)]
                 for m in range(max_m)]
                for v, s in enumerate(schedules)]

    # ----- slot tables keyed by the slot counter value that loads each stage
    def slot_table(field, stage, convert):
        """A stage register used in the cycle of issue slot i + stage - 1 is
        loaded from the entry at slot counter value i + stage - 2."""
        return slot_grid(lambda v, s, m, slot: convert(tables[v][m][(slot + 2 - stage) % s.ii][field]),
                         convert(IDLE_SLOT[field]))

    hexmask = lambda bits: (lambda x: "%d'h%x" % (bits, hot_mask(x)))
    w("  // Slot tables: the entry at slot counter value s is loaded into the stage")
    w("  // register at the end of that cycle, one cycle ahead of use.")
    w("")
    emit("S1_A_HOT [VARIANTS][MULT_MAX][SLOT_MAX]", "logic [A_MAX-1:0]",
         slot_table("a", 1, hexmask(max_a)), "Stage 1: operand a select")
    emit("S1_B_HOT [VARIANTS][MULT_MAX][SLOT_MAX]", "logic [B_MAX-1:0]",
         slot_table("b", 1, hexmask(max_b)), "Stage 1: operand b select")
    emit("S1_NEGATE [VARIANTS][MULT_MAX][SLOT_MAX]", "bit",
         slot_table("neg", 1, lambda x: "1'b%d" % x), "Stage 1: negated term")
    emit("S2_ADD_HOT [VARIANTS][MULT_MAX][SLOT_MAX]", "logic [ADD_MAX-1:0]",
         slot_table("add", 2, hexmask(max_add)), "Stage 2: addend select")
    emit("S2_ADD_NEGATE [VARIANTS][MULT_MAX][SLOT_MAX]", "bit",
         slot_table("cneg", 2, lambda x: "1'b%d" % x), "Stage 2: negated addend")
    emit("S2_SHIFT_HOT [VARIANTS][MULT_MAX][SLOT_MAX]", "logic [SHIFT_SRC_MAX-1:0]",
         slot_table("vs", 2, hexmask(max_vs)), "Stage 2: variable shift select")
    emit("S2_SHIFT [VARIANTS][MULT_MAX][SLOT_MAX]", "int",
         slot_table("shift", 2, lambda x: x), "Stage 2: constant result shift")
    emit("S3_FIRST [VARIANTS][MULT_MAX][SLOT_MAX]", "bit",
         slot_table("first", 3, lambda x: "1'b%d" % x), "Stage 3: first term of a chain")
    emit("S3_FORMAT [VARIANTS][MULT_MAX][SLOT_MAX]", "int",
         slot_table("format", 3, lambda x: x), "Stage 3: result format")
    flag_hot = []
    for v, s in enumerate(schedules):
        rows = []
        for m in range(max_m):
            row = []
            for slot in range(max_ii):
                mask = 0
                if m < s.mults and slot < s.ii:
                    entry = tables[v][m][(slot - 1) % s.ii]
                    if entry["flag"] >= 0:
                        mask = 1 << (entry["flag"] * max_frames + entry["frame"])
                row.append("%d'h%x" % (len(FLAG_CLASSES) * max_frames, mask))
            rows.append(row)
        flag_hot.append(rows)
    emit("S3_FLAG_HOT [VARIANTS][MULT_MAX][SLOT_MAX]", "logic [FLAG_CLASSES*FLAG_FRAME_MAX-1:0]",
         flag_hot, "Stage 3: flag collector of class c and frame f at bit c * FLAG_FRAME_MAX + f")

    # ----- live slots, keyed by the issue slot itself
    issue = [issue_tables(s) for s in schedules]

    def per_slot(pick, convert):
        return slot_grid(lambda v, s, m, slot: convert(pick(issue[v])[m][slot]), convert(0))

    w("  // Issue tables: the entry at slot s describes the product issued in that")
    w("  // slot, with the age in intervals of the observation it belongs to.")
    w("")
    emit("ISSUE_USED [VARIANTS][MULT_MAX][SLOT_MAX]", "bit",
         per_slot(lambda x: x[0], lambda x: "1'b%d" % x), "Slot issues a product")
    emit("ISSUE_AGE [VARIANTS][MULT_MAX][SLOT_MAX]", "int",
         per_slot(lambda x: x[1], lambda x: x), "Age of the product's observation, 0 in a spare slot")

    # ----- unit functions
    def function_slot(name, offset=0):
        return [(s.function_time[name] + offset) % s.ii for s in schedules]

    def function_frame(name, offset=0):
        return [(s.function_time[name] + offset) // s.ii for s in schedules]

    emit("RECIP_SLOT [VARIANTS]", "int", function_slot("recip_norm"), "Slot of recip_norm")
    emit("POWERS_SLOT [VARIANTS]", "int", function_slot("powers"), "Slot of powers")
    emit("POWERS_FRAME [VARIANTS]", "int", function_frame("powers"))
    emit("RSQRT_SLOT [VARIANTS]", "int", function_slot("rsqrt_norm"), "Slot of rsqrt_norm")
    emit("PACK_POSE_SLOT [VARIANTS]", "int", [s.pose_time % s.ii for s in schedules],
         "Exponent cycle of the pose block, followed by its two mantissa cycles")
    emit("PACK_LAND_SLOT [VARIANTS]", "int", function_slot("pack"),
         "Exponent cycle of the landmark block, followed by its mantissa cycle")
    emit("PACK_FLAG_FRAME [VARIANTS]", "int", function_frame("pack", 1))
    emit("PACK_STEP_SLOT [VARIANTS][PACK_STEPS]", "int",
         [[t % s.ii for t in pack_step_cycles(s)] for s in schedules], "Slot and age of every pack step")
    emit("PACK_STEP_AGE [VARIANTS][PACK_STEPS]", "int",
         [[t // s.ii for t in pack_step_cycles(s)] for s in schedules])

    def read_source(reader, port, name):
        return [source_of(s, reader, port, name) for s in schedules]

    emit("RECIP_Z_SRC [VARIANTS]", "int", read_source("recip_norm", "Z", "Z"), "Unit function inputs")
    emit("RECIP_MINDEPTH_SRC [VARIANTS]", "int", read_source("recip_norm", "mindepth", "mindepth"))
    emit("POWERS_X2_SRC [VARIANTS]", "int", read_source("powers", "x2", "x2"))
    emit("POWERS_Y2_SRC [VARIANTS]", "int", read_source("powers", "y2", "y2"))
    emit("RSQRT_Q_SRC [VARIANTS]", "int", read_source("rsqrt_norm", "q", "q"))
    emit("RSQRT_CAUCHY_SRC [VARIANTS]", "int", read_source("rsqrt_norm", "cauchy", "cauchy"))
    emit("WSEL_CAUCHY_SRC [VARIANTS]", "int", read_source("wsel", "cauchy", "cauchy"))
    emit("PRESENT_SRC [VARIANTS]", "int", read_source("result", "present", "present"))

    groups = [
        ("POSE_EXP_SRC", "pack_pose", "exponent", PACK_POSE + ["zp"]),
        ("POSE_MANT_SRC", "pack_pose", "mantissa", PACK_POSE),
        ("LAND_EXP_SRC", "pack", "exponent", PACK_LANDMARK + ["zp"]),
        ("LAND_MANT_SRC", "pack", "mantissa", PACK_LANDMARK + PACK_STAGE_B_ONLY + PACK_FIELDS),
    ]
    for table, reader, port, names in groups:
        w("  // Pack inputs: %s" % " ".join(names))
        emit("%s [VARIANTS][%d]" % (table, len(names)), "int",
             [[source_of(s, reader, port, n) for n in names] for s in schedules])

    w("  /* verilator lint_on UNUSEDPARAM */")
    w("")
    w("endpackage")
    with open(PACKAGE_SV, "w") as handle:
        handle.write("\n".join(out) + "\n")


# ----------------------------------------------------------------------------
# Summary document
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    line = lambda cells: "  ".join(str(c).ljust(w) for c, w in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(r) for r in rows] + [rule]


def write_summary(schedules, ops, values):
    out = []
    w = out.append
    w("Inverell-RJA Lane Schedule")
    w("==========================")
    w("")
    w("This summary is generated by ``scripts/gen_schedule.py`` together with the")
    w("schedule package of the lane, and must not be edited by hand.")
    w("")
    w("Each product of an observation is issued on one of the M multipliers of a")
    w("lane at a fixed cycle counted from slot 0 of the observation, and the same")
    w("slots repeat every interval. A chain of n terms takes n consecutive cycles")
    w("on one multiplier, and its result can be read from the third cycle after its")
    w("last term. A unit function runs in the cycle in which its last input can be")
    w("read and its outputs can be read one cycle later.")
    w("")
    w("1 Latency")
    w("---------")
    w("")
    w("The latency is the cycle, counted from slot 0, in which both result beats")
    w("are held in the output registers of the lane, and the result is pushed in")
    w("that cycle. It is listed below with the lower bound that the dependences")
    w("alone give.")
    w("")
    rows = []
    for sch in schedules:
        rows.append((sch.mults, sch.ii, sch.latency, sch.bound, sch.out_slot))
    out.extend(rst_table(("M", "Interval", "Latency", "Bound", "Push slot"), rows))
    w("")
    w("The pack function takes two cycles. The pose block has an exponent cycle and")
    w("two mantissa cycles, at least two cycles ahead of the landmark block, and")
    w("the landmark block has an exponent cycle and a mantissa cycle that also")
    w("writes beat 1. The six mantissa shifters serve all three mantissa cycles.")
    w("The cycles of both blocks are listed below.")
    w("")
    rows = []
    for sch in schedules:
        tau = sch.function_time["pack"]
        rows.append((sch.mults, sch.pose_time, sch.pose_time + 1, sch.pose_time + 2, tau, tau + 1))
    out.extend(rst_table(("M", "Pose exponent", "Pose first", "Pose second",
                          "Landmark exponent", "Landmark mantissa"), rows))
    w("")
    w("2 Operations")
    w("------------")
    w("")
    w("The following table gives for every operation and every M its multiplier,")
    w("the cycle of its first term, the cycle from which its result can be read and")
    w("the number of copies kept.")
    w("")
    header = ["Name", "Unit"]
    for sch in schedules:
        header += ["M%d mult" % sch.mults, "Issue", "Result", "Copies"]
    rows = []
    for op in ops:
        row = [op["name"], op["unit"]]
        for sch in schedules:
            place = sch.placed[op["name"]]
            row += [place["mult"], place["start"], sch.avail[op["name"]], sch.copies[op["name"]]]
        rows.append(row)
    out.extend(rst_table(header, rows))
    w("")
    w("3 Unit functions")
    w("----------------")
    w("")
    w("The unit functions run at the cycles below, and their outputs are kept in")
    w("the numbers of copies listed. ``rE`` is kept as the weight shift. ``wsel``")
    w("is written in the last cycle of ``ry1``, from its result or from 1.0.")
    w("")
    rows = []
    for function in schedules[0].functions:
        if function["name"] == "pack":
            continue
        row = [function["name"]]
        for sch in schedules:
            row.append(sch.function_time[function["name"]])
        outs = [n for n in function["outputs"] if n in values]
        row.append(", ".join("%s %s" % (n, "/".join(str(sch.copies[n]) for sch in schedules))
                             for n in outs))
        rows.append(row)
    rows.append(["wsel"] + [sch.write["wsel"] for sch in schedules]
                + ["wsel %s" % "/".join(str(sch.copies["wsel"]) for sch in schedules)])
    out.extend(rst_table(["Function"] + ["Cycle M%d" % sch.mults for sch in schedules]
                         + ["Copies at M = 4/5/6"], rows))
    w("")
    w("4 Operand records")
    w("-----------------")
    w("")
    w("Each field keeps as many records as observations can still read it when the")
    w("next fill starts. The fields with more than one record are listed below.")
    w("")
    rows = []
    for field in FIELDS:
        depths = [sch.depth[field[0]] for sch in schedules]
        if max(depths) > 1:
            rows.append([field[0]] + depths)
    out.extend(rst_table(["Field"] + ["M%d" % sch.mults for sch in schedules], rows))
    w("")
    w("5 Live slots")
    w("------------")
    w("")
    w("A lane keeps one live bit for every observation in flight. The bit is set")
    w("when slot 0 starts an observation that was dispatched and moves at every")
    w("interval boundary, as the value copies do. A product, a value write, a pack")
    w("step and the flag of a unit function are clocked only while the live bit of")
    w("their observation is set, and a slot that issues no product clocks none of")
    w("its multiplier's stages. The live bits and the slots that issue a product")
    w("on each multiplier are listed below.")
    w("")
    rows = []
    for sch in schedules:
        used, _ = issue_tables(sch)
        counts = [sum(row) for row in used]
        rows.append((sch.mults, live_frames(sch), ", ".join(str(c) for c in counts),
                     sum(counts), sch.mults * sch.ii))
    out.extend(rst_table(("M", "Live bits", "Used slots per multiplier", "Used", "Slots"), rows))
    w("")
    with open(SUMMARY_RST, "w") as handle:
        handle.write("\n".join(out))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    ops = read_operations()
    functions = read_units()
    values = build_values(ops, functions)
    check_operation_list(ops, values)
    schedules = []
    for mults in VARIANTS:
        s = schedule_variant(mults, ops, functions, values)
        schedules.append(s)
        print("M=%d II=%d latency=%d push slot=%d records=%s" % (
            mults, s.ii, s.latency, s.out_slot,
            ",".join("%s:%d" % (n, d) for n, d in s.depth.items() if d > 1)))
    write_package(schedules, values, ops)
    write_summary(schedules, ops, values)
    status = 0
    for s in schedules:
        if s.mults == 4 and s.latency > LATENCY_BOUND:
            print("latency %d at M=4 exceeds %d" % (s.latency, LATENCY_BOUND))
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
