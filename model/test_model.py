#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-check of the reference model
# ============================================================================
import argparse
import contextlib
import io
import random
import sys
import traceback

import dcw_model as model
import gen_vectors


class Checker:
    def __init__(self):
        self.count = 0
        self.failures = []

    def equal(self, name, got, wanted):
        self.count += 1
        if got != wanted:
            self.failures.append(name)
            print(f"FAIL {name}: got {got!r}, expected {wanted!r}")

    def raises(self, name, error, action):
        self.count += 1
        try:
            action()
        except error:
            return
        self.failures.append(name)
        print(f"FAIL {name}: no {error.__name__}")


def hex_value(value):
    return None if value is None else hex(value)


# ============================================================================
# Layout words, lane status and addresses
# ============================================================================
def test_layout(check):
    word = model.pack_layout(offset=0x40, stride=0x20, count=4, binding_type=1)
    check.equal("layout pack", hex(word), "0x1004002000000040")
    check.equal("layout unpack", model.unpack_layout(0xF123_4567_89AB_CDE0), model.Layout(0x89AB_CDE0, 0x4567, 0x123, 0xF))
    check.raises("layout count width", ValueError, lambda: model.pack_layout(0, 0, 0x1000, 1))


def test_lane(check):
    word = 0x1004_0020_0000_0040
    bound = model.PTR_BOUND

    # address sum
    check.equal("index 3", model.resolve_lane(bound, 0x100, word, 3), (0, 0x105))
    check.equal("index 0", model.resolve_lane(bound, 0x100, word, 0), (0, 0x102))
    check.equal("low bits unused", model.resolve_lane(bound, 0x100, 0x1004_003F_0000_005F, 3), (0, 0x105))
    check.equal("carry into bit 32", model.resolve_lane(bound, 0xFFFF_FFFF, 0x1004_0000_0000_0020, 0), (0, 0x1_0000_0000))

    # 46-bit wrap
    top = 0x3FFF_FFFF_FFFF
    check.equal("wrap by offset", model.resolve_lane(bound, top, 0x1001_0000_0000_0020, 0), (0, 0))
    check.equal("no wrap", model.resolve_lane(bound, top - 1, 0x1001_0000_0000_0020, 0), (0, top))
    check.equal("wrap by product", model.resolve_lane(bound, 0x3FFF_FFFF_F000, 0x1FFF_FFFF_0000_0000, 4094),
                (0, 0x7F_D002))
    check.equal("largest terms", model.resolve_lane(bound, top, 0x1FFF_FFFF_FFFF_FFE0, 4094), (0, 0x87F_E000))
    check.equal("largest terms from 0", model.resolve_lane(bound, 0, 0x1FFF_FFFF_FFFF_FFE0, 4094), (0, 0x87F_E001))

    # bounds
    check.equal("index count - 1", model.resolve_lane(bound, 0x100, word, 3)[0], model.STATUS_OK)
    check.equal("index count", model.resolve_lane(bound, 0x100, word, 4), (1, 0))
    check.equal("count 0", model.resolve_lane(bound, 0x100, 0x1000_0020_0000_0040, 0), (1, 0))
    check.equal("index 65535", model.resolve_lane(bound, 0x100, 0x1FFF_0020_0000_0040, 0xFFFF), (1, 0))

    # check order: pointer state, type, count
    check.equal("faulted, type 0, range", model.resolve_lane(model.PTR_FAULTED, 0x100, 0x0004_0020_0000_0040, 9), (3, 0))
    check.equal("empty", model.resolve_lane(model.PTR_EMPTY, 0, word, 0), (3, 0))
    check.equal("translating", model.resolve_lane(model.PTR_TRANSLATING, 0, word, 0), (3, 0))
    check.equal("type 0, range", model.resolve_lane(bound, 0x100, 0x0004_0020_0000_0040, 9), (2, 0))
    check.equal("type 0", model.resolve_lane(bound, 0x100, 0x0004_0020_0000_0040, 0), (2, 0))
    check.equal("type 7, index count", model.resolve_lane(bound, 0x100, 0x7004_0020_0000_0040, 4), (1, 0))
    check.raises("pbase width", ValueError, lambda: model.resolve_lane(bound, 1 << 46, word, 0))


