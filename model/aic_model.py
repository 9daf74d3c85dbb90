#!/usr/bin/env python3
# Dungun-AIC reference model

import argparse
import sys

TILES = 12
TAPS = 8
SLOT_CYCLES = 16

PRODUCT_BITS = 17
FIELD_BITS = 23
ROUNDED_BITS = 16
FIELD_DROP = 7
POWER_BITS = 29
WEIGHT_BITS = 16
TERM_BITS = 45
SUM_BITS = 49
OUTPUT_MAX = 65535
SHIFT_MAX = 63

# Register map
CONTROL = 0x000
STATUS = 0x001
ERROR = 0x002
WIDTH = 0x004
HEIGHT = 0x005
SHIFT = 0x006
KERNEL_SET = 0x007
BANK_BASE = (0x800, 0xC00)

RUNNING = 1 << 0
LOADING = 1 << 1
WIDTH_SET = 1 << 2
HEIGHT_SET = 1 << 3

WIDTH_ILLEGAL = 1 << 0
HEIGHT_ILLEGAL = 1 << 1
SHIFT_ILLEGAL = 1 << 2
SET_ILLEGAL = 1 << 3
START_REFUSED = 1 << 4
ADDRESS_UNMAPPED = 1 << 5
ERROR_BITS = 0x3F

SET_WORDS = 64
WEIGHT_WORD = 48


class WidthError(AssertionError):
    pass


