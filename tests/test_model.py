import importlib.util
import pathlib
import random

import pytest

MODEL_PATH = pathlib.Path(__file__).resolve().parent.parent / "model" / "tca_model.py"
loader_spec = importlib.util.spec_from_file_location("tca_model", MODEL_PATH)
model = importlib.util.module_from_spec(loader_spec)
loader_spec.loader.exec_module(model)

SEED = model.SEED_RESET


# HELPERS

def ids_by_position(seed=SEED, entries=16, stop=40000):
    positions = {}
    for vertex in range(1, stop):
        positions.setdefault(model.hash_position(vertex, seed, entries), []).append(vertex)
    return positions


def spread_ids(count, seed=SEED, entries=16, skip_bank=None, avoid=()):
    chosen = []
    for (bank, slot), members in sorted(ids_by_position(seed, entries).items()):
        if bank == skip_bank:
            continue
        candidates = [vertex for vertex in members if vertex not in avoid]
        chosen.append(candidates[0])
        if len(chosen) == count:
            return chosen
    raise AssertionError("not enough distinct positions")


def placed_once(tile, vertices):
    placed = [vertex for chunk in tile.chunk_log for vertex in chunk]
    return len(placed) == len(set(placed)) and set(placed) == set(vertices)


def build_requests(tile, vertex):
    return [(offset, count) for _, asked, offset, count in tile.requests if asked == vertex]


# HASH

def test_hash_hand_values():
    assert model.hash_byte(0, 0x12345678) == 0
    assert model.hash_byte(1, 0) == 0x3D
    assert model.hash_byte(0x800000, 0) == 0x55
    assert model.hash_byte(1, 0x200000) == 0x3F
    assert model.hash_byte(1, 0x000001) == 0x3C

    assert model.hash_position(1, 0, 16) == (5, 3)
    assert model.hash_position(1, 0, 12) == (5, 2)
    assert model.hash_position(1, 0, 24) == (5, 5)
    assert model.hash_position(0x800000, 0, 16) == (5, 5)
    assert model.hash_position(1, 0x200000, 16) == (7, 3)


def test_hash_ignores_seed_top_byte():
    generator = random.Random(11)
    for _ in range(200):
        vertex = generator.getrandbits(24)
        seed = generator.getrandbits(24)
        assert model.hash_byte(vertex, seed) == model.hash_byte(vertex, seed | 0xA5000000)


def test_hash_is_linear_in_the_id():
    generator = random.Random(12)
    for _ in range(200):
        x = generator.getrandbits(24)
        y = generator.getrandbits(24)
        seed = generator.getrandbits(32)
        assert model.hash_byte(x ^ y, seed) == model.hash_byte(x, seed) ^ model.hash_byte(y, seed)


@pytest.mark.parametrize("entries", range(12, 25))
def test_hash_range_and_every_slot_reached(entries):
    generator = random.Random(entries)
    for _ in range(300):
        bank, slot = model.hash_position(generator.getrandbits(24), generator.getrandbits(32), entries)
        assert 0 <= bank < 8
        assert 0 <= slot < entries
    slots = {(upper * entries) >> 5 for upper in range(32)}
    assert slots == set(range(entries))


def test_entries_outside_range_rejected():
    with pytest.raises(ValueError):
        model.Tile(11)
    with pytest.raises(ValueError):
        model.Tile(25)


# COUNTS

@pytest.mark.parametrize("entries", [12, 16, 24])
def test_count_equals_intersection_on_random_graphs(entries):
    generator = random.Random(100 + entries)
    universe = 3000
    lists = {v: generator.sample(range(universe), generator.randint(0, 400)) for v in range(40)}
    tile = model.Tile(entries)
    for _ in range(150):
        a, b = generator.sample(range(40), 2)
        if len(lists[a]) < len(lists[b]):
            a, b = b, a
        seed = generator.choice([SEED, generator.getrandbits(32)])
        count, chunks = tile.run_edge(a, b, lists, seed)
        assert count == len(set(lists[a]) & set(lists[b]))
        if chunks:
            assert placed_once(tile, lists[a])


def test_count_does_not_depend_on_order_of_endpoints():
    generator = random.Random(5)
    lists = {1: generator.sample(range(2000), 300), 2: generator.sample(range(2000), 120)}
    forward, _ = model.Tile().run_edge(1, 2, lists, SEED)
    backward, _ = model.Tile().run_edge(2, 1, lists, SEED)
    assert forward == backward == len(set(lists[1]) & set(lists[2]))


