#!/usr/bin/env python3

import argparse
import random
import sys
from collections import deque

# FIELD SIZES
ID_MASK = 0xFFFFFF
WORD_MASK = 0xFFFFFFFF
COUNT_MASK = 0xFFFFFFFF
CHUNK_MAX = 0xFFFF

# TILE STRUCTURE
LANES = 4
BANKS = 8
WINDOW = 4
SPILL_DEPTH = 32
PROBE_PIECE = 384
ENTRIES_MIN = 12
ENTRIES_MAX = 24
ENTRIES_PLANNED = 16

# CLUSTER STRUCTURE
TILES = 8
COLUMNS = 4
QUEUE_DEPTH = 128
SRAM_WORDS = 256
SRAM_BITS = 64

# HASH MASKS
HASH_K = (
    0xA5C3E1, 0x3C96F0, 0xE1B24D, 0x5F0A93,
    0xC6782B, 0x1DE4B7, 0x9B3D5C, 0x72A9E6,
)

# COMMAND AND RESULT KINDS
CMD_EDGE = 0
CMD_WRITE = 1
CMD_READ = 2
CMD_RESERVED = 3

RES_COUNT = 0
RES_REGISTER = 1
RES_ERROR = 2

ERR_KIND = 1
ERR_ADDRESS = 2
ERR_BIST_REFUSED = 3

# REGISTER MAP
REG_ID = 0x00
REG_SEED = 0x01
REG_CTRL = 0x02
REG_STATUS = 0x03
REG_BIST = 0x04
REG_BIST_ADDR = 0x05
REG_PROBES = 0x08
REG_BUSY = 0x10
REG_STALE = 0x18

ID_VALUE = 0x54434131
SEED_RESET = 0x9E3779B9

CTRL_BIST = 1 << 0
CTRL_CLEAR = 1 << 1
CTRL_COUNTERS = 1 << 2


# HASH

def rotate_left24(value, amount):
    value &= ID_MASK
    amount %= 24
    return ((value << amount) | (value >> (24 - amount))) & ID_MASK


def parity(value):
    return bin(value).count("1") & 1


def hash_byte(vertex, seed):
    result = 0
    for j in range(8):
        mask = HASH_K[j] ^ rotate_left24(seed, 3 * j)
        result |= parity(vertex & mask & ID_MASK) << j
    return result


def hash_position(vertex, seed, entries=ENTRIES_PLANNED):
    check_entries(entries)
    value = hash_byte(vertex, seed)
    bank = value & 0x7
    slot = ((value >> 3) * entries) >> 5
    return bank, slot


def check_entries(entries):
    if not ENTRIES_MIN <= entries <= ENTRIES_MAX:
        raise ValueError(f"ENTRIES_PER_BANK {entries} outside {ENTRIES_MIN} to {ENTRIES_MAX}")


def saturating_increment(value, limit=None):
    if limit is None:
        limit = CHUNK_MAX
    return value + 1 if value < limit else limit


# TILE

