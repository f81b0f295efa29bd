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

    # The coefficient load of the last pass reads one vector beyond the taps.
    for tap in range(symbols["TAPS"] + lanes):
        halfwords[symbols["COEFFS"] + 2 * tap] = generator.randint(-4096, 4095)
    for index in range(symbols["TAPS"] + 3 * lanes):
        halfwords[symbols["SAMPLES"] + 2 * index] = generator.randint(-16384, 16383)
    return {"halfwords": halfwords}
