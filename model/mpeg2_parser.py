# MPEG-2 lane parser of the analyzer

from .bits import BitReader, SyntaxFault
from .events import *
from .mpeg2_tables import (ADDRESS_INCREMENT, CODED_BLOCK_PATTERN, DC_SIZE_CHROMA,
                           DC_SIZE_LUMA, DCT_ONE, DCT_ZERO, DCT_ZERO_FIRST, DMVECTOR,
                           ESCAPE, MB_TYPE_B, MB_TYPE_I, MB_TYPE_P, MOTION_CODE)

PICTURE_START = 0x00
USER_DATA = 0xB2
SEQUENCE_HEADER = 0xB3
EXTENSION = 0xB5
SEQUENCE_END = 0xB7
GROUP = 0xB8


def check(condition, element):
    if condition:
        raise SyntaxFault(SYNTAX_RANGE, element)


class Sequence:
    pass


class PictureState:
    pass


class Mpeg2Parser:
    """Parses one lane's MPEG-2 start code segments and reports its events."""

    def __init__(self, lane, legality):
        self.lane = lane
        self.legality = legality
        self.sequence = None
        self.sequence_extension = False
        self.sequence_received = False
        self.picture = None
        self.skip_slices = True
        self.current_mb = NO_MB
        self.extension_id = None

    def emit(self, code, mb, detail):
        self.legality.parser_event(code, mb, detail)

    def segment(self, data):
        if not data:
            return
        code = data[0]
        reader = BitReader(data[1:])
        self.current_mb = NO_MB
        try:
            if code == SEQUENCE_HEADER:
                self.sequence_header(reader)
            elif code == EXTENSION:
                self.extension(reader)
            elif code == PICTURE_START:
                self.picture_header(reader)
            elif 0x01 <= code <= 0xAF:
                self.slice(reader, code)
        except SyntaxFault as fault:
            self.emit(fault.code, self.current_mb, fault.element)
            if code == SEQUENCE_HEADER or (code == EXTENSION and self.extension_id == 1):
                self.sequence = None

    # Headers

    def sequence_header(self, reader):
        self.sequence = None
        self.sequence_extension = False
        self.sequence_received = True
        sequence = Sequence()
        sequence.width = reader.u(12, EL_M2_HORIZONTAL_SIZE)
        check(sequence.width == 0, EL_M2_HORIZONTAL_SIZE)
        sequence.height = reader.u(12, EL_M2_VERTICAL_SIZE)
        check(sequence.height == 0, EL_M2_VERTICAL_SIZE)
        aspect = reader.u(4, EL_M2_ASPECT_RATIO)
        check(aspect == 0 or aspect > 4, EL_M2_ASPECT_RATIO)
        rate = reader.u(4, EL_M2_FRAME_RATE_CODE)
        check(rate == 0 or rate > 8, EL_M2_FRAME_RATE_CODE)
        reader.u(18, EL_M2_SEQUENCE_HEADER)
        if not reader.u(1, EL_M2_MARKER_BIT):
            raise SyntaxFault(SYNTAX_MARKER, EL_M2_MARKER_BIT)
        reader.u(10, EL_M2_SEQUENCE_HEADER)
        reader.u(1, EL_M2_SEQUENCE_HEADER)
        for _ in range(2):
            if reader.u(1, EL_M2_SEQUENCE_HEADER):
                reader.u(64 * 8, EL_M2_SEQUENCE_HEADER)
        sequence.progressive = 1
        sequence.chroma = 1
        sequence.profile_ok = True
        self.sequence = sequence

    def extension(self, reader):
        self.extension_id = None
        self.extension_id = reader.u(4, EL_M2_EXTENSION)
        if self.extension_id == 1:
            profile = reader.u(8, EL_M2_PROFILE_AND_LEVEL)
            progressive = reader.u(1, EL_M2_EXTENSION)
            chroma = reader.u(2, EL_M2_CHROMA_FORMAT)
            width_extension = reader.u(2, EL_M2_EXTENSION)
            height_extension = reader.u(2, EL_M2_EXTENSION)
            reader.u(12, EL_M2_EXTENSION)
            if not reader.u(1, EL_M2_MARKER_BIT):
                raise SyntaxFault(SYNTAX_MARKER, EL_M2_MARKER_BIT)
            reader.u(8 + 1 + 2 + 5, EL_M2_EXTENSION)
            if self.sequence is not None:
                self.sequence.progressive = progressive
                self.sequence.chroma = chroma
                self.sequence.profile_ok = (profile >> 7) == 0 and ((profile >> 4) & 7) in (4, 5)
                self.sequence.width |= width_extension << 12
                self.sequence.height |= height_extension << 12
                self.sequence_extension = True
        elif self.extension_id == 8:
            picture = self.picture
            kind = picture.kind if picture is not None else 0
            f_code = [[0, 0], [0, 0]]
            for s in range(2):
                for t in range(2):
                    value = reader.u(4, EL_M2_F_CODE)
                    used = (s == 0 and kind in (2, 3)) or (s == 1 and kind == 3)
                    check(value == 0 or 10 <= value <= 14 or (value == 15 and used), EL_M2_F_CODE)
                    f_code[s][t] = value
            reader.u(2, EL_M2_EXTENSION)
            structure = reader.u(2, EL_M2_PICTURE_STRUCTURE)
            check(structure == 0, EL_M2_PICTURE_STRUCTURE)
            reader.u(1, EL_M2_EXTENSION)
            frame_pred_frame_dct = reader.u(1, EL_M2_EXTENSION)
            concealment = reader.u(1, EL_M2_EXTENSION)
            reader.u(1, EL_M2_EXTENSION)
            intra_vlc_format = reader.u(1, EL_M2_EXTENSION)
            reader.u(4, EL_M2_EXTENSION)
            composite_display = reader.u(1, EL_M2_EXTENSION)

            # Take the fields once composite_display_flag is read, so a later fault keeps them
            if picture is not None:
                picture.f_code = f_code
                picture.structure = structure
                picture.frame_pred_frame_dct = frame_pred_frame_dct
                picture.concealment = concealment
                picture.intra_vlc_format = intra_vlc_format
                picture.extension = True
            if composite_display:
                reader.u(20, EL_M2_EXTENSION)

    def picture_header(self, reader):
        self.legality.new_picture()
        self.picture = None
        self.skip_slices = True
        if self.sequence is None:
            if self.sequence_received:
                self.emit(MISSING_PS, NO_MB, 0)
            return
        picture = PictureState()
        reader.u(10, EL_NONE)
        picture.kind = reader.u(3, EL_M2_PICTURE_CODING_TYPE)
        check(picture.kind == 0 or picture.kind > 3, EL_M2_PICTURE_CODING_TYPE)
        reader.u(16, EL_NONE)
        if picture.kind in (2, 3):
            reader.u(4, EL_NONE)
        if picture.kind == 3:
            reader.u(4, EL_NONE)
        while reader.u(1, EL_NONE):
            reader.u(8, EL_NONE)
        picture.extension = False
        self.picture = picture
        self.skip_slices = False

    # Slices

    def slice(self, reader, row_code):
        if self.skip_slices or self.picture is None or self.sequence is None:
            return
        sequence = self.sequence
        picture = self.picture
        reason = None
        width = (sequence.width + 15) // 16
        if sequence.progressive:
            frame_rows = (sequence.height + 15) // 16
        else:
            frame_rows = 2 * ((sequence.height + 31) // 32)
        if not self.sequence_extension:
            reason = UNS_PROFILE
        elif sequence.chroma != 1:
            reason = UNS_CHROMA_FORMAT
        elif not sequence.profile_ok:
            reason = UNS_PROFILE
        elif width > 120 or frame_rows > 68:
            reason = UNS_PICTURE_SIZE
        if reason is not None:
            self.emit(UNSUPPORTED, NO_MB, reason)
            self.skip_slices = True
            return
        if not picture.extension:
            self.emit(MISSING_PS, NO_MB, 1)
            self.skip_slices = True
            return
        rows = frame_rows if picture.structure == 3 else frame_rows // 2
        check(row_code > rows, EL_M2_SLICE_VERTICAL_POS)
        quantiser = reader.u(5, EL_M2_QUANTISER_SCALE_CODE)
        check(quantiser == 0, EL_M2_QUANTISER_SCALE_CODE)
        if reader.peek(1) == "1":
            reader.u(9, EL_NONE)
            while reader.u(1, EL_NONE):
                reader.u(8, EL_NONE)
        else:
            reader.u(1, EL_NONE)
        self.width = width
        self.count = width * rows
        address = (row_code - 1) * width - 1
        first = True
        while True:
            start = reader.pos
            if first:
                increment = self.address_increment(reader)
                address = (row_code - 1) * width + increment - 1
                if address < self.count:
                    self.legality.slice_record(address)
            else:
                if reader.slice_ends():
                    return
                try:
                    increment = self.address_increment(reader)
                except SyntaxFault:
                    raise SyntaxFault(SYNTAX_TRUNCATED, EL_M2_SLICE_END)
                address += increment
            check(address >= self.count, EL_M2_MB_ADDRESS_INCREMENT)
            first = False
            self.current_mb = address
            self.macroblock(reader, address, start)
            self.current_mb = NO_MB

    def address_increment(self, reader):
        total = 0
        while True:
            value = reader.vlc(ADDRESS_INCREMENT, EL_M2_MB_ADDRESS_INCREMENT)
            if value == ESCAPE:
                total += 33
                continue
            return total + value

    def macroblock(self, reader, address, start):
        picture = self.picture
        table = {1: MB_TYPE_I, 2: MB_TYPE_P, 3: MB_TYPE_B}[picture.kind]
        quant, forward, backward, pattern, intra = reader.vlc(table, EL_M2_MACROBLOCK_TYPE)
        frame_picture = picture.structure == 3
        motion_type = 2 if frame_picture else 1
        if forward or backward:
            if not frame_picture or not picture.frame_pred_frame_dct:
                motion_type = reader.u(2, EL_NONE)
        if frame_picture and not picture.frame_pred_frame_dct and (intra or pattern):
            reader.u(1, EL_NONE)
        if quant:
            check(reader.u(5, EL_M2_QUANTISER_SCALE_CODE) == 0, EL_M2_QUANTISER_SCALE_CODE)
        if forward or (intra and picture.concealment):
            self.motion_vectors(reader, 0, motion_type if forward else (2 if frame_picture else 1))
        if backward:
            self.motion_vectors(reader, 1, motion_type)
        if intra and picture.concealment:
            if not reader.u(1, EL_M2_MARKER_BIT):
                raise SyntaxFault(SYNTAX_MARKER, EL_M2_MARKER_BIT)
        if pattern:
            cbp = reader.vlc(CODED_BLOCK_PATTERN, EL_M2_CODED_BLOCK_PATTERN)
        else:
            cbp = 63 if intra else 0
        self.max_level = 0
        self.run_fault = False
        for block in range(6):
            if cbp & (1 << (5 - block)):
                self.block(reader, block, intra)
        self.legality.mb_record(address, reader.pos - start, self.max_level, self.run_fault)

    def motion_vectors(self, reader, s, motion_type):
        frame_picture = self.picture.structure == 3
        if frame_picture:
            count, field_format, dual = {1: (2, True, False), 3: (1, True, True)}.get(
                motion_type, (1, False, False))
        else:
            count, field_format, dual = {2: (2, True, False), 3: (1, True, True)}.get(
                motion_type, (1, True, False))
        for r in range(count):
            if count == 2 or (field_format and not dual):
                reader.u(1, EL_NONE)
            for t in range(2):
                code = reader.vlc(MOTION_CODE, EL_M2_MOTION_CODE)
                f_code = self.picture.f_code[s][t]
                if f_code != 1 and code != 0:
                    reader.u(f_code - 1, EL_NONE)
                if dual:
                    reader.vlc(DMVECTOR, EL_M2_DMVECTOR)

    def block(self, reader, block, intra):
        index = 0
        if intra:
            size = reader.vlc(DC_SIZE_CHROMA if block >= 4 else DC_SIZE_LUMA, EL_M2_DCT_DC_SIZE)
            if size:
                reader.u(size, EL_NONE)
            index = 1
            table = DCT_ONE if self.picture.intra_vlc_format else DCT_ZERO
        else:
            table = DCT_ZERO_FIRST
        while True:
            value = reader.vlc(table, EL_M2_DCT_COEFFICIENT)
            if not intra:
                table = DCT_ZERO
            if value == "eob":
                return
            if value == "escape":
                run = reader.u(6, EL_M2_DCT_COEFFICIENT)
                level = reader.u(12, EL_M2_ESCAPE_LEVEL)
                check(level == 0 or level == 2048, EL_M2_ESCAPE_LEVEL)
                magnitude = 4096 - level if level > 2048 else level
            else:
                run, magnitude = value
                reader.u(1, EL_NONE)
            index += run
            if index > 63:
                self.run_fault = True
            index += 1
            self.max_level = max(self.max_level, magnitude)
