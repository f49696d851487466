#!/usr/bin/env python3
# Bosna-ACL test vector generator

import copy
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from acl_model import (  # noqa: E402
    AclModel, Refused, DEFAULT_ACTION, DST_ENTRIES, INSTANCES, OP_CLEAR, OP_DELETE,
    OP_INSERT, RANK, SRC_ENTRIES, STATUS, UPD_MASK, UPD_OP, UPD_RULE, UPD_SELECT, UPD_START,
    UPD_VALUE, action, dst_bounds, dst_code, pack_tuple, src_bounds, src_code,
)

# Script record kinds
WRITE = 0x0
WRITE_ERROR = 0x1
READ = 0x2
READ_ERROR = 0x3
POLL = 0x4
ASYNC = 0x5
JOIN = 0x6
WAIT_PCLK = 0x7
TRAFFIC = 0x8
TRAFFIC_STOP = 0x9
CORE_RESET = 0xA
APB_RESET = 0xB
SEGMENT_END = 0xE
FILE_END = 0xF

# Lookup record kinds
LOOKUP = 0x0
IDLE = 0x1

# Traffic record flags
LOOP = 1 << 16
MEASURE = 1 << 17

# Script record flags, in the nibble above the kind
TIMED = 0x1 << 4
EITHER = 0x2 << 4
READ_BACK = 0x4 << 4

PROTOCOLS = (6, 17, 1, 47, 50, 132)
ALL_KEY_BITS = (1 << 96) - 1


def gray(value):
    return value ^ (value >> 1)


def gray_intervals(bits):
    # Ports 0 to 2^bits-1 with bit b of gray(port) set, as (bit, low, high) runs
    runs = []
    for bit in range(bits):
        start = None
        for port in range(1 << bits):
            on = (gray(port) >> bit) & 1
            if on and start is None:
                start = port
            if not on and start is not None:
                runs.append((bit, start, port - 1))
                start = None
        if start is not None:
            runs.append((bit, start, (1 << bits) - 1))
    return runs


class Scenario:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = AclModel()
        self.script = []
        self.segments = []
        self.lookup_count = 0
        self.transfer_count = 0

    # APB records
    def write(self, address, data):
        try:
            self.model.write(address, data)
            self.script.append((WRITE, address, data))
        except Refused:
            self.script.append((WRITE_ERROR, address, data))
        self.transfer_count += 1

    def read(self, address):
        value = self.model.read(address)
        if value is None:
            raise ValueError("read of unknown register 0x%04x" % address)
        self.script.append((READ, address, value))
        self.transfer_count += 1

    def record(self, kind, address=0, data=0):
        self.script.append((kind, address, data))

    def poll(self):
        self.record(POLL, STATUS, 0xF)
        self.transfer_count += 2
        self.model.finish_all()

    def end_script_segment(self):
        self.record(SEGMENT_END)

    # Update operations
    def select(self, instance):
        if self.model.upd_select != instance:
            self.write(UPD_SELECT, instance)

    def opcode(self, opcode):
        if self.model.upd_op != opcode:
            self.write(UPD_OP, opcode)

    def insert(self, instance, rule, value, mask):
        if self.model.pending[instance] is not None:
            self.poll()
        self.select(instance)
        operands = self.model.operands[instance]
        for word in range(3):
            word_value = (value >> (32 * word)) & 0xFFFFFFFF
            word_mask = (mask >> (32 * word)) & 0xFFFFFFFF
            if operands["value"][word] != word_value:
                self.write(UPD_VALUE[word], word_value)
            if operands["mask"][word] != word_mask:
                self.write(UPD_MASK[word], word_mask)
        if operands["rule"] != rule:
            self.write(UPD_RULE, rule)
        self.opcode(OP_INSERT)
        self.write(UPD_START, 0)

    def delete(self, instance, rule):
        if self.model.pending[instance] is not None:
            self.poll()
        self.select(instance)
        if self.model.operands[instance]["rule"] != rule:
            self.write(UPD_RULE, rule)
        self.opcode(OP_DELETE)
        self.write(UPD_START, 0)

    def clear(self, instance):
        if self.model.pending[instance] is not None:
            self.poll()
        self.select(instance)
        self.opcode(OP_CLEAR)
        self.write(UPD_START, 0)

    def clear_all(self):
        for instance in range(INSTANCES):
            self.clear(instance)
        self.poll()

    def program_range(self, table, entry, low, high, code, enable=True):
        # Disable an enabled entry before its bounds change, as software must
        model_table = self.model.src if table == "src" else self.model.dst
        bounds_address = src_bounds(entry) if table == "src" else dst_bounds(entry)
        code_address = src_code(entry) if table == "src" else dst_code(entry)
        current = model_table[entry]
        if (current.low, current.high) != (low, high):
            if current.enable:
                self.write(code_address, current.code)
            self.write(bounds_address, (high << 16) | low)
        if current.code != code or current.enable != enable:
            self.write(code_address, (int(enable) << 31) | code)

    def disable_range(self, table, entry):
        model_table = self.model.src if table == "src" else self.model.dst
        code_address = src_code(entry) if table == "src" else dst_code(entry)
        if model_table[entry].enable:
            self.write(code_address, model_table[entry].code)

    # Lookup segments
    def segment(self, tuples, states, idle_every=0, idle_fraction=0.0, span=2):
        """Build a lookup segment; a lookup with more outcomes than span is left out."""
        records = []
        for value in tuples:
            outcomes = set()
            for state in states:
                outcomes |= state.lookup(value)
            if len(outcomes) > span:
                continue
            ordered = sorted(outcomes, key=lambda item: (item[0], item[1], -1 if item[2] is None else item[2]))
            first = ordered[0]
            second = ordered[-1]
            records.append((LOOKUP, value, first, second))
            for _ in range(idle_every):
                records.append((IDLE, self.random.getrandbits(104), None, None))
            if idle_fraction and self.random.random() < idle_fraction:
                records.append((IDLE, self.random.getrandbits(104), None, None))
        if not any(record[0] == LOOKUP for record in records):
            raise ValueError("segment %d of %s has no lookup" % (len(self.segments), self.name))
        self.segments.append(records)
        self.lookup_count += sum(1 for record in records if record[0] == LOOKUP)
        return len(self.segments) - 1

    def snapshot(self):
        return copy.deepcopy(self.model)

    def traffic(self, segment, loop=True, measure=False):
        self.record(TRAFFIC, 0, segment | (LOOP if loop else 0) | (MEASURE if measure else 0))

    def traffic_stop(self):
        self.record(TRAFFIC_STOP)

    # Files
    def save(self):
        self.record(FILE_END)
        script_path = os.path.join(HERE, "%s_script.hex" % self.name)
        lookup_path = os.path.join(HERE, "%s_lookups.hex" % self.name)
        flagged = any(kind >> 4 for kind, _, _ in self.script)
        with open(script_path, "w") as handle:
            handle.write("// generated by tests/cases/gen_vectors.py, do not edit\n")
            handle.write("// kind 4, %s 4, address 16, data 32\n" % ("flags" if flagged else "0"))
            for kind, address, data in self.script:
                handle.write("%x%x%04x%08x\n" % (kind & 0xF, kind >> 4, address & 0xFFFF, data & 0xFFFFFFFF))
        with open(lookup_path, "w") as handle:
            handle.write("// generated by tests/cases/gen_vectors.py, do not edit\n")
            handle.write("// kind 4, tuple 104, unknown 2, expected 43, alternative 43\n")
            for records in self.segments:
                for kind, value, first, second in records:
                    handle.write("%049x\n" % encode_lookup(kind, value, first, second))
                handle.write("%049x\n" % (SEGMENT_END << 192))
            handle.write("%049x\n" % (FILE_END << 192))
        print("%-14s %4d script records, %4d transfers, %2d segments, %5d lookups" % (
            self.name, len(self.script), self.transfer_count, len(self.segments), self.lookup_count))


