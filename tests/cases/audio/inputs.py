#==============================================================================
# inputs.py : stereo input words of the audio case
#==============================================================================

import random

BLOCKS = 12


def case(lanes):
    generator = random.Random(21)
    frames = BLOCKS * lanes
    return {
        "aud_in0": [generator.getrandbits(32) for _ in range(frames)],
        "aud_in1": [generator.getrandbits(32) for _ in range(frames)],
    }
