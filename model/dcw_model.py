#!/usr/bin/env python3
# ============================================================================
# dcw_model.py : Tekoa-DCW transaction-level reference model
# ============================================================================
import argparse
import sys
from dataclasses import dataclass, field

# ============================================================================
# Sizes and codes
# ============================================================================
LANES           = 4
BANKS           = 4
SETS            = 32
WAYS            = 4
POINTERS        = 16
LAYOUT_WORDS    = 128
GENERATIONS     = 16
INDEX_W         = 16
ID_W            = 6
DADDR_W         = 46
TAG_W           = 38
DESC_W          = 256
LINE_BITS       = 512
FB_ENTRIES      = 4
FB_ENTRIES_MIN  = 2
FB_ENTRIES_MAX  = 4
WAIT_DEPTH      = 4
REPLAY_DEPTH    = 4
L2_CREDITS      = 8

DADDR_MASK      = (1 << DADDR_W) - 1
DESC_MASK       = (1 << DESC_W) - 1

STATUS_OK       = 0
STATUS_RANGE    = 1
STATUS_UNBOUND  = 2
STATUS_NO_SET   = 3
STATUS_NAMES    = ("ok", "range", "unbound", "no_set")

PTR_EMPTY       = 0
PTR_TRANSLATING = 1
PTR_BOUND       = 2
PTR_FAULTED     = 3
STATE_NAMES     = ("empty", "translating", "bound", "faulted")

REG_CTRL        = 0x000
REG_PTR_BASE    = 0x010
REG_LAYOUT      = 0x400
REG_LAYOUT_SIZE = 0x200

# cycles counted from the edge that accepts the request
LANE_CYCLE      = 5
RETURN_DELAY    = 6
HIT_LATENCY     = LANE_CYCLE + RETURN_DELAY
LATENCY_LIMIT   = 12
FILL_SLOTS      = 2
FILL_HOLD_DELAY = 2

STALL_KINDS     = ("layout_port", "earlier_request", "own_conflict", "bank_not_ready")


class ModelError(Exception):
    pass


def check_width(name, value, bits):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} 0x{value:x} does not fit in {bits} bits")


# ============================================================================
# Layout words
# ============================================================================
@dataclass(frozen=True)
class Layout:
    offset: int
    stride: int
    count: int
    binding_type: int


def pack_layout(offset, stride, count, binding_type):
    check_width("offset", offset, 32)
    check_width("stride", stride, 16)
    check_width("count", count, 12)
    check_width("type", binding_type, 4)
    return offset | stride << 32 | count << 48 | binding_type << 60


def unpack_layout(word):
    check_width("layout word", word, 64)
    return Layout(offset=word & 0xFFFF_FFFF,
                  stride=word >> 32 & 0xFFFF,
                  count=word >> 48 & 0xFFF,
                  binding_type=word >> 60)


# ============================================================================
# Lane status and descriptor address
# ============================================================================
def lane_status(state, word, index):
    layout = unpack_layout(word)
    if state != PTR_BOUND:
        return STATUS_NO_SET
    if layout.binding_type == 0:
        return STATUS_UNBOUND
    if index >= layout.count:
        return STATUS_RANGE
    return STATUS_OK


def descriptor_address(pbase, word, index):
    layout = unpack_layout(word)
    return (pbase + (layout.offset >> 5) + index * (layout.stride >> 5)) & DADDR_MASK


def resolve_lane(state, pbase, word, index):
    check_width("state", state, 2)
    check_width("pbase", pbase, DADDR_W)
    check_width("index", index, INDEX_W)
    status = lane_status(state, word, index)
    if status != STATUS_OK:
        return status, 0
    return status, descriptor_address(pbase, word, index)


# ============================================================================
# Address fields
# ============================================================================
@dataclass(frozen=True)
class AddressFields:
    tag: int
    cache_set: int
    bank: int
    half: int


def address_fields(daddr):
    check_width("daddr", daddr, DADDR_W)
    return AddressFields(tag=daddr >> 8,
                         cache_set=daddr >> 3 & 0x1F,
                         bank=daddr >> 1 & 0x3,
                         half=daddr & 0x1)


