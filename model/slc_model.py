"""Bakewell-SLC reference model at transaction level, without cycles."""

import re
from pathlib import Path

DEFAULT_WAYS = 16
ACCEPTED_WAYS = (12, 16, 20)
SLICES = 4
PIPES = 2 * SLICES
PARTS = 4
VSLICES = 4
SETS = 512
LOCAL_SETS = 256
ADDR_BITS = 33
TAG_BITS = 24
SET_BITS = 9
SET_MASK_BITS = 24
SLICE_MASK_BITS = 22
ENTRY_BITS = 32
ID_BITS = 25

ADDR_MASK = (1 << ADDR_BITS) - 1
TAG_MASK = (1 << TAG_BITS) - 1
ENTRY_MASK = (1 << ENTRY_BITS) - 1

# Commands in op[3:2]
READ = 0
WRITE = 1
READ_NO_ALLOC = 2
CLEAN_INVALIDATE = 3

# Result kinds
KIND_LOOKUP = 0
KIND_FLUSH = 1

RESULT_FIELDS = (
    "kind", "client", "id", "op", "addr", "set", "hit", "fetch", "way", "fill",
    "victim_valid", "victim_dirty", "victim_addr", "parity_error",
)

# Walker commands in WALK_CMD[1:0]
CMD_NONE = 0
CMD_MOVE = 1
CMD_POWER_DOWN = 2
CMD_POWER_UP = 3

# Reject codes in STATUS[5:4]
REJECT_BUSY = 0
REJECT_DESTINATION = 1
REJECT_SLICE_STATE = 2

# Register indices
REG_CTRL = 0x00
REG_STATUS = 0x01
REG_WALK_CMD = 0x02
REG_REMAP = 0x03
REG_PARITY_COUNT = 0x04
REG_SET_MASK = 0x08
REG_SLICE_MASK = 0x11
REG_WAY_MASK = 0x14


class RequestWaits(Exception):
    """The request's set is at the walk pointer, so it must wait in stage H."""


def package_ways(path=None):
    if path is None:
        path = Path(__file__).resolve().parent.parent / "rtl" / "slc_pkg.sv"
    text = Path(path).read_text()
    found = re.search(r"localparam\s+int\s+WAYS\s*=\s*(\d+)\s*;", text)
    if found is None:
        raise ValueError(f"no WAYS localparam in {path}")
    ways = int(found.group(1))
    check_ways(ways)
    return ways


def check_ways(ways):
    if ways not in ACCEPTED_WAYS:
        raise ValueError(f"WAYS must be one of {ACCEPTED_WAYS}, not {ways}")


def way_bits(ways):
    return (ways - 1).bit_length()


def parity(value):
    return bin(value).count("1") & 1


def full_mask(ways):
    return (1 << ways) - 1


def make_op(command, sectors=0b11):
    return (command & 3) << 2 | (sectors & 3)


def make_request(addr, command, sectors=0b11, part=0, client=0, id=0):
    return {
        "client": client,
        "id": id,
        "op": make_op(command, sectors),
        "addr": addr & ADDR_MASK,
        "part": part,
    }


# Hash

def tag_of(addr):
    return (addr >> 9) & TAG_MASK


def hash_set(addr, set_masks):
    tag = tag_of(addr)
    set_index = 0
    for j in range(SET_BITS):
        bit = ((addr >> j) & 1) ^ parity(tag & set_masks[j])
        set_index |= bit << j
    return set_index


def hash_vslice(addr, slice_masks):
    upper = (addr & ADDR_MASK) >> 11
    vslice = 0
    for k in range(2):
        bit = ((addr >> (9 + k)) & 1) ^ parity(upper & slice_masks[k])
        vslice |= bit << k
    return vslice


def rebuild_addr(tag, set_index, set_masks):
    addr = (tag & TAG_MASK) << 9
    for j in range(SET_BITS):
        bit = ((set_index >> j) & 1) ^ parity(tag & set_masks[j])
        addr |= bit << j
    return addr


def line_vslice(tag, slice_masks):
    return hash_vslice((tag & TAG_MASK) << 9, slice_masks)


# Tag entry