def test_address_fields(check):
    fields = model.address_fields(0x105)
    check.equal("tag", fields.tag, 1)
    check.equal("set", fields.cache_set, 0)
    check.equal("bank", fields.bank, 2)
    check.equal("half", fields.half, 1)
    check.equal("lookup_addr", hex(model.lookup_address(0x105)), "0x41")
    check.equal("l2 line", hex(model.line_address(0x105)), "0x82")
    check.equal("miss_addr", hex(model.miss_address(0x12, 3)), "0x243")

    fields = model.address_fields(0x3FFF_FFFF_FFFF)
    check.equal("top tag", hex(fields.tag), "0x3fffffffff")
    check.equal("top set", fields.cache_set, 31)
    check.equal("top bank", fields.bank, 3)
    check.equal("owner", model.owner_of(1, 3), 11)


# ============================================================================
# Register map and set pointers
# ============================================================================
def test_register_map(check):
    check.equal("layout address", hex(model.layout_address(1, 5, 9, 1)), "0x5b3")
    check.equal("layout address low", hex(model.layout_address(1, 3, 9, 0)), "0x572")
    check.equal("ptr_lo address", hex(model.ptr_lo_address(11)), "0x26")
    check.equal("ptr_hi address", hex(model.ptr_hi_address(11)), "0x27")
    check.equal("decode layout", model.decode_register(0x5B3), model.Register("layout", 0, 1, 5, 9, 1))
    check.equal("decode ptr_hi", model.decode_register(0x2F), model.Register("ptr_hi", pointer=15))
    check.equal("decode gap", model.decode_register(0x030).kind, "none")
    check.equal("decode top", model.decode_register(0x600).kind, "none")
    check.equal("ptr_hi translating", hex(model.ptr_hi_read_value(1, 0, 0x91A_2D5E_6F7C)), "0x40012345")


def test_registers(check):
    block = model.Block()

    # layout word, low half staged
    check.equal("layout low ack", block.register_write(0x5B2, 0x0000_0040), True)
    check.equal("layout high ack", block.register_write(0x5B3, 0x1004_0020), True)
    check.equal("layout word", hex(block.walker.layout[1][89]), "0x1004002000000040")
    check.equal("layout read low", hex(block.register_read(0x5B2)), "0x40")
    check.equal("layout read high", hex(block.register_read(0x5B3)), "0x10040020")
    block.register_write(0x5B2, 0x1234)
    check.equal("staged low unseen", hex(block.register_read(0x5B2)), "0x40")

    # other addresses
    check.equal("ctrl read", block.register_read(0x000), 0)
    check.equal("gap write ack", block.register_write(0x600, 0xFFFF_FFFF), True)
    check.equal("gap read", block.register_read(0x600), 0)
    check.equal("gap below layout", block.register_read(0x3FF), 0)
    check.equal("ctrl 0 ack", block.register_write(0x000, 0), True)


def bind(block, pointer, vbase_low, vbase_high, paddr):
    block.register_write(model.ptr_lo_address(pointer), vbase_low)
    block.register_write(model.ptr_hi_address(pointer), vbase_high)
    return block.mmu_response(pointer, paddr)


def line_of(low, high):
    return high << 256 | low


