import math
import struct
import sys
from dataclasses import dataclass, field
from fractions import Fraction

EXPONENT_FLOOR = -164
CODE_MAX = 65280
RECORDS_PER_BEAT = 3
CODES_PER_BEAT = 10
VERTICES_PER_BEAT = 4
TRIPLETS_PER_BEAT = 16
BANKS = 8
COUNT_MAX = 0xFFFFFFFF
RELEASES = ("1.0", "1.1", "1.2", "2.0", "2.1", "3.0", "4.0")
WRAPPING_RELEASES = ("1.0", "1.1")
LANE_COUNTS = (3, 4, 5)
ID_BASE = 0x43504200
REVISION_ADDRESS = 0x0028
REVISION_VALUES = {"2.1": 0x00000201, "3.0": 0x00000300, "4.0": 0x00000400}
SLOT_COUNTS = {"4.0": 16}
DEFAULT_SLOTS = 4
WORD_BITS = 4
REGISTERS = {
    0x0000: ("ID", "RO"),
    0x0004: ("CONTROL", "RW"),
    0x0008: ("STATUS", "RO"),
    0x000C: ("ERROR", "RW1C"),
    0x0010: ("CLUSTERS", "RW"),
    0x0014: ("LEAVES", "RW"),
    0x0018: ("REPLAYS", "RW"),
    0x001C: ("STALLS", "RW"),
    0x0020: ("CODER", "RW"),
    0x0024: ("CREDIT_WAITS", "RW"),
}


