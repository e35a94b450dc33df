import collections
import copy
import functools

# SIZES
KEY_BITS = 48
KEY_MASK = (1 << KEY_BITS) - 1
CONTEXTS = 512
CELLS = 4096
BUCKET_BITS = 9
QUEUE_DEPTH = 11  # insert queue and stash, STASH_DEPTH of the design

# SWEEP
# A marked context is aged at one sweep visit and freed at the next, at most
# 2 x 4 x (1,024 + 2 x STASH_DEPTH + 1) + 12 cycles after its mark, 8,388 at
# depth 11 and 8,724 at depth 32. An idle of SWEEP_PERIOD covers that bound
# with room for the mover's last access to the entry.
SWEEP_PERIOD = 10000

# WORST-CASE MOVER TIME
FRAME_CYCLES = 4
MOVE_LIMIT = 16
INSERT_CYCLES = 2 * FRAME_CYCLES
PATH_CYCLES = (MOVE_LIMIT + 1) * FRAME_CYCLES
PROBE_CYCLES = 2 * FRAME_CYCLES

# HASH
WAY_POLYNOMIALS = (0x04C11DB7, 0x1EDC6F41)

# REGISTER MAP
ID_VALUE = 0x46514D31
REVISION = 0x02  # STATUS[31:24]
REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_SEED0 = 0x010
REG_SEED1 = 0x014
REG_QUEUE_LIMIT = 0x020
REG_DESC_COUNT = 0x100
REG_HIT_COUNT = 0x104
REG_LEARN_COUNT = 0x108
REG_ENQ_COUNT = 0x10C
REG_DROP_COUNT = 0x110
REG_DEQ_COUNT = 0x114
REG_DEQ_EMPTY_COUNT = 0x118
REG_MOVE_COUNT = 0x11C
REG_STASH_PUT_COUNT = 0x120
REG_RETIRE_COUNT = 0x124
REG_ERROR_COUNT = 0x128
REG_PARITY_COUNT = 0x12C
REG_FRAMING_COUNT = 0x130
REG_LEARN_DROP_COUNT = 0x134
REG_SCRUB_COUNT = 0x138
REG_RECLAIM_COUNT = 0x13C
REG_FREE_CTX = 0x200
REG_FREE_CELLS = 0x204
REG_STASH_USED = 0x208
REG_IQ_USED = 0x20C
REG_OPEN_PACKETS = 0x210
REG_ROW_FAULTS = (0x220, 0x224, 0x228, 0x22C)
REG_BIST_STATUS = 0x300

COUNTERS = (
    REG_DESC_COUNT, REG_HIT_COUNT, REG_LEARN_COUNT, REG_ENQ_COUNT,
    REG_DROP_COUNT, REG_DEQ_COUNT, REG_DEQ_EMPTY_COUNT, REG_MOVE_COUNT,
    REG_STASH_PUT_COUNT, REG_RETIRE_COUNT, REG_ERROR_COUNT,
    REG_PARITY_COUNT, REG_FRAMING_COUNT, REG_LEARN_DROP_COUNT,
    REG_SCRUB_COUNT, REG_RECLAIM_COUNT,
)
GAUGES = (REG_FREE_CTX, REG_FREE_CELLS, REG_STASH_USED, REG_IQ_USED, REG_OPEN_PACKETS)
READ_ONLY = (REG_ID, REG_STATUS, REG_BIST_STATUS) + GAUGES
# The model has no soft errors, so the row-fault list stays free: its registers read 0 and ignore writes.
MAPPED = (REG_ID, REG_CONTROL, REG_STATUS, REG_SEED0, REG_SEED1, REG_QUEUE_LIMIT) + COUNTERS + GAUGES + REG_ROW_FAULTS + (REG_BIST_STATUS,)

RESET_VALUES = {
    REG_CONTROL: 0x1,
    REG_SEED0: 0xFFFFFFFF,
    REG_SEED1: 0x0000FFFF,
    REG_QUEUE_LIMIT: 1024,
}

