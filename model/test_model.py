"""Checks of the reference model against worked examples."""

import struct
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_vectors
from vtu_model import (CTRL, DESC_BASE_HI, DESC_BASE_LO, DESC_FORMAT, HIT_COUNT, MISS_COUNT,
                       STATUS, AxisTaps, Descriptor, Pixel, Quad, Registers, Vtu, axis_taps, blend,
                       decode_fp32, desc_register, filter_footprint, fixed_point, line_data,
                       pack_response, pixel_footprint, texel_value)


def bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def texture(log2_width, log2_height, log2_depth, last_level=0, clamp=(0, 0, 0), line=0):
    return gen_vectors.make_descriptor(
        line, gen_vectors.desc_format(log2_width, log2_height, log2_depth, last_level, clamp))


# FP32 decode

@pytest.mark.parametrize("pattern", [0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF])
def test_nan_is_positive_zero(pattern):
    assert decode_fp32(pattern) == (0, 0)


@pytest.mark.parametrize("pattern", [0x00000000, 0x80000000, 0x00000001, 0x007FFFFF,
                                     0x80000001, 0x807FFFFF])
def test_zero_and_denormals_are_positive_zero(pattern):
    assert decode_fp32(pattern) == (0, 0)


def test_infinities_are_powers_of_two():
    significand, exponent = decode_fp32(0x7F800000)
    assert significand * 2 ** exponent == 2 ** 128
    significand, exponent = decode_fp32(0xFF800000)
    assert significand * 2 ** exponent == -(2 ** 128)


def test_normal_values():
    significand, exponent = decode_fp32(bits(1.0))
    assert significand * 2.0 ** exponent == 1.0
    significand, exponent = decode_fp32(bits(-0.375))
    assert significand * 2.0 ** exponent == -0.375


# Fixed point and wrap

def test_u_2_to_40_on_16_texels():
    # S is 2^52 - 128 in full, which is -128 once the axis has wrapped.
    assert fixed_point(bits(2.0 ** 40), 4) == 2 ** 52 - 128
    assert fixed_point(bits(2.0 ** 40), 4) % (1 << 12) == -128 % (1 << 12)
    assert axis_taps(bits(2.0 ** 40), 4, False) == AxisTaps(15, 0, 128)


def test_huge_and_infinite_coordinates_wrap_like_reals():
    assert axis_taps(bits(2.0 ** 100), 4, False) == AxisTaps(15, 0, 128)
    assert axis_taps(bits(-(2.0 ** 60)), 4, False) == AxisTaps(15, 0, 128)
    assert axis_taps(0x7F800000, 11, False) == AxisTaps(2047, 0, 128)
    assert axis_taps(0xFF800000, 4, False) == AxisTaps(15, 0, 128)


def test_tiny_coordinates_floor_exactly():
    # +2^-126 sits just above 0: S = -128. The negative one falls one step lower.
    assert axis_taps(0x00800000, 4, False) == AxisTaps(15, 0, 128)
    assert axis_taps(0x80800000, 4, False) == AxisTaps(15, 0, 127)
    assert axis_taps(bits(2.0 ** -20), 4, False) == AxisTaps(15, 0, 128)
    assert axis_taps(bits(-(2.0 ** -20)), 4, False) == AxisTaps(15, 0, 127)


def test_texel_centre_and_midpoint():
    assert axis_taps(bits(0.5), 4, False) == AxisTaps(7, 8, 128)
    assert axis_taps(bits(17 / 32), 4, False) == AxisTaps(8, 9, 0)
    assert axis_taps(bits(1.0), 4, False) == AxisTaps(15, 0, 128)


def test_clamp_to_edge():
    assert axis_taps(bits(-1.0), 4, True) == AxisTaps(0, 0, 0)
    assert axis_taps(bits(0.0), 4, True) == AxisTaps(0, 0, 0)
    assert axis_taps(bits(0.5), 4, True) == AxisTaps(7, 8, 128)
    assert axis_taps(bits(31 / 32), 4, True) == AxisTaps(15, 15, 0)
    assert axis_taps(bits(61 / 64), 4, True) == AxisTaps(14, 15, 192)
    assert axis_taps(0x7F800000, 4, True) == AxisTaps(15, 15, 0)
    assert axis_taps(0xFF800000, 4, True) == AxisTaps(0, 0, 0)


def test_single_texel_axis_has_no_weight():
    for clamp in (False, True):
        for value in (0.0, 0.3, -2.7, 1e9):
            assert axis_taps(bits(value), 0, clamp) == AxisTaps(0, 0, 0)


def test_two_texel_axis():
    assert axis_taps(bits(0.5), 1, False) == AxisTaps(0, 1, 128)
    assert axis_taps(bits(0.0), 1, False) == AxisTaps(1, 0, 128)
    assert axis_taps(bits(0.0), 1, True) == AxisTaps(0, 0, 0)


# Layout

