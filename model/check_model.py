#!/usr/bin/env python3
# ============================================================================
# check_model.py
# Self-test of the reference model and its vectors
# ============================================================================

import argparse
import math
import os
import sys
from fractions import Fraction

import rja_model as model
import generate_cases as cases

CASE_NAMES = ("workload", "formats", "banks", "camera_write")

# Table changed by each change of the camera_write case
CHANGE_TABLES = {"camera": "cameras", "keyframe": "poses", "landmark": "landmarks"}

# Fewest observations of the camera_write case that read each changed value,
# and that read none
CHANGE_READERS = 16

# Residual error of the projection, in units of the focal length. X, Y and Z
# are rounded to 2^-11 m, which moves x and y by up to 2^-11 (1 + |x| + |y|) / Z
# and dominates below a few metres. The reciprocal and the rounding of x and y
# add 2 LSB of 2^-14. The distortion scales this by the norm of its derivative
# D and adds 2 LSB of its own roundings. Half an LSB of the Q12.4 residual is
# added on top.
POINT_HALF_LSB = 2 ** -11
NORMALIZED_LSB = 2 ** -14
RESIDUAL_HALF_LSB = 2 ** -5

# Weight: one Newton step from a 64-entry seed leaves below 4e-4 (Huber) and
# 8e-4 (Cauchy), plus one LSB of the Q0.16 weight.
WEIGHT_RELATIVE = 1e-3
WEIGHT_LSB = 2 ** -16

# Jacobian, as a share of the block's largest entry: 20-bit values with 4
# fraction bits and 16-bit mantissas stay well inside 1e-3, and the rounding of
# the camera-frame point adds its relative depth error twice (through 1/Z and x).
JACOBIAN_RELATIVE = 1e-3


class Failures:
    def __init__(self):
        self.messages = []

    def check(self, condition, message):
        if not condition:
            self.messages.append(message)
        return condition


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    if not lines or lines[0] != cases.HEADER:
        raise RuntimeError(f"{path}: header line missing")
    return [int(line, 16) for line in lines[1:] if line and not line.startswith("//")]


def load_case(name):
    directory = os.path.join(cases.CASES_DIR, name)
    names = ["cameras", "poses", "landmarks", "obs", "expect", "count"]
    if name == "camera_write":
        names += [table + "_new" for table in CHANGE_TABLES.values()]
        names += ["expect_" + kind for kind in CHANGE_TABLES]
    files = {f: read_hex(os.path.join(directory, f + ".hex")) for f in names}
    sizes = {"cameras": 6 * cases.CAMERAS, "poses": 4 * cases.KEYFRAMES,
             "landmarks": cases.LANDMARKS, "count": 1}
    for table in CHANGE_TABLES.values():
        sizes[table + "_new"] = sizes[table]
    for f in files:
        if f in sizes and len(files[f]) != sizes[f]:
            raise RuntimeError(f"{name}/{f}.hex: {len(files[f])} lines, {sizes[f]} expected")
    count = files["count"][0]
    for f in files:
        if (f == "obs" or f.startswith("expect")) and len(files[f]) != count:
            raise RuntimeError(f"{name}/{f}.hex does not hold {count} lines")
    return files


def operands(files, entry):
    """Table contents of one observation, decoded independently of the model."""
    keyframe = (entry >> 41) & 0x7F
    landmark = (entry >> 32) & 0x1FF
    camera = (entry >> 48) & 0x3
    return (files["poses"][4 * keyframe:4 * keyframe + 4], files["landmarks"][landmark],
            files["cameras"][6 * camera:6 * camera + 6])


# ----------------------------------------------------------------------------
# Floating-point reference
# ----------------------------------------------------------------------------

def signed(word, low, bits):
    value = (word >> low) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