# RESPONSE KINDS
KIND_BW = 1
KIND_DEQ = 2
KIND_REG = 3

MASK_ALL = 0xFFFFFFFF
MASK_BW_CELL = 0x1FFF
MASK_BW_DROP = 0x1000
MASK_DEQ_CELL = 0x7FFF
MASK_DEQ_EMPTY = 0x4000

# Placement-dependent counters: exact only while no learned key has shared a bucket with another.
PLACEMENT_COUNTERS = (REG_MOVE_COUNT, REG_STASH_PUT_COUNT)

Response = collections.namedtuple("Response", "kind address value mask")
Event = collections.namedtuple("Event", "op_index context nonempty")


class ModelError(Exception):
    pass


class DependsOnSweep(ModelError):
    pass


class DependsOnMover(ModelError):
    pass


def rotate_left(key, amount):
    amount %= KEY_BITS
    key &= KEY_MASK
    return ((key << amount) | (key >> (KEY_BITS - amount))) & KEY_MASK


def crc_msb_first(value, bits, polynomial, init):
    crc = init & 0xFFFFFFFF
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 31) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= polynomial
    return crc


def way_crc(key, seed, way):
    rotated = rotate_left(key, (seed & 0x3F) % KEY_BITS)
    return crc_msb_first(rotated, KEY_BITS, WAY_POLYNOMIALS[way], seed)


def way_bucket(key, seed, way):
    return way_crc(key, seed, way) & ((1 << BUCKET_BITS) - 1)


@functools.lru_cache(maxsize=None)
def bucket_pair(key, seeds):
    return (way_bucket(key, seeds[0], 0), way_bucket(key, seeds[1], 1))


def bw_cell(cell):
    return Response(KIND_BW, 0, cell, MASK_BW_CELL)


def bw_drop():
    return Response(KIND_BW, 0, 1 << 12, MASK_BW_DROP)


