#==============================================================================
# inputs.py : coefficients and samples of the filter workload
#==============================================================================

import random


def case(lanes):
    iterations = (1536 + 4 * lanes - 1) // (4 * lanes)
    taps = 4 * lanes * iterations
    return {
        "workload_macs": 2 * lanes * taps,
        "cycle_word": 0,
    }


def data(lanes, symbols):
    generator = random.Random(8)
    halfwords = {}

    # The loads of the last passes run three blocks beyond the taps.
    count = symbols["TAPS"] + 3 * lanes
    regions = [(symbols[name], 2 * count) for name in ("COEFFS", "SAMPLES_X", "SAMPLES", "COEFFS_Y")]
    regions.append((symbols["RESULTS"], 8 * lanes))
    regions.sort()
    for (start, size), (following, _) in zip(regions, regions[1:]):
        if start + size > following:
            raise ValueError("fir: data regions at 0x%04x and 0x%04x overlap" % (start, following))

    coefficients = [generator.randint(-4096, 4095) for _ in range(count)]
    samples = [generator.randint(-16384, 16383) for _ in range(count)]
    for index in range(count):
        halfwords[symbols["COEFFS"] + 2 * index] = coefficients[index]
        halfwords[symbols["COEFFS_Y"] + 2 * index] = coefficients[index]
        halfwords[symbols["SAMPLES"] + 2 * index] = samples[index]
        halfwords[symbols["SAMPLES_X"] + 2 * index] = samples[index]
    return {"halfwords": halfwords}