class FloatObservation:
    def __init__(self, entry, pose_words, landmark_word, registers):
        focal, centre, radial, tangent, robust, mindepth = registers
        self.u, self.v = unsigned(entry, 0, 16) / 16, unsigned(entry, 16, 16) / 16
        self.P = [signed(landmark_word, 20 * i, 20) / 1024 for i in range(3)]
        rotation = [signed(pose_words[0], 0, 16), signed(pose_words[0], 16, 16),
                    signed(pose_words[0], 32, 16), signed(pose_words[0], 48, 16),
                    signed(pose_words[1], 0, 16), signed(pose_words[1], 16, 16),
                    signed(pose_words[1], 32, 16), signed(pose_words[1], 48, 16),
                    signed(pose_words[2], 0, 16)]
        self.R = [[rotation[3 * i + j] / 32768 for j in range(3)] for i in range(3)]
        self.t = [signed(pose_words[2], 16, 20) / 1024, signed(pose_words[2], 36, 20) / 1024,
                  signed(pose_words[3], 0, 20) / 1024]
        self.fx, self.fy = unsigned(focal, 0, 16) / 16, unsigned(focal, 16, 16) / 16
        self.cx, self.cy = unsigned(centre, 0, 16) / 16, unsigned(centre, 16, 16) / 16
        self.k1, self.k2 = signed(radial, 0, 16) / 32768, signed(radial, 16, 16) / 32768
        self.p1, self.p2 = signed(tangent, 0, 16) / 32768, signed(tangent, 16, 16) / 32768
        self.scale = unsigned(robust, 0, 17) / 65536
        self.cauchy = unsigned(robust, 31, 1)
        self.dmin = max(unsigned(mindepth, 0, 19), 1) / 1024

    def camera_point(self, P=None):
        P = P or self.P
        return [sum(self.R[i][j] * P[j] for j in range(3)) + self.t[i] for i in range(3)]

    def distort(self, x, y):
        r2 = x * x + y * y
        d = 1 + self.k1 * r2 + self.k2 * r2 * r2
        tu = 2 * self.p1 * x * y + self.p2 * (r2 + 2 * x * x)
        tv = self.p1 * (r2 + 2 * y * y) + 2 * self.p2 * x * y
        return x * d + tu, y * d + tv

    def distortion_norm(self, x, y):
        """Row-sum norm of the derivative of the distorted coordinates."""
        step = 1e-6
        columns = []
        for dx, dy in ((step, 0), (0, step)):
            plus, minus = self.distort(x + dx, y + dy), self.distort(x - dx, y - dy)
            columns.append([(plus[r] - minus[r]) / (2 * step) for r in range(2)])
        return max(abs(columns[0][r]) + abs(columns[1][r]) for r in range(2))

    def pixel(self, camera_point):
        X, Y, Z = camera_point
        xd, yd = self.distort(X / Z, Y / Z)
        return [self.fx * xd + self.cx, self.fy * yd + self.cy]

    def residual(self):
        u, v = self.pixel(self.camera_point())
        return self.u - u, self.v - v

    def weight_of_q(self, q):
        if self.cauchy:
            return 1 / q
        return 1.0 if q <= 1 else 1 / math.sqrt(q)

    def jacobians(self):
        """Pose (rho then phi) and landmark blocks by central differences."""
        Pc = self.camera_point()
        step = 1e-6 * max(1.0, math.sqrt(sum(v * v for v in Pc)))

        def column(moved):
            plus, minus = self.pixel(moved(step)), self.pixel(moved(-step))
            return [(plus[r] - minus[r]) / (2 * step) for r in range(2)]

        def translate(axis):
            return lambda h: [Pc[i] + (h if i == axis else 0) for i in range(3)]

        def rotate(axis):
            return lambda h: rodrigues([h if i == axis else 0 for i in range(3)], Pc)

        def move_landmark(axis):
            return lambda h: self.camera_point(
                [self.P[i] + (h if i == axis else 0) for i in range(3)])

        pose = [column(translate(a)) for a in range(3)] + [column(rotate(a)) for a in range(3)]
        landmark = [column(move_landmark(a)) for a in range(3)]
        pose_rows = [[pose[c][r] for c in range(6)] for r in range(2)]
        landmark_rows = [[landmark[c][r] for c in range(3)] for r in range(2)]
        return pose_rows, landmark_rows