def test_rebind(check):
    block = model.Block()
    block.register_write(0x572, 0x0000_0040)
    block.register_write(0x573, 0x1004_0020)

    # first bind
    block.register_write(0x26, 0xABCD_EF9F)
    check.equal("ptr_hi waits", block.register_write(0x27, 0x0001_2345), False)
    check.equal("mmu request", (block.mmu_request[0], hex(block.mmu_request[1])), (11, "0x91a2d5e6f7c"))
    check.equal("translating", block.walker.pointers[11].state, model.PTR_TRANSLATING)
    check.raises("one access", model.ModelError, lambda: block.register_read(0x26))
    block.request(1, 1, 3, 9, 0b0001, [3, 0, 0, 0])
    check.equal("not bound yet", block.take_returns(), [model.Return(0, 1, 3, 0, False)])
    check.equal("commit ack", block.mmu_response(11, 0x100), True)
    check.equal("ptr_lo read", hex(block.register_read(0x26)), "0xabcdef80")
    check.equal("ptr_hi read", hex(block.register_read(0x27)), "0x81012345")

    # miss, L2 request and fill
    results = block.request(2, 1, 3, 9, 0b0001, [3, 0, 0, 0])
    check.equal("first lookup", results, [model.LaneResult(0, 0, 0x105, 2, "allocate")])
    check.equal("l2 request", block.issue_l2(), [model.L2Request(8, 0x82)])
    check.equal("credits", block.credits, 7)
    block.l2_fill(8, line_of(0xD0, 0xD1))
    check.equal("answer", block.take_returns(), [model.Return(0, 2, 0, 0xD1, True)])
    block.request(3, 1, 3, 9, 0b0001, [3, 0, 0, 0])
    check.equal("hit", block.take_returns(), [model.Return(0, 3, 0, 0xD1, False)])

    # rebind keeps the old binding until the commit
    block.register_write(0x26, 0)
    block.register_write(0x27, 0)
    block.request(4, 1, 3, 9, 0b0001, [3, 0, 0, 0])
    check.equal("old binding", block.take_returns(), [model.Return(0, 4, 0, 0xD1, False)])
    block.mmu_response(11, 0x200)
    check.equal("new generation", hex(block.register_read(0x27)), "0x82000000")
    check.equal("new binding", block.request(5, 1, 3, 9, 0b0001, [3, 0, 0, 0]),
                [model.LaneResult(0, 0, 0x205, 2, "allocate")])

    # fault keeps base and generation
    block.register_write(0x27, 0)
    check.equal("fault ack", block.mmu_response(11, fault=True), True)
    check.equal("faulted read", hex(block.register_read(0x27)), "0xc2000000")
    check.equal("faulted base", hex(block.walker.pointers[11].pbase), "0x200")
    block.request(6, 1, 3, 9, 0b0001, [3, 0, 0, 0])
    check.equal("faulted request", block.take_returns(), [model.Return(0, 6, 3, 0, False)])
    check.raises("stray mmu response", model.ModelError, lambda: block.mmu_response(11, 0x300))


def test_generation_wrap(check):
    block = model.Block()
    block.register_write(model.layout_address(0, 0, 0, 0), 0)
    block.register_write(model.layout_address(0, 0, 0, 1), 0x1010_0020)
    for _ in range(15):
        bind(block, 0, 0, 0, 0x1000)
    check.equal("generation 15", block.walker.pointers[0].gen, 15)

    # fill one line at generation 15
    block.request(1, 0, 0, 0, 0b0001, [0, 0, 0, 0])
    block.l2_fill(block.issue_l2()[0].l2_id, line_of(0x15, 0))
    block.take_returns()
    block.request(2, 0, 0, 0, 0b0001, [0, 0, 0, 0])
    check.equal("hit at 15", block.take_returns(), [model.Return(0, 2, 0, 0x15, False)])

    # the wrap clears every bank before it commits
    check.equal("wrap ack", bind(block, 0, 0, 0, 0x1000), True)
    check.equal("generation 0", block.walker.pointers[0].gen, 0)
    check.equal("valid cleared", any(any(row) for bank in block.banks for row in bank.valid), False)
    check.equal("miss after wrap", block.request(3, 0, 0, 0, 0b0001, [0, 0, 0, 0])[0].outcome, "allocate")


