ROWS = 64
SEGMENTS = 48
PAIRS = 24
PARTITIONS = 4


def channel_place(row, pair):
    """(macro, address) of the channel word holding pair `pair` of row `row`."""
    return (row + pair) % 6, 4 * row + pair // 6


def extrinsic_place(row, segment):
    """(group, macro in the group, address) of the extrinsic word of segment `segment` of row `row`."""
    return (row + segment) % 4, (segment // 16 + row) % 3, 16 * (segment % 16) + row // 4


def collisions(place, keys):
    """Keys that share a place with an earlier key."""
    seen = {}
    clashes = []
    for key in keys:
        where = place(*key)
        if where in seen:
            clashes.append((seen[where], key))
        seen[where] = key
    return clashes


def word_collisions(channel=channel_place, extrinsic=extrinsic_place):
    clashes = collisions(channel, [(row, pair) for row in range(ROWS) for pair in range(PAIRS)])
    clashes += collisions(extrinsic, [(row, segment) for row in range(ROWS) for segment in range(SEGMENTS)])
    return clashes


def access_sets():
    """Every set of four (row, segment) words that the partitions or the unload read in one cycle."""
    sets = []
    for segment in range(SEGMENTS):
        for k in range(ROWS // PARTITIONS):
            sets.append(("row order", [(4 * k + p, segment) for p in range(PARTITIONS)]))
    for row in range(ROWS):
        for g in range(SEGMENTS // PARTITIONS):
            sets.append(("column order", [(row, 4 * g + p) for p in range(PARTITIONS)]))
        for j in range(SEGMENTS // 4):
            sets.append(("unload", [(row, 4 * j + n) for n in range(4)]))
    return sets


def bank_conflicts(channel=channel_place, extrinsic=extrinsic_place):
    """Cycles in which two words of one access set meet in one extrinsic group or one channel macro.

    Two segments of one pair share a channel word, so they are read once and do not count as a conflict.
    """
    conflicts = []
    for kind, words in access_sets():
        groups = [extrinsic(row, segment)[0] for row, segment in words]
        if len(set(groups)) != len(groups):
            conflicts.append((kind, "extrinsic", words))
        if kind == "unload":
            continue
        channel_words = {(row, segment // 2) for row, segment in words}
        macros = [channel(row, pair)[0] for row, pair in channel_words]
        if len(set(macros)) != len(macros):
            conflicts.append((kind, "channel", words))
    return conflicts
