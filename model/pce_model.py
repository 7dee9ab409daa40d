LEVELS = 11
LEVEL_ENTRIES = [2, 4, 8] + [128] * 4 + [256] * 4
LEAF_TABLES = 5
BUCKETS = 256
RULES_PER_BUCKET = 8

ID_VALUE = 0x4E504301

ADDR_ID = 0x00
ADDR_STATUS = 0x01
ADDR_COMMAND = 0x02
ADDR_DATA = 0x08

MASK32 = 0xFFFFFFFF

# key fields by code: (lowest bit, width)
KEY_FIELDS = {
    0: (72, 32),
    1: (40, 32),
    2: (24, 16),
    3: (8, 16),
    4: (0, 8),
}


def key_field(key, code):
    if code not in KEY_FIELDS:
        return 0
    low, width = KEY_FIELDS[code]
    return (key >> low) & ((1 << width) - 1)


def make_key(src_ip, dst_ip, src_port, dst_port, protocol):
    return (src_ip << 72) | (dst_ip << 40) | (src_port << 24) | (dst_port << 8) | protocol


def split_key(key):
    return tuple(key_field(key, code) for code in range(5))


def make_node(code, split, left, right):
    """left and right are (index, is_leaf) pairs."""
    word = split & MASK32
    word |= (left[0] & 0xFF) << 32
    word |= int(left[1]) << 40
    word |= (right[0] & 0xFF) << 48
    word |= int(right[1]) << 56
    word |= (code & 7) << 60
    return word


def decode_node(word):
    split = word & MASK32
    left = ((word >> 32) & 0xFF, (word >> 40) & 1)
    right = ((word >> 48) & 0xFF, (word >> 56) & 1)
    code = (word >> 60) & 7
    return code, split, left, right


class Rule:
    def __init__(self, rule_id, src_prefix=0, src_length=0, dst_prefix=0, dst_length=0,
                 src_ports=(0, 0xFFFF), dst_ports=(0, 0xFFFF), protocol=0, wildcard=True,
                 reserved=0):
        self.rule_id = rule_id
        self.src_prefix = src_prefix
        self.src_length = src_length
        self.dst_prefix = dst_prefix
        self.dst_length = dst_length
        self.src_ports = src_ports
        self.dst_ports = dst_ports
        self.protocol = protocol
        self.wildcard = wildcard
        self.reserved = reserved

    def slices(self):
        """The rule's 32-bit slice in each of the five leaf tables."""
        misc = self.rule_id & 0x3FF
        misc |= (self.reserved & 1) << 10
        misc |= int(self.wildcard) << 11
        misc |= (self.protocol & 0xFF) << 12
        misc |= (self.dst_length & 0x3F) << 20
        misc |= (self.src_length & 0x3F) << 26
        return [
            self.src_prefix & MASK32,
            self.dst_prefix & MASK32,
            (self.src_ports[0] & 0xFFFF) | ((self.src_ports[1] & 0xFFFF) << 16),
            (self.dst_ports[0] & 0xFFFF) | ((self.dst_ports[1] & 0xFFFF) << 16),
            misc,
        ]

    @classmethod
    def from_slices(cls, slices):
        misc = slices[4]
        return cls(
            rule_id=misc & 0x3FF,
            src_prefix=slices[0],
            src_length=(misc >> 26) & 0x3F,
            dst_prefix=slices[1],
            dst_length=(misc >> 20) & 0x3F,
            src_ports=(slices[2] & 0xFFFF, slices[2] >> 16),
            dst_ports=(slices[3] & 0xFFFF, slices[3] >> 16),
            protocol=(misc >> 12) & 0xFF,
            wildcard=bool((misc >> 11) & 1),
            reserved=(misc >> 10) & 1,
        )


INERT_PORTS = (0xFFFF, 0x0000)