def test_clear_drain(check):
    block = model.Block()
    block.register_write(model.layout_address(0, 0, 0, 0), 0)
    block.register_write(model.layout_address(0, 0, 0, 1), 0x1010_0800)
    bind(block, 0, 0, 0, 0x1000)

    # five lines in bank 0 with four entries
    results = block.request(1, 0, 0, 0, 0b1111, [0, 1, 2, 3])
    check.equal("outcomes", [result.outcome for result in results], ["allocate"] * 4)
    check.equal("fifth line", block.request(2, 0, 0, 0, 0b0001, [4, 0, 0, 0])[0].outcome, "replay")
    check.equal("held", block.request(3, 0, 0, 0, 0b0001, [0, 0, 0, 0])[0].outcome, "held")

    # the clear waits for the replay and the held lookup
    check.equal("clear waits", block.register_write(0x000, 1), False)
    check.equal("not ready", block.ready, False)
    check.raises("request during drain", model.ModelError, lambda: block.request(4, 0, 0, 0, 1, [0, 0, 0, 0]))
    requests = block.issue_l2()
    check.equal("l2 ids", [request.l2_id for request in requests], [0, 1, 2, 3])
    block.l2_fill(0, line_of(0xA0, 0xA1))
    check.equal("answer, then held hit", block.take_returns(),
                [model.Return(0, 1, 0, 0xA0, True), model.Return(0, 3, 0, 0xA0, False)])
    check.equal("clear done", block.access_pending, False)
    check.equal("entries marked", [entry.marked for entry in block.banks[0].entries], [True] * 4)

    # marked entries answer but do not install
    block.l2_fill(1, line_of(0xB0, 0xB1))
    check.equal("marked answer", block.take_returns(), [model.Return(1, 1, 0, 0xB0, True)])
    check.equal("no install", any(block.banks[0].valid[8]), False)


# ============================================================================
# Bank
# ============================================================================
def grant_and_fill(bank, line):
    number, _ = bank.grant_miss()
    return bank.fill(number, line)


def test_bank_merge(check):
    bank = model.Bank(0)
    check.equal("allocate", bank.lookup(0x12, 3, 0, 5, 1, 0, 7), ("allocate", None))
    check.equal("merge", bank.lookup(0x12, 3, 1, 5, 1, 1, 8), ("merge", None))
    check.equal("other generation", bank.lookup(0x12, 3, 0, 5, 2, 2, 9), ("allocate", None))
    check.equal("other owner", bank.lookup(0x12, 3, 0, 6, 1, 3, 10), ("allocate", None))
    check.equal("miss grant", bank.grant_miss(), (0, 0x243))
    answers = bank.fill(0, line_of(0xAAA, 0xBBB))
    check.equal("fill answers", answers, [model.Answer(0, 0, 7, 0xAAA, False), model.Answer(0, 1, 8, 0xBBB, False)])
    check.equal("hit", bank.lookup(0x12, 3, 1, 5, 1), ("hit", 0xBBB))
    check.equal("stale generation", bank.lookup(0x12, 3, 0, 5, 2), ("merge", None))
    check.raises("fill before grant", model.ModelError, lambda: bank.fill(1, 0))


def test_bank_wait_list(check):
    bank = model.Bank(1)
    outcomes = [bank.lookup(0x40, 9, lane & 1, 2, 3, lane, 20 + lane)[0] for lane in range(5)]
    check.equal("list of four", outcomes, ["allocate", "merge", "merge", "merge", "replay"])
    check.equal("not ready", bank.ready, False)
    answers = grant_and_fill(bank, line_of(0x70, 0x71))
    check.equal("answers", [(answer.request_id, answer.data, answer.replayed) for answer in answers],
                [(20, 0x70, False), (21, 0x71, False), (22, 0x70, False), (23, 0x71, False), (24, 0x70, True)])
    check.equal("ready again", bank.ready, True)


def test_bank_full(check):
    bank = model.Bank(0)
    check.equal("FB_ENTRIES default", len(bank.entries), 4)
    outcomes = [bank.lookup(tag, 0, 0, 1, 1, 0, tag)[0] for tag in (1, 2, 3, 4, 5)]
    check.equal("four entries", outcomes, ["allocate"] * 4 + ["replay"])
    check.equal("allocation order", [bank.grant_miss()[0] for _ in range(4)], [0, 1, 2, 3])
    answers = bank.fill(1, line_of(0x22, 0))
    check.equal("answer", answers, [model.Answer(0, 0, 2, 0x22, False)])
    check.equal("replay allocates", bank.grant_miss(), (1, 0xA0))

    three = model.Bank(0, 3)
    outcomes = [three.lookup(tag, 0, 0, 1, 1)[0] for tag in (1, 2, 3, 4)]
    check.equal("FB_ENTRIES 3", outcomes, ["allocate"] * 3 + ["replay"])

    small = model.Bank(0, 2)
    outcomes = [small.lookup(tag, 0, 0, 1, 1)[0] for tag in (1, 2, 3)]
    check.equal("FB_ENTRIES 2", outcomes, ["allocate", "allocate", "replay"])
    check.raises("FB_ENTRIES 5", ValueError, lambda: model.Bank(0, 5))

    overflow = model.Bank(0, 2)
    for tag in range(2 + model.REPLAY_DEPTH):
        overflow.lookup(tag, 0, 0, 1, 1)
    check.raises("replay overflow", model.ModelError, lambda: overflow.lookup(9, 0, 0, 1, 1))