class Tile:

    def __init__(self, entries=ENTRIES_PLANNED):
        check_entries(entries)
        self.entries = entries
        self.capacity = 6 * entries
        self.reset()

    def reset(self):
        self.banks = [[None] * self.entries for _ in range(BANKS)]
        self.table_vertex = 0
        self.table_seed = 0
        self.complete = False
        self.spill = deque()
        self.request_tag = 0
        self.requests = []
        self.chunk_log = []
        self.probes = 0

    def clear(self):
        self.complete = False

    # TABLE

    def _empty_table(self):
        for bank in self.banks:
            for slot in range(self.entries):
                bank[slot] = None

    def _insert(self, vertex, seed):
        bank, slot = hash_position(vertex, seed, self.entries)
        for step in range(WINDOW):
            index = (slot + step) % self.entries
            if self.banks[bank][index] is None:
                self.banks[bank][index] = vertex
                self.chunk_log[-1].append(vertex)
                return True
        return False

    def _spill(self, vertex):
        if len(self.spill) >= SPILL_DEPTH:
            raise OverflowError(f"spill buffer full, ID 0x{vertex:06x} lost")
        self.spill.append(vertex)

    def _probe(self, vertex, seed):
        bank, _ = hash_position(vertex, seed, self.entries)
        return 1 if vertex in self.banks[bank] else 0

    # FETCH

    def _request(self, vertex, offset, count):
        self.requests.append((self.request_tag, vertex, offset, count))
        self.request_tag = (self.request_tag + 1) & 0xF

    # The RTL asks for the next piece after eight beats of the current one, so
    # it may ask for one piece past the end. The log holds only pieces read here.
    def _probe_pass(self, vertex, neighbours, seed):
        hits = 0
        offset = 0
        while True:
            self._request(vertex, offset, PROBE_PIECE)
            for member in neighbours[offset:offset + PROBE_PIECE]:
                hits += self._probe(member, seed)
            self.probes = (self.probes + len(neighbours[offset:offset + PROBE_PIECE])) & WORD_MASK
            offset += PROBE_PIECE
            if offset >= len(neighbours):
                return hits

    # EDGE

    def run_edge(self, a, b, lists, seed):
        seed &= WORD_MASK
        self.chunk_log = []

        if self.complete and self.table_seed == seed and self.table_vertex in (a, b):
            other = b if self.table_vertex == a else a
            count = self._probe_pass(other, lists.get(other, []), seed)
            return count & COUNT_MASK, 0

        self.complete = False
        self.table_vertex = a
        self.table_seed = seed
        built = lists.get(a, [])
        probed = lists.get(b, [])
        count = 0
        chunks = 0
        taken_total = 0
        exhausted = False
        self.spill.clear()

        while True:
            self._empty_table()
            self.chunk_log.append([])
            chunks = saturating_increment(chunks)

            # Spilled IDs go in first, from the head of the buffer. A failed
            # insert goes back to the tail, so the room it frees is refilled.
            carried = len(self.spill)
            for _ in range(carried):
                vertex = self.spill.popleft()
                if not self._insert(vertex, seed):
                    self._spill(vertex)

            # The RTL checks free room >= IDs in flight + 4 before each beat and
            # pauses until the IDs in flight drain. Here every beat is placed
            # before the next one is looked at, so the rule reduces to free
            # room >= 4. Within one bank the RTL places IDs in arbitration
            # order, so the chunk count only matches it for lists with no spill.
            if not exhausted:
                want = self.capacity - carried
                self._request(a, taken_total, want)
                answer = built[taken_total:taken_total + want]
                refused = False
                for start in range(0, len(answer), LANES):
                    if SPILL_DEPTH - len(self.spill) < LANES:
                        refused = True
                        break
                    for vertex in answer[start:start + LANES]:
                        if not self._insert(vertex, seed):
                            self._spill(vertex)
                    taken_total += len(answer[start:start + LANES])
                exhausted = not refused and taken_total >= len(built)

            count += self._probe_pass(b, probed, seed)

            if exhausted and not self.spill:
                break

        self.complete = chunks == 1
        return count & COUNT_MASK, chunks


# MEMORY AND BIST

class Sram:

    def __init__(self, faults=()):
        self.words = [0] * SRAM_WORDS
        self.faults = list(faults)

    def _apply_faults(self, address, value):
        for fault_address, bit, level in self.faults:
            if fault_address == address:
                value = value | (1 << bit) if level else value & ~(1 << bit)
        return value

    def write(self, address, value):
        self.words[address] = self._apply_faults(address, value & ((1 << SRAM_BITS) - 1))

    def read(self, address):
        return self._apply_faults(address, self.words[address])


def march_c_minus(sram):
    ones = (1 << SRAM_BITS) - 1
    up = range(SRAM_WORDS)
    down = range(SRAM_WORDS - 1, -1, -1)
    elements = (
        (up, None, 0),
        (up, 0, ones),
        (up, ones, 0),
        (down, 0, ones),
        (down, ones, 0),
        (up, 0, None),
    )
    first_failure = None
    for order, expect, write in elements:
        for address in order:
            if expect is not None:
                if sram.read(address) != expect and first_failure is None:
                    first_failure = address
            if write is not None:
                sram.write(address, write)
    return first_failure


# CLUSTER

def edge_command(tile, tag, a, b):
    return (CMD_EDGE << 62) | ((tile & 7) << 59) | ((tag & 0x7FF) << 48) | ((a & ID_MASK) << 24) | (b & ID_MASK)


def write_command(tag, address, data):
    return (CMD_WRITE << 62) | ((tag & 0x7FF) << 48) | ((address & 0xFF) << 40) | (data & WORD_MASK)


def read_command(tag, address):
    return (CMD_READ << 62) | ((tag & 0x7FF) << 48) | ((address & 0xFF) << 40)


def count_result(tile, tag, count, chunks):
    return (RES_COUNT << 62) | ((tile & 7) << 59) | ((tag & 0x7FF) << 48) | ((chunks & CHUNK_MAX) << 32) | (count & COUNT_MASK)