def test_16x16x2_level_starts():
    descriptor = texture(4, 4, 1, 15, line=1000)
    assert [descriptor.level_lines(level) for level in range(6)] == [32, 8, 2, 1, 1, 1]
    assert [descriptor.level_start(level) - 1000 for level in range(6)] == [0, 32, 40, 42, 43, 44]
    assert descriptor.brick_shifts(0) == (2, 3, 0)
    assert descriptor.brick_shifts(1) == (1, 2, 0)
    assert descriptor.brick_shifts(2) == (0, 1, 0)


def test_texel_order_inside_a_brick():
    descriptor = texture(4, 4, 1)
    offsets = {(x, y, z): descriptor.texel_address(0, x, y, z)
               for x in range(4) for y in range(2) for z in range(2)}
    assert offsets[(1, 0, 0)] == 4
    assert offsets[(0, 1, 0)] == 8
    assert offsets[(0, 0, 1)] == 16
    assert offsets[(2, 0, 0)] == 32
    assert sorted(offsets.values()) == list(range(0, 64, 4))
    for (x, y, z), address in offsets.items():
        assert address // 16 == 2 * (x >> 1) + z


def test_brick_lines():
    descriptor = texture(4, 4, 1, line=128)
    assert descriptor.texel_address(0, 4, 0, 0) // 64 == 129
    assert descriptor.texel_address(0, 0, 2, 0) // 64 == 132
    assert descriptor.texel_address(0, 15, 15, 1) // 64 == 128 + 3 + 4 * 7


def test_base_registers_form_the_line():
    descriptor = Descriptor(base_lo=0xFFFFFFC0, base_hi=0xAB)
    assert descriptor.base_line == (0xAB << 26) | 0x3FFFFFF


def test_line_address_wraps_at_34_bits():
    descriptor = texture(2, 1, 1, 15, line=(1 << 34) - 1)
    assert descriptor.level_start(1) == 0


def test_size_fields_above_11_behave_as_11():
    descriptor = Descriptor(format=0xFCD)
    assert descriptor.log2_sizes() == (11, 11, 11)


def test_level_beyond_last_level():
    descriptor = texture(4, 4, 4, 2)
    footprint = pixel_footprint(descriptor, Pixel(bits(0.5), bits(0.5), bits(0.5), 9))
    assert footprint.level == 2
    assert footprint.x == AxisTaps(1, 2, 128)


# Filter

def test_blend():
    assert blend(17, 200, 0) == 17
    assert blend(0, 255, 128) == 128
    assert blend(255, 0, 255) == 1
    assert blend(0, 1, 128) == 1
    assert blend(1, 0, 128) == 1


@pytest.mark.parametrize("weight", [1, 64, 127, 128, 129, 255])
def test_blend_matches_difference_form(weight):
    for a in range(256):
        for b in range(256):
            assert blend(a, b, weight) == a + (((b - a) * weight + 128) >> 8)


def test_x_blend_of_one_row():
    descriptor = texture(1, 0, 0)
    texels = {0: 0x00000000, 4: 0xFF804020}
    footprint = pixel_footprint(descriptor, Pixel(bits(0.375), bits(0.7), bits(-3.0), 0))
    assert (footprint.x, footprint.y.weight, footprint.z.weight) == (AxisTaps(0, 1, 64), 0, 0)
    assert filter_footprint(footprint, texels.__getitem__) == 0x40201008


def test_rounding_after_each_axis():
    # Exact trilinear would give 0.25, but the x blend rounds 0.5 up to 1 first.
    descriptor = texture(1, 1, 0)
    texels = {0: 0, 4: 1, 8: 0, 12: 0}
    footprint = pixel_footprint(descriptor, Pixel(bits(0.5), bits(0.5), 0, 0))
    assert (footprint.x.weight, footprint.y.weight) == (128, 128)
    assert filter_footprint(footprint, texels.__getitem__) == 1


def test_single_texel_texture_returns_its_texel():
    vtu = Vtu()
    pixels = [Pixel(bits(0.3), bits(-7.5), 0x7FC00000, 3), Pixel(0x7F800000, 0, 0, 15),
              Pixel(), Pixel(bits(2.0 ** 100), 1, 2, 0)]
    response = vtu.respond(Quad(pixels, desc=0, mask=0xF, tag=0x123))
    assert response == pack_response([texel_value(0, 0)] * 4, 0x123, 0xF)


# Memory content

def test_memory_function():
    assert texel_value(0, 0) == 0
    assert texel_value(4, 0) == 0x640CA17E
    assert texel_value(8, 0) == 0xFDB3EFA4
    assert texel_value(4, 1) == 0
    assert texel_value(4 << 32, 0) == 0
    data = line_data(3, 7)
    assert (data >> 32 * 5) & 0xFFFFFFFF == texel_value(64 * 3 + 20, 7)


# Words