def encode_entry(tag, valid, dirty, part):
    body = (tag & TAG_MASK) | (valid & 3) << 24 | (dirty & 3) << 26 | (part & 3) << 28
    return body | parity(body) << 30


def decode_entry(word):
    return {
        "tag": word & TAG_MASK,
        "valid": (word >> 24) & 3,
        "dirty": (word >> 26) & 3,
        "part": (word >> 28) & 3,
        "parity_error": parity(word & ENTRY_MASK),
    }


def entry_usable(fields):
    # A clean entry with bad parity counts as invalid; a dirty one is kept, because
    # dropping it would lose data.
    if fields["valid"] == 0:
        return False
    return not (fields["parity_error"] and fields["dirty"] == 0)


# Macro layout

def tag_macro(way, local_set, ways=DEFAULT_WAYS):
    return ((way // 4) + local_set) % (ways // 4)


def tag_offset(way):
    return 32 * (way % 4)


def pack_tag_words(local_set, entries, ways=DEFAULT_WAYS):
    words = [0] * (ways // 4)
    for way, entry in enumerate(entries):
        words[tag_macro(way, local_set, ways)] |= (entry & ENTRY_MASK) << tag_offset(way)
    return words


def unpack_tag_words(local_set, words, ways=DEFAULT_WAYS):
    return [
        (words[tag_macro(way, local_set, ways)] >> tag_offset(way)) & ENTRY_MASK
        for way in range(ways)
    ]


def plru_word_index(local_set):
    return local_set >> 1


def plru_offset(local_set):
    return 32 * (local_set & 1)


def plru_insert(word, local_set, bits, ways=DEFAULT_WAYS):
    width = (1 << (ways - 1)) - 1
    offset = plru_offset(local_set)
    return (word & ~(width << offset)) | (bits & width) << offset


def plru_extract(word, local_set, ways=DEFAULT_WAYS):
    return (word >> plru_offset(local_set)) & ((1 << (ways - 1)) - 1)


# Tree PLRU

_subtree_cache = {}


def subtree_masks(ways):
    # Way mask under each heap node: node n has children 2n and 2n+1, way w is leaf ways+w.
    if ways not in _subtree_cache:
        masks = [0] * (2 * ways)
        for way in range(ways):
            masks[ways + way] = 1 << way
        for node in range(ways - 1, 0, -1):
            masks[node] = masks[2 * node] | masks[2 * node + 1]
        _subtree_cache[ways] = masks
    return _subtree_cache[ways]


def plru_promote(bits, way, ways=DEFAULT_WAYS):
    node = ways + way
    while node > 1:
        parent = node >> 1
        if node & 1:
            bits &= ~(1 << (parent - 1))
        else:
            bits |= 1 << (parent - 1)
        node = parent
    return bits


def plru_victim(bits, allowed=None, ways=DEFAULT_WAYS):
    masks = subtree_masks(ways)
    if allowed is None:
        allowed = full_mask(ways)
    allowed &= full_mask(ways)
    if allowed == 0:
        return None
    node = 1
    while node < ways:
        left = 2 * node
        right = left + 1
        preferred, other = (right, left) if (bits >> (node - 1)) & 1 else (left, right)
        node = preferred if masks[preferred] & allowed else other
    return node - ways


def choose_victim(usable, bits, allowed, ways=DEFAULT_WAYS):
    allowed &= full_mask(ways)
    if allowed == 0:
        return None
    for way in range(ways):
        if (allowed >> way) & 1 and not usable[way]:
            return way
    return plru_victim(bits, allowed, ways)


# Configuration

class Config:
    def __init__(self, ways=DEFAULT_WAYS):
        check_ways(ways)
        self.ways = ways
        self.set_masks = [0] * SET_BITS
        self.slice_masks = [0] * 2
        self.way_masks = [full_mask(ways)] * PARTS


def empty_result():
    return {name: 0 for name in RESULT_FIELDS}


# Pipe

class Pipe:
    def __init__(self, index, config):
        self.index = index
        self.config = config
        self.ways = config.ways
        self.macros = self.ways // 4
        self.tag_words = [[0] * LOCAL_SETS for _ in range(self.macros)]
        self.plru_words = [0] * (LOCAL_SETS // 2)

    def full_set(self, local_set):
        return local_set << 1 | (self.index & 1)

    def read_entry(self, local_set, way):
        word = self.tag_words[tag_macro(way, local_set, self.ways)][local_set]
        return (word >> tag_offset(way)) & ENTRY_MASK

    def write_entry(self, local_set, way, entry):
        macro = tag_macro(way, local_set, self.ways)
        offset = tag_offset(way)
        word = self.tag_words[macro][local_set]
        self.tag_words[macro][local_set] = (word & ~(ENTRY_MASK << offset)) | (entry & ENTRY_MASK) << offset

    def entries(self, local_set):
        return unpack_tag_words(local_set, [words[local_set] for words in self.tag_words], self.ways)

    def plru(self, local_set):
        return plru_extract(self.plru_words[plru_word_index(local_set)], local_set, self.ways)

    def set_plru(self, local_set, bits):
        index = plru_word_index(local_set)
        self.plru_words[index] = plru_insert(self.plru_words[index], local_set, bits, self.ways)

    def corrupt(self, local_set, way, bit):
        self.write_entry(local_set, way, self.read_entry(local_set, way) ^ (1 << bit))

    def lookup(self, request):
        config = self.config
        addr = request["addr"] & ADDR_MASK
        op = request["op"] & 0xF
        command = op >> 2
        sectors = op & 3 or 3
        part = request.get("part", 0) & 3
        set_index = hash_set(addr, config.set_masks)
        if (set_index & 1) != (self.index & 1):
            raise ValueError(f"set {set_index} does not belong to pipe {self.index}")
        local_set = set_index >> 1
        tag = tag_of(addr)

        result = empty_result()
        result.update(kind=KIND_LOOKUP, client=request.get("client", 0) & 3,
                      id=request.get("id", 0) & ((1 << ID_BITS) - 1), op=op, addr=addr, set=set_index)

        # Compare
        fields = [decode_entry(entry) for entry in self.entries(local_set)]
        usable = [entry_usable(entry) for entry in fields]
        result["parity_error"] = int(any(entry["parity_error"] for entry in fields))
        match = None
        for way in range(self.ways):
            if usable[way] and fields[way]["tag"] == tag:
                match = way
                break

        if match is not None:
            line = fields[match]
            missing = sectors & ~line["valid"] & 3
            result["way"] = match
            result["hit"] = int(missing == 0)
            result["fetch"] = missing

        # Clean-invalidate
        if command == CLEAN_INVALIDATE:
            result["fetch"] = 0
            if match is None:
                return result
            result["hit"] = 1
            result["victim_valid"] = 1
            result["victim_dirty"] = line["dirty"]
            result["victim_addr"] = rebuild_addr(line["tag"], set_index, config.set_masks)
            self.write_entry(local_set, match, encode_entry(0, 0, 0, 0))
            return result

        # Read without allocation
        if command == READ_NO_ALLOC:
            if match is None:
                result["fetch"] = sectors
            elif result["hit"]:
                self.set_plru(local_set, plru_promote(self.plru(local_set), match, self.ways))
            return result

        # Read or write to a present line
        if match is not None:
            valid = line["valid"] | sectors
            dirty = line["dirty"] | (sectors if command == WRITE else 0)
            result["fill"] = int(result["fetch"] != 0)
            if (valid, dirty) != (line["valid"], line["dirty"]):
                self.write_entry(local_set, match, encode_entry(tag, valid, dirty, line["part"]))
            self.set_plru(local_set, plru_promote(self.plru(local_set), match, self.ways))
            return result

        # Miss
        result["fetch"] = sectors
        victim = choose_victim(usable, self.plru(local_set), config.way_masks[part], self.ways)
        if victim is None:
            return result
        old = fields[victim]
        result["way"] = victim
        result["fill"] = 1
        if usable[victim]:
            result["victim_valid"] = 1
            result["victim_dirty"] = old["dirty"]
            result["victim_addr"] = rebuild_addr(old["tag"], set_index, config.set_masks)
        dirty = sectors if command == WRITE else 0
        self.write_entry(local_set, victim, encode_entry(tag, sectors, dirty, part))
        self.set_plru(local_set, plru_promote(self.plru(local_set), victim, self.ways))
        return result

    def flush(self, local_set, way, vslice):
        config = self.config
        line = decode_entry(self.read_entry(local_set, way))
        if not entry_usable(line) or line_vslice(line["tag"], config.slice_masks) != vslice:
            return None
        self.write_entry(local_set, way, encode_entry(0, 0, 0, 0))
        if line["dirty"] == 0:
            return None
        set_index = self.full_set(local_set)
        addr = rebuild_addr(line["tag"], set_index, config.set_masks)
        result = empty_result()
        result.update(kind=KIND_FLUSH, addr=addr, set=set_index, way=way, victim_valid=1,
                      victim_dirty=line["dirty"], victim_addr=addr,
                      parity_error=line["parity_error"])
        return result


# Block

class Block:
    def __init__(self, ways=DEFAULT_WAYS):
        check_ways(ways)
        self.ways = ways
        self.core_reset()

    def core_reset(self):
        self.config = Config(self.ways)
        self.pipes = [Pipe(index, self.config) for index in range(PIPES)]
        self.remap = list(range(VSLICES))
        self.clock_on = [True] * SLICES
        self.enable = False
        self.init_done = True
        self.walk_cmd = 0
        self.command_count = 0
        self.rejected = False
        self.reject_code = 0
        self.parity_count = 0
        self.walks = []
        self.walk = None
        self.pointer = 0
        self.closing = None

    @property
    def busy(self):
        return self.walk is not None or bool(self.walks) or self.closing is not None

    def running(self):
        return [slice_index for slice_index in range(SLICES) if self.clock_on[slice_index]]

    # Routing

    def route(self, request):
        addr = request["addr"] & ADDR_MASK
        set_index = hash_set(addr, self.config.set_masks)
        vslice = hash_vslice(addr, self.config.slice_masks)
        physical = self.remap[vslice]
        if self.walk is not None and self.walk[0] == vslice:
            _, source, destination = self.walk
            if set_index == self.pointer:
                return None
            physical = destination if set_index < self.pointer else source
        return 2 * physical + (set_index & 1)

    def lookup(self, request):
        pipe_index = self.route(request)
        if pipe_index is None:
            raise RequestWaits(f"set at walk pointer {self.pointer}")
        if not self.clock_on[pipe_index // 2]:
            raise RuntimeError(f"pipe {pipe_index} routed to a stopped slice")
        result = self.pipes[pipe_index].lookup(request)
        self.count_parity(result)
        return pipe_index, result

    def count_parity(self, result):
        if result["parity_error"]:
            self.parity_count = min(self.parity_count + 1, 0xFFFF)

    # Walker

    def start_command(self, word):
        command = word & 3
        target = (word >> 2) & 3
        destination = (word >> 4) & 3
        self.command_count = (self.command_count + 1) % 16

        code = None
        if self.busy:
            code = REJECT_BUSY
        elif command == CMD_MOVE:
            if not self.clock_on[destination] or self.remap[target] == destination:
                code = REJECT_DESTINATION
        elif command == CMD_POWER_DOWN:
            if not self.clock_on[target] or self.running() == [target]:
                code = REJECT_SLICE_STATE
        elif command == CMD_POWER_UP:
            if self.clock_on[target]:
                code = REJECT_SLICE_STATE

        if code is not None:
            self.rejected = True
            self.reject_code = code
            return False
        self.rejected = False
        self.reject_code = 0

        if command == CMD_MOVE:
            self.walks = [(target, self.remap[target], destination)]
        elif command == CMD_POWER_DOWN:
            others = [(target + step) % SLICES for step in range(1, SLICES)]
            destination = next(slice_index for slice_index in others if self.clock_on[slice_index])
            self.walks = [(vslice, target, destination)
                          for vslice in range(VSLICES) if self.remap[vslice] == target]
            self.closing = target
        elif command == CMD_POWER_UP:
            self.clock_on[target] = True
            if self.remap[target] != target:
                self.walks = [(target, self.remap[target], target)]
        self.next_walk()
        return True

    def next_walk(self):
        self.pointer = 0
        if self.walks:
            self.walk = self.walks.pop(0)
            return
        self.walk = None
        if self.closing is not None:
            assert self.closing not in self.remap
            self.clock_on[self.closing] = False
            self.closing = None

    def step(self):
        vslice, source, _ = self.walk
        assert self.clock_on[source]
        set_index = self.pointer
        pipe_index = 2 * source + (set_index & 1)
        pipe = self.pipes[pipe_index]
        writebacks = []
        for way in range(self.ways):
            result = pipe.flush(set_index >> 1, way, vslice)
            if result is not None:
                self.count_parity(result)
                writebacks.append((pipe_index, result))
        if set_index == SETS - 1:
            self.remap[vslice] = self.walk[2]
            self.next_walk()
        else:
            self.pointer += 1
        return writebacks

    def finish(self):
        writebacks = []
        while self.walk is not None:
            writebacks.extend(self.step())
        return writebacks

    def command(self, word):
        accepted = self.start_command(word)
        return accepted, self.finish() if accepted else []

    def move(self, vslice, destination):
        return self.command(CMD_MOVE | vslice << 2 | destination << 4)

    def power_down(self, slice_index):
        return self.command(CMD_POWER_DOWN | slice_index << 2)

    def power_up(self, slice_index):
        return self.command(CMD_POWER_UP | slice_index << 2)

    # Registers

    def status(self):
        value = int(self.init_done)
        value |= int(self.enable) << 1
        value |= int(self.busy) << 2
        value |= int(self.rejected) << 3
        value |= self.reject_code << 4
        for slice_index in range(SLICES):
            value |= int(self.clock_on[slice_index]) << (8 + slice_index)
        value |= (self.pointer if self.walk is not None else 0) << 12
        value |= self.command_count << 24
        return value

    def read(self, index):
        index &= 0xFF
        config = self.config
        if index == REG_CTRL:
            return int(self.enable)
        if index == REG_STATUS:
            return self.status()
        if index == REG_WALK_CMD:
            return self.walk_cmd
        if index == REG_REMAP:
            return sum(self.remap[vslice] << (2 * vslice) for vslice in range(VSLICES))
        if index == REG_PARITY_COUNT:
            return self.parity_count
        if REG_SET_MASK <= index < REG_SET_MASK + SET_BITS:
            return config.set_masks[index - REG_SET_MASK]
        if REG_SLICE_MASK <= index < REG_SLICE_MASK + 2:
            return config.slice_masks[index - REG_SLICE_MASK]
        if REG_WAY_MASK <= index < REG_WAY_MASK + PARTS:
            return config.way_masks[index - REG_WAY_MASK]
        return 0

    def write(self, index, value, run_walk=True):
        index &= 0xFF
        value &= 0xFFFFFFFF
        config = self.config
        if index == REG_CTRL:
            self.enable = self.enable or bool(value & 1)
        elif index == REG_WALK_CMD:
            self.walk_cmd = value & 0x3F
            if self.start_command(value) and run_walk:
                return self.finish()
        elif REG_SET_MASK <= index < REG_SET_MASK + SET_BITS:
            if not self.enable:
                config.set_masks[index - REG_SET_MASK] = value & ((1 << SET_MASK_BITS) - 1)
        elif REG_SLICE_MASK <= index < REG_SLICE_MASK + 2:
            if not self.enable:
                config.slice_masks[index - REG_SLICE_MASK] = value & ((1 << SLICE_MASK_BITS) - 1)
        elif REG_WAY_MASK <= index < REG_WAY_MASK + PARTS:
            config.way_masks[index - REG_WAY_MASK] = value & full_mask(self.ways)
        return []


def check_result(actual, expected):
    """Raise AssertionError naming every field of actual that differs from expected."""
    wrong = [f"{name}: got {actual.get(name)!r}, expected {value!r}"
             for name, value in expected.items() if actual.get(name) != value]
    if wrong:
        raise AssertionError("result mismatch: " + "; ".join(wrong))