def lookup_address(daddr):
    fields = address_fields(daddr)
    return fields.tag << 6 | fields.cache_set << 1 | fields.half


def miss_address(tag, cache_set):
    return tag << 5 | cache_set


def line_address(daddr):
    return daddr >> 1


def owner_of(bind, desc_set):
    return bind << 3 | desc_set


# ============================================================================
# Register map
# ============================================================================
@dataclass(frozen=True)
class Register:
    kind: str
    pointer: int = 0
    bind: int = 0
    desc_set: int = 0
    binding: int = 0
    half: int = 0


def ptr_lo_address(pointer):
    return REG_PTR_BASE + 2 * pointer


def ptr_hi_address(pointer):
    return REG_PTR_BASE + 2 * pointer + 1


def layout_address(bind, desc_set, binding, half):
    return REG_LAYOUT | bind << 8 | desc_set << 5 | binding << 1 | half


def decode_register(address):
    check_width("register address", address, 12)
    if address == REG_CTRL:
        return Register("ctrl")
    if REG_PTR_BASE <= address < REG_PTR_BASE + 2 * POINTERS:
        pointer, high = divmod(address - REG_PTR_BASE, 2)
        return Register("ptr_hi" if high else "ptr_lo", pointer=pointer)
    if REG_LAYOUT <= address < REG_LAYOUT + REG_LAYOUT_SIZE:
        offset = address - REG_LAYOUT
        return Register("layout",
                        bind=offset >> 8,
                        desc_set=offset >> 5 & 0x7,
                        binding=offset >> 1 & 0xF,
                        half=offset & 0x1)
    return Register("none")


def ptr_hi_read_value(state, gen, vbase):
    return state << 30 | gen << 24 | vbase >> 27


# ============================================================================
# Walker: set pointers and layout SRAMs
# ============================================================================
@dataclass
class SetPointer:
    vbase: int = 0
    pbase: int = 0
    gen: int = 0
    state: int = PTR_EMPTY


class Walker:
    def __init__(self):
        self.layout = [[0] * LAYOUT_WORDS for _ in range(2)]
        self.reset()

    def reset(self):
        # Only flops are reset. The layout SRAMs keep whatever they hold.
        self.pointers = [SetPointer() for _ in range(POINTERS)]
        self.pointer_stage = 0
        self.layout_stage = 0

    def layout_word(self, bind, desc_set, binding):
        return self.layout[bind][desc_set << 4 | binding]

    def resolve(self, bind, desc_set, binding, index):
        pointer = self.pointers[owner_of(bind, desc_set)]
        word = self.layout_word(bind, desc_set, binding)
        status, daddr = resolve_lane(pointer.state, pointer.pbase, word, index)
        return status, daddr, pointer.gen

    def read(self, address):
        register = decode_register(address)
        if register.kind in ("ptr_lo", "ptr_hi"):
            pointer = self.pointers[register.pointer]
            if register.kind == "ptr_lo":
                return (pointer.vbase & 0x7FF_FFFF) << 5
            return ptr_hi_read_value(pointer.state, pointer.gen, pointer.vbase)
        if register.kind == "layout":
            word = self.layout_word(register.bind, register.desc_set, register.binding)
            return word >> 32 * register.half & 0xFFFF_FFFF
        return 0

    def write(self, address, data):
        check_width("register data", data, 32)
        register = decode_register(address)

        # pointer halves
        if register.kind == "ptr_lo":
            self.pointer_stage = data >> 5
        elif register.kind == "ptr_hi":
            pointer = self.pointers[register.pointer]
            pointer.vbase = (data & 0x1FFFF) << 27 | self.pointer_stage
            if pointer.state == PTR_EMPTY:
                pointer.state = PTR_TRANSLATING

        # layout halves
        elif register.kind == "layout" and register.half == 0:
            self.layout_stage = data
        elif register.kind == "layout":
            row = register.desc_set << 4 | register.binding
            self.layout[register.bind][row] = data << 32 | self.layout_stage
        return register

    def commit(self, pointer, paddr):
        check_width("paddr", paddr, DADDR_W)
        entry = self.pointers[pointer]
        entry.pbase = paddr
        entry.gen = (entry.gen + 1) % GENERATIONS
        entry.state = PTR_BOUND

    def fault(self, pointer):
        self.pointers[pointer].state = PTR_FAULTED


