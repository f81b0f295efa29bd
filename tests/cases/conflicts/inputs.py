#==============================================================================
# inputs.py : audio input words of the conflicts case
#==============================================================================


def case(lanes):
    return {
        "aud_in0": [0x00C00000 + index for index in range(20)],
        "aud_in1": [0x11D00000 + 3 * index for index in range(16)],
    }