def rodrigues(phi, point):
    angle = math.sqrt(sum(v * v for v in phi))
    if angle == 0:
        return list(point)
    k = [v / angle for v in phi]
    cross = [k[1] * point[2] - k[2] * point[1], k[2] * point[0] - k[0] * point[2],
             k[0] * point[1] - k[1] * point[0]]
    dot = sum(k[i] * point[i] for i in range(3))
    c, s = math.cos(angle), math.sin(angle)
    return [point[i] * c + cross[i] * s + k[i] * dot * (1 - c) for i in range(3)]


def model_blocks(result):
    pose_scale = 2.0 ** result["pose_exp"]
    landmark_scale = 2.0 ** result["landmark_exp"]
    names = model.POSE_BLOCK
    pose = [[result[n] * pose_scale for n in names[:6]],
            [result[n] * pose_scale for n in names[6:]]]
    names = model.LANDMARK_BLOCK
    landmark = [[result[n] * landmark_scale for n in names[:3]],
                [result[n] * landmark_scale for n in names[3:]]]
    return pose, landmark


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_seed_tables(failures):
    for i, value in enumerate(model.SEED_RECIP):
        exact = Fraction(2 ** 23, 129 + 2 * i)
        failures.check(abs(value - exact) <= Fraction(1, 2), f"SEED_RECIP[{i}] = {value}")
    for i, value in enumerate(model.SEED_RSQRT):
        # value nearest to 2^15 sqrt(128 / (2i + 1)) when (value +- 1/2)^2 brackets it
        target = Fraction(2 ** 30 * 128, 2 * i + 1)
        low, high = Fraction(2 * value - 1, 2) ** 2, Fraction(2 * value + 1, 2) ** 2
        failures.check(low <= target <= high, f"SEED_RSQRT[{i}] = {value}")


def check_newton_steps(failures):
    """Reciprocal and reciprocal square root over a sweep of their mantissas."""
    rows = {o["name"]: o for o in model.OPERATIONS}
    worst_recip = 0.0
    for zm in range(1 << 18, 1 << 19, 15):
        values = {"zm": zm, "zy0": model.SEED_RECIP[(zm >> 12) % 64]}
        for name in ("zt", "zy1"):
            model.evaluate_operation(rows[name], values, {})
        worst_recip = max(worst_recip, abs(values["zy1"] / 32768 * zm / 2 ** 19 - 1))
    worst_rsqrt = 0.0
    for rm in range(1 << 17, 1 << 19, 31):
        values = {"rm": rm, "ry0": model.SEED_RSQRT[min(max(rm >> 13, 16), 63)]}
        for name in ("t1", "h", "ry1"):
            model.evaluate_operation(rows[name], values, {})
        worst_rsqrt = max(worst_rsqrt, abs(values["ry1"] / 32768 * math.sqrt(rm / 2 ** 19) - 1))
    failures.check(worst_recip <= 1e-4, f"reciprocal error {worst_recip:.2e}")
    failures.check(worst_rsqrt <= 4e-4, f"reciprocal square root error {worst_rsqrt:.2e}")
    print(f"newton steps: reciprocal worst {worst_recip:.2e}, "
          f"reciprocal square root worst {worst_rsqrt:.2e} relative")


def recompute(name, files, failures):
    """Model traces of a case, with the vectors compared bit for bit."""
    traces = []
    mismatches = 0
    for index, (entry, expect) in enumerate(zip(files["obs"], files["expect"])):
        beat0, beat1, trace = model.compute(entry, *operands(files, entry))
        if (beat1 << 192) | beat0 != expect:
            mismatches += 1
            if mismatches <= 3:
                failures.check(False, f"{name} observation {index}: model differs from expect.hex")
        result = model.decode_beats(beat0, beat1)
        failures.check(result["reserved"] == 0
                       and result["landmark"] == (entry >> 32) & 0x1FF
                       and result["keyframe"] == (entry >> 41) & 0x7F
                       and result["camera"] == (entry >> 48) & 0x3,
                       f"{name} observation {index}: index fields or reserved bits")
        traces.append(trace)
    failures.check(mismatches == 0, f"{name}: {mismatches} observations differ from expect.hex")
    return traces


