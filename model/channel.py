import numpy as np

THRESHOLD = 0.35


def bpsk(bits):
    """Data 0 is sent as +1."""
    return 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)


def sigma_from_ebn0(ebn0_db, rate):
    return float(np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0))))


def awgn(symbols, sigma, rng):
    return symbols + sigma * rng.standard_normal(np.shape(symbols))


def quantize(received, threshold=THRESHOLD):
    """2-bit soft read {reliable, hard}: hard = 1 where y < 0, reliable = 1 where |y| > threshold."""
    received = np.asarray(received)
    hard = (received < 0).astype(np.int64)
    reliable = (np.abs(received) > threshold).astype(np.int64)
    return 2 * reliable + hard


def transmit(bits, sigma, rng, threshold=THRESHOLD):
    return quantize(awgn(bpsk(bits), sigma, rng), threshold)
