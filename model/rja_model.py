# ============================================================================
# rja_model.py
# Bit-exact reference model of the residual and Jacobian array
# ============================================================================

import csv
import math
import os

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))

A_OPERAND_BITS = 20
B_OPERAND_BITS = 18

FLAG_NAMES = ("flag_depth", "flag_weight", "flag_residual",
              "flag_jacobian", "flag_internal")


# ----------------------------------------------------------------------------
# Primitive operations
# ----------------------------------------------------------------------------

def rne(value, shift):
    """value / 2^shift rounded to nearest with ties to even, or shifted left when shift <= 0."""
    if shift <= 0:
        return value << -shift
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def is_tie(value, shift):
    return shift > 0 and value % (1 << shift) == 1 << (shift - 1)


def parse_width(text):
    """'20' -> (20, True), 'u16' -> (16, False)."""
    if text.startswith("u"):
        return int(text[1:]), False
    return int(text), True


def sat(value, width, signed=True):
    """Value clamped to the range of the width, and whether the clamp changed it."""
    if signed:
        low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    else:
        low, high = 0, (1 << width) - 1
    clamped = min(max(value, low), high)
    return clamped, clamped != value


def field(word, low, bits, signed=False):
    value = (word >> low) & ((1 << bits) - 1)
    if signed and value >> (bits - 1):
        value -= 1 << bits
    return value


def bit_length(value):
    return value.bit_length() if value >= 0 else (-value - 1).bit_length()


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ----------------------------------------------------------------------------
# Operation list
# ----------------------------------------------------------------------------

def _int_or_zero(text):
    return int(text) if text.strip() else 0


def load_operations(path=None):
    path = path or os.path.join(MODEL_DIR, "operations.csv")
    operations = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            terms = []
            for i in (1, 2, 3):
                if row[f"a{i}"].strip():
                    terms.append((row[f"a{i}"], row[f"b{i}"],
                                  _int_or_zero(row[f"s{i}"]), _int_or_zero(row[f"n{i}"])))
            addend = row["addend"].strip() or None
            shift = row["shift"].strip()
            width, signed = parse_width(row["width"].strip())
            operations.append({
                "name": row["name"], "unit": row["unit"], "terms": terms,
                "addend": addend, "cneg": _int_or_zero(row["cneg"]),
                "cshift": _int_or_zero(row["cshift"]),
                "shift": int(shift) if shift.lstrip("-").isdigit() else shift,
                "width": width, "signed": signed, "frac": int(row["frac"]),
                "flag": row["flag"].strip(),
            })
    return operations


def load_units(path=None):
    path = path or os.path.join(MODEL_DIR, "units.csv")
    units = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            units[row["function"]] = {
                "unit": row["unit"],
                "inputs": row["inputs"].split(";"),
                "outputs": row["outputs"].split(";"),
            }
    return units


OPERATIONS = load_operations()
UNITS = load_units()


def operation_shift(operation, values):
    shift = operation["shift"]
    if shift == "zp+2":
        return values["zp"] + 2
    if shift == "wshift":
        return values["wshift"]
    return shift


def evaluate_operation(operation, values, trace):
    """One row: r = sat(rne(C 2^cshift (-1)^cneg + sum (-1)^n a b 2^s, shift), width)."""
    name = operation["name"]
    total = 0
    for a_name, b_name, term_shift, negate in operation["terms"]:
        a, b = values[a_name], values[b_name]
        if not fits(a, A_OPERAND_BITS) or not fits(b, B_OPERAND_BITS):
            raise ValueError(f"{name}: operand {a_name}={a} or {b_name}={b} "
                             f"exceeds the multiplier width")
        product = (a * b) << term_shift
        total += -product if negate else product

    addend = operation["addend"]
    if addend is not None:
        constant = int(addend[1:]) if addend.startswith("#") else values[addend]
        constant <<= operation["cshift"]
        total += -constant if operation["cneg"] else constant

    shift = operation_shift(operation, values)
    rounded = rne(total, shift)
    result, clamped = sat(rounded, operation["width"], operation["signed"])

    values[name] = result
    trace[name] = result
    trace[name + ".raw"] = total
    trace[name + ".shift"] = shift
    trace[name + ".tie"] = int(is_tie(total, shift))
    trace[name + ".sat"] = int(clamped)
    return clamped


# ----------------------------------------------------------------------------
# Seed tables
# ----------------------------------------------------------------------------

def _nearest(value):
    return math.floor(value + 0.5)


# Q2.15 reciprocal of each interval centre of zm in [0.5, 1)
SEED_RECIP = [_nearest(2 ** 23 / (129 + 2 * i)) for i in range(64)]

