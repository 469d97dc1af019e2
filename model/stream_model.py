"""boxfish-dof stream model"""

from collections import Counter, namedtuple

import dof_model as model

RESET_WIDTH = 1920
RESET_LINES = 540
LOST_EOL_BEATS = 16
WIDTH_RANGE = (16, 2048)
LINES_RANGE = (4, 1024)
END_MARKER = 0xE00000000

Beat = namedtuple("Beat", "cfg sof eol data")
OutputPixel = namedtuple("OutputPixel", "sof eol data")


# Beat encoding

def encode_beat(beat):
    cfg, sof, eol, data = beat
    return (cfg & 1) << 32 | (sof & 1) << 31 | (eol & 1) << 30 | (data & 0x3FFFFFFF)


def decode_beat(word):
    if word >> 33:
        raise ValueError("not a beat: %09X" % word)
    return Beat((word >> 32) & 1, (word >> 31) & 1, (word >> 30) & 1, word & 0x3FFFFFFF)


def read_words(path):
    """Words of a case file up to its end marker."""
    words = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            word = int(text, 16)
            if word == END_MARKER:
                return words
            if word >> 33:
                raise ValueError("%s line %d: bits 35:33 set in %s" % (path, number, text.strip()))
            words.append(word)
    raise ValueError("%s has no end marker" % path)


def config_word(index, payload, last=False, reserved=0):
    return Beat(1, 0, 0, (reserved & 3) << 28 | int(last) << 27 | (index & 7) << 24 | (payload & 0xFFFFFF))


def packet_beats(coefficients, width=None, lines=None):
    """Configuration beats of one packet, 7 words when width and lines are given."""
    words = model.coefficient_words(coefficients)
    if width is not None or lines is not None:
        words += [width & 0xFFF, lines & 0x7FF]
    return [config_word(index, payload, index == len(words) - 1) for index, payload in enumerate(words)]


def picture_beats(picture):
    """Pixel beats of one field, sof on the first pixel and eol on every line end."""
    beats = []
    for y, line in enumerate(picture):
        for x, pixel in enumerate(line):
            beats.append(Beat(0, int(x == 0 and y == 0), int(x == len(line) - 1), pixel))
    return beats


# Packet decoder

class PacketDecoder:
    def __init__(self, layer, record):
        self.layer = layer
        self.record = record
        self.staged = []
        self.expected = 0
        self.coefficients = model.make_coefficients()
        self.width = RESET_WIDTH
        self.lines = RESET_LINES

    def discard(self, cause):
        self.staged = []
        self.expected = 0
        self.record(cause)

    def word(self, data):
        payload = data & 0xFFFFFF
        index = (data >> 24) & 7
        last = (data >> 27) & 1

        # reject the malformed word with its whole packet
        if data >> 28:
            return self.discard("config_reserved")
        if index != self.expected:
            return self.discard("config_index")
        if (last and index not in (4, 6)) or (index == 6 and not last):
            return self.discard("config_last")

        # check layer 0's width and line count together at word 6
        if self.layer == 0 and index == 6:
            width = self.staged[5] & 0xFFF
            lines = payload & 0x7FF
            width_good = width % 2 == 0 and WIDTH_RANGE[0] <= width <= WIDTH_RANGE[1]
            if not width_good or not LINES_RANGE[0] <= lines <= LINES_RANGE[1]:
                return self.discard("config_range")

        # stage the word and copy a complete packet to pending
        self.staged.append(payload)
        self.expected += 1
        if last:
            self.coefficients = model.make_coefficients(self.staged[:5])
            if self.layer == 0 and len(self.staged) == 7:
                self.width = self.staged[5] & 0xFFF
                self.lines = self.staged[6] & 0x7FF
            self.staged = []
            self.expected = 0
        return None

    def pixel_left(self):
        if self.staged:
            self.discard("config_cut")


# Layer input and join

