import random

import pytest

import ice_model as ice
from ice_model import FlowEntry, OutputBeat

try:
    from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
    from cryptography.hazmat.primitives.ciphers.aead import AESCCM
except ImportError:
    Cipher = None


def need_cryptography():
    if Cipher is None:
        pytest.skip("the cryptography package is not installed")


def counting(length):
    return bytes(i & 0xff for i in range(length))


# FIPS 197

FIPS_PLAINTEXT = bytes.fromhex("00112233445566778899aabbccddeeff")


# FIPS 197, Appendix C.1
def test_aes128_example():
    ciphertext = ice.aes_encrypt(counting(16), FIPS_PLAINTEXT)
    assert ciphertext.hex() == "69c4e0d86a7b0430d8cdb78070b4c55a"


# FIPS 197, Appendix C.2
def test_aes192_example():
    ciphertext = ice.aes_encrypt(counting(24), FIPS_PLAINTEXT)
    assert ciphertext.hex() == "dda97ca4864cdfe06eaf70a0ec0d7191"


# FIPS 197, Appendix C.3
def test_aes256_example():
    ciphertext = ice.aes_encrypt(counting(32), FIPS_PLAINTEXT)
    assert ciphertext.hex() == "8ea2b7ca516745bfeafc49904b496089"


# FIPS 197, Appendix A.1, w[4] to w[43]
def test_aes128_key_expansion():
    words = ice.key_schedule_words(bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c"))
    expected = """
        a0fafe17 88542cb1 23a33939 2a6c7605  f2c295f2 7a96b943 5935807a 7359f67f
        3d80477d 4716fe3e 1e237e44 6d7a883b  ef44a541 a8525b7f b671253b db0bad00
        d4d1c6f8 7c839d87 caf2b8bc 11f915bc  6d88a37a 110b3efd dbf98641 ca0093fd
        4e54f70e 5f5fc9f3 84a64fb2 4ea6dc4f  ead27321 b58dbad2 312bf560 7f8d292f
        ac7766f3 19fadc21 28d12941 575c006e  d014f9a8 c9ee2589 e13f0cc8 b6630ca6
    """.split()
    assert ["%08x" % word for word in words[4:]] == expected


# FIPS 197, Appendix A.3, w[8] to w[59]
def test_aes256_key_expansion():
    key = bytes.fromhex("603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4")
    words = ice.key_schedule_words(key)
    expected = """
        9ba35411 8e6925af a51a8b5f 2067fcde  a8b09c1a 93d194cd be49846e b75d5b9a
        d59aecb8 5bf3c917 fee94248 de8ebe96  b5a9328a 2678a647 98312229 2f6c79b3
        812c81ad dadf48ba 24360af2 fab8b464  98c5bfc9 bebd198e 268c3ba7 09e04214
        68007bac b2df3316 96e939e4 6c518d80  c814e204 76a9fb8a 5025c02d 59c58239
        de136967 6ccc5a71 fa256395 9674ee15  5886ca5d 2e2f31d7 7e0af1fa 27cf73c3
        749c47ab 18501dda e2757e4f 7401905a  cafaaae3 e4d59b34 9adf6ace bd10190d
        fe4890d1 e6188d0b 046df344 706c631e
    """.split()
    assert ["%08x" % word for word in words[8:]] == expected


# IEEE STD 1619

# IEEE Std 1619, Annex B, XTS-AES-128 vector 1
def test_xts_vector_1():
    ciphertext = ice.xts_encrypt(bytes(16), bytes(16), ice.xts_tweak(0), bytes(32))
    assert ciphertext.hex() == "917cf69ebd68b2ec9b9fe9a3eadda692cd43d2f59598ed858c02c2652fbf922e"


# IEEE Std 1619, Annex B, XTS-AES-128 vector 2
def test_xts_vector_2():
    ciphertext = ice.xts_encrypt(bytes([0x11] * 16), bytes([0x22] * 16),
                                 ice.xts_tweak(0x3333333333), bytes([0x44] * 32))
    assert ciphertext.hex() == "c454185e6a16936e39334038acef838bfb186fff7480adc4289382ecd6d394f0"


# IEEE Std 1619, Annex B, XTS-AES-128 vector 3
def test_xts_vector_3():
    data_key = bytes.fromhex("fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0")
    ciphertext = ice.xts_encrypt(data_key, bytes([0x22] * 16),
                                 ice.xts_tweak(0x3333333333), bytes([0x44] * 32))
    assert ciphertext.hex() == "af85336b597afc1a900b2eb21ec949d292df4c047e0b21532186a5971a227a89"


# IEEE Std 1619, Annex B, XTS-AES-256 vector 10
def test_xts_vector_10():
    data_key = bytes.fromhex("2718281828459045235360287471352662497757247093699959574966967627")
    tweak_key = bytes.fromhex("3141592653589793238462643383279502884197169399375105820974944592")
    expected = """
        1c3b3a102f770386e4836c99e370cf9bea00803f5e482357a4ae12d414a3e63b
        5d31e276f8fe4a8d66b317f9ac683f44680a86ac35adfc3345befecb4bb188fd
        5776926c49a3095eb108fd1098baec70aaa66999a72a82f27d848b21d4a741b0
        c5cd4d5fff9dac89aeba122961d03a757123e9870f8acf1000020887891429ca
        2a3e7a7d7df7b10355165c8b9a6d0a7de8b062c4500dc4cd120c0f7418dae3d0
        b5781c34803fa75421c790dfe1de1834f280d7667b327f6c8cd7557e12ac3a0f
        93ec05c52e0493ef31a12d3d9260f79a289d6a379bc70c50841473d1a8cc81ec
        583e9645e07b8d9670655ba5bbcfecc6dc3966380ad8fecb17b6ba02469a020a
        84e18e8f84252070c13e9f1f289be54fbc481457778f616015e1327a02b140f1
        505eb309326d68378f8374595c849d84f4c333ec4423885143cb47bd71c5edae
        9be69a2ffeceb1bec9de244fbe15992b11b77c040f12bd8f6a975a44a0f90c29
        a9abc3d4d893927284c58754cce294529f8614dcd2aba991925fedc4ae74ffac
        6e333b93eb4aff0479da9a410e4450e0dd7ae4c6e2910900575da401fc07059f
        645e8b7e9bfdef33943054ff84011493c27b3429eaedb4ed5376441a77ed4385
        1ad77f16f541dfd269d50d6a5f14fb0aab1cbb4c1550be97f7ab4066193c4caa
        773dad38014bd2092fa755c824bb5e54c4f36ffda9fcea70b9c6e693e148c151
    """
    ciphertext = ice.xts_encrypt(data_key, tweak_key, ice.xts_tweak(0xff), counting(512))
    assert ciphertext.hex() == "".join(expected.split())


def test_alpha_carry():
    top = bytes(15) + b"\x80"
    assert ice.multiply_by_alpha(top) == b"\x87" + bytes(15)
    assert ice.multiply_by_alpha(b"\x80" + bytes(15)) == b"\x00\x01" + bytes(14)


# NIST SP 800-38C

CCM_KEY = bytes.fromhex("404142434445464748494a4b4c4d4e4f")


# NIST SP 800-38C, Appendix C.1, Example 1
def test_ccm_example_1():
    sealed = ice.ccm_encrypt(CCM_KEY, bytes.fromhex("10111213141516"),
                             bytes.fromhex("0001020304050607"), bytes.fromhex("20212223"), 4)
    assert sealed.hex() == "7162015b4dac255d"


# NIST SP 800-38C, Appendix C.2, Example 2
def test_ccm_example_2():
    sealed = ice.ccm_encrypt(CCM_KEY, bytes.fromhex("1011121314151617"),
                             bytes.fromhex("000102030405060708090a0b0c0d0e0f"),
                             bytes.fromhex("202122232425262728292a2b2c2d2e2f"), 6)
    assert sealed.hex() == "d2a1f0e051ea5f62081a7792073d593d1fc64fbfaccd"


# NIST SP 800-38C, Appendix C.3, Example 3
def test_ccm_example_3():
    sealed = ice.ccm_encrypt(CCM_KEY, bytes.fromhex("101112131415161718191a1b"),
                             bytes.fromhex("000102030405060708090a0b0c0d0e0f10111213"),
                             bytes.fromhex("202122232425262728292a2b2c2d2e2f3031323334353637"), 8)
    assert sealed.hex() == "e3b201a9f5b71a7a9b1ceaeccd97e70b6176aad9a4428aa5484392fbc1b09951"


# NIST SP 800-38C, Appendix C.4, Example 4
def test_ccm_example_4():
    aad = counting(256) * 256
    payload = bytes(range(0x20, 0x40))
    sealed = ice.ccm_encrypt(CCM_KEY, bytes.fromhex("101112131415161718191a1b1c"), aad, payload, 14)
    expected = "69915dad1e84c6376a68c2967e4dab615ae0fd1faec44cc484828529463ccf72b4ac6bec93e8598e7f0dadbcea5b"
    assert sealed.hex() == expected


def test_engine_ccm_form_matches_general():
    rng = random.Random(3)
    key = rng.randbytes(32)
    nonce = rng.randbytes(12)
    aad = rng.randbytes(30)
    payload = rng.randbytes(48)
    ciphertext, tag = ice.ccm_engine_encrypt(key, nonce, aad, payload)
    assert ciphertext + tag == ice.ccm_encrypt(key, nonce, aad, payload, 16)
    assert ice.ccm_first_block(nonce, 30, 48, 16)[0] == 0x7a
    assert ice.ccm_first_block(nonce, 0, 48, 16)[0] == 0x3a
    assert ice.ccm_counter_block(nonce, 1) == b"\x02" + nonce + b"\x00\x00\x01"


def test_engine_ccm_form_refuses_bad_headers():
    with pytest.raises(ValueError):
        ice.ccm_engine_encrypt(bytes(16), bytes(12), bytes(0xff00), b"")
    with pytest.raises(ValueError):
        ice.ccm_engine_encrypt(bytes(16), bytes(12), b"", bytes(8))
    with pytest.raises(ValueError):
        ice.ccm_engine_encrypt(bytes(16), bytes(13), b"", b"")


# CROSS-CHECKS

def test_random_engine_ccm_against_cryptography():
    need_cryptography()
    rng = random.Random(11)
    for _ in range(60):
        key = rng.randbytes(rng.choice((16, 32)))
        nonce = rng.randbytes(12)
        aad = rng.randbytes(rng.choice((0, 1, 14, 15, 16, 30, rng.randrange(300))))
        payload = rng.randbytes(16 * rng.randrange(9))
        ciphertext, tag = ice.ccm_engine_encrypt(key, nonce, aad, payload)
        assert ciphertext + tag == AESCCM(key, tag_length=16).encrypt(nonce, payload, aad)


def test_random_general_ccm_against_cryptography():
    need_cryptography()
    rng = random.Random(12)
    for _ in range(60):
        key = rng.randbytes(rng.choice((16, 32)))
        nonce = rng.randbytes(rng.randrange(7, 14))
        tag_length = rng.choice((4, 6, 8, 10, 12, 14, 16))
        aad = rng.randbytes(rng.randrange(70))
        payload = rng.randbytes(rng.randrange(70))
        expected = AESCCM(key, tag_length=tag_length).encrypt(nonce, payload, aad)
        assert ice.ccm_encrypt(key, nonce, aad, payload, tag_length) == expected


def test_random_xts_against_cryptography():
    need_cryptography()
    rng = random.Random(13)
    for _ in range(40):
        size = rng.choice((16, 32))
        data_key = rng.randbytes(size)
        tweak_key = rng.randbytes(size)
        tweak = rng.randbytes(16)
        plaintext = rng.randbytes(16 * rng.randrange(1, 40))
        encryptor = Cipher(algorithms.AES(data_key + tweak_key), modes.XTS(tweak)).encryptor()
        expected = encryptor.update(plaintext) + encryptor.finalize()
        assert ice.xts_encrypt(data_key, tweak_key, tweak, plaintext) == expected


# ENGINE SET-UP

KEY_RANDOM = random.Random(21)
LANE_KEYS = {
    (0, 0): KEY_RANDOM.randbytes(32),
    (0, 1): KEY_RANDOM.randbytes(32),
    (1, 2): KEY_RANDOM.randbytes(16),
    (1, 3): KEY_RANDOM.randbytes(16),
    (2, 4): KEY_RANDOM.randbytes(32),
    (3, 7): KEY_RANDOM.randbytes(16),
}

XTS256_FLOW = 3
XTS128_FLOW = 7
CCM256_FLOW = 20
CCM128_FLOW = 200
UNWRITTEN_FLOW = 9

FLOW_ENTRIES = {
    XTS256_FLOW: FlowEntry(ccm=False, aes256=True, lane=0, slot=1, data_key=0, tweak_key=1),
    XTS128_FLOW: FlowEntry(ccm=False, aes256=False, lane=1, slot=0, data_key=2, tweak_key=3),
    CCM256_FLOW: FlowEntry(ccm=True, aes256=True, lane=2, slot=5, data_key=4),
    CCM128_FLOW: FlowEntry(ccm=True, aes256=False, lane=3, slot=63, data_key=7),
}


def make_engine():
    engine = ice.IceEngine()
    for (lane, slot), key in LANE_KEYS.items():
        engine.load_key(lane, slot, key)
    for flow, entry in FLOW_ENTRIES.items():
        assert engine.write_flow(flow, entry)
    return engine


def flow_keys(flow):
    entry = FLOW_ENTRIES[flow]
    return LANE_KEYS[entry.lane, entry.data_key], LANE_KEYS.get((entry.lane, entry.tweak_key))


def ciphertext_beat(flow, block, last):
    return OutputBeat(ice.tdata_from_block(block), flow, last, 0)


def error_beat(flow):
    return OutputBeat(0, flow, True, ice.TUSER_ERROR)


def xts_record(flow, tweak, payload):
    data_key, tweak_key = flow_keys(flow)
    blocks = ice.split_blocks(ice.xts_encrypt(data_key, tweak_key, tweak, payload))
    beats = ice.record_beats(flow, ice.xts_record_blocks(tweak, payload))
    expected = [[]] + [[ciphertext_beat(flow, block, index == len(blocks) - 1)]
                       for index, block in enumerate(blocks)]
    return list(zip(beats, expected))


def ccm_record(flow, nonce, aad, payload):
    data_key, _ = flow_keys(flow)
    ciphertext, tag = ice.ccm_engine_encrypt(data_key, nonce, aad, payload)
    beats = ice.record_beats(flow, ice.ccm_record_blocks(nonce, aad, payload))
    expected = [[] for _ in range(1 + len(ice.ccm_aad_blocks(aad)))]
    expected += [[ciphertext_beat(flow, block, False)] for block in ice.split_blocks(ciphertext)]
    expected[-1] = expected[-1] + [OutputBeat(ice.tdata_from_block(tag), flow, True, ice.TUSER_TAG)]
    return list(zip(beats, expected))


def error_record(flow, blocks):
    beats = ice.record_beats(flow, blocks)
    expected = [[] for _ in beats]
    expected[-1] = [error_beat(flow)]
    return list(zip(beats, expected))


def interleave(records, rng):
    queues = {}
    for record in records:
        queues.setdefault(record[0][0].tid, []).extend(record)
    order = []
    while queues:
        flow = rng.choice(sorted(queues))
        order.append(queues[flow].pop(0))
        if not queues[flow]:
            del queues[flow]
    return order


def run_and_check(engine, pairs):
    outputs = engine.run([beat for beat, _ in pairs])
    assert outputs == [output for _, expected in pairs for output in expected]
    return outputs


# RECORDS

def test_xts_records_both_key_sizes():
    engine = make_engine()
    rng = random.Random(31)
    for flow in (XTS256_FLOW, XTS128_FLOW):
        for blocks in (1, 2, 32):
            run_and_check(engine, xts_record(flow, rng.randbytes(16), rng.randbytes(16 * blocks)))
    assert not engine.records


@pytest.mark.parametrize("aad_length", [0, 14, 16, 30])
@pytest.mark.parametrize("payload_blocks", [0, 1, 9])
@pytest.mark.parametrize("flow", [CCM256_FLOW, CCM128_FLOW])
def test_ccm_aad_and_payload_sizes(flow, aad_length, payload_blocks):
    engine = make_engine()
    rng = random.Random(aad_length * 100 + payload_blocks)
    pairs = ccm_record(flow, rng.randbytes(12), rng.randbytes(aad_length), rng.randbytes(16 * payload_blocks))
    aad_beats = {0: 0, 14: 1, 16: 2, 30: 2}[aad_length]
    assert len(pairs) == 1 + aad_beats + payload_blocks

    outputs = run_and_check(engine, pairs)
    assert len(outputs) == payload_blocks + 1
    assert [beat.tuser for beat in outputs] == [0] * payload_blocks + [ice.TUSER_TAG]
    assert [beat.tlast for beat in outputs] == [False] * payload_blocks + [True]


def test_interleaved_records_over_flows():
    engine = make_engine()
    rng = random.Random(41)
    records = []
    for _ in range(12):
        for flow in (XTS256_FLOW, XTS128_FLOW):
            records.append(xts_record(flow, rng.randbytes(16), rng.randbytes(16 * rng.randrange(1, 12))))
        for flow in (CCM256_FLOW, CCM128_FLOW):
            aad = rng.randbytes(rng.choice((0, 14, 16, 30, rng.randrange(100))))
            records.append(ccm_record(flow, rng.randbytes(12), aad, rng.randbytes(16 * rng.randrange(12))))
    records.append(error_record(UNWRITTEN_FLOW, [rng.randbytes(16) for _ in range(5)]))

    order = interleave(records, rng)
    assert len({beat.tid for beat, _ in order[:20]}) > 1
    run_and_check(engine, order)
    assert not engine.records


def test_interleaved_engine_against_cryptography():
    need_cryptography()
    engine = make_engine()
    rng = random.Random(42)
    beats = []
    expected = {}
    for _ in range(20):
        for flow in (XTS256_FLOW, XTS128_FLOW, CCM256_FLOW, CCM128_FLOW):
            data_key, tweak_key = flow_keys(flow)
            payload = rng.randbytes(16 * rng.randrange(1, 8))
            if FLOW_ENTRIES[flow].ccm:
                nonce = rng.randbytes(12)
                aad = rng.randbytes(rng.randrange(64))
                blocks = ice.ccm_record_blocks(nonce, aad, payload)
                sealed = AESCCM(data_key, tag_length=16).encrypt(nonce, payload, aad)
            else:
                tweak = rng.randbytes(16)
                blocks = ice.xts_record_blocks(tweak, payload)
                encryptor = Cipher(algorithms.AES(data_key + tweak_key), modes.XTS(tweak)).encryptor()
                sealed = encryptor.update(payload) + encryptor.finalize()
            beats.append(list(zip(ice.record_beats(flow, blocks), [[]] * len(blocks))))
            expected.setdefault(flow, b"")
            expected[flow] += sealed

    outputs = engine.run([beat for beat, _ in interleave(beats, rng)])
    for flow, stream in expected.items():
        produced = b"".join(ice.block_from_tdata(beat.tdata) for beat in outputs if beat.tid == flow)
        assert produced == stream


def test_aad_length_feff_is_accepted():
    engine = make_engine()
    rng = random.Random(51)
    pairs = ccm_record(CCM128_FLOW, rng.randbytes(12), rng.randbytes(0xfeff), rng.randbytes(32))
    assert len(pairs) == 1 + 4081 + 2
    run_and_check(engine, pairs)


def test_aad_length_ff00_is_error_record():
    engine = make_engine()
    header = ice.ccm_header(bytes(12), 0xff00, 16)
    pairs = error_record(CCM256_FLOW, [header] + [bytes(16)] * 3)
    run_and_check(engine, pairs)

    engine = make_engine()
    run_and_check(engine, error_record(CCM256_FLOW, [header]))


def test_payload_length_not_whole_blocks_is_error_record():
    engine = make_engine()
    header = ice.ccm_header(bytes(12), 0, 24)
    run_and_check(engine, error_record(CCM128_FLOW, [header, bytes(16), bytes(16)]))


def test_disabled_flows():
    engine = make_engine()
    rng = random.Random(61)
    run_and_check(engine, error_record(UNWRITTEN_FLOW, [rng.randbytes(16)]))
    run_and_check(engine, error_record(UNWRITTEN_FLOW, [rng.randbytes(16) for _ in range(4)]))

    disabled = FlowEntry(enable=False, ccm=False, aes256=True, lane=0, slot=1, data_key=0, tweak_key=1)
    assert engine.write_flow(XTS256_FLOW, disabled)
    run_and_check(engine, error_record(XTS256_FLOW, [rng.randbytes(16) for _ in range(3)]))

    assert engine.write_flow(XTS256_FLOW, FLOW_ENTRIES[XTS256_FLOW])
    run_and_check(engine, xts_record(XTS256_FLOW, rng.randbytes(16), rng.randbytes(48)))


def test_xts_record_ending_on_header():
    engine = make_engine()
    run_and_check(engine, error_record(XTS128_FLOW, [bytes(16)]))
    run_and_check(engine, xts_record(XTS128_FLOW, bytes(16), bytes(16)))


def test_ccm_record_ending_inside_aad():
    engine = make_engine()
    rng = random.Random(71)
    nonce = rng.randbytes(12)
    aad = rng.randbytes(30)
    blocks = ice.ccm_record_blocks(nonce, aad, b"")
    run_and_check(engine, error_record(CCM256_FLOW, blocks[:2]))
    run_and_check(engine, error_record(CCM256_FLOW, blocks[:1]))

    # the same record, whole, ends on its last AAD beat with the tag
    run_and_check(engine, ccm_record(CCM256_FLOW, nonce, aad, b""))


def test_formatter_owns_length_bytes_and_pad():
    engine = make_engine()
    rng = random.Random(81)
    nonce = rng.randbytes(12)
    aad = rng.randbytes(17)
    payload = rng.randbytes(32)
    pairs = ccm_record(CCM256_FLOW, nonce, aad, payload)

    # host junk in bytes 0 and 1 of the first AAD beat and past the end of the AAD
    first = bytearray(ice.block_from_tdata(pairs[1][0].tdata))
    first[0:2] = b"\xa5\x5a"
    last = bytearray(ice.block_from_tdata(pairs[2][0].tdata))
    last[3:] = bytes([0xee] * 13)
    pairs[1] = (pairs[1][0]._replace(tdata=ice.tdata_from_block(first)), pairs[1][1])
    pairs[2] = (pairs[2][0]._replace(tdata=ice.tdata_from_block(last)), pairs[2][1])
    run_and_check(engine, pairs)


def test_payload_not_counted_against_header():
    engine = make_engine()
    key, _ = flow_keys(CCM256_FLOW)
    round_keys = ice.expand_key(key)
    nonce = bytes(range(100, 112))
    payload = bytes(range(16))

    # header states two blocks, one arrives
    blocks = [ice.ccm_header(nonce, 0, 32), payload]
    first = b"\x3a" + nonce + (32).to_bytes(3, "big")
    mac = ice.aes_encrypt_block(round_keys, first)
    mac = ice.aes_encrypt_block(round_keys, ice.xor_bytes(mac, payload))
    mask = ice.aes_encrypt_block(round_keys, b"\x02" + nonce + bytes(3))
    stream = ice.aes_encrypt_block(round_keys, b"\x02" + nonce + b"\x00\x00\x01")

    tag = ice.xor_bytes(mac, mask)
    outputs = engine.run(ice.record_beats(CCM256_FLOW, blocks))
    assert outputs == [ciphertext_beat(CCM256_FLOW, ice.xor_bytes(payload, stream), False),
                       OutputBeat(ice.tdata_from_block(tag), CCM256_FLOW, True, ice.TUSER_TAG)]


def test_output_order_follows_input():
    engine = make_engine()
    rng = random.Random(91)
    xts = xts_record(XTS256_FLOW, rng.randbytes(16), rng.randbytes(48))
    ccm = ccm_record(CCM128_FLOW, rng.randbytes(12), rng.randbytes(14), rng.randbytes(32))
    error = error_record(UNWRITTEN_FLOW, [bytes(16)] * 2)

    # xts header, ccm header, error header, ccm aad, xts 1, error last, ccm 1, xts 2, ccm 2 and tag, xts 3
    order = [xts[0], ccm[0], error[0], ccm[1], xts[1], error[1], ccm[2], xts[2], ccm[3], xts[3]]
    outputs = run_and_check(engine, order)
    assert [(beat.tid, beat.tuser, beat.tlast) for beat in outputs] == [
        (XTS256_FLOW, 0, False),
        (UNWRITTEN_FLOW, ice.TUSER_ERROR, True),
        (CCM128_FLOW, 0, False),
        (XTS256_FLOW, 0, False),
        (CCM128_FLOW, 0, False),
        (CCM128_FLOW, ice.TUSER_TAG, True),
        (XTS256_FLOW, 0, True),
    ]


def test_byte_lanes():
    block = bytes(range(16))
    assert ice.tdata_from_block(block) & 0xff == 0
    assert ice.tdata_from_block(block) >> 120 == 15
    assert ice.block_from_tdata(ice.tdata_from_block(block)) == block


# REGISTER RING

def test_table_write_in_mid_record_sets_flow_busy():
    engine = make_engine()
    pairs = xts_record(XTS256_FLOW, bytes(16), bytes(32))
    engine.push(pairs[0][0])

    disabled = FlowEntry(enable=False, ccm=False, aes256=True, lane=0, slot=1, data_key=0, tweak_key=1)
    assert engine.write_flow(XTS256_FLOW, disabled)
    assert engine.ring_read(ice.RING_ADDR_STATUS) & ice.STATUS_FLOW_BUSY
    assert engine.read_flow(XTS256_FLOW) == FLOW_ENTRIES[XTS256_FLOW]

    outputs = engine.run([beat for beat, _ in pairs[1:]])
    assert outputs == [output for _, expected in pairs[1:] for output in expected]

    assert engine.ring_write(ice.RING_ADDR_STATUS, ice.STATUS_FLOW_BUSY)
    assert not engine.ring_read(ice.RING_ADDR_STATUS) & ice.STATUS_FLOW_BUSY
    assert engine.write_flow(XTS256_FLOW, disabled)
    assert engine.read_flow(XTS256_FLOW) == disabled
    run_and_check(engine, error_record(XTS256_FLOW, [bytes(16)] * 2))


def test_table_read():
    engine = make_engine()
    assert not engine.ring_read(ice.RING_ADDR_STATUS) & ice.STATUS_READ_VALID
    assert engine.ring_write(ice.RING_ADDR_TABLE_READ, CCM128_FLOW)
    assert engine.ring_read(ice.RING_ADDR_STATUS) & ice.STATUS_READ_VALID
    word = engine.ring_read(ice.RING_ADDR_READ_DATA)
    assert word == 1 | 1 << 1 | 0 << 2 | 3 << 3 | 63 << 5 | 7 << 11
    assert FlowEntry.from_word(word) == FLOW_ENTRIES[CCM128_FLOW]


def test_ring_packets():
    engine = make_engine()
    command = ice.ring_command(ice.RING_ADDR_KEY_DATA + 2, write=True)
    assert engine.ring_packet(command, 0x01020304) == (command | ice.RING_ACCEPT, 0x01020304)
    assert engine.key_data[2] == 0x01020304

    other = ice.ring_command(ice.RING_ADDR_STATUS, write=False, node=0x2)
    assert engine.ring_packet(other, 0x55) == (other, 0x55)

    # the ring reset at power-up leaves lost and reset_seen set until software clears them
    read = ice.ring_command(ice.RING_ADDR_STATUS, write=False)
    assert engine.ring_packet(read, 0x55) == (read | ice.RING_ACCEPT, ice.STATUS_LOST | ice.STATUS_RESET_SEEN)
    assert engine.ring_write(ice.RING_ADDR_STATUS, ice.STATUS_LOST | ice.STATUS_RESET_SEEN)
    assert engine.ring_packet(read, 0x55) == (read | ice.RING_ACCEPT, 0)

    engine.set_ring_reset(True)
    assert engine.ring_packet(command, 0) is None
    engine.set_ring_reset(False)
    assert engine.key_data == [0] * 4


def test_key_data_word_order():
    engine = ice.IceEngine()
    key = bytes(range(16))
    for index in range(4):
        engine.ring_write(ice.RING_ADDR_KEY_DATA + index, int.from_bytes(key[4 * index:4 * index + 4], "big"))
    engine.ring_write(ice.RING_ADDR_KEY_COMMIT, 2 | 5 << 2 | 0 << 5)
    assert engine.round_keys[2][5][0] == key


def test_loaded_slots_hold_expanded_keys():
    engine = make_engine()
    for (lane, slot), key in LANE_KEYS.items():
        expanded = ice.expand_key(key)
        assert engine.round_keys[lane][slot][:len(expanded)] == expanded


def test_key_write_to_enabled_flow_is_refused_by_model():
    engine = make_engine()
    with pytest.raises(ice.SoftwareRuleError):
        engine.load_key(0, 1, bytes(32))
    with pytest.raises(ice.SoftwareRuleError):
        engine.write_flow(50, FlowEntry(ccm=True, lane=2, slot=5, data_key=6))


def test_core_reset():
    engine = make_engine()
    pairs = xts_record(XTS256_FLOW, bytes(16), bytes(32))
    engine.push(pairs[0][0])

    assert engine.ring_write(ice.RING_ADDR_STATUS, ice.STATUS_LOST | ice.STATUS_RESET_SEEN)
    engine.set_core_reset(True)
    assert engine.ring_read(ice.RING_ADDR_STATUS) & ice.STATUS_CORE_RESET
    assert engine.ring_read(ice.RING_ADDR_STATUS) & ice.STATUS_RESET_SEEN
    assert not engine.write_flow(XTS256_FLOW, FLOW_ENTRIES[XTS256_FLOW])
    with pytest.raises(RuntimeError):
        engine.push(pairs[1][0])
    engine.set_core_reset(False)

    # enables and the record in flight are gone, the entry fields are kept
    assert not engine.in_record(XTS256_FLOW)
    assert engine.read_flow(XTS256_FLOW) == FlowEntry(enable=False, ccm=False, aes256=True, lane=0, slot=1,
                                                      data_key=0, tweak_key=1)
    run_and_check(engine, error_record(XTS256_FLOW, [bytes(16)] * 2))

    # round key 0 is cleared, keys 1 to 14 are kept
    assert engine.round_keys[0][0][0] == bytes(16)
    assert engine.round_keys[0][0][1:] == ice.expand_key(LANE_KEYS[0, 0])[1:]

    for (lane, slot), key in LANE_KEYS.items():
        engine.load_key(lane, slot, key)
    for flow, entry in FLOW_ENTRIES.items():
        assert engine.write_flow(flow, entry)
    run_and_check(engine, xts_record(XTS256_FLOW, bytes(16), bytes(32)))


# RATES

def test_rates():
    assert ice.lane_block_cycles(True) == 7
    assert ice.lane_block_cycles(False) == 5
    assert ice.ccm_block_cycles(True) == 32
    assert ice.ccm_block_cycles(False) == 24

    assert round(ice.xts_rate_gbps(True, lanes=4), 1) == 73.1
    assert round(ice.xts_rate_gbps(True), 1) == 18.3
    assert round(ice.xts_rate_gbps(False), 1) == 25.6
    assert round(ice.ccm_rate_gbps(True), 1) == 4.0
    assert round(ice.ccm_rate_gbps(False), 1) == 5.3

    # 512-byte data units with a tweak block each stay above the 63 Gb/s of a PCIe Gen4 x4 stream
    assert ice.xts_rate_gbps(True, lanes=4, blocks_per_record=32) > 63.0


def test_flow_rates_from_table():
    engine = make_engine()
    rates = {flow: round(engine.flow_rate_gbps(flow), 1) for flow in FLOW_ENTRIES}
    assert rates == {XTS256_FLOW: 18.3, XTS128_FLOW: 25.6, CCM256_FLOW: 4.0, CCM128_FLOW: 5.3}
