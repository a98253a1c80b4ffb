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


# BENCH STIMULUS
# The testbench's own generator, so that the cycle model sees the pages and words of a bench run.
EDGE_OPERANDS = [0, 1, MASK64, 1 << 63, (1 << 63) - 1, 0x8000000000000001, 0xFFFFFFFF, 0x100000000]


class BenchRandom:
    def __init__(self, seed=1):
        self.state = 0x2545F4914F6CDD1D ^ ((seed * 0x9E3779B97F4A7C15) & MASK64)
        if self.state == 0:
            self.state = 1

    def next64(self):
        state = self.state
        state ^= state >> 12
        state ^= (state << 25) & MASK64
        state ^= state >> 27
        self.state = state
        return (state * 0x2545F4914F6CDD1D) & MASK64

    def below(self, limit):
        return self.next64() % limit

    def percent(self, percent):
        return self.below(100) < percent

    def operand(self):
        if self.percent(25):
            return EDGE_OPERANDS[self.below(8)]
        return self.next64()

    def opcode(self):
        return 1 + self.below(9)


def bench_batch(random, pages, per_page, fetches):
    records = []
    for page in pages:
        for _ in range(per_page):
            word = random.below(512)
            opcode = random.opcode()
            records.append(Record(page=page, word=word, opcode=opcode, operand=random.operand()))
    for index in range(len(records) - 1, 0, -1):
        other = random.below(index + 1)
        records[index], records[other] = records[other], records[index]
    taken = set()
    for _ in range(min(fetches, SLOTS, len(records))):
        slot = random.below(32)
        while slot in taken:
            slot = random.below(32)
        taken.add(slot)
        position = random.below(len(records))
        while records[position].fetch:
            position = (position + 1) % len(records)
        records[position].fetch = 1
        records[position].slot = slot
    return records


def workload_batches(seed=1, batches=36, pages_per_batch=8, per_page=32, fetches=4):
    """Batches of the bench's workload run, in send order."""
    random = BenchRandom(seed)
    random.next64()  # the first batch tag
    result = []
    for _ in range(batches):
        pages = []
        while len(pages) < pages_per_batch:
            page = random.next64() & 0xFFFFFFF
            if page not in pages:
                pages.append(page)
        result.append(bench_batch(random, pages, per_page, fetches))
    return result


# CYCLE MODEL OF THE SUSTAINED WORKLOAD
# A performance model of the top and the six slices, cycle by cycle, with the queues, credits,
# table, bucket store, dispatch, lanes and memory ports of the RTL. It carries no data.

class Options:
    def __init__(self, bucket="skid", skid_depth=2, read_wait_limit=4, balance=False,
                 read_latency=96, write_latency=96, lanes=3, memory_seed=1, beat_depth=2):
        self.bucket = bucket                    # "skid" as built, or "write_first"
        self.skid_depth = skid_depth
        self.read_wait_limit = read_wait_limit  # write_first: cycles a pair read waits before it holds the table
        self.balance = balance                  # spread each batch's pages over the slices by hand, a bound only
        self.read_latency = read_latency
        self.write_latency = write_latency
        self.lanes = lanes
        self.memory_seed = memory_seed
        self.beat_depth = beat_depth


STAGING_DEPTH = 8
SLICE_CREDITS = 32
TABLE_ENTRIES = 16
ENTRY_RECORDS = 32
HOLDS = 16
BATCH_SLOTS = 16
PORT_DELAY = 3        # lane to pin and pin to lane: arbiter or slice register and the two-entry register slice
STAGING_DELAY = 3     # accept to the staging queue's count
SLICE_DELAY = 3       # staging send to the ingress FIFO's count
FREED_DELAY = 2       # staging send to the unpack's free count
CREDIT_DELAY = 3      # FIFO pop to the staging queue's credit
RELEASE_DELAY = 4     # lane hold release to a free hold in dispatch
GATHER_CYCLES = 12    # done to a free batch slot


class Schedule:
    """Events by cycle."""

    def __init__(self):
        self.events = {}

    def add(self, cycle, event):
        self.events.setdefault(cycle, []).append(event)

    def take(self, cycle):
        return self.events.pop(cycle, [])