# ============================================================================
# Bank: tags, pseudo-LRU, fill buffer and replay queue
# ============================================================================
@dataclass
class TagWord:
    tag: int = 0
    owner: int = 0
    gen: int = 0


@dataclass
class Waiter:
    lane: int
    request_id: int
    half: int


@dataclass
class FillEntry:
    state: str = "free"
    tag: int = 0
    cache_set: int = 0
    owner: int = 0
    gen: int = 0
    marked: bool = False
    waiting: list = field(default_factory=list)


@dataclass
class ReplayedLookup:
    tag: int
    cache_set: int
    half: int
    owner: int
    gen: int
    lane: int
    request_id: int


@dataclass(frozen=True)
class Answer:
    bank: int
    lane: int
    request_id: int
    data: int
    replayed: bool


def line_half(line, half):
    return line >> DESC_W * half & DESC_MASK


# The tree uses bit 0 for the root (0 points the victim at ways 0 and 1),
# bit 1 inside ways 0 and 1, and bit 2 inside ways 2 and 3.
def plru_victim(bits):
    if bits & 1 == 0:
        return bits >> 1 & 1
    return 2 + (bits >> 2 & 1)


def plru_touch(bits, way):
    if way < 2:
        return (bits & 0b100) | (1 if way == 0 else 0) << 1 | 1
    return (bits & 0b010) | (1 if way == 2 else 0) << 2


