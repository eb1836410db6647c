import numpy as np

import code_tables as tables
import decoder


def row_matrix():
    """Parity-check matrix of the row code, 192 x 3072."""
    matrix = np.zeros((decoder.LAYERS * decoder.LANES, decoder.BITS), dtype=np.uint8)
    for layer in range(decoder.LAYERS):
        for check in range(decoder.LANES):
            matrix[decoder.LANES * layer + check, decoder.ROW_EDGE_BIT[layer, check]] = 1
    return matrix


def column_matrix():
    """Parity-check matrix of the column code, 24 x 64."""
    matrix = np.zeros((len(tables.COLUMN_CHECK_ROW), decoder.ROWS), dtype=np.uint8)
    for check, rows in enumerate(tables.COLUMN_CHECK_ROW):
        matrix[check, rows] = 1
    return matrix


class SystematicEncoder:
    """Encoder from a parity-check matrix. Information bits sit on the columns without a pivot."""

    def __init__(self, matrix):
        reduced = np.array(matrix, dtype=np.uint8) & 1
        checks, length = reduced.shape
        pivots = []
        rank = 0
        for column in range(length):
            if rank == checks:
                break
            candidates = np.nonzero(reduced[rank:, column])[0]
            if candidates.size == 0:
                continue
            pivot = rank + candidates[0]
            if pivot != rank:
                reduced[[rank, pivot]] = reduced[[pivot, rank]]
            hits = np.nonzero(reduced[:, column])[0]
            hits = hits[hits != rank]
            reduced[hits] ^= reduced[rank]
            pivots.append(column)
            rank += 1
        self.matrix = np.array(matrix, dtype=np.uint8) & 1
        self.length = length
        self.rank = rank
        self.pivots = np.array(pivots, dtype=np.int64)
        self.information = np.array(sorted(set(range(length)) - set(pivots)), dtype=np.int64)
        self.dimension = self.information.size
        self.parity_map = reduced[:rank][:, self.information].astype(np.int64)

    def encode(self, data):
        data = np.asarray(data, dtype=np.int64) & 1
        codeword = np.zeros(data.shape[:-1] + (self.length,), dtype=np.int64)
        codeword[..., self.information] = data
        codeword[..., self.pivots] = (data @ self.parity_map.T) % 2
        return codeword

    def syndrome(self, codeword):
        return (np.asarray(codeword, dtype=np.int64) @ self.matrix.T.astype(np.int64)) % 2


class ProductEncoder:
    """Blocks of 64 x 3072 bits whose rows are row codewords and whose columns are column codewords."""

    def __init__(self):
        self.row = SystematicEncoder(row_matrix())
        self.column = SystematicEncoder(column_matrix())
        self.shape = (self.column.dimension, self.row.dimension)

    def encode(self, data):
        data = np.asarray(data, dtype=np.int64)
        assert data.shape == self.shape
        rows = self.row.encode(data)
        return self.column.encode(rows.T).T

    def random_block(self, rng):
        return self.encode(rng.integers(0, 2, size=self.shape))