class Context:
    def __init__(self):
        self.busy = False
        self.clear()

    def clear(self):
        self.entry = None
        self.page = None
        self.count = 0
        self.words = []
        self.pairs_requested = 0
        self.pairs_built = 0
        self.lines = []
        self.line_index = {}
        self.last_record = {}
        self.line_of_record = []
        self.lines_requested = 0
        self.lines_arrived = 0
        self.lines_written = 0
        self.fetch_index = 0
        self.prefetch = None

    @property
    def pairs_total(self):
        return (self.count + 1) // 2

    @property
    def want_pair(self):
        return self.busy and self.pairs_requested != self.pairs_total

    @property
    def load_done(self):
        return self.pairs_built == self.pairs_total

    @property
    def want_read(self):
        return self.busy and self.lines_requested != len(self.lines)


class Lane:
    def __init__(self, index):
        self.index = index
        self.contexts = [Context(), Context()]
        self.holds = [[], []]          # per context: [lines or None, responses, batches]
        self.tag = [None, None]        # pair read two and one cycles back
        self.build = None
        self.beat_queue = []
        self.beat_depth = 2
        self.beat_write = False
        self.apply_first = False
        self.write_first = False
        self.apply_prefer = 0
        self.apply = None
        self.pending = [set(), set()]
        self.next_line = None
        self.writeback_prefer = 0
        self.aw_valid = False
        self.aw_line = None
        self.reading = None            # [context, line, beat]
        self.inflight = None
        self.write_queue = []
        self.ar_valid = False
        self.ar_request = None
        self.read_prefer = 0

    def assignable(self, context):
        return not self.contexts[context].busy and len(self.holds[context]) != 2

    @property
    def assign_ready(self):
        return self.assignable(0) or self.assignable(1)

    def pair_request(self):
        for number, context in enumerate(self.contexts):
            if context.want_pair:
                return number
        return None

    @property
    def r_ready(self):
        return len(self.beat_queue) != self.beat_depth or self.beat_write


class Slice:
    def __init__(self, index, options, stats):
        self.index = index
        self.options = options
        self.stats = stats
        self.staging = []
        self.credit = SLICE_CREDITS
        self.fifo = []
        self.head = None
        self.entries = [dict(state="free") for _ in range(TABLE_ENTRIES)]
        self.age = 0
        self.write_valid = None
        self.write_hold = False
        self.skid = []
        self.read_wait = 0
        self.read_valid = None
        self.drain_queue = []
        self.push = None
        self.queued = []
        self.holds = 0
        self.held = {}
        self.slot = [None] * options.lanes
        self.lane_turn = 0
        self.read_turn = 0
        self.lanes = [Lane(index) for index in range(options.lanes)]
        for lane in self.lanes:
            lane.beat_depth = options.beat_depth
        self.ar_turn = 0
        self.aw_turn = 0
        self.w_order = []
        self.read_queues = {}
        self.write_queues = {}
        self.r_line = None
        self.r_path = []
        self.b_path = []
        self.aw_waiting = []
        self.w_waiting = []


