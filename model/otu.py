# OTU lane frame and receive path

FRAME_WORDS = 4080
ROW_WORDS = 1020
PAYLOAD_FIRST = 4
PAYLOAD_LAST = 955
PAYLOAD_WORDS_PER_FRAME = 4 * (PAYLOAD_LAST - PAYLOAD_FIRST + 1)
FAS = bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28])
MASK32 = 0xFFFFFFFF


def is_payload(position):
    column = position % ROW_WORDS
    return PAYLOAD_FIRST <= column <= PAYLOAD_LAST


class Prbs31:
    """PRBS-31 of ITU-T O.150: the register of x^31 + x^28 + 1, sent inverted.

    The seed is the register's state and not the output, so all ones is a valid seed.
    """

    def __init__(self, seed=0x7FFFFFFF):
        self.history = seed & 0x7FFFFFFF
        if self.history == 0:
            raise ValueError("PRBS-31 seed must not be zero")

    def bit(self):
        value = ((self.history >> 27) ^ (self.history >> 30)) & 1
        self.history = ((self.history << 1) | value) & 0x7FFFFFFF
        return value ^ 1

    def word(self):
        value = 0
        for _ in range(32):
            value = (value << 1) | self.bit()
        return value


class Prbs31Checker:
    """Self-synchronizing checker: predicts each bit as the inverted XOR of the received bits 28 and 31 earlier."""

    def __init__(self):
        self.history = 0
        self.seen = 0
        self.errors = 0

    def word(self, value):
        for index in range(31, -1, -1):
            bit = (value >> index) & 1
            if self.seen >= 31:
                predicted = ((self.history >> 27) ^ (self.history >> 30) ^ 1) & 1
                self.errors += predicted ^ bit
            self.history = ((self.history << 1) | bit) & 0x7FFFFFFF
            self.seen += 1


def scrambler_bits(count):
    """G.709 frame-synchronous scrambler sequence, 1 + x + x^3 + x^12 + x^16, from all ones."""
    sequence = [1] * 16
    while len(sequence) < count:
        n = len(sequence)
        sequence.append(sequence[n - 1] ^ sequence[n - 3] ^ sequence[n - 12] ^ sequence[n - 16])
    return sequence[:count]


def scrambler_words():
    """Words to XOR into one lane frame, zero over the FAS bytes."""
    bits = scrambler_bits(FRAME_WORDS * 32 - 48)
    stream = [0] * 48 + bits
    words = []
    for position in range(FRAME_WORDS):
        value = 0
        for bit in stream[32 * position:32 * position + 32]:
            value = (value << 1) | bit
        words.append(value)
    return words


SCRAMBLER = None


def scrambler():
    global SCRAMBLER
    if SCRAMBLER is None:
        SCRAMBLER = scrambler_words()
    return SCRAMBLER


def frame(number, payload_word, scramble=True):
    """One lane frame. payload_word() gives the next payload word; overhead carries MFAS only."""
    words = [0] * FRAME_WORDS
    words[0] = int.from_bytes(FAS[0:4], "big")
    words[1] = (int.from_bytes(FAS[4:6], "big") << 16) | ((number & 0xFF) << 8)
    for position in range(FRAME_WORDS):
        if is_payload(position):
            words[position] = payload_word()
    if scramble:
        mask = scrambler()
        words = [word ^ key for word, key in zip(words, mask)]
    return words


def serialize(words, offset):
    """Words of a stream delayed by offset bits (0..31), as a SerDes would present them."""
    output = []
    previous = 0
    for word in words:
        joined = (previous << 32) | word
        output.append((joined >> offset) & MASK32)
        previous = word
    return output


class Framer:
    """Frame alignment at any bit offset: two frames to lock, five bad FAS to lose it."""

    def __init__(self):
        self.framed = False
        self.offset = None
        self.position = None
        self.good = 0
        self.bad = 0

    @staticmethod
    def find(words):
        target = int.from_bytes(FAS, "big")
        for index in range(len(words) - 2):
            joined = (words[index] << 64) | (words[index + 1] << 32) | words[index + 2]
            for shift in range(32):
                if (joined >> (48 - shift)) & 0xFFFFFFFFFFFF == target:
                    return index, shift
        return None

    def align(self, words):
        """Search a stream, then give (framed, aligned words from the first FAS on)."""
        found = self.find(words)
        if found is None:
            return False, []
        index, shift = found
        aligned = []
        for position in range(index, len(words) - 1):
            joined = (words[position] << 32) | words[position + 1]
            aligned.append((joined >> (32 - shift)) & MASK32)
        frames = len(aligned) // FRAME_WORDS
        target = int.from_bytes(FAS[0:4], "big")
        hits = 0
        for number in range(frames):
            if aligned[number * FRAME_WORDS] == target:
                hits += 1
        self.framed = hits >= 2
        self.offset = shift
        return self.framed, aligned


def receive(words, descramble=True):
    """Align, descramble and check a lane stream. Returns (framed, payload words, PRBS error bits)."""
    framer = Framer()
    framed, aligned = framer.align(words)
    mask = scrambler()
    checker = Prbs31Checker()
    payload = []
    for index, word in enumerate(aligned):
        position = index % FRAME_WORDS
        if descramble:
            word ^= mask[position]
        if is_payload(position):
            payload.append(word)
            checker.word(word)
    return framed, payload, checker.errors
