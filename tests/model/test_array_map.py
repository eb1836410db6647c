import array_map


# Seen to fail with the extrinsic address taken from row / 8. The bad maps below fail the other checks.
def test_every_word_has_its_own_place():
    assert array_map.word_collisions() == []


def test_partitions_hit_different_groups():
    assert array_map.bank_conflicts() == []


def test_bad_maps_rejected():
    # extrinsic group from the segment alone: the four partitions meet in one group in row order
    def by_segment(row, segment):
        return segment % 4, segment // 16, 16 * (segment % 16) + row // 4
    assert {kind for kind, *_ in array_map.bank_conflicts(extrinsic=by_segment)} == {"row order"}
    # extrinsic group from the row alone: they meet in column order and in the unload
    def by_row(row, segment):
        return row % 4, segment // 16, 16 * (segment % 16) + row // 4
    assert {kind for kind, *_ in array_map.bank_conflicts(extrinsic=by_row)} == {"column order", "unload"}
    # address from row / 8: two rows share a word
    def short_address(row, segment):
        return (row + segment) % 4, segment // 16, 16 * (segment % 16) + row // 8
    assert array_map.word_collisions(extrinsic=short_address)
    # channel macro from the pair alone: rows 4k to 4k + 3 meet in one macro
    def by_pair(row, pair):
        return pair % 6, 4 * row + pair // 6
    assert array_map.bank_conflicts(channel=by_pair)