class Bank:
    def __init__(self, number=0, fb_entries=None):
        fb_entries = FB_ENTRIES if fb_entries is None else fb_entries
        if not FB_ENTRIES_MIN <= fb_entries <= FB_ENTRIES_MAX:
            raise ValueError(f"FB_ENTRIES {fb_entries} is outside {FB_ENTRIES_MIN} to {FB_ENTRIES_MAX}")
        self.number = number
        self.fb_entries = fb_entries
        self.tags = [[TagWord() for _ in range(WAYS)] for _ in range(SETS)]
        self.data = [[[0, 0] for _ in range(WAYS)] for _ in range(SETS)]
        self.reset()

    def reset(self):
        # Tag and data SRAMs keep their contents. Valid bits clear instead.
        self.valid = [[False] * WAYS for _ in range(SETS)]
        self.plru = [0] * SETS
        self.entries = [FillEntry() for _ in range(self.fb_entries)]
        self.miss_queue = []
        self.replay_queue = []

    @property
    def ready(self):
        return not self.replay_queue

    @staticmethod
    def tag_match(word, tag, owner, gen):
        return word.tag == tag and word.owner == owner and word.gen == gen

    def hit_way(self, tag, cache_set, owner, gen):
        for way in range(WAYS):
            if self.valid[cache_set][way] and self.tag_match(self.tags[cache_set][way], tag, owner, gen):
                return way
        return None

    def matching_entry(self, tag, cache_set, owner, gen):
        for number, entry in enumerate(self.entries):
            if entry.state == "free" or entry.marked:
                continue
            if (entry.tag, entry.cache_set, entry.owner, entry.gen) == (tag, cache_set, owner, gen):
                return number
        return None

    def free_entry(self):
        for number, entry in enumerate(self.entries):
            if entry.state == "free":
                return number
        return None

    def lookup(self, tag, cache_set, half, owner, gen, lane=0, request_id=0):
        check_width("tag", tag, TAG_W)
        check_width("cache set", cache_set, 5)

        # hit
        way = self.hit_way(tag, cache_set, owner, gen)
        if way is not None:
            self.plru[cache_set] = plru_touch(self.plru[cache_set], way)
            return "hit", self.data[cache_set][way][half]

        # merge or allocate
        waiter = Waiter(lane, request_id, half)
        number = self.matching_entry(tag, cache_set, owner, gen)
        if number is not None and len(self.entries[number].waiting) < WAIT_DEPTH:
            self.entries[number].waiting.append(waiter)
            return "merge", None
        free = self.free_entry()
        if number is None and free is not None:
            self.entries[free] = FillEntry("miss", tag, cache_set, owner, gen, False, [waiter])
            self.miss_queue.append(free)
            return "allocate", None

        # replay
        if len(self.replay_queue) == REPLAY_DEPTH:
            raise ModelError(f"bank {self.number} replay queue overflow")
        self.replay_queue.append(ReplayedLookup(tag, cache_set, half, owner, gen, lane, request_id))
        return "replay", None

    def miss_pending(self):
        return bool(self.miss_queue)

    def grant_miss(self):
        number = self.miss_queue.pop(0)
        entry = self.entries[number]
        entry.state = "l2"
        return number, miss_address(entry.tag, entry.cache_set)

    def install(self, entry, line):
        cache_set = entry.cache_set
        invalid = [way for way in range(WAYS) if not self.valid[cache_set][way]]
        way = invalid[0] if invalid else plru_victim(self.plru[cache_set])
        self.tags[cache_set][way] = TagWord(entry.tag, entry.owner, entry.gen)
        self.data[cache_set][way] = [line_half(line, 0), line_half(line, 1)]
        self.valid[cache_set][way] = True
        self.plru[cache_set] = plru_touch(self.plru[cache_set], way)
        return way

    def fill(self, number, line):
        check_width("fill data", line, LINE_BITS)
        entry = self.entries[number]
        if entry.state != "l2":
            raise ModelError(f"bank {self.number} fill for entry {number} in state {entry.state}")

        # install unless marked by a clear
        if not entry.marked:
            self.install(entry, line)

        # answer waiting lookups
        answers = [Answer(self.number, waiter.lane, waiter.request_id, line_half(line, waiter.half), False)
                   for waiter in entry.waiting]
        self.entries[number] = FillEntry()
        return answers + self.retry_replays()

    def retry_replays(self):
        # A replayed lookup always returns through the answer register, even
        # when it hits on the second look.
        answers = []
        queue, self.replay_queue = self.replay_queue, []
        for lookup in queue:
            outcome, data = self.lookup(lookup.tag, lookup.cache_set, lookup.half,
                                        lookup.owner, lookup.gen, lookup.lane, lookup.request_id)
            if outcome == "hit":
                answers.append(Answer(self.number, lookup.lane, lookup.request_id, data, True))
        return answers

    def flush(self):
        if self.replay_queue:
            raise ModelError(f"bank {self.number} cleared while it holds replayed lookups")
        self.valid = [[False] * WAYS for _ in range(SETS)]
        for entry in self.entries:
            if entry.state != "free":
                entry.marked = True


# ============================================================================
# Block: walker, banks, L2 credits and register accesses
# ============================================================================
@dataclass(frozen=True)
class LaneResult:
    lane: int
    status: int
    daddr: int
    bank: object
    outcome: str


@dataclass(frozen=True)
class Return:
    lane: int
    request_id: int
    status: int
    data: int
    answer: bool


@dataclass(frozen=True)
class HeldLookup:
    lane: int
    request_id: int
    daddr: int
    owner: int
    gen: int


@dataclass(frozen=True)
class L2Request:
    l2_id: int
    line: int


