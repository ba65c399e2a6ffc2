"""Self-checks of the reference model: interpolation forms, bank layout, datapath widths."""

import argparse
import random
import sys
from fractions import Fraction

import rse_model as m

# datapath widths: signed ones hold -2^(w-1)..2^(w-1)-1, unsigned ones 0..2^w-1
WIDTHS = {
    "sum_n": (7, False),
    "sum_first": (22, False),
    "sum_second": (38, False),
    "cofactor": (77, True),
    "det": (82, False),
    "product": (99, True),
    "numerator": (101, True),
    "clip_difference": (25, True),
    "clip_square": (48, False),
    "clip_nq": (48, False),
    "clip_s2": (48, False),
    "clip_variance": (49, True),
    "clip_kv": (57, True),
    "bilinear_sum": (32, False),
}


class Checker:
    def __init__(self, widths):
        self.widths = widths
        self.failures = 0
        self.largest = {}

    def fits(self, name, value):
        bits, is_signed = self.widths[name]
        need = m.bit_width_signed(value) if is_signed else value.bit_length()
        if not is_signed and value < 0:
            need = 10**6
        self.largest[name] = max(self.largest.get(name, 0), need)
        return need <= bits

    def expect(self, condition, text):
        if not condition:
            self.failures += 1
            if self.failures <= 10:
                print("FAIL " + text)


def check_bilinear(checker):
    rng = random.Random(1)
    corners = [(0, 0, 0, 0), (0xFFFF,) * 4, (0xFFFF, 0, 0, 0xFFFF), (0, 0xFFFF, 0xFFFF, 0), (0xFFFF, 0, 0, 0),
               (0, 0, 0, 0xFFFF), (1, 2, 3, 4), (0x8000, 0x7FFF, 0x8001, 0x7FFE)]
    corners += [tuple(rng.randrange(0x10000) for _ in range(4)) for _ in range(8)]
    count = 0
    for p00, p10, p01, p11 in corners:
        for fx in range(256):
            for fy in range(256):
                # two-step form: across, then down, one rounding at the end
                top = p00 * (256 - fx) + p10 * fx
                bottom = p01 * (256 - fx) + p11 * fx
                two_step = (top * (256 - fy) + bottom * fy + 32768) >> 16
                total = p00 * (256 - fx) * (256 - fy) + p10 * fx * (256 - fy) + p01 * (256 - fx) * fy + p11 * fx * fy
                one = m.interpolate(p00, p10, p01, p11, fx, fy)
                checker.expect(one == two_step, "bilinear forms differ at %s fx %d fy %d" % ((p00, p10, p01, p11), fx, fy))
                checker.expect(0 <= one <= 0xFFFF, "bilinear result out of 16 bits")
                checker.expect(checker.fits("bilinear_sum", total + 32768), "bilinear sum width")
                count += 1

    # against exact rationals, round half up
    for _ in range(3000):
        pixels = [rng.randrange(0x10000) for _ in range(4)]
        fx, fy = rng.randrange(256), rng.randrange(256)
        wx, wy = Fraction(fx, 256), Fraction(fy, 256)
        value = (pixels[0] * (1 - wx) * (1 - wy) + pixels[1] * wx * (1 - wy)
                 + pixels[2] * (1 - wx) * wy + pixels[3] * wx * wy)
        exact = int((value + Fraction(1, 2)).__floor__())
        checker.expect(m.interpolate(*pixels, fx, fy) == exact, "bilinear differs from the rational form")
    return "bilinear: %d points, two-step form equal to one rounding" % count