class WorkloadModel:
    def __init__(self, batches, options=None):
        self.options = options or Options()
        self.random = BenchRandom(self.options.memory_seed)
        self.schedule = Schedule()
        self.stats = dict(cycles=0, records=0, rx_stall=0, rx_marker=0, rx_slot=0,
                          rx_lacking=[0] * SLICES)
        self.totals = dict(records=[0] * SLICES, lines_read=0, lines_written=0, units=0)
        self.slice_stats = [dict(records=0, hold_stall=0, entry_stall=0, head_empty=0, marker=0,
                                 reads=0, writes=0, read_blocked=0, r_beats=0, w_beats=0,
                                 r_refused=0, r_backlog=0, dispatch_wait=0, no_lane=0, pages=0)
                            for _ in range(SLICES)]
        self.slices = [Slice(index, self.options, self.slice_stats[index]) for index in range(SLICES)]
        self.flits = []
        self.page_slice = {}
        for number, records in enumerate(batches):
            if self.options.balance:
                pages = list(dict.fromkeys(record.page for record in records))
                for order, page in enumerate(pages):
                    self.page_slice[page] = (order + 3 * number) % SLICES
            for start in range(0, len(records), 4):
                self.flits.append((number, records[start:start + 4], start + 4 >= len(records)))
        self.batch_left = {}
        self.batch_markers = {}
        self.slots_free = BATCH_SLOTS
        self.next_flit = 0
        self.in_batch = False
        self.marker_pending = None
        self.space = [STAGING_DEPTH] * SLICES
        self.now = 0
        self.window = None

    def slice_of(self, page):
        if self.options.balance:
            return self.page_slice[page]
        return slice_of(page)

    # RECEIVE UNPACK
    def unpack(self):
        now = self.now
        if self.marker_pending is not None:
            if all(space >= 1 for space in self.space):
                for number in range(SLICES):
                    self.space[number] -= 1
                    self.schedule.add(now + STAGING_DELAY, ("stage", number, ("marker", self.marker_pending)))
                self.marker_pending = None
            else:
                self.stats["rx_marker"] += self.in_window
            if self.next_flit < len(self.flits):
                self.stats["rx_stall"] += self.in_window
            return
        if self.next_flit >= len(self.flits):
            return
        batch, records, last = self.flits[self.next_flit]
        if not self.in_batch and self.slots_free == 0:
            self.stats["rx_stall"] += self.in_window
            self.stats["rx_slot"] += self.in_window
            return
        need = [0] * SLICES
        for record in records:
            need[self.slice_of(record.page)] += 1
        lacking = [number for number in range(SLICES) if need[number] > self.space[number]]
        if lacking:
            self.stats["rx_stall"] += self.in_window
            for number in lacking:
                self.stats["rx_lacking"][number] += self.in_window
            return
        if not self.in_batch:
            self.slots_free -= 1
            self.batch_left[batch] = 0
            self.batch_markers[batch] = 0
        for record in records:
            number = self.slice_of(record.page)
            self.space[number] -= 1
            self.batch_left[batch] += 1
            self.schedule.add(now + STAGING_DELAY, ("stage", number, ("record", batch, record.page, record.word)))
        self.stats["records"] += len(records) * self.in_window
        self.next_flit += 1
        self.in_batch = not last
        if last:
            self.marker_pending = batch

    @property
    def in_window(self):
        return 1 if self.window is not None and self.window[0] <= self.now < self.window[1] else 0

    # STAGING QUEUES
    def stage(self, part):
        send = 0
        if len(part.staging) >= 2 and part.credit >= 2:
            send = 2
        elif part.staging and part.credit >= 1:
            send = 1
        for _ in range(send):
            item = part.staging.pop(0)
            self.schedule.add(self.now + SLICE_DELAY, ("fifo", part.index, item))
        if send:
            part.credit -= send
            self.schedule.add(self.now + FREED_DELAY, ("space", part.index, send))

    # OPEN-PAGE TABLE
    def table(self, part):
        stats = part.stats
        take = False
        drained = None
        write = None
        head = part.head
        if head is None:
            stats["head_empty"] += self.in_window
        elif head[0] == "marker":
            batch = head[1]
            match = [number for number, entry in enumerate(part.entries)
                     if entry["state"] == "open" and batch in entry["mask"]]
            if match:
                drained = match[0]
            else:
                take = True
                self.marker_seen(batch)
            stats["marker"] += self.in_window
        elif part.write_hold:
            stats["hold_stall"] += self.in_window
        else:
            _, batch, page, word = head
            hit = [number for number, entry in enumerate(part.entries)
                   if entry["state"] == "open" and entry["page"] == page]
            free = [number for number, entry in enumerate(part.entries) if entry["state"] == "free"]
            if hit:
                number = hit[0]
                entry = part.entries[number]
                entry["words"].append(word)
                entry["batches"][batch] = entry["batches"].get(batch, 0) + 1
                entry["mask"].add(batch)
                write = (number, (len(entry["words"]) - 1) % 2)
                take = True
                if len(entry["words"]) == ENTRY_RECORDS:
                    drained = number
            elif free:
                number = free[0]
                part.age += 1
                part.entries[number] = dict(state="open", page=page, words=[word], mask={batch},
                                            batches={batch: 1}, age=part.age)
                write = (number, 0)
                take = True
            else:
                opened = [number for number, entry in enumerate(part.entries) if entry["state"] == "open"]
                if len(opened) == len(part.entries):
                    drained = min(opened, key=lambda number: part.entries[number]["age"])
                stats["entry_stall"] += self.in_window
        if take:
            if head[0] == "record":
                stats["records"] += self.in_window
                self.totals["records"][part.index] += 1
        if drained is not None:
            part.entries[drained]["state"] = "drained"
            part.drain_queue.append(drained)
        return take, write

    # BUCKET STORE
    def bucket(self, part, requests):
        options = self.options
        stats = part.stats
        wanted = any(request is not None for request in requests)
        pending = {entry for entry, _ in part.skid}
        if part.write_valid is not None:
            pending.add(part.write_valid[0])

        if options.bucket == "write_first":
            read_grant = wanted and part.write_valid is None
            if part.write_valid is not None:
                stats["writes"] += self.in_window
            part.read_wait = part.read_wait + 1 if wanted and not read_grant else 0
            hold_next = part.read_wait == options.read_wait_limit
        elif options.bucket == "bank_skid":
            depth = options.skid_depth
            banks = [[write for write in part.skid if write[1] == bank] for bank in (0, 1)]
            read_grant = wanted and all(len(queue) < depth for queue in banks)
            if part.write_valid is not None:
                banks[part.write_valid[1]].append(part.write_valid)
            if not read_grant and (banks[0] or banks[1]):
                stats["writes"] += self.in_window
                for queue in banks:
                    if queue:
                        queue.pop(0)
            part.skid = banks[0] + banks[1]
            hold_next = wanted and any(len(queue) == depth for queue in banks)
        else:
            depth = options.skid_depth
            read_grant = wanted and len(part.skid) < depth
            waiting = list(part.skid)
            if part.write_valid is not None:
                waiting.append(part.write_valid)
            if not read_grant and waiting:
                stats["writes"] += self.in_window
                written = [waiting[0]]
                if options.bucket == "bank_pair":
                    for write in waiting[1:]:
                        if write[1] != written[0][1]:
                            written.append(write)
                            break
                for write in written:
                    waiting.remove(write)
            part.skid = waiting
            hold_next = len(part.skid) == depth and wanted

        grant = None
        if read_grant:
            for offset in range(len(requests)):
                number = (part.read_turn + offset) % len(requests)
                if requests[number] is not None:
                    grant = number
                    break
            part.read_turn = (grant + 1) % len(requests)
            stats["reads"] += self.in_window
        elif wanted:
            stats["read_blocked"] += self.in_window
        return read_grant, grant, pending, hold_next

    # DISPATCH
    def dispatch(self, part):
        stats = part.stats
        if part.queued:
            stats["dispatch_wait"] += self.in_window
        held = part.held
        eligible = None
        seen = set()
        for unit in part.queued:
            if unit["page"] not in held and unit["page"] not in seen:
                eligible = unit
                break
            seen.add(unit["page"])
        open_lanes = [number for number, lane in enumerate(part.lanes)
                      if lane.assign_ready and part.slot[number] is None]
        if part.queued and not open_lanes:
            stats["no_lane"] += self.in_window
        if eligible is None or part.holds >= HOLDS or not open_lanes:
            return
        chosen = None
        for offset in range(len(part.lanes)):
            number = (part.lane_turn + offset) % len(part.lanes)
            if number in open_lanes:
                chosen = number
                break
        part.lane_turn = (chosen + 1) % len(part.lanes)
        part.queued.remove(eligible)
        part.holds += 1
        part.held[eligible["page"]] = part.held.get(eligible["page"], 0) + 1
        part.slot[chosen] = eligible
        stats["pages"] += self.in_window
        self.totals["units"] += 1

    # LANE
    def lane_step(self, part, lane, granted, beat, ar_ready, aw_ready, w_ready, responses):
        contexts = lane.contexts

        # Line-buffer schedule
        beat_taken = beat is not None
        beat_waiting = len(lane.beat_queue) + beat_taken - lane.beat_write != 0
        candidate = [context.prefetch is not None
                     and context.line_of_record[context.prefetch] < context.lines_arrived
                     for context in contexts]
        write_pop = w_ready
        room = len(lane.write_queue) + (lane.inflight is not None) - write_pop < 2
        write_read_want = lane.reading is not None and room
        issue = any(candidate) and not (beat_waiting and not lane.apply_first) \
            and not (write_read_want and lane.write_first)
        beat_slot = beat_waiting and not issue
        write_read_now = write_read_want and not issue
        issue_context = 1 if candidate[1] and (not candidate[0] or lane.apply_prefer) else 0
        writeback_start = lane.next_line is not None and \
            (lane.reading is None or (write_read_now and lane.reading[2] == 1))
        writeback_select = lane.next_line is None and (not lane.aw_valid or aw_ready) and \
            (lane.pending[0] or lane.pending[1])
        want_read = [context.want_read for context in contexts]
        prefetch_load = [context.busy and context.load_done and context.fetch_index != context.count
                         and (context.prefetch is None or (issue and issue_context == number))
                         for number, context in enumerate(contexts)]

        # Apply stage and issue
        if lane.apply is not None:
            number, line, last = lane.apply
            if last:
                lane.pending[number].add(line)
        lane.apply = None
        if issue:
            context = contexts[issue_context]
            record = context.prefetch
            line = context.line_of_record[record]
            lane.apply = (issue_context, line, context.last_record[line] == record)
            context.prefetch = None
            lane.apply_prefer = 1 - issue_context
        for number, context in enumerate(contexts):
            if prefetch_load[number]:
                context.prefetch = context.fetch_index
                context.fetch_index += 1
        lane.apply_first = beat_slot and any(candidate)
        lane.write_first = write_read_want and issue

        # R beats
        if lane.beat_write:
            number, last = lane.beat_queue.pop(0)
            if last:
                contexts[number].lines_arrived += 1
        if beat_taken:
            lane.beat_queue.append(beat)
        lane.beat_write = beat_slot

        # Write-back
        if write_pop:
            number, last = lane.write_queue.pop(0)
            if last:
                context = contexts[number]
                context.lines_written += 1
                if context.lines_written == len(context.lines):
                    lane.holds[number][-1][0] = len(context.lines)
                    context.busy = False
                    context.clear()
        if lane.inflight is not None:
            lane.write_queue.append(lane.inflight)
        lane.inflight = (lane.reading[0], lane.reading[2] == 1) if write_read_now else None
        if write_read_now:
            if lane.reading[2] == 1:
                lane.reading = None
            else:
                lane.reading[2] = 1
        if writeback_start:
            lane.reading = [lane.next_line[0], lane.next_line[1], 0]
            lane.next_line = None
        if writeback_select:
            number = 1 if lane.pending[1] and (not lane.pending[0] or lane.writeback_prefer) else 0
            line = min(lane.pending[number])
            lane.pending[number].remove(line)
            lane.next_line = (number, line)
            lane.writeback_prefer = 1 - number
            lane.aw_valid = True
            lane.aw_line = number
        elif aw_ready:
            lane.aw_valid = False

        # Line reads
        if (not lane.ar_valid or ar_ready) and any(want_read):
            number = 1 if want_read[1] and (not want_read[0] or lane.read_prefer) else 0
            lane.ar_request = number
            contexts[number].lines_requested += 1
            lane.ar_valid = True
            lane.read_prefer = 1 - number
        elif ar_ready:
            lane.ar_valid = False

        # Record pairs
        tag = None
        if granted is not None:
            tag = (granted, contexts[granted].pairs_requested)
            contexts[granted].pairs_requested += 1
        building = lane.build
        lane.build = lane.tag[1]
        lane.tag = [tag, lane.tag[0]]
        if building is not None:
            number, pair = building
            context = contexts[number]
            for record in (2 * pair, 2 * pair + 1):
                if record < context.count:
                    line = context.words[record] >> 3
                    if line not in context.line_index:
                        context.line_index[line] = len(context.lines)
                        context.lines.append(line)
                    context.line_of_record.append(context.line_index[line])
                    context.last_record[context.line_index[line]] = record
            context.pairs_built += 1

        # Write responses and hold release
        for number in responses:
            holds = lane.holds[number]
            target = 0
            if holds[0][0] is not None and holds[0][1] == holds[0][0]:
                target = 1
            holds[target][1] += 1
        for number in (0, 1):
            holds = lane.holds[number]
            if holds and holds[0][0] is not None and holds[0][1] == holds[0][0]:
                unit = holds.pop(0)
                self.schedule.add(self.now + RELEASE_DELAY, ("release", part.index, unit[2], unit[3]))
                break

    def assign(self, part, lane, unit):
        number = 0 if lane.assignable(0) else 1
        context = lane.contexts[number]
        context.clear()
        context.busy = True
        context.entry = unit["entry"]
        context.page = unit["page"]
        context.count = len(unit["words"])
        context.words = unit["words"]
        lane.holds[number].append([None, 0, unit["batches"], unit["page"]])

    # MEMORY ARBITER AND MEMORY
    def memory(self, part):
        now = self.now
        options = self.options
        lanes = part.lanes
        stats = part.stats
        ar_ready = [False] * len(lanes)
        aw_ready = [False] * len(lanes)
        w_ready = [False] * len(lanes)
        beats = [None] * len(lanes)
        responses = [[] for _ in lanes]

        # AR
        for offset in range(len(lanes)):
            number = (part.ar_turn + offset) % len(lanes)
            if lanes[number].ar_valid:
                ar_ready[number] = True
                part.ar_turn = (number + 1) % len(lanes)
                key = (number, lanes[number].ar_request)
                self.totals["lines_read"] += 1
                due = now + PORT_DELAY + options.read_latency - 1
                part.read_queues.setdefault(key, []).append(due)
                break

        # R
        if len(part.r_path) < PORT_DELAY + 2:
            if part.r_line is not None:
                part.r_path.append((now + 1 + PORT_DELAY, part.r_line, True))
                part.r_line = None
            else:
                ready = [key for key, queue in sorted(part.read_queues.items()) if queue and queue[0] <= now]
                if len(ready) > 1:
                    stats["r_backlog"] += self.in_window
                if ready:
                    key = ready[self.random.below(len(ready))]
                    part.read_queues[key].pop(0)
                    part.r_path.append((now + 1 + PORT_DELAY, key, False))
                    part.r_line = key
        if part.r_path and part.r_path[0][0] <= now:
            _, key, last = part.r_path[0]
            if lanes[key[0]].r_ready:
                beats[key[0]] = (key[1], last)
                part.r_path.pop(0)
                stats["r_beats"] += self.in_window
            else:
                stats["r_refused"] += self.in_window

        # AW
        for offset in range(len(lanes)):
            number = (part.aw_turn + offset) % len(lanes)
            if lanes[number].aw_valid:
                aw_ready[number] = True
                part.aw_turn = (number + 1) % len(lanes)
                part.w_order.append(number)
                self.totals["lines_written"] += 1
                part.aw_waiting.append(((number, lanes[number].aw_line), now + PORT_DELAY))
                break

        # W
        if part.w_order and lanes[part.w_order[0]].write_queue:
            number = part.w_order[0]
            w_ready[number] = True
            stats["w_beats"] += self.in_window
            if lanes[number].write_queue[0][1]:
                part.w_order.pop(0)
                part.w_waiting.append(now + PORT_DELAY)
        while part.aw_waiting and part.w_waiting:
            key, address_time = part.aw_waiting.pop(0)
            data_time = part.w_waiting.pop(0)
            due = max(address_time, data_time) + options.write_latency - 1
            part.write_queues.setdefault(key, []).append(due)

        # B
        ready = [key for key, queue in sorted(part.write_queues.items()) if queue and queue[0] <= now]
        if ready:
            key = ready[self.random.below(len(ready))]
            part.write_queues[key].pop(0)
            part.b_path.append((now + 1 + PORT_DELAY, key))
        while part.b_path and part.b_path[0][0] <= now:
            _, key = part.b_path.pop(0)
            responses[key[0]].append(key[1])
        return ar_ready, aw_ready, w_ready, beats, responses

    # BATCH SLOTS
    def marker_seen(self, batch):
        self.batch_markers[batch] += 1
        self.batch_check(batch)

    def batch_check(self, batch):
        if self.batch_markers.get(batch) == SLICES and self.batch_left.get(batch) == 0:
            del self.batch_markers[batch]
            self.schedule.add(self.now + GATHER_CYCLES, ("slot",))

    # SLICE CYCLE
    def slice_step(self, part):
        requests = [lane.pair_request() for lane in part.lanes]
        read_grant, grant, pending, hold_next = self.bucket(part, requests)
        take, write = self.table(part)

        push_next = None
        if part.drain_queue and part.drain_queue[0] not in pending:
            push_next = part.drain_queue.pop(0)

        if part.read_valid is not None:
            number, pair, last = part.read_valid
            if last:
                part.entries[number] = dict(state="free")

        if part.push is not None:
            entry = part.entries[part.push]
            part.queued.append(dict(entry=part.push, page=entry["page"], words=list(entry["words"]),
                                    batches=dict(entry["batches"])))
        self.dispatch(part)

        taking = [part.slot[number] is not None and lane.assign_ready
                  for number, lane in enumerate(part.lanes)]
        ar_ready, aw_ready, w_ready, beats, responses = self.memory(part)
        for number, lane in enumerate(part.lanes):
            granted = requests[number] if grant == number else None
            self.lane_step(part, lane, granted, beats[number], ar_ready[number], aw_ready[number],
                           w_ready[number], responses[number])
        for number, lane in enumerate(part.lanes):
            if taking[number]:
                self.assign(part, lane, part.slot[number])
                part.slot[number] = None

        # Ingress FIFO head
        if part.fifo and (part.head is None or take):
            part.head = part.fifo.pop(0)
            self.schedule.add(self.now + CREDIT_DELAY, ("credit", part.index))
        elif take:
            part.head = None

        # Registers
        part.write_valid = write
        part.write_hold = hold_next
        part.read_valid = None
        if grant is not None:
            context = part.lanes[grant].contexts[requests[grant]]
            pair = context.pairs_requested - 1
            part.read_valid = (context.entry, pair, pair == context.pairs_total - 1)
        part.push = push_next

    # RUN
    def run(self, limit=100000):
        start_flit = len(self.flits) // 4
        end_flit = len(self.flits) * 7 // 8
        while self.now < limit:
            for event in self.schedule.take(self.now):
                kind = event[0]
                if kind == "stage":
                    self.slices[event[1]].staging.append(event[2])
                elif kind == "fifo":
                    self.slices[event[1]].fifo.append(event[2])
                elif kind == "space":
                    self.space[event[1]] += event[2]
                elif kind == "credit":
                    self.slices[event[1]].credit += 1
                elif kind == "release":
                    part = self.slices[event[1]]
                    part.holds -= 1
                    part.held[event[3]] -= 1
                    if not part.held[event[3]]:
                        del part.held[event[3]]
                    for batch, count in event[2].items():
                        self.batch_left[batch] -= count
                        self.batch_check(batch)
                elif kind == "slot":
                    self.slots_free += 1
            if self.window is None and self.next_flit >= start_flit:
                self.window = [self.now, limit]
            if self.window is not None and self.window[1] == limit and self.next_flit >= end_flit:
                self.window[1] = self.now
            self.unpack()
            for part in self.slices:
                self.stage(part)
                self.slice_step(part)
            self.now += 1
            if self.next_flit == len(self.flits) and not self.batch_markers and not self.schedule.events \
                    and self.marker_pending is None:
                break
        cycles = self.window[1] - self.window[0]
        self.stats["cycles"] = cycles
        self.stats["updates_per_kcycle"] = self.stats["records"] * 1000 // cycles
        self.stats["end"] = self.now
        return self.stats
