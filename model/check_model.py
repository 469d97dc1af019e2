#!/usr/bin/env python3
"""Reference model self-checks"""

import argparse
import math
import os
import random
import sys
from collections import Counter
from fractions import Fraction

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dof_model as model
import stream_model as stream

HALF = Fraction(1, 2)
REACHES = range(3, 7)


def round_half_up(value):
    return math.floor(Fraction(value) + HALF)


def exact_premultiply(code, zero, key):
    return round_half_up(Fraction((code - zero) * key, 1023))


def flat_coefficients(radius16):
    return model.make_coefficients(c0=0, slope_x=0, slope_y=0, focus=-radius16, aperture=1 << 16)


def random_picture(generator, width, height, key=None):
    return [
        [model.pack_pixel(generator.randrange(1024), generator.randrange(1024),
                          generator.randrange(1024) if key is None else key)
         for _ in range(width)]
        for _ in range(height)
    ]


# Arithmetic checks

def check_div1023():
    low = -512 * 1023
    high = 1023 * 1023
    print("  div1023 over %d to %d" % (low, high), flush=True)
    for value in range(low, high + 1):
        if model.div1023(value) != round_half_up(Fraction(value, 1023)):
            return "div1023(%d) = %d, exact %d" % (value, model.div1023(value), round_half_up(Fraction(value, 1023)))
    return None


def check_reciprocal():
    for reach in REACHES:
        top = 256 * (2 * reach + 1) * 5
        print("  reciprocal for wsum 256 to %d (R %d)" % (top, reach), flush=True)
        for wsum in range(256, top + 1):
            q, exponent = model.reciprocal(wsum)
            if not (1 << exponent) <= wsum < (2 << exponent):
                return "wsum %d: exponent %d" % (wsum, exponent)
            exact = min(round_half_up(Fraction(1 << (exponent + 12), wsum)), 4095)
            if q != exact or not 2048 <= q <= 4095:
                return "wsum %d: q %d, exact %d" % (wsum, q, exact)

            # bound the normalize error at the channel extremes
            for mean in (-512, -64, 959, 1023):
                total = mean * wsum
                result = model.rnd(total * q, exponent + 12)
                if abs(result - mean) >= 1:
                    return "wsum %d: mean %d normalizes to %d" % (wsum, mean, result)
    return None


# Tile checks