def encode_result(result):
    hit, rule, action_value = result
    unknown = action_value is None
    return unknown, (hit << 42) | (rule << 32) | (0 if unknown else action_value)


def encode_lookup(kind, value, first, second):
    word = (kind << 192) | (value << 88)
    if kind == LOOKUP:
        unknown_first, first_bits = encode_result(first)
        unknown_second, second_bits = encode_result(second)
        word |= (int(unknown_second) << 87) | (int(unknown_first) << 86)
        word |= (first_bits << 43) | second_bits
    return word


# Rule and tuple helpers
def field_mask(length, width):
    return ((1 << length) - 1) << (width - length) if length else 0


def make_value(src_ip, dst_ip, protocol, src_code_value, dst_code_value):
    return (src_ip << 64) | (dst_ip << 32) | (protocol << 24) | (src_code_value << 16) | dst_code_value


class Rule:
    def __init__(self, instance, index, value, mask):
        self.instance = instance
        self.index = index
        self.value = value
        self.mask = mask


def random_rule(rng, instance, index, src_codes, dst_codes, protocol=None):
    src_mask = field_mask(rng.choice((0, 8, 16, 24, 32)), 32)
    dst_mask = field_mask(rng.choice((0, 8, 16, 24, 32)), 32)
    if protocol is None:
        protocol = rng.choice(PROTOCOLS + (None, None))
    protocol_mask = 0 if protocol is None else 0xFF
    src_code_value, src_code_mask = rng.choice(src_codes)
    dst_code_value, dst_code_mask = rng.choice(dst_codes)
    mask = make_value(src_mask, dst_mask, protocol_mask, src_code_mask, dst_code_mask)

    # Fill the bits outside the mask at random, which INSERT must ignore
    value = make_value(rng.getrandbits(32), rng.getrandbits(32), protocol or rng.getrandbits(8),
                       src_code_value, dst_code_value)
    value = (value & mask) | (rng.getrandbits(96) & ~mask)
    return Rule(instance, index, value, mask)


def code_choices(model, table):
    # Code patterns a rule may ask for: wildcard, one code exactly, or one bit
    entries = model.src if table == "src" else model.dst
    width = 0xFF if table == "src" else 0xFFFF
    choices = [(0, 0), (0, 0)]
    for entry in entries:
        if entry.enable:
            choices.append((entry.code, width))
            bit = entry.code & -entry.code
            choices.append((bit, bit))
    return choices


class PortMap:
    """Ports near every bound, with the port codes the model gives them."""

    def __init__(self, model, rng):
        ports = {0, 1, 65534, 65535}
        for entry in model.src + model.dst:
            if entry.enable:
                for port in (entry.low - 1, entry.low, entry.high, entry.high + 1):
                    if 0 <= port <= 65535:
                        ports.add(port)
        for _ in range(16):
            ports.add(rng.randrange(65536))
        self.src = [(port, model.port_codes(port, 0)[0]) for port in sorted(ports)]
        self.dst = [(port, model.port_codes(0, port)[1]) for port in sorted(ports)]

    @staticmethod
    def pick(rng, pairs, value, mask):
        matches = [port for port, code in pairs if (code ^ value) & mask == 0]
        if matches:
            return rng.choice(matches)
        return rng.choice(pairs)[0]


def tuple_for_rule(rng, rule, ports, spoil=False):
    # A tuple that the rule accepts, or with spoil a near miss in one field
    value = (rule.value & rule.mask) | (rng.getrandbits(96) & ~rule.mask)
    src_ip = value >> 64
    dst_ip = (value >> 32) & 0xFFFFFFFF
    protocol = (value >> 24) & 0xFF
    src_code_value = (rule.value >> 16) & 0xFF
    src_code_mask = (rule.mask >> 16) & 0xFF
    dst_code_value = rule.value & 0xFFFF
    dst_code_mask = rule.mask & 0xFFFF
    src_port = PortMap.pick(rng, ports.src, src_code_value, src_code_mask)
    dst_port = PortMap.pick(rng, ports.dst, dst_code_value, dst_code_mask)
    if spoil:
        field = rng.randrange(3)
        if field == 0:
            src_ip ^= 1 << rng.randrange(32)
        elif field == 1:
            dst_ip ^= 1 << rng.randrange(32)
        else:
            protocol ^= 1 << rng.randrange(8)
    return pack_tuple(src_ip, dst_ip, src_port, dst_port, protocol)


def random_tuple(rng, ports):
    return pack_tuple(rng.getrandbits(32), rng.getrandbits(32), rng.choice(ports.src)[0],
                      rng.choice(ports.dst)[0], rng.choice(PROTOCOLS + (rng.getrandbits(8),)))


def traffic_tuples(rng, rules, ports, count):
    tuples = []
    for _ in range(count):
        choice = rng.random()
        if rules and choice < 0.7:
            tuples.append(tuple_for_rule(rng, rng.choice(rules), ports, spoil=choice > 0.6))
        else:
            tuples.append(random_tuple(rng, ports))
    return tuples


# Range configurations
# Section 3.4 of "Ingredients to enhance the performance of two-stage
# TCAM-based packet classifiers in internet of things: greedy layering, bit
# auctioning and range encoding" gives layer 1 [0, 65535] and, for the
# destination, layer 2 [0, 22] with code 010: source port 123 and destination
# port 22 encode to 1000... and 1010....
SRC_LAYERED = [
    (0, 65535, 0x80),
    (0, 1023, 0x20), (1024, 65535, 0x40),
    (20, 21, 0x04), (52, 53, 0x08), (80, 80, 0x0C), (443, 443, 0x10), (6000, 6063, 0x14),
    (23939, 24032, 0x18),
    (48, 53, 0x01), (8080, 8089, 0x02),
]
DST_LAYERED = [
    (0, 65535, 0x8000),
    (0, 22, 0x2000), (32, 37, 0x4000), (80, 88, 0x6000), (23936, 24032, 0x1000),
    (20, 21, 0x0200), (52, 53, 0x0400), (443, 443, 0x0600), (1024, 65535, 0x0800),
    (48, 52, 0x0010), (53, 53, 0x0020), (161, 162, 0x0030), (5000, 5999, 0x0040),
    (3306, 3306, 0x0001), (22, 22, 0x0002),
]


def load_layered(sc, src_count=len(SRC_LAYERED), dst_count=len(DST_LAYERED)):
    for entry, (low, high, code) in enumerate(SRC_LAYERED[:src_count]):
        sc.program_range("src", entry, low, high, code)
    for entry, (low, high, code) in enumerate(DST_LAYERED[:dst_count]):
        sc.program_range("dst", entry, low, high, code)