class Block:
    def __init__(self, fb_entries=None):
        self.walker = Walker()
        self.banks = [Bank(number, fb_entries) for number in range(BANKS)]
        self.reset()

    def reset(self):
        self.walker.reset()
        for bank in self.banks:
            bank.reset()
        self.credits = L2_CREDITS
        self.next_bank = 0
        self.access = None
        self.mmu_request = None
        self.clear_pending = False
        self.commit_pending = None
        self.held = []
        self.returns = []

    @property
    def ready(self):
        return not self.clear_pending

    @property
    def access_pending(self):
        return self.access is not None

    def take_returns(self):
        returns, self.returns = self.returns, []
        return returns

    # ------------------------------------------------------------ requests
    def request(self, request_id, bind, desc_set, binding, mask, indices):
        if not self.ready:
            raise ModelError("request accepted while a clear drains")
        check_width("request id", request_id, ID_W)
        owner = owner_of(bind, desc_set)
        results = []
        for lane in range(LANES):
            if not mask >> lane & 1:
                continue
            status, daddr, gen = self.walker.resolve(bind, desc_set, binding, indices[lane])
            if status != STATUS_OK:
                self.returns.append(Return(lane, request_id, status, 0, False))
                results.append(LaneResult(lane, status, 0, None, "error"))
                continue
            lookup = HeldLookup(lane, request_id, daddr, owner, gen)
            bank = address_fields(daddr).bank
            if self.held or not self.banks[bank].ready:
                self.held.append(lookup)
                results.append(LaneResult(lane, status, daddr, bank, "held"))
            else:
                results.append(LaneResult(lane, status, daddr, bank, self.look_up(lookup)))
        return results

    def look_up(self, lookup):
        fields = address_fields(lookup.daddr)
        outcome, data = self.banks[fields.bank].lookup(fields.tag, fields.cache_set, fields.half,
                                                       lookup.owner, lookup.gen,
                                                       lookup.lane, lookup.request_id)
        if outcome == "hit":
            self.returns.append(Return(lookup.lane, lookup.request_id, STATUS_OK, data, False))
        return outcome

    # A lookup to a bank with replayed lookups waits in the lane register,
    # and every later lookup waits behind it.
    def release_held(self):
        while self.held and self.banks[address_fields(self.held[0].daddr).bank].ready:
            self.look_up(self.held.pop(0))

    # ------------------------------------------------------------ register port
    def begin_access(self):
        if self.access is not None:
            raise ModelError(f"register access while the {self.access} is in progress")

    def register_read(self, address):
        self.begin_access()
        return self.walker.read(address)

    def register_write(self, address, data):
        self.begin_access()
        register = self.walker.write(address, data)
        if register.kind == "ctrl" and data & 1:
            self.access = "clear"
            self.clear_pending = True
            self.try_clear()
        elif register.kind == "ptr_hi":
            self.access = "translation"
            self.mmu_request = (register.pointer, self.walker.pointers[register.pointer].vbase)
        return self.access is None

    def mmu_response(self, pointer, paddr=0, fault=False):
        if self.mmu_request is None or self.mmu_request[0] != pointer:
            raise ModelError(f"MMU response for pointer {pointer} that has no translation")
        self.mmu_request = None
        if fault:
            self.walker.fault(pointer)
            self.access = None
        elif self.walker.pointers[pointer].gen == GENERATIONS - 1:
            self.commit_pending = (pointer, paddr)
            self.clear_pending = True
            self.try_clear()
        else:
            self.walker.commit(pointer, paddr)
            self.access = None
        return self.access is None

    # The clear waits for held and replayed lookups, because the drain
    # waits until the lane register is empty and every bank is idle.
    def try_clear(self):
        if self.held or any(not bank.ready for bank in self.banks):
            return
        for bank in self.banks:
            bank.flush()
        self.clear_pending = False
        if self.commit_pending is not None:
            self.walker.commit(*self.commit_pending)
            self.commit_pending = None
        self.access = None

    # ------------------------------------------------------------ L2
    def issue_l2(self):
        requests = []
        while self.credits > 0:
            candidates = [(self.next_bank + step) % BANKS for step in range(BANKS)]
            pending = [number for number in candidates if self.banks[number].miss_pending()]
            if not pending:
                break
            number = pending[0]
            entry, address = self.banks[number].grant_miss()
            self.credits -= 1
            self.next_bank = (number + 1) % BANKS
            requests.append(L2Request(number << 2 | entry, address << 2 | number))
        return requests

    def l2_credit(self):
        if self.credits == L2_CREDITS:
            raise ModelError("L2 credit returned beyond L2_CREDITS")
        self.credits += 1

    def l2_fill(self, l2_id, line):
        for answer in self.banks[l2_id >> 2].fill(l2_id & 0x3, line):
            self.returns.append(Return(answer.lane, answer.request_id, STATUS_OK, answer.data, True))
        self.release_held()
        if self.clear_pending:
            self.try_clear()