def test_bank_flush(check):
    bank = model.Bank(2)
    bank.lookup(9, 1, 0, 4, 4, 0, 1)
    bank.grant_miss()
    bank.flush()
    check.equal("marked", bank.entries[0].marked, True)
    check.equal("no merge into marked", bank.lookup(9, 1, 0, 4, 4, 1, 2), ("allocate", None))
    check.equal("marked answers", bank.fill(0, line_of(0x90, 0x91)), [model.Answer(2, 0, 1, 0x90, False)])
    check.equal("not installed", bank.lookup(9, 1, 1, 4, 4, 2, 3), ("merge", None))
    grant_and_fill(bank, line_of(0x92, 0x93))
    check.equal("installed", bank.lookup(9, 1, 1, 4, 4), ("hit", 0x93))
    bank.flush()
    check.equal("valid cleared", bank.lookup(9, 1, 1, 4, 4), ("allocate", None))

    busy = model.Bank(0, 2)
    for tag in range(3):
        busy.lookup(tag, 0, 0, 1, 1)
    check.raises("flush with replay", model.ModelError, busy.flush)


def test_plru(check):
    check.equal("touch 0", model.plru_touch(0, 0), 0b011)
    check.equal("touch 1", model.plru_touch(0b011, 1), 0b001)
    check.equal("touch 2", model.plru_touch(0b001, 2), 0b100)
    check.equal("touch 3", model.plru_touch(0b100, 3), 0b000)
    check.equal("victims", [model.plru_victim(bits) for bits in (0, 2, 1, 5)], [0, 1, 2, 3])

    # invalid ways first, then the tree victim
    bank = model.Bank(3)
    for tag in (0x10, 0x11, 0x12, 0x13):
        bank.lookup(tag, 7, 0, 0, 0)
        grant_and_fill(bank, line_of(tag, 0))
    check.equal("ways in order", [word.tag for word in bank.tags[7]], [0x10, 0x11, 0x12, 0x13])
    check.equal("lru way 0", model.plru_victim(bank.plru[7]), 0)
    bank.lookup(0x10, 7, 0, 0, 0)
    check.equal("victim after hit", model.plru_victim(bank.plru[7]), 2)
    bank.lookup(0x14, 7, 0, 0, 0)
    grant_and_fill(bank, line_of(0x14, 0))
    check.equal("evicted way 2", [word.tag for word in bank.tags[7]], [0x10, 0x11, 0x14, 0x13])
    check.equal("evicted line misses", bank.lookup(0x12, 7, 0, 0, 0), ("allocate", None))
    check.equal("kept line hits", bank.lookup(0x13, 7, 0, 0, 0), ("hit", 0x13))
    check.equal("next victim", model.plru_victim(bank.plru[7]), 1)