def load_gray(sc):
    # Destination port p below 64 gives slices 0 and 1 the value gray(p) and
    # slice 2 its low four bits; source port q below 32 gives slice 3 gray(q)
    # and slice 2 its top two bits.  Source entry 16 supplies slice 3 bit 5.
    for entry, (bit, low, high) in enumerate(gray_intervals(6)):
        code = (1 << bit) | (1 << (bit + 6)) | ((1 << (bit + 12)) if bit < 4 else 0)
        sc.program_range("dst", entry, low, high, code)
    for entry, (bit, low, high) in enumerate(gray_intervals(5)):
        code = (1 << (bit + 2)) | ((1 << bit) if bit < 2 else 0)
        sc.program_range("src", entry, low, high, code)
    sc.program_range("src", 16, 0, 65535, 0x80, enable=False)


def inverse_gray(value):
    result = 0
    while value:
        result ^= value
        value >>= 1
    return result


def sweep_tuples(slices, top_src_bit=False):
    """Tuples that take each listed key slice through its 64 values under load_gray.

    Slices 4 to 15 are the addresses and protocol.  Slice 3 uses source
    entry 16, so its values 32 to 63 are left to a sweep with top_src_bit set.
    """
    tuples = []
    for index in slices:
        for word in range(64):
            src_ip = dst_ip = protocol = 0
            src_port = dst_port = 0
            if index >= 4:
                key = make_value(src_ip, dst_ip, protocol, 0, 0)
                key = (key & ~(0x3F << (6 * index))) | (word << (6 * index))
                src_ip = key >> 64
                dst_ip = (key >> 32) & 0xFFFFFFFF
                protocol = (key >> 24) & 0xFF
            elif index in (0, 1):
                dst_port = inverse_gray(word)
            elif index == 2:
                dst_port = inverse_gray(word & 0xF)
                src_port = inverse_gray(word >> 4)
            else:
                if (word >> 5) != (1 if top_src_bit else 0):
                    continue
                src_port = inverse_gray(word & 0x1F)
            tuples.append(pack_tuple(src_ip, dst_ip, src_port, dst_port, protocol))
    return tuples


def exact_slice_rule(rng, instance, index, slice_index, word, partial=False):
    mask_bits = 0x3F
    if partial:
        mask_bits = rng.choice((0x3C, 0x33, 0x0F, 0x30, 0x3E))
    mask = mask_bits << (6 * slice_index)
    value = (word << (6 * slice_index)) | (rng.getrandbits(96) & ~mask)
    return Rule(instance, index, value, mask)


def load_rules(sc, rules):
    # Take the instances in turn so that each update runs while the next is loaded
    queues = [[rule for rule in rules if rule.instance == instance] for instance in range(INSTANCES)]
    while any(queues):
        for queue in queues:
            if queue:
                rule = queue.pop(0)
                sc.insert(rule.instance, rule.index, rule.value, rule.mask)
    sc.poll()


def write_actions(sc, indexes, rng):
    for index in indexes:
        sc.write(action(index), rng.getrandbits(32))


def rank_for_first(instance):
    # Rank 0 for the given instance, then the others in turn
    rank = 0
    for position in range(INSTANCES):
        rank |= position << (2 * ((instance + position) % INSTANCES))
    return rank


def start(sc):
    sc.clear_all()
    sc.end_script_segment()


def general_config(sc, rules_per_instance, src_count, dst_count, avoid_protocol=None):
    load_layered(sc, src_count, dst_count)
    rng = sc.random
    src_codes = code_choices(sc.model, "src")
    dst_codes = code_choices(sc.model, "dst")
    rules = []
    for instance in range(INSTANCES):
        indexes = sorted(rng.sample(range(256), rules_per_instance))
        for index in indexes:
            rule = random_rule(rng, instance, index, src_codes, dst_codes)
            if avoid_protocol is not None and (rule.mask >> 24) & 0xFF and ((rule.value >> 24) & 0xFF) == avoid_protocol:
                rule = random_rule(rng, instance, index, src_codes, dst_codes, protocol=6)
            rules.append(rule)
    load_rules(sc, rules)
    write_actions(sc, [(rule.instance << 8) | rule.index for rule in rules], rng)
    return rules


# Tests
def build_workload():
    sc = Scenario("workload", 101)
    rng = sc.random
    start(sc)
    rules = general_config(sc, 4, 9, 13, avoid_protocol=0xFE)
    sc.write(RANK, 0x8D)
    sc.write(DEFAULT_ACTION, 0x0D0F0A17)
    sc.end_script_segment()
    ports = PortMap(sc.model, rng)

    # Measure a window with a lookup in every cycle
    window = sc.segment(traffic_tuples(rng, rules, ports, 1200), [sc.snapshot()])
    sc.traffic(window, loop=False, measure=True)
    sc.traffic_stop()
    sc.end_script_segment()

    # Update rules while lookups take 95% of the slots
    spare = []
    for instance in range(INSTANCES):
        used = {rule.index for rule in rules if rule.instance == instance}
        index = rng.choice([value for value in range(256) if value not in used])
        spare.append(random_rule(rng, instance, index, code_choices(sc.model, "src"),
                                 code_choices(sc.model, "dst"), protocol=0xFE))
    steps = [
        ("insert", spare[0]), ("insert", spare[1]), ("action", spare[0]), ("delete", rules[5]),
        ("insert", spare[2]), ("range", None), ("action", spare[2]), ("insert", spare[3]),
        ("delete", spare[1]), ("rank", None),
    ]
    for kind, rule in steps:
        before = sc.snapshot()
        records_at = len(sc.script)
        if kind == "insert":
            sc.insert(rule.instance, rule.index, rule.value, rule.mask)
            rules.append(rule)
        elif kind == "delete":
            sc.delete(rule.instance, rule.index)
            rules.remove(rule)
        elif kind == "action":
            sc.write(action((rule.instance << 8) | rule.index), rng.getrandbits(32))
        elif kind == "range":
            sc.write(dst_code(5), (1 << 31) | 0x0100)
        elif kind == "rank":
            sc.write(RANK, 0x1E)
        pending = sc.snapshot()
        sc.poll()
        segment = sc.segment(traffic_tuples(rng, rules, ports, 400), [before, pending, sc.model],
                             idle_fraction=0.053)
        sc.script.insert(records_at, (TRAFFIC, 0, segment | LOOP))
        sc.end_script_segment()

    # Check the final tables
    final = sc.segment(traffic_tuples(rng, rules, ports, 600), [sc.model], idle_fraction=0.05)
    sc.traffic(final, loop=False)
    sc.traffic_stop()
    sc.read(STATUS)
    sc.save()


def build_latency():
    sc = Scenario("latency", 102)
    rng = sc.random
    start(sc)
    rules = general_config(sc, 2, 4, 4)
    sc.write(DEFAULT_ACTION, 0x1A7E0000)
    sc.end_script_segment()
    ports = PortMap(sc.model, rng)
    isolated = sc.segment(traffic_tuples(rng, rules, ports, 24), [sc.model], idle_every=15)
    sc.traffic(isolated, loop=False)
    sc.traffic_stop()
    pairs = sc.segment(traffic_tuples(rng, rules, ports, 64), [sc.model], idle_fraction=0.3)
    sc.traffic(pairs, loop=False)
    sc.traffic_stop()
    sc.save()