# ============================================================================
# Hit latency and stall cycles
# ============================================================================
@dataclass
class LaneTiming:
    lane: int
    bank: object
    grant: int
    ret: int
    latency: int
    stalls: dict


@dataclass
class RequestTiming:
    accept: int
    layout_read: int
    enter: int
    release: int
    lanes: list


# The bank registers fill_valid before its port arbiter, so the first held
# slot comes two cycles after the fill reaches the bank pins. Fills win in
# arrival order and hold their slots back to back.
def fill_slots(arrivals):
    slots = set()
    last = None
    for cycle in sorted(arrivals):
        first = cycle + FILL_HOLD_DELAY if last is None else max(cycle + FILL_HOLD_DELAY, last + 1)
        slots.update(range(first, first + FILL_SLOTS))
        last = first + FILL_SLOTS - 1
    return slots


@dataclass
class Flight:
    accept: int
    lanes: list
    read: int = None
    enter: int = None
    layout_wait: int = 0
    pending: dict = field(default_factory=dict)
    grants: dict = field(default_factory=dict)
    done: bool = False


def lane_timings(flight, blocked):
    timings = []
    for lane in sorted(flight.grants):
        bank = flight.lanes[lane]
        grant = flight.grants[lane]
        not_ready = 0
        if bank != "error":
            not_ready = sum(1 for busy in range(flight.enter, grant) if busy in blocked.get(bank, ()))
        stalls = {"layout_port": flight.layout_wait,
                  "earlier_request": flight.enter - flight.accept - LANE_CYCLE - flight.layout_wait,
                  "own_conflict": grant - flight.enter - not_ready,
                  "bank_not_ready": not_ready}
        ret = grant + RETURN_DELAY
        timings.append(LaneTiming(lane, bank, grant, ret, ret - flight.accept, stalls))
    return timings


# S1 to S4 move together. While a request waits in the skid behind the lane
# register, every earlier stage stalls, empty ones included, so a gap
# between two requests does not absorb the hold. A register access waits for
# a cycle in which S2 needs no layout read, and S1 holds if it was to move.
def schedule(requests, blocked=None, layout_access=(), slots=None):
    blocked = blocked or {}
    accesses = sorted(layout_access)
    slots = [] if slots is None else slots
    flights = []
    for accept, lanes in requests:
        if len(lanes) != LANES:
            raise ValueError(f"request at cycle {accept} names {len(lanes)} lanes")
        if flights and accept <= flights[-1].accept:
            raise ValueError(f"request at cycle {accept} is not after cycle {flights[-1].accept}")
        flights.append(Flight(accept, list(lanes)))
    arrivals = {flight.accept: flight for flight in flights}

    request_skid = stage_request = stage_select = stage_check = stage_sum = lane_skid = lane = None
    cycle = flights[0].accept if flights else 0
    while accesses or not all(flight.done for flight in flights):

        # grants, errors at once, lowest lane first in each bank
        if lane is not None:
            if cycle == lane.enter:
                for number, bank in enumerate(lane.lanes):
                    if bank == "error":
                        lane.grants[number] = cycle
            for bank in range(BANKS):
                if cycle in blocked.get(bank, ()):
                    continue
                waiting = sorted(number for number, target in lane.pending.items() if target == bank)
                if waiting:
                    lane.grants[waiting[0]] = cycle
                    del lane.pending[waiting[0]]
        lanes_done = lane is None or not lane.pending
        if lane is not None and lanes_done:
            lane.done = True

        # stage enables and the layout SRAM port
        advance = lane_skid is None
        slot = bool(accesses) and accesses[0] <= cycle and (advance or stage_select is None)
        if slot:
            accesses.pop(0)
            slots.append(cycle)
        issue = advance and stage_request is not None and not slot
        if advance and stage_request is not None and not issue:
            stage_request.layout_wait += 1
        if issue:
            stage_request.read = cycle
        incoming = lane_skid is None and stage_sum is not None and any(bank is not None for bank in stage_sum.lanes)
        if advance and stage_sum is not None and not incoming:
            stage_sum.done = True

        # lane register and its skid
        next_lane = lane
        next_lane_skid = lane_skid
        if lanes_done:
            next_lane = lane_skid if lane_skid is not None else (stage_sum if incoming else None)
            next_lane_skid = None
        elif incoming:
            next_lane_skid = stage_sum
        if next_lane is not None and next_lane is not lane:
            next_lane.enter = cycle + 1
            next_lane.pending = {number: bank for number, bank in enumerate(next_lane.lanes)
                                 if bank not in (None, "error")}

        # S2 to S4
        if advance:
            stage_sum, stage_check, stage_select = stage_check, stage_select, (stage_request if issue else None)

        # S1 and the request skid
        arrival = arrivals.get(cycle)
        if arrival is not None and request_skid is not None:
            raise ValueError(f"request at cycle {cycle} accepted while seq_req_ready is 0")
        request_free = stage_request is None or issue
        if request_free:
            stage_request, request_skid = (request_skid if request_skid is not None else arrival), None
        elif arrival is not None:
            request_skid = arrival

        lane, lane_skid = next_lane, next_lane_skid
        cycle += 1

    timings = []
    for flight in flights:
        release = max(flight.grants.values(), default=None)
        timings.append(RequestTiming(flight.accept, flight.read, flight.enter, release,
                                     lane_timings(flight, blocked)))
    return timings


