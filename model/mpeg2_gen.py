# MPEG-2 video stream generator

import random

from .bits import BitWriter
from .events import *
from .h264_gen import CutNal, Planted
from .mpeg2_tables import (ADDRESS_INCREMENT, CODED_BLOCK_PATTERN, DC_SIZE_CHROMA,
                           DC_SIZE_LUMA, DCT_ESCAPE, DCT_ONE_CODES, DCT_ZERO_CODES, DMVECTOR,
                           EOB_ONE, EOB_ZERO, FIRST_ONE_ZERO, MB_TYPE_B, MB_TYPE_I, MB_TYPE_P,
                           MOTION_CODE)

START = b"\x00\x00\x01"


def segment(code, writer):
    """Start code, value byte and the writer's bits padded with zeros to a byte."""
    return START + bytes([code]) + writer.to_bytes()


class Mpeg2Generator:
    """Writes MPEG-2 Main profile pictures from random syntax."""

    def __init__(self, seed, width=11, height=9, progressive=True, field_pictures=False,
                 bframes=True, level_limit=2047, mb_bits_limit=3200, skip_rate=0.2,
                 density=0.5, dual_prime=False):
        self.rng = random.Random(seed)
        self.width = width
        self.height = height
        self.progressive = progressive and not field_pictures
        self.field_pictures = field_pictures
        self.bframes = bframes
        self.level_limit = level_limit
        self.mb_bits_limit = mb_bits_limit
        self.skip_rate = skip_rate
        self.density = density
        self.dual_prime = dual_prime and not bframes
        self.planted = []
        self.fault = None
        self.layout = None
        self.coded = None
        self.cbp_sweep = False
        self.cbp_next = 1
        self.cbp_seen = set()
        self.last_cbp = None
        self.increments_seen = set()
        self.mb_rows_frame = height if self.progressive else 2 * ((height * 16 + 31) // 32)

    # Headers

    def sequence_header(self, values=None):
        values = values or {}
        rng = self.rng
        writer = BitWriter()
        writer.u(values.get("horizontal_size", self.width * 16), 12)
        writer.u(values.get("vertical_size", self.height * 16), 12)
        writer.u(values.get("aspect", rng.randint(1, 3)), 4)
        writer.u(values.get("frame_rate", 3), 4)
        writer.u(20000, 18)
        writer.u(values.get("marker", 1), 1)
        writer.u(112, 10)
        writer.u(0, 1)
        writer.u(0, 1)
        load = rng.random() < 0.3
        writer.flag(load)
        if load:
            for _ in range(64):
                writer.u(rng.randint(8, 60), 8)
        data = segment(0xB3, writer)
        if values.get("no_extension"):
            return data
        return data + self.sequence_extension(values)

    def sequence_extension(self, values=None):
        values = values or {}
        writer = BitWriter()
        writer.u(1, 4)
        writer.u(values.get("profile", 0x48), 8)
        writer.flag(self.progressive)
        writer.u(values.get("chroma", 1), 2)
        writer.u(0, 2)
        writer.u(0, 2)
        writer.u(0, 12)
        writer.u(1, 1)
        writer.u(0, 8)
        writer.u(0 if self.bframes else 1, 1)
        writer.u(0, 2)
        writer.u(0, 5)
        return segment(0xB5, writer)

    def group_header(self):
        writer = BitWriter()
        writer.u(0, 25)
        writer.u(1, 1)
        writer.u(0, 1)
        return segment(0xB8, writer)

    def picture_header(self, kind, temporal, values=None):
        values = values or {}
        writer = BitWriter()
        writer.u(temporal % 1024, 10)
        writer.u(values.get("picture_coding_type", kind), 3)
        writer.u(0xFFFF, 16)
        if kind in (2, 3):
            writer.u(0, 1)
            writer.u(7, 3)
        if kind == 3:
            writer.u(0, 1)
            writer.u(7, 3)
        writer.u(0, 1)
        return segment(0x00, writer)

    def picture_extension(self, picture, values=None):
        values = values or {}
        writer = BitWriter()
        writer.u(8, 4)
        for s in range(2):
            for t in range(2):
                writer.u(values.get("f_code", picture.f_code[s][t]) if (s, t) == (0, 0) else picture.f_code[s][t], 4)
        writer.u(picture.dc_precision, 2)
        writer.u(values.get("picture_structure", picture.structure), 2)
        writer.u(0, 1)
        writer.flag(picture.frame_pred_frame_dct)
        writer.flag(picture.concealment)
        writer.flag(picture.q_scale_type)
        writer.flag(picture.intra_vlc_format)
        writer.flag(picture.alternate_scan)
        writer.u(0, 1)
        writer.flag(self.progressive)
        writer.flag(self.progressive)
        composite = values.get("composite_display")
        writer.flag(composite is not None)
        if composite is not None:
            writer.u(composite, 20)

        # Keep the first cut bits alone to end the segment inside a field
        cut = values.get("cut")
        if cut is not None:
            whole = writer
            writer = BitWriter()
            writer.bits(whole.text()[:cut])
        return segment(0xB5, writer)

    # Pictures

    def plan(self, count):
        """Pictures in coded order: (coding type, temporal reference)."""
        order = [(1, 0)]
        display = 1
        while len(order) < count:
            between = self.rng.randint(0, 2) if self.bframes else 0
            anchor = 1 if self.rng.random() < 0.15 else 2
            order.append((anchor, display + between))
            for b in range(between):
                order.append((3, display + b))
            display += between + 1
        return order[:count] if not self.bframes else order[:max(count, 1)]

    def access_units(self, count, faults=None):
        faults = faults or {}
        units = []
        for index, (kind, temporal) in enumerate(self.plan(count)):
            data = bytearray()
            if index == 0:
                data += self.sequence_header()
                data += self.group_header()
            structures = [3] if not self.field_pictures else [1, 2]
            for number, structure in enumerate(structures):
                picture_kind = kind
                if number == 1 and kind == 1 and self.rng.random() < 0.5:
                    picture_kind = 2
                fault = faults.get(index) if number == 0 else None
                unit = self.picture(picture_kind, temporal, structure, fault)
                if number == 0:
                    data += unit
                else:
                    units.append(bytes(data))
                    data = bytearray(unit)
            units.append(bytes(data))
        return units

    def new_picture(self, kind, structure):
        rng = self.rng

        class State:
            pass

        picture = State()
        picture.kind = kind
        picture.structure = structure
        picture.f_code = [[15, 15], [15, 15]]
        if kind in (2, 3):
            picture.f_code[0] = [rng.randint(1, 4), rng.randint(1, 4)]
        if kind == 3:
            picture.f_code[1] = [rng.randint(1, 4), rng.randint(1, 4)]
        picture.concealment = kind == 1 and rng.random() < 0.3
        if picture.concealment:
            picture.f_code[0] = [rng.randint(1, 3), rng.randint(1, 3)]
        picture.dc_precision = rng.randint(0, 2)
        picture.frame_pred_frame_dct = 1 if self.progressive else (0 if structure != 3 else rng.randint(0, 1))
        picture.q_scale_type = rng.randint(0, 1)
        picture.intra_vlc_format = rng.randint(0, 1)
        picture.alternate_scan = rng.randint(0, 1)
        return picture

    def picture(self, kind, temporal, structure, fault, extension=True):
        picture = self.new_picture(kind, structure)
        self.picture_state = picture
        data = bytearray(self.picture_header(kind, temporal))
        if extension:
            data += self.picture_extension(picture)
        rows = self.mb_rows_frame if structure == 3 else self.mb_rows_frame // 2
        fault_row = self.rng.randrange(rows) if fault is not None else None
        if fault is not None and fault.get("last_row"):
            fault_row = rows - 1
        self.slices = []
        for row in range(rows):
            cuts = [0]
            if self.width > 3 and self.rng.random() < 0.3:
                cuts.append(self.rng.randint(2, self.width - 1))
            cuts.append(self.width)
            plan = None
            if self.layout is not None:
                plan = self.layout.get(row, [])
                cuts = None
            for start, end, coded in plan if plan is not None else [(a, b, None) for a, b in zip(cuts, cuts[1:])]:
                armed = fault is not None and row >= fault_row and not fault.get("done")
                self.fault = fault if armed else None
                self.coded = coded
                self.slices.append(self.slice(picture, row, start, end))
                data += self.slices[-1]
                self.fault = None
                self.coded = None
        return bytes(data)

    def value(self, name, legal):
        if self.fault is not None and self.fault.get("element") == name:
            return self.fault["value"]
        return legal

    def cut_after(self, name, code, detail, mb=NO_MB):
        if self.fault is not None and self.fault.get("element") == name:
            self.plant(code, detail, mb, name)
            raise CutNal()

    def plant(self, code, detail, mb, name):
        self.fault["done"] = True
        self.fault = None
        self.planted.append(Planted(code, detail, mb, name))

    def slice(self, picture, row, start, end):
        rng = self.rng
        writer = BitWriter()
        self.writer = writer
        self.quantiser = rng.randint(1, 31)
        try:
            writer.u(self.value("quantiser_scale_code", self.quantiser), 5)
            self.cut_after("quantiser_scale_code", SYNTAX_RANGE, EL_M2_QUANTISER_SCALE_CODE)
            if rng.random() < 0.2:
                writer.u(1, 1)
                writer.u(0, 1)
                writer.u(0, 7)
            writer.u(0, 1)
            previous = start - 1
            previous_intra = False
            if (self.fault or {}).get("element") == "increment_vlc":
                writer.bits("00000000")
                self.cut_after("increment_vlc", SYNTAX_VLC, EL_M2_MB_ADDRESS_INCREMENT)
            for column in range(start, end):
                address = row * self.width + column
                can_skip = picture.kind != 1 and column not in (start, end - 1) \
                    and not (picture.kind == 3 and previous_intra)
                if self.coded is not None:
                    if column not in self.coded:
                        continue
                elif can_skip and rng.random() < self.skip_rate:
                    continue
                increment = column - previous
                if column == start:
                    increment = column + 1
                previous_intra = self.macroblock(picture, address, increment)
                self.last_coded = address
                previous = column
        except CutNal:
            writer.u(rng.getrandbits(7) | 64, 7)
        if self.fault is not None and self.fault.get("element") == "slice_end":
            self.slice_end_fault(writer)
        return segment(row + 1, writer)

    def increment_layout(self, longest):
        """Plans the rows of a P picture so that every macroblock_address_increment
        from 1 to longest appears once, the long ones with escapes.

        Each row is one slice from column 0 to the last; the first slice of the
        last row ends early so that the second starts beyond column 32, whose
        first increment takes an escape as well.
        """
        last = self.width - 1
        pending = list(range(longest, 0, -1))
        layout = {}
        row = 0
        while pending:
            coded = [0]
            position = 0
            while position < last:
                fits = [step for step in pending if step <= last - position]
                step = fits[0] if fits else last - position
                if fits:
                    pending.remove(step)
                position += step
                coded.append(position)
            layout[row] = [(0, self.width, set(coded))]
            row += 1
        split = self.width - 2
        layout[row] = [(0, split, {0, split - 1}), (split, self.width, {split, self.width - 1})]
        if row + 1 > self.mb_rows_frame:
            raise ValueError(f"increment layout needs {row + 1} rows")
        return layout

    def address_increment(self, writer, increment):
        while increment > 33:
            writer.bits("00000001000")
            increment -= 33
        writer.bits(ADDRESS_INCREMENT.encode(increment))

    def macroblock(self, picture, address, increment):
        if (self.fault or {}).get("element") == "mb_bits":
            for attempt in range(50):
                mark = self.writer.mark()
                start = self.writer.length
                intra = self.write_macroblock(picture, address, increment, sparse=False)
                bits = self.writer.length - start
                if bits > self.fault["limit"]:
                    self.plant(MB_BITS, min(bits, 65535), address, "mb_bits")
                    return intra
                self.writer.rewind(mark)
        for attempt in range(20):
            mark = self.writer.mark()
            start = self.writer.length
            intra = self.write_macroblock(picture, address, increment, sparse=attempt > 2)
            # Keep the last attempt even above the limit, so that no macroblock is left out
            if self.writer.length - start <= self.mb_bits_limit or attempt == 19:
                break
            self.writer.rewind(mark)
        self.increments_seen.add(increment)
        if self.last_cbp is not None:
            self.cbp_seen.add(self.last_cbp)
        return intra

    def write_macroblock(self, picture, address, increment, sparse):
        rng = self.rng
        writer = self.writer
        fault = self.fault or {}
        self.address_increment(writer, increment)
        if picture.kind == 1:
            table = MB_TYPE_I
        elif picture.kind == 2:
            table = MB_TYPE_P
        else:
            table = MB_TYPE_B
        flags = rng.choice(list(table.inverse))
        if fault.get("element") == "macroblock_type_vlc":
            writer.bits("000000")
            self.cut_after("macroblock_type_vlc", SYNTAX_VLC, EL_M2_MACROBLOCK_TYPE, address)
        quant, forward, backward, pattern, intra = flags
        writer.bits(table.encode(flags))
        frame_picture = picture.structure == 3
        motion_type = 2 if frame_picture else 1
        if forward or backward:
            if frame_picture and not picture.frame_pred_frame_dct:
                motion_type = rng.choice([1, 2] + ([3] if self.dual_prime and picture.kind == 2 else []))
                writer.u(motion_type, 2)
            elif not frame_picture:
                motion_type = rng.choice([1, 2] + ([3] if self.dual_prime and picture.kind == 2 else []))
                writer.u(motion_type, 2)
        if frame_picture and not picture.frame_pred_frame_dct and (intra or pattern):
            writer.u(rng.randint(0, 1), 1)
        if quant:
            writer.u(self.value("mb_quantiser", rng.randint(1, 31)), 5)
            self.cut_after("mb_quantiser", SYNTAX_RANGE, EL_M2_QUANTISER_SCALE_CODE, address)
        if forward or (intra and picture.concealment):
            self.motion_vectors(picture, 0, motion_type if forward else (2 if frame_picture else 1), address)
        if backward:
            self.motion_vectors(picture, 1, motion_type, address)
        if intra and picture.concealment:
            writer.u(1, 1)
        self.last_cbp = None
        if pattern:
            cbp = rng.randint(1, 63)
            if self.cbp_sweep:
                cbp = self.cbp_next
                self.cbp_next = self.cbp_next % 63 + 1
            if sparse:
                cbp = rng.choice([1, 2, 4, 32])
            self.last_cbp = cbp
            if fault.get("element") == "cbp_vlc":
                writer.bits("000000000")
                self.cut_after("cbp_vlc", SYNTAX_VLC, EL_M2_CODED_BLOCK_PATTERN, address)
            writer.bits(CODED_BLOCK_PATTERN.encode(cbp))
        else:
            cbp = 63 if intra else 0
        for block in range(6):
            if cbp & (1 << (5 - block)):
                self.block(picture, block, intra, sparse, address)
        return bool(intra)

    def motion_vectors(self, picture, s, motion_type, address):
        rng = self.rng
        writer = self.writer
        frame_picture = picture.structure == 3
        if frame_picture:
            count, field_format, dual = {1: (2, True, False), 3: (1, True, True)}.get(motion_type, (1, False, False))
        else:
            count, field_format, dual = {2: (2, True, False), 3: (1, True, True)}.get(motion_type, (1, True, False))
        for r in range(count):
            if count == 2 or (field_format and not dual):
                writer.u(rng.randint(0, 1), 1)
            for t in range(2):
                code = rng.randint(-4, 4)
                if (self.fault or {}).get("element") == "motion_code_vlc":
                    writer.bits("00000010")
                    self.cut_after("motion_code_vlc", SYNTAX_VLC, EL_M2_MOTION_CODE, address)
                writer.bits(MOTION_CODE.encode(code))
                f_code = picture.f_code[s][t]
                if f_code != 1 and code != 0:
                    writer.u(rng.getrandbits(f_code - 1), f_code - 1)
                if dual:
                    writer.bits(DMVECTOR.encode(rng.randint(-1, 1)))

    def block(self, picture, block, intra, sparse, address):
        rng = self.rng
        writer = self.writer
        fault = self.fault or {}
        if intra:
            size = rng.randint(0, 8)
            writer.bits((DC_SIZE_CHROMA if block >= 4 else DC_SIZE_LUMA).encode(size))
            if size:
                writer.u(rng.getrandbits(size), size)
            index = 1
            codes = DCT_ONE_CODES if picture.intra_vlc_format else DCT_ZERO_CODES
            eob = EOB_ONE if picture.intra_vlc_format else EOB_ZERO
        else:
            index = 0
            codes = DCT_ZERO_CODES
            eob = EOB_ZERO
        first = not intra
        count = 0 if intra and (rng.random() > self.density or sparse) else int(rng.expovariate(0.3)) + 1
        if sparse:
            count = min(count, 2)
        if not intra:
            count = max(count, 1)
        large = fault.get("element") == "mb_bits"
        if large:
            count = 30
        for number in range(count):
            room = 63 - index
            if room < 0:
                break
            run = 0 if large else min(int(rng.expovariate(0.5)), room)
            magnitude = 1 if rng.random() < 0.5 else int(rng.expovariate(0.3)) + 1
            if rng.random() < 0.03:
                magnitude = rng.randint(41, self.level_limit)
            magnitude = min(magnitude, self.level_limit)
            force_negative = False
            if fault.get("element") == "coef_range":
                magnitude = fault["value"]
                force_negative = fault.get("negative", False)
                self.plant(COEF_RANGE, magnitude, address, "coef_range")
                fault = {}
            if fault.get("element") == "run_range" and index >= 1:
                run = 64 - index
                self.plant(RUN_RANGE, 0, address, "run_range")
                fault = {}
            if fault.get("element") == "dct_vlc":
                writer.bits("0000000000000000")
                self.cut_after("dct_vlc", SYNTAX_VLC, EL_M2_DCT_COEFFICIENT, address)
            negative = rng.random() < 0.5 or force_negative
            key = (run, magnitude)
            escape = key not in codes or rng.random() < 0.05 or large or fault.get("element") == "escape_level"
            if escape:
                writer.bits(DCT_ESCAPE)
                writer.u(run, 6)
                level = -magnitude if negative else magnitude
                if fault.get("element") == "escape_level":
                    level = fault["value"]
                writer.u(level & 0xFFF, 12)
                self.cut_after("escape_level", SYNTAX_RANGE, EL_M2_ESCAPE_LEVEL, address)
            elif first and key == (0, 1):
                writer.bits(FIRST_ONE_ZERO)
                writer.u(1 if negative else 0, 1)
            else:
                writer.bits(codes[key])
                writer.u(1 if negative else 0, 1)
            first = False
            index += run + 1
        writer.bits(eob)

    def slice_end_fault(self, writer):
        """Ends the segment with a one after at least seven zeros, which starts no macroblock."""
        room = (8 - writer.length % 8) % 8
        writer.bits("0" * (room + 7) + "1")
        self.plant(SYNTAX_TRUNCATED, EL_M2_SLICE_END, NO_MB, "slice_end")