def idle_rules(rng, count_per_instance, catch_all_instance=3):
    rules = []
    used = set()
    for instance in range(INSTANCES):
        indexes = sorted(rng.sample(range(1, 255), count_per_instance))
        for position, index in enumerate(indexes):
            while True:
                slice_index = rng.randrange(16)
                word = rng.randrange(1, 64)
                if (instance, slice_index, word) not in used:
                    break
            used.add((instance, slice_index, word))
            rules.append(exact_slice_rule(rng, instance, index, slice_index, word, partial=position % 3 == 2))
    rules.append(Rule(catch_all_instance, 255, rng.getrandbits(96), 0))
    return rules


def sweep_segments(sc, slices=range(16), ranks=None):
    # One pass over every slice value per rank setting, each instance first once
    segments = []
    for instance in (ranks if ranks is not None else range(INSTANCES)):
        sc.write(RANK, rank_for_first(instance))
        sc.read(RANK)
        low = sc.segment(sweep_tuples([index for index in slices if index != 1]), [sc.model])
        sc.traffic(low, loop=False)
        sc.traffic_stop()
        segments.append(low)
    if 3 in slices:
        sc.write(src_code(16), (1 << 31) | 0x80)
        for instance in (ranks if ranks is not None else range(INSTANCES)):
            sc.write(RANK, rank_for_first(instance))
            high = sc.segment(sweep_tuples([3], top_src_bit=True), [sc.model])
            sc.traffic(high, loop=False)
            sc.traffic_stop()
        sc.write(src_code(16), 0x80)
    return segments


def build_idle_updates():
    sc = Scenario("idle_updates", 103)
    rng = sc.random
    start(sc)
    load_gray(sc)
    sc.end_script_segment()

    # Load, delete, clear and reload with no lookups at all
    rules = idle_rules(rng, 7)
    load_rules(sc, rules)
    for instance in range(INSTANCES):
        victim = [rule for rule in rules if rule.instance == instance][instance % 3]
        sc.delete(instance, victim.index)
        rules.remove(victim)
    sc.poll()
    sc.clear(2)
    sc.poll()
    rules = [rule for rule in rules if rule.instance != 2]
    reload = [exact_slice_rule(rng, 2, index, rng.randrange(16), rng.randrange(1, 64)) for index in (0, 17, 128)]
    load_rules(sc, reload)
    rules += reload

    # Insert again at the rule that each instance last worked on, so that only
    # the value and mask operands are written and any old words must clear
    for instance in range(INSTANCES):
        index = sc.model.operands[instance]["rule"]
        rules = [rule for rule in rules if (rule.instance, rule.index) != (instance, index)]
        replacement = exact_slice_rule(rng, instance, index, rng.randrange(16), rng.randrange(1, 64))
        sc.insert(instance, replacement.index, replacement.value, replacement.mask)
        rules.append(replacement)

    # Start with reserved opcodes, which must leave busy low
    sc.poll()
    for opcode in (0, 4, 7):
        sc.opcode(opcode)
        sc.write(UPD_START, 0)
        sc.read(STATUS)
    sc.read(UPD_OP)
    sc.end_script_segment()

    # Write every lane of some action words back to back, then the rules' own
    indexes = []
    for base in (0, 0x104, 0x3FC):
        indexes += [base, base + 1, base + 2, base + 3]
    indexes += [(rule.instance << 8) | rule.index for rule in rules]
    indexes = list(dict.fromkeys(indexes))
    write_actions(sc, indexes, rng)
    sc.write(action(0x105), 0x5A5A0105)
    for index in indexes:
        sc.read(action(index))
    sc.end_script_segment()

    sweep_segments(sc)
    sc.read(STATUS)
    sc.save()


def build_busy_start():
    sc = Scenario("busy_start", 104)
    rng = sc.random
    start(sc)
    load_gray(sc)
    rules = idle_rules(rng, 4)
    load_rules(sc, rules)
    write_actions(sc, [(rule.instance << 8) | rule.index for rule in rules], rng)
    sc.end_script_segment()

    # Start instance 1 while instance 0 is busy, with no idle slot at all
    before = sc.snapshot()
    step_at = len(sc.script)
    new_rule = exact_slice_rule(rng, 0, 90, 7, 33)
    sc.insert(0, new_rule.index, new_rule.value, new_rule.mask)
    sc.clear(1)
    sc.read(STATUS)
    sc.select(0)
    sc.write(UPD_VALUE[0], 0xFFFFFFFF)
    sc.write(UPD_MASK[1], 0xFFFFFFFF)
    sc.write(UPD_RULE, 3)
    sc.opcode(OP_DELETE)
    sc.write(UPD_START, 0)
    sc.select(1)
    sc.write(UPD_START, 0)
    sc.read(UPD_OP)
    sc.read(UPD_SELECT)
    sc.read(STATUS)
    pending = sc.snapshot()
    after = copy.deepcopy(pending)
    after.finish_all()
    states = [before, pending, after]
    ports = PortMap(sc.model, rng)
    tuples = traffic_tuples(rng, rules, ports, 300)
    full = sc.segment(tuples, states)
    sc.script.insert(step_at, (TRAFFIC, 0, full | LOOP))
    idle = sc.segment(tuples, states, idle_fraction=0.1)
    sc.traffic(idle)
    sc.poll()
    rules = [rule for rule in rules if rule.instance != 1] + [new_rule]
    sc.traffic_stop()
    sc.end_script_segment()

    # Run an insert in each of instances 0 and 1 together under traffic.  The
    # instance 0 insert reuses the operands that the refused writes aimed at.
    before = sc.snapshot()
    step_at = len(sc.script)
    second = exact_slice_rule(rng, 1, 5, 12, 9)
    third = Rule(0, 200, new_rule.value, new_rule.mask)
    sc.insert(1, second.index, second.value, second.mask)
    sc.insert(0, third.index, third.value, third.mask)
    sc.read(STATUS)
    pending = sc.snapshot()
    sc.poll()
    rules += [second, third]
    mixed = sc.segment(traffic_tuples(rng, rules, ports, 300), [before, pending, sc.model], idle_fraction=0.08)
    sc.script.insert(step_at, (TRAFFIC, 0, mixed | LOOP))
    sc.traffic_stop()
    sc.end_script_segment()

    # Compare both instances' tables with the model
    sweep_segments(sc, ranks=(0, 1))
    sc.save()