def ceil_div(a, b):
    return -(-a // b)


# fp32 bit patterns

def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def is_finite(bits):
    return (bits >> 23) & 0xFF != 0xFF


def exact_value(bits):
    if not is_finite(bits):
        raise ValueError(f"non-finite FP32 value {bits:08x}")
    sign = -1 if bits >> 31 else 1
    biased = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if biased == 0:
        return sign * Fraction(mantissa, 1 << 149)
    return sign * Fraction((1 << 23) | mantissa) * power_of_two(biased - 150)


def order_key(bits):
    if bits >> 31:
        return -(bits & 0x7FFFFFFF) - 1
    return bits


def total_min(patterns):
    return min(patterns, key=order_key)


def total_max(patterns):
    return max(patterns, key=order_key)


def power_of_two(exponent):
    if exponent >= 0:
        return Fraction(1 << exponent)
    return Fraction(1, 1 << -exponent)


# quantization

def axis_exponent(extent):
    if extent < 0:
        raise ValueError("negative extent")
    exponent = EXPONENT_FLOOR
    if extent > CODE_MAX * power_of_two(exponent):
        # start a little below the answer, then step up
        exponent = max(EXPONENT_FLOOR, extent.numerator.bit_length() - extent.denominator.bit_length() - 18)
        while extent > CODE_MAX * power_of_two(exponent):
            exponent += 1
    return exponent


def vertex_code(value, minimum, exponent):
    code = round((value - minimum) / power_of_two(exponent))
    if not 0 <= code <= CODE_MAX:
        raise ValueError(f"code {code} out of range")
    return code


def plane_pair(low, high, minimum, exponent):
    step = power_of_two(exponent + 8)
    lower = math.floor((low - minimum) / step)
    upper = math.ceil((high - minimum) / step)
    if not 0 <= lower <= upper <= 255:
        raise ValueError(f"planes {lower}, {upper} out of range")
    return lower, upper


# cluster and leaf

@dataclass
class Cluster:
    ident: int
    vertices: list
    triangles: list
    tags: list = None
    filler: dict = field(default_factory=dict)

    def __post_init__(self):
        if not 1 <= len(self.vertices) <= 256:
            raise ValueError("vertex count out of range")
        if not 1 <= len(self.triangles) <= 128:
            raise ValueError("triangle count out of range")
        if self.tags is None:
            self.tags = [0] * len(self.vertices)


@dataclass
class Leaf:
    ident: int
    vertex_count: int
    triangle_count: int
    error: bool
    exponents: list
    minimum: list
    maximum: list
    triangles: list
    records: list
    codes: list


def checked_triangles(cluster):
    count = len(cluster.vertices)
    error = False
    result = []
    for triangle in cluster.triangles:
        fixed = []
        for index in triangle:
            if not 0 <= index <= 255:
                raise ValueError("index does not fit in 8 bits")
            if index >= count:
                error = True
                index = 0
            fixed.append(index)
        result.append(tuple(fixed))
    return result, error


def build_leaf(cluster):
    vertices = cluster.vertices
    triangles, error = checked_triangles(cluster)

    minimum = [total_min(v[axis] for v in vertices) for axis in range(3)]
    maximum = [total_max(v[axis] for v in vertices) for axis in range(3)]
    low = [exact_value(bits) for bits in minimum]
    exponents = [axis_exponent(exact_value(maximum[axis]) - low[axis]) for axis in range(3)]

    codes = []
    for vertex in vertices:
        codes.append(tuple(vertex_code(exact_value(vertex[axis]), low[axis], exponents[axis]) for axis in range(3)))

    records = []
    for first in range(0, len(triangles), 4):
        group = triangles[first:first + 4]
        corners = [vertices[index] for triangle in group for index in triangle]
        planes_low = []
        planes_high = []
        for axis in range(3):
            box_low = exact_value(total_min(c[axis] for c in corners))
            box_high = exact_value(total_max(c[axis] for c in corners))
            lower, upper = plane_pair(box_low, box_high, low[axis], exponents[axis])
            planes_low.append(lower)
            planes_high.append(upper)
        padded = group + [(0, 0, 0)] * (4 - len(group))
        records.append((padded, planes_low + planes_high))

    return Leaf(cluster.ident, len(vertices), len(triangles), error, exponents,
                minimum, maximum, triangles, records, codes)


# return stream

def return_beats(cluster):
    vertex_count = len(cluster.vertices)
    triangle_count = len(cluster.triangles)
    filler = cluster.filler

    header = (cluster.ident & 0xFFFFFFFF) | (vertex_count - 1) << 32 | (triangle_count - 1) << 40
    header |= filler.get("header", 0) << 47
    beats = [header]

    extra_records = filler.get("records", [])
    records = [(x, y, z, tag) for (x, y, z), tag in zip((v[:3] for v in cluster.vertices), cluster.tags)]
    records += extra_records[:ceil_div(vertex_count, 4) * 4 - vertex_count]
    for first in range(0, vertex_count, VERTICES_PER_BEAT):
        beat = 0
        for slot, record in enumerate(records[first:first + VERTICES_PER_BEAT]):
            x, y, z, tag = record
            beat |= (x | y << 32 | z << 64 | tag << 96) << (128 * slot)
        beats.append(beat)

    spare = filler.get("spare", [])
    extra_triplets = filler.get("triplets", [])
    triplets = list(cluster.triangles)
    triplets += extra_triplets[:ceil_div(triangle_count, 16) * 16 - triangle_count]
    for first in range(0, triangle_count, TRIPLETS_PER_BEAT):
        beat = 0
        for slot, (i0, i1, i2) in enumerate(triplets[first:first + TRIPLETS_PER_BEAT]):
            number = first + slot
            top = spare[number] if number < len(spare) else 0
            beat |= (i0 | i1 << 8 | i2 << 16 | top << 24) << (32 * slot)
        beats.append(beat)
    return beats


# leaf stream

def leaf_header(leaf):
    beat = leaf.ident & 0xFFFFFFFF
    beat |= (leaf.vertex_count - 1) << 32
    beat |= (leaf.triangle_count - 1) << 40
    beat |= int(leaf.error) << 47
    for axis in range(3):
        beat |= (leaf.exponents[axis] & 0x1FF) << (48 + 16 * axis)
        beat |= leaf.minimum[axis] << (96 + 32 * axis)
    return beat


def record_fields(record):
    triangles, planes = record
    indices = 0
    for slot, (i0, i1, i2) in enumerate(triangles):
        indices |= (i0 | i1 << 8 | i2 << 16) << (24 * slot)
    packed_planes = 0
    for position, plane in enumerate(planes):
        packed_planes |= plane << (8 * position)
    return indices, packed_planes


def leaf_beats(leaf):
    beats = [leaf_header(leaf)]

    for first in range(0, len(leaf.records), RECORDS_PER_BEAT):
        beat = 0
        for slot, record in enumerate(leaf.records[first:first + RECORDS_PER_BEAT]):
            indices, planes = record_fields(record)
            beat |= indices << (96 * slot)
            beat |= planes << (288 + 48 * slot)
        beats.append(beat)

    for first in range(0, len(leaf.codes), CODES_PER_BEAT):
        beat = 0
        for slot, (x, y, z) in enumerate(leaf.codes[first:first + CODES_PER_BEAT]):
            beat |= (x | y << 16 | z << 32) << (48 * slot)
        beats.append(beat)
    return beats


def cluster_streams(cluster):
    return return_beats(cluster), leaf_beats(build_leaf(cluster))


# reference mesh

def reference_triangles():
    top = []
    band = []
    bottom = []
    for i in range(31):
        n = (i + 1) % 31
        top.append((0, 1 + i, 1 + n))
        band.append((1 + i, 32 + i, 1 + n))
        band.append((1 + n, 32 + i, 32 + n))
        bottom.append((63, 32 + n, 32 + i))
    return top + band + bottom


# gather scheduler

def word_bank(word, rotate=True):
    if rotate:
        return (word + 3 * (word >> 3)) % BANKS
    return word % BANKS


def quad_banks(quad, rotate=True):
    return {word_bank(4 * quad + offset, rotate) for offset in range(4)}


@dataclass
class ScheduleResult:
    groups: int = 0
    cycles: int = 0
    replays: int = 0
    coder_blocked: int = 0
    group_cycles: list = field(default_factory=list)
    last_issue: list = field(default_factory=list)


def schedule(slots, lanes, rotate=True, coder=True):
    # a slot's coder reads one quad a cycle from the cycle after its last issue and always wins its banks
    result = ScheduleResult()
    coder_queue = []
    cycle = 0
    for vertex_count, triangles in slots:
        for first in range(0, len(triangles), lanes):
            group = triangles[first:first + lanes]
            pending = [(number, index >> 1) for number, index in
                       enumerate(i for triangle in group for i in triangle)]
            start = cycle
            while pending:
                held = set()
                if coder and coder_queue:
                    held = coder_queue.pop(0)
                    result.coder_blocked += 1
                chosen = {}
                for number, word in pending:
                    bank = word_bank(word, rotate)
                    if bank not in held and bank not in chosen:
                        chosen[bank] = word
                granted = set(chosen.values())
                pending = [(number, word) for number, word in pending if word not in granted]
                if pending:
                    result.replays += 1
                cycle += 1
            result.groups += 1
            result.group_cycles.append(cycle - start)
        result.last_issue.append(cycle - 1)
        coder_queue += [quad_banks(quad, rotate) for quad in range(ceil_div(vertex_count, 8))]
    result.cycles = cycle
    return result


def reference_cycles(lanes, rotate, clusters=1, coder=True):
    mesh = reference_triangles()
    return schedule([(64, mesh)] * clusters, lanes, rotate, coder)


def cycle_table(clusters=8):
    rows = []
    for lanes in (3, 4, 5):
        for rotate in (True, False):
            alone = reference_cycles(lanes, rotate, 1, coder=False)
            stream = reference_cycles(lanes, rotate, clusters, coder=True)
            shorter = reference_cycles(lanes, rotate, clusters - 1, coder=True)
            steady = stream.last_issue[-1] - stream.last_issue[-2]
            rows.append((lanes, "rotated" if rotate else "plain", alone.groups, alone.cycles, alone.replays,
                         steady, stream.replays - shorter.replays, stream.coder_blocked - shorter.coder_blocked))
    return rows


# register file

def check_release(release):
    if release not in RELEASES:
        raise ValueError(f"unknown release {release}")


def register_at(address, release):
    check_release(release)
    if address == REVISION_ADDRESS and release in REVISION_VALUES:
        return "REVISION", "RO"
    return REGISTERS.get(address)


def constant_read(address, release, lanes=4):
    if lanes not in LANE_COUNTS:
        raise ValueError(f"unsupported lane count {lanes}")
    register = register_at(address, release)
    if register is None:
        return 0
    name, _ = register
    if name == "ID":
        return ID_BASE + lanes
    if name == "REVISION":
        return REVISION_VALUES[release]
    raise ValueError(f"{name} at {address:#06x} is not a constant register")


# resident slots

def slot_count(release):
    check_release(release)
    return SLOT_COUNTS.get(release, DEFAULT_SLOTS)


def slot_order(count, release):
    slots = slot_count(release)
    return [number % slots for number in range(count)]


def status_value(busy, ready, release):
    # busy in the low bits and ready above them, one bit a slot
    slots = slot_count(release)
    value = 0
    for slot in busy:
        if not 0 <= slot < slots:
            raise ValueError(f"slot {slot} out of range")
        value |= 1 << slot
    for slot in ready:
        if slot not in busy:
            raise ValueError(f"slot {slot} ready but not busy")
        value |= 1 << (slots + slot)
    return value


def clusters_held(offered, release):
    # a slot is freed only by its leaf's last beat, so a held leaf stream lets one cluster in for each slot
    return min(offered, slot_count(release))


def address_bits(release):
    return (slot_count(release) - 1).bit_length() + WORD_BITS


def vertex_address(slot, vertex, release):
    if not 0 <= slot < slot_count(release) or not 0 <= vertex <= 255:
        raise ValueError(f"slot {slot} or vertex {vertex} out of range")
    return slot << WORD_BITS | vertex >> 4


def triangle_address(slot, triangle, release):
    if not 0 <= slot < slot_count(release) or not 0 <= triangle <= 127:
        raise ValueError(f"slot {slot} or triangle {triangle} out of range")
    return slot << WORD_BITS | triangle >> 3


def write_taken(address, release):
    register = register_at(address, release)
    return register is not None and register[1] != "RO"


def next_count(count, event, enable, write=False, data=0, reset=False, release="1.2"):
    check_release(release)
    if reset:
        return 0
    if write:
        return data & COUNT_MAX
    if not (enable and event):
        return count
    if count == COUNT_MAX and release not in WRAPPING_RELEASES:
        return count
    return (count + 1) & COUNT_MAX


def main(arguments):
    if arguments[:1] != ["cycles"]:
        print("usage: cpb_model.py cycles", file=sys.stderr)
        return 2
    print("lanes  banks    groups  issue  replays  steady  replays  coder")
    for row in cycle_table():
        print("{:<6} {:<8} {:>6} {:>6} {:>8} {:>7} {:>8} {:>6}".format(*row))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
