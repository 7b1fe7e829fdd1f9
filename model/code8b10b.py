# A code group is held as a 10-bit integer with bit a, the first sent, in
# bit 9 and bit j in bit 0.

# 5b/6b, (RD-, RD+) as abcdei
SIX = [
    (0b100111, 0b011000), (0b011101, 0b100010), (0b101101, 0b010010), (0b110001, 0b110001),
    (0b110101, 0b001010), (0b101001, 0b101001), (0b011001, 0b011001), (0b111000, 0b000111),
    (0b111001, 0b000110), (0b100101, 0b100101), (0b010101, 0b010101), (0b110100, 0b110100),
    (0b001101, 0b001101), (0b101100, 0b101100), (0b011100, 0b011100), (0b010111, 0b101000),
    (0b011011, 0b100100), (0b100011, 0b100011), (0b010011, 0b010011), (0b110010, 0b110010),
    (0b001011, 0b001011), (0b101010, 0b101010), (0b011010, 0b011010), (0b111010, 0b000101),
    (0b110011, 0b001100), (0b100110, 0b100110), (0b010110, 0b010110), (0b110110, 0b001001),
    (0b001110, 0b001110), (0b101110, 0b010001), (0b011110, 0b100001), (0b101011, 0b010100),
]
SIX_K28 = (0b001111, 0b110000)

# 3b/4b, (RD-, RD+) as fghj
FOUR_D = [
    (0b1011, 0b0100), (0b1001, 0b1001), (0b0101, 0b0101), (0b1100, 0b0011),
    (0b1101, 0b0010), (0b1010, 0b1010), (0b0110, 0b0110), (0b1110, 0b0001),
]
FOUR_D_ALT7 = (0b0111, 0b1000)
FOUR_K = [
    (0b1011, 0b0100), (0b0110, 0b1001), (0b1010, 0b0101), (0b1100, 0b0011),
    (0b1101, 0b0010), (0b0101, 0b1010), (0b1001, 0b0110), (0b0111, 0b1000),
]

K_CODES = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE]

K28_1 = 0x3C
K28_5 = 0xBC
K27_7 = 0xFB
K29_7 = 0xFD

COMMA_MINUS = 0b0011111010                     # K28.5 sent at RD-
COMMA_PLUS = 0b1100000101                      # K28.5 sent at RD+


def popcount(value):
    return bin(value).count("1")


def rd_after_six(bits, rd):
    ones = popcount(bits)
    if ones > 3 or bits == 0b000111:
        return 1
    if ones < 3 or bits == 0b111000:
        return -1
    return rd


def rd_after_four(bits, rd):
    ones = popcount(bits)
    if ones > 2 or bits == 0b0011:
        return 1
    if ones < 2 or bits == 0b1100:
        return -1
    return rd


def rd_after(code, rd):
    """Running disparity after a code group, by the sub-block rule."""
    rd = rd_after_six(code >> 4, rd)
    return rd_after_four(code & 0xF, rd)


def encode(byte, is_k, rd):
    """Return (code, rd after) for one byte at running disparity rd (-1 or +1)."""
    low = byte & 0x1F
    high = byte >> 5
    column = 0 if rd < 0 else 1
    if is_k:
        if byte not in K_CODES:
            raise ValueError("no such K code group: 0x%02X" % byte)
        six = SIX_K28[column] if low == 28 else SIX[low][column]
    else:
        six = SIX[low][column]
    rd_mid = rd_after_six(six, rd)
    column = 0 if rd_mid < 0 else 1
    if is_k:
        four = FOUR_K[high][column]
    elif high == 7 and ((rd_mid < 0 and low in (17, 18, 20)) or (rd_mid > 0 and low in (11, 13, 14))):
        four = FOUR_D_ALT7[column]
    else:
        four = FOUR_D[high][column]
    code = (six << 4) | four
    return code, rd_after_four(four, rd_mid)


def build_decode_table():
    table = {-1: {}, 1: {}}
    for rd in (-1, 1):
        for byte in range(256):
            code, rd_next = encode(byte, False, rd)
            table[rd][code] = (byte, False, rd_next)
        for byte in K_CODES:
            code, rd_next = encode(byte, True, rd)
            table[rd][code] = (byte, True, rd_next)
    return table


DECODE = build_decode_table()


def decode(code, rd):
    """Return (byte, is_k, status, rd after); status 'ok', 'disparity' or 'code'."""
    entry = DECODE[rd].get(code)
    if entry is not None:
        return entry[0], entry[1], "ok", entry[2]
    entry = DECODE[-rd].get(code)
    if entry is not None:
        return entry[0], entry[1], "disparity", rd_after(code, rd)
    return 0, False, "code", rd_after(code, rd)