def check_banks(checker):
    rng = random.Random(2)
    banks = m.Banks()
    windows = []
    for half in (0, 1):
        beats = [rng.getrandbits(64) for _ in range(m.TILE_BEATS)]
        banks.load(half, beats)
        windows.append(m.window_from_beats(beats))
    for half in (0, 1):
        window = windows[half]
        for iy in range(m.WINDOW - 1):
            for ix in range(m.WINDOW - 1):
                expected = (window[iy][ix], window[iy][ix + 1], window[iy + 1][ix], window[iy + 1][ix + 1])
                checker.expect(banks.gather(half, ix, iy) == expected, "bank gather at %d %d half %d" % (ix, iy, half))
    checker.expect(max((m.WINDOW - 1) // 2 * 11 + 10, 0) < 256, "window exceeds a bank half")

    # clamp rule
    checker.expect(m.window_sample(-1, 0) == (0, 0, True), "clamp below")
    checker.expect(m.window_sample(43 << 22, 0) == (42, 255, True), "clamp above")
    checker.expect(m.window_sample((42 << 22) + (0xAB << 14), 0) == (42, 0xAB, False), "last unclamped position")
    return "banks: gather equals the direct window on both halves"


def corner_positions(rng, counts, spread):
    """Reference positions (1/16 px) in clusters at the four corners of the 12.4 range."""
    top = 0xFFFF
    corners = ((0, 0), (top, 0), (0, top), (top, top))
    positions = []
    for (cu, cv), count in zip(corners, counts):
        for _ in range(count):
            du, dv = rng.randint(0, spread), rng.randint(0, spread)
            positions.append((abs(cu - du), abs(cv - dv)))
    return positions


def clamp16(value):
    return min(max(value, 0), 0xFFFF)


MEASUREMENTS = {
    "flip_4000": lambda u, v, rng: (clamp16(64000 - u), clamp16(64000 - v)),
    "flip_full": lambda u, v, rng: (0xFFFF - u, 0xFFFF - v),
    "rotate_90": lambda u, v, rng: (v, 0xFFFF - u),
    "mirror": lambda u, v, rng: (0xFFFF - u, v),
    "identity": lambda u, v, rng: (u, v),
    "shift_300": lambda u, v, rng: (clamp16(u + 4800), clamp16(v + 4800)),
    "extreme": lambda u, v, rng: (rng.choice((0, 0xFFFF)), rng.choice((0, 0xFFFF))),
}


def check_solve_widths(checker):
    rng = random.Random(3)
    partitions = [(16, 16, 16, 16), (61, 1, 1, 1), (1, 61, 1, 1), (1, 1, 61, 1), (1, 1, 1, 61),
                  (22, 21, 21, 0), (21, 0, 21, 22), (32, 32, 0, 0), (32, 0, 0, 32), (1, 1, 1, 0), (3, 0, 0, 0)]
    for _ in range(30):
        cuts = sorted(rng.randint(0, 64) for _ in range(3))
        partitions.append((cuts[0], cuts[1] - cuts[0], cuts[2] - cuts[1], 64 - cuts[2]))
    cases = 0
    worst = None
    for counts in partitions:
        for spread in (0, 16, 256, 1600):
            for name, measure in MEASUREMENTS.items():
                positions = corner_positions(rng, counts, spread)
                centroids = [(u, v) + measure(u, v, rng) for u, v in positions]
                sums = m.solve_sums(centroids)
                status, coef, detail = m.solve_fit(sums)
                cases += 1
                label = "%s counts %s spread %d" % (name, counts, spread)
                checker.expect(checker.fits("sum_n", sums["n"]), "N width, " + label)
                for key in "uvxy":
                    checker.expect(checker.fits("sum_first", sums[key]), "first-order sum width, " + label)
                for key in ("uu", "vv", "uv", "ux", "vx", "uy", "vy"):
                    checker.expect(checker.fits("sum_second", sums[key]), "second-order sum width, " + label)
                for cofactor in detail["cofactors"]:
                    checker.expect(checker.fits("cofactor", cofactor), "cofactor width, " + label)
                checker.expect(detail["det"] >= 0, "negative det, " + label)
                checker.expect(checker.fits("det", detail["det"]), "det width, " + label)
                for product in detail["products"]:
                    checker.expect(checker.fits("product", product), "product width, " + label)
                for numerator in detail["numerators"]:
                    checker.expect(checker.fits("numerator", numerator), "numerator width, " + label)
                size = max(abs(n) for n in detail["numerators"])
                if worst is None or size > worst[0]:
                    worst = (size, label)

    # exact flip: a = e = -1 and c = f = 4000 px with no rounding error
    positions = corner_positions(rng, (16, 16, 16, 16), 300)
    positions = [(min(u, 64000), min(v, 64000)) for u, v in positions]
    centroids = [(u, v, 64000 - u, 64000 - v) for u, v in positions]
    status, coef, detail = m.solve_fit(m.solve_sums(centroids))
    expected = (-m.COEF_ONE, 0, 4000 << 16, 0, -m.COEF_ONE, 4000 << 16)
    checker.expect(status == 0 and coef == expected, "flip solve gives %s, status %d" % (coef, status))

    # the same numerators wrapped at the narrowed width must still give the offset
    bits = checker.widths["numerator"][0]
    wrapped = [m.signed(n, bits) for n in detail["numerators"]]
    checker.expect(wrapped == detail["numerators"], "flip numerators wrap at %d bits" % bits)
    return "solve: %d corner-cluster cases, largest numerator %d bits (%s)" % (
        cases, m.bit_width_signed(worst[0]), worst[1])


def check_clip_widths(checker):
    cases = 0
    for n in (0, 1, 2, 3, 127, 254, 255):
        for p in (0, 1, 0x7FFF, 0xFFFF):
            for s in (0, 1, 0xFFFF * n, 0xFFFFFF):
                for q in (0, 0xFFFF * 0xFFFF * n, 2**40 - 1):
                    for k2 in (0, 0x90, 0xFF):
                        difference = n * p - s
                        variance = n * q - s * s
                        checker.expect(checker.fits("clip_difference", difference), "n*p - S width")
                        checker.expect(checker.fits("clip_square", difference * difference), "square width")
                        checker.expect(checker.fits("clip_nq", n * q), "n*Q width")
                        checker.expect(checker.fits("clip_s2", s * s), "S^2 width")
                        checker.expect(checker.fits("clip_variance", variance), "n*Q - S^2 width")
                        checker.expect(checker.fits("clip_kv", k2 * variance), "K*(n*Q - S^2) width")
                        cases += 1

    # record update on consistent records never wraps
    for n in (0, 1, 254, 255):
        for p in (0, 0xFFFF):
            record = m.record_pack(0xFFFF * n, 0xFFFF * 0xFFFF * n, n, 255)
            out = m.stack(record, p, 0xFF)
            s, q, count, rejected = m.record_unpack(out)
            if p == 0xFFFF:
                checker.expect(s == 0xFFFF * min(n + 1, 255) and q == 0xFFFF * 0xFFFF * min(n + 1, 255), "update wraps")
            checker.expect(count == min(n + 1, 255) or rejected == 255, "count update")
    return "clip: %d extreme operand sets" % cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", action="append", default=[], metavar="NAME=BITS",
                        help="check against another datapath width (one of %s)" % ", ".join(WIDTHS))
    args = parser.parse_args()

    widths = dict(WIDTHS)
    for item in args.width:
        name, bits = item.split("=")
        widths[name] = (int(bits), WIDTHS[name][1])
    checker = Checker(widths)

    for check in (check_bilinear, check_banks, check_solve_widths, check_clip_widths):
        print(check(checker))
    print("largest widths: " + ", ".join("%s %d/%d" % (name, checker.largest[name], widths[name][0])
                                         for name in WIDTHS if name in checker.largest))
    if checker.failures:
        print("MODEL CHECK FAILED (%d)" % checker.failures)
        return 1
    print("MODEL CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