class RollerFqmModel:

    def __init__(self, queue_depth=QUEUE_DEPTH):
        self.queue_depth = queue_depth
        self.reset()

    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.counters = {address: 0 for address in COUNTERS}
        self.inexact = set()
        self.flow_context = {}
        self.context_key = [None] * CONTEXTS
        self.queues = [collections.deque() for _ in range(CONTEXTS)]
        self.open = [False] * CONTEXTS
        self.discard = [False] * CONTEXTS
        self.mark = [False] * CONTEXTS
        self.aged = [False] * CONTEXTS
        self.free_cells = list(range(CELLS - 1, -1, -1))
        self.events = []
        self.op_index = 0
        self.collided = False
        self.settled = True
        self.time = 0
        self.mover_free = 0
        self.mover_work = collections.deque()  # worst-case finish of each entry that may still be queued

    # STATE QUERIES

    @property
    def seeds(self):
        return (self.registers[REG_SEED0], self.registers[REG_SEED1])

    @property
    def lookup_enabled(self):
        return bool(self.registers[REG_CONTROL] & 1)

    def allocated(self):
        return [context for context in range(CONTEXTS) if self.context_key[context] is not None]

    def pending(self):
        return [context for context in self.allocated() if self.mark[context]]

    def lowest_free_context(self):
        for context in range(CONTEXTS):
            if self.context_key[context] is None:
                return context
        return None

    def free_context_count(self):
        return sum(1 for key in self.context_key if key is None)

    def reserved(self):
        return sum(self.open)

    def table_empty(self):
        return self.free_context_count() == CONTEXTS

    def queue_length(self, context):
        return len(self.queues[context])

    # PLACEMENT

    def components_small(self):
        """True when no three present keys are joined through shared buckets."""
        parent = {}

        def root(node):
            while parent.setdefault(node, node) != node:
                node = parent[node]
            return node

        pairs = [bucket_pair(key, self.seeds) for key in self.flow_context]
        for first, second in pairs:
            parent[root((0, first))] = root((1, second))
        sizes = collections.Counter(root((0, first)) for first, _ in pairs)
        return all(size <= 2 for size in sizes.values())

    def placement_quiet(self):
        """True when no move or stash entry can be in progress and the stash is empty."""
        return not self.collided or (self.settled and self.components_small())

    # INSERT QUEUE
    # The model has no mover. A connected group of g keys over r bucket rows
    # leaves between g - r and g - 2 of them out of the table once the mover is
    # idle, and these fill the stash before the insert queue. Until a
    # worst-case mover clock has passed a learn, that learn also counts against
    # the queue. A learn that these bounds leave open raises DependsOnMover, and
    # the gauges are exact only when the bounds meet. The order of the queue,
    # which flows are parked and the cycle of each probe are not modelled.

    def elapse(self, cycles):
        self.time += cycles
        while self.mover_work and self.mover_work[0] <= self.time:
            self.mover_work.popleft()

    def outside_bounds(self):
        parent = {}

        def root(node):
            while parent.setdefault(node, node) != node:
                node = parent[node]
            return node

        pairs = [bucket_pair(key, self.seeds) for key in self.flow_context]
        for first, second in pairs:
            way0 = root((0, first))
            way1 = root((1, second))
            if way0 != way1:
                parent[way0] = way1
        keys = collections.Counter(root((0, first)) for first, _ in pairs)
        rows = collections.Counter(root(node) for node in list(parent))
        least = sum(max(0, count - rows[group]) for group, count in keys.items())
        most = sum(max(0, count - 2) for count in keys.values())
        return least, most

    def mover_idle(self):
        return not self.mover_work

    def placement_known(self):
        least, most = self.outside_bounds()
        return self.mover_idle() and least == most

    def insert_queue_bounds(self):
        least, most = self.outside_bounds()
        high = max(0, most - self.queue_depth) + len(self.mover_work)
        low = max(0, least - self.queue_depth) if self.mover_idle() else 0
        return low, high

    def insert_queue_full(self):
        """True or False when the model can tell, None when the mover's timing decides."""
        low, high = self.insert_queue_bounds()
        if low >= self.queue_depth:
            return True
        if high < self.queue_depth:
            return False
        return None

    def desc_depends_on_mover(self, key, sop):
        key &= KEY_MASK
        if key in self.flow_context or not sop or self.lowest_free_context() is None:
            return False
        return self.insert_queue_full() is None

    def mover_settle_cycles(self):
        return max(1, self.mover_free - self.time)

    def _schedule_insert(self, shares_bucket):
        _, most = self.outside_bounds()
        rotating = max(0, most - self.queue_depth)
        cycles = (PATH_CYCLES if shares_bucket else INSERT_CYCLES) + PROBE_CYCLES * rotating
        self.mover_free = max(self.time, self.mover_free) + cycles
        self.mover_work.append(self.mover_free)

    # DEPENDENCY ON THE SWEEP

    def desc_depends_on_sweep(self, key, sop):
        pending = self.pending()
        if not pending:
            return False
        context = self.flow_context.get(key)
        if context is not None:
            return context in pending
        if not sop:
            return False
        lowest = self.lowest_free_context()
        return lowest is None or min(pending) < lowest

    def read_depends_on_sweep(self, address):
        address &= 0xFFC
        if not self.pending():
            return False
        return address in (REG_STATUS, REG_FREE_CTX, REG_RETIRE_COUNT)

    def write_depends_on_sweep(self, address):
        address &= 0xFFC
        if not self.pending():
            return False
        return address in (REG_SEED0, REG_SEED1, REG_RETIRE_COUNT)

    # CLASSIFIER

    def desc(self, key, sop, eop, race=False):
        if not self.lookup_enabled:
            raise ModelError("descriptor issued while LOOKUP_EN is 0")
        key &= KEY_MASK
        if self.desc_depends_on_sweep(key, sop):
            if not race:
                raise DependsOnSweep("descriptor result depends on the sweep")
            return self._desc_race(key, sop, eop)
        return self._desc(key, sop, eop)

    def _desc_race(self, key, sop, eop):
        # Both legal orders of the sweep and the lookup must give the same port
        # results, and the same flows once the sweep has run in both.
        swept = copy.deepcopy(self)
        swept.sweep()
        swept_response = swept._desc(key, sop, eop)
        held = copy.deepcopy(self)
        held_response = held._desc(key, sop, eop)
        if swept_response != held_response:
            raise ModelError("sweep race changes the bw result")
        if swept.events != held.events:
            raise ModelError("sweep race changes the events")
        settled = copy.deepcopy(held)
        settled.sweep()
        swept.sweep()
        if swept.flow_context != settled.flow_context or swept.queues != settled.queues:
            raise ModelError("sweep race changes the flow contexts")
        if swept.open != settled.open or swept.discard != settled.discard:
            raise ModelError("sweep race changes the packet state")
        self.__dict__.update(held.__dict__)
        self.inexact.update((REG_HIT_COUNT, REG_LEARN_COUNT, REG_RETIRE_COUNT))
        return held_response

    def _desc(self, key, sop, eop):
        self._count(REG_DESC_COUNT)
        context = self.flow_context.get(key)
        if context is not None:
            self._count(REG_HIT_COUNT)
        else:
            if not sop:
                return self._drop()
            context = self.lowest_free_context()
            full = self.insert_queue_full()
            if context is None:
                # Which of the two reasons counts is not specified when both hold.
                if full is not False:
                    self.inexact.add(REG_LEARN_DROP_COUNT)
                return self._drop()
            if full is None:
                raise DependsOnMover("learn depends on the insert queue")
            if full:
                self._count(REG_LEARN_DROP_COUNT)
                return self._drop()
            self._learn(key, context)

        response = self._packet(context, sop, eop)
        self._decide(context)
        return response

    def _learn(self, key, context):
        pair = bucket_pair(key, self.seeds)
        shares_bucket = False
        for other in self.flow_context:
            other_pair = bucket_pair(other, self.seeds)
            if other_pair[0] == pair[0] or other_pair[1] == pair[1]:
                self.collided = True
                self.settled = False
                self.inexact.update(PLACEMENT_COUNTERS)
                shares_bucket = True
                break
        self._schedule_insert(shares_bucket)
        self.flow_context[key] = context
        self.context_key[context] = key
        self._count(REG_LEARN_COUNT)

    def _packet(self, context, sop, eop):
        length = self.queue_length(context)
        free = len(self.free_cells)
        reserved = self.reserved()
        limit = self.registers[REG_QUEUE_LIMIT]

        if self.open[context] and sop:
            self._count(REG_FRAMING_COUNT)

        if not self.open[context]:
            if not sop:
                return self._drop()
            if eop:
                if free >= reserved + 1 and length + 1 <= limit:
                    return self._enqueue(context, True, False)
                return self._drop()
            if free >= reserved + 2 and length + 2 <= limit:
                self.open[context] = True
                self.discard[context] = False
                return self._enqueue(context, False, False)
            return self._drop()

        if eop:
            error = self.discard[context]
            self.open[context] = False
            self.discard[context] = False
            if error:
                self._count(REG_ERROR_COUNT)
            return self._enqueue(context, True, error)
        if self.discard[context]:
            return self._drop()
        if free >= reserved + 2 and length + 2 <= limit:
            return self._enqueue(context, False, False)
        self.discard[context] = True
        return self._drop()

    def _enqueue(self, context, eop, error):
        if not self.free_cells:
            raise ModelError("no free cell for a queued cell")
        cell = self.free_cells.pop()
        self.queues[context].append((cell, eop, error))
        self._count(REG_ENQ_COUNT)
        if self.queue_length(context) == 1:
            self.events.append(Event(self.op_index, context, 1))
        return bw_cell(cell)

    def _drop(self):
        self._count(REG_DROP_COUNT)
        return bw_drop()

    # SCHEDULER

    def deq(self, context):
        if not 0 <= context < CONTEXTS:
            raise ModelError("context out of range")
        queue = self.queues[context]
        if queue:
            cell, eop, error = queue.popleft()
            self.free_cells.append(cell)
            self._count(REG_DEQ_COUNT)
            if not queue:
                self.events.append(Event(self.op_index, context, 0))
            value = (1 << 14) | (int(eop) << 13) | (int(error) << 12) | cell
            response = Response(KIND_DEQ, 0, value, MASK_DEQ_CELL)
        else:
            self._count(REG_DEQ_EMPTY_COUNT)
            response = Response(KIND_DEQ, 0, 0, MASK_DEQ_EMPTY)
        self._decide(context)
        return response

    def _decide(self, context):
        self.mark[context] = self.queue_length(context) == 0 and not self.open[context]
        self.aged[context] = False

    # SWEEP AND TIME

    def sweep_visit(self):
        """One visit of every context: a marked and aged context is freed, a marked one is aged."""
        retired = False
        for context in self.pending():
            if not self.aged[context]:
                self.aged[context] = True
                continue
            key = self.context_key[context]
            del self.flow_context[key]
            self.context_key[context] = None
            self.mark[context] = False
            self.aged[context] = False
            self._count(REG_RETIRE_COUNT)
            retired = True
        return retired

    def sweep(self):
        """Two visits with no decision between them, which free every marked context."""
        self.sweep_visit()
        retired = self.sweep_visit()

        # A removal reloads the retry budget, so a round of stash retries may follow.
        if retired and self.collided:
            self.mover_free = max(self.time, self.mover_free) + self.queue_depth * PATH_CYCLES
            self.mover_work.append(self.mover_free)
        if self.table_empty():
            self.collided = False
            self.mover_work.clear()
            self.mover_free = self.time

    def idle(self, cycles, sweep_period=SWEEP_PERIOD):
        if cycles >= sweep_period:
            self.elapse(sweep_period)
            self.sweep()
            self.elapse(cycles - sweep_period)
        else:
            self.elapse(cycles)
        if cycles >= 2 * sweep_period or (cycles >= sweep_period and not self.collided):
            self.settled = True

    # REGISTERS

    def reg_write(self, address, data):
        address &= 0xFFC
        data &= MASK_ALL
        if self.write_depends_on_sweep(address):
            raise DependsOnSweep("register write depends on the sweep")
        if address == REG_CONTROL:
            self.registers[REG_CONTROL] = data & 1
        elif address in (REG_SEED0, REG_SEED1):
            if not self.lookup_enabled and self.table_empty():
                self.registers[address] = data
        elif address == REG_QUEUE_LIMIT:
            self.registers[REG_QUEUE_LIMIT] = data & 0x1FFF
        elif address in COUNTERS:
            self.counters[address] = 0
            self.inexact.discard(address)
            if address in PLACEMENT_COUNTERS and not self.placement_quiet():
                self.inexact.add(address)

    def reg_value(self, address):
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return REVISION << 24 | int(self.table_empty()) << 1
        if address in self.registers:
            return self.registers[address]
        if address in COUNTERS:
            return self.counters[address]
        if address == REG_FREE_CTX:
            return self.free_context_count()
        if address == REG_FREE_CELLS:
            return len(self.free_cells)
        if address in (REG_STASH_USED, REG_IQ_USED):
            least, _ = self.outside_bounds()
            if address == REG_STASH_USED:
                return min(least, self.queue_depth)
            return max(0, least - self.queue_depth)
        if address == REG_OPEN_PACKETS:
            return self.reserved()
        return 0

    def reg_exact(self, address):
        address &= 0xFFC
        if address in self.inexact:
            return False
        if address == REG_STASH_USED:
            return self.placement_quiet() or self.placement_known()
        if address == REG_IQ_USED:
            return self.table_empty() or self.placement_known()
        return True

    def reg_read(self, address):
        address &= 0xFFF
        if self.read_depends_on_sweep(address):
            raise DependsOnSweep("register read depends on the sweep")
        mask = MASK_ALL if self.reg_exact(address) else 0
        return Response(KIND_REG, address, self.reg_value(address) & mask, mask)

    def _count(self, address):
        self.counters[address] = (self.counters[address] + 1) & MASK_ALL