# Q2.15 reciprocal square root of each interval centre of rm in [0.25, 1)
SEED_RSQRT = [_nearest(2 ** 15 * math.sqrt(128 / (2 * i + 1))) for i in range(64)]


# ----------------------------------------------------------------------------
# Unit functions
# ----------------------------------------------------------------------------

def recip_norm(Z, mindepth, trace):
    dmin = max(mindepth, 1)
    zbad = int(Z < dmin)
    Zc = dmin if zbad else Z
    zp = Zc.bit_length() - 1
    zm = Zc << (18 - zp)
    zy0 = SEED_RECIP[(zm >> 12) % 64]
    trace.update(dmin=dmin, Zc=Zc)
    return {"zbad": zbad, "zm": zm, "zp": zp, "zy0": zy0}


def powers(x2, y2, trace):
    outputs = {}
    clamped_any = False
    for name, value in (("r2", x2 + y2), ("u1", 3 * x2 + y2), ("u2", x2 + 3 * y2)):
        outputs[name], clamped = sat(value, 18)
        trace[name + ".raw"] = value
        trace[name + ".sat"] = int(clamped)
        clamped_any |= clamped
    trace["powers.sat"] = int(clamped_any)
    return outputs


def rsqrt_norm(q, cauchy, trace):
    wone = int(not cauchy and q <= 16384)
    L = q.bit_length() - 1 if q > 0 else 0
    if L % 2:
        rE, mantissa_shift = L - 13, L - 18
    else:
        rE, mantissa_shift = L - 12, L - 17
    rounded = rne(q, mantissa_shift)
    rm = min(rounded, (1 << 19) - 1)
    ry0 = SEED_RSQRT[min(max(rm >> 13, 16), 63)]
    # The clamp of rm carries no flag in the arithmetic rules, so it is traced only.
    trace.update({"L": L, "rm.raw": rounded, "rm.sat": int(rm != rounded),
                  "rm.tie": int(is_tie(q, mantissa_shift))})
    return {"wone": wone, "rm": rm, "rE": rE, "ry0": ry0}


def weight_select(ry1, rE, cauchy):
    """Operands wsel and wshift of the weight row."""
    if cauchy:
        return ry1, 14 + rE
    return 32768, 14 + rE // 2


# ----------------------------------------------------------------------------
# Record fields
# ----------------------------------------------------------------------------

def record_fields(entry, pose_words, landmark_word, camera_regs):
    focal, centre, radial, tangent, robust, mindepth = camera_regs
    word0, word1, word2, word3 = pose_words
    u_meas = field(entry, 0, 16)
    v_meas = field(entry, 16, 16)
    cx = field(centre, 0, 16)
    cy = field(centre, 16, 16)
    p1 = field(tangent, 0, 16, True)
    p2 = field(tangent, 16, 16, True)
    cauchy = field(robust, 31, 1)
    return {
        # Observation
        "u_meas": u_meas, "v_meas": v_meas,
        "landmark": field(entry, 32, 9),
        "keyframe": field(entry, 41, 7),
        "camera": field(entry, 48, 2),
        # Landmark
        "px": field(landmark_word, 0, 20, True),
        "py": field(landmark_word, 20, 20, True),
        "pz": field(landmark_word, 40, 20, True),
        # Pose
        "r00": field(word0, 0, 16, True), "r01": field(word0, 16, 16, True),
        "r02": field(word0, 32, 16, True), "r10": field(word0, 48, 16, True),
        "r11": field(word1, 0, 16, True), "r12": field(word1, 16, 16, True),
        "r20": field(word1, 32, 16, True), "r21": field(word1, 48, 16, True),
        "r22": field(word2, 0, 16, True),
        "tx": field(word2, 16, 20, True), "ty": field(word2, 36, 20, True),
        "tz": field(word3, 0, 20, True),
        # Camera
        "fx": field(focal, 0, 16), "fy": field(focal, 16, 16),
        "cx": cx, "cy": cy,
        "du": u_meas - cx, "dv": v_meas - cy,
        "k1": field(radial, 0, 16, True), "k2": field(radial, 16, 16, True),
        "p1": p1, "p2": p2, "p1x3": 3 * p1, "p2x3": 3 * p2,
        "rscale": field(robust, 0, 17),
        "cauchy": cauchy,
        "qone": 16384 if cauchy else 0,
        "mindepth": field(mindepth, 0, 19),
    }


# ----------------------------------------------------------------------------
# Block exponents and result beats
# ----------------------------------------------------------------------------