def compare_float(name, files, traces, failures, indices=None):
    """Residual, weight and Jacobian against the floating-point reference."""
    worst = {"residual_share": 0.0, "weight_of_q": 0.0, "weight_share": 0.0,
             "weight_of_residual": 0.0, "jacobian": 0.0, "jacobian_share": 0.0}
    errors = []
    for index in indices if indices is not None else range(len(traces)):
        entry, trace = files["obs"][index], traces[index]
        reference = FloatObservation(entry, *operands(files, entry))
        Z = reference.camera_point()[2]

        # Depth flag agrees away from the last LSB
        if abs(Z - reference.dmin) > 2 / 1024:
            failures.check(trace["flag_depth"] == int(Z < reference.dmin),
                           f"{name} observation {index}: flag_depth against Z = {Z:.4f}")
        if (trace["flag_depth"] or trace["flag_residual"] or trace["flag_jacobian"]
                or trace["flag_internal"]):
            continue
        result = model.decode_beats(trace["beat0"], trace["beat1"])

        # Residual
        X, Y, Z = reference.camera_point()
        point_error = POINT_HALF_LSB * (1 + abs(X / Z) + abs(Y / Z)) / Z
        distorted_error = (reference.distortion_norm(X / Z, Y / Z)
                           * (point_error + 2 * NORMALIZED_LSB) + 2 * NORMALIZED_LSB)
        tolerance = RESIDUAL_HALF_LSB + max(reference.fx, reference.fy) * distorted_error
        eu, ev = reference.residual()
        error = max(abs(result["eu"] / 16 - eu), abs(result["ev"] / 16 - ev))
        errors.append(error)
        worst["residual_share"] = max(worst["residual_share"], error / tolerance)
        failures.check(error <= tolerance,
                       f"{name} observation {index}: residual error {error:.3f} px")

        # Weight of the model's own q, then of the residual sent
        weight = result["weight"] / 65536
        expected = reference.weight_of_q(trace["q"] / 16384)
        error = abs(weight - expected)
        if expected >= 0.1:
            worst["weight_of_q"] = max(worst["weight_of_q"], error / expected)
        worst["weight_share"] = max(worst["weight_share"],
                                    error / (WEIGHT_RELATIVE * expected + WEIGHT_LSB))
        failures.check(error <= WEIGHT_RELATIVE * expected + WEIGHT_LSB,
                       f"{name} observation {index}: weight {weight:.6f}, {expected:.6f} expected")

        # eus and evs keep 7 fraction bits, so the residual sent moves q by up to
        # 2 (|eus| + |evs|) 2^-8 and the weight by that over 2q (Huber) or q (Cauchy).
        eus = result["eu"] / 16 * reference.scale
        evs = result["ev"] / 16 * reference.scale
        q = eus * eus + evs * evs + (1 if reference.cauchy else 0)
        expected = reference.weight_of_q(q)
        spread = (2 * (abs(eus) + abs(evs)) * 2 ** -8 + 2 ** -14) / (
            q if reference.cauchy else 2 * max(q, 1))
        error = abs(weight - expected)
        worst["weight_of_residual"] = max(worst["weight_of_residual"], error / (
            (WEIGHT_RELATIVE + spread) * expected + WEIGHT_LSB))
        failures.check(error <= (WEIGHT_RELATIVE + spread) * expected + WEIGHT_LSB,
                       f"{name} observation {index}: weight {weight:.6f} from residual, "
                       f"{expected:.6f} expected")

        # Jacobian blocks
        relative = JACOBIAN_RELATIVE + 2 * point_error
        for fixed, real in zip(model_blocks(result), reference.jacobians()):
            largest = max(abs(v) for row in real for v in row)
            error = max(abs(fixed[r][c] - real[r][c])
                        for r in range(2) for c in range(len(real[0])))
            worst["jacobian"] = max(worst["jacobian"], error / largest)
            worst["jacobian_share"] = max(worst["jacobian_share"], error / largest / relative)
            failures.check(error <= relative * largest,
                           f"{name} observation {index}: Jacobian error {error / largest:.2e} "
                           f"of the largest entry")
    errors.sort()
    worst["residual_px"] = errors[-1] if errors else 0.0
    worst["residual_p99"] = errors[int(0.99 * (len(errors) - 1))] if errors else 0.0
    return len(errors), worst


