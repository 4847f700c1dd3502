"""Checks of the Bakewell-SLC reference model against hand-worked examples."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import slc_model as m  # noqa: E402


def line_addr(upper, vslice, set_index):
    # With zero hash masks: addr[32:11] = upper, addr[10:9] = vslice, addr[8:0] = set
    return (upper << 11) | (vslice << 9) | set_index


def read(addr, sectors=3, part=0, client=0, id=0):
    return m.make_request(addr, m.READ, sectors, part, client, id)


def write(addr, sectors=3, part=0, client=0, id=0):
    return m.make_request(addr, m.WRITE, sectors, part, client, id)


def read_no_alloc(addr, sectors=3, part=0):
    return m.make_request(addr, m.READ_NO_ALLOC, sectors, part)


def clean_invalidate(addr, part=0):
    return m.make_request(addr, m.CLEAN_INVALIDATE, 3, part)


def entry_of(block, pipe_index, set_index, way):
    return m.decode_entry(block.pipes[pipe_index].read_entry(set_index >> 1, way))


# Hash

def test_hash_default_masks():
    zero_set = [0] * 9
    zero_slice = [0, 0]
    addr = 0x1_2345_6789
    assert m.hash_set(addr, zero_set) == 0x189
    assert m.hash_vslice(addr, zero_slice) == 3
    assert m.tag_of(addr) == 0x91A2B3
    block = m.Block()
    assert block.route(read(addr)) == 7


def test_hash_set_masks():
    masks = [0] * 9
    masks[0] = 0x000001
    assert m.hash_set(0x200, masks) == 1
    assert m.hash_set(0x201, masks) == 0
    assert m.hash_set(0x400, masks) == 0

    masks = [0] * 9
    masks[8] = 0x800000
    assert m.hash_set(1 << 32, masks) == 256
    assert m.hash_set((1 << 32) | 0x100, masks) == 0

    masks = [0] * 9
    masks[3] = 0b111
    assert m.hash_set(0xA00, masks) == 0
    assert m.hash_set(0x800, masks) == 8
    assert m.hash_set(0x808, masks) == 0


def test_hash_slice_masks():
    masks = [1, 0]
    assert m.hash_vslice(0x800, masks) == 1
    assert m.hash_vslice(0xA00, masks) == 0
    assert m.hash_vslice(0x400, masks) == 2
    masks = [0, 1 << 21]
    assert m.hash_vslice(1 << 32, masks) == 2
    assert m.hash_vslice((1 << 32) | 0x400, masks) == 0


def test_rebuild_examples():
    masks = [0] * 9
    masks[0] = 1
    assert m.rebuild_addr(1, 0, masks) == 0x201
    masks = [0] * 9
    masks[3] = 0b111
    assert m.rebuild_addr(4, 8, masks) == 0x800
    assert m.rebuild_addr(5, 0, masks) == 0xA00


def test_rebuild_round_trip_random_masks():
    generator = random.Random(7)
    for _ in range(200):
        set_masks = [generator.getrandbits(24) for _ in range(9)]
        addr = generator.getrandbits(33)
        set_index = m.hash_set(addr, set_masks)
        assert m.rebuild_addr(m.tag_of(addr), set_index, set_masks) == addr


def test_vslice_from_tag_alone():
    generator = random.Random(8)
    for _ in range(200):
        slice_masks = [generator.getrandbits(22) for _ in range(2)]
        addr = generator.getrandbits(33)
        assert m.line_vslice(m.tag_of(addr), slice_masks) == m.hash_vslice(addr, slice_masks)


# Tag entry and layout

def test_entry_encoding():
    assert m.encode_entry(0x91A2B3, 3, 1, 2) == 0x6791A2B3
    assert m.encode_entry(0, 0, 0, 0) == 0
    assert m.encode_entry(1, 0, 0, 0) == 0x40000001
    fields = m.decode_entry(0x6791A2B3)
    assert fields == {"tag": 0x91A2B3, "valid": 3, "dirty": 1, "part": 2, "parity_error": 0}
    assert m.decode_entry(0x6791A2B3 ^ 0x10)["parity_error"] == 1
    assert m.decode_entry(0x6791A2B3 ^ 0x80000000)["parity_error"] == 1


def test_macro_layout_16():
    assert (m.tag_macro(0, 0), m.tag_offset(0)) == (0, 0)
    assert (m.tag_macro(5, 0), m.tag_offset(5)) == (1, 32)
    assert m.tag_macro(5, 3) == 0
    assert (m.tag_macro(15, 2), m.tag_offset(15)) == (1, 96)

    entries = [way + 1 for way in range(16)]
    words = m.pack_tag_words(3, entries)
    assert words[0] == 5 | 6 << 32 | 7 << 64 | 8 << 96
    assert words[1] == 9 | 10 << 32 | 11 << 64 | 12 << 96
    assert m.unpack_tag_words(3, words) == entries


def test_macro_layout_12_and_20():
    assert m.tag_macro(11, 1, 12) == 0
    assert m.tag_macro(4, 2, 12) == 0
    assert m.tag_macro(19, 1, 20) == 0
    assert m.tag_macro(0, 7, 20) == 2
    for ways in (12, 20):
        entries = [0x1000 + way for way in range(ways)]
        for local_set in (0, 1, 2, 255):
            assert m.unpack_tag_words(local_set, m.pack_tag_words(local_set, entries, ways), ways) == entries


def test_first_fills_spread_over_macros():
    block = m.Block()
    block.write(m.REG_WAY_MASK, 0x000F)
    macros = set()
    for local_set in range(4):
        pipe_index, result = block.lookup(read(line_addr(1, 0, 2 * local_set)))
        assert pipe_index == 0 and result["way"] == 0
        macros.add(m.tag_macro(result["way"], local_set))
    assert macros == {0, 1, 2, 3}


def test_plru_packing():
    word = m.plru_insert(0, 40, 0x7FFF)
    word = m.plru_insert(word, 41, 0x0001)
    assert m.plru_word_index(40) == m.plru_word_index(41) == 20
    assert word == 0x7FFF | 1 << 32
    assert m.plru_extract(word, 40) == 0x7FFF
    assert m.plru_extract(word, 41) == 0x0001
    word = m.plru_insert(word, 40, 0)
    assert word == 1 << 32
    assert m.plru_insert(0, 1, 0x7FFFF, 20) == 0x7FFFF << 32


# Tree PLRU

def test_plru_16_examples():
    assert m.plru_victim(0) == 0
    assert m.plru_promote(0, 0) == 0x8B
    assert m.plru_victim(0x8B) == 8
    assert m.plru_promote(0x8B, 8) == 0x8AE
    assert m.plru_victim(0x8AE) == 4
    assert m.plru_promote(0, 15) == 0
    assert m.plru_promote(0x7FFF, 15) == 0x3FBA
    assert m.plru_promote(0, 6) == 0x401
    assert m.plru_victim(0x12) == 6
    assert m.plru_promote(0x12, 6) == 0x401
    assert m.plru_victim(0x401) == 8


def test_plru_fill_order_16():
    bits = 0
    for way in range(16):
        bits = m.plru_promote(bits, way)
    assert bits == 0
    assert m.plru_victim(bits) == 0


def test_plru_12_and_20_heap_order():
    # Heap order puts ways 4..11 under the root's left child when WAYS is 12.
    assert m.plru_victim(0, None, 12) == 4
    assert m.plru_promote(0, 4, 12) == 0x8B
    assert m.plru_victim(0x8B, None, 12) == 0
    assert m.plru_victim(0, None, 20) == 12


def test_masked_victim_tree():
    assert m.plru_victim(0x8B, 0x000F) == 2
    assert m.plru_victim(0, 0xF000) == 12
    assert m.plru_victim(0x7FFF, 1 << 5) == 5
    assert m.plru_victim(0x7FFF, 0) is None


def test_masked_victim_invalid_first():
    usable = [True] * 16
    usable[3] = False
    usable[9] = False
    assert m.choose_victim(usable, 0, 0x0FF0) == 9
    assert m.choose_victim(usable, 0x7FFF, 0x00FF) == 3
    assert m.choose_victim(usable, 0x8B, 0xF000) == 12
    assert m.choose_victim(usable, 0x8B, 0) is None


def test_victim_under_way_mask_in_pipe():
    block = m.Block()
    block.write(m.REG_WAY_MASK + 1, 0x00F0)
    addresses = [line_addr(upper, 0, 6) for upper in range(1, 6)]
    ways = [block.lookup(read(addr, part=1))[1]["way"] for addr in addresses[:4]]
    assert ways == [4, 5, 6, 7]
    # Ways 4..7 promoted in order leave node 2 pointing at ways 0..3, so the walk turns to 4..7.
    fifth = block.lookup(read(addresses[4], part=1))[1]
    assert fifth["way"] == 4
    assert fifth["victim_valid"] == 1
    assert fifth["victim_addr"] == addresses[0]


# Commands

def test_read_miss_then_hit():
    block = m.Block()
    addr = line_addr(3, 0, 10)
    pipe_index, result = block.lookup(read(addr, client=2, id=77, part=1))
    assert pipe_index == 0
    m.check_result(result, {"kind": 0, "client": 2, "id": 77, "op": 0x3, "addr": addr, "set": 10,
                            "hit": 0, "fetch": 3, "way": 0, "fill": 1, "victim_valid": 0,
                            "victim_dirty": 0, "victim_addr": 0, "parity_error": 0})
    assert entry_of(block, 0, 10, 0) == {"tag": 12, "valid": 3, "dirty": 0, "part": 1, "parity_error": 0}
    _, result = block.lookup(read(addr))
    m.check_result(result, {"hit": 1, "fetch": 0, "way": 0, "fill": 0, "victim_valid": 0})


def test_partial_hit_fetch_mask():
    block = m.Block()
    addr = line_addr(3, 0, 10)
    _, result = block.lookup(write(addr, sectors=0b01))
    m.check_result(result, {"hit": 0, "fetch": 1, "fill": 1, "way": 0, "op": 0x5})
    assert entry_of(block, 0, 10, 0)["valid"] == 1 and entry_of(block, 0, 10, 0)["dirty"] == 1

    _, result = block.lookup(read(addr, sectors=0b11))
    m.check_result(result, {"hit": 0, "fetch": 2, "fill": 1, "way": 0, "victim_valid": 0})
    assert entry_of(block, 0, 10, 0)["valid"] == 3 and entry_of(block, 0, 10, 0)["dirty"] == 1

    _, result = block.lookup(write(addr, sectors=0b10))
    m.check_result(result, {"hit": 1, "fetch": 0, "fill": 0, "way": 0})
    assert entry_of(block, 0, 10, 0)["dirty"] == 3


def test_sector_mask_zero_means_both():
    block = m.Block()
    addr = line_addr(3, 0, 10)
    _, result = block.lookup(read(addr, sectors=0))
    m.check_result(result, {"op": 0x0, "fetch": 3, "fill": 1})
    assert entry_of(block, 0, 10, 0)["valid"] == 3


def test_write_hit_marks_dirty():
    block = m.Block()
    addr = line_addr(3, 0, 10)
    block.lookup(read(addr))
    _, result = block.lookup(write(addr, sectors=0b10))
    m.check_result(result, {"hit": 1, "fetch": 0, "fill": 0, "way": 0})
    assert entry_of(block, 0, 10, 0)["dirty"] == 2
    assert entry_of(block, 0, 10, 0)["valid"] == 3


def test_miss_with_eviction():
    block = m.Block()
    addresses = [line_addr(upper, 0, 12) for upper in range(1, 18)]
    for way, addr in enumerate(addresses[:16]):
        command = write if way == 0 else read
        _, result = block.lookup(command(addr))
        assert result["way"] == way and result["victim_valid"] == 0
    _, result = block.lookup(read(addresses[16]))
    m.check_result(result, {"hit": 0, "fetch": 3, "fill": 1, "way": 0, "victim_valid": 1,
                            "victim_dirty": 3, "victim_addr": addresses[0]})
    _, result = block.lookup(read(addresses[16]))
    assert result["hit"] == 1
    _, result = block.lookup(read(addresses[1]))
    assert result["hit"] == 1 and result["way"] == 1


def test_miss_with_way_mask_zero():
    block = m.Block()
    block.write(m.REG_WAY_MASK + 2, 0)
    addr = line_addr(3, 0, 10)
    _, result = block.lookup(read(addr, part=2))
    m.check_result(result, {"hit": 0, "fetch": 3, "fill": 0, "way": 0, "victim_valid": 0,
                            "victim_dirty": 0, "victim_addr": 0})
    assert entry_of(block, 0, 10, 0)["valid"] == 0
    assert block.pipes[0].plru(5) == 0
    # A line another partition allocated still hits for partition 2.
    block.lookup(read(addr, part=0))
    _, result = block.lookup(read(addr, part=2))
    assert result["hit"] == 1 and result["way"] == 0


def test_read_without_allocation():
    block = m.Block()
    addr = line_addr(3, 0, 10)
    _, result = block.lookup(read_no_alloc(addr))
    m.check_result(result, {"hit": 0, "fetch": 3, "fill": 0, "way": 0, "victim_valid": 0, "op": 0xB})
    assert entry_of(block, 0, 10, 0)["valid"] == 0

    block.lookup(write(addr, sectors=0b01))
    plru_before = block.pipes[0].plru(5)
    block.lookup(write(line_addr(4, 0, 10)))
    plru_mid = block.pipes[0].plru(5)
    assert plru_mid != plru_before
    _, result = block.lookup(read_no_alloc(addr))
    m.check_result(result, {"hit": 0, "fetch": 2, "fill": 0, "way": 0})
    assert entry_of(block, 0, 10, 0)["valid"] == 1
    assert block.pipes[0].plru(5) == plru_mid

    _, result = block.lookup(read_no_alloc(addr, sectors=0b01))
    m.check_result(result, {"hit": 1, "fetch": 0, "fill": 0, "way": 0})
    assert block.pipes[0].plru(5) == m.plru_promote(plru_mid, 0)


def test_clean_invalidate():
    block = m.Block()
    addr = line_addr(3, 0, 10)
    _, result = block.lookup(clean_invalidate(addr))
    m.check_result(result, {"hit": 0, "fetch": 0, "fill": 0, "victim_valid": 0, "way": 0})

    block.lookup(read(line_addr(4, 0, 10)))
    block.lookup(write(addr, sectors=0b10))
    plru = block.pipes[0].plru(5)
    _, result = block.lookup(clean_invalidate(addr))
    m.check_result(result, {"hit": 1, "fetch": 0, "fill": 0, "way": 1, "victim_valid": 1,
                            "victim_dirty": 2, "victim_addr": addr})
    assert block.pipes[0].read_entry(5, 1) == 0
    assert block.pipes[0].plru(5) == plru
    _, result = block.lookup(read(addr))
    m.check_result(result, {"hit": 0, "fill": 1, "way": 1, "victim_valid": 0})


# Same-set sequences

def test_dr1_same_set_dirty_line_kept():
    # Local sets 40 and 41 of pipe 0 are full sets 80 and 82; they share PLRU word 20.
    block = m.Block()
    pipe = block.pipes[0]
    residents = [line_addr(100 + way, 0, 80) for way in range(16)]
    for addr in residents:
        block.lookup(read(addr))
    pipe.set_plru(40, 0x12)

    first = line_addr(200, 0, 80)
    second = line_addr(201, 0, 82)
    third = line_addr(202, 0, 80)

    _, result = block.lookup(write(first))
    m.check_result(result, {"way": 6, "fill": 1, "victim_valid": 1, "victim_dirty": 0,
                            "victim_addr": residents[6]})
    _, result = block.lookup(read(second))
    m.check_result(result, {"set": 82, "way": 0, "fill": 1})
    assert pipe.plru_words[20] == 0x401 | 0x8B << 32

    _, result = block.lookup(read(third))
    m.check_result(result, {"way": 8, "fill": 1, "victim_valid": 1, "victim_addr": residents[8]})

    _, result = block.lookup(read(first))
    m.check_result(result, {"hit": 1, "way": 6})
    assert entry_of(block, 0, 80, 6)["dirty"] == 3


def test_shared_plru_word_updates_stay_apart():
    block = m.Block()
    pipe = block.pipes[1]
    for upper in range(1, 5):
        block.lookup(read(line_addr(upper, 0, 81)))
        block.lookup(read(line_addr(upper, 0, 83)))
    expected = 0
    for way in range(4):
        expected = m.plru_promote(expected, way)
    assert pipe.plru(40) == expected
    assert pipe.plru(41) == expected
    assert pipe.plru_words[20] == expected | expected << 32
    block.lookup(read(line_addr(2, 0, 83)))
    assert pipe.plru(40) == expected
    assert pipe.plru(41) == m.plru_promote(expected, 1)


def test_dirty_data_never_lost_random():
    # Every written line is either resident and dirty or has come back as a victim or writeback.
    generator = random.Random(11)
    block = m.Block()
    block.write(m.REG_WAY_MASK + 1, 0x0F0F)
    block.write(m.REG_WAY_MASK + 2, 0x0003)
    block.write(m.REG_WAY_MASK + 3, 0)
    addresses = [line_addr(generator.randrange(1, 40), generator.randrange(4), generator.choice((6, 7, 14)))
                 for _ in range(60)]
    dirty = {}
    for _ in range(3000):
        addr = generator.choice(addresses)
        command = generator.randrange(4)
        sectors = generator.randrange(4)
        request = m.make_request(addr, command, sectors, generator.randrange(4))
        _, result = block.lookup(request)
        if result["victim_valid"] and result["victim_dirty"]:
            assert dirty.pop(result["victim_addr"]) == result["victim_dirty"]
        if command == m.WRITE and (result["fill"] or result["hit"]):
            dirty[addr] = dirty.get(addr, 0) | (sectors or 3)
    for addr, sectors in dirty.items():
        pipe_index = block.route(read(addr))
        local_set = m.hash_set(addr, block.config.set_masks) >> 1
        found = [m.decode_entry(entry) for entry in block.pipes[pipe_index].entries(local_set)]
        assert any(line["valid"] and line["tag"] == m.tag_of(addr) and line["dirty"] == sectors
                   for line in found)


# Parity

def test_parity_error_on_clean_line_is_invalid():
    block = m.Block()
    addr = line_addr(3, 0, 10)
    block.lookup(read(addr))
    block.pipes[0].corrupt(5, 0, 31)
    _, result = block.lookup(read(addr))
    m.check_result(result, {"hit": 0, "fill": 1, "way": 0, "victim_valid": 0, "parity_error": 1})
    assert block.read(m.REG_PARITY_COUNT) == 1
    _, result = block.lookup(read(addr))
    m.check_result(result, {"hit": 1, "parity_error": 0})


def test_parity_error_on_dirty_line_is_kept():
    block = m.Block()
    addr = line_addr(3, 0, 10)
    block.lookup(write(addr))
    block.pipes[0].corrupt(5, 0, 30)
    _, result = block.lookup(read(addr))
    m.check_result(result, {"hit": 1, "way": 0, "parity_error": 1})
    assert block.read(m.REG_PARITY_COUNT) == 1


def test_hit_that_changes_nothing_keeps_the_fault():
    block = m.Block()
    addr = line_addr(3, 0, 10)
    block.lookup(write(addr, sectors=1))
    block.pipes[0].corrupt(5, 0, 31)
    for count in (1, 2):
        _, result = block.lookup(write(addr, sectors=1))
        m.check_result(result, {"hit": 1, "way": 0, "parity_error": 1})
        assert block.read(m.REG_PARITY_COUNT) == count
    _, result = block.lookup(read(addr))
    m.check_result(result, {"hit": 0, "fetch": 2, "fill": 1, "parity_error": 1})
    _, result = block.lookup(read(addr))
    m.check_result(result, {"hit": 1, "parity_error": 0})


# Walker

def test_walk_pointer_routing():
    block = m.Block()
    assert block.start_command(m.CMD_MOVE | 0 << 2 | 1 << 4)
    assert block.busy
    with pytest.raises(m.RequestWaits):
        block.lookup(read(line_addr(1, 0, 0)))
    assert block.route(read(line_addr(1, 0, 5))) == 1
    assert block.route(read(line_addr(1, 1, 0))) == 2
    block.step()
    assert block.route(read(line_addr(1, 0, 0))) == 2
    assert block.route(read(line_addr(1, 0, 1))) is None
    assert (block.read(m.REG_STATUS) >> 12) & 0x1FF == 1
    block.finish()
    assert not block.busy
    assert block.route(read(line_addr(1, 0, 300))) == 2
    assert block.read(m.REG_REMAP) == 0b11100101
    assert (block.read(m.REG_STATUS) >> 12) & 0x1FF == 0


def test_move_flushes_only_moving_vslice():
    block = m.Block()
    block.move(1, 0)
    kept = line_addr(5, 0, 20)
    moving_dirty = line_addr(6, 1, 20)
    moving_clean = line_addr(7, 1, 21)
    for request in (write(kept), write(moving_dirty, sectors=1), read(moving_clean)):
        assert block.lookup(request)[0] in (0, 1)
    accepted, writebacks = block.move(1, 2)
    assert accepted
    assert len(writebacks) == 1
    pipe_index, result = writebacks[0]
    assert pipe_index == 0
    m.check_result(result, {"kind": 1, "client": 0, "id": 0, "op": 0, "addr": moving_dirty, "set": 20,
                            "hit": 0, "fetch": 0, "way": 1, "fill": 0, "victim_valid": 1,
                            "victim_dirty": 1, "victim_addr": moving_dirty, "parity_error": 0})
    assert block.lookup(read(kept))[1]["hit"] == 1
    pipe_index, result = block.lookup(read(moving_clean))
    assert pipe_index == 5 and result["hit"] == 0
    assert block.pipes[0].read_entry(10, 1) == 0
    assert block.pipes[1].read_entry(10, 0) == 0


def test_dr5_walk_out_and_back_no_stale_hit():
    block = m.Block()
    line = line_addr(5, 2, 10)
    pipe_index, result = block.lookup(read(line))
    assert pipe_index == 4 and result["fill"] == 1

    accepted, writebacks = block.power_down(2)
    assert accepted and writebacks == []
    assert block.remap == [0, 1, 3, 3]
    assert block.clock_on == [True, True, False, True]
    assert block.pipes[4].read_entry(5, 0) == 0

    pipe_index, result = block.lookup(write(line))
    assert pipe_index == 6
    m.check_result(result, {"hit": 0, "fill": 1, "way": 0})

    accepted, writebacks = block.power_up(2)
    assert accepted
    assert block.remap == [0, 1, 2, 3]
    assert block.clock_on == [True] * 4
    assert [pipe for pipe, _ in writebacks] == [6]
    m.check_result(writebacks[0][1], {"kind": 1, "addr": line, "set": 10, "way": 0, "victim_dirty": 3})

    pipe_index, result = block.lookup(read(line))
    assert pipe_index == 4
    m.check_result(result, {"hit": 0, "fill": 1, "fetch": 3})


def test_dr6_power_down_slice_with_two_vslices():
    block = m.Block()
    line_one = line_addr(9, 1, 33)
    line_two = line_addr(9, 2, 32)
    assert block.lookup(write(line_one))[0] == 3
    assert block.lookup(write(line_two))[0] == 4

    accepted, writebacks = block.power_down(1)
    assert accepted
    assert [(pipe, result["addr"]) for pipe, result in writebacks] == [(3, line_one)]
    assert block.remap == [0, 2, 2, 3]
    assert block.lookup(write(line_one))[0] == 5

    accepted, writebacks = block.power_down(2)
    assert accepted
    assert [(pipe, result["addr"]) for pipe, result in writebacks] == [(5, line_one), (4, line_two)]
    assert block.remap == [0, 3, 3, 3]
    assert block.clock_on == [True, False, False, True]
    assert (block.read(m.REG_STATUS) >> 8) & 0xF == 0b1001
    assert block.lookup(read(line_one))[0] == 7
    assert block.lookup(read(line_two))[1]["hit"] == 0

    accepted, _ = block.power_up(2)
    assert accepted
    assert block.remap == [0, 3, 2, 3]
    assert block.clock_on == [True, False, True, True]


def test_power_up_opens_gate_before_walk():
    block = m.Block()
    block.power_down(3)
    assert block.remap == [0, 1, 2, 0]
    block.write(m.REG_WALK_CMD, m.CMD_POWER_UP | 3 << 2, run_walk=False)
    assert block.clock_on[3] and block.busy
    block.step()
    assert block.route(read(line_addr(1, 3, 0))) == 6
    block.finish()
    assert block.remap == [0, 1, 2, 3]
    assert block.clock_on == [True] * 4


def test_power_down_order_and_gate():
    block = m.Block()
    block.power_down(0)
    assert block.remap == [1, 1, 2, 3]
    block.power_down(1)
    assert block.remap == [2, 2, 2, 3]
    assert block.clock_on == [False, False, True, True]


# Rejections

def status_fields(block):
    status = block.read(m.REG_STATUS)
    return {"busy": (status >> 2) & 1, "rejected": (status >> 3) & 1, "code": (status >> 4) & 3,
            "count": (status >> 24) & 0xF}


def test_rejections():
    block = m.Block()
    block.power_down(1)
    snapshot = (list(block.remap), list(block.clock_on))
    assert status_fields(block) == {"busy": 0, "rejected": 0, "code": 0, "count": 1}

    assert block.move(0, 1) == (False, [])
    assert status_fields(block) == {"busy": 0, "rejected": 1, "code": 1, "count": 2}
    assert block.move(0, 0) == (False, [])
    assert status_fields(block)["code"] == 1
    assert block.power_down(1) == (False, [])
    assert status_fields(block)["code"] == 2
    assert block.power_up(0) == (False, [])
    assert status_fields(block)["code"] == 2
    assert (list(block.remap), list(block.clock_on)) == snapshot

    assert block.move(0, 2)[0]
    assert status_fields(block) == {"busy": 0, "rejected": 0, "code": 0, "count": 6}


def test_reject_while_busy():
    block = m.Block()
    block.write(m.REG_WALK_CMD, m.CMD_MOVE | 0 << 2 | 1 << 4, run_walk=False)
    block.step()
    block.write(m.REG_WALK_CMD, m.CMD_POWER_DOWN | 2 << 2)
    fields = status_fields(block)
    assert fields == {"busy": 1, "rejected": 1, "code": 0, "count": 2}
    assert block.read(m.REG_WALK_CMD) == m.CMD_POWER_DOWN | 2 << 2
    assert block.walk == (0, 0, 1) and block.pointer == 1
    block.finish()
    assert block.remap == [1, 1, 2, 3]
    assert block.clock_on == [True] * 4


def test_reject_last_running_slice():
    block = m.Block()
    for slice_index in range(3):
        assert block.power_down(slice_index)[0]
    assert block.remap == [3, 3, 3, 3]
    assert block.power_down(3) == (False, [])
    assert status_fields(block)["code"] == 2
    assert block.clock_on == [False, False, False, True]


# Registers

def test_masks_lock_when_enabled():
    block = m.Block()
    block.write(m.REG_SET_MASK + 3, 0x123)
    block.write(m.REG_SLICE_MASK + 1, 0xFFFFFFFF)
    assert block.read(m.REG_SET_MASK + 3) == 0x123
    assert block.read(m.REG_SLICE_MASK + 1) == 0x3FFFFF
    block.write(m.REG_CTRL, 1)
    block.write(m.REG_SET_MASK + 3, 0x456)
    block.write(m.REG_SLICE_MASK + 1, 0)
    assert block.read(m.REG_SET_MASK + 3) == 0x123
    assert block.read(m.REG_SLICE_MASK + 1) == 0x3FFFFF
    block.write(m.REG_CTRL, 0)
    assert block.read(m.REG_CTRL) == 1
    block.write(m.REG_WAY_MASK + 3, 0xFFFF00F0)
    assert block.read(m.REG_WAY_MASK + 3) == 0x00F0
    block.core_reset()
    assert block.read(m.REG_CTRL) == 0
    assert block.read(m.REG_SET_MASK + 3) == 0
    assert block.read(m.REG_WAY_MASK + 3) == 0xFFFF


def test_read_only_and_unused_registers():
    block = m.Block()
    block.write(m.REG_REMAP, 0)
    assert block.read(m.REG_REMAP) == 0b11100100
    before = block.read(m.REG_STATUS)
    block.write(m.REG_STATUS, 0xFFFFFFFF)
    block.write(m.REG_PARITY_COUNT, 0x55)
    assert block.read(m.REG_STATUS) == before
    assert before == 0x0F01
    assert block.read(m.REG_PARITY_COUNT) == 0
    for index in (0x05, 0x07, 0x13, 0x18, 0xFF):
        block.write(index, 0xFFFFFFFF)
        assert block.read(index) == 0
    block.write(m.REG_CTRL, 0xF01)
    assert block.read(m.REG_CTRL) == 1
    assert block.read(m.REG_STATUS) == 0x0F03


def test_masks_steer_requests():
    block = m.Block()
    block.write(m.REG_SET_MASK + 0, 1)
    block.write(m.REG_SLICE_MASK + 0, 1)
    block.write(m.REG_CTRL, 1)
    addr = 0x201
    assert block.route(read(addr)) == 2
    _, result = block.lookup(read(addr))
    assert result["set"] == 0
    _, result = block.lookup(read(0x801))
    assert result["set"] == 1
    block.lookup(write(addr))
    _, result = block.lookup(clean_invalidate(addr))
    m.check_result(result, {"hit": 1, "victim_valid": 1, "victim_dirty": 3, "victim_addr": addr})


# Other sizes

@pytest.mark.parametrize("ways", [12, 16, 20])
def test_fill_and_evict_each_size(ways):
    block = m.Block(ways)
    addresses = [line_addr(upper, 0, 50) for upper in range(1, ways + 2)]
    for way, addr in enumerate(addresses[:ways]):
        _, result = block.lookup(write(addr))
        assert result["way"] == way
    expected = m.plru_victim(block.pipes[0].plru(25), None, ways)
    _, result = block.lookup(read(addresses[ways]))
    m.check_result(result, {"way": expected, "victim_valid": 1, "victim_dirty": 3,
                            "victim_addr": addresses[expected]})
    assert m.way_bits(ways) == (4 if ways <= 16 else 5)
    for way, addr in enumerate(addresses[:ways]):
        if way != expected:
            assert block.lookup(read(addr))[1]["hit"] == 1


def test_package_ways_matches_rtl():
    assert m.package_ways() in m.ACCEPTED_WAYS


def test_bad_ways_rejected():
    with pytest.raises(ValueError):
        m.Block(14)


# Self-check of the checker

def test_wrong_expectation_fails():
    block = m.Block()
    _, result = block.lookup(read(line_addr(3, 0, 10)))
    with pytest.raises(AssertionError, match="hit: got 0, expected 1"):
        m.check_result(result, {"hit": 1})


# Generated cases

def test_generated_cases_up_to_date():
    import gen_cases
    for path, text in gen_cases.render_all().items():
        assert path.exists(), f"{path} missing; run model/gen_cases.py"
        assert path.read_text() == text, f"{path} is stale; run model/gen_cases.py"