def check_signed(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise WidthError(f"{what} {value} exceeds {bits} bits signed")
    return value


def check_unsigned(value, bits, what):
    if not 0 <= value < (1 << bits):
        raise WidthError(f"{what} {value} exceeds {bits} bits unsigned")
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Pixel and coefficient packing, {imag[7:0], real[7:0]}

def pack_complex(value):
    real, imag = value
    check_signed(real, 8, "real part")
    check_signed(imag, 8, "imaginary part")
    return ((imag & 0xFF) << 8) | (real & 0xFF)


def unpack_complex(word):
    return (to_signed(word, 8), to_signed(word >> 8, 8))


# Arithmetic

def round_half_even(value, drop):
    """Drop the low bits of an integer, rounding to nearest with ties to even."""
    if drop == 0:
        return value
    quotient = value >> drop
    remainder = value & ((1 << drop) - 1)
    half = 1 << (drop - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def product(pixel, coefficient):
    a, b = pixel
    c, d = coefficient
    real = check_signed(a * c - b * d, PRODUCT_BITS, "product real")
    imag = check_signed(a * d + b * c, PRODUCT_BITS, "product imag")
    return real, imag


def field(window, kernel):
    """Exact correlation of an 8 x 8 window with one kernel, window[i][j] = m(y+i, x+j)."""
    real = 0
    imag = 0
    for i in range(TAPS):
        window_row = window[i]
        kernel_row = kernel[i]
        for j in range(TAPS):
            p_real, p_imag = product(window_row[j], kernel_row[j])
            real += p_real
            imag += p_imag
    check_signed(real, FIELD_BITS, "field real")
    check_signed(imag, FIELD_BITS, "field imag")
    return real, imag


def rounded_field(value):
    real, imag = value
    real = check_signed(round_half_even(real, FIELD_DROP), ROUNDED_BITS, "rounded real")
    imag = check_signed(round_half_even(imag, FIELD_DROP), ROUNDED_BITS, "rounded imag")
    return real, imag


def power(rounded):
    real, imag = rounded
    return check_unsigned(real * real + imag * imag, POWER_BITS, "power")


def weighted_term(power_value, weight):
    check_unsigned(weight, WEIGHT_BITS, "weight")
    return check_unsigned(power_value * weight, TERM_BITS, "weighted term")


def output_value(total, shift):
    check_unsigned(total, SUM_BITS, "running sum")
    if not 0 <= shift <= SHIFT_MAX:
        raise ValueError(f"shift {shift} out of range")
    return min(round_half_even(total, shift), OUTPUT_MAX)


def running_sum(window, kernels, weights):
    total = 0
    for kernel, weight in zip(kernels, weights):
        total += weighted_term(power(rounded_field(field(window, kernel))), weight)
        check_unsigned(total, SUM_BITS, "running sum")
    return total


def window_at(pixels, x, y):
    return [pixels[y + i][x:x + TAPS] for i in range(TAPS)]


def intensity_sums(pixels, kernels, weights):
    """Running sums of every window position inside the swath, in raster order."""
    height = len(pixels)
    width = len(pixels[0])
    sums = []
    for y in range(height - TAPS + 1):
        for x in range(width - TAPS + 1):
            sums.append(running_sum(window_at(pixels, x, y), kernels, weights))
    return sums


def intensity_image(pixels, kernels, weights, shift):
    return [output_value(total, shift) for total in intensity_sums(pixels, kernels, weights)]


# Pixel stream

def swath_beats(pixels):
    beats = []
    for row in pixels:
        if len(row) % 2:
            raise ValueError("odd swath width")
        for x in range(0, len(row), 2):
            beats.append(pack_complex(row[x]) | (pack_complex(row[x + 1]) << 16))
    return beats


# Kernel banks

def bank_of_kernel(kernel_index):
    return kernel_index // 6, kernel_index % 6


def pack_set(kernels, weights):
    """Bank words of one kernel set, as {(bank, word offset in the set): 128-bit value}."""
    words = {}
    for index, kernel in enumerate(kernels):
        bank, local = bank_of_kernel(index)
        for i in range(TAPS):
            value = 0
            for j in range(TAPS):
                value |= pack_complex(kernel[i][j]) << (16 * j)
            words[(bank, 8 * local + i)] = value
    for bank in range(2):
        value = 0
        for local in range(6):
            value |= check_unsigned(weights[6 * bank + local], WEIGHT_BITS, "weight") << (16 * local)
        words[(bank, WEIGHT_WORD)] = value
    return words


def unpack_set(read_word):
    """Kernels and weights from a function read_word(bank, word offset in the set)."""
    kernels = []
    weights = []
    for index in range(TILES):
        bank, local = bank_of_kernel(index)
        kernel = []
        for i in range(TAPS):
            value = read_word(bank, 8 * local + i)
            kernel.append([unpack_complex(value >> (16 * j)) for j in range(TAPS)])
        kernels.append(kernel)
        weights.append((read_word(bank, WEIGHT_WORD) >> (16 * local)) & 0xFFFF)
    return kernels, weights


def bank_address(bank, word, part):
    return BANK_BASE[bank] + 4 * word + part


def word_parts(value):
    return [(value >> (32 * part)) & 0xFFFFFFFF for part in range(4)]


def set_writes(set_index, kernels, weights):
    """Register writes that store a kernel set, parts 0 to 3 of every word."""
    writes = []
    for (bank, offset), value in sorted(pack_set(kernels, weights).items()):
        word = SET_WORDS * set_index + offset
        for part, data in enumerate(word_parts(value)):
            writes.append((bank_address(bank, word, part), data))
    return writes


# Register map

class RegisterMap:
    """Register map and banks as the host sees them, with the start rules."""

    def __init__(self):
        self.banks = [dict(), dict()]
        self.staging = [None, None, None]
        self.reset_core()

    def reset_core(self):
        self.width = 0
        self.height = 0
        self.shift = 0
        self.kernel_set = 0
        self.width_set = False
        self.height_set = False
        self.error = 0
        self.running = False
        self.loading = False

    def status(self):
        value = 0
        value |= RUNNING if self.running else 0
        value |= LOADING if self.loading else 0
        value |= WIDTH_SET if self.width_set else 0
        value |= HEIGHT_SET if self.height_set else 0
        return value

    @staticmethod
    def legal_width(value):
        return 16 <= value <= 1024 and value % 2 == 0

    @staticmethod
    def legal_height(value):
        return 8 <= value <= 65535

    @staticmethod
    def legal_shift(value):
        return 0 <= value <= SHIFT_MAX

    @staticmethod
    def legal_set(value):
        return 0 <= value <= 3

    @staticmethod
    def unmapped(address):
        return address == 0x003 or 0x008 <= address <= 0x7FF

    def start(self):
        """Returns the working copies of an accepted start, or None when refused."""
        if self.running or not (self.width_set and self.height_set):
            self.error |= START_REFUSED
            return None
        self.running = True
        self.loading = True
        return (self.width, self.height, self.shift, self.kernel_set)

    def end_swath(self):
        self.running = False
        self.loading = False

    def end_loading(self):
        self.loading = False

    def write(self, address, data):
        """Carries out a register write; returns the working copies when it starts a swath."""
        check_unsigned(address, 12, "address")
        check_unsigned(data, 32, "write data")
        if address == CONTROL:
            return self.start() if data & 1 else None
        if address == STATUS:
            return None
        if address == ERROR:
            self.error &= ~data & ERROR_BITS
            return None
        if address == WIDTH:
            if self.legal_width(data):
                self.width = data
                self.width_set = True
            else:
                self.error |= WIDTH_ILLEGAL
            return None
        if address == HEIGHT:
            if self.legal_height(data):
                self.height = data
                self.height_set = True
            else:
                self.error |= HEIGHT_ILLEGAL
            return None
        if address == SHIFT:
            if self.legal_shift(data):
                self.shift = data
            else:
                self.error |= SHIFT_ILLEGAL
            return None
        if address == KERNEL_SET:
            if self.legal_set(data):
                self.kernel_set = data
            else:
                self.error |= SET_ILLEGAL
            return None
        if self.unmapped(address):
            self.error |= ADDRESS_UNMAPPED
            return None
        bank = (address - 0x800) >> 10
        word = (address >> 2) & 0xFF
        part = address & 3
        if part < 3:
            self.staging[part] = data
        else:
            if None in self.staging:
                raise ValueError("part 3 written before the staging register")
            low = self.staging[0] | (self.staging[1] << 32) | (self.staging[2] << 64)
            self.banks[bank][word] = (data << 96) | low
        return None

    def read(self, address):
        """Carries out a register read; None for a bank word that was never written."""
        check_unsigned(address, 12, "address")
        if address == CONTROL:
            return 0
        if address == STATUS:
            return self.status()
        if address == ERROR:
            return self.error
        if address == WIDTH:
            return self.width & 0x7FF
        if address == HEIGHT:
            return self.height & 0xFFFF
        if address == SHIFT:
            return self.shift & 0x3F
        if address == KERNEL_SET:
            return self.kernel_set & 0x3
        if self.unmapped(address):
            self.error |= ADDRESS_UNMAPPED
            return 0
        bank = (address - 0x800) >> 10
        word = (address >> 2) & 0xFF
        value = self.banks[bank].get(word)
        if value is None:
            return None
        return word_parts(value)[address & 3]

    def kernel_set_contents(self, set_index):
        def read_word(bank, offset):
            value = self.banks[bank].get(SET_WORDS * set_index + offset)
            if value is None:
                raise ValueError(f"set {set_index} word {offset} of bank {bank} never written")
            return value
        return unpack_set(read_word)


# Self-test

class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, got, want):
        if got == want:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name}: got {got}, expected {want}")

    def raises(self, name, function):
        try:
            function()
        except (WidthError, ValueError):
            self.passed += 1
            return
        self.failed += 1
        print(f"FAIL {name}: no error raised")


