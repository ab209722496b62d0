# Deskew, bonded PRBS-31 check and mask check

import otu

FRAME_WORDS = otu.FRAME_WORDS
MAX_LEAD = 127


def leads(positions):
    """Each lane's lead over the lane that lags all others by at most 127 words, or None."""
    for lagging in positions:
        ahead = [(position - lagging) % FRAME_WORDS for position in positions]
        if max(ahead) <= MAX_LEAD:
            return ahead
    return None


def reassemble(lanes):
    """The bonded client: for each payload position, lane 0's word, then lanes 1, 2 and 3."""
    client = []
    for words in zip(*lanes):
        client.extend(words)
    return client


def bonded_errors(lanes):
    """Error bits of the bonded checker; the first 128-bit block only loads the history."""
    checker = otu.Prbs31Checker()
    client = reassemble(lanes)
    for word in client[:4]:
        checker.word(word)
    checker.errors = 0
    for word in client[4:]:
        checker.word(word)
    return checker.errors


def stripe(count, seed=0x2B3C4D5E):
    """Four lanes of payload words cut from one client PRBS-31."""
    prbs = otu.Prbs31(seed)
    lanes = [[], [], [], []]
    for _ in range(count):
        for lane in range(4):
            lanes[lane].append(prbs.word())
    return lanes


def mask_address(mask_set, lane, band, kind):
    return mask_set * 32 + lane * 8 + band * 2 + kind


def mask_fails(table, mask_set, lane, band, pp, ms):
    """A result fails when either value is above its limit; the pp limit uses bits 23:0."""
    pp_limit = table[mask_address(mask_set, lane, band, 0)] & 0xFFFFFF
    ms_limit = table[mask_address(mask_set, lane, band, 1)] & 0xFFFFFFFF
    return pp > pp_limit or ms > ms_limit