class LayerInput:
    def __init__(self, layer, beats, record):
        self.layer = layer
        self.beats = [Beat(*beat) for beat in beats]
        self.position = 0
        self.record = record
        self.decoder = PacketDecoder(layer, record)
        self.split_lines = None
        self.split_fits = False
        self.held_start = False
        self.seek_split = False
        self.excused = False
        self.seek_eols = 0

    def head(self):
        """Next pixel beat, after passing every configuration beat before it to the decoder."""
        while self.position < len(self.beats) and self.beats[self.position].cfg:
            self.decoder.word(self.beats[self.position].data)
            self.position += 1
        if self.position < len(self.beats):
            return self.beats[self.position]
        return None

    def take(self):
        self.decoder.pixel_left()
        self.position += 1

    def seek(self):
        """Discard pixel beats up to the next sof beat. Return False at the end of the stream."""
        discarded = False
        eols = 0
        while True:
            beat = self.head()
            if beat is None:
                return False
            if beat.sof and self.seek_split:
                # the first sof after a field started from a stray in line 0
                # starts the source field that belongs to that field (rule 4)
                self.record("early_sof")
                self.seek_split = False
                self.excused = True
                self.take()
                discarded = True
                continue
            if beat.sof:
                if discarded:
                    self.record("discard_before_sof")

                # keep the eol count that rule 7 could act on
                self.seek_eols = 0 if self.excused else eols
                self.excused = False
                return True
            self.take()
            discarded = True
            eols += beat.eol

    def stray(self, lines_done, height, line_start):
        """Meet an sof beat inside the field, in place of pixel 0 of a line when
        line_start. Return True when the layer holds it for the next field."""
        self.record("early_sof")

        # A second sof exactly H lines after a held one shows that the held one
        # was a stray inside one source field. This one starts the source field
        # that belongs to the field being joined, so drop it and let the seek
        # after the field discard that source field. A stray on pixel p > 0 of
        # a source line leaves the rest of that line as line 0 of the field
        # that it started, so the held one can only have been a stray where
        # it came on pixel 0 of a line or that line 0 was short (split_fits).
        if self.split_lines is not None and self.split_fits and self.split_lines + lines_done == height:
            self.take()
            self.split_lines = None
            self.excused = True
            return False
        self.split_lines = lines_done
        self.split_fits = line_start
        return True

    def end_field(self, picture, held=False):
        # A field started from a held sof that came before the end of line 0,
        # where that sof can have been a stray as in the test above, ends after
        # exactly H lines of that source field, so the next sof follows them,
        # and the seek drops it.
        if not held:
            self.seek_split = self.held_start and self.split_lines == 0 and self.split_fits
            self.split_lines = None
        self.held_start = held
        return picture

    def drop_line(self, dropped, width):
        """Drop beats up to an eol on the W-th or a later beat dropped since pixel W - 1.
        Return "eol" when the drop ends, "sof" at an sof beat and None at the end of the stream."""
        while True:
            beat = self.head()
            if beat is None:
                return None
            if beat.sof:
                return "sof"
            self.take()
            dropped += 1
            if beat.eol and dropped >= width:
                return "eol"

    def join_field(self, width, height):
        """This layer's joined picture of one field, or None when the stream ends inside it."""
        picture = [[model.KEY_ZERO_PIXEL] * width for _ in range(height)]
        y = 0
        while y < height:
            line = picture[y]

            # join the line
            beat = None
            for x in range(width):
                beat = self.head()
                if beat is None:
                    return None
                if beat.sof and (x, y) != (0, 0):
                    return self.end_field(picture, self.stray(y, height, x == 0))
                self.take()
                line[x] = beat.data
                if beat.eol and x < width - 1:
                    self.record("short_line")

                    # line 0 of a field started from a held sof ends short
                    if y == 0 and self.split_lines is not None:
                        self.split_fits = True
                    break
            if beat.eol or y == height - 1:
                y += 1
                continue

            # drop the tail of a long line
            dropped = 0
            while True:
                beat = self.head()
                if beat is None:
                    return None
                if beat.sof:
                    return self.end_field(picture, self.stray(y + 1, height, False))
                self.take()
                dropped += 1
                if dropped == LOST_EOL_BEATS or beat.eol:
                    break
            if dropped < LOST_EOL_BEATS:
                self.record("long_line")
                y += 1
                continue

            # Take the eol as lost on the 16th dropped beat even when that beat
            # carries it. At W 16 that beat ends the next line, which is padded.
            self.record("lost_eol")
            if not (beat.eol and dropped >= width):
                ending = self.drop_line(dropped, width)
                if ending is None:
                    return None
                if ending == "sof":
                    return self.end_field(picture, self.stray(y + 1, height, False))
            y += 2
        return self.end_field(picture)


# Block

class Field:
    def __init__(self, index, width, height, coefficients):
        self.index = index
        self.width = width
        self.height = height
        self.coefficients = coefficients
        self.pictures = None
        self.pixels = []
        self.errors = Counter()
        self.undecided = False


class BlockResult:
    def __init__(self):
        self.pixels = []
        self.fields = []
        self.startup_errors = Counter()
        self.incomplete = False


def run_block(streams, reach=model.DEFAULT_REACH):
    """Output pixels of the block for four beat streams of (cfg, sof, eol, data)."""
    if len(streams) != 4:
        raise ValueError("four layer streams are needed")
    result = BlockResult()
    errors = [result.startup_errors]

    def record(cause):
        errors[0][cause] += 1

    layers = [LayerInput(layer, beats, record) for layer, beats in enumerate(streams)]
    while True:
        # wait for an sof beat on every layer
        if not all([layer.seek() for layer in layers]):
            break

        # start the field with the pending settings
        control = layers[0].decoder
        field = Field(len(result.fields), control.width, control.lines,
                      [layer.decoder.coefficients for layer in layers])
        field.undecided = any(layer.seek_eols >= 2 for layer in layers)
        errors[0] = field.errors

        # join and composite
        pictures = [layer.join_field(field.width, field.height) for layer in layers]
        if any(picture is None for picture in pictures):
            result.incomplete = True
            break
        field.pictures = pictures
        composite = model.composite_pictures(field.coefficients, pictures, field.width, field.height, reach)
        for index, data in enumerate(composite):
            x = index % field.width
            field.pixels.append(OutputPixel(int(index == 0), int(x == field.width - 1), data))
        result.fields.append(field)
        result.pixels += field.pixels
    return result


def block(streams, reach=model.DEFAULT_REACH):
    """Output pixels only, as (sof, eol, data)."""
    return run_block(streams, reach).pixels