def register_result(tag, value):
    return (RES_REGISTER << 62) | ((tag & 0x7FF) << 48) | (value & WORD_MASK)


def error_result(tag, code, tile=0):
    return (RES_ERROR << 62) | ((tile & 7) << 59) | ((tag & 0x7FF) << 48) | (code & WORD_MASK)


class Cluster:

    def __init__(self, lists=None, entries=ENTRIES_PLANNED):
        self.lists = lists if lists is not None else {}
        self.entries = entries
        self.srams = [Sram() for _ in range(COLUMNS)]
        self.reset()

    def reset(self):
        self.tiles = [Tile(self.entries) for _ in range(TILES)]
        self.queues = [deque() for _ in range(TILES)]
        self.seed = SEED_RESET
        self.bist_done = 0
        self.bist_failed = 0
        self.bist_refused = False
        self.bist_addresses = [0] * COLUMNS
        self.busy = [0] * TILES
        self.stale = [0] * TILES
        self.probe_base = [0] * TILES
        self.tile_results = [[] for _ in range(TILES)]
        self.register_results = []

    # COMMANDS

    def command(self, word):
        kind = (word >> 62) & 0x3
        tag = (word >> 48) & 0x7FF

        if kind == CMD_EDGE:
            tile = (word >> 59) & 0x7
            if len(self.queues[tile]) >= QUEUE_DEPTH:
                return False
            self.queues[tile].append((tag, (word >> 24) & ID_MASK, word & ID_MASK))
            return True

        address = (word >> 40) & 0xFF
        if kind == CMD_WRITE:
            self._write(tag, address, word & WORD_MASK)
        elif kind == CMD_READ:
            value = self.read_register(address)
            if value is None:
                self.register_results.append(error_result(tag, ERR_ADDRESS))
            else:
                self.register_results.append(register_result(tag, value))
        else:
            self.register_results.append(error_result(tag, ERR_KIND))
        return True

    def _write(self, tag, address, data):
        if address == REG_SEED:
            self.seed = data
            return
        if address != REG_CTRL:
            self.register_results.append(error_result(tag, ERR_ADDRESS))
            return

        # A clear waits for every queue and tile, so a BIST start in the same
        # write is judged after that wait.
        if data & CTRL_CLEAR:
            self.run()
            for tile in self.tiles:
                tile.clear()
        if data & CTRL_COUNTERS:
            for t in range(TILES):
                self.probe_base[t] = self.tiles[t].probes
                self.busy[t] = 0
                self.stale[t] = 0
        if data & CTRL_BIST:
            if any(self.queues):
                self.bist_refused = True
                self.register_results.append(error_result(tag, ERR_BIST_REFUSED))
            else:
                self.bist_refused = False
                self._run_bist()

    def _run_bist(self):
        self.bist_done = 0
        self.bist_failed = 0
        for g, sram in enumerate(self.srams):
            failure = march_c_minus(sram)
            self.bist_done |= 1 << g
            if failure is None:
                self.bist_addresses[g] = 0
            else:
                self.bist_failed |= 1 << g
                self.bist_addresses[g] = failure

    # REGISTERS

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_SEED:
            return self.seed
        if address == REG_CTRL:
            return 0
        if address == REG_STATUS:
            idle = 0
            for t in range(TILES):
                if not self.queues[t]:
                    idle |= 1 << t
            return idle | (idle << 8)
        if address == REG_BIST:
            return self.bist_done | (self.bist_failed << 4) | (int(self.bist_refused) << 9)
        if address == REG_BIST_ADDR:
            value = 0
            for g in range(COLUMNS):
                value |= (self.bist_addresses[g] & 0xFF) << (8 * g)
            return value
        if REG_PROBES <= address < REG_PROBES + TILES:
            t = address - REG_PROBES
            return (self.tiles[t].probes - self.probe_base[t]) & WORD_MASK
        if REG_BUSY <= address < REG_BUSY + TILES:
            return self.busy[address - REG_BUSY] & WORD_MASK
        if REG_STALE <= address < REG_STALE + TILES:
            return self.stale[address - REG_STALE] & WORD_MASK
        return None

    # BUSY depends on cycles and STALE on the fabric, so a bench supplies both.
    def add_busy(self, tile, cycles):
        self.busy[tile] = (self.busy[tile] + cycles) & WORD_MASK

    def discard_stale(self, tile, beats=1):
        self.stale[tile] = (self.stale[tile] + beats) & WORD_MASK

    # TILE PROGRESS

    def step(self, tile):
        if not self.queues[tile]:
            return None
        tag, a, b = self.queues[tile].popleft()
        count, chunks = self.tiles[tile].run_edge(a, b, self.lists, self.seed)
        word = count_result(tile, tag, count, chunks)
        self.tile_results[tile].append(word)
        return word

    def run(self):
        for t in range(TILES):
            while self.queues[t]:
                self.step(t)