# leaf layouts: five tables sliced by field, or six rules in four tables sliced by rule, where
# rules 4 and 5 are split after their source port bounds over tables 0 and 1, and 2 and 3
FIELDS = 5
WORD_SLICES = 8
SPLIT_RULES = {
    4: [(0, 5), (0, 6), (0, 7), (1, 5), (1, 6)],
    5: [(2, 5), (2, 6), (2, 7), (3, 5), (3, 6)],
}


def configure(rules_per_bucket=8, leaf_tables=5):
    global RULES_PER_BUCKET, LEAF_TABLES
    if leaf_tables == 5 and 6 <= rules_per_bucket <= 8 or (rules_per_bucket, leaf_tables) == (6, 4):
        RULES_PER_BUCKET = rules_per_bucket
        LEAF_TABLES = leaf_tables
    else:
        raise ValueError(f"no leaf layout of {rules_per_bucket} rules in {leaf_tables} tables")


def field_places(slot):
    """(leaf table, slice) of each of the slot's five fields."""
    if LEAF_TABLES == FIELDS:
        return [(field, slot) for field in range(FIELDS)]
    if slot < LEAF_TABLES:
        return [(slot, field) for field in range(FIELDS)]
    return SPLIT_RULES[slot]


def slice_owners(table):
    """(slot, field) held by each slice of a leaf table's word, None where a slice is unused."""
    owners = [None] * WORD_SLICES
    for slot in range(RULES_PER_BUCKET):
        for field, (place_table, position) in enumerate(field_places(slot)):
            if place_table == table:
                owners[position] = (slot, field)
    return owners


def unpack_rule(words, slot):
    return Rule.from_slices([(words[table] >> (32 * position)) & MASK32
                             for table, position in field_places(slot)])


def pack_rules(rules):
    """Leaf words of a bucket; a slot of None and every unused slice are zero."""
    words = [0] * LEAF_TABLES
    for slot, rule in enumerate(rules):
        if rule is None:
            continue
        for value, (table, position) in zip(rule.slices(), field_places(slot)):
            words[table] |= value << (32 * position)
    return words


def prefix_match(address, prefix, length):
    length = min(length, 32)
    if length == 0:
        return True
    shift = 32 - length
    return (address >> shift) == (prefix >> shift)


def rule_matches(rule, key):
    src_ip, dst_ip, src_port, dst_port, protocol = split_key(key)
    return (prefix_match(src_ip, rule.src_prefix, rule.src_length)
            and prefix_match(dst_ip, rule.dst_prefix, rule.dst_length)
            and rule.src_ports[0] <= src_port <= rule.src_ports[1]
            and rule.dst_ports[0] <= dst_port <= rule.dst_ports[1]
            and (rule.wildcard or rule.protocol == protocol))


class UnwrittenEntry(Exception):
    pass


