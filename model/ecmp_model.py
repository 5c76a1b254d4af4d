# ==========================================================================
# ecmp_model.py -- reference model of lookups and table maintenance
# ==========================================================================

POLY32 = 0x1EDC6F41
POLY16 = 0x1021

GROUPS = 2048
BUCKETS = 8192
BLOCKS = 1024
MAX_ORDER = 10
CLEARED_DESC = 0x3C00

# status codes
OK = 0
INVALID_GROUP = 1
NO_LIVE_MEMBER = 2
DESC_PARITY = 3
BUCKET_PARITY = 4
DROPPED = 5
NOT_READY = 6

# opcodes
CREATE = 1
DELETE = 2
WRITE_BUCKETS = 3
READ_BUCKETS = 4
WRITE_DESC = 5
READ_DESC = 6
DEFRAG = 7
SET_LIVE = 8
READ_LIVE = 9
WRITE_PROFILE = 10
READ_PROFILE = 11
READ_COUNTER = 12
READ_STATUS = 13

# command result codes
DONE = 0
NO_SPACE = 1
NOT_ALLOCATED = 2
BAD_ARGUMENT = 3
ALREADY_ALLOCATED = 4
BAD_OPCODE = 5
NOT_MOVED = 6

# table identifiers of a lane-visible change
TABLE_DESC = 0
TABLE_BUCKET = 1
TABLE_PROFILE = 2

# key fields as (low bit, width), in mask bit order
FIELDS = [(192, 128), (64, 128), (48, 16), (32, 16), (24, 8), (0, 24)]

DEFAULT_PROFILE = (0x3F, 0xFFFFFFFF, 0)


class ModelError(Exception):
    pass


class AmbiguousCase(ModelError):
    """A case whose outcome the specification leaves open."""


# --------------------------------------------------------------------------
# Lookup
# --------------------------------------------------------------------------

def parity16(word):
    return bin(word & 0xFFFF).count("1") & 1


def with_parity(word15):
    word15 &= 0x7FFF
    return word15 | (parity16(word15) << 15)


def make_bucket(next_hop):
    return with_parity(next_hop & 0x3FFF)


def make_desc(base, order, valid):
    return with_parity((base & 0x3FF) | ((order & 0xF) << 10) | ((valid & 1) << 14))


def mask_key(key, mask):
    for bit, (low, width) in enumerate(FIELDS):
        if not (mask >> bit) & 1:
            key &= ~(((1 << width) - 1) << low)
    return key


def normalize(key, mask, symmetric):
    key = mask_key(key, mask)
    if not symmetric:
        return key
    src_addr = (key >> 192) & ((1 << 128) - 1)
    dst_addr = (key >> 64) & ((1 << 128) - 1)
    src_port = (key >> 48) & 0xFFFF
    dst_port = (key >> 32) & 0xFFFF
    if (src_addr << 16) | src_port > (dst_addr << 16) | dst_port:
        low = key & 0xFFFFFFFF
        key = (dst_addr << 192) | (src_addr << 64) | (dst_port << 48) | (src_port << 32) | low
    return key


def crc_bits(value, nbits, width, poly, init):
    """Bit-serial CRC, most significant bit of value first, no reflection."""
    top = 1 << (width - 1)
    full = (1 << width) - 1
    crc = init & full
    for i in range(nbits - 1, -1, -1):
        feedback = ((crc & top) != 0) ^ ((value >> i) & 1)
        crc = (crc << 1) & full
        if feedback:
            crc ^= poly
    return crc


def crc32(key, seed):
    return crc_bits(key, 320, 32, POLY32, seed)


def crc16(key, seed):
    return crc_bits(key, 320, 16, POLY16, seed & 0xFFFF)


def fold(crc):
    return (crc & 0x1FFF) ^ ((crc >> 13) & 0x1FFF) ^ ((crc >> 26) & 0x3F)


def key_hash(key, profile):
    """(crc16, fold) of a key under a profile (mask, seed, symmetric)."""
    mask, seed, symmetric = profile
    normal = normalize(key, mask, symmetric)
    return crc16(normal, seed), fold(crc32(normal, seed))


