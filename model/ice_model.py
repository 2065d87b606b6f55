from dataclasses import dataclass
from typing import NamedTuple


# AES

def _xtime(value):
    value <<= 1
    return value ^ 0x11b if value & 0x100 else value


def _make_sbox():
    powers = []
    value = 1
    for _ in range(255):
        powers.append(value)
        value ^= _xtime(value)
    logarithm = {power: exponent for exponent, power in enumerate(powers)}
    inverse = [0] + [powers[(255 - logarithm[value]) % 255] for value in range(1, 256)]

    sbox = []
    for byte in inverse:
        result = byte ^ 0x63
        for shift in range(1, 5):
            result ^= ((byte << shift) | (byte >> (8 - shift))) & 0xff
        sbox.append(result)
    return sbox


SBOX = _make_sbox()
_DOUBLE = [_xtime(value) for value in range(256)]
_TRIPLE = [_xtime(value) ^ value for value in range(256)]

# byte r + 4c of the state is row r, column c
_SHIFT_ROWS = [row + 4 * ((column + row) % 4) for column in range(4) for row in range(4)]


def _sub_word(word):
    return int.from_bytes(bytes(SBOX[byte] for byte in word.to_bytes(4, "big")), "big")


def key_schedule_words(key):
    key_words = len(key) // 4
    if len(key) not in (16, 24, 32):
        raise ValueError("AES key must be 16, 24 or 32 bytes")
    rounds = key_words + 6

    words = [int.from_bytes(key[4 * i:4 * i + 4], "big") for i in range(key_words)]
    round_constant = 1
    for i in range(key_words, 4 * (rounds + 1)):
        temp = words[i - 1]
        if i % key_words == 0:
            rotated = ((temp << 8) | (temp >> 24)) & 0xffffffff
            temp = _sub_word(rotated) ^ (round_constant << 24)
            round_constant = _xtime(round_constant)
        elif key_words > 6 and i % key_words == 4:
            temp = _sub_word(temp)
        words.append(words[i - key_words] ^ temp)
    return words


def expand_key(key):
    words = key_schedule_words(key)
    return [b"".join(word.to_bytes(4, "big") for word in words[i:i + 4])
            for i in range(0, len(words), 4)]


def aes_encrypt_block(round_keys, block):
    state = [byte ^ key for byte, key in zip(block, round_keys[0])]
    last = len(round_keys) - 1

    for round_number in range(1, last + 1):
        shifted = [SBOX[state[i]] for i in _SHIFT_ROWS]

        if round_number < last:
            mixed = []
            for column in range(0, 16, 4):
                a0, a1, a2, a3 = shifted[column:column + 4]
                mixed.append(_DOUBLE[a0] ^ _TRIPLE[a1] ^ a2 ^ a3)
                mixed.append(a0 ^ _DOUBLE[a1] ^ _TRIPLE[a2] ^ a3)
                mixed.append(a0 ^ a1 ^ _DOUBLE[a2] ^ _TRIPLE[a3])
                mixed.append(_TRIPLE[a0] ^ a1 ^ a2 ^ _DOUBLE[a3])
            shifted = mixed

        state = [byte ^ key for byte, key in zip(shifted, round_keys[round_number])]
    return bytes(state)


def aes_encrypt(key, block):
    return aes_encrypt_block(expand_key(key), block)


def xor_bytes(left, right):
    return bytes(a ^ b for a, b in zip(left, right))


# XTS

def multiply_by_alpha(tweak):
    value = int.from_bytes(tweak, "little") << 1
    if value >> 128:
        value ^= (1 << 128) | 0x87
    return value.to_bytes(16, "little")


def xts_tweak(data_unit_number):
    return data_unit_number.to_bytes(16, "little")


def xts_encrypt(data_key, tweak_key, tweak, plaintext):
    if len(data_key) != len(tweak_key) or len(data_key) not in (16, 32):
        raise ValueError("XTS-AES keys must both be 16 or both be 32 bytes")

    # The engine carries whole blocks only, so ciphertext stealing is left out.
    if not plaintext or len(plaintext) % 16:
        raise ValueError("data unit must be one or more whole blocks")

    data_round_keys = expand_key(data_key)
    mask = aes_encrypt(tweak_key, tweak)
    ciphertext = bytearray()
    for offset in range(0, len(plaintext), 16):
        block = xor_bytes(plaintext[offset:offset + 16], mask)
        ciphertext += xor_bytes(aes_encrypt_block(data_round_keys, block), mask)
        mask = multiply_by_alpha(mask)
    return bytes(ciphertext)