# COMMAND LINE

def random_lists(vertices, degree, universe, generator):
    lists = {}
    for v in range(vertices):
        size = generator.randint(0, degree)
        lists[v] = generator.sample(range(universe), size)
    return lists


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tca_model.py", description="Drava-TCA reference model")
    parser.add_argument("--entries", type=int, default=ENTRIES_PLANNED, help="ENTRIES_PER_BANK, 12 to 24")
    commands = parser.add_subparsers(dest="action", required=True)

    hash_parser = commands.add_parser("hash", help="bank and slot of vertex IDs")
    hash_parser.add_argument("vertex", nargs="+", type=lambda text: int(text, 0))
    hash_parser.add_argument("--seed", type=lambda text: int(text, 0), default=SEED_RESET)

    edge_parser = commands.add_parser("edge", help="count and chunks of one edge between two lists")
    edge_parser.add_argument("--a-list", required=True, help="comma-separated IDs of the longer list")
    edge_parser.add_argument("--b-list", required=True, help="comma-separated IDs of the shorter list")
    edge_parser.add_argument("--seed", type=lambda text: int(text, 0), default=SEED_RESET)

    random_parser = commands.add_parser("random", help="random edges checked against set intersection")
    random_parser.add_argument("--edges", type=int, default=100)
    random_parser.add_argument("--degree", type=int, default=300)
    random_parser.add_argument("--seed", type=int, default=1)

    spill_parser = commands.add_parser("spill", help="spill statistics of random chunk-length lists")
    spill_parser.add_argument("--lists", type=int, default=300)
    spill_parser.add_argument("--seed", type=int, default=3)

    bist_parser = commands.add_parser("bist", help="March C- on one 256x64 memory")
    bist_parser.add_argument("--fault", action="append", default=[], help="ADDRESS:BIT:LEVEL stuck-at fault")

    options = parser.parse_args(argv)

    if options.action == "hash":
        for vertex in options.vertex:
            bank, slot = hash_position(vertex, options.seed, options.entries)
            print(f"0x{vertex:06x} bank {bank} slot {slot}")
        return 0

    if options.action == "edge":
        def parse(text):
            return [int(item, 0) for item in text.split(",") if item.strip()]
        lists = {1: parse(options.a_list), 2: parse(options.b_list)}
        count, chunks = Tile(options.entries).run_edge(1, 2, lists, options.seed)
        print(f"count {count} chunks {chunks}")
        return 0

    if options.action == "random":
        generator = random.Random(options.seed)
        lists = random_lists(64, options.degree, 4 * options.degree, generator)
        tile = Tile(options.entries)
        misses = 0
        for _ in range(options.edges):
            a, b = generator.sample(range(64), 2)
            count, _ = tile.run_edge(a, b, lists, SEED_RESET)
            if count != len(set(lists[a]) & set(lists[b])):
                misses += 1
        print(f"edges {options.edges} misses {misses}")
        return 1 if misses else 0

    if options.action == "spill":
        generator = random.Random(options.seed)
        capacity = 6 * options.entries
        first_spills = []
        spill_counts = []
        for _ in range(options.lists):
            members = generator.sample(range(1 << 24), capacity)
            tile = Tile(options.entries)
            tile.run_edge(1, 2, {1: members, 2: []}, generator.getrandbits(32))
            placed = set(tile.chunk_log[0])
            missed = [index for index, vertex in enumerate(members) if vertex not in placed]
            first_spills.append(missed[0] if missed else capacity)
            spill_counts.append(len(missed))
        first_spills.sort()
        print(f"entries {options.entries} lists {options.lists} of {capacity} IDs")
        print(f"first full window after a median of {first_spills[len(first_spills) // 2]} IDs, 10th percentile {first_spills[len(first_spills) // 10]}")
        print(f"spilled IDs a list: mean {sum(spill_counts) / len(spill_counts):.1f}, most {max(spill_counts)}")
        print(f"lists with no spill: {spill_counts.count(0)}")
        return 0

    faults = []
    for text in options.fault:
        address, bit, level = (int(item, 0) for item in text.split(":"))
        faults.append((address, bit, level))
    failure = march_c_minus(Sram(faults))
    if failure is None:
        print("done 1 fail 0")
    else:
        print(f"done 1 fail 1 address {failure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