def lookup(desc, bucket_at, fold_value):
    """Status and next hop of one lookup on one descriptor.

    bucket_at(index) returns the 16-bit bucket, or None where it is unknown.
    Returns (status, next_hop) with next_hop None for an unknown bucket.
    """
    if parity16(desc):
        return DESC_PARITY, 0
    order = (desc >> 10) & 0xF
    if order > MAX_ORDER:
        return INVALID_GROUP, 0
    if not (desc >> 14) & 1:
        return NO_LIVE_MEMBER, 0
    index = ((desc & 0x3FF) << 3) | (fold_value & ((8 << order) - 1))
    bucket = bucket_at(index)
    if bucket is None:
        return None, None
    if parity16(bucket):
        return BUCKET_PARITY, 0
    return OK, bucket & 0x3FFF


# --------------------------------------------------------------------------
# Buddy allocator
# --------------------------------------------------------------------------

class Buddy:
    def __init__(self):
        self.free = [set() for _ in range(MAX_ORDER + 1)]
        self.free[MAX_ORDER].add(0)

    def free_blocks(self):
        return sum(len(blocks) << order for order, blocks in enumerate(self.free))

    def candidate(self, order):
        """Block that allocation of the order takes, or None."""
        for level in range(order, MAX_ORDER + 1):
            if self.free[level]:
                return min(self.free[level])
        return None

    def lowest_fit(self, order):
        """Lowest block of the order inside any free block of that order or larger."""
        fits = [block for level in range(order, MAX_ORDER + 1) for block in self.free[level]]
        return min(fits) if fits else None

    def alloc(self, order):
        block = self.candidate(order)
        if block is None:
            return None
        if block != self.lowest_fit(order):
            raise AmbiguousCase("allocation of order %d: %d from the lists, %d lowest"
                                % (order, block, self.lowest_fit(order)))
        level = order
        while block not in self.free[level]:
            level += 1
        self.free[level].remove(block)
        while level > order:
            level -= 1
            self.free[level].add(block + (1 << level))
        return block

    def release(self, block, order):
        while order < MAX_ORDER:
            buddy = block ^ (1 << order)
            if buddy not in self.free[order]:
                break
            self.free[order].remove(buddy)
            block = min(block, buddy)
            order += 1
        self.free[order].add(block)


# --------------------------------------------------------------------------
# Maintenance
# --------------------------------------------------------------------------