# ============================================================================
# L2 credits
# ============================================================================
def test_l2_credits(check):
    block = model.Block()
    block.register_write(model.layout_address(0, 0, 0, 0), 0)
    block.register_write(model.layout_address(0, 0, 0, 1), 0x1010_0040)
    bind(block, 0, 0, 0, 0x1000)
    block.request(1, 0, 0, 0, 0b1111, [0, 1, 2, 3])
    block.request(2, 0, 0, 0, 0b1111, [4, 5, 6, 7])
    block.request(3, 0, 0, 0, 0b0001, [8, 0, 0, 0])

    requests = block.issue_l2()
    check.equal("round robin", [(request.l2_id, hex(request.line)) for request in requests],
                [(0, "0x800"), (4, "0x801"), (8, "0x802"), (12, "0x803"),
                 (1, "0x804"), (5, "0x805"), (9, "0x806"), (13, "0x807")])
    check.equal("no credit", block.issue_l2(), [])
    block.l2_credit()
    check.equal("after credit", block.issue_l2(), [model.L2Request(2, 0x808)])
    for _ in range(model.L2_CREDITS):
        block.l2_credit()
    check.raises("credit overflow", model.ModelError, block.l2_credit)


# ============================================================================
# Hit latency and stalls
# ============================================================================
def lane_cycles(timing):
    return [(lane.lane, lane.grant, lane.ret, lane.latency) for lane in timing.lanes]


def test_timing(check):
    # no stall
    timings = model.schedule([(0, [0, 1, 2, 3]), (1, [3, 2, 1, 0]), (2, [None, "error", 0, None])])
    check.equal("latency constants", (model.HIT_LATENCY, model.LATENCY_LIMIT), (11, 12))
    check.equal("hit latency", lane_cycles(timings[0]),
                [(0, 5, 11, 11), (1, 5, 11, 11), (2, 5, 11, 11), (3, 5, 11, 11)])
    check.equal("back to back", lane_cycles(timings[1])[0], (0, 6, 12, 11))
    check.equal("error lane", lane_cycles(timings[2]), [(1, 7, 13, 11), (2, 7, 13, 11)])

    # conflict held in the lane register
    timings = model.schedule([(0, [0, 0, 0, 0]), (1, [None, 1, 2, 3])])
    check.equal("own conflict", lane_cycles(timings[0]),
                [(0, 5, 11, 11), (1, 6, 12, 12), (2, 7, 13, 13), (3, 8, 14, 14)])
    check.equal("held behind", lane_cycles(timings[1]), [(1, 9, 15, 14), (2, 9, 15, 14), (3, 9, 15, 14)])
    check.equal("held stall", timings[1].lanes[0].stalls["earlier_request"], 3)
    check.equal("conflict stall", timings[0].lanes[3].stalls["own_conflict"], 3)

    # stages behind a held request stall together, empty ones too
    timings = model.schedule([(0, [0, 0, 0, None]), (4, [1, None, None, None])])
    check.equal("no skid, no stall", lane_cycles(timings[1]), [(0, 9, 15, 11)])
    timings = model.schedule([(0, [0, 0, 0, 0]), (1, [1, None, None, None]), (5, [2, None, None, None])])
    check.equal("gap keeps the stall", lane_cycles(timings[2]), [(0, 13, 19, 14)])
    check.equal("gap stall kind", timings[2].lanes[0].stalls["earlier_request"], 3)
    check.equal("seven accepted", len(model.schedule([(cycle, [0, 0, 0, 0]) for cycle in range(7)])), 7)
    check.raises("ready low", ValueError, lambda: model.schedule([(cycle, [0, 0, 0, 0]) for cycle in range(8)]))

    # fills take two input slots, two cycles after the bank pins
    check.equal("fill slots", model.fill_slots([4]), {6, 7})
    check.equal("fill slots back to back", model.fill_slots([4, 5]), {6, 7, 8, 9})
    check.equal("fill slots apart", model.fill_slots([4, 7]), {6, 7, 9, 10})
    timings = model.schedule([(0, [0, 1, "error", None])], {0: model.fill_slots([3])})
    check.equal("fill stall", lane_cycles(timings[0]), [(0, 7, 13, 13), (1, 5, 11, 11), (2, 5, 11, 11)])
    check.equal("fill stall kind", timings[0].lanes[0].stalls["bank_not_ready"], 2)

    # register access on the layout port
    timings = model.schedule([(0, [0, None, None, None]), (1, [1, None, None, None])], layout_access=[1])
    check.equal("layout port", lane_cycles(timings[0]), [(0, 6, 12, 12)])
    check.equal("layout port behind", lane_cycles(timings[1]), [(0, 7, 13, 12)])
    check.equal("layout port kinds",
                (timings[0].lanes[0].stalls["layout_port"], timings[1].lanes[0].stalls["earlier_request"]), (1, 1))

    # access deferred behind a stall
    slots = []
    timings = model.schedule([(0, [0, 0, 0, 0]), (1, [1, None, None, None]), (4, [2, None, None, None]),
                              (5, [3, None, None, None])], layout_access=[6], slots=slots)
    check.equal("layout access waits", slots, [9])
    check.equal("layout access behind a stall", [lane_cycles(timing)[0][1] for timing in timings[1:]], [9, 12, 14])
    check.equal("layout access charged", timings[3].lanes[0].stalls["layout_port"], 1)
    timings = model.schedule([(0, [0, None, None, None])], layout_access=[0, 3])
    check.equal("layout access on an empty S1", lane_cycles(timings[0]), [(0, 5, 11, 11)])

    # empty mask
    timings = model.schedule([(0, [None] * 4), (1, [2, None, None, None])])
    check.equal("mask 0", (timings[0].lanes, lane_cycles(timings[1])), ([], [(0, 6, 12, 11)]))
    check.raises("accept order", ValueError, lambda: model.schedule([(3, [0] * 4), (3, [0] * 4)]))

    # latency is the hit latency plus every stall
    timings = model.schedule([(0, [0, 0, 1, 1]), (1, [1, 1, 1, 2]), (5, [3, "error", 3, 0])],
                             {1: model.fill_slots([6]), 3: {12, 13}}, layout_access=[2])
    sums = [lane.latency == model.HIT_LATENCY + sum(lane.stalls.values())
            for timing in timings for lane in timing.lanes]
    check.equal("stall sum", all(sums), True)