POSE_BLOCK = ("Hu1", "Hu2", "Hu3", "Ru1", "Ru2", "Ru3",
              "Hv1", "Hv2", "Hv3", "Rv1", "Rv2", "Rv3")
LANDMARK_BLOCK = ("Lu1", "Lu2", "Lu3", "Lv1", "Lv2", "Lv3")


def class_exponent(name, zp):
    return -4 if name[0] == "R" else 5 - zp


def block_mantissas(names, values, trace):
    """Shared exponent E of a block and its 16-bit mantissas."""
    zp = values["zp"]
    exponent = max(class_exponent(n, zp) + bit_length(values[n]) - 15 for n in names)
    mantissas = []
    clamped_any = False
    for name in names:
        # A negative shift is taken as an exact left shift, as for rm. It is the
        # usual case for the R entries, whose class exponent is the larger one.
        shift = exponent - class_exponent(name, zp)
        mantissa, clamped = sat(rne(values[name], shift), 16)
        mantissas.append(mantissa)
        trace[name + ".mant"] = mantissa
        trace[name + ".mant.shift"] = shift
        trace[name + ".mant.tie"] = int(is_tie(values[name], shift))
        trace[name + ".mant.sat"] = int(clamped)
        clamped_any |= clamped
    return exponent, mantissas, clamped_any


def pack_fields(fields):
    """Concatenation of (value, bits) pairs from bit 0 upwards, in two's complement."""
    word, position = 0, 0
    for value, bits in fields:
        word |= (value & ((1 << bits) - 1)) << position
        position += bits
    return word


def pack(values, flags, trace):
    pose_exp, pose_mant, pose_clamped = block_mantissas(POSE_BLOCK, values, trace)
    landmark_exp, landmark_mant, landmark_clamped = block_mantissas(
        LANDMARK_BLOCK, values, trace)
    if pose_clamped or landmark_clamped:
        flags["flag_jacobian"] = 1

    # Weight sent
    if values["zbad"]:
        weight = 0
    elif values["wone"]:
        weight = 0xFFFF
    else:
        weight = values["w"]

    beat0 = pack_fields([(m, 16) for m in pose_mant])
    beat1 = pack_fields([(m, 16) for m in landmark_mant] + [
        (pose_exp, 8), (landmark_exp, 8),
        (values["eu"], 16), (values["ev"], 16), (weight, 16),
        (values["landmark"], 9), (values["keyframe"], 7), (values["camera"], 2),
        (flags["flag_depth"], 1), (flags["flag_weight"], 1),
        (flags["flag_residual"], 1), (flags["flag_jacobian"], 1),
        (flags["flag_internal"], 1), (0, 9)])

    trace.update(pose_exp=pose_exp, landmark_exp=landmark_exp, weight=weight)
    return beat0, beat1


# ----------------------------------------------------------------------------
# One observation
# ----------------------------------------------------------------------------

UNIT_FUNCTIONS = {
    "recip_norm": lambda v, trace: recip_norm(v["Z"], v["mindepth"], trace),
    "powers": lambda v, trace: powers(v["x2"], v["y2"], trace),
    "rsqrt_norm": lambda v, trace: rsqrt_norm(v["q"], v["cauchy"], trace),
}

# Operands formed in the weight unit
WEIGHT_OPERANDS = ("wsel", "wshift")
WEIGHT_OPERAND_INPUTS = ("ry1", "rE", "cauchy")

RECORD_NAMES = set(record_fields(0, (0, 0, 0, 0), 0, (0,) * 6))


def evaluation_order():
    """Operation rows in list order, each unit function placed once its inputs exist."""
    available = set(RECORD_NAMES)
    pending = [name for name in UNITS if name != "pack"]
    unknown = [name for name in pending if name not in UNIT_FUNCTIONS]
    if unknown:
        raise RuntimeError(f"unit functions without a model: {unknown}")
    order = []

    def place_ready():
        placed = True
        while placed:
            placed = False
            for name in list(pending):
                if all(i in available for i in UNITS[name]["inputs"]):
                    order.append(("unit", name))
                    available.update(UNITS[name]["outputs"])
                    pending.remove(name)
                    placed = True
            if "wsel" not in available and all(
                    i in available for i in WEIGHT_OPERAND_INPUTS):
                order.append(("weight operands", None))
                available.update(WEIGHT_OPERANDS)
                placed = True

    for operation in OPERATIONS:
        place_ready()
        needed = [t[0] for t in operation["terms"]] + [t[1] for t in operation["terms"]]
        if operation["addend"] and not operation["addend"].startswith("#"):
            needed.append(operation["addend"])
        if operation["shift"] == "zp+2":
            needed.append("zp")
        elif operation["shift"] == "wshift":
            needed.append("wshift")
        missing = [n for n in needed if n not in available]
        if missing:
            raise RuntimeError(f"{operation['name']}: no source for {missing}")
        order.append(("operation", operation))
        available.add(operation["name"])
    place_ready()
    if pending:
        raise RuntimeError(f"unit functions without inputs: {pending}")
    return order