def check_groups(files, traces, reference, failures):
    """Every directed group of the formats case hits its rule."""
    for group, first, count in reference.groups:
        group_traces = traces[first:first + count]
        passed = reference.rules[group](group_traces)
        failures.check(passed, f"formats group {group} misses its rule")
        print(f"  group {group:<18s} {count:3d} observations  {'hit' if passed else 'MISSED'}")

    # Every narrowing that can saturate has its group
    groups = {group for group, _, _ in reference.groups}
    for operation in model.OPERATIONS:
        name = operation["name"]
        if name not in cases.NEVER_SATURATE:
            failures.check("sat_" + name in groups, f"formats: no group saturates {name}")


def check_never_saturate(name, traces, failures):
    for narrowing in cases.NEVER_SATURATE:
        hits = sum(trace[narrowing + ".sat"] for trace in traces)
        failures.check(hits == 0, f"{name}: {narrowing} saturated {hits} times")


def check_tie_traces(traces, failures):
    """Ties are shown by the trace and end even."""
    ties = 0
    for trace in traces:
        for operation in model.OPERATIONS:
            name = operation["name"]
            if trace[name + ".tie"] and not trace[name + ".sat"]:
                ties += 1
                failures.check(trace[name] % 2 == 0, f"{name}: tie rounded to odd")
    return ties


def reads_change(kind, index, entry):
    """Whether the observation reads table line index of the change's table."""
    if kind == "camera":
        return (entry >> 48) & 0x3 == index // 6
    if kind == "keyframe":
        return (entry >> 41) & 0x7F == index // 4
    return (entry >> 32) & 0x1FF == index


def check_changes(files, failures):
    """One changed value per table, read by its own observations, each applied alone."""
    keys = [entry >> 32 for entry in files["obs"]]
    failures.check(len(set(keys)) == len(keys),
                   "camera_write: two observations share landmark, keyframe and camera")
    changed_lines = {}
    for kind, table in CHANGE_TABLES.items():
        lines = [i for i, (old, new) in enumerate(zip(files[table], files[table + "_new"]))
                 if old != new]
        if not failures.check(len(lines) == 1,
                              f"camera_write: {table}_new.hex changes {len(lines)} lines"):
            continue
        line = changed_lines[kind] = lines[0]
        if kind == "keyframe":
            difference = files[table][line] ^ files[table + "_new"][line]
            failures.check(bool(difference & 0xFFFFFFFF and difference >> 32),
                           "camera_write: the keyframe word keeps one of its halves")

        # Results with this change alone, recomputed and compared in floating point
        changed = dict(files)
        changed[table] = files[table + "_new"]
        changed["expect"] = files["expect_" + kind]
        traces = recompute(f"camera_write {kind}", changed, failures)
        readers = [i for i, entry in enumerate(files["obs"]) if reads_change(kind, line, entry)]
        failures.check(len(readers) >= CHANGE_READERS,
                       f"camera_write: {len(readers)} observations read the {kind} change")
        new_results = {i for i in range(len(keys))
                       if files["expect_" + kind][i] != files["expect"][i]}
        failures.check(new_results == set(readers),
                       f"camera_write: the {kind} change gives {len(new_results - set(readers))} "
                       f"other observations and {len(set(readers) - new_results)} of its "
                       f"readers no new result")
        compared, worst = compare_float(f"camera_write {kind}", changed, traces, failures, readers)
        failures.check(compared == len(readers),
                       f"camera_write: {len(readers) - compared} readers of the {kind} change "
                       f"flagged")
        print(f"  {kind:<9s} {table} line {line:3d}, {len(readers):3d} readers compared in "
              f"floating point, worst residual {worst['residual_px']:.4f} px, "
              f"Jacobian {worst['jacobian']:.2e}")

    if len(changed_lines) == len(CHANGE_TABLES):
        reads = [sum(reads_change(kind, line, entry) for kind, line in changed_lines.items())
                 for entry in files["obs"]]
        failures.check(max(reads) == 1,
                       "camera_write: an observation reads more than one changed value")
        fillers = [i for i, count in enumerate(reads) if count == 0]
        failures.check(len(fillers) >= CHANGE_READERS,
                       f"camera_write: only {len(fillers)} observations read no changed value")
        print(f"  fillers   {len(fillers):3d} observations read no changed value")