def check_opaque_key():
    generator = random.Random(11)
    width, height = 16, 5
    for reach in REACHES:
        print("  opaque kernel, R %d, r16 0 to %d, %dx%d positions" % (reach, 16 * reach, width, height), flush=True)
        picture = random_picture(generator, width, height, key=1023)
        for radius16 in range(16 * reach + 1):
            outputs = model.tile(flat_coefficients(radius16), picture, width, height, reach)
            for index, (px_data, _) in enumerate(outputs):
                key = model.unpack_px_data(px_data)[2]
                if key != 1023:
                    return "R %d r16 %d x %d y %d: key %d" % (reach, radius16, index % width, index // width, key)
    return None


def check_pass_through():
    generator = random.Random(12)
    width, height = 64, 12
    pictures = [random_picture(generator, width, height) for _ in range(4)]

    # add every extreme of luma, chroma and key
    extremes = [model.pack_pixel(luma, chroma, key)
                for luma in (0, 63, 64, 1023) for chroma in (0, 511, 512, 1023) for key in (0, 1, 1022, 1023)]
    pictures.append([extremes[row:] + extremes[:row] for row in range(height)])

    for number, picture in enumerate(pictures):
        print("  radius 0 pass-through, picture %d" % number, flush=True)
        outputs = model.tile(flat_coefficients(0), picture, width, height, model.DEFAULT_REACH)
        for y in range(height):
            line = picture[y]
            for x in range(width):
                luma, own, key = model.split_pixel(line[x])
                if x == 0:
                    missing = model.split_pixel(line[1])[1]
                elif x == width - 1:
                    missing = model.split_pixel(line[width - 2])[1]
                else:
                    missing = round_half_up(Fraction(model.split_pixel(line[x - 1])[1]
                                                     + model.split_pixel(line[x + 1])[1], 2))
                expected = (exact_premultiply(luma, 64, key), exact_premultiply(own, 512, key), key)
                result = model.unpack_px_data(outputs[y * width + x][0])
                if result != expected:
                    return "picture %d x %d y %d: %s, expected %s" % (number, x, y, result, expected)
    return None


def check_saturating_plane():
    low, high = model.DEPTH_RANGE
    extremes = (high, high - 1, low, low + 1, 0)
    slopes = (high, low, 6072 * 256, -6072 * 256, 1)
    for c0 in extremes:
        print("  planes from c0 %d, x 0 to 2047" % c0, flush=True)
        for slope in slopes:
            coefficients = model.make_coefficients(c0=c0, slope_x=slope, slope_y=slope, focus=0, aperture=1)
            previous = None
            for x in range(2048):
                y = x // 2
                z = model.depth(coefficients, x, y)
                exact = min(max(round_half_up(Fraction(c0 * 256 + slope * x + slope * y, 256)), low), high)
                if z != exact:
                    return "c0 %d slope %d x %d: z %d, exact %d" % (c0, slope, x, z, exact)
                if previous is not None and (z - previous) * slope < 0:
                    return "c0 %d slope %d x %d: z moved against the slope" % (c0, slope, x)
                previous = z

                # check the radius at both focus extremes, unclamped by 24 bits
                for focus in (low, high):
                    for aperture in (1, 0xFFFFFF):
                        focused = coefficients._replace(focus=focus, aperture=aperture)
                        for reach in REACHES:
                            r16, v16 = model.radius(focused, z, reach)
                            ideal = round_half_up(Fraction(abs(z - focus) * aperture, 1 << 16))
                            if r16 != min(ideal, 16 * reach) or v16 != min(round_half_up(Fraction(r16, 2)), 32):
                                return "z %d focus %d aperture %d R %d: r16 %d v16 %d" % (
                                    z, focus, aperture, reach, r16, v16)
    return None


def reference_pixel(picture, width, height, values, x, y, reach):
    """One tile output pixel from the specification's formulas in exact arithmetic."""
    low, high = model.DEPTH_RANGE
    z = min(max(round_half_up(Fraction(values.c0 * 256 + values.slope_x * x + values.slope_y * y, 256)), low), high)
    r16 = min(round_half_up(Fraction(abs(z - values.focus) * values.aperture, 1 << 16)), 16 * reach)
    v16 = min(round_half_up(Fraction(r16, 2)), 32)

    def weight(offset, radius16):
        whole, fraction = divmod(radius16, 16)
        return 16 if abs(offset) <= whole else fraction if abs(offset) == whole + 1 else 0

    def code(column, row, field):
        return (picture[row][column] >> (10 * field)) & 0x3FF

    def chroma(column, row):
        if column % 2 == x % 2:
            return code(column, row, 1)
        if column == 0:
            return code(1, row, 1)
        if column == width - 1:
            return code(width - 2, row, 1)
        return round_half_up(Fraction(code(column - 1, row, 1) + code(column + 1, row, 1), 2))

    wsum = 0
    sums = [0, 0, 0]
    for dy in range(-2, 3):
        for dx in range(-reach, reach + 1):
            column, row = x + dx, y + dy
            if not (0 <= column < width and 0 <= row < height):
                continue
            tap_weight = weight(dx, r16) * weight(dy, v16)
            key = code(column, row, 2)
            wsum += tap_weight
            sums[0] += tap_weight * exact_premultiply(code(column, row, 0), 64, key)
            sums[1] += tap_weight * exact_premultiply(chroma(column, row), 512, key)
            sums[2] += tap_weight * key
    exponent = wsum.bit_length() - 1
    q = min(round_half_up(Fraction(1 << (exponent + 12), wsum)), 4095)
    result = []
    for total, (lowest, highest) in zip(sums, ((-64, 959), (-512, 511), (0, 1023))):
        result.append(min(max(round_half_up(Fraction(total * q, 1 << (exponent + 12))), lowest), highest))
    return tuple(result), z


def check_gather():
    generator = random.Random(16)
    for reach in REACHES:
        width, height = 2 * reach + 10, 6
        print("  gather against exact arithmetic, R %d, %dx%d" % (reach, width, height), flush=True)
        covered = set()
        for _ in range(10):
            picture = random_picture(generator, width, height)
            values = model.make_coefficients(c0=generator.randrange(-5000, 5000), slope_x=generator.randrange(-90000, 90000),
                                             slope_y=generator.randrange(-90000, 90000), focus=generator.randrange(-3000, 3000),
                                             aperture=generator.randrange(40, 3000))
            outputs = model.tile(values, picture, width, height, reach)
            for y in range(height):
                for x in range(width):
                    covered.add(model.radius(values, model.depth(values, x, y), reach)[0])
                    expected, z = reference_pixel(picture, width, height, values, x, y, reach)
                    px_data, px_depth = outputs[y * width + x]
                    if model.unpack_px_data(px_data) != expected or model.signed(px_depth, 24) != z:
                        return "R %d x %d y %d: %s, expected %s" % (reach, x, y, model.unpack_px_data(px_data), expected)
        if len(covered) < 8 * reach or 0 not in covered or 16 * reach not in covered:
            return "R %d: radii covered %s" % (reach, sorted(covered))
    return None


def check_compositor():
    generator = random.Random(17)
    print("  compositor against exact arithmetic, 20000 pixels with ties", flush=True)
    for _ in range(20000):
        layers = []
        for _ in range(4):
            key = generator.choice([0, 1023, generator.randrange(1024)])
            luma = generator.randrange(-64, 960)
            chroma = generator.randrange(-512, 512)
            z = generator.choice([0, 5, -(1 << 23), (1 << 23) - 1, generator.randrange(-(1 << 23), 1 << 23)])
            layers.append(((luma, chroma, key), z))
        order = sorted(range(4), key=lambda index: (layers[index][1], index), reverse=True)
        accumulator = list(layers[order[0]][0])
        for index in order[1:]:
            front = layers[index][0]
            accumulator = [min(max(front[c] + round_half_up(Fraction((1023 - front[2]) * accumulator[c], 1023)), low), high)
                           for c, (low, high) in enumerate(((-64, 959), (-512, 511), (0, 1023)))]
        expected = model.pack_pixel(min(max(accumulator[0] + 64, 0), 1023), min(max(accumulator[1] + 512, 0), 1023),
                                    accumulator[2])
        ports = [(model.pack_px_data(*values), z & 0xFFFFFF) for values, z in layers]
        if model.compositor(ports) != expected:
            return "layers %s: %08X, expected %08X" % (layers, model.compositor(ports), expected)
    return None


# Stream checks

def check_clean_join():
    generator = random.Random(13)
    width, height = 24, 5
    print("  clean streams, two fields of %dx%d" % (width, height), flush=True)
    fields = []
    for _ in range(2):
        pictures = [random_picture(generator, width, height) for _ in range(4)]
        coefficients = [model.make_coefficients(c0=generator.randrange(-4000, 4000), slope_x=generator.randrange(-3000, 3000),
                                                slope_y=generator.randrange(-3000, 3000), focus=0,
                                                aperture=generator.randrange(0, 1 << 12))
                        for _ in range(4)]
        fields.append((coefficients, pictures))
    streams = [[] for _ in range(4)]
    for coefficients, pictures in fields:
        for layer in range(4):
            streams[layer] += stream.packet_beats(coefficients[layer], width if layer == 0 else None,
                                                  height if layer == 0 else None)
            streams[layer] += stream.picture_beats(pictures[layer])
    result = stream.run_block(streams, model.DEFAULT_REACH)
    expected = []
    for coefficients, pictures in fields:
        composite = model.composite_pictures(coefficients, pictures, width, height, model.DEFAULT_REACH)
        for index, data in enumerate(composite):
            x = index % width
            expected.append((int(index == 0), int(x == width - 1), data))
    if result.pixels != expected:
        return "block output differs from the composite of the pictures"
    if any(sum(field.errors.values()) for field in result.fields):
        return "errors counted on clean streams: %s" % [field.errors for field in result.fields]
    return None


def check_cut_packet():
    generator = random.Random(14)
    width, height = 16, 4
    print("  packet cut off by a pixel beat", flush=True)
    pictures = [random_picture(generator, width, height) for _ in range(4)]
    first = model.make_coefficients(c0=100, slope_x=256, slope_y=0, focus=0, aperture=1 << 10)
    second = model.make_coefficients(c0=-900, slope_x=0, slope_y=512, focus=50, aperture=1 << 14)
    streams = [[] for _ in range(4)]
    for layer in range(4):
        streams[layer] += stream.packet_beats(first, width if layer == 0 else None, height if layer == 0 else None)
        streams[layer] += stream.picture_beats(pictures[layer])
    clean = stream.run_block([list(beats) for beats in streams], model.DEFAULT_REACH)

    # cut the packet with the sof beat, then send the rest of it
    for layer in range(4):
        streams[layer] += stream.packet_beats(second)[:3]
        streams[layer] += stream.picture_beats(pictures[layer])
        streams[layer] += stream.packet_beats(second)[3:]
        streams[layer] += stream.picture_beats(pictures[layer])
    result = stream.run_block(streams, model.DEFAULT_REACH)
    if len(result.fields) != 3 or any(field.pixels != clean.pixels for field in result.fields):
        return "a cut-off packet changed the output"
    counted = dict(result.fields[1].errors)
    if counted != {"config_cut": 4, "config_index": 8}:
        return "errors %s" % counted
    return None


def check_packet_rules():
    print("  malformed packets on layers 0 and 1", flush=True)
    good = model.make_coefficients(c0=-7, slope_x=300, slope_y=-2, focus=99, aperture=4096)
    other = model.make_coefficients(c0=5, slope_x=1, slope_y=2, focus=3, aperture=4)
    words = [beat.data for beat in stream.packet_beats(other, 48, 10)]
    malformed = [
        ("config_reserved", words[:2] + [words[2] | 1 << 28] + words[3:]),
        ("config_index", words[:2] + words[3:]),
        ("config_last", words[:3] + [words[3] | 1 << 27]),
        ("config_last", words[:6] + [words[6] & ~(1 << 27)]),
        ("config_range", words[:5] + [stream.config_word(5, 47).data] + words[6:]),
        ("config_range", words[:5] + [stream.config_word(5, 2050).data] + words[6:]),
        ("config_range", words[:6] + [stream.config_word(6, 3, last=True).data]),
        ("config_range", words[:6] + [stream.config_word(6, 1025, last=True).data]),
        ("config_range", words[:5] + [stream.config_word(5, 15).data, stream.config_word(6, 2, last=True).data]),
    ]
    for cause, sent in malformed:
        causes = Counter()
        decoder = stream.PacketDecoder(0, lambda name: causes.update([name]))
        for word in stream.packet_beats(good, 32, 8):
            decoder.word(word.data)
        for word in sent:
            decoder.word(word)
        if (decoder.coefficients, decoder.width, decoder.lines) != (good, 32, 8) or causes.get(cause, 0) < 1:
            return "%s: pending %s W %d H %d, causes %s" % (cause, decoder.coefficients, decoder.width,
                                                            decoder.lines, dict(causes))

        # expect one pulse for a bad size, which is checked at word 6
        if cause == "config_range" and dict(causes) != {cause: 1}:
            return "%s: causes %s, expected one" % (cause, dict(causes))

    # words 5 and 6 on another layer are ignored, even out of range
    causes = Counter()
    decoder = stream.PacketDecoder(1, lambda name: causes.update([name]))
    for word in stream.packet_beats(good, 47, 2000):
        decoder.word(word.data)
    if decoder.coefficients != good or (decoder.width, decoder.lines) != (stream.RESET_WIDTH, stream.RESET_LINES) or causes:
        return "layer 1 with words 5 and 6: %s %d %d %s" % (decoder.coefficients, decoder.width, decoder.lines, dict(causes))
    return None


def beats(pixels, first=False, eol=True):
    return [stream.Beat(0, int(first and x == 0), int(eol and x == len(pixels) - 1), pixel)
            for x, pixel in enumerate(pixels)]


def check_realign():
    generator = random.Random(15)
    width, height = 24, 10
    print("  one layer with defective lines, %dx%d" % (width, height), flush=True)
    coefficients = model.make_coefficients()
    pictures = [random_picture(generator, width, height) for _ in range(4)]
    lines = pictures[2]
    pad = [model.KEY_ZERO_PIXEL] * width

    # build the defective layer and the picture the join must make of it
    extra = generator.randrange(1 << 30)
    sent = beats(lines[0], first=True)
    sent += beats(lines[1][:5] + lines[1][6:])
    sent += beats(lines[2][:3] + [extra] + lines[2][3:])
    sent += beats(lines[3], eol=False)
    sent += beats(lines[4])
    sent += beats(lines[5] + lines[5][:15])
    sent += beats(lines[6] + lines[6][:16])
    sent += beats(lines[7])
    sent += beats(lines[8][:10])
    expected = [
        lines[0],
        lines[1][:5] + lines[1][6:] + pad[:1],
        lines[2][:3] + [extra] + lines[2][3:-1],
        lines[3],
        pad,
        lines[5],
        lines[6],
        pad,
        lines[8][:10] + pad[10:],
        pad,
    ]
    next_field = random_picture(generator, width, height)
    sent += stream.picture_beats(next_field)

    streams = []
    for layer in range(4):
        streams.append(stream.packet_beats(coefficients, width if layer == 0 else None, height if layer == 0 else None))
        if layer == 2:
            streams[layer] += sent
        else:
            streams[layer] += stream.picture_beats(pictures[layer]) + stream.picture_beats(next_field)
    result = stream.run_block(streams, model.DEFAULT_REACH)
    if len(result.fields) != 2 or result.incomplete:
        return "%d fields joined, incomplete %s" % (len(result.fields), result.incomplete)
    joined = result.fields[0].pictures[2]
    for y in range(height):
        if joined[y] != expected[y]:
            return "line %d joined wrongly" % y
    if result.fields[1].pictures[2] != next_field:
        return "the early field is not joined whole"
    counted = dict(result.fields[0].errors)
    wanted = {"short_line": 2, "long_line": 2, "lost_eol": 2, "early_sof": 1}
    if counted != wanted:
        return "errors %s, expected %s" % (counted, wanted)
    return None


def check_lost_eol():
    generator = random.Random(18)
    height = 8
    inputs = [
        (34, 17, "line 2 is 17 beats too long"),
        (34, 33, "line 2 is W - 1 beats too long"),
        (48, 17, "line 2 is 17 beats too long"),
        (48, 47, "line 2 is W - 1 beats too long"),
        (16, None, "line 2 has no eol"),
        (16, 16, "line 2 is 16 beats too long"),
    ]
    for width, extra, text in inputs:
        print("  W %d H %d, %s" % (width, height, text), flush=True)
        pictures = [random_picture(generator, width, height) for _ in range(4)]
        next_field = random_picture(generator, width, height)
        lines = pictures[1]
        pad = [model.KEY_ZERO_PIXEL] * width

        # build layer 1 with the defective line 2
        sent = beats(lines[0], first=True) + beats(lines[1])
        if extra is None:
            sent += beats(lines[2], eol=False)
        else:
            sent += beats(lines[2] + [generator.randrange(1 << 30) for _ in range(extra)])
        for y in range(3, height):
            sent += beats(lines[y])
        sent += stream.picture_beats(next_field)

        # expect line 3 padded, and at W 16 a line 16 beats too long read as a lost eol
        if width == 16 and extra == 16:
            expected = lines[:3] + [pad] + lines[3:height - 1]
            wanted = {"lost_eol": 1, "discard_before_sof": 1}
        else:
            expected = lines[:3] + [pad] + lines[4:]
            wanted = {"lost_eol": 1}

        streams = []
        for layer in range(4):
            streams.append(stream.packet_beats(model.make_coefficients(), width if layer == 0 else None,
                                               height if layer == 0 else None))
            if layer == 1:
                streams[layer] += sent
            else:
                streams[layer] += stream.picture_beats(pictures[layer]) + stream.picture_beats(next_field)
        result = stream.run_block(streams, model.DEFAULT_REACH)
        if len(result.fields) != 2 or result.incomplete:
            return "W %d, %s: %d fields joined" % (width, text, len(result.fields))
        joined = result.fields[0].pictures[1]
        wrong = [y for y in range(height) if joined[y] != expected[y]]
        if wrong:
            return "W %d, %s: lines %s joined wrongly" % (width, text, wrong)
        if result.fields[1].pictures[1] != next_field or result.fields[1].errors:
            return "W %d, %s: the next field is not joined whole" % (width, text)
        if dict(result.fields[0].errors) != wanted:
            return "W %d, %s: errors %s, expected %s" % (width, text, dict(result.fields[0].errors), wanted)
    return None


def split_streams(generator, width, height, fields, layer_beats):
    """Streams of clean fields with a packet before each, and one layer's pixel beats from layer_beats."""
    sets = [[model.make_coefficients(c0=generator.randrange(-4000, 4000), focus=0, aperture=generator.randrange(1 << 12))
             for _ in range(4)] for _ in range(fields)]
    pictures = [[random_picture(generator, width, height) for _ in range(4)] for _ in range(fields)]
    streams = [[] for _ in range(4)]
    for field in range(fields):
        for layer in range(4):
            streams[layer] += stream.packet_beats(sets[field][layer], width if layer == 0 else None,
                                                  height if layer == 0 else None)
            if layer == 1:
                streams[layer] += layer_beats(field, pictures[field][layer])
            else:
                streams[layer] += stream.picture_beats(pictures[field][layer])
    return streams, sets, pictures


def stray_sof(field, picture):
    """Beats of a field, with sof on pixel W/2 of line 2 in field 1."""
    sent = stream.picture_beats(picture)
    if field == 1:
        index = 2 * len(picture[0]) + len(picture[0]) // 2
        sent[index] = sent[index]._replace(sof=1)
    return sent


def check_split_field():
    generator = random.Random(19)
    width, height, fields = 24, 5, 5
    pad = [model.KEY_ZERO_PIXEL] * width
    print("  layer 1 with an sof at pixel %d of line 2 in field 1, %dx%d" % (width // 2, width, height), flush=True)
    streams, sets, pictures = split_streams(generator, width, height, fields, stray_sof)
    result = stream.run_block(streams, model.DEFAULT_REACH)
    if len(result.fields) != fields or result.incomplete:
        return "split field: %d fields joined" % len(result.fields)
    source = [pictures[field][1] for field in range(fields)]
    expected = [
        source[0],
        source[1][:2] + [source[1][2][:width // 2] + pad[width // 2:], pad, pad],
        [source[1][2][width // 2:] + pad[width // 2:]] + source[1][3:] + [pad, pad],
        source[3],
        source[4],
    ]
    wanted = [{}, {"early_sof": 1}, {"short_line": 1, "early_sof": 1, "discard_before_sof": 1}, {}, {}]
    for field, joined in enumerate(result.fields):
        if joined.pictures[1] != expected[field]:
            return "split field: field %d of layer 1 joined wrongly" % field
        if joined.coefficients[1] != sets[1 if field == 2 else field][1]:
            return "split field: field %d of layer 1 has the wrong coefficients" % field
        if any(joined.pictures[layer] != pictures[field][layer] for layer in (0, 2, 3)):
            return "split field: field %d of another layer joined wrongly" % field
    for field, joined in enumerate(result.fields):
        if dict(joined.errors) != wanted[field]:
            return "split field: field %d errors %s, expected %s" % (field, dict(joined.errors), wanted[field])

    # send every field of layer 1 one line short, and one more at the end
    print("  layer 1 with every field one line short, %dx%d" % (width, height), flush=True)

    def short_field(field, picture):
        sent = stream.picture_beats(picture[:-1])
        if field == fields - 1:
            sent += stream.picture_beats(picture[:-1])
        return sent

    streams, sets, pictures = split_streams(generator, width, height, fields, short_field)
    result = stream.run_block(streams, model.DEFAULT_REACH)
    if len(result.fields) != fields or result.incomplete:
        return "short fields: %d fields joined" % len(result.fields)
    for field, joined in enumerate(result.fields):
        if joined.pictures[1] != pictures[field][1][:-1] + [pad]:
            return "short fields: field %d of layer 1 joined wrongly" % field
        if dict(joined.errors) != {"early_sof": 1}:
            return "short fields: field %d errors %s" % (field, dict(joined.errors))
    return None


def stray_sof_line0(field, picture):
    """Beats of a field, with sof on pixel W/2 of line 0 in field 1."""
    sent = stream.picture_beats(picture)
    if field == 1:
        index = len(picture[0]) // 2
        sent[index] = sent[index]._replace(sof=1)
    return sent


def early_starts(field, picture):
    """Beats of a field, with fields 1 and 2 ended after two lines."""
    return stream.picture_beats(picture[:2] if field in (1, 2) else picture)


def check_split_line0():
    generator = random.Random(23)
    width, height, fields = 24, 5, 5
    pad = [model.KEY_ZERO_PIXEL] * width
    print("  layer 1 with an sof at pixel %d of line 0 in field 1, %dx%d" % (width // 2, width, height), flush=True)
    streams, sets, pictures = split_streams(generator, width, height, fields, stray_sof_line0)
    result = stream.run_block(streams, model.DEFAULT_REACH)
    if len(result.fields) != fields or result.incomplete:
        return "split in line 0: %d fields joined" % len(result.fields)
    source = [pictures[field][1] for field in range(fields)]
    expected = [
        source[0],
        [source[1][0][:width // 2] + pad[width // 2:]] + [pad] * (height - 1),
        [source[1][0][width // 2:] + pad[width // 2:]] + source[1][1:],
        source[3],
        source[4],
    ]
    wanted = [{}, {"early_sof": 1}, {"short_line": 1, "early_sof": 1, "discard_before_sof": 1}, {}, {}]
    for field, joined in enumerate(result.fields):
        if joined.pictures[1] != expected[field]:
            return "split in line 0: field %d of layer 1 joined wrongly" % field
        if any(joined.pictures[layer] != pictures[field][layer] for layer in (0, 2, 3)):
            return "split in line 0: field %d of another layer joined wrongly" % field
        if dict(joined.errors) != wanted[field]:
            return "split in line 0: field %d errors %s, expected %s" % (field, dict(joined.errors), wanted[field])
    if any(joined.undecided for joined in result.fields):
        return "split in line 0: an undecided field"
    return None


def check_early_starts():
    generator = random.Random(24)
    width, height, fields = 24, 6, 5
    pad = [model.KEY_ZERO_PIXEL] * width
    print("  layer 1 with fields 1 and 2 ended after two lines, %dx%d" % (width, height), flush=True)
    streams, sets, pictures = split_streams(generator, width, height, fields, early_starts)
    result = stream.run_block(streams, model.DEFAULT_REACH)
    if len(result.fields) != fields or result.incomplete:
        return "early starts: %d fields joined" % len(result.fields)
    for field, joined in enumerate(result.fields):
        want = pictures[field][1][:2] + [pad] * (height - 2) if field in (1, 2) else pictures[field][1]
        if joined.pictures[1] != want:
            return "early starts: field %d of layer 1 joined wrongly" % field
        if any(joined.pictures[layer] != pictures[field][layer] for layer in (0, 2, 3)):
            return "early starts: field %d of another layer joined wrongly" % field
        if dict(joined.errors) != ({"early_sof": 1} if field in (1, 2) else {}):
            return "early starts: field %d errors %s" % (field, dict(joined.errors))
    return None


def cut_streams(generator, width, height, fields, cuts):
    """Streams with one layer's source fields cut short: cuts maps a field to (y, p), and that field ends after
    y whole lines and p pixels of line y, with no eol, so the next field's sof comes on pixel p."""

    def cut_field(field, picture):
        if field not in cuts:
            return stream.picture_beats(picture)
        y, p = cuts[field]
        return stream.picture_beats(picture[:y]) + beats(picture[y][:p], first=y == 0, eol=False)

    return split_streams(generator, width, height, fields, cut_field)


def check_cut_fields(label, generator, width, height, fields, cuts):
    """Join cut_streams and expect each cut field padded from its cut, and every field in step."""
    pad = [model.KEY_ZERO_PIXEL] * width
    streams, sets, pictures = cut_streams(generator, width, height, fields, cuts)
    result = stream.run_block(streams, model.DEFAULT_REACH)
    if len(result.fields) != fields or result.incomplete:
        return "%s: %d fields joined" % (label, len(result.fields))
    for field, joined in enumerate(result.fields):
        want = pictures[field][1]
        if field in cuts:
            y, p = cuts[field]
            want = want[:y] + [want[y][:p] + pad[p:]] + [pad] * (height - y - 1)
        if joined.pictures[1] != want:
            return "%s: field %d of layer 1 joined wrongly" % (label, field)
        if joined.coefficients != sets[field]:
            return "%s: field %d has the wrong coefficients" % (label, field)
        if any(joined.pictures[layer] != pictures[field][layer] for layer in (0, 2, 3)):
            return "%s: field %d of another layer joined wrongly" % (label, field)
        if dict(joined.errors) != ({"early_sof": 1} if field in cuts else {}):
            return "%s: field %d errors %s" % (label, field, dict(joined.errors))
    if any(joined.undecided for joined in result.fields):
        return "%s: an undecided field" % label
    return None


def check_cut_line0():
    generator = random.Random(25)
    height, fields = 5, 5
    for width, p in ((24, 12), (16, 1), (34, 33), (16, 5)):
        label = "cut after %d pixels of line 0, W %d" % (p, width)
        print("  layer 1 with field 1 ended after %d pixels of line 0, %dx%d" % (p, width, height), flush=True)
        problem = check_cut_fields(label, generator, width, height, fields, {1: (0, p)})
        if problem:
            return problem
    return None


def check_cut_twice():
    generator = random.Random(26)
    height, fields = 5, 5
    for width, p, q in ((24, 7, 21), (34, 20, 31)):
        label = "cuts on pixels %d and %d of lines 2 and 3, W %d" % (p, q, width)
        print("  layer 1 with fields 1 and 2 ended on pixels %d and %d of lines 2 and 3, %dx%d"
              % (p, q, width, height), flush=True)
        problem = check_cut_fields(label, generator, width, height, fields, {1: (2, p), 2: (3, q)})
        if problem:
            return problem
    return None


def check_lost_field():
    generator = random.Random(20)
    width, height, fields = 24, 5, 4

    # drop sof from pixel 0 of line 0 in layer 1's field 1
    print("  layer 1 without sof in field 1", flush=True)

    def missing_sof(field, picture):
        sent = stream.picture_beats(picture)
        if field == 1:
            sent[0] = sent[0]._replace(sof=0)
        return sent

    result = stream.run_block(split_streams(generator, width, height, fields, missing_sof)[0], model.DEFAULT_REACH)
    marked = [field.undecided for field in result.fields]
    if marked != [False, True, False]:
        return "missing sof: undecided fields %s" % marked

    # add one or two lines after layer 1's field 0
    for extra in (1, 2):
        print("  layer 1 with %d line(s) after field 0" % extra, flush=True)

        def extra_lines(field, picture):
            return stream.picture_beats(picture) + (beats(picture[0]) * extra if field == 0 else [])

        result = stream.run_block(split_streams(generator, width, height, fields, extra_lines)[0],
                                  model.DEFAULT_REACH)
        marked = [field.undecided for field in result.fields]
        if marked != [False, extra == 2, False, False]:
            return "%d extra lines: undecided fields %s" % (extra, marked)

    # expect no mark where a split field excuses the seek
    print("  layer 1 skipping the source field after a split", flush=True)
    result = stream.run_block(split_streams(generator, width, height, 5, stray_sof)[0], model.DEFAULT_REACH)
    marked = [field.undecided for field in result.fields]
    if any(marked) or len(marked) != 5:
        return "split field: undecided fields %s" % marked
    return None


def check_cases():
    folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    names = sorted(name for name in os.listdir(folder) if os.path.isdir(os.path.join(folder, name)))
    if not names:
        return "no cases in %s" % folder
    for name in names:
        path = os.path.join(folder, name)
        with open(os.path.join(path, "reach.hex")) as handle:
            reach = int(handle.read(), 16)
        streams = [[stream.decode_beat(word) for word in stream.read_words(os.path.join(path, "l%d.hex" % layer))]
                   for layer in range(4)]
        expected = stream.read_words(os.path.join(path, "out.hex"))
        result = stream.run_block(streams, reach)
        print("  case %s, R %d, %d output pixels" % (name, reach, len(expected)), flush=True)
        if [stream.encode_beat((0,) + tuple(pixel)) for pixel in result.pixels] != expected:
            return "case %s differs from the model" % name
    return None


CHECKS = [
    ("div1023", check_div1023),
    ("reciprocal", check_reciprocal),
    ("opaque_key", check_opaque_key),
    ("pass_through", check_pass_through),
    ("saturating_plane", check_saturating_plane),
    ("gather", check_gather),
    ("compositor", check_compositor),
    ("clean_join", check_clean_join),
    ("cut_packet", check_cut_packet),
    ("packet_rules", check_packet_rules),
    ("realign", check_realign),
    ("lost_eol", check_lost_eol),
    ("split_field", check_split_field),
    ("split_line0", check_split_line0),
    ("early_starts", check_early_starts),
    ("cut_line0", check_cut_line0),
    ("cut_twice", check_cut_twice),
    ("lost_field", check_lost_field),
    ("cases", check_cases),
]


# Deliberate faults

def truncating_div1023(value):
    return int((2 * value + 1023) / 2046)


def truncating_reciprocal(wsum):
    exponent = wsum.bit_length() - 1
    return min((1 << (exponent + 12)) // wsum, 4095), exponent


def truncating_rnd(value, shift):
    return value >> shift


def wrapping_reciprocal(wsum):
    exponent = wsum.bit_length() - 1
    return (((1 << (exponent + 13)) + wsum) // (2 * wsum)) & 0xFFF, exponent


def own_chroma_444(line, x):
    own = model.split_pixel(line[x])[1]
    return own, own


def front_first_ties(depths):
    return sorted(range(len(depths)), key=lambda index: (-depths[index], index))


def low_chroma_444(line, x):
    width = len(line)
    own = model.split_pixel(line[x])[1]
    if 0 < x < width - 1:
        missing = (model.split_pixel(line[x - 1])[1] + model.split_pixel(line[x + 1])[1]) // 2
        return (own, missing) if x % 2 == 0 else (missing, own)
    return original_chroma_444(line, x)


original_chroma_444 = model.chroma_444


def wrapping_depth(coefficients, x, y):
    full = coefficients.c0 * 256 + coefficients.slope_x * x + coefficients.slope_y * y
    return model.signed(model.rnd(full, 8), 24)


def late_packets(decoder_class):
    class LateDecoder(decoder_class):
        def word(self, data):
            previous = self.coefficients
            super().word(data)
            if self.coefficients is not previous:
                self.coefficients, self.late = getattr(self, "late", previous), self.coefficients
    return LateDecoder


def lasting_packets(decoder_class):
    class LastingDecoder(decoder_class):
        def pixel_left(self):
            pass
    return LastingDecoder


def early_drop_end(layer_class):
    class EarlyLayer(layer_class):
        def drop_line(self, dropped, width):
            return super().drop_line(dropped, 0)
    return EarlyLayer


def held_strays(layer_class):
    class HoldingLayer(layer_class):
        def stray(self, lines_done, height, line_start):
            self.record("early_sof")
            return True
    return HoldingLayer


def unarmed_seeks(layer_class):
    class UnarmedLayer(layer_class):
        def end_field(self, picture, held=False):
            picture = super().end_field(picture, held)
            self.seek_split = False
            return picture
    return UnarmedLayer


def sum_up_to_height(layer_class):
    class UpToLayer(layer_class):
        def stray(self, lines_done, height, line_start):
            if self.split_lines is not None and self.split_lines + lines_done < height:
                self.split_lines = height - lines_done
            return super().stray(lines_done, height, line_start)
    return UpToLayer


def whole_line0_seeks(layer_class):
    class WholeLine0Layer(layer_class):
        def end_field(self, picture, held=False):
            if not held and self.held_start and self.split_lines == 0:
                self.split_fits = True
            return super().end_field(picture, held)
    return WholeLine0Layer


def unfitted_strays(layer_class):
    class UnfittedLayer(layer_class):
        def stray(self, lines_done, height, line_start):
            if self.split_lines is not None:
                self.split_fits = True
            return super().stray(lines_done, height, line_start)
    return UnfittedLayer


def unexcused_seeks(layer_class):
    class UnexcusedLayer(layer_class):
        def seek(self):
            self.excused = False
            return super().seek()
    return UnexcusedLayer


FAULTS = {
    "div1023": ("div1023 truncates toward zero", lambda: setattr(model, "div1023", truncating_div1023)),
    "reciprocal": ("q is truncated", lambda: setattr(model, "reciprocal", truncating_reciprocal)),
    "opaque_key": ("rnd truncates", lambda: setattr(model, "rnd", truncating_rnd)),
    "pass_through": ("q wraps to 12 bits", lambda: setattr(model, "reciprocal", wrapping_reciprocal)),
    "saturating_plane": ("z wraps to 24 bits", lambda: setattr(model, "depth", wrapping_depth)),
    "gather": ("the missing chroma is taken from the pixel's own", lambda: setattr(model, "chroma_444", own_chroma_444)),
    "compositor": ("ties put the higher index in front", lambda: setattr(model, "depth_order", front_first_ties)),
    "clean_join": ("packets take effect one field late",
                   lambda: setattr(stream, "PacketDecoder", late_packets(stream.PacketDecoder))),
    "cut_packet": ("a pixel beat does not cut a staged packet",
                   lambda: setattr(stream, "PacketDecoder", lasting_packets(stream.PacketDecoder))),
    "packet_rules": ("widths up to 4095 are taken", lambda: setattr(stream, "WIDTH_RANGE", (16, 4095))),
    "realign": ("an eol is taken as lost after 17 dropped beats", lambda: setattr(stream, "LOST_EOL_BEATS", 17)),
    "lost_eol": ("the drop after a lost eol ends at the next eol",
                 lambda: setattr(stream, "LayerInput", early_drop_end(stream.LayerInput))),
    "split_field": ("every sof inside a field is held",
                    lambda: setattr(stream, "LayerInput", held_strays(stream.LayerInput))),
    "split_line0": ("the first sof in seek after a field started in line 0 is held",
                    lambda: setattr(stream, "LayerInput", unarmed_seeks(stream.LayerInput))),
    "early_starts": ("a second sof is taken for a stray when the two counts add up to H or fewer",
                     lambda: setattr(stream, "LayerInput", sum_up_to_height(stream.LayerInput))),
    "cut_line0": ("the first sof in seek after a field started on pixel p > 0 of line 0 is dropped after a whole "
                  "line 0", lambda: setattr(stream, "LayerInput", whole_line0_seeks(stream.LayerInput))),
    "cut_twice": ("a second sof is taken for a stray after a held sof on pixel p > 0 and a whole line 0",
                  lambda: setattr(stream, "LayerInput", unfitted_strays(stream.LayerInput))),
    "lost_field": ("a seek after a split field is not excused",
                   lambda: setattr(stream, "LayerInput", unexcused_seeks(stream.LayerInput))),
    "cases": ("Cmiss rounds down", lambda: setattr(model, "chroma_444", low_chroma_444)),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", action="append", choices=[name for name, _ in CHECKS],
                        help="run only this check (repeatable)")
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="swap in a deliberate fault to show that a check catches it")
    arguments = parser.parse_args()

    if arguments.fault:
        description, inject = FAULTS[arguments.fault]
        print("fault injected: %s" % description, flush=True)
        inject()

    failures = []
    selected = [(name, check) for name, check in CHECKS if not arguments.only or name in arguments.only]
    for name, check in selected:
        print("check %s" % name, flush=True)
        try:
            problem = check()
        except Exception as error:
            problem = "crashed: %r" % error
        if problem:
            failures.append(name)
            print("FAIL %s: %s" % (name, problem), flush=True)
        else:
            print("PASS %s" % name, flush=True)

    if failures:
        print("check_model: FAIL (%d of %d checks failed: %s)" % (len(failures), len(selected), ", ".join(failures)))
        return 1
    print("check_model: PASS (%d checks)" % len(selected))
    return 0


if __name__ == "__main__":
    sys.exit(main())