# Latest grant of each lane under the stall bound. A request enters the lane
# register after the last grant of the one ahead, and loses at most one cycle
# for each cycle from its acceptance on in which the lane register holds an
# earlier request past its first cycle or a register access takes the layout
# port. From the lane register on, the grant follows the bank's ready cycles.
def latest_grants(timings, blocked=None, slots=()):
    blocked = blocked or {}
    slots = set(slots)
    held = set()
    release = None
    latest = []
    for timing in timings:
        enter = timing.accept + LANE_CYCLE
        if release is not None:
            enter = max(enter, release + 1)
        while enter - timing.accept - LANE_CYCLE < sum(1 for cycle in range(timing.accept, enter)
                                                       if cycle in held or cycle in slots):
            enter += 1
        grants = {}
        for lane in timing.lanes:
            if lane.bank == "error":
                grants[lane.lane] = enter
                continue
            position = sum(1 for other in timing.lanes if other.bank == lane.bank and other.lane < lane.lane)
            cycle = enter
            while True:
                if cycle not in blocked.get(lane.bank, ()):
                    if position == 0:
                        break
                    position -= 1
                cycle += 1
            grants[lane.lane] = cycle
        latest.append(grants)
        if timing.enter is not None:
            held.update(range(timing.enter + 1, timing.release + 1))
            release = timing.release
    return latest


# ============================================================================
# Command line
# ============================================================================
def parse_int(text):
    return int(text, 0)


def parse_state(text):
    if text in STATE_NAMES:
        return STATE_NAMES.index(text)
    return parse_int(text)


def parse_request(text):
    accept, _, lanes = text.partition(":")
    if len(lanes) != LANES:
        raise argparse.ArgumentTypeError(f"{text}: give {LANES} lane letters (bank digit, e or -)")
    targets = []
    for letter in lanes:
        if letter == "-":
            targets.append(None)
        elif letter == "e":
            targets.append("error")
        elif letter in "0123":
            targets.append(int(letter))
        else:
            raise argparse.ArgumentTypeError(f"{text}: lane letter {letter}")
    return int(accept), targets


def parse_bank_cycle(text):
    bank, _, cycle = text.partition(":")
    return int(bank), int(cycle)


def print_fields(daddr):
    fields = address_fields(daddr)
    print(f"daddr        0x{daddr:012x}")
    print(f"byte address 0x{daddr << 5:013x}")
    print(f"tag          0x{fields.tag:010x}")
    print(f"set          {fields.cache_set}")
    print(f"bank         {fields.bank}")
    print(f"half         {fields.half}")
    print(f"lookup_addr  0x{lookup_address(daddr):011x}")
    print(f"l2_req_addr  0x{line_address(daddr):012x}")