# CCM

def _pad_to_block(data):
    return data + bytes(-len(data) % 16)


def ccm_encode_aad_length(aad_length):
    if aad_length == 0:
        return b""
    if aad_length < 0xff00:
        return aad_length.to_bytes(2, "big")
    if aad_length < 1 << 32:
        return b"\xff\xfe" + aad_length.to_bytes(4, "big")
    return b"\xff\xff" + aad_length.to_bytes(8, "big")


def ccm_first_block(nonce, aad_length, payload_length, tag_length):
    q = 15 - len(nonce)
    flags = (0x40 if aad_length else 0) | ((tag_length - 2) // 2) << 3 | (q - 1)
    return bytes([flags]) + nonce + payload_length.to_bytes(q, "big")


def ccm_counter_block(nonce, index):
    q = 15 - len(nonce)
    return bytes([q - 1]) + nonce + (index % (1 << (8 * q))).to_bytes(q, "big")


def ccm_encrypt(key, nonce, aad, payload, tag_length):
    q = 15 - len(nonce)
    if not 2 <= q <= 8:
        raise ValueError("CCM nonce must be 7 to 13 bytes")
    if tag_length not in (4, 6, 8, 10, 12, 14, 16):
        raise ValueError("CCM tag must be 4 to 16 bytes, even")
    if len(payload) >= 1 << (8 * q):
        raise ValueError("payload too long for q")

    round_keys = expand_key(key)

    # CBC-MAC
    formatted = (ccm_first_block(nonce, len(aad), len(payload), tag_length)
                 + _pad_to_block(ccm_encode_aad_length(len(aad)) + aad)
                 + _pad_to_block(payload))
    mac = bytes(16)
    for offset in range(0, len(formatted), 16):
        mac = aes_encrypt_block(round_keys, xor_bytes(mac, formatted[offset:offset + 16]))

    # CTR
    stream = b"".join(aes_encrypt_block(round_keys, ccm_counter_block(nonce, index))
                      for index in range(1, (len(payload) + 15) // 16 + 1))
    ciphertext = xor_bytes(payload, stream)
    mask = aes_encrypt_block(round_keys, ccm_counter_block(nonce, 0))
    return ciphertext + xor_bytes(mac[:tag_length], mask)


# ENGINE FORM OF CCM

CCM_NONCE_BYTES = 12
CCM_TAG_BYTES = 16
CCM_AAD_LIMIT = 0xff00


def ccm_header_is_bad(aad_length, payload_length):
    return aad_length >= CCM_AAD_LIMIT or payload_length % 16 != 0


def ccm_engine_encrypt(key, nonce, aad, payload):
    if len(nonce) != CCM_NONCE_BYTES:
        raise ValueError("the engine takes a 12-byte nonce")
    if len(payload) > 0xffff or ccm_header_is_bad(len(aad), len(payload)):
        raise ValueError("bad CCM header")
    sealed = ccm_encrypt(key, nonce, aad, payload, CCM_TAG_BYTES)
    return sealed[:-CCM_TAG_BYTES], sealed[-CCM_TAG_BYTES:]


# STREAM BEATS

class InputBeat(NamedTuple):
    tdata: int
    tid: int
    tlast: bool


class OutputBeat(NamedTuple):
    tdata: int
    tid: int
    tlast: bool
    tuser: int


TUSER_TAG = 0b01
TUSER_ERROR = 0b10


def tdata_from_block(block):
    return int.from_bytes(block, "little")


def block_from_tdata(tdata):
    return tdata.to_bytes(16, "little")


def split_blocks(data):
    return [data[offset:offset + 16] for offset in range(0, len(data), 16)]


def xts_record_blocks(tweak, payload):
    return [tweak] + split_blocks(payload)


def ccm_header(nonce, aad_length, payload_length):
    return nonce + aad_length.to_bytes(2, "big") + payload_length.to_bytes(2, "big")


def ccm_aad_blocks(aad):
    if not aad:
        return []
    return split_blocks(_pad_to_block(bytes(2) + aad))


def ccm_record_blocks(nonce, aad, payload, aad_length=None, payload_length=None):
    if aad_length is None:
        aad_length = len(aad)
    if payload_length is None:
        payload_length = len(payload)
    return [ccm_header(nonce, aad_length, payload_length)] + ccm_aad_blocks(aad) + split_blocks(payload)


def record_beats(flow, blocks):
    return [InputBeat(tdata_from_block(block), flow, index == len(blocks) - 1)
            for index, block in enumerate(blocks)]


# FLOW TABLE AND RING

FLOWS = 256
LANES = 4
LANE_SLOTS = 64
KEY_SLOTS = 8

RING_NODE = 0x1
RING_ACCEPT = 1 << 27
RING_WRITE = 1 << 26

RING_ADDR_FLOW = 0x0000
RING_ADDR_KEY_DATA = 0x0100
RING_ADDR_KEY_COMMIT = 0x0104
RING_ADDR_TABLE_READ = 0x0105
RING_ADDR_STATUS = 0x0106
RING_ADDR_READ_DATA = 0x0107

STATUS_LOST = 1 << 0
STATUS_FLOW_BUSY = 1 << 1
STATUS_PENDING = 1 << 2
STATUS_CORE_RESET = 1 << 3
STATUS_READ_VALID = 1 << 4
STATUS_RESET_SEEN = 1 << 5


class SoftwareRuleError(Exception):
    pass


@dataclass(frozen=True)
class FlowEntry:
    enable: bool = True
    ccm: bool = False
    aes256: bool = True
    lane: int = 0
    slot: int = 0
    data_key: int = 0
    tweak_key: int = 0

    def word(self):
        return (int(self.enable) | int(self.ccm) << 1 | int(self.aes256) << 2 | self.lane << 3
                | self.slot << 5 | self.data_key << 11 | self.tweak_key << 14)

    @classmethod
    def from_word(cls, word):
        return cls(enable=bool(word & 1), ccm=bool(word >> 1 & 1), aes256=bool(word >> 2 & 1),
                   lane=word >> 3 & 0x3, slot=word >> 5 & 0x3f, data_key=word >> 11 & 0x7,
                   tweak_key=word >> 14 & 0x7)


def ring_command(address, write, node=RING_NODE):
    return node << 28 | (RING_WRITE if write else 0) | address


# RATES

CLOCK_GHZ = 1.0
ROUND_UNITS = 2
LOOP_STAGES = 2 * ROUND_UNITS
LANE_ENTRY_CYCLES = 2
LANE_EXIT_CYCLES = 2


def aes_rounds(aes256):
    return 14 if aes256 else 10


def lane_block_cycles(aes256):
    return aes_rounds(aes256) // ROUND_UNITS


def ccm_chain_cycles(aes256):
    loop = LOOP_STAGES * lane_block_cycles(aes256)
    return LANE_ENTRY_CYCLES + loop + LANE_EXIT_CYCLES


def xts_rate_gbps(aes256, lanes=1, blocks_per_record=None):
    rate = lanes * 128 * CLOCK_GHZ / lane_block_cycles(aes256)
    if blocks_per_record is not None:
        rate *= blocks_per_record / (blocks_per_record + 1)
    return rate


def ccm_block_cycles(aes256):
    # A payload block costs two AES passes through the lane, but the MAC chain is slower.
    return max(ccm_chain_cycles(aes256), 2 * lane_block_cycles(aes256))


def ccm_rate_gbps(aes256):
    return 128 * CLOCK_GHZ / ccm_block_cycles(aes256)


# ENGINE

@dataclass
class _Record:
    entry: FlowEntry = None
    error: bool = False
    tweak: bytes = b""
    nonce: bytes = b""
    aad_length: int = 0
    aad_beats: int = 0
    aad_taken: int = 0
    counter: int = 1
    mac: bytes = b""
    s0: bytes = b""


class IceEngine:
    def __init__(self):
        self.table = [None] * FLOWS
        self.round_keys = [[[None] * 15 for _ in range(KEY_SLOTS)] for _ in range(LANES)]
        self.key_data = [0] * 4
        self.core_in_reset = False
        self.ring_in_reset = False
        self._clear_core()
        self._clear_ring()

    # RESETS

    def _clear_core(self):
        self.enable = [False] * FLOWS
        self.records = {}
        self.key_holding = [bytes(16)] * LANES
        for lane in range(LANES):
            for slot in range(KEY_SLOTS):
                self.round_keys[lane][slot][0] = bytes(16)

    def _clear_ring(self):
        self.key_data = [0] * 4
        self.status = STATUS_LOST | STATUS_RESET_SEEN
        self.read_data = 0

    def set_core_reset(self, active):
        if active:
            self._clear_core()
            self.status |= STATUS_RESET_SEEN
        self.core_in_reset = active

    def set_ring_reset(self, active):
        if active:
            self._clear_ring()
        self.ring_in_reset = active

    def in_record(self, flow):
        return flow in self.records

    # REGISTER RING

    def ring_write(self, address, data):
        if self.ring_in_reset:
            return False

        if RING_ADDR_KEY_DATA <= address < RING_ADDR_KEY_DATA + 4:
            self.key_data[address - RING_ADDR_KEY_DATA] = data & 0xffffffff
            return True
        if address == RING_ADDR_STATUS:
            self.status &= ~(data & (STATUS_LOST | STATUS_FLOW_BUSY | STATUS_RESET_SEEN))
            return True

        is_request = (address < RING_ADDR_FLOW + FLOWS or address == RING_ADDR_KEY_COMMIT
                      or address == RING_ADDR_TABLE_READ)
        if not is_request or self.core_in_reset:
            return False

        if address < RING_ADDR_FLOW + FLOWS:
            self._write_flow(address - RING_ADDR_FLOW, data)
        elif address == RING_ADDR_KEY_COMMIT:
            self._commit_key(data & 0x3, data >> 2 & 0x7, data >> 5 & 0xf)
        else:
            self._read_table(data & 0xff)
        return True

    def ring_read(self, address):
        if address == RING_ADDR_STATUS:
            return self.status | (STATUS_CORE_RESET if self.core_in_reset else 0)
        if address == RING_ADDR_READ_DATA:
            return self.read_data
        return 0

    def ring_packet(self, command, data):
        if self.ring_in_reset:
            return None
        if command >> 28 != RING_NODE:
            return command, data

        address = command & 0xffff
        if command & RING_WRITE:
            if self.ring_write(address, data):
                command |= RING_ACCEPT
            return command, data
        return command | RING_ACCEPT, self.ring_read(address)

    def _write_flow(self, flow, word):
        if self.in_record(flow):
            self.status |= STATUS_FLOW_BUSY
            return

        entry = FlowEntry.from_word(word)
        if entry.enable:
            for other in range(FLOWS):
                shared = self.table[other]
                if (other != flow and self.enable[other] and shared.lane == entry.lane
                        and shared.slot == entry.slot):
                    message = f"flows {other} and {flow} share lane {entry.lane} slot {entry.slot}"
                    raise SoftwareRuleError(message)
        self.table[flow] = entry
        self.enable[flow] = entry.enable

    def _read_table(self, flow):
        entry = self.table[flow]
        word = 0 if entry is None else entry.word() & ~1
        self.read_data = word | int(self.enable[flow])
        self.status |= STATUS_READ_VALID

    def _commit_key(self, lane, slot, number):
        if number > 14:
            raise SoftwareRuleError(f"round key number {number} is out of range")
        for flow in range(FLOWS):
            entry = self.table[flow]
            if (self.enable[flow] and entry.lane == lane
                    and (entry.data_key == slot or (not entry.ccm and entry.tweak_key == slot))):
                message = f"flow {flow} is enabled while lane {lane} key slot {slot} is written"
                raise SoftwareRuleError(message)

        key = b"".join(word.to_bytes(4, "big") for word in self.key_data)

        # Keys 1 to 14 are stored in pairs, so an odd key waits in the lane until its even partner.
        if number == 0:
            self.round_keys[lane][slot][0] = key
        elif number % 2:
            self.key_holding[lane] = key
        else:
            self.round_keys[lane][slot][number - 1] = self.key_holding[lane]
            self.round_keys[lane][slot][number] = key

    # SOFTWARE VIEW

    def write_flow(self, flow, entry):
        return self.ring_write(RING_ADDR_FLOW + flow, entry.word())

    def read_flow(self, flow):
        self.ring_write(RING_ADDR_TABLE_READ, flow)
        return FlowEntry.from_word(self.ring_read(RING_ADDR_READ_DATA))

    def load_key(self, lane, slot, key):
        for number, round_key in enumerate(expand_key(key)):
            for index in range(4):
                word = int.from_bytes(round_key[4 * index:4 * index + 4], "big")
                self.ring_write(RING_ADDR_KEY_DATA + index, word)
            self.ring_write(RING_ADDR_KEY_COMMIT, lane | slot << 2 | number << 5)

    def flow_rate_gbps(self, flow):
        entry = self.table[flow]
        if entry.ccm:
            return ccm_rate_gbps(entry.aes256)
        return xts_rate_gbps(entry.aes256)

    # STREAM

    def _slot_round_keys(self, lane, slot, aes256):
        keys = self.round_keys[lane][slot][:aes_rounds(aes256) + 1]
        if None in keys:
            raise SoftwareRuleError(f"lane {lane} key slot {slot} was never loaded")
        return keys

    def run(self, beats):
        outputs = []
        for beat in beats:
            outputs += self.push(beat)
        return outputs

    def push(self, beat):
        if self.core_in_reset:
            raise RuntimeError("no beat is taken while the core is in reset")

        block = block_from_tdata(beat.tdata)
        record = self.records.get(beat.tid)
        if record is None:
            record = self._start_record(beat.tid, block)
            outputs = self._end_on_header(beat.tid, record) if beat.tlast else []
        else:
            outputs = self._continue_record(beat.tid, record, block, beat.tlast)

        if beat.tlast:
            self.records.pop(beat.tid, None)
        else:
            self.records[beat.tid] = record
        return outputs

    def _start_record(self, flow, block):
        if not self.enable[flow]:
            return _Record(error=True)

        entry = self.table[flow]
        record = _Record(entry=entry)
        if not entry.ccm:
            tweak_keys = self._slot_round_keys(entry.lane, entry.tweak_key, entry.aes256)
            record.tweak = aes_encrypt_block(tweak_keys, block)
            return record

        nonce = block[:12]
        aad_length = int.from_bytes(block[12:14], "big")
        payload_length = int.from_bytes(block[14:16], "big")
        if ccm_header_is_bad(aad_length, payload_length):
            record.error = True
            return record

        keys = self._slot_round_keys(entry.lane, entry.data_key, entry.aes256)
        record.nonce = nonce
        record.aad_length = aad_length
        record.aad_beats = (aad_length + 2 + 15) // 16 if aad_length else 0
        record.s0 = aes_encrypt_block(keys, ccm_counter_block(nonce, 0))
        first = ccm_first_block(nonce, aad_length, payload_length, CCM_TAG_BYTES)
        record.mac = aes_encrypt_block(keys, first)
        return record

    def _end_on_header(self, flow, record):
        if record.error or not record.entry.ccm or record.aad_beats:
            return [self._error_beat(flow)]
        return [self._tag_beat(flow, record)]

    def _continue_record(self, flow, record, block, last):
        if record.error:
            return [self._error_beat(flow)] if last else []

        entry = record.entry
        if not entry.ccm:
            keys = self._slot_round_keys(entry.lane, entry.data_key, entry.aes256)
            ciphertext = xor_bytes(aes_encrypt_block(keys, xor_bytes(block, record.tweak)), record.tweak)
            record.tweak = multiply_by_alpha(record.tweak)
            return [OutputBeat(tdata_from_block(ciphertext), flow, last, 0)]

        keys = self._slot_round_keys(entry.lane, entry.data_key, entry.aes256)
        if record.aad_taken < record.aad_beats:
            return self._take_aad(flow, record, keys, block, last)

        # payload block
        stream = aes_encrypt_block(keys, ccm_counter_block(record.nonce, record.counter))
        record.counter += 1
        record.mac = aes_encrypt_block(keys, xor_bytes(record.mac, block))
        outputs = [OutputBeat(tdata_from_block(xor_bytes(block, stream)), flow, False, 0)]
        if last:
            outputs.append(self._tag_beat(flow, record))
        return outputs

    def _take_aad(self, flow, record, keys, block, last):
        data = bytearray(block)

        # length prefix and pad
        if record.aad_taken == 0:
            data[0:2] = record.aad_length.to_bytes(2, "big")
        end = record.aad_length + 2 - 16 * record.aad_taken
        if end < 16:
            data[end:] = bytes(16 - end)

        record.mac = aes_encrypt_block(keys, xor_bytes(record.mac, data))
        record.aad_taken += 1

        if not last:
            return []
        if record.aad_taken < record.aad_beats:
            return [self._error_beat(flow)]
        return [self._tag_beat(flow, record)]

    def _tag_beat(self, flow, record):
        return OutputBeat(tdata_from_block(xor_bytes(record.mac, record.s0)), flow, True, TUSER_TAG)

    def _error_beat(self, flow):
        return OutputBeat(0, flow, True, TUSER_ERROR)