# A request is offered in every cycle until seq_req_ready lets it in.
def random_requests(generator, count, blocked, accesses):
    requests = []
    cycle = 0
    while len(requests) < count:
        cycle += generator.choice((1, 1, 1, 2, 4))
        lanes = [generator.choice((None, "error", 0, 0, 0, 1, 2, 3)) for _ in range(model.LANES)]
        while True:
            try:
                model.schedule(requests + [(cycle, lanes)], blocked, accesses)
                break
            except ValueError:
                cycle += 1
        requests.append((cycle, lanes))
    return requests


def test_stall_bound(check):
    # exact where the interface gives exact values
    timings = model.schedule([(0, [0, 1, 2, 3]), (1, [0, 0, 0, 0]), (10, [2, 2, None, 3])])
    latest = model.latest_grants(timings)
    check.equal("no stall", [lane.latency for lane in timings[0].lanes], [11] * 4)
    check.equal("one bank", [lane.latency for lane in timings[1].lanes], [11, 12, 13, 14])
    check.equal("two on one bank", [lane.latency for lane in timings[2].lanes], [11, 12, 11])
    grants = [[lane.grant for lane in timing.lanes] for timing in timings]
    bounds = [[latest[number][lane] for lane in sorted(latest[number])] for number in range(3)]
    check.equal("bound exact", bounds, grants)

    # the stated latest cycle is an upper bound, and not always reached
    generator = random.Random(11)
    late = early = lanes = 0
    for _ in range(40):
        blocked = {}
        for bank in range(model.BANKS):
            arrivals = [generator.randrange(0, 400) for _ in range(generator.randrange(0, 12))]
            blocked[bank] = model.fill_slots(arrivals)
        accesses = [generator.randrange(0, 300) for _ in range(generator.randrange(0, 3))]
        requests = random_requests(generator, 60, blocked, accesses)
        slots = []
        timings = model.schedule(requests, blocked, accesses, slots)
        latest = model.latest_grants(timings, blocked, slots)
        for number, timing in enumerate(timings):
            for lane in timing.lanes:
                lanes += 1
                late += lane.grant > latest[number][lane.lane]
                early += lane.grant < latest[number][lane.lane]
    check.equal("never after the stated latest", late, 0)
    check.equal("sometimes before it", (lanes > 5000, early > 0), (True, True))