class Tables:
    """Node and leaf tables; an entry that was never written reads as None."""

    def __init__(self):
        self.nodes = [[None] * entries for entries in LEVEL_ENTRIES]
        self.leaf = [[None] * BUCKETS for _ in range(LEAF_TABLES)]

    def copy(self):
        other = Tables()
        other.nodes = [list(level) for level in self.nodes]
        other.leaf = [list(table) for table in self.leaf]
        return other

    def write(self, table, entry, word):
        if table < LEVELS:
            entries = LEVEL_ENTRIES[table]
            self.nodes[table][entry % entries] = word & ((1 << 64) - 1)
        elif table - LEVELS < LEAF_TABLES:
            self.leaf[table - LEVELS][entry & 0xFF] = word & ((1 << 256) - 1)

    def node(self, level, index):
        word = self.nodes[level][index % LEVEL_ENTRIES[level]]
        if word is None:
            raise UnwrittenEntry(f"level {level} entry {index % LEVEL_ENTRIES[level]}")
        return word

    def leaf_word(self, table, bucket):
        word = self.leaf[table][bucket]
        if word is None:
            raise UnwrittenEntry(f"leaf table {table} bucket {bucket}")
        return word

    def rule(self, bucket, slot):
        return unpack_rule(self.bucket_words(bucket), slot)

    def bucket_words(self, bucket):
        return tuple(
            [self.leaf_word(table, bucket)
             for table in range(LEAF_TABLES)])

    def walk(self, key, partition):
        """Return (bucket, level at which the walk left the tree)."""
        index = partition
        for level in range(LEVELS):
            code, split, left, right = decode_node(self.node(level, index))
            child = left if key_field(key, code) < split else right
            if child[1] or level == LEVELS - 1:
                return child[0], level
            index = child[0] % LEVEL_ENTRIES[level + 1]
        raise AssertionError("walk ended without a bucket")

    def match_bucket(self, key, bucket):
        best = None
        for slot in range(RULES_PER_BUCKET):
            rule = self.rule(bucket, slot)
            if rule_matches(rule, key) and (best is None or rule.rule_id < best):
                best = rule.rule_id
        return best

    def lookup_partition(self, key, partition):
        bucket, _ = self.walk(key, partition)
        return self.match_bucket(key, bucket)

    def lookup(self, key):
        """Return (hit, rule ID) of the merged result; a miss gives rule 0."""
        found = [self.lookup_partition(key, p) for p in (0, 1)]
        found = [rule_id for rule_id in found if rule_id is not None]
        if not found:
            return False, 0
        return True, min(found)

    def reachable(self):
        """Node entries and buckets that some lookup can reach, by a walk over the pointers."""
        nodes = set()
        buckets = set()
        frontier = [(0, 0), (0, 1)]
        while frontier:
            level, index = frontier.pop()
            if (level, index) in nodes:
                continue
            nodes.add((level, index))
            _, _, left, right = decode_node(self.node(level, index))
            for child in (left, right):
                if child[1] or level == LEVELS - 1:
                    buckets.add(child[0])
                else:
                    frontier.append((level + 1, child[0] % LEVEL_ENTRIES[level + 1]))
        return nodes, buckets


class RegisterPort:
    """The register map of the control port, with table writes applied at once."""

    def __init__(self, tables=None):
        self.tables = tables if tables is not None else Tables()
        self.reset()

    def reset(self):
        self.status = 0
        self.command = 0
        self.data = [0] * 8

    def core_reset(self):
        """The data registers keep the staged word, so a cut-off table write can start again."""
        self.status = 0
        self.command = 0

    def staged_word(self):
        word = 0
        for index, value in enumerate(self.data):
            word |= value << (32 * index)
        return word

    def read(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_STATUS:
            return self.status
        if addr == ADDR_COMMAND:
            return self.command
        if ADDR_DATA <= addr < ADDR_DATA + 8:
            return self.data[addr - ADDR_DATA]
        return 0

    def write(self, addr, value):
        value &= MASK32
        if addr == ADDR_STATUS:
            self.status &= ~value & 1
        elif addr == ADDR_COMMAND:
            self.command = value & 0xFF0F
            table = value & 0xF
            entry = (value >> 8) & 0xFF
            word = self.staged_word()
            if table < LEVELS:
                word &= (1 << 64) - 1
            self.tables.write(table, entry, word)
        elif ADDR_DATA <= addr < ADDR_DATA + 8:
            self.data[addr - ADDR_DATA] = value

    def key_overrun(self):
        self.status |= 1

    def cycle(self, clear_value=None, overrun=False):
        """One core cycle with a STATUS write and a dropped key in it: the overrun wins."""
        if clear_value is not None:
            self.write(ADDR_STATUS, clear_value)
        if overrun:
            self.key_overrun()


LATENCY = 30


class KeyPort:
    """Key acceptance: a key right after an accepted key is dropped and sets the overrun flag."""

    def __init__(self, port):
        self.port = port
        self.last_accepted = None

    def sample(self, edge, key):
        """Return (result edge, hit, rule ID), or None for a dropped key."""
        if self.last_accepted is not None and edge == self.last_accepted + 1:
            self.port.key_overrun()
            return None
        self.last_accepted = edge
        hit, rule_id = self.port.tables.lookup(key)
        return edge + LATENCY, hit, rule_id
