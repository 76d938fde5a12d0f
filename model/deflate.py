# DEFLATE code tables, bit writer and decoder for the encoder's packets

LENGTH_BASE = (3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258)
LENGTH_EXTRA = (0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0)
DISTANCE_BASE = (1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
                 257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
                 8193, 12289, 16385, 24577)
DISTANCE_EXTRA = (0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
                  7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13)

END_OF_BLOCK = 256
FIRST_LENGTH_SYMBOL = 257

# Header bits 1, 1, 0 (final block, fixed codes) as sent from bit 0 upward
HEADER = (0b011, 3)


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def fixed_code(symbol):
    """DEFLATE fixed literal/length code of a symbol, most significant bit first."""
    if symbol < 144:
        return 0x30 + symbol, 8
    if symbol < 256:
        return 0x190 + symbol - 144, 9
    if symbol < 280:
        return symbol - 256, 7
    return 0xC0 + symbol - 280, 8


def length_symbol(length):
    for index in range(len(LENGTH_BASE) - 1, -1, -1):
        if length >= LENGTH_BASE[index]:
            return index
    raise ValueError(f"length {length} below 3")


def distance_symbol(distance):
    for index in range(len(DISTANCE_BASE) - 1, -1, -1):
        if distance >= DISTANCE_BASE[index]:
            return index
    raise ValueError(f"distance {distance} below 1")


def _length_bits(length):
    index = length_symbol(length)
    code, width = fixed_code(FIRST_LENGTH_SYMBOL + index)
    bits = reverse_bits(code, width)
    bits |= (length - LENGTH_BASE[index]) << width
    return bits, width + LENGTH_EXTRA[index]


def _distance_bits(distance):
    index = distance_symbol(distance)
    bits = reverse_bits(index, 5)
    bits |= (distance - DISTANCE_BASE[index]) << 5
    return bits, 5 + DISTANCE_EXTRA[index]


# Codes as sent (bit 0 first), indexed by match length 3..258 and distance 1..32768
LENGTH_CODES = [None] * 3 + [_length_bits(n) for n in range(3, 259)]
DISTANCE_CODES = [None] + [_distance_bits(d) for d in range(1, 32769)]
END_OF_BLOCK_CODE = (0, 7)


def match_code(length, distance):
    length_bits, length_width = LENGTH_CODES[length]
    distance_bits, distance_width = DISTANCE_CODES[distance]
    return length_bits | (distance_bits << length_width), length_width + distance_width


def literal_code(entry):
    """Code bits (as sent) and width of a literal table entry."""
    width = ((entry >> 16) & 0xF) + 1
    return entry & ((1 << width) - 1), width


def fixed_literal_table():
    """The 256 table entries that reproduce DEFLATE's fixed literal codes."""
    table = []
    for byte in range(256):
        code, width = fixed_code(byte)
        table.append(reverse_bits(code, width) | ((width - 1) << 16))
    return table


class BitWriter:
    def __init__(self):
        self.data = bytearray()
        self.accumulator = 0
        self.pending = 0
        self.total = 0

    def write(self, bits, width):
        self.accumulator |= bits << self.pending
        self.pending += width
        self.total += width
        while self.pending >= 8:
            self.data.append(self.accumulator & 0xFF)
            self.accumulator >>= 8
            self.pending -= 8

    def getvalue(self):
        if self.pending:
            return bytes(self.data) + bytes([self.accumulator & 0xFF])
        return bytes(self.data)


class InflateError(ValueError):
    pass


def _decode_table(literal_table):
    codes = {}
    for byte, entry in enumerate(literal_table):
        bits, width = literal_code(entry)
        codes[(width, bits)] = byte
    for symbol in range(END_OF_BLOCK, 286):
        code, width = fixed_code(symbol)
        codes[(width, reverse_bits(code, width))] = symbol
    if len(codes) != 256 + 30:
        raise InflateError("literal table codes collide with each other or the length codes")
    for width, bits in codes:
        for shorter in range(1, width):
            if (shorter, bits & ((1 << shorter) - 1)) in codes:
                raise InflateError("literal table is not prefix-free with the length codes")
    return codes


def inflate(packet, literal_table):
    """Decode one packet (header, codes, end of block, zero padding) into its bytes."""
    codes = _decode_table(literal_table)
    size = len(packet) * 8
    position = 0

    def read(width):
        nonlocal position
        if position + width > size:
            raise InflateError("stream ends inside a code")
        value = 0
        for i in range(width):
            bit = (packet[(position + i) >> 3] >> ((position + i) & 7)) & 1
            value |= bit << i
        position += width
        return value

    if read(3) != HEADER[0]:
        raise InflateError("header is not final block with fixed codes")

    output = bytearray()
    while True:
        bits = 0
        width = 0
        while True:
            bits |= read(1) << width
            width += 1
            symbol = codes.get((width, bits))
            if symbol is not None:
                break
            if width > 16:
                raise InflateError(f"no code matches at bit {position}")
        if symbol < 256:
            output.append(symbol)
            continue
        if symbol == END_OF_BLOCK:
            break
        index = symbol - FIRST_LENGTH_SYMBOL
        length = LENGTH_BASE[index] + read(LENGTH_EXTRA[index])
        distance_index = reverse_bits(read(5), 5)
        if distance_index >= len(DISTANCE_BASE):
            raise InflateError(f"distance code {distance_index}")
        distance = DISTANCE_BASE[distance_index] + read(DISTANCE_EXTRA[distance_index])
        if distance > len(output):
            raise InflateError(f"distance {distance} reaches before the stream start")
        for _ in range(length):
            output.append(output[-distance])

    # padding to the byte, then nothing
    if (size - position) >= 8:
        raise InflateError(f"{(size - position) // 8} bytes follow the end-of-block code")
    if read(size - position) != 0:
        raise InflateError("padding bits are not zero")
    return bytes(output)