def zero_kernel():
    return [[(0, 0)] * TAPS for _ in range(TAPS)]


def self_test():
    test = SelfTest()

    # Check ties of the field rounding
    print("self-test: field rounding")
    for raw, want in [(64, 0), (192, 2), (320, 2), (448, 4), (-64, 0), (-192, -2),
                      (-320, -2), (65, 1), (63, 0), (-65, -1), (-63, 0), (127, 1), (-128, -1)]:
        test.expect(f"field {raw}", rounded_field((raw, -raw)), (want, round_half_even(-raw, 7)))
    test.expect("field tie 0.5 real", rounded_field((64, 0)), (0, 0))
    test.expect("field tie -1.5 imag", rounded_field((0, -192)), (0, -2))

    # Check ties and saturation of the output
    print("self-test: output rounding and saturation")
    for total, shift, want in [(3, 1, 2), (5, 1, 2), (1, 1, 0), (7, 1, 4), (6, 2, 2), (10, 2, 2),
                               (14, 2, 4), (9, 2, 2), (11, 2, 3), (12345, 0, 12345),
                               (65535, 0, 65535), (65536, 0, 65535), (131069, 1, 65534),
                               (131071, 1, 65535), (131070, 1, 65535), ((1 << 49) - 1, 63, 0),
                               ((1 << 49) - 1, 48, 2), (1 << 47, 48, 0), (3 << 47, 48, 2),
                               ((1 << 49) - 1, 33, 65535), ((1 << 48) + (1 << 32), 33, 32768)]:
        test.expect(f"output {total} >> {shift}", output_value(total, shift), want)
    test.raises("sum over 49 bits", lambda: output_value(1 << 49, 0))
    test.raises("shift 64", lambda: output_value(1, 64))

    # Check the largest power and the extreme products
    print("self-test: largest power")
    test.expect("largest power", power((16320, 16384)), 534777856)
    test.expect("power bound in 29 bits", power((-16320, -16384)) < (1 << POWER_BITS), True)
    test.expect("product real extreme", product((-128, -128), (-128, 127)), (32640, 128))
    test.expect("product imag extreme", product((-128, -128), (-128, -128)), (0, 32768))
    window = [[(-128, -128)] * TAPS for _ in range(TAPS)]
    real_kernel = [[(-128, 127)] * TAPS for _ in range(TAPS)]
    imag_kernel = [[(-128, -128)] * TAPS for _ in range(TAPS)]
    test.expect("field real extreme", field(window, real_kernel), (2088960, 8192))
    test.expect("rounded real extreme", rounded_field(field(window, real_kernel)), (16320, 64))
    test.expect("field imag extreme", field(window, imag_kernel), (0, 2097152))
    test.expect("rounded imag extreme", rounded_field(field(window, imag_kernel)), (0, 16384))
    test.expect("largest reachable power", power(rounded_field(field(window, imag_kernel))), 268435456)
    largest_sum = running_sum(window, [imag_kernel] * TILES, [65535] * TILES)
    test.expect("largest running sum", largest_sum, 211103011307520)
    test.expect("largest running sum in 49 bits", largest_sum < (1 << SUM_BITS), True)
    test.expect("largest sum >> 32", output_value(largest_sum, 32), 49151)
    test.expect("largest sum >> 47", output_value(largest_sum, 47), 1)
    test.expect("largest sum >> 0", output_value(largest_sum, 0), 65535)
    test.raises("weight over 16 bits", lambda: weighted_term(1, 65536))

    # Check a kernel that picks one pixel, at h(2, 3), against a 10 x 9 swath
    print("self-test: single-pixel kernel")
    pixels = [[(0, 0)] * 10 for _ in range(9)]
    pixels[3][5] = (100, -30)
    pixels[2][3] = (-64, 0)
    kernel = zero_kernel()
    kernel[2][3] = (2, 0)
    kernels = [kernel] + [zero_kernel()] * (TILES - 1)
    weights = [3] + [65535] * (TILES - 1)
    image = intensity_image(pixels, kernels, weights, 0)
    # Field (200, -60) rounds to (2, 0), power 4, term 12, at x = 5 - 3 and y = 3 - 2.
    expected = [0] * 6
    expected[3 * 1 + 2] = 12
    # Field (-128, 0) rounds to (-1, 0), power 1, term 3, at x = 0 and y = 0.
    expected[0] = 3
    test.expect("single pixel image", image, expected)
    test.expect("single pixel image >> 1", intensity_image(pixels, kernels, weights, 1), [2, 0, 0, 0, 0, 6])

    # Check a full complex product in the window
    kernel = zero_kernel()
    kernel[7][0] = (3, -4)
    pixels = [[(0, 0)] * 16 for _ in range(8)]
    pixels[7][1] = (50, 70)
    # (50 + 70i)(3 - 4i) = 430 + 10i, which rounds to (3, 0).
    image = intensity_image(pixels, [kernel] + [zero_kernel()] * 11, [1] + [0] * 11, 0)
    test.expect("complex product image", image, [0, 9] + [0] * 7)

    # Check pixel and bank packing
    print("self-test: packing")
    test.expect("pack pixel", pack_complex((-1, 2)), 0x02FF)
    test.expect("unpack pixel", unpack_complex(0x80FF), (-1, -128))
    test.expect("beats", swath_beats([[(1, 2), (-3, 4)] * 8]), [0x04FD0201] * 8)
    kernels = [zero_kernel() for _ in range(TILES)]
    kernels[0][0][1] = (1, -1)
    kernels[7][5][7] = (-128, 127)
    weights = list(range(1, 13))
    words = pack_set(kernels, weights)
    test.expect("bank 0 word 0", words[(0, 0)], 0xFF01 << 16)
    test.expect("bank 1 word 13", words[(1, 13)], 0x7F80 << 112)
    test.expect("bank 0 weights", words[(0, WEIGHT_WORD)], 0x0006_0005_0004_0003_0002_0001)
    test.expect("bank 1 weights", words[(1, WEIGHT_WORD)], 0x000C_000B_000A_0009_0008_0007)
    writes = set_writes(2, kernels, weights)
    test.expect("set write count", len(writes), 392)
    test.expect("first write", writes[0], (0x800 + 4 * 128, 0xFF010000))
    test.expect("bank 1 part 3", (0xC00 + 4 * (128 + 13) + 3, 0x7F800000) in writes, True)
    registers = RegisterMap()
    for address, data in writes:
        registers.write(address, data)
    test.expect("set round trip", registers.kernel_set_contents(2), (kernels, weights))

    # Check the register rules
    print("self-test: register map")
    registers = RegisterMap()
    test.expect("reset status", registers.read(STATUS), 0)
    test.expect("start refused", registers.write(CONTROL, 1), None)
    test.expect("refused error", registers.read(ERROR), START_REFUSED)
    registers.write(ERROR, 0)
    test.expect("write 0 to error", registers.read(ERROR), START_REFUSED)
    registers.write(ERROR, START_REFUSED)
    test.expect("clear error", registers.read(ERROR), 0)
    for address, data, bit in [(WIDTH, 15, WIDTH_ILLEGAL), (WIDTH, 1026, WIDTH_ILLEGAL),
                               (WIDTH, 0x80000010, WIDTH_ILLEGAL), (HEIGHT, 7, HEIGHT_ILLEGAL),
                               (HEIGHT, 65536, HEIGHT_ILLEGAL), (SHIFT, 64, SHIFT_ILLEGAL),
                               (KERNEL_SET, 4, SET_ILLEGAL)]:
        registers.write(address, data)
        test.expect(f"illegal {address:#x} {data:#x}", (registers.read(address), registers.read(ERROR)), (0, bit))
        registers.write(ERROR, 0xFFFFFFFF)
    registers.write(WIDTH, 1024)
    test.expect("start without height", registers.write(CONTROL, 1), None)
    registers.write(HEIGHT, 8)
    registers.write(ERROR, START_REFUSED)
    test.expect("status set", registers.read(STATUS), WIDTH_SET | HEIGHT_SET)
    registers.write(SHIFT, 63)
    registers.write(KERNEL_SET, 3)
    test.expect("start accepted", registers.write(CONTROL, 0xFFFFFFFF), (1024, 8, 63, 3))
    test.expect("running status", registers.read(STATUS), RUNNING | LOADING | WIDTH_SET | HEIGHT_SET)
    test.expect("start while running", registers.write(CONTROL, 1), None)
    test.expect("running error", registers.read(ERROR), START_REFUSED)
    test.expect("unmapped read", registers.read(0x7FF), 0)
    test.expect("unmapped error", registers.read(ERROR), START_REFUSED | ADDRESS_UNMAPPED)
    registers.write(STATUS, 0)
    test.expect("status write dropped", registers.read(STATUS), RUNNING | LOADING | WIDTH_SET | HEIGHT_SET)
    registers.write(0x800 + 4 * 3 + 0, 0x11111111)
    registers.write(0x800 + 4 * 3 + 1, 0x22222222)
    registers.write(0x800 + 4 * 3 + 2, 0x33333333)
    test.expect("staging is not the bank", registers.read(0x800 + 4 * 3 + 1), None)
    registers.write(0xC00 + 4 * 3 + 3, 0x44444444)
    test.expect("shared staging", registers.read(0xC00 + 4 * 3 + 1), 0x22222222)
    test.expect("bank 0 untouched", registers.read(0x800 + 4 * 3 + 3), None)
    registers.reset_core()
    test.expect("core reset", [registers.read(a) for a in range(8) if a != 3], [0] * 7)
    test.expect("banks kept", registers.read(0xC00 + 4 * 3 + 3), 0x44444444)

    print(f"self-test: {test.passed} checks passed, {test.failed} failed")
    return test.failed == 0


def main():
    parser = argparse.ArgumentParser(description="Dungun-AIC reference model")
    parser.add_argument("--self-test", action="store_true", help="run the hand-worked cases")
    arguments = parser.parse_args()
    if arguments.self_test:
        ok = self_test()
        print("SELF-TEST PASS" if ok else "SELF-TEST FAIL")
        return 0 if ok else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