def command_lane(arguments):
    word = arguments.word
    if word is None:
        word = pack_layout(arguments.offset, arguments.stride, arguments.count, arguments.type)
    status, daddr = resolve_lane(arguments.state, arguments.pbase, word, arguments.index)
    print(f"layout word  0x{word:016x}")
    print(f"status       {status} ({STATUS_NAMES[status]})")
    if status == STATUS_OK:
        print_fields(daddr)


def command_fields(arguments):
    print_fields(arguments.daddr)


def command_register(arguments):
    register = decode_register(arguments.address)
    if register.kind in ("ptr_lo", "ptr_hi"):
        print(f"{register.kind} pointer {register.pointer} (bind {register.pointer >> 3}, set {register.pointer & 7})")
    elif register.kind == "layout":
        print(f"layout bind {register.bind} set {register.desc_set} binding {register.binding} half {register.half}")
    else:
        print(register.kind)


def command_schedule(arguments):
    arrivals = {}
    for bank, cycle in arguments.fill:
        arrivals.setdefault(bank, []).append(cycle)
    blocked = {bank: fill_slots(cycles) for bank, cycles in arrivals.items()}
    slots = []
    timings = schedule(arguments.requests, blocked, arguments.layout_access, slots)
    latest = latest_grants(timings, blocked, slots)
    print(f"{'req':>3} {'lane':>4} {'bank':>5} {'accept':>6} {'grant':>5} {'return':>6} {'latency':>7} {'latest':>6}  "
          + " ".join(STALL_KINDS))
    for number, timing in enumerate(timings):
        for lane in timing.lanes:
            stalls = " ".join(f"{lane.stalls[kind]:>{len(kind)}}" for kind in STALL_KINDS)
            print(f"{number:>3} {lane.lane:>4} {str(lane.bank):>5} {timing.accept:>6} {lane.grant:>5} "
                  f"{lane.ret:>6} {lane.latency:>7} {latest[number][lane.lane] + RETURN_DELAY:>6}  {stalls}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="dcw_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    lane = commands.add_parser("lane", help="status and descriptor address of one lane")
    lane.add_argument("--state", type=parse_state, default=PTR_BOUND)
    lane.add_argument("--pbase", type=parse_int, default=0)
    lane.add_argument("--word", type=parse_int)
    lane.add_argument("--offset", type=parse_int, default=0)
    lane.add_argument("--stride", type=parse_int, default=0)
    lane.add_argument("--count", type=parse_int, default=0)
    lane.add_argument("--type", type=parse_int, default=1)
    lane.add_argument("--index", type=parse_int, default=0)
    lane.set_defaults(handler=command_lane)

    fields = commands.add_parser("fields", help="fields of a descriptor address (bits 50:5)")
    fields.add_argument("daddr", type=parse_int)
    fields.set_defaults(handler=command_fields)

    register = commands.add_parser("register", help="decode a register word address")
    register.add_argument("address", type=parse_int)
    register.set_defaults(handler=command_register)

    timing = commands.add_parser("schedule", help="grant and return cycles of requests",
                                 description="Each request is ACCEPT:LANES, one letter per lane: "
                                             "a bank digit, e for an error lane, - for an unused lane.")
    timing.add_argument("requests", type=parse_request, nargs="+")
    timing.add_argument("--fill", type=parse_bank_cycle, action="append", default=[],
                        metavar="BANK:CYCLE", help="fill_valid at the bank in CYCLE")
    timing.add_argument("--layout-access", type=int, action="append", default=[],
                        metavar="CYCLE", help="register access asks for the layout SRAM port from CYCLE")
    timing.set_defaults(handler=command_schedule)

    arguments = parser.parse_args(argv)
    try:
        arguments.handler(arguments)
    except (ValueError, ModelError) as error:
        print(f"dcw_model.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