# CHUNKING

def test_empty_lists():
    tile = model.Tile()
    lists = {1: [], 2: [5, 6, 7], 3: []}
    assert tile.run_edge(1, 2, lists, SEED) == (0, 1)
    assert tile.requests == [(0, 1, 0, 96), (1, 2, 0, model.PROBE_PIECE)]
    assert tile.complete
    assert model.Tile().run_edge(2, 3, lists, SEED) == (0, 1)


def test_single_id():
    tile = model.Tile()
    lists = {1: [42], 2: [42, 43]}
    assert tile.run_edge(1, 2, lists, SEED) == (1, 1)
    assert build_requests(tile, 1) == [(0, 96)]


def test_96_ids_without_spill_fit_one_chunk():
    tile = model.Tile()
    members = spread_ids(96)
    lists = {1: members, 2: members[::3]}
    assert tile.run_edge(1, 2, lists, SEED) == (32, 1)
    assert build_requests(tile, 1) == [(0, 96)]
    assert tile.complete


def test_97_ids_take_two_chunks():
    tile = model.Tile()
    members = spread_ids(97)
    lists = {1: members, 2: members[::2]}
    assert tile.run_edge(1, 2, lists, SEED) == (49, 2)
    assert build_requests(tile, 1) == [(0, 96), (96, 96)]
    assert [len(chunk) for chunk in tile.chunk_log] == [96, 1]
    assert not tile.complete


def test_500_ids():
    generator = random.Random(500)
    members = generator.sample(range(1 << 24), 500)
    probed = generator.sample(members, 90) + generator.sample(range(1 << 24), 30)
    tile = model.Tile()
    count, chunks = tile.run_edge(1, 2, {1: members, 2: probed}, SEED)
    assert count == len(set(members) & set(probed))
    assert chunks >= 6
    assert chunks == len(tile.chunk_log)
    assert placed_once(tile, members)
    requested = build_requests(tile, 1)
    assert requested[0] == (0, 96)
    assert all(count <= 96 for _, count in requested)


def test_one_bank_and_slot_fills_the_spill_buffer():
    crowded = max(ids_by_position().values(), key=len)[:40]
    others = spread_ids(10, avoid=crowded)
    tile = model.Tile()
    count, chunks = tile.run_edge(1, 2, {1: crowded, 2: crowded + others}, SEED)

    # Nine beats fill the spill buffer, so the tenth waits for the next chunk.
    assert count == 40
    assert build_requests(tile, 1) == [(0, 96), (36, 64)]
    assert chunks == 10
    assert [len(chunk) for chunk in tile.chunk_log] == [4] * 10
    assert placed_once(tile, crowded)


def test_longer_list_in_one_bank_and_slot():
    crowded = max(ids_by_position(stop=60000).values(), key=len)[:100]
    assert len(crowded) == 100
    tile = model.Tile()
    count, chunks = tile.run_edge(1, 2, {1: crowded, 2: crowded[::7]}, SEED)
    assert count == len(crowded[::7])
    assert chunks == 25
    assert placed_once(tile, crowded)


def test_full_window_on_last_beat_of_a_chunk():
    positions = ids_by_position()
    bank, slot = 3, 7
    crowd = positions[(bank, slot)][:5]
    filler = spread_ids(92, skip_bank=bank)
    members = crowd[:4] + filler[:88] + filler[88:91] + [crowd[4]] + [filler[91]]
    assert len(members) == 97

    tile = model.Tile()
    count, chunks = tile.run_edge(1, 2, {1: members, 2: members}, SEED)
    assert count == 97
    assert chunks == 2
    assert build_requests(tile, 1) == [(0, 96), (96, 95)]
    assert tile.chunk_log[1] == [crowd[4], filler[91]]
    assert placed_once(tile, members)


def test_full_window_on_last_beat_of_the_list():
    crowd = ids_by_position()[(3, 7)][:5]
    filler = spread_ids(91, skip_bank=3)
    members = crowd[:4] + filler + [crowd[4]]
    tile = model.Tile()
    count, chunks = tile.run_edge(1, 2, {1: members, 2: [crowd[4], filler[0]]}, SEED)
    assert (count, chunks) == (2, 2)
    assert build_requests(tile, 1) == [(0, 96)]
    assert tile.chunk_log[1] == [crowd[4]]


# TABLE REUSE

def reuse_lists():
    members = spread_ids(60)
    return {10: members, 20: members[:25], 30: members[30:50], 40: members[5:15], 50: spread_ids(97)}


