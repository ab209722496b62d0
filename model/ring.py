# Register-ring packets

NODE = 0x21

READ = 0
WRITE = 1
READ_REPLY = 2
WRITE_REPLY = 3

OK = 0
IN_RESET = 1
BAD_ADDRESS = 2
BUSY = 3
NO_ANSWER = 4

LENGTH = {READ: 2, WRITE: 6, READ_REPLY: 5, WRITE_REPLY: 1}


def header(kind, node, tag, status=0):
    return (kind << 14) | ((node & 0x3F) << 8) | ((tag & 0xF) << 4) | (status & 0xF)


def fields(word):
    return {"kind": word >> 14, "node": (word >> 8) & 0x3F, "tag": (word >> 4) & 0xF, "status": word & 0xF}


def data_words(data):
    return [(data >> shift) & 0xFFFF for shift in (0, 16, 32, 48)]


def read_request(address, tag):
    return [header(READ, NODE, tag), address & 0xFFFF]


def write_request(address, data, tag):
    return [header(WRITE, NODE, tag), address & 0xFFFF] + data_words(data)


def read_reply(tag, data, status=OK):
    return [header(READ_REPLY, NODE, tag, status)] + data_words(data if status == OK else 0)


def write_reply(tag, status=OK):
    return [header(WRITE_REPLY, NODE, tag, status)]


def lane_address(lane, local):
    return 0x1000 + 0x400 * lane + local


def target(address):
    """Which target a ring word address decodes to."""
    if address < 0x100:
        return "top"
    if address < 0x200:
        return "mask"
    if address < 0x300:
        return "capture0"
    if address < 0x400:
        return "capture1"
    if 0x1000 <= address < 0x2000:
        return "lane%d" % ((address >> 10) & 3)
    return "bad"


def split(words):
    """Cut a stream of valid ring words into packets by the kind in each header."""
    packets = []
    index = 0
    while index < len(words):
        length = LENGTH[words[index] >> 14]
        packets.append(words[index:index + length])
        index += length
    return packets