EVALUATION_ORDER = evaluation_order()


def compute(entry, pose_words, landmark_word, camera_regs):
    """Returns (beat0, beat1, trace) for one observation.

    The trace holds every record field, operation result and unit output by
    name, the flags, dmin, Zc, L, wsel, wshift, weight, pose_exp, landmark_exp
    and both beats. Each narrowing adds name.raw (the exact sum before it),
    name.shift, name.tie and name.sat. Each block entry adds name.mant,
    name.mant.shift, name.mant.tie and name.mant.sat.
    """
    values = record_fields(entry, pose_words, landmark_word, camera_regs)
    trace = dict(values)
    saturated = {"I": False, "J": False, "R": False, "W": False, "-": False}

    for kind, step in EVALUATION_ORDER:
        if kind == "operation":
            saturated[step["flag"]] |= evaluate_operation(step, values, trace)
        elif kind == "unit":
            outputs = UNIT_FUNCTIONS[step](values, trace)
            values.update(outputs)
            trace.update(outputs)
        else:
            values["wsel"], values["wshift"] = weight_select(
                values["ry1"], values["rE"], values["cauchy"])
            trace.update(wsel=values["wsel"], wshift=values["wshift"])

    # Flags I, J and R are raised whether or not zbad is set, because every
    # value is still computed from Zc. Only flag_weight depends on zbad.
    flags = {
        "flag_depth": values["zbad"],
        "flag_weight": int(not values["zbad"] and (values["wone"] or saturated["W"])),
        "flag_residual": int(saturated["R"]),
        "flag_jacobian": int(saturated["J"]),
        "flag_internal": int(saturated["I"] or trace["powers.sat"]),
    }

    beat0, beat1 = pack(values, flags, trace)
    trace.update(flags)
    trace.update(beat0=beat0, beat1=beat1)
    return beat0, beat1, trace


# ----------------------------------------------------------------------------
# Word builders and beat decoding
# ----------------------------------------------------------------------------

def entry_word(u_meas, v_meas, landmark, keyframe, camera):
    return pack_fields([(u_meas, 16), (v_meas, 16),
                        (landmark, 9), (keyframe, 7), (camera, 2)])


def landmark_word(px, py, pz):
    return pack_fields([(px, 20), (py, 20), (pz, 20)])


def pose_words(rotation, translation):
    """rotation: 3x3 Q1.15 integers, translation: (tx, ty, tz) Q10.10."""
    (r00, r01, r02), (r10, r11, r12), (r20, r21, r22) = rotation
    tx, ty, tz = translation
    return (pack_fields([(r00, 16), (r01, 16), (r02, 16), (r10, 16)]),
            pack_fields([(r11, 16), (r12, 16), (r20, 16), (r21, 16)]),
            pack_fields([(r22, 16), (tx, 20), (ty, 20)]),
            pack_fields([(tz, 20)]))


def camera_registers(fx, fy, cx, cy, k1, k2, p1, p2, rscale, cauchy, mindepth):
    return (pack_fields([(fx, 16), (fy, 16)]),
            pack_fields([(cx, 16), (cy, 16)]),
            pack_fields([(k1, 16), (k2, 16)]),
            pack_fields([(p1, 16), (p2, 16)]),
            pack_fields([(rscale, 17), (0, 14), (cauchy, 1)]),
            pack_fields([(mindepth, 19)]))


def decode_beats(beat0, beat1):
    """Result fields of one observation from its two beats."""
    result = {}
    for i, name in enumerate(POSE_BLOCK):
        result[name] = field(beat0, 16 * i, 16, True)
    for i, name in enumerate(LANDMARK_BLOCK):
        result[name] = field(beat1, 16 * i, 16, True)
    result.update({
        "pose_exp": field(beat1, 96, 8, True),
        "landmark_exp": field(beat1, 104, 8, True),
        "eu": field(beat1, 112, 16, True),
        "ev": field(beat1, 128, 16, True),
        "weight": field(beat1, 144, 16),
        "landmark": field(beat1, 160, 9),
        "keyframe": field(beat1, 169, 7),
        "camera": field(beat1, 176, 2),
        "reserved": field(beat1, 183, 9),
    })
    for i, name in enumerate(FLAG_NAMES):
        result[name] = field(beat1, 178 + i, 1)
    return result
