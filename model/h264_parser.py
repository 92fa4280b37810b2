# H.264 lane parser of the analyzer

from .bits import BitReader, SyntaxFault, remove_emulation_prevention
from .events import *
from .h264_geometry import MbInfo, Picture
from .h264_tables import (CBP_INTER, CBP_INTRA, HIGH_FIELD_PROFILES, P_MB_TYPES,
                          P_SUB_TYPES, B_SUB_TYPES, TOTAL_ZEROS, TOTAL_ZEROS_DC,
                          b_mb_type, coeff_token_table, i16_fields, run_before_table)
from .lanes import LANES

SUPPORTED_PROFILES = (66, 77, 100)


class Sps:
    pass


class Pps:
    pass


def check(condition, element):
    if condition:
        raise SyntaxFault(SYNTAX_RANGE, element)


class H264Parser:
    """Parses one lane's NAL units and reports its parser and legality events."""

    def __init__(self, lane, legality, lanes=LANES):
        self.lane = lane
        self.legality = legality
        self.sps_limit = 15 if lanes == 5 else 31
        self.pps_limit = 63 if lanes == 5 else 127
        self.sps = {}
        self.pps = {}
        self.sps_received = set()
        self.pps_received = set()
        self.skip_picture = False
        self.current_mb = NO_MB
        self.slice_number = 0
        self.picture = None
        self.log = None
        self.slice_ends = []
        self.pps_ends = []
        self.reader = BitReader

    def emit(self, code, mb, detail):
        self.legality.parser_event(code, mb, detail)

    # NAL units

    def segment(self, data):
        if not data:
            return
        header = data[0]
        nal_type = header & 31
        if header & 0x80:
            self.emit(SYNTAX_MARKER, NO_MB, EL_FORBIDDEN_ZERO_BIT)
            return

        # Skip other types, partitions B and C included, without an event
        if nal_type not in (1, 2, 5, 7, 8):
            return
        rbsp = remove_emulation_prevention(data[1:])
        if nal_type == 7:
            self.parse_sps(self.reader(rbsp))
        elif nal_type == 8:
            self.parse_pps(self.reader(rbsp))
        else:
            self.current_mb = NO_MB
            try:
                self.parse_slice(self.reader(rbsp), nal_type, (header >> 5) & 3)
            except SyntaxFault as fault:
                self.emit(fault.code, self.current_mb, fault.element)
            self.current_mb = NO_MB

    # Parameter sets

    def scaling_list(self, reader, size):
        last = 8
        next_scale = 8
        for _ in range(size):
            if next_scale != 0:
                delta = reader.se(EL_DELTA_SCALE)
                check(delta < -128 or delta > 127, EL_DELTA_SCALE)
                next_scale = (last + delta + 256) % 256
            last = last if next_scale == 0 else next_scale

    def parse_sps(self, reader):
        sps_id = None
        try:
            sps = Sps()
            sps.profile = reader.u(8, EL_PROFILE_IDC)
            reader.u(16, EL_PROFILE_IDC)
            sps_id = reader.ue(EL_SPS_ID)
            check(sps_id > 31, EL_SPS_ID)
            if sps_id > self.sps_limit:
                self.emit(UNSUPPORTED, NO_MB, UNS_ID_BEYOND)
                return
            self.sps_received.add(sps_id)
            sps.chroma = 1
            sps.bit_depth = 0
            if sps.profile in HIGH_FIELD_PROFILES:
                sps.chroma = reader.ue(EL_CHROMA_FORMAT_IDC)
                check(sps.chroma > 3, EL_CHROMA_FORMAT_IDC)
                if sps.chroma == 3:
                    reader.u(1, EL_CHROMA_FORMAT_IDC)
                luma_depth = reader.ue(EL_BIT_DEPTH_MINUS8)
                check(luma_depth > 6, EL_BIT_DEPTH_MINUS8)
                chroma_depth = reader.ue(EL_BIT_DEPTH_MINUS8)
                check(chroma_depth > 6, EL_BIT_DEPTH_MINUS8)
                sps.bit_depth = max(luma_depth, chroma_depth)
                reader.u(1, EL_BIT_DEPTH_MINUS8)
                if reader.u(1, EL_BIT_DEPTH_MINUS8):
                    for i in range(8 if sps.chroma != 3 else 12):
                        if reader.u(1, EL_DELTA_SCALE):
                            self.scaling_list(reader, 16 if i < 6 else 64)
            sps.log2_max_frame_num = reader.ue(EL_LOG2_MAX_FRAME_NUM) + 4
            check(sps.log2_max_frame_num > 16, EL_LOG2_MAX_FRAME_NUM)
            sps.poc_type = reader.ue(EL_POC_TYPE)
            check(sps.poc_type > 2, EL_POC_TYPE)
            sps.delta_always_zero = 0
            if sps.poc_type == 0:
                sps.log2_max_poc_lsb = reader.ue(EL_LOG2_MAX_POC_LSB) + 4
                check(sps.log2_max_poc_lsb > 16, EL_LOG2_MAX_POC_LSB)
            elif sps.poc_type == 1:
                sps.delta_always_zero = reader.u(1, EL_POC_TYPE)
                reader.se(EL_POC_TYPE)
                reader.se(EL_POC_TYPE)
                cycle = reader.ue(EL_NUM_REF_FRAMES_IN_CYCLE)
                check(cycle > 255, EL_NUM_REF_FRAMES_IN_CYCLE)
                for _ in range(cycle):
                    reader.se(EL_NUM_REF_FRAMES_IN_CYCLE)
            references = reader.ue(EL_MAX_NUM_REF_FRAMES)
            check(references > 16, EL_MAX_NUM_REF_FRAMES)
            reader.u(1, EL_MAX_NUM_REF_FRAMES)
            sps.width = reader.ue(EL_PIC_WIDTH_IN_MBS) + 1
            sps.map_height = reader.ue(EL_PIC_HEIGHT_IN_MAP_UNITS) + 1
            sps.frame_mbs_only = reader.u(1, EL_PIC_HEIGHT_IN_MAP_UNITS)
            sps.mbaff = 0
            if not sps.frame_mbs_only:
                sps.mbaff = reader.u(1, EL_PIC_HEIGHT_IN_MAP_UNITS)
            sps.direct_8x8 = reader.u(1, EL_PIC_HEIGHT_IN_MAP_UNITS)
            if reader.u(1, EL_PIC_HEIGHT_IN_MAP_UNITS):
                for _ in range(4):
                    reader.ue(EL_PIC_HEIGHT_IN_MAP_UNITS)
            sps.frame_height = (2 - sps.frame_mbs_only) * sps.map_height
            self.sps[sps_id] = sps
        except SyntaxFault as fault:
            self.emit(fault.code, NO_MB, fault.element)
            if sps_id is not None and sps_id <= self.sps_limit:
                self.sps.pop(sps_id, None)

    def parse_pps(self, reader):
        pps_id = None
        try:
            pps = Pps()
            pps_id = reader.ue(EL_PPS_ID)
            check(pps_id > 255, EL_PPS_ID)
            if pps_id > self.pps_limit:
                self.emit(UNSUPPORTED, NO_MB, UNS_ID_BEYOND)
                return
            self.pps_received.add(pps_id)
            pps.sps_id = reader.ue(EL_PPS_SPS_ID)
            check(pps.sps_id > 31, EL_PPS_SPS_ID)
            pps.cabac = reader.u(1, EL_PPS_SPS_ID)
            pps.bottom_field_poc = reader.u(1, EL_PPS_SPS_ID)
            groups = reader.ue(EL_NUM_SLICE_GROUPS)
            check(groups > 7, EL_NUM_SLICE_GROUPS)
            pps.slice_groups = groups
            if groups > 0:
                map_type = reader.ue(EL_NONE)
                if map_type == 0:
                    for _ in range(groups + 1):
                        reader.ue(EL_NONE)
                elif map_type == 2:
                    for _ in range(groups):
                        reader.ue(EL_NONE)
                        reader.ue(EL_NONE)
                elif map_type in (3, 4, 5):
                    reader.u(1, EL_NONE)
                    reader.ue(EL_NONE)
                elif map_type == 6:
                    units = reader.ue(EL_NONE) + 1
                    size = (groups).bit_length()
                    for _ in range(units):
                        reader.u(size, EL_NONE)
            pps.num_ref_idx = []
            for _ in range(2):
                count = reader.ue(EL_NUM_REF_IDX_DEFAULT)
                check(count > 31, EL_NUM_REF_IDX_DEFAULT)
                pps.num_ref_idx.append(count + 1)
            pps.weighted_pred = reader.u(1, EL_WEIGHTED_BIPRED_IDC)
            pps.weighted_bipred = reader.u(2, EL_WEIGHTED_BIPRED_IDC)
            check(pps.weighted_bipred == 3, EL_WEIGHTED_BIPRED_IDC)
            pps.init_qp = reader.se(EL_PIC_INIT_QP)
            check(pps.init_qp < -26 or pps.init_qp > 25, EL_PIC_INIT_QP)
            init_qs = reader.se(EL_PIC_INIT_QS)
            check(init_qs < -26 or init_qs > 25, EL_PIC_INIT_QS)
            offset = reader.se(EL_CHROMA_QP_OFFSET)
            check(offset < -12 or offset > 12, EL_CHROMA_QP_OFFSET)
            pps.deblocking_control = reader.u(1, EL_CHROMA_QP_OFFSET)
            reader.u(1, EL_CHROMA_QP_OFFSET)
            pps.redundant_pic_cnt = reader.u(1, EL_CHROMA_QP_OFFSET)
            pps.transform_8x8 = 0
            optional = reader.more_rbsp_data()
            if optional:
                pps.transform_8x8 = reader.u(1, EL_CHROMA_QP_OFFSET)
                if reader.u(1, EL_CHROMA_QP_OFFSET):
                    sps = self.sps.get(pps.sps_id)
                    chroma = sps.chroma if sps is not None else 1
                    lists = 6 + (2 if chroma != 3 else 6) * pps.transform_8x8
                    for i in range(lists):
                        if reader.u(1, EL_DELTA_SCALE):
                            self.scaling_list(reader, 16 if i < 6 else 64)
                second = reader.se(EL_SECOND_CHROMA_QP_OFFSET)
                check(second < -12 or second > 12, EL_SECOND_CHROMA_QP_OFFSET)
            if not reader.trailing_ok():
                raise SyntaxFault(SYNTAX_MARKER, EL_RBSP_TRAILING_BITS)
            self.pps[pps_id] = pps
            self.pps_ends.append(optional)
        except SyntaxFault as fault:
            self.emit(fault.code, NO_MB, fault.element)
            if pps_id is not None and pps_id <= self.pps_limit:
                self.pps.pop(pps_id, None)

    # Slice header

    def unsupported(self, reason):
        self.emit(UNSUPPORTED, NO_MB, reason)
        self.skip_picture = True

    def parse_slice(self, reader, nal_type, nal_ref_idc):
        first_mb = reader.ue(EL_FIRST_MB_IN_SLICE)
        if first_mb == 0:
            self.legality.new_picture()
            self.skip_picture = False
        elif self.skip_picture:
            return
        if nal_type == 2:
            self.unsupported(UNS_PARTITIONING)
            return
        slice_type = reader.ue(EL_SLICE_TYPE)
        check(slice_type > 9, EL_SLICE_TYPE)
        if slice_type % 5 in (3, 4):
            self.unsupported(UNS_PROFILE)
            return
        pps_id = reader.ue(EL_SLICE_PPS_ID)
        check(pps_id > 255, EL_SLICE_PPS_ID)
        if pps_id > self.pps_limit:
            return
        # Skip a slice silently until its parameter sets have arrived since the enable
        if pps_id not in self.pps_received:
            return
        pps = self.pps.get(pps_id)
        if pps is None:
            self.emit(MISSING_PS, NO_MB, pps_id)
            return
        if pps.sps_id not in self.sps_received:
            return
        sps = self.sps.get(pps.sps_id)
        if sps is None:
            self.emit(MISSING_PS, NO_MB, MISSING_SPS_BASE + pps.sps_id)
            return
        if pps.cabac:
            self.unsupported(UNS_CABAC)
            return
        if pps.slice_groups:
            self.unsupported(UNS_SLICE_GROUPS)
            return
        if sps.chroma != 1:
            self.unsupported(UNS_CHROMA_FORMAT)
            return
        if sps.bit_depth > 0:
            self.unsupported(UNS_BIT_DEPTH)
            return
        if sps.profile not in SUPPORTED_PROFILES:
            self.unsupported(UNS_PROFILE)
            return
        if sps.width > 120 or sps.frame_height > 68:
            self.unsupported(UNS_PICTURE_SIZE)
            return
        kind = slice_type % 5
        reader.u(sps.log2_max_frame_num, EL_SLICE_PPS_ID)
        field_pic = 0
        if not sps.frame_mbs_only:
            field_pic = reader.u(1, EL_SLICE_PPS_ID)
            if field_pic:
                reader.u(1, EL_SLICE_PPS_ID)
        mbaff = 1 if sps.mbaff and not field_pic else 0
        height = sps.frame_height // (1 + field_pic)
        size = sps.width * height
        check(first_mb * (1 + mbaff) >= size, EL_FIRST_MB_IN_SLICE)
        if nal_type == 5:
            check(reader.ue(EL_IDR_PIC_ID) > 65535, EL_IDR_PIC_ID)
        if sps.poc_type == 0:
            reader.u(sps.log2_max_poc_lsb, EL_IDR_PIC_ID)
            if pps.bottom_field_poc and not field_pic:
                reader.se(EL_IDR_PIC_ID)
        if sps.poc_type == 1 and not sps.delta_always_zero:
            reader.se(EL_IDR_PIC_ID)
            if pps.bottom_field_poc and not field_pic:
                reader.se(EL_IDR_PIC_ID)
        if pps.redundant_pic_cnt:
            if reader.ue(EL_IDR_PIC_ID) > 0:
                return
        if kind == 1:
            reader.u(1, EL_IDR_PIC_ID)
        active = list(pps.num_ref_idx)
        if kind in (0, 1):
            if reader.u(1, EL_IDR_PIC_ID):
                for index in range(2 if kind == 1 else 1):
                    count = reader.ue(EL_NUM_REF_IDX_ACTIVE)
                    check(count > (31 if field_pic else 15), EL_NUM_REF_IDX_ACTIVE)
                    active[index] = count + 1
        if kind != 2:
            for _ in range(2 if kind == 1 else 1):
                if reader.u(1, EL_NUM_REF_IDX_ACTIVE):
                    while True:
                        idc = reader.ue(EL_MOD_PIC_NUMS_IDC)
                        check(idc > 3, EL_MOD_PIC_NUMS_IDC)
                        if idc == 3:
                            break
                        reader.ue(EL_MOD_PIC_NUMS_IDC)
        if (pps.weighted_pred and kind == 0) or (pps.weighted_bipred == 1 and kind == 1):
            denom = reader.ue(EL_LUMA_LOG2_WEIGHT_DENOM)
            check(denom > 7, EL_LUMA_LOG2_WEIGHT_DENOM)
            denom = reader.ue(EL_CHROMA_LOG2_WEIGHT_DENOM)
            check(denom > 7, EL_CHROMA_LOG2_WEIGHT_DENOM)
            for index in range(2 if kind == 1 else 1):
                for _ in range(active[index]):
                    for pairs in (1, 2):
                        if reader.u(1, EL_WEIGHT_OFFSET):
                            for _ in range(2 * pairs):
                                value = reader.se(EL_WEIGHT_OFFSET)
                                check(value < -128 or value > 127, EL_WEIGHT_OFFSET)
        if nal_ref_idc:
            if nal_type == 5:
                reader.u(2, EL_MMCO)
            elif reader.u(1, EL_MMCO):
                while True:
                    operation = reader.ue(EL_MMCO)
                    check(operation > 6, EL_MMCO)
                    if operation == 0:
                        break
                    if operation in (1, 2, 3, 6):
                        reader.ue(EL_MMCO)
                    if operation in (3, 4):
                        reader.ue(EL_MMCO)
        qp_delta = reader.se(EL_SLICE_QP_DELTA)
        qp = 26 + pps.init_qp + qp_delta
        check(qp < 0 or qp > 51, EL_SLICE_QP_DELTA)
        if pps.deblocking_control:
            idc = reader.ue(EL_DISABLE_DEBLOCKING_IDC)
            check(idc > 2, EL_DISABLE_DEBLOCKING_IDC)
            if idc != 1:
                value = reader.se(EL_SLICE_ALPHA_OFFSET)
                check(value < -6 or value > 6, EL_SLICE_ALPHA_OFFSET)
                value = reader.se(EL_SLICE_BETA_OFFSET)
                check(value < -6 or value > 6, EL_SLICE_BETA_OFFSET)
        first_address = first_mb * (1 + mbaff)
        self.legality.slice_record(first_address)
        if first_mb == 0 or self.picture is None or self.picture.size != size \
                or self.picture.mbaff != mbaff or self.picture.width != sps.width:
            self.picture = Picture(sps.width, size, mbaff)
        self.slice_number += 1
        context = SliceContext(sps, pps, kind, field_pic, mbaff, active, size)
        self.slice_data(reader, context, first_address)

    # Slice data

    def slice_data(self, reader, context, address):
        picture = self.picture
        while True:
            if address >= context.size:
                self.current_mb = NO_MB
                raise SyntaxFault(SYNTAX_RANGE, EL_SLICE_DATA_END)
            previous_skipped = False
            if context.kind != 2:
                self.current_mb = address
                run = reader.ue(EL_MB_SKIP_RUN)
                check(run > context.size - address, EL_MB_SKIP_RUN)
                previous_skipped = run > 0
                for _ in range(run):
                    info = MbInfo(self.slice_number, False)
                    info.skip = True
                    picture.mbs[address] = info
                    if context.mbaff:
                        if address % 2 == 0:
                            info.field = picture.infer_field(address)
                        else:
                            info.field = picture.mbs[address - 1].field
                    address += 1
                if run > 0 and not reader.more_rbsp_data():
                    self.slice_ends.append((context.kind, context.mbaff, True))
                    return
                if address >= context.size:
                    self.current_mb = NO_MB
                    raise SyntaxFault(SYNTAX_RANGE, EL_SLICE_DATA_END)
            self.current_mb = address
            field = context.field_pic
            if context.mbaff:
                if address % 2 == 0 or previous_skipped:
                    field = reader.u(1, EL_MB_SKIP_RUN)
                    if address % 2 == 1:
                        picture.mbs[address - 1].field = field
                else:
                    field = picture.mbs[address - 1].field
            self.macroblock(reader, context, address, field)
            if not reader.more_rbsp_data():
                self.slice_ends.append((context.kind, context.mbaff, False))
                return
            address += 1

    def macroblock(self, reader, context, address, field):
        picture = self.picture
        info = MbInfo(self.slice_number, bool(field))
        picture.mbs[address] = info
        start = reader.pos
        self.max_level = 0
        self.run_fault = False
        mb_type = reader.ue(EL_MB_TYPE)
        check(mb_type > {2: 25, 0: 30, 1: 48}[context.kind], EL_MB_TYPE)
        intra_type = None
        if context.kind == 2:
            intra_type = mb_type
        elif context.kind == 0 and mb_type >= 5:
            intra_type = mb_type - 5
        elif context.kind == 1 and mb_type >= 23:
            intra_type = mb_type - 23
        info.intra = intra_type is not None
        if intra_type == 25:
            while not reader.byte_aligned():
                if reader.u(1, EL_PCM_ALIGNMENT_ZERO_BIT):
                    raise SyntaxFault(SYNTAX_MARKER, EL_PCM_ALIGNMENT_ZERO_BIT)
            reader.u(8 * 384, EL_PCM_ALIGNMENT_ZERO_BIT)
            info.pcm = True
            self.legality.mb_record(address, reader.pos - start, 0, False)
            return
        transform_8x8 = 0
        no_sub_8x8 = True
        direct_16x16 = False
        if intra_type is not None:
            if intra_type == 0:
                if context.pps.transform_8x8:
                    transform_8x8 = reader.u(1, EL_MB_TYPE)
                for _ in range(4 if transform_8x8 else 16):
                    if not reader.u(1, EL_MB_TYPE):
                        reader.u(3, EL_MB_TYPE)
            mode = reader.ue(EL_INTRA_CHROMA_PRED_MODE)
            check(mode > 3, EL_INTRA_CHROMA_PRED_MODE)
        else:
            no_sub_8x8, direct_16x16 = self.inter_prediction(reader, context, mb_type, field)
        if intra_type is not None and intra_type > 0:
            _, cbp_chroma, cbp_luma = i16_fields(intra_type)
        else:
            code = reader.ue(EL_CODED_BLOCK_PATTERN)
            check(code > 47, EL_CODED_BLOCK_PATTERN)
            cbp = (CBP_INTRA if intra_type == 0 else CBP_INTER)[code]
            cbp_luma = cbp & 15
            cbp_chroma = cbp >> 4
            if cbp_luma and context.pps.transform_8x8 and intra_type is None and no_sub_8x8 \
                    and (not direct_16x16 or context.sps.direct_8x8):
                transform_8x8 = reader.u(1, EL_CODED_BLOCK_PATTERN)
        i16 = intra_type is not None and intra_type > 0
        if cbp_luma or cbp_chroma or i16:
            delta = reader.se(EL_MB_QP_DELTA)
            check(delta < -26 or delta > 25, EL_MB_QP_DELTA)
            self.residual(reader, context, address, info, i16, cbp_luma, cbp_chroma)
        self.legality.mb_record(address, reader.pos - start, self.max_level, self.run_fault)

    def inter_prediction(self, reader, context, mb_type, field):
        counts = context.active
        ranges = [count * 2 - 1 if context.mbaff and field else count - 1 for count in counts]
        explicit = [counts[0] > 1 or field != context.field_pic,
                    counts[1] > 1 or field != context.field_pic]
        no_sub_8x8 = True
        if context.kind == 0:
            parts, shape, modes = P_MB_TYPES[mb_type]
        else:
            parts, shape, modes = b_mb_type(mb_type)
        if shape == "direct":
            return no_sub_8x8, True
        if shape == "8x8":
            sub_types = []
            for _ in range(4):
                sub = reader.ue(EL_SUB_MB_TYPE)
                check(sub > (3 if context.kind == 0 else 12), EL_SUB_MB_TYPE)
                sub_types.append(P_SUB_TYPES[sub] if context.kind == 0 else B_SUB_TYPES[sub])
            for sub_parts, mode in sub_types:
                if mode == -1:
                    if not context.sps.direct_8x8:
                        no_sub_8x8 = False
                elif sub_parts > 1:
                    no_sub_8x8 = False
            for index in (0, 1):
                for sub_parts, mode in sub_types:
                    if explicit[index] and mode != -1 and mode != 1 - index \
                            and not (context.kind == 0 and mb_type == 4):
                        self.ref_idx(reader, ranges[index])
            for index in (0, 1):
                for sub_parts, mode in sub_types:
                    if mode != -1 and mode != 1 - index:
                        for _ in range(sub_parts):
                            reader.se(EL_REF_IDX)
                            reader.se(EL_REF_IDX)
            return no_sub_8x8, False
        for index in (0, 1):
            for mode in modes:
                if explicit[index] and mode != 1 - index:
                    self.ref_idx(reader, ranges[index])
        for index in (0, 1):
            for mode in modes:
                if mode != 1 - index:
                    reader.se(EL_REF_IDX)
                    reader.se(EL_REF_IDX)
        return no_sub_8x8, False

    def ref_idx(self, reader, range_max):
        value = reader.te(range_max, EL_REF_IDX)
        check(value > range_max, EL_REF_IDX)

    def residual(self, reader, context, address, info, i16, cbp_luma, cbp_chroma):
        picture = self.picture
        high = context.sps.profile == 100
        if i16:
            self.block(reader, picture.nc_luma(address, 0), 16, high)
        for block in range(16):
            if cbp_luma & (1 << (block // 4)):
                nc = picture.nc_luma(address, block)
                info.luma[block] = self.block(reader, nc, 15 if i16 else 16, high)
        if cbp_chroma & 3:
            for _ in range(2):
                self.block(reader, -1, 4, high)
        if cbp_chroma & 2:
            for chroma_index in range(2):
                for block in range(4):
                    nc = picture.nc_chroma(address, chroma_index, block)
                    info.chroma[chroma_index][block] = self.block(reader, nc, 15, high)

    def block(self, reader, nc, max_coeff, high):
        total, ones = reader.vlc(coeff_token_table(nc), EL_COEFF_TOKEN)
        check(total > max_coeff, EL_COEFF_TOKEN)
        if total == 0:
            return 0
        suffix_length = 1 if total > 10 and ones < 3 else 0
        for i in range(total):
            if i < ones:
                reader.u(1, EL_LEVEL_PREFIX)
                level = 1
            else:
                one = reader.text.find("1", reader.pos)
                if one < 0:
                    raise SyntaxFault(SYNTAX_TRUNCATED, EL_LEVEL_PREFIX)
                prefix = one - reader.pos
                reader.pos = one + 1
                check(prefix > (17 if high else 15), EL_LEVEL_PREFIX)
                if prefix == 14 and suffix_length == 0:
                    size = 4
                elif prefix >= 15:
                    size = prefix - 3
                else:
                    size = suffix_length
                suffix = reader.u(size, EL_LEVEL_PREFIX)
                code = (min(15, prefix) << suffix_length) + suffix
                if prefix >= 15 and suffix_length == 0:
                    code += 15
                if prefix >= 16:
                    code += (1 << (prefix - 3)) - 4096
                if i == ones and ones < 3:
                    code += 2
                level = (code + 2) >> 1 if code % 2 == 0 else (code + 1) >> 1
                if suffix_length == 0:
                    suffix_length = 1
                if level > (3 << (suffix_length - 1)) and suffix_length < 6:
                    suffix_length += 1
            self.max_level = max(self.max_level, level)
        zeros_left = 0
        if total < max_coeff:
            table = TOTAL_ZEROS_DC[total] if max_coeff == 4 else TOTAL_ZEROS[total]
            zeros = reader.vlc(table, EL_TOTAL_ZEROS)
            if zeros > max_coeff - total:
                self.run_fault = True
            zeros_left = zeros
        for _ in range(total - 1):
            if zeros_left > 0:
                run = reader.vlc(run_before_table(zeros_left), EL_RUN_BEFORE)
                if run > zeros_left:
                    self.run_fault = True
                zeros_left -= run
        return total


class SliceContext:
    def __init__(self, sps, pps, kind, field_pic, mbaff, active, size):
        self.sps = sps
        self.pps = pps
        self.kind = kind
        self.field_pic = field_pic
        self.mbaff = mbaff
        self.active = active
        self.size = size