# ============================================================================
# Command line and vector coverage
# ============================================================================
def run_command(argv):
    output = io.StringIO()
    with contextlib.redirect_stdout(output), contextlib.redirect_stderr(output):
        code = model.main(argv)
    return code, output.getvalue()


def test_command_line(check):
    code, text = run_command(["fields", "0x105"])
    check.equal("fields", (code, "bank         2" in text, "lookup_addr  0x00000000041" in text), (0, True, True))
    code, text = run_command(["lane", "--pbase", "0x100", "--offset", "0x40", "--stride", "0x20",
                              "--count", "4", "--index", "4"])
    check.equal("lane range", (code, "status       1 (range)" in text), (0, True))
    code, text = run_command(["fields", "0x400000000000"])
    check.equal("fields width", code, 1)
    code, text = run_command(["schedule", "0:0000", "1:-123"])
    check.equal("schedule", text.splitlines()[-1].split()[:7], ["1", "3", "3", "1", "9", "15", "14"])


def test_vector_coverage(check):
    rows = gen_vectors.build_rows()
    check.equal("vector count", len(rows), gen_vectors.VECTOR_COUNT)
    check.equal("coverage", gen_vectors.check_coverage(rows), [])
    without_wrap = [row for row in rows
                    if row[1] + (row[2] & 0xFFFF_FFFF) // 32 + row[3] * ((row[2] >> 32 & 0xFFFF) // 32)
                    <= model.DADDR_MASK]
    check.equal("coverage finds a gap", gen_vectors.check_coverage(without_wrap), ["46-bit wrap"])


# ============================================================================
# Deliberately wrong models
# ============================================================================
def lane_status_count_first(state, word, index):
    layout = model.unpack_layout(word)
    if state != model.PTR_BOUND:
        return model.STATUS_NO_SET
    if index >= layout.count:
        return model.STATUS_RANGE
    if layout.binding_type == 0:
        return model.STATUS_UNBOUND
    return model.STATUS_OK


def tag_match_without_gen(word, tag, owner, gen):
    return (word.tag, word.owner) == (tag, owner)


def latest_without_stalls(timings, blocked=None, slots=()):
    return [{lane.lane: timing.accept + model.LANE_CYCLE for lane in timing.lanes} for timing in timings]


MUTANTS = {
    "no_wrap":          lambda: setattr(model, "DADDR_MASK", (1 << 64) - 1),
    "count_first":      lambda: setattr(model, "lane_status", lane_status_count_first),
    "hit_without_gen":  lambda: setattr(model.Bank, "tag_match", staticmethod(tag_match_without_gen)),
    "victim_way_0":     lambda: setattr(model, "plru_victim", lambda bits: 0),
    "one_fill_slot":    lambda: setattr(model, "FILL_SLOTS", 1),
    "fill_hold_one":    lambda: setattr(model, "FILL_HOLD_DELAY", 1),
    "three_entries":    lambda: setattr(model, "FB_ENTRIES", 3),
    "latest_no_stall":  lambda: setattr(model, "latest_grants", latest_without_stalls),
}

TESTS = [test_layout, test_lane, test_address_fields, test_register_map, test_registers, test_rebind,
         test_generation_wrap, test_clear_drain, test_bank_merge, test_bank_wait_list, test_bank_full,
         test_bank_flush, test_plru, test_l2_credits, test_timing, test_stall_bound, test_command_line,
         test_vector_coverage]


def main():
    parser = argparse.ArgumentParser(prog="test_model.py")
    parser.add_argument("--mutant", choices=sorted(MUTANTS),
                        help="break the model on purpose; the run must then fail")
    arguments = parser.parse_args()
    if arguments.mutant:
        MUTANTS[arguments.mutant]()

    check = Checker()
    for test in TESTS:
        try:
            test(check)
        except Exception:
            check.count += 1
            check.failures.append(test.__name__)
            print(f"FAIL {test.__name__} raised")
            traceback.print_exc(file=sys.stdout)

    label = f" (mutant {arguments.mutant})" if arguments.mutant else ""
    if check.failures:
        print(f"test_model.py{label}: {len(check.failures)} of {check.count} checks failed")
        return 1
    print(f"test_model.py{label}: {check.count} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