class Ecmp:
    """Tables, allocator, liveness and profiles as seen at the ports.

    Every operation returns the lane-visible changes it makes as a list of
    (table, index, value), in the order written.
    """

    def __init__(self, profiles=16):
        self.profiles = profiles
        self.bucket = [None] * BUCKETS
        self.core_reset()

    def core_reset(self):
        self.desc = [CLEARED_DESC] * GROUPS
        self.allocated = [False] * GROUPS
        self.no_live = [False] * GROUPS
        self.down = set()
        self.buddy = Buddy()
        self.profile = [DEFAULT_PROFILE] * 16
        # pool words are not cleared, and a cut operation may leave any
        self.bucket = [None] * BUCKETS

    # ---------------------------------------------------------------- state

    def is_live_bucket(self, bucket):
        return bucket is not None and not parity16(bucket) and (bucket & 0x3FFF) not in self.down

    def group_span(self, group):
        desc = self.desc[group]
        base = desc & 0x3FF
        order = (desc >> 10) & 0xF
        if order > MAX_ORDER:
            raise ModelError("group %d holds order %d" % (group, order))
        return base, order

    def planted_order(self, group):
        """True for a group whose descriptor holds an order over 10, which
        only WRITE_DESC can plant (interface, section 5.2)."""
        return (self.desc[group] >> 10) & 0xF > MAX_ORDER

    def group_buckets(self, group):
        base, order = self.group_span(group)
        return list(range(base << 3, (base << 3) + (8 << order)))

    def lookup(self, group, key, profile_index):
        entry = profile_index if profile_index < self.profiles else 0
        hash16, fold_value = key_hash(key, self.profile[entry])
        status, next_hop = lookup(self.desc[group], lambda i: self.bucket[i], fold_value)
        return status, next_hop, hash16

    def free_blocks(self):
        return self.buddy.free_blocks()

    # ---------------------------------------------------------------- replacement

    def replace(self, group, changes):
        """Resilient replacement of one group, read again from its descriptor."""
        base, order = self.group_span(group)
        self.replace_span(group, base, order, changes)

    def replace_span(self, group, base, order, changes):
        indices = list(range(base << 3, (base << 3) + (8 << order)))
        old = [self.bucket[i] for i in indices]
        live = [self.is_live_bucket(b) for b in old]
        count = len(indices)
        if any(live):
            for j in range(count):
                if live[j] or old[j] is None or parity16(old[j]):
                    continue
                k = (j + 1) % count
                while not live[k]:
                    k = (k + 1) % count
                self.write_bucket(indices[j], make_bucket(old[k] & 0x3FFF), changes)
        valid = 1 if any(live) else 0
        self.no_live[group] = not valid
        self.write_desc(group, make_desc(base, order, valid), changes)

    def write_bucket(self, index, value, changes):
        if self.bucket[index] != value:
            self.bucket[index] = value
            changes.append((TABLE_BUCKET, index, value))

    def write_desc(self, group, value, changes):
        if self.desc[group] != value:
            self.desc[group] = value
            changes.append((TABLE_DESC, group, value))

    # ---------------------------------------------------------------- liveness events

    def link_event(self, next_hop, up):
        next_hop &= 0x3FFF
        changes = []
        if up:
            self.down.discard(next_hop)
            for group in range(GROUPS):
                if not (self.allocated[group] and self.no_live[group]) or self.planted_order(group):
                    continue
                held = [self.bucket[i] for i in self.group_buckets(group)]
                if any(b is not None and (b & 0x3FFF) == next_hop for b in held):
                    self.replace(group, changes)
        else:
            self.down.add(next_hop)
            for group in range(GROUPS):
                if self.allocated[group] and not self.planted_order(group):
                    self.replace(group, changes)
        return changes

    # ---------------------------------------------------------------- commands

    def command(self, words):
        """Carry out one command given as payload words 1 to 11.

        Returns (response words 1 to 11, mask of the bits that are defined,
        changes).
        """
        words = list(words) + [0] * (11 - len(words))
        opcode = (words[0] >> 12) & 0xF
        data = [0] * 10
        mask = [0xFFFF] * 10
        changes = []
        group = words[1] & 0x7FF
        handler = {
            CREATE: self.cmd_create, DELETE: self.cmd_delete,
            WRITE_BUCKETS: self.cmd_write_buckets, READ_BUCKETS: self.cmd_read_buckets,
            WRITE_DESC: self.cmd_write_desc, READ_DESC: self.cmd_read_desc,
            DEFRAG: self.cmd_defrag, SET_LIVE: self.cmd_set_live, READ_LIVE: self.cmd_read_live,
            WRITE_PROFILE: self.cmd_write_profile, READ_PROFILE: self.cmd_read_profile,
            READ_COUNTER: self.cmd_read_counter, READ_STATUS: self.cmd_read_status,
        }.get(opcode)
        if handler is None:
            result = BAD_OPCODE
        else:
            result = handler(words, group, data, mask, changes)
        if result != DONE and opcode != READ_COUNTER:
            data = [0] * 10
        response = [(opcode << 12) | result] + data
        return response, [0xFFFF] + mask, changes

    def cmd_create(self, words, group, data, mask, changes):
        order = words[0] & 0xF
        members = ((words[0] >> 4) & 0x7) + 1
        if order > MAX_ORDER:
            return BAD_ARGUMENT
        if self.allocated[group]:
            return ALREADY_ALLOCATED
        base = self.buddy.alloc(order)
        if base is None:
            return NO_SPACE
        hops = [words[2 + i] & 0x3FFF for i in range(members)]
        self.allocated[group] = True
        start = base << 3
        written = []
        for j in range(8 << order):
            self.write_bucket(start + j, make_bucket(hops[j % members]), written)
        replaced = []
        self.replace_span(group, base, order, replaced)
        # a group left with no live bucket gets valid 0 before its buckets,
        # since WRITE_DESC may have planted a valid descriptor; otherwise the
        # descriptor follows the buckets
        if self.no_live[group]:
            changes.extend(replaced + written)
        else:
            changes.extend(written + replaced)
        data[0] = base
        return DONE

    def cmd_delete(self, words, group, data, mask, changes):
        if not self.allocated[group]:
            return NOT_ALLOCATED
        if self.planted_order(group):
            # the descriptor is cleared and no block is freed
            self.write_desc(group, CLEARED_DESC, changes)
            self.allocated[group] = False
            self.no_live[group] = False
            return DONE
        base, order = self.group_span(group)
        self.write_desc(group, CLEARED_DESC, changes)
        self.allocated[group] = False
        self.no_live[group] = False
        self.buddy.release(base, order)
        return DONE

    def block_of(self, words, group):
        """Block addressed by a bucket command, or a result code."""
        if not self.allocated[group]:
            return None, NOT_ALLOCATED
        if self.planted_order(group):
            return None, BAD_ARGUMENT
        base, order = self.group_span(group)
        offset = words[0] & 0x3FF
        if offset >= (1 << order):
            return None, BAD_ARGUMENT
        return base + offset, DONE

    def cmd_write_buckets(self, words, group, data, mask, changes):
        block, result = self.block_of(words, group)
        if result != DONE:
            return result
        was_valid = (self.desc[group] >> 14) & 1
        written = []
        for j in range(8):
            self.write_bucket((block << 3) + j, words[2 + j] & 0xFFFF, written)
        replaced = []
        self.replace(group, replaced)
        # a valid group left with no live bucket gets valid 0 before the word
        if was_valid and self.no_live[group]:
            changes.extend(replaced + written)
        else:
            changes.extend(written + replaced)
        return DONE

    def cmd_read_buckets(self, words, group, data, mask, changes):
        block, result = self.block_of(words, group)
        if result != DONE:
            return result
        for j in range(8):
            value = self.bucket[(block << 3) + j]
            if value is None:
                raise ModelError("READ_BUCKETS of unwritten block %d" % block)
            data[j] = value
        return DONE

    def cmd_write_desc(self, words, group, data, mask, changes):
        value = words[2] & 0xFFFF
        self.desc[group] = value
        changes.append((TABLE_DESC, group, value))
        return DONE

    def cmd_read_desc(self, words, group, data, mask, changes):
        data[0] = self.desc[group]
        data[1] = (int(self.no_live[group]) << 1) | int(self.allocated[group])
        return DONE

    def cmd_defrag(self, words, group, data, mask, changes):
        if not self.allocated[group]:
            return NOT_ALLOCATED
        if self.planted_order(group):
            mask[0] = 0
            return NOT_MOVED
        base, order = self.group_span(group)
        target = self.buddy.alloc(order)
        if target is None or target >= base:
            if target is not None:
                self.buddy.release(target, order)
            mask[0] = 0
            return NOT_MOVED
        for j in range(8 << order):
            self.write_bucket((target << 3) + j, self.bucket[(base << 3) + j], changes)
        valid = (self.desc[group] >> 14) & 1
        self.write_desc(group, make_desc(target, order, valid), changes)
        self.buddy.release(base, order)
        data[0] = target
        return DONE

    def cmd_set_live(self, words, group, data, mask, changes):
        changes.extend(self.link_event(words[1] & 0x3FFF, words[0] & 1))
        return DONE

    def cmd_read_live(self, words, group, data, mask, changes):
        data[0] = 0 if (words[1] & 0x3FFF) in self.down else 1
        return DONE

    def cmd_write_profile(self, words, group, data, mask, changes):
        index = words[0] & 0xF
        if index >= self.profiles:
            return BAD_ARGUMENT
        entry = (words[1] & 0x3F, ((words[2] & 0xFFFF) << 16) | (words[3] & 0xFFFF), (words[1] >> 8) & 1)
        self.profile[index] = entry
        changes.append((TABLE_PROFILE, index, entry))
        return DONE

    def cmd_read_profile(self, words, group, data, mask, changes):
        index = words[0] & 0xF
        if index >= self.profiles:
            return BAD_ARGUMENT
        entry_mask, seed, symmetric = self.profile[index]
        data[0] = entry_mask | (symmetric << 8)
        data[1] = seed >> 16
        data[2] = seed & 0xFFFF
        return DONE

    def cmd_read_counter(self, words, group, data, mask, changes):
        status = (words[0] >> 4) & 0x7
        if status == 0 or status > 6:
            return BAD_ARGUMENT
        # the count is checked by the testbench against the results it saw
        mask[0] = 0
        return DONE

    def cmd_read_status(self, words, group, data, mask, changes):
        data[0] = 1
        data[1] = self.free_blocks()
        return DONE