def test_reuse_across_consecutive_edges():
    lists = reuse_lists()
    tile = model.Tile()
    assert tile.run_edge(10, 20, lists, SEED) == (25, 1)
    assert tile.run_edge(10, 30, lists, SEED) == (20, 0)
    assert tile.run_edge(40, 10, lists, SEED) == (10, 0)
    assert build_requests(tile, 10) == [(0, 96)]


def test_no_reuse_after_seed_change():
    lists = reuse_lists()
    tile = model.Tile()
    tile.run_edge(10, 20, lists, SEED)
    count, chunks = tile.run_edge(10, 30, lists, SEED ^ 0x00010000)
    assert count == 20
    assert chunks >= 1


def test_no_reuse_after_change_of_seed_top_byte():
    lists = reuse_lists()
    tile = model.Tile()
    tile.run_edge(10, 20, lists, SEED)
    assert tile.run_edge(10, 30, lists, SEED ^ 0x01000000) == (20, 1)


def test_no_reuse_after_clear():
    lists = reuse_lists()
    tile = model.Tile()
    tile.run_edge(10, 20, lists, SEED)
    tile.clear()
    assert tile.run_edge(10, 30, lists, SEED) == (20, 1)


def test_no_reuse_of_an_incomplete_table():
    lists = reuse_lists()
    tile = model.Tile()
    assert tile.run_edge(50, 20, lists, SEED)[1] == 2
    assert tile.run_edge(50, 20, lists, SEED)[1] == 2


def test_no_reuse_after_reset():
    lists = reuse_lists()
    tile = model.Tile()
    tile.run_edge(10, 20, lists, SEED)
    tile.reset()
    assert tile.run_edge(10, 30, lists, SEED) == (20, 1)


def test_clear_needed_after_list_change():
    lists = reuse_lists()
    truth_before = len(set(lists[10]) & set(lists[30]))
    stale = model.Tile()
    stale.run_edge(10, 20, lists, SEED)
    lists[10] = lists[10][:20]
    truth_after = len(set(lists[10]) & set(lists[30]))
    assert truth_after != truth_before
    assert stale.run_edge(10, 30, lists, SEED) == (truth_before, 0)

    lists = reuse_lists()
    cleared = model.Tile()
    cleared.run_edge(10, 20, lists, SEED)
    lists[10] = lists[10][:20]
    cleared.clear()
    assert cleared.run_edge(10, 30, lists, SEED) == (truth_after, 1)


# CHUNK COUNT SATURATION

def test_saturating_increment():
    assert model.saturating_increment(0) == 1
    assert model.saturating_increment(65534) == 65535
    assert model.saturating_increment(65535) == 65535
    assert model.saturating_increment(2, limit=3) == 3
    assert model.saturating_increment(3, limit=3) == 3


def test_chunk_count_saturates_on_an_edge(monkeypatch):
    crowded = max(ids_by_position().values(), key=len)[:40]
    monkeypatch.setattr(model, "CHUNK_MAX", 3)
    tile = model.Tile()
    count, chunks = tile.run_edge(1, 2, {1: crowded, 2: crowded}, SEED)
    assert (count, chunks) == (40, 3)
    assert len(tile.chunk_log) == 10


def test_modest_chunk_count_is_exact():
    generator = random.Random(2000)
    members = generator.sample(range(1 << 24), 2000)
    tile = model.Tile(12)
    count, chunks = tile.run_edge(1, 2, {1: members, 2: members[::50]}, SEED)
    assert count == 40
    assert chunks == len(tile.chunk_log)
    assert chunks >= 2000 // 72


# BIST

def test_march_passes_on_a_good_memory():
    assert model.march_c_minus(model.Sram()) is None


@pytest.mark.parametrize("fault, first", [
    ((77, 13, 0), 77),
    ((200, 63, 1), 200),
    ((0, 0, 1), 0),
    ((255, 0, 0), 255),
])
def test_march_finds_a_stuck_cell(fault, first):
    assert model.march_c_minus(model.Sram([fault])) == first


def test_march_reports_the_first_read_in_march_order():
    # The stuck-at-1 cell fails the first ascending r0 element, ahead of the
    # stuck-at-0 cell at the lower address, which fails only at r1.
    assert model.march_c_minus(model.Sram([(10, 4, 0), (150, 9, 1)])) == 150
    assert model.march_c_minus(model.Sram([(10, 4, 1), (150, 9, 1)])) == 10


# CLUSTER