def test_request_round_trip():
    pixels = [Pixel(0x11111111 * (p + 1), 0x01020304 + p, 0xF0E0D0C0 - p, p * 5) for p in range(4)]
    quad = Quad(pixels, desc=6, mask=0xA, tag=0x1ABC)
    word = quad.pack()
    assert word < 1 << 420
    assert (word >> 400) & 7 == 6
    assert (word >> 403) & 0xF == 0xA
    assert word >> 407 == 0x1ABC
    assert (word >> 196) & 0xF == 5
    assert Quad.unpack(word) == quad


def test_masked_pixels_return_zero():
    vtu = Vtu()
    vtu.registers.write(desc_register(2, DESC_FORMAT), gen_vectors.desc_format(3, 3, 3))
    pixels = [Pixel(bits(0.1 * p), bits(0.2), bits(0.3), 0) for p in range(4)]
    response = vtu.respond(Quad(pixels, desc=2, mask=0x5, tag=7))
    assert (response >> 32) & 0xFFFFFFFF == 0
    assert (response >> 96) & 0xFFFFFFFF == 0
    assert response >> 128 == 7 | (0x5 << 13)
    assert vtu.respond(Quad(pixels, desc=2, mask=0, tag=9)) == 9 << 128


# Registers

def test_register_reset_values():
    registers = Registers()
    for address in (CTRL, STATUS, HIT_COUNT, MISS_COUNT, 0x100, 0x174, 0x178):
        assert registers.read(address) == (1 if address == STATUS else 0)


def test_register_fields():
    registers = Registers()
    registers.write(desc_register(3, DESC_BASE_LO), 0xFFFFFFFF)
    registers.write(desc_register(3, DESC_BASE_HI), 0xFFFFFFFF)
    registers.write(desc_register(3, DESC_FORMAT), 0xFFFFFFFF)
    assert registers.read(desc_register(3, DESC_BASE_LO)) == 0xFFFFFFC0
    assert registers.read(desc_register(3, DESC_BASE_HI)) == 0xFF
    assert registers.read(desc_register(3, DESC_FORMAT)) == 0x7FFFF
    assert registers.descriptors[3].log2_sizes() == (11, 11, 11)


def test_ctrl_status_and_unmapped():
    registers = Registers()
    assert registers.write(CTRL, 1)
    assert not registers.write(CTRL, 0xFFFFFFFE)
    assert registers.read(CTRL) == 0
    registers.write(STATUS, 0xFFFFFFFF)
    assert registers.read(STATUS) == 1
    assert registers.read(STATUS, busy=True) == 3
    for address in (0x010, 0x0FC, 0x10C, 0x17C, 0x180, 0xFFC):
        registers.write(address, 0x12345678)
        assert registers.read(address) == 0


def test_byte_offset_bits_are_ignored():
    registers = Registers()
    registers.write(desc_register(1, DESC_BASE_HI) | 3, 0x5C)
    assert registers.read(desc_register(1, DESC_BASE_HI) | 1) == 0x5C


def test_counters_load_and_wrap():
    registers = Registers()
    registers.write(HIT_COUNT, 0xFFFFFFFE)
    registers.write(MISS_COUNT, 5)
    registers.count(3, 2)
    assert registers.read(HIT_COUNT) == 1
    assert registers.read(MISS_COUNT) == 7


def test_core_reset_clears_registers():
    vtu = Vtu()
    vtu.registers.write(desc_register(0, DESC_BASE_LO), 0x1000)
    vtu.core_reset()
    assert vtu.registers.read(desc_register(0, DESC_BASE_LO)) == 0


# Generator geometry

def test_interleaved_parity_lines():
    descriptor = texture(4, 6, 2)
    pixels = [gen_vectors.tap_pixel(descriptor, 0, taps, (10, 20, 30))
              for taps in ((0, 0, 0), (3, 32, 0), (3, 0, 2), (1, 0, 0))]
    lines, ambiguous = gen_vectors.quad_lines(descriptor, Quad(pixels))
    assert lines == {0, 64, 65, 128, 129} and not ambiguous
    assert gen_vectors.fits_one_pass(lines)


def test_worst_one_pass_quad():
    descriptor = texture(4, 4, 1, line=128 * 3)
    pixels = [gen_vectors.tap_pixel(descriptor, 0, (0, y, 0), (5, 6, 7)) for y in (1, 5, 9, 13)]
    lines, _ = gen_vectors.quad_lines(descriptor, Quad(pixels))
    assert sorted(line & 0x7F for line in lines) == list(range(0, 32, 4))
    assert gen_vectors.fits_one_pass(lines)


def test_throughput_conditions():
    descriptor = texture(4, 4, 2)
    inside = [gen_vectors.tap_pixel(descriptor, 0, (2, 4, 1), (9, 9, 9))] * 4
    assert gen_vectors.throughput_problems(descriptor, Quad(inside)) == []
    odd_x = [gen_vectors.tap_pixel(descriptor, 0, (1, 4, 1), (9, 9, 9))] * 4
    assert gen_vectors.throughput_problems(descriptor, Quad(odd_x))