def build_core_reset():
    sc = Scenario("core_reset", 105)
    rng = sc.random
    start(sc)
    rules = general_config(sc, 3, 6, 8)
    sc.write(RANK, 0x1B)
    sc.write(DEFAULT_ACTION, 0x0DEFA017)
    sc.end_script_segment()
    ports = PortMap(sc.model, rng)

    # Reset during an action write that waits under full traffic
    busy = sc.segment(traffic_tuples(rng, rules, ports, 200), [sc.snapshot()])
    sc.traffic(busy)
    target = (rules[0].instance << 8) | rules[0].index
    sc.record(ASYNC)
    sc.record(WRITE_ERROR, action(target), 0xBAD0BAD0)
    sc.record(WAIT_PCLK, 0, 20)
    sc.model.core_reset()
    after_reset = sc.segment(traffic_tuples(rng, rules, ports, 200), [sc.snapshot()])
    sc.record(CORE_RESET, after_reset, 2)
    sc.record(JOIN)
    sc.end_script_segment()

    # Reset during an action read that waits under full traffic
    sc.record(ASYNC)
    sc.record(READ_ERROR, action(target), 0)
    sc.record(WAIT_PCLK, 0, 20)
    sc.record(CORE_RESET, after_reset, 2)
    sc.record(JOIN)
    sc.traffic_stop()
    sc.end_script_segment()

    build_close_resets(sc, rules, ports)

    # Access in the first APB cycle after a reset, then a lookup stream again
    sc.read(action(target))
    sc.write(RANK, 0x4E)
    sc.write(DEFAULT_ACTION, 0x600DF00D)
    load_layered(sc, 6, 8)
    configured = sc.segment(traffic_tuples(rng, rules, ports, 200), [sc.snapshot()])
    sc.traffic(configured)
    sc.record(WAIT_PCLK, 0, 8)
    sc.model.core_reset()
    plain = sc.segment(traffic_tuples(rng, rules, ports, 200), [sc.snapshot()])
    sc.record(CORE_RESET, plain, 2)
    sc.record(WRITE_ERROR, DEFAULT_ACTION, 0x0BADBEEF)
    sc.record(WAIT_PCLK, 0, 12)
    sc.read(DEFAULT_ACTION)
    sc.read(RANK)
    sc.read(src_code(0))
    sc.traffic_stop()
    sc.end_script_segment()

    # Reset during an insert, then clear and reload
    victim = rules[1]
    changed = random_rule(rng, victim.instance, victim.index, code_choices(sc.model, "src"),
                          code_choices(sc.model, "dst"))
    before = sc.snapshot()
    step_at = len(sc.script)
    sc.insert(changed.instance, changed.index, changed.value, changed.mask)
    pending = sc.snapshot()
    sc.record(WAIT_PCLK, 0, 4)
    sc.read(STATUS)
    sc.model.core_reset()
    broken = sc.snapshot()
    during = sc.segment(traffic_tuples(rng, rules, ports, 200), [before, pending], idle_fraction=0.05)
    sc.script.insert(step_at, (TRAFFIC, 0, during | LOOP))
    after = sc.segment(traffic_tuples(rng, rules, ports, 200), [broken], idle_fraction=0.05)
    sc.record(CORE_RESET, after, 2)
    sc.record(WAIT_PCLK, 0, 12)
    sc.read(STATUS)
    sc.read(UPD_SELECT)
    sc.traffic_stop()
    sc.clear_all()
    load_layered(sc, 6, 8)
    rules = [rule for rule in rules if rule is not victim] + [changed]
    load_rules(sc, rules)
    sc.write(RANK, 0x1B)
    final = sc.segment(traffic_tuples(rng, rules, ports, 400), [sc.model], idle_fraction=0.05)
    sc.traffic(final, loop=False)
    sc.traffic_stop()
    sc.save()


def build_apb_reset():
    sc = Scenario("apb_reset", 106)
    rng = sc.random
    start(sc)
    rules = general_config(sc, 3, 6, 8)
    sc.write(DEFAULT_ACTION, 0x0DEFA017)
    sc.end_script_segment()
    ports = PortMap(sc.model, rng)

    # APB reset during an action write that waits under full traffic
    target = (rules[2].instance << 8) | rules[2].index
    before = sc.snapshot()
    sc.model.write(action(target), 0x0A11C0DE)
    middle = sc.snapshot()
    sc.model.write(DEFAULT_ACTION, 0x5EC0DDEF)
    after = sc.snapshot()
    sc.model = copy.deepcopy(middle)
    tuples = traffic_tuples(rng, rules, ports, 200)
    states = [before, middle, after]
    full = sc.segment(tuples, states)
    sparse = sc.segment(tuples, states, idle_fraction=0.05)
    sc.traffic(full)
    sc.record(ASYNC)
    sc.record(WRITE, action(target), 0x0A11C0DE)
    sc.record(WAIT_PCLK, 0, 16)
    sc.record(APB_RESET, sparse, 2)
    sc.write(DEFAULT_ACTION, 0x5EC0DDEF)
    sc.read(DEFAULT_ACTION)
    sc.read(action(target))
    sc.traffic_stop()
    sc.end_script_segment()

    # APB reset with the bus idle, then an access at once
    sc.record(APB_RESET, 0xFFFF, 3)
    sc.read(RANK)
    sc.write(RANK, 0x93)
    sc.read(RANK)
    final = sc.segment(traffic_tuples(rng, rules, ports, 300), [sc.model])
    sc.traffic(final, loop=False)
    sc.traffic_stop()
    sc.end_script_segment()

    build_apb_core_resets(sc)
    sc.save()


# Timed core resets
CLOSE_LEAD = 13
CLOSE_RANK = 0x1B
CLOSE_DEFAULT = 0x0C105E00


def timed_resets(sc, access, address, data, first=0, gap=0, second=2, offset=0, segment=0xFF, lead=CLOSE_LEAD):
    """One or two core resets with one write placed against the last release, then a read back.

    The bench starts lead clk cycles after the first falling clk edge that
    follows a falling pclk edge, and begins the write's access phase at the
    first falling pclk edge at least offset pclk cycles after the last
    release. The read back waits until the refusal window is over.
    """
    sc.record(CORE_RESET | TIMED, ((offset & 0xFF) << 8) | segment, lead | (first << 8) | (gap << 16) | (second << 24))
    sc.record(access, address, data)
    sc.record(WAIT_PCLK, 0, max(2, 6 - max(offset, 0)))
    sc.model.core_reset()
    sc.record(READ | READ_BACK, address, sc.model.read(address))
    sc.transfer_count += 2


def build_close_resets(sc, rules, ports):
    # Draw from a generator of its own, so that the later steps keep their vectors
    shared = sc.random
    sc.random = random.Random(111)
    rng = sc.random

    # Lookups on every other cycle, with each write refused or carried out
    sc.model.core_reset()
    cleared = sc.snapshot()
    ranked = sc.snapshot()
    ranked.write(RANK, CLOSE_RANK)
    defaulted = sc.snapshot()
    defaulted.write(DEFAULT_ACTION, CLOSE_DEFAULT)
    tuples = traffic_tuples(rng, rules, ports, 120)
    rank_traffic = sc.segment(tuples, [cleared, ranked], idle_every=1)
    default_traffic = sc.segment(tuples, [cleared, defaulted], idle_every=1)
    sc.traffic(rank_traffic)

    # Probe the window after a lone reset, a clk cycle at a time across seven pclk cycles
    # Only a write in the first pclk cycle after the release must be refused.
    for cycles in (40, 2):
        for offset in range(7):
            for phase in range(13):
                access = WRITE_ERROR if offset == 0 else WRITE | EITHER
                timed_resets(sc, access, RANK, CLOSE_RANK, second=cycles, offset=offset, segment=rank_traffic,
                             lead=CLOSE_LEAD + phase)
        sc.end_script_segment()

    # Start a second two-cycle reset up to five pclk cycles after the first
    # The write's access phase begins in the first pclk cycle after the second release.
    for first in (2, 40):
        for gap in range(1, 64):
            timed_resets(sc, WRITE_ERROR, RANK, CLOSE_RANK, first=first, gap=gap, second=2, segment=rank_traffic)
        sc.end_script_segment()

    # Begin the write's access phase inside a 25-cycle reset three to four pclk cycles after the first
    # The access phase falls in the second pclk cycle of the reset, a clk
    # cycle at a time across it, and once in the first pclk cycle.
    for first in (2, 40):
        for gap in range(36, 48, 3):
            for phase in range(13):
                timed_resets(sc, WRITE_ERROR, DEFAULT_ACTION, CLOSE_DEFAULT, first=first, gap=gap, second=25,
                             offset=-1, segment=default_traffic, lead=CLOSE_LEAD + phase)
            timed_resets(sc, WRITE_ERROR, DEFAULT_ACTION, CLOSE_DEFAULT, first=first, gap=gap, second=25,
                         offset=-2, segment=default_traffic)
    sc.traffic_stop()
    sc.end_script_segment()
    sc.random = shared