def read(cluster, address, tag=1):
    cluster.command(model.read_command(tag, address))
    return cluster.register_results.pop()


def test_register_reset_values():
    cluster = model.Cluster()
    expected = {
        model.REG_ID: 0x54434131,
        model.REG_SEED: 0x9E3779B9,
        model.REG_CTRL: 0,
        model.REG_STATUS: 0x0000FFFF,
        model.REG_BIST: 0,
        model.REG_BIST_ADDR: 0,
    }
    for offset in range(8):
        expected[model.REG_PROBES + offset] = 0
        expected[model.REG_BUSY + offset] = 0
        expected[model.REG_STALE + offset] = 0
    for address, value in expected.items():
        assert read(cluster, address, tag=address) == model.register_result(address, value)


def test_error_codes():
    cluster = model.Cluster()
    cluster.command((3 << 62) | (0x155 << 48))
    assert cluster.register_results.pop() == model.error_result(0x155, 1)
    assert (model.error_result(0x155, 1) >> 62) == 2

    for address in (0x06, 0x07, 0x20, 0xFF):
        assert read(cluster, address, tag=7) == model.error_result(7, 2)
    for address in (0x00, 0x03, 0x04, 0x05, 0x08, 0x17, 0x1F, 0x06, 0x40):
        cluster.command(model.write_command(9, address, 1))
        assert cluster.register_results.pop() == model.error_result(9, 2)

    cluster.command(model.write_command(3, model.REG_SEED, 0x12345678))
    cluster.command(model.write_command(4, model.REG_CTRL, 0))
    assert cluster.register_results == []
    assert read(cluster, model.REG_SEED) == model.register_result(1, 0x12345678)


def test_reads_return_in_command_order():
    cluster = model.Cluster()
    cluster.command(model.read_command(1, model.REG_SEED))
    cluster.command(model.write_command(2, model.REG_SEED, 5))
    cluster.command(model.read_command(3, model.REG_SEED))
    cluster.command(model.read_command(4, 0x30))
    assert cluster.register_results == [
        model.register_result(1, model.SEED_RESET),
        model.register_result(3, 5),
        model.error_result(4, 2),
    ]


def test_bist_refused_while_a_queue_holds_an_edge():
    cluster = model.Cluster({1: [1], 2: [1]})
    assert cluster.command(model.edge_command(5, 33, 1, 2))
    cluster.command(model.write_command(8, model.REG_CTRL, 1))
    assert cluster.register_results.pop() == model.error_result(8, 3)
    assert read(cluster, model.REG_BIST) == model.register_result(1, 1 << 9)
    assert read(cluster, model.REG_STATUS) == model.register_result(1, 0xFFFF & ~((1 << 5) | (1 << 13)))

    cluster.run()
    cluster.command(model.write_command(9, model.REG_CTRL, 1))
    assert cluster.register_results == []
    assert read(cluster, model.REG_BIST) == model.register_result(1, 0xF)


def test_bist_start_with_clear_waits_and_is_accepted():
    cluster = model.Cluster({1: [1], 2: [1]})
    cluster.command(model.edge_command(3, 1, 1, 2))
    cluster.command(model.write_command(2, model.REG_CTRL, 3))
    assert cluster.register_results == []
    assert cluster.tile_results[3] == [model.count_result(3, 1, 1, 1)]
    assert read(cluster, model.REG_BIST) == model.register_result(1, 0xF)


def test_bist_with_stuck_cells():
    cluster = model.Cluster()
    cluster.srams[1].faults = [(0x5A, 17, 0)]
    cluster.srams[3].faults = [(0xC3, 2, 1)]
    cluster.command(model.write_command(1, model.REG_CTRL, 1))
    assert read(cluster, model.REG_BIST) == model.register_result(1, 0xF | (0b1010 << 4))
    assert read(cluster, model.REG_BIST_ADDR) == model.register_result(1, (0xC3 << 24) | (0x5A << 8))


def test_bist_state_cleared_by_reset():
    cluster = model.Cluster()
    cluster.srams[0].faults = [(3, 3, 1)]
    cluster.command(model.write_command(1, model.REG_CTRL, 1))
    cluster.reset()
    assert read(cluster, model.REG_BIST) == model.register_result(1, 0)
    assert read(cluster, model.REG_BIST_ADDR) == model.register_result(1, 0)


