#==============================================================================
# inputs.py : mailbox words of the host case
#==============================================================================

import random

REQUEST_WORDS = 20


def case(lanes):
    generator = random.Random(5)
    request = [generator.getrandbits(32) for _ in range(REQUEST_WORDS)]
    return {"mbox_in": [REQUEST_WORDS] + request + [0xC0FFEE01]}