# Timed APB resets
PAIR_LEAD = 4
PAIR_APB_LEAD = 5
PAIR_FIRST = range(85, 91)
PAIR_GAPS = range(8, 29)


def timed_apb_reset(sc, address, data, first, gap, second=2, apb_cycles=2, setup=2):
    """A core reset pair around a timed APB reset, one write after the APB reset, then a read back.

    The bench starts PAIR_LEAD clk cycles before the first core reset, at the
    first falling clk edge after a falling pclk edge, pulls presetn low
    PAIR_APB_LEAD pclk cycles after that falling pclk edge, and begins the
    write's setup phase setup pclk cycles after the release of presetn. The
    write must be refused. The read back begins its access phase at least
    eight pclk cycles after the second release, when every window is over.
    """
    sc.record(APB_RESET | TIMED, (apb_cycles << 12) | (PAIR_APB_LEAD << 8) | setup,
              PAIR_LEAD | (first << 8) | (gap << 16) | (second << 24))
    sc.record(WRITE_ERROR, address, data)
    sc.record(WAIT_PCLK, 0, 5)
    sc.model.core_reset()
    sc.record(READ | READ_BACK, address, sc.model.read(address))
    sc.transfer_count += 2


def build_apb_core_resets(sc):
    # Release a core reset as the APB side enters reset
    # The first release moves a clk cycle at a time across the rising pclk
    # edge 2.5 cycles after the fall of presetn, the first at which the APB
    # side takes its reset state, and a two-cycle reset starts 6 to 22 ns
    # after it. The write's access phase begins one pclk cycle after the first
    # one that the APB side takes.
    for first in PAIR_FIRST:
        for gap in PAIR_GAPS:
            timed_apb_reset(sc, DEFAULT_ACTION, CLOSE_DEFAULT, first, gap)
        sc.end_script_segment()


