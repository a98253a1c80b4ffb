"""Reference model of Terrazzo-RAE at its ports: records in, memory words and reply packets out."""

MASK64 = (1 << 64) - 1
SLICES = 6
MAX_FLITS = 64
SLOTS = 32

OP_EMPTY = 0
OP_ADD = 1
OP_SMIN = 2
OP_SMAX = 3
OP_UMIN = 4
OP_UMAX = 5
OP_SWAP = 6
OP_AND = 7
OP_OR = 8
OP_XOR = 9


def slice_of(page):
    folded = (page & 0xFFF) ^ ((page >> 12) & 0xFFF) ^ ((page >> 24) & 0xF)
    return folded % SLICES


def signed(value):
    return value - (1 << 64) if value >> 63 else value


def apply_op(opcode, old, operand):
    if opcode == OP_ADD:
        return (old + operand) & MASK64
    if opcode == OP_SMIN:
        return old if signed(old) <= signed(operand) else operand
    if opcode == OP_SMAX:
        return old if signed(old) >= signed(operand) else operand
    if opcode == OP_UMIN:
        return min(old, operand)
    if opcode == OP_UMAX:
        return max(old, operand)
    if opcode == OP_SWAP:
        return operand
    if opcode == OP_AND:
        return old & operand
    if opcode == OP_OR:
        return old | operand
    if opcode == OP_XOR:
        return old ^ operand
    raise ValueError(f"opcode {opcode} has no operation")


class Record:
    def __init__(self, page=0, word=0, opcode=OP_EMPTY, operand=0, fetch=0, slot=0, reserved=0):
        self.page = page
        self.word = word
        self.opcode = opcode
        self.operand = operand
        self.fetch = fetch
        self.slot = slot
        self.reserved = reserved

    def encode(self):
        return ((self.page & 0xFFFFFFF) << 100
                | (self.word & 0x1FF) << 91
                | (self.opcode & 0xF) << 87
                | (self.fetch & 1) << 86
                | (self.slot & 0x1F) << 81
                | (self.reserved & 0x1FFFF) << 64
                | (self.operand & MASK64))

    @classmethod
    def decode(cls, bits):
        return cls(page=(bits >> 100) & 0xFFFFFFF,
                   word=(bits >> 91) & 0x1FF,
                   opcode=(bits >> 87) & 0xF,
                   fetch=(bits >> 86) & 1,
                   slot=(bits >> 81) & 0x1F,
                   reserved=(bits >> 64) & 0x1FFFF,
                   operand=bits & MASK64)

    @property
    def address(self):
        return self.page * 4096 + self.word * 8

    @property
    def line_address(self):
        return self.page * 4096 + (self.word >> 3) * 64


def pack_flit(records):
    """Four records into one 512-bit flit, record 0 in the low bits."""
    padded = list(records) + [Record()] * (4 - len(records))
    flit = 0
    for index, record in enumerate(padded[:4]):
        flit |= record.encode() << (128 * index)
    return flit


def pack_batch(records):
    return [pack_flit(records[start:start + 4]) for start in range(0, max(len(records), 1), 4)]


class Reply:
    def __init__(self, tag):
        self.tag = tag
        self.records = 0
        self.format = 0
        self.overlength = 0
        self.values = [0] * SLOTS
        self.used = set()

    @property
    def value_flits(self):
        return (max(self.used) // 8 + 1) if self.used else 0

    def header(self):
        return (self.tag
                | (self.records & 0xFFFF) << 16
                | self.value_flits << 32
                | self.format << 40
                | self.overlength << 41)

    def flits(self):
        result = [self.header()]
        for flit_index in range(self.value_flits):
            flit = 0
            for lane in range(8):
                flit |= self.values[8 * flit_index + lane] << (64 * lane)
            result.append(flit)
        return result


class RaeModel:
    """Applies batches in arrival order; the memory is a dict of 8-byte words by byte address."""

    def __init__(self, initial=None):
        self.initial = initial if initial is not None else (lambda address: 0)
        self.memory = {}
        self.replies = {}
        self.counters = dict(flits_in=0, records_in=0, records_dropped=0, batches_done=0,
                             reply_flits=0, lines_touched=0)
        self.err_format = 0
        self.err_overlength = 0

    def read(self, address):
        if address not in self.memory:
            self.memory[address] = self.initial(address) & MASK64
        return self.memory[address]

    @staticmethod
    def malformed(record, used_slots):
        if record.reserved:
            return True
        if record.opcode >= 10:
            return True
        if record.opcode == OP_EMPTY:
            return bool(record.fetch)
        return bool(record.fetch) and record.slot in used_slots

    def batch(self, tag, flits):
        reply = Reply(tag & 0xFFFF)

        # Flit limit
        self.counters["flits_in"] += len(flits)
        if len(flits) > MAX_FLITS:
            reply.overlength = 1
            self.err_overlength = 1
        kept = flits[:MAX_FLITS]

        # Records in arrival order
        for flit in kept:
            for index in range(4):
                record = Record.decode((flit >> (128 * index)) & ((1 << 128) - 1))
                bad = self.malformed(record, reply.used)
                if record.opcode == OP_EMPTY and not bad:
                    continue
                self.counters["records_in"] += 1
                if bad:
                    self.counters["records_dropped"] += 1
                    reply.format = 1
                    self.err_format = 1
                    continue
                old = self.read(record.address)
                self.memory[record.address] = apply_op(record.opcode, old, record.operand)
                reply.records += 1
                if record.fetch:
                    reply.used.add(record.slot)
                    reply.values[record.slot] = old

        packet = reply.flits()
        self.counters["batches_done"] += 1
        self.counters["reply_flits"] += len(packet)
        self.replies[reply.tag] = packet
        return reply
