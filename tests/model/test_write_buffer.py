import array_map
import write_buffer


def test_buffers_hold_every_pass():
    assert write_buffer.peak_occupancy(False) <= write_buffer.WRITE_BUFFER_DEPTH
    assert write_buffer.peak_occupancy(True) <= write_buffer.WRITE_BUFFER_DEPTH


# The review's map, with every row of a segment in one macro of its group, overflows in the column pass.
def test_single_macro_segments_overflow():
    def one_macro(row, segment):
        return (row + segment) % 4, segment // 16, 16 * (segment % 16) + row // 4
    assert write_buffer.peak_occupancy(True, one_macro) > write_buffer.WRITE_BUFFER_DEPTH
    assert array_map.word_collisions(extrinsic=one_macro) == []