def test_queue_full_and_result_order():
    generator = random.Random(7)
    lists = {v: generator.sample(range(500), 40) for v in range(16)}
    cluster = model.Cluster(lists)
    edges = [(generator.randrange(16), generator.randrange(16)) for _ in range(130)]
    for tag, (a, b) in enumerate(edges[:128]):
        assert cluster.command(model.edge_command(2, tag, a, b))
    assert not cluster.command(model.edge_command(2, 128, *edges[128]))
    assert cluster.command(model.edge_command(6, 500, 1, 2))

    cluster.step(2)
    assert cluster.command(model.edge_command(2, 128, *edges[128]))
    assert not cluster.command(model.edge_command(2, 129, *edges[129]))
    cluster.run()
    assert cluster.command(model.edge_command(2, 129, *edges[129]))
    cluster.run()

    words = cluster.tile_results[2]
    assert [(word >> 48) & 0x7FF for word in words] == list(range(130))
    for word, (a, b) in zip(words, edges):
        assert word >> 62 == 0
        assert (word >> 59) & 7 == 2
        assert word & 0xFFFFFFFF == len(set(lists[a]) & set(lists[b]))
    assert cluster.tile_results[6][0] & 0xFFFFFFFF == len(set(lists[1]) & set(lists[2]))


def test_table_clear_waits_for_queued_edges():
    lists = reuse_lists()
    cluster = model.Cluster(lists)
    cluster.command(model.edge_command(0, 1, 10, 20))
    cluster.command(model.edge_command(0, 2, 10, 30))
    cluster.command(model.write_command(3, model.REG_CTRL, 2))
    cluster.command(model.edge_command(0, 4, 10, 40))
    cluster.run()
    chunks = [(word >> 32) & 0xFFFF for word in cluster.tile_results[0]]
    assert chunks == [1, 0, 1]


def test_probe_counters_and_counter_clear():
    lists = reuse_lists()
    cluster = model.Cluster(lists)
    cluster.command(model.edge_command(4, 1, 50, 20))
    cluster.command(model.edge_command(4, 2, 10, 30))
    cluster.run()
    cluster.discard_stale(4, 3)
    cluster.add_busy(4, 100)
    assert read(cluster, model.REG_PROBES + 4) == model.register_result(1, 2 * 25 + 20)
    assert read(cluster, model.REG_STALE + 4) == model.register_result(1, 3)
    assert read(cluster, model.REG_BUSY + 4) == model.register_result(1, 100)

    cluster.command(model.write_command(2, model.REG_CTRL, 4))
    for base in (model.REG_PROBES, model.REG_BUSY, model.REG_STALE):
        assert read(cluster, base + 4) == model.register_result(1, 0)

    cluster.discard_stale(4, 0xFFFFFFFF)
    cluster.discard_stale(4, 2)
    assert read(cluster, model.REG_STALE + 4) == model.register_result(1, 1)


def test_seed_and_tables_after_reset():
    lists = reuse_lists()
    cluster = model.Cluster(lists)
    cluster.command(model.write_command(1, model.REG_SEED, 77))
    cluster.command(model.edge_command(1, 2, 10, 20))
    cluster.run()
    cluster.reset()
    assert read(cluster, model.REG_SEED) == model.register_result(1, model.SEED_RESET)
    cluster.command(model.write_command(1, model.REG_SEED, 77))
    cluster.command(model.edge_command(1, 3, 10, 30))
    cluster.run()
    assert (cluster.tile_results[1][0] >> 32) & 0xFFFF == 1


def test_result_fields():
    word = model.count_result(5, 0x7FF, 0xDEADBEEF, 0x1234)
    assert word == (5 << 59) | (0x7FF << 48) | (0x1234 << 32) | 0xDEADBEEF
    assert model.register_result(3, 0xFFFFFFFF) == (1 << 62) | (3 << 48) | 0xFFFFFFFF
    assert model.error_result(1, 3) == (2 << 62) | (1 << 48) | 3
    assert model.edge_command(7, 0x400, 0xABCDEF, 0x123456) == (7 << 59) | (0x400 << 48) | (0xABCDEF << 24) | 0x123456


def test_command_line(capsys):
    assert model.main(["hash", "1", "--seed", "0"]) == 0
    assert "bank 5 slot 3" in capsys.readouterr().out
    assert model.main(["random", "--edges", "20", "--degree", "150"]) == 0
    assert model.main(["bist", "--fault", "9:1:1"]) == 0
    assert "address 9" in capsys.readouterr().out
    assert model.main(["--entries", "12", "spill", "--lists", "10"]) == 0
    assert "of 72 IDs" in capsys.readouterr().out