def build_range_edges():
    sc = Scenario("range_edges", 107)
    rng = sc.random
    start(sc)

    # Plan the range programs first, to know every code pair that lookups make
    single = [("src", 5, 1000, 2000, 0x24), ("dst", 17, 0, 99, 0x0810)]
    edges_src = [
        (0, 0, 0x01), (65535, 65535, 0x02), (0, 65535, 0x80), (100, 100, 0x04), (200, 300, 0x08),
        (250, 400, 0x10), (300, 300, 0x20), (500, 400, 0x40), (60000, 65535, 0x03),
    ]
    edges_dst = [
        (0, 65535, 0x8000), (0, 22, 0x2000), (0, 0, 0x0001), (65535, 65535, 0x0002), (7, 7, 0x0004),
        (1000, 1999, 0x0008), (1500, 2500, 0x0010), (2500, 2500, 0x0020), (3000, 2999, 0x0040),
        (65000, 65535, 0x0080), (22, 22, 0x0100), (1, 65534, 0x0200),
    ]
    src_ports = [0, 1, 99, 100, 101, 123, 199, 200, 249, 250, 299, 300, 301, 400, 401, 450, 500,
                 59999, 60000, 65534, 65535]
    dst_ports = [0, 1, 6, 7, 8, 21, 22, 23, 999, 1000, 1499, 1500, 1999, 2000, 2499, 2500, 2501,
                 2999, 3000, 64999, 65000, 65534, 65535]

    def edge_program(model_like, rewrite=False):
        for entry, (low, high, code) in enumerate(edges_src):
            model_like.program_range("src", 23 - entry if entry % 2 else entry, low, high, code)
        for entry, (low, high, code) in enumerate(edges_dst):
            model_like.program_range("dst", 39 - entry if entry % 2 else entry, low, high, code)
        # Written but never enabled
        model_like.program_range("src", 12, 0, 65535, 0x40, enable=False)
        model_like.program_range("dst", 20, 0, 65535, 0x4000, enable=False)

    def port_pairs(model):
        pairs = [(port, 3000) for port in src_ports] + [(123, port) for port in dst_ports]
        pairs += [(65535, 65535), (0, 0), (123, 22)]
        return pairs

    plan = Scenario("plan", 0)
    codes = set()
    for table, entry, low, high, code in single:
        plan.program_range(table, entry, low, high, code)
    for src_port, dst_port in [(65535, 65535), (0, 0), (1000, 0), (2000, 99), (2001, 100), (999, 65535)]:
        codes.add(plan.model.port_codes(src_port, dst_port))
    plan.disable_range("src", 5)
    plan.disable_range("dst", 17)
    edge_program(plan)
    for pair in port_pairs(plan.model):
        codes.add(plan.model.port_codes(*pair))
    rewrites = [("src", 23 - 5, 280, 320, 0x20), ("dst", 39 - 9, 2400, 2600, 0x0400)]
    for table, entry, low, high, code in rewrites:
        plan.program_range(table, entry, low, high, code)
        for pair in port_pairs(plan.model):
            codes.add(plan.model.port_codes(*pair))

    # Give every code pair its own rule, matching all 24 code bits
    rules = []
    for position, (src_code_value, dst_code_value) in enumerate(sorted(codes)):
        instance = position % INSTANCES
        index = 8 * (position // INSTANCES) + instance
        value = make_value(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(8), src_code_value, dst_code_value)
        rules.append(Rule(instance, index, value, 0xFFFFFF))
    load_rules(sc, rules)
    write_actions(sc, [(rule.instance << 8) | rule.index for rule in rules], rng)
    sc.end_script_segment()

    def tuples_for(pairs):
        return [pack_tuple(rng.getrandbits(32), rng.getrandbits(32), src_port, dst_port, rng.getrandbits(8))
                for src_port, dst_port in pairs]

    # One entry in each table after reset, then port 65535
    for table, entry, low, high, code in single:
        sc.program_range(table, entry, low, high, code)
    single_pairs = [(65535, 65535), (0, 0), (1000, 0), (2000, 99), (2001, 100), (999, 65535)]
    segment = sc.segment(tuples_for(single_pairs * 4), [sc.model])
    sc.traffic(segment, loop=False)
    sc.traffic_stop()
    sc.disable_range("src", 5)
    sc.disable_range("dst", 17)
    sc.end_script_segment()

    # Bounds 0 and 65535, low equal to high, overlaps, disabled and empty entries
    edge_program(sc)
    segment = sc.segment(tuples_for(port_pairs(sc.model) * 2), [sc.model])
    sc.traffic(segment, loop=False)
    sc.traffic_stop()
    sc.end_script_segment()

    # Register fields, entries beyond the tables and unused addresses
    sc.write(src_code(3), 0xFFFFFFFF)
    sc.read(src_code(3))
    sc.write(dst_code(3), 0x7FFFFFFF)
    sc.read(dst_code(3))
    sc.read(src_bounds(0))
    sc.read(dst_bounds(38))
    for address in (src_bounds(SRC_ENTRIES), src_code(SRC_ENTRIES), dst_bounds(DST_ENTRIES), dst_code(127),
                    0x0834, 0x0FFC, 0x2000, 0xFFFC):
        sc.write(address, 0xFFFFFFFF)
        sc.read(address)
    sc.read(UPD_VALUE[0])
    sc.read(UPD_START)
    sc.read(src_code(3) + 2)
    sc.write(src_code(3), 0)
    sc.write(dst_code(3), 0)
    sc.end_script_segment()

    # Rewrite entries in use while lookups run at full rate
    for table, entry, low, high, code in rewrites:
        model_table = sc.model.src if table == "src" else sc.model.dst
        code_address = src_code(entry) if table == "src" else dst_code(entry)
        steps = [(code_address, model_table[entry].code),
                 (src_bounds(entry) if table == "src" else dst_bounds(entry), (high << 16) | low),
                 (code_address, (1 << 31) | code)]
        for address, data in steps:
            before = sc.snapshot()
            step_at = len(sc.script)
            sc.write(address, data)
            segment = sc.segment(tuples_for(port_pairs(sc.model)), [before, sc.model])
            sc.script.insert(step_at, (TRAFFIC, 0, segment | LOOP))
    sc.traffic_stop()
    segment = sc.segment(tuples_for(port_pairs(sc.model)), [sc.model])
    sc.traffic(segment, loop=False)
    sc.traffic_stop()
    sc.save()


def build_range_tables():
    sc = Scenario("range_tables", 109)
    rng = sc.random
    start(sc)

    # One rule for each code that a lookup can make, matching all 24 code bits
    pattern_src = (0x5A, 0xA5)
    pattern_dst = (0x5A5A, 0xA5A5)
    pairs = [(0, 0)] + [(code, 0) for code in pattern_src] + [(0, code) for code in pattern_dst]
    rules = []
    for position, (src_code_value, dst_code_value) in enumerate(pairs):
        value = make_value(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(8), src_code_value, dst_code_value)
        rules.append(Rule(position % INSTANCES, 10 + position, value, 0xFFFFFF))
    load_rules(sc, rules)
    write_actions(sc, [(rule.instance << 8) | rule.index for rule in rules], rng)
    sc.end_script_segment()

    # Keep each low bound odd and each high bound even, so that the ports on
    # both sides of a bound tell every inverted bit of either comparison.
    def bounds(table, entry):
        base = 1000 if table == "src" else 5000
        return base + 100 * entry + 1, base + 100 * entry + 50

    def tuples():
        result = []
        for table, count in (("src", SRC_ENTRIES), ("dst", DST_ENTRIES)):
            for entry in range(count):
                low, high = bounds(table, entry)
                for port in (low - 1, low, high, high + 1):
                    src_port, dst_port = (port, 0) if table == "src" else (0, port)
                    result.append(pack_tuple(rng.getrandbits(32), rng.getrandbits(32), src_port, dst_port,
                                             rng.getrandbits(8)))
        return result

    # Program every entry, read every word back, and take each code and its complement
    for phase in range(2):
        for table, count, patterns in (("src", SRC_ENTRIES, pattern_src), ("dst", DST_ENTRIES, pattern_dst)):
            for entry in range(count):
                low, high = bounds(table, entry)
                sc.program_range(table, entry, low, high, patterns[(entry + phase) % 2])
        if phase == 0:
            for entry in range(SRC_ENTRIES):
                sc.read(src_bounds(entry))
                sc.read(src_code(entry))
            for entry in range(DST_ENTRIES):
                sc.read(dst_bounds(entry))
                sc.read(dst_code(entry))
        segment = sc.segment(tuples(), [sc.model])
        sc.traffic(segment, loop=False)
        sc.traffic_stop()
        sc.end_script_segment()

    # Disable every other entry
    for entry in range(1, SRC_ENTRIES, 2):
        sc.disable_range("src", entry)
    for entry in range(0, DST_ENTRIES, 2):
        sc.disable_range("dst", entry)
    segment = sc.segment(tuples(), [sc.model])
    sc.traffic(segment, loop=False)
    sc.traffic_stop()
    sc.end_script_segment()

    # Narrow every entry to one port p of the form 4n+2, then to its complement
    # Between the two steps, ports p-1, p and p+1 hold each bit at 0 and at 1
    # on both sides of each bound, which the wider ranges above do not.
    single = {table: [4 * value + 2 for value in rng.sample(range(16384), count)]
              for table, count in (("src", SRC_ENTRIES), ("dst", DST_ENTRIES))}
    for phase in range(2):
        result = []
        for table, count, patterns in (("src", SRC_ENTRIES, pattern_src), ("dst", DST_ENTRIES, pattern_dst)):
            for entry in range(count):
                port = single[table][entry] ^ (0xFFFF if phase else 0)
                sc.program_range(table, entry, port, port, patterns[(entry + phase) % 2])
                for near in (port - 1, port, port + 1):
                    src_port, dst_port = (near, 0) if table == "src" else (0, near)
                    result.append(pack_tuple(rng.getrandbits(32), rng.getrandbits(32), src_port, dst_port,
                                             rng.getrandbits(8)))
        segment = sc.segment(result, [sc.model])
        sc.traffic(segment, loop=False)
        sc.traffic_stop()
        sc.end_script_segment()
    sc.save()


def build_ranks():
    sc = Scenario("ranks", 108)
    rng = sc.random
    start(sc)

    # Rule a of instance i takes protocol bit i, rule b also source address bit 31
    rules = []
    high_index = (3, 250, 1, 255)
    low_index = (0, 17, 0, 128)
    for instance in range(INSTANCES):
        mask = 1 << (24 + instance)
        rules.append(Rule(instance, high_index[instance], mask | rng.getrandbits(96) & ~mask, mask))
        mask_b = mask | (1 << 95)
        rules.append(Rule(instance, low_index[instance], mask_b | rng.getrandbits(96) & ~mask_b, mask_b))
    load_rules(sc, rules)
    write_actions(sc, [(rule.instance << 8) | rule.index for rule in rules], rng)
    sc.write(DEFAULT_ACTION, 0xDEFA0000)
    sc.end_script_segment()

    tuples = []
    for subset in range(16):
        for top in (0, 1):
            protocol = subset | (rng.getrandbits(4) << 4)
            tuples.append(pack_tuple((top << 31) | rng.getrandbits(31), rng.getrandbits(32),
                                     rng.getrandbits(16), rng.getrandbits(16), protocol))

    # Change the rank and the default action while lookups run at full rate
    settings = [(RANK, 0x1B), (RANK, 0x00), (RANK, 0xFF), (DEFAULT_ACTION, 0x0000DEFA), (RANK, 0x55),
                (RANK, 0xAA), (RANK, 0x4E), (RANK, 0xB1), (RANK, 0x27), (RANK, 0x9C), (RANK, 0xE4),
                (RANK, 0x05)]
    for address, data in settings:
        before = sc.snapshot()
        step_at = len(sc.script)
        sc.write(address, data)
        sc.read(address)
        segment = sc.segment(tuples, [before, sc.model])
        sc.script.insert(step_at, (TRAFFIC, 0, segment | LOOP))
    sc.traffic_stop()
    segment = sc.segment(tuples * 2, [sc.model], idle_fraction=0.2)
    sc.traffic(segment, loop=False)
    sc.traffic_stop()
    sc.save()


def build_rule_fill():
    sc = Scenario("rule_fill", 110)
    rng = sc.random
    start(sc)

    # Give single ports random codes, so that the code slices take many values
    dst_codes = rng.sample(range(1, 1 << 16), 16)
    src_codes = rng.sample(range(1, 1 << 8), 8)
    for entry, code in enumerate(dst_codes):
        sc.program_range("dst", entry, 1000 + entry, 1000 + entry, code)
    for entry, code in enumerate(src_codes):
        sc.program_range("src", entry, 2000 + entry, 2000 + entry, code)
    dst_ports = [1000 + entry for entry in range(16)] + [0]
    src_ports = [2000 + entry for entry in range(8)] + [0]
    sc.end_script_segment()

    def key_of(fields):
        src_ip, dst_ip, protocol, src_port, dst_port = fields
        src_code_value, dst_code_value = sc.model.port_codes(src_port, dst_port)
        return make_value(src_ip, dst_ip, protocol, src_code_value, dst_code_value)

    def tuple_of(fields):
        src_ip, dst_ip, protocol, src_port, dst_port = fields
        return pack_tuple(src_ip, dst_ip, src_port, dst_port, protocol)

    def new_group(fields, group):
        # Draw one operand word afresh, the protocol with the port codes or one address
        src_ip, dst_ip, protocol, src_port, dst_port = fields
        if group == 0:
            return (src_ip, dst_ip, rng.getrandbits(8), rng.choice(src_ports), rng.choice(dst_ports))
        if group == 1:
            return (src_ip, rng.getrandbits(32), protocol, src_port, dst_port)
        return (rng.getrandbits(32), dst_ip, protocol, src_port, dst_port)

    def near_misses(rule, fields):
        # Change one slice of the key at a time, by one address or protocol bit or by another port
        tuples = []
        src_ip, dst_ip, protocol, src_port, dst_port = fields
        for slice_index in range(16):
            if slice_index < 3:
                ports = [port for port in dst_ports if port != dst_port]
                tuples.append(tuple_of((src_ip, dst_ip, protocol, src_port, ports[(rule + slice_index) % len(ports)])))
                continue
            if slice_index == 3:
                ports = [port for port in src_ports if port != src_port]
                tuples.append(tuple_of((src_ip, dst_ip, protocol, ports[rule % len(ports)], dst_port)))
                continue
            bit = 6 * slice_index + (rule + slice_index) % 6
            if bit < 32:
                changed = (src_ip, dst_ip, protocol ^ (1 << (bit - 24)), src_port, dst_port)
            elif bit < 64:
                changed = (src_ip, dst_ip ^ (1 << (bit - 32)), protocol, src_port, dst_port)
            else:
                changed = (src_ip ^ (1 << (bit - 64)), dst_ip, protocol, src_port, dst_port)
            tuples.append(tuple_of(changed))
        return tuples

    def redraw(fields, groups, new_ports=False):
        # Draw new operand words until the key is unlike every key used so far
        while True:
            changed = fields
            for group in groups:
                changed = new_group(changed, group)
            if new_ports and (changed[3] == fields[3] or changed[4] == fields[4]):
                continue
            if key_of(changed) not in used:
                used.add(key_of(changed))
                return changed

    # Insert every rule of instance 0, each with its own key and a full mask
    # Only one operand word changes from rule to rule, in turn, so that each
    # insert costs three writes.
    used = set()
    fields = redraw((0, 0, 0, src_ports[0], dst_ports[0]), range(3))
    rules = {}
    for index in range(256):
        fields = redraw(fields, [index % 3])
        rules[(0, index)] = fields
        sc.insert(0, index, key_of(fields), ALL_KEY_BITS)
    sc.poll()
    sc.end_script_segment()

    # Insert rules 0xhh and 0xh(h+1) in the other instances. Each value of
    # either rule digit is then decoded, and each rule is followed by a later
    # one that shares a digit with it and differs from it in every slice.
    diagonal = sorted({17 * high for high in range(16)} | {16 * high + (high + 1) % 16 for high in range(16)})
    last = {instance: redraw(fields, range(3)) for instance in (1, 2, 3)}
    for index in diagonal:
        for instance in (1, 2, 3):
            last[instance] = redraw(last[instance], range(3), new_ports=True)
            rules[(instance, index)] = last[instance]
            sc.insert(instance, index, key_of(last[instance]), ALL_KEY_BITS)
    sc.poll()
    sc.end_script_segment()

    # Fill the rest of instances 1 to 3 from the top down, one operand word at a time
    # Each lower rule is loaded after the higher ones, so a decoder line that
    # also selects a higher rule overwrites a column already in place.
    for index in reversed(range(256)):
        for instance in (1, 2, 3):
            if (instance, index) in rules:
                continue
            last[instance] = redraw(last[instance], [index % 3])
            rules[(instance, index)] = last[instance]
            sc.insert(instance, index, key_of(last[instance]), ALL_KEY_BITS)
    sc.poll()
    sc.end_script_segment()

    # Check that each rule hits its own key, and that no rule hits a key near it
    tuples = []
    for (instance, index), fields in sorted(rules.items()):
        tuples.append(tuple_of(fields))
        tuples += near_misses(index, fields)
    checked = sc.segment(tuples, [sc.model])
    sc.traffic(checked, loop=False)
    sc.traffic_stop()
    sc.end_script_segment()

    # Delete some rules and insert others again with new keys, high indexes first
    old = dict(rules)
    deleted = [(0, 0xFF), (0, 0xC8), (0, 0x37), (0, 0x00), (1, 0x78), (2, 0xF0), (3, 0x22)]
    for instance, index in deleted:
        sc.delete(instance, index)
        del rules[(instance, index)]
    inserted = [(0, 0xF0), (0, 0xA5), (0, 0x5A), (0, 0x37), (0, 0x0F), (1, 0x00), (2, 0x11), (3, 0x00)]
    for instance, index in inserted:
        fields = redraw(old[(instance, index)], range(3))
        rules[(instance, index)] = fields
        sc.insert(instance, index, key_of(fields), ALL_KEY_BITS)
    sc.poll()
    tuples = [tuple_of(fields) for fields in old.values()]
    tuples += [tuple_of(rules[key]) for key in inserted]
    for instance, index in inserted:
        tuples += near_misses(index, rules[(instance, index)])
    changed = sc.segment(tuples, [sc.model])
    sc.traffic(changed, loop=False)
    sc.traffic_stop()
    sc.end_script_segment()

    # Delete rule 0xhh for each digit h in every instance
    # A decoder line that is stuck on, or that decodes a wrong digit, also
    # clears a column of some rule 0xhk or 0xkh that stays loaded, and that
    # rule then misses its own key.
    keys = list(old.values()) + [rules[key] for key in inserted]
    for high in range(16):
        for instance in range(INSTANCES):
            sc.delete(instance, 17 * high)
            rules.pop((instance, 17 * high), None)
    sc.poll()
    emptied = sc.segment([tuple_of(fields) for fields in keys], [sc.model])
    sc.traffic(emptied, loop=False)
    sc.traffic_stop()
    sc.end_script_segment()

    # Clear every instance, after which no key hits
    sc.clear_all()
    cleared = sc.segment([tuple_of(fields) for fields in keys], [sc.model])
    sc.traffic(cleared, loop=False)
    sc.traffic_stop()
    sc.save()


def main():
    build_workload()
    build_latency()
    build_idle_updates()
    build_busy_start()
    build_core_reset()
    build_apb_reset()
    build_range_edges()
    build_range_tables()
    build_ranks()
    build_rule_fill()


if __name__ == "__main__":
    main()