# ----------------------------------------------------------------------------
# Perturbation
# ----------------------------------------------------------------------------

def rne_ties_away(value, shift):
    """Round half away from zero, to show that the checks catch a rounding change."""
    if shift <= 0:
        return value << -shift
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ties-away", action="store_true",
                        help="round ties away from zero in the model; the check must fail")
    arguments = parser.parse_args()

    failures = Failures()
    check_seed_tables(failures)
    loaded = {name: load_case(name) for name in CASE_NAMES}

    # Build the cases before any perturbation, because the directed search runs the model
    built = {case.name: case for case in cases.build_cases()}
    for name in CASE_NAMES:
        failures.check(built[name].entries == loaded[name]["obs"],
                       f"{name}: obs.hex differs from the case the generator builds")
    reference = built["formats"]
    if arguments.ties_away:
        model.rne = rne_ties_away
        print("model perturbed: ties round away from zero")

    check_newton_steps(failures)
    traces = {}
    for name in CASE_NAMES:
        traces[name] = recompute(name, loaded[name], failures)
        check_never_saturate(name, traces[name], failures)
        ties = check_tie_traces(traces[name], failures)
        print(f"{name}: {len(traces[name])} observations recomputed, {ties} ties in the trace")

    for name in ("workload", "banks", "camera_write"):
        compared, worst = compare_float(name, loaded[name], traces[name], failures)
        failures.check(compared >= 0.9 * len(traces[name]),
                       f"{name}: only {compared} observations compared in floating point")
        print(f"{name}: {compared} compared with the floating-point reference")
        print(f"  residual     worst {worst['residual_px']:.4f} px, 99th percentile "
              f"{worst['residual_p99']:.4f} px, {100 * worst['residual_share']:.0f} % "
              f"of the tolerance at worst")
        print(f"  weight       worst {worst['weight_of_q']:.2e} relative for weights from 0.1, "
              f"{100 * worst['weight_share']:.0f} % of the tolerance from q, "
              f"{100 * worst['weight_of_residual']:.0f} % from the residual sent")
        print(f"  jacobian     worst {worst['jacobian']:.2e} of the block's largest entry, "
              f"{100 * worst['jacobian_share']:.0f} % of the tolerance")

    print("formats:")
    check_groups(loaded["formats"], traces["formats"], reference, failures)
    indices = [i for group, first, count in reference.groups
               if group in ("nominal", "distortion", "huber_threshold", "cauchy_threshold")
               for i in range(first, first + count)]
    compared, worst = compare_float("formats", loaded["formats"], traces["formats"],
                                    failures, indices)
    print(f"  {compared} of the nominal, distortion and threshold groups compared in floating "
          f"point, worst residual {worst['residual_px']:.4f} px, Jacobian {worst['jacobian']:.2e}")

    print("camera_write:")
    check_changes(loaded["camera_write"], failures)

    if failures.messages:
        print(f"FAILED: {len(failures.messages)} checks")
        for message in failures.messages[:20]:
            print("  " + message)
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
